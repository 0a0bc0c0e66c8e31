Integration notes
=================

Albiorix-IFEC is delivered as one hardened ASAP7 block, 131.76 x 194.4 um,
with twelve ``fakeregfile_128x64`` macros inside. The chip carries sixteen
copies, one for each 200G lane. The data inputs abut the receive DSP on the
west edge, the data outputs cross a channel to the transmit precoder on the
east edge, and the register port, clocks, resets and test pins are on the
south edge. Signals use M1 to M7 inside the block, and M8 and M9 carry only
the power mesh. Every figure below comes from run_073dc07, the release run
(which repeats every figure of run_a0c6e75), unless another run is named.

Hand-off views
--------------

``make gds`` streams the layout from the final database, and ``make views
RUN=<run>`` then builds every other view from that database into
``build/albiorix_ifec/handoff/``. Each step is keyed on the content of its
inputs, so a rerun on an unchanged database only rewrites the manifest. The
manifest (``manifest.csv``) lists every file with its size, SHA-256, content,
commit and run.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
   * - layout
     - ``albiorix_ifec.gds``
     - ``make gds``, copied by ``make views``
   * - abstract
     - ``albiorix_ifec.lef``
     - ``make views``
   * - netlist, and netlist with supply pins
     - ``albiorix_ifec.v``, ``albiorix_ifec.pg.v``
     - ``make views``
   * - parasitics, slow and fast corner
     - ``albiorix_ifec_slow.spef``, ``albiorix_ifec_fast.spef``
     - ``make views``
   * - timing models, func mode, SS, TT and FF
     - ``albiorix_ifec_func_SS.lib`` and the like
     - ``make views``
   * - model checks
     - ``model_check_SS.txt`` and the like
     - ``make views-model-check``
   * - constraints, one file for each mode
     - ``albiorix_ifec.func.sdc`` and the like
     - ``make views``
   * - workload power by macros, clock tree, flops and logic
     - ``power_func_TT.txt``
     - ``make views``
   * - shift-group share per 48 um tile
     - ``shift_group_share.txt``
     - ``make views`` (``make report-shift-groups``)
   * - shift group of every output and reset port
     - ``shift_groups.csv``
     - ``make views``, from ``SHIFT_GROUP_TABLE``
   * - IR maps of VDD and VSS with the bump pads: func at the workload power
       and at 1.25 times it (drawn from the sign-off ``ir`` voltages), shift
       (OpenROAD ``analyze_power_grid``), each with its worst drop per 48 um
       tile, and the tiles of all three joined
     - ``ir/func.png``, ``ir/func_125.png``, ``ir/shift.png``, their ``.csv``
       tables, ``ir/ir_tiles.csv``
     - ``make ir-maps``, collected by ``make views``
   * - bump alignment sweep, where it was run
     - ``ir/bump_sweep.csv``
     - ``make ir-sweep``, collected by ``make views``
   * - pin list and pin table
     - ``pins.csv``, ``pin_table.inc``
     - ``make views``, ``make integration-pin-table``

The workload power reads the activity that the bench recorded on the final
netlist during ``make signoff`` (``WORKLOAD_ACTIVITY``). The port shift-group
table and the IR maps are made by their own rules. Where either is absent,
the manifest fails and names it; only the bump sweep is optional.

Revision 1.1 views against 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make r11-views R11_RUN=run_r11_7557323`` builds the same views from the
revision 1.1 database into ``build/r11/handoff/``, with the 1.0 rules. Each
file was compared byte for byte (``cmp``, and ``diff`` for the line counts)
with the views that ``make views RUN=run_1v0_rebuild`` built from the
rebuilt 1.0 database:

