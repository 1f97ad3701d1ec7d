# CORNERS
set timing_corners {slow fast}

# CLOCK TREES
# The Liberty fanout limit of 8 holds on clock nets too, so no cluster may exceed it. The distance
# between buffers is left to the tree builder, which buffers long wires from the root by itself.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_max_skew 0.25
set gated_branch_buffer sg13g2_buf_4   ;# largest buffer behind a clock gate

# SCAN OUTPUTS
set scan_out_gate sg13g2_and2_1

# TREE BALANCE
set balance_reference clk_core
set balance_clock clk_mac
set balance_cells {sg13g2_dlygate4sd3_1 sg13g2_buf_2}
set balance_driver sg13g2_buf_4   ;# drives the tree's root buffer, behind the delay cells
set balance_tolerance 0.05

# MACRO CLOCKS
# The SRAMs are clocked ahead of the flops so that their 0.85 to 1.04 ns input hold at the slow corner
# is met without delay cells, and the read data gets the lead on top of the period.
set macro_clock_pins {A_CLK B_CLK}
set macro_clock_lead 0.8
set macro_clock_tolerance 0.1
set macro_clock_buffer sg13g2_buf_4
set macro_feed_buffer sg13g2_buf_16
set macro_feed_repeater sg13g2_buf_8
set macro_feed_reach 700.0       ;# longest feed wire without a repeater, um
set macro_clock_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# REPAIR
set setup_margin 0.05
set hold_margin 0.1
