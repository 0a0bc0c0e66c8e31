SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

# physical flow
DESIGN := albiorix_ifec
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
PLACE_TIMING_DRIVEN ?= 1
export BUILD_DIR THREADS PLATFORM_DIR DONT_USE_CELLS PLACE_TIMING_DRIVEN

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
CONSTRAINTS = constraints/common.sdc constraints/func.sdc
ALL_CONSTRAINTS = $(CONSTRAINTS) constraints/bist.sdc constraints/shift.sdc constraints/shift_groups.tcl constraints/capture.sdc
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	WORK_HOME=$(abspath $(BUILD_DIR))/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS_RESULTS = $(BUILD_DIR)/orfs/results/asap7/$(DESIGN)/base
LOGS = $(BUILD_DIR)/logs

# A stage reruns when the key of its inputs changes. The key file is rewritten
# only then, so its date, not the inputs' dates, drives make.
define stage_key
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan pin-table pdn scan place cts hold route eco final gds ci-flow power-sources clean FORCE
FORCE:

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
scan: $(BUILD_DIR)/4_scan.odb
place: $(BUILD_DIR)/5_place.odb
cts: $(BUILD_DIR)/6_cts.odb
hold: $(BUILD_DIR)/6_hold.odb
route: $(BUILD_DIR)/7_route.odb
eco: $(BUILD_DIR)/8_eco.odb
final: $(BUILD_DIR)/final.gds
gds: final

# Synthesis reads the top and the file list of design.json, not its bench.
SYNTH_SOURCES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["top"], *d["files"], *d.get("inc", []))' $(DESIGN_JSON))

$(BUILD_DIR)/synth.key: FORCE
	$(call stage_key,$(RTL_FILES) flow/config.mk $(CONSTRAINTS),$(DONT_USE_CELLS) $(SYNTH_SOURCES))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.key
	rm -rf $(BUILD_DIR)/orfs
	$(ORFS) do-yosys-canonicalize do-yosys > $(LOGS)/1_synth.log 2>&1 || { tail -40 $(LOGS)/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(BUILD_DIR)/floorplan.key: $(BUILD_DIR)/1_synth.v FORCE
	$(call stage_key,$< flow/setup.tcl flow/floorplan.tcl flow/pins.csv $(CONSTRAINTS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.key
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -40 $(LOGS)/2_floorplan.log; exit 1; }

# The pin table is generated from the edge order rules and committed.
pin-table:
	tclsh scripts/pin_table.tcl > flow/pins.csv

$(BUILD_DIR)/pdn.key: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stage_key,$< flow/setup.tcl flow/pdn.tcl $(CONSTRAINTS))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.key
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || { tail -40 $(LOGS)/3_pdn.log; exit 1; }

$(BUILD_DIR)/scan.key: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call stage_key,$< flow/setup.tcl flow/scan_swap.tcl flow/unscanned_flops.tcl $(CONSTRAINTS))

$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/scan.key
	$(OPENROAD) flow/scan_swap.tcl > $(LOGS)/4_scan.log 2>&1 || { tail -40 $(LOGS)/4_scan.log; exit 1; }

$(BUILD_DIR)/place.key: $(BUILD_DIR)/4_scan.odb FORCE
	$(call stage_key,$< flow/setup.tcl flow/edit.tcl flow/place.tcl $(CONSTRAINTS),$(DONT_USE_CELLS) $(PLACE_TIMING_DRIVEN))

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/place.key
	$(OPENROAD) flow/place.tcl > $(LOGS)/5_place.log 2>&1 || { tail -40 $(LOGS)/5_place.log; exit 1; }

$(BUILD_DIR)/cts.key: $(BUILD_DIR)/5_place.odb FORCE
	$(call stage_key,$< flow/setup.tcl flow/edit.tcl flow/cts.tcl flow/cts_shift.tcl flow/cts_setup.tcl constraints/shift_groups.tcl $(CONSTRAINTS),$(DONT_USE_CELLS))

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/cts.key
	$(OPENROAD) flow/cts.tcl > $(LOGS)/6_1_tree.log 2>&1 || { tail -40 $(LOGS)/6_1_tree.log; exit 1; }
	$(OPENROAD) flow/cts_shift.tcl > $(LOGS)/6_2_cts.log 2>&1 || { tail -40 $(LOGS)/6_2_cts.log; exit 1; }
	$(OPENROAD) flow/cts_setup.tcl > $(LOGS)/6_3_setup.log 2>&1 || { tail -40 $(LOGS)/6_3_setup.log; exit 1; }

# hold in the test modes, one session a mode
$(BUILD_DIR)/hold.key: $(BUILD_DIR)/6_cts.odb FORCE
	$(call stage_key,$< flow/setup.tcl flow/hold_mode.tcl flow/edit.tcl flow/spares.tcl $(ALL_CONSTRAINTS),$(DONT_USE_CELLS))

