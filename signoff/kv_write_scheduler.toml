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
  ["M9", 27.280, 30.190], ["M9", 27.280, 36.190], ["M9", 27.280, 42.190],
  ["M9", 32.880, 30.190], ["M9", 32.880, 36.190], ["M9", 32.880, 42.190],
  ["M9", 38.480, 30.190], ["M9", 38.480, 36.190], ["M9", 38.480, 42.190],
  ["M9", 77.680, 80.190], ["M9", 77.680, 86.190], ["M9", 77.680, 92.190],
  ["M9", 83.280, 80.190], ["M9", 83.280, 86.190], ["M9", 83.280, 92.190],
  ["M9", 88.880, 80.190], ["M9", 88.880, 86.190], ["M9", 88.880, 92.190],
  ["M9", 27.280, 130.190], ["M9", 27.280, 136.190], ["M9", 27.280, 142.190],
  ["M9", 32.880, 130.190], ["M9", 32.880, 136.190], ["M9", 32.880, 142.190],
  ["M9", 38.480, 130.190], ["M9", 38.480, 136.190], ["M9", 38.480, 142.190],
  ["M9", 77.680, 180.190], ["M9", 77.680, 186.190], ["M9", 77.680, 192.190],
  ["M9", 83.280, 180.190], ["M9", 83.280, 186.190], ["M9", 83.280, 192.190],
  ["M9", 88.880, 180.190], ["M9", 88.880, 186.190], ["M9", 88.880, 192.190],
  ["M9", 27.280, 230.190], ["M9", 27.280, 236.190], ["M9", 27.280, 242.190],
  ["M9", 32.880, 230.190], ["M9", 32.880, 236.190], ["M9", 32.880, 242.190],
  ["M9", 38.480, 230.190], ["M9", 38.480, 236.190], ["M9", 38.480, 242.190],
  ["M9", 77.680, 280.190], ["M9", 77.680, 286.190], ["M9", 77.680, 292.190],
  ["M9", 83.280, 280.190], ["M9", 83.280, 286.190], ["M9", 83.280, 292.190],
  ["M9", 88.880, 280.190], ["M9", 88.880, 286.190], ["M9", 88.880, 292.190],
  ["M9", 27.280, 330.190], ["M9", 27.280, 336.190], ["M9", 27.280, 342.190],
  ["M9", 32.880, 330.190], ["M9", 32.880, 336.190], ["M9", 32.880, 342.190],
  ["M9", 38.480, 330.190], ["M9", 38.480, 336.190], ["M9", 38.480, 342.190],
  ["M9", 77.680, 380.190], ["M9", 77.680, 386.190], ["M9", 77.680, 392.190],
  ["M9", 83.280, 380.190], ["M9", 83.280, 386.190], ["M9", 83.280, 392.190],
  ["M9", 88.880, 380.190], ["M9", 88.880, 386.190], ["M9", 88.880, 392.190],
  ["M9", 27.280, 430.190], ["M9", 27.280, 436.190], ["M9", 27.280, 442.190],
  ["M9", 32.880, 430.190], ["M9", 32.880, 436.190], ["M9", 32.880, 442.190],
  ["M9", 38.480, 430.190], ["M9", 38.480, 436.190], ["M9", 38.480, 442.190],
  ["M9", 77.680, 480.190], ["M9", 77.680, 486.190], ["M9", 77.680, 492.190],
  ["M9", 83.280, 480.190], ["M9", 83.280, 486.190], ["M9", 83.280, 492.190],
  ["M9", 88.880, 480.190], ["M9", 88.880, 486.190], ["M9", 88.880, 492.190],
  ["M9", 27.280, 530.190], ["M9", 27.280, 536.190], ["M9", 27.280, 542.190],
  ["M9", 32.880, 530.190], ["M9", 32.880, 536.190], ["M9", 32.880, 542.190],
  ["M9", 38.480, 530.190], ["M9", 38.480, 536.190], ["M9", 38.480, 542.190],
  ["M9", 77.680, 580.190], ["M9", 77.680, 586.190], ["M9", 77.680, 592.190],
  ["M9", 83.280, 580.190], ["M9", 83.280, 586.190], ["M9", 83.280, 592.190],
  ["M9", 88.880, 580.190], ["M9", 88.880, 586.190], ["M9", 88.880, 592.190],
  ["M9", 27.280, 630.190], ["M9", 27.280, 636.190], ["M9", 27.280, 642.190],
  ["M9", 32.880, 630.190], ["M9", 32.880, 636.190], ["M9", 32.880, 642.190],
  ["M9", 38.480, 630.190], ["M9", 38.480, 636.190], ["M9", 38.480, 642.190],
  ["M9", 77.680, 680.190], ["M9", 77.680, 686.190], ["M9", 77.680, 692.190],
  ["M9", 83.280, 680.190], ["M9", 83.280, 686.190], ["M9", 83.280, 692.190],
  ["M9", 88.880, 680.190], ["M9", 88.880, 686.190], ["M9", 88.880, 692.190],
  ["M9", 27.280, 730.190], ["M9", 27.280, 736.190], ["M9", 27.280, 742.190],
  ["M9", 32.880, 730.190], ["M9", 32.880, 736.190], ["M9", 32.880, 742.190],
  ["M9", 38.480, 730.190], ["M9", 38.480, 736.190], ["M9", 38.480, 742.190],
  ["M9", 77.680, 780.190], ["M9", 77.680, 786.190], ["M9", 77.680, 792.190],
  ["M9", 83.280, 780.190], ["M9", 83.280, 786.190], ["M9", 83.280, 792.190],
  ["M9", 88.880, 780.190], ["M9", 88.880, 786.190], ["M9", 88.880, 792.190],
  ["M9", 27.280, 830.190], ["M9", 27.280, 836.190], ["M9", 27.280, 842.190],
  ["M9", 32.880, 830.190], ["M9", 32.880, 836.190], ["M9", 32.880, 842.190],
  ["M9", 38.480, 830.190], ["M9", 38.480, 836.190], ["M9", 38.480, 842.190],
  ["M9", 77.680, 880.190], ["M9", 77.680, 886.190], ["M9", 77.680, 892.190],
  ["M9", 83.280, 880.190], ["M9", 83.280, 886.190], ["M9", 83.280, 892.190],
  ["M9", 88.880, 880.190], ["M9", 88.880, 886.190], ["M9", 88.880, 892.190],
  ["M9", 27.280, 930.190], ["M9", 27.280, 936.190], ["M9", 27.280, 942.190],
  ["M9", 32.880, 930.190], ["M9", 32.880, 936.190], ["M9", 32.880, 942.190],
  ["M9", 38.480, 930.190], ["M9", 38.480, 936.190], ["M9", 38.480, 942.190],
  ["M9", 77.680, 980.190], ["M9", 77.680, 986.190], ["M9", 77.680, 992.190],
  ["M9", 83.280, 980.190], ["M9", 83.280, 986.190], ["M9", 83.280, 992.190],
  ["M9", 88.880, 980.190], ["M9", 88.880, 986.190], ["M9", 88.880, 992.190],
  ["M9", 27.280, 1030.190], ["M9", 27.280, 1036.190], ["M9", 27.280, 1042.190],
  ["M9", 32.880, 1030.190], ["M9", 32.880, 1036.190], ["M9", 32.880, 1042.190],
  ["M9", 38.480, 1030.190], ["M9", 38.480, 1036.190], ["M9", 38.480, 1042.190],
  ["M9", 77.680, 1080.190], ["M9", 77.680, 1086.190], ["M9", 77.680, 1092.190],
  ["M9", 83.280, 1080.190], ["M9", 83.280, 1086.190], ["M9", 83.280, 1092.190],
  ["M9", 88.880, 1080.190], ["M9", 88.880, 1086.190], ["M9", 88.880, 1092.190],
  ["M9", 27.280, 1130.190], ["M9", 27.280, 1136.190], ["M9", 27.280, 1142.190],
  ["M9", 32.880, 1130.190], ["M9", 32.880, 1136.190], ["M9", 32.880, 1142.190],
  ["M9", 38.480, 1130.190], ["M9", 38.480, 1136.190], ["M9", 38.480, 1142.190],
  ["M9", 77.680, 1180.190], ["M9", 77.680, 1186.190], ["M9", 77.680, 1192.190],
  ["M9", 83.280, 1180.190], ["M9", 83.280, 1186.190], ["M9", 83.280, 1192.190],
  ["M9", 88.880, 1180.190], ["M9", 88.880, 1186.190], ["M9", 88.880, 1192.190],
  ["M9", 27.280, 1230.190], ["M9", 27.280, 1236.190], ["M9", 27.280, 1242.190],
  ["M9", 32.880, 1230.190], ["M9", 32.880, 1236.190], ["M9", 32.880, 1242.190],
  ["M9", 38.480, 1230.190], ["M9", 38.480, 1236.190], ["M9", 38.480, 1242.190],
  ["M9", 77.680, 1280.190], ["M9", 77.680, 1286.190], ["M9", 77.680, 1292.190],
  ["M9", 83.280, 1280.190], ["M9", 83.280, 1286.190], ["M9", 83.280, 1292.190],
  ["M9", 88.880, 1280.190], ["M9", 88.880, 1286.190], ["M9", 88.880, 1292.190],
  ["M9", 27.280, 1330.190], ["M9", 27.280, 1336.190], ["M9", 27.280, 1342.190],
  ["M9", 32.880, 1330.190], ["M9", 32.880, 1336.190], ["M9", 32.880, 1342.190],
  ["M9", 38.480, 1330.190], ["M9", 38.480, 1336.190], ["M9", 38.480, 1342.190],
  ["M9", 77.680, 1380.190], ["M9", 77.680, 1386.190], ["M9", 77.680, 1392.190],
  ["M9", 83.280, 1380.190], ["M9", 83.280, 1386.190], ["M9", 83.280, 1392.190],
  ["M9", 88.880, 1380.190], ["M9", 88.880, 1386.190], ["M9", 88.880, 1392.190],
  ["M9", 27.280, 1430.190], ["M9", 27.280, 1436.190], ["M9", 27.280, 1442.190],
  ["M9", 32.880, 1430.190], ["M9", 32.880, 1436.190], ["M9", 32.880, 1442.190],
  ["M9", 38.480, 1430.190], ["M9", 38.480, 1436.190], ["M9", 38.480, 1442.190],
  ["M9", 77.680, 1480.190], ["M9", 77.680, 1486.190], ["M9", 77.680, 1492.190],
  ["M9", 83.280, 1480.190], ["M9", 83.280, 1486.190], ["M9", 83.280, 1492.190],
  ["M9", 88.880, 1480.190], ["M9", 88.880, 1486.190], ["M9", 88.880, 1492.190],
  ["M9", 27.280, 1530.190], ["M9", 27.280, 1536.190], ["M9", 27.280, 1542.190],
  ["M9", 32.880, 1530.190], ["M9", 32.880, 1536.190], ["M9", 32.880, 1542.190],
  ["M9", 38.480, 1530.190], ["M9", 38.480, 1536.190], ["M9", 38.480, 1542.190],
  ["M9", 77.680, 1580.190], ["M9", 77.680, 1586.190], ["M9", 77.680, 1592.190],
  ["M9", 83.280, 1580.190], ["M9", 83.280, 1586.190], ["M9", 83.280, 1592.190],
  ["M9", 88.880, 1580.190], ["M9", 88.880, 1586.190], ["M9", 88.880, 1592.190],
  ["M9", 27.280, 1630.190], ["M9", 27.280, 1636.190], ["M9", 27.280, 1642.190],
  ["M9", 32.880, 1630.190], ["M9", 32.880, 1636.190], ["M9", 32.880, 1642.190],
  ["M9", 38.480, 1630.190], ["M9", 38.480, 1636.190], ["M9", 38.480, 1642.190],
]
sources.VSS = [
  ["M9", 80.480, 30.190], ["M9", 80.480, 36.190], ["M9", 80.480, 42.190],
  ["M9", 86.080, 30.190], ["M9", 86.080, 36.190], ["M9", 86.080, 42.190],
  ["M9", 91.680, 30.190], ["M9", 91.680, 36.190], ["M9", 91.680, 42.190],
  ["M9", 30.080, 80.190], ["M9", 30.080, 86.190], ["M9", 30.080, 92.190],
  ["M9", 35.680, 80.190], ["M9", 35.680, 86.190], ["M9", 35.680, 92.190],
  ["M9", 41.280, 80.190], ["M9", 41.280, 86.190], ["M9", 41.280, 92.190],
  ["M9", 80.480, 130.190], ["M9", 80.480, 136.190], ["M9", 80.480, 142.190],
  ["M9", 86.080, 130.190], ["M9", 86.080, 136.190], ["M9", 86.080, 142.190],
  ["M9", 91.680, 130.190], ["M9", 91.680, 136.190], ["M9", 91.680, 142.190],
  ["M9", 30.080, 180.190], ["M9", 30.080, 186.190], ["M9", 30.080, 192.190],
  ["M9", 35.680, 180.190], ["M9", 35.680, 186.190], ["M9", 35.680, 192.190],
  ["M9", 41.280, 180.190], ["M9", 41.280, 186.190], ["M9", 41.280, 192.190],
  ["M9", 80.480, 230.190], ["M9", 80.480, 236.190], ["M9", 80.480, 242.190],
  ["M9", 86.080, 230.190], ["M9", 86.080, 236.190], ["M9", 86.080, 242.190],
  ["M9", 91.680, 230.190], ["M9", 91.680, 236.190], ["M9", 91.680, 242.190],
  ["M9", 30.080, 280.190], ["M9", 30.080, 286.190], ["M9", 30.080, 292.190],
  ["M9", 35.680, 280.190], ["M9", 35.680, 286.190], ["M9", 35.680, 292.190],
  ["M9", 41.280, 280.190], ["M9", 41.280, 286.190], ["M9", 41.280, 292.190],
  ["M9", 80.480, 330.190], ["M9", 80.480, 336.190], ["M9", 80.480, 342.190],
  ["M9", 86.080, 330.190], ["M9", 86.080, 336.190], ["M9", 86.080, 342.190],
  ["M9", 91.680, 330.190], ["M9", 91.680, 336.190], ["M9", 91.680, 342.190],
  ["M9", 30.080, 380.190], ["M9", 30.080, 386.190], ["M9", 30.080, 392.190],
  ["M9", 35.680, 380.190], ["M9", 35.680, 386.190], ["M9", 35.680, 392.190],
  ["M9", 41.280, 380.190], ["M9", 41.280, 386.190], ["M9", 41.280, 392.190],
  ["M9", 80.480, 430.190], ["M9", 80.480, 436.190], ["M9", 80.480, 442.190],
  ["M9", 86.080, 430.190], ["M9", 86.080, 436.190], ["M9", 86.080, 442.190],
  ["M9", 91.680, 430.190], ["M9", 91.680, 436.190], ["M9", 91.680, 442.190],
  ["M9", 30.080, 480.190], ["M9", 30.080, 486.190], ["M9", 30.080, 492.190],
  ["M9", 35.680, 480.190], ["M9", 35.680, 486.190], ["M9", 35.680, 492.190],
  ["M9", 41.280, 480.190], ["M9", 41.280, 486.190], ["M9", 41.280, 492.190],
  ["M9", 80.480, 530.190], ["M9", 80.480, 536.190], ["M9", 80.480, 542.190],
  ["M9", 86.080, 530.190], ["M9", 86.080, 536.190], ["M9", 86.080, 542.190],
  ["M9", 91.680, 530.190], ["M9", 91.680, 536.190], ["M9", 91.680, 542.190],
  ["M9", 30.080, 580.190], ["M9", 30.080, 586.190], ["M9", 30.080, 592.190],
  ["M9", 35.680, 580.190], ["M9", 35.680, 586.190], ["M9", 35.680, 592.190],
  ["M9", 41.280, 580.190], ["M9", 41.280, 586.190], ["M9", 41.280, 592.190],
  ["M9", 80.480, 630.190], ["M9", 80.480, 636.190], ["M9", 80.480, 642.190],
  ["M9", 86.080, 630.190], ["M9", 86.080, 636.190], ["M9", 86.080, 642.190],
  ["M9", 91.680, 630.190], ["M9", 91.680, 636.190], ["M9", 91.680, 642.190],
  ["M9", 30.080, 680.190], ["M9", 30.080, 686.190], ["M9", 30.080, 692.190],
  ["M9", 35.680, 680.190], ["M9", 35.680, 686.190], ["M9", 35.680, 692.190],
  ["M9", 41.280, 680.190], ["M9", 41.280, 686.190], ["M9", 41.280, 692.190],
  ["M9", 80.480, 730.190], ["M9", 80.480, 736.190], ["M9", 80.480, 742.190],
  ["M9", 86.080, 730.190], ["M9", 86.080, 736.190], ["M9", 86.080, 742.190],
  ["M9", 91.680, 730.190], ["M9", 91.680, 736.190], ["M9", 91.680, 742.190],
  ["M9", 30.080, 780.190], ["M9", 30.080, 786.190], ["M9", 30.080, 792.190],
  ["M9", 35.680, 780.190], ["M9", 35.680, 786.190], ["M9", 35.680, 792.190],
  ["M9", 41.280, 780.190], ["M9", 41.280, 786.190], ["M9", 41.280, 792.190],
  ["M9", 80.480, 830.190], ["M9", 80.480, 836.190], ["M9", 80.480, 842.190],
  ["M9", 86.080, 830.190], ["M9", 86.080, 836.190], ["M9", 86.080, 842.190],
  ["M9", 91.680, 830.190], ["M9", 91.680, 836.190], ["M9", 91.680, 842.190],
  ["M9", 30.080, 880.190], ["M9", 30.080, 886.190], ["M9", 30.080, 892.190],
  ["M9", 35.680, 880.190], ["M9", 35.680, 886.190], ["M9", 35.680, 892.190],
  ["M9", 41.280, 880.190], ["M9", 41.280, 886.190], ["M9", 41.280, 892.190],
  ["M9", 80.480, 930.190], ["M9", 80.480, 936.190], ["M9", 80.480, 942.190],
  ["M9", 86.080, 930.190], ["M9", 86.080, 936.190], ["M9", 86.080, 942.190],
  ["M9", 91.680, 930.190], ["M9", 91.680, 936.190], ["M9", 91.680, 942.190],
  ["M9", 30.080, 980.190], ["M9", 30.080, 986.190], ["M9", 30.080, 992.190],
  ["M9", 35.680, 980.190], ["M9", 35.680, 986.190], ["M9", 35.680, 992.190],
  ["M9", 41.280, 980.190], ["M9", 41.280, 986.190], ["M9", 41.280, 992.190],
  ["M9", 80.480, 1030.190], ["M9", 80.480, 1036.190], ["M9", 80.480, 1042.190],
  ["M9", 86.080, 1030.190], ["M9", 86.080, 1036.190], ["M9", 86.080, 1042.190],
  ["M9", 91.680, 1030.190], ["M9", 91.680, 1036.190], ["M9", 91.680, 1042.190],
  ["M9", 30.080, 1080.190], ["M9", 30.080, 1086.190], ["M9", 30.080, 1092.190],
  ["M9", 35.680, 1080.190], ["M9", 35.680, 1086.190], ["M9", 35.680, 1092.190],
  ["M9", 41.280, 1080.190], ["M9", 41.280, 1086.190], ["M9", 41.280, 1092.190],
  ["M9", 80.480, 1130.190], ["M9", 80.480, 1136.190], ["M9", 80.480, 1142.190],
  ["M9", 86.080, 1130.190], ["M9", 86.080, 1136.190], ["M9", 86.080, 1142.190],
  ["M9", 91.680, 1130.190], ["M9", 91.680, 1136.190], ["M9", 91.680, 1142.190],
  ["M9", 30.080, 1180.190], ["M9", 30.080, 1186.190], ["M9", 30.080, 1192.190],
  ["M9", 35.680, 1180.190], ["M9", 35.680, 1186.190], ["M9", 35.680, 1192.190],
  ["M9", 41.280, 1180.190], ["M9", 41.280, 1186.190], ["M9", 41.280, 1192.190],
  ["M9", 80.480, 1230.190], ["M9", 80.480, 1236.190], ["M9", 80.480, 1242.190],
  ["M9", 86.080, 1230.190], ["M9", 86.080, 1236.190], ["M9", 86.080, 1242.190],
  ["M9", 91.680, 1230.190], ["M9", 91.680, 1236.190], ["M9", 91.680, 1242.190],
  ["M9", 30.080, 1280.190], ["M9", 30.080, 1286.190], ["M9", 30.080, 1292.190],
  ["M9", 35.680, 1280.190], ["M9", 35.680, 1286.190], ["M9", 35.680, 1292.190],
  ["M9", 41.280, 1280.190], ["M9", 41.280, 1286.190], ["M9", 41.280, 1292.190],
  ["M9", 80.480, 1330.190], ["M9", 80.480, 1336.190], ["M9", 80.480, 1342.190],
  ["M9", 86.080, 1330.190], ["M9", 86.080, 1336.190], ["M9", 86.080, 1342.190],
  ["M9", 91.680, 1330.190], ["M9", 91.680, 1336.190], ["M9", 91.680, 1342.190],
  ["M9", 30.080, 1380.190], ["M9", 30.080, 1386.190], ["M9", 30.080, 1392.190],
  ["M9", 35.680, 1380.190], ["M9", 35.680, 1386.190], ["M9", 35.680, 1392.190],
  ["M9", 41.280, 1380.190], ["M9", 41.280, 1386.190], ["M9", 41.280, 1392.190],
  ["M9", 80.480, 1430.190], ["M9", 80.480, 1436.190], ["M9", 80.480, 1442.190],
  ["M9", 86.080, 1430.190], ["M9", 86.080, 1436.190], ["M9", 86.080, 1442.190],
  ["M9", 91.680, 1430.190], ["M9", 91.680, 1436.190], ["M9", 91.680, 1442.190],
  ["M9", 30.080, 1480.190], ["M9", 30.080, 1486.190], ["M9", 30.080, 1492.190],
  ["M9", 35.680, 1480.190], ["M9", 35.680, 1486.190], ["M9", 35.680, 1492.190],
  ["M9", 41.280, 1480.190], ["M9", 41.280, 1486.190], ["M9", 41.280, 1492.190],
  ["M9", 80.480, 1530.190], ["M9", 80.480, 1536.190], ["M9", 80.480, 1542.190],
  ["M9", 86.080, 1530.190], ["M9", 86.080, 1536.190], ["M9", 86.080, 1542.190],
  ["M9", 91.680, 1530.190], ["M9", 91.680, 1536.190], ["M9", 91.680, 1542.190],
  ["M9", 30.080, 1580.190], ["M9", 30.080, 1586.190], ["M9", 30.080, 1592.190],
  ["M9", 35.680, 1580.190], ["M9", 35.680, 1586.190], ["M9", 35.680, 1592.190],
  ["M9", 41.280, 1580.190], ["M9", 41.280, 1586.190], ["M9", 41.280, 1592.190],
  ["M9", 80.480, 1630.190], ["M9", 80.480, 1636.190], ["M9", 80.480, 1642.190],
  ["M9", 86.080, 1630.190], ["M9", 86.080, 1636.190], ["M9", 86.080, 1642.190],
  ["M9", 91.680, 1630.190], ["M9", 91.680, 1636.190], ["M9", 91.680, 1642.190],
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
