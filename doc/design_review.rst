Design review
=============

The plan was checked against the requirements before design work began, by
working concrete cases through it. A second pass added cases S1 to S6. Each
row gives the failing case, its severity, the change made to the plan and the
bench run or sign-off step that covers it. Bench runs are named as in
``design.json`` (for example ``test=lane``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Delay lines that step on valid beats hold a beat for 384 beats, about
       460 cycles at 83.4% valid, so a bit takes about 477 cycles against the
       404 limit and the latency depends on the gaps.
     - serious
     - The delay lines step on every cycle. Valid and marker ride in spare
       bits of each word. The latency is 398 cycles for every gap pattern.
     - ``test=lane`` and ``test=workload`` measure every beat's latency and
       compare the stream bit for bit; goal ``bench_max_latency_cycles``.
   * - R2
     - With valid-stepped rows the injector register drops one word after a
       gap and repeats the next.
     - serious
     - Superseded by R1. Each row counts its own valid words and a codeword
       phase from the markers gives each symbol's codeword and position.
     - ``test=lane`` and ``test=burst_cap``, symbol by symbol against the
       model.
   * - R3
     - A reset of the register domain alone leaves the clk side with old
       settings, and a write during a clk-domain reset is acknowledged and
       then lost or kept at random.
     - serious
     - Both reset states cross through synchronizers, the applied settings
       are sent again after either reset, and clk-side registers are not
       acknowledged while the clk domain is in reset.
     - ``test=reset_clk``, ``test=reset_reg``, ``test=reset_both``.
   * - R4
     - BIST started in traffic without ``rst_n`` lets March data leave with
       ``out_valid`` high.
     - serious
     - Valid travels in every word, BIST leaves it zero, the fill count is
       held at zero during BIST and beats are real only if ``bist_en`` stayed
       low throughout.
     - ``test=bist``.
   * - R5
     - Two settings writes 20 ns apart inject a combination never programmed,
       and the first affected beat moves by a cycle.
     - serious
     - Shadow registers and one transfer on APPLY, taking effect from a
       target codeword that is readable in APPLY_CODEWORD.
     - ``test=apply``.
   * - R6
     - The kit's macro view carries placeholder internal power of about
       6 mW a macro, so power and IR double.
     - serious
     - Power and IR use a view made at build time without the placeholder
       internal power, and the limits add 1.5 mW a macro.
     - The sign-off power step (figure ``macro_power_mw``).
   * - R7
     - Four shift-group trees from central muxes share no path below the mux,
       so OCV covers the whole insertion and hold fails at FF.
     - serious
     - One functional tree per clock to the leaf clusters, a clock mux at
       each leaf net, each leaf cluster in one group.
     - Sign-off setup and hold in func and capture at SS and FF, and the
       project's skew report.
   * - R8
     - About 960 macro inputs at 50 ps hold plus shift and cross-tree hold
       exceed the 8% hold-buffer budget.
     - serious
     - Macro-to-macro hops need no hold delay, the shared address and
       enables take one delay ahead of the fan-out, chains are stitched by
       leaf cluster.
     - The project's hold-buffer area script on every routed run.
   * - R9
     - Reading macros only on valid beats relied on read data holding.
     - minor
     - Superseded by R1. Every macro reads on every cycle.
     - The gap runs.
   * - R10
     - The first marker has no predecessor, a missing marker leaves the cap
       unrestarted, and markers can meet in one cycle.
     - minor
     - A lock flag, framing errors for missing and wrong markers, and a fixed
       priority (lowest row) when markers meet.
     - ``test=markers``.
   * - R11
     - A zero seed keeps an LFSR at zero, so every symbol is hit with a zero
       error value.
     - minor
     - A load that would give zero takes a fixed constant, and error values
       are never zero.
     - ``test=seed_zero``.
   * - R12
     - The IR split added to 17 mV against 16.8 mV, and the clock muxes sat in
       two places.
     - minor
     - Split of 8, 5 and 3 mV with 0.8 mV margin. Central clock muxes removed
       by R7.
     - Sign-off static IR and the shift-mode IR script.
   * - S1
     - A common 384-cycle fill gate starts all four row counters at once, so
       with gaps from reset rows 1 to 3 count from the wrong RS beat.
     - serious
     - Each row's gate opens when its first real word arrives, and row
       *b* numbers its words from *n* - 128 *b*.
     - ``test=lane`` (gaps from reset, burst errors at known positions).
   * - S2
     - A ring of eight codeword counts aliases during a 384-cycle input
       pause, so a codeword exceeds the cap.
     - serious
     - A ring of 32 counts, cleared two codewords ahead of row 0.
     - ``test=burst_cap`` (pause of 384 cycles with the cap reached).
   * - S3
     - In capture, ``clk`` and ``reg_clk`` are one clock on two pins, so a
       tester skew between the pins breaks crossings that sign off clean.
     - serious
     - The tester pulses only one of ``clk`` and ``reg_clk`` in any capture
       cycle. The rule is stated in the integration notes.
     - Integration notes. Not covered by a run.
   * - S4
     - New settings cannot cover a codeword that row 0 has already passed
       while row 2 is still ahead of its start.
     - serious
     - The target is the first codeword starting after row 0's last beat, and
       a further apply waits until every row has reloaded.
     - ``test=apply`` at the lane rate.
   * - S5
     - A clk-domain reset alone reloads a half-written shadow set that was
       never applied.
     - serious
     - Only the applied set is sent after a reset, never the shadow
       registers.
     - ``test=reset_clk`` (shadow write without APPLY before the reset).
   * - S6
     - The inner mask has no defined start, because a line beat mixes several
       RS codewords.
     - minor
     - The inner mask switches at the output beat that carries row 0's first
       word of the target codeword.
     - ``test=apply``.

Results of the layout passes
----------------------------

Run ``run_dd7008b`` (``runs/run_dd7008b.rst``) gave the first figures for
the findings whose check needs a routed design. R7 then read -18.5 ps of
hold and removal at SS on a handful of scan and reset paths, R8 4.01% of
cell area in hold buffers, and R12 2.48% of static IR against 2.4%.

Run ``run_35c3ce6`` (``runs/run_35c3ce6.rst``) adds a timing ECO on the
routed database and wider M8 and M9 straps. For R7, hold including removal
reads at least +4.5 ps in every mode and corner (+10.6 ps at SS in func),
with ``clk`` reaching its flops with 51 ps of skew at SS. For R8, hold
buffers take 5.76% of the cell area (8,678 buffers). For R12, static IR
reads 2.37% on VDD and 2.13% on VSS at the workload power. These three
figures rest on the macros' typical-only views and are estimates.

Run ``run_194d9e9`` (``runs/run_194d9e9.rst``) repeats the flow from
synthesis after the BIST mask gate, with port buffers on ``bist_done`` and
``bist_fail``. For R7, hold including removal reads at least +6.5 ps in
every mode and corner (+9.4 ps at SS in func), with ``clk`` reaching its
flops with 76 ps of skew at SS. For R8, hold buffers take 4.53% of the cell
area (6,744 buffers). For R12, static IR reads 1.66% on VDD and 2.31% on VSS
at the workload power. These figures are estimates for the same reason.

Run ``run_a0c6e75`` (``runs/run_a0c6e75.rst``) is the record run, built
from synthesis in a clean clone with the frozen floorplan, the fixed port
shift groups, the earlier macro clocks and the denser M8 straps of findings
H1 to H4. For R7, hold including removal reads at least +7.3 ps in every
mode and corner (+23.1 ps at SS in func), with ``clk`` reaching its flops
with 72 ps of skew at SS. For R8, hold buffers take 4.02% of the cell area
(5,964 buffers). For R12, static IR reads 1.37% on VDD and 1.62% on VSS at
the workload power. These figures are estimates for the same reason.

Run ``run_073dc07`` (``runs/run_073dc07.rst``) is the release run: ``make
signoff`` rebuilt the same flow from a clean clone, and both its sign-off
run and ``signoff run --release`` gave ``SIGNOFF PASS``. Every figure equals
run_a0c6e75's, so the figures above stand for it too. For H4, the worst of
144 bump alignments on its database reads 1.77% on VSS and 1.56% on VDD at
the workload power.

Verification gaps
-----------------

The mutant and equivalence results of run ``run_194d9e9`` were read for
cases that no run covered. Mutant numbers are those of the sign-off draw.
The mutant figures after the changes come from ``signoff run --only
lock,design,bench,coverage,mutants`` on commit 0e85c56
(``runs/test_gaps.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - Mutant 13 lets the row 0, column 1 macro write while ``test_mode``
       is high. Every run passed with it, because no run raised
       ``test_mode`` with ``clk`` running, and the documents gave no output
       for traffic after test mode.
     - minor
     - The specification gives the word that a macro returns after missed
       writes (Delay lines, Test mode), and the model follows each word
       through the macros.
     - ``test=bist`` ends with 200 cycles of ``test_mode`` in full-rate
       traffic. Mutant 13 is caught. Since revision 1.2 the interface lets
       ``test_mode`` change only with every clock held low, so this stretch
       checks the model's word rule beyond the interface, as the one test of
       the macro write hold-off with ``clk`` running.
   * - T2
     - Mutant 102 drops the snapshot request while its write waits. The
       counters are copied a second time about 20 ns after the first, and
       the write is still acknowledged in the same cycle. The interface gave
       no edge for the copy, and the bench allowed 15 cycles either side of
       the transfer.
     - minor
     - The interface gives the copy edge (second or third ``clk`` edge after
       the request rises) and the specification the edge at which each event
       enters its count. The model counts on those edges.
     - ``test=lane`` holds the snapshot taken while counting to those two
       edges. Mutant 102 is caught.
   * - T3
     - Mutant 7 also refills ring slot 3 at a landing whose target codeword
       *N* is 0 mod 32.
     - none
     - No test can show it. The slot belongs to codeword *N* + 3, which no
       row uses at the landing, and row 0 refills it again on entering
       codeword *N* + 1, before any row reaches *N* + 3.
     - Stays as a survivor.
   * - T4
     - Mutant 14 inverts one key bit in the compare of candidates 6 and 7 of
       decoder 0.
     - none
     - No test can show it. The two patterns differ in one flip, so both are
       valid only when they give the same flip set. Pattern 7 can then carry
       a higher key for those flips than pattern 6, but pattern 4 gives the
       same flips with the lower key and wins the next compare either way.
       When one of the two is invalid, its key loses whatever the inverted
       bit is.
     - Stays as a survivor.
   * - T5
     - Mutant 100 holds bit 3 of the row 1 against row 2 codeword distance
       at 0.
     - none
     - No test within the specification can show it. The rows are at most
       128 beats apart, so the distance stays between -1 and 5 codewords.
       Only replays after test mode with ``clk`` running could set them
       further apart, and the interface does not allow that.
     - Stays as a survivor.
   * - T6
     - Mutant 99 keeps the row 0, column 0 macro reading on every cycle of
       BIST.
     - none
     - No test can show it. Only the BIST checker reads the data during
       BIST, in the cycle after each read it requests, and outside BIST the
       macro reads on every cycle either way.
     - Stays as a survivor.
   * - T7
     - The ``rtl`` check leaves 16 of 30,191 points to its random runs: the
       stage 1 syndrome bits 0 to 2 and parity of both decoders, and check
       bits 0 to 2 and the overall parity of both codewords in ``out_data``.
     - minor
     - No change, since the netlist is frozen. Synthesis maps each of these
       XOR trees into a bracketing of its own, sharing pairs between bits,
       so the netlist holds few of the RTL tree's inner nodes, and a SAT
       proof of two unlike XOR trees of 64 or 128 inputs needs far more than
       the check's conflict limit. The area script of synthesis
       (``ABC_AREA=1``) keeps the decoder trees provable but adds 4.5% of
       cells, so it is not taken.
     - The check's 64 random runs of 20,000 cycles, and every bench run on
       both netlists (``gatesim``).

Hand-off findings
-----------------

The layout of run ``run_194d9e9`` was read as the top level would take it
over, and H8 comes from reading the hand-off folder of ``run_073dc07``. The
rows below give what a top-level owner would refuse or could not follow, and
the change or record that answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - The floorplan script sized the die from the synthesized area on every
       run and spread the pins over the resulting edges, so any change after
       the freeze moved every pin and macro under the top level.
     - serious
     - Die, core, macro origins and the pin table are fixed values, derived
       once in the specification's Floorplan section. The outline is a goal
       of at most 25,650 um2 in the limits.
     - The floorplan check in CI (``flow/check_floorplan.tcl``), seen to
       fail on a moved pin (``runs/frozen_floorplan.rst``); sign-off goal
       ``die_area_um2``.
   * - H2
     - The shift group of each output, and so its tester strobe clock,
       followed from the layout, and the shift constraints found it by
       tracing the netlist. A tester program cannot follow that.
     - serious
     - A stated rule gives every port register and reset synchronizer a
       fixed group. The clock-tree stage splits leaf clusters to hold it,
       the shift constraints read the rule, and the port table
       ``doc/shift_groups.csv`` is generated from it.
     - ``make report-shift-groups`` on the routed design (share and rule),
       ``flow/check_scan.tcl`` in CI, each seen to fail on a moved register
       (``runs/shift_groups.rst``).
   * - H3
     - Hold buffers swung between 5,910 and 8,678 from pass to pass, and
       their cause had not been read.
     - minor
     - Two thirds sit on the data inputs, whose minimum input delay of 0 is
       the specification's and meets clock derate with no common path; that
       part is not a tree matter. The macros now take their clock one level
       above the leaf, about 40 ps ahead of the flops, which removes most of
       the buffers on macro inputs.
     - ``make report-hold-sites`` (``runs/hold_buffers.rst``) and
       ``make report-hold-buffers`` on the release run.
   * - H4
     - VSS read 2.31% against 2.4%, and the drop at other alignments of the
       chip's bump grid was not known.
     - serious
     - M8 straps on an 8 um pitch. The sign-off alignment is stated, and the
       worst of 144 alignments is given in the specification's Power grid
       section, so the block sets no alignment requirement.
     - Sign-off ``ir`` at the stated alignment, ``make ir-sweep``
       (``runs/bump_alignment.rst``).
   * - H5
     - The planned 48,000 cells stood against 71,191 synthesized, with no
       split by unit.
     - minor
     - The specification's Size section gives the measured cells by unit and
       their cause.
     - ``make report-cells-by-unit`` (``runs/size_by_unit.rst``).
   * - H6
     - The record gave no worst paths with their cells, and the layout
       picture was saturated with wire colours.
     - minor
     - The worst-path record and a picture with units in colours, macros,
       faint upper straps and pin edges.
     - ``make worst-paths`` and ``make layout-picture`` on each signed-off
       run.
   * - H7
     - The integration notes named ``make views`` and ``make gds``, which
       the Makefile did not have.
     - serious
     - ``make views`` builds every hand-off view with a manifest.
     - ``make views`` on the release run, with its own model check seen to
       fail on a wrong-corner model.
   * - H8
     - The hand-off manifest held only the joined IR tile table: the three
       IR map pictures and their tile tables were not copied, and a view
       that another rule had not made was listed as not built while
       ``make views`` passed.
     - serious
     - The manifest copies the pictures, their tables and the bump sweep,
       and fails on any missing view made by another rule.
     - ``make views`` on the release run (29 files), and the manifest seen to
       fail on an empty IR folder (``runs/run_073dc07.rst``).

Revision 1.1
------------

The revision 1.1 change was worked through as its plan is written: the counter
clear in the interface and specification, the RTL patch, the cone patch, the
ECO stages and the sign-off configuration with its ``[frozen]`` table. Cases
that needed figures were run on the synthesized netlists of both revisions, as
miters of single register cones given the ABC script of the ``equiv`` check,
and on the patched register file and event counters in a short Icarus
simulation. These scripts are in the build folder only.

The reset cases of the interface agree with the RTL cycle by cycle: a read or
SNAPSHOT in flight when ``rst_n`` falls, the first cycle after each reset,
both resets together and power-up with both resets at their minimum length, in
which the flag is set at the third or fourth ``reg_clk`` edge, inside the 40
ns, so no counter read can return an unknown word. The held words keep their
qualified crossing. The new flop joins a chain inside its own shift group, and
the sweep removes only cells that fed the replaced register inputs. The rows
below are the faults that a case shows, the serious ones first.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - ``equiv`` compares the patched 1.0 database with a fresh synthesis of
       the 1.1 RTL. Only the register file changed, but synthesis maps the
       rest of the design anew: besides the 32 named ``reg_rdata`` inputs,
       3,297 register inputs have cones of another structure in the two
       netlists (buffers and drive strengths aside). The stage 1 syndrome
       registers are the case of T7. In ``u_decoder0.syndrome_1[0]``, a
       64-input XOR tree, only 4 of the 65 gate outputs have a counterpart in
       the 1.0 cone. Given the check's own script (``&fraig -x`` and ``&sat -a
       -z`` at 1,000 and then 50,000 conflicts), the miter of the two cones
       stays undecided for syndrome bits 0 to 2 of decoder 0 and bits 0 and 1
       of decoder 1, and bit 0 still at 200,000, while a copy with one input
       inverted is found different at once. Bit 2 of decoder 1 and both parity
       trees are proved. In ``equiv`` an undecided point fails, so the check
       fails however correct the patch is.
     - serious
     - The synthesized netlist of the 1.1 configuration is the 1.0 synthesized
       netlist with the same edits applied (copied cones, new flop, swept
       gates), written by ``eco/cone_patch.py`` beside the edit list.
       ``equiv`` then compares like structures, and ``rtl`` proves the
       database against the 1.1 RTL, with the 16 XOR points of T7 on random
       cycles as in 1.0. The fresh synthesis stays the source of the cones.
       Done: ``build/r11/patched_synth.v`` is the configuration's synthesized
       netlist. On a trial database, ``equiv`` against the fresh synthesis
       left 20 points undecided, and against the patched netlist none.
     - Sign-off ``equiv`` with no undecided point, and ``rtl`` with the 16
       points of T7 and no other on random cycles.
   * - E2
     - ``eco/route.tcl`` clears the wires of the touched nets only and runs
       ``detailed_route`` with every other net on its 1.0 wires. That reroute
       was tried on the database of the first pass (``run_35c3ce6``), where the
       router took the old wires for obstacles of their own nets and stood at
       1,031,456 violations at 30% of its first iteration. It ended clean only
       with every signal wire cleared, which is what ``flow/eco_route.tcl``
       does. The stage stops on its violation count. No stage extracts or
       times the routed result either, so the rerouted leaf clock net of the
       new flop and every new net are first timed at sign-off.
     - serious
     - Clear every signal wire and route from the guides as
       ``flow/eco_route.tcl`` does. The final stage then extracts the routed
       database and reports setup and hold in every mode at SS and FF, and a
       further hold session runs where a path is under the margin, since the
       1.0 slacks no longer stand once every wire is new.
       First done otherwise: the route stage cleared the guides of every
       untouched net and kept its wires. A trial on the routed 1.0 database
       with six touched nets stood at 0 violations at 10% of the router's
       first iteration, but the full ECO so routed stood at 2,365,854 at 90%,
       as in ``run_35c3ce6``, and was stopped. Done as the fix says: every
       signal wire is cleared and every net routed from its guides. No stage
       of the ECO times the routed result before sign-off; sign-off extracts
       and times it in every mode and corner, and the run record gives the
       figures.
     - The route log (0 violations), the final stage's timing report, and
       sign-off ``routing``, ``drc`` and the slack checks.
   * - E3
     - The revision document and the specification (Spare cells) place 75
       spare groups after the functional cells, but no stage runs
       ``eco/spares.tcl``. ``eco/functional.tcl`` never sources it, and
       ``mk/r11.mk`` only hashes it into the functional stage's key, so ``make
       r11`` builds the tapeout database without a spare cell, and the
       revision's scan check then fails on "no spare flop in the database".
       Run as a stage of its own between the existing ones, it writes no
       touched list, so no later session marks its tie nets for routing.
     - serious
     - The functional session places the spares after its repair and before
       its last legalization and global route, and adds their tie nets to the
       touched nets. The hold sessions leave them FIRM and dont_touch as the
       specification states. Done.
     - ``reports/spares.txt`` of the functional stage (993 cells, 97.3 um2),
       ``eco/check_scan.tcl`` on the final database, and the frozen exceptions
       of E4.
   * - E4
     - The frozen check counts a start cell that is removed as a placement
       change and an added flop as a clock-tree change. The sweep removes the
       1.0 cone of the ``reg_rdata`` inputs and ``counters_cleared`` joins a
       ``reg_clk`` leaf, so ``placement`` and ``clock_tree`` need exceptions.
       The configuration includes ``signoff/albiorix_ifec-r11.frozen.toml``,
       which ``make r11-frozen-table`` writes from the functional stage's
       reports of one run, but ``r11-signoff`` neither makes it nor compares
       it with the run it judges. A list from another run fails both ways,
       since a listed name that the run did not remove fails as well as an
       unlisted removal. A trial of the functional stage on a placed 1.0
       database swept 250 cells, two of them placement buffers, while the
       routed database also carries the tree, route and ECO repair buffers, so
       the two sweeps need not agree. The generator also leaves out the 18
       spare flops, whose clock pins on a tie cell make them added clock-tree
       sinks once E3 is fixed. The revision document's targets for cells added
       and removed point to a Bounds section that does not exist, and no goal
       holds moved cells at 0.
     - serious
     - ``r11-signoff`` makes the frozen table from the reports of the
       functional stage of the same run and fails if it differs from the
       committed copy. The generator adds ``spare_*_flop`` to the clock-tree
       exceptions. The revision document gives the bounds, and goals hold
       ``cells_moved`` at 0 and ``cells_removed`` to the swept count. Done
       (``make r11-frozen-table-check``, which fails on a table with one
       name left out).
     - Sign-off ``frozen``, with ``cells_added``, ``cells_removed``,
       ``cells_resized`` and ``cells_moved`` in the run record.
   * - E5
     - A SNAPSHOT is written while the counters count. Its request rises at
       ``reg_clk`` edge *E* and ``reg_rst_n`` falls a few ns later. The
       request stays high until the reset takes it at *E* + 1, the clk side
       copies the counts within three ``clk`` cycles, and the write is never
       acknowledged. After the reset the first CORRECTED read returns the new
       copy. In the simulation the last acknowledged SNAPSHOT held 0x5A and
       the read after the reset returned 0x178. The specification (Counters)
       says that ``reg_rst_n`` alone changes neither the flag nor the held
       words, and the interface gives the last snapshot for a read after
       ``reg_rst_n``. With the flag set the copy stays hidden and zero is
       read, as stated.
     - minor
     - The interface adds a row for a SNAPSHOT in flight when ``reg_rst_n``
       falls. The write is lost, and the held words take the copy if its
       request had risen. The specification sentence says the same, and the
       model follows it. The bench case then showed that the RTL removed the
       flag at the edge where ``reg_rst_n`` cut the write in the cycle of its
       acknowledge, so that the reads returned the copy. The RTL patch now
       ends the clear only at the edge that acknowledges the write
       (``rst_n && accept && snapshot_write``), as the documents state.
     - Case ``snapshot_in_flight_at_reg_rst_n`` of run ``test=reset_reg``:
       ``reg_rst_n`` falling in each of the first four ``reg_clk`` cycles of
       a SNAPSHOT, with the flag set and with it cleared. It fails on the
       first RTL patch and passes on the second (run record r11_bench).
   * - E6
     - The revision document says that the new logic is repaired with the 1.0
       cells dont_touch. ``eco/functional.tcl`` never calls ``protect_start``,
       so ``repair_design`` (5% slew margin), ``repair_timing -setup`` (margin
       0) and ``-hold`` (4 ps) may size or buffer any 1.0 cell or net that the
       session reads inside those margins, each hold session does the same for
       hold, and ``settle_resized`` keeps such resizes in place. A 1.0 path
       can then change with nothing that names it but the count of resized
       cells. The stage table also names a read-path resize that no script
       makes.
     - minor
     - Call ``protect_start`` before each repair and ``release_start`` after
       it, in the functional and hold sessions, and drop the read-path resize
       from the table. Done otherwise: with the 1.0 cells dont_touch the
       resizer stopped with RSZ-3006 where a net to be buffered had a 1.0
       load. The session now runs no setup repair, repairs slew with no
       margin and hold with a margin below every 1.0 hold slack, and a hold
       session with no path under the margin changes nothing. The read path
       gets a split load instead of a resize.
     - The stage logs (no start cell resized) and the frozen figure
       ``cells_resized``.
   * - E7
     - ``counters_cleared`` goes into chain 2 after the nearest register-file
       flop (``u_register_file.shadow[59]`` in the trial), so every bit behind
       it moves by one position and, since SDFH has only QN, changes polarity.
       The integration notes, which now describe 1.1, still give 9,349 chain
       flops and do not say that the 1.0 scan patterns fail on chain 2.
     - minor
     - The integration notes give the 1.1 chain lengths from
       ``build/r11/reports/scan_chains.csv`` and state that the scan patterns
       are generated again for 1.1. Done in the integration notes.
     - ``make scan-flush`` on the 1.1 netlist with its chain table, among the
       revision's own checks.
