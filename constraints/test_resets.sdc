# Resets in scan

# With test_mode high reset_sync passes its pin straight through, so the tester's rst_n and
# host_rst_n reach the flops directly. Their recovery and removal are timed against their own
# clocks, as trst_n is against tck: rst_n with the share of the scan pins outside the block and
# host_rst_n with that of the register port.
port_budget clk $clk_period 0.40 {rst_n} {}
port_budget host_clk $host_period 0.50 {host_rst_n} {}
