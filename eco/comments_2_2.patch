Release 2.2 sequencer comments: in the grade with the reset guard the settings copies load a
cycle after the command's sample, and the command acts three cycles after it. Comments only.
Applied with patch -p1 after the reset guard's patch, to a copy of the 2.2 sources.
diff -ru a/rtl/pimd_sequencer.sv b/rtl/pimd_sequencer.sv
--- a/rtl/pimd_sequencer.sv
+++ b/rtl/pimd_sequencer.sv
@@ -1,5 +1,5 @@
-// Measurement state machine of the engine. A CTRL write arrives as a command, and we copy the
-// settings with it, but act only after pclk_domain_ready has stayed high for three more cycles, so a
+// Measurement state machine of the engine. A CTRL write arrives as a command, whose settings we copy
+// a cycle later; we act three cycles after the sample if pclk_domain_ready stayed high throughout, so a
 // pclk reset during the copy drops the command. The search then runs capture (or restore), the
 // coarse pass and fine rounds with subtraction until a round finds nothing above the fine
 // threshold, a source is below the energy floor, eight sources are reported or no entry is live.
@@ -145,7 +145,7 @@
 
   // Settings copy
   // The copies are loaded in the cycle after the sample of an acceptable START or RERUN, which is
-  // still a cycle before the command acts, and the APB side holds the settings until the answer.
+  // two cycles before the command acts, and the APB side holds the settings until the answer.
   // The load enable comes from flops, one for each copy, to keep the decode and a 112-bit fan-out
   // out of one cycle. The copies are unused while the engine is stopped, so a command dropped by
   // the guard leaves no effect.
