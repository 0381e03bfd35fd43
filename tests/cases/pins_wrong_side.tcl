source flow/config.tcl

set pin_sides {
    pix_clk    west  Metal3
    pix_rst_n  west  Metal3
    pix_in_    west  Metal3
    pix_out_   north Metal3
    apb_       south Metal2
    scan_      south Metal2
}
