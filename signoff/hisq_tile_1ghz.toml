# hisq_tile at the 1 GHz speed grade (release 2.0), built from RTL in release 1.1's outline
include = "signoff/hisq_tile_1ghz.limits.toml"
design = "designs/hisq_tile_1ghz.json"

# the routed tile after its ECO, fill and stream; the router's database is given as DEF, which OpenROAD reads
[files]
synth = "build/grade_1ghz/tile/synth/hisq_tile.v"
def = "build/grade_1ghz/tile/12_final.def"
gds = "build/grade_1ghz/tile/hisq_tile.gds"

# the SRAMs of the cluster around the tile, for the testbench that runs where the tile stands
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["grade_1ghz/constraints/hisq_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["grade_1ghz/constraints/hisq_tile.sdc"]

# scan ports: 40% of the period each way in every mode, as at the cluster's edge
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Beats come from the cluster's slot registers beside the tile and results go to its registers on the logic
# strip. Of the 1.000 ns period the cluster takes 0.60 ns each way for the channel and its repeaters (0.70 of
# 1.176 ns in release 1.1), which leaves 0.365 ns after uncertainty for the port buffer and wire to the
# tile's edge registers.
[[timing.port]]
name = ["beat_*", "rst", "result_*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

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

# A drop-in for release 1.1: the ports, pin shapes, pin order and outline of release 1.1's routed tile, from
# the extract of its final DEF that grade_1ghz/extract_outline.py wrote (make g1-outline-extract).
[frozen]
start = "grade_1ghz/release_1.1/hisq_tile.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade's tile stands where release 1.1's does, with the same outline and pins"
