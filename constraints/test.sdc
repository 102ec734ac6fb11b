# Test pins and the asynchronous reset

switch $mode {
    func {
        # Functional mode: test logic held off
        set_case_analysis 0 [get_ports test_mode]
        # Functional mode: clock gates follow their enables
        set_case_analysis 0 [get_ports scan_en]
        # Functional mode: scan inputs are read only through the scan muxes,
        # which scan_en closes, so their level changes no path
        set_case_analysis 0 [get_ports scan_in*]
    }
    shift {
        # Scan shift: test clocking and chains enabled
        set_case_analysis 1 [get_ports test_mode]
        # Scan shift: every clock gate open
        set_case_analysis 1 [get_ports scan_en]
        # Scan shift: the tester holds rst_n high, so no chain is reset
        set_case_analysis 1 [get_ports rst_n]
    }
    capture {
        # Scan capture: test clocking, functional paths into the flops
        set_case_analysis 1 [get_ports test_mode]
        # Scan capture: chains closed
        set_case_analysis 0 [get_ports scan_en]
        # Scan capture: rst_n stays high, as in shift
        set_case_analysis 1 [get_ports rst_n]
    }
}

# rst_n is asynchronous to every clock. Its release reaches each reset
# synchronizer within one core period, and its hold check is dropped.
if {$mode eq "func"} {
    set_max_delay 9.615 -from [get_ports rst_n]
    # Asynchronous input; bounded by the set_max_delay above
    set_false_path -hold -from [get_ports rst_n]
}

# Tester budgets in the test modes
# The tester drives every input 5 to 10 ns after the rising edge of clk_core
# at 20 MHz, which keeps the chains' first flops clear of the clock tree's
# insertion, and strobes every output 10 ns before the next edge. Clock
# ports carry no data delay.
if {$mode ne "func"} {
    set test_inputs [get_ports {spi_cs_n spi_mosi vin_* scan_in*}]
    set test_outputs [get_ports {spi_miso vout_* scan_out*}]
    set_input_delay -clock scan_clk -max 10.0 $test_inputs
    set_input_delay -clock scan_clk -min 5.0 $test_inputs
    set_output_delay -clock scan_clk -max 10.0 $test_outputs
    set_output_delay -clock scan_clk -min 0.0 $test_outputs
}
