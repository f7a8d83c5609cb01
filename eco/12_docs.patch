--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -20,6 +20,11 @@
 butterfly units of the spectrum engine and is reported in the CAPABILITY
 register. Everything else at the ports is the same for every value.
 
+This description is that of the ECO revision ``sirtaki_rpn_eco``. It has
+the pins and register map of the base revision ``sirtaki_rpn`` and differs
+from it only in how the alignment loops update their delays at the start of
+a pulse (section 6.1).
+
 2 Ports
 =======
 
@@ -446,6 +451,34 @@
   record are ignored. The exact rule is given in the specification's section
   on the phase path.
 
+Each lane counts the gated slots of the current run, where a run is the
+gated slots since the last slot with the gate off. The update that a gated
+slot makes depends on its position in the run, as the table below gives.
+The step is the loop's step for that slot, with the gain set by LOOP.SHIFT.
+
+.. list-table:: Delay update by position in the run
+   :header-rows: 1
+   :widths: 30 70
+
+   * - Gated slot of the run
+     - Delay update
+   * - 1 to 4
+     - none, the delay is held
+   * - 5 to 16
+     - half the step, rounded toward zero (a step of +3 or -3 moves the
+       delay by 1 in its direction, +1 and -1 leave it unchanged)
+   * - 17 and later
+     - the full step
+
+A slot without a sample has its gate off, so a gap in the sample stream
+inside a pulse ends the run and the next gated slot starts the hold again. A
+pulse of 4 or fewer gated slots therefore leaves the delay, DELAY and
+pt_delay unchanged, and a pulse of 5 to 16 gated slots moves the delay by
+half steps only. The position is counted while LOOP_ENABLE is 0 and while a
+lane waits for its reference phase, so a loop that starts inside a pulse
+takes the update of the position reached. The lock test takes every gated
+slot, including the first 4 of a run.
+
 6.2 Outputs
 -----------
 
@@ -697,11 +730,12 @@
    * -
      - 1
      - LOOP_ENABLE
-     - 1: the loops update on gated samples; 0: both lanes load DELAY_INIT
-       in every cycle and their lock flags are cleared. After LOOP_ENABLE
-       rises, each lane holds its delay and keeps its lock flag cleared until
-       its path has averaged 64 gated samples into the reference phase
-       (the specification's section on the alignment lane)
+     - 1: the loops update on gated samples as section 6.1 gives; 0: both
+       lanes load DELAY_INIT in every cycle and their lock flags are
+       cleared. After LOOP_ENABLE rises, each lane holds its delay and keeps
+       its lock flag cleared until its path has averaged 64 gated samples
+       into the reference phase (the specification's section on the
+       alignment lane)
    * -
      - 2
      - RESTART
@@ -723,7 +757,8 @@
    * - LOOP
      - 3:0
      - SHIFT
-     - 0 to 15, loop gain 2^-(12 + SHIFT) per unit of detector error
+     - 0 to 15, loop gain 2^-(12 + SHIFT) per unit of detector error, halved
+       for gated slots 5 to 16 of a run (section 6.1)
    * - LOCK_LEVEL
      - 15:0
      - LEVEL
