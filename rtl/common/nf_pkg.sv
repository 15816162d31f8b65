// Shared formats of the canopy-nf datapath.
package nf_pkg;

  // PORTS AND SLICES
  localparam int NUM_PORTS       = 8;
  localparam int PORTS_PER_SLICE = 4;
  localparam int NUM_SLICES      = 2;
  localparam int NUM_SEGMENTS    = 4;

  // METADATA WORD
  typedef struct packed {
    logic [47:0] dst_mac;       // 255:208
    logic [47:0] src_mac;       // 207:160
    logic [31:0] src_ip;        // 159:128
    logic [31:0] dst_ip;        // 127:96
    logic [15:0] src_port;      // 95:80
    logic [15:0] dst_port;      // 79:64
    logic [7:0]  proto;         // 63:56
    logic [11:0] vlan_id;       // 55:44
    logic [2:0]  in_port;       // 43:41, global port
    logic [3:0]  path_id;       // 40:37
    logic [2:0]  next_stage;    // 36:34
    logic [5:0]  frame_class;   // 33:28, {vlan_tagged, class code}
    logic [8:0]  acl_result;    // 27:19, {action, rule}
    logic [5:0]  server;        // 18:13, balancer server index
    logic [3:0]  out_port;      // 12:9, {to_host, global port}
    logic [3:0]  drop_reason;   // 8:5, zero while the frame lives
    logic        rewrite;       // 4, egress applies the balancer rewrite
    logic        acl_host;      // 3, the classifier sent the frame to the host
    logic [2:0]  spare;         // 2:0, zero
  } meta_t;

  // TCP SIDEBAND
  typedef struct packed {
    logic [31:0] seq;           // 111:80
    logic [31:0] ack;           // 79:48
    logic [15:0] window;        // 47:32, unscaled
    logic [15:0] payload_len;   // 31:16, TCP payload bytes
    logic [7:0]  flags;         // 15:8, CWR ECE URG ACK PSH RST SYN FIN
    logic [3:0]  wscale;        // 7:4
    logic        wscale_ok;     // 3, window-scale option seen
    logic        tcp_ok;        // 2, header complete
    logic [1:0]  spare;         // 1:0
  } tcp_sb_t;

  localparam int TCP_FIN = 0;
  localparam int TCP_SYN = 1;
  localparam int TCP_RST = 2;
  localparam int TCP_PSH = 3;
  localparam int TCP_ACK = 4;

  // BUFFER DESCRIPTOR SIDEBAND
  typedef struct packed {
    logic [8:0]  first_cell;    // 47:39
    logic [10:0] length;        // 38:28, bytes without FCS
    logic [3:0]  rx_status;     // 27:24, RXS_* bits
    logic [15:0] arrival;       // 23:8, time-base tick at arbitration
    logic        lookup_open;   // 7, dispatcher opened a connection lookup
    logic [3:0]  lookup_tag;    // 6:3
    logic [2:0]  spare;         // 2:0
  } desc_t;

  localparam int RXS_FCS_BAD  = 0;
  localparam int RXS_RUNT     = 1;
  localparam int RXS_OVERSIZE = 2;
  localparam int RXS_ABORT    = 3;

  // FRAME CLASSES
  localparam logic [4:0] CLS_TCP       = 5'd0;
  localparam logic [4:0] CLS_UDP       = 5'd1;
  localparam logic [4:0] CLS_ICMP      = 5'd2;
  localparam logic [4:0] CLS_IP_OTHER  = 5'd3;
  localparam logic [4:0] CLS_FRAGMENT  = 5'd4;
  localparam logic [4:0] CLS_IPV6      = 5'd5;
  localparam logic [4:0] CLS_ARP       = 5'd6;
  localparam logic [4:0] CLS_OTHER     = 5'd7;
  localparam logic [4:0] CLS_MALFORMED = 5'd8;
  localparam logic [4:0] CLS_RX_ERROR  = 5'd9;
  localparam logic [4:0] CLS_INJECTED  = 5'd10;

  // STAGE IDS
  localparam logic [2:0] STAGE_DISPATCH = 3'd0;
  localparam logic [2:0] STAGE_ACL      = 3'd1;
  localparam logic [2:0] STAGE_FW       = 3'd2;
  localparam logic [2:0] STAGE_LB       = 3'd3;
  localparam logic [2:0] STAGE_L2       = 3'd4;
  localparam logic [2:0] STAGE_EGRESS   = 3'd5;
  localparam logic [2:0] STAGE_HOST     = 3'd6;
  localparam logic [2:0] STAGE_DROP     = 3'd7;

  localparam int NUM_PATHS = 16;

  // ACL RESULT
  localparam logic [1:0] ACL_NO_MATCH = 2'd0;
  localparam logic [1:0] ACL_PERMIT   = 2'd1;
  localparam logic [1:0] ACL_DENY     = 2'd2;
  localparam logic [1:0] ACL_HOST     = 2'd3;

  // DROP REASONS
  localparam logic [3:0] DROP_NONE       = 4'd0;
  localparam logic [3:0] DROP_RX_ERROR   = 4'd1;   // bad FCS, runt, oversize, abort
  localparam logic [3:0] DROP_MALFORMED  = 4'd2;
  localparam logic [3:0] DROP_CONFIG     = 4'd3;   // backward or unknown successor
  localparam logic [3:0] DROP_ACL        = 4'd4;
  localparam logic [3:0] DROP_STATE      = 4'd5;   // out of state
  localparam logic [3:0] DROP_WINDOW     = 4'd6;   // beyond the acknowledged window
  localparam logic [3:0] DROP_CLOSED     = 4'd7;   // closed or idle connection
  localparam logic [3:0] DROP_INSERT     = 4'd8;   // insertion failed
  localparam logic [3:0] DROP_LOOKUP     = 4'd9;   // lookup lost to an SRAM-domain reset
  localparam logic [3:0] DROP_NO_SERVER  = 4'd10;
  localparam logic [3:0] DROP_L2_FILTER  = 4'd11;
  localparam logic [3:0] DROP_QUEUE_CAP  = 4'd12;
  localparam logic [3:0] DROP_POLICY     = 4'd13;  // path ends in the drop stage
  localparam logic [3:0] DROP_EXCEPTION  = 4'd14;  // host token bucket empty
  localparam logic [3:0] DROP_ECC        = 4'd15;  // double-bit error on the entry

  // CONNECTION TABLE
  localparam int CT_BUCKETS     = 104857;
  localparam int CT_WAYS        = 2;
  localparam int CT_ENTRY_WORDS = 5;
  localparam int CT_WAY_STRIDE  = 1 << 19;
  localparam int CT_CREDITS     = 16;
  localparam int CT_WALK_QUEUE  = 4;
  localparam int CT_WALK_STEPS  = 16;
  localparam int CT_WALK_BEATS  = 4;                  // displacement beats after each command
  localparam logic [31:0] CT_POLY0 = 32'h1EDC6F41;
  localparam logic [31:0] CT_POLY1 = 32'h741B8CD7;

  localparam logic [1:0] KIND_CANONICAL = 2'd0;
  localparam logic [1:0] KIND_SERVICE   = 2'd1;
  localparam logic [1:0] KIND_DIRECT    = 2'd2;

  typedef struct packed {
    logic [31:0] addr_a;
    logic [31:0] addr_b;
    logic [15:0] port_a;
    logic [15:0] port_b;
    logic [7:0]  proto;
    logic [1:0]  kind;
    logic        segment;
    logic        valid;
    logic [3:0]  state;
    logic [15:0] expiry;
  } ct_key_t;                   // key words 0 and 1, word 0 in [127:64]

  // REGISTER BUS
  // One request at a time. req is a one-cycle pulse; the addressed unit answers with a
  // one-cycle ack, and rdata valid with it, within REG_TIMEOUT core cycles.
  localparam int REG_AW      = 22;                  // word address, byte address [23:2]
  localparam int REG_TIMEOUT = 256;

  localparam logic [7:0] WIN_GLOBAL  = 8'h00;
  localparam logic [7:0] WIN_MDIO    = 8'h01;
  localparam logic [7:0] WIN_BRIDGE  = 8'h02;
  localparam logic [4:0] WIN_MAC     = 5'b00001;      // addr[23:19], port in addr[18:16]
  localparam logic [3:0] WIN_SLICE_A = 4'h1;          // addr[23:20]
  localparam logic [3:0] WIN_SLICE_B = 4'h2;

  localparam logic [3:0] SWIN_DISPATCH = 4'h0;        // addr[19:16] inside a slice
  localparam logic [3:0] SWIN_PATHS    = 4'h1;
  localparam logic [3:0] SWIN_ACL      = 4'h2;
  localparam logic [3:0] SWIN_FWLB     = 4'h3;
  localparam logic [3:0] SWIN_L2       = 4'h4;
  localparam logic [3:0] SWIN_CONN     = 4'h5;
  localparam logic [3:0] SWIN_BUFFER   = 4'h6;
  localparam logic [3:0] SWIN_STATS    = 4'h7;

  // GRAY CODE
  // A shorter code is zero-extended, which leaves its low bits decoded correctly.
  function automatic logic [31:0] gray_to_binary(input logic [31:0] gray);
    for (int i = 0; i < 32; i++) gray_to_binary[i] = ^(gray >> i);
  endfunction

endpackage
