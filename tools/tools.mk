SYNTH_BUILD  ?= build/synth
EQUIV_BUILD  ?= build/equiv

SYNTHESIS = env SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(SYNTH_BUILD) SYNTH_THREADS=$(THREADS) \
                COMPARE_DEPTH=$(COMPARE_DEPTH) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
                gatesyn --run-record $(SYNTH_BUILD)/run.json tools/synth.tcl
LAYOUT    = STAGE_SCRIPT=$(STAGE_SCRIPT) STAGE_CHECKS="$(STAGE_CHECKS)" \
            laypnr -threads $(THREADS) -no_splash --no-guess -exit tools/stage.tcl

# CHECKS THAT END EACH STAGE
$(FLOW_BUILD)/1_setup.odb $(FLOW_BUILD)/2_floorplan.odb: STAGE_CHECKS = clocked
$(FLOW_BUILD)/3_macros.odb $(FLOW_BUILD)/4_pins.odb:     STAGE_CHECKS = clocked
$(FLOW_BUILD)/5_scan.odb:                                STAGE_CHECKS = clocked
$(FLOW_BUILD)/6_grid.odb:                                STAGE_CHECKS = clocked power_grid
$(FLOW_BUILD)/7_global_place.odb:                        STAGE_CHECKS = clocked
$(FLOW_BUILD)/8_scan_stitch.odb:                         STAGE_CHECKS = clocked timed
$(FLOW_BUILD)/9_detail_place.odb:                        STAGE_CHECKS = clocked timed power_grid placement
$(FLOW_BUILD)/reports/placed_summary.rpt:                STAGE_CHECKS = clocked timed
