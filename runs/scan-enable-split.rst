Scan enable nets cut at global routing
======================================

The slew misses that the fifth closure run left are all on one net: the scan enable of pipe 1's head clock gates.
This record reads where its slew comes from, tries a buffer on the routed database, and cuts long scan enable nets
into groups at global routing instead.

What was read
-------------

A timer session on sign-off's final database and its SS and FF parasitics from the fifth closure run, reading the
slew at the far pins of the net and at each driver above it:

.. code-block:: text

   BASE SS
     worst load slew on net5616: 321.0 ps
     level 0 driver wire5616 BUFx16f_ASAP7_75t_SL out slew 22.8/22.7 in slew 121.7 fanout 31
     level 1 driver scan_enable_buffer_278 BUFx8_ASAP7_75t_R out slew 76.5/63.5 in slew 102.5 fanout 17
   BASE FF
     worst load slew on net5616: 325.9 ps
     level 0 driver wire5616 BUFx16f_ASAP7_75t_SL out slew 15.0/15.7 in slew 106.0 fanout 31

``net5616``: 31 loads, all SE pins of ``g_ingress[1].u_ingress.u_head_gate.gate*`` (ICGx4), pin capacitance 11.0 to
13.3 fF and wire capacitance 38.0 fF, loads spread over 35 x 61 um with the driver at the north end. The same net,
with the same 31 loads and 94.4 um of half perimeter, is already there in the tree stage's database: the tree stage
copies each clock gate to its register groups and every copy keeps the gate's scan enable net.

Cause
-----

The slew at the far pins is the wire's: the driver's output edge is 22.8 ps at SS, the far pins read 321 ps. A
stronger or faster driver, which is all that the ECO's driver swaps can give, does not shorten the wire. The net
needs its loads split between drivers near them, which moves cells and wires.

Attempts
--------

1. A buffer on the routed database (a probe on the fifth closure run's ECO database): one BUFx16f took the 12 loads
   south of y = 145 um, placed at their centre and legalized (2.8 um of displacement in all), then ``global_route
   -start_incremental``/``-end_incremental`` and ``detailed_route``. The detailed router did not route the changed
   nets alone: it ran pin access over all 53,701 groups (12 minutes), track assignment over every wire and a full
   first iteration; it reported 18.6 GB at 10% of that iteration and had grown to 33 GB when the memory watchdog
   stopped it, 18 minutes after the start. Rerouting only changed nets is not available to the ECO stage with this router, so the ECO keeps to
   threshold swaps.
2. The cut at global routing (``flow/global_route.tcl``, commit a75fb5f). Before the first route, each net in the
   fan-out of ``scan_en`` with at least 16 loads over more than 80 um of half perimeter is cut by location: its loads
   are halved along their longer side until each group has at most 16, and each group gets a BUFx4 (the scan enable
   tree's buffer) at its centre, driven from the net. Scan enable is held at 0 in function mode and has 10 ns in
   shift mode, so the buffers cost no timing that sign-off reads at 943 ps. On the fifth closure run's tree database
   103 of 950 scan enable nets are cut into 312 groups; legalization moved cells by 674 um in all, at most 18.9 um,
   and the half-perimeter wire length rose by 0.8%.

Results
-------

The sixth closure run (run record "Sixth closure run") is the first with the cut. Its stages up to the tree gave the
fifth closure run's database again, figure for figure, so the cut acted on the same 103 nets and 312 groups.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth closure run
     - Sixth closure run
   * - buffers from repair_design at global routing (first and second repair)
     - 1,768 and 156
     - 1,594 and 57
   * - hold buffers at global routing
     - 3,928
     - 3,537
   * - global routing's end, SS (setup) and FF (hold)
     - -34.3 ps, -2.36 ns; hold -4.8 ps
     - -39.4 ps, -2.04 ns; hold +1.9 ps
   * - slew violations on extracted wires before the ECO's driver swaps
     - 11
     - 3
   * - after the ECO's driver swaps
     - 5
     - 0
   * - sign-off slew, pins over 0.32 ns
     - 2 at SS, 1 at TT, 5 at FF
     - none at any corner; worst 0.314 ns at SS on a data pin, and the head gates' scan enable pins no longer among
       the worst

Global and detailed routing do not repeat from run to run with the same scripts (run record "Fifth closure run,
release 1.0"), so the counts above mix the cut's effect with that variation; the slew pins of pipe 1's head gates
are the one figure that the cut aims at.

What failed or was not checked
------------------------------

- Attempt 1 was stopped by the watchdog, not run to its end; whether the full reroute would have kept the routed
  database clean was not seen.
- The net that failed before was not measured on its own in the sixth closure run beyond sign-off's count of zero
  pins over the limit.
- The cut's thresholds (16 loads, 80 um) come from the one failing net (31 loads, 94.4 um) and the count of nets
  they take in; no other setting was tried.
