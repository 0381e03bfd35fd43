BUILD ?= build/pds
POWER_DIR ?= build/checks-c
POWER_NETLIST ?= $(BUILD)/final/pds_final.v
POWER_ODB ?= $(BUILD)/final/pds_final.odb
POWER_SPEF ?= $(BUILD)/final/pds_final_max.spef
POWER_THREADS ?= 4
POWER_BAD_CASE ?= tests/cases/idle_power_active_window.cfg

.PHONY: idle-power idle-power-bad own-power-checks idle-power-cts-netlist

# IDLE POWER
# POWER_SPEF=none replaces extraction by placement estimates, for databases
# ahead of the final stage.
IDLE_POWER := python3 scripts/idle_power.py --netlist $(POWER_NETLIST) --odb $(POWER_ODB) \
	--spef $(POWER_SPEF) --sim-dir $(POWER_DIR)/idle_power_sim --threads $(POWER_THREADS)

idle-power:
	@mkdir -p $(POWER_DIR)
	$(IDLE_POWER) --out $(POWER_DIR)/idle_power

# The check must reject an idle window that lies in the workload's stream,
# and for the ratio alone.
IDLE_POWER_BAD := { mkdir -p $(POWER_DIR); \
	if $(IDLE_POWER) --out $(POWER_DIR)/idle_power_bad --case $(POWER_BAD_CASE) \
		> $(POWER_DIR)/idle_power_bad.log 2>&1; then \
		cat $(POWER_DIR)/idle_power_bad.log; echo "idle_power passed a bad input"; false; \
	elif tail -1 $(POWER_DIR)/idle_power_bad.log | grep -q '^FAIL idle_power ratio: '; then \
		grep -E '^(FAIL|PASS|workload|idle) ' $(POWER_DIR)/idle_power_bad.log; \
		echo "idle_power rejected $(POWER_BAD_CASE) as expected"; \
	else \
		tail -20 $(POWER_DIR)/idle_power_bad.log; echo "idle_power failed for another reason"; false; \
	fi; }

idle-power-bad: $(POWER_BAD_CASE)
	@$(IDLE_POWER_BAD)

own-power-checks: $(POWER_BAD_CASE)
	@mkdir -p $(POWER_DIR); rm -f $(POWER_DIR)/own_power_checks.txt; \
	if $(IDLE_POWER) --out $(POWER_DIR)/idle_power; then result=passed; else result=FAILED; fi; \
	echo "idle-power      $$result" >> $(POWER_DIR)/own_power_checks.txt; \
	if $(IDLE_POWER_BAD); then result=passed; else result=FAILED; fi; \
	echo "idle-power-bad  $$result" >> $(POWER_DIR)/own_power_checks.txt; \
	echo; cat $(POWER_DIR)/own_power_checks.txt; \
	! grep -q FAILED $(POWER_DIR)/own_power_checks.txt

# DEVELOPMENT NETLIST
idle-power-cts-netlist:
	@test -f $(BUILD)/cts/pds_cts.odb || { echo "no $(BUILD)/cts/pds_cts.odb"; exit 1; }
	@mkdir -p $(POWER_DIR)
	echo 'read_db $(BUILD)/cts/pds_cts.odb; write_verilog $(POWER_DIR)/pds_cts.v' \
		| openroad -no_init -no_splash -exit > $(POWER_DIR)/pds_cts_netlist.log 2>&1 \
		|| { cat $(POWER_DIR)/pds_cts_netlist.log; exit 1; }

# POWER BREAKDOWN
# Reads the stage databases of $(BUILD) and sign-off's power of the final one,
# and never starts the flow or sign-off.
SIGNOFF_DIR ?= build/signoff/pds
BREAKDOWN_DIR ?= $(BUILD)/checks/power_breakdown

.PHONY: power-breakdown

power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	BUILD_DIR=$(BUILD) BREAKDOWN_DIR=$(BREAKDOWN_DIR) openroad -no_init -no_splash -exit -threads $(POWER_THREADS) \
		scripts/power_breakdown.tcl > $(BREAKDOWN_DIR)/databases.log 2>&1 \
		|| { tail -20 $(BREAKDOWN_DIR)/databases.log; exit 1; }
	@grep -q '^power_breakdown: databases written' $(BREAKDOWN_DIR)/databases.log \
		|| { tail -20 $(BREAKDOWN_DIR)/databases.log; echo "power_breakdown.tcl stopped early"; exit 1; }
	python3 scripts/power_breakdown.py --build $(BUILD) --signoff $(SIGNOFF_DIR) --db $(BREAKDOWN_DIR) \
		--out $(BUILD)/checks/power_breakdown.rst
