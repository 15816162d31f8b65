// Entries written by the last 15 closes, searched by key with the lookup's match mode.
module nf_fwlb_recent
  import nf_conn_pkg::MATCH_SERVICE, nf_conn_pkg::MATCH_REVERSE;
  import nf_pkg::KIND_SERVICE, nf_pkg::KIND_DIRECT;
  import nf_fwlb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,          // table_reset of the engine

  // search, the key held for two cycles, the place read in the third
  input  logic [63:0] key_word0,
  input  logic [42:0] key_identity,
  input  logic [1:0]  key_mode,
  output logic        found,
  output logic [3:0]  found_tag,
  output place_t      found_place,

  // one place per close
  input  logic        push,
  input  logic        push_written,   // write-back or insert, not cancel
  input  logic [3:0]  push_tag,
  input  logic [63:0] push_word0,
  input  logic [42:0] push_identity,   // key word 1 [63:21]
  input  place_t      push_place
);

  localparam int PLACES = 15;

  // PLACES
  // Position 0 is the newest. Identities sit in flops for the parallel compare, and the
  // rest of each entry in LUT RAM addressed by the writer's tag.
  logic [PLACES-1:0]       written;
  logic [63:0]             word0 [PLACES];
  logic [42:0]             identity [PLACES];
  logic [3:0]              tag [PLACES];
  place_t                  store [16];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      written <= '0;
    end else if (clear) begin
      written <= '0;
    end else if (push) begin
      written <= {written[PLACES-2:0], push_written};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      word0[0]    <= push_word0;
      identity[0] <= push_identity;
      tag[0]      <= push_tag;
      for (int p = 1; p < PLACES; p++) begin
        word0[p]    <= word0[p-1];
        identity[p] <= identity[p-1];
        tag[p]      <= tag[p-1];
      end
      store[push_tag] <= push_place;
    end
  end

  // COMPARE
  // Field equalities are registered in the first cycle and combined with the match mode in
  // the second, then the newest match is registered. Places only move in the idle cycle
  // before a record is taken, so they are stable over the whole search.
  // identity bits: [42:27] port_a, [26:11] port_b, [10:3] proto, [2:1] kind, [0] segment
  logic [PLACES-1:0] addr_a, addr_b, port_a, port_b, proto_high, proto_low, segment;
  logic [PLACES-1:0] match;
  logic [1:0]        mode;           // own copy, so that the select stays beside the places

  // Each two-bit difference is kept as one LUT. Without the cut, abc9 maps the 15 compares
  // onto about 230 more LUTs at the same depth.
  (* keep *) logic [31:0] differ_word0 [PLACES];
  (* keep *) logic [21:0] differ_identity [PLACES];   // pairs from bit 1 up, then the segment

  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      for (int i = 0; i < 32; i++)
        differ_word0[p][i] = word0[p][2*i +: 2] != key_word0[2*i +: 2];
      for (int i = 0; i < 21; i++)
        differ_identity[p][i] = identity[p][2*i+1 +: 2] != key_identity[2*i+1 +: 2];
      differ_identity[p][21] = identity[p][0] != key_identity[0];
    end
  end

  always_ff @(posedge clk) begin
    mode <= key_mode;
    for (int p = 0; p < PLACES; p++) begin
      addr_a[p]     <= differ_word0[p][31:16] == '0;
      addr_b[p]     <= differ_word0[p][15:0] == '0;
      port_a[p]     <= differ_identity[p][20:13] == '0;
      port_b[p]     <= differ_identity[p][12:5] == '0;
      proto_high[p] <= differ_identity[p][4:3] == '0;
      proto_low[p]  <= differ_identity[p][2:1] == '0;
      segment[p]    <= !differ_identity[p][21] && written[p];
    end
  end

  // The kind test of each place depends only on the mode, so it is registered beside the
  // equalities, which keeps the mode select of the second cycle short.
  logic [PLACES-1:0] kind_ok;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PLACES; p++) begin
      logic [1:0] stored_kind;
      stored_kind = identity[p][2:1];
      unique case (key_mode)
        MATCH_SERVICE: kind_ok[p] <= stored_kind == KIND_SERVICE;
        MATCH_REVERSE: kind_ok[p] <= stored_kind == KIND_SERVICE || stored_kind == KIND_DIRECT;
        default:       kind_ok[p] <= !differ_identity[p][0];
      endcase
    end
  end

  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      unique case (mode)
        MATCH_SERVICE:
          match[p] = kind_ok[p] && addr_a[p] && port_a[p] && proto_high[p] && proto_low[p] &&
                     segment[p];
        MATCH_REVERSE:
          match[p] = kind_ok[p] && addr_a[p] && addr_b[p] && port_a[p] && port_b[p] &&
                     proto_low[p] && segment[p];
        default:
          match[p] = kind_ok[p] && addr_a[p] && addr_b[p] && port_a[p] && port_b[p] &&
                     proto_high[p] && proto_low[p] && segment[p];
      endcase
    end
  end

  // NEWEST MATCH
  logic [3:0] newest_tag;
  logic       any;

  always_comb begin
    newest_tag = '0;
    any        = 1'b0;
    for (int p = PLACES - 1; p >= 0; p--) begin
      if (match[p]) begin
        newest_tag = tag[p];
        any        = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    found     <= any;
    found_tag <= newest_tag;
  end

  assign found_place = store[found_tag];

endmodule
