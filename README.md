# Contrail-PSS

Contrail-PSS is the downlink handover path-switch sequencer of a 5G user-plane DPU, one instance per 400 GbE port.
Four lookup pipes deliver packets stamped with a FAR index and a rule version. When a FAR moves to a new tunnel, the
block lets old-version packets pass, parks new-version packets in a 16 KB hold buffer, sends the GTP-U end marker on
the old tunnel once every pipe's barrier has reached the egress head, and then releases the parked packets in order.

It is one flat block, `contrail_pss`, in ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V, 100 C) with 14 SRAM macros, on
the foundry's yield-approved cell list. The design is described in the Contrail-PSS specification, the ports and
registers in the Contrail-PSS interface, the review findings in the design review, and what the DPU must provide in
the Contrail-PSS integration notes (all under `doc/`). Run records are under `runs/`, with one table of all runs.

![Routed block](runs/layout.png)

## Targets and results

RTL freeze is declared on the RTL of commit c1f2398. Since then `rtl/` has changed in comments, which a comparison
with comments stripped shows for every file, and in code once: the grant stage's two end-marker fixes (run record
"End-marker fixes in the grant loop"), made because 29 of 600 handover seeds exceeded the 10-cycle end-marker limit. A
change to the RTL's code needs a reason from a report, a review or a failing test, written in its commit and in
`runs/`.

