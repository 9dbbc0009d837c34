Slew misses and late clock leaves beside the hold buffer SRAMs
==============================================================

The third closure run (route-closure-3) ended with two open classes: 17 pins over the 0.32 ns slew limit at SS and
2 ``clk`` port registers of pipe 1's head up to 75.3 ps after the ``clk`` mean. This record traces both on that run's
databases (RTL of commit c1f2398, flow of commit f5dc624), and gives the ECO change that follows from the first and
a trial of a tree change for the second.

What was read: sign-off's slew report at SS, the net of each pin on sign-off's extracted SS parasitics (driver,
loads, locations, capacitance), the routed wires of those nets in the final DEF, the capacitance that global
routing's parasitics file gave the same nets, and the clock path to ``g_ingress[1].u_ingress.head_data[273]`` with
the clock expanded.

The place
---------

The hold buffer's two upper data SRAMs stand in a column from y = 153.4 to 237.4 um, ``u_hold.g_data[0]`` from
x = 124.8 to 141.6 um and ``u_hold.g_data[1]`` from x = 161.6 to 178.3 um. Their obstructions cover M1 to M4, so a
net that crosses them from east to west can only do so on M6 (M5 and M7 run north to south), and M6 is the layer that
the data nets use over the SRAMs (flow settings, layer adjustments). Pipe 1's head lies west of ``g_data[0]``.

Slew
----

The 17 pins sit on five nets, and all five run across or round the SRAM column:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver, location (um)
     - Loads
     - Capacitance, global routing / sign-off (fF)
     - Pins over the limit at SS (ns)
   * - ``_007118_``
     - ``u_hold.g_data[1].read_slice[39]`` QN, SDFHx1 RVT, (159, 165)
     - OAI22 at (117, 167), the next flop's scan input
     - 8.9 / 31.6 (wire)
     - 0.609, 0.539, 0.539 (driver)
   * - ``u_egress.output_stage.quarter[1].data[52]``
     - OR3x1 SLVT, (119, 171)
     - one repair buffer at (144, 162)
     - 18.4 / 31.0
     - 0.425
   * - ``net5450``, scan enable
     - BUFx16f RVT, (110, 183)
     - 30 clock-gate scan enables of pipe 1's head, x 97 to 135, y 115 to 178
     - 31.4 / 39.4
     - 8 pins, 0.3206 to 0.3494
   * - ``u_egress.output_stage.quarter[3].keep[15]``
     - OR3x1 RVT, (124, 126)
     - two loads at (201, 132)
     - 16.5 / 20.9
     - 0.346, 0.346
   * - ``_021624_``
     - ``u_marker.u_stage.head_low[124]`` QN, SDFHx1 RVT, (155, 157)
     - OAI22 at (113, 157), the next flop's scan input
     - 15.3 / 18.9
     - 0.326, 0.323, 0.323 (driver)

Global routing laid ``_007118_`` for 8.9 fF; detailed routing took it from (159, 165) south under the SRAM's end
to y = 126 um and west to x = 101 um before it came back north to its load:

.. code-block:: text

   - _007118_ ( ...read_slice[37] SI ) ( ...read_slice[39] QN ) ( _090656_ A1 ) + USE SIGNAL
     + ROUTED M5 ( 104076 161532 ) ( * 165968 )
     ...
     NEW M4 ( 110892 135900 ) ( 112653 * )
     NEW M5 ( 136764 126480 ) ( * 126492 )
     NEW M6 ( 143376 143120 ) ( 144444 * )

Over all nets, the routed capacitance against global routing's estimate:

.. list-table::
   :header-rows: 1

   * - Global routing estimate
     - Nets
     - Routed / estimate, median
     - 90th percentile
     - 99th percentile
     - Largest
   * - 5 to 10 fF
     - 9,615
     - 1.02
     - 1.18
     - 1.33
     - 3.56
   * - 10 to 20 fF
     - 7,233
     - 1.00
     - 1.16
     - 1.30
     - 2.17
   * - 20 to 40 fF
     - 1,249
     - 0.99
     - 1.12
     - 1.21
     - 1.33

The electrical repair at global routing works on the estimate with a 15% slew margin, which covers the 90th
percentile. The misses are the tail: nets with RVT or weak drivers whose routes grew by 24% to 3.6 times, all at the
SRAM column. Cause: detailed routing's detours round the hold buffer SRAMs, on nets that the repair had judged with
room of less than 15%.

Fix on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage now also gives the driver of each net with a pin over the limit the SLVT cell of the same footprint
(same outline and pins, so no wire moves), under the hold guard of the setup swaps. Writing it showed that the stage
found instances by their timer name in the database, which keeps the escaped name, so every instance with a bracket
in its name (all flops, the copied clock gates) had been skipped by the setup swaps as well. It now finds them
through the timer. On the third closure run's routed database (``make eco`` in a clone of commit f5dc624 with the
changed stage, stages before it as in that run):

.. list-table::
   :header-rows: 1

   * - Figure, ECO stage's view on extracted wires
     - Before the change
     - After
   * - setup WNS at the end
     - +1.6 ps
     - +1.6 ps
   * - cells to SLVT for setup, undone for hold
     - 1,663, 227
     - 1,808, 358
   * - drivers to SLVT for slew
     - none
     - 4 (two OR3x1, two SDFHx1 flops), none undone
   * - pins over the slew limit
     - 17
     - 10, worst 0.470 ns (``_090656_/A1``)
   * - SLVT share
     - 7.72%
     - 7.88% (7,304 of 92,680)

