// ======================================================================
// clock_gates.sv
// Clock gates of every drive and threshold
// ======================================================================

// Repair and the clock tree resize the gates after placement. Every size
// latches the enable while CLK is low, as the model of the size that
// synthesis places does (tb/models/ICGx1_ASAP7_75t_R.sv).
module scan_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx1_ASAP7_75t_L       (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx1_ASAP7_75t_SL      (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx2_ASAP7_75t_R       (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx2_ASAP7_75t_L       (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx2_ASAP7_75t_SL      (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx2p67DC_ASAP7_75t_R  (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx2p67DC_ASAP7_75t_L  (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx2p67DC_ASAP7_75t_SL (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx3_ASAP7_75t_R       (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx3_ASAP7_75t_L       (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx3_ASAP7_75t_SL      (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx4_ASAP7_75t_R       (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx4_ASAP7_75t_L       (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx4_ASAP7_75t_SL      (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx4DC_ASAP7_75t_R     (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx4DC_ASAP7_75t_L     (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx4DC_ASAP7_75t_SL    (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx5_ASAP7_75t_R       (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx5_ASAP7_75t_L       (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx5_ASAP7_75t_SL      (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx5p33DC_ASAP7_75t_R  (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx5p33DC_ASAP7_75t_L  (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx5p33DC_ASAP7_75t_SL (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx6p67DC_ASAP7_75t_R  (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx6p67DC_ASAP7_75t_L  (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx6p67DC_ASAP7_75t_SL (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx8DC_ASAP7_75t_R     (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx8DC_ASAP7_75t_L     (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
module ICGx8DC_ASAP7_75t_SL    (input logic CLK, ENA, SE, output logic GCLK); scan_clock_gate gate (.CLK, .ENA, .SE, .GCLK); endmodule
