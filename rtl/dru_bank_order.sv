// Per-block ordering state of one bank, with candidate offers, promotions and return checks.
module dru_bank_order
  import dru_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       alloc_valid,
  input  logic [5:0] alloc_slot,
  input  logic       alloc_head,
  input  logic [3:0] alloc_engine,
  input  logic [7:0] alloc_cost,
  input  logic       link_valid,
  input  logic [5:0] link_slot,
  input  logic [7:0] link_block,
  input  logic       release_valid,
  input  logic [5:0] release_slot,
  input  logic       promote_valid,
  input  logic [5:0] promote_slot,

  input  logic       write_valid,
  input  logic       write_last,
  input  logic [5:0] write_slot,
  output logic       write_accept,   // beat goes into the staging
  output logic [1:0] write_beat,     // beat index within its return

  input  logic       finish_valid,   // last beat written to SRAM 3
  input  logic [5:0] finish_slot,

  output logic       cand_valid,
  output logic [5:0] cand_slot,
  input  logic       cand_credit,
  output logic       prom_valid,
  output logic [7:0] prom_block,
  output logic       done_valid,
  output logic [3:0] done_engine,
  output logic [7:0] done_cost,
  output logic [15:0] stale_returns
);

  // The checks below wait until this block's reset has been low once: a
  // random power-up state can hold rst_n high before any reset has acted.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  localparam int SLOTS = 64;
  localparam int CREDIT_BITS = $clog2(CAND_DEPTH + 1);

  // BLOCK STATE
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] head;              // cleared again when the block is offered
  logic [SLOTS-1:0] done;
  logic [SLOTS-1:0] returned;
  logic [SLOTS-1:0] successor_valid;
  logic [SLOTS-1:0][7:0] successor;
  logic [SLOTS-1:0][3:0] engine;
  logic [SLOTS-1:0][7:0] cost;

  // EVENT DECODE
  logic [SLOTS-1:0] alloc_hit;
  logic [SLOTS-1:0] link_hit;
  logic [SLOTS-1:0] release_hit;
  logic [SLOTS-1:0] promote_hit;
  logic [SLOTS-1:0] finish_hit;
  logic [SLOTS-1:0] accept_hit;
  logic [SLOTS-1:0] offer_hit;

  always_comb begin
    alloc_hit = '0;
    link_hit = '0;
    release_hit = '0;
    promote_hit = '0;
    finish_hit = '0;
    accept_hit = '0;
    alloc_hit[alloc_slot] = alloc_valid;
    link_hit[link_slot] = link_valid;
    release_hit[release_slot] = release_valid;
    promote_hit[promote_slot] = promote_valid;
    finish_hit[finish_slot] = finish_valid;
    accept_hit[write_slot] = write_accept && write_beat == 2'd0;
  end

  // RETURN CHECK
  logic [1:0] beat;
  logic       accepting;
  logic       first_accept;

  assign first_accept = busy[write_slot] && !returned[write_slot];
  assign write_beat = beat;
  assign write_accept = write_valid && (beat == 2'd0 ? first_accept : accepting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 2'd0;
      accepting <= 1'b0;
    end else if (write_valid) begin
      beat <= write_last ? 2'd0 : beat + 2'd1;
      if (beat == 2'd0) accepting <= first_accept;
    end
  end

  // Stale returns are counted once, at their first beat.
  always_ff @(posedge clk) begin
    if (!rst_n) stale_returns <= '0;
    else if (write_valid && beat == 2'd0 && !first_accept && stale_returns != 16'hFFFF)
      stale_returns <= stale_returns + 16'd1;
  end

  // DONE REPORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_engine <= '0;
      done_cost <= '0;
    end else begin
      done_valid <= write_accept && write_last;
      done_engine <= write_accept && write_last ? engine[write_slot] : '0;
      done_cost <= write_accept && write_last ? cost[write_slot] : '0;
    end
  end

  // CANDIDATE PICK
  // The pick is a log-depth prefix OR over the eligible slots at or after the pointer, and over all slots when
  // none is. Keep it a prefix tree: a ripple search does not fit the cycle.
  function automatic logic [SLOTS-1:0] prefix_or(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] result;
    result = bits;
    for (int span = 1; span < SLOTS; span = span * 2)
      result = result | (result << span);
    return result;
  endfunction

  logic [CREDIT_BITS-1:0] credits;
  logic [SLOTS-1:0] from_pointer;       // slots at or after the pointer
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] upper_found;
  logic [SLOTS-1:0] any_found;
  logic [SLOTS-1:0] found;
  logic             offer;
  logic [5:0]       offer_slot;

  assign eligible = credits != '0 ? head & done : '0;
  assign upper_found = prefix_or(eligible & from_pointer);
  assign any_found = prefix_or(eligible);
  assign found = upper_found[SLOTS-1] ? upper_found : any_found;
  assign offer_hit = found & ~(found << 1);
  assign offer = any_found[SLOTS-1];

  always_comb begin
    offer_slot = '0;
    for (int i = 0; i < SLOTS; i++)
      if (offer_hit[i]) offer_slot = offer_slot | 6'(i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_pointer <= '1;
      credits <= CREDIT_BITS'(CAND_DEPTH);
      cand_valid <= 1'b0;
      cand_slot <= '0;
    end else begin
      if (offer) from_pointer <= found << 1;
      credits <= credits - CREDIT_BITS'(offer) + CREDIT_BITS'(cand_credit);
      cand_valid <= offer;
      cand_slot <= offer_slot;
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      head <= '0;
      done <= '0;
      returned <= '0;
      successor_valid <= '0;
    end else begin
      busy <= (busy | alloc_hit) & ~release_hit;
      head <= (head & ~offer_hit & ~alloc_hit) | (alloc_hit & {SLOTS{alloc_head}}) | promote_hit;
      done <= (done & ~alloc_hit) | finish_hit;
      returned <= (returned & ~alloc_hit) | accept_hit;
      successor_valid <= (successor_valid & ~alloc_hit) | link_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (alloc_hit[i]) begin
        engine[i] <= alloc_engine;
        cost[i] <= alloc_cost;
      end
      if (link_hit[i]) successor[i] <= link_block;
    end
  end

  // PROMOTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prom_valid <= 1'b0;
      prom_block <= '0;
    end else begin
      prom_valid <= release_valid && successor_valid[release_slot];
      prom_block <= release_valid && successor_valid[release_slot] ? successor[release_slot] : '0;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !alloc_valid || !busy[alloc_slot]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !link_valid || busy[link_slot] && !successor_valid[link_slot]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   !release_valid || busy[release_slot] && done[release_slot] && !head[release_slot]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   !promote_valid || busy[promote_slot] && !head[promote_slot]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !finish_valid || busy[finish_slot] && returned[finish_slot]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !write_valid || write_last == (beat == 2'd3));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) credits <= CREDIT_BITS'(CAND_DEPTH));

endmodule
