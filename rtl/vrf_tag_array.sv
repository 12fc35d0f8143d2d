// Operand-cache tags: a valid bit and a {preg, egroup} tag per slot and a
// round-robin replacement pointer. Fill 0 takes the slot at the pointer and
// fill 1 the next one, and wakeups invalidate matching slots in every cycle.
// The fills arrive for both outcomes of the younger pick, so each next state
// is formed twice and fill_select picks one at the flop. The fills of the
// previous cycle are kept for the queue entries' hit flags, in one copy
// beside each queue half and one here.
//
// A fill whose tag matches a wakeup of its own cycle must leave its slot
// invalid. The fill tag is known only at the end of the select loop, so we
// check it in the next cycle against the registered wakeups and mask the
// slot's valid bit in that cycle.
module vrf_tag_array
  import vrf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [1:0]                              wakeup_valid,
  input  logic [11:0]                             wakeup_preg,
  input  logic [5:0]                              wakeup_egroup,
  input  logic                                    fill_select,
  input  logic [1:0][1:0]                         fill_valid,
  input  logic [1:0][1:0][TAG_BITS-1:0]           fill_tag,
  output logic [1:0][SLOT_BITS-1:0]               fill_slot,
  output logic [OCACHE_ENTRIES-1:0]               slot_valid,
  output logic [OCACHE_ENTRIES-1:0][TAG_BITS-1:0] slot_tag,
  output logic [1:0][1:0]                         half_fill_taken,
  output logic [1:0][1:0]                         half_fill_valid,
  output logic [1:0][1:0][TAG_BITS-1:0]           half_fill_tag,
  output logic [1:0][1:0][SLOT_BITS-1:0]          half_fill_slot
);

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(OCACHE_ENTRIES - 1);

  logic [SLOT_BITS-1:0]      pointer;
  logic [SLOT_BITS-1:0]      pointer_plus1;
  logic [SLOT_BITS-1:0]      pointer_plus2;
  logic [1:0][SLOT_BITS-1:0] pointer_next;
  logic [1:0][TAG_BITS-1:0]  wakeup_tag;
  logic [1:0]                     fill_taken_next;
  logic [1:0][TAG_BITS-1:0]       fill_tag_next;
  logic [2:0][1:0]                copy_fill_taken;
  logic [2:0][1:0]                copy_fill_valid;
  logic [2:0][1:0]                copy_fill_woken;
  logic [2:0][1:0][TAG_BITS-1:0]  copy_fill_tag;
  logic [2:0][1:0][SLOT_BITS-1:0] copy_fill_slot;
  logic [1:0]                     last_fill_taken;
  logic [1:0]                     last_fill_woken;
  logic [1:0][SLOT_BITS-1:0]      last_fill_slot;
  logic [OCACHE_ENTRIES-1:0]      slot_valid_q;

  // replacement pointer
  assign pointer_plus1 = (pointer == LAST_SLOT) ? '0 : pointer + 1'b1;
  assign pointer_plus2 = (pointer_plus1 == LAST_SLOT) ? '0 : pointer_plus1 + 1'b1;
  assign fill_slot[0] = pointer;
  assign fill_slot[1] = pointer_plus1;

  for (genvar y = 0; y < 2; y++) begin : g_pointer
    assign pointer_next[y] = fill_valid[y][1] ? pointer_plus2 : (fill_valid[y][0] ? pointer_plus1 : pointer);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= fill_select ? pointer_next[1] : pointer_next[0];
    end
  end

  // wakeup tags
  for (genvar w = 0; w < 2; w++) begin : g_wakeup
    assign wakeup_tag[w] = {wakeup_preg[6*w +: 6], wakeup_egroup[3*w +: 3]};
  end

  // fills of the previous cycle and whether a wakeup of their cycle named them
  // Copies 0 and 1 stand beside queue halves 0 and 1, and copy 2 serves the
  // slots here. They have equal inputs and are kept apart on purpose: one
  // register for all would drive the hit compares of all 32 entries from the
  // middle of the strip, at the start of the loop.
  assign fill_taken_next = fill_select ? fill_valid[1] : fill_valid[0];
  assign fill_tag_next = fill_select ? fill_tag[1] : fill_tag[0];

  for (genvar c = 0; c < 3; c++) begin : g_copy
    logic [1:0]                fill_taken_q;
    logic [1:0][TAG_BITS-1:0]  fill_tag_q;
    logic [1:0][SLOT_BITS-1:0] fill_slot_q;
    logic [1:0]                wakeup_valid_q;
    logic [1:0][TAG_BITS-1:0]  wakeup_tag_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_taken_q <= '0;
        wakeup_valid_q <= '0;
      end else begin
        fill_taken_q <= fill_taken_next;
        wakeup_valid_q <= wakeup_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      fill_tag_q <= fill_tag_next;
      fill_slot_q <= fill_slot;
      wakeup_tag_q <= wakeup_tag;
    end

    for (genvar f = 0; f < 2; f++) begin : g_fill
      assign copy_fill_woken[c][f] = (wakeup_valid_q[0] & (fill_tag_q[f] == wakeup_tag_q[0])) | (wakeup_valid_q[1] & (fill_tag_q[f] == wakeup_tag_q[1]));
      assign copy_fill_valid[c][f] = fill_taken_q[f] & ~copy_fill_woken[c][f];
    end

    assign copy_fill_taken[c] = fill_taken_q;
    assign copy_fill_tag[c] = fill_tag_q;
    assign copy_fill_slot[c] = fill_slot_q;
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_fill_taken[h] = copy_fill_taken[h];
    assign half_fill_valid[h] = copy_fill_valid[h];
    assign half_fill_tag[h] = copy_fill_tag[h];
    assign half_fill_slot[h] = copy_fill_slot[h];
  end

  assign last_fill_taken = copy_fill_taken[2];
  assign last_fill_woken = copy_fill_woken[2];
  assign last_fill_slot = copy_fill_slot[2];

  // slots
  for (genvar s = 0; s < OCACHE_ENTRIES; s++) begin : g_slot
    logic                     woken;
    logic                     stale;
    logic [1:0]               valid_next;
    logic [1:0][TAG_BITS-1:0] tag_next;

    assign woken = (wakeup_valid[0] & (slot_tag[s] == wakeup_tag[0])) | (wakeup_valid[1] & (slot_tag[s] == wakeup_tag[1]));
    assign stale = (last_fill_taken[0] & last_fill_woken[0] & (last_fill_slot[0] == SLOT_BITS'(s))) | (last_fill_taken[1] & last_fill_woken[1] & (last_fill_slot[1] == SLOT_BITS'(s)));
    assign slot_valid[s] = slot_valid_q[s] & ~stale;

    for (genvar y = 0; y < 2; y++) begin : g_outcome
      logic write0;
      logic write1;

      assign write0 = fill_valid[y][0] & (pointer == SLOT_BITS'(s));
      assign write1 = fill_valid[y][1] & (pointer_plus1 == SLOT_BITS'(s));
      assign valid_next[y] = write0 | write1 | (slot_valid[s] & ~woken);
      assign tag_next[y] = write0 ? fill_tag[y][0] : (write1 ? fill_tag[y][1] : slot_tag[s]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid_q[s] <= 1'b0;
      end else begin
        slot_valid_q[s] <= fill_select ? valid_next[1] : valid_next[0];
      end
    end

    always_ff @(posedge clk) begin
      slot_tag[s] <= fill_select ? tag_next[1] : tag_next[0];
    end
  end

endmodule
