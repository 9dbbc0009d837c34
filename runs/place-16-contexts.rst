Placement at 16 contexts
========================

The first placement of the sized design: ``make place THREADS=6`` on the RTL of commit 0b3b869
(16 contexts, the reworked gearbox), synthesis through detailed placement with timing repair at SS in 16 minutes.

.. code-block:: text

       72265 3.15E+04 cells
       23145 6.75E+03   DFFHQNx1_ASAP7_75t_R
   check_floorplan: PASS utilization: 56.27% of the core after scan replacement, before placement
   check_floorplan: PASS outline: core 207.360 x 289.440 um, 1.396:1 with the long edges west and east
   check_floorplan: PASS scan_chains: 16 chains, lengths 1536 ... 1537 103 (23042 clk and 103 axil_clk flops)
   Design area 34703 um^2 58% utilization.
   worst slack max -92.66
   tns max -116153.58

Before repair the worst slack at detailed placement was -677 ps on the egress match stage
(``u_egress.pipe[0].match_stage.match_valid``), and repair took it to -93 ps, with 8,137 endpoints failing at the
start. The worst path left is an ingress input:

.. code-block:: text

                        380.00  380.00 v input external delay
     2   26.28  152.94  108.96  488.96 v s_axis0_tvalid (in)
     ...ten gates of the gearbox's entry and lane write control...
                 20.62    0.04  965.48 ^ g_ingress[0].u_ingress.u_buffer.g_entry[0].top[0]$_DFFE_PP_/D
                                -92.66   slack (VIOLATED)

Diagnosis. The rework that writes beats straight into the word entries let ``s_axis<n>_tvalid`` steer the entry and
lane enables in the same cycle, so the 380 ps input budget meets ten levels of control logic. The plan has every input
land in a flop first. The port also drives 26 fF unbuffered, which costs 109 ps. Next: register the pipe at the port
again (the write then follows the registered beat, so the latency grows by one cycle, inside the pass-through margin)
and buffer the input ports; then read the egress match stage, whose pre-repair slack was the worst.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Utilization at start
     - WNS
     - TNS
   * - 32 contexts, first gearbox (first synthesis record)
     - 111,226
     - 32,015
     - 58% (no halo legalization)
     - -279 ps
     - -635 ns
   * - 16 contexts, reworked gearbox
     - 72,265
     - 23,145
     - 56.3%
     - -93 ps
     - -116 ns

A second run with the flow of commit aac1222 (the dont-use list passed so that synthesis honours it, a buffer tree on
``scan_en``, setup repair bounded to 10% of the failing endpoints) gave WNS -85 ps and TNS -92 ns on 78,230 placed
cells, 18% of them LVT and none SLVT. Its worst paths are the same ingress inputs, then the hold unit's draining
signal fanning out to the four head registers, and the egress output clock-gate enable.

Not run: clock tree, routing, hold and every later stage; the slacks above are with ideal clocks and estimated wire
parasitics at SS only.
