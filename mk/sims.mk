BUILD ?= build/pds
SIM_CHECKS_DIR ?= build/checks-b
SCAN_NETLIST ?= $(BUILD)/final/pds_final.v
RESET_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/pds_final.v) $(BUILD)/synth/pds_synth.v)
SCAN_BAD_EDIT ?= tests/cases/scan_broken_link.sed
RESET_BAD_PATCH ?= tests/cases/reset_no_eol_reset.patch
STATUS_BAD_PATCHES ?= tests/cases/status_reset_pixel_side.patch tests/cases/status_load_always.patch

.PHONY: scan-shift scan-shift-bad reset-fourstate reset-fourstate-bad status-resets status-resets-bad own-sim-checks scan-netlist

# SCAN SHIFT
scan-shift:
	@mkdir -p $(SIM_CHECKS_DIR)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --work $(SIM_CHECKS_DIR)/scan_shift

# The edit ties the scan input of one APB staging flop low, so chain 7 must
# be reported broken in front of it.
scan-shift-bad: $(SCAN_BAD_EDIT)
	@mkdir -p $(SIM_CHECKS_DIR)/scan_shift_bad
	@test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST)"; exit 1; }
	@sed -f $(SCAN_BAD_EDIT) $(SCAN_NETLIST) > $(SIM_CHECKS_DIR)/scan_shift_bad/pds_bad.v
	@changed=$$(diff $(SCAN_NETLIST) $(SIM_CHECKS_DIR)/scan_shift_bad/pds_bad.v | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "$(SCAN_BAD_EDIT) changed $$changed lines, not one"; exit 1; fi
	@if python3 scripts/scan_shift.py --netlist $(SIM_CHECKS_DIR)/scan_shift_bad/pds_bad.v \
		--work $(SIM_CHECKS_DIR)/scan_shift_bad > $(SIM_CHECKS_DIR)/scan_shift_bad.log 2>&1; then \
		cat $(SIM_CHECKS_DIR)/scan_shift_bad.log; echo "scan_shift passed a broken chain"; exit 1; fi
	@grep -E '^(fault|FAIL)' $(SIM_CHECKS_DIR)/scan_shift_bad.log
	@tail -1 $(SIM_CHECKS_DIR)/scan_shift_bad.log | grep -q '^FAIL scan_shift chain 7 broken after ' \
		|| { echo "scan_shift failed for another reason"; exit 1; }
	@echo "scan_shift rejected $(SCAN_BAD_EDIT) as expected"

# Netlist of a stage database, for the stages ahead of the final one
SCAN_DB ?= $(BUILD)/cts/pds_cts.odb

scan-netlist:
	@mkdir -p $(SIM_CHECKS_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SIM_CHECKS_DIR)/$(basename $(notdir $(SCAN_DB))).v \
		openroad -no_init -no_splash -exit -threads 1 scripts/scan_shift.tcl

# RESET IN FOUR STATES
reset-fourstate:
	@mkdir -p $(SIM_CHECKS_DIR)
	python3 scripts/reset_fourstate.py --rtl --netlist $(RESET_NETLIST) --work $(SIM_CHECKS_DIR)/reset_fourstate

# The patch takes pix_out_eol out of its reset, which must leave it unknown.
reset-fourstate-bad: $(RESET_BAD_PATCH)
	@mkdir -p $(SIM_CHECKS_DIR)
	@if python3 scripts/reset_fourstate.py --rtl --patch $(RESET_BAD_PATCH) \
		--work $(SIM_CHECKS_DIR)/reset_fourstate_bad > $(SIM_CHECKS_DIR)/reset_fourstate_bad.log 2>&1; then \
		cat $(SIM_CHECKS_DIR)/reset_fourstate_bad.log; echo "reset_fourstate passed a bad input"; exit 1; fi
	@grep -E '^(fault|FAIL)' $(SIM_CHECKS_DIR)/reset_fourstate_bad.log
	@tail -1 $(SIM_CHECKS_DIR)/reset_fourstate_bad.log | grep -q '^FAIL reset_fourstate pix_out_eol unknown from ' \
		|| { echo "reset_fourstate failed for another reason"; exit 1; }
	@echo "reset_fourstate rejected $(RESET_BAD_PATCH) as expected"

# STATUS TRANSFER UNDER RESETS
status-resets:
	@mkdir -p $(SIM_CHECKS_DIR)
	python3 scripts/status_resets.py --work $(SIM_CHECKS_DIR)/status_resets

# The first patch resets the pixel side of the status handshake by pix_rst_n
# again, and the second loads the holding register in every cycle (a mutant
# that the bench cannot see without delays). Each must fire the assertion.
status-resets-bad: $(STATUS_BAD_PATCHES)
	@mkdir -p $(SIM_CHECKS_DIR)
	@for patch in $(STATUS_BAD_PATCHES); do \
		name=$$(basename $$patch .patch); log=$(SIM_CHECKS_DIR)/status_resets_$$name.log; \
		if python3 scripts/status_resets.py --patch $$patch \
			--work $(SIM_CHECKS_DIR)/status_resets_$$name > $$log 2>&1; then \
			cat $$log; echo "status_resets passed a bad input ($$patch)"; exit 1; fi; \
		grep -E '^FAIL' $$log; \
		tail -1 $$log | grep -q '^FAIL status_resets status assertion fired ' \
			|| { echo "status_resets failed for another reason ($$patch)"; exit 1; }; \
	done
	@echo "status_resets rejected $(STATUS_BAD_PATCHES) as expected"

# ALL OWN SIMULATION CHECKS
own-sim-checks:
	@mkdir -p $(SIM_CHECKS_DIR); status=0; \
	for target in scan-shift scan-shift-bad reset-fourstate reset-fourstate-bad \
		status-resets status-resets-bad; do \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target \
			> $(SIM_CHECKS_DIR)/$$target.log 2>&1; then result=passed; else result=FAILED; status=1; fi; \
		printf '%-20s %-7s %s\n' $$target $$result "$$(tail -1 $(SIM_CHECKS_DIR)/$$target.log)"; \
	done; exit $$status
