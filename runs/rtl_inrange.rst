In-range row reads in the lane control
======================================

The lane control keeps the state of its three rows in arrays of three
entries, read with two-bit indices. Four of these indices are registers that
can hold 3 in a state that reset never reaches: ``stage_tag[12:11]`` (the
current pixels loaded into ``in_current``), ``out_slot`` (the line sent out as
``record_row``), ``row_last`` (the column of the row started last, compared
with ``stagger``) and ``fetch_row`` with the ``source`` entries it selects
(the memory of each line of the fetched group, where 3 reads past the three
words of ``store_data``). Such a read is unknown in simulation and free in
synthesis. The reference that the equivalence checker reads from the RTL kept
those unknowns, so the proof of the synthesized netlist ran one way with the
unknowns open, and a proof with them held free found a difference at the
fetched group.

The reads by ``turn`` and ``request_row`` have two-bit indices too, but both
are functions of the slot counter that map all four of its values into 0 to
2, so they never pass the end. Synthesis still warns on them by index width
(17 arrays), and the proofs below show that nothing reaches from them. The
packer reads ``waiting`` at ``(last + offset) % LANES``, which is in range
for every value. Every other array in ``rtl/`` is read by constants, loop
indices or an index no wider than the array.

Assertion
---------

``tb/mvr_inrange_check.sv`` binds one assertion for each kind of index into
every lane control. Each fails if the index is 3 in a cycle in which the value
read is taken (the conditions are listed in ``tb/README.rst``). It is not one
of the sign-off bench's files, since that bench may not reach inside the
design, and ``make bench-sim`` runs it in the four-state simulator.

On ``34fa9df`` the eight runs pass with it and it never fires, in the
four-state simulator and in the sign-off's two-state simulator built with
assertions on. Every condition is exercised in every run. The reads checked
in the workload run, summed over the four lanes, were:

.. list-table::
   :header-rows: 1

   * - Index
     - Reads taken (``+test=workload``)
   * - ``turn``
     - 1,502,443
   * - ``request_row``
     - 500,814
   * - ``fetch_row`` and ``source``
     - 124,416
   * - ``stage_tag[12:11]``
     - 491,520
   * - ``row_last``
     - 1,924,716
   * - ``out_slot``
     - 491,520

A copy of the RTL whose ``next_slot`` counts to 3 fails ``+test=golden`` on
the ``turn`` assertion in both simulators, and a copy whose ``row_next_mod6``
counts to 7 fails it on the ``source`` assertion.

Fix
---

Commit ``a411022`` reads the four registered indices so that row 2 is picked
by the high bit and rows 0 and 1 by the low bit. The value 3 then reads row 2
(memory 2 for ``source``), which is the multiplexer that synthesis would
build anyway, and adds no register. ``window`` holds each row's 72 current
bits as one word, so that the current pixels are one read. Nothing seen at the
ports or registers changes.

.. list-table::
   :header-rows: 1

   * - Synthesis (``make synth``)
     - ``34fa9df``
     - ``a411022``
   * - cells
     - 107,136
     - 107,386
   * - cell area
     - 1,662,003.6 um2
     - 1,660,020.1 um2
   * - registers
     - 15,845
     - 15,845
   * - clk_core worst slack, ideal clocks
     - -0.466 ns
     - -0.556 ns
   * - layout estimate, clk_fabric
     - missed by 0.03 ns
     - missed by 0.02 ns

The worst ideal-clock paths lie in the datapath of lane 1 (difference
registers before, the gain step's final value after), not in the lane
control, and move from one synthesis to the next.

Results of the same commit: the eight bench runs pass, line coverage is
100% (929 of 929) and branch coverage 99.3% (417 of 420), and the mutant
check catches 29 of 30 over all modules and 19 of 20 in control logic, with
one more proved to change no output in each. The survivors are mutants 7 and
96 of ``tb/README.rst``. The four-state reset check passes and the 155 unit
tests pass. The unit benches of ``mk/units.mk`` do not read the lane control
and were not run.

Proofs
------

The equivalence job now holds every unknown value of the RTL free, so that
the netlist must agree whatever it is, and matches registers from any
power-up of both designs without pairing them by name. A job that pairs them
one to one gives no answer on either commit. Synthesis drops 16 register bits
that nothing reads (bits 5 and 6 of the ingest's ``ref_third`` and
``ref_next_third`` and of each lane's ``stripe_third``, and bit 0 of each
lane's one-hot ``stage_residue``), and it stores the 25 bits that reset to 1
as complements, because the restricted library has no flop with a set pin.
The checker accepts complements only where clears come straight from a pin or
a synchronizer, and the core reset passes the scan-mode multiplexer of the
synchronizer. ``tools/README.rst`` gives the job settings, and
``tools/logs/rtl_inrange.txt`` the verdicts.

.. list-table::
   :header-rows: 1

   * - RTL
     - Proof
     - Result
     - Time
   * - ``34fa9df``
     - one way, unknowns open (the earlier job)
     - equivalent
     - 22 s
   * - ``34fa9df``
     - registers paired, unknowns free
     - no answer; first difference at lane 0's ``row_group[2]``, loaded
       from the read past ``store_data``
     - 107 s
   * - ``34fa9df``
     - registers free from any power-up, unknowns free (the new job)
     - no answer
     - 722 s
   * - ``34fa9df``
     - one way, unknowns free
     - no answer
     - 646 s
   * - ``34fa9df``
     - both from reset, unknowns free
     - no answer, stopped
     - 1,800 s
   * - ``a411022``
     - registers free from any power-up, unknowns free (``make equiv``)
     - equivalent
     - 19 s
   * - ``a411022``
     - registers paired, unknowns free
     - no answer; 16 dropped bits without partner, first difference at
       ``second_read`` of lane 1, fed by a complement register
     - 53 s
   * - ``a411022``
     - one way, both from reset, and the netlist from its first cycle
       against the RTL from reset, unknowns free
     - equivalent
     - 23, 19 and 21 s

A layout finished at 19:02 was built from a synthesized netlist with the
same SHA-256 as that of ``a411022`` (``55de73eb3ef9``), because the working
tree held that RTL when its synthesis ran. Its routed netlist
(``6_final.v``) and the netlist of ``build/flow/final`` with the electrical
ECO are both equal to that synthesized netlist register by register, in 2 s
each. With the proof above this carries the routed netlist back to the RTL
of ``a411022``. Every proof ran on four threads while other jobs loaded the
machine.

Not checked
-----------

The RTL is not proved against the netlist register by register, for the two
reasons above, which no change of this commit touches. The layout was not
rebuilt from the commit itself, and its timing, the gate-level bench runs and
the sign-off register comparison were not run on the new netlists. The 17
width warnings on the ``turn`` and ``request_row`` reads remain. The bound
assertions run only in the project's own simulator runs, not in the sign-off
bench.
