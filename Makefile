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
       NETLIST SIGNAL_LAYERS CORE_UTILIZATION DIE_ASPECT CORE_MARGIN CORE_WIDTH CORE_HEIGHT MACRO_HALO NORTH_PIN_GAP PIN_LIST DECISION_CHANNEL \
       MIDDLE_GAP FORMATTER_BAND TIMING_SET_GAP WEST_PASSAGE SIDE_CHANNEL_BLOCKAGE \
       STACKED_CHANNEL_BLOCKAGE CORE_STRAP_PITCH MACRO_STRAP_PITCH PLACE_DENSITY \
       PLACE_SEED TIE_FANOUT TIE_SPAN SPARE_LATTICE SPARE_REACH SPARE_SPREAD SPARE_SHIFT SPARE_DRIFT SCAN_CHAINS SCAN_REG_CHAIN SYNC_FIRST_STAGE SCAN_CHAIN_ORDER

.PHONY: synth place equiv check-floorplan check-floorplan-bad check-floorplan-spare-fault early ci-place clean-flow FORCE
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
$(FLOW_BUILD)/4_pins.odb: $(FLOW_BUILD)/3_macros.odb $(call stamp,flow/pins.tcl $(PIN_LIST))
$(FLOW_BUILD)/5_scan.odb: $(FLOW_BUILD)/4_pins.odb $(call stamp,flow/scan_replace.tcl)
$(FLOW_BUILD)/6_grid.odb: $(FLOW_BUILD)/5_scan.odb $(call stamp,flow/power_grid.tcl)
$(FLOW_BUILD)/7_global_place.odb: $(FLOW_BUILD)/6_grid.odb $(call stamp,flow/global_place.tcl)
$(FLOW_BUILD)/8_scan_stitch.odb: $(FLOW_BUILD)/7_global_place.odb $(call stamp,flow/scan_stitch.tcl flow/scan.tcl)
$(FLOW_BUILD)/9_detail_place.odb: $(FLOW_BUILD)/8_scan_stitch.odb $(call stamp,flow/detail_place.tcl flow/tie_cells.tcl)
$(FLOW_BUILD)/9_1_spare_cells.odb: $(FLOW_BUILD)/9_detail_place.odb $(call stamp,flow/spare_cells.tcl)

FLOW_STAGES = 1_setup 2_floorplan 3_macros 4_pins 5_scan 6_grid 7_global_place 8_scan_stitch 9_detail_place \
              9_1_spare_cells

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
$(FLOW_BUILD)/9_1_spare_cells.odb:  STAGE_SCRIPT = flow/spare_cells.tcl

place: $(FLOW_BUILD)/reports/placed_summary.rpt

clean-flow:
	rm -rf $(SYNTH_BUILD)/$(DESIGN).v $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.v $(FLOW_BUILD)/logs \
	    $(FLOW_BUILD)/reports $(ROUTE_BUILD) $(START_BUILD)

# PLACED TIMING
$(FLOW_BUILD)/reports/placed_summary.rpt: $(FLOW_BUILD)/9_1_spare_cells.odb $(call stamp,flow/report_placed.tcl)
	$(LAYOUT) > $(FLOW_BUILD)/logs/report_placed.log 2>&1 || (tail -30 $(FLOW_BUILD)/logs/report_placed.log; exit 1)
	cp $(FLOW_BUILD)/9_1_spare_cells.def $(FLOW_BUILD)/placed.def

$(FLOW_BUILD)/reports/placed_summary.rpt: STAGE_SCRIPT = flow/report_placed.tcl

# CLOCK TREE, ROUTING AND FINISH
include flow/route.mk
include tools/route.mk

export FAST_LIBS TYP_LIBS ROUTE_BUILD RCX_RULES SETUP_MARGIN HOLD_MARGIN SRAM_HOLD_MARGIN ADJUST_METAL2 ADJUST_METAL3 \
       ADJUST_UPPER ANTENNA_MARGIN FINISH_FROM SIGNOFF_ECO FINAL_STAGE FINAL_NETLIST HOLD_ECO HOLD_ECO_TARGET \
       HOLD_ECO_MARGIN HOLD_ECO_SETUP_MARGIN HOLD_ECO_PARASITICS

.PHONY: clock-tree route eco finish signoff-eco hold-eco gds picture

$(ROUTE_BUILD)/10_clock_tree.odb: $(FLOW_BUILD)/9_1_spare_cells.odb $(call stamp,flow/clock_tree.tcl)
$(ROUTE_BUILD)/10_1_control_trees.odb: $(ROUTE_BUILD)/10_clock_tree.odb $(call stamp,flow/control_trees.tcl)
$(ROUTE_BUILD)/11_scan_order.odb: $(ROUTE_BUILD)/10_1_control_trees.odb $(call stamp,flow/scan_order.tcl flow/scan.tcl $(SCAN_CHAIN_ORDER))
$(ROUTE_BUILD)/12_timing_repair.odb: $(ROUTE_BUILD)/11_scan_order.odb $(call stamp,flow/timing_repair.tcl)
$(ROUTE_BUILD)/13_global_route.odb: $(ROUTE_BUILD)/12_timing_repair.odb $(call stamp,flow/global_route.tcl)
$(ROUTE_BUILD)/14_detail_route.odb: $(ROUTE_BUILD)/13_global_route.odb $(call stamp,flow/detail_route.tcl)
$(ROUTE_BUILD)/15_eco.odb: $(ROUTE_BUILD)/14_detail_route.odb $(call stamp,flow/eco.tcl)
$(ROUTE_BUILD)/16_final.odb: $(ROUTE_BUILD)/$(FINISH_FROM).odb $(call stamp,flow/finish.tcl)
$(ROUTE_BUILD)/$(SIGNOFF_ECO).odb: $(ROUTE_BUILD)/16_final.odb $(call stamp,flow/signoff_eco.tcl flow/eco_common.tcl)
$(ROUTE_BUILD)/$(HOLD_ECO).odb: $(ROUTE_BUILD)/$(SIGNOFF_ECO).odb $(HOLD_ECO_SIGNOFF)/report.json \
                                $(call stamp,flow/hold_eco.tcl flow/eco_common.tcl)

ROUTE_STAGES = 10_clock_tree 10_1_control_trees 11_scan_order 12_timing_repair 13_global_route 14_detail_route 15_eco 16_final $(SIGNOFF_ECO) \
               $(HOLD_ECO)

$(ROUTE_STAGES:%=$(ROUTE_BUILD)/%.odb): $(ROUTE_BUILD)/%.odb: $(call stamp,flow/corners.tcl flow/common.tcl flow/route.mk)
	mkdir -p $(ROUTE_BUILD)/logs
	$(ROUTE_LAYOUT) > $(ROUTE_BUILD)/logs/$*.log 2>&1 || (tail -30 $(ROUTE_BUILD)/logs/$*.log; exit 1)

