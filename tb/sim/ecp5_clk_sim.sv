// Behavioural models of the ECP5 PLL and internal oscillator.

/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTITOP */
/* verilator lint_off UNUSEDPARAM */   // parameters kept so instances match the primitives
/* verilator lint_off UNUSEDSIGNAL */  // phase-step and standby inputs are not modelled
/* verilator lint_off BLKSEQ */        // the input monitor keeps its state in variables
/* verilator lint_off PROCASSINIT */   // power-up values of the model's state
/* verilator lint_off ZERODLY */       // an output in phase with the feedback starts at once

// The outputs start on a CLKI edge once four input periods in a row agree within 1%, and
// LOCK follows after lock_delay. A stopped input, or a call of unlock_for, stops the
// outputs and drops LOCK at once.
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  timeunit 1ns;
  timeprecision 1ps;

  // SETTINGS
  function automatic int divider(input int index);
    case (index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  // Phase of an output in VCO cycles, CPHASE whole cycles and FPHASE eighths.
  function automatic real phase(input int index);
    case (index)
      0:       return CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
      1:       return CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
      2:       return CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
      default: return CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction


  // Icarus cannot compare string parameters in a constant expression, so these settings
  // are decoded at run time.
  int       feedback;
  bit [3:0] output_on;

  initial begin
    string setting [4];
    string path;
    setting = '{CLKOP_ENABLE, CLKOS_ENABLE, CLKOS2_ENABLE, CLKOS3_ENABLE};
    for (int i = 0; i < 4; i++) output_on[i] = setting[i] == "ENABLED";
    path = FEEDBK_PATH;
    if (path == "CLKOS" || path == "INT_OS")        feedback = 1;
    else if (path == "CLKOS2" || path == "INT_OS2") feedback = 2;
    else if (path == "CLKOS3" || path == "INT_OS3") feedback = 3;
    else                                            feedback = 0;
  end

  // TEST CONTROLS
  // lock_delay can be changed by a testbench. test_unlock, forced high or set through
  // unlock_for, holds the PLL out of lock with its outputs stopped.
  realtime lock_delay  = 4us;
  logic    test_unlock = 1'b0;

  task automatic unlock_for(input realtime duration);
    test_unlock = 1'b1;
    #(duration);
    test_unlock = 1'b0;
  endtask

  // INPUT MONITOR
  realtime input_period = 0.0;
  realtime last_edge    = 0.0;
  realtime run_since    = 0.0;
  int      steady_edges = 0;
  logic    running      = 1'b0;
  logic    input_lost   = 1'b0;

  always @(posedge CLKI) begin
    realtime period;
    realtime difference;
    period = $realtime - last_edge;
    last_edge = $realtime;
    difference = period > input_period ? period - input_period : input_period - period;
    if (input_period > 0.0 && difference < input_period / 100.0) begin
      if (steady_edges < 4) steady_edges = steady_edges + 1;
    end else begin
      steady_edges = 0;
    end
    input_period = period;
    if (test_unlock || steady_edges < 4) begin
      running = 1'b0;
    end else if (!running) begin
      running   = 1'b1;
      run_since = $realtime;
    end
  end

  // LOCK
  initial begin
    LOCK     = 1'b0;
    INTLOCK  = 1'b0;
    CLKINTFB = 1'b0;
  end

  always begin
    #10ns;
    input_lost = input_period == 0.0 || $realtime - last_edge > 3.0 * input_period;
    LOCK = running && !input_lost && !test_unlock && $realtime - run_since >= lock_delay;
    INTLOCK = LOCK;
  end

  assign REFCLK = CLKI;

  // OUTPUTS
  function automatic realtime vco_period();
    return input_period * CLKI_DIV / (CLKFB_DIV * divider(feedback));
  endfunction

  // Delay from the input edge to an output's first rising edge, aligning the feedback
  // output with CLKI as the loop does.
  function automatic realtime start_delay(input int index);
    real cycles;
    cycles = phase(index) - phase(feedback);
    while (cycles < 0.0) cycles = cycles + divider(index);
    return cycles * vco_period();
  endfunction

  logic [3:0] clock_out;

  for (genvar i = 0; i < 4; i++) begin : output_clock
    initial clock_out[i] = 1'b0;

    always begin
      if (!output_on[i] || !running || input_lost || test_unlock) begin
        clock_out[i] = 1'b0;
        do @(posedge CLKI); while (!output_on[i] || !running || test_unlock);
        #(start_delay(i));
      end
      clock_out[i] = 1'b1;
      #(vco_period() * divider(i) / 2.0);
      clock_out[i] = 1'b0;
      #(vco_period() * divider(i) / 2.0);
    end
  end

  assign CLKOP  = clock_out[0];
  assign CLKOS  = clock_out[1];
  assign CLKOS2 = clock_out[2];
  assign CLKOS3 = clock_out[3];

endmodule

// OSCG runs at a nominal 310 MHz divided by DIV. A testbench can set frequency_scale to
// try the ends of the oscillator's tolerance.
module OSCG #(
  parameter int DIV = 128
) (
  output logic OSC
);

  timeunit 1ns;
  timeprecision 1ps;

  real frequency_scale = 1.0;

  initial OSC = 1'b0;

  always begin
    #(DIV / (0.310 * frequency_scale) / 2.0);
    OSC = ~OSC;
  end

endmodule

/* verilator lint_on ZERODLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on MULTITOP */
/* verilator lint_on DECLFILENAME */

// DCCA is the primary clock buffer with its enable.
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI & CE;

endmodule
