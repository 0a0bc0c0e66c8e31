# layout reports, on the database DB
DB ?= $(BUILD_DIR)/final.odb
REPORT_DIR ?= $(BUILD_DIR)/reports/own
MACRO_POWER_LIB := build/views/fakeregfile_128x64.lib
RUN_REPORT = DB=$(DB) REPORT_DIR=$(REPORT_DIR) MACRO_POWER_LIB=$(MACRO_POWER_LIB) \
	openroad -no_init -no_splash -threads $(THREADS) -exit scripts/reports/run.tcl

.PHONY: report-utilization report-slvt report-hold-buffers report-hold-sites report-shift-groups report-clock-skew report-ir-shift

report-utilization:
	REPORT=utilization $(RUN_REPORT)

report-slvt:
	REPORT=slvt_share $(RUN_REPORT)

report-hold-buffers:
	REPORT=hold_buffer_area $(RUN_REPORT)

# where the hold buffers of each stage sit, from the stage databases in BUILD_DIR
report-hold-sites:
	REPORT=hold_buffer_sites $(RUN_REPORT)

report-shift-groups:
	REPORT=shift_group_share $(RUN_REPORT)

report-clock-skew:
	REPORT=clock_skew_report $(RUN_REPORT)

report-ir-shift: $(MACRO_POWER_LIB) $(BUILD_DIR)/power_sources.toml
	REPORT=ir_shift POWER_SOURCES=$(BUILD_DIR)/power_sources.toml $(RUN_REPORT)

# the bump points that flow/power_sources.tcl finds on the power grid stage
$(BUILD_DIR)/power_sources.toml:
	openroad -no_init -no_splash -threads $(THREADS) -exit flow/power_sources.tcl > /dev/null

# shift groups of the ports: the committed table against its generator, and
# the layout checks on a copy with one port register moved to another group
SHIFT_GROUP_TABLE ?= doc/shift_groups.csv
BROKEN_DIR ?= $(BUILD_DIR)/broken
OWN_CHECKS += report-shift-groups-broken:shift_group_share

.PHONY: shift-group-table check-shift-group-table check-shift-group-table-broken report-shift-groups-broken check-scan check-scan-broken check-scan-final check-scan-final-broken

shift-group-table:
	tclsh scripts/shift_group_table.tcl doc/shift_groups.csv

check-shift-group-table:
	@mkdir -p $(REPORT_DIR)
	tclsh scripts/shift_group_table.tcl $(REPORT_DIR)/shift_groups.csv
	@if diff -u $(SHIFT_GROUP_TABLE) $(REPORT_DIR)/shift_groups.csv; then \
	  echo "SHIFT GROUP TABLE PASS ($(SHIFT_GROUP_TABLE) equals the generator's output)"; \
	else \
	  echo "SHIFT GROUP TABLE FAIL ($(SHIFT_GROUP_TABLE) differs from the generator's output, run make shift-group-table)"; exit 1; \
	fi

check-shift-group-table-broken:
	@if $(MAKE) --no-print-directory check-shift-group-table SHIFT_GROUP_TABLE=tests/cases/shift_groups_stale.csv; then \
	  echo "SHIFT GROUP TABLE BROKEN FAIL (the stale table passed)"; exit 1; \
	else \
	  echo "SHIFT GROUP TABLE BROKEN PASS (the stale table fails)"; \
	fi

$(BROKEN_DIR)/port_register_moved.odb: FORCE
	@mkdir -p $(@D)
	DB=$(DB) BROKEN_DB=$@ openroad -no_init -no_splash -threads $(THREADS) -exit tests/cases/port_register_moved.tcl

report-shift-groups-broken: $(BROKEN_DIR)/port_register_moved.odb
	@if $(MAKE) --no-print-directory report-shift-groups DB=$< REPORT_DIR=$(BROKEN_DIR); then \
	  echo "shift_group_share BROKEN FAIL (the moved port register passed)"; exit 1; \
	elif grep -q '^shift_group_share FAIL .* 1 of [0-9]* port and reset registers off' $(BROKEN_DIR)/shift_group_share.txt; then \
	  echo "shift_group_share BROKEN PASS (the moved port register fails the check)"; \
	else \
	  echo "shift_group_share BROKEN FAIL (the check failed for another reason)"; exit 1; \
	fi

# chains on the final database, with the spare flops outside every chain
check-scan-final:
	SCAN_DB=$(BUILD_DIR)/final.odb CHAINS=$(BUILD_DIR)/reports/scan_chains.csv \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/check_scan_final.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_scan_final.log

check-scan-final-broken:
	@mkdir -p $(BROKEN_DIR)/final
	SCAN_DB=$(BUILD_DIR)/final.odb CHAINS=$(BUILD_DIR)/reports/scan_chains.csv \
	  BROKEN_DB=$(BROKEN_DIR)/final/spare_flop_in_chain.odb BROKEN_CHAINS=$(BROKEN_DIR)/final/scan_chains.csv \
	  openroad -no_init -no_splash -threads $(THREADS) -exit tests/cases/spare_flop_in_chain.tcl > $(BROKEN_DIR)/final/case.log 2>&1
	@if SCAN_DB=$(BROKEN_DIR)/final/spare_flop_in_chain.odb CHAINS=$(BROKEN_DIR)/final/scan_chains.csv \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/check_scan_final.tcl > $(BROKEN_DIR)/final/check_scan.log 2>&1; then \
	  echo "CHECK SCAN FINAL BROKEN FAIL (the stitched spare flop passed)"; exit 1; \
	fi
	@grep -v '^\[INFO' $(BROKEN_DIR)/final/check_scan.log
	@if [ "$$(grep -c '^FAIL:' $(BROKEN_DIR)/final/check_scan.log)" = 1 ] \
	    && grep -q '^FAIL: [0-9]* spare flops, each outside every chain' $(BROKEN_DIR)/final/check_scan.log; then \
	  echo "CHECK SCAN FINAL BROKEN PASS (the stitched spare flop fails the spare check alone)"; \
	else \
	  echo "CHECK SCAN FINAL BROKEN FAIL (the check failed for another reason)"; exit 1; \
	fi

# chains and groups on the clock tree's first database, as ci-flow leaves it
check-scan:
	openroad -no_init -no_splash -threads $(THREADS) -exit flow/check_scan.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_scan.log

check-scan-broken:
	$(MAKE) --no-print-directory $(BROKEN_DIR)/tree/port_register_moved.odb DB=$(BUILD_DIR)/6_1_tree.odb BROKEN_DIR=$(BROKEN_DIR)/tree
	@if SCAN_DB=$(BROKEN_DIR)/tree/port_register_moved.odb openroad -no_init -no_splash -threads $(THREADS) -exit flow/check_scan.tcl \
	    > $(BROKEN_DIR)/tree/check_scan.log 2>&1; then \
	  echo "CHECK SCAN BROKEN FAIL (the moved port register passed)"; exit 1; \
	fi
	@cat $(BROKEN_DIR)/tree/check_scan.log | grep -v '^\[INFO'
	@if grep -q '^FAIL: .* port and reset registers' $(BROKEN_DIR)/tree/check_scan.log \
	    && grep -q "^FAIL: chain flops under leaf clock muxes" $(BROKEN_DIR)/tree/check_scan.log; then \
	  echo "CHECK SCAN BROKEN PASS (the moved port register fails the group checks)"; \
	else \
	  echo "CHECK SCAN BROKEN FAIL (the check failed for another reason)"; exit 1; \
	fi
