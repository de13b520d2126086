# ----------------------------------------------------------------------------
# spares.mk
# Spare-cell base on the database of release 1.2
# ----------------------------------------------------------------------------

.PHONY: spares spares-table spares-table-check spares-table-bad-input spares-signoff spares-checks \
        spares-floorplan spares-check-bad-inputs spares-reach spares-reach-bad-input spares-wires \
        spares-wires-bad-input spares-timing-table spares-views-check spares-scan spares-handoff \
        spares-picture spares-list spares-ci spares-trial-rejections

SPARE_TABLE      := spares/spare_table.txt
SPARE_TRIAL_REJECTIONS := spares/trial_rejections.txt
SPARES_CONFIG    := signoff/$(DESIGN)_spares.toml

# ============================================================================
# Stages inside the spare base's build folder
# ============================================================================

ifeq ($(ECO),spares)

SITES_DB         := $(BUILD_DIR)/sites/$(DESIGN).odb
FIRST_ROUTE_DB   := $(BUILD_DIR)/eco_route/$(DESIGN).odb
SPARES_SPEF      := $(BUILD_DIR)/spef/$(DESIGN).spef
REPAIR_DB        := $(BUILD_DIR)/repair/$(DESIGN).odb
ECO_ROUTE_FILES  := flow/eco_route.tcl scripts/eco_route_scratch.tcl scripts/eco_wires.tcl

CHECK_ENV        += SDC=$(FUNC_SDC) SPARE_TABLE=$(SPARE_TABLE)
RESET_RTL_DIR    := $(RELEASE_SOURCES)/rtl

# Placement and pin-access trial rounds; every existing cell keeps its site
sites:
	$(call run_stage,sites,scripts/spare_sites.sh flow/spares_place.tcl flow/spares_trial.tcl \
	  scripts/spare_sites.tcl scripts/spares_trial_scratch.tcl scripts/eco_wires.tcl $(OPENROAD_COMMON) \
	  $(SPARE_TABLE) $(SPARE_TRIAL_REJECTIONS) $(RELEASE_DB),$(ROUTE_SETTINGS) GRT_ADJUST_M2 GRT_ADJUST_M3 \
	  GRT_ADJUST_UPPER, env RELEASE_DB=$(RELEASE_DB) SPARE_TABLE=$(SPARE_TABLE) \
	  SPARE_TRIAL_REJECTIONS=$(SPARE_TRIAL_REJECTIONS) scripts/spare_sites.sh $(BUILD_DIR)/sites)

# Only the tie nets are routed, with every other net held
eco_route: sites
	$(call run_stage,eco_route,$(ECO_ROUTE_FILES) $(OPENROAD_COMMON) $(SITES_DB) $(BUILD_DIR)/sites/tie_nets.txt, \
	  $(ROUTE_SETTINGS) GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER, \
	  env ECO_INPUT_DB=$(SITES_DB) ECO_TOUCHED_NETS=$(BUILD_DIR)/sites/tie_nets.txt \
	  ECO_OUTPUT_DIR=$(BUILD_DIR)/eco_route $(OPENROAD) flow/eco_route.tcl)

# Parasitics in a session that writes no database
spef: eco_route
	$(call run_stage,spef,flow/eco1_extract.tcl $(OPENROAD_COMMON) $(FIRST_ROUTE_DB) $(RCX_RULES),$(OPENROAD_SETTINGS) \
	  RCX_RULES,env ECO_INPUT_DB=$(FIRST_ROUTE_DB) ECO_SPEF=$(SPARES_SPEF) $(OPENROAD) flow/eco1_extract.tcl)

repair: spef
	$(call run_stage,repair,flow/spares_repair.tcl $(OPENROAD_COMMON) $(FIRST_ROUTE_DB) $(SPARES_SPEF), \
	  $(OPENROAD_SETTINGS) ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS HOLD_DELAY_CELLS, \
	  env ECO_INPUT_DB=$(FIRST_ROUTE_DB) ECO_SPEF=$(SPARES_SPEF) ECO_OUTPUT_DIR=$(BUILD_DIR)/repair \
	  $(OPENROAD) flow/spares_repair.tcl)

SPARES_REROUTE = ( if [ -s $(BUILD_DIR)/repair/touched_nets.txt ]; then \
	           env ECO_INPUT_DB=$(REPAIR_DB) ECO_TOUCHED_NETS=$(BUILD_DIR)/repair/touched_nets.txt \
	           ECO_OUTPUT_DIR=$(BUILD_DIR)/eco $(OPENROAD) flow/eco_route.tcl; \
	         else \
	           echo "Spares: repair changed nothing, the routed database passes through"; \
	           cp $(REPAIR_DB) $(BUILD_DIR)/eco/$(DESIGN).odb; \
	         fi )

