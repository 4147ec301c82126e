diff --git a/tb/rxdsp_tb.sv b/tb/rxdsp_tb.sv
index 635e085..e904ec8 100644
--- a/tb/rxdsp_tb.sv
+++ b/tb/rxdsp_tb.sv
@@ -1959,6 +1959,99 @@ module rxdsp_tb;
     source_mode = SOURCE_ZERO;
   endtask
 
+  // --------------------------------------------------------------------------
+  // Length of a long burst
+  // --------------------------------------------------------------------------
+
+  // ONU 7 is presented 65,537 cycles after ONU 6 starts, with offset 65535,
+  // so ONU 6 ends at the next start after 131,072 (2^17) groups. No offset
+  // alone reaches a burst this long, and it runs for about 420 us.
+  localparam int LONG_BURST_GROUPS = 131072;
+
+  task automatic long_burst_length();
+    logic [83:0] value;
+    logic [2:0]  flags;
+    logic [63:0] stats_before;
+    logic [63:0] stats;
+    logic [63:0] stats_expected;
+    string       first_problem;
+    int          problems;
+    int          id;
+    int          transfer;
+    int          start;
+    int          next_start;
+    int          group;
+
+    apb_write(ADDR_LOOP, 32'h0000_2222);
+    apb_write(ADDR_LOS_COUNT, 32'd0);
+    set_onu(6, 64, 0, 0, 10, -10, 6, 30);
+    set_onu(7, 64, 0, 0, 10, -10, 7, 50);
+    load_onu(6);
+    load_onu(7);
+    stats_before = 64'h0123_0004_0002_0009;
+    write64(STATS_BASE + 16'(8 * 6), stats_before);
+    source_mode = SOURCE_TAGGED;
+    apb_idle(2);
+
+    // ONU 6 from S, ONU 7 from S'
+    announce(6, 6, transfer);
+    if (queue_first[ann_transferred - 1] != transfer) begin
+      fail($sformatf("long burst: ONU 6 waited %0d cycles for mac_ann_ready",
+                     transfer - queue_first[ann_transferred - 1]));
+    end
+    start      = transfer + 6;
+    next_start = start + LONG_BURST_GROUPS;
+    id = ann_posted;
+    post_announcement(7, 65535, next_start - 65535);
+    $display("long burst: ONU 6 from fr_clk rise %0d, ONU 7 expected from rise %0d", start, next_start);
+
+    // Framer flags up to ONU 7's first group
+    problems      = 0;
+    first_problem = "";
+    for (int k = start + 2; k <= next_start + 3; k++) begin
+      wait_rise(k);
+      group = k - start - 3;
+      if (group < 0) begin
+        flags = 3'b000;
+      end else if (group == LONG_BURST_GROUPS) begin
+        flags = 3'b011;
+      end else begin
+        flags = {group == LONG_BURST_GROUPS - 1, group == 0, 1'b1};
+      end
+      value = seen_fr[k % HISTORY];
+      if (value[82:80] !== flags || (group < 0 && value[79:0] !== '0)) begin
+        if (problems == 0) begin
+          first_problem = $sformatf("at rise S%s (ONU 6 group %0d) %s, expected valid %b start %b end %b",
+                                    signed_text(k - start), group, framer_text(value), flags[0], flags[1],
+                                    flags[2]);
+        end
+        problems++;
+      end
+    end
+    if (problems != 0) begin
+      fail($sformatf("long burst: %0d framer cycles wrong, first %s", problems, first_problem));
+    end
+    if (ann_transferred <= id || queue_first[id] != next_start - 65535
+        || queue_transfer[id] != queue_first[id]) begin
+      fail("long burst: ONU 7 not transferred at the first cycle it was presented");
+    end
+
+    // Statistics after the write-back at S' + 3
+    wait_rise(next_start + 8);
+    apb_idle(2);
+    read64(STATS_BASE + 16'(8 * 6), stats);
+    stats_expected = statistics_after(stats_before, LONG_BURST_GROUPS);
+    $display("long burst: ONU 6 statistics %h after %0d groups (expected %h)", stats, LONG_BURST_GROUPS,
+             stats_expected);
+    if (stats[63:48] !== stats_expected[63:48]) begin
+      fail($sformatf("long burst: ONU 6 statistics length field %0d after %0d groups, expected %0d (word %h, expected %h)",
+                     stats[63:48], LONG_BURST_GROUPS, stats_expected[63:48], stats, stats_expected));
+    end else if (stats !== stats_expected) begin
+      fail($sformatf("long burst: statistics of ONU 6 %h, expected %h", stats, stats_expected));
+    end
+    source_mode = SOURCE_ZERO;
+  endtask
+
   // --------------------------------------------------------------------------
   // Threshold loop
   // --------------------------------------------------------------------------
@@ -5393,7 +5486,7 @@ module rxdsp_tb;
       "workload":   return 200.0;
       "same_onu":   return 100.0;
       "offsets":    return 300.0;
-      "loss":       return 100.0;
+      "loss":       return 500.0;
       "threshold":  return 40.0;
       "apb":        return 200.0;
       "capture":    return 400.0;
@@ -5411,6 +5504,7 @@ module rxdsp_tb;
       "loss": begin
         test_model_case(name);
         losses_before_next_start();
+        long_burst_length();
       end
       "threshold":  test_threshold();
       "apb":        test_apb();
