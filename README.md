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

The routed and sign-off figures below come from the fifth closure run (run record "Fifth closure run, release
1.0"): `make signoff THREADS=8` in a clean clone from an empty build folder, whose stages ran the scripts of commit
9ce3b9c (commit 88f7336 with the ECO stage's clock step and the run's pending rows pulled in before the stages that
read them). Its `signoff` run in both modes at every corner ended SIGNOFF OPEN: 25 checks pass, and what fails is on
the two pending rows, setup at SS by 26.8 ps on 14 gate-enable endpoints and 2 pins over the slew limit at SS (5 at
FF). Release 1.0 is declared on these figures (section Release).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 943 ps with 28 ps uncertainty | open: misses by 26.8 ps at SS in function mode on 14 of 52,264 endpoints (-96.6 ps in all), the enables of copied gearbox lane clock gates clocked about 110 ps before their launching register; passes at TT (+115.7 ps) and FF (+160.4 ps) and in shift mode. The ECO stage took the extracted -73.2 ps to -26.8 ps with 2,759 cells to SLVT and 75 clock buffers slowed | signoff slack; ECO stage |
| Hold | 8 ps uncertainty, met at SS and FF | passes: worst +2.9 ps at FF, +12.8 ps at TT, +21.0 ps at SS, in both modes | signoff slack |
| AXI4-Lite clock | 530 MHz (1886 ps), divide-by-two of the core clock | no `axil_clk` endpoint fails setup or hold at any corner | signoff slack, clocks |
| Modes | function, and scan shift at 100 MHz on 16 chains with clock gating throughout | both modes timed at SS, TT and FF; shift meets setup and hold, function misses setup at SS (above) | signoff slack |
| Input and output delay | ingress 380 ps, egress 470 ps, AXI4-Lite 940 ps | no port path among the setup misses, hold passes; the `clk` port registers within 32.4 ps of their mean at SS (limit 47.15 ps), the `axil_clk` ones within 33.2 ps (limit 94.3 ps) | signoff slack, clocks |
| Outline | rectangle, 1.4:1 | core 208.224 x 291.600 um (1.400:1), die 216.864 x 300.240 um (65,111 um2, goal at most 65,112) | `make check-floorplan` in CI; signoff size |
| Starting utilization | 56% | 56.04% after scan replacement; 58% placed, 60% after the tree, 61% routed | `make check-floorplan` in CI; stage reports |
| Edges | pipes west, egress east, AXI4-Lite and clocks south | 1,412 ports on their edges and layers | `make check-floorplan` in CI |
| Layers | signals on M1 to M7, M8 and M9 supply only | routed on M2 to M7 without violations (0 after the router's 13th iteration); supply pins on M9 | signoff routing; `make check-floorplan` |
| Static IR drop | 3% per rail | worst rail 2.40% (16.8 mV) | signoff ir |
| Cell list | no instance outside the approved list | every one of 93,064 routed logic instances on the list | `make check-cells` on the routed database |
| SLVT share | at most 25% of instances | 9.90% of the routed logic instances (9,212: clock buffers and gates, the setup repairs' and the ECO's swaps) | `make check-cells` on the routed database |
| Pass-through latency | at most 12 cycles | 8 (`pass_latency_cycles`) | signoff bench |
| End-marker latency | at most 10 cycles | 10 (`end_marker_latency_cycles`) with the listed seed, and 10 on every one of seeds 1 to 600 of the handover test since the grant-loop fixes (29 of them at 11 to 47 before) | signoff bench; run record "End-marker fixes in the grant loop" |
| Egress throughput | 1000 beats per kcycle | 1000 (`egress_beats_per_kcycle`) | signoff bench |
| Size | about 74,000 cells at 16 contexts (corrected from 48,000, ceiling 96,000), 14 SRAM macros | 73,239 cells in sign-off's count of this run's synthesis and 23,753 flops at 16 contexts, 14 macros; the per-unit table in the specification is from an earlier synthesis of 73,778 cells | signoff size; synthesis |
| Scan | 16 chains, shift at 100 MHz | 15 `clk` chains of 1,576 or 1,577 flops and one `axil_clk` chain of 103; every chain shifts in simulation of the routed netlist | `make scan-sim` on the routed database |
| Clock trees | both clocks at one mean latency | routed `clk`: 384.9 ps mean insertion at SS, 348.4 to 442.8 ps (skew 94.3 ps; 69.7 ps in the fourth closure run, before the ECO's clock step delayed 75 gate leaves); `axil_clk` mean +16.0, -0.7 and -11.0 ps from `clk` at SS, TT and FF; clock slew at most 40.8 ps | clock report of the final database; signoff clocks |
| Electrical | Liberty's slew and capacitance limits | open: 2 pins over 0.32 ns at SS (worst 0.321 ns), 1 at TT, 5 at FF (up to 0.326 ns), all scan enable pins of pipe 1's head clock gates; no capacitance miss | signoff electrical |
| Reset | no control output unknown after reset | none unknown after both resets and each alone (four-state run) | `make xcheck` |
| Coverage | 90% of lines and branches | 100% of lines, 398 of 399 branches (the full-pipe choice of the cut-through set, which no longer rises) | signoff coverage, also in CI |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20; both survivors change no port | signoff mutants, also in CI; `make formal` (run record "Surviving mutants in the end-marker path") |

## Status

The block is not signed off: sign-off ends SIGNOFF OPEN. Its open items are the two rows of `signoff/pending`, each
with the fifth closure run's figure: setup misses by 26.8 ps at SS on 14 gate-enable endpoints, and 2 pins exceed
the slew limit at SS (1 at TT, 5 at FF). Hold, the port registers and every other check pass.

Closed:

- The specification, the interface specification and the review table, with the second review's cases settled.
- The Murphi models of the handover messages and of the egress-head pipeline (`make model`), and the Python
  reference model, which sized the gearbox word buffer.
- The whole RTL at full size: four gearboxes with eight FIFO macros, the egress head at 16 contexts, the hold buffer
  with five macros and the end-marker builder with its template macro.
- The self-checking testbench: all twelve runs pass under `signoff`, with the coverage and mutant bars met. The
  reset tests of the specification's reset rules run inside the three reset runs (design review, DR-5).
- Hold at SS, TT and FF in both modes, and setup at TT and FF and in shift mode (run record "Fifth closure run,
  release 1.0"); setup at SS passed in the third closure run (+1.6 ps) and misses in the fourth and fifth (open,
  below). The ECO stage swaps the cells of the paths that still miss setup on extracted wires to the
  SLVT cell of the same footprint, so no wire moves; a swap that would take a hold path below 15 ps is undone. On
  the third closure run it took setup from -71.8 ps to +1.6 ps with 1,663 swaps, and on the closure run's database
  from -120.0 ps to +0.25 ps at sign-off (run record "Threshold-swap ECO on the closure run's routed database").
  It now also swaps the drivers of nets over the slew limit, keeps the 15 ps hold margin only for paths from input
  ports (5 ps for register paths), and slows the clock buffer above a capture that still misses, by a threshold
  swap, when no port register hangs below it (run record "ECO clock arrival at late captures"). Hold passes with the input-port margin and the
  `axil_clk` root shift at global routing.
- Detailed routing clean: a ring of one gcell round each macro holds back half of its M2 and M3 tracks at global
  routing, after the second closure run stopped on a spacing violation at a macro edge.
- `make signoff` runs to its end from a clean clone; the fifth closure run took about 5 hours 40 minutes with its own
  checks (synthesis to the tree 46, global routing 62, detailed routing 86 at a 43.8 GB peak, the ECO 61 and
  sign-off 52 minutes). Routing, gate simulation, equivalence, structure, crossings, placement, macros, grid, power,
  IR drop, DRC, LVS, corners, parasitics, constraints and the bench goals pass.
- Clock structure (run record "Clock structure from the floorplan"): every clock gate is copied to its register
  groups, one tree reaches the gates and the ungated registers, and the clock buffers and gates are SLVT. No clock
  pin is over the 60 ps slew limit on routed wires (worst 40.8 ps), the `clk` port registers lie within 32.4 ps of
  their mean (limit 47.15 ps) and the `clk` skew is 94.3 ps at SS in the fifth closure run (69.7 ps in the fourth,
  before the ECO's clock step delayed 75 gate leaves), and `axil_clk` stands within 16.0 ps of `clk`'s mean at
  every corner.
- Scan chains ordered again after the tree (run record "Scan chains ordered again after the clock tree"): hold
  buffers 24,639 in the release run, 7,641 in the closure run.
- The project's own checks, each with a fault test: the four-state reset run, the scan shift simulation, the cell
  list and SLVT check, the clock insertion and skew report, and the views check. `make signoff` runs them even when
  `signoff` fails, and then still fails.
- The hand-off views with a standalone SDC for each mode, and the integration notes with the fifth closure run's
  figures.
- A style pass over the RTL, bench, scripts and documents, in comments and wording only.
- The two grant-loop defects that broke the 10-cycle end-marker limit on 29 of 600 handover seeds (run record
  "Release run over further seeds") are fixed in `rtl/pss_egress_grant.v` (run record "End-marker fixes in the grant
  loop"). Two or more barriers of waiting contexts at their heads in one cycle now make a marker due, and a pipe on
  the egress is no longer a cut-through candidate in the last cycle of its packet. Seeds 1 to 600 of the handover
  test and 1 to 200 of every other run pass, and the listed handover run uses seed 14, which fails on the old RTL.

Open, each with its figure in `signoff/pending` or above:

- Setup misses by 26.8 ps at SS in function mode on 14 of 52,264 endpoints: the enables of copied gearbox lane
  clock gates, which are clocked about 110 ps before the registers that launch their enables; every data cell of
  these paths is SLVT, and the ECO's clock step slowed 75 gate leaves (-30.4 to -26.8 ps, -675 to -97 ps in all)
  but not the worst ones. Three attempts have missed it (the clock structure, the threshold-swap ECO and the clock
  step); it passed at +1.6 ps in the third closure run, on the RTL before the grant-loop fixes and another
  placement, and the fourth closure run missed it by 17.0 ps with the same scripts up to the ECO. The RTL rework of
  the gate enables, which the closure issue names, was not run through the flow.
- 2 pins over the 0.32 ns slew limit at SS (worst 0.321 ns), 1 at TT and 5 at FF, all on the scan enable net of
  pipe 1's head clock gates, which detailed routing takes round the hold buffer SRAM column (run record "Slew misses
  and late clock leaves beside the hold buffer SRAMs"). Two attempts aimed at these pins have missed (repair at
  global routing with a slew margin, the ECO's driver swaps); a buffer on the net needs routing, which the ECO does
  not do, so the row stands with two attempts, not three.
- The same scripts and RTL gave another global and detailed route in the fifth closure run than in the fourth
  (swap rounds ending at -30.4 ps against -17.0 ps); the cause was not read.
- The ECO stage took 61 minutes in the fifth closure run against 18 in the fourth, 33 of them in the first swap
  round, which now makes a port-path hold query for each swap below 15 ps (not timed apart), and the whole run
  5 hours 40 minutes against the 4.5 hours asked.
- The flow's port constraints pick their reference register with both corners loaded, so its port paths read about
  10 ps (FF) to 15 ps (SS) away from sign-off's (run record "Hold margins from measured parasitic gaps").
- Two mutants survive in the end-marker path, and no test can catch them because neither changes a port. The
  argument and the proofs that `make formal` reruns are in the run record "Surviving mutants in the end-marker
  path". Fix (b) of the grant loop has no listed bench run of its own, since the list is full at twelve runs.
- The comment-only RTL changes since the closure run changed the synthesis netlist (73,203 cells against 73,792)
  and the placement after it (placed WNS -73.7 ps against -20.6 ps), so the flow's results follow the RTL's text.
- Detailed routing peaked at 43.8 GB on the 47 GB machine in the fourth and fifth closure runs (45.1 GB in the
  third).

## Release

Release 1.0 is declared on commit 9ce3b9c, tagged `v1.0`. Its `make signoff` is the fifth closure run (run record
"Fifth closure run, release 1.0"), from an empty build folder in a clone of 88f7336 into which d7c9856 and 9ce3b9c were
pulled before the stages that read them, so every stage ran the scripts of 9ce3b9c; a run from a clean checkout of
9ce3b9c itself has not been made. Every routed and sign-off figure in this README and in the
integration notes comes from that run. Its `signoff` verdict is SIGNOFF OPEN, not PASS: setup at SS and the slew limit stay open
on their pending rows, with the figures above, and `signoff`'s own release bar, which allows nothing open, is not
met. The commits after 9ce3b9c change documents and the pending rows' wording only.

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
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages, each saving `build/contrail_pss/<n>_<stage>.odb`; `eco` swaps cells on the paths that miss setup on extracted wires to the SLVT cell of the same footprint, with no routing |
| `make gds`, `views` | the GDS and the hand-off views (LEF, Liberty and SPEF per corner, netlist, SDC per mode) |
| `make check-views` | the views read back and compared with the block: LEF against the GDS and the database, each corner's Liberty against the netlist with its SPEF |
| `make clock-image` | the clock tree over the floorplan, from the tree stage's database |
| `make signoff` | every result from the checkout to GDS, the whole `signoff` run in both modes at every corner, then the own checks, which also run when `signoff` fails (make then still fails) |
| `make xcheck`, `scan-sim`, `check-cells`, `clock-report` | the four-state reset run, the scan shift simulation, the cell-list and SLVT check and the clock insertion and skew report |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make faults` | the project's own checks run on bad inputs, each of which must fail (the views' fault test runs in `make signoff`, since it needs the routed block) |

`build/` may be a link to a cache folder. A stage is redone when the content of its inputs changes.
