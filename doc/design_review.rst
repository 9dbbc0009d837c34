Design review
=============

The plan was reviewed independently against the requirements before any design work, and again on a second reading.
Each row gives the failing case that was shown, its severity, the change made and the test or run that covers it.
Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Four pipes run at full rate with 1,024-byte or 1,500-byte packets. A granted packet holds the single-port FIFO
       for 16 to 24 cycles while the gearbox has one word of space, and the egress falls to about 870 beats per
       kcycle.
     - serious
     - The gearbox keeps nine word entries in flops, shared by finished words and words read ahead from every
       eighth FIFO address, so a word sent from an entry frees the FIFO port for a write during a drain
       (specification, Data path). Four pipes at full rate give one beat a cycle with packets of one length up to
       4,096 bytes. Over random lengths of 1 to 4,096 bytes the egress stays at 998, because a packet is cut
       through when no pipe has a complete one at its head.
     - ``test=workload`` (a phase of 4,096-byte packets on all four pipes that fails below 1000, and
       ``egress_beats_per_kcycle`` over 1 to 4,096 bytes), ``test=backpressure`` (1,500-byte packets at full rate)
   * - DR-2
     - The last barrier arrives while a 24-beat packet is granted, and the marker leaves 26 cycles later. Four
       completions in one cycle also queue behind a five-cycle build.
     - serious
     - The marker is finished when the context is created, and only two row reads remain. While a marker is due,
       only complete packets that end before it is staged are started. The count starts at the first packet
       boundary.
     - ``test=handover`` (24-beat packet in flight, four IPv6 completions in one cycle)
   * - DR-3
     - The grant stage writes the mask bit of one pipe while the barrier of another pipe for the same context is
       judged against the old mask, and no marker is made.
     - serious
     - Barriers of one context in one cycle are ORed, the write of the grant stage is forwarded, and completion is
       judged on the merged mask. A full mask stops the timeout.
     - ``test=handover`` (two and four pipes in one cycle, consecutive cycles, one tick before the timeout),
       egress-head pipeline model
   * - DR-4
     - A park stalls behind a release, the queue count reaches zero, the context closes and the packet is linked to a
       closed context.
     - serious
     - A park counts in the queue from its decision and is taken back if dropped. A context closes only at zero.
     - ``test=release`` (park stalled behind the last release, park decided as the marker leaves),
       ``test=handover`` (a staged release beside two decided parks, each with a barrier behind it), both models
   * - DR-5
     - The core reset lands while the AXI4-Lite port can still complete a write, or while ``tready`` is high, and a
       transfer is accepted and lost.
     - serious
     - Each port closes at least one cycle before its logic is reset. The core applies its reset four ``clk`` cycles
       after its ports close, and a transfer still open is answered SLVERR.
     - Every reset is at its minimum length unless noted.

       - Each reset alone in mid-traffic. ``test=reset_core`` from both ``axil_clk`` phases against ingress beats,
         an egress packet, a write, a read and a create. ``test=reset_axil`` against the same, and held longer
         while the ingress stays open and an end marker leaves.
       - First access after each reset ends, a write and a read presented at each ``axil_clk`` edge until the
         port has opened. ``test=reset_core``, ``test=reset_axil``, ``test=reset_both``.
       - Minimum length alone in ``test=reset_core`` and ``test=reset_axil``, together in ``test=reset_both``,
         also with the AXI4-Lite reset starting up to 15 ``clk`` cycles before or after the core's.
       - From a random start state, the core reset first in ``test=reset_core``, the AXI4-Lite reset first in
         ``test=reset_axil``, both together in ``test=reset_both``.
       - In each ``clk`` cycle of a register write, a register read and a create between ``axil_clk`` and
         ``clk``. ``test=reset_core``, ``test=reset_axil`` and ``test=reset_both``, each for the reset it tests.
       - A write with one half taken 0 to 5 ``clk`` cycles before the core reset and the other after the port
         reopens, address first and data first, answered SLVERR and not carried out. ``test=reset_core``.
   * - DR-6
     - With all SRAM outputs registered, the link chain takes two cycles a cell and a release runs at half rate.
     - serious
     - The link RAM's read data addresses the next reads in the same cycle through one mux.
     - ``test=release`` (one beat a cycle), placed timing of that path
   * - DR-7
     - The cell area left out the scan flops, so the outline missed 56%.
     - serious
     - Utilization is measured on the floorplan with the netlist after scan replacement.
     - floorplan check in CI
   * - DR-8
     - Three markers complete in one cycle with a five-cycle build, and the third leaves at 11 cycles.
     - minor
     - Markers are prebuilt, so four take two row reads each. A timed-out context's marker waits while a barrier is
       at or near a pipe head, so it takes none of those reads.
     - ``test=handover`` (four completions in one cycle, and one, two and four beside a timeout marker)
   * - DR-9
     - Sixteen chains of 1,150 flops cannot hold when a few hundred ``axil_clk`` flops form a separate chain.
     - minor
     - Fifteen ``clk`` chains and one short ``axil_clk`` chain.
     - scan shift simulation

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A late barrier of a timed-out handover completes the next handover of the same FAR, and old-version packets
       follow the new marker.
     - serious
     - A barrier sets a bit only in a WAITING context whose new version it carries. Others are dropped as stray.
     - ``test=late_barrier``, message model
   * - R2-2
     - Under sustained load a releasing context never drains and every word crosses the hold port twice.
     - serious
     - After the marker has left, new-version heads wait at their pipe until the context closes.
     - ``test=release``, egress-head pipeline model
   * - R2-3
     - Skew between the two clock pins is not in the hold timing of the crossings.
     - serious
     - The skew is limited to 25 ps at the pins as an integration requirement and added to the uncertainty between
       the clocks.
     - sign-off timing of both modes
   * - R2-4
     - Sixteen completing barriers in a row on one pipe outrun the template port, the sixteenth at 19 cycles.
     - serious
     - A completing barrier stays at its pipe's head until its marker read can start.
     - ``test=handover`` (sixteen in a row)
   * - R2-5
     - A template write to a live context overwrites its finished marker.
     - serious
     - Templates are written to staging registers. Only an accepted create copies them into the rows of a context.
     - ``test=axil`` (staging written while a context is live)
   * - R2-6
     - Packet framing is undefined after a core reset in mid-packet.
     - minor
     - ``rst_n`` is asserted with the resets of both stream neighbours (integration notes).
     - ``test=reset_core``

