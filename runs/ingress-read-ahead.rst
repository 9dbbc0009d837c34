Ingress reads ahead
===================

The egress fell below one beat a cycle once packets were longer than about 1,792 bytes. Each pipe's FIFO is its two
single-port macros, and reads had priority, so a packet drained at one word a cycle took every macro cycle. The words
that the gearbox closed meanwhile, one every four cycles, waited in six word entries, and the port closed when a word
found no entry. A 4,096-byte packet is 64 words. This is a change to the RTL's code after freeze, for the failing
test below (commit 31f55c6).

The check in the workload run sends 4,096-byte packets back to back on all four pipes and counts the egress beats
over 8,000 cycles after 3,000 of warm-up. On the RTL of commit b4e5e78 it fails:

.. code-block:: text

   DR-1 4096-byte packets: 895 egress beats per kcycle over 8000 cycles (target 1000)
   BENCH FAIL 4096-byte packets at full rate give 895 egress beats per kcycle, below 1000 (at 10430.052 ns)

Fix
---

The entries now hold words on both sides of the FIFO: the word being packed, finished words that wait for a write,
and words read ahead from every eighth FIFO address while the port is idle between a pipe's turns. When the head
takes a word from its entry, the port is free in the cycle before for a write, so eight writes fit into a 64-word
drain and the other eight closed words wait in entries. Two further changes came out of the runs below. A finished
word is not written while an open head empties the FIFO, since the head takes it from its entry in the next cycle.
Without this the tail of a packet that was still in entries at its grant went through the FIFO at one word every two
cycles. And a lane that a beat takes in the cycle a word read ahead arrives is read again from the FIFO, ahead of any
write, instead of being held in a 128-bit side register, which with its lane select cost about 1,000 cells a pipe.

Runs
----

Every figure below is from ``+test=workload +seed=1`` under Verilator, built without optimization from a work tree.
The lengths other than 4,096 bytes were run with that phase's length changed in a copy of the bench. The workload
figure is ``egress_beats_per_kcycle`` over 1 to 4,096 bytes.

.. list-table::
   :header-rows: 1

   * - Entries
     - Missing lane
     - Write at an emptying FIFO
     - 4,096 bytes
     - Workload
     - Cells, flat synthesis
   * - 6 (RTL of commit b4e5e78)
     - none
     - yes
     - 895
     - 911
     - 73,778
   * - 10
     - side register
     - yes
     - 992
     - not reached
     - 109,340
   * - 11
     - side register
     - yes
     - 1000
     - 993
     - not run
   * - 12
     - side register
     - yes
     - 1000
     - 992
     - not run
   * - 10
     - side register
     - no
     - 1000
     - 997
     - not run
   * - 9
     - side register
     - no
     - 1000 (also at 1,920, 2,048 and 3,072)
     - 995
     - not run
   * - 9
     - read again after writes
     - no
     - 983
     - not reached
     - not run
   * - 10
     - read again after writes
     - no
     - 1000 (also at 1,920, 2,048 and 3,072)
     - 993 to 997
     - not run
   * - 9, commit 31f55c6
     - read again ahead of writes
     - no
     - 1000 (also at 1,920, 2,048 and 3,072)
     - 997
     - 91,905
   * - 9, commit d01f9d9, reads ahead while three entries are free
     - read again ahead of writes
     - no
     - 1000 (also at 1,920, 2,048 and 3,072)
     - 998
     - 95,748

With ten entries and the side register the flat netlist had 109,340 cells, over the ceiling of 96,000. We then
compared gearboxes synthesized alone with the approved RVT cells (a Yosys script of our own, not the flow's): 9,836
cells for the old gearbox, 16,749 for nine entries with the side register, 15,253 with the lane read again, and 14,384
once the lane inputs were written as an AND-OR of two selects. The last change took a NOR2 and an AO21 a bit down to
one AO22. The flow's synthesis of commit 31f55c6 counts 91,905 cells and 30,566 flops, 6,126 of them in each gearbox.
Commits 2e73ebe, d01f9d9 and 4040e19, which take the late pop, the grant and the input register off the flag lookup,
the read mux select and the FIFO address (run record "Ninth closure run"), count 94,901, 95,748 and 94,763, and
leave the bench figures of commit d01f9d9.

With reads of the missing lane after writes, the writes of each pipe fell every fourth cycle at the same phase as the
beat lanes, so the lane often stayed taken in every free cycle. The three-cycle limit then held a beat back, the pipes
lost input cycles, and packets were cut through with the egress idle. Putting the read ahead of writes removed this.

The workload figure
-------------------

On commit 31f55c6 the workload stays at 997 (29,913 egress beats in 29,999 cycles), and on commit d01f9d9 at 998. We
logged every idle egress cycle of its window and every grant, on the RTL of commit 31f55c6, with a monitor bound
into a copy of the bench. All 86 idle cycles lie inside packets granted in cut-through mode, that is, when no pipe
had a complete packet at its head. At 71 of the 74 cut-through grants in the window all four pipes held ``tready``
high. The pipes refused a beat in 202 to 393 cycles each over the window, so the load is above one word a cycle, but
a FIFO of 64 words with nine entries does not store enough packets to keep a complete one at some head at every
boundary. Eleven entries gave 998.

Mixed long packets
------------------

The review of the change (design review, RA-1) ran the 4,096-byte phase with lengths drawn from a range, over 20,000
cycles. Each line is ``+test=workload`` with the phase's lengths and window set by plusargs in a copy of the bench.

.. list-table::
   :header-rows: 1

   * - Lengths (bytes), seed
     - Commit 31f55c6
     - Newest word read ahead given back when every entry is held
     - Two entries kept for packed words
   * - 2,049 to 4,096, seed 2
     - 992
     - 989
     - 994
   * - 3,000 to 4,096, seed 1
     - 994
     - 986
     - 993
   * - 64 to 4,096, seed 1
     - 997
     - 989
     - 994
   * - 4,096, seed 1
     - 1000
     - 997
     - 1000
   * - 1,920, 2,048 and 3,072, seed 1
     - 1000
     - 1000
     - 1000
   * - workload figure
     - 997
     - not reached (998 in the 4,096-byte phase)
     - 998

Neither change helps on the whole. Commit d01f9d9 keeps two entries for packed words all the same, because the
entry budget of a read ahead then no longer needs the input register's word start, which lay on the FIFO address
path. In the reviewer's runs every cycle with a port closed
had all nine entries held, in 30 to 70% of them with the FIFO below 64 words.

Not checked
-----------

- Seeds other than 1 for the workload, and the 99% load runs of the reference model against the RTL.
- The reference model's sizing (ten entries for 1000 at 4,096 bytes) differs from the RTL's nine. Its port schedule is
  simpler than the RTL's, and we did not trace the difference.
- Timing of the new paths: the late pop into the entries' read mux select, and the FIFO read data through the lane
  inputs into the entries. The ninth closure run is the first layout of this RTL.
