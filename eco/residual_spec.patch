diff --git a/doc/interface.rst b/doc/interface.rst
index ecd91c4..4649b22 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -240,7 +240,8 @@ Each pixel of the current frame gets one 32-bit record.
      - ``vy``, final vertical vector, two's complement, eighth pixels
    * - 31:16
      - residual, the sum of absolute displaced frame differences at the
-       start vector, saturated at 65535
+       start vector divided by 4 and rounded down, 0 to 36,720 and never
+       limited. One unit is 1/16 of a grey level of summed error
 
 Stripe ``s`` covers columns ``480s`` to ``min(480s + 479, W - 1)``, and
 there are ``ceil(W / 480)`` stripes. A stripe row is the records of one
diff --git a/doc/plan.rst b/doc/plan.rst
index c6b955a..4551545 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -55,7 +55,10 @@ Neighbourhood
 
 Sums
   ``Sx = sum(e * Gx)`` and ``Sy = sum(e * Gy)`` over the nine neighbours
-  (each within 30 bits signed), and ``R = min(65535, sum(|e|))``.
+  (each within 30 bits signed), and ``R = floor(sum(|e|) / 4)``, bits 17:2
+  of the sum. ``R`` lies between 0 and 36,720 and is never limited. Because
+  ``e`` is in 1/64 of a grey level, one unit of ``R`` is 1/16 of a grey level
+  of summed error.
 
 Step
   ``dx = round(g * Sx / 2^s)`` and ``dy = round(g * Sy / 2^s)``, where
@@ -326,11 +329,11 @@ tree, and the two steps on one gain multiplier:
    * - 10
      - rounding, add and clamp
      - gain product
-     - last four levels and the adder (``R``)
+     - last four levels and the adder (``sum(|e|)``)
    * - 11
      - output register
      - rounding, add and clamp
-     - saturation to 16 bits, output register
+     - bits 17:2 of the sum (``R``), output register
 
 Each read's address and enable are on the SRAM pins in the cycle before its
 read cycle, so the first read's addresses end cycle 0. The start vector comes
@@ -344,7 +347,8 @@ frame's edges.
 Cycles 5 to 11 are the lane datapath, ``mvr_lane_datapath``, whose inputs are
 registers written at the end of cycle 4 and whose outputs are registers
 written at the end of cycle 11 (a latency of 7). The residual is the tree's
-sum of ``e`` times the sign of ``e``. The tree takes a vector for three
+sum of ``e`` times the sign of ``e``, of which the output register takes bits
+17:2. The tree takes a vector for three
 consecutive cycles and the gain multiplier for two, so the datapath accepts at
 most one vector every four cycles, and an assertion in the datapath checks
 this spacing. ``vy`` passes to its output
