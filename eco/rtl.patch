--- a/rtl/acq/acq_table.sv
+++ b/rtl/acq/acq_table.sv
@@ -93,6 +93,7 @@
   localparam logic [1:0] CheckNone = 2'd0;
   localparam logic [1:0] CheckConfirmed = 2'd1;
   localparam logic [1:0] CheckStopped = 2'd2;
+  localparam logic [1:0] CheckDisabled = 2'd3;
 
   // entries
   logic [2:0]  state [CAND_ENTRIES];
@@ -373,7 +374,7 @@
     if (control[3] && control[1 + other]) begin
       route_check = stopped[other] ? {Send, CheckStopped} : {Check, CheckNone};
     end else begin
-      route_check = {Send, CheckNone};
+      route_check = {Send, control[3] ? CheckDisabled : CheckNone};
     end
   endfunction
 
