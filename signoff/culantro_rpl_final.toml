include = "signoff/culantro_rpl_final.limits.toml"
design = "eco/final/design.json"

[[mode]]
name = "func"
sdc = ["constraints/culantro_rpl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/culantro_rpl_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[files]
synth = "build/final/synth/culantro_rpl.v"
def = "build/final/layout/final.def"
gds = "build/final/layout/final.gds"

# ring and core clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.limit_toggle", "u_ring_node.snapshot_ack", "u_ring_node.snapshot_request"]
reason = "toggles of the limit transfer and of the counter snapshot handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_timer_limit", "u_ring_node.ring_retrain_limit"]
to = ["u_ring_node.timer_limit", "u_ring_node.retrain_limit"]
reason = "limits held in the ring domain, loaded into the core on the synchronized limit toggle or once after the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_held"]
to = ["u_ring_node.shadow"]
reason = "counter snapshot held in the core domain, loaded into the ring shadow when the synchronized acknowledge meets the request"

# scan chains are stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 40 chains after global placement"

# The final revision is placed and routed again inside the base revision's routed outline and pins
[frozen]
start = "build/layout/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "selective replay is built in the frozen outline, pins and pin order of the base revision; macros and the power grid are compared by make check-frozen, since these kinds do not cover them"
