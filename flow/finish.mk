# Finishing and hand-off views

VIEWS := $(BUILD)/views
ORFS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz

# Cell views for streaming
STREAM_LEFS := $(ORFS_PLATFORM)/lef/sg13g2_tech.lef $(ORFS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(ORFS_PLATFORM)/lef/sg13g2_io.lef $(ORFS_PLATFORM)/lef/bondpad_70x70.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
STREAM_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
  $(ORFS_PLATFORM)/gds/bondpad_70x70.gds \
  $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_512x16_c2_bm_bist.gds \
  $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

.PHONY: finish views

finish: $(BUILD)/final.gds

CORNERS := slow typical fast
VIEW_FILES := $(foreach corner,$(CORNERS),$(VIEWS)/xcorr_chip_$(corner).lib $(VIEWS)/xcorr_chip_$(corner).spef) \
  $(VIEWS)/xcorr_chip.lef $(VIEWS)/xcorr_chip.def $(VIEWS)/xcorr_chip.v $(VIEWS)/xcorr_chip_scan_chains.txt \
  $(VIEWS)/xcorr_chip_func.sdc $(VIEWS)/xcorr_chip_shift.sdc $(VIEWS)/lane_report.txt

views: $(BUILD)/final.gds $(VIEW_FILES)
	@echo "views: $(BUILD)/final.gds and $(words $(VIEW_FILES)) files in $(VIEWS)"

# Copy the platform's KLayout technology
# The copy lives in the build folder, since the kit's files stay out of the
# repository and the platform folder is read-only.
$(BUILD)/klayout/sg13g2.lyt: | $(LOGS)
	mkdir -p $(@D)
	cp $(ORFS_PLATFORM)/sg13g2.lyt $(ORFS_PLATFORM)/sg13g2.lyp $(ORFS_PLATFORM)/sg13g2.map $(@D)/

$(BUILD)/finish.inputs: $(VIEWS)/xcorr_chip.def FORCE | $(LOGS)
	$(call inputs,flow/finish_gds.py flow/finish_fill.py $(KIT_KLAYOUT)/tech/scripts/sealring.py $(STREAM_LEFS) $(STREAM_GDS) $<,)

# Draw the seal ring to the die's outline
DIE_SIZE = $(shell awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} \
  /^DIEAREA/ {printf "%g %g", ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' $(VIEWS)/xcorr_chip.def)
$(BUILD)/sealring.gds: $(BUILD)/finish.inputs
	@echo "sealring: die $(word 1,$(DIE_SIZE)) by $(word 2,$(DIE_SIZE)) um"
	$(call run_stage,sealring,$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(word 1,$(DIE_SIZE)) -rd height=$(word 2,$(DIE_SIZE)) -rd output=$(abspath $@))

# Stream the database with the kit's cell layouts
$(BUILD)/stream.gds: $(BUILD)/sealring.gds $(BUILD)/klayout/sg13g2.lyt
	$(call run_stage,stream,$(KLAYOUT_KIT) -r flow/finish_gds.py \
	  -rd def_file=$(VIEWS)/xcorr_chip.def -rd tech_file=$(BUILD)/klayout/sg13g2.lyt \
	  -rd map_file=$(abspath $(BUILD)/klayout/sg13g2.map) -rd lef_files="$(STREAM_LEFS)" \
	  -rd gds_files="$(STREAM_GDS)" -rd seal_file=$(BUILD)/sealring.gds -rd top=xcorr_chip -rd out_file=$@)

# Add metal and front-end fill
$(BUILD)/final.gds: $(BUILD)/stream.gds
	$(call run_stage,fill,python3 flow/finish_fill.py --threads $(THREADS) $< $@)

$(BUILD)/views.inputs: $(BUILD)/final.odb FORCE | $(LOGS)
	$(call inputs,flow/finish_views.tcl flow/platform.tcl $(SDC_FUNC) $(SDC_SHIFT) $<,)

# Extract each corner and write its timing model
$(VIEWS)/xcorr_chip_%.lib $(VIEWS)/xcorr_chip_%.spef: $(BUILD)/views.inputs
	$(call run_stage,views_$*,VIEW=$* ODB=$(BUILD)/final.odb VIEWS=$(VIEWS) $(OPENROAD) flow/finish_views.tcl)

# Write the abstract and the scan netlist
$(VIEWS)/xcorr_chip.lef $(VIEWS)/xcorr_chip.v &: $(BUILD)/views.inputs
	$(call run_stage,views_abstract,VIEW=abstract ODB=$(BUILD)/final.odb VIEWS=$(VIEWS) $(OPENROAD) flow/finish_views.tcl)

# Write the DEF from the final database
# The GDS is streamed from this DEF, so that it holds exactly the database.
$(VIEWS)/xcorr_chip.def: $(BUILD)/views.inputs
	$(call run_stage,views_def,VIEW=def ODB=$(BUILD)/final.odb VIEWS=$(VIEWS) $(OPENROAD) flow/finish_views.tcl)

# Write each mode's constraints
$(VIEWS)/xcorr_chip_%.sdc: $(BUILD)/views.inputs
	$(call run_stage,views_$*,VIEW=$* ODB=$(BUILD)/final.odb VIEWS=$(VIEWS) $(OPENROAD) flow/finish_views.tcl)

# Copy the chain order for the tester
$(VIEWS)/xcorr_chip_scan_chains.txt: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/scan_chains.txt $@

# Measure the clock trees and lane windows
# The report is handed off even when it shows a miss, so a run that ends on
# missed targets keeps it, and check-clock_report judges it from the log. Any
# other failure removes it.
$(VIEWS)/lane_report.txt: $(BUILD)/final.odb $(VIEWS)/xcorr_chip_slow.spef $(VIEWS)/xcorr_chip_fast.spef \
  scripts/clock_report.tcl | $(LOGS)
	@echo "lane_report: start"
	@ODB=$(BUILD)/final.odb SPEF_DIR=$(VIEWS) WORK=$(CHECKS)/clock REPORT=$@ \
	  openroad -exit -no_init -threads 1 scripts/clock_report.tcl > $(LOGS)/clock_report.log 2>&1; \
	status=$$?; \
	grep -E '^CLOCK REPORT' $(LOGS)/clock_report.log | tail -1; \
	if [ $$status = 0 ] || grep -qE '^CLOCK REPORT FAIL: [0-9]+ targets missed' $(LOGS)/clock_report.log; then \
	  echo "lane_report: wrote $@, log in $(LOGS)/clock_report.log"; \
	else \
	  rm -f $@; echo "lane_report: failed, log in $(LOGS)/clock_report.log"; exit 1; \
	fi

# Draw the final GDS
# The picture in the README is made by this target from the signed-off run.
PYTHON_KLAYOUT ?= $(PYTHON_EXE)
.PHONY: picture
picture: $(BUILD)/final.gds $(BUILD)/klayout/sg13g2.lyt
	$(PYTHON_KLAYOUT) scripts/gds_picture.py $< $(BUILD)/klayout/sg13g2.lyp $(BUILD)/layout.png 1000
