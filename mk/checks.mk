# ----------------------------------------------------------------------------
# checks.mk
# Project checks of targets that sign-off does not measure
# ----------------------------------------------------------------------------

OPENROAD      ?= openroad -no_init -no_splash -exit
PYTHON        ?= python3
CHECK_TIMEOUT ?= 1800

.PHONY: checks check-clock-tree check-neighbor-ports check-strap-share check-vt-share \
        check-reset-unknown check-hold-floor check-bad-inputs

# ============================================================================
# Inputs
# ============================================================================

# The newest database that has a clock tree, unless one is named
CHECK_STAGES := final route grt cts
CHECK_DB     ?= $(or $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(BUILD_DIR)/$(stage)/$(DESIGN).odb))), \
                     $(BUILD_DIR)/cts/$(DESIGN).odb)
GRID_DB      ?= $(CHECK_DB)

# Extracted parasitics by corner, where the final stage wrote them beside
# the database. Without them a routed database is extracted in the check and
# a placed one estimated.
SPEF_SS      ?= $(wildcard $(dir $(CHECK_DB))$(DESIGN)_slow.spef)
SPEF_FF      ?= $(wildcard $(dir $(CHECK_DB))$(DESIGN)_fast.spef)

CHECK_DIR    ?= $(BUILD_DIR)/checks
CHECK_ENV    := RCX_RULES=$(or $(RCX_RULES),$(STACK_DIR)/rcx_patterns.rules)

