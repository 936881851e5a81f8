// Flow table: key and tail SRAMs, valid bits, and the read and compare stages with the commit bypass.
module dru_flow_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chip_rst_n,  // the top's rst_n, for the checks only
  input  logic         read_phase,

  input  logic [103:0] hdr_key,
  input  logic         hdr_take,
  input  logic         read_req,
  input  logic         read_again,     // the read stage repeats its own read
  input  logic         rd_move,
  input  logic         cmp_valid,

  input  logic         commit_fire,
  input  logic [7:0]   commit_block,
  input  logic         retire_valid,
  input  logic [5:0]   retire_set,
  input  logic [1:0]   retire_way,

  output logic         cm_hit,
  output logic         cm_full,
  output logic [1:0]   cm_way,
  output logic [5:0]   cm_set,
  output logic [7:0]   cm_tail
);

  // The checks start four edges after the first edge that samples the top's
  // rst_n low, when the reset has reached every register. This block's own
  // rst_n comes through flops that can look low and then high at power-up.
  bit [3:0] chip_reset_seen = '0;

  always_ff @(posedge clk)
    chip_reset_seen <= {chip_reset_seen[2:0], chip_reset_seen[0] || !chip_rst_n};

  // A way is the 104-bit key above the 8-bit tail block.
  typedef logic [111:0] way_t;

  // HASH CYCLE

  logic [5:0]   hash_set;
  logic [5:0]   rd_set;
  logic [103:0] rd_key;
  logic [5:0]   read_set;

  dru_flow_hash u_hash (
    .key (hdr_key),
    .set (hash_set)
  );

  assign read_set = read_again ? rd_set : hash_set;

  always_ff @(posedge clk) begin
    if (hdr_take) begin
      rd_set <= hash_set;
      rd_key <= hdr_key;
    end
  end

  // READ CYCLE

  // The compare stage keeps the rows and key of its header until the header
  // commits. It takes the next header only in a B cycle in which it is empty
  // or commits.
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] lo_rdata;                // bits [255:224] are not used
  logic [255:0] hi_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0]   cmp_set;
  logic [103:0] cmp_key;
  way_t [3:0]   cmp_rows;

  always_ff @(posedge clk) begin
    if (rd_move) begin
      cmp_set  <= rd_set;
      cmp_key  <= rd_key;
      cmp_rows <= {hi_rdata[223:0], lo_rdata[223:0]};
    end
  end

  assign cm_set = cmp_set;

  // COMMIT BYPASS

  // The row written by the last commit. Only the header ahead can write
  // between a read and the compare, so this one row corrects every stale read.
  logic       bypass_valid;
  logic [5:0] bypass_set;
  logic       bypass_hi;
  way_t [1:0] bypass_row;
  way_t [3:0] new_ways;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
    end else if (commit_fire) begin
      bypass_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_fire) begin
      bypass_set <= cmp_set;
      bypass_hi  <= cm_way[1];
      bypass_row <= cm_way[1] ? new_ways[3:2] : new_ways[1:0];
    end
  end

  // Whether the bypass row belongs to the compare stage's set is settled at
  // the end of each B cycle, when either side can change, so the compare
  // cycle starts with the select in a register. A committing header leaves
  // the stage to the read stage's header.
  logic       cmp_bypass;
  logic [5:0] kept_set;

  assign kept_set = cmp_valid ? cmp_set : rd_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_bypass <= 1'b0;
    end else if (!read_phase) begin
      cmp_bypass <= commit_fire ? cmp_set == rd_set : bypass_valid & (bypass_set == kept_set);
    end
  end

  way_t [3:0] fixed_rows;
  logic [3:0] bypass_ways;

  always_comb begin
    bypass_ways = {{2{cmp_bypass & bypass_hi}}, {2{cmp_bypass & ~bypass_hi}}};
    for (int w = 0; w < 4; w++) begin
      fixed_rows[w] = bypass_ways[w] ? bypass_row[w % 2] : cmp_rows[w];
    end
  end

  // FLOW SRAMS

  // Reads are sampled at the end of A cycles and writes at the end of B
  // cycles. A commit writes one SRAM, the whole row with its own way
  // replaced, because the macro has no write mask.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      new_ways[w] = (cm_way == 2'(w)) ? {cmp_key, commit_block} : fixed_rows[w];
    end
  end

  dru_sram_64x256 u_flow_lo (
    .clk   (clk),
    .ce    (read_phase ? read_req : commit_fire & ~cm_way[1]),
    .we    (~read_phase),
    .addr  (read_phase ? read_set : cmp_set),
    .wdata ({32'd0, new_ways[1], new_ways[0]}),
    .rdata (lo_rdata)
  );

  dru_sram_64x256 u_flow_hi (
    .clk   (clk),
    .ce    (read_phase ? read_req : commit_fire & cm_way[1]),
    .we    (~read_phase),
    .addr  (read_phase ? read_set : cmp_set),
    .wdata ({32'd0, new_ways[3], new_ways[2]}),
    .rdata (hi_rdata)
  );

  // VALID BITS

  logic [63:0][3:0] valid_map;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_map <= '0;
    end else begin
      if (commit_fire) begin
        valid_map[cmp_set][cm_way] <= 1'b1;
      end
      if (retire_valid) begin
        valid_map[retire_set][retire_way] <= 1'b0;
      end
    end
  end

  // The valid bits of the set that the compare stage will hold are read at
  // the end of each B cycle, with that cycle's commit merged in, so only the
  // grant is left for the A cycle.
  logic [3:0] commit_way_bit;
  logic [3:0] live_row;

  always_comb begin
    commit_way_bit = '0;
    commit_way_bit[cm_way] = cmp_set == rd_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_row <= '0;
    end else if (!read_phase) begin
      live_row <= commit_fire ? valid_map[rd_set] | commit_way_bit : valid_map[kept_set];
    end
  end

  // HIT, MISS AND FULL

  // Decided in every A cycle for the header in the compare stage, against
  // the valid bits after this cycle's grant. Commits fall in B cycles, when
  // no grant can change them. The key is compared with the SRAM row and the
  // bypass row side by side, and the bypass select comes after the compare.
  logic [3:0] sram_match;
  logic [1:0] bypass_match;
  logic [3:0] way_match;
  logic [3:0] live;
  logic [3:0] hit_ways;
  logic       any_hit;
  logic [1:0] hit_way;
  logic [1:0] free_way;
  logic [7:0] hit_tail;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      sram_match[w] = cmp_rows[w][111:8] == cmp_key;
    end
    for (int p = 0; p < 2; p++) begin
      bypass_match[p] = bypass_row[p][111:8] == cmp_key;
    end
    for (int w = 0; w < 4; w++) begin
      way_match[w] = bypass_ways[w] ? bypass_match[w % 2] : sram_match[w];
    end

    live = live_row;
    if (retire_valid && retire_set == cmp_set) begin
      live[retire_way] = 1'b0;
    end

    // At most one live way holds a key, so the hit vector is one-hot.
    hit_ways = way_match & live;
    any_hit  = |hit_ways;
    hit_way  = {hit_ways[3] | hit_ways[2], hit_ways[3] | hit_ways[1]};
    hit_tail = '0;
    for (int w = 0; w < 4; w++) begin
      hit_tail = hit_tail | ({8{hit_ways[w]}} & fixed_rows[w][7:0]);
    end

    free_way = !live[0] ? 2'd0 : !live[1] ? 2'd1 : !live[2] ? 2'd2 : 2'd3;
  end

  always_ff @(posedge clk) begin
    if (read_phase && cmp_valid) begin
      cm_hit  <= any_hit;
      cm_full <= ~any_hit & (&live);
      cm_way  <= any_hit ? hit_way : free_way;
      cm_tail <= hit_tail;
    end
  end

  // CHECKS

  one_live_match : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !(read_phase && cmp_valid) || (hit_ways & (hit_ways - 4'd1)) == 4'd0);

  commit_to_free_or_hit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !commit_fire || cm_hit == valid_map[cmp_set][cm_way]);

endmodule
