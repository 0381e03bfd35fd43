BUILD ?= build/pds
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SOURCE ?= $(BUILD)/final
HANDOFF_ECO_SOURCE ?= $(BUILD)/eco
HANDOFF_THREADS ?= 2
HANDOFF_TIMEOUT ?= 3600
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

PIN_ORDER := doc/pin_order.csv
PIN_ORDER_CASE := tests/cases/handoff_pin_order_swap.sed
LIBERTY_CASE := tests/cases/handoff_liberty_pin_dropped.sed
TIMING_CASE := tests/cases/handoff_timing_cut_report.sed

BASE_REVISION = REVISION=base VIEW_SOURCE=$(HANDOFF_SOURCE) VIEW_STEM=pds_final \
	VIEW_FUNC_SDC=constraints/pds_func.sdc VIEW_SHIFT_SDC=constraints/pds_shift.sdc
ECO_REVISION = REVISION=eco VIEW_SOURCE=$(HANDOFF_ECO_SOURCE) VIEW_STEM=pds_eco \
	VIEW_FUNC_SDC=constraints/pds_eco_func.sdc VIEW_SHIFT_SDC=constraints/pds_eco_shift.sdc

.PHONY: handoff handoff-base handoff-eco handoff-check-bad handoff-views view-check view-check-bad \
	pin-order-check pin-order-base pin-order-eco pin-order-update pin-order-bad \
	timing-summary-base timing-summary-eco timing-summary-bad handoff-bad-cases handoff-compare

# REVISIONS
handoff: handoff-base handoff-eco

handoff-base:
	@$(HANDOFF_MAKE) handoff-views view-check pin-order-check $(BASE_REVISION)

handoff-eco:
	@$(HANDOFF_MAKE) handoff-views view-check pin-order-check $(ECO_REVISION)

handoff-check-bad:
	@$(HANDOFF_MAKE) view-check-bad $(BASE_REVISION)

pin-order-base:
	@$(HANDOFF_MAKE) pin-order-check $(BASE_REVISION)

pin-order-eco:
	@$(HANDOFF_MAKE) pin-order-check $(ECO_REVISION)

# The committed pin order comes from the base revision.
pin-order-update:
	@$(HANDOFF_MAKE) pin-order-check $(BASE_REVISION) PIN_ORDER_REFERENCE= PIN_ORDER_OUT=$(PIN_ORDER)

ifneq ($(REVISION),)
VIEW_DIR := $(HANDOFF_DIR)/$(REVISION)
VIEW_LOGS := $(VIEW_DIR)/logs
VIEW_ODB := $(VIEW_SOURCE)/$(VIEW_STEM).odb
VIEW_INPUTS := $(VIEW_ODB) $(VIEW_SOURCE)/$(VIEW_STEM).v $(VIEW_SOURCE)/$(VIEW_STEM).gds \
	$(VIEW_SOURCE)/$(VIEW_STEM)_max.spef $(VIEW_SOURCE)/$(VIEW_STEM)_min.spef $(VIEW_FUNC_SDC) $(VIEW_SHIFT_SDC)
