deliberate test bug: the write way follows the unmasked way 1 hit

--- a/build/eco2/src/rtl/l1i.v
+++ b/build/eco2/src/rtl/l1i.v
@@ -143,7 +143,7 @@
     wire snoop_victim_row = refill_active & snoop_hold_address[9:4] == retry_address[9:4];
     wire snoop_victim_hit1 = snoop_hit1 & ~(snoop_victim_row & fill_way);
     wire snoop_hit = (snoop_hit0 & ~(snoop_victim_row & ~fill_way)) | snoop_victim_hit1 | snoop_fill_hit;
-    wire snoop_hit_way = snoop_fill_hit ? fill_way : snoop_victim_hit1;
+    wire snoop_hit_way = snoop_fill_hit ? fill_way : snoop_hit1;
     wire fill_word = state == STATE_FILL & l1i_fill_valid;
     wire snoop_writing = snoop_state == SNOOP_WRITE & ~fill_word;
     wire snoop_done = snoop_quick_miss | (snoop_state == SNOOP_COMPARE & ~snoop_hit) | snoop_writing;
