deliberate test bug: the victim row misses outside refills too

--- a/build/eco2/src/rtl/l1i.v
+++ b/build/eco2/src/rtl/l1i.v
@@ -140,7 +140,7 @@
     wire snoop_fill_hit = refill_active & snoop_hold_address[21:4] == retry_address[21:4];
     // A hit on the refill's victim counts as a miss. The victim's tag stays valid until
     // STATE_TAG, but the fill is already writing the new line into that row.
-    wire snoop_victim_row = refill_active & snoop_hold_address[9:4] == retry_address[9:4];
+    wire snoop_victim_row = snoop_hold_address[9:4] == retry_address[9:4];
     wire snoop_victim_hit1 = snoop_hit1 & ~(snoop_victim_row & fill_way);
     wire snoop_hit = (snoop_hit0 & ~(snoop_victim_row & ~fill_way)) | snoop_victim_hit1 | snoop_fill_hit;
     wire snoop_hit_way = snoop_fill_hit ? fill_way : snoop_victim_hit1;
