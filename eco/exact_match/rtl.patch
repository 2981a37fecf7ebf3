--- a/rtl/bank/update_wins.sv
+++ b/rtl/bank/update_wins.sv
@@ -4,7 +4,7 @@
     output logic        wins
 );
 
-    // a reference replaces the stored one only when it is strictly newer
-    assign wins = new_ts > stored_ts;
+    // a reference replaces a stored one of equal or older timestamp
+    assign wins = new_ts >= stored_ts;
 
 endmodule
--- a/rtl/merge/event_first.sv
+++ b/rtl/merge/event_first.sv
@@ -4,7 +4,7 @@
     output logic        first
 );
 
-    // on equal timestamps the event leaves first
-    assign first = event_ts <= reference_ts;
+    // on equal timestamps the reference leaves first
+    assign first = event_ts < reference_ts;
 
 endmodule
