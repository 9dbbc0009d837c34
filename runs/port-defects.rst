Port defects after release 1.1
==============================

Four defects were seen at the ports of the RTL of release 1.1 (commit 7960099). Three are fixed in the RTL at their
cause (commit 6ce95ad), and each has a bench test that fails on the old RTL and passes on the new (commit 864071a).
The fourth, the egress rate with long packets, is not fixed, and its figure stands as a miss. These are changes to
the RTL's code after freeze, for the reasons below.

The bench was built by ``signoff run signoff/contrail_pss.toml --only design,bench`` in work trees holding the old and
the new RTL.

Hold-buffer stop
----------------

A release was staged in the hold unit and waited for its grant while pipes 0 and 1 each held a decided park
(waiting for the hold buffer) with a barrier of a waiting context behind it. Both barriers counted as head barriers
of a waiting context in ``rtl/pss_egress_grant.v`` (``barrier_waiting``), and two of them make ``barrier_pair``,
which keeps ``marker_due`` high. With a marker due, ``candidate_hold`` stays low, so the release was never granted,
the hold unit stayed busy with it, the parks never started, and the barriers never became heads that could act. The
loop broke only when the waiting context timed out.

The fix gates ``barrier_waiting`` with ``park_block``, as ``barrier_undecided`` already was. We checked the other
terms of ``marker_due`` and of the grant limit. The completion request of the match stage is already cleared for a
pipe under ``park_block``, and the early request is gated by it. The timeout term had the same exposure once it
waits for barriers (next section), so it is gated the same way there.

The test runs the case in ten variants (the parks of D and E handshaken 60, 40 and 28 cycles before the slow park's
last beat, with and without barriers before them, the slow source at full rate, and A made due by its timeout). On
the old RTL every variant stops:

.. code-block:: text

   BENCH FAIL hold port stalled (parks 60 cycles before the slow park ends): 3016 cycles after the slow park's last
   beat the released packet has not left, HOLD_FREE 199 (expected 201); context 1 state 2 flag 0 bits 0001 queued 1;
   context 2 state 2 flag 0 bits 0010 queued 1; context 3 state 2 flag 0 bits 0000 queued 0; context 4 state 4 flag 0
   bits 1111 queued 1

On the new RTL every variant completes:

.. code-block:: text

   HOLD_PORT parks 60 cycles before the slow park ends: parks handshaken 58 cycles before the slow park's last beat,
   all moved by 65 cycles after it

End marker behind a timeout marker
----------------------------------

A timeout marker was accepted (``accept_timeout``) in the cycle before four completing barriers reached the grant
stage. Their early requests were then not taken, because ``early_window`` is low while ``timeout_valid`` is high, and
the timeout marker took the template port's first two reads. The four barrier markers were accepted two cycles apart
after it, and the fourth left 11 or 12 cycles after its barrier reached the head, against the requirements' 10.

The fix holds a timed-out context back (``timeout_go``) while a pipe that is not held by a park has a barrier at its
head, in its second descriptor or in its input register. Such a barrier can reach the head within one cycle, and a
timeout marker accepted then or one cycle before delays the markers that it completes. The held-back timeout neither
requests the marker port nor makes a marker due, so grants go on and the barrier moves. The ingress gives the input
register's barrier as ``barrier_entering``. Every signal of the new term is a flop output, so it stays off the late
inputs of the grant loop. A timeout marker can therefore wait while barriers keep arriving; the specification gives
it no latency limit of its own.

