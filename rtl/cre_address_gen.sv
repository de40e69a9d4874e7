//------------------------------------------------------------------------------
// cre_address_gen.sv
// Stride expansion and peer address add
//------------------------------------------------------------------------------

module cre_address_gen
  import cre_pkg::*;
(
  input  logic [ADDRESS_BITS-1:0] last_address,
  input  logic [ADDRESS_BITS-1:0] stride,
  output logic [ADDRESS_BITS-1:0] next_address,
  input  logic [ADDRESS_BITS-1:0] peer_entry,
  input  logic [ADDRESS_BITS-1:0] chunk_address,
  output logic [ADDRESS_BITS-1:0] flit_address
);

  // Both sums wrap at 2^64.
  assign next_address = last_address + stride;
  assign flit_address = peer_entry + chunk_address;

endmodule
