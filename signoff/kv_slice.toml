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
# floorplan; every slice gets the same 280 VDD and 280 VSS vias, slice 7 eight VSS more.
sources.VDD = [
  ["M6", 10.500, 185.577], ["M6", 10.500, 180.177], ["M6", 10.500, 174.777], ["M6", 10.500, 169.377], ["M6", 10.500, 163.977], ["M6", 10.500, 158.577], ["M6", 10.500, 153.177], ["M6", 10.500, 147.777],
  ["M6", 10.500, 142.377], ["M6", 10.500, 136.977], ["M6", 10.500, 131.577], ["M6", 10.500, 126.177], ["M6", 10.500, 120.777], ["M6", 10.500, 115.377], ["M6", 10.500, 109.977], ["M6", 10.500, 104.577],
  ["M6", 10.500, 99.177], ["M6", 10.500, 93.777], ["M6", 10.500, 88.377], ["M6", 10.500, 82.977], ["M6", 10.500, 77.577], ["M6", 10.500, 72.177], ["M6", 10.500, 66.777], ["M6", 10.500, 61.377],
  ["M6", 10.500, 55.977], ["M6", 10.500, 50.577], ["M6", 10.500, 45.177], ["M6", 10.500, 39.777], ["M6", 10.500, 34.377], ["M6", 10.500, 28.977], ["M6", 10.500, 23.577], ["M6", 10.500, 18.177],
  ["M6", 10.500, 12.777], ["M6", 10.500, 7.377], ["M6", 10.500, 1.977], ["M6", 23.300, 185.577], ["M6", 23.300, 180.177], ["M6", 23.300, 174.777], ["M6", 23.300, 169.377], ["M6", 23.300, 163.977],
  ["M6", 23.300, 158.577], ["M6", 23.300, 153.177], ["M6", 23.300, 147.777], ["M6", 23.300, 142.377], ["M6", 23.300, 136.977], ["M6", 23.300, 131.577], ["M6", 23.300, 126.177], ["M6", 23.300, 120.777],
  ["M6", 23.300, 115.377], ["M6", 23.300, 109.977], ["M6", 23.300, 104.577], ["M6", 23.300, 99.177], ["M6", 23.300, 93.777], ["M6", 23.300, 88.377], ["M6", 23.300, 82.977], ["M6", 23.300, 77.577],
  ["M6", 23.300, 72.177], ["M6", 23.300, 66.777], ["M6", 23.300, 61.377], ["M6", 23.300, 55.977], ["M6", 23.300, 50.577], ["M6", 23.300, 45.177], ["M6", 23.300, 39.777], ["M6", 23.300, 34.377],
  ["M6", 23.300, 28.977], ["M6", 23.300, 23.577], ["M6", 23.300, 18.177], ["M6", 23.300, 12.777], ["M6", 23.300, 7.377], ["M6", 23.300, 1.977], ["M6", 36.100, 185.577], ["M6", 36.100, 180.177],
  ["M6", 36.100, 174.777], ["M6", 36.100, 169.377], ["M6", 36.100, 163.977], ["M6", 36.100, 158.577], ["M6", 36.100, 153.177], ["M6", 36.100, 147.777], ["M6", 36.100, 142.377], ["M6", 36.100, 136.977],
  ["M6", 36.100, 131.577], ["M6", 36.100, 126.177], ["M6", 36.100, 120.777], ["M6", 36.100, 115.377], ["M6", 36.100, 109.977], ["M6", 36.100, 104.577], ["M6", 36.100, 99.177], ["M6", 36.100, 93.777],
  ["M6", 36.100, 88.377], ["M6", 36.100, 82.977], ["M6", 36.100, 77.577], ["M6", 36.100, 72.177], ["M6", 36.100, 66.777], ["M6", 36.100, 61.377], ["M6", 36.100, 55.977], ["M6", 36.100, 50.577],
  ["M6", 36.100, 45.177], ["M6", 36.100, 39.777], ["M6", 36.100, 34.377], ["M6", 36.100, 28.977], ["M6", 36.100, 23.577], ["M6", 36.100, 18.177], ["M6", 36.100, 12.777], ["M6", 36.100, 7.377],
  ["M6", 36.100, 1.977], ["M6", 48.900, 185.577], ["M6", 48.900, 180.177], ["M6", 48.900, 174.777], ["M6", 48.900, 169.377], ["M6", 48.900, 163.977], ["M6", 48.900, 158.577], ["M6", 48.900, 153.177],
  ["M6", 48.900, 147.777], ["M6", 48.900, 142.377], ["M6", 48.900, 136.977], ["M6", 48.900, 131.577], ["M6", 48.900, 126.177], ["M6", 48.900, 120.777], ["M6", 48.900, 115.377], ["M6", 48.900, 109.977],
  ["M6", 48.900, 104.577], ["M6", 48.900, 99.177], ["M6", 48.900, 93.777], ["M6", 48.900, 88.377], ["M6", 48.900, 82.977], ["M6", 48.900, 77.577], ["M6", 48.900, 72.177], ["M6", 48.900, 66.777],
  ["M6", 48.900, 61.377], ["M6", 48.900, 55.977], ["M6", 48.900, 50.577], ["M6", 48.900, 45.177], ["M6", 48.900, 39.777], ["M6", 48.900, 34.377], ["M6", 48.900, 28.977], ["M6", 48.900, 23.577],
  ["M6", 48.900, 18.177], ["M6", 48.900, 12.777], ["M6", 48.900, 7.377], ["M6", 48.900, 1.977], ["M6", 61.700, 185.577], ["M6", 61.700, 180.177], ["M6", 61.700, 174.777], ["M6", 61.700, 169.377],
  ["M6", 61.700, 163.977], ["M6", 61.700, 158.577], ["M6", 61.700, 153.177], ["M6", 61.700, 147.777], ["M6", 61.700, 142.377], ["M6", 61.700, 136.977], ["M6", 61.700, 131.577], ["M6", 61.700, 126.177],
  ["M6", 61.700, 120.777], ["M6", 61.700, 115.377], ["M6", 61.700, 109.977], ["M6", 61.700, 104.577], ["M6", 61.700, 99.177], ["M6", 61.700, 93.777], ["M6", 61.700, 88.377], ["M6", 61.700, 82.977],
  ["M6", 61.700, 77.577], ["M6", 61.700, 72.177], ["M6", 61.700, 66.777], ["M6", 61.700, 61.377], ["M6", 61.700, 55.977], ["M6", 61.700, 50.577], ["M6", 61.700, 45.177], ["M6", 61.700, 39.777],
  ["M6", 61.700, 34.377], ["M6", 61.700, 28.977], ["M6", 61.700, 23.577], ["M6", 61.700, 18.177], ["M6", 61.700, 12.777], ["M6", 61.700, 7.377], ["M6", 61.700, 1.977], ["M6", 74.500, 185.577],
  ["M6", 74.500, 180.177], ["M6", 74.500, 174.777], ["M6", 74.500, 169.377], ["M6", 74.500, 163.977], ["M6", 74.500, 158.577], ["M6", 74.500, 153.177], ["M6", 74.500, 147.777], ["M6", 74.500, 142.377],
  ["M6", 74.500, 136.977], ["M6", 74.500, 131.577], ["M6", 74.500, 126.177], ["M6", 74.500, 120.777], ["M6", 74.500, 115.377], ["M6", 74.500, 109.977], ["M6", 74.500, 104.577], ["M6", 74.500, 99.177],
  ["M6", 74.500, 93.777], ["M6", 74.500, 88.377], ["M6", 74.500, 82.977], ["M6", 74.500, 77.577], ["M6", 74.500, 72.177], ["M6", 74.500, 66.777], ["M6", 74.500, 61.377], ["M6", 74.500, 55.977],
  ["M6", 74.500, 50.577], ["M6", 74.500, 45.177], ["M6", 74.500, 39.777], ["M6", 74.500, 34.377], ["M6", 74.500, 28.977], ["M6", 74.500, 23.577], ["M6", 74.500, 18.177], ["M6", 74.500, 12.777],
  ["M6", 74.500, 7.377], ["M6", 74.500, 1.977], ["M6", 87.300, 185.577], ["M6", 87.300, 180.177], ["M6", 87.300, 174.777], ["M6", 87.300, 169.377], ["M6", 87.300, 163.977], ["M6", 87.300, 158.577],
  ["M6", 87.300, 153.177], ["M6", 87.300, 147.777], ["M6", 87.300, 142.377], ["M6", 87.300, 136.977], ["M6", 87.300, 131.577], ["M6", 87.300, 126.177], ["M6", 87.300, 120.777], ["M6", 87.300, 115.377],
  ["M6", 87.300, 109.977], ["M6", 87.300, 104.577], ["M6", 87.300, 99.177], ["M6", 87.300, 93.777], ["M6", 87.300, 88.377], ["M6", 87.300, 82.977], ["M6", 87.300, 77.577], ["M6", 87.300, 72.177],
  ["M6", 87.300, 66.777], ["M6", 87.300, 61.377], ["M6", 87.300, 55.977], ["M6", 87.300, 50.577], ["M6", 87.300, 45.177], ["M6", 87.300, 39.777], ["M6", 87.300, 34.377], ["M6", 87.300, 28.977],
  ["M6", 87.300, 23.577], ["M6", 87.300, 18.177], ["M6", 87.300, 12.777], ["M6", 87.300, 7.377], ["M6", 87.300, 1.977], ["M6", 100.100, 185.577], ["M6", 100.100, 180.177], ["M6", 100.100, 174.777],
  ["M6", 100.100, 169.377], ["M6", 100.100, 163.977], ["M6", 100.100, 158.577], ["M6", 100.100, 153.177], ["M6", 100.100, 147.777], ["M6", 100.100, 142.377], ["M6", 100.100, 136.977], ["M6", 100.100, 131.577],
  ["M6", 100.100, 126.177], ["M6", 100.100, 120.777], ["M6", 100.100, 115.377], ["M6", 100.100, 109.977], ["M6", 100.100, 104.577], ["M6", 100.100, 99.177], ["M6", 100.100, 93.777], ["M6", 100.100, 88.377],
  ["M6", 100.100, 82.977], ["M6", 100.100, 77.577], ["M6", 100.100, 72.177], ["M6", 100.100, 66.777], ["M6", 100.100, 61.377], ["M6", 100.100, 55.977], ["M6", 100.100, 50.577], ["M6", 100.100, 45.177],
  ["M6", 100.100, 39.777], ["M6", 100.100, 34.377], ["M6", 100.100, 28.977], ["M6", 100.100, 23.577], ["M6", 100.100, 18.177], ["M6", 100.100, 12.777], ["M6", 100.100, 7.377], ["M6", 100.100, 1.977],
]
sources.VSS = [
  ["M6", 9.056, 185.193], ["M6", 9.056, 179.793], ["M6", 9.056, 174.393], ["M6", 9.056, 168.993], ["M6", 9.056, 163.593], ["M6", 9.056, 158.193], ["M6", 9.056, 152.793], ["M6", 9.056, 147.393],
  ["M6", 9.056, 141.993], ["M6", 9.056, 136.593], ["M6", 9.056, 131.193], ["M6", 9.056, 125.793], ["M6", 9.056, 120.393], ["M6", 9.056, 114.993], ["M6", 9.056, 109.593], ["M6", 9.056, 104.193],
  ["M6", 9.056, 98.793], ["M6", 9.056, 93.393], ["M6", 9.056, 87.993], ["M6", 9.056, 82.593], ["M6", 9.056, 77.193], ["M6", 9.056, 71.793], ["M6", 9.056, 66.393], ["M6", 9.056, 60.993],
  ["M6", 9.056, 55.593], ["M6", 9.056, 50.193], ["M6", 9.056, 44.793], ["M6", 9.056, 39.393], ["M6", 9.056, 33.993], ["M6", 9.056, 28.593], ["M6", 9.056, 23.193], ["M6", 9.056, 17.793],
  ["M6", 9.056, 12.393], ["M6", 9.056, 6.993], ["M6", 9.056, 1.593], ["M6", 21.856, 185.193], ["M6", 21.856, 179.793], ["M6", 21.856, 174.393], ["M6", 21.856, 168.993], ["M6", 21.856, 163.593],
  ["M6", 21.856, 158.193], ["M6", 21.856, 152.793], ["M6", 21.856, 147.393], ["M6", 21.856, 141.993], ["M6", 21.856, 136.593], ["M6", 21.856, 131.193], ["M6", 21.856, 125.793], ["M6", 21.856, 120.393],
  ["M6", 21.856, 114.993], ["M6", 21.856, 109.593], ["M6", 21.856, 104.193], ["M6", 21.856, 98.793], ["M6", 21.856, 93.393], ["M6", 21.856, 87.993], ["M6", 21.856, 82.593], ["M6", 21.856, 77.193],
  ["M6", 21.856, 71.793], ["M6", 21.856, 66.393], ["M6", 21.856, 60.993], ["M6", 21.856, 55.593], ["M6", 21.856, 50.193], ["M6", 21.856, 44.793], ["M6", 21.856, 39.393], ["M6", 21.856, 33.993],
  ["M6", 21.856, 28.593], ["M6", 21.856, 23.193], ["M6", 21.856, 17.793], ["M6", 21.856, 12.393], ["M6", 21.856, 6.993], ["M6", 21.856, 1.593], ["M6", 34.656, 185.193], ["M6", 34.656, 179.793],
  ["M6", 34.656, 174.393], ["M6", 34.656, 168.993], ["M6", 34.656, 163.593], ["M6", 34.656, 158.193], ["M6", 34.656, 152.793], ["M6", 34.656, 147.393], ["M6", 34.656, 141.993], ["M6", 34.656, 136.593],
  ["M6", 34.656, 131.193], ["M6", 34.656, 125.793], ["M6", 34.656, 120.393], ["M6", 34.656, 114.993], ["M6", 34.656, 109.593], ["M6", 34.656, 104.193], ["M6", 34.656, 98.793], ["M6", 34.656, 93.393],
  ["M6", 34.656, 87.993], ["M6", 34.656, 82.593], ["M6", 34.656, 77.193], ["M6", 34.656, 71.793], ["M6", 34.656, 66.393], ["M6", 34.656, 60.993], ["M6", 34.656, 55.593], ["M6", 34.656, 50.193],
  ["M6", 34.656, 44.793], ["M6", 34.656, 39.393], ["M6", 34.656, 33.993], ["M6", 34.656, 28.593], ["M6", 34.656, 23.193], ["M6", 34.656, 17.793], ["M6", 34.656, 12.393], ["M6", 34.656, 6.993],
  ["M6", 34.656, 1.593], ["M6", 47.456, 185.193], ["M6", 47.456, 179.793], ["M6", 47.456, 174.393], ["M6", 47.456, 168.993], ["M6", 47.456, 163.593], ["M6", 47.456, 158.193], ["M6", 47.456, 152.793],
  ["M6", 47.456, 147.393], ["M6", 47.456, 141.993], ["M6", 47.456, 136.593], ["M6", 47.456, 131.193], ["M6", 47.456, 125.793], ["M6", 47.456, 120.393], ["M6", 47.456, 114.993], ["M6", 47.456, 109.593],
  ["M6", 47.456, 104.193], ["M6", 47.456, 98.793], ["M6", 47.456, 93.393], ["M6", 47.456, 87.993], ["M6", 47.456, 82.593], ["M6", 47.456, 77.193], ["M6", 47.456, 71.793], ["M6", 47.456, 66.393],
  ["M6", 47.456, 60.993], ["M6", 47.456, 55.593], ["M6", 47.456, 50.193], ["M6", 47.456, 44.793], ["M6", 47.456, 39.393], ["M6", 47.456, 33.993], ["M6", 47.456, 28.593], ["M6", 47.456, 23.193],
  ["M6", 47.456, 17.793], ["M6", 47.456, 12.393], ["M6", 47.456, 6.993], ["M6", 47.456, 1.593], ["M6", 60.256, 185.193], ["M6", 60.256, 179.793], ["M6", 60.256, 174.393], ["M6", 60.256, 168.993],
  ["M6", 60.256, 163.593], ["M6", 60.256, 158.193], ["M6", 60.256, 152.793], ["M6", 60.256, 147.393], ["M6", 60.256, 141.993], ["M6", 60.256, 136.593], ["M6", 60.256, 131.193], ["M6", 60.256, 125.793],
  ["M6", 60.256, 120.393], ["M6", 60.256, 114.993], ["M6", 60.256, 109.593], ["M6", 60.256, 104.193], ["M6", 60.256, 98.793], ["M6", 60.256, 93.393], ["M6", 60.256, 87.993], ["M6", 60.256, 82.593],
  ["M6", 60.256, 77.193], ["M6", 60.256, 71.793], ["M6", 60.256, 66.393], ["M6", 60.256, 60.993], ["M6", 60.256, 55.593], ["M6", 60.256, 50.193], ["M6", 60.256, 44.793], ["M6", 60.256, 39.393],
  ["M6", 60.256, 33.993], ["M6", 60.256, 28.593], ["M6", 60.256, 23.193], ["M6", 60.256, 17.793], ["M6", 60.256, 12.393], ["M6", 60.256, 6.993], ["M6", 60.256, 1.593], ["M6", 73.056, 185.193],
  ["M6", 73.056, 179.793], ["M6", 73.056, 174.393], ["M6", 73.056, 168.993], ["M6", 73.056, 163.593], ["M6", 73.056, 158.193], ["M6", 73.056, 152.793], ["M6", 73.056, 147.393], ["M6", 73.056, 141.993],
  ["M6", 73.056, 136.593], ["M6", 73.056, 131.193], ["M6", 73.056, 125.793], ["M6", 73.056, 120.393], ["M6", 73.056, 114.993], ["M6", 73.056, 109.593], ["M6", 73.056, 104.193], ["M6", 73.056, 98.793],
  ["M6", 73.056, 93.393], ["M6", 73.056, 87.993], ["M6", 73.056, 82.593], ["M6", 73.056, 77.193], ["M6", 73.056, 71.793], ["M6", 73.056, 66.393], ["M6", 73.056, 60.993], ["M6", 73.056, 55.593],
  ["M6", 73.056, 50.193], ["M6", 73.056, 44.793], ["M6", 73.056, 39.393], ["M6", 73.056, 33.993], ["M6", 73.056, 28.593], ["M6", 73.056, 23.193], ["M6", 73.056, 17.793], ["M6", 73.056, 12.393],
  ["M6", 73.056, 6.993], ["M6", 73.056, 1.593], ["M6", 85.856, 185.193], ["M6", 85.856, 179.793], ["M6", 85.856, 174.393], ["M6", 85.856, 168.993], ["M6", 85.856, 163.593], ["M6", 85.856, 158.193],
  ["M6", 85.856, 152.793], ["M6", 85.856, 147.393], ["M6", 85.856, 141.993], ["M6", 85.856, 136.593], ["M6", 85.856, 131.193], ["M6", 85.856, 125.793], ["M6", 85.856, 120.393], ["M6", 85.856, 114.993],
  ["M6", 85.856, 109.593], ["M6", 85.856, 104.193], ["M6", 85.856, 98.793], ["M6", 85.856, 93.393], ["M6", 85.856, 87.993], ["M6", 85.856, 82.593], ["M6", 85.856, 77.193], ["M6", 85.856, 71.793],
  ["M6", 85.856, 66.393], ["M6", 85.856, 60.993], ["M6", 85.856, 55.593], ["M6", 85.856, 50.193], ["M6", 85.856, 44.793], ["M6", 85.856, 39.393], ["M6", 85.856, 33.993], ["M6", 85.856, 28.593],
  ["M6", 85.856, 23.193], ["M6", 85.856, 17.793], ["M6", 85.856, 12.393], ["M6", 85.856, 6.993], ["M6", 85.856, 1.593], ["M6", 98.656, 185.193], ["M6", 98.656, 179.793], ["M6", 98.656, 174.393],
  ["M6", 98.656, 168.993], ["M6", 98.656, 163.593], ["M6", 98.656, 158.193], ["M6", 98.656, 152.793], ["M6", 98.656, 147.393], ["M6", 98.656, 141.993], ["M6", 98.656, 136.593], ["M6", 98.656, 131.193],
  ["M6", 98.656, 125.793], ["M6", 98.656, 120.393], ["M6", 98.656, 114.993], ["M6", 98.656, 109.593], ["M6", 98.656, 104.193], ["M6", 98.656, 98.793], ["M6", 98.656, 93.393], ["M6", 98.656, 87.993],
  ["M6", 98.656, 82.593], ["M6", 98.656, 77.193], ["M6", 98.656, 71.793], ["M6", 98.656, 66.393], ["M6", 98.656, 60.993], ["M6", 98.656, 55.593], ["M6", 98.656, 50.193], ["M6", 98.656, 44.793],
  ["M6", 98.656, 39.393], ["M6", 98.656, 33.993], ["M6", 98.656, 28.593], ["M6", 98.656, 23.193], ["M6", 98.656, 17.793], ["M6", 98.656, 12.393], ["M6", 98.656, 6.993], ["M6", 98.656, 1.593],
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
