# Clocks by mode

if {$mode eq "func"} {
    create_clock -name core_clk -period 9.615 [get_ports clk_core]
    set_clock_uncertainty -setup 0.289 [get_clocks core_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

    create_clock -name vid_clk -period 20.0 [get_ports clk_vid_in]
    set_clock_uncertainty -setup 0.6 [get_clocks vid_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks vid_clk]

    set spi_period 80.0
    create_clock -name spi_clk -period $spi_period [get_ports clk_spi]
    set_clock_uncertainty -setup 2.4 [get_clocks spi_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks spi_clk]
} else {
    # In test mode the clock muxes put clk_core on every register, and the
    # output muxes forward it on clk_vid_out.
    create_clock -name scan_clk -period 50.0 [get_ports clk_core]
    set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

    create_generated_clock -name scan_out_clk -source [get_ports clk_core] -divide_by 1 [get_ports clk_vid_out]
    set_clock_uncertainty -setup 1.5 [get_clocks scan_out_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_out_clk]
}
