`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 64;
  localparam int REPORT_LIMIT = 3;        // mismatches printed per chain

  function automatic int longest_chain();
    int longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (LENGTH[c] > longest) longest = LENGTH[c];
    return longest;
  endfunction

  // Every chain is filled with unknown state first and then flushed once more with checked bits.
  localparam int SHIFT_CYCLES = 2 * longest_chain() + EXTRA_CYCLES;

  // CLOCKS
  // Both clocks run together in shift mode.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    ring_clk = 1'b1;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
    ring_clk = 1'b0;
  end

  // DESIGN
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  // PATTERN
  // Each chain gets its own xorshift stream, so a chain that reads its neighbour's input fails.
  bit [31:0] state [CHAINS];
  bit        pattern [CHAINS][SHIFT_CYCLES];
  int        compared [CHAINS];
  int        mismatches [CHAINS];
  int        seed = 1;

  function automatic bit [31:0] next_state(bit [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // SHIFT
  // scan_in changes at the falling edge, so the rising edge of cycle n takes bit n. After that edge the last flop of
  // a chain of L flops holds bit n - L + 1, which scan_out shows at the next falling edge.
  initial begin
    int errors;
    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9E37_79B9 * (c + 1) ^ seed;
      if (state[c] == 0) state[c] = 1;
      compared[c] = 0;
      mismatches[c] = 0;
    end

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 0)
        for (int c = 0; c < CHAINS; c++)
          check_bit(c, cycle - 1);
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = next_state(state[c]);
        pattern[c][cycle] = state[c][31];
        scan_in[c] = state[c][31];
      end
    end
    @(negedge clk);
    for (int c = 0; c < CHAINS; c++)
      check_bit(c, SHIFT_CYCLES - 1);

    // RESULT
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %s, %0d flops, %0s, %0d bits compared, %0d mismatches", c, CLOCK[c], LENGTH[c],
               INVERTING[c] ? "inverting" : "not inverting", compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] <= LENGTH[c]) errors++;
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
      $error("scan shift mismatch");
    end
    $finish;
  end

  task automatic check_bit(int c, int edge_index);
    int taken = edge_index - LENGTH[c] + 1;
    logic expected;
    if (taken < 0) return;
    expected = pattern[c][taken] ^ INVERTING[c];
    compared[c]++;
    if (scan_out[c] !== expected) begin
      mismatches[c]++;
      if (mismatches[c] <= REPORT_LIMIT)
        $display("ERROR chain %0d after edge %0d: scan_out is %b, expected %b", c, edge_index, scan_out[c],
                 expected);
    end
  endtask

endmodule
