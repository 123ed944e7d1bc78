diff -ru a/rtl/brickwork_l1d.v b/rtl/brickwork_l1d.v
--- a/rtl/brickwork_l1d.v
+++ b/rtl/brickwork_l1d.v
@@ -93,6 +93,7 @@
     wire                    acquire_done;
     wire                    notice_ready;
     wire                    force_full;
+    wire                    notice_filter_off;
 
     wire                    lookup_read;
     wire [6:0]              lookup_set;
@@ -451,6 +452,7 @@
         .acquire_accept        (acquire_accept),
         .acquire_done          (acquire_done),
         .walk_active           (walk_active),
+        .notice_filter_off     (notice_filter_off),
         .notice_ready          (notice_ready),
         .head_valid            (head_valid),
         .head_index            (head_index),
@@ -542,6 +544,7 @@
         .reg_ack                 (reg_ack),
         .reg_rdata               (reg_rdata),
         .force_full              (force_full),
+        .notice_filter_off       (notice_filter_off),
         .acquire_done            (acquire_done),
         .event_load_hit          (event_load_hit),
         .event_load_miss         (event_load_miss),
diff -ru a/rtl/notice_unit.v b/rtl/notice_unit.v
--- a/rtl/notice_unit.v
+++ b/rtl/notice_unit.v
@@ -18,6 +18,7 @@
     input  wire        acquire_accept,
     input  wire        acquire_done,
     input  wire        walk_active,
+    input  wire        notice_filter_off,
     output reg         notice_ready,
 
     // Buffer head to the table writer
@@ -86,7 +87,8 @@
     // Recent-region filter
     // ------------------------------------------------------------------------
     // The notice sampled at the acceptance edge is in the closing epoch and
-    // is never filtered against the new epoch.
+    // is never filtered against the new epoch. With notice filter off the
+    // filter drops nothing but still remembers the notices that it passes.
     reg  [3:0]   filter_valid;
     reg  [143:0] filter_regions;
     wire [3:0]   filter_hit;
@@ -98,7 +100,7 @@
         end
     endgenerate
 
-    wire filtered = incoming & ~acquire_accept & (|filter_hit);
+    wire filtered = incoming & ~acquire_accept & ~notice_filter_off & (|filter_hit);
     wire push     = incoming & ~filtered;
     wire remember = push & ~acquire_accept;
 
diff -ru a/rtl/register_port.v b/rtl/register_port.v
--- a/rtl/register_port.v
+++ b/rtl/register_port.v
@@ -11,7 +11,7 @@
     input  wire        reg_req,
     input  wire        reg_write,
     input  wire [15:0] reg_addr,
-    // CONTROL is the only writable register and has two bits.
+    // CONTROL is the only writable register and has three bits.
     /* verilator lint_off UNUSEDSIGNAL */
     input  wire [31:0] reg_wdata,
     /* verilator lint_on UNUSEDSIGNAL */
@@ -20,6 +20,7 @@
 
     // Control
     output wire        force_full,
+    output wire        notice_filter_off,
     input  wire        acquire_done,
 
     // Events
@@ -126,6 +127,19 @@
 
     assign force_full = force_full_q | filter_off_q;
 
+    // Notice filter off holds until software or a reset clears it.
+    reg notice_filter_off_q;
+
+    always @(posedge clk) begin
+        if (reset) begin
+            notice_filter_off_q <= 1'b0;
+        end else if (write_control) begin
+            notice_filter_off_q <= reg_wdata[2];
+        end
+    end
+
+    assign notice_filter_off = notice_filter_off_q;
+
     // ------------------------------------------------------------------------
     // Event counters
     // ------------------------------------------------------------------------
@@ -190,7 +204,7 @@
     always @* begin
         case (address_q)
             ADDRESS_ID:                read_value = IDENTIFICATION;
-            ADDRESS_CONTROL:           read_value = {30'd0, filter_off_q, force_full_q};
+            ADDRESS_CONTROL:           read_value = {29'd0, notice_filter_off_q, filter_off_q, force_full_q};
             ADDRESS_STATUS:            read_value = status;
             ADDRESS_EPOCH:             read_value = {16'd0, epoch};
             ADDRESS_LOAD_HITS:         read_value = counts[31:0];
