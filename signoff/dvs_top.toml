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
# (44 VDD and 40 VSS bumps of 16 um, 50 um apart on each rail)
[power]
# Power over the sustained traffic of the workload run, not the wait for the
# configuration orbit's gap that comes before it
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["M9", 16.080, 4.565],
  ["M9", 16.080, 8.565],
  ["M9", 16.080, 12.565],
  ["M9", 16.080, 16.565],
  ["M9", 10.480, 4.565],
  ["M9", 10.480, 8.565],
  ["M9", 10.480, 12.565],
  ["M9", 10.480, 16.565],
  ["M9", 4.880, 4.565],
  ["M9", 4.880, 8.565],
  ["M9", 4.880, 12.565],
  ["M9", 4.880, 16.565],
  ["M9", 16.080, 50.565],
  ["M9", 16.080, 54.565],
  ["M9", 16.080, 58.565],
  ["M9", 16.080, 62.565],
  ["M9", 16.080, 66.565],
  ["M9", 10.480, 50.565],
  ["M9", 10.480, 54.565],
  ["M9", 10.480, 58.565],
  ["M9", 10.480, 62.565],
  ["M9", 10.480, 66.565],
  ["M9", 4.880, 50.565],
  ["M9", 4.880, 54.565],
  ["M9", 4.880, 58.565],
  ["M9", 4.880, 62.565],
  ["M9", 4.880, 66.565],
  ["M9", 16.080, 100.565],
  ["M9", 16.080, 104.565],
  ["M9", 16.080, 108.565],
  ["M9", 16.080, 112.565],
  ["M9", 16.080, 116.565],
  ["M9", 10.480, 100.565],
  ["M9", 10.480, 104.565],
  ["M9", 10.480, 108.565],
  ["M9", 10.480, 112.565],
  ["M9", 10.480, 116.565],
  ["M9", 4.880, 100.565],
  ["M9", 4.880, 104.565],
  ["M9", 4.880, 108.565],
  ["M9", 4.880, 112.565],
  ["M9", 4.880, 116.565],
  ["M9", 16.080, 150.565],
  ["M9", 16.080, 154.565],
  ["M9", 16.080, 158.565],
  ["M9", 10.480, 150.565],
  ["M9", 10.480, 154.565],
  ["M9", 10.480, 158.565],
  ["M9", 4.880, 150.565],
  ["M9", 4.880, 154.565],
  ["M9", 4.880, 158.565],
  ["M9", 66.480, 4.565],
  ["M9", 66.480, 8.565],
  ["M9", 66.480, 12.565],
  ["M9", 66.480, 16.565],
  ["M9", 60.880, 4.565],
  ["M9", 60.880, 8.565],
  ["M9", 60.880, 12.565],
  ["M9", 60.880, 16.565],
  ["M9", 55.280, 4.565],
  ["M9", 55.280, 8.565],
  ["M9", 55.280, 12.565],
  ["M9", 55.280, 16.565],
  ["M9", 66.480, 50.565],
  ["M9", 66.480, 54.565],
  ["M9", 66.480, 58.565],
  ["M9", 66.480, 62.565],
  ["M9", 66.480, 66.565],
  ["M9", 60.880, 50.565],
  ["M9", 60.880, 54.565],
  ["M9", 60.880, 58.565],
  ["M9", 60.880, 62.565],
  ["M9", 60.880, 66.565],
  ["M9", 55.280, 50.565],
  ["M9", 55.280, 54.565],
  ["M9", 55.280, 58.565],
  ["M9", 55.280, 62.565],
  ["M9", 55.280, 66.565],
  ["M9", 66.480, 100.565],
  ["M9", 66.480, 104.565],
  ["M9", 66.480, 108.565],
  ["M9", 66.480, 112.565],
  ["M9", 66.480, 116.565],
  ["M9", 60.880, 100.565],
  ["M9", 60.880, 104.565],
  ["M9", 60.880, 108.565],
  ["M9", 60.880, 112.565],
  ["M9", 60.880, 116.565],
  ["M9", 55.280, 100.565],
  ["M9", 55.280, 104.565],
  ["M9", 55.280, 108.565],
  ["M9", 55.280, 112.565],
  ["M9", 55.280, 116.565],
  ["M9", 66.480, 150.565],
  ["M9", 66.480, 154.565],
  ["M9", 66.480, 158.565],
  ["M9", 60.880, 150.565],
  ["M9", 60.880, 154.565],
  ["M9", 60.880, 158.565],
  ["M9", 55.280, 150.565],
  ["M9", 55.280, 154.565],
  ["M9", 55.280, 158.565],
  ["M9", 116.880, 4.565],
  ["M9", 116.880, 8.565],
  ["M9", 116.880, 12.565],
  ["M9", 116.880, 16.565],
  ["M9", 111.280, 4.565],
  ["M9", 111.280, 8.565],
  ["M9", 111.280, 12.565],
  ["M9", 111.280, 16.565],
  ["M9", 105.680, 4.565],
  ["M9", 105.680, 8.565],
  ["M9", 105.680, 12.565],
  ["M9", 105.680, 16.565],
  ["M9", 116.880, 50.565],
  ["M9", 116.880, 54.565],
  ["M9", 116.880, 58.565],
  ["M9", 116.880, 62.565],
  ["M9", 116.880, 66.565],
  ["M9", 111.280, 50.565],
  ["M9", 111.280, 54.565],
  ["M9", 111.280, 58.565],
  ["M9", 111.280, 62.565],
  ["M9", 111.280, 66.565],
  ["M9", 105.680, 50.565],
  ["M9", 105.680, 54.565],
  ["M9", 105.680, 58.565],
  ["M9", 105.680, 62.565],
  ["M9", 105.680, 66.565],
  ["M9", 116.880, 100.565],
  ["M9", 116.880, 104.565],
  ["M9", 116.880, 108.565],
  ["M9", 116.880, 112.565],
  ["M9", 116.880, 116.565],
  ["M9", 111.280, 100.565],
  ["M9", 111.280, 104.565],
  ["M9", 111.280, 108.565],
  ["M9", 111.280, 112.565],
  ["M9", 111.280, 116.565],
  ["M9", 105.680, 100.565],
  ["M9", 105.680, 104.565],
  ["M9", 105.680, 108.565],
  ["M9", 105.680, 112.565],
  ["M9", 105.680, 116.565],
  ["M9", 116.880, 150.565],
  ["M9", 116.880, 154.565],
  ["M9", 116.880, 158.565],
  ["M9", 111.280, 150.565],
  ["M9", 111.280, 154.565],
  ["M9", 111.280, 158.565],
  ["M9", 105.680, 150.565],
  ["M9", 105.680, 154.565],
  ["M9", 105.680, 158.565],
  ["M9", 167.280, 4.565],
  ["M9", 167.280, 8.565],
  ["M9", 167.280, 12.565],
  ["M9", 167.280, 16.565],
  ["M9", 161.680, 4.565],
  ["M9", 161.680, 8.565],
  ["M9", 161.680, 12.565],
  ["M9", 161.680, 16.565],
  ["M9", 156.080, 4.565],
  ["M9", 156.080, 8.565],
  ["M9", 156.080, 12.565],
  ["M9", 156.080, 16.565],
  ["M9", 167.280, 50.565],
  ["M9", 167.280, 54.565],
  ["M9", 167.280, 58.565],
  ["M9", 167.280, 62.565],
  ["M9", 167.280, 66.565],
  ["M9", 161.680, 50.565],
  ["M9", 161.680, 54.565],
  ["M9", 161.680, 58.565],
  ["M9", 161.680, 62.565],
  ["M9", 161.680, 66.565],
  ["M9", 156.080, 50.565],
  ["M9", 156.080, 54.565],
  ["M9", 156.080, 58.565],
  ["M9", 156.080, 62.565],
  ["M9", 156.080, 66.565],
  ["M9", 167.280, 100.565],
  ["M9", 167.280, 104.565],
  ["M9", 167.280, 108.565],
  ["M9", 167.280, 112.565],
  ["M9", 167.280, 116.565],
  ["M9", 161.680, 100.565],
  ["M9", 161.680, 104.565],
  ["M9", 161.680, 108.565],
  ["M9", 161.680, 112.565],
  ["M9", 161.680, 116.565],
  ["M9", 156.080, 100.565],
  ["M9", 156.080, 104.565],
  ["M9", 156.080, 108.565],
  ["M9", 156.080, 112.565],
  ["M9", 156.080, 116.565],
  ["M9", 167.280, 150.565],
  ["M9", 167.280, 154.565],
  ["M9", 167.280, 158.565],
  ["M9", 161.680, 150.565],
  ["M9", 161.680, 154.565],
  ["M9", 161.680, 158.565],
  ["M9", 156.080, 150.565],
  ["M9", 156.080, 154.565],
  ["M9", 156.080, 158.565],
  ["M9", 217.680, 4.565],
  ["M9", 217.680, 8.565],
  ["M9", 217.680, 12.565],
  ["M9", 217.680, 16.565],
  ["M9", 212.080, 4.565],
  ["M9", 212.080, 8.565],
  ["M9", 212.080, 12.565],
  ["M9", 212.080, 16.565],
  ["M9", 206.480, 4.565],
  ["M9", 206.480, 8.565],
  ["M9", 206.480, 12.565],
  ["M9", 206.480, 16.565],
  ["M9", 217.680, 50.565],
  ["M9", 217.680, 54.565],
  ["M9", 217.680, 58.565],
  ["M9", 217.680, 62.565],
  ["M9", 217.680, 66.565],
  ["M9", 212.080, 50.565],
  ["M9", 212.080, 54.565],
  ["M9", 212.080, 58.565],
  ["M9", 212.080, 62.565],
  ["M9", 212.080, 66.565],
  ["M9", 206.480, 50.565],
  ["M9", 206.480, 54.565],
  ["M9", 206.480, 58.565],
  ["M9", 206.480, 62.565],
  ["M9", 206.480, 66.565],
  ["M9", 217.680, 100.565],
  ["M9", 217.680, 104.565],
  ["M9", 217.680, 108.565],
  ["M9", 217.680, 112.565],
  ["M9", 217.680, 116.565],
  ["M9", 212.080, 100.565],
  ["M9", 212.080, 104.565],
  ["M9", 212.080, 108.565],
  ["M9", 212.080, 112.565],
  ["M9", 212.080, 116.565],
  ["M9", 206.480, 100.565],
  ["M9", 206.480, 104.565],
  ["M9", 206.480, 108.565],
  ["M9", 206.480, 112.565],
  ["M9", 206.480, 116.565],
  ["M9", 217.680, 150.565],
  ["M9", 217.680, 154.565],
  ["M9", 217.680, 158.565],
  ["M9", 212.080, 150.565],
  ["M9", 212.080, 154.565],
  ["M9", 212.080, 158.565],
  ["M9", 206.480, 150.565],
  ["M9", 206.480, 154.565],
  ["M9", 206.480, 158.565],
  ["M9", 268.080, 4.565],
  ["M9", 268.080, 8.565],
  ["M9", 268.080, 12.565],
  ["M9", 268.080, 16.565],
  ["M9", 262.480, 4.565],
  ["M9", 262.480, 8.565],
  ["M9", 262.480, 12.565],
  ["M9", 262.480, 16.565],
  ["M9", 256.880, 4.565],
  ["M9", 256.880, 8.565],
  ["M9", 256.880, 12.565],
  ["M9", 256.880, 16.565],
  ["M9", 268.080, 50.565],
  ["M9", 268.080, 54.565],
  ["M9", 268.080, 58.565],
  ["M9", 268.080, 62.565],
  ["M9", 268.080, 66.565],
  ["M9", 262.480, 50.565],
  ["M9", 262.480, 54.565],
  ["M9", 262.480, 58.565],
  ["M9", 262.480, 62.565],
  ["M9", 262.480, 66.565],
  ["M9", 256.880, 50.565],
  ["M9", 256.880, 54.565],
  ["M9", 256.880, 58.565],
  ["M9", 256.880, 62.565],
  ["M9", 256.880, 66.565],
  ["M9", 268.080, 100.565],
  ["M9", 268.080, 104.565],
  ["M9", 268.080, 108.565],
  ["M9", 268.080, 112.565],
  ["M9", 268.080, 116.565],
  ["M9", 262.480, 100.565],
  ["M9", 262.480, 104.565],
  ["M9", 262.480, 108.565],
  ["M9", 262.480, 112.565],
  ["M9", 262.480, 116.565],
  ["M9", 256.880, 100.565],
  ["M9", 256.880, 104.565],
  ["M9", 256.880, 108.565],
  ["M9", 256.880, 112.565],
  ["M9", 256.880, 116.565],
  ["M9", 268.080, 150.565],
  ["M9", 268.080, 154.565],
  ["M9", 268.080, 158.565],
  ["M9", 262.480, 150.565],
  ["M9", 262.480, 154.565],
  ["M9", 262.480, 158.565],
  ["M9", 256.880, 150.565],
  ["M9", 256.880, 154.565],
  ["M9", 256.880, 158.565],
  ["M9", 318.480, 4.565],
  ["M9", 318.480, 8.565],
  ["M9", 318.480, 12.565],
  ["M9", 318.480, 16.565],
  ["M9", 312.880, 4.565],
  ["M9", 312.880, 8.565],
  ["M9", 312.880, 12.565],
  ["M9", 312.880, 16.565],
  ["M9", 307.280, 4.565],
  ["M9", 307.280, 8.565],
  ["M9", 307.280, 12.565],
  ["M9", 307.280, 16.565],
  ["M9", 318.480, 50.565],
  ["M9", 318.480, 54.565],
  ["M9", 318.480, 58.565],
  ["M9", 318.480, 62.565],
  ["M9", 318.480, 66.565],
  ["M9", 312.880, 50.565],
  ["M9", 312.880, 54.565],
  ["M9", 312.880, 58.565],
  ["M9", 312.880, 62.565],
  ["M9", 312.880, 66.565],
  ["M9", 307.280, 50.565],
  ["M9", 307.280, 54.565],
  ["M9", 307.280, 58.565],
  ["M9", 307.280, 62.565],
  ["M9", 307.280, 66.565],
  ["M9", 318.480, 100.565],
  ["M9", 318.480, 104.565],
  ["M9", 318.480, 108.565],
  ["M9", 318.480, 112.565],
  ["M9", 318.480, 116.565],
  ["M9", 312.880, 100.565],
  ["M9", 312.880, 104.565],
  ["M9", 312.880, 108.565],
  ["M9", 312.880, 112.565],
  ["M9", 312.880, 116.565],
  ["M9", 307.280, 100.565],
  ["M9", 307.280, 104.565],
  ["M9", 307.280, 108.565],
  ["M9", 307.280, 112.565],
  ["M9", 307.280, 116.565],
  ["M9", 318.480, 150.565],
  ["M9", 318.480, 154.565],
  ["M9", 318.480, 158.565],
  ["M9", 312.880, 150.565],
  ["M9", 312.880, 154.565],
  ["M9", 312.880, 158.565],
  ["M9", 307.280, 150.565],
  ["M9", 307.280, 154.565],
  ["M9", 307.280, 158.565],
  ["M9", 368.880, 4.565],
  ["M9", 368.880, 8.565],
  ["M9", 368.880, 12.565],
  ["M9", 368.880, 16.565],
  ["M9", 363.280, 4.565],
  ["M9", 363.280, 8.565],
  ["M9", 363.280, 12.565],
  ["M9", 363.280, 16.565],
  ["M9", 357.680, 4.565],
  ["M9", 357.680, 8.565],
  ["M9", 357.680, 12.565],
  ["M9", 357.680, 16.565],
  ["M9", 368.880, 50.565],
  ["M9", 368.880, 54.565],
  ["M9", 368.880, 58.565],
  ["M9", 368.880, 62.565],
  ["M9", 368.880, 66.565],
  ["M9", 363.280, 50.565],
  ["M9", 363.280, 54.565],
  ["M9", 363.280, 58.565],
  ["M9", 363.280, 62.565],
  ["M9", 363.280, 66.565],
  ["M9", 357.680, 50.565],
  ["M9", 357.680, 54.565],
  ["M9", 357.680, 58.565],
  ["M9", 357.680, 62.565],
  ["M9", 357.680, 66.565],
  ["M9", 368.880, 100.565],
  ["M9", 368.880, 104.565],
  ["M9", 368.880, 108.565],
  ["M9", 368.880, 112.565],
  ["M9", 368.880, 116.565],
  ["M9", 363.280, 100.565],
  ["M9", 363.280, 104.565],
  ["M9", 363.280, 108.565],
  ["M9", 363.280, 112.565],
  ["M9", 363.280, 116.565],
  ["M9", 357.680, 100.565],
  ["M9", 357.680, 104.565],
  ["M9", 357.680, 108.565],
  ["M9", 357.680, 112.565],
  ["M9", 357.680, 116.565],
  ["M9", 368.880, 150.565],
  ["M9", 368.880, 154.565],
  ["M9", 368.880, 158.565],
  ["M9", 363.280, 150.565],
  ["M9", 363.280, 154.565],
  ["M9", 363.280, 158.565],
  ["M9", 357.680, 150.565],
  ["M9", 357.680, 154.565],
  ["M9", 357.680, 158.565],
  ["M9", 413.680, 4.565],
  ["M9", 413.680, 8.565],
  ["M9", 413.680, 12.565],
  ["M9", 413.680, 16.565],
  ["M9", 408.080, 4.565],
  ["M9", 408.080, 8.565],
  ["M9", 408.080, 12.565],
  ["M9", 408.080, 16.565],
  ["M9", 413.680, 50.565],
  ["M9", 413.680, 54.565],
  ["M9", 413.680, 58.565],
  ["M9", 413.680, 62.565],
  ["M9", 413.680, 66.565],
  ["M9", 408.080, 50.565],
  ["M9", 408.080, 54.565],
  ["M9", 408.080, 58.565],
  ["M9", 408.080, 62.565],
  ["M9", 408.080, 66.565],
  ["M9", 413.680, 100.565],
  ["M9", 413.680, 104.565],
  ["M9", 413.680, 108.565],
  ["M9", 413.680, 112.565],
  ["M9", 413.680, 116.565],
  ["M9", 408.080, 100.565],
  ["M9", 408.080, 104.565],
  ["M9", 408.080, 108.565],
  ["M9", 408.080, 112.565],
  ["M9", 408.080, 116.565],
  ["M9", 413.680, 150.565],
  ["M9", 413.680, 154.565],
  ["M9", 413.680, 158.565],
  ["M9", 408.080, 150.565],
  ["M9", 408.080, 154.565],
  ["M9", 408.080, 158.565],
  ["M9", 464.080, 4.565],
  ["M9", 464.080, 8.565],
  ["M9", 464.080, 12.565],
  ["M9", 464.080, 16.565],
  ["M9", 458.480, 4.565],
  ["M9", 458.480, 8.565],
  ["M9", 458.480, 12.565],
  ["M9", 458.480, 16.565],
  ["M9", 464.080, 50.565],
  ["M9", 464.080, 54.565],
  ["M9", 464.080, 58.565],
  ["M9", 464.080, 62.565],
  ["M9", 464.080, 66.565],
  ["M9", 458.480, 50.565],
  ["M9", 458.480, 54.565],
  ["M9", 458.480, 58.565],
  ["M9", 458.480, 62.565],
  ["M9", 458.480, 66.565],
  ["M9", 464.080, 100.565],
  ["M9", 464.080, 104.565],
  ["M9", 464.080, 108.565],
  ["M9", 464.080, 112.565],
  ["M9", 464.080, 116.565],
  ["M9", 458.480, 100.565],
  ["M9", 458.480, 104.565],
  ["M9", 458.480, 108.565],
  ["M9", 458.480, 112.565],
  ["M9", 458.480, 116.565],
  ["M9", 464.080, 150.565],
  ["M9", 464.080, 154.565],
  ["M9", 464.080, 158.565],
  ["M9", 458.480, 150.565],
  ["M9", 458.480, 154.565],
  ["M9", 458.480, 158.565],
  ["M9", 514.480, 4.565],
  ["M9", 514.480, 8.565],
  ["M9", 514.480, 12.565],
  ["M9", 514.480, 16.565],
  ["M9", 508.880, 4.565],
  ["M9", 508.880, 8.565],
  ["M9", 508.880, 12.565],
  ["M9", 508.880, 16.565],
  ["M9", 503.280, 4.565],
  ["M9", 503.280, 8.565],
  ["M9", 503.280, 12.565],
  ["M9", 503.280, 16.565],
  ["M9", 514.480, 50.565],
  ["M9", 514.480, 54.565],
  ["M9", 514.480, 58.565],
  ["M9", 514.480, 62.565],
  ["M9", 514.480, 66.565],
  ["M9", 508.880, 50.565],
  ["M9", 508.880, 54.565],
  ["M9", 508.880, 58.565],
  ["M9", 508.880, 62.565],
  ["M9", 508.880, 66.565],
  ["M9", 503.280, 50.565],
  ["M9", 503.280, 54.565],
  ["M9", 503.280, 58.565],
  ["M9", 503.280, 62.565],
  ["M9", 503.280, 66.565],
  ["M9", 514.480, 100.565],
  ["M9", 514.480, 104.565],
  ["M9", 514.480, 108.565],
  ["M9", 514.480, 112.565],
  ["M9", 514.480, 116.565],
  ["M9", 508.880, 100.565],
  ["M9", 508.880, 104.565],
  ["M9", 508.880, 108.565],
  ["M9", 508.880, 112.565],
  ["M9", 508.880, 116.565],
  ["M9", 503.280, 100.565],
  ["M9", 503.280, 104.565],
  ["M9", 503.280, 108.565],
  ["M9", 503.280, 112.565],
  ["M9", 503.280, 116.565],
  ["M9", 514.480, 150.565],
  ["M9", 514.480, 154.565],
  ["M9", 514.480, 158.565],
  ["M9", 508.880, 150.565],
  ["M9", 508.880, 154.565],
  ["M9", 508.880, 158.565],
  ["M9", 503.280, 150.565],
  ["M9", 503.280, 154.565],
  ["M9", 503.280, 158.565],
]
sources.VSS = [
  ["M9", 41.280, 4.565],
  ["M9", 41.280, 8.565],
  ["M9", 41.280, 12.565],
  ["M9", 41.280, 16.565],
  ["M9", 35.680, 4.565],
  ["M9", 35.680, 8.565],
  ["M9", 35.680, 12.565],
  ["M9", 35.680, 16.565],
  ["M9", 30.080, 4.565],
  ["M9", 30.080, 8.565],
  ["M9", 30.080, 12.565],
  ["M9", 30.080, 16.565],
  ["M9", 41.280, 50.565],
  ["M9", 41.280, 54.565],
  ["M9", 41.280, 58.565],
  ["M9", 41.280, 62.565],
  ["M9", 41.280, 66.565],
  ["M9", 35.680, 50.565],
  ["M9", 35.680, 54.565],
  ["M9", 35.680, 58.565],
  ["M9", 35.680, 62.565],
  ["M9", 35.680, 66.565],
  ["M9", 30.080, 50.565],
  ["M9", 30.080, 54.565],
  ["M9", 30.080, 58.565],
  ["M9", 30.080, 62.565],
  ["M9", 30.080, 66.565],
  ["M9", 41.280, 100.565],
  ["M9", 41.280, 104.565],
  ["M9", 41.280, 108.565],
  ["M9", 41.280, 112.565],
  ["M9", 41.280, 116.565],
  ["M9", 35.680, 100.565],
  ["M9", 35.680, 104.565],
  ["M9", 35.680, 108.565],
  ["M9", 35.680, 112.565],
  ["M9", 35.680, 116.565],
  ["M9", 30.080, 100.565],
  ["M9", 30.080, 104.565],
  ["M9", 30.080, 108.565],
  ["M9", 30.080, 112.565],
  ["M9", 30.080, 116.565],
  ["M9", 41.280, 150.565],
  ["M9", 41.280, 154.565],
  ["M9", 41.280, 158.565],
  ["M9", 41.280, 162.565],
  ["M9", 35.680, 150.565],
  ["M9", 35.680, 154.565],
  ["M9", 35.680, 158.565],
  ["M9", 35.680, 162.565],
  ["M9", 30.080, 150.565],
  ["M9", 30.080, 154.565],
  ["M9", 30.080, 158.565],
  ["M9", 30.080, 162.565],
  ["M9", 91.680, 4.565],
  ["M9", 91.680, 8.565],
  ["M9", 91.680, 12.565],
  ["M9", 91.680, 16.565],
  ["M9", 86.080, 4.565],
  ["M9", 86.080, 8.565],
  ["M9", 86.080, 12.565],
  ["M9", 86.080, 16.565],
  ["M9", 80.480, 4.565],
  ["M9", 80.480, 8.565],
  ["M9", 80.480, 12.565],
  ["M9", 80.480, 16.565],
  ["M9", 91.680, 50.565],
  ["M9", 91.680, 54.565],
  ["M9", 91.680, 58.565],
  ["M9", 91.680, 62.565],
  ["M9", 91.680, 66.565],
  ["M9", 86.080, 50.565],
  ["M9", 86.080, 54.565],
  ["M9", 86.080, 58.565],
  ["M9", 86.080, 62.565],
  ["M9", 86.080, 66.565],
  ["M9", 80.480, 50.565],
  ["M9", 80.480, 54.565],
  ["M9", 80.480, 58.565],
  ["M9", 80.480, 62.565],
  ["M9", 80.480, 66.565],
  ["M9", 91.680, 100.565],
  ["M9", 91.680, 104.565],
  ["M9", 91.680, 108.565],
  ["M9", 91.680, 112.565],
  ["M9", 91.680, 116.565],
  ["M9", 86.080, 100.565],
  ["M9", 86.080, 104.565],
  ["M9", 86.080, 108.565],
  ["M9", 86.080, 112.565],
  ["M9", 86.080, 116.565],
  ["M9", 80.480, 100.565],
  ["M9", 80.480, 104.565],
  ["M9", 80.480, 108.565],
  ["M9", 80.480, 112.565],
  ["M9", 80.480, 116.565],
  ["M9", 91.680, 150.565],
  ["M9", 91.680, 154.565],
  ["M9", 91.680, 158.565],
  ["M9", 91.680, 162.565],
  ["M9", 86.080, 150.565],
  ["M9", 86.080, 154.565],
  ["M9", 86.080, 158.565],
  ["M9", 86.080, 162.565],
  ["M9", 80.480, 150.565],
  ["M9", 80.480, 154.565],
  ["M9", 80.480, 158.565],
  ["M9", 80.480, 162.565],
  ["M9", 142.080, 4.565],
  ["M9", 142.080, 8.565],
  ["M9", 142.080, 12.565],
  ["M9", 142.080, 16.565],
  ["M9", 136.480, 4.565],
  ["M9", 136.480, 8.565],
  ["M9", 136.480, 12.565],
  ["M9", 136.480, 16.565],
  ["M9", 130.880, 4.565],
  ["M9", 130.880, 8.565],
  ["M9", 130.880, 12.565],
  ["M9", 130.880, 16.565],
  ["M9", 142.080, 50.565],
  ["M9", 142.080, 54.565],
  ["M9", 142.080, 58.565],
  ["M9", 142.080, 62.565],
  ["M9", 142.080, 66.565],
  ["M9", 136.480, 50.565],
  ["M9", 136.480, 54.565],
  ["M9", 136.480, 58.565],
  ["M9", 136.480, 62.565],
  ["M9", 136.480, 66.565],
  ["M9", 130.880, 50.565],
  ["M9", 130.880, 54.565],
  ["M9", 130.880, 58.565],
  ["M9", 130.880, 62.565],
  ["M9", 130.880, 66.565],
  ["M9", 142.080, 100.565],
  ["M9", 142.080, 104.565],
  ["M9", 142.080, 108.565],
  ["M9", 142.080, 112.565],
  ["M9", 142.080, 116.565],
  ["M9", 136.480, 100.565],
  ["M9", 136.480, 104.565],
  ["M9", 136.480, 108.565],
  ["M9", 136.480, 112.565],
  ["M9", 136.480, 116.565],
  ["M9", 130.880, 100.565],
  ["M9", 130.880, 104.565],
  ["M9", 130.880, 108.565],
  ["M9", 130.880, 112.565],
  ["M9", 130.880, 116.565],
  ["M9", 142.080, 150.565],
  ["M9", 142.080, 154.565],
  ["M9", 142.080, 158.565],
  ["M9", 142.080, 162.565],
  ["M9", 136.480, 150.565],
  ["M9", 136.480, 154.565],
  ["M9", 136.480, 158.565],
  ["M9", 136.480, 162.565],
  ["M9", 130.880, 150.565],
  ["M9", 130.880, 154.565],
  ["M9", 130.880, 158.565],
  ["M9", 130.880, 162.565],
  ["M9", 192.480, 4.565],
  ["M9", 192.480, 8.565],
  ["M9", 192.480, 12.565],
  ["M9", 192.480, 16.565],
  ["M9", 186.880, 4.565],
  ["M9", 186.880, 8.565],
  ["M9", 186.880, 12.565],
  ["M9", 186.880, 16.565],
  ["M9", 181.280, 4.565],
  ["M9", 181.280, 8.565],
  ["M9", 181.280, 12.565],
  ["M9", 181.280, 16.565],
  ["M9", 192.480, 50.565],
  ["M9", 192.480, 54.565],
  ["M9", 192.480, 58.565],
  ["M9", 192.480, 62.565],
  ["M9", 192.480, 66.565],
  ["M9", 186.880, 50.565],
  ["M9", 186.880, 54.565],
  ["M9", 186.880, 58.565],
  ["M9", 186.880, 62.565],
  ["M9", 186.880, 66.565],
  ["M9", 181.280, 50.565],
  ["M9", 181.280, 54.565],
  ["M9", 181.280, 58.565],
  ["M9", 181.280, 62.565],
  ["M9", 181.280, 66.565],
  ["M9", 192.480, 100.565],
  ["M9", 192.480, 104.565],
  ["M9", 192.480, 108.565],
  ["M9", 192.480, 112.565],
  ["M9", 192.480, 116.565],
  ["M9", 186.880, 100.565],
  ["M9", 186.880, 104.565],
  ["M9", 186.880, 108.565],
  ["M9", 186.880, 112.565],
  ["M9", 186.880, 116.565],
  ["M9", 181.280, 100.565],
  ["M9", 181.280, 104.565],
  ["M9", 181.280, 108.565],
  ["M9", 181.280, 112.565],
  ["M9", 181.280, 116.565],
  ["M9", 192.480, 150.565],
  ["M9", 192.480, 154.565],
  ["M9", 192.480, 158.565],
  ["M9", 192.480, 162.565],
  ["M9", 186.880, 150.565],
  ["M9", 186.880, 154.565],
  ["M9", 186.880, 158.565],
  ["M9", 186.880, 162.565],
  ["M9", 181.280, 150.565],
  ["M9", 181.280, 154.565],
  ["M9", 181.280, 158.565],
  ["M9", 181.280, 162.565],
  ["M9", 242.880, 4.565],
  ["M9", 242.880, 8.565],
  ["M9", 242.880, 12.565],
  ["M9", 242.880, 16.565],
  ["M9", 237.280, 4.565],
  ["M9", 237.280, 8.565],
  ["M9", 237.280, 12.565],
  ["M9", 237.280, 16.565],
  ["M9", 231.680, 4.565],
  ["M9", 231.680, 8.565],
  ["M9", 231.680, 12.565],
  ["M9", 231.680, 16.565],
  ["M9", 242.880, 50.565],
  ["M9", 242.880, 54.565],
  ["M9", 242.880, 58.565],
  ["M9", 242.880, 62.565],
  ["M9", 242.880, 66.565],
  ["M9", 237.280, 50.565],
  ["M9", 237.280, 54.565],
  ["M9", 237.280, 58.565],
  ["M9", 237.280, 62.565],
  ["M9", 237.280, 66.565],
  ["M9", 231.680, 50.565],
  ["M9", 231.680, 54.565],
  ["M9", 231.680, 58.565],
  ["M9", 231.680, 62.565],
  ["M9", 231.680, 66.565],
  ["M9", 242.880, 100.565],
  ["M9", 242.880, 104.565],
  ["M9", 242.880, 108.565],
  ["M9", 242.880, 112.565],
  ["M9", 242.880, 116.565],
  ["M9", 237.280, 100.565],
  ["M9", 237.280, 104.565],
  ["M9", 237.280, 108.565],
  ["M9", 237.280, 112.565],
  ["M9", 237.280, 116.565],
  ["M9", 231.680, 100.565],
  ["M9", 231.680, 104.565],
  ["M9", 231.680, 108.565],
  ["M9", 231.680, 112.565],
  ["M9", 231.680, 116.565],
  ["M9", 242.880, 150.565],
  ["M9", 242.880, 154.565],
  ["M9", 242.880, 158.565],
  ["M9", 242.880, 162.565],
  ["M9", 237.280, 150.565],
  ["M9", 237.280, 154.565],
  ["M9", 237.280, 158.565],
  ["M9", 237.280, 162.565],
  ["M9", 231.680, 150.565],
  ["M9", 231.680, 154.565],
  ["M9", 231.680, 158.565],
  ["M9", 231.680, 162.565],
  ["M9", 293.280, 4.565],
  ["M9", 293.280, 8.565],
  ["M9", 293.280, 12.565],
  ["M9", 293.280, 16.565],
  ["M9", 287.680, 4.565],
  ["M9", 287.680, 8.565],
  ["M9", 287.680, 12.565],
  ["M9", 287.680, 16.565],
  ["M9", 282.080, 4.565],
  ["M9", 282.080, 8.565],
  ["M9", 282.080, 12.565],
  ["M9", 282.080, 16.565],
  ["M9", 293.280, 50.565],
  ["M9", 293.280, 54.565],
  ["M9", 293.280, 58.565],
  ["M9", 293.280, 62.565],
  ["M9", 293.280, 66.565],
  ["M9", 287.680, 50.565],
  ["M9", 287.680, 54.565],
  ["M9", 287.680, 58.565],
  ["M9", 287.680, 62.565],
  ["M9", 287.680, 66.565],
  ["M9", 282.080, 50.565],
  ["M9", 282.080, 54.565],
  ["M9", 282.080, 58.565],
  ["M9", 282.080, 62.565],
  ["M9", 282.080, 66.565],
  ["M9", 293.280, 100.565],
  ["M9", 293.280, 104.565],
  ["M9", 293.280, 108.565],
  ["M9", 293.280, 112.565],
  ["M9", 293.280, 116.565],
  ["M9", 287.680, 100.565],
  ["M9", 287.680, 104.565],
  ["M9", 287.680, 108.565],
  ["M9", 287.680, 112.565],
  ["M9", 287.680, 116.565],
  ["M9", 282.080, 100.565],
  ["M9", 282.080, 104.565],
  ["M9", 282.080, 108.565],
  ["M9", 282.080, 112.565],
  ["M9", 282.080, 116.565],
  ["M9", 293.280, 150.565],
  ["M9", 293.280, 154.565],
  ["M9", 293.280, 158.565],
  ["M9", 293.280, 162.565],
  ["M9", 287.680, 150.565],
  ["M9", 287.680, 154.565],
  ["M9", 287.680, 158.565],
  ["M9", 287.680, 162.565],
  ["M9", 282.080, 150.565],
  ["M9", 282.080, 154.565],
  ["M9", 282.080, 158.565],
  ["M9", 282.080, 162.565],
  ["M9", 343.680, 4.565],
  ["M9", 343.680, 8.565],
  ["M9", 343.680, 12.565],
  ["M9", 343.680, 16.565],
  ["M9", 338.080, 4.565],
  ["M9", 338.080, 8.565],
  ["M9", 338.080, 12.565],
  ["M9", 338.080, 16.565],
  ["M9", 332.480, 4.565],
  ["M9", 332.480, 8.565],
  ["M9", 332.480, 12.565],
  ["M9", 332.480, 16.565],
  ["M9", 343.680, 50.565],
  ["M9", 343.680, 54.565],
  ["M9", 343.680, 58.565],
  ["M9", 343.680, 62.565],
  ["M9", 343.680, 66.565],
  ["M9", 338.080, 50.565],
  ["M9", 338.080, 54.565],
  ["M9", 338.080, 58.565],
  ["M9", 338.080, 62.565],
  ["M9", 338.080, 66.565],
  ["M9", 332.480, 50.565],
  ["M9", 332.480, 54.565],
  ["M9", 332.480, 58.565],
  ["M9", 332.480, 62.565],
  ["M9", 332.480, 66.565],
  ["M9", 343.680, 100.565],
  ["M9", 343.680, 104.565],
  ["M9", 343.680, 108.565],
  ["M9", 343.680, 112.565],
  ["M9", 343.680, 116.565],
  ["M9", 338.080, 100.565],
  ["M9", 338.080, 104.565],
  ["M9", 338.080, 108.565],
  ["M9", 338.080, 112.565],
  ["M9", 338.080, 116.565],
  ["M9", 332.480, 100.565],
  ["M9", 332.480, 104.565],
  ["M9", 332.480, 108.565],
  ["M9", 332.480, 112.565],
  ["M9", 332.480, 116.565],
  ["M9", 343.680, 150.565],
  ["M9", 343.680, 154.565],
  ["M9", 343.680, 158.565],
  ["M9", 343.680, 162.565],
  ["M9", 338.080, 150.565],
  ["M9", 338.080, 154.565],
  ["M9", 338.080, 158.565],
  ["M9", 338.080, 162.565],
  ["M9", 332.480, 150.565],
  ["M9", 332.480, 154.565],
  ["M9", 332.480, 158.565],
  ["M9", 332.480, 162.565],
  ["M9", 394.080, 4.565],
  ["M9", 394.080, 8.565],
  ["M9", 394.080, 12.565],
  ["M9", 394.080, 16.565],
  ["M9", 388.480, 4.565],
  ["M9", 388.480, 8.565],
  ["M9", 388.480, 12.565],
  ["M9", 388.480, 16.565],
  ["M9", 382.880, 4.565],
  ["M9", 382.880, 8.565],
  ["M9", 382.880, 12.565],
  ["M9", 382.880, 16.565],
  ["M9", 394.080, 50.565],
  ["M9", 394.080, 54.565],
  ["M9", 394.080, 58.565],
  ["M9", 394.080, 62.565],
  ["M9", 394.080, 66.565],
  ["M9", 388.480, 50.565],
  ["M9", 388.480, 54.565],
  ["M9", 388.480, 58.565],
  ["M9", 388.480, 62.565],
  ["M9", 388.480, 66.565],
  ["M9", 382.880, 50.565],
  ["M9", 382.880, 54.565],
  ["M9", 382.880, 58.565],
  ["M9", 382.880, 62.565],
  ["M9", 382.880, 66.565],
  ["M9", 394.080, 100.565],
  ["M9", 394.080, 104.565],
  ["M9", 394.080, 108.565],
  ["M9", 394.080, 112.565],
  ["M9", 394.080, 116.565],
  ["M9", 388.480, 100.565],
  ["M9", 388.480, 104.565],
  ["M9", 388.480, 108.565],
  ["M9", 388.480, 112.565],
  ["M9", 388.480, 116.565],
  ["M9", 382.880, 100.565],
  ["M9", 382.880, 104.565],
  ["M9", 382.880, 108.565],
  ["M9", 382.880, 112.565],
  ["M9", 382.880, 116.565],
  ["M9", 394.080, 150.565],
  ["M9", 394.080, 154.565],
  ["M9", 394.080, 158.565],
  ["M9", 394.080, 162.565],
  ["M9", 388.480, 150.565],
  ["M9", 388.480, 154.565],
  ["M9", 388.480, 158.565],
  ["M9", 388.480, 162.565],
  ["M9", 382.880, 150.565],
  ["M9", 382.880, 154.565],
  ["M9", 382.880, 158.565],
  ["M9", 382.880, 162.565],
  ["M9", 438.880, 4.565],
  ["M9", 438.880, 8.565],
  ["M9", 438.880, 12.565],
  ["M9", 438.880, 16.565],
  ["M9", 433.280, 4.565],
  ["M9", 433.280, 8.565],
  ["M9", 433.280, 12.565],
  ["M9", 433.280, 16.565],
  ["M9", 438.880, 50.565],
  ["M9", 438.880, 54.565],
  ["M9", 438.880, 58.565],
  ["M9", 438.880, 62.565],
  ["M9", 438.880, 66.565],
  ["M9", 433.280, 50.565],
  ["M9", 433.280, 54.565],
  ["M9", 433.280, 58.565],
  ["M9", 433.280, 62.565],
  ["M9", 433.280, 66.565],
  ["M9", 438.880, 100.565],
  ["M9", 438.880, 104.565],
  ["M9", 438.880, 108.565],
  ["M9", 438.880, 112.565],
  ["M9", 438.880, 116.565],
  ["M9", 433.280, 100.565],
  ["M9", 433.280, 104.565],
  ["M9", 433.280, 108.565],
  ["M9", 433.280, 112.565],
  ["M9", 433.280, 116.565],
  ["M9", 438.880, 150.565],
  ["M9", 438.880, 154.565],
  ["M9", 438.880, 158.565],
  ["M9", 438.880, 162.565],
  ["M9", 433.280, 150.565],
  ["M9", 433.280, 154.565],
  ["M9", 433.280, 158.565],
  ["M9", 433.280, 162.565],
  ["M9", 489.280, 4.565],
  ["M9", 489.280, 8.565],
  ["M9", 489.280, 12.565],
  ["M9", 489.280, 16.565],
  ["M9", 483.680, 4.565],
  ["M9", 483.680, 8.565],
  ["M9", 483.680, 12.565],
  ["M9", 483.680, 16.565],
  ["M9", 489.280, 50.565],
  ["M9", 489.280, 54.565],
  ["M9", 489.280, 58.565],
  ["M9", 489.280, 62.565],
  ["M9", 489.280, 66.565],
  ["M9", 483.680, 50.565],
  ["M9", 483.680, 54.565],
  ["M9", 483.680, 58.565],
  ["M9", 483.680, 62.565],
  ["M9", 483.680, 66.565],
  ["M9", 489.280, 100.565],
  ["M9", 489.280, 104.565],
  ["M9", 489.280, 108.565],
  ["M9", 489.280, 112.565],
  ["M9", 489.280, 116.565],
  ["M9", 483.680, 100.565],
  ["M9", 483.680, 104.565],
  ["M9", 483.680, 108.565],
  ["M9", 483.680, 112.565],
  ["M9", 483.680, 116.565],
  ["M9", 489.280, 150.565],
  ["M9", 489.280, 154.565],
  ["M9", 489.280, 158.565],
  ["M9", 489.280, 162.565],
  ["M9", 483.680, 150.565],
  ["M9", 483.680, 154.565],
  ["M9", 483.680, 158.565],
  ["M9", 483.680, 162.565],
]
