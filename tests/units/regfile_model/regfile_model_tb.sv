//------------------------------------------------------------------------------
// regfile_model_tb.sv
// Check of the register file simulation models
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module regfile_model_tb;

  //----------------------------------------------------------------------------
  // Models under test
  //----------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        ren;
  logic [6:0]  raddr;
  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic [63:0] rdata_large;
  logic [63:0] rdata_small;

  fakeregfile_128x64 u_large (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata_large),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_64x64 u_small (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr[5:0]),
    .rdata_out (rdata_small),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr[5:0]),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

  always #0.5 clk = !clk;

  //----------------------------------------------------------------------------
  // Access and check helpers
  //----------------------------------------------------------------------------

  int errors = 0;

  // One edge with the given accesses; outputs are checked half a cycle later
  task automatic edge_access(input logic read, input logic [6:0] read_address,
                             input logic write, input logic [6:0] write_address,
                             input logic [63:0] write_data);
    @(negedge clk);
    ren   = read;
    raddr = read_address;
    wen   = write;
    waddr = write_address;
    wdata = write_data;
    @(negedge clk);
    ren   = 1'b0;
    wen   = 1'b0;
    raddr = 'x;
    waddr = 'x;
    wdata = 'x;
  endtask

  task automatic expect_data(input string what, input logic [63:0] wanted);
    if (rdata_large !== wanted || rdata_small !== wanted) begin
      errors++;
      $display("FAIL %s: 128x64 %h, 64x64 %h, expected %h", what, rdata_large, rdata_small, wanted);
    end
  endtask

  task automatic expect_unknown(input string what);
    if (rdata_large !== {64{1'bx}} || rdata_small !== {64{1'bx}}) begin
      errors++;
      $display("FAIL %s: 128x64 %h, 64x64 %h, expected all X", what, rdata_large, rdata_small);
    end
  endtask

  //----------------------------------------------------------------------------
  // Cases
  //----------------------------------------------------------------------------

  initial begin
    ren   = 1'b0;
    wen   = 1'b0;
    raddr = 'x;
    waddr = 'x;
    wdata = 'x;

    // Write then read
    edge_access(1'b0, 7'd0, 1'b1, 7'd5, 64'h3f800000_3f800000);
    edge_access(1'b1, 7'd5, 1'b0, 7'd0, 64'd0);
    expect_data("read after write", 64'h3f800000_3f800000);

    // Data after an edge without a read
    edge_access(1'b0, 7'd5, 1'b0, 7'd0, 64'd0);
    expect_unknown("edge without a read");

    // A second write replaces the word
    edge_access(1'b0, 7'd0, 1'b1, 7'd5, 64'h0000ffff_00000001);
    edge_access(1'b1, 7'd5, 1'b0, 7'd0, 64'd0);
    expect_data("rewrite", 64'h0000ffff_00000001);

    // Read and write of one address at one edge
    edge_access(1'b1, 7'd5, 1'b1, 7'd5, 64'h12345678_9abcdef0);
    expect_unknown("read and write of one address");
    edge_access(1'b1, 7'd5, 1'b0, 7'd0, 64'd0);
    expect_data("write during a colliding read", 64'h12345678_9abcdef0);

    // Read and write of different addresses at one edge
    edge_access(1'b0, 7'd0, 1'b1, 7'd9, 64'hdeadbeef_00c0ffee);
    edge_access(1'b1, 7'd9, 1'b1, 7'd5, 64'h0badcafe_11111111);
    expect_data("read beside a write", 64'hdeadbeef_00c0ffee);
    edge_access(1'b1, 7'd5, 1'b0, 7'd0, 64'd0);
    expect_data("write beside a read", 64'h0badcafe_11111111);

    // Back-to-back reads
    edge_access(1'b1, 7'd9, 1'b0, 7'd0, 64'd0);
    expect_data("repeated read", 64'hdeadbeef_00c0ffee);

    // Never written
    edge_access(1'b1, 7'd33, 1'b0, 7'd0, 64'd0);
    expect_unknown("read of an unwritten word");

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
