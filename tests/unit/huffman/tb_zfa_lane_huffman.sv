// ======================================================================
// tb_zfa_lane_huffman.sv
// Unit testbench of the literal Huffman coder
// ======================================================================

module tb_zfa_lane_huffman;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [12:0]  literals = '0;
  logic         table_sel = 1'b0;
  logic         lit_req;
  logic [6:0]   lit_row;
  logic         lit_gnt;
  logic         lit_rvalid = 1'b0;
  logic [255:0] lit_data = '0;
  logic [3:0]   tbl_ren;
  logic [27:0]  tbl_raddr;
  logic [255:0] tbl_rdata = '0;
  logic         pk_valid;
  logic [79:0]  pk_bits;
  logic [6:0]   pk_count;
  logic         pk_close;
  logic         pk_last;
  logic         pk_ready;
  logic         done;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  zfa_lane_huffman dut (.*);

  // --------------------------------------------------------------------
  // Memories and stalls
  // --------------------------------------------------------------------

  logic [63:0]  table_mem [4][128];
  logic [255:0] bank      [128];
  int           grant_percent = 100;
  int           ready_percent = 100;
  logic         grant_allow = 1'b1;
  logic         ready_allow = 1'b1;

  assign lit_gnt  = lit_req && grant_allow;
  assign pk_ready = ready_allow;

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (tbl_ren[k]) begin
        tbl_rdata[64*k +: 64] <= table_mem[k][tbl_raddr[7*k +: 7]];
      end else begin
        tbl_rdata[64*k +: 64] <= {$urandom, $urandom};
      end
    end

    lit_rvalid <= lit_req && lit_gnt;
    if (lit_req && lit_gnt) begin
      lit_data <= bank[lit_row];
    end else begin
      lit_data <= {8{$urandom}};
    end

    #1;
    grant_allow <= ($urandom_range(0, 99) < grant_percent);
    ready_allow <= ($urandom_range(0, 99) < ready_percent);
  end

  // --------------------------------------------------------------------
  // Packer model and port checks
  // --------------------------------------------------------------------

  byte unsigned expect_bytes [4][$];
  byte unsigned got_bytes [$];
  bit           pending [$];
  int           streams_seen;
  int           lasts_seen;
  int           reads_seen;
  int           dones_seen;
  int           monitor_errors;
  int           primes;
  int           open_reads;
  int           rereads;
  int           spares;
  int           empty_closes;
  int           held_lasts;
  int           idle_cycles;
  logic         held_req;
  logic [6:0]   held_row;
  logic         refused;
  logic [88:0]  refused_field;
  logic [7:0]   assembled;

  initial begin
    streams_seen   = 0;
    lasts_seen     = 0;
    reads_seen     = 0;
    dones_seen     = 0;
    monitor_errors = 0;
    primes         = 0;
    open_reads     = 0;
    rereads        = 0;
    spares         = 0;
    empty_closes   = 0;
    held_lasts     = 0;
    idle_cycles    = 0;
    held_req       = 1'b0;
    held_row       = '0;
    refused        = 1'b0;
    refused_field  = '0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_req && (!lit_req || lit_row != held_row)) begin
        $display("FAIL: row request dropped or changed before its grant");
        monitor_errors++;
      end
      held_req = lit_req && !lit_gnt;
      held_row = lit_row;
      if (refused && !(pk_valid && {pk_last, pk_close, pk_count, pk_bits} === refused_field)) begin
        $display("FAIL: refused field changed or withdrawn");
        monitor_errors++;
      end
      refused       = pk_valid && !pk_ready;
      refused_field = {pk_last, pk_close, pk_count, pk_bits};
      if (lit_req && lit_gnt) begin
        reads_seen++;
      end
      if (done) begin
        dones_seen++;
      end

      // events the cases should reach
      primes       += int'(dut.prime);
      open_reads   += int'((dut.load_row && !dut.row_pop) || (dut.load_next && !dut.next_pops));
      rereads      += int'(!dut.advance && dut.wait_valid);
      spares       += int'(dut.spare_valid);
      empty_closes += int'(dut.emit_close);
      held_lasts   += int'(dut.spare_valid && ((dut.pair_valid && dut.pair_last) ||
                                               (dut.code_valid && dut.code_last)));
      idle_cycles  += int'(dut.coding && dut.advance && !dut.emit && !dut.emit_close);

      if (pk_valid && pk_ready) begin
        if (pk_count > 7'd44 || (pk_bits >> pk_count) != 80'd0) begin
          $display("FAIL: field of %0d bits is %h", pk_count, pk_bits);
          monitor_errors++;
        end
        for (int i = 0; i < int'(pk_count); i++) begin
          pending.push_back(pk_bits[i]);
        end
        if (pk_close) begin
          pending.push_back(1'b1);
          while (pending.size() % 8 != 0) begin
            pending.push_back(1'b0);
          end
          got_bytes.delete();
          while (pending.size() != 0) begin
            for (int i = 0; i < 8; i++) begin
              assembled[i] = pending.pop_front();
            end
            got_bytes.push_back(assembled);
          end
          if (streams_seen > 3) begin
            $display("FAIL: more than four streams");
            monitor_errors++;
          end else if (got_bytes != expect_bytes[streams_seen]) begin
            $display("FAIL: stream %0d has %0d bytes, expected %0d",
                     streams_seen, got_bytes.size(), expect_bytes[streams_seen].size());
            for (int i = 0; i < got_bytes.size() && i < expect_bytes[streams_seen].size(); i++) begin
              if (got_bytes[i] != expect_bytes[streams_seen][i]) begin
                $display("      first difference at byte %0d: %02h against %02h",
                         i, got_bytes[i], expect_bytes[streams_seen][i]);
                break;
              end
            end
            monitor_errors++;
          end
          streams_seen++;
        end
        if (pk_last) begin
          lasts_seen++;
          if (!pk_close) begin
            $display("FAIL: last without close");
            monitor_errors++;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------

  logic [31:0] vectors [400000];
  string       path;
  int          cases;
  int          at;
  int          errors;
  int          size;
  logic        sel;
  int          stalls;
  int          stream_count;
  int          rows;
  int          bytes;
  int          cycles;
  int          groups;
  int          segment;
  int          reads_before;
  int          dones_before;
  int          worst_extra;
  int          idle_before;
  int          sizes [4];

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL: no +vectors file");
      $finish;
    end
    $readmemh(path, vectors);
    cases       = int'(vectors[0]);
    at          = 1;
    errors      = 0;
    worst_extra = 0;

    repeat (3) @(posedge clk);
    #2 rst_n = 1'b1;

    for (int c = 0; c < cases; c++) begin
      size         = int'(vectors[at]);
      sel          = vectors[at + 1][0];
      stalls       = int'(vectors[at + 2]);
      stream_count = int'(vectors[at + 3]);
      rows         = int'(vectors[at + 4]);
      at += 5;

      for (int k = 0; k < 4; k++) begin
        for (int w = 0; w < 64; w++) begin
          table_mem[k][{sel, 6'(w)}]  = {vectors[at + 2*w + 1], vectors[at + 2*w]};
          table_mem[k][{~sel, 6'(w)}] = {$urandom, $urandom};
        end
      end
      at += 128;
      for (int r = 0; r < 128; r++) begin
        for (int i = 0; i < 8; i++) begin
          bank[r][32*i +: 32] = vectors[at + 8*r + i];
        end
      end
      at += 1024;
      for (int s = 0; s < 4; s++) begin
        expect_bytes[s].delete();
      end
      for (int s = 0; s < stream_count; s++) begin
        bytes = int'(vectors[at]);
        at++;
        for (int i = 0; i < bytes; i++) begin
          expect_bytes[s].push_back(vectors[at + i / 4][8*(i % 4) +: 8]);
        end
        at += (bytes + 3) / 4;
      end

      case (stalls)
        0: begin grant_percent = 100; ready_percent = 100; end
        1: begin grant_percent = 60;  ready_percent = 80;  end
        default: begin grant_percent = 25; ready_percent = 40; end
      endcase

      if (size < 6) begin
        sizes = '{size, 0, 0, 0};
      end else begin
        segment = (size + 3) / 4;
        sizes = '{segment, segment, segment, size - 3 * segment};
      end
      groups = 0;
      for (int s = 0; s < stream_count; s++) begin
        groups += (sizes[s] == 0) ? 1 : (sizes[s] + 3) / 4;
      end

      @(posedge clk);
      #2;
      streams_seen = 0;
      lasts_seen   = 0;
      reads_before = reads_seen;
      dones_before = dones_seen;
      idle_before  = idle_cycles;
      start        = 1'b1;
      literals     = 13'(size);
      table_sel    = sel;
      @(posedge clk);
      #2;
      start     = 1'b0;
      literals  = 13'($urandom);
      table_sel = ~sel;
      cycles    = 1;
      while (dones_seen == dones_before && cycles < 100000) begin
        @(posedge clk);
        #2;
        cycles++;
      end
      repeat (4) @(posedge clk);
      #2;

      if (streams_seen != stream_count || lasts_seen != 1) begin
        $display("FAIL: case %0d L=%0d streams %0d of %0d, last flags %0d",
                 c, size, streams_seen, stream_count, lasts_seen);
        errors++;
      end
      if (dones_seen - dones_before != 1) begin
        $display("FAIL: case %0d L=%0d done pulses %0d", c, size, dones_seen - dones_before);
        errors++;
      end
      if (reads_seen - reads_before != rows) begin
        $display("FAIL: case %0d L=%0d read %0d rows, expected %0d",
                 c, size, reads_seen - reads_before, rows);
        errors++;
      end
      if (stalls == 0) begin
        $display("case %0d L=%0d: %0d cycles for %0d groups, %0d idle",
                 c, size, cycles, groups, idle_cycles - idle_before);
        if (cycles - groups > worst_extra) begin
          worst_extra = cycles - groups;
        end
      end
    end

    errors += monitor_errors;
    $display("events: %0d primes, %0d aligned rows without a read, %0d table rereads, %0d spare fields, %0d empty streams, %0d last fields held",
             primes, open_reads, rereads, spares, empty_closes, held_lasts);
    if (primes == 0 || open_reads == 0 || rereads == 0 || spares == 0 || empty_closes == 0 ||
        held_lasts == 0) begin
      $display("FAIL: an event was never reached");
      errors++;
    end
    $display("huffman: %0d cases, at most %0d cycles above one group a cycle", cases, worst_extra);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
