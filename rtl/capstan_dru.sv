// Top of the dispatch and reorder unit: front pipeline, return and release paths, and four reorder banks.
module capstan_dru
  import dru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   in_last,
  input  logic [511:0]           in_data,
  input  logic [103:0]           in_key,
  input  logic [2:0]             in_class,
  input  logic [10:0]            in_length,

  output logic                   disp_open,
  output logic                   disp_valid,
  output logic                   disp_last,
  output logic [3:0]             disp_engine,
  output logic [7:0]             disp_block,
  output logic [511:0]           disp_data,
  input  logic [15:0]            disp_credit,

  input  logic                   ret0_valid,
  output logic                   ret0_ready,
  input  logic                   ret0_last,
  input  logic [7:0]             ret0_block,
  input  logic [255:0]           ret0_data,
  input  logic                   ret1_valid,
  output logic                   ret1_ready,
  input  logic                   ret1_last,
  input  logic [7:0]             ret1_block,
  input  logic [255:0]           ret1_data,
  input  logic                   ret2_valid,
  output logic                   ret2_ready,
  input  logic                   ret2_last,
  input  logic [7:0]             ret2_block,
  input  logic [255:0]           ret2_data,
  input  logic                   ret3_valid,
  output logic                   ret3_ready,
  input  logic                   ret3_last,
  input  logic [7:0]             ret3_block,
  input  logic [255:0]           ret3_data,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_last,
  output logic [511:0]           out_data,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  input  logic                   scan_en,
  input  logic                   test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS

  logic       port_rst_n;
  logic       rst_top_n;
  logic [3:0] rst_bank_n;
  logic       ring_rst_top_n;
  logic [3:0] ring_rst_bank_n;

  dru_reset_ctrl u_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .port_rst_n      (port_rst_n),
    .rst_top_n       (rst_top_n),
    .rst_bank_n      (rst_bank_n),
    .ring_rst_top_n  (ring_rst_top_n),
    .ring_rst_bank_n (ring_rst_bank_n)
  );

  // CONFIGURATION RING

  // Register 0 is ENGINE_ENABLE at 0x00, registers 1 to 8 are CLASS_COST[0]
  // to CLASS_COST[7] at 0x08 to 0x0F.
  localparam logic [8:0][7:0] TOP_CFG_ADDR = {
    8'h0F, 8'h0E, 8'h0D, 8'h0C, 8'h0B, 8'h0A, 8'h09, 8'h08, 8'h00
  };
  localparam logic [8:0][15:0] TOP_CFG_RESET = {{8{16'h4020}}, 16'hFFFF};

  logic [4:0]       ring_valid;            // into the top node and each bank
  logic [4:0][15:0] ring_data;
  logic [8:0][15:0] cfg;
  logic             cfg_valid;
  logic [15:0]      dropped_beats;
  logic [15:0]      full_set_waits;

  dru_ring_node #(
    .CFG_REGS    (9),
    .STATUS_REGS (2),
    .CFG_ADDR    (TOP_CFG_ADDR),
    .CFG_RESET   (TOP_CFG_RESET),
    .STATUS_BASE (8'h10),
    .REVISION    (16'h0121)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_top_n),
    .clk            (clk),
    .rst_n          (rst_top_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .status         ({full_set_waits, dropped_beats})
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_data  = ring_data[4];

  // INGRESS

  logic         read_phase;
  logic         hdr_load;
  logic         hdr_valid;
  logic [103:0] hdr_key;
  logic [$clog2(HDR_SLOTS)-1:0] hdr_slot;
  logic         hdr_take;
  logic         take_next;
  logic [HDR_SLOTS-1:0] slot_complete;
  logic [2*HDR_SLOTS-1:0] store_pick;
  logic [511:0] store_data;
  logic         slot_release;

  dru_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .chip_rst_n    (rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_last       (in_last),
    .in_data       (in_data),
    .in_key        (in_key),
    .hdr_load      (hdr_load),
    .hdr_valid     (hdr_valid),
    .hdr_key       (hdr_key),
    .hdr_slot      (hdr_slot),
    .hdr_take      (hdr_take),
    .take_next     (take_next),
    .slot_complete (slot_complete),
    .read_pick     (store_pick),
    .read_data     (store_data),
    .slot_release  (slot_release),
    .dropped_beats (dropped_beats)
  );

  // FLOW TABLE AND COST

  logic       read_req;
  logic       read_again;
  logic       rd_move;
  logic       cmp_valid;
  logic       cm_hit;
  logic       cm_full;
  logic [1:0] cm_way;
  logic [5:0] cm_row;
  logic [7:0] cm_tail;
  logic [7:0] cm_cost;
  logic       commit_fire;
  logic [7:0] commit_block;
  logic [$clog2(HDR_SLOTS)-1:0] commit_slot;
  logic       retire_valid;
  logic [5:0] retire_row;
  logic [1:0] retire_way;

  dru_flow_table u_flow_table (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .chip_rst_n   (rst_n),
    .read_phase   (read_phase),
    .hdr_key      (hdr_key),
    .hdr_take     (hdr_take),
    .read_req     (read_req),
    .read_again   (read_again),
    .rd_move      (rd_move),
    .cmp_valid    (cmp_valid),
    .commit_fire  (commit_fire),
    .commit_block (commit_block),
    .retire_valid (retire_valid),
    .retire_row   (retire_row),
    .retire_way   (retire_way),
    .cm_hit       (cm_hit),
    .cm_full      (cm_full),
    .cm_way       (cm_way),
    .cm_row       (cm_row),
    .cm_tail      (cm_tail)
  );

  dru_cost u_cost (
    .clk        (clk),
    .class_cost (cfg[8:1]),
    .in_class   (in_class),
    .in_length  (in_length),
    .hdr_load   (hdr_load),
    .hdr_take   (hdr_take),
    .rd_move    (rd_move),
    .cm_cost    (cm_cost)
  );

  // ENGINE SELECT

  logic            sel_valid;
  logic [3:0]      sel_engine;
  logic [3:0]      done_valid;
  logic [3:0][3:0] done_engine;
  logic [3:0][7:0] done_cost;

  dru_engine_select u_select (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .chip_rst_n    (rst_n),
    .read_phase    (read_phase),
    .engine_enable (cfg[0]),
    .disp_credit   (disp_credit),
    .done_valid    (done_valid),
    .done_engine   (done_engine),
    .done_cost     (done_cost),
    .sel_valid     (sel_valid),
    .sel_engine    (sel_engine),
    .commit_valid  (commit_fire),
    .commit_cost   (cm_cost)
  );

  // COMMIT

  logic       rel_req_valid;
  logic [7:0] rel_req_block;
  logic       grant_valid;
  logic [7:0] grant_block;
  logic       link_valid;
  logic [7:0] link_tail;

  dru_commit u_commit (
    .clk            (clk),
    .rst_n          (rst_top_n),
    .chip_rst_n     (rst_n),
    .read_phase     (read_phase),
    .hdr_valid      (hdr_valid),
    .hdr_slot       (hdr_slot),
    .slot_complete  (slot_complete),
    .hdr_take       (hdr_take),
    .take_next      (take_next),
    .read_req       (read_req),
    .read_again     (read_again),
    .rd_move        (rd_move),
    .cmp_valid      (cmp_valid),
    .cm_hit         (cm_hit),
    .cm_full        (cm_full),
    .cm_way         (cm_way),
    .cm_row         (cm_row),
    .cm_tail        (cm_tail),
    .sel_valid      (sel_valid),
    .commit_fire    (commit_fire),
    .commit_block   (commit_block),
    .commit_slot    (commit_slot),
    .rel_req_valid  (rel_req_valid),
    .rel_req_block  (rel_req_block),
    .grant_valid    (grant_valid),
    .grant_block    (grant_block),
    .retire_valid   (retire_valid),
    .retire_row     (retire_row),
    .retire_way     (retire_way),
    .full_set_waits (full_set_waits)
  );

  assign link_valid = commit_fire & cm_hit;
  assign link_tail  = cm_tail;

  // DISPATCH

  dru_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .chip_rst_n   (rst_n),
    .port_rst_n   (port_rst_n),
    .scan_en      (scan_en),
    .read_phase   (read_phase),
    .cfg_valid    (cfg_valid),
    .commit_fire  (commit_fire),
    .commit_block (commit_block),
    .commit_slot  (commit_slot),
    .sel_engine   (sel_engine),
    .read_pick    (store_pick),
    .read_data    (store_data),
    .slot_release (slot_release),
    .disp_open    (disp_open),
    .disp_valid   (disp_valid),
    .disp_last    (disp_last),
    .disp_engine  (disp_engine),
    .disp_block   (disp_block),
    .disp_data    (disp_data)
  );

  // BANK COMMANDS

  logic [3:0]      cmd_alloc_valid;
  logic [3:0][5:0] cmd_alloc_slot;
  logic [3:0]      cmd_alloc_head;
  logic [3:0][3:0] cmd_alloc_engine;
  logic [3:0][7:0] cmd_alloc_cost;
  logic [3:0]      cmd_link_valid;
  logic [3:0][5:0] cmd_link_slot;
  logic [3:0][7:0] cmd_link_block;
  logic [3:0]      cmd_rel_valid;
  logic [3:0][5:0] cmd_rel_slot;
  logic [3:0]      cmd_prom_valid;
  logic [3:0][5:0] cmd_prom_slot;
  logic [3:0]      prom_valid;
  logic [3:0][7:0] prom_block;

  dru_cmd_pipe u_cmd_pipe (
    .clk              (clk),
    .rst_n            (rst_top_n),
    .chip_rst_n       (rst_n),
    .alloc_valid      (commit_fire),
    .alloc_block      (commit_block),
    .alloc_head       (~cm_hit),
    .alloc_engine     (sel_engine),
    .alloc_cost       (cm_cost),
    .link_valid       (link_valid),
    .link_tail        (link_tail),
    .link_block       (commit_block),
    .grant_valid      (grant_valid),
    .grant_block      (grant_block),
    .prom_valid       (prom_valid),
    .prom_block       (prom_block),
    .cmd_alloc_valid  (cmd_alloc_valid),
    .cmd_alloc_slot   (cmd_alloc_slot),
    .cmd_alloc_head   (cmd_alloc_head),
    .cmd_alloc_engine (cmd_alloc_engine),
    .cmd_alloc_cost   (cmd_alloc_cost),
    .cmd_link_valid   (cmd_link_valid),
    .cmd_link_slot    (cmd_link_slot),
    .cmd_link_block   (cmd_link_block),
    .cmd_rel_valid    (cmd_rel_valid),
    .cmd_rel_slot     (cmd_rel_slot),
    .cmd_prom_valid   (cmd_prom_valid),
    .cmd_prom_slot    (cmd_prom_slot)
  );

  // RETURNS

  logic [3:0]        wr_valid;
  logic [3:0]        wr_last;
  logic [3:0][5:0]   wr_slot;
  logic [3:0][255:0] wr_data;
  logic [3:0]        wr_credit;

  dru_return_xbar u_xbar (
    .clk        (clk),
    .rst_n      (rst_top_n),
    .chip_rst_n (rst_n),
    .port_rst_n (port_rst_n),
    .ret_valid  ({ret3_valid, ret2_valid, ret1_valid, ret0_valid}),
    .ret_ready  ({ret3_ready, ret2_ready, ret1_ready, ret0_ready}),
    .ret_last   ({ret3_last, ret2_last, ret1_last, ret0_last}),
    .ret_block  ({ret3_block, ret2_block, ret1_block, ret0_block}),
    .ret_data   ({ret3_data, ret2_data, ret1_data, ret0_data}),
    .wr_valid   (wr_valid),
    .wr_last    (wr_last),
    .wr_slot    (wr_slot),
    .wr_data    (wr_data),
    .wr_credit  (wr_credit)
  );

  // RELEASE AND EGRESS

  logic [3:0]        cand_valid;
  logic [3:0][5:0]   cand_slot;
  logic [3:0]        cand_credit;
  logic [3:0]        eg_valid;
  logic [3:0]        eg_last;
  logic [3:0][511:0] eg_data;
  logic [1:0]        pair_last;
  logic [1:0][511:0] pair_data;
  logic              beat_freed;

  dru_release_arb u_release (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .chip_rst_n    (rst_n),
    .read_phase    (read_phase),
    .cand_valid    (cand_valid),
    .cand_slot     (cand_slot),
    .cand_credit   (cand_credit),
    .rel_req_valid (rel_req_valid),
    .rel_req_block (rel_req_block),
    .beat_freed    (beat_freed)
  );

  // Each pair of banks on one side merges its beats before they cross the band.
  dru_egress_pair u_egress_west (
    .clk        (clk),
    .rst_n      (rst_top_n),
    .chip_rst_n (rst_n),
    .bank_valid ({eg_valid[2], eg_valid[0]}),
    .bank_last  ({eg_last[2], eg_last[0]}),
    .bank_data  ({eg_data[2], eg_data[0]}),
    .pair_last  (pair_last[0]),
    .pair_data  (pair_data[0])
  );

  dru_egress_pair u_egress_east (
    .clk        (clk),
    .rst_n      (rst_top_n),
    .chip_rst_n (rst_n),
    .bank_valid ({eg_valid[3], eg_valid[1]}),
    .bank_last  ({eg_last[3], eg_last[1]}),
    .bank_data  ({eg_data[3], eg_data[1]}),
    .pair_last  (pair_last[1]),
    .pair_data  (pair_data[1])
  );

  dru_egress u_egress (
    .clk        (clk),
    .rst_n      (rst_top_n),
    .chip_rst_n (rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .eg_valid   (eg_valid),
    .pair_last  (pair_last),
    .pair_data  (pair_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .beat_freed (beat_freed)
  );

  // REORDER BANKS

  dru_bank u_bank0 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_bank_n[0]),
    .ring_rst_n       (ring_rst_bank_n[0]),
    .wr_valid         (wr_valid[0]),
    .wr_last          (wr_last[0]),
    .wr_slot          (wr_slot[0]),
    .wr_data          (wr_data[0]),
    .wr_credit        (wr_credit[0]),
    .cmd_alloc_valid  (cmd_alloc_valid[0]),
    .cmd_alloc_slot   (cmd_alloc_slot[0]),
    .cmd_alloc_head   (cmd_alloc_head[0]),
    .cmd_alloc_engine (cmd_alloc_engine[0]),
    .cmd_alloc_cost   (cmd_alloc_cost[0]),
    .cmd_link_valid   (cmd_link_valid[0]),
    .cmd_link_slot    (cmd_link_slot[0]),
    .cmd_link_block   (cmd_link_block[0]),
    .cmd_rel_valid    (cmd_rel_valid[0]),
    .cmd_rel_slot     (cmd_rel_slot[0]),
    .cmd_prom_valid   (cmd_prom_valid[0]),
    .cmd_prom_slot    (cmd_prom_slot[0]),
    .cand_valid       (cand_valid[0]),
    .cand_slot        (cand_slot[0]),
    .cand_credit      (cand_credit[0]),
    .prom_valid       (prom_valid[0]),
    .prom_block       (prom_block[0]),
    .done_valid       (done_valid[0]),
    .done_engine      (done_engine[0]),
    .done_cost        (done_cost[0]),
    .eg_valid         (eg_valid[0]),
    .eg_last          (eg_last[0]),
    .eg_data          (eg_data[0]),
    .ring_in_valid    (ring_valid[0]),
    .ring_in_data     (ring_data[0]),
    .ring_out_valid   (ring_valid[1]),
    .ring_out_data    (ring_data[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[26:21]),
    .scan_out         (scan_out[26:21])
  );

  dru_bank u_bank1 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_bank_n[1]),
    .ring_rst_n       (ring_rst_bank_n[1]),
    .wr_valid         (wr_valid[1]),
    .wr_last          (wr_last[1]),
    .wr_slot          (wr_slot[1]),
    .wr_data          (wr_data[1]),
    .wr_credit        (wr_credit[1]),
    .cmd_alloc_valid  (cmd_alloc_valid[1]),
    .cmd_alloc_slot   (cmd_alloc_slot[1]),
    .cmd_alloc_head   (cmd_alloc_head[1]),
    .cmd_alloc_engine (cmd_alloc_engine[1]),
    .cmd_alloc_cost   (cmd_alloc_cost[1]),
    .cmd_link_valid   (cmd_link_valid[1]),
    .cmd_link_slot    (cmd_link_slot[1]),
    .cmd_link_block   (cmd_link_block[1]),
    .cmd_rel_valid    (cmd_rel_valid[1]),
    .cmd_rel_slot     (cmd_rel_slot[1]),
    .cmd_prom_valid   (cmd_prom_valid[1]),
    .cmd_prom_slot    (cmd_prom_slot[1]),
    .cand_valid       (cand_valid[1]),
    .cand_slot        (cand_slot[1]),
    .cand_credit      (cand_credit[1]),
    .prom_valid       (prom_valid[1]),
    .prom_block       (prom_block[1]),
    .done_valid       (done_valid[1]),
    .done_engine      (done_engine[1]),
    .done_cost        (done_cost[1]),
    .eg_valid         (eg_valid[1]),
    .eg_last          (eg_last[1]),
    .eg_data          (eg_data[1]),
    .ring_in_valid    (ring_valid[1]),
    .ring_in_data     (ring_data[1]),
    .ring_out_valid   (ring_valid[2]),
    .ring_out_data    (ring_data[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[32:27]),
    .scan_out         (scan_out[32:27])
  );

  dru_bank u_bank2 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_bank_n[2]),
    .ring_rst_n       (ring_rst_bank_n[2]),
    .wr_valid         (wr_valid[2]),
    .wr_last          (wr_last[2]),
    .wr_slot          (wr_slot[2]),
    .wr_data          (wr_data[2]),
    .wr_credit        (wr_credit[2]),
    .cmd_alloc_valid  (cmd_alloc_valid[2]),
    .cmd_alloc_slot   (cmd_alloc_slot[2]),
    .cmd_alloc_head   (cmd_alloc_head[2]),
    .cmd_alloc_engine (cmd_alloc_engine[2]),
    .cmd_alloc_cost   (cmd_alloc_cost[2]),
    .cmd_link_valid   (cmd_link_valid[2]),
    .cmd_link_slot    (cmd_link_slot[2]),
    .cmd_link_block   (cmd_link_block[2]),
    .cmd_rel_valid    (cmd_rel_valid[2]),
    .cmd_rel_slot     (cmd_rel_slot[2]),
    .cmd_prom_valid   (cmd_prom_valid[2]),
    .cmd_prom_slot    (cmd_prom_slot[2]),
    .cand_valid       (cand_valid[2]),
    .cand_slot        (cand_slot[2]),
    .cand_credit      (cand_credit[2]),
    .prom_valid       (prom_valid[2]),
    .prom_block       (prom_block[2]),
    .done_valid       (done_valid[2]),
    .done_engine      (done_engine[2]),
    .done_cost        (done_cost[2]),
    .eg_valid         (eg_valid[2]),
    .eg_last          (eg_last[2]),
    .eg_data          (eg_data[2]),
    .ring_in_valid    (ring_valid[2]),
    .ring_in_data     (ring_data[2]),
    .ring_out_valid   (ring_valid[3]),
    .ring_out_data    (ring_data[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[38:33]),
    .scan_out         (scan_out[38:33])
  );

  dru_bank u_bank3 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_bank_n[3]),
    .ring_rst_n       (ring_rst_bank_n[3]),
    .wr_valid         (wr_valid[3]),
    .wr_last          (wr_last[3]),
    .wr_slot          (wr_slot[3]),
    .wr_data          (wr_data[3]),
    .wr_credit        (wr_credit[3]),
    .cmd_alloc_valid  (cmd_alloc_valid[3]),
    .cmd_alloc_slot   (cmd_alloc_slot[3]),
    .cmd_alloc_head   (cmd_alloc_head[3]),
    .cmd_alloc_engine (cmd_alloc_engine[3]),
    .cmd_alloc_cost   (cmd_alloc_cost[3]),
    .cmd_link_valid   (cmd_link_valid[3]),
    .cmd_link_slot    (cmd_link_slot[3]),
    .cmd_link_block   (cmd_link_block[3]),
    .cmd_rel_valid    (cmd_rel_valid[3]),
    .cmd_rel_slot     (cmd_rel_slot[3]),
    .cmd_prom_valid   (cmd_prom_valid[3]),
    .cmd_prom_slot    (cmd_prom_slot[3]),
    .cand_valid       (cand_valid[3]),
    .cand_slot        (cand_slot[3]),
    .cand_credit      (cand_credit[3]),
    .prom_valid       (prom_valid[3]),
    .prom_block       (prom_block[3]),
    .done_valid       (done_valid[3]),
    .done_engine      (done_engine[3]),
    .done_cost        (done_cost[3]),
    .eg_valid         (eg_valid[3]),
    .eg_last          (eg_last[3]),
    .eg_data          (eg_data[3]),
    .ring_in_valid    (ring_valid[3]),
    .ring_in_data     (ring_data[3]),
    .ring_out_valid   (ring_valid[4]),
    .ring_out_data    (ring_data[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[44:39]),
    .scan_out         (scan_out[44:39])
  );

  // SCAN

  // The top's own chains 0 to 12 are stitched after placement.
  assign scan_out[20:0] = '0;

endmodule
