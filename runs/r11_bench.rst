Revision 1.1 bench: counter clear and ID
========================================

Revision 1.1 reads ID as 0x1FEC0101 and clears the four counter registers
(CORRECTED, UNCORRECTABLE, INJECTED and FRAMING) on the reg side. The clear
is set at the ``reg_clk`` edge at which the register port sees a clk-domain
reset through the synchronizer of STATUS bit 2, the second or third edge
after ``rst_n`` falls. It is removed by the edge that acknowledges a
SNAPSHOT, and ``reg_rst_n`` leaves it and the held words alone (interface,
Registers and Requests that meet, and specification, Counters). The bench
for the copy under ``build/r11/src`` comes from ``eco/model.patch`` and
``eco/testbench.patch``. It keeps the twelve runs of 1.0 and every 1.0
check, and adds nine named cases at the ends of the three reset runs.

Model
-----

The model gives ID from ``IDENTIFIER`` and keeps the reg side of the counters
in ``CounterPort``. ``reset_seen`` gives the two edges at which a reset can
first be seen, and ``reset_unseen`` the two at which it can be seen no longer,
counted from the second ``clk`` edge after ``rst_n`` rises, where the clk
reset synchronizer releases. A read acknowledged at or before the seen edge
returns the held copy, one acknowledged while the reset is seen for certain
is not allowed, and one after it returns zero until a SNAPSHOT is
acknowledged. Every counter read of the vectors now takes its value from this
view, at the earliest and the latest acknowledge that the port timing allows,
and the generator stops when the two differ. Four tests in
``model/test_model.py`` check the edges and the clear by hand, and
``python3 build/r11/src/model/test_model.py`` passes 20 of 20.

An access that meets a reset on purpose carries a race flag with the two
seen cycles and the first unseen cycle. The bench takes its outcome from the
``reg_clk`` cycle of its acknowledge. At or before the second edge after the
fall the read must return the last snapshot (at the third edge only when the
synchronizer resolved late), after the first unseen edge it must return zero
with ``rst_n`` high, and in between it fails. Each race access prints one
line with its outcome. Each case is a window of edges whose mismatches and
accesses are counted, and it prints its own verdict before the run's last
line.

Cases
-----

Every reset is 40 ns long, the minimum of the specification.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it checks
   * - ``rst_n_mid_traffic``
     - ``reset_clk``
     - snapshot while counting with all four counts nonzero, ``rst_n`` in
       83.4% traffic, a counter read issued during the reset, the four
       counters zero after the reset and again in the traffic after it, then
       a snapshot while counting that gives the counts since the reset
   * - ``read_in_flight_at_rst_n``
     - ``reset_clk``
     - a CORRECTED read with ``rst_n`` falling 5 ns after the ``reg_clk``
       edge of its issue and 5, 15 and 25 ns before it, and three reads
       queued behind a SNAPSHOT with the fall 35, 45 and 55 ns after the
       SNAPSHOT's issue
   * - ``snapshot_in_flight_at_rst_n``
     - ``reset_clk``
     - a SNAPSHOT with ``rst_n`` falling 5 ns before to 35 ns after its issue
       in eight steps, then the counters, which read zero in either outcome
   * - ``read_first_cycle_after_rst_n``
     - ``reset_clk``
     - a counter read issued in the first cycle after ``rst_n`` rises, then
       ID, and ID first (one cycle) then a counter read, each with a nonzero
       snapshot held before the reset
   * - ``reg_rst_n_mid_traffic``
     - ``reset_reg``
     - snapshot while counting, ``reg_rst_n`` alone in traffic, the held copy
       read in the first cycle after the reset and again in the traffic after
       it, then a snapshot while counting with the counts of the clk domain
       going on
   * - ``read_first_cycle_after_reg_rst_n``
     - ``reset_reg``
     - a read in the first cycle after ``reg_rst_n`` alone returns the held
       copy, and zero when ``rst_n`` came after that copy
   * - ``id``
     - ``reset_both``
     - ID in one cycle in every clk-domain state: running, in ``rst_n`` and
       in the first cycle after it
   * - ``both_resets``
     - ``reset_both``
     - both resets falling together in traffic after a snapshot while
       counting, the counters zero in the first cycle after both and again
       in traffic, then a snapshot while counting
   * - reads of ID in every run
     - all
     - 0x1FEC0101, printed once as block code and revision

