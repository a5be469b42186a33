Lockstep of the low-power part
==============================

The lockstep bench (``tb/lockstep.rst``) ran on the patched copy of RTL
commit ``b585a9c``, which holds the first clock gates of the low-power part:
the lane datapath's stages by their valid bits, the window's captures and
read words by the issued slot's phase, the lane records, the line store's
registers and each lane row's state. Every run passed, so ``mvr_lp`` showed
the release's ready, valid and records in every cycle, and the pass-through's
outputs on every ``clk_fabric`` edge. The ten locked runs other than the
passes also passed on ``1dc603c``.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_core`` edges
     - ``clk_fabric`` edges
     - Cycles with south data compared
     - Time (s)
   * - ``workload``
     - 504,090
     - 775,491
     - 245,760
     - 50.6
   * - ``backpressure +seed=1``
     - 93,479
     - 143,807
     - 59,761
     - 9.8
   * - ``starve``
     - 73,619
     - 113,255
     - 6,144
     - 6.9
   * - ``edges``
     - 125,480
     - 193,038
     - 40,512
     - 14.9
   * - ``reconfig``
     - 130,793
     - 201,211
     - 19,216
     - 12.3
   * - ``reset``
     - 61,762
     - 95,014
     - 7,091
     - 6.6
   * - ``short``
     - 59,577
     - 91,652
     - 10,800
     - 7.6
   * - ``golden``
     - 117,040
     - 180,054
     - 29,400
     - 13.8
   * - ``widths``
     - 72,390
     - 111,364
     - 15,384
     - 7.5
   * - ``passes_reset``
     - 116,432
     - 179,118
     - 27,112
     - 9.8
   * - ``passes_drop``
     - 201,113
     - 309,391
     - 46,144
     - 15.6
   * - ``pass_idle``
     - 2,601
     - 4,001
     - 0
     - 0.4

The twelve runs took 156 s of simulation one after the other, about 2 min
40 s with compilation. In ``passes_reset`` the locked bench reported its six
two-lane messages (the copy started after the reset in pass 0, the list of
frames started, and the beats of the split frame's four stripes, 1,920
against 960), as expected at four lanes.

Every fault and mutant failed, in 12 s for all eight:

.. list-table::
   :header-rows: 1

   * - Case
     - First mismatch
   * - faults on ``north_cur_ready``, ``south_valid``, ``south_data``,
       ``pass_e_data``, ``pass_w_credit``
     - the faulted port at the chosen edge
   * - ``lockstep_late_gate.patch``
     - ``workload``, ``south_data`` at ``clk_core`` edge 2,692: ``mvr``
       ``0665030407d00202``, ``mvr_lp`` ``xxxxxxxx07d0xxxx``
   * - ``lockstep_second_read_one_phase.patch``
     - ``workload``, ``south_data`` at ``clk_core`` edge 2,692: ``mvr``
       ``0665030407d00202``, ``mvr_lp`` all unknown
   * - ``lockstep_pass_hold.patch``
     - ``workload``, ``pass_e_tag`` at ``clk_fabric`` edge 3: ``mvr`` 55,
       ``mvr_lp`` unknown

Both gate mutants first show as unknown records, since their registers have
not been loaded yet when the first record leaves. With every register starting
at 0 (the simulator's option for a known start) they fail at the same edge on
known values: ``0710010207d00002`` for the late gate and ``0820020335200000``
for the one-phase gate, against ``0665030407d00202``.

The lockstep was not run in Verilator, and not on a netlist.

Survivors of the low-power part's mutant draw
---------------------------------------------

The run ``upward`` and the tree hold check were added for the survivors of
the sign-off draw on ``mvr_lp`` (Testbench, section Mutants). On the
patched copy of RTL commit ``d3dc15e`` all thirteen runs passed, with the
tree hold check clean in every lane of both designs.

.. list-table::
   :header-rows: 1

   * - Run or case
     - Result
     - Time (s)
   * - ``upward``
     - 55,165 ``clk_core`` edges, south data in 17,280 cycles
     - 8.2
   * - tree hold check, ``mvr_lp``, thirteen runs
     - 1,828,792 cycles of ``partial`` and 1,828,746 of ``sum`` checked
       with the gate closed, none failed
     - in the runs
   * - ``lockstep_group_table.patch``
     - ``upward`` stops at ``clk_core`` edge 21,357 on ``south_data``:
       ``mvr`` ``0770f6600df040a0``, ``mvr_lp`` ``10e0c0a006704060``.
       The other twelve runs pass with it
     - 5.7
   * - ``tree_hold_digits_zero.patch``, ``short``
     - bench and lockstep pass, and the tree hold check fails in every lane
       that has a stripe (19,200 of 27,363 closed cycles of lane 0's
       ``partial`` in the reference)
     - 16.4

The thirteen runs took 4 min 37 s together, on a machine that other jobs
loaded to about twice its cores, so the time is not comparable with the
2 min 40 s above. The survivors that change no output were each run as a
patch of ``mvr_lp`` alone through the thirteen runs, and every run passed
on each of them.
