/^ *sg13g2_sdfrbpq_[0-9]* \\u_regs\.noise_b_stage\[12\]\$_DFFE_PP_ /,/;/s/\.SCD([^)]*)/.SCD(\\u_regs.noise_b_stage[14] )/
/^ *sg13g2_sdfrbpq_[0-9]* \\u_regs\.noise_c_stage\[6\]\$_DFFE_PP_ /,/;/s/\.SCD([^)]*)/.SCD(\\u_regs.noise_b_stage[12] )/
/^ *sg13g2_sdfrbpq_[0-9]* \\u_regs\.noise_b_stage\[15\]\$_DFFE_PP_ /,/;/s/\.SCD([^)]*)/.SCD(\\u_regs.noise_c_stage[6] )/
