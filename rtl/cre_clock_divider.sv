//------------------------------------------------------------------------------
// cre_clock_divider.sv
// AXI clock at half the core rate
//------------------------------------------------------------------------------

module cre_clock_divider (
  input  logic clk,
  input  logic core_reset_n,
  input  logic scan_en,
  output logic axi_clk,
  output logic axi_phase
);

  logic phase;
  logic reset_seen_n;
  logic reset_release;

  always_ff @(posedge clk) begin
    reset_seen_n <= core_reset_n;
  end

  // The phase keeps toggling through a core reset, so axi_clk never stops.
  // At release it is forced closed, which can only lengthen one AXI period
  // (to 3 ns) and never shorten one.
  assign reset_release = core_reset_n && !reset_seen_n;

  always_ff @(posedge clk) begin
    phase <= !phase && !reset_release;
  end

  // The phase flop is high in the core cycle before each axi_clk rise, so it
  // drives the port as well. Both sit under the AXI pins.
  assign axi_phase = phase;

  cre_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule
