Revision 1.1 ECO: method trials and first build
=================================================

The 1.0 database was rebuilt from synthesis with ``make final THREADS=12``
at commit 3e560b9, whose flow inputs equal those of release 1.0 (commit
073dc07), into an empty ``build/``. The revision 1.1 stages were tried on
copies of its intermediate databases while it ran, and then run on its final
database.

Cone patch
----------

``eco/cone_patch.py`` compared the 1.0 synthesized netlist with the patched
RTL's own synthesis (``make r11-synth``, 8 minutes 38 seconds at two
threads). A first form took as changed every register whose input cone had
another structure. It named 3,329 register inputs, since flat synthesis maps
the whole design again, and even inside the register file the 84 shadow and
84 applied-settings bits came out changed. Simulation of both netlists on
512 random words then named no register at all, because the read-data
inputs hold an address decode with request and acknowledge, which is true on
about one word in several thousand. The changed registers are therefore named
from the RTL change (the 32 ``reg_rdata`` bits and the new flag), the
simulation on 4,096 words checks that no other register input differs, and
cones are copied down to old nets of the same structure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - changed register inputs
     - 32, and 1 new register
   * - gates copied from the new netlist
     - 259 (synthesis buffers left to repair)
   * - old nets joined
     - 12
   * - old synthesized gates left without a load
     - 274

A first patched netlist left out a gate whose output the copy joins (the
dead-gate count ignored the joined nets). Simulating the patched netlist
against the fresh synthesis found it on ``reg_rdata[1]`` and ``reg_rdata[9]``,
and with the joined nets kept the two agree on all 20,531 register and macro
inputs.

Equivalence
-----------

The functional stage ran on the clock-tree database of the 1.0 rebuild
(``6_3_tree_repaired.odb``, a trial without extraction), and
``signoff run --only equiv`` compared it with the fresh synthesis:

::

    fail registers: 2 of 9354 registers' next states differ from the synthesised netlist: u_register_file.bist_status_fail, u_register_file.u_sync_bist_done.capture
    undecided registers u_decoder0.syndrome_1[0]
    ...
    undecided registers u_output_stage.out_data[255]

Twenty registers stayed undecided: syndrome and parity bits of both
decoders' first stage, one reliability bit and the check bits of
``out_data``. The two BIST differences come from the trial database, which
predates the final stage's renaming of the ``bist_done`` and ``bist_fail``
port nets. Against the 1.0 netlist with the same edits
(``patched_synth.v``) the undecided points were gone, and only the two BIST
lines of the trial remained. The 1.1 configuration compares with that
netlist (design review, E1).

Frozen table
------------

On the same trial, ``signoff run --only frozen`` failed on the changes that
the plan makes, and printed them by name::

    fail placement: 250 changes: _099683_ (removed), _099686_ (removed), ...
    fail clock_tree: 1 changes: u_register_file.counters_cleared$_SDFFE_PP1P_ (added)

With the spares placed, the 18 spare flops were added clock-tree sinks as
well. The written netlist then also had a spare tie cell and a net of one
name, which Yosys refused. With the tie nets renamed and the table made by
``eco/frozen_table.py``, the check passed (``cells_added=1260
cells_removed=250 cells_moved=0``).

Routing
-------

A reroute that keeps the old wires had stood at a million violations in
1.0 (``run_35c3ce6``). The router reroutes every net that has guides, and
every net keeps the guides of its last global route. On a copy of the routed
1.0 database (``7_route.odb``) two buffers were inserted, the six touched nets
lost their wires and were routed globally, and every other net lost its
guides. The router then assigned tracks to those nets alone (20 vertical and
16 horizontal wires) and stood at 0 violations at 10% of its first iteration,
after 8 minutes 14 seconds at three threads. The trial was stopped there to
free the cores. The route stage works this way.

Spare cells
-----------

The spare stage in the functional session placed 993 cells in 75 groups,
97.32 um2 or 0.94% of the 10,363 um2 of cells before it, with at least one
group in every 48 um tile (``reports/spares.txt``).

Read path
---------

The worst func path of 1.0 at SS runs through ``_115384_``, an OR3 whose
input A shares ``net9315`` with 50 other loads behind the BUFx12f
``place9316``. The gate drives one load of 0.5 fF, so its 127.4 ps come from
the slow edge on that crowded net, not from its own drive, and a larger OR3
would only add load to the same net. The functional stage gives the gate a
net of its own, driven by a BUFx4f from the net ahead of ``place9316``.

