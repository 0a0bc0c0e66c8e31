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
