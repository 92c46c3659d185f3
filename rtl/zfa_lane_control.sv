// ======================================================================
// zfa_lane_control.sv
// Lane block sequencing, bank swap and clock enables
// ======================================================================

module zfa_lane_control (
  input  logic        clk,
  input  logic        rst_n,

  // Ingress
  output logic [1:0]  bank_free,
  input  logic        alloc_valid,
  input  logic        alloc_bank,
  input  logic        load_valid,
  input  logic        load_bank,
  input  logic [1:0]  load_mode,
  input  logic [12:0] load_literals,
  input  logic [9:0]  load_sequences,
  input  logic [7:0]  load_tree_bytes,
  input  logic        load_tree_high,
  input  logic        load_error_desc,
  input  logic        load_error_order,

  // Table build
  input  logic        len_valid,
  input  logic        table_sel,
  input  logic        table_busy,
  input  logic        table_done,
  output logic        table_clock_enable,

  // Literal coding
  output logic        huffman_start,
  output logic [12:0] huffman_literals,
  output logic        huffman_table_sel,
  input  logic        huffman_done,
  output logic        literal_pack_start,
  output logic [8:0]  literal_pack_base,
  input  logic        literal_pack_closed,
  input  logic [12:0] literal_pack_closed_bytes,
  input  logic        literal_pack_done,
  input  logic [12:0] literal_pack_total,
  output logic        literal_clock_enable,

  // Sequence coding
  output logic        sequence_start,
  output logic [9:0]  sequence_count,
  input  logic        sequence_done,
  output logic        sequence_pack_start,
  output logic [8:0]  sequence_pack_base,
  input  logic        sequence_pack_done,
  input  logic [12:0] sequence_pack_total,
  output logic        sequence_clock_enable,

  // Memories
  output logic        code_bank,
  output logic        copy_start,
  output logic [7:0]  copy_source,
  output logic [7:0]  copy_target,
  output logic [7:0]  copy_rows,
  input  logic        copy_done,

  // Drain
  input  logic        drain_idle,
  input  logic        drain_release,
  output logic        drain_start,
  output logic [1:0]  drain_mode,
  output logic [12:0] drain_literals,
  output logic [9:0]  drain_sequences,
  output logic [7:0]  drain_tree_bytes,
  output logic [38:0] drain_stream_bytes,
  output logic [12:0] drain_literal_bytes,
  output logic [12:0] drain_sequence_bytes,
  output logic [3:0]  drain_error
);

  localparam logic [1:0] MODE_RAW        = 2'd0;
  localparam logic [1:0] MODE_COMPRESSED = 2'd2;

  localparam logic [12:0] LITERAL_REGION_BYTES  = 13'd4224;
  localparam logic [12:0] SEQUENCE_REGION_BYTES = 13'd3840;

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------

  logic [1:0]  bank_allocated;
  logic [1:0]  bank_loaded;
  logic [1:0]  table_ready;
  logic [1:0]  bank_mode       [2];
  logic [12:0] bank_literals   [2];
  logic [9:0]  bank_sequences  [2];
  logic [7:0]  bank_tree_bytes [2];
  logic        bank_tree_high  [2];
  logic [1:0]  bank_error      [2];
  logic        bank_release;

  assign bank_free = ~bank_allocated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_allocated <= 2'b00;
      bank_loaded    <= 2'b00;
      table_ready    <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (alloc_valid && alloc_bank == bank[0]) begin
          bank_allocated[bank] <= 1'b1;
          table_ready[bank]    <= 1'b0;
        end else if (bank_release && code_bank == bank[0]) begin
          bank_allocated[bank] <= 1'b0;
        end
        if (load_valid && load_bank == bank[0]) begin
          bank_loaded[bank] <= 1'b1;
        end else if (bank_release && code_bank == bank[0]) begin
          bank_loaded[bank] <= 1'b0;
        end
        if (table_done && table_sel == bank[0]) begin
          table_ready[bank] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      bank_mode[load_bank]       <= load_mode;
      bank_literals[load_bank]   <= load_literals;
      bank_sequences[load_bank]  <= load_sequences;
      bank_tree_bytes[load_bank] <= load_tree_bytes;
      bank_tree_high[load_bank]  <= load_tree_high;
      bank_error[load_bank]      <= {load_error_order, load_error_desc};
    end
  end

  // ------------------------------------------------------------------
  // Block sequencing
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    CODE_IDLE,
    CODE_RUN,
    CODE_HANDOFF
  } code_state_t;

  typedef enum logic [1:0] {
    LITERAL_IDLE,
    LITERAL_COPY,
    LITERAL_HUFFMAN
  } literal_state_t;

  code_state_t    code_state;
  literal_state_t literal_state;

  logic        out_free;
  logic        code_ready;
  logic        literal_finished;
  logic        sequence_finished;
  logic        huffman_seen;
  logic        copy_seen;
  logic        literal_pack_seen;
  logic        sequence_seen;
  logic        sequence_pack_seen;
  logic        literal_overflow;
  logic        sequence_overflow;
  logic [1:0]  closed_count;

  logic [1:0]  block_mode;
  logic [12:0] block_literals;
  logic [9:0]  block_sequences;
  logic [7:0]  block_tree_bytes;
  logic [1:0]  block_error;

  assign code_ready = bank_loaded[code_bank]
                   && out_free
                   && (bank_mode[code_bank] == MODE_RAW || table_ready[code_bank]);

  assign bank_release = code_state == CODE_RUN && literal_finished && sequence_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_state          <= CODE_IDLE;
      literal_state       <= LITERAL_IDLE;
      code_bank           <= 1'b0;
      out_free            <= 1'b1;
      literal_finished    <= 1'b0;
      sequence_finished   <= 1'b0;
      huffman_seen        <= 1'b0;
      copy_seen           <= 1'b0;
      literal_pack_seen   <= 1'b0;
      sequence_seen       <= 1'b0;
      sequence_pack_seen  <= 1'b0;
      copy_start          <= 1'b0;
      huffman_start       <= 1'b0;
      literal_pack_start  <= 1'b0;
      sequence_start      <= 1'b0;
      sequence_pack_start <= 1'b0;
      drain_start         <= 1'b0;
    end else begin
      copy_start          <= 1'b0;
      huffman_start       <= 1'b0;
      literal_pack_start  <= 1'b0;
      sequence_start      <= 1'b0;
      sequence_pack_start <= 1'b0;
      drain_start         <= 1'b0;

      if (drain_release) begin
        out_free <= 1'b1;
      end

      case (code_state)
        CODE_IDLE: begin
          if (code_ready) begin
            code_state         <= CODE_RUN;
            out_free           <= 1'b0;
            huffman_seen       <= 1'b0;
            copy_seen          <= bank_mode[code_bank] != MODE_COMPRESSED;
            literal_pack_seen  <= 1'b0;
            sequence_seen      <= 1'b0;
            sequence_pack_seen <= 1'b0;

            if (bank_mode[code_bank] == MODE_RAW) begin
              literal_state    <= LITERAL_COPY;
              literal_finished <= 1'b0;
              copy_start       <= 1'b1;
            end else if (bank_mode[code_bank] == MODE_COMPRESSED) begin
              literal_state      <= LITERAL_HUFFMAN;
              literal_finished   <= 1'b0;
              copy_start         <= 1'b1;
              huffman_start      <= 1'b1;
              literal_pack_start <= 1'b1;
            end else begin
              literal_state      <= LITERAL_HUFFMAN;
              literal_finished   <= 1'b0;
              huffman_start      <= 1'b1;
              literal_pack_start <= 1'b1;
            end

            sequence_finished   <= bank_sequences[code_bank] == 10'd0;
            sequence_start      <= bank_sequences[code_bank] != 10'd0;
            sequence_pack_start <= bank_sequences[code_bank] != 10'd0;
          end
        end

        CODE_RUN: begin
          case (literal_state)
            LITERAL_COPY: begin
              if (copy_done) begin
                literal_state    <= LITERAL_IDLE;
                literal_finished <= 1'b1;
              end
            end
            LITERAL_HUFFMAN: begin
              if (huffman_done) begin
                huffman_seen <= 1'b1;
              end
              if (literal_pack_done) begin
                literal_pack_seen <= 1'b1;
              end
              if (copy_done) begin
                copy_seen <= 1'b1;
              end
              if ((huffman_seen || huffman_done) && (literal_pack_seen || literal_pack_done)
                  && (copy_seen || copy_done)) begin
                literal_state    <= LITERAL_IDLE;
                literal_finished <= 1'b1;
              end
            end
            default: begin
            end
          endcase

          if (!sequence_finished) begin
            if (sequence_done) begin
              sequence_seen <= 1'b1;
            end
            if (sequence_pack_done) begin
              sequence_pack_seen <= 1'b1;
            end
            if ((sequence_seen || sequence_done) && (sequence_pack_seen || sequence_pack_done)) begin
              sequence_finished <= 1'b1;
            end
          end

          if (literal_finished && sequence_finished) begin
            code_state <= CODE_HANDOFF;
          end
        end

        default: begin
          if (drain_idle) begin
            code_state  <= CODE_IDLE;
            code_bank   <= !code_bank;
            drain_start <= 1'b1;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Block fields and coding parameters
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (code_state == CODE_IDLE && code_ready) begin
      block_mode       <= bank_mode[code_bank];
      block_literals   <= bank_literals[code_bank];
      block_sequences  <= bank_sequences[code_bank];
      block_tree_bytes <= bank_tree_bytes[code_bank];
      block_error      <= bank_error[code_bank];

      copy_target <= 8'd0;
      if (bank_mode[code_bank] == MODE_RAW) begin
        copy_source <= 8'd0;
        copy_rows   <= 8'((bank_literals[code_bank] + 13'd31) >> 5);
      end else begin
        copy_source <= bank_tree_high[code_bank] ? 8'd124 : 8'd252;
        copy_rows   <= 8'd4;
      end
    end
  end

  assign huffman_literals   = block_literals;
  assign huffman_table_sel  = code_bank;
  assign sequence_count     = block_sequences;
  assign literal_pack_base  = 9'd8;
  assign sequence_pack_base = 9'd272;

  // Stream sizes for the jump table
  logic [12:0] stream_bytes [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_count <= 2'd0;
    end else if (literal_pack_start) begin
      closed_count <= 2'd0;
    end else if (literal_pack_closed && closed_count != 2'd3) begin
      closed_count <= closed_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (literal_pack_closed && closed_count != 2'd3) begin
      stream_bytes[closed_count] <= literal_pack_closed_bytes;
    end
  end

  // Section sizes
  logic [12:0] literal_bytes;
  logic [12:0] sequence_bytes;

  always_ff @(posedge clk) begin
    if (code_state == CODE_IDLE && code_ready) begin
      literal_bytes     <= 13'd0;
      sequence_bytes    <= 13'd0;
      literal_overflow  <= 1'b0;
      sequence_overflow <= 1'b0;
    end else begin
      if (literal_pack_done) begin
        literal_bytes    <= literal_pack_total;
        literal_overflow <= literal_pack_total > LITERAL_REGION_BYTES;
      end
      if (sequence_pack_done) begin
        sequence_bytes    <= sequence_pack_total;
        sequence_overflow <= sequence_pack_total > SEQUENCE_REGION_BYTES;
      end
    end
  end

  assign drain_mode           = block_mode;
  assign drain_literals       = block_literals;
  assign drain_sequences      = block_sequences;
  assign drain_tree_bytes     = block_tree_bytes;
  assign drain_stream_bytes   = {stream_bytes[2], stream_bytes[1], stream_bytes[0]};
  assign drain_literal_bytes  = literal_bytes;
  assign drain_sequence_bytes = sequence_bytes;
  assign drain_error          = {literal_overflow || sequence_overflow, block_error, 1'b0};

  // ------------------------------------------------------------------
  // Clock enables
  // ------------------------------------------------------------------

  // Each unit's clock runs from its start until eight cycles after its
  // last done pulse, so that it settles to idle before it stops. Every
  // enable is forced on in reset so that gated registers see the reset.
  logic       literal_active;
  logic       sequence_active;
  logic [2:0] literal_tail;
  logic [2:0] sequence_tail;
  logic [2:0] table_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      literal_active  <= 1'b0;
      sequence_active <= 1'b0;
      literal_tail    <= 3'd7;
      sequence_tail   <= 3'd7;
      table_tail      <= 3'd7;
    end else begin
      if (literal_pack_start) begin
        literal_active <= 1'b1;
        literal_tail   <= 3'd7;
      end else if (literal_active && literal_finished) begin
        literal_tail <= literal_tail - 3'd1;
        if (literal_tail == 3'd0) begin
          literal_active <= 1'b0;
        end
      end

      if (sequence_pack_start) begin
        sequence_active <= 1'b1;
        sequence_tail   <= 3'd7;
      end else if (sequence_active && sequence_finished) begin
        sequence_tail <= sequence_tail - 3'd1;
        if (sequence_tail == 3'd0) begin
          sequence_active <= 1'b0;
        end
      end

      if (len_valid || table_busy || table_done) begin
        table_tail <= 3'd7;
      end else if (table_tail != 3'd0) begin
        table_tail <= table_tail - 3'd1;
      end
    end
  end

  assign literal_clock_enable  = literal_active || literal_pack_start || !rst_n;
  assign sequence_clock_enable = sequence_active || sequence_pack_start || !rst_n;
  assign table_clock_enable    = len_valid || table_busy || table_tail != 3'd0 || !rst_n;

endmodule
