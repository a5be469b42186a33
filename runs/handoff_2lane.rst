Hand-off views of the two-lane part
===================================

``make handoff`` and ``make handoff-check`` now serve every level from one
copy of their scripts. ``HANDOFF_LEVEL`` picks the layout and with it the
design name, the final folder, the sign-off parasitics, the SRAM count and
the output folder. The pin order file is the same for both parts.

.. list-table::
   :header-rows: 1

   * - ``HANDOFF_LEVEL``
     - Design
     - Layout
     - Parasitics and report
     - Views
   * - ``mvr`` (default)
     - ``mvr``
     - ``build/flow/final``
     - ``build/signoff/mvr``
     - ``build/handoff``
   * - ``mvr_residual``
     - ``mvr``
     - ``build/eco/final``
     - ``build/signoff/mvr_residual``
     - ``build/handoff-residual``
   * - ``mvr_2lane``
     - ``mvr_2lane``
     - ``build/mvr_2lane/final``
     - ``build/signoff/mvr_2lane``
     - ``build/mvr_2lane/handoff``

``HANDOFF_FINAL``, ``HANDOFF_PARASITICS`` and ``HANDOFF_DIR`` still override
the level's folders, so the command of the residual ECO in Hand-off views
(section Residual ECO) works as before. After the final layout of the two
lane part the views are rebuilt with::

   make handoff HANDOFF_LEVEL=mvr_2lane
   make handoff-check HANDOFF_LEVEL=mvr_2lane

Views of so-2lane-64d0f40
-------------------------

The views now in ``build/mvr_2lane/handoff`` were built in the working tree
from the layout of ``64d0f40`` (``mvr_2lane.def`` 8ae85da1...) and the
parasitics of ``so-2lane-64d0f40``, the sign-off command with ``--record``
on that layout, which printed ``SIGNOFF PASS mvr_2lane: 29 passed``. The
flow of ``35eb90c`` runs the same steps for this part. The SPEF files are
newer than the DEF. Both targets ran with ``-o`` on the synthesized netlists
and the ECO's sources, so that make rebuilt nothing upstream of the views,
and beside the sign-off command of the low-power part:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make handoff HANDOFF_LEVEL=mvr_2lane``
     - pass, shift ports checked at every corner
     - 3 min 53 s
   * - ``make handoff-check HANDOFF_LEVEL=mvr_2lane``
     - pass, 83 items and the cell-list check
     - 4 min 15 s

The 20 views, SHA-256, first 16 digits. The SDC files hold the date line
that ``write_sdc`` writes, and the SPEF files the date of the sign-off
extraction (``*DATE "23:43:16 Thursday December 24, 2026"``):

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``mvr_2lane.odb``
     - ``e5c29f5c7fe1cc63``
   * - ``mvr_2lane.def``
     - ``8ae85da122cf87d9``
   * - ``mvr_2lane.gds``
     - ``e3614d499945e1c0``
   * - ``mvr_2lane.lef``
     - ``3dc69c427a365420``
   * - ``mvr_2lane.v``
     - ``e6b32b183d7ee9fc``
   * - ``mvr_2lane.pg.v``
     - ``642bb9690d89bbac``
   * - ``mvr_2lane_slow_1p08V_125C.lib``
     - ``0a4d2f47b4da5b9f``
   * - ``mvr_2lane_typ_1p20V_25C.lib``
     - ``f270f51641d92f81``
   * - ``mvr_2lane_fast_1p32V_m40C.lib``
     - ``c1813dd0fc9264fd``
   * - ``mvr_2lane_slow_1p08V_125C.spef``
     - ``690c950d3d9b85a4``
   * - ``mvr_2lane_typ_1p20V_25C.spef``
     - ``d80bfcc814904d41``
   * - ``mvr_2lane_fast_1p32V_m40C.spef``
     - ``f8663fb1a9a02608``
   * - ``mvr_2lane_func_slow_1p08V_125C.sdc``
     - ``7bbb4b2029275960``
   * - ``mvr_2lane_func_typ_1p20V_25C.sdc``
     - ``e5c003bb3386e394``
   * - ``mvr_2lane_func_fast_1p32V_m40C.sdc``
     - ``8fed810ca462426d``
   * - ``mvr_2lane_shift_slow_1p08V_125C.sdc``
     - ``c66e40125cba4bdd``
   * - ``mvr_2lane_shift_typ_1p20V_25C.sdc``
     - ``e54933ebb2eedb38``
   * - ``mvr_2lane_shift_fast_1p32V_m40C.sdc``
     - ``67108fb33c22aec0``
   * - ``mvr_2lane_shift_ports.txt``
     - ``896f24d6cc2f486b``
   * - ``pass_pin_order.txt``
     - ``5f39f7bd1399fe65``

