//------------------------------------------------------------------------------
// cre_lane_normalize.sv
// Normalisation, FP32 rounding and special results
//------------------------------------------------------------------------------

module cre_lane_normalize (
  input  logic [27:0] sum,
  input  logic [7:0]  exponent,
  input  logic        sign,
  input  logic        subtract,
  input  logic        special,
  input  logic [15:0] special_value,

  output logic [31:0] result
);

  // A sum whose leading one is at bit 25 or above is rounded straight from the
  // adder output. A leading one further down comes only from exponents at most
  // one apart, where the sum is exact, so only that path counts leading zeros
  // and shifts, beside the three incrementers. Each incrementer covers exponent
  // and fraction, so a rounding carry moves into the exponent and can reach Inf.

  //----------------------------------------------------------------------------
  // Rounded paths
  //----------------------------------------------------------------------------

  logic [7:0]  exponent_up;
  logic [7:0]  exponent_down;

  logic        carry_round;
  logic [30:0] carry_value;
  logic        direct_round;
  logic [30:0] direct_value;
  logic        borrow_round;
  logic [30:0] borrow_value;

  assign exponent_up   = exponent + 8'd1;
  assign exponent_down = exponent - 8'd1;

  // Leading one at bit 27
  assign carry_round = sum[3] && (sum[4] || (sum[2:0] != 3'd0));
  assign carry_value = {exponent_up, sum[26:4]} + {30'd0, carry_round};

  // Leading one at bit 26
  assign direct_round = sum[2] && (sum[3] || (sum[1:0] != 2'd0));
  assign direct_value = {exponent, sum[25:3]} + {30'd0, direct_round};

  // Leading one at bit 25
  assign borrow_round = sum[1] && (sum[2] || sum[0]);
  assign borrow_value = {exponent_down, sum[24:2]} + {30'd0, borrow_round};

  //----------------------------------------------------------------------------
  // Exact path
  //----------------------------------------------------------------------------

  logic [4:0]  zeros;
  logic [27:0] cancel_shifted;
  logic [7:0]  cancel_exponent;

  always_comb begin
    zeros = 5'd28;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (sum[bit_index]) zeros = 5'(27 - bit_index);
    end
  end

  assign cancel_shifted  = sum << zeros;
  assign cancel_exponent = exponent_up - {3'd0, zeros};

  //----------------------------------------------------------------------------
  // Result select
  //----------------------------------------------------------------------------

  logic [30:0] magnitude;
  logic        tiny;
  logic        huge;

  logic        zero;

  always_comb begin
    if (sum[27]) begin
      magnitude = carry_value;
    end
    else if (sum[26]) begin
      magnitude = direct_value;
    end
    else if (sum[25]) begin
      magnitude = borrow_value;
    end
    else begin
      magnitude = {cancel_exponent, cancel_shifted[26:4]};
    end
  end

  // A tiny sum is always exact, and only a carry out of the largest binade
  // overflows before rounding
  assign zero = (sum == 28'd0);
  assign tiny = ({3'd0, zeros} > exponent);
  assign huge = sum[27] && (exponent == 8'd254);

  // An exact zero from a difference is +0, and a tiny result flushes to zero
  always_comb begin
    if (special) begin
      result = {special_value, 16'h0000};
    end
    else if (zero) begin
      result = {sign && !subtract, 31'd0};
    end
    else if (tiny) begin
      result = {sign, 31'd0};
    end
    else if (huge) begin
      result = {sign, 8'hff, 23'd0};
    end
    else begin
      result = {sign, magnitude};
    end
  end

endmodule
