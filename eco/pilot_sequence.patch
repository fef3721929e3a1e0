diff --git a/rtl/icic_pilot.sv b/rtl/icic_pilot.sv
index 8cc7502..a537ce8 100644
--- a/rtl/icic_pilot.sv
+++ b/rtl/icic_pilot.sv
@@ -111,7 +111,7 @@ module icic_pilot (
     end
   end
 
-  assign sequence_feedback = sequence_used[0] ^ (desc_standard ? sequence_used[9] : sequence_used[2]);
+  assign sequence_feedback = sequence_used[0] ^ sequence_used[2];
 
   always_ff @(posedge clk) begin
     if (round_end) begin
