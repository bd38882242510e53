# Release 1.5, the 125 MHz speed grade: the functional mode of release 1.1's
# constraints with clk at 8.0 ns (the specification, section 125 MHz speed grade).
set clk_period 8.0

# clock
create_clock -name clk -period $clk_period [get_ports clk]

# functional mode
# scan_en and test_mode are held low by the top in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] trk_part.common.sdc]
