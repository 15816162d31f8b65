// Unit testbench of the connection lookup unit, driven and checked by conn_tb.cpp.
`timescale 1ns/1ps
module tb_conn;
  import nf_pkg::*;
  import nf_conn_pkg::*;

  // CLOCKS
  // core_clk 100 MHz and sram_clk 133.33 MHz, with no common edge at the start
  logic core_clk = 1'b0;
  logic sram_clk = 1'b0;

  always #5.0 core_clk = !core_clk;
  initial begin
    #1.3;
    forever #3.75 sram_clk = !sram_clk;
  end

  // RESETS
  // The SRAM-domain reset is requested as by the reset controller and ordered by the
  // controller's own module.
  logic core_rst = 1'b1;
  logic sram_request = 1'b1;
  logic sram_hold;
  logic sram_rst;
  bit   sram_reset_request;

  nf_reset_ordered sram_order (
    .near_clk    (core_clk),
    .near_rst    (core_rst),
    .far_clk     (sram_clk),
    .request     (sram_request),
    .other_holds (1'b1),
    .overdue     (1'b0),
    .near_hold   (sram_hold),
    .far_rst     (sram_rst)
  );

  initial begin
    repeat (8) @(posedge core_clk);
    core_rst <= 1'b0;
  end

  int sram_start = 10;
  always @(posedge sram_clk) begin
    if (sram_start != 0) sram_start <= sram_start - 1;
    sram_request <= sram_start != 0 || sram_reset_request;
  end

  // UNIT
  logic       lookup_valid, lookup_ready, resp_valid, resp_ready, close_valid, close_ready;
  ct_lookup_t lookup;
  logic [3:0] lookup_tag;
  ct_resp_t   resp;
  ct_close_t  close;
  logic       table_reset, table_ready;
  logic       reg_req, reg_we, reg_ack;
  logic [13:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  ct_stat_t   stat_inc;

  wire  [71:0] sram_dq;
  logic [19:0] sram_addr;
  logic        sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
  logic [1:0]  sram_clk_out;

  nf_conn_unit dut (
    .core_clk, .core_rst, .sram_clk, .sram_rst, .sram_hold,
    .lookup_valid, .lookup_ready, .lookup, .lookup_tag,
    .resp_valid, .resp_ready, .resp, .close_valid, .close_ready, .close,
    .table_reset, .table_ready,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .stat_inc,
    .sram_dq, .sram_addr, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n, .sram_clk_out
  );

  // The model needs the state of the unit's DQ drivers, which the pins alone do not show.
  wire [71:0] sram_drive;

  for (genvar i = 0; i < 72; i++) begin : dq_drive
    assign sram_drive[i] = !dut.sram_ctrl.dq_io[i].pad.T;
  end

  sram_pair sram (
    .clk        (sram_clk_out),
    .addr       (sram_addr),
    .ce_n       (sram_ce_n),
    .we_n       (sram_we_n),
    .adv_ld_n   (sram_adv_ld_n),
    .oe_n       (sram_oe_n),
    .fpga_drive (sram_drive),
    .dq         (sram_dq)
  );

  // SRAM ACCESS FOR THE CHECKER
  export "DPI-C" function tb_peek;
  export "DPI-C" function tb_poke;
  export "DPI-C" function tb_flip;
  export "DPI-C" function tb_written;

  function automatic void tb_peek(input int address, output bit [71:0] word);
    word = sram.peek(20'(address));
  endfunction

  function automatic void tb_poke(input int address, input bit [71:0] word);
    sram.memory[0][20'(address)] = word[35:0];
    sram.memory[1][20'(address)] = word[71:36];
  endfunction

  function automatic void tb_flip(input int address, input int bit_index);
    int chip;
    logic [35:0] word;
    chip = bit_index / 36;
    word = sram.fetch(chip, 20'(address));
    word[bit_index % 36] = !word[bit_index % 36];
    sram.memory[chip][20'(address)] = word;
  endfunction

  function automatic bit tb_written(input int address);
    return sram.memory[0].exists(20'(address));
  endfunction

  // BUS TRACE
  bit trace = $test$plusargs("trace");

  always @(posedge sram_clk_out[0]) begin
    if (trace && !sram_ce_n) $display("%t sram %s %05x", $realtime, sram_we_n ? "read " : "write", sram_addr);
  end

  int read_addresses [$];

  always @(posedge sram_clk) begin
    if (trace && dut.engine.resp_valid && dut.engine.resp_ready)
      $display("%t engine resp tag %0d hit %0d words %x %x %x %x %x", $realtime, dut.engine.resp.tag,
               dut.engine.resp.hit, dut.engine.resp.words[0], dut.engine.resp.words[1], dut.engine.resp.words[2],
               dut.engine.resp.words[3], dut.engine.resp.words[4]);
    if (dut.engine_rst) read_addresses.delete();
    else begin
      if (dut.engine.read_valid && read_addresses.size() != 0) begin
        if (trace)
          $display("%t read %05x data %x single %0d double %0d", $realtime, read_addresses[0],
                   dut.engine.read_data, dut.engine.read_single, dut.engine.read_double);
        void'(read_addresses.pop_front());
      end
      if (dut.engine.access_valid && !dut.engine.access_write) read_addresses.push_back(int'(dut.engine.access_address));
    end
  end

  always @(posedge core_clk) begin
    if (dut.engine_rst && (dut.core_if.lookup_fifo.write || dut.core_if.command_fifo.write))
      $fatal(1, "tb_conn: FAIL, an engine FIFO took a word while the engine is in reset");
  end

  // CHECKER, ONE CALL A CORE CYCLE
  import "DPI-C" context function void conn_cycle(
    input  longint     time_ps,
    input  bit         in_core_rst,
    input  bit         in_sram_rst,
    input  bit         in_lookup_ready,
    input  bit [3:0]   in_lookup_tag,
    input  bit         in_resp_valid,
    input  bit [330:0] in_resp,
    input  bit         in_close_ready,
    input  bit         in_table_reset,
    input  bit         in_table_ready,
    input  bit         in_reg_ack,
    input  bit [31:0]  in_reg_rdata,
    input  bit [15:0]  in_stat_inc,
    input  longint     in_reads,
    input  longint     in_writes,
    input  int         in_contention,
    output bit         out_lookup_valid,
    output bit [145:0] out_lookup,
    output bit         out_resp_ready,
    output bit         out_close_valid,
    output bit [335:0] out_close,
    output bit         out_reg_req,
    output bit         out_reg_we,
    output bit [13:0]  out_reg_addr,
    output bit [31:0]  out_reg_wdata,
    output bit         out_sram_reset,
    output int         out_status);

  bit         next_lookup_valid, next_resp_ready, next_close_valid;
  bit [145:0] next_lookup;
  bit [335:0] next_close;
  bit         next_reg_req, next_reg_we, next_sram_reset;
  bit [13:0]  next_reg_addr;
  bit [31:0]  next_reg_wdata;
  int         status;

  initial begin
    lookup_valid       = 1'b0;
    lookup             = '0;
    resp_ready         = 1'b0;
    close_valid        = 1'b0;
    close              = '0;
    reg_req            = 1'b0;
    reg_we             = 1'b0;
    reg_addr           = '0;
    reg_wdata          = '0;
    sram_reset_request = 1'b0;
  end

  always @(posedge core_clk) begin
    conn_cycle($time * 1000, core_rst, sram_rst, lookup_ready, lookup_tag, resp_valid, resp,
               close_ready, table_reset, table_ready, reg_ack, reg_rdata, stat_inc,
               64'(sram.reads), 64'(sram.writes), sram.contention,
               next_lookup_valid, next_lookup, next_resp_ready, next_close_valid, next_close,
               next_reg_req, next_reg_we, next_reg_addr, next_reg_wdata, next_sram_reset, status);
    lookup_valid       <= next_lookup_valid;
    lookup             <= next_lookup;
    resp_ready         <= next_resp_ready;
    close_valid        <= next_close_valid;
    close              <= next_close;
    reg_req            <= next_reg_req;
    reg_we             <= next_reg_we;
    reg_addr           <= next_reg_addr;
    reg_wdata          <= next_reg_wdata;
    sram_reset_request <= next_sram_reset;
    if (status == 1)
      $display("tb_conn: SRAM %0d reads, %0d writes, %0d turns of the bus", sram.reads, sram.writes,
               sram.turns);
    if (status == 1 && sram.interface_faults() != 0)
      $fatal(1, "tb_conn: FAIL, SRAM pins: %0d contention, %0d timing", sram.contention,
             sram.timing_faults);
    if (status == 1) $finish;
    if (status == 2) $fatal(1, "tb_conn: FAIL");
  end

endmodule
