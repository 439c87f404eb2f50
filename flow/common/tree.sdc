# every stage after the clock tree reads this in place of the flow's SDC
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
