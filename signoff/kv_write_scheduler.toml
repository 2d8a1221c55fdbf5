include = "signoff/kv_write_scheduler.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "kv_slice"
lef = "build/kv_slice/kv_slice.lef"
gds = "build/kv_slice/7_final.gds"
lib = { slow = "build/kv_slice/kv_slice_slow.lib", fast = "build/kv_slice/kv_slice_fast.lib" }

[files]
synth = "build/kv_write_scheduler/1_synth.v"
odb = "build/kv_write_scheduler/3_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/kv_write_scheduler.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kv_write_scheduler.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops become scan flops at the floorplan and are stitched after global placement, the slices' chains are joined to their ports there, and the RTL ties scan_out low"
