ECO clock arrival at late captures
==================================

The setup misses that the fourth closure run left at SS are captures clocked long before their launch: copied
gearbox lane clock gates and hold buffer SRAM inputs, on paths whose every cell is SLVT already. This record adds
a clock step to the ECO stage, which slows the clock buffer above such a capture by a threshold swap, and a hold
guard that tells port paths from register paths. Both were judged on the fourth closure run's routed database,
with the stage's own timing and sign-off's.

What was read
-------------

Sign-off's setup report of the fourth closure run (function mode, SS), worst path:

.. code-block:: text

   0.4178 ^ clkbuf_leaf_66_clk_regs/Y (BUFx12_ASAP7_75t_SL)
   0.4183 ^ u_marker.read_high$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_SL)
   ...
   1.1995 v g_ingress[0].u_ingress.u_buffer.g_entry[2].g_lane[1].u_gate.gate_group7/ENA (ICGx4_ASAP7_75t_SL)
   1.2472 ^ clkbuf_leaf_165_clk/Y (BUFx12_ASAP7_75t_SL)
   1.2475 ^ g_ingress[0].u_ingress.u_buffer.g_entry[2].g_lane[1].u_gate.gate_group7/CLK (ICGx4_ASAP7_75t_SL)
  -0.0170   slack (VIOLATED)

The capture clock of each failing gate comes from a leaf of its own: ``clkbuf_leaf_165_clk`` drives four lane gates
and nothing else, at 304.5 ps, while the register that launches the enable hangs on a register leaf at 418.3 ps.
The two SRAM endpoints (``wd_in`` of the low SRAMs of pipes 1 and 2) are clocked through ``sram_clock_buffer_*``,
one BUFx12 per macro, and their data passes three hold buffers that global routing inserted.

Cause
-----

The tree builds the gate leaves as a level of their own, so a gate stands one buffer above its registers and is
clocked about one leaf delay earlier than a register leaf on the same branch. A path into a gate enable from a late
register leaf starts with the difference of the two arrivals against it, which no cell swap on the data path can
recover once every cell is SLVT.

Fix
---

The ECO stage (``flow/eco.tcl``) gains two changes:

- A clock step after the threshold-swap rounds. For each endpoint still within the setup margin, the clock buffer
  that drives its capture pin takes the RVT cell of the same footprint, or in a later round the LVT one; a buffer
  with both tried climbs to the buffer above. The swap is kept if the worst setup slack through the instances below
  the buffer rises, their hold stays above the register margin or rises, the clock slew at the buffer's sinks stays
  within 55 ps at any corner, and no register on a port path hangs below it. No wire moves. The whole step is undone
  if it lowers the worst or total setup slack or raises the slew count.
- The hold guard of every swap keeps the 15 ps margin for paths from input ports, where this view reads up to
  15 ps lighter than sign-off, and takes the setup margin, 5 ps, for paths that start at a register: the flow's
  timing on extracted wires equals sign-off's at 48,606 of 49,919 endpoints under 150 ps at FF, and 1,286 of the
  rest are port paths (run record "Hold margins from measured parasitic gaps").

Trials on the fourth closure run's database
-------------------------------------------

Each trial ran ``flow/eco_extract.tcl``, ``flow/eco.tcl`` and ``flow/finish.tcl`` on a copy of that run's
detailed-routing database, then ``signoff run signoff/contrail_pss.toml --only slack,clocks,electrical`` (trial C
was stopped before its clock step, to keep memory for the fifth closure run's detailed routing).

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO's own view (SS)
     - Sign-off
   * - none (fourth closure run)
     - -17.0 ps, -73.0 ps in all; 2,227 swaps, 533 undone for hold
     - setup -17.0 ps on 13 of 52,264 endpoints; hold +3.1 ps at FF; clocks pass on their figures
   * - A: clock step, hold margin 15 ps everywhere
     - -6.6 ps, -29.0 ps; 17 clock buffers slower (13 RVT, 4 LVT); hold +34.7 SS, +22.5 TT, +3.1 FF
     - setup -6.65 ps on 6 endpoints (-29.04 ps in all); hold +3.1 ps at FF; clocks pass: port registers within
       35.8 ps of the mean, ``clk`` skew 68.6 ps, clock slew 42.1 ps; slew unchanged (3 pins SS, 2 TT, 7 FF)
   * - B: as A, register margin in the clock step
     - -6.2 ps, -15.9 ps; 18 clock buffers slower (all RVT); hold +29.1 SS, +18.4 TT, +3.1 FF
     - setup -6.21 ps on 4 endpoints (-15.87 ps in all); hold passes at every corner; slew unchanged
   * - C: as B, register margin in every swap's hold guard
     - after the ten swap rounds -17.0 ps, -55.0 ps (B: -17.0 ps, -73.0 ps); 2,613 swaps in round 0 with 25 undone
       for hold (B: 2,106 with 532 undone); round 0 took 17 minutes at three threads
     - not run

In B the misses left are the SRAM input ``g_ingress[2].u_ingress.u_sram_low.macro/wd_in[124]`` (-6.21 ps, from
``u_egress.grant_stage.select[2]``), ``g_ingress[2].u_ingress.head_data[480]`` (-4.0 ps) and two gate enables
(-3.0 and -2.7 ps). Of the buffers above them, six hang over registers on port paths and were left; the others
were undone for slew (a branch buffer with sixteen leaves) or for hold. The stage's own setup figures equal
sign-off's to 0.01 ps in both trials that sign-off read.

C is the stage as committed. Its first complete run is the fifth closure run (run record "Fifth closure run,
release 1.0"), on another routed database of the same RTL: the swap rounds took setup from -73.2 ps to -30.4 ps
(-675 ps in all) with 2,759 swaps and 22 undone for hold, and the clock step slowed 75 clock buffers, to -26.8 ps
(-96.6 ps in all). The first swap round took 33 minutes at two threads, and the whole stage 61 minutes against 18
in the fourth closure run; the port-path hold query that the guard makes for each swap below 15 ps is the work
added to the swap rounds, and its time was not measured apart.

What failed or was not checked
------------------------------

- No trial reaches zero: the step cannot delay a capture whose branch also clocks a register on a port path, and
  a branch buffer with many leaves runs out of slew first.
- Trial B's clocks check was still running when the fifth closure run's detailed routing needed the memory; its
  clock figures are those of trial A, which slows 17 of the same buffers.
- Trial C's clock step, final stage and sign-off were not run on this database.
- Of the endpoints where the flow's hold differs from sign-off's, 27 are on no port path; they were not read, and
  the register margin rests on the other 48,606.
- The slew misses are untouched: the step changes no driver of the scan enable net of pipe 1's head gates.
