Revision 1.1
============

Revision 1.1 of Albiorix-IFEC changes the register map in two points and adds
spare cells for later metal-only fixes. It is made as an all-layer ECO on the
routed database of release 1.0, so the outline, pins, abstract, macro places,
power grid and clock tree of 1.0 stand, and no 1.0 cell moves. The top level
exchanges the GDS, netlist, SPEF, Liberty and power views and keeps its
floorplan, LEF and SDC.

The targets named below (``mk/r11.mk``) build and sign off revision 1.1 at
commit 50583a4, the last commit whose main sources are those of release 1.0.
Later commits carry the changes of 1.1 in the main sources, which ``make``
lays out as revision 1.2 (Albiorix-IFEC specification), so the ECO's scripts
and patches stay in ``eco/`` outside the build and CI. The spare placement
and the final scan check of 1.1 are now ``flow/spares.tcl`` and
``flow/check_scan_final.tcl``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0
     - 1.1
   * - ID
     - 0x1FEC0100
     - 0x1FEC0101
   * - CORRECTED, UNCORRECTABLE, INJECTED, FRAMING after ``rst_n``
     - undefined until the first SNAPSHOT
     - zero until the first SNAPSHOT
   * - spare cells
     - none
     - spare groups over the standard-cell area (specification, Spare cells)

The interface document gives the outcome of every request that meets the
counter clear. The clear is one register on the reg_clk side,
``u_register_file.counters_cleared``, set while the synchronized clk reset
state reads high and cleared by the edge that acknowledges a SNAPSHOT. It
selects zero on the four counter reads. The held counter words and every
crossing stay as they are in 1.0.

RTL patch
---------

The 1.0 RTL, model, testbench and scripts are frozen, so that ``make`` still
rebuilds the 1.0 database. Every change of revision 1.1 is a patch in
``eco/``, which ``make r11-src`` applies to a copy in ``build/r11/src``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``eco/register_file.patch``
     - ID value, the clear flag and the zero on the counter reads
   * - ``eco/model.patch``
     - the same in the reference model, and the scenarios of the new cases
   * - ``eco/testbench.patch``
     - the bench reads the vectors of the copy and checks the new cases

The copy is synthesized as it stands with the 1.0 synthesis settings
(``make r11-synth``). Its cones are the ones that the ECO copies, and the
sign-off bench runs on it once as a record. Flat synthesis maps the whole
design again, and it brackets the XOR trees of the untouched decoder and
encoder differently from 1.0. Equivalence of the patched database against
this netlist therefore left 20 registers undecided (syndrome, parity and
encoder bits), and in ``equiv`` an undecided point fails. The 1.1
configuration compares the database instead with the 1.0 netlist under the
same edits, which ``eco/cone_patch.py`` writes as
``build/r11/patched_synth.v``. ``equiv`` then proves the layout against it,
and ``rtl`` compares the layout with the patched RTL, with the XOR points
resting on random cycles as in 1.0.

Functional patch
----------------

No tool computes a functional patch from two netlists, so
``eco/cone_patch.py`` derives it. Registers, macros and ports keep their names
from one synthesis to the next, and gates and nets do not. The registers whose
next state the RTL patch changes are named from the RTL change: the 32 bits of
``u_register_file.reg_rdata`` and the new flag. For each of them, the input
cone is copied from the new netlist gate by gate, down to a register, a port,
a constant, or an old net of the same structure (the same gates on the same
sources, with buffers transparent) that the 1.0 database still holds under its
name and driver. Synthesis buffers are not copied, because the repair step
buffers the copy for its loads.

The named list is checked, not trusted. Both netlists are simulated on the
same 4,096 random words at every register output and port, and a register or
macro input elsewhere whose words differ, or a register named but missing,
stops the patch. Random words miss a change that only rare states show (an
address decode with its request and acknowledge holds on 1 of several
thousand words), so the list itself comes from the RTL change, and the
equivalence check of sign-off proves the patched database against the new
netlist.

ECO stages
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - edits
     - ``eco/netlist_dump.tcl``, ``eco/cone_patch.py``
     - net drivers of the 1.0 database and the edit list
   * - functional
     - ``eco/functional.tcl``
     - fill removed, cones created and joined, dead logic swept, new cells
       placed and legalized with every 1.0 cell locked, the new flop put in a
       scan chain, repair of the new logic, the split load of the slow read
       path, spare cells (``flow/spares.tcl``), global route of every touched
       net
   * - hold
     - ``eco/hold_mode.tcl``
     - hold repair of what changed in shift, capture and bist, one session a
       mode
   * - route
     - ``eco/route.tcl``
     - every signal net loses its wires and keeps its global route (the
       1.0 guides, and those of the incremental global route of the touched
       nets in the functional stage); fill, then detailed route of every
       signal net. Routing the touched nets alone, with every other net on
       its 1.0 wires, stood at 2,365,854 violations at 90% of the router's
       first iteration (``runs/r11_eco.rst``)
   * - final
     - ``eco/final.tcl``
     - checks, port net names as in 1.0, database, DEF, netlist and GDS

Each stage writes its own database under ``build/r11`` and starts from the one
before. The 1.0 database is read and never written.

Scan and test
-------------

The new flop is a scan flop, as every functional flop of 1.0 is. It takes the
leaf clock net, the scan enable and the chain place of the nearest chained
register-file flop, and goes in after it, so its shift group is that flop's
group and the chain stays inside one group. The stage writes the new chain
table. Capture and shift timing of the new paths are repaired and signed off
like every other path. The spare flops are outside every chain, and the scan
check lists them.

Kept and counted
----------------

The sign-off configuration ``signoff/albiorix_ifec-r11.toml`` includes the
locked limits of 1.0, runs all four modes at SS, TT and FF, and keeps the
ports, pins, pin order, outline, placement and clock tree of the 1.0 final
database in its ``[frozen]`` table. Its targets are:

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Derivation
   * - start cells moved
     - 0
     - every 1.0 cell is locked in every legalization
   * - cells added
     - at most 1,465
     - Bounds
   * - cells removed
     - at most 342
     - Bounds
   * - func setup at SS
     - at least +3.3 ps
     - the 1.0 figure
   * - every other limit and own check
     - as for 1.0
     -

Bounds
------

The bounds on the cells that the ECO adds and removes were set from the
patch's resynthesis and the spare plan before the run on the 1.0 database,
and stand as goals of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Term
     - Cells
     - Source
   * - gates copied from the resynthesis
     - 280
     - ``edits_summary.txt`` of ``eco/cone_patch.py``
   * - new register
     - 1
     - the RTL patch
   * - repair of the copy
     - 140
     - half of the copied gates, since the copy is unbuffered and one decode
       net feeds all 32 read bits
   * - split load of the read path
     - 1
     - review of 1.0
   * - hold buffers in the test modes
     - 50
     - the new chain hop and the new reg_clk paths
   * - spare cells
     - 993
     - the spare plan as the functional stage placed it on the trial
       database: 75 groups with their tie cells
   * - cells added
     - 1,465
     - sum
   * - cells removed
     - 342
     - 1.25 times the 273 gates of the 1.0 synthesized netlist that fed only
       the replaced inputs, for the repair buffers that 1.0 added on them
   * - start cells moved
     - 0
     - every legalization locks them
