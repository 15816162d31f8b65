// One Ethernet port: RGMII MAC, its clock-crossing FIFOs, counting events and register window.
module nf_mac_port
  import nf_pkg::REG_AW, nf_pkg::WIN_MAC;
  import nf_pkg::RXS_FCS_BAD, nf_pkg::RXS_RUNT, nf_pkg::RXS_OVERSIZE, nf_pkg::RXS_ABORT;
#(
  parameter logic [2:0] PORT = 3'd0
) (
  input  logic              rgmii_rxc,
  input  logic [3:0]        rgmii_rxd,
  input  logic              rgmii_rx_ctl,
  output logic              rgmii_txc,
  output logic [3:0]        rgmii_txd,
  output logic              rgmii_tx_ctl,

  input  logic              rx_reset,          // asynchronous, resets the receive domain
  input  logic              tx_clk,
  input  logic              tx_rst,
  input  logic              tx_hold,           // core side, tx_rst may assert only while high
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              core_request,      // asynchronous, core_rst may assert only once core_hold is high
  output logic              core_hold,         // receive side, the receive FIFO's write port closed

  output logic              rx_valid,
  input  logic              rx_ready,
  output logic [63:0]       rx_data,
  output logic              rx_sop,
  output logic              rx_eop,
  output logic [2:0]        rx_bytes,
  output logic [3:0]        rx_status,
  output logic              rx_cut,            // with rx_eop, the port closed the frame itself
  input  logic              rx_no_cell,        // pulse, the slice dropped a frame of this port

  input  logic              tx_valid,
  output logic              tx_ready,
  input  logic [63:0]       tx_data,
  input  logic              tx_sop,
  input  logic              tx_eop,
  input  logic [2:0]        tx_bytes,
  /* verilator lint_off UNUSEDSIGNAL */  // only the abort bit of the transmit status is defined
  input  logic [3:0]        tx_status,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              tx_gap_short,

  output logic              link_up,
  output logic              tx_enable,         // CONFIG[1]
  output logic              rx_clock_active,

  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [REG_AW-1:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */  // CONFIG uses the low three bits
  input  logic [31:0]       reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  output logic [15:0][10:0] count_step,        // counter increments by word offset
  output logic              count_read         // a counter read, answered by the slice's bank
);

  localparam int RX_FIFO_LOG2   = 9;
  localparam int TX_FIFO_LOG2   = 5;
  localparam int TX_START_WORDS = 16;
  localparam int CLOCK_TIMEOUT  = 200;         // core cycles, 2 us

  // Window offsets that hold a counter
  function automatic bit counter_offset(input logic [3:0] index);
    return index <= 4'd10 && index != 4'd7;
  endfunction

  // RECEIVE FIFO WORD
  // Data and control fit the 72 bits of two block RAMs. The end word carries the status
  // as a length class, which also marks a frame of one word.
  localparam logic [1:0] LENGTH_NORMAL   = 2'd0;
  localparam logic [1:0] LENGTH_RUNT     = 2'd1;
  localparam logic [1:0] LENGTH_OVERSIZE = 2'd2;
  localparam logic [1:0] LENGTH_SINGLE   = 2'd3;

  function automatic logic [71:0] rx_pack(input logic [63:0] data, input logic sop, input logic eop,
                                          input logic [2:0] bytes, input logic [3:0] status);
    logic [1:0] length_class;
    if (sop)                        length_class = LENGTH_SINGLE;
    else if (status[RXS_OVERSIZE])  length_class = LENGTH_OVERSIZE;
    else if (status[RXS_RUNT])      length_class = LENGTH_RUNT;
    else                            length_class = LENGTH_NORMAL;
    if (eop) return {1'b1, bytes, status[RXS_FCS_BAD], status[RXS_ABORT], length_class, data};
    else     return {1'b0, sop, 6'd0, data};
  endfunction

  // CONFIGURATION
  logic cfg_rx_enable;
  logic cfg_tx_enable;
  logic cfg_link_up;
  logic clock_active;

  assign link_up         = cfg_link_up;
  assign tx_enable       = cfg_tx_enable;
  assign rx_clock_active = clock_active;

  // RECEIVE DOMAIN
  // The reset request is the OR of an asynchronous input and a core register. A glitch on
  // it can only assert the synchronizer early, never release it, so it is not registered.
  /* verilator lint_off SYNCASYNCNET */  // also sampled by the core's status synchronizer
  logic        rx_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic        rx_enable;
  logic [7:0]  gmii_data;
  logic        gmii_dv;
  logic        gmii_er;
  logic        mac_valid;
  logic        mac_ready;
  logic [63:0] mac_data;
  logic        mac_sop;
  logic        mac_eop;
  logic [2:0]  mac_bytes;
  logic [3:0]  mac_status;
  logic        frame_lost;
  /* verilator lint_off UNUSEDSIGNAL */  // lost frames are a frame time apart, never while busy
  logic        lost_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  nf_reset_sync rx_reset_sync (
    .clk     (rgmii_rxc),
    .rst_in  (rx_reset || !clock_active),
    .rst_out (rx_rst)
  );

  nf_sync #(.RESET_VALUE(1'b1)) rx_enable_sync (
    .clk      (rgmii_rxc),
    .rst      (rx_rst),
    .async_in (cfg_rx_enable),
    .sync_out (rx_enable)
  );

  nf_rgmii_rx rgmii_in (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rx_data      (gmii_data),
    .rx_dv        (gmii_dv),
    .rx_er        (gmii_er)
  );

  nf_mac_rx mac_rx (
    .clk         (rgmii_rxc),
    .rst         (rx_rst),
    .enable      (rx_enable),
    .rx_data     (gmii_data),
    .rx_dv       (gmii_dv),
    .rx_er       (gmii_er),
    .word_valid  (mac_valid),
    .word_ready  (mac_ready),
    .word_data   (mac_data),
    .word_sop    (mac_sop),
    .word_eop    (mac_eop),
    .word_bytes  (mac_bytes),
    .word_status (mac_status),
    .frame_lost  (frame_lost)
  );

  // The divider is never reset, so the core still sees the clock while this domain is held.
  /* verilator lint_off PROCASSINIT */  // power-up value of a flop that no reset may touch
  logic [3:0] rx_activity = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rgmii_rxc) rx_activity <= rx_activity + 1'b1;

  // RECEIVE CROSSING
  // The write port closes on core_hold, before a core reset asserts, because the FIFO's own
  // handshake would close it only once the reset has crossed back. The hold is set by the
  // receive reset, so a port whose clock is lost does not hold the core reset back once
  // the loss is seen.
  logic        write_ready;
  logic        fifo_valid;
  logic        fifo_ready;
  logic [71:0] fifo_word;
  logic        lost_core;

  nf_sync #(.RESET_VALUE(1'b1)) core_hold_stage (
    .clk      (rgmii_rxc),
    .rst      (rx_rst),
    .async_in (core_request),
    .sync_out (core_hold)
  );

  assign mac_ready = write_ready && !core_hold;

  nf_async_fifo #(
    .WIDTH           (72),
    .DEPTH_LOG2      (RX_FIFO_LOG2),
    .REGISTERED_FULL (1'b1)
  ) rx_fifo (
    .wr_clk   (rgmii_rxc),
    .wr_rst   (rx_rst),
    .wr_valid (mac_valid && !core_hold),
    .wr_ready (write_ready),
    .wr_data  (rx_pack(mac_data, mac_sop, mac_eop, mac_bytes, mac_status)),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .rd_valid (fifo_valid),
    .rd_ready (fifo_ready),
    .rd_data  (fifo_word)
  );

  nf_pulse_sync lost_sync (
    .src_clk   (rgmii_rxc),
    .src_rst   (rx_rst),
    .src_pulse (frame_lost),
    .src_busy  (lost_busy),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .dst_pulse (lost_core)
  );

  // CLOCK ACTIVITY
  logic       activity_sync;
  logic       activity_last;
  logic [7:0] idle_cycles;
  logic       rx_in_reset;

  nf_sync activity_stage (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (rx_activity[3]),
    .sync_out (activity_sync)
  );

  nf_sync rx_reset_stage (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (rx_rst),
    .sync_out (rx_in_reset)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      activity_last <= 1'b0;
      idle_cycles   <= '0;
      clock_active  <= 1'b1;
    end else begin
      activity_last <= activity_sync;
      if (activity_sync != activity_last) begin
        idle_cycles  <= '0;
        clock_active <= 1'b1;
      end else if (idle_cycles == 8'(CLOCK_TIMEOUT - 1)) begin
        clock_active <= 1'b0;
      end else begin
        idle_cycles <= idle_cycles + 1'b1;
      end
    end
  end

  // RECEIVE STAGING
  // A register between the FIFO and the slice keeps the block RAM's slow output off the
  // stream and counter paths.
  typedef struct packed {
    logic [63:0] data;
    logic        sop;
    logic        eop;
    logic [2:0]  bytes;
    logic [3:0]  status;
  } staged_t;

  staged_t    fifo_unpacked;
  staged_t    head;
  logic       head_valid;
  logic       head_take;
  logic [1:0] fifo_class;
  logic [7:0] fifo_keep;
  logic [7:0] head_keep;                         // bytes of the head word that are frame data

  assign fifo_class          = fifo_word[65:64];
  assign fifo_unpacked.data  = fifo_word[63:0];
  assign fifo_unpacked.eop   = fifo_word[71];
  assign fifo_unpacked.sop   = fifo_word[71] ? fifo_class == LENGTH_SINGLE : fifo_word[70];
  assign fifo_unpacked.bytes = fifo_word[71] ? fifo_word[70:68] : 3'd0;

  always_comb begin
    fifo_unpacked.status = '0;
    if (fifo_word[71]) begin
      fifo_unpacked.status[RXS_FCS_BAD]  = fifo_word[67];
      fifo_unpacked.status[RXS_ABORT]    = fifo_word[66];
      fifo_unpacked.status[RXS_OVERSIZE] = fifo_class == LENGTH_OVERSIZE;
      fifo_unpacked.status[RXS_RUNT]     = fifo_class == LENGTH_RUNT ||
                                           (fifo_class == LENGTH_SINGLE && !fifo_word[66]);
    end
  end

  // The receive MAC leaves the unused bytes of end words and abort words as they are. They
  // are zeroed at the output, in the gate that also zeroes the port's own abort word.
  always_comb begin
    for (int i = 0; i < 8; i++)
      fifo_keep[i] = !fifo_unpacked.eop ||
                     (!fifo_unpacked.status[RXS_ABORT] &&
                      (fifo_unpacked.bytes == '0 || 3'(i) < fifo_unpacked.bytes));
  end

  assign fifo_ready = !head_valid || head_take;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      head_valid <= 1'b0;
      head       <= '0;
      head_keep  <= '0;
    end else if (fifo_ready) begin
      head_valid <= fifo_valid;
      if (fifo_valid) begin
        head      <= fifo_unpacked;
        head_keep <= fifo_keep;
      end
    end
  end

  // RECEIVE STREAM
  // Words outside a frame that carry no start are tails of frames cut by a flush and are
  // dropped. A frame cut by a receive reset, a lost clock or a new start is closed here
  // with an abort word.
  logic in_frame;
  logic closing;
  logic close_now;

  assign close_now  = closing || (in_frame && (rx_in_reset || !clock_active || (head_valid && head.sop)));

  always_comb begin
    rx_valid  = 1'b0;
    rx_data   = '0;
    rx_sop    = 1'b0;
    rx_eop    = 1'b0;
    rx_bytes  = '0;
    rx_status = '0;
    rx_cut    = 1'b0;
    head_take = 1'b0;

    if (close_now) begin
      rx_valid             = 1'b1;
      rx_eop               = 1'b1;
      rx_bytes             = 3'd1;
      rx_status[RXS_ABORT] = 1'b1;
      rx_cut               = 1'b1;
    end else if (head_valid && !in_frame && !head.sop) begin
      head_take = 1'b1;
    end else begin
      rx_valid  = head_valid;
      for (int i = 0; i < 8; i++) rx_data[8*i +: 8] = head.data[8*i +: 8] & {8{head_keep[i]}};
      rx_sop    = head.sop;
      rx_eop    = head.eop;
      rx_bytes  = head.bytes;
      rx_status = head.status;
      head_take = head_valid && rx_ready;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      in_frame <= 1'b0;
      closing  <= 1'b0;
    end else if (close_now) begin
      closing <= !rx_ready;
      if (rx_ready) in_frame <= 1'b0;
    end else if (rx_valid && rx_ready) begin
      in_frame <= !rx_eop;
    end
  end

  // TRANSMIT PATH
  // The FIFO holds 32 words, and a frame starts only when its last word is in it or 16 of its
  // words are, which gives the egress 16 words of wire time to catch up before an underrun.
  logic        tx_take;
  logic        tx_fifo_ready;
  logic        tx_on;
  logic        gap_short;
  logic        txq_valid;
  logic        txq_ready;
  logic [69:0] txq_word;
  logic        txq_frame_ready;
  logic [7:0]  txd_byte;
  logic        txd_en;
  logic [5:0]  started_gray;
  logic [5:0]  finished_gray;

  // The FIFO writes the port's own transfers, the ones the counters count, so the two agree
  // even while a testbench forces tx_ready, which reaches no signal inside the FIFO. The port
  // closes on the hold, before the transmit reset asserts, because the FIFO's own handshake
  // would close it only once the reset has crossed back.
  assign tx_ready = tx_fifo_ready && !tx_hold;
  assign tx_take  = tx_valid && tx_ready;

  nf_mac_tx_fifo #(
    .WIDTH       (70),
    .END_BIT     (65),
    .DEPTH_LOG2  (TX_FIFO_LOG2),
    .START_WORDS (TX_START_WORDS)
  ) tx_fifo (
    .wr_clk         (core_clk),
    .wr_rst         (core_rst),
    .wr_valid       (tx_take),
    .wr_ready       (tx_fifo_ready),
    .wr_data        ({tx_status[0], tx_bytes, tx_eop, tx_sop, tx_data}),
    .rd_clk         (tx_clk),
    .rd_rst         (tx_rst),
    .rd_valid       (txq_valid),
    .rd_ready       (txq_ready),
    .rd_data        (txq_word),
    .rd_frame_ready (txq_frame_ready)
  );

  nf_sync #(.WIDTH(2), .RESET_VALUE(2'b01)) tx_level_sync (
    .clk      (tx_clk),
    .rst      (tx_rst),
    .async_in ({tx_gap_short, cfg_tx_enable}),
    .sync_out ({gap_short, tx_on})
  );

  nf_mac_tx mac_tx (
    .clk           (tx_clk),
    .rst           (tx_rst),
    .enable        (tx_on),
    .gap_short     (gap_short),
    .word_valid    (txq_valid),
    .word_ready    (txq_ready),
    .word_data     (txq_word[63:0]),
    .word_sop      (txq_word[64]),
    .word_eop      (txq_word[65]),
    .word_bytes    (txq_word[68:66]),
    .word_abort    (txq_word[69]),
    .frame_ready   (txq_frame_ready),
    .tx_data       (txd_byte),
    .tx_en         (txd_en),
    .started_gray  (started_gray),
    .finished_gray (finished_gray)
  );

  nf_rgmii_tx rgmii_out (
    .tx_clk       (tx_clk),
    .tx_data      (txd_byte),
    .tx_en        (txd_en),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl)
  );

  // FRAMES CUT BY A TRANSMIT RESET
  // Every frame whose start the port took and that the transmitter has not finished is lost
  // to a transmit reset. The count is taken in the fourth cycle of the hold, when the
  // transmitter's counts have been frozen by the reset and have crossed. The port has been
  // closed since the hold rose, so no abort end is counted in the same cycle. Frames taken
  // before a core reset are left out: the flush after it drops those still in the FIFO, and
  // a frame still in the transmitter then (stale) is not counted when a transmit reset cuts
  // it.
  logic [5:0] started_sync, finished_sync;
  logic [5:0] started_count, finished_count;
  logic [5:0] opened;                            // frames whose start word the port took
  logic [5:0] stale_started;
  logic       stale;
  logic       core_flush;                        // the FIFO's flush after a core reset
  logic [2:0] hold_cycles;
  logic       cut_event;
  logic [5:0] cut_frames;

  nf_sync #(.WIDTH(12)) frame_count_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in ({started_gray, finished_gray}),
    .sync_out ({started_sync, finished_sync})
  );

  assign started_count  = 6'(nf_pkg::gray_to_binary(32'(started_sync)));
  assign finished_count = 6'(nf_pkg::gray_to_binary(32'(finished_sync)));

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      opened        <= '0;
      stale_started <= '0;
      stale         <= 1'b0;
      core_flush    <= 1'b1;
      hold_cycles   <= '0;
      cut_event     <= 1'b0;
      cut_frames    <= '0;
    end else begin
      cut_event <= 1'b0;

      if (!tx_hold)                    hold_cycles <= '0;
      else if (hold_cycles != 3'd4)    hold_cycles <= hold_cycles + 1'b1;

      if (core_flush) begin
        core_flush    <= !tx_fifo_ready;
        opened        <= started_count;
        stale_started <= started_count;
        stale         <= started_count != finished_count;
      end else if (tx_hold && hold_cycles == 3'd3) begin
        cut_event  <= 1'b1;
        cut_frames <= opened - finished_count - 6'(stale && finished_count != stale_started);
        opened     <= started_count;
        stale      <= 1'b0;
      end else begin
        if (tx_take && tx_sop)                 opened <= opened + 1'b1;
        if (finished_count == stale_started)   stale  <= 1'b0;
      end
    end
  end

  // COUNTERS
  // The counting events are registered, to keep the stream handshakes out of the carry
  // chains of the slice's counter bank. The counters trail the streams by one cycle.
  logic        rx_take;
  logic [7:0]  tx_words;                         // whole words of the frame before this one
  logic [7:0]  tx_words_before;
  logic [10:0] tx_total;

  logic        rx_word_event;
  logic [3:0]  rx_word_bytes;
  logic        rx_end_event;
  logic [3:0]  rx_end_status;
  logic        tx_end_event;
  logic [10:0] tx_end_total;
  logic        tx_end_abort;

  assign rx_take = rx_valid && rx_ready;

  // TX_BYTES counts each frame as sent, padded to 60 bytes.
  assign tx_words_before = tx_sop ? 8'd0 : tx_words;

  always_comb begin
    tx_total = {tx_words_before + 8'(tx_bytes == '0), tx_bytes};
    if (tx_total < 11'd60) tx_total = 11'd60;
  end

  // Events
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      rx_word_event <= 1'b0;
      rx_word_bytes <= '0;
      rx_end_event  <= 1'b0;
      rx_end_status <= '0;
      tx_end_event  <= 1'b0;
      tx_end_total  <= '0;
      tx_end_abort  <= 1'b0;
      tx_words      <= '0;
    end else begin
      rx_word_event <= rx_take;
      rx_word_bytes <= (rx_eop && rx_bytes != '0) ? 4'(rx_bytes) : 4'd8;
      rx_end_event  <= rx_take && rx_eop;
      rx_end_status <= rx_status;
      tx_end_event  <= tx_take && tx_eop;
      tx_end_total  <= (tx_take && tx_eop) ? tx_total : 11'd0;
      tx_end_abort  <= tx_take && tx_eop && tx_status[0];
      if (tx_take) tx_words <= tx_words_before + 1'b1;
    end
  end

  // Steps
  always_comb begin
    count_step     = '0;
    count_step[0]  = 11'(rx_end_event);
    count_step[1]  = rx_word_event ? 11'(rx_word_bytes) : 11'd0;
    count_step[2]  = 11'(rx_end_event && rx_end_status[RXS_FCS_BAD]);
    count_step[3]  = 11'(rx_end_event && rx_end_status[RXS_RUNT]);
    count_step[4]  = 11'(rx_end_event && rx_end_status[RXS_OVERSIZE]);
    count_step[5]  = 11'(rx_end_event && rx_end_status[RXS_ABORT]) + 11'(lost_core);
    count_step[6]  = 11'(rx_no_cell);
    count_step[8]  = 11'(tx_end_event);
    count_step[9]  = tx_end_total;
    count_step[10] = cut_event ? 11'(cut_frames) : 11'(tx_end_abort);
  end

  // REGISTER WINDOW
  // Counter reads wait for the bank's answer. Every other access is answered here.
  logic       reg_hit;
  logic [3:0] reg_index;
  logic       reg_known;

  assign reg_hit    = reg_req && reg_addr[REG_AW-1 -: 5] == WIN_MAC && reg_addr[16:14] == PORT;
  assign reg_index  = reg_addr[3:0];
  assign reg_known  = reg_addr[13:4] == '0;
  assign count_read = reg_hit && reg_known && !reg_we && counter_offset(reg_index);

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
      cfg_rx_enable <= 1'b1;
      cfg_tx_enable <= 1'b1;
      cfg_link_up   <= 1'b1;
    end else begin
      reg_ack   <= reg_hit && !count_read;
      reg_rdata <= '0;
      if (reg_hit && reg_known) begin
        case (reg_index)
          4'd12: reg_rdata <= {29'd0, cfg_link_up, cfg_tx_enable, cfg_rx_enable};
          4'd13: reg_rdata <= {30'd0, rx_in_reset, clock_active};
          default: reg_rdata <= '0;
        endcase
        if (reg_we && reg_index == 4'd12) begin
          cfg_rx_enable <= reg_wdata[0];
          cfg_tx_enable <= reg_wdata[1];
          cfg_link_up   <= reg_wdata[2];
        end
      end
    end
  end

endmodule
