//------------------------------------------------------------------------------
// cre_match.sv
// Isolation check, reduction-state match and slot update
//------------------------------------------------------------------------------

module cre_match
  import cre_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_reset_n,

  // departure from the queue (state table read at E1)
  input  logic                       depart_valid,
  input  logic                       depart_release,
  input  logic [HEADER_BITS-1:0]     depart_header,

  // job fields of the departed flit (E1)
  input  logic                       lookup_enable,
  input  logic [TENANT_BITS-1:0]     lookup_tenant,
  input  logic [5:0]                 lookup_peer_count,
  input  logic [SLOT_BITS-1:0]       lookup_slot_first,
  input  logic [SLOT_BITS-1:0]       lookup_slot_last,

  // job end
  input  logic                       job_end_valid,
  input  logic [JOB_BITS-1:0]        job_end_job,
  input  logic [SLOT_BITS-1:0]       job_end_slot_first,
  input  logic [SLOT_BITS-1:0]       job_end_slot_last,

  // reduction-state table
  output logic                       state_read_enable,
  output logic [SLOT_BITS-1:0]       state_read_slot,
  input  logic [127:0]               state_read_data,
  output logic                       state_write_enable,
  output logic [SLOT_BITS-1:0]       state_write_slot,
  output logic [127:0]               state_write_data,

  // result entry
  output logic                       result_take,
  output logic                       result_return,
  input  logic [RESULT_BITS-1:0]     result_index,

  // slice update (E3)
  output logic                       update_valid,
  output logic                       update_first,
  output logic                       update_last,
  output logic [RESULT_BITS-1:0]     update_result,

  // completion (E3)
  output logic                       completion_push,
  output logic [JOB_BITS-1:0]        completion_push_job,
  output logic [RESULT_BITS-1:0]     completion_push_result,
  output logic                       completion_push_discard,

  // drop counters
  output logic                       count_isolation,
  output logic                       count_duplicate,
  output logic                       count_conflict
);

  // Header fields
  localparam int TENANT_LSB = 56;
  localparam int JOB_LSB    = 50;
  localparam int PEER_LSB   = 45;
  localparam int SLOT_LSB   = 38;

  // State word fields
  localparam int WORD_CHUNK    = 0;
  localparam int WORD_JOB      = 38;
  localparam int WORD_EXPECTED = 44;
  localparam int WORD_COUNT    = 50;
  localparam int WORD_RETIRED  = 56;
  localparam int WORD_MASK     = 64;

  //----------------------------------------------------------------------------
  // E1: state table read
  //----------------------------------------------------------------------------

  assign state_read_enable = depart_valid;
  assign state_read_slot   = depart_header[SLOT_LSB +: SLOT_BITS];

  logic                       stage1_valid;
  logic                       stage1_release;
  logic [TENANT_BITS-1:0]     stage1_tenant;
  logic [JOB_BITS-1:0]        stage1_job;
  logic [PEER_INDEX_BITS-1:0] stage1_peer;
  logic [SLOT_BITS-1:0]       stage1_slot;
  logic [CHUNK_BITS-1:0]      stage1_chunk;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= depart_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (depart_valid) begin
      stage1_release <= depart_release;
      stage1_tenant  <= depart_header[TENANT_LSB +: TENANT_BITS];
      stage1_job     <= depart_header[JOB_LSB +: JOB_BITS];
      stage1_peer    <= depart_header[PEER_LSB +: PEER_INDEX_BITS];
      stage1_slot    <= depart_header[SLOT_LSB +: SLOT_BITS];
      stage1_chunk   <= depart_header[CHUNK_BITS-1:0];
    end
  end

  //----------------------------------------------------------------------------
  // E2: match
  //----------------------------------------------------------------------------

  // Slot valid flags
  logic [SLOTS-1:0] slot_valid;
  logic             stage1_slot_valid;

  assign stage1_slot_valid = slot_valid[stage1_slot];

  // Isolation
  // A release carries no tenant or peer, so it is checked against the job's
  // enable and slot range alone.
  logic outside;
  logic isolation;

  assign outside   = !lookup_enable
                  || stage1_slot < lookup_slot_first
                  || stage1_slot > lookup_slot_last;
  assign isolation = outside
                  || lookup_tenant != stage1_tenant
                  || {1'b0, stage1_peer} >= lookup_peer_count;

  // Stored slot
  logic [CHUNK_BITS-1:0]      word_chunk;
  logic [JOB_BITS-1:0]        word_job;
  logic [5:0]                 word_expected;
  logic [5:0]                 word_count;
  logic                       word_retired;
  logic [MAX_PEERS-1:0]       word_mask;

  assign word_chunk    = state_read_data[WORD_CHUNK +: CHUNK_BITS];
  assign word_job      = state_read_data[WORD_JOB +: JOB_BITS];
  assign word_expected = state_read_data[WORD_EXPECTED +: 6];
  assign word_count    = state_read_data[WORD_COUNT +: 6];
  assign word_retired  = state_read_data[WORD_RETIRED];
  assign word_mask     = state_read_data[WORD_MASK +: MAX_PEERS];

  // Compares
  logic same_job;
  logic same_chunk;
  logic older_chunk;
  logic peer_seen;
  logic count_full;

  assign same_job    = word_job == stage1_job;
  assign same_chunk  = word_chunk == stage1_chunk;
  assign older_chunk = stage1_chunk < word_chunk;
  assign peer_seen   = word_mask[stage1_peer];
  assign count_full  = word_count + 6'd1 == word_expected;

  // Outcome
  logic allocate;
  logic merge;
  logic duplicate;
  logic conflict;
  logic last;
  logic retire;

  always_comb begin
    allocate  = 1'b0;
    merge     = 1'b0;
    duplicate = 1'b0;
    conflict  = 1'b0;
    if (!stage1_slot_valid) begin
      allocate = 1'b1;
    end else if (word_retired) begin
      if (same_job && (same_chunk || older_chunk)) begin
        duplicate = 1'b1;
      end else begin
        allocate = 1'b1;
      end
    end else if (same_job && same_chunk) begin
      if (peer_seen) begin
        duplicate = 1'b1;
      end else begin
        merge = 1'b1;
      end
    end else if (same_job && older_chunk) begin
      duplicate = 1'b1;
    end else begin
      conflict = 1'b1;
    end
  end

  assign last = merge && count_full;

  // A release retires the slot with its chunk wherever a flit of that chunk
  // would allocate or merge, so that late copies of the chunk are duplicates.
  assign retire = allocate || (stage1_slot_valid && !word_retired && same_job && same_chunk);

  // Stage 2 registers
  logic                       stage2_valid;
  logic                       stage2_release;
  logic                       stage2_isolation;
  logic                       stage2_allocate;
  logic                       stage2_merge;
  logic                       stage2_duplicate;
  logic                       stage2_conflict;
  logic                       stage2_last;
  logic                       stage2_retire;
  logic [JOB_BITS-1:0]        stage2_job;
  logic [PEER_INDEX_BITS-1:0] stage2_peer;
  logic [SLOT_BITS-1:0]       stage2_slot;
  logic [CHUNK_BITS-1:0]      stage2_chunk;
  logic [5:0]                 stage2_peer_count;
  logic [5:0]                 stage2_expected;
  logic [5:0]                 stage2_count;
  logic [MAX_PEERS-1:0]       stage2_mask;

  logic flit;
  logic slot_release;

  assign flit         = stage1_valid && !stage1_release;
  assign slot_release = stage1_valid && stage1_release;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stage2_valid     <= 1'b0;
      stage2_release   <= 1'b0;
      stage2_isolation <= 1'b0;
      stage2_allocate  <= 1'b0;
      stage2_merge     <= 1'b0;
      stage2_duplicate <= 1'b0;
      stage2_conflict  <= 1'b0;
      stage2_last      <= 1'b0;
      stage2_retire    <= 1'b0;
    end else begin
      stage2_valid     <= stage1_valid;
      stage2_release   <= slot_release;
      stage2_isolation <= flit && isolation;
      stage2_allocate  <= flit && !isolation && allocate;
      stage2_merge     <= flit && !isolation && merge;
      stage2_duplicate <= flit && !isolation && duplicate;
      stage2_conflict  <= flit && !isolation && conflict;
      stage2_last      <= flit && !isolation && last;
      stage2_retire    <= slot_release && !outside && retire;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_job        <= stage1_job;
      stage2_peer       <= stage1_peer;
      stage2_slot       <= stage1_slot;
      stage2_chunk      <= stage1_chunk;
      stage2_peer_count <= lookup_peer_count;
      stage2_expected   <= word_expected;
      stage2_count      <= word_count;
      stage2_mask       <= word_mask;
    end
  end

  //----------------------------------------------------------------------------
  // E3: write-back, update and completion
  //----------------------------------------------------------------------------

  // Job end
  // The queue holds departures in the cycle of a commit, so at a job end only
  // this stage can hold a flit of the job. Its write-back leaves the slot free
  // and a chunk that it completes is discarded.
  logic arrival;
  logic ended;

  assign arrival = stage2_allocate || stage2_merge;
  assign ended   = job_end_valid && stage2_job == job_end_job;

  // New state word
  logic [5:0]           new_expected;
  logic [5:0]           new_count;
  logic [MAX_PEERS-1:0] new_mask;
  logic [MAX_PEERS-1:0] peer_bit;

  assign peer_bit = MAX_PEERS'(1) << stage2_peer;

  always_comb begin
    if (stage2_allocate) begin
      new_expected = stage2_peer_count;
      new_count    = 6'd1;
      new_mask     = peer_bit;
    end else begin
      new_expected = stage2_expected;
      new_count    = stage2_count + 6'd1;
      new_mask     = stage2_mask | peer_bit;
    end
  end

  always_comb begin
    state_write_data                                = '0;
    state_write_data[WORD_CHUNK +: CHUNK_BITS]      = stage2_chunk;
    state_write_data[WORD_JOB +: JOB_BITS]          = stage2_job;
    state_write_data[WORD_EXPECTED +: 6]            = new_expected;
    state_write_data[WORD_COUNT +: 6]               = new_count;
    state_write_data[WORD_RETIRED]                  = stage2_last || stage2_retire;
    state_write_data[WORD_MASK +: MAX_PEERS]        = new_mask;
  end

  assign state_write_enable = arrival || stage2_retire;
  assign state_write_slot   = stage2_slot;

  // Slot valid flags
  // A job end clears the job's whole slot range, ahead of any write-back in
  // the same cycle.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic in_range;
    logic written;

    // The end slots give constant compares.
    /* verilator lint_off CMPCONST */
    /* verilator lint_off UNSIGNED */
    assign in_range = job_end_valid
                   && SLOT_BITS'(s) >= job_end_slot_first
                   && SLOT_BITS'(s) <= job_end_slot_last;
    /* verilator lint_on UNSIGNED */
    /* verilator lint_on CMPCONST */
    assign written  = state_write_enable && stage2_slot == SLOT_BITS'(s);

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        slot_valid[s] <= 1'b0;
      end else if (in_range) begin
        slot_valid[s] <= 1'b0;
      end else if (written) begin
        slot_valid[s] <= !ended;
      end
    end
  end

  // Result entry
  assign result_take   = stage2_last;
  assign result_return = stage2_valid && !stage2_release && !stage2_last;

  // Slice update
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      update_valid <= 1'b0;
      update_first <= 1'b0;
      update_last  <= 1'b0;
    end else begin
      update_valid <= arrival;
      update_first <= stage2_allocate;
      update_last  <= stage2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_last) begin
      update_result <= result_index;
    end
  end

  // Completion
  assign completion_push         = stage2_last;
  assign completion_push_job     = stage2_job;
  assign completion_push_result  = result_index;
  assign completion_push_discard = ended;

  // Drop counters
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      count_isolation <= 1'b0;
      count_duplicate <= 1'b0;
      count_conflict  <= 1'b0;
    end else begin
      count_isolation <= stage2_isolation;
      count_duplicate <= stage2_duplicate;
      count_conflict  <= stage2_conflict;
    end
  end

  //----------------------------------------------------------------------------
  // Assertions
  //----------------------------------------------------------------------------

  // The table has no bypass from the E3 write to the E1 read, which is safe
  // only while the queue spaces reads of one slot at least four cycles apart.
  for (genvar distance = 1; distance <= 3; distance++) begin : g_read_spacing
    assert property (
      @(posedge clk) disable iff (!core_reset_n)
        !state_read_enable
        || !($past(state_read_enable, distance) && $past(state_read_slot, distance) == state_read_slot)
    );
  end

  // A job end finds the first stage empty.
  assert property (
    @(posedge clk) disable iff (!core_reset_n)
      !job_end_valid || !stage1_valid
  );

endmodule
