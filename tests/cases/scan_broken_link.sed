/^ *sg13g2_sdfrbp[a-z0-9_]* \\u_regs\.noise_c_stage\[3\]\$_DFFE_PP_ /,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
