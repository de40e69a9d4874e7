//------------------------------------------------------------------------------
// cre_reset.sv
// Core reset pin register and local reset copies
//------------------------------------------------------------------------------

module cre_reset
  import cre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              core_reset_n,
  output logic [SLICES-1:0] slice_reset_n,
  output logic [SLICES-1:0] west_reset_n
);

  // Pin register (R0)
  logic pin_reset_n;

  always_ff @(posedge clk) begin
    pin_reset_n <= rst_n;
  end

  // Local copies (R1)
  // Each copy sits beside the logic that it resets, so the copies are kept
  // apart from register merging.
  (* keep *)
  always_ff @(posedge clk) begin
    core_reset_n <= pin_reset_n;
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_quarter
    (* keep *)
    always_ff @(posedge clk) begin
      slice_reset_n[k] <= pin_reset_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      west_reset_n[k] <= pin_reset_n;
    end
  end

endmodule
