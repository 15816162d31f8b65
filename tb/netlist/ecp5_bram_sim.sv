// Behavioural model of the ECP5 DP16KD block RAM for netlist simulation.

/* verilator lint_off DECLFILENAME */  // named like the other primitive models
/* verilator lint_off UNUSEDPARAM */   // parameters kept so instances match the primitive
/* verilator lint_off UNUSEDSIGNAL */  // chip selects and unused address bits
/* verilator lint_off PROCASSINIT */   // power-up contents, as configuration gives them

// The array holds 1,024 words of 18 bits. A 9-bit word v is half v[0] of 18-bit word v / 2,
// and a 36-bit word a is 18-bit words 2a (low, on DIA and DOA) and 2a + 1 (high, on DIB and
// DOB), which is also the order of Yosys's INIT. Byte enables sit on the low address bits,
// AD[1:0] in 18-bit mode and ADA[3:0] in 36-bit mode.
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter string REGMODE_A           = "NOREG",
  parameter string REGMODE_B           = "NOREG",
  parameter string RESETMODE           = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A          = "0b000",
  parameter string CSDECODE_B          = "0b000",
  parameter string WRITEMODE_A         = "NORMAL",
  parameter string WRITEMODE_B         = "NORMAL",
  parameter string CLKAMUX             = "CLKA",
  parameter string CLKBMUX             = "CLKB",
  parameter string GSR                 = "ENABLED",
  parameter string INIT_DATA           = "STATIC",
  parameter int    WID                 = 0,
  parameter logic [319:0] INITVAL_00 = '0, parameter logic [319:0] INITVAL_01 = '0,
  parameter logic [319:0] INITVAL_02 = '0, parameter logic [319:0] INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0, parameter logic [319:0] INITVAL_05 = '0,
  parameter logic [319:0] INITVAL_06 = '0, parameter logic [319:0] INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0, parameter logic [319:0] INITVAL_09 = '0,
  parameter logic [319:0] INITVAL_0A = '0, parameter logic [319:0] INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0, parameter logic [319:0] INITVAL_0D = '0,
  parameter logic [319:0] INITVAL_0E = '0, parameter logic [319:0] INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0, parameter logic [319:0] INITVAL_11 = '0,
  parameter logic [319:0] INITVAL_12 = '0, parameter logic [319:0] INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0, parameter logic [319:0] INITVAL_15 = '0,
  parameter logic [319:0] INITVAL_16 = '0, parameter logic [319:0] INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0, parameter logic [319:0] INITVAL_19 = '0,
  parameter logic [319:0] INITVAL_1A = '0, parameter logic [319:0] INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0, parameter logic [319:0] INITVAL_1D = '0,
  parameter logic [319:0] INITVAL_1E = '0, parameter logic [319:0] INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0, parameter logic [319:0] INITVAL_21 = '0,
  parameter logic [319:0] INITVAL_22 = '0, parameter logic [319:0] INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0, parameter logic [319:0] INITVAL_25 = '0,
  parameter logic [319:0] INITVAL_26 = '0, parameter logic [319:0] INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0, parameter logic [319:0] INITVAL_29 = '0,
  parameter logic [319:0] INITVAL_2A = '0, parameter logic [319:0] INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0, parameter logic [319:0] INITVAL_2D = '0,
  parameter logic [319:0] INITVAL_2E = '0, parameter logic [319:0] INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0, parameter logic [319:0] INITVAL_31 = '0,
  parameter logic [319:0] INITVAL_32 = '0, parameter logic [319:0] INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0, parameter logic [319:0] INITVAL_35 = '0,
  parameter logic [319:0] INITVAL_36 = '0, parameter logic [319:0] INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0, parameter logic [319:0] INITVAL_39 = '0,
  parameter logic [319:0] INITVAL_3A = '0, parameter logic [319:0] INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0, parameter logic [319:0] INITVAL_3D = '0,
  parameter logic [319:0] INITVAL_3E = '0, parameter logic [319:0] INITVAL_3F = '0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
  input  logic ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA,
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
  input  logic ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB,
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // PINS AS BUSES
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                           ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                           ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [2:0]  select_a  = {CSA2, CSA1, CSA0};
  wire [2:0]  select_b  = {CSB2, CSB1, CSB0};

  wire [17:0] out_a;
  wire [17:0] out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // SETTINGS
  // Only the modes that synthesis gives this chip are modelled, and the cell check covers
  // each of them. Anything else stops the run instead of simulating wrongly.
  bit keep_a;   // port A in NORMAL mode keeps its output during a write

  initial begin
    string setting;
    if (!(DATA_WIDTH_A inside {9, 18, 36}) || DATA_WIDTH_B != DATA_WIDTH_A)
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    setting = WRITEMODE_A;
    keep_a = setting == "NORMAL";
    if (setting != "NORMAL" && setting != "READBEFOREWRITE")
      $fatal(1, "DP16KD %m: WRITEMODE_A %s is not modelled", setting);
    setting = {REGMODE_A, REGMODE_B, CLKAMUX, CLKBMUX, CSDECODE_A, CSDECODE_B};
    if (setting != "NOREGNOREGCLKACLKB0b0000b000")
      $fatal(1, "DP16KD %m: output registers, inverted clocks and chip selects are not modelled");
  end

  // STORAGE
  localparam logic [64*320-1:0] INITIAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  // Each 320-bit row holds 16 words of 20 bits, of which the low 18 are stored.
  logic [17:0] words [1024];

  initial for (int i = 0; i < 1024; i++) words[i] = INITIAL[20 * i +: 18];

  // Byte lanes of an access: 18-bit word, half of it, and the enable on the address bits.
  function automatic logic [9:0] word_of(input int width, input logic [13:0] address, input int lane);
    return width == 36 ? {address[13:5], lane[1]} : address[13:4];
  endfunction

  function automatic bit half_of(input int width, input logic [13:0] address, input int lane);
    return width == 9 ? address[3] : lane[0];
  endfunction

  function automatic bit lane_enabled(input int width, input logic [13:0] address, input int lane);
    return width == 9 ? 1'b1 : address[lane];
  endfunction

  function automatic int lanes(input int width);
    return width / 9;
  endfunction

  function automatic logic [35:0] fetch(input int width, input logic [13:0] address);
    logic [35:0] value;
    value = '0;
    for (int lane = 0; lane < lanes(width); lane++)
      value[9 * lane +: 9] = words[word_of(width, address, lane)][9 * half_of(width, address, lane) +: 9];
    return value;
  endfunction

  // PORTS
  // Writes land after every read of the same edge, so a read on the other port returns the
  // old word. Port B only reads. A 36-bit port A only writes, with DIB as its high half, and
  // a 36-bit port B reads with DOA as its low half.
  logic [35:0] latch_a, latch_b;

  always @(posedge CLKA) begin
    if (CEA && {CSA2, CSA1, CSA0} == 3'b000) begin
      logic [35:0] value;
      value = {data_in_b, data_in_a};
      if (WEA)
        for (int lane = 0; lane < lanes(DATA_WIDTH_A); lane++)
          if (lane_enabled(DATA_WIDTH_A, address_a, lane))
            words[word_of(DATA_WIDTH_A, address_a, lane)][9 * half_of(DATA_WIDTH_A, address_a, lane) +: 9]
              <= value[9 * lane +: 9];
      if (DATA_WIDTH_A != 36 && !(WEA && keep_a)) latch_a <= fetch(DATA_WIDTH_A, address_a);
    end
    if (RSTA) latch_a <= '0;
  end

  // A synchronous output reset clears the output latch at the clock edge whatever the clock
  // enable, which is how Yosys maps a read port's reset.
  always @(posedge CLKB) begin
    if (CEB && {CSB2, CSB1, CSB0} == 3'b000) latch_b <= fetch(DATA_WIDTH_B, address_b);
    if (RSTB) latch_b <= '0;
  end

  always @(posedge CLKB) if (WEB && CEB) $fatal(1, "DP16KD %m: writes on port B are not modelled");
  always @(posedge RSTA or posedge RSTB)
    if (RESETMODE != "SYNC" || REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD %m: only synchronous resets of unregistered outputs are modelled");

  // OUTPUTS
  assign out_a = DATA_WIDTH_B == 36 ? latch_b[17:0] : latch_a[17:0];
  assign out_b = DATA_WIDTH_B == 36 ? latch_b[35:18] : latch_b[17:0];

endmodule

/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
