# Albiorix-IFEC

Albiorix-IFEC is the inner-FEC impairment unit of one 200G lane of a 1.6T
Ethernet tester. Each cycle of its 1.0625 GHz clock it takes two extended
Hamming (128,120) codewords with 3-bit reliabilities, corrects them with a
soft-decision Chase decoder, restores RS(544,514) symbol order in a
four-branch convolutional deinterleaver, injects RS symbol errors, interleaves
back to line order and re-encodes the inner code, with an optional mask of
inner-code bit errors. It is one flat ASAP7 block with twelve
`fakeregfile_128x64` two-port macros, taken from SystemVerilog RTL to layout
with ORFS synthesis and the project's own Tcl stages.

![Routed design](doc/layout.png)

The picture shows run `run_35c3ce6` after the ECO and detailed routing, signal layers M2
to M7 only: the twelve macros in four rows and three columns on the east
side (light, few wires over them), the two decoders west of them, and the
injector, output stage and output pins along the east edge.
`doc/placement.png` shows the placed cells of an earlier run coloured by
unit.

**The block is not signed off.** The second pass (run `run_35c3ce6`, RTL
a0231e2, flow c077f01, bench 35c3ce6) adds a timing ECO on the routed
database, and `signoff` has run whole in all four modes: `SIGNOFF FAIL`,
with two real misses left, both in `signoff/pending`. Setup, hold, removal,
slew, static IR, the RTL comparison and the constraint audits of every mode
now pass. Open: `bist_done` and `bist_fail` reach their ports without a port
buffer, and the crossing check still finds no qualifier for the BIST fail
mask after the RTL change meant to give it one.

## Targets and results

Figures from the sign-off run are from `signoff run` on run_35c3ce6 (report
figures in `runs/signoff.csv`); the project's own reports ran on the same
database with `make reports` and the netlist simulations with the targets of
`mk/sims.mk`.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| throughput | 2 codewords per cycle | 2.0 | signoff bench, run_35c3ce6 (a0231e2) |
| latency, every bit | at most 404 cycles | 398 in every run | signoff bench and gate-level bench, run_35c3ce6 |
| bench against the model | every run passes | 12 of 12 on RTL and on the final netlist | signoff bench and gatesim, run_35c3ce6 |
| mutants | 26 of 30, 14 of 20 control | 27 of 30 (90%), 17 of 20 (85%) | signoff mutants, run_35c3ce6 |
| coverage | 90% lines and branches | 99.8% lines, 99.0% branches | signoff coverage, run_35c3ce6 |
| cells | about 48,000 planned | 70,863 synthesized, 83,450 placed and routed (taps, fill and macros aside) | run_35c3ce6 |
| main clock, setup | 941 ps at SS with OCV | +9.2 ps in func at SS, +190 ps at TT, +256 ps at FF; bist +24.5 ps at SS | signoff slack, run_35c3ce6 |
| hold, every mode | at least 0 at SS, TT and FF | func +10.6 / +11.3 / +4.5 ps; bist the same; capture +11.0 / +8.1 / +4.5 ps; shift +23.1 / +12.6 / +7.7 ps (SS / TT / FF, removal included) | signoff slack, run_35c3ce6 |
| shift and capture setup | 4 ns | +2.094 ns (shift), +1.415 ns (capture) at SS | signoff slack, run_35c3ce6 |
| static IR, func | 2.4% at the workload power | 2.37% on VDD (16.6 mV), 2.13% on VSS | signoff ir, run_35c3ce6 |
| static IR, shift | 3% per rail | 0.67% VDD, 1.00% VSS (every scan flop at 0.5 transitions per shift cycle, macros idle) | make report-ir-shift, run_35c3ce6 |
| power at the workload | about 53 mW planned | 62.3 mW at TT (macros 20.0 mW) | signoff power, run_35c3ce6 |
| routing | no violation | 0 router violations, 528,539 um of wire | signoff routing, run_35c3ce6 |
| DRC | no class beyond a stock block's | 0 judged violations (30,537 markers in stock rules not judged) | signoff drc, run_35c3ce6 |
| utilization | 52% at floorplan | 60.2% routed (cells, taps and macros over the core) | signoff placement and make report-utilization, run_35c3ce6 |
| die | about 1.5:1, tall | 131.3 x 194.4 um (core 127.0 x 190.1 um) | run_35c3ce6 |
| shift-group share | at most 35% per 48 um tile | 29.4% at most (tile 2,3) | make report-shift-groups, run_35c3ce6 |
| SLVT share | at most 28% of cells | 9.54% | make report-slvt, run_35c3ce6 |
| hold buffers | under 8% of cell area | 5.76% (8,678 buffers, 632.6 um2) | make report-hold-buffers, run_35c3ce6 |
| clock tree | one tree per clock, skew reported | clk insertion 330.8 ps mean, skew 54.8 ps at SS (func) | make report-clock-skew, run_35c3ce6 |
| scan flush | every chain shifts | 16 chains, 9,349 flops, pass; fails on a bypassed flop as it should | make scan-flush, run_35c3ce6 |
| four-state reset | no control output unknown | pass; fails with a synchronizer's reset removed | make four-state-reset, run_35c3ce6 |
| BIST on the final netlist | passes, finds a bad macro | pass; a stuck bit in macro 7 is found and named | make bist-netlist, run_35c3ce6 |

