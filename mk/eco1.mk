# ----------------------------------------------------------------------------
# eco1.mk
# ECO 1 on the database of release 1.1
# ----------------------------------------------------------------------------

.PHONY: eco1 eco1-edit eco1-sources eco1-sources-bad-input eco1-function eco1-mutants eco1-mutants-bad-input eco1-signoff \
        eco1-checks eco1-floorplan eco1-scan eco1-views-check eco1-handoff eco1-wires eco1-wires-bad-inputs \
        eco1-timing-table eco1-picture

ECO1_PATCHES     := $(sort $(wildcard eco/eco1/*.patch))
ECO1_CONFIG      := signoff/$(DESIGN)_eco1.toml

# ============================================================================
# Stages inside the ECO's build folder
# ============================================================================

ifeq ($(ECO),eco1)

ECO1_SOURCES     := scripts/eco_sources.sh $(ECO1_PATCHES) $(wildcard rtl/*.sv rtl/macro/*.sv tb/*.sv tb/*.sh \
                    tb/cells/*.sv model/*.py constraints/*.sdc) design.json
EDIT_DB          := $(BUILD_DIR)/edit/$(DESIGN).odb
FIRST_ROUTE_DB   := $(BUILD_DIR)/eco_route/$(DESIGN).odb
ECO1_SPEF        := $(BUILD_DIR)/spef/$(DESIGN).spef
REPAIR_DB        := $(BUILD_DIR)/repair/$(DESIGN).odb
ECO_ROUTE_FILES  := flow/eco_route.tcl scripts/eco_route_scratch.tcl scripts/eco_wires.tcl

# Release 1.1's checks read the patched constraints and RTL
CHECK_ENV        += SDC=$(FUNC_SDC)
RESET_RTL_DIR    := $(BUILD_DIR)/src/rtl

# The patched copy that the flow, the bench and sign-off read
sources:
	$(call run_stage,sources,$(ECO1_SOURCES),,scripts/eco_sources.sh eco/eco1 $(BUILD_DIR)/src)

# Logic patch, placement of the new cells, clock pins and scan chains
edit: sources
	$(call run_stage,edit,flow/eco1_edit.tcl flow/clock_leaves.tcl $(OPENROAD_COMMON) $(RELEASE_DB) \
	  $(RELEASE_CHAINS),$(OPENROAD_SETTINGS),$(OPENROAD) flow/eco1_edit.tcl)

# Only the touched nets, and those the router has to add, are routed
eco_route: edit
	$(call run_stage,eco_route,$(ECO_ROUTE_FILES) $(OPENROAD_COMMON) $(EDIT_DB) $(BUILD_DIR)/edit/touched_nets.txt, \
	  $(ROUTE_SETTINGS) GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER, \
	  env ECO_INPUT_DB=$(EDIT_DB) ECO_TOUCHED_NETS=$(BUILD_DIR)/edit/touched_nets.txt \
	  ECO_OUTPUT_DIR=$(BUILD_DIR)/eco_route $(OPENROAD) flow/eco_route.tcl)

# Parasitics in a session that writes no database
spef: eco_route
	$(call run_stage,spef,flow/eco1_extract.tcl $(OPENROAD_COMMON) $(FIRST_ROUTE_DB) $(RCX_RULES),$(OPENROAD_SETTINGS) \
	  RCX_RULES,env ECO_INPUT_DB=$(FIRST_ROUTE_DB) ECO_SPEF=$(ECO1_SPEF) $(OPENROAD) flow/eco1_extract.tcl)

repair: spef
	$(call run_stage,repair,flow/eco1_repair.tcl $(OPENROAD_COMMON) $(FIRST_ROUTE_DB) $(ECO1_SPEF), \
	  $(OPENROAD_SETTINGS) ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS HOLD_DELAY_CELLS, \
	  env ECO_INPUT_DB=$(FIRST_ROUTE_DB) ECO_SPEF=$(ECO1_SPEF) ECO_OUTPUT_DIR=$(BUILD_DIR)/repair \
	  $(OPENROAD) flow/eco1_repair.tcl)

# The nets that repair changed are routed the same way. With none, the
# database passes through.
ECO1_REROUTE = ( if [ -s $(BUILD_DIR)/repair/touched_nets.txt ]; then \
	         env ECO_INPUT_DB=$(REPAIR_DB) ECO_TOUCHED_NETS=$(BUILD_DIR)/repair/touched_nets.txt \
	         ECO_OUTPUT_DIR=$(BUILD_DIR)/eco $(OPENROAD) flow/eco_route.tcl; \
	       else \
	         echo "ECO 1: repair changed nothing, the routed database passes through"; \
	         cp $(REPAIR_DB) $(BUILD_DIR)/eco/$(DESIGN).odb; \
	       fi )

eco: repair
	$(call run_stage,eco,$(ECO_ROUTE_FILES) $(OPENROAD_COMMON) $(REPAIR_DB) $(BUILD_DIR)/repair/touched_nets.txt, \
	  $(ROUTE_SETTINGS) GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER,$(ECO1_REROUTE))

# ============================================================================
# Targets from the repository root
# ============================================================================

else

ECO1_DIR         := $(BUILD_DIR)/eco1
ECO1_MAKE         = $(MAKE) --no-print-directory ECO=eco1 BUILD_DIR=$(ECO1_DIR) STACK_DIR=$(STACK_DIR) \
                    SEQ_LIB_DIR=$(SEQ_LIB_DIR) FUNC_SDC=$(ECO1_DIR)/src/constraints/func.sdc \
                    RELEASE_DB=$(BUILD_DIR)/final/$(DESIGN).odb RELEASE_CHAINS=$(CHAINS_FILE) \
                    CHAINS_FILE=$(ECO1_DIR)/edit/scan_chains.txt

eco1-sources:
	$(ECO1_MAKE) sources

# A patch whose context no longer matches the sources must stop the copy
eco1-sources-bad-input:
	rm -rf $(ECO1_DIR)/stale && mkdir -p $(ECO1_DIR)/stale/patches
	cp $(ECO1_PATCHES) tests/cases/eco/stale_context.patch $(ECO1_DIR)/stale/patches/
	if scripts/eco_sources.sh $(ECO1_DIR)/stale/patches $(ECO1_DIR)/stale/src > $(ECO1_DIR)/stale/sources.log 2>&1; then \
	  cat $(ECO1_DIR)/stale/sources.log; exit 1; fi
	grep -q "stale_context.patch does not apply" $(ECO1_DIR)/stale/sources.log

eco1-edit:
	$(ECO1_MAKE) edit

# Release 1.1's database first, then the ECO's stages, views and reports
eco1: final
	$(ECO1_MAKE) fill final timing gds views

eco1-function: eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(ECO1_DIR)/signoff_function

# Hand mutants of the ECO lines, each to be caught by the patched bench, and
# a set with a mutant that changes nothing, which must fail
eco1-mutants: eco1-sources
	scripts/eco_mutants.sh tests/cases/eco1_mutants

eco1-mutants-bad-input: eco1-sources
	if WORK=$(ECO1_DIR)/mutants_bad scripts/eco_mutants.sh tests/cases/eco1_mutants/bad \
	  > $(ECO1_DIR)/mutants_bad.log 2>&1; then cat $(ECO1_DIR)/mutants_bad.log; exit 1; fi
	grep -q "busy_logical_not" $(ECO1_DIR)/mutants_bad.log

eco1-signoff: eco1
	signoff run $(ECO1_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(ECO1_DIR)/signoff_full

# Release 1.1's own checks, on the ECO database and its patched sources
eco1-checks: eco1
	$(ECO1_MAKE) checks

eco1-floorplan: eco1
	PLACED_DB=$(ECO1_DIR)/eco/$(DESIGN).odb SCAN_CHAINS=$(ECO1_DIR)/edit/scan_chains.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Every net whose wires differ from release 1.1's is one that an ECO route
# listed, and the comparison must fail on damaged copies
eco1-wires: eco1
	@mkdir -p $(ECO1_DIR)/wires
	cat $(ECO1_DIR)/eco_route/rerouted_nets.txt $(wildcard $(ECO1_DIR)/eco/rerouted_nets.txt) \
	  | cut -d' ' -f1 > $(ECO1_DIR)/wires/allowed.txt
	$(PYTHON_EXE) scripts/compare_wires.py $(BUILD_DIR)/final/$(DESIGN).odb $(ECO1_DIR)/final/$(DESIGN).odb \
	  --allow $(ECO1_DIR)/wires/allowed.txt

eco1-wires-bad-inputs: eco1
	WORK_DIR=$(ECO1_DIR)/wires/bad_inputs tests/cases/eco/run_bad_inputs.sh $(BUILD_DIR)/final/$(DESIGN).odb \
	  $(ECO1_DIR)/eco_route

# Picture of the new cells and rerouted wires over release 1.1's layout
eco1-picture: eco1-wires
	DB=$(ECO1_DIR)/final/$(DESIGN).odb BOXES=$(ECO1_DIR)/final/eco_boxes.txt \
	  ADDED_CELLS=$(ECO1_DIR)/edit/added_cells.txt REROUTED_NETS=$(ECO1_DIR)/wires/allowed.txt \
	  $(OPENROAD) scripts/eco_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO1_DIR)/final/eco_boxes.txt runs/eco1_layout.png

# Worst setup at SS and hold at FF per clock and mode, before and after
eco1-timing-table: eco1
	scripts/eco_timing_table.sh $(BUILD_DIR)/final constraints $(ECO1_DIR)/final $(ECO1_DIR)/src/constraints \
	  $(ECO1_DIR)/timing_table | tee $(ECO1_DIR)/timing_table.txt

# The views of the latest release are the ones committed under handoff/
eco1-handoff: eco1
	$(ECO1_MAKE) handoff-views

eco1-views-check: eco1
	$(ECO1_MAKE) check-views

eco1-scan: eco1
	$(ECO1_MAKE) scan-shift

endif