Each corner's model, read with the abstract under
``tests/cases/handoff/mvr_2lane_top.v``, was held to the routed database
on all 752 ports of the north, south and pass-through interfaces. The
largest gap of each corner is on an output, with the model below the
block; inputs agree within 0.05 ps::

   PASS model_slow_1p08V_125C_clk_core_output_setup: largest gap -4.9 ps at north_cur_ready (block -0.5130 ns, model -0.5179 ns), tolerance 10 ps
   PASS model_typ_1p20V_25C_clk_fabric_output_setup: largest gap -2.0 ps at pass_e_data[27] (block 0.8798 ns, model 0.8778 ns), tolerance 10 ps
   PASS model_fast_1p32V_m40C_clk_core_output_hold: largest gap -1.4 ps at north_cur_ready (block 1.6047 ns, model 1.6033 ns), tolerance 10 ps

Each corner's model was written in a session of its own, so the fast model
carries the fast corner's clock-to-output times.

Flat timing of the routed netlist with each mode's SDC and each corner's
SPEF, in a timer without the sign-off helper, read with no warning, against
the sign-off report of ``so-2lane-64d0f40`` (ns). They agree within
0.05 ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off views
     - Setup, sign-off
     - Hold, hand-off views
     - Hold, sign-off
   * - func, slow
     - 0.2167
     - 0.216709
     - 0.1465
     - 0.146488
   * - func, typical
     - 1.1999
     - 1.199852
     - 0.0692
     - 0.06918
   * - func, fast
     - 1.5344
     - 1.534428
     - 0.0330
     - 0.032965
   * - shift, slow
     - 26.4812
     - 26.481231
     - 0.1465
     - 0.146486
   * - shift, typical
     - 27.4045
     - 27.404521
     - 0.0692
     - 0.069156
   * - shift, fast
     - 27.9296
     - 27.929635
     - 0.0330
     - 0.032989

The scan ports in shift mode, as sign-off times them (96 port and corner
pairs): the worst input hold slack is 0.076 ns at ``scan_in[15]`` at the
fast corner and the worst output hold slack 0.203 ns; setup slack is at
least 26.4 ns.

The views check found the LEF outline equal to the DEF's (2432.64 x
1621.62 um), 788 signal pins at one edge each (north 138, south 113, west
269, east 268), ``VDD`` and ``VSS`` with 189 shapes each on TopMetal1, no
shape on TopMetal2, 67.472% of TopMetal1 closed, the 268 pass-through pairs
in the file's order, and the GDS with one top cell ``mvr_2lane`` and nine
SRAMs holding the kit's 5,141,239 shapes. The cell-list check::

   build/mvr_2lane/handoff/mvr_2lane.v: 71664 instances, none off the list
   build/mvr_2lane/handoff/mvr_2lane.pg.v: 71664 instances, none off the list
   build/mvr_2lane/handoff/mvr_2lane.def: 359101 instances, none off the list
   build/mvr_2lane/handoff/mvr_2lane.gds: 359101 instances, none off the list

The netlists count 207 more instances than the flow's ``mvr_2lane.v``
(71,457), the antenna diodes that the SPEF names. The views of ``mvr`` built
in the same working tree are those of Hand-off views.

First pass
----------

Every figure from here on belongs to the layouts of run ``whole-8ef1654``, the
``make signoff`` of the two-lane part's first full pass (Two-lane part:
first full pass). Their final folders and sign-off folders were copied into
a working build, and each DEF has the checksum that the run's sign-off
report lists for it (``mvr.def`` 7287abf2..., the ECO's ``mvr.def``
4b68c7a8..., ``mvr_2lane.def`` 38a01602...). That two-lane layout was
not signed off. The two-lane views were built twice with the same command, and
the second build equals the first but for the SDC date lines. The times are
those of the second build, and the two older builds of ``mvr`` ran beside
other builds.

.. list-table::
   :header-rows: 1

   * - Layout of ``whole-8ef1654``
     - Command
     - Result
     - Time
   * - ``mvr_2lane``
     - ``make handoff HANDOFF_LEVEL=mvr_2lane``
     - pass
     - 2 min 33 s
   * - ``mvr_2lane``
     - ``make handoff-check HANDOFF_LEVEL=mvr_2lane``
     - pass, 83 items and the cell-list check
     - 2 min 29 s
   * - ``mvr``
     - ``make handoff``
     - pass
     - 5 min 33 s
   * - ``mvr``
     - ``make handoff-check``
     - pass, 83 items and the cell-list check
     - 4 min 22 s
   * - ``mvr``
     - ``make handoff`` with the scripts of ``4005041``
     - pass
     - 6 min 12 s
   * - residual ECO
     - ``make handoff HANDOFF_FINAL=... HANDOFF_PARASITICS=...
       HANDOFF_DIR=...``, with the scripts of ``4005041`` and the new ones
     - pass, both
     - 4 min 42 s, 5 min 6 s

