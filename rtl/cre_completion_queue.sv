//------------------------------------------------------------------------------
// cre_completion_queue.sv
// Completed chunks waiting for egress
//------------------------------------------------------------------------------

module cre_completion_queue
  import cre_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset_n,

  // completion from match (E3)
  input  logic                   push,
  input  logic [JOB_BITS-1:0]    push_job,
  input  logic [RESULT_BITS-1:0] push_result,
  input  logic                   push_discard,

  // job end
  input  logic                   discard_valid,
  input  logic [JOB_BITS-1:0]    discard_job,

  // head toward egress
  output logic                   completion_valid,
  output logic [JOB_BITS-1:0]    completion_job,
  output logic [RESULT_BITS-1:0] completion_result,
  output logic                   completion_discard,
  input  logic                   completion_pop
);

  // Every queued chunk holds its own result entry, so the queue can never
  // overflow and push needs no ready.
  localparam int DEPTH      = RESULT_ENTRIES;
  localparam int INDEX_BITS = RESULT_BITS;

  // Pointers
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS:0]   count;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (completion_pop) begin
        head <= head + 1'b1;
      end
      if (push && !completion_pop) begin
        count <= count + 1'b1;
      end else if (!push && completion_pop) begin
        count <= count - 1'b1;
      end
    end
  end

  assign completion_valid = count != '0;

  // Entries
  logic [JOB_BITS-1:0]    entry_job    [DEPTH];
  logic [RESULT_BITS-1:0] entry_result [DEPTH];
  logic [DEPTH-1:0]       entry_discard;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic write;
    logic match;

    assign write = push && tail == INDEX_BITS'(e);
    assign match = discard_valid && entry_job[e] == discard_job;

    always_ff @(posedge clk) begin
      if (write) begin
        entry_job[e]    <= push_job;
        entry_result[e] <= push_result;
      end
    end

    // Discard flag of a free entry is left as it is, because push overwrites it.
    always_ff @(posedge clk) begin
      if (write) begin
        entry_discard[e] <= push_discard;
      end else if (match) begin
        entry_discard[e] <= 1'b1;
      end
    end
  end

  // Head
  assign completion_job     = entry_job[head];
  assign completion_result  = entry_result[head];
  assign completion_discard = entry_discard[head];

endmodule
