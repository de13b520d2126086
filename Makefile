# ----------------------------------------------------------------------------
# Makefile
# Build targets of the Stallion-EQ block
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/settings.mk

YOSYS    ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit

.PHONY: all ci signoff builds scan-shift scan-bad-inputs stack-compare stack-bad-inputs bench signoff-function check-floorplan \
        floorplan-bad-inputs signoff-early flow-ci platform libs synth floorplan scan pdn place scan_stitch detail_place cts grt route eco fill clean-flow

all: detail_place

# ============================================================================
# Stage runner
# ============================================================================

# Key figures of every run are kept in build/figures.log
FIGURE_LINES := ^(ECO|Port reference|standard_cell|flops|clock_gates|buffers|vt_|Outline|Pins|Scan swap|Strap share|Feed points|Placement|Macros|Vt share|Utilization|Timing|Clock|Routing|worst slack|tns|Design area)

# A stage runs again only when the content of its input files, its command or
# the values of its settings change, never because of a date. Its stamp holds
# the sha256 of all of them and is written only when the stage succeeds.
#   $(1) stage name, $(2) input files, $(3) setting names, $(4) command
define run_stage
	@mkdir -p $(BUILD_DIR)/$(1)
	@hash=$$( { sha256sum $(2) | cut -d' ' -f1; \
	            echo '$(4)'; \
	            $(foreach name,$(3),echo '$(name)=$($(name))';) } \
	          | sha256sum | cut -d' ' -f1 ) || exit 1; \
	stamp=$(BUILD_DIR)/$(1)/stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running, log in $(BUILD_DIR)/$(1)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(4) > $(BUILD_DIR)/$(1)/$(1).log 2>&1; then \
	    tail -n 30 $(BUILD_DIR)/$(1)/$(1).log; \
	    echo "$(1): FAILED"; \
	    exit 1; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  { echo "$$(date '+%F %T') $(1) done in $$seconds s"; \
	    grep -E '$(FIGURE_LINES)' $(BUILD_DIR)/$(1)/$(1).log | sed 's/^/  /'; } \
	    | tee -a $(BUILD_DIR)/figures.log; \
	  echo $$hash > $$stamp; \
	fi
endef

# ============================================================================
# Derived seven-metal stack
# ============================================================================

STACK_SOURCES := scripts/setup_stack.py $(addprefix $(KIT_DIR)/, \
                   lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl setRC.tcl \
                   fastroute.tcl rcx_patterns.rules lib/NLDM/fakeregfile_64x64.lib \
                   KLayout/asap7.lyt KLayout/asap7.lyp)

platform:
	$(call run_stage,platform,$(STACK_SOURCES),$(PLATFORM_SETTINGS),python3 scripts/setup_stack.py --kit $(KIT_DIR) --out $(STACK_DIR))

# Sequential Liberty of every corner without the clock-gate arc conditions
SEQ_KIT_LIBS  := $(foreach corner,SS FF TT,$(foreach vt,$(VT_TAGS),$(LIB_DIR)/$(call seq_lib,$(vt),$(corner))))
SEQ_COMMAND    = ( mkdir -p $(SEQ_LIB_DIR) && $(foreach lib,$(SEQ_KIT_LIBS), \
                   python3 scripts/icg_liberty.py $(lib) $(SEQ_LIB_DIR)/$(notdir $(lib)) &&) true )

libs: platform
	$(call run_stage,libs,scripts/icg_liberty.py $(SEQ_KIT_LIBS),SEQ_LIB_DIR,$(SEQ_COMMAND))

# ============================================================================
# Physical design flow
# ============================================================================

PLATFORM_FILES  := $(TECH_LEF) $(TRACKS_TCL) $(LAYER_RC_TCL) $(MACRO_LIB) $(MACRO_LEF) \
                   $(CELL_LEFS) $(SLOW_LIBS) $(FAST_LIBS)
# The mode's constraints with the files that they source, from the same folder:
# an ECO's or a grade's copy, whose crossings differ from the repository's
OPENROAD_COMMON := flow/common.tcl $(PLATFORM_FILES) $(FUNC_SDC) $(dir $(FUNC_SDC))environment.sdc \
                   $(dir $(FUNC_SDC))crossings.sdc

