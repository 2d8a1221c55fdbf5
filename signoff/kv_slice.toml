include = "signoff/kv_slice.limits.toml"
design = "designs/kv_slice.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[files]
synth = "build/kv_slice/1_synth.v"
odb = "build/kv_slice/8_final.odb"
gds = "build/kv_slice/kv_slice.gds"

# full-load window of the top testbench's workload run
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
# Feed points where the top's M7 straps (12.8 um pitch, VDD 0.6 um and VSS 2.044 um into each
# pitch) cross the slice's M6 straps, printed by flow/power_sources.tcl from the routed slice.
sources.VDD = [
  ["M6", 13.672, 185.577], ["M6", 26.472, 185.577], ["M6", 39.272, 185.577], ["M6", 52.072, 185.577], ["M6", 64.872, 185.577], ["M6", 77.672, 185.577], ["M6", 90.472, 185.577], ["M6", 103.272, 185.577],
  ["M6", 13.672, 180.177], ["M6", 26.472, 180.177], ["M6", 39.272, 180.177], ["M6", 52.072, 180.177], ["M6", 64.872, 180.177], ["M6", 77.672, 180.177], ["M6", 90.472, 180.177], ["M6", 103.272, 180.177],
  ["M6", 13.672, 174.777], ["M6", 26.472, 174.777], ["M6", 39.272, 174.777], ["M6", 52.072, 174.777], ["M6", 64.872, 174.777], ["M6", 77.672, 174.777], ["M6", 90.472, 174.777], ["M6", 103.272, 174.777],
  ["M6", 13.672, 169.377], ["M6", 26.472, 169.377], ["M6", 39.272, 169.377], ["M6", 52.072, 169.377], ["M6", 64.872, 169.377], ["M6", 77.672, 169.377], ["M6", 90.472, 169.377], ["M6", 103.272, 169.377],
  ["M6", 13.672, 163.977], ["M6", 26.472, 163.977], ["M6", 39.272, 163.977], ["M6", 52.072, 163.977], ["M6", 64.872, 163.977], ["M6", 77.672, 163.977], ["M6", 90.472, 163.977], ["M6", 103.272, 163.977],
  ["M6", 13.672, 158.577], ["M6", 26.472, 158.577], ["M6", 39.272, 158.577], ["M6", 52.072, 158.577], ["M6", 64.872, 158.577], ["M6", 77.672, 158.577], ["M6", 90.472, 158.577], ["M6", 103.272, 158.577],
  ["M6", 13.672, 153.177], ["M6", 26.472, 153.177], ["M6", 39.272, 153.177], ["M6", 52.072, 153.177], ["M6", 64.872, 153.177], ["M6", 77.672, 153.177], ["M6", 90.472, 153.177], ["M6", 103.272, 153.177],
  ["M6", 13.672, 147.777], ["M6", 26.472, 147.777], ["M6", 39.272, 147.777], ["M6", 52.072, 147.777], ["M6", 64.872, 147.777], ["M6", 77.672, 147.777], ["M6", 90.472, 147.777], ["M6", 103.272, 147.777],
  ["M6", 13.672, 142.377], ["M6", 26.472, 142.377], ["M6", 39.272, 142.377], ["M6", 52.072, 142.377], ["M6", 64.872, 142.377], ["M6", 77.672, 142.377], ["M6", 90.472, 142.377], ["M6", 103.272, 142.377],
  ["M6", 13.672, 136.977], ["M6", 26.472, 136.977], ["M6", 39.272, 136.977], ["M6", 52.072, 136.977], ["M6", 64.872, 136.977], ["M6", 77.672, 136.977], ["M6", 90.472, 136.977], ["M6", 103.272, 136.977],
  ["M6", 13.672, 131.577], ["M6", 26.472, 131.577], ["M6", 39.272, 131.577], ["M6", 52.072, 131.577], ["M6", 64.872, 131.577], ["M6", 77.672, 131.577], ["M6", 90.472, 131.577], ["M6", 103.272, 131.577],
  ["M6", 13.672, 126.177], ["M6", 26.472, 126.177], ["M6", 39.272, 126.177], ["M6", 52.072, 126.177], ["M6", 64.872, 126.177], ["M6", 77.672, 126.177], ["M6", 90.472, 126.177], ["M6", 103.272, 126.177],
  ["M6", 13.672, 120.777], ["M6", 26.472, 120.777], ["M6", 39.272, 120.777], ["M6", 52.072, 120.777], ["M6", 64.872, 120.777], ["M6", 77.672, 120.777], ["M6", 90.472, 120.777], ["M6", 103.272, 120.777],
  ["M6", 13.672, 115.377], ["M6", 26.472, 115.377], ["M6", 39.272, 115.377], ["M6", 52.072, 115.377], ["M6", 64.872, 115.377], ["M6", 77.672, 115.377], ["M6", 90.472, 115.377], ["M6", 103.272, 115.377],
  ["M6", 13.672, 109.977], ["M6", 26.472, 109.977], ["M6", 39.272, 109.977], ["M6", 52.072, 109.977], ["M6", 64.872, 109.977], ["M6", 77.672, 109.977], ["M6", 90.472, 109.977], ["M6", 103.272, 109.977],
  ["M6", 13.672, 104.577], ["M6", 26.472, 104.577], ["M6", 39.272, 104.577], ["M6", 52.072, 104.577], ["M6", 64.872, 104.577], ["M6", 77.672, 104.577], ["M6", 90.472, 104.577], ["M6", 103.272, 104.577],
  ["M6", 13.672, 99.177], ["M6", 26.472, 99.177], ["M6", 39.272, 99.177], ["M6", 52.072, 99.177], ["M6", 64.872, 99.177], ["M6", 77.672, 99.177], ["M6", 90.472, 99.177], ["M6", 103.272, 99.177],
  ["M6", 13.672, 93.777], ["M6", 26.472, 93.777], ["M6", 39.272, 93.777], ["M6", 52.072, 93.777], ["M6", 64.872, 93.777], ["M6", 77.672, 93.777], ["M6", 90.472, 93.777], ["M6", 103.272, 93.777],
  ["M6", 13.672, 88.377], ["M6", 26.472, 88.377], ["M6", 39.272, 88.377], ["M6", 52.072, 88.377], ["M6", 64.872, 88.377], ["M6", 77.672, 88.377], ["M6", 90.472, 88.377], ["M6", 103.272, 88.377],
  ["M6", 13.672, 82.977], ["M6", 26.472, 82.977], ["M6", 39.272, 82.977], ["M6", 52.072, 82.977], ["M6", 64.872, 82.977], ["M6", 77.672, 82.977], ["M6", 90.472, 82.977], ["M6", 103.272, 82.977],
  ["M6", 13.672, 77.577], ["M6", 26.472, 77.577], ["M6", 39.272, 77.577], ["M6", 52.072, 77.577], ["M6", 64.872, 77.577], ["M6", 77.672, 77.577], ["M6", 90.472, 77.577], ["M6", 103.272, 77.577],
  ["M6", 13.672, 72.177], ["M6", 26.472, 72.177], ["M6", 39.272, 72.177], ["M6", 52.072, 72.177], ["M6", 64.872, 72.177], ["M6", 77.672, 72.177], ["M6", 90.472, 72.177], ["M6", 103.272, 72.177],
  ["M6", 13.672, 66.777], ["M6", 26.472, 66.777], ["M6", 39.272, 66.777], ["M6", 52.072, 66.777], ["M6", 64.872, 66.777], ["M6", 77.672, 66.777], ["M6", 90.472, 66.777], ["M6", 103.272, 66.777],
  ["M6", 13.672, 61.377], ["M6", 26.472, 61.377], ["M6", 39.272, 61.377], ["M6", 52.072, 61.377], ["M6", 64.872, 61.377], ["M6", 77.672, 61.377], ["M6", 90.472, 61.377], ["M6", 103.272, 61.377],
  ["M6", 13.672, 55.977], ["M6", 26.472, 55.977], ["M6", 39.272, 55.977], ["M6", 52.072, 55.977], ["M6", 64.872, 55.977], ["M6", 77.672, 55.977], ["M6", 90.472, 55.977], ["M6", 103.272, 55.977],
  ["M6", 13.672, 50.577], ["M6", 26.472, 50.577], ["M6", 39.272, 50.577], ["M6", 52.072, 50.577], ["M6", 64.872, 50.577], ["M6", 77.672, 50.577], ["M6", 90.472, 50.577], ["M6", 103.272, 50.577],
  ["M6", 13.672, 45.177], ["M6", 26.472, 45.177], ["M6", 39.272, 45.177], ["M6", 52.072, 45.177], ["M6", 64.872, 45.177], ["M6", 77.672, 45.177], ["M6", 90.472, 45.177], ["M6", 103.272, 45.177],
  ["M6", 13.672, 39.777], ["M6", 26.472, 39.777], ["M6", 39.272, 39.777], ["M6", 52.072, 39.777], ["M6", 64.872, 39.777], ["M6", 77.672, 39.777], ["M6", 90.472, 39.777], ["M6", 103.272, 39.777],
  ["M6", 13.672, 34.377], ["M6", 26.472, 34.377], ["M6", 39.272, 34.377], ["M6", 52.072, 34.377], ["M6", 64.872, 34.377], ["M6", 77.672, 34.377], ["M6", 90.472, 34.377], ["M6", 103.272, 34.377],
  ["M6", 13.672, 28.977], ["M6", 26.472, 28.977], ["M6", 39.272, 28.977], ["M6", 52.072, 28.977], ["M6", 64.872, 28.977], ["M6", 77.672, 28.977], ["M6", 90.472, 28.977], ["M6", 103.272, 28.977],
  ["M6", 13.672, 23.577], ["M6", 26.472, 23.577], ["M6", 39.272, 23.577], ["M6", 52.072, 23.577], ["M6", 64.872, 23.577], ["M6", 77.672, 23.577], ["M6", 90.472, 23.577], ["M6", 103.272, 23.577],
  ["M6", 13.672, 18.177], ["M6", 26.472, 18.177], ["M6", 39.272, 18.177], ["M6", 52.072, 18.177], ["M6", 64.872, 18.177], ["M6", 77.672, 18.177], ["M6", 90.472, 18.177], ["M6", 103.272, 18.177],
  ["M6", 13.672, 12.777], ["M6", 26.472, 12.777], ["M6", 39.272, 12.777], ["M6", 52.072, 12.777], ["M6", 64.872, 12.777], ["M6", 77.672, 12.777], ["M6", 90.472, 12.777], ["M6", 103.272, 12.777],
  ["M6", 13.672, 7.377], ["M6", 26.472, 7.377], ["M6", 39.272, 7.377], ["M6", 52.072, 7.377], ["M6", 64.872, 7.377], ["M6", 77.672, 7.377], ["M6", 90.472, 7.377], ["M6", 103.272, 7.377],
  ["M6", 13.672, 1.977], ["M6", 26.472, 1.977], ["M6", 39.272, 1.977], ["M6", 52.072, 1.977], ["M6", 64.872, 1.977], ["M6", 77.672, 1.977], ["M6", 90.472, 1.977], ["M6", 103.272, 1.977],
]
sources.VSS = [
  ["M6", 2.316, 185.193], ["M6", 15.116, 185.193], ["M6", 27.916, 185.193], ["M6", 40.716, 185.193], ["M6", 53.516, 185.193], ["M6", 66.316, 185.193], ["M6", 79.116, 185.193], ["M6", 91.916, 185.193], ["M6", 104.716, 185.193],
  ["M6", 2.316, 179.793], ["M6", 15.116, 179.793], ["M6", 27.916, 179.793], ["M6", 40.716, 179.793], ["M6", 53.516, 179.793], ["M6", 66.316, 179.793], ["M6", 79.116, 179.793], ["M6", 91.916, 179.793], ["M6", 104.716, 179.793],
  ["M6", 2.316, 174.393], ["M6", 15.116, 174.393], ["M6", 27.916, 174.393], ["M6", 40.716, 174.393], ["M6", 53.516, 174.393], ["M6", 66.316, 174.393], ["M6", 79.116, 174.393], ["M6", 91.916, 174.393], ["M6", 104.716, 174.393],
  ["M6", 2.316, 168.993], ["M6", 15.116, 168.993], ["M6", 27.916, 168.993], ["M6", 40.716, 168.993], ["M6", 53.516, 168.993], ["M6", 66.316, 168.993], ["M6", 79.116, 168.993], ["M6", 91.916, 168.993], ["M6", 104.716, 168.993],
  ["M6", 2.316, 163.593], ["M6", 15.116, 163.593], ["M6", 27.916, 163.593], ["M6", 40.716, 163.593], ["M6", 53.516, 163.593], ["M6", 66.316, 163.593], ["M6", 79.116, 163.593], ["M6", 91.916, 163.593], ["M6", 104.716, 163.593],
  ["M6", 2.316, 158.193], ["M6", 15.116, 158.193], ["M6", 27.916, 158.193], ["M6", 40.716, 158.193], ["M6", 53.516, 158.193], ["M6", 66.316, 158.193], ["M6", 79.116, 158.193], ["M6", 91.916, 158.193], ["M6", 104.716, 158.193],
  ["M6", 2.316, 152.793], ["M6", 15.116, 152.793], ["M6", 27.916, 152.793], ["M6", 40.716, 152.793], ["M6", 53.516, 152.793], ["M6", 66.316, 152.793], ["M6", 79.116, 152.793], ["M6", 91.916, 152.793], ["M6", 104.716, 152.793],
  ["M6", 2.316, 147.393], ["M6", 15.116, 147.393], ["M6", 27.916, 147.393], ["M6", 40.716, 147.393], ["M6", 53.516, 147.393], ["M6", 66.316, 147.393], ["M6", 79.116, 147.393], ["M6", 91.916, 147.393], ["M6", 104.716, 147.393],
  ["M6", 2.316, 141.993], ["M6", 15.116, 141.993], ["M6", 27.916, 141.993], ["M6", 40.716, 141.993], ["M6", 53.516, 141.993], ["M6", 66.316, 141.993], ["M6", 79.116, 141.993], ["M6", 91.916, 141.993], ["M6", 104.716, 141.993],
  ["M6", 2.316, 136.593], ["M6", 15.116, 136.593], ["M6", 27.916, 136.593], ["M6", 40.716, 136.593], ["M6", 53.516, 136.593], ["M6", 66.316, 136.593], ["M6", 79.116, 136.593], ["M6", 91.916, 136.593], ["M6", 104.716, 136.593],
  ["M6", 2.316, 131.193], ["M6", 15.116, 131.193], ["M6", 27.916, 131.193], ["M6", 40.716, 131.193], ["M6", 53.516, 131.193], ["M6", 66.316, 131.193], ["M6", 79.116, 131.193], ["M6", 91.916, 131.193], ["M6", 104.716, 131.193],
  ["M6", 2.316, 125.793], ["M6", 15.116, 125.793], ["M6", 27.916, 125.793], ["M6", 40.716, 125.793], ["M6", 53.516, 125.793], ["M6", 66.316, 125.793], ["M6", 79.116, 125.793], ["M6", 91.916, 125.793], ["M6", 104.716, 125.793],
  ["M6", 2.316, 120.393], ["M6", 15.116, 120.393], ["M6", 27.916, 120.393], ["M6", 40.716, 120.393], ["M6", 53.516, 120.393], ["M6", 66.316, 120.393], ["M6", 79.116, 120.393], ["M6", 91.916, 120.393], ["M6", 104.716, 120.393],
  ["M6", 2.316, 114.993], ["M6", 15.116, 114.993], ["M6", 27.916, 114.993], ["M6", 40.716, 114.993], ["M6", 53.516, 114.993], ["M6", 66.316, 114.993], ["M6", 79.116, 114.993], ["M6", 91.916, 114.993], ["M6", 104.716, 114.993],
  ["M6", 2.316, 109.593], ["M6", 15.116, 109.593], ["M6", 27.916, 109.593], ["M6", 40.716, 109.593], ["M6", 53.516, 109.593], ["M6", 66.316, 109.593], ["M6", 79.116, 109.593], ["M6", 91.916, 109.593], ["M6", 104.716, 109.593],
  ["M6", 2.316, 104.193], ["M6", 15.116, 104.193], ["M6", 27.916, 104.193], ["M6", 40.716, 104.193], ["M6", 53.516, 104.193], ["M6", 66.316, 104.193], ["M6", 79.116, 104.193], ["M6", 91.916, 104.193], ["M6", 104.716, 104.193],
  ["M6", 2.316, 98.793], ["M6", 15.116, 98.793], ["M6", 27.916, 98.793], ["M6", 40.716, 98.793], ["M6", 53.516, 98.793], ["M6", 66.316, 98.793], ["M6", 79.116, 98.793], ["M6", 91.916, 98.793], ["M6", 104.716, 98.793],
  ["M6", 2.316, 93.393], ["M6", 15.116, 93.393], ["M6", 27.916, 93.393], ["M6", 40.716, 93.393], ["M6", 53.516, 93.393], ["M6", 66.316, 93.393], ["M6", 79.116, 93.393], ["M6", 91.916, 93.393], ["M6", 104.716, 93.393],
  ["M6", 2.316, 87.993], ["M6", 15.116, 87.993], ["M6", 27.916, 87.993], ["M6", 40.716, 87.993], ["M6", 53.516, 87.993], ["M6", 66.316, 87.993], ["M6", 79.116, 87.993], ["M6", 91.916, 87.993], ["M6", 104.716, 87.993],
  ["M6", 2.316, 82.593], ["M6", 15.116, 82.593], ["M6", 27.916, 82.593], ["M6", 40.716, 82.593], ["M6", 53.516, 82.593], ["M6", 66.316, 82.593], ["M6", 79.116, 82.593], ["M6", 91.916, 82.593], ["M6", 104.716, 82.593],
  ["M6", 2.316, 77.193], ["M6", 15.116, 77.193], ["M6", 27.916, 77.193], ["M6", 40.716, 77.193], ["M6", 53.516, 77.193], ["M6", 66.316, 77.193], ["M6", 79.116, 77.193], ["M6", 91.916, 77.193], ["M6", 104.716, 77.193],
  ["M6", 2.316, 71.793], ["M6", 15.116, 71.793], ["M6", 27.916, 71.793], ["M6", 40.716, 71.793], ["M6", 53.516, 71.793], ["M6", 66.316, 71.793], ["M6", 79.116, 71.793], ["M6", 91.916, 71.793], ["M6", 104.716, 71.793],
  ["M6", 2.316, 66.393], ["M6", 15.116, 66.393], ["M6", 27.916, 66.393], ["M6", 40.716, 66.393], ["M6", 53.516, 66.393], ["M6", 66.316, 66.393], ["M6", 79.116, 66.393], ["M6", 91.916, 66.393], ["M6", 104.716, 66.393],
  ["M6", 2.316, 60.993], ["M6", 15.116, 60.993], ["M6", 27.916, 60.993], ["M6", 40.716, 60.993], ["M6", 53.516, 60.993], ["M6", 66.316, 60.993], ["M6", 79.116, 60.993], ["M6", 91.916, 60.993], ["M6", 104.716, 60.993],
  ["M6", 2.316, 55.593], ["M6", 15.116, 55.593], ["M6", 27.916, 55.593], ["M6", 40.716, 55.593], ["M6", 53.516, 55.593], ["M6", 66.316, 55.593], ["M6", 79.116, 55.593], ["M6", 91.916, 55.593], ["M6", 104.716, 55.593],
  ["M6", 2.316, 50.193], ["M6", 15.116, 50.193], ["M6", 27.916, 50.193], ["M6", 40.716, 50.193], ["M6", 53.516, 50.193], ["M6", 66.316, 50.193], ["M6", 79.116, 50.193], ["M6", 91.916, 50.193], ["M6", 104.716, 50.193],
  ["M6", 2.316, 44.793], ["M6", 15.116, 44.793], ["M6", 27.916, 44.793], ["M6", 40.716, 44.793], ["M6", 53.516, 44.793], ["M6", 66.316, 44.793], ["M6", 79.116, 44.793], ["M6", 91.916, 44.793], ["M6", 104.716, 44.793],
  ["M6", 2.316, 39.393], ["M6", 15.116, 39.393], ["M6", 27.916, 39.393], ["M6", 40.716, 39.393], ["M6", 53.516, 39.393], ["M6", 66.316, 39.393], ["M6", 79.116, 39.393], ["M6", 91.916, 39.393], ["M6", 104.716, 39.393],
  ["M6", 2.316, 33.993], ["M6", 15.116, 33.993], ["M6", 27.916, 33.993], ["M6", 40.716, 33.993], ["M6", 53.516, 33.993], ["M6", 66.316, 33.993], ["M6", 79.116, 33.993], ["M6", 91.916, 33.993], ["M6", 104.716, 33.993],
  ["M6", 2.316, 28.593], ["M6", 15.116, 28.593], ["M6", 27.916, 28.593], ["M6", 40.716, 28.593], ["M6", 53.516, 28.593], ["M6", 66.316, 28.593], ["M6", 79.116, 28.593], ["M6", 91.916, 28.593], ["M6", 104.716, 28.593],
  ["M6", 2.316, 23.193], ["M6", 15.116, 23.193], ["M6", 27.916, 23.193], ["M6", 40.716, 23.193], ["M6", 53.516, 23.193], ["M6", 66.316, 23.193], ["M6", 79.116, 23.193], ["M6", 91.916, 23.193], ["M6", 104.716, 23.193],
  ["M6", 2.316, 17.793], ["M6", 15.116, 17.793], ["M6", 27.916, 17.793], ["M6", 40.716, 17.793], ["M6", 53.516, 17.793], ["M6", 66.316, 17.793], ["M6", 79.116, 17.793], ["M6", 91.916, 17.793], ["M6", 104.716, 17.793],
  ["M6", 2.316, 12.393], ["M6", 15.116, 12.393], ["M6", 27.916, 12.393], ["M6", 40.716, 12.393], ["M6", 53.516, 12.393], ["M6", 66.316, 12.393], ["M6", 79.116, 12.393], ["M6", 91.916, 12.393], ["M6", 104.716, 12.393],
  ["M6", 2.316, 6.993], ["M6", 15.116, 6.993], ["M6", 27.916, 6.993], ["M6", 40.716, 6.993], ["M6", 53.516, 6.993], ["M6", 66.316, 6.993], ["M6", 79.116, 6.993], ["M6", 91.916, 6.993], ["M6", 104.716, 6.993],
  ["M6", 2.316, 1.593], ["M6", 15.116, 1.593], ["M6", 27.916, 1.593], ["M6", 40.716, 1.593], ["M6", 53.516, 1.593], ["M6", 66.316, 1.593], ["M6", 79.116, 1.593], ["M6", 91.916, 1.593], ["M6", 104.716, 1.593],
]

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

# header fields that the slice does not read
[[allow]]
what = "unread_input"
names = ["chunk_header[29]", "chunk_header[30]", "chunk_header[31]", "chunk_header[32]", "chunk_header[33]",
  "append_header[29]", "append_header[30]", "append_header[31]", "append_header[32]", "append_header[33]"]
reason = "the beat index field; the slice counts the beats of a token itself"

[[allow]]
what = "unread_input"
names = ["chunk_header[36]", "chunk_header[37]", "chunk_header[38]", "chunk_header[39]",
  "append_header[36]", "append_header[37]", "append_header[38]", "append_header[39]"]
reason = "spare header bits, zero at the interface"

[[allow]]
what = "unread_input"
names = ["append_header[35]"]
reason = "the layout flag; appends are written token-major whatever it says"
