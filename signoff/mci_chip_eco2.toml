# Motion-compensated interpolator chip with its spare-cell groups: the
# chip's layout after the spare-cell stage, the hand-off release.
include = ["signoff/mci_chip_eco2.limits.toml", "signoff/mci_chip.common.toml"]
name = "mci_chip_eco2"
design = "design.json"

[files]
synth = "build/synth/mci_chip.v"
def = "build/mci_chip_eco2/final/mci_chip.def"
gds = "build/mci_chip_eco2/final/mci_chip.gds"

# The bench again with checks bound to the clock gate and RAM cells, which
# follow the power modes from the pins
[[extra_bench]]
top = "mci_tb"
files = ["tb/mci_tb.sv", "tb/power_checks.sv"]
plusargs = ["+test=idle", "+test=passthrough", "+test=modes", "+test=leading",
            "+test=stopping", "+test=resets", "+test=workload"]

# The groups start from the chip's final database without spares. Every start cell keeps
# its place and its connections; the spare cells take sites where filler and
# decap cells stood, and the gaps are filled again. The logic and clock-tree
# items count each spare flop as an added register and clock sink, and fail
# on nothing else.
[frozen]
start = "build/mci_chip/final/mci_chip.def"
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

# Either bound of the output limit dropped must fail the bench
[[fault]]
patch = "tests/faults/no_lower_bound.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_upper_bound.patch"
fails = "bench"

# Each interface repair taken out again must fail the bench run that covers it
[[fault]]
patch = "tests/faults/line_count_carried.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/short_flag_next_height.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/late_write_holds_back.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/opening_short_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/idle_taken_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pairing_one_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_status_stale.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/core_gates_stranded.patch"
fails = "bench"