eco: repair
	$(call run_stage,eco,$(ECO_ROUTE_FILES) $(OPENROAD_COMMON) $(REPAIR_DB) $(BUILD_DIR)/repair/touched_nets.txt, \
	  $(ROUTE_SETTINGS) GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER,$(SPARES_REROUTE))

# ============================================================================
# Targets from the repository root
# ============================================================================

else

SPARES_DIR       := $(BUILD_DIR)/spares
SPARES_RELEASE   := $(ECO1_DIR)/final/$(DESIGN).odb
SPARES_CHAINS    := $(ECO1_DIR)/edit/scan_chains.txt
SPARES_MAKE       = $(MAKE) --no-print-directory ECO=spares BUILD_DIR=$(SPARES_DIR) STACK_DIR=$(STACK_DIR) \
                    SEQ_LIB_DIR=$(SEQ_LIB_DIR) FUNC_SDC=$(ECO1_DIR)/src/constraints/func.sdc \
                    RELEASE_SOURCES=$(ECO1_DIR)/src RELEASE_DB=$(SPARES_RELEASE) CHAINS_FILE=$(SPARES_CHAINS)

# The table is generated from release 1.2's floorplan and clock leaves and
# committed; the check writes it again and compares
spares-table: eco1
	DB=$(SPARES_RELEASE) SPARE_TABLE=$(SPARE_TABLE) $(OPENROAD) scripts/spare_table.tcl

spares-table-check: eco1
	@mkdir -p $(SPARES_DIR)/table
	DB=$(SPARES_RELEASE) SPARE_TABLE=$(SPARES_DIR)/table/spare_table.txt $(OPENROAD) scripts/spare_table.tcl
	diff $(SPARE_TABLE) $(SPARES_DIR)/table/spare_table.txt

spares-table-bad-input: spares-table-check
	sed 's/^group grid_07_lower grid 147.330/group grid_07_lower grid 147.830/' $(SPARE_TABLE) \
	  > $(SPARES_DIR)/table/moved_group.txt
	if diff $(SPARES_DIR)/table/moved_group.txt $(SPARES_DIR)/table/spare_table.txt > /dev/null; then exit 1; fi

# Sites that the pin-access trials of the last build rejected, for the next
spares-trial-rejections:
	{ echo "# Sites rejected by the pin-access trial rounds of the spare base:"; \
	  echo "# instance master x y orient cause, x and y in database units"; \
	  echo "# Generated by scripts/spare_sites.sh (make spares-trial-rejections); not edited by hand."; \
	  cat $(SPARES_DIR)/sites/rejected_by_trial.txt; } > $(SPARE_TRIAL_REJECTIONS)

# Release 1.2's database first, then the spare stages, views and reports
spares: eco1
	$(SPARES_MAKE) fill final timing gds views

spares-signoff: spares
	signoff run $(SPARES_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SPARES_DIR)/signoff_full

# The project's checks on the spare database, with the committed spare list
spares-checks: spares
	$(SPARES_MAKE) checks

# The floorplan check reads the routed database ahead of fill, as ECO 1's does
spares-floorplan: spares
	PLACED_DB=$(SPARES_DIR)/eco/$(DESIGN).odb SCAN_CHAINS=$(SPARES_CHAINS) SPARE_TABLE=$(SPARE_TABLE) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# An unlisted flop with a tied clock, and a listed spare flop on a real clock
# leaf, each through the clock-tree and the floorplan check
spares-check-bad-inputs: spares
	SDC=$(ECO1_DIR)/src/constraints/func.sdc SPEF=$(SPARES_DIR)/final/$(DESIGN)_slow.spef \
	  SCAN_CHAINS=$(SPARES_CHAINS) tests/cases/spares/run_check_bad_inputs.sh $(SPARES_DIR)/eco/$(DESIGN).odb \
	  $(SPARE_TABLE) $(SPARES_DIR)/check_bad_inputs

# Distance from every cell to a spare of each kind, and from every ungated
# leaf driver to two spare flops
spares-reach: spares
	@mkdir -p $(SPARES_DIR)/reach
	DB=$(SPARES_DIR)/final/$(DESIGN).odb SPARE_TABLE=$(SPARE_TABLE) DUMP=$(SPARES_DIR)/reach/reach_dump.txt \
	  $(OPENROAD) scripts/spare_reach_dump.tcl > $(SPARES_DIR)/reach/reach_dump.log 2>&1 \
	  || { tail -n 20 $(SPARES_DIR)/reach/reach_dump.log; exit 1; }
	$(PYTHON_EXE) scripts/spare_reach.py $(SPARES_DIR)/reach/reach_dump.txt --table $(SPARE_TABLE) \
	  --csv $(SPARES_DIR)/reach/reach.csv | tee $(SPARES_DIR)/reach/reach.txt

# One group removed, every group near one leaf driver removed, and damaged
# dumps, each of which must fail
spares-reach-bad-input: spares
	PYTHON_EXE=$(PYTHON_EXE) OPENROAD="$(OPENROAD)" tests/cases/spares/reach_bad_input.sh \
	  $(SPARES_DIR)/final/$(DESIGN).odb $(SPARE_TABLE) $(SPARES_DIR)/reach/bad_input

