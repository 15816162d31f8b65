// Black-box port lists of the ECP5 I/O buffers and I/O registers that read_slang needs and Yosys
// does not declare.

(* blackbox *)
module BB (input I, input T, output O, inout B);
endmodule

(* blackbox *)
module IB (input I, output O);
endmodule

(* blackbox *)
module OB (input I, output O);
endmodule

(* blackbox *)
module OBZ (input I, input T, output O);
endmodule

// I/O REGISTERS
// synth_ecp5 maps these to TRELLIS_FF with syn_useioff, which nextpnr packs into the pad's
// I/O logic or stops with an error.

(* blackbox *)
module IFS1P3BX (input PD, input D, input SP, input SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *)
module IFS1P3DX (input CD, input D, input SP, input SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *)
module OFS1P3DX (input CD, input D, input SP, input SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *)
module OFS1P3BX (input PD, input D, input SP, input SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule
