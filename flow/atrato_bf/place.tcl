# Lane code groups, lane clocks and lane resets run straight from the notch
# pins to their partitions, so that each clock keeps beside its data. They
# get no port buffer, and the margins they cross hold no rows for one.
set_dont_touch [get_nets {rx*_code* clk_rx* rst_rx*_n}]

