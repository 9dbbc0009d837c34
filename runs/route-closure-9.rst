Ninth closure run
=================

``make -j3 signoff THREADS=8 SIGNOFF_CORES=10`` in a clean clone, the first layout of the gearbox with reads ahead
(run record "Ingress reads ahead") in the frozen outline. The scripts are those of the eighth closure run. Every
figure below is the flow's own, from its stage logs.

First attempt, commit 31f55c6
-----------------------------

Synthesis counted 91,905 cells and 30,566 flops, and the floorplan measured 62.31% in the core of 208.224 x 291.600
um. The first setup repair of the detailed placement stage ended far from closure:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  | WNS      | StTNS     | EnTNS      | Viol  | Worst
      0*|       0 |       0 |        0 |      0 |     0 | +0.0% | -784.014 | -257162.5 | -3531747.0 | 17742 | g_ingress[0].u_ingress.head_data[489]/D
   final|      29 |    2888 |      151 |      3 |    65 | +0.1% | -327.871 | -152837.8 | -1097783.1 |  9038 | g_ingress[0].u_ingress.read_whole/D

The worst path after repair ran from a late grant input through the read address mux and a subtraction into the
64-way select of the word flags. We stopped the run in the second repair pass. Commit 2e73ebe looks up the flags of
the three words that a read can want from registers, so that the pop only picks one of them.

Second attempt, commit 2e73ebe
------------------------------

Synthesis counted 94,901 cells, and the floorplan measured 62.74%. The first repair pass of detailed placement again
ended far from closure:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  | WNS      | StTNS     | EnTNS      | Viol  | Worst
      0*|       0 |       0 |        0 |      0 |     0 | +0.0% | -704.581 | -201034.2 | -4600109.0 | 21928 | g_ingress[3].u_ingress.head_data[32]/D
   5600*|      11 |    4819 |      229 |      3 |   305 | +0.2% | -253.935 |  -82871.8 | -1165760.5 | 21928 | g_ingress[3].u_ingress.u_sram_high.macro/addr_in[3]
   final|      11 |    5802 |      229 |      3 |   314 | +0.2% | -221.525 |  -66782.6 | -1048457.9 | 13525 | g_ingress[1].u_ingress.head_data[398]/D

