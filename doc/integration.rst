Contrail-PSS integration notes
==============================

The DPU carries two instances of ``contrail_pss``, one for each 400 GbE port. Each is a hardened block of 217.296 x
300.240 um with its pins on three edges: the four ingress pipes on the west edge, the egress on the east edge, and the
AXI4-Lite port, both clocks, both resets and the scan pins on the south edge. The behaviour at the ports is given in
the interface specification.

The figures in these notes come from the seventh closure run, ``make signoff`` on a clean clone of the RTL of commit
6ce95ad with the scripts of commit 5c03961, recorded in "Seventh closure run". That run built the block from
synthesis to GDS, wrote the views from its final database and ran ``signoff`` in both modes at SS, TT and FF, which
ended SIGNOFF OPEN with two goals open: the egress rate with long packets and the die area. The project's own checks
that followed, the views check among them, all passed. Its die is 217.296 um wide, one 0.432 um column over the
frozen outline of 216.864 x 300.240 um. The present RTL adds word entries with reads ahead to each gearbox (commit
4040e19). It keeps every port, pin edge, layer and strap, and the present floorplan holds the frozen outline, but
its layout, the ninth closure run, has not finished. The timing, parasitic and electrical figures below are
therefore those of the earlier RTL.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
   * - ``s_axis<n>_*``, n = 0 to 3, each pipe on its own quarter, pipe 0 at the north
     - west
     - M4 and M6
   * - ``m_axis_*``
     - east
     - M4 and M6
   * - ``s_axil_*``, ``scan_in``, ``scan_out``
     - south
     - M5 and M7
   * - ``clk``, ``rst_n``, ``scan_en``
     - south
     - M5
   * - ``axil_clk``, ``axil_rst_n``
     - south
     - M7
   * - ``VDD``, ``VSS``
     - over the block
     - M9

The abstract obstructs M1 to M9 over the whole width from y = 0 to 295.943 um, and the top routes nothing across the
block. Above that, a strip of 4.3 um along the north edge holds no metal. Inside, signals use M2 to M7, and M8 and M9
carry only the supply grid.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Function
     - Shift
     - Source
     - Pin load, SS / FF
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - DPU core clock
     - 2.77 / 3.27 fF
   * - ``axil_clk``
     - 1886 ps, ``clk`` divided by two
     - 10 ns
     - DPU clock divider
     - 1.16 / 1.23 fF

The rising edges of ``clk`` and ``axil_clk`` must be aligned at the pins within 25 ps in either direction, with each
rising edge of ``axil_clk`` on a rising edge of ``clk``. The block times the paths between its two clocks as
synchronous and adds the 25 ps to their uncertainty (53 ps for setup and 33 ps for hold, against 28 ps and 8 ps within
one clock). A skew inside that limit therefore cannot break a crossing, and no check covers a larger one. The top
balances the path from the divider register to the ``axil_clk`` pin against the path to the ``clk`` pin of the same
instance.

