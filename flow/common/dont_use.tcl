# Some ORFS stages resize cells without reading DONT_USE_CELLS themselves
set_dont_use $::env(DONT_USE_CELLS)
