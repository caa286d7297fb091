# row banks 3 um closer in each facing pair (12 um pin channels): bank 7 ends at
# 100.1 um, and the 13.3 um gap to accumulator bank 0 stays open to cells
set row_bank_x {0 28.728 54.540 83.322}
