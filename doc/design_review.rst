Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Every fault below was shown by its failing case, and the
specification carries its fix. The last three rows come from a second review
of the stream protocol after the first fixes.

The result column gives the outcome of the covering runs and checks on run
``freeze`` (RTL at commit ``34fa9df``). The bench runs are those of its
sign-off. The floorplan check, the hold-buffer count and the clock report
with its SRAM lead are the flow's own checks, and the grid, macros, placement
and slack checks are those of the sign-off. SRAM timing rests on the SRAM's
Liberty model.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 23 20 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A lane's band and the pocket beside its single SRAM give 0.54 mm2 for
       about 0.41 mm2 of lane cells. That is 76% at the start of placement
       and 86 to 95% after the clock tree and repair, walled in by SRAMs that
       block Metal1 to Metal4, while the north and south bands stay near 15%.
     - medium
     - A lane's region is its whole tile column above the pass-through
       corridor, with its slices of the north and south bands (0.84 mm2
       beside its SRAMs). The row loop's wires are budgeted at 1.6 mm,
       because the pins of a tile's SRAM pair span 1,547 um.
     - The lane fences of the floorplan, the flow's cell density per lane
       region after detailed placement, the floorplan check, the sign-off
       placement check, and the layout picture.
     - Lane regions 49.7% to 50.5% full after detailed placement. Floorplan
       and placement checks pass. Detailed routing ends with no violation.
   * - R2
     - The SRAM's ``VDD!`` exists only within 38.8 um of its pin edge. At a
       block-wide TopMetal1 pitch of 75.6 um no ``VDD`` strap lands on six of
       the fifteen SRAMs, and their supply stays open.
     - medium
     - Each SRAM column gets its own straps over each supply zone, placed by
       query from the instance's position and orientation.
     - The sign-off grid and macros checks, and the floorplan check, which
       lists the connection of every SRAM supply pin.
     - Grid 7 of 7 and macros 7 of 7 pass. The floorplan check finds every
       SRAM supply pin and every shape of ``VDD`` and ``VSS`` connected.
   * - R3
     - Stalling a lane by its clock gate breaks the SRAM schedule. With the
       SRAMs running, the frozen sequencer reads again and overwrites the
       read data, so the second read's word is taken as the third's. With the
       SRAMs gated, window writes stop and a row that waits for its line
       deadlocks.
     - high
     - A lane stalls by issue. A slot passes empty (``A_MEN`` low, vector
       held), the SRAMs, write ports and slot counters never stop, and packer
       room is reserved at issue. No clock gate stops a pipeline with reads in
       flight.
     - Bench runs ``backpressure`` (random south back-pressure) and
       ``starve`` (each north stream held off at every slot phase), the
       scoreboard comparing every record with the model.
     - Both pass.
   * - R4
     - Clamping in cycle 4 cannot recover lines or columns that were never
       read. Row 0 with ``vy = -32`` reads slots 19 to 22, which still hold
       lines 1075 to 1078 of the previous frame, and lane 0 at ``x = 0`` with
       ``vx = -32`` reads window word 1, which is never written.
     - medium
     - The frame's edges are built into the limits that cycle 0 compares
       the start vector against, so the slot and word addresses never leave
       the frame. Cycle 4 only replicates.
     - Bench runs ``edges`` (vectors at the clamps on all four frame edges,
       after a frame that writes every window slot) and ``golden``.
     - Both pass.
   * - R5
     - A new configuration reaches the old frame. The first current beat of
       frame ``n + 1`` is accepted when slot 0 frees, while rows 1076 to 1079
       of frame ``n`` still have 5,760 vectors to go. The reference stream has
       no frame marker, so a width change or a core reset in mid-frame
       misframes every later reference frame.
     - medium
     - A shadow configuration, and ``north_ref_first`` on the reference
       stream. After a reset, reference beats are discarded until a first
       beat.
     - Bench runs ``reconfig`` (back-to-back frames with different size,
       gain and clamps) and ``reset`` (core resets in mid-frame followed by
       correct frames).
     - Both pass.
   * - R6
     - A valid-only pass-through with a reset loses beats and credits in
       flight at a fabric reset, and a synchronized release drops beats sent
       in the first two cycles after the reset ends.
     - medium
     - The pass-through stages have no reset and no enable, and
       ``clk_fabric`` has no reset port. Its outputs are known two cycles
       after its inputs.
     - Every bench run checks the fixed two-cycle latency of every beat and
       credit, from the first cycles after power-up and through the core
       resets of ``reset``.
     - All runs pass. ``reset`` checks 93 fabric edges inside core resets.
   * - R7
     - The throughput bound had no margin. A 128-line frame gives
       124.9 Mvectors/s with 10,000 cycles of overhead, and 121.9 if the fill
       writes only in the slots' free cycles. A frame of fewer than 13 lines
       never completes its fill.
     - medium
     - Window writes use every cycle before the first row, the fill is
       ``min(13, H)`` lines, and the workload frame is 256 lines.
     - Bench runs ``workload`` (``FIGURE mvectors_per_s`` against 124.4) and
       ``short`` (frames of fewer than 13 lines).
     - 127.53 Mvectors/s (overhead 9,557 cycles). ``short`` passes.
   * - R8
     - Band widths fixed at 250 and 200 um fit the 62% die only for 1.73 to
       1.97 mm2 of cells. At 1.70 mm2 the die is 3,136 um wide and the tiles
       need 3,148 um.
     - medium
     - Band widths are derived from the frozen die.
     - The floorplan record at RTL freeze, which checks both bounds, and the
       cell-area check of the flow's utilization report.
     - 1.897 mm2 of cells at the start of placement, within 1.73 and
       1.95 mm2. Bands of 264.84 and 211.56 um.
   * - R9
     - The useful skew rested on negative setup, which only ``A_ADDR`` and
       ``A_DIN`` have. ``A_MEN``, ``A_REN`` and ``A_WEN`` need about +0.4 ns.
       ``A_ADDR`` and ``A_DIN`` need 0.8 to 1.1 ns of hold at the slow corner,
       and without the skew their hold buffers take 2.4% of cell area on
       ``A_DIN`` alone, over the 2% budget.
     - medium
     - The early SRAM clock branch is kept for the read path and for hold at
       the SRAM inputs. The enables come straight from registers, so the
       first read enables all three SRAMs of a window, and SRAM input hold
       buffers count inside the 2%.
     - The clock report with its SRAM lead, the hold-buffer count, and the
       sign-off slack check of the SRAM read and SRAM input hold paths at
       both corners.
     - SRAM lead 0.322 to 0.397 ns. Hold buffers 0.90% of cell area (0.42%
       at SRAM inputs). Read path +0.371 ns, input hold +0.175 ns slow and
       +0.032 ns fast. The slack check passes.
   * - S1
     - A core reset can leave the two north streams paired one frame apart.
       The configuration beat of frame ``n + 1`` is taken into the shadow
       copy ahead of its reference frame, and a reset then loses it. After
       the release the next first reference beat belongs to frame ``n + 1``
       and the next configuration beat to frame ``n + 2``, so every later
       frame is computed against the wrong reference.
     - high
     - A pair number, modulo 4, on ``north_ref_pair`` with the first beat and
       in the configuration beat. The ingest starts a frame only on equal
       numbers and otherwise drops the stream that is behind, up to its next
       frame start.
     - Bench run ``reset`` (core resets at several points of a frame, the
       streams restarted one frame apart), and the model's pairing tests.
     - ``reset`` passes, with one current frame dropped by the pairing rule
       and the next frame checked.
   * - S2
     - The next frame's fill and settings can overtake the last rows of the
       current frame. Lines 0 to 12 of frame ``n + 1`` go to slots 0 to 12,
       while row 1077 of frame ``n`` may still read line 1068 in slot 12, and
       a new width, gain or clamp would reach rows still in flight.
     - medium
     - The next configuration beat and first reference beat are accepted only
       after every lane has retired the current frame's last vector. The
       fill then no longer overlaps the drain, and the frame time counts it.
     - Bench run ``reconfig`` (back-to-back frames with changed settings and
       the sources always ready), and the workload figure, which includes the
       cost.
     - ``reconfig`` passes. The second frame's settings would change 2,880
       records of the first.
   * - S3
     - After a reset early in a frame the interpolator cannot tell a new row 0
       from the old one. Stripe row (``s``, 0) of the lost frame is partly
       sent, and the next frame's row 0 of stripe ``s`` carries the same tag,
       so its records are appended to the partial row.
     - medium
     - ``south_first`` marks the beat that holds column ``480s``. The
       receiver restarts its column count at every ``south_first`` and drops
       a partial row of the same tag.
     - Bench run ``reset`` (a core reset while row 0 is being sent), and the
       tags of the golden cases, which hold ``south_first`` for every beat
       (``golden``).
     - Both pass. The reset cuts line 0 of three stripes after 125 of 240
       beats.

