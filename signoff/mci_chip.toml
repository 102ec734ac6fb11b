# Motion-compensated interpolator chip: sign-off configuration, flat, one level.
include = "signoff/mci_chip.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mci_chip.v"
def = "build/mci_chip/final/mci_chip.def"
gds = "build/mci_chip/final/mci_chip.gds"

# Kit macros: the PDK's own views
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Corners, with the pad library beside the cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mci_chip.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mci_chip.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/mci_chip.sdc"]
vars = { MODE = "capture" }

# Scan chains are stitched in layout; scan_out is tied low in the RTL
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the four scan chains are stitched by location after the first placement, so scan_out is rewired there"

# Tester budgets in the scan modes: a fifth of the 50 ns period on each side
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# The kit's views, with the pad cells and their bond pads, which the layout holds
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
