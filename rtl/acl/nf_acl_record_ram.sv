// Record store of the classifier in block RAM, with a read that holds its data until the next one.
module nf_acl_record_ram #(
  parameter int WIDTH = 389,
  parameter int DEPTH = 16
) (
  input  logic                     clk,

  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0]         write_data,

  input  logic                     read,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [WIDTH-1:0]         read_data
);

  // Block RAM is forced, because synthesis maps a memory this shallow to distributed RAM. The
  // caller never reads an entry in the cycle that writes it, so no collision logic is built.
  (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

  // The output latch comes up zero after configuration, as the contents do.
  initial begin
    for (int i = 0; i < DEPTH; i++) mem[i] = '0;
    read_data = '0;
  end

  always_ff @(posedge clk) begin
    if (write) mem[write_addr] <= write_data;
    if (read) read_data <= mem[read_addr];
  end

endmodule
