--- a/tb/skive_vrf_tb.sv
+++ b/tb/skive_vrf_tb.sv
@@ -2640,6 +2640,9 @@
     string  name;
 
     name = $sformatf("early wakeup, fill %0d, port %0d, consumer in half %0d", fill, port, half);
+
+    // Each run cancels the consumer once, and from a count of four it would win bank pair 2 from the rival.
+    clear_cancel_count();
     refresh(tag_of(9, 1));
     refresh(tag_of(13, 1));
     refresh(tag_of(10, 1));
@@ -2711,6 +2714,334 @@
     expect_lane({name, ": reader that must miss the invalid slot"}, reader, start + 8);
   endtask
 
+  // Two picks without sources in one cycle both proceed, so the younger is granted and the cancel count clears.
+  task automatic clear_cancel_count();
+    int     older;
+    int     younger;
+    longint start;
+
+    older = create_uop(3'b000, 0, 0, 0, 0, 1'b0, 0);
+    younger = create_uop(3'b000, 0, 0, 0, 0, 1'b0, 0);
+    send(0, older);
+    send(1, younger);
+    start = core_cycle;
+    wait_idle();
+    expect_lane("count clear, older pick", older, start + 5);
+    expect_lane("count clear, younger pick", younger, start + 5);
+  endtask
+
+  // Older picks from one half and a younger pick from the other, all on bank pair 0 and released together by a
+  // wakeup of (1, 0). From a count of `count` the younger pick is cancelled 4 - count times, or until the stream
+  // runs out, and then granted. With dual issue off it waits for the whole stream.
+  task automatic younger_contest(input string what, input int older_half, input int length, input int count,
+                                 input logic dual = 1'b1);
+    int     older [15];
+    int     younger;
+    int     cancels;
+    longint start;
+
+    for (int i = 0; i < length; i++) begin
+      refresh(tag_of(4 * i, 0));
+    end
+    refresh(tag_of(60, 0));
+    run(4);
+    renew_tag(tag_of(1, 0));
+    for (int i = 0; i < length; i++) begin
+      older[i] = create_uop(3'b011, 4 * i, 1, 0, 0, 1'b0, 0);
+      send(older_half, older[i]);
+    end
+    younger = create_uop(3'b011, 60, 1, 0, 0, 1'b0, 0);
+    run(length + 1);
+    send(1 - older_half, younger);
+    run(2);
+    wake(0, tag_of(1, 0), 1'b1);
+    start = core_cycle;
+    wait_idle();
+
+    cancels = dual ? 4 - count : length;
+    cancels = (cancels < length) ? cancels : length;
+    for (int i = 0; i < length; i++) begin
+      expect_lane($sformatf("%s, older pick %0d", what, i), older[i], start + 5 + i + ((i < cancels) ? 0 : 1));
+    end
+    expect_lane($sformatf("%s, younger pick", what), younger, start + 5 + cancels);
+  endtask
+
+  // Priority of the younger pick. Each case starts from the count that the one before it left.
+  task automatic younger_priority_cases();
+    int     older [10];
+    int     younger;
+    int     early;
+    int     late;
+    int     lone;
+    int     probe;
+    longint start;
+
+    clear_cancel_count();
+
+    // younger pick on half 0
+    younger_contest("younger pick on half 0", 1, 6, 0);
+
+    // cleared by the contested grant above
+    younger_contest("after a contested grant of the younger pick", 0, 6, 0);
+
+    // Lone grants and a conflict fill of the younger pick leave the count, which then carries over to another
+    // micro-op on the other half
+    younger_contest("two cancels", 0, 2, 0);
+    for (int h = 1; h >= 0; h--) begin
+      lone = create_uop(3'b000, 0, 0, 0, 0, 1'b0, 0);
+      send(h, lone);
+      wait_idle();
+    end
+    refresh(tag_of(20, 2));
+    refresh(tag_of(24, 2));
+    run(4);
+    lone = create_uop(3'b000, 0, 0, 0, 0, 1'b0, 0);
+    probe = create_uop(3'b011, 20, 24, 0, 2, 1'b0, 0);
+    send(0, lone);
+    send(1, probe);
+    start = core_cycle;
+    wait_idle();
+    expect_lane("older pick beside a younger conflict fill", lone, start + 5);
+    expect_lane("younger pick after its conflict fill", probe, start + 6);
+    younger_contest("two cancels before lone grants", 1, 6, 2);
+
+    // cleared by an uncontested younger grant
+    younger_contest("two cancels", 0, 2, 0);
+    clear_cancel_count();
+    younger_contest("after an uncontested grant of the younger pick", 0, 6, 0);
+
+    // Self-conflicting younger pick, 44 and 48 on bank pair 0. It is cancelled in cycles 1 to 4, makes its
+    // conflict fill with the count at four in cycle 5, keeps its priority and is granted in cycle 6.
+    for (int i = 0; i < 6; i++) begin
+      refresh(tag_of(4 * i, 0));
+    end
+    refresh(tag_of(44, 0));
+    refresh(tag_of(48, 0));
+    run(4);
+    renew_tag(tag_of(1, 0));
+    for (int i = 0; i < 6; i++) begin
+      older[i] = create_uop(3'b011, 4 * i, 1, 0, 0, 1'b0, 0);
+      send(0, older[i]);
+    end
+    younger = create_uop(3'b111, 44, 48, 1, 0, 1'b0, 0);
+    run(7);
+    send(1, younger);
+    run(2);
+    wake(0, tag_of(1, 0), 1'b1);
+    start = core_cycle;
+    wait_idle();
+    for (int i = 0; i < 4; i++) begin
+      expect_lane("older pick before the conflict fill", older[i], start + 5 + i);
+    end
+    expect_lane("self-conflicting younger pick", younger, start + 10);
+    expect_lane("older pick cancelled by the conflict fill and the grant", older[4], start + 11);
+    expect_lane("older pick after the younger's grant", older[5], start + 12);
+
+    // Saturation: four conflict fills of younger picks in a row with the count at four. The early pick (tags
+    // 100, 132, 164) is cancelled in cycles 1 to 4 and fills in cycles 5 and 6. The late pick (4, 36, 68) is
+    // older in half 1 and woken for cycle 7, fills in cycles 7 and 8 and is granted in cycle 9, still ahead of
+    // the older stream. The early pick then starts again from zero and wins cycle 14.
+    for (int i = 0; i < 10; i++) begin
+      refresh(tag_of(4 * i, 0));
+    end
+    for (int i = 0; i < 6; i++) begin
+      refresh(tag_of(4 * i, 4));
+    end
+    run(4);
+    renew_tag(tag_of(1, 0));
+    renew_tag(tag_of(0, 4));
+    renew_tag(tag_of(12, 4));
+    for (int i = 0; i < 10; i++) begin
+      older[i] = create_uop(3'b011, 4 * i, 1, 0, 0, 1'b0, 0);
+      send(0, older[i]);
+    end
+    late = create_uop(3'b111, 0, 4, 8, 4, 1'b0, 0);
+    early = create_uop(3'b111, 12, 16, 20, 4, 1'b0, 0);
+    run(11);
+    send(1, late);
+    send(1, early);
+    run(3);
+    wake(0, tag_of(1, 0), 1'b1);
+    wake(1, tag_of(12, 4), 1'b1);
+    start = core_cycle;
+    run(6);
+    wake(0, tag_of(0, 4), 1'b1);
+    wait_idle();
+    for (int i = 0; i < 4; i++) begin
+      expect_lane("older pick before the conflict fills", older[i], start + 5 + i);
+    end
+    expect_lane("late younger pick after two conflict fills", late, start + 13);
+    for (int i = 4; i < 8; i++) begin
+      expect_lane("older pick after the conflict fills", older[i], start + 10 + i);
+    end
+    expect_lane("early younger pick, four cancels after the late one's grant", early, start + 18);
+    for (int i = 8; i < 10; i++) begin
+      expect_lane("older pick at the end", older[i], start + 11 + i);
+    end
+
+    // A self-conflicting older pick loses to the younger one without a conflict fill, so it fills in cycle 2 and
+    // is granted in cycle 3. Both wait for (3, 2), and 20, 24, 28 and 32 are on bank pair 2. The older's row 40
+    // and the younger's row 64 share no bit, so a stray read of row 40 also garbles the younger's operands.
+    younger_contest("four cancels, then a lone grant", 0, 4, 0);
+    refresh(tag_of(20, 2));
+    refresh(tag_of(24, 2));
+    refresh(tag_of(28, 2));
+    refresh(tag_of(32, 2));
+    run(4);
+    renew_tag(tag_of(3, 2));
+    older[0] = create_uop(3'b111, 20, 24, 3, 2, 1'b0, 0);
+    younger = create_uop(3'b011, 32, 3, 0, 2, 1'b0, 0);
+    send(0, older[0]);
+    run(2);
+    send(1, younger);
+    run(2);
+    wake(0, tag_of(3, 2), 1'b1);
+    start = core_cycle;
+    wait_idle();
+    expect_lane("younger pick against a self-conflicting older one", younger, start + 5);
+    expect_lane("self-conflicting older pick", older[0], start + 7);
+
+    // hit on the winner's reuse fill
+    probe = create_uop(3'b011, 32, 28, 0, 2, 1'b0, 0);
+    send(1, probe);
+    start = core_cycle;
+    wait_idle();
+    expect_lane("hit on the reuse fill of the younger pick", probe, start + 5);
+
+    // core reset
+    younger_contest("four cancels before the core reset", 0, 4, 0);
+    core_reset(CORE_RESET_CYCLES, 1'b0);
+    younger_contest("after the core reset", 0, 6, 0);
+
+    // dual issue off, count at four
+    younger_contest("four cancels before single issue", 0, 4, 0);
+    configure(CONFIG_SINGLE_ISSUE);
+    younger_contest("single issue with the count at four", 0, 5, 4, 1'b0);
+    configure(CONFIG_DEFAULT);
+    younger_contest("count of four kept through single issue", 1, 3, 4);
+
+    // dual issue off, count at three
+    younger_contest("three cancels before single issue", 0, 3, 0);
+    configure(CONFIG_SINGLE_ISSUE);
+    younger_contest("single issue with the count at three", 1, 5, 3, 1'b0);
+    configure(CONFIG_DEFAULT);
+    younger_contest("count of three kept through single issue", 0, 4, 3);
+  endtask
+
+  // Both picks granted in one cycle on four bank pairs, released together by wakeups of (10, 3) and (12, 3). In
+  // element group 3 the older pick reads 9 and 10 (bank pairs 0 and 1) and the younger 11 and 12 (pairs 2 and 3).
+  // Only two of the four reads fill, the older's two in the base order and the younger's two with the count at
+  // four. Each probe pairs a filled or missing tag with an uncached one on its bank pair, so a miss costs it a
+  // conflict fill and one cycle.
+  task automatic both_picks_fill_order(input string what, input int older_half, input logic younger_first);
+    int     older;
+    int     younger;
+    int     probe;
+    longint start;
+
+    refresh(tag_of(9, 3));
+    refresh(tag_of(11, 3));
+    refresh(tag_of(13, 3));
+    refresh(tag_of(15, 3));
+    run(4);
+    renew_tag(tag_of(10, 3));
+    renew_tag(tag_of(12, 3));
+    older = create_uop(3'b011, 9, 10, 0, 3, 1'b0, 0);
+    younger = create_uop(3'b011, 11, 12, 0, 3, 1'b0, 0);
+    send(older_half, older);
+    cycle();
+    send(1 - older_half, younger);
+    run(2);
+    wake(0, tag_of(10, 3), 1'b1);
+    wake(1, tag_of(12, 3), 1'b1);
+    start = core_cycle;
+    wait_idle();
+    expect_lane({what, ", older pick"}, older, start + 5);
+    expect_lane({what, ", younger pick"}, younger, start + 5);
+
+    // 11 beside 15 on bank pair 2
+    probe = create_uop(3'b011, 11, 15, 0, 3, 1'b0, 0);
+    send(0, probe);
+    start = core_cycle;
+    wait_idle();
+    expect_lane({what, ", probe of the younger pick's first read"}, probe, start + (younger_first ? 5 : 6));
+
+    // 9 beside 13 on bank pair 0, behind at most two fills of the probe above
+    probe = create_uop(3'b011, 9, 13, 0, 3, 1'b0, 0);
+    send(1, probe);
+    start = core_cycle;
+    wait_idle();
+    expect_lane({what, ", probe of the older pick's first read"}, probe, start + (younger_first ? 6 : 5));
+  endtask
+
+  // Both picks conflict with themselves on different bank pairs in cycle 1 and are granted in cycle 2. In element
+  // group 5 the older pick is (3, 7) on bank pair 0 and the younger (1, 5) on pair 2, so the conflict fills are 3
+  // and 1, and cycle 2 fills 7 and 5. The first conflict fill of the order takes the slot at the pointer, which is
+  // the next one replaced after OCACHE_ENTRIES - 4 single-read fillers. One more filler replaces it, and the
+  // probe of 1 beside 9 then misses only if 1 was filled first.
+  task automatic both_conflict_fill_order(input string what, input logic younger_first);
+    int     older;
+    int     younger;
+    int     filler;
+    int     probe;
+    longint start;
+
+    refresh(tag_of(1, 5));
+    refresh(tag_of(5, 5));
+    refresh(tag_of(9, 5));
+    refresh(tag_of(3, 5));
+    refresh(tag_of(7, 5));
+    for (int i = 0; i < OCACHE_ENTRIES - 3; i++) begin
+      refresh(tag_of(16 + i, 7));
+    end
+    run(4);
+    older = create_uop(3'b011, 3, 7, 0, 5, 1'b0, 0);
+    younger = create_uop(3'b011, 1, 5, 0, 5, 1'b0, 0);
+    send(0, older);
+    send(1, younger);
+    start = core_cycle;
+    wait_idle();
+    expect_lane({what, ", older pick"}, older, start + 6);
+    expect_lane({what, ", younger pick"}, younger, start + 6);
+
+    // one fill each, one pick a cycle
+    for (int i = 0; i < OCACHE_ENTRIES - 3; i++) begin
+      filler = create_uop(3'b001, 16 + i, 0, 0, 7, 1'b0, 0);
+      send(0, filler);
+    end
+    wait_idle();
+
+    probe = create_uop(3'b011, 1, 9, 0, 5, 1'b0, 0);
+    send(1, probe);
+    start = core_cycle;
+    wait_idle();
+    expect_lane({what, ", probe of the younger pick's conflict fill"}, probe, start + (younger_first ? 6 : 5));
+  endtask
+
+  // Fill order while both picks proceed, with the count at four and at three. Each case grants the younger pick,
+  // which clears the count.
+  task automatic younger_fill_order_cases();
+    if (OCACHE_ENTRIES < 4) begin
+      fail($sformatf("fill order cases need four slots, the cache has %0d", OCACHE_ENTRIES));
+      stop_on_errors();
+    end
+
+    for (int older_half = 0; older_half < 2; older_half++) begin
+      clear_cancel_count();
+      younger_contest("four cancels before two grants", 0, 4, 0);
+      both_picks_fill_order($sformatf("two grants, count at four, older pick on half %0d", older_half),
+                            older_half, 1'b1);
+      younger_contest("three cancels before two grants", 0, 3, 0);
+      both_picks_fill_order($sformatf("two grants, count at three, older pick on half %0d", older_half),
+                            older_half, 1'b0);
+    end
+
+    younger_contest("four cancels before two conflict fills", 0, 4, 0);
+    both_conflict_fill_order("two conflict fills, count at four", 1'b1);
+    younger_contest("three cancels before two conflict fills", 0, 3, 0);
+    both_conflict_fill_order("two conflict fills, count at three", 1'b0);
+  endtask
+
   task automatic test_directed();
     int     tag;
     int     old_reader;
@@ -2766,7 +3097,9 @@
       end
     end
 
-    // Starvation of the younger pick by a stream of older picks on bank pair 0 (allowed in the base design)
+    // Younger pick behind a stream of older picks on bank pair 0. From a clear count it is cancelled four
+    // times and wins the fifth cycle, which puts the rest of the stream one cycle later.
+    clear_cancel_count();
     for (int i = 0; i < 16; i++) begin
       refresh(tag_of(4 * i, 0));
     end
@@ -2783,10 +3116,13 @@
     wake(0, tag_of(1, 0), 1'b1);
     start = core_cycle;
     wait_idle();
-    for (int i = 0; i < 15; i++) begin
-      expect_lane("older stream", stream_id[i], start + 5 + i);
+    for (int i = 0; i < 4; i++) begin
+      expect_lane("older stream before the younger's priority", stream_id[i], start + 5 + i);
+    end
+    expect_lane("younger pick after four cancels", victim, start + 9);
+    for (int i = 4; i < 15; i++) begin
+      expect_lane("older stream after the younger's grant", stream_id[i], start + 6 + i);
     end
-    expect_lane("starved younger pick", victim, start + 20);
 
     // Three sources on one bank pair: two conflict fills, then the grant
     for (int i = 0; i < 3; i++) begin
@@ -2862,6 +3198,8 @@
     wait_idle();
 
     fill_sweep();
+    younger_priority_cases();
+    younger_fill_order_cases();
 
     // Random traffic closes the run
     background_percent = 30;
