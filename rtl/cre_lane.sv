//------------------------------------------------------------------------------
// cre_lane.sv
// Element lane: BF16 widening, FP32 add, BF16 rounding
//------------------------------------------------------------------------------

module cre_lane (
  input  logic        clk,

  input  logic        element_valid,
  input  logic [15:0] element,

  input  logic        read_valid,
  input  logic [31:0] psum_read_data,

  input  logic        add_valid,
  input  logic        add_first,

  input  logic        round_valid,

  output logic [31:0] psum_write_data,
  output logic [15:0] result_element
);

  //----------------------------------------------------------------------------
  // Cycle 2: widen and classify the contribution
  //----------------------------------------------------------------------------

  logic        element_zero;
  logic        element_top;
  logic        element_nan;
  logic [15:0] element_canonical;

  logic [15:0] operand;
  logic        operand_zero;
  logic        operand_inf;
  logic        operand_nan;

  assign element_zero = (element[14:7] == 8'h00);
  assign element_top  = (element[14:7] == 8'hff);
  assign element_nan  = element_top && (element[6:0] != 7'd0);

  // Subnormals flush to zero of the same sign, and every NaN becomes the canonical one
  always_comb begin
    if (element_nan) begin
      element_canonical = 16'h7fc0;
    end
    else if (element_zero) begin
      element_canonical = {element[15], 15'd0};
    end
    else begin
      element_canonical = element;
    end
  end

  always_ff @(posedge clk) begin
    if (element_valid) begin
      operand      <= element_canonical;
      operand_zero <= element_zero;
      operand_inf  <= element_top && !element_nan;
      operand_nan  <= element_nan;
    end
  end

  //----------------------------------------------------------------------------
  // Cycle 3: compare and align after the partial sum read
  //----------------------------------------------------------------------------

  logic [23:0] larger;
  logic [26:0] smaller;
  logic [7:0]  exponent;
  logic        sign;
  logic        subtract;
  logic        nan;
  logic        inf;
  logic        inf_sign;

  logic [23:0] align_larger;
  logic [26:0] align_smaller;
  logic [7:0]  align_exponent;
  logic        align_sign;
  logic        align_subtract;
  logic        align_nan;
  logic        align_inf;
  logic        align_inf_sign;
  logic [15:0] align_operand;

  cre_lane_align u_align (
    .psum         (psum_read_data),
    .operand      (operand),
    .operand_zero (operand_zero),
    .operand_inf  (operand_inf),
    .operand_nan  (operand_nan),
    .larger       (larger),
    .smaller      (smaller),
    .exponent     (exponent),
    .sign         (sign),
    .subtract     (subtract),
    .nan          (nan),
    .inf          (inf),
    .inf_sign     (inf_sign)
  );

  always_ff @(posedge clk) begin
    if (read_valid) begin
      align_larger   <= larger;
      align_smaller  <= smaller;
      align_exponent <= exponent;
      align_sign     <= sign;
      align_subtract <= subtract;
      align_nan      <= nan;
      align_inf      <= inf;
      align_inf_sign <= inf_sign;
      align_operand  <= operand;
    end
  end

  //----------------------------------------------------------------------------
  // Cycle 4: add
  //----------------------------------------------------------------------------

  logic [27:0] sum;

  logic [27:0] sum_value;
  logic [7:0]  sum_exponent;
  logic        sum_sign;
  logic        sum_subtract;
  logic        sum_special;
  logic [15:0] sum_special_value;

  cre_lane_add u_add (
    .larger   (align_larger),
    .smaller  (align_smaller),
    .subtract (align_subtract),
    .sum      (sum)
  );

  // A first arrival is stored as its own canonical value
  always_ff @(posedge clk) begin
    if (add_valid) begin
      sum_value    <= sum;
      sum_exponent <= align_exponent;
      sum_sign     <= align_sign;
      sum_subtract <= align_subtract;
      sum_special  <= add_first || align_nan || align_inf;
      if (add_first) begin
        sum_special_value <= align_operand;
      end
      else if (align_nan) begin
        sum_special_value <= 16'h7fc0;
      end
      else begin
        sum_special_value <= {align_inf_sign, 15'h7f80};
      end
    end
  end

  //----------------------------------------------------------------------------
  // Cycle 5: normalise and round to FP32, partial sum write data
  //----------------------------------------------------------------------------

  cre_lane_normalize u_normalize (
    .sum           (sum_value),
    .exponent      (sum_exponent),
    .sign          (sum_sign),
    .subtract      (sum_subtract),
    .special       (sum_special),
    .special_value (sum_special_value),
    .result        (psum_write_data)
  );

  //----------------------------------------------------------------------------
  // Cycle 6: round the final sum to BF16
  //----------------------------------------------------------------------------

  logic [31:0] total;
  logic        total_round;

  always_ff @(posedge clk) begin
    if (round_valid) total <= psum_write_data;
  end

  // Sums are canonical, so a NaN has a zero low half and needs no case of its own
  assign total_round    = total[15] && (total[16] || (total[14:0] != 15'd0));
  assign result_element = total[31:16] + {15'd0, total_round};

endmodule
