# snf_core clock tree. The clock enters at the north pin, above the
# window buffer, and fans out to the lane columns, the membrane banks and
# the clock gates behind them.

clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -balance_levels
