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
# ports keep the top's 35%. A scan input arrives 80 ps after the mean
# clock arrival at the earliest (8.5% of the period in mode func), since
# the top delivers it at least 132 ps after that at FF (run R32).
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_pct = [8.5, 35.0]
output_pct = [0.0, 35.0]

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

# Each bank's clocks are gated by its own enables, so the model never sees
# an edge with an enable low in mode func
[[coverage.exclude]]
module = "fakeregfile_64x64"
text = ["if (ren_in) begin", "if (wen_in) begin"]
reason = "the read and write clocks are gated by ren_in and wen_in, so an edge with either low reaches the model only in mode shift"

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

# The partition is fed where the top's via stacks land on its M6 straps,
# VSS centred at y = 3.78 + 5.4k um and VDD at y = 6.48 + 5.4k um. The
# points below are those of u_plane2, the copy with the fewest stacks, as
# the top's power-sources step lists them in the partition's own
# coordinates (R0): every strap, every 10 um along it.
[power]
workload = "test=workload"
mode = "func"
sources.VDD = [
    ["M6", 4.652, 6.480],
    ["M6", 14.652, 6.480],
    ["M6", 24.652, 6.480],
    ["M6", 34.652, 6.480],
    ["M6", 44.652, 6.480],
    ["M6", 54.652, 6.480],
    ["M6", 64.652, 6.480],
    ["M6", 74.652, 6.480],
    ["M6", 4.652, 11.880],
    ["M6", 14.652, 11.880],
    ["M6", 24.652, 11.880],
    ["M6", 34.652, 11.880],
    ["M6", 44.652, 11.880],
    ["M6", 54.652, 11.880],
    ["M6", 64.652, 11.880],
    ["M6", 74.652, 11.880],
    ["M6", 4.652, 17.280],
    ["M6", 14.652, 17.280],
    ["M6", 24.652, 17.280],
    ["M6", 34.652, 17.280],
    ["M6", 44.652, 17.280],
    ["M6", 54.652, 17.280],
    ["M6", 64.652, 17.280],
    ["M6", 74.652, 17.280],
    ["M6", 4.652, 22.680],
    ["M6", 14.652, 22.680],
    ["M6", 24.652, 22.680],
    ["M6", 34.652, 22.680],
    ["M6", 44.652, 22.680],
    ["M6", 54.652, 22.680],
    ["M6", 64.652, 22.680],
    ["M6", 74.652, 22.680],
    ["M6", 4.652, 28.080],
    ["M6", 14.652, 28.080],
    ["M6", 24.652, 28.080],
    ["M6", 34.652, 28.080],
    ["M6", 44.652, 28.080],
    ["M6", 54.652, 28.080],
    ["M6", 64.652, 28.080],
    ["M6", 74.652, 28.080],
    ["M6", 4.652, 33.480],
    ["M6", 14.652, 33.480],
    ["M6", 24.652, 33.480],
    ["M6", 34.652, 33.480],
    ["M6", 44.652, 33.480],
    ["M6", 54.652, 33.480],
    ["M6", 64.652, 33.480],
    ["M6", 74.652, 33.480],
    ["M6", 4.652, 38.880],
    ["M6", 14.652, 38.880],
    ["M6", 24.652, 38.880],
    ["M6", 34.652, 38.880],
    ["M6", 44.652, 38.880],
    ["M6", 54.652, 38.880],
    ["M6", 64.652, 38.880],
    ["M6", 74.652, 38.880],
    ["M6", 4.652, 44.280],
    ["M6", 14.652, 44.280],
    ["M6", 24.652, 44.280],
    ["M6", 34.652, 44.280],
    ["M6", 44.652, 44.280],
    ["M6", 54.652, 44.280],
    ["M6", 64.652, 44.280],
    ["M6", 74.652, 44.280],
    ["M6", 4.652, 49.680],
    ["M6", 14.652, 49.680],
    ["M6", 24.652, 49.680],
    ["M6", 34.652, 49.680],
    ["M6", 44.652, 49.680],
    ["M6", 54.652, 49.680],
    ["M6", 64.652, 49.680],
    ["M6", 74.652, 49.680],
    ["M6", 4.652, 55.080],
    ["M6", 14.652, 55.080],
    ["M6", 24.652, 55.080],
    ["M6", 34.652, 55.080],
    ["M6", 44.652, 55.080],
    ["M6", 54.652, 55.080],
    ["M6", 64.652, 55.080],
    ["M6", 74.652, 55.080],
    ["M6", 4.652, 60.480],
    ["M6", 14.652, 60.480],
    ["M6", 24.652, 60.480],
    ["M6", 34.652, 60.480],
    ["M6", 44.652, 60.480],
    ["M6", 54.652, 60.480],
    ["M6", 64.652, 60.480],
    ["M6", 74.652, 60.480],
    ["M6", 4.652, 65.880],
    ["M6", 14.652, 65.880],
    ["M6", 24.652, 65.880],
    ["M6", 34.652, 65.880],
    ["M6", 44.652, 65.880],
    ["M6", 54.652, 65.880],
    ["M6", 64.652, 65.880],
    ["M6", 74.652, 65.880],
    ["M6", 4.652, 71.280],
    ["M6", 14.652, 71.280],
    ["M6", 24.652, 71.280],
    ["M6", 34.652, 71.280],
    ["M6", 44.652, 71.280],
    ["M6", 54.652, 71.280],
    ["M6", 64.652, 71.280],
    ["M6", 74.652, 71.280],
    ["M6", 4.652, 76.680],
    ["M6", 14.652, 76.680],
    ["M6", 24.652, 76.680],
    ["M6", 34.652, 76.680],
    ["M6", 44.652, 76.680],
    ["M6", 54.652, 76.680],
    ["M6", 64.652, 76.680],
    ["M6", 74.652, 76.680],
    ["M6", 4.652, 82.080],
    ["M6", 14.652, 82.080],
    ["M6", 24.652, 82.080],
    ["M6", 34.652, 82.080],
    ["M6", 44.652, 82.080],
    ["M6", 54.652, 82.080],
    ["M6", 64.652, 82.080],
    ["M6", 74.652, 82.080],
    ["M6", 4.652, 87.480],
    ["M6", 14.652, 87.480],
    ["M6", 24.652, 87.480],
    ["M6", 34.652, 87.480],
    ["M6", 44.652, 87.480],
    ["M6", 54.652, 87.480],
    ["M6", 64.652, 87.480],
    ["M6", 74.652, 87.480],
    ["M6", 4.652, 92.880],
    ["M6", 14.652, 92.880],
    ["M6", 24.652, 92.880],
    ["M6", 34.652, 92.880],
    ["M6", 44.652, 92.880],
    ["M6", 54.652, 92.880],
    ["M6", 64.652, 92.880],
    ["M6", 74.652, 92.880],
    ["M6", 4.652, 98.280],
    ["M6", 14.652, 98.280],
    ["M6", 24.652, 98.280],
    ["M6", 34.652, 98.280],
    ["M6", 44.652, 98.280],
    ["M6", 54.652, 98.280],
    ["M6", 64.652, 98.280],
    ["M6", 74.652, 98.280],
    ["M6", 4.652, 103.680],
    ["M6", 14.652, 103.680],
    ["M6", 24.652, 103.680],
    ["M6", 34.652, 103.680],
    ["M6", 44.652, 103.680],
    ["M6", 54.652, 103.680],
    ["M6", 64.652, 103.680],
    ["M6", 74.652, 103.680],
    ["M6", 4.652, 109.080],
    ["M6", 14.652, 109.080],
    ["M6", 24.652, 109.080],
    ["M6", 34.652, 109.080],
    ["M6", 44.652, 109.080],
    ["M6", 54.652, 109.080],
    ["M6", 64.652, 109.080],
    ["M6", 74.652, 109.080],
    ["M6", 4.652, 114.480],
    ["M6", 14.652, 114.480],
    ["M6", 24.652, 114.480],
    ["M6", 34.652, 114.480],
    ["M6", 44.652, 114.480],
    ["M6", 54.652, 114.480],
    ["M6", 64.652, 114.480],
    ["M6", 74.652, 114.480],
]
sources.VSS = [
    ["M6", 9.652, 3.780],
    ["M6", 19.652, 3.780],
    ["M6", 29.652, 3.780],
    ["M6", 39.652, 3.780],
    ["M6", 49.652, 3.780],
    ["M6", 59.652, 3.780],
    ["M6", 69.652, 3.780],
    ["M6", 9.652, 9.180],
    ["M6", 19.652, 9.180],
    ["M6", 29.652, 9.180],
    ["M6", 39.652, 9.180],
    ["M6", 49.652, 9.180],
    ["M6", 59.652, 9.180],
    ["M6", 69.652, 9.180],
    ["M6", 9.652, 14.580],
    ["M6", 19.652, 14.580],
    ["M6", 29.652, 14.580],
    ["M6", 39.652, 14.580],
    ["M6", 49.652, 14.580],
    ["M6", 59.652, 14.580],
    ["M6", 69.652, 14.580],
    ["M6", 9.652, 19.980],
    ["M6", 19.652, 19.980],
    ["M6", 29.652, 19.980],
    ["M6", 39.652, 19.980],
    ["M6", 49.652, 19.980],
    ["M6", 59.652, 19.980],
    ["M6", 69.652, 19.980],
    ["M6", 9.652, 25.380],
    ["M6", 19.652, 25.380],
    ["M6", 29.652, 25.380],
    ["M6", 39.652, 25.380],
    ["M6", 49.652, 25.380],
    ["M6", 59.652, 25.380],
    ["M6", 69.652, 25.380],
    ["M6", 9.652, 30.780],
    ["M6", 19.652, 30.780],
    ["M6", 29.652, 30.780],
    ["M6", 39.652, 30.780],
    ["M6", 49.652, 30.780],
    ["M6", 59.652, 30.780],
    ["M6", 69.652, 30.780],
    ["M6", 9.652, 36.180],
    ["M6", 19.652, 36.180],
    ["M6", 29.652, 36.180],
    ["M6", 39.652, 36.180],
    ["M6", 49.652, 36.180],
    ["M6", 59.652, 36.180],
    ["M6", 69.652, 36.180],
    ["M6", 9.652, 41.580],
    ["M6", 19.652, 41.580],
    ["M6", 29.652, 41.580],
    ["M6", 39.652, 41.580],
    ["M6", 49.652, 41.580],
    ["M6", 59.652, 41.580],
    ["M6", 69.652, 41.580],
    ["M6", 9.652, 46.980],
    ["M6", 19.652, 46.980],
    ["M6", 29.652, 46.980],
    ["M6", 39.652, 46.980],
    ["M6", 49.652, 46.980],
    ["M6", 59.652, 46.980],
    ["M6", 69.652, 46.980],
    ["M6", 9.652, 52.380],
    ["M6", 19.652, 52.380],
    ["M6", 29.652, 52.380],
    ["M6", 39.652, 52.380],
    ["M6", 49.652, 52.380],
    ["M6", 59.652, 52.380],
    ["M6", 69.652, 52.380],
    ["M6", 9.652, 57.780],
    ["M6", 19.652, 57.780],
    ["M6", 29.652, 57.780],
    ["M6", 39.652, 57.780],
    ["M6", 49.652, 57.780],
    ["M6", 59.652, 57.780],
    ["M6", 69.652, 57.780],
    ["M6", 9.652, 63.180],
    ["M6", 19.652, 63.180],
    ["M6", 29.652, 63.180],
    ["M6", 39.652, 63.180],
    ["M6", 49.652, 63.180],
    ["M6", 59.652, 63.180],
    ["M6", 69.652, 63.180],
    ["M6", 9.652, 68.580],
    ["M6", 19.652, 68.580],
    ["M6", 29.652, 68.580],
    ["M6", 39.652, 68.580],
    ["M6", 49.652, 68.580],
    ["M6", 59.652, 68.580],
    ["M6", 69.652, 68.580],
    ["M6", 9.652, 73.980],
    ["M6", 19.652, 73.980],
    ["M6", 29.652, 73.980],
    ["M6", 39.652, 73.980],
    ["M6", 49.652, 73.980],
    ["M6", 59.652, 73.980],
    ["M6", 69.652, 73.980],
    ["M6", 9.652, 79.380],
    ["M6", 19.652, 79.380],
    ["M6", 29.652, 79.380],
    ["M6", 39.652, 79.380],
    ["M6", 49.652, 79.380],
    ["M6", 59.652, 79.380],
    ["M6", 69.652, 79.380],
    ["M6", 9.652, 84.780],
    ["M6", 19.652, 84.780],
    ["M6", 29.652, 84.780],
    ["M6", 39.652, 84.780],
    ["M6", 49.652, 84.780],
    ["M6", 59.652, 84.780],
    ["M6", 69.652, 84.780],
    ["M6", 9.652, 90.180],
    ["M6", 19.652, 90.180],
    ["M6", 29.652, 90.180],
    ["M6", 39.652, 90.180],
    ["M6", 49.652, 90.180],
    ["M6", 59.652, 90.180],
    ["M6", 69.652, 90.180],
    ["M6", 9.652, 95.580],
    ["M6", 19.652, 95.580],
    ["M6", 29.652, 95.580],
    ["M6", 39.652, 95.580],
    ["M6", 49.652, 95.580],
    ["M6", 59.652, 95.580],
    ["M6", 69.652, 95.580],
    ["M6", 9.652, 100.980],
    ["M6", 19.652, 100.980],
    ["M6", 29.652, 100.980],
    ["M6", 39.652, 100.980],
    ["M6", 49.652, 100.980],
    ["M6", 59.652, 100.980],
    ["M6", 69.652, 100.980],
    ["M6", 9.652, 106.380],
    ["M6", 19.652, 106.380],
    ["M6", 29.652, 106.380],
    ["M6", 39.652, 106.380],
    ["M6", 49.652, 106.380],
    ["M6", 59.652, 106.380],
    ["M6", 69.652, 106.380],
    ["M6", 9.652, 111.780],
    ["M6", 19.652, 111.780],
    ["M6", 29.652, 111.780],
    ["M6", 39.652, 111.780],
    ["M6", 49.652, 111.780],
    ["M6", 59.652, 111.780],
    ["M6", 69.652, 111.780],
    ["M6", 9.652, 117.180],
    ["M6", 19.652, 117.180],
    ["M6", 29.652, 117.180],
    ["M6", 39.652, 117.180],
    ["M6", 49.652, 117.180],
    ["M6", 59.652, 117.180],
    ["M6", 69.652, 117.180],
]
