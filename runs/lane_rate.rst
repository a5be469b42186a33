Lane rate: row change
=====================

A lane must retire one vector every four cycles, so that a full-width line
adds 1,920 cycles to a frame (Specification, sections Row loop and
Throughput). Two full-width frames of 14 and 44 lines, with both north
streams always valid and the south port always ready, took 33,513 and
91,473 cycles on the RTL of ``4644690``, 1,932.00 cycles per line, at every
level (``make lane-rate``, ``tb/README.rst``, section Lane rate). The
workload's 1920 x 256 frame took 501,077 cycles.

Cause and fix
-------------

A row's context was freed only when its last vector retired, at that
vector's cycle 12, and the row started in it then shifted three pixels in
before its first issue decision, from one word in stripe 0 and from two in
stripes 1 to 3. Each slot therefore passed two turns empty at every row
change in stripe 0 and three in the other stripes.

In ``cee6447`` a row hands its slot over at its last vector's cycle 3, once
the vector's reads are done. The line of that vector is kept for its record,
and its retirement no longer loads the held vector, which by then may be
the next row's start vector. The next row's left pixel is fetched on its
three lines before the row starts, in a request phase that the lane's rows
leave free, and the start shifts it in. The new row then needs one word and
two shifts, which end by cycle 3 of its first vector, so the issue decision
no longer waits for them (an assertion in the lane control checks this).
The row issues in the slot's next turn.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``4644690``
     - ``cee6447``
   * - cycles per line, 1920 x 14 and 1920 x 44 (all levels)
     - 1,932.00
     - 1,920.00
   * - workload 1920 x 256, four lanes
     - 501,077 cycles, 127.53 Mvectors/s
     - 498,018 cycles, 128.31 Mvectors/s
   * - workload, two lanes (two passes)
     - 1,002,160 cycles, 63.76 Mvectors/s
     - 996,040 cycles, 64.15 Mvectors/s
   * - overhead ``O``
     - 6,624 (15 lines) to 9,557 (256 lines)
     - 6,434 to 6,498, by ``(H - 1) mod 3``
   * - cells at synthesis, ``mvr`` / ``mvr_2lane`` / ``mvr_lp``
     - 107,260 / 55,701 / 104,602
     - 108,904 / 56,467 / 106,135

The locked bench passed its runs at every level, with coverage and mutants
over their bars, and the lockstep runs, their mutants and faults, the tree
hold fault and both long-frame runs gave the same verdicts as before
(``tb/README.rst``).

Layouts
-------

Every level was synthesized and laid out again. Three first layouts on
``cee6447`` failed at a step of their own:

- The two-lane part's routed ECO left one output port buffer at 0.304 pF of
  0.3 at its scaled capacitance after its single round, and the flow stopped.
  It now takes two rounds (``64d0f40``).
- The residual ECO on the first new ``mvr`` layout found no copy of lane 3's
  ``sum[15]`` and ``sum[16]`` within 1.75 mm of residual bits 13 and 14, which
  global placement had put beside the packer, and the route check read setup
  at -1.017 ns. ``flow/residual_place.tcl`` now moves each residual register
  that lies more than 250 um from every pin of its new source bit, with the
  limit cell that drives it, beside the nearest such pin after global
  placement (``35eb90c``). It moved 61 of 64 in ``mvr`` and 62 in
  ``mvr_lp``, and the ECO's longest new wire is 233 um.
- The low-power part's routed SRAM leads were 0.300 to 0.400 ns at an aim of
  0.40 ns, with the line store's first SRAM at the bound. Its aim is now
  0.45 ns, and the leads are 0.385 to 0.463 ns.

Placed slack before repair, with ideal clocks, is +0.028 ns at ``mvr`` and
+0.05 ns at ``mvr_2lane``, so their pending rows are closed. At ``mvr_lp`` it
is -0.768 ns over 23 endpoints, all on the reset synchronizer's unbuffered
net, which the tree and repair buffer (``placed_wns_lp``).

Sign-off
--------

Each level's sign-off command ran in the working tree with ``--record`` on
the layout of ``35eb90c`` (the two-lane part's on that of ``64d0f40``, which
the later commit does not change), and the project's own checks ran on the
same layouts, all passing.

.. list-table::
   :header-rows: 1

   * - Level (run)
     - Verdict
     - Setup, hold
     - Power
     - Worst capacitance, IR drop
   * - ``mvr`` (``so-mvr-35eb90c``)
     - SIGNOFF PASS, 29 passed
     - +0.335, +0.011 ns
     - 168.89 mW
     - 267.5 fF, 0.075%
   * - ``mvr_residual`` (``so-res-35eb90c``)
     - SIGNOFF PASS, 30 passed
     - +0.335, +0.011 ns
     - 168.84 mW
     - 267.5 fF, 0.075%
   * - ``mvr_2lane`` (``so-2lane-64d0f40``)
     - SIGNOFF PASS, 29 passed
     - +0.217, +0.033 ns
     - 90.85 mW
     - 270.8 fF, 0.116%
   * - ``mvr_lp`` (``so-lp-35eb90c``)
     - SIGNOFF PASS, 29 passed
     - +0.467, +0.029 ns
     - 140.74 mW
     - 270.8 fF, 0.092%

From the ``mvr`` report::

    slack hold/func/fast_1p32V_m40C | 0.011171 ns (at least 0),
      g_lane_3.u_lane_3.u_window.data[55]$_DFF_P_/Q to
      g_lane_3.u_lane_3.u_window.g_sram[1].u_sram.u_macro/A_DIN[55]
    slack output_setup/func/slow_1p08V_125C | 0.33454 ns (at least 0),
      u_pass_through.eastbound[1][164]$_DFF_P_/Q to pass_e_data[164]

The first ``mvr`` layout, on ``cee6447``, had also passed its sign-off (29
passed, setup +0.283 ns, hold +0.045 ns, 167.45 mW) before its residual ECO
failed, and the first low-power layout passed the sign-off slack check alone
(+0.199 ns, +0.028 ns) before its SRAM lead failed.

Later runs
----------

These layouts were later rebuilt byte for byte and signed off by ``make
signoff`` in a clean clone of ``1f376a2`` (run ``whole-1f376a2``). That run
and the release runs on the same builds are recorded in
``runs/release.rst``. The hold margin at ``mvr``, +0.011 ns at the fast
corner into a window SRAM's data input, is the thinnest of the four levels.
