Scan chains ordered again after the clock tree
==============================================

The release run inserted 24,639 hold buffers, 11,729 at the clock tree and 12,910 at global routing, about a fifth
of its instances (signoff-release). Hold repair runs with ``scan_en`` free, so that it also sees the shift paths
into the scan inputs, and the tree stage's report put scan inputs at the top of its hold list:

.. code-block:: text

   [INFO RSZ-0046] Found 7874 endpoints with hold violations.
       final |  0 | 11729 |  0 | +2.3% | -9.897 | -141.582 | g_ingress[3].u_ingress.u_buffer.g_entry[5].g_lane[0].data[58]$_DFF_P_/SI
   g_ingress[0].u_ingress.u_descriptors.slot0_age[7]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)  327.83  332.63    4.80 (MET)
   u_egress.status.status_word[1]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)  331.85  337.53    5.68 (MET)

Cause
-----

The chains are stitched by location after global placement, before the tree exists. On the release run's tree
only 4,847 of the 23,737 neighbour pairs on a chain hang on one clock leaf. Of the 23,753 scan flops, 22,223 sit
behind clock gates, and the word banks of the gearbox place flops of different gates side by side, so the
location order steps from one gate's tree to another's at most flops. A shift path from QN to SI has almost no
delay of its own, so every step onto a leaf that is clocked later needs hold buffers for the skew between the two
leaves.

Fix
---

``order_scan_chains`` (``flow/scan_order.tcl``) runs in the clock-tree stage once the tree is built and the SRAM
clock pins are joined to it, before setup and hold repair. Each flop is keyed by the leaf that feeds its clock
gate, the gate, and its own clock leaf (an ungated flop by its leaf alone). The flops are grouped by these keys in
turn, each level's groups in snake order of their centres and each group run in the direction that starts nearer
the flop before it. The order is then cut as before: fifteen balanced ``clk`` chains and one ``axil_clk`` chain,
each ending on its flop nearest the south edge and never on a synchronizer's first stage. The chains keep their
ports, and the buffers that repair put on the port paths stay.

The stitching procs of ``flow/scan_stitch.tcl`` were split so that both steps use them. On the release run's global
placement the stitching still writes the same chain list and the same netlist. Three more steps came from trials on
the databases below, each judged by the setup slack before repair:

- A hop of more than 20 um, to the next flop or to the ``scan_out`` path, gets a BUFx4 beside its launching flop.
  Without it some flops' functional nets carried up to 360 um of scan wire, which took the setup WNS before repair
  from -293 to -400 ps on the release run's tree and left ``scan_out[1]`` at -300 ps.
- Each chain starts from the end of its share nearer its ``scan_in`` port, and the repeaters that repair put on the
  ``scan_in`` path for the old first flop move onto the line from the port's buffer to the new one. Without this
  the first flop of chain 0 stood in the north-west corner, its ``scan_in`` path had -177 ps before repair, and
  the tree's setup repair stopped at -121.9 ps on that path with a TNS of -68.2 ns, against -36.5 ns for the
  location order. The ``scan_out`` paths keep their repeaters where they are, because the new end flop stands near
  the old one on most chains. Spread over the new line, they gave -15 ps on ``scan_out[3]`` against +1 ps.
- Buffers left driving only a moved scan input are removed (31 on the gate-copy tree).

The chain list of a database from the tree on is ``build/contrail_pss/5_3_scan_chains.txt``, and the Makefile's
``SCAN_CHAINS`` follows the database that ``scan-sim`` reads.

Measurement
-----------

Both orders were run on one database after the clock tree: the gate-copy tree now in development (every clock gate
copied to groups of at most 24 registers within 30 um, SLVT clock cells), written just before timing repair
(sha256 a79798ff9e1d2564...), with that tree's settings and the SLVT Liberty. Each run read the database, ordered
the chains again for the new order (commit c6112ba), legalized, read the constraints again with propagated clocks,
and then ran the stage's repair at two threads: ``repair_timing -setup`` on 10% of the violating endpoints, then
``repair_hold`` with its 10 ps margin. The endpoint counts are taken before any repair, with ``scan_en`` free as
hold repair sees it. The new buffers are counted after ``repair_hold`` by the pins that they feed through other
buffers. A path from an input port counts as a port input, whatever pin it ends on.

