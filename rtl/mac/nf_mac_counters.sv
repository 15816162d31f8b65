// Counters of the four MAC ports of one slice, in one block RAM.
module nf_mac_counters
  import nf_pkg::PORTS_PER_SLICE;
(
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic [PORTS_PER_SLICE-1:0][15:0][10:0] step,        // by port and word offset
  input  logic [PORTS_PER_SLICE-1:0]            read_req,
  input  logic [3:0]                            read_offset,  // word offset in the port window
  output logic                                  read_ack,
  output logic [31:0]                           read_data
);

  // LOW-ORDER WIDTHS, by word offset
  // The scan visits every counter once in 64 cycles. In that time a frame or error counter
  // gains at most 64, RX_ABORT 128 (an abort word and a lost frame in one cycle), TX_ABORT
  // 96 (33 frames cut by a transmit reset, then one a cycle), RX_BYTES 512 (8 a cycle) and
  // TX_BYTES 5,827, so 6, 7, 9 and 13 low bits carry at most once. A
  // frame end adds up to 2,047 bytes, but the stream takes at most a word a cycle, so every
  // later end in the same 64 cycles adds at most 60 bytes for each word of its frame.
  localparam int PORT_WIDTHS [16] = '{6, 9, 6, 6, 6, 7, 6, 0, 6, 13, 7, 0, 0, 0, 0, 0};
  localparam int SLOTS            = 16 * PORTS_PER_SLICE;

  typedef int widths_t [SLOTS];

  function automatic widths_t low_widths();
    widths_t widths;
    for (int i = 0; i < SLOTS; i++) widths[i] = PORT_WIDTHS[i % 16];
    return widths;
  endfunction

  // Only one port of the slice can hold a request, because the bus carries one at a time.
  logic [1:0] read_port;

  always_comb begin
    read_port = '0;
    for (int p = 0; p < PORTS_PER_SLICE; p++) if (read_req[p]) read_port = 2'(p);
  end

  nf_counter_bank #(
    .SLOTS      (SLOTS),
    .STEP_WIDTH (11),
    .LOW_WIDTH  (low_widths())
  ) bank (
    .clk        (clk),
    .rst        (rst),
    .step       (step),
    .read_req   (|read_req),
    .read_index ({read_port, read_offset}),
    .read_ack   (read_ack),
    .read_data  (read_data)
  );

endmodule
