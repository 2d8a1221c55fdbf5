include = "signoff/kv_slice.limits.toml"
design = "designs/kv_slice.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
