# snf_core clock tree. The clock enters at the north pin, above the
# window buffer, and fans out to the lane columns, the membrane banks and
# the clock gates behind them.

# A leaf drives at most 24 registers. Without a bound, one leaf took 48
# of the window buffer's input registers, which stand in a 55 um line
# under the pins, from one end of the line, and their clock slew read
# 65 ps at TT against the 60 ps limit.
flow::check_macro_gates

clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -balance_levels

flow::buffer_macro_clocks $macro_clock_buffer
