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
$(FLOW_BUILD)/9_1_spare_cells.odb:                       STAGE_CHECKS = clocked timed power_grid placement
$(FLOW_BUILD)/reports/placed_summary.rpt:                STAGE_CHECKS = clocked timed

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder with
# its inputs one level down. Scan is held off and the scan outputs are compared on neither side.
EQUIV_NETLIST ?= $(FLOW_BUILD)/9_1_spare_cells.v

$(EQUIV_BUILD)/report.json: $(EQUIV_NETLIST) $(SYNTH_BUILD)/$(DESIGN).v $(call stamp,$(RTL_FILES) tools/equiv.yaml tools/strip_ports.py)
	rm -rf $(EQUIV_BUILD) && mkdir -p $(EQUIV_BUILD)/in
	gatesyn ref --top $(DESIGN) $(if $(COMPARE_DEPTH),-G COMPARE_DEPTH=$(COMPARE_DEPTH)) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQUIV_BUILD)/in/findings.txt -o $(EQUIV_BUILD)/in/ref.v $(RTL_FILES) > $(EQUIV_BUILD)/ref.log 2>&1
	python3 tools/strip_ports.py $(EQUIV_NETLIST) $(EQUIV_BUILD)/in/net.v scan_out
	cp -r $(SYNTH_BUILD)/stages $(EQUIV_BUILD)/in/stages
	cp $(word 1,$(SLOW_LIBS)) $(EQUIV_BUILD)/in/cells.lib
	cp $(word 2,$(SLOW_LIBS)) $(EQUIV_BUILD)/in/sram_2p512x32.lib
	cp $(word 3,$(SLOW_LIBS)) $(EQUIV_BUILD)/in/sram_1p256x64.lib
	cp $(word 4,$(SLOW_LIBS)) $(EQUIV_BUILD)/in/sram_1p64x64.lib
	cp tools/equiv.yaml $(EQUIV_BUILD)/job.yaml
	cd $$(realpath $(EQUIV_BUILD)) && eqcheck --config job.yaml > run.log 2>&1 || (tail -20 run.log; exit 1)
	tail -n 1 $(EQUIV_BUILD)/run.log
