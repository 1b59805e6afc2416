include flow/config.mk
include tools/tools.mk

RTL_FILES = $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
NETLIST  ?= $(SYNTH_BUILD)/$(DESIGN).v

export PDK_ROOT FLOW_HOME DESIGN FLOW_BUILD THREADS TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS RC_FILE FUNC_SDC \
       NETLIST SIGNAL_LAYERS CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO NORTH_PIN_GAP DECISION_CHANNEL \
       MIDDLE_GAP FORMATTER_BAND TIMING_SET_GAP CHANNEL_BLOCKAGE CORE_STRAP_PITCH MACRO_STRAP_PITCH PLACE_DENSITY \
       PLACE_SEED SCAN_CHAINS SCAN_REG_CHAIN SYNC_FIRST_STAGE

.PHONY: synth place ci-place clean-flow
.DELETE_ON_ERROR:

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_BUILD)/$(DESIGN).v: $(RTL_FILES) $(FUNC_SDC) constraints/longlife.sdc tools/synth.tcl flow/config.mk
	mkdir -p $(SYNTH_BUILD)
	$(SYNTHESIS) > $(SYNTH_BUILD)/synth.log 2>&1 || (tail -20 $(SYNTH_BUILD)/synth.log; exit 1)

# LONG-LIFE SETTINGS
constraints/longlife.sdc flow/longlife_ndr.tcl: flow/scripts/make_longlife.py
	python3 flow/scripts/make_longlife.py

# LAYOUT STAGES
$(FLOW_BUILD)/1_setup.odb: $(NETLIST) $(FUNC_SDC) constraints/longlife.sdc flow/longlife_ndr.tcl flow/setup.tcl flow/common.tcl
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_setup.odb flow/floorplan.tcl
$(FLOW_BUILD)/3_macros.odb: $(FLOW_BUILD)/2_floorplan.odb flow/macros.tcl
$(FLOW_BUILD)/4_pins.odb: $(FLOW_BUILD)/3_macros.odb flow/pins.tcl
$(FLOW_BUILD)/5_scan.odb: $(FLOW_BUILD)/4_pins.odb flow/scan_replace.tcl
$(FLOW_BUILD)/6_grid.odb: $(FLOW_BUILD)/5_scan.odb flow/power_grid.tcl
$(FLOW_BUILD)/7_global_place.odb: $(FLOW_BUILD)/6_grid.odb flow/global_place.tcl
$(FLOW_BUILD)/8_scan_stitch.odb: $(FLOW_BUILD)/7_global_place.odb flow/scan_stitch.tcl
$(FLOW_BUILD)/9_detail_place.odb: $(FLOW_BUILD)/8_scan_stitch.odb flow/detail_place.tcl

$(FLOW_BUILD)/%.odb: flow/config.mk
	mkdir -p $(FLOW_BUILD)/logs
	$(LAYOUT) > $(FLOW_BUILD)/logs/$*.log 2>&1 || (tail -30 $(FLOW_BUILD)/logs/$*.log; exit 1)

$(FLOW_BUILD)/1_setup.odb:          STAGE_SCRIPT = flow/setup.tcl
$(FLOW_BUILD)/2_floorplan.odb:      STAGE_SCRIPT = flow/floorplan.tcl
$(FLOW_BUILD)/3_macros.odb:         STAGE_SCRIPT = flow/macros.tcl
$(FLOW_BUILD)/4_pins.odb:           STAGE_SCRIPT = flow/pins.tcl
$(FLOW_BUILD)/5_scan.odb:           STAGE_SCRIPT = flow/scan_replace.tcl
$(FLOW_BUILD)/6_grid.odb:           STAGE_SCRIPT = flow/power_grid.tcl
$(FLOW_BUILD)/7_global_place.odb:   STAGE_SCRIPT = flow/global_place.tcl
$(FLOW_BUILD)/8_scan_stitch.odb:    STAGE_SCRIPT = flow/scan_stitch.tcl
$(FLOW_BUILD)/9_detail_place.odb:   STAGE_SCRIPT = flow/detail_place.tcl

place: $(FLOW_BUILD)/reports/placed_summary.rpt

clean-flow:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports

# PLACED TIMING
$(FLOW_BUILD)/reports/placed_summary.rpt: $(FLOW_BUILD)/9_detail_place.odb flow/report_placed.tcl
	$(LAYOUT) > $(FLOW_BUILD)/logs/report_placed.log 2>&1 || (tail -30 $(FLOW_BUILD)/logs/report_placed.log; exit 1)
	cp $(FLOW_BUILD)/9_detail_place.def $(FLOW_BUILD)/placed.def

$(FLOW_BUILD)/reports/placed_summary.rpt: STAGE_SCRIPT = flow/report_placed.tcl
