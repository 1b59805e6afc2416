# CONTENT STAMPS
# A stage reruns when the content of one of its sources changes, not its date. Each source stands in the
# rules as a checksum file, which is rewritten only when the checksum differs. Both are set before the
# includes, whose rules use them.
STAMP_DIR = build/stamps
stamp = $(patsubst %,$(STAMP_DIR)/%.sum,$(1))
RTL_FILES = $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

$(STAMP_DIR)/%.sum: % FORCE
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum < $<); [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo "$$sum" > $@

include flow/config.mk
include tools/tools.mk

NETLIST  ?= $(SYNTH_BUILD)/$(DESIGN).v

export PDK_ROOT FLOW_HOME DESIGN FLOW_BUILD THREADS TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS RC_FILE FUNC_SDC \
       NETLIST SIGNAL_LAYERS CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_WIDTH CORE_HEIGHT MACRO_HALO NORTH_PIN_GAP DECISION_CHANNEL \
       MIDDLE_GAP FORMATTER_BAND TIMING_SET_GAP SIDE_CHANNEL_BLOCKAGE \
       STACKED_CHANNEL_BLOCKAGE CORE_STRAP_PITCH MACRO_STRAP_PITCH PLACE_DENSITY \
       PLACE_SEED SCAN_CHAINS SCAN_REG_CHAIN SYNC_FIRST_STAGE

.PHONY: synth place equiv check-floorplan check-floorplan-bad early ci-place clean-flow FORCE
.DELETE_ON_ERROR:

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_BUILD)/$(DESIGN).v: $(call stamp,$(RTL_FILES) $(FUNC_SDC) constraints/longlife.sdc tools/synth.tcl flow/config.mk)
	mkdir -p $(SYNTH_BUILD)
	$(SYNTHESIS) > $(SYNTH_BUILD)/synth.log 2>&1 || (tail -20 $(SYNTH_BUILD)/synth.log; exit 1)

# LONG-LIFE SETTINGS
constraints/longlife.sdc flow/longlife_ndr.tcl: $(call stamp,flow/scripts/make_longlife.py)
	python3 flow/scripts/make_longlife.py

# LAYOUT STAGES
$(FLOW_BUILD)/1_setup.odb: $(call stamp,$(NETLIST) $(FUNC_SDC) constraints/longlife.sdc flow/longlife_ndr.tcl flow/setup.tcl flow/common.tcl)
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_setup.odb $(call stamp,flow/floorplan.tcl)
$(FLOW_BUILD)/3_macros.odb: $(FLOW_BUILD)/2_floorplan.odb $(call stamp,flow/macros.tcl)
$(FLOW_BUILD)/4_pins.odb: $(FLOW_BUILD)/3_macros.odb $(call stamp,flow/pins.tcl)
$(FLOW_BUILD)/5_scan.odb: $(FLOW_BUILD)/4_pins.odb $(call stamp,flow/scan_replace.tcl)
$(FLOW_BUILD)/6_grid.odb: $(FLOW_BUILD)/5_scan.odb $(call stamp,flow/power_grid.tcl)
$(FLOW_BUILD)/7_global_place.odb: $(FLOW_BUILD)/6_grid.odb $(call stamp,flow/global_place.tcl)
$(FLOW_BUILD)/8_scan_stitch.odb: $(FLOW_BUILD)/7_global_place.odb $(call stamp,flow/scan_stitch.tcl)
$(FLOW_BUILD)/9_detail_place.odb: $(FLOW_BUILD)/8_scan_stitch.odb $(call stamp,flow/detail_place.tcl)

FLOW_STAGES = 1_setup 2_floorplan 3_macros 4_pins 5_scan 6_grid 7_global_place 8_scan_stitch 9_detail_place

$(FLOW_STAGES:%=$(FLOW_BUILD)/%.odb): $(FLOW_BUILD)/%.odb: $(call stamp,flow/config.mk)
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
	rm -rf $(SYNTH_BUILD)/$(DESIGN).v $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.v $(FLOW_BUILD)/logs \
	    $(FLOW_BUILD)/reports $(ROUTE_BUILD)

