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
