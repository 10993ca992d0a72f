include = "signoff/nsb_top.limits.toml"
design = "design.json"
patience = 4

# the folder of the layouts judged; -D layout=FOLDER judges a copy
[vars]
layout = "build"

[files]
synth = "$layout/nsb_top/synth.v"
def = "$layout/nsb_top/final.def"
gds = "$layout/nsb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nsb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nsb_top.shift.sdc"]

[[corner]]
name = "slow_1p08V_125C"
lib = "build/grade/slow_1p08V_125C/sg13g2_stdcell.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/grade/typ_1p20V_25C/sg13g2_stdcell.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/grade/fast_1p32V_m40C/sg13g2_stdcell.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "build/grade/slow_1p08V_125C/RM_IHPSG13_1P_256x32_c2_bm_bist.lib", typical = "build/grade/typ_1p20V_25C/RM_IHPSG13_1P_256x32_c2_bm_bist.lib", fast = "build/grade/fast_1p32V_m40C/RM_IHPSG13_1P_256x32_c2_bm_bist.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "build/grade/slow_1p08V_125C/RM_IHPSG13_1P_256x64_c2_bm_bist.lib", typical = "build/grade/typ_1p20V_25C/RM_IHPSG13_1P_256x64_c2_bm_bist.lib", fast = "build/grade/fast_1p32V_m40C/RM_IHPSG13_1P_256x64_c2_bm_bist.lib" }

[[macro]]
name = "nsb_beam"
lef = "$layout/nsb_beam/abstract/nsb_beam.lef"
gds = "$layout/nsb_beam/final.gds"
lib = { slow = "$layout/nsb_beam/abstract/nsb_beam.slow_1p08V_125C.lib", typical = "$layout/nsb_beam/abstract/nsb_beam.typ_1p20V_25C.lib", fast = "$layout/nsb_beam/abstract/nsb_beam.fast_1p32V_m40C.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain passes from one clock branch to another"

# clock-domain crossings, all at the output FIFO and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_egress.read_gray", "u_egress.write_gray"]
modes = ["func"]
reason = "the FIFO's Gray pointers, each through a two-stage synchronizer into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_egress.fifo_memory"]
modes = ["func"]
reason = "FIFO words, read on the link side only below the synchronized write pointer, so each is held stable while read"

