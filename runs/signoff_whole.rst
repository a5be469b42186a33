Whole sign-off run
==================

The layout was rebuilt from commit ``a9d317b`` (RTL of the freeze, ``make synth``
then ``make final FLOW_CORES=8``) and the whole sign-off ran alone on the machine
with ``--record`` in 28.5 minutes. It judged every check in both modes
(``func`` and ``shift``) at the level ``mvr`` on the routed DEF and GDS, and
wrote ``runs/signoff.csv``.

Verdict: 28 checks passed, ``electrical`` failed, ``record`` failed only on the
stale pending row for the missing record, which is now removed. ``frozen``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge.

::

   FAIL  electrical   15 of 19 items passed, 469 s
     fail slew/func/slow_1p08V_125C: 7 pins over; worst u_lane_1.u_control.g_row[0].row_group[1][23]$_DFF_P_/SCE 2.541 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer15307/Y 322.3 fF (at most 300), rebuffer15326/Y 303.9 fF (at most 300)
     (the same pins in mode shift)
   figures: setup_slack_ns=0.25822 hold_slack_ns=0.028587 cell_area_um2=2.0817e+06 power_mw=166.93 die_aspect=1.5002

Cause
-----

The seven SCE pins share one net, driven by an ``sg13g2_buf_1`` at the end of
the repair buffer chain from the ``scan_en`` port; the buffer stands at
x = 1508 um and its loads at x = 1041 to 1082 um. The two capacitance misses
are ``sg13g2_inv_1`` cells from timing repair at global routing, each about
550 um from its loads. Timing repair after global routing is the last repair
in the flow, so nothing holds its buffers to the slew and capacitance margins.
The flow's own extraction shows no miss on these nets, so a repair must read
the sign-off extraction. The layout of run ``freeze``, built from the same RTL,
passed this check.

Not done
--------

The electrical ECO on the routed database (upsize the three drivers,
legalize, route the touched nets again) was started but not finished, so no
layout has passed every check yet. The item stands in ``signoff/pending`` as
``mvr:electrical``.
