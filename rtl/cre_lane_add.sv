//------------------------------------------------------------------------------
// cre_lane_add.sv
// Significand add or subtract of the aligned operands
//------------------------------------------------------------------------------

module cre_lane_add (
  input  logic [23:0] larger,
  input  logic [26:0] smaller,
  input  logic        subtract,

  output logic [27:0] sum
);

  logic [27:0] addend;
  logic [28:0] total;

  // The larger operand is never below the smaller one, so a difference is never negative
  assign addend = {subtract, smaller ^ {27{subtract}}};

  // The extra low bit carries the increment of the two's complement into a
  // single adder
  assign total = {1'b0, larger, 3'd0, subtract} + {addend, subtract};
  assign sum   = total[28:1];

endmodule
