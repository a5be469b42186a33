Residual ECO
============

The residual of each record becomes the whole sum of absolute differences
divided by four and rounded down, bits 17:2 of the 18-bit sum, in place of
the sum limited to 65,535. The change is made as a metal-only ECO on the
released database of ``9865fd1`` (release 1.1). The released RTL, scripts and
layout stay as they are, and a clean build still gives the checksums of
``runs/closure.rst``. The RTL, model, bench, test cases and specification
changes are the patches in ``eco/``, which ``make eco-source`` applies to a
copy in ``build/eco/src``. That copy is synthesized (``make eco-synth``, 107,191
cells) as the reference of the sign-off equivalence check, and its RTL is
what the sign-off RTL check reads.

Change
------

In the released netlist every residual register (``out_residual``, 16 bits
in each of the four lanes) takes ``sum[15:0]`` of its lane's dot-product tree
through the limit logic, an OR with ``sum[17] | sum[16]`` built from
``or2``, ``nand2`` and ``nand2b`` cells. ``sum`` is itself a register, so
bits 17:2 exist as nets. ``flow/eco_residual.tcl`` finds each residual
register by name, then the register ``sum[K+2]`` of the same lane, and
follows that register's output through the buffers and inverter pairs that
timing repair built towards the step logic. Of the nets that carry the bit
unchanged, it takes the one with a pin nearest to the residual register's
input whose driver stays within the library's fanout limit of 8 with one more
load. Every residual register then has a copy of its new source within
268 um (90.6 um on average), although the ``sum`` registers themselves stand
up to 2.1 mm away. Only one register takes a ``sum`` register's own output.

.. list-table::
   :header-rows: 1

   * - Register
     - Old input (limit gate)
     - New input
     - Source register
     - Distance
   * - ``u_lane_0.u_datapath.out_residual[0]``
     - ``u_lane_0.u_datapath._00158_``
     - ``u_lane_0.u_datapath._00011_``
     - ``u_lane_0.u_datapath.u_dot.sum[2]``
     - 4.3 um
   * - ``g_lane_2.u_lane_2.u_datapath.out_residual[0]``
     - ``g_lane_2.u_lane_2.u_datapath._00165_``
     - ``net42240``
     - ``g_lane_2.u_lane_2.u_datapath.u_dot.sum[2]``
     - 60.8 um
   * - ``g_lane_2.u_lane_2.u_datapath.out_residual[11]``
     - ``g_lane_2.u_lane_2.u_datapath._00176_``
     - ``net23104``
     - ``g_lane_2.u_lane_2.u_datapath.u_dot.sum[13]``
     - 27.2 um

The stage's report (``eco_residual.rpt`` in the flow's reports of the
``base_residual`` variant) lists all 64. Each old input net fed its register
alone, which the stage checks before it edits anything.

The 64 limit gates stay placed with their inputs as they are and no load.
Tying their inputs through the tie nets would leave them with constant
outputs, which the sign-off structure check fails, whereas an unloaded output
is accepted (``structure`` passes). Each old connection is not thrown away.
Its wire is cut at the limit gate's output (the via on the output pin and the
Metal2 pieces that end there) and handed to the new net, so that the router
only has to bridge the new net's wire to it. Taking the old wires off whole
was tried first. That changed every layer the old wires ran on, up to Metal5,
and cutting them only at the register's input left wire ends that the router
either removed or left as dead ends (206 of them) with Metal2 minimum-area
faults.

Layers
------

The new branches were routed incrementally, the 64 new nets alone, at eight
threads in about 3 s, with no router violation. The frozen check of sign-off
counts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - nets rerouted
     - 128 (64 old inputs lose their wire, 64 sum-bit copies gain it)
   * - layers changed
     - Metal1 (via landings), Via1, Metal2, Via2, Metal3, Via3, Metal4,
       and Via4 and Metal5 at two nets
   * - layers held
     - TopVia1, TopMetal1, TopVia2, TopMetal2, and every base layer

Metal1 changes only by the landings of the 64 vias taken off the limit
gates' outputs and those put on the residual registers' inputs. The bridges
run mostly on Metal2 and Metal3, and vertical runs of 10 to 100 um go to
Metal4, since Metal2 is the crowded vertical layer over the lane's logic.
Two bridges (``net23610`` and ``net37670``) use Metal5. Restricting the new
nets to Metal2 and Metal3 was tried with the router's per-net layer range. It
rerouted the whole of each of the 64 nets inside that range and so changed
more Metal4 and Metal5 shapes than it saved, and lowering the global router's
capacity above Metal3 changed nothing. The set above is therefore the
smallest that was reached. The frozen configuration holds the layers above
Metal5 and names the changed ones in its reason.

