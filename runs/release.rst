Release runs
============

Release 1.5
-----------

The whole run ``whole-1f376a2`` was made in a clean clone of ``1f376a2``,
the release commit, with an empty build folder on a machine with 15 cores
and 47 GB, with ``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty
folder> make signoff SIGNOFF_ARGS=--record``, alone, from 05:34 to 07:57
(2 h 23 min). It rebuilt all four levels from synthesis to GDS, the
residual ECO and the routed ECOs included, and every layout came out
byte-identical to the one that the working tree's sign-off runs judged
(``runs/lane_rate.rst``): ``mvr.def`` a536515f... and ``mvr.gds``
84267ee1..., the ECO's ``mvr.def`` dcbda89d... and ``mvr.gds``
6678cf55..., ``mvr_2lane.def`` 8ae85da1... and ``mvr_2lane.gds``
e3614d49..., ``mvr_lp.def`` 94618248... and ``mvr_lp.gds`` c2c23ccc...
(sha256). Every own check passed at every level (the run printed no
``FAIL`` line and make ended with status 0), and the sign-off command
printed::

   SIGNOFF PASS mvr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mvr_residual: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS mvr_2lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mvr_lp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone lies outside the project's working area, so the lock check is not
applicable there; ``signoff run --only lock`` in the working tree passed at
each level on the same commit. The record option rewrote the clone's
``runs/signoff.csv`` unchanged (the clone showed no change after the run),
so the committed table is the whole run's at all four levels. Its main
figures: setup +0.3345 ns and hold +0.0112 ns at ``mvr`` and
``mvr_residual``, +0.2167 and +0.0330 ns at ``mvr_2lane``, +0.4670 and
+0.0286 ns at ``mvr_lp``; power at the workload 168.89, 168.84, 90.85 and
140.74 mW; 128.31 Mvectors/s (64.15 at two lanes). Own checks at ``mvr``
in that run: hold buffers 2,741 cells, 0.968% of cell area; SRAM clock
leads 0.372 to 0.498 ns at the slow corner; 16,085 of 16,085 scan flops on
the chains.

Before that run, each level's sign-off command ran with ``--record`` in the
working tree on the same layouts and printed ``SIGNOFF PASS`` at all four
levels (``runs/lane_rate.rst``). The two-lane part's rows of
``runs/signoff.csv`` were lost from the working copy by a revert and written
again from that run's own report, in the command's number format; the whole
run wrote them again unchanged.

``signoff run --release`` then ran in the working tree on the same builds,
each with its own ``--out`` folder, after ``runs/signoff.csv`` was committed:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Note
   * - ``mvr_2lane``
     - ``SIGNOFF PASS mvr_2lane: 30 passed``
     - record included, beside the first ``mvr`` run below
   * - ``mvr``
     - none
     - killed by the machine's memory limit after 26 min, in DRC and LVS
       beside the low-power run's bench, with every check it had judged
       passing
   * - ``mvr_lp``
     - ``SIGNOFF PASS mvr_lp: 30 passed``
     - record included, alone after the kill
   * - ``mvr``
     - ``SIGNOFF PASS mvr: 30 passed``
     - record included, run again alone
   * - ``mvr_residual``
     - ``SIGNOFF PASS mvr_residual: 31 passed``
     - record and frozen included, alone

Every figure of the passing runs equals that of the level's sign-off run,
which the record check confirms within its 2%. The kit's extra DRC rules
and the density rules were not run, as the command leaves them out for a
release of over 10,000 cells, and the SRAMs are black boxes in DRC and LVS.

Release 1.4
-----------

