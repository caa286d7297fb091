# the plan's sketch: a 30 um accumulator channel, bank 0 at 113.4 um, and a
# 7.3 um gap beside row bank 7, blocked
set acc_bank_x 113.400
