//------------------------------------------------------------------------------
// cre_ingress_queue.sv
// Two-entry contribution queue and departure control
//------------------------------------------------------------------------------

module cre_ingress_queue
  import cre_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            core_reset_n,
  input  logic [SLICES-1:0]               west_reset_n,

  // contribution port
  input  logic                            in_valid,
  output logic                            in_ready,
  input  logic [HEADER_BITS-1:0]          in_header,
  input  logic [FLIT_BITS-1:0]            in_data,

  // slot release
  input  logic                            release_valid,
  input  logic                            release_pending,
  output logic                            release_ready,
  input  logic [SLOT_BITS-1:0]            release_slot,
  input  logic [JOB_BITS-1:0]             release_job,
  input  logic [CHUNK_BITS-1:0]           release_chunk,

  // result entry reservation
  input  logic                            result_available,
  output logic                            result_reserve,

  // job table taken by a descriptor commit
  input  logic                            depart_hold,

  // departure, taken by match and job table at the next edge (E1)
  output logic                            lookup_request,
  output logic                            depart_valid,
  output logic                            depart_release,
  output logic [HEADER_BITS-1:0]          depart_header,

  // slice data (E1)
  output logic [SLICES-1:0]               contrib_valid,
  output logic [SLICES*SLOT_BITS-1:0]     contrib_slot,
  output logic [FLIT_BITS-1:0]            contrib_data
);

  localparam int JOB_LSB  = 50;
  localparam int SLOT_LSB = 38;

  // Entries
  logic [HEADER_BITS-1:0] entry_header [2];
  logic [FLIT_BITS-1:0]   entry_data   [2];
  logic                   head;
  logic                   tail;
  logic [1:0]             count;
  logic                   push;
  logic                   pop;

  assign push = in_valid && in_ready;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic write;

    assign write = push && tail == 1'(e);

    always_ff @(posedge clk) begin
      if (write) begin
        entry_header[e] <= in_header;
        entry_data[e]   <= in_data;
      end
    end
  end

  logic [HEADER_BITS-1:0] head_header;
  logic [FLIT_BITS-1:0]   head_data;
  logic [SLOT_BITS-1:0]   head_slot;

  assign head_header = entry_header[head];
  assign head_data   = entry_data[head];
  assign head_slot   = head_header[SLOT_LSB +: SLOT_BITS];

  // Same-slot hold
  // The state table and the partial sums are read and written back without a
  // bypass, so a slot leaves at most once in any four cycles.
  logic [2:0]           recent_valid;
  logic [SLOT_BITS-1:0] recent_slot [3];
  logic                 head_blocked;
  logic                 release_blocked;

  always_comb begin
    head_blocked    = 1'b0;
    release_blocked = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (recent_valid[i] && recent_slot[i] == head_slot) begin
        head_blocked = 1'b1;
      end
      if (recent_valid[i] && recent_slot[i] == release_slot) begin
        release_blocked = 1'b1;
      end
    end
  end

  // Departure
  // A waiting release goes ahead of the head flit, and the flits wait while
  // it is held. The job table index then depends on release_pending alone and
  // not on the slot compares or the AXI request. Releases come from register writes, so the
  // wait is rare and short.
  logic flit_eligible;
  logic release_go;

  assign flit_eligible = count != 2'd0 && result_available && !head_blocked && !depart_hold && !release_pending;
  assign release_go    = release_valid && !release_blocked && !depart_hold;

  assign pop            = flit_eligible;
  assign release_ready  = release_go;
  assign result_reserve = pop;
  assign depart_valid   = release_go || flit_eligible;
  assign depart_release = release_go;
  assign lookup_request = flit_eligible || release_pending;

  always_comb begin
    if (release_pending) begin
      depart_header                        = '0;
      depart_header[SLOT_LSB +: SLOT_BITS] = release_slot;
      depart_header[JOB_LSB +: JOB_BITS]   = release_job;
      depart_header[CHUNK_BITS-1:0]        = release_chunk;
    end else begin
      depart_header = head_header;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      recent_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[1:0], depart_valid};
    end
  end

  always_ff @(posedge clk) begin
    recent_slot[0] <= depart_header[SLOT_LSB +: SLOT_BITS];
    recent_slot[1] <= recent_slot[0];
    recent_slot[2] <= recent_slot[1];
  end

  // Pointers and count
  logic [1:0] count_next;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (!push && pop) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head  <= 1'b0;
      tail  <= 1'b0;
      count <= 2'd0;
    end else begin
      count <= count_next;
      if (push) begin
        tail <= !tail;
      end
      if (pop) begin
        head <= !head;
      end
    end
  end

  // Ready
  // The pin reset clears in_ready one edge ahead of the queue's own reset, so
  // that no transfer is taken into logic about to be reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_reset_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= count_next != 2'd2;
    end
  end

  // Slice data registers
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!west_reset_n[k]) begin
        contrib_valid[k] <= 1'b0;
      end else begin
        contrib_valid[k] <= pop;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        contrib_slot[k*SLOT_BITS +: SLOT_BITS]   <= head_slot;
        contrib_data[k*SLICE_BITS +: SLICE_BITS] <= head_data[k*SLICE_BITS +: SLICE_BITS];
      end
    end
  end

endmodule
