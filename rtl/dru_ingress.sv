// West ingress port, header store and the input register of the hash stage.
module dru_ingress
  import dru_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         chip_rst_n,  // the top's rst_n, for the checks only
  input  logic                         port_rst_n,
  input  logic                         scan_en,
  input  logic                         cfg_valid,

  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic                         in_last,
  input  logic [511:0]                 in_data,
  input  logic [103:0]                 in_key,

  output logic                         hdr_load,      // first beat taken into the input register
  output logic                         hdr_valid,
  output logic [103:0]                 hdr_key,
  output logic [$clog2(HDR_SLOTS)-1:0] hdr_slot,
  input  logic                         hdr_take,
  input  logic                         take_next,     // a held header moves on at the end of the next cycle
  output logic [HDR_SLOTS-1:0]         slot_complete, // second beat stored

  input  logic [2*HDR_SLOTS-1:0]       read_pick,     // one-hot, bit 2s + h is half h of slot s
  output logic [511:0]                 read_data,
  input  logic                         slot_release,

  output logic [15:0]                  dropped_beats
);

  // The checks start four edges after the first edge that samples the top's
  // rst_n low, when the reset has reached every register. This block's own
  // rst_n comes through flops that can look low and then high at power-up.
  bit [3:0] chip_reset_seen = '0;

  always_ff @(posedge clk)
    chip_reset_seen <= {chip_reset_seen[2:0], chip_reset_seen[0] || !chip_rst_n};

  localparam int SLOT_BITS  = $clog2(HDR_SLOTS);
  localparam int COUNT_BITS = $clog2(HDR_SLOTS + 1);

  // BEAT FRAMING

  logic                  expect_second;
  logic [SLOT_BITS-1:0]  write_slot;
  logic [COUNT_BITS-1:0] used_slots;     // from first beat to second dispatch read
  logic [COUNT_BITS-1:0] used_kept;      // less a slot freed in this cycle
  logic                  take;
  logic                  take_first;
  logic                  take_second;
  logic                  take_stray;

  assign take        = in_valid & in_ready;
  assign take_first  = take & ~expect_second & ~in_last;
  assign take_second = take & expect_second;
  assign take_stray  = take & ~expect_second & in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_second <= 1'b0;
      write_slot    <= '0;
      used_slots    <= '0;
      slot_complete <= '0;
    end else begin
      if (take_first) begin
        expect_second <= 1'b1;
      end
      if (take_second) begin
        expect_second <= 1'b0;
        write_slot    <= (write_slot == SLOT_BITS'(HDR_SLOTS - 1)) ? '0 : write_slot + 1'b1;
      end
      used_slots <= take_first ? used_kept + 1'b1 : used_kept;
      for (int s = 0; s < HDR_SLOTS; s++) begin
        if (write_slot == SLOT_BITS'(s)) begin
          if (take_first) begin
            slot_complete[s] <= 1'b0;
          end
          if (take_second) begin
            slot_complete[s] <= 1'b1;
          end
        end
      end
    end
  end

  // READY

  // The ready register looks one cycle ahead. A second beat always has its
  // slot. A first beat needs a free slot and an input register that is empty
  // or hands its header to the read stage in that cycle. in_valid and in_last
  // come late from the west port, so both outcomes are formed from registers
  // and the port bits only choose.
  logic                  room_next;
  logic                  ready_idle;
  logic                  ready_taken;

  always_comb begin
    used_kept   = used_slots - COUNT_BITS'(slot_release);
    room_next   = (used_kept < COUNT_BITS'(HDR_SLOTS)) & ~(hdr_valid & ~hdr_take & ~take_next);
    ready_idle  = cfg_valid & (expect_second | room_next);
    ready_taken = cfg_valid & (room_next | (~expect_second & ~in_last));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= take ? ready_taken : ready_idle;
    end
  end

  // HASH STAGE INPUT REGISTER

  logic input_clk;

  assign hdr_load = take_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= take_first | (hdr_valid & ~hdr_take);
    end
  end

  dru_clock_gate u_input_gate (
    .clk     (clk),
    .en      (take_first),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    hdr_key  <= in_key;
    hdr_slot <= write_slot;
  end

  // HEADER STORE

  logic [511:0] store [HDR_SLOTS][2];

  for (genvar s = 0; s < HDR_SLOTS; s++) begin : g_slot
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic         half_clk;
      logic [511:0] half_data;

      dru_clock_gate u_gate (
        .clk     (clk),
        .en      ((h == 0 ? take_first : take_second) & (write_slot == SLOT_BITS'(s))),
        .test_en (scan_en),
        .gclk    (half_clk)
      );

      always_ff @(posedge half_clk) begin
        half_data <= in_data;
      end

      assign store[s][h] = half_data;
    end
  end

  always_comb begin
    read_data = '0;
    for (int s = 0; s < HDR_SLOTS; s++) begin
      for (int h = 0; h < 2; h++) begin
        read_data = read_data | ({512{read_pick[2*s+h]}} & store[s][h]);
      end
    end
  end

  // DROPPED BEATS

  // The count is taken a cycle after the beat, to keep in_valid off the
  // increment.
  logic stray_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_seen    <= 1'b0;
      dropped_beats <= '0;
    end else begin
      stray_seen <= take_stray;
      if (stray_seen && dropped_beats != 16'hFFFF) begin
        dropped_beats <= dropped_beats + 16'd1;
      end
    end
  end

  // CHECKS

  slot_free_at_first_beat : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !take_first || used_slots < COUNT_BITS'(HDR_SLOTS));

  // Slots are taken and given back in arrival order, so a header that left
  // the store out of order would show here as a slot that is not the oldest.
  oldest_slot_released : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !slot_release
    || read_pick[2 * ((int'(write_slot) + int'(expect_second) - int'(used_slots) + HDR_SLOTS) % HDR_SLOTS) + 1]);

  input_register_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !take_first || !hdr_valid || hdr_take);

endmodule
