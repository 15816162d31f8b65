// Chip top of the eight-port inline firewall and load balancer.
module canopy_nf (
  input  logic        clk_25m,

  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,

  inout  wire  [71:0] sram_a_dq,
  output logic [19:0] sram_a_addr,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_adv_ld_n,
  output logic        sram_a_oe_n,
  output logic [1:0]  sram_a_clk,

  inout  wire  [71:0] sram_b_dq,
  output logic [19:0] sram_b_addr,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_adv_ld_n,
  output logic        sram_b_oe_n,
  output logic [1:0]  sram_b_clk,

  input  logic        usb_clk,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic [3:0]  relay,
  output wire  [1:0]  mdc,
  inout  wire  [1:0]  mdio,
  output wire  [7:0]  phy_reset_n,
  output logic [7:0]  led_port_n,
  output logic [5:0]  led_status_n
);

  import nf_pkg::*;

  // CLOCKS
  logic core_clk;
  logic sram_clk;
  logic tx_clk;
  logic wd_clk;
  logic host_clk;
  logic core_pll_locked;
  logic tx_pll_locked;

  assign host_clk = usb_clk;

  nf_clocks clocks (
    .clk_25m         (clk_25m),
    .core_clk        (core_clk),
    .sram_clk        (sram_clk),
    .tx_clk          (tx_clk),
    .wd_clk          (wd_clk),
    .core_pll_locked (core_pll_locked),
    .tx_pll_locked   (tx_pll_locked)
  );

  // RESETS
  logic        wd_rst;
  /* verilator lint_off UNUSEDSIGNAL */  // bits 12, 10:8 reach their domains through the controller's own synchronizers
  logic [12:0] reset_request;               // [7:0] receive domains, [11] core, asynchronous
  /* verilator lint_on UNUSEDSIGNAL */
  logic        tx_rst;
  logic        tx_rst_local;
  logic        tx_hold;
  logic [1:0]  sram_rst;
  logic [1:0]  sram_hold;
  logic        host_hold;
  logic        core_hold;
  logic [7:0]  rx_core_hold;
  logic        core_rst;
  logic        core_rst_local;
  logic        host_rst;
  logic [7:0]  rx_clock_active;
  logic        core_alive;
  logic        tx_alive;
  logic        host_heartbeat;
  logic        reset_toggle;
  logic [12:0] reset_mask;
  logic        reset_ack;

  // Every crossing flushes both of its ends through its own reset handshake, so no domain
  // waits on a neighbour to be released. A reset asserts only once the neighbours that write
  // into its domain hold their ports closed.
  nf_reset_ctrl reset_ctrl (
    .clk             (wd_clk),
    .wd_rst          (wd_rst),
    .core_pll_locked (core_pll_locked),
    .tx_pll_locked   (tx_pll_locked),
    .core_alive      (core_alive),
    .tx_alive        (tx_alive),
    .host_heartbeat  (host_heartbeat),
    .rx_clock_active (rx_clock_active),
    .domain_flushed  ('1),
    .cmd_toggle      (reset_toggle),
    .cmd_mask        (reset_mask),
    .cmd_ack         (reset_ack),
    .reset_request   (reset_request),
    .core_clk        (core_clk),
    .host_clk        (host_clk),
    .tx_clk          (tx_clk),
    .sram_clk        (sram_clk),
    .core_rst        (core_rst_local),
    .host_rst        (host_rst),
    .tx_rst          (tx_rst_local),
    .tx_hold         (tx_hold),
    .sram_rst        (sram_rst),
    .sram_hold       (sram_hold),
    .host_hold       (host_hold),
    .core_hold       (core_hold),
    .rx_core_hold    (rx_core_hold)
  );

  // RESET BUFFERS
  // core_rst reaches about 19,000 flip-flops and tx_rst about 3,300, so both go onto spare
  // primary clock lines to keep them out of the general routing.
  DCCA core_rst_buffer (
    .CLKI (core_rst_local),
    .CE   (1'b1),
    .CLKO (core_rst)
  );

  DCCA tx_rst_buffer (
    .CLKI (tx_rst_local),
    .CE   (1'b1),
    .CLKO (tx_rst)
  );

  // HOST BLOCK
  logic              reg_req;
  logic              reg_we;
  logic [REG_AW-1:0] reg_addr;
  logic [31:0]       reg_wdata;
  logic [1:0]        slice_ack;
  logic [31:0]       slice_rdata [2];
  logic [15:0]       now;
  logic [31:0]       exc_rate [2];
  logic [1:0]        exc_rate_load;

  logic [1:0]        exc_valid;
  logic [1:0]        exc_ready;
  logic [63:0]       exc_data [2];
  logic [1:0]        exc_sop;
  logic [1:0]        exc_eop;
  logic [2:0]        exc_bytes [2];
  logic [2:0]        exc_port [2];
  logic [1:0]        exc_code;
  logic [1:0]        exc_abort;

  logic [1:0]        inj_valid;
  logic [1:0]        inj_ready;
  logic [63:0]       inj_data;
  logic              inj_sop;
  logic              inj_eop;
  logic [2:0]        inj_bytes;
  logic [3:0]        inj_status;
  logic [2:0]        inj_port;
  logic [1:0]        inj_done;
  logic [1:0]        inj_refused;

  logic [1:0]        table_ready;
  logic [7:0]        link_up;
  logic [7:0]        queue_busy;
  logic [7:0]        tx_progress;
  logic [1:0]        ingress_waiting;
  logic [1:0]        ingress_progress;
  logic [7:0]        port_activity;

  logic [1:0]        mdc_low;
  logic [1:0]        mdio_low;
  logic [1:0]        mdio_in;
  logic [7:0]        phy_reset_hold;
  logic              lamp_test;
  logic              host_active;

  nf_host host (
    .host_clk         (host_clk),
    .host_rst         (host_rst),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .host_hold        (host_hold),
    .core_hold        (core_hold),
    .wd_clk           (wd_clk),
    .wd_rst           (wd_rst),
    .tx_clk           (tx_clk),

    .usb_d            (usb_d),
    .usb_rxf_n        (usb_rxf_n),
    .usb_txe_n        (usb_txe_n),
    .usb_rd_n         (usb_rd_n),
    .usb_wr_n         (usb_wr_n),
    .usb_oe_n         (usb_oe_n),
    .usb_siwu_n       (usb_siwu_n),

    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .slice_ack        (slice_ack),
    .slice_rdata      (slice_rdata),
    .now              (now),
    .exc_rate         (exc_rate),
    .exc_rate_load    (exc_rate_load),

    .exc_valid        (exc_valid),
    .exc_ready        (exc_ready),
    .exc_data         (exc_data),
    .exc_sop          (exc_sop),
    .exc_eop          (exc_eop),
    .exc_bytes        (exc_bytes),
    .exc_port         (exc_port),
    .exc_code         (exc_code),
    .exc_abort        (exc_abort),

    .inj_valid        (inj_valid),
    .inj_ready        (inj_ready),
    .inj_data         (inj_data),
    .inj_sop          (inj_sop),
    .inj_eop          (inj_eop),
    .inj_bytes        (inj_bytes),
    .inj_status       (inj_status),
    .inj_port         (inj_port),
    .inj_done         (inj_done),
    .inj_refused      (inj_refused),

    .core_pll_locked  (core_pll_locked),
    .tx_pll_locked    (tx_pll_locked),
    .table_ready      (table_ready),
    .rx_clock_active  (rx_clock_active),
    .queue_busy       (queue_busy),
    .tx_progress      (tx_progress),
    .ingress_waiting  (ingress_waiting),
    .ingress_progress (ingress_progress),

    .reset_toggle     (reset_toggle),
    .reset_mask       (reset_mask),
    .reset_ack        (reset_ack),
    .host_heartbeat   (host_heartbeat),
    .core_alive       (core_alive),
    .tx_alive         (tx_alive),

    .relay            (relay),
    .mdc_low          (mdc_low),
    .mdio_low         (mdio_low),
    .mdio_in          (mdio_in),
    .phy_reset_hold   (phy_reset_hold),
    .lamp_test        (lamp_test),
    .host_active      (host_active)
  );

  // SLICES
  // Slice A serves ports 0 to 3 and SRAM A, slice B ports 4 to 7 and SRAM B.
  nf_slice #(
    .SLICE (0)
  ) slice_a (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .sram_clk         (sram_clk),
    .sram_rst         (sram_rst[0]),
    .sram_hold        (sram_hold[0]),
    .core_request     (reset_request[11]),
    .rx_core_hold     (rx_core_hold[3:0]),
    .tx_clk           (tx_clk),
    .tx_rst           (tx_rst),
    .tx_hold          (tx_hold),
    .rx_rst           (reset_request[3:0]),

    .rgmii_rxc        (rgmii_rxc[3:0]),
    .rgmii_rx_ctl     (rgmii_rx_ctl[3:0]),
    .rgmii_rxd        (rgmii_rxd[15:0]),
    .rgmii_txc        (rgmii_txc[3:0]),
    .rgmii_tx_ctl     (rgmii_tx_ctl[3:0]),
    .rgmii_txd        (rgmii_txd[15:0]),

    .sram_dq          (sram_a_dq),
    .sram_addr        (sram_a_addr),
    .sram_ce_n        (sram_a_ce_n),
    .sram_we_n        (sram_a_we_n),
    .sram_adv_ld_n    (sram_a_adv_ld_n),
    .sram_oe_n        (sram_a_oe_n),
    .sram_clk_out     (sram_a_clk),

    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (slice_ack[0]),
    .reg_rdata        (slice_rdata[0]),
    .now              (now),
    .exc_rate         (exc_rate[0]),
    .exc_rate_load    (exc_rate_load[0]),

    .exc_valid        (exc_valid[0]),
    .exc_ready        (exc_ready[0]),
    .exc_data         (exc_data[0]),
    .exc_sop          (exc_sop[0]),
    .exc_eop          (exc_eop[0]),
    .exc_bytes        (exc_bytes[0]),
    .exc_port         (exc_port[0]),
    .exc_code         (exc_code[0]),
    .exc_abort        (exc_abort[0]),

    .inj_valid        (inj_valid[0]),
    .inj_ready        (inj_ready[0]),
    .inj_data         (inj_data),
    .inj_sop          (inj_sop),
    .inj_eop          (inj_eop),
    .inj_bytes        (inj_bytes),
    .inj_status       (inj_status),
    .inj_port         (inj_port),
    .inj_done         (inj_done[0]),
    .inj_refused      (inj_refused[0]),

    .table_ready      (table_ready[0]),
    .link_up          (link_up[3:0]),
    .rx_clock_active  (rx_clock_active[3:0]),
    .queue_busy       (queue_busy[3:0]),
    .tx_progress      (tx_progress[3:0]),
    .ingress_waiting  (ingress_waiting[0]),
    .ingress_progress (ingress_progress[0]),
    .port_activity    (port_activity[3:0])
  );

  nf_slice #(
    .SLICE (1)
  ) slice_b (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .sram_clk         (sram_clk),
    .sram_rst         (sram_rst[1]),
    .sram_hold        (sram_hold[1]),
    .core_request     (reset_request[11]),
    .rx_core_hold     (rx_core_hold[7:4]),
    .tx_clk           (tx_clk),
    .tx_rst           (tx_rst),
    .tx_hold          (tx_hold),
    .rx_rst           (reset_request[7:4]),

    .rgmii_rxc        (rgmii_rxc[7:4]),
    .rgmii_rx_ctl     (rgmii_rx_ctl[7:4]),
    .rgmii_rxd        (rgmii_rxd[31:16]),
    .rgmii_txc        (rgmii_txc[7:4]),
    .rgmii_tx_ctl     (rgmii_tx_ctl[7:4]),
    .rgmii_txd        (rgmii_txd[31:16]),

    .sram_dq          (sram_b_dq),
    .sram_addr        (sram_b_addr),
    .sram_ce_n        (sram_b_ce_n),
    .sram_we_n        (sram_b_we_n),
    .sram_adv_ld_n    (sram_b_adv_ld_n),
    .sram_oe_n        (sram_b_oe_n),
    .sram_clk_out     (sram_b_clk),

    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (slice_ack[1]),
    .reg_rdata        (slice_rdata[1]),
    .now              (now),
    .exc_rate         (exc_rate[1]),
    .exc_rate_load    (exc_rate_load[1]),

    .exc_valid        (exc_valid[1]),
    .exc_ready        (exc_ready[1]),
    .exc_data         (exc_data[1]),
    .exc_sop          (exc_sop[1]),
    .exc_eop          (exc_eop[1]),
    .exc_bytes        (exc_bytes[1]),
    .exc_port         (exc_port[1]),
    .exc_code         (exc_code[1]),
    .exc_abort        (exc_abort[1]),

    .inj_valid        (inj_valid[1]),
    .inj_ready        (inj_ready[1]),
    .inj_data         (inj_data),
    .inj_sop          (inj_sop),
    .inj_eop          (inj_eop),
    .inj_bytes        (inj_bytes),
    .inj_status       (inj_status),
    .inj_port         (inj_port),
    .inj_done         (inj_done[1]),
    .inj_refused      (inj_refused[1]),

    .table_ready      (table_ready[1]),
    .link_up          (link_up[7:4]),
    .rx_clock_active  (rx_clock_active[7:4]),
    .queue_busy       (queue_busy[7:4]),
    .tx_progress      (tx_progress[7:4]),
    .ingress_waiting  (ingress_waiting[1]),
    .ingress_progress (ingress_progress[1]),
    .port_activity    (port_activity[7:4])
  );

  // MDIO AND PHY RESETS
  // Open drain: a line is pulled low or released to the board's 2.5 V pull-up.
  for (genvar side = 0; side < 2; side++) begin : mdio_side
    assign mdc[side]  = mdc_low[side]  ? 1'b0 : 1'bz;
    assign mdio[side] = mdio_low[side] ? 1'b0 : 1'bz;
  end

  assign mdio_in = mdio;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : phy_reset
    assign phy_reset_n[port] = phy_reset_hold[port] ? 1'b0 : 1'bz;
  end

  // LEDS
  nf_port_leds port_leds (
    .clk       (core_clk),
    .rst       (core_rst),
    .link_up   (link_up),
    .activity  (port_activity),
    .lamp_test (lamp_test),
    .led_n     (led_port_n)
  );

  // The status LEDs follow levels from several domains and need no synchronizer.
  assign led_status_n = ~({host_active, core_pll_locked && tx_pll_locked, relay} | {6{lamp_test}});

endmodule
