//------------------------------------------------------------------------------
// cre_slice_tb.sv
// Port-level testbench of one reduction slice
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module cre_slice_tb;

  import cre_pkg::*;

  //============================================================================
  // Sizes
  //============================================================================
  localparam int ACTIVE_SLOTS = 8;
  localparam int ROUNDS       = 600;
  localparam int MAX_ERRORS   = 20;
  localparam int RUN_LIMIT    = 40000;
  localparam int STORE_EDGES  = 4;
  localparam int READ_EDGES   = 4;

  //============================================================================
  // Design under test
  //============================================================================
  logic                         clk;
  logic                         rst_n;
  logic                         scan_en;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic                         contrib_valid;
  logic [SLOT_BITS-1:0]         contrib_slot;
  logic [SLICE_BITS-1:0]        contrib_data;
  logic                         update_valid;
  logic                         update_first;
  logic                         update_last;
  logic [RESULT_BITS-1:0]       update_result;
  logic                         result_read;
  logic [RESULT_BITS-1:0]       result_index;
  logic [SLICE_BITS-1:0]        result_data;

  cre_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .contrib_valid (contrib_valid),
    .contrib_slot  (contrib_slot),
    .contrib_data  (contrib_data),
    .update_valid  (update_valid),
    .update_first  (update_first),
    .update_last   (update_last),
    .update_result (update_result),
    .result_read   (result_read),
    .result_index  (result_index),
    .result_data   (result_data)
  );

  //============================================================================
  // Clock and run state
  //============================================================================
  real    period_ns;
  real    drive;
  longint cycle;
  int     errors;
  int     seed;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive = 0.2 * period_ns;
    cycle = 0;
    errors = 0;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  //============================================================================
  // Element values
  //============================================================================
  // Elements are small integers, so every sum is exact in FP32 and in BF16 and
  // the expected result needs no rounding model.
  function automatic logic [15:0] to_bf16(input int value);
    int          magnitude;
    int          exponent;
    logic [15:0] bits;
    if (value == 0)
      return 16'h0000;
    magnitude = value < 0 ? -value : value;
    exponent = 0;
    while ((magnitude >> (exponent + 1)) != 0)
      exponent++;
    bits = {value < 0, 8'(127 + exponent), 7'((magnitude << (7 - exponent)) & 8'h7f)};
    return bits;
  endfunction

  //============================================================================
  // Chunks
  //============================================================================
  // Each of the active slots carries one chunk at a time. A chunk's sum lives
  // in the slot until its last arrival stores it in a result entry.
  int   chunk_left   [ACTIVE_SLOTS];
  int   chunk_taken  [ACTIVE_SLOTS];
  int   chunk_sum    [ACTIVE_SLOTS][LANES];
  logic chunk_open   [ACTIVE_SLOTS];
  logic [SLOT_BITS-1:0] slot_number [ACTIVE_SLOTS];

  // result entries: stored at an edge, then read once
  logic entry_busy   [RESULT_ENTRIES];
  logic [SLICE_BITS-1:0] entry_value [RESULT_ENTRIES];
  longint entry_ready [RESULT_ENTRIES];
  int   entry_queue  [$];

  // update stage, two edges behind the contribution
  logic                   pending_valid [2];
  logic                   pending_first [2];
  logic                   pending_last  [2];
  logic [RESULT_BITS-1:0] pending_entry [2];

  // read data expected at the port
  longint                 read_due [$];
  logic [SLICE_BITS-1:0]  read_value [$];
  logic [SLICE_BITS-1:0]  held;
  logic                   held_known;

  int     reads_done;
  int     drops;
  logic   traffic_on;
  int     next_slot;

  function automatic int free_entry();
    for (int entry = 0; entry < RESULT_ENTRIES; entry++)
      if (!entry_busy[entry])
        return entry;
    return -1;
  endfunction

  //============================================================================
  // Port checks
  //============================================================================
  // result_data is loaded only by a read, READ_EDGES edges after the edge that
  // drives result_read, and holds its value in every other cycle.
  always @(posedge clk) begin
    if (read_due.size() > 0 && read_due[0] == cycle) begin
      if (result_data !== read_value[0])
        fail($sformatf("result_data %h, expected %h", result_data, read_value[0]));
      held = read_value[0];
      held_known = 1'b1;
      void'(read_due.pop_front());
      void'(read_value.pop_front());
      reads_done++;
    end else if (held_known && result_data !== held) begin
      fail($sformatf("result_data changed to %h without a read, held %h", result_data, held));
      held = result_data;
    end
  end

  //============================================================================
  // Driver
  //============================================================================
  task automatic idle_ports();
    contrib_valid = 1'b0;
    update_valid = 1'b0;
    result_read = 1'b0;
  endtask

  task automatic drive_cycle();
    logic [SLICE_BITS-1:0] data;
    int                    slot;
    int                    entry;
    int                    value;
    logic                  last;
    logic                  dropped;

    // update of the contribution driven two edges ago
    update_valid = pending_valid[1];
    update_first = pending_first[1];
    update_last = pending_last[1];
    update_result = pending_entry[1];
    pending_valid[1] = pending_valid[0];
    pending_first[1] = pending_first[0];
    pending_last[1] = pending_last[0];
    pending_entry[1] = pending_entry[0];
    pending_valid[0] = 1'b0;

    // at most one contribution a cycle, slots in turn, so a slot is hit at most once in eight cycles
    contrib_valid = 1'b0;
    contrib_slot = SLOT_BITS'($urandom);
    contrib_data = {4{$urandom}};
    if (traffic_on && $urandom_range(7) != 0) begin
      slot = next_slot;
      next_slot = (next_slot + 1) % ACTIVE_SLOTS;
      entry = -1;
      if (!chunk_open[slot]) begin
        chunk_open[slot] = 1'b1;
        chunk_left[slot] = $urandom_range(2, 6);
        chunk_taken[slot] = 0;
        for (int lane = 0; lane < LANES; lane++)
          chunk_sum[slot][lane] = 0;
      end
      dropped = $urandom_range(9) == 0;
      last = chunk_left[slot] == 1 && !dropped;
      if (last) begin
        entry = free_entry();
        if (entry < 0) begin
          last = 1'b0;
          dropped = 1'b1;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        value = int'($urandom_range(32)) - 16;
        data[16*lane +: 16] = to_bf16(value);
        if (!dropped)
          chunk_sum[slot][lane] += value;
      end
      contrib_valid = 1'b1;
      contrib_slot = slot_number[slot];
      contrib_data = data;
      pending_valid[0] = !dropped;
      pending_first[0] = chunk_taken[slot] == 0;
      pending_last[0] = last;
      pending_entry[0] = last ? RESULT_BITS'(entry) : RESULT_BITS'($urandom);
      if (dropped) begin
        drops++;
      end else begin
        chunk_taken[slot]++;
        chunk_left[slot]--;
      end
      if (last) begin
        for (int lane = 0; lane < LANES; lane++)
          entry_value[entry][16*lane +: 16] = to_bf16(chunk_sum[slot][lane]);
        entry_busy[entry] = 1'b1;
        entry_ready[entry] = cycle + 2 + STORE_EDGES;
        entry_queue.push_back(entry);
        chunk_open[slot] = 1'b0;
      end
    end

    // a read of the oldest stored entry, at random
    result_read = 1'b0;
    if (entry_queue.size() > 0 && entry_ready[entry_queue[0]] <= cycle && $urandom_range(2) == 0) begin
      entry = entry_queue.pop_front();
      result_read = 1'b1;
      result_index = RESULT_BITS'(entry);
      read_due.push_back(cycle + READ_EDGES);
      read_value.push_back(entry_value[entry]);
      entry_busy[entry] = 1'b0;
    end else begin
      result_index = RESULT_BITS'($urandom);
    end
  endtask

  //============================================================================
  // Sequence
  //============================================================================
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    idle_ports();
    contrib_slot = '0;
    contrib_data = '0;
    update_first = 1'b0;
    update_last = 1'b0;
    update_result = '0;
    result_index = '0;
    held = '0;
    held_known = 1'b0;
    reads_done = 0;
    drops = 0;
    traffic_on = 1'b0;
    next_slot = 0;
    for (int slot = 0; slot < ACTIVE_SLOTS; slot++) begin
      chunk_open[slot] = 1'b0;
      chunk_left[slot] = 0;
      slot_number[slot] = SLOT_BITS'(slot * 16 + $urandom_range(15));
    end
    for (int entry = 0; entry < RESULT_ENTRIES; entry++)
      entry_busy[entry] = 1'b0;
    for (int stage = 0; stage < 2; stage++)
      pending_valid[stage] = 1'b0;
    repeat (4)
      @(posedge clk);
    #(drive);
    rst_n = 1'b1;
    traffic_on = 1'b1;

    // traffic, with a reset of the minimum length in the middle
    for (int round = 0; round < ROUNDS; round++) begin
      drive_cycle();
      @(posedge clk);
      #(drive);
    end
    finish_traffic();

    // The reset frees nothing that a stored entry holds, so entries stored
    // before it are read after it. Open chunks start again with a first arrival.
    rst_n = 1'b0;
    for (int slot = 0; slot < ACTIVE_SLOTS; slot++)
      chunk_open[slot] = 1'b0;
    repeat (4) begin
      @(posedge clk);
      #(drive);
    end
    rst_n = 1'b1;
    traffic_on = 1'b1;
    for (int round = 0; round < ROUNDS; round++) begin
      drive_cycle();
      @(posedge clk);
      #(drive);
    end
    finish_traffic();

    if (reads_done < 100)
      fail($sformatf("only %0d result reads", reads_done));
    $display("bench slice: %0d cycles, %0d result reads, %0d dropped contributions", cycle, reads_done, drops);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // drain the update stage, read the stored entries but the last few, and idle
  // until the last read has reached the port
  task automatic finish_traffic();
    traffic_on = 1'b0;
    while (entry_queue.size() > 2 || pending_valid[0] || pending_valid[1]) begin
      drive_cycle();
      @(posedge clk);
      #(drive);
    end
    repeat (8) begin
      drive_cycle();
      @(posedge clk);
      #(drive);
    end
    idle_ports();
    while (read_due.size() > 0) begin
      @(posedge clk);
      #(drive);
    end
  endtask

  //============================================================================
  // Watchdog
  //============================================================================
  always @(posedge clk) begin
    if (cycle > RUN_LIMIT) begin
      $display("BENCH FAIL cycle %0d: watchdog", cycle);
      $finish;
    end
  end

endmodule
