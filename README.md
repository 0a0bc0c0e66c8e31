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

The picture shows run `run_dd7008b` after detailed routing, signal layers M2
to M7 only: the twelve macros in four rows and three columns on the east
side (light, few wires over them), the two decoders west of them, and the
injector, output stage and output pins along the east edge.
`doc/placement.png` shows the placed cells of an earlier run coloured by
unit.

**The block is not signed off.** The first full pass (run `run_dd7008b`,
RTL e190635, flow dd7008b) is routed to GDS and `signoff` has run whole in
all four modes: `SIGNOFF FAIL`. Apart from rows of `signoff/pending` that the
run showed to be stale (removed since), every miss is small and listed in
`signoff/pending` with its figure: setup -11.9 ps in func at SS, hold and
removal misses of up to 18.5 ps, 20 pins over the slew limit, 21 ports
without a buffer, static IR 2.48% against 2.4%, one crossing qualifier, a
register mismatch in the cap ring in the random RTL comparison, and the
shift-mode constraint audit, which was ended by hand after 20 minutes. No
ECO has been run yet.

## Targets and results

Figures from the sign-off run are from `signoff run` on run_dd7008b (report
figures in `runs/signoff.csv`); the project's own reports ran on the same
database with `make reports` and the netlist simulations with the targets of
`mk/sims.mk`.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| throughput | 2 codewords per cycle | 2.0 | signoff bench, run_dd7008b (e190635) |
| latency, every bit | at most 404 cycles | 398 in every run | signoff bench and gate-level bench, run_dd7008b |
| bench against the model | every run passes | 11 of 11 on RTL and on the final netlist | signoff bench and gatesim, run_dd7008b |
| mutants | 26 of 30, 14 of 20 control | 27 of 30 (90%), 17 of 20 (85%) | signoff mutants, run_dd7008b |
| coverage | 90% lines and branches | 99.8% lines, 99.0% branches | signoff coverage, run_dd7008b |
| cells | about 48,000 planned | 70,791 synthesized, 80,358 placed and routed (taps, fill and macros aside) | run_dd7008b |
| main clock, setup | 941 ps at SS with OCV | -11.9 ps in func at SS (68 endpoints, TNS -350 ps); +159 ps at TT, +236 ps at FF; bist +10.8 ps at SS | signoff slack, run_dd7008b |
| hold, every mode | at least 0 at SS, TT and FF | func -17.3 / -3.9 / -1.6 ps; bist the same; shift +6.3 / +1.2 / -1.6 ps; capture -18.5 / -16.2 / -10.7 ps (SS / TT / FF, removal included) | signoff slack, run_dd7008b |
| shift and capture setup | 4 ns | +2.106 ns (shift), +1.455 ns (capture) at SS | signoff slack, run_dd7008b |
| static IR, func | 2.4% at the workload power | 2.48% on VDD and VSS (17.4 mV) | signoff ir, run_dd7008b |
| static IR, shift | 3% per rail | 0.81% VDD, 1.00% VSS (every scan flop at 0.5 transitions per shift cycle, macros idle) | make report-ir-shift, run_dd7008b |
| power at the workload | about 53 mW planned | 61.1 mW at TT (macros 20.0 mW) | signoff power, run_dd7008b |
| routing | no violation | 0 router violations, 512,144 um of wire | signoff routing, run_dd7008b |
| DRC | no class beyond a stock block's | 0 judged violations (56 of 280 windows sampled; 28,326 markers in 17 stock rules) | signoff drc, run_dd7008b |
| utilization | 52% at floorplan | 51.8% at floorplan, 59.1% routed (cells, taps and macros over the core) | signoff placement, run_dd7008b |
| die | about 1.5:1, tall | 131.3 x 194.4 um (core 127.0 x 190.1 um) | run_dd7008b |
| shift-group share | at most 35% per 48 um tile | 30.0% at most (tile 2,1) | make report-shift-groups, run_dd7008b |
| SLVT share | at most 28% of cells | 7.95% | make report-slvt, run_dd7008b |
| hold buffers | under 8% of cell area | 4.01% (5,910 buffers, 430.8 um2) | make report-hold-buffers, run_dd7008b |
| clock tree | one tree per clock, skew reported | clk insertion 329 ps mean, skew 48.2 ps at SS (func) | make report-clock-skew, run_dd7008b |
| scan flush | every chain shifts | 16 chains, 9,349 flops, pass; fails on a bypassed flop as it should | make scan-flush, run_dd7008b |
| four-state reset | no control output unknown | pass; fails with a synchronizer's reset removed | make four-state-reset, run_dd7008b |
| BIST on the final netlist | passes, finds a bad macro | pass; a stuck bit in macro 7 is found and named | make bist-netlist, run_dd7008b |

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
every unit (frozen); the bench with twelve runs, passing against the model on
RTL and on the final netlist, with coverage and mutants; constraints for the
four modes; floorplan, power grid, scan swap, placement, clock trees with the
leaf clock muxes, 16 scan chains in four shift groups, hold repair in every
mode, routing with no router violation, GDS; the project's reports and
netlist simulations, all passing.

Open (each in `signoff/pending`): the small setup, hold, removal and slew
misses after detailed routing, buffers at the scan ports, static IR (2.48%
against 2.4%), one crossing qualifier, the cap-ring register mismatch in the
random RTL comparison, and the shift-mode constraint audit. The cell count is
1.5 times the plan.
