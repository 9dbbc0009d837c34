Hold margins from measured parasitic gaps
=========================================

Hold is repaired twice in the flow, each time on an estimate of the wires and with a margin. The tree stage runs
``repair_timing -hold`` and its buffer rounds on the placement estimate with ``hold_margin`` (10 ps), and global
routing runs its buffer rounds on the global route's estimate with ``route_hold_margin`` (20 ps). Both repair SS
and FF at once, with ``scan_en`` free. The two values were round numbers. We measured, endpoint by endpoint, how
far each estimate's hold slack lies from sign-off's on the release run's databases (signoff-release), and set each
margin from that gap.

Method
------

Every figure comes from the release run's own files, read with ``openroad -threads 2``, the flow's Liberty at SS
and FF (RVT and LVT, the release run's set), the constraints of the release commit with propagated clocks, clock
wires on M5 as in both repair stages, and ``scan_en`` free. On the routed database ``6_final.odb`` the hold slack
of every endpoint's worst path was taken at each corner three times:

- with the final stage's SPEF read for each corner by ``read_spef -corner``. The final stage extracts once, since
  the kit has one set of rules, and sign-off's own SPEF of each corner is the same file apart from its date line.
- with ``estimate_parasitics -placement``, the tree stage's estimate.
- with ``estimate_parasitics -global_routing`` from the guides that the database keeps, the global routing
  stage's estimate.

All three are on one netlist, so the differences are the parasitics alone. The tree database has neither the 12,910
hold buffers of global routing nor its repair buffers, so its own slack is not compared endpoint by endpoint. Its
capture clock latencies were compared instead: at FF they are 13.4 ps later on the extracted wires than on the tree
stage's estimate at the median (47.9 ps at the 99th percentile), against 9.6 ps for the placement estimate of the
routed database. The global route estimate gives that stage's report to the digit, and the same estimate on
``5_4_global_route.odb`` gives the same slack at every endpoint. The extraction gives the final report's figures:

.. code-block:: text

   extracted, scan_en free
   timing slow: setup WNS -199.8 ps, TNS -453955 ps, hold WNS 8.7 ps
   timing fast: setup WNS 129.5 ps, TNS 0 ps, hold WNS -10.1 ps
   placement estimate, scan_en free
   timing slow: setup WNS -165.2 ps, TNS -215073 ps, hold WNS 21.8 ps
   timing fast: setup WNS 103.7 ps, TNS 0 ps, hold WNS 9.7 ps
   global route estimate, scan_en free
   timing slow: setup WNS -172.9 ps, TNS -299524 ps, hold WNS 25.4 ps
   timing fast: setup WNS 109.0 ps, TNS 0 ps, hold WNS 8.6 ps

Sign-off's hold slack per endpoint was read from its timing facts of the release run, in mode ``func`` at FF and
SS. Mode ``shift`` gives the same slack at every endpoint within 0.03 ps at FF, and nowhere less at SS. An endpoint
counts when it is under 50 ps on either side of a comparison (31,372 at FF, 699 at SS for the placement estimate
against sign-off). The gap is the estimate's slack minus the other one, so a positive gap is an estimate that is
too optimistic, which the margin has to cover.

Gaps
----

.. list-table:: Hold slack of the estimate minus hold slack on extracted wires (ps)
   :header-rows: 1

   * - Estimate
     - Corner
     - Against
     - Endpoints
     - Median
     - 95th
     - 99th
     - 99.9th
     - Worst
   * - placement
     - FF
     - sign-off
     - 31,372
     - -0.3
     - 10.7
     - 32.3
     - 59.4
     - 84.4
   * - placement
     - FF
     - flow, extracted
     - 31,429
     - -0.3
     - 10.1
     - 32.2
     - 59.4
     - 84.4
   * - global route
     - FF
     - sign-off
     - 31,074
     - 0.4
     - 8.1
     - 17.9
     - 34.0
     - 53.2
   * - global route
     - FF
     - flow, extracted
     - 31,139
     - 0.3
     - 6.9
     - 17.2
     - 33.8
     - 53.2
   * - placement
     - SS
     - sign-off
     - 699
     - 3.1
     - 85.7
     - 98.1
     - 132.4
     - 134.1
   * - placement
     - SS
     - flow, extracted
     - 634
     - 1.0
     - 85.9
     - 101.6
     - 132.6
     - 134.1
   * - global route
     - SS
     - sign-off
     - 580
     - 10.8
     - 41.8
     - 54.1
     - 85.8
     - 88.9
   * - global route
     - SS
     - flow, extracted
     - 515
     - 4.9
     - 42.7
     - 57.1
     - 86.1
     - 88.9

At FF, by the kind of endpoint, against sign-off:

.. list-table:: Gap at FF by endpoint (ps)
   :header-rows: 1

   * - Endpoint
     - Placement, endpoints
     - Median
     - 99th
     - Global route, endpoints
     - Median
     - 99th
   * - SDFH scan input (SI)
     - 23,062
     - -0.3
     - 21.1
     - 22,909
     - 0.3
     - 9.6
   * - SDFH data input (D)
     - 7,247
     - 0.0
     - 46.1
     - 7,231
     - 0.9
     - 25.4
   * - SRAM input
     - 1,050
     - -5.3
     - 8.3
     - 925
     - -2.5
     - 7.0
   * - output port
     - 12
     - 2.0
     - worst 25.6
     - 8
     - 5.2
     - worst 26.4

The percentiles depend on the window. Counting only endpoints under 20 ps on either side, the 99th percentile at
FF is 46.7 ps for the placement estimate and 22.4 ps for the global route's. Counting only endpoints whose
estimate is under 50 ps, which are the ones that a repair brings to the margin, it is 17.4 and 14.0 ps.

The flow's timing on extracted wires equals sign-off's at 48,606 of the 49,919 endpoints that the flow has under
150 ps at FF. Paths from input ports have 9.81 ps more slack in the flow (693 endpoints) and paths to output ports
9.81 ps less (593), and 14.97 ps at SS. ``at_mean_arrival`` gives each port budget the register clock pin nearest
the mean arrival at every loaded corner, so the flow, which loads SS and FF together, picks another reference
register than sign-off, which loads one corner. The margins below include this offset, since they are taken against
sign-off.

Where the tail comes from
-------------------------

The large gaps sit on the gearbox word registers. Of the 305 endpoints at FF whose global route gap is over 18 ps,
239 are in ``g_ingress[n].u_ingress.u_buffer``, 154 of all 305 in pipe 0, and 33 are in the AXI4-Lite registers. On
the placement estimate the capture clock arrives later on the extracted wires by 9.6 ps at the median, and the data
(launch clock included) arrives later by 10.1 ps, so the two cancel. At the 314 endpoints of the top percentile the
capture clock is 47.7 ps later on average and the data only 4.8 ps. The worst path at SS shows why. Each gearbox
lane is gated by an ``ICGx1`` whose output drives the root buffer of a tree below it, and the x1 gate's delay
follows that net's capacitance closely:

.. code-block:: text

      Cap    Slew   Delay    Time   Description
   placement estimate
     7.97  124.72   86.42  433.03 ^ g_ingress[0].u_ingress.u_buffer.g_entry[0].g_lane[0].u_gate.gate/GCLK (ICGx1_ASAP7_75t_R)
   global route estimate
    12.22  189.94  126.72  483.79 ^ g_ingress[0].u_ingress.u_buffer.g_entry[0].g_lane[0].u_gate.gate/GCLK (ICGx1_ASAP7_75t_R)
   extracted
    15.95  247.69  152.33  510.04 ^ g_ingress[0].u_ingress.u_buffer.g_entry[0].g_lane[0].u_gate.gate/GCLK (ICGx1_ASAP7_75t_R)

The same endpoint has 64.9 ps of hold slack on the placement estimate at FF, 22.2 ps on the global route's and
-10.1 ps in sign-off, where it is the worst. Three of sign-off's six misses at FF are such lane registers, with
global route gaps of 26 to 41 ps, and the other three are pipe 2 input registers fed from ports (gaps of 15 to
21 ps, the port offset included), which the global route left under its margin. No margin near the 99th
percentile covers these. The present tree puts an ``ICGx4`` copy at each group of registers with no buffer below
it (clock-structure), which removes the weak gate in front of a tree.

Hold buffers by endpoint
------------------------

The release global route database holds 24,824 hold buffers. Each was followed through buffers to the pins it
feeds.

.. list-table::
   :header-rows: 1

   * - Step
     - Scan input (SI)
     - Data input (D)
     - Logic gate input
     - Scan input and logic
     - SRAM input or output port
     - Total
   * - tree, ``repair_timing -hold``
     - 8,917
     - 2,519
     - 183
     - 110
     - 0
     - 11,729
   * - tree, buffer rounds
     - 161
     - 24
     - 0
     - 0
     - 0
     - 185
   * - global routing, buffer rounds
     - 11,897
     - 1,013
     - 0
     - 0
     - 0
     - 12,910

13,065 scan inputs sit behind at least one hold buffer (up to nine in a chain), against 1,424 data inputs (up to
seven) and 208 logic inputs. No SRAM input or output port has one.

Margins
-------

Hold binds at FF, where sign-off has 30,050 endpoints under 50 ps against 508 at SS, and the repair applies one
margin to both corners. Each margin is the 99th percentile at FF of the stage estimate's gap to sign-off, rounded
up to the picosecond:

.. list-table::
   :header-rows: 1

   * - Setting
     - Stage estimate
     - Before (ps)
     - 99th percentile at FF (ps)
     - New (ps)
     - Window endpoints with a larger gap
   * - ``hold_margin``
     - placement
     - 10
     - 32.3
     - 33
     - 291 of 31,372
   * - ``route_hold_margin``
     - global route
     - 20
     - 17.9
     - 18
     - 305 of 31,074

The tree's margin rises because the placement estimate's tail is long, and the global routing margin falls by
2 ps. At SS the same percentiles are 98.1 and 54.1 ps, on few endpoints, about half of them on the gated lanes
above and most of the rest on input registers fed from ports. They were not used.

Not checked
-----------

- No stage was run with the new margins, so their hold buffers, area, setup cost and sign-off result are not
  known. A tree margin of 33 ps will add buffers at the tree that global routing would otherwise place.
- The gaps come from the release run's tree (ICGx1 gates with trees below them, LVT clock buffers). The present
  flow builds another tree, orders the chains again after it and repairs slew on calibrated capacitance, so the
  gaps are to be measured again on its first routed run.
- Only each endpoint's worst path was compared, not every path into it. TT was not read.
- The flow was timed in shift mode only by releasing ``scan_en``, not with the shift constraints, so only sign-off's
  shift results were compared, and they match its function mode.
- The port offset of the flow's multi-corner timing was measured and left as it is.
