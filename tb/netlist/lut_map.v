// Yosys map that writes each LUT4 as one lookup into its INIT constant.

// Yosys's own LUT4 model is a tree of three mux levels, and mapped through it the netlist
// simulates with about 280,000 muxes instead of 80,000 (INIT bit n is the output for
// {D, C, B, A} = n in both).
module LUT4 (input A, B, C, D, output Z);
  parameter [15:0] INIT = 16'h0000;

  wire [15:0] table_bits = INIT;

  assign Z = table_bits[{D, C, B, A}];
endmodule
