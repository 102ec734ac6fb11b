# Body shared by the sign-off configurations of mci_chip and of its ECO releases.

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

# Tester budgets in the scan modes: inputs change 5 to 10 ns after the edge,
# outputs are strobed 10 ns before the next one
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [10.0, 20.0]
output_pct = [0.0, 20.0]

# The kit's views, with the pad cells and their bond pads, which the layout holds
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# Lockup latches where a scan chain passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "a chain that leaves one clock tree for another passes a lockup latch, open while its clock is low, so the next tree's flop takes the data half a cycle later"

# Output pads drive the board's 10 pF, beyond their Liberty limit but inside their tables
[[timing.macro_pin]]
name = ["u_pad_clk_vid_out.u_cell/pad", "u_pad_vout_*.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_scan_out_*.u_cell/pad"]
reason = "sg13g2_IOPadOut30mA limits its pad pin to 2.6 pF and 1.2 ns at the slow corner, below any board load, while its delay tables reach 30 pF; the board's 10 pF is held to the tables' range"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo_prev.write_gray", "u_core.u_fifo_prev.read_gray",
        "u_core.u_fifo_next.write_gray", "u_core.u_fifo_next.read_gray",
        "u_core.u_fifo_vector.write_gray", "u_core.u_fifo_vector.read_gray",
        "u_core.u_fifo_out.write_gray", "u_core.u_fifo_out.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing a step, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_file.settings_toggle",
        "u_core.u_status_core.request_toggle", "u_core.u_status_core.clear_toggle", "u_core.u_status_core.request_seen",
        "u_core.u_status_video.request_toggle", "u_core.u_status_video.clear_toggle", "u_core.u_status_video.request_seen"]
reason = "toggles of the settings, status request, acknowledge and clear handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_control.video_prev_occupied", "u_core.u_clock_control.video_next_occupied"]
reason = "the input FIFOs' write sides showing a word not yet read, registered in the video domain and brought to the core root gate enables through a two-flop synchronizer, so a gate stays open until its stream's last word is read"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo_prev.storage", "u_core.u_fifo_next.storage", "u_core.u_fifo_vector.storage", "u_core.u_fifo_out.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.mode", "u_core.u_reg_file.phase", "u_core.u_reg_file.width", "u_core.u_reg_file.height",
        "u_core.u_reg_file.out_delay", "u_core.u_reg_file.out_line_period"]
reason = "settings held stable in the register file and taken only after the synchronized toggle has changed, or once after a reset"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_status_core.held", "u_core.u_status_video.held"]
reason = "status held in its own domain and copied into the SPI domain only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reg_file.soft_reset_core", "u_core.u_reg_file.soft_reset_video"]
modes = ["func"]
reason = "the reset pin and the soft-reset bits, each asserted at once and released through a reset synchronizer of its domain, and brought to the root gate enables through a two-flop synchronizer with its reset tied off"

# Power over output lines 6 to 13 of the workload run, the first eight to start
# after the line window fills
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
