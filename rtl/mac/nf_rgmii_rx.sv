// RGMII receive pins to a byte stream on the PHY's receive clock.
module nf_rgmii_rx (
  input  logic       rgmii_rxc,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,

  output logic [7:0] rx_data,
  output logic       rx_dv,
  output logic       rx_er
);

  logic [4:0] pin;
  logic [4:0] delayed;
  logic [4:0] rise;
  logic [4:0] fall;

  assign pin = {rgmii_rx_ctl, rgmii_rxd};

  // The PHY runs with its receive clock delay on, so data is centred on RXC at the pins.
  // SCLK_CENTERED removes the global clock insertion delay from the capture window. nextpnr
  // puts a numeric DEL_VALUE in place of the mode's own delay, so the value is given as the
  // string that leaves the mode in force.
  for (genvar i = 0; i < 5; i++) begin : lane
    DELAYG #(
      .DEL_MODE  ("SCLK_CENTERED"),
      .DEL_VALUE ("DELAY0")
    ) input_delay (
      .A (pin[i]),
      .Z (delayed[i])
    );

    IDDRX1F capture (
      .D    (delayed[i]),
      .SCLK (rgmii_rxc),
      .RST  (1'b0),
      .Q0   (rise[i]),
      .Q1   (fall[i])
    );
  end

  // Rising edge carries the low nibble and RX_DV, falling edge the high nibble and
  // RX_DV xor RX_ER.
  always_ff @(posedge rgmii_rxc) begin
    rx_data <= {fall[3:0], rise[3:0]};
    rx_dv   <= rise[4];
    rx_er   <= rise[4] ^ fall[4];
  end

endmodule
