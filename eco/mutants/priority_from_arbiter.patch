--- a/rtl/mdu_dispatch.v
+++ b/rtl/mdu_dispatch.v
@@ -259,7 +259,7 @@
   // The add sits between the address register and the table pins, in the
   // cycle of the SRAM access, so it reads the base that stands in that cycle.
   // Table writes take the configured address as it is.
-  wire [8:0] handler_offset = handler_base[handler_priority*9 +: 9];
+  wire [8:0] handler_offset = handler_base[winner_bank*9 +: 9];
   wire [8:0] handler_sum = handler_index + handler_offset;
   wire [8:0] handler_address = handler_write ? handler_index : handler_sum;
   wire [1:0] handler_enable = {2{handler_access}} & {handler_address[8], ~handler_address[8]};
