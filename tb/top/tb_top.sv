// Top-level testbench: the chip on its pins, bus models, and the reference model as scoreboard.
`timescale 1ns/1ps
module tb_top;

  import nf_pkg::*;

  // SCOREBOARD
  import "DPI-C" function void   tb_init(input int seed, input int acl_fields);
  import "DPI-C" function void   tb_set_time(input real now);
  import "DPI-C" function void   tb_fail(input string text);
  import "DPI-C" function int    tb_error_count();
  import "DPI-C" function string tb_first_error();
  import "DPI-C" function void   tb_stream_word(input int port, input longint data, input int sop,
                                                input int eop, input int count, input int status);
  import "DPI-C" function void   tb_writer_done(input int port, input int stored,
                                                input int no_cell);
  import "DPI-C" function void   tb_slot_in(input int slice, input int unit);
  import "DPI-C" function void   tb_dispatched(input int slice, input int lookup_open);
  import "DPI-C" function void   tb_record(input int slice, input bit [255:0] meta,
                                           input bit [111:0] tcp, input bit [47:0] desc);
  import "DPI-C" function void   tb_record_end(input int slice, input int kind, input int reason);
  import "DPI-C" function void   tb_sram_reset_event(input int slice);
  import "DPI-C" function void   tb_core_reset();
  import "DPI-C" function void   tb_host_domain_reset();
  import "DPI-C" function void   tb_trace_host(input int on);
  import "DPI-C" function void   tb_reg_strobe(input int source, input int byte_addr,
                                               input int data);
  import "DPI-C" function int    tb_pending();
  import "DPI-C" function int    tb_final_check();
  import "DPI-C" function int    tb_counter_check(input int addr, input int value);
  import "DPI-C" function int unsigned tb_model_read(input int addr);
  import "DPI-C" function void   tb_model_ecc_double(input int slice, input int word_address);
  import "DPI-C" function void   tb_summary(output int sent, output int forwarded,
                                            output int exceptions);
  import "DPI-C" function int    tb_fork_tests(input string list, input int jobs,
                                               input string log_dir, input int timeout_s);
  import "DPI-C" function string tb_fork_name(input int index);

  // TRAFFIC
  import "DPI-C" function void tb_send_tcp(input int port, input longint dmac, input longint smac,
                                           input int vlan, input int sip, input int dip,
                                           input int sport, input int dport, input int flags,
                                           input int seq, input int ack, input int window,
                                           input int wscale, input int payload, input int gap);
  import "DPI-C" function void tb_send_udp(input int port, input longint dmac, input longint smac,
                                           input int vlan, input int sip, input int dip,
                                           input int sport, input int dport, input int payload,
                                           input int gap);
  import "DPI-C" function void tb_send_special(input int port, input longint dmac,
                                               input longint smac, input int kind, input int seed,
                                               input int gap);
  import "DPI-C" function void tb_send_mixed(input int port, input int count, input int seed,
                                             input int gap, input int specials);
  import "DPI-C" function int  tb_phy_busy(input int port);
  import "DPI-C" function void tb_phy_disturb(input int port, input int on);
  import "DPI-C" function void tb_tx_disturb(input int port, input int on);
  import "DPI-C" function void tb_tx_allow_abort(input int port, input int on);
  import "DPI-C" function void tb_tx_abort_planted(input int port, input int count);
  import "DPI-C" function int  tb_tx_aborted(input int port);
  import "DPI-C" function void tb_tx_optional(input int port, input int counters_void);
  import "DPI-C" function void tb_tx_reset(input int on);
  import "DPI-C" function void tb_latency_check(input int on);

  // HOST DRIVER
  import "DPI-C" function void tb_host_write(input int addr, input int data);
  import "DPI-C" function void tb_host_read(input int addr);
  import "DPI-C" function void tb_host_reset(input int mask);
  import "DPI-C" function void tb_host_raw(input int value);
  import "DPI-C" function void tb_host_inject(input int port, input int length, input longint dmac,
                                              input int seed);
  import "DPI-C" function int  tb_host_poll(output int value);
  import "DPI-C" function int  tb_host_outstanding();

  // CLASSIFIER RULES AND HASHES
  import "DPI-C" function void tb_acl_clear();
  import "DPI-C" function void tb_acl_rule(input int src_ip, input int src_len, input int dst_ip,
                                           input int dst_len, input int sport_lo,
                                           input int sport_hi, input int dport_lo,
                                           input int dport_hi, input int proto,
                                           input int proto_any, input int action);
  import "DPI-C" function int  tb_acl_compile(input int bank);
  import "DPI-C" function int  tb_acl_write_offset(input int index);
  import "DPI-C" function int  tb_acl_write_data(input int index);
  import "DPI-C" function int  tb_ct_bucket(input int way, input int word0_hi, input int word0_lo,
                                            input int word1_hi, input int word1_lo);
  import "DPI-C" function int  tb_ct_flow_bucket(input int way, input int sip, input int sport,
                                                 input int dip, input int dport, input int proto,
                                                 input int segment);
  import "DPI-C" function longint tb_ct_flow_word(input int word, input int sip, input int sport,
                                                  input int dip, input int dport, input int proto,
                                                  input int segment);

  import "DPI-C" function int  tb_flow_for_bucket(input int way, input int ip_base, input int dip,
                                                  input int dport, input int bucket,
                                                  output int sip, output int sport);
  import "DPI-C" function int  tb_walk_groups(input int count);
  import "DPI-C" function void tb_walk_key(input int group, input int role, output int sip,
                                           output int sport);
  import "DPI-C" function void tb_acl_oracle(input int on);

  // CONNECTION CASE FILES
  import "DPI-C" function int  tb_case_load(input string path);
  import "DPI-C" function void tb_case_line(input int index, output int side, output int sip,
                                            output int sport, output int dip, output int dport,
                                            output int flags, output int seq, output int ack,
                                            output int gap);

  // PINS
  logic        clk_25m;
  wire  [7:0]  rgmii_rxc;
  wire  [7:0]  rgmii_rx_ctl;
  wire  [31:0] rgmii_rxd;
  wire  [7:0]  rgmii_txc;
  wire  [7:0]  rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;
  wire  [71:0] sram_a_dq;
  wire  [19:0] sram_a_addr;
  wire         sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n;
  wire  [1:0]  sram_a_clk;
  wire  [71:0] sram_b_dq;
  wire  [19:0] sram_b_addr;
  wire         sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n;
  wire  [1:0]  sram_b_clk;
  wire         usb_clk;
  wire  [7:0]  usb_d;
  wire         usb_rxf_n, usb_txe_n;
  wire         usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [3:0]  relay;
  wire  [1:0]  mdc;
  wire  [1:0]  mdio;
  wire  [7:0]  phy_reset_n;
  wire  [7:0]  led_port_n;
  wire  [5:0]  led_status_n;

  canopy_nf dut (
    .clk_25m         (clk_25m),
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_txc       (rgmii_txc),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .rgmii_txd       (rgmii_txd),
    .sram_a_dq       (sram_a_dq),
    .sram_a_addr     (sram_a_addr),
    .sram_a_ce_n     (sram_a_ce_n),
    .sram_a_we_n     (sram_a_we_n),
    .sram_a_adv_ld_n (sram_a_adv_ld_n),
    .sram_a_oe_n     (sram_a_oe_n),
    .sram_a_clk      (sram_a_clk),
    .sram_b_dq       (sram_b_dq),
    .sram_b_addr     (sram_b_addr),
    .sram_b_ce_n     (sram_b_ce_n),
    .sram_b_we_n     (sram_b_we_n),
    .sram_b_adv_ld_n (sram_b_adv_ld_n),
    .sram_b_oe_n     (sram_b_oe_n),
    .sram_b_clk      (sram_b_clk),
    .usb_clk         (usb_clk),
    .usb_d           (usb_d),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n),
    .usb_siwu_n      (usb_siwu_n),
    .relay           (relay),
    .mdc             (mdc),
    .mdio            (mdio),
    .phy_reset_n     (phy_reset_n),
    .led_port_n      (led_port_n),
    .led_status_n    (led_status_n)
  );

  // OSCILLATOR
  real osc_ppm = 0.0;

  initial begin
    clk_25m = 1'b0;
    forever begin
      #(20.0 / (1.0 + osc_ppm * 1.0e-6));
      clk_25m = !clk_25m;
    end
  end

  // PHYS
  for (genvar p = 0; p < 8; p++) begin : phy
    rgmii_phy #(
      .PORT (p)
    ) model (
      .rxc    (rgmii_rxc[p]),
      .rx_ctl (rgmii_rx_ctl[p]),
      .rxd    (rgmii_rxd[4*p +: 4]),
      .txc    (rgmii_txc[p]),
      .tx_ctl (rgmii_tx_ctl[p]),
      .txd    (rgmii_txd[4*p +: 4])
    );
  end

  for (genvar side = 0; side < 2; side++) begin : management
    mdio_phys #(
      .SIDE (side)
    ) model (
      .mdc  (mdc[side]),
      .mdio (mdio[side])
    );
  end

  // Board pull-ups of the open-drain lines
  pullup (mdc[0]);
  pullup (mdc[1]);
  pullup (mdio[0]);
  pullup (mdio[1]);
  for (genvar p = 0; p < 8; p++) begin : reset_pullup
    pullup (phy_reset_n[p]);
  end

  // SRAMS
  // The models need the state of the FPGA's DQ drivers, which the pins alone do not show.
  wire [71:0] sram_a_drive, sram_b_drive;

  sram_pair sram_a (
    .clk        (sram_a_clk),
    .addr       (sram_a_addr),
    .ce_n       (sram_a_ce_n),
    .we_n       (sram_a_we_n),
    .adv_ld_n   (sram_a_adv_ld_n),
    .oe_n       (sram_a_oe_n),
    .fpga_drive (sram_a_drive),
    .dq         (sram_a_dq)
  );

  sram_pair sram_b (
    .clk        (sram_b_clk),
    .addr       (sram_b_addr),
    .ce_n       (sram_b_ce_n),
    .we_n       (sram_b_we_n),
    .adv_ld_n   (sram_b_adv_ld_n),
    .oe_n       (sram_b_oe_n),
    .fpga_drive (sram_b_drive),
    .dq         (sram_b_dq)
  );

  // USB BRIDGE CHIP
  usb245_fifo usb (
    .clk    (usb_clk),
    .d      (usb_d),
    .rxf_n  (usb_rxf_n),
    .txe_n  (usb_txe_n),
    .rd_n   (usb_rd_n),
    .wr_n   (usb_wr_n),
    .oe_n   (usb_oe_n),
    .siwu_n (usb_siwu_n)
  );

  // PROBES
  // Every hierarchical reference into the design is made here.
  wire              core_clk = dut.core_clk;
  wire              core_rst = dut.core_rst;
  wire [1:0]        sram_rst = dut.sram_rst;
  wire              tx_rst   = dut.tx_rst;
  wire              host_rst = dut.host_rst;
  wire [12:0]       reset_request = dut.reset_request;

  for (genvar i = 0; i < 72; i++) begin : dq_drive
    assign sram_a_drive[i] = !dut.slice_a.conn.sram_ctrl.dq_io[i].pad.T;
    assign sram_b_drive[i] = !dut.slice_b.conn.sram_ctrl.dq_io[i].pad.T;
  end

  wire              bus_req   = dut.reg_req;
  wire              bus_we    = dut.reg_we;
  wire [REG_AW-1:0] bus_addr  = dut.reg_addr;
  wire [31:0]       bus_wdata = dut.reg_wdata;

  wire [1:0][3:0]       rx_valid, rx_ready, rx_sop, rx_eop, wr_done, wr_stored, wr_no_cell;
  wire [1:0][3:0][63:0] rx_data;
  wire [1:0][3:0][2:0]  rx_bytes;
  wire [1:0][3:0][3:0]  rx_status;
  wire [1:0]            arb_valid, arb_ready, disp_valid, disp_ready, acl_valid, acl_ready;
  wire [1:0]            fwlb_valid, fwlb_ready, l2_valid, l2_ready;
  wire [1:0][255:0]     arb_meta;
  wire [1:0][111:0]     arb_tcp;
  wire [1:0][47:0]      arb_desc;
  wire [1:0]            disp_lookup_open;
  wire [1:0]            slice_bus_req, slice_bus_we;
  wire [1:0][REG_AW-1:0] slice_bus_addr;
  wire [1:0][31:0]      slice_bus_wdata;
  wire [1:0]            end_forwarded, end_to_host, end_drop;
  wire [1:0][3:0]       end_reason;

  `define TB_SLICE_PROBES(S, H) \
    assign rx_valid[S]      = H.rx_valid; \
    assign rx_ready[S]      = H.rx_ready; \
    assign rx_sop[S]        = H.rx_sop; \
    assign rx_eop[S]        = H.rx_eop; \
    assign rx_data[S]       = H.rx_data; \
    assign rx_bytes[S]      = H.rx_bytes; \
    assign rx_status[S]     = H.rx_status; \
    assign wr_done[S]       = H.buffer.done[3:0]; \
    assign wr_stored[S]     = {4{H.buffer.stored}}; \
    assign wr_no_cell[S]    = H.buffer.rx_no_cell; \
    assign arb_valid[S]     = H.arb_valid; \
    assign arb_ready[S]     = H.arb_ready; \
    assign arb_meta[S]      = H.arb_meta; \
    assign arb_tcp[S]       = H.arb_tcp; \
    assign arb_desc[S]      = H.arb_desc; \
    assign disp_valid[S]    = H.disp_valid; \
    assign disp_ready[S]    = H.disp_ready; \
    assign disp_lookup_open[S] = H.disp_desc.lookup_open; \
    assign slice_bus_req[S] = H.bus_req; \
    assign slice_bus_we[S]  = H.bus_we; \
    assign slice_bus_addr[S] = H.bus_addr; \
    assign slice_bus_wdata[S] = H.bus_wdata; \
    assign acl_valid[S]     = H.acl_valid; \
    assign acl_ready[S]     = H.acl_ready; \
    assign fwlb_valid[S]    = H.fwlb_valid; \
    assign fwlb_ready[S]    = H.fwlb_ready; \
    assign l2_valid[S]      = H.l2_valid; \
    assign l2_ready[S]      = H.l2_ready; \
    assign end_forwarded[S] = H.count_forwarded; \
    assign end_to_host[S]   = H.count_to_host; \
    assign end_drop[S]      = H.count_drop; \
    assign end_reason[S]    = H.drop_reason;

  `TB_SLICE_PROBES(0, dut.slice_a)
  `TB_SLICE_PROBES(1, dut.slice_b)
  `undef TB_SLICE_PROBES

  // BUFFER PARITY
  // A test sets parity_target to a port. The next record granted from it gets the parity bit
  // of byte 6 flipped in its first frame word, which is found in the frame's first cell by
  // its contents, so the test does not depend on the cell layout. Egress rewrites bytes 0 to
  // 5 of that word with fresh parity when it queues the frame, so a flip there never reaches
  // the transmitter.
  int parity_target = -1;
  int parity_planted = 0;

  // The buffer RAM is four banks of 2,048 words, bank = address[12:11].
  `define TB_BANK_WORD(H, Q) H.buffer.buffer.bank[Q].words[address[10:0]]
  `define TB_PARITY_FLIP(H) \
    for (int w = 0; w < 16; w++) begin \
      logic [12:0] address; \
      logic [71:0] word; \
      logic [63:0] data; \
      address = {first_cell, 4'(w)}; \
      case (address[12:11]) \
        2'd0: word = `TB_BANK_WORD(H, 0); \
        2'd1: word = `TB_BANK_WORD(H, 1); \
        2'd2: word = `TB_BANK_WORD(H, 2); \
        default: word = `TB_BANK_WORD(H, 3); \
      endcase \
      for (int b = 0; b < 8; b++) data[8*b +: 8] = word[9*b +: 8]; \
      if (data == want) begin \
        word[9*6+8] = !word[9*6+8]; \
        case (address[12:11]) \
          2'd0: `TB_BANK_WORD(H, 0) = word; \
          2'd1: `TB_BANK_WORD(H, 1) = word; \
          2'd2: `TB_BANK_WORD(H, 2) = word; \
          default: `TB_BANK_WORD(H, 3) = word; \
        endcase \
        parity_planted++; \
        return; \
      end \
    end

  function automatic void plant_parity(input int s, input logic [255:0] meta,
                                       input logic [47:0] desc);
    logic [8:0]  first_cell;
    logic [63:0] want;
    logic [47:0] dmac, smac;
    first_cell = desc[47:39];
    dmac = meta[255:208];
    smac = meta[207:160];
    for (int b = 0; b < 6; b++) want[8*b +: 8] = dmac[40 - 8*b +: 8];
    want[55:48] = smac[47:40];
    want[63:56] = smac[39:32];
    if (s == 0) begin
      `TB_PARITY_FLIP(dut.slice_a)
    end else begin
      `TB_PARITY_FLIP(dut.slice_b)
    end
    tb_fail($sformatf("parity: first frame word %016x not found in cell %0d of slice %0d", want,
                      first_cell, s));
  endfunction

  `undef TB_PARITY_FLIP
  `undef TB_BANK_WORD

  // MONITORS
  // One block, so that a register write and a record handshake in the same cycle are always
  // taken in this order: the write is placed before the records that the unit accepts from
  // this cycle on. Writes to a slice window are taken from the slice's own bus, one cycle
  // behind the chip's, because that is the cycle in which its units see them.
  longint core_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles++;
    tb_set_time($realtime);
    if (bus_req && bus_we) tb_reg_strobe(-1, int'({bus_addr, 2'b00}), int'(bus_wdata));
    for (int s = 0; s < 2; s++)
      if (slice_bus_req[s] && slice_bus_we[s])
        tb_reg_strobe(s, int'({slice_bus_addr[s], 2'b00}), int'(slice_bus_wdata[s]));
    for (int s = 0; s < 2; s++) begin
      for (int l = 0; l < 4; l++) begin
        if (rx_valid[s][l] && rx_ready[s][l])
          tb_stream_word(4 * s + l, longint'(rx_data[s][l]), int'(rx_sop[s][l]), int'(rx_eop[s][l]),
                         int'(rx_bytes[s][l]), int'(rx_status[s][l]));
      end
      for (int l = 0; l < 4; l++)
        if (wr_done[s][l])
          tb_writer_done(4 * s + l, int'(wr_stored[s][l]), int'(wr_no_cell[s][l]));
      if (end_forwarded[s] || end_to_host[s] || end_drop[s]) begin
        if (int'(end_forwarded[s]) + int'(end_to_host[s]) + int'(end_drop[s]) > 1)
          tb_fail($sformatf("slice %0d: egress ended a record in two ways at once", s));
        tb_record_end(s, end_drop[s] ? 2 : end_to_host[s] ? 1 : 0, int'(end_reason[s]));
      end
      if (arb_valid[s] && arb_ready[s]) begin
        tb_record(s, arb_meta[s], arb_tcp[s], arb_desc[s]);
        tb_slot_in(s, 0);
        if (parity_target >= 0 && int'(arb_meta[s][43:41]) == parity_target &&
            arb_meta[s][33:28] != {1'b0, CLS_INJECTED}) begin
          plant_parity(s, arb_meta[s], arb_desc[s]);
          parity_target = -1;
        end
      end
      if (disp_valid[s] && disp_ready[s]) begin
        tb_dispatched(s, int'(disp_lookup_open[s]));
        tb_slot_in(s, 1);
      end
      if (acl_valid[s] && acl_ready[s])   tb_slot_in(s, 2);
      if (fwlb_valid[s] && fwlb_ready[s]) tb_slot_in(s, 3);
      if (l2_valid[s] && l2_ready[s])     tb_slot_in(s, 4);
    end
  end

  // Optional trace of slice A's closes and SRAM writes, for debugging (+trace_conn)
  bit trace_conn = 1'b0;

  initial trace_conn = $test$plusargs("trace_conn");

  // Optional trace of the bytes on the USB link (+trace_host)
  initial tb_trace_host(int'($test$plusargs("trace_host")));

  always @(posedge core_clk)
    if (trace_conn && dut.slice_a.close_valid && dut.slice_a.close_ready)
      $display("[trace] %0.1f ns close op %0d tag %0d mask %b words %016x %016x %016x", $realtime,
               dut.slice_a.close.op, dut.slice_a.close.tag, dut.slice_a.close.mask,
               dut.slice_a.close.words[0], dut.slice_a.close.words[1], dut.slice_a.close.words[2]);

  always @(posedge sram_a_clk[0])
    if (trace_conn && sram_a.chip_model[0].stage2_valid && sram_a.chip_model[0].stage2_write &&
        sram_a.writes >= 209714)
      $display("[trace] %0.1f ns sram A write %05x %018x", $realtime,
               sram_a.chip_model[0].stage2_addr, sram_a_dq);

  always @(posedge core_rst) tb_core_reset();
  always @(host_rst) tb_host_domain_reset();
  always @(posedge tx_rst) tb_tx_reset(1);
  always @(negedge tx_rst) tb_tx_reset(0);

  // First release of every domain reset, for the power-up order
  realtime first_release [13];

  initial for (int d = 0; d < 13; d++) first_release[d] = 0.0;

  always @(negedge core_rst) if (first_release[11] == 0.0) first_release[11] = $realtime;
  always @(negedge host_rst) if (first_release[12] == 0.0) first_release[12] = $realtime;
  always @(negedge tx_rst)   if (first_release[8] == 0.0) first_release[8] = $realtime;
  always @(negedge sram_rst[0]) if (first_release[9] == 0.0) first_release[9] = $realtime;
  always @(negedge sram_rst[1]) if (first_release[10] == 0.0) first_release[10] = $realtime;
  for (genvar p = 0; p < 8; p++) begin : rx_release
    always @(negedge reset_request[p]) if (first_release[p] == 0.0) first_release[p] = $realtime;
  end
  always @(posedge sram_rst[0]) tb_sram_reset_event(0);
  always @(posedge sram_rst[1]) tb_sram_reset_event(1);

  // No transmit FIFO takes a word while the transmit domain is in reset.
  always @(posedge core_clk) begin
    if (tx_rst && |{dut.slice_a.port[0].mac.tx_ready, dut.slice_a.port[1].mac.tx_ready,
                    dut.slice_a.port[2].mac.tx_ready, dut.slice_a.port[3].mac.tx_ready,
                    dut.slice_b.port[0].mac.tx_ready, dut.slice_b.port[1].mac.tx_ready,
                    dut.slice_b.port[2].mac.tx_ready, dut.slice_b.port[3].mac.tx_ready})
      tb_fail("a transmit FIFO ready while the transmit domain is in reset");
  end

  // Control outputs must never be unknown once the watchdog domain runs.
  always @(posedge dut.wd_clk) begin
    if (!dut.wd_rst && $isunknown({relay, led_status_n, led_port_n, phy_reset_n, mdc}))
      tb_fail("unknown value on a control output");
  end

  // HOST TASKS
  int unsigned read_value;
  int          answer_timeout_us = 200;

  task automatic wait_answer(output int value);
    int status;
    realtime limit;
    limit = $realtime + answer_timeout_us * 1000.0;
    forever begin
      @(posedge usb_clk);
      status = tb_host_poll(value);
      if (status != 0) break;
      if ($realtime > limit) begin
        tb_fail($sformatf("host: no answer within %0d us", answer_timeout_us));
        finish_test(1'b1);
      end
    end
  endtask

  task automatic reg_write(input int unsigned addr, input int unsigned data);
    int value;
    tb_host_write(int'(addr), int'(data));
    wait_answer(value);
  endtask

  task automatic reg_read(input int unsigned addr, output int unsigned data);
    int value;
    tb_host_read(int'(addr));
    wait_answer(value);
    data = int'(value);
  endtask

  task automatic inject(input int port, input int length, input longint dmac, input int seed,
                        output int answer_code);
    tb_host_inject(port, length, dmac, seed);
    wait_answer(answer_code);
  endtask

  task automatic reset_domains(input int mask);
    int value;
    tb_host_reset(mask);
    wait_answer(value);
  endtask

  task automatic expect_read(input int unsigned addr, input int unsigned want, input string what);
    int unsigned got;
    reg_read(addr, got);
    if (got != want) tb_fail($sformatf("%s: %06x reads %08x, expected %08x", what, addr, got, want));
  endtask

  // CONFIGURATION
  localparam int unsigned SLICE_BASE [2] = '{32'h100000, 32'h200000};

  function automatic int unsigned class_entry(input int path, input int first_stage,
                                              input bit lookup);
    return (int'(lookup) << 8) | (first_stage << 4) | path;
  endfunction

  task automatic set_class(input int port, input int cls, input int unsigned entry);
    reg_write(SLICE_BASE[port / 4] + 4 * (32 * (port % 4) + cls), entry);
  endtask

  task automatic set_path(input int s, input int stage, input int path, input int successor);
    reg_write(SLICE_BASE[s] + 32'h10000 + 4 * (16 * stage + path), successor);
  endtask

  // Paths of the standard set-up:
  //   0  L2 switch, egress
  //   1  classifier, firewall, L2 switch, egress (with a connection lookup)
  //   2  to the host
  //   3  drop
  //   4  classifier, L2 switch, egress
  //   5  firewall, balancer, L2 switch, egress (with a connection lookup)
  task automatic standard_paths(input int s);
    set_path(s, 4, 0, 5);
    set_path(s, 1, 1, 2);
    set_path(s, 2, 1, 4);
    set_path(s, 4, 1, 5);
    set_path(s, 1, 4, 4);
    set_path(s, 4, 4, 5);
    set_path(s, 2, 5, 3);
    set_path(s, 3, 5, 4);
    set_path(s, 4, 5, 5);
  endtask

  // TCP and UDP through the firewall, ICMP, fragments and other IPv4 through the classifier,
  // IPv6 switched, ARP to the host, other EtherTypes dropped.
  task automatic standard_classes(input int port);
    set_class(port, 0, class_entry(1, 1, 1'b1));
    set_class(port, 1, class_entry(1, 1, 1'b1));
    set_class(port, 2, class_entry(4, 1, 1'b0));
    set_class(port, 3, class_entry(4, 1, 1'b0));
    set_class(port, 4, class_entry(4, 1, 1'b0));
    set_class(port, 5, class_entry(0, 4, 1'b0));
    set_class(port, 6, class_entry(2, 6, 1'b0));
    set_class(port, 7, class_entry(3, 7, 1'b0));
  endtask

  task automatic standard_setup();
    for (int s = 0; s < 2; s++) standard_paths(s);
    for (int p = 0; p < 8; p++) standard_classes(p);
    reg_write(32'h01000C, 32'h0);
    reg_write(32'h000018, 32'hF);
  endtask

  // Compiles the collected rules into bank and flips to it.
  task automatic load_acl(input int s, input int bank);
    int count;
    count = tb_acl_compile(bank);
    for (int i = 0; i < count; i++) begin
      int unsigned data;
      data = tb_acl_write_data(i);
      if (data != 0) reg_write(SLICE_BASE[s] + tb_acl_write_offset(i), data);
    end
    reg_write(SLICE_BASE[s] + 32'h2F000, bank);
  endtask

  // POWER-UP
  task automatic power_up();
    int unsigned status;
    realtime limit;
    expect_read(32'h000000, 32'h434E4601, "ID after power-up");
    limit = $realtime + 4.0e6;
    forever begin
      reg_read(32'h000008, status);
      if (status[3:2] == 2'b11) break;
      if ($realtime > limit) begin
        tb_fail($sformatf("tables not ready 4 ms after power-up, STATUS %08x", status));
        finish_test(1'b1);
      end
      #20us;
    end
  endtask

  // END OF TEST
  string test_name;
  int    drain_limit_us = 1000;
  bit    skip_counters  = 1'b0;

  task automatic wait_drain();
    realtime limit;
    limit = $realtime + drain_limit_us * 1000.0;
    while (tb_pending() != 0) begin
      #1us;
      if ($realtime > limit) begin
        tb_fail($sformatf("traffic did not drain within %0d us, %0d items outstanding",
                          drain_limit_us, tb_pending()));
        break;
      end
    end
    #3us;
  endtask

  task automatic check_counters();
    int unsigned value;
    int unsigned sum [2];
    for (int p = 0; p < 8; p++) begin
      for (int unsigned offset = 0; offset <= 32'h28; offset += 4) begin
        if (offset == 32'h1C || offset == 32'h2C) continue;
        reg_read(32'h080000 + 32'h10000 * p + offset, value);
        void'(tb_counter_check(int'(32'h080000 + 32'h10000 * p + offset), int'(value)));
      end
    end
    for (int s = 0; s < 2; s++) begin
      int unsigned records;
      sum[s] = 0;
      for (int unsigned offset = 32'h70004; offset <= 32'h70078; offset += 4) begin
        reg_read(SLICE_BASE[s] + offset, value);
        void'(tb_counter_check(int'(SLICE_BASE[s] + offset), int'(value)));
        if (offset < 32'h70040 || offset == 32'h70044 || offset == 32'h70048) sum[s] += value;
        if (offset == 32'h70040) records = value;
      end
      if (records != sum[s])
        tb_fail($sformatf("slice %0d: RECORDS %0d is not FORWARDED + TO_HOST + DROPS, %0d", s,
                          records, sum[s]));
    end
    reg_read(32'h020004, value);
    void'(tb_counter_check(32'h020004, int'(value)));
    reg_read(32'h020008, value);
    void'(tb_counter_check(32'h020008, int'(value)));
  endtask

  // A quick finish, after a hang, reports without draining or reading counters.
  bit finishing = 1'b0;

  task automatic finish_test(input bit quick = 1'b0);
    int sent, forwarded, exceptions;
    if (finishing) quick = 1'b1;
    finishing = 1'b1;
    if (!quick) begin
      wait_drain();
      if (!skip_counters) check_counters();
      void'(tb_final_check());
    end
    if (sram_a.interface_faults() != 0 || sram_b.interface_faults() != 0)
      tb_fail($sformatf("SRAM pins: A %0d contention %0d timing, B %0d contention %0d timing",
                        sram_a.contention, sram_a.timing_faults, sram_b.contention,
                        sram_b.timing_faults));
    tb_summary(sent, forwarded, exceptions);
    $display("TEST %s %s  sent %0d  transmitted %0d  exceptions %0d  errors %0d  time %0.1f us%s%s",
             test_name, tb_error_count() == 0 ? "PASS" : "FAIL", sent, forwarded, exceptions,
             tb_error_count(), $realtime / 1000.0, tb_error_count() == 0 ? "" : "  first: ",
             tb_first_error());
    if (tb_error_count() != 0) $fatal(1, "test %s failed", test_name);
    $finish;
  endtask

  // TESTS
  `include "tb_tests.svh"

  // RUN
  // +test=name runs one test. +tests=a,b,c powers up once and then forks one process per
  // test, +jobs at a time, each with its log in +logdir.
  initial begin
    int    seed;
    int    limit_us;
    int    jobs;
    int    timeout_s;
    int    index;
    string list;
    string log_dir;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 6000;
    if ($value$plusargs("case_dir=%s", list)) case_dir = list;
    tb_init(seed, 5);
    if ($value$plusargs("tests=%s", list)) begin
      if (!$value$plusargs("jobs=%d", jobs)) jobs = 2;
      if (!$value$plusargs("logdir=%s", log_dir)) log_dir = ".";
      if (!$value$plusargs("timeout_s=%d", timeout_s)) timeout_s = 900;
      power_up();
      if (tb_error_count() != 0) begin
        $display("power-up failed: %s", tb_first_error());
        $fatal(1, "power-up failed");
      end
      index = tb_fork_tests(list, jobs, log_dir, timeout_s);
      if (index < 0) $finish;
      test_name = tb_fork_name(index);
    end else begin
      if (!$value$plusargs("test=%s", test_name)) test_name = "top_smoke";
      power_up();
    end
    fork
      begin
        #(limit_us * 1us);
        tb_fail($sformatf("time limit of %0d us reached", limit_us));
        finish_test(1'b1);
      end
    join_none
    run_test(test_name);
    finish_test();
  end

endmodule
