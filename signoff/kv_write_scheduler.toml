include = "signoff/kv_write_scheduler.limits.toml"
design = "design.json"
# the top holds eight routed slices and about 400,000 instances with fill: every tool gets four times its time-out
patience = 4

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "kv_slice"
lef = "build/kv_slice/kv_slice.lef"
gds = "build/kv_slice/kv_slice.gds"
lib = { slow = "build/kv_slice/kv_slice_slow.lib", typical = "build/kv_slice/kv_slice_typical.lib", fast = "build/kv_slice/kv_slice_fast.lib" }

[files]
synth = "build/kv_write_scheduler/1_synth.v"
odb = "build/kv_write_scheduler/7_final.odb"
gds = "build/kv_write_scheduler/kv_write_scheduler.gds"

# full-load window of the workload run
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
# Feed points under the bump pads, printed by flow/top_power_sources.tcl from the top's grid:
# a 50 um bump grid in a VDD and VSS checkerboard, two columns across the strip, 16 um pads.
sources.VDD = [
  ["M9", 34.330, 35.320], ["M9", 34.330, 41.320], ["M9", 34.330, 47.320],
  ["M9", 84.330, 85.320], ["M9", 84.330, 91.320], ["M9", 84.330, 97.320],
  ["M9", 34.330, 135.320], ["M9", 34.330, 141.320], ["M9", 34.330, 147.320],
  ["M9", 84.330, 185.320], ["M9", 84.330, 191.320], ["M9", 84.330, 197.320],
  ["M9", 34.330, 235.320], ["M9", 34.330, 241.320], ["M9", 34.330, 247.320],
  ["M9", 84.330, 285.320], ["M9", 84.330, 291.320], ["M9", 84.330, 297.320],
  ["M9", 34.330, 335.320], ["M9", 34.330, 341.320], ["M9", 34.330, 347.320],
  ["M9", 84.330, 385.320], ["M9", 84.330, 391.320], ["M9", 84.330, 397.320],
  ["M9", 34.330, 435.320], ["M9", 34.330, 441.320], ["M9", 34.330, 447.320],
  ["M9", 84.330, 485.320], ["M9", 84.330, 491.320], ["M9", 84.330, 497.320],
  ["M9", 34.330, 535.320], ["M9", 34.330, 541.320], ["M9", 34.330, 547.320],
  ["M9", 84.330, 585.320], ["M9", 84.330, 591.320], ["M9", 84.330, 597.320],
  ["M9", 34.330, 635.320], ["M9", 34.330, 641.320], ["M9", 34.330, 647.320],
  ["M9", 84.330, 685.320], ["M9", 84.330, 691.320], ["M9", 84.330, 697.320],
  ["M9", 34.330, 735.320], ["M9", 34.330, 741.320], ["M9", 34.330, 747.320],
  ["M9", 84.330, 785.320], ["M9", 84.330, 791.320], ["M9", 84.330, 797.320],
  ["M9", 34.330, 835.320], ["M9", 34.330, 841.320], ["M9", 34.330, 847.320],
  ["M9", 84.330, 885.320], ["M9", 84.330, 891.320], ["M9", 84.330, 897.320],
  ["M9", 34.330, 935.320], ["M9", 34.330, 941.320], ["M9", 34.330, 947.320],
  ["M9", 84.330, 985.320], ["M9", 84.330, 991.320], ["M9", 84.330, 997.320],
  ["M9", 34.330, 1035.320], ["M9", 34.330, 1041.320], ["M9", 34.330, 1047.320],
  ["M9", 84.330, 1085.320], ["M9", 84.330, 1091.320], ["M9", 84.330, 1097.320],
  ["M9", 34.330, 1135.320], ["M9", 34.330, 1141.320], ["M9", 34.330, 1147.320],
  ["M9", 84.330, 1185.320], ["M9", 84.330, 1191.320], ["M9", 84.330, 1197.320],
  ["M9", 34.330, 1235.320], ["M9", 34.330, 1241.320], ["M9", 34.330, 1247.320],
  ["M9", 84.330, 1285.320], ["M9", 84.330, 1291.320], ["M9", 84.330, 1297.320],
  ["M9", 34.330, 1335.320], ["M9", 34.330, 1341.320], ["M9", 34.330, 1347.320],
  ["M9", 84.330, 1385.320], ["M9", 84.330, 1391.320], ["M9", 84.330, 1397.320],
  ["M9", 34.330, 1435.320], ["M9", 34.330, 1441.320], ["M9", 34.330, 1447.320],
  ["M9", 84.330, 1485.320], ["M9", 84.330, 1491.320], ["M9", 84.330, 1497.320],
  ["M9", 34.330, 1535.320], ["M9", 34.330, 1541.320], ["M9", 34.330, 1547.320],
  ["M9", 84.330, 1585.320], ["M9", 84.330, 1591.320], ["M9", 84.330, 1597.320],
  ["M9", 34.330, 1635.320], ["M9", 34.330, 1641.320], ["M9", 34.330, 1647.320],
]
sources.VSS = [
  ["M9", 78.080, 35.320], ["M9", 78.080, 41.320], ["M9", 78.080, 47.320],
  ["M9", 90.580, 35.320], ["M9", 90.580, 41.320], ["M9", 90.580, 47.320],
  ["M9", 28.080, 85.320], ["M9", 28.080, 91.320], ["M9", 28.080, 97.320],
  ["M9", 40.580, 85.320], ["M9", 40.580, 91.320], ["M9", 40.580, 97.320],
  ["M9", 78.080, 135.320], ["M9", 78.080, 141.320], ["M9", 78.080, 147.320],
  ["M9", 90.580, 135.320], ["M9", 90.580, 141.320], ["M9", 90.580, 147.320],
  ["M9", 28.080, 185.320], ["M9", 28.080, 191.320], ["M9", 28.080, 197.320],
  ["M9", 40.580, 185.320], ["M9", 40.580, 191.320], ["M9", 40.580, 197.320],
  ["M9", 78.080, 235.320], ["M9", 78.080, 241.320], ["M9", 78.080, 247.320],
  ["M9", 90.580, 235.320], ["M9", 90.580, 241.320], ["M9", 90.580, 247.320],
  ["M9", 28.080, 285.320], ["M9", 28.080, 291.320], ["M9", 28.080, 297.320],
  ["M9", 40.580, 285.320], ["M9", 40.580, 291.320], ["M9", 40.580, 297.320],
  ["M9", 78.080, 335.320], ["M9", 78.080, 341.320], ["M9", 78.080, 347.320],
  ["M9", 90.580, 335.320], ["M9", 90.580, 341.320], ["M9", 90.580, 347.320],
  ["M9", 28.080, 385.320], ["M9", 28.080, 391.320], ["M9", 28.080, 397.320],
  ["M9", 40.580, 385.320], ["M9", 40.580, 391.320], ["M9", 40.580, 397.320],
  ["M9", 78.080, 435.320], ["M9", 78.080, 441.320], ["M9", 78.080, 447.320],
  ["M9", 90.580, 435.320], ["M9", 90.580, 441.320], ["M9", 90.580, 447.320],
  ["M9", 28.080, 485.320], ["M9", 28.080, 491.320], ["M9", 28.080, 497.320],
  ["M9", 40.580, 485.320], ["M9", 40.580, 491.320], ["M9", 40.580, 497.320],
  ["M9", 78.080, 535.320], ["M9", 78.080, 541.320], ["M9", 78.080, 547.320],
  ["M9", 90.580, 535.320], ["M9", 90.580, 541.320], ["M9", 90.580, 547.320],
  ["M9", 28.080, 585.320], ["M9", 28.080, 591.320], ["M9", 28.080, 597.320],
  ["M9", 40.580, 585.320], ["M9", 40.580, 591.320], ["M9", 40.580, 597.320],
  ["M9", 78.080, 635.320], ["M9", 78.080, 641.320], ["M9", 78.080, 647.320],
  ["M9", 90.580, 635.320], ["M9", 90.580, 641.320], ["M9", 90.580, 647.320],
  ["M9", 28.080, 685.320], ["M9", 28.080, 691.320], ["M9", 28.080, 697.320],
  ["M9", 40.580, 685.320], ["M9", 40.580, 691.320], ["M9", 40.580, 697.320],
  ["M9", 78.080, 735.320], ["M9", 78.080, 741.320], ["M9", 78.080, 747.320],
  ["M9", 90.580, 735.320], ["M9", 90.580, 741.320], ["M9", 90.580, 747.320],
  ["M9", 28.080, 785.320], ["M9", 28.080, 791.320], ["M9", 28.080, 797.320],
  ["M9", 40.580, 785.320], ["M9", 40.580, 791.320], ["M9", 40.580, 797.320],
  ["M9", 78.080, 835.320], ["M9", 78.080, 841.320], ["M9", 78.080, 847.320],
  ["M9", 90.580, 835.320], ["M9", 90.580, 841.320], ["M9", 90.580, 847.320],
  ["M9", 28.080, 885.320], ["M9", 28.080, 891.320], ["M9", 28.080, 897.320],
  ["M9", 40.580, 885.320], ["M9", 40.580, 891.320], ["M9", 40.580, 897.320],
  ["M9", 78.080, 935.320], ["M9", 78.080, 941.320], ["M9", 78.080, 947.320],
  ["M9", 90.580, 935.320], ["M9", 90.580, 941.320], ["M9", 90.580, 947.320],
  ["M9", 28.080, 985.320], ["M9", 28.080, 991.320], ["M9", 28.080, 997.320],
  ["M9", 40.580, 985.320], ["M9", 40.580, 991.320], ["M9", 40.580, 997.320],
  ["M9", 78.080, 1035.320], ["M9", 78.080, 1041.320], ["M9", 78.080, 1047.320],
  ["M9", 90.580, 1035.320], ["M9", 90.580, 1041.320], ["M9", 90.580, 1047.320],
  ["M9", 28.080, 1085.320], ["M9", 28.080, 1091.320], ["M9", 28.080, 1097.320],
  ["M9", 40.580, 1085.320], ["M9", 40.580, 1091.320], ["M9", 40.580, 1097.320],
  ["M9", 78.080, 1135.320], ["M9", 78.080, 1141.320], ["M9", 78.080, 1147.320],
  ["M9", 90.580, 1135.320], ["M9", 90.580, 1141.320], ["M9", 90.580, 1147.320],
  ["M9", 28.080, 1185.320], ["M9", 28.080, 1191.320], ["M9", 28.080, 1197.320],
  ["M9", 40.580, 1185.320], ["M9", 40.580, 1191.320], ["M9", 40.580, 1197.320],
  ["M9", 78.080, 1235.320], ["M9", 78.080, 1241.320], ["M9", 78.080, 1247.320],
  ["M9", 90.580, 1235.320], ["M9", 90.580, 1241.320], ["M9", 90.580, 1247.320],
  ["M9", 28.080, 1285.320], ["M9", 28.080, 1291.320], ["M9", 28.080, 1297.320],
  ["M9", 40.580, 1285.320], ["M9", 40.580, 1291.320], ["M9", 40.580, 1297.320],
  ["M9", 78.080, 1335.320], ["M9", 78.080, 1341.320], ["M9", 78.080, 1347.320],
  ["M9", 90.580, 1335.320], ["M9", 90.580, 1341.320], ["M9", 90.580, 1347.320],
  ["M9", 28.080, 1385.320], ["M9", 28.080, 1391.320], ["M9", 28.080, 1397.320],
  ["M9", 40.580, 1385.320], ["M9", 40.580, 1391.320], ["M9", 40.580, 1397.320],
  ["M9", 78.080, 1435.320], ["M9", 78.080, 1441.320], ["M9", 78.080, 1447.320],
  ["M9", 90.580, 1435.320], ["M9", 90.580, 1441.320], ["M9", 90.580, 1447.320],
  ["M9", 28.080, 1485.320], ["M9", 28.080, 1491.320], ["M9", 28.080, 1497.320],
  ["M9", 40.580, 1485.320], ["M9", 40.580, 1491.320], ["M9", 40.580, 1497.320],
  ["M9", 78.080, 1535.320], ["M9", 78.080, 1541.320], ["M9", 78.080, 1547.320],
  ["M9", 90.580, 1535.320], ["M9", 90.580, 1541.320], ["M9", 90.580, 1547.320],
  ["M9", 28.080, 1585.320], ["M9", 28.080, 1591.320], ["M9", 28.080, 1597.320],
  ["M9", 40.580, 1585.320], ["M9", 40.580, 1591.320], ["M9", 40.580, 1597.320],
  ["M9", 78.080, 1635.320], ["M9", 78.080, 1641.320], ["M9", 78.080, 1647.320],
  ["M9", 90.580, 1635.320], ["M9", 90.580, 1641.320], ["M9", 90.580, 1647.320],
]

