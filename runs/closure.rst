Closure of the electrical class
===============================

The whole run of ``a9d317b`` failed ``electrical`` on nine pins: seven SCE
pins of ``u_lane_1.u_control`` at 2.541 ns of slew (limit 2.507) behind an
``sg13g2_buf_1`` of the ``scan_en`` repair chain, and two ``sg13g2_inv_1``
cells from timing repair at global routing at 322.3 and 303.9 fF (limit 300).
This record covers the three fixes, the layouts that judged them, the layout
of ``3933166`` and the closing layout of ``9865fd1``. Every layout was built
at eight threads. Each verdict in the table of layouts comes from ``signoff
run --only slack,electrical`` with its own ``--out`` folder, named in the
table. The closing layout was judged by the whole runs.

A layout rebuilt from ``dd867dc`` (the flow of ``a9d317b`` with the thread
count pinned) gave the same nine pins to the last digit (run ``el-base``), so
the miss is a property of that commit and not of the build.

Causes
------

``scan_en``. The flow's constraints hold ``scan_en`` at 0 by case analysis,
and the timer then reports neither slew nor load on the constant net. On the
routed database of ``dd867dc`` with the flow's own parasitics:

::

   with set_case_analysis 0 scan_en      max capacitance: no violator
   with the case analysis removed        rebuffer19876/X   0.30   0.35  -0.05 (VIOLATED)

So neither repair nor the flow's checks could see the net. Its buffers came
from the placer's timing-driven repair: at the floorplan ``scan_en`` drives
15,852 pins, after global placement only three, through a chain of repair
buffers and inverters.

The two inverters. Timing repair after global routing was the last repair in
the flow, and it buffers to the kit's limits without the flow's margins.
Sign-off's extraction at the slow corner reads more than the flow's own
(``C_UNIT 1.12 PF`` in its SPEF, with the kit's extraction rules):

.. list-table:: Wire capacitance, sign-off slow SPEF against the flow's final SPEF (layout of ``dd867dc``)
   :header-rows: 1

   * - Nets
     - Count
     - Median ratio
     - 90th percentile
     - Largest
   * - over 20 fF
     - 18,970
     - 1.120
     - 1.162
     - 1.201
   * - over 50 fF
     - 7,422
     - 1.128
     - 1.166
     - 1.199
   * - over 200 fF
     - 901
     - 1.127
     - 1.158
     - 1.186

The three failing nets read 309.0, 275.1 and 254.8 fF of wire in the flow
and 355.4, 313.6 and 291.9 fF at sign-off (``net19876``, ``net15307``,
``net15326``).

Fixes
-----

1. ``scan_en`` buffer tree (``flow/scan_enable_tree.tcl``). The network is
   held ``dont_touch`` through global placement, then the synthesis buffers
   on it are removed and a tree is built over the placed loads by median
   splits: fanout at most 8, at most 600 um of estimated wire a net,
   ``sg13g2_buf_2`` up to 90 fF and ``sg13g2_buf_4`` above, repeaters on long
   edges, all ``dont_touch``. On ``a411022``: 15,935 loads, 17 synthesis
   buffers removed, 12 levels, 3,366 buffers.
2. Margins after timing repair (``flow/global_routed.tcl``). Slew and
   capacitance are repaired again with the flow's margins (40% of the slew
   limit, half the capacitance limit) once timing repair at global routing
   is done. On the closing layout that found 68 slew, 354 fanout and 988
   capacitance items (960 of them SRAM outputs, whose view gives a limit of
   zero) and resized 66 cells and added 36 buffers.
3. ECO stage (``flow/eco.tcl``, run by ``make final``). The routed block is
   extracted with the kit's rules at 1.25 times the wire capacitance, drivers
   over a limit are upsized or buffered, cells with output edges over 0.5 ns
   on paths that miss setup are upsized, and the touched nets are routed
   again. The closing layout's report:

::

   capacitance scale 1.25
   round 0: setup -0.781 ns, hold 0.057 ns, 4 pins over a limit outside the memories
     resized load_slew36732 sg13g2_buf_2 -> sg13g2_buf_4
     resized rebuffer19851 sg13g2_inv_2 -> sg13g2_inv_4 on a path at -0.781 ns
     resized _1312_ sg13g2_nand2_1 -> sg13g2_nand2_2 on a path at -0.781 ns
     ...
   round 1: setup -0.209 ns, hold 0.057 ns, 0 pins over a limit outside the memories
   after: setup -0.209 ns, hold 0.057 ns, 0 pins over a limit outside the memories, 9 endpoints miss setup

