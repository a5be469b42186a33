Specification
=============

``mvr`` is the pel-recursive motion vector refiner of a 1080p frame-rate
converter. For every pixel of the current frame it computes a motion vector
against the previous (reference) frame, at 1920 x 1080 and up to 60 Hz, which
is 124.4 Mvectors/s. It is one flat block on IHP SG13G2, built from the
yield-approved subset of the core cell library, with fifteen 512 x 64
single-port SRAMs.

Algorithm
---------

The model in ``model/`` is the bit-exact reference of this section.

Vectors
  A vector ``(vx, vy)`` is in eighth pixels, two's complement. It is clamped
  to ``|vx| <= cx`` and ``|vy| <= cy`` of the frame's configuration
  (``cx <= 96``, ``cy <= 64``).

Start vector
  The start vector of pixel ``(x, y)`` is the final vector of ``(x - 1, y)``.
  The first pixel of a stripe row (``x = 480s``) starts from the final vector
  of the first pixel of the same stripe on line ``y - 1``. Line 0 starts from
  ``(0, 0)``. Stripes are therefore independent of each other.

Patch
  With ``ix = x + (vx >>> 3)``, ``fx = vx & 7``, ``iy = y + (vy >>> 3)`` and
  ``fy = vy & 7``, the patch ``P`` is the 4 x 4 block of reference pixels at
  lines ``iy - 1 + a`` and columns ``ix - 1 + b`` (``a, b`` from 0 to 3),
  each line index limited to ``0 .. H - 1`` and each column index to
  ``0 .. W - 1``.

Neighbourhood
  Each of the nine neighbours ``(i, j)`` (``i, j`` from 0 to 2) uses the cell
  ``p00 = P[i][j]``, ``p01 = P[i][j+1]``, ``p10 = P[i+1][j]``,
  ``p11 = P[i+1][j+1]`` and the current pixel ``c = C(y - 1 + i, x - 1 + j)``,
  whose line and column are limited to the frame in the same way. With
  ``ux = 8 - fx`` and ``uy = 8 - fy``:

  ================  =========================================  ==============
  quantity          definition                                 range
  ================  =========================================  ==============
  ``h0``            ``ux * p00 + fx * p01``                    0 to 2040
  ``h1``            ``ux * p10 + fx * p11``                    0 to 2040
  ``S``             ``uy * h0 + fy * h1``                      0 to 16320
  ``Gx``            ``uy * (p01 - p00) + fy * (p11 - p10)``    -2040 to 2040
  ``Gy``            ``h1 - h0``                                -2040 to 2040
  ``e``             ``64 * c - S``                             -16320 to 16320
  ================  =========================================  ==============

  Nothing is rounded. ``S`` is the bilinear sample at the displaced position,
  scaled by 64, and ``Gx`` and ``Gy`` are the horizontal and vertical
  gradients of the same cell, scaled by 8.

Sums
  ``Sx = sum(e * Gx)`` and ``Sy = sum(e * Gy)`` over the nine neighbours
  (each within 30 bits signed), and ``R = min(65535, sum(|e|))``.

Step
  ``dx = round(g * Sx / 2^s)`` and ``dy = round(g * Sy / 2^s)``, where
  ``round(t / 2^s)`` is ``(t + 2^(s-1)) >>> s`` for ``s > 0`` (halves round
  towards plus infinity) and ``t`` for ``s = 0``. The final vector is
  ``vx' = min(cx, max(-cx, vx + dx))`` and likewise ``vy'`` with ``cy``.

Record
  The pixel's record holds ``vx'``, ``vy'`` and ``R``.

The products ``g * Sx`` and ``g * Sy`` need 38 bits signed. The clamp applies
to the exact value of ``v + d``, so any narrower datapath must saturate the
step, never wrap it.


Data flow
---------

