source constraints/hisq_tile.sdc

# deliberate fault: the results lose their output delays
unset_output_delay -clock clk [get_ports result_*]
