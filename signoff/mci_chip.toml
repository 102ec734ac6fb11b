# Motion-compensated interpolator chip: sign-off configuration, flat, one level.
include = ["signoff/mci_chip.limits.toml", "signoff/mci_chip.common.toml"]
design = "design.json"

[files]
synth = "build/synth/mci_chip.v"
def = "build/mci_chip/final/mci_chip.def"
gds = "build/mci_chip/final/mci_chip.gds"

# The bench again with checks bound to the clock gate and RAM cells, which
# follow the power modes from the pins
[[extra_bench]]
top = "mci_tb"
files = ["tb/mci_tb.sv", "tb/power_checks.sv"]
plusargs = ["+test=idle", "+test=passthrough", "+test=modes", "+test=leading",
            "+test=stopping", "+test=resets", "+test=workload"]
