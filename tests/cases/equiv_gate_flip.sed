/^ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* output[0-9]* (\.A(/{
N
s/\.Y(scan_out\[[0-9]*\])/.Y()/
/\.Y(xb_valid))/s/^ BUFx[0-9a-z]*_ASAP7_75t_\([A-Z]*\)/ INVx2_ASAP7_75t_\1/
}