SYNTH_NETLIST   := $(BUILD_DIR)/synth/$(DESIGN).v
FLOORPLAN_DB    := $(BUILD_DIR)/floorplan/$(DESIGN).odb
SCAN_DB         := $(BUILD_DIR)/scan/$(DESIGN).odb
PDN_DB          := $(BUILD_DIR)/pdn/$(DESIGN).odb
PLACE_DB        := $(BUILD_DIR)/place/$(DESIGN).odb
STITCH_DB       := $(BUILD_DIR)/scan_stitch/$(DESIGN).odb
DETAIL_DB       := $(BUILD_DIR)/detail_place/$(DESIGN).odb
CTS_DB          := $(BUILD_DIR)/cts/$(DESIGN).odb
GRT_DB          := $(BUILD_DIR)/grt/$(DESIGN).odb
ROUTE_DB        := $(BUILD_DIR)/route/$(DESIGN).odb
ECO_DB          := $(BUILD_DIR)/eco/$(DESIGN).odb
FILL_DB         := $(BUILD_DIR)/fill/$(DESIGN).odb

synth: platform libs
	$(call run_stage,synth,flow/synth.tcl $(RTL_FILES) $(SLOW_LIBS) $(MACRO_LIB),$(SYNTH_SETTINGS),$(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call run_stage,floorplan,flow/floorplan.tcl $(OPENROAD_COMMON) $(SYNTH_NETLIST),$(FLOORPLAN_SETTINGS),$(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	$(call run_stage,scan,flow/scan_swap.tcl $(OPENROAD_COMMON) $(FLOORPLAN_DB),$(SCAN_SETTINGS),$(OPENROAD) flow/scan_swap.tcl)

pdn: scan
	$(call run_stage,pdn,flow/pdn.tcl $(OPENROAD_COMMON) $(SCAN_DB),$(PDN_SETTINGS),$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call run_stage,place,flow/place.tcl $(OPENROAD_COMMON) $(PDN_DB),$(PLACE_SETTINGS),$(OPENROAD) flow/place.tcl)

scan_stitch: place
	$(call run_stage,scan_stitch,flow/scan_stitch.tcl $(OPENROAD_COMMON) $(PLACE_DB),$(DETAIL_PLACE_SETTINGS),$(OPENROAD) flow/scan_stitch.tcl)

detail_place: scan_stitch
	$(call run_stage,detail_place,flow/detail_place.tcl $(OPENROAD_COMMON) $(STITCH_DB),$(DETAIL_PLACE_SETTINGS),$(OPENROAD) flow/detail_place.tcl)

cts: detail_place
	$(call run_stage,cts,flow/cts.tcl flow/clock_leaves.tcl $(OPENROAD_COMMON) $(DETAIL_DB),$(CTS_SETTINGS),$(OPENROAD) flow/cts.tcl)

grt: $(GRT_INPUT_STAGE)
	$(call run_stage,grt,flow/grt.tcl $(OPENROAD_COMMON) $(BUILD_DIR)/$(GRT_INPUT_STAGE)/$(DESIGN).odb,$(GRT_SETTINGS),$(OPENROAD) flow/grt.tcl)

route: grt
	$(call run_stage,route,flow/route.tcl $(OPENROAD_COMMON) $(GRT_DB),$(ROUTE_SETTINGS),$(OPENROAD) flow/route.tcl)

# Inside a functional ECO's build the ECO's own stages write this database
ifeq ($(ECO),)
eco: route
	$(call run_stage,eco,flow/eco.tcl flow/clock_leaves.tcl $(OPENROAD_COMMON) $(ROUTE_DB) $(RCX_RULES),$(ECO_SETTINGS),$(OPENROAD) flow/eco.tcl)
endif

fill: eco
	$(call run_stage,fill,flow/fill.tcl $(OPENROAD_COMMON) $(ECO_DB),$(FILL_SETTINGS),$(OPENROAD) flow/fill.tcl)

# ============================================================================
# Stack checks
# ============================================================================

STACK_CHECK_DIR ?= $(BUILD_DIR)/stack_check

stack-compare: platform
	python3 scripts/compare_stack.py --kit $(KIT_DIR) --derived $(STACK_DIR)

# Both stack checks must fail on their bad inputs
stack-bad-inputs: platform
	rm -rf $(STACK_CHECK_DIR) && mkdir -p $(STACK_CHECK_DIR)
	cp -r $(STACK_DIR) $(STACK_CHECK_DIR)/platform
	sed -i -f tests/cases/stack/m5_pitch.sed $(STACK_CHECK_DIR)/platform/lef/asap7_tech_1x_201209.lef
	if python3 scripts/compare_stack.py --kit $(KIT_DIR) --derived $(STACK_CHECK_DIR)/platform > $(STACK_CHECK_DIR)/compare.log; then exit 1; fi
	grep -q "PITCH 0.050" $(STACK_CHECK_DIR)/compare.log
	$(PYTHON_EXE) tests/cases/stack/make_gds.py $(STACK_CHECK_DIR)
	$(PYTHON_EXE) scripts/check_gds_layers.py $(STACK_CHECK_DIR)/stack_good.gds
	if $(PYTHON_EXE) scripts/check_gds_layers.py $(STACK_CHECK_DIR)/stack_m8.gds > $(STACK_CHECK_DIR)/gds.log; then exit 1; fi
	grep -q "80/0 .*M8 .*removed layer" $(STACK_CHECK_DIR)/gds.log
	if $(PYTHON_EXE) scripts/check_gds_layers.py $(STACK_CHECK_DIR)/missing.gds; then exit 1; fi
	tests/cases/stack/unreadable_kit.sh $(KIT_DIR) $(STACK_CHECK_DIR)/unreadable_kit

# ============================================================================
# Bench and function
# ============================================================================

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_JOBS   ?= 4

bench:
	WORK=$(BUILD_DIR)/tb tb/run.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff_function

# ============================================================================
# Floorplan, scan and constraint checks on the placed design
# ============================================================================

CHAINS_FILE := $(BUILD_DIR)/scan_stitch/scan_chains.txt

check-floorplan: scan_stitch
	PLACED_DB=$(STITCH_DB) SCAN_CHAINS=$(CHAINS_FILE) $(OPENROAD) scripts/check_floorplan.tcl

floorplan-bad-inputs: scan_stitch
	tests/cases/floorplan/run_bad_inputs.sh $(STITCH_DB) $(CHAINS_FILE)

signoff-early: scan_stitch
	signoff run $(SIGNOFF_CONFIG) --early $(STITCH_DB) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff_early

# ============================================================================
# Own sign-off checks and the final stage
# ============================================================================

-include mk/final.mk
-include mk/views.mk
include mk/checks.mk
include mk/hold.mk
include mk/eco1.mk
include mk/spares.mk
include mk/eco2.mk
include mk/eco2_masks.mk
include mk/grade.mk

# ============================================================================
# Scan shift simulation and full sign-off
# ============================================================================

scan-shift: final
	python3 scripts/scan_shift_sim.py $(BUILD_DIR)/final/$(DESIGN).v $(CHAINS_FILE) --work $(BUILD_DIR)/scan_sim

scan-bad-inputs: final
	python3 tests/cases/scan/run_bad_inputs.py $(BUILD_DIR)/final/$(DESIGN).v $(CHAINS_FILE)

# Every step runs; the verdict of the command and of each own check is kept.
# Release 1.1's database, ECO 1 on it, the spare base on ECO 1 and ECO 2 on
# the spare base are built in turn, and then each is signed off with its own
# configuration and checked in a lane of its own, the lanes side by side.
STEPS       = STEP_LOG_DIR=$(BUILD_DIR)/steps/$(1) scripts/ci_steps.sh

# Release 1.1's chain (8 threads) and the 1.25 GHz grade (6 threads) build
# side by side, each as its own make with one job at a time
builds: platform libs
	@mkdir -p $(BUILD_DIR)/builds
	@echo "builds: the 1.25 GHz grade builds beside release 1.1's chain, log in $(BUILD_DIR)/builds/grade.log"
	@$(MAKE) --no-print-directory -j1 grade > $(BUILD_DIR)/builds/grade.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory -j1 fill final timing gds views eco1 spares eco2; release=$$?; \
	wait $$grade; grade_status=$$?; \
	echo "builds: output of the grade's build"; cat $(BUILD_DIR)/builds/grade.log; \
	echo "builds: release 1.1 to ECO 2 exit $$release, grade exit $$grade_status"; \
	[ $$release -eq 0 ] && [ $$grade_status -eq 0 ]

signoff:
	scripts/ci_steps.sh \
	  build "$(MAKE) -j1 builds" \
	  +release "$(call STEPS,release) \
	    command 'signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff_full' \
	    stack '$(MAKE) stack-compare stack-bad-inputs' \
	    floorplan '$(MAKE) check-floorplan floorplan-bad-inputs' \
	    checks '$(MAKE) checks check-bad-inputs' \
	    scan '$(MAKE) scan-shift scan-bad-inputs' \
	    records '$(MAKE) hold-record hold-margins scan-links power-groups hold-record-bad-input hold-margins-bad-input records-bad-inputs'" \
	  +views "$(call STEPS,views) \
	    views '$(MAKE) check-views check-views-bad-inputs views-repeat'" \
	  +eco1 "$(call STEPS,eco1) \
	    eco1_command 'signoff run $(ECO1_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/eco1/signoff_full' \
	    eco1_checks '$(MAKE) eco1-checks eco1-floorplan eco1-wires eco1-wires-bad-inputs eco1-timing-table' \
	    eco1_views '$(MAKE) eco1-views-check' \
	    eco1_scan '$(MAKE) eco1-scan' \
	    eco1_mutants '$(MAKE) eco1-mutants eco1-mutants-bad-input'" \
	  +spares "$(call STEPS,spares) \
	    spares_command 'signoff run $(SPARES_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/spares/signoff_full' \
	    spares_table '$(MAKE) spares-table-check spares-table-bad-input' \
	    spares_checks '$(MAKE) spares-checks spares-floorplan spares-check-bad-inputs' \
	    spares_wires '$(MAKE) spares-wires spares-wires-bad-input spares-timing-table' \
	    spares_reach '$(MAKE) spares-reach spares-reach-bad-input' \
	    spares_views '$(MAKE) spares-views-check' \
	    spares_scan '$(MAKE) spares-scan' \
	    spares_digest '$(MAKE) spares-digest-check spares-digest-bad-input'" \
	  +eco2 "$(call STEPS,eco2) \
	    eco2_command 'signoff run $(ECO2_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/eco2/signoff_full' \
	    eco2_taken '$(MAKE) eco2-taken-check' \
	    eco2_checks '$(MAKE) eco2-checks eco2-floorplan eco2-check-bad-inputs' \
	    eco2_wires '$(MAKE) eco2-wires eco2-wires-bad-input eco2-timing-table eco2-leaves' \
	    eco2_gray '$(MAKE) eco2-gray-bound eco2-gray-bound-bad-input' \
	    eco2_masks '$(MAKE) eco2-masks eco2-masks-bad-input' \
	    eco2_reach '$(MAKE) eco2-reach' \
	    eco2_views '$(MAKE) eco2-views-check' \
	    eco2_scan '$(MAKE) eco2-scan' \
	    eco2_mutants '$(MAKE) eco2-mutants eco2-mutants-bad-input'" \
	  +grade "$(call STEPS,grade) \
	    grade_command 'signoff run $(GRADE_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(GRADE_DIR)/signoff_full' \
	    grade_table '$(MAKE) grade-spares-table-check' \
	    grade_checks '$(MAKE) grade-checks grade-floorplan grade-floorplan-bad-input grade-check-bad-inputs' \
	    grade_slvt '$(MAKE) grade-slvt-hold grade-slvt-hold-bad-input' \
	    grade_reach '$(MAKE) grade-reach grade-reach-bad-input' \
	    grade_digest '$(MAKE) grade-digest-check grade-digest-bad-input' \
	    grade_views '$(MAKE) grade-views-check' \
	    grade_scan '$(MAKE) grade-scan' \
	    grade_records '$(MAKE) grade-stage-slack grade-stage-slack-bad-input grade-leaves grade-records grade-ir'"

# ============================================================================
# Continuous integration
# ============================================================================

# Through global placement. The stages stop on a constraint that matches
# nothing, an unconstrained endpoint, an illegal macro or an open supply pin.
flow-ci: place

# The test command of the repository
ci:
	scripts/ci_steps.sh \
	  stack "$(MAKE) stack-compare stack-bad-inputs" \
	  function "$(MAKE) signoff-function" \
	  eco1_function "$(MAKE) eco1-function eco1-sources-bad-input" \
	  spares "$(MAKE) spares-ci" \
	  eco2 "$(MAKE) eco2-ci eco2-masks-ci spares-digest-ci" \
	  flow "$(MAKE) flow-ci" \
	  early "$(MAKE) signoff-early" \
	  floorplan "$(MAKE) check-floorplan floorplan-bad-inputs" \
	  grade "$(MAKE) grade-ci"

# ============================================================================
# Cleaning
# ============================================================================

clean-flow:
	rm -rf $(addprefix $(BUILD_DIR)/,synth floorplan scan pdn place scan_stitch detail_place cts grt route fill)
