# Clock-domain crossings

# Every crossing goes through a Gray-pointer FIFO, a two-flop synchronizer or
# a word held stable behind a synchronized toggle. Each is bounded by one core
# period, so that a pointer or a held word is never older than the
# synchronizer's two cycles, and its hold check is dropped, which is
# meaningless between unrelated clocks.

set crossing_bound 9.615

# Input FIFOs and in-band settings words: video writes, core reads
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks vid_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks; bounded by the set_max_delay above
set_false_path -hold -from [get_clocks vid_clk] -to [get_clocks core_clk]

# Output FIFO and pointers: core writes, video reads
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks vid_clk]
# Hold between unrelated clocks; bounded by the set_max_delay above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vid_clk]

# Register settings held stable and qualified by a synchronized toggle
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks {core_clk vid_clk}]
# Hold between unrelated clocks; bounded by the set_max_delay above
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks {core_clk vid_clk}]

# Status flags and counters read back over SPI
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {core_clk vid_clk}] -to [get_clocks spi_clk]
# Hold between unrelated clocks; bounded by the set_max_delay above
set_false_path -hold -from [get_clocks {core_clk vid_clk}] -to [get_clocks spi_clk]
