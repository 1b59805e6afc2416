run,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
001,d52e9fd,placement,0.595,0.000,-0.643,0.0998,-,1246588,001_first_placement.rst
002,1373cfc,placement,0.502,0.000,-0.645,0.0990,-,1308075,002_compare_depth_64.rst
003,1373cfc,global route,-0.260,-0.390,0.031,697,-,1408407,003_clock_tree_channels.rst
004,d52e9fd,routed with ECO (trial floorplan),0.065,0.000,0.028,0,0,1317976,004_wide_channel_trial.rst
005,1373cfc,routed with ECO,0.076,0.000,0.058,0,0,1411865,005_first_routed_block.rst
006,6536028,placement,0.551,0.000,-0.640,0.0986,-,1306267,006_wide_channels_placement.rst
007,6536028,routed with ECO,0.057,0.000,0.036,22,0,1418651,007_routed_block_gate_copies.rst
008,6536028,sign-off ECO,0.031,0.000,0.019,-,0,1423325,008_signoff_eco.rst
009,6536028,sign-off ECO,0.117,0.000,0.073,-,0,1403147,009_clock_trunk_attempt.rst
101,1373cfc,whole sign-off,0.297,0.000,-0.064,0,0,-,101_first_signoff.rst
102,6536028,whole sign-off,0.203,0.000,-0.064,-,0,1418651,102_second_signoff.rst
103,6536028,whole sign-off (SIGNOFF PASS),0.201,0.000,0.030,-,0,1423325,103_signoff_pass.rst
104,6536028,whole sign-off from a clean checkout (SIGNOFF PASS),0.359,0.000,0.085,-,0,1403147,104_clean_signoff.rst
105,09a56f5,whole sign-off from a clean checkout (record failed; outline grown),0.440,0.000,0.049,-,0,1406630,105_review_fixes_signoff.rst
106,09a56f5,whole sign-off from a clean checkout (SIGNOFF PASS),0.400,0.000,0.067,-,0,1414001,106_frozen_outline_signoff.rst
107,09a56f5,mutants,-,-,-,-,-,-,107_mutant_survivors.rst
108,09a56f5,sign-off ECO and sign-off slack run (layout trials of the closure),0.436,0.000,0.035,-,0,1405224,108_closure_at_the_outline.rst
109,09a56f5,whole sign-off from a clean checkout of release 1.0 (SIGNOFF PASS),0.436,0.000,0.035,-,0,1405224,109_release_signoff.rst
110,09a56f5,hand-off views of release 1.0 and their read-back (pass),0.436,0.000,0.035,-,-,-,110_release_handoff.rst
111,09a56f5,hold ECO on the routed block of release 1.0 (sign-off slack and frozen),0.233,0.000,0.045,-,-,1406558,111_hold_eco.rst
112,09a56f5,control net trees of the final block of the release 1.0 layout (report),-,-,-,-,-,-,112_control_nets.rst
113,09a56f5,whole sign-off from a clean checkout of release 1.1 (SIGNOFF PASS),0.233,0.000,0.045,-,0,1406558,113_release_signoff.rst
114,09a56f5,hand-off views of release 1.1 and their read-back (pass),0.233,0.000,0.045,-,-,-,114_release_handoff.rst
115,09a56f5,kit's extra DRC rules on the GDS of release 1.1 (make drc-extra; pass),-,-,-,-,0,-,115_extra_drc.rst
116,09a56f5,power and buffers of release 1.1 by role and unit (report),-,-,-,-,-,-,116_power_and_buffers.rst
117,09a56f5,layouts of release 1.2 with the power and area measures (sign-off slack and frozen),0.280,0.000,0.044,-,-,1375289,117_power_and_area_layouts.rst
118,09a56f5,whole sign-off from a clean checkout of release 1.2 (SIGNOFF PASS),0.280,0.000,0.044,-,0,1375289,118_release_signoff.rst
119,09a56f5,hand-off views of release 1.2 and their read-back (pass),0.280,0.000,0.044,-,-,-,119_release_handoff.rst
120,09a56f5,kit's extra DRC rules on the GDS of release 1.2 (make drc-extra; pass),-,-,-,-,0,-,120_extra_drc.rst
121,09a56f5,coupling on the reset trees of release 1.2 rebuilt from the control tree stage (hold ECO report; 29 flagged nets to 1),0.190,0.000,0.041,-,0,1375590,121_reset_tree_coupling.rst
122,09a56f5,layouts of release 1.3 with spare cells (placement steps; whole sign-off of the final working build passed),0.219,0.000,0.047,-,0,1396878,122_spare_cell_layouts.rst
123,09a56f5,current density of the grid and the clock and control trees of release 1.3 (make em-report; pass),-,-,-,-,-,-,123_current_density.rst
124,09a56f5,whole sign-off from a clean checkout of the first release candidate of 1.3 (SIGNOFF PASS),0.219,0.000,0.047,-,0,1396878,124_release_candidate_signoff.rst
125,09a56f5,hand-off views of the first release candidate of 1.3 and their read-back (pass),0.219,0.000,0.047,-,-,-,125_release_candidate_handoff.rst
126,09a56f5,whole sign-off from a clean checkout of release 1.3 (SIGNOFF PASS),0.272,0.000,0.044,-,0,1395606,126_release_signoff.rst
127,09a56f5,hand-off views of release 1.3 and their read-back (pass),0.272,0.000,0.044,-,-,-,127_release_handoff.rst
128,83caffe,metal-only FAIL_MASK change on the routed block of release 1.3 in six layouts and a recording sign-off (SIGNOFF PASS),0.247,0.000,0.044,-,0,1395606,128_fail_mask_eco_layouts.rst
129,83caffe,whole sign-off from a clean checkout of release 1.4 (SIGNOFF PASS),0.247,0.000,0.044,-,0,1395606,129_release_signoff.rst
130,83caffe,hand-off views of release 1.4 and their read-back (pass),0.247,0.000,0.044,-,-,-,130_release_handoff.rst
131,83caffe,kit's extra DRC rules on the layout of release 1.4 (pass),-,-,-,-,0,-,131_extra_drc.rst
132,83caffe,mutant check of the testbench of release 1.4 in the sign-off draw and six further draws (three below a bar),-,-,-,-,-,-,132_mutant_draws.rst
133,83caffe,grown testbench of release 1.4.1 on the RTL of release 1.4: bench and coverage pass and seven mutant draws (seeds 3 and 4 at 25 of 30),-,-,-,-,-,-,133_testbench_draws.rst
134,83caffe,mutant proofs of the survivors of seven draws (63 of 63 jobs as expected; bus rule undecided) and the one-access check of the bridge (fails),-,-,-,-,-,-,134_mutant_proofs.rst
135,83caffe,whole sign-off from a clean checkout of release 1.4.1 with the grown testbench (SIGNOFF PASS; DEF equal to run 129),0.247,0.000,0.044,-,0,1395606,135_release_signoff.rst
136,35fff52,checks of the bridge change: review (four findings); bridge check passes in 1981448 cases and fails on release 1.4; bench part; bridge mutant jobs (bus rule proved by ratio); sign-off draw 27 of 30,-,-,-,-,-,-,136_bridge_checks.rst
137,35fff52,metal-only bridge change on the routed block of release 1.4 in three layouts and a recording sign-off (SIGNOFF PASS),0.247,0.000,0.044,-,0,1395606,137_bridge_eco_layouts.rst
138,35fff52,whole sign-off from a clean checkout of release 1.5 (SIGNOFF PASS),0.247,0.000,0.044,-,0,1395606,138_release_signoff.rst
139,35fff52,hand-off views of release 1.5 and their read-back (pass),0.247,0.000,0.044,-,-,-,139_release_handoff.rst
140,35fff52,kit's extra DRC rules on the layout of release 1.5 (pass),-,-,-,-,0,-,140_extra_drc.rst
141,35fff52,clock tree and post-tree repair at 8.0 ns (global-route estimate),-0.044,-,0.023,-,-,1399633,141_gap_at_8ns.rst
142,35fff52,functional sign-off items at vec_clk 8.0 ns with cross_reset at 8.5 ns (5 passed; coverage and mutant draw as release 1.5); bridge check and bus rule by ratio at 8.0 and 8.5 ns (pass),-,-,-,-,-,-,142_function_at_8ns.rst
143,35fff52,routed at 8.0 ns through the hold ECO (flow's extraction),0.205,0.000,0.038,1,0,1402211,143_layouts_at_8ns.rst
144,35fff52,full layouts at 8.0 ns through the whole sign-off and own checks; six tries (the last passes),0.242,0.000,0.045,-,0,654340,144_full_layouts.rst
145,35fff52,whole sign-off of the working build with --record (SIGNOFF PASS) and own checks; 8.5 ns slack run,0.242,0.000,0.045,-,0,654340,145_release_signoff.rst
146,35fff52,hand-off views of release 2.0 and their read-back (pass),0.242,0.000,0.045,-,-,-,146_release_handoff.rst
147,35fff52,kit's extra DRC rules on the layout of release 2.0 (pass),-,-,-,-,0,-,147_extra_drc.rst
148,35fff52,whole sign-off from a clean checkout of release 2.0 (SIGNOFF PASS) and CI,0.242,0.000,0.045,-,0,654340,148_release_signoff.rst
149,35fff52,test=cross_reset at 8.0 ns by moving reg_clk to each phase; function checks at 8.0 ns and the bench at 8.5 ns (pass),-,-,-,-,-,-,149_cross_reset_at_8ns.rst
150,35fff52,bridge at vec_clk 8.0 ns: reg_clk bound of finding F3 met above two vec_clk periods and broken below (exact for a host that moves at the edge); 37 bridge jobs at 8.0 and 8.5 ns (bus rule undecided at both; reg_cleared_free at both; reg_view_meta at 8.5 ns and busy_window_sweep at 8.0 ns miss),-,-,-,-,-,-,150_bridge_at_8ns.rst
151,35fff52,six further mutant draws on the RTL of release 2.0 before and after two new parts of test=reg_reset (seeds 3 and 4 at 25 of 30) with the proofs of their survivors,-,-,-,-,-,-,151_mutant_draws.rst
152,35fff52,current density of the signal nets at the fast corner on the layout of release 2.0 (make em-report; pass),-,-,-,-,-,-,152_signal_current_density.rst
153,35fff52,whole sign-off from a clean checkout of release 2.0.1 (SIGNOFF PASS; DEF byte for byte release 2.0's) and CI,0.242,0.000,0.045,-,0,654340,153_release_signoff.rst
154,35fff52,busy_window_sweep at 8.0 ns: 40 cases placing reg_clk at eight phases put the timing-set strobe in the window of seed 3: 26 (differs in 34 of 70 cases at 8.0 ns and 65 of 70 at 8.5 ns); the twelve bench runs pass,-,-,-,-,-,-,154_busy_window_sweep.rst
155,f2c5150,three sequencer parts of the bench (match_end_stop and match_fill_sweep in test=match_edges; start_flush in test=registers) fail on 35fff52 and pass on the mended sequencer at COMPARE_DEPTH 64 and 32; the twelve bench runs pass (15.0 s),-,-,-,-,-,-,155_sequencer_faults.rst
156,35fff52,clock routing check mended (a piece between two pins far apart is no longer a way into a pin; 0 pieces off the rule on release 2.0.1) and clock tree report on reg_clk too (vec_clk 1.562 to 2.055 ns with 0.494 ns of skew; reg_clk 0.826 to 0.923 ns with 0.097 ns; both pass),-,-,-,-,-,-,156_clock_checks.rst
157,0287ff5,layout of the mended sequencer at 8.0 ns: sign-off timing +0.2105 ns (decision loop +0.2871 ns; +0.7871 ns at 8.5 ns); SIGNOFF PASS on the working build; checks pass after three check and bench fixes,0.211,0.000,0.046,-,0,656107,157_sequencer_layout.rst
158,0287ff5,hand-off views of the mended sequencer's layout read back (within 0.1 ps of the sign-off; models within 4.0 ps optimistic) and the kit's extra DRC rules (0 markers),-,-,-,-,0,-,158_handoff.rst
159,a16c69f,six further mutant draws on the RTL of release 2.1 (28 29 24 25 28 28 of 30; 17 15 19 19 19 16 of 20); two new survivors proved invisible; sequencer and prefetch proof jobs as expected,-,-,-,-,-,-,159_mutant_draws.rst
160,a16c69f,whole sign-off from a clean checkout of release 2.1 (SIGNOFF PASS; DEF byte for byte run 157's); own checks and check-faults pass; CI 321 s; twelve runs at 8.5 ns pass,0.211,0.000,0.046,-,0,656107,160_release_signoff.rst