Slack
-----

The worst slack of every mode and corner is that of the released layout,
because none of the worst paths passes through the residual registers. The
new paths are a copy net and a wire, with the old path's limit gate gone from
them.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, released
     - Setup, ECO
     - Hold, released
     - Hold, ECO
   * - func, slow
     - +0.314
     - +0.314
     - +0.160
     - +0.160
   * - func, typical
     - +1.226
     - +1.226
     - +0.076
     - +0.076
   * - func, fast
     - +1.559
     - +1.559
     - +0.019
     - +0.019
   * - shift, slow
     - +27.326
     - +27.326
     - +0.160
     - +0.160
   * - shift, typical
     - +27.896
     - +27.896
     - +0.076
     - +0.076
   * - shift, fast
     - +28.212
     - +28.219
     - +0.019
     - +0.019

Slacks are in ns, from the sign-off of both layouts in ``whole-0445953``
(section Sign-off). Worst capacitance
stays at 268.8 fF of 300 and fanout at 8 of 8. Static drop moves from 0.0767%
to 0.0770% on ``VDD`` and from 0.0723% to 0.0721% on ``VSS``, and power on
the workload from 165.6 to 165.5 mW. Wire grows by 1,969 um (0.02%) and vias
by 5.

Slack of the new connections
----------------------------

The sign-off slack check reports only the worst paths, so the 64 residual
register inputs were timed on their own with ``make residual-slack``. The
target runs ``scripts/residual_slack.tcl`` once for each layout, mode and
corner, with the layout's DEF, the restricted cell libraries, the SRAM view
that sign-off pairs with the corner, the mode's constraints, 5% OCV and the
recovery, removal and clock gating checks enabled. The parasitics are the
sign-off extraction of run ``whole-0445953``, from its ``mvr`` level for the
released layout and from its ``mvr_residual`` level for the ECO layout. The
target was pointed at the build folder that run kept (``BUILD`` below)::

   make residual-slack KIT_DIR=BUILD/kit \
       RESIDUAL_SLACK_ECO=BUILD/eco/final RESIDUAL_SLACK_RELEASED=BUILD/flow/final \
       RESIDUAL_SLACK_ECO_PARASITICS=BUILD/signoff/mvr_residual/parasitics \
       RESIDUAL_SLACK_RELEASED_PARASITICS=BUILD/signoff/mvr/parasitics

Without the variables it reads the build's own layouts and sign-off output.
The 12 sessions took 9 min 44 s at two threads, about 1.7 GB each. The
script fails unless it finds exactly 64 inputs (``D`` of every
``u_datapath.out_residual[*]``), each with a constrained setup and hold path.
It was seen to fail on the ECO DEF with the registers renamed (found 0 of
64), on a constraint file without clocks (128 checks unconstrained) and on a
missing SPEF.

Every session gave the same overall worst setup and hold slack as sign-off
reported for that level, mode and corner, to the 0.1 ps printed (for example
+0.3140 against +0.314022 ns setup at func, slow, and +0.0192 against
+0.019201 ns hold at func, fast). Each of the 1,536 endpoint slacks (64
inputs, setup and hold, 12 sessions) also matches the slack that sign-off's
timing check recorded for that endpoint within 0.05 ps, with the same
startpoint. That comparison was made once by hand and is not kept as a
script.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, released
     - Setup, ECO
     - Hold, released
     - Hold, ECO
   * - func, slow
     - +4.035
     - +5.022
     - +0.978
     - +0.649
   * - func, typical
     - +5.355
     - +5.901
     - +0.568
     - +0.380
   * - func, fast
     - +6.089
     - +6.405
     - +0.347
     - +0.225
   * - shift, slow
     - +35.374
     - +36.361
     - +0.978
     - +0.649
   * - shift, typical
     - +36.694
     - +37.240
     - +0.568
     - +0.380
   * - shift, fast
     - +37.428
     - +37.744
     - +0.347
     - +0.225

Slacks are in ns, the worst over the 64 inputs. Shift mode differs only by
its 40 ns period and 1.2 ns setup uncertainty, since the data inputs see the
same paths.