# no APB register has a bit 31 (doc/interface.rst: SCALE_BASE is the widest, [30:0])
[[allow]]
what = "constant_output"
names = ["apb_prdata[31]"]
reason = "no register has a bit 31, so it always reads 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[31]"]
reason = "no register has a bit 31, so a write's bit 31 is dropped"

# The APB side (pclk) and the core (clk) exchange the configuration by a request and acknowledge
# handshake (rtl/kv_apb_regs.sv, rtl/kv_config_core.sv), and the core's status and epoch go to
# pclk through two-flop synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["transfer_request", "transfer_ack", "reload_request", "epoch_gray", "u_apb_regs.g_status_sync[*].u_status_sync.d"]
reason = "the transfer request into clk and its acknowledge and the reload request back into pclk, single bits held until the other side answers; the 2-bit Gray-coded reset epoch; the sticky status flags, each a level that only a clear lowers"

[[crossing]]
scheme = "qualified"
from = ["transfer_period", "transfer_budget", "transfer_scale_base", "transfer_clear", "transfer_reload"]
reason = "the transfer registers are loaded on the pclk side only while no request is open and are held until the acknowledge; the core captures them only when its synchronized copy of transfer_request rises (capture = request_sync and not transfer_ack)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset, asynchronous at the port, reaches the core and per-channel reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "the APB reset, asynchronous at the port, reaches the APB-side and core-side reset synchronizers"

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