The whole run ``whole-e424f44`` was made in a clean clone of ``e424f44``
with an empty build folder on a machine with 15 cores and 47 GB, with
``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp make signoff
SIGNOFF_ARGS=--record``, from 10:59 to 15:55 (4 h 57 min) (CI of ``dea687c`` ran
beside it for its first 53 minutes). It rebuilt all four layouts from
synthesis: ``mvr.def`` 7287abf2... and ``mvr.gds`` c52e1188... (release
1.3's), the ECO's ``mvr.def`` 4b68c7a8... (release 1.3's), ``mvr_2lane.def``
5dc40389... and ``mvr_2lane.gds`` 2dcaa271... (release 1.3's), and
``mvr_lp.def`` 4cfb0834... and ``mvr_lp.gds`` e1db2ff5..., equal to the
layout ``lp-port`` that ``so-lp-port`` signed off in the working tree. Every
own check passed at every level (no ``FAIL`` line in the run's output), and
the sign-off command printed::

   SIGNOFF PASS mvr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mvr_residual: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS mvr_2lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mvr_lp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The low-power level's main figures equal those of ``so-lp-port``: 137.15 mW
at the workload, 127.53 Mvectors/s, setup +0.14351 ns and hold +0.048174 ns.
Its 28 checks are ``so-lp-port``'s 29 less the lock check, which is not
applicable in a clone outside the project's working area. The record option
rewrote the clone's ``runs/signoff.csv`` unchanged (the clone showed no
change after the run), so the committed table is the whole run's at all four
levels. Own checks of the low-power level in that run: 16 chains with 15,847
flops shifted in 2,228 cycles with no wrong bit, both proofs equivalent, no
off-list cell in 128,863, 664,865 and 664,865 instances, every one of 790
pins and 1,286 shapes equal to ``mvr``'s, hold into the routed ECO +0.060 ns
(clk_core) and +0.053 ns (clk_fabric) in the flow's own fast-corner report.

A first release run of ``mvr`` on that build
(``signoff run signoff/mvr.toml --release --out build/signoff/release``)
was started once the two-lane sign-off had ended, beside the low-power
part's layout build, so that the whole run's low-power sign-off started
while the release run's DRC and LVS still ran. The machine's memory limit
then killed the release run after 48 minutes, with 25 of its checks passed
and DRC, LVS and record not finished; it gives no verdict and is not
counted. The whole run's low-power sign-off went on beside it.

The release run of ``mvr_lp`` on the same build (``signoff run
signoff/mvr_lp.toml --release --out build/signoff/release-lp``), started
alone once the whole run had ended, was stopped unfinished after 49
minutes with 25 checks passed and none failed (``lvs``, ``drc`` and
``record`` not finished). It gives no verdict. The release runs of the
other three levels were not made on this build; their layouts are
byte-identical to release 1.3's, whose release runs passed (below).

Release 1.3
-----------

The three levels were run with the release bars on the build of
``whole-014ea15``, in its clean clone of ``014ea15``, one after the other,
with the clone's ``runs/signoff.csv`` equal to the committed one (the record
option of the whole run rewrote it unchanged). The hand-off views of
``mvr_2lane`` and ``mvr`` were built beside the first of them. The clone lies
outside the project's working area, so the lock check is not applicable
there; ``signoff run --only lock`` in the working tree passed at each level.

::

   signoff run signoff/mvr.toml --release --out build/signoff/release

   PASS  rtl          7 of 7 items passed, 1192 s
   PASS  drc          3 of 3 items passed, 1364 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 1385 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mvr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

::

   signoff run signoff/mvr_residual.toml --release --out build/signoff/release-residual

   PASS  frozen       10 of 10 items passed, 585 s
   PASS  rtl          7 of 7 items passed, 1355 s
   PASS  drc          3 of 3 items passed, 1528 s
   PASS  lvs          10 of 10 items passed, 1556 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mvr_residual: 30 passed; not applicable: lock, rebuilt, levels, faults

::

   signoff run signoff/mvr_2lane.toml --release --out build/signoff/release-2lane

   PASS  rtl          7 of 7 items passed, 641 s
   PASS  drc          3 of 3 items passed, 828 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 839 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mvr_2lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release runs took 23, 26 and 14 minutes. Every figure
of each equals that of ``whole-014ea15`` at the same level, and the record
check found every main figure within its bar of the committed
``runs/signoff.csv``. As in release 1.2, the kit's extra DRC rules and the
density rules were not run, as the command leaves them out for a release of
over 10,000 cells, and the SRAMs are black boxes in DRC and LVS.

Release 1.2
-----------

Both levels were run with the release bars on the build of
``whole-0445953``, in its clean clone, one after the other and alone on the
machine, with the clone's ``runs/signoff.csv`` equal to the committed one.
A first release run of ``mvr``, started while the ECO's sign-off still ran,
was killed by the machine's memory limit after 20 minutes and is not counted.

::

   signoff run signoff/mvr_residual.toml --release --out build/signoff/release-residual

   PASS  frozen       10 of 10 items passed, 695 s
   PASS  rtl          7 of 7 items passed, 1568 s
   PASS  drc          3 of 3 items passed, 1801 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 1856 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mvr_residual: 31 passed; not applicable: rebuilt, levels, faults

::

   signoff run signoff/mvr.toml --release --out build/signoff/release

   PASS  rtl          7 of 7 items passed, 1314 s
   PASS  drc          3 of 3 items passed, 1521 s
   PASS  lvs          10 of 10 items passed, 1549 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mvr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The two release runs took 31 and 29 minutes. Every figure of both equals
that of ``whole-0445953``, and the record check found every main figure of
each level within its bar of the committed ``runs/signoff.csv``.

Release 1.1
-----------

``signoff run signoff/mvr.toml --release --out build/signoff/release`` ran
on the build that ``make signoff`` had made in the clean clone of the
closing layout, with the clone at ``582dea4``, which holds the
``runs/signoff.csv`` of ``whole-1732fff`` and changes no input of the layout
or of the sign-off configuration. It took 26 minutes, with CI running
beside it for the first 15.

::

   PASS  rtl          7 of 7 items passed, 1242 s
   PASS  drc          3 of 3 items passed, 1528 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 1536 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mvr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars add the ``record`` check, which compared every main figure
with the committed ``runs/signoff.csv`` and found them within 2% (slacks
within 2% of the period). Every figure of the release run equals that of
``whole-1732fff``: setup +0.314 ns, hold +0.019 ns, 165.6 mW, 127.53
Mvectors/s, die 6.843 mm2 at aspect 1.500.

The earlier release run on the layout of ``3933166`` failed ``rtl`` (27
registers, ``runs/rtl_names.rst``) and ``record``, which had read a stale
copy of the run table in its clone.

The kit's extra DRC rules and the density rules were not run, as the command
leaves them out for a release of over 10,000 cells. The SRAMs are black boxes
in DRC and LVS.
