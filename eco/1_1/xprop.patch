diff -ruN a/tests/xprop/run b/tests/xprop/run
--- a/tests/xprop/run
+++ b/tests/xprop/run
@@ -80,6 +80,21 @@
   result "$netlist has no unknown control output after reset" fail
 fi
 
+# the routed netlists that XPROP_LAYOUT names, without their physical-only cells
+for layout in ${XPROP_LAYOUT:-}; do
+  folder=$build/layout_$(basename "$(dirname "$layout")")
+  mkdir -p "$folder"
+  if [ -f "$layout" ] && [ -d "$build/cells" ]; then
+    grep -v -E '^ (FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$' "$layout" > "$folder/netlist.v"
+    xprop "$folder" "$build"/cells/cells_{R,L,SL}.v "$root"/model/macros/*.v "$folder/netlist.v" +layout
+    [ $? -eq 0 ] && result "$layout has no unknown control output after reset" pass \
+                 || result "$layout has no unknown control output after reset" fail
+  else
+    echo "missing $layout or the kit's cell models"
+    result "$layout has no unknown control output after reset" fail
+  fi
+done
+
 # a control register without its reset must be caught
 if python3 tests/cases/xprop_reset_removed.py rtl "$build/reset_removed/rtl"; then
   xprop "$build/reset_removed" "${rtl[@]/#/$build/reset_removed/}" "${models[@]}"
diff -ruN a/tests/xprop/xprop_tb.sv b/tests/xprop/xprop_tb.sv
--- a/tests/xprop/xprop_tb.sv
+++ b/tests/xprop/xprop_tb.sv
@@ -117,7 +117,9 @@
       if ($isunknown(s_axi_bvalid)) flag("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
       if ($isunknown(s_axi_arready)) flag("s_axi_arready", $sformatf("%b", s_axi_arready));
       if ($isunknown(s_axi_rvalid)) flag("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
-      if ($isunknown(scan_out)) flag("scan_out", $sformatf("%b", scan_out));
+      // a routed netlist drives scan_out from each chain's last flop, a data register without reset,
+      // so there it is left to the scan shift simulation
+      if (!$test$plusargs("layout") && $isunknown(scan_out)) flag("scan_out", $sformatf("%b", scan_out));
       if (pcs_valid === 1'b1) begin
         symbol_cycles++;
         if ($isunknown(pcs_symbol)) flag("pcs_symbol", $sformatf("%b", pcs_symbol));
