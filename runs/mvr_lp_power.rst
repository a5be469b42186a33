Low-power part: power closure
=============================

``mvr_lp`` must take at most 150 mW at the workload, where the current
release takes 165.58 mW (run ``whole-014ea15``). Each layout below was built
with the flow of ``mk/flow_lp.mk`` on ``mvr``'s outline, pins and floorplan,
and measured with the sign-off command's power check (``func`` mode, typical
corner, the activity of ``+test=workload`` on the routed netlist with its
extracted parasitics). Per-instance power was grouped by
``scripts/power_groups.py``. The layouts named ``lp-*`` were built in the
working tree, and the RTL was frozen at ``c58a514`` after the first full
pass, ``lp-eco``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Power
     - Setup, hold (sign-off)
   * - ``lp-first``
     - ``6095fbc``: the wrapper alone, no new gate, spare cells
     - 167.74 mW
     - not measured (flow: +0.419, +0.049 ns)
   * - ``lp-gated``
     - ``b585a9c``: 82 clock gates behind ``LOW_POWER``
     - 135.02 mW
     - -0.190, +0.027 ns
   * - ``lp-digits``
     - ``d794156``: the Booth digits clocked every cycle again
     - 136.88 mW
     - -0.065, +0.001 ns
   * - ``lp-eco``
     - ``d794156`` with the routed ECO's setup margin (``5311300``)
     - 136.86 mW
     - +0.253, +0.000 ns
   * - ``lp-groups``
     - ``93ee0cb``: each clock gate's flops in a row on the chains
     - not measured
     - not measured (hold buffers 3,330 against 3,898)
   * - ``lp-port``
     - ``86a654e``: the frozen RTL ``c58a514``, with the ECO's port buffers
     - 137.15 mW
     - +0.144, +0.048 ns

``lp-eco`` ran the whole sign-off command: 28 checks passed, and the RTL
reader and the record check failed (below). ``lp-port`` ran the sign-off
command's lock, design, parasitics, slack, clocks, electrical, power, IR
drop and goals checks and the project's own checks of the layout. The whole
command on the same layout then printed ``SIGNOFF PASS mvr_lp: 29 passed``
(run ``so-lp-port``). The whole run from a clean clone of ``86a654e`` passed
``mvr`` and ``mvr_residual`` and stopped when the disk filled during the
two-lane sign-off, before this level. The whole run from a clean clone of
``e424f44`` with an empty build folder (``whole-e424f44``) rebuilt this layout
byte for byte (DEF 4cfb0834..., GDS e1db2ff5...) and printed ``SIGNOFF PASS
mvr_lp: 28 passed`` with the same figures; the lock check is not applicable
in the clone (``runs/release.rst``).

Where the power goes
--------------------

