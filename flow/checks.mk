# Own checks and sign-off

CHECKS := $(BUILD)/checks
SIGNOFF_OUT := build/signoff/xcorr_chip
CHECK_NAMES := views clock_report tm2_spacing scan_shift utilization xstate_synth xstate_final spi_timing antenna_strict
SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: checks signoff $(addprefix check-,$(CHECK_NAMES))

# Run every check and summarize
# Each check runs even when an earlier one fails, and leaves its verdict in
# $(CHECKS)/NAME.verdict for the summary.
checks:
	@mkdir -p $(CHECKS)
	@failed=0; \
	for name in $(CHECK_NAMES); do \
	  if $(SUBMAKE) check-$$name; then echo PASS > $(CHECKS)/$$name.verdict; \
	  else echo FAIL > $(CHECKS)/$$name.verdict; failed=1; fi; \
	done; \
	echo "checks: summary"; \
	for name in $(CHECK_NAMES); do printf '  %-14s %s\n' $$name "$$(cat $(CHECKS)/$$name.verdict)"; done; \
	if [ $$failed = 0 ]; then echo "CHECKS PASS"; else echo "CHECKS FAIL"; exit 1; fi

# Read every view back as integration will
check-views: views
	@echo "check-views: start"
	python3 scripts/read_views.py --views $(VIEWS) --gds $(BUILD)/final.gds \
	  --scan-chains $(VIEWS)/xcorr_chip_scan_chains.txt --work $(CHECKS)/views --jobs 2

# Clock skew, insertion and lane windows at both corners in both modes
# The lane report view runs the measurement, and this check reads its verdict.
check-clock_report: $(VIEWS)/lane_report.txt
	@echo "check-clock_report: start"
	@grep -E '^CLOCK REPORT (PASS|FAIL)' $(LOGS)/clock_report.log | tail -1
	@grep -q '^CLOCK REPORT PASS' $(LOGS)/clock_report.log

# TopMetal2 wide-line spacing on the final GDS
check-tm2_spacing: $(BUILD)/final.gds
	@echo "check-tm2_spacing: start"
	@mkdir -p $(CHECKS)
	python3 scripts/tm2_spacing.py $< --report $(CHECKS)/tm2_spacing.txt

# Shift a pattern through every chain of the final netlist
check-scan_shift: $(VIEWS)/xcorr_chip.v $(BUILD)/scan_chains.txt
	@echo "check-scan_shift: start"
	THREADS=$(THREADS) scripts/scan_shift_sim.sh $(VIEWS)/xcorr_chip.v $(BUILD)/scan_chains.txt $(CHECKS)/scan_shift

# Cells and macros of the scan netlist over the frozen core
# This is the specification's figure, judged as make check-outline judges it,
# on the floorplan that this build made. The final layout's utilization and
# its growth by class are printed beside it and not judged.
check-utilization: $(BUILD)/floorplan.odb $(BUILD)/final.odb
	@echo "check-utilization: start"
	python3 scripts/utilization.py --floorplan --odb $(BUILD)/floorplan.odb --target $(CORE_UTILIZATION) --tolerance 0.01
	@echo "check-utilization: the final layout by class, not judged"
	python3 scripts/utilization_classes.py --growth $(BUILD)/floorplan.odb $(BUILD)/final.odb

# No control output unknown after reset, on both netlists
check-xstate_synth: $(BUILD)/synth.v
	@echo "check-xstate_synth: start"
	scripts/xstate_check.sh $< $(CHECKS)/xstate_synth

check-xstate_final: $(VIEWS)/xcorr_chip.v
	@echo "check-xstate_final: start"
	scripts/xstate_check.sh $< $(CHECKS)/xstate_final

# Build everything, then run the sign-off and the own checks
# The own checks read only the build, so they run beside the sign-off and
# print their log once it ends. The sign-off run records its main figures in
# runs/signoff.csv, which is committed after a run that moves them.
signoff:
	@start=$$(date +%s); \
	$(SUBMAKE) $(BUILD)/synth.v finish views || { echo "signoff: the build failed"; exit 1; }; \
	mkdir -p $(LOGS); \
	echo "signoff: running the own checks beside the sign-off, log in $(LOGS)/checks.log"; \
	$(SUBMAKE) checks > $(LOGS)/checks.log 2>&1 & \
	checks_job=$$!; \
	echo "signoff: running the sign-off into $(SIGNOFF_OUT)"; \
	signoff run signoff/xcorr_chip.toml --record --out $(SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff.log; \
	signoff_status=$$?; \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(LOGS)/signoff.log | tail -1); \
	wait $$checks_job; \
	checks_status=$$?; \
	cat $(LOGS)/checks.log; \
	echo "signoff: summary after $$(( $$(date +%s) - start )) s"; \
	echo "  sign-off       $${verdict:-no verdict} (exit $$signoff_status, log in $(LOGS)/signoff.log)"; \
	for name in $(CHECK_NAMES); do printf '  %-14s %s\n' $$name "$$(cat $(CHECKS)/$$name.verdict 2>/dev/null || echo 'not run')"; done; \
	if [[ "$$verdict" == "SIGNOFF PASS"* ]] && [ $$checks_status = 0 ]; then echo "signoff: signed off"; \
	else echo "signoff: not signed off"; exit 1; fi

# SPI output bounds at the pins on the final layout at slow
check-spi_timing: $(BUILD)/final.odb $(VIEWS)/xcorr_chip_slow.spef scripts/spi_timing.tcl
	@echo "check-spi_timing: start"
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/spi_timing.txt
	ODB=$(BUILD)/final.odb SPEF=$(VIEWS)/xcorr_chip_slow.spef REPORT=$(CHECKS)/spi_timing.txt \
	  timeout 1800 openroad -exit -no_init -threads 1 scripts/spi_timing.tcl
	@grep -q '^SPI TIMING PASS' $(CHECKS)/spi_timing.txt

# Antenna ratios with a diode counted only below each layer
# The kit's deck counts a driver that only a higher metal reaches as a diode.
# The stricter copy is made in the work folder at run time, and a ratio up to
# 220 may stand against the kit's limit of 200. It takes about half an hour.
check-antenna_strict: $(BUILD)/final.gds $(BUILD)/final.odb
	@echo "check-antenna_strict: start"
	python3 scripts/antenna_strict.py --gds $< --odb $(BUILD)/final.odb \
	  --work $(CHECKS)/antenna_strict --threads $(THREADS) --bound 220

# Run the kit's extra DRC rule sets on this build
# They run flat and take hours on the full chip, so they stay out of make
# signoff and run once on a release build, one rule set at a time beside the
# release's own runs. The configuration is
# the chip's own with only the extra rules switched on and a longer
# patience, made afresh from it so that nothing else can differ.
EXTRA_DRC_PATIENCE := 16
EXTRA_DRC_CONFIG := $(BUILD)/xcorr_chip_extra_drc.toml

.PHONY: drc-extra
$(EXTRA_DRC_CONFIG): signoff/xcorr_chip.toml FORCE
	@mkdir -p $(@D)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = [0-9]*$$/patience = $(EXTRA_DRC_PATIENCE)/' $< > $@
	@changed=$$(diff $< $@ | grep -c '^>'); \
	if [ "$$changed" != 2 ]; then echo "drc-extra: $$changed lines differ from $<, expected 2"; rm -f $@; exit 1; fi
	signoff validate $@

drc-extra: $(EXTRA_DRC_CONFIG)
	signoff run $(EXTRA_DRC_CONFIG) --only drc -j 1 --out build/signoff/xcorr_chip_extra_drc