.. list-table::
   :header-rows: 1

   * - Endpoint kind
     - Within 10 ps, location order
     - Within 10 ps, leaf order
     - Hold buffers, location order
     - Hold buffers, leaf order
   * - scan input
     - 1,881 (706 below 0)
     - 118 (75 below 0)
     - 2,890
     - 238
   * - scan and functional data on one buffer
     -
     -
     - 559
     - 42
   * - functional data
     - 918
     - 935
     - 2,039
     - 2,106
   * - SRAM input
     - 1,258
     - 1,189
     - 1,020
     - 930
   * - port input
     - 642
     - 644
     - 3,248
     - 3,251
   * - output port
     - 6
     - 6
     - 7
     - 7
   * - total
     - 4,705
     - 2,892
     - 9,763
     - 6,574

.. code-block:: text

   location order:
   [INFO RSZ-0046] Found 4737 endpoints with hold violations.
       final |  0 | 9763 |  0 | +2.0% | 10.001 | 0.000 | g_ingress[2].u_ingress.u_buffer.g_entry[1].g_lane[1].data[19]$_DFF_P_/SI
   leaf order:
   scan order: 31 buffers without a load removed
   scan order: 250 hops over 20 um buffered
   [INFO RSZ-0046] Found 2912 endpoints with hold violations.
       final |  0 | 6574 |  0 | +1.3% | 10.006 | 0.000 | g_ingress[3].u_ingress.in_data[95]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - After repair
     - Location order
     - Leaf order
   * - setup WNS and TNS at SS
     - -57.8 ps, -36.5 ns
     - -56.1 ps, -41.6 ns
   * - hold WNS at FF, after legalization
     - 6.7 ps
     - 9.6 ps
   * - worst ``scan_out`` setup slack at SS
     - 3 ps (``scan_out[3]``)
     - 1 ps (``scan_out[3]``)
   * - hold repair time
     - 18 minutes
     - 6 minutes
   * - design area
     - 36,481 um2
     - 36,259 um2

The leaf order needs 3,189 fewer hold buffers (6,574 against 9,763, a third fewer), and the buffers for scan inputs
fall from 3,449 to 280, counting those shared with functional data. It adds 250 hop buffers of its own, so the net
saving is 2,939 cells. What is left is mostly port inputs (3,251 buffers for 644 endpoints, down to -86.5 ps), which
the order does not touch. Setup repair left 5 ns more TNS with the leaf order, at about the same WNS.

Of the scan inputs still inside the margin before repair, all but one are steps between groups on different
leaves of the main tree (counted on a trial of the same grouping). The worst, -115.6 ps, is on the ``axil_clk``
chain, from an ungated register (clocked at 232 ps at FF) into one of the read-data registers, whose gate reaches
them 160 ps later.

On the release run's tree, rebuilt from its placed database with the tree stage of commit aff4821 up to timing
repair, an earlier trial of the same grouping took the scan inputs inside the margin before repair from 8,261 to
90. Its repair was stopped for the measurement above and gave no buffer count.

Checks on the leaf order
------------------------

- ``make scan-sim`` on the leaf-order database after hold repair, with its chain list: all 16 chains shift.
- ``scripts/check_floorplan.tcl`` with that database as the placed one: the chain item passes (16 chains from their
  ``scan_in`` to their ``scan_out`` ports, lengths 1,576 or 1,577 and 103, one clock a chain, no chain ending on a
  synchronizer's first stage).
- ``make fault-scan-sim`` on a reordered database with its list: chain 7 is found broken and the other 15 pass.

Not checked
-----------

- The clock-tree stage itself with the call in place, since ``flow/cts.tcl`` does not call the proc yet. Until it
  does, no stage writes ``5_3_scan_chains.txt``, and ``make scan-sim`` on a database from the tree on fails for the
  missing list.
- Global routing and its hold rounds (12,910 buffers in the release run), the routed timing and sign-off's shift
  mode. The hop nets are left to the electrical repair at global routing. Before repair the leaf order had 2,572
  slew and capacitance violations against 2,552.
- The shift simulation reads only which chain each flop is on and the chain lengths from the list, so the order
  within the list is checked only through the chains that the floorplan check traces in the database.
