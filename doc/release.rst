Releases
========

``mvr`` is the pel-recursive motion vector refiner of a 1080p frame-rate
converter, one flat hard block on IHP SG13G2 with fifteen 512 x 64 SRAMs,
built only from the yield-approved subset of the core cell library. Four
update lanes retire 127.53 Mvectors/s at 130 MHz on ``clk_core``, and a
two-stage pass-through carries the interpolator's read-return bus and credit
return across the block on ``clk_fabric`` at 200 MHz.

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

Release 1.3 is prepared from commit ``4e7db41`` and is **not yet
released**. ``make signoff`` from a clean checkout of that commit (run
``whole-4e7db41``) rebuilt the released layout byte for byte and printed
``SIGNOFF PASS mvr: 28 passed`` and ``SIGNOFF PASS mvr_residual: 29
passed``, but it was stopped before the two-lane part's sign-off. The closing two-lane layout, built in the working tree, gave ``SIGNOFF PASS
mvr_2lane: 29 passed`` and passes every own check (``runs/mvr_2lane_closure.rst``), and the layout before its last
two changes passed a whole sign-off run.

The views of ``mvr_2lane`` are written by ``make handoff
HANDOFF_LEVEL=mvr_2lane`` into ``build/mvr_2lane/handoff`` with the same
names as those of ``mvr`` under the part's own cell name. The Integration
notes (section Two-lane part) say how they differ from those of ``mvr``.

Open for release 1.3: the whole run's verdict at ``mvr_2lane``, the release runs at the three levels, the derivative's views
from the signed-off layout, and the rows ``placed_wns``,
``placed_wns_2lane`` and ``rtl_paired_proof`` of ``signoff/pending``.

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