The ten left: the three pins of ``_007118_`` (0.470, 0.375, 0.375 ns), the repair buffer's input on
``quarter[1].data[52]`` (0.425 ns, driver already SLVT), and six of the scan enable pins (0.322 to 0.346 ns; the
driver's swap moved them by about 3 ps, since the wire's resistance dominates). These need a new buffer or a shorter
route, which the ECO cannot give without routing. The stage's report parser stops the stage when the report has
violations that it cannot read, and it did so on a report whose lines lacked the parentheses of ``(VIOLATED)``.

Late clock leaves
-----------------

The clock path of the latest port register:

.. code-block:: text

     fanout  cap  slew  delay  time
      14   57.4   34.9   31.8  320.3 ^ clkbuf_5_24_0_clk/Y (BUFx12_ASAP7_75t_SL)
                 261.6   86.7  407.1 ^ clkbuf_leaf_177_clk/A (BUFx12_ASAP7_75t_SL)
       4   11.6   33.5   48.8  455.9 ^ clkbuf_leaf_177_clk/Y (BUFx12_ASAP7_75t_SL)
                  33.6    1.3  457.1 ^ g_ingress[1].u_ingress.u_head_gate.gate_group7/CLK (ICGx4_ASAP7_75t_SL)
      18   10.9   34.6   32.3  489.5 ^ g_ingress[1].u_ingress.u_head_gate.gate_group7/GCLK
                  35.1    2.4  491.9 ^ g_ingress[1].u_ingress.head_data[273]$_DFF_P_/CLK

``clkbuf_5_24_0_clk`` stands at (143.9, 190.1) um, in the 20 um channel between the two SRAMs. Nine of its 14 leaf
buffers lie east of ``g_data[0]``, and five (``clkbuf_leaf_57``, ``177``, ``178``, ``179``, ``259``) lie west of it,
at x = 104 to 122 um, among pipe 1's head registers. The net's 184 um of routed wire is on M4 (92 um) and M5
(89 um), none on M6, within a box that reaches down to y = 138.3 um, below the SRAM's south end; the wire alone takes
86.7 ps to ``clkbuf_leaf_177``. Global routing already laid it so (41.0 fF against 40.6 fF routed). The tree builder's
estimate draws the net straight over the SRAM. So the tree stage saw 51.4 ps of skew and a latest register at
385.9 ps at SS, a plain global route of the same database gives 98.6 ps and 454.4 ps, and the routed block 143.8 ps
and 495.4 ps. Cause: the tree builder hangs leaves on a driver across an SRAM, and the nets can pass the SRAM only
round its end.

Trial of a tree change
~~~~~~~~~~~~~~~~~~~~~~

After the tree builder and the split of long leaves, the trial finds each tree buffer whose driver reaches it only
across a macro (both L-shaped Manhattan paths pass through an SRAM's outline) and feeds it from the nearest driver
of the same tree and level that reaches it without crossing and stands nearer than its own. A tree is the part below
a net that the builder did not name, so that the ungated registers' tree keeps apart from the gates' tree for the
balancing that follows. A first version matched levels across both clocks and both trees; it moved 96 buffers, some
over 200 um and one ``axil_clk`` buffer onto a ``clk`` net, and was stopped before its stage ended.

It ran on the third closure run's placed database (tree stage of commit f5dc624 with the change, 4 threads), and was
judged on a plain global route of the stage's database with the flow's layers, adjustments and macro ring, and the
extracted capacitance per layer, against the same on the run's own tree database:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run's tree
     - Trial
   * - tree buffers moved
     - none
     - 11 leaves: four from ``clknet_5_24_0_clk`` to ``clknet_5_13_0_clk`` (33 to 45 um away), six from
       ``clknet_5_25_0_clk``, one from ``clknet_5_1_0_clk``; 85 buffers that cross have no nearer driver of their level
       on their side, 44 of them in the upper levels of the ungated registers' tree
   * - tree stage setup
     - -39.3 ps, -3.30 ns
     - -41.0 ps, -3.83 ns
   * - ``clk`` registers on the global route, min / mean / max
     - 355.8 / 386.0 / 454.4 ps, skew 98.6 ps
     - 350.8 / 382.6 / 447.9 ps, skew 97.1 ps
   * - latest of pipe 1's head registers
     - 443.6 ps (``head_last``), 57.6 ps after the mean
     - 413.3 ps (``head_data[343]``), 30.7 ps after the mean

The port registers of pipe 1's head come within the 47.15 ps limit of the mean on this estimate. The latest registers
stay: the read registers of ``u_hold.g_data[0]`` behind ``read_gate.gate_group3``, whose leaf ``clkbuf_leaf_259_clk``
moved but whose gate sits across the SRAM from it (448 ps). The trial only moves buffers, not gates. It is kept on
the branch ``work-cross`` and is not in the flow: it has not been routed, and the release run that was already past
its tree stage runs the flow without it.

What failed or was not checked
------------------------------

- The ten slew pins left after the ECO need buffers or shorter routes; the ECO has no routing, and the routing ECO tried on
  the release run's database stopped at 40 GB in its first detailed routing pass (its record is on the branch
  ``work-eco``, not merged).
- The global routing slew margin (15%) was not raised: its cost in buffers was not measured, and the worst miss
  (``_007118_``) had been laid short by global routing, so no margin on the estimate would have caught it.
- The tree trial was judged on a global route estimate only. Gates across an SRAM from their leaf, and the upper
  levels of the ungated tree, are not handled.
- Which registers are port registers was read from sign-off's report (2 of 1,296 over); the trial's port figure is
  the latest pipe 1 head register, not sign-off's port set.
