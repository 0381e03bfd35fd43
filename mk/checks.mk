BUILD ?= build/pds
FINAL_ODB ?= $(BUILD)/final/pds_final.odb
FINAL_SPEF ?= $(BUILD)/final/pds_final_max.spef
THREADS ?= 4
# SPEF=none times the clock tree on placement estimates instead.
SPEF ?= $(FINAL_SPEF)
CHECK_TIMEOUT ?= 1800
CHECK_LOGS = $(BUILD)/checks
CHECK_OPENROAD = timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit -threads $(THREADS)

CLOCK_TREE_CASE := tests/cases/clock_tree_late_sink.tcl
CLOCK_TREE_GATED_CASE := tests/cases/clock_tree_enable_gated.tcl
UTILIZATION_CASE := tests/cases/utilization_core_shrunk.tcl
HOLD_BUFFERS_CASE := tests/cases/hold_buffers_delay_flood.tcl

OWN_CHECKS := check-clock-tree check-utilization check-hold-buffers \
	check-clock-tree-bad check-clock-tree-gated-bad check-utilization-bad check-hold-buffers-bad

.PHONY: $(OWN_CHECKS) own-layout-checks

# RUNNING A CHECK
# The checks read the databases as they stand and never start the flow, so a
# missing database or SPEF fails the check.
define run_check
	@mkdir -p $(CHECK_LOGS)
	@ODB=$(FINAL_ODB) SPEF=$(SPEF) CASE= $(CHECK_OPENROAD) scripts/check_$(1).tcl \
		> $(CHECK_LOGS)/$(1).log 2>&1; status=$$?; \
		grep -Ev '^\[(INFO|WARNING) ' $(CHECK_LOGS)/$(1).log; exit $$status
endef

# A bad case must make the check fail with its own FAIL line. Its log is
# named after the target, as the summary expects.
bad_log = $(CHECK_LOGS)/$(subst -,_,$(patsubst check-%,%,$@)).log

define run_bad_case
	@mkdir -p $(CHECK_LOGS)
	@if ODB=$(FINAL_ODB) SPEF=$(SPEF) CASE=$(2) $(CHECK_OPENROAD) scripts/check_$(1).tcl \
		> $(bad_log) 2>&1; then \
		grep -Ev '^\[(INFO|WARNING) ' $(bad_log); echo "check_$(1) passed the bad case $(2)"; exit 1; fi
	@grep -E '^(case:|latest 1 |FAIL|Error|\[ERROR)' $(bad_log)
	@grep -q '^FAIL $(1) ' $(bad_log) \
		|| { echo "check_$(1) stopped without a verdict on $(2)"; exit 1; }
endef

# CHECKS
check-clock-tree:
	$(call run_check,clock_tree)

check-utilization:
	$(call run_check,utilization)

check-hold-buffers:
	$(call run_check,hold_buffers)

# BAD CASES
# The delayed flip-flop must come out as the latest sink and break the
# insertion limit. The design's own figures may miss the limits as well, so
# the FAIL line alone does not show that the case was seen.
check-clock-tree-bad: $(CLOCK_TREE_CASE)
	$(call run_bad_case,clock_tree,$<)
	@log=$(CHECK_LOGS)/clock_tree_bad.log; \
		sink=$$(sed -n 's/^case: .* ahead of //p' $$log); \
		latest=$$(awk '$$1 == "latest" && $$2 == 1 { print $$NF }' $$log); \
		if [ -z "$$sink" ] || [ "$$sink" != "$$latest" ] || ! grep -q '^FAIL clock_tree .*insertion over' $$log; then \
			echo "check_clock_tree failed for another reason"; exit 1; fi
	@echo "check_clock_tree rejected $< as expected"

# The root gate's enable flip-flop, moved onto the gate's output, must be
# named as a free sink behind that gate. The skew limit breaks as well, which
# alone would not show that the structural rule saw the case.
check-clock-tree-gated-bad: $(CLOCK_TREE_GATED_CASE)
	$(call run_bad_case,clock_tree,$<)
	@log=$(bad_log); \
		expected=$$(sed -n 's/^case: \(clk_en_q[^ ]*\) moved behind \([^ ]*\) .*/free sink \1 behind gate \2/p' $$log); \
		if [ -z "$$expected" ] || ! grep -qxF "FAIL clock_tree $$expected" $$log; then \
			echo "check_clock_tree failed for another reason"; exit 1; fi
	@echo "check_clock_tree rejected $< as expected"

