# one spare flip-flop resized, as a repair could do to a flip-flop that is not dont_touch
set inst [$block findInst spare_0_dff_0]
$inst swapMaster [[ord::get_db] findMaster SDFHx2_ASAP7_75t_R]
puts "case: spare_0_dff_0 resized to SDFHx2_ASAP7_75t_R"