[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
modes = ["func"]
reason = "the link reset, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset, sampled by a two-stage synchronizer whose output stops FIFO writes and drives the core reset register"

# The kit's extra rules ran out of memory after 90 minutes on the whole die, so the top runs the main rules,
# as a release of over 10,000 cells does; the partition runs both.
[decks]
extra_rules = false

[power]
# written by scripts/risks/supply_sources.py from build/nsb_top/final.def (die 3000.48 x 2609.46 um): flip-chip bumps at 200 um
sources.VDD = [
    ["TopMetal2", 100.240, 139.860], ["TopMetal2", 500.240, 139.860], ["TopMetal2", 900.240, 139.860], ["TopMetal2", 1300.240, 139.860],
    ["TopMetal2", 1700.240, 139.860], ["TopMetal2", 2100.240, 139.860], ["TopMetal2", 2500.240, 139.860], ["TopMetal2", 2900.240, 139.860],
    ["TopMetal2", 300.240, 291.060], ["TopMetal2", 700.240, 291.060], ["TopMetal2", 1100.240, 291.060], ["TopMetal2", 1500.240, 291.060],
    ["TopMetal2", 1900.240, 291.060], ["TopMetal2", 2300.240, 291.060], ["TopMetal2", 2700.240, 291.060], ["TopMetal2", 100.240, 517.860],
    ["TopMetal2", 500.240, 517.860], ["TopMetal2", 900.240, 517.860], ["TopMetal2", 1300.240, 517.860], ["TopMetal2", 1700.240, 517.860],
    ["TopMetal2", 2100.240, 517.860], ["TopMetal2", 2500.240, 517.860], ["TopMetal2", 2900.240, 517.860], ["TopMetal2", 300.240, 669.060],
    ["TopMetal2", 700.240, 669.060], ["TopMetal2", 1100.240, 669.060], ["TopMetal2", 1500.240, 669.060], ["TopMetal2", 1900.240, 669.060],
    ["TopMetal2", 2300.240, 669.060], ["TopMetal2", 2700.240, 669.060], ["TopMetal2", 100.240, 895.860], ["TopMetal2", 500.240, 895.860],
    ["TopMetal2", 900.240, 895.860], ["TopMetal2", 1300.240, 895.860], ["TopMetal2", 1700.240, 895.860], ["TopMetal2", 2100.240, 895.860],
    ["TopMetal2", 2500.240, 895.860], ["TopMetal2", 2900.240, 895.860], ["TopMetal2", 300.240, 1122.660], ["TopMetal2", 700.240, 1122.660],
    ["TopMetal2", 1100.240, 1122.660], ["TopMetal2", 1500.240, 1122.660], ["TopMetal2", 1900.240, 1122.660], ["TopMetal2", 2300.240, 1122.660],
    ["TopMetal2", 2700.240, 1122.660], ["TopMetal2", 100.240, 1273.860], ["TopMetal2", 500.240, 1273.860], ["TopMetal2", 900.240, 1273.860],
    ["TopMetal2", 1300.240, 1273.860], ["TopMetal2", 1700.240, 1273.860], ["TopMetal2", 2100.240, 1273.860], ["TopMetal2", 2500.240, 1273.860],
    ["TopMetal2", 2900.240, 1273.860], ["TopMetal2", 300.240, 1500.660], ["TopMetal2", 700.240, 1500.660], ["TopMetal2", 1100.240, 1500.660],
    ["TopMetal2", 1500.240, 1500.660], ["TopMetal2", 1900.240, 1500.660], ["TopMetal2", 2300.240, 1500.660], ["TopMetal2", 2700.240, 1500.660],
    ["TopMetal2", 100.240, 1727.460], ["TopMetal2", 500.240, 1727.460], ["TopMetal2", 900.240, 1727.460], ["TopMetal2", 1300.240, 1727.460],
    ["TopMetal2", 1700.240, 1727.460], ["TopMetal2", 2100.240, 1727.460], ["TopMetal2", 2500.240, 1727.460], ["TopMetal2", 2900.240, 1727.460],
    ["TopMetal2", 300.240, 1878.660], ["TopMetal2", 700.240, 1878.660], ["TopMetal2", 1100.240, 1878.660], ["TopMetal2", 1500.240, 1878.660],
    ["TopMetal2", 1900.240, 1878.660], ["TopMetal2", 2300.240, 1878.660], ["TopMetal2", 2700.240, 1878.660], ["TopMetal2", 100.240, 2105.460],
    ["TopMetal2", 500.240, 2105.460], ["TopMetal2", 900.240, 2105.460], ["TopMetal2", 1300.240, 2105.460], ["TopMetal2", 1700.240, 2105.460],
    ["TopMetal2", 2100.240, 2105.460], ["TopMetal2", 2500.240, 2105.460], ["TopMetal2", 2900.240, 2105.460], ["TopMetal2", 300.240, 2332.260],
    ["TopMetal2", 700.240, 2332.260], ["TopMetal2", 1100.240, 2332.260], ["TopMetal2", 1500.240, 2332.260], ["TopMetal2", 1900.240, 2332.260],
    ["TopMetal2", 2300.240, 2332.260], ["TopMetal2", 2700.240, 2332.260], ["TopMetal2", 100.240, 2483.460], ["TopMetal2", 500.240, 2483.460],
    ["TopMetal2", 900.240, 2483.460], ["TopMetal2", 1300.240, 2483.460], ["TopMetal2", 1700.240, 2483.460], ["TopMetal2", 2100.240, 2483.460],
    ["TopMetal2", 2500.240, 2483.460], ["TopMetal2", 2900.240, 2483.460],
]
sources.VSS = [
    ["TopMetal2", 300.240, 102.060], ["TopMetal2", 700.240, 102.060], ["TopMetal2", 1100.240, 102.060], ["TopMetal2", 1500.240, 102.060],
    ["TopMetal2", 1900.240, 102.060], ["TopMetal2", 2300.240, 102.060], ["TopMetal2", 2700.240, 102.060], ["TopMetal2", 100.240, 328.860],
    ["TopMetal2", 500.240, 328.860], ["TopMetal2", 900.240, 328.860], ["TopMetal2", 1300.240, 328.860], ["TopMetal2", 1700.240, 328.860],
    ["TopMetal2", 2100.240, 328.860], ["TopMetal2", 2500.240, 328.860], ["TopMetal2", 2900.240, 328.860], ["TopMetal2", 300.240, 480.060],
    ["TopMetal2", 700.240, 480.060], ["TopMetal2", 1100.240, 480.060], ["TopMetal2", 1500.240, 480.060], ["TopMetal2", 1900.240, 480.060],
    ["TopMetal2", 2300.240, 480.060], ["TopMetal2", 2700.240, 480.060], ["TopMetal2", 100.240, 706.860], ["TopMetal2", 500.240, 706.860],
    ["TopMetal2", 900.240, 706.860], ["TopMetal2", 1300.240, 706.860], ["TopMetal2", 1700.240, 706.860], ["TopMetal2", 2100.240, 706.860],
    ["TopMetal2", 2500.240, 706.860], ["TopMetal2", 2900.240, 706.860], ["TopMetal2", 300.240, 933.660], ["TopMetal2", 700.240, 933.660],
    ["TopMetal2", 1100.240, 933.660], ["TopMetal2", 1500.240, 933.660], ["TopMetal2", 1900.240, 933.660], ["TopMetal2", 2300.240, 933.660],
    ["TopMetal2", 2700.240, 933.660], ["TopMetal2", 100.240, 1084.860], ["TopMetal2", 500.240, 1084.860], ["TopMetal2", 900.240, 1084.860],
    ["TopMetal2", 1300.240, 1084.860], ["TopMetal2", 1700.240, 1084.860], ["TopMetal2", 2100.240, 1084.860], ["TopMetal2", 2500.240, 1084.860],
    ["TopMetal2", 2900.240, 1084.860], ["TopMetal2", 300.240, 1311.660], ["TopMetal2", 700.240, 1311.660], ["TopMetal2", 1100.240, 1311.660],
    ["TopMetal2", 1500.240, 1311.660], ["TopMetal2", 1900.240, 1311.660], ["TopMetal2", 2300.240, 1311.660], ["TopMetal2", 2700.240, 1311.660],
    ["TopMetal2", 100.240, 1538.460], ["TopMetal2", 500.240, 1538.460], ["TopMetal2", 900.240, 1538.460], ["TopMetal2", 1300.240, 1538.460],
    ["TopMetal2", 1700.240, 1538.460], ["TopMetal2", 2100.240, 1538.460], ["TopMetal2", 2500.240, 1538.460], ["TopMetal2", 2900.240, 1538.460],
    ["TopMetal2", 300.240, 1689.660], ["TopMetal2", 700.240, 1689.660], ["TopMetal2", 1100.240, 1689.660], ["TopMetal2", 1500.240, 1689.660],
    ["TopMetal2", 1900.240, 1689.660], ["TopMetal2", 2300.240, 1689.660], ["TopMetal2", 2700.240, 1689.660], ["TopMetal2", 100.240, 1916.460],
    ["TopMetal2", 500.240, 1916.460], ["TopMetal2", 900.240, 1916.460], ["TopMetal2", 1300.240, 1916.460], ["TopMetal2", 1700.240, 1916.460],
    ["TopMetal2", 2100.240, 1916.460], ["TopMetal2", 2500.240, 1916.460], ["TopMetal2", 2900.240, 1916.460], ["TopMetal2", 300.240, 2067.660],
    ["TopMetal2", 700.240, 2067.660], ["TopMetal2", 1100.240, 2067.660], ["TopMetal2", 1500.240, 2067.660], ["TopMetal2", 1900.240, 2067.660],
    ["TopMetal2", 2300.240, 2067.660], ["TopMetal2", 2700.240, 2067.660], ["TopMetal2", 100.240, 2294.460], ["TopMetal2", 500.240, 2294.460],
    ["TopMetal2", 900.240, 2294.460], ["TopMetal2", 1300.240, 2294.460], ["TopMetal2", 1700.240, 2294.460], ["TopMetal2", 2100.240, 2294.460],
    ["TopMetal2", 2500.240, 2294.460], ["TopMetal2", 2900.240, 2294.460], ["TopMetal2", 300.240, 2521.260], ["TopMetal2", 700.240, 2521.260],
    ["TopMetal2", 1100.240, 2521.260], ["TopMetal2", 1500.240, 2521.260], ["TopMetal2", 1900.240, 2521.260], ["TopMetal2", 2300.240, 2521.260],
    ["TopMetal2", 2700.240, 2521.260],
]
