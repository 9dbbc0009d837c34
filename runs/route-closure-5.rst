Fifth closure run, release 1.0
==============================

``make signoff THREADS=8`` in a clean clone of commit 88f7336 from an empty build folder, on the RTL of the fourth
closure run. Two commits were pulled into the clone while it ran: d7c9856 (the ECO stage's clock step and its hold
guard, run record "ECO clock arrival at late captures") during detailed routing, before the ECO stage started, and
9ce3b9c (this run's pending rows, written from the ECO stage's log) while the final stage ran, before ``signoff``
started. Every stage therefore ran the scripts of commit 9ce3b9c, whose stages before the ECO are those of 88f7336.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Fourth closure run (min)
     - Figures at SS unless named
     - Fourth closure run
   * - synthesis to the clock tree
     - 46
     - 53
     - 73,253 cells after synthesis; tree setup -41.3 ps, -7.20 ns
     - the same
   * - global routing
     - 62
     - 84
     - stage end -34.3 ps, -2.36 ns, hold -4.8 ps at FF; 3,928 hold buffers, 147 pins without setup room; no
       overflow
     - -34.3 ps, -2.28 ns, -4.8 ps; 3,928; 148
   * - detailed routing
     - 86
     - 82
     - 0 violations after the 13th iteration (37,300 after the first); peak 43.8 GB
     - 0 after the 13th (37,054 after the first); 43.8 GB
   * - ECO
     - 61
     - 18
     - extracted setup -73.2 ps, -10.14 ns; swap rounds to -30.4 ps, -675 ps with 2,759 cells to SLVT and 22 undone
       for hold (the first round took 33 minutes, most of it in the port-path hold queries); the clock step slowed
       75 clock buffers to RVT, to -26.8 ps, -96.6 ps; slew 11 to 5 with 3 drivers to SLVT; hold +21.0 SS, +12.8 TT,
       +2.9 ps FF; SLVT 9,212 of 93,064 logic instances (9.9%)
     - -69.2 ps to -17.0 ps, -73 ps; 2,227 swaps, 533 undone; no clock step; slew 14 to 8

The stages up to detailed routing ran the same scripts as the fourth closure run on the same RTL, yet their
results differ from global routing on (3,928 hold buffers either way, but 2.36 ns of negative slack against 2.28, and
another detailed route). The clone's path is written into the synthesis netlist's source attributes, and global
routing's repair runs on several threads; which of the two made the difference was not read.

Sign-off
--------

``signoff run signoff/contrail_pss.toml --record -j 8`` on the final database, both modes at SS, TT and FF, with the
pending rows of commit 9ce3b9c: SIGNOFF OPEN, 25 checks passing, slack and electrical open on their pending rows,
nothing failing outside them.

.. list-table::
   :header-rows: 1

   * - Check
     - This run
     - Fourth closure run
   * - setup
     - open at SS in function mode: -26.8 ps on 14 of 52,264 endpoints (-96.6 ps in all), worst the enable of
       ``g_ingress[0].u_ingress.u_buffer.g_entry[2].g_lane[1].u_gate.gate_group16`` from ``u_marker.read_high``;
       +115.7 ps at TT, +160.4 ps at FF; shift mode passes
     - -17.0 ps on 13 endpoints (-73 ps)
   * - hold
     - passes; worst +2.9 ps at FF, +12.8 ps at TT, +21.0 ps at SS
     - +3.1 ps
   * - slew
     - open: 2 pins over 0.32 ns at SS (worst 0.321 ns), 1 at TT, 5 at FF (up to 0.326 ns), all scan enable pins of
       pipe 1's head clock gates
     - 3 at SS (0.338 ns), 2 at TT, 7 at FF
   * - clocks
     - pass: port registers within 32.4 ps of the ``clk`` mean (limit 47.15 ps) and 33.2 ps of the ``axil_clk`` mean; ``clk`` skew 94.3 ps, clock slew
       40.8 ps
     - 36.3 ps; 69.7 ps; 42.1 ps
   * - every other check
     - pass: size (73,239 cells), structure, crossings, design, equivalence, bench, coverage (100% of lines, 398 of
       399 branches), placement, macros, grid, LVS, gate simulation, power (121.3 mW at TT), parasitics, corners,
       mutants (29 of 30), DRC, IR drop (2.40%, 16.8 mV), RTL, routing (0 violations), constraints and goals
     - pass (121.6 mW, 2.41%)

The ECO's own figures equal sign-off's: -26.8 ps and -96.6 ps at SS, hold +2.9 ps at FF. The worst path is of the
fourth closure run's class (this gate was its second worst): the gate is clocked at 309.1 ps at SS and the register
that launches its enable at 419.6 ps. The clock step slowed the leaves of 75 such captures, but not this gate's;
whether the step passed it over for a port register below or undid it for hold (five passed over, one undone in its first
round) was not read.

The ``clk`` skew rose from 69.7 to 94.3 ps: the step delays gate leaves, which were the earliest sinks, and the
skew figure counts every register. No limit applies to it; the port registers, which the budgets count from, moved
closer to their mean.

The own checks that ``make signoff`` runs after sign-off passed: the four-state reset run (1,920 checks, none
unknown), the scan shift simulation of the routed netlist (16 chains, 2,601 cycles), the cell list with 9.90% SLVT
(9,212 of 93,064 logic instances), the clock report and the views check at SS, TT and FF (view minus netlist at most
+6.8 ps on setup and +25.8 ps on output hold, at SS), which rejected the view written with two corners loaded.
``make signoff`` ended with status 0, since ``signoff`` ends SIGNOFF OPEN with status 0.

Clock report on routed wires (``scripts/clock_report.tcl`` on the final database and its SPEF):

.. code-block:: text

   clock clk ss: 23650 registers, insertion min 348.4 mean 384.9 max 442.8 ps, skew 94.3 ps
   clock clk tt: 23650 registers, insertion min 277.6 mean 308.8 max 357.5 ps, skew 79.9 ps
   clock clk ff: 23650 registers, insertion min 239.3 mean 268.2 max 310.0 ps, skew 70.7 ps
   clock axil_clk ss: mean insertion +16.0 ps from clk
   clock axil_clk tt: mean insertion -0.7 ps from clk
   clock axil_clk ff: mean insertion -11.0 ps from clk

The whole run took 5 hours 40 minutes with the own checks.

What failed or was not checked
------------------------------

- Setup misses by 26.8 ps at SS on 14 gate-enable endpoints; the three attempts of the pending row have missed it.
  The ECO's swap rounds left -30.4 ps here against -17.0 ps on the fourth closure run's database, so the routed
  result, not the ECO, set most of the difference.
- Two slew pins at SS, one at TT, five at FF, on one scan enable net; the ECO's swaps cannot shorten it.
- The stages before the ECO did not repeat the fourth closure run's results although their scripts and RTL are
  the same; the cause was not read.
- The ECO stage took 61 minutes against 18, and the whole run 5 hours 40 minutes against the 4.5 hours asked.
- The gate-enable rework of the RTL, which the closure issue names, was not run through the flow.
