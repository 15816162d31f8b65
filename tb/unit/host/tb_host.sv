// Unit testbench of the host unit, driven through the USB FIFO pins.
`timescale 1ns/1ps
module tb_host;
  import nf_pkg::*;
  import nf_conn_pkg::ct_stat_t;

  // CLOCKS
  // Each clock can be stopped to model a lost PLL output or bridge clock.
  logic host_clk = 1'b0;
  logic core_clk = 1'b0;
  logic wd_clk   = 1'b0;
  logic tx_clk   = 1'b0;
  logic sram_clk = 1'b0;
  bit   host_run = 1'b1;
  bit   core_run = 1'b1;
  bit   tx_run   = 1'b1;

  localparam real WD_PERIOD = 413.2;      // 2.42 MHz

  always #8.333 if (host_run) host_clk = !host_clk; else host_clk = 1'b0;
  always #5.0   if (core_run) core_clk = !core_clk; else core_clk = 1'b0;
  always #4.0   if (tx_run)   tx_clk   = !tx_clk;   else tx_clk   = 1'b0;
  always #3.75  sram_clk = !sram_clk;
  always #(WD_PERIOD / 2) wd_clk = !wd_clk;

  logic core_pll_locked = 1'b0;
  logic tx_pll_locked   = 1'b0;

  // FAILURES
  int failures = 0;

  function automatic void fail(input string message);
    $display("FAIL [%0t] %s", $time, message);
    failures++;
    if (failures >= 20) $fatal(1, "tb_host: FAIL (too many failures)");
  endfunction

  function automatic void pass(input string message);
    $display("ok   [%0t] %s", $time, message);
  endfunction

  // RESET CONTROLLER
  logic        wd_rst;
  logic        core_rst;
  logic        host_rst;
  logic        tx_rst;
  logic [1:0]  sram_rst;
  logic        host_hold;
  logic        core_hold;
  logic [12:0] reset_request;
  logic        core_alive;
  logic        tx_alive;
  logic        host_heartbeat;
  logic        reset_toggle;
  logic        reset_ack;
  logic [12:0] reset_mask;
  logic [7:0]  rx_clock_active = 8'hFF;
  logic [7:0]  rx_core_hold    = 8'hFF;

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
    .core_rst        (core_rst),
    .host_rst        (host_rst),
    .tx_rst          (tx_rst),
    .tx_hold         (),
    .sram_rst        (sram_rst),
    .sram_hold       (),
    .host_hold       (host_hold),
    .core_hold       (core_hold),
    .rx_core_hold    (rx_core_hold)
  );

  // Neither FIFO between the core and the bridge takes a transfer while its far side is in reset.
  always @(posedge core_clk) begin
    if (host_rst && dut.bridge.exception_fifo.wr_valid && dut.bridge.exception_fifo.wr_ready)
      fail("the exception FIFO took a word while the host domain is in reset");
  end

  always @(posedge host_clk) begin
    if (core_rst && dut.bridge.inject_fifo.write)
      fail("the injection FIFO took an entry while the core domain is in reset");
  end

  // HOST UNIT
  wire  [7:0]        usb_d;
  logic              usb_rxf_n;
  logic              usb_txe_n;
  logic              usb_rd_n;
  logic              usb_wr_n;
  logic              usb_oe_n;
  logic              usb_siwu_n;
  logic              reg_req;
  logic              reg_we;
  logic [REG_AW-1:0] reg_addr;
  logic [31:0]       reg_wdata;
  logic [1:0]        slice_ack;
  logic [31:0]       slice_rdata [2];
  logic [15:0]       now;
  logic [31:0]       exc_rate [2];
  logic [1:0]        exc_rate_load;
  logic [1:0]        exc_valid = '0;
  logic [1:0]        exc_ready;
  logic [63:0]       exc_data [2];
  logic [1:0]        exc_sop = '0;
  logic [1:0]        exc_eop = '0;
  logic [2:0]        exc_bytes [2];
  logic [2:0]        exc_port [2];
  logic [1:0]        exc_code = '0;
  logic [1:0]        exc_abort = '0;
  logic [1:0]        abort_next = '0;     // the next frame of that slice ends aborted
  logic [1:0]        inj_valid;
  logic [1:0]        inj_ready = 2'b11;
  logic [63:0]       inj_data;
  logic              inj_sop;
  logic              inj_eop;
  logic [2:0]        inj_bytes;
  logic [3:0]        inj_status;
  logic [2:0]        inj_port;
  logic [1:0]        inj_done = '0;
  logic [1:0]        inj_refused = '0;
  logic [1:0]        table_ready = 2'b11;
  logic [7:0]        queue_busy = '0;
  logic [7:0]        tx_progress = '0;
  logic [1:0]        ingress_waiting = '0;
  logic [1:0]        ingress_progress = '0;
  logic [3:0]        relay;
  logic [1:0]        mdc_low;
  logic [1:0]        mdio_low;
  logic [1:0]        mdio_in;
  logic [7:0]        phy_reset_hold;
  logic              lamp_test;
  logic              host_active;

  nf_host dut (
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

  // SLICE REGISTER STUBS
  // Each slice answers its MAC and slice windows four cycles after the request with the
  // slice number and word address, except the statistics window, which goes to a real
  // nf_slice_stats, and one silent address that tests the decoder's time-out.
  localparam logic [23:0] SILENT_ADDRESS = 24'h1500F0;

  logic [1:0]        stats_req;
  logic [1:0]        stats_ack;
  logic [31:0]       stats_rdata [2];
  logic [1:0]        stub_ack = '0;
  logic [31:0]       stub_rdata [2];
  int                stub_delay [2] = '{0, 0};
  logic [REG_AW-1:0] stub_addr [2];

  logic [1:0]        end_valid = '0;
  logic [1:0]        end_kind [2];
  logic [3:0]        end_reason [2];
  logic [1:0]        ev_record = '0;
  logic [1:0]        ev_injected = '0;
  ct_stat_t          conn_stat [2];
  logic [1:0]        ev_l2 = '0;
  logic [1:0]        ev_acl = '0;
  logic [1:0]        ev_no_cell = '0;

  for (genvar k = 0; k < 2; k++) begin : slice
    logic owns;
    logic silent;

    assign owns   = reg_addr[21:18] == 4'(k + 1) || (reg_addr[21:17] == 5'b00001 && reg_addr[16] == k);
    assign silent = reg_addr == REG_AW'(SILENT_ADDRESS >> 2);

    assign stats_req[k] = reg_req && reg_addr[21:18] == 4'(k + 1) && reg_addr[17:14] == SWIN_STATS;

    always_ff @(posedge core_clk) begin
      stub_ack[k] <= 1'b0;
      if (reg_req && owns && !stats_req[k] && !silent) begin
        stub_delay[k] <= 4;
        stub_addr[k]  <= reg_addr;
      end else if (stub_delay[k] > 1) begin
        stub_delay[k] <= stub_delay[k] - 1;
      end else if (stub_delay[k] == 1) begin
        stub_delay[k]  <= 0;
        stub_ack[k]    <= 1'b1;
        stub_rdata[k]  <= {k[1:0], 8'h00, stub_addr[k]};
      end
    end

    nf_slice_stats stats (
      .clk        (core_clk),
      .rst        (core_rst),
      .end_valid  (end_valid[k]),
      .end_kind   (end_kind[k]),
      .end_reason (end_reason[k]),
      .record     (ev_record[k]),
      .injected   (ev_injected[k]),
      .conn_stat  (conn_stat[k]),
      .l2_learned (ev_l2[k]),
      .acl_match  (ev_acl[k]),
      .no_cell    (ev_no_cell[k]),
      .reg_req    (stats_req[k]),
      .reg_we     (reg_we),
      .reg_addr   (reg_addr),
      .reg_wdata  (reg_wdata),
      .reg_ack    (stats_ack[k]),
      .reg_rdata  (stats_rdata[k])
    );

    assign slice_ack[k]   = stub_ack[k] || stats_ack[k];
    assign slice_rdata[k] = stats_ack[k] ? stats_rdata[k] : stub_rdata[k];
  end

  // STATISTICS EVENTS AND REFERENCE COUNTS
  // Mode 1 drives every input in every cycle at its highest rate and walks the record-end
  // event through every counter in bursts of 70 cycles. Mode 2 drives random events.
  int              stat_mode = 0;
  int              stat_cycle = 0;
  int unsigned     expected [2][32];

  function automatic void clear_events();
    for (int k = 0; k < 2; k++) begin
      end_valid[k]   = 1'b0;
      end_kind[k]    = '0;
      end_reason[k]  = '0;
      ev_record[k]   = 1'b0;
      ev_injected[k] = 1'b0;
      conn_stat[k]   = '0;
      ev_l2[k]       = 1'b0;
      ev_acl[k]      = 1'b0;
      ev_no_cell[k]  = 1'b0;
    end
  endfunction

  initial clear_events();

  always @(negedge core_clk) begin
    stat_cycle++;
    if (stat_mode == 0) begin
      clear_events();
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (stat_mode == 1) begin
          int target;
          target         = ((stat_cycle / 70) + 5 * k) % 18;
          end_valid[k]   = 1'b1;
          end_kind[k]    = target < 15 ? 2'd2 : target == 15 ? 2'd0 : target == 16 ? 2'd1 : 2'd2;
          end_reason[k]  = target < 15 ? 4'(target + 1) : 4'd0;
          ev_record[k]   = 1'b1;
          ev_injected[k] = 1'b1;
          conn_stat[k]   = '1;
          ev_l2[k]       = 1'b1;
          ev_acl[k]      = 1'b1;
          ev_no_cell[k]  = 1'b1;
        end else begin
          end_valid[k]   = 1'($urandom_range(0, 1));
          end_kind[k]    = 2'($urandom_range(0, 3));
          end_reason[k]  = 4'($urandom_range(0, 15));
          ev_record[k]   = 1'($urandom_range(0, 1));
          ev_injected[k] = 1'($urandom_range(0, 1));
          conn_stat[k]   = ct_stat_t'($urandom());
          ev_l2[k]       = 1'($urandom_range(0, 1));
          ev_acl[k]      = 1'($urandom_range(0, 1));
          ev_no_cell[k]  = 1'($urandom_range(0, 1));
        end
      end
    end
  end

  function automatic logic [1:0] counter_increment(input int k, input int index);
    unique case (index)
      16:      return {1'b0, ev_record[k]};
      17:      return {1'b0, end_valid[k] && end_kind[k] == 2'd0};
      18:      return {1'b0, end_valid[k] && end_kind[k] == 2'd1};
      19:      return {1'b0, ev_injected[k]};
      20:      return conn_stat[k].lookups;
      21:      return conn_stat[k].hits;
      22:      return conn_stat[k].inserts;
      23:      return conn_stat[k].insert_fails;
      24:      return conn_stat[k].walks;
      25:      return conn_stat[k].ecc_corrected;
      26:      return conn_stat[k].ecc_double;
      27:      return conn_stat[k].lost;
      28:      return {1'b0, ev_l2[k]};
      29:      return {1'b0, ev_acl[k]};
      30:      return {1'b0, ev_no_cell[k]};
      default: return {1'b0, index >= 1 && index <= 15 && end_valid[k] && end_kind[k] == 2'd2 &&
                              32'(end_reason[k]) == index};
    endcase
  endfunction

  // A read must return a value between the count before its request and the count at its
  // answer, because it is one snapshot taken in between.
  int unsigned read_low [2];
  int          read_index [2];
  int          reads_checked = 0;

  always @(posedge core_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (stats_req[k] && !reg_we && reg_addr[13:5] == '0) begin
        read_index[k] = int'(reg_addr[4:0]);
        read_low[k]   = expected[k][read_index[k]];
      end
      if (stats_ack[k] && read_index[k] >= 0) begin
        if (stats_rdata[k] < read_low[k] || stats_rdata[k] > expected[k][read_index[k]])
          fail($sformatf("slice %0d counter %0d read %0d outside [%0d, %0d]", k, read_index[k],
                         stats_rdata[k], read_low[k], expected[k][read_index[k]]));
        else
          reads_checked++;
        read_index[k] = -1;
      end
      for (int i = 0; i < 32; i++) begin
        if (core_rst) expected[k][i] = 0;
        else          expected[k][i] += 32'(counter_increment(k, i));
      end
    end
  end

  initial begin
    read_index[0] = -1;
    read_index[1] = -1;
  end

  // USB FIFO MODEL
  // The model takes bytes on the rising edge when its strobe and flag were both low, and
  // changes its flags just after the edge, like a 245-style FIFO. Device messages are
  // parsed into answers and exception frames.
  byte          to_device [$];
  byte          from_device [$];
  logic [7:0]   ft_data = '0;
  int           refuse_every = 0;
  int           strobe_count = 0;
  bit           hold_rx = 1'b0;

  logic [39:0]  answers [$];
  int           answer_lengths [$];
  byte          exc_message [$];
  int           exc_messages = 0;
  byte          message [$];
  int           message_length = 0;

  assign usb_d = !usb_oe_n ? ft_data : 8'bz;

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b0;
  end

  function automatic void take_device_byte(input byte value);
    message.push_back(value);
    if (message.size() == 1) begin
      unique case (value)
        8'h81, 8'h83, 8'h84, 8'hC3: message_length = 1;
        8'h82:                      message_length = 5;
        8'h90:                      message_length = 5;
        default: begin
          fail($sformatf("device sent %02x as a first byte", value));
          message.delete();
          return;
        end
      endcase
    end
    if (message[0] == 8'h90 && message.size() == 5)
      message_length = 5 + {message[3], message[4]};
    if (message.size() == message_length) begin
      if (message[0] == 8'h90) begin
        foreach (message[i]) exc_message.push_back(message[i]);
        exc_messages++;
      end else begin
        logic [39:0] word = '0;
        foreach (message[i]) word = {word[31:0], message[i]};
        answers.push_back(word);
        answer_lengths.push_back(message_length);
      end
      message.delete();
    end
  endfunction

  always @(posedge host_clk) begin
    if (!usb_rd_n && !usb_rxf_n) void'(to_device.pop_front());
    if (!usb_wr_n && !usb_txe_n) take_device_byte(usb_d);
    if (!usb_rd_n && usb_oe_n) fail("usb_rd_n low while usb_oe_n is high");
    if (host_rst && (!usb_rd_n || !usb_wr_n || !usb_oe_n || !usb_siwu_n))
      fail("USB strobes active while the host domain is in reset");
    #1;
    usb_rxf_n = hold_rx || to_device.size() == 0;
    ft_data   = to_device.size() != 0 ? to_device[0] : 8'h00;
    strobe_count++;
    usb_txe_n = refuse_every != 0 && (strobe_count % refuse_every) < 2;
  end

  // PROTOCOL TASKS
  task automatic send(input byte bytes []);
    foreach (bytes[i]) to_device.push_back(bytes[i]);
  endtask

  task automatic wait_answer(input string what, output logic [39:0] word, output int length);
    int waited = 0;
    while (answers.size() == 0 && waited < 400000) begin
      @(posedge host_clk);
      waited++;
    end
    if (answers.size() == 0) begin
      fail($sformatf("%s: no answer", what));
      word   = '0;
      length = 0;
      return;
    end
    word   = answers.pop_front();
    length = answer_lengths.pop_front();
  endtask

  task automatic expect_answer(input string what, input logic [7:0] code);
    logic [39:0] word;
    int          length;
    wait_answer(what, word, length);
    if (length != 1 || word[7:0] != code)
      fail($sformatf("%s: answer %010x of %0d bytes, expected %02x", what, word, length, code));
  endtask

  task automatic reg_write(input logic [23:0] address, input logic [31:0] data);
    send('{8'h01, address[23:16], address[15:8], address[7:0], data[31:24], data[23:16], data[15:8],
           data[7:0]});
    expect_answer($sformatf("write %06x", address), 8'h81);
  endtask

  task automatic reg_read(input logic [23:0] address, output logic [31:0] data);
    logic [39:0] word;
    int          length;
    send('{8'h02, address[23:16], address[15:8], address[7:0]});
    wait_answer($sformatf("read %06x", address), word, length);
    if (length != 5 || word[39:32] != 8'h82) fail($sformatf("read %06x: answer %010x", address, word));
    data = word[31:0];
  endtask

  task automatic check_read(input logic [23:0] address, input logic [31:0] expected_value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected_value)
      fail($sformatf("%s: %06x reads %08x, expected %08x", what, address, data, expected_value));
  endtask

  task automatic wait_wd(input int cycles);
    repeat (cycles) @(posedge wd_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic byte frame_byte(input int seed, input int i);
    return byte'(seed * 37 + i * 11 + (i >> 8));
  endfunction

  // EXCEPTION SOURCE
  task automatic send_exception(input int k, input int length, input logic [2:0] port,
                                input logic code, input int seed);
    int words = (length + 7) / 8;
    @(negedge core_clk);
    for (int w = 0; w < words; w++) begin
      exc_valid[k] = 1'b1;
      exc_sop[k]   = w == 0;
      exc_eop[k]   = w == words - 1;
      exc_bytes[k] = w == words - 1 ? 3'(length % 8) : 3'd0;
      exc_port[k]  = port;
      exc_code[k]  = code;
      exc_abort[k] = abort_next[k] && w == words - 1;
      for (int b = 0; b < 8; b++) exc_data[k][8*b +: 8] = frame_byte(seed, w * 8 + b);
      forever begin
        #1;
        if (exc_ready[k]) begin
          @(negedge core_clk);
          break;
        end
        @(negedge core_clk);
      end
    end
    exc_valid[k] = 1'b0;
    exc_abort[k] = 1'b0;
    abort_next[k] = 1'b0;
  endtask

  task automatic expect_exception(input string what, input int length, input logic [2:0] port,
                                  input logic code, input int seed);
    int waited = 0;
    int bad = 0;
    while (exc_message.size() < length + 5 && waited < 400000) begin
      @(posedge host_clk);
      waited++;
    end
    if (exc_message.size() < length + 5) begin
      fail($sformatf("%s: exception message missing", what));
      return;
    end
    if (exc_message[0] != 8'h90 || exc_message[1] != 8'(port) || exc_message[2] != 8'(code) ||
        {exc_message[3], exc_message[4]} != 16'(length)) begin
      fail($sformatf("%s: header %02x %02x %02x %02x %02x", what, exc_message[0], exc_message[1],
                     exc_message[2], exc_message[3], exc_message[4]));
      bad++;
    end
    for (int i = 0; i < 5; i++) void'(exc_message.pop_front());
    for (int i = 0; i < length; i++) begin
      byte value = exc_message.pop_front();
      if (value != frame_byte(seed, i) && bad == 0) begin
        fail($sformatf("%s: byte %0d is %02x, expected %02x", what, i, value, frame_byte(seed, i)));
        bad++;
      end
    end
    if (bad == 0) pass(what);
  endtask

  // INJECTION SINK
  // A frame whose status is not zero is refused, and so is the next frame when
  // refuse_next is set, the way a slice without a free cell refuses it.
  byte injected [$];
  int  injected_port;
  int  injected_aborts = 0;
  bit  refuse_next = 1'b0;
  bit  inject_backpressure = 1'b0;

  always @(negedge core_clk) begin
    if (inject_backpressure) inj_ready = 2'($urandom_range(0, 3));
    else                     inj_ready = 2'b11;
  end

  always @(posedge core_clk) begin
    inj_done    <= '0;
    inj_refused <= '0;
    for (int k = 0; k < 2; k++) begin
      if (inj_valid[k] && inj_ready[k]) begin
        int count;
        if (k != int'(inj_port[2])) fail("injected word offered to the wrong slice");
        count = inj_eop ? (inj_bytes == 0 ? 8 : int'(inj_bytes)) : 8;
        if (inj_sop) begin
          injected.delete();
          injected_port = int'(inj_port);
        end
        if (inj_status != 0) begin
          injected_aborts++;
        end else begin
          for (int b = 0; b < count; b++) injected.push_back(inj_data[8*b +: 8]);
        end
        if (inj_eop) begin
          inj_done[k]    <= 1'b1;
          inj_refused[k] <= inj_status != 0 || refuse_next;
          refuse_next    = 1'b0;
        end
      end
    end
  end

  task automatic inject(input int port, input int length, input int seed, input logic [7:0] answer,
                        input string what);
    byte frame [];
    frame = new [length + 4];
    frame[0] = 8'h03;
    frame[1] = byte'(port);
    frame[2] = byte'(length >> 8);
    frame[3] = byte'(length);
    for (int i = 0; i < length; i++) frame[4 + i] = frame_byte(seed, i);
    send(frame);
    expect_answer(what, answer);
    if (answer == 8'h83) begin
      int bad = 0;
      if (injected.size() != length || injected_port != port) begin
        fail($sformatf("%s: %0d bytes on port %0d", what, injected.size(), injected_port));
        bad++;
      end else begin
        for (int i = 0; i < length; i++) if (injected[i] != frame_byte(seed, i)) begin
          fail($sformatf("%s: byte %0d", what, i));
          bad++;
          break;
        end
      end
      if (bad == 0) pass(what);
    end
  endtask

  // PHY MODEL ON THE RIGHT MDIO BUS
  // The PHY answers reads of register 4 of address 3 with READ_VALUE, driving each bit from
  // the MDC fall before the master samples it. Every write frame is kept for checking.
  localparam logic [15:0] READ_VALUE = 16'hA5C3;

  logic [63:0] mdio_frame;
  int          mdio_bit = 0;
  int          mdio_frames = 0;
  logic        phy_low = 1'b0;
  logic [63:0] last_frame;

  assign mdio_in[0] = !mdio_low[0];
  assign mdio_in[1] = !(mdio_low[1] || phy_low);

  always @(negedge mdc_low[1]) begin
    mdio_frame = {mdio_frame[62:0], mdio_in[1]};
    mdio_bit++;
    if (mdio_bit == 64) begin
      last_frame = mdio_frame;
      mdio_frames++;
      mdio_bit = 0;
    end
  end

  bit phy_reading = 1'b0;

  always @(posedge mdc_low[1]) begin
    phy_low = 1'b0;
    if (mdio_bit == 47) phy_reading = mdio_frame[12:11] == 2'b10 && mdio_frame[10:1] == {5'd3, 5'd4};
    if (phy_reading && mdio_bit >= 47) begin
      if (mdio_bit == 47) phy_low = 1'b1;
      else                phy_low = !READ_VALUE[63 - mdio_bit];
    end
  end

  // ALWAYS-ON CHECKS
  // While a release cause is held present, its relays must not go inline for even one
  // cycle, whatever the host writes.
  logic [3:0] relay_forbidden = '0;

  always @(posedge wd_clk) begin
    if (wd_rst && relay != '0) fail("relay driven while the watchdog domain is in reset");
    if ((relay & relay_forbidden) != '0) fail($sformatf("relays %b inline while their cause is present", relay));
  end

  int now_period = 0;
  int now_cycles = 0;
  logic [15:0] now_last = '0;

  always @(posedge core_clk) begin
    now_cycles++;
    if (now != now_last) begin
      if (now_period != 0 && now != now_last + 16'd1)
        fail($sformatf("NOW jumped from %0d to %0d", now_last, now));
      if (now_period != 0 && now_cycles != now_period)
        fail($sformatf("tick after %0d core cycles, expected %0d", now_cycles, now_period));
      now_cycles = 0;
      now_last   = now;
    end
  end

  // Core edges since the core release, and the edge at which the decoder first sees a
  // request. A request sent by the first edge after the release is seen at the second.
  int core_edges = 0;
  int request_edge = -1;

  always @(posedge core_clk) begin
    if (core_rst) begin
      core_edges   = 0;
      request_edge = -1;
    end else begin
      core_edges++;
      if (dut.decode.req && request_edge < 0) request_edge = core_edges;
    end
  end

  // SEQUENCE
  logic [31:0] value;
  realtime     started;
  real         elapsed;

  task automatic check_relays(input logic [3:0] expected_value, input string what);
    if (relay !== expected_value) fail($sformatf("%s: relays %b, expected %b", what, relay, expected_value));
    else                          pass(what);
  endtask

  task automatic check_statistics(input string what);
    int bad = 0;
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 31; i++) begin
        logic [31:0] data;
        reg_read(24'h170000 + 24'(k) * 24'h100000 + 24'(4 * i), data);
        if (data != expected[k][i]) begin
          fail($sformatf("%s: slice %0d counter %0d reads %0d, expected %0d", what, k, i, data,
                         expected[k][i]));
          bad++;
        end
      end
    end
    if (bad == 0) pass($sformatf("%s: all 62 counters exact", what));
  endtask

  // The request of the domain must rise, last at least 16 wd_clk cycles and fall before
  // the answer, and no other domain may enter reset.
  task automatic reset_domain(input int domain);
    realtime     asserted_at = 0.0;
    realtime     released_at = 0.0;
    bit          asserted = 1'b0;
    bit          others = 1'b0;
    bit          watching = 1'b1;
    logic [12:0] earlier = reset_request;
    send('{8'h04, 8'(13'(1) << domain >> 8), 8'(13'(1) << domain)});
    fork
      while (watching) begin
        @(posedge wd_clk);
        if (reset_request[domain] && !asserted) begin
          asserted    = 1'b1;
          asserted_at = $realtime;
        end
        if (asserted && !reset_request[domain] && released_at == 0.0) released_at = $realtime;
        if ((reset_request & ~earlier & ~(13'(1) << domain)) != '0) others = 1'b1;
      end
    join_none
    expect_answer($sformatf("reset command, domain %0d", domain), 8'h84);
    watching = 1'b0;
    if (!asserted) fail($sformatf("domain %0d never entered reset", domain));
    else if (released_at == 0.0)
      fail($sformatf("domain %0d still in reset after the answer", domain));
    else if (released_at - asserted_at < 16 * WD_PERIOD)
      fail($sformatf("domain %0d reset for only %0.0f ns", domain, released_at - asserted_at));
    else if (others)
      fail($sformatf("reset of domain %0d also reset another domain", domain));
    else
      pass($sformatf("reset command for domain %0d", domain));
  endtask

  initial begin
    // POWER-UP
    #2000;
    core_pll_locked = 1'b1;
    tx_pll_locked   = 1'b1;
    wait (!core_rst && !host_rst);
    if (relay !== '0) fail("relays inline before the host enabled them");
    repeat (20) @(posedge host_clk);

    // REGISTERS THROUGH THE BYTE PROTOCOL
    check_read(24'h000000, 32'h434E4601, "ID");
    reg_write(24'h000004, 32'h12345678);
    check_read(24'h000004, 32'h12345678, "SCRATCH");
    check_read(24'h000008, 32'h0000FF0F, "STATUS");
    check_read(24'h000010, 32'd100_000_000, "TICK_PERIOD reset value");
    check_read(24'h000020, 32'd4840, "WATCHDOG_LIMIT reset value");
    check_read(24'h000024, 32'h0040_0040, "EXC_RATE_A reset value");
    check_read(24'h010008, 32'd40, "MDIO_DIV reset value");
    check_read(24'h01000C, 32'hFF, "PHY_RESET reset value");
    if (phy_reset_hold !== 8'hFF) fail("PHY resets not held after reset");
    check_read(24'h000040, 32'h0, "unlisted global address");
    check_read(24'h100010, {2'd0, 8'h00, 22'(24'h100010 >> 2)}, "slice A window");
    check_read(24'h250004, {2'd1, 8'h00, 22'(24'h250004 >> 2)}, "slice B window");
    check_read(24'h0C0004, {2'd1, 8'h00, 22'(24'h0C0004 >> 2)}, "MAC window of port 4");
    check_read(24'h0B0004, {2'd0, 8'h00, 22'(24'h0B0004 >> 2)}, "MAC window of port 3");
    check_read(24'h300000, 32'h0, "unmapped window");
    check_read(24'h180000, 32'h0, "window 0x18");
    started = $realtime;
    check_read(SILENT_ADDRESS, 32'h0, "silent unit closed by the time-out");
    if ($realtime - started < 2560.0) fail("time-out answered too early");
    check_read(24'h000004, 32'h12345678, "access after a time-out");
    pass("register window checks");

    reg_write(24'h000024, 32'h1234_0056);
    if (exc_rate[0] !== 32'h1234_0056) fail("EXC_RATE_A not at its output");
    reg_write(24'h000030, 32'h1);
    if (lamp_test !== 1'b1) fail("LED_CONTROL[0] not at lamp_test");
    reg_write(24'h000030, 32'h0);
    reg_write(24'h01000C, 32'h5A);
    if (phy_reset_hold !== 8'h5A) fail("PHY_RESET not at its output");

    // TIME BASE
    reg_write(24'h000010, 32'd37);
    wait_core(200);
    now_period = 37;
    wait_core(400);
    reg_write(24'h000010, 32'd0);
    now_period = 0;
    wait_core(100);
    reg_read(24'h000014, value);
    wait_core(200);
    check_read(24'h000014, value, "TICK_PERIOD of 0 stops NOW");
    reg_write(24'h000010, 32'd100_000_000);
    pass("time base");

    // PROTOCOL ERRORS AND REFUSED USB WRITES
    send('{8'h55});
    send('{8'h03, 8'h09, 8'h00, 8'h04, 8'h00, 8'h00, 8'h00, 8'h00});
    expect_answer("injection on port 9 refused", 8'hC3);
    check_read(24'h020000, 32'h0000_0200, "BRIDGE_STATUS counts protocol errors");
    refuse_every = 3;
    check_read(24'h000004, 32'h12345678, "read while TXE# refuses writes");
    refuse_every = 0;

    // MDIO
    reg_write(24'h010008, 32'd6);
    reg_write(24'h010000, {2'b01, 1'b1, 3'd0, 5'd3, 5'd7, 16'hBEEF});
    check_read(24'h010004, 32'h8000_0000, "MDIO busy");
    wait (mdio_frames == 1);
    wait_core(50);
    if (last_frame !== {32'hFFFFFFFF, 2'b01, 2'b01, 5'd3, 5'd7, 2'b10, 16'hBEEF})
      fail($sformatf("MDIO write frame %016x", last_frame));
    else
      pass("MDIO write frame");
    reg_write(24'h010000, {2'b10, 1'b1, 3'd0, 5'd3, 5'd4, 16'h0000});
    wait (mdio_frames == 2);
    wait_core(50);
    check_read(24'h010004, {16'd0, READ_VALUE}, "MDIO read data");
    if (mdc_low !== 2'b00 || mdio_low !== 2'b00) fail("MDIO lines not released after a frame");

    // EXCEPTION FRAMES
    fork
      send_exception(0, 70, 3'd2, 1'b1, 1);
    join_none
    expect_exception("exception frame, slice A, 70 bytes", 70, 3'd2, 1'b1, 1);
    fork
      send_exception(1, 1518, 3'd6, 1'b0, 2);
      send_exception(0, 61, 3'd1, 1'b0, 3);
    join_none
    begin
      int first_length;
      wait (exc_message.size() >= 5);
      first_length = {exc_message[3], exc_message[4]};
      if (first_length == 61) begin
        expect_exception("exception frame, slice A, 61 bytes", 61, 3'd1, 1'b0, 3);
        expect_exception("exception frame, slice B, 1518 bytes", 1518, 3'd6, 1'b0, 2);
      end else begin
        expect_exception("exception frame, slice B, 1518 bytes", 1518, 3'd6, 1'b0, 2);
        expect_exception("exception frame, slice A, 61 bytes", 61, 3'd1, 1'b0, 3);
      end
    end
    fork
      send_exception(1, 9, 3'd7, 1'b1, 4);
    join_none
    check_read(24'h000004, 32'h12345678, "answer beside an exception frame");
    expect_exception("exception frame, slice B, 9 bytes", 9, 3'd7, 1'b1, 4);
    // Three frames from each slice back to back must alternate between the slices, and a
    // stray word outside a frame is taken and dropped.
    fork
      for (int i = 0; i < 3; i++) send_exception(0, 64 + 8 * i, 3'(i), 1'b0, 10 + i);
      for (int i = 0; i < 3; i++) send_exception(1, 100 + i, 3'(4 + i), 1'b1, 20 + i);
    join_none
    begin
      int last_slice = -1;
      int next_frame [2] = '{0, 0};
      for (int m = 0; m < 6; m++) begin
        int port;
        int slice_of;
        wait (exc_message.size() >= 5);
        port     = int'(exc_message[1]);
        slice_of = port / 4;
        if (slice_of == last_slice) fail($sformatf("two exception frames of slice %0d in a row", slice_of));
        last_slice = slice_of;
        if (slice_of == 0)
          expect_exception($sformatf("exception frame %0d of slice A", next_frame[0]), 64 + 8 * next_frame[0],
                           3'(next_frame[0]), 1'b0, 10 + next_frame[0]);
        else
          expect_exception($sformatf("exception frame %0d of slice B", next_frame[1]), 100 + next_frame[1],
                           3'(4 + next_frame[1]), 1'b1, 20 + next_frame[1]);
        next_frame[slice_of]++;
      end
    end
    fork
      send_exception(1, 800, 3'd5, 1'b0, 30);
    join_none
    wait_core(20);
    @(negedge core_clk);
    exc_valid[0] = 1'b1;
    exc_sop[0]   = 1'b0;
    exc_eop[0]   = 1'b1;
    #1;
    if (!exc_ready[0]) fail("stray exception word not taken");
    @(negedge core_clk);
    exc_valid[0] = 1'b0;
    expect_exception("exception frame beside a stray word", 800, 3'd5, 1'b0, 30);
    wait_core(100);
    if (exc_message.size() != 0) fail("stray exception word made a message");
    // Frames above 1,518 bytes are dropped whole, and the next frame goes through.
    send_exception(0, 1519, 3'd3, 1'b0, 40);
    send_exception(1, 1530, 3'd4, 1'b0, 41);
    send_exception(0, 1520, 3'd2, 1'b0, 42);
    fork
      send_exception(0, 66, 3'd1, 1'b1, 43);
    join_none
    expect_exception("exception frame after three oversize frames", 66, 3'd1, 1'b1, 43);
    // A frame that ends with the parity abort is dropped whole, with short and long end words.
    abort_next[1] = 1'b1;
    send_exception(1, 203, 3'd6, 1'b0, 44);
    abort_next[0] = 1'b1;
    send_exception(0, 64, 3'd2, 1'b1, 45);
    fork
      send_exception(1, 70, 3'd7, 1'b0, 46);
    join_none
    expect_exception("exception frame after two aborted frames", 70, 3'd7, 1'b0, 46);
    check_read(24'h020000, 32'h0000_0200, "BRIDGE_STATUS idle after the exception frames");

    // INJECTED FRAMES
    inject(5, 61, 5, 8'h83, "injected frame, port 5, 61 bytes");
    inject(0, 64, 6, 8'h83, "injected frame, port 0, 64 bytes");
    inject_backpressure = 1'b1;
    inject(3, 1518, 7, 8'h83, "injected frame, port 3, 1518 bytes, slice back-pressure");
    inject(6, 1, 8, 8'h83, "injected frame, port 6, 1 byte, slice back-pressure");
    inject_backpressure = 1'b0;
    refuse_next = 1'b1;
    inject(2, 100, 9, 8'hC3, "injection refused by the slice");
    send('{8'h03, 8'h01, 8'h05, 8'hF0});
    for (int i = 0; i < 1520; i++) to_device.push_back(8'h00);
    expect_answer("injection of 1520 bytes refused", 8'hC3);
    check_read(24'h020008, 32'd4, "INJECTED counts accepted frames");
    check_read(24'h020000, 32'h0000_0300, "BRIDGE_STATUS after a length error");

    // HOST RESET DURING AN EXCEPTION FRAME
    // A frame of 190 words starts as the controller takes a host reset command, which raises
    // the request a watchdog cycle (41 core cycles) later, so the reset asserts while the FIFO
    // takes a word every cycle. The frame is lost whole, and the next frame goes through.
    send('{8'h04, 8'h10, 8'h00});
    wait (reset_ctrl.command_cause[12]);
    send_exception(0, 1518, 3'd3, 1'b0, 47);
    expect_answer("reset command during an exception frame", 8'h84);
    wait_core(100);
    if (exc_message.size() != 0) fail("exception frame cut by a host reset made a message");
    fork
      send_exception(1, 90, 3'd6, 1'b1, 48);
    join_none
    expect_exception("exception frame after a host reset", 90, 3'd6, 1'b1, 48);

    // STATISTICS
    // Every input at full rate, then random events with reads during traffic, then the
    // exact values once the events stop.
    stat_mode = 1;
    wait_core(70 * 18 * 2);
    stat_mode = 0;
    wait_core(10);
    check_statistics("statistics at full rate");
    stat_mode = 1;
    for (int i = 0; i < 8; i++) begin
      reg_read(24'h170050 + 24'(4 * (i % 4)), value);
      reg_read(24'h270040 + 24'(4 * i), value);
    end
    stat_mode = 2;
    for (int i = 0; i < 31; i++) reg_read(24'h170000 + 24'(4 * i), value);
    stat_mode = 0;
    wait_core(10);
    check_statistics("statistics after random events");
    check_read(24'h020004, expected[0][14], "EXC_DROPS_A equals DROPS[14] of slice A");
    check_read(24'h170080, 32'h0, "statistics address out of range");
    reg_write(24'h170040, 32'hFFFF_FFFF);
    check_read(24'h170040, expected[0][16], "statistics ignore writes");
    if (reads_checked < 100) fail($sformatf("only %0d statistics reads checked", reads_checked));
    else                     pass($sformatf("%0d statistics reads inside their window", reads_checked));

    // WATCHDOG: STALLED PORT AT THE DEFAULT LIMIT
    reg_write(24'h000018, 32'hF);
    wait_wd(8);
    check_relays(4'hF, "relays inline once enabled");
    queue_busy[1] = 1'b1;
    started = $realtime;
    wait (relay != 4'hF);
    begin
      elapsed = ($realtime - started) / WD_PERIOD;
      if (relay !== 4'b1100) fail($sformatf("stall of port 1 released %b", relay));
      else if (elapsed < 4840.0 || elapsed > 4850.0)
        fail($sformatf("stall released after %0.1f wd_clk cycles, limit 4,840", elapsed));
      else
        pass($sformatf("stall of port 1 released slice A after %0.1f wd_clk cycles", elapsed));
    end
    check_read(24'h00001C, 32'h0000_0C43, "WATCHDOG after the stall");
    relay_forbidden = 4'b0011;
    reg_write(24'h00001C, 32'hFF);
    wait_wd(10);
    check_relays(4'b1100, "re-arm with the stall present keeps the release");
    relay_forbidden = 4'b0000;
    queue_busy[1] = 1'b0;
    wait_wd(4);
    reg_write(24'h00001C, 32'hFF);
    wait_wd(8);
    check_relays(4'hF, "re-arm after the stall");

    // WATCHDOG: SHORT LIMIT, PROGRESS AND INGRESS
    reg_write(24'h000020, 32'd100);
    wait_wd(8);
    queue_busy[6] = 1'b1;
    for (int i = 0; i < 20; i++) begin
      wait_wd(60);
      tx_progress[6] = !tx_progress[6];
    end
    check_relays(4'hF, "a port with progress every 60 cycles never stalls");
    started = $realtime;
    wait (relay != 4'hF);
    begin
      elapsed = ($realtime - started) / WD_PERIOD;
      if (relay !== 4'b0011 || elapsed > 110.0)
        fail($sformatf("stall of port 6 released %b after %0.1f cycles", relay, elapsed));
      else
        pass("stall of port 6 released slice B at the written limit");
    end
    queue_busy[6] = 1'b0;
    ingress_waiting[0] = 1'b1;
    wait_wd(120);
    check_relays(4'b0000, "ingress stall of slice A");
    check_read(24'h00001C, 32'h0000_00CF, "WATCHDOG after both slices stalled");
    ingress_waiting[0] = 1'b0;
    wait_wd(4);
    reg_write(24'h00001C, 32'hFF);
    wait_wd(8);
    check_relays(4'hF, "re-arm after the ingress stall");
    reg_write(24'h000020, 32'd4840);

    // WATCHDOG: CORE PLL UNLOCK
    // An access is made to wait in the bridge while the core is in reset, and it must be
    // sent in the first cycle after the release.
    core_pll_locked = 1'b0;
    started = $realtime;
    wait (relay == 4'h0);
    if ($realtime - started > 5 * WD_PERIOD) fail("core PLL unlock released the relays late");
    else                                     pass("core PLL unlock released every relay");
    wait (core_rst);
    send('{8'h02, 8'h00, 8'h00, 8'h1C});
    wait_wd(40);
    core_pll_locked = 1'b1;
    wait (!core_rst);
    wait_core(4);
    if (request_edge != 2)
      fail($sformatf("waiting access reached the decoder at core edge %0d after the release", request_edge));
    else
      pass("waiting access sent by the first core edge after the release");
    begin
      logic [39:0] word;
      int          length;
      wait_answer("read across a core reset", word, length);
      if (word[11:0] != 12'h01F) fail($sformatf("WATCHDOG across a core reset reads %03x", word[11:0]));
    end
    check_read(24'h000018, 32'h0, "RELAY_ENABLE cleared by the core reset");
    check_read(24'h000004, 32'h0, "SCRATCH cleared by the core reset");
    reg_write(24'h000018, 32'hF);
    wait_wd(8);
    check_relays(4'h0, "release latched after the core PLL relocked");
    reg_write(24'h00001C, 32'hFF);
    wait_wd(8);
    check_relays(4'hF, "re-arm after the core PLL relocked");

    // WATCHDOG: TRANSMIT PLL UNLOCK
    tx_pll_locked = 1'b0;
    wait_wd(5);
    check_relays(4'h0, "transmit PLL unlock released every relay");
    relay_forbidden = 4'hF;
    reg_write(24'h00001C, 32'hFF);
    wait_wd(20);
    check_relays(4'h0, "re-arm while the transmit PLL is unlocked keeps the release");
    check_read(24'h00001C, 32'h0000_002F, "WATCHDOG during the transmit PLL unlock");
    relay_forbidden = 4'h0;
    tx_pll_locked = 1'b1;
    wait_wd(40);
    check_relays(4'h0, "release stays latched after the transmit PLL relocked");
    reg_write(24'h00001C, 32'hFF);
    wait_wd(8);
    check_relays(4'hF, "re-arm after the transmit PLL relocked");

    // WATCHDOG: LOST TRANSMIT CLOCK
    // The transmit clock stops with queues busy, and link-down then empties the queues. The
    // relays must release within 10 ms and stay released until the clock is back and the
    // host re-arms.
    queue_busy = 8'h33;
    wait_wd(10);
    tx_run = 1'b0;
    started = $realtime;
    wait (relay == 4'h0);
    if ($realtime - started > 10_000_000.0) fail("lost transmit clock released the relays after 10 ms");
    else pass($sformatf("lost transmit clock released every relay after %0.1f us",
                        ($realtime - started) / 1000.0));
    wait_wd(20);
    relay_forbidden = 4'hF;
    queue_busy = 8'h00;
    reg_write(24'h00001C, 32'hFF);
    for (int i = 0; i < 8; i++) begin
      wait_wd(1000);
      if (relay !== 4'h0) fail("relays went inline while the transmit clock was lost");
    end
    pass("relays stay released for 8,000 cycles after link-down emptied the queues");
    relay_forbidden = 4'h0;
    tx_run = 1'b1;
    wait_wd(60);
    check_relays(4'h0, "release stays latched after the transmit clock returned");
    reg_write(24'h00001C, 32'hFF);
    wait_wd(8);
    check_relays(4'hF, "re-arm after the transmit clock returned");

    // WATCHDOG: LOST CORE CLOCK
    core_run = 1'b0;
    started = $realtime;
    wait (relay == 4'h0);
    if ($realtime - started > 10_000_000.0) fail("lost core clock released the relays after 10 ms");
    else                                     pass("lost core clock released every relay");
    wait_wd(20);
    core_run = 1'b1;
    wait (!core_rst);
    wait_core(20);
    check_read(24'h000018, 32'h0, "RELAY_ENABLE cleared after the core clock returned");
    reg_write(24'h00001C, 32'hFF);
    reg_write(24'h000018, 32'hF);
    wait_wd(8);
    check_relays(4'hF, "relays inline again after the core clock returned");

    // RESET COMMANDS
    // Every domain alone, each followed by an access. The statistics run through the core
    // reset, so the counters must restart from zero and count from the first cycle after
    // the release.
    reg_write(24'h000004, 32'hCAFE_0001);
    for (int d = 0; d < 11; d++) begin
      reset_domain(d);
      check_read(24'h000004, 32'hCAFE_0001, $sformatf("access after the reset of domain %0d", d));
    end
    check_relays(4'hF, "resets of the receive, transmit and SRAM domains leave the relays");
    stat_mode = 2;
    fork
      begin
        wait (core_rst);
        wait_wd(4);
        if (relay !== 4'h0) fail("relays not released by a core reset");
        else                pass("relays released during the core reset");
      end
    join_none
    reset_domain(11);
    stat_mode = 0;
    wait_core(10);
    check_read(24'h000004, 32'h0, "access after the core reset");
    check_statistics("statistics across a core reset");

    // The next command is shown to the bridge in the first cycle after its own release.
    reg_write(24'h000004, 32'hCAFE_0002);
    send('{8'h04, 8'h10, 8'h00});
    wait (host_rst);
    hold_rx = 1'b1;
    send('{8'h02, 8'h00, 8'h00, 8'h04});
    wait (!host_rst);
    hold_rx = 1'b0;
    expect_answer("reset command, domain 12", 8'h84);
    begin
      logic [39:0] word;
      int          length;
      wait_answer("read in the first cycle after the host release", word, length);
      if (word != {8'h82, 32'hCAFE_0002}) fail($sformatf("read after the host release: %010x", word));
      else                               pass("access in the first cycle after the host release");
    end

    // A port without its PHY clock is answered without waiting for its release.
    rx_clock_active[3] = 1'b0;
    wait_wd(40);
    send('{8'h04, 8'h00, 8'h08});
    expect_answer("reset of a port without clock", 8'h84);
    if (!reset_request[3]) fail("port without clock released");
    else                   pass("reset of a port without clock answered");
    rx_clock_active[3] = 1'b1;
    wait_wd(40);
    if (reset_request[3]) fail("port 3 not released after its clock returned");

    send('{8'h04, 8'h00, 8'h00});
    expect_answer("empty reset mask", 8'h84);

    // CORE RESET DURING AN INJECTION
    // The core PLL unlocks while a frame of 1,518 bytes streams in. The reset asserts at a
    // watchdog edge, whose phase against the entry writes moves from one round to the next,
    // so eight rounds place it next to an entry write. Every injection is refused.
    for (int round = 0; round < 8; round++) begin
      fork
        inject(round, 1518, 60 + round, 8'hC3, $sformatf("injection %0d cut by a core reset", round));
        begin
          wait (dut.bridge.inject_fifo.write);
          repeat (50 + 7 * round) @(posedge host_clk);
          core_pll_locked = 1'b0;
          wait (core_rst);
          core_pll_locked = 1'b1;
          wait (!core_rst);
        end
      join
    end

    // CORE RESET WITH A RECEIVE SIDE'S HOLD LOW
    // A receive side whose clock stopped unseen never raises its hold. The core reset must
    // wait for it, but for no more than the two watchdog cycles after which it is overdue.
    rx_core_hold[5] = 1'b0;
    fork
      reset_domain(11);
      begin
        realtime requested;
        wait (reset_request[11]);
        requested = $realtime;
        wait (core_rst);
        if ($realtime - requested < WD_PERIOD)
          fail("core reset asserted while a receive side's hold was low");
        else if ($realtime - requested > 3 * WD_PERIOD)
          fail($sformatf("core reset asserted %0.0f ns after its request", $realtime - requested));
        else
          pass("core reset asserted two watchdog cycles after its request, a receive hold low");
      end
    join
    rx_core_hold[5] = 1'b1;

    // HOST RESET WITH THE CORE CLOCK STOPPED
    // The core cannot raise host_hold, so the host reset asserts once its request is overdue.
    core_run = 1'b0;
    wait_wd(4);
    send('{8'h04, 8'h10, 8'h00});
    begin
      realtime requested;
      wait (reset_request[12]);
      requested = $realtime;
      wait (host_rst);
      if ($realtime - requested > 3 * WD_PERIOD)
        fail($sformatf("host reset asserted %0.0f ns after its request, core clock stopped", $realtime - requested));
      else
        pass("host reset asserted with the core clock stopped");
    end
    core_run = 1'b1;
    expect_answer("reset command with the core clock stopped", 8'h84);
    wait (!core_rst);
    wait_core(20);

    // END
    wait_core(100);
    if (failures != 0) $fatal(1, "tb_host: FAIL (%0d failures)", failures);
    $display("tb_host: PASS");
    $finish;
  end

  initial begin
    #40ms;
    $fatal(1, "tb_host: FAIL (time-out)");
  end

endmodule
