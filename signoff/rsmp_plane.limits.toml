# --------------------------------------------------------------
# rsmp_plane.limits.toml        Plane partition sign-off limits
# --------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 44000                        # twice the partition's estimate of 22,000

[limits]
ir_drop_pct = 0.6                    # partition's share of the 2% per rail, from its pins
clock_slew_ps = 45                   # clock transition limit

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5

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
