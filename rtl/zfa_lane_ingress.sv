// ======================================================================
// zfa_lane_ingress.sv
// Lane input buffer, descriptor decode and bank writes
// ======================================================================

module zfa_lane_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [511:0] in_tdata,
  input  logic [2:0]   in_kind,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  output logic         in_credit,

  input  logic [1:0]   bank_free,
  output logic         alloc_valid,
  output logic         alloc_bank,
  output logic         load_valid,
  output logic         load_bank,
  output logic [1:0]   load_mode,
  output logic [12:0]  load_literals,
  output logic [9:0]   load_sequences,
  output logic [7:0]   load_tree_bytes,
  output logic         load_tree_high,
  output logic         load_error_desc,
  output logic         load_error_order,

  output logic         wr_valid,
  output logic         wr_bank,
  output logic [7:0]   wr_row,
  output logic [255:0] wr_data,

  output logic         len_valid,
  output logic         len_half,
  output logic [511:0] len_data,
  output logic         table_sel,
  input  logic         table_busy
);

  localparam logic [2:0] KIND_DESCRIPTOR = 3'd0;
  localparam logic [2:0] KIND_LENGTHS    = 3'd1;
  localparam logic [2:0] KIND_TREE       = 3'd2;
  localparam logic [2:0] KIND_LITERALS   = 3'd3;
  localparam logic [2:0] KIND_SEQUENCES  = 3'd4;

  localparam logic [1:0] MODE_RAW        = 2'd0;
  localparam logic [1:0] MODE_COMPRESSED = 2'd2;
  localparam logic [1:0] MODE_REPEAT     = 2'd3;

  // ------------------------------------------------------------------
  // Input buffer
  // ------------------------------------------------------------------

  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [3:0]   entry_valid;
  logic [3:0]   entry_load;
  logic         take;

  logic [511:0] head_data;
  logic [2:0]   head_kind;
  logic         head_last;
  logic         head_valid;

  // Each entry is a port register behind its own clock gate
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic         entry_clk;
    logic [511:0] data;
    logic [2:0]   kind;
    logic         last;

    assign entry_load[entry] = in_tvalid && write_pointer == entry;

    zfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[entry] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_tdata;
      kind <= in_kind;
      last <= in_tlast;
    end
  end

  always_comb begin
    case (read_pointer)
      2'd0: begin
        head_data = g_entry[0].data;
        head_kind = g_entry[0].kind;
        head_last = g_entry[0].last;
      end
      2'd1: begin
        head_data = g_entry[1].data;
        head_kind = g_entry[1].kind;
        head_last = g_entry[1].last;
      end
      2'd2: begin
        head_data = g_entry[2].data;
        head_kind = g_entry[2].kind;
        head_last = g_entry[2].last;
      end
      default: begin
        head_data = g_entry[3].data;
        head_kind = g_entry[3].kind;
        head_last = g_entry[3].last;
      end
    endcase
  end

  assign head_valid = entry_valid[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      entry_valid   <= 4'd0;
      in_credit     <= 1'b0;
    end else begin
      if (in_tvalid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      entry_valid <= (entry_valid | entry_load) & ~({3'd0, take} << read_pointer);
      in_credit   <= take;
    end
  end

  // ------------------------------------------------------------------
  // Block state
  // ------------------------------------------------------------------

  logic        step;
  logic        block_open;
  logic        close_pending;
  logic        load_pointer;

  logic        block_bank;
  logic [1:0]  block_mode;
  logic [12:0] block_literals;
  logic [9:0]  block_sequences;
  logic [7:0]  block_tree_bytes;
  logic        block_tree_high;
  logic        block_bad;
  logic        block_order;
  logic        lengths_cut;

  logic [1:0]  remain_lengths;
  logic [2:0]  remain_tree;
  logic [7:0]  remain_literals;
  logic [7:0]  remain_sequences;
  logic [6:0]  beat_index;
  logic [7:0]  write_row;

  // ------------------------------------------------------------------
  // Descriptor decode
  // ------------------------------------------------------------------

  logic [1:0]  desc_mode;
  logic [12:0] desc_size;
  logic [12:0] desc_literals;
  logic [9:0]  desc_sequences;
  logic [7:0]  desc_tree_bytes;
  logic [13:0] desc_least_size;
  logic        desc_bad;
  logic        desc_huffman;

  assign desc_mode       = head_data[19:18];
  assign desc_size       = head_data[44:32];
  assign desc_literals   = head_data[60:48];
  assign desc_sequences  = head_data[73:64];
  assign desc_tree_bytes = head_data[87:80];
  assign desc_huffman    = desc_mode == MODE_COMPRESSED || desc_mode == MODE_REPEAT;

  // Content that the counts imply, each match at least three bytes
  assign desc_least_size = {1'b0, desc_literals} + {3'b000, desc_sequences, 1'b0} + {4'b0000, desc_sequences};

  assign desc_bad = desc_mode == 2'd1
                 || desc_literals > 13'd4096
                 || desc_sequences > 10'd512
                 || desc_size > 13'd4096
                 || desc_least_size > 14'd4096
                 || (desc_mode == MODE_COMPRESSED && (desc_tree_bytes == 8'd0 || desc_tree_bytes > 8'd128));

  // Beat counts of each kind. A faulty descriptor can call for up to four
  // tree beats and 128 literal or sequence beats, which are all taken in order.
  logic [2:0] desc_tree_beats;
  logic [7:0] desc_literal_beats;
  logic [7:0] desc_sequence_beats;

  always_comb begin
    if (desc_mode != MODE_COMPRESSED) begin
      desc_tree_beats = 3'd0;
    end else begin
      desc_tree_beats = {1'b0, desc_tree_bytes[7:6]} + 3'(desc_tree_bytes[5:0] != 6'd0);
    end

    desc_literal_beats  = {1'b0, desc_literals[12:6]} + 8'(desc_literals[5:0] != 6'd0);
    desc_sequence_beats = {1'b0, desc_sequences[9:3]} + 8'(desc_sequences[2:0] != 3'd0);
  end

  // ------------------------------------------------------------------
  // Beat decision
  // ------------------------------------------------------------------

  logic       expect_any;
  logic [2:0] expect_kind;
  logic       head_expected;
  logic       last_of_kind;

  always_comb begin
    expect_any  = 1'b1;
    expect_kind = KIND_SEQUENCES;
    last_of_kind = remain_sequences == 8'd1;
    if (remain_lengths != 2'd0) begin
      expect_kind  = KIND_LENGTHS;
      last_of_kind = remain_lengths == 2'd1;
    end else if (remain_tree != 3'd0) begin
      expect_kind  = KIND_TREE;
      last_of_kind = remain_tree == 3'd1;
    end else if (remain_literals != 8'd0) begin
      expect_kind  = KIND_LITERALS;
      last_of_kind = remain_literals == 8'd1;
    end else if (remain_sequences == 8'd0) begin
      expect_any = 1'b0;
    end
  end

  assign head_expected = block_open && expect_any && head_kind == expect_kind;

  // A block that ends early is completed with zero beats of the kinds that
  // it still owes, so that its coding never reads rows of an earlier block.
  // The input buffer waits meanwhile.
  logic       fill;
  logic [2:0] beat_kind;

  assign fill      = close_pending && expect_any;
  assign beat_kind = fill ? expect_kind : head_kind;

  // Only a block that waits for its table builds one. A build for a block
  // coded raw could still run when its bank is taken again, and its done
  // pulse would then release the next block's coding too early.
  logic block_table;

  assign block_table = !block_bad && block_literals != 13'd0;

  logic descriptor_take;
  logic beat_drop;
  logic lengths_wait;
  logic beat_accept;
  logic beat_lengths;
  logic beat_write;
  logic beat_two_step;
  logic close_event;
  logic beat_in_region;
  logic kind_written;
  logic report;

  // Beats past the 64th of a faulty descriptor are taken without a write
  assign beat_in_region = !beat_index[6];

  // A faulty descriptor's block keeps its literals alone
  assign kind_written = beat_kind == KIND_LITERALS
                     || (!block_bad && (beat_kind == KIND_TREE || beat_kind == KIND_SEQUENCES));

  always_comb begin
    descriptor_take = 1'b0;
    beat_drop       = 1'b0;
    lengths_wait    = 1'b0;
    beat_accept     = 1'b0;
    beat_lengths    = 1'b0;
    beat_write      = 1'b0;

    if (fill) begin
      beat_accept = !step;
      beat_write  = !step && beat_in_region && kind_written;
    end else if (head_valid && !step) begin
      if (!block_open) begin
        descriptor_take = head_kind == KIND_DESCRIPTOR && bank_free[load_pointer];
        beat_drop       = head_kind != KIND_DESCRIPTOR;
      end else if (!head_expected) begin
        beat_drop = 1'b1;
      end else begin
        lengths_wait = head_kind == KIND_LENGTHS && block_table && beat_index[0] == 1'b0 && table_busy;
        beat_accept  = !lengths_wait;
        beat_lengths = head_kind == KIND_LENGTHS && block_table && !lengths_wait;
        beat_write   = beat_in_region && kind_written;
      end
    end
  end

  assign beat_two_step = beat_lengths || beat_write;
  assign take          = (step && !close_pending) || descriptor_take || beat_drop
                      || (beat_accept && !beat_two_step && !fill);
  assign close_event   = take && head_last && (block_open || descriptor_take);
  assign report        = close_pending && !fill && !step;

  // Row of the low half of the beat
  logic [7:0] head_row;

  always_comb begin
    case (beat_kind)
      KIND_TREE:      head_row = {!block_tree_high, 5'b11111, beat_index[0], 1'b0};
      KIND_SEQUENCES: head_row = {1'b1, beat_index[5:0], 1'b0};
      default:        head_row = {1'b0, beat_index[5:0], 1'b0};
    endcase
  end

  // ------------------------------------------------------------------
  // State update
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step             <= 1'b0;
      block_open       <= 1'b0;
      close_pending    <= 1'b0;
      load_pointer     <= 1'b0;
      remain_lengths   <= 2'd0;
      remain_tree      <= 3'd0;
      remain_literals  <= 8'd0;
      remain_sequences <= 8'd0;
      beat_index       <= 7'd0;
      block_order      <= 1'b0;
      lengths_cut      <= 1'b0;
      alloc_valid      <= 1'b0;
      wr_valid         <= 1'b0;
      len_valid        <= 1'b0;
      table_sel        <= 1'b0;
    end else begin
      alloc_valid   <= descriptor_take;
      close_pending <= close_event || fill || (close_pending && step);
      wr_valid      <= beat_write || (step && wr_valid);
      len_valid     <= beat_lengths;

      if (beat_two_step) begin
        step <= 1'b1;
      end else if (step) begin
        step <= 1'b0;
      end

      if (descriptor_take) begin
        block_open       <= !head_last;
        load_pointer     <= !load_pointer;
        remain_lengths   <= desc_huffman ? 2'd2 : 2'd0;
        remain_tree      <= desc_tree_beats;
        remain_literals  <= desc_literal_beats;
        remain_sequences <= desc_sequence_beats;
        beat_index       <= 7'd0;
        block_order      <= 1'b0;
        lengths_cut      <= 1'b0;
      end else begin
        if (close_event) begin
          block_open <= 1'b0;
        end
        if ((block_open && beat_drop) || fill) begin
          block_order <= 1'b1;
        end
        if (fill && remain_lengths != 2'd0) begin
          lengths_cut <= 1'b1;
        end
        if (beat_accept) begin
          beat_index <= last_of_kind ? 7'd0 : beat_index + 7'd1;
          case (beat_kind)
            KIND_LENGTHS:  remain_lengths   <= remain_lengths - 2'd1;
            KIND_TREE:     remain_tree      <= remain_tree - 3'd1;
            KIND_LITERALS: remain_literals  <= remain_literals - 8'd1;
            default:       remain_sequences <= remain_sequences - 8'd1;
          endcase
        end
      end

      if (beat_lengths && beat_index[0] == 1'b0) begin
        table_sel <= block_bank;
      end
    end
  end

  // Fields of the open block
  always_ff @(posedge clk) begin
    if (descriptor_take) begin
      block_bank       <= load_pointer;
      block_mode       <= desc_mode;
      block_literals   <= desc_literals > 13'd4096 ? 13'd4096 : desc_literals;
      block_sequences  <= desc_sequences;
      block_tree_bytes <= desc_tree_bytes;
      block_tree_high  <= desc_sequences > 10'd496;
      block_bad        <= desc_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_take) begin
      alloc_bank <= load_pointer;
    end
    if (beat_lengths) begin
      len_half <= beat_index[0];
    end
  end

  // The code lengths stay at the head for the cycle of len_valid
  assign len_data = head_data;

  // ------------------------------------------------------------------
  // Bank writes
  // ------------------------------------------------------------------

  logic write_clk;

  zfa_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (head_valid || close_pending || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (step) begin
      wr_row  <= write_row | 8'd1;
      wr_data <= close_pending ? 256'd0 : head_data[511:256];
    end else begin
      wr_row  <= head_row;
      wr_data <= close_pending ? 256'd0 : head_data[255:0];
    end
    wr_bank <= block_bank;
  end

  always_ff @(posedge clk) begin
    if (beat_write) begin
      write_row <= head_row;
    end
  end

  // ------------------------------------------------------------------
  // Block report
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= report;
    end
  end

  // A compressed block whose code lengths did not all arrive is coded raw,
  // because its table would never be built and the lane would stall.
  always_ff @(posedge clk) begin
    if (report) begin
      load_bank        <= block_bank;
      load_literals    <= block_literals;
      load_sequences   <= block_bad ? 10'd0 : block_sequences;
      load_tree_bytes  <= block_tree_bytes;
      load_tree_high   <= block_tree_high;
      load_error_desc  <= block_bad;
      load_error_order <= block_order;
      if (block_bad || block_literals == 13'd0 || lengths_cut) begin
        load_mode <= MODE_RAW;
      end else begin
        load_mode <= block_mode;
      end
    end
  end

endmodule
