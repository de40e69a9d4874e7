//------------------------------------------------------------------------------
// scan_shift_tb.sv
// Pattern flush through every scan chain of a netlist
//------------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int  CHAINS = `SCAN_CHAINS;
  localparam int  FLUSH  = `SCAN_FLUSH;
  localparam int  CYCLES = `SCAN_LONGEST + FLUSH;
  localparam real PERIOD = 5.0;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int chain_length   [CHAINS];
  bit chain_inverted [CHAINS];

  // Device, chain lengths and inversions
  `include "scan_dut.svh"

  //----------------------------------------------------------------------------
  // Pattern
  //----------------------------------------------------------------------------

  // Each chain gets its own 16-bit LFSR sequence behind a leading 0011, so
  // that both transitions pass early.
  function automatic logic [15:0] next_state(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  //----------------------------------------------------------------------------
  // Shift
  //----------------------------------------------------------------------------

  logic [15:0]       state;
  logic [CYCLES-1:0] stimulus [CHAINS];
  logic [CYCLES-1:0] observed [CHAINS];
  logic [CYCLES-1:0] unknown  [CHAINS];

  initial begin
    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = next_state(state);
        stimulus[chain][cycle] = cycle < 4 ? cycle >= 2 : state[0];
      end
    end

    // Shift enable settles while the clock is low, so the clock gates open.
    scan_en = 1'b1;
    #(PERIOD);

    // After edge t, the last flop of a chain of n holds the bit driven before
    // edge t - n + 1.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        unknown[chain][cycle] = $isunknown(scan_out[chain]);
      end
    end

    check_chains();
    $finish;
  end

  //----------------------------------------------------------------------------
  // Check
  //----------------------------------------------------------------------------

  task automatic check_chains();
    int failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = chain_length[chain];
      int errors = 0;
      int first = -1;
      if (length < 1) begin
        $display("CHAIN %0d FAIL no traced path to compare against", chain);
        failed_chains++;
        continue;
      end
      for (int cycle = length - 1; cycle < length - 1 + FLUSH; cycle++) begin
        bit expected = stimulus[chain][cycle - length + 1] ^ chain_inverted[chain];
        if (unknown[chain][cycle] || observed[chain][cycle] != expected) begin
          errors++;
          if (first < 0) first = cycle;
        end
      end
      if (errors == 0) begin
        $display("CHAIN %0d PASS %0d flops, %0s, %0d bits flushed", chain, length,
                 chain_inverted[chain] ? "inverting" : "not inverting", FLUSH);
      end
      else begin
        $display("CHAIN %0d FAIL %0d flops, %0d of %0d bits wrong, first after edge %0d", chain, length,
                 errors, FLUSH, first);
        failed_chains++;
      end
    end
    $display("SCAN %s %0d chains, %0d failed", failed_chains ? "FAIL" : "PASS", CHAINS, failed_chains);
  endtask

endmodule
