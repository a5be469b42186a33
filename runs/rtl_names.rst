Register names of the lane control's row flags
==============================================

Finding
-------

The whole sign-off run of ``3933166`` failed its RTL check on 27 registers
whose next state differed from the RTL with registers paired by name, the
same nine in each of lanes 0 to 2: ``in_flight[2:0]``,
``u_control.all_issued[0]`` and ``[2]``, ``u_control.fetch_valid``,
``u_control.issue_next``, ``u_control.request_valid`` and
``u_window.write_free`` (``runs/signoff_closing.rst``).

The cause is the naming of one-bit unpacked arrays. The lane control declared
the flags of its three rows as ``logic active [3]`` and the like (``active``,
``all_issued``, ``last_issued``, ``ref_ready``, ``cur_ready``,
``group_valid``, ``before_frame``). Synthesis names element ``r`` of such an
array ``active[r]``. The RTL reading that the sign-off check writes into its
run folder stores the array as one three-bit signal whose bit 0 is element 2,
and that bit also takes the name ``active[0]``. Paired by name, row 0 of the
netlist met row 2 of the RTL. Where the logic treats the rows alike, the
exchange of rows 0 and 2 leaves every next state equal; where a row is chosen
by the slot counter (the request row, the issue turn), it does not, and those
are the nine registers above.

How it was found
----------------

Read here, not kept as a script: the RTL was read by the commands that the
check wrote into its run folder (``rtl/read_slang-written/read.ys`` of the
release run, written to a scratch folder), and the next state of
``u_lane_0.u_control.fetch_valid`` was evaluated in it and in the synthesized
netlist over all 524,288 states of its 19 inputs (the registers ``phase``,
``slot``, ``active``, ``all_issued``, ``cur_ready``, ``group_valid``,
``fetch_row`` and ``fetch_valid``; the lane's clock gate is the same in both).

.. list-table::
   :header-rows: 1

   * - Comparison
     - States that differ
   * - netlist against the RTL reading, inputs paired by name
     - 10,080 of 524,288
   * - netlist against the function written out from the RTL text by hand
     - 0
   * - RTL reading against that function with rows 0 and 2 exchanged
     - 0
   * - netlist against the RTL reading of ``9865fd1``, paired by name
     - 0 (``fetch_valid`` and ``request_valid`` of lanes 0 and 3, 65,536
       random states each)

Lane 3 differs in the same way under name pairing, yet the check passed it in
both whole runs; why is not known here.

Change
------

``9865fd1`` declares the seven flags as packed vectors (``logic [2:0]
active``), whose bit ``r`` is row ``r`` under both namings. No statement
changed, and every index into them stays in range as before
(``runs/rtl_inrange.rst``). The arrays of wider entries (``column``,
``row_line`` and the rest) keep their declarations: their bits carry two
indices in the netlist and one flat index in the RTL reading, so no name
pairs them wrongly, and neither whole run of ``3933166`` listed one of
them as differing or unmatched.

Result
------

The whole chain was redone on ``9865fd1``: bench, coverage and mutants,
synthesis, layout with the ECO, the own checks and the whole sign-off run
(``runs/signoff_closing.rst``). The RTL check then passed every item:

::

   pass outputs: 349 of 349 outputs proved equal to the RTL
   pass registers: 15420 of 15893 registers' next states proved equal to the RTL
   pass clocks: 15893 of 15893 registers' clocks and edges proved equal to the RTL
   pass resets: 15893 of 15893 registers' resets and sets proved equal to the RTL
   pass macros: 4260 of 4260 macro inputs proved equal to the RTL
   pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

The 473 registers not proved are datapath bits that the check left
undecided (278 of ``difference``, 194 of ``digits``, one of ``row_level``),
and they rest on the random runs, as its rules allow. Before the change the
check counted 15,839 registers (``whole-3933166``).
Synthesis gives 107,260 cells, against 107,386 for ``a411022``.
