--- a/rtl/vrf_select_grant.sv
+++ b/rtl/vrf_select_grant.sv
@@ -6,8 +6,11 @@
 // The cache hits come from each entry's hit flags, so every entry works out
 // its reads, self conflict, claim and fill tags before the pick, and the pick
 // only carries them through the multiplexer. After it, the loop is the overlap of
-// the two claims and the grant. The fill order is formed for both outcomes
-// of the younger pick and selected last.
+// the two claims and the grant. The fill order is formed for one pick alone
+// and for both picks, and selected last.
+//
+// A count of consecutive cancels of the younger pick gives it priority on a
+// contested bank pair once it reaches four, and its grant clears the count.
 module vrf_select_grant
   import vrf_pkg::*;
 (
@@ -81,10 +84,19 @@
   logic [15:0] cross_column;
   logic [1:0]  older_pick;
   logic        overlap;
+  logic        younger_first;
+  logic        both_proceed;
+  logic        older_allowed;
   logic        younger_allowed;
+  logic [1:0]  proceed;
   logic [1:0]  granted;
   logic [1:0]  conflict_fill;
 
+  // consecutive cancels of the younger pick
+  logic [2:0]  younger_cancels;
+  logic        younger_granted;
+  logic        younger_cancelled;
+
   // bank reads and operands
   logic [1:0][2:0] bank_read;
   logic [3:0]      read_valid;
@@ -258,13 +270,21 @@
   assign older_pick[0] = ~any_pick[1] | (|(pick[0] & cross_column));
   assign older_pick[1] = ~(|(pick[0] & cross_column));
 
-  // the older pick proceeds, the younger if its claim is clear of the older's
+  // The count stops at four, so bit 2 alone decodes four. The priority comes
+  // straight from flops and adds a single gate between the overlap and the
+  // grant.
+  assign younger_first = dual_issue_enable & younger_cancels[2];
+
+  // the pick with priority proceeds, the other if the claims are clear
   assign overlap = |(pick_claim[0] & pick_claim[1]);
-  assign younger_allowed = dual_issue_enable & ~overlap;
+  assign both_proceed = dual_issue_enable & ~overlap;
+  assign older_allowed = ~(overlap & younger_first);
+  assign younger_allowed = both_proceed | younger_first;
 
   for (genvar h = 0; h < 2; h++) begin : g_outcome
-    assign granted[h] = any_pick[h] & ~pick_self_conflict[h] & (older_pick[h] | younger_allowed);
-    assign conflict_fill[h] = any_pick[h] & pick_self_conflict[h] & (older_pick[h] | younger_allowed);
+    assign proceed[h] = older_pick[h] ? older_allowed : younger_allowed;
+    assign granted[h] = any_pick[h] & ~pick_self_conflict[h] & proceed[h];
+    assign conflict_fill[h] = any_pick[h] & pick_self_conflict[h] & proceed[h];
     assign release_entry[h] = pick[h] & {16{granted[h]}};
 
     // bank reads and operand sources
@@ -297,11 +317,12 @@
   end
 
   // Fill order: conflict fills (older pick first), then the older pick's
-  // reads, then the younger's. The choice is formed for each older half and
-  // each outcome of the younger pick, one-hot over {second 1, first 1,
+  // reads, then the younger's. The choice is formed for each leading half and
+  // each outcome, one pick alone or both, one-hot over {second 1, first 1,
   // second 0, first 0}. The fills of both outcomes go to the tag array and
-  // the grant registers, and younger_allowed selects at their inputs.
+  // the grant registers, and fill_select picks at their inputs.
   logic [1:0][1:0][1:0][3:0] outcome_choice;
+  logic [1:0]                half0_leads;
 
   for (genvar o = 0; o < 2; o++) begin : g_order
     localparam int A = o;
@@ -351,13 +372,17 @@
     end
   end
 
-  assign fill_select = younger_allowed;
+  // Outcome 0 is one pick alone. While the younger pick has priority that is
+  // the younger one, because the older then proceeds only when both do.
+  assign fill_select = both_proceed;
+  assign half0_leads[0] = older_pick[0] ^ younger_first;
+  assign half0_leads[1] = older_pick[0];
 
   for (genvar y = 0; y < 2; y++) begin : g_outcome_fill
     for (genvar f = 0; f < 2; f++) begin : g_fill
       logic [3:0] choice;
 
-      assign choice = older_pick[0] ? outcome_choice[0][y][f] : outcome_choice[1][y][f];
+      assign choice = half0_leads[y] ? outcome_choice[0][y][f] : outcome_choice[1][y][f];
       assign fill_valid[y][f] = |choice;
       assign fill_tag[y][f] = ({TAG_BITS{choice[0]}} & first_tag[0]) | ({TAG_BITS{choice[1]}} & second_tag[0]) | ({TAG_BITS{choice[2]}} & first_tag[1]) | ({TAG_BITS{choice[3]}} & second_tag[1]);
       assign fill_bank[y][f] = ({2{choice[0]}} & first_bank[0]) | ({2{choice[1]}} & second_bank[0]) | ({2{choice[2]}} & first_bank[1]) | ({2{choice[3]}} & second_bank[1]);
@@ -387,4 +412,18 @@
     lane_grant_entry <= {pick_index[1], pick_index[0]};
   end
 
+  // cancel count, cleared by a grant of the younger pick
+  assign younger_granted = |(granted & ~older_pick);
+  assign younger_cancelled = overlap & dual_issue_enable & ~younger_cancels[2];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      younger_cancels <= '0;
+    end else if (younger_granted) begin
+      younger_cancels <= '0;
+    end else if (younger_cancelled) begin
+      younger_cancels <= younger_cancels + 1'b1;
+    end
+  end
+
 endmodule
