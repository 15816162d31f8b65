// Pipelined NoBL SRAM pair controller with every pin registered in its I/O cell.
module nf_sram_ctrl
  import nf_conn_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     access_valid,
  input  logic                     access_write,
  input  logic                     access_way,
  input  logic [CT_BUCKET_W-1:0]   access_bucket,
  input  logic [2:0]               access_word,
  input  logic [63:0]              access_data,

  output logic                     read_valid,
  output logic [63:0]              read_data,
  output logic                     read_single,
  output logic                     read_double,

  inout  wire  [71:0]              sram_dq,
  output logic [CT_ADDR_W-1:0]     sram_addr,
  output logic                     sram_ce_n,
  output logic                     sram_we_n,
  output logic                     sram_adv_ld_n,
  output logic                     sram_oe_n,
  output logic [1:0]               sram_clk_out
);

  // ENCODE AND ISSUE STAGE
  logic [7:0]           encode_check;
  logic [63:0]          unused_data;
  logic                 unused_single, unused_double;
  logic                 issue_valid, issue_write;
  logic [CT_ADDR_W-1:0] issue_address;
  logic [71:0]          issue_word;

  nf_ecc72 encoder (
    .encode_data   (access_data),
    .encode_check  (encode_check),
    .decode_word   (72'd0),
    .decode_data   (unused_data),
    .decode_single (unused_single),
    .decode_double (unused_double)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_write <= 1'b0;
    end else begin
      issue_valid <= access_valid;
      issue_write <= access_valid && access_write;
    end
  end

  always_ff @(posedge clk) begin
    issue_address <= ct_word_address(access_way, access_bucket, access_word);
    issue_word    <= {encode_check, access_data};
  end

  // ADDRESS AND CONTROL PINS
  logic [CT_ADDR_W+3:0] control_out;
  logic [CT_ADDR_W+3:0] control_pin;

  assign control_out = {issue_address, !issue_valid, !issue_write, 1'b0, 1'b0};
  assign {sram_addr, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n} = control_pin;

  for (genvar i = 0; i < CT_ADDR_W + 4; i++) begin : control_io
    logic registered;

    ODDRX1F control_register (
      .SCLK (clk),
      .RST  (1'b0),
      .D0   (control_out[i]),
      .D1   (control_out[i]),
      .Q    (registered)
    );

    OB pad (
      .I (registered),
      .O (control_pin[i])
    );
  end

  // FORWARDED CLOCKS
  // Inverted, so the SRAMs sample half a cycle after the address and control leave the I/O
  // registers.
  for (genvar i = 0; i < 2; i++) begin : clock_io
    logic registered;

    ODDRX1F clock_register (
      .SCLK (clk),
      .RST  (1'b0),
      .D0   (1'b0),
      .D1   (1'b1),
      .Q    (registered)
    );

    OB pad (
      .I (registered),
      .O (sram_clk_out[i])
    );
  end

  // WRITE DATA
  // The SRAM takes write data two of its clocks after the address. The address register (DDR)
  // drives two cycles after it samples and the data register (SDR) from the edge that samples,
  // so the word waits four cycles here and reaches the pins two cycles after the address.
  logic [71:0] write_word_d1, write_word_d2, write_word_d3, write_word_d4;
  logic        write_d1, write_d2, write_d3, write_d4;
  logic [71:0] dq_in;

  // The write pipeline has no reset. A write whose command has reached the address register
  // before a reset then still gets its data at the pins, instead of being stored from a
  // floating bus. A reset stops new writes at the issue stage.
  always_ff @(posedge clk) begin
    write_d1      <= issue_write;
    write_d2      <= write_d1;
    write_d3      <= write_d2;
    write_d4      <= write_d3;
    write_word_d1 <= issue_word;
    write_word_d2 <= write_word_d1;
    write_word_d3 <= write_word_d2;
    write_word_d4 <= write_word_d3;
  end

  // DATA PINS
  // Data, enable and capture registers sit together in each pin's I/O cell. The enable
  // register is a preset type, so the pins float from configuration until the first write.
  // Read data is valid around our third rising edge after its address leaves, and a fixed
  // input delay of 16 steps (about 0.4 ns) gives that edge its hold margin.
  for (genvar i = 0; i < 72; i++) begin : dq_io
    logic data_out, drive_n, pin_in, pin_delayed;

    OFS1P3DX data_register (
      .D    (write_word_d4[i]),
      .SP   (1'b1),
      .SCLK (clk),
      .CD   (1'b0),
      .Q    (data_out)
    );

    OFS1P3BX enable_register (
      .D    (!write_d4),
      .SP   (1'b1),
      .SCLK (clk),
      .PD   (1'b0),
      .Q    (drive_n)
    );

    BB pad (
      .I (data_out),
      .T (drive_n),
      .O (pin_in),
      .B (sram_dq[i])
    );

    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (16)
    ) input_delay (
      .A (pin_in),
      .Z (pin_delayed)
    );

    IFS1P3DX capture_register (
      .D    (pin_delayed),
      .SP   (1'b1),
      .SCLK (clk),
      .CD   (1'b0),
      .Q    (dq_in[i])
    );
  end

  // READ RETURN
  localparam int PIN_DELAY = CT_RD_LATENCY - 3;

  logic [PIN_DELAY-1:0] read_pending;
  logic [71:0]          read_word;
  logic                 read_word_valid;
  logic [63:0]          decode_data;
  logic                 decode_single, decode_double;
  logic [7:0]           unused_check;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_pending    <= '0;
      read_word_valid <= 1'b0;
      read_valid      <= 1'b0;
    end else begin
      read_pending    <= {read_pending[PIN_DELAY-2:0], issue_valid && !issue_write};
      read_word_valid <= read_pending[PIN_DELAY-1];
      read_valid      <= read_word_valid;
    end
  end

  always_ff @(posedge clk) read_word <= dq_in;

  nf_ecc72 decoder (
    .encode_data   (64'd0),
    .encode_check  (unused_check),
    .decode_word   (read_word),
    .decode_data   (decode_data),
    .decode_single (decode_single),
    .decode_double (decode_double)
  );

  always_ff @(posedge clk) begin
    read_data   <= decode_data;
    read_single <= decode_single;
    read_double <= decode_double;
  end

endmodule