Review of the reads ahead
-------------------------

The word entries with reads ahead (specification, Data path) changed the gearbox after the plan, and were reviewed
against the requirements and the specification by a reviewer who had no part in them. The reviewer worked the FIFO
order, the read-ahead bookkeeping, the entry count, the missing lane, the flags, deadlock, a core reset in mid-packet
and the latency through a bench of the ingress alone and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RA-1
     - Four pipes at full rate with lengths drawn from 2,049 to 4,096 bytes (seed 2) gave 992 egress beats per
       kcycle, and 994 from 3,000 to 4,096 bytes. Whenever a port holds ``tready`` low all nine entries are held,
       in 30 to 70% of those cycles with the FIFO below 64 words, and words read ahead then hold 3.9 to 6.3 entries on
       average, although the FIFO still holds them.
     - serious
     - None found. Giving the newest word read ahead back when every entry is held gave 989, 986 and 989 on the
       mixed lengths and 997 at 4,096 bytes. Keeping two entries for packed words gives 994, 993 and 994, and the
       RTL now does so (commit d01f9d9), for the timing of the FIFO address. The miss stands in the pending list with
       the workload figure.
     - run record "Ingress reads ahead"; ``test=workload`` (``egress_beats_per_kcycle``)
   * - RA-2
     - The specification's Data path and Sizes and margins still gave six entries and no reads ahead.
     - minor
     - Both sections describe the nine entries and the reads ahead.
     - none needed
   * - RA-3
     - The keep of a word read for the head is decoded from the macro's top bits (an increment, a shift decode and
       the whole-word select) before the source select, so that path passes more than one mux after the macro. The
       path predates the reads ahead.
     - minor
     - None. The decode is six bits wide and is judged on the routed timing.
     - ``signoff`` slack and the SRAM path report

Model findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - The timed-out marker of context B holds the template port. The last barrier of context A reaches the grant
       stage and must wait at its head for the port, and the timer of A expires in that cycle. A is closed as timed
       out and counted in TIMEOUTS, and its barrier is dropped as stray, although all its barriers came in time.
     - serious
     - A completing barrier that waits at a pipe head stops the timer of its context, as a full mask does, also when
       both happen in the same cycle.
     - egress-head pipeline model (trace in tests/cases), ``test=handover`` (barrier one tick before the timeout)
   * - M-2
     - Read literally, "when a pipe is full, cut through the oldest incomplete packet" starts another pipe's packet,
       and the egress then waits on words arriving at a quarter of its rate.
     - serious
     - A full pipe's own head is cut through, and "full" means its FIFO macros and its word entries are both full.
     - reference model, ``test=backpressure``, ``test=workload``
   * - M-3
     - Four pipes at full rate ask for more than one egress word a cycle, because the last word of each packet is
       partly empty (96 words every 94 cycles for 1,500-byte packets), so no buffer size avoids all backpressure.
     - minor
     - The claim is restated. For packets up to 1,500 bytes, six word entries keep the egress at one beat a cycle,
       and the pipes see the unavoidable 2 to 3% of backpressure.
     - reference model sizing table, ``test=workload``

The first review did not judge the static IR drop, because the plan left the bump plan to the specification.
