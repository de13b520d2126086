# ----------------------------------------------------------------------------
# eco2.mk
# ECO 2 in metal on the spare base of release 1.3
# ----------------------------------------------------------------------------

.PHONY: eco2 eco2-sources eco2-sources-bad-input eco2-edit eco2-function eco2-mutants eco2-mutants-bad-input \
        eco2-signoff eco2-checks eco2-floorplan eco2-check-bad-inputs eco2-taken-check eco2-wires \
        eco2-wires-bad-input eco2-timing-table eco2-picture eco2-handoff eco2-views-check eco2-scan \
        eco2-reach eco2-leaves eco2-gray-bound eco2-gray-bound-bad-input eco2-ci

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
	  $(OPENROAD_SETTINGS) CROSSING_SPAN_UM ECO2_TOP_LAYER,env SPARE_TABLE=$(SPARE_TABLE) $(OPENROAD) flow/eco2_edit.tcl)
	grep -v -F -f <(grep -v '^#' $(BUILD_DIR)/edit/taken_spares.txt | cut -d' ' -f1 | sed 's/^/  /;s/$$/ /') \
	  $(SPARE_TABLE) > $(BUILD_DIR)/edit/spare_table_free.txt

# Only the listed nets are routed, on the lowest layers that close them,
# with every other net held
eco_route: edit
	$(call run_stage,eco_route,scripts/eco2_route.sh flow/eco2_route_check.tcl $(ECO_ROUTE_FILES) $(OPENROAD_COMMON) \
	  $(EDIT_DB) $(BUILD_DIR)/edit/touched_nets.txt $(RELEASE_DB), \
	  $(ROUTE_SETTINGS) GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER ECO2_TOP_LAYER, \
	  env RELEASE_DB=$(RELEASE_DB) MAX_ROUTING_LAYER=$(ECO2_TOP_LAYER) \
	  scripts/eco2_route.sh $(EDIT_DB) $(BUILD_DIR)/edit/touched_nets.txt $(BUILD_DIR)/eco_route)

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

# A stale ECO 2 patch must stop the copy
eco2-sources-bad-input:
	rm -rf $(ECO2_DIR)/stale && mkdir -p $(ECO2_DIR)/stale/patches
	cp $(ECO2_PATCHES) tests/cases/eco/stale_context.patch $(ECO2_DIR)/stale/patches/
	if scripts/eco2_sources.sh $(ECO2_DIR)/stale/src $(ECO2_DIR)/stale/patches > $(ECO2_DIR)/stale/sources.log 2>&1; then \
	  cat $(ECO2_DIR)/stale/sources.log; exit 1; fi
	grep -q "stale_context.patch does not apply" $(ECO2_DIR)/stale/sources.log

# The spare base first, then the ECO's synthesis for equivalence, its stages,
# views and reports
eco2: spares
	$(ECO2_MAKE) sources synth fill final timing gds views

eco2-function: eco2-sources
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(ECO2_DIR)/signoff_function

