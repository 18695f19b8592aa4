# irl_tile sign-off

include = "signoff/irl_tile.limits.toml"
design = "designs/irl_tile.json"

[files]
synth = "build/flow/irl_tile/results/asap7/irl_tile/base/1_2_yosys.v"
odb = "build/flow/irl_tile/results/asap7/irl_tile/eco/6_final.odb"
gds = "build/flow/irl_tile/results/asap7/irl_tile/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/irl_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irl_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/irl_tile/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/irl_tile/mbist.sdc"]

# Partition budgets: the top's share of the core period
[[timing.port]]
name = "frm_tx_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["frm_rx_ready", "frm_rx_run", "frm_rx_restart"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "frm_rx_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.600]

# Ring: half the ring period each way
[[timing.port]]
name = ["ring_in", "ring_out"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Chain ends: nothing samples them outside scan mode
[[timing.port]]
name = "scan_out"
modes = ["func", "mbist"]
output_ns = [0.0, 0.100]

# Test: 30% of the scan period at every data port
[[timing.port]]
name = ["seam_*", "frm_*", "ring_in", "ring_out", "scan_in", "scan_out"]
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
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "each pin enters its own domain's two-stage reset synchroniser, and ring_rst_n also the core control's two-stage copy on the core clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "scan mode bypasses the reset synchronisers, so the tester drives the resets directly"

# Chain ends
[[crossing]]
scheme = "static"
from = ["scan_lockup_*"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "a chain's closing latch changes only while scan_en shifts, and nothing samples scan_out outside scan mode"

# Ring and core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.train", "u_regs.check", "u_regs.u_hold_sync.sync_out", "u_control.acknowledge", "u_control.applying", "u_control.u_check_sync.sync_out", "u_prbs_check.marker_seen", "u_prbs_check.late", "u_prbs_check.hold"]
reason = "levels and handshake flags, each into a two-stage synchroniser of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_apply", "u_regs.command_clear", "u_regs.command_marker", "u_regs.command_trained", "u_regs.override", "u_regs.g_map_word*", "u_regs.g_deskew_word*"]
reason = "the ring node snapshots both maps, the deskew overrides and the override flag at the first ring edge after an APPLY write and makes the spares check on those words; it moves the snapshot into the copy that the core reads only while no apply request is open, sets the command at issue, and changes neither the copy nor the command until the core has acknowledged the request, which the core does only after its last read of them. The core takes them only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_control.apply_count", "u_prbs_check.fault", "u_rx_deskew.setting"]
reason = "the core changes the apply count and the delays in use only during an apply or in the core cycle after applying falls, and the fault bits only while check, hold or an acknowledgement is high or in that cycle; a core reset clears all three as its identity walk ends, not as it asserts. The ring reads each only while the levels that cover it are low (its own request and CHECK, and its two-stage copies of the core's levels), at least a ring period after the last change"

[power]
workload = "test=workload"
