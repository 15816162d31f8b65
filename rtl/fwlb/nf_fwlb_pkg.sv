// Connection states, state-word layout and internal formats of the firewall-balancer.
package nf_fwlb_pkg;

  // TCP STATES
  localparam logic [3:0] TS_NONE        = 4'd0;
  localparam logic [3:0] TS_SYN_SENT    = 4'd1;
  localparam logic [3:0] TS_SYN_RECV    = 4'd2;
  localparam logic [3:0] TS_ESTABLISHED = 4'd3;
  localparam logic [3:0] TS_FIN_A       = 4'd4;
  localparam logic [3:0] TS_FIN_B       = 4'd5;
  localparam logic [3:0] TS_LAST_ACK_A  = 4'd6;
  localparam logic [3:0] TS_LAST_ACK_B  = 4'd7;
  localparam logic [3:0] TS_CLOSED      = 4'd8;

  // TIMEOUT REGISTERS
  localparam int TIMEOUT_SYN   = 0;
  localparam int TIMEOUT_EST   = 1;
  localparam int TIMEOUT_FIN   = 2;
  localparam int TIMEOUT_CLOSE = 3;
  localparam int TIMEOUT_UDP   = 4;
  localparam int TIMEOUTS      = 5;

  // KEY KINDS AS THE DISPATCHER CHOSE THEM
  localparam logic [1:0] SELECT_CANONICAL = 2'd0;
  localparam logic [1:0] SELECT_SERVICE   = 2'd1;
  localparam logic [1:0] SELECT_DIRECT    = 2'd2;
  localparam logic [1:0] SELECT_REVERSE   = 2'd3;

  // STATE WORDS
  // Words 2 and 3 are {end, edge} of side a and side b. Word 4 is shared_t, zero above bit 27.
  typedef struct packed {
    logic [31:0] seq_end;
    logic [31:0] right_edge;
  } side_t;

  typedef struct packed {
    logic [3:0] service;        // 27:24
    logic [1:0] zero_high;      // 23:22
    logic [5:0] server;         // 21:16
    logic [4:0] zero_low;       // 15:11
    logic       initiator_b;    // 10
    logic       syn_option;     // 9
    logic       scaling;        // 8
    logic [3:0] scale_b;        // 7:4
    logic [3:0] scale_a;        // 3:0
  } shared_t;

  localparam int SHARED_W = $bits(shared_t);

  // LOOKUP AS OPENED
  // Key words as the dispatcher sent them to the engine, bits 20:0 of word 1 left out.
  typedef struct packed {
    logic [63:0] word0;
    logic [42:0] identity;      // key word 1 [63:21]
    logic [1:0]  mode;
    logic [5:0]  server;        // server matched by a direct or reverse key
  } open_key_t;

  // RECENT WRITE
  // What a place keeps beside the identity: key word 0 [31:0], key word 1 [47:0] and the
  // state words. Key word 0 [63:32] and key word 1 [63:48] always equal the record's own key.
  typedef struct packed {
    logic [31:0]         addr_b;
    logic [47:0]         word1_low;
    side_t               side_a;
    side_t               side_b;
    logic [SHARED_W-1:0] shared;
  } place_t;

  // SEQUENCE SPACE AND TICKS
  // The distance is non-zero exactly when the operands differ. Comparing the operands keeps
  // the zero test off the end of the carry chain, and a caller that already has the
  // inequality passes it in.
  function automatic logic seq_after_unequal(input logic differ, input logic [31:0] x,
                                             input logic [31:0] y);
    return differ && 32'(x - y) < 32'h8000_0000;
  endfunction

  function automatic logic seq_after(input logic [31:0] x, input logic [31:0] y);
    return seq_after_unequal(x != y, x, y);
  endfunction

  // the engine's expiry rule, ct_expired, written the same way
  function automatic logic tick_expired(input logic [15:0] expiry, input logic [15:0] now);
    return now != expiry && 16'(now - expiry) < 16'h8000;
  endfunction

endpackage
