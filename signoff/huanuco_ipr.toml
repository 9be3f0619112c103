include = "signoff/huanuco_ipr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/huanuco_ipr.v"
def = "build/final/huanuco_ipr.def"
gds = "build/final/huanuco_ipr.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after the first global placement; functional mode holds scan_en low"

[power]
mode = "func"
workload = "test=workload"
