// Smoke testbench of nf_buffer_unit, scored with the reference model's parse and egress code.
`timescale 1ns/1ps
module tb_buffer;
  import nf_pkg::*;

  import "DPI-C" function int  ref_make_frame(input int kind, input int vlan, input int ihl, input int length, output byte unsigned out[2048]);
  import "DPI-C" function int  ref_frame_class(input byte unsigned in[2048], input int length);
  import "DPI-C" function void ref_egress(input byte unsigned in[2048], input int length, input longint dst_mac,
                                          input int src_ip, input int dst_ip, input int src_port, input int dst_port,
                                          input int rewrite, output byte unsigned out[2048]);
  import "DPI-C" function void ref_parse_fields(input byte unsigned in[2048], input int length, output int src_ip,
                                                output int dst_ip, output int src_port, output int dst_port);

  logic clk = 0, rst = 1;
  always #5 clk = !clk;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic [15:0] now = 16'd100;

  // DUT SIGNALS
  logic [3:0] rx_valid = 0, rx_ready, rx_sop = 0, rx_eop = 0, rx_no_cell, rx_cut = 0;
  logic [3:0][63:0] rx_data = '0;
  logic [3:0][2:0] rx_bytes = '0;
  logic [3:0] parse_valid = 0;
  meta_t [3:0] parse_meta = '0;
  tcp_sb_t [3:0] parse_tcp = '0;
  logic [3:0][3:0] parse_status = '0;
  logic inj_valid = 0, inj_ready, inj_sop = 0, inj_eop = 0, inj_answer, inj_accepted;
  logic [63:0] inj_data = '0;
  logic [2:0] inj_bytes = '0, inj_port = '0;
  logic rec_valid, rec_ready;
  logic loop_valid, loop_ready;
  bit   stall_records = 0;     // holds records between the arbiter and the egress slot

  assign loop_valid = rec_valid && !stall_records;
  assign loop_ready = rec_ready && !stall_records;
  meta_t rec_meta;
  tcp_sb_t rec_tcp;
  desc_t rec_desc;
  logic [3:0] tx_valid, tx_ready = 4'hF, tx_sop, tx_eop, tx_gap_short;
  logic [3:0][63:0] tx_data;
  logic [3:0][2:0] tx_bytes;
  logic [3:0][3:0] tx_status;
  logic [3:0] link_up = 4'hF, tx_enable = 4'hF;
  logic host_valid, host_ready = 1, host_sop, host_eop, host_abort, host_code;
  logic [63:0] host_data;
  logic [2:0] host_bytes, host_port;
  logic [10:0] host_length;
  logic [31:0] exc_rate = 32'h0040_0040;
  logic exc_rate_load = 0;
  logic reg_req = 0, reg_we = 0, reg_ack;
  logic [21:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0, reg_rdata;
  logic count_record, count_injected, count_forwarded, count_to_host, count_drop, count_no_cell;
  logic [3:0] drop_reason, queue_busy, tx_progress;
  logic ingress_waiting, ingress_progress;

  nf_buffer_unit dut (
    .clk, .rst, .now,
    .rx_valid, .rx_ready, .rx_data, .rx_sop, .rx_eop, .rx_bytes, .rx_cut, .rx_no_cell,
    .parse_valid, .parse_meta, .parse_tcp, .parse_status,
    .inj_valid, .inj_ready, .inj_data, .inj_sop, .inj_eop, .inj_bytes, .inj_port, .inj_answer, .inj_accepted,
    .rec_out_valid(rec_valid), .rec_out_ready(loop_ready), .rec_out_meta(rec_meta), .rec_out_tcp(rec_tcp), .rec_out_desc(rec_desc),
    .rec_in_valid(loop_valid), .rec_in_ready(rec_ready), .rec_in_meta(rec_meta), .rec_in_tcp(rec_tcp), .rec_in_desc(rec_desc),
    .tx_valid, .tx_ready, .tx_data, .tx_sop, .tx_eop, .tx_bytes, .tx_status, .tx_gap_short, .link_up, .tx_enable,
    .host_valid, .host_ready, .host_data, .host_sop, .host_eop, .host_bytes, .host_abort, .host_port, .host_code, .host_length,
    .exc_rate, .exc_rate_load,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .count_record, .count_injected, .count_forwarded, .count_to_host, .count_drop, .drop_reason, .count_no_cell,
    .queue_busy, .tx_progress, .ingress_waiting, .ingress_progress
  );

  // FRAME STORE
  typedef struct {
    byte unsigned bytes[2048];
    int length;
    meta_t meta;      // metadata as the slots would leave it
    int sent_cycle;   // last word handed to the buffer
    bit cut;          // closed by the MAC with a cut word, makes no record
    bit idle_port;    // its egress port had nothing queued when the record was granted
  } frame_t;

  frame_t frames[$];             // every frame, by id
  int pending_rx[4][$];          // ids per ingress port, in order
  int pending_inj[$];
  int record_ids[4][$];          // ids per ingress port awaiting their record
  int inj_ids[$];
  int expect_tx[4][$];
  int expect_host[$];
  int errors = 0, forwarded = 0, to_host = 0, dropped = 0, received_tx = 0, received_host = 0, no_cells = 0;
  int max_latency = 0;
  int in_flight = 0;
  bit allow_cap = 0;
  int cap_drops = 0;
  int no_cell_seen = 0;
  bit [3:0] tx_busy = 0;
  int latency_max_phase = 0;
  int port_gap = 6;
  bit latency_judged = 1;        // cleared while the testbench itself holds the records

  function automatic void fail(string text);
    $display("ERROR %0d: %s", cycle, text);
    errors++;
  endfunction

  function automatic longint mac_of(int id);
    longint m = 0;
    for (int i = 0; i < 6; i++) m = (m << 8) | longint'(frames[id].bytes[i]);
    return m;
  endfunction

  // Builds a frame and its metadata. action: 0 forward, 1 forward with rewrite of the
  // destination, 2 forward with rewrite of the source, 3 drop, 4 host, 5 new destination MAC only.
  function automatic int new_frame(int in_port, int kind, int vlan, int ihl, int length, int action);
    frame_t f;
    int s_ip, d_ip, s_pt, d_pt;
    if (kind != 3 && length < 18 + 4 * ihl + 24) length = 18 + 4 * ihl + 24;
    f.length = ref_make_frame(kind, vlan, ihl, length, f.bytes);
    ref_parse_fields(f.bytes, f.length, s_ip, d_ip, s_pt, d_pt);
    f.meta = '0;
    f.meta.dst_mac = mac_of_bytes(f.bytes);
    f.meta.src_ip = s_ip;
    f.meta.dst_ip = d_ip;
    f.meta.src_port = 16'(s_pt);
    f.meta.dst_port = 16'(d_pt);
    f.meta.in_port = 3'(in_port);
    f.meta.frame_class = 6'(ref_frame_class(f.bytes, f.length));
    f.meta.out_port = 4'(in_port ^ 1);
    f.meta.next_stage = STAGE_EGRESS;
    case (action)
      1: begin f.meta.dst_ip = $urandom; f.meta.dst_port = 16'($urandom); f.meta.dst_mac = {$urandom, 16'h1234}; f.meta.rewrite = 1; end
      2: begin f.meta.src_ip = $urandom; f.meta.src_port = 16'($urandom); f.meta.rewrite = 1; end
      3: begin f.meta.next_stage = STAGE_DROP; f.meta.drop_reason = DROP_ACL; end
      4: begin f.meta.next_stage = STAGE_HOST; f.meta.out_port = {1'b1, 3'(in_port)}; f.meta.acl_result = {ACL_HOST, 7'd5}; f.meta.acl_host = 1; end
      6: begin f.meta.next_stage = STAGE_HOST; f.meta.out_port = {1'b1, 3'(in_port)}; end
      7: begin f.meta.next_stage = STAGE_HOST; f.meta.out_port = {1'b1, 3'(in_port)}; f.meta.acl_host = 1; end
      5: f.meta.dst_mac = 48'h0A0B0C0D0E0F;
      default: ;
    endcase
    frames.push_back(f);
    return frames.size() - 1;
  endfunction

  // The parser leaves the fields that a class does not use as it captured them, so the
  // driven result carries noise there, and the join must zero it.
  function automatic meta_t with_noise(meta_t m, int length);
    logic [4:0] code;
    code = m.frame_class[4:0];
    if (length < 12) begin
      m.dst_mac = {$urandom, 16'($urandom)};
      m.src_mac = {$urandom, 16'($urandom)};
    end
    if (!m.frame_class[5]) m.vlan_id = 12'($urandom);
    if (code > CLS_FRAGMENT) begin
      m.src_ip = $urandom;
      m.dst_ip = $urandom;
      m.proto  = 8'($urandom);
    end
    if (code != CLS_TCP && code != CLS_UDP) m.src_port = 16'($urandom);
    if (code > CLS_ICMP) m.dst_port = 16'($urandom);
    return m;
  endfunction

  function automatic logic [47:0] mac_of_bytes(byte unsigned b[2048]);
    return {b[0], b[1], b[2], b[3], b[4], b[5]};
  endfunction

  // RECEIVE DRIVERS
  for (genvar p = 0; p < 4; p++) begin : rx_driver
    initial begin
      @(negedge rst);
      forever begin
        if (pending_rx[p].size() == 0) begin
          @(posedge clk);
        end else begin
          automatic int id = pending_rx[p].pop_front();
          automatic int words = (frames[id].length + 7) / 8;
          in_flight++;
          for (int w = 0; w < words; w++) begin
            automatic logic [63:0] d = '0;
            for (int b = 0; b < 8; b++)
              if (8*w + b < frames[id].length) d[8*b +: 8] = frames[id].bytes[8*w + b];
            // Inputs change at the falling edge, and ready is sampled just after it.
            @(negedge clk);
            rx_valid[p] = 1; rx_data[p] = d; rx_sop[p] = (w == 0); rx_eop[p] = (w == words - 1);
            rx_bytes[p] = 3'(frames[id].length % 8);
            rx_cut[p] = (w == words - 1) && frames[id].cut;
            #1;
            while (!rx_ready[p]) begin @(negedge clk); #1; end
            @(negedge clk);
            rx_valid[p] = 0; rx_cut[p] = 0;
            if (w == words - 1) begin
              frames[id].sent_cycle = cycle;
              if (!frames[id].cut) record_ids[p].push_back(id);
              in_flight--;
            end
            repeat (port_gap) @(posedge clk);
          end
          // The parser result follows the last word by a few cycles.
          fork begin
            automatic meta_t m = with_noise(frames[id].meta, frames[id].length);
            automatic tcp_sb_t t = (m.frame_class[4:0] == CLS_TCP) ? '0 : {$urandom, $urandom, $urandom, 16'($urandom)};
            repeat (3) @(posedge clk);
            parse_meta[p] <= m;
            parse_tcp[p] <= t;
            parse_valid[p] <= 1;
            @(posedge clk);
            parse_valid[p] <= 0;
          end join_none
          repeat (port_gap + 6) @(posedge clk);
        end
      end
    end
  end

  // INJECTION DRIVER
  initial begin
    @(negedge rst);
    forever begin
      if (pending_inj.size() == 0) @(posedge clk);
      else begin
        automatic int id = pending_inj.pop_front();
        automatic int words = (frames[id].length + 7) / 8;
        inj_ids.push_back(id);
        for (int w = 0; w < words; w++) begin
          automatic logic [63:0] d = '0;
          // Bytes past the end of the frame carry noise, which the unit must never use.
          for (int b = 0; b < 8; b++)
            d[8*b +: 8] = (8*w + b < frames[id].length) ? frames[id].bytes[8*w + b] : 8'(8'hA5 + b);
          @(negedge clk);
          inj_valid = 1; inj_data = d; inj_sop = (w == 0); inj_eop = (w == words - 1);
          inj_bytes = 3'(frames[id].length % 8); inj_port = frames[id].meta.in_port;
          #1;
          while (!inj_ready) begin @(negedge clk); #1; end
          @(negedge clk);
          inj_valid = 0;
        end
        frames[id].sent_cycle = cycle;
        while (!inj_answer) @(posedge clk);
        if (!inj_accepted) fail("injection refused");
      end
    end
  end

  // RECORD MONITOR: expectations in record order
  always @(posedge clk) begin
    if (!rst && loop_valid && rec_ready) begin
      int id;
      if (rec_meta.frame_class[4:0] == CLS_INJECTED) begin
        id = inj_ids.pop_front();
        if (rec_meta.dst_mac != frames[id].meta.dst_mac)
          fail($sformatf("injected frame %0d of %0d bytes: dst_mac %012x, want %012x", id, frames[id].length,
                         rec_meta.dst_mac, frames[id].meta.dst_mac));
      end else begin
        if (record_ids[rec_meta.in_port[1:0]].size() == 0) begin
          fail($sformatf("record from port %0d that no frame should make", rec_meta.in_port));
          id = 0;
        end else id = record_ids[rec_meta.in_port[1:0]].pop_front();
        if (rec_meta != frames[id].meta) fail($sformatf("record of frame %0d changed", id));
        if (rec_tcp != '0) fail($sformatf("record of frame %0d has a TCP sideband", id));
      end
      if (rec_desc.length != 11'(frames[id].length)) fail($sformatf("record length %0d, frame %0d", rec_desc.length, frames[id].length));
      if (frames[id].meta.drop_reason != 0) dropped++;
      else if (frames[id].meta.next_stage == STAGE_HOST) expect_host.push_back(id);
      else if (!link_up[frames[id].meta.out_port[1:0]]) begin
        dropped++;
      end else begin
        frames[id].idle_port = latency_judged && expect_tx[frames[id].meta.out_port[1:0]].size() == 0 && !tx_busy[frames[id].meta.out_port[1:0]] &&
                               tx_ready[frames[id].meta.out_port[1:0]];
        expect_tx[frames[id].meta.out_port[1:0]].push_back(id);
      end
    end
  end

  // TRANSMIT MONITORS
  for (genvar p = 0; p < 4; p++) begin : tx_monitor
    byte unsigned got[2048];
    int got_length = 0;
    int first_cycle = 0;
    always @(posedge clk) begin
      if (!rst && tx_valid[p] && tx_ready[p]) begin
        if (tx_sop[p]) begin got_length = 0; first_cycle = cycle; tx_busy[p] = 1; end
        if (tx_eop[p]) tx_busy[p] = 0;
        for (int b = 0; b < 8; b++)
          if (!tx_eop[p] || tx_bytes[p] == 0 || b < int'(tx_bytes[p])) begin
            got[got_length] = tx_data[p][8*b +: 8];
            got_length++;
          end
        if (tx_eop[p]) begin
          if (expect_tx[p].size() == 0) fail($sformatf("port %0d sent an unexpected frame", p));
          else begin
            automatic int id = expect_tx[p].pop_front();
            byte unsigned want[2048];
            automatic int latency = first_cycle - frames[id].sent_cycle;
            if (frames[id].idle_port && latency > max_latency) max_latency = latency;
            if (frames[id].idle_port && latency > latency_max_phase) latency_max_phase = latency;
            ref_egress(frames[id].bytes, frames[id].length, longint'(frames[id].meta.dst_mac),
                       int'(frames[id].meta.src_ip), int'(frames[id].meta.dst_ip),
                       int'(frames[id].meta.src_port), int'(frames[id].meta.dst_port),
                       int'(frames[id].meta.rewrite), want);
            if (got_length != frames[id].length) fail($sformatf("port %0d frame %0d length %0d want %0d", p, id, got_length, frames[id].length));
            for (int b = 0; b < frames[id].length; b++)
              if (got[b] != want[b]) begin
                fail($sformatf("port %0d frame %0d byte %0d got %02x want %02x", p, id, b, got[b], want[b]));
                break;
              end
            if (tx_status[p][0]) fail("abort");
            received_tx++;
          end
        end
      end
    end
  end

  // HOST MONITOR
  byte unsigned host_got[2048];
  int host_got_length = 0;
  always @(posedge clk) begin
    if (!rst && host_valid && host_ready) begin
      if (host_sop) host_got_length = 0;
      for (int b = 0; b < 8; b++)
        if (!host_eop || host_bytes == 0 || b < int'(host_bytes)) begin
          host_got[host_got_length] = host_data[8*b +: 8];
          host_got_length++;
        end
      if (host_eop) begin
        automatic int id = expect_host.pop_front();
        if (host_got_length != frames[id].length || host_length != 11'(frames[id].length)) fail("host length");
        if (host_port != frames[id].meta.in_port || host_code != frames[id].meta.acl_host) fail("host port or code");
        for (int b = 0; b < frames[id].length; b++)
          if (host_got[b] != frames[id].bytes[b]) begin fail($sformatf("host byte %0d", b)); break; end
        received_host++;
      end
    end
  end

  always @(posedge clk) begin
    if (count_forwarded) forwarded++;
    if (count_to_host) to_host++;
    if (count_no_cell) no_cells++;
    if (count_drop && drop_reason != DROP_ACL && !(allow_cap && drop_reason == DROP_QUEUE_CAP)) fail($sformatf("drop reason %0d", drop_reason));
    if (count_drop && drop_reason == DROP_QUEUE_CAP) cap_drops++;
  end

  for (genvar p = 0; p < 4; p++) begin : no_cell_watch
    always @(posedge clk) if (!rst && rx_no_cell[p]) begin
      void'(record_ids[p].pop_back());
      no_cell_seen++;
    end
  end

  // No port takes a transfer while the unit is in reset.
  always @(posedge clk) begin
    if (rst && rec_ready) fail("egress slot ready in reset");
    if (rst && inj_ready) fail("injection port ready in reset");
    if (rst && rx_ready != '0) fail($sformatf("receive ports %b ready in reset", rx_ready));
  end

  // Longest wait of a record at the egress slot, in cycles.
  int slot_wait = 0, slot_wait_max = 0;
  always @(posedge clk) begin
    if (!rst && loop_valid && !rec_ready) slot_wait++;
    else slot_wait = 0;
    if (slot_wait > slot_wait_max) slot_wait_max = slot_wait;
  end

  task automatic reg_write(input int offset, input logic [31:0] data);
    @(posedge clk);
    reg_req <= 1; reg_we <= 1; reg_addr <= 22'((32'h100000 + offset) >> 2); reg_wdata <= data;
    @(posedge clk);
    reg_req <= 0; reg_we <= 0;
    while (!reg_ack) @(posedge clk);
  endtask

  task automatic reg_read(input int offset, output logic [31:0] data);
    @(posedge clk);
    reg_req <= 1; reg_we <= 0; reg_addr <= 22'((32'h100000 + offset) >> 2);
    @(posedge clk);
    reg_req <= 0;
    while (!reg_ack) @(posedge clk);
    data = reg_rdata;
  endtask

  task automatic wait_idle(input int limit);
    automatic int waited = 0;
    while ((expect_tx[0].size() + expect_tx[1].size() + expect_tx[2].size() + expect_tx[3].size() +
            expect_host.size() + pending_rx[0].size() + pending_rx[1].size() + pending_rx[2].size() +
            pending_rx[3].size() + record_ids[0].size() + record_ids[1].size() + record_ids[2].size() +
            record_ids[3].size() + pending_inj.size() + inj_ids.size() + in_flight) != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (200) @(posedge clk);
    if (waited >= limit) begin
      fail("timeout waiting for the traffic to drain");
      $display("expect %0d %0d %0d %0d host %0d rx %0d %0d %0d %0d rec %0d %0d %0d %0d inj %0d %0d flight %0d",
        expect_tx[0].size(), expect_tx[1].size(), expect_tx[2].size(), expect_tx[3].size(), expect_host.size(),
        pending_rx[0].size(), pending_rx[1].size(), pending_rx[2].size(), pending_rx[3].size(),
        record_ids[0].size(), record_ids[1].size(), record_ids[2].size(), record_ids[3].size(),
        pending_inj.size(), inj_ids.size(), in_flight);
    end
  endtask

  // TESTS
  initial begin
    logic [31:0] value;
    int start, records;
    repeat (5) @(posedge clk);
    rst = 0;
    repeat (600) @(posedge clk);
    reg_read(32'h60020, value);
    if (value != 512) fail($sformatf("free cells after reset %0d", value));

    // Plain forwarding on four ports, lengths across one and several cells.
    for (int i = 0; i < 12; i++)
      for (int p = 0; p < 4; p++) begin
        int lengths[6] = '{60, 64, 104, 105, 300, 1518};
        pending_rx[p].push_back(new_frame(p, $urandom % 4, $urandom % 2, 5, lengths[(i + p) % 6], (i % 3 == 0) ? 5 : 0));
      end
    wait_idle(200000);
    $display("phase forward: sent %0d, received %0d", 48, received_tx);

    // Drops free their cells.
    for (int i = 0; i < 8; i++)
      for (int p = 0; p < 4; p++)
        pending_rx[p].push_back(new_frame(p, 0, 0, 5, (i % 2) ? 1518 : 200, 3));
    wait_idle(200000);
    reg_read(32'h60020, value);
    if (value != 512) fail($sformatf("free cells after drops %0d", value));
    $display("phase drop: dropped %0d, free cells %0d", dropped, value);

    // Rewrites with checksum updates against the model, TCP and UDP, vlan, with options.
    for (int i = 0; i < 100; i++) begin
      automatic int p = i % 4;
      automatic int kind = (i / 4) % 3;
      pending_rx[p].push_back(new_frame(p, kind, (i / 12) % 2, 5 + (i % 5) * (i % 2), 60 + (i * 37) % 400, 1 + (i / 2) % 2));
    end
    wait_idle(400000);
    $display("phase rewrite: received %0d", received_tx);

    // Host queue and injection.
    for (int i = 0; i < 6; i++) pending_rx[i % 4].push_back(new_frame(i % 4, 1, 0, 5, 80 + 100 * i, (i % 3 == 0) ? 4 : (i % 3 == 1) ? 6 : 7));
    for (int i = 0; i < 4; i++) begin
      automatic int id = new_frame(i, 3, 0, 5, (i == 0) ? 20 : 90 * i, 0);
      frames[id].meta.out_port = 4'(i);
      pending_inj.push_back(id);
    end
    wait_idle(200000);
    $display("phase host and injection: host %0d, total sent %0d", received_host, received_tx);

    // Injected frames of 1 to 7 bytes keep every byte they have. The MAC pads them later.
    for (int length = 1; length <= 7; length++) begin
      frame_t f;
      f.length = length;
      for (int b = 0; b < length; b++) f.bytes[b] = 8'(8'h10 * length + b);
      f.meta = '0;
      for (int b = 0; b < 6; b++) f.meta.dst_mac[47 - 8*b -: 8] = (b < length) ? f.bytes[b] : 8'h00;
      f.meta.in_port = 3'(length % 4);
      f.meta.out_port = 4'(length % 4);
      f.meta.next_stage = STAGE_EGRESS;
      f.meta.frame_class = 6'(CLS_INJECTED);
      frames.push_back(f);
      pending_inj.push_back(frames.size() - 1);
    end
    wait_idle(200000);
    $display("phase short injection: total sent %0d", received_tx);

    // Line rate of minimum frames on four ports: a frame every 60 cycles a port, against
    // 67.2 at 1 Gb/s.
    $display("latency, idle port: %0d cycles", latency_max_phase);
    latency_max_phase = 0;
    port_gap = 3;
    start = cycle;
    records = received_tx;
    slot_wait_max = 0;
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < 4; p++) pending_rx[p].push_back(new_frame(p, i % 2, 0, 5, 60, (i % 4 == 1) ? 1 : 0));
    wait_idle(200000);
    $display("phase line rate: %0d frames in %0d cycles, %.1f cycles a frame a slice, latency at idle ports %0d cycles",
             received_tx - records, cycle - start - 200, real'(cycle - start - 200) / real'(received_tx - records), latency_max_phase);
    $display("phase line rate: longest wait of a record at the egress slot %0d cycles", slot_wait_max);
    if (real'(cycle - start - 200) / real'(received_tx - records) > 16.8) fail("line rate not kept");
    if (slot_wait_max >= 8) fail("the egress slot took longer than 8 cycles for a record");
    if (latency_max_phase > 300) fail("latency above 3 us at an idle port");

    // A frame cut by the MAC makes no record and returns its cells, one cell or several.
    for (int i = 0; i < 8; i++) begin
      automatic int id = new_frame(i % 4, 0, 0, 5, (i < 4) ? 64 : 400, 0);
      frames[id].cut = 1;
      pending_rx[i % 4].push_back(id);
      pending_rx[i % 4].push_back(new_frame(i % 4, 1, 0, 5, 100, 0));
    end
    no_cell_seen = 0;
    wait_idle(200000);
    reg_read(32'h60020, value);
    if (value != 512) fail($sformatf("free cells after cut frames %0d", value));
    if (no_cell_seen != 0) fail("a cut frame counted as refused for want of a cell");
    $display("phase cut: free cells %0d, sent %0d", value, received_tx);

    // A one-word frame behind a frame whose record is held keeps both parser results apart.
    stall_records = 1;
    latency_judged = 0;
    for (int p = 0; p < 4; p++) begin
      automatic int id;
      pending_rx[p].push_back(new_frame(p, 0, 0, 5, 200, 0));
      id = new_frame(p, 3, 0, 5, 60, 3);
      frames[id].length = 8;
      frames[id].meta.dst_mac = '0;
      frames[id].meta.src_mac = '0;
      pending_rx[p].push_back(id);
      pending_rx[p].push_back(new_frame(p, 1, 0, 5, 70, 0));
    end
    repeat (400) @(posedge clk);
    stall_records = 0;
    wait_idle(200000);
    reg_read(32'h60020, value);
    if (value != 512) fail($sformatf("free cells after short frames %0d", value));
    latency_judged = 1;
    $display("phase short frame behind a held record: sent %0d, dropped %0d", received_tx, dropped);

    // Link down empties a stalled queue, and later frames for the port are dropped.
    tx_ready[1] = 0;
    for (int i = 0; i < 10; i++) pending_rx[0].push_back(new_frame(0, 0, 0, 5, 300, 0));
    while (pending_rx[0].size() != 0 || in_flight != 0 || record_ids[0].size() != 0) @(posedge clk);
    repeat (100) @(posedge clk);
    reg_read(32'h60034, value);
    $display("phase link down: port 1 depth %0d before", value);
    allow_cap = 1;
    link_up[1] = 0;
    repeat (300) @(posedge clk);
    for (int i = 0; i < 4; i++) pending_rx[0].push_back(new_frame(0, 0, 0, 5, 100, 0));
    while (pending_rx[0].size() != 0 || in_flight != 0 || record_ids[0].size() != 0) @(posedge clk);
    repeat (100) @(posedge clk);
    // The frame that was on its way out completes, the rest are gone.
    while (expect_tx[1].size() > 1) void'(expect_tx[1].pop_back());
    tx_ready[1] = 1;
    begin
      automatic int polls = 0;
      do begin
        repeat (50) @(posedge clk);
        reg_read(32'h60034, value);
        polls++;
      end while (value != 0 && polls < 60);
      $display("phase link down: queue empty within %0d cycles of the transmitter starting", polls * 54);
    end
    if (value != 0) fail($sformatf("port 1 depth %0d after link down", value));
    if (expect_tx[1].size() != 0) begin
      $display("note: %0d frames for port 1 not sent after link down", expect_tx[1].size());
      expect_tx[1].delete();
    end
    reg_read(32'h60020, value);
    if (value != 512) fail($sformatf("free cells after link down %0d", value));
    $display("phase link down: cap drops %0d, free cells %0d", cap_drops, value);
    link_up[1] = 1;
    allow_cap = 0;

    // No free cell: port 3 stalled with a cap above the buffer, long frames from port 2.
    reg_write(32'h6000C, 600);
    tx_ready[3] = 0;
    for (int i = 0; i < 45; i++) pending_rx[2].push_back(new_frame(2, 0, 0, 5, 1518, 0));
    while (pending_rx[2].size() != 0 || in_flight != 0) @(posedge clk);
    repeat (200) @(posedge clk);
    reg_read(32'h60020, value);
    $display("phase no cell: %0d frames refused, free cells %0d while stalled", no_cell_seen, value);
    if (no_cell_seen == 0) fail("no frame was refused");
    tx_ready[3] = 1;
    wait_idle(200000);

    reg_read(32'h60020, value);
    if (value != 512) fail($sformatf("free cells at end %0d", value));
    $display("forwarded %0d to_host %0d dropped %0d no_cell %0d max latency %0d cycles", forwarded, to_host, dropped, no_cells, max_latency);
    if (max_latency > 300) fail($sformatf("latency %0d cycles at an idle port, above 3 us", max_latency));
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL: global timeout");
  end
endmodule
