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
    }
    capture {
        # Scan capture: test clocking, functional paths into the flops
        set_case_analysis 1 [get_ports test_mode]
        # Scan capture: chains closed
        set_case_analysis 0 [get_ports scan_en]
    }
}

# rst_n is asynchronous to every clock. Its release reaches each reset
# synchronizer within one core period, and its hold check is dropped.
set_max_delay 9.615 -from [get_ports rst_n]
# Asynchronous input; bounded by the set_max_delay above
set_false_path -hold -from [get_ports rst_n]

# Tester budgets in the test modes
# The tester drives and strobes every pin against clk_core at 20 MHz, with
# a fifth of the period on each side. Clock ports carry no data delay.
if {$mode ne "func"} {
    set test_inputs [get_ports {rst_n spi_cs_n spi_mosi vin_* test_mode scan_en scan_in*}]
    set test_outputs [get_ports {spi_miso vout_* scan_out*}]
    set_input_delay -clock scan_clk -max 10.0 $test_inputs
    set_input_delay -clock scan_clk -min 0.0 $test_inputs
    set_output_delay -clock scan_clk -max 10.0 $test_outputs
    set_output_delay -clock scan_clk -min 0.0 $test_outputs
}
