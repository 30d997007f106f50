# Release 1.2: an ECO on release 1.1's routed cluster that mends the register port's handling of an access
# that meets a core reset, and times scan_en in shift mode
include = ["signoff/hisq_cluster.limits.toml", "signoff/hisq_cluster.bumps.toml"]
design = "designs/hisq_cluster_corrections.json"

# Time-outs. The constraint audit of each mode runs in one session at SS, on one thread, and searches
# from every port once before and once after the path exceptions: 2,535 searches, each of which visits
# all 34,650 timed endpoints, about one second apiece. It took 52.6 minutes (func) and 49.7 (shift) in
# the release run of 7282112, against the default time-out of 60 minutes, and a clean rebuild on another
# machine of this kind was stopped at 60 minutes, about three quarters of the way through its searches
# (about 80 minutes in all). Four times every time-out gives the audit 240 minutes: three times the slowest run
# seen, so that it finishes with at least twice its own time in hand. The tile's longest session takes
# 10 minutes, and its configuration keeps the default.
patience = 4

[vars]
tile = "build/tile"
tile_views = "build/tile/views"

# the ECO cluster: release 1.1's routed database with the patches of eco/corrections applied
[files]
synth = "build/eco/corrections/synth/hisq_cluster.v"
def = "build/eco/corrections/final.def"
gds = "build/eco/corrections/hisq_cluster.gds"

# The LIMIT runs (HISQ cluster interface, Iteration limit) as a second bench of the same top: the sign-off
# bench takes at most twelve runs, and the twelve of release 1.0 stay as they are. They count for coverage
# and mutants, but not at a release, so make eco-bench-limit also runs them in the simulator on their own.
[[extra_bench]]
top = "hisq_cluster_tb"
files = ["build/eco/corrections/src/tb/hisq_tb_pkg.sv", "build/eco/corrections/src/tb/hisq_register_host.sv", "build/eco/corrections/src/tb/hisq_link_source.sv", "build/eco/corrections/src/tb/hisq_halo_agent.sv", "build/eco/corrections/src/tb/hisq_reduction_agent.sv", "build/eco/corrections/src/tb/hisq_cluster_tb.sv"]
plusargs = ["+test=limit_lower", "+test=limit_at_done", "+test=limit_raise", "+test=limit_refused", "+test=limit_timing", "+test=limit_twice", "+test=limit_resets", "+test=limit_last_sum"]

# Register accesses that meet a core reset, each of which must take effect once and be acknowledged once
# after the reset (HISQ cluster interface, Register port), as a third bench of the same top
[[extra_bench]]
top = "hisq_cluster_tb"
files = ["build/eco/corrections/src/tb/hisq_tb_pkg.sv", "build/eco/corrections/src/tb/hisq_register_host.sv", "build/eco/corrections/src/tb/hisq_link_source.sv", "build/eco/corrections/src/tb/hisq_halo_agent.sv", "build/eco/corrections/src/tb/hisq_reduction_agent.sv", "build/eco/corrections/src/tb/hisq_cluster_tb.sv"]
plusargs = ["+test=core_reset_access"]

[[mode]]
name = "func"
sdc = ["build/eco/corrections/src/constraints/hisq_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/corrections/src/constraints/hisq_cluster.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the tile as hardened at its own level, with its own sign-off run
[[macro]]
name = "hisq_tile"
lef = "$tile_views/hisq_tile.lef"
gds = "$tile/hisq_tile.gds"
lib = { slow = "$tile_views/hisq_tile_ss.lib", typical = "$tile_views/hisq_tile_tt.lib", fast = "$tile_views/hisq_tile_ff.lib" }
report = "build/signoff/hisq_tile_corrections/report.json"

# resets: each pin enters two-stage synchronizers only, on clk in the top and on cfg_clk in the register port
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, synchronized on clk by u_reset_sync and on cfg_clk by the register port's u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "configuration reset pin, synchronized on cfg_clk by the register port's u_cfg_reset_sync"

# shift mode leaves scan_en free, so the reset pins reach the same synchronizers through the scan flops'
# functional inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "core reset pin in shift mode, through the functional input of the scan flops of u_reset_sync and of the register port's u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["shift"]
reason = "configuration reset pin in shift mode, through the functional input of the scan flops of the register port's u_cfg_reset_sync"

# register port handshake: one level each way through a sync_cell
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_cfg_side.request_level"]
reason = "request level from the cfg side, synchronized on clk by u_register_port.u_core_side.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_core_side.acknowledge_level"]
reason = "acknowledge level from the core, synchronized on cfg_clk by u_register_port.u_cfg_side.u_acknowledge_sync"

# data held stable under the levels above
[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_cfg_side.request_command", "u_register_port.u_cfg_side.request_op",
        "u_register_port.u_cfg_side.request_field", "u_register_port.u_cfg_side.mass",
        "u_register_port.u_cfg_side.dot_point", "u_register_port.u_cfg_side.iterations"]
reason = "held while request_level is high, and no register write is taken then; the core takes them after the synchronized rising level"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_core_side.response_status", "u_register_port.u_core_side.response_refused"]
reason = "held while acknowledge_level is high; the cfg side captures them on the synchronized level"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "addresses are byte addresses of 32-bit registers, whose bits 1 and 0 are ignored (HISQ cluster interface, Register port)"

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped to its scan twin after the floorplan and stitched by location into 16 chains on clk, each ending in a tile chain, and one on cfg_clk; the RTL joins the tiles' chains straight to the ports and ties scan_out[16] low. Each tile's scan inputs then come from the last top flop of its chain, and the tile reads them only while scan_en is high, so in func mode they are held"

# Release 1.1's routed layout is the start: what the ECO keeps of it. The patch adds no register and no
# clock gate, so the clock tree is kept whole.
[frozen]
start = "build/eco/iteration_limit/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the register port's cfg side changes two next-state cones and no clock (HISQ cluster interface, Register port)"

# Bounds on the ECO's change, from the cones of the changed pins (D of the cfg side's state[1] and of
# refused_sticky) in the netlists, as make eco-patch counts them before any layout step. The patched
# netlist's cones hold 39 cells: copied whole, with no net of the start reused, the patch adds 39, and
# the timing repair's buffers must fit in what reuse saves.
[[goal]]
figure = "cells_added"
max = 39

# The start's routed netlist holds 38 cells in the same cones, the most that the patch can leave dead.
[[goal]]
figure = "cells_removed"
max = 38

# Every cell of the start keeps its place: only new cells are legalized, with all others locked.
[[goal]]
figure = "cells_moved"
max = 0

# The cones' nets, each at most once: 61 in the patched netlist (new, or the start's that gain a load)
# and 60 in the start's (that lose one).
[[goal]]
figure = "nets_rerouted"
max = 121
