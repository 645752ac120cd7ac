include = "signoff/slb.limits.toml"
design = "design.json"

# the flow's build folder, which make takes as BUILD
[vars]
build = "build/slb"

[files]
synth = "$build/1_synth.v"
odb = "$build/7_final.odb"
gds = "$build/7_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/slb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slb_shift.sdc"]

# register ring crossings, all in slb_ring

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.settings_toggle", "u_ring.sample_request"]
reason = "the settings and snapshot request toggles cross from ring_clk to core_clk through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.sample_done"]
reason = "the snapshot acknowledge toggle crosses from core_clk to ring_clk through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.control", "u_ring.watermark_setting"]
reason = "CONTROL and WATERMARK are held in the ring registers while the core copies load them, on the edge after the synchronized settings toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_drained", "u_ring.snapshot_reinserted", "u_ring.snapshot_passes", "u_ring.snapshot_occupancy", "u_ring.snapshot_status"]
reason = "the ring reads the core snapshot only after the synchronized acknowledge shows that no sample is pending, and the snapshot changes only on a new request"

[[crossing]]
scheme = "reset"
from = ["ring_reset"]
to = ["u_ring.ring_reset_sync.first"]
modes = ["func"]
reason = "ring_reset is synchronized into core_clk, where it returns the core copies of the settings and the snapshot acknowledge to their idle values"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop at the floorplan and stitches the 17 chains after placement, so the RTL has the scan ports and ties scan_out low"

[power]
workload = "test=workload"

[[coverage.exclude]]
module = "slb_ring"
text = ["watermark_core > WATERMARK_MAX"]
reason = "the WATERMARK register stores a write above 1,024 as 1,024 and the core copy loads only from it or from the reset value 4, so the core copy never exceeds 1,024 and this clamp is never taken"

# store-queue fields of the final RTL drop, at full width in the base's ports

[[allow]]
what = "constant_output"
names = ["reinsert_sq_kind", "reinsert_sq_index", "free_sq_credit"]
reason = "the base revision has no store-queue index rewrite, so these outputs are tied to 0, as the interface states; the drop drives them on the same pins"

[[allow]]
what = "unread_input"
names = ["drain_sq_kind", "drain_sq_index", "free_sq_valid", "free_sq_index"]
reason = "the base revision has no store-queue index rewrite, so these inputs are not read, as the interface states; the drop reads them on the same pins"