$(ROUTE_BUILD)/10_clock_tree.odb:    STAGE_SCRIPT = flow/clock_tree.tcl
$(ROUTE_BUILD)/10_1_control_trees.odb: STAGE_SCRIPT = flow/control_trees.tcl
$(ROUTE_BUILD)/11_scan_order.odb:    STAGE_SCRIPT = flow/scan_order.tcl
$(ROUTE_BUILD)/12_timing_repair.odb: STAGE_SCRIPT = flow/timing_repair.tcl
$(ROUTE_BUILD)/13_global_route.odb:  STAGE_SCRIPT = flow/global_route.tcl
$(ROUTE_BUILD)/14_detail_route.odb:  STAGE_SCRIPT = flow/detail_route.tcl
$(ROUTE_BUILD)/15_eco.odb:           STAGE_SCRIPT = flow/eco.tcl
$(ROUTE_BUILD)/16_final.odb:         STAGE_SCRIPT = flow/finish.tcl
$(ROUTE_BUILD)/$(SIGNOFF_ECO).odb:   STAGE_SCRIPT = flow/signoff_eco.tcl
$(ROUTE_BUILD)/$(HOLD_ECO).odb:      STAGE_SCRIPT = flow/hold_eco.tcl

# The hold ECO reads the sign-off's parasitics of the layout that it starts from.
$(HOLD_ECO_SIGNOFF)/report.json: $(ROUTE_BUILD)/$(SIGNOFF_ECO).odb
	signoff run signoff/$(DESIGN).toml -D layout=$(ROUTE_BUILD)/$(SIGNOFF_ECO) --only parasitics -j $(THREADS) \
	    --out $(HOLD_ECO_SIGNOFF) > $(ROUTE_BUILD)/logs/hold_eco_signoff.log 2>&1 \
	    || { tail -20 $(ROUTE_BUILD)/logs/hold_eco_signoff.log; exit 1; }

# The detailed router scales well, so the stages that route take twice the threads of the others.
$(ROUTE_BUILD)/14_detail_route.odb $(ROUTE_BUILD)/15_eco.odb $(ROUTE_BUILD)/$(SIGNOFF_ECO).odb \
$(ROUTE_BUILD)/$(HOLD_ECO).odb: private THREADS = $(ROUTE_THREADS)

clock-tree: $(ROUTE_BUILD)/12_timing_repair.odb
route: $(ROUTE_BUILD)/14_detail_route.odb
eco: $(ROUTE_BUILD)/15_eco.odb
finish: $(ROUTE_BUILD)/16_final.odb
signoff-eco: $(ROUTE_BUILD)/$(SIGNOFF_ECO).odb
hold-eco: $(ROUTE_BUILD)/$(HOLD_ECO).odb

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

# CELLS BY ROLE
.PHONY: cell-report

cell-report: $(ROUTE_BUILD)/$(FINAL_STAGE).odb
	CELL_DB=$< SPARE_USED= $(LAYOUT_CHECK) $(ROUTE_BUILD)/logs/cell_roles.log flow/scripts/cell_roles.tcl \
	    > $(ROUTE_BUILD)/reports/cell_roles.rpt
	cat $(ROUTE_BUILD)/reports/cell_roles.rpt

# HAND-OFF VIEWS
# The timing models are written from a copy of the functional SDC without its driving cells. Every view that
# holds delays is written in a session of its own for each corner, with the kit's cell Liberty, which the
# sign-off reads too. The manifest gives each view's size and checksum.
HANDOFF         = build/handoff
HANDOFF_OPEN    = openroad -threads $(THREADS) -no_splash -exit flow/handoff.tcl
HANDOFF_CORNERS = slow typ fast
HANDOFF_SDC     = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS   = $(DESIGN).gds $(DESIGN).lef $(HANDOFF_CORNERS:%=$(DESIGN)_%.lib) $(DESIGN).v \
                  $(HANDOFF_CORNERS:%=$(DESIGN)_%.spef) $(HANDOFF_SDC)

.PHONY: handoff signoff

handoff: $(ROUTE_BUILD)/$(DESIGN).gds $(ROUTE_BUILD)/$(FINAL_STAGE).odb $(call stamp,flow/handoff.tcl)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/work $(HANDOFF)/logs
	cp $(ROUTE_BUILD)/$(DESIGN).gds $(HANDOFF)/
	cp $(FINAL_NETLIST) $(HANDOFF)/$(DESIGN).v
	VIEW=parasitics LIBRARIES= HANDOFF=$(HANDOFF) $(HANDOFF_OPEN) > $(HANDOFF)/logs/parasitics.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/parasitics.log; exit 1; }
	sed '/set_driving_cell/d' $(FUNC_SDC) > $(HANDOFF)/work/$(DESIGN)_model.sdc
	cp constraints/longlife.sdc $(HANDOFF)/work/
	for corner in $(HANDOFF_CORNERS); do \
	    case $$corner in slow) libs="$(SLOW_LIBS)";; typ) libs="$(TYP_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	    VIEW=model CORNER=$$corner LIBRARIES="$$libs" HANDOFF=$(HANDOFF) MODEL_SDC=$(HANDOFF)/work/$(DESIGN)_model.sdc \
	        $(HANDOFF_LAYOUT) > $(HANDOFF)/logs/model_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF)/logs/model_$$corner.log; exit 1; }; \
	    for mode in func shift; do \
	        VIEW=$$mode CORNER=$$corner LIBRARIES="$$libs" HANDOFF=$(HANDOFF) \
	            $(HANDOFF_OPEN) > $(HANDOFF)/logs/$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(HANDOFF)/logs/$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	cd $(HANDOFF) && for view in $(HANDOFF_VIEWS); do \
	    test -s $$view || { echo "no view $$view"; exit 1; }; \
	    printf '%-28s %10d  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum < $$view | cut -d ' ' -f 1); \
	done > manifest.txt
	cat $(HANDOFF)/manifest.txt

# HAND-OFF READ-BACK
# The views are read back in OpenROAD as the chip reads them, and the slacks are compared with a sign-off slack
# run of the same layout. The ports of each model are timed against the flat netlist of the same corner, and a
# model may be optimistic beyond the tolerance only where the list of flow/handoff_listed.txt allows it.
HANDOFF_SIGNOFF = build/signoff_slack
HANDOFF_FAULTS  = build/handoff_faults
HANDOFF_CHECK   = python3 scripts/handoff_check.py --design $(DESIGN) --tolerance 0.010 --jobs $(THREADS) \
                  --signoff $(HANDOFF_SIGNOFF)/report.json --listed flow/handoff_listed.txt \
                  --slow-libs "$(SLOW_LIBS)" --typ-libs "$(TYP_LIBS)" --fast-libs "$(FAST_LIBS)"

.PHONY: handoff-check handoff-check-fault

$(HANDOFF_SIGNOFF)/report.json: $(ROUTE_BUILD)/$(FINAL_STAGE).def $(ROUTE_BUILD)/$(DESIGN).gds
	signoff run signoff/$(DESIGN).toml --only slack -j $(THREADS) --out $(HANDOFF_SIGNOFF)

handoff-check: $(HANDOFF_SIGNOFF)/report.json
	$(RUN_CHECK) handoff_check $(HANDOFF)/check/check.log -- \
	    $(HANDOFF_CHECK) --handoff $(HANDOFF) --out $(HANDOFF)/check

# Each fault is a copy of the views with one of them broken: the slow SPEF cut off at half its length, the slow
# Liberty in place of the fast one, and a slow model written from a model SDC without the long-life derates.
HANDOFF_FAULT_VIEWS = $(filter-out $(DESIGN).lef $(DESIGN)_slow.lib,$(HANDOFF_VIEWS))

