// Reference model of skive_vrf for the testbench, cycle accurate at the ports
module skive_vrf_model
  import vrf_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic            scan_en,
  input  logic            scan_ring_en,
  input  logic [5:0]      scan_in,

  input  logic [1:0]      dispatch_valid,
  input  logic [5:0]      dispatch_src_valid,
  input  logic [35:0]     dispatch_src_preg,
  input  logic [5:0]      dispatch_src_ready,
  input  logic [5:0]      dispatch_egroup,
  input  logic [183:0]    dispatch_payload,

  input  logic [1:0]      wakeup_valid,
  input  logic [11:0]     wakeup_preg,
  input  logic [5:0]      wakeup_egroup,

  input  logic [7:0]      writeback_valid,
  input  logic [47:0]     writeback_preg,
  input  logic [23:0]     writeback_egroup,
  input  logic [1023:0]   writeback_data,

  input  logic            refill_in_valid,
  input  logic [511:0]    refill_in_data,
  input  logic [63:0]     refill_in_ecc,

  input  logic            ring_in_data,
  input  logic            ring_in_shift,
  input  logic            ring_in_update,
  input  logic            ring_in_capture,

  // The ring-to-core crossing has no exact edge, so the bench tells us when the core sees an update.
  input  logic            config_seen,

  output logic [1:0]      expected_dispatch_ready,
  output logic [1:0]      expected_lane_valid,
  output logic [183:0]    expected_lane_payload,
  output logic [23:0]     expected_operand_valid,
  output logic [3071:0]   expected_operand_data,
  output logic            expected_refill_out_valid,
  output logic [511:0]    expected_refill_out_data,
  output logic [63:0]     expected_refill_out_ecc,
  output logic            expected_ring_out_data,

  // where the expected values are defined
  output logic            core_known,
  output logic            ring_known,
  output logic [1:0]      lane_payload_known,
  output logic [23:0]     operand_data_known,
  output logic            refill_out_known,

  output logic            config_toggle
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROWS = 2 ** ROW_BITS;
  localparam int ENTRY_BITS = $clog2(HALF_ENTRIES);

  // bit 0 reuse_fill_enable, bit 1 dual_issue_enable, bit 2 status_clear
  localparam logic [2:0] CONFIG_DEFAULT = 3'b011;
  localparam logic [6:0] RING_DEFAULT = {4'b0000, CONFIG_DEFAULT};

  typedef logic [TAG_BITS-1:0] tag_t;

  typedef struct packed {
    logic                              valid;
    logic [63:0]                       age;
    logic [SOURCES-1:0]                src_valid;
    logic [SOURCES-1:0]                src_ready;
    logic [SOURCES-1:0][PREG_BITS-1:0] src_preg;
    logic [EGROUP_BITS-1:0]            egroup;
    logic [PAYLOAD_BITS-1:0]           payload;
  } entry_t;

  typedef struct packed {
    logic                              valid;
    logic [PAYLOAD_BITS-1:0]           payload;
    logic [SOURCES-1:0]                src_valid;
    logic [SOURCES-1:0][TAG_BITS-1:0]  src_tag;
  } grant_t;

  typedef struct packed {
    logic                              present;
    logic [ENTRY_BITS-1:0]             entry;
    logic [SOURCES-1:0]                need_read;
    logic                              self_conflict;
    logic [1:0]                        conflict_source;
    logic [BANK_PAIRS-1:0]             claim;
  } pick_t;

  // Core domain
  logic [3:0]              core_reset_sync;
  entry_t                  queue [2][HALF_ENTRIES];
  logic [HALF_ENTRIES-1:0] allocatable [2];
  logic [63:0]             next_age;

  logic                    slot_valid [OCACHE_ENTRIES];
  tag_t                    slot_tag [OCACHE_ENTRIES];
  int                      fill_pointer;
  tag_t                    fill_tag [8];
  int                      fill_count;

  grant_t                  grant_stage [2];
  grant_t                  address_stage [2];
  grant_t                  read_stage [2];
  logic [LANE_BITS-1:0]    read_data [2][SLICES][SOURCES];
  logic                    read_known [2][SLICES][SOURCES];

  logic [LANE_BITS-1:0]    bank [SLICES][BANK_PAIRS][ROWS];
  logic                    bank_known [SLICES][BANK_PAIRS][ROWS];
  int                      write_count;
  int                      write_slice [SLICES * WRITEBACK_PORTS];
  logic [1:0]              write_pair [SLICES * WRITEBACK_PORTS];
  logic [ROW_BITS-1:0]     write_row [SLICES * WRITEBACK_PORTS];

  logic                    held_valid [SLICES][WRITEBACK_PORTS];
  tag_t                    held_tag [SLICES][WRITEBACK_PORTS];
  logic [LANE_BITS-1:0]    held_data [SLICES][WRITEBACK_PORTS];
  logic                    held_doubtful [SLICES][WRITEBACK_PORTS];

  logic                    refill_stage_valid;
  logic [511:0]            refill_stage_data;
  logic [63:0]             refill_stage_ecc;

  logic [2:0]              applied_config;
  logic                    config_pending;
  logic [2:0]              pending_config;
  logic [SLICES-1:0]       collision;

  // Ring domain
  logic [3:0]              ring_reset_sync;
  logic                    shift_strobe;
  logic                    capture_strobe;
  logic                    update_strobe;
  logic                    data_strobe;
  logic [6:0]              ring_position;
  logic [2:0]              held_config;
  logic                    release_update;
  logic [SLICES-1:0]       collision_sync1;
  logic [SLICES-1:0]       collision_sync2;

  // Event counts for the bench's summary
  int unsigned             grant_count;
  int unsigned             cancel_count;
  int unsigned             conflict_fill_count;
  int unsigned             hit_count;

  // Tags
  function automatic logic [1:0] bank_of(tag_t tag);
    return tag[4:3] + tag[1:0];
  endfunction

  function automatic logic [ROW_BITS-1:0] row_of(tag_t tag);
    return {tag[8:3], tag[2]};
  endfunction

  function automatic tag_t source_tag(entry_t op, int k);
    return {op.src_preg[k], op.egroup};
  endfunction

  function automatic logic woken(tag_t tag);
    for (int w = 0; w < WRITEBACK_PORTS; w++) begin
      if (wakeup_valid[w] && {wakeup_preg[6*w +: 6], wakeup_egroup[3*w +: 3]} == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic cached(tag_t tag);
    for (int i = 0; i < OCACHE_ENTRIES; i++) begin
      if (slot_valid[i] && slot_tag[i] == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic issue_ready(entry_t op);
    return op.valid && ((~op.src_valid | op.src_ready) == '1);
  endfunction

  // Sources that need a read, and the bank pairs that the pick claims
  function automatic pick_t evaluate_pick(entry_t op, int entry);
    pick_t      pick;
    logic [1:0] pair [SOURCES];
    logic       duplicate;

    pick = '0;
    pick.present = 1'b1;
    pick.entry = ENTRY_BITS'(entry);

    for (int k = 0; k < SOURCES; k++) begin
      duplicate = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (op.src_valid[j] && op.src_preg[j] == op.src_preg[k]) begin
          duplicate = 1'b1;
        end
      end
      pair[k] = bank_of(source_tag(op, k));
      pick.need_read[k] = op.src_valid[k] && !duplicate && !cached(source_tag(op, k));
    end

    for (int k = SOURCES - 1; k >= 0; k--) begin
      for (int j = 0; j < SOURCES; j++) begin
        if (j != k && pick.need_read[k] && pick.need_read[j] && pair[j] == pair[k]) begin
          pick.self_conflict = 1'b1;
          pick.conflict_source = 2'(k);
        end
      end
    end

    if (pick.self_conflict) begin
      pick.claim[pair[pick.conflict_source]] = 1'b1;
    end else begin
      for (int k = 0; k < SOURCES; k++) begin
        if (pick.need_read[k]) begin
          pick.claim[pair[k]] = 1'b1;
        end
      end
    end
    return pick;
  endfunction

  function automatic entry_t dispatched_entry(int h);
    entry_t op;
    int     i;

    op = '0;
    op.valid = 1'b1;
    op.egroup = dispatch_egroup[3*h +: 3];
    op.payload = dispatch_payload[PAYLOAD_BITS*h +: PAYLOAD_BITS];
    for (int k = 0; k < SOURCES; k++) begin
      i = 3 * h + k;
      op.src_valid[k] = dispatch_src_valid[i];
      op.src_preg[k] = dispatch_src_preg[6*i +: 6];
      op.src_ready[k] = !op.src_valid[k] || dispatch_src_ready[i] || woken({op.src_preg[k], op.egroup});
    end
    return op;
  endfunction

  // Lane control and operands of the grant from three cycles ago
  task automatic drive_outputs();
    int o;

    for (int h = 0; h < 2; h++) begin
      expected_lane_valid[h] = read_stage[h].valid;
      if (read_stage[h].valid) begin
        expected_lane_payload[PAYLOAD_BITS*h +: PAYLOAD_BITS] = read_stage[h].payload;
        lane_payload_known[h] = 1'b1;
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < SOURCES; k++) begin
          o = OPERANDS * s + SOURCES * h + k;
          expected_operand_valid[o] = read_stage[h].valid && read_stage[h].src_valid[k];
          if (expected_operand_valid[o]) begin
            expected_operand_data[LANE_BITS*o +: LANE_BITS] = read_data[h][s][k];
            operand_data_known[o] = read_known[h][s][k];
          end
        end
      end
    end
  endtask

  // Writebacks registered one edge ago reach their bank pair
  task automatic write_banks(input logic status_clear);
    logic [SLICES-1:0] collided;
    logic [1:0]        pair;
    logic [ROW_BITS-1:0] row;

    write_count = 0;
    for (int s = 0; s < SLICES; s++) begin
      collided[s] = held_valid[s][0] && held_valid[s][1] && bank_of(held_tag[s][0]) == bank_of(held_tag[s][1]);
      for (int w = 0; w < WRITEBACK_PORTS; w++) begin
        if (held_valid[s][w] && !(collided[s] && w == 1)) begin
          pair = bank_of(held_tag[s][w]);
          row = row_of(held_tag[s][w]);
          bank[s][pair][row] = held_data[s][w];
          bank_known[s][pair][row] = !held_doubtful[s][w];
          write_slice[write_count] = s;
          write_pair[write_count] = pair;
          write_row[write_count] = row;
          write_count++;
        end
      end
    end

    if (status_clear) begin
      collision <= '0;
    end else begin
      collision <= collision | collided;
    end
  endtask

  function automatic logic written_now(int s, logic [1:0] pair, logic [ROW_BITS-1:0] row);
    for (int i = 0; i < write_count; i++) begin
      if (write_slice[i] == s && write_pair[i] == pair && write_row[i] == row) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Bank pairs sampled for the grant from two cycles ago
  task automatic read_banks();
    tag_t                tag;
    logic [1:0]          pair;
    logic [ROW_BITS-1:0] row;

    for (int h = 0; h < 2; h++) begin
      read_stage[h] = address_stage[h];
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < SOURCES; k++) begin
          tag = address_stage[h].src_tag[k];
          pair = bank_of(tag);
          row = row_of(tag);
          read_data[h][s][k] = bank[s][pair][row];
          // A write and a read of one row at one edge is excluded by the wakeup rules, so the data is not defined.
          read_known[h][s][k] = bank_known[s][pair][row] && !written_now(s, pair, row);
        end
      end
    end
  endtask

  task automatic capture_writebacks(input logic doubtful);
    int i;

    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < WRITEBACK_PORTS; w++) begin
        i = WRITEBACK_PORTS * s + w;
        held_valid[s][w] = writeback_valid[i];
        held_tag[s][w] = {writeback_preg[6*i +: 6], writeback_egroup[3*i +: 3]};
        held_data[s][w] = writeback_data[LANE_BITS*i +: LANE_BITS];
        held_doubtful[s][w] = doubtful;
      end
    end
  endtask

  task automatic advance_refill();
    expected_refill_out_valid = refill_stage_valid;
    if (refill_stage_valid) begin
      expected_refill_out_data = refill_stage_data;
      expected_refill_out_ecc = refill_stage_ecc;
      refill_out_known = 1'b1;
    end
    refill_stage_valid = refill_in_valid;
    if (refill_in_valid) begin
      refill_stage_data = refill_in_data;
      refill_stage_ecc = refill_in_ecc;
    end
  endtask

  // Select, grant, cancel, fills, wakeups and dispatch of one cycle
  task automatic issue(input logic [2:0] config_now);
    logic                    reuse_fill_enable;
    logic                    dual_issue_enable;
    logic [HALF_ENTRIES-1:0] was_valid [2];
    logic [HALF_ENTRIES-1:0] filled [2];
    pick_t                   pick [2];
    logic                    proceed [2];
    int                      order [2];
    int                      best;
    int                      h;
    int                      e;
    int                      taken;
    int                      slot;
    entry_t                  op;

    reuse_fill_enable = config_now[0];
    dual_issue_enable = config_now[1];

    // oldest ready entry of each half
    for (h = 0; h < 2; h++) begin
      best = -1;
      for (e = 0; e < HALF_ENTRIES; e++) begin
        was_valid[h][e] = queue[h][e].valid;
        if (issue_ready(queue[h][e]) && (best < 0 || queue[h][e].age < queue[h][best].age)) begin
          best = e;
        end
      end
      pick[h] = (best < 0) ? '0 : evaluate_pick(queue[h][best], best);
    end

    // port grant
    order[0] = 0;
    if (pick[1].present && (!pick[0].present || queue[1][pick[1].entry].age < queue[0][pick[0].entry].age)) begin
      order[0] = 1;
    end
    order[1] = 1 - order[0];
    proceed[order[0]] = pick[order[0]].present;
    proceed[order[1]] = pick[order[1]].present && dual_issue_enable
                        && (pick[order[1]].claim & pick[order[0]].claim) == '0;

    // fill candidates: conflict fills, then reuse fills
    fill_count = 0;
    for (int i = 0; i < 2; i++) begin
      h = order[i];
      if (proceed[h] && pick[h].self_conflict) begin
        fill_tag[fill_count] = source_tag(queue[h][pick[h].entry], int'(pick[h].conflict_source));
        fill_count++;
      end
    end
    for (int i = 0; i < 2; i++) begin
      h = order[i];
      if (reuse_fill_enable && proceed[h] && !pick[h].self_conflict) begin
        for (int k = 0; k < SOURCES; k++) begin
          if (pick[h].need_read[k]) begin
            fill_tag[fill_count] = source_tag(queue[h][pick[h].entry], k);
            fill_count++;
          end
        end
      end
    end

    // grants leave the queue
    for (h = 0; h < 2; h++) begin
      if (pick[h].present && !proceed[h]) begin
        cancel_count++;
      end
      if (proceed[h] && pick[h].self_conflict) begin
        conflict_fill_count++;
      end
      grant_stage[h] = '0;
      if (proceed[h] && !pick[h].self_conflict) begin
        op = queue[h][pick[h].entry];
        grant_stage[h].valid = 1'b1;
        grant_stage[h].payload = op.payload;
        grant_stage[h].src_valid = op.src_valid;
        for (int k = 0; k < SOURCES; k++) begin
          grant_stage[h].src_tag[k] = source_tag(op, k);
        end
        queue[h][pick[h].entry].valid = 1'b0;
        grant_count++;
        for (int k = 0; k < SOURCES; k++) begin
          if (op.src_valid[k] && cached(source_tag(op, k))) begin
            hit_count++;
          end
        end
      end
    end

    // operand-cache tags
    for (int i = 0; i < OCACHE_ENTRIES; i++) begin
      if (slot_valid[i] && woken(slot_tag[i])) begin
        slot_valid[i] = 1'b0;
      end
    end
    taken = (fill_count < 2) ? fill_count : 2;
    for (int f = 0; f < taken; f++) begin
      slot = (fill_pointer + f) % OCACHE_ENTRIES;
      slot_tag[slot] = fill_tag[f];
      slot_valid[slot] = !woken(fill_tag[f]);
    end
    fill_pointer = (fill_pointer + taken) % OCACHE_ENTRIES;

    // wakeups of queued sources
    for (h = 0; h < 2; h++) begin
      for (e = 0; e < HALF_ENTRIES; e++) begin
        for (int k = 0; k < SOURCES; k++) begin
          if (queue[h][e].src_valid[k] && woken(source_tag(queue[h][e], k))) begin
            queue[h][e].src_ready[k] = 1'b1;
          end
        end
      end
    end

    // dispatch into the lowest allocatable entry, half 0 first
    for (h = 0; h < 2; h++) begin
      filled[h] = '0;
      if (dispatch_valid[h] && expected_dispatch_ready[h]) begin
        best = -1;
        for (e = HALF_ENTRIES - 1; e >= 0; e--) begin
          if (allocatable[h][e]) begin
            best = e;
          end
        end
        queue[h][best] = dispatched_entry(h);
        queue[h][best].age = next_age;
        next_age++;
        filled[h][best] = 1'b1;
      end
    end

    // An entry freed by this cycle's grant is not allocatable in the next cycle.
    for (h = 0; h < 2; h++) begin
      allocatable[h] = ~was_valid[h] & ~filled[h];
      expected_dispatch_ready[h] = |allocatable[h];
    end
  endtask

  task automatic reset_core();
    // Writebacks taken at the edges just before the reset acted may or may not reach their bank pair.
    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < WRITEBACK_PORTS; w++) begin
        if (held_valid[s][w] && held_doubtful[s][w]) begin
          bank_known[s][bank_of(held_tag[s][w])][row_of(held_tag[s][w])] = 1'b0;
        end
        held_valid[s][w] = 1'b0;
      end
    end

    for (int h = 0; h < 2; h++) begin
      for (int e = 0; e < HALF_ENTRIES; e++) begin
        queue[h][e].valid = 1'b0;
      end
      allocatable[h] = '0;
      grant_stage[h] = '0;
      address_stage[h] = '0;
      read_stage[h] = '0;
    end
    for (int i = 0; i < OCACHE_ENTRIES; i++) begin
      slot_valid[i] = 1'b0;
    end
    fill_pointer = 0;
    refill_stage_valid = 1'b0;

    expected_dispatch_ready = '0;
    expected_lane_valid = '0;
    expected_operand_valid = '0;
    expected_refill_out_valid = 1'b0;
    lane_payload_known = '0;
    operand_data_known = '0;
    refill_out_known = 1'b0;

    applied_config = CONFIG_DEFAULT;
    if (config_seen) begin
      pending_config = held_config;
    end
    config_pending = config_pending || config_seen;
    collision <= '0;
    core_known = 1'b1;
  endtask

  task automatic lose_core_state();
    core_known = 1'b0;
    core_reset_sync = 4'b1111;
    lane_payload_known = '0;
    operand_data_known = '0;
    refill_out_known = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANK_PAIRS; b++) begin
        for (int r = 0; r < ROWS; r++) begin
          bank_known[s][b][r] = 1'b0;
        end
      end
    end
  endtask

  // Core clock
  always @(posedge core_clk) begin : core_edge
    logic       in_reset;
    logic       reset_coming;
    logic [2:0] config_now;

    // Edges 1 to 4 after the pin falls still run normally, and their writebacks are doubtful.
    in_reset = !core_reset_sync[3];
    reset_coming = core_reset_sync[3] && !(core_rst_n && (&core_reset_sync[2:0]));
    core_reset_sync = {core_reset_sync[2:0], core_rst_n};
    config_now = applied_config;

    if (in_reset) begin
      reset_core();
    end else begin
      drive_outputs();
      write_banks(config_now[2]);
      read_banks();
      capture_writebacks(reset_coming);
      advance_refill();
      address_stage = grant_stage;
      issue(config_now);

      // An update pending from the reset is applied as it was seen then.
      if (config_seen) begin
        applied_config = held_config;
      end else if (config_pending) begin
        applied_config = pending_config;
      end
      config_pending = 1'b0;
    end

    if (scan_en) begin
      lose_core_state();
    end
  end

  // Ring clock
  always @(posedge ring_clk) begin : ring_edge
    logic              in_reset;
    logic [SLICES-1:0] seen_collision;

    in_reset = !ring_reset_sync[3];
    ring_reset_sync = {ring_reset_sync[2:0], ring_rst_n};
    seen_collision = collision_sync2;
    collision_sync2 = collision_sync1;
    collision_sync1 = collision;

    if (in_reset) begin
      {shift_strobe, capture_strobe, update_strobe, data_strobe} = '0;
      ring_position = RING_DEFAULT;
      held_config <= CONFIG_DEFAULT;
      config_toggle <= 1'b0;
      release_update = 1'b1;
      expected_ring_out_data = 1'b0;
      ring_known = 1'b1;
    end else begin
      expected_ring_out_data = ring_position[6];

      // capture, else shift, else update
      if (capture_strobe) begin
        ring_position = {seen_collision, held_config};
      end else if (shift_strobe) begin
        ring_position = {ring_position[5:0], data_strobe};
      end else if (update_strobe) begin
        held_config <= ring_position[2:0];
        config_toggle <= !config_toggle;
      end

      // The end of a ring reset issues one update so that the core takes the defaults.
      if (release_update) begin
        config_toggle <= !config_toggle;
        release_update = 1'b0;
      end

      shift_strobe = ring_in_shift;
      capture_strobe = ring_in_capture;
      update_strobe = ring_in_update;
      data_strobe = ring_in_data;
    end

    if (scan_ring_en) begin
      ring_known = 1'b0;
      ring_reset_sync = 4'b1111;
    end
  end

  // Power-up state, with nothing known before the first reset edge
  initial begin
    core_reset_sync = 4'b1111;
    ring_reset_sync = 4'b1111;
    core_known = 1'b0;
    ring_known = 1'b0;
    lane_payload_known = '0;
    operand_data_known = '0;
    refill_out_known = 1'b0;
    next_age = '0;
    grant_count = 0;
    cancel_count = 0;
    conflict_fill_count = 0;
    hit_count = 0;
    fill_pointer = 0;
    fill_count = 0;
    write_count = 0;

    for (int h = 0; h < 2; h++) begin
      for (int e = 0; e < HALF_ENTRIES; e++) begin
        queue[h][e] = '0;
      end
      allocatable[h] = '0;
      grant_stage[h] = '0;
      address_stage[h] = '0;
      read_stage[h] = '0;
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < SOURCES; k++) begin
          read_data[h][s][k] = '0;
          read_known[h][s][k] = 1'b0;
        end
      end
    end
    for (int i = 0; i < OCACHE_ENTRIES; i++) begin
      slot_valid[i] = 1'b0;
      slot_tag[i] = '0;
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < WRITEBACK_PORTS; w++) begin
        held_valid[s][w] = 1'b0;
        held_tag[s][w] = '0;
        held_data[s][w] = '0;
        held_doubtful[s][w] = 1'b0;
      end
      for (int b = 0; b < BANK_PAIRS; b++) begin
        for (int r = 0; r < ROWS; r++) begin
          bank[s][b][r] = '0;
          bank_known[s][b][r] = 1'b0;
        end
      end
    end

    refill_stage_valid = 1'b0;
    refill_stage_data = '0;
    refill_stage_ecc = '0;
    applied_config = CONFIG_DEFAULT;
    config_pending = 1'b0;
    pending_config = CONFIG_DEFAULT;
    collision <= '0;

    shift_strobe = 1'b0;
    capture_strobe = 1'b0;
    update_strobe = 1'b0;
    data_strobe = 1'b0;
    ring_position = RING_DEFAULT;
    held_config <= CONFIG_DEFAULT;
    release_update = 1'b0;
    collision_sync1 = '0;
    collision_sync2 = '0;
    config_toggle <= 1'b0;

    expected_dispatch_ready = '0;
    expected_lane_valid = '0;
    expected_lane_payload = '0;
    expected_operand_valid = '0;
    expected_operand_data = '0;
    expected_refill_out_valid = 1'b0;
    expected_refill_out_data = '0;
    expected_refill_out_ecc = '0;
    expected_ring_out_data = 1'b0;
  end

endmodule
