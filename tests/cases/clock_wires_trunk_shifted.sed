/^    - clknet_0_pix_clk_gated_regs /,/;$/s/NEW Metal4 ( 1146240 742980 ) ( \* 768180 )/NEW Metal4 ( 1146720 742980 ) ( * 768180 )/
