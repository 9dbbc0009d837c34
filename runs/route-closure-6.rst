Sixth closure run
=================

``make signoff THREADS=8`` in a clean clone of commit 05a2921 from an empty build folder, on the RTL of the fourth
and fifth closure runs. Four commits were pulled into the clone while it ran, each before the first stage that reads
what it changed:

- a75fb5f (scan enable nets cut at global routing, run record "Scan enable nets cut at global routing") during the
  tree stage, before global routing started;
- 8fa803f (the ECO's port fan-out and its clock step over port registers, run record "ECO clock step over port
  registers") during detailed routing. Since the running ``make`` had read the Makefile before, it was stopped when
  the ECO's extraction started and started again, so that the ECO ran on eight threads; the second ``make`` found
  every earlier stage's input hash unchanged and went on from the ECO;
- a9dd9fd (the clock step climbs past a clock gate) after the first ECO had ended at -5.6 ps on one endpoint. The
  ``make`` was stopped during the final stage and started again, and redid the ECO from its extraction;
- 47db4d9 (both pending rows removed, from the second ECO's figures) before the final stage ended, before
  ``signoff`` started.

Every stage therefore ran the scripts of commit 47db4d9. The stages before global routing have the same inputs in
05a2921 and 47db4d9, which the restarted ``make`` confirmed from their hashes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Fifth closure run (min)
     - Figures at SS unless named
     - Fifth closure run
   * - synthesis to the clock tree
     - 49
     - 46
     - 73,253 cells after synthesis; tree setup -41.3 ps, -7.20 ns; 5,069 hold buffers
     - the same, figure for figure
   * - global routing
     - 56
     - 62
     - 103 scan enable nets cut into 312 groups; stage end -39.4 ps, -2.04 ns, hold +1.9 ps at FF; 3,537 hold
       buffers; no overflow
     - no cut; -34.3 ps, -2.36 ns, -4.8 ps; 3,928
   * - detailed routing
     - 91
     - 86
     - 0 violations after the 6th iteration (48,761 after the first); peak 44.0 GB, with 3 GB of the machine's 47 GB
       left at its worst; a 16 GB swap file was added to the machine as a guard then, and read 0 in use at each look
     - 0 after the 13th (37,300); 43.8 GB
   * - ECO, first (scripts of 8fa803f, eight threads)
     - 9
     - 61
     - extracted setup -75.0 ps, -5.46 ns; swap rounds to -5.6 ps, -7.8 ps with 2,885 cells to SLVT and 20 undone for
       hold; the clock step slowed 8 leaves, to -5.6 ps on one endpoint behind pipe 0's head gate, where the climb
       stopped at the gate; slew 3 to 0
     - -73.2 ps to -30.4 ps with 2,759 swaps; 75 buffers slower, -26.8 ps
   * - final stage (stopped) and ECO again
     - 19
     - 
     - the final stage of the first ECO's database, stopped when a9dd9fd came in
     - 
   * - ECO, second (scripts of a9dd9fd)
     - 17 (with extraction, beside the CI run)
     - 
     - the same swap rounds; the clock step slowed 9 buffers, among them ``clkbuf_leaf_358_clk`` above pipe 0's head
       gate: setup +5.4 ps, TNS 0; hold +9.0 SS, +10.8 TT, +1.3 ps FF; slew 3 to 0 with 2 drivers to SLVT; SLVT 9,352
       of 92,687 logic instances (10.1%)
     - 

   * - final stage, GDS and views
     - 11
     - 
     - 
     - 

Sign-off
--------

``signoff run signoff/contrail_pss.toml --record -j 8`` on the final database, both modes at SS, TT and FF, with no
pending row: SIGNOFF PASS, 27 checks passing; lock, frozen, antenna, rebuilt, levels, faults and record not
applicable (antenna: the kit has no antenna rules; record: the figures written to ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Check
     - This run
     - Fifth closure run
   * - setup
     - passes: +5.4 ps at SS in function mode (``g_ingress[2].u_ingress.fifo_count[6]`` to
       ``g_ingress[2].u_ingress.head_data[415]``), +123.1 ps at TT, +173.2 ps at FF; shift mode +885.9 ps at SS
     - -26.8 ps on 14 endpoints
   * - hold
     - passes: +1.3 ps at FF (``g_entry[1].g_lane[1].data[17]`` of pipe 0 into its low SRAM's ``wd_in[145]``), +10.8 ps at
       TT, +9.8 ps at SS
     - +2.9 ps
   * - slew and capacitance
     - pass: no pin over at any corner, worst 0.314 ns at SS on a data pin (``_084830_/A2``); the scan enable pins of
       pipe 1's head gates are no longer among the worst
     - 2 pins at SS, 1 at TT, 5 at FF
   * - clocks
     - pass: ``clk`` port registers within 37.6 ps of their mean (limit 47.15 ps), ``axil_clk`` within 30.2 ps;
       ``clk`` skew 72.6 ps; clock slew 41.4 ps at TT
     - 32.4 ps; 33.2 ps; 94.3 ps; 40.8 ps
   * - IR drop
     - 2.63% on VSS (18.4 mV), 1.43% on VDD
     - 2.40%, 1.43%
   * - power at TT
     - 121.7 mW (macros 80.1, clock 14.8, leakage 2.0)
     - 121.3 mW
   * - every other check
     - pass: size, structure, crossings, design, equivalence, bench, coverage (100% of lines, 398 of 399 branches),
       placement, macros, grid, LVS, gate simulation, parasitics, corners, mutants (29 of 30), DRC, RTL, routing
       (0 violations), constraints, exceptions, SDC and goals
     - pass

The stage's own figures and sign-off's agree: +5.4 ps of setup at SS and +1.3 ps of hold at FF in both.

The own checks that ``make signoff`` runs after sign-off: the four-state reset run (1,920 checks, none unknown), the
scan shift simulation of the routed netlist (16 chains, 2,601 cycles), the cell list with 10.09% SLVT (9,352 of
92,687 logic instances), the clock report and the views check at SS, TT and FF (view minus netlist at most +6.8 ps
on setup and +26.8 ps on output hold, at SS), which rejected the view written with two corners loaded (output setup -306.0 ps at
``s_axil_rresp[1]``). ``make signoff`` ended with status 0.

Clock report on routed wires (``scripts/clock_report.tcl`` on the final database and its SPEF):

.. code-block:: text

   clock clk ss: 23650 registers, insertion min 357.7 mean 388.5 max 430.4 ps, skew 72.6 ps
   clock clk tt: 23650 registers, insertion min 286.0 mean 313.2 max 351.7 ps, skew 65.8 ps
   clock clk ff: 23650 registers, insertion min 247.8 mean 273.1 max 312.1 ps, skew 64.4 ps
   clock axil_clk ss: mean insertion +16.5 ps from clk
   clock axil_clk tt: mean insertion -0.9 ps from clk
   clock axil_clk ff: mean insertion -11.8 ps from clk

The ``clk`` skew fell from 94.3 to 72.6 ps: the clock step slowed 9 buffers here against 75 in the fifth closure run.

From the first ``make`` to the end of the own checks the run took 5 hours 27 minutes (03:47 to 09:14), with the two restarts, the killed final stage
and the second ECO; the stages run once (the first ECO's 9 minutes counted, not the second's) add up to about
4 hours 45 minutes.

What failed or was not checked
------------------------------

- The run is a clean clone with four commits pulled in while it ran, not a clean checkout of its final commit, and
  its ``make`` was stopped and started again twice; no run from a clean checkout of 47db4d9 has been made.
- The hold margin at FF is 1.3 ps, on a path into an SRAM input through the gearbox; no margin beyond sign-off's
  uncertainty is kept there.
- Global and detailed routing again differ from the fifth closure run's (the cut of the scan enable nets changes
  global routing's input, and the two runs would differ without it); which of the ECO's changes closed setup here,
  against the routing's own variation, is read only from the ECO's log: the swap rounds left -5.6 ps and the clock
  step took it to +5.4 ps.
- The gate-enable rework of the RTL, which the closure issue names, was not run through the flow.
