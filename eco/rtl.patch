--- a/rtl/acq/acq_scheduler.sv
+++ b/rtl/acq/acq_scheduler.sv
@@ -584,6 +584,14 @@
         code_valid <= 1'b0;
       end
 
+      // A window's count that differs from its band's is held one step behind it, so
+      // that no number of stops before its peak is recorded brings it level again.
+      for (int p = 0; p < 4; p++) begin
+        if (part_epoch[p] != epoch[part_band[p]]) begin
+          part_epoch[p] <= epoch[part_band[p]] - 2'd1;
+        end
+      end
+
       // window starts
       // A job on the chain in the same cycle as a first beat takes the next window.
       for (int p = 0; p < 4; p++) begin
--- a/rtl/acq/acq_table.sv
+++ b/rtl/acq/acq_table.sv
@@ -514,6 +514,12 @@
     end else begin
       for (int i = 0; i < CAND_ENTRIES; i++) begin
 
+        // An epoch that differs from its band's is held one step behind it, so
+        // that no number of stops brings a stale entry level with its band again.
+        if (epoch[i] != band_epoch[2*band[i] +: 2]) begin
+          epoch[i] <= band_epoch[2*band[i] +: 2] - 2'd1;
+        end
+
         // best peak of the sweep
         if (peak_valid && peak_select[i] && better) begin
           mag[i] <= peak_mag;
