// Entry flops of one 16-entry queue half. The fields written at dispatch are
// clock gated by the entry's allocation and have no reset. The valid, ready
// and request bits are updated every cycle by allocation, wakeups and the
// release of a granted entry; request is valid with all sources ready, kept
// as a flop so that the select loop starts from it directly.
//
// Each source also keeps whether its tag is in a cache slot, and which one,
// so that the loop needs no tag compare. The fills of the previous cycle are
// compared here before the pick: a fill of the source's tag sets the flag,
// a fill into its slot clears it, and a wakeup of its tag clears it.
module vrf_issue_half
  import vrf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [15:0]               alloc,
  input  logic [2:0]                new_src_valid,
  input  logic [17:0]               new_preg,
  input  logic [2:0]                new_egroup,
  input  logic [11:0]               new_bank,
  input  logic [2:0]                new_read,
  input  logic [2:0]                new_conflict,
  input  logic [2:0]                new_ready,
  input  logic [2:0]                new_hit,
  input  logic [11:0]               new_slot,
  input  logic [1:0]                wakeup_valid,
  input  logic [11:0]               wakeup_preg,
  input  logic [5:0]                wakeup_egroup,
  input  logic [15:0]               release_entry,
  input  logic [1:0]                last_fill_taken,
  input  logic [1:0]                last_fill_valid,
  input  logic [1:0][TAG_BITS-1:0]  last_fill_tag,
  input  logic [1:0][SLOT_BITS-1:0] last_fill_slot,
  output logic [15:0]               entry_valid,
  output logic [15:0]               entry_request,
  output logic [15:0][2:0]          entry_src_valid,
  output logic [15:0][17:0]         entry_preg,
  output logic [15:0][2:0]          entry_egroup,
  output logic [15:0][11:0]         entry_bank,
  output logic [15:0][2:0]          entry_read,
  output logic [15:0][2:0]          entry_conflict,
  output logic [15:0][2:0]          entry_hit,
  output logic [15:0][11:0]         entry_slot
);

  logic [15:0][2:0] ready;

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        entry_clk;
    logic [2:0]  src_valid_q;
    logic [17:0] preg_q;
    logic [2:0]  egroup_q;
    logic [11:0] bank_q;
    logic [2:0]  read_q;
    logic [2:0]  conflict_q;
    logic [2:0]  woken;
    logic [2:0]  ready_next;
    logic        stays;
    logic [2:0]  hit_q;
    logic [11:0] slot_q;
    logic [2:0]  hit_now;
    logic [11:0] slot_now;

    // dispatch fields
    vrf_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (alloc[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      src_valid_q <= new_src_valid;
      preg_q <= new_preg;
      egroup_q <= new_egroup;
      bank_q <= new_bank;
      read_q <= new_read;
      conflict_q <= new_conflict;
    end

    assign entry_src_valid[e] = src_valid_q;
    assign entry_preg[e] = preg_q;
    assign entry_egroup[e] = egroup_q;
    assign entry_bank[e] = bank_q;
    assign entry_read[e] = read_q;
    assign entry_conflict[e] = conflict_q;

    // wakeups
    for (genvar k = 0; k < 3; k++) begin : g_source
      logic [1:0] match;

      for (genvar w = 0; w < 2; w++) begin : g_port
        assign match[w] = wakeup_valid[w] & (wakeup_preg[6*w +: 6] == preg_q[6*k +: 6]) & (wakeup_egroup[3*w +: 3] == egroup_q);
      end

      assign woken[k] = |match;
    end

    // cache hit flags, brought up to date with the previous cycle's fills
    for (genvar k = 0; k < 3; k++) begin : g_hit
      logic [1:0] filled;
      logic [1:0] replaced;

      for (genvar f = 0; f < 2; f++) begin : g_fill
        assign filled[f] = last_fill_valid[f] & (last_fill_tag[f] == {preg_q[6*k +: 6], egroup_q});
        assign replaced[f] = last_fill_taken[f] & (last_fill_slot[f] == slot_q[4*k +: 4]);
      end

      assign hit_now[k] = (hit_q[k] & ~|replaced) | (|filled);
      assign slot_now[4*k +: 4] = filled[0] ? last_fill_slot[0] : (filled[1] ? last_fill_slot[1] : slot_q[4*k +: 4]);
    end

    assign entry_hit[e] = hit_now;
    assign entry_slot[e] = slot_now;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit_q <= 3'b000;
      end else if (alloc[e]) begin
        hit_q <= new_hit;
      end else begin
        hit_q <= hit_now & ~woken;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc[e]) begin
        slot_q <= new_slot;
      end else begin
        slot_q <= slot_now;
      end
    end

    assign ready_next = ready[e] | woken;
    assign stays = entry_valid[e] & ~release_entry[e];

    // valid, ready and request
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_request[e] <= 1'b0;
        ready[e] <= 3'b000;
      end else if (alloc[e]) begin
        entry_valid[e] <= 1'b1;
        entry_request[e] <= &new_ready;
        ready[e] <= new_ready;
      end else begin
        entry_valid[e] <= stays;
        entry_request[e] <= stays & (&ready_next);
        ready[e] <= ready_next;
      end
    end
  end

endmodule
