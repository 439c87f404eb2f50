# Rows stay clear of every macro by its keep-out: 5 um at the sides and
# 15 um along the pin edge, which holds the pin escapes and the read data
# registers that sit just outside it. The outer edges lie on the core
# boundary, so the larger margin only takes effect on the pin side.
cut_rows -halo_width_x 5.0 -halo_width_y 15.0