# Every net whose wires differ from release 1.2's is a tie net, and no clock
# net may differ
spares-wires: spares
	@mkdir -p $(SPARES_DIR)/wires
	cat $(SPARES_DIR)/eco_route/rerouted_nets.txt $(wildcard $(SPARES_DIR)/eco/rerouted_nets.txt) \
	  | cut -d' ' -f1 > $(SPARES_DIR)/wires/allowed.txt
	$(PYTHON_EXE) scripts/compare_wires.py $(SPARES_RELEASE) $(SPARES_DIR)/final/$(DESIGN).odb \
	  --allow $(SPARES_DIR)/wires/allowed.txt --no-clock-changes

spares-wires-bad-input: spares-wires
	WORK_DIR=$(SPARES_DIR)/wires/bad_input tests/cases/spares/wires_bad_input.sh $(SPARES_RELEASE) \
	  $(SPARES_DIR)/final/$(DESIGN).odb $(SPARES_DIR)/wires/allowed.txt

spares-timing-table: spares
	scripts/eco_timing_table.sh $(ECO1_DIR)/final $(ECO1_DIR)/src/constraints $(SPARES_DIR)/final \
	  $(ECO1_DIR)/src/constraints $(SPARES_DIR)/timing_table | tee $(SPARES_DIR)/timing_table.txt

# Spare list for the chip team, generated from the final database, with the
# spares that ECO 2 took marked
spares-list: spares
	DB=$(SPARES_DIR)/final/$(DESIGN).odb SPARE_TABLE=$(SPARE_TABLE) LIST=doc/spare_list.csv \
	  SPARE_GROUPS=doc/spare_groups.csv TAKEN=$(ECO2_TAKEN) $(OPENROAD) scripts/spare_list.tcl

spares-picture: spares
	DB=$(SPARES_DIR)/final/$(DESIGN).odb BOXES=$(SPARES_DIR)/final/spare_boxes.txt \
	  ADDED_CELLS=$(SPARES_DIR)/sites/added_cells.txt REROUTED_NETS=$(SPARES_DIR)/sites/tie_nets.txt \
	  $(OPENROAD) scripts/eco_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(SPARES_DIR)/final/spare_boxes.txt runs/spares_layout.png

spares-handoff: spares
	$(SPARES_MAKE) handoff-views

# Continuous integration: the configuration's lock and design checks (a run
# of the lock alone judges nothing where no lock is beside the checkout), the
# reach measurement on a small dump with a cell out of reach, and the wire
# comparison on small layouts with a changed clock net and an unlisted net
spares-ci: eco1-sources
	signoff run $(SPARES_CONFIG) --only lock,design -j $(SIGNOFF_JOBS) --out $(SPARES_DIR)/signoff_lock
	$(PYTHON_EXE) scripts/spare_reach.py tests/cases/spares/reach_small_dump.txt \
	  --table tests/cases/spares/reach_small_table.txt
	@mkdir -p $(SPARES_DIR)/reach_cases
	if $(PYTHON_EXE) scripts/spare_reach.py tests/cases/spares/reach_small_dump_far.txt \
	  --table tests/cases/spares/reach_small_table.txt > $(SPARES_DIR)/reach_cases/far.log; then exit 1; fi
	grep -q "FAIL unit u_regs: 1 cells over 22.0 um from a spare flop" $(SPARES_DIR)/reach_cases/far.log
	$(PYTHON_EXE) scripts/compare_wires.py tests/cases/spares/wires_before.def tests/cases/spares/wires_before.def \
	  --allow tests/cases/spares/wires_allowed_clock.txt --no-clock-changes
	@mkdir -p $(SPARES_DIR)/wires_cases
	if $(PYTHON_EXE) scripts/compare_wires.py tests/cases/spares/wires_before.def \
	  tests/cases/spares/wires_clock_changed.def --allow tests/cases/spares/wires_allowed_clock.txt \
	  --no-clock-changes > $(SPARES_DIR)/wires_cases/clock.log; then exit 1; fi
	grep -q "COMPARE WIRES FAIL: 1 clock nets differ" $(SPARES_DIR)/wires_cases/clock.log
	if $(PYTHON_EXE) scripts/compare_wires.py tests/cases/spares/wires_before.def \
	  tests/cases/spares/wires_signal_changed.def --allow tests/cases/spares/wires_allowed_clock.txt \
	  --no-clock-changes > $(SPARES_DIR)/wires_cases/signal.log; then exit 1; fi
	grep -q "data_1 .*NOT ALLOWED" $(SPARES_DIR)/wires_cases/signal.log

spares-views-check: spares
	$(SPARES_MAKE) check-views

spares-scan: spares
	$(SPARES_MAKE) scan-shift

endif
