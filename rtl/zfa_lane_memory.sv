// ======================================================================
// zfa_lane_memory.sv
// Bank and output memory ports, row copies
// ======================================================================

module zfa_lane_memory (
  input  logic         clk,
  input  logic         rst_n,

  // Ingress writes
  input  logic         wr_valid,
  input  logic         wr_bank,
  input  logic [7:0]   wr_row,
  input  logic [255:0] wr_data,

  // Coding reads
  input  logic         code_bank,
  input  logic         lit_req,
  input  logic [6:0]   lit_row,
  output logic         lit_gnt,
  output logic         lit_rvalid,
  output logic [255:0] lit_data,
  input  logic         seq_req,
  input  logic [6:0]   seq_row,
  output logic         seq_gnt,
  output logic         seq_rvalid,
  output logic [255:0] seq_data,

  // Row copies
  input  logic         copy_start,
  input  logic [7:0]   copy_source,
  input  logic [7:0]   copy_target,
  input  logic [7:0]   copy_rows,
  output logic         copy_done,

  // Packer writes
  input  logic         literal_wr_valid,
  input  logic [8:0]   literal_wr_addr,
  input  logic [127:0] literal_wr_data,
  output logic         literal_wr_ready,
  input  logic         sequence_wr_valid,
  input  logic [8:0]   sequence_wr_addr,
  input  logic [127:0] sequence_wr_data,
  output logic         sequence_wr_ready,

  // Drain reads
  input  logic         drain_rd_valid,
  input  logic [7:0]   drain_rd_row,
  output logic [255:0] drain_rd_data,

  // Bank macros, macro 1 in the upper half of each vector
  output logic [1:0]   bank0_enable,
  output logic [1:0]   bank0_write,
  output logic [15:0]  bank0_address,
  output logic [255:0] bank0_write_data,
  input  logic [255:0] bank0_read_data,
  output logic [1:0]   bank1_enable,
  output logic [1:0]   bank1_write,
  output logic [15:0]  bank1_address,
  output logic [255:0] bank1_write_data,
  input  logic [255:0] bank1_read_data,

  // Output memory macros
  output logic [1:0]   out_enable,
  output logic [1:0]   out_write,
  output logic [15:0]  out_address,
  output logic [255:0] out_write_data,
  input  logic [255:0] out_read_data
);

  // ------------------------------------------------------------------
  // Row copy reads
  // ------------------------------------------------------------------

  localparam int COPY_ENTRIES = 3;

  logic       copy_active;
  logic [7:0] copy_read_row;
  logic [7:0] copy_left;
  logic [1:0] copy_limit;
  logic       copy_room;
  logic       copy_read;
  logic       copy_rvalid_q;
  logic       copy_busy;
  logic       copy_finished;
  logic [1:0] copy_held [2];
  logic [1:0] copy_write;

  // A copy reads only when its buffer has an entry for the row by the
  // time the row arrives, whatever the writes do until then.
  assign copy_limit = copy_rvalid_q ? 2'(COPY_ENTRIES - 1) : 2'(COPY_ENTRIES);
  assign copy_room  = copy_held[0] < copy_limit && copy_held[1] < copy_limit;

  // The coders' reads come first, and a copy takes the cycles they leave
  assign copy_read = copy_active && copy_room && !(wr_valid && wr_bank == code_bank)
                  && !lit_req && !seq_req;

  // Done follows the cycle of the last write
  assign copy_finished = copy_busy && !copy_active && !copy_rvalid_q
                      && copy_held[0] == 2'(copy_write[0]) && copy_held[1] == 2'(copy_write[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_active   <= 1'b0;
      copy_busy     <= 1'b0;
      copy_rvalid_q <= 1'b0;
      copy_done     <= 1'b0;
    end else begin
      if (copy_start) begin
        copy_active <= copy_rows != 8'd0;
        copy_busy   <= copy_rows != 8'd0;
      end else begin
        if (copy_read && copy_left == 8'd1) begin
          copy_active <= 1'b0;
        end
        if (copy_finished) begin
          copy_busy <= 1'b0;
        end
      end
      copy_rvalid_q <= copy_read;
      copy_done     <= copy_finished || (copy_start && copy_rows == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_read_row <= copy_source;
      copy_left     <= copy_rows;
    end else if (copy_read) begin
      copy_read_row <= copy_read_row + 8'd1;
      copy_left     <= copy_left - 8'd1;
    end
  end

  // ------------------------------------------------------------------
  // Coding bank read port
  // ------------------------------------------------------------------

  logic       bank_blocked;
  logic       read_priority;
  logic       read_valid;
  logic [7:0] read_row;
  logic       code_bank_read;
  logic       lit_rvalid_q;
  logic       seq_rvalid_q;

  assign bank_blocked = wr_valid && wr_bank == code_bank;

  // Literal and sequence reads alternate priority after each conflict
  always_comb begin
    lit_gnt = 1'b0;
    seq_gnt = 1'b0;
    if (!bank_blocked) begin
      if (lit_req && seq_req) begin
        lit_gnt = !read_priority;
        seq_gnt = read_priority;
      end else begin
        lit_gnt = lit_req;
        seq_gnt = seq_req;
      end
    end
  end

  // The row follows the requests alone. A write to the coding bank takes
  // the address itself, so the ingress stays out of this select.
  assign read_valid = copy_read || lit_gnt || seq_gnt;

  always_comb begin
    if (lit_req && !(seq_req && read_priority)) begin
      read_row = {1'b0, lit_row};
    end else if (seq_req) begin
      read_row = {1'b1, seq_row};
    end else begin
      read_row = copy_read_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_priority <= 1'b0;
      lit_rvalid_q  <= 1'b0;
      seq_rvalid_q  <= 1'b0;
    end else begin
      if (lit_req && seq_req && !bank_blocked) begin
        read_priority <= !read_priority;
      end
      lit_rvalid_q <= lit_gnt;
      seq_rvalid_q <= seq_gnt;
    end
  end

  always_ff @(posedge clk) begin
    code_bank_read <= code_bank;
  end

  assign lit_rvalid = lit_rvalid_q;
  assign seq_rvalid = seq_rvalid_q;

  logic [255:0] bank_read_data;

  assign bank_read_data = code_bank_read ? bank1_read_data : bank0_read_data;
  assign lit_data       = bank_read_data;
  assign seq_data       = bank_read_data;

  // ------------------------------------------------------------------
  // Bank ports
  // ------------------------------------------------------------------

  logic [1:0] bank_write_hit;
  logic [1:0] bank_read_hit;

  assign bank_write_hit[0] = wr_valid && !wr_bank;
  assign bank_write_hit[1] = wr_valid && wr_bank;
  assign bank_read_hit[0]  = read_valid && !code_bank;
  assign bank_read_hit[1]  = read_valid && code_bank;

  assign bank0_enable     = {2{bank_write_hit[0] || bank_read_hit[0]}};
  assign bank0_write      = {2{bank_write_hit[0]}};
  assign bank0_address    = {2{bank_write_hit[0] ? wr_row : read_row}};
  assign bank0_write_data = wr_data;

  assign bank1_enable     = {2{bank_write_hit[1] || bank_read_hit[1]}};
  assign bank1_write      = {2{bank_write_hit[1]}};
  assign bank1_address    = {2{bank_write_hit[1] ? wr_row : read_row}};
  assign bank1_write_data = wr_data;

  // ------------------------------------------------------------------
  // Row copy buffer
  // ------------------------------------------------------------------

  // Each macro writes its half of the buffered rows on its own, in the
  // cycles that the packers leave it, so a copy never holds up a packer.
  logic [255:0] copy_buffer [COPY_ENTRIES];
  logic [1:0]   copy_fill;
  logic [1:0]   copy_next [2];
  logic [7:0]   copy_write_row [2];

  always_ff @(posedge clk) begin
    if (copy_rvalid_q) begin
      copy_buffer[copy_fill] <= bank_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_fill <= 2'd0;
      for (int macro = 0; macro < 2; macro++) begin
        copy_next[macro] <= 2'd0;
        copy_held[macro] <= 2'd0;
      end
    end else begin
      if (copy_rvalid_q) begin
        copy_fill <= copy_fill == 2'(COPY_ENTRIES - 1) ? 2'd0 : copy_fill + 2'd1;
      end
      for (int macro = 0; macro < 2; macro++) begin
        if (copy_write[macro]) begin
          copy_next[macro] <= copy_next[macro] == 2'(COPY_ENTRIES - 1) ? 2'd0 : copy_next[macro] + 2'd1;
        end
        copy_held[macro] <= copy_held[macro] + 2'(copy_rvalid_q) - 2'(copy_write[macro]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (copy_start) begin
        copy_write_row[macro] <= copy_target;
      end else if (copy_write[macro]) begin
        copy_write_row[macro] <= copy_write_row[macro] + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Output memory ports
  // ------------------------------------------------------------------

  // The drain reads only after the last write of its block and the next
  // block writes only after the last drain read, so the drain never meets
  // a write.
  logic [1:0] write_priority;
  logic [1:0] literal_hit;
  logic [1:0] sequence_hit;
  logic [1:0] literal_grant;
  logic [1:0] sequence_grant;
  logic [1:0] sequence_first;

  assign literal_hit  = {literal_wr_valid && literal_wr_addr[0], literal_wr_valid && !literal_wr_addr[0]};
  assign sequence_hit = {sequence_wr_valid && sequence_wr_addr[0], sequence_wr_valid && !sequence_wr_addr[0]};

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      literal_grant[macro]  = 1'b0;
      sequence_grant[macro] = 1'b0;
      if (!drain_rd_valid) begin
        if (literal_hit[macro] && sequence_hit[macro]) begin
          literal_grant[macro]  = !write_priority[macro];
          sequence_grant[macro] = write_priority[macro];
        end else begin
          literal_grant[macro]  = literal_hit[macro];
          sequence_grant[macro] = sequence_hit[macro];
        end
      end
      copy_write[macro] = copy_held[macro] != 2'd0 && !drain_rd_valid
                       && !literal_hit[macro] && !sequence_hit[macro];
      sequence_first[macro] = sequence_hit[macro] && !(literal_hit[macro] && !write_priority[macro]);
    end
  end

  assign literal_wr_ready  = |literal_grant;
  assign sequence_wr_ready = |sequence_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_priority <= 2'b00;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        if (literal_grant[macro] || sequence_grant[macro]) begin
          if (literal_hit[macro] && sequence_hit[macro]) begin
            write_priority[macro] <= !write_priority[macro];
          end
        end
      end
    end
  end

  // Write data follows the packers' requests alone, so the drain stays out
  // of its select
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      if (sequence_first[macro]) begin
        out_write_data[128*macro +: 128] = sequence_wr_data;
      end else if (literal_hit[macro]) begin
        out_write_data[128*macro +: 128] = literal_wr_data;
      end else begin
        out_write_data[128*macro +: 128] = copy_buffer[copy_next[macro]][128*macro +: 128];
      end

      if (drain_rd_valid) begin
        out_enable[macro]         = 1'b1;
        out_write[macro]          = 1'b0;
        out_address[8*macro +: 8] = drain_rd_row;
      end else if (sequence_grant[macro]) begin
        out_enable[macro]         = 1'b1;
        out_write[macro]          = 1'b1;
        out_address[8*macro +: 8] = sequence_wr_addr[8:1];
      end else if (literal_grant[macro]) begin
        out_enable[macro]         = 1'b1;
        out_write[macro]          = 1'b1;
        out_address[8*macro +: 8] = literal_wr_addr[8:1];
      end else begin
        out_enable[macro]         = copy_write[macro];
        out_write[macro]          = copy_write[macro];
        out_address[8*macro +: 8] = copy_write_row[macro];
      end
    end
  end

  assign drain_rd_data = out_read_data;

endmodule
