// Hsiao SECDED encoder and decoder for one 72-bit SRAM word.
module nf_ecc72 (
  input  logic [63:0] encode_data,
  output logic [7:0]  encode_check,

  input  logic [71:0] decode_word,
  output logic [63:0] decode_data,
  output logic        decode_single,
  output logic        decode_double
);

  // COLUMNS
  // Data bits 0 to 55 take the weight-3 columns and bits 56 to 63 the first weight-5 ones,
  // both in increasing order.
  function automatic logic [63:0][7:0] make_columns();
    logic [63:0][7:0] table_out;
    int               next;
    next = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3 && next < 56) begin
        table_out[next] = value[7:0];
        next++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 5 && next < 64) begin
        table_out[next] = value[7:0];
        next++;
      end
    end
    return table_out;
  endfunction

  localparam logic [63:0][7:0] COLUMNS = make_columns();

  function automatic logic [7:0] check_bits(input logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) check = check ^ COLUMNS[i];
    end
    return check;
  endfunction

  // ENCODE
  assign encode_check = check_bits(encode_data);

  function automatic logic [255:0] make_data_syndromes();
    logic [255:0] found;
    found = '0;
    for (int i = 0; i < 64; i++) found[COLUMNS[i]] = 1'b1;
    return found;
  endfunction

  localparam logic [255:0] DATA_SYNDROMES = make_data_syndromes();

  // DECODE
  // Each half of the syndrome is decoded once into 16 lines, so the correction of a data bit
  // is one AND of two shared lines instead of a compare of its own. Whether any data bit
  // flips is read from a table of the 64 columns.
  logic [7:0]  syndrome;
  logic [15:0] low_line, high_line;
  logic [63:0] correction;
  logic        flip;

  assign syndrome = check_bits(decode_word[63:0]) ^ decode_word[71:64];
  assign flip     = DATA_SYNDROMES[syndrome];

  always_comb begin
    for (int v = 0; v < 16; v++) begin
      low_line[v]  = syndrome[3:0] == 4'(v);
      high_line[v] = syndrome[7:4] == 4'(v);
    end
    for (int i = 0; i < 64; i++) correction[i] = low_line[COLUMNS[i][3:0]] && high_line[COLUMNS[i][7:4]];
  end

  assign decode_data   = decode_word[63:0] ^ correction;
  assign decode_single = syndrome != '0 && ($countones(syndrome) == 1 || flip != '0);
  assign decode_double = syndrome != '0 && !decode_single;

endmodule
