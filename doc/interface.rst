Interface
=========

The refiner ``mvr`` has two clock domains. The core domain (``clk_core``,
130 MHz) holds the stream ingest, the reference windows, the current line
store, the update lanes and the output packer. The fabric domain
(``clk_fabric``, 200 MHz) holds only the pass-through of the interpolator's
read-return bus. No signal crosses between the two domains.

Every stream port uses a valid/ready handshake. A beat is transferred on a
rising edge of ``clk_core`` where both valid and ready are high. A source
must hold a beat and its sideband stable while valid is high and ready is
low. Ready may depend on nothing but state, so it never waits for valid.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 7.692 ns
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer
   * - ``clk_fabric``
     - in
     - 1
     -
     - pass-through clock, 5.000 ns, asynchronous to ``clk_core``
   * - ``north_ref_data``
     - in
     - 64
     - clk_core
     - eight reference pixels, pixel ``8k+i`` in bits ``8i+7:8i``
   * - ``north_ref_first``
     - in
     - 1
     - clk_core
     - marks the first beat of a reference frame
   * - ``north_ref_pair``
     - in
     - 2
     - clk_core
     - pair number of the frame, read only with ``north_ref_first``
   * - ``north_ref_valid``
     - in
     - 1
     - clk_core
     - reference beat valid
   * - ``north_ref_ready``
     - out
     - 1
     - clk_core
     - reference beat accepted
   * - ``north_cur_data``
     - in
     - 64
     - clk_core
     - eight current pixels, or a configuration word
   * - ``north_cur_cfg``
     - in
     - 1
     - clk_core
     - marks a configuration beat
   * - ``north_cur_valid``
     - in
     - 1
     - clk_core
     - current beat valid
   * - ``north_cur_ready``
     - out
     - 1
     - clk_core
     - current beat accepted
   * - ``south_data``
     - out
     - 64
     - clk_core
     - two vector records, the even pixel in bits 31:0
   * - ``south_stripe``
     - out
     - 2
     - clk_core
     - stripe of the records
   * - ``south_row``
     - out
     - 11
     - clk_core
     - frame line of the records
   * - ``south_first``
     - out
     - 1
     - clk_core
     - first beat of a stripe row (column ``480 * stripe``)
   * - ``south_valid``
     - out
     - 1
     - clk_core
     - vector beat valid
   * - ``south_ready``
     - in
     - 1
     - clk_core
     - vector beat accepted
   * - ``pass_w_data``
     - in
     - 256
     - clk_fabric
     - read-return data from the west
   * - ``pass_w_tag``
     - in
     - 7
     - clk_fabric
     - read-return tag from the west
   * - ``pass_w_valid``
     - in
     - 1
     - clk_fabric
     - read-return valid from the west
   * - ``pass_e_data``
     - out
     - 256
     - clk_fabric
     - ``pass_w_data`` two cycles later
   * - ``pass_e_tag``
     - out
     - 7
     - clk_fabric
     - ``pass_w_tag`` two cycles later
   * - ``pass_e_valid``
     - out
     - 1
     - clk_fabric
     - ``pass_w_valid`` two cycles later
   * - ``pass_e_credit``
     - in
     - 4
     - clk_fabric
     - credit return from the east
   * - ``pass_w_credit``
     - out
     - 4
     - clk_fabric
     - ``pass_e_credit`` two cycles later
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs; chain 15 is the clk_fabric chain
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs, tied low in the RTL and driven by the chains
       after scan insertion

Frames and pairs
----------------

A frame pair is one reference frame (the previous picture) and one current
frame of the same size. The current stream carries a configuration beat
(``north_cur_cfg`` high) and then the current frame in raster order, ``W/8``
beats per line. The reference stream carries the reference frame in raster
order, with ``north_ref_first`` high on its first beat and
``north_ref_pair`` giving the pair number. The pair number counts frame
pairs modulo 4 and is repeated in the configuration beat.

Configuration beat
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Legal range
     - Outcome when out of range
   * - 10:0
     - width ``W`` in pixels
     - 8 to 1920, multiple of 8
     - rounded down to a multiple of 8, then limited to 8 to 1920
   * - 26:16
     - height ``H`` in lines
     - 1 to 1080
     - limited to 1 to 1080
   * - 29:28
     - pair number
     - any
     -
   * - 31:30
     - pass number, read at ``LANES`` below 4 only
     - 0 to the frame's last pass
     - the copy is dropped by the pairing rule
   * - 39:32
     - gain ``g``, unsigned
     - any
     -
   * - 44:40
     - shift ``s``
     - any
     -
   * - 54:48
     - horizontal clamp ``cx`` in eighth pixels
     - 0 to 96
     - limited to 96
   * - 62:56
     - vertical clamp ``cy`` in eighth pixels
     - 0 to 64
     - limited to 64

Other bits are ignored. The limited values are the ones used everywhere,
including the number of beats taken as the frame.

Vector records
--------------

Each pixel of the current frame gets one 32-bit record.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``vx``, final horizontal vector, two's complement, eighth pixels
   * - 15:8
     - ``vy``, final vertical vector, two's complement, eighth pixels
   * - 31:16
     - residual, the sum of absolute displaced frame differences at the
       start vector, saturated at 65535

