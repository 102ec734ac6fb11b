# Motion-compensated interpolator chip with spare cells for metal-only changes: the same limits as the frozen chip.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 standard cells

[limits]
ir_drop_pct = 1.6                  # 2% per rail at 1.25 times full load, so 1.6% at the workload's power

[timing]
max_delay_ns = 9.615               # crossings and asynchronous inputs: one core period at most

# Functional mode clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.289]

[[timing.clock]]
name = "vid_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "vid_out_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "spi_clk"
modes = ["func"]
period_ns = 80.0
uncertainty_ns = [0.05, 2.4]

# Scan shift and capture at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Video inputs: valid 3 ns before and after each forwarded edge at the pins
[[timing.port]]
name = "vin_*"
modes = ["func"]
input_ns = [3.0, 7.0]
both_edges = true
against = "pin"
driver = "sg13g2_buf_4"

# Video outputs: edge-aligned to the forwarded clock within 1.5 ns, into 10 pF
[[timing.port]]
name = "vout_*"
modes = ["func"]
output_ns = [1.5, -1.5]
both_edges = true
against = "pin"
load_ff = 10000

# SPI: input delay 40% and output delay 35% of its period
[[timing.port]]
name = "spi_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 35.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

# Every other port, clocks and test pins included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[decks]
density = true                     # the die is filled

# Throughput: one 4:2:2 pair every three core cycles over any 1280-pixel output line
[[goal]]
figure = "bench_max_line_cycles"
max = 1920

# Fixed latency: fetch request to median output without bank conflicts
[[goal]]
figure = "bench_max_fetch_latency_cycles"
max = 10

# Outline fixed at RTL freeze: 53% core utilization from the measured cell area, 3.60 mm square die
[[goal]]
figure = "die_area_um2"
max = 12960000
