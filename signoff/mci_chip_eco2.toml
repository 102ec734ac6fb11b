# Motion-compensated interpolator chip with spare-cell groups (release 2.2):
# release 2.1's function, the patched copy of the sources under
# build/eco1/src, on the layout with spares.
include = ["signoff/mci_chip_eco2.limits.toml", "signoff/mci_chip.common.toml"]
name = "mci_chip_eco2"
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/mci_chip.v"
def = "build/mci_chip_eco2/final/mci_chip.def"
gds = "build/mci_chip_eco2/final/mci_chip.gds"

# The copy's bench again with the power checks
[[extra_bench]]
top = "mci_tb"
files = ["build/eco1/src/tb/mci_tb.sv", "build/eco1/src/tb/power_checks.sv"]
plusargs = ["+test=idle", "+test=passthrough", "+test=modes", "+test=leading",
            "+test=stopping", "+test=resets", "+test=workload"]

# The groups start from release 2.1's final database. Every start cell keeps
# its place and its connections; the spare cells take sites where filler and
# decap cells stood, and the gaps are filled again. The logic and clock-tree
# items count each spare flop as an added register and clock sink, and fail
# on nothing else.
[frozen]
start = "build/mci_chip_eco1/final/mci_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_g*_flop*"]
reason = "spare flops, held in reset with clock, data and scan inputs tied low by their group's own tie cells and outputs open, so they join no clock tree and no logic"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# Either bound of the limit dropped from the copy must fail its bench
[[fault]]
patch = "tests/faults/eco1_no_lower_bound.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_no_upper_bound.patch"
fails = "bench"
