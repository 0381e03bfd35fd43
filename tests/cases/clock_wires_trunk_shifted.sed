/^    - clknet_0_pix_clk_gated_regs /,/;$/s/NEW Metal4 ( 1310400 742140 ) ( \* 744660 )/NEW Metal4 ( 1310880 742140 ) ( * 744660 )/