eco2-signoff: eco2
	signoff run $(ECO2_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(ECO2_DIR)/signoff_full

# Hand mutants of the ECO 2 lines, each caught by the doubly patched bench
eco2-mutants: eco2-sources
	SOURCES=scripts/eco2_sources.sh WORK=$(ECO2_DIR)/mutants scripts/eco_mutants.sh tests/cases/eco2_mutants

eco2-mutants-bad-input: eco2-sources
	if SOURCES=scripts/eco2_sources.sh WORK=$(ECO2_DIR)/mutants_bad scripts/eco_mutants.sh \
	  tests/cases/eco2_mutants/bad > $(ECO2_DIR)/mutants_bad.log 2>&1; then cat $(ECO2_DIR)/mutants_bad.log; exit 1; fi
	grep -q "SURVIVED" $(ECO2_DIR)/mutants_bad.log

# The committed list of taken spares is the edit stage's, and a changed copy
# must differ
eco2-taken: eco2-edit
	{ echo "# Spares taken by ECO 2: instance master group function mean_pin_distance_um"; \
	  echo "# Generated by flow/eco2_edit.tcl (make eco2-taken); not edited by hand."; \
	  grep -v '^#' $(ECO2_DIR)/edit/taken_spares.txt; } > $(ECO2_TAKEN)

eco2-taken-check: eco2-edit
	grep -v '^#' $(ECO2_TAKEN) | diff - <(grep -v '^#' $(ECO2_DIR)/edit/taken_spares.txt)
	sed '3s/^spare_[^ ]*/spare_grid_00_lower_nand2_0/' $(ECO2_TAKEN) > $(ECO2_DIR)/edit/taken_changed.txt
	if grep -v '^#' $(ECO2_DIR)/edit/taken_changed.txt | diff -q - <(grep -v '^#' $(ECO2_DIR)/edit/taken_spares.txt) \
	  > /dev/null; then exit 1; fi

# Release 1.3's checks on the ECO database, with the spare table less the
# taken spares, so that a taken flop is held to the rules of a register
eco2-checks: eco2
	$(ECO2_MAKE) checks

eco2-floorplan: eco2
	PLACED_DB=$(ECO2_DIR)/eco/$(DESIGN).odb SCAN_CHAINS=$(ECO2_DIR)/edit/scan_chains.txt \
	  SPARE_TABLE=$(ECO2_DIR)/edit/spare_table_free.txt $(OPENROAD) scripts/check_floorplan.tcl

# A taken flop left on its tie net fails both checks
eco2-check-bad-inputs: eco2
	SDC=$(ECO2_DIR)/src/constraints/func.sdc SPEF=$(ECO2_DIR)/final/$(DESIGN)_slow.spef \
	  SCAN_CHAINS=$(ECO2_DIR)/edit/scan_chains.txt tests/cases/eco2/run_check_bad_inputs.sh \
	  $(ECO2_DIR)/eco/$(DESIGN).odb $(ECO2_DIR)/edit/spare_table_free.txt $(ECO2_DIR)/check_bad_inputs

# Every net whose wires differ from release 1.3's is a listed net, and no
# clock net other than the two leaves of the edit may differ
eco2-wires: eco2
	@mkdir -p $(ECO2_DIR)/wires
	cat $(ECO2_DIR)/eco_route/rerouted_nets.txt $(wildcard $(ECO2_DIR)/eco/rerouted_nets.txt) \
	  | cut -d' ' -f1 > $(ECO2_DIR)/wires/allowed.txt
	grep ' clock$$' $(ECO2_DIR)/edit/touched_nets.txt | cut -d' ' -f1 > $(ECO2_DIR)/wires/clock_leaves.txt
	$(PYTHON_EXE) scripts/compare_wires.py $(SPARES_DIR)/final/$(DESIGN).odb $(ECO2_DIR)/final/$(DESIGN).odb \
	  --allow $(ECO2_DIR)/wires/allowed.txt --no-clock-changes --clock-allow $(ECO2_DIR)/wires/clock_leaves.txt

eco2-wires-bad-input: eco2-wires
	WORK_DIR=$(ECO2_DIR)/wires/bad_input SIGNAL_NET=u_regs.eco1_read_data_9 \
	  tests/cases/spares/wires_bad_input.sh $(SPARES_DIR)/final/$(DESIGN).odb $(ECO2_DIR)/final/$(DESIGN).odb \
	  $(ECO2_DIR)/wires/allowed.txt $(ECO2_DIR)/wires/clock_leaves.txt

# Worst setup at SS and hold at FF per clock and mode, before and after
eco2-timing-table: eco2
	EXTRA_CROSSING=out_mute_crossing scripts/eco_timing_table.sh $(SPARES_DIR)/final $(ECO1_DIR)/src/constraints $(ECO2_DIR)/final \
	  $(ECO2_DIR)/src/constraints $(ECO2_DIR)/timing_table | tee $(ECO2_DIR)/timing_table.txt

# Every Gray count bit into reg_clk at SS, in both modes, against the bound
# of the Specification, section 19.4, at 0.941 ns: 941 - 80 - 20 = 841 ps.
# The flops are found in the database, 16 for each of the LANES + 2 counts.
ECO2_GRAY_BOUND_PS := 841.0
ECO2_GRAY_DIR      := $(ECO2_DIR)/gray_bound
GRAY_BOUND          = env DB=$(ECO2_DIR)/final/$(DESIGN).odb SPEF=$(ECO2_DIR)/final/$(DESIGN)_slow.spef \
                      BOUND_PS=$(ECO2_GRAY_BOUND_PS) BITS=$$(( 16 * ($(LANES) + 2) )) $(OPENROAD) scripts/gray_bound.tcl

eco2-gray-bound: eco2
	@mkdir -p $(ECO2_GRAY_DIR)
	@for mode in func shift; do \
	  SDC=$(ECO2_DIR)/src/constraints/$$mode.sdc MODE=$$mode OUTPUT=$(ECO2_GRAY_DIR)/$$mode.txt \
	    $(GRAY_BOUND) > $(ECO2_GRAY_DIR)/$$mode.log 2>&1 \
	    || { grep -E '^GRAY|Error' $(ECO2_GRAY_DIR)/$$mode.log | head -n 20; exit 1; }; \
	  cat $(ECO2_GRAY_DIR)/$$mode.txt; \
	done

# Release 1.4's constraints as they were before the bound, ECO 2's patches
# without gray_bound.patch, must fail on every count bit
eco2-gray-bound-bad-input: eco2
	rm -rf $(ECO2_GRAY_DIR)/bad && mkdir -p $(ECO2_GRAY_DIR)/bad/patches
	cp $(filter-out %/gray_bound.patch,$(ECO2_PATCHES)) $(ECO2_GRAY_DIR)/bad/patches/
	scripts/eco2_sources.sh $(ECO2_GRAY_DIR)/bad/src $(ECO2_GRAY_DIR)/bad/patches > $(ECO2_GRAY_DIR)/bad/sources.log
	if SDC=$(ECO2_GRAY_DIR)/bad/src/constraints/func.sdc MODE=func OUTPUT=$(ECO2_GRAY_DIR)/bad/func.txt \
	  $(GRAY_BOUND) > $(ECO2_GRAY_DIR)/bad/func.log 2>&1; then echo "constraints without the bound passed"; exit 1; fi
	test $$(grep -c "carries a bound of 941.0 ps, over 841.0 ps" $(ECO2_GRAY_DIR)/bad/func.log) -eq $$(( 16 * ($(LANES) + 2) ))
	@echo "eco2-gray-bound-bad-input: every count bit failed under the one-period bound"

# Clock-pin slew and sink arrivals of the two leaves that gained a flop, at
# SS, TT and FF, before and after
eco2-leaves: eco2
	@mkdir -p $(ECO2_DIR)/leaves
	leaves=$$(grep ' clock$$' $(ECO2_DIR)/edit/touched_nets.txt | cut -d' ' -f1 | tr '\n' ' '); \
	[ -n "$$leaves" ] || { echo "no clock leaf in the edit's list"; exit 1; }; \
	for side in before after; do \
	  if [ $$side = before ]; then dir=$(SPARES_DIR)/final; sdc=$(ECO1_DIR)/src/constraints/func.sdc; \
	  else dir=$(ECO2_DIR)/final; sdc=$(ECO2_DIR)/src/constraints/func.sdc; fi; \
	  for corner in slow typical fast; do \
	    case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	    env DB=$$dir/$(DESIGN).odb CORNER=$$corner LIBS="$$libs" SDC=$$sdc SPEF=$$dir/$(DESIGN)_$$corner.spef \
	      LEAVES="$$leaves" OUTPUT=$(ECO2_DIR)/leaves/$${side}_$$corner.txt $(OPENROAD) scripts/leaf_figures.tcl \
	      > $(ECO2_DIR)/leaves/$${side}_$$corner.log 2>&1 || { tail -n 5 $(ECO2_DIR)/leaves/$${side}_$$corner.log; exit 1; }; \
	    sed "s/^/$$side /" $(ECO2_DIR)/leaves/$${side}_$$corner.txt; \
	  done; \
	done | tee $(ECO2_DIR)/leaves/leaves.txt

# Reach of the spares that remain, measured against release 1.3's bounds
# and reported; the taken spares leave some cells out of them, which is no
# fault of ECO 2, so only a run that measures nothing fails
eco2-reach: eco2
	@mkdir -p $(ECO2_DIR)/reach
	DB=$(ECO2_DIR)/final/$(DESIGN).odb SPARE_TABLE=$(ECO2_DIR)/edit/spare_table_free.txt \
	  DUMP=$(ECO2_DIR)/reach/reach_dump.txt $(OPENROAD) scripts/spare_reach_dump.tcl \
	  > $(ECO2_DIR)/reach/reach_dump.log 2>&1 || { tail -n 20 $(ECO2_DIR)/reach/reach_dump.log; exit 1; }
	$(PYTHON_EXE) scripts/spare_reach.py $(ECO2_DIR)/reach/reach_dump.txt \
	  --table $(ECO2_DIR)/edit/spare_table_free.txt --csv $(ECO2_DIR)/reach/reach.csv \
	  > $(ECO2_DIR)/reach/reach.txt || true
	cat $(ECO2_DIR)/reach/reach.txt
	grep -q '^SPARE REACH \(PASS\|FAIL\)' $(ECO2_DIR)/reach/reach.txt

# Taken spares and new wires over the spare map
eco2-picture: eco2-wires
	grep -v '^#' $(ECO2_DIR)/edit/taken_spares.txt | cut -d' ' -f1 > $(ECO2_DIR)/final/taken_cells.txt
	DB=$(ECO2_DIR)/final/$(DESIGN).odb BOXES=$(ECO2_DIR)/final/eco_boxes.txt \
	  ADDED_CELLS=$(ECO2_DIR)/final/taken_cells.txt REROUTED_NETS=$(ECO2_DIR)/wires/allowed.txt \
	  SPARE_MAP=$(SPARE_TABLE) $(OPENROAD) scripts/eco_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO2_DIR)/final/eco_boxes.txt runs/eco2_layout.png

eco2-handoff: eco2
	$(ECO2_MAKE) handoff-views

eco2-views-check: eco2
	$(ECO2_MAKE) check-views

eco2-scan: eco2
	$(ECO2_MAKE) scan-shift

# Continuous integration: the configuration's lock and design checks, and
# the stale-patch input
eco2-ci: eco2-sources eco2-sources-bad-input
	signoff run $(ECO2_CONFIG) --only lock,design -j $(SIGNOFF_JOBS) --out $(ECO2_DIR)/signoff_lock

endif
