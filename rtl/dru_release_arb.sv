// Release arbiter over the banks' candidate queues, paced by the egress buffer room.
module dru_release_arb
  import dru_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            chip_rst_n,  // the top's rst_n, for the checks only
  input  logic            read_phase,
  input  logic [3:0]      cand_valid,
  input  logic [3:0][5:0] cand_slot,
  output logic [3:0]      cand_credit,
  output logic            rel_req_valid,
  output logic [7:0]      rel_req_block,
  input  logic            beat_freed
);

  // The checks start four edges after the first edge that samples the top's
  // rst_n low, when the reset has reached every register. This block's own
  // rst_n comes through flops that can look low and then high at power-up.
  bit [3:0] chip_reset_seen = '0;

  always_ff @(posedge clk)
    chip_reset_seen <= {chip_reset_seen[2:0], chip_reset_seen[0] || !chip_rst_n};

  localparam int PTR_BITS = $clog2(CAND_DEPTH);
  localparam int COUNT_BITS = $clog2(CAND_DEPTH + 1);
  localparam int ROOM_BITS = $clog2(EGRESS_BEATS + 1);

  // CANDIDATE QUEUES

  logic [3:0][CAND_DEPTH-1:0][5:0] queue_slot;
  logic [3:0][PTR_BITS-1:0]        write_ptr;
  logic [3:0][PTR_BITS-1:0]        read_ptr;
  logic [3:0][COUNT_BITS-1:0]      queue_count;
  logic [3:0][COUNT_BITS-1:0]      queue_count_next;
  logic [3:0]                      queue_ready;      // not empty
  logic [3:0]                      queue_pop;
  logic [3:0][5:0]                 queue_head;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      queue_head[b] = queue_slot[b][read_ptr[b]];
      queue_count_next[b] = queue_count[b] + COUNT_BITS'(cand_valid[b]) - COUNT_BITS'(queue_pop[b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (cand_valid[b]) begin
        queue_slot[b][write_ptr[b]] <= cand_slot[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      queue_count <= '0;
      queue_ready <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (cand_valid[b]) begin
          write_ptr[b] <= (write_ptr[b] == PTR_BITS'(CAND_DEPTH - 1)) ? '0 : write_ptr[b] + 1'b1;
        end
        if (queue_pop[b]) begin
          read_ptr[b] <= (read_ptr[b] == PTR_BITS'(CAND_DEPTH - 1)) ? '0 : read_ptr[b] + 1'b1;
        end
        queue_count[b] <= queue_count_next[b];
        queue_ready[b] <= queue_count_next[b] != '0;
      end
    end
  end

  // BANK SELECT

  logic [ROOM_BITS-1:0] room;            // egress places not yet reserved
  logic [ROOM_BITS-1:0] room_next;
  logic                 room_two;        // at least two places
  logic                 room_one;        // exactly one place
  logic                 room_ok;
  logic [3:0]           after_served;    // banks numbered above the one served last
  logic [3:0]           masked;
  logic [3:0]           first_masked;
  logic [3:0]           first_any;
  logic [3:0]           pick;            // one-hot
  logic [3:0]           after_pick;
  logic [5:0]           pick_slot;
  logic                 issue;

  // A freed place is usable in the cycle its pulse arrives, because the request register adds one cycle
  // before the descriptor read. Counting it a cycle later would leave twelve places one short of full rate.
  always_comb begin
    room_ok = room_two | (room_one & beat_freed);
    masked = queue_ready & after_served;
    for (int b = 0; b < 4; b++) begin
      first_masked[b] = masked[b];
      first_any[b] = queue_ready[b];
      after_pick[b] = 1'b0;
      for (int c = 0; c < b; c++) begin
        first_masked[b] = first_masked[b] & ~masked[c];
        first_any[b] = first_any[b] & ~queue_ready[c];
      end
    end
    pick = (masked != '0) ? first_masked : first_any;
    pick_slot = '0;
    for (int b = 0; b < 4; b++) begin
      pick_slot = pick_slot | ({6{pick[b]}} & queue_head[b]);
      for (int c = 0; c < b; c++) begin
        after_pick[b] = after_pick[b] | pick[c];
      end
    end
    issue = ~read_phase & room_ok & (queue_ready != '0);
    queue_pop = pick & {4{issue}};
    room_next = room - (issue ? ROOM_BITS'(2) : '0) + ROOM_BITS'(beat_freed);
  end

  // REQUEST AND CREDIT REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_req_valid <= 1'b0;
      rel_req_block <= '0;
      cand_credit <= '0;
      after_served <= '0;
      room <= ROOM_BITS'(EGRESS_BEATS);
      room_two <= 1'b1;
      room_one <= 1'b0;
    end else begin
      rel_req_valid <= issue;
      cand_credit <= queue_pop;
      if (issue) begin
        rel_req_block <= {pick[3] | pick[2], pick[3] | pick[1], pick_slot};
        after_served <= after_pick;
      end
      room <= room_next;
      room_two <= room_next >= ROOM_BITS'(2);
      room_one <= room_next == ROOM_BITS'(1);
    end
  end

  // CHECKS

  for (genvar b = 0; b < 4; b++) begin : g_check
    queue_within_depth : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
      !(cand_valid[b] && queue_count[b] == COUNT_BITS'(CAND_DEPTH)));
  end

  room_within_buffer : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    room <= ROOM_BITS'(EGRESS_BEATS));

  request_in_read_phase : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    !rel_req_valid || read_phase);

endmodule
