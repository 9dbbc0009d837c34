# Contrail-PSS

Contrail-PSS is the downlink handover path-switch sequencer of a 5G user-plane DPU, one instance per 400 GbE port.
Four lookup pipes deliver packets stamped with a FAR index and a rule version. When a FAR moves to a new tunnel, the
block lets old-version packets pass, parks new-version packets in a 16 KB hold buffer, sends the GTP-U end marker on
the old tunnel once every pipe's barrier has reached the egress head, and then releases the parked packets in order.

It is one flat block, `contrail_pss`, in ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V, 100 C) with 14 SRAM macros, on
the foundry's yield-approved cell list. The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, and the design review in `doc/design_review.rst`.

![Placed block](runs/placed.png)

## Targets and results

Figures are from commit f8cf159 unless a row says otherwise. "Not run" means the flow does not reach the
step yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, setup 28 ps, hold 8 ps | placed WNS -85 ps, TNS -92 ns (ideal clocks, estimated wires); not routed | place-16-contexts (flow of commit aac1222) |
| Hold at FF | met | not run | |
| Egress throughput | 1000 beats per kcycle | 1000 (`egress_beats_per_kcycle`) | signoff bench |
| Pass-through latency | at most 12 cycles | 7 (`pass_latency_cycles`) | signoff bench |
| End-marker latency | at most 10 cycles | 10 (`end_marker_latency_cycles`) | signoff bench |
| Size | about 48,000 cells, 14 SRAM macros | 72,265 cells (23,145 flops) at 16 contexts, 14 macros | place-16-contexts |
| Starting utilization | 56% | 56.3% after scan replacement, 58% after placement | place-16-contexts |
| Outline | rectangle 1.4:1 | core 207.36 x 289.44 um (1.396:1) | place-16-contexts |
| Edges, layers | pipes west, egress east, control south; signals M1 to M7 | floorplan check passes | place-16-contexts |
| Scan | 16 chains, shift at 100 MHz | 15 chains of 1,536 `clk` flops, one of 103 `axil_clk` flops; shift simulation not written | place-16-contexts |
| Static IR drop | 3% per rail | not run | |
| Cell list | no instance outside the approved list | synthesis and every stage use it; routed netlist not measured | |
| SLVT share | at most 25% of instances | not measured (no routed netlist) | |
| Mutants | 85% of 30, 70% of 20 in control | 25 of 30 and 18 of 20 with the release-pick fix (26 of 30 before it) | signoff mutants, commit 8f6356f |

## Status

Closed:

- The specification, the interface specification and the review table, with the second review's cases settled.
- The Murphi models of the handover messages and of the egress-head pipeline (`make model`), and the Python
  reference model, which sized the gearbox word buffer.
- The whole RTL at full size: four gearboxes with eight FIFO macros, the egress head at 16 contexts, the hold buffer
  with five macros and the end-marker builder with its template macro.
- The self-checking testbench: all twelve runs pass under `signoff`, with the three figures above.
- The flow from synthesis through floorplan, power grid, scan replacement and stitching, and placement, with the
  approved cell list at every step, and the checks run by `make ci`.

Open, each with its figure in `signoff/pending` or above:

- Placed timing misses by 85 ps. The worst paths start at the pipe inputs, which reach the gearbox's write control
  without an input register (runs/place-16-contexts.rst).
- The block holds 72,265 cells against the planned 48,000, at the smallest context count the plan allows.
- Mutants: 25 of 30, below the 85% bar. The release pick favoured the lowest-numbered context until commit 8f6356f,
  which no run could see, and the two survivors left there wait for a bench check of round-robin release order.
- Not yet built: clock trees, routing, GDS, the hand-off views and the whole sign-off run; the scan shift simulation,
  the four-state reset run, and the SLVT and cell-list measurement on the routed netlist. The design is not signed
  off. RTL freeze has not been declared.

The figures come from commit f8cf159.

## Tools

The project needs the installed `signoff` command (the sign-off of every check that it makes), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and Python 3. `make model` also
needs `rumur` (Debian package `rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants through `signoff`, the flow through placement, the early sign-off run and the floorplan check |
| `make bench` | `signoff` design and bench checks on the RTL |
| `make model` | the Murphi models of the handover protocol (outside CI) |
| `make synth`, `floorplan`, `pdn`, `scan`, `place` | the flow stages, each saving `build/contrail_pss/<n>_<stage>.odb` |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make faults` | the project's own checks run on bad inputs, each of which must fail |

`build/` may be a link to a cache folder. A stage is redone when the content of its inputs changes.
