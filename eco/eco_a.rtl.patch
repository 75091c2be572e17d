# ==============================================================
# eco_a.rtl.patch   ECO A: request credits keep four entries free
# ==============================================================

diff --git a/rtl/pair_slice.v b/rtl/pair_slice.v
index 1a8b8e5..1eff935 100644
--- a/rtl/pair_slice.v
+++ b/rtl/pair_slice.v
@@ -4,7 +4,7 @@
 
 module pair_slice #(
   parameter OTT_ENTRIES     = 64,
-  parameter CREDIT_FREE_MIN = 1
+  parameter CREDIT_FREE_MIN = 4
 ) (
   input  wire         fclk,
   input  wire         frst_sync_n,
