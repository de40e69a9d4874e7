//------------------------------------------------------------------------------
// fakeregfile_128x64.sv
// Simulation model of the 128x64 1R1W register file
//------------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,

  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Read port
  // Both clocks are tied in every wrapper, so a collision with a write is
  // judged at the read edge from the write port's inputs. Data is unknown
  // after an edge without a read and after a read of the word being written.
  always_ff @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in)) begin
      rdata_out <= memory[raddr_in];
    end
    else begin
      rdata_out <= 'x;
    end
  end

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
