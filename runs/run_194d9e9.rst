Run run_194d9e9: third pass, from synthesis, with the BIST mask gate and the port buffers
======================================================================================

The RTL of commit 5f5b238 (BIST fail mask gated by ``bist_en`` into the
register file) was taken from synthesis through the timing ECO with the flow
of that commit (``make final THREADS=12``), which is the first to run the
placement stage's port buffers on ``bist_done`` and ``bist_fail``. The final
stage was then run again with commit 194d9e9, which renames the nets at those
two ports (see below). The sign-off run is ``signoff run --record -j 8`` at
commit 194d9e9 with an empty ``signoff/pending``.

Changes that this run tested
----------------------------

- ``crossings`` of ``run_35c3ce6`` still found no qualifier for
  ``u_register_file.bist_status_mask``. Its rows in ``crossings.tsv`` were
  the only qualified crossings present in func mode as well as in bist mode.
  In func mode ``bist_en`` is held low, so ``bist_done`` is a constant, the
  done synchronizer carries no crossing, and nothing qualifies the
  controller's mask, which is still live there. ``bist_fail`` was already
  gated by ``bist_en`` and passed. With the mask gated in the same way, a
  ``--only crossings`` run on this netlist's clock-tree database had no
  qualified failure.
- The placement stage's port buffers on ``bist_done`` and ``bist_fail``
  went through the layout for the first time. The inner net kept the port's
  name, so the written Verilog read ``bist_done_buffer (.A(bist_done),
  .Y(bist_done_port))`` with ``assign bist_done = bist_done_port``: the port
  was driven twice, by its gate and through the buffer. This was read in
  ``final.v`` before the sign-off run, and that run was stopped. The final
  stage now renames the inner net to ``<port>_core`` and gives the port's
  net the port's name. It changes names only, no wire or cell, and the final
  stage was rerun from the same ``8_eco.odb``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Hold buffers added
   * - placement (ideal clocks)
     - +2.9
     - not timed
     - 0
   * - clock trees, before repair
     - -89.6
     - -55.9
     - 0
   * - setup repair, hold in every mode
     - -0.3
     - +4.6
     - 5,717
   * - global route, after repair
     - -8.5 (9 endpoints, -47 ps in all)
     - +5.0
     - 40
   * - detailed route, extracted (func)
     - +2.4
     - -8.3 (capture -7.2, shift +0.5)
     - 0
   * - ECO sessions (estimate for new nets)
     - +10.1
     - +8.0
     - 974
   * - sign-off, worst mode and corner
     - +8.8 (func SS)
     - +6.5 (func, bist, capture at FF)
     -

Global route had no overflow (27.8% usage). Detailed routing ended with 0
violations (520,172 um), and the ECO's reroute from the global routes also
with 0 (521,255 um). Global route left 9 endpoints short by up to 8.5 ps,
all in ``u_injector.u_cap_ring``. Detailed routing was started with them,
since the previous pass gained on extraction and the ECO's func session
repairs setup with 10 ps of margin; the extracted figure was +2.4 ps. The ECO
sessions added 864 hold buffers in func, 97 in capture and 13 in shift.

Sign-off
--------

The first whole run on this layout, with the two old rows still in
``signoff/pending``, failed on those rows alone::

    FAIL  crossings    10 of 11 items passed
            fail pending/qualified/*: nothing fails under the pending row albiorix_ifec:crossings:qualified/*: remove the row
    FAIL  electrical   25 of 26 items passed
            fail pending/port_buffers: nothing fails under the pending row albiorix_ifec:electrical:port_buffers: remove the row
    qualified/u_register_file.applied_settings* pass 242 crossings
    port_buffers pass 0 ports meet logic with no buffer or pad between

Both rows were removed, and the whole run was repeated with ``--record``.
Its figures equal the first run's::

    SIGNOFF PASS albiorix_ifec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's reports and netlist simulations ran on the final database and
netlist (the targets of ``OWN_CHECKS`` in the Makefile) and all pass:
utilization 59.36%, SLVT 8.04%, hold buffers 4.53% of cell area (6,744),
shift-group share 30.8% at most (tile 1,1), clk insertion 301.5 ps mean with
66.4 ps of skew at SS in func, shift IR 0.69% (VDD) and 0.86% (VSS), scan
flush of 16 chains (9,349 flops), four-state reset and BIST on the final
netlist, each broken variant failing as it should.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run_35c3ce6
     - run_194d9e9
   * - setup, func SS / TT / FF (ps)
     - +9.2 / +190 / +256
     - +8.8 / +184 / +268
   * - setup, bist SS (ps)
     - +24.5
     - +11.4
   * - setup, shift / capture SS (ns)
     - +2.094 / +1.415
     - +2.079 / +1.444
   * - hold, func and bist (SS / TT / FF, ps)
     - +10.6 / +11.3 / +4.5
     - +9.4 / +12.0 / +6.5
   * - hold, capture (SS / TT / FF, ps)
     - +11.0 / +8.1 / +4.5
     - +10.3 / +10.7 / +6.5
   * - hold, shift (SS / TT / FF, ps)
     - +23.1 / +12.6 / +7.7
     - +25.4 / +13.5 / +7.8
   * - static IR, VDD / VSS
     - 2.37% / 2.13%
     - 1.66% / 2.31%
   * - cells synthesized / placed and routed
     - 70,863 / 83,450
     - 71,191 / 81,753
   * - utilization routed
     - 60.2%
     - 59.4%
   * - die
     - 131.3 x 194.4 um
     - 131.8 x 194.4 um
   * - power at TT
     - 62.3 mW
     - 61.5 mW
   * - clock skew at SS (signoff)
     - 51 ps
     - 76 ps
   * - SLVT share
     - 9.54%
     - 8.04%
   * - hold buffers, share of cell area
     - 5.76%
     - 4.53%

The macros' timing views are typical only, so macro paths and every power
and IR figure are estimates. The VSS drop is 2.31% against the
specification's 2.4%, 0.09 points of margin.

Not judged or not full
----------------------

- ``rtl`` rests 16 of 30,191 compare points (parity and syndrome registers of
  ``u_decoder0``) on 20,000 random cycles, not on a proof.
- ``drc`` ran the deck on 56 of the die's 280 windows, and 30,937 markers in
  17 rules that stock blocks also break are not judged. The kit has no LVS
  deck, so ``lvs`` traced metal and vias to the cells' pins only.
- Six mutants survive (27 of 30 caught, 17 of 20 in the control group). They
  are listed in the README with the reason each has no killing test.

