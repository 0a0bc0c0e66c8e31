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