First build on the 1.0 database
-------------------------------

The 1.0 rebuild wrote ``final.odb`` and ``final.gds`` at 19:19, about two and
a half hours later than the release run had taken, and ``make r11
THREADS=14`` started on it. With the second RTL patch (the clear ends only
at the acknowledging edge) the edit list held 280 copied gates, 13 joined old
nets and one new register. The functional session then reported:

::

    functional: 281 cells made
    functional: 252 cells swept
    r11: u_register_file.counters_cleared$_SDFFE_PP1P_ joins chain 2 after u_register_file.shadow\[59\]$_SDFFE_PN0P_
    r11: 0 start cells resized in place, 0 given their size back
    r11: 5 cells added by repair
    spares: 993 cells in 75 groups, 97.32 um2, 0.90% of the 10812.0 um2 of cells before them
    r11: wires of 293 nets cleared

The first session split input A of ``_115384_``, which the 1.0 timing ECO had
swapped onto a 7-pin net; the crowded net (``net9315``, 51 pins behind the
BUFx12f ``place9316``) was on input B. Its worst func setup in the session's
own timing (extracted 1.0 wires, new nets without parasitics) read +3.29 ps,
the figure of 1.0 (+3.3 ps at sign-off). The stage now takes the input on
the most crowded net, and the second session read:

.. list-table::
   :header-rows: 1

   * - Functional session
     - Worst func setup (ps)
     - Worst func hold (ps)
   * - split on input A (wrong input)
     - +3.29
     - +6.14
   * - split on input B (``net9315``)
     - +9.18
     - +6.14

These are session figures, with the new nets unextracted, not sign-off
figures. The hold sessions of the first build found every shift and capture
hold path above the 4 ps margin and passed the database on unchanged. Its
route stage was stopped when the split was corrected, and the corrected
functional database has not been routed. ``make r11-frozen-table-check``
passes on it, and the generated table (252 removed cells, the new flag, the
spare flops) is committed.

Not run yet: the hold sessions and route on the corrected database, the
final stage and GDS, ``make r11-signoff``, ``signoff run --release`` on the
1.1 configuration, the 1.1 hand-off views, and the 1.0 bench on the 1.1
netlist. The 1.0 sign-off was not run on the rebuilt 1.0 database either,
so its equality with ``run_073dc07`` is not shown yet.

``signoff run signoff/albiorix_ifec-r11.toml --only frozen -D
odb=build/r11/1_functional.odb`` (out folder ``build/signoff/r11-frozen``) on
the corrected functional database passed 7 of 7 items::

    figures: cells_added=1279 cells_removed=252 cells_resized=0 cells_moved=0 nets_rerouted=57477

Cells added and removed are inside the bounds (1,465 and 342) and no 1.0
cell moved. The session cleared the wires of 293 nets only, yet the check
counts 57,477 nets as rerouted on this unrouted intermediate database. Its
cause was not read before the session ended, and the figure must be read
again on the routed database.

Route, first sign-off and the repair of the new nets
----------------------------------------------------

``make r11 THREADS=14`` then ran on the corrected functional database. Both
hold sessions found every path above the 4 ps margin (shift: worst hold
+7.9 ps) and passed the database on unchanged. The route stage, which kept
the 1.0 wires of 82,393 untouched nets and routed the 735 touched ones from
their guides, stood at 0 violations at 20% of the router's first iteration
and then at::

    Completing 30% with 1065081 violations.
    Completing 60% with 1722727 violations.
    Completing 80% with 2365854 violations.

as the same method had done in 1.0 (``run_35c3ce6``). It was stopped at 90%,
and the route stage now clears every signal wire and routes every net from
its guides, as the 1.0 timing ECO did (design review, E2). That route ended
with 0 violations after its sixth iteration, in 1 hour 19 minutes at 14
threads (peak 28.9 GB)::

    r11 route: wires of 82393 nets cleared, 735 nets were touched by the ECO
    r11 route: 0 violations after detailed routing

``make r11-signoff THREADS=7 SIGNOFF_CORES=7`` on that database (first 1.1
build, commit 9c6deca) passed every check that had ended when it was
read, frozen, equiv, bench, gatesim, coverage, mutants, rtl, slack, ir,
routing and drc among them, and failed ``electrical`` on the slew of the new
logic::

    FAIL  electrical   21 of 25 items passed, 1183 s
        fail slew/func/SS: 91 pins over; worst r11_gate_184/A2 0.3879 ns (at most 0.32), r11_gate_125/A2 0.3879 ns (at most 0.32)