check-utilization-bad: $(UTILIZATION_CASE)
	$(call run_bad_case,utilization,$<)
	@grep -q '^case: core shrunk' $(CHECK_LOGS)/utilization_bad.log \
		&& grep -q '^FAIL utilization .*above the band' $(CHECK_LOGS)/utilization_bad.log \
		|| { echo "check_utilization failed for another reason"; exit 1; }
	@echo "check_utilization rejected $< as expected"

check-hold-buffers-bad: $(HOLD_BUFFERS_CASE)
	$(call run_bad_case,hold_buffers,$<)
	@grep -q '^sg13g2_dlygate[^ ]* *other ' $(CHECK_LOGS)/hold_buffers_bad.log \
		&& grep -q '^FAIL hold_buffers .*over the limit' $(CHECK_LOGS)/hold_buffers_bad.log \
		|| { echo "check_hold_buffers failed for another reason"; exit 1; }
	@echo "check_hold_buffers rejected $< as expected"

# SUMMARY
# Every check runs even after a failure. A bad case passes when its check
# rejected it for the intended reason.
own-layout-checks:
	@mkdir -p $(CHECK_LOGS)
	@failed=0; \
	printf '%-28s %-6s %s\n' check result figure > $(CHECK_LOGS)/summary.txt; \
	for target in $(OWN_CHECKS); do \
		log=$(CHECK_LOGS)/$$(echo $$target | sed 's/^check-//; s/-/_/g').log; \
		rm -f $$log; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target \
			> $(CHECK_LOGS)/$$target.out 2>&1; then result=PASS; else result=FAIL; failed=1; fi; \
		case $$target in *-bad) verdict='check \1, ';; *) verdict='';; esac; \
		figure=$$(sed -n "s/^\(PASS\|FAIL\) [a-z_]* /$$verdict/p" $$log 2>/dev/null | tail -1); \
		[ -n "$$figure" ] || figure="no verdict, see $(CHECK_LOGS)/$$target.out"; \
		printf '%-28s %-6s %s\n' $$target $$result "$$figure" >> $(CHECK_LOGS)/summary.txt; \
	done; \
	cat $(CHECK_LOGS)/summary.txt; \
	exit $$failed

# ANALYSIS
# Reports for closure work. They judge nothing, and each fails only when it
# cannot read its inputs.
ANALYSIS_DIR ?= $(BUILD)/analysis
SIGNOFF_DIR ?= build/signoff/pds
SLEW_REPORT ?= $(SIGNOFF_DIR)/timing/func/slow_1p08V_125C/max_slew.rpt
SLEW_SPEF ?= $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
PLACE_ODB ?= $(BUILD)/place/pds_place.odb
FINAL_DEF ?= $(BUILD)/final/pds_final.def
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: slew-kinds cell-breakdown clock-picture

slew-kinds:
	@mkdir -p $(ANALYSIS_DIR)
	@ODB=$(FINAL_ODB) SLEW_REPORT=$(SLEW_REPORT) SPEF=$(SLEW_SPEF) OUTPUT=$(ANALYSIS_DIR)/slew_kinds.rst \
		$(CHECK_OPENROAD) scripts/slew_kinds.tcl > $(ANALYSIS_DIR)/slew_kinds.log 2>&1; status=$$?; \
		grep -Ev '^\[(INFO|WARNING) ' $(ANALYSIS_DIR)/slew_kinds.log; exit $$status

cell-breakdown:
	@mkdir -p $(ANALYSIS_DIR)
	@FINAL_ODB=$(FINAL_ODB) PLACE_ODB=$(PLACE_ODB) $(CHECK_OPENROAD) scripts/cell_breakdown.tcl \
		> $(ANALYSIS_DIR)/cell_breakdown.log 2>&1; status=$$?; \
		grep -Ev '^\[(INFO|WARNING) ' $(ANALYSIS_DIR)/cell_breakdown.log | tee $(ANALYSIS_DIR)/cell_breakdown.rst; \
		exit $$status

clock-picture:
	@mkdir -p $(ANALYSIS_DIR)
	$(PYTHON_EXE) flow/clock_picture.py $(FINAL_DEF) $(ANALYSIS_DIR)/clock_picture.png
