set clk_period 8.695

# clock
create_clock -name clk -period $clk_period [get_ports clk]

# functional mode
# scan_en and test_mode are held low by the top in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] trk_part.common.sdc]
