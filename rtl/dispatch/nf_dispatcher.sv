// Path dispatcher slot: class table, first stage, connection key and lookup issue.
module nf_dispatcher
  import nf_pkg::meta_t, nf_pkg::tcp_sb_t, nf_pkg::desc_t, nf_pkg::ct_key_t, nf_pkg::REG_AW;
  import nf_pkg::SWIN_DISPATCH, nf_pkg::SWIN_FWLB;
  import nf_pkg::CLS_TCP, nf_pkg::CLS_UDP, nf_pkg::CLS_MALFORMED, nf_pkg::CLS_RX_ERROR;
  import nf_pkg::CLS_INJECTED;
  import nf_pkg::STAGE_DISPATCH, nf_pkg::STAGE_HOST, nf_pkg::STAGE_DROP;
  import nf_pkg::DROP_NONE, nf_pkg::DROP_RX_ERROR, nf_pkg::DROP_MALFORMED, nf_pkg::DROP_CONFIG;
  import nf_pkg::DROP_POLICY, nf_pkg::DROP_LOOKUP;
  import nf_pkg::KIND_CANONICAL, nf_pkg::KIND_SERVICE, nf_pkg::KIND_DIRECT;
  import nf_conn_pkg::ct_lookup_t, nf_conn_pkg::MATCH_EXACT, nf_conn_pkg::MATCH_SERVICE;
  import nf_conn_pkg::MATCH_REVERSE;
