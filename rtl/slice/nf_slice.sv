// One slice: four ports, their parsers, the packet buffer, the stage slots and the connection unit.
module nf_slice
  import nf_pkg::*;
  import nf_conn_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              sram_clk,
  input  logic              sram_rst,
  input  logic              sram_hold,       // an SRAM-domain reset is requested, core side
  input  logic              core_request,    // asynchronous, a core reset is requested
  output logic [3:0]        rx_core_hold,    // receive side of each port, its FIFO closed for a core reset
  input  logic              tx_clk,
  input  logic              tx_rst,
  input  logic              tx_hold,         // a transmit reset is requested, core side
  input  logic [3:0]        rx_rst,          // asynchronous, one per port

  input  logic [3:0]        rgmii_rxc,
  input  logic [3:0]        rgmii_rx_ctl,
  input  logic [15:0]       rgmii_rxd,
  output logic [3:0]        rgmii_txc,
  output logic [3:0]        rgmii_tx_ctl,
  output logic [15:0]       rgmii_txd,

  inout  wire  [71:0]       sram_dq,
  output logic [19:0]       sram_addr,
  output logic              sram_ce_n,
  output logic              sram_we_n,
  output logic              sram_adv_ld_n,
  output logic              sram_oe_n,
  output logic [1:0]        sram_clk_out,

  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [REG_AW-1:0] reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  input  logic [15:0]       now,
  input  logic [31:0]       exc_rate,        // EXC_RATE_A or EXC_RATE_B
  input  logic              exc_rate_load,   // pulse, the host wrote exc_rate

  output logic              exc_valid,       // frames to the host
  input  logic              exc_ready,
  output logic [63:0]       exc_data,
  output logic              exc_sop,
  output logic              exc_eop,
  output logic [2:0]        exc_bytes,
  output logic [2:0]        exc_port,
  output logic              exc_code,
  output logic              exc_abort,       // with exc_eop, a parity error hit the frame

  input  logic              inj_valid,       // frames from the host
  output logic              inj_ready,
  input  logic [63:0]       inj_data,
  input  logic              inj_sop,
  input  logic              inj_eop,
  input  logic [2:0]        inj_bytes,
  /* verilator lint_off UNUSEDSIGNAL */  // an injected frame carries only the abort bit
  input  logic [3:0]        inj_status,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]        inj_port,
  output logic              inj_done,
  output logic              inj_refused,

  output logic              table_ready,
  output logic [3:0]        link_up,
  output logic [3:0]        rx_clock_active,
  output logic [3:0]        queue_busy,
  output logic [3:0]        tx_progress,
  output logic              ingress_waiting,
  output logic              ingress_progress,
  output logic [3:0]        port_activity
);

  localparam logic [3:0] WINDOW = SLICE == 0 ? WIN_SLICE_A : WIN_SLICE_B;

  // UNIT ANSWERS
  localparam int ANSWER_MAC      = 0;        // four MAC windows
  localparam int ANSWER_DISPATCH = 4;
  localparam int ANSWER_PATHS    = 5;
  localparam int ANSWER_ACL      = 6;
  localparam int ANSWER_FWLB     = 7;
  localparam int ANSWER_L2       = 8;
  localparam int ANSWER_CONN     = 9;
  localparam int ANSWER_BUFFER   = 10;
  localparam int ANSWER_STATS    = 11;
  localparam int ANSWER_COUNTS   = 12;       // MAC counters of the four ports
  localparam int ANSWERS         = 13;

  // REGISTER BUS
  logic              bus_req;
  logic              bus_we;
  logic [REG_AW-1:0] bus_addr;
  logic [31:0]       bus_wdata;
  logic              slice_req;
  logic [7:0]        unit_req;
  logic [ANSWERS-1:0] unit_ack;
  logic [31:0]       unit_rdata [ANSWERS];

  nf_slice_regs #(
    .WINDOW (WINDOW),
    .UNITS  (ANSWERS)
  ) regs (
    .clk        (core_clk),
    .rst        (core_rst),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .bus_req    (bus_req),
    .bus_we     (bus_we),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .slice_req  (slice_req),
    .unit_req   (unit_req),
    .unit_ack   (unit_ack),
    .unit_rdata (unit_rdata)
  );

  // PORTS
  logic [3:0]       rx_valid;
  logic [3:0]       rx_ready;
  logic [3:0][63:0] rx_data;
  logic [3:0]       rx_sop;
  logic [3:0]       rx_eop;
  logic [3:0][2:0]  rx_bytes;
  logic [3:0][3:0]  rx_status;
  logic [3:0]       rx_cut;
  logic [3:0]       rx_no_cell;

  logic [3:0]       tx_valid;
  logic [3:0]       tx_ready;
  logic [3:0][63:0] tx_data;
  logic [3:0]       tx_sop;
  logic [3:0]       tx_eop;
  logic [3:0][2:0]  tx_bytes;
  logic [3:0][3:0]  tx_status;
  logic [3:0]       tx_gap_short;
  logic [3:0]       tx_enable;

  logic [3:0][15:0][10:0] count_step;
  logic [3:0]             count_read;

  for (genvar lport = 0; lport < PORTS_PER_SLICE; lport++) begin : port
    nf_mac_port #(
      .PORT (3'(PORTS_PER_SLICE * SLICE + lport))
    ) mac (
      .rgmii_rxc       (rgmii_rxc[lport]),
      .rgmii_rxd       (rgmii_rxd[4*lport +: 4]),
      .rgmii_rx_ctl    (rgmii_rx_ctl[lport]),
      .rgmii_txc       (rgmii_txc[lport]),
      .rgmii_txd       (rgmii_txd[4*lport +: 4]),
      .rgmii_tx_ctl    (rgmii_tx_ctl[lport]),
      .rx_reset        (rx_rst[lport]),
      .tx_clk          (tx_clk),
      .tx_rst          (tx_rst),
      .tx_hold         (tx_hold),
      .core_clk        (core_clk),
      .core_rst        (core_rst),
      .core_request    (core_request),
      .core_hold       (rx_core_hold[lport]),
      .rx_valid        (rx_valid[lport]),
      .rx_ready        (rx_ready[lport]),
      .rx_data         (rx_data[lport]),
      .rx_sop          (rx_sop[lport]),
      .rx_eop          (rx_eop[lport]),
      .rx_bytes        (rx_bytes[lport]),
      .rx_status       (rx_status[lport]),
      .rx_cut          (rx_cut[lport]),
      .rx_no_cell      (rx_no_cell[lport]),
      .tx_valid        (tx_valid[lport]),
      .tx_ready        (tx_ready[lport]),
      .tx_data         (tx_data[lport]),
      .tx_sop          (tx_sop[lport]),
      .tx_eop          (tx_eop[lport]),
      .tx_bytes        (tx_bytes[lport]),
      .tx_status       (tx_status[lport]),
      .tx_gap_short    (tx_gap_short[lport]),
      .tx_enable       (tx_enable[lport]),
      .link_up         (link_up[lport]),
      .rx_clock_active (rx_clock_active[lport]),
      .reg_req         (bus_req),
      .reg_we          (bus_we),
      .reg_addr        (bus_addr),
      .reg_wdata       (bus_wdata),
      .reg_ack         (unit_ack[ANSWER_MAC + lport]),
      .reg_rdata       (unit_rdata[ANSWER_MAC + lport]),
      .count_step      (count_step[lport]),
      .count_read      (count_read[lport])
    );
  end

  nf_mac_counters counters (
    .clk         (core_clk),
    .rst         (core_rst),
    .step        (count_step),
    .read_req    (count_read),
    .read_offset (bus_addr[3:0]),
    .read_ack    (unit_ack[ANSWER_COUNTS]),
    .read_data   (unit_rdata[ANSWER_COUNTS])
  );

  // ACTIVITY
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) port_activity <= '0;
    else          port_activity <= (rx_valid & rx_ready & rx_eop) | (tx_valid & tx_ready & tx_eop);
  end

  // PARSERS
  logic [3:0]       parse_valid;
  meta_t [3:0]      parse_meta;
  tcp_sb_t [3:0]    parse_tcp;
  logic [3:0][3:0]  parse_status;
  /* verilator lint_off UNUSEDSIGNAL */  // the buffer takes each stored length from its port writer
  logic [3:0][10:0] parse_length;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lport = 0; lport < PORTS_PER_SLICE; lport++) begin : parse
    nf_parser #(
      .PORT (3'(PORTS_PER_SLICE * SLICE + lport))
    ) parser (
      .clk          (core_clk),
      .rst          (core_rst),
      .rx_valid     (rx_valid[lport]),
      .rx_ready     (rx_ready[lport]),
      .rx_data      (rx_data[lport]),
      .rx_sop       (rx_sop[lport]),
      .rx_eop       (rx_eop[lport]),
      .rx_bytes     (rx_bytes[lport]),
      .rx_status    (rx_status[lport]),
      .parse_valid  (parse_valid[lport]),
      .parse_meta   (parse_meta[lport]),
      .parse_tcp    (parse_tcp[lport]),
      .parse_length (parse_length[lport]),
      .parse_status (parse_status[lport])
    );
  end

  // RECORD BUS
  logic    arb_valid, arb_ready;
  meta_t   arb_meta;
  tcp_sb_t arb_tcp;
  desc_t   arb_desc;
  logic    disp_valid, disp_ready;
  meta_t   disp_meta;
  tcp_sb_t disp_tcp;
  desc_t   disp_desc;
  logic    acl_valid, acl_ready;
  meta_t   acl_meta;
  tcp_sb_t acl_tcp;
  desc_t   acl_desc;
  logic    fwlb_valid, fwlb_ready;
  meta_t   fwlb_meta;
  tcp_sb_t fwlb_tcp;
  desc_t   fwlb_desc;
  logic    l2_valid, l2_ready;
  meta_t   l2_meta;
  tcp_sb_t l2_tcp;
  desc_t   l2_desc;

  // PACKET BUFFER, ARBITER AND EGRESS
  logic       count_record;
  logic       count_injected;
  logic       count_forwarded;
  logic       count_to_host;
  logic       count_drop;
  logic [3:0] drop_reason;
  logic       count_no_cell;
  logic       inj_accepted;
  /* verilator lint_off UNUSEDSIGNAL */  // the exception FIFO counts the bytes itself
  logic [10:0] exc_length;
  /* verilator lint_on UNUSEDSIGNAL */

  nf_buffer_unit buffer (
    .clk              (core_clk),
    .rst              (core_rst),
    .now              (now),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .rx_data          (rx_data),
    .rx_sop           (rx_sop),
    .rx_eop           (rx_eop),
    .rx_bytes         (rx_bytes),
    .rx_cut           (rx_cut),
    .rx_no_cell       (rx_no_cell),
    .parse_valid      (parse_valid),
    .parse_meta       (parse_meta),
    .parse_tcp        (parse_tcp),
    .parse_status     (parse_status),
    .inj_valid        (inj_valid),
    .inj_ready        (inj_ready),
    .inj_data         (inj_data),
    .inj_sop          (inj_sop),
    .inj_eop          (inj_eop),
    .inj_cut          (inj_status[nf_pkg::RXS_ABORT]),
    .inj_bytes        (inj_bytes),
    .inj_port         (inj_port),
    .inj_answer       (inj_done),
    .inj_accepted     (inj_accepted),
    .rec_out_valid    (arb_valid),
    .rec_out_ready    (arb_ready),
    .rec_out_meta     (arb_meta),
    .rec_out_tcp      (arb_tcp),
    .rec_out_desc     (arb_desc),
    .rec_in_valid     (l2_valid),
    .rec_in_ready     (l2_ready),
    .rec_in_meta      (l2_meta),
    .rec_in_tcp       (l2_tcp),
    .rec_in_desc      (l2_desc),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .tx_data          (tx_data),
    .tx_sop           (tx_sop),
    .tx_eop           (tx_eop),
    .tx_bytes         (tx_bytes),
    .tx_status        (tx_status),
    .tx_gap_short     (tx_gap_short),
    .link_up          (link_up),
    .tx_enable        (tx_enable),
    .host_valid       (exc_valid),
    .host_ready       (exc_ready),
    .host_data        (exc_data),
    .host_sop         (exc_sop),
    .host_eop         (exc_eop),
    .host_bytes       (exc_bytes),
    .host_abort       (exc_abort),
    .host_port        (exc_port),
    .host_code        (exc_code),
    .host_length      (exc_length),
    .exc_rate         (exc_rate),
    .exc_rate_load    (exc_rate_load),
    .reg_req          (slice_req),
    .reg_we           (bus_we),
    .reg_addr         (bus_addr),
    .reg_wdata        (bus_wdata),
    .reg_ack          (unit_ack[ANSWER_BUFFER]),
    .reg_rdata        (unit_rdata[ANSWER_BUFFER]),
    .count_record     (count_record),
    .count_injected   (count_injected),
    .count_forwarded  (count_forwarded),
    .count_to_host    (count_to_host),
    .count_drop       (count_drop),
    .drop_reason      (drop_reason),
    .count_no_cell    (count_no_cell),
    .queue_busy       (queue_busy),
    .tx_progress      (tx_progress),
    .ingress_waiting  (ingress_waiting),
    .ingress_progress (ingress_progress)
  );

  assign inj_refused = inj_done && !inj_accepted;

  // PATH DISPATCHER
  logic       lookup_valid;
  logic       lookup_ready;
  ct_lookup_t lookup;
  logic [5:0] lookup_server;
  logic [3:0] lookup_tag;
  logic       table_reset;
  logic [2:0] successor [4][NUM_PATHS];

  nf_dispatcher #(
    .SLICE (SLICE)
  ) dispatcher (
    .clk           (core_clk),
    .rst           (core_rst),
    .rec_in_valid  (arb_valid),
    .rec_in_ready  (arb_ready),
    .rec_in_meta   (arb_meta),
    .rec_in_tcp    (arb_tcp),
    .rec_in_desc   (arb_desc),
    .rec_out_valid (disp_valid),
    .rec_out_ready (disp_ready),
    .rec_out_meta  (disp_meta),
    .rec_out_tcp   (disp_tcp),
    .rec_out_desc  (disp_desc),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup        (lookup),
    .lookup_server (lookup_server),
    .lookup_tag    (lookup_tag),
    .table_ready   (table_ready),
    .table_reset   (table_reset),
    .reg_req       (slice_req),
    .reg_we        (bus_we),
    .reg_addr      (bus_addr),
    .reg_wdata     (bus_wdata),
    .reg_ack       (unit_ack[ANSWER_DISPATCH]),
    .reg_rdata     (unit_rdata[ANSWER_DISPATCH])
  );

  nf_path_tables paths (
    .clk       (core_clk),
    .rst       (core_rst),
    .successor (successor),
    .reg_req   (unit_req[SWIN_PATHS[2:0]]),
    .reg_we    (bus_we),
    .reg_addr  (bus_addr),
    .reg_wdata (bus_wdata),
    .reg_ack   (unit_ack[ANSWER_PATHS]),
    .reg_rdata (unit_rdata[ANSWER_PATHS])
  );

  // ACL CLASSIFIER
  logic acl_match;

  nf_acl #(
    .FIELDS (5)
  ) acl (
    .clk           (core_clk),
    .rst           (core_rst),
    .rec_in_valid  (disp_valid),
    .rec_in_ready  (disp_ready),
    .rec_in_meta   (disp_meta),
    .rec_in_tcp    (disp_tcp),
    .rec_in_desc   (disp_desc),
    .rec_out_valid (acl_valid),
    .rec_out_ready (acl_ready),
    .rec_out_meta  (acl_meta),
    .rec_out_tcp   (acl_tcp),
    .rec_out_desc  (acl_desc),
    .reg_req       (slice_req),
    .reg_we        (bus_we),
    .reg_addr      (bus_addr),
    .reg_wdata     (bus_wdata),
    .reg_ack       (unit_ack[ANSWER_ACL]),
    .reg_rdata     (unit_rdata[ANSWER_ACL]),
    .acl_match     (acl_match)
  );

  // FIREWALL AND BALANCER
  logic      ct_hit;
  logic      resp_valid;
  logic      resp_ready;
  ct_resp_t  resp;
  logic      close_valid;
  logic      close_ready;
  ct_close_t close;

  nf_fwlb #(
    .SLICE (SLICE)
  ) fwlb (
    .clk           (core_clk),
    .rst           (core_rst),
    .rec_in_valid  (acl_valid),
    .rec_in_ready  (acl_ready),
    .rec_in_meta   (acl_meta),
    .rec_in_tcp    (acl_tcp),
    .rec_in_desc   (acl_desc),
    .rec_out_valid (fwlb_valid),
    .rec_out_ready (fwlb_ready),
    .rec_out_meta  (fwlb_meta),
    .rec_out_tcp   (fwlb_tcp),
    .rec_out_desc  (fwlb_desc),
    .successor_fw  (successor[STAGE_FW - 1]),
    .successor_lb  (successor[STAGE_LB - 1]),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup        (lookup),
    .lookup_server (lookup_server),
    .resp_valid    (resp_valid),
    .resp_ready    (resp_ready),
    .resp          (resp),
    .close_valid   (close_valid),
    .close_ready   (close_ready),
    .close         (close),
    .table_reset   (table_reset),
    .reg_req       (unit_req[SWIN_FWLB[2:0]]),
    .reg_we        (bus_we),
    .reg_addr      (bus_addr),
    .reg_wdata     (bus_wdata),
    .reg_ack       (unit_ack[ANSWER_FWLB]),
    .reg_rdata     (unit_rdata[ANSWER_FWLB]),
    .ct_hit        (ct_hit)
  );

  // CONNECTION UNIT
  ct_stat_t conn_stat;

  nf_conn_unit conn (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .sram_clk      (sram_clk),
    .sram_rst      (sram_rst),
    .sram_hold     (sram_hold),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup        (lookup),
    .lookup_tag    (lookup_tag),
    .resp_valid    (resp_valid),
    .resp_ready    (resp_ready),
    .resp          (resp),
    .close_valid   (close_valid),
    .close_ready   (close_ready),
    .close         (close),
    .table_reset   (table_reset),
    .table_ready   (table_ready),
    .reg_req       (unit_req[SWIN_CONN[2:0]]),
    .reg_we        (bus_we),
    .reg_addr      (bus_addr[13:0]),
    .reg_wdata     (bus_wdata),
    .reg_ack       (unit_ack[ANSWER_CONN]),
    .reg_rdata     (unit_rdata[ANSWER_CONN]),
    .stat_inc      (conn_stat),
    .sram_dq       (sram_dq),
    .sram_addr     (sram_addr),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld_n (sram_adv_ld_n),
    .sram_oe_n     (sram_oe_n),
    .sram_clk_out  (sram_clk_out)
  );

  // L2 SWITCH
  logic l2_learned;

  nf_l2 #(
    .SLICE (SLICE)
  ) l2 (
    .clk           (core_clk),
    .rst           (core_rst),
    .rec_in_valid  (fwlb_valid),
    .rec_in_ready  (fwlb_ready),
    .rec_in_meta   (fwlb_meta),
    .rec_in_tcp    (fwlb_tcp),
    .rec_in_desc   (fwlb_desc),
    .rec_out_valid (l2_valid),
    .rec_out_ready (l2_ready),
    .rec_out_meta  (l2_meta),
    .rec_out_tcp   (l2_tcp),
    .rec_out_desc  (l2_desc),
    .successor     (successor[STAGE_L2 - 1]),
    .learned       (l2_learned),
    .reg_req       (unit_req[SWIN_L2[2:0]]),
    .reg_we        (bus_we),
    .reg_addr      (bus_addr),
    .reg_wdata     (bus_wdata),
    .reg_ack       (unit_ack[ANSWER_L2]),
    .reg_rdata     (unit_rdata[ANSWER_L2])
  );

  // SLICE STATISTICS
  logic       end_valid;
  logic [1:0] end_kind;
  ct_stat_t   ct_stat;

  // The engine's hit flag is speculative, and an insert lost to an SRAM-domain reset is never
  // placed. The hits and inserts that the reference model counts follow record order, so they
  // come from the firewall and balancer's answers and closing commands.
  always_comb begin
    ct_stat         = conn_stat;
    ct_stat.hits    = {1'b0, ct_hit};
    ct_stat.inserts = {1'b0, close_valid && close_ready && close.op == nf_conn_pkg::CLOSE_INSERT};
  end

  assign end_valid = count_forwarded || count_to_host || count_drop;
  assign end_kind  = count_drop ? 2'd2 : {1'b0, count_to_host};

  nf_slice_stats stats (
    .clk          (core_clk),
    .rst          (core_rst),
    .end_valid    (end_valid),
    .end_kind     (end_kind),
    .end_reason   (drop_reason),
    .record       (count_record),
    .injected     (count_injected),
    .conn_stat    (ct_stat),
    .l2_learned   (l2_learned),
    .acl_match    (acl_match),
    .no_cell      (count_no_cell),
    .reg_req      (unit_req[SWIN_STATS[2:0]]),
    .reg_we       (bus_we),
    .reg_addr     (bus_addr),
    .reg_wdata    (bus_wdata),
    .reg_ack      (unit_ack[ANSWER_STATS]),
    .reg_rdata    (unit_rdata[ANSWER_STATS])
  );

endmodule