# PLACED TIMING
$(FLOW_BUILD)/reports/placed_summary.rpt: $(FLOW_BUILD)/9_detail_place.odb $(call stamp,flow/report_placed.tcl)
	$(LAYOUT) > $(FLOW_BUILD)/logs/report_placed.log 2>&1 || (tail -30 $(FLOW_BUILD)/logs/report_placed.log; exit 1)
	cp $(FLOW_BUILD)/9_detail_place.def $(FLOW_BUILD)/placed.def

$(FLOW_BUILD)/reports/placed_summary.rpt: STAGE_SCRIPT = flow/report_placed.tcl

# CLOCK TREE, ROUTING AND FINISH
include flow/route.mk
include tools/route.mk

export FAST_LIBS ROUTE_BUILD RCX_RULES SETUP_MARGIN HOLD_MARGIN SRAM_HOLD_MARGIN ADJUST_METAL2 ADJUST_METAL3 \
       ADJUST_UPPER ANTENNA_MARGIN FINISH_FROM FINAL_STAGE SPLIT_CLOCK_GATES

.PHONY: clock-tree route eco finish signoff-eco gds picture

$(ROUTE_BUILD)/10_clock_tree.odb: $(FLOW_BUILD)/9_detail_place.odb $(call stamp,flow/clock_tree.tcl)
$(ROUTE_BUILD)/11_timing_repair.odb: $(ROUTE_BUILD)/10_clock_tree.odb $(call stamp,flow/timing_repair.tcl)
$(ROUTE_BUILD)/12_global_route.odb: $(ROUTE_BUILD)/11_timing_repair.odb $(call stamp,flow/global_route.tcl)
$(ROUTE_BUILD)/13_detail_route.odb: $(ROUTE_BUILD)/12_global_route.odb $(call stamp,flow/detail_route.tcl)
$(ROUTE_BUILD)/14_eco.odb: $(ROUTE_BUILD)/13_detail_route.odb $(call stamp,flow/eco.tcl)
$(ROUTE_BUILD)/15_final.odb: $(ROUTE_BUILD)/$(FINISH_FROM).odb $(call stamp,flow/finish.tcl)
$(ROUTE_BUILD)/$(FINAL_STAGE).odb: $(ROUTE_BUILD)/15_final.odb $(call stamp,flow/signoff_eco.tcl)

ROUTE_STAGES = 10_clock_tree 11_timing_repair 12_global_route 13_detail_route 14_eco 15_final $(FINAL_STAGE)

$(ROUTE_STAGES:%=$(ROUTE_BUILD)/%.odb): $(ROUTE_BUILD)/%.odb: $(call stamp,flow/corners.tcl flow/common.tcl flow/route.mk)
	mkdir -p $(ROUTE_BUILD)/logs
	$(ROUTE_LAYOUT) > $(ROUTE_BUILD)/logs/$*.log 2>&1 || (tail -30 $(ROUTE_BUILD)/logs/$*.log; exit 1)

$(ROUTE_BUILD)/10_clock_tree.odb:    STAGE_SCRIPT = flow/clock_tree.tcl
$(ROUTE_BUILD)/11_timing_repair.odb: STAGE_SCRIPT = flow/timing_repair.tcl
$(ROUTE_BUILD)/12_global_route.odb:  STAGE_SCRIPT = flow/global_route.tcl
$(ROUTE_BUILD)/13_detail_route.odb:  STAGE_SCRIPT = flow/detail_route.tcl
$(ROUTE_BUILD)/14_eco.odb:           STAGE_SCRIPT = flow/eco.tcl
$(ROUTE_BUILD)/15_final.odb:         STAGE_SCRIPT = flow/finish.tcl
$(ROUTE_BUILD)/$(FINAL_STAGE).odb:   STAGE_SCRIPT = flow/signoff_eco.tcl

# The detailed router scales well, so the stages that route take twice the threads of the others.
$(ROUTE_BUILD)/13_detail_route.odb $(ROUTE_BUILD)/14_eco.odb $(ROUTE_BUILD)/$(FINAL_STAGE).odb: private THREADS = $(ROUTE_THREADS)

clock-tree: $(ROUTE_BUILD)/11_timing_repair.odb
route: $(ROUTE_BUILD)/13_detail_route.odb
eco: $(ROUTE_BUILD)/14_eco.odb
finish: $(ROUTE_BUILD)/15_final.odb
signoff-eco: $(ROUTE_BUILD)/$(FINAL_STAGE).odb

