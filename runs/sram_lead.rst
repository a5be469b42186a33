SRAM clock lead against the routed layout
=========================================

Runs ``lead-tuning``, ``tap-allowance``, ``sram-lead``, ``trunk-shortfall``,
``net-names``, ``lead-flat``, ``lead-legal`` and ``tap-room``, layout variant
``base``, the whole flow on the same netlist. Leads are measured by
``scripts/clock_report.tcl`` on the final DEF with the flow's extracted
parasitics, against the mean arrival at the registers of ``clk_core``, each
arrival midway between early and late.

Tuning
------

In ``ties-by-place`` the branch tuning went round in circles between two
paddings. From ``lead-tuning`` on it tries every last-buffer size at the
padding it settles on and at one pad less, and keeps the nearest, which puts
every pin within 0.035 ns of its aim at the tree. The estimates are told the
extraction rules.

In ``tap-allowance`` the allowance that the tap search leaves for the branch
was cut from 0.35 to 0.25 ns, which let lane 2 take a net too late to reach
its aim (0.10 ns of lead at the tree) and cost 0.03 ns of setup. It went back
to 0.35 ns.

A false shortfall
-----------------

The routed leads read longer than the tree's estimates, by 0.08 to 0.23 ns,
more for a longer trunk (lane 3's is 857 um). The aim was shortened to match,
by 0.08 ns, 0.13 ns, and then 0.09 ns and 0.16 ns for each mm of trunk in
``trunk-shortfall``, which read 0.322 to 0.400 ns. But reading the SPEF
had warned all along::

   [WARNING STA-1652] /tmp/tcl_Hj8sqY.spef line 4370145, pin sram_clock_trunk_lane_0_1:57 not found.

Each branch net carried the name of its driving buffer, so the SPEF's
internal nodes of those nets (``net:57``) read as pins of the buffer, and
their wires were dropped. With the nets renamed, run ``net-names`` read the
same layout at 0.110 to 0.280 ns, within 0.06 ns of the tree's estimate, and
the allowances were removed.

Legalization
------------

Without allowances (run ``lead-flat``) the routed leads came out at 0.287 to
0.374 ns, and lane 3's two lowest under the 0.3 ns that the clock report
allows. The tuning had met the aim, but the final legalization moved lane
3's trunk buffers off the SRAM column they had been put on, and its leads
fell to 0.296 to 0.318 ns at the tree. Each round of the tuning is now
legalized first (run ``lead-legal``). That held every other tile within
0.04 ns of its aim, but lane 3's chains ended with no pad and the smallest
last buffer still 0.09 ns late: its tap, 857 um away, left less room than the
search allowed for. The search now allows 0.4 ns and 0.6 ns for each mm of
trunk (run ``tap-room``).

.. list-table::
   :header-rows: 1

   * - Run
     - Aim at the tree
     - Lead at the tree
     - Lead routed (as read)
   * - ``lead-tuning``
     - 0.32 ns
     - not kept
     - 0.362 to 0.535 ns
   * - ``sram-lead``
     - 0.27 ns
     - 0.246 to 0.294 ns
     - 0.336 to 0.514 ns
   * - ``trunk-shortfall``
     - 0.31 ns less 0.16 ns/mm
     - 0.088 to 0.301 ns
     - 0.322 to 0.400 ns (wires of the branches dropped)
   * - ``net-names``
     - same layout
     -
     - 0.110 to 0.280 ns
   * - ``lead-flat``
     - 0.40 ns
     - 0.296 to 0.400 ns
     - 0.287 to 0.374 ns
   * - ``lead-legal``
     - 0.40 ns
     - 0.309 to 0.440 ns
     - 0.290 to 0.424 ns
   * - ``tap-room``
     - 0.40 ns
     - 0.361 to 0.440 ns
     - 0.351 to 0.434 ns
