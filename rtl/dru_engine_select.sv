// Engine load counters, credits and the two-cycle least-loaded select.
module dru_engine_select (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            chip_rst_n,  // the top's rst_n, for the checks only
  input  logic            read_phase,

  input  logic [15:0]     engine_enable,
  input  logic [15:0]     disp_credit,

  input  logic [3:0]      done_valid,
  input  logic [3:0][3:0] done_engine,
  input  logic [3:0][7:0] done_cost,

  output logic            sel_valid,
  output logic [3:0]      sel_engine,
  input  logic            commit_valid,
  input  logic [7:0]      commit_cost
);

  // The checks start four edges after the first edge that samples the top's
  // rst_n low, when the reset has reached every register. This block's own
  // rst_n comes through flops that can look low and then high at power-up.
  bit [3:0] chip_reset_seen = '0;

  always_ff @(posedge clk)
    chip_reset_seen <= {chip_reset_seen[2:0], chip_reset_seen[0] || !chip_rst_n};

  localparam int ENGINES = 16;
  localparam int GROUPS  = 4;
  localparam int BANKS   = 4;

  // The key is the counter with an ineligible flag above it, so one unsigned
  // compare orders engines and an ineligible engine never wins over an
  // eligible one.
  typedef logic [10:0] key_t;

  logic [ENGINES-1:0][9:0] counter;
  logic [ENGINES-1:0][3:0] credits;
  logic [ENGINES-1:0]      credit_pulse;   // port register

  // DONE REPORTS
  // The reports are registered as one total per bank slot, the sum of every
  // report for that slot's engine, and a one-hot hit that only the lowest
  // slot of each engine carries. The adders then sit before the register and
  // the update cycle only selects.

  logic [BANKS-1:0][BANKS-1:0]      same_engine;
  logic [BANKS-1:0][BANKS-1:0][9:0] share;
  logic [BANKS-1:0]                 slot_owner;
  logic [BANKS-1:0][ENGINES-1:0]    slot_hit;
  logic [BANKS-1:0][9:0]            slot_loss;
  logic [BANKS-1:0][ENGINES-1:0]    slot_hit_q;
  logic [BANKS-1:0][9:0]            slot_loss_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < BANKS; c++) begin
        same_engine[b][c] = done_valid[c] && done_engine[c] == done_engine[b];
        share[b][c]       = (c >= b && same_engine[b][c]) ? 10'(done_cost[c]) : 10'd0;
      end

      slot_owner[b] = done_valid[b];
      for (int c = 0; c < b; c++)
        if (same_engine[b][c])
          slot_owner[b] = 1'b0;

      for (int e = 0; e < ENGINES; e++)
        slot_hit[b][e] = slot_owner[b] && done_engine[b] == 4'(e);

      slot_loss[b] = share[b][0] + share[b][1] + share[b][2] + share[b][3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= '0;
      slot_hit_q   <= '0;
      slot_loss_q  <= '0;
    end else begin
      credit_pulse <= disp_credit;
      slot_hit_q   <= slot_hit;
      slot_loss_q  <= slot_loss;
    end
  end

  // FIRST HALF

  key_t [ENGINES-1:0]     key;
  key_t [GROUPS-1:0]      group_key;
  logic [GROUPS-1:0][1:0] group_pick;
  key_t [GROUPS-1:0]      group_key_q;
  logic [GROUPS-1:0][1:0] group_pick_q;
  logic [GROUPS-1:0][3:0] group_member_q;    // one-hot copy of the pick

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      key[e] = {!(engine_enable[e] && credits[e] != 4'd0), counter[e]};

    // Pairs first, then the two pair winners. The higher index wins only when
    // its key is strictly less.
    for (int g = 0; g < GROUPS; g++) begin
      key_t low_key;
      key_t high_key;
      logic low_pick;
      logic high_pick;

      low_pick  = key[4*g + 1] < key[4*g];
      high_pick = key[4*g + 3] < key[4*g + 2];
      low_key   = low_pick  ? key[4*g + 1] : key[4*g];
      high_key  = high_pick ? key[4*g + 3] : key[4*g + 2];

      if (high_key < low_key) begin
        group_pick[g] = {1'b1, high_pick};
        group_key[g]  = high_key;
      end else begin
        group_pick[g] = {1'b0, low_pick};
        group_key[g]  = low_key;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_key_q    <= '1;
      group_pick_q   <= '0;
      group_member_q <= '0;
    end else if (read_phase) begin
      group_key_q  <= group_key;
      group_pick_q <= group_pick;
      for (int g = 0; g < GROUPS; g++)
        group_member_q[g] <= 4'b0001 << group_pick[g];
    end
  end

  // SECOND HALF
  // All six pairs are compared at once to keep a single compare on the path
  // into the counter update.

  logic [GROUPS-1:0]  group_won;
  logic [1:0]         win_group;
  logic [ENGINES-1:0] take;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_won[g] = 1'b1;
      for (int h = 0; h < GROUPS; h++) begin
        if (h < g && group_key_q[h] <= group_key_q[g])
          group_won[g] = 1'b0;
        if (h > g && group_key_q[h] < group_key_q[g])
          group_won[g] = 1'b0;
      end
    end

    win_group = 2'd0;
    for (int g = 1; g < GROUPS; g++)
      if (group_won[g])
        win_group = 2'(g);

    for (int e = 0; e < ENGINES; e++)
      take[e] = commit_valid && sel_valid && group_won[e / 4] && group_member_q[e / 4][e % 4];
  end

  assign sel_valid  = !(group_key_q[0][10] && group_key_q[1][10] && group_key_q[2][10] && group_key_q[3][10]);
  assign sel_engine = {win_group, group_pick_q[win_group]};

  // COUNTER AND CREDIT UPDATE
  // Only a group's pick can gain, so the gain is formed once per group
  // beside the compare, and the take selects it.

  logic [ENGINES-1:0][9:0] loss;
  logic [ENGINES-1:0][9:0] kept;
  logic [GROUPS-1:0][9:0]  gained;
  logic [ENGINES-1:0][9:0] counter_next;
  logic [ENGINES-1:0][3:0] credits_next;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      logic [10:0] difference;   // bit 10 is the borrow

      loss[e] = '0;
      for (int b = 0; b < BANKS; b++)
        if (slot_hit_q[b][e])
          loss[e] = loss[e] | slot_loss_q[b];

      difference = {1'b0, counter[e]} - {1'b0, loss[e]};
      kept[e]    = difference[10] ? 10'd0 : difference[9:0];
    end

    for (int g = 0; g < GROUPS; g++) begin
      logic [11:0] sum;          // two's complement, bit 11 is the sign
      logic [9:0]  pick_counter;
      logic [9:0]  pick_loss;

      pick_counter = '0;
      pick_loss    = '0;
      for (int m = 0; m < 4; m++) begin
        if (group_member_q[g][m])
          pick_counter = pick_counter | counter[4*g + m];
        for (int b = 0; b < BANKS; b++)
          if (group_member_q[g][m] && slot_hit_q[b][4*g + m])
            pick_loss = pick_loss | slot_loss_q[b];
      end

      sum       = {2'b00, pick_counter} + {4'b0000, commit_cost} - {2'b00, pick_loss};
      gained[g] = sum[11] ? 10'd0 : sum[10] ? 10'h3FF : sum[9:0];
    end

    for (int e = 0; e < ENGINES; e++) begin
      logic [3:0] credits_up;
      logic [3:0] credits_taken;

      counter_next[e] = take[e] ? gained[e / 4] : kept[e];

      // The take arrives late, so both outcomes are ready before it. A winner
      // always holds a credit, and a pulse at 15 leaves the count at 15.
      credits_up      = (credit_pulse[e] && credits[e] != 4'hF) ? credits[e] + 4'd1 : credits[e];
      credits_taken   = credit_pulse[e] ? credits[e] : credits[e] - 4'd1;
      credits_next[e] = take[e] ? credits_taken : credits_up;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
      credits <= '0;
    end else begin
      counter <= counter_next;
      credits <= credits_next;
    end
  end

  // CHECKS

  commit_in_b_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !commit_valid || (!read_phase && sel_valid));

endmodule
