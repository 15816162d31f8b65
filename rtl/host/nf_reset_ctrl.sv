// Reset controller: power-up order, per-domain causes, the bridge's reset command, on wd_clk.
module nf_reset_ctrl (
  input  logic        clk,                // wd_clk
  output logic        wd_rst,

  input  logic        core_pll_locked,    // asynchronous
  input  logic        tx_pll_locked,      // asynchronous
  input  logic        core_alive,
  input  logic        tx_alive,
  input  logic        host_heartbeat,     // asynchronous toggle
  input  logic [7:0]  rx_clock_active,    // asynchronous, from the core
  input  logic [12:0] domain_flushed,     // asynchronous, every neighbour of the domain flushed

  input  logic        cmd_toggle,         // held bundle from the bridge
  input  logic [12:0] cmd_mask,
  output logic        cmd_ack,

  output logic [12:0] reset_request,      // asynchronous, [7:0] rx, 8 tx, 9 and 10 SRAM, 11 core, 12 host

  input  logic        core_clk,
  input  logic        host_clk,
  input  logic        tx_clk,
  input  logic        sram_clk,
  output logic        core_rst,
  output logic        host_rst,
  output logic        tx_rst,
  output logic        tx_hold,            // core side, the transmit FIFOs' write ports closed
  output logic [1:0]  sram_rst,
  output logic [1:0]  sram_hold,          // core side, the engine FIFOs' write ports closed
  output logic        host_hold,          // core side, the exception FIFO's write port closed
  output logic        core_hold,          // host side, the injection FIFO's write port closed
  input  logic [7:0]  rx_core_hold        // receive side of each port, its FIFO's write port closed
);

  localparam int TX     = 8;
  localparam int SRAM_A = 9;
  localparam int SRAM_B = 10;
  localparam int CORE   = 11;
  localparam int HOST   = 12;

  // POWER-UP
  // The count starts from its configuration value, because nothing else can reset it.
  /* verilator lint_off PROCASSINIT */  // configuration values of the power-up count
  logic [4:0] power_count = '0;
  logic       power_rst = 1'b1;
  logic       ack = 1'b0;
  logic [12:0] request = '1;
  logic [HOST:TX] request_seen = '1;
  logic [HOST:TX] overdue = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!power_count[4]) power_count <= power_count + 1'b1;
    power_rst <= !power_count[4];
  end

  assign wd_rst = power_rst;

  // SYNCHRONIZERS
  logic [1:0]  locked;
  logic [7:0]  rx_active;
  logic [12:0] flushed;
  logic        toggle_sync;
  logic        host_alive;

  nf_sync #(.WIDTH(23)) level_stage (
    .clk      (clk),
    .rst      (power_rst),
    .async_in ({domain_flushed, rx_clock_active, tx_pll_locked, core_pll_locked}),
    .sync_out ({flushed, rx_active, locked})
  );

  nf_sync toggle_stage (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (cmd_toggle),
    .sync_out (toggle_sync)
  );

  nf_clock_monitor host_monitor (
    .clk       (clk),
    .rst       (power_rst),
    .heartbeat (host_heartbeat),
    .alive     (host_alive)
  );

  // CAUSES
  logic        armed;
  logic        core_clock_ok;
  logic        tx_clock_ok;
  logic [12:0] clock_cause;
  logic [12:0] command_cause;

  always_ff @(posedge clk or posedge power_rst) begin
    if (power_rst)     armed <= 1'b0;
    else if (&locked)  armed <= 1'b1;
  end

  assign core_clock_ok = locked[0] && core_alive;
  assign tx_clock_ok   = locked[1] && tx_alive;

  assign clock_cause[7:0]    = ~rx_active;
  assign clock_cause[TX]     = !tx_clock_ok;
  assign clock_cause[SRAM_A] = !core_clock_ok;
  assign clock_cause[SRAM_B] = !core_clock_ok;
  assign clock_cause[CORE]   = !core_clock_ok;
  assign clock_cause[HOST]   = !host_alive;

  // The core leaves reset first, and only after both PLLs have locked once. Every other
  // domain waits for the core.
  logic [12:0] release_gate;
  always_comb begin
    release_gate       = {13{!reset_request[CORE]}};
    release_gate[CORE] = armed;
  end

  // DOMAIN RESETS
  // A shared count marks every 16th cycle, and a domain's request falls once its cause
  // has been absent across two marks, that is for 16 to 32 cycles, so the 13 domains need
  // only a 2-bit count each.
  logic [3:0]       period;
  logic             mark;
  logic [12:0][1:0] quiet;
  logic [12:0]      cause;
  logic [12:0]      release_now;

  assign cause       = clock_cause | command_cause;
  assign mark        = period == 4'd15;

  always_comb begin
    for (int d = 0; d < 13; d++) release_now[d] = !cause[d] && quiet[d][1] && flushed[d] && release_gate[d];
  end

  // A request is overdue once it has been up for two cycles, and it stops being overdue at
  // the edge that drops it, so a request raised again at the next edge never finds it set.
  always_ff @(posedge clk or posedge power_rst) begin
    if (power_rst) begin
      period       <= '0;
      quiet        <= '0;
      request      <= '1;
      request_seen <= '1;
      overdue      <= '1;
    end else begin
      period       <= period + 1'b1;
      request_seen <= request[HOST:TX];
      overdue      <= request[HOST:TX] & request_seen & ~release_now[HOST:TX];
      for (int d = 0; d < 13; d++) begin
        if (cause[d])                    quiet[d] <= '0;
        else if (mark && !quiet[d][1])   quiet[d] <= quiet[d] + 1'b1;

        if (cause[d])            request[d] <= 1'b1;
        else if (release_now[d]) request[d] <= 1'b0;
      end
    end
  end

  // RESET COMMAND
  // The command asserts its domains for one cycle, and the quiet count then holds them for
  // the minimum time. The answer waits until each domain is released or is held only by a
  // missing clock, so a port without a PHY clock cannot hang the bridge.
  typedef enum logic [1:0] {CMD_IDLE, CMD_ASSERT, CMD_WAIT} command_state_t;
  command_state_t command_state;
  logic [12:0]    mask;

  always_ff @(posedge clk or posedge power_rst) begin
    if (power_rst) begin
      command_state <= CMD_IDLE;
      mask          <= '0;
      command_cause <= '0;
    end else begin
      command_cause <= '0;
      unique case (command_state)
        CMD_IDLE: if (toggle_sync != ack) begin
          mask          <= cmd_mask;
          command_cause <= cmd_mask;
          command_state <= CMD_ASSERT;
        end
        CMD_ASSERT: command_state <= CMD_WAIT;
        CMD_WAIT: if ((mask & reset_request & ~clock_cause) == '0) command_state <= CMD_IDLE;
        default: command_state <= CMD_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (command_state == CMD_WAIT && (mask & reset_request & ~clock_cause) == '0) ack <= toggle_sync;
  end

  assign cmd_ack = ack;

  assign reset_request = request;

  // DOMAIN SYNCHRONIZERS
  // Each reset asserts only after every neighbour that writes into the domain has closed its
  // ports to it, so no FIFO takes a transfer while its read side is in reset. The core waits
  // for the bridge and the eight receive sides, whose holds are formed in the ports.
  nf_reset_ordered core_order (
    .near_clk    (host_clk),
    .near_rst    (host_rst),
    .far_clk     (core_clk),
    .request     (reset_request[CORE]),
    .other_holds (&rx_core_hold),
    .overdue     (overdue[CORE]),
    .near_hold   (core_hold),
    .far_rst     (core_rst)
  );

  // The core's hold for the host reset is not set by the core reset, because the core reset
  // waits on the bridge's hold, which the host reset sets, and the two asynchronous sets
  // would close a loop. A stopped core clock then holds the host reset back for two wd_clk
  // cycles at most.
  nf_reset_ordered host_order (
    .near_clk    (core_clk),
    .near_rst    (1'b0),
    .far_clk     (host_clk),
    .request     (reset_request[HOST]),
    .other_holds (1'b1),
    .overdue     (overdue[HOST]),
    .near_hold   (host_hold),
    .far_rst     (host_rst)
  );

  nf_reset_ordered tx_order (
    .near_clk    (core_clk),
    .near_rst    (core_rst),
    .far_clk     (tx_clk),
    .request     (reset_request[TX]),
    .other_holds (1'b1),
    .overdue     (overdue[TX]),
    .near_hold   (tx_hold),
    .far_rst     (tx_rst)
  );

  nf_reset_ordered sram_a_order (
    .near_clk    (core_clk),
    .near_rst    (core_rst),
    .far_clk     (sram_clk),
    .request     (reset_request[SRAM_A]),
    .other_holds (1'b1),
    .overdue     (overdue[SRAM_A]),
    .near_hold   (sram_hold[0]),
    .far_rst     (sram_rst[0])
  );

  nf_reset_ordered sram_b_order (
    .near_clk    (core_clk),
    .near_rst    (core_rst),
    .far_clk     (sram_clk),
    .request     (reset_request[SRAM_B]),
    .other_holds (1'b1),
    .overdue     (overdue[SRAM_B]),
    .near_hold   (sram_hold[1]),
    .far_rst     (sram_rst[1])
  );

endmodule
