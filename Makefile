THREADS ?= 8
HIDDEN ?= 1
BUILD ?= build/pds
SCRATCH ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/pds_flow.sdc constraints/pds_common.sdc
COMMON := flow/config.tcl flow/common.tcl flow/parasitics.tcl
PYTHON_EXE ?= /opt/eda/bin/python3
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

export BUILD_DIR := $(BUILD)
export THREADS

.PHONY: all signoff signoff-base release synth scan floorplan pdn place cts grt route postroute clockslew final picture check-floorplan check-floorplan-bad early cases-check bench function ci clean FORCE
.DELETE_ON_ERROR:

all: final picture

synth: $(BUILD)/synth/pds_synth.v
scan: $(BUILD)/scan/pds_scan.odb
floorplan: $(BUILD)/floorplan/pds_floorplan.odb
pdn: $(BUILD)/pdn/pds_pdn.odb
place: $(BUILD)/place/pds_place.odb
cts: $(BUILD)/cts/pds_cts.odb
grt: $(BUILD)/grt/pds_grt.odb
route: $(BUILD)/route/pds_route.odb
postroute: $(BUILD)/postroute/pds_postroute.odb
clockslew: $(BUILD)/clockslew/pds_clockslew.odb
final: $(BUILD)/final/pds_final.gds
picture: $(BUILD)/place/pds_place.png

# STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so stages are redone on content and never on file dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# An openroad stage fails on any constraint that matches nothing.
define openroad_stage
	@mkdir -p $(BUILD)/$(1) $(SCRATCH)
	STAGE_DIR=$(BUILD)/$(1) $(OPENROAD) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
	@if grep -E 'WARNING STA-[0-9]+\].* not found' $(BUILD)/$(1)/$(1).log; then \
		rm -f $(BUILD)/$(1)/pds_$(1).odb; echo "ERROR: constraints match nothing"; exit 1; fi
endef

# SYNTHESIS
$(BUILD)/synth/inputs.sha: flow/synth.tcl flow/config.tcl $(RTL_FILES) FORCE
	$(call stamp,HIDDEN=$(HIDDEN) RTL=$(RTL_FILES))

$(BUILD)/synth/pds_synth.v: $(BUILD)/synth/inputs.sha
	@mkdir -p $(@D) $(SCRATCH)
	STAGE_DIR=$(@D) SCRATCH_DIR=$(SCRATCH) HIDDEN=$(HIDDEN) RTL_FILES="$(RTL_FILES)" \
		yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	python3 flow/cell_count.py $(@D)/pds_synth.v > $(@D)/cells.txt
	@cat $(@D)/cells.txt

# SCAN REPLACEMENT
$(BUILD)/scan/inputs.sha: flow/scan.tcl $(COMMON) $(BUILD)/synth/pds_synth.v FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/scan/pds_scan.odb: $(BUILD)/scan/inputs.sha
	$(call openroad_stage,scan)

# FLOORPLAN, MACROS AND PINS
$(BUILD)/floorplan/inputs.sha: flow/floorplan.tcl $(COMMON) $(BUILD)/scan/pds_scan.odb FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/floorplan/pds_floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(call openroad_stage,floorplan)

# POWER GRID
$(BUILD)/pdn/inputs.sha: flow/pdn.tcl $(COMMON) $(BUILD)/floorplan/pds_floorplan.odb FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/pdn/pds_pdn.odb: $(BUILD)/pdn/inputs.sha
	$(call openroad_stage,pdn)

# PLACEMENT
$(BUILD)/place/inputs.sha: flow/place.tcl $(COMMON) $(FLOW_SDC) $(BUILD)/pdn/pds_pdn.odb FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/place/pds_place.odb: $(BUILD)/place/inputs.sha
	$(call openroad_stage,place)

$(BUILD)/place/pds_place.png: flow/picture.py $(BUILD)/place/pds_place.odb
	$(PYTHON_EXE) flow/picture.py $(BUILD)/place/pds_place.def $@

# CLOCK TREE AND HOLD
$(BUILD)/cts/inputs.sha: flow/cts.tcl $(COMMON) $(FLOW_SDC) $(BUILD)/place/pds_place.odb FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/cts/pds_cts.odb: $(BUILD)/cts/inputs.sha
	$(call openroad_stage,cts)

# GLOBAL ROUTING, REPAIR AND ANTENNAS
$(BUILD)/grt/inputs.sha: flow/grt.tcl $(COMMON) $(FLOW_SDC) $(BUILD)/cts/pds_cts.odb FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/grt/pds_grt.odb: $(BUILD)/grt/inputs.sha
	$(call openroad_stage,grt)

# DETAILED ROUTING
$(BUILD)/route/inputs.sha: flow/route.tcl $(COMMON) $(FLOW_SDC) $(BUILD)/grt/pds_grt.odb FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/route/pds_route.odb: $(BUILD)/route/inputs.sha
	$(call openroad_stage,route)