# GDS AND PICTURE
$(ROUTE_BUILD)/$(DESIGN).gds: $(ROUTE_BUILD)/$(FINAL_STAGE).odb $(call stamp,flow/scripts/merge_gds.py)
	klayout -zz -r flow/scripts/merge_gds.py -rd layout_def=$(ROUTE_BUILD)/$(FINAL_STAGE).def -rd out=$@ \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS) $(MACRO_GDS)" \
	    -rd layer_map=$(LAYER_MAP) > $(ROUTE_BUILD)/logs/gds.log 2>&1 || (tail -20 $(ROUTE_BUILD)/logs/gds.log; exit 1)

runs/$(DESIGN)_routed.png: $(ROUTE_BUILD)/$(FINAL_STAGE).odb $(call stamp,flow/scripts/layout_picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ROUTE_BUILD)/$(FINAL_STAGE).def PICTURE=$@ \
	    openroad -no_splash -exit flow/scripts/layout_picture.tcl > $(ROUTE_BUILD)/logs/picture.log 2>&1

gds: $(ROUTE_BUILD)/$(DESIGN).gds
picture: runs/$(DESIGN)_routed.png

# HAND-OFF VIEWS
# The timing models are written from a copy of the functional SDC without its driving cells.
HANDOFF = build/handoff

.PHONY: handoff signoff

handoff: $(ROUTE_BUILD)/$(DESIGN).gds $(call stamp,flow/handoff.tcl)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/work $(HANDOFF)/logs
	cp $(ROUTE_BUILD)/$(DESIGN).gds $(HANDOFF)/
	cp $(ROUTE_BUILD)/$(DESIGN)_eco.v $(HANDOFF)/$(DESIGN).v
	cp $(ROUTE_BUILD)/$(FINAL_STAGE)_slow.spef $(HANDOFF)/$(DESIGN)_slow.spef
	cp $(ROUTE_BUILD)/$(FINAL_STAGE)_fast.spef $(HANDOFF)/$(DESIGN)_fast.spef
	sed '/set_driving_cell/d' $(FUNC_SDC) > $(HANDOFF)/work/$(DESIGN)_model.sdc
	cp constraints/longlife.sdc $(HANDOFF)/work/
	for view in slow fast func shift; do \
	    VIEW=$$view HANDOFF=$(HANDOFF) MODEL_SDC=$(HANDOFF)/work/$(DESIGN)_model.sdc \
	        $(HANDOFF_LAYOUT) > $(HANDOFF)/logs/$$view.log 2>&1 || { tail -20 $(HANDOFF)/logs/$$view.log; exit 1; }; \
	done
	ls -l $(HANDOFF)

# SIGN-OFF
# Every stage is built again, from synthesis to the GDS, before the sign-off run. The project checks run
# whatever the verdict, and the target fails if either fails.
signoff:
	$(MAKE) clean-flow
	$(MAKE) gds
	signoff run signoff/$(DESIGN).toml -j 8; verdict=$$?; $(MAKE) checks && exit $$verdict

# EQUIVALENCE
equiv: $(EQUIV_BUILD)/report.json

# FLOORPLAN AND SCAN TARGETS
CHECK_PLACED ?= $(FLOW_BUILD)/9_detail_place.def

check-floorplan: $(FLOW_BUILD)/2_floorplan.odb $(CHECK_PLACED:.def=.odb)
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(FLOW_BUILD)/2_floorplan.def \
	    --placed $(CHECK_PLACED) > $(FLOW_BUILD)/reports/check_floorplan.txt || (grep FAIL $(FLOW_BUILD)/reports/check_floorplan.txt; exit 1)
	tail -n 1 $(FLOW_BUILD)/reports/check_floorplan.txt

# The flipped floorplan must fail on the planted faults: a die other than the frozen outline, a mirrored prefetch
# SRAM without a halo, the clock pin on the south edge and a supply strap on TopMetal2.
check-floorplan-bad:
	mkdir -p $(FLOW_BUILD)/reports
	! python3 scripts/check_floorplan.py --config flow/config.mk --floorplan tests/cases/floorplan_flipped.def \
	    --placed tests/cases/floorplan_flipped.def > $(FLOW_BUILD)/reports/floorplan_flipped.txt
	grep -q "^FAIL die .* is the frozen" $(FLOW_BUILD)/reports/floorplan_flipped.txt
	grep -q "^FAIL u_prefetch.u_sram_instr.u_macro orientation" $(FLOW_BUILD)/reports/floorplan_flipped.txt
	grep -q "^FAIL u_prefetch.u_sram_instr.u_macro has a halo" $(FLOW_BUILD)/reports/floorplan_flipped.txt
	grep -q "^FAIL vec_clk pins on the north edge" $(FLOW_BUILD)/reports/floorplan_flipped.txt
	grep -q "^FAIL supply straps" $(FLOW_BUILD)/reports/floorplan_flipped.txt
	@echo "the flipped floorplan fails as expected"

