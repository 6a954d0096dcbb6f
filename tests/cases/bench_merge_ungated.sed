s/cam_q <= {N{s4_miss}} & (cam_hit | (alloc_onehot & {N{alloc && s4_same_page}}));/cam_q <= cam_hit | (alloc_onehot \& {N{alloc \&\& s4_same_page}});/