We read the two worst paths on the global placement with placement parasitics. The one into the head register
started at ``head_valid`` and took five gates to decide whether the head takes its word from an entry (the
read-ahead compare and the entry's completion among them), then a buffer tree to the 4,608 AND gates of the read
mux select. The one into the FIFO address started at the input register's barrier bit and came through the word
start into the read-ahead entry budget. Commit d01f9d9 keeps both read-ahead conditions in flops, computed from the
next state, and reads ahead only while three entries are free, without the word start. We stopped the run in the
second repair pass. The bench gives 998 in the workload and 1000 with packets of one length up to 4,096 bytes.

Third attempt, commit d01f9d9
-----------------------------

Synthesis counted 95,748 cells, and the floorplan measured 62.84%. The first repair pass ended at -249.2 ps with
18,109 endpoints failing, the worst on a FIFO address:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  | WNS      | StTNS     | EnTNS      | Viol  | Worst
      0*|       0 |       0 |        0 |      0 |     0 | +0.0% | -760.217 | -169951.1 | -4101377.2 | 22124 | u_egress.pipe[3].match_stage.compare_slot1[1]/D
   final|      12 |    3475 |       54 |      0 |    65 | +0.1% | -249.184 |  -69188.5 | -1568693.5 | 18109 | g_ingress[1].u_ingress.u_sram_high.macro/addr_in[3]

That address path started at pipe 3's input register and reached pipe 1 through the grant stage: a barrier in an
input register holds a timed-out context back, which moves the grant, whose descriptor pop asks pipe 1 for a read
while its head is held. The port's other uses (the missing lane, the write, the read ahead) and their address all
waited on that read. The path into the head register now started at the hold unit's pipe select, whose pop opens the
head, and went through the read mux select to its 4,608 AND gates. Commit 4040e19 works out the port's other uses and
the entry count as if the read for the head stays idle, so that read overrides them in the last mux, and steers the
read mux from a flop that says the head is likely to take its word (empty, draining or just granted). We stopped the
run in the second repair pass. The bench figures are those of commit d01f9d9.

Fourth attempt, commit 4040e19
------------------------------

Synthesis counted 94,763 cells and 30,566 flops, and the floorplan measured 62.76%. Detailed placement ran both
repair passes (55 min) and saved its database:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  | WNS      | StTNS     | EnTNS      | Viol  | Worst
      0*|       0 |       0 |        0 |      0 |     0 | +0.0% | -662.243 | -114253.3 | -2377395.2 | 17603 | u_egress.pipe[3].match_stage.compare_slot1[2]/D
   final|      20 |    2465 |      118 |      8 |    79 | +0.1% | -154.665 |  -25938.8 |  -417246.0 |  8734 | g_ingress[1].u_ingress.u_buffer.g_entry[5].top[0]/D
   final|      73 |    1641 |      182 |     12 |   132 | +0.1% |  -99.470 |   -7311.3 |  -150324.2 |  3421 | g_ingress[0].u_ingress.u_buffer.packed_order[69]/D

   Design area 39262 um^2 65% utilization.
   worst slack max -98.45
   tns max -143773.69

The frozen RTL placed at -35.4 ps and -4.2 ns with the same two passes (run record "Placement with a second repair
pass"). A timing session on the placed database with placement parasitics counts 3,003 failing endpoints. The worst
of each group:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
   * - ingress entry order (``packed_order``)
     - 323
     - -98.5
   * - ingress head register data
     - 939
     - -86.3
   * - ingress descriptor stages (``words_complete``, ``fixed``, ``wraps``, slot 0)
     - 1,227
     - -86.2
   * - FIFO macro addresses
     - 41
     - -80.9
   * - ingress port ready, full flag, FIFO count, write address, entry count
     - 76
     - -79.5
   * - egress early match, context counts
     - 68
     - -79.2
   * - hold unit free count
     - 4
     - -75.7

The groups that the reads ahead did not touch, the descriptor stages, the early match and the free count, also lose
about 40 ps against the frozen RTL's placement, so part of the loss comes from the denser core (62.76% before
placement against 56%) and not from the new logic alone. The placement is below (``flow/image.tcl`` on the placed
database):

.. image:: route-closure-9-place.png

The tree stage built both trees and began its setup repair at -235.8 ps with the clocks propagated, and its repair
ended at -78.7 ps, TNS -12.9 ns, with 3,043 endpoints failing (the eighth closure run's tree stage ended at -37.1 ps,
TNS -10.9 ns):

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  | WNS      | StTNS    | EnTNS     | Viol | Worst
      0*|       0 |       0 |        0 |      0 |     0 | +0.0% | -235.813 | -26521.5 | -428526.7 | 6943 | u_egress.output_stage.quarter[0].output_gate.gate_group1/ENA
   final|      15 |    2044 |       66 |      6 |    59 | +0.0% |  -78.703 | -12938.4 |  -82252.6 | 3043 | g_ingress[0].u_ingress.u_descriptors.g_stage[5].wraps[0]/D

After the hold repair (5,309 hold buffers) the stage closed with these figures (eighth closure run: -37.1 ps, TNS
-10.9 ns, hold +6.0 ps at FF, 5,439 hold buffers):

.. code-block:: text

   timing slow: setup WNS -85.1 ps, TNS -83135 ps, hold WNS 11.7 ps
   timing fast: setup WNS 17.5 ps, TNS 0 ps, hold WNS 3.3 ps

We stopped the run as the tree stage was finishing, so that the session could close, and make then deleted the
stage's database. Routing, the ECO stages, the final stage and sign-off did not run on this RTL. Timing closure of the present RTL therefore remains open: its tree stage is
about 48 ps and 72 ns of TNS behind the frozen RTL's, and the ECO stages of the earlier runs recovered about 40 ps.

