# ----------------------------------------------------------------------------
# eco2_masks.mk
# Mask list of ECO 2 and the spare-base digest
# ----------------------------------------------------------------------------

.PHONY: eco2-masks eco2-masks-bad-input eco2-masks-ci spares-digest spares-digest-check \
        spares-digest-bad-input spares-digest-ci

# ============================================================================
# Mask list of ECO 2
# ============================================================================

ECO2_BASE_GDS        := $(BUILD_DIR)/spares/final/$(DESIGN).gds
ECO2_GDS             := $(BUILD_DIR)/eco2/final/$(DESIGN).gds
ECO2_MASKS_DIR       := $(BUILD_DIR)/eco2/masks
ECO2_MASK_CASES_DIR  := $(BUILD_DIR)/eco2_mask_cases

# Every layer of ECO 2's GDS that differs from release 1.3's, both flattened
# to the top cell; only metal and via layers may change
eco2-masks:
	@mkdir -p $(ECO2_MASKS_DIR)
	$(PYTHON_EXE) scripts/mask_list.py $(ECO2_BASE_GDS) $(ECO2_GDS) --csv $(ECO2_MASKS_DIR)/mask_list.csv \
	  | tee $(ECO2_MASKS_DIR)/mask_list.txt

# Release 1.3's GDS against itself gives an empty list, and a copy with one
# spare flop moved by one site fails on the flop's cell layers
eco2-masks-bad-input:
	rm -rf $(ECO2_MASKS_DIR)/bad_input && mkdir -p $(ECO2_MASKS_DIR)/bad_input
	$(PYTHON_EXE) scripts/mask_list.py $(ECO2_BASE_GDS) $(ECO2_BASE_GDS) > $(ECO2_MASKS_DIR)/bad_input/itself.log
	grep -q "^No layer changed" $(ECO2_MASKS_DIR)/bad_input/itself.log
	grep "^MASK LIST PASS: 0 masks" $(ECO2_MASKS_DIR)/bad_input/itself.log
	$(PYTHON_EXE) tests/cases/eco2_masks/move_cell.py $(ECO2_BASE_GDS) $(ECO2_MASKS_DIR)/bad_input/moved_cell.gds
	if $(PYTHON_EXE) scripts/mask_list.py $(ECO2_BASE_GDS) $(ECO2_MASKS_DIR)/bad_input/moved_cell.gds \
	  > $(ECO2_MASKS_DIR)/bad_input/moved_cell.log; then exit 1; fi
	grep "^MASK LIST FAIL: layers other than M1 to M7 and V1 to V6 changed (.*Active 11/0" \
	  $(ECO2_MASKS_DIR)/bad_input/moved_cell.log

# Continuous integration: tiny layouts written at test time, one with a
# metal-only change that passes and five that must fail
eco2-masks-ci:
	rm -rf $(ECO2_MASK_CASES_DIR) && mkdir -p $(ECO2_MASK_CASES_DIR)
	$(PYTHON_EXE) tests/cases/eco2_masks/make_mask_cases.py $(ECO2_MASK_CASES_DIR)
	$(PYTHON_EXE) scripts/mask_list.py $(ECO2_MASK_CASES_DIR)/base.gds $(ECO2_MASK_CASES_DIR)/base.gds \
	  > $(ECO2_MASK_CASES_DIR)/itself.log
	grep "^MASK LIST PASS: 0 masks" $(ECO2_MASK_CASES_DIR)/itself.log
	$(PYTHON_EXE) scripts/mask_list.py $(ECO2_MASK_CASES_DIR)/base.gds $(ECO2_MASK_CASES_DIR)/metal_only.gds \
	  > $(ECO2_MASK_CASES_DIR)/metal_only.log
	grep "^MASK LIST PASS: 2 masks" $(ECO2_MASK_CASES_DIR)/metal_only.log
	for case in cell_moved cell_edited layer_missing unnamed_layer not_gds; do \
	  if $(PYTHON_EXE) scripts/mask_list.py $(ECO2_MASK_CASES_DIR)/base.gds $(ECO2_MASK_CASES_DIR)/$$case.gds \
	    > $(ECO2_MASK_CASES_DIR)/$$case.log; then echo "mask list passed $$case"; exit 1; fi; \
	done
	grep "changed (fin 2/0, GATE 7/0, Active 11/0, LISD 17/0, V0 18/0)" $(ECO2_MASK_CASES_DIR)/cell_moved.log
	grep "changed (fin 2/0, GATE 7/0, Active 11/0, LISD 17/0, V0 18/0)" $(ECO2_MASK_CASES_DIR)/cell_edited.log
	grep "layers in one GDS only (fin 2/0 in the base GDS only)" $(ECO2_MASK_CASES_DIR)/layer_missing.log
	grep "layers that the layer map does not name carry shapes (5/0)" $(ECO2_MASK_CASES_DIR)/unnamed_layer.log
	grep "cannot read new GDS" $(ECO2_MASK_CASES_DIR)/not_gds.log

# ============================================================================
# Spare-base digest
# ============================================================================

SPARES_DIGEST        := spares/base_digest.txt
DIGEST_DIR           := $(BUILD_DIR)/spares/digest
DIGEST_DB            := $(BUILD_DIR)/spares/final/$(DESIGN).odb
DIGEST_SOURCE        := $(DIGEST_DB)
DIGEST_CHECK_DB      := $(BUILD_DIR)/spares/final/$(DESIGN).odb
DIGEST_FLIP_INSTANCE := spare_grid_00_lower_nand2_0
DIGEST_CASES_DIR     := $(BUILD_DIR)/digest_cases
DIGEST_NAME           = $(notdir $(SPARES_DIGEST))
DIGEST_OPENROAD       = $(OPENROAD) -threads 1

