# Release 1.5: scan shift at 25 MHz, as in release 1.1.
set clk_period 40.0
set pclk_period 40.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# scan shift mode
# The tester holds scan_en and test_mode high while it shifts the chains.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] trk_top.common.sdc]
