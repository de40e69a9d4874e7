//------------------------------------------------------------------------------
// cre_completion_queue.sv
// Completed chunks waiting for egress
//------------------------------------------------------------------------------

module cre_completion_queue
  import cre_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset_n,

  // completion from match, taken at E3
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

  // Staging register (E3)
  // The completion crosses the slice column to the egress strip, so it is
  // registered once before it enters the queue.
  logic                   staged;
  logic [JOB_BITS-1:0]    staged_job;
  logic [RESULT_BITS-1:0] staged_result;
  logic                   staged_discard;
  logic                   staged_ends;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      staged <= 1'b0;
    end else begin
      staged <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      staged_job     <= push_job;
      staged_result  <= push_result;
      staged_discard <= push_discard;
    end
  end

  assign staged_ends = discard_valid && staged_job == discard_job;

  // Queue body
  // The body holds every chunk behind the head. Its entries are older than the
  // staged one, so the head is loaded from the body first.
  logic [INDEX_BITS-1:0] read_pointer;
  logic [INDEX_BITS-1:0] write_pointer;
  logic [INDEX_BITS:0]   body_count;
  logic                  body_empty;
  logic                  head_take;
  logic                  from_body;
  logic                  from_staged;
  logic                  body_write;

  assign body_empty  = body_count == '0;
  assign head_take   = !completion_valid || completion_pop;
  assign from_body   = head_take && !body_empty;
  assign from_staged = head_take && body_empty && staged;
  assign body_write  = staged && !from_staged;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      body_count    <= '0;
    end else begin
      if (body_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (from_body) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (body_write && !from_body) begin
        body_count <= body_count + 1'b1;
      end else if (!body_write && from_body) begin
        body_count <= body_count - 1'b1;
      end
    end
  end

  logic [JOB_BITS-1:0]    entry_job    [DEPTH];
  logic [RESULT_BITS-1:0] entry_result [DEPTH];
  logic [DEPTH-1:0]       entry_discard;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic write;
    logic match;

    assign write = body_write && write_pointer == INDEX_BITS'(e);
    assign match = discard_valid && entry_job[e] == discard_job;

    always_ff @(posedge clk) begin
      if (write) begin
        entry_job[e]    <= staged_job;
        entry_result[e] <= staged_result;
      end
    end

    // The discard flag of an empty entry is left as it is, because a write
    // replaces it.
    always_ff @(posedge clk) begin
      if (write) begin
        entry_discard[e] <= staged_discard || staged_ends;
      end else if (match) begin
        entry_discard[e] <= 1'b1;
      end
    end
  end

  // Head register
  // The head is a register so that egress sees no read mux of the body in its
  // pop decision, which returns across the die.
  logic body_ends;

  assign body_ends = discard_valid && entry_job[read_pointer] == discard_job;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      completion_valid <= 1'b0;
    end else if (head_take) begin
      completion_valid <= from_body || from_staged;
    end
  end

  always_ff @(posedge clk) begin
    if (from_body) begin
      completion_job     <= entry_job[read_pointer];
      completion_result  <= entry_result[read_pointer];
      completion_discard <= entry_discard[read_pointer] || body_ends;
    end else if (from_staged) begin
      completion_job     <= staged_job;
      completion_result  <= staged_result;
      completion_discard <= staged_discard || staged_ends;
    end else if (discard_valid && completion_job == discard_job) begin
      completion_discard <= 1'b1;
    end
  end

endmodule
