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

The repository's reference model computes this section bit for bit.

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
     - per-lane and per-slot pairing of records into beats, one 6-entry beat
       queue per lane with each entry written through its own clock gate,
       round-robin service, tags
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
the slow corner of a 7.692 ns period (the SRAM's Liberty model), so a read
takes the SRAM for a whole cycle and the read data is captured in registers
at the ``A_DOUT`` pins with no logic in front of them.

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

The wrapper drives ``A_MEN`` and ``A_REN`` from the same enable register, so
that no gate stands between the caller's register and either pin. A write
therefore also reads, and the written word appears on ``A_DOUT``
(write-through). No reader takes it.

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
set, so a clamped patch never needs more than three reads in any SRAM either.
The three reads of a vector take three cycles:

.. list-table::
   :header-rows: 1

   * - Read
     - Words
     - SRAMs enabled
   * - first
     - lines 0 to 2 of the first word
     - all three
   * - second
     - line 3 of the first word, lines 0 and 1 of the second word
     - those whose word is needed
   * - third
     - lines 2 and 3 of the second word
     - those whose word is needed

The first read enables all three SRAMs of the window even when the patch is
clamped. ``A_MEN`` must come straight from a register, and the first read's
enable register is loaded in the cycle before cycle 0, before the vector is
known. The second and third reads enable an SRAM only when the patch needs its
word, that is when the patch spans four distinct lines or two words.

With ``|vx| <= 96`` a patch reaches 13 columns to the left and 14 to the right
of its pixel, which lies inside the 16-pixel margins of the window. With
``|vy| <= 64`` it reaches lines ``y - 9`` to ``y + 10``. The three rows in
flight in a lane therefore read 22 lines, and the two spare slots take the
next lines in advance.

Line indices are limited to ``0 .. H - 1`` and column indices to ``0 .. W -
1`` before the slot and word addresses are formed, because the limits that
cycle 0 compares against already hold the frame's edges (see Row loop). A
window word outside the frame (left of column 0 in stripe 0, or right of
column ``W - 1``) is never written and never read, and a slot that still holds
a line of the previous frame is never addressed.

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
its vector register to the next. Its issue is decided two cycles ahead, in the
turn before its own:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - -3
     - the row's column, word, slot and line taken for its turn
   * - -2
     - the row's distances to the stripe's right end and the frame's bottom,
       the issue decision
   * - -1
     - limits of the vector's whole steps (each the least step that passes a
       word or line boundary or the frame's edge), candidate word addresses,
       slot group and residue of the line above the pixel, tag, enables of
       the first read
   * - 0
     - start vector, compares of its whole steps with the limits, choice of
       the first word among four and of the first line's slot (line 0 above
       the frame, line ``H - 1`` below it), addresses of the first read,
       enables of the second
   * - 1
     - first read, addresses and enables of the second and third reads, the
       first column's offset in its word, line and column selects of a
       clamped patch
   * - 2
     - second read, the first read's words turned to the first column by
       shifts of four, two and one pixels and put in residue order
   * - 3
     - third read, the second read's words turned
   * - 4
     - the third read's words turned, pixel select of the 16 patch pixels
       with clamped lines and columns repeated, current neighbourhood from
       the row's pixel registers
   * - 5
     - horizontal interpolation ``8 p0 + fx (p1 - p0)`` on the four patch
       lines, horizontal differences kept
   * - 6
     - vertical differences ``Gy = h1 - h0``, displaced frame differences
       ``e = 64 c - 8 h0 - fy Gy``, Booth digits of ``Gy``
   * - 7 to 11
     - dot products, gain steps, rounding, add and clamp, in the table below

From cycle 7 the datapath forms the three sums in turn on one dot-product
tree, and the two steps on one gain multiplier:

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``vy``
     - ``vx``
     - Residual
   * - 7
     - partial products of ``e Gy``, first five carry-save levels
     - ``Gx = (8 - fy) d0 + fy d1`` from the horizontal differences, its
       Booth digits
     -
   * - 8
     - last four levels and the adder (``Sy``)
     - partial products of ``e Gx``, first five levels
     - signs of ``e`` as factors of -1 and +1
   * - 9
     - gain product
     - last four levels and the adder (``Sx``)
     - partial products, first five levels
   * - 10
     - rounding, add and clamp
     - gain product
     - last four levels and the adder (``R``)
   * - 11
     - output register
     - rounding, add and clamp
     - saturation to 16 bits, output register

