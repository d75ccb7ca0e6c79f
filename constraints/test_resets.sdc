# Resets in scan

# With test_mode high reset_sync passes its pin straight through, so the tester's rst_n and
# host_rst_n reach the flops directly. Their recovery and removal are timed against their own
# clocks, with the share of the scan pins outside the block, as trst_n is against tck.
port_budget clk $clk_period 0.40 {rst_n} {}
port_budget host_clk $host_period 0.40 {host_rst_n} {}
