include = "signoff/dvs_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dvs_top/synth/dvs_top.synth.v"
odb = "build/dvs_top/final/dvs_top.odb"
gds = "build/dvs_top/final/dvs_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dvs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dvs_top.shift.sdc"]

# Scan flops are swapped in and the top's own chains stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the back end swaps every flop of the top for its scan twin and stitches chains 0 to 3 by placement"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# The hardened tile, from its own flow
[[macro]]
name = "dvs_tile"
lef = "build/dvs_tile/views/dvs_tile.lef"
gds = "build/dvs_tile/final/dvs_tile.gds"
lib = { slow = "build/dvs_tile/views/dvs_tile_slow.lib", typical = "build/dvs_tile/views/dvs_tile_typical.lib", fast = "build/dvs_tile/views/dvs_tile_fast.lib" }

# Bump feed points, written by flow/dvs_top/power_sources.tcl from the top's grid
# (30 VDD and 30 VSS bumps of 16 um, 50 um apart on each rail)
[power]
# Power over the sustained traffic of the workload run, not the wait for the
# configuration orbit's gap that comes before it
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["M9", 27.280, 24.215],
  ["M9", 27.280, 28.215],
  ["M9", 27.280, 32.215],
  ["M9", 27.280, 36.215],
  ["M9", 27.280, 40.215],
  ["M9", 21.680, 24.215],
  ["M9", 21.680, 28.215],
  ["M9", 21.680, 32.215],
  ["M9", 21.680, 36.215],
  ["M9", 21.680, 40.215],
  ["M9", 16.080, 24.215],
  ["M9", 16.080, 28.215],
  ["M9", 16.080, 32.215],
  ["M9", 16.080, 36.215],
  ["M9", 16.080, 40.215],
  ["M9", 27.280, 74.215],
  ["M9", 27.280, 78.215],
  ["M9", 27.280, 82.215],
  ["M9", 27.280, 86.215],
  ["M9", 27.280, 90.215],
  ["M9", 21.680, 74.215],
  ["M9", 21.680, 78.215],
  ["M9", 21.680, 82.215],
  ["M9", 21.680, 86.215],
  ["M9", 21.680, 90.215],
  ["M9", 16.080, 74.215],
  ["M9", 16.080, 78.215],
  ["M9", 16.080, 82.215],
  ["M9", 16.080, 86.215],
  ["M9", 16.080, 90.215],
  ["M9", 27.280, 124.215],
  ["M9", 27.280, 128.215],
  ["M9", 27.280, 132.215],
  ["M9", 27.280, 136.215],
  ["M9", 27.280, 140.215],
  ["M9", 21.680, 124.215],
  ["M9", 21.680, 128.215],
  ["M9", 21.680, 132.215],
  ["M9", 21.680, 136.215],
  ["M9", 21.680, 140.215],
  ["M9", 16.080, 124.215],
  ["M9", 16.080, 128.215],
  ["M9", 16.080, 132.215],
  ["M9", 16.080, 136.215],
  ["M9", 16.080, 140.215],
  ["M9", 77.680, 24.215],
  ["M9", 77.680, 28.215],
  ["M9", 77.680, 32.215],
  ["M9", 77.680, 36.215],
  ["M9", 77.680, 40.215],
  ["M9", 72.080, 24.215],
  ["M9", 72.080, 28.215],
  ["M9", 72.080, 32.215],
  ["M9", 72.080, 36.215],
  ["M9", 72.080, 40.215],
  ["M9", 66.480, 24.215],
  ["M9", 66.480, 28.215],
  ["M9", 66.480, 32.215],
  ["M9", 66.480, 36.215],
  ["M9", 66.480, 40.215],
  ["M9", 77.680, 74.215],
  ["M9", 77.680, 78.215],
  ["M9", 77.680, 82.215],
  ["M9", 77.680, 86.215],
  ["M9", 77.680, 90.215],
  ["M9", 72.080, 74.215],
  ["M9", 72.080, 78.215],
  ["M9", 72.080, 82.215],
  ["M9", 72.080, 86.215],
  ["M9", 72.080, 90.215],
  ["M9", 66.480, 74.215],
  ["M9", 66.480, 78.215],
  ["M9", 66.480, 82.215],
  ["M9", 66.480, 86.215],
  ["M9", 66.480, 90.215],
  ["M9", 77.680, 124.215],
  ["M9", 77.680, 128.215],
  ["M9", 77.680, 132.215],
  ["M9", 77.680, 136.215],
  ["M9", 77.680, 140.215],
  ["M9", 72.080, 124.215],
  ["M9", 72.080, 128.215],
  ["M9", 72.080, 132.215],
  ["M9", 72.080, 136.215],
  ["M9", 72.080, 140.215],
  ["M9", 66.480, 124.215],
  ["M9", 66.480, 128.215],
  ["M9", 66.480, 132.215],
  ["M9", 66.480, 136.215],
  ["M9", 66.480, 140.215],
  ["M9", 122.480, 24.215],
  ["M9", 122.480, 28.215],
  ["M9", 122.480, 32.215],
  ["M9", 122.480, 36.215],
  ["M9", 122.480, 40.215],
  ["M9", 116.880, 24.215],
  ["M9", 116.880, 28.215],
  ["M9", 116.880, 32.215],
  ["M9", 116.880, 36.215],
  ["M9", 116.880, 40.215],
  ["M9", 122.480, 74.215],
  ["M9", 122.480, 78.215],
  ["M9", 122.480, 82.215],
  ["M9", 122.480, 86.215],
  ["M9", 122.480, 90.215],
  ["M9", 116.880, 74.215],
  ["M9", 116.880, 78.215],
  ["M9", 116.880, 82.215],
  ["M9", 116.880, 86.215],
  ["M9", 116.880, 90.215],
  ["M9", 122.480, 124.215],
  ["M9", 122.480, 128.215],
  ["M9", 122.480, 132.215],
  ["M9", 122.480, 136.215],
  ["M9", 122.480, 140.215],
  ["M9", 116.880, 124.215],
  ["M9", 116.880, 128.215],
  ["M9", 116.880, 132.215],
  ["M9", 116.880, 136.215],
  ["M9", 116.880, 140.215],
  ["M9", 172.880, 24.215],
  ["M9", 172.880, 28.215],
  ["M9", 172.880, 32.215],
  ["M9", 172.880, 36.215],
  ["M9", 172.880, 40.215],
  ["M9", 167.280, 24.215],
  ["M9", 167.280, 28.215],
  ["M9", 167.280, 32.215],
  ["M9", 167.280, 36.215],
  ["M9", 167.280, 40.215],
  ["M9", 172.880, 74.215],
  ["M9", 172.880, 78.215],
  ["M9", 172.880, 82.215],
  ["M9", 172.880, 86.215],
  ["M9", 172.880, 90.215],
  ["M9", 167.280, 74.215],
  ["M9", 167.280, 78.215],
  ["M9", 167.280, 82.215],
  ["M9", 167.280, 86.215],
  ["M9", 167.280, 90.215],
  ["M9", 172.880, 124.215],
  ["M9", 172.880, 128.215],
  ["M9", 172.880, 132.215],
  ["M9", 172.880, 136.215],
  ["M9", 172.880, 140.215],
  ["M9", 167.280, 124.215],
  ["M9", 167.280, 128.215],
  ["M9", 167.280, 132.215],
  ["M9", 167.280, 136.215],
  ["M9", 167.280, 140.215],
  ["M9", 223.280, 24.215],
  ["M9", 223.280, 28.215],
  ["M9", 223.280, 32.215],
  ["M9", 223.280, 36.215],
  ["M9", 223.280, 40.215],
  ["M9", 217.680, 24.215],
  ["M9", 217.680, 28.215],
  ["M9", 217.680, 32.215],
  ["M9", 217.680, 36.215],
  ["M9", 217.680, 40.215],
  ["M9", 212.080, 24.215],
  ["M9", 212.080, 28.215],
  ["M9", 212.080, 32.215],
  ["M9", 212.080, 36.215],
  ["M9", 212.080, 40.215],
  ["M9", 223.280, 74.215],
  ["M9", 223.280, 78.215],
  ["M9", 223.280, 82.215],
  ["M9", 223.280, 86.215],
  ["M9", 223.280, 90.215],
  ["M9", 217.680, 74.215],
  ["M9", 217.680, 78.215],
  ["M9", 217.680, 82.215],
  ["M9", 217.680, 86.215],
  ["M9", 217.680, 90.215],
  ["M9", 212.080, 74.215],
  ["M9", 212.080, 78.215],
  ["M9", 212.080, 82.215],
  ["M9", 212.080, 86.215],
  ["M9", 212.080, 90.215],
  ["M9", 223.280, 124.215],
  ["M9", 223.280, 128.215],
  ["M9", 223.280, 132.215],
  ["M9", 223.280, 136.215],
  ["M9", 223.280, 140.215],
  ["M9", 217.680, 124.215],
  ["M9", 217.680, 128.215],
  ["M9", 217.680, 132.215],
  ["M9", 217.680, 136.215],
  ["M9", 217.680, 140.215],
  ["M9", 212.080, 124.215],
  ["M9", 212.080, 128.215],
  ["M9", 212.080, 132.215],
  ["M9", 212.080, 136.215],
  ["M9", 212.080, 140.215],
  ["M9", 273.680, 24.215],
  ["M9", 273.680, 28.215],
  ["M9", 273.680, 32.215],
  ["M9", 273.680, 36.215],
  ["M9", 273.680, 40.215],
  ["M9", 268.080, 24.215],
  ["M9", 268.080, 28.215],
  ["M9", 268.080, 32.215],
  ["M9", 268.080, 36.215],
  ["M9", 268.080, 40.215],
  ["M9", 262.480, 24.215],
  ["M9", 262.480, 28.215],
  ["M9", 262.480, 32.215],
  ["M9", 262.480, 36.215],
  ["M9", 262.480, 40.215],
  ["M9", 273.680, 74.215],
  ["M9", 273.680, 78.215],
  ["M9", 273.680, 82.215],
  ["M9", 273.680, 86.215],
  ["M9", 273.680, 90.215],
  ["M9", 268.080, 74.215],
  ["M9", 268.080, 78.215],
  ["M9", 268.080, 82.215],
  ["M9", 268.080, 86.215],
  ["M9", 268.080, 90.215],
  ["M9", 262.480, 74.215],
  ["M9", 262.480, 78.215],
  ["M9", 262.480, 82.215],
  ["M9", 262.480, 86.215],
  ["M9", 262.480, 90.215],
  ["M9", 273.680, 124.215],
  ["M9", 273.680, 128.215],
  ["M9", 273.680, 132.215],
  ["M9", 273.680, 136.215],
  ["M9", 273.680, 140.215],
  ["M9", 268.080, 124.215],
  ["M9", 268.080, 128.215],
  ["M9", 268.080, 132.215],
  ["M9", 268.080, 136.215],
  ["M9", 268.080, 140.215],
  ["M9", 262.480, 124.215],
  ["M9", 262.480, 128.215],
  ["M9", 262.480, 132.215],
  ["M9", 262.480, 136.215],
  ["M9", 262.480, 140.215],
  ["M9", 324.080, 24.215],
  ["M9", 324.080, 28.215],
  ["M9", 324.080, 32.215],
  ["M9", 324.080, 36.215],
  ["M9", 324.080, 40.215],
  ["M9", 318.480, 24.215],
  ["M9", 318.480, 28.215],
  ["M9", 318.480, 32.215],
  ["M9", 318.480, 36.215],
  ["M9", 318.480, 40.215],
  ["M9", 312.880, 24.215],
  ["M9", 312.880, 28.215],
  ["M9", 312.880, 32.215],
  ["M9", 312.880, 36.215],
  ["M9", 312.880, 40.215],
  ["M9", 324.080, 74.215],
  ["M9", 324.080, 78.215],
  ["M9", 324.080, 82.215],
  ["M9", 324.080, 86.215],
  ["M9", 324.080, 90.215],
  ["M9", 318.480, 74.215],
  ["M9", 318.480, 78.215],
  ["M9", 318.480, 82.215],
  ["M9", 318.480, 86.215],
  ["M9", 318.480, 90.215],
  ["M9", 312.880, 74.215],
  ["M9", 312.880, 78.215],
  ["M9", 312.880, 82.215],
  ["M9", 312.880, 86.215],
  ["M9", 312.880, 90.215],
  ["M9", 324.080, 124.215],
  ["M9", 324.080, 128.215],
  ["M9", 324.080, 132.215],
  ["M9", 324.080, 136.215],
  ["M9", 324.080, 140.215],
  ["M9", 318.480, 124.215],
  ["M9", 318.480, 128.215],
  ["M9", 318.480, 132.215],
  ["M9", 318.480, 136.215],
  ["M9", 318.480, 140.215],
  ["M9", 312.880, 124.215],
  ["M9", 312.880, 128.215],
  ["M9", 312.880, 132.215],
  ["M9", 312.880, 136.215],
  ["M9", 312.880, 140.215],
  ["M9", 374.480, 24.215],
  ["M9", 374.480, 28.215],
  ["M9", 374.480, 32.215],
  ["M9", 374.480, 36.215],
  ["M9", 374.480, 40.215],
  ["M9", 368.880, 24.215],
  ["M9", 368.880, 28.215],
  ["M9", 368.880, 32.215],
  ["M9", 368.880, 36.215],
  ["M9", 368.880, 40.215],
  ["M9", 363.280, 24.215],
  ["M9", 363.280, 28.215],
  ["M9", 363.280, 32.215],
  ["M9", 363.280, 36.215],
  ["M9", 363.280, 40.215],
  ["M9", 374.480, 74.215],
  ["M9", 374.480, 78.215],
  ["M9", 374.480, 82.215],
  ["M9", 374.480, 86.215],
  ["M9", 374.480, 90.215],
  ["M9", 368.880, 74.215],
  ["M9", 368.880, 78.215],
  ["M9", 368.880, 82.215],
  ["M9", 368.880, 86.215],
  ["M9", 368.880, 90.215],
  ["M9", 363.280, 74.215],
  ["M9", 363.280, 78.215],
  ["M9", 363.280, 82.215],
  ["M9", 363.280, 86.215],
  ["M9", 363.280, 90.215],
  ["M9", 374.480, 124.215],
  ["M9", 374.480, 128.215],
  ["M9", 374.480, 132.215],
  ["M9", 374.480, 136.215],
  ["M9", 374.480, 140.215],
  ["M9", 368.880, 124.215],
  ["M9", 368.880, 128.215],
  ["M9", 368.880, 132.215],
  ["M9", 368.880, 136.215],
  ["M9", 368.880, 140.215],
  ["M9", 363.280, 124.215],
  ["M9", 363.280, 128.215],
  ["M9", 363.280, 132.215],
  ["M9", 363.280, 136.215],
  ["M9", 363.280, 140.215],
  ["M9", 424.880, 24.215],
  ["M9", 424.880, 28.215],
  ["M9", 424.880, 32.215],
  ["M9", 424.880, 36.215],
  ["M9", 424.880, 40.215],
  ["M9", 419.280, 24.215],
  ["M9", 419.280, 28.215],
  ["M9", 419.280, 32.215],
  ["M9", 419.280, 36.215],
  ["M9", 419.280, 40.215],
  ["M9", 413.680, 24.215],
  ["M9", 413.680, 28.215],
  ["M9", 413.680, 32.215],
  ["M9", 413.680, 36.215],
  ["M9", 413.680, 40.215],
  ["M9", 424.880, 74.215],
  ["M9", 424.880, 78.215],
  ["M9", 424.880, 82.215],
  ["M9", 424.880, 86.215],
  ["M9", 424.880, 90.215],
  ["M9", 419.280, 74.215],
  ["M9", 419.280, 78.215],
  ["M9", 419.280, 82.215],
  ["M9", 419.280, 86.215],
  ["M9", 419.280, 90.215],
  ["M9", 413.680, 74.215],
  ["M9", 413.680, 78.215],
  ["M9", 413.680, 82.215],
  ["M9", 413.680, 86.215],
  ["M9", 413.680, 90.215],
  ["M9", 424.880, 124.215],
  ["M9", 424.880, 128.215],
  ["M9", 424.880, 132.215],
  ["M9", 424.880, 136.215],
  ["M9", 424.880, 140.215],
  ["M9", 419.280, 124.215],
  ["M9", 419.280, 128.215],
  ["M9", 419.280, 132.215],
  ["M9", 419.280, 136.215],
  ["M9", 419.280, 140.215],
  ["M9", 413.680, 124.215],
  ["M9", 413.680, 128.215],
  ["M9", 413.680, 132.215],
  ["M9", 413.680, 136.215],
  ["M9", 413.680, 140.215],
  ["M9", 475.280, 24.215],
  ["M9", 475.280, 28.215],
  ["M9", 475.280, 32.215],
  ["M9", 475.280, 36.215],
  ["M9", 475.280, 40.215],
  ["M9", 469.680, 24.215],
  ["M9", 469.680, 28.215],
  ["M9", 469.680, 32.215],
  ["M9", 469.680, 36.215],
  ["M9", 469.680, 40.215],
  ["M9", 464.080, 24.215],
  ["M9", 464.080, 28.215],
  ["M9", 464.080, 32.215],
  ["M9", 464.080, 36.215],
  ["M9", 464.080, 40.215],
  ["M9", 475.280, 74.215],
  ["M9", 475.280, 78.215],
  ["M9", 475.280, 82.215],
  ["M9", 475.280, 86.215],
  ["M9", 475.280, 90.215],
  ["M9", 469.680, 74.215],
  ["M9", 469.680, 78.215],
  ["M9", 469.680, 82.215],
  ["M9", 469.680, 86.215],
  ["M9", 469.680, 90.215],
  ["M9", 464.080, 74.215],
  ["M9", 464.080, 78.215],
  ["M9", 464.080, 82.215],
  ["M9", 464.080, 86.215],
  ["M9", 464.080, 90.215],
  ["M9", 475.280, 124.215],
  ["M9", 475.280, 128.215],
  ["M9", 475.280, 132.215],
  ["M9", 475.280, 136.215],
  ["M9", 475.280, 140.215],
  ["M9", 469.680, 124.215],
  ["M9", 469.680, 128.215],
  ["M9", 469.680, 132.215],
  ["M9", 469.680, 136.215],
  ["M9", 469.680, 140.215],
  ["M9", 464.080, 124.215],
  ["M9", 464.080, 128.215],
  ["M9", 464.080, 132.215],
  ["M9", 464.080, 136.215],
  ["M9", 464.080, 140.215],
]
sources.VSS = [
  ["M9", 52.480, 24.215],
  ["M9", 52.480, 28.215],
  ["M9", 52.480, 32.215],
  ["M9", 52.480, 36.215],
  ["M9", 52.480, 40.215],
  ["M9", 46.880, 24.215],
  ["M9", 46.880, 28.215],
  ["M9", 46.880, 32.215],
  ["M9", 46.880, 36.215],
  ["M9", 46.880, 40.215],
  ["M9", 41.280, 24.215],
  ["M9", 41.280, 28.215],
  ["M9", 41.280, 32.215],
  ["M9", 41.280, 36.215],
  ["M9", 41.280, 40.215],
  ["M9", 52.480, 74.215],
  ["M9", 52.480, 78.215],
  ["M9", 52.480, 82.215],
  ["M9", 52.480, 86.215],
  ["M9", 52.480, 90.215],
  ["M9", 46.880, 74.215],
  ["M9", 46.880, 78.215],
  ["M9", 46.880, 82.215],
  ["M9", 46.880, 86.215],
  ["M9", 46.880, 90.215],
  ["M9", 41.280, 74.215],
  ["M9", 41.280, 78.215],
  ["M9", 41.280, 82.215],
  ["M9", 41.280, 86.215],
  ["M9", 41.280, 90.215],
  ["M9", 52.480, 124.215],
  ["M9", 52.480, 128.215],
  ["M9", 52.480, 132.215],
  ["M9", 52.480, 136.215],
  ["M9", 52.480, 140.215],
  ["M9", 46.880, 124.215],
  ["M9", 46.880, 128.215],
  ["M9", 46.880, 132.215],
  ["M9", 46.880, 136.215],
  ["M9", 46.880, 140.215],
  ["M9", 41.280, 124.215],
  ["M9", 41.280, 128.215],
  ["M9", 41.280, 132.215],
  ["M9", 41.280, 136.215],
  ["M9", 41.280, 140.215],
  ["M9", 97.280, 24.215],
  ["M9", 97.280, 28.215],
  ["M9", 97.280, 32.215],
  ["M9", 97.280, 36.215],
  ["M9", 97.280, 40.215],
  ["M9", 91.680, 24.215],
  ["M9", 91.680, 28.215],
  ["M9", 91.680, 32.215],
  ["M9", 91.680, 36.215],
  ["M9", 91.680, 40.215],
  ["M9", 97.280, 74.215],
  ["M9", 97.280, 78.215],
  ["M9", 97.280, 82.215],
  ["M9", 97.280, 86.215],
  ["M9", 97.280, 90.215],
  ["M9", 91.680, 74.215],
  ["M9", 91.680, 78.215],
  ["M9", 91.680, 82.215],
  ["M9", 91.680, 86.215],
  ["M9", 91.680, 90.215],
  ["M9", 97.280, 124.215],
  ["M9", 97.280, 128.215],
  ["M9", 97.280, 132.215],
  ["M9", 97.280, 136.215],
  ["M9", 97.280, 140.215],
  ["M9", 91.680, 124.215],
  ["M9", 91.680, 128.215],
  ["M9", 91.680, 132.215],
  ["M9", 91.680, 136.215],
  ["M9", 91.680, 140.215],
  ["M9", 147.680, 24.215],
  ["M9", 147.680, 28.215],
  ["M9", 147.680, 32.215],
  ["M9", 147.680, 36.215],
  ["M9", 147.680, 40.215],
  ["M9", 142.080, 24.215],
  ["M9", 142.080, 28.215],
  ["M9", 142.080, 32.215],
  ["M9", 142.080, 36.215],
  ["M9", 142.080, 40.215],
  ["M9", 147.680, 74.215],
  ["M9", 147.680, 78.215],
  ["M9", 147.680, 82.215],
  ["M9", 147.680, 86.215],
  ["M9", 147.680, 90.215],
  ["M9", 142.080, 74.215],
  ["M9", 142.080, 78.215],
  ["M9", 142.080, 82.215],
  ["M9", 142.080, 86.215],
  ["M9", 142.080, 90.215],
  ["M9", 147.680, 124.215],
  ["M9", 147.680, 128.215],
  ["M9", 147.680, 132.215],
  ["M9", 147.680, 136.215],
  ["M9", 147.680, 140.215],
  ["M9", 142.080, 124.215],
  ["M9", 142.080, 128.215],
  ["M9", 142.080, 132.215],
  ["M9", 142.080, 136.215],
  ["M9", 142.080, 140.215],
  ["M9", 198.080, 24.215],
  ["M9", 198.080, 28.215],
  ["M9", 198.080, 32.215],
  ["M9", 198.080, 36.215],
  ["M9", 198.080, 40.215],
  ["M9", 192.480, 24.215],
  ["M9", 192.480, 28.215],
  ["M9", 192.480, 32.215],
  ["M9", 192.480, 36.215],
  ["M9", 192.480, 40.215],
  ["M9", 186.880, 24.215],
  ["M9", 186.880, 28.215],
  ["M9", 186.880, 32.215],
  ["M9", 186.880, 36.215],
  ["M9", 186.880, 40.215],
  ["M9", 198.080, 74.215],
  ["M9", 198.080, 78.215],
  ["M9", 198.080, 82.215],
  ["M9", 198.080, 86.215],
  ["M9", 198.080, 90.215],
  ["M9", 192.480, 74.215],
  ["M9", 192.480, 78.215],
  ["M9", 192.480, 82.215],
  ["M9", 192.480, 86.215],
  ["M9", 192.480, 90.215],
  ["M9", 186.880, 74.215],
  ["M9", 186.880, 78.215],
  ["M9", 186.880, 82.215],
  ["M9", 186.880, 86.215],
  ["M9", 186.880, 90.215],
  ["M9", 198.080, 124.215],
  ["M9", 198.080, 128.215],
  ["M9", 198.080, 132.215],
  ["M9", 198.080, 136.215],
  ["M9", 198.080, 140.215],
  ["M9", 192.480, 124.215],
  ["M9", 192.480, 128.215],
  ["M9", 192.480, 132.215],
  ["M9", 192.480, 136.215],
  ["M9", 192.480, 140.215],
  ["M9", 186.880, 124.215],
  ["M9", 186.880, 128.215],
  ["M9", 186.880, 132.215],
  ["M9", 186.880, 136.215],
  ["M9", 186.880, 140.215],
  ["M9", 248.480, 24.215],
  ["M9", 248.480, 28.215],
  ["M9", 248.480, 32.215],
  ["M9", 248.480, 36.215],
  ["M9", 248.480, 40.215],
  ["M9", 242.880, 24.215],
  ["M9", 242.880, 28.215],
  ["M9", 242.880, 32.215],
  ["M9", 242.880, 36.215],
  ["M9", 242.880, 40.215],
  ["M9", 237.280, 24.215],
  ["M9", 237.280, 28.215],
  ["M9", 237.280, 32.215],
  ["M9", 237.280, 36.215],
  ["M9", 237.280, 40.215],
  ["M9", 248.480, 74.215],
  ["M9", 248.480, 78.215],
  ["M9", 248.480, 82.215],
  ["M9", 248.480, 86.215],
  ["M9", 248.480, 90.215],
  ["M9", 242.880, 74.215],
  ["M9", 242.880, 78.215],
  ["M9", 242.880, 82.215],
  ["M9", 242.880, 86.215],
  ["M9", 242.880, 90.215],
  ["M9", 237.280, 74.215],
  ["M9", 237.280, 78.215],
  ["M9", 237.280, 82.215],
  ["M9", 237.280, 86.215],
  ["M9", 237.280, 90.215],
  ["M9", 248.480, 124.215],
  ["M9", 248.480, 128.215],
  ["M9", 248.480, 132.215],
  ["M9", 248.480, 136.215],
  ["M9", 248.480, 140.215],
  ["M9", 242.880, 124.215],
  ["M9", 242.880, 128.215],
  ["M9", 242.880, 132.215],
  ["M9", 242.880, 136.215],
  ["M9", 242.880, 140.215],
  ["M9", 237.280, 124.215],
  ["M9", 237.280, 128.215],
  ["M9", 237.280, 132.215],
  ["M9", 237.280, 136.215],
  ["M9", 237.280, 140.215],
  ["M9", 298.880, 24.215],
  ["M9", 298.880, 28.215],
  ["M9", 298.880, 32.215],
  ["M9", 298.880, 36.215],
  ["M9", 298.880, 40.215],
  ["M9", 293.280, 24.215],
  ["M9", 293.280, 28.215],
  ["M9", 293.280, 32.215],
  ["M9", 293.280, 36.215],
  ["M9", 293.280, 40.215],
  ["M9", 287.680, 24.215],
  ["M9", 287.680, 28.215],
  ["M9", 287.680, 32.215],
  ["M9", 287.680, 36.215],
  ["M9", 287.680, 40.215],
  ["M9", 298.880, 74.215],
  ["M9", 298.880, 78.215],
  ["M9", 298.880, 82.215],
  ["M9", 298.880, 86.215],
  ["M9", 298.880, 90.215],
  ["M9", 293.280, 74.215],
  ["M9", 293.280, 78.215],
  ["M9", 293.280, 82.215],
  ["M9", 293.280, 86.215],
  ["M9", 293.280, 90.215],
  ["M9", 287.680, 74.215],
  ["M9", 287.680, 78.215],
  ["M9", 287.680, 82.215],
  ["M9", 287.680, 86.215],
  ["M9", 287.680, 90.215],
  ["M9", 298.880, 124.215],
  ["M9", 298.880, 128.215],
  ["M9", 298.880, 132.215],
  ["M9", 298.880, 136.215],
  ["M9", 298.880, 140.215],
  ["M9", 293.280, 124.215],
  ["M9", 293.280, 128.215],
  ["M9", 293.280, 132.215],
  ["M9", 293.280, 136.215],
  ["M9", 293.280, 140.215],
  ["M9", 287.680, 124.215],
  ["M9", 287.680, 128.215],
  ["M9", 287.680, 132.215],
  ["M9", 287.680, 136.215],
  ["M9", 287.680, 140.215],
  ["M9", 349.280, 24.215],
  ["M9", 349.280, 28.215],
  ["M9", 349.280, 32.215],
  ["M9", 349.280, 36.215],
  ["M9", 349.280, 40.215],
  ["M9", 343.680, 24.215],
  ["M9", 343.680, 28.215],
  ["M9", 343.680, 32.215],
  ["M9", 343.680, 36.215],
  ["M9", 343.680, 40.215],
  ["M9", 338.080, 24.215],
  ["M9", 338.080, 28.215],
  ["M9", 338.080, 32.215],
  ["M9", 338.080, 36.215],
  ["M9", 338.080, 40.215],
  ["M9", 349.280, 74.215],
  ["M9", 349.280, 78.215],
  ["M9", 349.280, 82.215],
  ["M9", 349.280, 86.215],
  ["M9", 349.280, 90.215],
  ["M9", 343.680, 74.215],
  ["M9", 343.680, 78.215],
  ["M9", 343.680, 82.215],
  ["M9", 343.680, 86.215],
  ["M9", 343.680, 90.215],
  ["M9", 338.080, 74.215],
  ["M9", 338.080, 78.215],
  ["M9", 338.080, 82.215],
  ["M9", 338.080, 86.215],
  ["M9", 338.080, 90.215],
  ["M9", 349.280, 124.215],
  ["M9", 349.280, 128.215],
  ["M9", 349.280, 132.215],
  ["M9", 349.280, 136.215],
  ["M9", 349.280, 140.215],
  ["M9", 343.680, 124.215],
  ["M9", 343.680, 128.215],
  ["M9", 343.680, 132.215],
  ["M9", 343.680, 136.215],
  ["M9", 343.680, 140.215],
  ["M9", 338.080, 124.215],
  ["M9", 338.080, 128.215],
  ["M9", 338.080, 132.215],
  ["M9", 338.080, 136.215],
  ["M9", 338.080, 140.215],
  ["M9", 399.680, 24.215],
  ["M9", 399.680, 28.215],
  ["M9", 399.680, 32.215],
  ["M9", 399.680, 36.215],
  ["M9", 399.680, 40.215],
  ["M9", 394.080, 24.215],
  ["M9", 394.080, 28.215],
  ["M9", 394.080, 32.215],
  ["M9", 394.080, 36.215],
  ["M9", 394.080, 40.215],
  ["M9", 388.480, 24.215],
  ["M9", 388.480, 28.215],
  ["M9", 388.480, 32.215],
  ["M9", 388.480, 36.215],
  ["M9", 388.480, 40.215],
  ["M9", 399.680, 74.215],
  ["M9", 399.680, 78.215],
  ["M9", 399.680, 82.215],
  ["M9", 399.680, 86.215],
  ["M9", 399.680, 90.215],
  ["M9", 394.080, 74.215],
  ["M9", 394.080, 78.215],
  ["M9", 394.080, 82.215],
  ["M9", 394.080, 86.215],
  ["M9", 394.080, 90.215],
  ["M9", 388.480, 74.215],
  ["M9", 388.480, 78.215],
  ["M9", 388.480, 82.215],
  ["M9", 388.480, 86.215],
  ["M9", 388.480, 90.215],
  ["M9", 399.680, 124.215],
  ["M9", 399.680, 128.215],
  ["M9", 399.680, 132.215],
  ["M9", 399.680, 136.215],
  ["M9", 399.680, 140.215],
  ["M9", 394.080, 124.215],
  ["M9", 394.080, 128.215],
  ["M9", 394.080, 132.215],
  ["M9", 394.080, 136.215],
  ["M9", 394.080, 140.215],
  ["M9", 388.480, 124.215],
  ["M9", 388.480, 128.215],
  ["M9", 388.480, 132.215],
  ["M9", 388.480, 136.215],
  ["M9", 388.480, 140.215],
  ["M9", 450.080, 24.215],
  ["M9", 450.080, 28.215],
  ["M9", 450.080, 32.215],
  ["M9", 450.080, 36.215],
  ["M9", 450.080, 40.215],
  ["M9", 444.480, 24.215],
  ["M9", 444.480, 28.215],
  ["M9", 444.480, 32.215],
  ["M9", 444.480, 36.215],
  ["M9", 444.480, 40.215],
  ["M9", 438.880, 24.215],
  ["M9", 438.880, 28.215],
  ["M9", 438.880, 32.215],
  ["M9", 438.880, 36.215],
  ["M9", 438.880, 40.215],
  ["M9", 450.080, 74.215],
  ["M9", 450.080, 78.215],
  ["M9", 450.080, 82.215],
  ["M9", 450.080, 86.215],
  ["M9", 450.080, 90.215],
  ["M9", 444.480, 74.215],
  ["M9", 444.480, 78.215],
  ["M9", 444.480, 82.215],
  ["M9", 444.480, 86.215],
  ["M9", 444.480, 90.215],
  ["M9", 438.880, 74.215],
  ["M9", 438.880, 78.215],
  ["M9", 438.880, 82.215],
  ["M9", 438.880, 86.215],
  ["M9", 438.880, 90.215],
  ["M9", 450.080, 124.215],
  ["M9", 450.080, 128.215],
  ["M9", 450.080, 132.215],
  ["M9", 450.080, 136.215],
  ["M9", 450.080, 140.215],
  ["M9", 444.480, 124.215],
  ["M9", 444.480, 128.215],
  ["M9", 444.480, 132.215],
  ["M9", 444.480, 136.215],
  ["M9", 444.480, 140.215],
  ["M9", 438.880, 124.215],
  ["M9", 438.880, 128.215],
  ["M9", 438.880, 132.215],
  ["M9", 438.880, 136.215],
  ["M9", 438.880, 140.215],
  ["M9", 500.480, 24.215],
  ["M9", 500.480, 28.215],
  ["M9", 500.480, 32.215],
  ["M9", 500.480, 36.215],
  ["M9", 500.480, 40.215],
  ["M9", 494.880, 24.215],
  ["M9", 494.880, 28.215],
  ["M9", 494.880, 32.215],
  ["M9", 494.880, 36.215],
  ["M9", 494.880, 40.215],
  ["M9", 489.280, 24.215],
  ["M9", 489.280, 28.215],
  ["M9", 489.280, 32.215],
  ["M9", 489.280, 36.215],
  ["M9", 489.280, 40.215],
  ["M9", 500.480, 74.215],
  ["M9", 500.480, 78.215],
  ["M9", 500.480, 82.215],
  ["M9", 500.480, 86.215],
  ["M9", 500.480, 90.215],
  ["M9", 494.880, 74.215],
  ["M9", 494.880, 78.215],
  ["M9", 494.880, 82.215],
  ["M9", 494.880, 86.215],
  ["M9", 494.880, 90.215],
  ["M9", 489.280, 74.215],
  ["M9", 489.280, 78.215],
  ["M9", 489.280, 82.215],
  ["M9", 489.280, 86.215],
  ["M9", 489.280, 90.215],
  ["M9", 500.480, 124.215],
  ["M9", 500.480, 128.215],
  ["M9", 500.480, 132.215],
  ["M9", 500.480, 136.215],
  ["M9", 500.480, 140.215],
  ["M9", 494.880, 124.215],
  ["M9", 494.880, 128.215],
  ["M9", 494.880, 132.215],
  ["M9", 494.880, 136.215],
  ["M9", 494.880, 140.215],
  ["M9", 489.280, 124.215],
  ["M9", 489.280, 128.215],
  ["M9", 489.280, 132.215],
  ["M9", 489.280, 136.215],
  ["M9", 489.280, 140.215],
]
