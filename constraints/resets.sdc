# Asynchronous resets in func and bist

# rst_n and host_rst_n are asserted asynchronously and released through reset_sync, so they
# have no input delay. Their paths keep a bound of one core period instead of recovery and
# removal against a clock of the outside.
set_max_delay 6.4 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}]
set_false_path -hold -from [get_ports {rst_n host_rst_n}]
