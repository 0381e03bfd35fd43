s/^pix_in_data\[3\],/pix_in_data[@],/
s/^pix_in_data\[4\],/pix_in_data[3],/
s/^pix_in_data\[@\],/pix_in_data[4],/
