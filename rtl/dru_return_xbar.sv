// Return crossbar from the four engine return ports to the four banks.
module dru_return_xbar
  import dru_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              chip_rst_n,  // the top's rst_n, for the checks only
  input  logic              port_rst_n,
  input  logic [3:0]        ret_valid,
  output logic [3:0]        ret_ready,
  input  logic [3:0]        ret_last,
  input  logic [3:0][7:0]   ret_block,
  input  logic [3:0][255:0] ret_data,
  output logic [3:0]        wr_valid,
  output logic [3:0]        wr_last,
  output logic [3:0][5:0]   wr_slot,
  output logic [3:0][255:0] wr_data,
  input  logic [3:0]        wr_credit
);

  // The checks start four edges after the first edge that samples the top's
  // rst_n low, when the reset has reached every register. This block's own
  // rst_n comes through flops that can look low and then high at power-up.
  bit [3:0] chip_reset_seen = '0;

  always_ff @(posedge clk)
    chip_reset_seen <= {chip_reset_seen[2:0], chip_reset_seen[0] || !chip_rst_n};

  localparam int CREDIT_BITS = $clog2(STAGE_BEATS + 1);

  // PORT BUFFERS

  logic [3:0]        push;
  logic [3:0]        pop;
  logic [3:0]        header_open;        // a header has started on the port and not ended
  logic [3:0][1:0]   header_bank;
  logic [3:0][1:0]   beat_bank;
  logic [3:0][3:0]   beat_target;        // one-hot bank of the arriving beat

  logic [3:0]        head_valid;
  logic [3:0][3:0]   head_target;        // one-hot bank of the head beat, zero when empty
  logic [3:0]        head_last;
  logic [3:0][5:0]   head_slot;
  logic [3:0][255:0] head_data;
  logic [3:0]        head_load;

  logic [3:0]        spare_valid;
  logic [3:0]        spare_last;
  logic [3:0][3:0]   spare_target;
  logic [3:0][5:0]   spare_slot;
  logic [3:0][255:0] spare_data;
  logic [3:0]        spare_valid_next;

  // Every beat follows the bank of its header's first beat, so a header is never split between banks.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      push[p] = ret_valid[p] & ret_ready[p];
      beat_bank[p] = header_open[p] ? header_bank[p] : ret_block[p][7:6];
      for (int b = 0; b < 4; b++) begin
        beat_target[p][b] = beat_bank[p] == 2'(b);
      end
      head_load[p] = ~head_valid[p] | pop[p];
      spare_valid_next[p] = spare_valid[p] ? ~pop[p] : head_valid[p] & ~pop[p] & push[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_open <= '0;
      head_valid <= '0;
      head_target <= '0;
      spare_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (push[p]) begin
          header_open[p] <= ~ret_last[p];
        end
        if (head_load[p]) begin
          head_valid[p] <= spare_valid[p] | push[p];
          head_target[p] <= spare_valid[p] ? spare_target[p] : beat_target[p] & {4{push[p]}};
        end
      end
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!header_open[p]) begin
        header_bank[p] <= ret_block[p][7:6];
      end
      if (!spare_valid[p]) begin
        spare_last[p] <= ret_last[p];
        spare_target[p] <= beat_target[p];
        spare_slot[p] <= ret_block[p][5:0];
        spare_data[p] <= ret_data[p];
      end
      if (head_load[p]) begin
        head_last[p] <= spare_valid[p] ? spare_last[p] : ret_last[p];
        head_slot[p] <= spare_valid[p] ? spare_slot[p] : ret_block[p][5:0];
        head_data[p] <= spare_valid[p] ? spare_data[p] : ret_data[p];
      end
    end
  end

  // Ready falls once the spare register is taken. ret_valid comes from the far side of the north banks, so it
  // meets only the last gate before the register.
  logic [3:0] stall_if_valid;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      stall_if_valid[p] = head_valid[p] & ~pop[p] & ret_ready[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ret_ready <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        ret_ready[p] <= spare_valid[p] ? pop[p] : ~(stall_if_valid[p] & ret_valid[p]);
      end
    end
  end

  // BANK ARBITERS

  logic [3:0][3:0]             request;      // [bank][port]
  logic [3:0][3:0]             masked;
  logic [3:0][3:0]             first_masked;
  logic [3:0][3:0]             first_any;
  logic [3:0][3:0]             select;
  logic [3:0][3:0]             grant;
  logic [3:0]                  take;
  logic [3:0]                  busy;         // the bank is inside a header
  logic [3:0][3:0]             owner;        // one-hot port being served, or served last
  logic [3:0][3:0]             after_owner;  // ports numbered above the owner
  logic [3:0][3:0]             after_grant;
  logic [3:0][CREDIT_BITS-1:0] credit;
  logic [3:0][CREDIT_BITS-1:0] credit_next;
  logic [3:0]                  credit_ok;

  // Round robin from the port after the owner; inside a header only the owner is served.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        request[b][p] = head_target[p][b];
      end
      masked[b] = request[b] & after_owner[b];
      for (int p = 0; p < 4; p++) begin
        first_masked[b][p] = masked[b][p];
        first_any[b][p] = request[b][p];
        for (int q = 0; q < p; q++) begin
          first_masked[b][p] = first_masked[b][p] & ~masked[b][q];
          first_any[b][p] = first_any[b][p] & ~request[b][q];
        end
      end
      if (busy[b]) begin
        select[b] = request[b] & owner[b];
      end else if (masked[b] != '0) begin
        select[b] = first_masked[b];
      end else begin
        select[b] = first_any[b];
      end
      grant[b] = select[b] & {4{credit_ok[b]}};
      take[b] = grant[b] != '0;
      for (int p = 0; p < 4; p++) begin
        after_grant[b][p] = 1'b0;
        for (int q = 0; q < p; q++) begin
          after_grant[b][p] = after_grant[b][p] | grant[b][q];
        end
      end
      credit_next[b] = credit[b] - CREDIT_BITS'(take[b]) + CREDIT_BITS'(wr_credit[b]);
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pop[p] = grant[0][p] | grant[1][p] | grant[2][p] | grant[3][p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      owner <= {4{4'b1000}};
      after_owner <= '0;
      credit_ok <= '1;
      for (int b = 0; b < 4; b++) begin
        credit[b] <= CREDIT_BITS'(STAGE_BEATS);
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (take[b]) begin
          busy[b] <= (grant[b] & ~head_last) != '0;
          owner[b] <= grant[b];
          after_owner[b] <= after_grant[b];
        end
        credit[b] <= credit_next[b];
        credit_ok[b] <= credit_next[b] != '0;
      end
    end
  end

  // CROSSBAR REGISTERS

  logic [3:0]        xbar_last;
  logic [3:0][5:0]   xbar_slot;
  logic [3:0][255:0] xbar_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      xbar_last[b] = 1'b0;
      xbar_slot[b] = '0;
      xbar_data[b] = '0;
      for (int p = 0; p < 4; p++) begin
        xbar_last[b] = xbar_last[b] | (grant[b][p] & head_last[p]);
        xbar_slot[b] = xbar_slot[b] | ({6{grant[b][p]}} & head_slot[p]);
        xbar_data[b] = xbar_data[b] | ({256{grant[b][p]}} & head_data[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    wr_last <= xbar_last;
    wr_slot <= xbar_slot;
    wr_data <= xbar_data;
  end

  // CHECKS

  for (genvar b = 0; b < 4; b++) begin : g_check
    credit_within_stage : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
      !(wr_credit[b] && !take[b] && credit[b] == CREDIT_BITS'(STAGE_BEATS)));
  end

  no_push_when_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chip_reset_seen[3])
    (push & spare_valid) == '0);

endmodule
