# CORE PERIOD
# The 133 MHz grade: the core clock at 7.5 ns, clk_mac and the shift clock as in release 1.2.
set core_period_ns 7.5
