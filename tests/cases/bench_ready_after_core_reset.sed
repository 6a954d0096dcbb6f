s/core_ready & ~core_rst_hs & ~rst/core_ready \& ~rst/