The clock trees of the block start at the pins. The table gives their insertion delay as the midpoint of early and
late arrival at each register clock pin, from the clock report of the final stage of the seventh closure run on
extracted wires.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` registers, min / mean / max (ps)
     - ``clk`` SRAMs, mean (ps)
     - ``axil_clk`` registers, mean (ps)
     - ``clk`` in the Liberty view, min / max clock tree path (ps)
   * - SS
     - 358.5 / 388.2 / 416.1
     - 393.2
     - 394.3
     - 339.5 / 407.3
   * - TT
     - 287.0 / 309.0 / 334.0
     - 312.9
     - 299.3
     - 273.9 / 328.9
   * - FF
     - 249.1 / 266.0 / 289.5
     - 269.0
     - 246.6
     - 239.6 / 286.6

The port budgets count from the mean clock arrival at the block registers, not from the pin. The top treats both clock
pins as sinks with the insertion delay of the ``clk`` mean (388.2 ps after the pin at SS, 309.0 ps at TT and 266.0 ps
at FF), which keeps the pins aligned. The top registers that exchange data with the block are then clocked together
with the ``clk`` registers of the block. A difference moves time between the block budgets and the top paths, and
when the block registers are late, the outputs lose what the inputs gain. The ``axil_clk`` registers are reached
6.0 ps after the ``clk`` registers at SS, 9.7 ps before at TT and 19.4 ps before at FF, and the AXI4-Lite budgets count
from their own mean. The top paths to the AXI4-Lite inputs therefore gain or lose that much of their budget, and the
paths from the AXI4-Lite outputs the opposite.

The port registers lie within 24.7 ps of the ``clk`` mean (24.7 ps at SS, 17.5 ps at TT, 14.8 ps at FF) and within
8.6 ps of the ``axil_clk`` mean. The Liberty views carry the range of each clock pin, without derate, as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

Port budgets
------------

The budgets are those of the ``[[timing.port]]`` entries of the sign-off configuration. The constraints apply them
against the register nearest the mean clock arrival of each clock. All minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
     - Mode
   * - ``s_axis<n>_t*`` in, ``s_axis<n>_tready`` out
     - ``clk``
     - 380 ps
     - 380 ps
     - both
   * - ``m_axis_tready`` in, ``m_axis_t*`` out
     - ``clk``
     - 470 ps
     - 470 ps
     - both
   * - ``s_axil_*``
     - ``axil_clk``
     - 940 ps
     - 940 ps
     - both
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 470 ps / 2.0 ns
     - 470 ps / 2.0 ns
     - function / shift
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``axil_clk``
     - 470 ps / 2.0 ns
     - 470 ps / 2.0 ns
     - function / shift

An input delay is the time that the top may spend after the mean clock arrival to bring the signal to the pin. An
output delay is the time that the top needs after the pin. The block therefore has an egress output at its pin 445 ps
after the arrival (943 - 470 ps, less 28 ps of setup uncertainty). The budgets assume a ``BUFx2_ASAP7_75t_R`` driving
each input, the clocks included, and 5 fF on each output. The top keeps to that driver and load at the pins, or times
the difference flat.

In the sign-off of the seventh closure run, the budgets held in setup and hold at every corner in both modes. The
tightest output paths kept +29.7 ps of setup at SS (to ``scan_out[3]``) and +57.7 ps of hold at FF (to
``m_axis_tdata[251]``). The tightest input paths were not read out of the reports apart from the whole block's
worst, +5.0 ps of setup at SS and +0.2 ps of hold at FF, neither of which starts at a port.

Setup and hold figures on paths that end at an SRAM input or start at an SRAM output are estimates. The macros have a
typical view only, so their clock-to-output arcs and their setup and hold checks are the same at every corner, and
the constraints derate the arcs by 10% and the checks not at all. The block's worst hold path at FF ends at an
address pin of a pipe FIFO macro, whose hold check is the view's flat 50 ps, so that figure is an estimate. The SRAM
path report of the seventh closure run (``make sram-report``) gives the worst paths at each corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, to a macro
     - Setup, from a macro
     - Hold, to a macro
     - Hold, from a macro
   * - SS
     - +5.5 ps
     - +31.6 ps
     - +64.8 ps
     - +131.3 ps
   * - TT
     - +189.7 ps
     - +225.8 ps
     - +24.1 ps
     - +144.1 ps
   * - FF
     - +281.7 ps
     - +331.3 ps
     - +0.2 ps
     - +148.8 ps

The setup path to a macro at SS ends at a write-data pin of pipe 1's high FIFO macro, and the hold paths to a macro
at TT and FF at address input 2 of pipe 2's low FIFO macro. The paths from a macro start at a read-data pin of pipe
0's high FIFO macro (setup) and of a hold buffer bank (hold).

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Active
     - Domain
     - Minimum low time
     - Timing at the pin
   * - ``rst_n``
     - low, asynchronous
     - ``clk``
     - 16 cycles of ``clk`` (15.1 ns)
     - reaches its synchronizer within 943 ps, no hold check
   * - ``axil_rst_n``
     - low, asynchronous
     - ``axil_clk``
     - 8 cycles of ``axil_clk`` (15.1 ns)
     - reaches its synchronizer within 1886 ps, no hold check

Both resets are taken through two-stage synchronizers and applied synchronously. The clock of each must therefore run
for the whole minimum low time. The top may assert and release either pin at any time, without regard to the clocks.

- Either reset may be asserted alone, and each port closes before the logic behind it is reset. The sequence, edge by
  edge, is in the interface specification, section Resets.
- At power-up both are asserted together and held for the longer of the two.
- ``rst_n`` is asserted together with the resets of both stream neighbours of the instance, because a packet cut by
  the core reset is not finished on the egress (interface specification, section Integration).
- An AXI4-Lite access open when ``rst_n`` falls is answered SLVERR. One open when ``axil_rst_n`` falls is lost without
  a response, so the DPU resets its AXI4-Lite interconnect together with ``axil_rst_n``.

Supply and drop
---------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Width
     - First strap
     - Pitch
   * - ``VDD``
     - M9
     - 19, north to south
     - 1.6 um
     - x = 10.72 um
     - 10.8 um
   * - ``VSS``
     - M9
     - 19, north to south
     - 1.6 um
     - x = 7.52 um
     - 10.8 um

The straps run from y = 4.311 to 295.929 um, and the DPU bumps land on them directly. We assumed the following bump
plan for the static drop. ``make bumps`` writes its feed points from the database into the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres, from the block's origin
     - Bumps over the block
     - Feed points
   * - ``VDD``
     - (25 + 50i, 25 + 50j) um
     - 24
     - 180
   * - ``VSS``
     - (50i, 50j) um
     - 35
     - 189

A bump lands on a 16 um square pad, which joins the M9 straps of its rail that it covers, and the feed points lie
every 4 um along each covered strap within the pad. The straps of a rail repeat every 10.8 um, so a pad over the
straps covers at least one of its rail wherever the instance is placed. Another offset or orientation of the instance
against the bump grid of the DPU still needs the drop to be run again at the real bump positions.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Seventh closure run
     - Worst point
   * - ``VDD``
     - 3%
     - 1.07% (7.47 mV)
     - ``output957`` at (212.7, 141.8) um
   * - ``VSS``
     - 3%
     - 2.60% (18.2 mV)
     - ``wire3959`` at (33.6, 233.3) um

The drop is static, at TT and 0.70 V, on the workload power with ideal supplies at the feed points. The share of the
block is the specification's 3% per rail, from the bumps to its cells. The drop of the package, bumps and supply of
the DPU ahead of the feed points adds to it and is budgeted by the DPU.

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Part, workload run at TT in function
     - Power
   * - whole block
     - 119.0 mW
   * - SRAM macros (estimate)
     - 80.1 mW
   * - clock network
     - 14.9 mW
   * - leakage
     - 2.0 mW

The SRAM views are typical-only abstracts, and their power is an estimate. Each macro adds the estimate of the
requirements, listed below, to the power of its kit Liberty model, which is about 3.0 mW each (42.1 mW for the 14).
Two instances take about 238 mW.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Estimate each
     - Estimate, all
   * - ``fakeram7_64x256``
     - 9
     - 2.5 mW
     - 22.5 mW
   * - ``fakeram_256x128``
     - 4
     - 3.5 mW
     - 14.0 mW
   * - ``fakeram7_256x32``
     - 1
     - 1.5 mW
     - 1.5 mW

Scan
----

Sixteen chains of SDFH flops run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 shift on ``clk`` and chain 15
on ``axil_clk``, and no chain crosses between clocks. The SDFH cell has only an inverted output. Each flop therefore
inverts, and a chain of odd length delivers its data inverted. The SRAMs are on no chain. The lengths below come from
the shift simulation of the routed netlist in the seventh closure run (``make scan-sim``), which passed on all chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Out against in
   * - 0, 3, 6, 9, 12
     - ``clk``
     - 1,576
     - not inverted
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``clk``
     - 1,577
     - inverted
   * - 15
     - ``axil_clk``
     - 104
     - not inverted

In shift mode ``scan_en`` is 1, both clocks run at 100 MHz with their edges aligned as in function, and each clock
gate passes its clock through its test enable. The budgets of the scan ports are given under Port budgets. ``scan_en``
is 0 in function. Both modes hold it constant by case analysis and time no change of it, and the tester changes
``scan_en`` only while the clocks are stopped.

Views
-----

``make views`` writes the views from the final database into ``build/contrail_pss/views``, beside the GDS
``build/contrail_pss/6_final.gds``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is read
   * - GDS
     - ``6_final.gds``
     - the whole layout, merged with the kit's cell GDS. The kit has no GDS of the SRAMs, so their 14 cells are
       empty and the DPU's merge supplies them.
   * - abstract
     - ``contrail_pss.lef``
     - ``read_lef`` after the technology LEF. It holds ``CLASS BLOCK``, the size, the signal pins, ``VDD`` and
       ``VSS`` on M9, and obstructions on every layer.
   * - Liberty
     - ``contrail_pss_SS.lib``, ``_TT``, ``_FF``
     - one file for each corner, each written in a session with only that corner loaded. The library is
       ``contrail_pss_<corner>`` and the cell ``contrail_pss``, in ps and fF, in function mode.
   * - netlist
     - ``contrail_pss.v``
     - flat Verilog of kit cells and SRAMs, without fill and tap cells, for flat timing and gate simulation.
   * - parasitics
     - ``contrail_pss_SS.spef``, ``_TT``, ``_FF``
     - the kit has one set of extraction rules, so the three are the same extraction. For flat timing each
       instance reads its own with ``read_spef -path``.
   * - constraints
     - ``contrail_pss_func.sdc``, ``contrail_pss_shift.sdc``
     - the block's constraints of each mode, in ps, written out whole, so they need no other file. The port
       delays refer to one register clock pin inside the block, the nearest to the mean at all three corners
       (sign-off picks one at each corner), so they are read with the netlist.

Liberty views
~~~~~~~~~~~~~

A Liberty view gives each input a setup and a hold arc against its clock pin, and each output a clock-to-output table
against load (1.44 to 92.16 fF). It is written from the routed netlist with the parasitics of its corner. It leaves
out what the top applies itself:

- No derate or uncertainty. The 5% derates of the block (10% on the SRAMs) take the slack in the table below from its
  ports. The top derates the block arcs as it derates its own paths, or keeps that much margin on paths through the
  block pins.
- No input slew. The arcs assume sharp edges at the pins, the clock pins included. With the ``BUFx2_ASAP7_75t_R``
  driver of the budgets, the views stay within 6.6 ps of the netlist.
- One clock-to-output table serves the early and the late arrival, so the early arrival of a view is late by up to the
  figure in the table. The top keeps that much hold margin on paths from the block outputs, or times them flat with
  the netlist and parasitics.
- ``scan_en`` is held at 0, and no arc starts there. ``rst_n`` and ``axil_rst_n`` have a setup arc and no hold arc.
  Bit 0 of each ``s_axis<n>_tkeep`` is read by nothing and has no arc, and ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``
  are constant 0 (interface specification, section Registers).

.. list-table::
   :header-rows: 1

   * - Corner
     - Port slack taken by the block's derates
     - Early clock-to-output late by up to
   * - SS
     - 20.8 to 44.0 ps
     - 24.2 ps
   * - TT
     - 15.5 to 31.3 ps
     - 16.9 ps
   * - FF
     - 12.6 to 24.4 ps
     - 13.1 ps

The figures are from the views check below. A view written with several corners loaded gets the slow-corner
clock-to-output at all corners, which is why each view is written in a separate session.

Views check
~~~~~~~~~~~

``make check-views`` reads the views back as the top would, and ``make signoff`` runs it with the other checks of the
project. It fails on a missing file, on a line that it cannot read and on any item below.

- The abstract is compared with the database and the GDS. The check covers the size against the die and the GDS
  extent, the name, direction, use, layer and rectangles of each pin against the ports of the database, and each pin
  shape of the GDS against those of the abstract and the other way round. It also requires each label to lie on a
  shape of its pin and the metal of each routing layer to lie inside an obstruction.
- Each Liberty view is compared with the netlist and the SPEF of the same corner, in a separate session for each. A
  small top instantiates the abstract with the Liberty view, and both sides are timed alike, with clocks at the pins,
  port delays of zero, ``BUFx2_ASAP7_75t_R`` on each input, 5 fF on each output, and no derate or uncertainty. For
  each port, the worst setup and hold slack of the view must lie within the tolerance of the netlist slack, and a port
  timed on one side only fails.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Tolerance
   * - input setup, input hold, output setup
     - 15 ps
   * - output hold (the early clock-to-output)
     - 30 ps

On the views of the seventh closure run, the check passed at all corners. The largest differences, view minus netlist, are
these.

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - SS
     - +2.2 ps
     - +3.4 ps
     - +6.6 ps
     - +24.2 ps
   * - TT
     - +1.8 ps
     - +1.9 ps
     - +4.2 ps
     - +16.9 ps
   * - FF
     - +1.2 ps
     - +1.1 ps
     - +2.7 ps
     - +13.1 ps

``make signoff`` also writes a fast-corner view with the slow corner loaded beside it, and the check must fail on
it. In the seventh closure run the check rejected it.

Open items
----------

The seventh closure run's sign-off has two goals open. The block missed the egress rate of one beat a cycle with
packets longer than about 1,792 bytes (911 beats per kcycle over 1 to 4,096 bytes), and its die is 217.296 um wide
against the frozen 216.864 um. The present RTL carries packets of one length up to 4,096 bytes at one beat a cycle
and gives 998 beats per kcycle over 1 to 4,096 bytes, since a packet is still cut through when no pipe has a
complete one. Setup at SS held by +5.0 ps and hold at FF by +0.2 ps (an estimate, on an SRAM input) in the seventh
closure run, and routed results differ from run to run with the same scripts, so a rebuild of the block may land on
either side of these margins.

The other open items of the block change nothing at its ports. The flow's port constraints pick their reference
register differently from sign-off, which moves only the estimates of the flow stages, and two mutants survive in the
end-marker path, neither of which changes a port. The views above are those of the seventh closure run, which is not
a release.

The two constraint files of the views have not yet been read by a ``signoff`` run, and no flat timing of the DPU
with two instances has been run.
