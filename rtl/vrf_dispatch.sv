// Dispatch and allocation for one queue half. The half takes the lowest entry
// that was empty in the previous cycle and was not allocated then, so the
// free flags and dispatch_ready are registers that never see the select loop.
// The sources' bank pairs, duplicates, pair conflicts, ready bits and cache
// hit flags are worked out here so that the loop reads them from entry flops.
module vrf_dispatch
  import vrf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    dispatch_valid,
  output logic                                    dispatch_ready,
  input  logic [2:0]                              src_valid,
  input  logic [17:0]                             src_preg,
  input  logic [2:0]                              src_ready,
  input  logic [2:0]                              egroup,
  input  logic [1:0]                              wakeup_valid,
  input  logic [11:0]                             wakeup_preg,
  input  logic [5:0]                              wakeup_egroup,
  input  logic [15:0]                             entry_valid,
  input  logic [OCACHE_ENTRIES-1:0]               slot_valid,
  input  logic [OCACHE_ENTRIES-1:0][TAG_BITS-1:0] slot_tag,
  output logic                                    accept,
  output logic [15:0]                             alloc,
  output logic [3:0]                              alloc_index,
  output logic [11:0]                             new_bank,
  output logic [2:0]                              new_read,
  output logic [2:0]                              new_conflict,
  output logic [2:0]                              new_ready,
  output logic [2:0]                              new_hit,
  output logic [11:0]                             new_slot
);

  logic [15:0]     free;
  logic [15:0]     free_next;
  logic [15:0]     lowest_free;
  logic [2:0][1:0] bank;
  logic [2:0]      duplicate;
  logic [2:0]      woken;

  // lowest free entry
  always_comb begin
    lowest_free = 16'd0;
    for (int e = 0; e < 16; e++) begin
      lowest_free[e] = free[e] & ~|(free & ((16'd1 << e) - 16'd1));
    end
  end

  always_comb begin
    alloc_index = 4'd0;
    for (int e = 0; e < 16; e++) begin
      alloc_index = alloc_index | ({4{lowest_free[e]}} & 4'(e));
    end
  end

  assign accept = dispatch_valid & dispatch_ready;
  assign alloc = {16{accept}} & lowest_free;

  // free flags and ready
  assign free_next = ~entry_valid & ~alloc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= 16'd0;
      dispatch_ready <= 1'b0;
    end else begin
      free <= free_next;
      dispatch_ready <= |free_next;
    end
  end

  // bank pairs
  for (genvar k = 0; k < 3; k++) begin : g_bank
    assign bank[k] = src_preg[6*k +: 2] + egroup[1:0];
    assign new_bank[4*k +: 4] = 4'b0001 << bank[k];
  end

  // duplicates read once through their first source
  assign duplicate[0] = 1'b0;
  assign duplicate[1] = src_valid[0] & (src_preg[11:6] == src_preg[5:0]);
  assign duplicate[2] = (src_valid[0] & (src_preg[17:12] == src_preg[5:0])) | (src_valid[1] & (src_preg[17:12] == src_preg[11:6]));
  assign new_read = src_valid & ~duplicate;

  // two reads in one bank pair are different rows, because duplicates are excluded
  assign new_conflict[0] = new_read[0] & new_read[1] & (bank[0] == bank[1]);
  assign new_conflict[1] = new_read[0] & new_read[2] & (bank[0] == bank[2]);
  assign new_conflict[2] = new_read[1] & new_read[2] & (bank[1] == bank[2]);

  // wakeups of the accepting cycle
  for (genvar k = 0; k < 3; k++) begin : g_ready
    logic [1:0] match;

    for (genvar w = 0; w < 2; w++) begin : g_port
      assign match[w] = wakeup_valid[w] & (wakeup_preg[6*w +: 6] == src_preg[6*k +: 6]) & (wakeup_egroup[3*w +: 3] == egroup);
    end

    assign woken[k] = |match;
    assign new_ready[k] = ~src_valid[k] | src_ready[k] | woken[k];
  end

  // Cache hit flags against the slots of this cycle. A fill made in this
  // cycle reaches the new entry through the next cycle's fill compare, and a
  // slot woken now is invalid from the next cycle.
  for (genvar k = 0; k < 3; k++) begin : g_hit
    logic [OCACHE_ENTRIES-1:0] match;
    logic [SLOT_BITS-1:0]      slot_mux;

    for (genvar s = 0; s < OCACHE_ENTRIES; s++) begin : g_slot
      assign match[s] = slot_valid[s] & (slot_tag[s] == {src_preg[6*k +: 6], egroup});
    end

    always_comb begin
      slot_mux = '0;
      for (int s = 0; s < OCACHE_ENTRIES; s++) begin
        slot_mux = slot_mux | ({SLOT_BITS{match[s]}} & SLOT_BITS'(s));
      end
    end

    assign new_hit[k] = |match & ~woken[k];
    assign new_slot[4*k +: 4] = slot_mux;
  end

endmodule
