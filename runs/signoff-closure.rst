Closure flow to GDS and whole sign-off
======================================

``make signoff THREADS=8`` ran on a clean clone of commit 6553e51 with an empty build folder, from 21:36 UTC on
2026-12-24. The RTL is that of commit c1f2398. Compared with the release run, the flow builds the clock structure
from the floorplan (clock-structure), orders the scan chains again after the tree (scan-order), repairs slew and
capacitance at global routing on the extraction's layer capacitance with a 15% margin before and after the hold
rounds (electrical-release), and repairs setup at global routing on the global route's own parasitics. The
run ended SIGNOFF FAIL. Setup, hold and two slew pins are open. The clocks check and the electrical check also failed on their
pending rows for the clock slew, the port register skew and the capacitance, which no longer fail, and those rows
are now removed. Every other check passes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Release run (min)
     - Figures at SS unless named
   * - synthesis to detailed placement
     - 23
     - 26
     - 73,792 cells after synthesis (same netlist as the release run)
   * - clock tree
     - 30
     - 45
     - setup -28.7 ps, -8.8 ns; hold 8.3 ps at FF; 5,504 hold buffers; ``clk`` mean 368.4 ps, skew 51.2 ps
   * - global routing
     - 63
     - 24
     - setup -76.6 ps, -16.6 ns; hold -9.7 ps at FF; 2,137 hold buffers, 676 pins without setup room; no overflow
   * - detailed routing
     - 94
     - 79
     - 0 violations, peak 43.4 GB
   * - final stage, GDS and views
     - 23
     - 72
     - extracted setup -120.0 ps, -77.1 ns; hold -0.8 ps at SS, -9.1 ps at FF
   * - ``signoff`` (8 jobs) and own checks
     - 78 (60 and 18)
     - 61 (12 jobs)
     - below

The whole run took 5 hours 10 minutes of wall time, against more than six hours for the release run, and the
own checks all passed: the four-state reset run, the scan shift through all 16 chains of the routed netlist, the
cell list (2.84% SLVT), the clock report and the views check with its fault test. The logic
instances fell from 110,200 to 92,145, and the hold buffers from 24,639 to 7,641.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   11 of 14 items passed, 1191 s
         fail slew/func/SS: 2 pins over; worst g_ingress[2].u_ingress.u_buffer.g_entry[4].g_lane[0].u_gate.gate_group11/ENA 0.3206 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 1197 s
         fail setup/func/SS: -0.12 ns (at least 0), u_hold.draining$_SDFFE_PP0P_/QN to g_ingress[1].u_ingress.u_buffer.g_entry[4].g_lane[0].u_gate.gate_group3/ENA; 3244 of 52303 endpoints miss, by 77.04 ns in all
         fail hold/func/SS: -0.010229 ns (at least 0), scan_in[5] to g_ingress[3].u_ingress.u_buffer.g_entry[1].g_lane[1].data[40]$_DFF_P_/SI; 1 of 52301 endpoints miss
         fail hold/func/FF: -0.009067 ns (at least 0), u_control.u_axil.write_data[2]$_DFF_P_/QN to u_control.u_regs.create_context[2]$_SDFFE_PP0P_/D; 3 of 52301 endpoints miss

.. list-table::
   :header-rows: 1

   * - Item
     - Release run
     - This run
   * - setup at SS
     - -199.8 ps, -453.7 ns, 5,860 endpoints
     - -120.0 ps, -77.0 ns, 3,244 endpoints
   * - hold at SS, TT, FF
     - -6.3, -1.3, -10.1 ps
     - -10.2, -5.6, -9.1 ps
   * - pins over the slew limit at SS
     - 1,488, worst 0.549 ns
     - 2, worst 0.3206 ns
   * - pins over the capacitance limit
     - 1
     - 0
   * - ``clk`` mean insertion and skew at SS, routed
     - 509.7 ps, 185.0 ps
     - 383.2 ps, 55.7 ps
   * - clock pins over 60 ps at TT
     - 30, worst 75.0 ps
     - 0, worst 46.8 ps
   * - port register off the clock's mean at SS (limit 47.15 ps)
     - 97.8 ps
     - 20.9 ps
   * - ``axil_clk`` mean against ``clk`` at SS, TT, FF
     - -2.0, -18.9, -25.1 ps
     - -26.5, -31.2, -33.9 ps
   * - static IR drop, VDD and VSS
     - 1.20%, 2.37%
     - 1.50%, 2.01%
   * - SLVT share of logic instances
     - 0%
     - 2.84% (the clock buffers and gates)

