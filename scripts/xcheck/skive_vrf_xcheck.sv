`timescale 1ns / 1ps

// Four-state reset check of skive_vrf: no control output is X or Z after reset
module skive_vrf_xcheck;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  // ring edges stay off the core edges
  localparam real RING_PHASE = 2.345;
  localparam real RESET_START = 5.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 8;
  localparam int  ACCEPT_EDGE = 5;
  localparam int  CHECK_CYCLES = 200;
  localparam int  DISPATCH_CYCLE = 100;
  localparam int  REFILL_CYCLE = 110;
  localparam int  REPORT_LIMIT = 20;

  // DUT ports
  logic          core_clk;
  logic          core_rst_n;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          scan_en;
  logic          scan_ring_en;
  logic [5:0]    scan_in;
  logic [5:0]    scan_out;
  logic [1:0]    dispatch_valid;
  logic [1:0]    dispatch_ready;
  logic [5:0]    dispatch_src_valid;
  logic [35:0]   dispatch_src_preg;
  logic [5:0]    dispatch_src_ready;
  logic [5:0]    dispatch_egroup;
  logic [183:0]  dispatch_payload;
  logic [1:0]    wakeup_valid;
  logic [11:0]   wakeup_preg;
  logic [5:0]    wakeup_egroup;
  logic [1:0]    lane_valid;
  logic [183:0]  lane_payload;
  logic [23:0]   operand_valid;
  logic [3071:0] operand_data;
  logic [7:0]    writeback_valid;
  logic [47:0]   writeback_preg;
  logic [23:0]   writeback_egroup;
  logic [1023:0] writeback_data;
  logic          refill_in_valid;
  logic [511:0]  refill_in_data;
  logic [63:0]   refill_in_ecc;
  logic          refill_out_valid;
  logic [511:0]  refill_out_data;
  logic [63:0]   refill_out_ecc;
  logic          ring_in_data;
  logic          ring_in_shift;
  logic          ring_in_update;
  logic          ring_in_capture;
  logic          ring_out_data;

  skive_vrf dut (.*);

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2) ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // Resets, asserted together after a stretch of all-X inputs
  initial begin
    #(RESET_START);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_ring_en = 1'b0;
    fork
      #(CORE_RESET_CYCLES * CORE_PERIOD) core_rst_n = 1'b1;
      #(RING_RESET_CYCLES * RING_PERIOD) ring_rst_n = 1'b1;
    join
  end

  // Edges since each pin rose. The pins never change on an edge, so edge 1
  // is the first edge after the rise.
  int core_edge = 0;
  int ring_edge = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) core_edge <= core_edge + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1) ring_edge <= ring_edge + 1;
  end

  // Unknown outputs
  int unknown_count = 0;

  task automatic report_unknown(string name, string value, int cycle, string domain);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("xcheck: %0.3f ns, %s cycle %0d: %s = %s", $realtime, domain, cycle, name, value);
    end
  endtask

  `define CHECK_KNOWN(signal, cycle, domain) \
    if ($isunknown(signal)) report_unknown(`"signal`", $sformatf("%b", signal), cycle, domain);

  // Traffic seen at the outputs
  int lane_count = 0;
  int operand_count = 0;
  int refill_count = 0;
  bit dispatch_accepted = 1'b0;
  int core_checked = 0;
  int ring_checked = 0;

  always @(posedge core_clk) begin
    if (dispatch_valid[0] === 1'b1 && dispatch_ready[0] === 1'b1) dispatch_accepted <= 1'b1;
  end

  // Core domain: checks and stimulus at the falling edge
  always @(negedge core_clk) begin
    int cycle;
    cycle = core_edge - ACCEPT_EDGE;

    if (core_edge >= ACCEPT_EDGE) begin
      `CHECK_KNOWN(dispatch_ready, cycle, "core")
      `CHECK_KNOWN(operand_valid, cycle, "core")
      `CHECK_KNOWN(lane_valid, cycle, "core")
      `CHECK_KNOWN(refill_out_valid, cycle, "core")
      `CHECK_KNOWN(scan_out[0], cycle, "core")
      `CHECK_KNOWN(scan_out[5:2], cycle, "core")
      lane_count += $countones(lane_valid);
      operand_count += $countones(operand_valid);
      refill_count += (refill_out_valid === 1'b1);
      core_checked++;
    end

    // The valids may stay X through the last reset edge (edge 4).
    if (core_edge == ACCEPT_EDGE - 1) begin
      dispatch_valid = 2'b00;
      wakeup_valid = 2'b00;
      writeback_valid = 8'h00;
      refill_in_valid = 1'b0;
    end

    // One dispatch to half 0, sources 0 and 1 ready, registers 5 and 10 in
    // bank pairs 1 and 2, held until accepted
    if (cycle == DISPATCH_CYCLE) begin
      dispatch_valid[0] = 1'b1;
      dispatch_src_valid[2:0] = 3'b011;
      dispatch_src_ready[2:0] = 3'b011;
      dispatch_src_preg[11:0] = {6'd10, 6'd5};
      dispatch_egroup[2:0] = 3'd0;
    end else if (dispatch_valid[0] === 1'b1 && dispatch_accepted) begin
      dispatch_valid[0] = 1'b0;
      dispatch_src_valid[2:0] = 'x;
      dispatch_src_ready[2:0] = 'x;
      dispatch_src_preg[11:0] = 'x;
      dispatch_egroup[2:0] = 'x;
    end

    // One refill beat of unknown data
    if (cycle == REFILL_CYCLE) refill_in_valid = 1'b1;
    else if (cycle == REFILL_CYCLE + 1) refill_in_valid = 1'b0;

    if (cycle == CHECK_CYCLES - 1) finish_run();
  end

  // Ring domain
  always @(negedge ring_clk) begin
    int cycle;
    cycle = ring_edge - ACCEPT_EDGE;

    if (ring_edge >= ACCEPT_EDGE) begin
      `CHECK_KNOWN(ring_out_data, cycle, "ring")
      `CHECK_KNOWN(scan_out[1], cycle, "ring")
      ring_checked++;
    end

    if (ring_edge == ACCEPT_EDGE - 1) begin
      ring_in_shift = 1'b0;
      ring_in_update = 1'b0;
      ring_in_capture = 1'b0;
    end
  end

  // Verdict. The traffic counts make sure the run did more than sit in reset.
  task automatic finish_run();
    bit traffic_ok;
    traffic_ok = dispatch_accepted && lane_count == 1 && operand_count == 8 && refill_count == 1;
    $display("xcheck: checked %0d core cycles and %0d ring cycles from edge %0d of each reset release",
             core_checked, ring_checked, ACCEPT_EDGE);
    $display("xcheck: traffic seen: dispatch accepted %0d, lane_valid %0d, operand_valid %0d, refill_out_valid %0d (expected 1, 1, 8, 1)",
             dispatch_accepted, lane_count, operand_count, refill_count);
    $display("xcheck: %0d unknown control output samples", unknown_count);
    if (unknown_count == 0 && ring_checked > 0 && traffic_ok) begin
      $display("xcheck: PASS");
      $finish;
    end else begin
      $display("xcheck: FAIL");
      $fatal(1, "xcheck failed");
    end
  endtask

endmodule
