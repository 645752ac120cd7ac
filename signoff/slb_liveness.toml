include = "signoff/slb.limits.toml"
design = "$build/design.json"

# The revision's build folder is make's LIVE_BUILD, with the patched copy of
# the sources in its src/ and a design file beside it that names them from
# this root. The base's build folder holds the floorplan that is frozen.
[vars]
build = "build/liveness"
base = "build/slb"

[files]
synth = "$build/1_synth.v"
odb = "$build/7_final.odb"
gds = "$build/7_final.gds"

[frozen]
start = "$base/2_floorplan.odb"
keep = ["pins", "outline"]
reason = "outline and pins are frozen at the base's freeze, and the fixed base is rebuilt on the base's floorplan database"

[[macro]]
name = "fakeram_256x64"
model = ["$build/src/model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$build/src/model/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["$build/src/model/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["$build/src/constraints/slb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/src/constraints/slb_shift.sdc"]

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
modes = ["func", "shift"]
reason = "ring_reset is synchronized into core_clk, where it returns the core copies of the settings and the snapshot acknowledge to their idle values"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop at the floorplan and stitches the 17 chains after placement, so the RTL has the scan ports and ties scan_out low"

[power]
workload = "test=workload"
# the base's bump pads on the M9 straps, which the revision keeps with the grid
sources.VDD = [["M9", 13.880, 4.500], ["M9", 13.880, 12.500], ["M9", 13.880, 20.500], ["M9", 5.240, 4.500], ["M9", 5.240, 12.500], ["M9", 5.240, 20.500], ["M9", 65.720, 4.500], ["M9", 65.720, 12.500], ["M9", 65.720, 20.500], ["M9", 57.080, 4.500], ["M9", 57.080, 12.500], ["M9", 57.080, 20.500], ["M9", 117.560, 4.500], ["M9", 117.560, 12.500], ["M9", 117.560, 20.500], ["M9", 108.920, 4.500], ["M9", 108.920, 12.500], ["M9", 108.920, 20.500], ["M9", 169.400, 4.500], ["M9", 169.400, 12.500], ["M9", 169.400, 20.500], ["M9", 160.760, 4.500], ["M9", 160.760, 12.500], ["M9", 160.760, 20.500], ["M9", 212.600, 4.500], ["M9", 212.600, 12.500], ["M9", 212.600, 20.500], ["M9", 13.880, 54.500], ["M9", 13.880, 62.500], ["M9", 13.880, 70.500], ["M9", 5.240, 54.500], ["M9", 5.240, 62.500], ["M9", 5.240, 70.500], ["M9", 65.720, 54.500], ["M9", 65.720, 62.500], ["M9", 65.720, 70.500], ["M9", 57.080, 54.500], ["M9", 57.080, 62.500], ["M9", 57.080, 70.500], ["M9", 117.560, 54.500], ["M9", 117.560, 62.500], ["M9", 117.560, 70.500], ["M9", 108.920, 54.500], ["M9", 108.920, 62.500], ["M9", 108.920, 70.500], ["M9", 169.400, 54.500], ["M9", 169.400, 62.500], ["M9", 169.400, 70.500], ["M9", 160.760, 54.500], ["M9", 160.760, 62.500], ["M9", 160.760, 70.500], ["M9", 212.600, 54.500], ["M9", 212.600, 62.500], ["M9", 212.600, 70.500], ["M9", 13.880, 104.500], ["M9", 13.880, 112.500], ["M9", 13.880, 120.500], ["M9", 5.240, 104.500], ["M9", 5.240, 112.500], ["M9", 5.240, 120.500], ["M9", 65.720, 104.500], ["M9", 65.720, 112.500], ["M9", 65.720, 120.500], ["M9", 57.080, 104.500], ["M9", 57.080, 112.500], ["M9", 57.080, 120.500], ["M9", 117.560, 104.500], ["M9", 117.560, 112.500], ["M9", 117.560, 120.500], ["M9", 108.920, 104.500], ["M9", 108.920, 112.500], ["M9", 108.920, 120.500], ["M9", 169.400, 104.500], ["M9", 169.400, 112.500], ["M9", 169.400, 120.500], ["M9", 160.760, 104.500], ["M9", 160.760, 112.500], ["M9", 160.760, 120.500], ["M9", 212.600, 104.500], ["M9", 212.600, 112.500], ["M9", 212.600, 120.500]]
sources.VSS = [["M9", 37.800, 29.500], ["M9", 37.800, 37.500], ["M9", 37.800, 45.500], ["M9", 89.640, 29.500], ["M9", 89.640, 37.500], ["M9", 89.640, 45.500], ["M9", 81.000, 29.500], ["M9", 81.000, 37.500], ["M9", 81.000, 45.500], ["M9", 141.480, 29.500], ["M9", 141.480, 37.500], ["M9", 141.480, 45.500], ["M9", 132.840, 29.500], ["M9", 132.840, 37.500], ["M9", 132.840, 45.500], ["M9", 193.320, 29.500], ["M9", 193.320, 37.500], ["M9", 193.320, 45.500], ["M9", 184.680, 29.500], ["M9", 184.680, 37.500], ["M9", 184.680, 45.500], ["M9", 236.520, 29.500], ["M9", 236.520, 37.500], ["M9", 236.520, 45.500], ["M9", 37.800, 79.500], ["M9", 37.800, 87.500], ["M9", 37.800, 95.500], ["M9", 89.640, 79.500], ["M9", 89.640, 87.500], ["M9", 89.640, 95.500], ["M9", 81.000, 79.500], ["M9", 81.000, 87.500], ["M9", 81.000, 95.500], ["M9", 141.480, 79.500], ["M9", 141.480, 87.500], ["M9", 141.480, 95.500], ["M9", 132.840, 79.500], ["M9", 132.840, 87.500], ["M9", 132.840, 95.500], ["M9", 193.320, 79.500], ["M9", 193.320, 87.500], ["M9", 193.320, 95.500], ["M9", 184.680, 79.500], ["M9", 184.680, 87.500], ["M9", 184.680, 95.500], ["M9", 236.520, 79.500], ["M9", 236.520, 87.500], ["M9", 236.520, 95.500], ["M9", 37.800, 129.500], ["M9", 37.800, 137.500], ["M9", 37.800, 145.500], ["M9", 89.640, 129.500], ["M9", 89.640, 137.500], ["M9", 89.640, 145.500], ["M9", 81.000, 129.500], ["M9", 81.000, 137.500], ["M9", 81.000, 145.500], ["M9", 141.480, 129.500], ["M9", 141.480, 137.500], ["M9", 141.480, 145.500], ["M9", 132.840, 129.500], ["M9", 132.840, 137.500], ["M9", 132.840, 145.500], ["M9", 193.320, 129.500], ["M9", 193.320, 137.500], ["M9", 193.320, 145.500], ["M9", 184.680, 129.500], ["M9", 184.680, 137.500], ["M9", 184.680, 145.500], ["M9", 236.520, 129.500], ["M9", 236.520, 137.500], ["M9", 236.520, 145.500]]

# the block's share of the 3% drop; the chip level keeps the rest for bumps and package
[[goal]]
figure = "ir_drop_pct"
max = 2.5

# The synthesized cells are recorded against the base's 51,505.
[[goal]]
figure = "synth_cells_over_base"
value = "synth_cells / 51505"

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
