ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/back/top_smoke

RTL := $(addprefix $(ROOT)/rtl/, \
  p2p_pkg.sv p2p_clock_gate.sv p2p_clock_mux.sv p2p_sync.sv p2p_reset_sync.sv p2p_clkrst.sv \
  p2p_sram_iotlb.sv p2p_sram_park.sv p2p_sram_payload.sv p2p_ingress.sv p2p_csr.sv p2p_counters.sv \
  p2p_hdr.sv p2p_iotlb.sv p2p_acl.sv p2p_s1.sv p2p_miss.sv p2p_inv.sv p2p_sb.sv p2p_payload.sv \
  p2p_egress.sv helmsley_p2p.sv)

MODELS := $(wildcard $(ROOT)/rtl/macros/*.v) $(wildcard $(ROOT)/tb/cells/*.v) $(ROOT)/tests/unit/core_clock.sv

# the grade's core period in ps, as CORE_PERIOD_PS=833.3 on the command line or from the top make
run: $(BUILD)/top_smoke
	$(BUILD)/top_smoke +core_period_ps=$(CORE_PERIOD_PS)

$(BUILD)/top_smoke: $(RTL) $(MODELS) top_smoke_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module top_smoke_tb -Mdir $(BUILD) -o top_smoke \
	  $(RTL) $(MODELS) top_smoke_tb.sv

.PHONY: run
