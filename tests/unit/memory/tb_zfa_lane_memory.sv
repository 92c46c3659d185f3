// ======================================================================
// tb_zfa_lane_memory.sv
// Unit testbench of output memory writes and row copies
// ======================================================================

module tb_zfa_lane_memory;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROUNDS   = 40;
  localparam int WORDS    = 200;
  localparam int DEPTH    = 8;
  localparam int WATCHDOG = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // ====================================================================
  // Device under test
  // ====================================================================

  logic         literal_wr_valid;
  logic [8:0]   literal_wr_addr;
  logic [127:0] literal_wr_data;
  logic         literal_wr_ready;
  logic         sequence_wr_valid;
  logic [8:0]   sequence_wr_addr;
  logic [127:0] sequence_wr_data;
  logic         sequence_wr_ready;
  logic         drain_rd_valid = 1'b0;
  logic [7:0]   drain_rd_row = '0;
  logic [255:0] drain_rd_data;

  logic         lit_req = 1'b0;
  logic [6:0]   lit_row = '0;
  logic         lit_gnt;
  logic         lit_rvalid;
  logic [255:0] lit_data;
  logic         seq_req = 1'b0;
  logic [6:0]   seq_row = '0;
  logic         seq_gnt;
  logic         seq_rvalid;
  logic [255:0] seq_data;
  logic         copy_start = 1'b0;
  logic [7:0]   copy_source = '0;
  logic [7:0]   copy_target = '0;
  logic [7:0]   copy_rows = '0;
  logic         copy_done;
  logic [255:0] bank0_read_data;
  logic [1:0]   bank0_enable;
  logic [1:0]   bank0_write;
  logic [15:0]  bank0_address;
  logic [255:0] bank0_write_data;
  logic [1:0]   bank1_enable;
  logic [1:0]   bank1_write;
  logic [15:0]  bank1_address;
  logic [255:0] bank1_write_data;
  logic [1:0]   out_enable;
  logic [1:0]   out_write;
  logic [15:0]  out_address;
  logic [255:0] out_write_data;

  zfa_lane_memory dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .wr_valid          (1'b0),
    .wr_bank           (1'b0),
    .wr_row            (8'd0),
    .wr_data           (256'd0),
    .code_bank         (1'b0),
    .lit_req           (lit_req),
    .lit_row           (lit_row),
    .lit_gnt           (lit_gnt),
    .lit_rvalid        (lit_rvalid),
    .lit_data          (lit_data),
    .seq_req           (seq_req),
    .seq_row           (seq_row),
    .seq_gnt           (seq_gnt),
    .seq_rvalid        (seq_rvalid),
    .seq_data          (seq_data),
    .copy_start        (copy_start),
    .copy_source       (copy_source),
    .copy_target       (copy_target),
    .copy_rows         (copy_rows),
    .copy_done         (copy_done),
    .literal_wr_valid  (literal_wr_valid),
    .literal_wr_addr   (literal_wr_addr),
    .literal_wr_data   (literal_wr_data),
    .literal_wr_ready  (literal_wr_ready),
    .sequence_wr_valid (sequence_wr_valid),
    .sequence_wr_addr  (sequence_wr_addr),
    .sequence_wr_data  (sequence_wr_data),
    .sequence_wr_ready (sequence_wr_ready),
    .drain_rd_valid    (drain_rd_valid),
    .drain_rd_row      (drain_rd_row),
    .drain_rd_data     (drain_rd_data),
    .bank0_enable      (bank0_enable),
    .bank0_write       (bank0_write),
    .bank0_address     (bank0_address),
    .bank0_write_data  (bank0_write_data),
    .bank0_read_data   (bank0_read_data),
    .bank1_enable      (bank1_enable),
    .bank1_write       (bank1_write),
    .bank1_address     (bank1_address),
    .bank1_write_data  (bank1_write_data),
    .bank1_read_data   (256'd0),
    .out_enable        (out_enable),
    .out_write         (out_write),
    .out_address       (out_address),
    .out_write_data    (out_write_data),
    .out_read_data     (256'd0)
  );

  // ====================================================================
  // Settings and random source
  // ====================================================================

  int seed = 1;
  int drain = 5;
  int lit_rate = 0;
  int seq_rate = 0;

  int errors = 0;
  int cycle = 0;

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
  // Packer models
  // ====================================================================

  // Each packer offers its words in rising half-row order from a small
  // buffer, as zfa_lane_packer does, and holds a word until it is taken.
  int          rate [2];
  int          base [2];
  int          made [2];
  int          taken [2];
  int          pending [2];
  logic [31:0] salt [2];

  function automatic logic [127:0] word_data(logic [31:0] key, int packer, int index);
    return {key ^ 32'(index), 32'(packer), 32'(index), ~key};
  endfunction

  assign literal_wr_valid  = pending[0] != 0;
  assign literal_wr_addr   = 9'(base[0] + taken[0]);
  assign literal_wr_data   = word_data(salt[0], 0, taken[0]);
  assign sequence_wr_valid = pending[1] != 0;
  assign sequence_wr_addr  = 9'(base[1] + taken[1]);
  assign sequence_wr_data  = word_data(salt[1], 1, taken[1]);

  // ====================================================================
  // Coding bank and row copies
  // ====================================================================

  // Bank 0 is the coding bank. Its rows hold a pattern of the row and the
  // round, so that a row from the wrong place or round shows.
  logic [31:0] bank_salt;

  function automatic logic [255:0] bank_word(logic [31:0] key, logic [7:0] row);
    logic [255:0] word;
    for (int lane = 0; lane < 8; lane++) begin
      word[32*lane +: 32] = key ^ {row, 8'(lane), ~row, 8'(lane * 37)};
    end
    return word;
  endfunction

  always @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (bank0_enable[macro]) begin
        bank0_read_data[128*macro +: 128] <= bank_word(bank_salt, bank0_address[8*macro +: 8])[128*macro +: 128];
      end else begin
        bank0_read_data[128*macro +: 128] <= 'x;
      end
    end
  end

  bit copy_running;
  int copy_reads;
  int copy_landed;
  int copy_written [2];
  int copy_blocked [2];
  int copy_count;
  int coder_reads;

  // ====================================================================
  // Output memory checks
  // ====================================================================

  logic [1:0] literal_first;
  int         conflicts [2];
  int         waits [2];
  logic       valid [2];
  logic       ready [2];
  logic [8:0] address [2];
  logic [127:0] data [2];
  logic [255:0] copied;
  int           reads_before;

  always @(posedge clk) begin
    if (rst_n) begin
      valid   = '{literal_wr_valid, sequence_wr_valid};
      ready   = '{literal_wr_ready, sequence_wr_ready};
      address = '{literal_wr_addr, sequence_wr_addr};
      data    = '{literal_wr_data, sequence_wr_data};
      reads_before = copy_reads;

      // Coders first, and a copy reads its rows in order in the cycles they leave
      if (bank0_enable[0] != bank0_enable[1] || bank0_write != 2'b00 || bank1_enable != 2'b00) begin
        fail($sformatf("bank ports: bank 0 enable %b write %b, bank 1 enable %b", bank0_enable, bank0_write, bank1_enable));
      end
      if ((lit_req || seq_req) && !(lit_gnt || seq_gnt)) begin
        fail($sformatf("no grant for literal request %b and sequence request %b", lit_req, seq_req));
      end
      if ((lit_gnt && !lit_req) || (seq_gnt && !seq_req) || (lit_gnt && seq_gnt)) begin
        fail($sformatf("grants %b %b for requests %b %b", lit_gnt, seq_gnt, lit_req, seq_req));
      end
      if (lit_gnt || seq_gnt) begin
        coder_reads++;
        if (!bank0_enable[0] || bank0_address[7:0] != (lit_gnt ? {1'b0, lit_row} : {1'b1, seq_row})) begin
          fail($sformatf("coder read issued as enable %b row %0d", bank0_enable[0], bank0_address[7:0]));
        end
      end else if (bank0_enable[0]) begin
        if (!copy_running || copy_reads >= int'(copy_rows)) begin
          fail($sformatf("bank read of row %0d with no copy row left", bank0_address[7:0]));
        end else if (bank0_address[7:0] != 8'(copy_source + copy_reads)) begin
          fail($sformatf("copy read of row %0d, expected %0d", bank0_address[7:0], 8'(copy_source + copy_reads)));
        end
        copy_reads++;
      end

      for (int packer = 0; packer < 2; packer++) begin
        if (ready[packer] && !valid[packer]) begin
          fail($sformatf("packer %0d ready without a word", packer));
        end
        if (drain_rd_valid && ready[packer]) begin
          fail($sformatf("packer %0d written during a drain read", packer));
        end
        waits[packer] += int'(valid[packer] && !ready[packer]);
      end

      for (int macro = 0; macro < 2; macro++) begin
        logic hit [2];
        logic granted [2];
        for (int packer = 0; packer < 2; packer++) begin
          hit[packer]     = valid[packer] && address[packer][0] == 1'(macro);
          granted[packer] = hit[packer] && ready[packer];
        end

        // both on one macro: the one that waited at the last such conflict goes first
        if (!drain_rd_valid && hit[0] && hit[1]) begin
          conflicts[macro]++;
          if (granted[0] != literal_first[macro] || granted[1] != !literal_first[macro]) begin
            fail($sformatf("macro %0d conflict %0d: literal %b, sequence %b taken, literal first %b",
                           macro, conflicts[macro], granted[0], granted[1], literal_first[macro]));
          end
          literal_first[macro] = !literal_first[macro];
        end else if (!drain_rd_valid) begin
          for (int packer = 0; packer < 2; packer++) begin
            if (hit[packer] && !granted[packer]) begin
              fail($sformatf("packer %0d waits on a free macro %0d", packer, macro));
            end
          end
        end

        if (drain_rd_valid) begin
          copy_blocked[macro] += int'(copy_running && copy_written[macro] < copy_landed);
          if (!out_enable[macro] || out_write[macro] || out_address[8*macro +: 8] != drain_rd_row) begin
            fail($sformatf("macro %0d: drain read of row %0d not issued", macro, drain_rd_row));
          end
        end else if (granted[0] || granted[1]) begin
          int packer;
          packer = granted[1] ? 1 : 0;
          copy_blocked[macro] += int'(copy_running && copy_written[macro] < copy_landed);
          if (!out_enable[macro] || !out_write[macro] ||
              out_address[8*macro +: 8] != address[packer][8:1] ||
              out_write_data[128*macro +: 128] != data[packer]) begin
            fail($sformatf("macro %0d: packer %0d word at %0d written as enable %b write %b row %0d data %h",
                           macro, packer, address[packer], out_enable[macro], out_write[macro],
                           out_address[8*macro +: 8], out_write_data[128*macro +: 128]));
          end
        end else if (out_write[macro]) begin
          if (!copy_running || copy_written[macro] >= copy_landed) begin
            fail($sformatf("macro %0d written with no word taken and no copied row read", macro));
          end else begin
            copied = bank_word(bank_salt, 8'(copy_source + copy_written[macro]));
            if (!out_enable[macro] || out_address[8*macro +: 8] != 8'(copy_target + copy_written[macro]) ||
                out_write_data[128*macro +: 128] != copied[128*macro +: 128]) begin
              fail($sformatf("macro %0d: copy of row %0d written as enable %b row %0d data %h", macro,
                             copy_written[macro], out_enable[macro], out_address[8*macro +: 8],
                             out_write_data[128*macro +: 128]));
            end
          end
          copy_written[macro]++;
        end else if (copy_running && copy_written[macro] < copy_landed) begin
          fail($sformatf("macro %0d: a copied row waits on a free macro", macro));
        end
        if (copy_reads - copy_written[macro] > 3) begin
          fail($sformatf("macro %0d: %0d copied rows read and not written, beyond the buffer", macro,
                         copy_reads - copy_written[macro]));
        end
      end

      // A row read in one cycle can be written two cycles later
      copy_landed = reads_before;

      if (copy_done) begin
        if (!copy_running || copy_reads != int'(copy_rows) || copy_written[0] != int'(copy_rows) ||
            copy_written[1] != int'(copy_rows)) begin
          fail($sformatf("copy done with %0d rows read and %0d and %0d written of %0d (running %b)",
                         copy_reads, copy_written[0], copy_written[1], copy_rows, copy_running));
        end
        copy_running = 1'b0;
        copy_count++;
      end
    end
  end

  // ====================================================================
  // Traffic
  // ====================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int packer = 0; packer < 2; packer++) begin
        int accepted;
        if (packer == 0) begin
          accepted = int'(literal_wr_valid && literal_wr_ready);
        end else begin
          accepted = int'(sequence_wr_valid && sequence_wr_ready);
        end
        taken[packer] <= taken[packer] + accepted;
        if (made[packer] < WORDS && pending[packer] - accepted < DEPTH && chance(rate[packer])) begin
          made[packer]    <= made[packer] + 1;
          pending[packer] <= pending[packer] - accepted + 1;
        end else begin
          pending[packer] <= pending[packer] - accepted;
        end
      end
      drain_rd_valid <= chance(drain);
      drain_rd_row   <= 8'(next_random());
      lit_req        <= chance(lit_rate);
      lit_row        <= 7'(next_random());
      seq_req        <= chance(seq_rate);
      seq_row        <= 7'(next_random());
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("drain=%d", drain));
    random_state = 32'h6a09e667 ^ 32'(seed);

    literal_first = 2'b11;
    conflicts     = '{0, 0};
    waits         = '{0, 0};
    rate          = '{0, 0};
    base          = '{8, 272};
    made          = '{0, 0};
    taken         = '{0, 0};
    pending       = '{0, 0};
    salt          = '{32'd0, 32'd0};
    copy_running  = 1'b0;
    copy_count    = 0;
    copy_blocked  = '{0, 0};
    coder_reads   = 0;
    bank_salt     = 32'd0;

    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    for (int round = 0; round < ROUNDS && cycle < WATCHDOG; round++) begin
      @(posedge clk);
      #0.1;
      base  = '{8 * (round % 2), 272 + (round % 3)};
      made  = '{0, 0};
      taken = '{0, 0};
      for (int packer = 0; packer < 2; packer++) begin
        salt[packer] = next_random();
        rate[packer] = 40 + int'(next_random() % 61);
      end

      // A copy of up to 128 rows, or of none, against coder reads at up to 40%
      copy_rows    = round % 8 == 7 ? 8'd0 : 8'(1 + next_random() % 128);
      copy_source  = 8'(next_random() % (257 - int'(copy_rows)));
      copy_target  = 8'(next_random() % (257 - int'(copy_rows)));
      bank_salt    = next_random();
      lit_rate     = round % 4 == 0 ? 0 : int'(next_random() % 41);
      seq_rate     = round % 4 == 1 ? 0 : int'(next_random() % 41);
      copy_reads   = 0;
      copy_landed  = 0;
      copy_written = '{0, 0};
      copy_running = 1'b1;
      copy_start   = 1'b1;
      @(posedge clk);
      #0.1;
      copy_start = 1'b0;

      while ((taken[0] < WORDS || taken[1] < WORDS || copy_running) && cycle < WATCHDOG) begin
        @(posedge clk);
        #0.1;
      end
    end

    if (cycle >= WATCHDOG) fail("watchdog expired");
    if (conflicts[0] < 20 || conflicts[1] < 20) begin
      fail($sformatf("only %0d and %0d conflicts on macros 0 and 1", conflicts[0], conflicts[1]));
    end
    if (copy_count != ROUNDS || copy_blocked[0] < 100 || copy_blocked[1] < 100 || coder_reads < 100) begin
      fail($sformatf("%0d copies of %0d, copied rows held back %0d and %0d cycles, %0d coder reads",
                     copy_count, ROUNDS, copy_blocked[0], copy_blocked[1], coder_reads));
    end

    $display("memory seed=%0d drain=%0d: %0d rounds, %0d cycles, conflicts %0d and %0d, waits %0d literal and %0d sequence",
             seed, drain, ROUNDS, cycle, conflicts[0], conflicts[1], waits[0], waits[1]);
    $display("memory seed=%0d: %0d copies, copied rows held back %0d and %0d cycles, %0d coder reads",
             seed, copy_count, copy_blocked[0], copy_blocked[1], coder_reads);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
