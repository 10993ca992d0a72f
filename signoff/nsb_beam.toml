include = "signoff/nsb_beam.limits.toml"
design = "designs/nsb_beam.json"

# the folder of the layouts judged; -D layout=FOLDER judges a copy
[vars]
layout = "build"

[files]
synth = "$layout/nsb_beam/synth.v"
def = "$layout/nsb_beam/final.def"
gds = "$layout/nsb_beam/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nsb_beam.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nsb_beam.shift.sdc"]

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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL ties scan_out low"

# Every partition port is registered on both sides, so a boundary path gives 60% of the period to the top's
# side, from the hub or to the packing register, and the rest to the partition's own register. Scan ports give
# 70% to the top, which takes 40% at its own ports and the rest to cross the die.
[[timing.port]]
name = ["bin_*", "pilot_*", "carrier_bin*", "rst_core_n"]
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["beam_*"]
modes = ["func"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain passes from one clock branch to another"

[[allow]]
what = "latch"
names = ["spare_*_dllrq_1_*"]
reason = "spare lockup latches for metal-only fixes, with every input tied low and the output open"

[[allow]]
what = "unread_input"
names = ["bin_pilot", "scan_mode"]
reason = "the partition takes the pilot position from its own bin count, and it has no synchronizer for scan_mode to bypass; both ports stay for the port list that the top drives"
