// ======================================================================
// zfa_lane_drain.sv
// Block body size and packed drain chunk stream
// ======================================================================

module zfa_lane_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Coded block
  input  logic         start,
  input  logic [1:0]   mode,
  input  logic [12:0]  literals,
  input  logic [9:0]   sequences,
  input  logic [7:0]   tree_bytes,
  input  logic [38:0]  stream_bytes,
  input  logic [12:0]  literal_bytes,
  input  logic [12:0]  sequence_bytes,
  input  logic [3:0]   error,
  output logic         idle,
  output logic         release_memory,

  // Output memory reads
  output logic         rd_valid,
  output logic [7:0]   rd_row,
  input  logic [255:0] rd_data,

  // Lane port
  output logic [255:0] out_tdata,
  output logic [5:0]   out_count,
  output logic         out_tlast,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         stat_valid,
  output logic [12:0]  stat_size,
  output logic [3:0]   stat_error
);

  localparam logic [1:0] MODE_RAW        = 2'd0;
  localparam logic [1:0] MODE_COMPRESSED = 2'd2;

  localparam logic [1:0] SEGMENT_TREE      = 2'd0;
  localparam logic [1:0] SEGMENT_LITERALS  = 2'd1;
  localparam logic [1:0] SEGMENT_SEQUENCES = 2'd2;
  localparam logic [1:0] SEGMENT_DONE      = 2'd3;

  localparam logic [1:0] GROUP_NONE      = 2'd0;
  localparam logic [1:0] GROUP_TREE      = 2'd1;
  localparam logic [1:0] GROUP_LITERALS  = 2'd2;
  localparam logic [1:0] GROUP_SEQUENCES = 2'd3;

  localparam logic [7:0] SEQUENCE_ROW = 8'd136;

  localparam int DEPTH = 3;

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_SIZE,
    DRAIN_HEADER,
    DRAIN_RUN,
    DRAIN_FLUSH
  } drain_state_t;

  drain_state_t state;

  // ------------------------------------------------------------------
  // Block fields
  // ------------------------------------------------------------------

  logic [1:0]  block_mode;
  logic [12:0] block_literals;
  logic [9:0]  block_sequences;
  logic [7:0]  block_tree_bytes;
  logic [38:0] block_stream_bytes;
  logic [12:0] block_literal_bytes;
  logic [12:0] block_sequence_bytes;

  always_ff @(posedge clk) begin
    if (start) begin
      block_mode           <= mode;
      block_literals       <= literals;
      block_sequences      <= sequences;
      block_tree_bytes     <= tree_bytes;
      block_stream_bytes   <= stream_bytes;
      block_literal_bytes  <= literal_bytes;
      block_sequence_bytes <= sequence_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_error <= 4'd0;
    end else if (start) begin
      stat_error <= error;
    end
  end

  // ------------------------------------------------------------------
  // Section sizes
  // ------------------------------------------------------------------

  logic        four_streams;
  logic        with_tree;
  logic [7:0]  tree_length;
  logic [12:0] literal_data_length;
  logic [12:0] sequence_data_length;
  logic [2:0]  literal_header_length;
  logic [2:0]  sequence_header_length;
  logic [3:0]  jump_length;

  assign four_streams          = block_mode != MODE_RAW && block_literals >= 13'd6;
  assign with_tree             = block_mode == MODE_COMPRESSED;
  assign tree_length           = with_tree ? block_tree_bytes : 8'd0;
  assign jump_length           = four_streams ? 4'd6 : 4'd0;
  assign literal_header_length = four_streams ? 3'd4 : 3'd3;
  assign literal_data_length   = block_mode == MODE_RAW ? block_literals : block_literal_bytes;
  assign sequence_data_length  = block_sequences == 10'd0 ? 13'd0 : block_sequence_bytes;

  always_comb begin
    if (block_sequences == 10'd0) begin
      sequence_header_length = 3'd1;
    end else if (block_sequences < 10'd128) begin
      sequence_header_length = 3'd2;
    end else begin
      sequence_header_length = 3'd3;
    end
  end

  // First stage: segments and header groups. The headers in front of a
  // memory segment go with its first row as one group. Without sequences
  // the sequence section header is one zero byte after the last row, and a
  // block with no memory segment at all is sent as the group of an empty
  // sequence segment.
  logic        tree_present;
  logic        literal_present;
  logic        sequence_present;
  logic        trailing_zero;
  logic        four_streams_q;
  logic [8:0]  header_bytes;
  logic [12:0] literal_segment_bytes;
  logic [12:0] sequence_segment_bytes;
  logic [13:0] compressed_size;
  logic [2:0]  tree_rows;
  logic [7:0]  literal_rows;
  logic [7:0]  sequence_items;
  logic        sequence_has_rows;
  logic [5:0]  tree_last_bytes;
  logic [5:0]  literal_last_bytes;
  logic [5:0]  sequence_last_bytes;
  logic [7:0]  literal_first_row;
  logic [2:0]  tree_group_bytes;
  logic [3:0]  literal_group_bytes;
  logic [2:0]  sequence_group_bytes;

  always_ff @(posedge clk) begin
    if (state == DRAIN_SIZE) begin
      tree_present           <= tree_length != 8'd0;
      literal_present        <= literal_data_length != 13'd0;
      sequence_present       <= sequence_data_length != 13'd0
                             || (tree_length == 8'd0 && literal_data_length == 13'd0);
      trailing_zero          <= sequence_data_length == 13'd0
                             && !(tree_length == 8'd0 && literal_data_length == 13'd0);
      four_streams_q         <= four_streams;
      header_bytes           <= 9'(literal_header_length) + 9'(tree_length) + 9'(jump_length)
                              + 9'(sequence_header_length);
      literal_segment_bytes  <= literal_data_length;
      sequence_segment_bytes <= sequence_data_length;
      compressed_size        <= 14'(tree_length) + 14'(jump_length) + 14'(block_literal_bytes);
      tree_rows              <= 3'(tree_length[7:5] + 3'(tree_length[4:0] != 5'd0));
      literal_rows           <= literal_data_length[12:5] + 8'(literal_data_length[4:0] != 5'd0);
      sequence_items         <= sequence_data_length == 13'd0 ? 8'd1
                              : sequence_data_length[12:5] + 8'(sequence_data_length[4:0] != 5'd0);
      sequence_has_rows      <= sequence_data_length != 13'd0;
      tree_last_bytes        <= {tree_length[4:0] == 5'd0, tree_length[4:0]};
      literal_last_bytes     <= {literal_data_length[4:0] == 5'd0, literal_data_length[4:0]};
      sequence_last_bytes    <= {sequence_data_length[4:0] == 5'd0, sequence_data_length[4:0]};
      literal_first_row      <= block_mode == MODE_RAW ? 8'd0 : 8'd4;
      tree_group_bytes       <= literal_header_length;
      literal_group_bytes    <= (tree_length == 8'd0 ? 4'(literal_header_length) : 4'd0) + jump_length;
      sequence_group_bytes   <= (tree_length == 8'd0 && literal_data_length == 13'd0 ? literal_header_length : 3'd0)
                              + sequence_header_length;
    end
  end

  // Second stage: body size and header bytes
  logic [31:0] literal_header;
  logic [47:0] jump_table;
  logic [23:0] sequence_header;
  logic [5:0]  final_bytes;
  logic [12:0] body_size;

  assign body_size = 13'(header_bytes) + literal_segment_bytes + sequence_segment_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_size <= 13'd0;
    end else if (state == DRAIN_HEADER) begin
      stat_size <= body_size;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN_HEADER) begin
      final_bytes <= {body_size[4:0] == 5'd0, body_size[4:0]};

      if (block_mode == MODE_RAW) begin
        literal_header <= {15'd0, block_literals, 4'b1100};
      end else if (four_streams) begin
        literal_header <= {compressed_size, 1'b0, block_literals, 2'b10, block_mode};
      end else begin
        literal_header <= {8'd0, compressed_size[9:0], block_literals[9:0], 2'b00, block_mode};
      end

      jump_table <= {3'd0, block_stream_bytes[38:26], 3'd0, block_stream_bytes[25:13],
                     3'd0, block_stream_bytes[12:0]};

      if (block_sequences == 10'd0) begin
        sequence_header <= 24'd0;
      end else if (block_sequences < 10'd128) begin
        sequence_header <= {16'd0, block_sequences[7:0]};
      end else begin
        sequence_header <= {8'd0, block_sequences[7:0], 6'b100000, block_sequences[9:8]};
      end
    end
  end

  // Header groups, zero above their lengths
  logic [79:0] tree_group;
  logic [79:0] literal_group;
  logic [79:0] sequence_group;

  assign tree_group = {48'd0, literal_header};

  always_comb begin
    case ({tree_present, four_streams_q})
      2'b00:   literal_group = {48'd0, literal_header};
      2'b01:   literal_group = {jump_table, literal_header};
      2'b10:   literal_group = 80'd0;
      default: literal_group = {32'd0, jump_table};
    endcase

    // With no literal data the literal header has 3 bytes
    if (tree_present || literal_present) begin
      sequence_group = {56'd0, sequence_header};
    end else begin
      sequence_group = {32'd0, sequence_header, literal_header[23:0]};
    end
  end

  // ------------------------------------------------------------------
  // Item sequencer
  // ------------------------------------------------------------------

  // An item is an output memory row with the group in front of it, or a
  // group alone. Its row is in the row register one cycle after its issue
  // and merged one cycle later.
  logic        issue;
  logic        rewind;
  logic        merge_blocked;
  logic [1:0]  queue_count;

  logic        read_valid;
  logic [1:0]  read_group;
  logic [4:0]  read_offset;
  logic [5:0]  read_row_start;
  logic [5:0]  read_row_bytes;
  logic [6:0]  read_end;
  logic        read_final;
  logic [1:0]  read_segment;
  logic [7:0]  read_segment_row;
  logic [7:0]  read_items_left;
  logic        read_segment_first;
  logic [12:0] read_position;

  logic [1:0]  segment;
  logic [7:0]  segment_row;
  logic [7:0]  items_left;
  logic        segment_first;
  logic [12:0] position;

  logic [1:0]  next_segment;
  logic [7:0]  next_row;
  logic [7:0]  next_items;
  logic [1:0]  first_segment;
  logic [7:0]  first_row;
  logic [7:0]  first_items;
  logic        segment_has_rows;
  logic [5:0]  segment_last_bytes;
  logic [3:0]  segment_group_bytes;

  always_comb begin
    case (segment)
      SEGMENT_TREE: begin
        segment_has_rows    = 1'b1;
        segment_last_bytes  = tree_last_bytes;
        segment_group_bytes = {1'b0, tree_group_bytes};
        if (literal_present) begin
          next_segment = SEGMENT_LITERALS;
        end else if (sequence_present) begin
          next_segment = SEGMENT_SEQUENCES;
        end else begin
          next_segment = SEGMENT_DONE;
        end
      end
      SEGMENT_LITERALS: begin
        segment_has_rows    = 1'b1;
        segment_last_bytes  = literal_last_bytes;
        segment_group_bytes = literal_group_bytes;
        next_segment        = sequence_present ? SEGMENT_SEQUENCES : SEGMENT_DONE;
      end
      default: begin
        segment_has_rows    = sequence_has_rows;
        segment_last_bytes  = sequence_last_bytes;
        segment_group_bytes = {1'b0, sequence_group_bytes};
        next_segment        = SEGMENT_DONE;
      end
    endcase

    case (next_segment)
      SEGMENT_LITERALS: begin
        next_row   = literal_first_row;
        next_items = literal_rows;
      end
      default: begin
        next_row   = SEQUENCE_ROW;
        next_items = sequence_items;
      end
    endcase

    if (tree_present) begin
      first_segment = SEGMENT_TREE;
      first_row     = 8'd0;
      first_items   = {5'd0, tree_rows};
    end else if (literal_present) begin
      first_segment = SEGMENT_LITERALS;
      first_row     = literal_first_row;
      first_items   = literal_rows;
    end else begin
      first_segment = SEGMENT_SEQUENCES;
      first_row     = SEQUENCE_ROW;
      first_items   = sequence_items;
    end
  end

  // Item at the sequencer
  logic        issue_final;
  logic [1:0]  issue_group;
  logic [3:0]  issue_group_bytes;
  logic [5:0]  issue_row_bytes;
  logic [6:0]  issue_length;
  logic [5:0]  issue_row_start;
  logic [6:0]  issue_end;

  assign issue_final       = items_left == 8'd1 && next_segment == SEGMENT_DONE;
  assign issue_group       = segment_first ? segment + 2'd1 : GROUP_NONE;
  assign issue_group_bytes = segment_first ? segment_group_bytes : 4'd0;
  assign issue_row_bytes   = !segment_has_rows ? 6'd0 : items_left == 8'd1 ? segment_last_bytes : 6'd32;
  assign issue_length      = 7'(issue_group_bytes) + 7'(issue_row_bytes) + 7'(issue_final && trailing_zero);
  assign issue_row_start   = 6'(position[4:0]) + 6'(issue_group_bytes);
  assign issue_end         = 7'(position[4:0]) + issue_length;

  assign issue    = state == DRAIN_RUN && segment != SEGMENT_DONE && queue_count != 2'(DEPTH) && !merge_blocked;
  assign rd_valid = issue && segment_has_rows;
  assign rd_row   = segment_row;

  always_ff @(posedge clk) begin
    if (state == DRAIN_HEADER) begin
      segment       <= first_segment;
      segment_row   <= first_row;
      items_left    <= first_items;
      segment_first <= 1'b1;
      position      <= 13'd0;
    end else if (rewind) begin
      segment       <= read_segment;
      segment_row   <= read_segment_row;
      items_left    <= read_items_left;
      segment_first <= read_segment_first;
      position      <= read_position;
    end else if (issue) begin
      position <= position + 13'(issue_length);
      if (items_left == 8'd1) begin
        segment       <= next_segment;
        segment_row   <= next_row;
        items_left    <= next_items;
        segment_first <= 1'b1;
      end else begin
        segment_row   <= segment_row + 8'd1;
        items_left    <= items_left - 8'd1;
        segment_first <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Read stage
  // ------------------------------------------------------------------

  // The item takes the sequencer state from before its issue. While the
  // row register holds, the item read behind it is dropped and the
  // sequencer steps back to read it again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_group         <= issue_group;
      read_offset        <= position[4:0];
      read_row_start     <= issue_row_start;
      read_row_bytes     <= issue_row_bytes;
      read_end           <= issue_end;
      read_final         <= issue_final;
      read_segment       <= segment;
      read_segment_row   <= segment_row;
      read_items_left    <= items_left;
      read_segment_first <= segment_first;
      read_position      <= position;
    end
  end

  assign rewind = merge_blocked && read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_memory <= 1'b0;
    end else begin
      release_memory <= read_valid && read_final && !merge_blocked;
    end
  end

  // ------------------------------------------------------------------
  // Row register
  // ------------------------------------------------------------------

  logic         item_valid;
  logic [1:0]   item_group;
  logic [4:0]   item_offset;
  logic [5:0]   item_row_start;
  logic [5:0]   item_row_bytes;
  logic [6:0]   item_end;
  logic         item_final;
  logic [255:0] item_row;
  logic         row_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (!merge_blocked) begin
      item_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && !merge_blocked) begin
      item_group     <= read_group;
      item_offset    <= read_offset;
      item_row_start <= read_row_start;
      item_row_bytes <= read_row_bytes;
      item_end       <= read_end;
      item_final     <= read_final;
    end
  end

  zfa_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (read_valid && !merge_blocked),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    item_row <= rd_data;
  end

  // ------------------------------------------------------------------
  // Rotation
  // ------------------------------------------------------------------

  // Rotations toward the high end
  function automatic logic [255:0] rotate_bytes(input logic [255:0] value, input logic [4:0] amount);
    logic [255:0] result;
    result = value;
    for (int step = 0; step < 5; step++) begin
      if (amount[step]) begin
        result = 256'({result, result} >> (256 - (8 << step)));
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] rotate_flags(input logic [31:0] value, input logic [4:0] amount);
    logic [31:0] result;
    result = value;
    for (int step = 0; step < 5; step++) begin
      if (amount[step]) begin
        result = 32'({result, result} >> (32 - (1 << step)));
      end
    end
    return result;
  endfunction

  // Byte j of the rotated row is row byte (j - start) mod 32. The bytes of
  // an item fall into up to three chunks, counted from the chunk of its
  // first byte, and a byte below the rotation lies one chunk further on.
  logic [79:0]  group_data;
  logic [255:0] row_rotated;
  logic [255:0] group_rotated;
  logic [31:0]  row_bytes_flags;
  logic [31:0]  row_kept;
  logic [31:0]  row_wrapped;
  logic [31:0]  group_wrapped;
  logic [31:0]  row_in [3];
  logic [31:0]  group_in [2];
  logic [255:0] part [3];

  always_comb begin
    case (item_group)
      GROUP_TREE:      group_data = tree_group;
      GROUP_LITERALS:  group_data = literal_group;
      GROUP_SEQUENCES: group_data = sequence_group;
      default:         group_data = 80'd0;
    endcase
  end

  assign row_rotated   = rotate_bytes(item_row, item_row_start[4:0]);
  assign group_rotated = rotate_bytes({176'd0, group_data}, item_offset);
  assign row_kept      = rotate_flags(row_bytes_flags, item_row_start[4:0]);

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      row_bytes_flags[index] = 6'(index) < item_row_bytes;
      row_wrapped[index]     = 5'(index) < item_row_start[4:0];
      group_wrapped[index]   = 5'(index) < item_offset;
    end
  end

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      row_in[0][index]   = item_valid && row_kept[index] && !item_row_start[5] && !row_wrapped[index];
      row_in[1][index]   = item_valid && row_kept[index] && item_row_start[5] != row_wrapped[index];
      row_in[2][index]   = item_valid && row_kept[index] && item_row_start[5] && row_wrapped[index];
      group_in[0][index] = item_valid && !group_wrapped[index];
      group_in[1][index] = item_valid && group_wrapped[index];

      part[0][index*8 +: 8] = ({8{row_in[0][index]}} & row_rotated[index*8 +: 8])
                            | ({8{group_in[0][index]}} & group_rotated[index*8 +: 8]);
      part[1][index*8 +: 8] = ({8{row_in[1][index]}} & row_rotated[index*8 +: 8])
                            | ({8{group_in[1][index]}} & group_rotated[index*8 +: 8]);
      part[2][index*8 +: 8] = {8{row_in[2][index]}} & row_rotated[index*8 +: 8];
    end
  end

  // ------------------------------------------------------------------
  // Merge
  // ------------------------------------------------------------------

  // The accumulator holds the open chunk. An item completes at most two
  // chunks. Where the block's last item leaves a third, the final one, a
  // flush step writes it on its own.
  logic         flush_pending;
  logic         merge_active;
  logic         merge;
  logic [1:0]   full_chunks;
  logic         partial_end;
  logic [1:0]   writes;
  logic [1:0]   written;
  logic         first_last;
  logic         second_last;
  logic         final_written;
  logic [255:0] accumulator;
  logic [255:0] accumulator_next;
  logic [255:0] chunk_first;
  logic [255:0] chunk_second;
  logic         accumulator_clk;

  assign merge_active = item_valid || flush_pending;
  assign full_chunks  = item_end[6:5];
  assign partial_end  = item_final && item_end[4:0] != 5'd0;

  always_comb begin
    if (!item_valid) begin
      writes = {1'b0, flush_pending};
    end else if (full_chunks == 2'd0) begin
      writes = {1'b0, partial_end};
    end else if (full_chunks == 2'd1) begin
      writes = partial_end ? 2'd2 : 2'd1;
    end else begin
      writes = 2'd2;
    end
  end

  assign merge_blocked = merge_active && 3'(queue_count) + 3'(writes) > 3'(DEPTH);
  assign merge         = merge_active && !merge_blocked;
  assign written       = merge ? writes : 2'd0;

  assign first_last    = flush_pending || (item_final && (full_chunks == 2'd0 || (full_chunks == 2'd1 && !partial_end)));
  assign second_last   = item_final && ((full_chunks == 2'd1 && partial_end) || (full_chunks == 2'd2 && !partial_end));
  assign final_written = merge && (first_last || second_last);

  assign chunk_first  = accumulator | part[0];
  assign chunk_second = part[1];

  always_comb begin
    if (!item_valid || (item_final && full_chunks != 2'd2)) begin
      accumulator_next = 256'd0;
    end else if (full_chunks == 2'd0) begin
      accumulator_next = chunk_first;
    end else if (full_chunks == 2'd1) begin
      accumulator_next = part[1];
    end else begin
      accumulator_next = part[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else if (merge) begin
      flush_pending <= item_valid && item_final && full_chunks == 2'd2 && partial_end;
    end
  end

  zfa_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (merge || state == DRAIN_HEADER),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= state == DRAIN_HEADER ? 256'd0 : accumulator_next;
  end

  // ------------------------------------------------------------------
  // Drain state
  // ------------------------------------------------------------------

  logic out_fire;

  assign out_fire = out_tvalid && out_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DRAIN_IDLE;
    end else begin
      case (state)
        DRAIN_IDLE: begin
          if (start) begin
            state <= DRAIN_SIZE;
          end
        end
        DRAIN_SIZE: begin
          state <= DRAIN_HEADER;
        end
        DRAIN_HEADER: begin
          state <= DRAIN_RUN;
        end
        DRAIN_RUN: begin
          if (final_written) begin
            state <= DRAIN_FLUSH;
          end
        end
        default: begin
          if (out_fire && out_tlast) begin
            state <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  assign idle       = state == DRAIN_IDLE;
  assign stat_valid = state == DRAIN_RUN || state == DRAIN_FLUSH;

  // ------------------------------------------------------------------
  // Chunk queue and port register
  // ------------------------------------------------------------------

  // Merged chunks are always written to the queue. When it is empty, the
  // port takes the first of them directly and that entry is read out in the
  // same cycle, so out_tready reaches only the port, the pointers and the
  // count.
  logic [DEPTH-1:0] queue_write;
  logic [DEPTH-1:0] queue_read;
  logic [DEPTH-1:0] queue_second;
  logic [255:0]     queue_data [DEPTH];
  logic [DEPTH-1:0] queue_last;
  logic [255:0]     head_data;
  logic             head_last;
  logic             port_free;
  logic             port_load;
  logic [1:0]       count_written;
  logic [1:0]       count_loaded;

  assign queue_second  = {queue_write[DEPTH-2:0], queue_write[DEPTH-1]};
  assign port_free     = !out_tvalid || out_tready;
  assign port_load     = port_free && (queue_count != 2'd0 || written != 2'd0);
  assign count_written = queue_count + written;
  assign count_loaded  = count_written == 2'd0 ? 2'd0 : count_written - 2'd1;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic         entry_clk;
    logic         entry_first;
    logic         entry_second;
    logic [255:0] data;
    logic         last;

    assign entry_first  = queue_write[entry] && written != 2'd0;
    assign entry_second = queue_second[entry] && written == 2'd2;

    zfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_first || entry_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= queue_write[entry] ? chunk_first : chunk_second;
      last <= queue_write[entry] ? first_last : second_last;
    end

    assign queue_data[entry] = data;
    assign queue_last[entry] = last;
  end

  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | ({256{queue_read[entry]}} & queue_data[entry]);
      head_last = head_last | (queue_read[entry] & queue_last[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= DEPTH'(1);
      queue_read  <= DEPTH'(1);
      queue_count <= 2'd0;
      out_tvalid  <= 1'b0;
    end else begin
      if (written == 2'd1) begin
        queue_write <= queue_second;
      end else if (written == 2'd2) begin
        queue_write <= {queue_second[DEPTH-2:0], queue_second[DEPTH-1]};
      end
      if (port_load) begin
        queue_read <= {queue_read[DEPTH-2:0], queue_read[DEPTH-1]};
      end
      queue_count <= port_free ? count_loaded : count_written;
      if (port_free) begin
        out_tvalid <= queue_count != 2'd0 || written != 2'd0;
      end
    end
  end

  logic port_clk;

  zfa_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // The port clock runs in reset, so the flags take their reset there
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      out_tlast <= 1'b0;
      out_count <= 6'd0;
    end else if (queue_count != 2'd0) begin
      out_tlast <= head_last;
      out_count <= head_last ? final_bytes : 6'd32;
    end else begin
      out_tlast <= first_last;
      out_count <= first_last ? final_bytes : 6'd32;
    end
    out_tdata <= queue_count != 2'd0 ? head_data : chunk_first;
  end

endmodule
