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

Views of ``so-lp-35eb90c``
--------------------------

The views now in ``build/mvr_lp/handoff`` were built in the working tree
from the layout of ``35eb90c`` (``mvr_lp.def`` 94618248...) and the
parasitics of ``so-lp-35eb90c``, the sign-off command with ``--record`` on
that layout, which printed ``SIGNOFF PASS mvr_lp: 29 passed``. The SPEF
files are newer than the DEF. Both targets ran only after that command had
ended, and with ``-o`` on the synthesized netlists and the ECO's sources, so
that make rebuilt nothing upstream of the views:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make handoff HANDOFF_LEVEL=mvr_lp``
     - pass, shift ports checked at every corner
     - 6 min 9 s
   * - ``make handoff-check HANDOFF_LEVEL=mvr_lp``
     - pass, 83 items and the cell-list check
     - 6 min 44 s

The 20 views, SHA-256, first 16 digits. The SDC files hold the date line
that ``write_sdc`` writes, and the SPEF files the date of the sign-off
extraction (``*DATE "00:59:58 Friday December 25, 2026"``):

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``mvr_lp.odb``
     - ``b706c8d4378ea555``
   * - ``mvr_lp.def``
     - ``946182485cc00de1``
   * - ``mvr_lp.gds``
     - ``c2c23ccce9fbd876``
   * - ``mvr_lp.lef``
     - ``25100ddc2598017e``
   * - ``mvr_lp.v``
     - ``8fddcf7cee4f6344``
   * - ``mvr_lp.pg.v``
     - ``b71dc2ac26c05c71``
   * - ``mvr_lp_slow_1p08V_125C.lib``
     - ``36e6ca0dcb7624f6``
   * - ``mvr_lp_typ_1p20V_25C.lib``
     - ``2209cd66122d97e0``
   * - ``mvr_lp_fast_1p32V_m40C.lib``
     - ``472d4f51032c836f``
   * - ``mvr_lp_slow_1p08V_125C.spef``
     - ``dd1776f3e7e28527``
   * - ``mvr_lp_typ_1p20V_25C.spef``
     - ``68e689c6fc2d857a``
   * - ``mvr_lp_fast_1p32V_m40C.spef``
     - ``d442d0af3b622545``
   * - ``mvr_lp_func_slow_1p08V_125C.sdc``
     - ``f405074878e4946d``
   * - ``mvr_lp_func_typ_1p20V_25C.sdc``
     - ``428a2f702bc9bd18``
   * - ``mvr_lp_func_fast_1p32V_m40C.sdc``
     - ``23c02a21acfb306d``
   * - ``mvr_lp_shift_slow_1p08V_125C.sdc``
     - ``401c11a3c5b3a48b``
   * - ``mvr_lp_shift_typ_1p20V_25C.sdc``
     - ``1165323aace546d5``
   * - ``mvr_lp_shift_fast_1p32V_m40C.sdc``
     - ``7af8a8d91fdb3e7a``
   * - ``mvr_lp_shift_ports.txt``
     - ``554b6228c326979e``
   * - ``pass_pin_order.txt``
     - ``5f39f7bd1399fe65``

Each corner's model, read with the abstract under ``mvr_lp_top``, was held
to the routed database on all 752 ports of the north, south and
pass-through interfaces. Inputs agree within 0.05 ps, and the largest gap
of each corner is on an output, with the model below the block::

   PASS model_slow_1p08V_125C_clk_core_output_setup: largest gap -3.9 ps at south_data[21] (block 0.3255 ns, model 0.3215 ns), tolerance 10 ps
   PASS model_typ_1p20V_25C_clk_core_output_hold: largest gap -1.9 ps at south_data[62] (block 1.8017 ns, model 1.7998 ns), tolerance 10 ps
   PASS model_fast_1p32V_m40C_clk_core_output_hold: largest gap -1.4 ps at north_ref_ready (block 1.1500 ns, model 1.1486 ns), tolerance 10 ps

