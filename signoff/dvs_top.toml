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
# (33 VDD and 30 VSS bumps of 16 um, 50 um apart on each rail)
[power]
# Power over the sustained traffic of the workload run, not the wait for the
# configuration orbit's gap that comes before it
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["M9", 16.080, 24.755],
  ["M9", 16.080, 28.755],
  ["M9", 16.080, 32.755],
  ["M9", 16.080, 36.755],
  ["M9", 16.080, 40.755],
  ["M9", 10.480, 24.755],
  ["M9", 10.480, 28.755],
  ["M9", 10.480, 32.755],
  ["M9", 10.480, 36.755],
  ["M9", 10.480, 40.755],
  ["M9", 4.880, 24.755],
  ["M9", 4.880, 28.755],
  ["M9", 4.880, 32.755],
  ["M9", 4.880, 36.755],
  ["M9", 4.880, 40.755],
  ["M9", 16.080, 74.755],
  ["M9", 16.080, 78.755],
  ["M9", 16.080, 82.755],
  ["M9", 16.080, 86.755],
  ["M9", 16.080, 90.755],
  ["M9", 10.480, 74.755],
  ["M9", 10.480, 78.755],
  ["M9", 10.480, 82.755],
  ["M9", 10.480, 86.755],
  ["M9", 10.480, 90.755],
  ["M9", 4.880, 74.755],
  ["M9", 4.880, 78.755],
  ["M9", 4.880, 82.755],
  ["M9", 4.880, 86.755],
  ["M9", 4.880, 90.755],
  ["M9", 16.080, 124.755],
  ["M9", 16.080, 128.755],
  ["M9", 16.080, 132.755],
  ["M9", 16.080, 136.755],
  ["M9", 16.080, 140.755],
  ["M9", 10.480, 124.755],
  ["M9", 10.480, 128.755],
  ["M9", 10.480, 132.755],
  ["M9", 10.480, 136.755],
  ["M9", 10.480, 140.755],
  ["M9", 4.880, 124.755],
  ["M9", 4.880, 128.755],
  ["M9", 4.880, 132.755],
  ["M9", 4.880, 136.755],
  ["M9", 4.880, 140.755],
  ["M9", 66.480, 24.755],
  ["M9", 66.480, 28.755],
  ["M9", 66.480, 32.755],
  ["M9", 66.480, 36.755],
  ["M9", 66.480, 40.755],
  ["M9", 60.880, 24.755],
  ["M9", 60.880, 28.755],
  ["M9", 60.880, 32.755],
  ["M9", 60.880, 36.755],
  ["M9", 60.880, 40.755],
  ["M9", 55.280, 24.755],
  ["M9", 55.280, 28.755],
  ["M9", 55.280, 32.755],
  ["M9", 55.280, 36.755],
  ["M9", 55.280, 40.755],
  ["M9", 66.480, 74.755],
  ["M9", 66.480, 78.755],
  ["M9", 66.480, 82.755],
  ["M9", 66.480, 86.755],
  ["M9", 66.480, 90.755],
  ["M9", 60.880, 74.755],
  ["M9", 60.880, 78.755],
  ["M9", 60.880, 82.755],
  ["M9", 60.880, 86.755],
  ["M9", 60.880, 90.755],
  ["M9", 55.280, 74.755],
  ["M9", 55.280, 78.755],
  ["M9", 55.280, 82.755],
  ["M9", 55.280, 86.755],
  ["M9", 55.280, 90.755],
  ["M9", 66.480, 124.755],
  ["M9", 66.480, 128.755],
  ["M9", 66.480, 132.755],
  ["M9", 66.480, 136.755],
  ["M9", 66.480, 140.755],
  ["M9", 60.880, 124.755],
  ["M9", 60.880, 128.755],
  ["M9", 60.880, 132.755],
  ["M9", 60.880, 136.755],
  ["M9", 60.880, 140.755],
  ["M9", 55.280, 124.755],
  ["M9", 55.280, 128.755],
  ["M9", 55.280, 132.755],
  ["M9", 55.280, 136.755],
  ["M9", 55.280, 140.755],
  ["M9", 111.280, 24.755],
  ["M9", 111.280, 28.755],
  ["M9", 111.280, 32.755],
  ["M9", 111.280, 36.755],
  ["M9", 111.280, 40.755],
  ["M9", 105.680, 24.755],
  ["M9", 105.680, 28.755],
  ["M9", 105.680, 32.755],
  ["M9", 105.680, 36.755],
  ["M9", 105.680, 40.755],
  ["M9", 111.280, 74.755],
  ["M9", 111.280, 78.755],
  ["M9", 111.280, 82.755],
  ["M9", 111.280, 86.755],
  ["M9", 111.280, 90.755],
  ["M9", 105.680, 74.755],
  ["M9", 105.680, 78.755],
  ["M9", 105.680, 82.755],
  ["M9", 105.680, 86.755],
  ["M9", 105.680, 90.755],
  ["M9", 111.280, 124.755],
  ["M9", 111.280, 128.755],
  ["M9", 111.280, 132.755],
  ["M9", 111.280, 136.755],
  ["M9", 111.280, 140.755],
  ["M9", 105.680, 124.755],
  ["M9", 105.680, 128.755],
  ["M9", 105.680, 132.755],
  ["M9", 105.680, 136.755],
  ["M9", 105.680, 140.755],
  ["M9", 161.680, 24.755],
  ["M9", 161.680, 28.755],
  ["M9", 161.680, 32.755],
  ["M9", 161.680, 36.755],
  ["M9", 161.680, 40.755],
  ["M9", 156.080, 24.755],
  ["M9", 156.080, 28.755],
  ["M9", 156.080, 32.755],
  ["M9", 156.080, 36.755],
  ["M9", 156.080, 40.755],
  ["M9", 161.680, 74.755],
  ["M9", 161.680, 78.755],
  ["M9", 161.680, 82.755],
  ["M9", 161.680, 86.755],
  ["M9", 161.680, 90.755],
  ["M9", 156.080, 74.755],
  ["M9", 156.080, 78.755],
  ["M9", 156.080, 82.755],
  ["M9", 156.080, 86.755],
  ["M9", 156.080, 90.755],
  ["M9", 161.680, 124.755],
  ["M9", 161.680, 128.755],
  ["M9", 161.680, 132.755],
  ["M9", 161.680, 136.755],
  ["M9", 161.680, 140.755],
  ["M9", 156.080, 124.755],
  ["M9", 156.080, 128.755],
  ["M9", 156.080, 132.755],
  ["M9", 156.080, 136.755],
  ["M9", 156.080, 140.755],
  ["M9", 212.080, 24.755],
  ["M9", 212.080, 28.755],
  ["M9", 212.080, 32.755],
  ["M9", 212.080, 36.755],
  ["M9", 212.080, 40.755],
  ["M9", 206.480, 24.755],
  ["M9", 206.480, 28.755],
  ["M9", 206.480, 32.755],
  ["M9", 206.480, 36.755],
  ["M9", 206.480, 40.755],
  ["M9", 200.880, 24.755],
  ["M9", 200.880, 28.755],
  ["M9", 200.880, 32.755],
  ["M9", 200.880, 36.755],
  ["M9", 200.880, 40.755],
  ["M9", 212.080, 74.755],
  ["M9", 212.080, 78.755],
  ["M9", 212.080, 82.755],
  ["M9", 212.080, 86.755],
  ["M9", 212.080, 90.755],
  ["M9", 206.480, 74.755],
  ["M9", 206.480, 78.755],
  ["M9", 206.480, 82.755],
  ["M9", 206.480, 86.755],
  ["M9", 206.480, 90.755],
  ["M9", 200.880, 74.755],
  ["M9", 200.880, 78.755],
  ["M9", 200.880, 82.755],
  ["M9", 200.880, 86.755],
  ["M9", 200.880, 90.755],
  ["M9", 212.080, 124.755],
  ["M9", 212.080, 128.755],
  ["M9", 212.080, 132.755],
  ["M9", 212.080, 136.755],
  ["M9", 212.080, 140.755],
  ["M9", 206.480, 124.755],
  ["M9", 206.480, 128.755],
  ["M9", 206.480, 132.755],
  ["M9", 206.480, 136.755],
  ["M9", 206.480, 140.755],
  ["M9", 200.880, 124.755],
  ["M9", 200.880, 128.755],
  ["M9", 200.880, 132.755],
  ["M9", 200.880, 136.755],
  ["M9", 200.880, 140.755],
  ["M9", 262.480, 24.755],
  ["M9", 262.480, 28.755],
  ["M9", 262.480, 32.755],
  ["M9", 262.480, 36.755],
  ["M9", 262.480, 40.755],
  ["M9", 256.880, 24.755],
  ["M9", 256.880, 28.755],
  ["M9", 256.880, 32.755],
  ["M9", 256.880, 36.755],
  ["M9", 256.880, 40.755],
  ["M9", 251.280, 24.755],
  ["M9", 251.280, 28.755],
  ["M9", 251.280, 32.755],
  ["M9", 251.280, 36.755],
  ["M9", 251.280, 40.755],
  ["M9", 262.480, 74.755],
  ["M9", 262.480, 78.755],
  ["M9", 262.480, 82.755],
  ["M9", 262.480, 86.755],
  ["M9", 262.480, 90.755],
  ["M9", 256.880, 74.755],
  ["M9", 256.880, 78.755],
  ["M9", 256.880, 82.755],
  ["M9", 256.880, 86.755],
  ["M9", 256.880, 90.755],
  ["M9", 251.280, 74.755],
  ["M9", 251.280, 78.755],
  ["M9", 251.280, 82.755],
  ["M9", 251.280, 86.755],
  ["M9", 251.280, 90.755],
  ["M9", 262.480, 124.755],
  ["M9", 262.480, 128.755],
  ["M9", 262.480, 132.755],
  ["M9", 262.480, 136.755],
  ["M9", 262.480, 140.755],
  ["M9", 256.880, 124.755],
  ["M9", 256.880, 128.755],
  ["M9", 256.880, 132.755],
  ["M9", 256.880, 136.755],
  ["M9", 256.880, 140.755],
  ["M9", 251.280, 124.755],
  ["M9", 251.280, 128.755],
  ["M9", 251.280, 132.755],
  ["M9", 251.280, 136.755],
  ["M9", 251.280, 140.755],
  ["M9", 312.880, 24.755],
  ["M9", 312.880, 28.755],
  ["M9", 312.880, 32.755],
  ["M9", 312.880, 36.755],
  ["M9", 312.880, 40.755],
  ["M9", 307.280, 24.755],
  ["M9", 307.280, 28.755],
  ["M9", 307.280, 32.755],
  ["M9", 307.280, 36.755],
  ["M9", 307.280, 40.755],
  ["M9", 301.680, 24.755],
  ["M9", 301.680, 28.755],
  ["M9", 301.680, 32.755],
  ["M9", 301.680, 36.755],
  ["M9", 301.680, 40.755],
  ["M9", 312.880, 74.755],
  ["M9", 312.880, 78.755],
  ["M9", 312.880, 82.755],
  ["M9", 312.880, 86.755],
  ["M9", 312.880, 90.755],
  ["M9", 307.280, 74.755],
  ["M9", 307.280, 78.755],
  ["M9", 307.280, 82.755],
  ["M9", 307.280, 86.755],
  ["M9", 307.280, 90.755],
  ["M9", 301.680, 74.755],
  ["M9", 301.680, 78.755],
  ["M9", 301.680, 82.755],
  ["M9", 301.680, 86.755],
  ["M9", 301.680, 90.755],
  ["M9", 312.880, 124.755],
  ["M9", 312.880, 128.755],
  ["M9", 312.880, 132.755],
  ["M9", 312.880, 136.755],
  ["M9", 312.880, 140.755],
  ["M9", 307.280, 124.755],
  ["M9", 307.280, 128.755],
  ["M9", 307.280, 132.755],
  ["M9", 307.280, 136.755],
  ["M9", 307.280, 140.755],
  ["M9", 301.680, 124.755],
  ["M9", 301.680, 128.755],
  ["M9", 301.680, 132.755],
  ["M9", 301.680, 136.755],
  ["M9", 301.680, 140.755],
  ["M9", 363.280, 24.755],
  ["M9", 363.280, 28.755],
  ["M9", 363.280, 32.755],
  ["M9", 363.280, 36.755],
  ["M9", 363.280, 40.755],
  ["M9", 357.680, 24.755],
  ["M9", 357.680, 28.755],
  ["M9", 357.680, 32.755],
  ["M9", 357.680, 36.755],
  ["M9", 357.680, 40.755],
  ["M9", 352.080, 24.755],
  ["M9", 352.080, 28.755],
  ["M9", 352.080, 32.755],
  ["M9", 352.080, 36.755],
  ["M9", 352.080, 40.755],
  ["M9", 363.280, 74.755],
  ["M9", 363.280, 78.755],
  ["M9", 363.280, 82.755],
  ["M9", 363.280, 86.755],
  ["M9", 363.280, 90.755],
  ["M9", 357.680, 74.755],
  ["M9", 357.680, 78.755],
  ["M9", 357.680, 82.755],
  ["M9", 357.680, 86.755],
  ["M9", 357.680, 90.755],
  ["M9", 352.080, 74.755],
  ["M9", 352.080, 78.755],
  ["M9", 352.080, 82.755],
  ["M9", 352.080, 86.755],
  ["M9", 352.080, 90.755],
  ["M9", 363.280, 124.755],
  ["M9", 363.280, 128.755],
  ["M9", 363.280, 132.755],
  ["M9", 363.280, 136.755],
  ["M9", 363.280, 140.755],
  ["M9", 357.680, 124.755],
  ["M9", 357.680, 128.755],
  ["M9", 357.680, 132.755],
  ["M9", 357.680, 136.755],
  ["M9", 357.680, 140.755],
  ["M9", 352.080, 124.755],
  ["M9", 352.080, 128.755],
  ["M9", 352.080, 132.755],
  ["M9", 352.080, 136.755],
  ["M9", 352.080, 140.755],
  ["M9", 413.680, 24.755],
  ["M9", 413.680, 28.755],
  ["M9", 413.680, 32.755],
  ["M9", 413.680, 36.755],
  ["M9", 413.680, 40.755],
  ["M9", 408.080, 24.755],
  ["M9", 408.080, 28.755],
  ["M9", 408.080, 32.755],
  ["M9", 408.080, 36.755],
  ["M9", 408.080, 40.755],
  ["M9", 402.480, 24.755],
  ["M9", 402.480, 28.755],
  ["M9", 402.480, 32.755],
  ["M9", 402.480, 36.755],
  ["M9", 402.480, 40.755],
  ["M9", 413.680, 74.755],
  ["M9", 413.680, 78.755],
  ["M9", 413.680, 82.755],
  ["M9", 413.680, 86.755],
  ["M9", 413.680, 90.755],
  ["M9", 408.080, 74.755],
  ["M9", 408.080, 78.755],
  ["M9", 408.080, 82.755],
  ["M9", 408.080, 86.755],
  ["M9", 408.080, 90.755],
  ["M9", 402.480, 74.755],
  ["M9", 402.480, 78.755],
  ["M9", 402.480, 82.755],
  ["M9", 402.480, 86.755],
  ["M9", 402.480, 90.755],
  ["M9", 413.680, 124.755],
  ["M9", 413.680, 128.755],
  ["M9", 413.680, 132.755],
  ["M9", 413.680, 136.755],
  ["M9", 413.680, 140.755],
  ["M9", 408.080, 124.755],
  ["M9", 408.080, 128.755],
  ["M9", 408.080, 132.755],
  ["M9", 408.080, 136.755],
  ["M9", 408.080, 140.755],
  ["M9", 402.480, 124.755],
  ["M9", 402.480, 128.755],
  ["M9", 402.480, 132.755],
  ["M9", 402.480, 136.755],
  ["M9", 402.480, 140.755],
  ["M9", 464.080, 24.755],
  ["M9", 464.080, 28.755],
  ["M9", 464.080, 32.755],
  ["M9", 464.080, 36.755],
  ["M9", 464.080, 40.755],
  ["M9", 458.480, 24.755],
  ["M9", 458.480, 28.755],
  ["M9", 458.480, 32.755],
  ["M9", 458.480, 36.755],
  ["M9", 458.480, 40.755],
  ["M9", 452.880, 24.755],
  ["M9", 452.880, 28.755],
  ["M9", 452.880, 32.755],
  ["M9", 452.880, 36.755],
  ["M9", 452.880, 40.755],
  ["M9", 464.080, 74.755],
  ["M9", 464.080, 78.755],
  ["M9", 464.080, 82.755],
  ["M9", 464.080, 86.755],
  ["M9", 464.080, 90.755],
  ["M9", 458.480, 74.755],
  ["M9", 458.480, 78.755],
  ["M9", 458.480, 82.755],
  ["M9", 458.480, 86.755],
  ["M9", 458.480, 90.755],
  ["M9", 452.880, 74.755],
  ["M9", 452.880, 78.755],
  ["M9", 452.880, 82.755],
  ["M9", 452.880, 86.755],
  ["M9", 452.880, 90.755],
  ["M9", 464.080, 124.755],
  ["M9", 464.080, 128.755],
  ["M9", 464.080, 132.755],
  ["M9", 464.080, 136.755],
  ["M9", 464.080, 140.755],
  ["M9", 458.480, 124.755],
  ["M9", 458.480, 128.755],
  ["M9", 458.480, 132.755],
  ["M9", 458.480, 136.755],
  ["M9", 458.480, 140.755],
  ["M9", 452.880, 124.755],
  ["M9", 452.880, 128.755],
  ["M9", 452.880, 132.755],
  ["M9", 452.880, 136.755],
  ["M9", 452.880, 140.755],
  ["M9", 514.480, 24.755],
  ["M9", 514.480, 28.755],
  ["M9", 514.480, 32.755],
  ["M9", 514.480, 36.755],
  ["M9", 514.480, 40.755],
  ["M9", 508.880, 24.755],
  ["M9", 508.880, 28.755],
  ["M9", 508.880, 32.755],
  ["M9", 508.880, 36.755],
  ["M9", 508.880, 40.755],
  ["M9", 503.280, 24.755],
  ["M9", 503.280, 28.755],
  ["M9", 503.280, 32.755],
  ["M9", 503.280, 36.755],
  ["M9", 503.280, 40.755],
  ["M9", 514.480, 74.755],
  ["M9", 514.480, 78.755],
  ["M9", 514.480, 82.755],
  ["M9", 514.480, 86.755],
  ["M9", 514.480, 90.755],
  ["M9", 508.880, 74.755],
  ["M9", 508.880, 78.755],
  ["M9", 508.880, 82.755],
  ["M9", 508.880, 86.755],
  ["M9", 508.880, 90.755],
  ["M9", 503.280, 74.755],
  ["M9", 503.280, 78.755],
  ["M9", 503.280, 82.755],
  ["M9", 503.280, 86.755],
  ["M9", 503.280, 90.755],
  ["M9", 514.480, 124.755],
  ["M9", 514.480, 128.755],
  ["M9", 514.480, 132.755],
  ["M9", 514.480, 136.755],
  ["M9", 514.480, 140.755],
  ["M9", 508.880, 124.755],
  ["M9", 508.880, 128.755],
  ["M9", 508.880, 132.755],
  ["M9", 508.880, 136.755],
  ["M9", 508.880, 140.755],
  ["M9", 503.280, 124.755],
  ["M9", 503.280, 128.755],
  ["M9", 503.280, 132.755],
  ["M9", 503.280, 136.755],
  ["M9", 503.280, 140.755],
]
sources.VSS = [
  ["M9", 41.280, 24.755],
  ["M9", 41.280, 28.755],
  ["M9", 41.280, 32.755],
  ["M9", 41.280, 36.755],
  ["M9", 41.280, 40.755],
  ["M9", 35.680, 24.755],
  ["M9", 35.680, 28.755],
  ["M9", 35.680, 32.755],
  ["M9", 35.680, 36.755],
  ["M9", 35.680, 40.755],
  ["M9", 30.080, 24.755],
  ["M9", 30.080, 28.755],
  ["M9", 30.080, 32.755],
  ["M9", 30.080, 36.755],
  ["M9", 30.080, 40.755],
  ["M9", 41.280, 74.755],
  ["M9", 41.280, 78.755],
  ["M9", 41.280, 82.755],
  ["M9", 41.280, 86.755],
  ["M9", 41.280, 90.755],
  ["M9", 35.680, 74.755],
  ["M9", 35.680, 78.755],
  ["M9", 35.680, 82.755],
  ["M9", 35.680, 86.755],
  ["M9", 35.680, 90.755],
  ["M9", 30.080, 74.755],
  ["M9", 30.080, 78.755],
  ["M9", 30.080, 82.755],
  ["M9", 30.080, 86.755],
  ["M9", 30.080, 90.755],
  ["M9", 41.280, 124.755],
  ["M9", 41.280, 128.755],
  ["M9", 41.280, 132.755],
  ["M9", 41.280, 136.755],
  ["M9", 41.280, 140.755],
  ["M9", 35.680, 124.755],
  ["M9", 35.680, 128.755],
  ["M9", 35.680, 132.755],
  ["M9", 35.680, 136.755],
  ["M9", 35.680, 140.755],
  ["M9", 30.080, 124.755],
  ["M9", 30.080, 128.755],
  ["M9", 30.080, 132.755],
  ["M9", 30.080, 136.755],
  ["M9", 30.080, 140.755],
  ["M9", 91.680, 24.755],
  ["M9", 91.680, 28.755],
  ["M9", 91.680, 32.755],
  ["M9", 91.680, 36.755],
  ["M9", 91.680, 40.755],
  ["M9", 86.080, 24.755],
  ["M9", 86.080, 28.755],
  ["M9", 86.080, 32.755],
  ["M9", 86.080, 36.755],
  ["M9", 86.080, 40.755],
  ["M9", 80.480, 24.755],
  ["M9", 80.480, 28.755],
  ["M9", 80.480, 32.755],
  ["M9", 80.480, 36.755],
  ["M9", 80.480, 40.755],
  ["M9", 91.680, 74.755],
  ["M9", 91.680, 78.755],
  ["M9", 91.680, 82.755],
  ["M9", 91.680, 86.755],
  ["M9", 91.680, 90.755],
  ["M9", 86.080, 74.755],
  ["M9", 86.080, 78.755],
  ["M9", 86.080, 82.755],
  ["M9", 86.080, 86.755],
  ["M9", 86.080, 90.755],
  ["M9", 80.480, 74.755],
  ["M9", 80.480, 78.755],
  ["M9", 80.480, 82.755],
  ["M9", 80.480, 86.755],
  ["M9", 80.480, 90.755],
  ["M9", 91.680, 124.755],
  ["M9", 91.680, 128.755],
  ["M9", 91.680, 132.755],
  ["M9", 91.680, 136.755],
  ["M9", 91.680, 140.755],
  ["M9", 86.080, 124.755],
  ["M9", 86.080, 128.755],
  ["M9", 86.080, 132.755],
  ["M9", 86.080, 136.755],
  ["M9", 86.080, 140.755],
  ["M9", 80.480, 124.755],
  ["M9", 80.480, 128.755],
  ["M9", 80.480, 132.755],
  ["M9", 80.480, 136.755],
  ["M9", 80.480, 140.755],
  ["M9", 136.480, 24.755],
  ["M9", 136.480, 28.755],
  ["M9", 136.480, 32.755],
  ["M9", 136.480, 36.755],
  ["M9", 136.480, 40.755],
  ["M9", 130.880, 24.755],
  ["M9", 130.880, 28.755],
  ["M9", 130.880, 32.755],
  ["M9", 130.880, 36.755],
  ["M9", 130.880, 40.755],
  ["M9", 136.480, 74.755],
  ["M9", 136.480, 78.755],
  ["M9", 136.480, 82.755],
  ["M9", 136.480, 86.755],
  ["M9", 136.480, 90.755],
  ["M9", 130.880, 74.755],
  ["M9", 130.880, 78.755],
  ["M9", 130.880, 82.755],
  ["M9", 130.880, 86.755],
  ["M9", 130.880, 90.755],
  ["M9", 136.480, 124.755],
  ["M9", 136.480, 128.755],
  ["M9", 136.480, 132.755],
  ["M9", 136.480, 136.755],
  ["M9", 136.480, 140.755],
  ["M9", 130.880, 124.755],
  ["M9", 130.880, 128.755],
  ["M9", 130.880, 132.755],
  ["M9", 130.880, 136.755],
  ["M9", 130.880, 140.755],
  ["M9", 186.880, 24.755],
  ["M9", 186.880, 28.755],
  ["M9", 186.880, 32.755],
  ["M9", 186.880, 36.755],
  ["M9", 186.880, 40.755],
  ["M9", 181.280, 24.755],
  ["M9", 181.280, 28.755],
  ["M9", 181.280, 32.755],
  ["M9", 181.280, 36.755],
  ["M9", 181.280, 40.755],
  ["M9", 186.880, 74.755],
  ["M9", 186.880, 78.755],
  ["M9", 186.880, 82.755],
  ["M9", 186.880, 86.755],
  ["M9", 186.880, 90.755],
  ["M9", 181.280, 74.755],
  ["M9", 181.280, 78.755],
  ["M9", 181.280, 82.755],
  ["M9", 181.280, 86.755],
  ["M9", 181.280, 90.755],
  ["M9", 186.880, 124.755],
  ["M9", 186.880, 128.755],
  ["M9", 186.880, 132.755],
  ["M9", 186.880, 136.755],
  ["M9", 186.880, 140.755],
  ["M9", 181.280, 124.755],
  ["M9", 181.280, 128.755],
  ["M9", 181.280, 132.755],
  ["M9", 181.280, 136.755],
  ["M9", 181.280, 140.755],
  ["M9", 237.280, 24.755],
  ["M9", 237.280, 28.755],
  ["M9", 237.280, 32.755],
  ["M9", 237.280, 36.755],
  ["M9", 237.280, 40.755],
  ["M9", 231.680, 24.755],
  ["M9", 231.680, 28.755],
  ["M9", 231.680, 32.755],
  ["M9", 231.680, 36.755],
  ["M9", 231.680, 40.755],
  ["M9", 226.080, 24.755],
  ["M9", 226.080, 28.755],
  ["M9", 226.080, 32.755],
  ["M9", 226.080, 36.755],
  ["M9", 226.080, 40.755],
  ["M9", 237.280, 74.755],
  ["M9", 237.280, 78.755],
  ["M9", 237.280, 82.755],
  ["M9", 237.280, 86.755],
  ["M9", 237.280, 90.755],
  ["M9", 231.680, 74.755],
  ["M9", 231.680, 78.755],
  ["M9", 231.680, 82.755],
  ["M9", 231.680, 86.755],
  ["M9", 231.680, 90.755],
  ["M9", 226.080, 74.755],
  ["M9", 226.080, 78.755],
  ["M9", 226.080, 82.755],
  ["M9", 226.080, 86.755],
  ["M9", 226.080, 90.755],
  ["M9", 237.280, 124.755],
  ["M9", 237.280, 128.755],
  ["M9", 237.280, 132.755],
  ["M9", 237.280, 136.755],
  ["M9", 237.280, 140.755],
  ["M9", 231.680, 124.755],
  ["M9", 231.680, 128.755],
  ["M9", 231.680, 132.755],
  ["M9", 231.680, 136.755],
  ["M9", 231.680, 140.755],
  ["M9", 226.080, 124.755],
  ["M9", 226.080, 128.755],
  ["M9", 226.080, 132.755],
  ["M9", 226.080, 136.755],
  ["M9", 226.080, 140.755],
  ["M9", 287.680, 24.755],
  ["M9", 287.680, 28.755],
  ["M9", 287.680, 32.755],
  ["M9", 287.680, 36.755],
  ["M9", 287.680, 40.755],
  ["M9", 282.080, 24.755],
  ["M9", 282.080, 28.755],
  ["M9", 282.080, 32.755],
  ["M9", 282.080, 36.755],
  ["M9", 282.080, 40.755],
  ["M9", 276.480, 24.755],
  ["M9", 276.480, 28.755],
  ["M9", 276.480, 32.755],
  ["M9", 276.480, 36.755],
  ["M9", 276.480, 40.755],
  ["M9", 287.680, 74.755],
  ["M9", 287.680, 78.755],
  ["M9", 287.680, 82.755],
  ["M9", 287.680, 86.755],
  ["M9", 287.680, 90.755],
  ["M9", 282.080, 74.755],
  ["M9", 282.080, 78.755],
  ["M9", 282.080, 82.755],
  ["M9", 282.080, 86.755],
  ["M9", 282.080, 90.755],
  ["M9", 276.480, 74.755],
  ["M9", 276.480, 78.755],
  ["M9", 276.480, 82.755],
  ["M9", 276.480, 86.755],
  ["M9", 276.480, 90.755],
  ["M9", 287.680, 124.755],
  ["M9", 287.680, 128.755],
  ["M9", 287.680, 132.755],
  ["M9", 287.680, 136.755],
  ["M9", 287.680, 140.755],
  ["M9", 282.080, 124.755],
  ["M9", 282.080, 128.755],
  ["M9", 282.080, 132.755],
  ["M9", 282.080, 136.755],
  ["M9", 282.080, 140.755],
  ["M9", 276.480, 124.755],
  ["M9", 276.480, 128.755],
  ["M9", 276.480, 132.755],
  ["M9", 276.480, 136.755],
  ["M9", 276.480, 140.755],
  ["M9", 338.080, 24.755],
  ["M9", 338.080, 28.755],
  ["M9", 338.080, 32.755],
  ["M9", 338.080, 36.755],
  ["M9", 338.080, 40.755],
  ["M9", 332.480, 24.755],
  ["M9", 332.480, 28.755],
  ["M9", 332.480, 32.755],
  ["M9", 332.480, 36.755],
  ["M9", 332.480, 40.755],
  ["M9", 326.880, 24.755],
  ["M9", 326.880, 28.755],
  ["M9", 326.880, 32.755],
  ["M9", 326.880, 36.755],
  ["M9", 326.880, 40.755],
  ["M9", 338.080, 74.755],
  ["M9", 338.080, 78.755],
  ["M9", 338.080, 82.755],
  ["M9", 338.080, 86.755],
  ["M9", 338.080, 90.755],
  ["M9", 332.480, 74.755],
  ["M9", 332.480, 78.755],
  ["M9", 332.480, 82.755],
  ["M9", 332.480, 86.755],
  ["M9", 332.480, 90.755],
  ["M9", 326.880, 74.755],
  ["M9", 326.880, 78.755],
  ["M9", 326.880, 82.755],
  ["M9", 326.880, 86.755],
  ["M9", 326.880, 90.755],
  ["M9", 338.080, 124.755],
  ["M9", 338.080, 128.755],
  ["M9", 338.080, 132.755],
  ["M9", 338.080, 136.755],
  ["M9", 338.080, 140.755],
  ["M9", 332.480, 124.755],
  ["M9", 332.480, 128.755],
  ["M9", 332.480, 132.755],
  ["M9", 332.480, 136.755],
  ["M9", 332.480, 140.755],
  ["M9", 326.880, 124.755],
  ["M9", 326.880, 128.755],
  ["M9", 326.880, 132.755],
  ["M9", 326.880, 136.755],
  ["M9", 326.880, 140.755],
  ["M9", 388.480, 24.755],
  ["M9", 388.480, 28.755],
  ["M9", 388.480, 32.755],
  ["M9", 388.480, 36.755],
  ["M9", 388.480, 40.755],
  ["M9", 382.880, 24.755],
  ["M9", 382.880, 28.755],
  ["M9", 382.880, 32.755],
  ["M9", 382.880, 36.755],
  ["M9", 382.880, 40.755],
  ["M9", 377.280, 24.755],
  ["M9", 377.280, 28.755],
  ["M9", 377.280, 32.755],
  ["M9", 377.280, 36.755],
  ["M9", 377.280, 40.755],
  ["M9", 388.480, 74.755],
  ["M9", 388.480, 78.755],
  ["M9", 388.480, 82.755],
  ["M9", 388.480, 86.755],
  ["M9", 388.480, 90.755],
  ["M9", 382.880, 74.755],
  ["M9", 382.880, 78.755],
  ["M9", 382.880, 82.755],
  ["M9", 382.880, 86.755],
  ["M9", 382.880, 90.755],
  ["M9", 377.280, 74.755],
  ["M9", 377.280, 78.755],
  ["M9", 377.280, 82.755],
  ["M9", 377.280, 86.755],
  ["M9", 377.280, 90.755],
  ["M9", 388.480, 124.755],
  ["M9", 388.480, 128.755],
  ["M9", 388.480, 132.755],
  ["M9", 388.480, 136.755],
  ["M9", 388.480, 140.755],
  ["M9", 382.880, 124.755],
  ["M9", 382.880, 128.755],
  ["M9", 382.880, 132.755],
  ["M9", 382.880, 136.755],
  ["M9", 382.880, 140.755],
  ["M9", 377.280, 124.755],
  ["M9", 377.280, 128.755],
  ["M9", 377.280, 132.755],
  ["M9", 377.280, 136.755],
  ["M9", 377.280, 140.755],
  ["M9", 438.880, 24.755],
  ["M9", 438.880, 28.755],
  ["M9", 438.880, 32.755],
  ["M9", 438.880, 36.755],
  ["M9", 438.880, 40.755],
  ["M9", 433.280, 24.755],
  ["M9", 433.280, 28.755],
  ["M9", 433.280, 32.755],
  ["M9", 433.280, 36.755],
  ["M9", 433.280, 40.755],
  ["M9", 427.680, 24.755],
  ["M9", 427.680, 28.755],
  ["M9", 427.680, 32.755],
  ["M9", 427.680, 36.755],
  ["M9", 427.680, 40.755],
  ["M9", 438.880, 74.755],
  ["M9", 438.880, 78.755],
  ["M9", 438.880, 82.755],
  ["M9", 438.880, 86.755],
  ["M9", 438.880, 90.755],
  ["M9", 433.280, 74.755],
  ["M9", 433.280, 78.755],
  ["M9", 433.280, 82.755],
  ["M9", 433.280, 86.755],
  ["M9", 433.280, 90.755],
  ["M9", 427.680, 74.755],
  ["M9", 427.680, 78.755],
  ["M9", 427.680, 82.755],
  ["M9", 427.680, 86.755],
  ["M9", 427.680, 90.755],
  ["M9", 438.880, 124.755],
  ["M9", 438.880, 128.755],
  ["M9", 438.880, 132.755],
  ["M9", 438.880, 136.755],
  ["M9", 438.880, 140.755],
  ["M9", 433.280, 124.755],
  ["M9", 433.280, 128.755],
  ["M9", 433.280, 132.755],
  ["M9", 433.280, 136.755],
  ["M9", 433.280, 140.755],
  ["M9", 427.680, 124.755],
  ["M9", 427.680, 128.755],
  ["M9", 427.680, 132.755],
  ["M9", 427.680, 136.755],
  ["M9", 427.680, 140.755],
  ["M9", 489.280, 24.755],
  ["M9", 489.280, 28.755],
  ["M9", 489.280, 32.755],
  ["M9", 489.280, 36.755],
  ["M9", 489.280, 40.755],
  ["M9", 483.680, 24.755],
  ["M9", 483.680, 28.755],
  ["M9", 483.680, 32.755],
  ["M9", 483.680, 36.755],
  ["M9", 483.680, 40.755],
  ["M9", 478.080, 24.755],
  ["M9", 478.080, 28.755],
  ["M9", 478.080, 32.755],
  ["M9", 478.080, 36.755],
  ["M9", 478.080, 40.755],
  ["M9", 489.280, 74.755],
  ["M9", 489.280, 78.755],
  ["M9", 489.280, 82.755],
  ["M9", 489.280, 86.755],
  ["M9", 489.280, 90.755],
  ["M9", 483.680, 74.755],
  ["M9", 483.680, 78.755],
  ["M9", 483.680, 82.755],
  ["M9", 483.680, 86.755],
  ["M9", 483.680, 90.755],
  ["M9", 478.080, 74.755],
  ["M9", 478.080, 78.755],
  ["M9", 478.080, 82.755],
  ["M9", 478.080, 86.755],
  ["M9", 478.080, 90.755],
  ["M9", 489.280, 124.755],
  ["M9", 489.280, 128.755],
  ["M9", 489.280, 132.755],
  ["M9", 489.280, 136.755],
  ["M9", 489.280, 140.755],
  ["M9", 483.680, 124.755],
  ["M9", 483.680, 128.755],
  ["M9", 483.680, 132.755],
  ["M9", 483.680, 136.755],
  ["M9", 483.680, 140.755],
  ["M9", 478.080, 124.755],
  ["M9", 478.080, 128.755],
  ["M9", 478.080, 132.755],
  ["M9", 478.080, 136.755],
  ["M9", 478.080, 140.755],
]