Stripe ``s`` covers columns ``480s`` to ``min(480s + 479, W - 1)``, and
there are ``ceil(W / 480)`` stripes. A stripe row is the records of one
stripe on one line. It is sent as beats of two records, the lower column
in bits 31:0, in column order, tagged with ``south_stripe = s`` and
``south_row = y``. ``south_first`` is high on the beat that holds column
``480s``. Beats of different stripe rows may interleave in any order. Within
one stripe row the order is strict. Beats of one stripe leave in frame order,
so a stripe row is complete before the same stripe row of the next frame
begins. The receiver restarts its column count at every ``south_first`` and
drops a partial row of the same tag.

Frame start and pairing
-----------------------

The ingest starts a frame when a configuration beat is at the head of the
current stream and a first beat is at the head of the reference stream. If
their pair numbers are equal, both are accepted and the frame starts. If not,
the stream that is behind is dropped up to its next frame start: with
``d = (ref_pair - cfg_pair) mod 4``, a ``d`` of 1 or 2 drops the current
frame (its configuration beat and every beat up to the next configuration
beat), and a ``d`` of 3 drops the reference frame (every beat up to the next
first beat). Dropped beats are accepted and discarded. Between frames, a
reference beat without ``north_ref_first`` and a current beat without
``north_cur_cfg`` are accepted and discarded in the same way.

The rule takes a ``d`` of 1 or 2 as the current stream behind and a ``d`` of 3
as the reference stream behind, so the fetch must never let the reference
stream run more than two pairs ahead of the current stream, nor the current
stream more than one pair ahead of the reference stream. Beyond these limits
the stream that is ahead is dropped instead until it is four pairs ahead, and
the frames started after that take their reference and current pictures from
different frame pairs.

A reference beat with ``north_ref_first`` high that arrives in the middle of
a reference frame ends nothing, so the source must send whole frames. A
configuration beat in the middle of a current frame is treated as a pixel
beat. The source must send exactly ``W * H / 8`` pixel beats after each
configuration beat.

Because ready never depends on the beat offered, a configuration beat or
first beat is accepted on its port before the rule above is applied. Once
one is accepted, its stream accepts nothing more until the rule has decided.
The frame's beats then follow, or the dropped frame's beats are accepted and
discarded as they come.

The next frame's configuration beat and first reference beat are accepted
only after every lane has retired the last vector of the current frame. Once
the last beat of a frame has been accepted on a stream, that stream's ready
stays low until then. A frame therefore never shares the windows, the line
store or a setting with the frame before it. When either beat is accepted, at
most ``6 * LANES + 1`` beats of the frame before (25 at ``LANES = 4``) are
still to be sent on the south port (at most six in each lane's beat queue and
one in the port register).

At ``LANES`` below 4, a frame pair is sent ``ceil(ceil(W / 480) / LANES)``
times, once for each pass, each time with its own configuration beat and a
new pair number. Pass ``p`` processes stripes ``p * LANES`` to
``p * LANES + LANES - 1``, and lane ``l`` takes stripe ``p * LANES + l``.
At two lanes this is once up to ``W = 960`` and twice above.

The configuration beat of each copy carries its pass number in bits 31:30,
and the ingest takes the pass from there. It keeps no count of passes, so a
core reset between or during passes, or a copy dropped by the pairing rule,
never shifts the stripes of a later copy. A copy whose pass number is beyond
the last pass of its width (any pass above 0 up to ``W = 960`` at two lanes,
or 2 and 3 above it) is treated as a frame out of step. Its configuration
beat and pixel beats are dropped, and the reference copy of the same pair
number is then dropped by the next copy's pairing. The pass number is judged
only when the pair numbers are equal. At ``LANES = 4`` the bits are ignored.

Reset
-----

``rst_core_n`` resets the whole core domain and nothing else. While it is
low, and until its synchronized release reaches the core registers, both
north ready outputs and ``south_valid`` are low, so no port transfers
anything. Both north readies rise after the third ``clk_core`` edge that
follows the release in functional mode, and after the first in shift mode.
Every frame in flight is lost: no further beat of it is sent on the
south port. After the release, reference beats are dropped until a first
beat, and current beats until a configuration beat, and the pairing rule
above then decides which frame starts. A beat offered in the first cycle after
the release is judged by the same rules.

The pass-through has no reset and never stops. ``pass_e_data``,
``pass_e_tag`` and ``pass_e_valid`` equal ``pass_w_data``, ``pass_w_tag``
and ``pass_w_valid`` of two ``clk_fabric`` edges earlier, and
``pass_w_credit`` equals ``pass_e_credit`` of two edges earlier, through a
core reset too. The outputs are unknown for the first two edges after power-up.

Shared resources
----------------

Window slot, write against read
  A reference line is written into slot ``Y mod 24`` only after every row
  that reads the line it replaces (line ``Y - 24``) has retired its last
  vector, and a row issues a vector only when every line it may read is
  complete in the window. A read and a write of one slot therefore never meet.

Current line store, four lanes
  The store serves the lanes in fixed slots, so no lane waits for another. A
  current line ``Y`` is written only after every row that reads line ``Y - 6``
  has retired its last vector.

Packer, between lanes
  Lanes whose beats are ready at once are served in round-robin order. The
  order of beats from different stripe rows is free; within a stripe row it
  is column order.

Configuration against frames in flight
  A configuration beat is accepted only when no vector of the previous frame
  is in flight, so every vector of a frame uses that frame's configuration.
