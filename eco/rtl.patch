diff -ruN a/rtl/burst.sv b/rtl/burst.sv
--- a/rtl/burst.sv	2026-12-25 12:03:47.835043328 +0000
+++ b/rtl/burst.sv	2026-12-25 12:46:23.352723178 +0000
@@ -63,9 +63,13 @@
   logic [16:0] effective;
   logic        late;
   logic [15:0] countdown_first;
+  logic        taps_cancel_active;
+  logic        th_cancel_active;
 
+  // A set cancel flag of the active values makes the next announcement of
+  // their ONU read presets, so that the APB values reach that burst.
   assign transfer        = mac_ann_valid & mac_ann_ready;
-  assign skip            = active_valid & (mac_ann_onu == active_onu);
+  assign skip            = active_valid & ~taps_cancel_active & ~th_cancel_active & (mac_ann_onu == active_onu);
   assign effective       = {1'b0, mac_ann_offset} - {1'b0, wait_q};
   assign late            = $signed(effective) < 17'sd5;
   assign countdown_first = late ? 16'd4 : effective[15:0] - 16'd1;
@@ -254,6 +258,17 @@
   logic              taps_writeback;
   logic              th_writeback;
   logic              stats_read;
+  logic              taps_apb_write;
+  logic              th_apb_write;
+  logic              apb_pending_onu;
+  logic              apb_active_onu;
+  logic              apb_end_onu;
+  logic              end_load;
+  logic              taps_cancel_pending;
+  logic              taps_cancel_end;
+  logic              th_cancel_pending;
+  logic              th_cancel_end;
+  logic              read_first;
 
   assign writeback_load = (stage[4] & normal_writeback) | los_delay[1];
 
@@ -281,8 +296,8 @@
       wb_th_pending    <= 1'b0;
       wb_stats_pending <= 1'b0;
     end else if (writeback_load) begin
-      wb_taps_pending  <= 1'b1;
-      wb_th_pending    <= 1'b1;
+      wb_taps_pending  <= ~(taps_cancel_end | (taps_apb_write & apb_end_onu));
+      wb_th_pending    <= ~(th_cancel_end | (th_apb_write & apb_end_onu));
       wb_stats_pending <= 1'b1;
     end else begin
       if (taps_writeback) begin
@@ -414,10 +429,70 @@
   );
 
   // ==========================================================================
+  // Write-back cancel
+  // ==========================================================================
+
+  // An APB write to the entry of a burst's ONU, taken after the preset read
+  // that its values came from, cancels that memory's write-back.
+  assign taps_apb_write  = taps_apb & mem_write;
+  assign th_apb_write    = th_apb & mem_write;
+  assign apb_pending_onu = (mem_address == pending_onu);
+  assign apb_active_onu  = (mem_address == active_onu);
+  assign apb_end_onu     = (mem_address == end_onu);
+  assign end_load        = normal_end | los_taken;
+
+  // Pending burst, from its preset read. The flags need no reset, because
+  // each is loaded before a burst uses it.
+  always_ff @(posedge clk) begin
+    if (taps_apb_write & apb_pending_onu) begin
+      taps_cancel_pending <= 1'b1;
+    end else if (read_first) begin
+      taps_cancel_pending <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (th_apb_write & apb_pending_onu) begin
+      th_cancel_pending <= 1'b1;
+    end else if (read_first) begin
+      th_cancel_pending <= 1'b0;
+    end
+  end
+
+  // Active values. A skipped swap keeps the flags of the values it runs on.
+  always_ff @(posedge clk) begin
+    if (at_start) begin
+      taps_cancel_active <= (switch_load ? taps_cancel_pending : taps_cancel_active) | (taps_apb_write & apb_pending_onu);
+      th_cancel_active   <= (switch_load ? th_cancel_pending : th_cancel_active) | (th_apb_write & apb_pending_onu);
+    end else begin
+      if (taps_apb_write & apb_active_onu) begin
+        taps_cancel_active <= 1'b1;
+      end
+      if (th_apb_write & apb_active_onu) begin
+        th_cancel_active <= 1'b1;
+      end
+    end
+  end
+
+  // Ending burst, up to the write-back load
+  always_ff @(posedge clk) begin
+    if (end_load) begin
+      taps_cancel_end <= taps_cancel_active | (taps_apb_write & apb_active_onu);
+      th_cancel_end   <= th_cancel_active | (th_apb_write & apb_active_onu);
+    end else begin
+      if (taps_apb_write & apb_end_onu) begin
+        taps_cancel_end <= 1'b1;
+      end
+      if (th_apb_write & apb_end_onu) begin
+        th_cancel_end <= 1'b1;
+      end
+    end
+  end
+
+  // ==========================================================================
   // Preset read data and forwarding
   // ==========================================================================
 
-  logic read_first;
   logic read_second;
   logic forward_taps;
   logic forward_th;
