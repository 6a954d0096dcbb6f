#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/front/unit}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}

cd "$root"
mkdir -p "$build"

# lint
verilator --lint-only -Wall -Wno-UNUSEDPARAM rtl/p2p_pkg.sv rtl/p2p_hdr.sv --top-module p2p_hdr
verilator --lint-only -Wall -Wno-UNUSEDPARAM rtl/p2p_pkg.sv rtl/p2p_acl.sv --top-module p2p_acl
# the kit-cell model of the clock gate holds a latch
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-LATCH rtl/p2p_pkg.sv rtl/macros/fakeram_256x64.v tb/cells/ICGx2_ASAP7_75t_R.v \
  rtl/p2p_clock_gate.sv rtl/p2p_sram_iotlb.sv rtl/p2p_iotlb.sv --top-module p2p_iotlb

# two-state run, several seeds
verilator --binary --timing --assert -Wno-LATCH -j 4 --top-module tb_front -Mdir "$build/obj" -f tests/unit/front/files.f
for seed in $seeds; do
  "$build/obj/Vtb_front" +seed=$seed
done
