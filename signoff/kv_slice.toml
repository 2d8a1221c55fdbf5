include = "signoff/kv_slice.limits.toml"
design = "designs/kv_slice.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[files]
synth = "build/kv_slice/1_synth.v"
odb = "build/kv_slice/7_final.odb"
gds = "build/kv_slice/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kv_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kv_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after global placement, and the RTL ties scan_out low"
