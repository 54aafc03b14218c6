# ---------------------------------------------------------------
# rsmp_plane.toml              Plane partition sign-off configuration
# ---------------------------------------------------------------

include = "signoff/rsmp_plane.limits.toml"
design = "designs/rsmp_plane.json"

[files]
synth = "build/rsmp_plane/1_synth.v"
odb = "build/rsmp_plane/6_final.odb"
gds = "build/rsmp_plane/6_final.gds"

# ---------------------------------------------------------------
# Modes and port budgets
# ---------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/rsmp_plane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsmp_plane.shift.sdc"]

# First split of the period with the top: 55% ahead of each input and
# 60% after each output, corrected from the first placed top. The scan
# ports keep the top's 35%.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 55.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after placement"

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------

# The partition is fed where the top's via stacks land on its M6 straps.
# The flow's grid puts M6 straps on a 5.4 um pitch from the core's lower
# edge at y = 1.08 um, VSS centred at y = 3.78 + 5.4k um and VDD at
# y = 6.48 + 5.4k um. The top is assumed to join every fourth strap of
# each net (M8 straps 21.6 um apart), with its via stacks under its M9
# straps, which alternate between VDD and VSS every 20 um. The stacks are
# taken at x = 10 and 50 um for VDD and x = 30 and 70 um for VSS from the
# partition's west edge, as in a copy whose west edge lies 10 um west of
# a VDD strap. Other copies see the same pitch, shifted by their origin.
[power]
workload = "test=workload"
mode = "func"
sources.VDD = [
    ["M6", 10.0, 11.88], ["M6", 50.0, 11.88],
    ["M6", 10.0, 33.48], ["M6", 50.0, 33.48],
    ["M6", 10.0, 55.08], ["M6", 50.0, 55.08],
    ["M6", 10.0, 76.68], ["M6", 50.0, 76.68],
    ["M6", 10.0, 98.28], ["M6", 50.0, 98.28],
]
sources.VSS = [
    ["M6", 30.0, 14.58], ["M6", 70.0, 14.58],
    ["M6", 30.0, 36.18], ["M6", 70.0, 36.18],
    ["M6", 30.0, 57.78], ["M6", 70.0, 57.78],
    ["M6", 30.0, 79.38], ["M6", 70.0, 79.38],
    ["M6", 30.0, 100.98], ["M6", 70.0, 100.98],
]
