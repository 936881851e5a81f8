// Commit stage: pipeline phase and stage control, block allocation, descriptors and release grants.
module dru_commit
  import dru_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         chip_rst_n,  // the top's rst_n, for the checks only
  output logic                         read_phase,     // 1 in A cycles

  input  logic                         hdr_valid,
  input  logic [$clog2(HDR_SLOTS)-1:0] hdr_slot,
  input  logic [HDR_SLOTS-1:0]         slot_complete,
  output logic                         hdr_take,
  output logic                         take_next,

  output logic                         read_req,
  output logic                         read_again,
  output logic                         rd_move,
  output logic                         cmp_valid,
  input  logic                         cm_hit,
  input  logic                         cm_full,
  input  logic [1:0]                   cm_way,
  input  logic [5:0]                   cm_row,
  input  logic [7:0]                   cm_tail,

  input  logic                         sel_valid,
  output logic                         commit_fire,
  output logic [7:0]                   commit_block,
  output logic [$clog2(HDR_SLOTS)-1:0] commit_slot,

  input  logic                         rel_req_valid,
  input  logic [7:0]                   rel_req_block,
  output logic                         grant_valid,
  output logic [7:0]                   grant_block,
  output logic                         retire_valid,
  output logic [5:0]                   retire_row,
  output logic [1:0]                   retire_way,

  output logic [15:0]                  full_set_waits
);

  // The checks start four edges after the first edge that samples the top's
  // rst_n low, when the reset has reached every register. This block's own
  // rst_n comes through flops that can look low and then high at power-up.
  bit [3:0] chip_reset_seen = '0;

  always_ff @(posedge clk)
    chip_reset_seen <= {chip_reset_seen[2:0], chip_reset_seen[0] || !chip_rst_n};

  localparam int SLOT_BITS = $clog2(HDR_SLOTS);

  // PHASE AND STAGE CONTROL

  // Three stages hold one header each: the input register in ingress, the
  // read stage and the compare stage, where a header compares in A cycles and
  // commits in B cycles. A header enters the read stage at the end of an A
  // cycle and the compare stage at the end of a B cycle in which that stage
  // is empty or commits. A stage that cannot move holds, and so does
  // everything behind it, so no header overtakes another.
  logic rd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 1'b1;
      rd_valid   <= 1'b0;
      cmp_valid  <= 1'b0;
    end else begin
      read_phase <= ~read_phase;
      if (read_phase) begin
        rd_valid <= rd_valid | hdr_valid;
      end else begin
        rd_valid  <= rd_valid & ~rd_move;
        cmp_valid <= rd_move | (cmp_valid & ~commit_fire);
      end
    end
  end

  assign hdr_take   = read_phase & hdr_valid & ~rd_valid;
  assign read_req   = read_phase & (hdr_valid | rd_valid);
  assign read_again = rd_valid;
  assign rd_move    = ~read_phase & rd_valid & (~cmp_valid | commit_fire);

  // In a B cycle, tells ingress whether a header in its input register would
  // move on at the end of the coming A cycle.
  assign take_next = ~read_phase & (~rd_valid | ~cmp_valid | commit_fire);

  logic [SLOT_BITS-1:0] rd_slot;
  logic [SLOT_BITS-1:0] cmp_slot;

  always_ff @(posedge clk) begin
    if (hdr_take) begin
      rd_slot <= hdr_slot;
    end
    if (rd_move) begin
      cmp_slot <= rd_slot;
    end
  end

  assign commit_slot = cmp_slot;

  // FREE LIST

  logic [255:0]    free_map;
  logic [1:0]      last_bank;
  logic [3:0]      bank_free;
  logic [3:0][5:0] bank_lowest;
  logic [1:0]      pick;
  logic            next_valid;
  logic [7:0]      next_block;

  // Index of the lowest set bit of eight. The top bit of each half is implied
  // when the lower ones are clear.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index[2] = ~|bits[3:0];
    index[1] = index[2] ? ~|bits[5:4] : ~|bits[1:0];
    index[0] = index[2] ? ~(index[1] ? bits[6] : bits[4]) : ~(index[1] ? bits[2] : bits[0]);
    return index;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // Eight groups are searched side by side, and the first group with a free
  // block gives its own result.
  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_index;
    logic [2:0]      group;
    for (int g = 0; g < 8; g++) begin
      group_any[g]   = |bits[8*g +: 8];
      group_index[g] = lowest_of_eight(bits[8*g +: 8]);
    end
    group = lowest_of_eight(group_any);
    return {group, group_index[group]};
  endfunction

  // The next block is chosen in the A cycle from the map as the B cycle will
  // see it, since blocks are taken and given back only at the end of B cycles.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_free[b]   = |free_map[64*b +: 64];
      bank_lowest[b] = lowest_set(free_map[64*b +: 64]);
    end
    pick = last_bank;
    for (int k = 3; k >= 1; k--) begin
      if (bank_free[last_bank + 2'(k)]) begin
        pick = last_bank + 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (read_phase) begin
      next_valid <= |bank_free;
    end
  end

  always_ff @(posedge clk) begin
    if (read_phase) begin
      next_block <= {pick, bank_lowest[pick]};
    end
  end

  assign commit_block = next_block;

  // COMMIT

  assign commit_fire = ~read_phase & cmp_valid & ~cm_full & next_valid & sel_valid & slot_complete[cmp_slot];

  // Blocks come back at the end of g + 5, when the second egress beat has
  // left the bank.
  logic [4:0]      drain_valid;
  logic [4:0][7:0] drain_block;
  logic [255:0]    take_mask;
  logic [255:0]    give_mask;

  always_comb begin
    take_mask = '0;
    give_mask = '0;
    take_mask[next_block] = commit_fire;
    give_mask[drain_block[4]] = drain_valid[4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map  <= '1;
      last_bank <= 2'd3;
    end else begin
      free_map <= (free_map & ~take_mask) | give_mask;
      if (commit_fire) begin
        last_bank <= next_block[7:6];
      end
    end
  end

  // FLOW TAILS

  logic [255:0] is_tail;
  logic [255:0] tail_set;
  logic [255:0] tail_clear;

  always_comb begin
    tail_set   = '0;
    tail_clear = '0;
    tail_set[next_block] = commit_fire;
    tail_clear[cm_tail]  = commit_fire & cm_hit;
    if (retire_valid) begin
      tail_clear[grant_block] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_tail <= '0;
    end else begin
      is_tail <= (is_tail & ~tail_clear) | tail_set;
    end
  end

  // DESCRIPTORS

  // Written in the commit cycle, read for a release in the A cycle t = g - 2.
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] desc_rdata;               // bits [31:9] are zero
  // verilator lint_on UNUSEDSIGNAL

  dru_sram_256x32 u_desc (
    .clk   (clk),
    .ce    (read_phase ? rel_req_valid : commit_fire),
    .we    (~read_phase),
    .addr  (read_phase ? rel_req_block : next_block),
    .wdata ({23'd0, 1'b1, cm_way, cm_row}),
    .rdata (desc_rdata)
  );

  // RELEASE GRANTS

  // The tail flag is read with the descriptor in the A cycle t. A commit in
  // the B cycle between read and grant that links behind the block clears it.
  logic       fetch_valid;
  logic [7:0] fetch_block;
  logic       fetch_tail;
  logic       grant_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      grant_valid <= 1'b0;
      drain_valid <= '0;
    end else begin
      fetch_valid <= read_phase & rel_req_valid;
      grant_valid <= fetch_valid;
      drain_valid <= {drain_valid[3:0], grant_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (read_phase && rel_req_valid) begin
      fetch_block <= rel_req_block;
      fetch_tail  <= is_tail[rel_req_block];
    end
    if (fetch_valid) begin
      grant_block <= fetch_block;
      retire_row  <= desc_rdata[5:0];
      retire_way  <= desc_rdata[7:6];
      grant_tail  <= fetch_tail & ~(commit_fire & cm_hit & (cm_tail == fetch_block));
    end
    drain_block <= {drain_block[3:0], grant_block};
  end

  assign retire_valid = grant_valid & grant_tail;

  // FULL SET WAITS

  // A header counts once however many B cycles it waits, so its mark holds
  // until it commits.
  logic full_set_meet;
  logic full_set_counted;

  assign full_set_meet = ~read_phase & cmp_valid & cm_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_set_counted <= 1'b0;
    end else begin
      full_set_counted <= (full_set_counted | full_set_meet) & ~commit_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_set_waits <= '0;
    end else if (full_set_meet && !full_set_counted && full_set_waits != 16'hFFFF) begin
      full_set_waits <= full_set_waits + 16'd1;
    end
  end

  // CHECKS

  commit_in_b_cycle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !commit_fire || !read_phase);

  grant_in_a_cycle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !grant_valid || read_phase);

  grants_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !grant_valid || !$past(grant_valid));

  allocate_free_block : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !commit_fire || free_map[next_block]);

  give_back_busy_block : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !drain_valid[4] || !free_map[drain_block[4]]);

  grant_busy_block : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !grant_valid || !free_map[grant_block]);

  descriptor_written : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !fetch_valid || desc_rdata[8]);

  link_behind_tail : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !(commit_fire && cm_hit) || is_tail[cm_tail]);

  hit_not_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    read_phase || !cmp_valid || !(cm_hit && cm_full));

endmodule