The ECO's slacks are pessimistic by design (1.25 against sign-off's 1.12).
A second round of setup upsizing was tried on the layout of ``72fcf0b`` and
left the ECO's worst setup at -0.658 ns, and undoing it at -1.050 ns, against
-0.209 ns after one round, because each incremental route of the packer's
south nets comes out differently. The stage keeps one round and undoes a
round that lowers the worst slack.

The SRAM clock lead moved with the new placement: lane 2's three SRAMs came
out 0.277 to 0.290 ns ahead of the registers, against the aim of 0.40 within
0.10, on a 521 um trunk whose routed delay was 0.115 ns over its estimate.
Each tile now aims earlier by 0.14 ps per um of trunk (``72fcf0b``).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Electrical
     - Setup, slow
     - Hold, fast
     - SRAM lead
   * - ``el-base``
     - ``dd867dc``
     - fail, 9 pins
     - +0.258 ns
     - +0.029 ns
     - 0.32 to 0.40 ns
   * - ``el-tree``
     - ``9508744``, fixes 1 and 2
     - pass, 287.3 fF, 2.219 ns
     - +0.074 ns
     - not read
     - not read
   * - ``el-eco``
     - ``5b72d77`` with the RTL of ``a411022``, fix 3 without setup sizing
     - pass, 266.8 fF
     - +0.279 ns
     - +0.009 ns
     - 0.277 to 0.408 ns (fail)
   * - ``el-lead``
     - trunk aim 0.2 ps per um
     - pass, 270.8 fF
     - +0.294 ns
     - +0.022 ns
     - 0.349 to 0.500 ns (one pin fails)
   * - ``el-lead2``
     - ``72fcf0b``, 0.14 ps per um
     - pass, 269.9 fF
     - -0.537 ns (fail, 3 endpoints)
     - +0.026 ns
     - 0.350 to 0.466 ns
   * - ``el-eco2``
     - ``3933166``, setup sizing in the ECO
     - pass, 269.9 fF
     - +0.166 ns
     - +0.026 ns
     - 0.352 to 0.466 ns

The setup miss of ``el-lead2`` lay in the ingest: ``u_ingest.frame_width[8]``
to ``u_ingest.ref_pending[2]`` through two ``sg13g2_inv_2`` repair inverters
driving 328 and 365 fF and an ``sg13g2_nand2_1`` driving 172 fF, with edges of
1.25 to 1.6 ns. The ECO's setup sizing upsized exactly those cells.

One layout per commit
---------------------

``make final``, ``make signoff`` and CI build the layout at eight threads
(``FLOW_CORES`` is fixed in ``mk/flow.mk``), and the final stream file's
dates are set to a fixed value. The closing layout was built twice from
``3933166``, once in the working checkout and once by ``make signoff`` in a
clean clone, and every file of ``build/flow/final`` came out byte-identical.
A third build, by ``.ci/run`` in another clean clone of ``6e0087c`` (no input
of the layout changed since ``3933166``), gave the same DEF and GDS again:

::

   2bf916f45dcc0e9ef114ec7ff3687a53095a8aaa46a8b521ac746d53516a2d99  mvr.def
   f2422e20061f5238f0b4508d45669fc35a388f1f508978ba14008ca382b956b4  mvr.gds
   a9ba488741ba8b9d14d951bf01310cc8ec0d150be50e353f2d51b0c7b0e08f88  mvr.odb
   d692f39bee07e6b9f1dcf10267a49a6dbf33a1eb9bd06c7761612347912b9d34  mvr.v
   409614d337220cd1bd5d302df2ff91bf9ec5eea161776eceea8c02bf6c24fd4e  mvr.sdc
   49c92b016e1d0b577bfea385894e998e776c2c5a5583d0fb27fbd37c04560fe8  chains.txt

Clock skew and hold
-------------------

