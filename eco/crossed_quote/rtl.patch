--- a/rtl/engine/egress_output.sv
+++ b/rtl/engine/egress_output.sv
@@ -35,6 +35,8 @@
     logic             available;
     logic             output_clk;
     logic [2:0]       output_flags;
+    logic             output_crossed;
+    logic [386:0]     next_word;
 
     // read credits
     // At full rate four records are between the buffer and the port, one
@@ -108,8 +110,12 @@
         .gated_clk(output_clk)
     );
 
+    // a crossed result is the only one with no flag set
+    assign next_word = queue_empty ? data_word : queue[read_pointer];
+
     always_ff @(posedge output_clk) begin
-        {output_flags, egress_tdata} <= queue_empty ? data_word : queue[read_pointer];
+        {output_flags, egress_tdata} <= next_word;
+        output_crossed <= next_word[386:384] == 3'b000;
     end
 
     always_ff @(posedge clk) begin
@@ -124,6 +130,6 @@
         end
     end
 
-    assign egress_tuser = {5'd0, output_flags};
+    assign egress_tuser = {4'd0, output_crossed, output_flags};
 
 endmodule
--- a/rtl/engine/engine.sv
+++ b/rtl/engine/engine.sv
@@ -89,6 +89,8 @@
     logic [31:0]       access_wdata;
     logic [31:0]       read_data;
     logic              tol_en;
+    logic              count_en;
+    logic              crossed_en;
     logic [31:0]       tolerance;
 
     // resets
@@ -367,6 +369,8 @@
         .result_quote (result_quote),
         .result_evt_ts(result_evt_ts),
         .tol_en       (tol_en),
+        .count_en     (count_en),
+        .crossed_en   (crossed_en),
         .tolerance    (tolerance),
         .write_valid  (write_valid),
         .write_slot   (write_slot),
@@ -446,6 +450,8 @@
         .late        (late),
         .ready       (ready),
         .tol_en      (tol_en),
+        .count_en    (count_en),
+        .crossed_en  (crossed_en),
         .tolerance   (tolerance)
     );
 
--- a/rtl/engine/register_file.sv
+++ b/rtl/engine/register_file.sv
@@ -16,6 +16,8 @@
     input  logic        ready,
 
     output logic        tol_en,
+    output logic        count_en,
+    output logic        crossed_en,
     output logic [31:0] tolerance
 );
 
@@ -29,9 +31,8 @@
     localparam logic [15:0] EVICT_COUNT_ADDR = 16'h001C;
     localparam logic [15:0] LATE_COUNT_ADDR = 16'h0020;
 
-    localparam logic [31:0] ID_VALUE = 32'h414A4501;
+    localparam logic [31:0] ID_VALUE = 32'h414A4503;
 
-    logic        count_en;
     logic        write_strobe;
     logic [1:0]  late_seen;
     logic        ready_seen;
@@ -62,11 +63,13 @@
         if (!reset_n) begin
             tol_en <= 1'b1;
             count_en <= 1'b1;
+            crossed_en <= 1'b0;
             tolerance <= 32'hFFFF_FFFF;
         end else if (write_strobe) begin
             if (access_addr == CONTROL_ADDR) begin
                 tol_en <= access_wdata[0];
                 count_en <= access_wdata[1];
+                crossed_en <= access_wdata[2];
             end
             if (access_addr == TOLERANCE_ADDR) begin
                 tolerance <= access_wdata;
@@ -78,10 +81,13 @@
     assign evict_total = 3'(evicted[0]) + 3'(evicted[1]) + 3'(evicted[2]) + 3'(evicted[3]);
     assign late_total = 3'(late_seen[0]) + 3'(late_seen[1]);
 
+    // The outcome pulses already carry COUNT_EN from their check cycle, so these
+    // counters always take them and a CONTROL write cannot split a result's flag
+    // from its count.
     clear_counter u_match_count (
         .clk      (clk),
         .reset_n  (reset_n),
-        .enable   (count_en),
+        .enable   (1'b1),
         .clear    (write_strobe && access_addr == MATCH_COUNT_ADDR),
         .increment(3'(match_pulse)),
         .count    (match_count)
@@ -90,7 +96,7 @@
     clear_counter u_miss_count (
         .clk      (clk),
         .reset_n  (reset_n),
-        .enable   (count_en),
+        .enable   (1'b1),
         .clear    (write_strobe && access_addr == MISS_COUNT_ADDR),
         .increment(3'(miss_pulse)),
         .count    (miss_count)
@@ -99,7 +105,7 @@
     clear_counter u_reject_count (
         .clk      (clk),
         .reset_n  (reset_n),
-        .enable   (count_en),
+        .enable   (1'b1),
         .clear    (write_strobe && access_addr == REJECT_COUNT_ADDR),
         .increment(3'(reject_pulse)),
         .count    (reject_count)
@@ -127,7 +133,7 @@
     always_comb begin
         case (access_addr)
             ID_ADDR: read_data = ID_VALUE;
-            CONTROL_ADDR: read_data = {30'd0, count_en, tol_en};
+            CONTROL_ADDR: read_data = {29'd0, crossed_en, count_en, tol_en};
             TOLERANCE_ADDR: read_data = tolerance;
             STATUS_ADDR: read_data = {31'd0, ready_seen};
             MATCH_COUNT_ADDR: read_data = match_count;
--- a/rtl/engine/result_check.sv
+++ b/rtl/engine/result_check.sv
@@ -11,6 +11,8 @@
     input  logic [3:0][47:0]  result_evt_ts,
 
     input  logic              tol_en,
+    input  logic              count_en,
+    input  logic              crossed_en,
     input  logic [31:0]       tolerance,
 
     output logic              write_valid,
@@ -39,6 +41,9 @@
     logic [47:0]  check_difference;
 
     logic         in_tolerance;
+    logic         crossed_price;
+    logic         joined;
+    logic         crossed;
     logic         matched;
     logic         outside;
 
@@ -88,10 +93,17 @@
         check_difference <= difference;
     end
 
-    // tolerance
+    // tolerance and crossed quote
+    // Both compares are made on the check register's outputs, so TOL_EN,
+    // CROSSED_EN and COUNT_EN are applied to a result in one cycle from one
+    // CONTROL value. A crossed result leaves every flag clear, and the egress
+    // output sets egress_tuser[3] from that.
     assign in_tolerance = (check_difference[47:32] == 16'd0) && (check_difference[31:0] <= tolerance);
-    assign matched = check_found && (!tol_en || in_tolerance);
-    assign outside = check_found && !matched;
+    assign crossed_price = check_quote[31:0] >= check_quote[95:64];
+    assign joined = check_found && (!tol_en || in_tolerance);
+    assign crossed = joined && crossed_en && crossed_price;
+    assign matched = joined && !crossed;
+    assign outside = check_found && !joined;
 
     assign write_valid = check_valid;
     assign write_slot = check_slot;
@@ -105,9 +117,9 @@
             miss_pulse <= 1'b0;
             reject_pulse <= 1'b0;
         end else begin
-            match_pulse <= check_valid && matched;
-            miss_pulse <= check_valid && !check_found;
-            reject_pulse <= check_valid && outside;
+            match_pulse <= count_en && check_valid && matched;
+            miss_pulse <= count_en && check_valid && !check_found;
+            reject_pulse <= count_en && check_valid && (outside || crossed);
         end
     end
 
