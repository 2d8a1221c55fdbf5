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
# Feed points where the top's grid drops its M7-to-M6 vias on the slice, in the slice's
# coordinates, printed by flow/slice_power_sources.tcl (make slice-power-sources) from the top's
# floorplan; every slice gets the same 315 VDD and 315 VSS vias, slice 7 nine VSS more.
sources.VDD = [
  ["M6", 5.060, 185.577], ["M6", 5.060, 180.177], ["M6", 5.060, 174.777], ["M6", 5.060, 169.377], ["M6", 5.060, 163.977], ["M6", 5.060, 158.577], ["M6", 5.060, 153.177], ["M6", 5.060, 147.777],
  ["M6", 5.060, 142.377], ["M6", 5.060, 136.977], ["M6", 5.060, 131.577], ["M6", 5.060, 126.177], ["M6", 5.060, 120.777], ["M6", 5.060, 115.377], ["M6", 5.060, 109.977], ["M6", 5.060, 104.577],
  ["M6", 5.060, 99.177], ["M6", 5.060, 93.777], ["M6", 5.060, 88.377], ["M6", 5.060, 82.977], ["M6", 5.060, 77.577], ["M6", 5.060, 72.177], ["M6", 5.060, 66.777], ["M6", 5.060, 61.377],
  ["M6", 5.060, 55.977], ["M6", 5.060, 50.577], ["M6", 5.060, 45.177], ["M6", 5.060, 39.777], ["M6", 5.060, 34.377], ["M6", 5.060, 28.977], ["M6", 5.060, 23.577], ["M6", 5.060, 18.177],
  ["M6", 5.060, 12.777], ["M6", 5.060, 7.377], ["M6", 5.060, 1.977], ["M6", 17.860, 185.577], ["M6", 17.860, 180.177], ["M6", 17.860, 174.777], ["M6", 17.860, 169.377], ["M6", 17.860, 163.977],
  ["M6", 17.860, 158.577], ["M6", 17.860, 153.177], ["M6", 17.860, 147.777], ["M6", 17.860, 142.377], ["M6", 17.860, 136.977], ["M6", 17.860, 131.577], ["M6", 17.860, 126.177], ["M6", 17.860, 120.777],
  ["M6", 17.860, 115.377], ["M6", 17.860, 109.977], ["M6", 17.860, 104.577], ["M6", 17.860, 99.177], ["M6", 17.860, 93.777], ["M6", 17.860, 88.377], ["M6", 17.860, 82.977], ["M6", 17.860, 77.577],
  ["M6", 17.860, 72.177], ["M6", 17.860, 66.777], ["M6", 17.860, 61.377], ["M6", 17.860, 55.977], ["M6", 17.860, 50.577], ["M6", 17.860, 45.177], ["M6", 17.860, 39.777], ["M6", 17.860, 34.377],
  ["M6", 17.860, 28.977], ["M6", 17.860, 23.577], ["M6", 17.860, 18.177], ["M6", 17.860, 12.777], ["M6", 17.860, 7.377], ["M6", 17.860, 1.977], ["M6", 30.660, 185.577], ["M6", 30.660, 180.177],
  ["M6", 30.660, 174.777], ["M6", 30.660, 169.377], ["M6", 30.660, 163.977], ["M6", 30.660, 158.577], ["M6", 30.660, 153.177], ["M6", 30.660, 147.777], ["M6", 30.660, 142.377], ["M6", 30.660, 136.977],
  ["M6", 30.660, 131.577], ["M6", 30.660, 126.177], ["M6", 30.660, 120.777], ["M6", 30.660, 115.377], ["M6", 30.660, 109.977], ["M6", 30.660, 104.577], ["M6", 30.660, 99.177], ["M6", 30.660, 93.777],
  ["M6", 30.660, 88.377], ["M6", 30.660, 82.977], ["M6", 30.660, 77.577], ["M6", 30.660, 72.177], ["M6", 30.660, 66.777], ["M6", 30.660, 61.377], ["M6", 30.660, 55.977], ["M6", 30.660, 50.577],
  ["M6", 30.660, 45.177], ["M6", 30.660, 39.777], ["M6", 30.660, 34.377], ["M6", 30.660, 28.977], ["M6", 30.660, 23.577], ["M6", 30.660, 18.177], ["M6", 30.660, 12.777], ["M6", 30.660, 7.377],
  ["M6", 30.660, 1.977], ["M6", 43.460, 185.577], ["M6", 43.460, 180.177], ["M6", 43.460, 174.777], ["M6", 43.460, 169.377], ["M6", 43.460, 163.977], ["M6", 43.460, 158.577], ["M6", 43.460, 153.177],
  ["M6", 43.460, 147.777], ["M6", 43.460, 142.377], ["M6", 43.460, 136.977], ["M6", 43.460, 131.577], ["M6", 43.460, 126.177], ["M6", 43.460, 120.777], ["M6", 43.460, 115.377], ["M6", 43.460, 109.977],
  ["M6", 43.460, 104.577], ["M6", 43.460, 99.177], ["M6", 43.460, 93.777], ["M6", 43.460, 88.377], ["M6", 43.460, 82.977], ["M6", 43.460, 77.577], ["M6", 43.460, 72.177], ["M6", 43.460, 66.777],
  ["M6", 43.460, 61.377], ["M6", 43.460, 55.977], ["M6", 43.460, 50.577], ["M6", 43.460, 45.177], ["M6", 43.460, 39.777], ["M6", 43.460, 34.377], ["M6", 43.460, 28.977], ["M6", 43.460, 23.577],
  ["M6", 43.460, 18.177], ["M6", 43.460, 12.777], ["M6", 43.460, 7.377], ["M6", 43.460, 1.977], ["M6", 56.260, 185.577], ["M6", 56.260, 180.177], ["M6", 56.260, 174.777], ["M6", 56.260, 169.377],
  ["M6", 56.260, 163.977], ["M6", 56.260, 158.577], ["M6", 56.260, 153.177], ["M6", 56.260, 147.777], ["M6", 56.260, 142.377], ["M6", 56.260, 136.977], ["M6", 56.260, 131.577], ["M6", 56.260, 126.177],
  ["M6", 56.260, 120.777], ["M6", 56.260, 115.377], ["M6", 56.260, 109.977], ["M6", 56.260, 104.577], ["M6", 56.260, 99.177], ["M6", 56.260, 93.777], ["M6", 56.260, 88.377], ["M6", 56.260, 82.977],
  ["M6", 56.260, 77.577], ["M6", 56.260, 72.177], ["M6", 56.260, 66.777], ["M6", 56.260, 61.377], ["M6", 56.260, 55.977], ["M6", 56.260, 50.577], ["M6", 56.260, 45.177], ["M6", 56.260, 39.777],
  ["M6", 56.260, 34.377], ["M6", 56.260, 28.977], ["M6", 56.260, 23.577], ["M6", 56.260, 18.177], ["M6", 56.260, 12.777], ["M6", 56.260, 7.377], ["M6", 56.260, 1.977], ["M6", 69.060, 185.577],
  ["M6", 69.060, 180.177], ["M6", 69.060, 174.777], ["M6", 69.060, 169.377], ["M6", 69.060, 163.977], ["M6", 69.060, 158.577], ["M6", 69.060, 153.177], ["M6", 69.060, 147.777], ["M6", 69.060, 142.377],
  ["M6", 69.060, 136.977], ["M6", 69.060, 131.577], ["M6", 69.060, 126.177], ["M6", 69.060, 120.777], ["M6", 69.060, 115.377], ["M6", 69.060, 109.977], ["M6", 69.060, 104.577], ["M6", 69.060, 99.177],
  ["M6", 69.060, 93.777], ["M6", 69.060, 88.377], ["M6", 69.060, 82.977], ["M6", 69.060, 77.577], ["M6", 69.060, 72.177], ["M6", 69.060, 66.777], ["M6", 69.060, 61.377], ["M6", 69.060, 55.977],
  ["M6", 69.060, 50.577], ["M6", 69.060, 45.177], ["M6", 69.060, 39.777], ["M6", 69.060, 34.377], ["M6", 69.060, 28.977], ["M6", 69.060, 23.577], ["M6", 69.060, 18.177], ["M6", 69.060, 12.777],
  ["M6", 69.060, 7.377], ["M6", 69.060, 1.977], ["M6", 81.860, 185.577], ["M6", 81.860, 180.177], ["M6", 81.860, 174.777], ["M6", 81.860, 169.377], ["M6", 81.860, 163.977], ["M6", 81.860, 158.577],
  ["M6", 81.860, 153.177], ["M6", 81.860, 147.777], ["M6", 81.860, 142.377], ["M6", 81.860, 136.977], ["M6", 81.860, 131.577], ["M6", 81.860, 126.177], ["M6", 81.860, 120.777], ["M6", 81.860, 115.377],
  ["M6", 81.860, 109.977], ["M6", 81.860, 104.577], ["M6", 81.860, 99.177], ["M6", 81.860, 93.777], ["M6", 81.860, 88.377], ["M6", 81.860, 82.977], ["M6", 81.860, 77.577], ["M6", 81.860, 72.177],
  ["M6", 81.860, 66.777], ["M6", 81.860, 61.377], ["M6", 81.860, 55.977], ["M6", 81.860, 50.577], ["M6", 81.860, 45.177], ["M6", 81.860, 39.777], ["M6", 81.860, 34.377], ["M6", 81.860, 28.977],
  ["M6", 81.860, 23.577], ["M6", 81.860, 18.177], ["M6", 81.860, 12.777], ["M6", 81.860, 7.377], ["M6", 81.860, 1.977], ["M6", 94.660, 185.577], ["M6", 94.660, 180.177], ["M6", 94.660, 174.777],
  ["M6", 94.660, 169.377], ["M6", 94.660, 163.977], ["M6", 94.660, 158.577], ["M6", 94.660, 153.177], ["M6", 94.660, 147.777], ["M6", 94.660, 142.377], ["M6", 94.660, 136.977], ["M6", 94.660, 131.577],
  ["M6", 94.660, 126.177], ["M6", 94.660, 120.777], ["M6", 94.660, 115.377], ["M6", 94.660, 109.977], ["M6", 94.660, 104.577], ["M6", 94.660, 99.177], ["M6", 94.660, 93.777], ["M6", 94.660, 88.377],
  ["M6", 94.660, 82.977], ["M6", 94.660, 77.577], ["M6", 94.660, 72.177], ["M6", 94.660, 66.777], ["M6", 94.660, 61.377], ["M6", 94.660, 55.977], ["M6", 94.660, 50.577], ["M6", 94.660, 45.177],
  ["M6", 94.660, 39.777], ["M6", 94.660, 34.377], ["M6", 94.660, 28.977], ["M6", 94.660, 23.577], ["M6", 94.660, 18.177], ["M6", 94.660, 12.777], ["M6", 94.660, 7.377], ["M6", 94.660, 1.977],
  ["M6", 107.460, 185.577], ["M6", 107.460, 180.177], ["M6", 107.460, 174.777], ["M6", 107.460, 169.377], ["M6", 107.460, 163.977], ["M6", 107.460, 158.577], ["M6", 107.460, 153.177], ["M6", 107.460, 147.777],
  ["M6", 107.460, 142.377], ["M6", 107.460, 136.977], ["M6", 107.460, 131.577], ["M6", 107.460, 126.177], ["M6", 107.460, 120.777], ["M6", 107.460, 115.377], ["M6", 107.460, 109.977], ["M6", 107.460, 104.577],
  ["M6", 107.460, 99.177], ["M6", 107.460, 93.777], ["M6", 107.460, 88.377], ["M6", 107.460, 82.977], ["M6", 107.460, 77.577], ["M6", 107.460, 72.177], ["M6", 107.460, 66.777], ["M6", 107.460, 61.377],
  ["M6", 107.460, 55.977], ["M6", 107.460, 50.577], ["M6", 107.460, 45.177], ["M6", 107.460, 39.777], ["M6", 107.460, 34.377], ["M6", 107.460, 28.977], ["M6", 107.460, 23.577], ["M6", 107.460, 18.177],
  ["M6", 107.460, 12.777], ["M6", 107.460, 7.377], ["M6", 107.460, 1.977],
]
sources.VSS = [
  ["M6", 3.616, 185.193], ["M6", 3.616, 179.793], ["M6", 3.616, 174.393], ["M6", 3.616, 168.993], ["M6", 3.616, 163.593], ["M6", 3.616, 158.193], ["M6", 3.616, 152.793], ["M6", 3.616, 147.393],
  ["M6", 3.616, 141.993], ["M6", 3.616, 136.593], ["M6", 3.616, 131.193], ["M6", 3.616, 125.793], ["M6", 3.616, 120.393], ["M6", 3.616, 114.993], ["M6", 3.616, 109.593], ["M6", 3.616, 104.193],
  ["M6", 3.616, 98.793], ["M6", 3.616, 93.393], ["M6", 3.616, 87.993], ["M6", 3.616, 82.593], ["M6", 3.616, 77.193], ["M6", 3.616, 71.793], ["M6", 3.616, 66.393], ["M6", 3.616, 60.993],
  ["M6", 3.616, 55.593], ["M6", 3.616, 50.193], ["M6", 3.616, 44.793], ["M6", 3.616, 39.393], ["M6", 3.616, 33.993], ["M6", 3.616, 28.593], ["M6", 3.616, 23.193], ["M6", 3.616, 17.793],
  ["M6", 3.616, 12.393], ["M6", 3.616, 6.993], ["M6", 3.616, 1.593], ["M6", 16.416, 185.193], ["M6", 16.416, 179.793], ["M6", 16.416, 174.393], ["M6", 16.416, 168.993], ["M6", 16.416, 163.593],
  ["M6", 16.416, 158.193], ["M6", 16.416, 152.793], ["M6", 16.416, 147.393], ["M6", 16.416, 141.993], ["M6", 16.416, 136.593], ["M6", 16.416, 131.193], ["M6", 16.416, 125.793], ["M6", 16.416, 120.393],
  ["M6", 16.416, 114.993], ["M6", 16.416, 109.593], ["M6", 16.416, 104.193], ["M6", 16.416, 98.793], ["M6", 16.416, 93.393], ["M6", 16.416, 87.993], ["M6", 16.416, 82.593], ["M6", 16.416, 77.193],
  ["M6", 16.416, 71.793], ["M6", 16.416, 66.393], ["M6", 16.416, 60.993], ["M6", 16.416, 55.593], ["M6", 16.416, 50.193], ["M6", 16.416, 44.793], ["M6", 16.416, 39.393], ["M6", 16.416, 33.993],
  ["M6", 16.416, 28.593], ["M6", 16.416, 23.193], ["M6", 16.416, 17.793], ["M6", 16.416, 12.393], ["M6", 16.416, 6.993], ["M6", 16.416, 1.593], ["M6", 29.216, 185.193], ["M6", 29.216, 179.793],
  ["M6", 29.216, 174.393], ["M6", 29.216, 168.993], ["M6", 29.216, 163.593], ["M6", 29.216, 158.193], ["M6", 29.216, 152.793], ["M6", 29.216, 147.393], ["M6", 29.216, 141.993], ["M6", 29.216, 136.593],
  ["M6", 29.216, 131.193], ["M6", 29.216, 125.793], ["M6", 29.216, 120.393], ["M6", 29.216, 114.993], ["M6", 29.216, 109.593], ["M6", 29.216, 104.193], ["M6", 29.216, 98.793], ["M6", 29.216, 93.393],
  ["M6", 29.216, 87.993], ["M6", 29.216, 82.593], ["M6", 29.216, 77.193], ["M6", 29.216, 71.793], ["M6", 29.216, 66.393], ["M6", 29.216, 60.993], ["M6", 29.216, 55.593], ["M6", 29.216, 50.193],
  ["M6", 29.216, 44.793], ["M6", 29.216, 39.393], ["M6", 29.216, 33.993], ["M6", 29.216, 28.593], ["M6", 29.216, 23.193], ["M6", 29.216, 17.793], ["M6", 29.216, 12.393], ["M6", 29.216, 6.993],
  ["M6", 29.216, 1.593], ["M6", 42.016, 185.193], ["M6", 42.016, 179.793], ["M6", 42.016, 174.393], ["M6", 42.016, 168.993], ["M6", 42.016, 163.593], ["M6", 42.016, 158.193], ["M6", 42.016, 152.793],
  ["M6", 42.016, 147.393], ["M6", 42.016, 141.993], ["M6", 42.016, 136.593], ["M6", 42.016, 131.193], ["M6", 42.016, 125.793], ["M6", 42.016, 120.393], ["M6", 42.016, 114.993], ["M6", 42.016, 109.593],
  ["M6", 42.016, 104.193], ["M6", 42.016, 98.793], ["M6", 42.016, 93.393], ["M6", 42.016, 87.993], ["M6", 42.016, 82.593], ["M6", 42.016, 77.193], ["M6", 42.016, 71.793], ["M6", 42.016, 66.393],
  ["M6", 42.016, 60.993], ["M6", 42.016, 55.593], ["M6", 42.016, 50.193], ["M6", 42.016, 44.793], ["M6", 42.016, 39.393], ["M6", 42.016, 33.993], ["M6", 42.016, 28.593], ["M6", 42.016, 23.193],
  ["M6", 42.016, 17.793], ["M6", 42.016, 12.393], ["M6", 42.016, 6.993], ["M6", 42.016, 1.593], ["M6", 54.816, 185.193], ["M6", 54.816, 179.793], ["M6", 54.816, 174.393], ["M6", 54.816, 168.993],
  ["M6", 54.816, 163.593], ["M6", 54.816, 158.193], ["M6", 54.816, 152.793], ["M6", 54.816, 147.393], ["M6", 54.816, 141.993], ["M6", 54.816, 136.593], ["M6", 54.816, 131.193], ["M6", 54.816, 125.793],
  ["M6", 54.816, 120.393], ["M6", 54.816, 114.993], ["M6", 54.816, 109.593], ["M6", 54.816, 104.193], ["M6", 54.816, 98.793], ["M6", 54.816, 93.393], ["M6", 54.816, 87.993], ["M6", 54.816, 82.593],
  ["M6", 54.816, 77.193], ["M6", 54.816, 71.793], ["M6", 54.816, 66.393], ["M6", 54.816, 60.993], ["M6", 54.816, 55.593], ["M6", 54.816, 50.193], ["M6", 54.816, 44.793], ["M6", 54.816, 39.393],
  ["M6", 54.816, 33.993], ["M6", 54.816, 28.593], ["M6", 54.816, 23.193], ["M6", 54.816, 17.793], ["M6", 54.816, 12.393], ["M6", 54.816, 6.993], ["M6", 54.816, 1.593], ["M6", 67.616, 185.193],
  ["M6", 67.616, 179.793], ["M6", 67.616, 174.393], ["M6", 67.616, 168.993], ["M6", 67.616, 163.593], ["M6", 67.616, 158.193], ["M6", 67.616, 152.793], ["M6", 67.616, 147.393], ["M6", 67.616, 141.993],
  ["M6", 67.616, 136.593], ["M6", 67.616, 131.193], ["M6", 67.616, 125.793], ["M6", 67.616, 120.393], ["M6", 67.616, 114.993], ["M6", 67.616, 109.593], ["M6", 67.616, 104.193], ["M6", 67.616, 98.793],
  ["M6", 67.616, 93.393], ["M6", 67.616, 87.993], ["M6", 67.616, 82.593], ["M6", 67.616, 77.193], ["M6", 67.616, 71.793], ["M6", 67.616, 66.393], ["M6", 67.616, 60.993], ["M6", 67.616, 55.593],
  ["M6", 67.616, 50.193], ["M6", 67.616, 44.793], ["M6", 67.616, 39.393], ["M6", 67.616, 33.993], ["M6", 67.616, 28.593], ["M6", 67.616, 23.193], ["M6", 67.616, 17.793], ["M6", 67.616, 12.393],
  ["M6", 67.616, 6.993], ["M6", 67.616, 1.593], ["M6", 80.416, 185.193], ["M6", 80.416, 179.793], ["M6", 80.416, 174.393], ["M6", 80.416, 168.993], ["M6", 80.416, 163.593], ["M6", 80.416, 158.193],
  ["M6", 80.416, 152.793], ["M6", 80.416, 147.393], ["M6", 80.416, 141.993], ["M6", 80.416, 136.593], ["M6", 80.416, 131.193], ["M6", 80.416, 125.793], ["M6", 80.416, 120.393], ["M6", 80.416, 114.993],
  ["M6", 80.416, 109.593], ["M6", 80.416, 104.193], ["M6", 80.416, 98.793], ["M6", 80.416, 93.393], ["M6", 80.416, 87.993], ["M6", 80.416, 82.593], ["M6", 80.416, 77.193], ["M6", 80.416, 71.793],
  ["M6", 80.416, 66.393], ["M6", 80.416, 60.993], ["M6", 80.416, 55.593], ["M6", 80.416, 50.193], ["M6", 80.416, 44.793], ["M6", 80.416, 39.393], ["M6", 80.416, 33.993], ["M6", 80.416, 28.593],
  ["M6", 80.416, 23.193], ["M6", 80.416, 17.793], ["M6", 80.416, 12.393], ["M6", 80.416, 6.993], ["M6", 80.416, 1.593], ["M6", 93.216, 185.193], ["M6", 93.216, 179.793], ["M6", 93.216, 174.393],
  ["M6", 93.216, 168.993], ["M6", 93.216, 163.593], ["M6", 93.216, 158.193], ["M6", 93.216, 152.793], ["M6", 93.216, 147.393], ["M6", 93.216, 141.993], ["M6", 93.216, 136.593], ["M6", 93.216, 131.193],
  ["M6", 93.216, 125.793], ["M6", 93.216, 120.393], ["M6", 93.216, 114.993], ["M6", 93.216, 109.593], ["M6", 93.216, 104.193], ["M6", 93.216, 98.793], ["M6", 93.216, 93.393], ["M6", 93.216, 87.993],
  ["M6", 93.216, 82.593], ["M6", 93.216, 77.193], ["M6", 93.216, 71.793], ["M6", 93.216, 66.393], ["M6", 93.216, 60.993], ["M6", 93.216, 55.593], ["M6", 93.216, 50.193], ["M6", 93.216, 44.793],
  ["M6", 93.216, 39.393], ["M6", 93.216, 33.993], ["M6", 93.216, 28.593], ["M6", 93.216, 23.193], ["M6", 93.216, 17.793], ["M6", 93.216, 12.393], ["M6", 93.216, 6.993], ["M6", 93.216, 1.593],
  ["M6", 106.016, 185.193], ["M6", 106.016, 179.793], ["M6", 106.016, 174.393], ["M6", 106.016, 168.993], ["M6", 106.016, 163.593], ["M6", 106.016, 158.193], ["M6", 106.016, 152.793], ["M6", 106.016, 147.393],
  ["M6", 106.016, 141.993], ["M6", 106.016, 136.593], ["M6", 106.016, 131.193], ["M6", 106.016, 125.793], ["M6", 106.016, 120.393], ["M6", 106.016, 114.993], ["M6", 106.016, 109.593], ["M6", 106.016, 104.193],
  ["M6", 106.016, 98.793], ["M6", 106.016, 93.393], ["M6", 106.016, 87.993], ["M6", 106.016, 82.593], ["M6", 106.016, 77.193], ["M6", 106.016, 71.793], ["M6", 106.016, 66.393], ["M6", 106.016, 60.993],
  ["M6", 106.016, 55.593], ["M6", 106.016, 50.193], ["M6", 106.016, 44.793], ["M6", 106.016, 39.393], ["M6", 106.016, 33.993], ["M6", 106.016, 28.593], ["M6", 106.016, 23.193], ["M6", 106.016, 17.793],
  ["M6", 106.016, 12.393], ["M6", 106.016, 6.993], ["M6", 106.016, 1.593],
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
