// Predicted cost of a header, carried beside it from the input register to the compare stage.
module dru_cost (
  input  logic             clk,
  input  logic [7:0][15:0] class_cost,   // [7:0] base, [15:8] slope
  input  logic [2:0]       in_class,
  input  logic [10:0]      in_length,
  input  logic             hdr_load,
  input  logic             hdr_take,
  input  logic             rd_move,
  output logic [7:0]       cm_cost
);

  // INPUT REGISTER

  // The class selects its base and slope on the way in from the port, as an
  // AND-OR of the eight registers, which keeps the select out of the multiply
  // cycle. A header uses the configuration of the cycle of its first beat.
  logic [7:0]  in_base;
  logic [7:0]  in_slope;
  logic [7:0]  hdr_base;
  logic [7:0]  hdr_slope;
  logic [10:0] hdr_length;

  always_comb begin
    in_base  = '0;
    in_slope = '0;
    for (int c = 0; c < 8; c++) begin
      in_base  = in_base | ({8{in_class == 3'(c)}} & class_cost[c][7:0]);
      in_slope = in_slope | ({8{in_class == 3'(c)}} & class_cost[c][15:8]);
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_load) begin
      hdr_base   <= in_base;
      hdr_slope  <= in_slope;
      hdr_length <= in_length;
    end
  end

  // HASH CYCLE

  // The product is formed as two partial products over the upper five and
  // lower six length bits, which the read cycle adds. A whole 8 by 11
  // multiply does not fit the cycle at the slow corner.
  logic [7:0]  rd_base;
  logic [12:0] rd_upper;                 // slope * length[10:6]
  logic [13:0] rd_lower;                 // slope * length[5:0]

  always_ff @(posedge clk) begin
    if (hdr_take) begin
      rd_base  <= hdr_base;
      rd_upper <= hdr_slope * hdr_length[10:6];
      rd_lower <= hdr_slope * hdr_length[5:0];
    end
  end

  // READ CYCLE

  // verilator lint_off UNUSEDSIGNAL
  logic [18:0] product;                  // bits [7:0] are shifted out
  // verilator lint_on UNUSEDSIGNAL
  logic [11:0] sum;

  assign product = {rd_upper, 6'd0} + {5'd0, rd_lower};
  assign sum     = {4'd0, rd_base} + {1'b0, product[18:8]};

  always_ff @(posedge clk) begin
    if (rd_move) begin
      cm_cost <= (sum[11:8] != 4'd0) ? 8'hFF : sum[7:0];
    end
  end

endmodule
