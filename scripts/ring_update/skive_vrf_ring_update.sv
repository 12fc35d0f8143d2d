`timescale 1ns / 1ps

// Bench top of the ring update runs: vrf_ring_top alone, held and applied read inside dut
module skive_vrf_ring_update;

  localparam logic [2:0] DEFAULTS = 3'b011;
  localparam logic [2:0] FIRST = 3'b101;
  localparam logic [2:0] SECOND = 3'b110;

  localparam longint CORE_PS = 1176;
  localparam longint RING_PS = 10000;
  localparam longint OFFSET_PS = 150;

  // ring edges of the updates, counted within a window
  localparam int FIRST_EDGE = 20;
  localparam int SECOND_EDGE = 26;
  localparam int IN_RESET_EDGE = 30;

  // A core edge falls 150 ps after the second update's ring edge. Both clocks
  // come back to the same phase after 147 ring and 1,250 core periods, so
  // every window of that length sees the same phase.
  localparam int WINDOW_EDGES = 147;
  localparam longint WINDOW_PS = WINDOW_EDGES * RING_PS;
  localparam longint CORE_PHASE_PS = (SECOND_EDGE * RING_PS - RING_PS / 2 + OFFSET_PS) % CORE_PS;

  localparam int LOG_EDGES = 16384;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_pin = 1'b0;
  logic core_pin = 1'b0;
  logic in_data = 1'b0;
  logic in_shift = 1'b0;
  logic in_update = 1'b0;
  logic in_capture = 1'b0;
  logic strobe_shift;
  logic strobe_capture;
  logic chain_out;
  logic out_data;
  logic [2:0] ports;

  // Pin to logic as in the top: two synchronizer flops and two more
  // registers, so the logic leaves reset at edge 5 after the pin's rise. The
  // paths start at 0 so that no power-up edge runs the logic from random state.
  logic [3:0] ring_path = 4'b0000;
  logic [3:0] core_path = 4'b0000;

  always @(posedge ring_clk) ring_path <= {ring_path[2:0], ring_pin};
  always @(posedge core_clk) core_path <= {core_path[2:0], core_pin};

  vrf_ring_top dut (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_path[3]),
    .core_clk          (core_clk),
    .core_rst_n        (core_path[3]),
    .in_data           (in_data),
    .in_shift          (in_shift),
    .in_update         (in_update),
    .in_capture        (in_capture),
    .strobe_shift      (strobe_shift),
    .strobe_capture    (strobe_capture),
    .chain_out         (chain_out),
    .chain_return      (chain_out),
    .out_data          (out_data),
    .reuse_fill_enable (ports[0]),
    .dual_issue_enable (ports[1]),
    .status_clear      (ports[2])
  );

  // clocks
  initial forever #(RING_PS / 2000.0) ring_clk = ~ring_clk;

  initial begin
    #(CORE_PHASE_PS / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(CORE_PS / 2000.0);
      core_clk = 1'b0;
      #(CORE_PS / 2000.0);
    end
  end

  // Inside an integer cast, $realtime is read as $time in Verilator, so it goes through a real.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  int errors = 0;

  task automatic wait_until_ps(longint target);
    if (target < now_ps()) begin
      $display("BENCH FAIL schedule: %0.3f ns is already past at %0.3f ns", target / 1000.0, $realtime);
      errors++;
    end else begin
      #((target - now_ps()) / 1000.0);
    end
  endtask

  // history of held
  logic [2:0] held_value[$];
  longint held_start[$];

  always @(dut.held) begin
    held_value.push_back(dut.held);
    held_start.push_back(now_ps());
  end

  function automatic void restart_history();
    held_value.delete();
    held_start.delete();
    held_value.push_back(dut.held);
    held_start.push_back(now_ps());
  endfunction

  function automatic bit held_stable(logic [2:0] value, longint edge_ps);
    for (int i = 0; i < held_value.size(); i++) begin
      longint stop = (i + 1 < held_value.size()) ? held_start[i + 1] : edge_ps;
      if (stop > edge_ps) stop = edge_ps;
      if (held_value[i] === value && stop - held_start[i] >= CORE_PS) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Core edges, ports after each edge, and the held check at every change of
  // applied once the core pin's low level fills its path, since before that
  // the logic runs on power-on values. A load of the value that applied holds
  // already is not seen here.
  int core_edges = 0;
  bit core_was_reset = 1'b0;
  int loads_checked = 0;
  logic [2:0] ports_log[LOG_EDGES];
  longint edge_log[LOG_EDGES];

  always @(posedge core_clk) begin
    logic [2:0] previous;
    logic in_reset;
    longint edge_ps;
    previous = dut.applied;
    in_reset = !dut.core_rst_n;
    edge_ps = now_ps();
    core_edges++;
    if (core_path === 4'b0000) core_was_reset = 1'b1;
    #0.001;
    if (core_edges < LOG_EDGES) begin
      ports_log[core_edges] = ports;
      edge_log[core_edges] = edge_ps;
    end
    if (core_was_reset && !in_reset && dut.applied !== previous) begin
      loads_checked++;
      if (!held_stable(dut.applied, edge_ps)) begin
        $display("BENCH FAIL held stability: applied took %b at %0.3f ns, held %b since %0.3f ns",
                 dut.applied, edge_ps / 1000.0, held_value[$], held_start[$] / 1000.0);
        errors++;
      end
    end
  end

  int ring_edges = 0;

  always @(posedge ring_clk) ring_edges++;

  // returns at the falling edge after ring edge n
  task automatic after_ring_edge(int n);
    if (ring_edges >= n) begin
      $display("BENCH FAIL schedule: ring edge %0d is already past at %0.3f ns", n, $realtime);
      errors++;
    end
    while (ring_edges < n) @(negedge ring_clk);
  endtask

  // Shift the value in and update, so that the update acts at ring edge
  // act_edge. Returns the core edges counted before that ring edge.
  task automatic ring_update(int act_edge, logic [2:0] value, output int core_before, output longint act_ps);
    after_ring_edge(act_edge - 5);
    for (int i = 2; i >= 0; i--) begin
      in_shift = 1'b1;
      in_data = value[i];
      @(negedge ring_clk);
    end
    in_shift = 1'b0;
    in_data = 1'b0;
    in_update = 1'b1;
    @(negedge ring_clk);
    in_update = 1'b0;
    @(posedge ring_clk);
    core_before = core_edges;
    act_ps = now_ps();
    #0.001;
    if (dut.held !== value) begin
      $display("BENCH FAIL update at %0.3f ns: held %b, expected %b", act_ps / 1000.0, dut.held, value);
      errors++;
    end
  endtask

  function automatic longint core_edge_ps(longint base_ps, int index);
    return base_ps + CORE_PHASE_PS + index * CORE_PS;
  endfunction

  // core pin, changed half a core period before the edge that samples it
  task automatic set_core_pin(logic level, longint first_edge_ps, output int logic_edge);
    wait_until_ps(first_edge_ps - CORE_PS / 2);
    core_pin = level;
    logic_edge = core_edges + 5;
  endtask

  task automatic both_resets(longint base_ps);
    wait_until_ps(base_ps);
    ring_pin = 1'b0;
    core_pin = 1'b0;
  endtask

  task automatic ring_release(longint base_ps);
    wait_until_ps(base_ps + 92000);
    ring_pin = 1'b1;
    restart_history();
  endtask

  // port checks on the logged edges
  task automatic expect_ports(int from, int to, logic [2:0] value, string what);
    for (int n = from; n <= to; n++) begin
      if (ports_log[n] !== value) begin
        $display("BENCH FAIL %s: ports %b after the core edge at %0.3f ns, expected %b",
                 what, ports_log[n], edge_log[n] / 1000.0, value);
        errors++;
        return;
      end
    end
  endtask

  // An update shows at the third or fourth core edge after its ring edge,
  // or at the release if that comes later.
  task automatic expect_update(int from, int to, int core_before, logic [2:0] old_value, logic [2:0] value,
                               string what);
    for (int n = from; n <= to; n++) begin
      if (n <= core_before + 2 && ports_log[n] !== old_value
          || n == core_before + 3 && ports_log[n] !== old_value && ports_log[n] !== value
          || n >= core_before + 4 && ports_log[n] !== value) begin
        $display("BENCH FAIL %s: ports %b after core edge %0d after the update (%0.3f ns), expected %b then %b",
                 what, ports_log[n], n - core_before, edge_log[n] / 1000.0, old_value, value);
        errors++;
        return;
      end
    end
  endtask

  // two updates in one core reset, the release swept around the second
  task automatic two_updates();
    int window_hits = 0;
    for (int place = -2; place <= 3; place++) begin
      int window;
      longint base_ps;
      longint second_ps;
      int reset_edge;
      int release_edge;
      int first_before;
      int second_before;
      longint first_ps;
      longint act_ps;

      window = place + 2;
      base_ps = window * WINDOW_PS;
      second_ps = base_ps + SECOND_EDGE * RING_PS - RING_PS / 2;
      both_resets(base_ps);
      reset_edge = core_edges + 5;
      fork
        begin
          ring_release(base_ps);
          ring_update(window * WINDOW_EDGES + FIRST_EDGE, FIRST, first_before, first_ps);
          ring_update(window * WINDOW_EDGES + SECOND_EDGE, SECOND, second_before, act_ps);
        end
        set_core_pin(1'b1, second_ps + OFFSET_PS + (place - 4) * CORE_PS, release_edge);
      join
      wait_until_ps(base_ps + WINDOW_PS - 2000);

      if (act_ps != second_ps || first_before + 4 >= release_edge) begin
        $display("BENCH FAIL two_updates placement %0d: the updates missed their plan", place);
        errors++;
      end
      if (edge_log[release_edge] > act_ps && edge_log[release_edge] - act_ps < CORE_PS) window_hits++;
      $display("two_updates placement %0d: release edge at %0.3f ns, %0d ps after the second update",
               place, edge_log[release_edge] / 1000.0, edge_log[release_edge] - act_ps);

      expect_ports(reset_edge, release_edge - 1, DEFAULTS, "two_updates core reset");
      expect_update(release_edge, core_edges, second_before, FIRST, SECOND, "two_updates after the release");
    end
    if (window_hits == 0) begin
      $display("BENCH FAIL two_updates: no release fell within one core period after the second update");
      errors++;
    end
  endtask

  // one update out of reset, one in a core reset
  task automatic plain();
    int first_release;
    int reset_edge;
    int release_edge;
    int first_before;
    int second_before;
    longint first_ps;
    longint second_ps;

    fork
      begin
        ring_release(0);
        ring_update(FIRST_EDGE, FIRST, first_before, first_ps);
        ring_update(IN_RESET_EDGE, SECOND, second_before, second_ps);
      end
      begin
        set_core_pin(1'b1, core_edge_ps(0, 100), first_release);
        set_core_pin(1'b0, core_edge_ps(0, 203), reset_edge);
        set_core_pin(1'b1, core_edge_ps(0, 280), release_edge);
      end
    join
    wait_until_ps(WINDOW_PS - 2000);

    if (first_release + 4 >= first_before || second_before <= reset_edge || second_before + 4 >= release_edge) begin
      $display("BENCH FAIL plain: the updates missed their plan");
      errors++;
    end
    expect_ports(5, first_release - 1, DEFAULTS, "plain power-up reset");
    expect_update(first_release, reset_edge - 1, first_before, DEFAULTS, FIRST, "plain update out of reset");
    expect_ports(reset_edge, release_edge - 1, DEFAULTS, "plain core reset");
    expect_ports(release_edge, core_edges, SECOND, "plain update applied at the release");
  endtask

  // Both pins low from power-on and released together, from power-on flop
  // values. The logic of each clock runs on those values until the zeros pass
  // its pin path. With +case, the flops start at a case in which the ring's
  // first edge flips the toggle before the ring reset acts, so that the core
  // sees a change and copies the power-on held value; otherwise every value,
  // pin paths too, is random for the seed. Ports must show the defaults from
  // the core's release on, since no update is written.
  task automatic power_up();
    int release_edge;

    if ($test$plusargs("case")) begin
      ring_path = 4'b1111;
      dut.data_in_reg = 1'b0;
      dut.strobe_shift = 1'b0;
      dut.strobe_update = 1'b0;
      dut.strobe_capture = 1'b0;
      dut.position = 3'b000;
      dut.held = 3'b100;
      dut.toggle = 1'b1;
      dut.announce = 1'b1;
      dut.u_toggle_sync.stage1 = 1'b1;
      dut.u_toggle_sync.sync_out = 1'b1;
      dut.toggle_seen = 1'b1;
      dut.pending = 1'b1;
`ifndef NO_HELD_CORE
      dut.held_core = 3'b001;
`endif
    end else begin
      ring_path = 4'($urandom);
      core_path = 4'($urandom);
    end
    restart_history();

    set_core_pin(1'b1, core_edge_ps(0, 86), release_edge);
    ring_pin = 1'b1;
    wait_until_ps(400000);

    expect_ports(release_edge, core_edges, DEFAULTS, "power_up after the release");
    $display("power_up: %0d core edges from the release checked", core_edges - release_edge + 1);
  endtask

  // watchdog
  initial begin
    #20000;
    $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "";
    case (test)
      "two_updates": two_updates();
      "plain": plain();
      "power_up": power_up();
      default: begin
        $display("BENCH FAIL unknown test '%s'", test);
        errors++;
      end
    endcase

    if (loads_checked == 0 && test != "power_up") begin
      $display("BENCH FAIL %s: applied never changed out of reset", test);
      errors++;
    end
    $display("%s: %0d changes of applied checked against held", test, loads_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
    end
    $finish;
  end

endmodule
