# Release 1.5: scan shift at 25 MHz, as in release 1.1.
set clk_period 40.0

# clock
create_clock -name clk -period $clk_period [get_ports clk]

# scan shift mode
# The tester holds scan_en and test_mode high while it shifts the chains.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] trk_part.common.sdc]
