Run run_35c3ce6: second pass, with a timing ECO on the routed database
=====================================================================

The RTL of commit a0231e2 (cap ring entries in a packed array, BIST mask
taken with the synchronized done) was taken from synthesis to detailed
routing with the flow of commit 6e60fdd (``make route``, eight threads), and
then through the timing ECO and the final stage of commit c077f01 (``make
final``, twelve threads). The sign-off run is ``signoff run --record`` at
commit 35c3ce6, whose bench has the new ``test=bist_status`` run; the
layout inputs of 35c3ce6 equal those of c077f01.

Changes that this run tested
----------------------------

The first pass (``run_dd7008b``) left setup, hold, removal and slew misses
of up to 19 ps after detailed routing. This pass repairs setup with 15 ps of
margin and slew with 10 ps at global route, and adds an ECO stage: one
session a mode on the extracted routed layout, then a reroute of every net.
The constraints are read after the parasitics in the ECO sessions. Read the
other way round, the port paths came out 6 ps better than sign-off's
(``scan_in[5]`` hold at -11.3 ps against -17.3 ps), because the mean clock
arrival that the port budgets ask for keeps the nets' reduced models.

Rerouting with the old wires left in was tried on the first pass's
database and stood at 1,031,456 violations at 30% of the first iteration. With
every signal wire cleared the router started as a fresh route does (4,586 at
30%) and ended with none.

The shift audit of the first pass had not hung: run alone on that database
it finished in 24.6 minutes. It was ended by hand at 20. In this run it
finished inside the sign-off run (2,180 s for the clocks check).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Hold buffers added
   * - placement (ideal clocks)
     - +2.2
     - not timed
     - 0
   * - clock trees, before repair
     - -94.0
     - -64.5
     - 0
   * - setup repair, hold in every mode
     - +0.1
     - +4.1
     - 7,432
   * - global route, after repair
     - +10.7
     - +5.0
     - 60
   * - detailed route, extracted (func)
     - +8.9
     - -1.4 (capture -13.1, shift -1.3)
     - 0
   * - ECO sessions (estimate for new nets)
     - +14.4
     - +8.0
     - 467
   * - sign-off, worst mode and corner
     - +9.2 (func SS)
     - +4.5 (func, bist, capture at FF)
     - 

Global route had no overflow (28.4% usage), and both detailed routes ended
with 0 violations (526,612 um, then 528,539 um of wire).

Sign-off
--------

``SIGNOFF FAIL``. Every check but two failed only on rows of
``signoff/pending`` that this run showed to be stale, and those rows are
removed. Setup, hold and removal pass in every mode and corner, slew and
capacitance pass, the static drop is 2.37% on VDD and 2.13% on VSS, the RTL
comparison and the four constraint checks pass::

    FAIL  electrical   24 of 26 items passed
    OPEN  crossings    9 of 10 items passed
    port_buffers fail 2 ports meet logic with no buffer or pad between: bist_done, bist_fail
    qualified/u_register_file.applied_settings* fail u_register_file.bist_status_mask[0] takes
      u_bist.fail_mask with no select, enable or clock gate that follows from a listed
      synchroniser out of clk (data that is only flagged valid is of the scheme other)

Still open:

- ``bist_done`` and ``bist_fail`` reach their ports from NOR2 gates that
  also feed the register file. Placement's ``buffer_ports`` did not buffer
  them in this run. The first pass had no such miss, and the cause is not
  yet known.
- The BIST mask crossing still fails after the RTL change. The mask's enable
  is now the synchronized done and the inverted status bit, yet the check
  classes the crossing as data that is only flagged valid. This is not yet
  understood.

The project's reports and netlist simulations ran on the final database and
netlist and all pass: utilization 60.15%, SLVT 9.54%, hold buffers 5.76% of
cell area (8,678), shift-group share 29.4% at most, clk insertion 330.8 ps
mean with 54.8 ps of skew at SS, shift IR 0.67% (VDD) and 1.00% (VSS), scan
flush of 16 chains (9,349 flops), four-state reset, and BIST on the final
netlist, each broken variant failing as it should.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run_dd7008b
     - run_35c3ce6
   * - setup, func SS / TT / FF (ps)
     - -11.9 / +159 / +236
     - +9.2 / +190 / +256
   * - setup, bist SS (ps)
     - +10.8
     - +24.5
   * - hold, worst of func, bist, capture (SS / TT / FF, ps)
     - -18.5 / -16.2 / -10.7
     - +10.6 / +8.1 / +4.5
   * - hold, shift (SS / TT / FF, ps)
     - +6.3 / +1.2 / -1.6
     - +23.1 / +12.6 / +7.7
   * - static IR, VDD / VSS
     - 2.48% / 2.48%
     - 2.37% / 2.13%
   * - cells placed and routed
     - 80,358
     - 83,450
   * - utilization routed
     - 59.1%
     - 60.2%
   * - power at TT
     - 61.1 mW
     - 62.3 mW
   * - clock skew at SS
     - 48 ps
     - 51 ps
   * - SLVT share
     - 7.95%
     - 9.54%

The macros' timing views are typical only, so macro paths and every power
and IR figure are estimates.
