// Crossings from clock a into clock b, with the Gray code either registered or formed by logic.
module crossings #(
  parameter bit GRAY_LOGIC = 1'b0
) (
  input  logic       clk_a,
  input  logic       rst_a,
  input  logic       step,
  input  logic       clk_b,
  input  logic       rst_b,
  output logic [3:0] count_b,
  output logic       toggle_b,
  output logic       rst_b_sync
);

  // SOURCE
  logic [3:0] count;
  logic [3:0] gray;
  logic [3:0] gray_in;
  logic       toggle;

  always_ff @(posedge clk_a or posedge rst_a) begin
    if (rst_a) begin
      count  <= '0;
      gray   <= '0;
      toggle <= 1'b0;
    end else if (step) begin
      count  <= count + 1'b1;
      gray   <= (count + 1'b1) ^ ((count + 1'b1) >> 1);
      toggle <= !toggle;
    end
  end

  assign gray_in = GRAY_LOGIC ? count ^ (count >> 1) : gray;

  // DESTINATION
  logic [3:0] gray_b;

  nf_reset_sync reset_stage (
    .clk     (clk_b),
    .rst_in  (rst_b),
    .rst_out (rst_b_sync)
  );

  nf_sync #(.WIDTH(4)) gray_stage (
    .clk      (clk_b),
    .rst      (rst_b_sync),
    .async_in (gray_in),
    .sync_out (gray_b)
  );

  nf_sync toggle_stage (
    .clk      (clk_b),
    .rst      (rst_b_sync),
    .async_in (toggle),
    .sync_out (toggle_b)
  );

  always_ff @(posedge clk_b) count_b <= gray_b ^ (gray_b >> 1) ^ (gray_b >> 2) ^ (gray_b >> 3);

endmodule

module crossings_registered (
  input  logic       clk_a,
  input  logic       rst_a,
  input  logic       step,
  input  logic       clk_b,
  input  logic       rst_b,
  output logic [3:0] count_b,
  output logic       toggle_b,
  output logic       rst_b_sync
);

  crossings #(.GRAY_LOGIC(1'b0)) unit (.*);

endmodule

module crossings_logic (
  input  logic       clk_a,
  input  logic       rst_a,
  input  logic       step,
  input  logic       clk_b,
  input  logic       rst_b,
  output logic [3:0] count_b,
  output logic       toggle_b,
  output logic       rst_b_sync
);

  crossings #(.GRAY_LOGIC(1'b1)) unit (.*);

endmodule
