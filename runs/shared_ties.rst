Shared tie cells
================

Runs ``first-final``, ``shared-ties`` and ``ties-by-place``, layout variant
``base``, the whole flow on the same netlist with the clock and scan changes
of run ``clock-scan-order``.

Cause
-----

Every flop of the kit has a reset pin, and 13,863 of the 15,045 flops have
no reset, so synthesis ties their ``RESET_B`` high from one cell. The flow
then gave each tied pin a tie cell of its own::

   [INFO RSZ-0042] Inserted 13898 tie sg13g2_tiehi instances.

These took 100,900 um2, 5% of the cells, after the outline had been derived
without them, so the start of placement stood at 63.2% against the 62% that
sized the die.

Fix, first attempt
------------------

After the floorplan, the tied pins were shared out again, eight to a tie, in
the order of their flops' names, and the outline counted the shared cells::

   ties: 13911 pins on sg13g2_tiehi, from 13898 cells to 1739

The placer took each shared tie net for a signal and pulled its eight flops
together. Groups spanned registers of different SRAMs, and some read-path
capture registers left their SRAM's pins. The routed and extracted layout
failed setup::

   g_lane_3.u_lane_3.u_window.captured[1][7]$_DFF_P_/D (sg13g2_sdfrbpq_2)    9.26    9.73   -0.47 (VIOLATED)
     1    0.17    0.56    0.47    9.67 ^ load_slew49410/X (sg13g2_buf_2)

Fix
---

The tied pins still share their cells from the floorplan on, which keeps the
area right, but they leave their ties during global placement and are shared
out again afterwards by place: in bands of 40 um, eight to a tie, the tie
moved among them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - one tie a pin
     - shared by name
     - shared by place
   * - Tie cells
     - 13,898
     - 1,739
     - 1,739
   * - Start of placement utilization
     - 63.2%
     - 61.6%
     - 61.6%
   * - clk_core setup, routed and extracted (flow report)
     - +0.03 ns
     - -0.47 ns, TNS -19.2 ns
     - +0.15 ns
   * - Global routing overflow
     - not kept
     - 42,204 (during repair)
     - 11,857
   * - Hold buffers
     - not kept
     - 1.239%
     - 1.270%

The first column is run ``first-final``, the whole flow with the clock and
scan changes of run ``clock-scan-order`` before the ties were shared. Its
utilization was read on the floorplan of run ``clock-scan-order``, which is
the same. In ``ties-by-place`` the SRAM branches' tuning went round in
circles between two paddings (see the record of the SRAM clock lead).
