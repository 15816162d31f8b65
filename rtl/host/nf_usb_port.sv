// Pin side of the 245-style synchronous USB FIFO, with a receive skid buffer.
module nf_usb_port (
  input  logic       clk,                 // host_clk
  input  logic       rst,

  inout  wire  [7:0] usb_d,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,
  output logic       link_strobe,         // RD# or WR# is low at its pin

  input  logic       rx_enable,           // the decoder wants bytes
  output logic       rx_valid,
  input  logic       rx_ready,
  output logic [7:0] rx_data,

  input  logic       tx_valid,
  output logic       tx_ready,
  input  logic [7:0] tx_data,
  input  logic       tx_end,              // with the last byte of a message
  output logic       tx_idle              // every byte taken has reached the FIFO chip
);

  // INPUT REGISTERS
  // Every input is registered in its I/O cell behind the zero-hold delay, so a byte counts as
  // read when RD# was low in the cycle in which the FIFO showed RXF# low, as both are seen one
  // cycle later. nextpnr puts a numeric DEL_VALUE in place of the mode's own delay, so the
  // value is given as the string that leaves the mode in force.
  logic [7:0] data_pin;
  logic [9:0] input_pin;
  logic [9:0] input_delayed;
  logic [9:0] input_q;
  logic [7:0] data_q;
  logic       rxf_q;
  logic       txe_q;
  logic       rd_q;
  logic       take;

  assign input_pin = {usb_txe_n, usb_rxf_n, data_pin};
  assign {txe_q, rxf_q, data_q} = input_q;

  for (genvar i = 0; i < 10; i++) begin : input_io
    DELAYG #(
      .DEL_MODE  ("SCLK_ZEROHOLD"),
      .DEL_VALUE ("DELAY0")
    ) input_delay (
      .A (input_pin[i]),
      .Z (input_delayed[i])
    );

    IFS1P3BX #(.GSR("DISABLED")) input_register (
      .D    (input_delayed[i]),
      .SP   (1'b1),
      .SCLK (clk),
      .PD   (rst),
      .Q    (input_q[i])
    );
  end

  assign take = !rxf_q && !rd_q;

  // RECEIVE SKID BUFFER
  // RD# acts two cycles late, so reads stop while fewer than four places are free.
  logic [7:0] rx_buffer [8];
  logic [3:0] rx_head;
  logic [3:0] rx_tail;
  logic [3:0] rx_count;
  logic       rx_room;

  assign rx_count = rx_tail - rx_head;
  assign rx_room  = rx_count <= 4'd4;
  assign rx_valid = rx_count != 4'd0;
  assign rx_data  = rx_buffer[rx_head[2:0]];

  always_ff @(posedge clk) begin
    if (take) rx_buffer[rx_tail[2:0]] <= data_q;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rx_head <= '0;
      rx_tail <= '0;
    end else begin
      if (take)                 rx_tail <= rx_tail + 1'b1;
      if (rx_valid && rx_ready) rx_head <= rx_head + 1'b1;
    end
  end

  // TRANSMIT
  // TXE# is seen a cycle late, so WR# is low for one cycle and the byte's outcome is read
  // in the next before anything else goes out. A refused byte is driven again, and bytes
  // never pass each other. This caps writes at 30 MB/s.
  logic [7:0] tx_byte, tx_byte_next;
  logic       tx_last, tx_last_next;
  logic       tx_full, tx_full_next;
  logic       flush_due, flush_due_next;
  logic       accepted;
  logic       read_turn, read_turn_next;  // a byte was written since the last read
  logic       read_wanted;

  typedef enum logic [2:0] {PORT_IDLE, PORT_READ_OE, PORT_READ, PORT_STROBE, PORT_CHECK} port_state_t;
  port_state_t state, state_next;

  // Pin levels. The I/O cells register the next values, and the fabric keeps its own copy
  // of the levels that the logic holds or reads.
  logic       oe_n, oe_n_next;
  logic       rd_n, rd_n_next;
  logic       wr_n, wr_n_next;
  logic       siwu_n_next;
  logic       drive, drive_next;          // the device drives usb_d
  logic [7:0] data_out, data_out_next;

  assign link_strobe = !rd_n || !wr_n;
  assign accepted    = state == PORT_CHECK && !txe_q;
  assign tx_ready    = !tx_full || accepted;
  assign tx_idle     = !tx_full;

  // Reads and writes take turns while a command byte waits. Without this a run of exception
  // messages would hold off the next command for as long as it lasts.
  assign read_wanted = read_turn && rx_enable && rx_room && !rxf_q;

  always_comb begin
    state_next     = state;
    oe_n_next      = oe_n;
    rd_n_next      = rd_n;
    wr_n_next      = wr_n;
    siwu_n_next    = 1'b1;
    drive_next     = drive;
    data_out_next  = data_out;
    tx_byte_next   = tx_byte;
    tx_last_next   = tx_last;
    tx_full_next   = tx_full;
    flush_due_next = flush_due;
    read_turn_next = read_turn;

    if (tx_valid && tx_ready) begin
      tx_full_next = 1'b1;
      tx_byte_next = tx_data;
      tx_last_next = tx_end;
    end else if (accepted) begin
      tx_full_next = 1'b0;
    end

    unique case (state)
      PORT_IDLE: begin
        if (read_wanted) begin
          oe_n_next      = 1'b0;
          read_turn_next = 1'b0;
          state_next     = PORT_READ_OE;
        end else if (tx_full) begin
          drive_next    = 1'b1;
          data_out_next = tx_byte;
          wr_n_next     = 1'b0;
          state_next    = PORT_STROBE;
        end else if (flush_due) begin
          siwu_n_next    = 1'b0;
          flush_due_next = 1'b0;
        end else if (rx_enable && rx_room) begin
          oe_n_next  = 1'b0;
          state_next = PORT_READ_OE;
        end
      end

      PORT_READ_OE: begin
        rd_n_next  = 1'b0;
        state_next = PORT_READ;
      end

      PORT_READ: begin
        if (tx_full || !rx_enable || !rx_room) begin
          rd_n_next  = 1'b1;
          oe_n_next  = 1'b1;
          state_next = PORT_IDLE;
        end
      end

      PORT_STROBE: begin
        wr_n_next  = 1'b1;
        state_next = PORT_CHECK;
      end

      PORT_CHECK: begin
        if (!accepted) begin
          wr_n_next  = 1'b0;
          state_next = PORT_STROBE;
        end else begin
          read_turn_next = 1'b1;
          if (tx_last) flush_due_next = 1'b1;
          if (tx_valid && !(rx_enable && rx_room && !rxf_q)) begin
            data_out_next = tx_data;
            wr_n_next     = 1'b0;
            state_next    = PORT_STROBE;
          end else begin
            drive_next = 1'b0;
            state_next = PORT_IDLE;
          end
        end
      end

      default: state_next = PORT_IDLE;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state     <= PORT_IDLE;
      oe_n      <= 1'b1;
      rd_n      <= 1'b1;
      wr_n      <= 1'b1;
      drive     <= 1'b0;
      data_out  <= '1;
      tx_byte   <= '0;
      tx_last   <= 1'b0;
      tx_full   <= 1'b0;
      flush_due <= 1'b0;
      read_turn <= 1'b0;
      rd_q      <= 1'b1;
    end else begin
      state     <= state_next;
      oe_n      <= oe_n_next;
      rd_n      <= rd_n_next;
      wr_n      <= wr_n_next;
      drive     <= drive_next;
      data_out  <= data_out_next;
      tx_byte   <= tx_byte_next;
      tx_last   <= tx_last_next;
      tx_full   <= tx_full_next;
      flush_due <= flush_due_next;
      read_turn <= read_turn_next;
      rd_q      <= rd_n;
    end
  end

  // OUTPUT REGISTERS
  logic [3:0] strobe_next;
  logic [3:0] strobe_pin;

  assign strobe_next = {siwu_n_next, oe_n_next, wr_n_next, rd_n_next};
  assign {usb_siwu_n, usb_oe_n, usb_wr_n, usb_rd_n} = strobe_pin;

  for (genvar i = 0; i < 4; i++) begin : strobe_io
    OFS1P3BX #(.GSR("DISABLED")) output_register (
      .D    (strobe_next[i]),
      .SP   (1'b1),
      .SCLK (clk),
      .PD   (rst),
      .Q    (strobe_pin[i])
    );
  end

  // DATA PADS
  // Each pad has its own enable register, because nextpnr packs a tristate register into an
  // I/O cell only when it drives that one pad.
  for (genvar i = 0; i < 8; i++) begin : data_io
    logic registered;
    logic released;

    OFS1P3BX #(.GSR("DISABLED")) output_register (
      .D    (data_out_next[i]),
      .SP   (1'b1),
      .SCLK (clk),
      .PD   (rst),
      .Q    (registered)
    );

    OFS1P3BX #(.GSR("DISABLED")) enable_register (
      .D    (!drive_next),
      .SP   (1'b1),
      .SCLK (clk),
      .PD   (rst),
      .Q    (released)
    );

    BB pad (
      .I (registered),
      .T (released),
      .O (data_pin[i]),
      .B (usb_d[i])
    );
  end

endmodule
