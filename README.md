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

![Layout of run_073dc07](doc/layout.png)

The picture shows the release run `run_073dc07` after the ECO: placed cells
coloured by unit, the twelve macros, the M8 and M9 straps (cross-hatched)
and the signal pins on the west, east and south edges (`make
layout-picture`).

**Revision 1.1** changes the register map in two points (ID 0x1FEC0101, and
the four counter registers read zero from the clk-domain reset until the
first SNAPSHOT) and adds spare cells for later metal-only fixes. It is made
as an all-layer ECO on the routed 1.0 database (`doc/revision_1_1.rst`), with
its own sign-off configuration `signoff/albiorix_ifec-r11.toml`. It is not
released yet: the ECO's functional stage has run on the rebuilt 1.0 database
(cones of the 32 read-data bits and the new flag copied, 252 cells swept, 993
spare cells in 75 groups, the slow read path split, no 1.0 cell moved), but
its routing, final stage and sign-off have not run, so no 1.1 figure below is
signed off. `runs/r11_eco.rst` records where it stands, and
`runs/r11_bench.rst` the 1.1 bench (12 of 12 runs and 9 named cases pass on
the patched RTL).

**Release 1.0**, the current release, is the design of commit 073dc07, run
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

## Targets and results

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
| `make ci` | the test command (what `.ci/run` calls): model tests, bench, coverage and mutants under `signoff`, the flow through placement (placed for wire length, to stay near 15 minutes) with the floorplan check, and `signoff --early` on the placed database |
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
| `make signoff` | everything above, the whole `signoff` run (`SIGNOFF_FLAGS=--record` or `--release` passed on), the reports and simulations, then `make views`; a miss fails unless `signoff/pending` lists it |
| `make views RUN=<run>` | the hand-off views in `build/albiorix_ifec/handoff/` with their manifest: GDS, LEF abstract, netlists, SPEF, func timing models at SS, TT and FF with their check, the SDC of each mode, workload power by group, pin table, shift groups and IR maps (`doc/integration.rst`) |
| `make gds` | the final stage's GDS |
| `make ir-maps IR_RUN=<run>` | VDD and VSS drop maps in func (from the sign-off `ir` output) and shift (`make report-ir-shift`), with the worst drop per 48 um tile |
| `make ir-sweep` | static drop of both rails over 144 alignments of the chip's bump grid (`runs/bump_alignment.rst`) |
| `make report-hold-sites` | where the hold buffers of a run sit: the session that added them, what they feed, units, leaf mux and slack before repair |
| `make report-cells-by-unit` | cells and area by unit and cell kind, on the synthesized netlist and the final database |
| `make worst-paths SIGNOFF_TIMING=<dir> RECORD_RUN=<run>` | the worst-path record from the sign-off timing reports |
| `make layout-picture` | `doc/layout.png` from the final database |
| `make r11-src r11-synth` | revision 1.1: the RTL, model and bench with `eco/*.patch` applied in `build/r11/src`, and the patched RTL's own synthesis |
| `make r11-bench r11-mutants` | `signoff --only lock,design,bench` (and coverage and mutants) of revision 1.1 on the patched copy; `r11-bench` is part of `make ci` |
| `make r11` | the revision 1.1 ECO on `build/albiorix_ifec/final.odb`: edit list and patched netlist, functional session (cones, sweep, locked legalization, scan join, repair, split read path, spares), hold in shift and capture, route of every signal net from its global route, final database and GDS in `build/r11` |
| `make r11-signoff` | `signoff` with the 1.1 configuration, then the own checks on the 1.1 database, among them the frozen table against the run and the scan check with the spares outside the chains; part of `make signoff` |
| `make r11-bench-1v0` | the 1.0 bench on the 1.1 netlist, for the run record (it must fail only in the changed registers) |

`build/` holds every result and is never committed. A stage is redone when
the content of its inputs changes.

## Status

Closed: specification, interface, integration notes and design review;
reference model; RTL of every unit (frozen, with the three changes listed
above); the bench with twelve runs, passing against the model on RTL and on
the final netlist, with coverage and mutants; constraints for the four
modes, whose audits pass; the frozen floorplan and pin table, power grid,
scan swap, placement, clock trees with the leaf clock muxes, 16 scan chains
in four shift groups with every port register in its fixed group, hold
repair in every mode, routing, the timing ECO on the routed database and
GDS, with setup, hold, removal, slew and static IR met in `run_073dc07`; the
hand-off views of `make views`; the crossing list, every entry of which the
check finds in the netlist; the project's reports and netlist simulations.

Open: nothing in `signoff/pending` for release 1.0. Revision 1.1 is open:
its ECO stops after the functional stage in this checkout's last run; the
hold sessions, the incremental route, the final stage, `make r11-signoff`,
`signoff run --release` on its configuration, its hand-off views
(`make r11-views`, with the LEF and pin table compared with 1.0 by
`make r11-views-compare`) and the 1.0 bench on its netlist
(`make r11-bench-1v0`) are still to run. The 1.0 database was rebuilt
(`make final THREADS=12`) but its sign-off was not run again on the rebuild.

Known weaknesses, each written down and none judged by `signoff`:

- The macros' timing views are typical only and their power is the
  specification's 1.5 mW each, so figures on macro paths, power and IR are
  estimates. The timing models of the block inherit this.
- Setup in func at SS has +3.3 ps of margin, on the cap ring's mask
  registers (`runs/worst_paths_run_a0c6e75.rst`), and hold at FF sits at the
  ECO's 8 ps repair margin.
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
  proved formally. The bench now catches mutants 13 (a `test_mode` stretch in
  traffic, run `test=bist`) and 102 (the copy edge of SNAPSHOT, run
  `test=lane`), which survived run_194d9e9.

| Mutant | Change | Why no test kills it |
| --- | --- | --- |
| 7 | cap ring refill index, bit 0 of the held landing index stuck at 1 | it also refills ring slot 3 at a landing whose target codeword N is 0 mod 32; that slot belongs to codeword N + 3, which no row uses then, and row 0 refills it on entering codeword N + 1, before any row reaches N + 3 |
| 14 | decoder 0 candidate compare, one key bit inverted (candidates 6 and 7) | the two candidates differ in one flip, so both are valid only with the same flips; pattern 7 can then carry a higher key than pattern 6, but pattern 4 gives the same flips with the lower key and wins the next compare either way; an invalid key loses whatever the inverted bit is |
| 100 | phase lock, bit 3 of the row 1 against row 2 codeword count stuck at 0 | the rows are at most 128 beats apart, so the count stays between -1 and 5 and bit 3 is never set; only the replays after test mode set the rows further apart, where the specification leaves the injector undefined |
| 99 | macro read enable always on during BIST (row 0, column 0) | outside BIST it is on either way, and during BIST only the checker reads the data, in the cycle after each read it requests |
