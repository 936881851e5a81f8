// Merge of the egress beats of one north and one south bank, placed between their pin edges.
module dru_egress_pair (
  input  logic         clk,
  input  logic         rst_n,        // for the checks only
  input  logic         chip_rst_n,   // the top's rst_n, for the checks only
  input  logic [1:0]   bank_valid,   // for the checks only
  input  logic [1:0]   bank_last,
  input  logic [1:0][511:0] bank_data,
  output logic         pair_last,
  output logic [511:0] pair_data
);

  // A bank drives every eg_* bit low while idle, so the merge needs no select.
  assign pair_last = bank_last[0] | bank_last[1];
  assign pair_data = bank_data[0] | bank_data[1];

  // CHECKS

  // As in dru_egress, the checks start four edges after the first edge that samples the top's rst_n low.
  bit [3:0] chip_reset_seen = '0;

  always_ff @(posedge clk)
    chip_reset_seen <= {chip_reset_seen[2:0], chip_reset_seen[0] || !chip_rst_n};

  for (genvar b = 0; b < 2; b++) begin : g_check
    idle_bank_low : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
      bank_valid[b] || (!bank_last[b] && bank_data[b] == '0));
  end

endmodule
