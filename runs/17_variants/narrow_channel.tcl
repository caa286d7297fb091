# accumulator channel of 24 um: bank 0 starts at 119.4 um, so the 13.3 um gap
# beside row bank 7 stays open to cells
set acc_bank_x 119.400
