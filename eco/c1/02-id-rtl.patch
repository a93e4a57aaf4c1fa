Revision c1: the ID register reads 0x4D535202 (msr_apb), so that software can tell the widened saturation flag

--- a/rtl/msr_apb.sv
+++ b/rtl/msr_apb.sv
@@ -29,7 +29,9 @@
   output logic [3:0] sat_clear
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D535201;
+  // ID: 0x4D535201 in revisions a to c; 0x4D535202 from revision c1, whose slices also flag non-finite
+  // codes. Bit 1 takes sel_id in place of bit 0 on the same read path, so a write reads 0 there too.
+  localparam logic [31:0] ID_VALUE = 32'h4D535202;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
   localparam logic [11:0] ADDR_SAT = 12'h008;
