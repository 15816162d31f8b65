// Receive MAC: preamble and SFD, FCS and length checks, and assembly into 64-bit words.
module nf_mac_rx
  import nf_pkg::RXS_FCS_BAD, nf_pkg::RXS_RUNT, nf_pkg::RXS_OVERSIZE, nf_pkg::RXS_ABORT;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,

  input  logic [7:0]  rx_data,
  input  logic        rx_dv,
  input  logic        rx_er,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic        word_sop,
  output logic        word_eop,
  output logic [2:0]  word_bytes,
  output logic [3:0]  word_status,

  output logic        frame_lost       // pulse, a frame was dropped before any word of it was written
);

  localparam int          MAX_PAYLOAD = 1518;
  localparam int          MIN_PAYLOAD = 60;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam logic [7:0]  PREAMBLE    = 8'h55;
  localparam logic [7:0]  SFD         = 8'hD5;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  typedef enum logic [1:0] {IDLE, PREAMBLE_SEEN, DATA, DISCARD} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [31:0] held;              // the last four bytes, which may be the FCS
  logic [2:0]  held_count;
  logic [55:0] partial;           // bytes 0 to 6, byte 7 goes straight to emit_data
  logic        word_held;         // emit_data holds a full word, maybe the last
  logic [10:0] payload_count;
  logic        oversize;
  logic        frame_open;

  logic        emit;
  logic [63:0] emit_data;
  logic        emit_sop;
  logic        emit_eop;
  logic [2:0]  emit_bytes;
  logic [3:0]  emit_status;
  logic        abort_pending;
  logic        abort_out;
  logic        frame_start;
  logic        emit_failed;

  // OUTPUT WORD
  // Frame words are written on the cycle they are offered or lost. Only the abort word waits
  // for the FIFO, and no frame starts while it waits. The bytes of an end word beyond its
  // count and all bytes of the abort word are left as they are, and the port zeroes them.
  assign abort_out   = abort_pending && !emit;
  assign word_valid  = emit || abort_out;
  assign word_data   = emit_data;
  assign word_sop    = emit && emit_sop;
  assign word_eop    = emit ? emit_eop : 1'b1;
  assign word_bytes  = emit ? emit_bytes : 3'd1;
  assign word_status = emit ? emit_status : 4'(1 << RXS_ABORT);
  assign emit_failed = emit && !word_ready;

  assign frame_start = rx_dv && !rx_er && rx_data == SFD &&
                       (state == IDLE || state == PREAMBLE_SEEN);

  // FRAME STATE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= IDLE;
      crc           <= '1;
      held          <= '0;
      held_count    <= '0;
      partial       <= '0;
      word_held     <= 1'b0;
      payload_count <= '0;
      oversize      <= 1'b0;
      frame_open   <= 1'b0;
      emit          <= 1'b0;
      emit_data     <= '0;
      emit_sop      <= 1'b0;
      emit_eop      <= 1'b0;
      emit_bytes    <= '0;
      emit_status   <= '0;
      abort_pending <= 1'b0;
      frame_lost    <= 1'b0;
    end else begin
      emit       <= 1'b0;
      frame_lost <= 1'b0;

      if (abort_out && word_ready) abort_pending <= 1'b0;

      // preamble and SFD
      if (frame_start) begin
        crc           <= '1;
        held_count    <= '0;
        word_held     <= 1'b0;
        payload_count <= '0;
        oversize      <= 1'b0;
        frame_open   <= 1'b0;
        if (!enable) begin
          state <= DISCARD;
        end else if (abort_pending) begin
          state      <= DISCARD;
          frame_lost <= 1'b1;
        end else begin
          state <= DATA;
        end
      end else begin
        case (state)
          IDLE, PREAMBLE_SEEN: begin
            if (!rx_dv)                           state <= IDLE;
            else if (rx_er || rx_data != PREAMBLE) state <= DISCARD;
            else                                  state <= PREAMBLE_SEEN;
          end

          DATA: begin
            if (rx_dv && rx_er) begin
              state <= DISCARD;
              if (frame_open) abort_pending <= 1'b1;
              else             frame_lost    <= 1'b1;
            end else if (rx_dv) begin
              crc        <= crc_step(crc, rx_data);
              held       <= {rx_data, held[31:8]};
              held_count <= (held_count == 3'd4) ? held_count : held_count + 1'b1;

              // the byte leaving the FCS window is payload
              if (held_count == 3'd4) begin
                if (payload_count == 11'(MAX_PAYLOAD)) begin
                  oversize <= 1'b1;
                end else begin
                  payload_count <= payload_count + 1'b1;
                  word_held     <= payload_count[2:0] == 3'd7;
                  for (int i = 0; i < 7; i++)
                    if (payload_count[2:0] == 3'(i)) partial[8*i +: 8] <= held[7:0];
                  if (payload_count[2:0] == 3'd7) emit_data <= {held[7:0], partial};
                  if (word_held) begin
                    emit          <= 1'b1;
                    emit_sop      <= !frame_open;
                    emit_eop      <= 1'b0;
                    emit_bytes    <= '0;
                    emit_status   <= '0;
                    frame_open   <= 1'b1;
                  end
                end
              end
            end else begin
              // end of frame, a fragment with no payload byte is dropped here
              state <= IDLE;
              if (payload_count != '0) begin
                emit                      <= 1'b1;
                if (!word_held) emit_data <= {held[7:0], partial};
                emit_sop                  <= !frame_open;
                emit_eop                  <= 1'b1;
                emit_bytes                <= word_held ? 3'd0 : payload_count[2:0];
                emit_status               <= '0;
                emit_status[RXS_FCS_BAD]  <= crc != CRC_RESIDUE;
                emit_status[RXS_RUNT]     <= payload_count < 11'(MIN_PAYLOAD);
                emit_status[RXS_OVERSIZE] <= oversize;
                frame_open               <= 1'b1;
              end
            end
          end

          DISCARD: begin
            if (!rx_dv) state <= IDLE;
          end

          default: state <= IDLE;
        endcase
      end

      // A word refused by the FIFO ends the frame. When it was the first word, nothing of
      // the frame is in the FIFO and it is only counted as lost.
      if (emit_failed) begin
        if (state == DATA && !frame_start) state <= DISCARD;
        if (emit_sop) begin
          frame_lost    <= 1'b1;
          abort_pending <= 1'b0;
        end else begin
          abort_pending <= 1'b1;
        end
      end
    end
  end

endmodule
