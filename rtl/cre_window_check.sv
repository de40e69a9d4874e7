//------------------------------------------------------------------------------
// cre_window_check.sv
// Isolation window match of one flit address
//------------------------------------------------------------------------------

module cre_window_check
  import cre_pkg::*;
(
  input  logic [ADDRESS_BITS-1:0]           address,
  input  logic [TENANT_BITS-1:0]            tenant,
  input  logic [WINDOWS-1:0]                window_mask,
  input  logic [WINDOWS-1:0]                window_enable,
  input  logic [WINDOWS*TENANT_BITS-1:0]    window_tenant,
  input  logic [WINDOWS*ADDRESS_BITS-1:0]   window_base,
  input  logic [WINDOWS*ADDRESS_BITS-1:0]   window_limit,
  output logic                              hit
);

  // The stored limit is already less 63, so the last byte of the 64-byte
  // flit needs no add of its own.
  logic [WINDOWS-1:0] window_hit;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    logic [ADDRESS_BITS-1:0] base;
    logic [ADDRESS_BITS-1:0] limit;
    logic                    above_base;
    logic                    below_limit;
    logic                    owned;

    assign base        = window_base[w*ADDRESS_BITS +: ADDRESS_BITS];
    assign limit       = window_limit[w*ADDRESS_BITS +: ADDRESS_BITS];
    assign above_base  = address >= base;
    assign below_limit = address <= limit;
    assign owned       = window_mask[w] && window_enable[w] && (window_tenant[w*TENANT_BITS +: TENANT_BITS] == tenant);

    assign window_hit[w] = owned && above_base && below_limit;
  end

  assign hit = |window_hit;

endmodule
