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

RTL freeze is declared on the RTL of commit c1f2398. Since then `rtl/` has changed in code three times: the grant
stage's two end-marker fixes for failing tests (run record "End-marker fixes in the grant loop"), the fixes of three
port defects in commit 6ce95ad for failing tests, a stop of the hold buffer behind decided parks, an end marker
delayed by a timeout marker, and a write split by a core reset (run record "Port defects after release 1.1"), and
the gearbox's word entries with reads ahead in commit 31f55c6 for the failing 4,096-byte test (run record "Ingress
reads ahead"), with three changes for the placement timing of its layout in commits 2e73ebe, d01f9d9 and 4040e19
(run record "Ninth closure run"). A change to the RTL's code needs a reason from a report, a review or a failing
test, written in its commit and in `runs/`.

The routed and sign-off figures below come from the seventh closure run: `make signoff` in a clean clone, on the RTL
of commit 6ce95ad with the scripts of commit 5c03961 and the pending list of commit eee597f (run record "Seventh
closure run"). That is the last layout that finished. Its sign-off ends SIGNOFF OPEN in both modes at SS, TT and FF,
with the egress rate and the die area open. The present RTL (commit 4040e19) differs from it in the gearbox, and its
bench, size and floorplan figures below are its own. Its layout, the ninth closure run, has not finished (run record
"Ninth closure run"), so the layout figures below do not come from the present RTL.

Figures marked as estimates rest on the SRAM macros' typical-only view: their timing arcs and setup and hold checks
come from one typical Liberty file at every corner, and the checks carry no derate (the arcs carry 10%). The SRAM
path report (`make sram-report`) gives the worst path that ends at or starts from a macro at each corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 943 ps with 28 ps uncertainty | seventh closure run (earlier RTL) passes: +5.0 ps at SS in function mode (on a path between flops), +84.9 ps at TT, +122.0 ps at FF, and in shift mode; the worst SRAM path at SS, +5.5 ps to a write-data pin, is an estimate (SRAM path report). The present RTL reads -98.5 ps placed and -85.1 ps after the tree (ninth closure run, not routed) | signoff slack; ECO stage; `make sram-report`; placement stage |
| Hold | 8 ps uncertainty, met at SS and FF | seventh closure run passes: worst +0.2 ps at FF, an estimate, since the path ends at an address pin of a pipe FIFO SRAM (50 ps hold check at every corner, no derate); +13.8 ps at TT, +24.1 ps at SS, in both modes; worst SRAM paths +0.2 ps (FF), +24.1 ps (TT), +64.8 ps (SS) to a macro. The present RTL reads +3.3 ps at FF after the tree (ninth closure run) | signoff slack; hold ECO stage; `make sram-report`; tree stage |
| AXI4-Lite clock | 530 MHz (1886 ps), divide-by-two of the core clock | no `axil_clk` endpoint fails setup or hold at any corner | signoff slack, clocks |
| Modes | function, and scan shift at 100 MHz on 16 chains with clock gating throughout | both modes timed at SS, TT and FF; both meet setup and hold | signoff slack |
| Input and output delay | ingress 380 ps, egress 470 ps, AXI4-Lite 940 ps | setup and hold pass on the port paths; the `clk` port registers within 24.7 ps of their mean (limit 47.15 ps, at SS), the `axil_clk` ones within 8.6 ps (limit 94.3 ps) | signoff slack, clocks |
| Outline | rectangle, 1.4:1 | misses the die goal: core 208.656 x 291.600 um, die 217.296 x 300.240 um (65,241 um2, goal at most 65,112), listed in `signoff/pending`. The floorplan of commit 14d7bd2 holds the core at 208.224 x 291.600 um (1.400:1, die 65,111 um2); CI's floorplan check passes with it, and the eighth closure run laid it out without a sign-off | signoff goals; `make check-floorplan` in CI |
| Starting utilization | 56% sized the outline, which is frozen | 62.76% after scan replacement for the present RTL in the frozen core (ninth closure run's floorplan; CI's floorplan check reports it); 55.99% in the seventh closure run, 60.8% routed | floorplan stage; `make check-floorplan` in CI; signoff size |
| Edges | pipes west, egress east, AXI4-Lite and clocks south | 1,412 ports on their edges and layers | `make check-floorplan` in CI |
| Layers | signals on M1 to M7, M8 and M9 supply only | routed on M2 to M7 without violations; supply pins on M9 | signoff routing; `make check-floorplan` |
| Static IR drop | 3% per rail | worst rail 2.60% (18.2 mV, VSS) | signoff ir |
| Cell list | no instance outside the approved list | every one of 94,664 routed logic instances on the list | `make check-cells` on the routed database |
| SLVT share | at most 25% of instances | 8.48% of the routed logic instances (8,029) | `make check-cells` on the routed database |
| Pass-through latency | at most 12 cycles | 8 (`pass_latency_cycles`) | signoff bench |
| End-marker latency | at most 10 cycles | 10 (`end_marker_latency_cycles`), also with one, two and four markers beside a timeout marker at every offset from R+50 to R+68 | signoff bench; run record "Port defects after release 1.1" |
| Egress throughput | 1000 beats per kcycle with all four pipes at full rate | misses: 998 (`egress_beats_per_kcycle`, lengths 1 to 4,096 bytes, seed 1); every idle cycle falls in a packet cut through when no pipe had a complete one. 1000 with packets of one length at 1,920, 2,048, 3,072 and 4,096 bytes (the 4,096-byte phase of the workload run fails below 1000), 994 with lengths of 2,049 to 4,096 bytes (seed 2). Listed in `signoff/pending` | signoff bench and goals; run record "Ingress reads ahead"; design review RA-1 |
| Size | about 95,000 cells at 16 contexts (corrected from 48,000 and then 74,000, ceiling 96,000), 14 SRAM macros | 94,763 cells, 1,237 under the ceiling, and 30,566 flops in the synthesis of the present RTL (ninth closure run), 14 macros; 74,488 (signoff size) on the seventh closure run's RTL | synthesis; signoff size |
| Scan | 16 chains, shift at 100 MHz | present RTL: 15 `clk` chains of 2,030 or 2,031 flops and one `axil_clk` chain of 104, which shift in simulation of the placed netlist (CI); seventh closure run: 1,576 or 1,577 and 104, shifting in simulation of the routed netlist | `make check-floorplan` and `make scan-sim` in CI; `make scan-sim` on the routed database |
| Clock trees | both clocks at one mean latency | routed `clk`: 388.2 ps mean insertion at SS, skew 57.6 ps; `axil_clk` mean +6.0, -9.7 and -19.4 ps from `clk` at SS, TT and FF; clock slew at most 41.1 ps | clock report of the final database; signoff clocks |
| Electrical | Liberty's slew and capacitance limits | passes: no pin over at any corner, worst slew 0.3189 ns at SS (limit 0.32) | signoff electrical |
| Reset | no control output unknown after reset | none unknown after both resets and each alone (four-state run on the present RTL, 1,920 checks) | `make xcheck` |
| Coverage | 90% of lines and branches | 100% of lines (979), 434 of 435 branches (the full-pipe choice of the cut-through set, which no longer rises), on the present RTL | signoff coverage, also in CI |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 20 of 20 on the present RTL; the survivor in the end-marker path changes no port. A mutant that drops the entry budget of the reads ahead survived until the backpressure run held the egress off with each pipe alone | signoff mutants, also in CI; `make formal` (run record "Surviving mutants in the end-marker path") |

## Status

The present RTL is not signed off, and its layout has not finished. The last layout that finished, the seventh
closure run on the RTL of commit 6ce95ad, ends SIGNOFF OPEN: every check passes apart from two goals on the pending
list, the egress rate and the die area, and the own checks pass on it. The present RTL's gearbox reads ahead and
carries packets of one length up to 4,096 bytes at one beat a cycle, but the workload over 1 to 4,096 bytes stays at
998 beats per kcycle.

Closed:

- The specification, the interface specification and the review table.
- The Murphi models of the handover messages and of the egress-head pipeline (`make model`), and the Python
  reference model of the whole block, with the gearbox's reads ahead.
- The whole RTL at full size: four gearboxes with eight FIFO macros and nine word entries each, shared by packed
  words and words read ahead, the egress head at 16 contexts, the hold buffer with five macros and the end-marker
  builder with its template macro.
- The self-checking testbench: all twelve runs pass under `signoff`, with the coverage and mutant bars met, and
  each port defect fixed in the RTL has its test in the handover or core reset run.
- The flow from the checkout to GDS with its two ECO stages on the routed database: cell swaps to SLVT on the paths
  that miss setup or slew on extracted wires, with a slower clock buffer above a capture that still misses, and the
  hold ECO, which swaps cells on the worst hold paths to a slower threshold. Also the hand-off views with a standalone
  SDC for each mode, and the integration notes with the seventh closure run's figures. Both ECO stages are part of
  `make`; no other ECO script or patch exists.
- The three port defects of release 1.1's RTL that the bench now tests: a stop of the hold buffer behind decided
  parks, an end marker delayed by a timeout marker, and a write split by a core reset (run record "Port defects
  after release 1.1").
- The project's own checks, each with a fault test: the four-state reset run, the scan shift simulation, the cell
  list and SLVT check, the clock insertion and skew report, and the views check. `make signoff` runs them, and the
  SRAM path report, even when `signoff` fails, and then still fails.

Open:

- The egress rate over 1 to 4,096 bytes: 998 in the workload run, and 994 with lengths of 2,049 to 4,096 bytes.
  Every idle cycle of the workload window falls in a packet cut through when no pipe had a complete packet at its
  head, and with mixed long packets the entries fill with words read ahead while the FIFO has room (specification
  section Data path, design review RA-1, run record "Ingress reads ahead"). Two changes tried for it did no better.
- Timing and layout of the present RTL: the ninth closure run (run record "Ninth closure run") has not finished,
  and no routed or sign-off figure exists for it. Its floorplan measures 62.76% in the frozen core, and its
  placement ends at -98.5 ps (TNS -143.8 ns, flow's estimate) against -35.4 ps for the frozen RTL with the same
  repair, and its tree stage at -85.1 ps (TNS -83.1 ns) against -37.1 ps in the eighth closure run. The units that
  the reads ahead did not touch lose about 40 ps as well, so the denser core accounts for part of it. The run was
  stopped at the end of the tree stage. Whether the present RTL meets 943 ps after routing and the ECO stages is not known.
- The die area: the seventh closure run's die is 65,241 um2 against the goal of at most 65,112. The eighth closure run
  laid out the frozen core (die 65,111 um2) through the hold ECO on the RTL of commit 6ce95ad, but its sign-off has
  not run, and on its database the flow read hold at FF -3.2 ps on three `axil_clk` to `clk` paths of the control
  unit, whose cells are all RVT already, and one slew pin of 349 ps on a tie net that reaches eight link-RAM inputs.
  A trial script outside the flow cleared both in the flow's view (hold at FF +3.8 ps, no slew pin), but the flow
  has no such stage yet. The script lay outside the repository and is no longer available (run record "Eighth
  closure run").
- Hold at FF is met by +0.2 ps on an address input of pipe 2's low FIFO macro, an estimate on the typical-only
  view, and eight register endpoints stay under the hold ECO's 5 ps margin because their cells drive paths with no
  setup to spare.
- The pipe round-robin is judged in the workload run only. Under an egress stall a grant cannot be seen at the
  ports, and a check that judged completeness by the first beat's handshake took a cut-through packet for a complete
  one in the backpressure run's descriptor-fill drain; the RTL follows the specification there (run record "Port
  defects after release 1.1", section "The round-robin failure in the descriptor-fill drain").
- The RTL rework of the gate enables was not run through the flow.
- The flow's port constraints pick their reference register with both corners loaded, so its port paths read about
  10 ps (FF) to 15 ps (SS) away from sign-off's (run record "Hold margins from measured parasitic gaps").
- Two mutants survive in the end-marker path, and no test can catch them because neither changes a port (run record
  "Surviving mutants in the end-marker path"). Fix (b) of the grant loop has no listed bench run of its own, since
  the list is full at twelve runs.
- The flow's results follow the RTL's text, comments included, since synthesis names and orders cells by it.
- Code is written twice in three places, because moving it into `flow/common.tcl` would change every stage's inputs:
  the clock net driver lookup (`flow/eco.tcl`, `flow/cts.tcl`), the register clock latency (`flow/eco.tcl`,
  `flow/common.tcl`) and the opening of a session on extracted wires (`flow/eco.tcl`, `flow/hold_eco.tcl`).

## Release

Release 1.1 is declared on commit 47db4d9, tagged `v1.1` (run record "Sixth closure run", SIGNOFF PASS). Its RTL
has the three port defects that commit 6ce95ad fixes, and its bench measured the egress rate on packets of 1 to
1,500 bytes only. No release is declared on the present RTL, because it has no finished layout or sign-off, and
the egress rate is open.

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
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `route`, `eco`, `hold`, `final` | the flow stages, each saving `build/contrail_pss/<n>_<stage>.odb`; `eco` swaps cells on the paths that miss setup on extracted wires to the SLVT cell of the same footprint and slows the clock buffers above captures that still miss, and `hold` swaps cells on hold paths under 5 ps to the next slower threshold, both with no routing |
| `make gds`, `views` | the GDS and the hand-off views (LEF, Liberty and SPEF per corner, netlist, SDC per mode) |
| `make check-views` | the views read back and compared with the block: LEF against the GDS and the database, each corner's Liberty against the netlist with its SPEF |
| `make clock-image` | the clock tree over the floorplan, from the tree stage's database |
| `make signoff` | every result from the checkout to GDS, the whole `signoff` run in both modes at every corner, then the own checks, which also run when `signoff` fails (make then still fails) |
| `make xcheck`, `scan-sim`, `check-cells`, `clock-report`, `sram-report` | the four-state reset run, the scan shift simulation, the cell-list and SLVT check, the clock insertion and skew report, and the worst setup and hold at each corner on the paths to and from the SRAM macros |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make faults` | the project's own checks run on bad inputs, each of which must fail (the views' fault test runs in `make signoff`, since it needs the routed block) |

`build/` may be a link to a cache folder. A stage is redone when the content of its inputs changes.