Results on the revision 1.1 RTL
-------------------------------

``make r11-bench SIGNOFF_CORES=2`` (``build/signoff/r11-bench``) passes
lock, design and bench, 16 of 16 bench items, with 5.50 s of simulation for
the twelve runs (4.36 s in the same folder before these cases, when every run
failed only on ID). ``make r11-mutants
SIGNOFF_CORES=2`` (``build/signoff/r11-mutants``) passes lock, design,
bench, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - runs passed
     - 12 of 12
     - all
   * - named cases passed
     - 8 of 8, and ID in every run
     - all
   * - simulation, twelve runs
     - 5.50 s (5.17 s in ``r11-mutants``)
     - 40 s
   * - lines
     - 877 of 879 (99.8%)
     - 90%
   * - branches
     - 324 of 326 (99.4%)
     - 90%
   * - mutants, all
     - 28 of 30 (1 more proved equivalent)
     - 26
   * - mutants, control
     - 18 of 20
     - 14

Coverage misses only ``output_stage.sv`` lines 139 and 140 and the else arm
of ``cap_ring.sv`` line 62. Every line and branch of ``register_file.sv`` is
reached.

The race lines of ``reset_clk`` show both outcomes on either side of the seen
edge::

  race: read of 10 acknowledged in reg_clk cycle 3849, reset seen in cycle 3850 or 3851: last snapshot
  race: read of 10 acknowledged in reg_clk cycle 3902, reset seen in cycle 3902 or 3903: last snapshot
  race: read of 10 acknowledged in reg_clk cycle 3958, reset seen in cycle 3953 or 3954: waited, cleared
  race: read of 10 acknowledged in reg_clk cycle 4174, reset seen in cycle 4174 or 4175: last snapshot
  race: SNAPSHOT acknowledged in reg_clk cycle 4447, reset seen in cycle 4441 or 4442: waited, copy taken after the reset
  race: SNAPSHOT acknowledged in reg_clk cycle 4497, reset seen in cycle 4497 or 4498: copy taken before the reset

Of the 20 race accesses (9 reads and 11 SNAPSHOT writes), 3 reads and 6
writes are acknowledged at or before the first seen edge, 4 of them at that
edge, and 11 wait. None is acknowledged at the third edge, since the
simulated synchronizer resolves on the second.

The four survivors are the four of the 1.0 release, and each stays with its
reason in the design review:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason (design review)
   * - 7
     - ``cap_ring.sv`` 221, ``landing_index_held[0]`` stuck at 1
     - T3: the refilled slot belongs to codeword *N* + 3, which row 0 refills
       again before any row reaches it
   * - 14
     - ``candidate_select.sv`` 28, one key bit of the compare of patterns 6
       and 7 inverted
     - T4: pattern 4 gives the same flips with the lower key and wins the
       next compare
   * - 99
     - ``delay_lines.sv`` 46, row 0 column 0 macro reads on every BIST cycle
     - T6: only the BIST checker reads the data during BIST
   * - 100
     - ``phase_lock.sv`` 109, bit 3 of the row 1 against row 2 codeword
       distance at 0
     - T5: the distance stays between -1 and 5 codewords within the
       specification

The draw placed no mutant in the new clear logic of ``register_file.sv``.
The run of the 1.0 RTL below stands in for it.

The 1.0 RTL against the 1.1 bench
---------------------------------

``build/r11_bench_trial`` holds a copy of ``build/r11/src`` without
``eco/register_file.patch``, so its RTL equals ``rtl/``, with its own design
description and configuration (``signoff run
build/r11_bench_trial/trial.toml --only design,bench -j 2 --out
build/r11_bench_trial/signoff``). All twelve runs fail on their first ID
read::

  MISMATCH edge 131 (124000 ps): read of 00 expected 1fec0101 (mask ffffffff) observed 1fec0100

