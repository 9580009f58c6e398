--- a/rtl/gsoa_merge_output.sv
+++ b/rtl/gsoa_merge_output.sv
@@ -38,15 +38,16 @@
   // ports_ready is formed once. It meets the load decision and the binding,
   // which are settled from registers, in the last gate before each enable
   // tree, and the pops and retires take it the same way. Only a bound port
-  // loads, which the ports cannot tell from loading both, so the two
-  // registers have their own enable trees.
+  // loads, so the two registers have their own enable trees.
   logic advance;
   logic setup_loadable;
   logic so_loadable;
   logic load_setup;
   logic load_so;
 
-  assign ports_ready = setup_ready & so_ready;
+  // a port can take the candidate when it is not bound for it, holds no
+  // triangle, or is ready
+  assign ports_ready = (~bound_setup | ~setup_valid | setup_ready) & (~bound_so | ~so_valid | so_ready);
   assign setup_loadable = loadable & bound_setup;
   assign so_loadable = loadable & bound_so;
   assign advance = loadable & ports_ready;
