# Cells kept out of the floorplan's timing repair

set_dont_use $::env(DONT_USE_CELLS)
