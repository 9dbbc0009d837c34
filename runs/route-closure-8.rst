Eighth closure run
==================

``make signoff THREADS=8 SIGNOFF_CORES=10`` in a clean clone of commit 168abd9 from an empty build folder. It is
the first run of the floorplan that holds the frozen core (commit 14d7bd2), on the RTL of commit 6ce95ad. The final
stage, the GDS and the views ran. We stopped sign-off soon after it started, since it would fail on the misses below,
and used the machine for the trial at the end of this record. Every figure below is the flow's own, from its stage
logs and from timing sessions on the databases with parasitics extracted from them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Figures at SS unless named
     - Seventh closure run
   * - synthesis to the clock tree
     - 67
     - 74,502 cells after synthesis; floorplan 56.11% in a core of 208.224 x 291.600 um, die 216.864 x 300.240 um
       (65,111 um2); tree stage end -37.1 ps, TNS -10.9 ns, hold +6.0 ps at FF; 5,439 hold buffers
     - 55.99% in a core 208.656 um wide; -33.9 ps, -6.4 ns, hold +5.0 ps at FF; 5,804 hold buffers
   * - global routing
     - 83
     - 108 of 970 scan enable nets cut into 329 groups; no overflow; 2,735 pins buffered for hold, 55 left for lack
       of setup room; stage end -19.9 ps, TNS -0.24 ns, hold +3.3 ps at FF
     - -18.1 ps, -0.25 ns, hold +9.5 ps at FF
   * - detailed routing
     - 97
     - 0 violations after the ninth iteration (46,079 after the first, 12,104, 10,248, 1,006, 242, 159, 95, then 76
       over two guide tile rounds and 0 after the stubborn tile round)
     - 0 after the 14th; 141 min for the router
   * - ECO
     - 9
     - extracted setup -46.3 ps, TNS -2.74 ns, 7 slew pins; one swap round, 1,257 cells to SLVT and 19 undone for
       hold, to +5.1 ps, TNS 0; no clock buffer left to slow; slew 7 to 1 with 4 drivers to SLVT; SLVT 7,447 of
       94,374 logic instances (7.9%)
     - -55.3 ps to +5.0 ps; slew 2 to 0
   * - hold ECO
     - 9
     - hold at FF -4.95 to -3.23 ps with 6 cells slower; 3 register endpoints below 0 ps, 12 under the 5 ps margin
     - -6.60 to +0.17 ps with 9 cells

Global routing took 83 minutes because CI ran on the machine for 27 of them. Detailed routing ran alone.

What the hold ECO left
----------------------

The three endpoints under 0 ps at FF are registers of the control unit on ``clk`` that take AXI4-Lite write data
from ``axil_clk``. On these paths the SDC adds 25 ps for the clock pins' difference at integration to the 8 ps of hold
uncertainty.

.. code-block:: text

   u_control.u_regs.create_request$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  326.61  323.39   -3.23 (VIOLATED)
   u_control.u_regs.create_context[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  326.58  325.81   -0.77 (VIOLATED)
   u_control.u_regs.create_context[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  326.53  325.83   -0.70 (VIOLATED)

The worst path runs from ``u_control.u_axil.write_data[4]`` through an AND3x1, an AND2x2 and the hold buffer that
global routing added, all RVT already. A threshold swap therefore cannot slow them, and the stage had nothing left to
try. They need a delay cell at the pin, which means new wires and an incremental route.

The slew pin left by the ECO is on a tie net. One TIELOx1 near the south edge drives the unused write-data inputs
24 to 31 of the link RAM and two buffers, 82 fF over about 130 um, and the buffer input at the far end reads 349 ps
against the limit of 320. No driver swap can help a tie cell, and splitting
the net into one tie cell per load, placed beside its load, also needs new wires.

Sign-off would therefore fail hold at FF and the slew limit on this database.

A trial of an ECO with new wires
--------------------------------

We tried both repairs on the hold ECO's database with a scratch script that is not part of the flow. Between
``global_route -start_incremental`` and ``-end_incremental`` it split the tie net with ``repair_tie_fanout`` (9 new
tie cells), put a BUFx2 RVT in front of each of the 12 register D pins under 5 ps of hold at FF, all with at least
60 ps of setup at SS, legalized the new cells with every other cell locked, removed the wires of the touched nets and
ran ``detailed_route``. The router reached 0 violations in its fifth iteration (59 after the first), in 40 minutes
and with a peak of 44 GB, and left no net unrouted and no antenna violation. On parasitics extracted from the result
the flow reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Hold ECO
     - Trial
   * - setup at SS, function
     - +5.1 ps
     - +5.1 ps
   * - hold at FF
     - -3.2 ps (3 endpoints)
     - +3.8 ps
   * - slew pins over the limit
     - 1 (349 ps)
     - 0

These are the flow's figures only. The trial has no sign-off, and its script is not yet a stage of the flow.

What failed or was not checked
------------------------------

- Sign-off and the own checks did not run on this database, and the views check was not read.
- The die of 65,111 um2 meets the goal by the floorplan log, but no sign-off has read it.
- The hold and slew misses above need an ECO with new wires on the routed database. The trial shows one, but the
  flow has no such stage yet.
