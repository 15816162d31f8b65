// Tests of the top-level testbench, included in tb_top.

// ADDRESSES
localparam int unsigned GLOBAL_STATUS   = 32'h000008;
localparam int unsigned TICK_PERIOD     = 32'h000010;
localparam int unsigned RELAY_ENABLE    = 32'h000018;
localparam int unsigned WATCHDOG        = 32'h00001C;
localparam int unsigned WATCHDOG_LIMIT  = 32'h000020;
localparam int unsigned EXC_RATE_A      = 32'h000024;
localparam int unsigned MDIO_CMD        = 32'h010000;
localparam int unsigned MDIO_STATUS     = 32'h010004;
localparam int unsigned BRIDGE_STATUS   = 32'h020000;

localparam int unsigned FW_TIMEOUT_SYN  = 32'h30000;
localparam int unsigned FW_TIMEOUT_EST  = 32'h30004;
localparam int unsigned FW_TIMEOUT_UDP  = 32'h30010;
localparam int unsigned FW_SERVICE      = 32'h31000;
localparam int unsigned FW_SERVER       = 32'h32000;
localparam int unsigned L2_CTRL         = 32'h40000;
localparam int unsigned L2_MAC_HI       = 32'h40004;
localparam int unsigned L2_MAC_LO       = 32'h40008;
localparam int unsigned L2_CMD          = 32'h4000C;
localparam int unsigned CT_CTRL         = 32'h50000;
localparam int unsigned CT_STATUS       = 32'h50004;
localparam int unsigned CT_HOST_KEY     = 32'h50010;
localparam int unsigned CT_HOST_CMD     = 32'h50020;
localparam int unsigned QUEUE_CAP       = 32'h60000;
localparam int unsigned HIGH_WATER      = 32'h60010;
localparam int unsigned FREE_CELLS      = 32'h60020;
localparam int unsigned QUEUE_DEPTH     = 32'h60030;
localparam int unsigned CT_LOOKUPS      = 32'h70050;

localparam int TCP_FLAG_FIN = 8'h01;
localparam int TCP_FLAG_SYN = 8'h02;
localparam int TCP_FLAG_RST = 8'h04;
localparam int TCP_FLAG_ACK = 8'h10;

function automatic int unsigned mac_config(input int port);
  return 32'h080030 + 32'h10000 * port;
endfunction

function automatic longint host_mac(input int port, input int host);
  return 64'h0200_0000_0000 | (longint'(port) << 8) | longint'(host);
endfunction

// COMMON STEPS
task automatic wait_phys_idle(input int limit_us);
  realtime limit;
  limit = $realtime + limit_us * 1000.0;
  for (int p = 0; p < 8; p++)
    while (tb_phy_busy(p)) begin
      #1us;
      if ($realtime > limit) begin
        tb_fail($sformatf("port %0d still sending after %0d us", p, limit_us));
        return;
      end
    end
endtask

