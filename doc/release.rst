Releases
========

``mvr`` is the pel-recursive motion vector refiner of a 1080p frame-rate
converter, one flat hard block on IHP SG13G2 with fifteen 512 x 64 SRAMs,
built only from the yield-approved subset of the core cell library. Four
update lanes retire 128.31 Mvectors/s at 130 MHz on ``clk_core``, and a
two-stage pass-through carries the interpolator's read-return bus and credit
return across the block on ``clk_fabric`` at 200 MHz.

Release 1.5
-----------

Release 1.5 mends the lane control's row change at every level. A row now
hands its slot to the next row at its last vector's cycle 3, and the next
row's left pixel is fetched before it starts, so the new row issues in the
slot's next turn and a lane retires one vector every four cycles
(Specification, section Row loop). In release 1.4 every row change passed
two or three turns empty, and a full-width line took 1,932 cycles instead
of 1,920. The function is unchanged: the locked bench, the golden cases and
the lockstep runs pass as before. The workload now takes 498,018 cycles,
128.31 Mvectors/s, at four lanes and 64.15 Mvectors/s at two, and a new
bench run holds every level to 1,920 cycles a line (``make lane-rate``).

Every level was synthesized and laid out again. The flow places each
residual register beside its new source bit, so that the residual ECO's
metal-only wires stay short, the two-lane part's routed ECO takes two
rounds, and the low-power part aims its SRAM clock branches 0.45 ns ahead
(``runs/lane_rate.rst``). Release 1.5 is built from commit ``1f376a2``,
whose layouts are those of ``35eb90c``. ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of ``1f376a2`` with an empty build
folder (run ``whole-1f376a2``) rebuilt all four layouts byte for byte
equal to those that the working tree's sign-off runs judged, passed every
own check at each level and printed ``SIGNOFF PASS mvr: 28 passed``,
``SIGNOFF PASS mvr_residual: 29 passed``, ``SIGNOFF PASS mvr_2lane: 28
passed`` and ``SIGNOFF PASS mvr_lp: 28 passed``. The run table that the
record option rewrote equals the committed ``runs/signoff.csv``. Setup and
hold are +0.335 and +0.011 ns at ``mvr``, the same at ``mvr_residual``,
+0.217 and +0.033 ns at ``mvr_2lane`` and +0.467 and +0.029 ns at
``mvr_lp``. The power at the workload is 168.89 mW at ``mvr`` and 140.74 mW
at ``mvr_lp`` against its 150 mW. Later commits change only records and
documents.

``signoff run --release`` in the working tree on the same layouts printed
``SIGNOFF PASS`` at all four levels, each with 30 checks (31 at
``mvr_residual``) and the record check among them (``runs/release.rst``).

Open in release 1.5: the row ``placed_wns_lp`` (-0.768 ns at placement) and
``rtl_paired_proof`` of ``signoff/pending``; the mutant survivors that an
argument or a lockstep run covers (``tb/README.rst``); and the hold margin
of +0.011 ns at ``mvr``. The netlists no longer equal release 1.3's, so
``make released-netlists`` holds only at ``4644690`` and CI no longer runs
it.

Release 1.4
-----------

Release 1.4 is release 1.3 at ``mvr``, ``mvr_residual`` and ``mvr_2lane``,
unchanged, with the low-power part ``mvr_lp`` added: the four-lane block with
the current release's function (the residual is ``floor(sum |e| / 4)``) on
``mvr``'s outline and pins, for the chip's next spin (Specification, section
Low-power part). Clock gates behind the parameter ``LOW_POWER`` load the lane
datapath's stages, the window's captures and read words, the records, each
row's state and the line store's requests and read registers only in the
cycles in which their readers take them. Its RTL is frozen at ``c58a514``.
The layout flow gained a setup margin and port buffers in the routed ECO and
gate groups on the scan chains, all three held off for the released levels,
whose netlists equal release 1.3's and whose layouts rebuild byte for byte.

Release 1.4 is built from commit ``e424f44``. ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of that commit with an empty build
folder (run ``whole-e424f44``) rebuilt the released layout, the ECO layout,
the two-lane layout and the low-power layout byte for byte (``mvr_lp.def``
4cfb0834..., the layout ``lp-port`` of ``runs/mvr_lp_power.rst``), passed
every own check at each level and printed ``SIGNOFF PASS mvr: 28 passed``,
``SIGNOFF PASS mvr_residual: 29 passed``, ``SIGNOFF PASS mvr_2lane: 28
passed`` and ``SIGNOFF PASS mvr_lp: 28 passed``. The run table that the
record option rewrote equals the committed ``runs/signoff.csv``. The release runs on the same build were not finished: one at ``mvr`` was killed by the memory limit and one at ``mvr_lp`` was stopped with 25 checks passed and none failed, before DRC, LVS and record (``runs/release.rst``).
The figures below come from ``e424f44``; later commits change only records
and documents.

