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
     - +27.330
     - +27.330
     - +0.160
     - +0.160
   * - shift, fast
     - +28.231
     - +28.224
     - +0.019
     - +0.019

Slacks are in ns, from ``whole-1732fff`` for the released layout and from
``whole-0445953`` for the ECO layout (section Sign-off). Worst capacitance
stays at 268.8 fF of 300 and fanout at 8 of 8. Static drop moves from 0.0767%
to 0.0770% on ``VDD`` and from 0.0723% to 0.0721% on ``VSS``, and power on
the workload from 165.6 to 165.5 mW. Wire grows by 1,969 um (0.02%) and vias
by 5.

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
of each new connection. Those paths are judged only by the slack check, whose
worst paths lie elsewhere, so their own margin is not reported. The bench
does not reach a sum of 2^17 in any golden case. The stage's choice of the
nearest copy is by pin distance, not by routed length.
