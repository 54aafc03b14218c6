# --------------------------------------------------------------
# rsmp_top.limits.toml          Top-level sign-off limits
# --------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 34000                        # twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 1.4                    # top's share of the 2% per rail, bumps to partition pins
clock_slew_ps = 45                   # clock transition limit

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# [power] states no macro_mw: sign-off adds a stated figure to the power
# that the kit's Liberty already gives each memory, so the memories count
# at their Liberty power (fakeram_256x64 about 3.0 mW, fakeregfile_32x46
# about 5.8 mW at 1.06 GHz) and each partition at its own run's power.

[timing]
max_slew_ns = 0.075                  # data transition limit

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "swath_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "coef_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "half_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_*"                      # 35% of the period, 3.5 ns in mode shift
modes = ["func", "shift"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_gpixel_per_s"        # sustained output rate of one ink, workload run
min = 3.6

[[goal]]
figure = "die_area_um2"              # bounding box of the L outline that 48% partition
max = 76340                          # utilization gives: 266.112 x 286.74 um, with the RTL
                                     # of the port-level mends (commit 1c0e9d2)
