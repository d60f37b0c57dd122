deliberate test bug: the snoop writes the word buffer in the reload cycle again

--- a/build/eco2/src/rtl/l1i.v
+++ b/build/eco2/src/rtl/l1i.v
@@ -422,7 +422,7 @@
                 end
             end
             // the snoop compared the word being replaced, so it must not overwrite the new one
-            if (snoop_buffer_match & (buffer_valid | uncached_active) & ~buffer_reload) begin
+            if (snoop_buffer_match & (buffer_valid | uncached_active)) begin
                 buffer_data <= snoop_word;
                 buffer_fault <= snoop_poison;
                 buffer_written <= uncached_active;