``r11_gate_62``, a NAND2x1 of the copied read-data cone, drove 30 loads
(``r11_gate_62_Y``): the cones are copied without their synthesis buffers,
and the functional session repaired slew on the new nets with no wire load
at all (EST-0027), since only the 1.0 nets had parasitics (``start.spef``).
It had buffered one net (3 buffers). The functional stage now makes every
start cell, and every net that a start cell or a port drives, dont_touch
while the resizer works, repairs slew and capacitance on placement
estimates with a 20% margin, reads the extracted 1.0 parasitics again for
the hold repair, and then releases the start cells and nets. The second
build's functional session read::

    r11: 86512 start cells and 82688 start nets dont_touch during repair
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 15 buffers in 4 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    r11: 0 start cells resized in place, 0 given their size back
    r11: 17 cells added by repair

A first try of that stage protected only the nets of start cells, and its
hold repair stopped on the port net ``reg_we``, whose loads were all
dont_touch start cells (RSZ-3009); port nets are protected as well now.

Release 1.0 rebuilt
-------------------

``signoff run signoff/albiorix_ifec.toml -j 7`` on the rebuilt 1.0 database
(``make final THREADS=12`` at commit 3e560b9, whose flow, constraint and RTL
inputs equal those of 073dc07; the run started with the checkout at 283ba59,
whose changes after 073dc07 touch only ``eco/``, ``mk/r11.mk``, documents
and records) ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS albiorix_ifec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure of ``runs/signoff.csv`` came out equal to the digits
recorded there (setup +3.287 ps, hold +7.287 ps, 10,808.4 um2 of cells,
518,836 um of wire, 61.7407 mW, 68,693 timed endpoints), as did every setup
and hold figure per mode and corner that the README gives for
``run_073dc07``. The rebuilt database is the 1.0 start of the ECO. This run
is ``run_1v0_rebuild``; its clocks check took 4,786 s with the 1.1 sign-off
and the 1.1 route beside it.

Second build and sign-off (run_r11_7557323)
-------------------------------------------

``make r11 THREADS=14`` at commit ec58e29 (the functional repair above)
redid every stage from the functional one. Both hold sessions again found
every path above the 4 ps margin, and the route of every signal net ended
with 0 violations. ``signoff run signoff/albiorix_ifec-r11.toml --record -j
7`` at commit 7557323 on ``build/r11/final.odb`` (``run_r11_7557323``) gave::

    PASS  frozen       7 of 7 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        87 of 87 items passed
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS albiorix_ifec-r11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the frozen and goal figures::

    cells_added 1294 (at most 1465), cells_removed 252 (at most 342), cells_moved 0 (at most 0), cells_resized 0, nets_rerouted 42354
    setup_slack_ns 0.00906 (at least 0.003287)
    setup/func/SS | 0.00906 ns, u_injector.fill[3]$_SDFFE_PP0N_/QN to u_injector.g_row[3].u_row.generator[126]$_SDFFE_PN1P_/D

The read path of the review (``u_injector.g_row[0].u_row.codeword[1]`` to
``u_injector.u_cap_ring.mask[34]``, +3.3 ps in 1.0) is no longer the worst;
the worst func path at SS is now another path at +9.1 ps. The frozen count
of rerouted nets (42,354 of the 82,393 nets whose wires were cleared) reads
as the nets whose wiring came out different; the 57,477 of the unrouted
functional database were not read further.

The own checks of ``make r11-signoff`` ran beside that run, with the same
targets and variables (``THREADS=2``), on the same database, and all 16
passed: utilization 59.64%, SLVT 8.84%, hold buffers 3.99% (5,967, 435.0
um2), shift-group share 31.2%, clock skew 65.9 ps, IR in shift 0.57% and
0.61%, scan flush (16 chains, 9,350 flops) with its broken case, four-state
reset with its broken case, BIST on the netlist, the broken shift-group
case, the scan check (18 spare flops outside every chain), and the frozen
table against the run with its broken case.

Before and after figures per mode, corner and rail are in
``runs/r11_before_after.rst``, generated by ``eco/compare_runs.py`` from the
two runs' reports. The 1.0 bench on this netlist is in ``runs/r11_bench.rst``.

