# Release 1.0's routed tile, judged with the constraints of release 1.2, whose shift mode leaves scan_en free
include = "signoff/hisq_tile.limits.toml"
design = "designs/hisq_tile.json"

# the routed tile after its ECO, fill and stream; the router's database is given as DEF, which OpenROAD reads
[files]
synth = "build/tile/synth/hisq_tile.v"
def = "build/tile/12_final.def"
gds = "build/tile/hisq_tile.gds"

# the SRAMs of the cluster around the tile, for the testbench that runs where the tile stands
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["build/eco/corrections/src/constraints/hisq_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/corrections/src/constraints/hisq_tile.sdc"]

# scan ports: 40% of the period each way in every mode, as at the cluster's edge
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Beats come from the cluster's slot registers beside the tile and results go to its registers on the logic
# strip. Of the 1.176 ns period the cluster takes 0.70 ns each way for the channel and its repeaters, which
# leaves 0.476 ns less uncertainty for the port buffer and wire to the tile's edge registers.
[[timing.port]]
name = ["beat_*", "rst", "result_*"]
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

# every port in scan shift: tester timing at 40% of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of every port, as at the cluster
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# one clock and a registered reset, so no crossing is listed
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped to its scan twin after the floorplan and stitched into two chains after placement; scan_out is tied low in the RTL"
