// Yosys map that turns the netlist's TRELLIS_IO cells back into the BB and OB of the RTL.

// Synthesis maps BB to a bidirectional TRELLIS_IO and OB to an output one without T. Other
// forms are left alone, and the conversion then stops on them.
module TRELLIS_IO (inout B, input I, input T, output O);
  parameter DIR = "INPUT";
  parameter _TECHMAP_CONSTMSK_T_ = 1'b1;   // an unconnected T counts as a constant 0
  parameter _TECHMAP_CONSTVAL_T_ = 1'b0;

  generate
    if (DIR == "BIDIR")
      BB _TECHMAP_REPLACE_ (.I(I), .T(T), .O(O), .B(B));
    else if (DIR == "OUTPUT" && _TECHMAP_CONSTMSK_T_ == 1'b1 && _TECHMAP_CONSTVAL_T_ !== 1'b1)
      OB _TECHMAP_REPLACE_ (.I(I), .O(B));
    else
      wire _TECHMAP_FAIL_ = 1'b1;
  endgenerate
endmodule
