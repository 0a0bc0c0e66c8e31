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

![Layout of run_f9bf364](doc/layout.png)

The picture shows the revision 1.2 run `run_f9bf364`: placed cells coloured
by unit, the twelve macros, the M8 and M9 straps (cross-hatched) and the
signal pins on the west, east and south edges (`make layout-picture
RECORD_RUN=run_f9bf364`).

**Revision 1.2** is laid out anew from its RTL (`make final`) with the
frozen floorplan, pin table and power grid of release 1.0, and carries the
register changes and spare groups of revision 1.1 (`doc/revision_1_1.rst`).
It mends two faults of 1.0 and 1.1. APPLY_CODEWORD could read 0x00000 after
an `rst_n` that fell just after a transfer completed, because the injector
cleared its held codeword while the register port was taking it through the
acknowledge synchronizer; the BIST fail mask crossed the same way. Both
words now keep their value through `rst_n`. And `bist_en`, which starts and
ends BIST with `clk` running, was held constant by case analysis in every
mode, so no path from it was timed; it is now timed from its pin as a `clk`
input in func and bist, against the test pins' outside share (0.4 of the
period) and a 0 ps minimum, and its logic was restructured so that it acts
only at the last level before each register. `test_mode` is specified to
change only with every clock held low. Its ID reads 0x1FEC0102. `make final THREADS=14` built it at commit
f9bf364 (run `run_f9bf364`), and `signoff run --record` on its database gave
**`SIGNOFF PASS`** in all four modes at SS, TT and FF (28 passed: slack,
crossings, equivalence, RTL, routing, DRC, LVS, IR and goals among them;
antenna, frozen, rebuilt, levels, faults and record not applicable), with
func setup +5.5 ps at SS and hold +6.2 ps at FF; every own check of `make
signoff` passed on the same database. `make views RUN=run_f9bf364` built
its hand-off views (28 files in the manifest; the timing models at SS, TT
and FF pass their model check on all 1,360 ports). `signoff run --release`
on the same database was still running when this was written, so revision
1.2 is signed off but not yet released, and release 1.1 stays the current
release until that run passes (Status).

