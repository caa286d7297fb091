# Gate-level form of the saturation flag, taken from the cones of the patched
# netlist and written in the polarities that the release 1.1 netlist offers.
# Each line is: kind output pin=source ... [near=instance]. A register's output
# is the QN net of the spare flip-flop that takes it, named @q:register. @hi and
# @lo are the tie nets of the spare's own cluster. Every other source is a net
# of the release 1.1 layout or an output defined here.

# overflow of each word, at the mux selects of its saturation. pos forces a
# bit to one, neg to zero; pos_n and neg_n are their complements.
# word 0: pos_n u_accum._2377_ (leaf), neg_n u_accum._2222_ (root)
nand2 sat_overflow_0 A=u_accum._2377_ B=u_accum._2222_
# word 1: pos_n u_accum._1942_ (root), neg_n u_accum._1941_ (leaf)
nand2 sat_overflow_1 A=u_accum._1942_ B=u_accum._1941_
# word 2: pos_n u_accum._2564_ (leaf), neg_n u_accum._2562_
nand2 sat_overflow_2 A=u_accum._2564_ B=u_accum._2562_
# word 3: pos u_accum._2697_ (leaf), neg_n u_accum._2694_ (root)
xnor2 sat_overflow_3 A=u_accum._2697_ B=u_accum._2694_
# word 4: pos u_accum._2505_ (leaf), neg_n u_accum._2503_ (leaf)
xnor2 sat_overflow_4 A=u_accum._2505_ B=u_accum._2503_
# word 5: pos u_accum._1883_ (root), neg_n u_accum._1095_ (root), no leaves
xnor2 sat_overflow_5 A=u_accum._1883_ B=u_accum._1095_
# word 6: pos_n u_accum._1601_ (root), neg_n u_accum._1600_ (leaf)
nand2 sat_overflow_6 A=u_accum._1601_ B=u_accum._1600_
# word 7: pos_n u_accum._2644_ (leaf), neg u_accum._2642_ (leaf)
xnor2 sat_overflow_7 A=u_accum._2644_ B=u_accum._2642_

dff u_accum.overflow_capture[0] D=sat_overflow_0
dff u_accum.overflow_capture[1] D=sat_overflow_1
dff u_accum.overflow_capture[2] D=sat_overflow_2
dff u_accum.overflow_capture[3] D=sat_overflow_3
dff u_accum.overflow_capture[4] D=sat_overflow_4
dff u_accum.overflow_capture[5] D=sat_overflow_5
dff u_accum.overflow_capture[6] D=sat_overflow_6
dff u_accum.overflow_capture[7] D=sat_overflow_7

# valid and count parity, whose registers give only their complements
inv sat_addend_valid A=u_accum._0686_
inv sat_count_odd A=_03165_
dff u_accum.valid_capture D=sat_addend_valid
dff u_accum.count_capture D=sat_count_odd

# any overflow, from the complements that the captures give
nand2 sat_any_02 A=@q:u_accum.overflow_capture[0] B=@q:u_accum.overflow_capture[2]
nand2 sat_any_15 A=@q:u_accum.overflow_capture[1] B=@q:u_accum.overflow_capture[5]
nand2 sat_any_36 A=@q:u_accum.overflow_capture[3] B=@q:u_accum.overflow_capture[6]
nand2 sat_any_47 A=@q:u_accum.overflow_capture[4] B=@q:u_accum.overflow_capture[7]
nor2 sat_none_0125 A=sat_any_02 B=sat_any_15
nor2 sat_none_3467 A=sat_any_36 B=sat_any_47
nand2 sat_any A=sat_none_0125 B=sat_none_3467

# the cycle after a registered sum: the parity differs from its capture
xor2 sat_advanced A=_03165_ B=@q:u_accum.count_capture
nand2 sat_hit_n A=sat_any B=sat_advanced
nor2 sat_hit A=sat_hit_n B=@q:u_accum.valid_capture
ao22 sat_set A1=sat_hit A2=net2169 B1=@lo B2=@lo
dff u_accum.saturated D=sat_set

# to the register block, about 140 um west, through two inverters
inv sat_relay_1 A=@q:u_accum.saturated near=u_regs.tile_done_flag$_SDFF_PP0_ toward=0.5
inv sat_relay_2 A=sat_relay_1 near=u_regs.tile_done_flag$_SDFF_PP0_ toward=0.8

# terms that a compute reset clears, so that the write strobes pass one gate
inv sat_reset A=net2307 near=u_regs.tile_done_flag$_SDFF_PP0_
nor2 sat_set_kept A=sat_relay_2 B=sat_reset near=u_regs.tile_done_flag$_SDFF_PP0_
nor2 sat_flag_kept A=@q:u_regs.saturated_flag B=sat_reset near=u_regs.tile_done_flag$_SDFF_PP0_
nor2 sat_enable_kept A=@q:u_regs.irq_enable[2] B=sat_reset near=u_regs.irq_enable\[1\]$_SDFFE_PP0P_
nor2 sat_data_kept A=u_regs._0045_ B=sat_reset near=u_regs.irq_enable\[1\]$_SDFFE_PP0P_

# STATUS.SATURATED: a set wins over a clearing write of bit 2
ao22 sat_flag_or_set A1=sat_flag_kept A2=u_regs._0045_ B1=sat_set_kept B2=@hi near=u_regs.tile_done_flag$_SDFF_PP0_
ao22 sat_flag_next A1=sat_flag_kept A2=u_regs._0945_ B1=sat_flag_or_set B2=@hi near=u_regs.tile_done_flag$_SDFF_PP0_
dff u_regs.saturated_flag D=sat_flag_next near=u_regs.tile_done_flag$_SDFF_PP0_

# IRQ_ENABLE bit 2
ao22 sat_enable_next A1=u_regs._0939_ A2=sat_enable_kept B1=u_regs._0938_ B2=sat_data_kept near=u_regs.irq_enable\[1\]$_SDFFE_PP0P_
dff u_regs.irq_enable[2] D=sat_enable_next near=u_regs.irq_enable\[1\]$_SDFFE_PP0P_

# irq
nor2 sat_irq_term A=@q:u_regs.saturated_flag B=@q:u_regs.irq_enable[2]
ao22 sat_irq_next A1=sat_irq_term A2=net2307 B1=u_regs._0450_ B2=@hi near=u_regs.interrupt_request$_SDFF_PP0_
move u_regs.interrupt_request$_SDFF_PP0_/D sat_irq_next

# read data bit 2: STATUS (index 1) or IRQ_ENABLE (index 2), outside the
# table. Index bits 3:2 come from u_regs._0178_ (not 01) and u_regs._0175_ (not
# 10), bits 5:4 from u_regs._0153_ (both clear) and the table from net1177 (not
# in the table). The address register's own outputs lie on the write strobes'
# paths and are left alone.
nor2 sat_read_status A=u_regs._0178_ B=@q:u_regs.saturated_flag
nor2 sat_read_enable A=u_regs._0175_ B=@q:u_regs.irq_enable[2]
oa22 sat_read_low A1=sat_read_status A2=sat_read_enable B1=u_regs._0153_ B2=@lo
ao22 sat_read_next A1=sat_read_low A2=net1177 B1=u_regs._1003_ B2=@hi
move u_regs.response_read_data\[2\]$_DFF_P_/D sat_read_next
