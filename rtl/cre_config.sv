//------------------------------------------------------------------------------
// cre_config.sv
// Core-side registers, counters and table access
//------------------------------------------------------------------------------

module cre_config
  import cre_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_reset_n,

  // access from the AXI domain
  input  logic                              access_request,
  input  logic                              access_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                       access_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                       access_write_data,
  input  logic [223:0]                      stage_descriptor,
  input  logic [63:0]                       stage_window_base,
  input  logic [63:0]                       stage_window_limit,
  input  logic [31:0]                       stage_peer_low,
  input  logic [31:0]                       stage_release_chunk,
  output logic                              access_acknowledge,
  output logic                              access_error,
  output logic [31:0]                       access_read_data,
  output logic                              core_ready,

  // job table
  output logic                              job_write,
  output logic [JOB_BITS-1:0]               job_write_index,
  output logic                              job_write_enable,
  output logic [TENANT_BITS-1:0]            job_write_tenant,
  output logic [5:0]                        job_write_peer_count,
  output logic [SLOT_BITS-1:0]              job_write_slot_first,
  output logic [SLOT_BITS-1:0]              job_write_slot_last,
  input  logic [JOBS-1:0]                   job_enable,

  // slot release
  output logic                              release_valid,
  output logic                              release_pending,
  output logic [SLOT_BITS-1:0]              release_slot,
  output logic [JOB_BITS-1:0]               release_job,
  output logic [CHUNK_BITS-1:0]             release_chunk,
  input  logic                              release_ready,

  // drop counters
  input  logic                              count_isolation,
  input  logic                              count_duplicate,
  input  logic                              count_conflict,
  input  logic                              count_window,
  input  logic                              count_discard,

  // table access
  output logic                              table_request,
  output logic                              table_write,
  output logic                              table_select,
  output logic [7:0]                        table_index,
  output logic [255:0]                      table_write_data,
  input  logic                              table_grant,
  input  logic [255:0]                      table_read_data,

  // isolation windows
  output logic [WINDOWS-1:0]                window_enable,
  output logic [WINDOWS*TENANT_BITS-1:0]    window_tenant,
  output logic [WINDOWS*ADDRESS_BITS-1:0]   window_base,
  output logic [WINDOWS*ADDRESS_BITS-1:0]   window_limit
);

  //----------------------------------------------------------------------------
  // Access decode
  //----------------------------------------------------------------------------

  // The AXI slave passes only accesses that reach the core, so the decode
  // looks at no more bits than it needs to tell them apart.
  logic                   region_counter;
  logic                   region_release;
  logic                   region_window;
  logic                   region_descriptor;
  logic                   region_peer;
  logic [2:0]             register_index;
  logic [2:0]             window_index;
  logic [JOB_BITS-1:0]    descriptor_index;
  logic [7:0]             peer_index;
  logic                   peer_high;

  assign region_counter    = access_address[15:8] == 8'h00 && !access_address[5];
  assign region_release    = access_address[15:8] == 8'h00 && access_address[5];
  assign region_window     = access_address[15:8] == 8'h01;
  assign region_descriptor = access_address[15:12] == 4'h1;
  assign region_peer       = access_address[15:12] == 4'h2;
  assign register_index    = access_address[4:2];
  assign window_index      = access_address[7:5];
  assign descriptor_index  = access_address[10:5];
  assign peer_index        = access_address[10:3];
  assign peer_high         = access_address[2];

  //----------------------------------------------------------------------------
  // Descriptor commit check
  //----------------------------------------------------------------------------

  logic                   stage_enable;
  logic [TENANT_BITS-1:0] stage_tenant;
  logic [5:0]             stage_peer_count;
  logic [SLOT_BITS-1:0]   stage_slot_first;
  logic [SLOT_BITS-1:0]   stage_slot_last;
  logic                   descriptor_invalid;

  assign stage_enable       = stage_descriptor[0];
  assign stage_tenant       = stage_descriptor[15:8];
  assign stage_peer_count   = stage_descriptor[21:16];
  assign stage_slot_first   = stage_descriptor[38:32];
  assign stage_slot_last    = stage_descriptor[46:40];
  assign descriptor_invalid = stage_enable
                           && (stage_peer_count < 6'd2 || stage_peer_count > 6'd32 || stage_slot_first > stage_slot_last);

  //----------------------------------------------------------------------------
  // Operation control
  //----------------------------------------------------------------------------

  logic start;
  logic start_table;
  logic start_release;
  logic start_immediate;
  logic table_busy;
  logic release_busy;
  logic operation_commit;
  logic table_done;
  logic release_done;
  logic done;

  assign start = access_request && !access_acknowledge && !table_busy && !release_busy && core_ready;

  assign start_table     = start && (region_peer || (region_descriptor && !(access_write && descriptor_invalid)));
  assign start_release   = start && region_release;
  assign start_immediate = start && !start_table && !start_release;

  // Both requests are withdrawn at once when the AXI side drops the access,
  // so that an access not yet performed is abandoned.
  assign table_request = table_busy && access_request;
  assign release_valid = release_busy && access_request;

  // The queue steers its departure and the job table lookup from this register
  // alone. The AXI request comes from the north end of the east strip, too far
  // for the job table lookup to wait for it.
  assign release_pending = release_busy;

  assign table_done   = table_busy && table_grant;
  assign release_done = release_valid && release_ready;
  assign done         = start_immediate || table_done || release_done;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      table_busy   <= 1'b0;
      release_busy <= 1'b0;
    end else begin
      table_busy   <= access_request && (start_table || (table_busy && !table_grant));
      release_busy <= access_request && (start_release || (release_busy && !release_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (start_table) begin
      operation_commit <= access_write && region_descriptor;
    end
  end

  // The acknowledge is not cleared by the core reset. It follows the request,
  // so that an access performed just before a core reset still completes.
  always_ff @(posedge clk) begin
    access_acknowledge <= access_request && (access_acknowledge || done);
  end

  always_ff @(posedge clk) begin
    core_ready <= core_reset_n;
  end

  //----------------------------------------------------------------------------
  // Table access
  //----------------------------------------------------------------------------

  assign table_write  = access_write;
  assign table_select = region_peer;
  assign table_index  = region_peer ? peer_index : {2'd0, descriptor_index};

  always_comb begin
    table_write_data = {access_write_data, stage_descriptor};
    if (region_peer) begin
      table_write_data[63:0] = {access_write_data, stage_peer_low};
    end
  end

  //----------------------------------------------------------------------------
  // Job table write
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (start_table) begin
      job_write_index      <= descriptor_index;
      job_write_enable     <= stage_enable;
      job_write_tenant     <= stage_tenant;
      job_write_peer_count <= stage_peer_count;
      job_write_slot_first <= stage_slot_first;
      job_write_slot_last  <= stage_slot_last;
    end
  end

  // The job table takes the commit in the cycle after the descriptor memory
  // has been written.
  assign job_write = table_done && operation_commit;

  //----------------------------------------------------------------------------
  // Slot release
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (start_release) begin
      release_slot  <= access_write_data[6:0];
      release_job   <= access_write_data[13:8];
      release_chunk <= {access_write_data[21:16], stage_release_chunk};
    end
  end

  //----------------------------------------------------------------------------
  // Drop counters
  //----------------------------------------------------------------------------

  logic [31:0] counter [5];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      for (int i = 0; i < 5; i++) begin
        counter[i] <= '0;
      end
    end else begin
      if (count_isolation) begin
        counter[0] <= counter[0] + 32'd1;
      end
      if (count_duplicate) begin
        counter[1] <= counter[1] + 32'd1;
      end
      if (count_conflict) begin
        counter[2] <= counter[2] + 32'd1;
      end
      if (count_window) begin
        counter[3] <= counter[3] + 32'd1;
      end
      if (count_discard) begin
        counter[4] <= counter[4] + 32'd1;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Isolation windows
  //----------------------------------------------------------------------------

  // A limit below 63 leaves a borrow, and the window is then stored disabled.
  logic [ADDRESS_BITS:0] limit_difference;
  logic                  window_commit;

  assign limit_difference = {1'b0, stage_window_limit} - (ADDRESS_BITS+1)'(63);
  assign window_commit    = start_immediate && region_window && access_write;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    logic commit;

    assign commit = window_commit && window_index == w;

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        window_enable[w] <= 1'b0;
      end else if (commit) begin
        window_enable[w] <= access_write_data[0] && !limit_difference[ADDRESS_BITS];
      end
    end

    always_ff @(posedge clk) begin
      if (commit) begin
        window_tenant[w*TENANT_BITS +: TENANT_BITS]  <= access_write_data[15:8];
        window_base[w*ADDRESS_BITS +: ADDRESS_BITS]  <= stage_window_base;
        window_limit[w*ADDRESS_BITS +: ADDRESS_BITS] <= limit_difference[ADDRESS_BITS-1:0];
      end
    end
  end

  //----------------------------------------------------------------------------
  // Read data
  //----------------------------------------------------------------------------

  logic [ADDRESS_BITS-1:0] selected_base;
  logic [ADDRESS_BITS-1:0] selected_limit;
  logic [31:0]             window_word;
  logic [31:0]             descriptor_word;
  logic [31:0]             peer_word;
  logic [31:0]             counter_word;
  logic [31:0]             read_word;

  assign selected_base  = window_base[window_index*ADDRESS_BITS +: ADDRESS_BITS];
  assign selected_limit = window_limit[window_index*ADDRESS_BITS +: ADDRESS_BITS];

  always_comb begin
    case (register_index)
      3'd0:    window_word = selected_base[31:0];
      3'd1:    window_word = selected_base[63:32];
      3'd2:    window_word = selected_limit[31:0];
      3'd3:    window_word = selected_limit[63:32];
      default: window_word = {16'd0, window_tenant[window_index*TENANT_BITS +: TENANT_BITS], 7'd0, window_enable[window_index]};
    endcase
  end

  // Word 0 bit 0 reads the job table, because a core reset clears the enable
  // there but not in the descriptor memory.
  always_comb begin
    descriptor_word = table_read_data[register_index*32 +: 32];
    if (register_index == 3'd0) begin
      descriptor_word[0] = job_enable[descriptor_index];
    end
  end

  assign peer_word = peer_high ? table_read_data[63:32] : table_read_data[31:0];

  always_comb begin
    case (register_index)
      3'd0:    counter_word = counter[0];
      3'd1:    counter_word = counter[1];
      3'd2:    counter_word = counter[2];
      3'd3:    counter_word = counter[3];
      default: counter_word = counter[4];
    endcase
  end

  always_comb begin
    read_word = '0;
    if (region_counter) begin
      read_word = counter_word;
    end else if (region_window) begin
      read_word = window_word;
    end else if (region_descriptor) begin
      read_word = descriptor_word;
    end else if (region_peer) begin
      read_word = peer_word;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      access_read_data <= read_word;
      access_error     <= start_immediate && region_descriptor;
    end
  end

endmodule
