// Formats of the connection engine's core-side port and its internal streams.
package nf_conn_pkg;

  import nf_pkg::*;

  // SIZES
  localparam int CT_BUCKET_W   = 17;
  localparam int CT_ADDR_W     = 20;
  localparam int CT_ENTRIES    = CT_WAYS * CT_BUCKETS;       // 209,714
  localparam int CT_SLOTS      = 4;                          // pending-insert buffer
  localparam int CT_RD_LATENCY = 9;                          // access register to decoded read data
  localparam int CT_RECORD_W   = 5;                          // record numbers kept mod 32

  // MATCH MODES
  localparam logic [1:0] MATCH_EXACT   = 2'd0;
  localparam logic [1:0] MATCH_SERVICE = 2'd1;
  localparam logic [1:0] MATCH_REVERSE = 2'd2;

  // CLOSING COMMANDS
  localparam logic [1:0] CLOSE_CANCEL    = 2'd0;
  localparam logic [1:0] CLOSE_WRITEBACK = 2'd1;
  localparam logic [1:0] CLOSE_INSERT    = 2'd2;

  // CORE-SIDE PORT
  typedef struct packed {
    ct_key_t     key;          // valid, state and expiry are ignored
    logic [1:0]  mode;
    logic [15:0] arrival;
  } ct_lookup_t;

  typedef struct packed {
    logic [3:0]       tag;
    logic             lost;
    logic             hit;
    logic             held;
    logic             way;
    logic [1:0]       free;
    logic             ecc_double;
    logic [4:0][63:0] words;   // words[i] is entry word i
  } ct_resp_t;

  typedef struct packed {
    logic [1:0]       op;
    logic [3:0]       tag;
    logic             from_record;
    logic [3:0]       source_tag;
    logic [4:0]       mask;
    logic [4:0][63:0] words;
  } ct_close_t;

  typedef struct packed {
    logic [1:0] lookups;
    logic [1:0] hits;
    logic [1:0] inserts;
    logic [1:0] insert_fails;
    logic [1:0] walks;
    logic [1:0] ecc_corrected;
    logic [1:0] ecc_double;
    logic [1:0] lost;
  } ct_stat_t;

  // SRAM-SIDE STREAMS
  // A lookup crosses without the ignored low bits of key word 1 and without its tag, which
  // the engine counts itself.
  typedef struct packed {
    logic [127:21] key;
    logic [1:0]    mode;
    logic [15:0]   arrival;
  } ct_lookup_req_t;

  // A command crosses as a header beat and five word beats, a response as zero or five word
  // beats and a header beat with bit 71 set.
  typedef struct packed {
    logic       host_delete;   // words 0 and 1 hold the host key
    logic [1:0] op;
    logic [3:0] tag;
    logic       from_record;
    logic [3:0] source_tag;
    logic [4:0] mask;
  } ct_command_head_t;

  typedef struct packed {
    logic [3:0] tag;
    logic       hit;
    logic       held;
    logic       way;
    logic [1:0] free;
    logic       ecc_double;
  } ct_resp_head_t;

  typedef struct packed {
    logic       ready;         // invalidation finished
    logic       empty;
    logic       host_done;     // toggles when a host delete has been executed
    logic       host_found;
    logic [3:0] walks;
    logic [7:0] stale_closes;
  } ct_status_t;

  // Event counts of one SRAM cycle, carried across as Gray-coded counters.
  typedef struct packed {
    logic [2:0] inserts;
    logic [2:0] insert_fails;
    logic [2:0] walks;
    logic [2:0] ecc_corrected;
    logic [2:0] ecc_double;
  } ct_events_t;

  // EXPIRY
  function automatic logic ct_expired(input logic [15:0] expiry, input logic [15:0] now);
    logic [15:0] age;
    age = now - expiry;
    return age != 16'd0 && !age[15];
  endfunction

  // IDENTITY AND MATCH
  /* verilator lint_off UNUSEDSIGNAL */  // the low bits of key word 1 are not part of the identity
  function automatic logic ct_same_identity(input logic [63:0] word0_a, input logic [63:0] word1_a,
                                            input logic [63:0] word0_b, input logic [63:0] word1_b);
    return word0_a == word0_b && word1_a[63:21] == word1_b[63:21];
  endfunction

  function automatic logic ct_key_match(input ct_key_t key, input logic [1:0] mode,
                                        input logic [63:0] word0, input logic [63:0] word1);
    ct_key_t stored;
    stored = {word0, word1};
    unique case (mode)
      MATCH_SERVICE:
        return stored.kind == KIND_SERVICE && stored.addr_a == key.addr_a &&
               stored.port_a == key.port_a && stored.proto == key.proto &&
               stored.segment == key.segment;
      MATCH_REVERSE:
        return (stored.kind == KIND_SERVICE || stored.kind == KIND_DIRECT) &&
               stored.addr_a == key.addr_a && stored.port_a == key.port_a &&
               stored.addr_b == key.addr_b && stored.port_b == key.port_b &&
               stored.proto[3:0] == key.proto[3:0] && stored.segment == key.segment;
      default:
        return stored.addr_a == key.addr_a && stored.addr_b == key.addr_b &&
               stored.port_a == key.port_a && stored.port_b == key.port_b &&
               stored.proto == key.proto && stored.kind == key.kind &&
               stored.segment == key.segment;
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ADDRESSES
  function automatic logic [CT_ADDR_W-1:0] ct_word_address(input logic way,
                                                           input logic [CT_BUCKET_W-1:0] bucket,
                                                           input logic [2:0] word);
    logic [18:0] offset;
    offset = {bucket, 2'b00} + {2'b00, bucket} + {16'd0, word};
    return {way, offset};
  endfunction

endpackage
