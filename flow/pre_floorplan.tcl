# The floorplan step repairs timing before any other step bars cells, so the
# barred list must hold from the start.
set_dont_use $::env(DONT_USE_CELLS)
