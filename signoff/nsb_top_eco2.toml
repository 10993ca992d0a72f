include = "signoff/nsb_top_eco2.limits.toml"
# the patched RTL and testbench, which make eco-sources applies to a copy under build/eco/src
design = "eco/design.json"
patience = 4

# the folder of the layouts judged, with the released top that the ECO starts from; -D layout=FOLDER judges a copy
[vars]
layout = "build"

# the patched RTL synthesized again, and the layout after the metal-only ECO
[files]
synth = "$layout/nsb_top_eco2/synth.v"
def = "$layout/nsb_top_eco2/final.def"
gds = "$layout/nsb_top_eco2/final.gds"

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

# The ECO starts from release 1.3's routed top. Its cells, fill among them, stay as they were, and the supply
# grid's TopMetal2 and TopVia2 are held whole.
[frozen]
start = "$layout/nsb_top/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal2", "TopVia2"]

# bounds derived in doc/eco.rst from the patch: no cell added, removed, resized or moved, and the nets that the
# patch makes, the nets that it joins and the tie nets of the spares that it takes
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 47

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain passes from one clock branch to another"

[[allow]]
what = "latch"
names = ["spare_*_dllrq_1_*"]
reason = "spare lockup latches for metal-only fixes, with every input tied low and the output open"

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
# written by scripts/risks/supply_sources.py from build/nsb_top/final.def (die 3224.16 x 2139.48 um): flip-chip bumps at 200 um
sources.VDD = [
    ["TopMetal2", 112.080, 139.860], ["TopMetal2", 512.080, 139.860], ["TopMetal2", 912.080, 139.860], ["TopMetal2", 1312.080, 139.860],
    ["TopMetal2", 1712.080, 139.860], ["TopMetal2", 2112.080, 139.860], ["TopMetal2", 2512.080, 139.860], ["TopMetal2", 2912.080, 139.860],
    ["TopMetal2", 312.080, 366.660], ["TopMetal2", 712.080, 366.660], ["TopMetal2", 1112.080, 366.660], ["TopMetal2", 1512.080, 366.660],
    ["TopMetal2", 1912.080, 366.660], ["TopMetal2", 2312.080, 366.660], ["TopMetal2", 2712.080, 366.660], ["TopMetal2", 3112.080, 366.660],
    ["TopMetal2", 112.080, 593.460], ["TopMetal2", 512.080, 593.460], ["TopMetal2", 912.080, 593.460], ["TopMetal2", 1312.080, 593.460],
    ["TopMetal2", 1712.080, 593.460], ["TopMetal2", 2112.080, 593.460], ["TopMetal2", 2512.080, 593.460], ["TopMetal2", 2912.080, 593.460],
    ["TopMetal2", 312.080, 744.660], ["TopMetal2", 712.080, 744.660], ["TopMetal2", 1112.080, 744.660], ["TopMetal2", 1512.080, 744.660],
    ["TopMetal2", 1912.080, 744.660], ["TopMetal2", 2312.080, 744.660], ["TopMetal2", 2712.080, 744.660], ["TopMetal2", 3112.080, 744.660],
    ["TopMetal2", 112.080, 971.460], ["TopMetal2", 512.080, 971.460], ["TopMetal2", 912.080, 971.460], ["TopMetal2", 1312.080, 971.460],
    ["TopMetal2", 1712.080, 971.460], ["TopMetal2", 2112.080, 971.460], ["TopMetal2", 2512.080, 971.460], ["TopMetal2", 2912.080, 971.460],
    ["TopMetal2", 312.080, 1198.260], ["TopMetal2", 712.080, 1198.260], ["TopMetal2", 1112.080, 1198.260], ["TopMetal2", 1512.080, 1198.260],
    ["TopMetal2", 1912.080, 1198.260], ["TopMetal2", 2312.080, 1198.260], ["TopMetal2", 2712.080, 1198.260], ["TopMetal2", 3112.080, 1198.260],
    ["TopMetal2", 112.080, 1349.460], ["TopMetal2", 512.080, 1349.460], ["TopMetal2", 912.080, 1349.460], ["TopMetal2", 1312.080, 1349.460],
    ["TopMetal2", 1712.080, 1349.460], ["TopMetal2", 2112.080, 1349.460], ["TopMetal2", 2512.080, 1349.460], ["TopMetal2", 2912.080, 1349.460],
    ["TopMetal2", 312.080, 1576.260], ["TopMetal2", 712.080, 1576.260], ["TopMetal2", 1112.080, 1576.260], ["TopMetal2", 1512.080, 1576.260],
    ["TopMetal2", 1912.080, 1576.260], ["TopMetal2", 2312.080, 1576.260], ["TopMetal2", 2712.080, 1576.260], ["TopMetal2", 3112.080, 1576.260],
    ["TopMetal2", 112.080, 1803.060], ["TopMetal2", 512.080, 1803.060], ["TopMetal2", 912.080, 1803.060], ["TopMetal2", 1312.080, 1803.060],
    ["TopMetal2", 1712.080, 1803.060], ["TopMetal2", 2112.080, 1803.060], ["TopMetal2", 2512.080, 1803.060], ["TopMetal2", 2912.080, 1803.060],
    ["TopMetal2", 312.080, 1954.260], ["TopMetal2", 712.080, 1954.260], ["TopMetal2", 1112.080, 1954.260], ["TopMetal2", 1512.080, 1954.260],
    ["TopMetal2", 1912.080, 1954.260], ["TopMetal2", 2312.080, 1954.260], ["TopMetal2", 2712.080, 1954.260], ["TopMetal2", 3112.080, 1954.260],
]
sources.VSS = [
    ["TopMetal2", 312.080, 177.660], ["TopMetal2", 712.080, 177.660], ["TopMetal2", 1112.080, 177.660], ["TopMetal2", 1512.080, 177.660],
    ["TopMetal2", 1912.080, 177.660], ["TopMetal2", 2312.080, 177.660], ["TopMetal2", 2712.080, 177.660], ["TopMetal2", 3112.080, 177.660],
    ["TopMetal2", 112.080, 404.460], ["TopMetal2", 512.080, 404.460], ["TopMetal2", 912.080, 404.460], ["TopMetal2", 1312.080, 404.460],
    ["TopMetal2", 1712.080, 404.460], ["TopMetal2", 2112.080, 404.460], ["TopMetal2", 2512.080, 404.460], ["TopMetal2", 2912.080, 404.460],
    ["TopMetal2", 312.080, 555.660], ["TopMetal2", 712.080, 555.660], ["TopMetal2", 1112.080, 555.660], ["TopMetal2", 1512.080, 555.660],
    ["TopMetal2", 1912.080, 555.660], ["TopMetal2", 2312.080, 555.660], ["TopMetal2", 2712.080, 555.660], ["TopMetal2", 3112.080, 555.660],
    ["TopMetal2", 112.080, 782.460], ["TopMetal2", 512.080, 782.460], ["TopMetal2", 912.080, 782.460], ["TopMetal2", 1312.080, 782.460],
    ["TopMetal2", 1712.080, 782.460], ["TopMetal2", 2112.080, 782.460], ["TopMetal2", 2512.080, 782.460], ["TopMetal2", 2912.080, 782.460],
    ["TopMetal2", 312.080, 933.660], ["TopMetal2", 712.080, 933.660], ["TopMetal2", 1112.080, 933.660], ["TopMetal2", 1512.080, 933.660],
    ["TopMetal2", 1912.080, 933.660], ["TopMetal2", 2312.080, 933.660], ["TopMetal2", 2712.080, 933.660], ["TopMetal2", 3112.080, 933.660],
    ["TopMetal2", 112.080, 1160.460], ["TopMetal2", 512.080, 1160.460], ["TopMetal2", 912.080, 1160.460], ["TopMetal2", 1312.080, 1160.460],
    ["TopMetal2", 1712.080, 1160.460], ["TopMetal2", 2112.080, 1160.460], ["TopMetal2", 2512.080, 1160.460], ["TopMetal2", 2912.080, 1160.460],
    ["TopMetal2", 312.080, 1387.260], ["TopMetal2", 712.080, 1387.260], ["TopMetal2", 1112.080, 1387.260], ["TopMetal2", 1512.080, 1387.260],
    ["TopMetal2", 1912.080, 1387.260], ["TopMetal2", 2312.080, 1387.260], ["TopMetal2", 2712.080, 1387.260], ["TopMetal2", 3112.080, 1387.260],
    ["TopMetal2", 112.080, 1538.460], ["TopMetal2", 512.080, 1538.460], ["TopMetal2", 912.080, 1538.460], ["TopMetal2", 1312.080, 1538.460],
    ["TopMetal2", 1712.080, 1538.460], ["TopMetal2", 2112.080, 1538.460], ["TopMetal2", 2512.080, 1538.460], ["TopMetal2", 2912.080, 1538.460],
    ["TopMetal2", 312.080, 1765.260], ["TopMetal2", 712.080, 1765.260], ["TopMetal2", 1112.080, 1765.260], ["TopMetal2", 1512.080, 1765.260],
    ["TopMetal2", 1912.080, 1765.260], ["TopMetal2", 2312.080, 1765.260], ["TopMetal2", 2712.080, 1765.260], ["TopMetal2", 3112.080, 1765.260],
    ["TopMetal2", 112.080, 1992.060], ["TopMetal2", 512.080, 1992.060], ["TopMetal2", 912.080, 1992.060], ["TopMetal2", 1312.080, 1992.060],
    ["TopMetal2", 1712.080, 1992.060], ["TopMetal2", 2112.080, 1992.060], ["TopMetal2", 2512.080, 1992.060], ["TopMetal2", 2912.080, 1992.060],
]
