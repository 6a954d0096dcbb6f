s/^    s5_park_hdr\[HDR_T9\],$/    1'b0,/
s/^    s5_park_hdr\[HDR_T8\],$/    1'b0,/
s/^    s5_byte_count,$/    12'd4,/
s/^    s5_lower_address,$/    {s5_lower_address[6:2], 2'b00},/