.. list-table::
   :header-rows: 1

   * - Check (func, ECO)
     - Register
     - Startpoint
     - Slack
   * - setup, slow
     - ``u_lane_0.u_datapath.out_residual[11]``
     - ``u_lane_0.u_datapath.u_dot.sum[13]``
     - +5.022
   * - setup, slow
     - ``g_lane_2.u_lane_2.u_datapath.out_residual[7]``
     - ``g_lane_2.u_lane_2.u_datapath.u_dot.sum[9]``
     - +5.042
   * - setup, slow
     - ``u_lane_1.u_datapath.out_residual[13]``
     - ``u_lane_1.u_datapath.u_dot.sum[15]``
     - +5.054
   * - setup, slow
     - ``u_lane_1.u_datapath.out_residual[15]``
     - ``u_lane_1.u_datapath.u_dot.sum[17]``
     - +5.145
   * - setup, slow
     - ``u_lane_0.u_datapath.out_residual[5]``
     - ``u_lane_0.u_datapath.u_dot.sum[7]``
     - +5.154
   * - hold, fast
     - ``u_lane_0.u_datapath.out_residual[0]``
     - ``u_lane_0.u_datapath.u_dot.sum[2]``
     - +0.225
   * - hold, fast
     - ``g_lane_3.u_lane_3.u_datapath.out_residual[1]``
     - ``g_lane_3.u_lane_3.u_datapath.u_dot.sum[3]``
     - +0.316
   * - hold, fast
     - ``g_lane_2.u_lane_2.u_datapath.out_residual[1]``
     - ``g_lane_2.u_lane_2.u_datapath.u_dot.sum[3]``
     - +0.320
   * - hold, fast
     - ``g_lane_3.u_lane_3.u_datapath.out_residual[2]``
     - ``g_lane_3.u_lane_3.u_datapath.u_dot.sum[4]``
     - +0.328
   * - hold, fast
     - ``g_lane_3.u_lane_3.u_datapath.out_residual[7]``
     - ``g_lane_3.u_lane_3.u_datapath.u_dot.sum[9]``
     - +0.332

Setup is set by the buffers that timing repair put on each sum bit's way to
the step logic, which the new branch leaves from. On the worst input three of
them take 1.58 ns of the 1.95 ns from the clock pin of ``sum[13]``, and the
bridge adds 3 ps::

   0.369    2.816 ^ u_lane_0.u_datapath.u_dot.sum[13]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.325    3.142 ^ load_slew37675/X (sg13g2_buf_4)
   0.698    3.840 ^ load_slew42662/X (sg13g2_buf_2)
   0.554    4.394 ^ rebuffer24166/X (sg13g2_buf_1)
   0.003    4.397 ^ u_lane_0.u_datapath.out_residual[11]$_DFF_P_/D (sg13g2_sdfrbpq_1)

Every corner gains 0.3 to 1.0 ns of setup, because the released worst paths
ran from ``sum[17]`` through the limit gates. Hold is set by the one register
that takes a ``sum`` register's own output (lane 0, bit 0, 4.3 um from
``sum[2]``), with no cell between the two flops. Its +0.225 ns at the fast
corner is 0.123 ns below the released worst of these inputs and still
0.205 ns above the block's worst hold (+0.019 ns).

The scan inputs of these registers and the paths from their outputs were
not listed, since the ECO leaves them as they were.

Tests
-----

The patched copy's bench keeps its eight runs. ``golden_large_errors`` is a
new golden case of the ``+test=golden`` run, 1920 x 4 pixels of noise of
+/-255 grey levels on the moved texture, in which 992 of 7,680 records have
a sum above 65,535. With the patched RTL all eight runs pass, and the
workload run measures 127.53 Mvectors/s as before. The patched model's 126
tests pass, and the lane datapath bench passes 42,281 checks on the patched
RTL and vectors, 5,129 of them with a sum above 65,535.

With the released RTL and the patched bench and cases, the bench fails in
all eight runs, since every residual moves. The golden run stops at its
first frame::

   ERROR 10549.578 ns golden: frame 0 stripe 0 row 0 column 0: got first 1
   0680000004400000 (0,0 r1088) (0,0 r1664), expected first 1
   01a0000001100000 (0,0 r272) (0,0 r416)

