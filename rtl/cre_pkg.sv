//------------------------------------------------------------------------------
// cre_pkg.sv
// Shared sizes of the reduction engine
//------------------------------------------------------------------------------

package cre_pkg;

  // slice datapath
  localparam int LANES             = 8;
  localparam int SLICES            = 4;
  localparam int SLICE_BITS        = 16 * LANES;

  // tables
  localparam int SLOTS             = 128;
  localparam int SLOT_BITS         = 7;
  localparam int RESULT_ENTRIES    = 64;
  localparam int RESULT_BITS       = 6;
  localparam int JOBS              = 64;
  localparam int JOB_BITS          = 6;
  localparam int PEER_ENTRIES      = 256;
  localparam int PEER_INDEX_BITS   = 5;
  localparam int MAX_PEERS         = 32;
  localparam int WINDOWS           = 8;
  localparam int CHUNK_BITS        = 38;
  localparam int TENANT_BITS       = 8;

  // links
  localparam int FLIT_BITS         = 512;
  localparam int HEADER_BITS       = 64;
  localparam int ADDRESS_BITS      = 64;
  localparam int CREDITS           = 16;

  // scan
  localparam int TOP_SCAN_CHAINS   = 40;
  localparam int SLICE_SCAN_CHAINS = 6;

endpackage
