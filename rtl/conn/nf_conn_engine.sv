// Connection table engine of one slice: lookups, closes, pending inserts, walks, sweep and reset.
module nf_conn_engine
  import nf_pkg::*;
  import nf_conn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   lookup_valid,
  output logic                   lookup_ready,
  input  ct_lookup_req_t         lookup_req,

  input  logic                   command_valid,
  output logic                   command_ready,
  input  logic [63:0]            command_beat,

  output logic                   resp_valid,
  input  logic                   resp_ready,
  output logic [64:0]            resp_beat,

  output logic [CT_RECORD_W-1:0] finished,
  input  logic                   sweep_enable,
  output ct_status_t             status,
  output ct_events_t             events,

  output logic                   access_valid,
  output logic                   access_write,
  output logic                   access_way,
  output logic [CT_BUCKET_W-1:0] access_bucket,
  output logic [2:0]             access_word,
  output logic [63:0]            access_data,
  input  logic                   read_valid,
  input  logic [63:0]            read_data,
  input  logic                   read_single,
  input  logic                   read_double
);

  // LOCAL TYPES
  // A location is none, a way, or a pending-insert slot. It always holds one key, and an
  // entry only ever sits in one of its key's two buckets.
  localparam logic [1:0] LOC_NONE = 2'd0;
  localparam logic [1:0] LOC_SRAM = 2'd1;
  localparam logic [1:0] LOC_SLOT = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] index;           // way in bit 0, or slot
  } location_t;

  localparam location_t NOWHERE = '{kind: LOC_NONE, index: 2'd0};

  function automatic location_t sram_location(input logic way);
    return '{kind: LOC_SRAM, index: {1'b0, way}};
  endfunction

  function automatic location_t slot_location(input logic [1:0] slot);
    return '{kind: LOC_SLOT, index: slot};
  endfunction

  localparam logic [1:0] SLOT_FREE    = 2'd0;
  localparam logic [1:0] SLOT_WAITING = 2'd1;
  localparam logic [1:0] SLOT_WALKING = 2'd2;
  localparam logic [1:0] SLOT_FAILED  = 2'd3;

  localparam logic [1:0] READ_SNAP  = 2'd0;
  localparam logic [1:0] READ_STATE = 2'd1;
  localparam logic [1:0] READ_SEQ   = 2'd2;
  localparam logic [1:0] READ_SWEEP = 2'd3;

  typedef struct packed {
    logic       valid;
    logic [1:0] purpose;
    logic [2:0] index;
  } read_tag_t;

  localparam int MAX_PATH = CT_WALK_STEPS + 1;

  // Shared equality terms, so the three modes cost little more than one compare. The
  // address compares of key word 0 come in as flags, because every user reads one key word
  // a cycle and takes them a cycle early.
  /* verilator lint_off UNUSEDSIGNAL */  // valid, state and expiry are not compared
  function automatic logic word1_match(input ct_key_t key, input logic [1:0] mode, input logic [63:0] word1,
                                       input logic same_addr_a, input logic same_addr_b);
    ct_key_t stored;
    logic    same_a, same_b, same_low, same_high, same_segment;
    stored       = {64'd0, word1};
    same_a       = same_addr_a && stored.port_a == key.port_a;
    same_b       = same_addr_b && stored.port_b == key.port_b;
    same_low     = stored.proto[3:0] == key.proto[3:0];
    same_high    = stored.proto[7:4] == key.proto[7:4];
    same_segment = stored.segment == key.segment;
    unique case (mode)
      MATCH_SERVICE: return stored.kind == KIND_SERVICE && same_a && same_low && same_high && same_segment;
      MATCH_REVERSE: return (stored.kind == KIND_SERVICE || stored.kind == KIND_DIRECT) && same_a && same_b &&
                            same_low && same_segment;
      default:       return stored.kind == key.kind && same_a && same_b && same_low && same_high &&
                            same_segment;
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // STATE
  logic                   table_ready;
  logic [CT_RECORD_W-1:0] lookup_record;
  logic [CT_RECORD_W-1:0] close_record;
  logic [15:0]            now_ct;
  logic                   now_valid;
  logic [7:0]             stale_closes;
  logic                   host_done, host_found;

  // BUS GRANTS
  logic                   grant_init, grant_snap, grant_state, grant_seq, grant_scrub, grant_sweep;
  logic                   bus_valid, bus_write, bus_way;
  logic [CT_BUCKET_W-1:0] bus_bucket;
  logic [2:0]             bus_word;
  logic [4:0]             bus_take;
  read_tag_t              bus_tag;

  // grant stage, one cycle after the grant
  logic                   grant_valid, grant_write, grant_way, grant_snoop;
  logic [CT_BUCKET_W-1:0] grant_bucket;
  logic [2:0]             grant_word;
  logic [4:0]             grant_take;         // data source, one hot, none for zero
  logic [1:0]             grant_slot;
  logic [3:0]             grant_queue;
  logic [63:0]            stage_data;
  logic                   after_write;

  // COMMAND BUFFERS
  // Two commands are held, so the next one crosses while the sequencer executes this one.
  // Their words sit in LUT RAM and are read one at a time.
  logic [1:0]             command_full;
  logic                   fill_buffer, exec_buffer;
  logic [2:0]             fill_count;
  ct_command_head_t       command_head [2];
  logic [63:0]            command_ram [16];
  logic [2:0]             command_index;
  logic [63:0]            command_word;
  logic                   command_release;
  logic [4:0]             seq_state;

  assign command_ready = !command_full[fill_buffer];
  assign command_word  = command_ram[{exec_buffer, command_index}];

  localparam int TAKE_COMMAND = 0;
  localparam int TAKE_READ    = 1;
  localparam int TAKE_SLOT    = 2;
  localparam int TAKE_SCRUB   = 3;
  localparam int TAKE_SWEEP   = 4;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      command_full <= '0;
      fill_buffer  <= 1'b0;
      exec_buffer  <= 1'b0;
      fill_count   <= '0;
    end else begin
      if (command_valid && command_ready) begin
        if (fill_count == 3'd5) begin
          fill_count                <= '0;
          command_full[fill_buffer] <= 1'b1;
          fill_buffer               <= !fill_buffer;
        end else begin
          fill_count <= fill_count + 1'b1;
        end
      end
      if (command_release) begin
        command_full[exec_buffer] <= 1'b0;
        exec_buffer               <= !exec_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid && command_ready) begin
      if (fill_count == '0) command_head[fill_buffer] <= command_beat[$bits(ct_command_head_t)-1:0];
      else                  command_ram[{fill_buffer, fill_count - 1'b1}] <= command_beat;
    end
  end

  // HASH
  logic                   hash_start, hash_ready, hash_done;
  logic [63:0]            hash_word0, hash_word1;
  logic                   hash_id_in, hash_id_out;
  logic [CT_BUCKET_W-1:0] hash_bucket0, hash_bucket1;
  logic                   seq_hash_request;
  logic [63:0]            seq_hash_word0, seq_hash_word1;
  logic                   seq_hash_done;

  // LOOKUP FRONT
  // The crossing FIFO's output register holds a lookup while it hashes, and the lookup
  // leaves the FIFO when its hash is done. The tag is the record number, which the engine
  // counts itself.
  logic                   front_hashing;
  logic                   hashed_valid;
  ct_lookup_t             hashed;
  logic [CT_BUCKET_W-1:0] hashed_bucket0, hashed_bucket1;
  logic                   front_hash_start;
  ct_key_t                front_key;
  logic                   delete_key_load;    // the host key takes the lookup's place
  logic                   delete_hashing;

  assign front_key        = ct_key_t'({lookup_req.key, 21'd0});
  assign lookup_ready     = hash_done && !hash_id_out;
  assign front_hash_start = lookup_valid && table_ready && !front_hashing && !hashed_valid && !seq_hash_request;
  assign hash_start       = (seq_hash_request || front_hash_start) && hash_ready;
  assign hash_word0       = seq_hash_request ? seq_hash_word0 : front_key[127:64];
  assign hash_word1       = seq_hash_request ? seq_hash_word1 : front_key[63:0];
  assign hash_id_in       = seq_hash_request;
  assign seq_hash_done    = hash_done && hash_id_out;

  nf_ct_hash #(.ID_W(1)) hash (
    .clk     (clk),
    .rst     (rst),
    .start   (hash_start),
    .ready   (hash_ready),
    .word0   (hash_word0),
    .word1   (hash_word1),
    .id_in   (hash_id_in),
    .done    (hash_done),
    .id_out  (hash_id_out),
    .bucket0 (hash_bucket0),
    .bucket1 (hash_bucket1)
  );

  logic snap_start;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      front_hashing <= 1'b0;
      hashed_valid  <= 1'b0;
    end else begin
      if (front_hash_start && hash_ready) front_hashing <= 1'b1;
      if (hash_done && !hash_id_out) begin
        front_hashing <= 1'b0;
        hashed_valid  <= 1'b1;
      end
      if (snap_start) hashed_valid <= 1'b0;
    end
  end

  // The key is taken from the hash inputs when its hash starts. A host delete's key is taken
  // the same way, because no lookup is open or waiting while a delete runs.
  always_ff @(posedge clk) begin
    if (hash_start && (!seq_hash_request || delete_hashing)) begin
      hashed.key     <= {hash_word0, hash_word1};
      hashed.mode    <= seq_hash_request ? MATCH_EXACT : lookup_req.mode;
      hashed.arrival <= lookup_req.arrival;
    end
    if (hash_done && !hash_id_out) begin
      hashed_bucket0 <= hash_bucket0;
      hashed_bucket1 <= hash_bucket1;
    end
  end

  // WALK STATE (used by the snapshot for the stale bucket and by inserts for the target)
  localparam logic [1:0] PHASE_SEARCH = 2'd0;
  localparam logic [1:0] PHASE_MOVE   = 2'd1;
  localparam logic [1:0] PHASE_PLACE  = 2'd2;

  logic                   walk_active;
  logic [1:0]             walk_phase;
  logic [1:0]             walk_slot;
  logic                   target_way;
  logic [CT_BUCKET_W-1:0] target_bucket;
  logic                   moved_any;
  logic                   target_reserved;

  assign target_reserved = walk_active && walk_phase != PHASE_SEARCH;

  // PENDING-INSERT SLOTS
  // All five words are kept in a RAM with one read port. A placement's data stage has the
  // port first, then a held response, then the search.
  logic [1:0]             slot_state [CT_SLOTS];
  logic [CT_BUCKET_W-1:0] slot_bucket0 [CT_SLOTS];
  logic [CT_BUCKET_W-1:0] slot_bucket1 [CT_SLOTS];
  logic [CT_RECORD_W-1:0] slot_fail_record [CT_SLOTS];
  logic [63:0]            slot_ram [32];
  logic                   slot_ram_write;
  logic [4:0]             slot_ram_address;
  logic [63:0]            slot_ram_data;
  logic [4:0]             slot_place_address, slot_resp_address;
  logic                   slot_placing;
  logic [63:0]            slot_word;

  always_ff @(posedge clk) begin
    if (slot_ram_write) slot_ram[slot_ram_address] <= slot_ram_data;
  end

  logic [4:0]             slot_search_address;
  logic                   slot_responding;

  assign slot_placing = grant_take[TAKE_SLOT];
  assign slot_word    = slot_ram[slot_placing ? slot_place_address :
                                 slot_responding ? slot_resp_address : slot_search_address];

  // SNAPSHOT STAGE
  localparam logic [2:0] SNAP_IDLE   = 3'd0;
  localparam logic [2:0] SNAP_ISSUE  = 3'd1;
  localparam logic [2:0] SNAP_WAIT   = 3'd2;
  localparam logic [2:0] SNAP_EVAL   = 3'd3;
  localparam logic [2:0] SNAP_DECIDE = 3'd4;
  localparam logic [2:0] SNAP_STATE  = 3'd5;

  logic [2:0]             snap_phase;
  logic [1:0]             snap_count;
  logic [2:0]             snap_returned;
  logic                   snap_busy;
  ct_lookup_t             lookup_now;
  logic [3:0]             lookup_tag;
  logic [CT_BUCKET_W-1:0] lookup_bucket0, lookup_bucket1;
  logic                   stale_valid;
  logic                   stale_way;
  logic [CT_BUCKET_W-1:0] stale_bucket;
  logic                   held_hit;
  logic [1:0]             held_slot, resp_slot;
  logic                   held_busy;          // a held hit is between its decide and its response
  logic [63:0]            snap_ram [4];       // key words of both candidates
  logic [1:0][16:0]       snap_state;         // valid bit and expiry of each candidate
  logic [1:0]             snap_expired;
  logic [3:0]             snap_single, snap_double;

  logic [1:0]             state_count;
  logic                   state_way;
  logic [CT_BUCKET_W-1:0] state_bucket;
  logic [3:0]             state_tag;

  assign snap_busy  = snap_phase != SNAP_IDLE;
  assign snap_start = grant_snap && snap_phase == SNAP_IDLE;

  // The snapshot starts no earlier than the cycle after its lookup was hashed, which keeps
  // the hash off the grant path.
  logic seq_deleting;
  logic hashed_settled;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) hashed_settled <= 1'b0;
    else     hashed_settled <= hashed_valid && !snap_start;
  end

  // snapshot evaluation, one cycle after the last key word returns
  logic [1:0]  entry_valid, entry_live, entry_hit, count_kw0;
  logic [1:0]  snap_same;
  logic [2:0]  eval_single, eval_double;
  logic [2:0]  decide_single, decide_double;
  logic        decide;
  logic [1:0]  eval_hit_q, eval_live_q, eval_valid_q;
  logic [2:0]  eval_single_q, eval_double_q;

  always_comb begin
    entry_valid[0] = snap_state[0][16] && !snap_double[1] && !snap_double[0];
    entry_valid[1] = snap_state[1][16] && !snap_double[3] && !snap_double[2];
    entry_live[0]  = entry_valid[0] && !snap_expired[0];
    entry_live[1]  = entry_valid[1] && !snap_expired[1];
    entry_hit[0]   = entry_live[0] && snap_same[0] &&
                     !(stale_valid && stale_way == 1'b0 && stale_bucket == lookup_bucket0);
    entry_hit[1]   = entry_live[1] && snap_same[1] &&
                     !(stale_valid && stale_way == 1'b1 && stale_bucket == lookup_bucket1);
    // errors in key word 0 of an invalid entry are not counted
    count_kw0[0]   = snap_state[0][16] && !snap_double[1];
    count_kw0[1]   = snap_state[1][16] && !snap_double[3];
    eval_single    = 3'(snap_single[1]) + 3'(snap_single[3]) +
                     3'(snap_single[0] && count_kw0[0]) + 3'(snap_single[2] && count_kw0[1]);
    eval_double    = 3'(snap_double[1]) + 3'(snap_double[3]) +
                     3'(snap_double[0] && count_kw0[0]) + 3'(snap_double[2] && count_kw0[1]);
  end

  // RESPONSE SENDER
  // A miss sends only its header. A held hit sends five words from the slot RAM. An SRAM hit
  // sends its key words at once and forwards the state words as they return, so nothing
  // holds a whole entry. The FIFO has room for 16 whole responses, more than the credits
  // allow, so it never refuses a beat.
  localparam logic [2:0] RESP_IDLE   = 3'd0;
  localparam logic [2:0] RESP_HELD   = 3'd1;
  localparam logic [2:0] RESP_KEYS   = 3'd2;
  localparam logic [2:0] RESP_STATE  = 3'd3;
  localparam logic [2:0] RESP_HEADER = 3'd4;

  logic [2:0]    resp_phase;
  logic [2:0]    resp_count;
  ct_resp_head_t resp_head;

  localparam int HEAD_W = $bits(ct_resp_head_t);

  // RESPONSE BEAT
  // The sources are selected by AND and OR, the held and key words kept as one term so it
  // maps to one LUT a bit. A header beat carries the header in its low bits, and the core
  // side ignores the rest, which come from the read data.
  logic                 resp_held, resp_keys, resp_state, resp_header, resp_read;
  (* keep *) logic [63:0] resp_pair;

  assign resp_held   = resp_phase == RESP_HELD;
  assign resp_keys   = resp_phase == RESP_KEYS;
  assign resp_state  = resp_phase == RESP_STATE;
  assign resp_header = !resp_held && !resp_keys && !resp_state;
  assign resp_read   = !resp_held && !resp_keys;
  assign resp_pair   = (slot_word & {64{resp_held}}) | (snap_ram[{state_way, resp_count[0]}] & {64{resp_keys}});

  logic search_active, search_busy;

  assign decide            = snap_phase == SNAP_DECIDE && resp_phase == RESP_IDLE && !search_busy;
  assign slot_responding   = resp_phase == RESP_HELD;
  assign slot_resp_address = {resp_slot, resp_count};

  // PENDING-INSERT SEARCH
  // The slots are searched while the snapshot is out, one key word a cycle through the slot
  // RAM, with the host key in the lookup's place during a delete. Each word is registered
  // with its slot's state and compared in the next cycle. A slot must be findable at both
  // of its reads, so a slot filled between them is not matched on an old key word 0. No
  // slot is placed or retired while a snapshot is open, and any other change comes from
  // one of the last 15 records, which the firewall-balancer's memory covers.
  logic                   search_read;
  logic [2:0]             search_step;        // slot in [2:1], key word in [0]
  logic [CT_RECORD_W-1:0] search_record;
  logic                   search_findable, search_first;
  logic                   word_valid, word_findable;
  logic [2:0]             word_step;
  logic [63:0]            search_word;
  logic [1:0]             search_address;     // addr_a and addr_b agree
  logic                   search_same, search_live;
  logic [CT_SLOTS-1:0]    slot_found, slot_same;
  /* verilator lint_off UNUSEDSIGNAL */  // only the valid bit and expiry are read here
  ct_key_t                search_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign search_read         = search_active && !slot_placing && !slot_responding;
  assign search_busy         = search_active || word_valid;
  assign slot_search_address = {search_step[2:1], 2'b00, search_step[0]};
  assign search_entry        = {64'd0, search_word};
  assign search_same         = word1_match(lookup_now.key, lookup_now.mode, search_word, search_address[1],
                                           search_address[0]);
  assign search_live         = search_entry.valid && !ct_expired(search_entry.expiry, lookup_now.arrival);

  always_comb begin
    logic [CT_RECORD_W-1:0] since;
    logic [1:0]             slot;
    slot            = search_step[2:1];
    since           = search_record - slot_fail_record[slot];
    search_findable = slot_state[slot] == SLOT_WAITING || slot_state[slot] == SLOT_WALKING ||
                      (slot_state[slot] == SLOT_FAILED && since != '0 && since <= 5'd15);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      search_active <= 1'b0;
      search_step   <= '0;
      word_valid    <= 1'b0;
    end else begin
      word_valid <= search_read;
      if (snap_start || delete_key_load) begin
        search_active <= 1'b1;
        search_step   <= '0;
      end else if (search_read) begin
        search_step <= search_step + 1'b1;
        if (search_step == 3'd7) search_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_read) begin
      search_word   <= slot_word;
      word_step     <= search_step;
      word_findable <= search_findable;
    end
    if (snap_start || delete_key_load) begin
      slot_found    <= '0;
      slot_same     <= '0;
      search_record <= lookup_record;
    end else if (word_valid && !word_step[0]) begin
      search_address <= {search_word[63:32] == lookup_now.key.addr_a, search_word[31:0] == lookup_now.key.addr_b};
      search_first   <= word_findable;
    end else if (word_valid) begin
      slot_same[word_step[2:1]]  <= search_same;
      slot_found[word_step[2:1]] <= search_first && word_findable && search_live && search_same;
    end
  end

  assign held_hit  = slot_found != '0;
  assign held_slot = slot_found[0] ? 2'd0 : slot_found[1] ? 2'd1 : slot_found[2] ? 2'd2 : 2'd3;

  // read returns
  // Two stages more than the controller's latency, for the engine's grant and access
  // registers.
  localparam int READ_PIPE = CT_RD_LATENCY + 2;

  read_tag_t read_tag_pipe [READ_PIPE];
  read_tag_t read_tag;

  assign read_tag = read_tag_pipe[READ_PIPE-1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < READ_PIPE; i++) read_tag_pipe[i] <= '0;
    end else begin
      read_tag_pipe[0] <= bus_tag;
      for (int i = 1; i < READ_PIPE; i++) read_tag_pipe[i] <= read_tag_pipe[i-1];
    end
  end

  logic snap_return, state_return, seq_return, sweep_return;
  logic state_drop;

  assign snap_return  = read_valid && read_tag.valid && read_tag.purpose == READ_SNAP;
  assign state_return = read_valid && read_tag.valid && read_tag.purpose == READ_STATE;
  assign seq_return   = read_valid && read_tag.valid && read_tag.purpose == READ_SEQ;
  assign sweep_return = read_valid && read_tag.valid && read_tag.purpose == READ_SWEEP;
  assign state_drop   = state_return && read_double;

  // KEY COMPARE ON RETURN
  // Key words are compared with the lookup's key as they come back, word 0's addresses in
  // one cycle and the rest with word 1, so one compare serves both snapshot candidates and,
  // with the host key in the lookup's place, both buckets of a delete. No other snapshot or
  // sequencer read comes back between the two key words of a candidate or of a burst.
  logic [1:0] return_address;         // addr_a and addr_b agree
  logic       return_same, seq_same;

  assign return_same = word1_match(lookup_now.key, lookup_now.mode, read_data, return_address[1],
                                   return_address[0]);

  always_ff @(posedge clk) begin
    if ((snap_return || seq_return) && !read_tag.index[0])
      return_address <= {read_data[63:32] == lookup_now.key.addr_a, read_data[31:0] == lookup_now.key.addr_b};
    if (snap_return && read_tag.index[1:0] == 2'd1) snap_same[0] <= return_same;
    if (snap_return && read_tag.index[1:0] == 2'd3) snap_same[1] <= return_same;
    if (seq_return && read_tag.index == 3'd1)       seq_same     <= return_same;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      snap_phase    <= SNAP_IDLE;
      snap_count    <= '0;
      snap_returned <= '0;
      state_count   <= '0;
      lookup_record <= '0;
      resp_phase    <= RESP_IDLE;
      resp_count    <= '0;
      resp_valid    <= 1'b0;
      held_busy     <= 1'b0;
      decide_single <= '0;
      decide_double <= '0;
    end else begin
      resp_valid    <= 1'b0;
      decide_single <= '0;
      decide_double <= '0;

      unique case (snap_phase)
        SNAP_IDLE: begin
          if (snap_start) begin
            snap_phase    <= SNAP_ISSUE;
            snap_count    <= 2'd1;
            snap_returned <= '0;
            lookup_record <= lookup_record + 1'b1;
          end
        end
        SNAP_ISSUE: begin
          if (grant_snap) begin
            snap_count <= snap_count + 1'b1;
            if (snap_count == 2'd3) snap_phase <= SNAP_WAIT;
          end
        end
        SNAP_WAIT: begin
          if (snap_return) begin
            snap_returned <= snap_returned + 1'b1;
            if (snap_returned == 3'd3) snap_phase <= SNAP_EVAL;
          end
        end
        SNAP_EVAL: snap_phase <= SNAP_DECIDE;
        SNAP_DECIDE: begin
          if (decide) begin
            decide_single <= eval_single_q;
            decide_double <= eval_double_q;
            resp_count    <= '0;
            resp_slot     <= held_slot;
            if (held_hit) begin
              held_busy  <= 1'b1;
              snap_phase <= SNAP_IDLE;
              resp_phase <= RESP_HELD;
            end else if (eval_hit_q != '0) begin
              snap_phase  <= SNAP_STATE;
              state_count <= '0;
              resp_phase  <= RESP_KEYS;
            end else begin
              snap_phase <= SNAP_IDLE;
              resp_phase <= RESP_HEADER;
            end
          end
        end
        default: begin
          if (grant_state) begin
            state_count <= state_count + 1'b1;
            if (state_count == 2'd2) snap_phase <= SNAP_IDLE;
          end
        end
      endcase

      unique case (resp_phase)
        RESP_HELD: begin
          if (!slot_placing) begin
            resp_valid <= 1'b1;
            resp_count <= resp_count + 1'b1;
            if (resp_count == 3'd4) begin
              resp_phase <= RESP_HEADER;
              held_busy  <= 1'b0;
            end
          end
        end
        RESP_KEYS: begin
          resp_valid <= 1'b1;
          resp_count <= resp_count + 1'b1;
          if (resp_count == 3'd1) resp_phase <= RESP_STATE;
        end
        RESP_STATE: begin
          if (state_return) begin
            resp_valid <= 1'b1;
            resp_count <= resp_count + 1'b1;
            if (resp_count == 3'd4) resp_phase <= RESP_HEADER;
          end
        end
        RESP_HEADER: begin
          resp_valid <= 1'b1;
          resp_phase <= RESP_IDLE;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (snap_phase == SNAP_EVAL) begin
      eval_valid_q  <= entry_valid;
      eval_live_q   <= entry_live;
      eval_hit_q    <= entry_hit;
      eval_single_q <= eval_single;
      eval_double_q <= eval_double;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_start || delete_key_load) lookup_now <= hashed;
    if (snap_start) begin
      lookup_tag     <= lookup_record[3:0];
      lookup_bucket0 <= hashed_bucket0;
      lookup_bucket1 <= hashed_bucket1;
      stale_valid    <= target_reserved && moved_any;
      stale_way      <= target_way;
      stale_bucket   <= target_bucket;
    end

    if (snap_return) begin
      snap_ram[read_tag.index[1:0]]    <= read_data;
      if (read_tag.index[0]) begin
        snap_state[read_tag.index[1]]   <= {read_data[20], read_data[15:0]};
        snap_expired[read_tag.index[1]] <= ct_expired(read_data[15:0], lookup_now.arrival);
      end
      snap_single[read_tag.index[1:0]] <= read_single;
      snap_double[read_tag.index[1:0]] <= read_double;
    end

    if (decide) begin
      resp_head.tag        <= lookup_tag;
      resp_head.held       <= held_hit;
      resp_head.hit        <= held_hit || eval_hit_q != '0;
      resp_head.way        <= !held_hit && !eval_hit_q[0] && eval_hit_q[1];
      resp_head.free       <= ~eval_live_q;
      resp_head.ecc_double <= eval_double_q != '0;
      state_tag            <= lookup_tag;
      state_way            <= !eval_hit_q[0];
      state_bucket         <= eval_hit_q[0] ? lookup_bucket0 : lookup_bucket1;
    end

    if (state_drop) begin
      resp_head.hit        <= 1'b0;
      resp_head.ecc_double <= 1'b1;
    end

    resp_beat <= {resp_header, resp_pair | {read_data[63:HEAD_W] & {(64-HEAD_W){resp_read}},
                                            (read_data[HEAD_W-1:0] & {HEAD_W{resp_state}}) |
                                            (resp_head & {HEAD_W{resp_header}})}};
  end

  // TRACKING
  // Each open record keeps its two buckets, its arrival, the valid bit and expiry that its
  // read found, and the location of its hit and of the entry that it wrote. Indexed fields
  // sit in LUT RAM. Writes of key word 1 and moves update the registers of every record
  // whose bucket matches, through one comparator a record.
  logic [CT_CREDITS-1:0][CT_BUCKET_W-1:0] track_bucket0, track_bucket1;
  logic [2*CT_BUCKET_W-1:0]               track_bucket_ram [CT_CREDITS];
  logic [15:0]                            track_arrival_ram [CT_CREDITS];
  logic [16:0]                            read_state0_ram [CT_CREDITS];
  logic [16:0]                            read_state1_ram [CT_CREDITS];
  logic [CT_CREDITS-1:0][16:0]            snoop_state0, snoop_state1;
  logic [CT_CREDITS-1:0][1:0]             written;
  location_t                              hit_location [CT_CREDITS];
  location_t                              written_location [CT_CREDITS];
  logic [CT_BUCKET_W-1:0]                 written_bucket [CT_CREDITS];

  // key word 1 written by the sequencer, two cycles after its grant
  logic                   snoop_valid;
  logic                   snoop_way;
  logic [16:0]            snoop_value;

  // location changes
  logic                   reloc_valid;
  logic                   reloc_from_slot;
  logic                   reloc_way;
  logic [CT_BUCKET_W-1:0] reloc_bucket;
  logic [1:0]             reloc_slot;
  location_t              reloc_to;
  logic [CT_BUCKET_W-1:0] reloc_to_bucket;

  // Snoops and location changes never fall in one cycle, so one register pair, loaded by
  // whichever comes, feeds the 16 compares without a mux in front of them.
  logic                   compare_way;
  logic [CT_BUCKET_W-1:0] compare_bucket;
  logic [CT_CREDITS-1:0]  bucket_match;

  always_comb begin
    for (int t = 0; t < CT_CREDITS; t++)
      bucket_match[t] = compare_way ? track_bucket1[t] == compare_bucket : track_bucket0[t] == compare_bucket;
  end

  logic [3:0] read_state_tag;
  logic       read_state_write0, read_state_write1;
  logic [1:0] read_state_valid;
  logic [1:0][15:0] read_state_expiry;

  always_comb begin
    read_state_tag    = lookup_tag;
    read_state_write0 = decide;
    read_state_write1 = decide;
    read_state_valid  = eval_valid_q;
    read_state_expiry = {snap_state[1][15:0], snap_state[0][15:0]};
    if (state_drop) begin
      read_state_tag    = state_tag;
      read_state_write0 = !state_way;
      read_state_write1 = state_way;
      read_state_valid  = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_start) begin
      track_bucket_ram[lookup_record[3:0]]  <= {hashed_bucket1, hashed_bucket0};
      track_arrival_ram[lookup_record[3:0]] <= hashed.arrival;
    end
    if (read_state_write0) read_state0_ram[read_state_tag] <= {read_state_valid[0], read_state_expiry[0]};
    if (read_state_write1) read_state1_ram[read_state_tag] <= {read_state_valid[1], read_state_expiry[1]};
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < CT_CREDITS; t++) begin
      if (snap_start && lookup_record[3:0] == 4'(t)) begin
        track_bucket0[t] <= hashed_bucket0;
        track_bucket1[t] <= hashed_bucket1;
      end
      if (snoop_valid && bucket_match[t]) begin
        if (snoop_way) snoop_state1[t] <= snoop_value;
        else           snoop_state0[t] <= snoop_value;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      written <= '0;
    end else begin
      for (int t = 0; t < CT_CREDITS; t++) begin
        if (snoop_valid && bucket_match[t]) written[t][snoop_way] <= 1'b1;
        if (snap_start && lookup_record[3:0] == 4'(t)) written[t] <= '0;
      end
    end
  end

  // SEQUENCER
  localparam logic [4:0] SEQ_INIT        = 5'd0;
  localparam logic [4:0] SEQ_IDLE        = 5'd1;
  localparam logic [4:0] SEQ_CLOSE       = 5'd2;
  localparam logic [4:0] SEQ_CLOSE_WRITE = 5'd3;
  localparam logic [4:0] SEQ_AFTER       = 5'd4;
  localparam logic [4:0] SEQ_WALK        = 5'd5;
  localparam logic [4:0] SEQ_STEP_READ   = 5'd6;
  localparam logic [4:0] SEQ_STEP_HASH   = 5'd7;
  localparam logic [4:0] SEQ_STEP_DECIDE = 5'd8;
  localparam logic [4:0] SEQ_MOVE_READ   = 5'd9;
  localparam logic [4:0] SEQ_MOVE_HASH   = 5'd10;
  localparam logic [4:0] SEQ_MOVE_WRITE  = 5'd11;
  localparam logic [4:0] SEQ_PLACE       = 5'd12;
  localparam logic [4:0] SEQ_ABORT       = 5'd13;
  localparam logic [4:0] SEQ_FAIL        = 5'd14;
  localparam logic [4:0] SEQ_FINISH      = 5'd15;
  localparam logic [4:0] SEQ_DEL_HASH    = 5'd16;
  localparam logic [4:0] SEQ_DEL_READ0   = 5'd17;
  localparam logic [4:0] SEQ_DEL_READ1   = 5'd18;
  localparam logic [4:0] SEQ_DEL_WRITE0  = 5'd19;
  localparam logic [4:0] SEQ_DEL_WRITE1  = 5'd20;
  localparam logic [4:0] SEQ_DEL_SLOTS   = 5'd21;
  localparam logic [4:0] SEQ_DEL_ABORT   = 5'd22;
  localparam logic [4:0] SEQ_MOVE_CHECK  = 5'd23;
  localparam logic [4:0] SEQ_CLOSE_JUDGE = 5'd25;
  localparam logic [4:0] SEQ_COPY        = 5'd26;
  localparam logic [4:0] SEQ_DEL_DONE    = 5'd27;
  localparam logic [4:0] SEQ_DEL_KEY1    = 5'd28;
  localparam logic [4:0] SEQ_DEL_COMPARE = 5'd29;

  localparam logic [1:0] SOURCE_COMMAND = 2'd0;
  localparam logic [1:0] SOURCE_READ    = 2'd1;
  localparam logic [1:0] SOURCE_SLOT    = 2'd2;
  localparam logic [1:0] SOURCE_ZERO    = 2'd3;

  /* verilator lint_off UNUSEDSIGNAL */  // the delete flag is read from the buffer directly
  ct_command_head_t       current;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]             budget;

  // burst engine
  logic                   burst_active;
  logic                   burst_write;
  logic                   burst_locating;
  logic                   burst_way;
  logic [CT_BUCKET_W-1:0] burst_bucket;
  logic [4:0]             burst_mask;
  logic [1:0]             burst_source;
  logic                   burst_clear_key;    // a move of a damaged entry clears key word 1
  logic [2:0]             burst_next;
  logic [2:0]             seq_reads_pending;
  logic [63:0]            seq_ram [8];
  logic                   seq_kw0_single;
  logic [4:0]             seq_double;
  logic                   seq_idle_bus, seq_settled;
  logic                   seq_bus_request;

  assign seq_bus_request = burst_active;
  // A location change waits until the last key word 1 write has reached the tracking, so
  // the two never share the comparators.
  assign seq_idle_bus    = !burst_active && seq_reads_pending == '0;
  assign seq_settled     = seq_idle_bus && !grant_snoop;
  assign seq_deleting    = seq_state >= SEQ_DEL_HASH && seq_state <= SEQ_DEL_ABORT || seq_state == SEQ_DEL_DONE ||
                           seq_state == SEQ_DEL_KEY1 || seq_state == SEQ_DEL_COMPARE;

  always_comb begin
    if (burst_write) begin
      if      (burst_mask[2]) burst_next = 3'd2;
      else if (burst_mask[3]) burst_next = 3'd3;
      else if (burst_mask[4]) burst_next = 3'd4;
      else if (burst_mask[0]) burst_next = 3'd0;
      else                    burst_next = 3'd1;
    end else begin
      if      (burst_mask[0]) burst_next = 3'd0;
      else if (burst_mask[1]) burst_next = 3'd1;
      else if (burst_mask[2]) burst_next = 3'd2;
      else if (burst_mask[3]) burst_next = 3'd3;
      else                    burst_next = 3'd4;
    end
  end

  assign slot_place_address = {grant_slot, grant_word};

  // search chains
  // Both chains together hold the two start buckets and at most one bucket a step, so the
  // visited check keeps every bucket once, with its way, in one list of registers. The
  // chains are kept again in LUT RAM for the moves, which read them backwards and never read
  // a chain's 17th bucket. The tail of each chain has a register of its own.
  localparam int SEEN = CT_WALK_STEPS + 2;

  logic [SEEN-1:0]                  seen_valid;
  logic [SEEN-1:0]                  seen_way;
  logic [SEEN-1:0][CT_BUCKET_W-1:0] seen_bucket;
  logic [CT_BUCKET_W-1:0] path_ram0 [16];
  logic [CT_BUCKET_W-1:0] path_ram1 [16];
  logic [CT_BUCKET_W-1:0] chain_tail [2];
  logic [CT_BUCKET_W-1:0] move_bucket;
  logic [CT_BUCKET_W-1:0] step_bucket;
  logic [4:0]             path_length [2];
  logic [1:0]             chain_live;
  logic [4:0]             steps;
  logic                   last_chain;
  logic                   step_chain;
  logic [4:0]             step_index;
  logic                   step_way;
  logic [4:0]             move_index;
  logic                   found_chain;
  logic                   walk_started;

  // While a step waits for its hash, the next step is read when it can only go to the
  // other chain: that chain is live, the step count allows it and the budget covers it.
  logic                   prefetched;
  logic                   prefetch_ok;
  logic                   prefetch_chain;

  // A step whose hash is still running may be left to finish after the close ends, when no
  // further unit fits the budget and its outcome cannot end the search. Its chain update is
  // then applied on its own, and the next unit or host delete waits for it.
  logic                   decide_pending, decide_fire, defer_ok;

  assign defer_ok       = !prefetched && budget < 5'd2 && steps < 5'(CT_WALK_STEPS - 1) && chain_live[!step_chain];
  assign prefetch_chain = !step_chain;
  assign prefetch_ok    = !prefetched && chain_live[prefetch_chain] && steps < 5'(CT_WALK_STEPS - 1) &&
                          budget >= 5'd2 && !burst_active;

  // way of a chain's tail bucket, which alternates along the chain
  function automatic logic tail_way(input logic chain);
    return chain ^ path_length[chain][0] ^ 1'b1;
  endfunction

  // next chain to step: alternate between live chains, chain 0 first
  logic                   next_chain, read_chain;
  assign next_chain = (steps == '0) ? !chain_live[0] :
                      (chain_live == 2'b11) ? !last_chain : chain_live[1];

  // A step's way, bucket and position are read in place from its chain, which only changes
  // when the step is decided. A prefetch reads the other chain.
  assign step_way    = tail_way(step_chain);
  assign step_bucket = chain_tail[step_chain];
  assign step_index  = path_length[step_chain] - 1'b1;
  assign read_chain  = seq_state == SEQ_STEP_HASH ? prefetch_chain : next_chain;

  // A search step reads both key words of a chain's tail for 2 beats of the budget.
  task automatic read_chain_tail();
    budget         <= budget - 5'd2;
    burst_active   <= 1'b1;
    burst_write    <= 1'b0;
    burst_locating <= 1'b0;
    burst_way      <= tail_way(read_chain);
    burst_bucket   <= chain_tail[read_chain];
    burst_mask     <= 5'b00011;
  endtask

  // visited check for the bucket the current step computed
  logic                   other_way;
  logic                   visited;
  logic [CT_BUCKET_W-1:0] hash_other;
  logic [CT_BUCKET_W-1:0] step_bucket0, step_bucket1;

  assign other_way  = !step_way;
  assign hash_other = other_way ? hash_bucket1 : hash_bucket0;

  // Each visited bucket's compare is registered when the hash is done, and the results
  // are ORed in the decide cycle. Nothing changes the list in between.
  logic [SEEN-1:0] visited_entry;

  always_ff @(posedge clk) begin
    if (seq_hash_done)
      for (int i = 0; i < SEEN; i++)
        visited_entry[i] <= seen_valid[i] && seen_way[i] == other_way && seen_bucket[i] == hash_other;
  end

  assign visited = visited_entry != '0;

  // Results that the sequencer branches on are registered the cycle their inputs arrive:
  // the free check with key word 1, the move check with the hash.
  logic step_free, move_check_q;

  always_ff @(posedge clk) begin
    if (seq_return && read_tag.index == 3'd1)
      step_free <= !read_data[20] || seq_double[0] || read_double || ct_expired(read_data[15:0], now_ct);
    if (seq_hash_done) move_check_q <= (target_way ? hash_bucket1 : hash_bucket0) == target_bucket;
  end

  // close of the record in hand, read while idle and judged in the next cycle
  /* verilator lint_off UNUSEDSIGNAL */  // only the tags are read here
  ct_command_head_t       waiting_head;
  /* verilator lint_on UNUSEDSIGNAL */

  assign waiting_head = command_head[exec_buffer];

  logic [CT_BUCKET_W-1:0] record_bucket0, record_bucket1;
  logic [15:0]            record_arrival;
  logic [16:0]            record_state0, record_state1;
  location_t              record_hit, record_written;
  logic                   insert_free0, insert_free1;
  location_t              writeback_location;
  logic                   slot_available;
  logic [1:0]             free_slot;
  logic                   writeback_slot_live;

  // The snooped states of the record are selected by AND and OR with its decoded tag, two
  // records to a kept term so that each term maps to one LUT a bit.
  logic [CT_CREDITS-1:0]                       close_select;
  logic [1:0][CT_CREDITS-1:0]                  snoop_select;
  logic [1:0]                                  snoop_taken;
  (* keep *) logic [1:0][CT_CREDITS/2-1:0][16:0] snoop_pair;
  logic [1:0][16:0]                            snooped;

  always_comb begin
    snooped = '0;
    for (int t = 0; t < CT_CREDITS; t++) begin
      close_select[t]    = waiting_head.tag == 4'(t);
      snoop_select[0][t] = close_select[t] && written[t][0];
      snoop_select[1][t] = close_select[t] && written[t][1];
    end
    for (int w = 0; w < 2; w++) snoop_taken[w] = snoop_select[w] != '0;
    for (int p = 0; p < CT_CREDITS / 2; p++) begin
      snoop_pair[0][p] = (snoop_state0[2*p] & {17{snoop_select[0][2*p]}}) |
                         (snoop_state0[2*p+1] & {17{snoop_select[0][2*p+1]}});
      snoop_pair[1][p] = (snoop_state1[2*p] & {17{snoop_select[1][2*p]}}) |
                         (snoop_state1[2*p+1] & {17{snoop_select[1][2*p+1]}});
      snooped[0]       = snooped[0] | snoop_pair[0][p];
      snooped[1]       = snooped[1] | snoop_pair[1][p];
    end
  end

  always_ff @(posedge clk) begin
    if (seq_state == SEQ_IDLE) begin
      {record_bucket1, record_bucket0} <= track_bucket_ram[waiting_head.tag];
      record_arrival <= track_arrival_ram[waiting_head.tag];
      record_state0  <= snooped[0] | (read_state0_ram[waiting_head.tag] & {17{!snoop_taken[0]}});
      record_state1  <= snooped[1] | (read_state1_ram[waiting_head.tag] & {17{!snoop_taken[1]}});
      record_hit     <= hit_location[waiting_head.tag];
      record_written <= written_location[waiting_head.source_tag];
    end
    if (seq_state == SEQ_CLOSE_JUDGE) begin
      insert_free0 <= (!record_state0[16] || ct_expired(record_state0[15:0], record_arrival)) &&
                      !(target_reserved && target_way == 1'b0 && target_bucket == record_bucket0);
      insert_free1 <= (!record_state1[16] || ct_expired(record_state1[15:0], record_arrival)) &&
                      !(target_reserved && target_way == 1'b1 && target_bucket == record_bucket1);
      writeback_location <= current.from_record ? record_written : record_hit;
      slot_available     <= 1'b0;
      free_slot          <= 2'd0;
      for (int s = CT_SLOTS - 1; s >= 0; s--) begin
        if (slot_state[s] == SLOT_FREE) begin
          slot_available <= 1'b1;
          free_slot      <= 2'(s);
        end
      end
    end
  end

  assign writeback_slot_live = slot_state[writeback_location.index] == SLOT_WAITING ||
                               slot_state[writeback_location.index] == SLOT_WALKING;

  // location that the close leaves for later write-backs naming this record
  location_t              close_written;
  logic                   close_stall;
  logic [CT_BUCKET_W-1:0] close_bucket;       // bucket of the close's SRAM write

  assign close_bucket = (current.op == CLOSE_WRITEBACK ? writeback_location.index[0] : !insert_free0) ?
                        record_bucket1 : record_bucket0;

  assign close_stall = current.op == CLOSE_INSERT && !insert_free0 && !insert_free1 && slot_available &&
                       held_busy;

  always_comb begin
    close_written = NOWHERE;
    unique case (current.op)
      CLOSE_WRITEBACK: begin
        if (writeback_location.kind == LOC_SRAM ||
            (writeback_location.kind == LOC_SLOT && writeback_slot_live))
          close_written = writeback_location;
      end
      CLOSE_INSERT: begin
        if (insert_free0 || insert_free1) close_written = sram_location(!insert_free0);
        else if (slot_available)          close_written = slot_location(free_slot);
      end
      default: ;
    endcase
  end

  // host delete matches
  // Each way's result is taken from the compare on return when its key words are in.
  logic [1:0]             delete_found;
  logic [CT_BUCKET_W-1:0] delete_bucket0, delete_bucket1;
  logic [CT_SLOTS-1:0]    delete_slot_waiting;

  // bucket that the last step found in the other way
  logic [CT_BUCKET_W-1:0] step_other;
  assign step_other = other_way ? step_bucket1 : step_bucket0;

  logic [CT_BUCKET_W-1:0] init_bucket;
  logic                   init_way;
  logic [CT_RECORD_W-1:0] retire_record;
  logic [1:0]             queue [CT_SLOTS];
  logic [2:0]             queue_count;
  logic [1:0]             copy_slot;
  logic [4:0]             copy_mask;
  logic                   copy_insert;
  logic [2:0]             copy_next;

  assign retire_record = close_record - 5'd15;

  // The chains and the visited list are written together: start buckets when a walk
  // begins, appended buckets when a step decides.
  logic                   path_write_start, path_write_step;

  assign path_write_start = seq_state == SEQ_WALK && queue_count != '0 && !walk_active;
  assign path_write_step  = (seq_state == SEQ_STEP_DECIDE || decide_fire) && !visited &&
                            path_length[step_chain] != 5'(MAX_PATH);

  logic [CT_BUCKET_W-1:0] path_data [2];
  logic [4:0]             path_index [2];
  logic [1:0]             path_write;

  always_comb begin
    path_data[0]  = path_write_start ? slot_bucket0[queue[0]] : step_other;
    path_data[1]  = path_write_start ? slot_bucket1[queue[0]] : step_other;
    path_index[0] = path_write_start ? 5'd0 : path_length[0];
    path_index[1] = path_write_start ? 5'd0 : path_length[1];
    path_write[0] = path_write_start || (path_write_step && !step_chain);
    path_write[1] = path_write_start || (path_write_step && step_chain);
  end

  always_ff @(posedge clk) begin
    if (path_write[0] && !path_index[0][4]) path_ram0[path_index[0][3:0]] <= path_data[0];
    if (path_write[1] && !path_index[1][4]) path_ram1[path_index[1][3:0]] <= path_data[1];
  end

  always_ff @(posedge clk) begin
    if (path_write_start) begin
      seen_valid     <= SEEN'(2'b11);
      seen_way[1:0]  <= 2'b10;
      seen_bucket[0] <= path_data[0];
      seen_bucket[1] <= path_data[1];
    end else if (path_write_step) begin
      seen_valid  <= {seen_valid[SEEN-2:0], 1'b1};
      seen_way    <= {seen_way[SEEN-2:0], other_way};
      seen_bucket <= {seen_bucket[SEEN-2:0], step_other};
    end
  end

  assign move_bucket = found_chain ? path_ram1[move_index[3:0]] : path_ram0[move_index[3:0]];

  always_comb begin
    if      (copy_mask[0]) copy_next = 3'd0;
    else if (copy_mask[1]) copy_next = 3'd1;
    else if (copy_mask[2]) copy_next = 3'd2;
    else if (copy_mask[3]) copy_next = 3'd3;
    else                   copy_next = 3'd4;
  end

  assign command_release  = seq_state == SEQ_FINISH || seq_state == SEQ_DEL_DONE;
  assign delete_hashing   = seq_state == SEQ_DEL_HASH;
  assign delete_key_load  = delete_hashing && seq_hash_done;
  assign slot_ram_write   = seq_state == SEQ_COPY && copy_mask != '0;
  assign slot_ram_address = {copy_slot, copy_next};
  assign slot_ram_data    = command_word;

  // The data stage has the read port whenever it moves a command word. Copies and host
  // keys never overlap a command burst.
  always_comb begin
    if (grant_take[TAKE_COMMAND])                 command_index = grant_word;
    else if (seq_state == SEQ_COPY)                command_index = copy_next;
    else if (seq_state == SEQ_DEL_KEY1)            command_index = 3'd1;
    else                                            command_index = 3'd0;
  end

  /* verilator lint_off UNUSEDSIGNAL */  // the sequencer raises no ECC events of its own
  ct_events_t seq_events;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      seq_state         <= SEQ_INIT;
      table_ready       <= 1'b0;
      init_way          <= 1'b0;
      init_bucket       <= '0;
      close_record      <= '0;
      finished          <= '0;
      now_valid         <= 1'b0;
      now_ct            <= '0;
      budget            <= '0;
      burst_active      <= 1'b0;
      seq_reads_pending <= '0;
      seq_hash_request  <= 1'b0;
      walk_active       <= 1'b0;
      walk_phase        <= PHASE_SEARCH;
      moved_any         <= 1'b0;
      queue_count       <= '0;
      stale_closes      <= '0;
      host_done         <= 1'b0;
      host_found        <= 1'b0;
      reloc_valid       <= 1'b0;
      seq_events        <= '0;
      copy_mask         <= '0;
      decide_pending    <= 1'b0;
      decide_fire       <= 1'b0;
      for (int s = 0; s < CT_SLOTS; s++) slot_state[s] <= SLOT_FREE;
    end else begin
      reloc_valid <= 1'b0;
      seq_events  <= '0;
      if (grant_snoop) begin
        compare_way    <= grant_way;
        compare_bucket <= grant_bucket;
      end

      // burst progress
      if (grant_seq) begin
        burst_mask[burst_next] <= 1'b0;
        if ((burst_mask & ~(5'd1 << burst_next)) == '0) burst_active <= 1'b0;
      end
      seq_reads_pending <= seq_reads_pending + 3'(grant_seq && !burst_write) - 3'(seq_return);
      if (seq_hash_request && hash_ready) seq_hash_request <= 1'b0;

      unique case (seq_state)
        SEQ_INIT: begin
          if (init_bucket == CT_BUCKET_W'(CT_BUCKETS - 1)) begin
            init_bucket <= '0;
            init_way    <= 1'b1;
            if (init_way) begin
              seq_state   <= SEQ_IDLE;
              table_ready <= 1'b1;
            end
          end else begin
            init_bucket <= init_bucket + 1'b1;
          end
        end

        SEQ_IDLE: begin
          if (command_full[exec_buffer] && !(waiting_head.host_delete && decide_pending)) begin
            current <= command_head[exec_buffer];
            if (command_head[exec_buffer].host_delete) begin
              seq_state <= SEQ_DEL_KEY1;
            end else begin
              seq_state <= SEQ_CLOSE_JUDGE;
            end
          end
        end

        SEQ_CLOSE_JUDGE: seq_state <= SEQ_CLOSE;

        SEQ_DEL_KEY1: begin
          seq_hash_request <= 1'b1;
          seq_state        <= SEQ_DEL_HASH;
        end

        SEQ_CLOSE: begin
          seq_state <= SEQ_AFTER;
          unique case (current.op)
            CLOSE_WRITEBACK: begin
              if (writeback_location.kind == LOC_SRAM) begin
                if ((current.mask & 5'b11110) != '0) begin
                  burst_active   <= 1'b1;
                  burst_write    <= 1'b1;
                  burst_locating <= 1'b0;
                  burst_way      <= writeback_location.index[0];
                  burst_bucket   <= close_bucket;
                  burst_mask     <= current.mask & 5'b11110;
                  burst_source   <= SOURCE_COMMAND;
                  seq_state      <= SEQ_CLOSE_WRITE;
                end
              end else if (writeback_location.kind == LOC_SLOT && writeback_slot_live) begin
                copy_slot   <= writeback_location.index;
                copy_mask   <= current.mask & 5'b11110;
                copy_insert <= 1'b0;
                seq_state   <= SEQ_COPY;
              end else if (stale_closes != 8'hFF) begin
                stale_closes <= stale_closes + 1'b1;
              end
            end
            CLOSE_INSERT: begin
              if (insert_free0 || insert_free1) begin
                burst_active       <= 1'b1;
                burst_write        <= 1'b1;
                burst_locating     <= 1'b0;
                burst_way          <= !insert_free0;
                burst_bucket       <= close_bucket;
                burst_mask         <= 5'b11111;
                burst_source       <= SOURCE_COMMAND;
                seq_events.inserts <= 3'd1;
                seq_state          <= SEQ_CLOSE_WRITE;
              end else if (close_stall) begin
                // A held response may still read the slot RAM, so the insert waits for it.
                seq_state <= SEQ_CLOSE;
              end else if (slot_available) begin
                // The slot is searched and queued once its key words are in, at the end of
                // the copy.
                slot_bucket0[free_slot] <= record_bucket0;
                slot_bucket1[free_slot] <= record_bucket1;
                copy_slot               <= free_slot;
                copy_mask               <= 5'b11111;
                copy_insert             <= 1'b1;
                seq_state               <= SEQ_COPY;
              end else begin
                seq_events.insert_fails <= 3'd1;
              end
            end
            default: ;
          endcase
        end

        SEQ_COPY: begin
          copy_mask[copy_next] <= 1'b0;
          if ((copy_mask & ~(5'd1 << copy_next)) == '0) begin
            seq_state <= SEQ_AFTER;
            if (copy_insert) begin
              slot_state[copy_slot]   <= SLOT_WAITING;
              queue[queue_count[1:0]] <= copy_slot;
              queue_count             <= queue_count + 1'b1;
            end
          end
        end

        SEQ_CLOSE_WRITE: begin
          if (seq_idle_bus) seq_state <= SEQ_AFTER;
        end

        SEQ_AFTER: begin
          now_ct    <= record_arrival;
          now_valid <= 1'b1;
          for (int s = 0; s < CT_SLOTS; s++) begin
            if (slot_state[s] == SLOT_FAILED && slot_fail_record[s] == retire_record)
              slot_state[s] <= SLOT_FREE;
          end
          budget    <= (queue_count != '0) ? budget + 5'd4 : '0;
          seq_state <= (queue_count != '0) ? SEQ_WALK : SEQ_FINISH;
        end

        SEQ_WALK: begin
          if (decide_pending) begin
            seq_state <= SEQ_WALK;
          end else if (queue_count == '0) begin
            budget    <= '0;
            seq_state <= SEQ_FINISH;
          end else if (!walk_active) begin
            walk_active             <= 1'b1;
            walk_started            <= 1'b0;
            walk_phase              <= PHASE_SEARCH;
            walk_slot               <= queue[0];
            moved_any               <= 1'b0;
            slot_state[queue[0]]    <= SLOT_WALKING;
            chain_tail[0]           <= slot_bucket0[queue[0]];
            chain_tail[1]           <= slot_bucket1[queue[0]];
            path_length[0]          <= 5'd1;
            path_length[1]          <= 5'd1;
            chain_live              <= 2'b11;
            prefetched              <= 1'b0;
            steps                   <= '0;
            last_chain              <= 1'b1;
          end else if (walk_phase == PHASE_SEARCH) begin
            if (steps == 5'(CT_WALK_STEPS) || chain_live == '0) begin
              seq_state <= SEQ_FAIL;
            end else if (budget >= 5'd2) begin
              read_chain_tail();
              step_chain     <= next_chain;
              if (!walk_started) seq_events.walks <= 3'd1;
              walk_started   <= 1'b1;
              seq_state      <= SEQ_STEP_READ;
            end else begin
              seq_state <= SEQ_FINISH;
            end
          end else if (walk_phase == PHASE_MOVE) begin
            if (budget >= 5'd10) begin
              budget         <= budget - 5'd10;
              burst_active   <= 1'b1;
              burst_write    <= 1'b0;
              burst_locating <= 1'b0;
              burst_way      <= !target_way;
              burst_bucket   <= move_bucket;
              burst_mask     <= 5'b11111;
              seq_state      <= SEQ_MOVE_READ;
            end else begin
              seq_state <= SEQ_FINISH;
            end
          end else begin
            if (budget >= 5'd5) begin
              budget         <= budget - 5'd5;
              burst_active   <= 1'b1;
              burst_write    <= 1'b1;
              burst_locating <= 1'b1;
              burst_way      <= target_way;
              burst_bucket   <= target_bucket;
              burst_mask     <= 5'b11111;
              burst_source   <= SOURCE_SLOT;
              seq_state      <= SEQ_PLACE;
            end else begin
              seq_state <= SEQ_FINISH;
            end
          end
        end

        SEQ_STEP_READ: begin
          if (seq_idle_bus) begin
            if (step_free) begin
              found_chain   <= step_chain;
              target_way    <= step_way;
              target_bucket <= step_bucket;
              steps         <= steps + 1'b1;
              if (step_index == '0) begin
                walk_phase <= PHASE_PLACE;
              end else begin
                walk_phase <= PHASE_MOVE;
                move_index <= step_index - 1'b1;
              end
              seq_state <= SEQ_WALK;
            end else begin
              seq_hash_request <= 1'b1;
              seq_state        <= SEQ_STEP_HASH;
            end
          end
        end

        SEQ_STEP_HASH: begin
          if (prefetch_ok) begin
            read_chain_tail();
            prefetched <= 1'b1;
          end
          if (seq_hash_done) begin
            seq_state <= SEQ_STEP_DECIDE;
          end else if (defer_ok && !prefetch_ok) begin
            decide_pending <= 1'b1;
            seq_state      <= SEQ_FINISH;
          end
        end

        SEQ_STEP_DECIDE: begin
          steps      <= steps + 1'b1;
          last_chain <= step_chain;
          if (visited || path_length[step_chain] == 5'(MAX_PATH)) begin
            chain_live[step_chain] <= 1'b0;
          end else begin
            chain_tail[step_chain]  <= step_other;
            path_length[step_chain] <= path_length[step_chain] + 1'b1;
          end
          if (prefetched) begin
            prefetched <= 1'b0;
            step_chain <= prefetch_chain;
            seq_state  <= SEQ_STEP_READ;
          end else begin
            seq_state <= SEQ_WALK;
          end
        end

        SEQ_MOVE_READ: begin
          if (seq_idle_bus) begin
            if (seq_double != '0) begin
              burst_active    <= 1'b1;
              burst_write     <= 1'b1;
              burst_locating  <= 1'b1;
              burst_way       <= target_way;
              burst_bucket    <= target_bucket;
              burst_mask      <= 5'b11111;
              burst_source    <= SOURCE_READ;
              burst_clear_key <= 1'b1;
              seq_state       <= SEQ_MOVE_WRITE;
            end else begin
              seq_hash_request <= 1'b1;
              seq_state        <= SEQ_MOVE_HASH;
            end
          end
        end

        SEQ_MOVE_HASH: begin
          if (seq_hash_done) seq_state <= SEQ_MOVE_CHECK;
        end

        SEQ_MOVE_CHECK: begin
          if (move_check_q) begin
            burst_active    <= 1'b1;
            burst_write     <= 1'b1;
            burst_locating  <= 1'b1;
            burst_way       <= target_way;
            burst_bucket    <= target_bucket;
            burst_mask      <= 5'b11111;
            burst_source    <= SOURCE_READ;
            burst_clear_key <= 1'b0;
            seq_state       <= SEQ_MOVE_WRITE;
          end else begin
            seq_state <= SEQ_ABORT;
          end
        end

        SEQ_MOVE_WRITE: begin
          if (seq_settled) begin
            reloc_valid     <= 1'b1;
            reloc_from_slot <= 1'b0;
            reloc_way       <= !target_way;
            reloc_bucket    <= move_bucket;
            compare_way     <= !target_way;
            compare_bucket  <= move_bucket;
            reloc_to        <= sram_location(target_way);
            reloc_to_bucket <= target_bucket;
            moved_any       <= 1'b1;
            target_way      <= !target_way;
            target_bucket   <= move_bucket;
            if (move_index == '0) walk_phase <= PHASE_PLACE;
            else                  move_index <= move_index - 1'b1;
            seq_state <= SEQ_WALK;
          end
        end

        SEQ_PLACE: begin
          if (seq_settled) begin
            reloc_valid           <= 1'b1;
            reloc_from_slot       <= 1'b1;
            reloc_slot            <= walk_slot;
            reloc_to              <= sram_location(target_way);
            reloc_to_bucket       <= target_bucket;
            slot_state[walk_slot] <= SLOT_FREE;
            for (int i = 0; i < CT_SLOTS - 1; i++) queue[i] <= queue[i+1];
            queue_count           <= queue_count - 1'b1;
            walk_active           <= 1'b0;
            seq_events.inserts    <= 3'd1;
            seq_state             <= SEQ_WALK;
          end
        end

        SEQ_ABORT: begin
          if (moved_any) begin
            burst_active   <= 1'b1;
            burst_write    <= 1'b1;
            burst_locating <= 1'b1;
            burst_way      <= target_way;
            burst_bucket   <= target_bucket;
            burst_mask     <= 5'b00010;
            burst_source   <= SOURCE_ZERO;
            moved_any      <= 1'b0;
          end else if (seq_idle_bus) begin
            seq_state <= SEQ_FAIL;
          end
        end

        SEQ_FAIL: begin
          slot_state[walk_slot]       <= SLOT_FAILED;
          slot_fail_record[walk_slot] <= close_record;
          for (int i = 0; i < CT_SLOTS - 1; i++) queue[i] <= queue[i+1];
          queue_count             <= queue_count - 1'b1;
          walk_active             <= 1'b0;
          seq_events.insert_fails <= 3'd1;
          seq_state               <= SEQ_WALK;
        end

        SEQ_FINISH: begin
          finished     <= finished + 1'b1;
          close_record <= close_record + 1'b1;
          seq_state    <= SEQ_IDLE;
        end

        // HOST DELETE
        // The core side sends a delete only when no record is open, so nothing here races a
        // snapshot or a close.
        SEQ_DEL_HASH: begin
          if (seq_hash_done) begin
            delete_bucket0 <= hash_bucket0;
            delete_bucket1 <= hash_bucket1;
            burst_active   <= 1'b1;
            burst_write    <= 1'b0;
            burst_locating <= 1'b1;
            burst_way      <= 1'b0;
            burst_bucket   <= hash_bucket0;
            burst_mask     <= 5'b00011;
            seq_state      <= SEQ_DEL_READ0;
          end
        end

        SEQ_DEL_READ0: begin
          if (seq_idle_bus) begin
            delete_found[0] <= seq_same;
            burst_active      <= 1'b1;
            burst_way         <= 1'b1;
            burst_bucket      <= delete_bucket1;
            burst_mask        <= 5'b00011;
            seq_state         <= SEQ_DEL_READ1;
          end
        end

        SEQ_DEL_READ1: begin
          if (seq_idle_bus && !search_busy) begin
            delete_found[1] <= seq_same;
            seq_state       <= SEQ_DEL_COMPARE;
          end
        end

        SEQ_DEL_COMPARE: begin
          begin
            for (int s = 0; s < CT_SLOTS; s++)
              delete_slot_waiting[s] <= slot_same[s] && slot_state[s] == SLOT_WAITING;
            host_found <= delete_found != '0 ||
                          (slot_same[0] && (slot_state[0] == SLOT_WAITING || slot_state[0] == SLOT_WALKING)) ||
                          (slot_same[1] && (slot_state[1] == SLOT_WAITING || slot_state[1] == SLOT_WALKING)) ||
                          (slot_same[2] && (slot_state[2] == SLOT_WAITING || slot_state[2] == SLOT_WALKING)) ||
                          (slot_same[3] && (slot_state[3] == SLOT_WAITING || slot_state[3] == SLOT_WALKING));
            if (delete_found[0]) begin
              burst_active   <= 1'b1;
              burst_write    <= 1'b1;
              burst_way      <= 1'b0;
              burst_bucket   <= delete_bucket0;
              burst_mask     <= 5'b00010;
              burst_source   <= SOURCE_ZERO;
              reloc_valid     <= 1'b1;
              reloc_from_slot <= 1'b0;
              reloc_way       <= 1'b0;
              reloc_bucket    <= delete_bucket0;
              compare_way     <= 1'b0;
              compare_bucket  <= delete_bucket0;
              reloc_to        <= NOWHERE;
            end
            seq_state <= SEQ_DEL_WRITE0;
          end
        end

        SEQ_DEL_WRITE0: begin
          if (seq_settled) begin
            if (delete_found[1]) begin
              burst_active    <= 1'b1;
              burst_write     <= 1'b1;
              burst_way       <= 1'b1;
              burst_bucket    <= delete_bucket1;
              burst_mask      <= 5'b00010;
              burst_source    <= SOURCE_ZERO;
              reloc_valid     <= 1'b1;
              reloc_from_slot <= 1'b0;
              reloc_way       <= 1'b1;
              reloc_bucket    <= delete_bucket1;
              compare_way     <= 1'b1;
              compare_bucket  <= delete_bucket1;
              reloc_to        <= NOWHERE;
            end
            seq_state <= SEQ_DEL_WRITE1;
          end
        end

        SEQ_DEL_WRITE1: begin
          if (seq_idle_bus) seq_state <= SEQ_DEL_SLOTS;
        end

        SEQ_DEL_SLOTS: begin
          seq_state <= SEQ_DEL_DONE;
          for (int s = 0; s < CT_SLOTS; s++) begin
            if (delete_slot_waiting[s]) begin
              logic [2:0] position;
              slot_state[s] <= SLOT_FREE;
              position = 3'd4;
              for (int i = 0; i < CT_SLOTS; i++) begin
                if (3'(i) < queue_count && queue[i] == 2'(s)) position = 3'(i);
              end
              for (int i = 0; i < CT_SLOTS - 1; i++) begin
                if (3'(i) >= position) queue[i] <= queue[i+1];
              end
              queue_count <= queue_count - 1'b1;
            end
          end
          if (walk_active && slot_same[walk_slot]) seq_state <= SEQ_DEL_ABORT;
        end

        SEQ_DEL_ABORT: begin
          if (moved_any) begin
            burst_active   <= 1'b1;
            burst_write    <= 1'b1;
            burst_locating <= 1'b1;
            burst_way      <= target_way;
            burst_bucket   <= target_bucket;
            burst_mask     <= 5'b00010;
            burst_source   <= SOURCE_ZERO;
            moved_any      <= 1'b0;
          end else if (seq_idle_bus) begin
            slot_state[walk_slot]       <= SLOT_FAILED;
            slot_fail_record[walk_slot] <= close_record - 1'b1;
            for (int i = 0; i < CT_SLOTS - 1; i++) queue[i] <= queue[i+1];
            queue_count                 <= queue_count - 1'b1;
            walk_active                 <= 1'b0;
            seq_events.insert_fails     <= 3'd1;
            seq_state                   <= SEQ_DEL_DONE;
          end
        end

        SEQ_DEL_DONE: begin
          if (queue_count == '0) budget <= '0;
          host_done <= !host_done;
          seq_state <= SEQ_IDLE;
        end

        default: seq_state <= SEQ_IDLE;
      endcase

      // deferred chain update, one cycle after its hash
      decide_fire <= decide_pending && seq_hash_done;
      if (decide_fire) begin
        decide_pending <= 1'b0;
        steps          <= steps + 1'b1;
        last_chain     <= step_chain;
        if (visited || path_length[step_chain] == 5'(MAX_PATH)) begin
          chain_live[step_chain] <= 1'b0;
        end else begin
          chain_tail[step_chain]  <= step_other;
          path_length[step_chain] <= path_length[step_chain] + 1'b1;
        end
      end
    end
  end

  // HASH WORDS
  // Key words of every sequencer read go straight to the hash inputs. The hash starts within
  // four cycles of its request, long before a later read can return. A host delete's key
  // comes from the command buffer, and word 0 is taken in every idle cycle that no hash
  // request waits for.
  always_ff @(posedge clk) begin
    if (seq_return && read_tag.index == 3'd0)    seq_hash_word0 <= read_data;
    if (seq_return && read_tag.index == 3'd1)    seq_hash_word1 <= read_data;
    if (seq_state == SEQ_IDLE && !seq_hash_request) seq_hash_word0 <= command_word;
    if (seq_state == SEQ_DEL_KEY1)               seq_hash_word1 <= command_word;
  end

  always_ff @(posedge clk) begin
    if (seq_return) begin
      seq_ram[read_tag.index]    <= read_data;
      if (read_tag.index == 3'd0) seq_kw0_single <= read_single;
      seq_double[read_tag.index] <= read_double;
    end
    if (seq_hash_done) begin
      step_bucket0 <= hash_bucket0;
      step_bucket1 <= hash_bucket1;
    end
  end

  // LOCATIONS
  // Decide and close write one record's locations. A move, a placement or a delete moves
  // every location that pointed at its source. The two never fall in one cycle. A hit
  // location is matched through its record's own buckets, but a written location keeps a
  // bucket of its own, because later records name it after its record's tracking entry has
  // been taken by the record 16 later.
  // The data of each array is chosen once, and every record only has an enable.
  location_t              hit_data, written_data;
  logic [CT_BUCKET_W-1:0] written_bucket_data;
  logic                   close_write, reloc_apply;
  logic [CT_CREDITS-1:0]  hit_enable, written_enable;

  assign close_write = seq_state == SEQ_CLOSE && !close_stall;
  assign reloc_apply = reloc_valid && !snoop_valid;

  always_comb begin
    if (decide)          hit_data = held_hit ? slot_location(held_slot) :
                                    eval_hit_q[0] ? sram_location(1'b0) :
                                    eval_hit_q[1] ? sram_location(1'b1) : NOWHERE;
    else if (state_drop) hit_data = NOWHERE;
    else                 hit_data = reloc_to;
    written_data        = close_write ? close_written : reloc_to;
    written_bucket_data = close_write ? close_bucket : reloc_to_bucket;
    for (int t = 0; t < CT_CREDITS; t++) begin
      hit_enable[t]     = ((decide || state_drop) && read_state_tag == 4'(t)) ||
                          (reloc_apply && (reloc_from_slot ? hit_location[t] == slot_location(reloc_slot)
                                                           : hit_location[t] == sram_location(reloc_way) &&
                                                             bucket_match[t]));
      written_enable[t] = (close_write && current.tag == 4'(t)) ||
                          (reloc_apply && (reloc_from_slot ? written_location[t] == slot_location(reloc_slot)
                                                           : written_location[t] == sram_location(reloc_way) &&
                                                             written_bucket[t] == reloc_bucket));
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < CT_CREDITS; t++) begin
      if (hit_enable[t]) hit_location[t] <= hit_data;
      if (written_enable[t]) begin
        written_location[t] <= written_data;
        written_bucket[t]   <= written_bucket_data;
      end
    end
  end

  // The sequencer raises no location change while one of its key word 1 writes is on its
  // way to the tracking, so the shared comparators serve one of them at a time.
  always_ff @(posedge clk) begin
    assert (!(snoop_valid && reloc_valid)) else $error("nf_conn_engine: location change lost");
    assert (!(resp_valid && !resp_ready)) else $error("nf_conn_engine: response beat refused");
  end

  // SNOOP
  always_ff @(posedge clk or posedge rst) begin
    if (rst) snoop_valid <= 1'b0;
    else     snoop_valid <= grant_snoop;
  end

  always_ff @(posedge clk) begin
    snoop_way    <= grant_way;
    snoop_value  <= {stage_data[20], stage_data[15:0]};
  end

  // SCRUB
  logic                   scrub_valid;
  logic                   scrub_way;
  logic [CT_BUCKET_W-1:0] scrub_bucket;
  logic [2:0]             scrub_word;
  logic [63:0]            scrub_data;
  logic                   scrub_load;
  logic                   sweep_way;          // entry of the next sweep return
  logic [CT_BUCKET_W-1:0] sweep_bucket;

  // A scrub would write back the word as its read found it. It is therefore not taken when
  // any write to that word was granted since the read, and it is dropped when one is
  // granted before the scrub itself.
  localparam int HISTORY = READ_PIPE - 1;

  logic [HISTORY-1:0]                   history_valid;
  logic [HISTORY-1:0][CT_BUCKET_W+3:0]  history_address;
  logic                                 history_hit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) history_valid <= '0;
    else     history_valid <= {history_valid[HISTORY-2:0], grant_valid && grant_write};
  end

  // Every grant's address enters the history, so the oldest entry is the address of the
  // word coming back.
  always_ff @(posedge clk) history_address <= {history_address[HISTORY-2:0], {grant_way, grant_bucket, grant_word}};

  // The returning word is registered and compared with the write history in the next
  // cycle, and taken in the cycle after, which also checks the write granted in between.
  logic                   corrected_valid, checked_valid, checked_hit;
  logic [CT_BUCKET_W+3:0] corrected_address, checked_address;
  logic [63:0]            corrected_data, checked_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      corrected_valid <= 1'b0;
      checked_valid   <= 1'b0;
    end else begin
      corrected_valid <= read_valid && read_tag.valid && read_single;
      checked_valid   <= corrected_valid;
    end
  end

  always_ff @(posedge clk) begin
    corrected_address <= history_address[HISTORY-1];
    corrected_data    <= read_data;
    checked_address   <= corrected_address;
    checked_data      <= corrected_data;
    checked_hit       <= history_hit;
  end

  always_comb begin
    history_hit = grant_valid && grant_write && {grant_way, grant_bucket, grant_word} == corrected_address;
    for (int i = 0; i < HISTORY; i++)
      if (history_valid[i] && history_address[i] == corrected_address) history_hit = 1'b1;
  end

  assign scrub_load = checked_valid && !scrub_valid && !checked_hit &&
                      !(grant_valid && grant_write && {grant_way, grant_bucket, grant_word} == checked_address);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scrub_valid <= 1'b0;
    end else begin
      if (grant_scrub) scrub_valid <= 1'b0;
      else if (grant_valid && grant_write && grant_way == scrub_way && grant_bucket == scrub_bucket &&
               grant_word == scrub_word) scrub_valid <= 1'b0;
      if (scrub_load) scrub_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_load) begin
      {scrub_way, scrub_bucket, scrub_word} <= checked_address;
      scrub_data <= checked_data;
    end
  end

  // SWEEP
  // Key word 1 reads go out in address order in free cycles, up to seven in flight because
  // the limit is judged on a registered count, and come back in the same order, so a second
  // pointer names the entry of each return. Reclaims wait in a queue and go out ahead of
  // further reads. A write of key word 1 by anything else near the entries in flight or
  // queued drops the queued reclaims and the reclaims of the reads in flight, so no reclaim
  // rests on a read older than a write to its entry. Every entry is read once a pass, and an
  // entry whose reclaim was dropped waits for the next pass.
  localparam int SWEEP_DEPTH = 8;

  logic                   sweep_issue_way;
  logic [CT_BUCKET_W-1:0] sweep_issue_bucket;
  logic [3:0]             sweep_in_flight;
  logic [3:0]             sweep_dirty;        // returns whose reclaim is dropped
  logic [4:0]             sweep_head, sweep_tail;
  logic [CT_BUCKET_W:0]   sweep_queue [16];   // way and bucket to write
  logic [63:0]            sweep_queue_data [16];
  logic [CT_BUCKET_W:0]   sweep_next_write;
  logic                   sweep_queued, sweep_push;
  logic                   sweep_read_ok, sweep_request, sweep_reclaim, sweep_conflict;
  logic                   sweep_next_way;
  logic [CT_BUCKET_W-1:0] sweep_next_bucket;
  logic                   sweep_write_way;
  logic [CT_BUCKET_W-1:0] sweep_write_bucket;
  logic [63:0]            sweep_data;
  /* verilator lint_off UNUSEDSIGNAL */  // only the valid bit and expiry are read here
  ct_key_t                sweep_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sweep_entry    = {64'd0, read_data};
  assign sweep_reclaim  = read_double || (sweep_entry.valid && ct_expired(sweep_entry.expiry, now_ct));
  assign sweep_queued   = sweep_head != sweep_tail;
  // The read limit is judged a cycle late, so it stops two short of the depth.
  logic sweep_may_read;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) sweep_may_read <= 1'b0;
    else     sweep_may_read <= sweep_enable && now_valid && table_ready && sweep_in_flight < 4'(SWEEP_DEPTH - 2);
  end

  assign sweep_read_ok  = sweep_may_read && !sweep_queued;
  assign sweep_request  = sweep_read_ok || (sweep_queued && !after_write);
  // The window is the block of 32 buckets that holds the returning entry and the blocks on
  // either side, taken from a register that may lag the pointer by a cycle. Entries in
  // flight or queued are at most nine away, so the window covers them with room to spare.
  logic [CT_BUCKET_W-6:0] sweep_block, sweep_block_below, sweep_block_above;

  always_ff @(posedge clk) begin
    sweep_block       <= sweep_bucket[CT_BUCKET_W-1:5];
    sweep_block_below <= sweep_bucket[CT_BUCKET_W-1:5] - 1'b1;
    sweep_block_above <= sweep_bucket[CT_BUCKET_W-1:5] + 1'b1;
  end

  assign sweep_conflict = grant_valid && grant_write && !grant_take[TAKE_SWEEP] && grant_word == 3'd1 &&
                          (grant_bucket[CT_BUCKET_W-1:5] == sweep_block ||
                           grant_bucket[CT_BUCKET_W-1:5] == sweep_block_below ||
                           grant_bucket[CT_BUCKET_W-1:5] == sweep_block_above ||
                           grant_bucket < CT_BUCKET_W'(32) || grant_bucket >= CT_BUCKET_W'(CT_BUCKETS - 32));
  assign sweep_push     = sweep_return && sweep_reclaim && sweep_dirty == '0 && !sweep_conflict;
  assign sweep_next_write = sweep_queue[sweep_head[3:0]];
  assign {sweep_write_way, sweep_write_bucket} = sweep_next_write;
  assign sweep_data       = sweep_queue_data[grant_queue];

  // entry after the returning one
  always_comb begin
    sweep_next_way    = sweep_way;
    sweep_next_bucket = sweep_bucket + 1'b1;
    if (sweep_bucket == CT_BUCKET_W'(CT_BUCKETS - 1)) begin
      sweep_next_way    = !sweep_way;
      sweep_next_bucket = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_push) begin
      sweep_queue[sweep_tail[3:0]]      <= {sweep_way, sweep_bucket};
      sweep_queue_data[sweep_tail[3:0]] <= {read_data[63:21], read_double, read_data[19:0]};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweep_issue_way    <= 1'b0;
      sweep_issue_bucket <= '0;
      sweep_way          <= 1'b0;
      sweep_bucket       <= '0;
      sweep_in_flight    <= '0;
      sweep_dirty        <= '0;
      sweep_head         <= '0;
      sweep_tail         <= '0;
    end else begin
      sweep_in_flight <= sweep_in_flight + 4'(grant_sweep && !sweep_queued) - 4'(sweep_return);

      if (grant_sweep && !sweep_queued) begin
        if (sweep_issue_bucket == CT_BUCKET_W'(CT_BUCKETS - 1)) begin
          sweep_issue_bucket <= '0;
          sweep_issue_way    <= !sweep_issue_way;
        end else begin
          sweep_issue_bucket <= sweep_issue_bucket + 1'b1;
        end
      end

      if (sweep_return) begin
        sweep_way    <= sweep_next_way;
        sweep_bucket <= sweep_next_bucket;
        if (sweep_dirty != '0) sweep_dirty <= sweep_dirty - 1'b1;
      end
      if (sweep_push) sweep_tail <= sweep_tail + 1'b1;
      if (grant_sweep && sweep_queued) sweep_head <= sweep_head + 1'b1;

      if (sweep_conflict) begin
        sweep_head  <= sweep_tail;
        sweep_dirty <= sweep_in_flight - 4'(sweep_return);
      end
    end
  end

  // ARBITER
  // A snapshot's four reads and a hit's three state reads run back to back. A burst that
  // moves entries waits until no snapshot is between its issue and its state reads, and a
  // pending sequencer burst holds off the next snapshot. The hold is registered to keep
  // the sequencer's decode off the grant path. It rises a cycle late, which the burst
  // request covers, and falls a cycle late, which covers the location update. The snapshot
  // reads its buckets from the front's registers, which the next lookup's hash cannot
  // reach before the four reads are out.
  logic snap_request;
  logic seq_hold_snap;

  // Scrub and sweep writes wait one cycle after another write, so the grant-stage checks
  // above see that write before they go.
  assign after_write = grant_valid && grant_write;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) seq_hold_snap <= 1'b0;
    else     seq_hold_snap <= seq_state == SEQ_MOVE_WRITE || seq_state == SEQ_PLACE || seq_state == SEQ_ABORT ||
                              seq_deleting;
  end

  assign snap_request  = hashed_settled && table_ready && snap_phase == SNAP_IDLE && !seq_hold_snap &&
                         !seq_bus_request;

  // BUS TURNAROUND
  // An access whose direction differs from the access of the cycle before is held back a
  // cycle, so the bus stays idle for one beat at every change of direction, and its source
  // keeps asking. The invalidation only writes and starts from reset, so it is never held.
  logic pick_write, bus_turn;

  always_comb begin
    grant_init  = 1'b0;
    grant_snap  = 1'b0;
    grant_state = 1'b0;
    grant_seq   = 1'b0;
    grant_scrub = 1'b0;
    grant_sweep = 1'b0;
    if (seq_state == SEQ_INIT)                                                    grant_init  = 1'b1;
    else if (snap_phase == SNAP_ISSUE)                                            grant_snap  = 1'b1;
    else if (snap_phase == SNAP_STATE)                                            grant_state = 1'b1;
    else if (seq_bus_request && (!burst_locating || !snap_busy))                  grant_seq   = 1'b1;
    else if (snap_request)                                                        grant_snap  = 1'b1;
    else if (scrub_valid && !seq_bus_request && !after_write)                     grant_scrub = 1'b1;
    else if (sweep_request && !seq_bus_request)                                   grant_sweep = 1'b1;

    pick_write = grant_init || (grant_seq && burst_write) || grant_scrub || (grant_sweep && sweep_queued);
    bus_turn   = grant_valid && pick_write != grant_write;
    if (bus_turn) begin
      grant_snap  = 1'b0;
      grant_state = 1'b0;
      grant_seq   = 1'b0;
      grant_scrub = 1'b0;
      grant_sweep = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(seq_state == SEQ_INIT && bus_turn)) else $error("nf_conn_engine: turnaround in the invalidation");
  end

  always_comb begin
    bus_valid  = 1'b1;
    bus_write  = 1'b0;
    bus_way    = 1'b0;
    bus_bucket = '0;
    bus_word   = '0;
    bus_take   = '0;
    bus_tag    = '0;
    if (grant_init) begin
      bus_write  = 1'b1;
      bus_way    = init_way;
      bus_bucket = init_bucket;
      bus_word   = 3'd1;
    end else if (grant_snap) begin
      bus_way    = snap_count[1];
      bus_bucket = snap_count[1] ? hashed_bucket1 : hashed_bucket0;
      bus_word   = {2'b00, snap_count[0]};
      bus_tag    = '{valid: 1'b1, purpose: READ_SNAP, index: {1'b0, snap_count}};
    end else if (grant_state) begin
      bus_way    = state_way;
      bus_bucket = state_bucket;
      bus_word   = 3'd2 + 3'(state_count);
      bus_tag    = '{valid: 1'b1, purpose: READ_STATE, index: 3'd2 + 3'(state_count)};
    end else if (grant_seq) begin
      bus_write  = burst_write;
      bus_way    = burst_way;
      bus_bucket = burst_bucket;
      bus_word   = burst_next;
      bus_take[TAKE_COMMAND] = burst_source == SOURCE_COMMAND;
      bus_take[TAKE_READ]    = burst_source == SOURCE_READ && !(burst_clear_key && burst_next == 3'd1);
      bus_take[TAKE_SLOT]    = burst_source == SOURCE_SLOT;
      bus_tag    = '{valid: !burst_write, purpose: READ_SEQ, index: burst_next};
    end else if (grant_scrub) begin
      bus_write  = 1'b1;
      bus_way    = scrub_way;
      bus_bucket = scrub_bucket;
      bus_word   = scrub_word;
      bus_take[TAKE_SCRUB] = 1'b1;
    end else if (grant_sweep) begin
      bus_write  = sweep_queued;
      bus_way    = sweep_queued ? sweep_write_way : sweep_issue_way;
      bus_bucket = sweep_queued ? sweep_write_bucket : sweep_issue_bucket;
      bus_word   = 3'd1;
      bus_take[TAKE_SWEEP] = 1'b1;
      bus_tag    = '{valid: !sweep_queued, purpose: READ_SWEEP, index: 3'd1};
    end else begin
      bus_valid = 1'b0;
    end
  end

  // GRANT AND DATA STAGES
  // The grant is registered with the source of its data, and the data is read in the next
  // cycle, so no RAM read sits behind the arbiter. Every source holds its word for that
  // cycle. The controller forms the word address from way, bucket and word in its own stage.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      grant_valid  <= 1'b0;
      grant_write  <= 1'b0;
      grant_snoop  <= 1'b0;
      grant_take   <= '0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
    end else begin
      grant_valid  <= bus_valid;
      grant_write  <= bus_valid && bus_write;
      grant_snoop  <= grant_seq && burst_write && burst_next == 3'd1;
      grant_take   <= bus_take;
      access_valid <= grant_valid;
      access_write <= grant_write;
    end
  end

  always_ff @(posedge clk) begin
    grant_way       <= bus_way;
    grant_bucket    <= bus_bucket;
    grant_word      <= bus_word;
    grant_slot      <= walk_slot;
    grant_queue     <= sweep_head[3:0];
  end

  // The sources are ANDed with their one-hot selects and ORed, so no source is decoded here.
  // A sweep reclaim of a double error carries its flag in bit 20 and writes zero.
  logic sweep_take;

  assign sweep_take = grant_take[TAKE_SWEEP] && !sweep_data[20];

  (* keep *) logic [63:0] stage_pair0, stage_pair1;

  assign stage_pair0 = (command_word & {64{grant_take[TAKE_COMMAND]}}) | (slot_word & {64{grant_take[TAKE_SLOT]}});
  assign stage_pair1 = (seq_ram[grant_word] & {64{grant_take[TAKE_READ]}}) | (scrub_data & {64{grant_take[TAKE_SCRUB]}});
  assign stage_data  = stage_pair0 | stage_pair1 | (sweep_data & {{43{sweep_take}}, 1'b0, {20{sweep_take}}});

  always_ff @(posedge clk) begin
    access_way    <= grant_way;
    access_bucket <= grant_bucket;
    access_word   <= grant_word;
    access_data   <= stage_data;
  end

  // TRACE VIEW
  // The unit testbench prints these two by hierarchical name. Nothing in the design reads
  // them, so synthesis removes them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CT_ADDR_W-1:0] access_address;
  ct_resp_t             resp;
  /* verilator lint_on UNUSEDSIGNAL */

  assign access_address = ct_word_address(access_way, access_bucket, access_word);
  assign resp           = '{tag: resp_head.tag, lost: 1'b0, hit: resp_head.hit, held: resp_head.held,
                            way: resp_head.way, free: resp_head.free, ecc_double: resp_head.ecc_double,
                            words: '0};

  // STATUS AND EVENTS
  // A sequencer read counts an error in key word 0 only once key word 1 of the same entry
  // has come back valid and readable.
  logic [2:0] walks_queued;
  logic [4:0] open_records;
  logic [2:0] seq_events_single, seq_events_double;
  logic       seq_kw0_counted;

  assign open_records    = 5'(lookup_record - close_record);
  assign seq_kw0_counted = read_data[20] && !read_double;

  always_comb begin
    seq_events_single = '0;
    seq_events_double = '0;
    if (seq_return && read_tag.index != 3'd0) begin
      seq_events_single = 3'(read_single) + 3'(read_tag.index == 3'd1 && seq_kw0_counted && seq_kw0_single);
      seq_events_double = 3'(read_double) + 3'(read_tag.index == 3'd1 && seq_kw0_counted && seq_double[0]);
    end
  end

  always_comb begin
    walks_queued = '0;
    for (int s = 0; s < CT_SLOTS; s++) begin
      if (slot_state[s] == SLOT_WAITING || slot_state[s] == SLOT_WALKING) walks_queued++;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      status <= '0;
      events <= '0;
    end else begin
      status.ready        <= table_ready;
      status.empty        <= table_ready && open_records == '0 && !lookup_valid && !hashed_valid &&
                             !seq_deleting &&
                             slot_state[0] == SLOT_FREE && slot_state[1] == SLOT_FREE &&
                             slot_state[2] == SLOT_FREE && slot_state[3] == SLOT_FREE;
      status.host_done    <= host_done;
      status.host_found   <= host_found;
      status.walks        <= {1'b0, walks_queued};
      status.stale_closes <= stale_closes;

      events.inserts       <= seq_events.inserts;
      events.insert_fails  <= seq_events.insert_fails;
      events.walks         <= seq_events.walks;
      events.ecc_corrected <= decide_single + 3'(state_return && read_single) + seq_events_single +
                              3'(sweep_return && read_single);
      events.ecc_double    <= decide_double + 3'(state_drop) + seq_events_double +
                              3'(sweep_return && read_double);
    end
  end

endmodule
