Closing sign-off run
====================

The closing layout is built from ``9865fd1``, whose RTL declares the lane
control's one-bit row flags as packed vectors (``runs/rtl_names.rst``). Two
whole runs judged it, each as ``make signoff SIGNOFF_ARGS=--record`` in a
clean clone, alone on the machine: kit, synthesis, the layout flow at eight
threads with the ECO stage, the project's own checks, the two equivalence
proofs, scan shift, the four-state reset check and the whole sign-off
command.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Time
   * - ``whole-9865fd1``
     - ``9865fd1``, an empty build folder
     - FAIL, 28 passed, ``rtl`` failed only on its stale pending row
     - 40 min, of which the command took 25
   * - ``whole-1732fff``
     - ``1732fff`` (the row removed), same clone and layout
     - PASS, 29 passed
     - 39 min, of which the command took 25

In ``whole-9865fd1`` the RTL check proved every item and failed only
because ``signoff/pending`` still listed it::

   FAIL  rtl          7 of 8 items passed, 1220 s
     pass registers: 15420 of 15893 registers' next states proved equal to the RTL
     pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
     fail pending/*: nothing fails under the pending row mvr:rtl: remove the row
     note: not a full proof: 473 of 52288 compare points rest on 20000 random cycles

The 473 points are register bits of the lane datapaths (278 of
``difference``, 194 of ``digits``, one of ``row_level``), which the check
left undecided and the random runs found equal. The row was removed in
``1732fff``, which changes no input of the layout. ``make signoff`` in the
same clone then rebuilt the final layout (the ECO stage runs each time) and
reran every check.

Verdict
-------

::

   PASS  rtl          7 of 7 items passed, 1286 s
   PASS  drc          3 of 3 items passed, 1466 s
   PASS  lvs          10 of 10 items passed, 1498 s
   SIGNOFF PASS mvr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 29 checks are lock, design, size, bench, coverage, mutants, gatesim,
structure, equiv, rtl, crossings, placement, macros, grid, antenna, routing,
power, ir, drc, lvs, parasitics, corners, electrical, slack, clocks, sdc,
constrained, exceptions and goals. ``frozen``, ``rebuilt``, ``levels`` and
``faults`` have nothing to judge in this block, and ``record`` wrote
``runs/signoff.csv`` rather than comparing it. The figures of both runs are
equal to the last digit.

Slack by mode and corner
------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Worst hold path
   * - func, slow
     - +0.314
     - +0.160
     - ``u_lane_1.u_window.data[43]`` to SRAM ``A_DIN[43]``
   * - func, typical
     - +1.226
     - +0.076
     - ``g_lane_3.u_lane_3.u_window.data[56]`` to SRAM ``A_DIN[56]``
   * - func, fast
     - +1.559
     - +0.019
     - as typical
   * - shift, slow
     - +27.326
     - +0.160
     - as func
   * - shift, typical
     - +27.896
     - +0.076
     - as func
   * - shift, fast
     - +28.212
     - +0.019
     - as func

The worst setup path at the slow corner runs from ``u_ingest.cur_in_frame``
to ``u_ingest.lane_retired[0]`` (+0.314 ns). At the typical and fast corners
it is the pass-through's ``pass_w_data`` input. Recovery and removal pass
with +0.659 ns and +0.232 ns at their worst.

Electrical and drop
-------------------

::

   electrical pass capacitance/func/slow_1p08V_125C | 0 pins over; worst rebuffer19442/X 268.8 fF (at most 300)
   electrical pass slew/func/slow_1p08V_125C | 0 pins over; worst u_lane_1.u_window.g_sram[0].u_sram.u_macro/A_DIN[2] 0.2557 ns (at most 0.5952)
   electrical pass fanout/func/slow_1p08V_125C | 0 pins over; worst _1320_/Y 8 (at most 8)
   ir pass drop/VDD | 0.07675 % (at most 3), 0.921 mV at output18562 (2631.77, 135.802)
   ir pass drop/VSS | 0.07225 % (at most 3), 0.867 mV at rebuffer29372 (755.696, 147.725)
   power pass total | 165.6 mW on the run test=workload, mode func, corner typ_1p20V_25C

Own checks
----------

Every own check in both runs passed. The figures below are those of
``whole-1732fff``, and both runs gave the same ones except the routed-layout
check, which in ``whole-9865fd1`` still read the database from before the
ECO (hold +0.005 ns at the fast corner). The checks are the floorplan and
scan targets, utilization (61.68% at the start of placement, 64.61% final),
hold-buffer area (2,801 buffers, 0.999% of cell area), the clock report at
both corners (SRAM lead 0.372 to 0.465 ns at the slow corner), the routed
layout after the ECO (setup +0.392 ns and hold +0.089 ns at the slow
corner, hold +0.012 ns at the fast corner, in the flow's own extraction),
off-list cells (none in 130,118 netlist instances and 669,333 DEF and
GDS instances), the RTL proof (21 s) and the register-by-register proof of
the routed netlist (2 s), scan shift (16 chains, 15,845 flops, 0 wrong bits)
and the four-state reset check.

Earlier closing run
-------------------

The layout of ``3933166`` passed 28 checks and failed the RTL check on 27
registers of lanes 0 to 2 (run ``whole-3933166``). The cause was the naming
of one-bit unpacked arrays, which paired row 0 of the netlist with row 2 of
the RTL (``runs/rtl_names.rst``). A second run on that layout listed the 27
registers under ``[[retimed]]``, which left 2,703 registers unproved, and that
entry was withdrawn.

Not checked
-----------

The sign-off DRC ran the kit's main deck without its extra rules and without
density, as the command does for a design of over 10,000 cells, and treats
the SRAMs as black boxes in DRC and LVS. Power is from a simulation without
cell delays, so glitch power is left out. Drop is static.
