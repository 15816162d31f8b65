// Sixteen-word output FIFO of one egress queue, in LUT RAM.
module nf_egress_fifo #(
  parameter int WIDTH = 70
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             write,
  input  logic [WIDTH-1:0] write_data,

  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  (* ram_style = "distributed" *) logic [WIDTH-1:0] words [16];

  logic [3:0] write_index;
  logic [3:0] read_index;
  logic [4:0] count;
  logic       take;

  assign take       = read_valid && read_ready;
  assign read_valid = count != '0;
  assign read_data  = words[read_index];

  always_ff @(posedge clk) begin
    if (write) words[write_index] <= write_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (write) write_index <= write_index + 1'b1;
      if (take)  read_index  <= read_index + 1'b1;
      count <= count + {{4{take && !write}}, take ^ write};
    end
  end

endmodule
