# irl_edge sign-off

include = ["signoff/irl_edge.limits.toml", "signoff/irl_edge.bumps.toml"]
design = "design.json"
# The constraint audit times every port on its own, 8,421 of them, and ran
# past its 60 minutes on the first routed top
patience = 3

[files]
synth = "build/flow/irl_edge/results/asap7/irl_edge/base/1_2_yosys.v"
odb = "build/flow/irl_edge/results/asap7/irl_edge/base/6_final.odb"
gds = "build/flow/irl_edge/results/asap7/irl_edge/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/irl_edge/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irl_edge/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/irl_edge/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/irl_edge/mbist.sdc"]

# Hardened tile, with one timing view a corner
[[macro]]
name = "irl_tile"
lef = "build/flow/irl_tile/results/asap7/irl_tile/eco/irl_tile.lef"
gds = "build/flow/irl_tile/results/asap7/irl_tile/eco/6_final.gds"
lib = { slow = "build/flow/irl_tile/results/asap7/irl_tile/eco/irl_tile_slow.lib", typical = "build/flow/irl_tile/results/asap7/irl_tile/eco/irl_tile_typ.lib", fast = "build/flow/irl_tile/results/asap7/irl_tile/eco/irl_tile_fast.lib" }

# Retry memories
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["models/fakeregfile_64x64.sv"]

# TAP port budgets: TMS and TDI change on the falling edge of TCK, TDO is sampled on the rising edge
[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tdo"
modes = ["func", "mbist"]
output_ns = [0.0, 10.0]

# Chain ends: nothing samples them outside scan mode
[[timing.port]]
name = "scan_out"
modes = ["func", "mbist"]
output_ns = [0.0, 0.100]

# Test: 30% of the scan period at every data port
[[timing.port]]
name = ["seam_*", "fab_*", "ring_req_*", "ring_rsp_*", "tms", "tdi", "tdo", "scan_in", "scan_out"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched in the layout, after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join the scan chain across clock trees"

# Resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["*u_tile.core_rst_n", "*u_tile.ring_rst_n"]
reason = "each tile takes the raw resets into synchronisers of its own, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "each pin enters its own domain's two-stage reset synchroniser, and ring_rst_n also the ring master's two-stage copy on the core clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "scan mode bypasses the reset synchronisers, so the tester drives the resets directly"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP without TCK; TMS is held high as TRST rises, which keeps every TAP flop in its reset state"

# Ring and core, TAP and core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.cfg_req", "u_ring_master.cfg_seen", "u_ring_master.snap_req", "u_ring_master.snap_seen", "u_row_steer.retire_busy", "u_row_steer.skip_mismatch", "g_link*.u_retry.link_mismatch", "u_tap.bist_select", "u_tap.bist_start", "u_mbist.bist_done", "u_mbist.bist_running"]
reason = "toggles, handshake flags and status levels, each into a two-stage synchroniser of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.cfg_kind", "u_ring_master.cfg_data"]
reason = "the ring master holds a configuration write until the core's acknowledgement, and the core takes it on the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.snap_hold", "u_mbist.bist_fail"]
reason = "the status snapshot and the fail bits are held while the synchronised acknowledgement or done shows them stable, and are taken only then"

[power]
workload = "test=workload"
