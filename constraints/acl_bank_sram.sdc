# SRAM DERATE PAIR
# The kit's SRAM has a typical view alone. Its arcs get one pair of derates that holds at every
# corner, so that every session that times the bank (the flow, whose repair loads the slow and
# the fast corner at once, each mode and grade of sign-off, the views, flat timing and the
# hand-off) reads the same numbers and none needs a corner variable. The factors are the kit's
# standard cells' delay ratios, measured by scripts/cell_ratios.py (the mean over 25 cells of
# each Vt at 20 ps and 2.88 fF): the largest slow-to-typical ratio, 1.417 (RVT), and the smallest
# fast-to-typical ratio, 0.7455 (RVT), each with sign-off's 10% margin on a typical-only instance.
# - Delay arcs: late 1.10 x 1.417 and early 0.90 x 0.745, so that setup at the slow corner and
#   hold at the fast corner see the SRAM as the kit's cells would be there; setup at the fast
#   corner and hold at the slow one see it with more pessimism than that.
# - Setup checks as the late delays, 1.10 x 1.417; hold checks at 1.10. A check is only ever made
#   larger.
# The figures are the cells' ratios, not the SRAM's: an estimate of the SRAM at its corners.
# scripts/cell_ratios.py --derate compares this file with its measurement.
set_timing_derate -cell_delay -late 1.5587 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.6705 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_check -late 1.5587 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_check -early 1.1 [get_lib_cells */fakeram_256x128]
