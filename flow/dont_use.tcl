# The floorplan step repairs timing before it reads the cell list that the
# later steps bar, so the list is applied here first.
set_dont_use $::env(DONT_USE_CELLS)