Released views unchanged
------------------------

The views of ``mvr`` were built from the same layout and parasitics with
the scripts of ``4005041`` and with the new ones, and compared file by
file. The SDC files differ only in the date line that ``write_sdc`` writes
(``# Wed Dec 23 15:59:20 2026``). Without that line every view is equal.
SHA-256, first 16 digits, the same for both builds:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``mvr.odb``
     - ``6e8096bf55213092``
   * - ``mvr.def``
     - ``7287abf2dd72e683``
   * - ``mvr.gds``
     - ``c52e1188f05b9016``
   * - ``mvr.lef``
     - ``be5e9cea0bbbb9b8``
   * - ``mvr.v``
     - ``88d92130a468a3d2``
   * - ``mvr.pg.v``
     - ``195a5e4a2bc07d27``
   * - ``mvr_slow_1p08V_125C.lib``
     - ``66fe23d2eced781a``
   * - ``mvr_typ_1p20V_25C.lib``
     - ``57581df21293fdf2``
   * - ``mvr_fast_1p32V_m40C.lib``
     - ``0206258beb2daa82``
   * - ``mvr_slow_1p08V_125C.spef``
     - ``e70d2eafcd865b08``
   * - ``mvr_typ_1p20V_25C.spef``
     - ``d95a0b569bc3a26b``
   * - ``mvr_fast_1p32V_m40C.spef``
     - ``42e52dbf4c74f0b9``
   * - ``mvr_func_slow_1p08V_125C.sdc``
     - ``43fa0846787ee575``
   * - ``mvr_func_typ_1p20V_25C.sdc``
     - ``af37b99324561bd7``
   * - ``mvr_func_fast_1p32V_m40C.sdc``
     - ``4d950f5a83968939``
   * - ``mvr_shift_slow_1p08V_125C.sdc``
     - ``b1b0b8dd64b16c2e``
   * - ``mvr_shift_typ_1p20V_25C.sdc``
     - ``a817c971c4c98c86``
   * - ``mvr_shift_fast_1p32V_m40C.sdc``
     - ``d1ee3d53ef323313``
   * - ``mvr_shift_ports.txt``
     - ``d9dcd225d7ac9364``
   * - ``pass_pin_order.txt``
     - ``5f39f7bd1399fe65``

The ECO layout's 20 views compared in the same way, all equal. The readback
of the released views gave the figures of Hand-off views (section Readback)
to the last digit, for example flat setup slack 0.3141 ns at func, slow.

Readback of the two-lane views
------------------------------

Each corner's model was read with the abstract under the top
``tests/cases/handoff/mvr_2lane_top.v`` and timed with ``boundary.sdc``,
and the same constraints timed the part on its routed database. All 752
ports of the north, south and pass-through interfaces were compared. The
largest gap of each corner is on an output, with the model below the
block::

   PASS model_slow_1p08V_125C_clk_core_output_setup: largest gap -3.3 ps at south_data[55] (block 0.9483 ns, model 0.9450 ns), tolerance 10 ps
   PASS model_typ_1p20V_25C_clk_fabric_output_setup: largest gap -2.2 ps at pass_e_data[28] (block 1.0539 ns, model 1.0516 ns), tolerance 10 ps
   PASS model_fast_1p32V_m40C_clk_core_output_hold: largest gap -1.3 ps at south_data[62] (block 1.0565 ns, model 1.0551 ns), tolerance 10 ps

Inputs agree within 0.05 ps at every corner, as in ``mvr``.

The routed netlist, each mode's SDC and each corner's SPEF were read in a
timer without the sign-off helper, with no warning, and the worst slacks
were held to the figures of the part's sign-off report of
``whole-8ef1654``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off views
     - Setup, sign-off
     - Hold, hand-off views
     - Hold, sign-off
   * - func, slow
     - -0.0623
     - -0.062277
     - 0.0461
     - 0.04614
   * - func, typical
     - 1.2392
     - 1.239157
     - 0.0264
     - 0.026359
   * - func, fast
     - 1.5341
     - 1.534123
     - 0.0035
     - 0.003491
   * - shift, slow
     - 26.3551
     - 26.355059
     - 0.0462
     - 0.046192
   * - shift, typical
     - 27.3092
     - 27.309156
     - 0.0263
     - 0.026314
   * - shift, fast
     - 27.8470
     - 27.847005
     - 0.0035
     - 0.003494

The setup miss at func, slow is the open item of the first pass, and the
views carry it as sign-off found it.

The views check found the LEF outline equal to the DEF's (2432.64 x
1621.62 um), every netlist port as a pin at one edge with its direction
(north 138, south 113, west 269, east 268), ``VDD`` with 189 and ``VSS``
with 108 shapes on TopMetal1, no shape on TopMetal2, each obstruction
covering its layer but for the pins and their spacing (74.443% of
TopMetal1 closed), the 268 pass-through pairs at equal heights in the file's
order, and the GDS with one top cell ``mvr_2lane`` of the outline and nine
SRAMs whose cell holds the kit's 5,141,239 shapes. The cell-list check, now
part of ``make handoff-check``, read every view that holds instances::

   build/mvr_2lane/handoff/mvr_2lane.v: 70974 instances, none off the list
   build/mvr_2lane/handoff/mvr_2lane.pg.v: 70974 instances, none off the list
   build/mvr_2lane/handoff/mvr_2lane.def: 361070 instances, none off the list
   build/mvr_2lane/handoff/mvr_2lane.gds: 361070 instances, none off the list

