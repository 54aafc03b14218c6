# ---------------------------------------------------------------
# rsmp_top.toml                Top-level sign-off configuration
# ---------------------------------------------------------------

include = ["signoff/rsmp_top.limits.toml", "signoff/rsmp_top.bumps.toml"]
design = "designs/rsmp_top.json"

[files]
synth = "build/rsmp_top/1_synth.v"
odb = "build/rsmp_top/6_final.odb"
gds = "build/rsmp_top/6_final.gds"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/rsmp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsmp_top.shift.sdc"]

# ---------------------------------------------------------------
# Macros and the hardened partition
# ---------------------------------------------------------------

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "rsmp_plane"
lef = "build/rsmp_plane/views/rsmp_plane.lef"
gds = "build/rsmp_plane/6_final.gds"
lib = { SS = "build/rsmp_plane/views/rsmp_plane_ss.lib", TT = "build/rsmp_plane/views/rsmp_plane_tt.lib", FF = "build/rsmp_plane/views/rsmp_plane_ff.lib" }

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------

# Mode shift only shifts the chains, each on one clock, and sign-off does
# not search it for crossings, so every entry below is for mode func.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets, each brought into clk and ring_clk by its own rsmp_reset_sync"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_ring.commit_req_q*", "u_ring.snapshot_req_q*"]
gated_by = ["setup_rst_n_q*", "u_reset_ring_core.second_stage*"]
reason = "ring_clk request toggles, brought into clk by rsmp_sync, whose clear is the setup unit's copy of the core reset or the synchronized ring reset"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_setup.commit_ack_q*", "u_setup.snapshot_ack_q*"]
gated_by = ["u_reset_ring.second_stage*", "u_reset_core_ring.second_stage*"]
reason = "clk acknowledge toggles, brought into ring_clk by rsmp_sync, whose clear is either synchronized reset"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_ring.staging_x_q*", "u_ring.staging_y_q*"]
reason = "staging copy, loaded into the setup registers only while the synchronized commit request differs from its acknowledge, when the ring side leaves it alone"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_setup.snapshot_clamp_count*", "u_setup.snapshot_band_count*"]
reason = "status snapshot, copied into the ring side's mirror only after the synchronized acknowledge, when the core side leaves it alone"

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

# Flip-chip bumps on M9 at a 40 um pitch for each rail, VDD and VSS
# alternating on a square lattice with 16 um pads. The flow writes the
# feed points, on the M9 straps under each pad, into
# build/rsmp_top/bumps.toml (flow/rsmp_top/power_sources.tcl), kept as
# signoff/rsmp_top.bumps.toml and included above; a hand-written list here
# had VSS points on no VSS strap.
[power]
workload = "test=workload"
mode = "func"
