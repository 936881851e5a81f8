// Two-flop reset synchronizer with test override.
module dru_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // Assertion and release both pass the two stages, so the output only
  // changes on a clock edge.
  always_ff @(posedge clk) begin
    first_stage  <= rst_in_n;
    second_stage <= first_stage;
  end

  // The override sits behind the flops to keep shifted scan data off the reset.
  assign rst_out_n = second_stage | test_mode;

endmodule
