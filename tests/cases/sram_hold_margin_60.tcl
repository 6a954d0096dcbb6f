# a margin beyond the hold that the routed design keeps at the SRAM inputs
set sram_hold_margin 60
