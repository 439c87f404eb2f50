# every stage after the clock tree reads this in place of the flow's SDC
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# Sign-off allows 150 ps at a clock pin at the typical corner. The tree's
# repair works to the same limit at the slow corner, for margin.
set_max_transition -clock_path 0.15 [all_clocks]
