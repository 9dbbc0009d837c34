Release run over further seeds
==============================

The release run of the bench (``+test=release``, seed 7 in the bench list) fails with seeds 10 and 11 and passes with
the listed seed. We reproduced it on the RTL and bench of commit b381dcc.

.. code-block:: text

   TEST release SEED 10 PERIOD_NS 0.943
   BENCH FAIL PARKED with arrivals while releasing (084) reads b, expected c under mask ffffffff (at 1101.990 ns)

We ran every bench run with seeds 1 to 200, and the release, handover, hold_full, late_barrier and timeout_guard runs
also with seeds 201 to 600. The bench was the one that ``signoff run --only bench`` builds, run from its own binary
with the plusargs of the bench list and each seed in place of the listed one. The reset runs kept their random start
state, with ``+verilator+seed`` equal to the seed. Each run takes 0.1 to 1.4 s, and a sweep of the twelve runs over
200 seeds took 5 to 7 minutes on three threads. The cause was traced in a copy of the bench that prints the grant
stage's park decisions and the hold-port state every cycle. That copy is not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Failing before
     - Failing after
   * - release
     - 1 to 600
     - 155 (151 PARKED count, 3 packets never left, 1 create refused)
     - 0
   * - handover
     - 1 to 600
     - 9 of seeds 1 to 200, end-marker latency
     - 9 of seeds 1 to 200 (the same seeds), 29 of 600, end-marker latency (see below)
   * - hold_full, late_barrier, timeout_guard
     - 1 to 600
     - not run past 200, 0 of 200
     - 0
   * - workload, latency, axil, reset_core, reset_axil, reset_both, backpressure
     - 1 to 200
     - 0
     - 0

All 151 PARKED failures read 11 where 12 was expected. The other release failures were seeds 123, 149 and 224 (a
packet of FAR 4840 never left the egress) and seed 92 (a create answered SLVERR). Four backpressure runs of the first
sweep were ended by the machine's memory limit and passed when run again.

Parks counted late
------------------

The release rate case parks nine new-version packets on pipes 0 to 2, three a pipe, six of 1,500 bytes and three of 65
to 700. The hold buffer has one port, so one park moves at a time, and a park that starts before its packet has
arrived moves at the ingress rate. The grant stage decides nothing on a pipe whose own park has not yet moved. With
seed 10 the trace shows the backlog.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Pipe 2 and its context
   * - 331
     - packet 12 (402 bytes, new version) starts on pipe 2, context WAITING
   * - 332 to 392
     - packet 12 in slot 0, blocked while the park of packet 9 (1,500 bytes) waits and then moves (363 to 392)
   * - 393 to 395
     - the last barrier completes the context, DUE at 394, RELEASING at 395
   * - 396
     - end marker leaves
   * - 627
     - packet 12 forwarded after the eight parked packets

The bench sent the last barrier 30 cycles after the last ingress beat and marked all nine packets as surely parked.
Behind a long backlog packet 12 is first decided in RELEASING, so it waits at its head and is forwarded. The interface
specification decides this case. Its section Handover (rule 2) parks a new-version packet in WAITING or DUE and holds
it at the head in RELEASING, and the section Conflicts on one resource gives a waiting park's pipe as stalled. The
reference model classifies a pipe head only when the pipe has no unfinished park, as the RTL does. The RTL is right
and the bench's expectation was wrong.

The interface specification did not say how parks of several pipes meet on the hold buffer. We added that row to
Conflicts on one resource. One park moves at a time, in a free order, and a pipe decides no further packet until its
own park has moved or been dropped.

The bench now sends the last barrier of the release rate and arrivals cases only once ``CTX_STATUS`` counts every park
(9 and 3). The section Registers counts a decided park in the queue at once, so PARKED is then exactly 12. A count
that never arrives fails the run after 2,000 cycles.

Two other bench faults
----------------------

Seeds 123, 149 and 224 fail in the case of two contexts releasing. Its sixteen packets of 1 to 1,500 bytes need 271,
258 and 263 cells of the 256, so the block drops one packet whole, as rule 6 of Handover requires, while the bench
expected no drop. The lengths are now drawn from 1 to 1,024 bytes, so sixteen packets fit the empty buffer.

Seed 92 fails when a create is refused. The bench drew FAR 556C for two handovers before creating either, and the
second create found the first context holding it. The block answered SLVERR as the section Create requires. The FAR
generator now keeps every FAR it has handed out. With only this change, seed 92 passes.

Bench on a bad input
--------------------

Each RTL mutant below was made by sed in a copy of the sources, and the bench ran once through
``signoff run --only bench -j 3``. Neither is kept.

.. list-table::
   :header-rows: 1

   * - Mutant in ``pss_egress_grant.v``
     - Release run, seed 7
     - Bench
   * - parks of pipes 2 and 3 left out of PARKED (``|park_decide[1:0]``)
     - ``PARKED with arrivals while releasing (084) reads 9, expected c``
     - 9 of 16 items passed
   * - parks of pipe 2 left out of the queue count
     - ``context 0 stays in state 2 with 6 queued, waiting for state 2 (release rate)``
     - 11 of 16 items passed

Runs after the fix
------------------

We ran the function checks on the corrected bench with ``make function SIGNOFF_CORES=3``, which took 7 min 54 s.

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  mutants      2 of 2 items passed, 473 s
     note: survivor 17 (all): rtl/pss_egress_marker.v:80: '~filled[k]' inverted, in the logic of u_egress.marker.slot[2].target
     note: survivor 94 (control): rtl/pss_marker_stage.v:112: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_marker.u_stage.live

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - release run, seeds 1 to 600
     - 155 failing
     - 0 failing
   * - lines and branches covered
     - not run on the old bench
     - 100% (927 lines, 399 branches)
   * - mutants caught, all and control
     - not run on the old bench
     - 29 of 30, 19 of 20 (the two survivors shown unobservable in the run record Surviving mutants in the
       end-marker path)
   * - ``egress_beats_per_kcycle``, pass latency, end-marker latency of the listed handover run
     - 1000, 8, 10
     - 1000, 8, 10

``make fault-release-order`` still rejects a downward release search with its expected message (1 min 42 s). The lock
check had no lock to compare in this checkout.

The bench list cannot take seed 10 as a further run, because it already holds the twelve runs that the sign-off bench
allows. The RTL is unchanged, so ``make formal``, ``make xcheck`` and the netlist simulations were not run again.

End-marker latency under traffic
--------------------------------

The handover run fails its limit of 10 cycles in 29 of 600 seeds on the corrected bench, at 11 to 47 cycles and always
in a handover of the case under traffic. The same 9 of seeds 1 to 200 failed on the old bench. We traced seeds 4, 14,
37, 179 and 184 and found two RTL faults in ``pss_egress_grant.v``. Neither is fixed here.

- Two or more last barriers that complete a context in the same cycle raise no early request, because neither
  completes it alone, and their registered request comes a cycle later. In that cycle ``marker_due`` is low, and a
  cut-through packet is granted (seed 14 at cycle 20909, 33 cycles long, marker 36 cycles after the barriers). This
  breaks the rule of the section Handover that nothing is cut through while a marker is due, and the latency limit.
  13 of the 29 failures have two barriers reaching the head last in one cycle.
- In the last cycle of a packet, ``w_valid`` of its pipe still shows that packet's last word, so the next packet of
  the pipe can be cut through before its first word has arrived (seeds 37, 179 and 184). The egress then idles inside
  the packet, against the rule that only a packet whose first word has arrived is cut through. The bench counts such
  a packet as granted after the barrier and reports the marker late. The other 16 failures have a single last
  barrier.
