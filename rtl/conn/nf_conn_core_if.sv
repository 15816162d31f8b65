// Core-side port of the connection engine: credits, clock crossings, restart and registers.
module nf_conn_core_if
  import nf_pkg::*;
  import nf_conn_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   sram_clk,
  input  logic                   sram_rst,
  input  logic                   sram_hold,           // core side, sram_rst may assert only while high

  // dispatcher
  input  logic                   lookup_valid,
  output logic                   lookup_ready,
  input  ct_lookup_t             lookup,
  output logic [3:0]             lookup_tag,

  // firewall-balancer
  output logic                   resp_valid,
  input  logic                   resp_ready,
  output ct_resp_t               resp,
  input  logic                   close_valid,
  output logic                   close_ready,
  input  ct_close_t              close,
  output logic                   table_reset,
  output logic                   table_ready,

  // registers
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [13:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output ct_stat_t               stat_inc,

  // engine, sram_clk
  output logic                   engine_rst,
  output logic                   engine_lookup_valid,
  input  logic                   engine_lookup_ready,
  output ct_lookup_req_t         engine_lookup,
  output logic                   engine_command_valid,
  input  logic                   engine_command_ready,
  output logic [63:0]            engine_command_beat,
  input  logic                   engine_resp_valid,
  output logic                   engine_resp_ready,
  input  logic [64:0]            engine_resp_beat,
  input  logic [CT_RECORD_W-1:0] engine_finished,
  input  ct_status_t             engine_status,
  input  ct_events_t             engine_events,
  output logic                   engine_sweep_enable
);

  // RESETS
  // Either reset restarts the engine, which then invalidates the table.
  logic sram_side_rst;
  logic sram_rst_core;

  nf_reset_sync engine_reset_sync (
    .clk     (sram_clk),
    .rst_in  (sram_rst || core_rst),
    .rst_out (sram_side_rst)
  );

  nf_reset_sync sram_reset_in_core (
    .clk     (core_clk),
    .rst_in  (sram_rst),
    .rst_out (sram_rst_core)
  );

  assign engine_rst = sram_side_rst;

  // ENGINE STATUS IN CORE_CLK
  // The two counts cross Gray-coded. The walk count can move by more than one in a cycle when
  // slots change together, so the crossing copy follows it one step a cycle.
  ct_status_t status_crossing, status_gray_core, status_core;
  logic [3:0] walks_step, walks_next, walks_gray, walks_gray_next;
  logic [7:0] stale_gray, stale_gray_next;
  logic       sweep_enable_reg;

  always_comb begin
    walks_next = walks_step;
    if (walks_step < engine_status.walks)      walks_next = walks_step + 1'b1;
    else if (walks_step > engine_status.walks) walks_next = walks_step - 1'b1;
    walks_gray_next = walks_next ^ (walks_next >> 1);
    stale_gray_next = engine_status.stale_closes ^ (engine_status.stale_closes >> 1);
  end

  always_ff @(posedge sram_clk or posedge sram_side_rst) begin
    if (sram_side_rst) begin
      walks_step <= '0;
      walks_gray <= '0;
      stale_gray <= '0;
    end else begin
      walks_step <= walks_next;
      walks_gray <= walks_gray_next;
      stale_gray <= stale_gray_next;
      assert ($countones(walks_gray_next ^ walks_gray) <= 1)
        else $error("nf_conn_core_if: walk count code %h follows %h", walks_gray_next, walks_gray);
      assert ($countones(stale_gray_next ^ stale_gray) <= 1)
        else $error("nf_conn_core_if: stale close code %h follows %h", stale_gray_next, stale_gray);
    end
  end

  always_comb begin
    status_crossing              = engine_status;
    status_crossing.walks        = walks_gray;
    status_crossing.stale_closes = stale_gray;
  end

  nf_sync #(.WIDTH($bits(ct_status_t))) status_sync (
    .clk      (core_clk),
    .rst      (core_rst || sram_rst_core),
    .async_in (status_crossing),
    .sync_out (status_gray_core)
  );

  always_comb begin
    status_core              = status_gray_core;
    status_core.walks        = 4'(gray_to_binary(32'(status_gray_core.walks)));
    status_core.stale_closes = 8'(gray_to_binary(32'(status_gray_core.stale_closes)));
  end

  nf_sync sweep_sync (
    .clk      (sram_clk),
    .rst      (sram_side_rst),
    .async_in (sweep_enable_reg),
    .sync_out (engine_sweep_enable)
  );

  // FINISHED RECORDS
  logic [CT_RECORD_W-1:0] finished_gray, finished_gray_core, finished_binary, finished_core;

  always_ff @(posedge sram_clk or posedge sram_side_rst) begin
    if (sram_side_rst) finished_gray <= '0;
    else               finished_gray <= engine_finished ^ (engine_finished >> 1);
  end

  nf_sync #(.WIDTH(CT_RECORD_W)) finished_sync (
    .clk      (core_clk),
    .rst      (core_rst || sram_rst_core),
    .async_in (finished_gray),
    .sync_out (finished_gray_core)
  );

  always_comb begin
    finished_binary[CT_RECORD_W-1] = finished_gray_core[CT_RECORD_W-1];
    for (int i = CT_RECORD_W - 2; i >= 0; i--) finished_binary[i] = finished_binary[i+1] ^ finished_gray_core[i];
  end

  // The decoded count is registered to keep the Gray decode off the credit compare.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) finished_core <= '0;
    else          finished_core <= sram_rst_core ? '0 : finished_binary;
  end

  // CREDITS AND RESTART
  logic [CT_RECORD_W-1:0] issued, responded, closed;
  logic                   lookup_fire, resp_fire, close_fire;
  logic                   fifo_lookup_ready;
  logic                   restarting;
  logic                   lost_pending;
  logic                   restart_held;
  logic                   host_pending, host_sent;

  // A host delete holds back new lookups until it has been executed, so it lands between two
  // records in record order.
  assign lost_pending = restarting && restart_held && responded != issued;
  assign table_reset  = restarting;
  assign table_ready  = status_core.ready;
  assign lookup_ready = !restarting && !sram_hold && !host_pending && !host_sent && fifo_lookup_ready &&
                        5'(issued - finished_core) < 5'(CT_CREDITS);
  assign lookup_fire  = lookup_valid && lookup_ready;
  assign lookup_tag   = issued[3:0];

  // Lost answers start in the second cycle of a restart, once the first has cleared the
  // response words and dropped any response still held.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) restart_held <= 1'b0;
    else          restart_held <= restarting;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      restarting <= 1'b1;
      issued     <= '0;
      responded  <= '0;
      closed     <= '0;
    end else begin
      if (lookup_fire) issued    <= issued + 1'b1;
      if (resp_fire)   responded <= responded + 1'b1;
      if (close_fire)  closed    <= closed + 1'b1;

      if (sram_rst_core || !status_core.ready) begin
        restarting <= 1'b1;
      end else if (restarting && responded == issued && closed == issued && !resp_fire && !close_fire) begin
        // every lookup of the old table is answered and closed, and the new table starts at zero
        restarting <= 1'b0;
        issued     <= '0;
        responded  <= '0;
        closed     <= '0;
      end
    end
  end

  // LOOKUP CROSSING
  logic           lookup_out_valid;
  ct_lookup_req_t lookup_in;

  assign lookup_in = '{key: lookup.key[127:21], mode: lookup.mode, arrival: lookup.arrival};

  nf_async_fifo #(.WIDTH($bits(ct_lookup_req_t)), .DEPTH_LOG2(4)) lookup_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_rst),
    .wr_valid (lookup_fire),
    .wr_ready (fifo_lookup_ready),
    .wr_data  (lookup_in),
    .rd_clk   (sram_clk),
    .rd_rst   (sram_side_rst),
    .rd_valid (lookup_out_valid),
    .rd_ready (engine_lookup_ready),
    .rd_data  (engine_lookup)
  );

  assign engine_lookup_valid = lookup_out_valid;

  // COMMAND CROSSING
  // A close or host delete crosses as a header beat and five word beats. The beats are read
  // straight from the close port, which holds the close until close_ready, so a close is
  // taken with its last beat. The delete waits until every open record has been closed and
  // executed, and its beats are read from the key registers.
  logic [63:0]      command_beat;
  logic             command_beat_ready;
  logic [2:0]       command_count;
  logic             command_busy;
  logic             command_delete;
  logic             close_start, close_last;
  ct_command_head_t close_head, delete_head;
  logic [3:0][31:0] host_key;
  logic             host_start;

  // At most four closes wait ahead of the engine, which bounds the time from a close to
  // its execution and keeps the command FIFO short. Closes that a restart discards are
  // taken at once. A pending delete must not hold closes back, because it waits for the
  // closes of every open record.
  assign close_start = close_valid && !command_busy && !host_sent && !restarting &&
                       5'(closed - finished_core) < 5'd4;
  assign close_last  = command_busy && !command_delete && command_count == 3'd5 && command_beat_ready;
  assign close_ready = restarting || close_last;
  assign close_fire  = close_valid && close_ready;
  assign host_start  = host_pending && !command_busy && !restarting && finished_core == issued &&
                       closed == issued;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      command_busy   <= 1'b0;
      command_count  <= '0;
      command_delete <= 1'b0;
    end else begin
      // a command cut by a restart is dropped, because the far end flushes its half
      if (restarting) begin
        command_busy  <= 1'b0;
        command_count <= '0;
      end else if (close_start || host_start) begin
        command_busy   <= 1'b1;
        command_count  <= '0;
        command_delete <= host_start;
      end else if (command_busy && command_beat_ready) begin
        command_count <= command_count + 1'b1;
        if (command_count == 3'd5) command_busy <= 1'b0;
      end
    end
  end

  assign close_head  = '{host_delete: 1'b0, op: close.op, tag: close.tag, from_record: close.from_record,
                         source_tag: close.source_tag, mask: close.mask};
  assign delete_head = '{host_delete: 1'b1, default: '0};

  always_comb begin
    unique case (command_count)
      3'd0:    command_beat = 64'(command_delete ? delete_head : close_head);
      3'd1:    command_beat = command_delete ? {host_key[0], host_key[1]} : close.words[0];
      3'd2:    command_beat = command_delete ? {host_key[2], host_key[3]} : close.words[1];
      3'd3:    command_beat = close.words[2];
      3'd4:    command_beat = close.words[3];
      default: command_beat = close.words[4];
    endcase
  end

  // Both write ports close on the hold, before an SRAM-domain reset asserts, because the
  // restart closes them only in the cycles after the reset has asserted.
  logic command_fifo_ready;

  assign command_beat_ready = command_fifo_ready && !sram_hold;

  nf_async_fifo #(.WIDTH(64), .DEPTH_LOG2(7)) command_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_rst),
    .wr_valid (command_busy && !sram_hold),
    .wr_ready (command_fifo_ready),
    .wr_data  (command_beat),
    .rd_clk   (sram_clk),
    .rd_rst   (sram_side_rst),
    .rd_valid (engine_command_valid),
    .rd_ready (engine_command_ready),
    .rd_data  (engine_command_beat)
  );

  // RESPONSE CROSSING
  // The engine sends the words of a hit and then the header, which carries bit 64. The words
  // of a miss read zero.
  logic [64:0] resp_rd_beat;
  logic        resp_rd_valid, resp_rd_ready;

  nf_async_fifo #(.WIDTH(65), .DEPTH_LOG2(7)) resp_fifo (
    .wr_clk   (sram_clk),
    .wr_rst   (sram_side_rst),
    .wr_valid (engine_resp_valid),
    .wr_ready (engine_resp_ready),
    .wr_data  (engine_resp_beat),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .rd_valid (resp_rd_valid),
    .rd_ready (resp_rd_ready),
    .rd_data  (resp_rd_beat)
  );

  logic [2:0]       resp_rd_count;
  logic             resp_full;
  logic             resp_take;
  ct_resp_head_t    resp_head;
  logic [4:0][63:0] resp_words;
  ct_resp_head_t    resp_beat_head;

  assign resp_beat_head = resp_rd_beat[$bits(ct_resp_head_t)-1:0];
  assign resp_rd_ready = restarting || !resp_full;
  assign resp_take     = resp_rd_valid && resp_rd_ready && !restarting;
  assign resp_valid    = resp_full || lost_pending;
  assign resp_fire     = resp_valid && resp_ready;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      resp_rd_count <= '0;
      resp_full     <= 1'b0;
    end else begin
      if (resp_fire) resp_full <= 1'b0;
      if (restarting) begin
        resp_rd_count <= '0;
        resp_full     <= 1'b0;
      end else if (resp_take) begin
        resp_rd_count <= resp_rd_beat[64] ? 3'd0 : resp_rd_count + 1'b1;
        if (resp_rd_beat[64]) resp_full <= 1'b1;
      end
    end
  end

  // The five word registers load one shared 64-bit input, which carries zeros to clear
  // them. A synchronous clear on each register would cost a LUT on every bit.
  logic        resp_clear;
  logic [63:0] resp_word_in;

  assign resp_clear   = restarting || (resp_take && resp_rd_beat[64] && !resp_beat_head.hit);
  assign resp_word_in = resp_rd_beat[63:0] & {64{!resp_clear}};

  always_ff @(posedge core_clk) begin
    if (resp_take && resp_rd_beat[64]) resp_head <= resp_beat_head;
    for (int i = 0; i < 5; i++)
      if (resp_clear || (resp_take && !resp_rd_beat[64] && resp_rd_count == 3'(i)))
        resp_words[i] <= resp_word_in;
  end

  always_comb begin
    resp = '{tag: resp_head.tag, lost: 1'b0, hit: resp_head.hit, held: resp_head.held, way: resp_head.way,
             free: resp_head.free, ecc_double: resp_head.ecc_double, words: resp_words};
    if (lost_pending) begin
      resp.tag        = responded[3:0];
      resp.lost       = 1'b1;
      resp.hit        = 1'b0;
      resp.held       = 1'b0;
      resp.way        = 1'b0;
      resp.free       = '0;
      resp.ecc_double = 1'b0;
    end
  end

  // EVENT COUNTERS
  // Each count moves by at most one a cycle, so its Gray code crosses safely.
  localparam int EVENT_TYPES = 5;

  logic [EVENT_TYPES-1:0][2:0] event_counts;
  logic [EVENT_TYPES-1:0][3:0] event_backlog;
  logic [EVENT_TYPES-1:0][3:0] event_binary, event_gray, event_gray_core;
  logic [EVENT_TYPES-1:0][3:0] event_seen;
  logic [EVENT_TYPES-1:0][3:0] event_core;
  logic [EVENT_TYPES-1:0][1:0] event_inc;

  assign event_counts = {engine_events.inserts, engine_events.insert_fails, engine_events.walks,
                         engine_events.ecc_corrected, engine_events.ecc_double};

  always_ff @(posedge sram_clk or posedge sram_side_rst) begin
    if (sram_side_rst) begin
      event_backlog <= '0;
      event_binary  <= '0;
      event_gray    <= '0;
    end else begin
      for (int e = 0; e < EVENT_TYPES; e++) begin
        logic [3:0] backlog;
        backlog = event_backlog[e] + 4'(event_counts[e]);
        if (backlog != '0) begin
          backlog         = backlog - 1'b1;
          event_binary[e] <= event_binary[e] + 1'b1;
          event_gray[e]   <= (event_binary[e] + 1'b1) ^ ((event_binary[e] + 1'b1) >> 1);
        end
        event_backlog[e] <= backlog;
      end
    end
  end

  nf_sync #(.WIDTH(EVENT_TYPES * 4)) event_sync (
    .clk      (core_clk),
    .rst      (core_rst || sram_rst_core),
    .async_in (event_gray),
    .sync_out (event_gray_core)
  );

  always_comb begin
    for (int e = 0; e < EVENT_TYPES; e++) begin
      event_core[e][3] = event_gray_core[e][3];
      for (int i = 2; i >= 0; i--) event_core[e][i] = event_core[e][i+1] ^ event_gray_core[e][i];
      event_inc[e] = sram_rst_core ? 2'd0 : 2'(event_core[e] - event_seen[e]);
    end
  end

  // The synchronized counts clear at once when the SRAM side resets, so nothing is added
  // until the last-seen copy has followed them.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) event_seen <= '0;
    else          event_seen <= event_core;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      stat_inc <= '0;
    end else begin
      stat_inc.lookups       <= 2'(lookup_fire);
      stat_inc.hits          <= 2'(resp_fire && resp.hit && !resp.lost);
      stat_inc.lost          <= 2'(resp_fire && resp.lost);
      stat_inc.inserts       <= event_inc[4];
      stat_inc.insert_fails  <= event_inc[3];
      stat_inc.walks         <= event_inc[2];
      stat_inc.ecc_corrected <= event_inc[1];
      stat_inc.ecc_double    <= event_inc[0];
    end
  end

  // REGISTERS
  localparam logic [13:0] REG_CTRL   = 14'h0000;
  localparam logic [13:0] REG_STATUS = 14'h0001;
  localparam logic [13:0] REG_KEY0   = 14'h0004;
  localparam logic [13:0] REG_KEY3   = 14'h0007;
  localparam logic [13:0] REG_CMD    = 14'h0008;

  logic host_done_seen;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      reg_ack          <= 1'b0;
      reg_rdata        <= '0;
      sweep_enable_reg <= 1'b1;
      host_key         <= '0;
      host_pending     <= 1'b0;
      host_sent        <= 1'b0;
      host_done_seen   <= 1'b0;
    end else begin
      reg_ack   <= reg_req;
      reg_rdata <= '0;
      if (host_start) begin
        host_pending <= 1'b0;
        host_sent    <= 1'b1;
      end
      if (host_sent && status_core.host_done != host_done_seen) begin
        host_sent      <= 1'b0;
        host_done_seen <= status_core.host_done;
      end
      if (restarting) begin
        host_pending   <= 1'b0;
        host_sent      <= 1'b0;
        host_done_seen <= 1'b0;
      end
      if (reg_req && reg_we) begin
        if (reg_addr == REG_CTRL) sweep_enable_reg <= reg_wdata[0];
        if (reg_addr >= REG_KEY0 && reg_addr <= REG_KEY3) host_key[2'(reg_addr - REG_KEY0)] <= reg_wdata;
        if (reg_addr == REG_CMD && reg_wdata[0] && !restarting) host_pending <= 1'b1;
      end
      if (reg_req && !reg_we) begin
        if (reg_addr == REG_CTRL) reg_rdata <= {31'd0, sweep_enable_reg};
        if (reg_addr == REG_STATUS)
          reg_rdata <= {16'd0, status_core.stale_closes, status_core.walks,
                        status_core.host_found, host_pending || host_sent,
                        status_core.empty, status_core.ready};
        if (reg_addr >= REG_KEY0 && reg_addr <= REG_KEY3) reg_rdata <= host_key[2'(reg_addr - REG_KEY0)];
      end
    end
  end

endmodule
