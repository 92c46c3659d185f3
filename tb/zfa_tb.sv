// ======================================================================
// zfa_tb.sv
// Self-checking testbench of the frame assembler
// ======================================================================

module zfa_tb;

  // ====================================================================
  // Sizes, register map and limits
  // ====================================================================

  localparam int MAX_INGRESS = 1 << 15;
  localparam int MAX_EGRESS  = 1 << 15;
  localparam int MAX_PATCH   = 1 << 12;

  // Scan width of the design's six lanes, 16 chains each and 16 of the top's; scan is held off
  localparam int SCAN_BITS   = 112;

  localparam logic [11:0] ADDRESS_ID     = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ERROR  = 12'h00C;
  localparam logic [11:0] ADDRESS_BLOCKS = 12'h010;

  localparam logic [7:0]  WINDOW_RESET   = 8'h18;
  localparam logic [23:0] ID_NAME        = 24'h5A4641;
  localparam logic [3:0]  ID_VERSION     = 4'h1;

  localparam int  REPORT_QUEUE       = 4;
  localparam int  APB_TIMEOUT        = 200;
  localparam int  PROGRESS_TIMEOUT   = 20000;
  localparam int  MESSAGE_LIMIT      = 40;
  localparam real SLOW_CORE_NS       = 50.0;
  localparam int  LONE_MARGIN        = 64;

  // ====================================================================
  // Clocks
  // ====================================================================

  real  clk_period_ns = 1.0;
  logic clk           = 1'b0;
  logic apb_pclk      = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts off the core clock's edges; the two have no phase relation.
  initial begin
    #2.3;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // ====================================================================
  // Design
  // ====================================================================

  logic                 rst_n        = 1'b0;
  logic                 apb_presetn  = 1'b0;

  logic [511:0]         in_tdata     = '0;
  logic [7:0]           in_tuser     = '0;
  logic                 in_tlast     = 1'b0;
  logic                 in_tvalid    = 1'b0;
  logic                 in_tready;

  logic [511:0]         out_tdata;
  logic [63:0]          out_tkeep;
  logic                 out_tlast;
  logic                 out_tvalid;
  logic                 out_tready   = 1'b1;

  logic                 patch_valid;
  logic [15:0]          patch_frame;
  logic [63:0]          patch_size;
  logic                 patch_ready  = 1'b1;

  logic                 apb_psel     = 1'b0;
  logic                 apb_penable  = 1'b0;
  logic                 apb_pwrite   = 1'b0;
  logic [11:0]          apb_paddr    = '0;
  logic [31:0]          apb_pwdata   = '0;
  logic [3:0]           apb_pstrb    = '0;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;

  logic                 scan_en      = 1'b0;
  logic [SCAN_BITS-1:0] scan_in      = '0;
  logic [SCAN_BITS-1:0] scan_out;

  zfa_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .in_tdata    (in_tdata),
    .in_tuser    (in_tuser),
    .in_tlast    (in_tlast),
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .out_tdata   (out_tdata),
    .out_tkeep   (out_tkeep),
    .out_tlast   (out_tlast),
    .out_tvalid  (out_tvalid),
    .out_tready  (out_tready),
    .patch_valid (patch_valid),
    .patch_frame (patch_frame),
    .patch_size  (patch_size),
    .patch_ready (patch_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ====================================================================
  // Results
  // ====================================================================

  int    error_count  = 0;
  string test_name    = "";
  bit    run_finished = 1'b0;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= MESSAGE_LIMIT)
      $display("ERROR [%0d ns] %s", $time, message);
    else if (error_count == MESSAGE_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  task automatic finish_run(input string reason);
    if (run_finished)
      return;
    run_finished = 1'b1;
    if (reason != "")
      fail(reason);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;

    // Nothing after the verdict may run on
    forever @(posedge clk);
  endtask

  // ====================================================================
  // Vectors
  // ====================================================================

  logic [523:0] ingress_beats  [MAX_INGRESS];
  logic [579:0] egress_beats   [MAX_EGRESS];
  logic [79:0]  patch_reports  [MAX_PATCH];
  logic [31:0]  case_counts    [4];

  string       cases_folder    = "tests/cases";
  string       case_name       = "";
  int          ingress_total   = 0;
  int          egress_total    = 0;
  int          patch_total     = 0;
  longint      content_total   = 0;
  int          frames_expected = 0;
  int          blocks_expected = 0;
  bit          beat_error_expected = 1'b0;
  bit          desc_error_expected = 1'b0;
  int          lanes           = 6;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Kinds and lanes of the ingress beats give the block count and the
  // error flags that the case must raise. Each lane expects the kinds
  // that its descriptor's own counts call for, in table order.
  bit order_error_expected = 1'b0;

  task automatic predict_case();
    logic [511:0] data;
    logic [2:0]   kind;
    logic [2:0]   lane;
    logic [1:0]   mode;
    int           size;
    int           literals;
    int           sequences;
    int           tree;
    int           remaining [8][5];
    bit           open [8];

    blocks_expected      = 0;
    beat_error_expected  = 1'b0;
    desc_error_expected  = 1'b0;
    order_error_expected = 1'b0;
    foreach (open[index])
      open[index] = 1'b0;

    for (int index = 0; index < ingress_total; index++) begin
      data = ingress_beats[index][511:0];
      lane = ingress_beats[index][514:512];
      kind = ingress_beats[index][517:515];
      if (kind > 3'd4 || int'(lane) >= lanes) begin
        beat_error_expected = 1'b1;
        continue;
      end

      if (!open[lane]) begin
        if (kind != 3'd0) begin
          order_error_expected = 1'b1;
          continue;
        end
        blocks_expected = blocks_expected + 1;
        mode      = data[19:18];
        size      = int'(data[44:32]);
        literals  = int'(data[60:48]);
        sequences = int'(data[73:64]);
        tree      = int'(data[87:80]);
        if (mode == 2'd1 || literals > 4096 || sequences > 512 || size > 4096 || literals + 3 * sequences > 4096
            || (mode == 2'd2 && (tree == 0 || tree > 128)))
          desc_error_expected = 1'b1;
        remaining[lane][0] = 0;
        remaining[lane][1] = (mode == 2'd2 || mode == 2'd3) ? 2 : 0;
        remaining[lane][2] = (mode == 2'd2) ? (tree + 63) / 64 : 0;
        remaining[lane][3] = (literals + 63) / 64;
        remaining[lane][4] = (sequences + 7) / 8;
        open[lane] = 1'b1;
      end else begin
        // Next kind still owed by the block
        int next;
        next = 5;
        for (int step = 4; step >= 1; step--)
          if (remaining[lane][step] > 0)
            next = step;
        if (int'(kind) != next) begin
          order_error_expected = 1'b1;
          continue;
        end
        remaining[lane][next] = remaining[lane][next] - 1;
      end

      if (ingress_beats[index][520]) begin
        if (remaining[lane][1] + remaining[lane][2] + remaining[lane][3] + remaining[lane][4] > 0)
          order_error_expected = 1'b1;
        open[lane] = 1'b0;
      end
    end
  endtask

  task automatic load_case(input string name);
    string  folder;
    longint size_sum;
    int     last_beats;

    folder    = {cases_folder, "/", name};
    case_name = name;
    foreach (case_counts[index])
      case_counts[index] = '1;
    if (!file_exists({folder, "/counts.hex"}) || !file_exists({folder, "/ingress.hex"})
        || !file_exists({folder, "/egress.hex"}) || !file_exists({folder, "/patch.hex"}))
      finish_run($sformatf("vectors of case %s are missing in %s", name, folder));

    $readmemh({folder, "/counts.hex"}, case_counts);
    ingress_total = int'(case_counts[0]);
    egress_total  = int'(case_counts[1]);
    patch_total   = int'(case_counts[2]);
    content_total = longint'(case_counts[3]);
    if (ingress_total <= 0 || ingress_total > MAX_INGRESS || egress_total <= 0 || egress_total > MAX_EGRESS
        || patch_total <= 0 || patch_total > MAX_PATCH)
      finish_run($sformatf("case %s: counts %0d ingress, %0d egress, %0d patch beats are empty or beyond the bench's arrays",
                           name, ingress_total, egress_total, patch_total));

    // The top bit of a beat is always zero in the files, so a set one
    // shows that a file holds fewer beats than its count
    ingress_beats[ingress_total - 1] = '1;
    egress_beats[egress_total - 1]   = '1;
    $readmemh({folder, "/ingress.hex"}, ingress_beats, 0, ingress_total - 1);
    $readmemh({folder, "/egress.hex"},  egress_beats,  0, egress_total - 1);
    $readmemh({folder, "/patch.hex"},   patch_reports, 0, patch_total - 1);
    if (ingress_beats[ingress_total - 1][523] !== 1'b0 || egress_beats[egress_total - 1][579] !== 1'b0)
      finish_run($sformatf("case %s: ingress.hex or egress.hex is shorter than counts.hex says", name));

    // Vector consistency
    last_beats = 0;
    for (int index = 0; index < egress_total; index++)
      if (egress_beats[index][576])
        last_beats = last_beats + 1;
    size_sum = 0;
    for (int index = 0; index < patch_total; index++)
      size_sum = size_sum + longint'(patch_reports[index][63:0]);
    if (last_beats != patch_total || size_sum != content_total)
      fail($sformatf("case %s vectors disagree: %0d frames end in egress.hex, %0d patch reports, sizes sum to %0d against %0d content bytes",
                     name, last_beats, patch_total, size_sum, content_total));
    frames_expected = last_beats;
    predict_case();
    $display("case %s: %0d ingress beats, %0d egress beats, %0d frames, %0d blocks, %0d content bytes, error flags BEAT %0b DESC %0b ORDER %0b",
             name, ingress_total, egress_total, frames_expected, blocks_expected, content_total,
             beat_error_expected, desc_error_expected, order_error_expected);
  endtask

  // ====================================================================
  // Random streams
  // ====================================================================

  int unsigned seed = 1;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0] ingress_random = 32'h1234_5678;
  logic [31:0] egress_random  = 32'h9ABC_DEF1;
  logic [31:0] patch_random   = 32'h0F1E_2D3C;

  // ====================================================================
  // Cycle count and traffic controls
  // ====================================================================

  longint cycle          = 0;
  longint progress_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // 0 always high, 1 random, 2 held low
  int  egress_ready_mode   = 0;
  int  patch_ready_mode    = 0;
  int  egress_low_percent  = 0;
  int  patch_low_percent   = 0;
  int  ingress_gap_percent = 0;
  bit  ingress_enable      = 1'b0;
  int  ingress_stop        = MAX_INGRESS;
  bit  ingress_space       = 1'b0;
  bit  ingress_restart     = 1'b0;
  bit  inject_pending      = 1'b0;
  int  inject_before       = -1;
  logic [523:0] inject_beat = '0;
  bit  watchdog_paused     = 1'b0;

  // ====================================================================
  // Ingress driver
  // ====================================================================

  int     ingress_next        = 0;
  int     ingress_accepted    = 0;
  int     ingress_waiting     = 0;
  bit     offer_injected      = 1'b0;
  longint first_ingress_cycle = -1;
  longint last_ingress_cycle  = -1;

  always @(posedge clk) begin : ingress_driver
    bit transfer;
    bit gap;

    transfer = in_tvalid === 1'b1 && in_tready === 1'b1;
    if (transfer) begin
      progress_cycle = cycle;
      if (offer_injected) begin
        inject_pending = 1'b0;
      end else begin
        if (first_ingress_cycle < 0)
          first_ingress_cycle = cycle;
        last_ingress_cycle = cycle;
        ingress_next     = ingress_next + 1;
        ingress_accepted = ingress_accepted + 1;
      end
    end
    ingress_waiting = (in_tvalid === 1'b1 && !transfer) ? ingress_waiting + 1 : 0;

    ingress_random = next_random(ingress_random);
    gap = int'(ingress_random[15:0]) % 100 < ingress_gap_percent || (ingress_space && transfer);

    if (ingress_restart) begin
      ingress_restart     = 1'b0;
      ingress_next        = 0;
      ingress_accepted    = 0;
      first_ingress_cycle = -1;
      offer_injected   = 1'b0;
      in_tvalid <= ingress_enable && ingress_total > 0 && ingress_stop > 0;
      in_tdata  <= ingress_beats[0][511:0];
      in_tuser  <= ingress_beats[0][519:512];
      in_tlast  <= ingress_beats[0][520];
    end else if (transfer || in_tvalid !== 1'b1) begin
      if (inject_pending && inject_before >= 0 && inject_before == ingress_next && !gap) begin
        offer_injected = 1'b1;
        in_tvalid <= 1'b1;
        in_tdata  <= inject_beat[511:0];
        in_tuser  <= inject_beat[519:512];
        in_tlast  <= inject_beat[520];
      end else if (ingress_enable && ingress_next < ingress_total && ingress_next < ingress_stop && !gap) begin
        offer_injected = 1'b0;
        in_tvalid <= 1'b1;
        in_tdata  <= ingress_beats[ingress_next][511:0];
        in_tuser  <= ingress_beats[ingress_next][519:512];
        in_tlast  <= ingress_beats[ingress_next][520];
      end else if (inject_pending && inject_before < 0 && !gap) begin
        offer_injected = 1'b1;
        in_tvalid <= 1'b1;
        in_tdata  <= inject_beat[511:0];
        in_tuser  <= inject_beat[519:512];
        in_tlast  <= inject_beat[520];
      end else begin
        offer_injected = 1'b0;
        in_tvalid <= 1'b0;
      end
    end
  end

  // ====================================================================
  // Egress and patch checker
  // ====================================================================

  int     egress_count        = 0;
  int     egress_frame        = 0;
  int     beat_in_frame       = 0;
  int     frames_done         = 0;
  int     patch_count         = 0;
  longint last_egress_cycle   = 0;
  longint first_frame_cycle   = 0;
  bit     window_patch        = 1'b0;
  logic [7:0] window_value    = WINDOW_RESET;
  bit     queue_error_shown   = 1'b0;

  task automatic check_egress_beat(input logic [511:0] data, input logic [63:0] keep, input logic last);
    logic [579:0] expected;
    logic [511:0] expected_data;
    logic [63:0]  expected_keep;
    logic         expected_last;
    int           differing;
    int           first_byte;

    if (egress_count >= egress_total) begin
      fail($sformatf("egress beat %0d is beyond the %0d beats of case %s (tkeep %h, tlast %0b, bytes 0-7 %h)",
                     egress_count, egress_total, case_name, keep, last, data[63:0]));
      return;
    end
    expected      = egress_beats[egress_count];
    expected_data = expected[511:0];
    expected_keep = expected[575:512];
    expected_last = expected[576];
    if (beat_in_frame == 0 && window_patch)
      expected_data[47:40] = window_value;

    differing  = 0;
    first_byte = -1;
    for (int index = 0; index < 64; index++) begin
      if (expected_keep[index] && data[8*index +: 8] !== expected_data[8*index +: 8]) begin
        differing = differing + 1;
        if (first_byte < 0)
          first_byte = index;
      end
    end
    if (keep !== expected_keep || last !== expected_last)
      fail($sformatf("egress beat %0d (frame %0d, beat %0d of the frame): tkeep %h tlast %0b, expected tkeep %h tlast %0b",
                     egress_count, egress_frame, beat_in_frame, keep, last, expected_keep, expected_last));
    if (differing > 0)
      fail($sformatf("egress beat %0d (frame %0d, beat %0d of the frame): %0d bytes differ, first byte %0d (frame byte %0d) is %h, expected %h",
                     egress_count, egress_frame, beat_in_frame, differing, first_byte, 64 * beat_in_frame + first_byte,
                     data[8*first_byte +: 8], expected_data[8*first_byte +: 8]));
  endtask

  task automatic check_patch_report(input logic [15:0] frame, input logic [63:0] size);
    logic [79:0] expected;

    if (patch_count >= patch_total) begin
      fail($sformatf("patch report %0d is beyond the %0d reports of case %s (frame %0d, size %0d)",
                     patch_count, patch_total, case_name, frame, size));
      return;
    end
    if (patch_count >= frames_done)
      fail($sformatf("patch report %0d was accepted before its frame's out_tlast beat (%0d frames ended)",
                     patch_count, frames_done));
    expected = patch_reports[patch_count];
    if (frame !== expected[79:64] || size !== expected[63:0])
      fail($sformatf("patch report %0d: frame %0d size %0d, expected frame %0d size %0d",
                     patch_count, frame, size, expected[79:64], expected[63:0]));
  endtask

  always @(posedge clk) begin : egress_checker
    bit egress_transfer;
    bit patch_transfer;

    egress_transfer = out_tvalid === 1'b1 && out_tready === 1'b1;
    patch_transfer  = patch_valid === 1'b1 && patch_ready === 1'b1;

    if (patch_transfer) begin
      check_patch_report(patch_frame, patch_size);
      patch_count    = patch_count + 1;
      progress_cycle = cycle;
    end

    if (egress_transfer) begin
      check_egress_beat(out_tdata, out_tkeep, out_tlast);
      egress_count      = egress_count + 1;
      last_egress_cycle = cycle;
      progress_cycle    = cycle;
      if (out_tlast === 1'b1) begin
        frames_done   = frames_done + 1;
        if (frames_done == 1)
          first_frame_cycle = cycle;
        egress_frame  = egress_frame + 1;
        beat_in_frame = 0;
      end else begin
        beat_in_frame = beat_in_frame + 1;
      end
    end

    if (frames_done - patch_count > REPORT_QUEUE && !queue_error_shown) begin
      queue_error_shown = 1'b1;
      fail($sformatf("%0d frames ended without their content-size report accepted; the queue holds %0d",
                     frames_done - patch_count, REPORT_QUEUE));
    end

    egress_random = next_random(egress_random);
    patch_random  = next_random(patch_random);
    case (egress_ready_mode)
      1:       out_tready <= int'(egress_random[15:0]) % 100 >= egress_low_percent;
      2:       out_tready <= 1'b0;
      default: out_tready <= 1'b1;
    endcase
    case (patch_ready_mode)
      1:       patch_ready <= int'(patch_random[15:0]) % 100 >= patch_low_percent;
      2:       patch_ready <= 1'b0;
      default: patch_ready <= 1'b1;
    endcase
  end

  // ====================================================================
  // Stream rules and reset gating
  // ====================================================================

  int           core_release_edges = 0;
  bit           core_reset_window  = 1'b1;
  bit           egress_pending     = 1'b0;
  logic [511:0] held_tdata         = '0;
  logic [63:0]  held_tkeep         = '0;
  logic         held_tlast         = 1'b0;
  bit           patch_pending      = 1'b0;
  logic [15:0]  held_frame         = '0;
  logic [63:0]  held_size          = '0;

  always @(posedge clk) begin : stream_rules
    if (rst_n !== 1'b1)
      core_release_edges = 0;
    core_reset_window = rst_n !== 1'b1 || core_release_edges < 2;

    if (core_reset_window) begin
      if (cycle > 3 && (in_tready !== 1'b0 || out_tvalid !== 1'b0 || patch_valid !== 1'b0))
        fail($sformatf("core reset: in_tready %b, out_tvalid %b, patch_valid %b must be low (rst_n %b, release edge %0d)",
                       in_tready, out_tvalid, patch_valid, rst_n, core_release_edges));
      if (rst_n === 1'b1)
        core_release_edges = core_release_edges + 1;
      egress_pending = 1'b0;
      patch_pending  = 1'b0;
    end else begin
      if ($isunknown({in_tready, out_tvalid, patch_valid}))
        fail($sformatf("unknown handshake: in_tready %b, out_tvalid %b, patch_valid %b", in_tready, out_tvalid, patch_valid));

      if (egress_pending) begin
        if (out_tvalid !== 1'b1)
          fail($sformatf("out_tvalid fell before out_tready took egress beat %0d", egress_count));
        else if (out_tdata !== held_tdata || out_tkeep !== held_tkeep || out_tlast !== held_tlast)
          fail($sformatf("egress beat %0d changed while out_tready was low", egress_count));
      end
      if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
        if (out_tkeep == '0 || ((out_tkeep + 64'd1) & out_tkeep) != '0)
          fail($sformatf("egress beat %0d: tkeep %h is not a run of low bits", egress_count, out_tkeep));
        if (out_tlast !== 1'b1 && out_tkeep !== '1)
          fail($sformatf("egress beat %0d: tkeep %h on a beat that is not a frame's last", egress_count, out_tkeep));
      end
      egress_pending = out_tvalid === 1'b1 && out_tready !== 1'b1;
      held_tdata     = out_tdata;
      held_tkeep     = out_tkeep;
      held_tlast     = out_tlast;

      if (patch_pending) begin
        if (patch_valid !== 1'b1)
          fail($sformatf("patch_valid fell before patch_ready took report %0d", patch_count));
        else if (patch_frame !== held_frame || patch_size !== held_size)
          fail($sformatf("patch report %0d changed while patch_ready was low", patch_count));
      end
      patch_pending = patch_valid === 1'b1 && patch_ready !== 1'b1;
      held_frame    = patch_frame;
      held_size     = patch_size;
    end
  end

  int apb_release_edges = 0;

  always @(posedge apb_pclk) begin : register_reset_rules
    if (apb_presetn !== 1'b1)
      apb_release_edges = 0;
    if (apb_presetn !== 1'b1 || apb_release_edges < 2) begin
      if (apb_pready !== 1'b0 && $time > 30)
        fail($sformatf("register reset: apb_pready is %b (apb_presetn %b, release edge %0d)",
                       apb_pready, apb_presetn, apb_release_edges));
      if (apb_presetn === 1'b1)
        apb_release_edges = apb_release_edges + 1;
    end
  end

  // ====================================================================
  // Watchdog
  // ====================================================================

  longint cycle_limit = 2_000_000;

  always @(posedge clk) begin : watchdog
    if (cycle > cycle_limit)
      finish_run($sformatf("watchdog: %0d cycles passed; ingress %0d/%0d, egress %0d/%0d, patch %0d/%0d",
                           cycle, ingress_next, ingress_total, egress_count, egress_total, patch_count, patch_total));
    if (!watchdog_paused && cycle - progress_cycle > longint'(PROGRESS_TIMEOUT))
      finish_run($sformatf("watchdog: no transfer for %0d cycles; ingress %0d/%0d, egress %0d/%0d, patch %0d/%0d",
                           PROGRESS_TIMEOUT, ingress_next, ingress_total, egress_count, egress_total, patch_count, patch_total));
  end

  // ====================================================================
  // Register access
  // ====================================================================

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    int waited;

    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? data : 32'h0;
    apb_pstrb   <= write ? strobe : 4'h0;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1)
        break;
      waited = waited + 1;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %h had no apb_pready in %0d cycles", write ? "write" : "read", address, APB_TIMEOUT));
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_pstrb   <= 4'h0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output logic error);
    apb_access(1'b0, address, 32'h0, 4'h0, value, error);
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] mask,
                             input logic [31:0] expected);
    logic [31:0] value;
    logic        error;
    apb_read(address, value, error);
    if (error !== 1'b0 || (value & mask) !== (expected & mask))
      fail($sformatf("%s: read of %h gave %h pslverr %b, expected %h (mask %h) pslverr 0",
                     what, address, value, error, expected, mask));
  endtask

  task automatic expect_write(input string what, input logic [11:0] address, input logic [31:0] value,
                              input logic [3:0] strobe, input logic expected_error);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, value, strobe, unused, error);
    if (error !== expected_error)
      fail($sformatf("%s: write of %h to %h gave pslverr %b, expected %b", what, value, address, error, expected_error));
  endtask

  task automatic expect_slave_error(input string what, input logic write, input logic [11:0] address);
    logic [31:0] value;
    logic        error;
    apb_access(write, address, 32'hA5A5_A5A5, 4'hF, value, error);
    if (error !== 1'b1 || (!write && value !== 32'h0))
      fail($sformatf("%s: %s of %h gave prdata %h pslverr %b, expected prdata 0 pslverr 1",
                     what, write ? "write" : "read", address, value, error));
  endtask

  task automatic check_id();
    logic [31:0] value;
    logic        error;
    apb_read(ADDRESS_ID, value, error);
    if (error !== 1'b0 || value[31:8] !== ID_NAME || value[7:4] !== ID_VERSION || value[3:0] < 4'd6 || value[3:0] > 4'd8)
      fail($sformatf("ID reads %h pslverr %b, expected %h%h and 6 to 8 lanes in bits 3:0", value, error, ID_NAME, ID_VERSION));
    else
      lanes = int'(value[3:0]);
  endtask

  // Frames and blocks since the last core reset, and the error flags
  // that the case predicts. A case with no beat or descriptor error must
  // leave every flag clear.
  logic [3:0] injected_errors = 4'h0;

  task automatic check_counters();
    logic [31:0] value;
    logic        error;
    logic [3:0]  expected;
    logic [3:0]  mask;

    expect_read("STATUS after the case", ADDRESS_STATUS, 32'h0000_FFFF, frames_done);
    expect_read("BLOCKS after the case", ADDRESS_BLOCKS, 32'hFFFF_FFFF, blocks_expected);
    expected = injected_errors | {1'b0, order_error_expected, desc_error_expected, beat_error_expected};
    mask     = (beat_error_expected || desc_error_expected) ? 4'b0111 : 4'b1111;
    apb_read(ADDRESS_ERROR, value, error);
    if (error !== 1'b0 || (value[3:0] & mask) !== expected)
      fail($sformatf("ERROR reads %h pslverr %b after case %s, expected %h in bits %b",
                     value, error, case_name, expected, mask));
  endtask

  // Ingress beat that the bench adds to a case
  task automatic inject(input logic [523:0] beat);
    inject_beat    = beat;
    inject_pending = 1'b1;
    while (inject_pending)
      @(negedge clk);
  endtask

  // A single-block frame with a faulty descriptor. Its lane takes the
  // beats that the counts call for and codes the first 4,096 literals at
  // most as a raw section with no sequences, so the frame is known exactly.
  // Beats are sent for the first sent_sequences sequences only, so that a
  // block can also end early. Compressed and repeat-table modes also get
  // their code-length beats, and compressed mode tree_bytes of tree beats.
  task automatic inject_bad_descriptor(input logic [15:0] frame, input logic [31:0] checksum, input logic [1:0] mode,
                                       input int literals, input int sequences, input int sent_sequences,
                                       input int tree_bytes = 0);
    logic [511:0] data;
    logic [523:0] beats [$];
    logic [2:0]   lane;
    byte unsigned bytes [$];
    int           coded;
    int           body;
    logic [23:0]  block_header;
    logic [63:0]  keep;

    lane  = 3'(blocks_expected % lanes);
    coded = literals > 4096 ? 4096 : literals;

    // Expected frame
    body         = 3 + coded + 1;
    block_header = {3'(0), 18'(body), 2'd2, 1'b1};
    bytes = {8'h28, 8'hB5, 8'h2F, 8'hFD, 8'hC4, WINDOW_RESET, 8'h0, 8'h0, 8'h0, 8'h0, 8'h0, 8'h0, 8'h0, 8'h0,
             block_header[7:0], block_header[15:8], block_header[23:16],
             8'(8'h0C | ((coded & 15) << 4)), 8'(coded >> 4), 8'(coded >> 12)};
    for (int index = 0; index < coded; index++)
      bytes.push_back(8'(index * 37 + 11));
    bytes.push_back(8'h00);
    for (int index = 0; index < 4; index++)
      bytes.push_back(checksum[8*index +: 8]);
    for (int start = 0; start < bytes.size(); start += 64) begin
      data = '0;
      keep = '0;
      for (int index = 0; index < 64 && start + index < bytes.size(); index++) begin
        data[8*index +: 8] = bytes[start + index];
        keep[index]        = 1'b1;
      end
      egress_beats[egress_total] = {3'b000, start + 64 >= bytes.size(), keep, data};
      egress_total = egress_total + 1;
    end
    patch_reports[patch_total] = {frame, 64'(literals + 3 * sequences)};
    patch_total     = patch_total + 1;
    frames_expected = frames_expected + 1;
    blocks_expected = blocks_expected + 1;

    // Descriptor and the beats that its counts call for
    data          = '0;
    data[15:0]    = frame;
    data[16]      = 1'b1;
    data[17]      = 1'b1;
    data[19:18]   = mode;
    data[44:32]   = 13'(literals + 3 * sequences);
    data[60:48]   = 13'(literals);
    data[73:64]   = 10'(sequences);
    data[87:80]   = 8'(tree_bytes);
    data[159:128] = checksum;
    data[191:160] = 32'hFFFF_FFFF;
    beats.delete();
    beats.push_back({3'b000, 1'b0, 2'b00, 3'd0, lane, data});
    if (mode == 2'd2 || mode == 2'd3) begin
      beats.push_back({3'b000, 1'b0, 2'b00, 3'd1, lane, {128{4'h3}}});
      beats.push_back({3'b000, 1'b0, 2'b00, 3'd1, lane, {128{4'h3}}});
    end
    if (mode == 2'd2) begin
      for (int start = 0; start < tree_bytes; start += 64)
        beats.push_back({3'b000, 1'b0, 2'b00, 3'd2, lane, {64{8'h7F}}});
    end
    for (int start = 0; start < literals; start += 64) begin
      data = '0;
      for (int index = 0; index < 64 && start + index < literals; index++)
        data[8*index +: 8] = 8'((start + index) * 37 + 11);
      beats.push_back({3'b000, 1'b0, 2'b00, 3'd3, lane, data});
    end
    for (int start = 0; start < sent_sequences; start += 8) begin
      data = '0;
      for (int index = 0; index < 8 && start + index < sent_sequences; index++)
        data[64*index +: 64] = {32'd1, 16'd3, 16'd0};
      beats.push_back({3'b000, 1'b0, 2'b00, 3'd4, lane, data});
    end
    beats[beats.size() - 1][520] = 1'b1;
    foreach (beats[index])
      inject(beats[index]);
  endtask

  // ====================================================================
  // Sequencing
  // ====================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_checker();
    egress_count      = 0;
    egress_frame      = 0;
    beat_in_frame     = 0;
    frames_done       = 0;
    first_frame_cycle = 0;
    patch_count       = 0;
    queue_error_shown = 1'b0;
  endtask

  // Power-on reset of both domains
  task automatic reset_all();
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    #3.1 apb_presetn = 1'b1;
    @(posedge clk);
    #(0.4 * clk_period_ns) rst_n = 1'b1;
    repeat (3) @(posedge apb_pclk);
    @(negedge clk);
    progress_cycle = cycle;
  endtask

  // Asserted 0.3 of a period after a rising edge, so that the first edge
  // of the reset shows whether the ports are gated asynchronously
  task automatic assert_core_reset();
    @(posedge clk);
    #(0.3 * clk_period_ns) rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(0.4 * clk_period_ns) rst_n = 1'b1;
  endtask

  task automatic start_case(input string name);
    load_case(name);
    reset_checker();
    ingress_enable      = 1'b1;
    ingress_restart     = 1'b1;
    @(negedge clk);
    progress_cycle = cycle;
  endtask

  task automatic wait_case_done();
    while (ingress_next < ingress_total || egress_count < egress_total || patch_count < patch_total)
      @(negedge clk);
  endtask

  // Any beat or report after the case's last one is an error in the
  // checker; this leaves time for one to show.
  task automatic quiet_after_case();
    egress_ready_mode = 0;
    patch_ready_mode  = 0;
    watchdog_paused   = 1'b1;
    wait_cycles(400);
    watchdog_paused   = 1'b0;
    progress_cycle    = cycle;
  endtask

  task automatic run_whole_case(input string name);
    start_case(name);
    wait_case_done();
    $display("case %s: cycles %0d from the first ingress beat to the last egress beat",
             name, last_egress_cycle - first_ingress_cycle + 1);
    quiet_after_case();
    check_counters();
  endtask

  task automatic wait_egress(input int count);
    while (egress_count < count && egress_count < egress_total)
      @(negedge clk);
  endtask

  string case_override = "";

  function automatic string pick_case(input string name);
    return case_override != "" ? case_override : name;
  endfunction

  // ====================================================================
  // Tests
  // ====================================================================

  task automatic test_plain(input string name);
    run_whole_case(pick_case(name));
  endtask

  // Two more cases run after the edges case, as the bench takes twelve runs
  // at most. Each starts from a reset, so that its first block goes to lane
  // 0, and the reset waits for apb_pready of the last read to fall.
  task automatic test_edges();
    string more [2] = '{"filler", "lengths"};

    run_whole_case(pick_case("edges"));
    foreach (more[index]) begin
      repeat (2) @(posedge apb_pclk);
      reset_all();
      run_whole_case(pick_case(more[index]));
    end
  endtask

  task automatic test_random();
    ingress_gap_percent = 25;
    egress_ready_mode   = 1;
    egress_low_percent  = 35;
    patch_ready_mode    = 1;
    patch_low_percent   = 60;
    void'($value$plusargs("gap=%d", ingress_gap_percent));
    void'($value$plusargs("out_low=%d", egress_low_percent));
    void'($value$plusargs("patch_low=%d", patch_low_percent));
    start_case(pick_case("random"));
    wait_case_done();
    quiet_after_case();
    check_counters();
  endtask

  task automatic test_stall();
    int stalled;
    int blocked;

    start_case(pick_case("random"));
    wait_egress(egress_total / 4);

    // Both readies low for over 1,000 cycles, then until the ingress stops
    egress_ready_mode = 2;
    patch_ready_mode  = 2;
    watchdog_paused   = 1'b1;
    stalled = 0;
    blocked = 0;
    while (stalled < 1200 || (stalled < 20000 && ingress_next < ingress_total && ingress_waiting < 64)) begin
      @(negedge clk);
      stalled = stalled + 1;
    end
    blocked = ingress_waiting;
    if (ingress_next < ingress_total && blocked < 64)
      fail($sformatf("in_tready did not fall in %0d cycles with the egress held", stalled));
    $display("stall: out_tready and patch_ready low for %0d cycles, at egress beat %0d of %0d, ingress beat %0d of %0d, in_tready low for the last %0d",
             stalled, egress_count, egress_total, ingress_next, ingress_total, blocked);

    // Reports alone held, so that the queue fills and holds the last beats back
    egress_ready_mode = 0;
    wait_cycles(1500);
    $display("stall: patch_ready low alone for 1500 cycles, %0d frames ended, %0d reports taken",
             frames_done, patch_count);
    patch_ready_mode = 0;
    watchdog_paused  = 1'b0;
    progress_cycle   = cycle;

    wait_case_done();
    quiet_after_case();
    check_counters();

    // The drain test runs here, as the bench takes twelve runs at most. The
    // reset waits for apb_pready of the last read to fall.
    repeat (2) @(posedge apb_pclk);
    reset_all();
    test_drain_cycles();
  endtask

  task automatic test_core_reset();
    longint released;
    int     waited;

    start_case(pick_case("random"));
    wait_egress(egress_total / 3);

    // Off the edge, with a beat offered and ready on both streams and a
    // report waiting where possible
    patch_ready_mode = 2;
    waited = 0;
    forever begin
      @(posedge clk);
      #(0.3 * clk_period_ns);
      waited = waited + 1;
      if ((in_tvalid === 1'b1 && in_tready === 1'b1 && out_tvalid === 1'b1 && out_tlast !== 1'b1
           && (patch_valid === 1'b1 || waited > 2000)) || egress_count >= egress_total - 1)
        break;
    end
    $display("core reset: asserted with in_tvalid %b in_tready %b out_tvalid %b patch_valid %b, at ingress beat %0d of %0d, egress beat %0d of %0d",
             in_tvalid, in_tready, out_tvalid, patch_valid, ingress_next, ingress_total, egress_count, egress_total);
    rst_n = 1'b0;
    patch_ready_mode = 0;

    // The cluster is reset with the core and offers the next case from the start
    load_case("small");
    reset_checker();
    ingress_restart = 1'b1;
    watchdog_paused = 1'b1;
    wait_cycles(40);

    expect_slave_error("CONFIG write in core reset", 1'b1, ADDRESS_CONFIG);
    expect_slave_error("CONFIG read in core reset", 1'b0, ADDRESS_CONFIG);
    expect_slave_error("STATUS read in core reset", 1'b0, ADDRESS_STATUS);
    expect_read("ID in core reset", ADDRESS_ID, 32'hFFFF_FFF0, {ID_NAME, ID_VERSION, 4'h0});
    wait_cycles(20);
    if (in_tvalid !== 1'b1 || ingress_next != 0)
      fail("the first beat of the case after the reset is not offered during the reset");

    release_core_reset();
    repeat (2) @(posedge clk);
    released = cycle;
    watchdog_paused = 1'b0;
    progress_cycle  = cycle;

    // First register cycle after the reset ends; the discarded write must not show
    expect_read("CONFIG in the first cycle after core reset", ADDRESS_CONFIG, 32'h0000_00FF, {24'h0, WINDOW_RESET});

    while (ingress_accepted == 0)
      @(negedge clk);
    $display("core reset: first beat accepted %0d cycles after the reset ended", first_ingress_cycle - released);
    wait_case_done();
    quiet_after_case();
    check_counters();

    // Short pulses in traffic, from one clk edge down to none
    test_reset_pulse();
  endtask

  // Pulses of rst_n across one edge, two edges and none, with traffic
  // running. The cluster and both consumers are reset with the core. The
  // cluster offers the next case's first descriptor from the rise on, and a
  // consumer held back before the pulse is ready from the rise on.
  task automatic test_reset_pulse();
    int    edges   [5] = '{1, 2, 1, 1, 0};
    real   offsets [5] = '{0.3, 0.7, 0.5, 0.4, 0.3};
    string holds   [5] = '{"", "", "egress beat", "report", ""};
    int    waited;
    int    after;
    bit    found;
    string wrong;
    logic  sixth;

    start_case(pick_case("random"));
    for (int pulse = 0; pulse < 5; pulse++) begin
      // First frame of the running case out, then a beat or report held
      while (frames_done < 1 || patch_count < 1)
        @(negedge clk);
      egress_ready_mode = holds[pulse] == "egress beat" ? 2 : 0;
      patch_ready_mode  = holds[pulse] == "report" ? 2 : 0;
      found  = 1'b0;
      waited = 0;
      while (!found && waited < 4000) begin
        @(negedge clk);
        waited = waited + 1;
        case (holds[pulse])
          "egress beat": found = out_tvalid === 1'b1 && out_tready === 1'b0;
          "report":      found = patch_valid === 1'b1 && patch_ready === 1'b0;
          default:       found = in_tvalid === 1'b1 && in_tready === 1'b1 && out_tvalid === 1'b1;
        endcase
      end
      if (!found)
        fail($sformatf("reset pulse %0d: no %s waiting in %0d cycles", pulse,
                       holds[pulse] == "" ? "traffic" : holds[pulse], waited));

      // Fall
      @(posedge clk);
      #(offsets[pulse] * clk_period_ns);
      $display("reset pulse %0d: %0d edges inside, falls %0.1f ns after an edge with in_tvalid %b in_tready %b out_tvalid %b out_tready %b patch_valid %b patch_ready %b",
               pulse, edges[pulse], offsets[pulse] * clk_period_ns, in_tvalid, in_tready, out_tvalid, out_tready,
               patch_valid, patch_ready);
      rst_n = 1'b0;

      // Cluster and consumers in reset with the core
      ingress_enable = 1'b0;
      in_tvalid      = 1'b0;
      load_case(pick_case("random"));
      reset_checker();

      #(0.01 * clk_period_ns);
      if (in_tready !== 1'b0 || out_tvalid !== 1'b0 || patch_valid !== 1'b0)
        fail($sformatf("reset pulse %0d: in_tready %b, out_tvalid %b, patch_valid %b did not fall with rst_n",
                       pulse, in_tready, out_tvalid, patch_valid));

      // Rise with the descriptor offered, and every edge up to the sixth after it
      fork
        begin
          #(((edges[pulse] == 0 ? 0.4 : real'(edges[pulse])) - 0.01) * clk_period_ns);
          rst_n               = 1'b1;
          egress_ready_mode   = 0;
          patch_ready_mode    = 0;
          out_tready          = 1'b1;
          patch_ready         = 1'b1;
          ingress_next        = 0;
          ingress_accepted    = 0;
          first_ingress_cycle = -1;
          offer_injected      = 1'b0;
          in_tvalid           = 1'b1;
          in_tdata            = ingress_beats[0][511:0];
          in_tuser            = ingress_beats[0][519:512];
          in_tlast            = ingress_beats[0][520];
          ingress_enable      = 1'b1;
        end
        begin
          after = 0;
          wrong = "";
          sixth = 1'bx;
          while (after < 6) begin
            @(posedge clk);
            if (rst_n === 1'b1)
              after = after + 1;
            if (after < 6 && (in_tready !== 1'b0 || out_tvalid !== 1'b0 || patch_valid !== 1'b0)) begin
              wrong = {wrong, $sformatf(" %0d (%b%b%b)", after, in_tready, out_tvalid, patch_valid)};
              fail($sformatf("reset pulse %0d, %s: in_tready %b, out_tvalid %b, patch_valid %b must be low", pulse,
                             after == 0 ? "edge in the pulse" : $sformatf("edge %0d after the rise", after),
                             in_tready, out_tvalid, patch_valid));
            end
            if (after == 6) begin
              sixth = in_tready;
              if (in_tvalid !== 1'b1 || in_tready !== 1'b1)
                fail($sformatf("reset pulse %0d: in_tready %b on the sixth edge after the rise, with the descriptor offered",
                               pulse, in_tready));
            end
          end
        end
      join
      if (wrong == "")
        $display("reset pulse %0d: handshakes low up to the fifth edge after the rise, in_tready %b on the sixth", pulse, sixth);
      else
        $display("reset pulse %0d: handshakes high on edges%s after the rise (in_tready, out_tvalid, patch_valid)", pulse, wrong);
      progress_cycle = cycle;
    end

    wait_case_done();
    quiet_after_case();
    check_counters();
  endtask

  task automatic test_apb_reset();
    int moved;

    expect_write("CONFIG", ADDRESS_CONFIG, 32'h0000_0020, 4'hF, 1'b0);
    window_patch = 1'b1;
    window_value = 8'h20;
    start_case(pick_case("random"));
    wait_egress(egress_total / 3);

    // A read in flight when the reset falls is abandoned
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= ADDRESS_STATUS;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    #3.0 apb_presetn = 1'b0;
    @(posedge apb_pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    moved = egress_count + ingress_next;

    // An access offered during the reset must not complete
    repeat (4) @(posedge apb_pclk);
    apb_psel  <= 1'b1;
    apb_paddr <= ADDRESS_ID;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    repeat (10) @(posedge apb_pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    repeat (30) @(posedge apb_pclk);
    if (egress_count + ingress_next == moved && (egress_count < egress_total || ingress_next < ingress_total))
      fail("no data moved during the register reset");
    $display("register reset: %0d beats moved during it", egress_count + ingress_next - moved);

    #3.0 apb_presetn = 1'b1;
    @(posedge apb_pclk);
    expect_read("CONFIG in the first cycle after register reset", ADDRESS_CONFIG, 32'h0000_00FF, 32'h0000_0020);
    check_id();

    wait_case_done();
    quiet_after_case();
    check_counters();
  endtask

  task automatic test_regs();
    real period;

    // Map
    expect_read("ID with address bits 1:0 set", 12'h003, 32'hFFFF_FFFF, {ID_NAME, ID_VERSION, 4'(lanes)});
    expect_read("CONFIG reset value", ADDRESS_CONFIG, 32'h0000_00FF, {24'h0, WINDOW_RESET});
    expect_read("STATUS reset value", ADDRESS_STATUS, 32'h0000_FFFF, 32'h0);
    expect_read("ERROR reset value", ADDRESS_ERROR, 32'h0000_000F, 32'h0);
    expect_read("BLOCKS reset value", ADDRESS_BLOCKS, 32'hFFFF_FFFF, 32'h0);
    expect_slave_error("unmapped read", 1'b0, 12'h014);
    expect_slave_error("unmapped read", 1'b0, 12'h100);
    expect_slave_error("unmapped read", 1'b0, 12'hFFC);
    expect_slave_error("unmapped write", 1'b1, 12'h018);
    expect_slave_error("unmapped write", 1'b1, 12'h800);
    expect_write("ID write", ADDRESS_ID, 32'h0, 4'hF, 1'b0);
    expect_read("ID after a write", ADDRESS_ID, 32'hFFFF_FFFF, {ID_NAME, ID_VERSION, 4'(lanes)});

    // The handshake has no clock ratio, so a core that runs out of reset
    // answers as usual with its clock well below the register clock
    period = clk_period_ns;
    clk_period_ns = SLOW_CORE_NS;
    wait_cycles(2);
    expect_write("CONFIG with a slow core clock", ADDRESS_CONFIG, 32'h0000_0033, 4'hF, 1'b0);
    expect_read("CONFIG with a slow core clock", ADDRESS_CONFIG, 32'h0000_00FF, 32'h0000_0033);
    expect_read("BLOCKS with a slow core clock", ADDRESS_BLOCKS, 32'hFFFF_FFFF, 32'h0);
    clk_period_ns = period;
    wait_cycles(2);

    // Window configuration and its frame header byte
    expect_write("CONFIG", ADDRESS_CONFIG, 32'h0000_0020, 4'hF, 1'b0);
    expect_read("CONFIG after write", ADDRESS_CONFIG, 32'h0000_00FF, 32'h0000_0020);
    expect_write("CONFIG without byte 0 strobe", ADDRESS_CONFIG, 32'h0000_0099, 4'hE, 1'b0);
    expect_read("CONFIG after a write without strobe", ADDRESS_CONFIG, 32'h0000_00FF, 32'h0000_0020);
    window_patch = 1'b1;
    window_value = 8'h20;

    // A literal beat to an idle lane breaks the order and is dropped
    inject({3'b000, 1'b1, 2'b00, 3'd3, 3'd0, {64{8'h5A}}});
    wait_cycles(50);
    expect_read("ERROR after a literal beat to an idle lane", ADDRESS_ERROR, 32'h0000_000F, 32'h0000_0004);
    expect_write("ERROR clear of ORDER", ADDRESS_ERROR, 32'h0000_0004, 4'hF, 1'b0);
    expect_read("ERROR after clearing ORDER", ADDRESS_ERROR, 32'h0000_000F, 32'h0);

    // Code lengths in the first block, a raw one, before its literals
    inject_beat     = {3'b000, 1'b0, 2'b00, 3'd1, 3'd0, {128{4'h3}}};
    inject_before   = 2;
    inject_pending  = 1'b1;
    injected_errors = 4'b0100;
    run_whole_case(pick_case("small"));
    if (inject_pending)
      fail("the code-length beat was never offered");
    inject_before = -1;
    expect_write("ERROR clear of ORDER", ADDRESS_ERROR, 32'h0000_0004, 4'hF, 1'b0);
    expect_read("ERROR after clearing ORDER", ADDRESS_ERROR, 32'h0000_000F, 32'h0);
    injected_errors = 4'b0000;
    expect_write("STATUS write", ADDRESS_STATUS, 32'h0, 4'hF, 1'b0);
    expect_read("STATUS after a write", ADDRESS_STATUS, 32'h0000_FFFF, frames_done);

    // Beats for lanes that the design does not have, dropped with BEAT alone
    if (lanes < 8) begin
      for (int lane = lanes; lane < 8; lane++) begin
        inject({3'b000, 1'b1, 2'b00, 3'd0, 3'(lane), 512'h0});
        inject({3'b000, 1'b0, 2'b00, 3'd3, 3'(lane), {64{8'hC3}}});
        inject({3'b000, 1'b1, 2'b00, 3'd4, 3'(lane), 512'h0});
      end
      wait_cycles(50);
      expect_read("ERROR after beats for absent lanes", ADDRESS_ERROR, 32'h0000_000F, 32'h0000_0001);
      expect_write("ERROR clear of BEAT", ADDRESS_ERROR, 32'h0000_0001, 4'hF, 1'b0);
      expect_read("ERROR after clearing BEAT", ADDRESS_ERROR, 32'h0000_000F, 32'h0);
    end

    // Descriptor errors, coded as raw blocks in frames of their own
    inject_bad_descriptor(16'h0077, 32'h89AB_CDEF, 2'd1, 0, 0, 0);
    inject_bad_descriptor(16'h0078, 32'h0246_8ACE, 2'd1, 70, 9, 9);
    wait_case_done();
    wait_cycles(50);
    expect_read("ERROR after a mode 1 descriptor", ADDRESS_ERROR, 32'h0000_000F, 32'h0000_0002);

    // Reserved kind to lane 0, dropped with ERROR.BEAT
    inject({3'b000, 1'b1, 2'b00, 3'd5, 3'd0, 512'h0});
    wait_cycles(50);
    expect_read("ERROR after a reserved beat", ADDRESS_ERROR, 32'h0000_000F, 32'h0000_0003);
    expect_write("ERROR write of zero", ADDRESS_ERROR, 32'h0, 4'hF, 1'b0);
    expect_read("ERROR after writing zero", ADDRESS_ERROR, 32'h0000_000F, 32'h0000_0003);
    expect_write("ERROR clear of BEAT", ADDRESS_ERROR, 32'h0000_0001, 4'hF, 1'b0);
    expect_read("ERROR after clearing BEAT", ADDRESS_ERROR, 32'h0000_000F, 32'h0000_0002);
    expect_write("ERROR clear of DESC", ADDRESS_ERROR, 32'h0000_0002, 4'hF, 1'b0);
    expect_read("ERROR after clearing DESC", ADDRESS_ERROR, 32'h0000_000F, 32'h0);

    // 1,023 sequences call for 128 beats, so a block that ends at its
    // descriptor ends early. The flags are read after each block, because
    // they gather all lanes.
    for (int lane = 0; lane < lanes; lane++) begin
      inject_bad_descriptor(16'(16'h0080 + lane), 32'h1357_9BDF ^ 32'(lane), 2'd0, 0, 1023, 0);
      wait_case_done();
      wait_cycles(50);
      expect_read($sformatf("ERROR after a descriptor of 1,023 sequences without their beats on lane %0d", lane),
                  ADDRESS_ERROR, 32'h0000_000F, 32'h0000_0006);
      expect_write("ERROR clear of DESC and ORDER", ADDRESS_ERROR, 32'h0000_0006, 4'hF, 1'b0);
      expect_read("ERROR after clearing DESC and ORDER", ADDRESS_ERROR, 32'h0000_000F, 32'h0);
    end
    quiet_after_case();
    check_counters();

    // Core reset restores the registers; a second window from a fresh rotation
    assert_core_reset();
    wait_cycles(50);
    release_core_reset();
    wait_cycles(50);
    expect_read("CONFIG after core reset", ADDRESS_CONFIG, 32'h0000_00FF, {24'h0, WINDOW_RESET});
    expect_read("STATUS after core reset", ADDRESS_STATUS, 32'h0000_FFFF, 32'h0);
    expect_read("BLOCKS after core reset", ADDRESS_BLOCKS, 32'hFFFF_FFFF, 32'h0);
    expect_write("CONFIG", ADDRESS_CONFIG, 32'h0000_0029, 4'hF, 1'b0);
    window_value = 8'h29;
    run_whole_case(pick_case("small"));

    // Faulty compressed descriptors bring code lengths that must build no
    // table. A stray build would mark the table of the next compressed
    // block in the same bank ready before that block's own build is done.
    assert_core_reset();
    wait_cycles(50);
    release_core_reset();
    wait_cycles(50);
    window_value = WINDOW_RESET;
    run_whole_case(pick_case("tables"));
  endtask

  // Each frame of the case is one block, sent alone with an idle cycle after
  // every beat as the interleave rule asks. The lane must load, code and
  // drain it within the block time of the specification plus a margin:
  //   2N                   N beats, one every two cycles
  //   max(L/4, S) + 64     coding
  //   ceil(B/32) + 1       drain of a body of B bytes with its block header
  //   LONE_MARGIN          skid buffer, spine and row stages, input buffer,
  //                        bank handoff, drain start, header and checksum
  //                        pieces, aligner and egress slice
  task automatic test_lone();
    logic [511:0] descriptor;
    int           start;
    int           stop;
    int           egress_start;
    int           egress_stop;
    int           frame_bytes;
    int           literals;
    int           sequences;
    int           body;
    int           coding;
    int           bound;
    longint       first;
    longint       took;

    load_case(pick_case("lone"));
    reset_checker();
    ingress_space   = 1'b1;
    ingress_stop    = 0;
    ingress_enable  = 1'b1;
    ingress_restart = 1'b1;
    @(negedge clk);
    progress_cycle = cycle;

    start        = 0;
    egress_start = 0;
    for (int frame = 0; frame < patch_total; frame++) begin
      // Block bounds and sizes
      stop = start;
      while (stop < ingress_total - 1 && !ingress_beats[stop][520])
        stop = stop + 1;
      descriptor = ingress_beats[start][511:0];
      if (ingress_beats[start][517:515] != 3'd0 || !descriptor[16] || !descriptor[17] || !ingress_beats[stop][520]) begin
        fail($sformatf("case %s: frame %0d is not one block whose beats follow each other", case_name, frame));
        break;
      end
      egress_stop = egress_start;
      frame_bytes = 0;
      forever begin
        frame_bytes = frame_bytes + $countones(egress_beats[egress_stop][575:512]);
        if (egress_beats[egress_stop][576] || egress_stop == egress_total - 1)
          break;
        egress_stop = egress_stop + 1;
      end
      literals  = int'(descriptor[60:48]);
      sequences = int'(descriptor[73:64]);
      body      = frame_bytes - 14 - 3 - 4;
      coding    = ((literals + 3) / 4 > sequences ? (literals + 3) / 4 : sequences) + 64;
      bound     = 2 * (stop - start + 1) + coding + (body + 31) / 32 + 1 + LONE_MARGIN;

      // One block in flight
      ingress_stop = stop + 1;
      while (ingress_accepted <= start)
        @(negedge clk);
      first = last_ingress_cycle;
      while (frames_done <= frame || patch_count <= frame)
        @(negedge clk);
      took = last_egress_cycle - first + 1;
      $display("lone frame %0d: L %0d S %0d, %0d beats, body %0d bytes, %0d cycles from the first beat to the last, bound %0d",
               frame, literals, sequences, stop - start + 1, body, took, bound);
      if (took > longint'(bound))
        fail($sformatf("lone frame %0d (L %0d, S %0d) took %0d cycles against a bound of %0d",
                       frame, literals, sequences, took, bound));

      start        = stop + 1;
      egress_start = egress_stop + 1;
    end

    ingress_stop  = MAX_INGRESS;
    ingress_space = 1'b0;
    wait_case_done();
    quiet_after_case();
    check_counters();
  endtask

  // Each frame of the case is one block, sent alone into an idle design
  // with the egress always ready. The first block is empty, and every
  // other block's coding time is taken as the growth, over the empty
  // block's, of the time from its last ingress beat to its out_tlast, less
  // the growth of its drain. The drain sends one chunk a cycle: each
  // section header and the jump table is a chunk, and so is every row of
  // up to 32 bytes of the tree, the literals and the sequence bitstream.
  // Coding must stay within max(L/4, S) + 64 cycles, or max(L/32, S) + 64
  // with raw literals.
  task automatic test_block_time();
    logic [511:0] descriptor;
    byte unsigned bytes [$];
    int           start;
    int           stop;
    int           egress_start;
    int           egress_stop;
    int           mode;
    int           literals;
    int           sequences;
    int           tree;
    int           body;
    int           header;
    int           section;
    int           streams;
    int           literal_data;
    int           sequence_data;
    int           chunks;
    int           bound;
    int           coding;
    int           empty_time;
    longint       last_beat;
    longint       took;

    // The case starts on lane 0 with the counters clear, also after another case
    assert_core_reset();
    wait_cycles(50);
    release_core_reset();
    wait_cycles(50);

    load_case(pick_case("block_time"));
    reset_checker();
    ingress_space   = 1'b1;
    ingress_stop    = 0;
    ingress_enable  = 1'b1;
    ingress_restart = 1'b1;
    @(negedge clk);
    progress_cycle = cycle;

    start        = 0;
    egress_start = 0;
    empty_time   = 0;
    for (int frame = 0; frame < patch_total; frame++) begin
      // Block bounds and the frame's bytes
      stop = start;
      while (stop < ingress_total - 1 && !ingress_beats[stop][520])
        stop = stop + 1;
      descriptor = ingress_beats[start][511:0];
      if (ingress_beats[start][517:515] != 3'd0 || !descriptor[16] || !descriptor[17] || !ingress_beats[stop][520]) begin
        fail($sformatf("case %s: frame %0d is not one block whose beats follow each other", case_name, frame));
        break;
      end
      bytes.delete();
      egress_stop = egress_start;
      forever begin
        for (int index = 0; index < 64; index++)
          if (egress_beats[egress_stop][512 + index])
            bytes.push_back(egress_beats[egress_stop][8*index +: 8]);
        if (egress_beats[egress_stop][576] || egress_stop == egress_total - 1)
          break;
        egress_stop = egress_stop + 1;
      end
      mode      = int'(descriptor[19:18]);
      literals  = int'(descriptor[60:48]);
      sequences = int'(descriptor[73:64]);
      tree      = mode == 2 ? int'(descriptor[87:80]) : 0;
      body      = bytes.size() - 14 - 3 - 4;

      // Literal section from its header (RFC 8878, section 3.1.1.3.1.1)
      if (bytes[17][1:0] == 2'd0) begin
        case (bytes[17][3:2])
          2'd1:    begin header = 2; section = (bytes[17] >> 4) + (int'(bytes[18]) << 4); end
          2'd3:    begin header = 3; section = (bytes[17] >> 4) + (int'(bytes[18]) << 4) + (int'(bytes[19]) << 12); end
          default: begin header = 1; section = bytes[17] >> 3; end
        endcase
        streams      = 0;
        literal_data = section;
      end else begin
        case (bytes[17][3:2])
          2'd2:    begin header = 4; section = (int'(bytes[19]) >> 2) + (int'(bytes[20]) << 6); end
          2'd3:    begin header = 5; section = (int'(bytes[19]) >> 6) + (int'(bytes[20]) << 2) + (int'(bytes[21]) << 10); end
          default: begin header = 3; section = (int'(bytes[18]) >> 6) + (int'(bytes[19]) << 2); end
        endcase
        streams      = bytes[17][3:2] == 2'd0 ? 1 : 4;
        literal_data = section - tree - (streams == 4 ? 6 : 0);
      end
      sequence_data = body - header - section - (sequences == 0 ? 1 : sequences < 128 ? 2 : 3);
      chunks = 2 + (tree + 31) / 32 + (streams == 4 ? 1 : 0) + (literal_data + 31) / 32 + (sequence_data + 31) / 32;
      if (mode == 0)
        bound = ((literals + 31) / 32 > sequences ? (literals + 31) / 32 : sequences) + 64;
      else
        bound = ((literals + 3) / 4 > sequences ? (literals + 3) / 4 : sequences) + 64;

      // One block in flight
      ingress_stop = stop + 1;
      while (ingress_accepted <= stop)
        @(negedge clk);
      last_beat = last_ingress_cycle;
      while (frames_done <= frame || patch_count <= frame)
        @(negedge clk);
      took = last_egress_cycle - last_beat;

      if (frame == 0) begin
        if (literals != 0 || sequences != 0)
          fail($sformatf("case %s: frame 0 has L %0d and S %0d, not an empty block", case_name, literals, sequences));
        empty_time = int'(took) - chunks;
        $display("block time: empty block, %0d cycles from the last beat to out_tlast, %0d chunks", took, chunks);
      end else begin
        coding = int'(took) - chunks - empty_time;
        $display("block time: frame %0d %s L %0d S %0d, body %0d bytes in %0d chunks, %0d cycles from the last beat to out_tlast, coding %0d cycles, bound %0d",
                 frame, mode == 0 ? "raw" : mode == 2 ? "compressed" : "repeat", literals, sequences, body, chunks, took,
                 coding, bound);
        if (coding > bound)
          fail($sformatf("frame %0d (L %0d, S %0d) was coded in %0d cycles against max(L/%0d, S) + 64 = %0d",
                         frame, literals, sequences, coding, mode == 0 ? 32 : 4, bound));
      end

      start        = stop + 1;
      egress_start = egress_stop + 1;
    end

    ingress_stop  = MAX_INGRESS;
    ingress_space = 1'b0;
    wait_case_done();
    quiet_after_case();
    check_counters();
  endtask

  // Counts above the regions: the lane takes every beat that they call
  // for, sets DESC alone and codes the first 4,096 literals raw
  task automatic test_descriptor_counts();
    inject_bad_descriptor(16'h0090, 32'h2468_ACE0, 2'd0, 0, 600, 600);
    inject_bad_descriptor(16'h0091, 32'h1357_0246, 2'd0, 4160, 0, 0);
    inject_bad_descriptor(16'h00A0, 32'h0F0F_1234, 2'd2, 100, 0, 0, 200);
    inject_bad_descriptor(16'h00A1, 32'h1234_0F0F, 2'd2, 64, 0, 0, 255);
    wait_case_done();
    wait_cycles(50);
    expect_read("ERROR after descriptors above the regions with all their beats", ADDRESS_ERROR, 32'h0000_000F, 32'h0000_0002);
    quiet_after_case();

    // Counts in range whose sum L + 3S is above 4,096, with ERROR cleared first
    expect_write("ERROR clear of DESC", ADDRESS_ERROR, 32'h0000_0002, 4'hF, 1'b0);
    expect_read("ERROR after clearing DESC", ADDRESS_ERROR, 32'h0000_000F, 32'h0);
    test_desc_sum();

    // Blocks that end early, from a reset so that the case starts at lane 0
    reset_all();
    test_short_block();
  endtask

  // Offsets from 2^17 up, in the larger window that the case's frame
  // headers carry
  task automatic test_far();
    logic [7:0] window;

    load_case(pick_case("far"));
    window = egress_beats[0][47:40];
    expect_write("CONFIG for the case's window", ADDRESS_CONFIG, {24'h0, window}, 4'hF, 1'b0);
    expect_read("CONFIG for the case's window", ADDRESS_CONFIG, 32'h0000_00FF, {24'h0, window});
    run_whole_case(pick_case("far"));
  endtask

  // Each round of the case is one one-block frame for each lane, coded
  // while out_tready is held low and then drained back to back. From the
  // last beat of one frame to the last beat of the next, a frame may take
  // D = ceil(B/32) + 1 cycles for its body of B bytes and one more for its
  // checksum piece. The frame header goes out with the block header, in the
  // same piece. A checksum piece that crosses a beat boundary takes the
  // aligner one more cycle. A round's first frame is not timed, because
  // part of it waits ahead of the egress when out_tready rises.
  localparam int DRAIN_CODING_CYCLES = 2000;

  task automatic test_drain_cycles();
    int     bodies [$];
    int     block_ends [$];
    longint ends [$];
    int     open_block [8];
    int     frame_bytes;
    int     stop;
    int     rounds;
    int     bound;
    longint took;

    load_case(pick_case("drain"));
    reset_checker();
    rounds = patch_total / lanes;
    if (rounds == 0 || patch_total % lanes != 0 || blocks_expected != patch_total)
      fail($sformatf("case %s: %0d frames of %0d blocks are not rounds of one-block frames on %0d lanes",
                     case_name, patch_total, blocks_expected, lanes));

    // Body of every frame, less frame header, block header and checksum
    frame_bytes = 0;
    for (int index = 0; index < egress_total; index++) begin
      frame_bytes = frame_bytes + $countones(egress_beats[index][575:512]);
      if (egress_beats[index][576]) begin
        bodies.push_back(frame_bytes - 14 - 3 - 4);
        frame_bytes = 0;
      end
    end

    // Beat after the last of each block, which may come after beats of later blocks
    for (int index = 0; index < ingress_total; index++) begin
      if (ingress_beats[index][517:515] == 3'd0) begin
        open_block[ingress_beats[index][514:512]] = block_ends.size();
        block_ends.push_back(0);
      end
      if (ingress_beats[index][520])
        block_ends[open_block[ingress_beats[index][514:512]]] = index + 1;
    end

    egress_ready_mode = 2;
    ingress_stop      = 0;
    ingress_enable    = 1'b1;
    ingress_restart   = 1'b1;
    @(negedge clk);
    progress_cycle = cycle;

    stop = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int block = round * lanes; block < (round + 1) * lanes; block++)
        if (block < block_ends.size() && block_ends[block] > stop)
          stop = block_ends[block];

      egress_ready_mode = 2;
      ingress_stop      = stop;
      while (ingress_accepted < stop)
        @(negedge clk);
      wait_cycles(DRAIN_CODING_CYCLES);
      progress_cycle = cycle;

      egress_ready_mode = 0;
      while (frames_done < (round + 1) * lanes) begin
        @(negedge clk);
        if (frames_done > ends.size())
          ends.push_back(last_egress_cycle);
      end

      for (int frame = round * lanes + 1; frame < (round + 1) * lanes; frame++) begin
        bound = (bodies[frame] + 31) / 32 + 1 + 1;
        if ((17 + bodies[frame]) % 64 > 60)
          bound = bound + 1;
        took  = ends[frame] - ends[frame - 1];
        $display("drain frame %0d: body %0d bytes, %0d cycles after the frame before, bound %0d",
                 frame, bodies[frame], took, bound);
        if (took > longint'(bound))
          fail($sformatf("drain frame %0d (body %0d bytes) took %0d cycles against a bound of %0d",
                         frame, bodies[frame], took, bound));
      end
    end

    ingress_stop = MAX_INGRESS;
    wait_case_done();
    quiet_after_case();
    check_counters();
  endtask

  // A faulty compressed descriptor with T above 128 calls for up to four
  // tree beats, which its lane must all take in order
  task automatic test_throughput(input string name, input string figure);
    longint window;
    real    rate;

    // The rate is taken in steady state, from the end of the first frame
    // to the end of the last, so that the lanes' first fill is left out.
    run_whole_case(pick_case(name));
    if (patch_total < 2)
      fail($sformatf("case %s has %0d frames; the rate needs at least two", name, patch_total));
    window = last_egress_cycle - first_frame_cycle;
    rate   = real'(content_total - longint'(patch_reports[0][63:0])) / real'(window);
    $display("%s: %0d cycles from the first ingress beat to the last egress beat",
             name, last_egress_cycle - first_ingress_cycle + 1);
    $display("FIGURE %s %0.3f", figure, rate);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE cycles %0d", window);
  endtask

  // ====================================================================
  // Descriptor sums and short blocks
  // ====================================================================

  logic [523:0] block_beats [$];
  byte unsigned block_body  [$];

  function automatic logic [7:0] pattern_byte(input int index, input int salt);
    return 8'(index * 37 + salt * 101) | 8'h01;
  endfunction

  // Beats of one single-block frame for the next lane in rotation: the
  // descriptor and every beat that its counts call for. Beats from number
  // kept on are dropped, or sent with zero data where zero_rest is set.
  // The last beat sent carries tlast. Code lengths give every symbol
  // 8 bits, so each literal's code is its own value.
  task automatic build_block(input logic [15:0] frame, input logic [31:0] checksum, input logic [1:0] mode,
                             input int literals, input int sequences, input int size, input int tree_bytes,
                             input int salt, input int kept, input bit zero_rest = 1'b0);
    logic [511:0] data;
    logic [2:0]   lane;

    lane = 3'(blocks_expected % lanes);
    block_beats.delete();

    data          = '0;
    data[15:0]    = frame;
    data[16]      = 1'b1;
    data[17]      = 1'b1;
    data[19:18]   = mode;
    data[44:32]   = 13'(size);
    data[60:48]   = 13'(literals);
    data[73:64]   = 10'(sequences);
    data[87:80]   = 8'(tree_bytes);
    data[159:128] = checksum;
    data[191:160] = 32'hFFFF_FFFF;
    block_beats.push_back({3'b000, 1'b0, 2'b00, 3'd0, lane, data});

    if (mode == 2'd2 || mode == 2'd3) begin
      block_beats.push_back({3'b000, 1'b0, 2'b00, 3'd1, lane, {128{4'h8}}});
      block_beats.push_back({3'b000, 1'b0, 2'b00, 3'd1, lane, {128{4'h8}}});
    end
    if (mode == 2'd2) begin
      for (int start = 0; start < tree_bytes; start += 64) begin
        data = '0;
        for (int index = 0; index < 64 && start + index < tree_bytes; index++)
          data[8*index +: 8] = pattern_byte(start + index, salt + 7);
        block_beats.push_back({3'b000, 1'b0, 2'b00, 3'd2, lane, data});
      end
    end
    for (int start = 0; start < literals; start += 64) begin
      data = '0;
      for (int index = 0; index < 64 && start + index < literals; index++)
        data[8*index +: 8] = pattern_byte(start + index, salt);
      block_beats.push_back({3'b000, 1'b0, 2'b00, 3'd3, lane, data});
    end
    for (int start = 0; start < sequences; start += 8) begin
      data = '0;
      for (int index = 0; index < 8 && start + index < sequences; index++)
        data[64*index +: 64] = {32'(4 + (start + index) % 61), 16'(3 + (start + index) % 13), 16'((start + index) % 7)};
      block_beats.push_back({3'b000, 1'b0, 2'b00, 3'd4, lane, data});
    end

    for (int index = kept; index < block_beats.size(); index++)
      block_beats[index][511:0] = '0;
    if (!zero_rest)
      while (block_beats.size() > kept)
        void'(block_beats.pop_back());
    block_beats[block_beats.size() - 1][520] = 1'b1;
    blocks_expected = blocks_expected + 1;
  endtask

  // Byte of the block's beats of one kind, zero where no beat came
  function automatic logic [7:0] sent_byte(input logic [2:0] kind, input int index);
    int beat;
    beat = 0;
    foreach (block_beats[position]) begin
      if (block_beats[position][517:515] == kind) begin
        if (beat == index / 64)
          return block_beats[position][8*(index % 64) +: 8];
        beat = beat + 1;
      end
    end
    return 8'h00;
  endfunction

  // Raw literal section and an empty sequence section
  task automatic raw_body(input int literals);
    logic [23:0] header;

    header = {20'(literals), 4'b1100};
    block_body = {header[7:0], header[15:8], header[23:16]};
    for (int index = 0; index < literals; index++)
      block_body.push_back(sent_byte(3'd3, index));
    block_body.push_back(8'h00);
  endtask

  // Compressed literal section with 8-bit codes and an empty sequence section
  task automatic flat_code_body(input int literals, input int tree_bytes);
    byte unsigned payload [$];
    int           sizes [4];
    int           streams;
    int           start;
    logic [31:0]  header;

    streams = literals < 6 ? 1 : 4;
    sizes   = '{(literals + 3) / 4, (literals + 3) / 4, (literals + 3) / 4, literals - 3 * ((literals + 3) / 4)};
    if (streams == 1)
      sizes[0] = literals;

    for (int index = 0; index < tree_bytes; index++)
      payload.push_back(sent_byte(3'd2, index));
    if (streams == 4)
      for (int stream = 0; stream < 3; stream++) begin
        payload.push_back(8'(sizes[stream] + 1));
        payload.push_back(8'((sizes[stream] + 1) >> 8));
      end
    start = 0;
    for (int stream = 0; stream < streams; stream++) begin
      for (int index = start + sizes[stream] - 1; index >= start; index--)
        payload.push_back(sent_byte(3'd3, index));
      payload.push_back(8'h01);
      start = start + sizes[stream];
    end

    if (streams == 1) begin
      header = {8'h00, 10'(payload.size()), 10'(literals), 4'b0010};
      block_body = {header[7:0], header[15:8], header[23:16]};
    end else begin
      header = {14'(payload.size()), 14'(literals), 4'b1010};
      block_body = {header[7:0], header[15:8], header[23:16], header[31:24]};
    end
    block_body = {block_body, payload, 8'h00};
  endtask

  // The frame of one block with block_body, and its content-size report
  task automatic expect_block_frame(input logic [15:0] frame, input logic [31:0] checksum, input int size);
    byte unsigned bytes [$];
    logic [23:0]  block_header;
    logic [511:0] data;
    logic [63:0]  keep;

    block_header = {3'(0), 18'(block_body.size()), 2'd2, 1'b1};
    bytes = {8'h28, 8'hB5, 8'h2F, 8'hFD, 8'hC4, WINDOW_RESET, 8'h0, 8'h0, 8'h0, 8'h0, 8'h0, 8'h0, 8'h0, 8'h0,
             block_header[7:0], block_header[15:8], block_header[23:16]};
    bytes = {bytes, block_body, checksum[7:0], checksum[15:8], checksum[23:16], checksum[31:24]};
    for (int start = 0; start < bytes.size(); start += 64) begin
      data = '0;
      keep = '0;
      for (int index = 0; index < 64 && start + index < bytes.size(); index++) begin
        data[8*index +: 8] = bytes[start + index];
        keep[index]        = 1'b1;
      end
      egress_beats[egress_total] = {3'b000, start + 64 >= bytes.size(), keep, data};
      egress_total = egress_total + 1;
    end
    patch_reports[patch_total] = {frame, 64'(size)};
    patch_total     = patch_total + 1;
    frames_expected = frames_expected + 1;
  endtask

  task automatic send_block();
    foreach (block_beats[index])
      inject(block_beats[index]);
  endtask

  // L + 3S above 4,096 with every count in range, up to both limits and one
  // past the bound: DESC alone, and each block is its literals as a raw
  // section and an empty sequence section
  task automatic test_desc_sum();
    int counts [3][2] = '{'{3000, 400}, '{4096, 512}, '{2561, 512}};

    foreach (counts[index]) begin
      build_block(16'h00B0 + 16'(index), 32'h5EC0_0B00 + index, 2'd0, counts[index][0], counts[index][1], 4096, 0,
                  index, MAX_INGRESS);
      raw_body(counts[index][0]);
      expect_block_frame(16'h00B0 + 16'(index), 32'h5EC0_0B00 + index, 4096);
      send_block();
    end
    wait_case_done();
    wait_cycles(50);
    expect_read("ERROR after descriptors with L + 3S above 4,096", ADDRESS_ERROR, 32'h0000_000F, 32'h0000_0002);
    quiet_after_case();
  endtask

  // Blocks that end early, each in a bank whose rows earlier blocks wrote.
  // The case lone leaves sequences in bank 0 and literals and a tree in
  // bank 1 of every lane, and raw blocks then fill the literal rows of both.
  task automatic test_short_block();
    int recorded;
    int frame_beats;

    run_whole_case(pick_case("lone"));
    for (int index = 0; index < 2 * lanes; index++) begin
      build_block(16'h0100 + 16'(index), 32'hF111_0000 + index, 2'd0, 4096, 0, 4096, 0, 40 + index, MAX_INGRESS);
      raw_body(4096);
      expect_block_frame(16'h0100 + 16'(index), 32'hF111_0000 + index, 4096);
      send_block();
    end

    // Raw, ends on its descriptor
    build_block(16'h0110, 32'h5407_0000, 2'd0, 1000, 0, 1000, 0, 1, 1);
    raw_body(1000);
    expect_block_frame(16'h0110, 32'h5407_0000, 1000);
    send_block();

    // Raw, ends on its fifth literal beat
    build_block(16'h0111, 32'h5407_0001, 2'd0, 1000, 0, 1000, 0, 2, 6);
    raw_body(1000);
    expect_block_frame(16'h0111, 32'h5407_0001, 1000);
    send_block();

    // Compressed, ends on the first of its two tree beats
    build_block(16'h0112, 32'h5407_0002, 2'd2, 200, 0, 200, 100, 3, 4);
    flat_code_body(200, 100);
    expect_block_frame(16'h0112, 32'h5407_0002, 200);
    send_block();

    // Faulty by L + 3S, ends on its tenth literal beat
    build_block(16'h0113, 32'h5407_0003, 2'd0, 3000, 400, 4096, 0, 4, 11);
    raw_body(3000);
    expect_block_frame(16'h0113, 32'h5407_0003, 4096);
    send_block();

    // Ends on the first of its two sequence beats. The same block sent
    // whole with a zero second beat goes first, to the lane before, and its
    // frame is recorded as the expected frame of both.
    build_block(16'h0114, 32'h5407_0004, 2'd0, 64, 16, 112, 0, 5, 3, 1'b1);
    patch_reports[patch_total] = {16'h0114, 64'd112};
    patch_total     = patch_total + 1;
    frames_expected = frames_expected + 1;
    send_block();
    recorded    = egress_total;
    frame_beats = 0;
    forever begin
      @(negedge clk);
      if (out_tvalid === 1'b1 && out_tready === 1'b1 && egress_count == egress_total) begin
        egress_beats[egress_total] = {3'b000, out_tlast, out_tkeep, out_tdata};
        egress_total = egress_total + 1;
        frame_beats  = frame_beats + 1;
        if (out_tlast === 1'b1)
          break;
      end
    end
    for (int index = 0; index < frame_beats; index++)
      egress_beats[egress_total + index] = egress_beats[recorded + index];
    egress_total = egress_total + frame_beats;
    patch_reports[patch_total] = {16'h0115, 64'd112};
    patch_total     = patch_total + 1;
    frames_expected = frames_expected + 1;
    build_block(16'h0115, 32'h5407_0004, 2'd0, 64, 16, 112, 0, 5, 3);
    send_block();

    // Compressed, ends on its first code-length beat. No table is built, so
    // the lane codes it raw.
    build_block(16'h0116, 32'h5407_0005, 2'd2, 300, 0, 300, 100, 6, 2);
    raw_body(300);
    expect_block_frame(16'h0116, 32'h5407_0005, 300);
    send_block();

    wait_case_done();
    wait_cycles(50);
    expect_read("ERROR after blocks that end early", ADDRESS_ERROR, 32'h0000_000F, 32'h0000_0006);
    quiet_after_case();
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin : run
    longint limit;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "edges";
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("case=%s", case_override));
    if ($value$plusargs("seed=%d", seed)) begin
      ingress_random = ingress_random ^ (seed * 32'h9E37_79B9);
      egress_random  = egress_random ^ (seed * 32'h85EB_CA6B);
      patch_random   = patch_random ^ (seed * 32'hC2B2_AE35);
    end
    if ($value$plusargs("cycle_limit=%d", limit))
      cycle_limit = limit;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    reset_all();
    check_id();

    case (test_name)
      "edges":             test_edges();
      "random":            test_random();
      "stall":             test_stall();
      "allfinish":         test_plain("allfinish");
      "burst":             test_plain("burst");
      "core_reset":        test_core_reset();
      "reset_pulse":       test_reset_pulse();
      "apb_reset":         test_apb_reset();
      "regs":              test_regs();
      "lone":              begin test_lone(); test_block_time(); end
      "block_time":        test_block_time();
      "descriptor_counts": test_descriptor_counts();
      "far":               test_far();
      "drain_cycles":      test_drain_cycles();
      "workload":          test_throughput("workload", "bytes_per_cycle");
      "incompressible":    test_throughput("incompressible", "incompressible_bytes_per_cycle");
      "desc_sum":          test_desc_sum();
      "short_block":       test_short_block();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d cycles", test_name, cycle);
    finish_run("");
  end

endmodule
