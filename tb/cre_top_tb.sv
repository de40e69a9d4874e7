//------------------------------------------------------------------------------
// cre_top_tb.sv
// Self-checking testbench of cre_top
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module cre_top_tb;

  //============================================================================
  // Sizes and codes
  //============================================================================
  localparam int     STIM_DEPTH   = 8192;
  localparam int     EXPECT_DEPTH = 8192;
  localparam int     VECTOR_DEPTH = 2048;
  localparam int     CREDITS      = 16;
  localparam int     SLOTS        = 128;
  localparam int     SPACING      = 4;
  localparam longint OP_TIMEOUT   = 20000;
  localparam longint RUN_LIMIT    = 300000;
  localparam int     MAX_ERRORS   = 20;

  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_FLIT        = 8'h01;
  localparam logic [7:0] OP_WRITE       = 8'h02;
  localparam logic [7:0] OP_READ        = 8'h03;
  localparam logic [7:0] OP_WAIT        = 8'h04;
  localparam logic [7:0] OP_DRAIN       = 8'h05;
  localparam logic [7:0] OP_CREDIT      = 8'h06;
  localparam logic [7:0] OP_RESET       = 8'h07;
  localparam logic [7:0] OP_WAIT_RESET  = 8'h08;
  localparam logic [7:0] OP_MARK        = 8'h09;
  localparam logic [7:0] OP_PACE        = 8'h0A;
  localparam logic [7:0] OP_LATENCY     = 8'h0B;
  localparam logic [7:0] OP_WAIT_FLITS  = 8'h0C;
  localparam logic [7:0] OP_WAIT_RANDOM = 8'h0D;

  // access flags
  localparam int F_WAIT        = 0;
  localparam int F_ALTERNATIVE = 1;
  localparam int F_EITHER      = 4;
  localparam int F_AFTER_RESET = 5;
  localparam int F_MAY_ABANDON = 6;
  localparam int F_BY_RESPONSE = 7;
  localparam int F_LEAD        = 12;
  localparam int F_ADDRESS     = 14;
  localparam int F_HOLD        = 16;

  // outcome of the last write
  localparam int OUTCOME_OKAY   = 0;
  localparam int OUTCOME_SLVERR = 2;
  localparam int OUTCOME_LOST   = 3;

  localparam int CREDIT_FREE     = 0;
  localparam int CREDIT_WITHHOLD = 1;
  localparam int CREDIT_FILL     = 2;
  localparam int CREDIT_RANDOM   = 3;

  localparam logic [31:0] NOW = 32'hFFFF_FFFF;

  //============================================================================
  // Design under test
  //============================================================================
  logic         clk;
  logic         rst_n;
  logic         axi_phase;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;
  logic         in_valid;
  logic         in_ready;
  logic [63:0]  in_header;
  logic [511:0] in_data;
  logic         out_valid;
  logic         out_credit;
  logic [63:0]  out_addr;
  logic [511:0] out_data;
  logic         s_axi_aresetn;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  cre_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_phase     (axi_phase),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_header     (in_header),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_credit    (out_credit),
    .out_addr      (out_addr),
    .out_data      (out_data),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  //============================================================================
  // Run state
  //============================================================================
  logic [159:0] stim     [STIM_DEPTH];
  logic [175:0] expected [EXPECT_DEPTH];
  logic [511:0] vectors  [VECTOR_DEPTH];

  string   test_name;
  real     period_ns;
  real     drive_control;
  real     drive_link;
  real     drive_sequencer;
  longint  cycle;
  int      errors;
  longint  op_start;
  int      op_pc;
  logic    started;
  int      expect_count;
  int      case_file;
  string   case_kinds [3] = '{"stim", "expect", "vectors"};

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  //============================================================================
  // Clock
  //============================================================================
  initial begin
    test_name = "workload";
    period_ns = 1.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_control = 0.1 * period_ns;
    drive_link = 0.2 * period_ns;
    drive_sequencer = 0.3 * period_ns;
    errors = 0;
    cycle = 0;
    started = 1'b0;
    op_start = 0;
    op_pc = 0;
    expect_count = 0;
    scan_en = 1'b0;
    scan_in = '0;

    // A missing file would leave an empty run that passes.
    foreach (case_kinds[kind]) begin
      case_file = $fopen($sformatf("tests/cases/%s_%s.hex", test_name, case_kinds[kind]), "r");
      if (case_file == 0) begin
        $display("BENCH FAIL %s: tests/cases/%s_%s.hex cannot be read", test_name, test_name, case_kinds[kind]);
        $finish;
      end
      $fclose(case_file);
    end
    $readmemh($sformatf("tests/cases/%s_stim.hex", test_name), stim);
    $readmemh($sformatf("tests/cases/%s_expect.hex", test_name), expected);
    $readmemh($sformatf("tests/cases/%s_vectors.hex", test_name), vectors);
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
  // Shared state between the processes
  //============================================================================
  // contribution link
  int      flit_queue [$];
  logic    presenting;
  int      presented;
  longint  last_transfer;
  longint  last_slot_edge [SLOTS];
  logic    pace;
  longint  in_count;
  longint  flush_at;

  // result link
  int      occupancy;
  longint  out_count;
  int      expect_pointer;
  logic    switched [16];
  int      credit_mode;
  int      credit_parameter;
  logic    fill_reached;
  int      fill_wait;
  logic    receiver_live;
  logic    receiver_in_reset;

  // figures
  logic    latency_on;
  longint  latency_start;
  int      latency_max;
  int      latency_count;
  longint  mark_cycle;
  longint  mark_in;
  longint  mark_out;
  longint  in_per_kcycle;
  longint  out_per_kcycle;
  logic    marked;

  // AXI master
  int      axi_queue [$];
  int      axi_epoch [$];
  logic    axi_busy;
  int      axi_current;
  int      axi_posted;
  int      axi_done;
  longint  access_count;
  longint  access_start;
  int      lead_edges;
  int      hold_edges;
  logic    response_seen;
  logic [1:0]  response_held;
  logic [31:0] data_held;
  int      write_outcome;
  longint  write_start;
  int      free_okay;
  int      free_slverr;
  int      free_lost;

  // resets
  logic    reset_pending;
  logic    reset_active;
  int      reset_core_length;
  int      reset_axi_length;
  logic [31:0] reset_delay;
  int      reset_parity;
  int      reset_skip;
  longint  reset_access_mark;
  longint  reset_fired_at;
  int      core_low_edges;
  int      axi_low_edges;
  logic    core_held;
  logic    axi_held;
  int      reset_epoch;
  longint  release_edge;
  logic    parity_seen [2];
  logic    parity_wanted [2];

  initial begin
    presenting = 1'b0;
    presented = 0;
    last_transfer = -100;
    for (int slot = 0; slot < SLOTS; slot++) last_slot_edge[slot] = -100;
    pace = 1'b1;
    in_count = 0;
    flush_at = -1;
    occupancy = 0;
    out_count = 0;
    expect_pointer = 0;
    for (int group = 0; group < 16; group++) switched[group] = 1'b0;
    credit_mode = CREDIT_FREE;
    credit_parameter = 0;
    fill_reached = 1'b0;
    fill_wait = 0;
    receiver_live = 1'b0;
    receiver_in_reset = 1'b0;
    latency_on = 1'b0;
    latency_start = 0;
    latency_max = 0;
    latency_count = 0;
    mark_cycle = 0;
    mark_in = 0;
    mark_out = 0;
    in_per_kcycle = 0;
    out_per_kcycle = 0;
    marked = 1'b0;
    axi_busy = 1'b0;
    axi_current = 0;
    axi_posted = 0;
    axi_done = 0;
    access_count = 0;
    access_start = 0;
    lead_edges = 0;
    hold_edges = 0;
    response_seen = 1'b0;
    response_held = '0;
    data_held = '0;
    write_outcome = OUTCOME_OKAY;
    write_start = 0;
    free_okay = 0;
    free_slverr = 0;
    free_lost = 0;
    reset_pending = 1'b0;
    reset_delay = NOW;
    reset_parity = 3;
    reset_skip = 0;
    reset_access_mark = 0;
    reset_fired_at = 0;
    core_low_edges = 0;
    axi_low_edges = 0;
    reset_epoch = 0;
    release_edge = -100;
    parity_seen[0] = 1'b0;
    parity_seen[1] = 1'b0;
    parity_wanted[0] = 1'b0;
    parity_wanted[1] = 1'b0;
  end

  //============================================================================
  // Contribution driver
  //============================================================================
  function automatic logic [6:0] slot_of(input int index);
    return stim[index][108:102];
  endfunction

  function automatic logic flit_may_go(input int index);
    longint next_edge;
    next_edge = cycle + 1;
    if (next_edge - last_transfer < longint'(stim[index][135:128]))
      return 1'b0;
    if (pace && next_edge - last_slot_edge[slot_of(index)] < SPACING)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic take_mark(input int which);
    if (which == 0) begin
      mark_cycle = cycle;
      mark_in = in_count;
      mark_out = out_count;
    end else begin
      in_per_kcycle = ((in_count - mark_in) * 1000 + (cycle - mark_cycle) / 2) / (cycle - mark_cycle);
      out_per_kcycle = ((out_count - mark_out) * 1000 + (cycle - mark_cycle) / 2) / (cycle - mark_cycle);
      marked = 1'b1;
      $display("bench %s: steady window of %0d cycles from cycle %0d, %0d flits in, %0d flits out", test_name,
               cycle - mark_cycle, mark_cycle, in_count - mark_in, out_count - mark_out);
    end
  endtask

  initial begin
    in_valid = 1'b0;
    in_header = '0;
    in_data = '0;
    forever begin
      @(posedge clk);
      if (in_valid && in_ready) begin
        in_count++;
        last_transfer = cycle;
        last_slot_edge[in_header[44:38]] = cycle;
        if (stim[presented][136])
          latency_start = cycle;
        presenting = 1'b0;
      end

      #(drive_link);
      if (flush_at == cycle) begin
        flit_queue.delete();
        presenting = 1'b0;
      end
      while (!presenting && flit_queue.size() > 0 && stim[flit_queue[0]][159:152] == OP_MARK) begin
        take_mark(int'(stim[flit_queue[0]][127:96]));
        void'(flit_queue.pop_front());
      end
      if (!presenting && flit_queue.size() > 0 && flit_may_go(flit_queue[0])) begin
        presented = flit_queue.pop_front();
        presenting = 1'b1;
      end
      in_valid = presenting;
      if (presenting) begin
        in_header = stim[presented][127:64];
        in_data = vectors[stim[presented][31:0]];
      end
    end
  end

  //============================================================================
  // Result receiver and scoreboard
  //============================================================================
  function automatic logic may_drain();
    case (credit_mode)
      CREDIT_FREE:
        return 1'b1;
      CREDIT_WITHHOLD:
        return 1'b0;
      CREDIT_FILL: begin
        if (!fill_reached) begin
          if (occupancy >= CREDITS) begin
            fill_reached = 1'b1;
            $display("bench %s: result buffer full at cycle %0d, credits held for %0d cycles", test_name, cycle,
                     credit_parameter);
          end
          return 1'b0;
        end
        if (fill_wait < credit_parameter) begin
          fill_wait++;
          return 1'b0;
        end
        return 1'b1;
      end
      default:
        return ($urandom % 256) >= credit_parameter;
    endcase
  endfunction

  task automatic check_flit(input logic [63:0] address, input logic [511:0] data);
    logic [175:0] entry;
    logic [15:0]  flags;
    logic [63:0]  primary;
    logic [63:0]  other;
    logic [511:0] wanted;
    logic         address_ok;
    int           group;
    if (expect_pointer >= expect_count) begin
      fail($sformatf("result flit beyond the %0d expected: addr %h data %h", expect_count, address, data));
      return;
    end
    entry = expected[expect_pointer];
    flags = entry[175:160];
    other = entry[127:64];
    primary = entry[63:0];
    wanted = vectors[entry[159:128]];
    group = int'(flags[7:4]);
    if (flags[1] && address == other && other != primary) begin
      if (flags[2] && !flags[0] && !switched[group])
        fail($sformatf("result flit %0d: descriptor commit took effect inside a chunk", expect_pointer));
      switched[group] = 1'b1;
      address_ok = 1'b1;
    end else begin
      address_ok = address == primary && !(flags[1] && switched[group]);
    end
    if (!address_ok || data !== wanted)
      fail($sformatf("result flit %0d: expected addr %h%s data %h, got addr %h data %h", expect_pointer, primary,
                     flags[1] ? $sformatf(" (or %h)", other) : "", wanted, address, data));
    if (latency_on && flags[0]) begin
      latency_count++;
      if (int'(cycle - latency_start) > latency_max)
        latency_max = int'(cycle - latency_start);
    end
    expect_pointer++;
  endtask

  initial begin
    logic         sampled_valid;
    logic [63:0]  sampled_address;
    logic [511:0] sampled_data;
    logic         sampled_reset_n;
    out_credit = 1'b0;
    forever begin
      @(posedge clk);
      sampled_valid = out_valid;
      sampled_address = out_addr;
      sampled_data = out_data;
      sampled_reset_n = rst_n;
      if (receiver_live && sampled_valid) begin
        out_count++;
        if (occupancy >= CREDITS)
          fail($sformatf("result flit with %0d flits already outstanding at the receiver (DR-6)", occupancy));
        occupancy++;
        check_flit(sampled_address, sampled_data);
      end
      if (!sampled_reset_n) begin
        if (!receiver_in_reset && reset_skip > expect_pointer)
          expect_pointer = reset_skip;
        receiver_in_reset = 1'b1;
        receiver_live = 1'b1;
        occupancy = 0;
        fill_reached = 1'b0;
        fill_wait = 0;
      end else begin
        receiver_in_reset = 1'b0;
      end

      #(drive_link);
      out_credit = 1'b0;
      if (rst_n && occupancy > 0 && may_drain()) begin
        occupancy--;
        out_credit = 1'b1;
      end
    end
  end

  //============================================================================
  // Port monitors
  //============================================================================
  longint edges_low;
  longint axi_edges_low;
  longint edges_since_release;
  longint last_phase_edge;
  logic   phase_checked;

  function automatic logic reaches_core(input logic [15:0] address, input logic write);
    if (address == 16'h0020)
      return 1'b0;
    if (!write)
      return 1'b1;
    if (address == 16'h0024)
      return 1'b1;
    if (address[15:12] == 4'h1)
      return address[4:2] == 3'd7;
    if (address[15:12] == 4'h2)
      return address[2];
    if (address[15:8] == 8'h01)
      return address[4:0] == 5'h10;
    return 1'b0;
  endfunction

  initial begin
    edges_low = 0;
    axi_edges_low = 0;
    edges_since_release = 100;
    last_phase_edge = 0;
    phase_checked = 1'b0;
    forever begin
      @(posedge clk);

      // in_ready and out_valid from the first edge after R0 to R'2
      if (!rst_n) begin
        if (edges_low > 0) begin
          if (in_ready)
            fail("in_ready high while the core is in reset (DR-5)");
          if (out_valid)
            fail("out_valid high while the core is in reset (DR-5)");
        end
        edges_low++;
      end else begin
        if (edges_low > 0) begin
          edges_since_release = 0;
          release_edge = cycle;
        end else if (edges_since_release < 100) begin
          edges_since_release++;
        end
        if (edges_since_release <= 2 && started) begin
          if (in_ready)
            fail($sformatf("in_ready high at release edge R'%0d (DR-5)", edges_since_release));
          if (in_valid && in_ready)
            fail("contribution taken before the core left reset");
        end
        edges_low = 0;
      end

      // AXI ready and valid outputs low from the first edge after A0
      if (axi_phase) begin
        if (!s_axi_aresetn) begin
          if (axi_edges_low > 0 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
            fail("AXI ready or valid high while s_axi_aresetn is low");
          axi_edges_low++;
        end else begin
          axi_edges_low = 0;
        end
      end

      // AXI accesses that reach the core wait while it is in reset
      if (axi_phase && edges_low >= 7 && s_axi_aresetn) begin
        if (s_axi_arvalid && s_axi_arready && reaches_core(s_axi_araddr, 1'b0))
          fail($sformatf("read of %h accepted while the core is in reset", s_axi_araddr));
        if (s_axi_awvalid && s_axi_awready && reaches_core(s_axi_awaddr, 1'b1))
          fail($sformatf("write of %h accepted while the core is in reset", s_axi_awaddr));
      end

      // AXI clock periods of two core cycles, stretched to three only as the core leaves reset
      if (started) begin
        if (axi_phase) begin
          if (phase_checked && cycle - last_phase_edge < 2)
            fail($sformatf("AXI clock edges %0d core cycles apart (DR-4)", cycle - last_phase_edge));
          if (phase_checked && cycle - last_phase_edge == 3 && (cycle < release_edge || cycle > release_edge + 8))
            fail("AXI clock period stretched outside a core reset release (DR-4)");
          last_phase_edge = cycle;
          phase_checked = 1'b1;
        end else if (phase_checked && cycle - last_phase_edge >= 3) begin
          fail($sformatf("no AXI clock edge for %0d core cycles", cycle - last_phase_edge));
          last_phase_edge = cycle;
        end
      end
    end
  end

  //============================================================================
  // AXI master and resets
  //============================================================================
  // Every AXI and reset signal is driven from this one process, so that an AXI
  // reset and the access that it cuts off are seen in one order.
  task automatic finish_access(input logic [1:0] response, input logic [31:0] data, input logic is_read);
    logic [159:0] line;
    logic [23:0]  flags;
    logic [1:0]   wanted;
    logic [31:0]  mask;
    logic         data_ok;
    line = stim[axi_current];
    flags = line[151:128];
    wanted = flags[3:2];
    mask = line[31:0];
    if (flags[F_EITHER] ? (response != 2'd0 && response != 2'd2) : response != wanted)
      fail($sformatf("%s %h: expected response %0d, got %0d", is_read ? "read" : "write", line[111:96], wanted,
                     response));
    if (is_read && response == 2'd2 && data != '0)
      fail($sformatf("read %h: SLVERR with rdata %h, not 0", line[111:96], data));

    // A read after a write whose outcome was open sees the new data after
    // OKAY, the old data after SLVERR, and either after an abandoned write.
    if (is_read && response == 2'd0 && flags[F_BY_RESPONSE]) begin
      case (write_outcome)
        OUTCOME_OKAY:   data_ok = ((data ^ line[63:32]) & mask) == 0;
        OUTCOME_SLVERR: data_ok = ((data ^ line[95:64]) & mask) == 0;
        default:        data_ok = ((data ^ line[95:64]) & mask) == 0 || ((data ^ line[63:32]) & mask) == 0;
      endcase
      if (!data_ok)
        fail($sformatf("read %h after the write of cycle %0d %s: expected %h, got %h", line[111:96], write_start,
                       write_outcome == OUTCOME_OKAY ? "with OKAY" : "with SLVERR",
                       write_outcome == OUTCOME_SLVERR ? line[95:64] & mask : line[63:32] & mask, data & mask));
    end else if (is_read && (response == 2'd0 || !flags[F_EITHER])) begin
      data_ok = ((data ^ line[95:64]) & mask) == 0;
      if (flags[F_ALTERNATIVE])
        data_ok = data_ok || ((data ^ line[63:32]) & mask) == 0;
      if (!data_ok)
        fail($sformatf("read %h: expected %h%s, got %h", line[111:96], line[95:64] & mask,
                       flags[F_ALTERNATIVE] ? $sformatf(" or %h", line[63:32] & mask) : "", data & mask));
    end

    if (!is_read) begin
      write_outcome = int'(response);
      write_start = access_start;
    end
    if ((flags[F_EITHER] || flags[F_MAY_ABANDON]) && response == 2'd0)
      free_okay++;
    if ((flags[F_EITHER] || flags[F_MAY_ABANDON]) && response == 2'd2)
      free_slverr++;
    axi_busy = 1'b0;
    axi_done++;
  endtask

  task automatic abandon_access();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    lead_edges = 0;
    hold_edges = 0;
    if (axi_busy) begin
      if (!stim[axi_current][128 + F_MAY_ABANDON])
        fail($sformatf("access to %h cut off by an AXI reset", stim[axi_current][111:96]));

      // A response already on the port tells whether the write was performed.
      if (stim[axi_current][159:152] == OP_WRITE) begin
        write_outcome = response_seen ? int'(response_held) : OUTCOME_LOST;
        write_start = access_start;
      end
      free_lost++;
      axi_busy = 1'b0;
      axi_done++;
    end
  endtask

  task automatic start_access();
    logic [159:0] line;
    line = stim[axi_current];
    axi_busy = 1'b1;
    access_count++;
    access_start = cycle;
    hold_edges = int'(line[128 + F_HOLD +: 8]);
    response_seen = 1'b0;
    if (line[159:152] == OP_WRITE) begin
      s_axi_awaddr = line[111:96];
      s_axi_wdata = line[95:64];
      s_axi_wstrb = line[139:136];
      s_axi_bready = hold_edges == 0;

      // one channel may lead the other by a few AXI edges
      lead_edges = int'(line[128 + F_LEAD +: 2]);
      s_axi_awvalid = lead_edges == 0 || line[128 + F_ADDRESS];
      s_axi_wvalid = lead_edges == 0 || !line[128 + F_ADDRESS];
    end else begin
      s_axi_araddr = line[111:96];
      s_axi_arvalid = 1'b1;
      s_axi_rready = hold_edges == 0;
    end
  endtask

  task automatic fire_reset();
    if (reset_core_length > 0) begin
      rst_n = 1'b0;
      core_held = 1'b1;
      core_low_edges = 0;
      flush_at = cycle + 1;
    end
    if (reset_axi_length > 0) begin
      s_axi_aresetn = 1'b0;
      axi_held = 1'b1;
      axi_low_edges = 0;
      abandon_access();
    end
    reset_fired_at = cycle;
    reset_pending = 1'b0;
    reset_active = 1'b1;
  endtask

  initial begin
    logic        axi_edge;
    logic        aresetn_before;
    logic        core_low;
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        may_start;

    // initial reset of both domains
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    reset_core_length = 10;
    reset_axi_length = 3;
    core_held = 1'b1;
    axi_held = 1'b1;
    reset_active = 1'b1;

    forever begin
      @(posedge clk);
      axi_edge = axi_phase;
      aresetn_before = s_axi_aresetn;
      core_low = !rst_n;
      awready = s_axi_awready;
      wready = s_axi_wready;
      bvalid = s_axi_bvalid;
      bresp = s_axi_bresp;
      arready = s_axi_arready;
      rvalid = s_axi_rvalid;
      rdata = s_axi_rdata;
      rresp = s_axi_rresp;

      #(drive_control);

      // a response stays on the port, unchanged, until it is taken
      if (axi_edge && aresetn_before && axi_busy) begin
        if (stim[axi_current][159:152] == OP_WRITE) begin
          if (response_seen && (!bvalid || bresp != response_held))
            fail($sformatf("write %h: response withdrawn or changed before bready", stim[axi_current][111:96]));
          if (bvalid) begin
            response_seen = 1'b1;
            response_held = bresp;
          end
        end else begin
          if (response_seen && (!rvalid || rresp != response_held || rdata != data_held))
            fail($sformatf("read %h: response withdrawn or changed before rready", stim[axi_current][111:96]));
          if (rvalid) begin
            response_seen = 1'b1;
            response_held = rresp;
            data_held = rdata;
          end
        end
      end

      // handshakes at this AXI edge
      if (axi_edge && aresetn_before && axi_busy) begin
        if (s_axi_bready && bvalid && (s_axi_awvalid || s_axi_wvalid))
          fail("write response before the address and data were taken");
        if (s_axi_rready && rvalid && s_axi_arvalid)
          fail("read data before the address was taken");
        if (lead_edges > 0 && (s_axi_awvalid && awready || s_axi_wvalid && wready))
          fail($sformatf("write %h: one channel taken before both valids were high", stim[axi_current][111:96]));
        if (s_axi_awvalid && awready)
          s_axi_awvalid = 1'b0;
        if (s_axi_wvalid && wready)
          s_axi_wvalid = 1'b0;
        if (s_axi_arvalid && arready)
          s_axi_arvalid = 1'b0;
        if (s_axi_bready && bvalid) begin
          s_axi_bready = 1'b0;
          finish_access(bresp, '0, 1'b0);
        end else if (s_axi_rready && rvalid) begin
          s_axi_rready = 1'b0;
          finish_access(rresp, rdata, 1'b1);
        end
      end

      // response ready held off
      if (axi_edge && aresetn_before && axi_busy && hold_edges > 0) begin
        hold_edges--;
        if (hold_edges == 0) begin
          if (stim[axi_current][159:152] == OP_WRITE)
            s_axi_bready = 1'b1;
          else
            s_axi_rready = 1'b1;
        end
      end

      // lagging write channel
      if (axi_edge && aresetn_before && axi_busy && lead_edges > 0) begin
        lead_edges--;
        if (lead_edges == 0) begin
          if (stim[axi_current][128 + F_ADDRESS])
            s_axi_wvalid = 1'b1;
          else
            s_axi_awvalid = 1'b1;
        end
      end

      // reset release: rst_n after its core edges, s_axi_aresetn after its AXI edges
      if (core_held && core_low) begin
        core_low_edges++;
        if (core_low_edges >= reset_core_length) begin
          rst_n = 1'b1;
          core_held = 1'b0;
          parity_seen[axi_phase ? 0 : 1] = 1'b1;
        end
      end
      if (axi_held && !aresetn_before && axi_edge) begin
        axi_low_edges++;
        if (axi_low_edges >= reset_axi_length && !core_held) begin
          s_axi_aresetn = 1'b1;
          axi_held = 1'b0;
        end
      end
      if (reset_active && !core_held && !axi_held) begin
        reset_active = 1'b0;
        reset_epoch++;
      end

      // armed reset
      if (reset_pending && !reset_active) begin
        if (reset_delay == NOW || (access_count > reset_access_mark && cycle - access_start >= longint'(reset_delay))) begin
          if ((reset_axi_length == 0 || axi_edge) && (reset_parity >= 2 || axi_phase == (reset_parity == 0)))
            fire_reset();
        end
      end

      // next access
      if (axi_edge && !axi_busy && !axi_held && axi_queue.size() > 0) begin
        may_start = 1'b1;
        if (stim[axi_queue[0]][128 + F_AFTER_RESET])
          may_start = axi_epoch[0] < reset_epoch && !reset_active && !reset_pending;
        if (may_start) begin
          axi_current = axi_queue.pop_front();
          void'(axi_epoch.pop_front());
          start_access();
        end
      end
    end
  end

  //============================================================================
  // Sequencer
  //============================================================================
  task automatic step();
    @(posedge clk);
    #(drive_sequencer);
  endtask

  function automatic logic flits_idle();
    return flit_queue.size() == 0 && !presenting;
  endfunction

  function automatic logic axi_idle();
    return axi_queue.size() == 0 && !axi_busy;
  endfunction

  initial begin
    logic [159:0] line;
    logic [7:0]   code;
    logic [23:0]  flags;
    int           pc;
    int           count;
    logic         running;

    while (reset_epoch == 0)
      step();
    for (int index = 0; index < STIM_DEPTH; index++) begin
      if (stim[index][159:152] == OP_END) begin
        expect_count = int'(stim[index][127:96]);
        break;
      end
    end
    repeat (4)
      step();
    started = 1'b1;
    pc = 0;
    running = 1'b1;
    while (running) begin
      line = stim[pc];
      code = line[159:152];
      flags = line[151:128];
      op_pc = pc;
      op_start = cycle;
      case (code)
        OP_END:
          running = 1'b0;
        OP_FLIT, OP_MARK:
          flit_queue.push_back(pc);
        OP_WRITE, OP_READ: begin
          axi_queue.push_back(pc);
          axi_epoch.push_back(reset_epoch);
          axi_posted++;
          count = axi_posted;
          if (flags[F_WAIT])
            while (axi_done < count)
              step();
        end
        OP_WAIT:
          repeat (int'(line[127:96]))
            step();
        OP_WAIT_RANDOM:
          repeat ($urandom_range(int'(line[127:96])))
            step();
        OP_DRAIN: begin
          while (!(flits_idle() && axi_idle() && expect_pointer >= int'(line[127:96])))
            step();
          repeat (int'(line[95:64]))
            step();
        end
        OP_CREDIT: begin
          credit_mode = int'(line[127:96]);
          credit_parameter = int'(line[95:64]);
          fill_reached = 1'b0;
          fill_wait = 0;
        end
        OP_RESET: begin
          reset_core_length = int'(line[127:96]);
          reset_axi_length = int'(line[95:64]);
          reset_delay = line[63:32];
          reset_skip = int'(line[31:0]);
          reset_parity = int'(flags[1:0]);
          if (reset_parity < 2)
            parity_wanted[reset_parity] = 1'b1;
          reset_access_mark = access_count;
          reset_pending = 1'b1;
          if (reset_delay == NOW) begin
            while (reset_pending)
              step();
            if (reset_core_length > 0)
              while (cycle <= reset_fired_at + 1)
                step();
          end
        end
        OP_WAIT_RESET:
          while (reset_pending || reset_active)
            step();
        OP_PACE:
          pace = line[96];
        OP_LATENCY:
          latency_on = line[96];
        OP_WAIT_FLITS:
          while (!flits_idle())
            step();
        default:
          fail($sformatf("unknown operation %h at line %0d", code, pc));
      endcase
      pc++;
    end

    // end of run
    op_start = cycle;
    while (!(flits_idle() && axi_idle() && expect_pointer >= expect_count && !reset_active && !reset_pending))
      step();
    repeat (64)
      step();
    if (expect_pointer != expect_count)
      fail($sformatf("%0d result flits received, %0d expected", expect_pointer, expect_count));
    for (int parity = 0; parity < 2; parity++)
      if (parity_wanted[parity] && !parity_seen[parity])
        fail($sformatf("no core reset released at AXI phase %0d", parity));
    if (marked) begin
      $display("FIGURE in_flits_per_kcycle %0d", in_per_kcycle);
      $display("FIGURE out_flits_per_kcycle %0d", out_per_kcycle);
    end
    if (latency_count > 0) begin
      $display("bench %s: %0d chunks timed", test_name, latency_count);
      $display("FIGURE first_result_latency_cycles %0d", latency_max);
    end
    if (free_okay + free_slverr + free_lost > 0)
      $display("bench %s: accesses whose outcome the specification leaves open: %0d OKAY, %0d SLVERR, %0d abandoned",
               test_name, free_okay, free_slverr, free_lost);
    $display("bench %s: %0d cycles, %0d flits in, %0d flits out, %0d AXI accesses", test_name, cycle, in_count,
             out_count, axi_done);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  //============================================================================
  // Watchdog
  //============================================================================
  always @(posedge clk) begin
    if (started && (cycle - op_start > OP_TIMEOUT || cycle > RUN_LIMIT)) begin
      $display("BENCH FAIL %s cycle %0d: watchdog, stimulus line %0d (op %h) waiting since cycle %0d", test_name, cycle,
               op_pc, stim[op_pc][159:152], op_start);
      $display("BENCH FAIL %s: flits queued %0d presenting %0d, AXI queued %0d busy %0d, results %0d of %0d, occupancy %0d",
               test_name, flit_queue.size(), presenting, axi_queue.size(), axi_busy, expect_pointer, expect_count,
               occupancy);
      $display("BENCH FAIL %s: reset armed %0d active %0d, rst_n %0d held %0d, s_axi_aresetn %0d held %0d", test_name,
               reset_pending, reset_active, rst_n, core_held, s_axi_aresetn, axi_held);
      $finish;
    end
  end

endmodule
