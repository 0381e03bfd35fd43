/^ *sg13g2_sdfrbpq_1 \\u_regs\.weight_stage\[102\]\$_DFFE_PP_ /,/;/s/\.SCD([^)]*)/.SCD(\\u_regs.weight_packed[30] )/
/^ *sg13g2_sdfrbpq_1 \\u_regs\.noise_c_stage\[6\]\$_DFFE_PP_ /,/;/s/\.SCD([^)]*)/.SCD(\\u_regs.weight_packed[102] )/
/^ *sg13g2_sdfrbpq_1 \\u_regs\.weight_stage\[103\]\$_DFFE_PP_ /,/;/s/\.SCD([^)]*)/.SCD(\\u_regs.noise_c_stage[6] )/
