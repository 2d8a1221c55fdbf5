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

# port budgets derived from the top in doc/constraints.rst
[[timing.port]]
name = ["chunk_*", "append_*", "scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.750]

[[timing.port]]
name = ["chunk_ready", "append_ready", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.840]

[[timing.port]]
name = ["rst_n", "credit", "ack_valid*", "ack_entry*", "gather_query_*", "step_*", "scale_base*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["egress_*", "gather_hit", "idle", "ack_dropped", "token_dropped"]
modes = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
