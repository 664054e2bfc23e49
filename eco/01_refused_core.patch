# ============================================================================
# 01_refused_core.patch: refused core takes the next cross-core pick
# ============================================================================
#
# Applied by make eco-rtl to a copy of rtl/ in build/eco/rtl, with patch -p1
# and no fuzz. It touches the cross-core pick alone and adds five flops per
# slice (the refused core's id and valid bit), so it can be carried onto a
# later base RTL by refreshing its context lines.
#
# The added logic maps to about 230 cells per slice on its own. Resynthesis
# of the whole module copies the new winner term into the queue and handle
# selects for delay and grows it by about 700 cells, so the layout change is
# made at the winner nets of the frozen netlist.
#
--- a/rtl/slice_crosspick.sv
+++ b/rtl/slice_crosspick.sv
@@ -41,6 +41,8 @@
   logic [15:0]       blocked;
   logic              winner_any;
   logic [15:0]       next_pointer_mask;
+  logic [15:0]       override;
+  logic              override_any;
 
   for (genvar c = 0; c < 16; c++) begin : g_order
     for (genvar j = 0; j < 16; j++) begin : g_other
@@ -57,7 +59,7 @@
   end
 
   // Last select stage of the loop
-  assign winner     = pick_valid & ~blocked;
+  assign winner     = override | ({16{~override_any}} & pick_valid & ~blocked);
   assign winner_any = |pick_valid;
 
   // Pointer past the winner, as a mask of the cores at or after it
@@ -77,6 +79,57 @@
   end
 
   // --------------------------------------------------------------------------
+  // Refused core
+  // --------------------------------------------------------------------------
+
+  // The first core refused after the winner takes the next pick if it
+  // still has one. Only the record's id and valid bit are flops, so the
+  // decode runs from registers and the override joins the last select.
+  logic              refused_valid;
+  logic [15:0]       refused_select;
+  logic [15:0]       refused_all;
+  logic [15:0]       refused_later;
+  logic [3:0]        first_later;
+  logic [3:0]        first_any;
+
+  // Synthesis would take the id for a state machine and recode it one-hot,
+  // with sixteen flops in place of four.
+  (* fsm_encoding = "none" *)
+  logic [3:0]        refused_core;
+
+  for (genvar c = 0; c < 16; c++) begin : g_refused
+    assign refused_select[c] = refused_valid & (refused_core == 4'(c));
+  end
+
+  assign override     = pick_valid & refused_select;
+  assign override_any = |override;
+
+  // Refused cores after the winner, else the first from core 0
+  assign refused_all   = pick_valid & ~winner;
+  assign refused_later = refused_all & next_pointer_mask;
+
+  always_comb begin
+    first_later = '0;
+    first_any   = '0;
+    for (int c = 15; c >= 0; c--) begin
+      if (refused_later[c])
+        first_later = 4'(c);
+      if (refused_all[c])
+        first_any = 4'(c);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refused_valid <= 1'b0;
+      refused_core  <= '0;
+    end else begin
+      refused_valid <= |refused_all;
+      refused_core  <= |refused_later ? first_later : first_any;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Winner select
   // --------------------------------------------------------------------------
 
