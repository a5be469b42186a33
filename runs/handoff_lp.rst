Hand-off views of the low-power part
====================================

``HANDOFF_LEVEL=mvr_lp`` builds the views of the low-power part with the
same scripts, corners and checks as the other levels. The level takes the
design name ``mvr_lp``, the layout ``build/mvr_lp/final``, the parasitics
and report of ``build/signoff/mvr_lp``, 15 SRAMs and the output folder
``build/mvr_lp/handoff``. The readback instantiates the part under its own
cell name in ``tests/cases/handoff/mvr_lp_top.v``. For ``mvr``,
``mvr_residual`` and ``mvr_2lane``, ``make -n handoff`` and ``make -n
handoff-check`` print the same commands as before, and only the message for
an unknown level now lists four levels.

Views of ``lp-port``
--------------------

The views were built on the build of run ``lp-port`` (``make
signoff-lp`` with the RTL of ``c58a514``), from the layout that the run
rebuilt with the routed ECO of ``86a654e`` (``mvr_lp.def`` 4cfb0834...)
and the parasitics of the sign-off command on that layout, which are newer
than the DEF. That command ran only its lock, design, electrical,
parasitics, slack, power, clocks, IR and goals checks, and printed
``SIGNOFF FAIL mvr_lp (not signed off): 8 passed; failed: goals``, since
the goals check found no throughput or die figure in a run without the
bench and placement checks. The whole command on the same layout afterwards
(run ``so-lp-port``) printed ``SIGNOFF PASS mvr_lp: 29 passed``, with the
same slack, power and drop figures, so the views are those of a layout that
passes sign-off in the working tree. Release 1.4's whole run has not yet
rebuilt it from a clean clone.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make handoff HANDOFF_LEVEL=mvr_lp``
     - pass, shift ports checked at every corner
     - 5 min 10 s
   * - ``make handoff-check HANDOFF_LEVEL=mvr_lp``, first
     - fail, two SDC items (section Helper words), every other item and the
       cell-list check passed
     - 4 min 21 s
   * - ``make handoff-check HANDOFF_LEVEL=mvr_lp``, after the fix
     - pass, 83 items and the cell-list check
     - 5 min 41 s

The 20 views, SHA-256, first 16 digits (the SDC files hold the date line
that ``write_sdc`` writes):

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``mvr_lp.odb``
     - ``e0b692d814d36929``
   * - ``mvr_lp.def``
     - ``4cfb083406e93cdb``
   * - ``mvr_lp.gds``
     - ``e1db2ff5824db676``
   * - ``mvr_lp.lef``
     - ``9c0a85ae4731b392``
   * - ``mvr_lp.v``
     - ``b775f6ba5480c955``
   * - ``mvr_lp.pg.v``
     - ``710831a41b07573e``
   * - ``mvr_lp_slow_1p08V_125C.lib``
     - ``e3e03c899ac79f31``
   * - ``mvr_lp_typ_1p20V_25C.lib``
     - ``cbac66b3030470b4``
   * - ``mvr_lp_fast_1p32V_m40C.lib``
     - ``f7a5f62c5a3f8619``
   * - ``mvr_lp_slow_1p08V_125C.spef``
     - ``20e6fbeaa9aba978``
   * - ``mvr_lp_typ_1p20V_25C.spef``
     - ``77f8e23167540c91``
   * - ``mvr_lp_fast_1p32V_m40C.spef``
     - ``f27a752abe6ea914``
   * - ``mvr_lp_func_slow_1p08V_125C.sdc``
     - ``0ddb335d4cbc3408``
   * - ``mvr_lp_func_typ_1p20V_25C.sdc``
     - ``779e80c4eb58fb5a``
   * - ``mvr_lp_func_fast_1p32V_m40C.sdc``
     - ``cedba0ff3b491db7``
   * - ``mvr_lp_shift_slow_1p08V_125C.sdc``
     - ``adfd0b9704628acf``
   * - ``mvr_lp_shift_typ_1p20V_25C.sdc``
     - ``e53f7cc95847c9a6``
   * - ``mvr_lp_shift_fast_1p32V_m40C.sdc``
     - ``e5a2739933faf2e1``
   * - ``mvr_lp_shift_ports.txt``
     - ``74093a6aa62e2ba2``
   * - ``pass_pin_order.txt``
     - ``5f39f7bd1399fe65``

Each corner's model, read with the abstract under ``mvr_lp_top``, was held
to the routed database on all 752 ports of the north, south and
pass-through interfaces. As for the other parts, inputs agree within
0.6 ps, and the largest gap of each corner is on an output, with the model
below the block::

   PASS model_slow_1p08V_125C_clk_fabric_output_setup: largest gap -4.4 ps at pass_e_data[6] (block -0.1918 ns, model -0.1961 ns), tolerance 10 ps
   PASS model_typ_1p20V_25C_clk_core_output_setup: largest gap -2.3 ps at south_data[36] (block 2.0695 ns, model 2.0672 ns), tolerance 10 ps
   PASS model_fast_1p32V_m40C_clk_core_output_setup: largest gap -1.6 ps at south_row[10] (block 2.8559 ns, model 2.8543 ns), tolerance 10 ps

The readback's constraints count the budgets from the clock edge at each
clock pin, not from the mean arrival at the registers as sign-off does, so
these slacks are not sign-off's.

