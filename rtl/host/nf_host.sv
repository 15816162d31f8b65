// Shared host unit: USB bridge, register decoder, global registers, MDIO and watchdog.
module nf_host
  import nf_pkg::REG_AW;
(
  /* verilator lint_off SYNCASYNCNET */  // each reset is also sampled as a level by the far side
  input  logic              host_clk,
  input  logic              host_rst,
  input  logic              core_clk,
  input  logic              core_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic              host_hold,          // core_clk, a host reset is requested
  input  logic              core_hold,          // host_clk, a core reset is requested
  input  logic              wd_clk,
  input  logic              wd_rst,
  input  logic              tx_clk,

  // USB FIFO
  inout  wire  [7:0]        usb_d,
  input  logic              usb_rxf_n,
  input  logic              usb_txe_n,
  output logic              usb_rd_n,
  output logic              usb_wr_n,
  output logic              usb_oe_n,
  output logic              usb_siwu_n,

  // register bus to the slices and their MACs
  output logic              reg_req,
  output logic              reg_we,
  output logic [REG_AW-1:0] reg_addr,
  output logic [31:0]       reg_wdata,
  input  logic [1:0]        slice_ack,
  input  logic [31:0]       slice_rdata [2],
  output logic [15:0]       now,
  output logic [31:0]       exc_rate [2],
  output logic [1:0]        exc_rate_load,

  // exception frames from the slices
  input  logic [1:0]        exc_valid,
  output logic [1:0]        exc_ready,
  input  logic [63:0]       exc_data [2],
  input  logic [1:0]        exc_sop,
  input  logic [1:0]        exc_eop,
  input  logic [2:0]        exc_bytes [2],
  input  logic [2:0]        exc_port [2],
  input  logic [1:0]        exc_code,
  input  logic [1:0]        exc_abort,          // with exc_eop

  // injected frames to the slices
  output logic [1:0]        inj_valid,
  input  logic [1:0]        inj_ready,
  output logic [63:0]       inj_data,
  output logic              inj_sop,
  output logic              inj_eop,
  output logic [2:0]        inj_bytes,
  output logic [3:0]        inj_status,
  output logic [2:0]        inj_port,
  input  logic [1:0]        inj_done,
  input  logic [1:0]        inj_refused,

  // status and progress
  input  logic              core_pll_locked,
  input  logic              tx_pll_locked,
  input  logic [1:0]        table_ready,
  input  logic [7:0]        rx_clock_active,
  input  logic [7:0]        queue_busy,
  input  logic [7:0]        tx_progress,
  input  logic [1:0]        ingress_waiting,
  input  logic [1:0]        ingress_progress,

  // reset controller
  output logic              reset_toggle,
  output logic [12:0]       reset_mask,
  input  logic              reset_ack,
  output logic              host_heartbeat,
  output logic              core_alive,
  output logic              tx_alive,

  // pins of the watchdog, MDIO and LEDs
  output logic [3:0]        relay,
  output logic [1:0]        mdc_low,
  output logic [1:0]        mdio_low,
  input  logic [1:0]        mdio_in,
  output logic [7:0]        phy_reset_hold,
  output logic              lamp_test,
  output logic              host_active
);

  // BRIDGE
  logic              link_strobe;
  logic              bus_req;
  logic              bus_we;
  logic [REG_AW-1:0] bus_addr;
  logic [31:0]       bus_wdata;
  logic              bus_ack;
  logic [31:0]       bus_rdata;
  logic              bridge_req;
  logic              bridge_ack;
  logic [31:0]       bridge_rdata;

  nf_bridge bridge (
    .host_clk    (host_clk),
    .host_rst    (host_rst),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .host_hold   (host_hold),
    .core_hold   (core_hold),
    .usb_d       (usb_d),
    .usb_rxf_n   (usb_rxf_n),
    .usb_txe_n   (usb_txe_n),
    .usb_rd_n    (usb_rd_n),
    .usb_wr_n    (usb_wr_n),
    .usb_oe_n    (usb_oe_n),
    .usb_siwu_n  (usb_siwu_n),
    .link_strobe (link_strobe),
    .bus_req     (bus_req),
    .bus_we      (bus_we),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack),
    .bus_rdata   (bus_rdata),
    .reg_req     (bridge_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_ack     (bridge_ack),
    .reg_rdata   (bridge_rdata),
    .reset_toggle (reset_toggle),
    .reset_mask  (reset_mask),
    .reset_ack   (reset_ack),
    .exc_valid   (exc_valid),
    .exc_ready   (exc_ready),
    .exc_data    ({exc_data[1], exc_data[0]}),
    .exc_sop     (exc_sop),
    .exc_eop     (exc_eop),
    .exc_bytes   ({exc_bytes[1], exc_bytes[0]}),
    .exc_port    ({exc_port[1], exc_port[0]}),
    .exc_code    (exc_code),
    .exc_abort   (exc_abort),
    .inj_valid   (inj_valid),
    .inj_ready   (inj_ready),
    .inj_data    (inj_data),
    .inj_sop     (inj_sop),
    .inj_eop     (inj_eop),
    .inj_bytes   (inj_bytes),
    .inj_status  (inj_status),
    .inj_port    (inj_port),
    .inj_done    (inj_done),
    .inj_refused (inj_refused)
  );

  // REGISTER DECODER
  logic        global_req;
  logic        global_ack;
  logic [31:0] global_rdata;
  logic        mdio_req;
  logic        mdio_ack;
  logic [31:0] mdio_rdata;

  nf_reg_decode decode (
    .clk          (core_clk),
    .rst          (core_rst),
    .req          (bus_req),
    .we           (bus_we),
    .addr         (bus_addr),
    .wdata        (bus_wdata),
    .ack          (bus_ack),
    .rdata        (bus_rdata),
    .out_we       (reg_we),
    .out_addr     (reg_addr),
    .out_wdata    (reg_wdata),
    .global_req   (global_req),
    .global_ack   (global_ack),
    .global_rdata (global_rdata),
    .mdio_req     (mdio_req),
    .mdio_ack     (mdio_ack),
    .mdio_rdata   (mdio_rdata),
    .bridge_req   (bridge_req),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .slice_req    (reg_req),
    .slice_ack    (slice_ack),
    .slice_rdata  (slice_rdata)
  );

  // GLOBAL REGISTERS
  logic [3:0]       relay_enable;
  logic [1:0][31:0] exc_rate_packed;
  logic [11:0]      watchdog_status;
  logic             wd_toggle;
  logic [7:0]       wd_rearm;
  logic [15:0]      wd_limit;
  logic             wd_ack;

  nf_global_regs global_regs (
    .clk             (core_clk),
    .rst             (core_rst),
    .reg_req         (global_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (global_ack),
    .reg_rdata       (global_rdata),
    .core_pll_locked (core_pll_locked),
    .tx_pll_locked   (tx_pll_locked),
    .table_ready     (table_ready),
    .rx_clock_active (rx_clock_active),
    .now             (now),
    .relay_enable    (relay_enable),
    .exc_rate        (exc_rate_packed),
    .exc_rate_write  (exc_rate_load),
    .led_force       (lamp_test),
    .watchdog_status (watchdog_status),
    .wd_toggle       (wd_toggle),
    .wd_rearm        (wd_rearm),
    .wd_limit        (wd_limit),
    .wd_ack          (wd_ack)
  );

  assign exc_rate[0] = exc_rate_packed[0];
  assign exc_rate[1] = exc_rate_packed[1];

  // MDIO
  nf_mdio mdio (
    .clk          (core_clk),
    .rst          (core_rst),
    .reg_req      (mdio_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (mdio_ack),
    .reg_rdata    (mdio_rdata),
    .mdc_oe       (mdc_low),
    .mdio_oe      (mdio_low),
    .mdio_in      (mdio_in),
    .phy_reset_oe (phy_reset_hold)
  );

  // HEARTBEATS
  logic core_heartbeat;
  logic tx_heartbeat;

  nf_heartbeat core_beat (
    .clk       (core_clk),
    .heartbeat (core_heartbeat)
  );

  nf_heartbeat tx_beat (
    .clk       (tx_clk),
    .heartbeat (tx_heartbeat)
  );

  nf_heartbeat host_beat (
    .clk       (host_clk),
    .heartbeat (host_heartbeat)
  );

  // WATCHDOG
  nf_watchdog watchdog (
    .clk              (wd_clk),
    .rst              (wd_rst),
    .core_pll_locked  (core_pll_locked),
    .tx_pll_locked    (tx_pll_locked),
    .core_heartbeat   (core_heartbeat),
    .tx_heartbeat     (tx_heartbeat),
    .relay_enable     (relay_enable),
    .queue_busy       (queue_busy),
    .tx_progress      (tx_progress),
    .ingress_waiting  (ingress_waiting),
    .ingress_progress (ingress_progress),
    .cmd_toggle       (wd_toggle),
    .cmd_rearm        (wd_rearm),
    .cmd_limit        (wd_limit),
    .cmd_ack          (wd_ack),
    .relay            (relay),
    .status           (watchdog_status),
    .core_alive       (core_alive),
    .tx_alive         (tx_alive)
  );

  // HOST ACTIVITY
  // The LED stays lit for 2^22 host cycles (70 ms) after the last strobe on the link. The
  // strobe comes from the bridge's own copy of RD# and WR#, because a register in an I/O cell
  // can drive its pad alone.
  logic [21:0] activity;

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst)            activity <= '0;
    else if (link_strobe)    activity <= '1;
    else if (activity != '0) activity <= activity - 1'b1;
  end

  assign host_active = activity != '0;

endmodule