The netlists count 172 more instances than the flow's ``mvr_2lane.v``
(70,802), the antenna diodes that the SPEF names. The same check on the
released views found none off the list in ``mvr.v`` and ``mvr.pg.v``
(130,359 instances) or in ``mvr.def`` and ``mvr.gds`` (669,333).

What changed, and why
---------------------

Names. Every view, the model's library and cell, and the top of the flat
timing take the level's design name, which the scripts receive from make.
The readback needs a top that instantiates the part under its own cell
name, so ``tests/cases/handoff`` holds a second top for ``mvr_2lane``.

GDS outline. The first readback of the two-lane views failed one item::

   FAIL gds_outline: bounding box (0,0;2432.64,1621.62), DEF outline (2432.64, 1621.62)

The check compared the GDS box in um as floating-point numbers, and the
height taken from the GDS came out as 1621.6200000000001. The outline of
``mvr`` happens to be exact. The box is now compared in database units.

Parasitics against the layout. ``make handoff`` refused parasitics older
than the DEF. In a whole ``make signoff`` the residual ECO rebuilds
``build/flow/final`` byte for byte after ``mvr`` has been timed, so in the
build of ``whole-8ef1654`` ``mvr.def`` was written at 13:14 and its SPEF at
12:52, and the released views could not have been built there. The
parasitics are now also taken when the sign-off report lists the DEF under
the same path with the same SHA-256 (``scripts/handoff_signed.py``). The
build of ``mvr`` above passed that way::

   NOTE signed: build/signoff/mvr/report.json read build/flow/final/mvr.def (7287abf2dd72)

Level guard. A level that is not in the table leaves the output folder
empty, and ``make handoff-check`` would then have removed ``/work/check``.
Both targets now stop first.

Checks seen to fail
-------------------

A copy of the two-lane views had the slow model of ``mvr`` in place of its
own and one ``sg13g2_nand2_1`` of the netlist renamed to ``sg13g2_nand4_1``,
and was checked against 15 SRAMs and against the sign-off report of
``mvr``::

   FAIL liberty_slow_1p08V_125C: cells ['mvr'] at (1.08, 125.0), expected mvr_2lane at (1.08, 125.0)
   FAIL gds_sram: 9 RM_IHPSG13_1P_512x64_c2_bm_bist placed of 15, 5141239 shapes in the cell against 5141239 in the kit's
   FAIL handoff views: 2 failures
   FAIL flat_func_slow_1p08V_125C_setup: -0.0623 ns, sign-off 0.314105 ns, tolerance 5 ps
   build/scratch/bad-2lane/mvr_2lane.v: 1 off-list instances of 1 cells

``scripts/handoff_signed.py`` failed on a report of another level (``does
not list build/flow/final/mvr.def``), on a report whose checksum differs in
one digit, and on a missing report. ``make handoff HANDOFF_LEVEL=bogus`` and
``make handoff-check HANDOFF_LEVEL=bogus`` stopped with ``FAIL handoff:
HANDOFF_LEVEL bogus is not one of mvr, mvr_residual, mvr_2lane``.

Not checked
-----------

The first-pass views above were replaced by those of ``so-2lane-64d0f40``
(section Views of so-2lane-64d0f40). ``HANDOFF_LEVEL=mvr_residual`` was
first run on the ECO layout of ``35eb90c`` (Hand-off views, section Residual
ECO). As for ``mvr``, no chip route was run over the abstract,
``mvr_2lane.pg.v`` was not run through LVS and the shift mode has no timing
model. The spare cells were counted in the netlist, with every input on a
tie net of its own cluster and no output connected, by a one-off script
that is not part of the check.
