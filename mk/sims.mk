SIMS_DIR ?= build/sims
NETLIST ?= $(BUILD_DIR)/final.v
CHAINS ?= $(BUILD_DIR)/reports/scan_chains.csv
SIM_THREADS ?= 4
SIM_SEED ?= 1
BROKEN_CHAIN ?= 5
STUCK_ROW ?= 2
STUCK_COLUMN ?= 1

SIM_CELLS = $(SIMS_DIR)/cells.v
SIM_MODELS = $(SIM_CELLS) sim/clock_gate_cells.v models/fakeregfile_128x64.v
VERILATOR_SIM = verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique
RANDOM_START = +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED)

.PHONY: scan-flush scan-flush-broken four-state-reset four-state-reset-broken bist-netlist

$(SIM_CELLS): sim/cell_models.tcl
	@mkdir -p $(@D)
	CELL_MODELS=$@ yosys -q -c sim/cell_models.tcl > $(SIMS_DIR)/cells.log 2>&1 \
		|| { tail -20 $(SIMS_DIR)/cells.log; rm -f $@; exit 1; }

# a run that cannot start fails with its verdict line $(1) and reason $(2)
define sim_fail
{ echo "$(1) FAIL ($(2))"; exit 1; }
endef

# netlist copy in case folder $(1), with fault options $(2), for verdict $(3)
define netlist_copy
	@mkdir -p $(SIMS_DIR)/$(1)
	@python3 sim/netlist_variant.py prepare $(NETLIST) $(SIMS_DIR)/$(1) --models $(SIM_MODELS) $(2) \
		|| $(call sim_fail,$(3),no netlist copy)
endef

