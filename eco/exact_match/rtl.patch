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
--- a/rtl/engine/register_file.sv
+++ b/rtl/engine/register_file.sv
@@ -29,7 +29,7 @@
     localparam logic [15:0] EVICT_COUNT_ADDR = 16'h001C;
     localparam logic [15:0] LATE_COUNT_ADDR = 16'h0020;
 
-    localparam logic [31:0] ID_VALUE = 32'h414A4501;
+    localparam logic [31:0] ID_VALUE = 32'h414A4502;
 
     logic        count_en;
     logic        write_strobe;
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