The review also worked through the following and found them to hold: the
skewed window mapping (highest address 511, at most three reads in any SRAM,
clamped patches included), the 22 window slots for three rows and the time to
write the next line, the load of the current line store, the packer's
bursts, the 1080-line frame time and the two passes at ``LANES = 2``, the
north, south and pass-through port budgets, the row loop of the plan stage by
stage at the slow corner with scan flops (cycle 11 had about 0.9 ns of slack),
the IR-drop budget, and scan hops at the fast corner. The specification
derives each of them.

The row loop has changed since the review. Cycle 0 compares against limits
formed a cycle ahead, and one dot-product tree and one gain multiplier serve
the three sums and the two steps of a vector. That change has had no such
review. Its timing is covered
by the sign-off slack check, whose worst ``clk_core`` setup slack on run
``freeze`` is +0.19 ns, in cycle 8 of the tree.

Two-lane part
-------------

A later review read the two-lane part of the plan against the interface and
the ingest of the released design, for ordinary operation, limits and mode
changes, and budgets. Its three faults are below, with their fixes in the
specification. The bench results are those of the two-lane part's bench on
commit ``8ef1654``, and the floorplan results those of
``runs/mvr_2lane_outline.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 23 20 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D1
     - A frame pair sent twice at ``W = 960``, where the ingest runs one pass
       with two stripes, is taken as two frames, and the south port carries
       every record of the pair twice.
     - medium
     - A pair is sent once per pass, ``ceil(ceil(W / 480) / 2)`` times: once
       up to ``W = 960``, twice above.
     - Bench run ``widths`` of the two-lane part: ``W = 960``, ``W = 968``
       (the second pass with one stripe of 8 pixels) and the sequence 1920,
       960, 1920, with every record counted exactly once.
     - ``widths`` passes.
   * - D2
     - The ingest counts passes. A core reset during pass 0 or between the
       copies, or a pass-0 copy dropped by the pairing rule, makes it take the
       pass-1 copy as pass 0, and every later frame then joins stripes of two
       different pairs with no port showing it.
     - high
     - The pass number travels in bits 31:30 of the configuration beat, which
       the four-lane part ignores, and the ingest takes it from there below
       four lanes. A copy whose pass is out of range is dropped.
     - Bench runs ``passes_reset`` (a core reset during pass 0, then one
       between the copies) and ``passes_drop`` (a pass-0 reference copy left
       out, then a second copy at ``W = 960``), each case followed by three
       frames, with every stripe matched to its pair, and the released layout
       rebuilt byte for byte.
     - Both pass. With the counted-pass ingest both fail at the first stripe
       of the next copy (stripe 0 where stripe 2 was due).
   * - D3
     - With the middle tile level with the lane tiles, a die narrower than
       the three tiles (below about 0.94 mm2 of cells) lays the middle tile's
       flat SRAM over the top of each lane's inner strip.
     - medium
     - The lane tiles stand on the corridor with their flat SRAM at the south
       end, and the middle tile is raised by about 215 um with its flat SRAM
       at the north end, clear of the lane strips.
     - The floorplan and its check on a trial outline for 0.90 mm2 of cells
       and on the fixed outline.
     - On the trial outline the line-store tile is narrowed and its flat
       SRAM overhangs the lane columns 17 um above the lane strips, with no
       overlap. The fixed outline is 59 um wider than the tiles, and its
       check passes every item.