The low-power part's figures, from ``whole-e424f44``, equal to those of its
layout at ``86a654e`` (``runs/mvr_lp_power.rst``): 137.15 mW at the workload against 150 (165.58 mW
in the release), 127.53 Mvectors/s, setup +0.144 ns and hold +0.048 ns at
every mode and corner, worst capacitance 267.7 fF of 300, static IR drop
0.062%, hold buffers 0.914% of cell area, SRAM clock leads 0.354 to
0.445 ns, every pin equal to ``mvr``'s, 16 scan chains shifted with no wrong
bit, and no off-list cell in netlist, DEF or GDS.

The lockstep bench runs the release's RTL and ``mvr_lp`` on the stimulus of
every bench run and compares every port in every cycle (``tb/lockstep.rst``).
The two-lane part's mutant 22 now has its own run outside the sign-off bench,
a 488 x 1024 frame that the design passes and the mutant fails.

Open in release 1.4: the release runs at all four levels on the build of ``whole-e424f44`` (one for ``mvr`` was killed by the memory limit, one for ``mvr_lp`` stopped unfinished); the row
``placed_wns_lp`` of ``signoff/pending`` (-0.847 ns at placement, not a
sign-off check) beside the earlier rows; the low-power mutant survivors that
an argument alone covers (``tb/README.rst``); and the hold margin of
+0.048 ns.

Release 1.3
-----------

Release 1.3 is release 1.2 at ``mvr`` and ``mvr_residual``, unchanged, with
the two-lane part ``mvr_2lane`` added: the same block at ``LANES = 2`` with
nine SRAMs, for 30 Hz sources, on its own outline of 2432.64 x 1621.62 um
(Specification, section Two-lane part). Its RTL is that of ``8ef1654``, the
residual ECO's sources with the pass number taken from the configuration
beat below four lanes. Its layout differs from the first pass in the
placement of the line store's read captures and the packer, tie cells placed
by their pins, stray placer buffers pulled back, a scan-enable tree that
routes round the SRAMs and a power grid with every strap built
(``runs/mvr_2lane_closure.rst``).

Release 1.3 is built from commit ``014ea15`` and is **signed off** at all
three levels. ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
that commit with an empty build folder (run ``whole-014ea15``) rebuilt the
released layout, the ECO layout and the two-lane layout byte for byte
(``mvr_2lane.def`` 5dc40389..., the closing layout of
``runs/mvr_2lane_closure.rst``), passed every own check at each level and
printed ``SIGNOFF PASS mvr: 28 passed``, ``SIGNOFF PASS mvr_residual: 29
passed`` and ``SIGNOFF PASS mvr_2lane: 28 passed``. The run table that the
record option rewrote equals the committed ``runs/signoff.csv``. The release
runs on the same build printed ``SIGNOFF PASS mvr: 29 passed``, ``SIGNOFF PASS mvr_residual: 30 passed`` and ``SIGNOFF PASS mvr_2lane: 29 passed``, the record check among them (``runs/release.rst``). In
that clone the lock check is not applicable; in the working tree it passes
at each level.
Later commits change only the CI script, records and documents, none of
them an input of a layout or of the sign-off configuration.

The two-lane part's figures: 63.76 Mvectors/s against 62.2, setup +0.036 ns
and hold +0.030 ns at every mode and corner, worst capacitance 265.7 fF of
300, SRAM pin slew at most 0.235 ns, 88.6 mW at the workload, static IR drop
0.105%, hold buffers 0.923% of cell area, 61.69% starting utilization, SRAM
clock leads 0.364 to 0.399 ns, 16 scan chains shifted with no wrong bit, and
no off-list cell in netlist, DEF or GDS.

The views of ``mvr_2lane`` are written by ``make handoff
HANDOFF_LEVEL=mvr_2lane`` into ``build/mvr_2lane/handoff`` with the same
names as those of ``mvr`` under the part's own cell name. They were built
from the signed-off layout and its sign-off parasitics and read back by
``make handoff-check HANDOFF_LEVEL=mvr_2lane`` with no failed item
(``runs/handoff_2lane.rst``). The Integration notes (section Two-lane part)
say how they differ from those of ``mvr``.

Open in release 1.3: the rows ``placed_wns``, ``placed_wns_2lane`` and
``rtl_paired_proof`` of ``signoff/pending``, none of them a sign-off check;
the two-lane part's setup margin of +0.036 ns; four surviving mutants of the
two-lane bench, one of which only a 1,024-line frame can catch, a run over
the bench's time budget (``tb/README.rst``); and the flow's own drop
analysis, which still warns that nine SRAM supply pins are joined only
inside the SRAM, where sign-off's grid and drop checks pass.

