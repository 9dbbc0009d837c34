Second closure run, stopped at detailed routing
===============================================

``make signoff THREADS=8`` ran on a clean clone of commit ef21b70 with an empty build folder, from 04:03 UTC on
2026-12-25. The RTL is that of commit c1f2398. Against the closure run (signoff-closure), the flow lets setup repair
use the approved SLVT cells (slvt-setup-repair), repairs setup at global routing on parasitics written with the
extracted capacitance per layer, gives paths from input ports 15 ps more hold margin in the global routing rounds,
and delays the ``axil_clk`` root for equal latency on routed wires by the shift that the closure run measured
(26.0 ps at SS, 20.0 ps at FF). Detailed routing left one violation after its 64 iterations, so the stage stopped
and the final stage, the GDS, the views, sign-off and the own checks did not run. The run took 3 hours 33 minutes
to that point.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Closure run (min)
     - Figures at SS unless named
     - Closure run
   * - synthesis to detailed placement
     - 26
     - 23
     - 73,203 cells after synthesis; placed WNS -73.7 ps, -66.2 ns with ideal clocks
     - 73,792 cells; -20.6 ps, -0.6 ns
   * - clock tree
     - 19
     - 30
     - setup -39.3 ps, -3.3 ns; hold 8.1 ps at FF; 6,183 hold buffers; ``clk`` mean 360.7 ps, skew 51.4 ps
     - -28.7 ps, -8.8 ns; 8.3 ps; 5,504; 368.4 ps, 51.2 ps
   * - global routing
     - 64
     - 63
     - setup -35.0 ps, -2.7 ns on the platform's layer values and -43.5 ps, -8.5 ns on the extracted capacitance;
       hold 1.4 ps at FF (-1.7 ps on the extracted capacitance); 2,222 hold buffers, 290 pins without setup room; no
       overflow
     - -76.6 ps, -16.6 ns on the platform's values; -9.7 ps; 2,137; 676
   * - detailed routing
     - 103
     - 94
     - 1 violation left, peak 43.4 GB
     - 0 violations, 43.4 GB

Synthesis gave 589 cells fewer than in the closure run, from RTL that differs from it in comments only (the style
pass): the synthesis netlist follows the text of the RTL, not only its function. The placement that followed ended
53 ps worse before the tree, so this run does not compare the two flows on one netlist.

The tree stage's figures come from its log and its clock report (``5_3_cts_clock.log``). The global routing figures
on the extracted capacitance come from an OpenROAD session of our own on ``5_4_global_route.odb``, which set the
layer values of ``route_layer_rc`` and estimated from the global route, as the stage's setup repair does.

Clock root
----------

Before the root delay, the tree's estimate put the ``clk`` mean latency 139.7 ps (SS) and 89.6 ps (FF) after the
``axil_clk`` mean, shift included. Six ``BUFx2_ASAP7_75t_R`` left -2.5 ps and 18.5 ps; a seventh would have left
about -25 ps at SS. The buffer slows 2.0 times as much at SS as at FF, the two trees 1.6 times, so no count meets
both corners. On the estimate the ``axil_clk`` mean now stands 29.0 ps after ``clk`` at SS and 1.9 ps at FF. If the
routed shift repeats, the three FF hold misses of the closure run at ``axil_clk`` to ``clk`` crossings gain about
15 ps.

Setup at global routing
-----------------------

The setup repair read parasitics written with the extracted capacitance per layer. It started from -132.7 ps and
-137.7 ns on 3,803 endpoints (the closure run's, on the platform's values: -35.2 ps, -10.4 ns on 2,107):

.. code-block:: text

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% | -132.749 |   -15984.6 |  -137748.4 |   3803
       final  |      21 |    1348 |       58 |      0 |    48 |    +0.0% |  -38.602 |    -4743.9 |    -5249.5 |    475

After the hold rounds and the second electrical repair, the stage ends at -43.5 ps and -8.5 ns on the same values.
The ten worst endpoints there are a marker register, an egress match register, SRAM address, write enable and
write data pins of the gearboxes, one head register and one descriptor count gate enable; no copied lane gate enable
is among them, where the closure run's sign-off had them at its top. The global routing's hold rounds found 278
pins without setup room, against 672 in the closure run.

Detailed routing
----------------

The router reached one violation at its 17th iteration and kept it to its 64th:

.. code-block:: text

   violation type: Metal Spacing
        srcs: inst:u_hold.g_data\[0\].u_data.macro net:net12435
        bbox = (124.8350, 157.9410) - (124.8480, 157.9590) on Layer M2

``net12435`` joins two long-wire buffers of the electrical repair, ``wire12435`` (``BUFx6f_ASAP7_75t_L`` at 122.04,
161.19 um, driving) and ``wire12434`` (at 150.39, 147.96 um, on the far side of the macro). The macro's west edge is
at x = 124.848 um, 2.27 um east of the driver, so the net leaves its driver along the macro and ends an M2 shape
0.013 um short of the macro's obstruction. The stage saved no database, and the 47 iterations after the 17th took
about 45 minutes. The stage now writes ``5_5_detail_route_violations.odb`` before it stops, so that a repair can
start from the routed block.

What failed or was not checked
------------------------------

- Detailed routing left one violation; the final stage, GDS, views, sign-off and the own checks did not run, so no
  sign-off figure of this flow exists.
- The cause in the placement (a long-wire buffer placed against the macro, with its net crossing the macro) was
  read on one net only. No rule keeps repair buffers off the macro edges, and no fix was run.
- The figures on the extracted capacitance are estimates of the global route, not extraction.
- The synthesis difference between two RTL texts with the same function was counted, not traced.
