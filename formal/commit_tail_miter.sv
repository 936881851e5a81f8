// Commit stage against a copy of itself in which is_tail[116] toggles whenever it is neither set nor cleared.
module commit_tail_miter
  import dru_pkg::*;
(
  input logic                         clk,
  input logic                         rst_n,
  input logic                         chip_rst_n,
  input logic                         hdr_valid,
  input logic [$clog2(HDR_SLOTS)-1:0] hdr_slot,
  input logic [HDR_SLOTS-1:0]         slot_complete,
  input logic                         cm_hit,
  input logic                         cm_full,
  input logic [1:0]                   cm_way,
  input logic [5:0]                   cm_row,
  input logic [7:0]                   cm_tail,
  input logic                         sel_valid,
  input logic                         rel_req_valid,    // masked below
  input logic [7:0]                   rel_req_block
);

  localparam logic [7:0] WATCHED = 8'd116;
  localparam int OUT_BITS = 1 + 6 + 1 + 8 + $clog2(HDR_SLOTS) + 1 + 8 + 1 + 6 + 2 + 16;

  // OUTPUTS OF BOTH COPIES

  logic request_valid;

  logic [OUT_BITS-1:0] out_gold;
  logic [OUT_BITS-1:0] out_mutant;

  logic                         gold_read_phase, mutant_read_phase;
  logic                         gold_hdr_take, mutant_hdr_take;
  logic                         gold_take_next, mutant_take_next;
  logic                         gold_read_req, mutant_read_req;
  logic                         gold_read_again, mutant_read_again;
  logic                         gold_rd_move, mutant_rd_move;
  logic                         gold_cmp_valid, mutant_cmp_valid;
  logic                         gold_commit_fire, mutant_commit_fire;
  logic [7:0]                   gold_commit_block, mutant_commit_block;
  logic [$clog2(HDR_SLOTS)-1:0] gold_commit_slot, mutant_commit_slot;
  logic                         gold_grant_valid, mutant_grant_valid;
  logic [7:0]                   gold_grant_block, mutant_grant_block;
  logic                         gold_retire_valid, mutant_retire_valid;
  logic [5:0]                   gold_retire_row, mutant_retire_row;
  logic [1:0]                   gold_retire_way, mutant_retire_way;
  logic [15:0]                  gold_full_set_waits, mutant_full_set_waits;

  dru_commit u_gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .chip_rst_n     (chip_rst_n),
    .read_phase     (gold_read_phase),
    .hdr_valid      (hdr_valid),
    .hdr_slot       (hdr_slot),
    .slot_complete  (slot_complete),
    .hdr_take       (gold_hdr_take),
    .take_next      (gold_take_next),
    .read_req       (gold_read_req),
    .read_again     (gold_read_again),
    .rd_move        (gold_rd_move),
    .cmp_valid      (gold_cmp_valid),
    .cm_hit         (cm_hit),
    .cm_full        (cm_full),
    .cm_way         (cm_way),
    .cm_row         (cm_row),
    .cm_tail        (cm_tail),
    .sel_valid      (sel_valid),
    .commit_fire    (gold_commit_fire),
    .commit_block   (gold_commit_block),
    .commit_slot    (gold_commit_slot),
    .rel_req_valid  (request_valid),
    .rel_req_block  (rel_req_block),
    .grant_valid    (gold_grant_valid),
    .grant_block    (gold_grant_block),
    .retire_valid   (gold_retire_valid),
    .retire_row     (gold_retire_row),
    .retire_way     (gold_retire_way),
    .full_set_waits (gold_full_set_waits)
  );

  dru_commit_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .chip_rst_n     (chip_rst_n),
    .read_phase     (mutant_read_phase),
    .hdr_valid      (hdr_valid),
    .hdr_slot       (hdr_slot),
    .slot_complete  (slot_complete),
    .hdr_take       (mutant_hdr_take),
    .take_next      (mutant_take_next),
    .read_req       (mutant_read_req),
    .read_again     (mutant_read_again),
    .rd_move        (mutant_rd_move),
    .cmp_valid      (mutant_cmp_valid),
    .cm_hit         (cm_hit),
    .cm_full        (cm_full),
    .cm_way         (cm_way),
    .cm_row         (cm_row),
    .cm_tail        (cm_tail),
    .sel_valid      (sel_valid),
    .commit_fire    (mutant_commit_fire),
    .commit_block   (mutant_commit_block),
    .commit_slot    (mutant_commit_slot),
    .rel_req_valid  (request_valid),
    .rel_req_block  (rel_req_block),
    .grant_valid    (mutant_grant_valid),
    .grant_block    (mutant_grant_block),
    .retire_valid   (mutant_retire_valid),
    .retire_row     (mutant_retire_row),
    .retire_way     (mutant_retire_way),
    .full_set_waits (mutant_full_set_waits)
  );

  assign out_gold = {gold_read_phase, gold_hdr_take, gold_take_next, gold_read_req, gold_read_again, gold_rd_move,
                     gold_cmp_valid, gold_commit_fire, gold_commit_block, gold_commit_slot, gold_grant_valid,
                     gold_grant_block, gold_retire_valid, gold_retire_row, gold_retire_way, gold_full_set_waits};
  assign out_mutant = {mutant_read_phase, mutant_hdr_take, mutant_take_next, mutant_read_req, mutant_read_again,
                       mutant_rd_move, mutant_cmp_valid, mutant_commit_fire, mutant_commit_block,
                       mutant_commit_slot, mutant_grant_valid, mutant_grant_block, mutant_retire_valid,
                       mutant_retire_row, mutant_retire_way, mutant_full_set_waits};

  // RELEASE REQUESTS
  // A block is offered for release once per allocation (specification, Ordering and release), and the request
  // register is loaded in B cycles, so a request is seen in A cycles. Requests are masked to follow that rule for
  // the watched block, and every other block may be requested at any time.
  logic watched_live;               // allocated and not yet requested

  always_ff @(posedge clk) begin
    if (!rst_n)
      watched_live <= 1'b0;
    else if (request_valid && rel_req_block == WATCHED)
      watched_live <= 1'b0;
    else if (gold_commit_fire && gold_commit_block == WATCHED)
      watched_live <= 1'b1;
  end

  assign request_valid = rel_req_valid && gold_read_phase && (rel_req_block != WATCHED || watched_live);

  // EQUIVALENCE
  // The register equalities and the phase rule of the watched bit make the equivalence inductive.
  logic [255:0] others;
  logic         gold_watched;
  logic         mutant_watched;

  assign others = ~(256'd1 << WATCHED);
  assign gold_watched = u_gold.is_tail[WATCHED];
  assign mutant_watched = u_mutant.is_tail[WATCHED];

  always_comb begin
    outputs_equal : assert (out_gold == out_mutant);
    tails_equal : assert (((u_gold.is_tail ^ u_mutant.is_tail) & others) == '0);
    watched_phase : assert (!watched_live || (gold_read_phase ? gold_watched == mutant_watched
                                                              : gold_watched != mutant_watched));
    registers_equal : assert (u_gold.rd_valid == u_mutant.rd_valid && u_gold.rd_slot == u_mutant.rd_slot &&
                              u_gold.cmp_slot == u_mutant.cmp_slot && u_gold.free_map == u_mutant.free_map &&
                              u_gold.last_bank == u_mutant.last_bank && u_gold.next_valid == u_mutant.next_valid &&
                              u_gold.next_block == u_mutant.next_block &&
                              u_gold.drain_valid == u_mutant.drain_valid &&
                              u_gold.drain_block == u_mutant.drain_block &&
                              u_gold.fetch_valid == u_mutant.fetch_valid &&
                              u_gold.fetch_block == u_mutant.fetch_block &&
                              u_gold.fetch_tail == u_mutant.fetch_tail && u_gold.grant_tail == u_mutant.grant_tail);
  end

endmodule
