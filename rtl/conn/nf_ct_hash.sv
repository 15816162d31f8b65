// Both bucket hashes of a connection key, 32 key bits a cycle, reduced without a multiplier.
module nf_ct_hash
  import nf_pkg::*;
  import nf_conn_pkg::*;
#(
  parameter int ID_W = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   start,
  output logic                   ready,
  input  logic [63:0]            word0,
  input  logic [63:0]            word1,
  input  logic [ID_W-1:0]        id_in,

  output logic                   done,
  output logic [ID_W-1:0]        id_out,
  output logic [CT_BUCKET_W-1:0] bucket0,
  output logic [CT_BUCKET_W-1:0] bucket1
);

  function automatic logic [31:0] crc_serial(input logic [31:0] crc, input logic [31:0] data,
                                             input logic [31:0] poly);
    logic [31:0] next;
    next = crc;
    for (int i = 31; i >= 0; i--) begin
      if (next[31] ^ data[i]) next = {next[30:0], 1'b0} ^ poly;
      else                    next = {next[30:0], 1'b0};
    end
    return next;
  endfunction

  // A 32-bit step over 32 data bits depends only on the CRC XORed with the data, so the
  // register holds that sum and the step is a flat XOR network of 32 inputs, one constant
  // column for each.
  function automatic logic [31:0][31:0] step_columns(input logic [31:0] poly);
    logic [31:0][31:0] columns;
    for (int j = 0; j < 32; j++) columns[j] = crc_serial(32'd1 << j, 32'd0, poly);
    return columns;
  endfunction

  localparam logic [31:0][31:0] COLUMNS0 = step_columns(CT_POLY0);
  localparam logic [31:0][31:0] COLUMNS1 = step_columns(CT_POLY1);

  function automatic logic [31:0] crc_step(input logic [31:0] sum, input logic [31:0][31:0] columns);
    logic [31:0] next;
    next = '0;
    for (int j = 0; j < 32; j++)
      if (sum[j]) next = next ^ columns[j];
    return next;
  endfunction

  // HASH KEY
  logic [127:0] hash_key;
  ct_key_t      key_in;

  always_comb begin
    key_in          = {word0, word1};
    key_in.valid    = 1'b0;
    key_in.state    = '0;
    key_in.expiry   = '0;
    if (key_in.kind != KIND_CANONICAL) begin
      key_in.kind   = KIND_SERVICE;
      key_in.addr_b = '0;
      key_in.port_b = '0;
      key_in.proto[7:4] = '0;
    end
    hash_key = key_in;
  end

  // CRC STAGE
  // crc0 and crc1 hold the CRC XORed with the key word still to come, which is zero after
  // the fourth step, so they end holding the CRC itself.
  logic [95:0]     shift;
  logic [31:0]     crc0, crc1;
  logic [1:0]      count;
  logic            busy;
  logic            crc_done;
  logic [ID_W-1:0] crc_id;

  assign ready = !busy;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy     <= 1'b0;
      crc_done <= 1'b0;
      count    <= '0;
      shift    <= '0;
      crc0     <= '0;
      crc1     <= '0;
      crc_id   <= '0;
    end else begin
      crc_done <= 1'b0;
      if (start && !busy) begin
        busy   <= 1'b1;
        count  <= '0;
        shift  <= hash_key[95:0];
        crc0   <= ~hash_key[127:96];
        crc1   <= ~hash_key[127:96];
        crc_id <= id_in;
      end else if (busy) begin
        crc0  <= crc_step(crc0, COLUMNS0) ^ shift[95:64];
        crc1  <= crc_step(crc1, COLUMNS1) ^ shift[95:64];
        shift <= {shift[63:0], 32'd0};
        count <= count + 1'b1;
        if (count == 2'd3) begin
          busy     <= 1'b0;
          crc_done <= 1'b1;
        end
      end
    end
  end

  // REDUCTION
  // h * 104857 = h * 2^16 + h * 9 * 17 * 257, one adder a stage.
  logic [35:0] times9_0, times9_1;
  logic [39:0] times153_0, times153_1;
  logic [47:0] times39321_0, times39321_1;
  logic [31:0] hash0_d1, hash1_d1, hash0_d2, hash1_d2, hash0_d3, hash1_d3;
  /* verilator lint_off UNUSEDSIGNAL */  // only the top 17 bits of the product are the bucket
  logic [48:0] product0, product1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  stage_valid;
  logic [ID_W-1:0] id_d1, id_d2, id_d3, id_d4;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], crc_done};
    end
  end

  always_ff @(posedge clk) begin
    times9_0     <= {4'd0, crc0} + {1'b0, crc0, 3'd0};
    times9_1     <= {4'd0, crc1} + {1'b0, crc1, 3'd0};
    hash0_d1     <= crc0;
    hash1_d1     <= crc1;
    id_d1        <= crc_id;

    times153_0   <= {4'd0, times9_0} + {times9_0, 4'd0};
    times153_1   <= {4'd0, times9_1} + {times9_1, 4'd0};
    hash0_d2     <= hash0_d1;
    hash1_d2     <= hash1_d1;
    id_d2        <= id_d1;

    times39321_0 <= {8'd0, times153_0} + {times153_0, 8'd0};
    times39321_1 <= {8'd0, times153_1} + {times153_1, 8'd0};
    hash0_d3     <= hash0_d2;
    hash1_d3     <= hash1_d2;
    id_d3        <= id_d2;

    product0     <= {1'b0, times39321_0} + {1'b0, hash0_d3, 16'd0};
    product1     <= {1'b0, times39321_1} + {1'b0, hash1_d3, 16'd0};
    id_d4        <= id_d3;
  end

  assign done    = stage_valid[3];
  assign id_out  = id_d4;
  assign bucket0 = product0[48:32];
  assign bucket1 = product1[48:32];

endmodule