Each read's address and enable are on the SRAM pins in the cycle before its
read cycle, so the first read's addresses end cycle 0. The start vector comes
straight from the datapath's output registers when the row's vector of the
previous turn has just completed, through one AND-OR gate per bit, and from
the row's held vector otherwise. The whole steps have a second copy of that
select for the compares. The compares are the only arithmetic of cycle 0,
because the limits were formed a cycle ahead from the row's position and the
frame's edges.

Cycles 5 to 11 are the lane datapath, ``mvr_lane_datapath``, whose inputs are
registers written at the end of cycle 4 and whose outputs are registers
written at the end of cycle 11 (a latency of 7). The residual is the tree's
sum of ``e`` times the sign of ``e``. The tree takes a vector for three
consecutive cycles and the gain multiplier for two, so the datapath accepts at
most one vector every four cycles, and an assertion in the datapath checks
this spacing. ``vy`` passes to its output
register from a copy of the step's result register, so that the result
register itself drives only ``vx``.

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
takes 5,760 cycles, and the three rows of a lane start 1,920 cycles apart on
average, so every 1,920 cycles one row ends, one row starts, and one new
reference line is needed. A window line needs 64 writes, about 22 in each
SRAM, against 480 free cycles in those 1,920.

A row hands its slot to the next row at its last vector's cycle 3, once that
vector's reads are done, and keeps only its line number until the record
leaves. The next row starts in the following cycle, with its left pixel
already shifted in. That pixel (column ``480s - 1``, or column 0 again in
stripe 0) is fetched on the row's three lines before the start, in a
request slot that the lane's rows leave free, so the new row needs one word
from the store and two shifts, which end by cycle 3 of its first vector. It
issues in the slot's next turn, 12 cycles after the last vector of the row
before. Rows 1 and 2 start when the row above has issued ``stagger``
vectors, a little under a third of the stripe (157 of 480), so with full
stripes the rows of a lane start 1,888, 1,888 and 1,984 cycles apart.

A slot issues a vector only when every line that its patch and its current
neighbourhood may need is complete in the window and the store, and when the
packer has room for the record. A lane issues only while its vectors in
flight are fewer than the free entries of its beat queue. A vector counts as
in flight from its issue decision until one cycle after the packer has taken
its record, so up to four vectors are in flight at a decision. With the south
port ready the beat of the oldest of them can still be queued, and six
entries keep a lane at full rate. Otherwise the slot passes empty. ``A_MEN``
stays low in its read cycles, the row's vector register holds its value, and
a vector already in flight completes. The SRAMs, their write ports and the
slot counters never stop, so missing input on either north stream and
back-pressure on the south port are handled alike in every lane.

