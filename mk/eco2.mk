# ----------------------------------------------------------------------------
# eco2.mk
# ECO 2 in metal on the spare base of release 1.3
# ----------------------------------------------------------------------------

.PHONY: eco2 eco2-sources eco2-sources-bad-input eco2-edit eco2-function eco2-mutants eco2-mutants-bad-input \
        eco2-signoff eco2-checks eco2-floorplan eco2-check-bad-inputs eco2-taken-check eco2-wires \
        eco2-wires-bad-input eco2-timing-table eco2-picture eco2-handoff eco2-views-check eco2-scan \
        eco2-reach eco2-ci

ECO2_PATCHES     := $(sort $(wildcard eco/eco2/*.patch))
ECO2_CONFIG      := signoff/$(DESIGN)_eco2.toml
ECO2_TAKEN       := eco/eco2/taken_spares.txt

# ============================================================================
# Stages inside the ECO's build folder
# ============================================================================

ifeq ($(ECO),eco2)

ECO2_SOURCES     := scripts/eco_sources.sh scripts/eco2_sources.sh $(ECO1_PATCHES) $(ECO2_PATCHES) \
                    $(wildcard rtl/*.sv rtl/macro/*.sv tb/*.sv tb/*.sh tb/cells/*.sv model/*.py constraints/*.sdc) \
                    design.json
EDIT_DB          := $(BUILD_DIR)/edit/$(DESIGN).odb
FIRST_ROUTE_DB   := $(BUILD_DIR)/eco_route/$(DESIGN).odb
ECO2_SPEF        := $(BUILD_DIR)/spef/$(DESIGN).spef
REPAIR_DB        := $(BUILD_DIR)/repair/$(DESIGN).odb
ECO_ROUTE_FILES  := flow/eco_route.tcl scripts/eco_route_scratch.tcl scripts/eco_wires.tcl

# The checks of the ECO 2 database read the spare table less the spares taken
CHECK_ENV        += SDC=$(FUNC_SDC) SPARE_TABLE=$(BUILD_DIR)/edit/spare_table_free.txt
RESET_RTL_DIR    := $(BUILD_DIR)/src/rtl

sources:
	$(call run_stage,sources,$(ECO2_SOURCES),,scripts/eco2_sources.sh $(BUILD_DIR)/src)

# The netlist edit on the spares, with the lists of taken spares and
# touched nets written before any route
edit: sources
	$(call run_stage,edit,flow/eco2_edit.tcl $(OPENROAD_COMMON) $(RELEASE_DB) $(RELEASE_CHAINS) $(SPARE_TABLE), \
	  $(OPENROAD_SETTINGS),env SPARE_TABLE=$(SPARE_TABLE) $(OPENROAD) flow/eco2_edit.tcl)
	grep -v -F -f <(grep -v '^#' $(BUILD_DIR)/edit/taken_spares.txt | cut -d' ' -f1 | sed 's/^/  /;s/$$/ /') \
	  $(SPARE_TABLE) > $(BUILD_DIR)/edit/spare_table_free.txt

# Only the listed nets are routed, on the lowest layers that close them,
# with every other net held
eco_route: edit
	$(call run_stage,eco_route,$(ECO_ROUTE_FILES) $(OPENROAD_COMMON) $(EDIT_DB) $(BUILD_DIR)/edit/touched_nets.txt, \
	  $(ROUTE_SETTINGS) GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER ECO2_TOP_LAYER, \
	  env ECO_INPUT_DB=$(EDIT_DB) ECO_TOUCHED_NETS=$(BUILD_DIR)/edit/touched_nets.txt \
	  ECO_OUTPUT_DIR=$(BUILD_DIR)/eco_route MAX_ROUTING_LAYER=$(ECO2_TOP_LAYER) $(OPENROAD) flow/eco_route.tcl)

spef: eco_route
	$(call run_stage,spef,flow/eco1_extract.tcl $(OPENROAD_COMMON) $(FIRST_ROUTE_DB) $(RCX_RULES),$(OPENROAD_SETTINGS) \
	  RCX_RULES,env ECO_INPUT_DB=$(FIRST_ROUTE_DB) ECO_SPEF=$(ECO2_SPEF) $(OPENROAD) flow/eco1_extract.tcl)

# Hold misses on the new paths are mended with spare delay cells only
repair: spef
	$(call run_stage,repair,flow/eco2_repair.tcl $(OPENROAD_COMMON) $(FIRST_ROUTE_DB) $(ECO2_SPEF) $(SPARE_TABLE), \
	  $(OPENROAD_SETTINGS) ECO_HOLD_MARGIN_PS, \
	  env ECO_INPUT_DB=$(FIRST_ROUTE_DB) ECO_SPEF=$(ECO2_SPEF) ECO_OUTPUT_DIR=$(BUILD_DIR)/repair \
	  SPARE_TABLE=$(SPARE_TABLE) TAKEN=$(BUILD_DIR)/edit/taken_spares.txt $(OPENROAD) flow/eco2_repair.tcl)

ECO2_REROUTE = ( if [ -s $(BUILD_DIR)/repair/touched_nets.txt ]; then \
	         env ECO_INPUT_DB=$(REPAIR_DB) ECO_TOUCHED_NETS=$(BUILD_DIR)/repair/touched_nets.txt \
	         ECO_OUTPUT_DIR=$(BUILD_DIR)/eco MAX_ROUTING_LAYER=$(ECO2_TOP_LAYER) $(OPENROAD) flow/eco_route.tcl; \
	       else \
	         echo "ECO 2: repair changed nothing, the routed database passes through"; \
	         cp $(REPAIR_DB) $(BUILD_DIR)/eco/$(DESIGN).odb; \
	       fi )

eco: repair
	$(call run_stage,eco,$(ECO_ROUTE_FILES) $(OPENROAD_COMMON) $(REPAIR_DB) $(BUILD_DIR)/repair/touched_nets.txt, \
	  $(ROUTE_SETTINGS) GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER ECO2_TOP_LAYER,$(ECO2_REROUTE))

# ============================================================================
# Targets from the repository root
# ============================================================================

else

ECO2_DIR         := $(BUILD_DIR)/eco2
ECO2_MAKE         = $(MAKE) --no-print-directory ECO=eco2 BUILD_DIR=$(ECO2_DIR) STACK_DIR=$(STACK_DIR) \
                    SEQ_LIB_DIR=$(SEQ_LIB_DIR) FUNC_SDC=$(ECO2_DIR)/src/constraints/func.sdc \
                    RELEASE_DB=$(SPARES_DIR)/final/$(DESIGN).odb RELEASE_CHAINS=$(SPARES_CHAINS) \
                    CHAINS_FILE=$(ECO2_DIR)/edit/scan_chains.txt \
                    RTL_FILES="$(patsubst rtl/%,$(ECO2_DIR)/src/rtl/%,$(RTL_FILES))"

eco2-sources:
	$(ECO2_MAKE) sources

eco2-edit:
	$(ECO2_MAKE) edit

# The spare base first, then the ECO's stages, views and reports
eco2: spares
	$(ECO2_MAKE) synth fill final timing gds views

endif