The 1.0 RTL keeps the held words through ``rst_n``, so every read that
expects the clear returns the last snapshot instead::

  MISMATCH edge 36879 (34704000 ps): read of 10 expected 00000000 (mask ffffffff) observed 00000704
  MISMATCH edge 41003 (38584000 ps): read of 10 expected 00000000 (mask ffffffff) observed 000006c8
  MISMATCH edge 47868 (45044000 ps): read of 10 expected 00000000 (mask ffffffff) observed 00000017
  MISMATCH edge 49802 (46864000 ps): read of 10 (waited, cleared) expected 00000000 observed 00000016
  MISMATCH edge 41874 (39404000 ps): read of 10 expected 00000000 (mask ffffffff) observed 00001273
  MISMATCH edge 36337 (34194000 ps): read of 10 expected 00000000 (mask ffffffff) observed 00000147

.. list-table::
   :header-rows: 1

   * - Case
     - 1.1 RTL
     - 1.0 RTL
   * - ``rst_n_mid_traffic``
     - pass
     - fail, 9 mismatches
   * - ``read_in_flight_at_rst_n``
     - pass
     - fail, 20
   * - ``snapshot_in_flight_at_rst_n``
     - pass
     - fail, 6
   * - ``read_first_cycle_after_rst_n``
     - pass
     - fail, 8
   * - ``reg_rst_n_mid_traffic``
     - pass
     - pass
   * - ``read_first_cycle_after_reg_rst_n``
     - pass
     - fail, 4
   * - ``id``
     - pass
     - fail, 4
   * - ``both_resets``
     - pass
     - fail, 7

``reg_rst_n_mid_traffic`` passes on both, since ``reg_rst_n`` alone left the
counters as they were in 1.0 too. Every mismatch outside the named cases is
an ID read (24 in each reset run, 1 or 2 in the others), so the output
streams, latency, settings, APPLY_CODEWORD, STATUS, BIST and the 1.0 counter
checks all still pass on the 1.0 RTL.

SNAPSHOT cut by ``reg_rst_n``
-----------------------------

The case ``snapshot_in_flight_at_reg_rst_n`` was written for the interface
row "a SNAPSHOT in flight when ``reg_rst_n`` falls" and the Counters section
of the specification, at the end of ``reset_reg``, and run once on the
revision 1.1 RTL. It fails there, so its model and bench changes are not in
``eco/model.patch`` and ``eco/testbench.patch``.

``reg_rst_n`` (40 ns) falls 5 ns into each of the first four ``reg_clk``
cycles of a SNAPSHOT write. Cycle 0 is the cycle in which the write is
driven, so the request has risen from cycle 1 on. Sixteen soft beats ahead
of each write move the corrected and uncorrectable counts past the last
copy. The four falls are made once with the clear set (``rst_n`` before, no
SNAPSHOT after it) and once with it cleared (a SNAPSHOT of settled counts
before). The counter reads after the reset expect the last snapshot for a
fall in cycle 0, the copy of the cut write from cycle 1 on, and zero while
the clear is set. The documents do not give the acknowledge cycle of a
SNAPSHOT, so in cycles 2 and 3 its ``reg_ack`` may have risen before the
fall. The reads then take the acknowledged outcome where the bench saw that
``reg_ack`` and the lost one where it did not. In the model a cut write
changes the held words but never ends the clear.

.. list-table::
   :header-rows: 1

   * - Fall in cycle
     - Clear set
     - Clear cleared
   * - 0
     - 0, pass
     - 0x34 (last snapshot), pass
   * - 1
     - 0, pass
     - 0x7B (copy), pass
   * - 2
     - 0 (lost), pass
     - 0xAB (copy), pass
   * - 3
     - 0 (lost), fail with 0x1A
     - 0xD5 (copy), pass

The values are CORRECTED. ``signoff run`` (``--only lock,design,bench -j
2``) passed 15 of 16 bench items, with 6.59 s of simulation for the twelve
runs. ``reset_reg`` failed on these lines alone::

  cut: read of 10 after a SNAPSHOT issued in reg_clk cycle 4390 with reg_rst_n falling in its cycle 3, lost: expected 00000000
  MISMATCH edge 46794 (44034000 ps): read of 10 after a SNAPSHOT cut by reg_rst_n (lost) expected 00000000 observed 0000001a
  MISMATCH edge 46816 (44054000 ps): read of 11 after a SNAPSHOT cut by reg_rst_n (lost) expected 00000000 observed 00000006
  case snapshot_in_flight_at_reg_rst_n: edges 42628 to 52408, 68 register accesses, 2 mismatches, FAIL

