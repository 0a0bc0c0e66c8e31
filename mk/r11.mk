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

# The patched RTL is synthesized as it stands, with the 1.0 settings. This
# netlist is what equivalence compares the ECO database with.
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
R11_ENV = R11_DIR=$(R11_DIR) START_DB=$(BUILD_DIR)/final.odb START_DIR=$(BUILD_DIR) HOLD_MARGIN=$(R11_HOLD_MARGIN)
R11_SCRIPTS = flow/setup.tcl eco/common.tcl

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
	DB=$(BUILD_DIR)/final.odb DUMP=$(R11_DIR)/start_nets.tsv $(OPENROAD) eco/netlist_dump.tcl > $(R11_LOGS)/edits_dump.log 2>&1 \
		|| { tail -20 $(R11_LOGS)/edits_dump.log; exit 1; }
	python3 eco/cone_patch.py --registers $(R11_REGISTERS) --old $(BUILD_DIR)/1_synth.v --new $(R11_DIR)/1_synth.v \
		--dump $(R11_DIR)/start_nets.tsv --liberty $(R11_LIBERTY) --edits $@.new --summary $(R11_DIR)/edits_summary.txt
	mv $@.new $@

$(R11_DIR)/functional.key: $(R11_DIR)/edits.txt FORCE
	$(call stage_key,$< $(R11_SCRIPTS) eco/functional.tcl eco/spares.tcl $(CONSTRAINTS),$(DONT_USE_CELLS) $(R11_HOLD_MARGIN))

$(R11_DIR)/1_functional.odb: $(R11_DIR)/functional.key
	$(R11_ENV) TO_STAGE=1_functional $(OPENROAD) eco/functional.tcl > $(R11_LOGS)/1_functional.log 2>&1 \
		|| { tail -40 $(R11_LOGS)/1_functional.log; exit 1; }

$(R11_DIR)/hold.key: $(R11_DIR)/1_functional.odb FORCE
	$(call stage_key,$< $(R11_SCRIPTS) eco/hold_mode.tcl $(ALL_CONSTRAINTS),$(DONT_USE_CELLS) $(R11_HOLD_MARGIN))

$(R11_DIR)/2_hold.odb: $(R11_DIR)/hold.key
	$(R11_ENV) MODE=shift FROM_STAGE=1_functional TO_STAGE=2_1_shift $(OPENROAD) eco/hold_mode.tcl > $(R11_LOGS)/2_1_shift.log 2>&1 \
		|| { tail -40 $(R11_LOGS)/2_1_shift.log; exit 1; }
	$(R11_ENV) MODE=capture FROM_STAGE=2_1_shift TO_STAGE=2_2_capture $(OPENROAD) eco/hold_mode.tcl > $(R11_LOGS)/2_2_capture.log 2>&1 \
		|| { tail -40 $(R11_LOGS)/2_2_capture.log; exit 1; }
	$(R11_ENV) MODE=bist FROM_STAGE=2_2_capture TO_STAGE=2_hold $(OPENROAD) eco/hold_mode.tcl > $(R11_LOGS)/2_3_bist.log 2>&1 \
		|| { tail -40 $(R11_LOGS)/2_3_bist.log; exit 1; }

$(R11_DIR)/route.key: $(R11_DIR)/2_hold.odb FORCE
	$(call stage_key,$< $(R11_SCRIPTS) eco/route.tcl)

$(R11_DIR)/3_route.odb: $(R11_DIR)/route.key
	$(R11_ENV) FROM_STAGE=2_hold TO_STAGE=3_route $(OPENROAD) eco/route.tcl > $(R11_LOGS)/3_route.log 2>&1 \
		|| { tail -40 $(R11_LOGS)/3_route.log; exit 1; }

# GDS by the flow scripts' merge, as for 1.0
$(R11_DIR)/final.key: $(R11_DIR)/3_route.odb FORCE
	$(call stage_key,$< $(R11_SCRIPTS) eco/final.tcl)

$(R11_DIR)/final.gds: $(R11_DIR)/final.key
	$(R11_ENV) FROM_STAGE=3_route $(OPENROAD) eco/final.tcl > $(R11_LOGS)/4_final.log 2>&1 || { tail -40 $(R11_LOGS)/4_final.log; exit 1; }
	mkdir -p $(R11_ORFS_RESULTS)
	cp $(R11_DIR)/final.def $(R11_ORFS_RESULTS)/6_final.def
	$(R11_ORFS) do-gds GDS_ALLOW_EMPTY='fake.*' > $(R11_LOGS)/4_gds.log 2>&1 || { tail -40 $(R11_LOGS)/4_gds.log; exit 1; }
	cp $(R11_ORFS_RESULTS)/6_final.gds $@

# Sign-off of revision 1.1: the command, then the own checks and views on the
# ECO database. A miss of an own check fails unless signoff/pending lists it
# as r11_KEY.
R11_SIGNOFF_OUT = build/signoff/$(DESIGN)-r11
R11_OWN = DB=$(abspath $(R11_DIR))/final.odb REPORT_DIR=$(R11_DIR)/reports/own NETLIST=$(R11_DIR)/final.v \
	CHAINS=$(R11_DIR)/reports/scan_chains.csv SIMS_DIR=$(R11_DIR)/sims BROKEN_DIR=$(R11_DIR)/broken
R11_OWN_CHECKS = $(OWN_CHECKS) r11-check-scan:scan_check

.PHONY: r11-signoff r11-check-scan

r11-check-scan:
	SCAN_DB=$(R11_DIR)/final.odb BUILD_DIR=$(R11_DIR) openroad -no_init -no_splash -threads $(THREADS) -exit eco/check_scan.tcl \
		2>&1 | tee $(R11_LOGS)/check_scan.log

r11-signoff: views-power r11
	@failed=0; \
	signoff run $(R11_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed=1; \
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

# the except list of the frozen check, generated and committed
.PHONY: r11-frozen-table
r11-frozen-table: $(R11_DIR)/1_functional.odb
	python3 eco/frozen_table.py --removed $(R11_DIR)/reports/removed_cells.tsv --edits $(R11_DIR)/edits.txt \
		--out signoff/$(DESIGN)-r11.frozen.toml
