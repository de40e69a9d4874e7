//------------------------------------------------------------------------------
// egress_tb.sv
// Unit bench of egress, configuration, AXI slave and divider
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module egress_tb;

  import cre_pkg::*;

  //----------------------------------------------------------------------------
  // Clocks and resets
  //----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic scan_en = 1'b0;
  logic axi_clk;
  logic axi_phase;
  logic core_reset_n;

  always #0.5 clk = !clk;

  /* verilator lint_off PINCONNECTEMPTY */
  cre_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_reset_n  (core_reset_n),
    .slice_reset_n (),
    .west_reset_n  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  cre_clock_divider u_divider (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .axi_clk      (axi_clk),
    .axi_phase    (axi_phase)
  );

  //----------------------------------------------------------------------------
  // Units under test
  //----------------------------------------------------------------------------

  logic          awvalid = 1'b0;
  logic          awready;
  logic [15:0]   awaddr = '0;
  logic          wvalid = 1'b0;
  logic          wready;
  logic [31:0]   wdata = '0;
  logic [3:0]    wstrb = '0;
  logic          bvalid;
  logic          bready = 1'b0;
  logic [1:0]    bresp;
  logic          arvalid = 1'b0;
  logic          arready;
  logic [15:0]   araddr = '0;
  logic          rvalid;
  logic          rready = 1'b0;
  logic [31:0]   rdata;
  logic [1:0]    rresp;

  logic          access_request;
  logic          access_write;
  logic [15:0]   access_address;
  logic [31:0]   access_write_data;
  logic [223:0]  stage_descriptor;
  logic [63:0]   stage_window_base;
  logic [63:0]   stage_window_limit;
  logic [31:0]   stage_peer_low;
  logic [31:0]   stage_release_chunk;
  logic          access_acknowledge;
  logic          access_error;
  logic [31:0]   access_read_data;
  logic          core_ready;

  cre_axi_slave u_axi_slave (
    .axi_clk             (axi_clk),
    .s_axi_aresetn       (s_axi_aresetn),
    .s_axi_awvalid       (awvalid),
    .s_axi_awready       (awready),
    .s_axi_awaddr        (awaddr),
    .s_axi_wvalid        (wvalid),
    .s_axi_wready        (wready),
    .s_axi_wdata         (wdata),
    .s_axi_wstrb         (wstrb),
    .s_axi_bvalid        (bvalid),
    .s_axi_bready        (bready),
    .s_axi_bresp         (bresp),
    .s_axi_arvalid       (arvalid),
    .s_axi_arready       (arready),
    .s_axi_araddr        (araddr),
    .s_axi_rvalid        (rvalid),
    .s_axi_rready        (rready),
    .s_axi_rdata         (rdata),
    .s_axi_rresp         (rresp),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .stage_descriptor    (stage_descriptor),
    .stage_window_base   (stage_window_base),
    .stage_window_limit  (stage_window_limit),
    .stage_peer_low      (stage_peer_low),
    .stage_release_chunk (stage_release_chunk),
    .access_acknowledge  (access_acknowledge),
    .access_error        (access_error),
    .access_read_data    (access_read_data),
    .core_ready          (core_ready)
  );

  logic                            job_write;
  logic [JOB_BITS-1:0]             job_write_index;
  logic                            job_write_enable;
  logic [TENANT_BITS-1:0]          job_write_tenant;
  logic [5:0]                      job_write_peer_count;
  logic [SLOT_BITS-1:0]            job_write_slot_first;
  logic [SLOT_BITS-1:0]            job_write_slot_last;
  logic [JOBS-1:0]                 job_enable;
  logic                            release_valid;
  logic [SLOT_BITS-1:0]            release_slot;
  logic [JOB_BITS-1:0]             release_job;
  logic [CHUNK_BITS-1:0]           release_chunk;
  logic                            release_ready = 1'b0;
  logic                            count_window;
  logic                            count_discard;
  logic                            table_request;
  logic                            table_write;
  logic                            table_select;
  logic [7:0]                      table_index;
  logic [255:0]                    table_write_data;
  logic                            table_grant;
  logic [255:0]                    table_read_data;
  logic [WINDOWS-1:0]              window_enable;
  logic [WINDOWS*TENANT_BITS-1:0]  window_tenant;
  logic [WINDOWS*ADDRESS_BITS-1:0] window_base;
  logic [WINDOWS*ADDRESS_BITS-1:0] window_limit;

  cre_config u_config (
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .access_request       (access_request),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .stage_descriptor     (stage_descriptor),
    .stage_window_base    (stage_window_base),
    .stage_window_limit   (stage_window_limit),
    .stage_peer_low       (stage_peer_low),
    .stage_release_chunk  (stage_release_chunk),
    .access_acknowledge   (access_acknowledge),
    .access_error         (access_error),
    .access_read_data     (access_read_data),
    .core_ready           (core_ready),
    .job_write            (job_write),
    .job_write_index      (job_write_index),
    .job_write_enable     (job_write_enable),
    .job_write_tenant     (job_write_tenant),
    .job_write_peer_count (job_write_peer_count),
    .job_write_slot_first (job_write_slot_first),
    .job_write_slot_last  (job_write_slot_last),
    .job_enable           (job_enable),
    .release_valid        (release_valid),
    .release_slot         (release_slot),
    .release_job          (release_job),
    .release_chunk        (release_chunk),
    .release_ready        (release_ready),
    .count_isolation      (1'b0),
    .count_duplicate      (1'b0),
    .count_conflict       (1'b0),
    .count_window         (count_window),
    .count_discard        (count_discard),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_select         (table_select),
    .table_index          (table_index),
    .table_write_data     (table_write_data),
    .table_grant          (table_grant),
    .table_read_data      (table_read_data),
    .window_enable        (window_enable),
    .window_tenant        (window_tenant),
    .window_base          (window_base),
    .window_limit         (window_limit)
  );

  logic                     completion_valid;
  logic [JOB_BITS-1:0]      completion_job;
  logic [RESULT_BITS-1:0]   completion_result;
  logic                     completion_discard;
  logic                     completion_pop;
  logic                     result_free;
  logic [RESULT_BITS-1:0]   result_free_index;
  logic                     result_read;
  logic [RESULT_BITS-1:0]   result_index;
  logic [FLIT_BITS-1:0]     result_data;
  logic                     out_valid;
  logic                     out_credit = 1'b0;
  logic [ADDRESS_BITS-1:0]  out_addr;
  logic [FLIT_BITS-1:0]     out_data;

  cre_egress u_egress (
    .clk                (clk),
    .rst_n              (rst_n),
    .core_reset_n       (core_reset_n),
    .completion_valid   (completion_valid),
    .completion_job     (completion_job),
    .completion_result  (completion_result),
    .completion_discard (completion_discard),
    .completion_pop     (completion_pop),
    .result_free        (result_free),
    .result_free_index  (result_free_index),
    .result_read        (result_read),
    .result_index       (result_index),
    .result_data        (result_data),
    .out_valid          (out_valid),
    .out_credit         (out_credit),
    .out_addr           (out_addr),
    .out_data           (out_data),
    .count_window       (count_window),
    .count_discard      (count_discard),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_select       (table_select),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_grant        (table_grant),
    .table_read_data    (table_read_data),
    .window_enable      (window_enable),
    .window_tenant      (window_tenant),
    .window_base        (window_base),
    .window_limit       (window_limit)
  );

  //----------------------------------------------------------------------------
  // Neighbour models
  //----------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %0t: %s", $time, message);
    errors++;
  endtask

  // job table
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      job_enable <= '0;
    end else if (job_write) begin
      job_enable[job_write_index] <= job_write_enable;
    end
  end

  // completion queue, head registered
  typedef struct packed {
    logic                   discard;
    logic [JOB_BITS-1:0]    job;
    logic [RESULT_BITS-1:0] result;
  } completion_t;

  completion_t completion_queue [$];
  completion_t completion_head;
  logic        completion_head_valid = 1'b0;

  always_ff @(posedge clk) begin
    if (completion_pop) begin
      void'(completion_queue.pop_front());
    end
  end

  always_comb begin
    completion_head_valid = completion_queue.size() != 0;
    completion_head       = completion_head_valid ? completion_queue[0] : '0;
  end

  assign completion_valid   = completion_head_valid;
  assign completion_job     = completion_head.job;
  assign completion_result  = completion_head.result;
  assign completion_discard = completion_head.discard;

  // slices: port register at E8, buffer read at E9, data register at E10
  logic                   read_e8;
  logic [RESULT_BITS-1:0] index_e8;
  logic                   read_e9;
  logic [RESULT_BITS-1:0] index_e9;

  function automatic logic [FLIT_BITS-1:0] result_pattern(input logic [RESULT_BITS-1:0] index);
    return {8{64'h5a5a_0000_0000_0000 | 64'(index)}};
  endfunction

  always_ff @(posedge clk) begin
    read_e8  <= result_read;
    index_e8 <= result_index;
    read_e9  <= read_e8;
    index_e9 <= index_e8;
    if (read_e9) begin
      result_data <= result_pattern(index_e9);
    end
  end

  // result entries owned by chunks in flight
  logic [RESULT_ENTRIES-1:0] entry_busy = '0;
  int                        discards_freed = 0;

  always_ff @(posedge clk) begin
    if (result_free) begin
      if (!entry_busy[result_free_index]) begin
        fail($sformatf("result entry %0d freed twice", result_free_index));
      end
      entry_busy[result_free_index] <= 1'b0;
    end
  end

  //----------------------------------------------------------------------------
  // Reference model of the tables
  //----------------------------------------------------------------------------

  logic [63:0]  model_peer [256];
  logic [255:0] model_descriptor [64];
  logic [63:0]  model_window_base [8];
  logic [63:0]  model_window_limit [8];
  logic [7:0]   model_window_tenant [8];
  logic         model_window_enable [8];

  typedef struct {
    logic [63:0]            address;
    logic [RESULT_BITS-1:0] result;
  } flit_t;

  flit_t expected_flits [$];
  int    expected_drops = 0;

  function automatic logic window_pass(input logic [63:0] address, input logic [7:0] tenant, input logic [7:0] mask);
    logic pass;
    pass = 1'b0;
    for (int w = 0; w < 8; w++) begin
      if (mask[w] && model_window_enable[w] && model_window_tenant[w] == tenant
          && address >= model_window_base[w] && address + 64'd63 <= model_window_limit[w]
          && address + 64'd63 >= address) begin
        pass = 1'b1;
      end
    end
    return pass;
  endfunction

  // Queue one completed chunk, and predict its flits.
  task automatic complete_chunk(input logic [5:0] job, input logic [5:0] result);
    logic [255:0] descriptor;
    logic [63:0]  next_last;
    flit_t        flit;
    descriptor = model_descriptor[job];
    next_last  = descriptor[191:128] + descriptor[127:64];
    model_descriptor[job][191:128] = next_last;
    for (int p = 0; p < int'(descriptor[21:16]); p++) begin
      flit.address = model_peer[8'(descriptor[31:24] + p)] + next_last;
      flit.result  = result;
      if (window_pass(flit.address, descriptor[15:8], descriptor[55:48])) begin
        expected_flits.push_back(flit);
      end else begin
        expected_drops++;
      end
    end
    if (entry_busy[result]) begin
      fail($sformatf("bench reused busy entry %0d", result));
    end
    entry_busy[result] = 1'b1;
    completion_queue.push_back('{discard: 1'b0, job: job, result: result});
  endtask

  task automatic discard_chunk(input logic [5:0] job, input logic [5:0] result);
    entry_busy[result] = 1'b1;
    completion_queue.push_back('{discard: 1'b1, job: job, result: result});
  endtask

  //----------------------------------------------------------------------------
  // Result receiver
  //----------------------------------------------------------------------------

  int   outstanding = 0;
  int   received = 0;
  int   hold_credits = 0;
  int   credit_backlog = 0;
  logic credit_returning;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding    <= 0;
      credit_backlog <= 0;
    end else begin
      outstanding <= outstanding + (out_valid ? 1 : 0) - (out_credit ? 1 : 0);
      if (out_valid) begin
        if (outstanding >= CREDITS) begin
          fail("flit sent without a credit");
        end
        received <= received + 1;
        if (expected_flits.size() == 0) begin
          fail($sformatf("unexpected flit to %h", out_addr));
        end else begin
          if (out_addr !== expected_flits[0].address) begin
            fail($sformatf("flit address %h, expected %h", out_addr, expected_flits[0].address));
          end
          if (out_data !== result_pattern(expected_flits[0].result)) begin
            fail($sformatf("flit data of entry %0d wrong", expected_flits[0].result));
          end
          void'(expected_flits.pop_front());
        end
      end
      credit_backlog <= credit_backlog + (out_valid ? 1 : 0) - (credit_returning ? 1 : 0);
    end
  end

  assign credit_returning = rst_n && credit_backlog > 0 && hold_credits == 0;

  always_ff @(posedge clk) begin
    out_credit <= credit_returning;
  end

  //----------------------------------------------------------------------------
  // AXI master
  //----------------------------------------------------------------------------

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    @(posedge axi_clk);
    #0.1;
    awvalid = 1'b1;
    awaddr  = address;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    do @(posedge axi_clk); while (!(awready && wready));
    #0.1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b1;
    do @(posedge axi_clk); while (!bvalid);
    response = bresp;
    #0.1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge axi_clk);
    #0.1;
    arvalid = 1'b1;
    araddr  = address;
    do @(posedge axi_clk); while (!arready);
    #0.1;
    arvalid = 1'b0;
    rready  = 1'b1;
    do @(posedge axi_clk); while (!rvalid);
    data     = rdata;
    response = rresp;
    #0.1;
    rready = 1'b0;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    if (response != 2'b00) begin
      fail($sformatf("write of %h got response %0d", address, response));
    end
  endtask

  task automatic write_error(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != 2'b10) begin
      fail($sformatf("write of %h got response %0d, expected SLVERR", address, response));
    end
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response != expected_response || data !== expected) begin
      fail($sformatf("read of %h gave %h (response %0d), expected %h (%0d)", address, data, response, expected, expected_response));
    end
  endtask

  task automatic set_descriptor(input int job, input logic enable, input logic [7:0] tenant, input int peers,
                                input logic [7:0] peer_base, input logic [7:0] mask, input logic [63:0] stride,
                                input logic [63:0] last);
    logic [255:0] descriptor;
    descriptor          = '0;
    descriptor[0]       = enable;
    descriptor[15:8]    = tenant;
    descriptor[21:16]   = 6'(peers);
    descriptor[31:24]   = peer_base;
    descriptor[38:32]   = 7'(job);
    descriptor[46:40]   = 7'(job);
    descriptor[55:48]   = mask;
    descriptor[127:64]  = stride;
    descriptor[191:128] = last;
    descriptor[255:224] = 32'hc0de_0000 | 32'(job);
    for (int k = 0; k < 8; k++) begin
      write_ok(16'h1000 + 16'(job * 32 + k * 4), descriptor[k*32 +: 32]);
    end
    model_descriptor[job] = descriptor;
  endtask

  task automatic set_peer(input int entry, input logic [63:0] value);
    write_ok(16'h2000 + 16'(entry * 8), value[31:0]);
    write_ok(16'h2004 + 16'(entry * 8), value[63:32]);
    model_peer[entry] = value;
  endtask

  task automatic set_window(input int w, input logic enable, input logic [7:0] tenant, input logic [63:0] base, input logic [63:0] limit);
    write_ok(16'h0100 + 16'(w * 32), base[31:0]);
    write_ok(16'h0104 + 16'(w * 32), base[63:32]);
    write_ok(16'h0108 + 16'(w * 32), limit[31:0]);
    write_ok(16'h010c + 16'(w * 32), limit[63:32]);
    write_ok(16'h0110 + 16'(w * 32), {16'd0, tenant, 7'd0, enable});
    model_window_base[w]   = base;
    model_window_limit[w]  = limit;
    model_window_tenant[w] = tenant;
    model_window_enable[w] = enable && limit >= 64'd63;
  endtask

  //----------------------------------------------------------------------------
  // Divider checks
  //----------------------------------------------------------------------------

  realtime last_axi_rise = 0;
  logic    phase_before;

  always @(posedge clk) begin
    phase_before <= axi_phase;
  end

  always @(posedge axi_clk) begin
    if (last_axi_rise != 0 && $realtime - last_axi_rise < 1.99) begin
      fail($sformatf("AXI period of %0.3f ns", $realtime - last_axi_rise));
    end
    if (last_axi_rise != 0 && $realtime - last_axi_rise > 3.01) begin
      fail($sformatf("AXI period of %0.3f ns", $realtime - last_axi_rise));
    end
    last_axi_rise = $realtime;
  end

  // axi_phase is high in the core cycle before each axi_clk rise.
  always @(posedge clk) begin
    #0.2;
    if ((axi_clk === 1'b1) !== (phase_before === 1'b1)) begin
      fail("axi_phase does not announce the axi_clk rise");
    end
  end

  // The phase is closed in the cycle after the core leaves reset.
  logic [1:0] reset_history = '0;

  always @(posedge clk) begin
    reset_history <= {reset_history[0], core_reset_n};
    #0.2;
    if (reset_history == 2'b01 && axi_phase !== 1'b0) begin
      fail("AXI phase not closed at the core reset release");
    end
  end

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------

  int cycle_count = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  task automatic wait_drained(input int limit);
    int start;
    start = cycle_count;
    while ((expected_flits.size() != 0 || completion_queue.size() != 0 || entry_busy != '0) && cycle_count - start < limit) begin
      @(posedge clk);
    end
    if (expected_flits.size() != 0 || entry_busy != '0) begin
      fail($sformatf("not drained: %0d flits still expected, entries %h", expected_flits.size(), entry_busy));
    end
    repeat (20) @(posedge clk);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          start_cycle;
    int          start_received;
    int          first_cycle;

    for (int w = 0; w < 8; w++) begin
      model_window_enable[w] = 1'b0;
    end

    // resets: core first, then the AXI domain once axi_clk is known
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    s_axi_aresetn = 1'b1;
    repeat (4) @(posedge clk);

    // error responses
    write_error(16'h0000, 32'h1, 4'hf);
    write_error(16'h1000, 32'h1, 4'h7);
    write_error(16'h0ff0, 32'h1, 4'hf);
    write_error(16'h2006, 32'h1, 4'hf);
    read_check(16'h0024, 32'h0, 2'b10);
    read_check(16'h3000, 32'h0, 2'b10);
    write_ok(16'h0020, 32'hdead_beef);
    read_check(16'h0020, 32'hdead_beef, 2'b00);

    // descriptor commit check: enable with 1 peer
    for (int k = 0; k < 7; k++) begin
      write_ok(16'h1000 + 16'(k * 4), k == 0 ? 32'h0001_0501 : 32'h0000_0000);
    end
    write_error(16'h101c, 32'h0, 4'hf);
    if (job_enable[0]) begin
      fail("failed commit enabled job 0");
    end

    // windows: 0 and 2 for tenant 5, 1 disabled by its limit
    set_window(0, 1'b1, 8'd5, 64'h0000_0001_0000_0000, 64'h0000_0001_0000_ffff);
    set_window(1, 1'b1, 8'd5, 64'h0, 64'd62);
    set_window(2, 1'b1, 8'd5, 64'h0000_0002_0000_0000, 64'h0000_0002_0000_ffff);
    read_check(16'h0130, 32'h0000_0500, 2'b00);
    read_check(16'h0128, 32'hffff_ffff, 2'b00);
    read_check(16'h0108, 32'h0000_ffc0, 2'b00);
    read_check(16'h0110, 32'h0000_0501, 2'b00);

    // peers and jobs
    for (int e = 0; e < 64; e++) begin
      set_peer(e, 64'(e) * 64'h100);
    end
    set_peer(13, 64'h0000_0000_0100_0000);
    set_descriptor(1, 1'b1, 8'd5, 2, 8'd10, 8'h01, 64'h40, 64'h0000_0001_0000_0000);
    set_descriptor(2, 1'b1, 8'd5, 4, 8'd20, 8'h05, 64'h1000, 64'h0000_0001_0000_1000);
    set_descriptor(3, 1'b1, 8'd6, 3, 8'd30, 8'h01, 64'h40, 64'h0000_0001_0000_0000);
    read_check(16'h1024, 32'h0001_0101, 2'b00);
    read_check(16'h1020, 32'h0a02_0501, 2'b00);
    read_check(16'h103c, 32'hc0de_0001, 2'b00);
    read_check(16'h2068, 32'h0100_0000, 2'b00);
    if (job_enable[3:1] != 3'b111) begin
      fail("job table not written");
    end

    // window edges: last byte at the limit, one byte over, first byte at the base, one below
    set_window(3, 1'b1, 8'd7, 64'h0000_0003_0000_0000, 64'h0000_0003_0000_00ff);
    set_peer(40, 64'hc0);
    set_peer(41, 64'hc1);
    set_peer(42, 64'h0);
    set_peer(43, 64'hffff_ffff_ffff_ffff);
    set_descriptor(4, 1'b1, 8'd7, 4, 8'd40, 8'h08, 64'h0, 64'h0000_0003_0000_0000);
    complete_chunk(6'd4, 6'd9);
    if (expected_flits.size() != 2 || expected_drops != 2) begin
      fail("window edge case set up wrongly");
    end
    wait_drained(200);

    // latency of one chunk without contention
    @(posedge clk);
    start_cycle = cycle_count;
    complete_chunk(6'd1, 6'd0);
    while (!out_valid) begin
      @(posedge clk);
    end
    first_cycle = cycle_count;
    $display("FIGURE egress_latency_cycles %0d", first_cycle - start_cycle);
    if (first_cycle - start_cycle != 7) begin
      fail("completion to out_valid is not 7 cycles");
    end
    wait_drained(200);

    // back-to-back two-peer chunks: one flit per cycle
    start_received = received;
    for (int i = 0; i < 40; i++) begin
      complete_chunk(6'd1, 6'(i));
    end
    @(posedge clk);
    start_cycle = cycle_count;
    while (received - start_received < 80 && cycle_count - start_cycle < 400) begin
      @(posedge clk);
    end
    $display("FIGURE two_peer_flits_per_kcycle %0d", 80 * 1000 / (cycle_count - start_cycle));
    if (cycle_count - start_cycle > 80 + 12) begin
      fail($sformatf("80 two-peer flits took %0d cycles", cycle_count - start_cycle));
    end
    wait_drained(200);

    // mixed jobs with window drops, discards and an AXI write in the traffic
    for (int i = 0; i < 30; i++) begin
      if (i % 7 == 3) begin
        discard_chunk(6'd2, 6'(i));
      end else begin
        complete_chunk(6'(1 + i % 3), 6'(i));
      end
    end
    set_descriptor(9, 1'b0, 8'd1, 7, 8'd0, 8'h00, 64'h1, 64'h2);
    set_peer(60, 64'h1234_5678_9abc_def0);
    read_check(16'h1000 + 16'(9 * 32) + 16'd8, 32'h1, 2'b00);
    read_check(16'h1000 + 16'(9 * 32) + 16'd16, 32'h2, 2'b00);
    read_check(16'h2000 + 16'(60 * 8) + 16'd4, 32'h1234_5678, 2'b00);
    wait_drained(400);

    // credits withheld until the receiver holds 16 flits
    hold_credits = 1;
    for (int i = 0; i < 12; i++) begin
      complete_chunk(6'd1, 6'(i));
    end
    repeat (100) @(posedge clk);
    if (outstanding != CREDITS) begin
      fail($sformatf("%0d flits outstanding with credits withheld", outstanding));
    end
    hold_credits = 0;
    wait_drained(400);

    // counters
    read_check(16'h000c, 32'(expected_drops), 2'b00);
    read_check(16'h0010, 32'd4, 2'b00);

    // slot release
    write_ok(16'h0020, 32'h8765_4321);
    fork
      begin
        axi_write(16'h0024, 32'h0025_0a11, 4'hf, response);
      end
      begin
        repeat (40) @(posedge clk);
        release_ready = 1'b1;
        while (!release_valid) begin
          @(posedge clk);
        end
        if (release_slot != 7'h11 || release_job != 6'h0a || release_chunk != 38'h25_8765_4321) begin
          fail("release fields");
        end
        @(posedge clk);
        release_ready = 1'b0;
      end
    join
    if (response != 2'b00) begin
      fail("release response");
    end

    // core reset alone: no core access while it lasts, and SLVERR when pending
    fork
      begin
        @(posedge clk);
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (3) @(posedge clk);
        axi_read(16'h000c, data, response);
        if (response == 2'b00 && data != 32'd0) begin
          fail($sformatf("counter read across a core reset gave %h", data));
        end
      end
    join
    read_check(16'h000c, 32'd0, 2'b00);
    read_check(16'h0110, 32'h0000_0500, 2'b00);
    read_check(16'h1020, 32'h0a02_0500, 2'b00);
    for (int w = 0; w < 8; w++) begin
      model_window_enable[w] = 1'b0;
    end
    set_window(0, 1'b1, 8'd5, 64'h0000_0001_0000_0000, 64'h0000_0001_0000_ffff);
    complete_chunk(6'd1, 6'd5);
    wait_drained(200);

    $display("flits received %0d, dropped %0d, time %0t", received, expected_drops, $time);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
