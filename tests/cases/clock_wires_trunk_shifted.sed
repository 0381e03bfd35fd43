/^    - clknet_0_pix_clk_gated_regs /,/;$/s/NEW Metal4 ( 1332000 735420 ) ( \* 743400 )/NEW Metal4 ( 1332480 735420 ) ( * 743400 )/
