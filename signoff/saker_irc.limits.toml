# Saker-IRC sign-off limits, from the specification

kind  = "block"
kit   = "asap7"
cells = 112000                       # planned size, corrected at RTL freeze to the synthesized count of the frozen RTL

[limits]
ir_drop_pct = 3.0                    # static drop on each rail

[routing]
top_layer        = "M7"              # signals on M1 to M7
top_supply_layer = "M9"              # supply on M8 and M9 above the signal layers

[power.macro_mw]
fakeram7_256x32   = 2.0              # tone buffer, each of three
fakeregfile_64x64 = 2.0              # channel estimates, each of two
fakeram7_64x256   = 4.0              # weights and gain

# Clocks: the first entry that matches a clock and mode binds

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.889               # 1.125 GHz core clock
uncertainty_ns = [0.008, 0.027]      # hold, setup

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 4.0                 # 250 MHz fabric clock
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# Port budgets: named interfaces first, then the catch-alls

[[timing.port]]
name     = ["tone_*", "chest_*"]
modes    = ["func"]
input_ns = [0.0, 0.356]              # FFT buffer abuts the west edge

[[timing.port]]
name     = ["soft_*"]
modes    = ["func"]
input_ns = [0.0, 0.445]              # remodulator across the die

[[timing.port]]
name      = ["eq_*"]
modes     = ["func"]
output_ns = [0.0, 0.356]             # east edge

[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]               # AHB-Lite on the fabric clock
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]               # scan ports in shift
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.445]             # any other core-clock port
output_ns = [0.0, 0.356]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency, from the testbench's workload run

[[goal]]
figure = "bench_cycles_per_tone"
max    = 3                           # planned 2, accepted up to 3

[[goal]]
figure = "latency_tones"
value  = "bench_latency_cycles / bench_cycles_per_tone"
max    = 250                         # L at most 500 at two cycles a tone, 750 at three

[[goal]]
figure = "bench_cycles"
max    = 112486                      # both carriers' 400 RB-slots within 100 us at 889 ps

# Outline, fixed at RTL freeze: die 263.52 x 133.92 um, twice as wide as tall

[[goal]]
figure = "die_area_um2"
min    = 35290
max    = 35291
