s/^                            && s5_non_posted$/                            \&\& !hdr_has_data(s5_park_hdr)/