The synchronized acknowledge of the write arrives in cycle 3, so
``snapshot_landed`` is high at the edge that ends it. The reg_clk flops
have a synchronous reset, so that edge clears ``snapshot_request`` and holds
``reg_ack`` low, but ``counters_cleared``, which has no reset, is removed by
``snapshot_landed`` at the same edge. The write is never acknowledged, yet
the clear ends, and the reads return the copy where the documents give zero.
For a fall in cycles 1 and 2 the request is reset before the acknowledge
arrives, and the clear stays.

The documents stand, and the RTL patch was changed: the clear now ends at
the edge that acknowledges the SNAPSHOT write (``rst_n && accept &&
snapshot_write``), so a write that ``reg_rst_n`` cuts off leaves it set. With
that patch and the case in the bench, ``make r11-bench`` (``--only
lock,design,bench -j 2``, out folder ``build/signoff/r11-bench``) passed 16
of 16 bench items::

  case snapshot_in_flight_at_reg_rst_n: edges 42628 to 52408, 68 register accesses, 0 mismatches, PASS

Open points
-----------

The interface does not give the edge of the copy for a SNAPSHOT that waits
through ``rst_n`` beyond taking the counts since the reset. The bench keeps
the counts since the reset at zero until the reads that follow, so both
outcomes read zero there. The end of the clear by the acknowledge of that
write is therefore not told apart from the next SNAPSHOT ending it.

With the port's one-cycle acknowledge, both counter reads issued before
``rst_n`` fell were acknowledged at or before the seen edge. The waiting
outcome was reached by reads issued after the fall, one of them before the
seen edge behind a SNAPSHOT (cycle 4121) and the others at or after that
edge.

The lower bound on a clk-side acknowledge after the reset is taken as the
edge after the first edge at which the reset can be seen no longer, which is
how the bench reads "acknowledged once the reset is no longer seen". No run
found the RTL and the documents in disagreement.

With the second RTL patch and the E5 case in the bench, ``make r11-mutants``
(``--only lock,design,bench,coverage,mutants -j 2``, out folder
``build/signoff/r11-mutants``) passed every check it ran: bench 16 of 16,
coverage 3 of 3 items, mutants 93.3% of all (28 of 30) and 90% of control
(18 of 20), with the same four survivors as 1.0 (7, 14, 99 and 100).

The 1.0 bench on the 1.1 netlist
--------------------------------

``make r11-bench-1v0 SIGNOFF_CORES=2`` ran the 1.0 configuration's
``gatesim`` on the final database of ``run_r11_7557323`` (out folder
``build/signoff/r11-bench-1v0``). It failed, as it must, and only on the ID
register::

    FAIL  gatesim      12 of 24 items passed, 441 s
        fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH edge 131 (124000 ps): read of 00 expected 1fec0100 (mask ffffffff) observed 1fec0101; ...
    run workload: 3607 edges, 1801 input beats, 1801 output beats, 13 register accesses, 1 mismatches

Every one of the 48 runs of the twelve failing items ran to its end, and
their logs hold 284 MISMATCH lines, all of them ``read of 00 expected
1fec0100 ... observed 1fec0101``; no data beat, latency figure or other
register read differed (``grep MISMATCH`` over the run logs, with the lines
that name another address counted: 0). The 12 items that passed are the same
twelve runs on the 1.0 synthesized netlist, which the 1.0 configuration
names as its ``synth``; the 12 that failed are the runs on the 1.1 final
netlist. The 1.0 bench
reads the four counters only after a SNAPSHOT, where 1.0 left them
undefined, so it cannot see the second change (counters read zero from the
clk-domain reset until the first SNAPSHOT); the 1.1 bench's named cases
cover that change, on RTL and on the 1.1 netlist (``gatesim`` of the 1.1
sign-off).
