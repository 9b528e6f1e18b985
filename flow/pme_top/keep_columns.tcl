# ============================================================================
# keep_columns.tcl : keep register copies apart in synthesis
# ============================================================================

# Each tile column has its own copy of the tile reset, the broadcast valid
# and the stall register, and each unit group its own copy of the logic
# reset, placed among its loads. The copies of a set have equal inputs, so
# synthesis would merge each set into one flop that drives the whole die.
# The central stall register loads the same next state as its copies and is
# kept too, so that it is not merged into a copy fenced at one column.
yosys proc
simplemap t:\$dff

select -set reset_copies pme_top/w:g_tile_reset*column_rst_n %ci1 pme_top/t:\$_DFF_P_ %i
select -assert-count 4 @reset_copies
setattr -set keep 1 @reset_copies

select -set logic_reset_copies pme_top/w:rst_*_n %ci1 pme_top/t:\$_DFF_P_ %i
select -assert-count 8 @logic_reset_copies
setattr -set keep 1 @logic_reset_copies

select -set valid_copies pme_feeder*/w:col_valid %ci1 pme_feeder*/t:\$_DFF_P_ %i
select -assert-count 4 @valid_copies
setattr -set keep 1 @valid_copies

select -set stall_copies pme_stall_ctrl*/w:stall_column pme_stall_ctrl*/w:stall %u %ci1 pme_stall_ctrl*/t:\$_DFF_P_ %i
select -assert-count 5 @stall_copies
setattr -set keep 1 @stall_copies
select -clear
