// Fabric stand-ins for the ECP5 I/O primitives, used only when a unit is timed out of context.

// nextpnr places these primitives only at a top-level pin, which an out-of-context unit does
// not have. The stand-ins keep the logic on both sides of each primitive in the netlist and
// launch and capture everything on the rising edge.

module DELAYG (input A, output Z);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  assign Z = A;
endmodule

module IDDRX1F (input D, input SCLK, input RST, output reg Q0, output reg Q1);
  parameter GSR = "ENABLED";
  reg sample;
  always @(posedge SCLK) begin
    sample <= D;
    Q0 <= sample;
    Q1 <= D;
  end
endmodule

module ODDRX1F (input D0, input D1, input SCLK, input RST, output Q);
  parameter GSR = "ENABLED";
  reg rise_data, fall_data;
  always @(posedge SCLK) begin
    rise_data <= D0;
    fall_data <= D1;
  end
  assign Q = rise_data ^ fall_data;
endmodule

// I/O registers become plain flip-flops.
module IFS1P3BX (input PD, input D, input SP, input SCLK, output reg Q);
  parameter GSR = "ENABLED";
  always @(posedge SCLK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module IFS1P3DX (input CD, input D, input SP, input SCLK, output reg Q);
  parameter GSR = "ENABLED";
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module OFS1P3DX (input CD, input D, input SP, input SCLK, output reg Q);
  parameter GSR = "ENABLED";
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module OFS1P3BX (input PD, input D, input SP, input SCLK, output reg Q);
  parameter GSR = "ENABLED";
  always @(posedge SCLK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

// The pad is read as an input, and the output data and enable are mixed into what is read
// so that the logic driving them is timed too.
module BB (input I, input T, output O, inout B);
  assign O = B ^ (I & ~T);
endmodule

module OB (input I, output O);
  assign O = I;
endmodule