Release 1.2
-----------

Release 1.2 is release 1.1 with the residual ECO, a metal-only change of the
released database. Each record's residual is now the sum of absolute
displaced frame differences divided by four and rounded down (bits 17:2 of
the sum, 0 to 36,720, one unit 1/16 of a grey level of summed error), where
release 1.1 gave the sum limited to 65,535. Vectors, record format, ports,
clocks and budgets are unchanged. Every cell keeps its master and place, and
only Metal1 to Metal5 and Via1 to Via4 change, at 128 nets
(``runs/eco_residual.rst``).

Release 1.2 is built from commit ``0445953``: the released layout of
``9865fd1``, rebuilt byte for byte, and the ECO stage on it. ``make signoff``
rebuilt both from a clean checkout, every own check passed on both layouts,
and the sign-off command printed ``SIGNOFF PASS`` at ``mvr`` (29 checks) and
at ``mvr_residual`` (30 checks, the frozen check among them: no cell added,
removed, moved or resized, 128 nets rerouted). Release 1.2 is therefore
**signed off**. The runs with the release bars on the same build passed at both levels as well, with 31 and 30 checks, the comparison with the committed run table among them (``runs/release.rst``). The setup and hold slacks, electrical
figures and port timing are those of release 1.1, static IR drop is 0.077%
and power 165.5 mW.

Open items of release 1.2 are ``placed_wns`` and ``rtl_paired_proof``, as in
release 1.1. ``planned_cells`` is closed: the plan now says that the locked
cell figure is the size check's reference, set at twice the budget on
purpose.

The views of release 1.2 are those of release 1.1 written from the ECO
layout, ``build/eco/final``, with the sign-off parasitics of that layout
(``make handoff HANDOFF_FINAL=build/eco/final``). The Integration notes
(section Residual ECO) say which of them change and by how much.

Release 1.1
-----------

Release 1.1 is built from commit ``9865fd1``, whose layout no later commit
changes. ``make signoff`` rebuilt it from a clean checkout and the whole
sign-off run printed ``SIGNOFF PASS`` with 29 checks passed and every own
check passing, so release 1.1 is **signed off**. The run with the sign-off
command's release bars on the same build passed as well, with 30 checks,
the comparison with the committed run table among them
(``runs/release.rst``).

Release 1.0 (``3933166``) was not signed off, because the sign-off RTL check
paired row 0 of the lane control's flags in the netlist with row 2 in the
RTL. Release 1.1 changes only the declaration of those flags, which gives a
new synthesis and layout with the same function and ports.

Views
~~~~~

``make handoff`` writes the views into ``build/handoff`` from the final
database and the parasitics of the sign-off run. The Integration notes
(section on the hand-off views) give the step and corner of each.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - database, DEF and GDS with the SRAM layouts merged
     - ``mvr.odb``, ``mvr.def``, ``mvr.gds``
   * - abstract, open to the chip on TopMetal2 only
     - ``mvr.lef``
   * - routed netlist, and netlist with supply pins
     - ``mvr.v``, ``mvr.pg.v``
   * - timing models of the functional mode, slow, typical and fast
     - ``mvr_<corner>.lib``
   * - parasitics of sign-off's extraction, per corner
     - ``mvr_<corner>.spef``
   * - constraints per mode and corner
     - ``mvr_func_<corner>.sdc``, ``mvr_shift_<corner>.sdc``
   * - pass-through pin order
     - ``pass_pin_order.txt``

Targets
~~~~~~~

Every numeric target of the specification is met on the release layout
except the slack at placement, which is a planning figure. Setup is +0.314 ns
and hold +0.019 ns in both modes at every corner with 5% OCV. The electrical
limits are met (worst 268.8 fF of 300), static IR drop is 0.077% against 3%,
hold buffers take 0.999% of cell area against 2%, and the SRAM clock lead is
0.372 to 0.465 ns. Scan shifts through all 16 chains, the four-state reset
check passes, and no off-list cell stands in the netlist, the routed database
or the GDS. The figures and their runs are in the README.

Open items
~~~~~~~~~~

These are the project's own items. None of them is a sign-off check.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure and reason
   * - ``planned_cells``
     - the locked cell count (210,000) is twice the plan's 105,000; the block
       has 102,253 logic cells
   * - ``placed_wns``
     - -1.10 ns at placement before repair against the plan's -0.38 ns;
       closed after repair and the ECO (+0.314 ns)
   * - ``rtl_paired_proof``
     - the RTL proof with registers paired gives no answer, because synthesis
       drops 16 unread register bits and stores 25 reset-to-1 bits as
       complements; the RTL is proved with registers matched from any
       power-up
