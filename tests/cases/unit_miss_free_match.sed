s/^      cam_hit\[i\] = !free_vec\[i\] && !(done_vec\[i\] && stale\[i\])/      cam_hit[i] = !(done_vec[i] \&\& stale[i])/
