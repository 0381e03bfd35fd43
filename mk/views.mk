BUILD ?= build/pds
VIEWS_CHECK_DIR = $(BUILD)/checks/views
VIEWS_CASE := tests/cases/views_platform_liberty.sed
LIB013_OUT ?= $(BUILD)/info/lib013

.PHONY: views-check views-check-bad timing-lib013 lib-compare

# ONE SET OF VIEWS
views-check:
	python3 scripts/check_views.py

# The bad settings name the platform's cell folder, so the check must fail
# on the folder name and on the sign-off corners that no longer match.
views-check-bad: $(VIEWS_CASE)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@sed -f $(VIEWS_CASE) flow/config.tcl > $(VIEWS_CHECK_DIR)/config_bad.tcl
	@if python3 scripts/check_views.py --config $(VIEWS_CHECK_DIR)/config_bad.tcl > $(VIEWS_CHECK_DIR)/bad.log 2>&1; then \
		cat $(VIEWS_CHECK_DIR)/bad.log; echo "check_views passed the bad case $(VIEWS_CASE)"; exit 1; fi
	@grep '^FAIL views' $(VIEWS_CHECK_DIR)/bad.log
	@grep -q '^FAIL views $(VIEWS_CHECK_DIR)/config_bad.tcl names the flow platform' $(VIEWS_CHECK_DIR)/bad.log \
		&& grep -q '^FAIL views signoff/pds.toml cell_views' $(VIEWS_CHECK_DIR)/bad.log \
		|| { echo "check_views failed for another reason"; exit 1; }
	@echo "check_views rejected $(VIEWS_CASE) as expected"

# INFORMATION RUN ON THE OLDER CELL VIEWS
# Times the final database on sign-off's default views for the kit (the flow
# platform's copy, revision 0.1.3), for a chip that still integrates on them.
# Its own folder keeps the release's sign-off reports untouched.
FLOW_HOME ?= /opt/orfs/flow
LIB013_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
timing-lib013:
	signoff run signoff/pds.toml -D cell_views=$(LIB013_VIEWS) -D macro_views=$(LIB013_VIEWS) \
		--only slack,clocks,electrical,power --out $(LIB013_OUT)

# The two revisions' cell views, corner by corner: pin capacitance ranges and
# the cells whose timing tables differ.
lib-compare:
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
		python3 scripts/liberty_compare.py $(LIB013_VIEWS)/sg13g2_stdcell_$$corner.lib \
			$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$$corner.lib || exit 1; \
	done
