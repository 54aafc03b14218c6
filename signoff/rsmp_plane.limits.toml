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

# [power] states no macro_mw: sign-off adds a stated figure to the power
# that the kit's Liberty already gives each memory, so each column bank
# counts at its Liberty power (about 5.8 mW at 1.06 GHz).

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
