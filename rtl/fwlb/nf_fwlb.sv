// Firewall and balancer slot of one slice, closing every connection lookup in record order.
module nf_fwlb
  import nf_pkg::*;
  import nf_conn_pkg::*;
  import nf_fwlb_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */  // both slices are built alike
  parameter int SLICE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              rec_in_valid,
  output logic              rec_in_ready,
  input  meta_t             rec_in_meta,
  input  tcp_sb_t           rec_in_tcp,
  input  desc_t             rec_in_desc,

  output logic              rec_out_valid,
  input  logic              rec_out_ready,
  output meta_t             rec_out_meta,
  output tcp_sb_t           rec_out_tcp,
  output desc_t             rec_out_desc,

  input  logic [2:0]        successor_fw [NUM_PATHS],
  input  logic [2:0]        successor_lb [NUM_PATHS],

  // lookups as the dispatcher opens them, observed beside the engine
  input  logic              lookup_valid,
  input  logic              lookup_ready,
  /* verilator lint_off UNUSEDSIGNAL */  // arrival and the stored-state fields are not needed
  input  ct_lookup_t        lookup,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]        lookup_server,   // server of a direct or reverse key

  input  logic              resp_valid,
  output logic              resp_ready,
  /* verilator lint_off UNUSEDSIGNAL */  // held, way, free and ecc_double depend on timing
  input  ct_resp_t          resp,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              close_valid,
  input  logic              close_ready,
  output ct_close_t         close,
  input  logic              table_reset,

  input  logic              reg_req,         // requests of window +0x30000
  input  logic              reg_we,
  /* verilator lint_off UNUSEDSIGNAL */  // the slice decoder has matched the window bits
  input  logic [REG_AW-1:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  output logic              ct_hit           // pulse per record whose answer is a hit
);

  typedef enum logic [2:0] {IDLE, STEP_A, STEP_B, STEP_C, STEP_D, STEP_E, STEP_F, STEP_G} step_t;

  step_t step;
  logic  accept, commit, out_free;

  // OPENED LOOKUPS
  // One entry per lookup, read back when the record arrives. Credits keep at most 16 open.
  // The entries are in block RAM, read at the head every cycle into head_key, so that a
  // record takes a registered copy and no step logic waits on the RAM's clock-to-out. The
  // copy is one cycle old, which is safe because accepts are at least three cycles apart
  // and an entry is written long before its record passes the classifier. A read that meets
  // a write of the same entry is refreshed in the next cycle, so the RAM needs no collision
  // logic.
  (* ram_style = "block", no_rw_check *) open_key_t opened [16];
  open_key_t  head_key;
  logic [3:0] open_write, open_read;
  logic       open_fire;

  assign open_fire = lookup_valid && lookup_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      open_write <= '0;
      open_read  <= '0;
    end else begin
      if (open_fire) open_write <= open_write + 1'b1;
      if (accept && rec_in_desc.lookup_open) open_read <= open_read + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (open_fire)
      opened[open_write] <= '{word0:    {lookup.key.addr_a, lookup.key.addr_b},
                              identity: {lookup.key.port_a, lookup.key.port_b, lookup.key.proto,
                                         lookup.key.kind, lookup.key.segment},
                              mode:     lookup.mode,
                              server:   lookup_server};
  end

  always_ff @(posedge clk) head_key <= opened[open_read];

  // head_key holds the entry only if the head neither moved nor was written last cycle
  logic       open_fire_last, accept_last;
  logic [3:0] open_write_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      open_fire_last  <= 1'b0;
      open_write_last <= '0;
      accept_last     <= 1'b0;
    end else begin
      open_fire_last  <= open_fire;
      open_write_last <= open_write;
      accept_last     <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && accept && rec_in_desc.lookup_open) begin
      assert (!accept_last) else $error("nf_fwlb: opened entry read a cycle after an accept");
      assert (!(open_fire_last && open_write_last == open_read) && !(open_fire && open_write == open_read))
        else $error("nf_fwlb: opened entry taken within a cycle of its write");
    end
  end

  // RECORD INPUT
  meta_t     in_meta;
  tcp_sb_t   in_tcp;
  desc_t     in_desc;
  logic [3:0]       answer_tag;
  logic             answer_lost, answer_hit;
  logic [4:0][63:0] answer_words;
  open_key_t key;
  logic      has_lookup;
  logic      tables_busy;

  assign rec_in_ready = step == IDLE && !tables_busy &&
                        (!rec_in_desc.lookup_open || resp_valid);
  assign accept       = rec_in_valid && rec_in_ready;
  assign resp_ready   = accept && rec_in_desc.lookup_open;

  always_ff @(posedge clk) begin
    if (accept) begin
      in_meta    <= rec_in_meta;
      in_tcp     <= rec_in_tcp;
      in_desc    <= rec_in_desc;
      has_lookup <= rec_in_desc.lookup_open;
      answer_tag   <= resp.tag;
      answer_lost  <= resp.lost;
      answer_hit   <= resp.hit;
      answer_words <= resp.words;
      key        <= head_key;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step <= IDLE;
    end else if (accept) begin
      step <= STEP_A;
    end else begin
      unique case (step)
        STEP_A:  step <= has_lookup ? STEP_B : STEP_G;
        STEP_B:  step <= STEP_C;
        STEP_C:  step <= STEP_D;
        STEP_D:  step <= STEP_E;
        STEP_E:  step <= STEP_F;
        STEP_F:  step <= STEP_G;
        STEP_G:  if (out_free) step <= IDLE;
        default: step <= IDLE;
      endcase
    end
  end

  // RECORD VIEW
  // Registered in step A, so that no later step decodes the metadata again.
  logic       acts_lb, udp, lost, side, firewall, pure_syn;
  logic [1:0] select, key_select;
  logic [3:0] key_service;
  logic       advancing, advance_host;
  logic [2:0] advance_next;
  logic [3:0] advance_drop;

  assign key_service = key.identity[10:7];

  always_comb begin
    if (key.mode == MATCH_SERVICE)             key_select = SELECT_SERVICE;
    else if (key.mode == MATCH_REVERSE)        key_select = SELECT_REVERSE;
    else if (key.identity[2:1] == KIND_DIRECT) key_select = SELECT_DIRECT;
    else                                       key_select = SELECT_CANONICAL;
  end

  always_ff @(posedge clk) begin
    if (step == STEP_A) begin
      logic       live, fw, lb;
      logic [2:0] next, stage;
      live      = in_meta.drop_reason == DROP_NONE;
      fw        = live && in_meta.next_stage == STAGE_FW;
      lb        = live && (in_meta.next_stage == STAGE_LB ||
                           (fw && successor_fw[in_meta.path_id] == STAGE_LB));
      next      = lb ? successor_lb[in_meta.path_id] : successor_fw[in_meta.path_id];
      stage     = lb ? STAGE_LB : STAGE_FW;
      acts_lb   <= lb;
      udp       <= in_meta.proto == 8'd17;
      firewall  <= fw && in_meta.proto != 8'd17;
      lost      <= has_lookup && answer_lost;
      pure_syn  <= (in_tcp.flags & 8'h17) == 8'h02;
      select    <= key_select;

      // path successor of the acting stage
      advancing    <= fw || lb;
      advance_next <= next;
      advance_host <= next == STAGE_HOST;
      if (next == STAGE_DROP)  advance_drop <= DROP_POLICY;
      else if (next <= stage)  advance_drop <= DROP_CONFIG;
      else                     advance_drop <= DROP_NONE;

      // The sender of a canonical key is side b unless it is the lower endpoint.
      unique case (key_select)
        SELECT_REVERSE:   side <= 1'b1;
        SELECT_CANONICAL: side <= !(key.word0[63:32] == in_meta.src_ip && key.identity[42:27] == in_meta.src_port);
        default:          side <= 1'b0;
      endcase
    end
  end

  // SYN with FIN is out of state and closes with a cancel, so the two flags share one carry.
  logic [31:0] seq_end;

  always_ff @(posedge clk) begin
    if (step == STEP_A)
      seq_end <= in_tcp.seq + {16'd0, in_tcp.payload_len} +
                 {31'd0, in_tcp.flags[TCP_SYN] || in_tcp.flags[TCP_FIN]};
  end

  // RECENT WRITES
  logic        place_found;
  logic [3:0]  place_tag;
  place_t      place;
  logic        push, push_written;
  ct_close_t   next_close;

  nf_fwlb_recent recent (
    .clk          (clk),
    .rst          (rst),
    .clear        (table_reset),
    .key_word0    (key.word0),
    .key_identity (key.identity),
    .key_mode     (key.mode),
    .found        (place_found),
    .found_tag    (place_tag),
    .found_place  (place),
    .push         (push),
    .push_written (push_written),
    .push_tag     (close.tag),
    .push_word0    (close.words[0]),
    .push_identity (close.words[1][63:21]),
    .push_place   ('{addr_b:    close.words[0][31:0],
                     word1_low: close.words[1][47:0],
                     side_a:    close.words[2],
                     side_b:    close.words[3],
                     shared:    close.words[4][SHARED_W-1:0]})
  );

  // ANSWER
  // The newest place that matches decides, hit or miss. The engine decides otherwise. Key
  // word 0 [63:32] and key word 1 [63:48] of a hit equal the record's own key in every match
  // mode, so they are read from key.
  logic         now_hit;
  logic [31:0]  now_addr_b;
  logic [47:16] now_word1_low;
  side_t        now_side_a, now_side_b;
  shared_t      now_shared;

  always_comb begin
    if (place_found) begin
      now_hit       = place.word1_low[20] && !tick_expired(place.word1_low[15:0], in_desc.arrival);
      now_addr_b    = place.addr_b;
      now_word1_low = place.word1_low[47:16];
      now_side_a    = place.side_a;
      now_side_b    = place.side_b;
      now_shared    = place.shared;
    end else begin
      now_hit       = answer_hit;
      now_addr_b    = answer_words[0][31:0];
      now_word1_low = answer_words[1][47:16];
      now_side_a    = answer_words[2];
      now_side_b    = answer_words[3];
      now_shared    = answer_words[4][SHARED_W-1:0];
    end
  end

  logic         hit, from_place;
  logic [3:0]   source_tag;
  logic [31:0]  hit_addr_b;
  logic [47:16] hit_word1_low;
  logic [63:0]  hit_word0;
  logic [63:16] hit_word1;
  side_t        hit_side_a, hit_side_b;
  shared_t      hit_shared;

  assign hit_word0 = {key.word0[63:32], hit_addr_b};
  assign hit_word1 = {key.identity[42:27], hit_word1_low};

  always_ff @(posedge clk) begin
    if (step == STEP_C) begin
      hit           <= now_hit;
      from_place    <= place_found;
      source_tag    <= place_tag;
      hit_addr_b    <= now_addr_b;
      hit_word1_low <= now_word1_low;
      hit_side_a    <= now_side_a;
      hit_side_b    <= now_side_b;
      hit_shared    <= now_shared;
    end
  end

  // TABLES AND ROUND ROBIN
  logic        picking;
  logic [2:0]  pick;
  logic [14:0] picked;
  logic [63:0] server_enabled;
  logic [5:0]  wrr_chosen;
  logic        wrr_reload, wrr_ok, wrr_commit;
  logic [7:0]  wrr_remaining, commit_remaining;
  logic [6:0]  read_entry;
  logic [31:0] entry_address, entry_mac_low;
  logic [23:0] entry_control;
  logic [15:0] entry_mac_high;
  logic        pinned_enabled;

  // A reverse hit reads its service, a forward service key its pinned or chosen server.
  assign read_entry = select == SELECT_REVERSE ? {3'b100, hit_word1[31:28]} :
                      {1'b0, hit ? hit_shared.server : wrr_chosen};

  nf_fwlb_tables tables (
    .clk              (clk),
    .rst              (rst),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr[13:0]),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .quiet            (step == IDLE || step == STEP_G),
    .busy             (tables_busy),
    .picking          (picking),
    .pick             (pick),
    .picked           (picked),
    .server_enabled   (server_enabled),
    .service          (key_service),
    .idle             (step == IDLE),
    .next_service     (head_key.identity[10:7]),
    .step_a           (step == STEP_A),
    .step_b           (step == STEP_B),
    .step_c           (step == STEP_C),
    .wrr_chosen       (wrr_chosen),
    .wrr_reload       (wrr_reload),
    .wrr_ok           (wrr_ok),
    .wrr_remaining    (wrr_remaining),
    .wrr_commit       (wrr_commit),
    .commit_cursor    (wrr_chosen),
    .commit_remaining (commit_remaining),
    .read_entry       (read_entry),
    .read_second      (step == STEP_E),
    .entry_address    (entry_address),
    .entry_control    (entry_control),
    .entry_mac_low    (entry_mac_low),
    .entry_mac_high   (entry_mac_high)
  );

  always_ff @(posedge clk) begin
    if (step == STEP_D) pinned_enabled <= server_enabled[hit_shared.server];
  end

  // FIREWALL
  logic [3:0] tcp_drop, tcp_state;
  logic       tcp_insert;
  side_t      tcp_side_a, tcp_side_b;
  shared_t    tcp_shared;
  logic [2:0] tcp_written;

  // The tracker's words are final for every record, since it also passes or clears those that
  // the firewall does not check. Its inputs are held until the record leaves, so step G reads
  // them in place.
  logic fresh;

  assign fresh = acts_lb && select == SELECT_SERVICE && !hit && (udp || pure_syn) && wrr_ok;

  nf_fwlb_tcp tracker (
    .clk        (clk),
    .check      (firewall),
    .clear      (fresh),
    .hit        (hit),
    .state      (hit_word1[19:16]),
    .side_a     (hit_side_a),
    .side_b     (hit_side_b),
    .shared     (hit_shared),
    .side       (side),
    .flags      (in_tcp.flags),
    .ack        (in_tcp.ack),
    .window     (in_tcp.window),
    .wscale     (in_tcp.wscale),
    .wscale_ok  (in_tcp.wscale_ok),
    .tcp_ok     (in_tcp.tcp_ok),
    .seq_end    (seq_end),
    .drop       (tcp_drop),
    .insert     (tcp_insert),
    .next_state (tcp_state),
    .new_side_a (tcp_side_a),
    .new_side_b (tcp_side_b),
    .new_shared (tcp_shared),
    .written    (tcp_written)
  );

  // DECISION
  // The balancer's outcome is worked out in step E for the three cases that the TCP stages
  // can still choose between: no firewall, an accepted insert and an accepted write-back.
  // Step F then only selects, and the result is held for step G.
  typedef struct packed {
    logic       no_server;
    logic [1:0] op;
    logic       dst;
    logic       src;
    logic       assigned;
  } outcome_t;

  function automatic outcome_t balance(input logic tracked, input logic [1:0] tracked_op);
    outcome_t result;
    result = '{no_server: 1'b0, op: tracked_op, dst: 1'b0, src: 1'b0, assigned: 1'b0};
    if (acts_lb && select == SELECT_SERVICE) begin
      if (hit) begin
        if (!pinned_enabled) result.no_server = 1'b1;
        else if (!tracked)   result.op = CLOSE_WRITEBACK;
      end else if ((tracked ? tracked_op == CLOSE_INSERT : udp || pure_syn) && wrr_ok) begin
        result.op       = CLOSE_INSERT;
        result.assigned = 1'b1;
      end else begin
        result.no_server = 1'b1;
      end
      result.dst = !result.no_server;
    end else if (acts_lb && select == SELECT_REVERSE && hit) begin
      result.src = hit_word1[23:22] == KIND_SERVICE;
      if (!tracked) result.op = CLOSE_WRITEBACK;
    end else if (!acts_lb && tracked_op == CLOSE_INSERT && select == SELECT_SERVICE) begin
      // a service entry without a server could never match the server's replies
      result.no_server = 1'b1;
    end
    return result;
  endfunction

  outcome_t   untracked, tracked_insert, tracked_update;
  logic [5:0] chosen_server;

  always_ff @(posedge clk) begin
    if (step == STEP_E) begin
      untracked      <= balance(1'b0, CLOSE_CANCEL);
      tracked_insert <= balance(1'b1, CLOSE_INSERT);
      tracked_update <= balance(1'b1, CLOSE_WRITEBACK);
      chosen_server  <= hit ? hit_shared.server : wrr_chosen;
    end
  end

  logic [3:0]  drop, decide_drop;
  logic [1:0]  op, decide_op;
  logic        rewrite_dst, rewrite_src, decide_dst, decide_src;
  logic        assigned, decide_assigned;
  logic [5:0]  server;

  always_comb begin
    outcome_t outcome;
    logic     refused;

    // A segment that the firewall drops leaves the balancer out.
    refused = firewall && tcp_drop != DROP_NONE;
    outcome = !firewall ? untracked : tcp_insert ? tracked_insert : tracked_update;

    decide_drop     = refused ? tcp_drop : outcome.no_server ? DROP_NO_SERVER : DROP_NONE;
    decide_op       = lost || decide_drop != DROP_NONE ? CLOSE_CANCEL : outcome.op;
    decide_dst      = outcome.dst && !refused;
    decide_src      = outcome.src && !refused;
    decide_assigned = outcome.assigned && !refused;
  end

  always_ff @(posedge clk) begin
    if (step == STEP_F) begin
      drop        <= decide_drop;
      op          <= decide_op;
      rewrite_dst <= decide_dst;
      rewrite_src <= decide_src;
      assigned    <= decide_assigned;
      server      <= chosen_server;
    end
  end

  assign wrr_commit = commit && has_lookup && !lost && assigned;

  assign commit_remaining = (wrr_reload ? entry_control[23:16] : wrr_remaining) - 8'd1;

  // CLOSING COMMAND
  // Steps A to E pick the five timeouts in turn, steps B to F add each to the arrival, and
  // step G only selects one sum. A timeout written while the record waits in step G applies
  // from the next record, as the server and service words already do.
  logic [15:0] expiry;
  logic [15:0] expires [TIMEOUTS];

  always_comb begin
    picking = 1'b1;
    pick    = 3'd0;
    unique case (step)
      STEP_A:  pick = 3'(TIMEOUT_SYN);
      STEP_B:  pick = 3'(TIMEOUT_EST);
      STEP_C:  pick = 3'(TIMEOUT_FIN);
      STEP_D:  pick = 3'(TIMEOUT_CLOSE);
      STEP_E:  pick = 3'(TIMEOUT_UDP);
      default: picking = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    unique case (step)
      STEP_B:  expires[TIMEOUT_SYN]   <= in_desc.arrival + {1'b0, picked};
      STEP_C:  expires[TIMEOUT_EST]   <= in_desc.arrival + {1'b0, picked};
      STEP_D:  expires[TIMEOUT_FIN]   <= in_desc.arrival + {1'b0, picked};
      STEP_E:  expires[TIMEOUT_CLOSE] <= in_desc.arrival + {1'b0, picked};
      STEP_F:  expires[TIMEOUT_UDP]   <= in_desc.arrival + {1'b0, picked};
      default: ;
    endcase
  end

  always_comb begin
    unique case (tcp_state)
      TS_NONE:                  expiry = expires[udp ? TIMEOUT_UDP : TIMEOUT_EST];
      TS_SYN_SENT, TS_SYN_RECV: expiry = expires[TIMEOUT_SYN];
      TS_ESTABLISHED:           expiry = expires[TIMEOUT_EST];
      TS_CLOSED:                expiry = expires[TIMEOUT_CLOSE];
      default:                  expiry = expires[TIMEOUT_FIN];
    endcase
  end

  always_comb begin
    logic [42:0] identity;
    shared_t     shared;
    logic        writeback;

    writeback = op == CLOSE_WRITEBACK;
    identity  = key.identity;
    shared    = tcp_shared;
    unique case (select)
      SELECT_SERVICE: begin
        identity[26:11] = entry_control[15:0];
        shared.server   = wrr_chosen;
        shared.service  = key_service;
      end
      SELECT_DIRECT, SELECT_REVERSE: begin
        identity[2:1] = KIND_DIRECT;
        shared.server = key.server;
      end
      default: ;
    endcase

    // A cancel writes nothing, so it only clears the mask and keeps the words of an insert.
    next_close.op          = op;
    next_close.tag         = answer_tag;
    next_close.from_record = writeback && from_place;
    next_close.source_tag  = writeback ? source_tag : 4'd0;
    next_close.mask        = writeback ? {tcp_state == TS_NONE ? 3'b000 : tcp_written, 2'b10} :
                             op == CLOSE_INSERT ? 5'b11111 : 5'b00000;
    next_close.words[0]    = writeback ? hit_word0 :
                             key.word0 | (select == SELECT_SERVICE ? {32'd0, entry_address} : 64'd0);
    next_close.words[1]    = {writeback ? hit_word1[63:20] : {identity, 1'b1}, tcp_state, expiry};
    next_close.words[2]    = tcp_side_a;
    next_close.words[3]    = tcp_side_b;
    next_close.words[4]    = {{(64 - SHARED_W){1'b0}}, writeback ? tcp_shared : shared};
  end

  // RECORD OUTPUT
  meta_t next_meta;

  always_comb begin
    next_meta = in_meta;
    if (lost) begin
      // The record counts as the dispatcher's drop, whatever a classifier did since.
      next_meta.drop_reason = DROP_LOOKUP;
      next_meta.next_stage  = STAGE_DROP;
    end else if (has_lookup && drop != DROP_NONE) begin
      next_meta.drop_reason = drop;
      next_meta.next_stage  = STAGE_DROP;
    end else begin
      if (has_lookup && rewrite_dst) begin
        next_meta.dst_ip   = entry_address;
        next_meta.dst_port = entry_control[15:0];
        next_meta.dst_mac  = {entry_mac_high, entry_mac_low};
        next_meta.server   = server;
        next_meta.rewrite  = 1'b1;
      end
      if (has_lookup && rewrite_src) begin
        next_meta.src_ip   = entry_address;
        next_meta.src_port = entry_control[15:0];
        next_meta.server   = hit_shared.server;
        next_meta.rewrite  = 1'b1;
      end
      if (advancing && advance_drop != DROP_NONE) begin
        next_meta.drop_reason = advance_drop;
        next_meta.next_stage  = STAGE_DROP;
      end else if (advancing) begin
        next_meta.next_stage = advance_next;
        if (advance_host) next_meta.out_port = {1'b1, in_meta.in_port};
      end
    end
  end

  assign out_free     = (!rec_out_valid || rec_out_ready) && (!close_valid || close_ready);
  assign commit       = step == STEP_G && out_free;
  assign push_written = close.op != CLOSE_CANCEL;

  // The place is written from the close register in the idle cycle after the decision, which
  // keeps the decision logic off the LUT RAM's write path. The next record is accepted at the
  // end of that cycle and searches with the place in.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) push <= 1'b0;
    else     push <= commit && has_lookup && !lost;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rec_out_valid <= 1'b0;
      close_valid   <= 1'b0;
      ct_hit        <= 1'b0;
    end else begin
      if (rec_out_ready) rec_out_valid <= 1'b0;
      if (close_ready)   close_valid   <= 1'b0;
      ct_hit <= commit && has_lookup && !lost && hit;
      if (commit) begin
        rec_out_valid <= 1'b1;
        if (has_lookup) close_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      rec_out_meta <= next_meta;
      rec_out_tcp  <= in_tcp;
      rec_out_desc <= in_desc;
      if (has_lookup) close <= next_close;
    end
  end

endmodule
