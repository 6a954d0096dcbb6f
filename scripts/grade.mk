# speed grade
# GRADE names the sign-off configuration, and with it the build folder and the core_clk period of every build,
# bench and check: helmsley_p2p (1.1 GHz, the default) or helmsley_p2p_g12 (1.2 GHz). The period is the one that
# the configuration's mode variables give the constraints (CORE_PERIOD_PS, in ps), and every recipe gets it.
GRADES := helmsley_p2p helmsley_p2p_g12
GRADE ?= helmsley_p2p
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is '$(GRADE)', not one of $(GRADES))
endif
SIGNOFF_CONFIG := signoff/$(GRADE).toml
FLOW_BUILD ?= build/$(GRADE)
CORE_PERIOD_PS := $(shell python3 scripts/grade_period.py $(SIGNOFF_CONFIG))
ifeq ($(CORE_PERIOD_PS),)
$(error no core_clk period in $(SIGNOFF_CONFIG))
endif
export CORE_PERIOD_PS
# the same period in ns to four places, as the bench takes it
CORE_PERIOD_NS := $(shell python3 -c 'print(round($(CORE_PERIOD_PS) / 1000, 4))')
