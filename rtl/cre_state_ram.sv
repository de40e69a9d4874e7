//------------------------------------------------------------------------------
// cre_state_ram.sv
// Reduction-state table, 128 slots of 128 bits
//------------------------------------------------------------------------------

module cre_state_ram
  import cre_pkg::*;
(
  input  logic                 clk,

  input  logic                 read_enable,
  input  logic [SLOT_BITS-1:0] read_address,
  output logic [127:0]         read_data,

  input  logic                 write_enable,
  input  logic [SLOT_BITS-1:0] write_address,
  input  logic [127:0]         write_data
);

  // Low word
  fakeregfile_128x64 u_low (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[63:0]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  // High word
  fakeregfile_128x64 u_high (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[127:64]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

endmodule
