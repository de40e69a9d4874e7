//------------------------------------------------------------------------------
// ram_model_tb.sv
// Read-data checks of the single-port macro models
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module ram_model_tb;

  logic clk = 1'b0;

  always #0.5 clk = !clk;

  //----------------------------------------------------------------------------
  // Macros
  //----------------------------------------------------------------------------

  logic         wide_ce;
  logic         wide_we;
  logic [5:0]   wide_addr;
  logic [255:0] wide_wd;
  logic [255:0] wide_rd;
  logic         narrow_ce;
  logic         narrow_we;
  logic [7:0]   narrow_addr;
  logic [63:0]  narrow_wd;
  logic [63:0]  narrow_rd;

  fakeram7_64x256 u_wide (
    .clk     (clk),
    .ce_in   (wide_ce),
    .we_in   (wide_we),
    .addr_in (wide_addr),
    .wd_in   (wide_wd),
    .rd_out  (wide_rd)
  );

  fakeram_256x64 u_narrow (
    .clk     (clk),
    .ce_in   (narrow_ce),
    .we_in   (narrow_we),
    .addr_in (narrow_addr),
    .wd_in   (narrow_wd),
    .rd_out  (narrow_rd)
  );

  //----------------------------------------------------------------------------
  // Access tasks
  //----------------------------------------------------------------------------

  int errors = 0;

  // One edge of both macros with the same operation
  task automatic cycle(input logic enable, input logic write, input logic [7:0] address, input logic [63:0] value);
    wide_ce     <= enable;
    wide_we     <= write;
    wide_addr   <= address[5:0];
    wide_wd     <= {4{value}};
    narrow_ce   <= enable;
    narrow_we   <= write;
    narrow_addr <= address;
    narrow_wd   <= value;
    @(posedge clk);
    #0.3;
  endtask

  task automatic expect_data(input string step, input logic [63:0] value);
    if (wide_rd !== {4{value}}) begin
      $display("FAIL %s: 64x256 read %h, expected %h", step, wide_rd[63:0], value);
      errors++;
    end
    if (narrow_rd !== value) begin
      $display("FAIL %s: 256x64 read %h, expected %h", step, narrow_rd, value);
      errors++;
    end
  endtask

  task automatic expect_unknown(input string step);
    if (wide_rd !== {256{1'bx}}) begin
      $display("FAIL %s: 64x256 read data %h is not unknown", step, wide_rd[63:0]);
      errors++;
    end
    if (narrow_rd !== {64{1'bx}}) begin
      $display("FAIL %s: 256x64 read data %h is not unknown", step, narrow_rd);
      errors++;
    end
  endtask

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------

  initial begin
    @(posedge clk);

    // writes and read back
    cycle(1'b1, 1'b1, 8'd3, 64'h0123_4567_89ab_cdef);
    cycle(1'b1, 1'b1, 8'd5, 64'h0f0f_0f0f_0f0f_0f0f);
    cycle(1'b1, 1'b0, 8'd3, 64'd0);
    expect_data("read after write", 64'h0123_4567_89ab_cdef);

    // no read at the last edge
    cycle(1'b0, 1'b0, 8'd3, 64'd0);
    expect_unknown("edge with chip enable low");

    cycle(1'b1, 1'b0, 8'd5, 64'd0);
    expect_data("second read", 64'h0f0f_0f0f_0f0f_0f0f);
    cycle(1'b1, 1'b1, 8'd5, 64'hf0f0_f0f0_f0f0_f0f0);
    expect_unknown("edge with a write");

    // a write replaces the word
    cycle(1'b1, 1'b0, 8'd5, 64'd0);
    expect_data("overwritten word", 64'hf0f0_f0f0_f0f0_f0f0);

    cycle(1'b0, 1'b0, 8'd0, 64'd0);
    if (errors == 0) begin
      $display("RAM MODEL PASS");
    end else begin
      $display("RAM MODEL FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