handoff-check-fault: $(HANDOFF_SIGNOFF)/report.json
	rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)/spef $(HANDOFF_FAULTS)/corner $(HANDOFF_FAULTS)/derates/work
	for view in $(HANDOFF_VIEWS) manifest.txt; do \
	    ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_FAULTS)/spef/$$view; \
	    ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_FAULTS)/corner/$$view; \
	done
	rm $(HANDOFF_FAULTS)/spef/$(DESIGN)_slow.spef $(HANDOFF_FAULTS)/corner/$(DESIGN)_fast.lib
	head -c $$(( $$(stat -c %s $(HANDOFF)/$(DESIGN)_slow.spef) / 2 )) $(HANDOFF)/$(DESIGN)_slow.spef \
	    > $(HANDOFF_FAULTS)/spef/$(DESIGN)_slow.spef
	cp $(HANDOFF)/$(DESIGN)_slow.lib $(HANDOFF_FAULTS)/corner/$(DESIGN)_fast.lib
	for view in $(HANDOFF_FAULT_VIEWS) manifest.txt; do \
	    ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_FAULTS)/derates/$$view; \
	done
	sed '/longlife.sdc/d' $(HANDOFF)/work/$(DESIGN)_model.sdc > $(HANDOFF_FAULTS)/derates/work/$(DESIGN)_model.sdc
	VIEW=model CORNER=slow LIBRARIES="$(SLOW_LIBS)" HANDOFF=$(HANDOFF_FAULTS)/derates \
	    MODEL_SDC=$(HANDOFF_FAULTS)/derates/work/$(DESIGN)_model.sdc $(HANDOFF_LAYOUT) > $(HANDOFF_FAULTS)/derates_model.log 2>&1 \
	    || { tail -20 $(HANDOFF_FAULTS)/derates_model.log; exit 1; }
	$(EXPECT_FAIL) handoff_check "netlist_func_slow does not load" $(HANDOFF_FAULTS)/spef.log -- \
	    $(HANDOFF_CHECK) --handoff $(HANDOFF_FAULTS)/spef --out $(HANDOFF_FAULTS)/spef_check
	$(EXPECT_FAIL) handoff_check "holds library $(DESIGN)_slow, of another corner" $(HANDOFF_FAULTS)/corner.log -- \
	    $(HANDOFF_CHECK) --handoff $(HANDOFF_FAULTS)/corner --out $(HANDOFF_FAULTS)/corner_check
	$(EXPECT_FAIL) handoff_check "slow model is optimistic in setup .* not listed" $(HANDOFF_FAULTS)/derates.log -- \
	    $(HANDOFF_CHECK) --handoff $(HANDOFF_FAULTS)/derates --out $(HANDOFF_FAULTS)/derates_check

# FROZEN START
# The sign-off's frozen check compares the final layout's outline, ports, pins and pin order with the routed block
# of release 1.3. A copy of the final layout with one pin moved by ten tracks must fail it on its pins, and a copy
# whose die is one row taller must fail it on the outline.
FROZEN_FAULT  = build/frozen_fault

.PHONY: frozen-fault

frozen-fault: $(ROUTE_BUILD)/$(FINAL_STAGE).odb $(START_LAYOUT)
	rm -rf $(FROZEN_FAULT) && mkdir -p $(FROZEN_FAULT)
	awk '/^PINS / {pins = 1} pins && !moved && /\+ PLACED \( / {for (i = 1; i < NF; i++) if ($$i == "(") {$$(i + 1) += 4800; break}; \
	    moved = 1; $$0 = "    " $$0} 1' $(ROUTE_BUILD)/$(FINAL_STAGE).def > $(FROZEN_FAULT)/pin.def
	signoff run signoff/$(DESIGN).toml -D layout=$(FROZEN_FAULT)/pin --only frozen -j 2 --out $(FROZEN_FAULT)/pin_signoff \
	    > $(FROZEN_FAULT)/pin.log 2>&1; echo "exit $$?" >> $(FROZEN_FAULT)/pin.log
	cat $(FROZEN_FAULT)/pin.log
	grep -q "^FAIL  frozen" $(FROZEN_FAULT)/pin.log && grep -q "fail pins" $(FROZEN_FAULT)/pin.log \
	    && grep -q "^exit 1$$" $(FROZEN_FAULT)/pin.log && echo "EXPECTED FAIL frozen: pins"
	awk '/^DIEAREA / {$$(NF - 2) += 3780} 1' $(ROUTE_BUILD)/$(FINAL_STAGE).def > $(FROZEN_FAULT)/die.def
	signoff run signoff/$(DESIGN).toml -D layout=$(FROZEN_FAULT)/die --only frozen -j 2 --out $(FROZEN_FAULT)/die_signoff \
	    > $(FROZEN_FAULT)/die.log 2>&1; echo "exit $$?" >> $(FROZEN_FAULT)/die.log
	cat $(FROZEN_FAULT)/die.log
	grep -q "^FAIL  frozen" $(FROZEN_FAULT)/die.log && grep -q "fail outline" $(FROZEN_FAULT)/die.log \
	    && grep -q "^exit 1$$" $(FROZEN_FAULT)/die.log && echo "EXPECTED FAIL frozen: outline"

# KIT'S EXTRA DRC RULES
# The sign-off leaves the kit's extra rules out at this size. This target runs them alone on the block's GDS,
# with the decks' settings of the sign-off configuration's extra variant. They take about an hour.
DRC_EXTRA = build/drc_extra

.PHONY: drc-extra

drc-extra: $(ROUTE_BUILD)/$(DESIGN).gds
	mkdir -p $(dir $(DRC_EXTRA))
	signoff run signoff/$(DESIGN).toml -D decks=extra --only drc -j 2 --out $(DRC_EXTRA) > $(DRC_EXTRA).log 2>&1; \
	    code=$$?; cat $(DRC_EXTRA).log; exit $$code

# RELEASE 1.3 LAYOUT
# The frozen check's start is the routed block of release 1.3, built again from the files of its release commit
# in a folder of its own (flow/route.mk names it). The rebuilt block must be that release's byte for byte: its
# DEF checksum is the one of the release's sign-off run.
START_SUM    = flow/eco/release_1.3.sha256

.PHONY: start-layout start-layout-fault

start-layout: $(START_LAYOUT)

$(START_LAYOUT):
	rm -rf $(START_BUILD) && mkdir -p $(START_BUILD)/source
	git archive $(START_COMMIT) | tar -x -C $(START_BUILD)/source
	$(MAKE) -C $(START_BUILD)/source hold-eco > $(START_BUILD)/build.log 2>&1 || { tail -20 $(START_BUILD)/build.log; exit 1; }
	cd $(dir $(ECO_START)) && sha256sum --check --strict $(abspath $(START_SUM))
	cp $(ECO_START).def $@

# The list of pins that the pin stage places, written from the rebuilt block.
.PHONY: pin-list

pin-list: $(START_LAYOUT)
	python3 flow/scripts/pin_list.py $(START_LAYOUT) $(PIN_LIST)

# A copy of the start with one coordinate changed must fail the checksum.
start-layout-fault: $(START_LAYOUT)
	mkdir -p $(CHECK_BUILD)/faults/start && sed '0,/PLACED ( \([0-9]*\)0 /s//PLACED ( \11 /' $(START_LAYOUT) \
	    > $(CHECK_BUILD)/faults/start/18_hold_eco.def
	! (cd $(CHECK_BUILD)/faults/start && sha256sum --check --strict $(abspath $(START_SUM)))
	@echo "the changed start fails its checksum as expected"