The reference and current streams enter on the north edge, each through a
skid buffer in the stream ingest. The ingest decodes the configuration beat,
pairs the two streams as the Interface document states, and sequences frames
and rows. Every reference beat is written into the window of each lane whose
512-pixel window covers its columns, so a beat in the 16-pixel margin between
two stripes goes to both lanes. Current beats go to the current line store.
Each lane reads its patch from its own window and its current neighbourhood
from the shared store, and hands one record per vector to the output packer,
which pairs records into beats and serves the lanes on the south edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Count
     - Contents
   * - stream ingest
     - ``u_ingest``
     - 1
     - skid buffers on both north streams, configuration decode into a shadow
       copy, pairing, reference line broadcast, current line writes, frame and
       row sequencing
   * - current line store
     - ``u_line_store``
     - 1
     - three SRAMs holding six current lines of 2,048 pixels, read for all
       lanes in fixed slots
   * - update lane
     - ``u_lane_0`` to ``u_lane_3``
     - ``LANES``
     - reference window (three SRAMs, slot manager, write port), patch
       address, read schedule, pixel select, datapath, three-row sequencing,
       row-start vectors, prefetch registers for the current neighbourhood
   * - output packer
     - ``u_packer``
     - 1
     - per-lane and per-slot pairing of records into beats, one 8-entry beat
       queue per lane, round-robin service, tags
   * - pass-through
     - ``u_pass_through``
     - 1
     - two ``clk_fabric`` register stages for the 264-bit read-return bus and
       two for the 4-bit credit return
   * - reset synchronizer
     - ``u_reset_sync``
     - 1
     - two-flop release of ``rst_core_n`` on ``clk_core``

Stripe ``s`` covers columns ``480s`` to ``480s + 479`` of the frame, or up to
``W - 1`` in the last stripe of a narrower frame. Lane ``l`` takes
stripes ``l``, ``l + LANES`` and so on, so at ``LANES = 4`` every lane owns one
stripe. At ``LANES = 2`` a frame is processed in two passes and only 30 Hz
sources are served. The RTL is written for any ``LANES`` from 2 to 4, and the
product and every layout use 4.

Memories
--------