Hold buffers: 5,964 in 1.0 and 5,967 in 1.1 by the project's report, which
counts the cells that hold repair names. The functional session's hold
repair reported one buffer (RSZ-0032) and the hold sessions none; where the
other two of the count come from was not traced.

``signoff run signoff/albiorix_ifec-r11.toml --release -j 7 --out
build/signoff/albiorix_ifec-r11-release`` on the same database, started a
minute after the ``--record`` run and beside it, ended after it::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS albiorix_ifec-r11: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check read the row of ``runs/signoff.csv`` that the ``--record``
run had written minutes before. ``make signoff`` in one piece from a clean
clone (1.0 from synthesis, then 1.1) was not run for release 1.1.

Clean make signoff of commit f27df54 (first sitting)
----------------------------------------------------

Commit f27df54 pins the ECO stages at 14 threads (``R11_THREADS``), the count
of ``run_r11_7557323``, and splits ``make signoff`` into a 1.0 part and a 1.1
part, so that ``make -j2`` runs the 1.0 sign-off beside the ECO's build; the
1.1 views and their comparison with 1.0 (``make r11-handoff``) became part of
it, and ``SIGNOFF_FLAGS=--release`` passes ``--release`` to both sign-off
runs. No file under ``flow/``, ``constraints/``, ``rtl/``, ``eco/`` or
``signoff/`` differs between commits 7557323 and f27df54.

It was cloned into an empty folder with an empty ``build/`` and started at
03:16 UTC as::

    make -j2 signoff THREADS=12 SIGNOFF_CORES=3 R11_SIGNOFF_CORES=11 SIGNOFF_FLAGS=--release

The whole command (1.0 from synthesis, its sign-off, own checks and views,
then the 1.1 build, sign-off, own checks and views) takes longer than one
working session on this machine: the 1.0 flow alone took 4 hours 52 minutes, from 03:16 to 08:09 UTC. Stage
times of the 1.0 flow:

::

    synthesis                                    03:16 to 03:26
    floorplan, power grid, scan swap             03:26 to 03:28
    placement and repair                         03:28 to 03:48
    clock trees, muxes and chains, setup repair  03:48 to 04:13
    hold, one session a mode                     04:13 to 04:23
    global route                                 04:23 to 05:00
    detailed route                               05:00 to 06:27
    timing ECO, one session a mode               06:27 to 06:39
    timing ECO route                             06:39 to 08:06
    final database and GDS                       08:06 to 08:09

Every 1.0 stage log has the byte count of the same log of the 1.0 rebuild
at commit 3e560b9 (``run_1v0_rebuild``'s database), and the router's
violation counts per iteration are the same in both (23,265 / 3,832 / 2,996 /
81 / 5 / 5 / 0 in the route stage, 23,315 / 4,051 / 3,303 / 71 / 2 / 2 / 0 in
the timing ECO's route). The final DEF, netlist and LEF are equal
byte for byte to those of that rebuild (sha256), and its GDS has the same
length and differs in 1,376 bytes, every one of them inside the date fields
of the library and structure header records (BGNLIB, BGNSTR), by a walk of
all 12,568,656 records. The 1.0 database therefore rebuilds unchanged from
synthesis in a clean clone; its sign-off in this command had not ended when
this was written.

The patched RTL's own synthesis (``build/r11/1_synth.v``) equals that of the
cached 1.1 build once the ``src`` attributes are left out; those name the
source files by a path relative to the work folder, which differs.

The pin of f27df54 did not hold: ``flow/setup.tcl`` sets the thread count
from the ``THREADS`` variable of the environment, which the Makefile exports,
so the functional session reported "Using 12 thread(s)" although started
with ``-threads 14``. Its log equals that of the 14-thread build but for that
line, and its removed-cell, start-cell and touched-net lists are equal byte
for byte. The command was stopped at 08:24, during the ECO's route, and
commit 46ba7c6 passes ``THREADS`` at ``R11_THREADS`` to every ECO stage. The
clone was moved to that commit, the ECO's stages from the functional one
were removed so that all of them run at 14 threads, and the same command
started again in the same folder at 08:26 UTC, keeping the 1.0 flow and
the patched RTL's synthesis by their keys.

When this record was written the command was still running, on the 1.0
sign-off and the ECO's build. Its verdicts were not read, so this sitting
closes neither configuration; the next one reads them, or runs the same
command again in the same clone, where every stage whose inputs are
unchanged is kept by its key.
