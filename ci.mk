# Continuous integration

PYTHON_TEST ?= /usr/bin/python3
CI_OUT := build/signoff

.PHONY: ci ci-model ci-floorplan-check ci-formal ci-function ci-early

ci: ci-model ci-floorplan-check ci-formal ci-function ci-place ci-early
	@echo "ci: all steps passed"

# Run the reference model's unit tests
ci-model:
	@echo "ci-model: start"
	$(PYTHON_TEST) -m pytest -q tests/test_model.py

# Show that the floorplan check misses on crafted bad floorplans
ci-floorplan-check:
	@echo "ci-floorplan-check: start"
	$(PYTHON_TEST) -m pytest -q tests/test_check_floorplan.py

# Prove that the aligner ignores the FIFO of a lane in reset, and the fold
# engine's assertions at LAGS 6, 8 and 10
# LANE_ALIGN names the aligner to check, so that an older one can be tried.
# FOLD_DEFINES passes defines to formal/fold_engine.sv, which can select a
# property that must fail (formal/README.rst).
FORMAL_OUT ?= build/formal
LANE_ALIGN ?= rtl/lane_align.sv
FOLD_DEFINES ?=

ci-formal:
	@echo "ci-formal: start"
	rm -rf $(FORMAL_OUT)/lane_reset_mask* $(FORMAL_OUT)/fold_engine*
	mkdir -p $(FORMAL_OUT)
	$(PYTHON_TEST) formal/fold_engine_text.py rtl/corr_pair.sv formal/fold_engine.props
	LANE_ALIGN=$(LANE_ALIGN) sby -f -j 2 --prefix $(FORMAL_OUT)/lane_reset_mask formal/lane_reset_mask.sby
	FOLD_DEFINES="$(FOLD_DEFINES)" sby -f -j 3 --prefix $(FORMAL_OUT)/fold_engine formal/fold_engine.sby
	@for task in lane_reset_mask_prove lane_reset_mask_cover fold_engine_lags6 fold_engine_lags8 fold_engine_lags10; do \
	  status=$$(cat $(FORMAL_OUT)/$$task/status 2>/dev/null); \
	  echo "ci-formal: $$task $${status:-no status}"; \
	  case "$$status" in PASS*) ;; *) exit 1 ;; esac; \
	done

# Check the lock, the design description, the testbench, its coverage and its mutants on the RTL
ci-function:
	@echo "ci-function: start"
	signoff run signoff/xcorr_chip.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_function

# Check constraints and taps on the globally placed database
ci-early: ci-place
	@echo "ci-early: start"
	signoff run signoff/xcorr_chip.toml --early $(BUILD)/global.odb --out $(CI_OUT)/ci_early
