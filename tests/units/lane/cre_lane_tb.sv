//------------------------------------------------------------------------------
// cre_lane_tb.sv
// Unit testbench of one element lane
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module cre_lane_tb;

  //----------------------------------------------------------------------------
  // Lane under test
  //----------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        element_valid;
  logic [15:0] element;
  logic        read_valid;
  logic [31:0] psum_read_data;
  logic        add_valid;
  logic        add_first;
  logic        round_valid;
  logic [31:0] psum_write_data;
  logic [15:0] result_element;

  cre_lane dut (
    .clk             (clk),
    .element_valid   (element_valid),
    .element         (element),
    .read_valid      (read_valid),
    .psum_read_data  (psum_read_data),
    .add_valid       (add_valid),
    .add_first       (add_first),
    .round_valid     (round_valid),
    .psum_write_data (psum_write_data),
    .result_element  (result_element)
  );

  always #0.5 clk = !clk;

  //----------------------------------------------------------------------------
  // Vectors
  //----------------------------------------------------------------------------

  typedef struct {
    logic [31:0] psum;
    logic [15:0] element;
    logic        first;
    logic [31:0] total;
    logic [15:0] result;
  } vector_t;

  vector_t vectors[$];

  task automatic load_vectors(input string path);
    int          file;
    int          fields;
    vector_t     vector;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", vector.psum, vector.element, vector.first,
                       vector.total, vector.result);
      if (fields == 5) begin
        vectors.push_back(vector);
      end
      else if (fields > 0 || !$feof(file)) begin
        $display("BENCH FAIL unparsed line after vector %0d", vectors.size());
        $finish;
      end
    end
    $fclose(file);
  endtask

  //----------------------------------------------------------------------------
  // Stimulus and checks
  //----------------------------------------------------------------------------

  // Stage n holds the index of the vector in lane cycle n, or -1 for a bubble
  int stage2 = -1;
  int stage3 = -1;
  int stage4 = -1;
  int stage5 = -1;
  int stage6 = -1;
  int kept4  = 0;

  int next_vector = 0;
  int checked     = 0;
  int errors      = 0;
  int dropped     = 0;

  task automatic report_error(input string what, input int index, input logic [31:0] seen,
                              input logic [31:0] wanted);
    errors++;
    if (errors <= 20) begin
      $display("mismatch %s vector %0d: psum %08h element %04h first %0d: got %08h want %08h",
               what, index, vectors[index].psum, vectors[index].element, vectors[index].first,
               seen, wanted);
    end
  endtask

  initial begin
    string path;
    int    seed;
    int    bubble_percent;
    int    drop_percent;

    if (!$value$plusargs("vectors=%s", path)) path = "build/slice/lane/vectors.hex";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bubbles=%d", bubble_percent)) bubble_percent = 20;
    if (!$value$plusargs("drops=%d", drop_percent)) drop_percent = 5;
    void'($urandom(seed));
    load_vectors(path);
    if (vectors.size() == 0) begin
      $display("BENCH FAIL no vectors in %s", path);
      $finish;
    end

    element_valid  = 1'b0;
    element        = '0;
    read_valid     = 1'b0;
    psum_read_data = '0;
    add_valid      = 1'b0;
    add_first      = 1'b0;
    round_valid    = 1'b0;

    while (next_vector < vectors.size() || stage2 >= 0 || stage3 >= 0 || stage4 >= 0 ||
           stage5 >= 0 || stage6 >= 0) begin
      @(negedge clk);

      // Advance; a dropped vector leaves the pipeline after cycle 4
      stage6 = stage5;
      stage5 = kept4 ? stage4 : -1;
      stage4 = stage3;
      stage3 = stage2;
      if (next_vector < vectors.size() && $urandom_range(99) >= bubble_percent) begin
        stage2 = next_vector;
        next_vector++;
      end
      else begin
        stage2 = -1;
      end
      kept4 = (stage4 >= 0) && ($urandom_range(99) >= drop_percent);
      if (stage4 >= 0 && !kept4) dropped++;

      // Outputs of the vectors in cycles 5 and 6
      if (stage5 >= 0 && psum_write_data !== vectors[stage5].total) begin
        report_error("psum", stage5, psum_write_data, vectors[stage5].total);
      end
      if (stage6 >= 0 && result_element !== vectors[stage6].result) begin
        report_error("result", stage6, {16'd0, result_element}, {16'd0, vectors[stage6].result});
      end
      if (stage6 >= 0) checked++;

      // Inputs of cycles 2 to 5; idle inputs carry noise
      element_valid  = (stage2 >= 0);
      element        = (stage2 >= 0) ? vectors[stage2].element : 16'($urandom);
      read_valid     = (stage3 >= 0);
      psum_read_data = (stage3 >= 0) ? vectors[stage3].psum : $urandom;
      add_valid      = kept4;
      add_first      = (stage4 >= 0) ? vectors[stage4].first : 1'($urandom);
      round_valid    = (stage5 >= 0);
    end

    $display("FIGURE vectors_checked %0d", checked);
    $display("vectors %0d, checked %0d, dropped %0d, errors %0d", vectors.size(), checked,
             dropped, errors);
    if (errors == 0 && checked + dropped == vectors.size()) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
