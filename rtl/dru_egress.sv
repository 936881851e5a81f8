// Egress merge, band pipeline and output buffer at the east port.
module dru_egress
  import dru_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              chip_rst_n,  // the top's rst_n, for the checks only
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic [3:0]        eg_valid,
  input  logic [1:0]        pair_last,   // west pair, east pair
  input  logic [1:0][511:0] pair_data,
  output logic              out_valid,
  output logic              out_last,
  output logic [511:0]      out_data,
  input  logic              out_ready,
  output logic              beat_freed
);

  // The checks start four edges after the first edge that samples the top's
  // rst_n low, when the reset has reached every register. This block's own
  // rst_n comes through flops that can look low and then high at power-up.
  bit [3:0] chip_reset_seen = '0;

  always_ff @(posedge clk)
    chip_reset_seen <= {chip_reset_seen[2:0], chip_reset_seen[0] || !chip_rst_n};

  localparam int STORE_BEATS = EGRESS_BEATS - 1;   // the head register holds one more

  // BANK MERGE

  logic         merge_valid;
  logic         merge_last;
  logic [511:0] merge_data;

  // Each pair's beats are merged beside its banks. A bank drives every eg_* bit low while idle, so the merge needs
  // no select.
  always_comb begin
    merge_valid = |eg_valid;
    merge_last = |pair_last;
    merge_data = pair_data[0] | pair_data[1];
  end

  // BAND STAGES

  logic         stage1_valid;
  logic         stage1_last;
  logic [511:0] stage1_data;
  logic         stage1_clk;
  logic         stage2_valid;
  logic         stage2_last;
  logic [511:0] stage2_data;
  logic         stage2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= merge_valid;
      stage2_valid <= stage1_valid;
    end
  end

  dru_clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (merge_valid),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_last <= merge_last;
    stage1_data <= merge_data;
  end

  dru_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (stage1_valid),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_last <= stage1_last;
    stage2_data <= stage1_data;
  end

  // BUFFER CONTROL

  logic                   head_free;
  logic                   head_load;
  logic                   store_any;
  logic                   store_write;
  logic                   store_read;
  logic [STORE_BEATS-1:0] store_valid;
  logic [STORE_BEATS-1:0] write_select;    // one-hot
  logic [STORE_BEATS-1:0] read_select;     // one-hot

  // out_ready arrives late from the east port. The store keeps a valid bit per entry instead of a count, so
  // out_ready meets no adder on its way to the registers.
  always_comb begin
    store_any = store_valid != '0;
    head_free = ~out_valid | out_ready;
    store_read = head_free & store_any;
    store_write = stage2_valid & ~(head_free & ~store_any);
    head_load = head_free & (store_any | stage2_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= '0;
      write_select <= STORE_BEATS'(1);
      read_select <= STORE_BEATS'(1);
    end else begin
      store_valid <= (store_valid & ~({STORE_BEATS{store_read}} & read_select))
                   | ({STORE_BEATS{store_write}} & write_select);
      if (store_write) begin
        write_select <= {write_select[STORE_BEATS-2:0], write_select[STORE_BEATS-1]};
      end
      if (store_read) begin
        read_select <= {read_select[STORE_BEATS-2:0], read_select[STORE_BEATS-1]};
      end
    end
  end

  // BUFFER STORE

  logic [STORE_BEATS-1:0]        read_last;
  logic [STORE_BEATS-1:0][511:0] read_data;     // the selected entry, the others zero

  for (genvar i = 0; i < STORE_BEATS; i++) begin : g_store
    logic         entry_clk;
    logic         entry_last;
    logic [511:0] entry_data;

    dru_clock_gate u_gate (
      .clk     (clk),
      .en      (store_write & write_select[i]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_last <= stage2_last;
      entry_data <= stage2_data;
    end

    assign read_last[i] = store_any & read_select[i] & entry_last;
    assign read_data[i] = {512{store_any & read_select[i]}} & entry_data;
  end

  // BUFFER HEAD

  logic         head_next_last;
  logic [511:0] head_next_data;
  logic         head_clk;

  // The store is older than the band, so it feeds the head whenever it holds a beat.
  always_comb begin
    head_next_last = ~store_any & stage2_last;
    head_next_data = {512{~store_any}} & stage2_data;
    for (int i = 0; i < STORE_BEATS; i++) begin
      head_next_last = head_next_last | read_last[i];
      head_next_data = head_next_data | read_data[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= store_any | stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (head_load) begin
      out_last <= head_next_last;
    end
  end

  dru_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= head_next_data;
  end

  // FREED PLACES

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_freed <= 1'b0;
    end else begin
      beat_freed <= out_valid & out_ready;
    end
  end

  // CHECKS

  one_bank_drives : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    (eg_valid & (eg_valid - 4'd1)) == '0);

  store_within_depth : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !store_write || (store_valid & write_select) == '0);

endmodule