Setup
-----

The worst endpoints are the enables of the copied lane clock gates of the gearbox word entries, reached from
``u_hold.draining`` and the descriptor stage through about seventeen cells. With the gates at their registers,
a gate is clocked about 60 ps before its registers instead of 250 ps, and the paths still miss. The global route's
estimate read this path at -76.6 ps, and a probe of the global-route database shows where the last 90 ps go:

.. code-block:: text

     4   18.6  243.6  132.7  775.4 ^ _066472_/Y (AND5x1_ASAP7_75t_L)
     5   10.0   28.4   33.4 1193.9 ^ wire4886/Y (BUFx6f_ASAP7_75t_L)
     5    9.0   25.5   28.5 1227.5 ^ load_slew4885/Y (BUFx6f_ASAP7_75t_L)
     4    8.9   25.6   27.1 1259.8 ^ load_slew4884/Y (BUFx6f_ASAP7_75t_L)
                31.7    6.8 1266.5 ^ g_ingress[1].u_ingress.u_buffer.g_entry[5].g_lane[0].u_gate.gate_group7/ENA (ICGx4_ASAP7_75t_SL)

The enable reaches the lane's gate copies, spread over its registers, through three buffers in a row (14 loads),
which the electrical repair put there. The tree stage read the same endpoint at +4.2 ps. Two further causes stand out.

- The setup repair at global routing reads the platform's layer values, which the extraction reads about 30%
  heavier on long nets (electrical-release). Its estimate was -76.6 ps and -16.6 ns, and the extraction gave
  -120.0 ps and -77.1 ns. The electrical repair already reads the calibrated values, the setup repair does not.
- The setup repair may not use SLVT cells. A test at the tree stage, with the approved SLVT cells free, took the
  tree's repair from -35.8 ps and -28.5 ns to -26.0 ps and -0.55 ns (slvt-setup-repair). The flow now does so at
  the tree and at global routing, but this run had it at neither.

The gearbox enable change recorded under placement with the enables off the descriptor pop takes the descriptor
stage out of these paths. This slack report is the reason an RTL change after freeze needs, and it has not yet been
made.

Hold
----

Three endpoints miss at FF, in both modes. Two are paths from the AXI4-Lite write data (``axil_clk``) to the create
registers of the control unit (``clk``), by 9.1 and 5.7 ps, and the third is ``scan_in[5]`` into a gearbox register of
pipe 3, by 5.4 ps. They carry 33 ps of hold uncertainty between the clocks, and the
``axil_clk`` tree reaches its registers 33.9 ps before ``clk`` at FF (26.5 ps at SS), where the release run's was
2 ps early at SS. Five hold buffers already stand on the worst path:

.. code-block:: text

     4    3.7795    0.0085    0.0120    0.1901 ^ u_control.u_axil.u_write_data_gate.gate_group3/GCLK (ICGx4_ASAP7_75t_SL)
     3    3.9350    0.0154    0.0157    0.2912 ^ hold6252/Y (BUFx2_ASAP7_75t_R)
                    0.0140    0.0011    0.2820 ^ u_control.u_regs.create_context[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0330    0.3150   inter-clock uncertainty
                                       -0.0091   slack (VIOLATED)

The tree stage meets the ``axil_clk`` root to ``clk`` on the tree's estimate, where the gap was -0.3 ps at SS and
-13.7 ps at FF. On routed wires the gap grew by 20 to 26 ps. One scan input of pipe 3 misses at SS by 10.2 ps, from
``scan_in[5]``. Global routing left 676 hold pins without the setup room for a buffer. The stage margins were set
before the gaps were measured (hold-margins), and the measurement on this run's tree is not yet made.

Not checked
-----------

- No ECO ran on the routed database.
- The hold margins were not set from this run's gaps.
- Which of the 3,244 failing setup endpoints end at an output port was read from sign-off's reports: none. Which
  start at an input was read by tracing each input's fan-out in the views netlist: none.
- The setup repair with SLVT cells, now in the flow, ran at the tree and at global routing only, each on its own
  (slvt-setup-repair). It was not routed.
- The gaps between the stage estimates and sign-off were not measured again on this run's tree.
