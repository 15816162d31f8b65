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
  output logic        tx_en,

  output logic [5:0]  started_gray,      // frames whose start word was taken
  output logic [5:0]  finished_gray      // frames sent to their last FCS byte or discarded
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

  function automatic logic [5:0] gray_step(input logic [5:0] gray);
    logic [5:0] binary;
    binary = 6'(nf_pkg::gray_to_binary(32'(gray))) + 1'b1;
    return binary ^ (binary >> 1);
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
  logic        fcs_done;          // the output DDR takes the last FCS byte at the next edge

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
      fcs_done  <= 1'b0;
    end else begin
      tx_en    <= 1'b0;
      tx_data  <= '0;
      fcs_done <= state == FCS && step == 3'd3;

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

  // FRAME COUNTS
  // The core compares these counts with the frames that its port took, to count the frames
  // that a reset of this domain cuts. The reset leaves them alone, and the second cycle after
  // the release sets the finished count to the started count, so the cut frame is closed only
  // once the core has counted it. A frame is finished when the output DDR takes its last FCS
  // byte. Each count steps in Gray code from its own register, so a reset that asserts at
  // an edge leaves either the old or the new value.
  /* verilator lint_off PROCASSINIT */  // counts that no reset may touch
  logic [5:0] started  = '0;
  logic [5:0] finished = '0;
  /* verilator lint_on PROCASSINIT */
  logic       frame_start;
  logic       frame_end;
  logic [1:0] released;

  assign frame_start = state == IDLE && word_ready && word_sop;
  assign frame_end   = fcs_done ||
                       (frame_start && !enable && word_eop) ||
                       (state == DRAIN && available && (word_eop || word_sop));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) released <= '0;
    else     released <= {released[0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (frame_start) started <= gray_step(started);

    if (released == 2'b01) finished <= started;
    else if (frame_end)    finished <= gray_step(finished);
  end

  assign started_gray  = started;
  assign finished_gray = finished;

endmodule
