//------------------------------------------------------------------------------
// cre_lane_align.sv
// Operand compare and alignment after the partial sum read
//------------------------------------------------------------------------------

module cre_lane_align (
  input  logic [31:0] psum,
  input  logic [15:0] operand,
  input  logic        operand_zero,
  input  logic        operand_inf,
  input  logic        operand_nan,

  output logic [23:0] larger,
  output logic [26:0] smaller,
  output logic [7:0]  exponent,
  output logic        sign,
  output logic        subtract,
  output logic        nan,
  output logic        inf,
  output logic        inf_sign
);

  //----------------------------------------------------------------------------
  // Operand fields
  //----------------------------------------------------------------------------

  logic        psum_sign;
  logic [7:0]  psum_exponent;
  logic        psum_zero;
  logic        psum_top;
  logic        psum_inf;
  logic        psum_nan;
  logic [23:0] psum_significand;
  logic [14:0] psum_magnitude;

  logic        operand_sign;
  logic [7:0]  operand_exponent;
  logic [7:0]  operand_significand;

  assign psum_sign        = psum[31];
  assign psum_exponent    = psum[30:23];
  assign psum_zero        = (psum_exponent == 8'h00);
  assign psum_top         = (psum_exponent == 8'hff);
  assign psum_inf         = psum_top && (psum[22:0] == 23'd0);
  assign psum_nan         = psum_top && (psum[22:0] != 23'd0);
  assign psum_significand = psum_zero ? 24'd0 : {1'b1, psum[22:0]};
  assign psum_magnitude   = psum_zero ? 15'd0 : psum[30:16];

  assign operand_sign        = operand[15];
  assign operand_exponent    = operand[14:7];
  assign operand_significand = {!operand_zero, operand[6:0]};

  //----------------------------------------------------------------------------
  // Order and distances
  //----------------------------------------------------------------------------

  logic        psum_larger;
  logic [7:0]  psum_distance;
  logic [7:0]  operand_distance;
  logic        psum_far;
  logic        operand_far;

  // The widened operand has 16 zero low bits, so its upper half decides the order
  assign psum_larger = (psum_magnitude >= operand[14:0]);

  // Each operand is shifted by its distance below the other. The distance of
  // the larger one wraps and is never used, so no clamp sits ahead of the
  // shifters, and the order compare runs beside them.
  assign psum_distance    = operand_exponent - psum_exponent;
  assign operand_distance = psum_exponent - operand_exponent;
  assign psum_far         = (psum_distance[7:5] != 3'd0);
  assign operand_far      = (operand_distance[7:5] != 3'd0);

  //----------------------------------------------------------------------------
  // Alignment shift with guard, round and sticky positions
  //----------------------------------------------------------------------------

  logic [26:0] psum_field;
  logic [26:0] operand_field;
  logic [26:0] psum_shifted;
  logic [26:0] operand_shifted;
  logic [31:0] psum_lost;
  logic [31:0] operand_lost;
  logic        psum_sticky;
  logic        operand_sticky;
  logic [26:0] psum_kept;
  logic [26:0] operand_kept;
  logic [26:0] psum_aligned;
  logic [26:0] operand_aligned;

  assign psum_field    = {psum_significand, 3'd0};
  assign operand_field = {operand_significand, 19'd0};

  assign psum_shifted    = psum_field >> psum_distance[4:0];
  assign operand_shifted = operand_field >> operand_distance[4:0];

  // Sticky bits come from a table of the bits lost at each distance, indexed
  // like the shifter, so they are ready with the shifted field
  always_comb begin
    for (int distance = 0; distance < 32; distance++) begin
      psum_lost[distance]    = ((psum_field & ~({27{1'b1}} << distance)) != 27'd0);
      operand_lost[distance] = ((operand_field & ~({27{1'b1}} << distance)) != 27'd0);
    end
  end

  assign psum_sticky    = psum_far ? !psum_zero : psum_lost[psum_distance[4:0]];
  assign operand_sticky = operand_far ? !operand_zero : operand_lost[operand_distance[4:0]];

  assign psum_kept    = psum_far ? 27'd0 : psum_shifted;
  assign operand_kept = operand_far ? 27'd0 : operand_shifted;

  assign psum_aligned    = {psum_kept[26:1], psum_kept[0] || psum_sticky};
  assign operand_aligned = {operand_kept[26:1], operand_kept[0] || operand_sticky};

  //----------------------------------------------------------------------------
  // Big and smaller operands, special results
  //----------------------------------------------------------------------------

  assign larger      = psum_larger ? psum_significand : {operand_significand, 16'd0};
  assign smaller    = psum_larger ? operand_aligned : psum_aligned;
  assign exponent = psum_larger ? psum_exponent : operand_exponent;
  assign sign     = psum_larger ? psum_sign : operand_sign;
  assign subtract = psum_sign ^ operand_sign;
  assign nan      = psum_nan || operand_nan || (psum_inf && operand_inf && (psum_sign != operand_sign));
  assign inf      = psum_inf || operand_inf;
  assign inf_sign = psum_inf ? psum_sign : operand_sign;

endmodule