task automatic mixed_all(input int count, input int seed, input int gap, input bit specials);
  for (int p = 0; p < 8; p++) tb_send_mixed(p, count, seed + p, gap, int'(specials));
endtask

// A TCP connection from a client on port (even or odd) to a server on its peer port, with
// the handshake, some data each way, and optionally the close.
task automatic tcp_session(input int port, input int client_ip, input int server_ip,
                           input int client_port, input int server_port, input int frames,
                           input bit close, input int wait_ns);
  longint cmac, smac;
  int cseq, sseq;
  cmac = host_mac(port, 16 + client_port % 8);
  smac = host_mac(port ^ 1, 32 + server_port % 8);
  cseq = 1000 * client_port;
  sseq = 7000 * server_port;
  tb_send_tcp(port, smac, cmac, -1, client_ip, server_ip, client_port, server_port, TCP_FLAG_SYN,
              cseq, 0, 65535, 7, 0, 12);
  #(wait_ns * 1ns);
  tb_send_tcp(port ^ 1, cmac, smac, -1, server_ip, client_ip, server_port, client_port,
              TCP_FLAG_SYN | TCP_FLAG_ACK, sseq, cseq + 1, 65535, 7, 0, 12);
  #(wait_ns * 1ns);
  cseq++;
  sseq++;
  tb_send_tcp(port, smac, cmac, -1, client_ip, server_ip, client_port, server_port, TCP_FLAG_ACK,
              cseq, sseq, 1024, -1, 0, 12);
  for (int i = 0; i < frames; i++) begin
    tb_send_tcp(port, smac, cmac, -1, client_ip, server_ip, client_port, server_port,
                TCP_FLAG_ACK, cseq, sseq, 1024, -1, 100, 12);
    cseq += 100;
    tb_send_tcp(port ^ 1, cmac, smac, -1, server_ip, client_ip, server_port, client_port,
                TCP_FLAG_ACK, sseq, cseq, 1024, -1, 200, 12);
    sseq += 200;
  end
  if (close) begin
    #(wait_ns * 1ns);
    tb_send_tcp(port, smac, cmac, -1, client_ip, server_ip, client_port, server_port,
                TCP_FLAG_FIN | TCP_FLAG_ACK, cseq, sseq, 1024, -1, 0, 12);
    #(wait_ns * 1ns);
    tb_send_tcp(port ^ 1, cmac, smac, -1, server_ip, client_ip, server_port, client_port,
                TCP_FLAG_FIN | TCP_FLAG_ACK, sseq, cseq + 1, 1024, -1, 0, 12);
    #(wait_ns * 1ns);
    tb_send_tcp(port, smac, cmac, -1, client_ip, server_ip, client_port, server_port,
                TCP_FLAG_ACK, cseq + 1, sseq + 1, 1024, -1, 0, 12);
  end
endtask

task automatic read_slice(input int s, input int unsigned offset, output int unsigned value);
  reg_read(SLICE_BASE[s] + offset, value);
endtask

task automatic write_slice(input int s, input int unsigned offset, input int unsigned value);
  reg_write(SLICE_BASE[s] + offset, value);
endtask

// Waits for a reset signal to fall, then for the first edge of its clock.
task automatic wait_release(input string domain, input int index);
  case (domain)
    "rx":   begin wait (reset_request[index] == 1'b0); @(posedge rgmii_rxc[index]); end
    "tx":   begin wait (tx_rst == 1'b0); @(posedge dut.tx_clk); end
    "sram": begin wait (sram_rst[index] == 1'b0); @(posedge dut.sram_clk); end
    "core": begin wait (core_rst == 1'b0); @(posedge core_clk); end
    "host": begin wait (host_rst == 1'b0); @(posedge usb_clk); end
    default: tb_fail($sformatf("wait_release: unknown domain %s", domain));
  endcase
endtask

// Checks that the time base and relays behave after a test that changed them.
task automatic expect_relays(input logic [3:0] want, input string what);
  if (relay !== want) tb_fail($sformatf("%s: relay %b, expected %b", what, relay, want));
endtask

// Any two services and servers on slice s, after the enable protocol: enable bits last.
task automatic set_service(input int s, input int index, input int address, input int port,
                           input bit udp, input longint pool);
  write_slice(s, FW_SERVICE + 16 * index + 4, 0);
  write_slice(s, FW_SERVICE + 16 * index, address);
  write_slice(s, FW_SERVICE + 16 * index + 8, pool[31:0]);
  write_slice(s, FW_SERVICE + 16 * index + 12, pool[63:32]);
  write_slice(s, FW_SERVICE + 16 * index + 4, 32'h8000_0000 | (int'(udp) << 16) | port);
endtask

task automatic set_server(input int s, input int index, input int address, input int port,
                          input int weight, input bit udp, input longint mac);
  write_slice(s, FW_SERVER + 16 * index + 4, 0);
  write_slice(s, FW_SERVER + 16 * index, address);
  write_slice(s, FW_SERVER + 16 * index + 8, mac[47:32]);
  write_slice(s, FW_SERVER + 16 * index + 12, mac[31:0]);
  write_slice(s, FW_SERVER + 16 * index + 4,
              32'h8000_0000 | (int'(udp) << 24) | (weight << 16) | port);
endtask

// TESTS
task automatic test_top_smoke();
  standard_setup();
  usb.txe_stall = 30;
  fork
    mixed_all(40, 11, 0, 1'b1);
    begin
      for (int seg = 0; seg < 4; seg++)
        tcp_session(2 * seg, 32'h0A000010 + seg, 32'h0A800010 + seg, 40000 + seg, 443, 3, 1'b1,
                    3000);
    end
  join
  wait_phys_idle(500);
endtask

task automatic test_line_rate_stall();
  standard_setup();
  usb.txe_stall = 60;
  for (int p = 0; p < 8; p++) begin
    for (int i = 0; i < 60; i++) begin
      if (i % 5 == 4) tb_send_special(p, 64'hFFFF_FFFF_FFFF, host_mac(p, 1), 2, i, 12);
      else tb_send_udp(p, host_mac(p ^ 1, 2), host_mac(p, 1), -1, 32'h0A000001 + p,
                       32'h0A100001 + i % 4, 5000 + i % 4, 53, 0, 12);
    end
  end
  wait_phys_idle(500);
endtask

task automatic test_rx_errors();
  standard_setup();
  for (int p = 0; p < 8; p++)
    for (int kind = 6; kind <= 22; kind++)
      if (kind < 15 || kind > 16)
        tb_send_special(p, host_mac(p ^ 1, 1), host_mac(p, 1), kind, 17 * p + kind, 12);
  wait_phys_idle(500);
endtask

task automatic test_class_actions();
  standard_setup();
  // ports differ in what they do with IPv6, ARP and other frames
  for (int p = 0; p < 8; p++) begin
    set_class(p, 5, class_entry(p % 4, p % 4 == 0 ? 4 : p % 4 == 1 ? 5 : p % 4 == 2 ? 6 : 7, 1'b0));
    set_class(p, 6, class_entry(0, p % 2 ? 4 : 6, 1'b0));
    set_class(p, 7, class_entry(0, p % 3 == 0 ? 5 : 7, 1'b0));
  end
  for (int p = 0; p < 8; p++)
    for (int i = 0; i < 6; i++) begin
      tb_send_special(p, host_mac(p ^ 1, 3), host_mac(p, 3), 0, i, 12);
      tb_send_special(p, host_mac(p ^ 1, 3), host_mac(p, 3), 1, i, 12);
      tb_send_special(p, 64'hFFFF_FFFF_FFFF, host_mac(p, 3), 2, i, 12);
      tb_send_special(p, host_mac(p ^ 1, 3), host_mac(p, 3), 3, i, 12);
      tb_send_special(p, host_mac(p ^ 1, 3), host_mac(p, 3), 15, i, 12);
      tb_send_special(p, host_mac(p ^ 1, 3), host_mac(p, 3), 16, i, 12);
    end
  wait_phys_idle(500);
endtask

task automatic test_path_config_errors();
  standard_setup();
  // path 6: classifier points back to the dispatcher, path 7: firewall to itself,
  // path 8: L2 to the classifier, path 9: classifier to the drop stage
  for (int s = 0; s < 2; s++) begin
    set_path(s, 1, 6, 0);
    set_path(s, 2, 7, 2);
    set_path(s, 4, 8, 1);
    set_path(s, 1, 9, 7);
    set_path(s, 1, 8, 4);
  end
  for (int p = 0; p < 8; p++) begin
    set_class(p, 0, class_entry(6 + p % 4, 1, 1'b0));
    set_class(p, 1, class_entry(7, 2, 1'b1));
    set_class(p, 2, class_entry(0, 0, 1'b0));
    set_class(p, 3, class_entry(0, 7, 1'b0));
  end
  for (int p = 0; p < 8; p++)
    for (int i = 0; i < 8; i++) begin
      tb_send_tcp(p, host_mac(p ^ 1, 1), host_mac(p, 1), -1, 32'h0A000001, 32'h0A000002, 1000 + i,
                  80, TCP_FLAG_SYN, i, 0, 1000, -1, 0, 12);
      tb_send_udp(p, host_mac(p ^ 1, 1), host_mac(p, 1), -1, 32'h0A000001, 32'h0A000002, 1000 + i,
                  53, 10, 12);
      tb_send_special(p, host_mac(p ^ 1, 1), host_mac(p, 1), 0, i, 12);
      tb_send_special(p, host_mac(p ^ 1, 1), host_mac(p, 1), 5, i, 12);
    end
  wait_phys_idle(500);
endtask

// R1: denied SYNs open lookups that only the firewall-balancer unit can close.
task automatic test_acl_denied_syn();
  standard_setup();
  tb_acl_clear();
  tb_acl_rule(0, 0, 0, 0, 0, 65535, 23, 23, 6, 0, 2);
  for (int s = 0; s < 2; s++) load_acl(s, 1);
  for (int p = 0; p < 8; p += 2)
    for (int i = 0; i < 40; i++)
      tb_send_tcp(p, host_mac(p ^ 1, 1), host_mac(p, 1), -1, 32'h0A000100 + i, 32'h0A800001,
                  30000 + i, 23, TCP_FLAG_SYN, i * 1000, 0, 65535, -1, 0, 12);
  wait_phys_idle(500);
  #5us;
  // the same flows on a permitted port, and sessions on both slices
  for (int p = 0; p < 8; p += 2)
    for (int i = 0; i < 20; i++)
      tb_send_tcp(p, host_mac(p ^ 1, 1), host_mac(p, 1), -1, 32'h0A000100 + i, 32'h0A800001,
                  30000 + i, 22, TCP_FLAG_SYN, i * 1000, 0, 65535, -1, 0, 12);
  tcp_session(0, 32'h0A000050, 32'h0A800050, 41000, 22, 4, 1'b0, 2000);
  tcp_session(5, 32'h0A000051, 32'h0A800051, 41001, 22, 4, 1'b0, 2000);
  wait_phys_idle(500);
endtask

// R1: lookups opened on paths that skip the firewall, dropped by each slot, and a path
// rewritten while records are in flight.
task automatic test_lookup_close_paths();
  standard_setup();
  for (int s = 0; s < 2; s++) begin
    set_path(s, 1, 10, 4);   // classifier straight to L2: skips the firewall
    set_path(s, 4, 10, 5);
    set_path(s, 1, 11, 7);   // classifier drops by policy
    set_path(s, 1, 12, 1);   // classifier points at itself: configuration error
  end
  tb_acl_clear();
  tb_acl_rule(0, 0, 0, 0, 0, 65535, 25, 25, 6, 0, 2);
  for (int s = 0; s < 2; s++) load_acl(s, 1);
  for (int p = 0; p < 8; p++) set_class(p, 0, class_entry(10 + p % 3, 1, 1'b1));
  for (int p = 0; p < 8; p++)
    for (int i = 0; i < 24; i++)
      tb_send_tcp(p, host_mac(p ^ 1, 1), host_mac(p, 1), -1, 32'h0A000200 + i, 32'h0A800002,
                  20000 + i, i % 2 ? 25 : 80, TCP_FLAG_SYN, i, 0, 4096, -1, 0, 12);
  #3us;
  for (int p = 0; p < 8; p++) set_class(p, 0, class_entry(1, 1, 1'b1));
  for (int s = 0; s < 2; s++) set_path(s, 1, 10, 2);
  wait_phys_idle(500);
  #10us;
  for (int s = 0; s < 2; s++) begin
    int unsigned status;
    read_slice(s, CT_STATUS, status);
    if (!status[1]) tb_fail($sformatf("slice %0d: engine not empty after the lookups closed", s));
  end
endtask

// R2: one connection refreshed for five timeouts.
task automatic test_long_lived_refresh();
  longint beats_a;
  int unsigned lookups;
  standard_setup();
  reg_write(TICK_PERIOD, 1000);                  // 10 us a tick
  write_slice(0, FW_TIMEOUT_EST, 4);
  write_slice(0, CT_CTRL, 0);                    // no sweep beats in the count
  sram_a.mark_beats();
  tcp_session(0, 32'h0A000061, 32'h0A800061, 50000, 22, 0, 1'b0, 2000);
  for (int i = 0; i < 10; i++) begin
    #20us;
    tb_send_tcp(0, host_mac(1, 32 + 22 % 8), host_mac(0, 16 + 50000 % 8), -1, 32'h0A000061,
                32'h0A800061, 50000, 22, TCP_FLAG_ACK, 50000 * 1000 + 1 + i, 22 * 7000 + 1, 1024,
                -1, 1, 12);
  end
  wait_phys_idle(100);
  #5us;
  read_slice(0, CT_LOOKUPS, lookups);
  beats_a = longint'(sram_a.beats_since_mark());
  if (beats_a > 10 * longint'(lookups))
    tb_fail($sformatf("sram_beat_limit: %0d beats for %0d lookups, above 10 a lookup", beats_a,
                      lookups));
endtask

// R3: same-flow bursts on both ports of a segment across the expiry tick.
task automatic test_expiry_straddle();
  standard_setup();
  reg_write(TICK_PERIOD, 500);                   // 5 us a tick
  write_slice(0, FW_TIMEOUT_EST, 3);
  tcp_session(0, 32'h0A000071, 32'h0A800071, 51000, 22, 1, 1'b0, 2000);
  #10us;
  for (int t = 0; t < 6; t++) begin
    for (int i = 0; i < 4; i++) begin
      tb_send_tcp(0, host_mac(1, 32 + 6), host_mac(0, 16 + 51000 % 8), -1, 32'h0A000071,
                  32'h0A800071, 51000, 22, TCP_FLAG_ACK, 51000 * 1000 + 101, 22 * 7000 + 201, 1024,
                  -1, 0, 12);
      tb_send_tcp(1, host_mac(0, 16 + 51000 % 8), host_mac(1, 32 + 6), -1, 32'h0A800071,
                  32'h0A000071, 22, 51000, TCP_FLAG_ACK, 22 * 7000 + 201, 51000 * 1000 + 101, 1024,
                  -1, 0, 12);
    end
    #4us;
  end
  tb_send_tcp(0, host_mac(1, 32 + 6), host_mac(0, 16 + 51000 % 8), -1, 32'h0A000071, 32'h0A800071,
              51000, 22, TCP_FLAG_SYN, 99, 0, 1024, -1, 0, 12);
  wait_phys_idle(200);
endtask

// R6: one server in two pools, a client of each service, and a direct connection.
task automatic balancer_setup(input int s);
  for (int p = 4 * s; p < 4 * s + 4; p++) begin
    set_class(p, 0, class_entry(5, 2, 1'b1));
    set_class(p, 1, class_entry(5, 2, 1'b1));
  end
  set_server(s, 0, 32'hAC100001, 80, 1, 1'b0, host_mac(4 * s + 1, 40));
  set_server(s, 1, 32'hAC100002, 80, 1, 1'b0, host_mac(4 * s + 1, 41));
  set_service(s, 0, 32'hC0000201, 80, 1'b0, 64'h3);
  set_service(s, 1, 32'hC0000202, 80, 1'b0, 64'h1);
endtask

task automatic test_server_two_pools();
  standard_setup();
  balancer_setup(0);
  for (int c = 0; c < 2; c++) begin
    tb_send_tcp(0, host_mac(1, 9), host_mac(0, 9), -1, 32'h0B000001, 32'hC0000201 + c, 45000, 80,
                TCP_FLAG_SYN, 100 + c, 0, 8192, -1, 0, 12);
    #3us;
  end
  tb_send_tcp(0, host_mac(1, 40), host_mac(0, 9), -1, 32'h0B000002, 32'hAC100001, 45001, 80,
              TCP_FLAG_SYN, 300, 0, 8192, -1, 0, 12);
  #5us;
  // replies from server 0 to all three clients
  tb_send_tcp(1, host_mac(0, 9), host_mac(1, 40), -1, 32'hAC100001, 32'h0B000001, 80, 45000,
              TCP_FLAG_SYN | TCP_FLAG_ACK, 5000, 101, 8192, -1, 0, 12);
  tb_send_tcp(1, host_mac(0, 9), host_mac(1, 40), -1, 32'hAC100001, 32'h0B000002, 80, 45001,
              TCP_FLAG_SYN | TCP_FLAG_ACK, 5300, 301, 8192, -1, 0, 12);
  #5us;
  tb_send_tcp(0, host_mac(1, 9), host_mac(0, 9), -1, 32'h0B000001, 32'hC0000201, 45000, 80,
              TCP_FLAG_ACK, 101, 5001, 8192, -1, 20, 12);
  tb_send_tcp(0, host_mac(1, 40), host_mac(0, 9), -1, 32'h0B000002, 32'hAC100001, 45001, 80,
              TCP_FLAG_ACK, 301, 5301, 8192, -1, 20, 12);
  wait_phys_idle(100);
endtask

// C1: a server's two outbound connections to one endpoint, and one client port towards two
// services.
task automatic test_server_outbound_pair();
  standard_setup();
  balancer_setup(1);
  for (int k = 0; k < 2; k++)
    tb_send_tcp(5, host_mac(4, 7), host_mac(5, 40), -1, 32'hAC100001, 32'h08080808, 50001 + k, 443,
                TCP_FLAG_SYN, 10 + k, 0, 8192, -1, 0, 12);
  #4us;
  for (int k = 0; k < 2; k++)
    tb_send_tcp(4, host_mac(5, 40), host_mac(4, 7), -1, 32'h08080808, 32'hAC100001, 443, 50001 + k,
                TCP_FLAG_SYN | TCP_FLAG_ACK, 900 + k, 11 + k, 8192, -1, 0, 12);
  for (int k = 0; k < 2; k++)
    tb_send_tcp(4, host_mac(5, 9), host_mac(4, 9), -1, 32'h0B000009, 32'hC0000201 + k, 46000, 80,
                TCP_FLAG_SYN, 700 + k, 0, 8192, -1, 0, 12);
  #4us;
  for (int k = 0; k < 2; k++)
    tb_send_tcp(5, host_mac(4, 7), host_mac(5, 40), -1, 32'hAC100001, 32'h08080808, 50001 + k, 443,
                TCP_FLAG_ACK, 11 + k, 901 + k, 8192, -1, 10, 12);
  wait_phys_idle(100);
endtask

// R7: one MAC address live on both segments of a slice.
task automatic test_vrrp_mac_both_segments();
  longint vrrp;
  vrrp = 64'h0000_5E00_0101;
  standard_setup();
  for (int round = 0; round < 4; round++)
    for (int seg = 0; seg < 4; seg++) begin
      tb_send_udp(2 * seg, host_mac(2 * seg + 1, 5), vrrp, -1, 32'h0A000001, 32'h0A000002, 1000,
                  2000, 10, 12);
      tb_send_udp(2 * seg + 1, vrrp, host_mac(2 * seg + 1, 5), -1, 32'h0A000002, 32'h0A000001,
                  2000, 1000, 10, 12);
      tb_send_special(2 * seg + 1, vrrp, host_mac(2 * seg + 1, 6), 1, round, 12);
    end
  wait_phys_idle(100);
endtask

// R8: one domain reset alone in the middle of traffic.
task automatic traffic_during(input int mask, input int count);
  fork
    mixed_all(count, mask, 12, 1'b0);
    begin
      #4us;
      reset_domains(mask);
    end
  join
endtask

task automatic disturb_all(input bit on);
  for (int p = 0; p < 8; p++) tb_phy_disturb(p, int'(on));
endtask

task automatic test_reset_rx_traffic();
  standard_setup();
  for (int p = 0; p < 8; p++) begin
    tb_phy_disturb(p, 1);
    traffic_during(1 << p, 12);
    #2us;
    tb_phy_disturb(p, 0);
    wait_phys_idle(200);
    mixed_all(4, 100 + p, 0, 1'b0);
  end
  wait_phys_idle(200);
endtask

task automatic test_reset_tx_traffic();
  standard_setup();
  for (int p = 0; p < 8; p++) begin
    tb_tx_disturb(p, 1);
    tb_tx_optional(p, 1);
  end
  fork
    mixed_all(30, 5, 12, 1'b0);
    begin
      #6us;
      reset_domains(1 << 8);
    end
  join
  wait_phys_idle(200);
  #20us;
  for (int p = 0; p < 8; p++) tb_tx_disturb(p, 0);
  mixed_all(6, 55, 0, 1'b0);
  wait_phys_idle(200);
endtask

task automatic test_reset_sram_traffic();
  standard_setup();
  for (int s = 0; s < 2; s++) begin
    fork
      for (int seg = 0; seg < 2; seg++)
        for (int i = 0; i < 20; i++)
          tb_send_tcp(4 * s + 2 * seg, host_mac(4 * s + 2 * seg + 1, 1), host_mac(4 * s + 2 * seg, 1),
                      -1, 32'h0A000300 + i, 32'h0A800003, 21000 + i, 80, TCP_FLAG_SYN, i, 0, 4096,
                      -1, 0, 12);
      begin
        #5us;
        reset_domains(1 << (9 + s));
      end
    join
    wait_phys_idle(200);
    // table invalidation after the reset, then new connections
    begin
      int unsigned status;
      realtime limit;
      limit = $realtime + 3.0e6;
      do begin
        #50us;
        reg_read(GLOBAL_STATUS, status);
      end while (!status[2 + s] && $realtime < limit);
      if (!status[2 + s]) tb_fail($sformatf("slice %0d table not ready again after its reset", s));
    end
    tcp_session(4 * s, 32'h0A000090, 32'h0A800090, 52000 + s, 80, 2, 1'b0, 2000);
    wait_phys_idle(100);
  end
endtask

task automatic test_reset_core_traffic();
  standard_setup();
  disturb_all(1'b1);
  for (int p = 0; p < 8; p++) tb_tx_disturb(p, 1);
  traffic_during(1 << 11, 20);
  wait_phys_idle(200);
  #20us;
  disturb_all(1'b0);
  for (int p = 0; p < 8; p++) tb_tx_disturb(p, 0);
  power_up();
  standard_setup();
  mixed_all(10, 77, 0, 1'b0);
  wait_phys_idle(200);
endtask

task automatic test_reset_host_traffic();
  standard_setup();
  usb.txe_stall = 20;
  fork
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < 10; i++) begin
        tb_send_special(p, 64'hFFFF_FFFF_FFFF, host_mac(p, 2), 2, i, 12);
        tb_send_udp(p, host_mac(p ^ 1, 1), host_mac(p, 1), -1, 32'h0A000001, 32'h0A000002, 7000,
                    53, 20, 12);
      end
    begin
      #5us;
      reset_domains(1 << 12);
    end
  join
  wait_phys_idle(200);
endtask

// First access after each reset: a frame, a register access or an injection in the first
// cycle after the release. Each must be taken whole or held, never lost.
task automatic test_reset_rx_first_access();
  standard_setup();
  for (int p = 0; p < 8; p++) begin
    tb_host_reset(1 << p);
    wait (reset_request[p] == 1'b1);
    wait_release("rx", p);
    tb_send_udp(p, host_mac(p ^ 1, 1), host_mac(p, 1), -1, 32'h0A000001, 32'h0A000002, 4000 + p,
                53, 30, 12);
    begin
      int value;
      wait_answer(value);
    end
  end
  wait_phys_idle(100);
endtask

task automatic test_reset_tx_first_access();
  standard_setup();
  tb_host_reset(1 << 8);
  wait (tx_rst == 1'b1);
  for (int p = 0; p < 8; p++)
    tb_send_udp(p, host_mac(p ^ 1, 1), host_mac(p, 1), -1, 32'h0A000001, 32'h0A000002, 4100 + p,
                53, 30, 12);
  wait_release("tx", 0);
  begin
    int value;
    wait_answer(value);
  end
  wait_phys_idle(100);
endtask

task automatic test_reset_sram_first_access();
  standard_setup();
  for (int s = 0; s < 2; s++) begin
    tb_host_reset(1 << (9 + s));
    wait (sram_rst[s] == 1'b1);
    wait_release("sram", s);
    tb_send_tcp(4 * s, host_mac(4 * s + 1, 1), host_mac(4 * s, 1), -1, 32'h0A000001, 32'h0A000002,
                4200 + s, 80, TCP_FLAG_SYN, 1, 0, 1000, -1, 0, 12);
    begin
      int value;
      wait_answer(value);
    end
    wait_phys_idle(100);
  end
endtask

task automatic test_reset_core_first_access();
  int value;
  standard_setup();
  tb_host_reset(1 << 11);
  wait (core_rst == 1'b1);
  wait_answer(value);
  // a read sent while the core is in reset completes after the release
  tb_host_reset(1 << 11);
  wait (core_rst == 1'b1);
  tb_host_read(32'h000004);
  wait_release("core", 0);
  wait_answer(value);
  wait_answer(value);
  if (value != 0) tb_fail($sformatf("SCRATCH reads %08x after a core reset", value));
  power_up();
  standard_setup();
  mixed_all(4, 3, 0, 1'b0);
  wait_phys_idle(100);
endtask

task automatic test_reset_host_first_access();
  int value;
  standard_setup();
  reg_write(32'h000004, 32'h5A5A1234);
  tb_host_reset(1 << 12);
  wait (host_rst == 1'b1);
  usb.hold_receive = 1'b1;
  tb_host_read(32'h000004);
  wait_release("host", 0);
  usb.hold_receive = 1'b0;
  wait_answer(value);
  wait_answer(value);
  if (value != 32'h5A5A1234) tb_fail($sformatf("SCRATCH reads %08x after a host reset", value));
endtask

// R9: fast receive clocks, slow oscillator, drifting phases.
task automatic test_clock_drift_short();
  int unsigned depth, worst;
  standard_setup();
  osc_ppm = -100.0;
  tb_top.phy[0].model.ppm = 100.0;
  tb_top.phy[1].model.ppm = 100.0;
  tb_top.phy[2].model.ppm = 100.0;
  tb_top.phy[3].model.ppm = 100.0;
  tb_top.phy[4].model.ppm = 100.0;
  tb_top.phy[5].model.ppm = 100.0;
  tb_top.phy[6].model.ppm = 100.0;
  tb_top.phy[7].model.ppm = 100.0;
  for (int p = 0; p < 8; p++)
    for (int i = 0; i < 150; i++)
      tb_send_udp(p, host_mac(p ^ 1, 1), host_mac(p, 1), -1, 32'h0A000001 + p, 32'h0A000002,
                  6000 + i % 4, 53, 0, 12);
  worst = 0;
  fork
    begin
      // phases drift: one port swings 150 ppm either side during the burst
      for (int k = 0; k < 20; k++) begin
        #5us;
        tb_top.phy[3].model.ppm = (k % 2) ? 150.0 : -50.0;
      end
    end
    begin
      for (int k = 0; k < 10; k++) begin
        #10us;
        for (int s = 0; s < 2; s++)
          for (int l = 0; l < 4; l++) begin
            read_slice(s, QUEUE_DEPTH + 4 * l, depth);
            if (depth > worst) worst = depth;
          end
      end
    end
  join
  wait_phys_idle(300);
  if (worst > 70) tb_fail($sformatf("queue depth reached %0d cells", worst));
  $display("clock_drift_short: deepest queue %0d cells", worst);
endtask

// C3: the transmit PLL alone fails.
task automatic test_tx_pll_loss_latch();
  int unsigned value;
  standard_setup();
  #20us;
  expect_relays(4'hF, "before the fault");
  fork
    dut.clocks.tx_pll.unlock_for(30us);
  join_none
  #25us;
  expect_relays(4'h0, "transmit PLL unlocked");
  #60us;
  expect_relays(4'h0, "after the PLL locked again");
  reg_read(WATCHDOG, value);
  if (!value[5] || value[3:0] != 4'hF) tb_fail($sformatf("WATCHDOG %08x after the unlock", value));
  reg_write(WATCHDOG, 32'h3F);
  #10us;
  expect_relays(4'hF, "after the re-arm");
  skip_counters = 1'b1;
endtask

// Receive clock of one port stops in the middle of a frame for 10 us.
task automatic test_phy_clock_loss();
  standard_setup();
  tb_phy_disturb(2, 1);
  mixed_all(10, 21, 12, 1'b0);
  #3us;
  tb_top.phy[2].model.stopped = 1'b1;
  #10us;
  tb_top.phy[2].model.stopped = 1'b0;
  wait (reset_request[2] == 1'b0);
  tb_phy_disturb(2, 0);
  wait_phys_idle(200);
  mixed_all(5, 22, 0, 1'b0);
  wait_phys_idle(200);
endtask

// Link down empties the queue, later frames are dropped, no relay release.
task automatic test_link_down_flush();
  standard_setup();
  reg_write(mac_config(1), 32'h3);               // port 1: transmit enabled, link down
  reg_write(mac_config(1), 32'h7);
  for (int i = 0; i < 40; i++)
    tb_send_udp(0, host_mac(1, 1), host_mac(0, 1), -1, 32'h0A000001, 32'h0A000002, 6100, 53, 900, 12);
  for (int i = 0; i < 20; i++)
    tb_send_udp(2, host_mac(2, 1), host_mac(3, 1), -1, 32'h0A000001, 32'h0A000002, 6101, 53, 900, 12);
  #20us;
  tb_tx_optional(1, 1);
  reg_write(mac_config(1), 32'h3);
  #20us;
  reg_write(mac_config(1), 32'h7);
  wait_phys_idle(600);
  expect_relays(4'hF, "after the link change");
endtask

// Watchdog: a transmitter held while its queue is busy. The transmit enable stays set and
// the port's link stays up, so only a stalled transmitter explains no progress.
task automatic test_watchdog_port_stall();
  standard_setup();
  tb_latency_check(0);
  reg_write(WATCHDOG_LIMIT, 200);
  for (int i = 0; i < 8; i++)
    tb_send_udp(4, host_mac(5, 1), host_mac(4, 1), -1, 32'h0A000001, 32'h0A000002, 6200, 53, 600, 12);
  #6us;
  force dut.slice_b.port[1].mac.tx_ready = 1'b0;
  #200us;
  expect_relays(4'b0011, "stalled transmitter of port 5");
  release dut.slice_b.port[1].mac.tx_ready;
  #50us;
  expect_relays(4'b0011, "release latched");
  reg_write(WATCHDOG, 32'hFF);
  #20us;
  expect_relays(4'hF, "after the re-arm");
endtask

task automatic test_watchdog_ingress_stall();
  standard_setup();
  tb_latency_check(0);
  reg_write(WATCHDOG_LIMIT, 200);
  force dut.slice_a.arb_ready = 1'b0;
  for (int i = 0; i < 4; i++)
    tb_send_udp(0, host_mac(1, 1), host_mac(0, 1), -1, 32'h0A000001, 32'h0A000002, 6300, 53, 60, 12);
  #200us;
  expect_relays(4'b1100, "stalled ingress of slice A");
  release dut.slice_a.arb_ready;
  #20us;
  reg_write(WATCHDOG, 32'hFF);
  #20us;
  expect_relays(4'hF, "after the re-arm");
  wait_phys_idle(100);
endtask

task automatic test_core_pll_unlock();
  standard_setup();
  #10us;
  fork
    dut.clocks.core_pll.unlock_for(20us);
  join_none
  #15us;
  expect_relays(4'h0, "core PLL unlocked");
  if (!core_rst) tb_fail("core domain not in reset while the core PLL is unlocked");
  #20us;
  skip_counters = 1'b1;
  tb_core_reset();
  power_up();
  expect_read(WATCHDOG, 32'h0000_001F, "WATCHDOG after the core reset");
  standard_setup();
  mixed_all(4, 9, 0, 1'b0);
  wait_phys_idle(100);
  skip_counters = 1'b0;
endtask

task automatic test_power_up_sequence();
  int unsigned value;
  for (int d = 0; d < 13; d++)
    if (first_release[d] == 0.0) tb_fail($sformatf("reset of domain %0d never released", d));
  for (int d = 0; d < 11; d++)
    if (d != 11 && first_release[d] < first_release[11])
      tb_fail($sformatf("domain %0d released at %0.1f ns, before the core at %0.1f ns", d,
                        first_release[d], first_release[11]));
  reg_read(WATCHDOG, value);
  if (value[7:0] != 0) tb_fail($sformatf("a release is latched after power-up: WATCHDOG %08x", value));
  reg_read(GLOBAL_STATUS, value);
  if (value[1:0] != 2'b11 || value[15:8] != 8'hFF)
    tb_fail($sformatf("STATUS %08x after power-up", value));
  expect_relays(4'h0, "before RELAY_ENABLE");
  standard_setup();
  #10us;
  expect_relays(4'hF, "after RELAY_ENABLE");
endtask

task automatic test_injection_order();
  int code;
  standard_setup();
  fork
    for (int i = 0; i < 40; i++)
      tb_send_udp(0, host_mac(1, 1), host_mac(0, 1), -1, 32'h0A000001, 32'h0A000002, 6400, 53, 100, 12);
    for (int i = 0; i < 10; i++) begin
      inject(1, 60 + 37 * i, host_mac(1, 50), i, code);
      if (code != 8'h83) tb_fail($sformatf("injection %0d answered %02x", i, code));
    end
  join
  inject(9, 64, 0, 0, code);
  if (code != 8'hC3) tb_fail("injection on port 9 was not refused");
  inject(2, 0, 0, 0, code);
  if (code != 8'hC3) tb_fail("empty injection was not refused");
  inject(2, 1519, host_mac(2, 1), 0, code);
  if (code != 8'hC3) tb_fail("injection of 1,519 bytes was not refused");
  inject(3, 20, host_mac(3, 1), 0, code);
  if (code != 8'h83) tb_fail("short injection was refused");
  wait_phys_idle(100);
endtask

task automatic test_injection_short();
  int code;
  standard_setup();
  for (int length = 1; length <= 7; length++) begin
    inject(1 + 4 * (length % 2), length, 64'h1020_3040_5060, 0, code);
    if (code != 8'h83) tb_fail($sformatf("injection of %0d bytes answered %02x", length, code));
  end
  wait_phys_idle(100);
endtask

task automatic test_exception_token_bucket();
  standard_setup();
  reg_write(TICK_PERIOD, 1000);
  reg_write(EXC_RATE_A, 32'h0008_0002);          // depth 8, 2 tokens a tick
  usb.txe_stall = 70;
  for (int i = 0; i < 40; i++)
    tb_send_special(i % 4, 64'hFFFF_FFFF_FFFF, host_mac(i % 4, 3), 2, i, 12);
  #30us;
  for (int i = 0; i < 20; i++)
    tb_send_special(4 + i % 4, 64'hFFFF_FFFF_FFFF, host_mac(4 + i % 4, 3), 2, i, 12);
  wait_phys_idle(200);
endtask

task automatic test_bridge_protocol();
  int unsigned value;
  int code;
  standard_setup();
  tb_host_raw(8'h55);
  tb_host_raw(8'hFF);
  tb_host_raw(8'h00);
  reg_write(32'h000004, 32'hCAFE0001);
  expect_read(32'h000004, 32'hCAFE0001, "SCRATCH after bad bytes");
  inject(8, 64, 0, 1, code);
  reg_read(BRIDGE_STATUS, value);
  if (value[15:8] != 4) tb_fail($sformatf("BRIDGE_STATUS %08x, expected 4 protocol errors", value));
  reset_domains(0);
  for (int i = 0; i < 12; i++) tb_send_special(i % 8, 64'hFFFF_FFFF_FFFF, host_mac(i % 8, 4), 2, i, 12);
  for (int i = 0; i < 20; i++) expect_read(32'h000000, 32'h434E4601, "ID between exceptions");
  wait_phys_idle(100);
endtask

task automatic test_reg_decoder();
  int unsigned value;
  realtime start;
  standard_setup();
  expect_read(32'h030000, 0, "unmapped window");
  expect_read(32'h3F0000, 0, "unmapped window");
  expect_read(32'h170000, 0, "unlisted slice unit");
  expect_read(32'h0000FC, 0, "unlisted global register");
  force dut.slice_b.reg_ack = 1'b0;
  start = $realtime;
  reg_read(32'h270040, value);
  release dut.slice_b.reg_ack;
  if (value != 0) tb_fail($sformatf("unanswered read returned %08x", value));
  if ($realtime - start > 2000.0 + 2560.0 + 3000.0)
    tb_fail($sformatf("unanswered read took %0.0f ns", $realtime - start));
endtask

task automatic test_table_write_race();
  standard_setup();
  balancer_setup(0);
  fork
    begin
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 25; i++)
          tb_send_udp(p, host_mac(p ^ 1, 1), host_mac(p, 1), -1, 32'h0A000001 + i % 3,
                      32'hC0000201, 7100 + i, 80, 20, 12);
    end
    begin
      #3us;
      set_server(0, 1, 32'hAC100003, 8080, 2, 1'b0, host_mac(1, 42));
      set_class(1, 1, class_entry(4, 1, 1'b1));
      set_path(0, 4, 4, 5);
      set_service(0, 1, 32'hC0000201, 80, 1'b1, 64'h2);
    end
  join
  wait_phys_idle(200);
endtask

task automatic test_host_delete_race();
  standard_setup();
  tcp_session(0, 32'h0A0000A1, 32'h0A8000A1, 53000, 22, 2, 1'b0, 2000);
  tcp_session(2, 32'h0A0000A2, 32'h0A8000A2, 53001, 22, 0, 1'b0, 2000);
  wait_phys_idle(100);
  #20us;
  // delete the idle flow of port 2: key word 0 is {lower address, higher address}
  write_slice(0, CT_HOST_KEY, 32'h0A0000A2);
  write_slice(0, CT_HOST_KEY + 4, 32'h0A8000A2);
  write_slice(0, CT_HOST_KEY + 8, {16'd22, 16'd53001});
  write_slice(0, CT_HOST_KEY + 12, {8'd6, 24'd0});
  write_slice(0, CT_HOST_CMD, 1);
  #5us;
  tb_send_tcp(2, host_mac(3, 32 + 6), host_mac(2, 16 + 53001 % 8), -1, 32'h0A0000A2, 32'h0A8000A2,
              53001, 22, TCP_FLAG_ACK, 53001 * 1000 + 1, 22 * 7000 + 1, 1024, -1, 10, 12);
  wait_phys_idle(100);
endtask

// A delete written while lookups are open must wait for their closes, run, and let traffic on.
task automatic test_host_delete_open_lookups();
  int unsigned status;
  int          open_at_command;
  realtime     limit;
  standard_setup();
  for (int p = 0; p < 4; p++) begin
    set_class(p, 0, class_entry(5, 2, 1'b1));
    set_class(p, 1, class_entry(5, 2, 1'b1));
  end
  for (int i = 0; i < 8; i++)
    tb_send_tcp(0, host_mac(1, 32 + 6), host_mac(0, 16 + i), -1, 32'h0A0000B0 + i, 32'h0A8000B0,
                54000 + i, 22, TCP_FLAG_SYN, 54000 * 1000 + i, 0, 65535, 7, 0, 12);
  wait_phys_idle(100);
  #10us;

  // key of a flow that has no entry
  write_slice(0, CT_HOST_KEY, 32'h0A0000B9);
  write_slice(0, CT_HOST_KEY + 4, 32'h0A8000B0);
  write_slice(0, CT_HOST_KEY + 8, {16'd22, 16'd54009});
  write_slice(0, CT_HOST_KEY + 12, {8'd6, 24'd0});

  // burst of cancels and an insert
  open_at_command = -1;
  fork
    begin
      @(posedge dut.slice_a.conn.core_if.host_pending);
      open_at_command = int'(5'(dut.slice_a.conn.core_if.issued - dut.slice_a.conn.core_if.closed));
    end
  join_none
  tb_send_tcp(1, host_mac(0, 16 + 2), host_mac(1, 32 + 6), -1, 32'h0A8000B0, 32'h0A0000B2, 22,
              54002, TCP_FLAG_ACK, 22 * 7000, 54000 * 1000 + 3, 1024, -1, 0, 8);
  for (int i = 0; i < 3; i++)
    tb_send_udp(0, host_mac(1, 1), host_mac(0, 1), -1, 32'h0A000001, 32'h0A000002, 7500 + i, 53, 20,
                8);
  tb_send_tcp(0, host_mac(1, 32 + 6), host_mac(0, 16 + 8), -1, 32'h0A0000B8, 32'h0A8000B0, 54008, 22,
              TCP_FLAG_SYN, 54008 * 1000, 0, 65535, 7, 0, 8);
  #600ns;
  write_slice(0, CT_HOST_CMD, 1);

  // busy must fall
  limit = $realtime + 20000.0;
  forever begin
    read_slice(0, CT_STATUS, status);
    if (!status[2]) break;
    if ($realtime > limit) begin
      tb_fail($sformatf("CT_STATUS %08x 20 us after CT_HOST_CMD, %0d lookups open at the command",
                        status, open_at_command));
      finish_test(1'b1);
    end
  end
  if (open_at_command <= 0)
    tb_fail($sformatf("%0d lookups open when the delete reached the slice, expected some",
                      open_at_command));

  // traffic goes on
  tb_send_udp(0, host_mac(1, 1), host_mac(0, 1), -1, 32'h0A000001, 32'h0A000002, 7510, 53, 20, 12);
  tb_send_tcp(1, host_mac(0, 16 + 8), host_mac(1, 32 + 6), -1, 32'h0A8000B0, 32'h0A0000B8, 22,
              54008, TCP_FLAG_SYN | TCP_FLAG_ACK, 22 * 7000, 54008 * 1000 + 1, 65535, 7, 0, 12);
  wait_phys_idle(100);
endtask

task automatic test_l2_learn_host_race();
  longint mac;
  mac = host_mac(0, 77);
  standard_setup();
  fork
    for (int i = 0; i < 30; i++) begin
      tb_send_udp(0, host_mac(1, 1), mac, -1, 32'h0A000001, 32'h0A000002, 7200, 53, 20, 12);
      tb_send_udp(1, mac, host_mac(1, 1), -1, 32'h0A000002, 32'h0A000001, 53, 7200, 20, 12);
    end
    begin
      #2us;
      write_slice(0, L2_MAC_HI, mac[47:32]);
      write_slice(0, L2_MAC_LO, mac[31:0]);
      write_slice(0, L2_CMD, 32'b1110);            // static on the odd side of segment 0
      #5us;
      write_slice(0, L2_CTRL, 32'h3);              // flush keeps the static entry
      #5us;
      write_slice(0, L2_CMD, 32'b0000);            // remove it
    end
  join
  wait_phys_idle(100);
endtask

task automatic test_counter_read_race();
  int unsigned value;
  standard_setup();
  fork
    mixed_all(40, 31, 12, 1'b0);
    for (int i = 0; i < 40; i++) begin
      reg_read(32'h080000 + 32'h10000 * (i % 8), value);
      reg_read(SLICE_BASE[i % 2] + 32'h70040, value);
    end
  join
  wait_phys_idle(200);
endtask

task automatic test_queue_cap_lower();
  standard_setup();
  tb_latency_check(0);
  write_slice(0, HIGH_WATER + 4, 4);
  for (int i = 0; i < 40; i++)
    tb_send_udp(0, host_mac(1, 1), host_mac(0, 1), -1, 32'h0A000001, 32'h0A000002, 7300, 53, 1400, 12);
  for (int i = 0; i < 40; i++)
    tb_send_udp(2, host_mac(1, 1), host_mac(2, 1), -1, 32'h0A000001, 32'h0A000002, 7301, 53, 1400, 12);
  #25us;
  write_slice(0, QUEUE_CAP + 4, 2);
  #60us;
  write_slice(0, QUEUE_CAP + 4, 128);
  wait_phys_idle(900);
endtask

task automatic test_mdio_transactions();
  int unsigned value;
  standard_setup();
  reg_write(32'h010008, 4);
  reg_write(MDIO_CMD, {2'b01, 1'b0, 3'b0, 5'd2, 5'd4, 16'hBEEF});
  reg_write(MDIO_CMD, {2'b01, 1'b0, 3'b0, 5'd2, 5'd5, 16'h1111});    // while busy: ignored
  do reg_read(MDIO_STATUS, value); while (value[31]);
  reg_write(MDIO_CMD, {2'b10, 1'b1, 3'b0, 5'd1, 5'd3, 16'h0});
  do reg_read(MDIO_STATUS, value); while (value[31]);
  if (value[15:0] != 16'h0DD3) tb_fail($sformatf("MDIO read of port 3's PHY returned %04x", value[15:0]));
  reg_write(MDIO_CMD, {2'b10, 1'b0, 3'b0, 5'd2, 5'd4, 16'h0});
  do reg_read(MDIO_STATUS, value); while (value[31]);
  if (value[15:0] != 16'hBEEF) tb_fail($sformatf("MDIO read back %04x, expected beef", value[15:0]));
  if (management[0].model.registers[2][5] != 16'h0000) tb_fail("MDIO write while busy was not ignored");
  if (management[0].model.writes != 1) tb_fail($sformatf("%0d MDIO writes on the left bus", management[0].model.writes));
endtask

// CONNECTION TABLE HELPERS
localparam int unsigned CT_INSERTS      = 32'h70058;
localparam int unsigned CT_INSERT_FAILS = 32'h7005C;
localparam int unsigned CT_WALKS        = 32'h70060;
localparam int unsigned CT_ECC_CORRECTED = 32'h70064;
localparam int unsigned CT_ECC_DOUBLE   = 32'h70068;
localparam int unsigned CT_LOST         = 32'h7006C;
localparam int unsigned STAT_DROPS      = 32'h70000;
localparam int unsigned ACL_BANK        = 32'h2F000;

function automatic logic [71:0] sram_word(input int s, input int unsigned address);
  return s == 0 ? sram_a.peek(20'(address)) : sram_b.peek(20'(address));
endfunction

function automatic int unsigned entry_address(input int way, input int bucket);
  return way * 32'h80000 + 5 * bucket;
endfunction

// Way that holds a live copy of a canonical TCP flow of a local segment, or -1.
function automatic int flow_way(input int s, input int sip, input int sport, input int dip,
                                input int dport, input int segment = 0);
  logic [63:0] key0, key1, word0, word1;
  key0 = tb_ct_flow_word(0, sip, sport, dip, dport, 6, segment);
  key1 = tb_ct_flow_word(1, sip, sport, dip, dport, 6, segment);
  for (int way = 0; way < 2; way++) begin
    int unsigned base;
    base = entry_address(way, tb_ct_flow_bucket(way, sip, sport, dip, dport, 6, segment));
    word0 = sram_word(s, base)[63:0];
    word1 = sram_word(s, base + 1)[63:0];
    if (word0 == key0 && word1[63:21] == key1[63:21] && word1[20]) return way;
  end
  return -1;
endfunction

task automatic expect_bucket(input string name, input int way, input int sip, input int sport,
                             input int dip, input int dport, input int want);
  int got;
  got = tb_ct_flow_bucket(way, sip, sport, dip, dport, 6, 0);
  if (got != want)
    tb_fail($sformatf("%s: way %0d bucket %0d by the model's hash, the case names %0d", name, way,
                      got, want));
endtask

task automatic expect_placed(input string name, input int sip, input int sport, input int dip,
                             input int dport, input int want);
  int got;
  got = flow_way(0, sip, sport, dip, dport);
  if (got != want) begin
    int unsigned base [2];
    for (int way = 0; way < 2; way++)
      base[way] = entry_address(way, tb_ct_flow_bucket(way, sip, sport, dip, dport, 6, 0));
    tb_fail($sformatf("%s: live in way %0d, expected way %0d (key words %016x %016x, way 0 %016x %016x, way 1 %016x %016x, %0d SRAM writes)",
                      name, got, want, tb_ct_flow_word(0, sip, sport, dip, dport, 6, 0),
                      tb_ct_flow_word(1, sip, sport, dip, dport, 6, 0),
                      sram_word(0, base[0])[63:0], sram_word(0, base[0] + 1)[63:0],
                      sram_word(0, base[1])[63:0], sram_word(0, base[1] + 1)[63:0], sram_a.writes));
  end
endtask

task automatic expect_slice_reg(input int s, input int unsigned offset, input int unsigned want,
                                input string what);
  int unsigned value;
  read_slice(s, offset, value);
  if (value != want)
    tb_fail($sformatf("%s: slice %0d +%05x reads %0d, expected %0d", what, s, offset, value, want));
endtask

// Drops of a connection that must not happen in a case: state, window, closed, insert, lookup.
task automatic expect_no_flow_drops(input int s);
  for (int r = 5; r <= 9; r++) expect_slice_reg(s, STAT_DROPS + 4 * r, 0, "flow drops");
endtask

task automatic wait_table_ready(input int s, input int limit_us);
  int unsigned status;
  realtime limit;
  limit = $realtime + limit_us * 1000.0;
  do begin
    #20us;
    reg_read(GLOBAL_STATUS, status);
  end while (!status[2 + s] && $realtime < limit);
  if (!status[2 + s]) tb_fail($sformatf("slice %0d table not ready %0d us after its reset", s, limit_us));
endtask

task automatic wait_engine_empty(input int s);
  int unsigned status;
  for (int i = 0; i < 50; i++) begin
    read_slice(s, CT_STATUS, status);
    if (status[1]) return;
    #2us;
  end
  tb_fail($sformatf("slice %0d: engine not empty", s));
endtask

// CONNECTION CASES
// Frames of a case file go out on slice A, segment 0: side 0 is port 0, side 1 port 1. A
// frame with P carries 100 payload bytes. The last column is a count of filler records sent
// right after the frame on the same port: SYNs to port 23, which the classifier denies, so
// each opens a lookup that the firewall-balancer closes with a cancel. They advance the
// recent-write memory and the walk pacing by one close each and change no entry.
string case_dir = "../tests/cases/conn";
int    filler_count = 0;

task automatic case_filler(input int port, input int count);
  for (int i = 0; i < count; i++) begin
    tb_send_tcp(port, host_mac(port ^ 1, 32), host_mac(port, 16), -1, 32'h0A000009,
                32'hC0A8000A, 30000 + filler_count % 30000, 23, TCP_FLAG_SYN, 1, 0, 65535, -1,
                0, 12);
    filler_count++;
  end
endtask

task automatic case_setup(input string name, output bit known);
  known = 1'b1;
  standard_setup();
  tb_acl_clear();
  tb_acl_rule(0, 0, 0, 0, 0, 65535, 23, 23, 6, 0, 2);
  load_acl(0, 1);
  case (name)
    "reinsert_writeback", "reopen_expired_bucket": begin
      reg_write(TICK_PERIOD, 16);
      write_slice(0, FW_TIMEOUT_SYN, 0);
    end
    "sweep_uses_close_time": begin
      reg_write(TICK_PERIOD, 16);
      write_slice(0, FW_TIMEOUT_EST, 1);
      write_slice(0, CT_CTRL, 1);
    end
    "host_delete_open_insert", "move_is_atomic", "pending_insert_synack",
    "recent_write_depth", "reset_clears_recent", "reset_invalidates_table",
    "same_flow_syn_burst", "shared_bucket_inserts", "writeback_follows_move": ;
    default: begin
      known = 1'b0;
      tb_fail($sformatf("case %s has no set-up in the testbench", name));
    end
  endcase
endtask

// Steps a case needs beside its frames, before line index.
task automatic case_action(input string name, input int index);
  int unsigned word;
  if (name == "host_delete_open_insert" && index == 3) begin
    // The delete is placed while the engine is empty, before C's SYN, because the model
    // cannot order a delete that races an open lookup.
    wait_phys_idle(200);
    #5us;
    wait_engine_empty(0);
    write_slice(0, CT_HOST_KEY, 32'h0A000006);
    write_slice(0, CT_HOST_KEY + 4, 32'hC0A8000A);
    write_slice(0, CT_HOST_KEY + 8, {16'd27658, 16'd80});
    write_slice(0, CT_HOST_KEY + 12, {8'd6, 24'd0});
    write_slice(0, CT_HOST_CMD, 1);
    #2us;
  end
  if ((name == "reset_clears_recent" && index == 1) ||
      (name == "reset_invalidates_table" && index == 6)) begin
    reset_domains(1 << 9);
    wait_phys_idle(200);
    wait_table_ready(0, 2500);
  end
endtask

task automatic run_conn_case(input string name);
  int count, last_port;
  bit known;
  count = tb_case_load({case_dir, "/", name, ".txt"});
  if (count < 0) return;
  case_setup(name, known);
  if (!known) return;
  last_port = -1;
  for (int i = 0; i < count; i++) begin
    int side, sip, sport, dip, dport, flags, seq, ack, gap, port;
    tb_case_line(i, side, sip, sport, dip, dport, flags, seq, ack, gap);
    case_action(name, i);
    port = side;
    // A frame on the other port waits for this port to finish, so the arbiter sees the
    // frames in file order.
    if (last_port >= 0 && port != last_port) begin
      while (tb_phy_busy(last_port)) #100ns;
      #1us;
    end
    tb_send_tcp(port, host_mac(port ^ 1, port ? 16 : 32), host_mac(port, port ? 32 : 16), -1,
                sip, dip, sport, dport, flags, seq, ack, 65535, -1, (flags & 8) ? 100 : 0, 12);
    case_filler(port, gap);
    last_port = port;
  end
  wait_phys_idle(500);
  #5us;
endtask

// R4: two new flows that share their way 0 bucket, back to back.
task automatic test_shared_bucket_inserts();
  expect_bucket("A", 0, 32'h0A000006, 27658, 32'hC0A8000A, 80, 94666);
  expect_bucket("C", 0, 32'h0A000001, 40000, 32'hC0A8000A, 80, 94666);
  expect_bucket("C", 1, 32'h0A000001, 40000, 32'hC0A8000A, 80, 97250);
  run_conn_case("shared_bucket_inserts");
  expect_placed("A", 32'h0A000006, 27658, 32'hC0A8000A, 80, 0);
  expect_placed("C", 32'h0A000001, 40000, 32'hC0A8000A, 80, 1);
  expect_no_flow_drops(0);
  expect_slice_reg(0, 32'h70044, 6, "FORWARDED");
endtask

// C2: a SYN whose insert waits for a walk, found by its SYN-ACK and its retransmission.
task automatic test_pending_insert_synack();
  expect_bucket("A", 1, 32'h0A000006, 27658, 32'hC0A8000A, 80, 2535);
  expect_bucket("Y", 0, 32'h0A00002A, 23195, 32'hC0A8000A, 80, 66998);
  expect_bucket("B", 0, 32'h0A000002, 22814, 32'hC0A8000A, 80, 66998);
  expect_bucket("B", 1, 32'h0A000002, 22814, 32'hC0A8000A, 80, 97250);
  run_conn_case("pending_insert_synack");
  expect_placed("C", 32'h0A000001, 40000, 32'hC0A8000A, 80, 0);
  expect_placed("A", 32'h0A000006, 27658, 32'hC0A8000A, 80, 1);
  expect_placed("B", 32'h0A000002, 22814, 32'hC0A8000A, 80, 1);
  expect_placed("Y", 32'h0A00002A, 23195, 32'hC0A8000A, 80, 0);
  expect_no_flow_drops(0);
  expect_slice_reg(0, CT_WALKS, 1, "CT_WALKS");
  expect_slice_reg(0, CT_INSERT_FAILS, 0, "CT_INSERT_FAILS");
  expect_slice_reg(0, CT_INSERTS, 4, "CT_INSERTS");
endtask

// C1: one client port towards two services with different servers, with the handshake and
// data both ways on each.
task automatic test_client_port_two_services();
  longint cmac, smac [2];
  standard_setup();
  balancer_setup(0);
  set_service(0, 0, 32'hC0000201, 80, 1'b0, 64'h2);      // service 0: server 1 only
  set_service(0, 1, 32'hC0000202, 80, 1'b0, 64'h1);      // service 1: server 0 only
  cmac = host_mac(0, 9);
  smac[0] = host_mac(1, 41);
  smac[1] = host_mac(1, 40);
  for (int v = 0; v < 2; v++)
    tb_send_tcp(0, host_mac(1, 9), cmac, -1, 32'h0B000009, 32'hC0000201 + v, 46000, 80,
                TCP_FLAG_SYN, 1000 * v + 100, 0, 8192, -1, 0, 12);
  #4us;
  for (int v = 0; v < 2; v++)
    tb_send_tcp(1, cmac, smac[v], -1, v ? 32'hAC100001 : 32'hAC100002, 32'h0B000009, 80, 46000,
                TCP_FLAG_SYN | TCP_FLAG_ACK, 7000 * (v + 1), 1000 * v + 101, 8192, -1, 0, 12);
  #4us;
  // The server's ACK acknowledges the client's data, so it must reach the slot second.
  for (int v = 0; v < 2; v++)
    tb_send_tcp(0, host_mac(1, 9), cmac, -1, 32'h0B000009, 32'hC0000201 + v, 46000, 80,
                TCP_FLAG_ACK, 1000 * v + 101, 7000 * (v + 1) + 1, 8192, -1, 20, 12);
  #4us;
  for (int v = 0; v < 2; v++)
    tb_send_tcp(1, cmac, smac[v], -1, v ? 32'hAC100001 : 32'hAC100002, 32'h0B000009, 80, 46000,
                TCP_FLAG_ACK, 7000 * (v + 1) + 1, 1000 * v + 121, 8192, -1, 20, 12);
  wait_phys_idle(100);
  expect_no_flow_drops(0);
  expect_slice_reg(0, STAT_DROPS + 4 * 10, 0, "DROPS[NO_SERVER]");
endtask

// C4: an SRAM-domain reset between the state words and the key words of a direct placement.
task automatic test_sram_reset_torn_insert();
  int bucket, way;
  int unsigned base, lost;
  logic [71:0] word;
  standard_setup();
  // an established connection on the other segment, lost to the reset
  tcp_session(2, 32'h0A0000B2, 32'h0A8000B2, 54002, 22, 1, 1'b0, 2000);
  wait_phys_idle(100);
  #10us;
  if (flow_way(0, 32'h0A0000B2, 54002, 32'h0A8000B2, 22, 1) < 0)
    tb_fail("the connection of port 2 is not in the SRAM before the reset");
  bucket = tb_ct_flow_bucket(0, 32'h0A0000B1, 54001, 32'h0A8000B1, 22, 6, 0);
  base = entry_address(0, bucket);
  fork
    begin
      // assert the domain reset at the write of state word 4, before key words 0 and 1
      realtime limit;
      limit = $realtime + 20000.0;
      while ($realtime < limit) begin
        @(posedge sram_a_clk[0]);
        if (!sram_a_ce_n && !sram_a_we_n && sram_a_addr == 20'(base + 4)) break;
      end
      if ($realtime >= limit) tb_fail("torn insert: state word 4 of the new entry was never written");
      force dut.sram_rst[0] = 1'b1;
    end
    tb_send_tcp(0, host_mac(1, 32), host_mac(0, 16), -1, 32'h0A0000B1, 32'h0A8000B1, 54001, 22,
                TCP_FLAG_SYN, 5000, 0, 65535, -1, 0, 12);
  join
  word = sram_word(0, base + 1);
  tb_host_reset(1 << 9);
  wait (reset_request[9] == 1'b1);
  repeat (4) @(posedge dut.sram_clk);
  release dut.sram_rst[0];
  begin
    int value;
    wait_answer(value);
  end
  // a SYN during the invalidation is refused without a lookup
  #20us;
  tb_send_tcp(0, host_mac(1, 32), host_mac(0, 16), -1, 32'h0A0000B3, 32'h0A8000B3, 54003, 22,
              TCP_FLAG_SYN, 9000, 0, 65535, -1, 0, 12);
  wait_phys_idle(50);
  wait_table_ready(0, 2500);
  word = sram_word(0, base + 1);
  if (word[20]) tb_fail($sformatf("torn insert: key word 1 %016x still valid after the reset", word[63:0]));
  if (flow_way(0, 32'h0A0000B2, 54002, 32'h0A8000B2, 22, 1) >= 0)
    tb_fail("the connection of port 2 survived the reset");
  // the retransmitted SYN inserts cleanly, the old connection's next segment is dropped
  tcp_session(0, 32'h0A0000B1, 32'h0A8000B1, 54001, 22, 1, 1'b0, 2000);
  tb_send_tcp(2, host_mac(3, 32 + 6), host_mac(2, 16 + 54002 % 8), -1, 32'h0A0000B2, 32'h0A8000B2,
              54002, 22, TCP_FLAG_ACK, 54002 * 1000 + 101, 22 * 7000 + 201, 1024, -1, 10, 12);
  wait_phys_idle(100);
  #5us;
  way = flow_way(0, 32'h0A0000B1, 54001, 32'h0A8000B1, 22);
  if (way != 0) tb_fail($sformatf("retransmitted SYN: connection in way %0d, expected way 0", way));
  expect_slice_reg(0, STAT_DROPS + 4 * 5, 1, "DROPS[STATE] of the lost connection");
endtask

// C5: a rule set replaced through the inactive bank under traffic.
task automatic test_acl_update_under_traffic();
  standard_setup();
  // UDP through the classifier and L2 without a lookup, so only the rules decide
  for (int p = 0; p < 4; p++) set_class(p, 1, class_entry(4, 1, 1'b0));
  tb_acl_clear();
  tb_acl_rule(0, 0, 0, 0, 0, 65535, 23, 24, 17, 0, 2);          // old: deny 23 and 24
  for (int r = 0; r < 40; r++)
    tb_acl_rule(32'h0A100000 + (r << 8), 24, 0, 0, 1000 + r, 1000 + r, 80, 80, 17, 0, 1);
  load_acl(0, 1);
  tb_acl_clear();
  tb_acl_rule(0, 0, 0, 0, 0, 65535, 24, 25, 17, 0, 2);          // new: deny 24 and 25
  for (int r = 0; r < 40; r++)
    tb_acl_rule(32'h0A200000 + (r << 8), 24, 0, 0, 2000 + r, 2000 + r, 80, 80, 17, 0, 1);
  tb_acl_oracle(1);
  fork
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 180; i++)
        tb_send_udp(p, host_mac(p ^ 1, 1), host_mac(p, 1), -1, 32'h0A000001 + p, 32'h0A000002,
                    6500 + i % 7, 22 + i % 4, 0, 12);
    begin
      #5us;
      load_acl(0, 0);
    end
  join
  wait_phys_idle(300);
  tb_acl_oracle(0);
endtask

// C6: the sweep passes a flow's bucket while a second SYN of the flow is between its lookup
// and its insert. Flows are chosen with buckets just ahead of the sweep.
task automatic test_sweep_insert_race();
  int bucket [24];
  int sip [24];
  int sport [24];
  int hits;
  realtime visit [24];
  int unsigned start;
  standard_setup();
  reg_write(TICK_PERIOD, 16);
  write_slice(0, FW_TIMEOUT_SYN, 0);
  start = int'(dut.slice_a.conn.engine.sweep_bucket);
  for (int k = 0; k < 24; k++) begin
    bucket[k] = int'((start + 600 + 60 * k) % 104857);
    if (!tb_flow_for_bucket(0, 32'h0A0C0000 + (k << 8), 32'hC0A8000A, 80, bucket[k], sip[k], sport[k]))
      tb_fail($sformatf("sweep_insert_race: no flow found for bucket %0d", bucket[k]));
    visit[k] = 0.0;
  end
  fork
    begin
      realtime limit;
      limit = $realtime + 200000.0;
      while ($realtime < limit) begin
        @(posedge dut.sram_clk);
        for (int k = 0; k < 24; k++)
          if (dut.slice_a.conn.engine.sweep_way == 1'b0 &&
              int'(dut.slice_a.conn.engine.sweep_bucket) == bucket[k] && visit[k] == 0.0)
            visit[k] = $realtime;
      end
    end
    for (int k = 0; k < 24; k++) begin
      for (int n = 0; n < 2; n++)
        tb_send_tcp(0, host_mac(1, 32), host_mac(0, 16), -1, sip[k], 32'hC0A8000A, sport[k], 80,
                    TCP_FLAG_SYN, 1000, 0, 65535, -1, 0, 12);
      #1.3us;
    end
  join_any
  wait_phys_idle(100);
  #5us;
  hits = 0;
  for (int k = 0; k < 24; k++) begin
    int way;
    way = flow_way(0, sip[k], sport[k], 32'hC0A8000A, 80);
    if (way != 0 && way != -1) tb_fail($sformatf("flow %0d placed in way %0d, expected way 0", k, way));
    if (visit[k] != 0.0) hits++;
  end
  $display("sweep_insert_race: the sweep visited %0d of 24 flow buckets during the run", hits);
  if (hits == 0) tb_fail("sweep_insert_race: the sweep visited no flow bucket, the race was not run");
endtask

// R5: SYNs whose inserts need walks, back to back until the walk queue overflows.
task automatic test_syn_flood_walks();
  int groups;
  int unsigned walks, fails;
  standard_setup();
  groups = tb_walk_groups(8);
  // every group's first three keys, then their walking keys in a burst
  for (int role = 0; role < 3; role++) begin
    for (int g = 0; g < groups; g++) begin
      int sip, sport;
      tb_walk_key(g, role, sip, sport);
      tb_send_tcp(0, host_mac(1, 32), host_mac(0, 16), -1, sip, 32'hC0A8010A, sport, 80,
                  TCP_FLAG_SYN, 1000, 0, 65535, -1, 0, 12);
    end
    wait_phys_idle(100);
    #10us;
  end
  fork
    for (int g = 0; g < groups; g++) begin
      int sip, sport;
      tb_walk_key(g, 3, sip, sport);
      tb_send_tcp(0, host_mac(1, 32), host_mac(0, 16), -1, sip, 32'hC0A8010A, sport, 80,
                  TCP_FLAG_SYN, 1000, 0, 65535, -1, 0, 12);
    end
    // a random SYN flood on the other segment and plain traffic on slice B
    for (int i = 0; i < 60; i++)
      tb_send_tcp(2, host_mac(3, 32), host_mac(2, 16), -1, 32'h0B000000 + i * 7919, 32'hC0A8020A,
                  1024 + i * 13, 80, TCP_FLAG_SYN, i, 0, 65535, -1, 0, 12);
    mixed_all_slice(1, 20, 41);
  join
  wait_phys_idle(300);
  #10us;
  read_slice(0, CT_WALKS, walks);
  read_slice(0, CT_INSERT_FAILS, fails);
  $display("syn_flood_walks: %0d groups, CT_WALKS %0d, CT_INSERT_FAILS %0d", groups, walks, fails);
  if (walks == 0) tb_fail("syn_flood_walks: no displacement walk started");
  if (fails == 0) tb_fail("syn_flood_walks: no insert failed, the flood did not reach the limit");
endtask

task automatic mixed_all_slice(input int s, input int count, input int seed);
  for (int p = 4 * s; p < 4 * s + 4; p++) tb_send_mixed(p, count, seed + p, 0, 0);
endtask

// A parity error in a stored frame: the frame leaves with a bad FCS, counted in TX_ABORT.
task automatic test_parity_abort();
  standard_setup();
  tb_tx_abort_planted(1, 1);
  parity_target = 0;
  for (int i = 0; i < 6; i++)
    tb_send_udp(0, host_mac(1, 1), host_mac(0, 1), -1, 32'h0A000001, 32'h0A000002, 7400, 53, 200, 40);
  wait_phys_idle(100);
  #5us;
  if (parity_planted != 1) tb_fail($sformatf("parity_abort: %0d parity errors planted", parity_planted));
  if (tb_tx_aborted(1) != 1) tb_fail($sformatf("parity_abort: %0d frames aborted on port 1", tb_tx_aborted(1)));
endtask

// A transmit reset by command 3 us into a 1,518-byte frame on port 1: the frame is cut on the
// wire and counted in TX_ABORT.
task automatic test_tx_reset_abort();
  int unsigned value;
  standard_setup();
  tb_tx_disturb(1, 1);
  tb_send_udp(0, host_mac(1, 1), host_mac(0, 1), -1, 32'h0A000001, 32'h0A000002, 7500, 53, 1476, 12);
  @(posedge rgmii_tx_ctl[1]);
  #3us;
  reset_domains(1 << 8);
  wait_phys_idle(100);
  #5us;
  tb_tx_disturb(1, 0);
  reg_read(32'h090028, value);
  if (value != 1) tb_fail($sformatf("tx_reset_abort: TX_ABORT of port 1 reads %0d, expected 1", value));
endtask

// Single and double ECC errors in live entries.
task automatic test_ecc_errors();
  int way_single, way_double;
  int unsigned address_single, address_double, value, corrected;
  standard_setup();
  tcp_session(0, 32'h0A0000C1, 32'h0A8000C1, 55001, 22, 1, 1'b0, 2000);
  tcp_session(2, 32'h0A0000C2, 32'h0A8000C2, 55002, 22, 1, 1'b0, 2000);
  wait_phys_idle(100);
  #20us;
  wait_engine_empty(0);
  way_single = flow_way(0, 32'h0A0000C1, 55001, 32'h0A8000C1, 22);
  way_double = flow_way(0, 32'h0A0000C2, 55002, 32'h0A8000C2, 22, 1);
  if (way_single < 0 || way_double < 0) begin
    tb_fail("ecc_errors: the entries of the two sessions are not in the SRAM");
    return;
  end
  address_single = entry_address(way_single, tb_ct_flow_bucket(way_single, 32'h0A0000C1, 55001,
                                 32'h0A8000C1, 22, 6, 0)) + 2;
  address_double = entry_address(way_double, tb_ct_flow_bucket(way_double, 32'h0A0000C2, 55002,
                                 32'h0A8000C2, 22, 6, 1)) + 3;
  sram_a.inject_single(20'(address_single), 13);
  sram_a.inject_double(20'(address_double), 7, 45);
  tb_model_ecc_double(0, int'(address_double));
  // the corrected entry passes and is scrubbed, the double error makes the entry invalid
  tb_send_tcp(0, host_mac(1, 32 + 22 % 8), host_mac(0, 16 + 55001 % 8), -1, 32'h0A0000C1,
              32'h0A8000C1, 55001, 22, TCP_FLAG_ACK, 55001 * 1000 + 101, 22 * 7000 + 201, 1024,
              -1, 10, 12);
  #5us;
  tb_send_tcp(2, host_mac(3, 32 + 22 % 8), host_mac(2, 16 + 55002 % 8), -1, 32'h0A0000C2,
              32'h0A8000C2, 55002, 22, TCP_FLAG_ACK, 55002 * 1000 + 101, 22 * 7000 + 201, 1024,
              -1, 10, 12);
  wait_phys_idle(100);
  #10us;
  read_slice(0, CT_ECC_CORRECTED, value);
  if (value == 0) tb_fail("ecc_errors: CT_ECC_CORRECTED is 0 after a single error was read");
  read_slice(0, CT_ECC_DOUBLE, corrected);
  if (corrected == 0) tb_fail("ecc_errors: CT_ECC_DOUBLE is 0 after a double error was read");
  // a scrubbed word is read again without a correction
  tb_send_tcp(0, host_mac(1, 32 + 22 % 8), host_mac(0, 16 + 55001 % 8), -1, 32'h0A0000C1,
              32'h0A8000C1, 55001, 22, TCP_FLAG_ACK, 55001 * 1000 + 111, 22 * 7000 + 201, 1024,
              -1, 0, 12);
  wait_phys_idle(100);
  #10us;
  read_slice(0, CT_ECC_CORRECTED, corrected);
  if (corrected != value)
    tb_fail($sformatf("ecc_errors: CT_ECC_CORRECTED went from %0d to %0d, the word was not scrubbed",
                      value, corrected));
endtask

task automatic not_written(input string name, input string reason);
  tb_fail($sformatf("%s is not written yet: %s", name, reason));
endtask

task automatic run_test(input string name);
  case (name)
    "top_smoke":                   test_top_smoke();
    "line_rate_stall":             test_line_rate_stall();
    "rx_errors":                   test_rx_errors();
    "class_actions":               test_class_actions();
    "path_config_errors":          test_path_config_errors();
    "acl_denied_syn":              test_acl_denied_syn();
    "lookup_close_paths":          test_lookup_close_paths();
    "long_lived_refresh":          test_long_lived_refresh();
    "expiry_straddle":             test_expiry_straddle();
    "server_two_pools":            test_server_two_pools();
    "server_outbound_pair":        test_server_outbound_pair();
    "vrrp_mac_both_segments":      test_vrrp_mac_both_segments();
    "reset_rx_traffic":            test_reset_rx_traffic();
    "reset_tx_traffic":            test_reset_tx_traffic();
    "reset_sram_traffic":          test_reset_sram_traffic();
    "reset_core_traffic":          test_reset_core_traffic();
    "reset_host_traffic":          test_reset_host_traffic();
    "reset_rx_first_access":       test_reset_rx_first_access();
    "reset_tx_first_access":       test_reset_tx_first_access();
    "reset_sram_first_access":     test_reset_sram_first_access();
    "reset_core_first_access":     test_reset_core_first_access();
    "reset_host_first_access":     test_reset_host_first_access();
    "clock_drift_short":           test_clock_drift_short();
    "tx_pll_loss_latch":           test_tx_pll_loss_latch();
    "phy_clock_loss":              test_phy_clock_loss();
    "link_down_flush":             test_link_down_flush();
    "watchdog_port_stall":         test_watchdog_port_stall();
    "watchdog_ingress_stall":      test_watchdog_ingress_stall();
    "core_pll_unlock":             test_core_pll_unlock();
    "power_up_sequence":           test_power_up_sequence();
    "injection_order":             test_injection_order();
    "injection_short":             test_injection_short();
    "exception_token_bucket":      test_exception_token_bucket();
    "bridge_protocol":             test_bridge_protocol();
    "reg_decoder":                 test_reg_decoder();
    "table_write_race":            test_table_write_race();
    "host_delete_race":            test_host_delete_race();
    "host_delete_open_lookups":    test_host_delete_open_lookups();
    "l2_learn_host_race":          test_l2_learn_host_race();
    "counter_read_race":           test_counter_read_race();
    "queue_cap_lower":             test_queue_cap_lower();
    "mdio_transactions":           test_mdio_transactions();
    "tx_reset_abort":              test_tx_reset_abort();
    "parity_abort":                test_parity_abort();
    "ecc_errors":                  test_ecc_errors();
    "shared_bucket_inserts":       test_shared_bucket_inserts();
    "pending_insert_synack":       test_pending_insert_synack();
    "client_port_two_services":    test_client_port_two_services();
    "sram_reset_torn_insert":      test_sram_reset_torn_insert();
    "acl_update_under_traffic":    test_acl_update_under_traffic();
    "sweep_insert_race":           test_sweep_insert_race();
    "syn_flood_walks":             test_syn_flood_walks();
    "syn_flood_full":              not_written(name, "full-length flood near insertion failure");
    "clock_offset_worst":          not_written(name, "full-length run at worst-case offsets");
    "watchdog_timing_full":        not_written(name, "release timing at the oscillator's tolerance ends");
    "line_rate_64k":               not_written(name, "line rate with 64K connections a slice");
    default:
      if (name.len() > 5 && name.substr(0, 4) == "case_") run_conn_case(name.substr(5, name.len() - 1));
      else tb_fail($sformatf("unknown test %s", name));
  endcase
endtask
