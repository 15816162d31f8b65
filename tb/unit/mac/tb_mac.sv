// Unit testbench of one RGMII MAC port, with a PHY model on each side and a scoreboard.
`timescale 1ns/1fs
module tb_mac;
  import nf_pkg::*;

  localparam logic [2:0] PORT = 3'd5;

  // CLOCKS
  // The PHY's receive clock runs 100 ppm fast and the transmit PLL 100 ppm slow. The
  // precision is 1 fs because a 1 ps step rounds both offsets away.
  logic rgmii_rxc = 1'b0;
  logic tx_clk    = 1'b0;
  logic core_clk  = 1'b0;
  bit   rxc_running = 1'b1;

  always #5.0 core_clk = !core_clk;
  bit   tx_running = 1'b1;

  always #4.0004 if (tx_running) tx_clk = !tx_clk;
  initial begin
    #1.7;
    forever begin
      #3.9996;
      if (rxc_running) rgmii_rxc = !rgmii_rxc;
    end
  end

  // RESETS
  // The transmit and core resets are requested as by the reset controller. The transmit
  // reset is ordered by the controller's own module, and the core reset waits for the
  // port's receive side to hold its FIFO closed.
  logic rx_reset     = 1'b1;
  logic tx_request   = 1'b1;
  logic tx_hold;
  logic tx_rst;
  logic core_request = 1'b1;
  logic core_hold;
  logic core_rst;

  nf_reset_sync core_sync (
    .clk     (core_clk),
    .rst_in  (core_request && core_hold),
    .rst_out (core_rst)
  );

  nf_reset_ordered tx_order (
    .near_clk  (core_clk),
    .near_rst  (core_rst),
    .far_clk   (tx_clk),
    .request     (tx_request),
    .other_holds (1'b1),
    .overdue     (1'b0),
    .near_hold   (tx_hold),
    .far_rst     (tx_rst)
  );

  // Requests come from the watchdog clock, unrelated to every edge.
  task automatic tx_reset_pulse(input int cycles);
    #3.3 tx_request = 1'b1;
    repeat (cycles) @(posedge tx_clk);
    #3.3 tx_request = 1'b0;
  endtask

  // UNIT
  logic [3:0]  rgmii_rxd = '0;
  logic        rgmii_rx_ctl = 1'b0;
  logic        rgmii_txc;
  logic [3:0]  rgmii_txd;
  logic        rgmii_tx_ctl;
  logic        rx_valid, rx_ready, rx_sop, rx_eop;
  logic [63:0] rx_data;
  logic [2:0]  rx_bytes;
  logic [3:0]  rx_status;
  logic        rx_no_cell = 1'b0;
  logic        tx_valid = 1'b0, tx_ready, tx_sop = 1'b0, tx_eop = 1'b0;  // driven below
  logic [63:0] tx_data = '0;
  logic [2:0]  tx_bytes = '0;
  logic [3:0]  tx_status = '0;
  logic        tx_gap_short = 1'b0;
  logic        link_up, rx_clock_active, rx_cut, tx_enable;
  logic        reg_req = 1'b0, reg_we = 1'b0, reg_ack;
  logic [REG_AW-1:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0, reg_rdata;
  logic        port_ack, count_ack;
  logic [31:0] port_rdata, count_rdata;
  logic [15:0][10:0] count_step;
  logic        count_read;

  nf_mac_port #(.PORT(PORT)) dut (.*, .reg_ack(port_ack), .reg_rdata(port_rdata));

  // The port's counters live in its slice's bank, here with the other three ports idle.
  logic [3:0][15:0][10:0] bank_step;
  logic [3:0]             bank_read;

  always_comb begin
    bank_step = '0;
    bank_read = '0;
    bank_step[PORT % 4] = count_step;
    bank_read[PORT % 4] = count_read;
  end

  nf_mac_counters counters (
    .clk         (core_clk),
    .rst         (core_rst),
    .step        (bank_step),
    .read_req    (bank_read),
    .read_offset (reg_addr[3:0]),
    .read_ack    (count_ack),
    .read_data   (count_rdata)
  );

  assign reg_ack   = port_ack || count_ack;
  assign reg_rdata = (port_ack ? port_rdata : '0) | (count_ack ? count_rdata : '0);

  // CHECK HELPERS
  int failures = 0;

  function automatic void fail(input string message);
    $display("FAIL [%0t] %s", $time, message);
    failures++;
    if (failures >= 10) $fatal(1, "tb_mac: FAIL (too many failures)");
  endfunction

  function automatic logic [31:0] crc32(input byte data[$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (data[i]) begin
      crc ^= {24'd0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic void random_frame(output byte frame[$], input int length);
    frame = {};
    for (int i = 0; i < length; i++) frame.push_back(byte'($urandom));
  endfunction

  // RECEIVE PHY
  // Data is set 2 ns after each RXC edge, centred for the next edge, as with the PHY's
  // receive clock delay on.
  task automatic rx_byte(input byte value, input bit dv, input bit er);
    @(negedge rgmii_rxc) #2;
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = dv;
    @(posedge rgmii_rxc) #2;
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = dv ^ er;
  endtask

  task automatic rx_idle(input int count);
    repeat (count) rx_byte(8'h00, 1'b0, 1'b0);
  endtask

  typedef struct {
    byte data[$];
    logic [3:0] status;
    bit prefix_only;       // aborted: the data seen is a prefix of this, then the abort byte
  } rx_frame_t;

  rx_frame_t rx_expected [$];
  longint    rx_frames_expected, rx_bytes_expected, rx_fcs_expected, rx_runt_expected;
  longint    rx_oversize_expected, rx_abort_expected;

  // Sends one frame. er_at >= 0 asserts RX_ER on that byte after the SFD; abort_expected says
  // the frame ends with an abort word (RX_ER, resets and clock loss).
  task automatic rx_send(input byte frame[$], input bit bad_fcs, input int er_at, input bit expect_frame,
                         input bit abort_expected);
    byte wire_bytes[$];
    logic [31:0] fcs;
    rx_frame_t expected;
    int total;
    fcs = crc32(frame) ^ (bad_fcs ? 32'h0000_0100 : 32'h0);
    wire_bytes = frame;
    for (int i = 0; i < 4; i++) wire_bytes.push_back(byte'(fcs >> (8 * i)));
    total = wire_bytes.size();

    if (expect_frame) begin
      expected.status = '0;
      expected.prefix_only = abort_expected;
      expected.data = frame;
      if (abort_expected) begin
        expected.status[RXS_ABORT] = 1'b1;
      end else begin
        if (bad_fcs) expected.status[RXS_FCS_BAD] = 1'b1;
        if (total < 64) expected.status[RXS_RUNT] = 1'b1;
        if (total > 1522) begin
          expected.status[RXS_OVERSIZE] = 1'b1;
          expected.data = frame[0:1517];
        end
      end
      rx_expected.push_back(expected);
    end

    repeat (7) rx_byte(8'h55, 1'b1, 1'b0);
    rx_byte(8'hD5, 1'b1, 1'b0);
    foreach (wire_bytes[i]) begin
      // a receive-domain reset cuts the frame, and the caller starts the next one at once
      if (i == reset_at) begin
        rx_reset = 1'b1;
        repeat (6) rx_byte(wire_bytes[i], 1'b1, 1'b0);
        rx_reset = 1'b0;
        return;
      end
      rx_byte(wire_bytes[i], 1'b1, i == er_at);
    end
    rx_idle(12);
  endtask

  int reset_at = -1;

  // RECEIVE SCOREBOARD
  byte        rx_collected[$];
  bit         rx_in_frame = 1'b0;
  int         rx_seen = 0;
  bit         rx_hold = 1'b0;   // back-pressure from the test

  always @(posedge core_clk) begin
    rx_ready <= !rx_hold && ($urandom_range(0, 9) != 0);
  end

  always @(posedge core_clk) begin
    if (core_rst && rx_valid) fail("rx_valid while the core domain is in reset");

    // The slice resets with the core and loses its partial frame.
    if (core_rst) begin
      rx_in_frame = 1'b0;
      rx_collected = {};
    end

    if (rx_valid && rx_cut && !(rx_eop && rx_status == 4'(1 << RXS_ABORT)))
      fail("rx_cut on a word that is not an abort word");
    if (rx_valid && rx_ready && !core_rst) begin
      if (rx_sop) begin
        if (rx_in_frame) fail("start of frame inside a frame");
        rx_collected = {};
        rx_in_frame = 1'b1;
      end
      if (!rx_in_frame) fail("word outside a frame");
      if (!rx_eop && rx_bytes != 0) fail("rx_bytes set in a word that is not the last");
      if (rx_eop && rx_bytes != 0 && (rx_data >> (8 * rx_bytes)) != '0)
        fail($sformatf("end word with %0d bytes has data beyond them: %h", rx_bytes, rx_data));
      for (int i = 0; i < ((rx_eop && rx_bytes != 0) ? int'(rx_bytes) : 8); i++) rx_collected.push_back(byte'(rx_data >> (8 * i)));
      if (rx_eop) begin
        rx_in_frame = 1'b0;
        rx_seen++;
        check_rx_frame(rx_status);
      end
    end
  end

  // While the receive FIFO overflows, a frame arrives whole, as a prefix closed by an abort
  // word, or not at all, and only its counters say which.
  bit rx_overflow = 1'b0;
  int over_whole = 0, over_cut = 0, over_lost = 0;

  function automatic void check_rx_overflow(input logic [3:0] status);
    rx_frame_t want;
    while (rx_expected.size() != 0) begin
      want = rx_expected.pop_front();
      if (status == '0 && rx_collected == want.data) begin
        over_whole++;
        rx_frames_expected++;
        rx_bytes_expected += rx_collected.size();
        return;
      end
      if (status == 4'(1 << RXS_ABORT) && rx_collected.size() != 0 && rx_collected[$] == 0 &&
          rx_collected.size() - 1 <= want.data.size() &&
          (rx_collected.size() == 1 || rx_collected[0:rx_collected.size()-2] == want.data[0:rx_collected.size()-2])) begin
        over_cut++;
        rx_frames_expected++;
        rx_abort_expected++;
        rx_bytes_expected += rx_collected.size();
        return;
      end
      over_lost++;
      rx_abort_expected++;
    end
    fail($sformatf("frame %0d of %0d bytes, status %b, matches no frame sent during the overflow",
                   rx_seen, rx_collected.size(), status));
  endfunction

  function automatic void check_rx_frame(input logic [3:0] status);
    rx_frame_t want;
    if (rx_overflow) begin
      check_rx_overflow(status);
      return;
    end
    if (rx_expected.size() == 0) begin
      fail($sformatf("unexpected frame of %0d bytes, status %b", rx_collected.size(), status));
      return;
    end
    want = rx_expected.pop_front();
    if (status != want.status) fail($sformatf("frame %0d: status %b, expected %b (%0d bytes)", rx_seen, status, want.status, want.data.size()));
    if (want.prefix_only) begin
      rx_bytes_expected += rx_collected.size();
      if (rx_collected.size() == 0 || rx_collected[$] != 0 || rx_collected.size() - 1 > want.data.size())
        fail($sformatf("frame %0d: aborted frame does not end with one zero byte", rx_seen));
      else
        for (int i = 0; i < rx_collected.size() - 1; i++)
          if (rx_collected[i] != want.data[i]) begin
            fail($sformatf("frame %0d: aborted frame byte %0d differs", rx_seen, i));
            break;
          end
    end else if (rx_collected != want.data) begin
      fail($sformatf("frame %0d: %0d bytes received, %0d expected, or contents differ", rx_seen, rx_collected.size(), want.data.size()));
    end
  endfunction

  task automatic rx_count(input byte frame[$], input bit bad_fcs, input bit aborted, input int handed);
    int total = frame.size() + 4;
    rx_frames_expected++;
    rx_bytes_expected += handed;
    if (aborted) rx_abort_expected++;
    else begin
      rx_fcs_expected += bad_fcs;
      rx_runt_expected += total < 64;
      rx_oversize_expected += total > 1522;
    end
  endtask

  // Sends a whole frame and counts it.
  task automatic rx_good(input int length, input bit bad_fcs);
    byte frame[$];
    random_frame(frame, length);
    rx_send(frame, bad_fcs, -1, 1'b1, 1'b0);
    rx_count(frame, bad_fcs, 1'b0, length > 1518 ? 1518 : length);
  endtask

  always @(posedge core_clk) begin
    if ((core_rst || tx_rst) && tx_ready) fail("tx_ready high while a side of the transmit FIFO is in reset");
  end

  always @(posedge rgmii_rxc) begin
    if (core_rst && dut.rx_fifo.write) fail("the receive FIFO took a word while the core domain is in reset");
  end

  // TRANSMIT SIDE
  typedef struct {
    byte data[$];
    bit  abort;
    bit  underrun;         // offered slower than the wire, so a prefix leaves with a bad FCS
  } tx_frame_t;

  tx_frame_t tx_expected [$];
  longint    tx_frames_expected, tx_bytes_expected, tx_abort_expected;

  typedef struct {
    logic [63:0] data;
    logic        sop, eop;
    logic [2:0]  bytes;
    logic [3:0]  status;
  } tx_word_t;

  tx_word_t tx_words [$];
  longint   tx_word_sum = 0;
  longint   tx_words_taken = 0;
  int       tx_pace = 0;            // idle core cycles after each word taken
  int       tx_pace_left = 0;
  int       tx_frame_word = 0;
  realtime  tx_release [$];         // per frame, when its 16th or last word was taken
  realtime  tx_last_end = 0;

  // The stream is driven from a clocked block, so a word leaves the queue exactly when the
  // edge samples valid and ready both high. The slice loses its words on a core reset.
  always @(posedge core_clk) begin
    if (tx_valid && tx_ready) begin
      tx_word_sum += (tx_eop && tx_bytes != 0) ? int'(tx_bytes) : 8;
      tx_words_taken++;
      tx_frame_word = tx_sop ? 0 : tx_frame_word + 1;
      if (tx_frame_word == 15 || (tx_eop && tx_frame_word < 15)) tx_release.push_back($realtime);
      if (tx_eop) tx_last_end = $realtime;
      void'(tx_words.pop_front());
      tx_pace_left = tx_pace;
    end else if (tx_pace_left > 0) begin
      tx_pace_left--;
    end
    if (core_rst) tx_words = {};
    if (tx_words.size() != 0 && tx_pace_left == 0) begin
      tx_valid  <= 1'b1;
      tx_data   <= tx_words[0].data;
      tx_sop    <= tx_words[0].sop;
      tx_eop    <= tx_words[0].eop;
      tx_bytes  <= tx_words[0].bytes;
      tx_status <= tx_words[0].status;
    end else begin
      tx_valid <= 1'b0;
    end
  end

  task automatic tx_send(input byte frame[$], input bit abort, input bit expect_wire,
                         input bit underrun = 1'b0);
    int words = (frame.size() + 7) / 8;
    tx_frame_t expected;
    expected.data = frame;
    expected.abort = abort;
    expected.underrun = underrun;
    if (expect_wire) tx_expected.push_back(expected);
    for (int w = 0; w < words; w++) begin
      tx_word_t word;
      word.data = '0;
      for (int i = 0; i < 8 && 8 * w + i < frame.size(); i++) word.data[8*i +: 8] = frame[8*w+i];
      word.sop    = w == 0;
      word.eop    = w == words - 1;
      word.bytes  = w == words - 1 ? 3'(frame.size() % 8) : 3'd0;
      word.status = (w == words - 1 && abort) ? 4'd1 : 4'd0;
      tx_words.push_back(word);
    end
    tx_frames_expected++;
    tx_bytes_expected += frame.size() < 60 ? 60 : frame.size();
    tx_abort_expected += abort;
    while (tx_words.size() > 4) @(posedge core_clk);
  endtask

  // TRANSMIT WIRE DECODER
  // TXC is edge-aligned with the data, so each half is read 2 ns into its phase.
  byte       tx_wire[$];
  int        tx_gap_bytes = 0;
  int        tx_gaps [$];
  int        tx_seen = 0;
  int        tx_short_cut = 0;
  logic [3:0] tx_low;
  logic       tx_en_rise;
  bit         tx_wire_active = 1'b0;

  always @(posedge rgmii_txc) begin
    #2;
    tx_low     = rgmii_txd;
    tx_en_rise = rgmii_tx_ctl;
  end

  // Start rule
  // A frame must not start before its 16th or last word was taken, and a frame that finds the
  // wire idle must start soon after its last word.
  bit      start_checks = 1'b0;
  realtime start_latency_max = 0;
  int      start_latency_count = 0;
  realtime wire_end = 0;
  longint  wire_words = 0;

  always @(negedge rgmii_txc) begin
    #2;
    if (tx_en_rise) begin
      if (!tx_wire_active) begin
        if (tx_seen > 0) tx_gaps.push_back(tx_gap_bytes);
        tx_wire = {};
        if (start_checks) check_start();
      end
      tx_wire_active = 1'b1;
      tx_wire.push_back({rgmii_txd, tx_low});
      if (tx_wire.size() > 8 && tx_wire.size() % 8 == 0) wire_words++;
      tx_gap_bytes = 0;
    end else begin
      if (tx_wire_active) begin
        wire_end = $realtime;
        check_tx_frame();
      end
      tx_wire_active = 1'b0;
      tx_gap_bytes++;
    end
  end

  function automatic void check_start();
    realtime release_time;
    if (tx_release.size() == 0) begin
      fail("a frame started on the wire before its 16th or last word was offered");
      return;
    end
    release_time = tx_release.pop_front();
    if ($realtime < release_time)
      fail($sformatf("a frame started %0t before its 16th or last word was taken", release_time - $realtime));
    else if (release_time > wire_end + 100.0) begin
      start_latency_count++;
      if ($realtime - release_time > start_latency_max) start_latency_max = $realtime - release_time;
    end
  endfunction

  bit tx_cut_expected = 1'b0;

  function automatic void check_tx_frame();
    byte body[$];
    logic [31:0] fcs;
    tx_frame_t want;
    tx_seen++;
    if (tx_wire.size() < 8 + 64) begin
      if (tx_cut_expected) begin
        tx_cut_expected = 1'b0;
        tx_short_cut++;
        return;
      end
      fail($sformatf("short frame of %0d bytes on the wire", tx_wire.size()));
      return;
    end
    for (int i = 0; i < 7; i++) if (tx_wire[i] != 8'h55) begin fail("bad preamble"); return; end
    if (tx_wire[7] != 8'hD5) begin fail("bad SFD"); return; end
    body = tx_wire[8:tx_wire.size()-5];
    fcs = {tx_wire[$], tx_wire[$-1], tx_wire[$-2], tx_wire[$-3]};
    if (tx_cut_expected) begin
      // a frame cut by a reset must not carry a valid FCS
      tx_cut_expected = 1'b0;
      tx_short_cut++;
      if (fcs == crc32(body)) fail("a frame cut by a reset left the wire with a valid FCS");
      return;
    end
    if (tx_expected.size() == 0) begin fail("unexpected frame on the wire"); return; end
    want = tx_expected.pop_front();
    if (want.underrun) begin
      if (body.size() < 128 || body.size() >= want.data.size() || body.size() % 8 != 0 ||
          body != want.data[0:body.size()-1])
        fail($sformatf("wire frame %0d: underrun left %0d bytes, expected a whole-word prefix of 128 to %0d",
                       tx_seen, body.size(), want.data.size() - 1));
      if (fcs == crc32(body)) fail($sformatf("wire frame %0d: an underrun left a valid FCS", tx_seen));
      return;
    end
    while (want.data.size() < 60) want.data.push_back(8'h00);
    if (body != want.data) fail($sformatf("wire frame %0d: %0d bytes, expected %0d, or contents differ", tx_seen, body.size(), want.data.size()));
    if ((fcs == crc32(body)) == want.abort) fail($sformatf("wire frame %0d: FCS %s, abort %0d", tx_seen, fcs == crc32(body) ? "valid" : "invalid", want.abort));
  endfunction

  // REGISTER BUS
  // A counter read is answered 4 to 67 cycles after the port samples the request, when the
  // bank's scan has reached the counter. Every other access is answered after one cycle.
  localparam int COUNTER_LATENCY = 67;

  bit          reg_start = 1'b0, reg_done = 1'b0;
  logic [31:0] reg_value;
  int          reg_cycles = 0;
  int          reg_latency;
  int          counter_latency_max = 0;

  always @(posedge core_clk) begin
    if (reg_ack) begin
      reg_value   = reg_rdata;
      reg_done    = 1'b1;
      reg_latency = reg_cycles;
    end
    reg_cycles = reg_req ? 1 : reg_cycles + 1;
    reg_req <= reg_start;
    reg_start = 1'b0;
  end

  function automatic bit counter_offset(input logic [7:0] offset);
    return offset <= 8'h28 && offset != 8'h1C;
  endfunction

  task automatic reg_access(input bit write, input logic [7:0] offset, input logic [31:0] data, output logic [31:0] value);
    int limit;
    limit     = (counter_offset(offset) && !write) ? COUNTER_LATENCY : 1;
    reg_we    = write;
    reg_addr  = REG_AW'((32'h080000 + 32'(PORT) * 32'h10000 + 32'(offset)) >> 2);
    reg_wdata = data;
    reg_done  = 1'b0;
    reg_start = 1'b1;
    repeat (COUNTER_LATENCY + 8) begin
      @(posedge core_clk);
      if (reg_done) break;
    end
    #1;
    if (!reg_done) fail($sformatf("register +%02x not acknowledged", offset));
    else if (reg_latency > limit) fail($sformatf("register +%02x answered after %0d cycles, limit %0d", offset, reg_latency, limit));
    else if (limit > 1 && reg_latency > counter_latency_max) counter_latency_max = reg_latency;
    value = reg_value;
  endtask

  function automatic string counter_name(input int offset);
    case (offset)
      'h00: return "RX_FRAMES";   'h04: return "RX_BYTES";    'h08: return "RX_FCS_ERR";
      'h0C: return "RX_RUNT";     'h10: return "RX_OVERSIZE"; 'h14: return "RX_ABORT";
      'h18: return "RX_NO_CELL";  'h20: return "TX_FRAMES";   'h24: return "TX_BYTES";
      default: return "TX_ABORT";
    endcase
  endfunction

  int no_cell_pulses = 0;

  task automatic check_counters(input string where);
    logic [31:0] value;
    longint expected [int];
    expected['h00] = rx_frames_expected;  expected['h04] = rx_bytes_expected;
    expected['h08] = rx_fcs_expected;     expected['h0C] = rx_runt_expected;
    expected['h10] = rx_oversize_expected; expected['h14] = rx_abort_expected;
    expected['h18] = no_cell_pulses;      expected['h20] = tx_frames_expected;
    expected['h24] = tx_bytes_expected;   expected['h28] = tx_abort_expected;
    foreach (expected[offset]) begin
      reg_access(1'b0, 8'(offset), 32'd0, value);
      if (value != 32'(expected[offset]))
        fail($sformatf("%s: %s reads %0d, expected %0d (words taken %0d)", where, counter_name(offset), value, expected[offset], tx_word_sum));
    end
  endtask

  task automatic wait_rx_drained(input string where);
    int guard = 0;
    while (rx_expected.size() != 0 && guard < 200000) begin
      @(posedge core_clk);
      guard++;
    end
    if (rx_expected.size() != 0) fail($sformatf("%s: %0d frames never reached the slice", where, rx_expected.size()));
  endtask

  task automatic wait_tx_drained(input string where);
    int guard = 0;
    while (tx_expected.size() != 0 && guard < 400000) begin
      @(posedge core_clk);
      guard++;
    end
    if (tx_expected.size() != 0) fail($sformatf("%s: %0d frames never left the wire", where, tx_expected.size()));
    repeat (40) @(posedge core_clk);
  endtask

  // PORT CAPACITY
  // The words taken at the port and not yet on the wire are at most the FIFO's 32, the word in
  // the transmitter's shift register, and one more while the decoder trails the output registers.
  localparam int HELD_LIMIT = 34;

  bit     capacity_check = 1'b0;
  longint held_max = 0;

  always @(posedge core_clk) begin
    if (capacity_check) begin
      if (tx_words_taken - wire_words > held_max) held_max = tx_words_taken - wire_words;
      if (tx_words_taken - wire_words > HELD_LIMIT)
        fail($sformatf("the port holds %0d words beyond the wire, limit %0d", tx_words_taken - wire_words, HELD_LIMIT));
    end
  end

  task automatic core_reset_pulse();
    #3.3 core_request = 1'b1;
    wait (core_rst);
    repeat (3) @(posedge core_clk);
    #3.3 core_request = 1'b0;
    wait (!core_rst);
    rx_frames_expected = 0; rx_bytes_expected = 0; rx_fcs_expected = 0; rx_runt_expected = 0;
    rx_oversize_expected = 0; rx_abort_expected = 0; no_cell_pulses = 0;
    tx_frames_expected = 0; tx_bytes_expected = 0; tx_abort_expected = 0;
  endtask

  // TEST
  bit full = $test$plusargs("full");
  int boundaries [10] = '{59, 60, 1518, 1519, 1, 2, 5, 8, 9, 2000};
  logic [7:0] empty_offsets [5] = '{8'h1C, 8'h2C, 8'h38, 8'h3C, 8'h40};
  int step;
  logic [31:0] value;

  initial begin
    byte frame[$];
    rx_frames_expected = 0; rx_bytes_expected = 0; rx_fcs_expected = 0; rx_runt_expected = 0;
    rx_oversize_expected = 0; rx_abort_expected = 0;
    tx_frames_expected = 0; tx_bytes_expected = 0; tx_abort_expected = 0;
    step = full ? 1 : 13;

    // POWER-UP
    repeat (10) @(posedge core_clk);
    rx_reset = 1'b0;
    tx_request = 1'b0;
    wait (!tx_rst);
    core_request = 1'b0;
    wait (!core_rst);
    repeat (100) @(posedge core_clk);
    reg_access(1'b0, 8'h30, 0, value);
    if (value != 32'h7) fail($sformatf("CONFIG reads %h after reset, expected 7", value));
    reg_access(1'b0, 8'h34, 0, value);
    if (value != 32'h1) fail($sformatf("PORT_STATUS reads %h, expected 1", value));

    // EVERY LENGTH AND THE LENGTH BOUNDARIES
    fork
      begin
        for (int length = 60; length <= 1518; length += step) rx_good(length, 1'b0);
        foreach (boundaries[i]) rx_good(boundaries[i], 1'b0);
      end
      begin
        for (int length = 1; length <= 1518; length += (full ? 1 : 11)) begin
          random_frame(frame, length);
          tx_send(frame, 1'b0, 1'b1);
        end
      end
    join
    wait_rx_drained("lengths");
    wait_tx_drained("lengths");
    check_counters("lengths");

    // WRITES TO COUNTERS, OFFSETS WITHOUT A REGISTER
    // Writes are answered at once and change nothing, and empty offsets read 0.
    for (int offset = 0; offset <= 'h3C; offset += 4) begin
      if (offset == 'h30) continue;
      reg_access(1'b1, 8'(offset), 32'hFFFF_FFFF, value);
    end
    foreach (empty_offsets[i]) begin
      reg_access(1'b0, empty_offsets[i], 0, value);
      if (value != 0) fail($sformatf("empty offset +%02x reads %h", empty_offsets[i], value));
    end
    check_counters("writes to counters");

    // BAD FCS, RX_ER AND FRAGMENTS
    rx_good(100, 1'b1);
    rx_good(40, 1'b1);
    random_frame(frame, 300);
    rx_send(frame, 1'b0, 150, 1'b1, 1'b1);
    rx_count(frame, 1'b0, 1'b1, 0);
    random_frame(frame, 0);
    rx_send(frame, 1'b0, -1, 1'b0, 1'b0);    // four bytes after the SFD: dropped, not counted
    rx_good(64, 1'b0);
    wait_rx_drained("errors");
    repeat (3) begin
      @(posedge core_clk) rx_no_cell <= 1'b1;
      @(posedge core_clk) rx_no_cell <= 1'b0;
      no_cell_pulses++;
    end

    // TRANSMIT ABORT AND GAPS
    random_frame(frame, 200);
    tx_send(frame, 1'b1, 1'b1);
    wait_tx_drained("abort");
    tx_gaps = {};
    tx_gap_short <= 1'b0;
    for (int n = 0; n < 6; n++) begin random_frame(frame, 64); tx_send(frame, 1'b0, 1'b1); end
    wait_tx_drained("long gap");
    foreach (tx_gaps[i]) if (i > 0 && tx_gaps[i] != 12) fail($sformatf("gap of %0d bytes between back-to-back frames, expected 12", tx_gaps[i]));
    tx_gaps = {};
    tx_gap_short <= 1'b1;
    repeat (20) @(posedge core_clk);
    for (int n = 0; n < 6; n++) begin random_frame(frame, 64); tx_send(frame, 1'b0, 1'b1); end
    wait_tx_drained("short gap");
    foreach (tx_gaps[i]) if (i > 0 && tx_gaps[i] != 11) fail($sformatf("gap of %0d bytes with tx_gap_short, expected 11", tx_gaps[i]));
    tx_gap_short <= 1'b0;
    check_counters("errors and gaps");

    // CLOCK LOSS IN MID-FRAME
    fork
      begin
        random_frame(frame, 400);
        rx_send(frame, 1'b0, -1, 1'b1, 1'b1);
      end
      begin
        repeat (120) @(posedge rgmii_rxc);
        rxc_running = 1'b0;
        #2500;
        reg_access(1'b0, 8'h34, 0, value);
        if (value[0] || rx_clock_active) fail("receive clock still reported active 2.5 us after it stopped");
        rxc_running = 1'b1;
      end
    join
    rx_count(frame, 1'b0, 1'b1, 0);
    rx_idle(100);
    rx_good(128, 1'b0);
    wait_rx_drained("clock loss");
    reg_access(1'b0, 8'h34, 0, value);
    if (value != 32'h1) fail($sformatf("PORT_STATUS reads %h after the clock returned", value));

    // RECEIVE-DOMAIN RESET IN MID-FRAME, A FRAME STARTING IN THE FIRST CYCLE AFTER
    random_frame(frame, 500);
    reset_at = 200;
    rx_send(frame, 1'b0, -1, 1'b1, 1'b1);
    reset_at = -1;
    rx_count(frame, 1'b0, 1'b1, 0);
    rx_good(200, 1'b0);
    wait_rx_drained("receive reset");
    check_counters("receive reset");

    // TRANSMIT-DOMAIN RESET IN MID-FRAME, A FRAME OFFERED IN THE FIRST CYCLE AFTER
    // The frame is cut on the wire while its end is still to be taken. Its tail is taken after
    // the release and dropped, and the frame counts in TX_FRAMES and TX_ABORT.
    random_frame(frame, 1400);
    fork
      tx_send(frame, 1'b0, 1'b0);
      begin
        wait (tx_wire_active);
        repeat (300) @(posedge tx_clk);
        tx_cut_expected = 1'b1;
        tx_reset_pulse(16);
      end
    join
    tx_abort_expected++;
    @(posedge core_clk);
    random_frame(frame, 90);
    tx_send(frame, 1'b0, 1'b1);
    wait_tx_drained("transmit reset");
    if (tx_short_cut != 1) fail($sformatf("%0d frames cut by the transmit reset seen on the wire, expected 1", tx_short_cut));
    check_counters("transmit reset");

    // TRANSMIT PLL LOST WITH WHOLE FRAMES QUEUED
    // Three frames of 100 bytes are taken whole. The first leaves, then tx_clk stops in the
    // second frame's data and the reset is requested. The second frame is cut on the wire and
    // the third is flushed from the FIFO, and both count in TX_ABORT.
    begin
      int seen_before;
      seen_before = tx_seen;
      random_frame(frame, 100);
      tx_send(frame, 1'b0, 1'b1);
      random_frame(frame, 100);
      tx_send(frame, 1'b0, 1'b0);
      random_frame(frame, 100);
      tx_send(frame, 1'b0, 1'b0);
      wait (tx_seen == seen_before + 1);
      wait (tx_wire_active);
      repeat (40) @(posedge tx_clk);
      if (tx_words.size() != 0) fail("frames still offered when the transmit PLL is lost");
      tx_cut_expected = 1'b1;
      #3.3 tx_running = 1'b0;
      #300 tx_request = 1'b1;
      #1000 tx_running = 1'b1;
      repeat (16) @(posedge tx_clk);
      #3.3 tx_request = 1'b0;
      tx_abort_expected += 2;
    end
    random_frame(frame, 70);
    tx_send(frame, 1'b0, 1'b1);
    wait_tx_drained("transmit PLL lost");
    if (tx_short_cut != 2) fail($sformatf("%0d frames cut by transmit resets seen on the wire, expected 2", tx_short_cut));
    check_counters("transmit PLL lost");

    // TRANSMIT-DOMAIN RESET WHILE IDLE, A FRAME OFFERED IN THE FIRST CYCLE AFTER
    // tx_ready is high going in, so the check on it sees the port close ahead of the reset.
    if (!tx_ready) fail("tx_ready low before the idle transmit reset");
    tx_reset_pulse(16);
    random_frame(frame, 61);
    tx_send(frame, 1'b0, 1'b1);
    wait_tx_drained("idle transmit reset");
    check_counters("idle transmit reset");

    // RECEIVE FIFO OVERFLOW
    // Four maximum frames arrive while the slice takes nothing, and 512 words hold fewer than
    // three of them.
    rx_overflow = 1'b1;
    rx_hold = 1'b1;
    repeat (4) begin
      random_frame(frame, 1514);
      rx_send(frame, 1'b0, -1, 1'b1, 1'b0);
    end
    repeat (200) @(posedge core_clk);
    rx_hold = 1'b0;
    repeat (3000) @(posedge core_clk);
    over_lost += rx_expected.size();
    rx_abort_expected += rx_expected.size();
    rx_expected = {};
    rx_overflow = 1'b0;
    if (over_whole + over_cut + over_lost != 4 || over_cut + over_lost == 0 || over_whole < 2)
      fail($sformatf("overflow: %0d frames whole, %0d cut, %0d lost, expected 4 with at least two whole and one cut or lost",
                     over_whole, over_cut, over_lost));
    rx_good(200, 1'b0);
    wait_rx_drained("receive overflow");
    check_counters("receive overflow");

    // START RULE, UNDERRUN AND START LATENCY
    // A word every 11 core cycles is slower than the wire, so a short frame must wait for its
    // last word. A word every 6 cycles keeps ahead of the wire once 16 words are in, and a
    // word every 13 cycles underruns after the start.
    tx_release = {};
    start_checks = 1'b1;
    tx_pace = 10;
    random_frame(frame, 80);
    tx_send(frame, 1'b0, 1'b1);
    wait_tx_drained("paced short frame");
    random_frame(frame, 1);
    tx_send(frame, 1'b0, 1'b1);
    wait_tx_drained("paced one-word frame");
    tx_pace = 5;
    random_frame(frame, 400);
    tx_send(frame, 1'b0, 1'b1);
    wait_tx_drained("paced long frame");
    tx_pace = 12;
    random_frame(frame, 600);
    tx_send(frame, 1'b0, 1'b1, 1'b1);
    tx_pace = 0;
    random_frame(frame, 150);
    tx_send(frame, 1'b0, 1'b1);
    wait_tx_drained("underrun");
    start_checks = 1'b0;
    if (tx_release.size() != 0) fail($sformatf("%0d frames released at the port never started", tx_release.size()));
    if (start_latency_count < 4 || start_latency_max > 160.0)
      fail($sformatf("%0d frames started on an idle wire, at most %.1f ns after their release, expected 4 within 160 ns",
                     start_latency_count, start_latency_max));
    check_counters("start rule");

    // PORT CAPACITY
    capacity_check = 1'b1;
    wire_words = 0;
    tx_words_taken = 0;
    repeat (4) begin random_frame(frame, 1000); tx_send(frame, 1'b0, 1'b1); end
    wait_tx_drained("capacity");
    capacity_check = 1'b0;
    if (held_max < HELD_LIMIT - 2) fail($sformatf("the port never held more than %0d words, the check saw no full FIFO", held_max));

    // TRANSMIT DISABLED
    // Frames are taken and discarded whole, and the next frame after the enable goes out.
    reg_access(1'b1, 8'h30, 32'h5, value);
    repeat (20) @(posedge core_clk);
    random_frame(frame, 300);
    tx_send(frame, 1'b0, 1'b0);
    random_frame(frame, 8);
    tx_send(frame, 1'b0, 1'b0);
    random_frame(frame, 100);
    tx_send(frame, 1'b0, 1'b0);

    // A long frame and then a one-word frame on every cycle is the fastest that TX_BYTES
    // can grow, 5,820 bytes in 64 cycles. Its low part in the counter bank must carry at
    // most once between two visits, whatever the phase of the scan.
    repeat (8) begin
      random_frame(frame, 2040);
      tx_send(frame, 1'b0, 1'b0);
      repeat (64) begin random_frame(frame, 8); tx_send(frame, 1'b0, 1'b0); end
    end

    repeat (400) @(posedge core_clk);
    if (tx_words.size() != 0) fail("frames offered with transmit disabled were not taken");
    reg_access(1'b1, 8'h30, 32'h7, value);
    repeat (20) @(posedge core_clk);
    random_frame(frame, 70);
    tx_send(frame, 1'b0, 1'b1);
    wait_tx_drained("transmit disabled");
    check_counters("transmit disabled");

    // CORE-DOMAIN RESET DURING A FRAME AND DURING A PREAMBLE
    // The frame on the wire leaves with a bad FCS. A short frame offered slowly in the first
    // cycle after each reset must still wait for its last word.
    random_frame(frame, 1000);
    fork
      tx_send(frame, 1'b0, 1'b0);
      begin
        wait (tx_wire_active);
        repeat (60) @(posedge tx_clk);
        tx_cut_expected = 1'b1;
        core_reset_pulse();
      end
    join
    tx_pace = 10;
    random_frame(frame, 80);
    tx_send(frame, 1'b0, 1'b1);
    wait_tx_drained("core reset during a frame");
    tx_pace = 0;
    if (tx_short_cut != 3) fail($sformatf("%0d frames cut by resets seen on the wire, expected 3", tx_short_cut));
    check_counters("core reset during a frame");

    random_frame(frame, 500);
    fork
      tx_send(frame, 1'b0, 1'b0);
      begin
        wait (tx_wire_active);
        tx_cut_expected = 1'b1;
        core_reset_pulse();
      end
    join
    tx_pace = 10;
    random_frame(frame, 80);
    tx_send(frame, 1'b0, 1'b1);
    wait_tx_drained("core reset during a preamble");
    tx_pace = 0;
    if (tx_short_cut != 4) fail($sformatf("%0d frames cut by resets seen on the wire, expected 4", tx_short_cut));
    check_counters("core reset during a preamble");

    // CORE RESET IN A DRAIN, THEN A TRANSMIT RESET
    // With transmit disabled, a core reset cuts a frame that the transmitter is discarding,
    // and the transmitter keeps draining it until the next start. A transmit reset then cuts
    // that frame, which was taken before the core reset and must not count in TX_ABORT.
    reg_access(1'b1, 8'h30, 32'h5, value);
    repeat (20) @(posedge core_clk);
    random_frame(frame, 1000);
    fork
      tx_send(frame, 1'b0, 1'b0);
      begin
        wait (tx_words.size() > 0 && tx_words.size() < 80);
        core_reset_pulse();
      end
    join
    repeat (60) @(posedge core_clk);
    tx_reset_pulse(16);
    random_frame(frame, 70);
    tx_send(frame, 1'b0, 1'b1);
    wait_tx_drained("transmit reset after a core reset");
    check_counters("transmit reset after a core reset");

    // CORE-DOMAIN RESET IN MID-TRAFFIC, A TRANSFER IN THE FIRST CYCLE AFTER
    fork
      begin
        random_frame(frame, 800);
        rx_send(frame, 1'b0, -1, 1'b0, 1'b0);
      end
      begin
        // Back-pressure first, so the reset finds a word waiting at the port.
        repeat (280) @(posedge core_clk);
        rx_hold = 1'b1;
        repeat (20) @(posedge core_clk);
        if (!rx_valid) fail("no word waiting at the port when the core reset asserts");
        #3.3 core_request = 1'b1;
        wait (core_rst);
        rx_expected = {};
        repeat (5) @(posedge core_clk);
        #3.3 core_request = 1'b0;
        wait (!core_rst);
        rx_hold = 1'b0;
      end
      begin
        // The read request is raised in the last reset cycle, so the first edge out of reset
        // samples it. The synchronizer releases at the third edge after the request falls.
        wait (core_request);
        @(negedge core_request);
        repeat (2) @(posedge core_clk);
        #2 reg_access(1'b0, 8'h30, 0, value);
        if (value != 32'h7) fail($sformatf("CONFIG reads %h in the first cycle after the core reset", value));
      end
    join
    rx_frames_expected = 0; rx_bytes_expected = 0; rx_fcs_expected = 0; rx_runt_expected = 0;
    rx_oversize_expected = 0; rx_abort_expected = 0; no_cell_pulses = 0;
    tx_frames_expected = 0; tx_bytes_expected = 0; tx_abort_expected = 0;
    random_frame(frame, 70);
    tx_send(frame, 1'b0, 1'b1);
    rx_good(300, 1'b0);
    wait_rx_drained("core reset");
    wait_tx_drained("core reset");
    check_counters("core reset");
    reg_access(1'b0, 8'h30, 0, value);
    if (value != 32'h7) fail($sformatf("CONFIG reads %h after the core reset", value));

    $display("tb_mac summary: %0d frames received, %0d frames sent, %0d length step", rx_seen, tx_seen, step);
    $display("tb_mac receive overflow: %0d frames whole, %0d cut, %0d lost", over_whole, over_cut, over_lost);
    $display("tb_mac transmit: start at most %.1f ns after release on an idle wire, at most %0d words held beyond the wire",
             start_latency_max, held_max);
    $display("tb_mac registers: counter reads answered within %0d cycles", counter_latency_max);
    if (failures != 0) $fatal(1, "tb_mac: FAIL (%0d failures)", failures);
    $display("tb_mac: PASS");
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "tb_mac: FAIL (time-out)");
  end

endmodule