On the closing layout ``clk_core`` reaches its 15,324 registers at 1.570 to
2.193 ns at the slow corner (skew 0.624 ns) and 0.679 to 0.928 ns at the fast
corner (0.249 ns), across gated and free branches. ``clk_fabric`` has 0.012
and 0.005 ns. The hold margin is set by the SRAMs, not by that skew: the
worst hold path at the fast corner ends on an SRAM data input
(``u_lane_1.u_window.data[21]`` to ``g_sram[2]`` ``A_DIN[21]``, +0.026 ns),
whose hold requirement in the SRAM's fast view is 0.29 to 0.64 ns. Of the
3,245 hold buffers (1.153% of cell area), the largest group stands before
SRAM inputs. The scan hops, read by ``make scan-hop-skew``, show that skew
between the two flops of a hop does not set the count either:

::

   capture - launch (ns)   hops   with hold buffers   hold buffers
    -0.10 to -0.05        26                  11             14
    -0.05 to  0.00      7756                 182            441
     0.00 to  0.05      7840                 211            373
     0.05 to  0.10        23                  15             24

814 of the 852 hold buffers on scan hops sit on hops within 0.05 ns of zero
skew, so the branches were not balanced further and the skew stands.

Closing layout of 9865fd1
-------------------------

The RTL of ``9865fd1`` differs from that of ``3933166`` only in how the lane
control declares its row flags (``runs/rtl_names.rst``), but synthesis and
the layout came out anew: 107,260 cells, and an ECO whose first round found
four capacitance misses and one setup path at -0.525 ns, with 1.25 times the
kit's extraction, and left +0.045 ns after one round. Sign-off then read
setup +0.314 ns, hold +0.019 ns, worst capacitance 268.8 fF and 2,801 hold
buffers (0.999% of cell area), against +0.166 ns, +0.026 ns, 269.9 fF and
3,245 buffers on ``3933166``. The worst paths of both modes at every corner
are listed in ``runs/signoff_closing.rst``.

At the slow corner ``clk_core`` reaches its 15,324 registers at 1.792 to
2.377 ns (skew 0.585 ns), and at the fast corner at 0.755 to 1.013 ns
(0.258 ns), by the flow's clock report on the final extraction.
``clk_fabric`` spreads over 0.043 and 0.016 ns. As before, the hold margin is
set by an SRAM data input (``g_lane_3.u_lane_3.u_window.data[56]`` to
``g_sram[1]`` ``A_DIN[56]``, +0.019 ns at the fast corner), and skew between
the two flops of a scan hop does not set the hold-buffer count
(``make scan-hop-skew``):

::

   capture - launch (ns)   hops   with hold buffers   hold buffers
    -0.10 to -0.05         9                   0              0
    -0.05 to  0.00      7862                  81            123
     0.00 to  0.05      7751                 252            502
     0.05 to  0.10        11                   6             24

625 of the 649 hold buffers on scan hops sit on hops within 0.05 ns of zero
skew, so the gated and free branches were again left as the tree builder
balanced them.

The closing layout was built twice from clean clones, once by ``make final``
and ``make signoff`` in the clone of ``9865fd1``, whose last ``make signoff``
ran the ECO stage again, and once by ``.ci/run`` in a clone of ``582dea4``.
Every file of ``build/flow/final`` and the synthesized netlist came out
byte-identical:

::

   7287abf2dd72e6833966e334ef2b7aa31379bf54e5af33f1c92a441c75271efa  mvr.def
   c52e1188f05b9016d6eb500be33d45c9f52c18d35d3d29535f7bd1f06f819bd7  mvr.gds
   6e8096bf55213092f252131ec4ffc59fc7e73caad197637d66432d9d677536c0  mvr.odb
   d74808ce59826f62165341e3e7565c195d06ae805b833bd2e1f2e9b6d6fe708a  mvr.v
   11e11852372b614cb7b96c59298ed656db10252aa9e8c96bd12ad7c9b68c9e53  mvr.sdc
   f196aaad85d427f912a92ed32a1f7bc8e2247603ef0d822a41880da5d0cf1c24  chains.txt

Not checked
-----------

The ECO's own figures use a scaled copy of the kit's extraction at the slow
corner only. Hold after the ECO is judged by sign-off and, since
``78d15be``, by ``make flow-route-checks`` on the flow's final extraction. The trunk
correction rests on two measurements of one tile and is not a model of the
router.
