Leda-SIC interface guide
========================

This guide specifies what you see at the ports and registers of ``leda_sic``,
fully enough to verify the block from. The processing behind the ports is in
the specification (``doc/plan.rst``).

Ports
-----

Streams transfer a beat when valid and ready are both high at a rising edge of
``clk``. A source never waits for ready before raising valid, and holds data and
last while valid is high and ready is low. No stream accepts a beat while the
``run`` bit of the control register is clear, which a core reset clears; a
beat transferred at the edge at which a core reset takes effect is aborted
(Resets). A
16-bit sample is two's complement, and a complex sample has I in its low half.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Edge
   * - Grid
     - ``grid_valid``, ``grid_last``, ``grid_data[127:0]`` in; ``grid_ready`` out
     - clk
     - south
   * - Channel
     - ``chan_valid``, ``chan_last``, ``chan_data[127:0]`` in; ``chan_ready`` out
     - clk
     - south
   * - Decoded bits
     - ``dec_valid``, ``dec_last``, ``dec_data[63:0]`` in; ``dec_ready`` out
     - clk
     - south
   * - LLRs
     - ``llr_valid``, ``llr_last``, ``llr_data[71:0]`` out; ``llr_ready`` in
     - clk
     - south
   * - Register port
     - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]`` in;
       ``reg_ack``, ``reg_rdata[31:0]`` out
     - cfg_clk
     - north
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n`` in
     -
     - north
   * - Scan
     - ``scan_en``, ``scan_in[8:0]`` in; ``scan_out[8:0]`` out
     - clk (chains 0 to 7), cfg_clk (chain 8)
     - north

Every stream input is registered in a port register, and every output
(``grid_ready``, ``chan_ready``, ``dec_ready``, ``llr_valid``, ``llr_last``,
``llr_data``, ``reg_ack``, ``reg_rdata``) comes straight from a register.

Grid and channel beats
~~~~~~~~~~~~~~~~~~~~~~

Beat m of a grid packet holds REs 2m and 2m + 1 of both antennas. From the top
bits down it is {antenna 1 RE 2m+1, antenna 0 RE 2m+1, antenna 1 RE 2m,
antenna 0 RE 2m}, each 32 bits as {Q, I}. A channel beat has the same layout
and carries the channel estimates h. A packet ends with ``*_last`` on its final
beat, and a correct packet has ceil(N_RE / 2) beats. When N_RE is odd the
second RE of the final beat is ignored.

The nth grid packet, the nth channel packet and the nth ``dec`` packet since the
last core reset belong to one allocation. Clearing ``run`` only pauses the
streams, and the pairing carries on.

Decoded-bit packets
~~~~~~~~~~~~~~~~~~~

A ``dec`` packet is a two-beat descriptor followed by ceil(K / 64) beats of
code-block bits, with ``dec_last`` on its final beat. Code-block beat j holds bits
64j to 64j + 63, bit k in position k mod 64. Bits at and above K in the final
beat are ignored. A descriptor with the skip flag set is a packet of the two
descriptor beats alone. Reserved fields are ignored.

.. list-table:: Descriptor beat 0
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - ``k``
     - code-block size K, a legal turbo code-block size
   * - 28:16
     - ``f1``
     - QPP coefficient f1, below K
   * - 44:32
     - ``f2``
     - QPP coefficient f2, below K
   * - 49:48
     - ``rv``
     - redundancy version, 0 to 3
   * - 54:52
     - ``carrier``
     - component carrier, 0 to 7, which selects the configuration set
   * - 56
     - ``skip``
     - the far decode failed: discard this allocation's grid and channel packets

.. list-table:: Descriptor beat 1
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 14:0
     - ``ncb``
     - circular-buffer size Ncb, from Kpi to 3 Kpi
   * - 27:16
     - ``n_re``
     - number of REs N_RE, 1 to 2,048
   * - 62:32
     - ``c_init``
     - scrambling sequence initial value

The legal code-block sizes are those of 3GPP TS 36.212, Table 5.1.3-3: 40 to 512
in steps of 8, 528 to 1,024 in steps of 16, 1,056 to 2,048 in steps of 32 and
2,112 to 6,144 in steps of 64.

LLR beats
~~~~~~~~~

Each LLR beat holds 12 LLRs, LLR j in bits 6j + 5 to 6j. The LLRs are in RE
order, and within an RE in the order of the near user's bits b0 to b(Q-1). An
allocation gives N_RE x Q LLRs, zero-padded to whole beats, with ``llr_last`` on
its final beat. Q is 2, 4 or 6 for QPSK, 16QAM and 64QAM.