Clock gates stop a lane's control and datapath between frames, and load
registers that change only in a known phase of the slot or on a push (the
configuration, the lane's turn and stage registers, the rows' pixel
registers, the packer's queue entries). None of them stops a pipeline with
reads in flight.

Frame sequence
--------------

A frame starts when the ingest accepts a paired configuration beat and first
reference beat. Before the first vector, window writes use every cycle. Row
0 issues its first vector as soon as lines 0 to 10 are in the window (2,651
cycles after the first reference beat of a full-width frame at one beat per
cycle), in every active lane within a few cycles of the others. Rows 1 and
2 issue their first vectors 1,888 and 3,776 cycles after row 0, and row 3 at
5,760, when row 0 hands over its slot. Once row 0 runs, the window takes the
reference stream only in the cycles that the lanes' reads leave free. At
``LANES = 4`` that is 240 beats in 320 cycles with one row of each lane
running, 480 with two and 960 with three, until lines 0 to 23 are in. At
``LANES = 2`` a pass writes only the beats of its own stripes and takes the
others at once, so a full-width line takes about 280 cycles with one row of
each lane running and 360 with two. From then on each row start needs one
line, 240 beats of the reference stream in 1,920 cycles.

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

   T(H) = 1920 H + O

cycles. The overhead ``O`` is 6,498 cycles less 32 for each row in
``(H - 1) mod 3``, since the rows start 1,888, 1,888 and 1,984 cycles
apart. It is made of the fill up to row 0's first vector (2,651 cycles),
the two-thirds-row ramp of the last row, which takes 5,760 cycles against
its share of 1,920 (3,840 cycles), and the 7 cycles from the last record to
its south beat. It does not grow with ``H``, so the rate of a shorter frame
is a lower bound on the rate of a 1080-line frame. The sustained
workload of the testbench streams a 1920 x 256 frame with the south port
always ready, and reports ``FIGURE mvectors_per_s`` from the first input beat
to the last output beat. It stays above 124.4 Mvectors/s for any ``O`` below
22,000 cycles.

In the testbench's workload on the RTL as it now stands the 1920 x 256
frame takes 498,018 cycles, 128.31 Mvectors/s, so ``O`` is 6,498 cycles. A
1080-line frame then takes about 2,080,000 cycles, 16.00 ms or 62.5
frames/s, which is 129.6 Mvectors/s. At ``LANES = 2`` two passes take
32.0 ms of the 33.3 ms of a 30 Hz frame.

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

The SRAM clock pins take a branch of the ``clk_core`` tree that is aimed
0.40 ns ahead of the mean arrival at the registers, and the clock report
accepts 0.30 to 0.50 ns at the slow corner. The lead gives the read path,
which ends at the ``A_DOUT`` registers, time beyond the SRAM's access time,
and it pays for hold at the SRAM inputs, where the SRAM's Liberty model asks
0.8 to 1.1 ns of hold on ``A_ADDR`` and ``A_DIN``. The same model gives
``A_ADDR`` and ``A_DIN`` a negative setup time (about -0.7 ns), but
``A_MEN``, ``A_REN`` and ``A_WEN`` need about +0.4 ns, so those three come
straight from registers.

.. list-table::
   :header-rows: 1

   * - Run ``freeze``, routed
     - Slow corner
     - Fast corner
   * - ``clk_core`` insertion delay, 15,324 registers
     - 1.83 to 2.35 ns, mean 2.23 ns
     - 0.80 to 1.02 ns, mean 0.97 ns
   * - ``clk_fabric`` insertion delay, 536 registers
     - 0.87 to 0.89 ns
     - 0.39 to 0.40 ns
   * - SRAM clock lead, 15 pins
     - 0.322 to 0.397 ns
     - 0.135 to 0.171 ns
   * - worst SRAM read path, setup
     - +0.371 ns
     -
   * - worst SRAM input, hold
     - +0.175 ns
     - +0.032 ns

The delays and leads come from the clock report of the flow, and the slacks
from the sign-off timing of the same layout. The slacks rest on the SRAM's
Liberty model.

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
536 flops (two stages of 264 bus bits and two of 4 credit bits). The core
flops are shared among chains 0 to 14 by location, each chain taking a strip
of the die with its ``scan_in`` and ``scan_out`` pins on the south edge below
it. The chains are stitched after global placement, so that most hops join
flops on one leaf buffer and their hold can be met with plain buffers. The
RTL ties ``scan_out`` low, and scan insertion drives it from the chains. On
the closing layout of ``9865fd1`` the core chains hold 993 to 1,114 flops
(15,845 flops in all with chain 15), so a full load takes 1,114 shift cycles,
44.6 us at 40 ns.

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

The die is a rectangle of 3:2 with its long side east to west. Its size was
derived from the synthesized netlist of the frozen RTL (commit ``34fa9df``)
so that standard cells and SRAMs fill 62% of the core at the start of
placement, and it stays fixed from then on:

.. math::

   A_{core} = (A_{cells} + A_{SRAM}) / 0.62

With every flop counted as its scan flop and the tie cells as they are
shared, the netlist holds 1.906 mm2 of cells and the SRAMs 2.252 mm2, so the
core needs 6.706 mm2. Margins of 10.08 um east and west and 11.34 um north
and south, snapped up to whole sites (0.48 um) and rows (3.78 um), give the
outline below. The figures are those of the layout run ``freeze``.

.. list-table::
   :header-rows: 1

   * - Item
     - Run ``freeze``
   * - die
     - 3204.00 x 2135.70 um, 6.843 mm2, aspect 1.500
   * - core
     - 3183.84 x 2113.02 um
   * - cell area at the start of placement
     - 1.897 mm2
   * - starting utilization
     - 61.67%
   * - final utilization
     - 64.41% (2.082 mm2 of cells)
   * - lane bands
     - 264.84 um (lane 3: 264.36 um)
   * - line-store band
     - 211.56 um
   * - north and south bands
     - 272.03 um each

A die of 62% passes the 7 mm2 limit of the specification above 1.95 mm2 of
cells, and below 1.73 mm2 it is too narrow for lane bands of about 250 um.
The flow checks the first bound at every run.

The SRAMs stand as upright strips (rotated, 191.34 x 784.48 um) in five tiles
from west to east: lane 0, lane 1, the current line store, lane 2 and lane 3.
Each tile has a stacked pair of SRAMs on one side and a single SRAM on the
other, with their pin edges facing the tile's own logic band between them.
Adjacent tiles are mirrored, so that SRAM backs meet and no channel is lost
between tiles. The strips are centred vertically, and the stacked pair
(1,568.96 um) leaves the north and south bands of 272.03 um. Each SRAM keeps
4 um free along its pin edge and 10 um at each end.

The ten SRAM columns take 1,913.40 um of the core width. The remaining
1,270.44 um is shared among the five bands in the ratio 5:5:4:5:5, with each
tile's east edge snapped to the site grid, and lane 3 ends at the core's last
whole site. The floorplan derives the band widths from the frozen die in this
way and does not fix them.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north band
     - stream ingest and configuration, north pins at the centre,
       ``clk_core`` and ``rst_core_n``
   * - lane region (four)
     - a fence over the lane's tile column, from the top of the corridor to
       the core's north edge, that holds the lane's cells
   * - line-store band
     - line store control, distribution to the lanes through the north and
       south bands
   * - south band
     - output packer at the centre, south and scan pins, the pass-through
       corridor in its bottom 120 um
   * - pass-through stages (two)
     - fences 300 um wide in the corridor, at a third and at two thirds of the
       core width, for the registers on the west and the east ports

A lane region is 647.52 um wide (647.04 um for lane 3) and 1,993.02 um high,
which leaves 0.84 mm2 beside its three SRAMs. After detailed placement in run
``freeze`` the cells fill 49.7% to 50.5% of it. The pins of a tile's SRAM pair
span 1,547 um, so the row loop's wires are budgeted at about 1.6 mm.

The pass-through runs east to west in the corridor, below the SRAM field, on
Metal3 and Metal5. Its west and east pins are placed at the same heights, so
that every bit runs straight. The committed pin order file of the flow lists
one west and east pin pair per line, from the south upwards: the valid, the
tag, the data from bit 0 and the credit. The rows are placed 0.42 um apart
from about 2 um above the core's south edge, alternately on Metal3 and Metal5,
so each layer carries 134 pins at a 0.84 um pitch and the 268 rows take
112.6 um of the 120 um corridor. ``clk_fabric`` enters on the west edge on
Metal3, two rows above the top pass-through row and still inside the
corridor. The north and south pins are 0.96 um apart, alternately on Metal2
and Metal4.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - Metal1
     - standard-cell rails (0.44 um), joined by via stacks to every TopMetal1
       strap they cross
   * - Metal2 to Metal4
     - signals, blocked over the SRAMs
   * - Metal5
     - signals (the pass-through among them), and straps of 1.6 um over the
       cell rows, a VDD and a VSS strap in every 75.6 um, joined to TopMetal1
       only
   * - TopMetal1
     - straps in VDD and VSS pairs running the die's height, which carry the
       block's supply pins
   * - TopMetal2
     - left to the chip

Signals route on Metal1 to Metal5. The Metal5 straps run east to west like
the rails. A strap over a rail would stop the via stacks of that rail and of
its neighbours of the same net, so each strap lies over the middle of a row.
The straps start above the pass-through corridor, whose Metal5 tracks carry
the bus, and stop at the SRAM columns.

Across the bands between SRAM columns the TopMetal1 pairs are about 40 um
apart. Over the rotated SRAMs the Metal4 supply pins run east to west, and
every TopMetal1 strap crosses them and reaches them through via stacks. The
SRAM's ``VDD!`` pins lie only within 38.8 um of its pin edge, and
``VDDARRAY!`` and ``VSS!`` cover the rest, so a block-wide TopMetal1 pitch
(75.6 um in the kit's grid) misses ``VDD!`` on some SRAMs. Each SRAM column
therefore gets a wide pair (5 um) over its ``VDD!`` zone and four pairs of
3 um about 40 um apart over the rest, placed by querying each SRAM's position
and orientation. These straps also feed the north and south bands beyond the
column's ends.

Static IR drop is at most 3% of each rail (36 mV of the 1.20 V supply on
``VDD`` and on ``VSS``). This is the block's own share, and the chip's grid
adds its own. In run ``freeze`` the flow's static analysis, at a toggle rate
of 0.2 on every net (257 mW at the slow corner), gives 0.16% on ``VDD`` and
0.17% on ``VSS``. The sign-off analysis, at the power of the testbench's
workload (167 mW, without glitch power), gives 0.09% and 0.08%.

Hold
----

Delay cells are not on the restricted list, so hold is repaired with plain
buffers. Hold buffers must stay under 2% of the cell area, and the SRAM input
hold buffers count inside this budget. The early SRAM clock branch keeps the
SRAM inputs within it, and scan hops are met by stitching by location. In run
``freeze`` the hold buffers take 0.90% of the cell area (2,504 buffers,
18,799 um2), of which 0.42% (1,150 buffers) stand before SRAM inputs.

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
     - Run ``freeze``
   * - cells
     - about 105,000 at ``LANES = 4``
     - synthesis
     - 107,136 (synthesis of ``34fa9df``)
   * - cell area
     - 1.9 mm2, at most 1.95 mm2 at the start of placement
     - the floorplan's utilization check
     - 1.897 mm2
   * - SRAMs
     - 15 x 0.150 mm2
     -
     - 2.252 mm2
   * - die
     - 3:2, at most 7 mm2, 62% starting utilization
     - the floorplan at RTL freeze
     - 6.843 mm2, aspect 1.500, 61.67%
   * - row loop
     - 12 cycles, placed slack at the slow corner within 5% of the period
     - every placement
     - +0.19 ns routed (worst of ``clk_core``, in the tree's cycle 8)
   * - SRAM read
     - 0.31 ns of slack, 0.65 ns with 0.4 ns of useful skew
     - timing after the clock tree
     - +0.371 ns routed, with leads of 0.322 to 0.397 ns (SRAM's Liberty
       model)
   * - throughput
     - 130 Mvectors/s peak, at least 124.4 Mvectors/s measured
     - the testbench's sustained workload
     - 128.31 Mvectors/s
   * - IR drop
     - 3% of each rail
     - static IR analysis of the routed grid
     - 0.16% on ``VDD``, 0.17% on ``VSS`` (toggle rate 0.2)
   * - hold buffers
     - under 2% of cell area
     - the hold-buffer area count after repair
     - 0.90%

The synthesis figure is taken before scan insertion. The sign-off limits
give a planned size of 210,000 cells, twice the budget above, on purpose.
That figure is the reference of the sign-off size check, which allows 1.5
times it, and synthesis settings alone move the count by up to a half. It
does not restate the budget, which the project measures itself (107,260
cells in the synthesis of ``9865fd1``).

The timing figures
come from the sign-off timing of the routed layout with its extracted
parasitics. The flow's placement report gives the worst slack of all paths
with ideal clocks, not of the row loop alone, so the loop's placed slack is
not recorded.

Two-lane part
-------------

The two-lane part ``mvr_2lane`` is a derivative for 30 Hz sources. It is the
same block at ``LANES = 2``, with nine SRAMs (three per lane and the three of
the current line store) and an outline of its own. Its ports, clocks, modes,
port budgets and pass-through are those of ``mvr``, and its scan has the same
16 chains and ports.

.. list-table::
   :header-rows: 1

   * - Item
     - ``mvr_2lane``
   * - top
     - module ``mvr_2lane``, with every port of ``mvr`` by name and width,
       which instantiates ``mvr`` at ``LANES = 2`` as ``u_mvr``
   * - function
     - that of release 1.2, with the residual at ``floor(sum |e| / 4)``
   * - stripes
     - lane 0 takes stripes 0 and 2, lane 1 stripes 1 and 3
   * - passes
     - one up to ``W = 960``, two above
   * - peak rate
     - 65 Mvectors/s, 62.2 Mvectors/s required (1920 x 1080 x 30)

Sources
~~~~~~~

The derivative is built from the residual ECO's sources. The checkout holds
the RTL, model, bench, cases and documents of ``mvr`` without the residual
change, which stays in the patches of the ECO that the build applies to a
copy of those files. The two-lane part is synthesized and simulated from that patched copy, with the
wrapper, so each file has one source and the derivative follows every later
change to it. The wrapper and the pass number below are the only RTL that
the derivative adds. Both lie in code that the four-lane part does not
elaborate, and ``mvr`` synthesizes to the same netlist with them.

Passes
~~~~~~

A frame pair is sent once for each pass, ``ceil(ceil(W / 480) / 2)`` times,
each copy with its own configuration beat and pair number. Pass ``p`` runs
stripes ``2p`` and ``2p + 1``. The configuration beat carries the pass number
in bits 31:30, which the four-lane part ignores, and the ingest takes it from
there. A counted pass would slip for good after a core reset between or
during passes, or after a pass-0 copy that the pairing rule drops, and every
later frame would then join stripes of two different pairs with no port
showing it. A copy whose pass number is beyond its width's last pass is
dropped like a frame out of step.

Two passes of a 1080-line frame take about 2,080,000 cycles each, 32.0 ms of
the 33.3 ms of a 30 Hz frame, or 64.8 Mvectors/s. The bench's workload
(1920 x 256 in two passes) reaches 62.2 Mvectors/s while the overhead of each
pass stays below about 22,000 cycles.

The bench runs the two-lane top with ``MVR_TOP`` set to ``mvr_2lane`` and
``MVR_LANES`` to 2. Its scoreboard and arbitration model follow the lane
count and the pass of each accepted configuration beat.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline was derived at the first synthesis as that of ``mvr``: with every
flop as its scan flop, shared ties and the spare gates, 1.033 mm2 of cells
and 1.351 mm2 of SRAM fill 62% of the core. It is fixed at 2432.64 x
1621.62 um (3.945 mm2, core 2412.48 x 1598.94 um).

Three tiles stand from west to east: lane 0, the current line store and
lane 1. Each has two upright strips with their pins facing the tile's band and
one flat SRAM (784.48 x 191.34 um) across one end, its pin edge towards the
band and 24 um from the strips. Every strip stands at the same height, since
the backs of neighbouring strips meet and their Metal4 supply bars would
short where strips are offset. The lane tiles stand on the pass-through
corridor with their flat SRAM at the south end. The line-store tile has its
flat SRAM at the north end, above the tops of all strips. Below its strips,
between the lanes' flat SRAMs, lies a pocket of about 805 x 208 um, and the
packer is held there, next to the south pins that it drives. The ingest and
the north pins are over the middle tile.

The channel between a flat SRAM and the ends of the strips carries the 85
pins that lie under each strip to the band, and it holds one row of cells
between the keep-outs. The tie cells of the SRAM's tied inputs are placed by
the position of the pins they drive, so those under the strips are tied from
that row. The registers that capture the line store's read data are placed
in the rows along its flat SRAM's pin edge, under their pins as far as the
band reaches, since their loads in the lanes would otherwise draw them north
of the SRAM, behind a wire round it. The flat SRAMs take 2,353.44 um of the core width,
and the rest is shared among the three bands (about 421 um each), so the
bands follow from the fixed die. Below about 0.94 mm2 of cells the die would
be narrower than the tiles, and the middle tile is then narrowed, with its
raised flat SRAM overhanging the lane columns. The corridor, pass-through
stages, pin order and grid are those of ``mvr``.

Spare cells
~~~~~~~~~~~

About 1% of the cell area is spare gates for later metal-only changes: 116
clusters of eight (two ``inv_2``, ``buf_2``, ``nand2_2``, ``nor2_2``,
``xor2_1``, ``mux2_1`` and ``a21oi_1``), shared among the units by cell area
and placed among each unit's cells. Their inputs are tied low and their
outputs unloaded, and they are fixed after detailed placement. Spare flops are
left out, because a spare flop without a clock does not help a metal-only
change and one with a clock loads the tree.

Low-power part
--------------

The low-power part ``mvr_lp`` replaces ``mvr`` in the chip's next spin. It
has the function of the current release, the outline, pins, SRAMs, clocks,
modes, port budgets and scan ports of ``mvr``, and it must take at most
150 mW at the workload (``func`` mode, typical corner, the activity of the
bench's ``+test=workload`` run), where the current release takes 165.58 mW.
Its throughput on the same run must stay at least 124.4 Mvectors/s.

.. list-table::
   :header-rows: 1

   * - Item
     - ``mvr_lp``
   * - top
     - module ``mvr_lp`` (also the GDS and LEF cell name), with every port of
       ``mvr`` by name and width, which instantiates ``mvr`` at
       ``LANES = 4`` and ``LOW_POWER = 1`` as ``u_mvr``
   * - function
     - that of the current release, with the residual at
       ``floor(sum |e| / 4)``. Every ready, valid and credit and every record
       on every port is the same in every cycle as the current release's for
       the same inputs
   * - outline and pins
     - the die of ``mvr``, and every pin at ``mvr``'s place, layer and size,
       in the same pass-through order
   * - floorplan
     - the five tiles, SRAM places, regions, corridor and grid of ``mvr``
   * - scan
     - 16 chains as in ``mvr``; every clock gate has its test enable on
       ``scan_en``
   * - spare cells
     - about 1% of the cell area, as in the two-lane part

The low-power part is built from the same patched sources as the two-lane
part. Every power change lies behind the parameter ``LOW_POWER`` (default 0),
in code that the released levels do not elaborate, and outside the hunks of
the residual change, so ``out_residual`` stays ungated.

Clock gates
~~~~~~~~~~~

Where a register group loads only in known cycles, ``LOW_POWER`` clocks it
through a clock gate whose enable is the valid bit, phase or event that
qualifies the group's readers, taken from registers of the cycle before. A
gated register keeps a value that the ungated design would have replaced, so
each group below is read only in cycles that follow one of its own loads.
The gates sit in the released gates' domains: the lane datapath's and lane
control's gates behind the lane gate, the window's, record's and line store's
on ``clk_core``.

In the lane datapath, cycle ``n`` of a vector is the cycle in which
``valid[n - 1]`` is high, and ``in_valid`` marks cycle 5.

.. list-table::
   :header-rows: 1

   * - Registers (each lane)
     - Enable
     - Loads at the end of
     - Read in
   * - ``row_level``, ``row_slope``, ``current``, ``start_x[5]``,
       ``start_y[5]``, ``tag_early``
     - ``in_valid``
     - cycle 5
     - cycles 6 and 7 (differences, gradients), and ``start_x[6]``,
       ``start_y[6]``, ``tag_late`` under their own enables
   * - ``difference``, ``start_x[6]``, ``start_y[6]``
     - ``valid[5]``
     - cycle 6
     - cycles 7 to 11 (tree, signs, step of y)
   * - ``start_x[7]``
     - ``valid[6]``
     - cycle 7
     - cycle 11 (step of x)
   * - ``tag_late``
     - ``valid[7]``
     - cycle 8
     - cycle 12, as ``out_tag``
   * - tree ``partial``, ``sum``
     - ``valid[6]`` to ``valid[8]``, ``valid[7]`` to ``valid[9]``
     - cycles 7 to 9, 8 to 10
     - the next stage
   * - step ``scaled``, ``final_value`` and ``final_copy``
     - ``valid[8]`` to ``valid[9]``, ``valid[9]`` to ``valid[10]``
     - cycles 9 and 10, 10 and 11
     - the next stage, and cycle 12 as ``out_vx``
   * - ``out_vy``
     - ``valid[10]``
     - cycle 11
     - cycle 12
   * - window write address and data
     - a write taken (``write_pending`` and ``write_free``)
     - the take's cycle
     - the next cycle, the memory's write
   * - window read captures
     - ``issued`` in phases 1 to 3
     - phases 1, 2 and 3 (the three reads' words)
     - phases 2 and 3, and phase 0 of the next slot
   * - ``second_read``
     - ``issued`` in phases 2 and 3
     - phase 2 (first read's words) and phase 3 (second read's words)
     - phase 3 (into ``first_read``) and the next phase 0
   * - ``first_read``
     - ``issued`` in phase 3
     - phase 3
     - the next phase 0
   * - record data, row, column and slot
     - ``out_valid``
     - cycle 12
     - the next cycle, by the packer under ``record_valid``
   * - line-store requests (enable, half, word)
     - the lane's request phase
     - the request phase
     - the next cycle, under ``request_valid``
   * - start vector
     - ``retired_first``
     - a row's first vector's retirement
     - a later row start
   * - each row's line, slot, held vector, next column, read enables and
       sources
     - any load of that row (a start of that row, a retired vector of its
       slot, a shift)
     - the cycle of the load
     - any later cycle; the registers keep their own load conditions

.. list-table::
   :header-rows: 1

   * - Registers (line store)
     - Enable
     - Loads at the end of
     - Read in
   * - read registers (192 bits)
     - a read two cycles before
     - the cycle in which the read's words leave the memories
     - the next cycle, the lane's fetch

The tree's two stages would reload the same value between vectors in the
ungated design, since the Booth digits reload the signs of the held
differences after cycle 8, so those stages hold exactly its contents. Every
other group differs from the ungated design only in cycles in which no reader
takes it. The window's words are
taken only for an issued slot, whose stage valid bit qualifies them. The
datapath's outputs are taken in cycle 12 under ``out_valid``, which is also
the cycle in which the row loop's bypass reads ``out_vx`` and ``out_vy``.

The pass-through stays ungated, with no reset and no enable. Its east
outputs are its west inputs of two ``clk_fabric`` edges earlier at all times,
and a stage held while valid is low would stay unknown from power-up to the
first beat. The line store's write data stays clocked every cycle, since a register
clocked apart from the write queue that it reads made the queue a memory for
sign-off's RTL reader. The Booth digits stay clocked every cycle as well. Behind a gate of their own, the
tree's launch clock arrived 0.33 ns after the partial sums' capture clock,
and the tree's first stage missed setup by 0.19 ns. Enables from ports or
from long compares are not used, so each
gate's enable is a short path from registers, and the skid buffers behind the
north ports, whose loads follow the port valid, stay as they are.

A gated clock arrives later than the ungated clock at the same leaf, and
hold into a gated register (for example ``first_read`` from
``second_read``, ``start_x[6]`` from ``start_x[5]``, ``tag_late`` from
``tag_early``, ``out_vy`` from ``final_copy``, and every scan hop from an
ungated flop into a gated one) is then harder. The clock tree balances
through the gates, the scan stitch keeps each gate's flops next to each other
on a chain, and hold is judged at the fast corner in both modes.

Power budget
~~~~~~~~~~~~

The budget is derived from sign-off's per-instance power of the released
layout at the workload (run ``whole-014ea15``, 165.58 mW), grouped by
``scripts/power_groups.py``. The low-power part must find 15.6 mW.

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
     - mW
   * - flops clocked every cycle (``clk_core``, no gate or the lane gate only)
     - 8,608
     - 53.05
   * - flops behind a phase or event gate
     - 6,701
     - 10.25
   * - pass-through flops (``clk_fabric``)
     - 536
     - 6.66
   * - clock tree buffers (leaf)
     - 2,441
     - 16.26
   * - clock tree buffers (other levels and SRAM branch)
     - 900
     - 9.23
   * - clock gates
     - 89
     - 0.29
   * - repair buffers (timing, slew, load and fanout)
     - 15,346
     - 14.87
   * - port buffers
     - 753
     - 2.50
   * - other logic (the lane datapath 19.98)
     - 83,605
     - 25.39
   * - SRAMs
     - 15
     - 26.76

A flop clocked every cycle takes 6.2 uW on average, most of it the internal
power of its clock pin, and one behind a gate that opens one cycle in four
takes 1.5 to 3.4 uW, by how often its data changes. About 4,900 of the flops
clocked every cycle load in at most three cycles of four (the lane
datapath's inputs, differences, tree and step stages, the window, the
records, the row state and the line store's registers). Gated, they save
about 3 uW each where they load once in four cycles and about 1 uW where
they load in three, and the leaf buffers behind the gates switch as seldom
as their flops. The sum, less the new gates' own power, was estimated at
about 19 mW. The clock tree's leaf buffers and the placement's repair
buffers were the next places to look.
