// Runs the netlist before and after the address change side by side.
module tb_shallow_rams;

  logic       clk = 1'b0;
  logic       write_enable;
  logic [2:0] write_address, read_address;
  logic [7:0] write_data;
  logic [15:0] before_out, after_out;
  int         mismatches = 0;

  shallow_rams_before original (
    .clk (clk), .write_enable (write_enable), .write_address (write_address),
    .read_address (read_address), .write_data (write_data),
    .eight_words (before_out[3:0]), .four_words (before_out[11:4]), .two_words (before_out[15:12])
  );

  shallow_rams_after changed (
    .clk (clk), .write_enable (write_enable), .write_address (write_address),
    .read_address (read_address), .write_data (write_data),
    .eight_words (after_out[3:0]), .four_words (after_out[11:4]), .two_words (after_out[15:12])
  );

  // The first reads see the initial contents of the eight-word RAM only, so the other
  // outputs are compared once every word has been written.
  initial begin
    write_enable  = 1'b0;
    write_address = '0;
    write_data    = '0;
    for (int i = 0; i < 8; i++) begin
      read_address = 3'(i);
      #1;
      if (before_out[3:0] !== after_out[3:0]) mismatches++;
    end
    for (int i = 0; i < 8; i++) begin
      write_enable  = 1'b1;
      write_address = 3'(i);
      write_data    = 8'($urandom);
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
    for (int cycle = 0; cycle < 20000; cycle++) begin
      write_enable  = 1'($urandom);
      write_address = 3'($urandom);
      read_address  = 3'($urandom);
      write_data    = 8'($urandom);
      #4;
      if (before_out !== after_out) mismatches++;
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    if (mismatches == 0) $display("tb_shallow_rams: PASS");
    else $display("tb_shallow_rams: FAIL: %0d mismatches", mismatches);
    $finish;
  end

endmodule