Registers
---------

The register port is a four-phase handshake on ``cfg_clk``. You raise ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The block raises
``reg_ack``, with ``reg_rdata`` valid for a read, and holds it until you drop
``reg_req``. ``reg_ack`` then falls, and you may raise the next request once it
has fallen. Addresses are word addresses. Reads of unlisted addresses return
zero and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``CONTROL``
     - R/W
     - bit 0 ``run``: the streams accept beats only while it is set
   * - 0x01
     - ``STATUS``
     - R
     - bit 0 an allocation is in progress: set from the acceptance of an
       allocation's first ``dec`` beat until its final LLR beat has been
       transferred and its grid and channel packets have ended, or until it is
       counted as discarded; bits 10:8 carrier and bits 23:16 generation of the
       configuration set taken by the last accepted descriptor
   * - 0x02
     - ``ERROR``
     - R/W1C
     - sticky flags, cleared by writing one: bit 0 ``desc``, bit 1 ``cb_length``,
       bit 2 ``grid_count``, bit 3 ``chan_count``
   * - 0x03
     - ``ALLOC_COUNT``
     - R
     - allocations whose final LLR beat has been transferred
   * - 0x04
     - ``DISCARD_COUNT``
     - R
     - allocations discarded by the skip flag or by an error, counted when
       the discarded allocation's last packet ends
   * - 0x10 + 4c
     - ``STAGE_AMP`` of carrier c
     - R/W
     - bits 15:0 far amplitude a_f, bits 31:16 near amplitude a_n
   * - 0x11 + 4c
     - ``STAGE_MOD`` of carrier c
     - R/W
     - bits 1:0 near modulation (0 QPSK, 1 16QAM, 2 64QAM), bits 15:8 LLR
       scale m, bits 19:16 LLR shift s
   * - 0x12 + 4c
     - ``COMMIT`` of carrier c
     - R/W
     - a write makes the staging set active; a read returns the set's
       generation, which each commit increments (8 bits)
   * - 0x30 + 4c
     - ``ACTIVE_AMP`` of carrier c
     - R
     - the active set's amplitudes
   * - 0x31 + 4c
     - ``ACTIVE_MOD`` of carrier c
     - R
     - the active set's modulation and scaling

Reserved bits read as zero, and writes to them are ignored.

``desc`` is raised at descriptor beat 1, ``cb_length`` at the beat that ends
the packet early or at the first beat beyond its length, ``grid_count`` and
``chan_count`` once the allocation has issued its last RE and both of its
packets have ended. ``ALLOC_COUNT`` counts at the final LLR beat and
``DISCARD_COUNT`` at the end of the discarded allocation's last packet. Each of
these, and ``STATUS``, moves within 4 ``clk`` cycles of its event.

The amplitudes are unsigned with 15 fraction bits, so 0x8000 is 1.0. A core
reset sets every staging and active set to a_f = 0x5A82, a_n = 0x2D41, QPSK,
m = 0x40, s = 4, clears every generation, ``CONTROL``, ``ERROR`` and both counters.

An allocation takes the active set of its carrier in the cycle its descriptor's
second beat is accepted. A commit copies the whole staging set in one core
cycle. A descriptor accepted before the commit's ``reg_req`` rises therefore
gets the old set, one accepted after its ``reg_ack`` rises gets the new set, and
one accepted in between gets either set whole, never a mix. ``STATUS`` shows the
generation that the last accepted descriptor took.

Requests that meet
------------------

