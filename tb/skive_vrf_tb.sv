// Top-level testbench of skive_vrf, checked every cycle against skive_vrf_model
module skive_vrf_tb #(
  // latency limits of the specification
  parameter int SELECT_TO_LANE_LIMIT = 5,
  parameter int REFILL_CYCLES = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  import vrf_pkg::*;

  localparam int         TAGS = 512;
  localparam int         PREGS = 64;
  localparam int         UOP_SLOTS = 4096;
  localparam real        RING_PERIOD_NS = 10.0;
  // ring edges stay off the core edges for the default core period
  localparam real        RING_PHASE_NS = 2.345;
  localparam int         FORWARD_DELAY = 3;
  localparam int         CORE_RESET_CYCLES = 16;
  localparam int         RING_RESET_CYCLES = 8;
  localparam logic [2:0] CONFIG_DEFAULT = 3'b011;
  localparam logic [2:0] CONFIG_SINGLE_ISSUE = 3'b001;
  localparam logic [2:0] CONFIG_NO_REUSE = 3'b010;
  localparam logic [2:0] CONFIG_STATUS_CLEAR = 3'b111;
  localparam longint     WATCHDOG_CYCLES = 60000;
  // latencies are measured from this many cycles after a core reset or scan shift
  localparam int         SETTLE_CYCLES = 8;

  typedef enum int {STREAM_NONE, STREAM_WORKLOAD, STREAM_ALTERNATING, STREAM_RANDOM} stream_t;

  typedef struct packed {
    logic [2:0]              src_valid;
    logic [2:0][5:0]         src_preg;
    logic [2:0][15:0]        src_version;
    logic [2:0]              egroup;
    logic                    dest_valid;
    logic [5:0]              dest_preg;
    logic [PAYLOAD_BITS-1:0] payload;
  } uop_t;

  typedef struct packed {
    logic [8:0]              tag;
    logic [63:0]             due;
    logic                    counted;
  } result_t;

  // Settings
  string       test_name;
  int unsigned seed;
  real         core_period_ns;

  // DUT ports
  logic            core_clk;
  logic            core_rst_n;
  logic            ring_clk;
  logic            ring_rst_n;
  logic            scan_en;
  logic            scan_ring_en;
  logic [5:0]      scan_in;
  logic [5:0]      scan_out;
  logic [1:0]      dispatch_valid;
  logic [1:0]      dispatch_ready;
  logic [5:0]      dispatch_src_valid;
  logic [35:0]     dispatch_src_preg;
  logic [5:0]      dispatch_src_ready;
  logic [5:0]      dispatch_egroup;
  logic [183:0]    dispatch_payload;
  logic [1:0]      wakeup_valid;
  logic [11:0]     wakeup_preg;
  logic [5:0]      wakeup_egroup;
  logic [1:0]      lane_valid;
  logic [183:0]    lane_payload;
  logic [23:0]     operand_valid;
  logic [3071:0]   operand_data;
  logic [7:0]      writeback_valid;
  logic [47:0]     writeback_preg;
  logic [23:0]     writeback_egroup;
  logic [1023:0]   writeback_data;
  logic            refill_in_valid;
  logic [511:0]    refill_in_data;
  logic [63:0]     refill_in_ecc;
  logic            refill_out_valid;
  logic [511:0]    refill_out_data;
  logic [63:0]     refill_out_ecc;
  logic            ring_in_data;
  logic            ring_in_shift;
  logic            ring_in_update;
  logic            ring_in_capture;
  logic            ring_out_data;

  // Model outputs
  logic            config_seen;
  logic [1:0]      expected_dispatch_ready;
  logic [1:0]      expected_lane_valid;
  logic [183:0]    expected_lane_payload;
  logic [23:0]     expected_operand_valid;
  logic [3071:0]   expected_operand_data;
  logic            expected_refill_out_valid;
  logic [511:0]    expected_refill_out_data;
  logic [63:0]     expected_refill_out_ecc;
  logic            expected_ring_out_data;
  logic            core_known;
  logic            ring_known;
  logic [1:0]      lane_payload_known;
  logic [23:0]     operand_data_known;
  logic            refill_out_known;
  logic            config_toggle;

  // Late capture of a reset release: the model takes the pin one edge late
  logic            core_capture_late;
  logic            ring_capture_late;

  skive_vrf dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_ring_en       (scan_ring_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .dispatch_valid     (dispatch_valid),
    .dispatch_ready     (dispatch_ready),
    .dispatch_src_valid (dispatch_src_valid),
    .dispatch_src_preg  (dispatch_src_preg),
    .dispatch_src_ready (dispatch_src_ready),
    .dispatch_egroup    (dispatch_egroup),
    .dispatch_payload   (dispatch_payload),
    .wakeup_valid       (wakeup_valid),
    .wakeup_preg        (wakeup_preg),
    .wakeup_egroup      (wakeup_egroup),
    .lane_valid         (lane_valid),
    .lane_payload       (lane_payload),
    .operand_valid      (operand_valid),
    .operand_data       (operand_data),
    .writeback_valid    (writeback_valid),
    .writeback_preg     (writeback_preg),
    .writeback_egroup   (writeback_egroup),
    .writeback_data     (writeback_data),
    .refill_in_valid    (refill_in_valid),
    .refill_in_data     (refill_in_data),
    .refill_in_ecc      (refill_in_ecc),
    .refill_out_valid   (refill_out_valid),
    .refill_out_data    (refill_out_data),
    .refill_out_ecc     (refill_out_ecc),
    .ring_in_data       (ring_in_data),
    .ring_in_shift      (ring_in_shift),
    .ring_in_update     (ring_in_update),
    .ring_in_capture    (ring_in_capture),
    .ring_out_data      (ring_out_data)
  );

  skive_vrf_model model (
    .core_clk                  (core_clk),
    .core_rst_n                (core_rst_n && !core_capture_late),
    .ring_clk                  (ring_clk),
    .ring_rst_n                (ring_rst_n && !ring_capture_late),
    .scan_en                   (scan_en),
    .scan_ring_en              (scan_ring_en),
    .scan_in                   (scan_in),
    .dispatch_valid            (dispatch_valid),
    .dispatch_src_valid        (dispatch_src_valid),
    .dispatch_src_preg         (dispatch_src_preg),
    .dispatch_src_ready        (dispatch_src_ready),
    .dispatch_egroup           (dispatch_egroup),
    .dispatch_payload          (dispatch_payload),
    .wakeup_valid              (wakeup_valid),
    .wakeup_preg               (wakeup_preg),
    .wakeup_egroup             (wakeup_egroup),
    .writeback_valid           (writeback_valid),
    .writeback_preg            (writeback_preg),
    .writeback_egroup          (writeback_egroup),
    .writeback_data            (writeback_data),
    .refill_in_valid           (refill_in_valid),
    .refill_in_data            (refill_in_data),
    .refill_in_ecc             (refill_in_ecc),
    .ring_in_data              (ring_in_data),
    .ring_in_shift             (ring_in_shift),
    .ring_in_update            (ring_in_update),
    .ring_in_capture           (ring_in_capture),
    .config_seen               (config_seen),
    .expected_dispatch_ready   (expected_dispatch_ready),
    .expected_lane_valid       (expected_lane_valid),
    .expected_lane_payload     (expected_lane_payload),
    .expected_operand_valid    (expected_operand_valid),
    .expected_operand_data     (expected_operand_data),
    .expected_refill_out_valid (expected_refill_out_valid),
    .expected_refill_out_data  (expected_refill_out_data),
    .expected_refill_out_ecc   (expected_refill_out_ecc),
    .expected_ring_out_data    (expected_ring_out_data),
    .core_known                (core_known),
    .ring_known                (ring_known),
    .lane_payload_known        (lane_payload_known),
    .operand_data_known        (operand_data_known),
    .refill_out_known          (refill_out_known),
    .config_toggle             (config_toggle)
  );

  // Clocks
  initial begin
    core_period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  longint core_cycle;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Random numbers
  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = random_word();
    end
    return value;
  endfunction

  // Tags
  function automatic int tag_of(int preg, int egroup);
    return preg * 8 + egroup;
  endfunction

  function automatic int pair_of(int tag);
    return ((tag >> 3) + (tag & 7)) & 3;
  endfunction

  // Knobs
  stream_t stream;
  logic    generate_enable;
  int      live_limit;
  int      offer_percent;
  int      hold_percent;
  int      refill_percent;
  int      latency_min;
  int      latency_max;
  int      duplicate_percent;
  int      no_dest_percent;
  int      background_percent;
  logic    random_ports;
  logic    junk_inputs;
  logic    compare_core_enable;
  logic    compare_ring_enable;
  logic    check_rules;
  logic    check_wakeup_pairs;
  logic    check_writeback_tags;
  logic    check_rewrite;
  logic    check_scoreboard;
  logic    suppress_forward;
  logic    force_config_seen;
  logic    bench_running;
  logic    count_lanes;
  longint  lane_count;

  // Register values and rename state
  logic         tag_ready [TAGS];
  logic         port_woken [TAGS];
  logic [15:0]  tag_version [TAGS];
  longint       tag_wake_cycle [TAGS][2];
  longint       last_wake_cycle [TAGS];
  logic [511:0] tag_value [TAGS][2];

  int           preg_readers [PREGS];
  int           preg_writes [PREGS];
  logic         preg_live [PREGS];
  logic         preg_taken [PREGS];
  int           live_list [$];
  int           recent_dests [$];
  int           choice [$];

  uop_t         uop_table [UOP_SLOTS];
  logic         uop_in_flight [UOP_SLOTS];
  longint       uop_lane_cycle [UOP_SLOTS];
  int           next_uop;
  int           outstanding;
  longint       last_lane_cycle;

  // Dispatch queues of the rename model
  int           half_queue [2][$];
  int           pair_first [$];
  int           pair_second [$];
  int           offered_id [2];
  logic         offered_accepted [2];
  logic [115:0] offered_fields [2];

  // Lane model
  result_t      results [$];
  logic         manual_valid [2];
  logic [8:0]   manual_tag [2];
  logic         manual_record [2];
  logic         wake_valid [2];
  logic [8:0]   wake_tag [2];
  logic         wake_record [2];
  logic         wake_counted [2];
  logic         next_writeback_valid [2];
  logic [8:0]   next_writeback_tag [2];
  logic [511:0] next_writeback_data [2];
  logic         next_writeback_counted [2];
  int           override_slice;
  logic [8:0]   override_tag;
  logic         refill_force;
  logic [1:0]   previous_wakeup_valid;
  logic [8:0]   previous_wakeup_tag [2];

  // Ring side
  logic         ring_busy;
  logic         ring_out_seen;
  logic [7:0]   toggle_history;
  logic         forwarded_toggle;

  int           error_count;
  int           waiting_source_count;
  int           early_wakeup_count;
  int           stalled_wakeup_count;

  // Latency measurements
  longint       unsettled_cycle;
  logic         settled;
  longint       select_cycle [UOP_SLOTS];
  int           select_half [UOP_SLOTS];
  logic [2:0]   select_sources [UOP_SLOTS];
  int           select_waiting [$];
  int           select_count;
  int           select_min;
  int           select_max;
  longint       refill_sent_cycle [$];
  logic [575:0] refill_sent_beat [$];
  int           refill_count;
  int           refill_min;
  int           refill_max;

  // Bank macro pins, counted by the macro model
  logic         bank_watch_last;
  logic         slot_seen_valid [OCACHE_ENTRIES];
  logic [8:0]   slot_seen_tag [OCACHE_ENTRIES];
  int unsigned  conflict_fills_seen;
  logic         read_plan_known [2];
  logic [3:0]   read_plan_pairs [2];
  logic [6:0]   read_plan_rows [2][4];
  int           bank_read_count;
  int           bank_write_count;

  // Input activity of the power run
  localparam int INPUT_BITS = 1955;

  logic                  track_inputs;
  logic [INPUT_BITS-1:0] input_last;
  logic [INPUT_BITS-1:0] input_rose;
  logic [INPUT_BITS-1:0] input_fell;

  function automatic logic [INPUT_BITS-1:0] input_vector();
    return {core_rst_n, ring_rst_n, scan_en, scan_ring_en, scan_in, dispatch_valid, dispatch_src_valid, dispatch_src_preg,
            dispatch_src_ready, dispatch_egroup, dispatch_payload, wakeup_valid, wakeup_preg, wakeup_egroup,
            writeback_valid, writeback_preg, writeback_egroup, writeback_data, refill_in_valid, refill_in_data,
            refill_in_ecc, ring_in_data, ring_in_shift, ring_in_update, ring_in_capture};
  endfunction

  always @(posedge core_clk or posedge ring_clk) begin
    if (track_inputs) begin
      input_rose |= input_vector() & ~input_last;
      input_fell |= ~input_vector() & input_last;
      input_last = input_vector();
    end
  end

  task automatic report_activity();
    string names [$];
    int    widths [$];
    int    lsb;
    int    quiet;

    names = '{"core_rst_n", "ring_rst_n", "scan_en", "scan_ring_en", "scan_in", "dispatch_valid", "dispatch_src_valid",
              "dispatch_src_preg", "dispatch_src_ready", "dispatch_egroup", "dispatch_payload", "wakeup_valid",
              "wakeup_preg", "wakeup_egroup", "writeback_valid", "writeback_preg", "writeback_egroup",
              "writeback_data", "refill_in_valid", "refill_in_data", "refill_in_ecc", "ring_in_data",
              "ring_in_shift", "ring_in_update", "ring_in_capture"};
    widths = '{1, 1, 1, 1, 6, 2, 6, 36, 6, 6, 184, 2, 12, 6, 8, 48, 24, 1024, 1, 512, 64, 1, 1, 1, 1};
    lsb = INPUT_BITS;
    for (int i = 0; i < names.size(); i++) begin
      lsb -= widths[i];
      quiet = 0;
      for (int b = lsb; b < lsb + widths[i]; b++) begin
        if (!(input_rose[b] && input_fell[b])) begin
          quiet++;
        end
      end
      if (quiet > 0) begin
        fail($sformatf("input %s: %0d of %0d bits did not both rise and fall", names[i], quiet, widths[i]));
      end
    end
    if (lsb != 0) begin
      fail("input activity: port widths do not add up");
    end
    $display("input activity: %0d of %0d bits rose and fell", $countones(input_rose & input_fell), INPUT_BITS);
  endtask

  // Failure reports
  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    error_count++;
  endtask

  task automatic stop_on_errors();
    if (error_count > 0) begin
      $error("%0d mismatches or rule violations", error_count);
      $finish;
    end
  endtask

  task automatic mismatch(input string port, input logic [511:0] expected, input logic [511:0] seen);
    fail($sformatf("cycle %0d %s expected %0h seen %0h", core_cycle, port, expected, seen));
  endtask

  // Every defined output, every cycle
  task automatic compare_core_outputs();
    int o;

    if (!compare_core_enable || !core_known) begin
      return;
    end
    if (dispatch_ready !== expected_dispatch_ready) begin
      mismatch("dispatch_ready", 512'(expected_dispatch_ready), 512'(dispatch_ready));
    end
    if (lane_valid !== expected_lane_valid) begin
      mismatch("lane_valid", 512'(expected_lane_valid), 512'(lane_valid));
    end
    if (operand_valid !== expected_operand_valid) begin
      mismatch("operand_valid", 512'(expected_operand_valid), 512'(operand_valid));
    end
    if (refill_out_valid !== expected_refill_out_valid) begin
      mismatch("refill_out_valid", 512'(expected_refill_out_valid), 512'(refill_out_valid));
    end
    for (int h = 0; h < 2; h++) begin
      if (lane_payload_known[h] && lane_payload[PAYLOAD_BITS*h +: PAYLOAD_BITS] !== expected_lane_payload[PAYLOAD_BITS*h +: PAYLOAD_BITS]) begin
        mismatch($sformatf("lane_payload[%0d]", h), 512'(expected_lane_payload[PAYLOAD_BITS*h +: PAYLOAD_BITS]),
                 512'(lane_payload[PAYLOAD_BITS*h +: PAYLOAD_BITS]));
      end
    end
    for (o = 0; o < SLICES * OPERANDS; o++) begin
      if (operand_data_known[o] && operand_data[LANE_BITS*o +: LANE_BITS] !== expected_operand_data[LANE_BITS*o +: LANE_BITS]) begin
        mismatch($sformatf("operand_data[%0d] (slice %0d operand %0d)", o, o / OPERANDS, o % OPERANDS),
                 512'(expected_operand_data[LANE_BITS*o +: LANE_BITS]), 512'(operand_data[LANE_BITS*o +: LANE_BITS]));
      end
    end
    if (refill_out_known && refill_out_data !== expected_refill_out_data) begin
      mismatch("refill_out_data", expected_refill_out_data, refill_out_data);
    end
    if (refill_out_known && refill_out_ecc !== expected_refill_out_ecc) begin
      mismatch("refill_out_ecc", 512'(expected_refill_out_ecc), 512'(refill_out_ecc));
    end
  endtask

  always @(negedge ring_clk) begin
    if (bench_running && compare_ring_enable && ring_known && ring_out_data !== expected_ring_out_data) begin
      fail($sformatf("ring time %0t ring_out_data expected %0b seen %0b", $realtime, expected_ring_out_data, ring_out_data));
      stop_on_errors();
    end
  end

  // Rename bookkeeping
  function automatic void renew_tag(input int tag);
    tag_version[tag] = tag_version[tag] + 1;
    tag_ready[tag] = 1'b0;
    port_woken[tag] = 1'b0;
    tag_wake_cycle[tag][tag_version[tag] & 1] = -1;
  endfunction

  function automatic void try_free(input int preg);
    if (preg_taken[preg] && !preg_live[preg] && preg_readers[preg] == 0 && preg_writes[preg] == 0) begin
      preg_taken[preg] = 1'b0;
    end
  endfunction

  function automatic void take_register(input int preg);
    int oldest;

    preg_taken[preg] = 1'b1;
    preg_live[preg] = 1'b1;
    preg_writes[preg] = 8;
    for (int e = 0; e < 8; e++) begin
      renew_tag(tag_of(preg, e));
    end
    live_list.push_back(preg);
    while (live_list.size() > live_limit) begin
      oldest = live_list.pop_front();
      preg_live[oldest] = 1'b0;
      try_free(oldest);
    end
    recent_dests.push_back(preg);
    while (recent_dests.size() > 3) begin
      void'(recent_dests.pop_front());
    end
  endfunction

  function automatic void keep_live(input int count);
    int oldest;

    while (live_list.size() > count) begin
      oldest = live_list.pop_front();
      preg_live[oldest] = 1'b0;
      try_free(oldest);
    end
  endfunction

  function automatic int random_choice();
    if (choice.size() == 0) begin
      return -1;
    end
    return choice[random_below(choice.size())];
  endfunction

  // The collision cases read registers that rename may have freed, so a
  // register with a reader in flight is not free.
  function automatic int free_register();
    choice.delete();
    for (int p = 0; p < PREGS; p++) begin
      if (!preg_taken[p] && preg_readers[p] == 0) begin
        choice.push_back(p);
      end
    end
    return random_choice();
  endfunction

  // A live register that is already written, at a distance mod 4 from base (any when distance < 0)
  function automatic int written_register(int base, int distance, int exclude);
    int p;

    choice.delete();
    for (int i = 0; i < live_list.size(); i++) begin
      p = live_list[i];
      if (preg_writes[p] == 0 && p != exclude && (distance < 0 || ((p - base) & 3) == distance)) begin
        choice.push_back(p);
      end
    end
    return random_choice();
  endfunction

  function automatic int create_uop(input logic [2:0] src_valid, input int preg0, input int preg1, input int preg2,
                                    input int egroup, input logic dest_valid, input int dest_preg);
    int   id;
    int   tag;
    logic first;
    uop_t op;

    id = next_uop;
    next_uop = (next_uop + 1) % UOP_SLOTS;
    op = '0;
    op.src_valid = src_valid;
    op.src_preg[0] = 6'(preg0);
    op.src_preg[1] = 6'(preg1);
    op.src_preg[2] = 6'(preg2);
    op.egroup = 3'(egroup);
    op.dest_valid = dest_valid;
    op.dest_preg = 6'(dest_preg);
    op.payload = PAYLOAD_BITS'({random_word(), random_word(), random_word()});
    op.payload[11:0] = 12'(id);

    for (int k = 0; k < 3; k++) begin
      if (!src_valid[k]) begin
        continue;
      end
      tag = tag_of(op.src_preg[k], egroup);
      op.src_version[k] = tag_version[tag];
      first = 1'b1;
      for (int j = 0; j < k; j++) begin
        if (src_valid[j] && op.src_preg[j] == op.src_preg[k]) begin
          first = 1'b0;
        end
      end
      if (first) begin
        preg_readers[op.src_preg[k]]++;
      end
    end

    uop_table[id] = op;
    uop_in_flight[id] = 1'b0;
    uop_lane_cycle[id] = -1;
    return id;
  endfunction

  // Stream generators
  function automatic logic workload_instruction(input logic alternating);
    int         a;
    int         b;
    int         d;
    int         dest;
    int         preg [3];
    logic [2:0] slots;
    int         id [8];
    int         roll;

    a = -1;
    if (chance(50) && recent_dests.size() > 0) begin
      a = recent_dests[recent_dests.size() - 1 - random_below(recent_dests.size())];
    end
    if (a < 0) begin
      a = written_register(0, -1, -1);
    end
    if (a < 0) begin
      return 1'b0;
    end
    d = 1 + random_below(3);
    b = -1;
    for (int attempt = 0; attempt < 3 && b < 0; attempt++) begin
      b = written_register(a, d, a);
      if (b < 0) begin
        d = d % 3 + 1;
      end
    end
    if (b < 0) begin
      return 1'b0;
    end
    dest = free_register();
    if (dest < 0) begin
      return 1'b0;
    end

    // mostly sources 0 and 1, sometimes the third source slot
    roll = random_below(20);
    slots = (roll == 0) ? 3'b101 : (roll == 1) ? 3'b110 : 3'b011;
    preg[0] = a;
    preg[1] = b;
    preg[2] = random_below(PREGS);
    if (slots == 3'b101) begin
      preg[2] = b;
    end else if (slots == 3'b110) begin
      preg[0] = random_below(PREGS);
      preg[1] = a;
      preg[2] = b;
    end

    for (int e = 0; e < 8; e++) begin
      id[e] = create_uop(slots, preg[0], preg[1], preg[2], e, 1'b1, dest);
    end
    take_register(dest);

    // e with e+1 for an even distance, e with e+2 for an odd one
    for (int e = 0; e < 8; e++) begin
      if (alternating || d == 2) begin
        if (e % 2 == 0) begin
          pair_first.push_back(id[e]);
          pair_second.push_back(id[e + 1]);
        end
      end else if (e % 4 < 2) begin
        pair_first.push_back(id[e]);
        pair_second.push_back(id[e + 2]);
      end
    end
    return 1'b1;
  endfunction

  function automatic logic random_instruction();
    int         count;
    int         dest;
    int         preg [3];
    int         order [8];
    int         swap;
    int         position;
    logic [2:0] slots;
    int         id;

    count = random_below(100);
    count = (count < 5) ? 0 : (count < 25) ? 1 : (count < 65) ? 2 : 3;
    slots = '0;
    while ($countones(slots) < count) begin
      slots[random_below(3)] = 1'b1;
    end

    for (int k = 0; k < 3; k++) begin
      preg[k] = random_below(PREGS);
      if (!slots[k]) begin
        continue;
      end
      position = -1;
      for (int j = 0; j < k; j++) begin
        if (slots[j]) begin
          position = j;
        end
      end
      if (position >= 0 && chance(duplicate_percent)) begin
        preg[k] = preg[position];
        continue;
      end
      preg[k] = live_list[random_below(live_list.size())];
    end

    dest = -1;
    if (!chance(no_dest_percent)) begin
      dest = free_register();
      if (dest < 0) begin
        return 1'b0;
      end
    end

    for (int e = 0; e < 8; e++) begin
      order[e] = e;
    end
    for (int e = 7; e > 0; e--) begin
      position = random_below(e + 1);
      swap = order[e];
      order[e] = order[position];
      order[position] = swap;
    end

    for (int e = 0; e < 8; e++) begin
      id = create_uop(slots, preg[0], preg[1], preg[2], order[e], dest >= 0, (dest >= 0) ? dest : 0);
      half_queue[random_below(2)].push_back(id);
    end
    if (dest >= 0) begin
      take_register(dest);
    end
    return 1'b1;
  endfunction

  task automatic generate_work();
    if (!generate_enable) begin
      return;
    end
    case (stream)
      STREAM_WORKLOAD, STREAM_ALTERNATING: begin
        while (pair_first.size() < 8) begin
          if (!workload_instruction(stream == STREAM_ALTERNATING)) begin
            break;
          end
        end
      end
      STREAM_RANDOM: begin
        while (half_queue[0].size() + half_queue[1].size() < 12) begin
          if (!random_instruction()) begin
            break;
          end
        end
      end
      default: ;
    endcase
  endtask

  // Lane edge: grants of four cycles ago
  task automatic observe_lanes();
    int   id;
    int   tag;
    int   o;
    uop_t op;
    logic first;
    logic [15:0] version;
    longint wake;

    if (!core_known) begin
      return;
    end
    for (int h = 0; h < 2; h++) begin
      if (!expected_lane_valid[h]) begin
        continue;
      end
      id = int'(expected_lane_payload[PAYLOAD_BITS*h +: 12]);
      op = uop_table[id];
      if (!uop_in_flight[id]) begin
        fail($sformatf("cycle %0d lane %0d shows micro-op %0d, which is not in flight", core_cycle, h, id));
        continue;
      end
      uop_in_flight[id] = 1'b0;
      uop_lane_cycle[id] = core_cycle;
      outstanding--;
      last_lane_cycle = core_cycle;

      for (int k = 0; k < 3; k++) begin
        if (!op.src_valid[k]) begin
          continue;
        end
        tag = tag_of(op.src_preg[k], op.egroup);
        version = op.src_version[k];

        if (check_scoreboard) begin
          for (int s = 0; s < SLICES; s++) begin
            o = OPERANDS * s + 3 * h + k;
            if (operand_data_known[o] && expected_operand_data[LANE_BITS*o +: LANE_BITS] !== tag_value[tag][version & 1][LANE_BITS*s +: LANE_BITS]) begin
              fail($sformatf("cycle %0d model operand %0d of micro-op %0d disagrees with the bench scoreboard", core_cycle, o, id));
            end
          end
        end

        first = 1'b1;
        for (int j = 0; j < k; j++) begin
          if (op.src_valid[j] && op.src_preg[j] == op.src_preg[k]) begin
            first = 1'b0;
          end
        end
        if (!first) begin
          continue;
        end
        preg_readers[op.src_preg[k]]--;

        // The new value of a tag must be announced after the grant of its last old reader.
        if (check_rules && check_rewrite && tag_version[tag] != version) begin
          wake = tag_wake_cycle[tag][(version + 1) & 1];
          if (wake >= 0 && wake <= core_cycle - 4) begin
            fail($sformatf("cycle %0d bench rule: tag %0d woken in cycle %0d before its old reader %0d was granted in cycle %0d",
                           core_cycle, tag, wake, id, core_cycle - 4));
          end
        end
        try_free(op.src_preg[k]);
      end

      if (op.dest_valid) begin
        results.push_back('{tag: 9'(tag_of(op.dest_preg, op.egroup)),
                            due: 64'(core_cycle + latency_min + random_below(latency_max - latency_min + 1)),
                            counted: 1'b1});
      end
    end

    if (count_lanes) begin
      lane_count += $countones(lane_valid);
    end
  endtask

  // Select to operands at the lane edge. The select cycle is read from the model's grant stage and not from
  // dut, because the netlist runs of the bench do not keep the RTL hierarchy. While the model is not compared,
  // or around a core reset or scan shift, the micro-ops in flight are dropped and not measured.
  task automatic watch_select(input logic measure);
    int   id;
    int   latency;
    logic complete;
    int   kept [$];

    if (!measure) begin
      foreach (select_waiting[i]) begin
        select_cycle[select_waiting[i]] = -1;
      end
      select_waiting.delete();
      return;
    end

    // grants of the cycle that just ended
    for (int h = 0; h < 2; h++) begin
      if (model.grant_stage[h].valid) begin
        id = int'(model.grant_stage[h].payload[11:0]);
        select_cycle[id] = core_cycle - 1;
        select_half[id] = h;
        select_sources[id] = model.grant_stage[h].src_valid;
        select_waiting.push_back(id);
      end
    end

    // arrivals: lane control and the operands of every source in every slice
    for (int h = 0; h < 2; h++) begin
      id = int'(lane_payload[PAYLOAD_BITS*h +: 12]);
      if (!lane_valid[h] || select_cycle[id] < 0 || select_half[id] != h) begin
        continue;
      end
      complete = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        if ((operand_valid[OPERANDS*s + 3*h +: 3] & select_sources[id]) != select_sources[id]) begin
          complete = 1'b0;
        end
      end
      if (!complete) begin
        continue;
      end
      latency = int'(core_cycle - select_cycle[id]);
      select_count++;
      select_min = (latency < select_min) ? latency : select_min;
      select_max = (latency > select_max) ? latency : select_max;
      select_cycle[id] = -1;
    end

    // a micro-op still missing at the limit is late
    foreach (select_waiting[i]) begin
      id = select_waiting[i];
      if (select_cycle[id] < 0) begin
        continue;
      end
      if (core_cycle - select_cycle[id] >= SELECT_TO_LANE_LIMIT) begin
        fail($sformatf("cycle %0d micro-op %0d selected in cycle %0d is not at the lanes after %0d cycles, the limit is %0d",
                       core_cycle, id, select_cycle[id], core_cycle - select_cycle[id], SELECT_TO_LANE_LIMIT));
        select_cycle[id] = -1;
      end else begin
        kept.push_back(id);
      end
    end
    select_waiting = kept;
  endtask

  // Refill beats, matched by their data on the way out
  task automatic watch_refill(input logic measure);
    int latency;

    if (!measure) begin
      refill_sent_cycle.delete();
      refill_sent_beat.delete();
      return;
    end

    if (refill_out_valid) begin
      for (int i = 0; i < refill_sent_beat.size(); i++) begin
        if (refill_sent_beat[i] == {refill_out_data, refill_out_ecc}) begin
          latency = int'(core_cycle - refill_sent_cycle[i]);
          refill_count++;
          refill_min = (latency < refill_min) ? latency : refill_min;
          refill_max = (latency > refill_max) ? latency : refill_max;
          if (latency != REFILL_CYCLES) begin
            fail($sformatf("cycle %0d refill beat sampled in cycle %0d came out after %0d cycles, not %0d", core_cycle,
                           refill_sent_cycle[i], latency, REFILL_CYCLES));
          end
          refill_sent_cycle.delete(i);
          refill_sent_beat.delete(i);
          break;
        end
      end
    end

    while (refill_sent_cycle.size() > 0 && core_cycle - refill_sent_cycle[0] >= REFILL_CYCLES) begin
      fail($sformatf("cycle %0d refill beat sampled in cycle %0d has not come out after %0d cycles", core_cycle,
                     refill_sent_cycle[0], core_cycle - refill_sent_cycle[0]));
      void'(refill_sent_cycle.pop_front());
      void'(refill_sent_beat.pop_front());
    end
  endtask

  task automatic note_refill();
    if (settled && refill_in_valid) begin
      refill_sent_cycle.push_back(core_cycle);
      refill_sent_beat.push_back({refill_in_data, refill_in_ecc});
    end
  endtask

  // Bank pairs read for the select of the cycle that just ended: the sources of its grants that missed the
  // cache as it stood in that cycle, and its conflict fills, which head the model's fill list.
  task automatic plan_reads(output logic [3:0] pairs, output logic [6:0] rows [4]);
    int   tag;
    logic first;
    logic hit;

    pairs = '0;
    for (int b = 0; b < 4; b++) begin
      rows[b] = '0;
    end
    for (int h = 0; h < 2; h++) begin
      if (!model.grant_stage[h].valid) begin
        continue;
      end
      for (int k = 0; k < 3; k++) begin
        tag = int'(model.grant_stage[h].src_tag[k]);
        first = model.grant_stage[h].src_valid[k];
        for (int j = 0; j < k; j++) begin
          if (model.grant_stage[h].src_valid[j] && int'(model.grant_stage[h].src_tag[j]) == tag) begin
            first = 1'b0;
          end
        end
        hit = 1'b0;
        for (int i = 0; i < OCACHE_ENTRIES; i++) begin
          if (slot_seen_valid[i] && int'(slot_seen_tag[i]) == tag) begin
            hit = 1'b1;
          end
        end
        if (first && !hit) begin
          pairs[pair_of(tag)] = 1'b1;
          rows[pair_of(tag)] = 7'(tag >> 2);
        end
      end
    end
    for (int f = 0; f < int'(model.conflict_fill_count - conflict_fills_seen); f++) begin
      tag = int'(model.fill_tag[f]);
      pairs[pair_of(tag)] = 1'b1;
      rows[pair_of(tag)] = 7'(tag >> 2);
    end
  endtask

  // A read reads both macros of its bank pair in all four slices two edges after its select, and a bank write
  // of the model writes both macros of one slice. The macro model counts per row and not per macro, so a read
  // or write on the right row of the wrong bank pair passes here.
  task automatic watch_banks(input logic measure);
    int unsigned expected_reads [128];
    int unsigned expected_writes [128];
    logic [3:0]  pairs;
    logic [6:0]  rows [4];

    if (measure && read_plan_known[1]) begin
      expected_reads = '{default: 0};
      for (int b = 0; b < 4; b++) begin
        if (read_plan_pairs[1][b]) begin
          expected_reads[read_plan_rows[1][b]] += 2 * SLICES;
        end
      end
      for (int r = 0; r < 128; r++) begin
        if (fakeregfile_128x64_activity::reads[r] != expected_reads[r]) begin
          fail($sformatf("cycle %0d bank macro reads of row %0d: %0d, expected %0d", core_cycle - 1, r,
                         fakeregfile_128x64_activity::reads[r], expected_reads[r]));
        end
        bank_read_count += int'(expected_reads[r]);
      end
    end

    if (measure && bank_watch_last) begin
      expected_writes = '{default: 0};
      for (int i = 0; i < model.write_count; i++) begin
        expected_writes[model.write_row[i]] += 2;
      end
      for (int r = 0; r < 128; r++) begin
        if (fakeregfile_128x64_activity::writes[r] != expected_writes[r]) begin
          fail($sformatf("cycle %0d bank macro writes of row %0d: %0d, expected %0d", core_cycle - 1, r,
                         fakeregfile_128x64_activity::writes[r], expected_writes[r]));
        end
        bank_write_count += int'(expected_writes[r]);
      end
    end

    if (fakeregfile_128x64_activity::idle_write_changes > 0) begin
      fail($sformatf("cycle %0d write row or data of %0d bank macros changed without a write, last %s", core_cycle - 1,
                     fakeregfile_128x64_activity::idle_write_changes, fakeregfile_128x64_activity::idle_write_instance));
    end

    plan_reads(pairs, rows);
    read_plan_known[1] = read_plan_known[0];
    read_plan_pairs[1] = read_plan_pairs[0];
    read_plan_rows[1] = read_plan_rows[0];
    read_plan_known[0] = measure && bank_watch_last;
    read_plan_pairs[0] = pairs;
    read_plan_rows[0] = rows;

    conflict_fills_seen = model.conflict_fill_count;
    for (int i = 0; i < OCACHE_ENTRIES; i++) begin
      slot_seen_valid[i] = model.slot_valid[i];
      slot_seen_tag[i] = model.slot_tag[i];
    end
    fakeregfile_128x64_activity::reads = '{default: 0};
    fakeregfile_128x64_activity::writes = '{default: 0};
    fakeregfile_128x64_activity::idle_write_changes = 0;
    fakeregfile_128x64_activity::check_write_pins = measure;
    bank_watch_last = measure;
  endtask

  // The model takes an update at the third or fourth core edge after the ring edge, depending on the phase.
  task automatic forward_config();
    config_seen = 1'b0;
    toggle_history = {toggle_history[6:0], config_toggle};
    if (toggle_history[FORWARD_DELAY-1] != forwarded_toggle) begin
      forwarded_toggle = toggle_history[FORWARD_DELAY-1];
      config_seen = !suppress_forward;
    end
    if (force_config_seen) begin
      config_seen = 1'b1;
      force_config_seen = 1'b0;
    end
  endtask

  task automatic drive_writebacks();
    int i;

    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < SLICES; s++) begin
        i = 2 * s + w;
        writeback_valid[i] = next_writeback_valid[w];
        writeback_data[LANE_BITS*i +: LANE_BITS] = next_writeback_valid[w]
                                                   ? next_writeback_data[w][LANE_BITS*s +: LANE_BITS]
                                                   : LANE_BITS'(random_wide());
        {writeback_preg[6*i +: 6], writeback_egroup[3*i +: 3]} = next_writeback_valid[w] ? next_writeback_tag[w] : 9'(random_word());
        if (next_writeback_valid[w] && w == 1 && s == override_slice) begin
          {writeback_preg[6*i +: 6], writeback_egroup[3*i +: 3]} = override_tag;
        end
      end
      if (next_writeback_valid[w] && next_writeback_counted[w]) begin
        preg_writes[next_writeback_tag[w] >> 3]--;
        try_free(next_writeback_tag[w] >> 3);
      end
      next_writeback_valid[w] = 1'b0;
    end
    override_slice = -1;
  endtask

  // Up to two due results a cycle on distinct bank pairs, after any manual wakeup
  task automatic choose_wakeups();
    int      i;
    int      port;
    int      preg;
    int      tag;
    result_t result;
    logic    clash;

    for (int w = 0; w < 2; w++) begin
      wake_valid[w] = manual_valid[w];
      wake_tag[w] = manual_tag[w];
      wake_record[w] = manual_record[w];
      wake_counted[w] = 1'b0;
      manual_valid[w] = 1'b0;
    end

    i = 0;
    while (i < results.size() && !(wake_valid[0] && wake_valid[1])) begin
      result = results[i];
      clash = 1'b0;
      for (int w = 0; w < 2; w++) begin
        if (wake_valid[w] && pair_of(wake_tag[w]) == pair_of(result.tag)) begin
          clash = 1'b1;
        end
      end
      if (result.due > 64'(core_cycle) || clash) begin
        i++;
        continue;
      end
      port = wake_valid[0] ? 1 : wake_valid[1] ? 0 : (random_ports ? random_below(2) : 0);
      wake_valid[port] = 1'b1;
      wake_tag[port] = result.tag;
      wake_record[port] = 1'b1;
      wake_counted[port] = result.counted;
      results.delete(i);
    end

    // Spare ports write free registers, which no micro-op reads, to stir the cache tags and ready bits.
    for (int w = 0; w < 2; w++) begin
      if (!wake_valid[w] && chance(background_percent)) begin
        preg = free_register();
        tag = tag_of(preg, random_below(8));
        clash = preg < 0 || (wake_valid[1 - w] && pair_of(wake_tag[1 - w]) == pair_of(tag));
        if (!clash) begin
          renew_tag(tag);
          wake_valid[w] = 1'b1;
          wake_tag[w] = 9'(tag);
          wake_record[w] = 1'b1;
          wake_counted[w] = 1'b0;
        end
      end
    end

    for (int w = 0; w < 2; w++) begin
      wakeup_valid[w] = wake_valid[w];
      {wakeup_preg[6*w +: 6], wakeup_egroup[3*w +: 3]} = wake_valid[w] ? wake_tag[w] : 9'(random_word());
      next_writeback_valid[w] = wake_valid[w];
      next_writeback_tag[w] = wake_tag[w];
      next_writeback_data[w] = random_wide();
      next_writeback_counted[w] = wake_counted[w];
      if (wake_valid[w] && wake_record[w]) begin
        tag_value[wake_tag[w]][tag_version[wake_tag[w]] & 1] = next_writeback_data[w];
      end
    end
  endtask

  task automatic commit_wakeups();
    int tag;

    for (int w = 0; w < 2; w++) begin
      if (!wake_valid[w]) begin
        continue;
      end
      tag = wake_tag[w];
      port_woken[tag] = 1'b1;
      if (wake_record[w]) begin
        tag_ready[tag] = 1'b1;
        tag_wake_cycle[tag][tag_version[tag] & 1] = core_cycle;
        last_wake_cycle[tag] = core_cycle;
      end
    end
  endtask

  task automatic present(input int h, input int id);
    uop_t op;
    int   i;

    op = uop_table[id];
    dispatch_valid[h] = 1'b1;
    dispatch_egroup[3*h +: 3] = op.egroup;
    dispatch_payload[PAYLOAD_BITS*h +: PAYLOAD_BITS] = op.payload;
    for (int k = 0; k < 3; k++) begin
      i = 3 * h + k;
      dispatch_src_valid[i] = op.src_valid[k];
      dispatch_src_preg[6*i +: 6] = op.src_preg[k];
      dispatch_src_ready[i] = op.src_valid[k] ? tag_ready[tag_of(op.src_preg[k], op.egroup)] : random_word() % 2 == 1;
    end
  endtask

  task automatic accept(input int id);
    uop_in_flight[id] = 1'b1;
    outstanding++;
  endtask

  task automatic drive_dispatch();
    logic [1:0] ready;
    int         id;
    logic       offer;

    ready = expected_dispatch_ready;
    dispatch_valid = '0;
    dispatch_src_valid = 6'(random_word());
    dispatch_src_preg = 36'({random_word(), random_word()});
    dispatch_src_ready = 6'(random_word());
    dispatch_egroup = 6'(random_word());
    dispatch_payload = 184'(random_wide());

    if (stream == STREAM_WORKLOAD || stream == STREAM_ALTERNATING) begin
      // the two members of a pair go in one cycle
      if (pair_first.size() > 0 && ready == 2'b11) begin
        present(0, pair_first[0]);
        present(1, pair_second[0]);
        accept(pair_first.pop_front());
        accept(pair_second.pop_front());
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (half_queue[h].size() == 0) begin
          continue;
        end
        id = half_queue[h][0];
        offer = (offered_id[h] == id && !offered_accepted[h]) ? chance(hold_percent) : chance(offer_percent);
        if (offer) begin
          present(h, id);
          if (ready[h]) begin
            accept(half_queue[h].pop_front());
          end
        end
      end
    end
  endtask

  task automatic drive_refill();
    refill_in_valid = chance(refill_percent) || refill_force;
    refill_force = 1'b0;
    refill_in_data = random_wide();
    refill_in_ecc = {random_word(), random_word()};
  endtask

  // Random inputs while the core is held in reset, which must all be ignored
  task automatic drive_junk();
    dispatch_valid = 2'(random_word());
    dispatch_src_valid = 6'(random_word());
    dispatch_src_preg = 36'({random_word(), random_word()});
    dispatch_src_ready = 6'(random_word());
    dispatch_egroup = 6'(random_word());
    dispatch_payload = 184'(random_wide());
    wakeup_valid = 2'(random_word());
    wakeup_preg = 12'(random_word());
    wakeup_egroup = 6'(random_word());
    writeback_valid = 8'(random_word());
    writeback_preg = 48'({random_word(), random_word()});
    writeback_egroup = 24'(random_word());
    writeback_data = {random_wide(), random_wide()};
    refill_in_valid = random_word() % 2 == 1;
    refill_in_data = random_wide();
    refill_in_ecc = {random_word(), random_word()};
    for (int w = 0; w < 2; w++) begin
      next_writeback_valid[w] = 1'b0;
      manual_valid[w] = 1'b0;
    end
  endtask

  // The lanes' and rename's rules, checked on what the bench drives
  task automatic check_environment();
    int   i;
    int   tag;
    logic [8:0] seen;

    for (int h = 0; h < 2; h++) begin
      if (dispatch_valid[h] && offered_id[h] == int'(dispatch_payload[PAYLOAD_BITS*h +: 12]) && !offered_accepted[h]
          && offered_fields[h] != {dispatch_src_valid[3*h +: 3], dispatch_src_preg[18*h +: 18], dispatch_egroup[3*h +: 3],
                                   dispatch_payload[PAYLOAD_BITS*h +: PAYLOAD_BITS]}) begin
        fail($sformatf("cycle %0d bench rule: held offer on half %0d changed", core_cycle, h));
      end
      for (int k = 0; k < 3; k++) begin
        i = 3 * h + k;
        tag = tag_of(dispatch_src_preg[6*i +: 6], dispatch_egroup[3*h +: 3]);
        if (dispatch_valid[h] && dispatch_src_valid[i] && dispatch_src_ready[i] != port_woken[tag]) begin
          fail($sformatf("cycle %0d bench rule: dispatch_src_ready[%0d] is %0b but tag %0d %s woken", core_cycle, i,
                         dispatch_src_ready[i], tag, port_woken[tag] ? "was" : "was not"));
        end
      end
      for (int k = 0; k < 3; k++) begin
        i = 3 * h + k;
        tag = tag_of(dispatch_src_preg[6*i +: 6], dispatch_egroup[3*h +: 3]);
        if (dispatch_valid[h] && expected_dispatch_ready[h] && dispatch_src_valid[i] && !dispatch_src_ready[i]) begin
          waiting_source_count++;
        end
        for (int w = 0; w < 2; w++) begin
          if (dispatch_valid[h] && dispatch_src_valid[i] && !dispatch_src_ready[i] && wakeup_valid[w]
              && {wakeup_preg[6*w +: 6], wakeup_egroup[3*w +: 3]} == 9'(tag)) begin
            if (expected_dispatch_ready[h]) begin
              early_wakeup_count++;
            end else begin
              stalled_wakeup_count++;
            end
          end
        end
      end
      offered_id[h] = dispatch_valid[h] ? int'(dispatch_payload[PAYLOAD_BITS*h +: 12]) : -1;
      offered_accepted[h] = dispatch_valid[h] && expected_dispatch_ready[h];
      offered_fields[h] = {dispatch_src_valid[3*h +: 3], dispatch_src_preg[18*h +: 18], dispatch_egroup[3*h +: 3],
                           dispatch_payload[PAYLOAD_BITS*h +: PAYLOAD_BITS]};
    end

    if (check_wakeup_pairs && wakeup_valid == 2'b11
        && pair_of({wakeup_preg[5:0], wakeup_egroup[2:0]}) == pair_of({wakeup_preg[11:6], wakeup_egroup[5:3]})) begin
      fail($sformatf("cycle %0d bench rule: both wakeups on bank pair %0d", core_cycle, pair_of({wakeup_preg[5:0], wakeup_egroup[2:0]})));
    end

    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < SLICES; s++) begin
        i = 2 * s + w;
        seen = {writeback_preg[6*i +: 6], writeback_egroup[3*i +: 3]};
        if (writeback_valid[i] != previous_wakeup_valid[w]) begin
          fail($sformatf("cycle %0d bench rule: writeback_valid[%0d] does not follow the wakeup", core_cycle, i));
        end else if (check_writeback_tags && writeback_valid[i] && seen != previous_wakeup_tag[w]) begin
          fail($sformatf("cycle %0d bench rule: writeback %0d tag %0d after wakeup of tag %0d", core_cycle, i, seen,
                         previous_wakeup_tag[w]));
        end
      end
      previous_wakeup_valid[w] = wakeup_valid[w];
      previous_wakeup_tag[w] = {wakeup_preg[6*w +: 6], wakeup_egroup[3*w +: 3]};
    end
  endtask

  // One core cycle of the environment, between the edges
  always @(negedge core_clk) begin
    if (bench_running) begin
      compare_core_outputs();
      observe_lanes();
      if (!core_rst_n || scan_en || junk_inputs) begin
        unsettled_cycle = core_cycle;
      end
      settled = core_cycle - unsettled_cycle > SETTLE_CYCLES;
      watch_select(settled && compare_core_enable && core_known);
      watch_refill(settled);
      watch_banks(settled && compare_core_enable && core_known);
      forward_config();
      drive_writebacks();
      if (junk_inputs) begin
        drive_junk();
        previous_wakeup_valid = '0;
      end else begin
        choose_wakeups();
        drive_dispatch();
        if (check_rules) begin
          check_environment();
        end
        commit_wakeups();
        drive_refill();
        note_refill();
        generate_work();
      end
      scan_in = 6'(random_word());

      if (outstanding > 0 && core_cycle - last_lane_cycle > 3000) begin
        fail($sformatf("cycle %0d no micro-op has reached the lanes for 3000 cycles", core_cycle));
      end
      if (core_cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: test still running after %0d cycles", core_cycle));
      end
      stop_on_errors();
    end
  end

  // Test sequencing
  task automatic cycle();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
  endtask

  task automatic run(input int cycles);
    repeat (cycles) cycle();
  endtask

  task automatic wait_idle();
    generate_enable = 1'b0;
    while (half_queue[0].size() > 0 || half_queue[1].size() > 0 || pair_first.size() > 0 || outstanding > 0
           || results.size() > 0 || next_writeback_valid[0] || next_writeback_valid[1]) begin
      cycle();
    end
    run(8);
  endtask

  task automatic start_stream(input stream_t kind);
    stream = kind;
    generate_enable = 1'b1;
  endtask

  task automatic stop_stream();
    wait_idle();
    stream = STREAM_NONE;
  endtask

  task automatic set_random_traffic();
    live_limit = 6;
    offer_percent = 80;
    hold_percent = 70;
    refill_percent = 40;
    latency_min = 0;
    latency_max = 4;
    duplicate_percent = 15;
    no_dest_percent = 10;
    background_percent = 30;
    random_ports = 1'b1;
  endtask

  // Write every tag once and start from a known register file
  task automatic initialize_registers();
    live_list.delete();
    recent_dests.delete();
    for (int p = 0; p < PREGS; p++) begin
      preg_taken[p] = p < live_limit;
      preg_live[p] = p < live_limit;
      preg_readers[p] = 0;
      preg_writes[p] = 0;
      if (p < live_limit) begin
        live_list.push_back(p);
      end
    end
    for (int t = 0; t < TAGS; t++) begin
      renew_tag(t);
      results.push_back('{tag: 9'(t), due: 64'(0), counted: 1'b0});
    end
    while (results.size() > 0) begin
      cycle();
    end
    run(4);
  endtask

  // After a core reset: forget the work in flight and rewrite the tags whose value is not certain
  task automatic drop_work();
    half_queue[0].delete();
    half_queue[1].delete();
    pair_first.delete();
    pair_second.delete();
    results.delete();
    for (int w = 0; w < 2; w++) begin
      next_writeback_valid[w] = 1'b0;
      manual_valid[w] = 1'b0;
      offered_id[w] = -1;
    end
    for (int i = 0; i < UOP_SLOTS; i++) begin
      uop_in_flight[i] = 1'b0;
    end
    outstanding = 0;
    for (int p = 0; p < PREGS; p++) begin
      preg_readers[p] = 0;
      preg_writes[p] = 0;
      try_free(p);
    end
  endtask

  task automatic repair_registers(input longint since, input longint last);
    for (int t = 0; t < TAGS; t++) begin
      if (!tag_ready[t] || (last_wake_cycle[t] >= since - 2 && last_wake_cycle[t] <= last)) begin
        renew_tag(t);
        results.push_back('{tag: 9'(t), due: 64'(0), counted: 1'b0});
      end
    end
    while (results.size() > 0) begin
      cycle();
    end
    run(4);
  endtask

  // Directed helpers
  task automatic wake(input int port, input int tag, input logic record);
    manual_valid[port] = 1'b1;
    manual_tag[port] = 9'(tag);
    manual_record[port] = record;
  endtask

  // A fresh value for a tag, which also clears it from the operand cache
  task automatic refresh(input int tag);
    renew_tag(tag);
    wake(0, tag, 1'b1);
    cycle();
  endtask

  task automatic send(input int h, input int id);
    half_queue[h].push_back(id);
  endtask

  task automatic expect_lane(input string what, input int id, input longint lane_cycle);
    if (uop_lane_cycle[id] != lane_cycle) begin
      fail($sformatf("%s: micro-op %0d reached the lanes in cycle %0d, expected %0d", what, id, uop_lane_cycle[id], lane_cycle));
      stop_on_errors();
    end
  endtask

  // Ring access, one ring_clk cycle a call
  task automatic ring_step(input logic shift, input logic capture, input logic update, input logic data);
    @(negedge ring_clk);
    ring_out_seen = ring_out_data;
    ring_in_shift = shift;
    ring_in_capture = capture;
    ring_in_update = update;
    ring_in_data = data;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) ring_step(1'b0, 1'b0, 1'b0, random_word() % 2 == 1);
  endtask

  // Shifting in bit 6 first leaves value[i] at position i
  task automatic ring_write(input logic [6:0] value, input logic update);
    ring_busy = 1'b1;
    for (int i = 6; i >= 0; i--) begin
      ring_step(1'b1, 1'b0, 1'b0, value[i]);
    end
    if (update) begin
      ring_step(1'b0, 1'b0, 1'b1, random_word() % 2 == 1);
    end
    ring_idle(1);
    ring_busy = 1'b0;
  endtask

  task automatic ring_update();
    ring_busy = 1'b1;
    ring_step(1'b0, 1'b0, 1'b1, random_word() % 2 == 1);
    ring_idle(1);
    ring_busy = 1'b0;
  endtask

  // Positions as they are (capture = 0) or after a capture, read by shifting them out
  task automatic ring_read(input logic capture, output logic [6:0] value);
    int first;

    ring_busy = 1'b1;
    if (capture) begin
      ring_step(1'b0, 1'b1, 1'b0, random_word() % 2 == 1);
    end
    first = 2;
    for (int step = 0; step < 9; step++) begin
      ring_step(step < 7, 1'b0, 1'b0, random_word() % 2 == 1);
      if (step >= first && step < first + 7) begin
        value[6 - (step - first)] = ring_out_seen;
      end
    end
    ring_idle(1);
    ring_busy = 1'b0;
  endtask

  task automatic expect_ring(input string what, input logic capture, input logic [6:0] expected);
    logic [6:0] value;

    ring_read(capture, value);
    if (value !== expected) begin
      fail($sformatf("%s: ring read %07b, expected %07b (position 6 first)", what, value, expected));
      stop_on_errors();
    end
  endtask

  always @(negedge ring_clk) begin
    if (bench_running && !ring_busy) begin
      ring_in_shift = 1'b0;
      ring_in_capture = 1'b0;
      ring_in_update = 1'b0;
      ring_in_data = random_word() % 2 == 1;
    end
  end

  // Write the held configuration and wait until the core must have applied it
  task automatic configure(input logic [2:0] config_bits);
    ring_write({4'b0000, config_bits}, 1'b1);
    run(3 * FORWARD_DELAY + 12);
  endtask

  // A reset pin changed between edges is first sampled at the next edge, which is edge 1
  task automatic core_reset(input int low_cycles, input logic probes, input logic late = 1'b0);
    longint fall;
    int     background;

    background = background_percent;
    core_rst_n = 1'b0;
    fall = core_cycle;
    run(5);
    generate_enable = 1'b0;
    background_percent = 0;
    drop_work();
    junk_inputs = 1'b1;
    run(low_cycles - 5);
    if (late) begin
      late_core_release(fall, probes);
    end else begin
      core_rst_n = 1'b1;
      run(2);
      junk_inputs = 1'b0;
      if (probes) begin
        first_core_access(fall);
      end else begin
        run(4);
        repair_registers(fall, fall + 5);
      end
    end
    background_percent = background;
  endtask

  // Edges 3 to 6 of the release: a write at edge 4 is ignored, one at edge 5 is taken
  task automatic first_core_access(input longint fall);
    int ignored_tag;
    int taken_tag;
    int late_tag;
    int probe;
    int reader;
    int saved_offer;
    int saved_hold;

    saved_offer = offer_percent;
    saved_hold = hold_percent;
    offer_percent = 100;
    hold_percent = 100;
    do begin
      ignored_tag = random_below(TAGS);
    end while (!tag_ready[ignored_tag] || last_wake_cycle[ignored_tag] >= fall - 2);
    taken_tag = (ignored_tag + 9) % TAGS;
    late_tag = (ignored_tag + 18) % TAGS;
    probe = create_uop(3'b000, 0, 0, 0, 0, 1'b0, 0);
    send(0, probe);

    // edge 3: the wakeup of the ignored write
    wake(0, ignored_tag, 1'b0);
    cycle();
    // edge 4: the wakeup of the taken write, and a refill beat that is lost
    renew_tag(taken_tag);
    wake(1, taken_tag, 1'b1);
    refill_force = 1'b1;
    cycle();
    // edge 5: the first refill beat and wakeup that are taken
    renew_tag(late_tag);
    wake(0, late_tag, 1'b1);
    refill_force = 1'b1;
    cycle();
    run(8);
    if (uop_lane_cycle[probe] < 0) begin
      fail("the first dispatch after the core reset was not granted");
    end

    repair_registers(fall, fall + 5);
    reader = create_uop(3'b001, ignored_tag >> 3, 0, 0, ignored_tag & 7, 1'b0, 0);
    send(1, reader);
    reader = create_uop(3'b001, taken_tag >> 3, 0, 0, taken_tag & 7, 1'b0, 0);
    send(0, reader);
    reader = create_uop(3'b001, late_tag >> 3, 0, 0, late_tag & 7, 1'b0, 0);
    send(1, reader);
    wait_idle();
    offer_percent = saved_offer;
    hold_percent = saved_hold;
  endtask

  // The pin rises before edge 1, and the synchronizer's first stage keeps the old level at that edge, so the
  // logic counts its edges from edge 2. Counted from the pin, nothing is taken up to edge 5, edge 6 takes
  // refills, wakeups and writebacks, and the first dispatch is accepted at edge 7.
  task automatic late_core_release(input longint fall, input logic probe_writes);
    int           ignored_tag;
    int           taken_tag;
    int           late_tag;
    int           probe;
    int           reader;
    longint       rise;
    logic [575:0] first_beat;
    int           saved_offer;
    int           saved_hold;

    saved_offer = offer_percent;
    saved_hold = hold_percent;
    offer_percent = 100;
    hold_percent = 100;
    probe = create_uop(3'b000, 0, 0, 0, 0, 1'b0, 0);
    send(0, probe);
    if (probe_writes) begin
      do begin
        ignored_tag = random_below(TAGS);
      end while (!tag_ready[ignored_tag] || last_wake_cycle[ignored_tag] >= fall - 2);
      taken_tag = (ignored_tag + 9) % TAGS;
      late_tag = (ignored_tag + 18) % TAGS;
    end

    rise = core_cycle;
    core_capture_late = 1'b1;
    core_rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      // outputs of the cycle that ends at this edge
      if (edge_count <= 6 && dispatch_ready !== 2'b00) begin
        fail($sformatf("late capture of core_rst_n: dispatch_ready is %b before edge %0d after the rise, it must stay 0 up to edge 6",
                       dispatch_ready, edge_count));
      end
      if (edge_count == 7 && dispatch_ready !== 2'b11) begin
        fail($sformatf("late capture of core_rst_n: dispatch_ready is %b before edge 7 after the rise, not 11", dispatch_ready));
      end
      if (edge_count <= 7 && refill_out_valid !== 1'b0) begin
        fail($sformatf("late capture of core_rst_n: refill_out_valid is 1 before edge %0d after the rise, so a beat sampled at edge %0d was taken",
                       edge_count, edge_count - 2));
      end
      if (edge_count == 8 && (refill_out_valid !== 1'b1 || {refill_out_data, refill_out_ecc} !== first_beat)) begin
        fail("late capture of core_rst_n: the refill beat sampled at edge 6 after the rise is not on refill_out two cycles later");
      end

      // inputs sampled at this edge
      case (edge_count)
        4: begin
          junk_inputs = 1'b0;
          if (probe_writes) begin
            wake(0, ignored_tag, 1'b0);
          end
        end
        5: begin
          if (probe_writes) begin
            renew_tag(taken_tag);
            wake(1, taken_tag, 1'b1);
          end
          refill_force = 1'b1;
        end
        6: begin
          if (probe_writes) begin
            renew_tag(late_tag);
            wake(0, late_tag, 1'b1);
          end
          refill_force = 1'b1;
        end
        7: first_beat = {refill_in_data, refill_in_ecc};
        default: ;
      endcase
      cycle();
      core_capture_late = 1'b0;
    end

    // accepted at edge 7, granted in the next cycle and at the lanes four cycles later
    run(6);
    expect_lane("late capture of core_rst_n: first dispatch", probe, rise + 11);

    if (probe_writes) begin
      repair_registers(fall, fall + 5);
      reader = create_uop(3'b001, ignored_tag >> 3, 0, 0, ignored_tag & 7, 1'b0, 0);
      send(1, reader);
      reader = create_uop(3'b001, taken_tag >> 3, 0, 0, taken_tag & 7, 1'b0, 0);
      send(0, reader);
      reader = create_uop(3'b001, late_tag >> 3, 0, 0, late_tag & 7, 1'b0, 0);
      send(1, reader);
    end
    wait_idle();
    offer_percent = saved_offer;
    hold_percent = saved_hold;
  endtask

  task automatic ring_reset(input int low_cycles, input int probe, input logic late = 1'b0);
    ring_busy = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_shift = 1'b0;
    ring_in_capture = 1'b0;
    ring_in_update = 1'b0;
    ring_idle(4);
    repeat (low_cycles - 5) ring_step(random_word() % 2 == 1, random_word() % 2 == 1, random_word() % 2 == 1,
                                      random_word() % 2 == 1);
    ring_release(probe, late);
  endtask

  // With a late capture, the probes come one edge later, at edges 5 and 6 after the pin rises.
  task automatic ring_release(input int probe, input logic late);
    ring_busy = 1'b1;
    @(negedge ring_clk);
    ring_capture_late = late;
    ring_rst_n = 1'b1;
    ring_in_shift = 1'b0;
    ring_in_capture = 1'b0;
    ring_in_update = 1'b0;
    ring_step(random_word() % 2 == 1, random_word() % 2 == 1, random_word() % 2 == 1, random_word() % 2 == 1);
    ring_capture_late = 1'b0;
    ring_step(random_word() % 2 == 1, random_word() % 2 == 1, random_word() % 2 == 1, random_word() % 2 == 1);
    if (late) begin
      ring_step(random_word() % 2 == 1, random_word() % 2 == 1, random_word() % 2 == 1, random_word() % 2 == 1);
    end

    // the last reset edge and the first accepting edge
    case (probe)
      1: begin
        ring_step(1'b1, 1'b0, 1'b0, 1'b1);
        ring_step(1'b1, 1'b0, 1'b0, 1'b1);
      end
      2: begin
        ring_step(1'b0, 1'b1, 1'b0, 1'b0);
        ring_step(1'b0, 1'b0, 1'b1, 1'b1);
      end
      3: begin
        ring_step(1'b0, 1'b0, 1'b1, 1'b0);
        ring_step(1'b0, 1'b1, 1'b0, 1'b1);
      end
      default: ring_idle(2);
    endcase
    ring_idle(1);
    ring_busy = 1'b0;
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    bench_running = 1'b1;
    run(100);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    cycle();
    core_rst_n = 1'b1;
    run(40);
  endtask

  // Power-up with one of the two releases captured late. The ring read is compared bit by bit by expect_ring,
  // and the model's ring comparison is off for it so that a failure names the edge.
  task automatic late_power_up(input logic late_core);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    bench_running = 1'b1;
    junk_inputs = 1'b1;
    run(100);
    if (late_core) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      cycle();
      late_core_release(0, 1'b0);
    end else begin
      ring_release(1, 1'b1);
      compare_ring_enable = 1'b0;
      expect_ring("late capture of ring_rst_n, shifts at edges 5 and 6 after the rise", 1'b0, 7'b0000111);
      compare_ring_enable = 1'b1;
      cycle();
      core_rst_n = 1'b1;
      run(2);
      junk_inputs = 1'b0;
    end
    run(40);
  endtask

  // Two micro-ops without sources in one cycle go together only with dual issue. This watches the DUT's own
  // lane outputs, because the model may not know the configuration yet.
  task automatic probe_dual_issue(output logic dual);
    int     first;
    int     second;
    longint seen [2];

    int     saved_offer;

    saved_offer = offer_percent;
    offer_percent = 100;
    first = create_uop(3'b000, 0, 0, 0, 0, 1'b0, 0);
    second = create_uop(3'b000, 0, 0, 0, 0, 1'b0, 0);
    send(0, first);
    send(1, second);
    seen[0] = -1;
    seen[1] = -1;
    repeat (12) begin
      cycle();
      for (int h = 0; h < 2; h++) begin
        if (lane_valid[h] && int'(lane_payload[PAYLOAD_BITS*h +: 12]) == (h == 0 ? first : second)) begin
          seen[h] = core_cycle;
        end
      end
    end
    wait_idle();
    offer_percent = saved_offer;
    if (seen[0] < 0 || seen[1] < 0) begin
      fail("probe micro-ops did not reach the lanes");
    end
    dual = seen[0] == seen[1];
  endtask

  function automatic longint first_core_edge_after(real time_ns);
    return longint'($floor((time_ns - core_period_ns / 2.0) / core_period_ns)) + 2;
  endfunction

  // Core reset acting at edge `offset` after a ring update on an idle queue. The probe reads the outcome from the DUT.
  task automatic reset_across_update(input int offset);
    real    update_time;
    longint first_edge;
    longint fall_edge;
    logic   dual;

    suppress_forward = 1'b1;
    ring_busy = 1'b1;
    ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    update_time = $realtime + 4 * RING_PERIOD_NS + 15.0;
    first_edge = first_core_edge_after(update_time);
    fall_edge = first_edge + offset - 5;
    fork
      begin
        ring_idle(3);
        ring_step(1'b0, 1'b0, 1'b1, 1'b0);
        ring_idle(1);
        ring_busy = 1'b0;
      end
      begin
        while (core_cycle < fall_edge - 1) begin
          cycle();
        end
        core_rst_n = 1'b0;
        run(CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
      end
    join
    run(20);
    suppress_forward = 1'b0;

    compare_core_enable = 1'b0;
    probe_dual_issue(dual);
    compare_core_enable = 1'b1;
    if (!dual) begin
      force_config_seen = 1'b1;
      run(2);
    end
    if (dual) begin
      $display("core reset acting at edge %0d after a ring update: update dropped", offset);
    end else begin
      $display("core reset acting at edge %0d after a ring update: update kept", offset);
    end
    if (offset <= 2 && dual) begin
      fail($sformatf("core reset acting at edge %0d after a ring update lost the update", offset));
    end
    if (offset >= 5 && !dual) begin
      fail($sformatf("core reset acting at edge %0d after a ring update kept the update", offset));
    end
    stop_on_errors();
  endtask

  // Core reset ending around a ring update, which the core must apply either way
  task automatic release_across_update(input int offset);
    real    update_time;
    longint first_edge;
    longint rise_edge;
    logic   dual;

    ring_busy = 1'b1;
    ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    update_time = $realtime + 4 * RING_PERIOD_NS + 15.0;
    first_edge = first_core_edge_after(update_time);
    rise_edge = first_edge + offset - 4;
    fork
      begin
        ring_idle(3);
        ring_step(1'b0, 1'b0, 1'b1, 1'b0);
        ring_idle(1);
        ring_busy = 1'b0;
      end
      begin
        cycle();
        core_rst_n = 1'b0;
        while (core_cycle < rise_edge - 1) begin
          cycle();
        end
        core_rst_n = 1'b1;
      end
    join
    run(20);
    probe_dual_issue(dual);
    if (dual) begin
      fail($sformatf("core reset ending at edge %0d after a ring update lost the update", offset));
      stop_on_errors();
    end
  endtask

  // The core applies an update at the third or fourth core edge after the ring edge at which the update acts.
  // Pairs of source-less micro-ops flood both halves, so the first grant cycle with the new dual_issue_enable
  // shows the edge on the DUT's lanes. The queue is not empty here, so the model is not compared.
  task automatic update_timing(input logic [2:0] config_bits);
    logic   dual;
    real    acting_ns;
    longint first_edge;
    longint applied_edge;
    int     saved_offer;
    int     saved_hold;

    saved_offer = offer_percent;
    saved_hold = hold_percent;
    offer_percent = 100;
    hold_percent = 100;
    dual = config_bits[1];
    ring_write({4'b0000, config_bits}, 1'b0);
    compare_core_enable = 1'b0;
    for (int i = 0; i < 60; i++) begin
      send(0, create_uop(3'b000, 0, 0, 0, 0, 1'b0, 0));
      send(1, create_uop(3'b000, 0, 0, 0, 0, 1'b0, 0));
    end
    run(12);

    ring_busy = 1'b1;
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    acting_ns = $realtime + 1.5 * RING_PERIOD_NS;
    ring_idle(1);
    ring_busy = 1'b0;
    first_edge = first_core_edge_after(acting_ns);

    applied_edge = -1;
    while (applied_edge < 0 && core_cycle < first_edge + 20) begin
      cycle();
      if ((lane_valid == 2'b11) == dual) begin
        applied_edge = core_cycle - 4;
      end
    end
    wait_idle();
    compare_core_enable = 1'b1;
    offer_percent = saved_offer;
    hold_percent = saved_hold;

    if (applied_edge < 0) begin
      fail($sformatf("update to %03b not applied within 20 core edges", config_bits));
    end else begin
      $display("update to %03b applied at core edge %0d after the ring edge", config_bits, applied_edge - first_edge + 1);
      if (applied_edge - first_edge + 1 < 3 || applied_edge - first_edge + 1 > 4) begin
        fail($sformatf("update to %03b applied at core edge %0d after the ring edge, not the third or fourth",
                       config_bits, applied_edge - first_edge + 1));
      end
    end
    stop_on_errors();
  endtask

  // Conflict fills and hits go on while reuse fills are off, and only granted reads stop filling.
  // Tags 20, 24, 28, 33, 37 and 41 in element groups 2 and 5 all fall in bank pair 2.
  task automatic reuse_fill_cases();
    int     first;
    int     second;
    longint start;
    int     saved_background;
    int     saved_offer;
    int     saved_hold;

    saved_background = background_percent;
    saved_offer = offer_percent;
    saved_hold = hold_percent;
    background_percent = 0;
    offer_percent = 100;
    hold_percent = 100;
    configure(CONFIG_NO_REUSE);
    refresh(tag_of(20, 2));
    refresh(tag_of(24, 2));
    refresh(tag_of(28, 2));
    run(4);

    // a self-conflicting micro-op still gets its conflict fill
    first = create_uop(3'b011, 20, 24, 0, 2, 1'b0, 0);
    send(0, first);
    start = core_cycle;
    wait_idle();
    expect_lane("self conflict with reuse fills off", first, start + 6);

    // the conflict fill of 20 hits, and the granted read of 24 left no slot
    first = create_uop(3'b011, 20, 24, 0, 2, 1'b0, 0);
    send(0, first);
    start = core_cycle;
    wait_idle();
    expect_lane("hit on a conflict fill", first, start + 5);
    first = create_uop(3'b011, 24, 28, 0, 2, 1'b0, 0);
    send(1, first);
    start = core_cycle;
    wait_idle();
    expect_lane("no reuse fill of a granted read", first, start + 6);

    // three sources, two conflict fills
    refresh(tag_of(20, 2));
    refresh(tag_of(24, 2));
    refresh(tag_of(28, 2));
    run(4);
    first = create_uop(3'b111, 20, 24, 28, 2, 1'b0, 0);
    send(0, first);
    start = core_cycle;
    wait_idle();
    expect_lane("two conflict fills with reuse fills off", first, start + 7);

    // A cancelled younger pick is selected again in the next cycle. Without the older pick's reuse fill it
    // then conflicts with itself.
    refresh(tag_of(33, 5));
    refresh(tag_of(37, 5));
    run(4);
    first = create_uop(3'b001, 33, 0, 0, 5, 1'b0, 0);
    second = create_uop(3'b011, 33, 37, 0, 5, 1'b0, 0);
    send(0, first);
    send(1, second);
    start = core_cycle;
    wait_idle();
    expect_lane("older pick, reuse fills off", first, start + 5);
    expect_lane("cancelled younger pick, reuse fills off", second, start + 7);

    configure(CONFIG_DEFAULT);
    refresh(tag_of(33, 5));
    refresh(tag_of(37, 5));
    run(4);
    first = create_uop(3'b001, 33, 0, 0, 5, 1'b0, 0);
    second = create_uop(3'b011, 33, 37, 0, 5, 1'b0, 0);
    send(0, first);
    send(1, second);
    start = core_cycle;
    wait_idle();
    expect_lane("older pick, reuse fills on", first, start + 5);
    expect_lane("cancelled younger pick, reuse fills on", second, start + 6);

    // slots filled while reuse fills were on still hit after they are turned off
    configure(CONFIG_NO_REUSE);
    first = create_uop(3'b011, 37, 33, 0, 5, 1'b0, 0);
    send(0, first);
    start = core_cycle;
    wait_idle();
    expect_lane("hits on earlier reuse fills", first, start + 5);

    // A wakeup still invalidates a slot while reuse fills are off. A stale hit on 33 would skip the conflict fill.
    refresh(tag_of(33, 5));
    refresh(tag_of(41, 5));
    run(4);
    first = create_uop(3'b011, 33, 41, 0, 5, 1'b0, 0);
    send(0, first);
    start = core_cycle;
    wait_idle();
    expect_lane("slot invalidated with reuse fills off", first, start + 6);

    configure(CONFIG_DEFAULT);
    background_percent = saved_background;
    offer_percent = saved_offer;
    hold_percent = saved_hold;
  endtask

  // Two writebacks of one cycle on one bank pair, in one slice or in every slice (slice < 0), on a given or a
  // random (pair < 0) bank pair
  task automatic collide(input int slice, input int pair);
    int preg;
    int egroup;
    int first;
    int second;
    int other;
    int reader;

    preg = 8 + random_below(40);
    egroup = random_below(8);
    if (pair >= 0) begin
      egroup = ((pair - preg) & 3) + 4 * random_below(2);
    end
    first = tag_of(preg, egroup);
    second = first + 32;
    other = tag_of(preg, (egroup + 1) % 8);
    check_wakeup_pairs = slice >= 0;
    check_writeback_tags = slice < 0;
    renew_tag(first);
    if (slice < 0) begin
      renew_tag(second);
    end
    renew_tag(other);
    wake(0, first, 1'b1);
    wake(1, (slice < 0) ? second : other, 1'b1);
    cycle();
    override_slice = slice;
    override_tag = 9'(second);
    cycle();
    run(2);
    check_wakeup_pairs = 1'b1;
    check_writeback_tags = 1'b1;

    // The colliding slice wrote the first tag and kept the old value of the second. The lanes announced
    // the second tag on no port, so it is still ready with its old value.
    if (slice >= 0) begin
      reader = create_uop(3'b011, preg, preg + 4, 0, egroup, 1'b0, 0);
      send(0, reader);
      wait_idle();
    end

    // the slices that dropped a write hold an old value there
    refresh(first);
    refresh(second);
    refresh(other);
  endtask

  // Tests
  task automatic test_workload(input logic alternating);
    longint window;
    longint first;
    logic [6:0] positions;
    logic ring_done;

    live_limit = 20;
    offer_percent = 100;
    hold_percent = 100;
    refill_percent = 50;
    latency_min = 1;
    latency_max = 1;
    random_ports = 1'b0;
    input_last = input_vector();
    track_inputs = !alternating;
    power_up();
    initialize_registers();
    start_stream(alternating ? STREAM_ALTERNATING : STREAM_WORKLOAD);
    run(500);

    window = 3000;
    lane_count = 0;
    count_lanes = 1'b1;
    first = core_cycle;
    ring_done = alternating;
    if (!alternating) begin
      // ring traffic in the window, with the configuration written back unchanged
      fork
        begin
          positions = {4'(random_word()), CONFIG_DEFAULT};
          ring_write(positions, 1'b0);
          ring_busy = 1'b1;
          ring_step(1'b0, 1'b0, 1'b1, 1'b1);
          ring_busy = 1'b0;
          expect_ring("workload readback", 1'b0, positions);
          expect_ring("workload capture", 1'b1, {4'b0000, CONFIG_DEFAULT});
          ring_done = 1'b1;
        end
      join_none
    end
    run(int'(window));
    count_lanes = 1'b0;
    $display("granted %0d micro-ops in %0d cycles from cycle %0d", lane_count, window, first);
    if (alternating) begin
      $display("FIGURE alternating_uops_per_kcycle %0d", lane_count * 1000 / window);
    end else begin
      $display("FIGURE window_start_ns %0d", longint'(real'(first) * core_period_ns));
      $display("FIGURE window_end_ns %0d", longint'(real'(first + window) * core_period_ns));
      $display("FIGURE uops_per_kcycle %0d", lane_count * 1000 / window);
    end
    stop_stream();
    while (!ring_done) begin
      cycle();
    end

    if (!alternating) begin
      // scan enable is toggled last, because shifting scrambles the state
      compare_core_enable = 1'b0;
      compare_ring_enable = 1'b0;
      check_rules = 1'b0;
      scan_en = 1'b1;
      scan_ring_en = 1'b1;
      run(2);
      scan_en = 1'b0;
      scan_ring_en = 1'b0;
      run(2);

      // both resets once more, so that every input has risen and fallen, then the idle outputs are compared
      ring_busy = 1'b1;
      @(negedge ring_clk);
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      repeat (RING_RESET_CYCLES) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_busy = 1'b0;
      core_rst_n = 1'b1;
      run(20);
      compare_core_enable = 1'b1;
      compare_ring_enable = 1'b1;
      run(40);
      track_inputs = 1'b0;
      report_activity();
      $display("FIGURE cycles %0d", core_cycle);

      // every grant of the run is measured
      if (select_count != model.grant_count) begin
        fail($sformatf("select to lane measured for %0d of %0d granted micro-ops", select_count, model.grant_count));
      end else begin
        $display("FIGURE select_to_lane_cycles_max %0d", select_max);
        $display("FIGURE select_to_lane_cycles_min %0d", select_min);
      end
    end
  endtask

  task automatic test_random();
    set_random_traffic();
    power_up();
    initialize_registers();

    start_stream(STREAM_RANDOM);
    run(2500);

    // a full queue with holds and stalls
    offer_percent = 100;
    hold_percent = 100;
    latency_max = 12;
    run(1500);

    // scarce work with many duplicate sources and hits
    offer_percent = 30;
    latency_max = 2;
    duplicate_percent = 40;
    live_limit = 3;
    run(1500);
    stop_stream();

    // No new values, and about as many tags as slots, so that hits depend on the replacement order
    for (int count = 3; count >= 2; count--) begin
      keep_live(count);
      offer_percent = 90;
      duplicate_percent = 10;
      no_dest_percent = 100;
      start_stream(STREAM_RANDOM);
      run(800);
      stop_stream();
    end
    no_dest_percent = 10;
  endtask

  task automatic test_resets();
    logic [6:0] positions;

    set_random_traffic();
    power_up();
    initialize_registers();
    check_scoreboard = 1'b1;

    // core reset alone in mid-traffic, at its minimum length
    start_stream(STREAM_RANDOM);
    run(300);
    core_reset(CORE_RESET_CYCLES, 1'b1);
    start_stream(STREAM_RANDOM);
    run(300);

    // ring reset alone in mid-traffic, with shifts at edge 4 (ignored) and edge 5 (taken)
    ring_reset(RING_RESET_CYCLES, 1);
    expect_ring("shift at edges 4 and 5 after the ring reset", 1'b0, 7'b0000111);
    run(100);

    // both together from the middle of traffic and of a ring write
    fork
      ring_write(7'(random_word()), 1'b0);
      begin
        run(5);
        fork
          ring_reset(RING_RESET_CYCLES, 3);
          core_reset(CORE_RESET_CYCLES, 1'b1);
        join
      end
    join
    expect_ring("capture at edge 5 after the ring reset", 1'b0, {4'b0000, CONFIG_DEFAULT});
    start_stream(STREAM_RANDOM);
    run(300);

    // an update seen during a core reset is applied at its end
    stop_stream();
    configure(CONFIG_SINGLE_ISSUE);
    configure(CONFIG_DEFAULT);
    ring_write({4'b0000, CONFIG_SINGLE_ISSUE}, 1'b0);
    cycle();
    core_rst_n = 1'b0;
    run(10);
    ring_update();
    run(40);
    core_rst_n = 1'b1;
    run(20);
    start_stream(STREAM_RANDOM);
    run(200);

    // core reset after one, two and three ring updates returns to the defaults, for resets of several lengths
    for (int update = 1; update <= 3; update++) begin
      stop_stream();
      configure(CONFIG_SINGLE_ISSUE);
      start_stream(STREAM_RANDOM);
      run(200);
      core_reset(CORE_RESET_CYCLES + 3 * (update - 1) * (update - 1), 1'b0);
      start_stream(STREAM_RANDOM);
      run(200);
    end

    // ring reset alone brings the defaults back to the core
    stop_stream();
    configure(CONFIG_SINGLE_ISSUE);
    ring_reset(RING_RESET_CYCLES, 0);
    run(20);
    start_stream(STREAM_RANDOM);
    run(200);
    stop_stream();

    // core reset in each cycle of a ring-to-core transfer
    positions = {4'b0000, CONFIG_SINGLE_ISSUE};
    ring_write(positions, 1'b0);
    for (int offset = 0; offset <= 10; offset++) begin
      reset_across_update(offset);
    end
    for (int offset = 0; offset <= 8; offset++) begin
      release_across_update(offset);
    end
    configure(CONFIG_DEFAULT);
    start_stream(STREAM_RANDOM);
    run(300);
    stop_stream();
  endtask

  task automatic test_ring();
    set_random_traffic();
    power_up();
    initialize_registers();
    check_scoreboard = 1'b1;

    expect_ring("defaults", 1'b1, {4'b0000, CONFIG_DEFAULT});
    begin
      logic [6:0] pattern;
      pattern = 7'b0110101;
      ring_write(pattern, 1'b0);
      expect_ring("shifted pattern", 1'b0, pattern);
    end

    // strobes in one cycle: capture, else shift, else update
    ring_write(7'b0000_111, 1'b0);
    ring_busy = 1'b1;
    ring_step(1'b1, 1'b1, 1'b1, 1'b1);
    ring_idle(2);
    ring_busy = 1'b0;
    expect_ring("capture wins", 1'b0, {4'b0000, CONFIG_DEFAULT});
    ring_write(7'b0000_100, 1'b0);
    ring_busy = 1'b1;
    ring_step(1'b1, 1'b0, 1'b1, 1'b1);
    ring_idle(2);
    ring_busy = 1'b0;
    expect_ring("shift wins over update", 1'b1, {4'b0000, CONFIG_DEFAULT});

    // the edge at which the core applies an update
    for (int i = 0; i < 3; i++) begin
      update_timing(CONFIG_SINGLE_ISSUE);
      update_timing(CONFIG_DEFAULT);
    end

    // reuse fills off, then on again with the slots left from before
    start_stream(STREAM_RANDOM);
    run(300);
    stop_stream();
    reuse_fill_cases();
    configure(CONFIG_NO_REUSE);
    expect_ring("reuse fills off", 1'b1, {4'b0000, CONFIG_NO_REUSE});
    start_stream(STREAM_RANDOM);
    run(800);
    stop_stream();
    configure(3'b000);
    start_stream(STREAM_RANDOM);
    run(400);
    stop_stream();
    configure(CONFIG_SINGLE_ISSUE);
    start_stream(STREAM_RANDOM);
    run(600);
    stop_stream();
    configure(CONFIG_DEFAULT);
    start_stream(STREAM_RANDOM);
    run(300);
    stop_stream();

    // sticky collision bits and status_clear
    collide(-1, -1);
    run(60);
    expect_ring("collision in every slice", 1'b1, {4'b1111, CONFIG_DEFAULT});
    configure(CONFIG_STATUS_CLEAR);
    run(60);
    expect_ring("status_clear", 1'b1, {4'b0000, CONFIG_STATUS_CLEAR});
    collide(-1, -1);
    run(60);
    expect_ring("collision held at 0", 1'b1, {4'b0000, CONFIG_STATUS_CLEAR});
    configure(CONFIG_DEFAULT);
    for (int s = 0; s < SLICES; s++) begin
      collide(s, -1);
      run(60);
      expect_ring($sformatf("collision in slice %0d", s), 1'b1, {4'(1 << s), CONFIG_DEFAULT});
      configure(CONFIG_STATUS_CLEAR);
      configure(CONFIG_DEFAULT);
    end

    // the colliding rows read back, for every slice and bank pair
    for (int s = 0; s < SLICES; s++) begin
      for (int pair = 0; pair < BANK_PAIRS; pair++) begin
        collide(s, pair);
      end
    end
    configure(CONFIG_STATUS_CLEAR);
    configure(CONFIG_DEFAULT);

    // capture at edge 4 after a ring reset is ignored, at edge 5 taken
    collide(2, -1);
    run(60);
    ring_reset(RING_RESET_CYCLES, 2);
    expect_ring("capture at edge 4", 1'b0, {4'b0000, CONFIG_DEFAULT});
    ring_reset(RING_RESET_CYCLES + 3, 3);
    expect_ring("capture at edge 5", 1'b0, {4'b0100, CONFIG_DEFAULT});

    // a core reset clears the collision bits of every slice
    collide(-1, -1);
    run(60);
    expect_ring("collision in every slice before the core reset", 1'b1, {4'b1111, CONFIG_DEFAULT});
    core_reset(CORE_RESET_CYCLES, 1'b0);
    run(60);
    expect_ring("collision cleared by core reset", 1'b1, {4'b0000, CONFIG_DEFAULT});

    start_stream(STREAM_RANDOM);
    run(300);
    stop_stream();
  endtask

  // The late captures need the bench top in scripts/late_capture, which holds the synchronizer stage. The
  // sign-off runs must not reach inside dut, so these two tests are not among them.
  task automatic test_late_core();
    set_random_traffic();
    late_power_up(1'b1);
    initialize_registers();
    check_scoreboard = 1'b1;

    // in mid-traffic, with writes at edges 5 (ignored) and 6 (taken)
    start_stream(STREAM_RANDOM);
    run(300);
    core_reset(CORE_RESET_CYCLES, 1'b1, 1'b1);
    start_stream(STREAM_RANDOM);
    run(300);
    stop_stream();
  endtask

  task automatic test_late_ring();
    set_random_traffic();
    late_power_up(1'b0);
    initialize_registers();
    check_scoreboard = 1'b1;
    start_stream(STREAM_RANDOM);
    run(300);
    stop_stream();

    // capture at edge 5 ignored, with a collision bit that a taken capture would show
    collide(2, -1);
    run(60);
    ring_reset(RING_RESET_CYCLES, 2, 1'b1);
    compare_ring_enable = 1'b0;
    expect_ring("late capture of ring_rst_n, capture at edge 5 after the rise", 1'b0, {4'b0000, CONFIG_DEFAULT});
    compare_ring_enable = 1'b1;
    expect_ring("collision after the ring reset", 1'b1, {4'b0100, CONFIG_DEFAULT});
    start_stream(STREAM_RANDOM);
    run(300);
    stop_stream();
  endtask

  // Registers of element group 6 in bank pair `pair`, a different row on each call
  int sweep_row;

  function automatic int sweep_register(input int pair);
    sweep_row = (sweep_row + 1) % 16;
    return ((pair - 6) & 3) + 4 * sweep_row;
  endfunction

  // Probe each tag with a second source in its bank pair: the probe conflicts with itself only if the tag missed.
  task automatic probe_tags(input int registers [$], input int partners [$]);
    int probe;

    for (int i = 0; i < registers.size(); i++) begin
      probe = create_uop(3'b011, registers[i], partners[i], 0, 6, 1'b0, 0);
      send(i % 2, probe);
      wait_idle();
    end
  endtask

  // Conflict fills and reuse fills of three-source micro-ops for each pattern of bank pairs, with no source or one
  // source cached beforehand, then of two picks in one cycle. The model decides every hit of the probes.
  task automatic fill_sweep();
    int patterns [5][3];
    int registers [$];
    int partners [$];
    int uop;
    int other;
    int older_half;

    patterns = '{'{0, 0, 0}, '{0, 0, 1}, '{0, 1, 0}, '{1, 0, 0}, '{0, 1, 2}};
    for (int reuse = 1; reuse >= 0; reuse--) begin
      configure(reuse ? CONFIG_DEFAULT : CONFIG_NO_REUSE);
      for (int pattern = 0; pattern < 5; pattern++) begin
        for (int cached = -1; cached < 3; cached++) begin
          registers.delete();
          partners.delete();
          for (int k = 0; k < 3; k++) begin
            registers.push_back(sweep_register(patterns[pattern][k] + pattern + cached));
            partners.push_back(sweep_register(patterns[pattern][k] + pattern + cached));
            refresh(tag_of(registers[k], 6));
            refresh(tag_of(partners[k], 6));
          end
          run(4);
          if (cached >= 0) begin
            uop = create_uop(3'b011, registers[cached], partners[cached], 0, 6, 1'b0, 0);
            send(0, uop);
            wait_idle();
          end
          uop = create_uop(3'b111, registers[0], registers[1], registers[2], 6, 1'b0, 0);
          send(pattern % 2, uop);
          wait_idle();
          probe_tags(registers, partners);
        end
      end

      // older conflict fill beside a younger grant, then the reverse
      for (older_half = 0; older_half < 2; older_half++) begin
        registers.delete();
        partners.delete();
        for (int k = 0; k < 5; k++) begin
          registers.push_back(sweep_register((k < 2) ? 0 : k - 1));
          partners.push_back(sweep_register((k < 2) ? 0 : k - 1));
          refresh(tag_of(registers[k], 6));
          refresh(tag_of(partners[k], 6));
        end
        run(4);
        uop = create_uop(3'b111, registers[0], registers[1], registers[2], 6, 1'b0, 0);
        other = create_uop(3'b011, registers[3], registers[4], 0, 6, 1'b0, 0);
        send(older_half, older_half == 0 ? uop : other);
        send(1 - older_half, older_half == 0 ? other : uop);
        wait_idle();
        probe_tags(registers, partners);
      end
    end
    configure(CONFIG_DEFAULT);
  endtask

  // A reuse fill in its wakeup's own cycle leaves its slot invalid. The wakeup comes one cycle early on purpose:
  // within the lanes' rules no read fills a tag in the cycle of its wakeup. The fill of 9 is made by its last old
  // reader, as fill 1 behind a read of 12 (bank pair 1) when asked.
  function automatic int old_reader_of_9(input int fill);
    if (fill == 0) begin
      return create_uop(3'b001, 9, 0, 0, 1, 1'b0, 0);
    end
    return create_uop(3'b011, 12, 9, 0, 1, 1'b0, 0);
  endfunction

  task automatic expect_early_fill(input int fill, input string name, input longint start);
    if (model.fill_count <= fill || int'(model.fill_tag[fill]) != tag_of(9, 1)) begin
      fail($sformatf("%s: the model made no fill %0d of tag %0d in cycle %0d", name, fill, tag_of(9, 1), start + 1));
      stop_on_errors();
    end
  endtask

  // The consumer is dispatched into `half` in the wakeup's cycle, so it learns of the fill from its half's copy
  // of the fill registers. The older rival takes bank pair 2 in the next cycle, so a consumer that hits the
  // stale slot reaches the lanes a cycle early and with the old value.
  task automatic early_wakeup_fill(input int fill, input int port, input int half);
    int     old_reader;
    int     consumer;
    int     rival;
    longint start;
    string  name;

    name = $sformatf("early wakeup, fill %0d, port %0d, consumer in half %0d", fill, port, half);
    refresh(tag_of(9, 1));
    refresh(tag_of(13, 1));
    refresh(tag_of(10, 1));
    refresh(tag_of(12, 1));
    run(4);

    // rival waits for 10
    renew_tag(tag_of(10, 1));
    rival = create_uop(3'b011, 13, 10, 0, 1, 1'b0, 0);
    send(1 - half, rival);
    cycle();

    // old reader
    old_reader = old_reader_of_9(fill);
    send(1 - half, old_reader);
    start = core_cycle;
    cycle();

    // old reader granted, new 9 woken
    check_rewrite = 1'b0;
    renew_tag(tag_of(9, 1));
    wake(port, tag_of(9, 1), 1'b1);
    wake(1 - port, tag_of(10, 1), 1'b1);
    consumer = create_uop(3'b001, 9, 0, 0, 1, 1'b0, 0);
    send(half, consumer);
    cycle();
    expect_early_fill(fill, name, start);

    wait_idle();
    check_rewrite = 1'b1;
    expect_lane({name, ": old reader"}, old_reader, start + 5);
    expect_lane({name, ": older rival"}, rival, start + 6);
    expect_lane({name, ": consumer that must miss the invalid slot"}, consumer, start + 7);
  endtask

  // The reader is dispatched in the cycle after the fill and finds 9 through the tag array. With 9 and 13 in
  // bank pair 2 it must conflict with itself, while a stale hit on 9 would let it through a cycle early.
  task automatic early_wakeup_late_reader(input int fill, input int port);
    int     old_reader;
    int     reader;
    longint start;
    string  name;

    name = $sformatf("early wakeup, fill %0d, port %0d, later reader", fill, port);
    refresh(tag_of(9, 1));
    refresh(tag_of(13, 1));
    refresh(tag_of(12, 1));
    run(4);

    // old reader
    old_reader = old_reader_of_9(fill);
    send(0, old_reader);
    start = core_cycle;
    cycle();

    // old reader granted, new 9 woken
    check_rewrite = 1'b0;
    renew_tag(tag_of(9, 1));
    wake(port, tag_of(9, 1), 1'b1);
    cycle();
    expect_early_fill(fill, name, start);

    // reader of the new 9
    reader = create_uop(3'b011, 9, 13, 0, 1, 1'b0, 0);
    send(1, reader);
    wait_idle();
    check_rewrite = 1'b1;
    expect_lane({name, ": old reader"}, old_reader, start + 5);
    expect_lane({name, ": reader that must miss the invalid slot"}, reader, start + 8);
  endtask

  task automatic test_directed();
    int     tag;
    int     old_reader;
    int     consumer;
    int     rival;
    int     waiting;
    int     stream_id [16];
    int     victim;
    longint start;

    set_random_traffic();
    offer_percent = 100;
    hold_percent = 100;
    background_percent = 0;
    power_up();
    initialize_registers();
    check_scoreboard = 1'b1;

    // Consumer selected in the first cycle after its wakeup, so the bank is written one edge before the read
    tag = tag_of(9, 1);
    refresh(tag);
    run(4);
    renew_tag(tag);
    consumer = create_uop(3'b001, 9, 0, 0, 1, 1'b0, 0);
    send(0, consumer);
    cycle();
    wake(1, tag, 1'b1);
    start = core_cycle;
    wait_idle();
    expect_lane("first cycle after the wakeup", consumer, start + 5);

    // Last old reader granted one cycle before the new wakeup, with the consumer dispatched in the wakeup's cycle
    refresh(tag);
    run(4);
    old_reader = create_uop(3'b001, 9, 0, 0, 1, 1'b0, 0);
    send(0, old_reader);
    start = core_cycle;
    run(2);
    renew_tag(tag);
    consumer = create_uop(3'b010, 0, 9, 0, 1, 1'b0, 0);
    send(1, consumer);
    wake(0, tag, 1'b1);
    wait_idle();
    expect_lane("old reader", old_reader, start + 5);
    expect_lane("consumer dispatched in the wakeup cycle", consumer, start + 7);

    // reuse fill in the wakeup's own cycle
    for (int fill = 0; fill < 2; fill++) begin
      for (int port = 0; port < 2; port++) begin
        early_wakeup_fill(fill, port, 1);
        early_wakeup_fill(fill, port, 0);
        early_wakeup_late_reader(fill, port);
      end
    end

    // Starvation of the younger pick by a stream of older picks on bank pair 0 (allowed in the base design)
    for (int i = 0; i < 16; i++) begin
      refresh(tag_of(4 * i, 0));
    end
    run(4);
    renew_tag(tag_of(1, 0));
    for (int i = 0; i < 15; i++) begin
      stream_id[i] = create_uop(3'b011, 4 * i, 1, 0, 0, 1'b0, 0);
      send(0, stream_id[i]);
    end
    victim = create_uop(3'b011, 60, 1, 0, 0, 1'b0, 0);
    run(16);
    send(1, victim);
    run(2);
    wake(0, tag_of(1, 0), 1'b1);
    start = core_cycle;
    wait_idle();
    for (int i = 0; i < 15; i++) begin
      expect_lane("older stream", stream_id[i], start + 5 + i);
    end
    expect_lane("starved younger pick", victim, start + 20);

    // Three sources on one bank pair: two conflict fills, then the grant
    for (int i = 0; i < 3; i++) begin
      refresh(tag_of(20 + 4 * i, 2));
    end
    run(4);
    consumer = create_uop(3'b111, 20, 24, 28, 2, 1'b0, 0);
    send(0, consumer);
    start = core_cycle;
    wait_idle();
    expect_lane("two conflict fills", consumer, start + 7);

    // Both picks need the same row: the younger is cancelled, then hits the older one's fill
    refresh(tag_of(33, 5));
    run(4);
    rival = create_uop(3'b001, 33, 0, 0, 5, 1'b0, 0);
    consumer = create_uop(3'b100, 0, 0, 33, 5, 1'b0, 0);
    send(0, rival);
    send(1, consumer);
    start = core_cycle;
    wait_idle();
    expect_lane("same row, older", rival, start + 5);
    expect_lane("same row, younger", consumer, start + 6);

    // Duplicate sources, including one behind an unused source naming the same register
    refresh(tag_of(41, 3));
    refresh(tag_of(42, 3));
    run(4);
    consumer = create_uop(3'b111, 41, 42, 41, 3, 1'b0, 0);
    send(0, consumer);
    rival = create_uop(3'b110, 42, 42, 42, 3, 1'b0, 0);
    send(1, rival);
    wait_idle();
    consumer = create_uop(3'b111, 50, 50, 50, 6, 1'b0, 0);
    send(0, consumer);
    wait_idle();

    // Two self-conflicting picks on different bank pairs make two conflict fills in one cycle
    refresh(tag_of(16, 0));
    refresh(tag_of(20, 0));
    refresh(tag_of(17, 0));
    refresh(tag_of(21, 0));
    run(4);
    rival = create_uop(3'b011, 16, 20, 0, 0, 1'b0, 0);
    consumer = create_uop(3'b101, 17, 0, 21, 0, 1'b0, 0);
    send(0, rival);
    send(1, consumer);
    start = core_cycle;
    wait_idle();
    expect_lane("conflict fill pair, older", rival, start + 6);
    expect_lane("conflict fill pair, younger", consumer, start + 6);

    // A full half stalls dispatch, and rename folds the wakeups of every stalled cycle
    renew_tag(tag_of(3, 4));
    for (int i = 0; i < 16; i++) begin
      waiting = create_uop(3'b001, 3, 0, 0, 4, 1'b0, 0);
      send(0, waiting);
    end
    renew_tag(tag_of(5, 4));
    consumer = create_uop(3'b011, 5, 6, 0, 4, 1'b0, 0);
    send(0, consumer);
    run(20);
    for (int i = 0; i < 8; i++) begin
      tag = tag_of(30 + i, i);
      renew_tag(tag);
      wake(1, tag, 1'b1);
      if (i == 3) begin
        wake(0, tag_of(5, 4), 1'b1);
      end
      cycle();
    end
    wake(0, tag_of(3, 4), 1'b1);
    wait_idle();

    fill_sweep();

    // Random traffic closes the run
    background_percent = 30;
    start_stream(STREAM_RANDOM);
    run(600);
    stop_stream();
  endtask

  // Counterexamples of the protocol models (doc/models.rst), named by their model/Makefile variants. The models'
  // tags 0, 1 and 2 are x, y and z below: x and y share bank pair 3 in different rows, and z is in bank pair 0.
  task automatic test_protocol();
    int     x;
    int     y;
    int     z;
    int     w;
    int     port;
    int     older;
    int     younger;
    int     later [2];
    longint start;

    set_random_traffic();
    offer_percent = 100;
    hold_percent = 100;
    background_percent = 0;
    power_up();
    initialize_registers();
    check_scoreboard = 1'b1;
    x = tag_of(12, 3);
    y = tag_of(16, 3);
    z = tag_of(13, 3);
    w = tag_of(14, 3);

    // select_loop_dropready: the cancelled younger pick is granted in the next cycle
    for (int reuse = 1; reuse >= 0; reuse--) begin
      configure(reuse ? CONFIG_DEFAULT : CONFIG_NO_REUSE);
      refresh(x);
      run(4);
      older = create_uop(3'b001, 12, 0, 0, 3, 1'b0, 0);
      younger = create_uop(3'b001, 12, 0, 0, 3, 1'b0, 0);
      send(0, older);
      send(1, younger);
      start = core_cycle;
      wait_idle();
      expect_lane("same row, older", older, start + 5);
      expect_lane("same row, cancelled younger", younger, start + 6);
    end
    configure(CONFIG_DEFAULT);

    // select_loop_streak: the younger pick loses to the older one's conflict fill and then to its grant
    refresh(x);
    refresh(y);
    run(4);
    older = create_uop(3'b011, 12, 16, 0, 3, 1'b0, 0);
    younger = create_uop(3'b011, 12, 16, 0, 3, 1'b0, 0);
    send(0, older);
    send(1, younger);
    start = core_cycle;
    cycle();
    for (int h = 0; h < 2; h++) begin
      later[h] = create_uop(3'b001, 12, 0, 0, 3, 1'b0, 0);
      send(h, later[h]);
    end
    wait_idle();
    expect_lane("conflict fill, then grant", older, start + 6);
    expect_lane("younger pick cancelled twice", younger, start + 7);
    expect_lane("hit beside the younger pick", later[0], start + 7);
    expect_lane("hit behind the younger pick", later[1], start + 8);

    // select_loop_disabled: with the cache off the younger pick stayed cancelled behind a self-conflicting one
    // that never got its fill. With reuse fills off the self conflict now waits one cycle for its conflict fill,
    // and with them on it hits the earlier reuse fill of x.
    for (int reuse = 1; reuse >= 0; reuse--) begin
      configure(reuse ? CONFIG_DEFAULT : CONFIG_NO_REUSE);
      refresh(x);
      refresh(y);
      refresh(z);
      run(4);
      older = create_uop(3'b001, 12, 0, 0, 3, 1'b0, 0);
      younger = create_uop(3'b001, 13, 0, 0, 3, 1'b0, 0);
      send(0, older);
      send(1, younger);
      start = core_cycle;
      cycle();
      later[0] = create_uop(3'b011, 12, 16, 0, 3, 1'b0, 0);
      later[1] = create_uop(3'b001, 12, 0, 0, 3, 1'b0, 0);
      send(0, later[0]);
      send(1, later[1]);
      wait_idle();
      expect_lane("first pick on bank pair 3", older, start + 5);
      expect_lane("first pick on bank pair 0", younger, start + 5);
      expect_lane("self conflict beside a cancelled pick", later[0], start + 7 - reuse);
      expect_lane("pick behind the self conflict", later[1], start + 7 - reuse);
    end
    configure(CONFIG_DEFAULT);

    // ocache_noinvalidate: a wakeup while reuse fills are off must still invalidate the slot, or the reader
    // below hits the old x and skips its conflict fill
    refresh(x);
    refresh(y);
    run(4);
    older = create_uop(3'b001, 12, 0, 0, 3, 1'b0, 0);
    send(0, older);
    wait_idle();
    configure(CONFIG_NO_REUSE);
    refresh(x);
    run(4);
    configure(CONFIG_DEFAULT);
    younger = create_uop(3'b011, 12, 16, 0, 3, 1'b0, 0);
    send(1, younger);
    start = core_cycle;
    wait_idle();
    expect_lane("reader after a wakeup with reuse fills off", younger, start + 6);

    // ocache_early_nokill, legal edge: the wakeup of the new x comes in the cycle after the grant of its last
    // old reader, whose reuse fill is then in the tag array. A reader dispatched with that wakeup must miss.
    refresh(x);
    refresh(y);
    run(4);
    older = create_uop(3'b001, 12, 0, 0, 3, 1'b0, 0);
    send(0, older);
    start = core_cycle;
    run(2);
    renew_tag(x);
    younger = create_uop(3'b011, 12, 16, 0, 3, 1'b0, 0);
    send(1, younger);
    wake(0, x, 1'b1);
    wait_idle();
    expect_lane("last old reader", older, start + 5);
    expect_lane("reader dispatched with the wakeup", younger, start + 8);

    // ocache_early_nokill as found: the reuse fill of the last old reader meets the wakeup of the new x. The
    // lanes break their rule here on purpose.
    refresh(x);
    refresh(y);
    refresh(z);
    run(4);
    older = create_uop(3'b001, 12, 0, 0, 3, 1'b0, 0);
    send(0, older);
    start = core_cycle;
    cycle();
    check_rewrite = 1'b0;
    renew_tag(x);
    renew_tag(z);
    younger = create_uop(3'b011, 12, 16, 0, 3, 1'b0, 0);
    send(1, younger);
    wake(0, x, 1'b1);
    wake(1, z, 1'b1);
    wait_idle();
    check_rewrite = 1'b1;
    expect_lane("last old reader", older, start + 5);
    expect_lane("reader of the new x", younger, start + 7);

    // The same on each wakeup port, with the reader dispatched a few cycles later. It finds x through the
    // tag array and not through its own wakeup.
    for (port = 0; port < 2; port++) begin
      refresh(x);
      refresh(y);
      run(4);
      older = create_uop(3'b001, 12, 0, 0, 3, 1'b0, 0);
      send(0, older);
      start = core_cycle;
      cycle();
      check_rewrite = 1'b0;
      renew_tag(x);
      wake(port, x, 1'b1);
      run(3);
      younger = create_uop(3'b011, 12, 16, 0, 3, 1'b0, 0);
      send(1, younger);
      wait_idle();
      check_rewrite = 1'b1;
      expect_lane("last old reader", older, start + 5);
      expect_lane("later reader of the new x", younger, start + 10);
    end

    // And with the reader of the new x already queued, as in the model's trace. The last old reader waits for
    // w (bank pair 1) so that it is granted in the cycle of the wakeup of x, and x is its first or second fill.
    for (int variant = 0; variant < 4; variant++) begin
      port = variant % 2;
      refresh(x);
      refresh(y);
      run(4);
      renew_tag(w);
      older = (variant < 2) ? create_uop(3'b011, 12, 14, 0, 3, 1'b0, 0) : create_uop(3'b011, 14, 12, 0, 3, 1'b0, 0);
      send(0, older);
      run(2);
      check_rewrite = 1'b0;
      renew_tag(x);
      younger = create_uop(3'b011, 12, 16, 0, 3, 1'b0, 0);
      send(1, younger);
      run(3);
      wake(1 - port, w, 1'b1);
      cycle();
      wake(port, x, 1'b1);
      start = core_cycle;
      wait_idle();
      check_rewrite = 1'b1;
      expect_lane("last old reader, granted in the wakeup cycle", older, start + 4);
      expect_lane("queued reader of the new x", younger, start + 6);
    end

    start_stream(STREAM_RANDOM);
    run(300);
    stop_stream();
  endtask

  // Main
  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = {32'h9e3779b9, seed} ^ 64'h5851f42d4c957f2d;
    void'(random_word());

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_ring_en = 1'b0;
    scan_in = '0;
    dispatch_valid = '0;
    dispatch_src_valid = '0;
    dispatch_src_preg = '0;
    dispatch_src_ready = '0;
    dispatch_egroup = '0;
    dispatch_payload = '0;
    wakeup_valid = '0;
    wakeup_preg = '0;
    wakeup_egroup = '0;
    writeback_valid = '0;
    writeback_preg = '0;
    writeback_egroup = '0;
    writeback_data = '0;
    refill_in_valid = 1'b0;
    refill_in_data = '0;
    refill_in_ecc = '0;
    ring_in_data = 1'b0;
    ring_in_shift = 1'b0;
    ring_in_update = 1'b0;
    ring_in_capture = 1'b0;
    config_seen = 1'b0;
    core_capture_late = 1'b0;
    ring_capture_late = 1'b0;

    core_cycle = 0;
    stream = STREAM_NONE;
    generate_enable = 1'b0;
    live_limit = 20;
    offer_percent = 100;
    hold_percent = 100;
    refill_percent = 30;
    latency_min = 1;
    latency_max = 1;
    duplicate_percent = 0;
    no_dest_percent = 0;
    background_percent = 0;
    random_ports = 1'b0;
    junk_inputs = 1'b0;
    compare_core_enable = 1'b1;
    compare_ring_enable = 1'b1;
    check_rules = 1'b1;
    check_wakeup_pairs = 1'b1;
    check_writeback_tags = 1'b1;
    check_rewrite = 1'b1;
    check_scoreboard = 1'b1;
    suppress_forward = 1'b0;
    force_config_seen = 1'b0;
    bench_running = 1'b0;
    track_inputs = 1'b0;
    input_rose = '0;
    input_fell = '0;
    input_last = '0;
    count_lanes = 1'b0;
    lane_count = 0;
    next_uop = 0;
    sweep_row = 0;
    outstanding = 0;
    last_lane_cycle = 0;
    ring_busy = 1'b0;
    ring_out_seen = 1'b0;
    toggle_history = '0;
    forwarded_toggle = 1'b0;
    error_count = 0;
    waiting_source_count = 0;
    early_wakeup_count = 0;
    stalled_wakeup_count = 0;
    unsettled_cycle = 0;
    settled = 1'b0;
    select_count = 0;
    select_min = WATCHDOG_CYCLES;
    select_max = 0;
    refill_count = 0;
    refill_min = WATCHDOG_CYCLES;
    refill_max = 0;
    bank_watch_last = 1'b0;
    conflict_fills_seen = 0;
    bank_read_count = 0;
    bank_write_count = 0;
    for (int i = 0; i < 2; i++) begin
      read_plan_known[i] = 1'b0;
      read_plan_pairs[i] = '0;
    end
    for (int i = 0; i < OCACHE_ENTRIES; i++) begin
      slot_seen_valid[i] = 1'b0;
      slot_seen_tag[i] = '0;
    end
    override_slice = -1;
    override_tag = '0;
    refill_force = 1'b0;
    previous_wakeup_valid = '0;
    for (int w = 0; w < 2; w++) begin
      manual_valid[w] = 1'b0;
      manual_tag[w] = '0;
      manual_record[w] = 1'b0;
      wake_valid[w] = 1'b0;
      wake_tag[w] = '0;
      wake_record[w] = 1'b0;
      wake_counted[w] = 1'b0;
      next_writeback_valid[w] = 1'b0;
      next_writeback_tag[w] = '0;
      next_writeback_data[w] = '0;
      next_writeback_counted[w] = 1'b0;
      previous_wakeup_tag[w] = '0;
      offered_id[w] = -1;
      offered_accepted[w] = 1'b0;
      offered_fields[w] = '0;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_ready[t] = 1'b0;
      port_woken[t] = 1'b0;
      tag_version[t] = '0;
      last_wake_cycle[t] = -1;
      for (int v = 0; v < 2; v++) begin
        tag_wake_cycle[t][v] = -1;
        tag_value[t][v] = '0;
      end
    end
    for (int p = 0; p < PREGS; p++) begin
      preg_readers[p] = 0;
      preg_writes[p] = 0;
      preg_live[p] = 1'b0;
      preg_taken[p] = 1'b0;
    end
    for (int i = 0; i < UOP_SLOTS; i++) begin
      uop_table[i] = '0;
      uop_in_flight[i] = 1'b0;
      uop_lane_cycle[i] = -1;
      select_cycle[i] = -1;
      select_half[i] = 0;
      select_sources[i] = '0;
    end

    case (test_name)
      "workload":    test_workload(1'b0);
      "alternating": test_workload(1'b1);
      "random":      test_random();
      "resets":      test_resets();
      "ring":        test_ring();
      "directed":    test_directed();
      "protocol":    test_protocol();
      "late_core":   test_late_core();
      "late_ring":   test_late_ring();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    run(4);
    $display("model: %0d grants, %0d cancels, %0d conflict fills, %0d cache hits", model.grant_count, model.cancel_count,
             model.conflict_fill_count, model.hit_count);
    $display("bench: %0d sources dispatched before their wakeup, %0d woken in their dispatch cycle, %0d woken while their offer stalled",
             waiting_source_count, early_wakeup_count, stalled_wakeup_count);
    $display("bank macros: %0d reads and %0d writes checked", bank_read_count, bank_write_count);
    if (bank_read_count == 0 || bank_write_count == 0) begin
      fail("no bank macro read or write was checked");
    end
    if (select_count > 0) begin
      $display("select to lane: %0d micro-ops measured, %0d to %0d cycles", select_count, select_min, select_max);
    end
    if (refill_count == 0) begin
      fail("no refill beat was measured");
    end else begin
      $display("refill: %0d beats measured", refill_count);
      $display("FIGURE refill_cycles_min %0d", refill_min);
      $display("FIGURE refill_cycles_max %0d", refill_max);
    end
    stop_on_errors();
    $display("BENCH PASS");
    $finish;
  end

endmodule
