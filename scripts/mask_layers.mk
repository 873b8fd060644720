# ==============================================================================
# mask_layers.mk : layers and placements a metal-only revision changes
# ==============================================================================

MASK_BASE_GDS ?=
MASK_GDS      ?=
MASK_WORK      = $(CHECK_WORK)/mask_layers
MASK_CHECK     = $(CHECK_PYTHON) scripts/check_mask_layers.py --threads $(CHECK_CORES)

.PHONY: check-mask-layers check-mask-layers-bad

check-mask-layers:
	mkdir -p $(MASK_WORK)
	test -f "$(MASK_BASE_GDS)" || { echo "mask-layers: FAIL, no base layout '$(MASK_BASE_GDS)'"; exit 1; }
	test -f "$(MASK_GDS)" || { echo "mask-layers: FAIL, no revised layout '$(MASK_GDS)'"; exit 1; }
	$(MASK_CHECK) $(MASK_BASE_GDS) $(MASK_GDS) > $(MASK_WORK)/check.log 2>&1 \
	    || { cat $(MASK_WORK)/check.log; exit 1; }
	cat $(MASK_WORK)/check.log
	grep -q '^mask-layers: PASS' $(MASK_WORK)/check.log

# The base with sg13g2_nand2_1 moved by 1.44 um and a seal ring Activ shape
# grown must fail on the front-end layers and name the moved cell
check-mask-layers-bad:
	mkdir -p $(MASK_WORK)/bad
	test -f "$(MASK_BASE_GDS)" || { echo "mask-layers: FAIL, no base layout '$(MASK_BASE_GDS)'"; exit 1; }
	$(CHECK_PYTHON) tests/cases/mask_layers_moved_cell/write_bad_gds.py $(MASK_BASE_GDS) \
	    $(MASK_WORK)/bad/bad.gds > $(MASK_WORK)/bad/write.log 2>&1 \
	    || { cat $(MASK_WORK)/bad/write.log; exit 1; }
	cat $(MASK_WORK)/bad/write.log
	! $(MASK_CHECK) $(MASK_BASE_GDS) $(MASK_WORK)/bad/bad.gds > $(MASK_WORK)/bad/check.log 2>&1
	cat $(MASK_WORK)/bad/check.log
	grep -q '^mask-layers: MOVED sg13g2_nand2_1 ' $(MASK_WORK)/bad/check.log
	grep -q '^mask-layers: 1/0 Activ.drawing differs, .*not metal or via' $(MASK_WORK)/bad/check.log
	grep -q '^mask-layers: FAIL, .* not metal or via (.*Activ.drawing' $(MASK_WORK)/bad/check.log
	@echo "check-mask-layers-bad: PASS, the check fails on the bad case"
