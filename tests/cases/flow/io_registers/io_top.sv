// One pad of each kind that the I/O register check tells apart, with a little logic between them.
module io_top (
  input  logic       clk,
  inout  wire  [1:0] bus,
  input  logic       ready_n,
  output logic       strobe_n,
  input  logic       rx_clk,
  input  logic       rx_data,
  output logic       tx_data,
  output logic       top_data,
  output logic       lamp_n
);

  logic [3:0] count;
  logic [1:0] bus_in, bus_delayed, bus_q, bus_out, bus_release;
  logic       ready_delayed, ready_q;
  logic       rx_delayed, rx_rise, rx_fall;

  // BRIDGE-STYLE PADS
  for (genvar i = 0; i < 2; i++) begin : lane
    DELAYG #(
      .DEL_MODE  ("SCLK_ZEROHOLD"),
      .DEL_VALUE ("DELAY0")
    ) input_delay (
      .A (bus_in[i]),
      .Z (bus_delayed[i])
    );

    IFS1P3BX input_register (.D(bus_delayed[i]), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(bus_q[i]));
    OFS1P3BX output_register (.D(count[i]), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(bus_out[i]));
    OFS1P3BX release_register (.D(count[3]), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(bus_release[i]));

    BB pad (
      .I (bus_out[i]),
      .T (bus_release[i]),
      .O (bus_in[i]),
      .B (bus[i])
    );
  end

  DELAYG #(
    .DEL_MODE  ("SCLK_ZEROHOLD"),
    .DEL_VALUE ("DELAY0")
  ) ready_delay (
    .A (ready_n),
    .Z (ready_delayed)
  );

  IFS1P3BX ready_register (.D(ready_delayed), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(ready_q));
  OFS1P3BX strobe_register (.D(ready_q ^ bus_q[0]), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(strobe_n));

  always_ff @(posedge clk) count <= count + {2'b00, bus_q[1], ready_q};

  // DDR PADS
  DELAYG #(
    .DEL_MODE  ("SCLK_CENTERED"),
    .DEL_VALUE ("DELAY0")
  ) rx_delay (
    .A (rx_data),
    .Z (rx_delayed)
  );

  IDDRX1F rx_register (.D(rx_delayed), .SCLK(rx_clk), .RST(1'b0), .Q0(rx_rise), .Q1(rx_fall));
  ODDRX1F tx_register (.D0(rx_rise), .D1(rx_fall), .SCLK(rx_clk), .RST(1'b0), .Q(tx_data));
  ODDRX1F top_register (.D0(count[0]), .D1(count[1]), .SCLK(clk), .RST(1'b0), .Q(top_data));

  // FABRIC PAD
  always_ff @(posedge clk) lamp_n <= !count[2];

endmodule
