# ----------------------------------------------------------------------------
# final.mk
# Final stage, GDS stream and hand-off views
# ----------------------------------------------------------------------------

.PHONY: final timing gds views handoff gds-bad-inputs

# ============================================================================
# Settings
# ============================================================================

# Extraction uses the kit's rules, as sign-off does. The stack's copy for
# seven levels gave about 1% more wire capacitance on the same layout.
export RCX_RULES            := $(KIT_DIR)/rcx_patterns.rules
export VIEW_CORNERS         := slow fast typical
export TYPICAL_LIBS         := $(call cell_libs,TT)

GDS_LYT                     := $(STACK_DIR)/KLayout/asap7.lyt
CELL_GDS                    := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                               $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                               $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_EMPTY_CELLS             := fakeregfile_64x64

export TIMING_MODES         := func shift
export TIMING_THREADS       := 2

FINAL_SETTINGS              := $(OPENROAD_SETTINGS) RCX_RULES VIEW_CORNERS
TIMING_SETTINGS             := $(OPENROAD_SETTINGS) VIEW_CORNERS TYPICAL_LIBS TIMING_MODES TIMING_THREADS
GDS_SETTINGS                := DESIGN GDS_LYT TECH_LEF CELL_LEFS MACRO_LEF CELL_GDS GDS_EMPTY_CELLS
VIEWS_SETTINGS              := $(OPENROAD_SETTINGS) VIEW_CORNERS TYPICAL_LIBS

FINAL_DIR                   := $(BUILD_DIR)/final
FINAL_DB                    := $(FINAL_DIR)/$(DESIGN).odb
FINAL_DEF                   := $(FINAL_DIR)/$(DESIGN).def
FINAL_NETLIST               := $(FINAL_DIR)/$(DESIGN).v
FINAL_SPEF                  := $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(DESIGN)_$(corner).spef)
FINAL_GDS                   := $(FINAL_DIR)/$(DESIGN).gds

# ============================================================================
# Final database, DEF, netlist and parasitics
# ============================================================================

final: fill
	$(call run_stage,final,flow/final.tcl $(OPENROAD_COMMON) $(FILL_DB) $(RCX_RULES),$(FINAL_SETTINGS),$(OPENROAD) flow/final.tcl)

# ============================================================================
# Extracted timing of each mode and corner
# ============================================================================

export FINAL_DIR
export TIMING_DIR           := $(BUILD_DIR)/timing/sessions

timing: final
	$(call run_stage,timing,flow/timing.sh flow/sta.tcl $(OPENROAD_COMMON) $(TYPICAL_LIBS) $(dir $(FUNC_SDC))shift.sdc \
	  $(FINAL_DB) $(FINAL_SPEF),$(TIMING_SETTINGS),flow/timing.sh)

# ============================================================================
# GDS
# ============================================================================

STREAM_GDS                   = $(PYTHON_EXE) scripts/stream_gds.py --def $(FINAL_DEF) --top $(DESIGN) \
                               --lyt $(GDS_LYT) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)
GDS_COMMAND                  = ( $(STREAM_GDS) --gds $(CELL_GDS) --allow-empty $(GDS_EMPTY_CELLS) \
                               --out $(FINAL_GDS) && $(PYTHON_EXE) scripts/check_gds_layers.py $(FINAL_GDS) )

gds: final
	$(call run_stage,gds,scripts/stream_gds.py scripts/check_gds_layers.py $(FINAL_DEF) $(GDS_LYT) \
	  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(CELL_GDS),$(GDS_SETTINGS),$(GDS_COMMAND))

# The stream must fail on a missing library, an unexpected empty cell and a
# cell that two libraries hold
GDS_CHECK_DIR               ?= $(BUILD_DIR)/gds_check

gds-bad-inputs: final
	rm -rf $(GDS_CHECK_DIR) && mkdir -p $(GDS_CHECK_DIR)
	if $(STREAM_GDS) --gds $(filter-out %_SL_220121a.gds,$(CELL_GDS)) --allow-empty $(GDS_EMPTY_CELLS) \
	  --out $(GDS_CHECK_DIR)/no_slvt.gds > $(GDS_CHECK_DIR)/no_slvt.log; then exit 1; fi
	grep -q "_ASAP7_75t_SL is in no GDS file" $(GDS_CHECK_DIR)/no_slvt.log
	if $(STREAM_GDS) --gds $(CELL_GDS) --out $(GDS_CHECK_DIR)/no_empty.gds > $(GDS_CHECK_DIR)/no_empty.log; then exit 1; fi
	grep -q "fakeregfile_64x64 is in no GDS file" $(GDS_CHECK_DIR)/no_empty.log
	if $(STREAM_GDS) --gds $(CELL_GDS) $(firstword $(CELL_GDS)) --allow-empty $(GDS_EMPTY_CELLS) \
	  --out $(GDS_CHECK_DIR)/twice.gds > $(GDS_CHECK_DIR)/twice.log; then exit 1; fi
	grep -q "is in both" $(GDS_CHECK_DIR)/twice.log

# ============================================================================
# Hand-off views
# ============================================================================

# A session for each corner's timing model and each mode's constraints, then
# the abstract, which also loads every model
VIEW_SESSIONS               := $(VIEW_CORNERS) func shift abstract
VIEWS_COMMAND                = ( $(foreach view,$(VIEW_SESSIONS),VIEW=$(view) $(OPENROAD) flow/views.tcl &&) true )

views: final
	$(call run_stage,views,flow/views.tcl $(OPENROAD_COMMON) $(TYPICAL_LIBS) $(FINAL_DB) $(FINAL_NETLIST) \
	  $(FINAL_SPEF),$(VIEWS_SETTINGS),$(VIEWS_COMMAND))

handoff: gds views

# Layout picture of the final database, committed as runs/layout.png
layout-picture:
	DB=$(BUILD_DIR)/final/$(DESIGN).odb BOXES=$(BUILD_DIR)/final/boxes.txt $(OPENROAD) scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD_DIR)/final/boxes.txt runs/layout.png
