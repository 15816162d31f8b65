// Transmit MAC: preamble, padding, FCS and inter-frame gap.
module nf_mac_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        gap_short,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,
  input  logic        word_sop,
  input  logic        word_eop,
  input  logic [2:0]  word_bytes,
  input  logic        word_abort,
  input  logic        frame_ready,       // the FIFO holds the head frame's end or enough of its words

  output logic [7:0]  tx_data,
  output logic        tx_en
);

  localparam int          MIN_PAYLOAD   = 60;
  localparam int          GAP           = 12;
  localparam int          GAP_SHORT     = 11;
  localparam logic [7:0]  PREAMBLE      = 8'h55;
  localparam logic [7:0]  SFD           = 8'hD5;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  // FRAME SEQUENCE
  typedef enum logic [2:0] {IDLE, DRAIN, PREAMBLE_OUT, DATA, PAD, FCS, GAP_OUT} state_t;

  state_t      state;
  logic [2:0]  step;              // byte within the preamble, the word or the FCS
  logic [3:0]  gap_left;          // the IDLE cycle before the next preamble is the last gap byte
  logic [63:0] shift;
  logic [2:0]  last_byte;
  logic        last_word;
  logic        bad_fcs;
  logic [5:0]  sent;              // frame bytes so far, saturating at 60
  logic [31:0] crc;
  logic        available;
  logic        start;
  logic [7:0]  next_byte;
  logic [7:0]  crc_byte;

  assign available = word_valid;
  assign start     = available && word_sop && enable && frame_ready;

  // The start word is taken as the preamble begins. A flush of the FIFO on a core reset then
  // cannot take it away, and a frame whose preamble is out underruns instead.
  always_comb begin
    word_ready = 1'b0;
    case (state)
      IDLE:    word_ready = available && (!word_sop || !enable || frame_ready);
      DRAIN:   word_ready = available && !word_sop;
      DATA:    word_ready = step == last_byte && !last_word && available && !word_sop;
      default: word_ready = 1'b0;
    endcase
  end

  // One CRC step serves data, padding and FCS. Stepped over its own low byte, the CRC
  // shifts right by a byte, which brings the next FCS byte to the bottom.
  assign next_byte = (state == DATA) ? shift[7:0] : 8'h00;
  assign crc_byte  = (state == FCS) ? crc[7:0] : next_byte;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state     <= IDLE;
      step      <= '0;
      gap_left  <= '0;
      shift     <= '0;
      last_byte <= '0;
      last_word <= 1'b0;
      bad_fcs   <= 1'b0;
      sent      <= '0;
      crc       <= '1;
      tx_data   <= '0;
      tx_en     <= 1'b0;
    end else begin
      tx_en   <= 1'b0;
      tx_data <= '0;

      case (state)
        // words ahead of a start of frame are the tail of a frame cut by a reset
        IDLE: begin
          step <= '0;
          if (available && word_sop && !enable && !word_eop) state <= DRAIN;
          if (start) begin
            state     <= PREAMBLE_OUT;
            shift     <= word_data;
            last_word <= word_eop;
            last_byte <= word_eop ? word_bytes - 1'b1 : 3'd7;
            bad_fcs   <= word_eop && word_abort;
          end
        end

        // A start word ends the drain too, because the rest of the frame was flushed.
        DRAIN: begin
          if (available && (word_eop || word_sop)) state <= IDLE;
        end

        PREAMBLE_OUT: begin
          tx_en   <= 1'b1;
          tx_data <= (step == 3'd7) ? SFD : PREAMBLE;
          step    <= step + 1'b1;
          if (step == 3'd7) begin
            state <= DATA;
            sent  <= '0;
            crc   <= '1;
          end
        end

        DATA: begin
          tx_en   <= 1'b1;
          tx_data <= next_byte;
          crc     <= crc_step(crc, crc_byte);
          step    <= step + 1'b1;
          if (sent != 6'(MIN_PAYLOAD)) sent <= sent + 1'b1;

          // The top byte is never sent before the next load, so it is not cleared.
          shift[55:0] <= shift[63:8];

          if (step == last_byte) begin
            step <= '0;
            if (!last_word && available && !word_sop) begin
              shift     <= word_data;
              last_word <= word_eop;
              last_byte <= word_eop ? word_bytes - 1'b1 : 3'd7;
              bad_fcs   <= word_eop && word_abort;
            end else begin
              // An underrun ends the frame with a bad FCS. Its remaining words are dropped
              // in IDLE because they carry no start of frame.
              if (!last_word) bad_fcs <= 1'b1;
              state <= (sent + 1'b1 < 6'(MIN_PAYLOAD)) ? PAD : FCS;
            end
          end
        end

        PAD: begin
          tx_en   <= 1'b1;
          tx_data <= 8'h00;
          crc     <= crc_step(crc, crc_byte);
          sent    <= sent + 1'b1;
          if (sent + 1'b1 == 6'(MIN_PAYLOAD)) state <= FCS;
        end

        FCS: begin
          tx_en   <= 1'b1;
          tx_data <= bad_fcs ? crc[7:0] : ~crc[7:0];
          crc     <= crc_step(crc, crc_byte);
          step    <= step + 1'b1;
          if (step == 3'd3) begin
            state    <= GAP_OUT;
            gap_left <= gap_short ? 4'(GAP_SHORT - 2) : 4'(GAP - 2);
          end
        end

        GAP_OUT: begin
          step     <= '0;
          gap_left <= gap_left - 1'b1;
          if (gap_left == '0) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