Where two requests can meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A ``COMMIT`` write to carrier c and the acceptance of a descriptor beat 1
       for carrier c
     - Accepted before the commit's ``reg_req`` rises: the old set. Accepted
       after its ``reg_ack`` rises: the new set. In between: either set, whole.
       ``STATUS`` bits 23:16 give the generation taken.
   * - A ``STAGE_AMP`` or ``STAGE_MOD`` write and a descriptor for that carrier
     - The descriptor takes the active set, which a staging write never
       changes.
   * - The ``dec`` beat with ``dec_last`` while the previous allocation is still
       reading ``rm_buffer``
     - ``dec_ready`` stays low for that beat until the previous allocation's
       final ``rm_buffer`` read has been issued. Beats before it are accepted
       as soon as the code-block SRAMs are free.
   * - ``llr_ready`` low
     - ``llr_valid``, ``llr_last`` and ``llr_data`` hold. The engine stops issuing
       REs once the output FIFO's credits run out, and the grid, channel and
       ``dec`` streams stop in turn when their stores fill. No beat is lost.
   * - Grid or channel beats of the next allocation while the current one is
       still cancelling
     - ``grid_ready`` (``chan_ready``) may take the first beat of the next packet
       once the current packet has ended, and then stays low until the current
       allocation has issued all its REs and both of its packets have ended.
   * - A grid packet that arrives after its allocation's encode phase
     - The cancel phase waits for each RE's words. LLRs are exact.
   * - An ``ERROR`` write of one to a flag in the cycle that raises the flag
     - The flag stays set.
   * - A read of ``ALLOC_COUNT`` or ``DISCARD_COUNT`` in the cycle it counts
     - Either value.
   * - A ``dec_last`` earlier than expected
     - It is taken at once, because that allocation is discarded. Only the
       beat at which ``dec_last`` is expected is held.
   * - A request raised while the core is still in reset
     - Acknowledged without its write. A request that reaches the core in the
       last 20 ns of the reset may instead take effect after it.
   * - ``run`` cleared while an allocation is in flight
     - The streams stop accepting beats at once. The engine finishes whatever
       its accepted beats allow and then waits. Setting ``run`` again resumes
       the streams where they stopped.


Malformed input
---------------

No malformed input hangs the engine. Each outcome below leaves the following
allocation intact, and sets the ``ERROR`` flag named.

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - K not a legal size, f1 or f2 not below K, Ncb outside Kpi to 3 Kpi, N_RE
       of 0 or above 2,048, or a reserved near modulation in the carrier's active
       set
     - ``desc``; the allocation is discarded: its ``dec`` packet is taken up to
       ``dec_last``, its grid and channel packets are taken up to their last
       beats, and no LLR leaves
   * - skip flag set
     - no flag; the allocation is discarded as above and ``DISCARD_COUNT``
       counts it
   * - ``dec_last`` earlier or later than beat 2 + ceil(K / 64), or on the first
       descriptor beat
     - ``cb_length``; the allocation is discarded
   * - grid packet of other than ceil(N_RE / 2) beats
     - ``grid_count``; N_RE x Q LLRs leave as usual. The LLRs of REs that the
       packet delivered are exact, and the others are unspecified. Beats beyond
       the 1,024th are taken and dropped
   * - channel packet of other than ceil(N_RE / 2) beats
     - ``chan_count``, with the same outcome

A discarded allocation still counts as the nth allocation for the pairing of
the three streams, and raises no ``grid_count`` or ``chan_count`` flag. Every
packet has at least one beat, since its last beat carries ``*_last``.

Where one packet breaks several rules, one flag is raised. A descriptor error
gives ``desc`` alone, whatever the packet's length. A packet that ends on its
first beat gives ``cb_length``, whatever that beat holds. The fields of a skip
descriptor are not checked, and a skip packet of more than two beats gives
``cb_length``.


Resets
------

Both resets are asynchronous at the pins and are synchronized inside the
block. The registers take their reset values at the third rising edge of
their own clock after the pin falls, and the outputs may move as in normal
operation until then. A transfer at that edge is aborted with the traffic in
flight. The registers keep taking their reset values up to the second edge
after the pin rises. The core is in reset while the synchronized ``rst_n`` is
active.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does
   * - ``rst_n`` alone
     - 40 ns
     - Aborts every allocation in flight, returns every register to its reset
       value (``run`` clear, configuration sets at their defaults), and drops
       ``grid_ready``, ``chan_ready``, ``dec_ready`` and ``llr_valid``. The readys
       stay low until you set ``run`` again, which you do once the stream sources
       have dropped their unfinished packets, so that the three streams restart
       at one allocation. A register access in progress either takes effect
       before the reset or not at all, and is acknowledged either way. A read
       returns the value from before or from after the reset.
   * - ``cfg_rst_n`` alone
     - 30 ns
     - Drops ``reg_ack``. The core and the streams are untouched. An access whose
       request has reached the core completes there. The port takes the next
       request once the core's acknowledge of the last one has fallen. Drop
       ``reg_req`` while ``cfg_rst_n`` is low. A request that is still high
       after the reset ends is taken as a new one.
   * - both
     - as above
     - Each acts as above.

A new request may be raised in the first ``cfg_clk`` cycle after either reset
ends. It is acknowledged as usual, after any acknowledge still draining from
before the reset.
