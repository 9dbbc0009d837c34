ECO clock step over port registers
==================================

The fifth closure run left setup at SS on copied gearbox lane gate enables, and its ECO stage took 61 minutes. This
record changes two things in the ECO stage (``flow/eco.tcl``): the hold guard reads the port fan-out once instead of
asking a path query for each swap, and the clock step may slow a branch that clocks registers on port paths, as
long as those registers stay within a distance of their clock's mean arrival. Both were judged on the fifth closure
run's routed database, with the stage's own timing and sign-off's.

What was read
-------------

The fifth closure run's ECO log: the swap rounds end at -30.4 ps, and the clock step kept 75 of 81 buffers in its
first two rounds, then found nothing to try: ``20 over port registers`` in round 1, ``17`` in round 2 and ``6`` in
round 3. Sign-off's worst path is the enable of
``g_ingress[0].u_ingress.u_buffer.g_entry[2].g_lane[1].u_gate.gate_group16``, clocked at 309.1 ps through
``clkbuf_leaf_222_clk``, from ``u_marker.read_high`` clocked at 419.6 ps.

A probe on that database read the fan-out of the input ports with ``get_fanout -trace_arcs timing``: 31,895 cells,
of which ``scan_en`` reaches 26,732 (every scan register's SE pin and the scan enable buffers) and the other input
ports about 6,100.

Cause
-----

- Time: the first swap round's guard asked ``find_timing_paths -from [all_inputs -no_clocks] -through`` for each
  swap whose hold fell below 15 ps, 33 of the stage's 61 minutes. An instance outside every port's fan-out has no
  such path, and one that only ``scan_en`` reaches has port paths only on the pins in ``scan_en``'s fan-out, whose
  own hold slack is the answer.
- Setup: the step refused every branch with a port register below it, because the port budgets count from the
  mean arrival. The leaves and branches above the failing gates of pipes 2 and 3 all clock some port register.

Fix
---

- The port fan-out is read once with ``scan_en`` free: the cells that the other input ports reach, and the pins that
  ``scan_en`` reaches. The guard asks the path query only for instances in the first set, reads the pins' hold slack
  for those only ``scan_en`` reaches, and nothing for the rest. The result is the same query answered in fewer steps.
- The clock step reads the mean arrival of each clock at each corner over all its registers before it starts. A
  branch with port registers below it is tried like any other; the swap is undone if a port register ends more than
  ``eco_port_skew`` (37 ps, against sign-off's budget of 47.15 ps) from its clock's mean at any corner and further
  than before, or if a port register's own hold falls below the port margin of 15 ps and below its value before.
- The clock slew guard reads the sinks' slew at TT, the corner at which sign-off limits clock slew (60 ps), against
  55 ps; it read the worst corner before.
- Eight rounds of the step instead of four, and a line in the log for each capture still within the margin, with
  the clock buffers above it and what undid each of their swaps.
- ``make`` runs the ECO stage on ``THREADS`` instead of two threads.

Trial on the fifth closure run's database
-----------------------------------------

``flow/eco_extract.tcl`` and ``flow/eco.tcl`` at four threads on a copy of the fifth closure run's
detailed-routing database, then ``flow/finish.tcl`` and ``signoff run signoff/contrail_pss.toml --only
slack,clocks,electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth closure run
     - This trial
   * - swap rounds
     - -30.4 ps, -675.0 ps; 2,759 swaps, 22 undone for hold
     - the same counts in every round (2,662 swaps and 22 undone in round 0)
   * - clock step (ECO's view, SS)
     - 75 buffers slower, -26.8 ps, -96.6 ps
     - 79 buffers slower, -15.4 ps, -46.0 ps
   * - hold (ECO's view)
     - +21.0 SS, +12.8 TT, +2.9 ps FF
     - +18.7 SS, +12.3 TT, +2.9 ps FF
   * - stage time
     - 61 min at two threads (first swap round 33 min)
     - 41 min at four threads (rounds not timed apart); the first trial, with four clock rounds, took 28.8 min
   * - sign-off setup, SS
     - -26.8 ps on 14 endpoints, -96.6 ps in all
     - -15.4 ps on 8 endpoints, -46.0 ps in all (the same endpoint)
   * - sign-off clocks
     - port registers within 32.4 ps (``clk``) and 33.2 ps (``axil_clk``); ``clk`` skew 94.3 ps
     - not finished: stopped to keep memory for the sixth closure run's detailed routing
   * - sign-off slew
     - 2 pins over at SS, 1 at TT, 5 at FF, on the scan enable net of pipe 1's head gates
     - the same pins and figures
   * - sign-off hold
     - +2.9 ps at FF
     - passes at every corner in both modes (figures not kept, the run was stopped before its report)

The step's rounds, from the log:

.. code-block:: text

   clock round 0, 78 clock buffers tried (3 over port registers), 76 kept, setup WNS -26.8 ps, TNS -73.9 ps
   clock round 1, 12 clock buffers tried (8 over port registers), 2 kept (slew 9, port skew 1), WNS -20.8 ps
   clock round 3, 6 clock buffers tried (6 over port registers), 1 kept (port skew 2, hold 3), WNS -15.3 ps
   clock round 5, 5 clock buffers tried (5 over port registers), 1 kept, WNS -15.4 ps, TNS -46.0 ps

What limits it
--------------

The log names, for each capture left, the clock buffers above it and why each swap was undone. The worst gate of
pipe 0 hangs on ``clkbuf_leaf_222_clk``, now LVT (RVT undone for hold); the branch above it,
``clkbuf_5_29_0_clk``, was undone for clock slew in both cells, and every buffer above that for hold. The gates of
pipes 2 and 3 climb to ``clkbuf_5_*`` (undone for slew) and then to ``clkbuf_3_0_0_clk`` and above, undone because
port registers below them would leave the budget. The clock slew guard compares the worst corner with 55 ps, while
sign-off limits clock slew at TT only. A second trial read the guard at TT (``eco_clock_slew_corner``); it kept one
buffer more in round 2 (slew undid 8 and 6 buffers in rounds 1 and 2 against 9 and 9), and the memory watchdog
stopped it after round 2 when the sixth closure run's detailed routing grew. The committed stage reads the guard
at TT.

In the sixth closure run
------------------------

The sixth closure run (run record "Sixth closure run") ran this stage on its own routed database at eight threads.
The swap rounds left -5.6 ps on one endpoint, ``g_ingress[0].u_ingress.head_data[504]``, whose register is
clocked straight from pipe 0's head gate. The step's climb began at the driver of the capture's clock pin, found a
clock gate there and stopped, so no buffer was tried; its log line named the gate and the buffers above it, none
tried. The climb now passes a clock gate, which keeps its cell, and starts at the buffer above it (commit
a9dd9fd). With that the step slowed 9 buffers, ``clkbuf_leaf_358_clk`` above the head gate among them, and the
stage ended at +5.4 ps with no endpoint short.

What failed or was not checked
------------------------------

- The trial does not reach zero setup: -15.4 ps on 8 endpoints at sign-off, equal to the stage's own figure.
- Sign-off's clocks check did not finish on this trial, so the port registers' distance from the mean after the step
  was read only in the stage's own view (each kept swap within 37 ps).
- Rounds 4 to 7 of the step gained 2.5 ps of total slack; their time was not measured apart.
- The step's measure of the mean arrival comes from the stage's extraction at three corners loaded together; it read
  382.4 ps for ``clk`` at SS against sign-off's 384.9 ps in the fifth closure run.
