// Pair of 1M x 36 pipelined NoBL SRAMs on one 72-bit bus, seen through the FPGA pads and the board.
`timescale 1ns/1ps
module sram_pair (
  input  logic [1:0]  clk,         // clk[0] chip 0 (dq[35:0]), clk[1] chip 1 (dq[71:36])
  input  logic [19:0] addr,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld_n,
  input  logic        oe_n,
  input  logic [71:0] fpga_drive,  // the FPGA's DQ drivers that are on, from its pads
  inout  wire  [71:0] dq
);

  // INTERFACE BUDGET
  // The assumed figures of the SRAM interface timing budget. Every port of this model is at
  // the FPGA pins, and the FPGA's I/O models switch on their clock edges, so the pad and board
  // delays are added here. +sram_corner=slow (the default) takes the long end of every FPGA and
  // board range with the forwarded clock late, +sram_corner=fast the short end with the clock
  // early.
  localparam realtime PAD_OUT_SLOW = 4.5;    // output register clock-to-pad, PLL clock
  localparam realtime PAD_OUT_FAST = 2.5;
  localparam realtime PAD_SKEW     = 0.25;   // pin-to-pin skew of output registers on one edge
  localparam realtime CLOCK_DUTY   = 0.2;    // duty-cycle distortion of a forwarded clock
  localparam realtime INPUT_SETUP  = 0.6;    // input register setup and hold, PLL clock
  localparam realtime INPUT_HOLD   = 0.6;
  localparam realtime BOARD_CLOCK  = 0.33;   // forwarded clock trace
  localparam realtime BOARD_SLOW   = 0.6;    // address, control and DQ traces
  localparam realtime BOARD_FAST   = 0.2;

  localparam realtime T_CO    = 4.2;         // clock access time
  localparam realtime T_OH    = 1.5;         // output hold after clock
  localparam realtime T_LZ    = 1.5;         // clock to output driven
  localparam realtime T_HZ    = 3.5;         // clock to output released
  localparam realtime T_SETUP = 1.5;         // address, control and write data
  localparam realtime T_HOLD  = 0.5;

  bit      fast_corner;
  realtime clock_rise_delay;                 // FPGA pin to SRAM pin
  realtime pad_delay;                        // FPGA output register to its pins
  realtime input_delay;                      // address, control and write data
  realtime board_delay;                      // read data
  string   corner;

  initial begin
    if (!$value$plusargs("sram_corner=%s", corner)) corner = "slow";
    if (corner != "slow" && corner != "fast")
      $fatal(1, "sram_pair: +sram_corner must be slow or fast, not %s", corner);
    fast_corner      = corner == "fast";
    clock_rise_delay = fast_corner ? PAD_OUT_FAST + BOARD_CLOCK - CLOCK_DUTY
                                   : PAD_OUT_SLOW + BOARD_CLOCK + CLOCK_DUTY;
    pad_delay        = fast_corner ? PAD_OUT_FAST - PAD_SKEW : PAD_OUT_SLOW + PAD_SKEW;
    board_delay      = fast_corner ? BOARD_FAST : BOARD_SLOW;
    input_delay      = pad_delay + board_delay;
  end

  // STORAGE
  // Words never written read as a fixed pattern of the address, like power-up garbage.
  logic [35:0] memory [2][bit [19:0]];

  function automatic logic [35:0] fetch(input int chip, input logic [19:0] address);
    if (memory[chip].exists(address)) return memory[chip][address];
    return {16'hA5C3 ^ address[15:0], address} ^ (chip == 0 ? 36'h0 : 36'hF0F0F0F0F);
  endfunction

  // COUNTS
  longint unsigned reads;
  longint unsigned writes;
  longint unsigned beats_at_mark;
  int              contention;       // SRAM cycles in which both ends drove one chip's DQ lines
  int              timing_faults;    // setup or hold missed at an SRAM input, or write data undriven
  longint unsigned turns;            // accesses whose direction differs from the access before
  bit              last_write;

  initial begin
    reads         = 0;
    writes        = 0;
    beats_at_mark = 0;
    contention    = 0;
    timing_faults = 0;
    turns         = 0;
    last_write    = 1'b1;
  end

  function automatic longint unsigned beats_since_mark();
    return reads + writes - beats_at_mark;
  endfunction

  function automatic void mark_beats();
    beats_at_mark = reads + writes;
  endfunction

  function automatic int interface_faults();
    return contention + timing_faults;
  endfunction

  // ERROR INJECTION
  // Flipping one stored bit makes a single error and two make a double error, whatever
  // the code, so no knowledge of the check bits is needed here.
  task automatic flip_bit(input logic [19:0] address, input int bit_index);
    int chip;
    logic [35:0] word;
    chip = bit_index / 36;
    word = fetch(chip, address);
    word[bit_index % 36] = !word[bit_index % 36];
    memory[chip][address] = word;
  endtask

  task automatic inject_single(input logic [19:0] address, input int bit_index);
    flip_bit(address, bit_index);
  endtask

  task automatic inject_double(input logic [19:0] address, input int bit_a, input int bit_b);
    if (bit_a == bit_b) $fatal(1, "sram_pair: a double error needs two different bits");
    flip_bit(address, bit_a);
    flip_bit(address, bit_b);
  endtask

  function automatic logic [71:0] peek(input logic [19:0] address);
    return {fetch(1, address), fetch(0, address)};
  endfunction

  task automatic poke(input logic [19:0] address, input logic [71:0] word);
    memory[0][address] = word[35:0];
    memory[1][address] = word[71:36];
  endtask

  // PINS OF THE SRAMS
  // The FPGA's pins follow its registers at once in simulation. The address, control and
  // driven DQ pins are kept as a short history of changes, which each SRAM clock edge reads
  // at its own time less the path delay, with the setup and hold around it. The drivers'
  // state also reaches both ends of the DQ trace through transport delays, for the
  // contention check.
  localparam realtime HISTORY = 20.0;

  realtime      history_time [$];
  logic [167:0] history_value [$];         // fpga_drive, driven DQ, address and control
  logic [71:0]  fpga_on;                   // FPGA drivers at the FPGA pins
  logic [71:0]  write_on;                  // FPGA drivers as they reach the SRAM pins

  always @(addr or ce_n or we_n or adv_ld_n or oe_n or fpga_drive or (dq & fpga_drive)) begin
    history_time.push_back($realtime);
    history_value.push_back({fpga_drive, dq & fpga_drive, addr, ce_n, we_n, adv_ld_n, oe_n});
    while (history_time.size() > 2 && history_time[1] < $realtime - HISTORY) begin
      void'(history_time.pop_front());
      void'(history_value.pop_front());
    end
  end

  // Value of the bits in mask at FPGA time, and whether they changed within setup before it
  // or hold after it.
  function automatic bit sample_pins(input realtime at, input logic [167:0] mask,
                                     output logic [167:0] value);
    int last;
    last = -1;
    for (int i = 0; i < history_time.size(); i++) if (history_time[i] <= at) last = i;
    value = last < 0 ? '0 : history_value[last];
    sample_pins = 1'b1;
    for (int i = 0; i < history_time.size(); i++) begin
      if (history_time[i] > at - T_SETUP && history_time[i] < at + T_HOLD && i > 0 &&
          ((history_value[i] ^ history_value[i-1]) & mask) != '0)
        sample_pins = 1'b0;
    end
  endfunction

  sram_pin_delay #(.W(72)) pad_path (
    .a     (fpga_drive),
    .delay (pad_delay),
    .z     (fpga_on)
  );

  sram_pin_delay #(.W(72)) write_path (
    .a     (fpga_drive),
    .delay (input_delay),
    .z     (write_on)
  );

  // CHIPS
  // A read drives its chip's pins from T_LZ after the clock that follows its address, holds
  // valid data from T_CO after that clock to T_OH after the next, and releases the pins T_HZ
  // after the next clock unless another read follows. The FPGA side sees the same after the
  // board delay, and there the valid window is cut by the input register's setup and hold,
  // outside of which it reads a random word.
  localparam logic [167:0] CONTROL_BITS = 168'hFFFFFF;

  logic [1:0]  sram_on;
  logic [1:0]  pin_on, pin_valid;
  logic [71:0] pin_data, pin_garbage;

  for (genvar chip = 0; chip < 2; chip++) begin : chip_model
    localparam logic [167:0] WRITE_BITS = (168'hFFFFFFFFF << (96 + 36 * chip)) |
                                          (168'hFFFFFFFFF << (24 + 36 * chip));

    logic         stage1_valid, stage1_write, stage2_valid, stage2_write;
    logic [19:0]  stage1_addr, stage2_addr;
    logic         reading, driving, valid_next;
    logic [35:0]  word;
    logic [167:0] pins;
    logic         both_drive, contention_counted;

    initial begin
      stage1_valid       = 1'b0;
      stage2_valid       = 1'b0;
      stage1_write       = 1'b0;
      stage2_write       = 1'b0;
      stage1_addr        = '0;
      stage2_addr        = '0;
      sram_on[chip]      = 1'b0;
      pin_on[chip]       = 1'b0;
      pin_valid[chip]    = 1'b0;
      driving            = 1'b0;
      valid_next         = 1'b0;
      contention_counted = 1'b0;
    end

    // The rise reaches the SRAM before the next one leaves the FPGA, so one process serves.
    always @(posedge clk[chip]) begin
      #(clock_rise_delay);
      contention_counted = both_drive;

      if (!sample_pins($realtime - input_delay, CONTROL_BITS, pins)) timing_faults++;

      // write data of the access two clocks back
      if (stage2_valid && stage2_write) begin
        logic [167:0] data_pins;
        if (!sample_pins($realtime - input_delay, WRITE_BITS, data_pins) ||
            data_pins[96 + 36 * chip +: 36] != '1)
          timing_faults++;
        memory[chip][stage2_addr] = data_pins[24 + 36 * chip +: 36];
        if (chip == 0) writes++;
      end

      // read data of the access one clock back
      reading = stage1_valid && !stage1_write && !pins[0];
      if (valid_next) pin_valid[chip] <= #(T_OH + board_delay - INPUT_HOLD) 1'b0;
      valid_next = reading;
      if (reading) begin
        word = fetch(chip, stage1_addr);
        if (!driving) begin
          sram_on[chip] <= #(T_LZ) 1'b1;
          pin_on[chip]  <= #(T_LZ + board_delay) 1'b1;
        end
        pin_data[36*chip +: 36] <= #(T_CO + board_delay + INPUT_SETUP) word;
        pin_valid[chip]         <= #(T_CO + board_delay + INPUT_SETUP) 1'b1;
        if (chip == 0) reads++;
      end else if (driving) begin
        sram_on[chip] <= #(T_HZ) 1'b0;
        pin_on[chip]  <= #(T_HZ + board_delay) 1'b0;
      end
      driving = reading;

      if (chip == 0 && !pins[3] && !pins[1]) begin
        if (last_write == pins[2]) turns++;
        last_write = !pins[2];
      end

      stage2_valid <= stage1_valid;
      stage2_write <= stage1_write;
      stage2_addr  <= stage1_addr;
      stage1_valid <= !pins[3] && !pins[1];
      stage1_write <= !pins[2];
      stage1_addr  <= pins[23:4];
    end

    always @(negedge pin_valid[chip]) pin_garbage[36*chip +: 36] = 36'({$urandom, $urandom});

    assign dq[36*chip +: 36] = !pin_on[chip] ? 'z :
                               pin_valid[chip] ? pin_data[36*chip +: 36] : pin_garbage[36*chip +: 36];

    // Both ends drive when the FPGA's drivers are on at either end while the chip's are. Each
    // SRAM cycle counts once, because the drivers of one edge arrive in several events.
    assign both_drive = (sram_on[chip] && write_on[36*chip +: 36] != '0) ||
                        (pin_on[chip] && fpga_on[36*chip +: 36] != '0);

    always @(posedge both_drive) begin
      if (!contention_counted) contention++;
      contention_counted = 1'b1;
    end
  end

endmodule

// Transport delay of a bus: every change arrives after the delay, however close the changes
// follow each other, where a continuous assignment's delay would swallow them.
module sram_pin_delay #(
  parameter int W = 1
) (
  input  logic [W-1:0] a,
  input  realtime      delay,
  output logic [W-1:0] z
);

  realtime      due [$];
  logic [W-1:0] value [$];
  event         pushed;

  initial z = '0;

  always @(a) begin
    due.push_back($realtime + delay);
    value.push_back(a);
    -> pushed;
  end

  initial forever begin
    if (due.size() == 0) @(pushed);
    #(due[0] - $realtime);
    z = value.pop_front();
    void'(due.pop_front());
  end

endmodule
