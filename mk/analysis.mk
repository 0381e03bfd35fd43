BUILD ?= build/pds
ARRIVALS_ODB ?= $(BUILD)/final/pds_final.odb
# none times the tree on the placement estimate instead
ARRIVALS_SPEF ?= $(BUILD)/final/pds_final_max.spef
ARRIVALS_OUT ?= $(BUILD)/analysis/clock_arrivals
ARRIVALS_COMPARE ?=
ARRIVALS_CELL_LIB ?=
ARRIVALS_MACRO_LIB ?=
ARRIVALS_THREADS ?= 4
# with none, the tree stage's clock wire scale (flow/cts.tcl) may be given
ARRIVALS_CLOCK_WIRE_SCALE ?= 1.0
ARRIVALS_BAD_CASE := tests/cases/clock_arrivals_broken_line.tsv
ARRIVALS_BAD_LOG = $(ARRIVALS_OUT)/clock_arrivals_bad.log

.PHONY: clock-arrivals clock-arrivals-bad

# CLOCK ARRIVALS
# The database is read as it stands and the flow is never started. Earlier
# results are removed first, so that a failed run cannot leave a stale report.
clock-arrivals:
	@mkdir -p $(ARRIVALS_OUT)
	@rm -f $(ARRIVALS_OUT)/sinks.tsv $(ARRIVALS_OUT)/paths.txt $(ARRIVALS_OUT)/report.txt
	@ODB=$(ARRIVALS_ODB) SPEF=$(ARRIVALS_SPEF) CELL_LIB=$(ARRIVALS_CELL_LIB) MACRO_LIB=$(ARRIVALS_MACRO_LIB) \
		CLOCK_WIRE_SCALE=$(ARRIVALS_CLOCK_WIRE_SCALE) \
		OUT_DIR=$(ARRIVALS_OUT) openroad -no_init -no_splash -exit -threads $(ARRIVALS_THREADS) \
		scripts/clock_arrivals.tcl > $(ARRIVALS_OUT)/clock_arrivals.log 2>&1 \
		|| { tail -20 $(ARRIVALS_OUT)/clock_arrivals.log; exit 1; }
	@grep -q '^clock_arrivals: wrote ' $(ARRIVALS_OUT)/clock_arrivals.log \
		|| { tail -20 $(ARRIVALS_OUT)/clock_arrivals.log; echo "FAIL clock_arrivals stopped early"; exit 1; }
	@python3 scripts/clock_arrivals.py $(ARRIVALS_OUT)/sinks.tsv $(if $(ARRIVALS_COMPARE),--compare $(ARRIVALS_COMPARE)) \
		> $(ARRIVALS_OUT)/report.txt; status=$$?; cat $(ARRIVALS_OUT)/report.txt; exit $$status

# BAD CASE
# A sink line split in two must be refused at its line number.
clock-arrivals-bad: $(ARRIVALS_BAD_CASE)
	@mkdir -p $(ARRIVALS_OUT)
	@if python3 scripts/clock_arrivals.py $< > $(ARRIVALS_BAD_LOG) 2>&1; then \
		cat $(ARRIVALS_BAD_LOG); echo "clock_arrivals passed a bad input"; exit 1; fi
	@cat $(ARRIVALS_BAD_LOG)
	@grep -q '^FAIL clock_arrivals $<:7: not 6 fields' $(ARRIVALS_BAD_LOG) \
		|| { echo "clock_arrivals failed for another reason"; exit 1; }
	@echo "clock_arrivals rejected $< as expected"
