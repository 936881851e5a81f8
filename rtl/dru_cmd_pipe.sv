// Command registers from the commit stage and between banks, one set beside each bank.
module dru_cmd_pipe
  import dru_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            chip_rst_n,  // the top's rst_n, for the checks only
  input  logic            alloc_valid,
  input  logic [7:0]      alloc_block,
  input  logic            alloc_head,
  input  logic [3:0]      alloc_engine,
  input  logic [7:0]      alloc_cost,
  input  logic            link_valid,
  input  logic [7:0]      link_tail,
  input  logic [7:0]      link_block,
  input  logic            grant_valid,
  input  logic [7:0]      grant_block,
  input  logic [3:0]      prom_valid,
  input  logic [3:0][7:0] prom_block,
  output logic [3:0]      cmd_alloc_valid,
  output logic [3:0][5:0] cmd_alloc_slot,
  output logic [3:0]      cmd_alloc_head,
  output logic [3:0][3:0] cmd_alloc_engine,
  output logic [3:0][7:0] cmd_alloc_cost,
  output logic [3:0]      cmd_link_valid,
  output logic [3:0][5:0] cmd_link_slot,
  output logic [3:0][7:0] cmd_link_block,
  output logic [3:0]      cmd_rel_valid,
  output logic [3:0][5:0] cmd_rel_slot,
  output logic [3:0]      cmd_prom_valid,
  output logic [3:0][5:0] cmd_prom_slot
);

  // COMMIT AND GRANT COMMANDS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_alloc_valid <= '0;
      cmd_link_valid <= '0;
      cmd_rel_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        cmd_alloc_valid[b] <= alloc_valid & (alloc_block[7:6] == 2'(b));
        cmd_link_valid[b] <= link_valid & (link_tail[7:6] == 2'(b));
        cmd_rel_valid[b] <= grant_valid & (grant_block[7:6] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      cmd_alloc_slot[b] <= alloc_block[5:0];
      cmd_alloc_head[b] <= alloc_head;
      cmd_alloc_engine[b] <= alloc_engine;
      cmd_alloc_cost[b] <= alloc_cost;
      cmd_link_slot[b] <= link_tail[5:0];
      cmd_link_block[b] <= link_block;
      cmd_rel_slot[b] <= grant_block[5:0];
    end
  end

  // PROMOTIONS

  logic [3:0]      arrived_valid;        // beside the releasing bank
  logic [3:0][7:0] arrived_block;
  logic [3:0]      prom_target;
  logic [5:0]      prom_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid <= '0;
    end else begin
      arrived_valid <= prom_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_block <= prom_block;
  end

  // Releases are granted two cycles apart at least, so at most one promotion arrives in a cycle and the
  // four destination registers can take the same slot.
  always_comb begin
    prom_target = '0;
    prom_slot = '0;
    for (int s = 0; s < 4; s++) begin
      for (int d = 0; d < 4; d++) begin
        prom_target[d] = prom_target[d] | (arrived_valid[s] & (arrived_block[s][7:6] == 2'(d)));
      end
      prom_slot = prom_slot | ({6{arrived_valid[s]}} & arrived_block[s][5:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_prom_valid <= '0;
    end else begin
      cmd_prom_valid <= prom_target;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      cmd_prom_slot[d] <= prom_slot;
    end
  end

  // CHECKS
  // The checks start four edges after the first edge that samples the top's
  // rst_n low, when the reset has reached every register. This block's own
  // rst_n comes through flops that can look low and then high at power-up.
  bit [3:0] chip_reset_seen = '0;

  always_ff @(posedge clk)
    chip_reset_seen <= {chip_reset_seen[2:0], chip_reset_seen[0] || !chip_rst_n};

  one_promotion : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    (prom_valid & (prom_valid - 4'd1)) == '0);

  promotions_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    $past(prom_valid) == '0 || prom_valid == '0);

endmodule