#(
  /* verilator lint_off UNUSEDPARAM */  // every slot of a slice takes its index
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

  output logic              lookup_valid,
  input  logic              lookup_ready,
  output ct_lookup_t        lookup,
  output logic [5:0]        lookup_server, // server of a direct or reverse key, with lookup
  input  logic [3:0]        lookup_tag,
  input  logic              table_ready,
  input  logic              table_reset,

  input  logic              reg_req,      // every request of the slice window
  input  logic              reg_we,
  /* verilator lint_off UNUSEDSIGNAL */  // the slice decoder has matched bits 21:18
  input  logic [REG_AW-1:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata
);

  // CLASS TABLE
  // One block RAM, port A for the host and the clear after reset, port B for records.
  // Entries hold {lookup, first stage, path}, the bits [8] and [6:0] of CLASS_TABLE.
  // A record that reads an entry in the cycle the host writes it may see either value, as
  // it may with a write one cycle earlier or later, so the collision logic is left out.
  (* ram_style = "block", no_rw_check *) logic [7:0] class_table [128];
  logic       clearing;
  logic [6:0] clear_index;
  logic       host_write;
  logic [6:0] host_index;
  logic [7:0] host_data;
  logic [7:0] host_entry;
  logic [6:0] record_index;
  logic [7:0] entry;

  logic [7:0] entry_read;

  always_ff @(posedge clk) begin
    if (host_write) class_table[host_index] <= host_data;
    else            host_entry <= class_table[host_index];
  end

  // The block RAM output is registered once more because its clock-to-output is long.
  always_ff @(posedge clk) begin
    entry_read <= class_table[record_index];
    entry      <= entry_read;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 7'd1;
      if (clear_index == 7'd127) clearing <= 1'b0;
    end
  end

  // HOST REQUESTS
  logic        pending, answering;
  logic        pending_we;
  logic [13:0] pending_offset;
  logic [7:0]  pending_data;
  logic        in_window;
  logic        in_table;

  assign in_window = reg_addr[17:14] == SWIN_DISPATCH;
  assign in_table  = pending_offset[13:7] == '0;

  always_comb begin
    host_write = 1'b0;
    host_index = pending_offset[6:0];
    host_data  = pending_data;
    if (clearing) begin
      host_write = 1'b1;
      host_index = clear_index;
      host_data  = '0;
    end else if (pending && pending_we && in_table) begin
      host_write = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      pending_we     <= reg_we;
      pending_offset <= reg_addr[13:0];
      pending_data   <= {reg_wdata[8], reg_wdata[6:0]};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending   <= 1'b0;
      answering <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (reg_req && in_window)    pending <= 1'b1;
      else if (pending && !clearing) pending <= 1'b0;
      answering <= pending && !clearing;
      reg_ack   <= answering;
      reg_rdata <= '0;
      if (answering && !pending_we && in_table)
        reg_rdata <= {23'd0, host_entry[7], 1'b0, host_entry[6:0]};
    end
  end

  // SERVICE AND SERVER COPIES
  // The firewall-balancer answers these writes. We keep our own copy in distributed RAM,
  // ten copies of eight entries. Entry phase of every copy is at the comparators in each
  // cycle, so eight cycles cover a whole table. A snooped write waits at most eight cycles
  // for its entry to come round, far less than the host needs between two register writes.
  // Words 0 and 1 of an entry sit in separate memories, so a write touches only its own word
  // and the entry is never read back to merge it.
  typedef struct packed {
    logic        valid;                   // written since reset, else the word reads zero
    logic [31:0] address;
  } address_word_t;

  typedef struct packed {
    logic        valid;
    logic        enable;
    logic        udp;
    logic [15:0] port;
  } control_word_t;

  logic [2:0]    phase;                   // entry under the comparators in every memory
  logic          filled;                  // every entry cleared since reset
  address_word_t server_address [8];      // entry at phase, as read a cycle before
  control_word_t server_control [8];
  address_word_t service_address [2];
  control_word_t service_control [2];

  logic       update;
  logic       update_server;
  logic [5:0] update_index;
  logic       update_control;
  logic [31:0] update_data;
  logic       update_due;
  logic       snoop_service, snoop_server;

  assign snoop_service = reg_req && reg_we && reg_addr[17:14] == SWIN_FWLB &&
                         reg_addr[13:6] == 8'h10 && !reg_addr[1];
  assign snoop_server  = reg_req && reg_we && reg_addr[17:14] == SWIN_FWLB &&
                         reg_addr[13:8] == 6'h08 && !reg_addr[1];
  assign update_due    = update && phase == update_index[2:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      update <= 1'b0;
    end else if (snoop_service || snoop_server) begin
      update <= 1'b1;
    end else if (update_due) begin
      update <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_service || snoop_server) begin
      update_server  <= snoop_server;
      update_index   <= snoop_server ? reg_addr[7:2] : {2'b00, reg_addr[5:2]};
      update_control <= reg_addr[0];
      update_data    <= reg_wdata;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase  <= '0;
      filled <= 1'b0;
    end else begin
      phase <= phase + 3'd1;
      if (phase == 3'd7) filled <= 1'b1;
    end
  end

  // Each memory is read a cycle ahead, at phase + 1, into a register, because a read and the
  // comparators in one cycle reach only 112.7 MHz out of context. That entry was last
  // written seven cycles before or earlier.
  // Distributed RAM keeps its contents through a reset. For the first eight cycles after one,
  // every memory writes entry phase with its valid bit clear, or set where a snooped write
  // lands in that cycle, and the comparators are held off by filled.
  for (genvar r = 0; r < 8; r++) begin : server_copy
    (* ram_style = "distributed" *) address_word_t address_words [8];
    (* ram_style = "distributed" *) control_word_t control_words [8];
    logic address_hit, control_hit;

    assign address_hit = update_due && update_server && update_index[5:3] == 3'(r) && !update_control;
    assign control_hit = update_due && update_server && update_index[5:3] == 3'(r) && update_control;

    always_ff @(posedge clk) begin
      if (address_hit || !filled) address_words[phase] <= '{address_hit, update_data};
      if (control_hit || !filled)
        control_words[phase] <= '{control_hit, update_data[31], update_data[24], update_data[15:0]};
      server_address[r] <= address_words[phase + 3'd1];
      server_control[r] <= control_words[phase + 3'd1];
    end
  end

  for (genvar r = 0; r < 2; r++) begin : service_copy
    (* ram_style = "distributed" *) address_word_t address_words [8];
    (* ram_style = "distributed" *) control_word_t control_words [8];
    logic address_hit, control_hit;

    assign address_hit = update_due && !update_server && update_index[3] == 1'(r) && !update_control;
    assign control_hit = update_due && !update_server && update_index[3] == 1'(r) && update_control;

    always_ff @(posedge clk) begin
      if (address_hit || !filled) address_words[phase] <= '{address_hit, update_data};
      if (control_hit || !filled)
        control_words[phase] <= '{control_hit, update_data[31], update_data[16], update_data[15:0]};
      service_address[r] <= address_words[phase + 3'd1];
      service_control[r] <= control_words[phase + 3'd1];
    end
  end

  // ENDPOINT SEARCH
  // The input record is held by its sender while we search, so the comparators read it
  // straight from the record bus. Their results are registered, and the last comparison of
  // a record is merged in the output stage, one cycle after the record was taken.
  typedef struct packed {
    logic       direct;                   // destination is a server endpoint
    logic [5:0] direct_index;             // lowest such server
    logic       reverse;                  // source is a server endpoint
    logic [5:0] reverse_index;            // lowest such server
    logic       service;                  // destination is a service endpoint
    logic [3:0] index;                    // lowest such service
  } search_t;

  logic       udp;
  logic       dst_zero, src_zero;
  logic       searching;
  logic [3:0] step;                       // cycles spent on the record at the input
  logic       accept;
  search_t    compared;                   // comparisons of the previous cycle
  search_t    gathered;                   // comparisons from step 0 up to the previous cycle
  search_t    merged;                     // comparisons from step 0 up to this cycle

  // ABC maps the comparators in fewer LUTs when every address and port compare is kept
  // apart from the rest of its hit.
  (* keep *) logic [7:0] direct_address_equal, reverse_address_equal;
  (* keep *) logic [1:0] service_address_equal;
  (* keep *) logic [7:0] direct_port_equal, reverse_port_equal;
  (* keep *) logic [1:0] service_port_equal;

  // An address word that was not written since reset reads zero.
  function automatic logic endpoint_hit(input logic address_valid, input logic address_equal,
                                        input logic address_zero, input logic control_live,
                                        input logic port_equal, input logic udp_equal);
    return control_live && port_equal && udp_equal && (address_valid ? address_equal : address_zero);
  endfunction

  function automatic search_t merge(input search_t a, input search_t b);
    search_t result;
    result = a;
    if (b.direct && (!a.direct || b.direct_index < a.direct_index)) begin
      result.direct       = 1'b1;
      result.direct_index = b.direct_index;
    end
    if (b.reverse && (!a.reverse || b.reverse_index < a.reverse_index)) begin
      result.reverse       = 1'b1;
      result.reverse_index = b.reverse_index;
    end
    if (b.service && (!a.service || b.index < a.index)) begin
      result.service = 1'b1;
      result.index   = b.index;
    end
    return result;
  endfunction

  // TABLE WRITES BETWEEN RECORDS
  // A class entry written by the host reaches the decision four cycles after the request,
  // and a snooped service or server write reaches its entry up to eight cycles later.
  // The input record is not accepted meanwhile, and its search starts again once the write
  // has landed, so every record accepted from the request's cycle on sees the new value.
  logic class_write;
  logic table_hold;

  assign class_write = reg_req && reg_we && in_window && reg_addr[13:7] == '0;
  assign table_hold  = class_write || (pending && pending_we && in_table) ||
                       snoop_service || snoop_server || update;

  assign udp       = rec_in_meta.proto == 8'd17;
  assign dst_zero  = rec_in_meta.dst_ip == '0;
  assign src_zero  = rec_in_meta.src_ip == '0;

  for (genvar r = 0; r < 8; r++) begin : server_compare
    assign direct_address_equal[r]  = server_address[r].address == rec_in_meta.dst_ip;
    assign reverse_address_equal[r] = server_address[r].address == rec_in_meta.src_ip;
    assign direct_port_equal[r]     = server_control[r].port == rec_in_meta.dst_port;
    assign reverse_port_equal[r]    = server_control[r].port == rec_in_meta.src_port;
  end

  for (genvar r = 0; r < 2; r++) begin : service_compare
    assign service_address_equal[r] = service_address[r].address == rec_in_meta.dst_ip;
    assign service_port_equal[r]    = service_control[r].port == rec_in_meta.dst_port;
  end

  assign searching = rec_in_valid && !clearing && !table_hold;
  assign merged    = merge(gathered, compared);

  always_ff @(posedge clk) begin
    logic [7:0] direct_hit, reverse_hit;
    logic [1:0] service_hit;
    logic       live, udp_equal;
    for (int r = 0; r < 8; r++) begin
      live           = server_control[r].valid && server_control[r].enable;
      udp_equal      = server_control[r].udp == udp;
      direct_hit[r]  = filled && endpoint_hit(server_address[r].valid, direct_address_equal[r], dst_zero,
                                              live, direct_port_equal[r], udp_equal);
      reverse_hit[r] = filled && endpoint_hit(server_address[r].valid, reverse_address_equal[r], src_zero,
                                              live, reverse_port_equal[r], udp_equal);
    end
    for (int r = 0; r < 2; r++) begin
      live           = service_control[r].valid && service_control[r].enable;
      udp_equal      = service_control[r].udp == udp;
      service_hit[r] = filled && endpoint_hit(service_address[r].valid, service_address_equal[r], dst_zero,
                                              live, service_port_equal[r], udp_equal);
    end
    compared.direct        <= direct_hit != '0;
    compared.direct_index  <= {lowest_copy(direct_hit), phase};
    compared.reverse       <= reverse_hit != '0;
    compared.reverse_index <= {lowest_copy(reverse_hit), phase};
    compared.service       <= service_hit != '0;
    compared.index         <= {!service_hit[0], phase};
    gathered               <= step <= 4'd1 ? compared : merged;
  end

  // Memory r holds servers 8r to 8r + 7, so the lowest memory that hits has the lowest server.
  function automatic logic [2:0] lowest_copy(input logic [7:0] hits);
    logic [2:0] copy;
    copy = 3'd0;
    for (int r = 7; r >= 0; r--) if (hits[r]) copy = 3'(r);
    return copy;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step <= '0;
    end else if (!searching || accept) begin
      step <= '0;
    end else if (!step[3]) begin
      step <= step + 4'd1;
    end
  end

  assign record_index = {rec_in_meta.in_port[1:0], rec_in_meta.frame_class[4:0]};

  // DECISION
  // The class entry is read at step 0 and is valid from step 2. A record without a lookup
  // leaves at step 2, one with a lookup at step 7, after its eighth comparison.
  meta_t      meta_next;
  logic       wants_lookup;
  logic       decided;
  logic       out_free;

  always_comb begin
    logic [4:0] code;
    logic [2:0] first_stage;

    code         = rec_in_meta.frame_class[4:0];
    first_stage  = entry[6:4];
    meta_next    = rec_in_meta;
    wants_lookup = 1'b0;

    if (code != CLS_INJECTED) begin
      meta_next.out_port = {1'b0, rec_in_meta.in_port ^ 3'd1};
      if (code == CLS_MALFORMED || code == CLS_RX_ERROR) begin
        if (meta_next.drop_reason == DROP_NONE)
          meta_next.drop_reason = (code == CLS_MALFORMED) ? DROP_MALFORMED : DROP_RX_ERROR;
        meta_next.next_stage = STAGE_DROP;
      end else begin
        meta_next.path_id = entry[3:0];
        if (first_stage == STAGE_DROP || first_stage == STAGE_DISPATCH) begin
          if (meta_next.drop_reason == DROP_NONE)
            meta_next.drop_reason = (first_stage == STAGE_DROP) ? DROP_POLICY : DROP_CONFIG;
          meta_next.next_stage = STAGE_DROP;
        end else begin
          meta_next.next_stage = first_stage;
          if (first_stage == STAGE_HOST) meta_next.out_port = {1'b1, rec_in_meta.in_port};
        end
      end
      wants_lookup = entry[7] && (code == CLS_TCP || code == CLS_UDP) &&
                     meta_next.drop_reason == DROP_NONE;
    end
  end

  assign decided      = step >= 4'd2 && (!wants_lookup || step >= 4'd7);
  assign accept       = searching && decided && out_free;
  assign rec_in_ready = accept;

  // OUTPUT STAGE
  // A record with a lookup spends one cycle here building its key, then waits for a credit.
  // The endpoints are ordered as the record is taken, which keeps the 48-bit compare off
  // the key path.
  // If the table restarts meanwhile, or was not ready, the record is dropped instead and no
  // lookup is issued.
  typedef enum logic [1:0] {OUT_IDLE, OUT_KEY, OUT_LOOKUP, OUT_SEND} out_state_t;

  out_state_t out_state;
  search_t    found;
  logic       source_above;               // canonical order swaps the endpoints
  logic       not_ready;
  ct_key_t    key;
  logic [1:0] mode;

  // A record is taken at step 2 or later, so in the cycle after, gathered holds its
  // comparisons up to the step before it left and merged adds the last one.
  assign found        = merged;
  assign not_ready    = table_reset || !table_ready;
  assign out_free     = out_state == OUT_IDLE || (out_state == OUT_SEND && rec_out_ready);
  assign lookup_valid = out_state == OUT_LOOKUP && !not_ready;

  always_comb begin
    logic swap;
    logic is_udp;

    is_udp      = rec_out_meta.proto == 8'd17;
    key         = '0;
    key.segment = rec_out_meta.in_port[1];
    mode        = MATCH_EXACT;
    swap        = 1'b0;

    if (found.service) begin
      key.proto = {found.index, 3'b000, is_udp};
      key.kind  = KIND_SERVICE;
      mode      = MATCH_SERVICE;
    end else if (found.direct) begin
      key.proto = {7'd0, is_udp};
      key.kind  = KIND_DIRECT;
    end else if (found.reverse) begin
      key.proto = {7'd0, is_udp};
      key.kind  = KIND_DIRECT;
      mode      = MATCH_REVERSE;
      swap      = 1'b1;
    end else begin
      key.proto = rec_out_meta.proto;
      key.kind  = KIND_CANONICAL;
      swap      = source_above;
    end

    key.addr_a = swap ? rec_out_meta.dst_ip : rec_out_meta.src_ip;
    key.port_a = swap ? rec_out_meta.dst_port : rec_out_meta.src_port;
    if (!found.service) begin
      key.addr_b = swap ? rec_out_meta.src_ip : rec_out_meta.dst_ip;
      key.port_b = swap ? rec_out_meta.src_port : rec_out_meta.dst_port;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_state     <= OUT_IDLE;
      rec_out_valid <= 1'b0;
    end else begin
      if (accept) begin
        out_state     <= wants_lookup ? OUT_KEY : OUT_SEND;
        rec_out_valid <= !wants_lookup;
      end else if (out_state == OUT_KEY) begin
        out_state <= OUT_LOOKUP;
      end else if (out_state == OUT_LOOKUP && (not_ready || lookup_ready)) begin
        out_state     <= OUT_SEND;
        rec_out_valid <= 1'b1;
      end else if (out_state == OUT_SEND && rec_out_ready) begin
        out_state     <= OUT_IDLE;
        rec_out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      rec_out_meta   <= meta_next;
      rec_out_tcp    <= rec_in_tcp;
      rec_out_desc   <= rec_in_desc;
      lookup.arrival <= rec_in_desc.arrival;
      source_above   <= {rec_in_meta.src_ip, rec_in_meta.src_port} >
                        {rec_in_meta.dst_ip, rec_in_meta.dst_port};
    end
    if (out_state == OUT_KEY) begin
      lookup.key    <= key;
      lookup.mode   <= mode;
      lookup_server <= found.service ? 6'd0 : found.direct ? found.direct_index :
                       found.reverse ? found.reverse_index : 6'd0;
    end
    if (out_state == OUT_LOOKUP) begin
      if (not_ready) begin
        rec_out_meta.drop_reason <= DROP_LOOKUP;
        rec_out_meta.next_stage  <= STAGE_DROP;
      end else if (lookup_ready) begin
        rec_out_desc.lookup_open <= 1'b1;
        rec_out_desc.lookup_tag  <= lookup_tag;
      end
    end
  end

endmodule
