// Flow table: key and tail SRAMs under two hashes, valid bits, and the read and compare stages with the commit bypass.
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
  input  logic [5:0]   retire_row,
  input  logic [1:0]   retire_way,

  output logic         cm_hit,
  output logic         cm_full,
  output logic [1:0]   cm_way,         // bit 1 selects the SRAM
  output logic [5:0]   cm_row,
  output logic [7:0]   cm_tail
);

  // The checks start four edges after the first edge that samples the top's
  // rst_n low, when the reset has reached every register. This block's own
  // rst_n comes through flops that can look low and then high at power-up.
  bit [3:0] chip_reset_seen = '0;

  always_ff @(posedge clk)
    chip_reset_seen <= {chip_reset_seen[2:0], chip_reset_seen[0] || !chip_rst_n};

  // A way is the 104-bit key above the 8-bit tail block. SRAM A (u_flow_lo)
  // holds ways 0 and 1 of the key's row A, SRAM B (u_flow_hi) ways 2 and 3
  // of its row B.
  typedef logic [111:0] way_t;

  localparam logic [5:0] HASH_A = 6'b000011;  // x^6 + x + 1
  localparam logic [5:0] HASH_B = 6'b100111;  // x^6 + x^5 + x^2 + x + 1

  // HASH CYCLE

  logic [5:0]   hash_row_a;
  logic [5:0]   hash_row_b;
  logic [5:0]   rd_row_a;
  logic [5:0]   rd_row_b;
  logic [103:0] rd_key;
  logic [5:0]   read_row_a;
  logic [5:0]   read_row_b;

  dru_flow_hash #(
    .GENERATOR (HASH_A)
  ) u_hash_a (
    .key (hdr_key),
    .row (hash_row_a)
  );

  dru_flow_hash #(
    .GENERATOR (HASH_B)
  ) u_hash_b (
    .key (hdr_key),
    .row (hash_row_b)
  );

  assign read_row_a = read_again ? rd_row_a : hash_row_a;
  assign read_row_b = read_again ? rd_row_b : hash_row_b;

  always_ff @(posedge clk) begin
    if (hdr_take) begin
      rd_row_a <= hash_row_a;
      rd_row_b <= hash_row_b;
      rd_key   <= hdr_key;
    end
  end

  // READ CYCLE

  // The compare stage keeps the ways and key of its header until the header
  // commits. It takes the next header only in a B cycle in which it is empty
  // or commits.
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] lo_rdata;                // bits [255:224] are not used
  logic [255:0] hi_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0]   cmp_row_a;
  logic [5:0]   cmp_row_b;
  logic [103:0] cmp_key;
  way_t [3:0]   cmp_ways;

  always_ff @(posedge clk) begin
    if (rd_move) begin
      cmp_row_a <= rd_row_a;
      cmp_row_b <= rd_row_b;
      cmp_key   <= rd_key;
      cmp_ways  <= {hi_rdata[223:0], lo_rdata[223:0]};
    end
  end

  assign cm_row = cm_way[1] ? cmp_row_b : cmp_row_a;

  // COMMIT BYPASS

  // The SRAM row written by the last commit, with its SRAM and row index.
  // Only the header ahead can write between a read and the compare, so this
  // one row corrects every stale read.
  logic       bypass_valid;
  logic       bypass_hi;
  logic [5:0] bypass_row;
  way_t [1:0] bypass_ways;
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
      bypass_hi   <= cm_way[1];
      bypass_row  <= cm_row;
      bypass_ways <= cm_way[1] ? new_ways[3:2] : new_ways[1:0];
    end
  end

  // Whether the bypass row is one of the compare stage's rows is settled
  // when a header enters the compare stage, so the compare cycle starts with
  // the selects in registers. Both sides change only at a commit, which also
  // moves the read stage's header in. The row index alone is not enough,
  // because rows of the two SRAMs with equal indices hold different keys.
  logic [1:0] cmp_bypass;                // per SRAM
  logic       same_row;

  assign same_row = cm_way[1] ? cmp_row_b == rd_row_b : cmp_row_a == rd_row_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_bypass <= '0;
    end else if (!read_phase) begin
      if (commit_fire) begin
        cmp_bypass <= {cm_way[1] & same_row, ~cm_way[1] & same_row};
      end else if (!cmp_valid) begin
        cmp_bypass[0] <= bypass_valid & ~bypass_hi & (bypass_row == rd_row_a);
        cmp_bypass[1] <= bypass_valid & bypass_hi & (bypass_row == rd_row_b);
      end
    end
  end

  way_t [3:0] fixed_ways;
  logic [3:0] use_bypass;

  always_comb begin
    use_bypass = {{2{cmp_bypass[1]}}, {2{cmp_bypass[0]}}};
    for (int w = 0; w < 4; w++) begin
      fixed_ways[w] = use_bypass[w] ? bypass_ways[w % 2] : cmp_ways[w];
    end
  end

  // FLOW SRAMS

  // Reads are sampled at the end of A cycles and writes at the end of B
  // cycles. Each SRAM is read and written at its own row. A commit writes
  // one SRAM, the whole row with its own way replaced, because the macro has
  // no write mask.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      new_ways[w] = (cm_way == 2'(w)) ? {cmp_key, commit_block} : fixed_ways[w];
    end
  end

  dru_sram_64x256 u_flow_lo (
    .clk   (clk),
    .ce    (read_phase ? read_req : commit_fire & ~cm_way[1]),
    .we    (~read_phase),
    .addr  (read_phase ? read_row_a : cmp_row_a),
    .wdata ({32'd0, new_ways[1], new_ways[0]}),
    .rdata (lo_rdata)
  );

  dru_sram_64x256 u_flow_hi (
    .clk   (clk),
    .ce    (read_phase ? read_req : commit_fire & cm_way[1]),
    .we    (~read_phase),
    .addr  (read_phase ? read_row_b : cmp_row_b),
    .wdata ({32'd0, new_ways[3], new_ways[2]}),
    .rdata (hi_rdata)
  );

  // VALID BITS

  logic [1:0][63:0][1:0] valid_map;      // SRAM, row, way in the row

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_map <= '0;
    end else begin
      if (commit_fire) begin
        valid_map[cm_way[1]][cm_row][cm_way[0]] <= 1'b1;
      end
      if (retire_valid) begin
        valid_map[retire_way[1]][retire_row][retire_way[0]] <= 1'b0;
      end
    end
  end

  // The valid bits of the compare stage's two rows are held in live_ways, so
  // only the grant is left for the A cycle. A header entering the stage takes
  // them from the map at the end of the B cycle, with that cycle's commit
  // merged in. A header that stays keeps the bits of its last A cycle, after
  // that cycle's grant, because only its own commit could change them since.
  logic [3:0] commit_way_bit;
  logic [3:0] rd_row_bits;
  logic [3:0] live_ways;
  logic [3:0] live;

  always_comb begin
    commit_way_bit = '0;
    commit_way_bit[cm_way] = same_row;
    rd_row_bits = {valid_map[1][rd_row_b], valid_map[0][rd_row_a]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_ways <= '0;
    end else if (read_phase) begin
      live_ways <= live;
    end else if (commit_fire) begin
      live_ways <= rd_row_bits | commit_way_bit;
    end else if (!cmp_valid) begin
      live_ways <= rd_row_bits;
    end
  end

  // HIT, MISS AND FULL

  // Decided in every A cycle for the header in the compare stage, against
  // the valid bits after this cycle's grant. Commits fall in B cycles, when
  // no grant can change them. The key is compared with the SRAM rows and the
  // bypass row side by side, and the bypass select comes after the compare.
  // The row choice of a miss needs only the valid bits, so it settles beside
  // the key compare.
  logic [3:0] sram_match;
  logic [1:0] bypass_match;
  logic [3:0] way_match;
  logic [1:0] retire_in_row;
  logic [3:0] hit_ways;
  logic       any_hit;
  logic [1:0] hit_way;
  logic       take_b;
  logic [1:0] free_way;
  logic [7:0] hit_tail;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      sram_match[w] = cmp_ways[w][111:8] == cmp_key;
    end
    for (int p = 0; p < 2; p++) begin
      bypass_match[p] = bypass_ways[p][111:8] == cmp_key;
    end
    for (int w = 0; w < 4; w++) begin
      way_match[w] = use_bypass[w] ? bypass_match[w % 2] : sram_match[w];
    end

    // Both rows are compared before the retired way's SRAM is known.
    retire_in_row[0] = retire_row == cmp_row_a;
    retire_in_row[1] = retire_row == cmp_row_b;
    live = live_ways;
    if (retire_valid && retire_in_row[retire_way[1]]) begin
      live[retire_way] = 1'b0;
    end

    // At most one live way holds a key, so the hit vector is one-hot.
    hit_ways = way_match & live;
    any_hit  = |hit_ways;
    hit_way  = {hit_ways[3] | hit_ways[2], hit_ways[3] | hit_ways[1]};
    hit_tail = '0;
    for (int w = 0; w < 4; w++) begin
      hit_tail = hit_tail | ({8{hit_ways[w]}} & fixed_ways[w][7:0]);
    end

    // Row B is taken only when it has fewer valid ways, which is when row A
    // is full or when row A has one valid way and row B has none.
    take_b   = (live[0] & live[1]) | ((live[0] ^ live[1]) & ~live[2] & ~live[3]);
    free_way = take_b ? {1'b1, live[2]} : {1'b0, live[0]};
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

  // Both hashes of the compare stage's key, for the checks only.
  logic [5:0] check_row_a;
  logic [5:0] check_row_b;

  dru_flow_hash #(
    .GENERATOR (HASH_A)
  ) u_check_hash_a (
    .key (cmp_key),
    .row (check_row_a)
  );

  dru_flow_hash #(
    .GENERATOR (HASH_B)
  ) u_check_hash_b (
    .key (cmp_key),
    .row (check_row_b)
  );

  one_live_match : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !(read_phase && cmp_valid) || (hit_ways & (hit_ways - 4'd1)) == 4'd0);

  commit_to_free_or_hit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !commit_fire || cm_hit == valid_map[cm_way[1]][cm_row][cm_way[0]]);

  miss_to_emptier_row : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !commit_fire || cm_hit || (cm_way[1]
      ? $countones(valid_map[1][cmp_row_b]) < $countones(valid_map[0][cmp_row_a])
      : $countones(valid_map[0][cmp_row_a]) <= $countones(valid_map[1][cmp_row_b])));

  hit_in_key_rows : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !(commit_fire && cm_hit) || cm_row == (cm_way[1] ? check_row_b : check_row_a));

  live_ways_from_map : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !cmp_valid || live_ways == {valid_map[1][cmp_row_b], valid_map[0][cmp_row_a]});

  retire_valid_way : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !retire_valid || valid_map[retire_way[1]][retire_row][retire_way[0]]);

endmodule
