--- a/rtl/mdu_dispatch.v
+++ b/rtl/mdu_dispatch.v
@@ -262,7 +262,7 @@
   wire [8:0] handler_offset = handler_base[handler_priority*9 +: 9];
   wire [8:0] handler_sum = handler_index + handler_offset;
   wire [8:0] handler_address = handler_write ? handler_index : handler_sum;
-  wire [1:0] handler_enable = {2{handler_access}} & {handler_address[8], ~handler_address[8]};
+  wire [1:0] handler_enable = {2{handler_access}} & {handler_index[8], ~handler_index[8]};
 
   // LOOKUP STAGE
   reg  [7:0]  lookup_slot;
@@ -366,7 +366,7 @@
       assigned_valid <= lookup_valid;
     assigned_core <= pick_core;
     assigned_local <= pick_local;
-    assigned_select <= handler_address[8];
+    assigned_select <= handler_index[8];
     assigned_bank <= handler_priority;
     assigned_slot <= lookup_slot;
     assigned_q <= lookup_q;