$(BUILD_DIR)/6_hold.odb: $(BUILD_DIR)/hold.key
	MODE=func FROM_STAGE=6_cts TO_STAGE=6_4_func $(OPENROAD) flow/hold_mode.tcl > $(LOGS)/6_4_func.log 2>&1 || { tail -40 $(LOGS)/6_4_func.log; exit 1; }
	MODE=bist FROM_STAGE=6_4_func TO_STAGE=6_5_bist $(OPENROAD) flow/hold_mode.tcl > $(LOGS)/6_5_bist.log 2>&1 || { tail -40 $(LOGS)/6_5_bist.log; exit 1; }
	MODE=shift FROM_STAGE=6_5_bist TO_STAGE=6_6_shift $(OPENROAD) flow/hold_mode.tcl > $(LOGS)/6_6_shift.log 2>&1 || { tail -40 $(LOGS)/6_6_shift.log; exit 1; }
	MODE=capture FROM_STAGE=6_6_shift TO_STAGE=6_7_capture $(OPENROAD) flow/hold_mode.tcl > $(LOGS)/6_7_capture.log 2>&1 || { tail -40 $(LOGS)/6_7_capture.log; exit 1; }
	FROM_DB=$(BUILD_DIR)/6_7_capture.odb TO_DB=$(BUILD_DIR)/6_hold.odb $(OPENROAD) flow/spares.tcl > $(LOGS)/6_8_spares.log 2>&1 || { tail -40 $(LOGS)/6_8_spares.log; exit 1; }

$(BUILD_DIR)/route.key: $(BUILD_DIR)/6_hold.odb FORCE
	$(call stage_key,$< flow/setup.tcl flow/route.tcl flow/detail_route.tcl $(CONSTRAINTS),$(DONT_USE_CELLS))

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/route.key
	$(OPENROAD) flow/route.tcl > $(LOGS)/7_route.log 2>&1 || { tail -40 $(LOGS)/7_route.log; exit 1; }
	$(OPENROAD) flow/detail_route.tcl > $(LOGS)/7_2_route.log 2>&1 || { tail -40 $(LOGS)/7_2_route.log; exit 1; }

# Timing ECO on the routed database: one session a mode, then detailed
# routing of what they changed.
$(BUILD_DIR)/eco.key: $(BUILD_DIR)/7_route.odb FORCE
	$(call stage_key,$< flow/setup.tcl flow/edit.tcl flow/eco.tcl flow/eco_route.tcl $(ALL_CONSTRAINTS),$(DONT_USE_CELLS))

$(BUILD_DIR)/8_eco.odb: $(BUILD_DIR)/eco.key
	MODE=func FROM_STAGE=7_route TO_STAGE=8_1_eco_func $(OPENROAD) flow/eco.tcl > $(LOGS)/8_1_eco_func.log 2>&1 || { tail -40 $(LOGS)/8_1_eco_func.log; exit 1; }
	MODE=capture FROM_STAGE=8_1_eco_func TO_STAGE=8_2_eco_capture $(OPENROAD) flow/eco.tcl > $(LOGS)/8_2_eco_capture.log 2>&1 || { tail -40 $(LOGS)/8_2_eco_capture.log; exit 1; }
	MODE=shift FROM_STAGE=8_2_eco_capture TO_STAGE=8_3_eco_shift $(OPENROAD) flow/eco.tcl > $(LOGS)/8_3_eco_shift.log 2>&1 || { tail -40 $(LOGS)/8_3_eco_shift.log; exit 1; }
	MODE=bist FROM_STAGE=8_3_eco_shift TO_STAGE=8_4_eco_bist $(OPENROAD) flow/eco.tcl > $(LOGS)/8_4_eco_bist.log 2>&1 || { tail -40 $(LOGS)/8_4_eco_bist.log; exit 1; }
	FROM_STAGE=8_4_eco_bist TO_STAGE=8_eco $(OPENROAD) flow/eco_route.tcl > $(LOGS)/8_5_eco_route.log 2>&1 || { tail -40 $(LOGS)/8_5_eco_route.log; exit 1; }