VIEW_SCRIPTS := flow/config.tcl $(addprefix scripts/handoff_,corners.tcl spef.tcl lef.tcl liberty.tcl port_slews.tcl sdc.tcl) \
	$(sort $(wildcard constraints/*.sdc))
VIEWS := $(VIEW_DIR)/pds_top.gds $(VIEW_DIR)/pds_top.v $(VIEW_DIR)/pds_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(VIEW_DIR)/pds_top_$(corner).spef $(VIEW_DIR)/pds_top_$(corner).lib) \
	$(VIEW_DIR)/pds_top_func.sdc $(VIEW_DIR)/pds_top_shift.sdc
VIEW_ENV = HANDOFF_ODB=$(VIEW_ODB)
PIN_ORDER_REFERENCE ?= $(PIN_ORDER)
PIN_ORDER_OUT ?= $(VIEW_LOGS)/pds_top_pin_order.csv

# Runs one view writer into its log and shows the log's end when it fails.
define view_writer
	@mkdir -p $(VIEW_LOGS)
	$(1) $(HANDOFF_OPENROAD) scripts/$(2).tcl > $(VIEW_LOGS)/$(notdir $@).log 2>&1 \
		|| { tail -20 $(VIEW_LOGS)/$(notdir $@).log; exit 1; }
endef

# INPUTS
# The stamp holds the hash of every input and is rewritten only when that
# hash changes. A missing input stops the revision here.
$(VIEW_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@missing=0; for file in $(VIEW_INPUTS); do \
		[ -s $$file ] || { echo "missing hand-off input $$file"; missing=1; }; done; \
	[ $$missing = 0 ]
	@sha256sum $(VIEW_INPUTS) $(VIEW_SCRIPTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# COPIED VIEWS
$(VIEW_DIR)/pds_top.gds: $(VIEW_DIR)/inputs.sha
	cp $(VIEW_SOURCE)/$(VIEW_STEM).gds $@

$(VIEW_DIR)/pds_top.v: $(VIEW_DIR)/inputs.sha
	cp $(VIEW_SOURCE)/$(VIEW_STEM).v $@

$(VIEW_DIR)/pds_top_slow_1p08V_125C.spef: $(VIEW_DIR)/inputs.sha
	cp $(VIEW_SOURCE)/$(VIEW_STEM)_max.spef $@

$(VIEW_DIR)/pds_top_fast_1p32V_m40C.spef: $(VIEW_DIR)/inputs.sha
	cp $(VIEW_SOURCE)/$(VIEW_STEM)_min.spef $@

# WRITTEN VIEWS
# A view read by another writer is an order-only prerequisite of it. Every
# view comes from the stamped inputs alone, so the stamp decides the redo and
# the dates of the views themselves never do.
VIEW_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(VIEW_DIR)/pds_top_$(corner).spef)

$(VIEW_DIR)/pds_top_typ_1p20V_25C.spef: $(VIEW_DIR)/inputs.sha
	$(call view_writer,$(VIEW_ENV) HANDOFF_SPEF=$@,handoff_spef)

$(VIEW_DIR)/pds_top.lef: $(VIEW_DIR)/inputs.sha
	$(call view_writer,$(VIEW_ENV) HANDOFF_LEF=$@,handoff_lef)

.PRECIOUS: $(VIEW_LOGS)/port_slews_%.tcl
$(VIEW_LOGS)/port_slews_%.tcl: $(VIEW_DIR)/inputs.sha | $(VIEW_DIR)/pds_top_%.spef
	$(call view_writer,$(VIEW_ENV) HANDOFF_CORNER=$* HANDOFF_SPEF=$(VIEW_DIR)/pds_top_$*.spef \
		HANDOFF_SDC=$(VIEW_FUNC_SDC) HANDOFF_PORT_SLEWS=$@,handoff_port_slews)

$(VIEW_DIR)/pds_top_%.lib: $(VIEW_DIR)/inputs.sha | $(VIEW_DIR)/pds_top_%.spef $(VIEW_LOGS)/port_slews_%.tcl
	$(call view_writer,$(VIEW_ENV) HANDOFF_CORNER=$* HANDOFF_SPEF=$(VIEW_DIR)/pds_top_$*.spef \
		HANDOFF_SDC=$(VIEW_FUNC_SDC) HANDOFF_PORT_SLEWS=$(VIEW_LOGS)/port_slews_$*.tcl HANDOFF_LIBERTY=$@,handoff_liberty)

$(VIEW_DIR)/pds_top_func.sdc: $(VIEW_DIR)/inputs.sha | $(VIEW_SPEFS)
	$(call view_writer,$(VIEW_ENV) HANDOFF_VIEWS=$(VIEW_DIR) HANDOFF_SDC=$(VIEW_FUNC_SDC) HANDOFF_FLAT_SDC=$@,handoff_sdc)

$(VIEW_DIR)/pds_top_shift.sdc: $(VIEW_DIR)/inputs.sha | $(VIEW_SPEFS)
	$(call view_writer,$(VIEW_ENV) HANDOFF_VIEWS=$(VIEW_DIR) HANDOFF_SDC=$(VIEW_SHIFT_SDC) HANDOFF_FLAT_SDC=$@,handoff_sdc)

$(VIEW_DIR)/SHA256SUMS: $(VIEWS)
	cd $(VIEW_DIR) && sha256sum $(notdir $(VIEWS)) > SHA256SUMS

handoff-views: $(VIEW_DIR)/SHA256SUMS
	@ls -l $(VIEWS)

# LOADING THE VIEWS
# The abstract, the three models and the netlist must agree on the pins, and
# each model must time from the pixel inputs to its outputs at the top.
CHECK_ENV = HANDOFF_VIEWS=$(VIEW_DIR) HANDOFF_PINS=$(VIEW_DIR)/pds_top_pin_order.csv

view-check: $(VIEW_DIR)/SHA256SUMS $(VIEW_DIR)/pds_top_pin_order.csv
	@mkdir -p $(VIEW_LOGS)
	@$(CHECK_ENV) $(HANDOFF_OPENROAD) scripts/handoff_check.tcl > $(VIEW_LOGS)/handoff_check.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|corner|ERROR)' $(VIEW_LOGS)/handoff_check.log; exit $$status

# The case drops pix_out_valid from a copy of the slow model, and the check
# must name that pin and that model.
view-check-bad: $(VIEW_DIR)/SHA256SUMS $(VIEW_DIR)/pds_top_pin_order.csv $(LIBERTY_CASE)
	@mkdir -p $(VIEW_LOGS) $(VIEW_DIR)/bad
	@for file in $(notdir $(filter-out %.lib,$(VIEWS))); do ln -sf ../$$file $(VIEW_DIR)/bad/$$file; done
	@for corner in $(HANDOFF_CORNERS); do ln -sf ../pds_top_$$corner.lib $(VIEW_DIR)/bad/pds_top_$$corner.lib; done
	@rm -f $(VIEW_DIR)/bad/pds_top_slow_1p08V_125C.lib
	@sed -f $(LIBERTY_CASE) $(VIEW_DIR)/pds_top_slow_1p08V_125C.lib > $(VIEW_DIR)/bad/pds_top_slow_1p08V_125C.lib
	@if cmp -s $(VIEW_DIR)/pds_top_slow_1p08V_125C.lib $(VIEW_DIR)/bad/pds_top_slow_1p08V_125C.lib; then \
		echo "$(LIBERTY_CASE) changed nothing"; exit 1; fi
	@if $(CHECK_ENV) HANDOFF_VIEWS=$(VIEW_DIR)/bad $(HANDOFF_OPENROAD) scripts/handoff_check.tcl \
		> $(VIEW_LOGS)/handoff_check_bad.log 2>&1; then \
		cat $(VIEW_LOGS)/handoff_check_bad.log; echo "handoff_check passed a bad model"; exit 1; fi
	@grep -E '^(FAIL|ERROR)' $(VIEW_LOGS)/handoff_check_bad.log
	@grep -q '^FAIL handoff_check pix_out_valid .*pds_top_slow_1p08V_125C.lib' $(VIEW_LOGS)/handoff_check_bad.log \
		|| { echo "handoff_check failed for another reason"; exit 1; }
	@echo "handoff_check rejected $(LIBERTY_CASE) as expected"

# PIN ORDER
# The check writes its own copy into the logs, so that the view is written
# only by its rule.
$(VIEW_DIR)/pin_order.sha: $(VIEW_DIR)/inputs.sha scripts/pin_order.tcl FORCE
	$(call stamp)

$(VIEW_DIR)/pds_top_pin_order.csv: $(VIEW_DIR)/pin_order.sha
	@mkdir -p $(VIEW_LOGS)
	PIN_ORDER_ODB=$(VIEW_ODB) PIN_ORDER_CSV=$@ $(HANDOFF_OPENROAD) scripts/pin_order.tcl \
		> $(VIEW_LOGS)/pin_order.log 2>&1 || { tail -5 $(VIEW_LOGS)/pin_order.log; exit 1; }

pin-order-check: $(VIEW_DIR)/pds_top_pin_order.csv
	@mkdir -p $(VIEW_LOGS)
	@PIN_ORDER_ODB=$(VIEW_ODB) PIN_ORDER_CSV=$(PIN_ORDER_OUT) PIN_ORDER_REFERENCE=$(PIN_ORDER_REFERENCE) \
		$(HANDOFF_OPENROAD) scripts/pin_order.tcl > $(VIEW_LOGS)/pin_order_check.log 2>&1; status=$$?; \
		grep -E '^(wrote|missing|moved|added|PASS|FAIL|ERROR)' $(VIEW_LOGS)/pin_order_check.log | head -20; exit $$status
endif

# The case swaps two pixel input pins in a copy of the committed order, and
# the check must report both as moved.
pin-order-bad: $(PIN_ORDER) $(PIN_ORDER_CASE)
	@mkdir -p $(HANDOFF_DIR)/base/logs
	@sed -f $(PIN_ORDER_CASE) $(PIN_ORDER) > $(HANDOFF_DIR)/base/pin_order_bad.csv
	@changed=$$(diff $(PIN_ORDER) $(HANDOFF_DIR)/base/pin_order_bad.csv | grep -c '^>'); \
	if [ "$$changed" != 2 ]; then echo "$(PIN_ORDER_CASE) changed $$changed lines, not two"; exit 1; fi
	@if $(HANDOFF_MAKE) pin-order-check $(BASE_REVISION) PIN_ORDER_REFERENCE=$(HANDOFF_DIR)/base/pin_order_bad.csv \
		PIN_ORDER_OUT=$(HANDOFF_DIR)/base/pin_order_rebuilt.csv > $(HANDOFF_DIR)/base/logs/pin_order_bad.log 2>&1; then \
		cat $(HANDOFF_DIR)/base/logs/pin_order_bad.log; echo "pin_order passed a bad order"; exit 1; fi
	@grep -E '^(moved|FAIL)' $(HANDOFF_DIR)/base/logs/pin_order_bad.log
	@log=$(HANDOFF_DIR)/base/logs/pin_order_bad.log; \
		grep -q '^moved: pix_in_data\[3\] order ' $$log && grep -q '^moved: pix_in_data\[4\] order ' $$log \
		&& grep -q '^FAIL pin_order [0-9]* differences' $$log \
		|| { echo "pin_order failed for another reason"; exit 1; }
	@echo "pin_order rejected $(PIN_ORDER_CASE) as expected"

# TIMING SUMMARY
# A summary reads one sign-off run's folder. Figures that the run does not
# give are timed again on the run's own database and parasitics.
TIMING_BASE_RUN ?= build/signoff/pds
TIMING_ECO_RUN ?= build/signoff/pds_eco
TIMING_BASE_ODB ?= $(HANDOFF_SOURCE)/pds_final.odb
TIMING_ECO_ODB ?= $(HANDOFF_ECO_SOURCE)/pds_eco.odb
TIMING_BASE_OUT ?= $(HANDOFF_DIR)/timing-base.rst
TIMING_ECO_OUT ?= $(HANDOFF_DIR)/timing-eco.rst
TIMING_BASE_RECORD ?=
TIMING_ECO_RECORD ?=
TIMING_SUMMARY = timeout $(HANDOFF_TIMEOUT) $(PYTHON_EXE) scripts/timing_summary.py --threads $(HANDOFF_THREADS)

timing-summary-base:
	@mkdir -p $(HANDOFF_DIR)/timing-base
	$(TIMING_SUMMARY) --run $(TIMING_BASE_RUN) --database $(TIMING_BASE_ODB) --revision base \
		$(if $(TIMING_BASE_RECORD),--record "$(TIMING_BASE_RECORD)") --work $(HANDOFF_DIR)/timing-base --out $(TIMING_BASE_OUT)

timing-summary-eco:
	@mkdir -p $(HANDOFF_DIR)/timing-eco
	$(TIMING_SUMMARY) --run $(TIMING_ECO_RUN) --database $(TIMING_ECO_ODB) --revision eco \
		$(if $(TIMING_ECO_RECORD),--record "$(TIMING_ECO_RECORD)") --work $(HANDOFF_DIR)/timing-eco --out $(TIMING_ECO_OUT)

# The case blanks the slack of the first path in a copy of the run's slow
# setup report, which the summary must refuse to read.
TIMING_BAD := $(HANDOFF_DIR)/timing-bad

timing-summary-bad: $(TIMING_CASE)
	@test -d $(TIMING_BASE_RUN) || { echo "no run folder $(TIMING_BASE_RUN)"; exit 1; }
	@rm -rf $(TIMING_BAD); mkdir -p $(TIMING_BAD)
	@cp -rs $(realpath $(TIMING_BASE_RUN)) $(TIMING_BAD)/run
	@report=timing/func/slow_1p08V_125C/setup.rpt; rm $(TIMING_BAD)/run/$$report; \
		sed -f $(TIMING_CASE) $(TIMING_BASE_RUN)/$$report > $(TIMING_BAD)/run/$$report; \
		if cmp -s $(TIMING_BASE_RUN)/$$report $(TIMING_BAD)/run/$$report; then echo "$(TIMING_CASE) changed nothing"; exit 1; fi
	@if $(TIMING_SUMMARY) --run $(TIMING_BAD)/run --database $(TIMING_BASE_ODB) --revision base \
		--work $(TIMING_BAD) --out $(TIMING_BAD)/timing.rst > $(TIMING_BAD)/summary.log 2>&1; then \
		cat $(TIMING_BAD)/summary.log; echo "timing_summary passed a bad report"; exit 1; fi
	@tail -1 $(TIMING_BAD)/summary.log
	@tail -1 $(TIMING_BAD)/summary.log | grep -q '^FAIL timing_summary func/slow_1p08V_125C/setup.rpt: cannot parse path 1$$' \
		|| { echo "timing_summary failed for another reason"; exit 1; }
	@echo "timing_summary rejected $(TIMING_CASE) as expected"

# ALL BAD CASES
# Each must be rejected for its own reason, and all run after a failure.
handoff-bad-cases:
	@mkdir -p $(HANDOFF_DIR); status=0; \
	for target in handoff-check-bad pin-order-bad timing-summary-bad; do \
		if $(HANDOFF_MAKE) $$target > $(HANDOFF_DIR)/$$target.log 2>&1; then result=passed; else result=FAILED; status=1; fi; \
		printf '%-20s %-7s %s\n' $$target $$result "$$(tail -1 $(HANDOFF_DIR)/$$target.log)"; \
	done; exit $$status

# COMPARISON WITH AN EARLIER RELEASE
# Port by port, the base revision's timing models against those of another
# build's base revision (HANDOFF_OLD, its handoff/base folder): input pin
# capacitance, setup and hold, clock to output at 20 fF, clock tree paths.
HANDOFF_OLD ?=
handoff-compare:
	@test -n "$(HANDOFF_OLD)" || { echo "set HANDOFF_OLD to the other build's handoff/base folder"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
		echo "corner $$corner"; \
		python3 scripts/handoff_compare.py $(HANDOFF_OLD)/pds_top_$$corner.lib $(HANDOFF_DIR)/base/pds_top_$$corner.lib || exit 1; \
	done