.. list-table::
   :header-rows: 1

   * - View
     - 1.1 against 1.0
     - What the top level does
   * - layout (GDS)
     - differs
     - takes the 1.1 file
   * - abstract (LEF): size, signal pins, supply straps, obstructions
     - identical, byte for byte
     - keeps the 1.0 file
   * - pin list (``pins.csv``)
     - identical, byte for byte
     - keeps the 1.0 floorplan
   * - pin table (``pin_table.inc``)
     - identical rows; its first line names the run it came from
     - keeps the 1.0 floorplan
   * - shift group of every port (``shift_groups.csv``)
     - identical, byte for byte
     - keeps the 1.0 file
   * - netlists (``.v``, ``.pg.v``)
     - differ (new cones, flag, buffers and spare cells)
     - takes the 1.1 files
   * - parasitics, slow and fast
     - differ (every signal net was routed again)
     - takes the 1.1 files
   * - timing models, func at SS, TT and FF
     - differ; each passes its model check (1,360 ports within budget and
       within 3 ps of the block's own timing)
     - takes the 1.1 files
   * - workload power by group
     - differs by under 0.01 mW a group (clock tree 9.081 against 9.077 mW,
       logic 15.147 against 15.142 mW)
     - takes the 1.1 file
   * - constraints, one file for each mode
     - differ in the header's run and in the block's clock latency only:
       func and bist ``clk`` 261.7 against 259.7 ps and ``reg_clk`` 305.7
       against 304.0 ps; shift ``scan_clk0`` to ``scan_clk3`` within 0.6 ps;
       capture ``scan_clk`` 260.9 against 260.8 ps
     - see below
   * - shift-group share per tile
     - differs in its figures (the reported maximum is 31.2% in tile 2,3 in
       both)
     - report only

The revision's plan keeps the top level's SDC. Every other line of the four
mode files is the same, but the clock latency that the top balances against
moved by up to 2.0 ps, because the ECO routed every signal net again and the
leaf clock nets with them. A top level that keeps the 1.0 files is that far
off on the block's clock arrival; it takes the 1.1 files, or adds the
difference to its own margin. This is an open item of revision 1.1.

``make r11-views-compare`` reads the two abstracts and the two pin lists and
passes only where size, every signal pin's layer and shapes, the supply pins
and the obstructions agree and every pin of the table lies where it lay::

    VIEWS COMPARE PASS (1.1 as 1.0: SIZE 131.760 BY 194.400, 1405 signal pins, 2 supply pins, OBS on 7 layers, 1405 pins in the pin table)

``make r11-views-compare-broken`` runs the comparison on a copy of the 1.1
abstract with ``in_hard[0]`` one track (0.048 um) south, made by
``tests/cases/lef_moved_pin.py``, and passes only if the comparison fails on
that pin alone::

    DIFF abstract pin in_hard[0]: M4 (0.000 192.144 0.096 192.168) in 1.0, M4 (0.000 192.096 0.096 192.120) in 1.1
    VIEWS COMPARE FAIL (1 difference of 1.1 from 1.0, 0 files not read)
    VIEWS COMPARE BROKEN PASS (the comparison fails on the moved pin alone)

Abstract
~~~~~~~~

The abstract is written by OpenROAD (``write_abstract_lef
-bloat_occupied_layers``) and then fixed up by
``scripts/views/lef_abstract.py``. OpenROAD covers every occupied layer with
one obstruction, implant layers and M8 and M9 included, and gives VDD and VSS
their M9 straps but only 40 nm stubs of the M8 and M7 straps at the die edge.
The fixed abstract keeps one obstruction over the whole block on each of M1
to M7, none above, and gives VDD and VSS exactly their M8 and M9 straps as
pins (12 on M8 and 8 on M9 for each net, 2 um wide). The signal pins are
unchanged. The abstract carries no antenna data.

Pins
----

Pins are placed on M4 on the west and east edges and on M5 on the south edge.
The table is generated by ``scripts/views/pin_table.py`` from a pin list,
which is the final DEF until the pins are frozen in a committed table. Each
row is a run of one bus along one edge, positions are the pin centres along
the edge in um from the die origin, and the pitch varies within a run
because every pin sits on a routing track. Within each half of the west edge
every bit's ``in_hard`` pin lies next to its three ``in_rel`` pins, codeword 0
in the north half and codeword 1 in the south half.

.. include:: pin_table.inc

Timing
------

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
   * - ``clk``
     - 941 ps
     - func, bist
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - func, bist
   * - ``scan_clk0`` to ``scan_clk3``
     - 4 ns, rising edges at 0, 1, 2 and 3 ns
     - shift
   * - ``scan_clk`` on ``clk`` and ``reg_clk``
     - 4 ns
     - capture

The top level may use the outside share of each port's cycle given below.
Each share counts from the clock edge at the block's register nearest the mean
clock arrival, so the top must balance its tree to the block's insertion
delay. Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside share (max)
     - Minimum outside delay
   * - ``in_valid``, ``in_marker``, ``in_hard``, ``in_rel``
     - ``clk``
     - 375 ps
     - 0
   * - ``out_valid``, ``out_data``
     - ``clk``
     - 420 ps
     - 0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 5 ns
     - 0
   * - test pins in func and bist
     - ``clk``
     - 376.4 ps (0.4 of the period)
     - 0
   * - scan pins and every other pin in shift and capture
     - the mode's clock
     - 1.6 ns
     - 0

The loads assumed on the outputs are 5 fF on ``out_*`` and 3 fF elsewhere.
``rst_n`` and ``reg_rst_n`` are asynchronous and reach only the reset
synchronizers. Their skew to the clocks is bounded to one ``clk`` period and
has no hold relation. Every path between ``clk`` and ``reg_clk`` is bounded
to one ``clk`` period inside the block and needs no relation between the two
sources.

The register that the budgets count from sees the clocks as follows
(extracted layout, no derate, from the own-timing sessions of ``make
views``).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 259.7 ps
     - 200.3 ps
     - 165.7 ps
   * - ``reg_clk``
     - 304.0 ps
     - 225.0 ps
     - 178.9 ps

Constraints for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``albiorix_ifec.<mode>.sdc`` is written for each mode by OpenSTA from the
project's constraints on the final layout at SS, and reduced by
``scripts/views/handoff_sdc.py``. It differs from the flow's constraints in
these points:

* The flow counts every port budget from a reference register (``-reference_pin``)
  chosen on the propagated tree. The hand-off file has ideal clocks at the
  block's clock ports, each with a ``set_clock_latency`` of that register's
  arrival at SS, so the budgets count from the same edge.
* It has no driving cell, no derate and nothing that names a pin, cell or net
  inside the block. The macros' wider derate, the held macro outputs and the
  scan flops' disabled D checks in shift mode are the block's own sign-off.
* In shift mode every output is already assigned to the shift clock of the
  group of the fixed rule (``constraints/shift_groups.tcl``, table in
  ``doc/shift_groups.csv``), which the clock-tree stage holds, and each reset
  to the group of its synchronizers.

Timing models
~~~~~~~~~~~~~

Each model is written by OpenSTA (``write_timing_model``) in a session with
one corner loaded, from the extracted layout and the func constraints without
``set_driving_cell`` and without ``set_load``. A driving cell is counted into
every arc of the model, the clock port's included, and a load is counted
again on top of the table index, so both are left to the top level.

The models need these caveats:

* The register file macros have a typical-only timing view, read at every
  corner, so every figure on a macro path is an estimate. The block's own
  sign-off doubles the OCV derate on the macros for that reason.
* A model carries no OCV derate. The block's own sign-off applies 5% on cell
  and net delays. The top must derate the model's arcs itself.
* The clock-to-output tables are indexed by the total output net capacitance,
  and each output pin's capacitance in the model is the wire inside the block
  between the port buffer and the pin (up to about 6 fF on ``out_data``). The
  top's timer must add the pin capacitance to its own load, or the
  clock-to-output times read up to 20 ps short at SS.
* The models cover func mode only. Test modes are timed with the block's own
  netlist and parasitics.

``make views-model-check`` compares each model with the port budgets above
and with the block's own timing at the same corner, taken from a separate
session without derates. The worst setup arcs and clock-to-output times and
their margins were as follows. Every one of the 1,360 data and register ports
agreed with the block's own slack within 3 ps (input setup within 0.1 ps).

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - SS margin
     - TT margin
     - FF margin
   * - ``in_valid`` (worst input)
     - setup 28.0 / 8.3 / -0.7 ps
     - 248.3 ps
     - 327.4 ps
     - 370.9 ps
   * - ``out_data``
     - clock-to-output 445.9 / 331.3 / 267.3 ps
     - 304.8 ps
     - 360.0 ps
     - 389.4 ps
   * - ``reg_rdata``
     - clock-to-output 455.1 / 329.3 / 255.8 ps
     - 4,819 ps
     - 4,866 ps
     - 4,893 ps

A model written at SS from the flow's own constraints
(``tests/cases/model_driving_cell.sdc``, with the BUFx4 driving cell and the
loads) fails the check, as ``make views-model-check-broken`` shows::

    in_hard        setup              256      -80.3    277.8          358.2      338.2        +23.3
    out_data       clock-to-output    256      469.2    749.2          279.9      322.7        -45.2
    reg_rdata      clock-to-output     32      460.4   5270.5         4810.2     4830.9        -21.2
    MODEL CHECK FAIL .../broken/albiorix_ifec_func_SS.lib (1360 ports differ from the block's own timing by more than 3.0 ps)

Parasitics
~~~~~~~~~~

The SPEF is extracted by OpenRCX with the kit's ``rcx_patterns.rules`` and the
via resistances of the kit's ``setRC.tcl`` (V1 to V8). The kit's rules hold
one process corner, so a single extraction serves the slow and the fast
corner, and the two files are the same. The sign-off command extracts the
same way and uses one file for SS, TT and FF. It also sets V9 (6.3 ohm) and
V0, which touch no signal net, and its SS file equals the hand-off SPEF except
for the date line.

The outline (131.76 x 194.4 um), the macro origins and every pin's position,
layer and size were frozen with the netlist of run_194d9e9. The pins are
listed in ``flow/pins.csv``, and the floorplan check in CI holds every placed
design to that table, so a later netlist moves none of them.

Power
-----

The block has one supply, VDD at 0.7 V nominal (0.63 V at SS), and VSS. The
grid ends in an M8 and M9 mesh whose straps feed VDD and VSS bumps, each net
on a 48 um pitch, the two nets offset by 24 um, under pads of 16 um. The
static IR limit of 3% per rail is met by the block alone at 1.25 times the
workload power, that is 2.4% at the workload power. The drop of the chip's
own distribution above the bumps adds to it, so the chip budget must leave
the block its share.

.. list-table::
   :header-rows: 1

   * - Mode
     - Power
     - Static IR, VDD / VSS
     - Source
   * - func, workload
     - 61.1 mW (estimate)
     - 1.37% / 1.62% at the workload power
     - ``power_func_TT.txt``, sign-off ``ir``
   * - shift, every flop toggling at half the shift rate
     - not split
     - 0.57% / 0.61%
     - ``make report-ir-shift``
   * - capture, bist
     - not measured
     - not measured
     -

The func figure is computed by OpenSTA ``report_power`` at the typical corner
(TT, 0.7 V, 25 C) with the extracted parasitics and the workload activity of
the bench (full-rate random data, injector at its highest density). The
sign-off command gives 61.7 mW for the same workload.

.. list-table::
   :header-rows: 1

   * - Group
     - Power
   * - macros, 12 at 1.5 mW (specification)
     - 18.0 mW (estimate)
   * - macros, leakage of the Liberty view
     - 1.5 mW (estimate)
   * - clock tree
     - 9.1 mW
   * - flops
     - 17.4 mW
   * - logic
     - 15.1 mW
   * - total
     - 61.1 mW

The kit's macro view carries placeholder internal power (about 6 mW a macro
at this clock), so power is computed with a build-time copy of the view
without it, and each macro is counted at the specification's 1.5 mW.

Bump grid
~~~~~~~~~

The sign-off IR figures assume that the chip's VDD bumps lie at
(12 + 48i, 12 + 48j) um and its VSS bumps at (36 + 48i, 36 + 48j) um from the
block's lower left corner, each under a 16 um pad that feeds the block's M9
straps of its net. The block may be placed at any other offset of the bump
grid. Over every offset from 0 to 44 um in x and y, in 4 um steps, the
worst static drop at the workload power is 1.77% on VSS and 1.56% on VDD,
against 1.62% and 1.37% at the assumed alignment (run ``bump_alignment`` on
the database of ``run_073dc07``, OpenROAD ``analyze_power_grid``,
estimates; the table is ``ir/bump_sweep.csv`` of the hand-off). At 1.25
times the workload power these are 2.21% and 1.95%, within the block's 3%.
The drop of the chip's distribution above the bumps adds to them.

Resets
------

``rst_n`` resets the clk domain and ``reg_rst_n`` the reg_clk domain. Each is
asserted asynchronously and released through a two-stage synchronizer, and a
reset of one domain leaves the other running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Notes
   * - ``rst_n``
     - 4 ``reg_clk`` periods (40 ns)
     - the input register first samples at the third ``clk`` edge after
       release, and the first beat leaves 398 cycles later
   * - ``reg_rst_n``
     - 4 ``reg_clk`` periods (40 ns)
     - an access in the first cycle after release is ignored until the
       synchronizer releases

The register port does not acknowledge an access to a clk-side register
while the clk domain is in reset.

Test
----

Scan shift and capture
~~~~~~~~~~~~~~~~~~~~~~

There are 16 scan chains of 575 to 588 flops (9,349 in all in 1.0), four for
each shift group, with chain *c* in group *c* / 4 between ``scan_in[c]`` and
``scan_out[c]``. In revision 1.1 the counter clear flag
``u_register_file.counters_cleared`` is a scan flop in chain 2, right after
``u_register_file.shadow[59]``, so chain 2 is one flop longer (9,350 in all),
and every bit behind it arrives one shift later and inverted once more, since
the SDFH cells have only QN. Scan patterns made for 1.0 must be generated
again for 1.1 from its chain table (``build/r11/reports/scan_chains.csv``).
The tester runs a scan test in this order:

1. With every clock held low, raise ``test_mode``. It bypasses the reset
   synchronizers and holds the macros' write enables low, and it stays high
   through shift and capture.
2. With every clock low, raise ``scan_en`` to enter shift.
3. Shift with ``scan_clk0`` to ``scan_clk3`` at 4 ns, their rising edges 1 ns
   apart in that order, while ``clk`` and ``reg_clk`` stay low. ``scan_in[c]``
   and ``scan_out[c]`` are timed against the clock of chain *c*'s group, and
   every other output against the clock of its fixed shift group (Port shift
   groups below). Other inputs are held.
4. With every clock low, lower ``scan_en`` to enter capture.
5. Capture with ``clk`` and ``reg_clk`` as one 4 ns clock, pulsing only one of
   the two in any capture cycle and holding the other low. A pulse on both in
   one cycle can let a crossing register capture the new value instead of the
   old one through the skew between the two pins at the tester, which timing
   of a single capture clock cannot show.
6. With every clock low, raise ``scan_en`` again to shift the captured state
   out while the next pattern shifts in.
7. To leave scan, lower ``scan_en`` and then ``test_mode`` with every clock
   low, and assert both resets for their minimum length before functional
   use, because every register then holds scan data.

Port shift groups
~~~~~~~~~~~~~~~~~

Every register that drives an output, and both stages of each reset
synchronizer, belong to a fixed shift group. The tester strobes each output
at the shift clock of its group and changes each reset against it. The
clock-tree stage holds the rule and the shift-group report checks it on the
routed design, and ``doc/shift_groups.csv`` lists it port by port (generated
from ``constraints/shift_groups.tcl`` by ``make shift-group-table``).

.. list-table::
   :header-rows: 1

   * - Port
     - Shift group
     - Shift clock
   * - ``out_data[i]``, ``reg_rdata[i]``
     - *i* modulo 4
     - ``scan_clk``\ *g* for group *g*
   * - ``out_valid``, ``reg_ack``
     - 0
     - ``scan_clk0``
   * - ``bist_done``, ``bist_fail``
     - 1
     - ``scan_clk1``
   * - ``rst_n``
     - 2
     - ``scan_clk2``
   * - ``reg_rst_n``
     - 3
     - ``scan_clk3``
   * - ``scan_in[c]``, ``scan_out[c]``
     - *c* / 4
     - ``scan_clk``\ *c* / 4

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all twelve macros in parallel on ``clk``:

1. With ``clk`` running, ``test_mode`` and ``scan_en`` low, raise ``bist_en``.
   Beats sampled while it is high are dropped and the data in the delay lines
   is lost.
2. Wait for ``bist_done``, which rises within 1,400 cycles.
3. Read ``bist_fail`` while ``bist_done`` is high. Both outputs hold until
   ``bist_en`` falls and are low outside BIST.
4. Read the BIST_STATUS register until its done bit is set. It lags
   ``bist_done`` by a few ``reg_clk`` cycles (Albiorix-IFEC interface,
   Registers) and shows the failing macros.
5. Lower ``bist_en`` only after that read, because lowering it clears
   BIST_STATUS. The delay lines refill, and the first beat sampled after the
   fall leaves 398 cycles later.

Spare cells
-----------

Revision 1.1 carries 75 groups of spare cells, 993 cells in 97.3 um2, for
metal-only changes after tapeout. Every whole 48 um tile holds at least four
groups, and the register port, event counters, settings receiver, injector
control and the two decoders' candidate selects hold more. The mix, the
groups and the reasons for them are given in the specification (Spare
cells). ``build/r11/reports/spares.csv`` lists every spare cell with its
master, group, lower left corner in um and 48 um tile, and
``build/r11/reports/spares.txt`` gives the cells and area of each group and
tile.

.. list-table::
   :header-rows: 1

   * - Object
     - Name
   * - group
     - ``grid_<column>_<row>`` (24 um squares from the die origin),
       ``tile_<column>_<row>`` (48 um tiles), or ``<area>_<n>`` for
       ``register_port``, ``event_counters``, ``settings_receiver``,
       ``injector_control``, ``decoder0_select`` and ``decoder1_select``
   * - spare cell
     - ``spare_<group>_<cell>`` with ``<cell>`` one of ``inv_0``, ``inv_1``,
       ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``aoi21``,
       ``oai21``, ``aoi22``, ``oai22``, ``ao22``, ``flop``, ``tie_low`` and
       ``tie_high`` (for example ``spare_register_port_2_flop``)
   * - tie nets
     - ``spare_<group>_tie_low`` and ``spare_<group>_tie_high``

Only the groups of the register port, event counters, settings receiver and
injector control hold a flop, 18 in all.

.. list-table::
   :header-rows: 1

   * - Cell
     - Inputs
     - Tied
     - Output while tied
   * - ``INVx2``
     - A
     - low
     - Y high
   * - ``NAND2x1``
     - A, B
     - high
     - Y low
   * - ``NOR2x1``
     - A, B
     - low
     - Y high
   * - ``AOI21x1``, ``OAI21x1``
     - A1, A2, B
     - low
     - Y high
   * - ``AOI22x1``, ``OAI22x1``
     - A1, A2, B1, B2
     - low
     - Y high
   * - ``AO22x1``
     - A1, A2, B1, B2
     - low
     - Y low
   * - ``SDFHx1``
     - CLK, D, SE, SI
     - low
     - QN unknown, never clocked

Every spare and every tie net is dont_touch, and the spares are FIRM. Timed
flat at the top, the 18 spare flops appear as unclocked register pins in
OpenSTA's ``check_setup``. Their clocks are tied low and their outputs drive
nothing.

Taking a spare
~~~~~~~~~~~~~~

A metal-only change takes spares on a copy of the tapeout database:

1. Choose the nearest group that holds the cells of the fix, from
   ``spares.csv``.
2. Clear dont_touch on each spare that is taken and on the tie nets that its
   pins leave. OpenDB refuses to disconnect a pin of a dont_touch instance
   or net (ODB-0370, ODB-0372).
3. Disconnect each input that the fix uses from its tie net and connect it to
   its new signal. Connect the output to the pins that it must drive, after
   disconnecting them from their old driver. Inputs that the fix leaves
   alone stay tied, and since every group has both tie cells an input can
   also move from one tie net to the other.
4. Route again: ``global_route -start_incremental``, the connections of
   step 3, ``odb::dbWire_destroy`` on each touched net, ``global_route
   -end_incremental``, then ``odb::dbWire_destroy`` on every other signal
   net too, keeping its guides, and ``detailed_route`` with signals on M2 to
   M7 as in the release flow. No cell is placed, moved or sized, and the
   fill stays. A route of the touched nets alone, with the other nets on
   their old wires, has not ended clean on this block: in revision 1.1 it
   stood at 2,365,854 violations at 90% of the router's first iteration,
   and the revision's route clears every signal wire (``eco/route.tcl``).
5. Set dont_touch again on the spares and tie nets that remain.

Signals route on M2 to M7 and reach the cells' M1 pins through V1, so the
change redraws V1 to M7 alone. Every layer up to M1, and V7 to M9 with the
power mesh, stays as it is and keeps its masks. The sign-off configuration
of such a revision holds this with its ``[frozen]`` table (``keep`` with
``base_layers``) against the tapeout database.

A spare flop needs three more steps:

1. Join CLK to a leaf clock net, that is the net after a leaf clock
   multiplexer (``leaf_clock_mux_g<g>_<n>``) or after the leaf buffer that
   the multiplexer drives, on the tree of the clock that its logic runs on
   (``clk`` or ``reg_clk``). Functional and capture timing then see the same
   tree as the flops around it, and shift clocks it with group *g*.
2. Choose the group *g* so that the flop's tile stays within 35% of its
   flops in one group, and confirm it with ``make report-shift-groups`` on
   the new database. The group matters for that share alone. With SE on its
   tie the flop keeps taking D in shift, and its D checks are off in the
   shift constraints, as for every SDFH cell.
3. The flop has no reset pin. A reset is written into its D logic, as a
   synchronous reset like the design's own flops.

SE and SI stay on the low tie cell, so a flop that is taken into use stays
out of the 16 chains. The scan test treats it as a non-scan cell whose state
after a shift is unknown, so the test patterns are generated again. The
revision 1.1 scan check, ``eco/check_scan.tcl`` (``SCAN_DB`` and ``CHAINS``
name the database and its chain table, by default
``build/r11/final.odb`` and ``build/r11/reports/scan_chains.csv``), holds
every scan flop but the spares in exactly one chain and every spare flop, in
use or not, out of the chains, and lists the spare flops by name. On a copy
with one spare flop stitched into a chain (``tests/cases/spare_flop_in_chain.tcl``)
it fails on that flop alone.

Not signed off or not judged
----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - timing, power and IR on macro paths
     - the register file has only a typical view with placeholder power, so
       these figures are estimates
   * - macro layout in the GDS
     - the kit's register file is an abstract without layout, so the GDS has
       empty macro cells that the top must fill or waive
   * - DRC
     - the deck ran on 56 of the die's 280 windows, and 30,937 markers in 17
       rules that stock blocks also break are not judged
   * - LVS
     - the kit has no LVS deck, so metal and vias were traced to the cells'
       pins only
   * - ``rtl`` equivalence of 16 of 30,191 compare points
     - parity and syndrome registers of ``u_decoder0`` rest on 20,000 random
       cycles, not on a proof
   * - antennas at the block edge
     - the abstract has no antenna data, so nets of the top that end on the
       block's pins are not checked for antennas by the block
   * - capture with both ``clk`` and ``reg_clk`` pulsed in one cycle
     - not timed, the tester sequence above must avoid it
   * - slow and fast RC corners
     - the kit has one set of extraction rules, so one extraction stands for
       both
   * - hold at the top level
     - the block's func hold margin is 6.5 ps at FF, and flat timing of a top
       can read hold inside a block a few ps worse than the block alone
   * - power and IR in capture and bist mode
     - not measured
