rtl/p2p_pkg.sv
rtl/macros/fakeram_256x64.v
tb/cells/ICGx2_ASAP7_75t_R.v
rtl/p2p_clock_gate.sv
rtl/p2p_sram_iotlb.sv
rtl/p2p_hdr.sv
rtl/p2p_iotlb.sv
rtl/p2p_acl.sv
tests/unit/front/tb_front.sv
