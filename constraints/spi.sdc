# SPI, mode 0: inputs 40% and output 35% of the clk_spi period

set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_clk -max [expr {0.40 * $spi_period}] $spi_inputs
set_input_delay -clock spi_clk -min 0.0 $spi_inputs

set_output_delay -clock spi_clk -max [expr {0.35 * $spi_period}] [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]
