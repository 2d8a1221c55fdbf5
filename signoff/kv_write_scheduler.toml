include = "signoff/kv_write_scheduler.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
