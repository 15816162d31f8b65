// Synthesized netlist run beside the RTL, with every pin compared.
`timescale 1ns/1ps
module nf_netlist_lockstep (
  input  logic        clk_25m,

  input  wire  [7:0]  rgmii_rxc,
  input  wire  [7:0]  rgmii_rx_ctl,
  input  wire  [31:0] rgmii_rxd,
  input  wire  [7:0]  rgmii_txc,          // outputs of the RTL from here on
  input  wire  [7:0]  rgmii_tx_ctl,
  input  wire  [31:0] rgmii_txd,

  inout  wire  [71:0] sram_a_dq,          // shared pins, driven by both
  input  wire  [19:0] sram_a_addr,
  input  wire         sram_a_ce_n,
  input  wire         sram_a_we_n,
  input  wire         sram_a_adv_ld_n,
  input  wire         sram_a_oe_n,
  input  wire  [1:0]  sram_a_clk,

  inout  wire  [71:0] sram_b_dq,
  input  wire  [19:0] sram_b_addr,
  input  wire         sram_b_ce_n,
  input  wire         sram_b_we_n,
  input  wire         sram_b_adv_ld_n,
  input  wire         sram_b_oe_n,
  input  wire  [1:0]  sram_b_clk,

  input  wire         usb_clk,
  inout  wire  [7:0]  usb_d,
  input  wire         usb_rxf_n,
  input  wire         usb_txe_n,
  input  wire         usb_rd_n,
  input  wire         usb_wr_n,
  input  wire         usb_oe_n,
  input  wire         usb_siwu_n,

  input  wire  [3:0]  relay,
  inout  wire  [1:0]  mdc,
  inout  wire  [1:0]  mdio,
  inout  wire  [7:0]  phy_reset_n,
  input  wire  [7:0]  led_port_n,
  input  wire  [5:0]  led_status_n
);

  import "DPI-C" function void tb_fail(input string text);

  // NETLIST
  wire [7:0]  gate_rgmii_txc;
  wire [7:0]  gate_rgmii_tx_ctl;
  wire [31:0] gate_rgmii_txd;
  wire [19:0] gate_sram_a_addr;
  wire        gate_sram_a_ce_n, gate_sram_a_we_n, gate_sram_a_adv_ld_n, gate_sram_a_oe_n;
  wire [1:0]  gate_sram_a_clk;
  wire [19:0] gate_sram_b_addr;
  wire        gate_sram_b_ce_n, gate_sram_b_we_n, gate_sram_b_adv_ld_n, gate_sram_b_oe_n;
  wire [1:0]  gate_sram_b_clk;
  wire        gate_usb_rd_n, gate_usb_wr_n, gate_usb_oe_n, gate_usb_siwu_n;
  wire [3:0]  gate_relay;
  wire [7:0]  gate_led_port_n;
  wire [5:0]  gate_led_status_n;

  // The tristate pins are shared with the RTL, which lets the netlist read the bus models.
  // Its drive is compared with the RTL's below, so that it can never hide behind it.
  canopy_nf_netlist gates (
    .clk_25m         (clk_25m),
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_txc       (gate_rgmii_txc),
    .rgmii_tx_ctl    (gate_rgmii_tx_ctl),
    .rgmii_txd       (gate_rgmii_txd),
    .sram_a_dq       (sram_a_dq),
    .sram_a_addr     (gate_sram_a_addr),
    .sram_a_ce_n     (gate_sram_a_ce_n),
    .sram_a_we_n     (gate_sram_a_we_n),
    .sram_a_adv_ld_n (gate_sram_a_adv_ld_n),
    .sram_a_oe_n     (gate_sram_a_oe_n),
    .sram_a_clk      (gate_sram_a_clk),
    .sram_b_dq       (sram_b_dq),
    .sram_b_addr     (gate_sram_b_addr),
    .sram_b_ce_n     (gate_sram_b_ce_n),
    .sram_b_we_n     (gate_sram_b_we_n),
    .sram_b_adv_ld_n (gate_sram_b_adv_ld_n),
    .sram_b_oe_n     (gate_sram_b_oe_n),
    .sram_b_clk      (gate_sram_b_clk),
    .usb_clk         (usb_clk),
    .usb_d           (usb_d),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (gate_usb_rd_n),
    .usb_wr_n        (gate_usb_wr_n),
    .usb_oe_n        (gate_usb_oe_n),
    .usb_siwu_n      (gate_usb_siwu_n),
    .relay           (gate_relay),
    .mdc             (mdc),
    .mdio            (mdio),
    .phy_reset_n     (phy_reset_n),
    .led_port_n      (gate_led_port_n),
    .led_status_n    (gate_led_status_n)
  );

  // OUTPUT PINS
  localparam int OUTPUTS = 8 + 8 + 32 + 2 * (20 + 4 + 2) + 4 + 4 + 8 + 6;

  wire [OUTPUTS-1:0] rtl_outputs = {
    rgmii_txc, rgmii_tx_ctl, rgmii_txd,
    sram_a_addr, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_clk,
    sram_b_addr, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_clk,
    usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, relay, led_port_n, led_status_n
  };

  wire [OUTPUTS-1:0] gate_outputs = {
    gate_rgmii_txc, gate_rgmii_tx_ctl, gate_rgmii_txd,
    gate_sram_a_addr, gate_sram_a_ce_n, gate_sram_a_we_n, gate_sram_a_adv_ld_n,
    gate_sram_a_oe_n, gate_sram_a_clk,
    gate_sram_b_addr, gate_sram_b_ce_n, gate_sram_b_we_n, gate_sram_b_adv_ld_n,
    gate_sram_b_oe_n, gate_sram_b_clk,
    gate_usb_rd_n, gate_usb_wr_n, gate_usb_oe_n, gate_usb_siwu_n, gate_relay,
    gate_led_port_n, gate_led_status_n
  };

  // Names of the bits above, most significant port first
  function automatic string output_name(input int index);
    string names [22] = '{"rgmii_txc", "rgmii_tx_ctl", "rgmii_txd", "sram_a_addr", "sram_a_ce_n",
                          "sram_a_we_n", "sram_a_adv_ld_n", "sram_a_oe_n", "sram_a_clk",
                          "sram_b_addr", "sram_b_ce_n", "sram_b_we_n", "sram_b_adv_ld_n",
                          "sram_b_oe_n", "sram_b_clk", "usb_rd_n", "usb_wr_n", "usb_oe_n",
                          "usb_siwu_n", "relay", "led_port_n", "led_status_n"};
    int    widths [22] = '{8, 8, 32, 20, 1, 1, 1, 1, 2, 20, 1, 1, 1, 1, 2, 1, 1, 1, 1, 4, 8, 6};
    int    low;
    low = OUTPUTS;
    for (int i = 0; i < 22; i++) begin
      low -= widths[i];
      if (index >= low) return widths[i] == 1 ? names[i] : $sformatf("%s[%0d]", names[i], index - low);
    end
    return "?";
  endfunction

  // TRISTATE DRIVES
  // drives.py writes this include from the netlist. It pairs every BB and tristate buffer
  // with the RTL's driver of the same pin, as DRIVES bits of rtl_enable, rtl_value,
  // gate_enable and gate_value, and names the pins in drive_pin().
  `include "drives.svh"

  wire [DRIVES-1:0] rtl_drive  = rtl_enable & rtl_value;
  wire [DRIVES-1:0] gate_drive = gate_enable & gate_value;

  // COMPARE
  // A difference counts only when it is still there 100 ps later. Both designs settle in
  // the same time step, but a check that wakes in that step may see one of them half
  // evaluated. No pin changes twice within 100 ps.
  localparam int BITS = OUTPUTS + 2 * DRIVES;

  wire [BITS-1:0] difference = {rtl_outputs ^ gate_outputs, rtl_enable ^ gate_enable,
                                rtl_drive ^ gate_drive};

  function automatic string describe(input logic [BITS-1:0] bits);
    string text;
    text = "";
    for (int i = OUTPUTS - 1; i >= 0; i--)
      if (bits[2 * DRIVES + i])
        text = {text, $sformatf(" %s RTL %b netlist %b", output_name(i), rtl_outputs[i],
                                gate_outputs[i])};
    for (int i = 0; i < DRIVES; i++)
      if (bits[DRIVES + i] || bits[i])
        text = {text, $sformatf(" %s drive RTL %s netlist %s", drive_pin(i),
                                rtl_enable[i] ? $sformatf("%b", rtl_value[i]) : "z",
                                gate_enable[i] ? $sformatf("%b", gate_value[i]) : "z")};
    return text;
  endfunction

  logic [BITS-1:0] shown = '0;   // differences reported and not yet gone
  int              notes = 0;
  int              mismatches = 0;

  // The RTL's registers without a reset start from random values and the netlist's from
  // their initial values, so the pins may differ until the RTL has left every reset once.
  // Such differences are listed as notes, and only one that is still there then fails.
  bit checking = 1'b0;

  initial begin
    wait (!tb_top.dut.core_rst && !tb_top.dut.host_rst && !tb_top.dut.tx_rst &&
          tb_top.dut.sram_rst == '0 && tb_top.dut.reset_request[7:0] == '0 && !tb_top.dut.wd_rst);
    checking = 1'b1;
    shown    = '0;
    $display("[netlist] checking from %0.3f ns", $realtime);
  end

  always begin
    wait ((difference & ~shown) != '0 || (shown & ~difference) != '0);
    #100ps;
    if ((shown & ~difference) != '0 && (shown & difference) == '0 && notes + mismatches <= 20)
      $display("[netlist] %0.3f ns: the pins agree again", $realtime);
    shown &= difference;
    if ((difference & ~shown) != '0) begin
      if (checking) mismatches++;
      else          notes++;
      if (notes + mismatches <= 20 && checking)
        $display("[netlist] %0.3f ns: mismatch%s", $realtime, describe(difference & ~shown));
      else if (notes + mismatches <= 20)
        $display("[netlist] %0.3f ns: note%s", $realtime, describe(difference & ~shown));
      // The test runs on after a mismatch. A call of tb_top's finish_test from here made
      // the model built by Verilator 5.046 drop the read value of every expect_read.
      if (checking && mismatches == 1)
        tb_fail($sformatf("netlist differs from the RTL at %0.3f ns:%s", $realtime,
                          describe(difference & ~shown)));
      shown |= difference;
    end
  end

  // SUMMARY
  longint changes = 0;

  always @(rtl_outputs or rtl_enable or rtl_drive) changes++;

  final $display("[netlist] compared %0d changes of the RTL's pins, %0d mismatches, %0d notes",
                 changes, mismatches, notes);

endmodule

bind tb_top nf_netlist_lockstep netlist (.*);
