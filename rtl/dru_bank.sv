// Reorder bank partition, hardened once and placed four times by the top.
module dru_bank
  import dru_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         wr_valid,
  input  logic         wr_last,
  input  logic [5:0]   wr_slot,
  input  logic [255:0] wr_data,
  output logic         wr_credit,

  input  logic         cmd_alloc_valid,
  input  logic [5:0]   cmd_alloc_slot,
  input  logic         cmd_alloc_head,
  input  logic [3:0]   cmd_alloc_engine,
  input  logic [7:0]   cmd_alloc_cost,
  input  logic         cmd_link_valid,
  input  logic [5:0]   cmd_link_slot,
  input  logic [7:0]   cmd_link_block,
  input  logic         cmd_rel_valid,
  input  logic [5:0]   cmd_rel_slot,
  input  logic         cmd_prom_valid,
  input  logic [5:0]   cmd_prom_slot,

  output logic         cand_valid,
  output logic [5:0]   cand_slot,
  input  logic         cand_credit,
  output logic         prom_valid,
  output logic [7:0]   prom_block,
  output logic         done_valid,
  output logic [3:0]   done_engine,
  output logic [7:0]   done_cost,

  output logic         eg_valid,
  output logic         eg_last,
  output logic [511:0] eg_data,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,     // used by the top's reset synchronizers only
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after the floorplan.
  assign scan_out = '0;

  // RESET STAGE
  logic core_rst_n;
  logic ring_core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_core_rst_n <= ring_rst_n;
  end

  // COMMAND REGISTER
  logic       alloc_valid;
  logic [5:0] alloc_slot;
  logic       alloc_head;
  logic [3:0] alloc_engine;
  logic [7:0] alloc_cost;
  logic       link_valid;
  logic [5:0] link_slot;
  logic [7:0] link_block;
  logic       release_valid;
  logic [5:0] release_slot;
  logic       promote_valid;
  logic [5:0] promote_slot;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      alloc_valid <= 1'b0;
      link_valid <= 1'b0;
      release_valid <= 1'b0;
      promote_valid <= 1'b0;
    end else begin
      alloc_valid <= cmd_alloc_valid;
      link_valid <= cmd_link_valid;
      release_valid <= cmd_rel_valid;
      promote_valid <= cmd_prom_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_slot <= cmd_alloc_slot;
    alloc_head <= cmd_alloc_head;
    alloc_engine <= cmd_alloc_engine;
    alloc_cost <= cmd_alloc_cost;
    link_slot <= cmd_link_slot;
    link_block <= cmd_link_block;
    release_slot <= cmd_rel_slot;
    promote_slot <= cmd_prom_slot;
  end

  // WRITE REGISTER
  logic         write_valid;
  logic         write_last;
  logic [5:0]   write_slot;
  logic [255:0] write_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_last <= wr_last;
    write_slot <= wr_slot;
    write_data <= wr_data;
  end

  // ORDERING
  logic       write_accept;
  logic [1:0] write_beat;
  logic       finish_valid;
  logic [5:0] finish_slot;
  logic [15:0] stale_returns;

  dru_bank_order u_order (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_slot    (alloc_slot),
    .alloc_head    (alloc_head),
    .alloc_engine  (alloc_engine),
    .alloc_cost    (alloc_cost),
    .link_valid    (link_valid),
    .link_slot     (link_slot),
    .link_block    (link_block),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .promote_valid (promote_valid),
    .promote_slot  (promote_slot),
    .write_valid   (write_valid),
    .write_last    (write_last),
    .write_slot    (write_slot),
    .write_accept  (write_accept),
    .write_beat    (write_beat),
    .finish_valid  (finish_valid),
    .finish_slot   (finish_slot),
    .cand_valid    (cand_valid),
    .cand_slot     (cand_slot),
    .cand_credit   (cand_credit),
    .prom_valid    (prom_valid),
    .prom_block    (prom_block),
    .done_valid    (done_valid),
    .done_engine   (done_engine),
    .done_cost     (done_cost),
    .stale_returns (stale_returns)
  );

  // WRITE STAGING
  logic         head_valid;
  logic [1:0]   head_beat;
  logic [5:0]   head_slot;
  logic [255:0] head_data;
  logic         drain;

  dru_bank_stage u_stage (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_accept (write_accept),
    .write_beat   (write_beat),
    .write_slot   (write_slot),
    .write_data   (write_data),
    .head_valid   (head_valid),
    .head_beat    (head_beat),
    .head_slot    (head_slot),
    .head_data    (head_data),
    .drain        (drain),
    .wr_credit    (wr_credit)
  );

  // HEADER STORE
  dru_bank_store u_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .head_valid    (head_valid),
    .head_beat     (head_beat),
    .head_slot     (head_slot),
    .head_data     (head_data),
    .drain         (drain),
    .finish_valid  (finish_valid),
    .finish_slot   (finish_slot),
    .eg_valid      (eg_valid),
    .eg_last       (eg_last),
    .eg_data       (eg_data)
  );

  // RING NODE
  // The node has no configuration registers, so its configuration outputs are constant and left open.
  dru_ring_node #(
    .CFG_REGS    (0),
    .STATUS_REGS (1)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    // verilator lint_off PINCONNECTEMPTY
    .cfg            (),
    .cfg_valid      (),
    // verilator lint_on PINCONNECTEMPTY
    .status         (stale_returns)
  );

endmodule