# EARLY SIGN-OFF
early: $(FLOW_BUILD)/reports/placed_summary.rpt
	signoff run signoff/$(DESIGN).toml --early $(FLOW_BUILD)/placed.def

# CONTINUOUS INTEGRATION
CI_BUILD = build/ci

.PHONY: ci ci-function

ci: ci-function ci-place

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_BUILD)/function

ci-place: $(FLOW_BUILD)/reports/placed_summary.rpt
	$(MAKE) equiv
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) early

# MUTANT PROOFS
# Sequential equivalence of each surviving mutant against the RTL from a start of zeros, together with the
# visible mutants that the same jobs must find. The bridge jobs take minutes, so CI leaves them out.
.PHONY: mutant-proofs

mutant-proofs:
	python3 tests/formal/mutant_proof.py --timeout 1800 all

# PROJECT CHECKS
# Each check ends with PASS or FAIL and its own name. The fault targets run a check on an input broken on
# purpose and pass only when the check fails for that reason.
include tools/checks.mk

CHECK_BUILD   = build/checks
CHECK_NETLIST ?= $(ROUTE_BUILD)/$(DESIGN)_eco.v
SCAN_RECORD   ?= $(FLOW_BUILD)/reports/scan_chains.rpt
PLACED_DB     ?= $(FLOW_BUILD)/9_detail_place.odb
CLOCK_DB      ?= $(ROUTE_BUILD)/$(FINAL_STAGE).odb
ROUTED_DB     ?= $(ROUTE_BUILD)/$(FINAL_STAGE).odb
RUN_CHECK     = scripts/run_check.sh
EXPECT_FAIL   = scripts/expect_fail.sh

.PHONY: checks check-faults scan-shift-sim reset-sim clock-tree-report clock-route-check utilization \
        scan-shift-sim-fault scan-bypass-fault reset-sim-fault reset-edge-fault clock-tree-report-fault \
        clock-route-check-fault utilization-fault

checks: scan-shift-sim reset-sim utilization clock-tree-report clock-route-check
check-faults: scan-shift-sim-fault scan-bypass-fault reset-sim-fault reset-edge-fault utilization-fault \
              clock-tree-report-fault clock-route-check-fault

# SCAN SHIFT
SCAN_SHIFT = python3 scripts/scan_shift_sim.py --record $(SCAN_RECORD) --simulator $(NETLIST_SIM)

