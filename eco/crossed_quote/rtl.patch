--- a/rtl/engine/egress_buffer.sv
+++ b/rtl/engine/egress_buffer.sv
@@ -10,13 +10,13 @@
     input  logic         write_valid,
     input  logic [5:0]   write_slot,
     input  logic [127:0] write_quote,
-    input  logic [2:0]   write_flags,
+    input  logic [3:0]   write_flags,
 
     input  logic         read_allowed,
     output logic         read_issue,
     output logic         data_valid,
     output logic [383:0] data_record,
-    output logic [2:0]   data_flags
+    output logic [3:0]   data_flags
 );
 
     logic         record_clk;
@@ -25,9 +25,9 @@
     logic [255:0] record_data;
 
     logic [63:0]      done;
-    logic [63:0][2:0] flags;
+    logic [63:0][3:0] flags;
     logic [5:0]       head;
-    logic [2:0]       read_flags;
+    logic [3:0]       read_flags;
     logic             read_pending;
 
     logic [3:0][63:0] record_read;
--- a/rtl/engine/egress_output.sv
+++ b/rtl/engine/egress_output.sv
@@ -8,7 +8,7 @@
 
     input  logic         data_valid,
     input  logic [383:0] data_record,
-    input  logic [2:0]   data_flags,
+    input  logic [3:0]   data_flags,
 
     output logic         egress_tvalid,
     input  logic         egress_tready,
@@ -21,8 +21,8 @@
     logic             transfer;
     logic [2:0]       outstanding;
 
-    logic [386:0]     data_word;
-    logic [2:0][386:0] queue;
+    logic [387:0]     data_word;
+    logic [2:0][387:0] queue;
     logic [2:0]       queue_clk;
     logic [1:0]       write_pointer;
     logic [1:0]       read_pointer;
@@ -34,7 +34,7 @@
     logic             load;
     logic             available;
     logic             output_clk;
-    logic [2:0]       output_flags;
+    logic [3:0]       output_flags;
 
     // read credits
     // At full rate four records are between the buffer and the port, one
@@ -72,7 +72,7 @@
             .gated_clk(queue_clk[i])
         );
 
-        logic [386:0] word;
+        logic [387:0] word;
 
         always_ff @(posedge queue_clk[i]) begin
             word <= data_word;
@@ -124,6 +124,6 @@
         end
     end
 
-    assign egress_tuser = {5'd0, output_flags};
+    assign egress_tuser = {4'd0, output_flags};
 
 endmodule
--- a/rtl/engine/engine.sv
+++ b/rtl/engine/engine.sv
@@ -72,7 +72,7 @@
     logic              write_valid;
     logic [5:0]        write_slot;
     logic [127:0]      write_quote;
-    logic [2:0]        write_flags;
+    logic [3:0]        write_flags;
     logic              match_pulse;
     logic              miss_pulse;
     logic              reject_pulse;
@@ -81,7 +81,7 @@
     logic              read_issue;
     logic              data_valid;
     logic [383:0]      data_record;
-    logic [2:0]        data_flags;
+    logic [3:0]        data_flags;
 
     logic              access;
     logic              access_write;
@@ -89,6 +89,7 @@
     logic [31:0]       access_wdata;
     logic [31:0]       read_data;
     logic              tol_en;
+    logic              crossed_en;
     logic [31:0]       tolerance;
 
     // resets
@@ -367,6 +368,7 @@
         .result_quote (result_quote),
         .result_evt_ts(result_evt_ts),
         .tol_en       (tol_en),
+        .crossed_en   (crossed_en),
         .tolerance    (tolerance),
         .write_valid  (write_valid),
         .write_slot   (write_slot),
@@ -446,6 +448,7 @@
         .late        (late),
         .ready       (ready),
         .tol_en      (tol_en),
+        .crossed_en  (crossed_en),
         .tolerance   (tolerance)
     );
 
--- a/rtl/engine/register_file.sv
+++ b/rtl/engine/register_file.sv
@@ -16,6 +16,7 @@
     input  logic        ready,
 
     output logic        tol_en,
+    output logic        crossed_en,
     output logic [31:0] tolerance
 );
 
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
@@ -127,7 +130,7 @@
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
@@ -11,12 +11,13 @@
     input  logic [3:0][47:0]  result_evt_ts,
 
     input  logic              tol_en,
+    input  logic              crossed_en,
     input  logic [31:0]       tolerance,
 
     output logic              write_valid,
     output logic [5:0]        write_slot,
     output logic [127:0]      write_quote,
-    output logic [2:0]        write_flags,
+    output logic [3:0]        write_flags,
 
     output logic              match_pulse,
     output logic              miss_pulse,
@@ -30,6 +31,7 @@
     logic [127:0] combined_quote;
     logic [47:0]  combined_evt_ts;
     logic [47:0]  difference;
+    logic         quote_crossed;
 
     logic         check_clk;
     logic         check_valid;
@@ -37,10 +39,13 @@
     logic         check_found;
     logic [127:0] check_quote;
     logic [47:0]  check_difference;
+    logic         check_crossed;
 
     logic         in_tolerance;
+    logic         joined;
     logic         matched;
     logic         outside;
+    logic         crossed;
 
     // combine the banks
     // The banks' fixed latency allows at most one valid result a cycle, so an
@@ -64,6 +69,9 @@
 
     assign difference = combined_evt_ts - combined_ref_ts;
 
+    // bid price at or above ask price
+    assign quote_crossed = combined_quote[31:0] >= combined_quote[95:64];
+
     // check stage
     clock_gate u_check_gate (
         .clk      (clk),
@@ -86,17 +94,20 @@
         check_found <= combined_found;
         check_quote <= combined_quote;
         check_difference <= difference;
+        check_crossed <= quote_crossed;
     end
 
     // tolerance
     assign in_tolerance = (check_difference[47:32] == 16'd0) && (check_difference[31:0] <= tolerance);
-    assign matched = check_found && (!tol_en || in_tolerance);
-    assign outside = check_found && !matched;
+    assign joined = check_found && (!tol_en || in_tolerance);
+    assign crossed = joined && crossed_en && check_crossed;
+    assign matched = joined && !crossed;
+    assign outside = check_found && !joined;
 
     assign write_valid = check_valid;
     assign write_slot = check_slot;
     assign write_quote = matched ? check_quote : 128'd0;
-    assign write_flags = {outside, !check_found, matched};
+    assign write_flags = {crossed, outside, !check_found, matched};
 
     // outcome pulses for the counters
     always_ff @(posedge clk) begin
@@ -107,7 +118,7 @@
         end else begin
             match_pulse <= check_valid && matched;
             miss_pulse <= check_valid && !check_found;
-            reject_pulse <= check_valid && outside;
+            reject_pulse <= check_valid && (outside || crossed);
         end
     end
 
