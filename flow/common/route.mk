# routing
# Fillers go in after detailed routing, so that antenna repair still finds
# room for its diodes. Decap cells are left out because they break Metal1
# spacing next to some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
