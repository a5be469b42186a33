Closing sign-off run
====================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of ``3933166``
with an empty build folder, alone on the machine: kit, synthesis, the layout
flow at eight threads with the ECO stage, the project's own checks, the two
equivalence proofs, scan shift, the four-state reset check and the whole
sign-off command. The layout came out byte-identical to the one built in the
working checkout (``runs/closure.rst``). The whole
``make signoff`` took 46 minutes, of which the sign-off command took 27.

Verdict
-------

::

   SIGNOFF FAIL mvr (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  rtl          5 of 6 items passed, 1096 s
     fail registers: 27 of 15839 registers' next states differ from the RTL: g_lane_2.u_lane_2.in_flight[0],
          g_lane_2.u_lane_2.in_flight[1], g_lane_2.u_lane_2.in_flight[2], g_lane_2.u_lane_2.u_control.all_issued[0],
          g_lane_2.u_lane_2.u_control.all_issued[2] and 22 more
     pass outputs: 349 of 349 outputs proved equal to the RTL
     pass clocks, resets: 15839 of 15839 registers proved equal to the RTL
     pass macros: 4260 of 4260 macro inputs proved equal to the RTL

Every other check passed: lock, design, size, bench, coverage, mutants,
gatesim, structure, equiv, crossings, placement, macros, grid, antenna,
routing, power, ir, drc, lvs, parasitics, corners, electrical, slack, clocks,
sdc, constrained, exceptions and goals.

The own checks in the same ``make signoff`` all passed: floorplan and scan
targets, utilization (start 61.69%), hold-buffer area (1.153%), the clock
report at both corners (SRAM lead 0.352 to 0.466 ns), the routed layout,
off-list cells (none in 132,291 netlist instances, 667,524 DEF and 667,524 GDS
instances), the RTL proof (22 s) and the register-by-register proof of the
routed netlist (1 s), scan shift (16 chains, 15,845 flops, 0 wrong bits) and
the four-state reset check.

Slack by mode and corner
------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Worst hold path
   * - func, slow
     - +0.166
     - +0.110
     - ``g_lane_3.u_lane_3.u_datapath.tag_late[2]`` to ``record_column[2]``
   * - func, typical
     - +1.139
     - +0.088
     - ``u_lane_0.u_window.data[14]`` to SRAM ``A_DIN[14]``
   * - func, fast
     - +1.513
     - +0.026
     - ``u_lane_1.u_window.data[21]`` to SRAM ``A_DIN[21]``
   * - shift, slow
     - +27.218
     - +0.110
     - as func
   * - shift, typical
     - +27.810
     - +0.088
     - as func
   * - shift, fast
     - +28.158
     - +0.026
     - as func

The worst setup path at the slow corner runs from
``u_packer.g_lane[0].u_queue.count[1]`` to ``u_packer.south_data[61]``, the
packer's queue count into the south record (+0.166 ns). At the typical and
fast corners the worst setup path is the pass-through's ``pass_w_valid``
input.

Electrical and drop
-------------------

::

   electrical pass capacitance/func/slow_1p08V_125C | 0 pins over; worst output18542/X 269.9 fF (at most 300)
   electrical pass slew/func/slow_1p08V_125C | 0 pins over; worst u_lane_1.u_window.g_sram[0].u_sram.u_macro/A_DIN[36] 0.2291 ns (at most 0.5952)
   electrical pass fanout/func/slow_1p08V_125C | 0 pins over; worst _1198_/Y 8 (at most 8)
   ir pass drop/VDD | 0.10225 % (at most 3), 1.23 mV at output18575 (2471.45, 143.362)
   ir pass drop/VSS | 0.10475 % (at most 3), 1.26 mV at output18575 (2471.34, 140.165)
   power pass total | 165.7 mW on the run test=workload, mode func, corner typ_1p20V_25C

The RTL check
-------------

The 27 registers are the same nine in each of lanes 0 to 2 (``in_flight``,
the lane control's ``all_issued[0]`` and ``[2]``, ``fetch_valid``,
``issue_next``, ``request_valid`` and the window's ``write_free``); lane 3's
pass. Run ``freeze`` passed this check on the RTL before the in-range reads
(``runs/rtl_inrange.rst``). In the same run the equivalence checker proved the
RTL equal to the synthesized netlist with registers matched from any
power-up, and the bench passed on the synthesized and the final netlists
(gatesim). A second whole run on the same layout listed these registers
under ``[[retimed]]``: the check then left them unpaired and could not prove
2,703 registers that they feed, so it failed worse and the entry was
withdrawn. That second run wrote the committed ``runs/signoff.csv``; its
figures equal the first run's except the RTL simulation time (28.7 s against
40.1 s).

The cause is not found. The likeliest is that synthesis gives these
next-state functions another form that agrees with the RTL only in states
that reset reaches, which the paired comparison cannot follow. That was not
shown, and the item stands in ``signoff/pending`` as ``mvr:rtl``.