# The committed digest, written again from a chosen database; the full
# listing stays in the build folder to name instances in a later mismatch
spares-digest:
	@mkdir -p $(DIGEST_DIR)/committed
	DB=$(DIGEST_DB) DIGEST=$(SPARES_DIGEST) LISTING=$(DIGEST_DIR)/committed/listing.txt \
	  DIGEST_SOURCE="$(DIGEST_SOURCE)" $(DIGEST_OPENROAD) scripts/base_digest.tcl

spares-digest-check:
	@mkdir -p $(DIGEST_DIR)/check
	DB=$(DIGEST_CHECK_DB) DIGEST=$(DIGEST_DIR)/check/$(DIGEST_NAME) LISTING=$(DIGEST_DIR)/check/listing.txt \
	  $(DIGEST_OPENROAD) scripts/base_digest.tcl > $(DIGEST_DIR)/check/base_digest.log 2>&1 \
	  || { tail -n 20 $(DIGEST_DIR)/check/base_digest.log; exit 1; }
	$(PYTHON_EXE) scripts/compare_digest.py $(SPARES_DIGEST) $(DIGEST_DIR)/check/$(DIGEST_NAME) \
	  --committed-listing $(DIGEST_DIR)/committed/listing.txt --new-listing $(DIGEST_DIR)/check/listing.txt

# One fill cell moved by a site, and one spare mirrored in place. The checked
# database's listing equals the committed one once the check passes, so it
# names the instances.
spares-digest-bad-input: spares-digest-check
	rm -rf $(DIGEST_DIR)/bad_input && mkdir -p $(DIGEST_DIR)/bad_input
	DB=$(DIGEST_CHECK_DB) MOVED_DB=$(DIGEST_DIR)/bad_input/moved_fill.odb \
	  FLIPPED_DB=$(DIGEST_DIR)/bad_input/flipped_cell.odb FLIP_INSTANCE=$(DIGEST_FLIP_INSTANCE) \
	  $(DIGEST_OPENROAD) tests/cases/eco2_masks/damage_placement.tcl > $(DIGEST_DIR)/bad_input/damage.log 2>&1 \
	  || { tail -n 20 $(DIGEST_DIR)/bad_input/damage.log; exit 1; }
	grep "^Damage:" $(DIGEST_DIR)/bad_input/damage.log
	for case in moved_fill flipped_cell; do \
	  DB=$(DIGEST_DIR)/bad_input/$$case.odb DIGEST=$(DIGEST_DIR)/bad_input/$$case/$(DIGEST_NAME) \
	    LISTING=$(DIGEST_DIR)/bad_input/$$case/listing.txt $(DIGEST_OPENROAD) scripts/base_digest.tcl \
	    > $(DIGEST_DIR)/bad_input/$$case.log 2>&1 || { tail -n 20 $(DIGEST_DIR)/bad_input/$$case.log; exit 1; }; \
	  if $(PYTHON_EXE) scripts/compare_digest.py $(SPARES_DIGEST) $(DIGEST_DIR)/bad_input/$$case/$(DIGEST_NAME) \
	    --committed-listing $(DIGEST_DIR)/check/listing.txt --new-listing $(DIGEST_DIR)/bad_input/$$case/listing.txt \
	    > $(DIGEST_DIR)/bad_input/$$case/compare.log; then echo "digest comparison passed $$case"; exit 1; fi; \
	  cat $(DIGEST_DIR)/bad_input/$$case/compare.log; \
	done
	fill=$$(sed -n 's/^Damage: \([^ ]*\) .* moved from .*/\1/p' $(DIGEST_DIR)/bad_input/damage.log); \
	  [ -n "$$fill" ] && grep -q "^row y " $(DIGEST_DIR)/bad_input/moved_fill/compare.log \
	  && grep -q "^  now  *$$fill " $(DIGEST_DIR)/bad_input/moved_fill/compare.log
	grep -q "^row y " $(DIGEST_DIR)/bad_input/flipped_cell/compare.log
	grep -q "^  now  *$(DIGEST_FLIP_INSTANCE) " $(DIGEST_DIR)/bad_input/flipped_cell/compare.log

# Continuous integration: the same check and bad inputs on a ten-cell
# database built at test time, against its committed digest (written by
# spares-digest with DIGEST_DB set to that database)
spares-digest-ci:
	rm -rf $(DIGEST_CASES_DIR) && mkdir -p $(DIGEST_CASES_DIR)
	KIT_DIR=$(KIT_DIR) SMALL_DB=$(DIGEST_CASES_DIR)/small.odb $(DIGEST_OPENROAD) tests/cases/eco2_masks/small_db.tcl \
	  > $(DIGEST_CASES_DIR)/small_db.log 2>&1 || { tail -n 20 $(DIGEST_CASES_DIR)/small_db.log; exit 1; }
	$(MAKE) --no-print-directory spares-digest-bad-input DIGEST_CHECK_DB=$(DIGEST_CASES_DIR)/small.odb \
	  SPARES_DIGEST=tests/cases/eco2_masks/small_digest.txt DIGEST_DIR=$(DIGEST_CASES_DIR) \
	  DIGEST_FLIP_INSTANCE=spare_small_nand2_0