To see the new case catch a limit on its own, an RTL that takes the quarter
but keeps the old limit (``16'h3fff`` when ``sum[17:16]`` is not zero) was run
once by hand. The golden run failed on the one such record of
``golden_limits`` and then in the new case (``frame 3 ... got (16,-2 r16383),
expected (16,-2 r17504)``). That RTL is not kept. No golden case reaches a
sum of 2^17, so bit 17 is exercised only by the datapath bench's vectors and
extreme inputs (largest residual 36,720).

Own checks of the ECO layout
----------------------------

``make residual-checks`` ran on the ECO layout in ``whole-0445953``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan, placement and route checks, both corners
     - pass, 0 unrouted nets, 0 router violations, legal placement,
       supplies connected, setup +0.392 ns, hold +0.012 ns (flow extraction)
   * - utilization, hold buffers, clock report
     - as released, hold buffers 0.999%, SRAM clock lead 0.372 to 0.465 ns
   * - off-list cells in netlist, DEF and GDS
     - none
   * - patched RTL = patched synthesis
     - equivalent, 22 s
   * - ECO netlist = patched synthesis, register by register
     - equivalent, 3 s
   * - ECO netlist = released netlist but for the 64 residual next states
     - equivalent, 2 s (``make equiv-eco``)
   * - scan shift, 16 chains, 15,845 flops
     - no wrong or unknown bit
   * - four-state reset check, on the patched RTL
     - pass

The ``equiv-eco`` proof moves nothing but the residual registers' inputs. It
says nothing about which sum bit each register now takes. That is proved by
sign-off's ``equiv`` against the patched synthesis and by its ``rtl`` check
against the patched RTL. The four-state reset check runs on the patched RTL,
not on the ECO netlist, and gate-level simulation of the ECO netlist is
sign-off's ``gatesim`` (every bench run from four starts).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of ``0445953``
with an empty build folder (run ``whole-0445953``). It rebuilt the released
layout, whose database, DEF, GDS, netlist, SDC and chain list came out with
the checksums of ``runs/closure.rst``, ran its own checks and the sign-off
command on ``signoff/mvr.toml``, then built the patched copy, its synthesis and
the ECO layout, ran the ECO's own checks and the sign-off command on
``signoff/mvr_residual.toml``. The ECO layout was byte-identical to the one
built in the working tree before it::

   4b68c7a85c42bbd81ae0fedac836e4539883be428dcc9c54946a9ce8ae00541a  mvr.def
   b1fbfc41aedd4529395795a3f1d8283b737e2205f1aa7adab13090f530ff0096  mvr.gds
   20b6bba5fdfca521e25b2599814daeff6382fe5ae729e5c24b2ce71d7db51bb8  mvr.odb
   74f325d8bfe81b45eef5abd3dd76ce8725ac2c61de41a603d49af7f7e0a2e575  mvr.v

::

   SIGNOFF PASS mvr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       10 of 10 items passed, 681 s
   PASS  rtl          7 of 7 items passed, 1550 s
           note: not a full proof: 465 of 52288 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1886 s
   PASS  lvs          10 of 10 items passed, 1941 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS mvr_residual: 30 passed; not applicable: rebuilt, levels, faults, record

The whole run took 99 minutes, of which the sign-off command took 29 minutes
for ``mvr`` and 32 for ``mvr_residual``. CI ran beside it for its first 30
minutes. The mutant check drew the same two survivors as on the released RTL,
``stripe_width`` of a lane never reset and ``start_ready`` of lane 3 stuck at
1, which change no output (the testbench's README gives the reasons), and
caught 29 of 30 and 19 of 20. Coverage is 100% of lines and 99.3% of
branches.

A release run of ``mvr`` started beside the ECO's sign-off was killed by the
machine's memory limit after 20 minutes, with every check it had judged
passing. The release runs were then made one after the other on the same
build (``runs/release.rst``).

Not checked
-----------

The frozen check compares the layouts and the rerouted nets, not the timing
of each new connection, which the section above reports from the sign-off
extraction. The bench does not reach a sum of 2^17 in any golden case. The stage's choice of the
nearest copy is by pin distance, not by routed length.

On the layout of the lane-rate mend
-----------------------------------

On the first layout of the mended RTL (``cee6447``) the stage found no copy of
lane 3's ``sum[15]`` and ``sum[16]`` within 1.75 mm of residual bits 13 and
14, which global placement had put beside the packer, and the route check
read setup at -1.017 ns. The released flow now places each residual register
that lies more than 250 um from every pin of its new source bit beside the
nearest one (``flow/residual_place.tcl``, ``runs/lane_rate.rst``). On the
layout of ``35eb90c`` the longest new wire is 233 um, no cell is added,
removed, moved or resized, and the sign-off command printed ``SIGNOFF PASS
mvr_residual: 30 passed`` (run ``so-res-35eb90c``) with setup +0.335 ns and
hold +0.011 ns, those of the released layout.
