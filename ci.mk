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

# Prove that the aligner ignores the FIFO of a lane in reset
# LANE_ALIGN names the aligner to check, so that an older one can be tried.
FORMAL_OUT ?= build/formal
LANE_ALIGN ?= rtl/lane_align.sv

ci-formal:
	@echo "ci-formal: start"
	rm -rf $(FORMAL_OUT)/lane_reset_mask*
	mkdir -p $(FORMAL_OUT)
	LANE_ALIGN=$(LANE_ALIGN) sby -f -j 2 --prefix $(FORMAL_OUT)/lane_reset_mask formal/lane_reset_mask.sby
	@for task in prove cover; do \
	  status=$$(cat $(FORMAL_OUT)/lane_reset_mask_$$task/status 2>/dev/null); \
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