The macro timing views are typical-only and the macros' power is the
specification's 1.5 mW each, so every timing figure that involves a macro pin
and every power and IR figure is an estimate.

## RTL freeze

The RTL is frozen at commit e190635. After freeze an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit. Changes since freeze:

| Commit | Change | Reason |
| --- | --- | --- |
| a0231e2 | cap ring entries held in a packed array | signoff `rtl`, run_dd7008b: 214 of 9,409 registers differed, all behind `u_injector.u_cap_ring.entry`, which synthesis had folded into a memory of two wide words and named apart from the RTL |
| a0231e2 | BIST fail mask taken with the synchronized done as its enable | signoff `crossings`, run_dd7008b: `bist_status_mask` took `u_bist.fail_mask` with no enable that follows from a listed synchronizer |
| 5f5b238 | BIST fail mask gated by `bist_en` on its way to the register file, as done and fail are | signoff `crossings`, run_35c3ce6: the same line after the change above. In func mode `bist_en` is held low, so the synchronized done is a constant and no longer qualifies the mask, which was still live. With the gate the mask is constant in func mode; a crossings run on the clock-tree database of the new netlist (`--only crossings`, out folder s4_xA) had no qualified failure |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file; top `albiorix_ifec` |
| `models/` | behavioural model of `fakeregfile_128x64` with its LEF pins, and a stuck-bit hook (`+stuck_macro=N`) for the BIST runs |
| `model/` | reference model in Python, its tests, and the generator of the bench vectors |
| `tb/` | self-checking testbench and its generated vectors (`tb/vectors`, made by `model/gen_vectors.py`) |
| `constraints/` | SDC for the modes func, shift, capture and bist |
| `flow/` | synthesis settings and the floorplan, power grid, scan swap, placement, clock tree and scan, hold, routing, timing ECO and final stages |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `scripts/` | build-time macro power view, layout pictures, and the layout reports (`scripts/reports/`) |
| `sim/` | netlist simulations: scan flush, four-state reset, BIST |
| `mk/` | make targets of the reports and simulations |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The project needs the machine's EDA tools on `PATH`: OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, Python 3, ORFS in
`$FLOW_HOME` with its ASAP7 platform, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command (what `.ci/run` calls): model tests, bench, coverage and mutants under `signoff`, the flow through placement (placed for wire length, to stay near 15 minutes) with the floorplan check, and `signoff --early` on the placed database |
| `make bench` | `signoff --only lock,design,bench` |
| `make vectors` | regenerates `tb/vectors` from the model |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and repair |
| `make final` | clock trees, muxes and chains, setup repair, hold in each mode, routing, fill, the timing ECO on the routed database (one session a mode on extracted parasitics, then routing again), DEF, netlist, LEF and GDS |
| `make reports` | the project's layout reports on `build/albiorix_ifec/final.odb` |
| `make scan-flush four-state-reset bist-netlist` | the netlist simulations on `build/albiorix_ifec/final.v` |
| `make signoff` | everything above, the whole `signoff` run, then the reports and simulations; a miss fails unless `signoff/pending` lists it |

`build/` holds every result and is never committed. A stage is redone when
the content of its inputs changes.

## Status

Closed: specification, interface and design review; reference model; RTL of
every unit (frozen, with the two changes listed above); the bench with
twelve runs, passing against the model on RTL and on the final netlist, with
coverage and mutants; constraints for the four modes, whose audits pass;
floorplan, power grid, scan swap, placement, clock trees with the leaf clock
muxes, 16 scan chains in four shift groups with buffered scan ports, hold
repair in every mode, routing, the timing ECO on the routed database and
GDS, with setup, hold, removal, slew and static IR met in `run_35c3ce6`; the
project's reports and netlist simulations.

Open (each in `signoff/pending`): port buffers on `bist_done` and
`bist_fail` (the placement stage now inserts them, after that run, so the
fix has not yet been through the layout), and the crossing qualifier of the
BIST fail mask. The cell count is 1.5 times the plan.
