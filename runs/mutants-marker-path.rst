Surviving mutants in the end-marker path
========================================

We ran the function checks on commit 0c2502f (``signoff run signoff/contrail_pss.toml --only
lock,design,bench,coverage,mutants -j 3``). Every check passed, and two mutants survived.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 593 s
   PASS  coverage     3 of 3 items passed, 600 s
   PASS  mutants      2 of 2 items passed, 1079 s
     note: survivor 17 (all): rtl/pss_egress_marker.v:81: '~filled[k]' inverted, in the logic of u_egress.marker.slot[2].target
     note: survivor 94 (control): rtl/pss_marker_stage.v:113: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_marker.u_stage.live

The line numbers are those of commit 0c2502f; the comment pass since moved the two lines to 80 and 112.

Neither mutant changes a port in any input sequence, so no bench case can catch them. The RTL and the bench are
unchanged.

Third entry of the marker queue
-------------------------------

The queue of requested markers has four entries and reports full at three, because a request accepted in cycle a is
pushed in cycle a+1. The mutant changes the target of entry 2 when no marker is taken in the push cycle. With a push
it then lands nowhere when entries 0 and 1 are full and entry 2 is empty, and it overwrites entry 2 when entries 0 to 2
are full. Both cases need entry 1 to be full when a push comes, and that never happens.

- The builder accepts a request only when it is not reading the first row of the last request and a staging entry
  is left for the new marker after the markers staged and in flight, or when the head entry is popped in that
  cycle. It therefore holds at most two markers from accept to pop, counting the one whose rows are being read.
  Two requests are never accepted in consecutive cycles.
- A marker joins the queue in the cycle after its accept and leaves it at its grant. The grant never comes after
  the pop, because the pop needs the marker select, which only the grant sets. Every queued marker is therefore
  also held by the builder.
- When a push comes, its own marker is one of the builder's two, so at most one other marker is queued and entry 1
  is empty.
- Entry 2 is loaded only by a push that finds entry 1 full, or by a shift from entry 3 when the head is taken. Entry
  3 is loaded only by a push that finds entry 2 full. From reset, entries 2 and 3 never fill, and the full flag never
  rises.

Four barriers that complete their contexts in one cycle wait at their pipe heads, as the specification states, and
their requests are accepted one at a time as staging entries free up. The handover run's four-completion case
therefore takes the queue to two entries, its real maximum. We proved the invariant (no push while entry 1 is full,
entries 2 and 3 always empty) and the equivalence of the mutated queue with SymbiYosys (``abc pdr``) on the builder
and the queue alone, with the grant stage's request, advance, boundary and port-open inputs left free and the
request held off while the queue is full. A cover of the same setup reaches two queued entries and a push behind one,
so the setup does not hold the queue below its real depth.

A bench assertion cannot show it. The bench may not reach inside the block, the entries have no port or register,
and the original and the mutant drive every port alike. An assertion in the RTL on the push condition would check
the invariant in every run, but it would not catch the mutant, which never breaks it.

Reset value of the live flag
----------------------------

The staging unit's ``live`` flag marks a marker whose second row is offered straight from the template RAM. Its next
value does not depend on itself, so an inverted reset value lasts only up to the first cycle after the reset. In that
cycle it raises ``marker_valid`` and puts the RAM's read data on the marker port. The egress reads ``marker_valid``
only with the marker select or a queued marker, and the marker data only through the select copies. The select, its
copies and the queue are reset in the same cycle by copies of the same reset stage, so nothing takes the port then.
A miter of the builder with and without the mutant, under the setup above, proved ``marker_ready`` and
``marker_soon`` equal in every cycle after the reset, ``marker_valid`` equal whenever the marker is selected or
queued, and ``marker_data`` and ``marker_keep`` equal whenever the marker is selected.

Proofs
------

The proofs are kept in ``tests/formal/`` and ``make formal`` runs them, with their work folders under
``build/formal/``. The properties of the queue go inside a copy of ``rtl/pss_egress_marker.v``, and each mutant is
a copy of the RTL with the one change that the mutants run reported. Both copies are made by the sed scripts in
``tests/formal/`` at every run, and the run stops when a copy does not differ from the RTL in exactly the expected
lines. Every proof starts from the reset state with free inputs, at the block's sizes (16 contexts, 5-bit context
numbers). The template RAM is a stub, whose read data are free in the queue proofs and follow the last address in
the builder miter, because each side there has its own copy of the stub.

.. list-table::
   :header-rows: 1

   * - Proof
     - Engine
     - What it shows
     - Result
     - Time (s)
   * - ``queue``
     - ``abc pdr``
     - no push while entry 1 is full, entries 2 and 3 never fill
     - PASS
     - 1
   * - ``queue_cover``
     - ``smtbmc yices``, 30 cycles
     - two entries queued (step 5), a push behind one entry (step 4)
     - PASS
     - 1 to 2
   * - ``queue_miter``
     - ``abc pdr``
     - queue and mutant give equal ``queued``, ``full``, ``head`` and ``marker_grant``
     - PASS
     - 1
   * - ``live_miter``
     - ``abc pdr``
     - builder and mutant equal on the marker port wherever the grant stage reads it
     - PASS
     - 41 to 52
   * - ``queue_negative`` (``make fault-formal``)
     - ``abc pdr``
     - the false claim that entry 1 never fills, disproved in step 5
     - FAIL, as required
     - 1

The times are the wall-clock range over three runs of ``make formal`` on a shared machine, one of them from a clean
clone. ``make formal`` takes under a minute and fails unless every proof ends PASS and the cover reaches both
targets. An undecided proof, a time-out (two minutes a proof, five for the builder miter) or a missing tool fails
it. It runs in CI beside the function checks, and ``make fault-formal`` runs with the other fault tests. The builder
miter takes most of the time because it must show that the staged rows of both sides are equal whenever the marker
is selected. Without the data and byte checks it ends in about a second.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - mutants, all
     - 29 of 30 caught, one set aside by rule
   * - mutants, control
     - 19 of 20 caught
   * - coverage
     - 927 of 927 lines, 399 of 399 branches
   * - bench
     - 12 runs pass, 7.2 s of simulation together

Not run: a second mutants run, because no test or RTL changed. The proofs in the table ran on the RTL of commit
0c2502f, which is unchanged since.