Flat timing of the routed netlist with each mode's SDC and each corner's
SPEF, in a timer without the sign-off helper, read with no warning, against
the sign-off report of ``lp-port`` (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off views
     - Setup, sign-off
     - Hold, hand-off views
     - Hold, sign-off
   * - func, slow
     - 0.1435
     - 0.143507
     - 0.2247
     - 0.224663
   * - func, typical
     - 1.1749
     - 1.174942
     - 0.1157
     - 0.115723
   * - func, fast
     - 1.5380
     - 1.53798
     - 0.0482
     - 0.048174
   * - shift, slow
     - 27.0330
     - 27.03295
     - 0.2247
     - 0.224707
   * - shift, typical
     - 27.7387
     - 27.738716
     - 0.1157
     - 0.115723
   * - shift, fast
     - 28.1164
     - 28.116371
     - 0.0482
     - 0.048174

The scan ports in shift mode, as sign-off times them (96 port and corner
pairs): the worst input hold slack is 0.048 ns at ``scan_in[15]`` at the
fast corner, the worst output hold slack 0.150 ns, and setup slack is at
least 27.0 ns.

The views check found the LEF outline equal to the DEF's (3204.00 x
2135.70 um), the 788 signal pins at one edge each (north 138, south 113,
west 269, east 268), ``VDD`` and ``VSS`` with 249 shapes each on
TopMetal1, no shape on TopMetal2, 66.215% of TopMetal1 closed, the 268
pass-through pairs in the file's order, and the GDS with one top cell
``mvr_lp`` of the outline and 15 SRAMs holding the kit's 5,141,239 shapes.
The cell-list check found no off-list instance::

   build/mvr_lp/handoff/mvr_lp.v: 129099 instances, none off the list
   build/mvr_lp/handoff/mvr_lp.pg.v: 129099 instances, none off the list
   build/mvr_lp/handoff/mvr_lp.def: 664865 instances, none off the list
   build/mvr_lp/handoff/mvr_lp.gds: 664865 instances, none off the list

Against the views of ``mvr``
----------------------------

The released layout in the same build folder is that of release 1.3 byte for
byte (``mvr.def`` 7287abf2..., ``mvr.gds`` c52e1188...). Its views were
built into a folder of their own with the parasitics of ``whole-014ea15``,
which were taken by the report's checksum of the DEF::

   make handoff HANDOFF_LEVEL=mvr HANDOFF_DIR=build/mvr_lp/handoff-mvr \
       HANDOFF_PARASITICS=<build of whole-014ea15>/signoff/mvr/parasitics

The build passed in 6 min 29 s. Seventeen of its 20 views have the SHA-256
of Hand-off views of the two-lane part (section Released views unchanged),
the SDC files without their date line. The three SPEF files, which hold the
date of their extraction, equal those of the build of ``whole-014ea15``
byte for byte. The scripts of this change therefore give the released views
unchanged.

The views of the two parts were compared by a one-off script that is not
part of the checks:

.. list-table::
   :header-rows: 1

   * - View
     - ``mvr_lp`` against ``mvr``
   * - LEF
     - ``MACRO mvr_lp`` and ``FOREIGN mvr_lp``, with the same size, class,
       790 pins (direction, use, layer and every rectangle), supply shapes
       and obstructions. The antenna figures of the pins differ, since the
       wires behind them differ: the largest ``ANTENNAMAXAREACAR`` is 1078.5
       against 1123.7, and the largest ``ANTENNAGATEAREA`` 0.725 against
       1.934 um2
   * - Liberty, each corner
     - library and cell ``mvr_lp``, the same 802 pin and bus entries with
       the same directions, and the same 1,577 timing arcs (pin, related
       pin, timing type and sense). Values differ: pin capacitances, which
       hold the wire to the first cell, by up to 0.28 pF at the slow corner
       (``south_data[0]``, 0.310 against 0.028 pF), and the delay and
       constraint tables, some with other index points
   * - SDC
     - the same constraints, with the port references resolved to the
       part's own registers at its own mean arrivals
   * - netlists, DEF, GDS, SPEF
     - the part's own content under the cell name ``mvr_lp``, with every
       instance name beginning with ``u_mvr.``
   * - ``pass_pin_order.txt``
     - none

Helper words
------------

The first readback failed two items::

   FAIL sdc_func_typ_1p20V_25C_plain: reference pins resolved, helper words left: ['source']
   FAIL sdc_shift_typ_1p20V_25C_plain: reference pins resolved, helper words left: ['source']
   FAIL handoff views: 2 failures

At the typical corner the register at the mean ``clk_core`` arrival is
``u_mvr.g_lane_2.u_lane_2.u_control.g_state_gates.g_row_state[2].state_sources[0][0]``,
and the check looked for the text ``source`` anywhere on a line outside a
comment. The SDC held no ``source`` command, and its flat timing matched
sign-off. The check now takes ``source`` only as a command, at the start of
a line or after ``;``, ``[`` or ``{``, and the other helper words as before.
``tests/test_handoff_check.py`` holds it to two cases: the helper's own
lines, which must be found, and the resolved reference pin above, which
must pass. The second case fails on the old check. The released and
two-lane views hold no ``source`` at all, so their results do not change.

Not checked
-----------

The sign-off command did not run its bench, gate-level, equivalence, RTL,
structure, crossings, placement, macros, grid, routing, antenna, DRC, LVS,
corners, SDC, constrained and exceptions checks on the layout of these
views. As for the other parts, no chip route was run over the abstract,
``mvr_lp.pg.v`` was not run through LVS and the shift mode has no timing
model. ``HANDOFF_LEVEL=mvr_residual`` and ``mvr_2lane`` were only expanded
by ``make -n``.
