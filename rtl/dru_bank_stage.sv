// Write staging of return beats on their way into the bank's SRAMs.
module dru_bank_stage
  import dru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_accept,
  input  logic [1:0]   write_beat,
  input  logic [5:0]   write_slot,
  input  logic [255:0] write_data,

  output logic         head_valid,
  output logic [1:0]   head_beat,
  output logic [5:0]   head_slot,
  output logic [255:0] head_data,
  input  logic         drain,

  output logic         wr_credit
);

  // The checks below wait until this block's reset has been low once: a
  // random power-up state can hold rst_n high before any reset has acted.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  localparam int OWED_BITS = $clog2(STAGE_BEATS + 1);

  // Pointers are one-hot, so the read side is an AND-OR and the gate enables are single gates.
  logic [STAGE_BEATS-1:0] write_pointer;
  logic [STAGE_BEATS-1:0] read_pointer;
  logic [STAGE_BEATS-1:0] entry_valid;
  logic [STAGE_BEATS-1:0][255:0] entry_data;
  logic [STAGE_BEATS-1:0][5:0]   entry_slot;
  logic [STAGE_BEATS-1:0][1:0]   entry_beat;

  // ENTRIES
  // An entry is clocked whenever a beat sits in the write register and the entry is next, so a discarded beat
  // is loaded too. It is never marked valid, and the gate enable stays clear of the return check.
  for (genvar i = 0; i < STAGE_BEATS; i++) begin : g_entry
    logic         entry_clock;
    logic [255:0] data;
    logic [5:0]   slot;
    logic [1:0]   beat;

    dru_clock_gate u_gate (
      .clk     (clk),
      .en      (write_valid && write_pointer[i]),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= write_data;
      slot <= write_slot;
      beat <= write_beat;
    end

    assign entry_data[i] = data;
    assign entry_slot[i] = slot;
    assign entry_beat[i] = beat;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= STAGE_BEATS'(1);
      read_pointer <= STAGE_BEATS'(1);
      entry_valid <= '0;
    end else begin
      if (write_accept) write_pointer <= {write_pointer[STAGE_BEATS-2:0], write_pointer[STAGE_BEATS-1]};
      if (drain) read_pointer <= {read_pointer[STAGE_BEATS-2:0], read_pointer[STAGE_BEATS-1]};
      entry_valid <= (entry_valid | (write_accept ? write_pointer : '0)) & ~(drain ? read_pointer : '0);
    end
  end

  // OLDEST ENTRY
  always_comb begin
    head_valid = 1'b0;
    head_beat = '0;
    head_slot = '0;
    head_data = '0;
    for (int i = 0; i < STAGE_BEATS; i++) begin
      if (read_pointer[i]) begin
        head_valid = head_valid | entry_valid[i];
        head_beat = head_beat | entry_beat[i];
        head_slot = head_slot | entry_slot[i];
        head_data = head_data | entry_data[i];
      end
    end
  end

  // WRITE CREDITS
  // A drain and a discarded beat can fall in one cycle. The port carries one credit a cycle, so the second is
  // owed and sent in a later cycle.
  logic [OWED_BITS-1:0] owed;
  logic [OWED_BITS-1:0] pending;

  assign pending = owed + OWED_BITS'(drain) + OWED_BITS'(write_valid && !write_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      wr_credit <= 1'b0;
    end else begin
      owed <= pending - OWED_BITS'(pending != '0);
      wr_credit <= pending != '0;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !write_valid || (entry_valid & write_pointer) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !drain || head_valid);

endmodule
