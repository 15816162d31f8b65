// Simulation models of the ECP5 I/O primitives that the MACs, the SRAM controllers and the bridge instantiate.

/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTITOP */
/* verilator lint_off UNUSEDPARAM */   // parameters kept so instances match the primitives
/* verilator lint_off PROCASSINIT */   // power-up values, as the device's global set/reset gives

// IDDRX1F samples D on the rising edge (Q0) and on the falling edge that follows (Q1), and
// presents both on the next rising edge, so Q0 lags its pin by one SCLK cycle.
module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise_sample = 1'b0;
  logic fall_sample = 1'b0;

  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_sample <= 1'b0;
      Q0          <= 1'b0;
      Q1          <= 1'b0;
    end else begin
      rise_sample <= D;
      Q0          <= rise_sample;
      Q1          <= fall_sample;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;
  end

endmodule

// ODDRX1F samples D0 and D1 on a rising edge and drives D0 for the high phase that starts two
// rising edges later, then D1 for the low phase after it.
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D0,
  input  logic D1,
  input  logic SCLK,
  input  logic RST,
  output logic Q
);

  logic rise_stage0 = 1'b0, fall_stage0 = 1'b0;
  logic rise_stage1 = 1'b0, fall_stage1 = 1'b0;
  logic rise_hold = 1'b0, fall_hold = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_stage0 <= 1'b0;
      fall_stage0 <= 1'b0;
      rise_stage1 <= 1'b0;
      fall_stage1 <= 1'b0;
      fall_hold   <= 1'b0;
    end else begin
      rise_stage0 <= D0;
      fall_stage0 <= D1;
      rise_stage1 <= rise_stage0;
      fall_stage1 <= fall_stage0;
      fall_hold   <= fall_stage1;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) rise_hold <= 1'b0;
    else     rise_hold <= rise_stage1;
  end

  assign Q = SCLK ? rise_hold : fall_hold;

endmodule

// The SDR I/O registers take D on the rising edge while SP is high. PD presets and CD clears
// at once, and the global set/reset at configuration leaves each at its preset or clear value.
module OFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q = 1'b0
);

  always @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule

module OFS1P3BX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q = 1'b1
);

  always @(posedge SCLK or posedge PD) begin
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule

module IFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q = 1'b0
);

  always @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule

module IFS1P3BX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q = 1'b1
);

  always @(posedge SCLK or posedge PD) begin
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule

// DELAYG in USER_DEFINED mode delays by DEL_VALUE steps of 25 ps, the step that the
// interface budget assumes. The other modes are modelled without delay, and the testbench
// drives receive data centred on RXC, the way the PHY does with its receive clock delay on.
// DEL_VALUE has no type, because the RGMII and bridge inputs give it as the string "DELAY0".
module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter        DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  localparam realtime STEP = 0.025;

  if (DEL_MODE == "USER_DEFINED") begin : fixed
    assign #(STEP * DEL_VALUE) Z = A;
  end else begin : centred
    assign Z = A;
  end

endmodule

/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on MULTITOP */
/* verilator lint_on DECLFILENAME */
