// North dispatch port: two beats per committed header, read from the header store.
module dru_dispatch
  import dru_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         chip_rst_n,  // the top's rst_n, for the checks only
  input  logic                         port_rst_n,
  input  logic                         scan_en,
  input  logic                         read_phase,
  input  logic                         cfg_valid,

  input  logic                         commit_fire,
  input  logic [7:0]                   commit_block,
  input  logic [$clog2(HDR_SLOTS)-1:0] commit_slot,
  input  logic [3:0]                   sel_engine,

  output logic [2*HDR_SLOTS-1:0]       read_pick,
  input  logic [511:0]                 read_data,
  output logic                         slot_release,

  output logic                         disp_open,
  output logic                         disp_valid,
  output logic                         disp_last,
  output logic [3:0]                   disp_engine,
  output logic [7:0]                   disp_block,
  output logic [511:0]                 disp_data
);

  // The checks start four edges after the first edge that samples the top's
  // rst_n low, when the reset has reached every register. This block's own
  // rst_n comes through flops that can look low and then high at power-up.
  bit [3:0] chip_reset_seen = '0;

  always_ff @(posedge clk)
    chip_reset_seen <= {chip_reset_seen[2:0], chip_reset_seen[0] || !chip_rst_n};

  // BEAT SEQUENCE

  // Beat 0 is loaded at the end of the commit cycle (B) and beat 1 at the end
  // of the A cycle after it. The half to read next is known a cycle ahead:
  // after an A cycle the first half of the compare stage's header, after a B
  // cycle its second half. It is held one-hot in a register, so the 512-bit
  // select needs no decode.
  logic                   second_pending;
  logic                   load_first;
  logic                   load_second;

  assign load_first  = commit_fire;
  assign load_second = read_phase & second_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= load_first;
    end
  end

  logic [2*HDR_SLOTS-1:0] pick_next;

  always_comb begin
    pick_next = '0;
    pick_next[{commit_slot, ~read_phase}] = 1'b1;
  end

  always_ff @(posedge clk) begin
    read_pick <= pick_next;
  end

  assign slot_release = load_second;

  // PORT REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      disp_open   <= 1'b0;
      disp_valid  <= 1'b0;
      disp_last   <= 1'b0;
      disp_engine <= '0;
      disp_block  <= '0;
    end else begin
      disp_open  <= cfg_valid;
      disp_valid <= load_first | load_second;
      disp_last  <= load_second;
      if (load_first) begin
        disp_engine <= sel_engine;
        disp_block  <= commit_block;
      end
    end
  end

  logic data_clk;

  dru_clock_gate u_data_gate (
    .clk     (clk),
    .en      (load_first | load_second),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    disp_data <= read_data;
  end

  // CHECKS

  beats_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !(load_first && load_second));

endmodule