# SIGN-OFF
# The routed block of release 1.3 is built again from its commit for the frozen check, beside the layout of the
# RTL and its synthesis. The project checks run whatever the verdict, and the target fails if either fails.
signoff:
	$(MAKE) clean-flow
	$(MAKE) -j 2 gds synth start-layout
	signoff run signoff/$(DESIGN).toml -j 8; verdict=$$?; $(MAKE) checks && exit $$verdict

# EQUIVALENCE
equiv: $(EQUIV_BUILD)/report.json

# FLOORPLAN AND SCAN TARGETS
CHECK_PLACED ?= $(FLOW_BUILD)/9_1_spare_cells.def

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

# A placed block with one spare register's scan enable on scan_en must fail the scan rules.
check-floorplan-spare-fault: $(CHECK_PLACED:.def=.odb)
	mkdir -p $(FLOW_BUILD)/reports
	python3 tests/cases/untie_spare_scan_enable_def.py $(CHECK_PLACED) $(FLOW_BUILD)/reports/spare_untied.def
	! python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(FLOW_BUILD)/2_floorplan.def \
	    --placed $(FLOW_BUILD)/reports/spare_untied.def > $(FLOW_BUILD)/reports/spare_untied.txt
	grep -q "^FAIL spare registers stay out of the chains with the scan enable tied low (.*, 1 not tied" \
	    $(FLOW_BUILD)/reports/spare_untied.txt
	@echo "the untied spare register fails as expected"

# EARLY SIGN-OFF
early: $(FLOW_BUILD)/reports/placed_summary.rpt
	signoff run signoff/$(DESIGN).toml --early $(FLOW_BUILD)/placed.def

# CONTINUOUS INTEGRATION
CI_BUILD = build/ci

.PHONY: ci ci-function

ci: ci-function ci-place

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_BUILD)/function
	$(MAKE) bridge-double-reset

ci-place: $(FLOW_BUILD)/reports/placed_summary.rpt
	$(MAKE) equiv
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) check-floorplan-spare-fault
	$(MAKE) early

# MUTANT PROOFS
# Sequential equivalence of each surviving mutant against the RTL from a start of zeros, together with the
# visible mutants that the same jobs must find. The bridge jobs take minutes, so CI leaves them out.
.PHONY: mutant-proofs bus-rule-proofs

mutant-proofs:
	python3 tests/formal/mutant_proof.py --timeout 1800 --simulator $(NETLIST_SIM) all

# The bridge's bus rule by ratio, on the RTL and on the mutant that it takes, and its job that must fail, once
# for each vec_clk period against reg_clk at 25 ns, each period in a folder of its own.
BUS_RULE_PERIODS = 8.0 8.5
BUS_RULE_JOBS = bridge_bus_rule_ratio bridge_bus_rule_free_host vec_echo_meta_bus_rule bridge_bus_rule_ratio_unheld

bus-rule-proofs:
	status=0; for period in $(BUS_RULE_PERIODS); do \
	    python3 tests/formal/mutant_proof.py --timeout 1800 --simulator $(NETLIST_SIM) --vec-period $$period \
	        --out build/formal/vec_$$period $(BUS_RULE_JOBS) || status=1; \
	done; exit $$status

# The other jobs that read the register bridge, the sweeps of reset phases among them, once for each vec_clk
# period against reg_clk at 25 ns, each period in the folder of the bus rule jobs. The jobs run one to a process,
# THREADS processes side by side, the long ones first, and each job's log holds its verdict. The target fails
# unless every job at every period gives its expected outcome, and names the jobs whose outcome changes with
# the period.
BRIDGE_PROOF_PERIODS = $(BUS_RULE_PERIODS)
BRIDGE_PROOF_LONG = bridge_bus_rule
BRIDGE_PROOF_JOBS = vec_sync_meta vec_sync_held bridge_bus_rule_unheld reg_view_meta reg_cleared_free reg_cross_echo \
                    reg_cross_echo_ratio vec_sync_held_ratio read_done_state read_done_any bus_done_state \
                    bus_done_answered bus_done_state_free reg_source_flag_ratio reg_cleared_free_ratio \
                    vec_cleared_free_ratio reg_view_meta_ratio vec_echo_meta_ratio \
                    vec_sync_meta_sweep vec_sync_held_sweep reg_cross_echo_sweep reg_source_flag_sweep \
                    reg_cleared_free_sweep vec_cleared_free_sweep reg_view_meta_sweep vec_echo_meta_sweep \
                    reg_sync_meta_sweep reg_sync_meta_one_sweep vec_held_free_sweep \
                    reg_cleared_free_overlap reg_view_meta_overlap vec_cleared_free_overlap vec_echo_meta_overlap \
                    reg_source_flag_overlap request_sync_free_ratio request_sync_high_ratio busy_window_sweep \
                    capture_write_sweep

.PHONY: bridge-proofs

bridge-proofs:
	for period in $(BRIDGE_PROOF_PERIODS); do mkdir -p build/formal/vec_$$period; done
	-( for job in $(BRIDGE_PROOF_LONG); do for period in $(BRIDGE_PROOF_PERIODS); do echo $$period $$job 3000; done; done; \
	   for job in $(BRIDGE_PROOF_JOBS); do for period in $(BRIDGE_PROOF_PERIODS); do echo $$period $$job 1800; done; done ) \
	    | xargs -P $(THREADS) -L 1 sh -c 'python3 tests/formal/mutant_proof.py --timeout $$2 --simulator $(NETLIST_SIM) \
	        --vec-period $$0 --out build/formal/vec_$$0 $$1 > build/formal/vec_$$0/$$1.log 2>&1'
	python3 tests/formal/proof_periods.py $(addprefix --period ,$(BRIDGE_PROOF_PERIODS)) --out build/formal \
	    $(BRIDGE_PROOF_LONG) $(BRIDGE_PROOF_JOBS)

# ONE ACCESS PER REQUEST ACROSS RESETS
# The register bridge alone, with requests held, dropped or raised across close vec_rst_n and reg_rst_n
# pulses, a single vec_rst_n pulse near the rise of reg_ack, either reset or vec_rst_n and then reg_rst_n
# while the host holds reg_req after reg_ack, and a write dropped after a single vec_rst_n pulse before the
# next request. BRIDGE_RTL names another copy of the bridge's sources to run it on. The simulator runs this
# testbench on one thread, so its sweeps are dealt out to THREADS runs side by side. The sweeps run once for
# each vec_clk period of DOUBLE_RESET_PERIODS, with reg_clk at 25 ns, each period in a folder of its own, and
# the check fails unless every period passes.
.PHONY: bridge-double-reset bridge-double-reset-fault

DOUBLE_RESET_BUILD = build/checks/bridge_double_reset
DOUBLE_RESET_PERIODS = 8.0 8.5
BRIDGE_RTL ?= rtl
BRIDGE_SOURCES = fmt_sync.sv fmt_reset_sync.sv fmt_reset_cross.sv fmt_clock_gate.sv fmt_reg_bridge.sv
DOUBLE_RESET_JOBS = $(THREADS)

