diff --git a/rtl/burst.sv b/rtl/burst.sv
index f359a28..0c57d61 100644
--- a/rtl/burst.sv
+++ b/rtl/burst.sv
@@ -215,7 +215,9 @@ module burst #(
   logic [16:0] length_next;
   logic [16:0] length_loss;
 
-  assign length_next = group_count + 17'd1;
+  // The count stops at its top value, and so does the length of a normal
+  // end, which the compare below then saturates to 65535.
+  assign length_next = (group_count == '1) ? group_count : group_count + 17'd1;
   assign length_loss = group_count - 17'd2;
 
   always_ff @(posedge clk) begin
