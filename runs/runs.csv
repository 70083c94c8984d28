run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells
trial_place_1,3_place,-0.326,-14.582,-0.005,0,not routed,16238,127895
trial_place_2,3_place,-0.330,-34.326,-0.002,not run,not routed,14912,113946
trial_place_3,3_place,-0.011,-0.089,-0.003,not run,not routed,14714,110639
trial_place_3,4_cts,-0.080,-0.103,-0.017,not run,not routed,not recorded,not recorded
trial_place_3,5_1_grt,not recorded,not recorded,not recorded,0,not routed,not recorded,not recorded
full_pass_1,3_place,-0.010,-0.070,-0.002,not run,not routed,14717,110661
full_pass_1,4_cts,0.000,0.000,0.020,not run,not routed,not recorded,not recorded
full_pass_1,5_1_grt,0.001,0.000,0.020,0,not routed,16122,124602
full_pass_1,6_final,-0.095,-0.177,0.003,0,0 router; 48 deck markers on 76 of 378 windows,16000,124602
full_pass_1_eco,5_4_eco (unconverged),0.013,0.000,0.003,not reported,575 router; no judged deck marker on 76 of 378 windows,16080,not recorded
full_pass_2,3_place,-0.116,-3.776,0.013,not run,not routed,15033,113027
full_pass_2,4_cts,0.001,0.000,0.020,not run,not routed,not recorded,not recorded
full_pass_2,5_1_grt,0.001,0.000,0.020,0,not routed,not recorded,122944
full_pass_2,6_final,0.017,0.000,0.011,0,0 router; no judged deck marker on 76 of 378 windows,16362,not recorded
full_pass_2_eco,5_4_eco (stopped),0.001,0.000,0.016,not reported,253 router after iteration 0,not recorded,not recorded
hold_study,4_cts,0.000,0.000,0.020,not run,not routed,not recorded,123152
hold_study,5_1_grt,0.000,0.000,0.020,0,not routed,not recorded,123572
closure,3_place,-0.105,-3.288,-0.001,not run,not routed,15065,113552
closure,5_1_grt,0.000,0.000,0.020,0,not routed,not recorded,123830
closure,6_final,0.016,0.000,0.006,0,0 router; every judged deck item passes on signoff's sample,16317,119644
eco_demo,5_4_eco_grt,-0.051,-0.138,0.020,not run,not converged: 164 after two iterations then DRT-1231; stopped,not recorded,not recorded
release,3_place,-0.105,-3.288,-0.001,not run,not routed,15065,113552
release,4_cts,0.005,0.000,0.017,not run,not routed,not recorded,not recorded
release,5_1_grt,0.005,0.000,0.025,0,not routed,not recorded,not recorded
release,6_final,0.023,0.000,0.011,0,0 router; every judged deck item passes on signoff's sample,16631,122713
eco_release,5_4_eco_grt,0.003,0.000,0.019,not run,not converged: 188 then 148 after two iterations; stopped,not recorded,not recorded
eco_r3,5_4_eco_grt,0.003,0.000,0.019,not run,not routed,not recorded,not recorded
eco_r3,6_final,0.023,0.000,0.013,0,0 router after 4 iterations; every judged deck item passes on signoff's sample,16631,122715
repro,6_final,0.023,0.000,0.013,0,0 router; every judged deck item passes on signoff's sample,16631,122715
hold_eco,4_cts,0.005,not recorded,0.008,not run,not routed,not recorded,not recorded
hold_eco,5_1_grt,0.005,not recorded,0.021,0,not routed,not recorded,not recorded
hold_eco,5_2_route,not recorded,not recorded,not recorded,0,0 router after 7 iterations,not recorded,not recorded
hold_eco,5_4_eco_grt,0.023,not recorded,0.013,not run,ECO route crashed (1773081 at 90% of its first iteration),15866 without fill (estimate),118122 without fill
hold_eco_full,5_route,0.022,not recorded,0.004,not run,0 router after 9 iterations (full route of the repaired netlist),15866 without fill (estimate),118122 without fill
r12_eco2,5_4_eco_grt,0.022,not recorded,0.012,not run,ECO route crashed (2588381 after its first iteration; extraction in the ECO session),not recorded,not recorded
r12_single,5_4_eco_grt,0.023,not recorded,0.013,not run,not routed,not recorded,118128
r12_single,6_final,0.023,0.000,0.004,0,0 router after 5 iterations; every judged deck item passes on signoff's sample,15744,118128
r12_clk,5_4_eco_route,not recorded,not recorded,not recorded,not run,ECO route stuck at 701 violations after a DRT-1231 restart (clock nets kept),not recorded,118128
r12_round2b,5_4_eco_grt,0.023,not recorded,0.013,not run,ECO route 0 violations after 4 iterations,not recorded,not recorded
r12_round2b,6_final,0.024,0.000,0.007,0,0 router after 4 iterations; every judged deck item passes on signoff's sample,15758,not recorded
fixprobe,5_4_eco_grt,0.023,not recorded,0.013,not run,not routed (ECO session alone),not recorded,not recorded
release_1_2,5_4_eco_grt,not recorded,not recorded,-0.011,not run,not routed,not recorded,not recorded
release_1_2,5_5_eco_grt,not recorded,not recorded,0.009,not run,ECO route 1: 0 violations after 5 iterations,not recorded,not recorded
release_1_2,6_final,0.024,0.000,0.011,0,0 router after 4 ECO iterations; every judged deck item passes on signoff's sample,15758,114100
rejection_causes,6_final,0.024,0.000,0.010,0,0 router after 4 ECO iterations; every judged deck item passes on signoff's sample,15772,114206
release_1_3,6_final,0.024,0.000,0.010,0,0 router after 4 ECO iterations; every judged deck item passes on signoff's sample,15772,114206
release_1_3_1,6_final,0.024,0.000,0.010,0,0 router after 4 ECO iterations; every judged deck item passes on signoff's sample,15772,114206
rebuild_1_4,6_final,not measured,not measured,not measured,not measured,0 router after 4 ECO iterations as in run release_1_2,not measured,not measured
estimate_entries,5_6_eco_grt,0.024 (flow session),not recorded,0.010 (flow session),not run,not routed (route stopped in its first iteration),not measured,not measured
entries_layout,5_6_eco_route (second attempt),-0.120 (flow session on its extraction),not recorded,0.005 (flow session),not run,0 router after 5 ECO iterations,not measured,not measured
entries_layout,5_6_eco_grt,0.024 (flow session),not recorded,0.010 (flow session),not run,not routed,not measured,not measured
entries_layout,5_6_eco_route,0.024 (flow session on its extraction),not recorded,0.005 (flow session),not run,0 router after 5 ECO iterations,not measured,not measured
entries_layout,6_final,0.022,0.000,0.011,0,0 router after 6 ECO iterations; every judged deck item passes on signoff's sample,15859,114750
enable_spread,5_6_eco_grt,0.024 (flow session),not recorded,0.010 (flow session),not run,not routed,not measured,not measured
enable_spread,5_6_eco_route,0.024 (flow session on its extraction),not recorded,0.004 (flow session),not run,0 router after 5 ECO iterations,not measured,not measured
enable_spread (release 1.2 of run rebuild_1_4),6_final,0.024,0.000,0.011,0,0 router after 4 ECO iterations; every judged deck item passes on signoff's sample,15758,not recorded
