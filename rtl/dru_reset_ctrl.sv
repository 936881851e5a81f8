// Reset synchronizers, stretchers and distribution pipelines for both clocks.
module dru_reset_ctrl (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       test_mode,
  input  logic       rst_n,
  input  logic       ring_rst_n,

  output logic       port_rst_n,
  output logic       rst_top_n,
  output logic [3:0] rst_bank_n,
  output logic       ring_rst_top_n,
  output logic [3:0] ring_rst_bank_n
);

  // Together with the synchronizer cycle this holds reset for eight cycles.
  localparam logic [2:0] STRETCH = 3'd7;

  // CORE RESET

  logic       core_sync_n;
  logic [2:0] core_count;
  logic       core_held_n;
  logic       core_stage_n;

  dru_reset_sync u_core_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (core_sync_n)
  );

  always_ff @(posedge clk) begin
    if (!core_sync_n)
      core_count <= STRETCH;
    else if (core_count != 3'd0)
      core_count <= core_count - 3'd1;
  end

  assign core_held_n = core_sync_n && core_count == 3'd0;
  assign port_rst_n  = core_held_n;

  // Each bank gets its own first stage and adds the second at its port, so
  // the top takes two stages of its own to leave reset on the same edge.
  always_ff @(posedge clk) begin
    rst_bank_n   <= {4{core_held_n}};
    core_stage_n <= core_held_n;
    rst_top_n    <= core_stage_n;
  end

  // RING RESET

  logic       ring_sync_n;
  logic [2:0] ring_count;
  logic       ring_held_n;
  logic       ring_stage_n;

  dru_reset_sync u_ring_sync (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_sync_n)
      ring_count <= STRETCH;
    else if (ring_count != 3'd0)
      ring_count <= ring_count - 3'd1;
  end

  assign ring_held_n = ring_sync_n && ring_count == 3'd0;

  always_ff @(posedge ring_clk) begin
    ring_rst_bank_n <= {4{ring_held_n}};
    ring_stage_n    <= ring_held_n;
    ring_rst_top_n  <= ring_stage_n;
  end

endmodule
