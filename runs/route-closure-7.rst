Seventh closure run
===================

``make signoff THREADS=8`` in a clean clone of commit 6ce95ad from an empty build folder, on the RTL with the fixes
of the three port defects (run record "Port defects after release 1.1"). The bench, the pending row, the SRAM path
report and the documents of later commits were pulled into the clone while it ran. None of them changes an input of
a flow stage before the hold ECO.

The first session stopped the run in detailed routing, during the router's third optimization iteration. The next
``make signoff`` in the same clone found every stage up to global routing unchanged by its input hashes and went on
from detailed routing. Its sign-off failed hold at FF and the die goal. We then added the hold ECO stage (commit
5c03961), ran ``make hold`` on the same build folder and ``make signoff`` again, which redid the final stage, the GDS,
the views and sign-off. Every stage therefore ran the scripts of commit 5c03961, with the pending list of commit
eee597f.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Sixth closure run (min)
     - Figures at SS unless named
     - Sixth closure run
   * - synthesis to the clock tree
     - 101
     - 49
     - 74,502 cells after synthesis (73,253); placed setup -112.2 ps after repair (ideal clocks); tree stage end
       -33.9 ps, TNS -6.4 ns, hold +5.0 ps at FF; 5,804 hold buffers
     - -41.3 ps, -7.20 ns; 5,069 hold buffers
   * - global routing
     - 88
     - 56
     - 122 of 965 scan enable nets cut into 378 groups; no overflow; stage end -18.1 ps, TNS -0.25 ns, hold +9.5 ps
       at FF
     - 103 nets into 312 groups; -39.4 ps, -2.04 ns, hold +1.9 ps at FF
   * - detailed routing, first attempt (stopped)
     - 112
     - 
     - 10,441 violations after the second optimization iteration
     - 
   * - detailed routing
     - 155 (router 141)
     - 91
     - 0 violations after the 14th iteration (47,240 after the first, 10,441 after the second, 802, 189, 71, then
       37 to 3 over the guide and stubborn tile rounds); peak 44.2 GB, with a 16 GB swap file as a guard
     - 0 after the 6th (48,761); 44.0 GB
   * - ECO
     - 27
     - 9
     - extracted setup -55.3 ps, TNS -6.64 ns, 2 slew pins; eight swap rounds, 2,151 cells to SLVT and 20 undone for
       hold, to -0.6 ps; the clock step slowed 6 leaf buffers to +5.0 ps, TNS 0; slew 2 to 0 with one driver to SLVT;
       SLVT 8,032 of 94,664 logic instances (8.5%)
     - -75.0 ps to +5.4 ps; 2,885 swaps, 9 buffers slower; SLVT 9,352 of 92,687
   * - final stage, GDS and views
     - 30
     - 11
     - hold -6.6 ps at FF on three address inputs of pipe 2's low FIFO macro
     - hold +1.3 ps at FF
   * - first sign-off
     - 80
     - 
     - SIGNOFF FAIL on slack (hold at FF) and goals (die area); the other 25 checks pass
     - 
   * - hold ECO (commit 5c03961)
     - 22
     - 
     - 9 cells to a slower threshold; hold at FF -6.60 to +0.17 ps, setup +5.0 ps unchanged, no slew pin over
     - 
   * - final stage, GDS, views and sign-off again
     - 113
     - 
     - SIGNOFF OPEN, only the two goals on the pending list open; hold +0.17 ps at FF
     - 

The stages up to global routing took about twice as long as in the sixth closure run, because the machine ran bench
builds and simulations beside them. Detailed routing ran alone, but its last 14 violations needed eight more rounds
of guide and stubborn tiles.

First sign-off
--------------

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 1462 s
           fail hold/func/FF: -0.006595 ns (at least 0), g_ingress[2].u_ingress.write_address[3]$_SDFF_PP0_/QN to g_ingress[2].u_ingress.u_sram_low.macro/addr_in[3]; 3 of 52296 endpoints miss, by 0.01285 ns in all
           fail hold/shift/FF: -0.006595 ns (at least 0), ...
   FAIL  goals        2 of 4 items passed, 0 s
           fail die_area_um2: 65241 (at most 65112)
           fail bench_egress_beats_per_kcycle: 911 (at least 1000) [open: ...]

The three hold misses are the address inputs 3, 4 and 5 of pipe 2's low FIFO macro (-6.60, -2.64 and -3.61 ps), each
fed by its write-address register through a NAND2, an OA21 and a BUFx6f that also drives the high macro. Hold repair
at global routing had left them, because their setup slack there was under its 60 ps of room, and the routed wires
took 16 ps more of their hold than the estimate. The flow's final report read the same three endpoints and the same
slack as sign-off.

The die is one 0.432 um column wider than the limits' goal. The floorplan sized the core from 56% of the cell area
after scan replacement, and the RTL with the port-defect fixes has 14,095.2 um2 of cells, about 43 um2 more than the
frozen RTL, so the core's width came out nearer 208.656 um than 208.224 um on the 0.432 um grid. Holding the die needs a new floorplan and a
new run from it, so the die goal stays on the pending list for this run. Commit 14d7bd2 now holds the frozen core
of 208.224 x 291.600 um in the floorplan, which gives about 56.1% on this RTL.

Hold ECO
--------

