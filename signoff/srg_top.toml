include = "signoff/srg_top.limits.toml"
design = "designs/srg_top.json"

# the partitions' views: routed (the default) or placed, for the early run in CI
[vars]
views = "build/route"

[files]
synth = "build/flow/srg_top/synth.v"
odb = "build/route/srg_top/final.odb"
def = "build/route/srg_top/final.def"
gds = "build/route/srg_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srg_top.shift.sdc"]

# kit memories inside the partitions
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# hardened partitions
[[macro]]
name = "plane_slice"
lef = "$views/plane_slice/plane_slice.lef"
gds = "$views/plane_slice/final.gds"
lib = { slow = "$views/plane_slice/plane_slice_slow.lib", typical = "$views/plane_slice/plane_slice_typical.lib", fast = "$views/plane_slice/plane_slice_fast.lib" }

[[macro]]
name = "path_unit"
lef = "$views/path_unit/path_unit.lef"
gds = "$views/path_unit/final.gds"
lib = { slow = "$views/path_unit/path_unit_slow.lib", typical = "$views/path_unit/path_unit_typical.lib", fast = "$views/path_unit/path_unit_fast.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["rst_route_n"]
modes = ["func"]
reason = "asynchronous route reset, cleared into u_route_reset_sync, released at a clk_route edge, and into u_route_down_sync, released at a clk_fabric edge"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
modes = ["func"]
reason = "asynchronous fabric reset, cleared into u_fabric_reset_sync, released at a clk_fabric edge, and into u_fabric_down_sync, released at a clk_route edge"

[[crossing]]
scheme = "other"
from = ["rst_route_n", "rst_fabric_n"]
modes = ["shift"]
reason = "test_mode bypasses the four reset synchronisers, so the tester drives the resets at its own clock edges"

# toggles and the state flag
[[crossing]]
scheme = "synchroniser"
from = ["u_transfer.transfer_request$*"]
reason = "transfer request toggle, fabric to route"

[[crossing]]
scheme = "synchroniser"
from = ["u_transfer.transfer_acknowledge$*"]
reason = "transfer acknowledge toggle, route to fabric"

[[crossing]]
scheme = "synchroniser"
from = ["u_transfer.reload_request$*"]
reason = "reload request toggle, route to fabric"

[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot.request_toggle$*"]
reason = "snapshot request toggle, fabric to route"

[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot.acknowledge_toggle$*"]
reason = "snapshot acknowledge toggle, route to fabric"

[[crossing]]
scheme = "synchroniser"
from = ["route_up$*"]
reason = "route-domain state flag, a level that is high in the drain and run states, route to fabric"

# held data
[[crossing]]
scheme = "qualified"
from = ["committed_set*"]
gated_by = ["u_transfer.transfer_request_sync$*"]
reason = "the committed set changes only at a commit, which waits while a transfer is outstanding, and the shadow registers load only when the synchronised request toggle differs from the acknowledge; a route reset clears the route side of the handshake from its assertion, a clk_fabric cycle before a commit written in that reset can change the set"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.number_held*"]
gated_by = ["u_snapshot.request_sync$*"]
reason = "the counter number changes only with a snapshot request, which waits until no snapshot is outstanding and the route domain is up, and the snapshot register loads only when the synchronised request toggle differs from the acknowledge; a reset of either domain clears the route side of the handshake from its assertion"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.snapshot*"]
gated_by = ["u_snapshot.acknowledge_sync$*"]
reason = "the snapshot is held until the next request, and the fabric side captures it only once the synchronised acknowledge toggle matches its request"


# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the top's four chains after placement, and the partitions' chains arrive with their blocks"

# unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "a slave with single-cycle registers takes every burst beat by beat and every protection level, and htrans bit 0 only tells SEQ from NONSEQ"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable field lies above bit 20 (OWN.ROUTER is the highest), and writes to the other bits are ignored"
