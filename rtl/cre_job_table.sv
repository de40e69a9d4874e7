//------------------------------------------------------------------------------
// cre_job_table.sv
// Per-job isolation fields and job end detection
//------------------------------------------------------------------------------

module cre_job_table
  import cre_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_reset_n,

  // descriptor commit
  input  logic                       job_write,
  input  logic [JOB_BITS-1:0]        job_write_index,
  input  logic                       job_write_enable,
  input  logic [TENANT_BITS-1:0]     job_write_tenant,
  input  logic [5:0]                 job_write_peer_count,
  input  logic [SLOT_BITS-1:0]       job_write_slot_first,
  input  logic [SLOT_BITS-1:0]       job_write_slot_last,
  output logic [JOBS-1:0]            job_enable,

  // lookup for the departing flit or release, registered at E1
  input  logic                       lookup_valid,
  input  logic [JOB_BITS-1:0]        lookup_job,
  output logic                       lookup_enable,
  output logic [TENANT_BITS-1:0]     lookup_tenant,
  output logic [5:0]                 lookup_peer_count,
  output logic [SLOT_BITS-1:0]       lookup_slot_first,
  output logic [SLOT_BITS-1:0]       lookup_slot_last,

  // job end, in the cycle after the commit edge
  output logic                       job_end_valid,
  output logic [JOB_BITS-1:0]        job_end_job,
  output logic [SLOT_BITS-1:0]       job_end_slot_first,
  output logic [SLOT_BITS-1:0]       job_end_slot_last
);

  // Job fields
  logic [TENANT_BITS-1:0] tenant     [JOBS];
  logic [5:0]             peer_count [JOBS];
  logic [SLOT_BITS-1:0]   slot_first [JOBS];
  logic [SLOT_BITS-1:0]   slot_last  [JOBS];

  for (genvar j = 0; j < JOBS; j++) begin : g_job
    logic write;

    assign write = job_write && job_write_index == JOB_BITS'(j);

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        job_enable[j] <= 1'b0;
      end else if (write) begin
        job_enable[j] <= job_write_enable;
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        tenant[j]     <= job_write_tenant;
        peer_count[j] <= job_write_peer_count;
        slot_first[j] <= job_write_slot_first;
        slot_last[j]  <= job_write_slot_last;
      end
    end
  end

  // Lookup
  // A commit takes the lookup for one cycle, in which the queue holds every
  // departure. The old fields of the committed job then sit in the lookup
  // registers for the job end check, and no second read port is needed.
  logic [JOB_BITS-1:0] read_job;

  assign read_job = job_write ? job_write_index : lookup_job;

  always_ff @(posedge clk) begin
    if (lookup_valid || job_write) begin
      lookup_enable     <= job_enable[read_job];
      lookup_tenant     <= tenant[read_job];
      lookup_peer_count <= peer_count[read_job];
      lookup_slot_first <= slot_first[read_job];
      lookup_slot_last  <= slot_last[read_job];
    end
  end

  // Job end
  logic                   commit;
  logic                   commit_enable;
  logic [TENANT_BITS-1:0] commit_tenant;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      commit <= 1'b0;
    end else begin
      commit <= job_write;
    end
  end

  always_ff @(posedge clk) begin
    if (job_write) begin
      job_end_job   <= job_write_index;
      commit_enable <= job_write_enable;
      commit_tenant <= job_write_tenant;
    end
  end

  assign job_end_valid      = commit
                           && lookup_enable
                           && (!commit_enable || commit_tenant != lookup_tenant);
  assign job_end_slot_first = lookup_slot_first;
  assign job_end_slot_last  = lookup_slot_last;

endmodule
