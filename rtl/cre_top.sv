//------------------------------------------------------------------------------
// cre_top.sv
// Heimaey-CRE collective reduction engine top level
//------------------------------------------------------------------------------

module cre_top
  import cre_pkg::*;
(
  // clock, reset and test
  input  logic                       clk,
  input  logic                       rst_n,
  output logic                       axi_phase,
  input  logic                       scan_en,
  // The top's own chains are stitched by the flow, which uses the upper bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  // contribution link
  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [HEADER_BITS-1:0]     in_header,
  input  logic [FLIT_BITS-1:0]       in_data,

  // result link
  output logic                       out_valid,
  input  logic                       out_credit,
  output logic [ADDRESS_BITS-1:0]    out_addr,
  output logic [FLIT_BITS-1:0]       out_data,

  // control
  input  logic                       s_axi_aresetn,
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [15:0]                s_axi_awaddr,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [15:0]                s_axi_araddr,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp
);

  //----------------------------------------------------------------------------
  // Resets and AXI clock
  //----------------------------------------------------------------------------

  logic              core_reset_n;
  logic [SLICES-1:0] slice_reset_n;
  logic [SLICES-1:0] west_reset_n;
  logic              axi_clk;

  cre_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_reset_n  (core_reset_n),
    .slice_reset_n (slice_reset_n),
    .west_reset_n  (west_reset_n)
  );

  cre_clock_divider u_clock_divider (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .axi_clk      (axi_clk),
    .axi_phase    (axi_phase)
  );

  //----------------------------------------------------------------------------
  // Control
  //----------------------------------------------------------------------------

  logic                            access_request;
  logic                            access_write;
  logic [15:0]                     access_address;
  logic [31:0]                     access_write_data;
  logic [223:0]                    stage_descriptor;
  logic [63:0]                     stage_window_base;
  logic [63:0]                     stage_window_limit;
  logic [31:0]                     stage_peer_low;
  logic [31:0]                     stage_release_chunk;
  logic                            access_acknowledge;
  logic                            access_error;
  logic [31:0]                     access_read_data;
  logic                            core_ready;

  cre_axi_slave u_axi_slave (
    .axi_clk             (axi_clk),
    .s_axi_aresetn       (s_axi_aresetn),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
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
  logic                            release_pending;
  logic                            release_ready;
  logic [SLOT_BITS-1:0]            release_slot;
  logic [JOB_BITS-1:0]             release_job;
  logic [CHUNK_BITS-1:0]           release_chunk;
  logic                            count_isolation;
  logic                            count_duplicate;
  logic                            count_conflict;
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
    .release_pending      (release_pending),
    .release_slot         (release_slot),
    .release_job          (release_job),
    .release_chunk        (release_chunk),
    .release_ready        (release_ready),
    .count_isolation      (count_isolation),
    .count_duplicate      (count_duplicate),
    .count_conflict       (count_conflict),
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

  //----------------------------------------------------------------------------
  // Ingress and match
  //----------------------------------------------------------------------------

  localparam int JOB_LSB = 50;

  logic                            result_available;
  logic                            result_reserve;
  logic                            lookup_request;
  logic                            depart_valid;
  logic                            depart_release;
  logic [HEADER_BITS-1:0]          depart_header;
  logic [SLICES-1:0]               contrib_valid;
  logic [SLICES*SLOT_BITS-1:0]     contrib_slot;
  logic [FLIT_BITS-1:0]            contrib_data;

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
    .release_pending  (release_pending),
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

  logic                            lookup_enable;
  logic [TENANT_BITS-1:0]          lookup_tenant;
  logic [5:0]                      lookup_peer_count;
  logic [SLOT_BITS-1:0]            lookup_slot_first;
  logic [SLOT_BITS-1:0]            lookup_slot_last;
  logic                            job_end_valid;
  logic [JOB_BITS-1:0]             job_end_job;
  logic [SLOT_BITS-1:0]            job_end_slot_first;
  logic [SLOT_BITS-1:0]            job_end_slot_last;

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
    .lookup_job           (depart_header[JOB_LSB +: JOB_BITS]),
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

  logic                            state_read_enable;
  logic [SLOT_BITS-1:0]            state_read_slot;
  logic [127:0]                    state_read_data;
  logic                            state_write_enable;
  logic [SLOT_BITS-1:0]            state_write_slot;
  logic [127:0]                    state_write_data;

  cre_state_ram u_state_ram (
    .clk           (clk),
    .read_enable   (state_read_enable),
    .read_address  (state_read_slot),
    .read_data     (state_read_data),
    .write_enable  (state_write_enable),
    .write_address (state_write_slot),
    .write_data    (state_write_data)
  );

  logic                            result_take;
  logic                            result_return;
  logic [RESULT_BITS-1:0]          take_index;
  logic                            update_valid;
  logic                            update_first;
  logic                            update_last;
  logic [RESULT_BITS-1:0]          update_result;
  logic                            completion_push;
  logic [JOB_BITS-1:0]             completion_push_job;
  logic [RESULT_BITS-1:0]          completion_push_result;
  logic                            completion_push_discard;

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

  logic                            result_free;
  logic [RESULT_BITS-1:0]          result_free_index;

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

  logic                            completion_valid;
  logic [JOB_BITS-1:0]             completion_job;
  logic [RESULT_BITS-1:0]          completion_result;
  logic                            completion_discard;
  logic                            completion_pop;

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
  // Slices
  //----------------------------------------------------------------------------

  logic                            result_read;
  logic [RESULT_BITS-1:0]          result_index;
  logic [FLIT_BITS-1:0]            result_data;

  cre_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_reset_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:0]),
    .scan_out      (scan_out[5:0]),
    .contrib_valid (contrib_valid[0]),
    .contrib_slot  (contrib_slot[6:0]),
    .contrib_data  (contrib_data[127:0]),
    .update_valid  (update_valid),
    .update_first  (update_first),
    .update_last   (update_last),
    .update_result (update_result),
    .result_read   (result_read),
    .result_index  (result_index),
    .result_data   (result_data[127:0])
  );

  cre_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_reset_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:6]),
    .scan_out      (scan_out[11:6]),
    .contrib_valid (contrib_valid[1]),
    .contrib_slot  (contrib_slot[13:7]),
    .contrib_data  (contrib_data[255:128]),
    .update_valid  (update_valid),
    .update_first  (update_first),
    .update_last   (update_last),
    .update_result (update_result),
    .result_read   (result_read),
    .result_index  (result_index),
    .result_data   (result_data[255:128])
  );

  cre_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_reset_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[17:12]),
    .scan_out      (scan_out[17:12]),
    .contrib_valid (contrib_valid[2]),
    .contrib_slot  (contrib_slot[20:14]),
    .contrib_data  (contrib_data[383:256]),
    .update_valid  (update_valid),
    .update_first  (update_first),
    .update_last   (update_last),
    .update_result (update_result),
    .result_read   (result_read),
    .result_index  (result_index),
    .result_data   (result_data[383:256])
  );

  cre_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_reset_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:18]),
    .scan_out      (scan_out[23:18]),
    .contrib_valid (contrib_valid[3]),
    .contrib_slot  (contrib_slot[27:21]),
    .contrib_data  (contrib_data[511:384]),
    .update_valid  (update_valid),
    .update_first  (update_first),
    .update_last   (update_last),
    .update_result (update_result),
    .result_read   (result_read),
    .result_index  (result_index),
    .result_data   (result_data[511:384])
  );

  assign scan_out[TOP_SCAN_CHAINS-1:24] = '0;

  //----------------------------------------------------------------------------
  // Egress
  //----------------------------------------------------------------------------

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

endmodule
