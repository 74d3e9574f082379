include = "signoff/pec_tile.limits.toml"
design = "designs/pec_tile.json"

# the partitions' views from their own layouts; an early run without them blanks these by -D
[vars]
cluster_lef = "build/pec_cluster/pec_cluster.lef"
cluster_slow = "build/pec_cluster/pec_cluster.lib"
cluster_typical = "build/pec_cluster/pec_cluster_typical.lib"
cluster_fast = "build/pec_cluster/pec_cluster_fast.lib"
router_lef = "build/pec_router/pec_router.lef"
router_slow = "build/pec_router/pec_router.lib"
router_typical = "build/pec_router/pec_router_typical.lib"
router_fast = "build/pec_router/pec_router_fast.lib"

[files]
synth = "build/pec_tile/synth/synth.v"
def = "build/pec_tile/final.def"
gds = "build/pec_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pec_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pec_tile.sdc"]

[[macro]]
name = "pec_cluster"
lef = "$cluster_lef"
gds = "build/pec_cluster/final.gds"
lib = { slow = "$cluster_slow", typical = "$cluster_typical", fast = "$cluster_fast" }

[[macro]]
name = "pec_router"
lef = "$router_lef"
gds = "build/pec_router/final.gds"
lib = { slow = "$router_slow", typical = "$router_typical", fast = "$router_fast" }

[[macro]]
name = "fakeram_256x64"
lib = "build/views/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = "build/views/fakeram7_128x64.lib"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement, while the RTL ties scan_out low"
