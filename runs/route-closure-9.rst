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

