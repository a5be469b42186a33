Release run
===========

``signoff run signoff/mvr.toml --release --out build/signoff/release -j 8``
ran on the build that ``make signoff`` had made in the clean clone of
``3933166`` (the clone was at ``6e0087c`` by then, which changes no input of
the layout or of the sign-off configuration). It took 28 minutes, with CI
running beside it for the first 17.

::

   FAIL  rtl          5 of 6 items passed, 1414 s
   FAIL  record       17 of 18 items passed, 0 s
     fail wire_length_um 1.0321e+07, recorded as 1.0696e+07 (within 2.14e+05)
   PASS  drc          3 of 3 items passed, 1583 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF FAIL mvr (not signed off): 28 passed; failed: rtl, record; not applicable: frozen, rebuilt, levels, faults

The ``rtl`` failure is the one of the closing run (27 registers of lanes 0 to
2, ``runs/signoff_closing.rst``). The ``record`` failure compares the run with
the ``runs/signoff.csv`` of the clone, which still held the figures of the
layout of ``a9d317b``; the committed file holds the closing layout's figures
(``wire_length_um`` 1.03205e+07), so this item compared against a stale
file and was not run again against the committed one.

Every figure of the release run equals the closing run's, except the RTL
simulation time (31.6 s against 28.7 s in the second whole run and 40.1 s in
the first), so the README's figures stand as they are: setup +0.166 ns, hold
+0.026 ns, 269.9 fF worst load, IR drop 0.102% and 0.105%, 165.7 mW, 127.53
Mvectors/s, die 6.843 mm2 at aspect 1.500.
