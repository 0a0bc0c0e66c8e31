run_f9bf364: revision 1.2 from RTL
====================================

Revision 1.2 is laid out anew from its RTL with the flow of release 1.0 and
the spare stage of revision 1.1 (``flow/spares.tcl``, after the hold
sessions). It mends two faults of 1.0 and 1.1 and carries the register
changes of 1.1. This record covers the RTL and bench changes, the first
layout attempt that was stopped after the clock tree (``run_888d5d3``), and
the layout run ``run_f9bf364`` (``make final THREADS=14``, started at 18:46
UTC).

APPLY_CODEWORD and the BIST mask across rst_n
---------------------------------------------

The injector cleared its held codeword in its ``rst_n`` branch. The register
port loads that word into APPLY_CODEWORD at the first ``reg_clk`` edge at
which its synchronized acknowledge reads high, and the guard against the clk
reset passes a synchronizer of the same depth, so an ``rst_n`` that fell a
few ns after a completion let the register port load the cleared word. The
BIST controller cleared its fail mask on ``rst_n`` in the same way while the
register port was taking it behind the done synchronizer. The held codeword
now has no reset and loads only at a landing, and the fail mask is cleared
when a run starts and while ``bist_en`` is low. The register file takes the
fail bit as the OR of the mask.

The bench has a case for each, added to two existing runs, because the
sign-off bench allows 12 runs and all 12 are in use:

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - RTL of 3b6b74f (before)
     - RTL of f9bf364 (after)
   * - ``rst_n_after_transfer_completes`` (``test=apply``)
     - 41 transfers, ``rst_n`` falling 0.1 to 40.1 ns after the model's
       completion edge in 1 ns steps, 40 ns low, then an APPLY_CODEWORD read
       before the resend completes; the target or the previous value
       (0x10000) is accepted
     - 24 mismatches: steps 3 to 5, 7 to 25, 27 and 28 read 0x00000
     - pass: steps 0, 1, 2 and 6 read 0x10000, the others the target
   * - ``rst_n_after_bist_done`` (``test=bist_status +stuck_macro=5``)
     - ``rst_n`` falling 0.1 to 40.1 ns after ``bist_done`` rises, with
       ``bist_en`` high, 80 BIST_STATUS reads per step, then one read after
       the restarted run
     - 3 mismatches: steps 15, 18 and 20 read 0x00010000 (done, no fail,
       no mask)
     - pass: every read is 0x30020 or zero, the last 0x30020

The model's completion edge is one ``clk`` edge ahead of the RTL's
acknowledge, so measured from the acknowledge the steps cover -0.84 to
+39.16 ns. The bench's other ten runs are unchanged and pass on both.

bist_en timing
--------------

Every mode file held ``bist_en`` constant by case analysis, so no path from
it was timed. Without it, the first layout attempt (commit 888d5d3) had at
placement a worst func setup slack of -36.6 ps at SS, and all 9 failing
endpoints and about 600 of those within 60 ps started at ``bist_en``. After
the clock tree and setup repair it stood at -78.9 ps (TNS -7,315 ps), again
every failing path from ``bist_en``::

    Startpoint: bist_en (input port clocked by clk)
    Endpoint: u_injector.g_row[3].u_row.candidates[1]$_SDFF_PN0_
      -78.9   slack (VIOLATED)
    Startpoint: bist_en (input port clocked by clk)
    Endpoint: u_register_file.bist_status_mask[9]$_SDFFE_PN0P_
      -48.0   slack (VIOLATED)     (path group "path delay")

Two causes were read from the paths. The injector's word count
(``counted``) took ``~bist_en``, so the pin entered the phase lock and row
tracker cones at their start, up to 17 levels deep, where a path from a
register has the whole period but one from ``bist_en`` has 0.6 of it. And
the register file's done synchronizer and mask register took ``bist_en``
through the gates of the ``bist_done`` port, so the one-period bound of the
crossings counted from the pin's outside arrival (reference latency 369.9 ps
plus 376.4 ps). The run was stopped during global route.

The fix restructures the RTL without changing its function: the cones use
the word count without ``bist_en``, and ``bist_en`` resets, holds or selects
the BIST-time next state of each register at its input. ``make
bist-late-equiv`` proves the injector and its children equal to the RTL of
16861f9 (every register's next state and every output, 1,870 of 1,870
equivalence cells), and ``make bist-late-equiv-broken`` fails on a copy with
one wrong BIST-time next state (8 cells unproven). The register file now
takes done and the mask from the controller's registers, which clear at the
``clk`` edge after ``bist_en`` falls, so no path runs from the pin into
``reg_clk``.

On the synthesized netlist at SS (OpenSTA, no wires):

.. list-table::
   :header-rows: 1

   * - ``bist_en`` to ``clk`` registers
     - before (888d5d3)
     - after (f9bf364 RTL)
   * - worst slack
     - -21.2 ps
     - +204.5 ps
   * - levels, worst path and most
     - 14, 17
     - 10, 10
   * - endpoints under 200 ps of slack
     - 703
     - 0
   * - cells
     - 70,990
     - 72,039