Low-power part
--------------

A review of the low-power part of the plan read the released RTL, the
interface, the bench's checks, the residual change's patch and the released
layout's per-instance power. Its five findings are below, with their fixes in
the specification (Low-power part). The results are those of the frozen RTL
(commit ``c58a514``) and its layout ``lp-port`` (``runs/mvr_lp_power.rst``)
unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 23 20 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - L1
     - Holding the datapath's inputs saves about 0.1 mW, not 6 mW, since
       the lane control's stage gate already loads them once per slot and
       98% of slots issue at the workload. Without it the estimate falls
       short of a 145 mW target.
     - high
     - The target is 150 mW. The estimate counts register gating, the leaf
       buffers behind the gates and the gates' own power, and names the
       clock tree and the repair buffers as the next places.
     - Sign-off's power check on the workload on the first layout and after
       each kept measure, with per-instance power by register group
       (``runs/mvr_lp_power.rst``).
     - 167.74 mW on the first layout (``lp-first``, no new gate), 135.02 mW
       with the clock gates (``lp-gated``) and 137.15 mW on the frozen RTL's
       layout (``lp-port``): flops 50.8 mW against 70.2, leaf buffers
       11.9 mW against 18.5. The gates met the target, so the clock tree and
       the repair buffers were not changed.
   * - L2
     - Gating the pass-through's stages by their valid bit leaves its east
       outputs unknown from power-up to the first beat, where the interface
       gives them as the west inputs of two edges earlier.
     - medium
     - The pass-through stays ungated, with no reset and no enable.
     - The locked bench's pass-through check on ``mvr_lp``, and the
       lockstep run ``pass_idle``, which changes ``pass_w_data`` while
       ``pass_w_valid`` is low.
     - Both pass. A held pass-through stage fails the lockstep bench at
       ``clk_fabric`` edge 3 (``pass_e_tag`` unknown).
   * - L3
     - A gated clock arrives late, so hold into the gated register is
       harder (``first_read`` from ``second_read``, ``start_x[6]`` from
       ``start_x[5]``, scan hops into gated flops), and hold buffers could
       grow past the 2% budget.
     - medium
     - The tree balances through the gates, each chain takes a gate's flops
       in a row, and hold is judged at the fast corner in both modes.
     - Sign-off hold in ``func`` and ``shift`` at the fast corner, and the
       hold-buffer area of the layout.
     - Hold passes in both modes at every corner, worst +0.048 ns at the fast
       corner (``scan_in[15]`` into the pass-through), and +0.051 ns into a
       gated register (a residual bit into lane 3's record). Hold buffers
       take 0.914% of cell area (2,558 buffers). Keeping each gate's flops in
       a row on the chains took them from 3,898 to 3,330 on an earlier
       layout (``runs/mvr_lp_power.rst``).
   * - L4
     - A ``LOW_POWER`` edit inside the residual patch's hunk stops the patch
       from applying, and the residual level and the two-lane part no longer
       build.
     - medium
     - Every ``LOW_POWER`` edit stays outside the hunks, and
       ``out_residual`` stays ungated.
     - The patches applied to the new sources (``make eco-source``, in CI),
       and ``make released-netlists``, which synthesizes ``mvr``, the
       residual reference and ``mvr_2lane`` and compares them with release
       1.3's checksums.
     - The patches apply, and all three netlists equal release 1.3's
       (``60476a33``, ``74cbc1a0`` and ``4614cd38``) at ``c58a514``. The
       released layout rebuilt with the later flow changes gives its DEF
       ``7287abf2`` and GDS ``c52e1188`` again.
   * - L5
     - ``second_read`` loads at the ends of cycles 2 and 3, so a gate open
       in one phase gives a wrong patch.
     - low
     - ``second_read`` is enabled in phases 2 and 3, ``first_read`` in
       phase 3 and the captures in phases 1 to 3 of an issued slot.
     - The lockstep bench, with ``second_read``'s gate enabled in phase 3
       only.
     - Every lockstep run passes on ``c58a514``. With the one-phase enable
       the ``workload`` run fails at ``clk_core`` edge 2692 (``south_data``),
       as it does with the cycle-6 gate enabled a cycle late.

Row change
----------

The row change of the lane control was found wrong by measurement, not by
review, after release 1.4. Its fix changes the row loop and has had no
review of its own. The results are those of commit ``cee6447``.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 23 20 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - T1
     - Two full-width frames of 14 and 44 lines with both north streams
       always valid and the south port always ready take 33,513 and 91,473
       cycles, 1,932 cycles per line. A row's slot is freed only when its
       last vector retires, and the next row then shifts in three pixels
       (two words in stripes 1 to 3), so each slot passes two or three turns
       empty at every row change and the overhead grows with the height.
     - medium
     - A row hands its slot over at its last vector's cycle 3 and keeps its
       line for the record. The next row's left pixel is fetched before it
       starts, so it needs one word and two shifts, which end by cycle 3 of
       its first vector (Specification, section Row loop).
     - The lane rate bench at every level (``make lane-rate``), the locked
       bench and its mutants, the lockstep runs, and the workload figure of
       each level's sign-off.
     - 1,920.00 cycles per line at ``mvr``, ``mvr_2lane`` and ``mvr_lp``
       (1,932.00 on ``4644690``). The workload goes from 501,077 to 498,018
       cycles. ``make released-netlists`` no longer holds, since every
       netlist changes with the lane control.
