--- a/model/skive_vrf_model.sv
+++ b/model/skive_vrf_model.sv
@@ -107,6 +107,7 @@
   int                      fill_pointer;
   tag_t                    fill_tag [8];
   int                      fill_count;
+  int                      younger_cancels;
 
   grant_t                  grant_stage [2];
   grant_t                  address_stage [2];
@@ -366,7 +367,9 @@
     logic [HALF_ENTRIES-1:0] filled [2];
     pick_t                   pick [2];
     logic                    proceed [2];
+    logic                    contested;
     int                      order [2];
+    int                      younger;
     int                      best;
     int                      h;
     int                      e;
@@ -395,10 +398,25 @@
       order[0] = 1;
     end
     order[1] = 1 - order[0];
+    younger = order[1];
+    contested = dual_issue_enable && (pick[0].claim & pick[1].claim) != '0;
+
+    // at a count of four the younger pick takes the older's place
+    if (dual_issue_enable && younger_cancels == 4) begin
+      order[0] = younger;
+      order[1] = 1 - younger;
+    end
     proceed[order[0]] = pick[order[0]].present;
     proceed[order[1]] = pick[order[1]].present && dual_issue_enable
                         && (pick[order[1]].claim & pick[order[0]].claim) == '0;
 
+    // consecutive cancels of the younger pick, up to four
+    if (proceed[younger] && !pick[younger].self_conflict) begin
+      younger_cancels = 0;
+    end else if (contested && !proceed[younger]) begin
+      younger_cancels++;
+    end
+
     // fill candidates: conflict fills, then reuse fills
     fill_count = 0;
     for (int i = 0; i < 2; i++) begin
@@ -520,6 +538,7 @@
       slot_valid[i] = 1'b0;
     end
     fill_pointer = 0;
+    younger_cancels = 0;
     refill_stage_valid = 1'b0;
 
     expected_dispatch_ready = '0;
@@ -657,6 +676,7 @@
     hit_count = 0;
     fill_pointer = 0;
     fill_count = 0;
+    younger_cancels = 0;
     write_count = 0;
 
     for (int h = 0; h < 2; h++) begin