# Runs a check with its log in CHECK_DIR and prints all but the tool's
# own messages. A time-out fails like any other error.
#   $(1) log name, $(2) command
define run_check
	@mkdir -p $(CHECK_DIR)
	@echo "$(1): log in $(CHECK_DIR)/$(1).log"
	@timeout $(CHECK_TIMEOUT) $(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	grep -vE '^\[(INFO|WARNING) ' $(CHECK_DIR)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "$(1): timed out after $(CHECK_TIMEOUT) s"; fi; \
	exit $$status
endef

# The same for an OpenROAD check at SS and at FF, each in a session of its
# own. Both corners run before the result is given.
#   $(1) log name, $(2) script
define run_corners
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for corner in ss ff; do \
	  log=$(CHECK_DIR)/$(1)_$$corner.log; \
	  if [ $$corner = ss ]; then spef='$(SPEF_SS)'; else spef='$(SPEF_FF)'; fi; \
	  echo "$(1)_$$corner: log in $$log"; \
	  timeout $(CHECK_TIMEOUT) env $(CHECK_ENV) DB=$(CHECK_DB) CORNER=$$corner SPEF=$$spef \
	    $(OPENROAD) $(2) > $$log 2>&1; result=$$?; \
	  grep -vE '^\[(INFO|WARNING) ' $$log; \
	  if [ $$result -eq 124 ]; then echo "$(1)_$$corner: timed out after $(CHECK_TIMEOUT) s"; fi; \
	  if [ $$result -ne 0 ]; then status=1; fi; \
	  echo; \
	done; \
	exit $$status
endef

# ============================================================================
# Checks
# ============================================================================

checks: check-clock-tree check-neighbor-ports check-strap-share check-vt-share check-reset-unknown \
        check-hold-floor

check-clock-tree:
	$(call run_corners,clock_tree,scripts/check_clock_tree.tcl)

# The FF session also times the SS corner, for the FF-to-SS insertion ratio
check-neighbor-ports: CHECK_ENV += SLOW_SPEF=$(SPEF_SS)
check-neighbor-ports:
	$(call run_corners,neighbor_ports,scripts/check_neighbor_ports.tcl)

check-strap-share:
	$(call run_check,strap_share,env DB=$(GRID_DB) $(OPENROAD) scripts/check_strap_share.tcl)

check-vt-share:
	$(call run_check,vt_share,env DB=$(CHECK_DB) $(OPENROAD) scripts/check_vt_share.tcl)

# The project's hold floor at FF, which sign-off's non-negative limit does
# not hold
HOLD_FLOOR_PS ?= 4.6
TIMING_SUMMARY ?= $(BUILD_DIR)/timing/sessions/summary.txt

check-hold-floor:
	$(call run_check,hold_floor,$(PYTHON) scripts/check_hold_floor.py $(TIMING_SUMMARY) --floor $(HOLD_FLOOR_PS))

# An ECO's build names its patched copy of the RTL
RESET_RTL_DIR ?= rtl

check-reset-unknown:
	$(call run_check,reset_unknown,$(PYTHON) scripts/check_reset_unknown.py --lanes $(LANES) \
	  --rtl $(RESET_RTL_DIR) --work $(CHECK_DIR)/reset_unknown)

# ============================================================================
# Bad inputs
# ============================================================================

# Every check must fail on a damaged copy of its input, for the reason that
# the damage causes, and must fail when its input is missing
BAD_DIR     ?= $(CHECK_DIR)/bad_inputs
MISSING_DB  := $(BAD_DIR)/missing.odb
BAD_CASES   := tests/cases/checks

# Passes when the command fails and its log holds every expected text
#   $(1) case name, $(2) expected texts separated by '|', $(3) command
define expect_failure
	@mkdir -p $(BAD_DIR)
	@if timeout $(CHECK_TIMEOUT) $(3) > $(BAD_DIR)/$(1).log 2>&1; then \
	  grep -vE '^\[(INFO|WARNING) ' $(BAD_DIR)/$(1).log | tail -n 20; \
	  echo "$(1): the check passed a bad input"; \
	  exit 1; \
	fi; \
	texts='$(2)'; IFS='|'; set -f; for text in $$texts; do \
	  if ! grep -qF "$$text" $(BAD_DIR)/$(1).log; then \
	    grep -vE '^\[(INFO|WARNING) ' $(BAD_DIR)/$(1).log | tail -n 20; \
	    echo "$(1): the check failed, but without '$$text'"; \
	    exit 1; \
	  fi; \
	  grep -F "$$text" $(BAD_DIR)/$(1).log | head -n 1 | sed 's/^/  /'; \
	done; \
	echo "$(1): failed as expected"
endef

# Each damaged database is made by a script from the case folder
#   $(1) script, $(2) input database, $(3) damaged database
define damage
	@mkdir -p $(BAD_DIR)
	@DB=$(2) DAMAGED_DB=$(3) $(OPENROAD) $(BAD_CASES)/$(1) > $(3:.odb=_damage.log) 2>&1 \
	  || { tail -n 20 $(3:.odb=_damage.log); echo "$(1) could not damage $(2)"; exit 1; }
	@grep -vE '^\[(INFO|WARNING) ' $(3:.odb=_damage.log) | sed 's/^/  /' || true
endef

check-bad-inputs:
	@mkdir -p $(BAD_DIR)
	sed 's/^\(func fast [^ ]* [^ ]*\) [^ ]*/\1 3.9/' $(TIMING_SUMMARY) > $(BAD_DIR)/hold_floor_summary.txt
	$(call expect_failure,hold_floor,FAIL func hold at FF +3.9 ps,\
	  $(PYTHON) scripts/check_hold_floor.py $(BAD_DIR)/hold_floor_summary.txt --floor $(HOLD_FLOOR_PS))
	$(call damage,damage_clock_tree.tcl,$(CHECK_DB),$(BAD_DIR)/clock_tree.odb)
	$(call expect_failure,clock_tree,FAIL flop skew|has no clock pin on dsp_clk,\
	  env $(CHECK_ENV) DB=$(BAD_DIR)/clock_tree.odb CORNER=ss $(OPENROAD) scripts/check_clock_tree.tcl)
	$(call expect_failure,clock_tree_missing,not found,\
	  env DB=$(MISSING_DB) CORNER=ss $(OPENROAD) scripts/check_clock_tree.tcl)
	$(call expect_failure,neighbor_ports,FAIL out_valid hold slack,\
	  env $(CHECK_ENV) DB=$(BAD_DIR)/clock_tree.odb CORNER=ss $(OPENROAD) scripts/check_neighbor_ports.tcl)
	$(call expect_failure,neighbor_ports_missing,not found,\
	  env DB=$(MISSING_DB) CORNER=ss $(OPENROAD) scripts/check_neighbor_ports.tcl)
	$(call damage,clock_root_slvt.tcl,$(CHECK_DB),$(BAD_DIR)/clock_root_slvt.odb)
	$(call expect_failure,neighbor_ports_ff,ratio FF/SS|FAIL out_data hold slack|NEIGHBOUR PORTS FAIL at FF,\
	  env $(CHECK_ENV) DB=$(BAD_DIR)/clock_root_slvt.odb CORNER=ff SPEF=$(SPEF_FF) SLOW_SPEF=$(SPEF_SS) \
	  $(OPENROAD) scripts/check_neighbor_ports.tcl)
	$(call expect_failure,neighbor_ports_no_slow_spef,must be given together,\
	  env DB=$(CHECK_DB) CORNER=ff SPEF=$(BAD_DIR)/missing_fast.spef $(OPENROAD) scripts/check_neighbor_ports.tcl)
	$(call damage,widen_straps.tcl,$(GRID_DB),$(BAD_DIR)/strap_share.odb)
	$(call expect_failure,strap_share,FAIL M6|FAIL M7,\
	  env DB=$(BAD_DIR)/strap_share.odb $(OPENROAD) scripts/check_strap_share.tcl)
	$(call expect_failure,strap_share_missing,not found,\
	  env DB=$(MISSING_DB) $(OPENROAD) scripts/check_strap_share.tcl)
	$(call damage,swap_to_slvt.tcl,$(CHECK_DB),$(BAD_DIR)/vt_share.odb)
	$(call expect_failure,vt_share,SLVT is,\
	  env DB=$(BAD_DIR)/vt_share.odb $(OPENROAD) scripts/check_vt_share.tcl)
	$(call expect_failure,vt_share_missing,not found,\
	  env DB=$(MISSING_DB) $(OPENROAD) scripts/check_vt_share.tcl)
	@rm -rf $(BAD_DIR)/rtl && mkdir -p $(BAD_DIR)/rtl && cp rtl/*.sv $(BAD_DIR)/rtl/
	@sed -i -f $(BAD_CASES)/no_swap_request_reset.sed $(BAD_DIR)/rtl/eq_tap_update.sv
	@! cmp -s rtl/eq_tap_update.sv $(BAD_DIR)/rtl/eq_tap_update.sv \
	  || { echo "no_swap_request_reset.sed changed nothing"; exit 1; }
	$(call expect_failure,reset_unknown,UNKNOWN tap_wr_ready|RESET UNKNOWN CHECK FAIL,\
	  $(PYTHON) scripts/check_reset_unknown.py --lanes $(LANES) --rtl $(BAD_DIR)/rtl \
	  --work $(BAD_DIR)/reset_unknown)
	$(call expect_failure,reset_unknown_missing,no RTL files,\
	  $(PYTHON) scripts/check_reset_unknown.py --rtl $(BAD_DIR)/missing_rtl --work $(BAD_DIR)/reset_missing)
	@echo "check-bad-inputs: every check failed on its bad inputs"
