# Swaps u_regs.weight_stage[221] and u_regs.weight_stage[153], positions 234 and 235 of chain 7 in the layout of runs record 18
/^ *sg13g2_sdfrbpq_[0-9]* \\u_regs\.weight_stage\[153\]\$_DFFE_PP_ /,/;/s/\.SCD([^)]*)/.SCD(\\u_regs.weight_written[0] )/
/^ *sg13g2_sdfrbpq_[0-9]* \\u_regs\.weight_stage\[221\]\$_DFFE_PP_ /,/;/s/\.SCD([^)]*)/.SCD(\\u_regs.weight_packed[153] )/
/^ *sg13g2_sdfrbpq_[0-9]* \\u_regs\.weight_stage\[225\]\$_DFFE_PP_ /,/;/s/\.SCD([^)]*)/.SCD(\\u_regs.weight_packed[221] )/