**Release 1.1**, the current release, is revision 1.1 of commit 7557323,
run `run_r11_7557323`, made from release 1.0 (commit 073dc07, run
`run_073dc07`, which stays its base) as an all-layer ECO on the routed 1.0
database (`doc/revision_1_1.rst`). It changes the register map in two points
(ID 0x1FEC0101, and the four counter registers read zero from the clk-domain
reset until the first SNAPSHOT) and adds 993 spare cells in 75 groups for
later metal-only fixes. Its targets (`make r11`, `make r11-signoff`,
`make r11-handoff`) build and judge it at commit 50583a4, the last commit
whose main sources are those of 1.0; later commits carry its changes in the
main sources. `make r11 THREADS=14` built it on the 1.0 database
that `make final THREADS=12` rebuilt (whose 1.0 sign-off, `run_1v0_rebuild`,
gave `SIGNOFF PASS` with every recorded figure equal to `run_073dc07`). With
its own configuration `signoff/albiorix_ifec-r11.toml`, `signoff run --record`
gave **`SIGNOFF PASS`** (29 passed, frozen and goals among them: no 1.0 cell
moved or resized, 1,294 cells added, 252 removed, func setup +9.1 ps at SS
against 1.0's +3.3 ps), and every own check of `make r11-signoff` passed;
`signoff run --release` on the same database gave **`SIGNOFF PASS`** (30
passed, record included). Release 1.1 has the two faults that revision 1.2
mends: its sign-off never timed `bist_en`, and its crossing list called
`bist_en` static.
`runs/r11_eco.rst` is the ECO's record, `runs/r11_before_after.rst` its
before and after figures, `runs/r11_bench.rst` its bench, and
`doc/integration.rst` at commit 50583a4 says view by view what the top level
swaps for it.

**Release 1.0**, the base of 1.1, is the design of commit 073dc07, run
`run_073dc07`. `make
signoff THREADS=12 SIGNOFF_CORES=12` rebuilt it from synthesis in a clean
clone with an empty `build/`, and its `signoff` run gave **`SIGNOFF PASS`**
in all four modes (func, shift, capture, bist) at SS, TT and FF: 28 checks
passed, the outline goal and the record among them, with an empty
`signoff/pending`; every own check passed and `make views` built the
hand-off views. `signoff run --release` on the same database then gave
**`SIGNOFF PASS`** with the release bars (28 passed; lock, frozen, antenna,
rebuilt, levels and faults not applicable), and again with the checkout at
commit 1716799 on the same database. The run repeats every figure of
`run_a0c6e75` exactly (`runs/run_073dc07.rst`). Commits after 073dc07
change the documents, the records and the views manifest script, and no
flow, constraint, RTL or sign-off input. What is signed off is the block's
function against the model, its timing, electrical rules, crossings,
equivalence, static IR, routing, DRC in the windows and rules the deck
judges, and LVS as the tool traces it. The weaknesses listed under Status
are not judged by `signoff`: typical-only macro views (so macro-path timing,
power and IR are estimates), DRC on 56 of 280 windows with 17 stock rules
not judged, LVS traced without a kit deck, four surviving mutants, 17
equivalence points on random cycles, and a func setup margin of +3.3 ps.

## Targets and results, revision 1.2

Every figure is from `run_f9bf364`: `signoff run signoff/albiorix_ifec.toml
--record -j 14` at commit f9bf364 on `build/albiorix_ifec/final.odb`, and the
own checks of `make signoff` on the same database (`THREADS=2`, beside the
sign-off run). Macro-path timing, power and IR rest on the macros'
typical-only views and are estimates. The 1.1 figure beside each is from
`run_r11_7557323`.

| Target | Specification | 1.2 (run_f9bf364) | 1.1 (run_r11_7557323) | Source |
| --- | --- | --- | --- | --- |
| bench against the model | every run passes | 12 of 12 on RTL and on the synthesized and final netlists, with the cases `rst_n_after_transfer_completes` and `rst_n_after_bist_done` | 12 of 12 | signoff bench, gatesim |
| latency, throughput | at most 404 cycles, 2 codewords per cycle | 398, 2.0 | 398, 2.0 | signoff bench |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | pass, pass (survivors 7, 14, 99 and 100) | 99.8%, 99.4%; 28 of 30, 18 of 20 | signoff coverage, mutants |
| restructure of `bist_en` | same function | proven, 1,870 of 1,870 cells | - | make bist-late-equiv |
| func setup, SS / TT / FF (ps) | at least 0 | +5.5 / +68.5 / +86.9; bist the same | +9.1 / +187.1 / +276.0 | signoff slack |
| worst paths | - | SS: `u_injector.g_row[2].u_row.codeword[2]` to the cap ring masks; TT and FF: `bist_en` to `bist_fail` and `bist_done`, pin to pin | `u_injector.fill[3]` to a row generator | sign-off timing reports |
| shift and capture setup at SS | 4 ns | +2.079 ns, +1.469 ns | +2.090, +1.457 ns | signoff slack |
| hold, SS / TT / FF (ps) | at least 0 | func and bist +18.4 / +12.6 / +6.2; shift +23.5 / +12.6 / +7.8; capture +15.3 / +8.1 / +6.2 | func +20.5 / +12.8 / +7.0; capture +11.9 / +4.1 / +4.8 | signoff slack |
| static IR, func | 2.4% | 1.59% VDD, 1.55% VSS | 1.37%, 1.62% | signoff ir |
| static IR, shift | 3% per rail | 0.68% VDD, 0.63% VSS | 0.57%, 0.61% | make report-ir-shift |
| power at the workload | about 53 mW planned | 63.06 mW at TT | 61.75 mW | signoff power |
| cells, area | - | 72,962 synthesized, 11,362.7 um2 of cells | 10,910.8 um2 | signoff size, placement |
| routing | no violation | 0 violations, 549,676 um | 0, 521,122 um | signoff routing |
| DRC, LVS | no class beyond a stock block's | pass, pass | pass, pass | signoff drc, lvs |
| utilization | 50 to 54% band at floorplan | 61.51% routed | 59.64% | make report-utilization |
| SLVT share | at most 28% | 8.16% | 8.84% | make report-slvt |
| hold buffers | under 8% of cell area | 5.27% (599.4 um2) | 3.99% | make report-hold-buffers |
| shift-group share | at most 35% per 48 um tile | 29.3% (tile 2,1), 0 of 296 port and reset registers off their group | 31.2% | make report-shift-groups |
| clock tree | skew reported | clk insertion 334.8 ps mean, skew 56.8 ps at SS | 305.6 ps, 65.9 ps | make report-clock-skew |
| spare cells | about 1% of cell area | 993 cells in 75 groups, 97.3 um2 (0.87%) | 993, 0.90% | spare stage log |
| scan | every chain shifts; spares outside the chains | 16 chains, 9,350 flops, pass; 18 spare flops outside every chain, and the check fails on a copy with one stitched in | pass | make scan-flush, check-scan-final |
| four-state reset, BIST on the netlist | pass | pass, pass (a stuck bit in macro 7 is found) | pass, pass | make four-state-reset, bist-netlist |
| hand-off views | built and checked | 28 files; timing models at SS, TT and FF within budget and within 3 ps on 1,360 ports; SDC clock latency func `clk` 288.9 ps, `reg_clk` 322.3 ps | pass | make views |

## Targets and results, release 1.1

Every 1.1 figure is from `run_r11_7557323`: `signoff run
signoff/albiorix_ifec-r11.toml --record -j 7` at commit 7557323 on
`build/r11/final.odb`, the own checks of `make r11-signoff` on the same
database, and `make r11-views` (targets of commit 50583a4). The 1.0 figure beside each is from
`run_1v0_rebuild` (the same figures as `run_073dc07`). Macro-path timing,
power and IR rest on the macros' typical-only views and are estimates.

| Target | Specification or ECO goal | 1.1 (run_r11_7557323) | 1.0 (run_1v0_rebuild) | Source |
| --- | --- | --- | --- | --- |
| bench against the model | every run passes | 12 of 12 runs on RTL and on the final netlist, with the nine named 1.1 cases | 12 of 12 (1.0 bench) | signoff bench, gatesim |
| 1.0 bench on the 1.1 netlist | fails only in the changed behaviour | 284 mismatches, every one an ID read (0x1FEC0101 for 0x1FEC0100) | - | make r11-bench-1v0, runs/r11_bench.rst |
| latency, throughput | at most 404 cycles, 2 codewords per cycle | 398, 2.0 | 398, 2.0 | signoff bench |
| coverage | 90% lines and branches | 99.8% lines, 99.4% branches | 99.8%, 99.4% | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | 28 of 30 (93.3%), 18 of 20 (90%) | the same | signoff mutants |
| start cells moved | 0 (goal) | 0 moved, 0 resized | - | signoff frozen, goals |
| cells added | at most 1,465 (goal) | 1,294: 993 spare cells, and 301 of the copied cones, the new flag, repair and the split buffer (fill aside) | - | signoff frozen, goals |
| cells removed | at most 342 (goal) | 252 | - | signoff frozen, goals |
| nets rerouted | - | 42,354 by the frozen count (every signal wire was routed again) | - | signoff frozen |
| spare cells | about 1% of cell area, every 48 um tile | 993 cells in 75 groups, 97.3 um2 (0.90%), at least one group per tile | - | functional stage, make r11-check-scan |
| func setup at SS | at least 1.0's +3.3 ps (goal) | +9.1 ps | +3.3 ps | signoff slack, goals |
| setup, SS / TT / FF (ps) | at least 0 | func +9.1 / +187.1 / +276.0; bist +18.4 / +284.1 / +355.9 | func +3.3 / +181.6 / +270.6; bist +17.5 / +283.9 / +354.4 | signoff slack |
| shift and capture setup at SS | 4 ns | +2.090 ns shift, +1.457 ns capture | +2.089, +1.462 ns | signoff slack |
| hold, SS / TT / FF (ps) | at least 0 | func and bist +20.5 / +12.8 / +7.0; shift +23.9 / +12.8 / +8.0; capture +11.9 / +4.1 / +4.8 | func and bist +23.1 / +13.0 / +7.4; shift +24.0 / +13.0 / +7.9; capture +16.6 / +7.4 / +7.3 | signoff slack |
| static IR, func | 2.4% | 1.37% VDD, 1.62% VSS | 1.37% VDD, 1.62% VSS | signoff ir |
| static IR, shift | 3% per rail | 0.57% VDD, 0.61% VSS | 0.57%, 0.61% | make report-ir-shift |
| power at the workload | about 53 mW planned | 61.75 mW at TT | 61.74 mW | signoff power |
| cells, area | - | 82,117 placed, 10,910.8 um2 of cells | 81,075, 10,808.4 um2 | signoff placement |
| routing | no violation | 0 violations, 521,122 um | 0, 518,836 um | signoff routing |
| DRC | no class beyond a stock block's | 0 judged violations | 0 | signoff drc |
| utilization | 50 to 54% band at floorplan | 59.64% routed | 59.22% | make report-utilization |
| SLVT share | at most 28% | 8.84% | 8.95% | make report-slvt |
| hold buffers | under 8% of cell area | 3.99% (5,967 buffers, 435.0 um2) | 4.02% (5,964, 434.8 um2) | make report-hold-buffers |
| clock tree | skew reported | clk insertion 305.6 ps mean, skew 65.9 ps at SS | 305.6 ps, 65.8 ps | make report-clock-skew |
| scan | every chain shifts; spares outside the chains | 16 chains, 9,350 flops, pass; 18 spare flops outside every chain | 9,349 flops, pass | make scan-flush, make r11-check-scan |
| four-state reset, BIST on the netlist | pass | pass, pass | pass, pass | make four-state-reset, bist-netlist |
| timing models | within the port budgets | SS, TT, FF within budget and within 3 ps on 1,360 ports | the same | make r11-views |
| abstract and pin table | as 1.0 | identical byte for byte (`make r11-views-compare`) | - | doc/integration.rst |

## Targets and results, release 1.0


Figures from the sign-off run are from `signoff run --release` on
run_073dc07 (built and signed off at commit 073dc07); they equal those of
`signoff run --record` on run_a0c6e75 (flow commit a0c6e75, record at
a9ce5a1, report figures in `runs/signoff.csv`). The project's own reports
ran on the same database with the targets of `mk/reports.mk`, and the
netlist simulations with those of `mk/sims.mk`. Every figure in the table is
from run_073dc07 at commit 073dc07 unless the row names another run.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| throughput | 2 codewords per cycle | 2.0 | signoff bench |
| latency, every bit | at most 404 cycles | 398 in every run | signoff bench and gatesim |
| bench against the model | every run passes | 12 of 12 on RTL and on the final netlist | signoff bench and gatesim |
| mutants | 26 of 30, 14 of 20 control | 28 of 30 (93.3%), 18 of 20 (90%) | signoff mutants |
| coverage | 90% lines and branches | 99.8% lines, 99.4% branches | signoff coverage |
| cells | 71,191 synthesized (specification, Size) | 71,191 synthesized, 81,075 placed and routed (taps, fill and macros aside) | signoff size and placement |
| main clock, setup | 941 ps at SS with OCV | func +3.3 ps at SS, +181.6 ps at TT, +270.6 ps at FF; bist +17.5 ps at SS | signoff slack |
| hold, every mode | at least 0 at SS, TT and FF | func and bist +23.1 / +13.0 / +7.4 ps; capture +16.6 / +7.4 / +7.3 ps; shift +24.0 / +13.0 / +7.9 ps (SS / TT / FF, removal included) | signoff slack |
| shift and capture setup | 4 ns | +2.089 ns (shift), +1.462 ns (capture) at SS | signoff slack |
| static IR, func | 2.4% at the workload power | 1.37% on VDD (9.6 mV), 1.62% on VSS (11.3 mV) | signoff ir |
| static IR, any bump alignment | 2.4% at the workload power | 1.56% VDD, 1.77% VSS at the worst of 144 alignments (4 um steps) | make ir-sweep on run_073dc07, runs/bump_alignment.rst |
| static IR, shift | 3% per rail | 0.57% VDD, 0.61% VSS (every scan flop at 0.5 transitions per shift cycle, macros idle) | make report-ir-shift |
| power at the workload | about 53 mW planned | 61.7 mW at TT (macros 20.0 mW) | signoff power |
| routing | no violation | 0 router violations, 518,836 um of wire | signoff routing |
| DRC | no class beyond a stock block's | 0 judged violations (36,798 markers in 17 stock rules not judged) | signoff drc |
| die | at most 25,650 um2 (goal), about 1.5:1 tall | 131.76 x 194.4 um, 25,614 um2 (core 127.44 x 190.08 um), frozen | signoff goals, floorplan check |
| utilization | 52% at floorplan, 50 to 54% band | 52.14% at floorplan, 59.22% routed (cells, taps and macros over the core) | floorplan check, make report-utilization |
| shift-group share | at most 35% per 48 um tile | 31.2% at most (tile 2,3), 0 of 296 port and reset registers off their fixed group | make report-shift-groups |
| SLVT share | at most 28% of cells | 8.95% | make report-slvt |
| hold buffers | under 8% of cell area | 4.02% (5,964 buffers, 434.8 um2) | make report-hold-buffers |
| clock tree | one tree per clock, skew reported | clk insertion 305.6 ps mean, skew 65.8 ps at SS (func); signoff clock skew 71.5 ps | make report-clock-skew, signoff clocks |
| scan flush | every chain shifts | 16 chains, 9,349 flops, pass; fails on a bypassed flop as it should | make scan-flush |
| four-state reset | no control output unknown | pass; fails with a synchronizer's reset removed | make four-state-reset |
| BIST on the final netlist | passes, finds a bad macro | pass; a stuck bit in macro 7 is found and named | make bist-netlist |
| timing models | within the port budgets | SS, TT and FF models within budget and within 3 ps of the block's own timing on all 1,360 ports | make views-model-check |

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
| 3b6b74f | revision 1.1's register changes (ID 0x1FEC0101, counter clear) taken into the main sources from `eco/register_file.patch` | revision 1.1, released as an ECO; the new layout starts from its RTL |
| 670bbed | the injector's held codeword has no reset; the BIST fail mask clears at a run start and while `bist_en` is low, not on `rst_n`; the register file takes the fail bit as the OR of the mask | APPLY_CODEWORD read 0x00000 after an `rst_n` 4.6 to 21.2 ns after a completion; the bench cases `rst_n_after_transfer_completes` and `rst_n_after_bist_done` fail on the RTL before it (`runs/run_f9bf364.rst`) |
| 888d5d3 | ID 0x1FEC0102 | revision 1.2, whose APPLY_CODEWORD and BIST_STATUS differ from 1.1 after an `rst_n` |
| f9bf364 | `bist_en` acts only at the last level before each register of the injector; the register file takes BIST done and the mask from the controller's registers, with the 5f5b238 gate removed | `bist_en` timed from its pin: -78.9 ps after the clock tree of the first layout (commit 888d5d3), every failing path from `bist_en`; proven equal to the RTL before it (`make bist-late-equiv`) |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file; top `albiorix_ifec` |
| `models/` | behavioural model of `fakeregfile_128x64` with its LEF pins, and a stuck-bit hook (`+stuck_macro=N`) for the BIST runs |
| `model/` | reference model in Python, its tests, and the generator of the bench vectors |
| `tb/` | self-checking testbench and its generated vectors (`tb/vectors`, made by `model/gen_vectors.py`) |
| `constraints/` | SDC for the modes func, shift, capture and bist, and the port shift-group rule (`shift_groups.tcl`) |
| `flow/` | synthesis settings and the floorplan, power grid, scan swap, placement, clock tree and scan, hold, routing, timing ECO and final stages |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `scripts/` | build-time macro power view, the layout picture, the pin table generator, the layout reports (`scripts/reports/`), the hand-off views (`scripts/views/`) and the IR maps and bump sweep (`scripts/ir/`) |
| `sim/` | netlist simulations: scan flush, four-state reset, BIST |
| `mk/` | make targets of the reports, simulations, records, IR maps and hand-off views |
| `doc/` | specification, interface, integration notes with the generated pin table, the generated port shift-group table, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The project needs the machine's EDA tools on `PATH`: OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, Python 3, ORFS in
`$FLOW_HOME` with its ASAP7 platform, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command (what `.ci/run` calls): model tests, bench, coverage and mutants under `signoff`, the flow through placement (placed for wire length, to stay near 15 minutes) with the floorplan check, and `signoff --early` on the placed database; the flow and the early run go beside the bench runs (`make -j2`). `.ci/run` at commit a511670 in a clean clone, with an empty home folder and at the lowest CPU priority beside a flow run, took 25 minutes with the revision 1.1 bench run as a part of its own; at later commits that bench is the main bench |
| `make bench` | `signoff --only lock,design,bench` |
| `make vectors` | regenerates `tb/vectors` from the model |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and repair |
| `make pin-table` | rewrites `flow/pins.csv`, the frozen pin table, from its edge rules |
| `make check-floorplan-moved-pin check-floorplan-unscanned-flop` | the floorplan check on a copy of the placement with one pin moved or one flop left without scan, which it must fail |
| `make final` | clock trees, muxes and chains, setup repair, hold in each mode, routing, fill, the timing ECO on the routed database (one session a mode on extracted parasitics, then routing again), DEF, netlist, LEF and GDS |
| `make reports` | the project's layout reports on `build/albiorix_ifec/final.odb` |
| `make scan-flush four-state-reset bist-netlist` | the netlist simulations on `build/albiorix_ifec/final.v` |
| `make shift-group-table` | rewrites `doc/shift_groups.csv`, the port shift-group table, from `constraints/shift_groups.tcl` |
| `make check-scan` | on the first clock-tree database: 16 chains, four groups, chain *c* in group *c* / 4, every port register in its rule's group (part of `make ci`) |
| `make signoff` | everything above, the whole `signoff` run (`SIGNOFF_FLAGS=--record` or `--release` passed on), the reports, netlist simulations and scan checks, then `make views`; a miss fails unless `signoff/pending` lists it. `make signoff THREADS=14 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record` is the command of revision 1.2 (the layout stages at 14 threads) |
| `make bist-late-equiv bist-late-equiv-broken` | the injector and its children proved equal to the RTL of commit 16861f9, from before `bist_en` moved to the last level (Yosys `equiv_make`, `equiv_simple`, `equiv_induct`), and the same proof on a copy with one wrong BIST-time next state, which it must fail |
| `make check-scan-final check-scan-final-broken` | on the final database: every scan flop but the spares in exactly one chain and every spare flop outside the chains, and the same check on a copy with one spare flop stitched into a chain, which it must fail |
| `make views RUN=<run>` | the hand-off views in `build/albiorix_ifec/handoff/` with their manifest: GDS, LEF abstract, netlists, SPEF, func timing models at SS, TT and FF with their check, the SDC of each mode, workload power by group, pin table, shift groups and IR maps (`doc/integration.rst`) |
| `make gds` | the final stage's GDS |
| `make ir-maps IR_RUN=<run>` | VDD and VSS drop maps in func (from the sign-off `ir` output) and shift (`make report-ir-shift`), with the worst drop per 48 um tile |
| `make ir-sweep` | static drop of both rails over 144 alignments of the chip's bump grid (`runs/bump_alignment.rst`) |
| `make report-hold-sites` | where the hold buffers of a run sit: the session that added them, what they feed, units, leaf mux and slack before repair |
| `make report-cells-by-unit` | cells and area by unit and cell kind, on the synthesized netlist and the final database |
| `make worst-paths SIGNOFF_TIMING=<dir> RECORD_RUN=<run>` | the worst-path record from the sign-off timing reports |
| `make layout-picture` | `doc/layout.png` from the final database |

`build/` holds every result and is never committed. A stage is redone when
the content of its inputs changes.

## Status

Closed for every release: specification, interface, integration notes and
design review; reference model; the bench with twelve runs, with coverage
and mutants; constraints for the four modes; the frozen floorplan and pin
table, power grid, scan swap, placement, clock trees with the leaf clock
muxes, 16 scan chains in four shift groups, hold repair in every mode,
routing, the timing ECO on the routed database and GDS, signed off in
`run_073dc07` (1.0) and `run_r11_7557323` (1.1); the hand-off views; the
project's reports and netlist simulations.

Revision 1.2, closed: the RTL changes listed under RTL freeze; the two bench
cases, each failing on the RTL before the mend and passing after it; the
restructure of `bist_en`, proven equal to the RTL before it (`make
bist-late-equiv`, and `make bist-late-equiv-broken` fails as it should); the
constraints that time `bist_en`; the documents (the outcomes of an `rst_n`
just after a completion or after `bist_done`, `test_mode` changing only
with every clock held low, and the points that the interface had left
open); the layout run `run_f9bf364` with `signoff run --record` giving
`SIGNOFF PASS`, every own check of `make signoff` on its database, and its
hand-off views.
Nothing is in `signoff/pending`.

Revision 1.2, open:

- `signoff run --release` on `run_f9bf364` was started at 22:03 UTC and
  had not finished when this was written, so 1.2 is signed off but not
  released. `make signoff` has not run in one piece from a clean clone: the
  own checks ran beside the sign-off run and the views after it, each with
  its `make` target on the same database.
- Func setup at SS has +5.5 ps of margin, on the cap ring's mask registers
  as in 1.0. The `bist_en` to `bist_done` and `bist_fail` paths run from pin
  to pin through one AND gate and two port buffers, with 0.4 of the period
  outside at each end, so 158 ps are left inside at SS; they are the worst
  paths at TT (+68.5 ps) and FF (+86.9 ps), and within the +5.5 ps worst at
  SS.
- Hold buffers rose from 3.99% to 5.27% of cell area, since `bist_en` now
  has a 0 ps minimum input delay to about 1,500 registers.
- The ID register was not asked for by any change of this revision. It reads
  0x1FEC0102 so that software can tell 1.2 from 1.1, whose APPLY_CODEWORD
  and BIST_STATUS differ after an `rst_n`.
- Run `test=bist` still ends with 200 cycles of `test_mode` in full-rate
  traffic, which the interface no longer allows. It checks the model's
  word rule beyond the interface and is the only test of the macro write
  hold-off with `clk` running (design review, T1).
- The first case of the bench times `rst_n` from the model's completion
  edge, which is one `clk` edge ahead of the RTL's acknowledge, so measured
  from the acknowledge its steps cover -0.84 to +39.16 ns.

Release 1.1: nothing is in `signoff/pending`. `signoff run --record` and
`signoff run --release` with its own configuration gave `SIGNOFF PASS` on
`run_r11_7557323`, every own check of `make r11-signoff` passed, and its
views kept the 1.0 abstract and pin list byte for byte. A `make signoff` of
1.1 from a clean clone was started twice and not finished, because the whole
command takes longer than a working session here (`runs/r11_eco.rst`, Clean
make signoff). Release 1.1 carries the two faults that revision 1.2 mends.
Its open items, each written down:

- The handed-off SDC moved: the ECO routed every signal net again, and the
  block's clock latency in the four mode files reads up to 2.0 ps more than
  in 1.0 (func `clk` 261.7 against 259.7 ps).
- Routing the touched nets alone, with the others on their 1.0 wires, stood
  at 2,365,854 violations at 90% of the router's first iteration, so the
  route stage clears every signal wire; 42,354 nets count as rerouted. A
  later metal-only change will redraw every signal layer the same way.
- Hold in capture at TT fell from +7.4 to +4.1 ps on a 1.0 path
  (`u_delay_lines.u_row3.injector_word[26]` to the BIST done synchronizer's
  scan input), since the wires around it were routed again; no ECO stage
  times the routed database before sign-off.
- `files.synth` of the 1.1 configuration is the 1.0 netlist with the ECO's
  edits, not the patched RTL's own synthesis, against which `equiv` left 20
  points undecided on a trial database (design review, E1).

Known weaknesses, each written down and none judged by `signoff`:

- The macros' timing views are typical only and their power is the
  specification's 1.5 mW each, so figures on macro paths, power and IR are
  estimates. The timing models of the block inherit this.
- Setup in func at SS has +3.3 ps of margin in 1.0, on the cap ring's mask
  registers (`runs/worst_paths_run_a0c6e75.rst`), and +9.1 ps in 1.1, on
  `u_injector.fill[3]` to `u_injector.g_row[3].u_row.generator[126]`; hold
  at FF sits near the ECO's 8 ps repair margin (+7.0 ps in 1.1).
- The DRC deck ran on 56 of the die's 280 windows, and 36,798 markers in 17
  rules that stock blocks break too are not judged. 14,351 of them are
  V7.M8.AUX.2, which rose by 6,296 with the added M8 straps' via arrays.
- LVS is the tool's own trace of the netlist against the layout, without a
  kit deck, and the macros are black boxes taken as their LEF pins.
- The `rtl` comparison rests 17 of its 30,191 points on random runs: the
  syndrome bits 0 to 2 and parity of both decoders' first stage, and check
  bits 0 to 2 and the overall parity of both codewords in `out_data`.
  Synthesis brackets these XOR trees differently from the RTL and shares
  pairs between bits, so the proof finds no common inner points and runs out
  of conflicts (`runs/test_gaps.rst`). The area script of synthesis makes the
  decoder cones provable but adds 4.5% of cells and was not taken.
- Two thirds of the hold buffers sit on the data inputs, whose minimum input
  delay of 0 meets 5% clock derate with no common path
  (`runs/hold_buffers.rst`). No tree change removes them.
- The bump-alignment sweep on the release database used 4 um steps; the
  1 um steps in y that found at most 0.03 points more on the trial database
  were not repeated on it.
- Four of the drawn mutants survive. For each, the reason below comes from
  reading the mutated RTL, with the runs repeated on the mutant; none was
  proved formally. The bench catches mutants 13 (a `test_mode` stretch in
  traffic, run `test=bist`) and 102 (the copy edge of SNAPSHOT, run
  `test=lane`), which survived run_194d9e9.

| Mutant | Change | Why no test kills it |
| --- | --- | --- |
| 7 | cap ring refill index, bit 0 of the held landing index stuck at 1 | it also refills ring slot 3 at a landing whose target codeword N is 0 mod 32; that slot belongs to codeword N + 3, which no row uses then, and row 0 refills it on entering codeword N + 1, before any row reaches N + 3 |
| 14 | decoder 0 candidate compare, one key bit inverted (candidates 6 and 7) | the two candidates differ in one flip, so both are valid only with the same flips; pattern 7 can then carry a higher key than pattern 6, but pattern 4 gives the same flips with the lower key and wins the next compare either way; an invalid key loses whatever the inverted bit is |
| 100 | phase lock, bit 3 of the row 1 against row 2 codeword count stuck at 0 | the rows are at most 128 beats apart, so the count stays between -1 and 5 and bit 3 is never set; only replays after test mode with `clk` running could set the rows further apart, and the interface does not allow that |
| 99 | macro read enable always on during BIST (row 0, column 0) | outside BIST it is on either way, and during BIST only the checker reads the data, in the cycle after each read it requests |
