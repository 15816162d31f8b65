// ACL classifier slot of one slice, a bit-vector search over 128 rules in double-banked tables.
module nf_acl
  import nf_pkg::meta_t, nf_pkg::tcp_sb_t, nf_pkg::desc_t, nf_pkg::REG_AW, nf_pkg::NUM_PATHS;
  import nf_pkg::SWIN_ACL, nf_pkg::SWIN_PATHS, nf_pkg::ACL_PERMIT, nf_pkg::ACL_HOST;
  import nf_pkg::STAGE_DISPATCH, nf_pkg::STAGE_ACL, nf_pkg::STAGE_HOST, nf_pkg::STAGE_DROP;
  import nf_pkg::DROP_NONE, nf_pkg::DROP_CONFIG, nf_pkg::DROP_ACL, nf_pkg::DROP_POLICY;
#(
  parameter int FIELDS = 5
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

  input  logic              reg_req,      // every request of the slice window
  input  logic              reg_we,
  /* verilator lint_off UNUSEDSIGNAL */  // the slice decoder has matched bits 21:18
  input  logic [REG_AW-1:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  output logic              acl_match     // pulse, a record took the action of a rule
);

  localparam int DEPTH = 16;               // record FIFO and result queue

  // A record is split in two. The fields that the output decodes or rewrites stay in
  // distributed RAM, which reads at once, and the rest go to block RAM, whose data must reach
  // a flip-flop with no logic in between.
  typedef struct packed {
    logic [47:0] dst_mac;
    logic [47:0] src_mac;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0]  proto;
    logic [11:0] vlan_id;
    logic [3:0]  path_id;
    logic [5:0]  frame_class;
    logic [5:0]  server;
    logic        rewrite;
    tcp_sb_t     tcp;
    desc_t       desc;
  } body_t;                                // 389 bits, eleven block RAMs of 36

  typedef struct packed {
    logic [2:0] next_stage;
    logic [3:0] drop_reason;
    logic [8:0] acl_result;
    logic       acl_host;
    logic [2:0] spare;
    logic [2:0] in_port;
    logic [3:0] out_port;
  } control_t;                             // 27 bits, seven blocks of 16 x 4

  typedef struct packed {
    logic       matched;
    logic [6:0] rule;
    logic [1:0] action;
  } result_t;

  // CONTROL REGISTERS
  logic       active_bank;
  logic [1:0] default_action;
  logic [2:0] successor [NUM_PATHS];      // copy of PATH_NEXT[STAGE_ACL]
  logic [3:0] in_flight [2];              // searches per bank that still read tables

  // HOST REQUEST
  logic              pending, pending_we;
  logic [17:0]       pending_addr;
  logic [31:0]       pending_data;

  logic [15:0] offset;
  logic [15:9] request_offset;           // offset bits that select a table
  logic        in_window, in_paths;
  logic        is_table, write_bank, hold, fire, table_write;
  logic [7:0]  fetch_write;
  logic [3:0]  search_write;
  logic        request_table, request_bank;
  logic [7:0]  request_fetch;
  logic [3:0]  request_search;
  logic        rule_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) pending <= 1'b0;
    else if (reg_req) pending <= 1'b1;
    else if (fire) pending <= 1'b0;
  end

  // The table decode is registered with the request, which keeps the write enables of the
  // table RAMs short of the hold decision.
  always_ff @(posedge clk) begin
    if (reg_req) begin
      pending_we   <= reg_we;
      pending_addr <= reg_addr[17:0];
      pending_data <= reg_wdata;
      is_table     <= request_table;
      write_bank   <= request_bank;
      fetch_write  <= request_fetch;
      search_write <= request_search;
    end
  end

  // ADDRESS DECODE
  assign offset    = {pending_addr[13:0], 2'b00};
  assign in_window = pending_addr[17:14] == SWIN_ACL;
  assign in_paths  = pending_addr[17:14] == SWIN_PATHS;

  assign request_offset = reg_addr[13:7];

  always_comb begin
    request_table  = 1'b1;
    request_bank   = request_offset[10];
    request_fetch  = '0;
    request_search = '0;
    unique case (request_offset[15:12])
      4'h0, 4'h1: begin request_fetch[3] = 1'b1; request_bank = request_offset[12]; end
      4'h2, 4'h3: begin request_fetch[4] = 1'b1; request_bank = request_offset[12]; end
      4'h4, 4'h5: begin request_fetch[5] = 1'b1; request_bank = request_offset[12]; end
      4'h6:       begin request_fetch[1] = 1'b1; request_bank = request_offset[11]; end
      4'h7:       begin request_fetch[2] = 1'b1; request_bank = request_offset[11]; end
      4'h8:       begin request_fetch[6] = 1'b1; request_bank = request_offset[11]; end
      4'h9:       request_search[{1'b0, request_offset[11]}] = 1'b1;
      4'hA:       request_search[{1'b1, request_offset[11]}] = 1'b1;
      4'hB:       request_fetch[0] = 1'b1;
      4'hC: begin
        request_fetch[7] = request_offset[11:10] == 2'b00;
        request_bank     = request_offset[9];
      end
      default:    request_table = 1'b0;
    endcase
  end

  // A write to the bank that a record took before the last flip waits until its reads are over.
  // A map or action write also waits while the action of a result is read on its RAM port.
  assign table_write = pending && pending_we && in_window && is_table;
  assign hold        = table_write && (write_bank != active_bank && in_flight[write_bank] != 4'd0
                                       || rule_valid && (fetch_write[0] || fetch_write[7]));
  assign fire        = pending && !hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active_bank    <= 1'b0;
      default_action <= ACL_PERMIT;
      for (int p = 0; p < NUM_PATHS; p++) successor[p] <= STAGE_DISPATCH;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      reg_ack   <= fire && in_window;
      reg_rdata <= '0;
      if (fire && in_window && !pending_we) begin
        if (offset == 16'hF000) reg_rdata <= {31'd0, active_bank};
        if (offset == 16'hF004) reg_rdata <= {30'd0, default_action};
      end
      if (fire && in_window && pending_we) begin
        if (offset == 16'hF000) active_bank    <= pending_data[0];
        if (offset == 16'hF004) default_action <= pending_data[1:0];
      end

      // The path table unit answers these writes, and the slot keeps its own copy.
      if (fire && in_paths && pending_we && pending_addr[13:4] == 10'(STAGE_ACL))
        successor[pending_addr[3:0]] <= pending_data[2:0];
    end
  end

  // RECORD FIFO
  // Records wait in order beside the search. The result field of a record that the slot acts
  // on is replaced on its way out, so until then it holds the default action and the
  // successor taken at acceptance.
  body_t            body_in, body_out;
  control_t         control_in, head_control;
  control_t         controls [DEPTH];
  logic [4:0]       record_write, record_fetch, record_read;
  logic             accept, acts, insert_open, full, room, prefetch;

  // The port is closed in reset, where room is true. accept leaves rst out to keep it off the
  // path into the searches. A take in reset writes only registers that are held in reset or
  // rewritten before they are read.
  assign acts         = rec_in_meta.next_stage == STAGE_ACL && rec_in_meta.drop_reason == DROP_NONE;
  assign full         = record_write == {~record_read[4], record_read[3:0]};
  assign room         = !full && insert_open;
  assign rec_in_ready = !rst && room;
  assign accept       = rec_in_valid && room;

  always_comb begin
    body_in.dst_mac     = rec_in_meta.dst_mac;
    body_in.src_mac     = rec_in_meta.src_mac;
    body_in.src_ip      = rec_in_meta.src_ip;
    body_in.dst_ip      = rec_in_meta.dst_ip;
    body_in.src_port    = rec_in_meta.src_port;
    body_in.dst_port    = rec_in_meta.dst_port;
    body_in.proto       = rec_in_meta.proto;
    body_in.vlan_id     = rec_in_meta.vlan_id;
    body_in.path_id     = rec_in_meta.path_id;
    body_in.frame_class = rec_in_meta.frame_class;
    body_in.server      = rec_in_meta.server;
    body_in.rewrite     = rec_in_meta.rewrite;
    body_in.tcp         = rec_in_tcp;
    body_in.desc        = rec_in_desc;

    control_in.next_stage  = rec_in_meta.next_stage;
    control_in.drop_reason = rec_in_meta.drop_reason;
    control_in.acl_result  = rec_in_meta.acl_result;
    control_in.acl_host    = rec_in_meta.acl_host;
    control_in.spare       = rec_in_meta.spare;
    control_in.in_port     = rec_in_meta.in_port;
    control_in.out_port    = rec_in_meta.out_port;
    if (acts) control_in.acl_result = {default_action, successor[rec_in_meta.path_id], 4'd0};
  end

  // Distributed RAM comes up zero after configuration, so the idle output register loads zeros
  // rather than unknowns in a four-state simulation.
  initial begin
    for (int i = 0; i < DEPTH; i++) controls[i] = '0;
  end

  always_ff @(posedge clk) begin
    if (accept) controls[record_write[3:0]] <= control_in;
  end

  assign head_control = controls[record_read[3:0]];

  // The block RAM output holds the head record until the next fetch. An entry is fetched in
  // the cycle after its write at the earliest, so a read never meets the write of its entry.
  nf_acl_record_ram #(.WIDTH($bits(body_t)), .DEPTH(DEPTH)) record_ram (
    .clk,
    .write      (accept),
    .write_addr (record_write[3:0]),
    .write_data (body_in),
    .read       (prefetch),
    .read_addr  (record_fetch[3:0]),
    .read_data  (body_out)
  );

  // SEARCH CONTROL
  // Two searches rotate between a compare position and a wait position, one cycle in each. A
  // record is accepted only when its search can take the wait position at once.
  logic        insert;
  logic        compare_valid, compare_done, compare_bank, compare_probe, compare_finished;
  logic [7:0]  compare_mask;
  logic [7:0]  compare_proto;
  logic [11:0] compare_vlan;
  logic        wait_valid, wait_done, wait_bank;
  logic [7:0]  wait_mask;
  logic [7:0]  wait_proto;
  logic [11:0] wait_vlan;

  logic        step, handoff, fetch_free;
  logic [7:0]  field_index [4];
  logic [3:0]  field_below;

  assign step        = compare_valid && !compare_done;
  assign handoff     = compare_finished && fetch_free;
  assign insert_open = !compare_valid || handoff;
  assign insert      = accept && acts;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wait_valid       <= 1'b0;
      compare_valid    <= 1'b0;
      compare_probe    <= 1'b0;
      compare_finished <= 1'b0;
    end else begin
      wait_valid       <= insert || (compare_valid && !handoff);
      compare_valid    <= wait_valid;
      compare_probe    <= wait_valid && !wait_done && wait_mask != 8'h01;
      compare_finished <= wait_valid && (wait_done || wait_mask == 8'h01);
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      wait_done  <= 1'b0;
      wait_mask  <= 8'h80;
      wait_bank  <= active_bank;
      wait_proto <= rec_in_meta.proto;
      wait_vlan  <= rec_in_meta.vlan_id;
    end else begin
      wait_done  <= compare_finished;
      wait_mask  <= compare_finished ? compare_mask : compare_mask >> 1;
      wait_bank  <= compare_bank;
      wait_proto <= compare_proto;
      wait_vlan  <= compare_vlan;
    end
    compare_done  <= wait_done;
    compare_mask  <= wait_mask;
    compare_bank  <= wait_bank;
    compare_proto <= wait_proto;
    compare_vlan  <= wait_vlan;
  end

  nf_acl_search #(.WIDTH(32)) search_src (
    .clk,
    .write        (search_write[0] && fire && pending_we && in_window),
    .write_entry  (offset[10:2]),
    .write_data   (pending_data),
    .insert,
    .insert_bank  (active_bank),
    .insert_value (rec_in_meta.src_ip),
    .step,
    .step_bank    (compare_bank),
    .step_mask    (compare_mask),
    .probe        (compare_probe),
    .result_index (field_index[0]),
    .result_below (field_below[0])
  );

  nf_acl_search #(.WIDTH(32)) search_dst (
    .clk,
    .write        (search_write[1] && fire && pending_we && in_window),
    .write_entry  (offset[10:2]),
    .write_data   (pending_data),
    .insert,
    .insert_bank  (active_bank),
    .insert_value (rec_in_meta.dst_ip),
    .step,
    .step_bank    (compare_bank),
    .step_mask    (compare_mask),
    .probe        (compare_probe),
    .result_index (field_index[1]),
    .result_below (field_below[1])
  );

  nf_acl_search #(.WIDTH(16)) search_sport (
    .clk,
    .write        (search_write[2] && fire && pending_we && in_window),
    .write_entry  (offset[10:2]),
    .write_data   (pending_data[15:0]),
    .insert,
    .insert_bank  (active_bank),
    .insert_value (rec_in_meta.src_port),
    .step,
    .step_bank    (compare_bank),
    .step_mask    (compare_mask),
    .probe        (compare_probe),
    .result_index (field_index[2]),
    .result_below (field_below[2])
  );

  nf_acl_search #(.WIDTH(16)) search_dport (
    .clk,
    .write        (search_write[3] && fire && pending_we && in_window),
    .write_entry  (offset[10:2]),
    .write_data   (pending_data[15:0]),
    .insert,
    .insert_bank  (active_bank),
    .insert_value (rec_in_meta.dst_port),
    .step,
    .step_bank    (compare_bank),
    .step_mask    (compare_mask),
    .probe        (compare_probe),
    .result_index (field_index[3]),
    .result_below (field_below[3])
  );

  // VECTOR FETCH AND AND
  logic        word_valid, done_ok, done_bank;
  logic [1:0]  word_index;
  logic [31:0] word_data;
  logic [1:0]  rule_action;
  logic        rule_matched, rule_bank;
  logic [6:0]  rule_index;

  nf_acl_fetch #(.FIELDS(FIELDS)) fetch (
    .clk,
    .rst,
    .write        (fetch_write & {8{fire && pending_we && in_window}}),
    .write_addr   (offset[12:2]),
    .write_data   (pending_data),
    .free         (fetch_free),
    .start        (handoff),
    .start_bank   (compare_bank),
    .start_index  (field_index),
    .start_below  (field_below),
    .start_proto  (compare_proto),
    .start_vlan   (compare_vlan),
    .word_valid,
    .word_index,
    .word_data,
    .done_ok,
    .done_bank,
    .action_addr  ({rule_bank, rule_index}),
    .action       (rule_action)
  );

  // PRIORITY ENCODER
  nf_acl_encode encode (
    .clk,
    .rst,
    .in_valid    (word_valid),
    .in_index    (word_index),
    .in_word     (word_data),
    .in_ok       (done_ok),
    .in_bank     (done_bank),
    .out_valid   (rule_valid),
    .out_matched (rule_matched),
    .out_rule    (rule_index),
    .out_bank    (rule_bank)
  );

  // RESULT QUEUE
  // The action is read in the cycle after rule_valid, while the encoder still holds the rule.
  // Every queued result belongs to a record in the FIFO, so the queue never overflows.
  result_t    results [DEPTH];
  result_t    head_result;
  logic [4:0] result_write, result_read;
  logic       result_push;
  logic       head_valid, head_acts, head_ready, out_free, out_load;

  always_ff @(posedge clk) begin
    if (result_push) results[result_write[3:0]] <= {rule_matched, rule_index, rule_action};
  end

  assign head_result = results[result_read[3:0]];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      result_push  <= 1'b0;
      result_write <= '0;
      result_read  <= '0;
      record_write <= '0;
      record_fetch <= '0;
      record_read  <= '0;
      in_flight[0] <= '0;
      in_flight[1] <= '0;
    end else begin
      result_push <= rule_valid;
      if (result_push) result_write <= result_write + 5'd1;
      if (out_load && head_acts) result_read <= result_read + 5'd1;
      if (accept) record_write <= record_write + 5'd1;
      if (prefetch) record_fetch <= record_fetch + 5'd1;
      if (out_load) record_read <= record_read + 5'd1;
      for (int b = 0; b < 2; b++)
        in_flight[b] <= in_flight[b] + 4'(accept && acts && active_bank == 1'(b))
                                     - 4'(rule_valid && rule_bank == 1'(b));
    end
  end

  // OUTPUT
  // The head is the record held at the block RAM output, and the next one is fetched when the
  // head leaves, so a record that passes the slot takes one cycle more than a register would.
  meta_t      head_meta;
  logic [1:0] applied, head_default;
  logic [2:0] next;

  assign head_valid = record_fetch != record_read;
  assign head_acts  = head_control.next_stage == STAGE_ACL && head_control.drop_reason == DROP_NONE;
  assign head_ready = !head_acts || result_write != result_read;
  assign out_free   = !rec_out_valid || rec_out_ready;
  assign out_load   = head_valid && head_ready && out_free;
  assign prefetch   = record_fetch != record_write && (!head_valid || out_load);

  always_comb begin
    head_meta.dst_mac     = body_out.dst_mac;
    head_meta.src_mac     = body_out.src_mac;
    head_meta.src_ip      = body_out.src_ip;
    head_meta.dst_ip      = body_out.dst_ip;
    head_meta.src_port    = body_out.src_port;
    head_meta.dst_port    = body_out.dst_port;
    head_meta.proto       = body_out.proto;
    head_meta.vlan_id     = body_out.vlan_id;
    head_meta.in_port     = head_control.in_port;
    head_meta.path_id     = body_out.path_id;
    head_meta.next_stage  = head_control.next_stage;
    head_meta.frame_class = body_out.frame_class;
    head_meta.acl_result  = head_control.acl_result;
    head_meta.server      = body_out.server;
    head_meta.out_port    = head_control.out_port;
    head_meta.drop_reason = head_control.drop_reason;
    head_meta.rewrite     = body_out.rewrite;
    head_meta.acl_host    = head_control.acl_host;
    head_meta.spare       = head_control.spare;

    head_default = head_control.acl_result[8:7];
    next         = head_control.acl_result[6:4];
    applied      = head_result.matched ? head_result.action : head_default;
    if (head_acts) begin
      head_meta.acl_result = head_result.matched ? {head_result.action, head_result.rule} : 9'd0;
      unique case (applied)
        ACL_PERMIT: begin
          if (next <= STAGE_ACL) begin
            head_meta.next_stage  = STAGE_DROP;
            head_meta.drop_reason = DROP_CONFIG;
          end else if (next == STAGE_DROP) begin
            head_meta.next_stage  = STAGE_DROP;
            head_meta.drop_reason = DROP_POLICY;
          end else begin
            head_meta.next_stage  = next;
            if (next == STAGE_HOST) head_meta.out_port = {1'b1, head_control.in_port};
          end
        end
        ACL_HOST: begin
          head_meta.next_stage = STAGE_HOST;
          head_meta.out_port   = {1'b1, head_control.in_port};
          head_meta.acl_host   = 1'b1;
        end
        default: begin
          head_meta.next_stage  = STAGE_DROP;
          head_meta.drop_reason = DROP_ACL;
        end
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rec_out_valid <= 1'b0;
      acl_match     <= 1'b0;
    end else begin
      if (out_load) rec_out_valid <= 1'b1;
      else if (rec_out_ready) rec_out_valid <= 1'b0;
      acl_match <= out_load && head_acts && head_result.matched;
    end
  end

  // The output register loads whenever it is free, and only rec_out_valid waits for a ready head.
  always_ff @(posedge clk) begin
    if (out_free) begin
      rec_out_meta <= head_meta;
      rec_out_tcp  <= body_out.tcp;
      rec_out_desc <= body_out.desc;
    end
  end

endmodule