# REPAIR ON EXTRACTED PARASITICS
$(BUILD)/postroute/inputs.sha: flow/extract.tcl flow/postroute.tcl $(COMMON) $(FLOW_SDC) $(BUILD)/route/pds_route.odb FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/postroute/pds_postroute.odb: $(BUILD)/postroute/inputs.sha
	@mkdir -p $(BUILD)/postroute
	SOURCE_STAGE=route STAGE_DIR=$(BUILD)/postroute $(OPENROAD) flow/extract.tcl > $(BUILD)/postroute/extract.log 2>&1 \
		|| { tail -20 $(BUILD)/postroute/extract.log; exit 1; }
	$(call openroad_stage,postroute)

# CLOCK SLEW ON EXTRACTED PARASITICS
$(BUILD)/clockslew/inputs.sha: flow/extract.tcl flow/clockslew.tcl $(COMMON) $(FLOW_SDC) $(BUILD)/postroute/pds_postroute.odb FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/clockslew/pds_clockslew.odb: $(BUILD)/clockslew/inputs.sha
	@mkdir -p $(BUILD)/clockslew
	SOURCE_STAGE=postroute STAGE_DIR=$(BUILD)/clockslew $(OPENROAD) flow/extract.tcl > $(BUILD)/clockslew/extract.log 2>&1 \
		|| { tail -20 $(BUILD)/clockslew/extract.log; exit 1; }
	$(call openroad_stage,clockslew)

# FILL AND GDS
$(BUILD)/final/inputs.sha: flow/final.tcl $(COMMON) $(FLOW_SDC) $(BUILD)/clockslew/pds_clockslew.odb FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/final/pds_final.odb: $(BUILD)/final/inputs.sha
	$(call openroad_stage,final)

$(BUILD)/final/pds_final.def: $(BUILD)/final/pds_final.odb ;

$(BUILD)/final/stream.sha: flow/stream.py $(BUILD)/final/pds_final.def FORCE
	$(call stamp)

# A failed stream removes the GDS, so that one from earlier inputs is not
# taken for current.
$(BUILD)/final/pds_final.gds: $(BUILD)/final/stream.sha
	$(PYTHON_EXE) flow/stream.py $(BUILD)/final/pds_final.def $@ $(BUILD)/final/pds_final.png \
		> $(BUILD)/final/stream.log 2>&1 || { tail -20 $(BUILD)/final/stream.log; rm -f $@; exit 1; }

# CHECKS
check-floorplan: $(BUILD)/place/pds_place.odb
	SETTINGS=flow/config.tcl $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a settings file with the pixel outputs on the north
# edge, and for that reason alone.
BAD_SETTINGS := tests/cases/pins_wrong_side.tcl

check-floorplan-bad: $(BUILD)/place/pds_place.odb $(BAD_SETTINGS)
	@mkdir -p $(SCRATCH)
	@if SETTINGS=$(BAD_SETTINGS) $(OPENROAD) scripts/check_floorplan.tcl > $(SCRATCH)/check_floorplan_bad.log 2>&1; then \
		cat $(SCRATCH)/check_floorplan_bad.log; echo "check_floorplan passed a bad input"; exit 1; fi
	@grep -E '^(FAIL|check_floorplan)' $(SCRATCH)/check_floorplan_bad.log
	@grep -q '^FAIL  settings: pin sides .*pix_out_ north' $(SCRATCH)/check_floorplan_bad.log \
		|| { echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan rejected $(BAD_SETTINGS) as expected"

early: $(BUILD)/place/pds_place.odb
	signoff run signoff/pds.toml --early $(BUILD)/place/pds_place.odb --out $(SCRATCH)/early

# MODEL AND BENCH
cases-check:
	python3 model/gen_cases.py --check
	python3 model/check_model.py
	python3 model/check_model.py --mutants

bench:
	signoff run signoff/pds.toml --only lock,design,bench --out build/ci/bench

function:
	signoff run signoff/pds.toml --only lock,design,bench,coverage,mutants --out build/ci/function

ci: cases-check views-check views-check-bad clock-arrivals-bad function place picture check-floorplan check-floorplan-bad early reset-fourstate reset-fourstate-bad status-resets status-resets-bad

# SIGN-OFF
# The command runs whole, then every own check, and each reports even when
# an earlier one failed. The base's chain (views, sign-off, own checks) and
# the ECO's (stage, views, sign-off, own checks) share only the final
# database, so they run side by side once it is built.
# RELEASE=1 applies sign-off's release bars to both configurations. Such a
# run compares its figures with runs/signoff.csv and cannot rewrite it, so
# it runs without --record.
SIM_CHECKS_DIR := $(BUILD)/checks/sims
POWER_DIR := $(BUILD)/checks/power
RELEASE ?=
SIGNOFF_FLAGS = $(if $(RELEASE),--release,--record)

signoff: final
	@mkdir -p $(BUILD)/checks
	@$(MAKE) --no-print-directory -k -j2 signoff-base signoff-eco

signoff-base: final
	@mkdir -p $(BUILD)/checks; status=0; \
	$(MAKE) --no-print-directory handoff-base || status=1; \
	signoff run signoff/pds.toml $(SIGNOFF_FLAGS) > $(BUILD)/checks/signoff.log 2>&1 || status=1; \
	tail -1 $(BUILD)/checks/signoff.log; \
	for target in own-layout-checks own-sim-checks own-power-checks; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

release:
	@$(MAKE) --no-print-directory signoff RELEASE=1

include $(wildcard mk/*.mk)

clean:
	rm -rf $(BUILD) $(SCRATCH)