# Verilator build of harness $(2) on the netlist copy in case folder $(1). The
# build is kept while the key of its sources is unchanged, because it takes
# about two minutes.
define verilate
	@key=$$({ cat $(SIM_MODELS) $(SIMS_DIR)/$(1)/*.v sim/$(2).sv; echo '$(VERILATOR_SIM)'; } | sha256sum); \
	if [ -x $(SIMS_DIR)/$(1)/obj/$(2) ] && [ "$$key" = "$$(cat $(SIMS_DIR)/$(1)/build.key 2>/dev/null)" ]; then \
	  echo "verilator: $(SIMS_DIR)/$(1) unchanged"; \
	else \
	  rm -f $(SIMS_DIR)/$(1)/build.key; \
	  echo "verilator: $(SIMS_DIR)/$(1)"; \
	  $(VERILATOR_SIM) --top-module $(2) -Mdir $(SIMS_DIR)/$(1)/obj -o $(2) \
	    $(SIM_MODELS) $(SIMS_DIR)/$(1)/*.v sim/$(2).sv > $(SIMS_DIR)/$(1)/build.log 2>&1 \
	    || { tail -20 $(SIMS_DIR)/$(1)/build.log; $(call sim_fail,$(3),build failed); }; \
	  echo "$$key" > $(SIMS_DIR)/$(1)/build.key; \
	fi
endef

# last verdict line $(1) of log $(2), and the exit status it stands for
define verdict
	@line=$$(grep -E '^$(1) (PASS|FAIL)' $(2) | tail -1); \
	if [ -z "$$line" ]; then $(call sim_fail,$(1),no verdict in $(2)); fi; \
	echo "$$line"; \
	case "$$line" in "$(1) PASS"*) ;; *) exit 1 ;; esac
endef

# scan flush through every chain in shift mode
scan-flush: $(SIM_CELLS)
	@test -f $(NETLIST) || $(call sim_fail,SCAN FLUSH,no netlist $(NETLIST))
	@test -f $(CHAINS) || $(call sim_fail,SCAN FLUSH,no chain report $(CHAINS))
	$(call netlist_copy,scan_flush,,SCAN FLUSH)
	$(call verilate,scan_flush,scan_flush_tb,SCAN FLUSH)
	@python3 sim/netlist_variant.py chains $(CHAINS) > $(SIMS_DIR)/scan_flush/lengths.args
	@$(SIMS_DIR)/scan_flush/obj/scan_flush_tb $(RANDOM_START) $$(cat $(SIMS_DIR)/scan_flush/lengths.args) \
		> $(SIMS_DIR)/scan_flush/run.log 2>&1 || true
	@grep '^chain' $(SIMS_DIR)/scan_flush/run.log || true
	$(call verdict,SCAN FLUSH,$(SIMS_DIR)/scan_flush/run.log)

# the same flush with one flop of chain BROKEN_CHAIN bypassed, which must fail
# on that chain alone
scan-flush-broken: $(SIM_CELLS)
	@test -f $(NETLIST) || $(call sim_fail,SCAN FLUSH BROKEN,no netlist $(NETLIST))
	@test -f $(CHAINS) || $(call sim_fail,SCAN FLUSH BROKEN,no chain report $(CHAINS))
	$(call netlist_copy,scan_flush_broken,--chains $(CHAINS) --bypass-flop $(BROKEN_CHAIN),SCAN FLUSH BROKEN)
	$(call verilate,scan_flush_broken,scan_flush_tb,SCAN FLUSH BROKEN)
	@python3 sim/netlist_variant.py chains $(CHAINS) > $(SIMS_DIR)/scan_flush_broken/lengths.args
	@$(SIMS_DIR)/scan_flush_broken/obj/scan_flush_tb $(RANDOM_START) $$(cat $(SIMS_DIR)/scan_flush_broken/lengths.args) \
		> $(SIMS_DIR)/scan_flush_broken/run.log 2>&1 || true
	@grep '^chain\|^SCAN FLUSH' $(SIMS_DIR)/scan_flush_broken/run.log || true
	@if grep -qx 'SCAN FLUSH FAIL (chains $(BROKEN_CHAIN))' $(SIMS_DIR)/scan_flush_broken/run.log; then \
	  echo "SCAN FLUSH BROKEN PASS (the flush fails on chain $(BROKEN_CHAIN) alone, where a flop is bypassed)"; \
	else \
	  $(call sim_fail,SCAN FLUSH BROKEN,the flush did not fail on chain $(BROKEN_CHAIN) alone); \
	fi

# four-state reset from power-up in Icarus
define reset_x_run
	@echo "iverilog: $(SIMS_DIR)/$(1)"
	@iverilog -g2012 -s reset_x_tb -o $(SIMS_DIR)/$(1)/reset_x.vvp \
		sim/reset_x_tb.sv $(SIM_MODELS) $(SIMS_DIR)/$(1)/*.v > $(SIMS_DIR)/$(1)/build.log 2>&1 \
		|| { tail -20 $(SIMS_DIR)/$(1)/build.log; $(call sim_fail,$(2),build failed); }
	@vvp -n $(SIMS_DIR)/$(1)/reset_x.vvp > $(SIMS_DIR)/$(1)/run.log 2>&1 || true
endef

four-state-reset: $(SIM_CELLS)
	@test -f $(NETLIST) || $(call sim_fail,FOUR-STATE RESET,no netlist $(NETLIST))
	$(call netlist_copy,reset_x,,FOUR-STATE RESET)
	$(call reset_x_run,reset_x,FOUR-STATE RESET)
	$(call verdict,FOUR-STATE RESET,$(SIMS_DIR)/reset_x/run.log)

# the clk-domain reset synchronizer without its asynchronous reset, which must
# leave an output unknown
four-state-reset-broken: $(SIM_CELLS)
	@test -f $(NETLIST) || $(call sim_fail,FOUR-STATE RESET BROKEN,no netlist $(NETLIST))
	$(call netlist_copy,reset_x_broken,--no-reset 'u_reset_clk.*',FOUR-STATE RESET BROKEN)
	$(call reset_x_run,reset_x_broken,FOUR-STATE RESET BROKEN)
	@grep '^FOUR-STATE RESET' $(SIMS_DIR)/reset_x_broken/run.log || true
	@if grep -q '^FOUR-STATE RESET FAIL (.* is [xz]' $(SIMS_DIR)/reset_x_broken/run.log; then \
	  echo "FOUR-STATE RESET BROKEN PASS (an output is unknown once the clk-domain synchronizer loses its reset)"; \
	else \
	  $(call sim_fail,FOUR-STATE RESET BROKEN,no output was unknown without the clk-domain reset); \
	fi

# March C- on the good macro model, then with one stuck bit in one macro
STUCK_MACRO = u_delay_lines.u_row$(STUCK_ROW).u_col$(STUCK_COLUMN).u_ram.u_macro
STUCK_INDEX = $(shell echo $$((3 * $(STUCK_ROW) + $(STUCK_COLUMN))))

bist-netlist: $(SIM_CELLS)
	@test -f $(NETLIST) || $(call sim_fail,BIST NETLIST,no netlist $(NETLIST))
	$(call netlist_copy,bist,,BIST NETLIST)
	$(call netlist_copy,bist_stuck,--stuck-macro $(STUCK_MACRO) --macro-model models/fakeregfile_128x64.v,BIST NETLIST)
	$(call verilate,bist,bist_tb,BIST NETLIST)
	$(call verilate,bist_stuck,bist_tb,BIST NETLIST)
	@$(SIMS_DIR)/bist/obj/bist_tb $(RANDOM_START) > $(SIMS_DIR)/bist/run.log 2>&1 || true
	@$(SIMS_DIR)/bist_stuck/obj/bist_tb $(RANDOM_START) +faulty_macro=$(STUCK_INDEX) \
		> $(SIMS_DIR)/bist_stuck/run.log 2>&1 || true
	@grep -h 'BIST' $(SIMS_DIR)/bist/run.log $(SIMS_DIR)/bist_stuck/run.log || true
	@grep -q '^BIST NETLIST PASS' $(SIMS_DIR)/bist/run.log \
		|| $(call sim_fail,BIST NETLIST,the run on good macros failed)
	@grep -q '^BIST NETLIST PASS' $(SIMS_DIR)/bist_stuck/run.log \
		|| $(call sim_fail,BIST NETLIST,the stuck bit in macro $(STUCK_INDEX) was not found and named)
	@echo "BIST NETLIST PASS (good macros pass, and the stuck bit in macro $(STUCK_INDEX) is found and named)"

# The restructure of bist_en in the injector against the RTL before it
# (commit 16861f9): equal next states and outputs, and a copy with one wrong
# BIST-time next state must fail.
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_UNITS = ifec_pkg injector phase_lock row_tracker cap_ring burst_window

.PHONY: bist-late-equiv bist-late-equiv-broken
bist-late-equiv:
	@rm -rf $(EQUIV_DIR)/pass && mkdir -p $(EQUIV_DIR)/pass/old $(EQUIV_DIR)/pass/new
	for unit in $(EQUIV_UNITS); do git show 16861f9:rtl/$$unit.sv > $(EQUIV_DIR)/pass/old/$$unit.sv; cp rtl/$$unit.sv $(EQUIV_DIR)/pass/new/; done
	cd $(EQUIV_DIR)/pass && yosys -q -l equiv.log -s $(abspath tests/cases/bist_late_equiv.ys)
	@echo "BIST LATE EQUIV PASS"

bist-late-equiv-broken:
	@rm -rf $(EQUIV_DIR)/broken && mkdir -p $(EQUIV_DIR)/broken/old $(EQUIV_DIR)/broken/new
	for unit in $(EQUIV_UNITS); do git show 16861f9:rtl/$$unit.sv > $(EQUIV_DIR)/broken/old/$$unit.sv; cp rtl/$$unit.sv $(EQUIV_DIR)/broken/new/; done
	sed -i 's/assign pending_bist = land | pending;/assign pending_bist = pending;/' $(EQUIV_DIR)/broken/new/row_tracker.sv
	@grep -q 'assign pending_bist = pending;' $(EQUIV_DIR)/broken/new/row_tracker.sv
	@if cd $(EQUIV_DIR)/broken && yosys -q -l equiv.log -s $(abspath tests/cases/bist_late_equiv.ys) > /dev/null 2>&1; then \
	  echo "BIST LATE EQUIV BROKEN FAIL (the wrong next state passed)"; exit 1; \
	fi
	@grep -A12 "Executing EQUIV_STATUS" $(EQUIV_DIR)/broken/equiv.log | grep -E "unproven|pending|load_now" | head -12
	@if grep -A40 "Executing EQUIV_STATUS" $(EQUIV_DIR)/broken/equiv.log | grep -q "pending"; then \
	  echo "BIST LATE EQUIV BROKEN PASS (the wrong next state of pending fails)"; \
	else \
	  echo "BIST LATE EQUIV BROKEN FAIL (the proof failed elsewhere)"; exit 1; \
	fi
