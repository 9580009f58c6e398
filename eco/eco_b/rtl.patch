--- a/rtl/gsoa_slice_intake.sv
+++ b/rtl/gsoa_slice_intake.sv
@@ -93,10 +93,18 @@
 
   assign table_room = table_entries != 6'd32;
 
+  // a first record that is not empty waits until the ring can hold its
+  // declared maximum (the field holds it less one), capped at the ring size
+  logic [7:0] head_need;
+  logic       ring_fits;
+
+  assign head_need = head_max >= 10'd127 ? 8'd128 : head_max[7:0] + 8'd1;
+  assign ring_fits = ring_free >= head_need;
+
   // A first or empty record that finds an invocation open only closes it in
   // this cycle and stays at the head, because the table takes one write a cycle.
   assign unclosed = head_valid & head_opens & open_valid;
-  assign start = head_valid & head_opens & ~open_valid & table_room & (head_empty | ring_room);
+  assign start = head_valid & head_opens & ~open_valid & table_room & (head_empty | (ring_room & ring_fits));
   assign stray = head_valid & ~head_opens & ~open_valid;
   assign drop = head_valid & ~head_opens & open_valid & open_full;
   assign append = head_valid & ~head_opens & open_valid & ~open_full & ring_room;
