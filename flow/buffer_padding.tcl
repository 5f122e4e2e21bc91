# The virus IR maps showed the drop gathering where strong buffers crowd:
# the clock roots and leaf buffers along the macro rows, and the repeaters
# of the state read bus in the channels between the macro columns. Those
# cells keep free sites beside them, so that their current is drawn over a
# longer stretch of rail.
set_placement_padding -masters {sg13g2_buf_16 sg13g2_buf_8} -left 2 -right 2
set_placement_padding -masters {sg13g2_buf_4} -left 4 -right 4