Per-instance power at the workload, by cell class (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - ``whole-014ea15`` (``mvr``)
     - ``lp-first``
     - ``lp-gated``
     - ``lp-port``
   * - flops
     - 69.96
     - 70.17
     - 49.63
     - 50.84
   * - clock gates
     - 0.29
     - 0.28
     - 0.72
     - 0.68
   * - SRAMs
     - 26.76
     - 26.76
     - 26.08
     - 26.08
   * - spare cells
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - clock buffers, leaf
     - 16.26
     - 18.54
     - 10.76
     - 13.08
   * - clock buffers, other levels
     - 8.85
     - 8.02
     - 8.07
     - 6.06
   * - clock buffers, SRAM branch
     - 0.38
     - 0.41
     - 0.22
     - 0.30
   * - repair buffers, timing
     - 10.03
     - 10.77
     - 9.43
     - 8.89
   * - repair buffers, slew, load and fanout
     - 4.84
     - 4.97
     - 3.98
     - 4.24
   * - port buffers
     - 2.50
     - 2.60
     - 2.70
     - 2.67
   * - hold buffers
     - 0.31
     - 0.20
     - 0.25
     - 0.14
   * - other logic
     - 25.39
     - 25.02
     - 23.15
     - 24.18
   * - total
     - 165.58
     - 167.74
     - 135.02
     - 137.15

Flops by register group (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - ``whole-014ea15``
     - ``lp-first``
     - ``lp-gated``
     - ``lp-port``
   * - lane datapath: levels, slopes, differences, current, start vectors, tags
     - 2,068
     - 11.84
     - 11.85
     - 5.46
     - 5.44
   * - lane datapath: tree and Booth digits, step, outputs
     - 1,736
     - 13.77
     - 13.76
     - 11.76
     - 12.75
   * - window: read captures, first and second read, selected data
     - 1,940
     - 12.57
     - 12.61
     - 8.24
     - 8.32
   * - ingest and line store
     - 1,059
     - 5.42
     - 5.44
     - 4.60
     - 4.84
   * - pass-through
     - 536
     - 6.66
     - 6.83
     - 6.70
     - 6.59
   * - lane control
     - 6,176
     - 16.31
     - 16.31
     - 11.58
     - 11.63
   * - packer
     - 2,330
     - 3.38
     - 3.36
     - 1.27
     - 1.27
   * - total
     - 15,847
     - 69.96
     - 70.17
     - 49.63
     - 50.84

``lp-first`` takes 2.2 mW more than the release. Its tree has 2,401 leaf
buffers for the same flops, and they take 18.54 mW against 16.26 mW, while
the spare gates take no power. The 15,845 flops took 70.17 mW, 8,608 of them
clocked every cycle at 6.2 uW each.

Measures
--------

Clock gates on the register groups
   The lane datapath's stages, the window's captures and read words, the
   records, each lane row's state, the line store's requests and read
   registers got gates with enables from the valid bits and phases that
   qualify their readers (Specification, section Clock gates). Power fell
   from 167.74 to 135.02 mW in ``lp-gated``: the flops by 20.5 mW, the leaf
   buffers by 7.8 mW (those behind a gate switch only when it opens), the
   repair buffers by 2.3 mW and the datapath logic by 1.4 mW, for 0.4 mW in
   the 82 new gates. The packer's flops fell by 2.1 mW, with no gate of
   their own, since the record registers that feed them no longer change
   between records. The measure was kept.

Booth digits clocked every cycle
   In ``lp-gated`` setup failed by 0.190 ns from the Booth digits to the
   tree's partial sums, four endpoints in lane 0. The digits' gate put their
   clock 2.39 ns after the source against 2.06 ns at the partial sums'
   gated capture clock::

      u_mvr.u_lane_0.u_datapath.g_gates.u_digit_gate.u_cell/GCLK   1.845 ns
      u_mvr.u_lane_0.u_datapath.digits[13]$_DFF_P_/CLK               2.393 ns
      u_mvr.u_lane_0.u_datapath.u_dot.partial[82]$_DFF_P_/CLK        2.062 ns (next edge)
      slack                                                          -0.190 ns

   Without it the digits are clocked from the lane gate, earlier than the
   partial sums, and that path passed. It cost 1.9 mW (``lp-digits``,
   136.88 mW), so the measure was undone.

Setup margin in the routed ECO
   ``lp-digits`` then failed setup by 0.065 ns from the ingest's ``settle``
   counter to ``lane_retired[9]``, through an ``inv_1`` and a ``buf_2`` on
   long wires with 1.0 and 0.9 ns edges. The routed ECO reads its own
   extraction with the wire capacitance scaled by 1.25 and upsizes only on
   paths that fail there, and it read this one at +0.183 ns. For the
   low-power part it looks at every path within 0.3 ns of failing, over two
   rounds (``mk/flow_lp.mk``). It resized 64 cells against 21, and sign-off
   setup went to +0.253 ns (``lp-eco``), with no change in power.

Clock gates' flops in a row on the chains
   The chains were ordered by leaf buffer, so a chain crossed in and out of
   a gate's flops many times, and every hop from an ungated flop into a
   gated one, whose clock is later, needs hold margin. With
   ``MVR_SCAN_GATE_GROUPS`` each chain takes the leaves behind one gate in a
   row, the gates in the order of their leaves' mean place. 419 hops now
   cross between gate groups, and the hold buffers fell from 3,898 to 3,330
   on the same netlist (``lp-groups``). The measure was kept.

Registers of their own for the start vector and the row state
   Sign-off's RTL reader took the arrays ``start_x``, ``start_y`` and each
   row's state, written on several gated clocks, for memories and could not
   map them, so its rtl check could not run on ``lp-eco``. Each stage and
   each row's state is now a register of its own, joined to the arrays by
   assignments, and the line store's write data, whose gate read the write
   queue on a clock of its own, is clocked every cycle again. This is the
   frozen RTL, ``c58a514``.

Port buffer after repair
   On the frozen RTL's first layout timing repair moved ``rst_core_n``'s
   loads off its port buffer, and the port met the reset synchronizer's
   first flop directly. Sign-off's electrical check failed its port-buffer
   item. The routed ECO now puts a buffer back on any input port whose net
   reaches logic, which here is ``rst_core_n`` alone. The released layouts,
   which have no such port, rebuild byte for byte (``mvr`` DEF
   ``7287abf2``, ``mvr_2lane`` DEF ``5dc40389``).

The clock tree's cluster size and the repair buffers, the places named
next by the plan, were not changed, since the gates alone met the target.

Worst paths and figures of ``lp-port``
--------------------------------------

Sign-off on ``lp-port`` (``build/signoff/mvr_lp``)::

   setup  func  slow   +0.144 ns  u_packer.g_lane[0].u_queue.count[3] -> u_packer.south_data[48]
   hold   both  fast   +0.048 ns  scan_in[15] -> u_pass_through.eastbound[0][0]
   hold   both  fast   +0.051 ns  u_datapath.out_residual[0] -> record_data[16] (lane 3, gated capture)
   power  func  typ   137.15 mW   clock 20.11, sequential 50.84, combinational 40.11, SRAMs 26.08
   static IR drop     0.062% (0.742 mV)

The worst setup path is the packer's, which the low-power part does not
change. The worst hold into a gated register is the record's capture of the
residual, behind the record gate, at +0.051 ns. The project's own checks on
the same layout: hold buffers 2,558 (0.914% of cell area), starting
utilization 61.64% and final 64.76%, SRAM clock leads 0.354 to 0.445 ns at
the slow corner, ``clk_core`` insertion delay 1.916 to 2.569 ns (mean
2.361 ns) at the slow corner, 16 chains of 15,847 flops shifted in 2,228
cycles with no wrong bit, and every pin equal to ``mvr``'s (790 pins, 1,286
shapes, the same die).

The RTL is frozen at ``c58a514``. The lockstep bench passes every run on
it, and the locked bench's eight runs and the golden cases pass on
``mvr_lp`` at 127.53 Mvectors/s.

Layout
------

.. image:: mvr_lp_units.png
   :width: 560

The placed layout of ``so-lp-35eb90c`` by unit (``make unit-image-lp``), with
the colours of the README's picture. The routed layout is
``mvr_lp_routed.png``.

Layout of the lane-rate mend
----------------------------

The mended lane control (``cee6447``) adds about 1,500 cells, and the part
was laid out again at ``35eb90c`` with its residual registers beside their
source bits and its SRAM clock branches aimed 0.45 ns ahead
(``runs/lane_rate.rst``). The sign-off command printed ``SIGNOFF PASS
mvr_lp: 29 passed`` on it (run ``so-lp-35eb90c``): 140.74 mW at the
workload, where ``mvr`` takes 168.89 mW on the same RTL, setup +0.467 ns and
hold +0.029 ns. The power by group was not measured again on this layout,
so the tables above are those of ``lp-port``.

Open
----

Placed slack before repair is -0.768 ns over 23 endpoints on the layout of
``35eb90c``, all on the reset synchronizer's unbuffered net, against 5% of
the period (-0.385 ns), and stays in ``signoff/pending`` as
``placed_wns_lp``. It closes after the tree, repair and the routed ECO. The mutant survivors of the low-power bench, and
which of them only an argument covers, are listed in ``tb/README.rst``.
