# a buffer on one loaded IOTLB read net after extraction, which leaves that net without wires or parasitics
set net [[$block findITerm {u_iotlb.g_way\[0\].u_tag.u_macro/rd_out[20]}] getNet]
insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name annotation_case_buffer \
    -net_name annotation_case_net
