// Distributed RAMs of 8, 4 and 2 words, the first with initial contents.
module shallow_rams (
  input  logic       clk,
  input  logic       write_enable,
  input  logic [2:0] write_address,
  input  logic [2:0] read_address,
  input  logic [7:0] write_data,
  output logic [3:0] eight_words,
  output logic [7:0] four_words,
  output logic [3:0] two_words
);

  logic [3:0] eight [8];
  logic [7:0] four [4];
  logic [3:0] two [2];

  initial
    for (int i = 0; i < 8; i++) eight[i] = 4'(i * 3 + 1);

  always_ff @(posedge clk)
    if (write_enable) begin
      eight[write_address]     <= write_data[3:0];
      four[write_address[1:0]] <= write_data;
      two[write_address[0]]    <= write_data[7:4];
    end

  assign eight_words = eight[read_address];
  assign four_words  = four[read_address[1:0]];
  assign two_words   = two[read_address[0]];

endmodule
