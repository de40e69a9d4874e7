//------------------------------------------------------------------------------
// cre_slice.sv
// Reduction slice: eight FP32 accumulation lanes
//------------------------------------------------------------------------------

module cre_slice
  import cre_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  input  logic                         contrib_valid,
  input  logic [SLOT_BITS-1:0]         contrib_slot,
  input  logic [SLICE_BITS-1:0]        contrib_data,

  input  logic                         update_valid,
  input  logic                         update_first,
  input  logic                         update_last,
  input  logic [RESULT_BITS-1:0]       update_result,

  input  logic                         result_read,
  input  logic [RESULT_BITS-1:0]       result_index,
  output logic [SLICE_BITS-1:0]        result_data
);

  localparam int PSUM_RAMS   = LANES / 2;
  localparam int RESULT_RAMS = LANES / 4;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  //----------------------------------------------------------------------------
  // Contribution port register (E2) and partial sum read (E3)
  //----------------------------------------------------------------------------

  logic                  contrib_valid_q;
  logic [SLOT_BITS-1:0]  contrib_slot_q;
  logic [SLICE_BITS-1:0] contrib_data_q;

  logic                  read_valid;
  logic [SLOT_BITS-1:0]  read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contrib_valid_q <= 1'b0;
      read_valid      <= 1'b0;
    end
    else begin
      contrib_valid_q <= contrib_valid;
      read_valid      <= contrib_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (contrib_valid) begin
      contrib_slot_q <= contrib_slot;
      contrib_data_q <= contrib_data;
    end
  end

  always_ff @(posedge clk) begin
    if (contrib_valid_q) read_slot <= contrib_slot_q;
  end

  //----------------------------------------------------------------------------
  // Update port register (E4) and partial sum write (E6)
  //----------------------------------------------------------------------------

  logic                   update_valid_q;
  logic                   update_first_q;
  logic                   update_last_q;
  logic [RESULT_BITS-1:0] update_result_q;
  logic [SLOT_BITS-1:0]   align_slot;

  logic                   write_valid;
  logic                   write_last;
  logic [SLOT_BITS-1:0]   write_slot;
  logic [RESULT_BITS-1:0] write_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
      write_valid    <= 1'b0;
      write_last     <= 1'b0;
    end
    else begin
      update_valid_q <= update_valid;
      write_valid    <= update_valid_q;
      write_last     <= update_valid_q && update_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      update_first_q  <= update_first;
      update_last_q   <= update_last;
      update_result_q <= update_result;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) align_slot <= read_slot;
  end

  always_ff @(posedge clk) begin
    if (update_valid_q) begin
      write_slot   <= align_slot;
      write_result <= update_result_q;
    end
  end

  //----------------------------------------------------------------------------
  // Result buffer write (E7)
  //----------------------------------------------------------------------------

  logic                   store_valid;
  logic [RESULT_BITS-1:0] store_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end
    else begin
      store_valid <= write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (write_last) store_index <= write_result;
  end

  //----------------------------------------------------------------------------
  // Result port register (E8), buffer read (E9), data out (E10)
  //----------------------------------------------------------------------------

  logic                   result_read_q;
  logic [RESULT_BITS-1:0] result_index_q;
  logic                   fetch_valid;
  logic [SLICE_BITS-1:0]  fetch_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_read_q <= 1'b0;
      fetch_valid   <= 1'b0;
    end
    else begin
      result_read_q <= result_read;
      fetch_valid   <= result_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (result_read) result_index_q <= result_index;
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) result_data <= fetch_data;
  end

  //----------------------------------------------------------------------------
  // Lanes
  //----------------------------------------------------------------------------

  logic [32*LANES-1:0] psum_read_data;
  logic [32*LANES-1:0] psum_write_data;
  logic [16*LANES-1:0] result_write_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cre_lane u_lane (
      .clk             (clk),
      .element_valid   (contrib_valid_q),
      .element         (contrib_data_q[16*lane +: 16]),
      .read_valid      (read_valid),
      .psum_read_data  (psum_read_data[32*lane +: 32]),
      .add_valid       (update_valid_q),
      .add_first       (update_first_q),
      .round_valid     (write_last),
      .psum_write_data (psum_write_data[32*lane +: 32]),
      .result_element  (result_write_data[16*lane +: 16])
    );
  end

  //----------------------------------------------------------------------------
  // Partial sum and result memories
  //----------------------------------------------------------------------------

  for (genvar ram = 0; ram < PSUM_RAMS; ram++) begin : g_psum
    cre_psum_ram u_psum_ram (
      .clk           (clk),
      .read_enable   (contrib_valid_q),
      .read_address  (contrib_slot_q),
      .read_data     (psum_read_data[64*ram +: 64]),
      .write_enable  (write_valid),
      .write_address (write_slot),
      .write_data    (psum_write_data[64*ram +: 64])
    );
  end

  for (genvar ram = 0; ram < RESULT_RAMS; ram++) begin : g_result
    cre_result_ram u_result_ram (
      .clk           (clk),
      .read_enable   (result_read_q),
      .read_address  (result_index_q),
      .read_data     (fetch_data[64*ram +: 64]),
      .write_enable  (store_valid),
      .write_address (store_index),
      .write_data    (result_write_data[64*ram +: 64])
    );
  end

endmodule
