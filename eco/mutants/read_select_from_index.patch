--- a/rtl/mdu_dispatch.v
+++ b/rtl/mdu_dispatch.v
@@ -366,7 +366,7 @@
       assigned_valid <= lookup_valid;
     assigned_core <= pick_core;
     assigned_local <= pick_local;
-    assigned_select <= handler_address[8];
+    assigned_select <= handler_index[8];
     assigned_bank <= handler_priority;
     assigned_slot <= lookup_slot;
     assigned_q <= lookup_q;