All fifteen memories are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` single-port
SRAMs behind the ``mvr_sram_512x64`` wrapper, with the byte mask all ones,
``A_DLY`` high and the BIST inputs tied off. Their access time is 6.42 ns at
the slow corner of a 7.692 ns period, so a read takes the SRAM for a whole
cycle and the read data is captured in registers at the ``A_DOUT`` pins with
no logic in front of them.

.. list-table::
   :header-rows: 1

   * - Memory
     - SRAMs
     - Contents
   * - reference window, per lane
     - 3
     - 24 slots of 64 words, line ``Y`` of the frame in slot ``Y mod 24``
   * - current line store
     - 3
     - six lines of 256 words, line ``Y`` in SRAM ``Y mod 3`` at address
       ``256 * ((Y mod 6) div 3) + word``

Reference window
~~~~~~~~~~~~~~~~

A window line is 512 pixels, from column ``480s - 16`` to ``480s + 495``, in
64 words of eight pixels. Word ``w`` of slot ``L`` is held in SRAM
``(L + w) mod 3`` at address ``64 (L div 3) + offset(L mod 3, SRAM) + (w div
3)``. The words of one slot in one SRAM are those with ``w mod 3`` equal to
``(SRAM - L) mod 3``, which is 22 words for residue 0 (``w`` = 0, 3, ..., 63)
and 21 words for residues 1 and 2. The three slots of a group of three
therefore take 22 + 21 + 21 = 64 words of each SRAM, and the offsets pack them
one after the other:

.. list-table::
   :header-rows: 1

   * - ``L mod 3``
     - SRAM 0
     - SRAM 1
     - SRAM 2
   * - 0
     - 0 (22 words)
     - 0 (21 words)
     - 0 (21 words)
   * - 1
     - 22 (21 words)
     - 21 (22 words)
     - 21 (21 words)
   * - 2
     - 43 (21 words)
     - 43 (21 words)
     - 42 (22 words)

The last group (slots 21 to 23) starts at 448, and every SRAM's last word of
it is at 448 + 63 = 511, so the 1,536 words fill the three SRAMs exactly.

A patch needs two adjacent words on each of four consecutive lines. Line
``a`` and word ``b`` (``a`` from 0 to 3, ``b`` 0 or 1) lie in SRAM ``(L0 + w0
+ a + b) mod 3``, and the eight values of ``a + b`` fall into the three
residues as 3, 3 and 2, so no SRAM holds more than three of the eight words.
Because 24 is a multiple of 3, this holds across the wrap from slot 23 to
slot 0. Clamped lines and columns only repeat a line or word already in the
set, and only distinct lines and words are read, so a clamped patch never
needs more than three reads in any SRAM either. The three reads of a vector
take three cycles.

With ``|vx| <= 96`` a patch reaches 13 columns to the left and 14 to the right
of its pixel, which lies inside the 16-pixel margins of the window. With
``|vy| <= 64`` it reaches lines ``y - 9`` to ``y + 10``. The three rows in
flight in a lane therefore read 22 lines, and the two spare slots take the
next lines in advance.

Line indices are clamped to ``0 .. H - 1`` and column indices to ``0 .. W -
1`` in cycle 0, before the slot and word addresses are formed. A window
word outside the frame (left of column 0 in stripe 0, or right of column ``W
- 1``) is never written and never read, and a slot that still holds a line of
the previous frame is never addressed.

Current line store
~~~~~~~~~~~~~~~~~~

A vector's current neighbourhood is three pixels on each of lines ``y - 1``
to ``y + 1``. The three rows in flight in a lane need five lines, and the sixth
line is the one being written. Each lane keeps prefetch registers for the
words its rows are about to use. A row moves to a new eight-pixel word every
eight vectors (96 cycles), so all lanes together need 36 word reads in 96
cycles, 12 per SRAM. The store serves the lanes in fixed slots, so no lane
waits for another.

Row loop
--------

A row is a serial recurrence, because every vector starts from its left
neighbour's final vector. A row's vector takes 12 cycles from one update of
its vector register to the next:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - patch origin and phases, the four line and four column indices clamped
       to the frame, slot, SRAM and word addresses
   * - 1 to 3
     - three SRAM reads, each captured at the ``A_DOUT`` registers at the end
       of its cycle
   * - 4
     - pixel select of the 16 patch pixels, replication of clamped lines and
       columns
   * - 5, 6
     - horizontal and then vertical interpolation of the nine samples,
       gradients
   * - 7
     - displaced frame differences against the current neighbourhood
   * - 8, 9
     - the 18 products
   * - 10
     - the two reduction trees, residual
   * - 11
     - gain, rounding, add, clamp, vector register

Cycles 5 to 11 are the lane datapath, ``mvr_lane_datapath``, whose inputs are
registers written at the end of cycle 4 and whose outputs are registers
written at the end of cycle 11 (a latency of 7). The final vector feeds cycle
0 of the row's next vector directly from the datapath's output registers.

Each lane runs three rows of its stripe at once, in 4-cycle slots. Row ``r``
uses slot 0, row ``r + 1`` slot 1 and row ``r + 2`` slot 2, and each slot
issues at most one vector every 12 cycles:

.. list-table::
   :header-rows: 1

   * - Lane cycle
     - SRAM use
   * - 0, 4, 8
     - window write (free of reads)
   * - 1 to 3
     - reads of slot 0
   * - 5 to 7
     - reads of slot 1
   * - 9 to 11
     - reads of slot 2

A lane therefore retires one vector every four cycles. A row of 480 vectors
takes 5,760 cycles, and the three rows of a lane start 1,920 cycles apart, so
every 1,920 cycles one row ends, one row starts, and one new reference line
is needed. A window line needs 64 writes, about 22 in each SRAM, against 480
free cycles in those 1,920.

A slot issues a vector only when every line that its patch and its current
neighbourhood may need is complete in the window and the store, and when the
packer has room for the record (a lane issues only while its vectors in flight
are fewer than the free entries of its beat queue). Otherwise the slot passes
empty. ``A_MEN`` stays low in its read cycles, the row's vector register holds
its value, and a vector already in flight completes. The SRAMs, their write
ports and the slot counters never stop, so missing input on either north
stream and back-pressure on the south port are handled alike in every lane.
Clock gates stop only idle logic (a lane between frames, the configuration
registers), never a pipeline with reads in flight.

Frame sequence
--------------

A frame starts when the ingest accepts a paired configuration beat and first
reference beat. Before the first row, window writes use every cycle, so the
fill of ``min(13, H)`` reference lines takes 3,120 cycles for a full-width
frame at one beat per cycle. Row 0 then starts in every active lane at
once, and rows 1 and 2 follow 1,920 and 3,840 cycles later. Row 2 reads up to line 12, which
is why 13 lines are filled. From then on each row start needs one line, 240
beats of the reference stream in 1,920 cycles.

The next frame's configuration beat and first reference beat are accepted
only after every lane has retired the last vector of the current frame, so a
frame never shares a window, the line store or a setting with the frame
before it.

Throughput
----------

Four lanes at one vector every four cycles give one vector per cycle, which at
130 MHz is 130 Mvectors/s, 4.5% above the 124.4 Mvectors/s of 1920 x 1080 at
60 Hz.

A frame of ``H`` full-width lines takes

.. math::

   T(H) = F + 1920 (H - 1) + 5760 + D = 1920 H + F + 3840 + D

cycles, where ``F`` = 3,120 is the fill, 3,840 is the two-thirds-row ramp of
the stagger and ``D`` is the drain of the last vectors through the datapath and
the packer (tens of cycles). A 1080-line frame therefore takes about
2,080,600 cycles, 16.0 ms, or 62.5 frames/s. At ``LANES = 2`` two passes take
32.0 ms of the 33.3 ms of a 30 Hz frame.

Because the overhead ``O = T(H) - 1920 H`` does not grow with ``H``, the rate
of a shorter frame is a lower bound on the rate of a 1080-line frame. The
sustained workload of the testbench streams a 1920 x 256 frame with the south
port always ready, and reports ``FIGURE mvectors_per_s`` from the first input
beat to the last output beat. With ``O`` near 7,000 cycles it gives about
128 Mvectors/s, and it stays above 124.4 Mvectors/s for any overhead below
22,000 cycles. The 1080-line rate follows from the same run as
``130 x 2,073,600 / (2,073,600 + O)`` Mvectors/s, with ``O`` taken from the
measured cycle count. The measured figures are kept in the run table in
``runs/``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``clk_core``
     - ``clk_fabric``
     - Setup uncertainty
     - Hold uncertainty
   * - ``func``
     - 0
     - 7.692 ns
     - 5.000 ns
     - 0.231 ns, 0.150 ns
     - 0.050 ns
   * - ``shift``
     - 1
     - 40.000 ns
     - 40.000 ns
     - 1.200 ns
     - 0.050 ns

Setup uncertainty is 3% of each period. Setup is judged at the slow corner
(1.08 V, 125 C) with 5% OCV, and hold at the slow and the fast corner. The two
clocks are asynchronous and no signal crosses between them. Port delays count
from the mean clock arrival at the port registers.

The SRAM clock pins take a branch of the ``clk_core`` tree about 0.4 ns ahead
of the registers. At the slow corner the read path has 0.31 ns of slack
without this skew and about 0.65 ns with it. The skew also pays for hold at
the SRAM inputs, where ``A_ADDR`` and ``A_DIN`` need 0.8 to 1.1 ns of hold.
``A_ADDR`` and ``A_DIN`` have a negative setup time (about -0.7 ns), but
``A_MEN``, ``A_REN`` and ``A_WEN`` need about +0.4 ns, so those three come
straight from registers.

Reset
-----

``rst_core_n`` is asserted asynchronously and released through the two-flop
synchronizer ``u_reset_sync`` on ``clk_core``. It clears the whole core
domain. The pass-through has no reset and no enable, so ``clk_fabric`` has no
reset port and a core reset never stops it. In shift mode the synchronizer is
bypassed and its output follows ``rst_core_n``, so the reset is controllable
from the port during scan. What a reset does at each port and to frames in
flight is given in the Interface document, section Reset.

Scan
----

Every flop is a scan flop, and there are 16 chains (``scan_in[15:0]`` and
``scan_out[15:0]``). Chains 0 to 14 hold the ``clk_core`` flops and chain 15
holds the ``clk_fabric`` flops. Chains never mix the two clocks, because the
restricted cell list has no lockup latch. Chain 15 holds the pass-through's
536 flops (two stages of 264 bus bits and two of 4 credit bits), and the core
flops are shared evenly among chains 0 to 14. The chains are stitched by
location after global placement, so that most hops join flops on one leaf
buffer and their hold can be met with plain buffers. The RTL ties
``scan_out`` low, and scan insertion drives it from the chains. Chain lengths
and the shift time at 40 ns are taken from the synthesized netlist and
recorded in ``runs/``.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Clock
     - External delay
     - Left inside the block
   * - north
     - reference and current streams, ``clk_core``, ``rst_core_n``
     - 138
     - ``clk_core``
     - inputs 3.8 ns, ready outputs 3.1 ns
     - 3.661 ns, 4.361 ns
   * - south
     - vector stream
     - 80
     - ``clk_core``
     - outputs 3.1 ns, ``south_ready`` 3.8 ns
     - 4.361 ns, 3.661 ns
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - both, 40 ns
     - set by the constraints of the ``shift`` mode
     -
   * - west
     - ``pass_w_data``, ``pass_w_tag``, ``pass_w_valid`` in,
       ``pass_w_credit`` out, ``clk_fabric``
     - 269
     - ``clk_fabric``
     - inputs 2.75 ns, outputs 2.25 ns
     - 2.100 ns, 2.600 ns
   * - east
     - ``pass_e_data``, ``pass_e_tag``, ``pass_e_valid`` out,
       ``pass_e_credit`` in
     - 268
     - ``clk_fabric``
     - outputs 2.25 ns, inputs 2.75 ns
     - 2.600 ns, 2.100 ns

The time left inside the block is the period less the setup uncertainty and
the external delay. The ready outputs of the north edge and the ready input of
the south edge take the budgets of their edge's other direction, because the
fetch and the interpolator register them alike. Every north and south port is
registered at the port. The pass-through is registered at a third and at two
thirds of the die width, which leaves 1.75, 4.09 and 2.19 ns for its three
segments of about 1.07 mm, against about 0.55 ns for 1.07 mm of buffered
Metal3. The block has 788 signal and clock pins.

Floorplan
---------

The die is a rectangle of 3:2 with its long side east to west, and its size
is frozen with the RTL so that the starting utilization (standard cells and
SRAMs over the core) is 62%. The core area is therefore

.. math::

   A_{core} = (A_{cells} + 2.25\ \mathrm{mm^2}) / 0.62

.. list-table::
   :header-rows: 1

   * - Cell area
     - Core area
     - Core width x height
     - Free band north and south
   * - 1.73 mm2
     - 6.42 mm2
     - 3,103 x 2,069 um
     - 250 um
   * - 1.90 mm2
     - 6.69 mm2
     - 3,169 x 2,113 um
     - 272 um
   * - 1.95 mm2
     - 6.77 mm2
     - 3,188 x 2,125 um
     - 278 um

With the core margin the die is about 3,200 x 2,140 um at 1.9 mm2 of cells.
Cell area at the start of placement must stay under 1.95 mm2, or the die
passes the 7 mm2 limit of the specification.

The SRAMs stand as upright strips (rotated, 191.34 x 784.48 um) in five tiles
from west to east: lane 0, lane 1, the current line store, lane 2 and lane 3.
Each tile has a stacked pair of SRAMs on one side and a single SRAM on the
other, with their pins facing the tile's own logic band between them.
Adjacent tiles are mirrored, so that SRAM backs meet and no channel is lost
between tiles. The strips are centred vertically, and the stacked pair
(1,569 um) leaves the free bands north and south in the table above.

The ten SRAM columns take 1,913 um of the core width. The five logic bands
share the rest, less the macro halos, in the ratio 5:5:4:5:5, which gives
about 250 um for a lane band and 200 um for the line-store band at 1.9 mm2
of cells. The floorplan derives the band widths from the frozen die in this
way and does not fix them, because fixed widths of 250 and 200 um only fit the
die for 1.73 to 1.97 mm2 of cells.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north band
     - stream ingest and configuration, north pins at the centre,
       ``clk_core`` and ``rst_core_n``
   * - lane region (four)
     - the lane's whole tile column: its band, the pocket beside its single
       SRAM, and its slices of the north and south bands outside the ingest,
       the packer and the corridor
   * - line-store band
     - line store control, distribution to the lanes through the north and
       south bands
   * - south band
     - output packer at the centre, south and scan pins, the pass-through
       corridor in its bottom 120 um

A lane region is about 0.8 mm2 for about 0.41 mm2 of lane cells, or 51% at the
start of placement. The band and pocket alone would be 0.54 mm2 and 76%. The
pins of a tile's SRAM pair span 1,547 um, so the row loop's wires are
budgeted at about 1.6 mm.

The pass-through runs east to west in the corridor, below the SRAM field, on
Metal3 and Metal5. Its west and east pins lie within the corridor's height,
in the same order on both edges, so that every bit runs straight. With 134
pins on each of the two horizontal layers at a 0.48 um track pitch they take
64 um of each layer, which fits the 120 um corridor with room between pins.
The pin order is a committed file under ``flow/`` that the floorplan script
reads. ``clk_fabric`` enters on the west edge at the corridor.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - Metal1
     - standard-cell rails, signals
   * - Metal2 to Metal4
     - signals, blocked over the SRAMs
   * - Metal5
     - signals (the pass-through among them), straps over the standard cells
   * - TopMetal1
     - straps across the whole block, per-SRAM straps, the block's supply pins
   * - TopMetal2
     - left to the chip

Signals route on Metal1 to Metal5. Over the rotated SRAMs the Metal4 supply
pins run east to west, and TopMetal1 straps reach them through stacked vias.
The SRAM's ``VDD!`` pins lie only within 38.8 um of its pin edge, and
``VDDARRAY!`` and ``VSS!`` cover the rest, so a block-wide TopMetal1 pitch
(75.6 um in the kit's grid) misses ``VDD!`` on some SRAMs. Each SRAM therefore
gets its own TopMetal1 straps over each of its supply zones, placed by
querying the instance's position and orientation.

Static IR drop is at most 3% of each rail (36 mV of the 1.20 V supply on
``VDD`` and on ``VSS``). This is the block's own share, and the chip's grid
adds its own. The measured drop is kept in ``runs/``.

Hold
----

Delay cells are not on the restricted list, so hold is repaired with plain
buffers. Hold buffers must stay under 2% of the cell area (0.038 mm2 at
1.9 mm2, about 5,200 ``sg13g2_buf_1``), and the SRAM input hold buffers count
inside this budget. Without the early SRAM clock branch the buffers on
``A_DIN`` alone would take 2.4% of the cell area. With it, ``A_DIN`` needs
about 0.4 ns of hold per bit. Scan hops are met by stitching by location.

Technology restriction
----------------------

The flow uses Liberty and LEF views built from the installed kit at build
time by removing cells only. The removed cells are the four-input gates
(``and4``, ``nand4``, ``nor4``, ``or4``), AOI and OAI cells of more than four
inputs (``a221oi``), ``mux4``, the tri-state cells (``ebufn``, ``einvn``),
every latch (``dlh*``, ``dll*``), the delay cells (``dlygate*``), and
``buf_16`` and ``inv_16``. Scan flops, clock gates and physical-only cells
stay, and ``a22oi_1`` stays as an AOI of four inputs. The netlist, the routed
database and the GDS must hold no instance of a removed cell.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Measured by
   * - cells
     - about 105,000 at ``LANES = 4``
     - first synthesis
   * - cell area
     - 1.9 mm2, at most 1.95 mm2 at the start of placement
     - synthesis, and the floorplan at RTL freeze
   * - SRAMs
     - 15 x 0.150 mm2
     -
   * - die
     - 3:2, at most 7 mm2, 62% starting utilization
     - the floorplan at RTL freeze
   * - row loop
     - 12 cycles, placed slack at the slow corner within 5% of the period
     - every placement
   * - SRAM read
     - 0.31 ns of slack, 0.65 ns with 0.4 ns of useful skew
     - timing after the clock tree
   * - throughput
     - 130 Mvectors/s peak, at least 124.4 Mvectors/s measured
     - the testbench's sustained workload
   * - IR drop
     - 3% of each rail
     - static IR analysis of the routed grid
   * - hold buffers
     - under 2% of cell area
     - the hold-buffer area count after repair

Measured figures are entered in the run table in ``runs/``, each with the run
that made it.
