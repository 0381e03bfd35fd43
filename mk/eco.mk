BUILD ?= build/pds
ECO_BASE ?= $(BUILD)/final
ECO_DIR ?= $(BUILD)/eco
ECO_CHECKS_DIR ?= $(ECO_DIR)/checks
ECO_TIMEOUT ?= 1800
ECO_SDC := constraints/pds_eco_func.sdc constraints/pds_eco_shift.sdc constraints/pds_func.sdc \
	constraints/pds_shift.sdc constraints/pds_common.sdc

ECO_SCAN_ORDER_CASE := tests/cases/eco_scan_order_swap.sed
ECO_SHARE_CASE := tests/cases/eco_share_flood.tcl
ECO_CLOCK_WIRES_CASE := tests/cases/clock_wires_trunk_shifted.sed

ECO_CHECKS := eco-scan-order eco-scan-order-bad eco-scan-shift eco-scan-shift-bad \
	eco-hold-buffers eco-hold-buffers-bad eco-share eco-share-bad eco-idle-power eco-idle-power-bad \
	eco-clock-wires eco-clock-wires-bad eco-clock-tree eco-clock-tree-bad

.PHONY: eco signoff-eco eco-checks $(ECO_CHECKS)

eco: $(ECO_DIR)/pds_eco.gds

# ECO STAGE
# The base is named by its folder, so a frozen copy of a routed database can
# stand in for the final stage without starting the base flow.
$(ECO_BASE)/pds_final_max.spef $(ECO_BASE)/pds_final_min.spef: $(ECO_BASE)/pds_final.odb ;

$(ECO_DIR)/inputs.sha: flow/eco.tcl flow/eco_config.tcl $(COMMON) $(ECO_SDC) \
	$(ECO_BASE)/pds_final.odb $(ECO_BASE)/pds_final_max.spef $(ECO_BASE)/pds_final_min.spef FORCE
	$(call stamp,THREADS=$(THREADS))

$(ECO_DIR)/pds_eco.odb: $(ECO_DIR)/inputs.sha
	@mkdir -p $(ECO_DIR)
	ECO_BASE=$(ECO_BASE) STAGE_DIR=$(ECO_DIR) $(OPENROAD) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/eco.log; rm -f $@; exit 1; }
	@if grep -E 'WARNING STA-[0-9]+\].* not found' $(ECO_DIR)/eco.log; then \
		rm -f $@; echo "ERROR: constraints match nothing"; exit 1; fi

$(ECO_DIR)/pds_eco.def $(ECO_DIR)/pds_eco.v $(ECO_DIR)/pds_eco_max.spef $(ECO_DIR)/pds_eco_min.spef \
	$(ECO_DIR)/pds_eco_legalized.toml: $(ECO_DIR)/pds_eco.odb ;

$(ECO_DIR)/stream.sha: flow/stream.py $(ECO_DIR)/pds_eco.def FORCE
	$(call stamp)

$(ECO_DIR)/pds_eco.gds: $(ECO_DIR)/stream.sha
	$(PYTHON_EXE) flow/stream.py $(ECO_DIR)/pds_eco.def $@ $(ECO_DIR)/pds_eco.png \
		> $(ECO_DIR)/stream.log 2>&1 || { tail -20 $(ECO_DIR)/stream.log; rm -f $@; exit 1; }

# SIGN-OFF
signoff-eco: eco
	@mkdir -p $(ECO_CHECKS_DIR); status=0; \
	$(MAKE) --no-print-directory handoff-eco || status=1; \
	signoff run signoff/pds_eco.toml $(SIGNOFF_FLAGS) > $(ECO_CHECKS_DIR)/signoff.log 2>&1 || status=1; \
	tail -1 $(ECO_CHECKS_DIR)/signoff.log; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# SCAN ORDER
ECO_SCAN_ORDER = python3 scripts/check_eco_scan_order.py --base $(ECO_BASE)/pds_final.v --eco $(ECO_DIR)/pds_eco.v

eco-scan-order:
	@mkdir -p $(ECO_CHECKS_DIR)
	$(ECO_SCAN_ORDER) --work $(ECO_CHECKS_DIR)/scan_order

# The edit swaps two neighbouring flip-flops of chain 7 (weight_stage[221]
# and weight_stage[153], neighbours in the chains of runs record 18), which
# keeps the chain whole and must be reported as a change of order there.
eco-scan-order-bad: $(ECO_SCAN_ORDER_CASE)
	@mkdir -p $(ECO_CHECKS_DIR)
	@if $(ECO_SCAN_ORDER) --case $< --work $(ECO_CHECKS_DIR)/scan_order_bad > $(ECO_CHECKS_DIR)/scan_order_bad.log 2>&1; then \
		cat $(ECO_CHECKS_DIR)/scan_order_bad.log; echo "eco_scan_order passed a reordered chain"; exit 1; fi
	@grep -E '^(case|fault|FAIL)' $(ECO_CHECKS_DIR)/scan_order_bad.log
	@tail -1 $(ECO_CHECKS_DIR)/scan_order_bad.log \
		| grep -q '^FAIL eco_scan_order chain 7 order differs at position 234: u_regs.weight_stage\[221\]' \
		|| { echo "eco_scan_order failed for another reason"; exit 1; }
	@echo "eco_scan_order rejected $< as expected"