scan-shift-sim:
	$(RUN_CHECK) scan_shift_sim $(CHECK_BUILD)/scan_shift_sim/check.log -- \
	    $(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --out $(CHECK_BUILD)/scan_shift_sim

scan-shift-sim-fault:
	python3 tests/cases/cut_scan_chain.py $(CHECK_NETLIST) $(CHECK_BUILD)/faults/scan_cut.v
	$(EXPECT_FAIL) scan_shift_sim "chain 3 does not shift" $(CHECK_BUILD)/faults/scan_cut.log -- \
	    $(SCAN_SHIFT) --netlist $(CHECK_BUILD)/faults/scan_cut.v --out $(CHECK_BUILD)/faults/scan_cut

scan-bypass-fault:
	python3 tests/cases/remove_reset_bypass.py $(CHECK_NETLIST) $(CHECK_BUILD)/faults/no_bypass.v
	$(EXPECT_FAIL) scan_shift_sim "does not shift" $(CHECK_BUILD)/faults/no_bypass.log -- \
	    $(SCAN_SHIFT) --netlist $(CHECK_BUILD)/faults/no_bypass.v --out $(CHECK_BUILD)/faults/no_bypass

# RESET
reset-sim:
	$(RUN_CHECK) reset_sim $(CHECK_BUILD)/reset_sim/check.log -- \
	    python3 scripts/reset_sim.py --netlist $(CHECK_NETLIST) --simulator $(NETLIST_SIM) --out $(CHECK_BUILD)/reset_sim

reset-sim-fault:
	python3 tests/cases/break_reset.py $(CHECK_NETLIST) $(CHECK_BUILD)/faults/reset_open.v
	$(EXPECT_FAIL) reset_sim "fill_ready is unknown" $(CHECK_BUILD)/faults/reset_open.log -- \
	    python3 scripts/reset_sim.py --netlist $(CHECK_BUILD)/faults/reset_open.v --simulator $(NETLIST_SIM) \
	    --out $(CHECK_BUILD)/faults/reset_open

reset-edge-fault:
	python3 tests/cases/async_ack_reset.py $(CHECK_NETLIST) $(CHECK_BUILD)/faults/ack_async.v
	$(EXPECT_FAIL) reset_sim "reg_ack changed .* after a rising reg_clk edge" $(CHECK_BUILD)/faults/ack_async.log -- \
	    python3 scripts/reset_sim.py --netlist $(CHECK_BUILD)/faults/ack_async.v --simulator $(NETLIST_SIM) \
	    --out $(CHECK_BUILD)/faults/ack_async

# UTILIZATION
utilization:
	CHECK_DB=$(PLACED_DB) $(RUN_CHECK) utilization $(CHECK_BUILD)/utilization/check.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/utilization/layout.log scripts/utilization.tcl

utilization-fault:
	CHECK_DB=$(PLACED_DB) CASE_DB=$(CHECK_BUILD)/faults/unplaced.odb \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/unplace.log tests/cases/unplace_instance.tcl
	CHECK_DB=$(CHECK_BUILD)/faults/unplaced.odb $(EXPECT_FAIL) utilization "not placed" \
	    $(CHECK_BUILD)/faults/unplaced.log -- $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/unplaced_layout.log scripts/utilization.tcl

# CLOCK TREE
# Insertion delay and skew hold at the slow corner with the long-life derates, against the limits of the
# neighbors' timing generators.
clock-tree-report:
	CHECK_DB=$(CLOCK_DB) MAX_INSERTION=2.7 MAX_SKEW=0.6 \
	    $(RUN_CHECK) clock_tree_report $(CHECK_BUILD)/clock_tree_report/check.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/clock_tree_report/layout.log scripts/clock_tree_report.tcl

clock-tree-report-fault:
	CHECK_DB=$(CLOCK_DB) MAX_INSERTION=0.5 MAX_SKEW=0.05 \
	    $(EXPECT_FAIL) clock_tree_report "insertion delay .* exceeds" $(CHECK_BUILD)/faults/tight.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/tight_layout.log scripts/clock_tree_report.tcl
	CHECK_DB=$(PLACED_DB) MAX_INSERTION=2.7 MAX_SKEW=0.6 \
	    $(EXPECT_FAIL) clock_tree_report "no clock tree was built" $(CHECK_BUILD)/faults/no_tree.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/no_tree_layout.log scripts/clock_tree_report.tcl

# CLOCK ROUTING
clock-route-check:
	CHECK_DB=$(ROUTED_DB) $(RUN_CHECK) clock_route_check $(CHECK_BUILD)/clock_route_check/check.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/clock_route_check/layout.log scripts/clock_route_check.tcl

clock-route-check-fault:
	python3 tests/cases/clock_trunk_off_rule.py --fault metal3 $(ROUTED_DB:.odb=.def) $(CHECK_BUILD)/faults/trunk_metal3.def
	CHECK_DB=$(CHECK_BUILD)/faults/trunk_metal3.def $(EXPECT_FAIL) clock_route_check "off the trunk layers" \
	    $(CHECK_BUILD)/faults/trunk_metal3.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/trunk_metal3_layout.log scripts/clock_route_check.tcl
	python3 tests/cases/clock_trunk_off_rule.py --fault single-width $(ROUTED_DB:.odb=.def) \
	    $(CHECK_BUILD)/faults/trunk_single.def
	CHECK_DB=$(CHECK_BUILD)/faults/trunk_single.def $(EXPECT_FAIL) clock_route_check "at single width" \
	    $(CHECK_BUILD)/faults/trunk_single.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/trunk_single_layout.log scripts/clock_route_check.tcl
