# revision 1.1: functional ECO on the routed 1.0 database
R11_DIR = build/r11
R11_SRC = $(R11_DIR)/src
R11_PATCHES = $(sort $(wildcard eco/*.patch))
R11_CONFIG = signoff/$(DESIGN)-r11.toml
R11_SOURCES = $(RTL_FILES) $(sort $(wildcard model/*.py)) tb/albiorix_ifec_tb.sv models/fakeregfile_128x64.v
R11_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) DESIGN_JSON=$(abspath eco/design.json) \
	WORK_HOME=$(abspath $(R11_DIR))/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
R11_ORFS_RESULTS = $(R11_DIR)/orfs/results/asap7/$(DESIGN)/base
R11_LOGS = $(R11_DIR)/logs

.PHONY: r11-src r11-synth r11-bench r11-mutants

r11-src: $(R11_SRC)/ready
r11-synth: $(R11_DIR)/1_synth.v

# The patched copy: the frozen RTL, model and bench with eco/*.patch applied,
# and the bench vectors made again from the patched model.
$(R11_DIR)/src.key: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(R11_SOURCES) $(R11_PATCHES) eco/design.json; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R11_SRC)/ready: $(R11_DIR)/src.key
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)/tb
	cp -r rtl model $(R11_SRC)/
	cp tb/albiorix_ifec_tb.sv $(R11_SRC)/tb/
	for patch in $(R11_PATCHES); do patch -s -d $(R11_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	python3 $(R11_SRC)/model/gen_vectors.py --quiet
	touch $@

$(R11_DIR)/synth.key: $(R11_SRC)/ready FORCE
	@mkdir -p $(R11_LOGS)
	@{ sha256sum $(R11_SRC)/rtl/*.sv flow/config.mk $(CONSTRAINTS) eco/design.json; echo '$(DONT_USE_CELLS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The patched RTL is synthesized as it stands, with the 1.0 settings. Its
# cones are what the ECO copies. Synthesis brackets the XOR trees of the
# untouched decoder and encoder differently from 1.0, and equivalence leaves
# 20 of them undecided against this netlist, so sign-off compares the ECO
# database with the 1.0 netlist under the same edits (patched_synth.v), and
# the rtl check compares it with the patched RTL.
$(R11_DIR)/1_synth.v: $(R11_DIR)/synth.key
	rm -rf $(R11_DIR)/orfs
	$(R11_ORFS) do-yosys-canonicalize do-yosys > $(R11_LOGS)/1_synth.log 2>&1 || { tail -40 $(R11_LOGS)/1_synth.log; exit 1; }
	cp $(R11_ORFS_RESULTS)/1_2_yosys.v $@

r11-bench: views-power r11-src
	signoff run $(R11_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/r11-bench

r11-mutants: views-power r11-src
	signoff run $(R11_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/r11-mutants

# The ECO on the routed 1.0 database. The registers whose next state the RTL
# patch changes are named here, from eco/register_file.patch.
R11_REGISTERS = 'u_register_file.reg_rdata[[]*' 'u_register_file.counters_cleared$$*'
R11_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_*LVT_SS_nldm_2*.lib.gz)) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	$(KIT_MACRO_LIB)
R11_HOLD_MARGIN ?= 4
# the OR3 of the worst 1.0 func path and the buffer that gives it a net of its own
R11_SLOW_GATE = _115384_
R11_SPLIT_BUFFER = BUFx4f_ASAP7_75t_SL
# The ECO stages run at a thread count of their own, so that 'make signoff
# THREADS=12' repeats both releases: the 1.0 flow at 12 threads and the ECO at
# the 14 of run_r11_7557323. flow/setup.tcl sets the count from the THREADS
# variable of the environment, so the stages get it there too.
R11_THREADS ?= 14
R11_ENV = R11_DIR=$(R11_DIR) START_DB=$(BUILD_DIR)/final.odb START_DIR=$(BUILD_DIR) HOLD_MARGIN=$(R11_HOLD_MARGIN) \
	R11_SLOW_GATE=$(R11_SLOW_GATE) R11_SPLIT_BUFFER=$(R11_SPLIT_BUFFER) THREADS=$(R11_THREADS)
R11_SCRIPTS = flow/setup.tcl eco/common.tcl
R11_OPENROAD = openroad -no_init -no_splash -threads $(R11_THREADS) -exit

.PHONY: r11-edits r11-functional r11-hold r11-route r11

r11-edits: $(R11_DIR)/edits.txt
r11-functional: $(R11_DIR)/1_functional.odb
r11-hold: $(R11_DIR)/2_hold.odb
r11-route: $(R11_DIR)/3_route.odb
r11: $(R11_DIR)/final.gds

$(R11_DIR)/edits.key: $(R11_DIR)/1_synth.v $(BUILD_DIR)/final.gds FORCE
	$(call stage_key,$< $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/final.odb eco/cone_patch.py eco/netlist_dump.tcl,$(R11_REGISTERS))

$(R11_DIR)/edits.txt: $(R11_DIR)/edits.key
	@mkdir -p $(R11_LOGS)
	THREADS=$(R11_THREADS) DB=$(BUILD_DIR)/final.odb DUMP=$(R11_DIR)/start_nets.tsv $(R11_OPENROAD) eco/netlist_dump.tcl > $(R11_LOGS)/edits_dump.log 2>&1 \
		|| { tail -20 $(R11_LOGS)/edits_dump.log; exit 1; }
	python3 eco/cone_patch.py --registers $(R11_REGISTERS) --old $(BUILD_DIR)/1_synth.v --new $(R11_DIR)/1_synth.v \
		--dump $(R11_DIR)/start_nets.tsv --liberty $(R11_LIBERTY) --edits $@.new --summary $(R11_DIR)/edits_summary.txt \
		--patched-netlist $(R11_DIR)/patched_synth.v
	mv $@.new $@

$(R11_DIR)/functional.key: $(R11_DIR)/edits.txt FORCE
	$(call stage_key,$< $(R11_SCRIPTS) eco/functional.tcl flow/spares.tcl $(CONSTRAINTS),$(DONT_USE_CELLS) $(R11_HOLD_MARGIN) $(R11_SLOW_GATE) $(R11_SPLIT_BUFFER))

$(R11_DIR)/1_functional.odb: $(R11_DIR)/functional.key
	$(R11_ENV) TO_STAGE=1_functional $(R11_OPENROAD) eco/functional.tcl > $(R11_LOGS)/1_functional.log 2>&1 \
		|| { tail -40 $(R11_LOGS)/1_functional.log; exit 1; }

$(R11_DIR)/hold.key: $(R11_DIR)/1_functional.odb FORCE
	$(call stage_key,$< $(R11_SCRIPTS) eco/hold_mode.tcl $(ALL_CONSTRAINTS),$(DONT_USE_CELLS) $(R11_HOLD_MARGIN))

# Hold in the test modes, one session a mode. bist runs the func clocks with
# the BIST muxes selected, which the new reg_clk logic does not pass through,
# so its hold is that of func and is left to sign-off.
$(R11_DIR)/2_hold.odb: $(R11_DIR)/hold.key
	$(R11_ENV) MODE=shift FROM_STAGE=1_functional TO_STAGE=2_1_shift $(R11_OPENROAD) eco/hold_mode.tcl > $(R11_LOGS)/2_1_shift.log 2>&1 \
		|| { tail -40 $(R11_LOGS)/2_1_shift.log; exit 1; }
	$(R11_ENV) MODE=capture FROM_STAGE=2_1_shift TO_STAGE=2_hold $(R11_OPENROAD) eco/hold_mode.tcl > $(R11_LOGS)/2_2_capture.log 2>&1 \
		|| { tail -40 $(R11_LOGS)/2_2_capture.log; exit 1; }

$(R11_DIR)/route.key: $(R11_DIR)/2_hold.odb FORCE
	$(call stage_key,$< $(R11_SCRIPTS) eco/route.tcl)

$(R11_DIR)/3_route.odb: $(R11_DIR)/route.key
	$(R11_ENV) FROM_STAGE=2_hold TO_STAGE=3_route $(R11_OPENROAD) eco/route.tcl > $(R11_LOGS)/3_route.log 2>&1 \
		|| { tail -40 $(R11_LOGS)/3_route.log; exit 1; }

# GDS by the flow scripts' merge, as for 1.0
$(R11_DIR)/final.key: $(R11_DIR)/3_route.odb FORCE
	$(call stage_key,$< $(R11_SCRIPTS) eco/final.tcl)

$(R11_DIR)/final.gds: $(R11_DIR)/final.key
	$(R11_ENV) FROM_STAGE=3_route $(R11_OPENROAD) eco/final.tcl > $(R11_LOGS)/4_final.log 2>&1 || { tail -40 $(R11_LOGS)/4_final.log; exit 1; }
	mkdir -p $(R11_ORFS_RESULTS)
	cp $(R11_DIR)/final.def $(R11_ORFS_RESULTS)/6_final.def
	$(R11_ORFS) do-gds GDS_ALLOW_EMPTY='fake.*' > $(R11_LOGS)/4_gds.log 2>&1 || { tail -40 $(R11_LOGS)/4_gds.log; exit 1; }
	cp $(R11_ORFS_RESULTS)/6_final.gds $@

# Sign-off of revision 1.1: the command, then the own checks and views on the
# ECO database. A miss of an own check fails unless signoff/pending lists it
# as r11_KEY.
R11_SIGNOFF_OUT = build/signoff/$(DESIGN)-r11
R11_SIGNOFF_CORES ?= $(SIGNOFF_CORES)
R11_OWN = DB=$(abspath $(R11_DIR))/final.odb REPORT_DIR=$(R11_DIR)/reports/own NETLIST=$(R11_DIR)/final.v \
	CHAINS=$(R11_DIR)/reports/scan_chains.csv SIMS_DIR=$(R11_DIR)/sims BROKEN_DIR=$(R11_DIR)/broken
R11_OWN_CHECKS = $(OWN_CHECKS) r11-check-scan:scan_check r11-frozen-table-check:frozen_table \
	r11-frozen-table-check-broken:frozen_table

.PHONY: r11-signoff r11-check-scan

r11-check-scan:
	SCAN_DB=$(R11_DIR)/final.odb CHAINS=$(R11_DIR)/reports/scan_chains.csv openroad -no_init -no_splash -threads $(THREADS) -exit flow/check_scan_final.tcl \
		2>&1 | tee $(R11_LOGS)/check_scan.log

r11-signoff: views-power r11
	@failed=0; \
	signoff run $(R11_CONFIG) -j $(R11_SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed=1; \
	for check in $(R11_OWN_CHECKS); do \
	  target=$${check%%:*}; key=$${check##*:}; \
	  if $(MAKE) --no-print-directory $$target $(R11_OWN); then \
	    echo "r11 own check $$target: pass"; \
	  elif grep -q "^r11_$$key " signoff/pending; then \
	    echo "r11 own check $$target: open, listed as r11_$$key in signoff/pending"; \
	  else \
	    echo "r11 own check $$target: FAIL"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The except list of the frozen check is generated and committed. The check
# makes it again from the judged run and fails on any difference, so that
# the list names exactly the changes of that run.
R11_FROZEN_TABLE ?= signoff/$(DESIGN)-r11.frozen.toml
.PHONY: r11-frozen-table r11-frozen-table-check r11-frozen-table-check-broken
r11-frozen-table: $(R11_DIR)/1_functional.odb
	python3 eco/frozen_table.py --removed $(R11_DIR)/reports/removed_cells.tsv --edits $(R11_DIR)/edits.txt \
		--out signoff/$(DESIGN)-r11.frozen.toml

r11-frozen-table-check:
	@test -f $(R11_DIR)/reports/removed_cells.tsv || { echo "FROZEN TABLE FAIL (no $(R11_DIR)/reports/removed_cells.tsv)"; exit 1; }
	@python3 eco/frozen_table.py --removed $(R11_DIR)/reports/removed_cells.tsv --edits $(R11_DIR)/edits.txt \
		--out $(R11_DIR)/reports/frozen.toml
	@if diff -u $(R11_FROZEN_TABLE) $(R11_DIR)/reports/frozen.toml; then \
	  echo "FROZEN TABLE PASS ($(R11_FROZEN_TABLE) names exactly the changes of $(R11_DIR))"; \
	else \
	  echo "FROZEN TABLE FAIL ($(R11_FROZEN_TABLE) differs from the table of $(R11_DIR), see the diff)"; exit 1; \
	fi

# a copy of the table with one removed cell left out must fail
r11-frozen-table-check-broken:
	@mkdir -p $(R11_DIR)/broken
	python3 tests/cases/frozen_table_short.py signoff/$(DESIGN)-r11.frozen.toml $(R11_DIR)/broken/frozen.toml
	@if $(MAKE) --no-print-directory r11-frozen-table-check R11_FROZEN_TABLE=$(R11_DIR)/broken/frozen.toml; then \
	  echo "FROZEN TABLE BROKEN FAIL (the short table passed)"; exit 1; \
	else \
	  echo "FROZEN TABLE BROKEN PASS (the table without one removed cell fails)"; \
	fi

# Hand-off views of revision 1.1: the 1.0 rules on the ECO database, with the
# workload activity and ir output of the 1.1 sign-off run
R11_HANDOFF = $(R11_DIR)/handoff
R11_RUN ?= r11_$(shell git rev-parse --short HEAD)
R11_VIEWS = BUILD_DIR=$(R11_DIR) HANDOFF_DIR=$(R11_HANDOFF) RUN=$(R11_RUN) SIGNOFF_OUT=$(R11_SIGNOFF_OUT) \
	SIGNOFF_CONFIG=$(R11_CONFIG) PIN_LIST=$(R11_DIR)/final.def DB=$(R11_DIR)/final.odb \
	REPORT_DIR=$(R11_HANDOFF)/work/reports IR_DIR=$(R11_HANDOFF)/work/ir IR_MAPS_DIR=$(R11_HANDOFF)/work/ir \
	IR_RUN=$(R11_RUN)

.PHONY: r11-views r11-views-compare r11-views-compare-broken r11-handoff

# the 1.1 views and their comparison with the 1.0 views; part of 'make signoff'
r11-handoff:
	$(MAKE) --no-print-directory r11-views
	$(MAKE) --no-print-directory r11-views-compare
	$(MAKE) --no-print-directory r11-views-compare-broken

# The shift IR report and map read the bump points from BUILD_DIR/power_sources.toml,
# and the ECO keeps the 1.0 grid, so the 1.0 file is linked there. The
# comparison below holds the M8 and M9 straps of the 1.1 abstract to 1.0.
r11-views:
	@test -f $(R11_DIR)/final.odb || { echo "r11-views: no $(R11_DIR)/final.odb, run 'make r11' first"; exit 1; }
	@test -f $(BUILD_DIR)/power_sources.toml || { echo "r11-views: no $(BUILD_DIR)/power_sources.toml, run 'make power-sources' first"; exit 1; }
	ln -sfn $(abspath $(BUILD_DIR))/power_sources.toml $(R11_DIR)/power_sources.toml
	$(MAKE) --no-print-directory views $(R11_VIEWS)

# the top level keeps the 1.0 abstract and pin table
r11-views-compare:
	python3 eco/views_compare.py --abstract $(HANDOFF_DIR)/$(DESIGN).lef $(R11_HANDOFF)/$(DESIGN).lef \
		--pins $(HANDOFF_DIR)/pins.csv $(R11_HANDOFF)/pins.csv

# the comparison on a copy of the 1.1 abstract with in_hard[0] one track
# south, which must fail on that pin alone
R11_VIEWS_BROKEN = $(R11_HANDOFF)/broken
r11-views-compare-broken:
	@mkdir -p $(R11_VIEWS_BROKEN)
	python3 tests/cases/lef_moved_pin.py $(R11_HANDOFF)/$(DESIGN).lef $(R11_VIEWS_BROKEN)/$(DESIGN).lef
	@status=0; \
	python3 eco/views_compare.py --abstract $(HANDOFF_DIR)/$(DESIGN).lef $(R11_VIEWS_BROKEN)/$(DESIGN).lef \
		--pins $(HANDOFF_DIR)/pins.csv $(R11_HANDOFF)/pins.csv > $(R11_VIEWS_BROKEN)/compare.log 2>&1 || status=$$?; \
	cat $(R11_VIEWS_BROKEN)/compare.log; \
	if [ $$status -ne 0 ] && [ $$(grep -c '^DIFF\|^ERROR' $(R11_VIEWS_BROKEN)/compare.log) -eq 1 ] \
	  && grep -q '^DIFF abstract pin in_hard\[0\]:' $(R11_VIEWS_BROKEN)/compare.log; then \
	  echo "VIEWS COMPARE BROKEN PASS (the comparison fails on the moved pin alone)"; \
	else \
	  echo "VIEWS COMPARE BROKEN FAIL (the comparison did not fail on the moved pin alone)"; exit 1; \
	fi

# The 1.0 bench on the ECO's final netlist, once for the run record: it must
# fail only where revision 1.1 changes the register map.
.PHONY: r11-bench-1v0
r11-bench-1v0: views-power
	signoff run $(SIGNOFF_CONFIG) --only gatesim -D odb=$(R11_DIR)/final.odb -j $(SIGNOFF_CORES) \
		--out build/signoff/r11-bench-1v0 || true

# The before and after table of the run record, from the report of a 1.0 run
# and of a 1.1 run ('make r11-before-after BEFORE=... AFTER=... BEFORE_RUN=... AFTER_RUN=...')
.PHONY: r11-before-after
r11-before-after:
	python3 eco/compare_runs.py --before $(BEFORE) --after $(AFTER) --before-run $(BEFORE_RUN) --after-run $(AFTER_RUN) \
		--out runs/r11_before_after.rst
