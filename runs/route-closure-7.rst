Seventh closure run
===================

``make signoff THREADS=8`` in a clean clone of commit 6ce95ad from an empty build folder, on the RTL with the fixes
of the three port defects (run record "Port defects after release 1.1"). The bench, the pending row, the SRAM path
report and the documents of later commits were pulled into the clone while it ran. None of them changes an input of
a flow stage (``rtl/`` and ``flow/`` are those of 6ce95ad), and each was in before sign-off could start.

The run was stopped in detailed routing, during the router's third optimization iteration, when this work was handed
over. The stage databases up to global routing are kept in the run's build folder, so ``make signoff`` in that clone
goes on from detailed routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Sixth closure run (min)
     - Figures at SS unless named
     - Sixth closure run
   * - synthesis to detailed placement
     - 34
     - 
     - 74,502 cells after synthesis (73,253 in the sixth run); placed setup -112.2 ps after repair (ideal clocks)
     - 
   * - clock tree with its repairs
     - 67
     - 
     - tree setup -35.9 ps after repair from -291.2 ps with the tree; stage end -33.9 ps, TNS -6.4 ns, hold +5.0 ps
       at FF; 5,804 hold buffers
     - -41.3 ps, -7.20 ns; 5,069 hold buffers
   * - synthesis to the clock tree, together
     - 101
     - 49
     - 
     - 
   * - global routing
     - 88
     - 56
     - 122 of 965 scan enable nets cut into 378 groups; no overflow; setup repair to -31.4 ps, then four hold rounds
       (2,719, 703, 103 and 1 pins, and 25 in a second pass); stage end -18.1 ps, TNS -0.25 ns, hold +9.5 ps at FF
     - 103 nets into 312 groups; -39.4 ps, -2.04 ns, hold +1.9 ps at FF
   * - detailed routing, stopped
     - 112 when stopped
     - 91 (whole stage)
     - 47,240 violations after the first pass, 11,689 after the first optimization iteration and 10,441 after the
       second; 41 to 45 GB resident
     - 48,761 after the first pass, 0 after the sixth iteration; 44.0 GB

The stages up to global routing took about twice as long as in the sixth closure run. The machine ran bench builds
and simulations beside the flow until detailed routing started (load average 14 to 16 on 15 cores), and the
tree stage's setup repair, which runs on one thread, took most of the difference.

What failed or was not checked
------------------------------

- The run did not reach the ECO, the final stage or sign-off, so no routed, timing, power, IR, DRC or LVS figure of
  the present RTL exists, and the SRAM path report has not run on a routed database.
- Detailed routing was slower than in the sixth closure run at the same iteration, with the machine shared; its
  convergence after the second optimization iteration was not seen.