The readback's constraints count the budgets from the clock edge at each
clock pin, not from the mean arrival at the registers as sign-off does, so
these slacks are not sign-off's.

Flat timing of the routed netlist with each mode's SDC and each corner's
SPEF, in a timer without the sign-off helper, read with no warning, against
the sign-off report of ``so-lp-35eb90c`` (ns). They agree within 0.05 ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off views
     - Setup, sign-off
     - Hold, hand-off views
     - Hold, sign-off
   * - func, slow
     - 0.4670
     - 0.466984
     - 0.1294
     - 0.129448
   * - func, typical
     - 1.1424
     - 1.142363
     - 0.0775
     - 0.077522
   * - func, fast
     - 1.5106
     - 1.510631
     - 0.0286
     - 0.028584
   * - shift, slow
     - 26.8805
     - 26.880508
     - 0.1295
     - 0.129451
   * - shift, typical
     - 27.6160
     - 27.615958
     - 0.0775
     - 0.077501
   * - shift, fast
     - 28.0360
     - 28.035977
     - 0.0286
     - 0.028606

The scan ports in shift mode, as sign-off times them (96 port and corner
pairs): the worst input hold slack is 0.044 ns at ``scan_in[3]`` at the
fast corner, the worst output hold slack 0.178 ns, and setup slack is at
least 26.8 ns.

The views check found the LEF outline equal to the DEF's (3204.00 x
2135.70 um), the 788 signal pins at one edge each (north 138, south 113,
west 269, east 268), ``VDD`` and ``VSS`` with 249 shapes each on
TopMetal1, no shape on TopMetal2, 66.215% of TopMetal1 closed, the 268
pass-through pairs in the file's order, and the GDS with one top cell
``mvr_lp`` of the outline and 15 SRAMs holding the kit's 5,141,239 shapes.
The cell-list check found no off-list instance::

   build/mvr_lp/handoff/mvr_lp.v: 132637 instances, none off the list
   build/mvr_lp/handoff/mvr_lp.pg.v: 132637 instances, none off the list
   build/mvr_lp/handoff/mvr_lp.def: 658442 instances, none off the list
   build/mvr_lp/handoff/mvr_lp.gds: 658442 instances, none off the list

The netlists count 238 more instances than the flow's ``mvr_lp.v``
(132,399), the antenna diodes that the SPEF names.

Against the views of ``mvr``
----------------------------

The views of ``mvr`` in ``build/handoff``, built from ``so-mvr-35eb90c`` in
the same working tree (Hand-off views), and those of the part were
compared by a one-off script that is not part of the checks:

.. list-table::
   :header-rows: 1

   * - View
     - ``mvr_lp`` against ``mvr``
   * - LEF
     - ``MACRO mvr_lp`` and ``FOREIGN mvr_lp``, with the same size, class,
       790 pins (direction, use, layer and every rectangle), supply shapes
       and obstructions. The antenna figures of the pins differ, since the
       wires behind them differ: the largest ``ANTENNAMAXAREACAR`` is 1064.2
       against 1055.0, and the largest ``ANTENNAGATEAREA`` 1.934 against
       0.725 um2
   * - Liberty, each corner
     - library and cell ``mvr_lp``, the same 802 pin and bus entries with
       the same directions, and the same 1,577 timing arcs (pin, related
       pin, timing type and sense). Values differ: pin capacitances, which
       hold the wire to the first cell, by up to 0.42 pF at the slow corner
       (``south_row[1]``, 0.034 against 0.450 pF), and the delay and
       constraint tables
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

The first readback of the part's views, on its earlier layout ``lp-port``
(RTL of ``c58a514``, ``mvr_lp.def`` 4cfb0834...), failed two items::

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

As for the other parts, no chip route was run over the abstract,
``mvr_lp.pg.v`` was not run through LVS and the shift mode has no timing
model. ``make signoff`` in a clean clone of ``1f376a2`` (run
``whole-1f376a2``) rebuilt the layout of these views byte for byte, with
parasitics equal but for their date line.
