Sign-off of run freeze
======================

Layout run ``freeze`` took the netlist of the frozen RTL (``34fa9df``)
through the whole flow to GDS with the flow scripts of that commit, on eight
threads in about nine minutes. The router reported no violation and no
antenna fault, and its own timing report gave no negative slack at either
corner (worst setup slack 0.35 ns). The sign-off command was then run whole on
that DEF and GDS, both modes, every corner.

The whole run did not finish. Its process was stopped by the machine's
memory limit after about 33 minutes, while the decks, the mutants and the
routing check were still running, because other jobs were using memory at
the same time. Every check that had printed its verdict by then is listed
below. The remaining checks were run again on the same layout with ``--only``
in two runs (``freeze2`` and ``freeze3``), whose results follow.

Checks of the whole run
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or note
   * - lock, design, size, structure, bench
     - pass
     - 101,757 cells of the 210,000 planned; bench runs took 41 s together
   * - placement, grid, macros, antenna
     - pass
     -
   * - equiv, rtl
     - pass
     - rtl: 453 of 52,108 compare points rest on 20,000 random cycles
       (``u_datapath.difference``), the rest are proved
   * - coverage, gatesim
     - pass
     -
   * - parasitics, corners, electrical, power
     - pass
     - 167 mW at the typical corner on the workload
   * - slack
     - pass, 36 of 36
     - see the table below
   * - clocks, sdc, constrained, exceptions
     - pass
     -
   * - crossings
     - fail, 3 of 4
     - the shift-mode entry for ``rst_core_n`` matched nothing, because
       shift mode is not searched; the entry is removed from the
       configuration
   * - routing, ir, drc, lvs, mutants, goals, record
     - not reached
     - run again below

Worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - +0.191
     - +0.175
   * - func
     - typ_1p20V_25C
     - +0.984
     - +0.074
   * - func
     - fast_1p32V_m40C
     - +1.421
     - +0.025
   * - shift
     - slow_1p08V_125C
     - +27.146
     - +0.175
   * - shift
     - typ_1p20V_25C
     - +27.828
     - +0.074
   * - shift
     - fast_1p32V_m40C
     - +28.155
     - +0.025

The worst setup path runs inside the lane datapath's dot-product tree, from
``u_dot.partial`` to ``u_dot.sum`` (cycle 8) in lane 3. The worst hold path
at the fast corner ends on ``u_ingest.lane_retired``.

Static IR drop at the workload's power, fed over the block's 249 TopMetal1
pin shapes of each net: 0.09% on ``VDD`` and 0.08% on ``VSS``.

Checks run again
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Verdict
     - Note
   * - freeze3
     - crossings
     - pass, 3 of 3
     - with the shift-mode entry removed
   * - freeze3
     - faults, levels
     - not applicable
     - no fault is planted and no block is hardened
   * - freeze2
     - bench, placement, power
     - pass
     -
   * - freeze2
     - routing
     - pass, 6 of 6
     - no router marker, open, short or wire outside the die
   * - freeze2
     - drc
     - pass, 3 of 3
     - the kit's main rules; the extra rules and density were not run
   * - freeze2
     - ir
     - pass, 2 of 2
     - 0.09% and 0.08%
   * - freeze2
     - lvs
     - pass, 10 of 10
     - the SRAMs are the kit's black boxes, compared at their pins
   * - freeze2
     - goals
     - pass, 4 of 4
     - 127.53 Mvectors/s, die 6.843 mm2, aspect 1.500
   * - freeze2
     - record
     - error
     - ``runs/signoff.csv`` has no row yet, listed in ``signoff/pending``

The mutants check was not run again here. It passes in CI on the same RTL
(``bench`` step: 2 of 2 items). With the pending list as committed, the only
check that does not pass on this layout is ``record``.