bridge-double-reset:
	@mkdir -p $(DOUBLE_RESET_BUILD)
	@rm -rf $(DOUBLE_RESET_BUILD)/sim.*.log $(DOUBLE_RESET_BUILD)/vec_*
	@printf '%s\n' tests/formal/cells.sv $(addprefix $(BRIDGE_RTL)/,$(BRIDGE_SOURCES)) \
	    tests/formal/bridge_double_reset_tb.sv > $(DOUBLE_RESET_BUILD)/sources.f
	-for period in $(DOUBLE_RESET_PERIODS); do \
	    mkdir -p $(DOUBLE_RESET_BUILD)/vec_$$period; \
	    for job in $$(seq 0 $$(($(DOUBLE_RESET_JOBS) - 1))); do \
	        THREADS=1 $(NETLIST_SIM) bridge_double_reset_tb $(DOUBLE_RESET_BUILD)/sources.f +job=$$job \
	            +jobs=$(DOUBLE_RESET_JOBS) +vec_period_ns=$$period > $(DOUBLE_RESET_BUILD)/vec_$$period/sim.$$job.log 2>&1 & \
	    done; wait; \
	done
	python3 tests/formal/bridge_double_reset.py $(addprefix --period ,$(DOUBLE_RESET_PERIODS)) \
	    $(foreach period,$(DOUBLE_RESET_PERIODS),$(DOUBLE_RESET_BUILD)/vec_$(period)/sim.*.log)

# The bridge of release 1.4, from its commit, serves a held write a second time after reg_ack, and serves an
# answered request again when vec_rst_n meets it while the host still holds it, at every vec_clk period.
DOUBLE_RESET_FAULT = build/checks/faults/bridge_double_reset
DOUBLE_RESET_REASON = $(foreach period,$(DOUBLE_RESET_PERIODS),vec_clk $(period) ns: a strobe after reg_ack in [0-9]+ of [0-9]+ \
                      held write cases.*a strobe after reg_ack in [0-9]+ of [0-9]+ held after reg_ack cases.*)

bridge-double-reset-fault:
	@mkdir -p $(DOUBLE_RESET_FAULT)/rtl
	for file in $(BRIDGE_SOURCES); do git show 778d0c3:rtl/$$file > $(DOUBLE_RESET_FAULT)/rtl/$$file || exit 1; done
	$(EXPECT_FAIL) bridge-double-reset "$(DOUBLE_RESET_REASON)" $(DOUBLE_RESET_FAULT)/check.log -- \
	    $(MAKE) --no-print-directory bridge-double-reset BRIDGE_RTL=$(DOUBLE_RESET_FAULT)/rtl \
	    DOUBLE_RESET_BUILD=$(DOUBLE_RESET_FAULT)/run

# LOWER BOUND OF THE REG_CLK PERIOD
# The sweeps of bridge-double-reset with reg_clk just above and just below two vec_clk periods, the bound that
# the interface specification gives for telling a held request from a new one, for each grade as
# VEC:ABOVE:BELOW. The host moves its pins 0.2 ns after a reg_clk edge, near the edge, where the bound is
# tightest, and waits for reg_ack twice the cycles that the specification gives at 25 ns. The time from the
# later release to reg_ack is reported but not held to a bound. The target passes when every count is 0 above
# the bound and some request is taken for another below it. It characterises the bridge outside its specified
# periods, so the project checks leave it out.
.PHONY: bridge-reg-bound bridge-reg-bound-fault

REG_BOUND_BUILD  = build/checks/bridge_reg_bound
REG_BOUND_GRADES = 8.0:16.5:15.5 8.5:17.5:16.5
REG_BOUND_DELAY  = 0.2
REG_BOUND_WAIT   = 2

