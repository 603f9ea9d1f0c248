include = "signoff/lpm_cluster.limits.toml"
design = "designs/lpm_cluster.json"

[files]
synth = "build/lpm_cluster/synth.v"
def = "build/lpm_cluster/6_final.def"
gds = "build/lpm_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_cluster.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "build/kit/lef/fakeram_256x64.lef"
lib = { typical = "build/kit/lib/fakeram_256x64.lib" }
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
