// Testbench that runs nf_cell_check and its synthesized netlist on the same random stimulus.
`timescale 1ns/1ps
module nf_cell_check_tb;

  // CLOCKS
  // The periods are chosen so that no edge of one clock falls on an edge of the other.
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;

  always #5ns clk_a = !clk_a;

  initial begin
    #1.3ns;
    forever #3.5ns clk_b = !clk_b;
  end

  // DESIGNS
  logic         rst = 1'b1;
  logic [127:0] stim_a = '0;
  logic [19:0]  stim_b = '0;
  wire  [255:0] rtl_a, gate_a;
  wire  [63:0]  rtl_b, gate_b;

  nf_cell_check rtl (
    .clk_a    (clk_a),
    .clk_b    (clk_b),
    .rst      (rst),
    .stim_a   (stim_a),
    .stim_b   (stim_b),
    .result_a (rtl_a),
    .result_b (rtl_b)
  );

  nf_cell_check_netlist gates (
    .clk_a    (clk_a),
    .clk_b    (clk_b),
    .rst      (rst),
    .stim_a   (stim_a),
    .stim_b   (stim_b),
    .result_a (gate_a),
    .result_b (gate_b)
  );

  // STIMULUS
  always @(negedge clk_a) stim_a <= {$urandom, $urandom, $urandom, $urandom};
  always @(negedge clk_b) stim_b <= 20'($urandom);

  // COMPARE
  // Results are sampled 1 ns after the falling edge of their clock, when both designs are
  // settled and no other edge is near.
  int cycles;
  int errors  = 0;
  int changes = 0;
  logic [255:0] last_a = '0;

  always @(negedge clk_a) begin
    #1ns;
    if (!rst) begin
      cycles++;
      if (rtl_a != last_a) changes++;
      last_a = rtl_a;
      if (rtl_a != gate_a) begin
        errors++;
        if (errors <= 5) $display("cell check: clk_a cycle %0d: RTL %h netlist %h", cycles, rtl_a, gate_a);
      end
    end
  end

  always @(negedge clk_b) begin
    #1ns;
    if (!rst && rtl_b != gate_b) begin
      errors++;
      if (errors <= 5) $display("cell check: clk_b at %0.1f ns: RTL %h netlist %h", $realtime, rtl_b, gate_b);
    end
  end

  // RUN
  // Two asynchronous resets in mid-run, released away from both clocks.
  initial begin
    int limit;
    if (!$value$plusargs("cycles=%d", limit)) limit = 200000;
    repeat (4) @(posedge clk_a);
    #2.2ns rst = 1'b0;
    wait (cycles == limit / 3);
    #0.4ns rst = 1'b1;
    #23ns rst = 1'b0;
    wait (cycles == 2 * limit / 3);
    #2.6ns rst = 1'b1;
    #11ns rst = 1'b0;
    wait (cycles == limit);
    if (errors == 0 && changes > limit / 2)
      $display("cell check: PASS  %0d cycles, results changed in %0d", cycles, changes);
    else
      $display("cell check: FAIL  %0d cycles, %0d mismatches, results changed in %0d", cycles,
               errors, changes);
    $finish;
  end

endmodule
