Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps, SS)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - first synthesis, 32 contexts (first-synthesis)
     - detailed placement
     - -279
     - -635
     - not run
     - not run
     - not run
     - 20,932 placed
   * - 16 contexts, reworked gearbox (place-16-contexts)
     - detailed placement
     - -93
     - -116
     - not run
     - not run
     - not run
     - 14,730 placed
   * - same, flow of commit aac1222 (place-16-contexts)
     - detailed placement
     - -85
     - -92
     - not run
     - not run
     - not run
     - 14,574 placed
   * - registered pipe inputs, reset copies, commit c1f2398 (place-registered-inputs)
     - detailed placement
     - -95
     - -25
     - not run
     - not run
     - not run
     - 15,011 placed
   * - first full pass, clock trees (route-first-pass)
     - global routing, with overflow
     - -150
     - -251
     - +2.2 ps at FF, +12.7 ps at SS
     - 6,704 after one round
     - not run
     - 17,279 after the tree
   * - same, M6 kept whole in global routing, no repair on routed wires (route-first-pass)
     - global routing
     - -162
     - -275
     - -33.6 ps at FF, -40.5 ps at SS (not repaired)
     - 0 after five rounds
     - not run
     - 17,279
   * - first routed pass, RTL of commit c1f2398 (route-full-pass)
     - GDS and whole sign-off
     - -141.5 (extracted)
     - -227
     - -1.3 ps at TT, -10.8 ps at FF
     - 0
     - 0 after detailed routing; none in 137 sampled windows outside the stock blocks' rules
     - 17,504 (17,212 in sign-off's count)
   * - release run, placement with a second repair pass, commit 8b98148 (place-second-repair)
     - detailed placement
     - -35.4
     - -4.2
     - not run
     - not run
     - not run
     - 15,051 placed
   * - release run from a clean clone, commit 8b98148 (route-release)
     - global routing, stopped in hold repair
     - -130.3 (global route)
     - -117.0 (repair report, endpoint TNS)
     - 11,729 buffers at the tree; 11,939 endpoints inside 20 ps at global routing
     - 0
     - not run
     - 17,385 after the tree
   * - gearbox clock-gate enables off the descriptor pop, not on the main line (place-ingress-enables)
     - detailed placement
     - -65
     - -82
     - not run
     - not run
     - not run
     - 15,400 placed
   * - same, flow of commit 0ac0eee, earlier attempt (signoff-release)
     - global routing; machine shut down in detailed routing
     - -172.9 (global route)
     - -299.7
     - 12,910 more buffers in four rounds; 25.4 ps SS, 8.6 ps FF with scan_en low
     - 0
     - not run
     - 38,345 design area after global routing
   * - release run, clean clone of commit 0ac0eee, final stage onward at commit 6f244fe (signoff-release)
     - GDS, views and whole sign-off
     - -199.8
     - -453.7
     - -10.1 ps at FF (6 endpoints), -6.3 ps at SS (1)
     - 0
     - 0
     - 38,345 design area routed
   * - gates at their registers, one tree, SLVT clock cells, on the release run's placement (clock-structure)
     - clock tree
     - -34.2
     - -14.0
     - 6,922 buffers; 6.3 ps at FF with scan_en low
     - not run
     - not run
     - 36,346 design area
   * - same, setup repaired on the global route's written parasitics (clock-structure)
     - global routing
     - -45.0
     - -25.6
     - 8,802 buffers in four rounds; 33.7 ps SS, -4.0 ps FF with scan_en low
     - 0
     - not run
     - 37,041 design area
   * - same, scan chains ordered again after the tree, taken out (clock-structure)
     - clock tree
     - -102.9
     - -59.1
     - 5,260 buffers; 7.3 ps at FF with scan_en low
     - not run
     - not run
     - 36,233 design area
   * - global routing of the release tree database with the electrical repair on extracted capacitance, 15% margin, twice (electrical-release)
     - global routing
     - -178.4 (global route; -212.5 with extracted capacitance per layer)
     - -338.7
     - 13,836 buffers in six rounds; 27.9 ps SS, 4.2 ps FF
     - 0
     - not run
     - 38,644 design area after global routing
   * - scan chains ordered again by clock leaf, commit c6112ba, on the gate-copy tree before repair (scan-order)
     - clock tree, setup and hold repair only
     - -56.1
     - -41.6
     - 6,574 buffers against 9,763 with the location order; +9.6 ps at FF
     - not run
     - not run
     - 36,259 design area after the tree
   * - hold slack of each stage's estimate against sign-off on the release run's databases, margins set (hold-margins)
     - not run (release databases read)
     - not run
     - not run
     - gap to sign-off at FF, 99th percentile: 32.3 ps placement estimate, 17.9 ps global route; margins 33 and 18 ps
     - not run
     - not run
     - not run
   * - approved SLVT cells free in the tree's setup repair, on the scan-ordered tree of the release placement (slvt-setup-repair)
     - clock tree, setup repair only
     - -26.0
     - -0.55
     - not run
     - not run
     - not run
     - 35,829 design area before hold repair
   * - approved SLVT cells free in global routing's setup repair, on the closure run's tree (slvt-setup-repair)
     - global routing
     - -21.6
     - -0.49
     - -9.7 ps at FF; 2,764 buffers
     - 0
     - not run
     - 36,925 design area after global routing
   * - closure run, make signoff on a clean clone of commit 6553e51 (signoff-closure)
     - whole sign-off
     - -120.0
     - -77.0
     - -9.1 ps at FF, -10.2 ps at SS; 7,641 buffers
     - 0
     - 0
     - 36,884 design area routed
   * - second closure run, make signoff on a clean clone of commit ef21b70, stopped at detailed routing (route-closure-2)
     - detailed routing, one violation left
     - -43.5 (global route estimate on the extracted capacitance)
     - -8.5
     - -1.7 ps at FF (same estimate); 8,405 buffers
     - 0
     - 1 router violation
     - 36,823 design area after global routing
   * - threshold-swap ECO on the closure run's routed database, sign-off of slack and electrical only (eco-closure)
     - ECO and final stage, partial sign-off
     - passes (+0.3 on the stage's view)
     - 0
     - -9.1 ps at FF, -10.2 ps at SS, unchanged
     - not run
     - not run
     - 36,884 design area routed, 9,516 SLVT cells
   * - third closure run, make signoff of commit f5dc624 with the macro ring and the threshold-swap ECO (route-closure-3)
     - whole sign-off
     - +1.6
     - 0
     - passes, worst +1.4 ps at SS and FF; 8,807 buffers
     - 0
     - 0
     - 36,874 design area after global routing
   * - bench seeds 1 to 600 of the release run, bench expectations corrected, RTL unchanged (release-seeds)
     - RTL simulation only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - grant-loop end-marker fixes, handover seeds 1 to 600, egress synthesized alone (grant-end-marker)
     - RTL simulation; module-level synthesis of the egress unit
     - not run (egress alone: loop endpoints 20 to 60 ps later, no placement or wires)
     - not run
     - not run
     - not run
     - not run
     - not run
   * - slew misses and late leaves traced on the third closure run; ECO with driver swaps for slew on its routed database; tree trial on its placement (slew-skew-trace)
     - ECO stage on the routed database; tree stage and a plain global route for the trial
     - +1.6 (ECO's view, unchanged)
     - 0
     - not rerun
     - not run
     - not run
     - not run
   * - fourth closure run, make signoff of commit 2fb34a2 (present RTL) with the ECO stage of 6e547a0 (route-closure-4)
     - whole sign-off
     - -17.0 (13 endpoints)
     - -0.073
     - passes, worst +3.1 ps at FF; 5,069 hold buffers at the tree, 3,928 at global routing
     - 0
     - 0
     - 36,936 design area after global routing
   * - ECO clock step and port-aware hold guard, trials on the fourth closure run's routed database (eco-clock-arrival)
     - ECO, final stage and sign-off's slack, clocks and electrical checks
     - -6.2 (4 endpoints, trial B)
     - -0.016
     - passes, worst +3.1 ps at FF
     - not rerun
     - not rerun
     - unchanged (threshold swaps only)
   * - fifth closure run, make signoff with the scripts of commit 9ce3b9c, release 1.0 (route-closure-5)
     - whole sign-off, SIGNOFF OPEN
     - -26.8 (14 endpoints)
     - -0.097
     - passes, worst +2.9 ps at FF; 3,928 hold buffers at global routing
     - 0
     - 0
     - unchanged placement flow; 93,064 routed logic instances
   * - ECO port fan-out read once and clock step over port registers, trial on the fifth closure run's routed database (eco-port-registers)
     - ECO, final stage and sign-off's slack and electrical checks
     - -15.4 (8 endpoints)
     - -0.046
     - passes
     - not rerun
     - not rerun
     - unchanged (threshold swaps only)
   * - scan enable nets cut at global routing; a buffer with incremental routing on the routed database, probe (scan-enable-split)
     - global routing (the cut); detailed routing of the probe stopped by the memory watchdog
     - not rerun
     - not rerun
     - not rerun
     - 0
     - not run
     - 312 BUFx4 added on the fifth closure run's tree database
   * - sixth closure run, make signoff with the scripts of commit 47db4d9, release 1.1 (route-closure-6)
     - whole sign-off, SIGNOFF PASS
     - +5.4
     - 0
     - passes, worst +1.3 ps at FF; 3,537 hold buffers at global routing
     - 0
     - 0
     - 16,597.6 cell area; 92,687 routed logic instances
   * - port defects after release 1.1: three RTL fixes, their bench tests, the workload over 1 to 4,096 bytes (port-defects)
     - RTL simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - seventh closure run, first attempt, stopped in detailed routing (route-closure-7)
     - detailed routing, third optimization iteration (10,441 violations after the second)
     - -18.1 at global routing
     - -0.251 at global routing
     - +9.5 ps at FF at global routing; 5,804 hold buffers at the tree, 3,551 pins buffered at global routing
     - 0
     - not reached
     - 74,502 cells after synthesis
   * - seventh closure run, make signoff on the RTL of commit 6ce95ad, scripts of 5c03961, first sign-off (route-closure-7)
     - whole sign-off, SIGNOFF FAIL on hold at FF and the die goal
     - +5.0
     - 0
     - -6.6 ps at FF on 3 SRAM address pins
     - 0
     - 0
     - 16,714.1; 94,664 routed logic instances
   * - seventh closure run after the hold ECO (route-closure-7)
     - whole sign-off, SIGNOFF OPEN (egress rate and die area pending)
     - +5.0
     - 0
     - +0.2 ps at FF after 9 threshold swaps
     - 0
     - 0
     - 16,714.1; 94,664 routed logic instances
   * - eighth closure run, make signoff on the frozen core of commit 168abd9 (route-closure-8)
     - hold ECO; final stage, GDS and views, sign-off not run
     - +5.1
     - 0
     - -3.2 ps at FF after 6 threshold swaps (3 endpoints), flow's view
     - 0
     - 0
     - 16,698.6; 94,374 routed logic instances
   * - ingress reads ahead: word entries shared with words read ahead, sizing runs on the bench (ingress-read-ahead)
     - RTL simulation and synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 91,905 to 109,340 cells synthesized
   * - ninth closure run, first attempt on commit 31f55c6, stopped in detailed placement (route-closure-9)
     - detailed placement, first repair pass
     - -327.9
     - -152.8
     - not run
     - not run
     - not run
     - floorplan 62.31%
   * - ninth closure run, second attempt on commit 2e73ebe, stopped in detailed placement (route-closure-9)
     - detailed placement, first repair pass
     - -221.5
     - -66.8
     - not run
     - not run
     - not run
     - floorplan 62.74%
   * - ninth closure run, third attempt on commit d01f9d9, stopped in detailed placement (route-closure-9)
     - detailed placement, first repair pass
     - -249.2
     - -69.2
     - not run
     - not run
     - not run
     - floorplan 62.84%
   * - ninth closure run, fourth attempt on commit 4040e19, stopped at the end of the tree stage (route-closure-9)
     - clock tree (placement -98.5 ps, TNS -143.8 ns)
     - -85.1
     - -83.1
     - +3.3 ps at FF after 5,309 hold buffers
     - not run
     - not run
     - 39,262 placed (65% of the core with macros)