# The GDS is streamed by the flow scripts' own merge, from the final DEF. The
# register file abstracts have no layout.
$(BUILD_DIR)/final.key: $(BUILD_DIR)/8_eco.odb FORCE
	$(call stage_key,$< flow/setup.tcl flow/final.tcl)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.key
	$(OPENROAD) flow/final.tcl > $(LOGS)/8_final.log 2>&1 || { tail -40 $(LOGS)/8_final.log; exit 1; }
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD_DIR)/final.def $(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds GDS_ALLOW_EMPTY='fake.*' > $(LOGS)/8_gds.log 2>&1 || { tail -40 $(LOGS)/8_gds.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.gds $@

# Through placement, then the floorplan targets. Placement here is not
# timing-driven, to keep the run near ten minutes.
ci-flow:
	$(MAKE) --no-print-directory place PLACE_TIMING_DRIVEN=0
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	$(OPENROAD) flow/cts.tcl > $(LOGS)/ci_6_1_tree.log 2>&1 || { tail -40 $(LOGS)/ci_6_1_tree.log; exit 1; }
	$(MAKE) --no-print-directory check-scan check-shift-group-table

power-sources: $(BUILD_DIR)/3_pdn.odb
	$(OPENROAD) flow/power_sources.tcl > $(LOGS)/power_sources.log
	@cat $(BUILD_DIR)/power_sources.toml

clean:
	rm -rf $(BUILD_DIR)

# The floorplan check on a copy of the placement with one fault, which must
# fail on that fault alone.
CASES_DIR = $(BUILD_DIR)/cases
define floorplan_case
	@test -f $(BUILD_DIR)/5_place.odb || { echo "FLOORPLAN CASE $(1) FAIL (no $(BUILD_DIR)/5_place.odb)"; exit 1; }
	@mkdir -p $(CASES_DIR)/$(1)
	@ln -sf $(abspath $(BUILD_DIR))/2_floorplan.odb $(CASES_DIR)/$(1)/2_floorplan.odb
	@CASE_DIR=$(CASES_DIR)/$(1) $(OPENROAD) tests/cases/$(1).tcl > $(CASES_DIR)/$(1)/fault.log 2>&1 \
		|| { tail -20 $(CASES_DIR)/$(1)/fault.log; echo "FLOORPLAN CASE $(1) FAIL (no faulty copy)"; exit 1; }
	@status=0; \
	BUILD_DIR=$(CASES_DIR)/$(1) $(OPENROAD) flow/check_floorplan.tcl > $(CASES_DIR)/$(1)/check.log 2>&1 || status=$$?; \
	grep '^FAIL\|passed,' $(CASES_DIR)/$(1)/check.log || true; \
	if [ $$status -ne 0 ] && [ $$(grep -c '^FAIL' $(CASES_DIR)/$(1)/check.log) -eq 1 ] \
	  && grep -q '^FAIL: $(2)' $(CASES_DIR)/$(1)/check.log; then \
	  echo "FLOORPLAN CASE $(1) PASS (the check fails on the fault alone)"; \
	else \
	  echo "FLOORPLAN CASE $(1) FAIL (the check did not fail on the fault alone)"; exit 1; \
	fi
endef

.PHONY: check-floorplan-moved-pin check-floorplan-unscanned-flop

check-floorplan-moved-pin:
	$(call floorplan_case,moved_pin,1 pins off their place.*in_hard\[0\] on M4)

check-floorplan-unscanned-flop:
	$(call floorplan_case,unscanned_flop,.* 1 other flops outside)

# verification and sign-off
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8
# for example --record, or --release for the release run
SIGNOFF_FLAGS ?=
KIT_MACRO_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: model vectors bench mutants views-power ci signoff early

model:
	python3 model/test_model.py

vectors:
	python3 model/gen_vectors.py --quiet

build/views/fakeregfile_128x64.lib: scripts/macro_power_view.py
	python3 scripts/macro_power_view.py $(KIT_MACRO_LIB) $@

views-power: build/views/fakeregfile_128x64.lib

bench: views-power
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants: views-power
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

# on the placed database that ci-flow or place left
early: views-power
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_place.odb -j $(SIGNOFF_CORES)

# The flow and the early sign-off on its placement run beside the bench runs.
ci:
	$(MAKE) --no-print-directory -j2 ci-parts

.PHONY: ci-parts ci-early
ci-parts: model mutants ci-early

ci-early: ci-flow
	$(MAKE) --no-print-directory early

# The project's own checks run after the sign-off command. A miss fails the
# target unless signoff/pending lists its key.
OWN_CHECKS = report-utilization:utilization report-slvt:slvt_share \
	report-hold-buffers:hold_buffer_area report-shift-groups:shift_group_share \
	report-clock-skew:clock_skew_report report-ir-shift:ir_shift \
	scan-flush:scan_flush scan-flush-broken:scan_flush \
	four-state-reset:four_state_reset four-state-reset-broken:four_state_reset \
	bist-netlist:bist_final_netlist check-scan-final:scan_check check-scan-final-broken:scan_check

signoff: views-power final
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed=1; \
	for check in $(OWN_CHECKS); do \
	  target=$${check%%:*}; key=$${check##*:}; \
	  if $(MAKE) --no-print-directory $$target; then \
	    echo "own check $$target: pass"; \
	  elif grep -q "^$$key " signoff/pending; then \
	    echo "own check $$target: open, listed as $$key in signoff/pending"; \
	  else \
	    echo "own check $$target: FAIL"; failed=1; \
	  fi; \
	done; \
	if $(MAKE) --no-print-directory views; then \
	  echo "hand-off views: pass"; \
	else \
	  echo "hand-off views: FAIL"; failed=1; \
	fi; \
	exit $$failed

# project reports and netlist simulations
include mk/reports.mk
include mk/sims.mk
include mk/records.mk
include mk/ir.mk

# hand-off views
include mk/views.mk

