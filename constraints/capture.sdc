# Mode capture: scan capture at the functional clocks
set clk_period 6.4
set host_period 20.0
set tck_period 40.0
source constraints/clocks.sdc
source constraints/test_pins.sdc

# SCAN is the TAP's instruction, so the reset synchronizers are bypassed
set_case_analysis 1 $test_mode_pin
# capture cycles run with the shift enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/test_resets.sdc
source constraints/rules.sdc
