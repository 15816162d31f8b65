// USB FIFO bridge: byte protocol, register requests, exception and injected frames.
module nf_bridge
  import nf_pkg::REG_AW, nf_pkg::RXS_ABORT;
(
  /* verilator lint_off SYNCASYNCNET */  // each reset is also sampled as a level by the far side
  input  logic                   host_clk,
  input  logic                   host_rst,
  input  logic                   core_clk,
  input  logic                   core_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                   host_hold,      // core_clk, the exception FIFO's write port closed
  input  logic                   core_hold,      // host_clk, the injection FIFO's write port closed

  // USB FIFO pins, host_clk
  inout  wire  [7:0]             usb_d,
  input  logic                   usb_rxf_n,
  input  logic                   usb_txe_n,
  output logic                   usb_rd_n,
  output logic                   usb_wr_n,
  output logic                   usb_oe_n,
  output logic                   usb_siwu_n,
  output logic                   link_strobe,

  // register bus master, core_clk
  output logic                   bus_req,
  output logic                   bus_we,
  output logic [REG_AW-1:0]      bus_addr,
  output logic [31:0]            bus_wdata,
  input  logic                   bus_ack,
  input  logic [31:0]            bus_rdata,

  // bridge register window, core_clk
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [REG_AW-1:0]      reg_addr,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // reset command, held bundle to wd_clk
  output logic                   reset_toggle,
  output logic [12:0]            reset_mask,
  input  logic                   reset_ack,

  // exception frames per slice, core_clk
  input  logic [1:0]             exc_valid,
  output logic [1:0]             exc_ready,
  input  logic [1:0][63:0]       exc_data,
  input  logic [1:0]             exc_sop,
  input  logic [1:0]             exc_eop,
  input  logic [1:0][2:0]        exc_bytes,
  input  logic [1:0][2:0]        exc_port,
  input  logic [1:0]             exc_code,
  input  logic [1:0]             exc_abort,

  // injected frames, core_clk
  output logic [1:0]             inj_valid,
  input  logic [1:0]             inj_ready,
  output logic [63:0]            inj_data,
  output logic                   inj_sop,
  output logic                   inj_eop,
  output logic [2:0]             inj_bytes,
  output logic [3:0]             inj_status,
  output logic [2:0]             inj_port,
  input  logic [1:0]             inj_done,
  input  logic [1:0]             inj_refused
);

  localparam logic [7:0]  CMD_WRITE  = 8'h01;
  localparam logic [7:0]  CMD_READ   = 8'h02;
  localparam logic [7:0]  CMD_INJECT = 8'h03;
  localparam logic [7:0]  CMD_RESET  = 8'h04;
  localparam logic [7:0]  MSG_EXCEPTION = 8'h90;
  localparam logic [7:0]  ANS_REFUSED   = 8'hC3;
  localparam logic [15:0] MAX_FRAME     = 16'd1518;

  // HOST DOMAIN

  logic       rx_enable;
  logic       rx_valid;
  logic       rx_ready;
  logic [7:0] rx_data;
  logic       tx_valid;
  logic       tx_ready;
  logic [7:0] tx_data;
  logic       tx_end;
  logic       tx_idle;

  nf_usb_port usb_port (
    .clk         (host_clk),
    .rst         (host_rst),
    .usb_d       (usb_d),
    .usb_rxf_n   (usb_rxf_n),
    .usb_txe_n   (usb_txe_n),
    .usb_rd_n    (usb_rd_n),
    .usb_wr_n    (usb_wr_n),
    .usb_oe_n    (usb_oe_n),
    .usb_siwu_n  (usb_siwu_n),
    .link_strobe (link_strobe),
    .rx_enable   (rx_enable),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_data     (rx_data),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_data     (tx_data),
    .tx_end      (tx_end),
    .tx_idle     (tx_idle)
  );

  // CROSSINGS INTO THE HOST DOMAIN
  // Toggles and held bundles that keep working through a host reset are never reset.
  /* verilator lint_off PROCASSINIT */  // toggles that no reset may touch
  logic        reg_toggle = 1'b0;
  logic        rst_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        reg_ack_sync;
  logic        rst_ack_sync;
  logic        core_in_reset;
  logic        inj_ok_pulse;
  logic        inj_refused_pulse;

  logic        reg_done;                // core side, declared here for the synchronizer
  logic [31:0] reg_answer;

  nf_sync #(.WIDTH(2)) host_toggle_stage (
    .clk      (host_clk),
    .rst      (1'b0),
    .async_in ({reset_ack, reg_done}),
    .sync_out ({rst_ack_sync, reg_ack_sync})
  );

  nf_sync #(.RESET_VALUE(1'b1)) core_reset_stage (
    .clk      (host_clk),
    .rst      (host_rst),
    .async_in (core_rst),
    .sync_out (core_in_reset)
  );

  // INJECTION FIFO, WRITE SIDE
  // Entries are 36 bits: a header with the port, then the frame four bytes to an entry,
  // [34] marking the last and [33:32] its byte count less one.
  logic        inj_wr_valid;
  logic        inj_wr_ready;
  logic        inj_fifo_ready;
  logic [35:0] inj_wr_data;
  logic        inj_rd_valid;
  logic        inj_rd_ready;
  logic [35:0] inj_rd_data;

  // The port closes on the hold, before a core reset asserts, because the FIFO's own
  // handshake would close it only once the reset has crossed back.
  assign inj_wr_ready = inj_fifo_ready && !core_hold;

  nf_async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) inject_fifo (
    .wr_clk   (host_clk),
    .wr_rst   (host_rst),
    .wr_valid (inj_wr_valid && !core_hold),
    .wr_ready (inj_fifo_ready),
    .wr_data  (inj_wr_data),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .rd_valid (inj_rd_valid),
    .rd_ready (inj_rd_ready),
    .rd_data  (inj_rd_data)
  );

  // EXCEPTION FIFO
  // Both slices share one FIFO, whose write side runs on core_clk. A slice that shows a
  // first word is given the FIFO from the next cycle until its last word has been taken,
  // and the slices take turns when both wait. A word of a slice without the FIFO that is
  // not a first word is taken and dropped, as the FIFO itself does outside a frame. The
  // FIFO is offered nothing while host_hold is up, so it takes no word once a host reset is
  // about to assert.
  logic [1:0]  writer;                  // one-hot, the slice that owns the write side
  logic        writer_turn;
  logic        writer_slice;
  logic        fifo_ready;
  logic        exc_rd_valid;
  logic        exc_rd_ready;
  /* verilator lint_off UNUSEDSIGNAL */  // entry bits [34:32] are always zero
  logic [35:0] exc_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        exc_rd_hold;
  logic        exc_pending;

  assign writer_slice = writer[1];

  always_comb begin
    for (int k = 0; k < 2; k++) exc_ready[k] = writer[k] ? fifo_ready : exc_valid[k] && !exc_sop[k];
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      writer      <= '0;
      writer_turn <= 1'b0;
    end else if (writer == '0) begin
      if (exc_valid[writer_turn] && exc_sop[writer_turn])        writer[writer_turn]  <= 1'b1;
      else if (exc_valid[!writer_turn] && exc_sop[!writer_turn]) writer[!writer_turn] <= 1'b1;
    end else if (exc_valid[writer_slice] && fifo_ready && exc_eop[writer_slice]) begin
      writer      <= '0;
      writer_turn <= !writer_slice;
    end
  end

  nf_exc_fifo exception_fifo (
    .wr_clk     (core_clk),
    .wr_rst     (core_rst),
    .wr_valid   ((exc_valid & writer) != '0 && !host_hold),
    .wr_ready   (fifo_ready),
    .wr_data    (exc_data[writer_slice]),
    .wr_sop     (exc_sop[writer_slice]),
    .wr_eop     (exc_eop[writer_slice]),
    .wr_bytes   (exc_bytes[writer_slice]),
    .wr_port    (exc_port[writer_slice]),
    .wr_code    (exc_code[writer_slice]),
    .wr_abort   (exc_abort[writer_slice]),
    .rd_clk     (host_clk),
    .rd_rst     (host_rst),
    .rd_valid   (exc_rd_valid),
    .rd_ready   (exc_rd_ready),
    .rd_data    (exc_rd_data),
    .rd_hold    (exc_rd_hold),
    .rd_pending (exc_pending)
  );

  // LINK OWNER
  typedef enum logic [1:0] {OWNER_NONE, OWNER_ANSWER, OWNER_EXCEPTION} owner_t;
  owner_t      owner;

  // COMMAND DECODER
  typedef enum logic [3:0] {
    H_IDLE, H_ARGS, H_REG_START, H_REG_WAIT, H_INJECT, H_INJECT_RESULT, H_RESET_START,
    H_RESET_WAIT, H_ANSWER
  } host_state_t;

  host_state_t state;
  logic [7:0]  command;
  logic [2:0]  args_count;
  logic [2:0]  args_final;
  /* verilator lint_off UNUSEDSIGNAL */  // address bits [1:0] are ignored
  logic [23:0] arg_address;             // argument bytes 0 to 2
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] arg_data;                // argument bytes 3 to 6
  logic        args_done;
  logic [7:0]  answer_code;
  logic        answer_head;
  logic [2:0]  answer_left;
  logic        answer_granted;
  logic [7:0]  errors;
  logic        reg_send;
  logic        rst_send;
  logic        reg_we_held;

  logic [15:0] inject_left;
  logic        inject_header;
  logic        inject_refused;
  logic        inject_core_lost;
  logic [1:0]  inject_fill;
  logic [23:0] inject_word;
  logic [2:0]  inject_port;

  logic        pop;
  logic        answer_accept;

  assign rx_enable = state == H_IDLE || state == H_ARGS || (state == H_INJECT && !inject_header);
  assign rx_ready  = pop;
  assign pop       = rx_valid && rx_enable && !(state == H_IDLE && rst_toggle != rst_ack_sync);

  function automatic logic [2:0] argument_count(input logic [7:0] code);
    unique case (code)
      CMD_WRITE:  return 3'd7;
      CMD_READ:   return 3'd3;
      CMD_INJECT: return 3'd3;
      CMD_RESET:  return 3'd2;
      default:    return 3'd0;
    endcase
  endfunction

  logic [7:0]  inject_port_arg;
  logic [15:0] inject_length_arg;
  logic [12:0] reset_mask_arg;
  logic        inject_last;
  logic        inject_write_data;

  // Every argument byte has a place of its own, so the address and data need no shifting
  // and serve as the register bundle. The last byte is taken straight from the buffer.
  assign args_done         = state == H_ARGS && pop && args_count == args_final;
  assign inject_port_arg   = arg_address[23:16];
  assign inject_length_arg = {arg_address[15:8], rx_data};
  assign reset_mask_arg    = {arg_address[20:16], rx_data};
  assign inject_last       = inject_left == 16'd1;
  assign inject_write_data = state == H_INJECT && pop && (inject_fill == 2'd3 || inject_last);

  always_comb begin
    inj_wr_valid = 1'b0;
    inj_wr_data  = '0;
    if (state == H_INJECT && !inject_refused && !inject_core_lost) begin
      if (inject_header) begin
        inj_wr_valid = 1'b1;
        inj_wr_data  = {1'b1, 32'd0, inject_port};
      end else if (inject_write_data) begin
        inj_wr_valid = 1'b1;
        inj_wr_data  = {1'b0, inject_last, inject_fill, pack_word(inject_word, rx_data, inject_fill)};
      end
    end
  end

  // Bytes go out lowest address first, so byte i of an entry sits in bits [8i+7:8i].
  function automatic logic [31:0] pack_word(input logic [23:0] earlier, input logic [7:0] last_byte,
                                            input logic [1:0] fill);
    unique case (fill)
      2'd0:    return {24'd0, last_byte};
      2'd1:    return {16'd0, last_byte, earlier[7:0]};
      2'd2:    return {8'd0, last_byte, earlier[15:0]};
      default: return {last_byte, earlier};
    endcase
  endfunction

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      state            <= H_IDLE;
      command          <= '0;
      args_count       <= '0;
      args_final       <= '0;
      answer_code      <= '0;
      answer_head      <= 1'b1;
      answer_left      <= '0;
      errors           <= '0;
      reg_send         <= 1'b0;
      rst_send         <= 1'b0;
      inject_left      <= '0;
      inject_header    <= 1'b0;
      inject_refused   <= 1'b0;
      inject_core_lost <= 1'b0;
      inject_fill      <= '0;
      inject_word      <= '0;
      inject_port      <= '0;
    end else begin
      reg_send <= 1'b0;
      rst_send <= 1'b0;
      if (state != H_ANSWER) answer_head <= 1'b1;

      unique case (state)
        H_IDLE: begin
          if (rst_toggle != rst_ack_sync) begin
            state <= H_RESET_WAIT;
          end else if (pop) begin
            command    <= rx_data;
            args_count <= '0;
            args_final <= argument_count(rx_data) - 1'b1;
            if (argument_count(rx_data) != 3'd0) state  <= H_ARGS;
            else if (errors != 8'hFF)            errors <= errors + 1'b1;
          end
        end

        H_ARGS: if (pop) begin
          args_count <= args_count + 1'b1;
          if (args_done) begin
            unique case (command)
              CMD_WRITE, CMD_READ: state <= H_REG_START;
              CMD_INJECT: begin
                inject_port      <= inject_port_arg[2:0];
                inject_left      <= inject_length_arg;
                inject_header    <= 1'b1;
                inject_fill      <= '0;
                inject_core_lost <= 1'b0;
                inject_refused   <= inject_length_arg == '0 || inject_length_arg > MAX_FRAME ||
                                    inject_port_arg > 8'd7;
                if ((inject_length_arg == '0 || inject_length_arg > MAX_FRAME ||
                     inject_port_arg > 8'd7) && errors != 8'hFF)
                  errors <= errors + 1'b1;
                if (inject_length_arg == '0) begin
                  answer_code <= ANS_REFUSED;
                  answer_left <= 3'd1;
                  state       <= H_ANSWER;
                end else begin
                  state <= H_INJECT;
                end
              end
              default: begin
                if (reset_mask_arg == '0) begin
                  answer_code <= 8'h84;
                  answer_left <= 3'd1;
                  state       <= H_ANSWER;
                end else begin
                  state <= H_RESET_START;
                end
              end
            endcase
          end
        end

        H_REG_START: if (reg_toggle == reg_ack_sync) begin
          reg_send <= 1'b1;
          state    <= H_REG_WAIT;
        end

        H_REG_WAIT: if (!reg_send && reg_toggle == reg_ack_sync) begin
          if (command == CMD_WRITE) begin
            answer_code <= 8'h81;
            answer_left <= 3'd1;
          end else begin
            answer_code <= 8'h82;
            answer_left <= 3'd5;
          end
          state <= H_ANSWER;
        end

        H_INJECT: begin
          if (core_in_reset || (inj_wr_valid && !inj_wr_ready)) inject_core_lost <= 1'b1;
          if (inject_header) begin
            inject_header <= 1'b0;
          end else if (pop) begin
            inject_left <= inject_left - 1'b1;
            inject_fill <= inject_fill + 1'b1;
            unique case (inject_fill)
              2'd0: inject_word[7:0]   <= rx_data;
              2'd1: inject_word[15:8]  <= rx_data;
              2'd2: inject_word[23:16] <= rx_data;
              default: ;
            endcase
            if (inject_last) begin
              if (inject_refused) begin
                answer_code <= ANS_REFUSED;
                answer_left <= 3'd1;
                state       <= H_ANSWER;
              end else begin
                state <= H_INJECT_RESULT;
              end
            end
          end
        end

        H_INJECT_RESULT: begin
          if (inject_core_lost || core_in_reset || inj_refused_pulse) begin
            answer_code <= ANS_REFUSED;
            answer_left <= 3'd1;
            state       <= H_ANSWER;
          end else if (inj_ok_pulse) begin
            answer_code <= 8'h83;
            answer_left <= 3'd1;
            state       <= H_ANSWER;
          end
        end

        // A reset of our own domain waits for the link to fall quiet, so that it never cuts
        // an exception message, and no message starts until the reset has been answered.
        H_RESET_START: if (!reset_mask[12] || (owner != OWNER_EXCEPTION && tx_idle)) begin
          rst_send <= 1'b1;
          state    <= H_RESET_WAIT;
        end

        H_RESET_WAIT: if (!rst_send && rst_toggle == rst_ack_sync) begin
          answer_code <= 8'h84;
          answer_left <= 3'd1;
          state       <= H_ANSWER;
        end

        H_ANSWER: if (answer_accept) begin
          answer_head <= 1'b0;
          answer_left <= answer_left - 1'b1;
          if (answer_left == 3'd1) state <= H_IDLE;
        end

        default: state <= H_IDLE;
      endcase
    end
  end

  // HELD BUNDLES
  // The bundles keep their values through a host reset, because the far side may be
  // sampling them. The argument bytes change only after the answer has been sent, and the
  // write flag and mask are loaded a cycle before their toggles flip.
  always_ff @(posedge host_clk) begin
    if (state == H_ARGS && pop) begin
      unique case (args_count)
        3'd0:    arg_address[23:16] <= rx_data;
        3'd1:    arg_address[15:8]  <= rx_data;
        3'd2:    arg_address[7:0]   <= rx_data;
        3'd3:    arg_data[31:24]    <= rx_data;
        3'd4:    arg_data[23:16]    <= rx_data;
        3'd5:    arg_data[15:8]     <= rx_data;
        default: arg_data[7:0]      <= rx_data;
      endcase
    end
    if (state == H_REG_START && reg_toggle == reg_ack_sync) reg_we_held <= command == CMD_WRITE;
    if (args_done && command == CMD_RESET) reset_mask <= reset_mask_arg;
    if (reg_send) reg_toggle <= !reg_toggle;
    if (rst_send) rst_toggle <= !rst_toggle;
  end

  assign reset_toggle = rst_toggle;

  // MESSAGE ARBITER
  // A message owns the link from its first byte to its last, and an answer goes first
  // when both are waiting.
  logic       message_done;
  logic [2:0] exc_step;                 // 0 to 4 send the message head, 5 the frame bytes
  logic [2:0] exc_head_port;
  logic       exc_head_code;
  logic [10:0] exc_left;
  logic [1:0] exc_byte;
  logic       exc_byte_ok;
  logic [7:0] exc_tx_data;
  logic [31:0] exc_entry;

  assign answer_granted = owner == OWNER_ANSWER;
  assign answer_accept  = answer_granted && tx_ready;
  assign exc_entry      = exc_rd_data[31:0];
  assign exc_rd_hold    = owner == OWNER_EXCEPTION;

  always_comb begin
    unique case (exc_step)
      3'd0:    exc_tx_data = MSG_EXCEPTION;
      3'd1:    exc_tx_data = {5'd0, exc_head_port};
      3'd2:    exc_tx_data = {7'd0, exc_head_code};
      3'd3:    exc_tx_data = {5'd0, exc_left[10:8]};
      3'd4:    exc_tx_data = exc_left[7:0];
      default: exc_tx_data = exc_entry[8*exc_byte +: 8];
    endcase
    exc_byte_ok = exc_step < 3'd5 || exc_rd_valid;
  end

  always_comb begin
    tx_valid = 1'b0;
    tx_data  = '0;
    tx_end   = 1'b0;
    if (answer_granted) begin
      tx_valid = 1'b1;
      tx_end   = answer_left == 3'd1;
      unique case ({answer_head, answer_left})
        4'b0_100: tx_data = reg_answer[31:24];
        4'b0_011: tx_data = reg_answer[23:16];
        4'b0_010: tx_data = reg_answer[15:8];
        4'b0_001: tx_data = reg_answer[7:0];
        default:  tx_data = answer_code;
      endcase
    end else if (owner != OWNER_NONE) begin
      tx_valid = exc_byte_ok;
      tx_data  = exc_tx_data;
      tx_end   = exc_step == 3'd5 && exc_left == 11'd1;
    end
  end

  assign message_done = tx_valid && tx_ready && tx_end;

  // An entry that is not a header can only head an idle FIFO after a fault, and is dropped.
  logic exc_start;

  assign exc_start = owner == OWNER_NONE && state != H_ANSWER && exc_rd_valid && exc_rd_data[35] &&
                     !((state == H_RESET_START || state == H_RESET_WAIT) && reset_mask[12]);

  always_comb begin
    exc_rd_ready = 1'b0;
    if (owner == OWNER_NONE)
      exc_rd_ready = exc_rd_valid && (!exc_rd_data[35] || exc_start);
    else if (owner == OWNER_EXCEPTION && exc_step == 3'd5 && tx_ready && exc_byte_ok &&
             (exc_byte == 2'd3 || exc_left == 11'd1))
      exc_rd_ready = 1'b1;
  end

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      owner         <= OWNER_NONE;
      exc_step      <= '0;
      exc_head_port <= '0;
      exc_head_code <= 1'b0;
      exc_left      <= '0;
      exc_byte      <= '0;
    end else if (owner == OWNER_NONE) begin
      exc_step <= '0;
      exc_byte <= '0;
      if (state == H_ANSWER) begin
        owner <= OWNER_ANSWER;
      end else if (exc_start) begin
        owner         <= OWNER_EXCEPTION;
        exc_head_port <= exc_rd_data[14:12];
        exc_head_code <= exc_rd_data[11];
        exc_left      <= exc_rd_data[10:0];
      end
    end else if (message_done) begin
      owner <= OWNER_NONE;
    end else if (owner == OWNER_EXCEPTION && tx_valid && tx_ready) begin
      if (exc_step < 3'd5) begin
        exc_step <= exc_step + 1'b1;
      end else begin
        exc_byte <= exc_byte + 1'b1;
        exc_left <= exc_left - 1'b1;
      end
    end
  end

  // ERROR COUNT AND STATUS TO THE CORE
  logic [7:0] errors_gray;
  logic       exc_busy;

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      errors_gray <= '0;
      exc_busy    <= 1'b0;
    end else begin
      errors_gray <= errors ^ (errors >> 1);
      exc_busy    <= exc_pending || owner == OWNER_EXCEPTION;
    end
  end

  // CORE DOMAIN

  // REGISTER REQUESTS
  // A request seen while the core is in reset waits, and one cut by a core reset runs
  // again after the release, because the done toggle flips only when an access finishes.
  /* verilator lint_off PROCASSINIT */  // toggle that no reset may touch
  logic done_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic reg_toggle_sync;
  logic bus_busy;
  logic bus_finish;

  nf_sync core_toggle_stage (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (reg_toggle),
    .sync_out (reg_toggle_sync)
  );

  assign bus_finish = bus_busy && bus_ack;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      bus_busy  <= 1'b0;
      bus_req   <= 1'b0;
      bus_we    <= 1'b0;
      bus_addr  <= '0;
      bus_wdata <= '0;
    end else begin
      bus_req <= 1'b0;
      if (!bus_busy && reg_toggle_sync != done_toggle) begin
        bus_busy  <= 1'b1;
        bus_req   <= 1'b1;
        bus_we    <= reg_we_held;
        bus_addr  <= arg_address[23:2];
        bus_wdata <= arg_data;
      end else if (bus_finish) begin
        bus_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (bus_finish) begin
      reg_answer  <= bus_rdata;
      done_toggle <= !done_toggle;
    end
  end

  assign reg_done = done_toggle;

  // INJECTION ASSEMBLER
  // Two entries make a word, and each half is written straight into the output register
  // while it is free. A host reset in the middle of a frame, or a header where the frame
  // should go on, ends the frame with an abort word, so the slice frees its cells.
  logic        host_in_reset;
  logic        out_valid;
  logic        out_accept;
  logic        out_free;
  logic        frame_open;
  logic        have_low;
  logic        assembling;
  logic [2:0]  next_port;
  logic        cut;
  logic        entry_header;
  logic        entry_last;
  logic [1:0]  entry_count;
  logic        emit;
  logic        entry_valid;
  logic        entry_take;
  logic [35:0] entry;

  nf_sync #(.RESET_VALUE(1'b1)) host_reset_stage (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (host_rst),
    .sync_out (host_in_reset)
  );

  // A register after the FIFO keeps the block RAM's slow output off the assembler. Taking
  // an entry every other cycle is still far above the USB rate.
  assign inj_rd_ready = !entry_valid;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      entry_valid <= 1'b0;
      entry       <= '0;
    end else if (!entry_valid) begin
      entry_valid <= inj_rd_valid;
      entry       <= inj_rd_data;
    end else if (entry_take) begin
      entry_valid <= 1'b0;
    end
  end

  assign entry_header = entry[35];
  assign entry_last   = entry[34];
  assign entry_count  = entry[33:32];
  assign out_accept   = out_valid && inj_ready[inj_port[2]];
  assign out_free     = !out_valid || out_accept;
  assign inj_valid    = {out_valid && inj_port[2], out_valid && !inj_port[2]};
  assign cut          = frame_open && (host_in_reset || (entry_valid && entry_header));
  assign emit         = entry_valid && !cut && !entry_header && assembling && (have_low || entry_last);

  always_comb begin
    entry_take = 1'b0;
    if (entry_valid && !cut) entry_take = entry_header || !assembling || out_free;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      out_valid  <= 1'b0;
      inj_sop    <= 1'b0;
      inj_eop    <= 1'b0;
      inj_bytes  <= '0;
      inj_status <= '0;
      inj_port   <= '0;
      next_port  <= '0;
      frame_open <= 1'b0;
      assembling <= 1'b0;
      have_low   <= 1'b0;
    end else begin
      if (out_accept) out_valid <= 1'b0;

      if (cut) begin
        if (out_free) begin
          out_valid  <= 1'b1;
          inj_sop    <= 1'b0;
          inj_eop    <= 1'b1;
          inj_bytes  <= '0;
          inj_status <= 4'd1 << RXS_ABORT;
          frame_open <= 1'b0;
          assembling <= 1'b0;
          have_low   <= 1'b0;
        end
      end else if (host_in_reset) begin
        assembling <= 1'b0;
        have_low   <= 1'b0;
      end else if (entry_take) begin
        if (entry_header) begin
          next_port  <= entry[2:0];
          assembling <= 1'b1;
          have_low   <= 1'b0;
        end else if (emit) begin
          out_valid  <= 1'b1;
          inj_port   <= next_port;
          inj_sop    <= !frame_open;
          inj_eop    <= entry_last;
          inj_bytes  <= {1'b0, entry_count} + (have_low ? 3'd5 : 3'd1);
          inj_status <= '0;
          frame_open <= !entry_last;
          assembling <= !entry_last;
          have_low   <= 1'b0;
        end else if (assembling) begin
          have_low <= 1'b1;
        end
      end
    end
  end

  // The data is read only with a valid word, so it has no reset. An abort word carries
  // whatever the register holds.
  always_ff @(posedge core_clk) begin
    if (!cut && entry_take && !entry_header && assembling) begin
      if (!have_low) begin
        inj_data[31:0]  <= entry[31:0];
        inj_data[63:32] <= '0;
      end else begin
        inj_data[63:32] <= entry[31:0];
      end
    end
  end

  // RESULTS
  logic [1:0] done_ok;
  logic [1:0] done_refused;
  /* verilator lint_off UNUSEDSIGNAL */  // one frame is in flight at a time, never two results
  logic       ok_busy;
  logic       refused_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  assign done_ok      = inj_done & ~inj_refused;
  assign done_refused = inj_done & inj_refused;

  nf_pulse_sync ok_sync (
    .src_clk   (core_clk),
    .src_rst   (core_rst),
    .src_pulse (done_ok != '0),
    .src_busy  (ok_busy),
    .dst_clk   (host_clk),
    .dst_rst   (host_rst),
    .dst_pulse (inj_ok_pulse)
  );

  nf_pulse_sync refused_sync (
    .src_clk   (core_clk),
    .src_rst   (core_rst),
    .src_pulse (done_refused != '0),
    .src_busy  (refused_busy),
    .dst_clk   (host_clk),
    .dst_rst   (host_rst),
    .dst_pulse (inj_refused_pulse)
  );

  // BRIDGE WINDOW
  logic [7:0]  errors_sync;
  logic [7:0]  errors_binary;
  logic        exc_busy_sync;
  logic [31:0] injected;

  nf_sync #(.WIDTH(9)) status_stage (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in ({exc_busy, errors_gray}),
    .sync_out ({exc_busy_sync, errors_sync})
  );

  always_comb begin
    for (int i = 0; i < 8; i++) errors_binary[i] = ^(errors_sync >> i);
  end

  /* verilator lint_off UNUSEDSIGNAL */  // the window decodes its low 14 word bits
  logic [REG_AW-1:0] offset;
  /* verilator lint_on UNUSEDSIGNAL */
  assign offset = reg_addr;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      injected  <= '0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (done_ok != '0) injected <= injected + 1'b1;
      reg_ack   <= reg_req;
      reg_rdata <= '0;
      if (reg_req && !reg_we) begin
        unique case (offset[13:0])
          14'd0:   reg_rdata <= {16'd0, errors_binary, 7'd0, exc_busy_sync};
          14'd2:   reg_rdata <= injected;
          default: ;
        endcase
      end
    end
  end

endmodule
