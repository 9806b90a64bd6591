include = "signoff/balta_frm.limits.toml"
design = "design.json"

# The RTL comparison failed twice on 36 receive registers while the machine
# ran other stages beside it (6,537 s in run full3b_c16) and passed on the
# same database with less beside it (2,147 s), so its tools get three times
# the stock time-outs.
patience = 3

[files]
synth = "build/balta_frm/synth.v"
odb = "build/balta_frm/7_final.odb"
gds = "build/balta_frm/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into 16 chains after placement; the RTL holds scan_out low and leaves scan_in unread"

# CROSSINGS
# Handshake levels, each into a two-flop frm_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_req"]
reason = "update request, a four-phase level that holds until the synchronized answer is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.capture_req"]
reason = "capture request, a four-phase level that holds until the synchronized answer is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.update_ack"]
reason = "update answer, a four-phase level that holds until the synchronized request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.capture_ack"]
reason = "capture answer, a four-phase level that holds until the synchronized request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "core-reset flag into the ring side, which refuses and drops requests while it is high; rst_n is held four ring periods so the ring sees it"

# Data held still by the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_ring.staged_config"]
reason = "the staged chain stops shifting a ring period before the request and stays still through the wait; the copy is enabled from the update request synchronizer u_config.u_update_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config.snapshot"]
reason = "the snapshot has no reset and changes only when the core takes a capture request; the status load is enabled from the capture answer synchronizer u_ring.u_capture_ack_sync"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted and released through frm_reset_sync on both edges"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset, asserted and released through frm_reset_sync on both edges"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["txl0_k[1]", "txl1_k[1]", "txl2_k[1]", "txl3_k[1]", "txl4_k[1]", "txl5_k[1]", "txl6_k[1]", "txl7_k[1]"]
reason = "the transmit framer puts a K character only in character 0 of a beat (the group's marker); the lane port keeps k[1] for its two-character width, and it is always 0"

# POWER
# The workload run loads the chain at 5.3 ns by default to keep the bench
# short; power is taken with the ring clock at its signed-off 20 ns.
[power]
workload = "test=workload +ring_ns=20"

# BENCH FAULTS
# A round-robin fault that keeps every carrier's share of the grants, so
# only the pick-by-pick judge of the arbitration run sees it.
[[fault]]
patch = "tests/cases/arbiter_pick_weight.patch"
fails = "bench:run/test=arbitration"

# An update request that falls one ring edge after it rose, before its answer
# is seen, so that a second request two edges later is taken while the first
# is pending; only the configuration run's requests inside the handshake see it.
[[fault]]
patch = "tests/cases/ring_update_drop_early.patch"
fails = "bench:run/test=configuration"
