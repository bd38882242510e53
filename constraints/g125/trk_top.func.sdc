# Release 1.5, the 125 MHz speed grade: clk at 8.0 ns, pclk unchanged at 50 MHz.
set clk_period 8.0
set pclk_period 20.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# functional mode
# scan_en and test_mode are held low by the system in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] trk_top.common.sdc]
