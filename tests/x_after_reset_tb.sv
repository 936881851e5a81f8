`timescale 1ns/1ps

module x_after_reset_tb;

  localparam int CLK_PERIOD_PS = 769;
  localparam int RING_PERIOD_PS = 10000;
  localparam int RUN_RING_CYCLES = 60;
  localparam int WAIT_LIMIT = 2000;       // clk cycles for any one step of the header
  localparam int REPORT_LIMIT = 10;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #((CLK_PERIOD_PS / 2) / 1000.0) clk = 1'b1;
    #((CLK_PERIOD_PS - CLK_PERIOD_PS / 2) / 1000.0) clk = 1'b0;
  end

  // The ring clock starts off any core edge.
  initial begin
    #3.3;
    forever begin
      #(RING_PERIOD_PS / 2000.0) ring_clk = 1'b1;
      #(RING_PERIOD_PS / 2000.0) ring_clk = 1'b0;
    end
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_last = 1'b0;
  logic [511:0] in_data = '0;
  logic [103:0] in_key = '0;
  logic [2:0]   in_class = '0;
  logic [10:0]  in_length = '0;
  logic         disp_open;
  logic         disp_valid;
  logic         disp_last;
  logic [3:0]   disp_engine;
  logic [7:0]   disp_block;
  logic [511:0] disp_data;
  logic [15:0]  disp_credit = '0;
  logic [3:0]   ret_valid = '0;
  logic [3:0]   ret_ready;
  logic [3:0]   ret_last = '0;
  logic [7:0]   ret_block [4] = '{default: '0};
  logic [255:0] ret_data [4] = '{default: '0};
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         out_last;
  logic [511:0] out_data;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [36:0]  scan_out;

  capstan_dru dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_last        (in_last),
    .in_data        (in_data),
    .in_key         (in_key),
    .in_class       (in_class),
    .in_length      (in_length),
    .disp_open      (disp_open),
    .disp_valid     (disp_valid),
    .disp_last      (disp_last),
    .disp_engine    (disp_engine),
    .disp_block     (disp_block),
    .disp_data      (disp_data),
    .disp_credit    (disp_credit),
    .ret0_valid     (ret_valid[0]),
    .ret0_ready     (ret_ready[0]),
    .ret0_last      (ret_last[0]),
    .ret0_block     (ret_block[0]),
    .ret0_data      (ret_data[0]),
    .ret1_valid     (ret_valid[1]),
    .ret1_ready     (ret_ready[1]),
    .ret1_last      (ret_last[1]),
    .ret1_block     (ret_block[1]),
    .ret1_data      (ret_data[1]),
    .ret2_valid     (ret_valid[2]),
    .ret2_ready     (ret_ready[2]),
    .ret2_last      (ret_last[2]),
    .ret2_block     (ret_block[2]),
    .ret2_data      (ret_data[2]),
    .ret3_valid     (ret_valid[3]),
    .ret3_ready     (ret_ready[3]),
    .ret3_last      (ret_last[3]),
    .ret3_block     (ret_block[3]),
    .ret3_data      (ret_data[3]),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_last       (out_last),
    .out_data       (out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (37'd0),
    .scan_out       (scan_out)
  );

  // ERRORS
  int error_count = 0;
  int checked_cycles = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= REPORT_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // RESET
  // Both resets are low from time zero, with every register unknown, and each is released after a given number of
  // its own clock's edges. One edge is the shortest pulse that the reset stretcher accepts. The core's release also
  // waits for the power-up order of the specification.
  int reset_cycles = 1;
  int core_edge = -1;                     // edges since E0
  int ring_edge = -1;

  always @(posedge clk)
    if (core_edge >= 0 || rst_n === 1'b0)
      core_edge++;

  always @(posedge ring_clk)
    if (ring_edge >= 0 || ring_rst_n === 1'b0)
      ring_edge++;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        // Power-up order: the ring side must be in reset before the core leaves it, or the core can take an
        // unset configuration request.
        wait (ring_edge >= 5);
        @(negedge clk) rst_n = 1'b1;
      end
      begin
        repeat (reset_cycles) @(posedge ring_clk);
        @(negedge ring_clk) ring_rst_n = 1'b1;
      end
    join
  end

  // The design's assertions are disabled by their local reset, which is itself unknown until E4 of its clock, so
  // they are held off until both resets have reached every register.
  initial begin
    $assertoff(0, dut);
    wait (core_edge >= 4 && ring_edge >= 4);
    @(negedge clk);
    $asserton(0, dut);
  end

  // OUTPUT CHECKS
  // Outputs are sampled at the falling edge. The port registers must be known from E2 on, the other core outputs
  // from E4, and the ring output from the fourth ring edge.
  typedef struct {
    string clock_name;
    int count;
    int first;
    int last;
  } miss_t;

  miss_t misses [string];

  function automatic void unknown(string signal, string clock_name, int edge_number);
    if (!misses.exists(signal))
      misses[signal] = '{clock_name, 0, edge_number, edge_number};
    misses[signal].count++;
    misses[signal].last = edge_number;
    fail($sformatf("%s is unknown at %s edge %0d", signal, clock_name, edge_number));
  endfunction

  always @(negedge clk) begin
    if (core_edge >= 2) begin
      checked_cycles++;
      if ($isunknown(in_ready))   unknown("in_ready", "core", core_edge);
      if ($isunknown(disp_open))  unknown("disp_open", "core", core_edge);
      if ($isunknown(disp_valid)) unknown("disp_valid", "core", core_edge);
      if ($isunknown(out_valid))  unknown("out_valid", "core", core_edge);
      for (int port = 0; port < 4; port++)
        if ($isunknown(ret_ready[port])) unknown($sformatf("ret%0d_ready", port), "core", core_edge);
    end
    if (core_edge >= 4) begin
      if ($isunknown(disp_last)) unknown("disp_last", "core", core_edge);
      if ($isunknown(out_last))  unknown("out_last", "core", core_edge);
    end
    if (disp_valid === 1'b1) begin
      if ($isunknown(disp_engine)) unknown("disp_engine with disp_valid", "core", core_edge);
      if ($isunknown(disp_block))  unknown("disp_block with disp_valid", "core", core_edge);
      if ($isunknown(disp_data))   unknown("disp_data with disp_valid", "core", core_edge);
    end
    if (out_valid === 1'b1 && $isunknown(out_data))
      unknown("out_data with out_valid", "core", core_edge);
  end

  always @(negedge ring_clk) begin
    if (ring_edge >= 4 && $isunknown(ring_out_valid))
      unknown("ring_out_valid", "ring", ring_edge);
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      unknown("ring_out_data with ring_out_valid", "ring", ring_edge);
  end

  // ONE HEADER THROUGH THE DRU
  // A header goes in, is dispatched, returns on port 0 and leaves, so every data output carries a valid beat once.
  logic [1023:0] header_data;
  logic [1023:0] returned_data;
  logic [7:0]    block;
  bit            header_done = 1'b0;

  // Steps start and end on a falling edge, where a valid or ready shows the cycle's value.
  task automatic wait_for(ref logic signal, input string what);
    int cycles = 0;
    while (signal !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles == WAIT_LIMIT) begin
        fail($sformatf("no %s within %0d cycles", what, WAIT_LIMIT));
        finish_run();
      end
    end
  endtask

  initial begin
    for (int w = 0; w < 32; w++) begin
      header_data[32*w +: 32] = $urandom;
      returned_data[32*w +: 32] = $urandom;
    end

    // Engines announce one buffer each once dispatch opens.
    @(negedge clk);
    wait_for(disp_open, "disp_open");
    $display("core edge %0d: disp_open", core_edge);
    @(negedge clk) disp_credit = '1;
    @(negedge clk) disp_credit = '0;

    // Ingress
    in_key = {$urandom, $urandom, $urandom, 8'h5A};
    in_class = 3'd2;
    in_length = 11'd64;
    for (int beat = 0; beat < 2; beat++) begin
      bit taken;
      in_valid = 1'b1;
      in_last = beat[0];
      in_data = header_data[512*beat +: 512];
      do begin
        taken = in_ready === 1'b1;
        @(negedge clk);
      end while (!taken);
    end
    in_valid = 1'b0;
    in_last = 1'b0;

    // Dispatch
    wait_for(disp_valid, "dispatch beat");
    block = disp_block;
    $display("core edge %0d: header dispatched to engine %0d in block %0d", core_edge, disp_engine, disp_block);
    if (disp_last !== 1'b0 || disp_data !== header_data[511:0])
      fail("first dispatch beat differs from the header");
    @(negedge clk);
    if (disp_valid !== 1'b1 || disp_last !== 1'b1 || disp_block !== block || disp_data !== header_data[1023:512])
      fail("second dispatch beat differs from the header");

    // Return on port 0
    for (int beat = 0; beat < 4; beat++) begin
      bit taken;
      ret_valid[0] = 1'b1;
      ret_last[0] = beat == 3;
      ret_block[0] = block;
      ret_data[0] = returned_data[256*beat +: 256];
      do begin
        taken = ret_ready[0] === 1'b1;
        @(negedge clk);
      end while (!taken);
    end
    ret_valid[0] = 1'b0;
    ret_last[0] = 1'b0;

    // Egress
    wait_for(out_valid, "egress beat");
    $display("core edge %0d: header leaves", core_edge);
    if (out_last !== 1'b0 || out_data !== returned_data[511:0])
      fail("first egress beat differs from the returned header");
    @(negedge clk);
    if (out_valid !== 1'b1 || out_last !== 1'b1 || out_data !== returned_data[1023:512])
      fail("second egress beat differs from the returned header");
    header_done = 1'b1;
  end

  // RING READ
  // ENGINE_ENABLE is read at hop 0 and comes back marked done with its reset value.
  bit ring_done = 1'b0;

  initial begin
    int cycles;
    cycles = 0;
    wait (ring_edge == 20);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 16'h8000;
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    while (ring_out_valid !== 1'b1 && cycles < 20) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (ring_out_data !== 16'hC000)
      fail($sformatf("ring header came back as %h", ring_out_data));
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b1 || ring_out_data !== 16'hFFFF)
      fail($sformatf("ENGINE_ENABLE read as %h", ring_out_data));
    $display("ring edge %0d: ENGINE_ENABLE read back", ring_edge);
    ring_done = 1'b1;
  end

  // END OF RUN
  task automatic finish_run();
    if (!header_done) fail("the header did not complete");
    if (!ring_done) fail("the ring read did not complete");
    foreach (misses[signal])
      $display("UNKNOWN %s in %0d cycles, %s edges %0d to %0d", signal, misses[signal].count,
               misses[signal].clock_name, misses[signal].first, misses[signal].last);
    $display("checked %0d core cycles, %0d ring cycles", checked_cycles, ring_edge);
    if (error_count == 0) begin
      $display("X CHECK PASS");
    end else begin
      $display("X CHECK FAIL: %0d errors", error_count);
      $error("unknown outputs after reset");
    end
    $finish;
  endtask

  initial begin
    wait (ring_edge == RUN_RING_CYCLES);
    finish_run();
  end

endmodule
