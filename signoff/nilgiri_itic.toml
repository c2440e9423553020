include = "signoff/nilgiri_itic.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/nilgiri_itic.v"
odb = "build/final/nilgiri_itic.odb"
gds = "build/final/nilgiri_itic.gds"

[[mode]]
name = "func"
sdc = ["constraints/nilgiri_itic.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nilgiri_itic.shift.sdc"]

# The sample and decision macros use the project's models, which count accesses for the bench's idle check.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/itic_access_pkg.sv", "tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# scan
# The RTL declares the scan ports, ties scan_out low and leaves scan_in unread. The flow swaps the flops for scan
# flops after placement and stitches them into 16 chains, so the functional comparison holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their 16 chains are added after placement"
