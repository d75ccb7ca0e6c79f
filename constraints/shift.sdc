# Mode shift: scan shift with all three clocks at 50 MHz, in phase and timed together
set clk_period 20.0
set host_period 20.0
set tck_period 20.0
source constraints/clocks.sdc
source constraints/test_pins.sdc

# SCAN is the TAP's instruction, and scan_en stays free and is timed as an input
set_case_analysis 1 $test_mode_pin

source constraints/ports.sdc
source constraints/test_resets.sdc
source constraints/rules.sdc
