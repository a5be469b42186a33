Release run
===========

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
