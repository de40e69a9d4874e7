//------------------------------------------------------------------------------
// match_tb.sv
// Directed and random bench of the ingress and match units
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module match_tb;

  import cre_pkg::*;

  //----------------------------------------------------------------------------
  // Harness
  //----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic                       in_valid = 1'b0;
  logic                       in_ready;
  logic [HEADER_BITS-1:0]     in_header = '0;
  logic [FLIT_BITS-1:0]       in_data = '0;

  logic                       job_write = 1'b0;
  logic [JOB_BITS-1:0]        job_write_index = '0;
  logic                       job_write_enable = 1'b0;
  logic [TENANT_BITS-1:0]     job_write_tenant = '0;
  logic [5:0]                 job_write_peer_count = '0;
  logic [SLOT_BITS-1:0]       job_write_slot_first = '0;
  logic [SLOT_BITS-1:0]       job_write_slot_last = '0;
  logic [JOBS-1:0]            job_enable;

  logic                       release_valid = 1'b0;
  logic                       release_ready;
  logic [SLOT_BITS-1:0]       release_slot = '0;
  logic [JOB_BITS-1:0]        release_job = '0;
  logic [CHUNK_BITS-1:0]      release_chunk = '0;

  logic                       completion_pop = 1'b0;
  logic                       result_free = 1'b0;
  logic [RESULT_BITS-1:0]     result_free_index = '0;

  logic                       core_reset_n;
  logic [SLICES-1:0]          slice_reset_n;
  logic [SLICES-1:0]          west_reset_n;

  cre_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_reset_n  (core_reset_n),
    .slice_reset_n (slice_reset_n),
    .west_reset_n  (west_reset_n)
  );

  logic                        result_available;
  logic                        result_reserve;
  logic                        depart_valid;
  logic                        lookup_request;
  logic                        depart_release;
  logic [HEADER_BITS-1:0]      depart_header;
  logic [SLICES-1:0]           contrib_valid;
  logic [SLICES*SLOT_BITS-1:0] contrib_slot;
  logic [FLIT_BITS-1:0]        contrib_data;

  cre_ingress_queue u_ingress_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_reset_n     (core_reset_n),
    .west_reset_n     (west_reset_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_header        (in_header),
    .in_data          (in_data),
    .release_valid    (release_valid),
    .release_pending  (release_valid),
    .release_ready    (release_ready),
    .release_slot     (release_slot),
    .release_job      (release_job),
    .release_chunk    (release_chunk),
    .result_available (result_available),
    .result_reserve   (result_reserve),
    .depart_hold      (job_write),
    .lookup_request   (lookup_request),
    .depart_valid     (depart_valid),
    .depart_release   (depart_release),
    .depart_header    (depart_header),
    .contrib_valid    (contrib_valid),
    .contrib_slot     (contrib_slot),
    .contrib_data     (contrib_data)
  );

  logic                   lookup_enable;
  logic [TENANT_BITS-1:0] lookup_tenant;
  logic [5:0]             lookup_peer_count;
  logic [SLOT_BITS-1:0]   lookup_slot_first;
  logic [SLOT_BITS-1:0]   lookup_slot_last;
  logic                   job_end_valid;
  logic [JOB_BITS-1:0]    job_end_job;
  logic [SLOT_BITS-1:0]   job_end_slot_first;
  logic [SLOT_BITS-1:0]   job_end_slot_last;

  cre_job_table u_job_table (
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .job_write            (job_write),
    .job_write_index      (job_write_index),
    .job_write_enable     (job_write_enable),
    .job_write_tenant     (job_write_tenant),
    .job_write_peer_count (job_write_peer_count),
    .job_write_slot_first (job_write_slot_first),
    .job_write_slot_last  (job_write_slot_last),
    .job_enable           (job_enable),
    .lookup_valid         (lookup_request),
    .lookup_job           (depart_header[55:50]),
    .lookup_enable        (lookup_enable),
    .lookup_tenant        (lookup_tenant),
    .lookup_peer_count    (lookup_peer_count),
    .lookup_slot_first    (lookup_slot_first),
    .lookup_slot_last     (lookup_slot_last),
    .job_end_valid        (job_end_valid),
    .job_end_job          (job_end_job),
    .job_end_slot_first   (job_end_slot_first),
    .job_end_slot_last    (job_end_slot_last)
  );

  logic                 state_read_enable;
  logic [SLOT_BITS-1:0] state_read_slot;
  logic [127:0]         state_read_data;
  logic                 state_write_enable;
  logic [SLOT_BITS-1:0] state_write_slot;
  logic [127:0]         state_write_data;

  cre_state_ram u_state_ram (
    .clk           (clk),
    .read_enable   (state_read_enable),
    .read_address  (state_read_slot),
    .read_data     (state_read_data),
    .write_enable  (state_write_enable),
    .write_address (state_write_slot),
    .write_data    (state_write_data)
  );

  logic                   result_take;
  logic                   result_return;
  logic [RESULT_BITS-1:0] take_index;
  logic                   update_valid;
  logic                   update_first;
  logic                   update_last;
  logic [RESULT_BITS-1:0] update_result;
  logic                   completion_push;
  logic [JOB_BITS-1:0]    completion_push_job;
  logic [RESULT_BITS-1:0] completion_push_result;
  logic                   completion_push_discard;
  logic                   count_isolation;
  logic                   count_duplicate;
  logic                   count_conflict;

  cre_match u_match (
    .clk                     (clk),
    .core_reset_n            (core_reset_n),
    .depart_valid            (depart_valid),
    .depart_release          (depart_release),
    .depart_header           (depart_header),
    .lookup_enable           (lookup_enable),
    .lookup_tenant           (lookup_tenant),
    .lookup_peer_count       (lookup_peer_count),
    .lookup_slot_first       (lookup_slot_first),
    .lookup_slot_last        (lookup_slot_last),
    .job_end_valid           (job_end_valid),
    .job_end_job             (job_end_job),
    .job_end_slot_first      (job_end_slot_first),
    .job_end_slot_last       (job_end_slot_last),
    .state_read_enable       (state_read_enable),
    .state_read_slot         (state_read_slot),
    .state_read_data         (state_read_data),
    .state_write_enable      (state_write_enable),
    .state_write_slot        (state_write_slot),
    .state_write_data        (state_write_data),
    .result_take             (result_take),
    .result_return           (result_return),
    .result_index            (take_index),
    .update_valid            (update_valid),
    .update_first            (update_first),
    .update_last             (update_last),
    .update_result           (update_result),
    .completion_push         (completion_push),
    .completion_push_job     (completion_push_job),
    .completion_push_result  (completion_push_result),
    .completion_push_discard (completion_push_discard),
    .count_isolation         (count_isolation),
    .count_duplicate         (count_duplicate),
    .count_conflict          (count_conflict)
  );

  cre_result_alloc u_result_alloc (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .reserve           (result_reserve),
    .reserve_return    (result_return),
    .available         (result_available),
    .take              (result_take),
    .take_index        (take_index),
    .result_free       (result_free),
    .result_free_index (result_free_index)
  );

  logic                   completion_valid;
  logic [JOB_BITS-1:0]    completion_job;
  logic [RESULT_BITS-1:0] completion_result;
  logic                   completion_discard;

  cre_completion_queue u_completion_queue (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .push               (completion_push),
    .push_job           (completion_push_job),
    .push_result        (completion_push_result),
    .push_discard       (completion_push_discard),
    .discard_valid      (job_end_valid),
    .discard_job        (job_end_job),
    .completion_valid   (completion_valid),
    .completion_job     (completion_job),
    .completion_result  (completion_result),
    .completion_discard (completion_discard),
    .completion_pop     (completion_pop)
  );

  //----------------------------------------------------------------------------
  // Reference model
  //----------------------------------------------------------------------------

  typedef enum int {ISOLATION, DUPLICATE, CONFLICT, ALLOCATE, MERGE, RELEASE} outcome_t;

  typedef struct {
    longint   cycle;
    outcome_t outcome;
    bit       last;
    int       job;
    bit       ended;
    int       result;
  } prediction_t;

  typedef struct {
    int job;
    int result;
    bit discard;
  } completion_t;

  // job table
  bit          model_enable     [JOBS];
  int          model_tenant     [JOBS];
  int          model_peer_count [JOBS];
  int          model_first      [JOBS];
  int          model_last       [JOBS];

  // slots
  bit          model_valid    [SLOTS];
  bit          model_retired  [SLOTS];
  int          model_job      [SLOTS];
  longint      model_chunk    [SLOTS];
  int          model_expected [SLOTS];
  int          model_count    [SLOTS];
  bit [31:0]   model_mask     [SLOTS];

  bit          model_free [RESULT_ENTRIES];
  prediction_t pipeline [$];
  completion_t completions [$];

  longint cycle = 0;
  bit     in_fired = 1'b0;
  bit     release_fired = 1'b0;
  bit     trace = 1'b0;
  int     errors = 0;
  int     end_pending = -1;
  longint last_departure [SLOTS];
  longint departures = 0;
  longint lasts = 0;
  longint tally [6];
  int     discarded = 0;

  // flit sequence leaving the port, for the order check
  logic [HEADER_BITS-1:0] sent [$];
  logic [FLIT_BITS-1:0]   sent_data [$];

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic model_reset();
    for (int j = 0; j < JOBS; j++) begin
      model_enable[j] = 1'b0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      model_valid[s] = 1'b0;
      last_departure[s] = -100;
    end
    for (int e = 0; e < RESULT_ENTRIES; e++) begin
      model_free[e] = 1'b1;
    end
    pipeline.delete();
    completions.delete();
    sent.delete();
    sent_data.delete();
    end_pending = -1;
  endtask

  function automatic prediction_t decide(input logic release_flag, input logic [63:0] header);
    prediction_t p;
    int tenant = int'(header[63:56]);
    int job    = int'(header[55:50]);
    int peer   = int'(header[49:45]);
    int slot   = int'(header[44:38]);
    longint chunk = longint'(header[37:0]);
    p.cycle  = cycle;
    p.last   = 1'b0;
    p.result = -1;
    p.job   = job;
    p.ended = 1'b0;
    if (release_flag) begin
      p.outcome = RELEASE;
      if (model_enable[job] && slot >= model_first[job] && slot <= model_last[job]
          && (!model_valid[slot]
              || (model_retired[slot] && !(model_job[slot] == job && chunk <= model_chunk[slot]))
              || (!model_retired[slot] && model_job[slot] == job && model_chunk[slot] == chunk))) begin
        model_valid[slot]   = 1'b1;
        model_retired[slot] = 1'b1;
        model_job[slot]     = job;
        model_chunk[slot]   = chunk;
      end
      return p;
    end
    if (!model_enable[job] || model_tenant[job] != tenant || slot < model_first[job]
        || slot > model_last[job] || peer >= model_peer_count[job]) begin
      p.outcome = ISOLATION;
      return p;
    end
    if (!model_valid[slot]
        || (model_retired[slot] && !(model_job[slot] == job && chunk <= model_chunk[slot]))) begin
      p.outcome = ALLOCATE;
      model_valid[slot]    = 1'b1;
      model_retired[slot]  = 1'b0;
      model_job[slot]      = job;
      model_chunk[slot]    = chunk;
      model_expected[slot] = model_peer_count[job];
      model_count[slot]    = 1;
      model_mask[slot]     = 32'd1 << peer;
      return p;
    end
    if (model_retired[slot]) begin
      p.outcome = DUPLICATE;
      return p;
    end
    if (model_job[slot] == job && model_chunk[slot] == chunk) begin
      if (model_mask[slot][peer]) begin
        p.outcome = DUPLICATE;
      end else begin
        p.outcome = MERGE;
        model_mask[slot][peer] = 1'b1;
        model_count[slot]++;
        if (model_count[slot] == model_expected[slot]) begin
          p.last = 1'b1;
          model_retired[slot] = 1'b1;
        end
      end
      return p;
    end
    if (model_job[slot] == job && chunk < model_chunk[slot]) begin
      p.outcome = DUPLICATE;
      return p;
    end
    p.outcome = CONFLICT;
    return p;
  endfunction

  // Model step at every edge, in the order that the design applies them.
  always @(posedge clk) begin
    model_step();
  end

  task automatic model_step();
    cycle++;
    in_fired      = in_valid && in_ready;
    release_fired = release_valid && release_ready;
    if (!core_reset_n) begin
      model_reset();
    end else begin
      // result entry taken at E3
      foreach (pipeline[i]) begin
        if (pipeline[i].cycle + 2 == cycle && pipeline[i].last) begin
          int entry = -1;
          for (int e = RESULT_ENTRIES - 1; e >= 0; e--) begin
            if (model_free[e]) begin
              entry = e;
            end
          end
          if (entry < 0) begin
            fail("last arrival without a free result entry");
          end else begin
            model_free[entry] = 1'b0;
          end
          pipeline[i].result = entry;
        end
      end

      // update and counter ports show the outcome after E3, the queue takes the completion at E4
      while (pipeline.size() > 0 && pipeline[0].cycle + 3 <= cycle) begin
        prediction_t p = pipeline.pop_front();
        bit arrival = p.outcome == ALLOCATE || p.outcome == MERGE;
        if (update_valid !== arrival || (arrival && (update_first !== (p.outcome == ALLOCATE)
            || update_last !== p.last || (p.last && update_result !== RESULT_BITS'(p.result))))) begin
          fail($sformatf("update %b%b%b entry %0d, expected outcome %s last %b entry %0d", update_valid,
                         update_first, update_last, update_result, p.outcome.name(), p.last, p.result));
        end
        if (count_isolation !== (p.outcome == ISOLATION) || count_duplicate !== (p.outcome == DUPLICATE)
            || count_conflict !== (p.outcome == CONFLICT)) begin
          fail($sformatf("counters %b%b%b, expected %s", count_isolation, count_duplicate,
                         count_conflict, p.outcome.name()));
        end
        if (p.last) begin
          completion_t c;
          c.job = p.job;
          c.result = p.result;
          c.discard = p.ended;
          completions.push_back(c);
          lasts++;
        end
      end

      // pop and free by the egress stand-in
      if (completion_pop) begin
        if (completions.size() == 0) begin
          fail("pop of an empty completion queue");
        end else begin
          completion_t c = completions.pop_front();
          if (completion_valid !== 1'b1 || completion_job !== JOB_BITS'(c.job)
              || completion_result !== RESULT_BITS'(c.result) || completion_discard !== c.discard) begin
            fail($sformatf("completion %b job %0d entry %0d discard %b, expected job %0d entry %0d discard %b",
                           completion_valid, completion_job, completion_result, completion_discard,
                           c.job, c.result, c.discard));
          end
          if (c.discard) begin
            discarded++;
          end
        end
      end
      if (result_free) begin
        model_free[result_free_index] = 1'b1;
      end

      // job end registered at the previous edge
      if (end_pending >= 0) begin
        foreach (completions[i]) begin
          if (completions[i].job == end_pending) begin
            completions[i].discard = 1'b1;
          end
        end
        foreach (pipeline[i]) begin
          if (pipeline[i].job == end_pending) begin
            pipeline[i].ended = 1'b1;
          end
        end
        end_pending = -1;
      end

      // departure at this edge, with the table as it was before the edge
      if (depart_valid && job_write) begin
        fail("departure in the cycle of a descriptor commit");
      end
      if (depart_valid) begin
        prediction_t p;
        int slot = int'(depart_header[44:38]);
        if (cycle - last_departure[slot] < 4) begin
          fail($sformatf("slot %0d left %0d cycles after its previous departure", slot,
                         cycle - last_departure[slot]));
        end
        last_departure[slot] = cycle;
        if (trace) begin
          $display("%0t depart release %b slot %0d job %0d peer %0d chunk %0d", $time, depart_release, slot,
                   depart_header[55:50], depart_header[49:45], depart_header[37:0]);
        end
        p = decide(depart_release, depart_header);
        tally[p.outcome]++;
        pipeline.push_back(p);
        departures++;
        if (!depart_release) begin
          if (sent.size() == 0) begin
            fail("departure of a flit that was never sent");
          end else begin
            logic [HEADER_BITS-1:0] h = sent.pop_front();
            logic [FLIT_BITS-1:0]   d = sent_data.pop_front();
            if (h !== depart_header) begin
              fail($sformatf("flits left out of order: %h, expected %h", depart_header, h));
            end
            if (d !== u_ingress_queue.head_data) begin
              fail("flit data changed in the queue");
            end
          end
        end
      end

      // descriptor commit
      if (job_write) begin
        int j = int'(job_write_index);
        if (model_enable[j] && (!job_write_enable || model_tenant[j] != int'(job_write_tenant))) begin
          for (int s = model_first[j]; s <= model_last[j]; s++) begin
            model_valid[s] = 1'b0;
          end
          end_pending = j;
        end
        model_enable[j]     = job_write_enable;
        model_tenant[j]     = int'(job_write_tenant);
        model_peer_count[j] = int'(job_write_peer_count);
        model_first[j]      = int'(job_write_slot_first);
        model_last[j]       = int'(job_write_slot_last);
      end

      // transfers into the queue
      if (in_valid && in_ready) begin
        sent.push_back(in_header);
        sent_data.push_back(in_data);
      end
    end
  endtask

  // Slice data registers follow the departing flit.
  logic [HEADER_BITS-1:0] departed_header;
  logic                   departed_flit = 1'b0;
  logic [FLIT_BITS-1:0]   departed_data;

  always @(posedge clk) begin
    departed_flit   <= depart_valid && !depart_release && core_reset_n;
    departed_header <= depart_header;
    departed_data   <= u_ingress_queue.head_data;
    if (core_reset_n && west_reset_n == '1) begin
      if (contrib_valid !== {SLICES{departed_flit}}) begin
        fail("contrib_valid does not follow the departures");
      end
      if (departed_flit) begin
        for (int k = 0; k < SLICES; k++) begin
          if (contrib_slot[k*7 +: 7] !== departed_header[44:38]) begin
            fail("contrib_slot differs from the departed slot");
          end
        end
        if (contrib_data !== departed_data) begin
          fail("contrib_data differs from the departed data");
        end
      end
    end
  end

  //----------------------------------------------------------------------------
  // Stimulus
  //----------------------------------------------------------------------------

  // Egress stand-in: pops when allowed and frees the entry in the same cycle.
  // Stimulus changes at the falling edge, so it never races the design.
  int pop_percent = 60;

  always @(negedge clk) begin
    completion_pop = 1'b0;
    result_free    = 1'b0;
    if (core_reset_n && completions.size() > 0 && $urandom_range(99) < pop_percent) begin
      completion_pop    = 1'b1;
      result_free       = 1'b1;
      result_free_index = RESULT_BITS'(completions[0].result);
    end
  end

  function automatic logic [63:0] header_of(input int tenant, input int job, input int peer,
                                             input int slot, input longint chunk);
    logic [63:0] h;
    h[63:56] = 8'(tenant);
    h[55:50] = 6'(job);
    h[49:45] = 5'(peer);
    h[44:38] = 7'(slot);
    h[37:0]  = 38'(chunk);
    return h;
  endfunction

  task automatic send(input logic [63:0] header);
    in_valid  = 1'b1;
    in_header = header;
    for (int w = 0; w < FLIT_BITS / 32; w++) begin
      in_data[w*32 +: 32] = $urandom();
    end
    do begin
      @(negedge clk);
    end while (!in_fired);
    in_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic configure(input int job, input bit enable, input int tenant, input int peers,
                           input int first, input int last);
    job_write            = 1'b1;
    job_write_index      = 6'(job);
    job_write_enable     = enable;
    job_write_tenant     = 8'(tenant);
    job_write_peer_count = 6'(peers);
    job_write_slot_first = 7'(first);
    job_write_slot_last  = 7'(last);
    @(negedge clk);
    job_write = 1'b0;
  endtask

  task automatic release_slot_of(input int job, input int slot, input longint chunk);
    release_valid = 1'b1;
    release_slot  = 7'(slot);
    release_job   = 6'(job);
    release_chunk = 38'(chunk);
    do begin
      @(negedge clk);
    end while (!release_fired);
    release_valid = 1'b0;
  endtask

  task automatic drain();
    int guard = 0;
    while ((pipeline.size() > 0 || completions.size() > 0 || sent.size() > 0)
           && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 2000) begin
      fail("pipeline did not drain");
    end
    idle(4);
  endtask

  // Jobs 0 to 3: tenants 10 to 13, peer counts 2, 3, 8, 32, sixteen slots each.
  task automatic configure_all();
    configure(0, 1, 10, 2, 0, 15);
    configure(1, 1, 11, 3, 16, 31);
    configure(2, 1, 12, 8, 32, 47);
    configure(3, 1, 13, 32, 48, 63);
    idle(2);
  endtask

  // One chunk of a job in shuffled peer order, each flit spaced to the slot rule.
  task automatic chunk_of(input int job, input int tenant, input int peers, input int slot,
                          input longint chunk, input int spacing);
    int order [32];
    for (int p = 0; p < peers; p++) begin
      order[p] = p;
    end
    for (int p = peers - 1; p > 0; p--) begin
      int q = $urandom_range(p);
      int t = order[p];
      order[p] = order[q];
      order[q] = t;
    end
    for (int p = 0; p < peers; p++) begin
      send(header_of(tenant, job, order[p], slot, chunk));
      idle(spacing);
    end
  endtask

  // Random flits over all jobs, with some misbehaving headers mixed in.
  longint next_chunk [4] = '{1000, 1000, 1000, 1000};

  task automatic random_traffic(input int flits);
    int     peers [4] = '{2, 3, 8, 32};
    int     sent_peer [4];
    for (int j = 0; j < 4; j++) begin
      next_chunk[j] += 64;
      sent_peer[j] = 0;
    end
    for (int n = 0; n < flits; n++) begin
      int     j = $urandom_range(3);
      int     tenant = 10 + j;
      int     slot = 16 * j + int'(next_chunk[j] % 16);
      int     peer = sent_peer[j];
      longint chunk = next_chunk[j];
      int     kind = $urandom_range(99);
      if (kind < 4) begin
        tenant = tenant + 1;
      end else if (kind < 7) begin
        slot = (slot + 16) % 128;
      end else if (kind < 10) begin
        peer = peers[j] + int'($urandom_range(31 - peers[j]));
        if (peers[j] == 32) begin
          j = 4 + int'($urandom_range(3));
        end
      end else if (kind < 16) begin
        peer = int'($urandom_range(peers[j] - 1));
      end else if (kind < 20) begin
        chunk = chunk - 16 * longint'($urandom_range(2));
      end else if (kind < 23) begin
        chunk = chunk + 16;
      end else begin
        sent_peer[j]++;
        if (sent_peer[j] == peers[j]) begin
          sent_peer[j] = 0;
          next_chunk[j]++;
        end
      end
      if (j >= 4) begin
        send(header_of(tenant, j, peer, slot, chunk));
      end else begin
        send(header_of(tenant, j, peer, slot, chunk));
      end
      if ($urandom_range(9) == 0) begin
        idle($urandom_range(3));
      end
    end
  endtask

  // Clean traffic with every slot at least four flits apart: one flit a cycle.
  task automatic throughput(input int flits, output int cycles);
    longint start = cycle;
    for (int n = 0; n < flits; n++) begin
      int slot = 32 + 4 * ((n / 32) % 4) + n % 4;
      int peer = (n % 32) / 4;
      send(header_of(12, 2, peer, slot, 5000 + 4 * (n / 32) + n % 4));
    end
    cycles = int'(cycle - start);
  endtask

  int watchdog_limit = 1000000;

  initial begin
    run();
  end

  task automatic run();
    int cycles;
    for (int i = 0; i < 6; i++) begin
      tally[i] = 0;
    end
    trace = $test$plusargs("trace");

    // reset
    rst_n = 1'b0;
    idle(6);
    rst_n = 1'b1;
    idle(2);
    if (in_ready !== 1'b0) begin
      fail("in_ready high in the first cycle after reset release");
    end
    idle(4);
    if (in_ready !== 1'b1) begin
      fail("in_ready low after reset");
    end
    configure_all();

    $display("phase chunks");
    // complete chunks, then late copies of each
    chunk_of(0, 10, 2, 3, 7, 3);
    chunk_of(1, 11, 3, 17, 7, 3);
    chunk_of(2, 12, 8, 33, 7, 0);
    chunk_of(3, 13, 32, 49, 7, 0);
    send(header_of(10, 0, 1, 3, 7));
    send(header_of(13, 3, 31, 49, 7));
    send(header_of(10, 0, 1, 3, 6));
    drain();

    $display("phase slot conflict");
    // slot conflict and older chunk on a busy slot
    send(header_of(12, 2, 0, 34, 20));
    send(header_of(12, 2, 1, 34, 21));
    send(header_of(12, 2, 2, 34, 19));
    send(header_of(12, 2, 0, 34, 20));
    drain();

    $display("phase release: wrong");
    // release: wrong chunk, right chunk, then reuse of the slot
    release_slot_of(2, 34, 21);
    release_slot_of(2, 34, 20);
    chunk_of(2, 12, 8, 34, 22, 0);
    drain();

    $display("phase release cases");
    // late copies of a released chunk, release of a free slot, outside the range, disabled job
    send(header_of(12, 2, 0, 35, 60));
    drain();
    release_slot_of(2, 35, 60);
    send(header_of(12, 2, 1, 35, 60));
    send(header_of(12, 2, 0, 35, 60));
    release_slot_of(2, 37, 61);
    send(header_of(12, 2, 0, 37, 61));
    chunk_of(2, 12, 8, 35, 61, 0);
    chunk_of(0, 10, 2, 3, 900, 3);
    release_slot_of(2, 3, 62);
    send(header_of(10, 0, 1, 3, 900));
    drain();
    configure(2, 0, 12, 8, 32, 47);
    release_slot_of(2, 36, 80);
    configure(2, 1, 12, 8, 32, 47);
    send(header_of(12, 2, 0, 36, 80));
    drain();

    // a release one to three cycles behind flits of its slot
    for (int gap = 0; gap < 4; gap++) begin
      fork
        begin
          send(header_of(12, 2, 0, 39, 70 + gap));
          send(header_of(12, 2, 1, 39, 70 + gap));
        end
        begin
          idle(gap);
          release_slot_of(2, 39, 70 + gap);
        end
      join
      drain();
    end

    $display("phase releases of a retired");
    // releases of a retired slot do nothing
    release_slot_of(2, 34, 22);
    send(header_of(12, 2, 3, 34, 22));
    drain();

    $display("phase back-to-back");
    // back-to-back flits of one slot are held by the queue
    for (int p = 0; p < 8; p++) begin
      send(header_of(12, 2, p, 40, 30));
    end
    drain();

    $display("phase throughput with");
    // throughput with slots four apart
    throughput(400, cycles);
    $display("FIGURE match_unit_cycles_per_400_flits %0d", cycles);
    if (cycles > 404) begin
      fail($sformatf("400 flits took %0d cycles", cycles));
    end
    drain();

    $display("phase result buffer full");
    // result buffer full: egress stalls, then recovers
    pop_percent = 0;
    fork
      for (int n = 0; n < 80; n++) begin
        send(header_of(10, 0, 0, n % 16, 100 + n));
        send(header_of(10, 0, 1, n % 16, 100 + n));
      end
      begin
        while (completions.size() < RESULT_ENTRIES) begin
          idle(1);
        end
        idle(20);
        if (completions.size() != RESULT_ENTRIES || in_ready !== 1'b0 || depart_valid !== 1'b0) begin
          fail($sformatf("%0d completions with the egress stalled, in_ready %b", completions.size(), in_ready));
        end
        pop_percent = 50;
      end
    join
    drain();

    $display("phase job end in mid");
    // job end in mid-chunk, by disable and by a new tenant
    // The end lands in each cycle of the slot's four-cycle pattern, so that a flit of the job is
    // in every pipeline stage at some point.
    for (int trial = 0; trial < 16; trial++) begin
      int     offset = trial % 8;
      bit     disable_job = trial < 8;
      int     tenant = disable_job ? 12 : 14;
      longint chunk = 40 + 2 * trial;
      fork
        chunk_of(2, 12, 8, 36, chunk, 0);
        begin
          idle(offset);
          configure(2, !disable_job, tenant, 8, 32, 47);
        end
      join
      drain();
      if (disable_job) begin
        configure(2, 1, 12, 8, 32, 47);
      end
      chunk_of(2, tenant, 8, 36, chunk + 1, 0);
      drain();
      if (!disable_job) begin
        configure(2, 1, 12, 8, 32, 47);
      end
    end
    for (int offset = 0; offset < 10; offset++) begin
      pop_percent = 0;
      chunk_of(0, 10, 2, 5, 500 + offset, 0);
      fork
        chunk_of(0, 10, 2, 6, 500 + offset, 0);
        begin
          idle(offset);
          configure(0, 1, 77, 2, 0, 15);
        end
      join
      idle(6);
      pop_percent = 50;
      drain();
      configure(0, 1, 10, 2, 0, 15);
    end

    $display("phase random traffic with");
    // random traffic with releases and job ends mixed in
    for (int round = 0; round < 6; round++) begin
      fork
        random_traffic(3000);
        begin
          for (int r = 0; r < 20; r++) begin
            int j = int'($urandom_range(3));
            idle($urandom_range(200));
            release_slot_of(j, 16 * j + int'(next_chunk[j] % 16), next_chunk[j] - longint'($urandom_range(1)));
          end
        end
        begin
          idle($urandom_range(2000));
          configure(1, 1, 11 + 100 * (round % 2), 3, 16, 31);
          idle(50);
          configure(1, 1, 11, 3, 16, 31);
        end
      join
      pop_percent = $urandom_range(10, 100);
      drain();
    end

    $display("departures %0d lasts %0d discarded %0d", departures, lasts, discarded);
    $display("outcomes isolation %0d duplicate %0d conflict %0d allocate %0d merge %0d release %0d",
             tally[ISOLATION], tally[DUPLICATE], tally[CONFLICT], tally[ALLOCATE], tally[MERGE], tally[RELEASE]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(watchdog_limit * 1.0);
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
