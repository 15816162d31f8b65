// Pair of 1M x 36 pipelined NoBL SRAMs on one 72-bit bus, storing four-state data.
`timescale 1ns/1ps
module sram_pair_fourstate #(
  parameter real T_CO = 4.2,     // clock to output, ns
  parameter real T_OH = 1.5      // output hold after the next clock, ns
) (
  input  logic [1:0]  clk,       // clk[0] chip 0 (dq[35:0]), clk[1] chip 1 (dq[71:36])
  input  logic [19:0] addr,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld_n,
  input  logic        oe_n,
  inout  wire  [71:0] dq
);

  localparam int WORDS = 1 << 20;

  for (genvar chip = 0; chip < 2; chip++) begin : chip_model

    // STORAGE
    // Every word starts as the address pattern of tb/sim/sram_pair.sv, as power-up garbage
    // that is still a defined value. A write stores the bus as it is, unknown bits included.
    logic [35:0] memory [WORDS];

    initial begin
      for (int address = 0; address < WORDS; address++)
        memory[address] = {16'hA5C3 ^ address[15:0], address[19:0]}
                          ^ (chip == 0 ? 36'h0 : 36'hF0F0F0F0F);
    end

    // PIPELINE
    logic        stage1_valid = 1'b0;
    logic        stage1_write = 1'b0;
    logic [19:0] stage1_addr  = '0;
    logic        stage2_valid = 1'b0;
    logic        stage2_write = 1'b0;
    logic [19:0] stage2_addr  = '0;
    logic [35:0] drive_data   = '0;
    logic        drive_enable = 1'b0;

    // Unknown control inputs are caught at the pins by the testbench, so the model does
    // not spread them into the storage.
    always @(posedge clk[chip]) begin
      // write data of the access two clocks back
      if (stage2_valid && stage2_write) memory[stage2_addr] = dq[36*chip +: 36];

      // read data of the access one clock back, valid at the next clock
      drive_enable <= #(T_OH) 1'b0;
      if (stage1_valid && !stage1_write && !oe_n) begin
        drive_data   <= #(T_CO) memory[stage1_addr];
        drive_enable <= #(T_CO) 1'b1;
      end

      stage2_valid <= stage1_valid;
      stage2_write <= stage1_write;
      stage2_addr  <= stage1_addr;
      stage1_valid <= !ce_n && !adv_ld_n;
      stage1_write <= !we_n;
      stage1_addr  <= addr;
    end

    assign dq[36*chip +: 36] = drive_enable ? drive_data : 36'bz;
  end

endmodule