``test_mode`` stays held by case analysis. It selects the reset bypass,
whose output resets every register of both domains, so with it free the raw
resets would reach every register in func mode. The interface now says that
it changes only with every clock held low.

Bench, coverage and mutants on the RTL of f9bf364
-------------------------------------------------

``make mutants SIGNOFF_CORES=6``: lock, design, bench (16 of 16 items,
every run passing at 398 cycles of latency), coverage (3 of 3) and mutants
(2 of 2) pass. The survivors are mutants 7, 14, 99 and 100, as in 1.0.

Layout run
----------

``make final THREADS=14`` at commit f9bf364, started at 18:46 UTC. Stage
figures, func setup at SS on placement estimates:

.. list-table::
   :header-rows: 1

   * - Stage
     - 888d5d3
     - f9bf364
   * - placement
     - -36.6 ps (9 endpoints failing, all from ``bist_en``)
     - +0.7 ps (``bist_en`` to ``bist_done``, pin to pin)
   * - clock tree, before repair
     - not read
     - -95.7 ps, TNS -17,333.7 ps
   * - clock tree, after setup repair
     - -78.9 ps, TNS -7,315.5 ps
     - +0.05 ps, TNS 0
   * - hold sessions (func, bist, shift, capture)
     - not reached
     - hold +4.8 ps at worst after repair, setup +0.05 ps
   * - spare stage
     - 993 cells in 75 groups (0.90%)
     - 993 cells in 75 groups, 97.3 um2, 0.87% of the cells before them
   * - global route, before and after repair
     - not reached
     - -37.3 ps (TNS -6,654.4 ps), then +15.0 ps setup and +5.0 ps hold;
       no overflow, 29.3% of the routing resource used, 695,483 um
   * - detailed route
     - not reached
     - 0 violations after 24,607 / 4,376 / 3,246 / 121 / 3 / 0 in the
       router's iterations, 548,469 um, at 20:32 UTC
   * - timing ECO on extracted parasitics (func, capture, shift, bist)
     - not reached
     - func setup +8.7 ps before and +10.2 ps after, hold -0.4 to +8.0 ps
       (2 hold buffers; 914 cells new or changed); capture hold -10.0 to
       +8.0 ps (34 buffers); shift hold +4.1 to +8.2 ps (12 buffers); bist
       nothing to repair
   * - timing ECO route, final database and GDS
     - not reached
     - 0 violations after 24,926 / 4,224 / 3,195 / 88 / 0, final GDS at
       21:26 UTC (2 hours 40 minutes from synthesis)

Sign-off
--------

``signoff run signoff/albiorix_ifec.toml --record -j 14`` on the final
database, 21:26 to 22:02 UTC::

    PASS  slack        87 of 87 items passed, 677 s
    PASS  crossings    11 of 11 items passed, 218 s
    PASS  routing      6 of 6 items passed, 2161 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... synth_cells=72962 cell_area_um2=11363 wire_length_um=5.4968e+05
      power_mw=63.063 setup_slack_ns=0.005535 hold_slack_ns=0.006187
      timed_endpoints=69557 exceptions=17 excepted_endpoints=756
    SIGNOFF PASS albiorix_ifec: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

Worst slack per mode and corner, from the sign-off timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func and bist
     - +5.5 / +68.5 / +86.9 ps
     - +18.4 / +12.6 / +6.2 ps
   * - shift
     - +2.079 / +2.155 / +2.199 ns
     - +23.5 / +12.6 / +7.8 ps
   * - capture
     - +1.469 / +1.702 / +1.815 ns
     - +15.3 / +8.1 / +6.2 ps

The worst setup path at SS runs from ``u_injector.g_row[2].u_row.codeword[2]``
to the cap ring's mask registers, as in 1.0. At TT and FF the worst are
``bist_en`` to ``bist_fail`` and ``bist_done``, pin to pin, whose inside
share (158 ps at SS) does not grow with the corner's speed as a register
path's does. The record row replaces the 1.0 figures in
``runs/signoff.csv``: 17 exceptions against 19, since the two case analyses
of ``bist_en`` are gone.

The own checks of ``make signoff`` ran beside the sign-off run on the same
database (``THREADS=2``), each with its ``make`` target, and every one
passed: utilization 61.51%, SLVT 8.16%, hold buffers 5.27% of cell area,
shift-group share 29.3%, clock insertion 334.8 ps mean with 56.8 ps of skew,
shift IR 0.68% and 0.63%, scan flush of 16 chains and 9,350 flops and its
broken case, four-state reset and its broken case, BIST on the netlist, and
the final scan check with 18 spare flops outside every chain and its broken
case.

``make views THREADS=8 RUN=run_f9bf364 IR_RUN=run_f9bf364`` built the
hand-off views from 22:03 to 22:20 UTC: 28 files in the manifest, and the
func timing models at SS, TT and FF within budget and within 3 ps of the
block's own timing on all 1,360 ports. The SDC gives the block's clock
latency as 288.9 ps for ``clk`` and 322.3 ps for ``reg_clk`` in func.

Not finished when this record was written: ``signoff run --release``,
started at 22:03 UTC. The run was not repeated from a clean clone.
