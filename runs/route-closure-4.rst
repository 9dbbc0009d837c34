Fourth closure run, the grant-loop RTL through the flow
======================================================

``make signoff THREADS=8`` in a clean clone of commit 2fb34a2 from an empty build folder, the first run of the RTL
with the grant-loop fixes (run record "End-marker fixes in the grant loop"). The ECO stage's slew swaps and its
instance lookup (commit 6e547a0, run record "Slew misses and late clock leaves beside the hold buffer SRAMs") were
pulled into the clone while global routing ran, before the ECO stage started; every other stage ran the scripts of
commit 2fb34a2, which are the same in 6e547a0. The flow is otherwise that of the third closure run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Third closure run (min)
     - Figures at SS unless named
     - Third closure run
   * - synthesis to the clock tree
     - 53
     - 45
     - 73,253 cells after synthesis; tree setup -41.3 ps, -7.20 ns; 5,069 hold buffers
     - 73,203 cells; -39.3 ps, -3.30 ns; 6,183
   * - global routing
     - 84
     - 71
     - setup repair on the extracted capacitance -163.8 ps, -20.5 ns on 4,562 endpoints to -44.6 ps, -4.9 ns on
       819; stage end -34.3 ps, -2.28 ns, hold -4.8 ps at FF (``u_control.u_regs.create_context[2]``, from
       ``axil_clk``); 3,928 hold buffers, 148 pins without setup room; no overflow
     - -158.8 to -32.5 ps; -51.0 ps, -0.64 ns, hold +4.3 ps; 2,624; 112
   * - detailed routing
     - 82
     - 115
     - 0 violations after the 10th iteration; peak 43.8 GB
     - 0 after 21; 45.1 GB
   * - ECO
     - 18
     - 23
     - extracted setup -69.2 ps, -9.44 ns to -17.0 ps, -73 ps in 10 rounds; 2,227 cells to SLVT, 533 undone for
       hold; slew 14 to 8 with 3 drivers to SLVT; SLVT 8,755 of 93,069 logic instances (9.4%)
     - -71.8 ps to +1.6 ps; 1,663, 227; 17 and 17

Sign-off
--------

``signoff run signoff/contrail_pss.toml --record -j 8`` on the final database, both modes at SS, TT and FF, with the
pending rows of commit 2fb34a2: SIGNOFF FAIL, 24 checks passing, slack and clocks failing, electrical open.

.. list-table::
   :header-rows: 1

   * - Check
     - This run
     - Third closure run
   * - setup
     - fails at SS in function mode: -17.0 ps on 13 of 52,264 endpoints (-73 ps in all), worst the enable of
       ``g_ingress[0].u_ingress.u_buffer.g_entry[2].g_lane[1].u_gate.gate_group7`` from ``u_marker.read_high``;
       +120.8 ps at TT, +165.9 ps at FF; shift mode passes
     - +1.6 ps
   * - hold
     - passes; worst +3.1 ps at FF, +22.5 ps at TT, +35.0 ps at SS
     - +1.4 ps
   * - slew
     - 3 pins over 0.32 ns at SS (worst ``_090895_/A1`` 0.338 ns), 2 at TT, 7 at FF (the scan enable pins of pipe 1's
       head clock gates, up to 0.330 ns); covered by the pending row
     - 17 at SS, worst 0.609 ns
   * - clocks
     - port registers within 36.3 ps of the ``clk`` mean (limit 47.15 ps); ``clk`` skew 69.7 ps, clock slew 42.1 ps;
       fails only because the pending port skew row no longer has anything under it
     - 75.3 ps, 143.8 ps
   * - every other check
     - pass: size (73,239 cells), structure, crossings, design, equivalence, bench, coverage (100% of lines, 398 of
       399 branches), placement, macros, grid, LVS, gate simulation, power (121.6 mW at TT), parasitics, corners,
       mutants, DRC, IR drop (2.41%, 16.9 mV), RTL, routing (0 violations), constraints and goals
     - pass

The worst setup path is the class named in the closure issue: a copied lane clock gate of the gearbox, clocked at
304.5 ps at SS, takes its enable from a register clocked at 418.3 ps, so the path loses 114 ps to the two arrivals
before its logic, every cell of which is already SLVT:

.. code-block:: text

   418.27  418.27   clock network delay (propagated)
           512.69 v u_marker.read_high$_SDFF_PP0_/QN (SDFHx3_ASAP7_75t_SL)
   ...
          1199.51 v g_ingress[0].u_ingress.u_buffer.g_entry[2].g_lane[1].u_gate.gate_group7/ENA (ICGx4_ASAP7_75t_SL)
   304.53 1247.53   clock network delay (propagated)
                    slack (VIOLATED) -16.98

Clock report on routed wires (``scripts/clock_report.tcl`` on the final database and its SPEF):

.. code-block:: text

   clock clk ss: 23650 registers, insertion min 348.1 mean 381.5 max 417.8 ps, skew 69.7 ps
   clock clk tt: 23650 registers, insertion min 276.8 mean 306.5 max 341.1 ps, skew 64.3 ps
   clock clk ff: 23650 registers, insertion min 238.6 mean 266.5 max 301.2 ps, skew 62.6 ps
   clock axil_clk ss: mean insertion +23.4 ps from clk
   clock axil_clk tt: mean insertion +5.3 ps from clk
   clock axil_clk ff: mean insertion -5.9 ps from clk

With the new placement no leaf hangs across the SRAM column from pipe 1's head, and the port registers come within
their budget of the mean without the tree trial; the ``clk`` skew is half the third closure run's.

The own checks that ``make signoff`` runs after sign-off passed: the four-state reset run (1,920 checks, none
unknown), the scan shift simulation of the routed netlist (16 chains), the cell list with 9.41% SLVT (8,755 of
93,069 logic instances), the clock report and the views check at SS, TT and FF, which rejected the view written
with two corners loaded. ``make signoff`` then ended with a failure, since ``signoff`` had.

What failed or was not checked
------------------------------

- Setup misses by 17.0 ps at SS on gate enables that the ECO cannot reach. The gate-enable class of the closure
  issue (gates clocked a stage before their registers) is still open; the RTL enable rework was not repeated here.
- Three slew pins at SS, seven at FF; the ECO's swaps cannot shorten the scan enable net of pipe 1's head gates.
- The pending rows of the run were those of the third closure run, so the port skew row, which no longer has a miss
  under it, failed the clocks check; the rows are now those of this run, and the run has not been repeated with them.
- The whole run took about 5 hours 35 minutes with the own checks, against the 4.5 hours asked.
- Why global routing needed 3,928 hold buffers here against 2,624 was not read.