bridge-reg-bound:
	@mkdir -p $(REG_BOUND_BUILD)
	@rm -rf $(REG_BOUND_BUILD)/vec_*
	@printf '%s\n' tests/formal/cells.sv $(addprefix $(BRIDGE_RTL)/,$(BRIDGE_SOURCES)) \
	    tests/formal/bridge_double_reset_tb.sv > $(REG_BOUND_BUILD)/sources.f
	-for grade in $(REG_BOUND_GRADES); do \
	    vec=$${grade%%:*}; \
	    for reg in $$(echo $${grade#*:} | tr : ' '); do \
	        run=$(REG_BOUND_BUILD)/vec_$${vec}_reg_$$reg; mkdir -p $$run; \
	        for job in $$(seq 0 $$(($(DOUBLE_RESET_JOBS) - 1))); do \
	            THREADS=1 $(NETLIST_SIM) bridge_double_reset_tb $(REG_BOUND_BUILD)/sources.f +job=$$job \
	                +jobs=$(DOUBLE_RESET_JOBS) +vec_period_ns=$$vec +reg_period_ns=$$reg \
	                +host_delay_ns=$(REG_BOUND_DELAY) +host_wait=$(REG_BOUND_WAIT) > $$run/sim.$$job.log 2>&1 & \
	        done; wait; \
	    done; \
	done
	python3 tests/formal/bridge_reg_bound.py $(addprefix --grade ,$(REG_BOUND_GRADES)) \
	    --host-delay $(REG_BOUND_DELAY) --host-wait $(REG_BOUND_WAIT) --runs $(REG_BOUND_BUILD)

# A copy of the bridge with one more flop ahead of the synchronizer of request_level strobes a dropped write a
# cycle later and must fail above the bound. One with the flop ahead of the synchronizer of reg_req sees the
# low a cycle later, which holds a dropped write's record for a new request no longer, and must pass below it.
REG_BOUND_FAULT = build/checks/faults/bridge_reg_bound

bridge-reg-bound-fault:
	python3 tests/cases/bridge_sync_depth.py --stage request rtl $(REG_BOUND_FAULT)/request_rtl
	$(EXPECT_FAIL) bridge-reg-bound "vec_clk 8.0 ns, reg_clk 16.5 ns, above the bound of 16 ns: .*a reg_ack with no strobe" \
	    $(REG_BOUND_FAULT)/request.log -- $(MAKE) --no-print-directory bridge-reg-bound \
	    BRIDGE_RTL=$(REG_BOUND_FAULT)/request_rtl REG_BOUND_BUILD=$(REG_BOUND_FAULT)/request
	python3 tests/cases/bridge_sync_depth.py --stage reg-req rtl $(REG_BOUND_FAULT)/reg_req_rtl
	$(EXPECT_FAIL) bridge-reg-bound "reg_clk 15.5 ns, below the bound of 16 ns, takes no request for another" \
	    $(REG_BOUND_FAULT)/reg_req.log -- $(MAKE) --no-print-directory bridge-reg-bound \
	    BRIDGE_RTL=$(REG_BOUND_FAULT)/reg_req_rtl REG_BOUND_BUILD=$(REG_BOUND_FAULT)/reg_req

# PROJECT CHECKS
# Each check ends with PASS or FAIL and its own name. The fault targets run a check on an input broken on
# purpose and pass only when the check fails for that reason.
include tools/checks.mk

CHECK_BUILD   = build/checks
CHECK_NETLIST ?= $(FINAL_NETLIST)
SCAN_RECORD   ?= $(ROUTE_BUILD)/reports/scan_chains.rpt
PLACED_DB     ?= $(FLOW_BUILD)/9_1_spare_cells.odb
CLOCK_DB      ?= $(ROUTE_BUILD)/$(FINAL_STAGE).odb
ROUTED_DB     ?= $(ROUTE_BUILD)/$(FINAL_STAGE).odb
RUN_CHECK     = scripts/run_check.sh
EXPECT_FAIL   = scripts/expect_fail.sh

.PHONY: checks check-faults scan-shift-sim reset-sim clock-tree-report clock-route-check utilization \
        scan-shift-sim-fault scan-bypass-fault reset-sim-fault reset-edge-fault clock-tree-report-fault \
        clock-route-check-fault utilization-fault clock-gate-fault spare-report spare-report-fault spare-list \
        spare-scan-enable-fault

checks: scan-shift-sim reset-sim utilization clock-tree-report clock-route-check spare-report coupling-check em-report \
        bridge-double-reset layout-sum
check-faults: scan-shift-sim-fault scan-bypass-fault reset-sim-fault reset-edge-fault utilization-fault \
              clock-tree-report-fault clock-route-check-fault clock-gate-fault spare-report-fault coupling-check-fault \
              coupling-control-fault em-report-fault spare-scan-enable-fault start-layout-fault bridge-double-reset-fault \
              layout-sum-fault

# RELEASED LAYOUT
# The block built from this commit must be the released one byte for byte. make release-sum writes the checksum
# of the final DEF, and the file is committed from the release's layout run.
RELEASE_SUM = flow/eco/release_2.1.sha256

.PHONY: layout-sum layout-sum-fault release-sum

release-sum: $(ROUTE_BUILD)/$(FINAL_STAGE).def
	cd $(ROUTE_BUILD) && sha256sum $(FINAL_STAGE).def > $(abspath $(RELEASE_SUM))

layout-sum: $(ROUTE_BUILD)/$(FINAL_STAGE).def
	$(RUN_CHECK) layout_sum $(CHECK_BUILD)/layout_sum.log -- scripts/layout_sum.sh $(RELEASE_SUM) $<

# A copy of the block with one coordinate moved by a database unit must fail.
layout-sum-fault: $(ROUTE_BUILD)/$(FINAL_STAGE).def
	mkdir -p $(CHECK_BUILD)/faults/layout
	sed '0,/PLACED ( \([0-9]*\)0 /s//PLACED ( \11 /' $< > $(CHECK_BUILD)/faults/layout/$(FINAL_STAGE).def
	$(EXPECT_FAIL) layout_sum "the built block differs from the released one" $(CHECK_BUILD)/faults/layout/check.log -- \
	    scripts/layout_sum.sh $(RELEASE_SUM) $(CHECK_BUILD)/faults/layout/$(FINAL_STAGE).def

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

spare-scan-enable-fault:
	python3 tests/cases/untie_spare_scan_enable.py $(CHECK_NETLIST) $(CHECK_BUILD)/faults/spare_scan_enable.v
	$(EXPECT_FAIL) scan_shift_sim "spare registers have a scan enable that is not tied low" \
	    $(CHECK_BUILD)/faults/spare_scan_enable.log -- \
	    $(SCAN_SHIFT) --netlist $(CHECK_BUILD)/faults/spare_scan_enable.v --out $(CHECK_BUILD)/faults/spare_scan_enable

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
# The figure is taken on the routed block, every standard cell but the fillers and the SRAMs over the core,
# which is the one utilization figure that the documents quote.
utilization:
	CHECK_DB=$(ROUTED_DB) $(RUN_CHECK) utilization $(CHECK_BUILD)/utilization/check.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/utilization/layout.log scripts/utilization.tcl

utilization-fault:
	CHECK_DB=$(ROUTED_DB) CASE_DB=$(CHECK_BUILD)/faults/unplaced.odb \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/unplace.log tests/cases/unplace_instance.tcl
	CHECK_DB=$(CHECK_BUILD)/faults/unplaced.odb $(EXPECT_FAIL) utilization "not placed" \
	    $(CHECK_BUILD)/faults/unplaced.log -- $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/unplaced_layout.log scripts/utilization.tcl

# SPARE CELLS
# The spares take at most 4% of the standard-cell area, each spare is kept, tied and open, and every register lies
# within the reach of a full group. No change has used a spare of this block yet.
spare-report:
	CHECK_DB=$(ROUTED_DB) SPARE_USED= $(RUN_CHECK) spare_report $(CHECK_BUILD)/spare_report/check.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/spare_report/layout.log scripts/spare_report.tcl

# The list of every spare cell and its place, which the integration notes point to.
spare-list:
	CHECK_DB=$(ROUTED_DB) SPARE_USED= SPARE_LIST=doc/spare_cells.txt $(RUN_CHECK) spare_report $(CHECK_BUILD)/spare_report/list.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/spare_report/list_layout.log scripts/spare_report.tcl

# A copy of the final block without one group of spares must fail the reach.
spare-report-fault:
	CHECK_DB=$(ROUTED_DB) CASE_DB=$(CHECK_BUILD)/faults/no_spare_group.odb \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/remove_spare_group.log tests/cases/remove_spare_group.tcl
	CHECK_DB=$(CHECK_BUILD)/faults/no_spare_group.odb $(EXPECT_FAIL) spare_report "farther than $(SPARE_REACH) um" \
	    $(CHECK_BUILD)/faults/no_spare_group.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/no_spare_group_layout.log scripts/spare_report.tcl

# CLOCK TREE
# Insertion delay and skew hold at the slow corner with the long-life derates, against the limits of the
# neighbors' timing generators. Both clocks are held to the same limits.
TREE_CLOCKS = vec_clk reg_clk

.PHONY: $(TREE_CLOCKS:%=clock-tree-report-%) $(TREE_CLOCKS:%=clock-tree-report-fault-%)

clock-tree-report: $(TREE_CLOCKS:%=clock-tree-report-%)
clock-tree-report-fault: $(TREE_CLOCKS:%=clock-tree-report-fault-%)

$(TREE_CLOCKS:%=clock-tree-report-%): clock-tree-report-%:
	CHECK_DB=$(CLOCK_DB) CHECK_CLOCK=$* MAX_INSERTION=2.7 MAX_SKEW=0.6 \
	    $(RUN_CHECK) clock_tree_report $(CHECK_BUILD)/clock_tree_report/$*.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/clock_tree_report/$*_layout.log scripts/clock_tree_report.tcl

$(TREE_CLOCKS:%=clock-tree-report-fault-%): clock-tree-report-fault-%:
	CHECK_DB=$(CLOCK_DB) CHECK_CLOCK=$* MAX_INSERTION=0.5 MAX_SKEW=0.05 \
	    $(EXPECT_FAIL) clock_tree_report "insertion delay .* exceeds" $(CHECK_BUILD)/faults/tight_$*.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/tight_$*_layout.log scripts/clock_tree_report.tcl
	CHECK_DB=$(PLACED_DB) CHECK_CLOCK=$* MAX_INSERTION=2.7 MAX_SKEW=0.6 \
	    $(EXPECT_FAIL) clock_tree_report "no clock tree was built" $(CHECK_BUILD)/faults/no_tree_$*.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/no_tree_$*_layout.log scripts/clock_tree_report.tcl

# The query for clock gates that drive pins across an SRAM, which the clock tree and sign-off ECO stages
# run, must list a gate copy whose register has been moved to the other side of the replay SRAM.
clock-gate-fault:
	CHECK_DB=$(ROUTED_DB) $(EXPECT_FAIL) clock_gates "drive pins across an SRAM" $(CHECK_BUILD)/faults/gate_across.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/gate_across_layout.log tests/cases/register_across_sram.tcl

# CLOCK ROUTING
PIN_REACH = 5

clock-route-check:
	CHECK_DB=$(ROUTED_DB) PIN_REACH=$(PIN_REACH) $(RUN_CHECK) clock_route_check $(CHECK_BUILD)/clock_route_check/check.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/clock_route_check/layout.log scripts/clock_route_check.tcl

# Besides the two faults on the longest trunk segment, a straight piece joins the two pins of one trunk net that
# lie farthest apart in a row, on Metal2 and on Metal4 at single width. Both its ends lie at pins, as the ends of
# a way into a pin do.
PIN_FAULT_LAYERS = Metal2 Metal4
PIN_FAULT_REASON_Metal2 = off the trunk layers
PIN_FAULT_REASON_Metal4 = at single width

.PHONY: $(PIN_FAULT_LAYERS:%=clock-route-pin-fault-%)

clock-route-check-fault: $(PIN_FAULT_LAYERS:%=clock-route-pin-fault-%)
	python3 tests/cases/clock_trunk_off_rule.py --fault metal3 $(ROUTED_DB:.odb=.def) $(CHECK_BUILD)/faults/trunk_metal3.def
	CHECK_DB=$(CHECK_BUILD)/faults/trunk_metal3.def $(EXPECT_FAIL) clock_route_check "off the trunk layers" \
	    $(CHECK_BUILD)/faults/trunk_metal3.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/trunk_metal3_layout.log scripts/clock_route_check.tcl
	python3 tests/cases/clock_trunk_off_rule.py --fault single-width $(ROUTED_DB:.odb=.def) \
	    $(CHECK_BUILD)/faults/trunk_single.def
	CHECK_DB=$(CHECK_BUILD)/faults/trunk_single.def $(EXPECT_FAIL) clock_route_check "at single width" \
	    $(CHECK_BUILD)/faults/trunk_single.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/trunk_single_layout.log scripts/clock_route_check.tcl

$(PIN_FAULT_LAYERS:%=clock-route-pin-fault-%): clock-route-pin-fault-%:
	CHECK_DB=$(ROUTED_DB) CASE_DB=$(CHECK_BUILD)/faults/trunk_pins_$*.odb CASE_LAYER=$* PIN_REACH=$(PIN_REACH) \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/trunk_pins_$*_case.log tests/cases/clock_trunk_pin_to_pin.tcl
	CHECK_DB=$(CHECK_BUILD)/faults/trunk_pins_$*.odb PIN_REACH=$(PIN_REACH) \
	    $(EXPECT_FAIL) clock_route_check "$(PIN_FAULT_REASON_$*)" $(CHECK_BUILD)/faults/trunk_pins_$*.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/trunk_pins_$*_layout.log scripts/clock_route_check.tcl

# COUPLING ON THE RESET TREES
# The router's estimate of how far switching neighbours could move each net ahead of a set or reset pin, on the
# final layout with its extraction. A flagged net passes only where flow/coupling_listed.txt accepts its figure.
# The fault weakens the driver of the longest unlisted net of the vec_clk reset tree in a copy of the layout.
COUPLING_CHECK = COUPLING_HOOK=$(COUPLING_HOOK) COUPLING_LISTED=flow/coupling_listed.txt \
                 COUPLING_CONTROL=u_vec_reset_sync.u_bypass/X COUPLING_FREE_PORTS="scan_en scan_mode"

.PHONY: coupling-check coupling-check-fault coupling-control-fault

coupling-check:
	CHECK_DB=$(ROUTED_DB) COUPLING_WORK=$(CHECK_BUILD)/coupling_check $(COUPLING_CHECK) \
	    $(RUN_CHECK) coupling_check $(CHECK_BUILD)/coupling_check/check.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/coupling_check/layout.log scripts/coupling_check.tcl

coupling-check-fault:
	CHECK_DB=$(ROUTED_DB) CASE_DB=$(CHECK_BUILD)/faults/weak_reset.odb COUPLING_LISTED=flow/coupling_listed.txt \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/weak_reset_case.log tests/cases/weak_reset_driver.tcl
	ln -sf $(abspath $(ROUTED_DB:.odb=_slow.spef)) $(CHECK_BUILD)/faults/weak_reset_slow.spef
	CHECK_DB=$(CHECK_BUILD)/faults/weak_reset.odb COUPLING_WORK=$(CHECK_BUILD)/faults/weak_reset $(COUPLING_CHECK) \
	    $(EXPECT_FAIL) coupling_check "control_tree_vec_reset_.* is not listed" $(CHECK_BUILD)/faults/weak_reset.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/weak_reset_layout.log scripts/coupling_check.tcl

# A control on a data net, which reaches no set or reset pin, is never flagged and must fail the check.
coupling-control-fault:
	CHECK_DB=$(ROUTED_DB) COUPLING_WORK=$(CHECK_BUILD)/faults/data_control $(COUPLING_CHECK) \
	    COUPLING_CONTROL='u_fill.fill_ready$$_DFF_PN0_/Q' \
	    $(EXPECT_FAIL) coupling_check "the estimate did not flag the control net" $(CHECK_BUILD)/faults/data_control.log -- \
	    $(LAYOUT_CHECK) $(CHECK_BUILD)/faults/data_control_layout.log scripts/coupling_check.tcl

# CURRENT DENSITY
# The grid's currents come from the sign-off's power and static drop checks at the fast corner, where the supply
# and with it every switching current is highest. The tree and signal nets take the same supply with the largest
# wire capacitance of the three corners (slow) and the largest pin capacitance (fast), and each charges at half
# the toggle rate of its driver in the power run. The control trees are taken to switch at least as often as the
# 25 MHz scan shift clock.
EM_BUILD   = build/em
EM_SIGNOFF = build/em_power
EM_FAULTS  = $(CHECK_BUILD)/faults/em
EM_WIRES   = openroad -threads $(THREADS) -no_splash -exit flow/scripts/em_wires.tcl
EM_REPORT  = python3 scripts/em_report.py --record $(EM_SIGNOFF) --spef $(EM_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
             --pin-corner fast_1p32V_m40C --volts 1.32 --control-rate 25e6 --target 0.8 \
             --supply $(EM_BUILD)/supply.txt --wires $(EM_BUILD)/wires.txt --signals $(EM_BUILD)/signals.txt
EM_TREES   = vec_clk|reg_clk|vec_reset|reg_reset|scan_en|scan_mode

.PHONY: em-report em-report-fault

$(EM_SIGNOFF)/report.json: $(ROUTE_BUILD)/$(FINAL_STAGE).odb $(call stamp,signoff/$(DESIGN)_em.toml)
	signoff run signoff/$(DESIGN)_em.toml --only parasitics,power,ir -j $(THREADS) --out $(EM_SIGNOFF) \
	    > $(EM_SIGNOFF).log 2>&1 || { tail -20 $(EM_SIGNOFF).log; exit 1; }

$(EM_BUILD)/wires.txt: $(ROUTE_BUILD)/$(FINAL_STAGE).odb $(call stamp,flow/scripts/em_wires.tcl)
	mkdir -p $(EM_BUILD)
	EM_DEF=$(ROUTE_BUILD)/$(FINAL_STAGE).def EM_LIBS="$(FAST_LIBS)" EM_WIRES=$@ EM_SUPPLY=$(EM_BUILD)/supply.txt \
	    EM_SIGNALS=$(EM_BUILD)/signals.txt EM_CLOCK_ROOTS="vec_clk vec_clk reg_clk reg_clk" \
	    EM_CONTROL_ROOTS="$(CONTROL_ROOTS)" $(EM_WIRES) > $(EM_BUILD)/wires.log 2>&1 || { tail -20 $(EM_BUILD)/wires.log; exit 1; }

em-report: $(EM_SIGNOFF)/report.json $(EM_BUILD)/wires.txt
	$(RUN_CHECK) em_report $(EM_BUILD)/em_report.rpt -- $(EM_REPORT) --lef $(TECH_LEF)

# Each fault breaks one input: Metal1's limit divided by ten, which the grid's rails must then break, Metal3's
# divided by a hundred, which a clock or control tree net must break first, the supply list without the via
# arrays of VSS, which leaves that net's currents unplaced, and the SRAM outputs toggling a thousand times as
# often, which a read data net must break first.
em-report-fault: $(EM_SIGNOFF)/report.json $(EM_BUILD)/wires.txt
	mkdir -p $(EM_FAULTS)
	awk '/^LAYER Metal1 *$$/ {layer = 1} layer && /DCCURRENTDENSITY/ {$$3 = $$3 / 10; layer = 0} 1' $(TECH_LEF) \
	    > $(EM_FAULTS)/metal1_tenth.lef
	$(EXPECT_FAIL) em_report "worst [0-9.]+% on Metal1 at V(DD|SS) " $(EM_FAULTS)/metal1_tenth.log -- \
	    $(EM_REPORT) --lef $(EM_FAULTS)/metal1_tenth.lef
	awk '/^LAYER Metal3 *$$/ {layer = 1} layer && /DCCURRENTDENSITY/ {$$3 = $$3 / 100; layer = 0} 1' $(TECH_LEF) \
	    > $(EM_FAULTS)/metal3_hundredth.lef
	$(EXPECT_FAIL) em_report "worst [0-9.]+% on Metal3 at .* \(($(EM_TREES))\)" $(EM_FAULTS)/metal3_hundredth.log -- \
	    $(EM_REPORT) --lef $(EM_FAULTS)/metal3_hundredth.lef
	grep -v '^SVIA VSS ' $(EM_BUILD)/supply.txt > $(EM_FAULTS)/supply_no_vss_vias.txt
	$(EXPECT_FAIL) em_report "no VSS via between" $(EM_FAULTS)/no_vss_vias.log -- \
	    $(EM_REPORT) --lef $(TECH_LEF) --supply $(EM_FAULTS)/supply_no_vss_vias.txt
	awk '/\.[AB]_DOUT/ {$$3 = "{" substr($$3, 2) * 1000} 1' $(EM_SIGNOFF)/activity/activity.tcl \
	    > $(EM_FAULTS)/sram_thousandfold.tcl
	$(EXPECT_FAIL) em_report "worst [0-9.]+% on [A-Za-z0-9]+ at [^ ]+ \(SRAM read data\)" \
	    $(EM_FAULTS)/sram_thousandfold.log -- \
	    $(EM_REPORT) --lef $(TECH_LEF) --activity $(EM_FAULTS)/sram_thousandfold.tcl

# CONTROL NETS
# The reset, scan enable and scan mode trees of the final block, with the stage that created each of their
# buffers. The stage files run from the synthesis netlist to the final stage's DEF, which must come last.
CONTROL_ROOTS  = vec_reset u_vec_reset_sync.u_bypass/X reg_reset u_reg_bridge.u_reg_side_reset_sync.u_bypass/X \
                 scan_en scan_en scan_mode scan_mode
CONTROL_STAGES = $(NETLIST) $(FLOW_STAGES:%=$(FLOW_BUILD)/%.def) \
                 $(patsubst %,$(ROUTE_BUILD)/%.def,$(filter-out $(FINAL_STAGE),$(ROUTE_STAGES))) $(ROUTE_BUILD)/$(FINAL_STAGE).def
CONTROL_REPORT = $(ROUTE_BUILD)/reports/control_nets
CONTROL_FAULTS = $(CHECK_BUILD)/faults/control_nets
CONTROL_NETS   = $(LAYOUT_CHECK) $(CONTROL_FAULTS)/layout.log flow/scripts/control_nets.tcl

.PHONY: control-net-report control-net-report-fault

control-net-report: $(ROUTE_BUILD)/$(FINAL_STAGE).odb
	CONTROL_DB=$< CONTROL_ROOTS="$(CONTROL_ROOTS)" CONTROL_STAGES="$(CONTROL_STAGES)" \
	    CONTROL_BUFFERS=$(CONTROL_REPORT)_buffers.rpt $(RUN_CHECK) control_nets $(CONTROL_REPORT).rpt -- \
	    $(LAYOUT_CHECK) $(ROUTE_BUILD)/logs/control_nets.log flow/scripts/control_nets.tcl

# Each fault breaks one input: the global placement DEF cut off inside its components, a stage file that
# does not exist, and the reset root given as the synchronizer's data input.
control-net-report-fault: $(ROUTE_BUILD)/$(FINAL_STAGE).odb
	mkdir -p $(CONTROL_FAULTS)
	head -n 5000 $(FLOW_BUILD)/7_global_place.def > $(CONTROL_FAULTS)/7_global_place.def
	CONTROL_DB=$< CONTROL_ROOTS="$(CONTROL_ROOTS)" CONTROL_BUFFERS=$(CONTROL_FAULTS)/buffers.rpt \
	    CONTROL_STAGES="$(subst $(FLOW_BUILD)/7_global_place.def,$(CONTROL_FAULTS)/7_global_place.def,$(CONTROL_STAGES))" \
	    $(EXPECT_FAIL) control_nets "cannot read stage file .*7_global_place.def: cut short" \
	    $(CONTROL_FAULTS)/cut.log -- $(CONTROL_NETS)
	CONTROL_DB=$< CONTROL_ROOTS="$(CONTROL_ROOTS)" CONTROL_BUFFERS=$(CONTROL_FAULTS)/buffers.rpt \
	    CONTROL_STAGES="$(subst 13_global_route.def,13_global_rout.def,$(CONTROL_STAGES))" \
	    $(EXPECT_FAIL) control_nets "cannot read stage file .*13_global_rout.def" \
	    $(CONTROL_FAULTS)/missing.log -- $(CONTROL_NETS)
	CONTROL_DB=$< CONTROL_ROOTS="$(subst u_vec_reset_sync.u_bypass/X,u_vec_reset_sync.u_bypass/A0,$(CONTROL_ROOTS))" \
	    CONTROL_STAGES="$(CONTROL_STAGES)" CONTROL_BUFFERS=$(CONTROL_FAULTS)/buffers.rpt \
	    $(EXPECT_FAIL) control_nets "root u_vec_reset_sync.u_bypass/A0 is not an output pin" \
	    $(CONTROL_FAULTS)/root.log -- $(CONTROL_NETS)

# PATH CLASSES
# The worst setup path of each class of the vector pipeline at slow, stage by stage, with the clock arrival at
# both ends. PATH_STAGE names the database and PATH_PARASITICS how it is timed.
PATH_STAGE       ?= $(ROUTE_BUILD)/12_timing_repair
PATH_PARASITICS  ?= placement

.PHONY: path-classes

path-classes: $(PATH_STAGE).odb
	mkdir -p $(ROUTE_BUILD)/reports
	PATH_DB=$(PATH_STAGE).odb PATH_PARASITICS=$(PATH_PARASITICS) PATH_REPORT=$(ROUTE_BUILD)/reports/path_classes_$(notdir $(PATH_STAGE)).rpt \
	    $(LAYOUT_CHECK) $(ROUTE_BUILD)/logs/path_classes.log flow/scripts/path_classes.tcl
	cat $(ROUTE_BUILD)/reports/path_classes_$(notdir $(PATH_STAGE)).summary
