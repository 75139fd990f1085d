--- a/rtl/mdu_dispatch.v
+++ b/rtl/mdu_dispatch.v
@@ -120,7 +120,6 @@
     if (reset) begin
       core_enable <= 4'b1111;
       age_limit <= 8'd8;
-      handler_base <= 36'd0;
     end else if (cfg_valid_q) begin
       case (cfg_addr_q)
         // A write that would disable every core is ignored: with no core