The routed and sign-off figures below come from the sixth closure run (run record "Sixth closure run"): `make
signoff THREADS=8` in a clean clone from an empty build folder, whose stages ran the scripts of commit 47db4d9
(commit 05a2921 with the scan enable cut at global routing, the ECO changes and the emptied pending list pulled in
before the stages that read them). Its `signoff` run in both modes at every corner ended SIGNOFF PASS: 27 checks
pass, none fails and no pending row is left. Release 1.1 is declared on these figures (section Release).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 943 ps with 28 ps uncertainty | passes: +5.4 ps at SS in function mode, +123.1 ps at TT, +173.2 ps at FF, and in shift mode. The ECO stage took the extracted -75.0 ps to +5.4 ps with 2,885 cells to SLVT and 9 clock buffers slowed | signoff slack; ECO stage |
| Hold | 8 ps uncertainty, met at SS and FF | passes: worst +1.3 ps at FF, +10.8 ps at TT, +9.8 ps at SS, in both modes | signoff slack |
| AXI4-Lite clock | 530 MHz (1886 ps), divide-by-two of the core clock | no `axil_clk` endpoint fails setup or hold at any corner | signoff slack, clocks |
| Modes | function, and scan shift at 100 MHz on 16 chains with clock gating throughout | both modes timed at SS, TT and FF; both meet setup and hold | signoff slack |
| Input and output delay | ingress 380 ps, egress 470 ps, AXI4-Lite 940 ps | setup and hold pass on the port paths; the `clk` port registers within 37.6 ps of their mean (limit 47.15 ps, at FF), the `axil_clk` ones within 30.2 ps (limit 94.3 ps) | signoff slack, clocks |
| Outline | rectangle, 1.4:1 | core 208.224 x 291.600 um (1.400:1), die 216.864 x 300.240 um (65,111 um2, goal at most 65,112) | `make check-floorplan` in CI; signoff size |
| Starting utilization | 56% | 56.04% after scan replacement; 58% placed, 60% after the tree, 61% routed | `make check-floorplan` in CI; stage reports |
| Edges | pipes west, egress east, AXI4-Lite and clocks south | 1,412 ports on their edges and layers | `make check-floorplan` in CI |
| Layers | signals on M1 to M7, M8 and M9 supply only | routed on M2 to M7 without violations (0 after the router's 6th iteration); supply pins on M9 | signoff routing; `make check-floorplan` |
| Static IR drop | 3% per rail | worst rail 2.63% (18.4 mV, VSS) | signoff ir |
| Cell list | no instance outside the approved list | every one of 92,687 routed logic instances on the list | `make check-cells` on the routed database |
| SLVT share | at most 25% of instances | 10.09% of the routed logic instances (9,352: clock buffers and gates, the setup repairs' and the ECO's swaps) | `make check-cells` on the routed database |
| Pass-through latency | at most 12 cycles | 8 (`pass_latency_cycles`) | signoff bench |
| End-marker latency | at most 10 cycles | 10 (`end_marker_latency_cycles`) with the listed seed, and 10 on every one of seeds 1 to 600 of the handover test since the grant-loop fixes (29 of them at 11 to 47 before) | signoff bench; run record "End-marker fixes in the grant loop" |
| Egress throughput | 1000 beats per kcycle | 1000 (`egress_beats_per_kcycle`) | signoff bench |
| Size | about 74,000 cells at 16 contexts (corrected from 48,000, ceiling 96,000), 14 SRAM macros | 73,239 cells in sign-off's count of this run's synthesis and 23,753 flops at 16 contexts, 14 macros; the per-unit table in the specification is from an earlier synthesis of 73,778 cells | signoff size; synthesis |
| Scan | 16 chains, shift at 100 MHz | 15 `clk` chains of 1,576 or 1,577 flops and one `axil_clk` chain of 103; every chain shifts in simulation of the routed netlist | `make scan-sim` on the routed database |
| Clock trees | both clocks at one mean latency | routed `clk`: 388.5 ps mean insertion at SS, 357.7 to 430.4 ps (skew 72.6 ps; 94.3 ps in the fifth closure run); `axil_clk` mean +16.5, -0.9 and -11.8 ps from `clk` at SS, TT and FF; clock slew at most 41.4 ps | clock report of the final database; signoff clocks |
| Electrical | Liberty's slew and capacitance limits | passes: no pin over at any corner, worst slew 0.314 ns at SS; no capacitance miss | signoff electrical |
| Reset | no control output unknown after reset | none unknown after both resets and each alone (four-state run) | `make xcheck` |
| Coverage | 90% of lines and branches | 100% of lines, 398 of 399 branches (the full-pipe choice of the cut-through set, which no longer rises) | signoff coverage, also in CI |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20; both survivors change no port | signoff mutants, also in CI; `make formal` (run record "Surviving mutants in the end-marker path") |

## Status

The block is signed off: the sixth closure run's `signoff` run ends SIGNOFF PASS in both modes at SS, TT and FF,
and `signoff/pending` is empty. The items left open below are outside `signoff`'s checks or concern how the run was
made.

Closed:

- The specification, the interface specification and the review table, with the second review's cases settled.
- The Murphi models of the handover messages and of the egress-head pipeline (`make model`), and the Python
  reference model, which sized the gearbox word buffer.
- The whole RTL at full size: four gearboxes with eight FIFO macros, the egress head at 16 contexts, the hold buffer
  with five macros and the end-marker builder with its template macro.
- The self-checking testbench: all twelve runs pass under `signoff`, with the coverage and mutant bars met. The
  reset tests of the specification's reset rules run inside the three reset runs (design review, DR-5).
- Setup and hold at SS, TT and FF in both modes (run record "Sixth closure run"): setup +5.4 ps at SS, hold +1.3 ps
  at FF. Setup at SS had missed in the fourth and fifth closure runs (-17.0 and -26.8 ps) on copied gate enables.
  The ECO stage swaps the cells of the paths that still miss setup on extracted wires to the
  SLVT cell of the same footprint, so no wire moves; a swap that would take a hold path below 15 ps is undone. On
  the third closure run it took setup from -71.8 ps to +1.6 ps with 1,663 swaps, and on the closure run's database
  from -120.0 ps to +0.25 ps at sign-off (run record "Threshold-swap ECO on the closure run's routed database").
  It now also swaps the drivers of nets over the slew limit, keeps the 15 ps hold margin only for paths from input
  ports (5 ps for register paths), and slows the clock buffer above a capture that still misses, by a threshold
  swap (run record "ECO clock arrival at late captures"). It now reads the port fan-out once instead of a path query
  per swap, may slow a branch over port registers that stay within 37 ps of their clock's mean, reads the clock slew
  guard at TT, and climbs past a clock gate to the buffer above it (run record "ECO clock step over port registers").
  Hold passes with the input-port margin and the `axil_clk` root shift at global routing.
- The slew limit: scan enable nets of at least 16 loads over more than 80 um are cut into groups with a buffer each
  at global routing (run record "Scan enable nets cut at global routing"). The fifth closure run's misses were all on
  one such net, whose far pins read 0.321 ns against 0.022 ns at its driver; in the sixth no pin is over the limit.
- Detailed routing clean: a ring of one gcell round each macro holds back half of its M2 and M3 tracks at global
  routing, after the second closure run stopped on a spacing violation at a macro edge.
- `make signoff` runs to its end from a clean clone. In the sixth closure run the stages took synthesis to the tree
  49, global routing 56, detailed routing 91 (peak 44.0 GB), the ECO 9 at eight threads (61 in the fifth, at two),
  the final stage with GDS and views 11, and sign-off 55 minutes, about 4 hours 45 minutes with the own checks;
  every check of `signoff` passes.
- Clock structure (run record "Clock structure from the floorplan"): every clock gate is copied to its register
  groups, one tree reaches the gates and the ungated registers, and the clock buffers and gates are SLVT. No clock
  pin is over the 60 ps slew limit on routed wires (worst 41.4 ps), the `clk` port registers lie within 37.6 ps of
  their mean (limit 47.15 ps) and the `clk` skew is 72.6 ps at SS in the sixth closure run, and `axil_clk` stands
  within 16.5 ps of `clk`'s mean at every corner.
- Scan chains ordered again after the tree (run record "Scan chains ordered again after the clock tree"): hold
  buffers 24,639 in the release run, 7,641 in the closure run.
- The project's own checks, each with a fault test: the four-state reset run, the scan shift simulation, the cell
  list and SLVT check, the clock insertion and skew report, and the views check. `make signoff` runs them even when
  `signoff` fails, and then still fails.
- The hand-off views with a standalone SDC for each mode, and the integration notes with the sixth closure run's
  figures.
- A style pass over the RTL, bench, scripts and documents, in comments and wording only.
- The two grant-loop defects that broke the 10-cycle end-marker limit on 29 of 600 handover seeds (run record
  "Release run over further seeds") are fixed in `rtl/pss_egress_grant.v` (run record "End-marker fixes in the grant
  loop"). Two or more barriers of waiting contexts at their heads in one cycle now make a marker due, and a pipe on
  the egress is no longer a cut-through candidate in the last cycle of its packet. Seeds 1 to 600 of the handover
  test and 1 to 200 of every other run pass, and the listed handover run uses seed 14, which fails on the old RTL.

Open:

- The sixth closure run is a clean clone of 05a2921 with four commits pulled in before the stages that read them,
  and its `make` was stopped and started twice (at the ECO, to run it on eight threads, and after the first ECO, to
  take the clock step's climb past a clock gate); a `make signoff` from a clean checkout of 47db4d9 or of a later
  commit, in one piece, has not been made.
- Hold at FF is met by 1.3 ps and setup at SS by 5.4 ps; routed results differ from run to run with the same
  scripts (the fifth closure run's swap rounds ended at -30.4 ps against -17.0 ps in the fourth), so a rerun may land
  on either side. The cause of that variation was not read.
- The whole run took about 4 hours 45 minutes against the 4.5 hours asked; detailed routing, 91 minutes at a
  44.0 GB peak on the 47 GB machine, is the longest stage and the memory limit.
- The RTL rework of the gate enables, which the closure issue names, was not run through the flow; setup closed
  without it.
- The flow's port constraints pick their reference register with both corners loaded, so its port paths read about
  10 ps (FF) to 15 ps (SS) away from sign-off's (run record "Hold margins from measured parasitic gaps").
- Two mutants survive in the end-marker path, and no test can catch them because neither changes a port. The
  argument and the proofs that `make formal` reruns are in the run record "Surviving mutants in the end-marker
  path". Fix (b) of the grant loop has no listed bench run of its own, since the list is full at twelve runs.
- The comment-only RTL changes since the closure run changed the synthesis netlist (73,203 cells against 73,792)
  and the placement after it (placed WNS -73.7 ps against -20.6 ps), so the flow's results follow the RTL's text.
- Two helpers are written twice, because moving them into `flow/common.tcl` would change every stage's inputs: the
  clock net driver lookup (`flow/eco.tcl`, `flow/cts.tcl`) and the register clock latency (`flow/eco.tcl`,
  `flow/common.tcl`).

## Release

Release 1.1 is declared on commit 47db4d9, tagged `v1.1`. Its `make signoff` is the sixth closure run (run record
"Sixth closure run"), from an empty build folder in a clone of 05a2921 into which a75fb5f, 8fa803f, a9dd9fd and
47db4d9 were pulled before the stages that read them, so every stage ran the scripts of 47db4d9; a run from a clean
checkout of 47db4d9 itself has not been made. Every routed and sign-off figure in this README and in the
integration notes comes from that run. Its `signoff` verdict is SIGNOFF PASS in both modes at every corner, with
no pending row. The commits after 47db4d9 change documents and run records only.

Release 1.0 (commit 9ce3b9c, tag `v1.0`, the fifth closure run) ended SIGNOFF OPEN on setup at SS and the slew
limit; release 1.1 replaces it.

## Tools

The project needs the installed `signoff` command (the sign-off of every check that it makes), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, SymbiYosys (`sby`) with Yices 2, Verilator, Icarus Verilog, KLayout
and Python 3. `make model` also needs `rumur` (Debian package `rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the proofs of the surviving mutants, the flow through global placement (legalized without repair for the checks), the early sign-off run, the floorplan check, the reset and scan simulations and the fault tests |
| `make bench` | `signoff` design and bench checks on the RTL |
| `make model` | the Murphi models of the handover protocol (outside CI) |
| `make formal` | the SymbiYosys proofs that the two surviving mutants change no port (about a minute) |
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages, each saving `build/contrail_pss/<n>_<stage>.odb`; `eco` swaps cells on the paths that miss setup on extracted wires to the SLVT cell of the same footprint and slows the clock buffers above captures that still miss, with no routing |
| `make gds`, `views` | the GDS and the hand-off views (LEF, Liberty and SPEF per corner, netlist, SDC per mode) |
| `make check-views` | the views read back and compared with the block: LEF against the GDS and the database, each corner's Liberty against the netlist with its SPEF |
| `make clock-image` | the clock tree over the floorplan, from the tree stage's database |
| `make signoff` | every result from the checkout to GDS, the whole `signoff` run in both modes at every corner, then the own checks, which also run when `signoff` fails (make then still fails) |
| `make xcheck`, `scan-sim`, `check-cells`, `clock-report` | the four-state reset run, the scan shift simulation, the cell-list and SLVT check and the clock insertion and skew report |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make faults` | the project's own checks run on bad inputs, each of which must fail (the views' fault test runs in `make signoff`, since it needs the routed block) |

`build/` may be a link to a cache folder. A stage is redone when the content of its inputs changes.
