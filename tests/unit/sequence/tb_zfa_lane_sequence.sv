// ======================================================================
// tb_zfa_lane_sequence.sv
// Unit testbench of the sequence coder
// ======================================================================

module tb_zfa_lane_sequence;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SECTIONS_MAX  = 256;
  localparam int SEQUENCES_MAX = 32768;
  localparam int FIELDS_MAX    = 32768;
  localparam int WATCHDOG      = 2000000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // ====================================================================
  // Device under test
  // ====================================================================

  logic         start = 1'b0;
  logic [9:0]   sequences = '0;
  logic         seq_req;
  logic [6:0]   seq_row;
  logic         seq_gnt = 1'b0;
  logic         seq_rvalid = 1'b0;
  logic [255:0] seq_data = '0;
  logic         pk_valid;
  logic [79:0]  pk_bits;
  logic [6:0]   pk_count;
  logic         pk_close;
  logic         pk_last;
  logic         pk_ready = 1'b0;
  logic         done;

  zfa_lane_sequence dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .sequences  (sequences),
    .seq_req    (seq_req),
    .seq_row    (seq_row),
    .seq_gnt    (seq_gnt),
    .seq_rvalid (seq_rvalid),
    .seq_data   (seq_data),
    .pk_valid   (pk_valid),
    .pk_bits    (pk_bits),
    .pk_count   (pk_count),
    .pk_close   (pk_close),
    .pk_last    (pk_last),
    .pk_ready   (pk_ready),
    .done       (done)
  );

  // ====================================================================
  // Vectors and settings
  // ====================================================================

  logic [15:0] section_memory  [SECTIONS_MAX];
  logic [63:0] sequence_memory [SEQUENCES_MAX];
  logic [91:0] field_memory    [FIELDS_MAX];
  logic [31:0] counts          [4];
  logic [255:0] rows           [128];

  string vectors;
  int    seed = 1;
  int    grant = 100;
  int    ready = 100;
  int    refuse = 0;
  bit    rate = 1'b0;

  int sections_total;
  int fields_total;

  int errors = 0;
  int cycle = 0;
  int field_index = 0;
  int sections_done = 0;
  int expected_row = 0;
  int section_first_cycle = -1;
  int section_fields = 0;
  int section_start_cycle = 0;
  int busy_cycles = 0;
  int coded_sequences = 0;
  int refused_offers = 0;
  int refused_bubbles = 0;

  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // ====================================================================
  // Sequence memory port
  // ====================================================================

  always @(posedge clk) begin
    cycle    <= cycle + 1;
    seq_gnt  <= chance(grant);
    pk_ready <= chance(ready) && !(refuse > 0 && cycle - section_start_cycle < refuse);
    seq_rvalid <= rst_n && seq_req && seq_gnt;
    if (rst_n && seq_req && seq_gnt) begin
      seq_data <= rows[seq_row];
      if (int'(seq_row) != expected_row) begin
        fail($sformatf("row %0d read, expected %0d", seq_row, expected_row));
      end
      expected_row <= expected_row - 1;
    end
  end

  // ====================================================================
  // Field checks
  // ====================================================================

  always @(posedge clk) begin
    if (rst_n && pk_valid && pk_ready) begin
      if (field_index >= fields_total) begin
        fail("field beyond the expected ones");
      end else if ({pk_last, pk_close, pk_count, pk_bits} !== field_memory[field_index][88:0]) begin
        fail($sformatf("field %0d: bits %h count %0d close %b last %b, expected bits %h count %0d close %b last %b",
                       field_index, pk_bits, pk_count, pk_close, pk_last,
                       field_memory[field_index][79:0], field_memory[field_index][86:80],
                       field_memory[field_index][87], field_memory[field_index][88]));
      end
      field_index <= field_index + 1;
      section_fields <= section_fields + 1;
      if (section_first_cycle < 0) begin
        section_first_cycle <= cycle;
      end
      if (rate && pk_last && section_first_cycle >= 0 && cycle - section_first_cycle != section_fields) begin
        fail($sformatf("section %0d: %0d fields over %0d cycles", sections_done, section_fields + 1,
                       cycle - section_first_cycle + 1));
      end
    end

    if (rst_n && refuse > 0 && cycle - section_start_cycle == refuse && section_fields == 0) begin
      if (pk_valid) begin
        refused_offers <= refused_offers + 1;
      end else begin
        fail($sformatf("section %0d: no field offered in %0d cycles of refusal", sections_done, refuse));
      end
    end

    if (rst_n && done) begin
      if (sections_done >= sections_total) begin
        fail("done beyond the expected sections");
      end else if (!(field_index > 0 && field_memory[field_index - 1][88])) begin
        fail($sformatf("section %0d done before its final field", sections_done));
      end
      sections_done <= sections_done + 1;
      busy_cycles <= busy_cycles + cycle - section_start_cycle;
    end
  end

  // A refused field stays offered and unchanged until it is taken
  logic        refused = 1'b0;
  logic [88:0] refused_field;

  always @(posedge clk) begin
    if (rst_n && refused && !(pk_valid && {pk_last, pk_close, pk_count, pk_bits} === refused_field)) begin
      fail("refused field changed or withdrawn");
    end
    refused       <= rst_n && pk_valid && !pk_ready;
    refused_field <= {pk_last, pk_close, pk_count, pk_bits};
  end

  // Refusals while the fetch stage is empty, which it must stay until the
  // stages move. The lane's own benches never refuse a field.
  always @(posedge clk) begin
    if (rst_n && !start && pk_valid && !pk_ready && !dut.fetch_valid) begin
      refused_bubbles <= refused_bubbles + 1;
    end
  end

  // ====================================================================
  // Section driver
  // ====================================================================

  task automatic run_sections();
    int sequence_base = 0;
    for (int section = 0; section < sections_total; section++) begin
      int count;
      count = int'(section_memory[section]);

      while (sections_done < section) begin
        @(posedge clk);
      end
      #0.1;
      for (int row = 0; row < 128; row++) begin
        rows[row] = {next_random(), next_random(), next_random(), next_random(),
                     next_random(), next_random(), next_random(), next_random()};
      end
      for (int index = 0; index < count; index++) begin
        rows[index / 4][64 * (index % 4) +: 64] = sequence_memory[sequence_base + index];
      end
      sequence_base += count;
      coded_sequences += count;

      expected_row = (count - 1) / 4;
      section_first_cycle = -1;
      section_fields = 0;
      section_start_cycle = cycle;
      start = 1'b1;
      sequences = 10'(count);
      @(posedge clk);
      #0.1;
      start = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL: no +vectors=DIR");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("grant=%d", grant));
    void'($value$plusargs("ready=%d", ready));
    void'($value$plusargs("refuse=%d", refuse));
    rate = $test$plusargs("rate");
    random_state = 32'h2545f491 ^ 32'(seed);

    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/sections.hex"}, section_memory);
    $readmemh({vectors, "/sequences.hex"}, sequence_memory);
    $readmemh({vectors, "/fields.hex"}, field_memory);
    sections_total = int'(counts[0]);
    fields_total   = int'(counts[2]);

    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;

    fork
      run_sections();
      begin
        while (cycle < WATCHDOG) begin
          @(posedge clk);
        end
        fail("watchdog expired");
      end
    join_any
    disable fork;

    while (sections_done < sections_total && cycle < WATCHDOG) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (sections_done != sections_total) fail($sformatf("%0d of %0d sections done", sections_done, sections_total));
    if (field_index != fields_total) fail($sformatf("%0d of %0d fields", field_index, fields_total));
    if (refuse > 0 && refused_offers != sections_total) begin
      fail($sformatf("%0d of %0d sections offered a field while refused", refused_offers, sections_total));
    end
    if (ready < 100 && refused_bubbles == 0) fail("no refusal with an empty fetch stage");

    $display("sequence %s seed=%0d grant=%0d ready=%0d: %0d sections, %0d sequences, %0d fields, %0d cycles from start to done, %0d refusals with an empty fetch stage",
             vectors, seed, grant, ready, sections_done, coded_sequences, field_index, busy_cycles, refused_bubbles);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
