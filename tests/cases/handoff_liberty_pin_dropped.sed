/^    pin("pix_out_valid") {$/,/^    }$/d