# REUSED CHECKS
# The project's own checks run on the ECO's netlist, database and SPEF, each
# with its own bad case.
ECO_SIM_VARS = SCAN_NETLIST=$(ECO_DIR)/pds_eco.v SIM_CHECKS_DIR=$(ECO_CHECKS_DIR)/sims
ECO_LAYOUT_VARS = FINAL_ODB=$(ECO_DIR)/pds_eco.odb SPEF=$(ECO_DIR)/pds_eco_max.spef CHECK_LOGS=$(ECO_CHECKS_DIR)/layout
ECO_POWER_VARS = POWER_NETLIST=$(ECO_DIR)/pds_eco.v POWER_ODB=$(ECO_DIR)/pds_eco.odb \
	POWER_SPEF=$(ECO_DIR)/pds_eco_max.spef POWER_DIR=$(ECO_CHECKS_DIR)/power

eco-scan-shift:
	@$(MAKE) --no-print-directory scan-shift $(ECO_SIM_VARS)

eco-scan-shift-bad:
	@$(MAKE) --no-print-directory scan-shift-bad $(ECO_SIM_VARS)

eco-hold-buffers:
	@$(MAKE) --no-print-directory check-hold-buffers $(ECO_LAYOUT_VARS)

eco-hold-buffers-bad:
	@$(MAKE) --no-print-directory check-hold-buffers-bad $(ECO_LAYOUT_VARS)

eco-idle-power:
	@$(MAKE) --no-print-directory idle-power $(ECO_POWER_VARS)

eco-idle-power-bad:
	@$(MAKE) --no-print-directory idle-power-bad $(ECO_POWER_VARS)

eco-clock-tree:
	@$(MAKE) --no-print-directory check-clock-tree $(ECO_LAYOUT_VARS)

eco-clock-tree-bad:
	@$(MAKE) --no-print-directory check-clock-tree-bad $(ECO_LAYOUT_VARS)

# SHARE OF CHANGED INSTANCES
ECO_SHARE = BASE_ODB=$(ECO_BASE)/pds_final.odb ECO_ODB=$(ECO_DIR)/pds_eco.odb \
	timeout $(ECO_TIMEOUT) openroad -no_init -no_splash -exit -threads 1 scripts/check_eco_share.tcl

eco-share:
	@mkdir -p $(ECO_CHECKS_DIR)
	@CASE= $(ECO_SHARE) > $(ECO_CHECKS_DIR)/eco_share.log 2>&1; status=$$?; \
		grep -Ev '^\[(INFO|WARNING) ' $(ECO_CHECKS_DIR)/eco_share.log; exit $$status

# The case adds twice the cap of buffers, so the share must break the cap.
eco-share-bad: $(ECO_SHARE_CASE)
	@mkdir -p $(ECO_CHECKS_DIR)
	@if CASE=$< $(ECO_SHARE) > $(ECO_CHECKS_DIR)/eco_share_bad.log 2>&1; then \
		grep -Ev '^\[(INFO|WARNING) ' $(ECO_CHECKS_DIR)/eco_share_bad.log; echo "eco_share passed a bad case"; exit 1; fi
	@grep -E '^(case:|FAIL)' $(ECO_CHECKS_DIR)/eco_share_bad.log
	@grep -q '^case: ' $(ECO_CHECKS_DIR)/eco_share_bad.log \
		&& grep -q '^FAIL eco_share .*over the cap$$' $(ECO_CHECKS_DIR)/eco_share_bad.log \
		|| { echo "eco_share failed for another reason"; exit 1; }
	@echo "eco_share rejected $< as expected"

# CLOCK WIRES
ECO_CLOCK_WIRES = python3 scripts/check_clock_wires.py $(ECO_BASE)/pds_final.def $(ECO_DIR)/pds_eco.def

eco-clock-wires:
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(ECO_CLOCK_WIRES) > $(ECO_CHECKS_DIR)/clock_wires.log 2>&1; status=$$?; \
		cat $(ECO_CHECKS_DIR)/clock_wires.log; exit $$status

# The edit moves one Metal4 segment of the clock net
# clknet_0_pix_clk_gated_regs by one track, so that net alone must differ
# from the base. The segment is in the tree of runs record 18.
eco-clock-wires-bad: $(ECO_CLOCK_WIRES_CASE)
	@mkdir -p $(ECO_CHECKS_DIR)
	@if $(ECO_CLOCK_WIRES) --case $< --work $(ECO_CHECKS_DIR)/clock_wires_bad > $(ECO_CHECKS_DIR)/clock_wires_bad.log 2>&1; then \
		cat $(ECO_CHECKS_DIR)/clock_wires_bad.log; echo "clock_wires passed a moved clock wire"; exit 1; fi
	@grep -E '^(case|changed|missing|FAIL)' $(ECO_CHECKS_DIR)/clock_wires_bad.log
	@grep -q '^case: ' $(ECO_CHECKS_DIR)/clock_wires_bad.log \
		&& grep -q '^changed clknet_0_pix_clk_gated_regs: 1 shapes only in the base (1 wire Metal4), 1 only in the ECO (1 wire Metal4)$$' \
			$(ECO_CHECKS_DIR)/clock_wires_bad.log \
		&& grep -q '^FAIL clock_wires 1 of [0-9]* clock nets differ from the base: clknet_0_pix_clk_gated_regs$$' \
			$(ECO_CHECKS_DIR)/clock_wires_bad.log \
		|| { echo "clock_wires failed for another reason"; exit 1; }
	@echo "clock_wires rejected $< as expected"

# ALL ECO CHECKS
# Every check runs even after a failure. A bad case passes when its check
# rejected it for the intended reason.
eco-checks:
	@mkdir -p $(ECO_CHECKS_DIR); status=0; \
	for target in $(ECO_CHECKS); do \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target \
			> $(ECO_CHECKS_DIR)/$$target.log 2>&1; then result=passed; else result=FAILED; status=1; fi; \
		printf '%-22s %-7s %s\n' $$target $$result "$$(tail -1 $(ECO_CHECKS_DIR)/$$target.log)"; \
	done; exit $$status
