# ----------------------------------------------------------------------------
# views.mk
# Read-back, repeat and release of the hand-off views
# ----------------------------------------------------------------------------

.PHONY: check-views check-views-bad-inputs views-repeat handoff-views

# ============================================================================
# Settings
# ============================================================================

VIEWS_DIR            := $(BUILD_DIR)/views
VIEWS_CHECK_DIR      ?= $(BUILD_DIR)/views_check
VIEWS_BAD_DIR        ?= $(VIEWS_CHECK_DIR)/bad_inputs
VIEWS_REPEAT_DIR     ?= $(BUILD_DIR)/views_repeat
VIEWS_REPEAT_THREADS ?= 2
VIEWS_CASES          := tests/cases/views
HANDOFF_DIR          := handoff

# The views that are committed under handoff/
RELEASED_VIEWS       := $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) \
                        $(DESIGN)_func.sdc $(DESIGN)_shift.sdc

CHECK_VIEWS           = $(OPENROAD) scripts/check_views.tcl

# ============================================================================
# Read-back of the models and the abstract
# ============================================================================

# For each corner the flat block is measured in one session and the model,
# linked into a top of one instance, in the next. Every corner runs before
# the result is given.
check-views: views
	@rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  for side in flat model; do \
	    log=$(VIEWS_CHECK_DIR)/$${side}_$$corner.log; \
	    echo "check-views: $$side at $$corner, log in $$log"; \
	    if ! CHECK=$$side CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEWS_CHECK_DIR) \
	        $(CHECK_VIEWS) > $$log 2>&1; then status=1; fi; \
	    grep -E '^(group|FAIL|VIEWS|Flat|Model)|^(sample|tap|reg|scan|reset)_' $$log | head -n 60; \
	  done; \
	done; \
	log=$(VIEWS_CHECK_DIR)/abstract.log; \
	echo "check-views: abstract, log in $$log"; \
	if ! CHECK=abstract VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEWS_CHECK_DIR) $(CHECK_VIEWS) > $$log 2>&1; then status=1; fi; \
	grep -E '^(ok|FAIL|VIEWS)' $$log; \
	exit $$status

# Passes when the check fails and its log holds every expected text
#   $(1) case name, $(2) expected texts separated by '|', $(3) environment
define views_failure
	@if $(3) $(CHECK_VIEWS) > $(VIEWS_BAD_DIR)/$(1).log 2>&1; then \
	  grep -E '^(FAIL|VIEWS)' $(VIEWS_BAD_DIR)/$(1).log | tail -n 20; \
	  echo "$(1): the check passed a bad input"; \
	  exit 1; \
	fi; \
	texts='$(2)'; IFS='|'; set -f; for text in $$texts; do \
	  if ! grep -qF "$$text" $(VIEWS_BAD_DIR)/$(1).log; then \
	    grep -E '^(FAIL|VIEWS)' $(VIEWS_BAD_DIR)/$(1).log | tail -n 20; \
	    echo "$(1): the check failed, but without '$$text'"; \
	    exit 1; \
	  fi; \
	  grep -F "$$text" $(VIEWS_BAD_DIR)/$(1).log | head -n 1 | sed 's/^/  /'; \
	done; \
	echo "$(1): failed as expected"
endef

# The slow model and the abstract, damaged by the scripts of the case folder,
# a views folder with the abstract alone, and one without either
check-views-bad-inputs: views
	@rm -rf $(VIEWS_BAD_DIR) && mkdir -p $(VIEWS_BAD_DIR)/views $(VIEWS_BAD_DIR)/missing $(VIEWS_BAD_DIR)/no_model
	@cp $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_BAD_DIR)/no_model/
	@tclsh $(VIEWS_CASES)/damage_model.tcl $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_BAD_DIR)/views/$(DESIGN)_slow.lib
	@tclsh $(VIEWS_CASES)/damage_abstract.tcl $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_BAD_DIR)/views/$(DESIGN).lef
	@echo "check-views-bad-inputs: flat block at slow, log in $(VIEWS_BAD_DIR)/flat_slow.log"
	@CHECK=flat CORNER=slow VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEWS_BAD_DIR) $(CHECK_VIEWS) \
	  > $(VIEWS_BAD_DIR)/flat_slow.log 2>&1 || { tail -n 20 $(VIEWS_BAD_DIR)/flat_slow.log; exit 1; }
	$(call views_failure,model_damaged,tap_wr_data[5]: setup|out_valid[0]: latest|VIEWS CHECK FAIL: model at slow,\
	  CHECK=model CORNER=slow VIEWS_DIR=$(VIEWS_BAD_DIR)/views CHECK_DIR=$(VIEWS_BAD_DIR))
	$(call views_failure,abstract_damaged,layer M8 of the abstract|pin in_data[0] is not on the north edge|pin tap_clk on the west edge is on M6|M3 obstructions leave part of the core open,\
	  CHECK=abstract VIEWS_DIR=$(VIEWS_BAD_DIR)/views CHECK_DIR=$(VIEWS_BAD_DIR))
	$(call views_failure,model_missing,$(DESIGN)_slow.lib not found,\
	  CHECK=model CORNER=slow VIEWS_DIR=$(VIEWS_BAD_DIR)/no_model CHECK_DIR=$(VIEWS_BAD_DIR))
	$(call views_failure,abstract_missing,not found,\
	  CHECK=abstract VIEWS_DIR=$(VIEWS_BAD_DIR)/missing CHECK_DIR=$(VIEWS_BAD_DIR))
	@echo "check-views-bad-inputs: the views check failed on every bad input"

# ============================================================================
# Repeat and release
# ============================================================================

# The views written again from the same database with another thread count
# must equal the built ones byte for byte
views-repeat: views
	@rm -rf $(VIEWS_REPEAT_DIR) && mkdir -p $(VIEWS_REPEAT_DIR)
	@echo "views-repeat: $(VIEW_SESSIONS) with $(VIEWS_REPEAT_THREADS) threads, logs in $(VIEWS_REPEAT_DIR)"
	@$(foreach view,$(VIEW_SESSIONS),VIEW=$(view) VIEWS_DIR=$(VIEWS_REPEAT_DIR) THREADS=$(VIEWS_REPEAT_THREADS) \
	  $(OPENROAD) flow/views.tcl > $(VIEWS_REPEAT_DIR)/$(view).log 2>&1 \
	  || { tail -n 20 $(VIEWS_REPEAT_DIR)/$(view).log; exit 1; } ;)
	@status=0; \
	for file in $(RELEASED_VIEWS); do \
	  if cmp $(VIEWS_DIR)/$$file $(VIEWS_REPEAT_DIR)/$$file; then echo "same      $$file"; else status=1; fi; \
	done; \
	exit $$status

handoff-views: views
	@mkdir -p $(HANDOFF_DIR)
	@for file in $(RELEASED_VIEWS); do \
	  cp $(VIEWS_DIR)/$$file $(HANDOFF_DIR)/$$file && echo "copied    $(HANDOFF_DIR)/$$file"; \
	done
