Release 1.0
===========

``mvr`` is the pel-recursive motion vector refiner of a 1080p frame-rate
converter, one flat hard block on IHP SG13G2 with fifteen 512 x 64 SRAMs,
built only from the yield-approved subset of the core cell library. Four
update lanes retire 127.53 Mvectors/s at 130 MHz on ``clk_core``, and a
two-stage pass-through carries the interpolator's read-return bus and credit
return across the block on ``clk_fabric`` at 200 MHz.

Release 1.0 is built from commit ``3933166``. Its layout is the one that
``make signoff`` rebuilds from a clean checkout, byte for byte, and the
whole sign-off run of that build passed 28 checks and failed the RTL check,
so release 1.0 is **not signed off**. The run with the sign-off command's
release bars on the same build failed the same RTL check, and its record
check, which read a stale copy of the run table.

Views
-----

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
-------

Every numeric target of the specification is met on the release layout
except the slack at placement, which is a planning figure: setup +0.166 ns and hold
+0.026 ns in both modes at every corner with 5% OCV, the electrical limits
(worst 269.9 fF of 300), static IR drop of 0.105% against 3%, hold buffers at
1.153% of cell area against 2%, the SRAM clock lead at 0.352 to 0.466 ns,
scan shift through all 16 chains, the four-state reset check, and no off-list
cell in the netlist, the routed database or the GDS. The figures and their
runs are in the README.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure and reason
   * - ``mvr:rtl``
     - the sign-off RTL check finds 27 of 15,839 registers of lanes 0 to 2
       whose next state differs from the RTL with registers paired, after the
       in-range reads of the lane control; the equivalence checker proves the
       RTL equal to the netlist with registers matched from any power-up, and
       the bench passes on both netlists
   * - ``planned_cells``
     - the locked cell count (210,000) is twice the plan's 105,000; the block
       has 102,467 logic cells
   * - ``placed_wns``
     - -2.35 ns at placement before repair against the plan's -0.38 ns;
       closed after repair and the ECO (+0.166 ns)
   * - ``rtl_paired_proof``
     - the RTL proof with registers paired gives no answer, because synthesis
       drops 16 unread register bits and stores 25 reset-to-1 bits as
       complements; the RTL is proved with registers matched from any
       power-up
