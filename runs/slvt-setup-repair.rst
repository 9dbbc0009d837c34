SLVT cells in setup repair
==========================

The flow keeps every SLVT cell out except the clock buffers and clock gates, so setup repair can only size within
RVT and LVT and add buffers. On the tree stage of the present flow this leaves most of the violating endpoints
short. The tree stage of the first full run of this flow ended at -28.7 ps and -8.8 ns at SS, and on the
scan-ordered tree of the release placement (below) the repair's last row read:

.. code-block:: text

       final |  50 | 1497 | 251 | 7 | 174 | +0.1% | -35.839 | -4681.1 | -28470.9 | 2080 | g_ingress\[3\].u_ingress.head_data\[108\]$_DFF_P_/D

The approved cell list holds 120 SLVT cells, of which 110 are in the Liberty files that the flow loads, and the
limits allow SLVT up to 25% of the instances.

Test
----

The test read the tree database of the scan-order test (release placement, present clock structure, chains
ordered after the tree, flow of commit 6553e51), freed the approved SLVT cells and ran the tree stage's setup
repair with the stage's settings (no margin, 10% of the violating endpoints). The reference is the same step of the
same database in the stage itself, where only the clock cells are SLVT. Neither row includes hold repair or
legalization.

.. list-table::
   :header-rows: 1

   * - Setup repair at the tree, SS, placement estimate
     - WNS (ps)
     - TNS over endpoints (ns)
     - Violating endpoints
     - SLVT instances
   * - RVT and LVT, clock cells SLVT
     - -35.8
     - -28.5
     - 2,080
     - about 2,770 (the clock cells)
   * - approved SLVT cells free
     - -26.0
     - -0.55
     - 106
     - 4,074 of 92,373 (4.4%)

The worst endpoint moves from the ingress head registers to ``u_control.u_regs.response_error``. About 1,300 data
cells became SLVT, so the share stays far below its limit.

A second test ran the global-routing stage of commit 6a7ffa6, whose setup repair frees the same cells, on the tree
database of the closure run (signoff-closure), where the tree's repair had used RVT and LVT only. The reference is
the global-routing stage of the closure run itself, on the same database.

.. list-table::
   :header-rows: 1

   * - Global routing, SS
     - Setup repair on the route's parasitics, WNS / TNS over endpoints
     - Stage end, WNS / TNS (estimate)
     - Hold pins without setup room
     - Hold buffers
     - SLVT share of logic instances
   * - closure run, RVT and LVT
     - -35.2 ps / -10.4 ns
     - -76.6 ps / -16.6 ns
     - 676
     - 2,137
     - 2.8% (routed)
   * - approved SLVT cells free
     - -15.7 ps / -0.17 ns
     - -21.6 ps / -0.49 ns
     - 67
     - 2,764
     - 4.0% (3,736 of 92,757)

Hold at FF on the estimate stayed at -9.7 ps in both. The stage's end figures still read the platform's layer
values, which the closure run's extraction read 43 ps worse on the worst path.

Change
------

``repair_setup`` frees the approved SLVT cells for the setup repair at the tree and at global routing and blocks
them again after it, so that electrical and hold repair keep inserting RVT and LVT buffers. A test session on the
same database showed 199 SLVT cells blocked before the repair, 93 during it and 199 after it.

Not checked
-----------

- The change was judged at the tree stage and at global routing, each on its own. Detailed routing and sign-off
  were not run with it, so its routed slack, leakage and routed share are not known.
- Placement repair still uses RVT and LVT only.
