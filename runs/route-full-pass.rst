First routed pass and whole sign-off
====================================

The RTL of commit c1f2398 through placement and clock trees as in route-first-pass, then ``make route``, ``final``,
``gds``, ``views`` and ``signoff`` with the flow of this commit, at eight threads. Global routing keeps every M6
track (route-first-pass) and repairs on routed wires. The stages before global routing were not run again: the
database is the clock-tree database of that record.

Global routing
--------------

No overflow after five rounds. Repair on routed wires took 70 minutes, most of it in setup repair (10% of the
failing endpoints), which is single-threaded:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          8520809       2264004           26.57%             0 /  0 /  0
       final |      77 |    2548 |      366 |     11 |   270 |    +0.2% | -122.806 |   -19986.2 |  -109173.0 |   3336 | ...g_lane\[0\].u_gate.gate/ENA
   [INFO RSZ-0032] Inserted 1841 hold buffers.
   antennas: 0 nets violate
   timing slow: setup WNS -123.8 ps, TNS -119363 ps, hold WNS 20.5 ps
   timing fast: setup WNS 128.0 ps, TNS 0 ps, hold WNS -3.0 ps

Detailed routing
----------------

The router converged in 63 minutes at eight threads, with a peak of 42.5 GB on a 47 GB machine, so nothing else
large can run beside it:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 8
     - last
   * - Violations
     - 40,647
     - 9,252
     - 7,893
     - 494
     - 68
     - 43, 33, 33, 1
     - 0

A first attempt in this session limited the allocator to two arenas (``MALLOC_ARENA_MAX=2``) to lower the memory.
Pin access then took more than three times as long, with a quarter of the time in the kernel, and the run was
stopped before routing began.

Fill first stopped with ``[ERROR DPL-0050] No fillers found for LVTN``: the filler placer keeps each threshold
voltage's implant whole, and the list held only RVT fillers. The LVT fillers are now on it.

Final database
--------------

.. code-block:: text

   Design area 37478 um^2 62% utilization.
   timing slow: setup WNS -141.5 ps, TNS -227467 ps, hold WNS -1.5 ps
   timing fast: setup WNS 126.4 ps, TNS 0 ps, hold WNS -10.8 ps
   clock clk ss: 23650 registers, insertion min 465.9 mean 511.2 max 626.0 ps, skew 160.2 ps
   clock clk ss: 14 SRAMs, insertion min 398.4 mean 438.4 max 485.2 ps, mean -72.9 ps from the registers
   clock axil_clk ss: mean insertion -11.8 ps from clk
   clock axil_clk tt: mean insertion -28.3 ps from clk
   clock axil_clk ff: mean insertion -34.7 ps from clk

The ``axil_clk`` tree was matched to ``clk`` within 16 ps at every corner after the tree. On the extracted
database it is 12 to 35 ps early, so the matching step should be judged on extracted wires.

Sign-off
--------

``signoff run signoff/contrail_pss.toml --record`` in both modes at SS, TT and FF took 48 minutes at ten cores.
Every check with a routed-database pending row passed except those below; gate simulation, equivalence, crossings,
placement, macros, grid, routing, antennas, power, LVS, corners and parasitics have no failing item. DRC ran on 137
of the die's 682 windows and found nothing outside the 14 rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - setup, func, SS
     - -141.5 ps, 4,439 of 50,744 endpoints, -227.5 ns
   * - slack
     - output setup, func, SS
     - -35.6 ps at ``scan_out[9]``, 3 endpoints
   * - slack
     - hold, TT and FF
     - -1.3 ps (3 endpoints) and -10.8 ps (32 endpoints), scan-in pins of gearbox lane registers
   * - clocks
     - clock slew, TT
     - 82.1 ps against 60 ps on 60 register clock pins
   * - electrical
     - slew, every mode and corner
     - 2,757 pins at SS, worst 1.68 ns on the scan-enable buffer tree
   * - ir
     - drop, VDD and VSS
     - 7.23% and 5.76% against 3%
   * - structure
     - constant outputs, unread inputs
     - ``s_axil_bresp[0]``, ``s_axil_rresp[0]`` and ``s_axis<n>_tkeep[0]``

The last row is the interface as specified: responses are OKAY or SLVERR, and keep is contiguous from bit 0. The
configuration now lists them under ``[[allow]]`` with that reason, and ``--only structure`` passes with it.

The project's own scripts on the routed database: the scan shift simulation passes through all 16 chains,
and every one of 98,384 logic instances is on the approved list, with no SLVT cell.

Causes and next steps
---------------------

- Setup: the gearbox lane clock-gate enables (gates clocked about 250 ps before their registers, enables through
  about 800 ps of entry-select logic) and the egress early-match compare. Both are RTL changes.
- Scan-enable slew: the flow's constraints hold ``scan_en`` by case analysis, so the resizer never repaired its
  buffer tree. The electrical repair after global placement and on routed wires now runs with ``scan_en`` free.
  On the clock-tree database of this pass that took 406 tree buffers with an input slew over 320 ps to none
  (worst 1.72 ns to 0.31 ns), with 136 buffers; the routed database predates the change.
- Hold at FF and TT: a hold repair on the routed database (ECO stage) is still to be written.
- IR drop: the worst points are a clock buffer near the east edge and a clock delay buffer in the west half. The
  grid between the M8 and M9 straps and the rails is not yet sized to the drop.