The test sweeps the handshake of one, two and four held barriers over R+50 to R+68 beside the timeout of a fifth
context (R is the first cycle of its create's ``bvalid``), 57 setups in all. Old RTL:

.. code-block:: text

   TIMEOUT_BESIDE_BARRIERS 4 barriers handshaken at R+58: latencies 6 8 10 12, timeout marker at R+64
   TIMEOUT_BESIDE_BARRIERS 4 barriers handshaken at R+59: latencies 5 7 9 11, timeout marker at R+64

New RTL, at every offset at most 10 cycles, with the timeout marker after the barrier markers:

.. code-block:: text

   TIMEOUT_BESIDE_BARRIERS 4 barriers handshaken at R+58: latencies 4 6 8 10, timeout marker at R+72
   TIMEOUT_BESIDE_BARRIERS 4 barriers handshaken at R+59: latencies 4 6 8 10, timeout marker at R+73

Write split by a core reset
---------------------------

In ``rtl/pss_control_axil.v`` the held halves of a write (``have_address``, ``have_data``) are cleared only by the
AXI4-Lite reset, and nothing recorded that the core closed the port while half a write was held. Once the port had
reopened, the late half completed the write, which was issued like a new one and answered OKAY.

A flag (``cut``) is now set when the port is closed while any part of an access is held, and stays while a part is
held. An access completed under it ends SLVERR without being issued. The test writes TEMPLATE0 with one half taken 0
to 5 ``clk`` cycles before ``rst_n`` falls for 18 cycles and the other half 40 cycles after the first, address first
and data first. Old RTL:

.. code-block:: text

   BENCH FAIL write of TEMPLATE0 with the data first and rst_n falling 0 cycles after it answered 0, address taken
   24 cycles after rst_n rose, expected SLVERR

A copy of the bench that printed instead of failing showed all 12 cases answered OKAY with TEMPLATE0 at 0xa5a50000.
New RTL:

.. code-block:: text

   SPLIT_WRITE core reset 0 to 5 cycles after the first half, 12 writes answered SLVERR, TEMPLATE0 at 0

The reset run's write sweep judged a write by its later half, which would have expected OKAY for such a write. It
now judges by the first half. The sweep presents both halves together, so its results do not change.

Egress rate with long packets
-----------------------------

The workload run now draws lengths from 1 to 4,096 bytes, a quarter of them whole 64-byte words, over a window of
30,000 cycles, and first runs 4,096-byte packets on all four pipes at full rate (design review, DR-1):

.. code-block:: text

   DR-1 4096-byte packets: 895 egress beats per kcycle over 6001 cycles (target 1000)
   WINDOW cycles 29999 egress beats 27341
   FIGURE egress_beats_per_kcycle 911

Seeds 1 to 40 give 905 to 915. With the earlier draw of 1 to 1,500 bytes every seed gave 1000.

The cause is the pipe FIFO's bandwidth. Its two single-port ``fakeram7_64x256`` give 512 bits a cycle, read or
write. A packet of L words drained from the macros at one word a cycle takes every cycle of both, and the pipe closes
L/4 words meanwhile, which wait in the gearbox's six word entries and the head register. These cover L up to about 28
words (1,792 bytes). A 4,096-byte packet is 64 words, and 16 words close while it drains. What one beat a cycle would
take with reads ahead into the entries, and why it is not built, is given in the specification, section Data path.

The figure stands as a miss in the sign-off configuration's pending list. No RTL change was made for it.

Bench after the first mutant run
--------------------------------

The mutant check on the new bench passed its bars, but one mutant that the old workload caught survived: in the
descriptor FIFO of pipe 0, stage 6 loses its word count and completion when the eighth descriptor moves down
(``'~write'`` stuck at 0 in ``take_older``). The full-range draw rarely fills eight descriptors. The workload run now
ends with 10,500 cycles of packets of 1 to 1,500 bytes, after the measured window, with the pipe round-robin judged
on them. With that phase alone, the mutant check still left the mutant alive, and the bench binary with it failed on
only 3 of seeds 1 to 16 of the workload run. Pipe 0 therefore carries packets of 1 to 64 bytes in the phase's second
half, so its eight descriptors fill while the other pipes hold the egress. A copy of the RTL with that change in stage
6 of every pipe then fails the workload run with its listed seed:

.. code-block:: text

   BENCH FAIL pipe round-robin: pipe 3 sent packets 1389 and 1392 while packet 1377 of pipe 0 was complete and waiting

The hold-buffer test judged that the parks were decided in time by status reads that had to end before the slow
park's last beat. With the parks 28 cycles ahead, the reads ended too late on 16 of seeds 1 to 60, although the
parks were in. It now judges by the handshakes: each park must have been in for 8 cycles before that beat. Seeds 1 to
80 of the handover run and 1 to 40 of the workload run pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - Old RTL (7960099)
     - New RTL (6ce95ad)
   * - twelve listed runs, signoff design and bench
     - the handover and reset_core runs fail on the new tests
     - 16 of 16 items pass
   * - ``egress_beats_per_kcycle`` (workload, 1 to 4,096 bytes)
     - 911
     - 911
   * - ``pass_latency_cycles``
     - 8
     - 8
   * - ``end_marker_latency_cycles``
     - 12 with the new sweep
     - 10
   * - seeds 1 to 150 of handover, timeout_guard, late_barrier, release, workload (1 to 1,500 bytes), hold_full,
       backpressure, axil and reset_core, before the new tests
     - not run again
     - all pass, handover's end-marker latency 10 on every seed

Not checked or left open:

- The ordering of A's release before the parks of D and E, which is not visible at the ports (the test checks that
  all complete within a bound).
- A pipe round-robin check on the full-rate drains of the backpressure run's descriptor-fill case was tried first and
  failed on the present RTL: pipe 0 sent packets 288 and 289 while packet 300 of pipe 1 was complete and waiting by
  the bench's rule (last beat in at least 12 cycles before). The check is not in the bench. The failure was read
  afterwards (section "The round-robin failure in the descriptor-fill drain").
- Seed sweeps of the runs other than handover and workload with the final bench.

The round-robin failure in the descriptor-fill drain
----------------------------------------------------

The check was added again, in a scratch copy of the bench only, to the descriptor-fill case of the backpressure run
(seed 12), with a print of every packet's first and last beat in and out and, reaching inside the design, of every
pipe grant with the grant stage's ``cut_mode`` and ``ready_complete``. ``signoff`` design check then fails on that
reach (``bench/inside``), as it should; the copy was not committed.

.. code-block:: text

   PROBE 0 id 288 pipe 0 len 183 in 9689..9700 out 10088..10090
   PROBE 1 id 289 pipe 0 len 13 in 9701..9701 out 10091..10091
   PROBE 2 id 324 pipe 3 len 375 in 9689..9712 out 10092..10097
   PROBE 3 id 300 pipe 1 len 439 in 9689..9716 out 10098..10104
   PROBEGRANT cycle 9694 pipes 0001 cut_mode 1 complete 0000
   PROBEGRANT cycle 10088 pipes 0001 cut_mode 0 complete 1111
   PROBEGRANT cycle 10089 pipes 1000 cut_mode 0 complete 1111

The round starts with the egress stalled. In cycle 9694 no pipe has a complete packet, so the oldest head whose first
word has arrived, packet 288 of pipe 0, is cut through, and a cut-through grant does not move the pipe order, as the
Contrail-PSS specification says in section "Egress head". Its beats wait in the egress registers until the stall ends
in cycle 10088. Pipe 0 then still has the first turn, and packet 289 is granted before pipes 3, 1 and 2, each of
which follows in turn. The RTL follows the specification here. The bench's rule is what is wrong: it judges a packet
complete at its grant by the handshake of its first beat, which an egress stall puts 394 cycles after the grant, so
it took the cut-through packet 288 for a complete one. At the ports a grant under a stall cannot be seen, so the pipe
round-robin stays judged in the workload run only, where the egress is never stalled.