No new wire was wanted on the routed block, so the hold ECO swaps cells to a slower threshold of the same footprint
on each short path, one cell at a time, and keeps a swap only if setup through the cell stays above 5 ps in function
mode. The first round took 9 of 13 cells. Four swaps on the path to address input 4 were undone, since the same cells
drive the high macro's address at under 5 ps of setup.

.. code-block:: text

   hold eco: before, hold WNS slow 24.07 typical 12.11 fast -6.60 ps, setup WNS 5.0 ps in function mode, 0 slew violations
   hold eco: round 0, 9 register endpoints under 5.0 ps, 0 port-path endpoints left to their own margin, 13 cells to swap
   hold eco: after, hold WNS slow 24.07 typical 13.75 fast 0.17 ps, setup WNS 5.0 ps in function mode, 0 slew violations, 9 cells slower, 6 undone, 0 register endpoints below 0 ps

Sign-off
--------

``signoff run signoff/contrail_pss.toml --record -j 10`` on the final database of the hold ECO, both modes at SS, TT
and FF, with the pending list of commit eee597f: SIGNOFF OPEN.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2224 s
   PASS  routing      6 of 6 items passed, 5408 s
   OPEN  goals        2 of 4 items passed, 0 s
   SIGNOFF OPEN contrail_pss (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The slack check now reads hold at FF +0.166 ps, from ``g_ingress[2].u_ingress.write_address[2]`` to address input 2
of pipe 2's low FIFO macro. Every other check passes as in the first sign-off. The open goals are the egress rate
(911 against 1000) and the die area (65,241 against 65,112 um2), both on the pending list. The whole sign-off took
90 minutes on ten cores, most of it in the single-threaded timing audits of the two modes at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - After the hold ECO
     - Sixth closure run
   * - setup at SS, function
     - +5.0 ps
     - +5.0 ps
     - +5.4 ps
   * - hold at FF
     - -6.6 ps (3 endpoints)
     - +0.2 ps
     - +1.3 ps
   * - hold at TT, SS
     - +12.1 ps, +24.1 ps
     - +13.8 ps, +24.1 ps
     - +10.8 ps, +9.8 ps
   * - ``clk`` port registers from the mean, worst corner
     - 24.7 ps (SS)
     - 24.7 ps (SS)
     - 37.6 ps (FF)
   * - worst slew, SS
     - 0.3189 ns (limit 0.32)
     - 0.3189 ns
     - 0.314 ns
   * - IR drop, worst rail
     - 2.60% (VSS)
     - 2.60% (VSS)
     - 2.63% (VSS)
   * - power, workload at TT
     - 119.0 mW
     - 119.0 mW
     - 121.7 mW
   * - die
     - 65,241 um2
     - 65,241 um2
     - 65,111 um2

The own checks that ``make signoff`` runs after the command passed: the four-state reset run (1,920 checks), the scan
shift through all 16 chains of the routed netlist (15 of 1,576 or 1,577 flops and one of 104), the cell list and
SLVT share (8,029 of 94,664 logic instances, 8.48%), the clock report, the SRAM path report and the views check with
its fault test.

The SRAM path report gives the worst paths to and from the macros at each corner. They are estimates, since the
macros have a typical view only.

.. code-block:: text

   sram ss setup: to a macro +5.5 ps (u_hold.draining$_SDFFE_PP0P_/QN to g_ingress[1].u_ingress.u_sram_high.macro/wd_in[17])
   sram ss setup: from a macro +31.6 ps (g_ingress[0].u_ingress.u_sram_high.macro/rd_out[251] to g_ingress[0].u_ingress.head_keep[41]$_DFF_P_/D)
   sram ss hold: to a macro +64.8 ps (g_ingress[3].u_ingress.read_address[0]$_SDFF_PP0_/QN to g_ingress[3].u_ingress.u_sram_low.macro/addr_in[0])
   sram tt hold: to a macro +24.1 ps (g_ingress[2].u_ingress.write_address[2]$_SDFF_PP0_/QN to g_ingress[2].u_ingress.u_sram_low.macro/addr_in[2])
   sram ff setup: to a macro +281.7 ps (u_egress.grant_stage.early_offered[3]$_SDFF_PP0_/QN to g_ingress[3].u_ingress.u_sram_high.macro/addr_in[2])
   sram ff hold: to a macro +0.2 ps (g_ingress[2].u_ingress.write_address[2]$_SDFF_PP0_/QN to g_ingress[2].u_ingress.u_sram_low.macro/addr_in[2])

What failed or was not checked
------------------------------

- The die goal is missed, and the run's layout figures do not come from the present floorplan, which holds the frozen
  core and has not been laid out.
- The egress rate stays open on the pending list (run record "Port defects after release 1.1").
- Hold at FF rests on +0.2 ps at an SRAM address input, an estimate, and eight register endpoints stay under the
  hold ECO's 5 ps margin: their cells also drive setup paths with under 5 ps to spare, so a slower cell there would
  move the miss to setup. A buffer at the pin would need new wires, which this stage does not route.
- The hold ECO was first tried on a scratch copy of the routed database with the final stage's parasitics, where it
  gave the same nine swaps; ``make hold`` then ran it on the build folder with its own extraction.
- The lock check was not applicable in the clone, which has no copy of the locked limits beside it; the limits file
  in the clone is the repository's copy.
