//------------------------------------------------------------------------------
// cre_top_four_state_tb.sv
// Four-state check of cre_top control outputs
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module cre_top_four_state_tb;

  import cre_pkg::*;

  //============================================================================
  // Settings
  //============================================================================
  localparam real PERIOD_NS        = 1.0;
  localparam real DRIVE_NS         = 0.1;
  localparam int  CORE_RESET_EDGES = 4;
  localparam int  AXI_RESET_EDGES  = 2;
  localparam int  CHECKED_CYCLES   = 300;
  localparam int  RUN_LIMIT        = 5000;
  localparam int  MAX_ERRORS       = 10;

  localparam logic [7:0]  TENANT      = 8'h5A;
  localparam logic [5:0]  JOB         = 6'd1;
  localparam logic [5:0]  OTHER_JOB   = 6'd2;
  localparam logic [15:0] DESCRIPTOR  = 16'h1000 + 16'h0020 * JOB;
  localparam logic [1:0]  OKAY        = 2'b00;
  localparam logic [1:0]  SLVERR      = 2'b10;

  //============================================================================
  // Design under test
  //============================================================================
  logic                       clk;
  logic                       rst_n;
  logic                       axi_phase;
  logic                       scan_en;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic                       in_valid;
  logic                       in_ready;
  logic [63:0]                in_header;
  logic [511:0]               in_data;
  logic                       out_valid;
  logic                       out_credit;
  logic [63:0]                out_addr;
  logic [511:0]               out_data;
  logic                       s_axi_aresetn;
  logic                       s_axi_awvalid;
  logic                       s_axi_awready;
  logic [15:0]                s_axi_awaddr;
  logic                       s_axi_wvalid;
  logic                       s_axi_wready;
  logic [31:0]                s_axi_wdata;
  logic [3:0]                 s_axi_wstrb;
  logic                       s_axi_bvalid;
  logic                       s_axi_bready;
  logic [1:0]                 s_axi_bresp;
  logic                       s_axi_arvalid;
  logic                       s_axi_arready;
  logic [15:0]                s_axi_araddr;
  logic                       s_axi_rvalid;
  logic                       s_axi_rready;
  logic [31:0]                s_axi_rdata;
  logic [1:0]                 s_axi_rresp;

  cre_top dut (.*);

  //============================================================================
  // Clock and run state
  //============================================================================
  int   cycle;
  int   errors;
  int   checked;
  logic link_armed;
  logic phase_armed;
  logic axi_armed;
  int   flits_out;
  int   outstanding;

  initial begin
    cycle = 0;
    errors = 0;
    checked = 0;
    link_armed = 1'b0;
    phase_armed = 1'b0;
    axi_armed = 1'b0;
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      cycle++;
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  task automatic fail(input string text);
    errors++;
    $display("FOUR-STATE FAIL cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("FOUR-STATE FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic logic known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  //============================================================================
  // Control output monitor
  //============================================================================
  // Sampled mid-cycle, where every registered output has settled. Each group
  // is checked from the reset edge that sets it: the link outputs from R0,
  // axi_phase from R'2 and the AXI outputs from A0.
  always @(negedge clk) begin
    if (link_armed) begin
      if (!known(in_ready))
        fail($sformatf("in_ready is %b", in_ready));
      if (!known(out_valid))
        fail($sformatf("out_valid is %b", out_valid));
    end
    if (phase_armed && !known(axi_phase))
      fail($sformatf("axi_phase is %b", axi_phase));
    if (axi_armed) begin
      if (!known(s_axi_awready))
        fail($sformatf("s_axi_awready is %b", s_axi_awready));
      if (!known(s_axi_wready))
        fail($sformatf("s_axi_wready is %b", s_axi_wready));
      if (!known(s_axi_bvalid))
        fail($sformatf("s_axi_bvalid is %b", s_axi_bvalid));
      if (!known(s_axi_arready))
        fail($sformatf("s_axi_arready is %b", s_axi_arready));
      if (!known(s_axi_rvalid))
        fail($sformatf("s_axi_rvalid is %b", s_axi_rvalid));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail($sformatf("s_axi_bresp is %b with s_axi_bvalid", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
        fail($sformatf("s_axi_rresp is %b with s_axi_rvalid", s_axi_rresp));
    end
    if (link_armed && phase_armed && axi_armed)
      checked++;
  end

  //============================================================================
  // Result receiver
  //============================================================================
  // The receiver resets with rst_n, so it forgets its flits and returns no
  // credit while rst_n is low.
  initial begin
    logic sampled_valid;
    logic sampled_reset_n;
    flits_out = 0;
    outstanding = 0;
    out_credit = 1'b0;
    forever begin
      @(posedge clk);
      sampled_valid = out_valid;
      sampled_reset_n = rst_n;
      if (sampled_valid === 1'b1) begin
        flits_out++;
        outstanding++;
      end
      if (sampled_reset_n !== 1'b1)
        outstanding = 0;
      #(DRIVE_NS);
      out_credit = rst_n === 1'b1 && outstanding > 0;
      if (out_credit)
        outstanding--;
    end
  end

  //============================================================================
  // Clock edges and resets
  //============================================================================
  task automatic drive_edge();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  // An edge of axi_clk is a clk edge that samples axi_phase high. The sample
  // is taken before the edge updates the phase register.
  task automatic axi_edge();
    logic sampled_phase;
    do begin
      @(posedge clk);
      sampled_phase = axi_phase;
    end while (sampled_phase !== 1'b1);
  endtask

  // rst_n low for exactly the minimum count of edges, then released
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (CORE_RESET_EDGES)
      @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
  endtask

  // s_axi_aresetn low for exactly the minimum count of axi_clk edges
  task automatic axi_reset();
    s_axi_aresetn = 1'b0;
    repeat (AXI_RESET_EDGES)
      axi_edge();
    #(DRIVE_NS);
    s_axi_aresetn = 1'b1;
  endtask

  //============================================================================
  // AXI master
  //============================================================================
  // Outputs change only just after an axi_clk edge. An AXI reset cuts off the
  // access in progress, which then returns response 2'bxx.
  task automatic axi_idle_outputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    logic awready;
    logic wready;
    logic bvalid;
    logic [1:0] bresp;
    int waited;
    response = 2'bxx;
    axi_edge();
    #(DRIVE_NS);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    forever begin
      axi_edge();
      awready = s_axi_awready;
      wready = s_axi_wready;
      bvalid = s_axi_bvalid;
      bresp = s_axi_bresp;
      #(DRIVE_NS);
      if (s_axi_aresetn !== 1'b1) begin
        axi_idle_outputs();
        return;
      end
      if (awready === 1'b1)
        s_axi_awvalid = 1'b0;
      if (wready === 1'b1)
        s_axi_wvalid = 1'b0;
      if (bvalid === 1'b1 && !s_axi_awvalid && !s_axi_wvalid) begin
        s_axi_bready = 1'b0;
        response = bresp;
        return;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("write of %h gets no response", address));
        axi_idle_outputs();
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    logic arready;
    logic rvalid;
    logic [31:0] rdata;
    logic [1:0] rresp;
    int waited;
    response = 2'bxx;
    data = 'x;
    axi_edge();
    #(DRIVE_NS);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    forever begin
      axi_edge();
      arready = s_axi_arready;
      rvalid = s_axi_rvalid;
      rdata = s_axi_rdata;
      rresp = s_axi_rresp;
      #(DRIVE_NS);
      if (s_axi_aresetn !== 1'b1) begin
        axi_idle_outputs();
        return;
      end
      if (arready === 1'b1)
        s_axi_arvalid = 1'b0;
      if (rvalid === 1'b1 && !s_axi_arvalid) begin
        s_axi_rready = 1'b0;
        data = rdata;
        response = rresp;
        return;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("read of %h gets no response", address));
        axi_idle_outputs();
        return;
      end
    end
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY)
      fail($sformatf("write of %h: response %b, OKAY expected", address, response));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [1:0] expected_response,
                             input logic [31:0] expected_data);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== expected_response || data !== expected_data)
      fail($sformatf("read of %h: response %b data %h, expected %b %h", address, response, data,
                     expected_response, expected_data));
  endtask

  // window 0 for the tenant, peers 0 and 1, then the descriptor of the job
  task automatic configure();
    write_okay(16'h0100, 32'h0000_0000);
    write_okay(16'h0104, 32'h0000_0000);
    write_okay(16'h0108, 32'hffff_ffff);
    write_okay(16'h010c, 32'h0000_0000);
    write_okay(16'h0110, {16'h0000, TENANT, 8'h01});

    write_okay(16'h2000, 32'h1000_0000);
    write_okay(16'h2004, 32'h0000_0000);
    write_okay(16'h2008, 32'h2000_0000);
    write_okay(16'h200c, 32'h0000_0000);

    write_okay(DESCRIPTOR + 16'h00, {8'h00, 8'd2, TENANT, 8'h01});
    write_okay(DESCRIPTOR + 16'h04, {8'h00, 8'h01, 8'd15, 8'd0});
    write_okay(DESCRIPTOR + 16'h08, 32'h0000_0040);
    write_okay(DESCRIPTOR + 16'h0c, 32'h0000_0000);
    write_okay(DESCRIPTOR + 16'h10, 32'h0000_1000);
    write_okay(DESCRIPTOR + 16'h14, 32'h0000_0000);
    write_okay(DESCRIPTOR + 16'h18, 32'h0000_0000);
    write_okay(DESCRIPTOR + 16'h1c, 32'h0000_0000);
  endtask

  //============================================================================
  // Contribution sender
  //============================================================================
  function automatic logic [63:0] header(input logic [7:0] tenant, input logic [5:0] job, input int peer,
                                         input int slot, input int chunk);
    return {tenant, job, 5'(peer), 7'(slot), 38'(chunk)};
  endfunction

  // Offers one flit from just after an edge and returns just after the edge
  // that takes it, so calls in a row keep in_valid high.
  task automatic send(input logic [63:0] flit_header);
    logic taken;
    in_header = flit_header;
    for (int word = 0; word < 16; word++)
      in_data[32*word +: 32] = $urandom;
    in_valid = 1'b1;
    do begin
      @(posedge clk);
      taken = in_ready === 1'b1;
    end while (!taken);
    #(DRIVE_NS);
    in_valid = 1'b0;
  endtask

  // Peer 0 of every chunk, then peer 1, so that the two contributions to a
  // slot come several cycles apart.
  task automatic send_chunks(input int first, input int count);
    for (int peer = 0; peer < 2; peer++)
      for (int chunk = first; chunk < first + count; chunk++)
        send(header(TENANT, JOB, peer, chunk % 16, chunk));
  endtask

  task automatic wait_flits(input int count);
    int waited;
    waited = 0;
    while (flits_out < count && waited < 500) begin
      drive_edge();
      waited++;
    end
    if (flits_out != count)
      fail($sformatf("%0d result flits, %0d expected", flits_out, count));
  endtask

  //============================================================================
  // Sequence
  //============================================================================
  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          mark;
    int          seed;

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_header = '0;
    in_data = '0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    axi_idle_outputs();
    seed = 7;
    void'($urandom(seed));

    // Power-up reset. axi_clk is unknown until rst_n is first released, so
    // s_axi_aresetn counts its edges from there.
    @(posedge clk);
    link_armed = 1'b1;
    repeat (CORE_RESET_EDGES - 1)
      @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    repeat (3)
      @(posedge clk);
    phase_armed = 1'b1;
    axi_edge();
    axi_armed = 1'b1;
    repeat (AXI_RESET_EDGES - 1)
      axi_edge();
    #(DRIVE_NS);
    s_axi_aresetn = 1'b1;
    $display("four-state: both resets released at cycle %0d", cycle);

    // Traffic with drops, then the counters
    configure();
    send_chunks(0, 8);
    send(header(TENANT, OTHER_JOB, 0, 20, 0));
    wait_flits(16);
    send(header(TENANT, JOB, 0, 0, 0));
    repeat (24)
      drive_edge();
    read_expect(16'h0000, OKAY, 32'd1);
    read_expect(16'h0004, OKAY, 32'd1);
    read_expect(16'h0030, SLVERR, 32'd0);

    // Core reset alone in mid-traffic, with a core read waiting across it
    fork
      send_chunks(8, 4);
      begin
        repeat (5)
          drive_edge();
        $display("four-state: core reset from cycle %0d", cycle);
        core_reset();
      end
      begin
        repeat (3)
          drive_edge();
        axi_read(16'h0008, data, response);
        if (response !== OKAY && response !== SLVERR)
          fail($sformatf("read across a core reset: response %b", response));
      end
    join
    repeat (40)
      drive_edge();

    // AXI reset alone while a read waits and flits are offered
    fork
      send_chunks(12, 2);
      axi_read(16'h0004, data, response);
      begin
        axi_edge();
        #(DRIVE_NS);
        $display("four-state: AXI reset from cycle %0d", cycle);
        axi_reset();
      end
    join
    repeat (10)
      drive_edge();

    // Staging and enables are gone, so the full configuration is written again.
    configure();
    mark = flits_out;
    send_chunks(16, 4);
    wait_flits(mark + 8);

    while (checked < CHECKED_CYCLES)
      drive_edge();
    repeat (16)
      drive_edge();

    $display("four-state: %0d cycles checked, %0d result flits", checked, flits_out);
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d errors", errors);
    $finish;
  end

  //============================================================================
  // Watchdog
  //============================================================================
  always @(posedge clk) begin
    if (cycle > RUN_LIMIT) begin
      $display("FOUR-STATE FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

endmodule
