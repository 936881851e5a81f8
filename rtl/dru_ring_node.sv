// Configuration ring node with its register file and clock-domain crossings.
module dru_ring_node #(
  parameter  int CFG_REGS    = 1,
  parameter  int STATUS_REGS = 1,
  localparam int CFG_SLOTS   = (CFG_REGS > 0) ? CFG_REGS : 1,
  parameter  logic [CFG_SLOTS-1:0][7:0]  CFG_ADDR  = '0,
  parameter  logic [CFG_SLOTS-1:0][15:0] CFG_RESET = '0,
  parameter  logic [7:0] STATUS_BASE = 8'h10,
  parameter  logic [15:0] REVISION = '0     // 0: no REVISION register
) (
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          ring_in_valid,
  input  logic [15:0]                   ring_in_data,
  output logic                          ring_out_valid,
  output logic [15:0]                   ring_out_data,

  output logic [CFG_SLOTS-1:0][15:0]    cfg,
  output logic                          cfg_valid,
  input  logic [STATUS_REGS-1:0][15:0]  status
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;
  localparam logic [1:0] OP_DONE  = 2'b11;

  localparam logic [7:0] REVISION_ADDR = 8'h01;

  // RING FRAMING

  logic [1:0]  in_op;
  logic [2:0]  in_hop;
  logic        header;        // valid word after an idle cycle
  logic        access;        // write or read header
  logic        here;          // access with hop count 0
  logic        data_word;     // word after a header addressed here
  logic        target;
  logic        target_write;
  logic [7:0]  target_addr;
  logic [15:0] read_value;
  logic [15:0] revision_word;
  logic [15:0] word_out;

  assign in_op     = ring_in_data[15:14];
  assign in_hop    = ring_in_data[13:11];
  assign header    = ring_in_valid && !ring_out_valid;
  assign access    = header && (in_op == OP_WRITE || in_op == OP_READ);
  assign here      = access && in_hop == 3'd0;
  assign data_word = ring_in_valid && target;

  always_comb begin
    word_out = ring_in_data;
    if (!ring_in_valid)
      word_out = '0;
    else if (here)
      word_out[15:14] = OP_DONE;
    else if (access)
      word_out[13:11] = in_hop - 3'd1;
    else if (data_word && !target_write)
      word_out = read_value;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
      target         <= 1'b0;
      target_write   <= 1'b0;
      target_addr    <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= word_out | revision_word;
      target         <= here;
      if (here) begin
        target_write <= in_op == OP_WRITE;
        target_addr  <= ring_in_data[7:0];
      end
    end
  end

  // The revision is ORed into the read word as the node passes it on, so a
  // metal change of the value only moves the OR gates.
  assign revision_word = (data_word && !target_write && target_addr == REVISION_ADDR) ? REVISION : '0;

  // REGISTER FILE

  logic [CFG_SLOTS-1:0][15:0]   cfg_live;
  logic [CFG_SLOTS-1:0]         cfg_hit;
  logic [STATUS_REGS-1:0][15:0] status_copy;
  logic [STATUS_REGS-1:0]       status_hit;

  always_comb begin
    for (int i = 0; i < STATUS_REGS; i++)
      status_hit[i] = target_addr == STATUS_BASE + 8'(i);
  end

  always_comb begin
    read_value = '0;
    for (int i = 0; i < CFG_SLOTS; i++)
      read_value |= cfg_hit[i] ? cfg_live[i] : '0;
    for (int i = 0; i < STATUS_REGS; i++)
      read_value |= status_hit[i] ? status_copy[i] : '0;
  end

  // STATUS LOOP, CORE SIDE

  logic                         status_req;
  logic                         status_ack;
  logic                         status_req_ring;
  logic                         status_ack_core;
  logic                         status_load;
  logic [STATUS_REGS-1:0][15:0] status_xfer;

  dru_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_core)
  );

  // The request follows the acknowledge and has no reset. A core reset is
  // shorter than the ring side's synchronizer delay, and a request cut by it
  // could still be acted on after new values were loaded.
  assign status_load = !status_req && !status_ack_core;

  always_ff @(posedge clk) begin
    status_req <= !status_ack_core;
  end

  always_ff @(posedge clk) begin
    if (status_load)
      status_xfer <= status;
  end

  // STATUS LOOP, RING SIDE

  logic status_take;
  logic status_primed;        // one copy taken since ring reset

  dru_sync u_status_req_sync (
    .clk (ring_clk),
    .d   (status_req),
    .q   (status_req_ring)
  );

  assign status_take = status_req_ring && !status_ack;

  // The first copy after a ring reset is dropped, because before the core's
  // first load the transfer register holds its power-up value.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack    <= 1'b0;
      status_primed <= 1'b0;
      status_copy   <= '0;
    end else begin
      if (status_take) begin
        status_ack    <= 1'b1;
        status_primed <= 1'b1;
        if (status_primed)
          status_copy <= status_xfer;
      end else if (!status_req_ring) begin
        status_ack <= 1'b0;
      end
    end
  end

  // CONFIGURATION TRANSFER

  if (CFG_REGS > 0) begin : g_config

    logic                       cfg_write;
    logic                       cfg_pending;
    logic                       cfg_req;
    logic                       cfg_ack;
    logic                       cfg_req_core;
    logic                       cfg_ack_ring;
    logic                       cfg_start;
    logic [CFG_SLOTS-1:0][15:0] cfg_xfer;
    logic                       core_cfg_xfer;    // cfg_valid beside the status values
    logic                       core_configured;  // as last seen by the ring side
    logic                       status_fresh;

    always_comb begin
      for (int i = 0; i < CFG_SLOTS; i++)
        cfg_hit[i] = target_addr == CFG_ADDR[i];
    end

    // Ring side
    assign cfg_write = data_word && target_write && |cfg_hit;

    dru_sync u_cfg_ack_sync (
      .clk (ring_clk),
      .d   (cfg_ack),
      .q   (cfg_ack_ring)
    );

    assign cfg_start = cfg_pending && !cfg_req && !cfg_ack_ring;

    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        cfg_live        <= CFG_RESET;
        cfg_pending     <= 1'b1;
        cfg_req         <= 1'b0;
        core_configured <= 1'b1;
        status_fresh    <= 1'b0;
      end else begin
        for (int i = 0; i < CFG_SLOTS; i++)
          if (cfg_write && cfg_hit[i])
            cfg_live[i] <= ring_in_data;

        status_fresh <= status_take && status_primed;
        if (status_take && status_primed)
          core_configured <= core_cfg_xfer;

        cfg_pending <= cfg_write || (status_fresh && !core_configured) || (cfg_pending && !cfg_start);

        if (cfg_start)
          cfg_req <= 1'b1;
        else if (cfg_ack_ring)
          cfg_req <= 1'b0;
      end
    end

    // Held while the request is high, and left alone by the ring reset.
    always_ff @(posedge ring_clk) begin
      if (cfg_start)
        cfg_xfer <= cfg_live;
    end

    // Core side
    dru_sync u_cfg_req_sync (
      .clk (clk),
      .d   (cfg_req),
      .q   (cfg_req_core)
    );

    // The acknowledge follows the request and has no reset, for the same
    // reason as the status request. A request that arrives in reset is
    // acknowledged without a copy, and the ring side resends it because
    // cfg_valid is clear.
    always_ff @(posedge clk) begin
      cfg_ack <= cfg_req_core;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_valid <= 1'b0;
        cfg       <= '0;
      end else if (cfg_req_core && !cfg_ack) begin
        cfg_valid <= 1'b1;
        cfg       <= cfg_xfer;
      end
    end

    always_ff @(posedge clk) begin
      if (status_load)
        core_cfg_xfer <= cfg_valid;
    end

  end else begin : g_no_config

    // With nothing to copy, cfg_valid sets at the end of the first cycle
    // out of reset.
    assign cfg_hit  = '0;
    assign cfg_live = '0;
    assign cfg      = '0;

    always_ff @(posedge clk) begin
      cfg_valid <= rst_n;
    end

  end

endmodule
