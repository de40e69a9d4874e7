//------------------------------------------------------------------------------
// cre_result_alloc.sv
// Result buffer free list with reservations
//------------------------------------------------------------------------------

module cre_result_alloc
  import cre_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset_n,

  // reservation by each departing flit
  input  logic                   reserve,
  input  logic                   reserve_return,
  output logic                   available,

  // allocation by a last arrival
  input  logic                   take,
  output logic [RESULT_BITS-1:0] take_index,

  // release by egress
  input  logic                   result_free,
  input  logic [RESULT_BITS-1:0] result_free_index
);

  localparam int COUNT_BITS = RESULT_BITS + 1;

  // Free entries
  logic [RESULT_ENTRIES-1:0] free;
  logic [RESULT_ENTRIES-1:0] free_next;

  always_comb begin
    free_next = free;
    if (take) begin
      free_next[take_index] = 1'b0;
    end
    if (result_free) begin
      free_next[result_free_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      free <= '1;
    end else begin
      free <= free_next;
    end
  end

  // Lowest free entry
  // The search is split into eight groups of eight, so that it is two short
  // priority chains and not one of 64.
  localparam int GROUPS     = 8;
  localparam int GROUP_SIZE = RESULT_ENTRIES / GROUPS;

  logic [GROUPS-1:0] group_free;
  logic [2:0]        group_first [GROUPS];
  logic [2:0]        first_group;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_free[g] = |free[g*GROUP_SIZE +: GROUP_SIZE];

    always_comb begin
      group_first[g] = '0;
      for (int e = GROUP_SIZE - 1; e >= 0; e--) begin
        if (free[g*GROUP_SIZE + e]) begin
          group_first[g] = 3'(e);
        end
      end
    end
  end

  always_comb begin
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_free[g]) begin
        first_group = 3'(g);
      end
    end
  end

  assign take_index = {first_group, group_first[first_group]};

  // Unreserved free entries
  // A take spends the reservation that its flit made on departure, so it
  // leaves this count unchanged.
  logic [COUNT_BITS-1:0] unreserved;
  logic [COUNT_BITS-1:0] unreserved_next;

  always_comb begin
    unreserved_next = unreserved;
    if (reserve) begin
      unreserved_next = unreserved_next - 1'b1;
    end
    if (reserve_return) begin
      unreserved_next = unreserved_next + 1'b1;
    end
    if (result_free) begin
      unreserved_next = unreserved_next + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      unreserved <= COUNT_BITS'(RESULT_ENTRIES);
      available  <= 1'b1;
    end else begin
      unreserved <= unreserved_next;
      available  <= unreserved_next != '0;
    end
  end

endmodule
