// Header store of one bank: four SRAMs, staging drain, egress reads and the egress register.
module dru_bank_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         release_valid,
  input  logic [5:0]   release_slot,

  input  logic         head_valid,
  input  logic [1:0]   head_beat,
  input  logic [5:0]   head_slot,
  input  logic [255:0] head_data,
  output logic         drain,
  output logic         finish_valid,
  output logic [5:0]   finish_slot,

  output logic         eg_valid,
  output logic         eg_last,
  output logic [511:0] eg_data
);

  // The checks below wait until this block's reset has been low once: a
  // random power-up state can hold rst_n high before any reset has acted.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // EGRESS READ SEQUENCE
  logic       upper_read;       // SRAM 2 and 3 read, SRAM 0 and 1 data out
  logic       upper_capture;    // SRAM 2 and 3 data out
  logic [5:0] upper_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_read <= 1'b0;
      upper_capture <= 1'b0;
    end else begin
      upper_read <= release_valid;
      upper_capture <= upper_read;
    end
  end

  always_ff @(posedge clk) begin
    upper_slot <= release_slot;
  end

  // SRAM ACCESS
  logic [3:0]        sram_read;
  logic [3:0]        sram_write;
  logic [3:0][5:0]   sram_addr;
  logic [3:0][255:0] sram_rdata;

  assign sram_read = {upper_read, upper_read, release_valid, release_valid};

  // Egress reads win. The oldest staged beat waits while its SRAM is being read.
  assign drain = head_valid && !sram_read[head_beat];
  assign finish_valid = drain && head_beat == 2'd3;
  assign finish_slot = head_slot;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sram_write[k] = drain && head_beat == 2'(k);
      sram_addr[k] = sram_read[k] ? (k < 2 ? release_slot : upper_slot) : head_slot;
    end
  end

  dru_sram_64x256 u_sram0 (
    .clk   (clk),
    .ce    (sram_read[0] || sram_write[0]),
    .we    (sram_write[0]),
    .addr  (sram_addr[0]),
    .wdata (head_data),
    .rdata (sram_rdata[0])
  );

  dru_sram_64x256 u_sram1 (
    .clk   (clk),
    .ce    (sram_read[1] || sram_write[1]),
    .we    (sram_write[1]),
    .addr  (sram_addr[1]),
    .wdata (head_data),
    .rdata (sram_rdata[1])
  );

  dru_sram_64x256 u_sram2 (
    .clk   (clk),
    .ce    (sram_read[2] || sram_write[2]),
    .we    (sram_write[2]),
    .addr  (sram_addr[2]),
    .wdata (head_data),
    .rdata (sram_rdata[2])
  );

  dru_sram_64x256 u_sram3 (
    .clk   (clk),
    .ce    (sram_read[3] || sram_write[3]),
    .we    (sram_write[3]),
    .addr  (sram_addr[3]),
    .wdata (head_data),
    .rdata (sram_rdata[3])
  );

  // EGRESS REGISTER
  // Zero when idle, so the top merges the banks by OR. The data half is clocked only to load a beat, to clear
  // after the last one, and in reset.
  logic egress_clock;

  dru_clock_gate u_egress_gate (
    .clk     (clk),
    .en      (upper_read || upper_capture || eg_valid || !rst_n),
    .test_en (scan_en),
    .gclk    (egress_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      eg_last <= 1'b0;
    end else begin
      eg_valid <= upper_read || upper_capture;
      eg_last <= upper_capture;
    end
  end

  always_ff @(posedge egress_clock) begin
    if (!rst_n) eg_data <= '0;
    else eg_data <= ({512{upper_read}} & {sram_rdata[1], sram_rdata[0]})
                  | ({512{upper_capture}} & {sram_rdata[3], sram_rdata[2]});
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(release_valid && upper_read));

endmodule
