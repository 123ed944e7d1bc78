--- a/rtl/register_port.v
+++ b/rtl/register_port.v
@@ -11,7 +11,7 @@
     input  wire        reg_req,
     input  wire        reg_write,
     input  wire [15:0] reg_addr,
-    // CONTROL is the only writable register and has one bit.
+    // CONTROL is the only writable register and has two bits.
     /* verilator lint_off UNUSEDSIGNAL */
     input  wire [31:0] reg_wdata,
     /* verilator lint_on UNUSEDSIGNAL */
@@ -100,19 +100,31 @@
     // ------------------------------------------------------------------------
     // CONTROL
     // ------------------------------------------------------------------------
+    wire write_control = write_now & (address_q == ADDRESS_CONTROL);
+
     reg force_full_q;
+    reg filter_off_q;
 
     always @(posedge clk) begin
         if (reset) begin
             force_full_q <= 1'b0;
-        end else if (write_now & (address_q == ADDRESS_CONTROL)) begin
+        end else if (write_control) begin
             force_full_q <= reg_wdata[0];
         end else if (acquire_done) begin
             force_full_q <= 1'b0;
         end
     end
 
-    assign force_full = force_full_q;
+    // Filter off holds until software or a reset clears it.
+    always @(posedge clk) begin
+        if (reset) begin
+            filter_off_q <= 1'b0;
+        end else if (write_control) begin
+            filter_off_q <= reg_wdata[1];
+        end
+    end
+
+    assign force_full = force_full_q | filter_off_q;
 
     // ------------------------------------------------------------------------
     // Event counters
@@ -178,7 +190,7 @@
     always @* begin
         case (address_q)
             ADDRESS_ID:                read_value = IDENTIFICATION;
-            ADDRESS_CONTROL:           read_value = {31'd0, force_full_q};
+            ADDRESS_CONTROL:           read_value = {30'd0, filter_off_q, force_full_q};
             ADDRESS_STATUS:            read_value = status;
             ADDRESS_EPOCH:             read_value = {16'd0, epoch};
             ADDRESS_LOAD_HITS:         read_value = counts[31:0];
