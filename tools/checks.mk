# Simulator command of the project's own checks

CHECK_SIM_THREADS := 3
CHECK_SIM_LIMIT_S := 600

# Four-state simulation from an unknown start, cell timing paths off
# check_sim(top, sources, plusargs, log)
define check_sim
timeout $(CHECK_SIM_LIMIT_S) $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) \
	--top $(1) $(2) $(3) > $(4) 2>&1
endef
