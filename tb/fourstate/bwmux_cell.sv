// Bitwise multiplexer cell that Yosys leaves in the netlist and write_verilog keeps as a cell.
module \$bwmux #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] A,
  input  logic [WIDTH-1:0] B,
  input  logic [WIDTH-1:0] S,
  output logic [WIDTH-1:0] Y
);

  // One ?: a bit, so an unknown select gives a known output when both inputs agree.
  for (genvar i = 0; i < WIDTH; i++) begin : select
    assign Y[i] = S[i] ? B[i] : A[i];
  end

endmodule
