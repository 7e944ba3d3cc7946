kind = "block"
kit = "asap7"
cells = 160000                     # ceiling, twice the estimate of 80,000

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "M7"                   # signals on M1 to M7

[power.macro_mw]                   # per active macro; the payload is sixteen fakeram_256x128
fakeram_256x128 = 2.0              # two fakeram_256x64 accesses' worth of bits, an estimate
fakeram7_256x32 = 0.6
fakeregfile_32x46 = 0.3

[timing]
max_delay_ns = 0.89                # longest bound on a crossing or an asynchronous input

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8928                 # 1.12 GHz
uncertainty_ns = [0.008, 0.0268]

[[timing.clock]]
name = ["lnk_clk", "ftx_clk*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "crx_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.300]

# PORTS

[[timing.port]]
name = ["ftx_data*", "ftx_ctl*"]
modes = ["func"]
output_ns = [-0.4, 0.4]            # PHY capture window, 400 ps either side of the forwarded clock's rising edge
against = "pin"

[[timing.port]]
name = ["crx_credit*", "crx_ack"]
modes = ["func"]
input_ns = [0.8, 1.2]              # valid 800 ps either side of the crx_clk rising edge
against = "pin"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.36]             # adjacent neighbor
output_ns = [0.0, 0.40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["ftx_*"]
load_ff = 10                       # PHY receiver

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# GOALS

[[goal]]
figure = "bench_link_beats_pct"    # FIGURE link_beats_pct of the workload run
min = 99.9                         # one beat per link cycle while credits allow

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 62% utilization at 4:1, die 484.272 x 125.280 um
max = 60670
