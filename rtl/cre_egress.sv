//------------------------------------------------------------------------------
// cre_egress.sv
// Result flit sequencing, descriptor update and output credits
//------------------------------------------------------------------------------

module cre_egress
  import cre_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              core_reset_n,

  // completion queue head
  input  logic                              completion_valid,
  input  logic [JOB_BITS-1:0]               completion_job,
  input  logic [RESULT_BITS-1:0]            completion_result,
  input  logic                              completion_discard,
  output logic                              completion_pop,

  // result buffer
  output logic                              result_free,
  output logic [RESULT_BITS-1:0]            result_free_index,
  output logic                              result_read,
  output logic [RESULT_BITS-1:0]            result_index,
  input  logic [FLIT_BITS-1:0]              result_data,

  // result link
  output logic                              out_valid,
  input  logic                              out_credit,
  output logic [ADDRESS_BITS-1:0]           out_addr,
  output logic [FLIT_BITS-1:0]              out_data,

  // drop counters
  output logic                              count_window,
  output logic                              count_discard,

  // table access
  input  logic                              table_request,
  input  logic                              table_write,
  input  logic                              table_select,
  input  logic [7:0]                        table_index,
  input  logic [255:0]                      table_write_data,
  output logic                              table_grant,
  output logic [255:0]                      table_read_data,

  // isolation windows
  input  logic [WINDOWS-1:0]                window_enable,
  input  logic [WINDOWS*TENANT_BITS-1:0]    window_tenant,
  input  logic [WINDOWS*ADDRESS_BITS-1:0]   window_base,
  input  logic [WINDOWS*ADDRESS_BITS-1:0]   window_limit
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  //----------------------------------------------------------------------------
  // Declarations
  //----------------------------------------------------------------------------

  // descriptor stage (E5)
  logic                      descriptor_valid_e5;
  logic [JOB_BITS-1:0]       descriptor_job_e5;
  logic [RESULT_BITS-1:0]    descriptor_result_e5;
  logic [255:0]              descriptor_data;

  // flit stage, one chunk at a time
  logic                      flit_active;
  logic [5:0]                flit_remaining;
  logic [7:0]                flit_pointer;
  logic [ADDRESS_BITS-1:0]   flit_chunk_address;
  logic [TENANT_BITS-1:0]    flit_tenant;
  logic [WINDOWS-1:0]        flit_window_mask;
  logic [RESULT_BITS-1:0]    flit_result;

  // peer read (E6) to output (E11)
  logic                      peer_valid_e6;
  logic                      peer_last_e6;
  logic [63:0]               peer_data;
  logic [ADDRESS_BITS-1:0]   flit_address;
  logic                      address_last_e7;
  logic [ADDRESS_BITS-1:0]   address_e7;
  logic [TENANT_BITS-1:0]    tenant_e7;
  logic [WINDOWS-1:0]        window_mask_e7;
  logic                      window_hit;
  logic                      window_drop;
  logic                      send_e8;
  logic [ADDRESS_BITS-1:0]   address_e8;
  logic                      send_e9;
  logic [ADDRESS_BITS-1:0]   address_e9;
  logic                      send_e10;
  logic [ADDRESS_BITS-1:0]   address_e10;

  // credits and table access
  logic [CREDIT_BITS-1:0]    credit_count;
  logic                      table_grant_select;
  logic                      descriptor_settle;

  //----------------------------------------------------------------------------
  // Descriptor fields
  //----------------------------------------------------------------------------

  logic [TENANT_BITS-1:0]    descriptor_tenant;
  logic [5:0]                descriptor_peer_count;
  logic [7:0]                descriptor_peer_base;
  logic [WINDOWS-1:0]        descriptor_window_mask;
  logic [ADDRESS_BITS-1:0]   descriptor_stride;
  logic [ADDRESS_BITS-1:0]   descriptor_last_address;
  logic [ADDRESS_BITS-1:0]   next_last_address;
  logic [255:0]              descriptor_write_back;

  assign descriptor_tenant       = descriptor_data[15:8];
  assign descriptor_peer_count   = descriptor_data[21:16];
  assign descriptor_peer_base    = descriptor_data[31:24];
  assign descriptor_window_mask  = descriptor_data[55:48];
  assign descriptor_stride       = descriptor_data[127:64];
  assign descriptor_last_address = descriptor_data[191:128];

  // Only the last address changes, so the other fields go back as read.
  assign descriptor_write_back = {descriptor_data[255:192], next_last_address, descriptor_data[127:0]};

  //----------------------------------------------------------------------------
  // Scheduling
  //----------------------------------------------------------------------------

  logic credit_available;
  logic flit_issue;
  logic flit_stage_last;
  logic flit_issue_last;
  logic chunk_boundary;
  logic table_pending;
  logic descriptor_grant;
  logic peer_grant;
  logic chunk_start;
  logic discard_pop;
  logic chunk_free_e7;

  assign credit_available = credit_count != '0;

  // A chunk read at the last edge always finds the flit stage empty, so the
  // two sources of flits never compete.
  assign flit_issue      = credit_available && (descriptor_valid_e5 || flit_active);
  assign flit_stage_last = flit_remaining <= 6'd1;
  assign flit_issue_last = descriptor_valid_e5 ? (descriptor_peer_count <= 6'd1) : flit_stage_last;

  // The descriptor port is free at the next edge, and the flit stage will be
  // empty once that edge has issued its flit.
  assign chunk_boundary = !descriptor_valid_e5 && (!flit_active || (flit_issue && flit_stage_last));

  // A request stays high in the grant cycle, while the access is already done.
  assign table_pending = table_request && !table_grant;

  assign descriptor_grant = table_pending && !table_select && chunk_boundary;
  assign peer_grant       = table_pending && table_select && !descriptor_valid_e5 && !flit_active;

  // A pending peer access stops new chunks until the flit stage drains. Chunk
  // reads also wait two cycles after a descriptor access, so that a job end
  // has marked its chunks as discarded before the next read.
  assign chunk_start = completion_valid
                    && !completion_discard
                    && chunk_boundary
                    && !(table_pending && !peer_grant)
                    && !(table_grant && !table_grant_select)
                    && !descriptor_settle;

  // The free port belongs to the last flit of a chunk first.
  assign chunk_free_e7 = result_read && address_last_e7;
  assign discard_pop   = completion_valid && completion_discard && !chunk_free_e7;

  assign completion_pop = chunk_start || discard_pop;

  //----------------------------------------------------------------------------
  // Descriptor memory
  //----------------------------------------------------------------------------

  logic         descriptor_enable;
  logic         descriptor_write;
  logic [5:0]   descriptor_address;
  logic [255:0] descriptor_write_data;

  // A table access granted while core_reset_n is low reads instead of
  // writing. Its grant is cleared at R2, so the access gets SLVERR and must
  // leave the table as it was.
  always_comb begin
    descriptor_enable  = 1'b0;
    descriptor_write   = 1'b0;
    descriptor_address = completion_job;
    if (descriptor_valid_e5) begin
      descriptor_enable  = 1'b1;
      descriptor_write   = 1'b1;
      descriptor_address = descriptor_job_e5;
    end else if (descriptor_grant) begin
      descriptor_enable  = 1'b1;
      descriptor_write   = table_write && core_reset_n;
      descriptor_address = table_index[5:0];
    end else if (chunk_start) begin
      descriptor_enable = 1'b1;
    end
  end

  // The write-back is the critical path, so its data mux is selected by a
  // register alone.
  assign descriptor_write_data = descriptor_valid_e5 ? descriptor_write_back : table_write_data;

  cre_descriptor_ram u_descriptor_ram (
    .clk        (clk),
    .enable     (descriptor_enable),
    .write      (descriptor_write),
    .address    (descriptor_address),
    .write_data (descriptor_write_data),
    .read_data  (descriptor_data)
  );

  // stride and peer adders
  cre_address_gen u_address_gen (
    .last_address  (descriptor_last_address),
    .stride        (descriptor_stride),
    .next_address  (next_last_address),
    .peer_entry    (peer_data),
    .chunk_address (flit_chunk_address),
    .flit_address  (flit_address)
  );

  //----------------------------------------------------------------------------
  // Peer memory
  //----------------------------------------------------------------------------

  logic        peer_enable;
  logic        peer_write;
  logic [7:0]  peer_address;
  logic [7:0]  flit_peer_index;

  assign flit_peer_index = descriptor_valid_e5 ? descriptor_peer_base : flit_pointer;

  always_comb begin
    peer_enable  = 1'b0;
    peer_write   = 1'b0;
    peer_address = flit_peer_index;
    if (flit_issue) begin
      peer_enable = 1'b1;
    end else if (peer_grant) begin
      peer_enable  = 1'b1;
      peer_write   = table_write && core_reset_n;
      peer_address = table_index;
    end
  end

  cre_peer_ram u_peer_ram (
    .clk        (clk),
    .enable     (peer_enable),
    .write      (peer_write),
    .address    (peer_address),
    .write_data (table_write_data[63:0]),
    .read_data  (peer_data)
  );

  //----------------------------------------------------------------------------
  // Table access to the configuration side
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      table_grant       <= 1'b0;
      descriptor_settle <= 1'b0;
    end else begin
      table_grant       <= descriptor_grant || peer_grant;
      descriptor_settle <= table_grant && !table_grant_select;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_grant || peer_grant) begin
      table_grant_select <= peer_grant;
    end
  end

  assign table_read_data = table_grant_select ? {192'd0, peer_data} : descriptor_data;

  //----------------------------------------------------------------------------
  // Descriptor stage
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      descriptor_valid_e5 <= 1'b0;
    end else begin
      descriptor_valid_e5 <= chunk_start;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_start) begin
      descriptor_job_e5    <= completion_job;
      descriptor_result_e5 <= completion_result;
    end
  end

  //----------------------------------------------------------------------------
  // Flit stage
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      flit_active <= 1'b0;
    end else if (descriptor_valid_e5 || flit_issue) begin
      flit_active <= !(flit_issue && flit_issue_last);
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_valid_e5 || flit_issue) begin
      flit_remaining <= (descriptor_valid_e5 ? descriptor_peer_count : flit_remaining) - {5'd0, flit_issue};
      flit_pointer   <= flit_peer_index + {7'd0, flit_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_valid_e5) begin
      flit_chunk_address <= next_last_address;
      flit_tenant        <= descriptor_tenant;
      flit_window_mask   <= descriptor_window_mask;
      flit_result        <= descriptor_result_e5;
    end
  end

  //----------------------------------------------------------------------------
  // Peer read and flit address
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      peer_valid_e6 <= 1'b0;
      result_read   <= 1'b0;
    end else begin
      peer_valid_e6 <= flit_issue;
      result_read   <= peer_valid_e6;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_issue) begin
      peer_last_e6 <= flit_issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (peer_valid_e6) begin
      address_e7      <= flit_address;
      address_last_e7 <= peer_last_e6;
      tenant_e7       <= flit_tenant;
      window_mask_e7  <= flit_window_mask;
      result_index    <= flit_result;
    end
  end

  //----------------------------------------------------------------------------
  // Window check
  //----------------------------------------------------------------------------

  cre_window_check u_window_check (
    .address       (address_e7),
    .tenant        (tenant_e7),
    .window_mask   (window_mask_e7),
    .window_enable (window_enable),
    .window_tenant (window_tenant),
    .window_base   (window_base),
    .window_limit  (window_limit),
    .hit           (window_hit)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      send_e8      <= 1'b0;
      count_window <= 1'b0;
    end else begin
      send_e8      <= result_read && window_hit;
      count_window <= window_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (result_read) begin
      address_e8 <= address_e7;
    end
  end

  //----------------------------------------------------------------------------
  // Result entry release
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      result_free   <= 1'b0;
      count_discard <= 1'b0;
    end else begin
      result_free   <= chunk_free_e7 || discard_pop;
      count_discard <= discard_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_free_e7 || discard_pop) begin
      result_free_index <= chunk_free_e7 ? result_index : completion_result;
    end
  end

  //----------------------------------------------------------------------------
  // Delay to the result data
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      send_e9  <= 1'b0;
      send_e10 <= 1'b0;
    end else begin
      send_e9  <= send_e8;
      send_e10 <= send_e9;
    end
  end

  always_ff @(posedge clk) begin
    if (send_e8) begin
      address_e9 <= address_e8;
    end
  end

  always_ff @(posedge clk) begin
    if (send_e9) begin
      address_e10 <= address_e9;
    end
  end

  //----------------------------------------------------------------------------
  // Output registers (E11)
  //----------------------------------------------------------------------------

  // out_valid takes the pin reset directly, so the link closes one edge
  // before the logic behind it enters reset.
  always_ff @(posedge clk) begin
    out_valid <= rst_n && send_e10;
  end

  always_ff @(posedge clk) begin
    if (send_e10) begin
      out_addr <= address_e10;
      out_data <= result_data;
    end
  end

  //----------------------------------------------------------------------------
  // Credits
  //----------------------------------------------------------------------------

  // A credit is taken when the peer entry is read and given back when the
  // window check drops the flit two edges later.
  logic [CREDIT_BITS-1:0] credit_return;

  assign window_drop   = result_read && !window_hit;
  assign credit_return = {{(CREDIT_BITS-1){1'b0}}, out_credit} + {{(CREDIT_BITS-1){1'b0}}, window_drop};

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      credit_count <= CREDIT_BITS'(CREDITS);
    end else begin
      credit_count <= credit_count + credit_return - {{(CREDIT_BITS-1){1'b0}}, flit_issue};
    end
  end

endmodule
