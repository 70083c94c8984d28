name,figure,value
saker_irc,bench_cycles,58059
saker_irc,bench_cycles_per_tone,2
saker_irc,bench_latency_cycles,400
saker_irc,cell_area_um2,15780.5
saker_irc,core_area_um2,33592.3
saker_irc,die_area_um2,35290.6
saker_irc,excepted_endpoints,904
saker_irc,exceptions,14
saker_irc,hold_slack_ns,0.012053
saker_irc,latency_tones,200
saker_irc,max_delays_ns,22.5224
saker_irc,period_ns,0.889
saker_irc,power_mw,101.654
saker_irc,setup_slack_ns,0.023683
saker_irc,synth_cells,112433
saker_irc,timed_endpoints,52512
saker_irc,wire_length_um,527893
saker_irc_eco,bench_cycles,58059
saker_irc_eco,bench_cycles_per_tone,2
saker_irc_eco,bench_latency_cycles,400
saker_irc_eco,cell_area_um2,15859.6
saker_irc_eco,core_area_um2,33592.3
saker_irc_eco,die_area_um2,35290.6
saker_irc_eco,excepted_endpoints,904
saker_irc_eco,exceptions,14
saker_irc_eco,hold_slack_ns,0.010146
saker_irc_eco,latency_tones,200
saker_irc_eco,max_delays_ns,22.5093
saker_irc_eco,period_ns,0.889
saker_irc_eco,power_mw,101.819
saker_irc_eco,setup_slack_ns,0.023476
saker_irc_eco,synth_cells,112433
saker_irc_eco,timed_endpoints,52512
saker_irc_eco,wire_length_um,536746
