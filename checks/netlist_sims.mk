# Gate-level simulations of the routed netlist: scan shift through every chain, and control outputs
# known after reset. Results and logs go to build/sims.

SIM_NETLIST ?= $(BACKEND)/eco.v
SIMS := $(if $(filter edec,$(LEVEL)),build/sims,build/$(LEVEL)/sims)
NETLIST_SIM := tools/netlist_sim.sh
SIM_THREADS ?= $(or $(THREADS),4)

.PHONY: check-scan check-reset-x check-scan-selftest check-reset-x-selftest

# The netlist is not a prerequisite, so that a check never starts the layout flow. The script
# fails on a missing netlist.
check-scan:
	THREADS=$(SIM_THREADS) $(NETLIST_SIM) scan $(SIM_NETLIST) $(SIMS)/scan

# the same testbench on the netlist and on the RTL, both run even when the first fails
check-reset-x:
	@status=0; \
	THREADS=$(SIM_THREADS) $(NETLIST_SIM) reset $(SIM_NETLIST) $(SIMS)/reset_x_netlist || status=1; \
	THREADS=$(SIM_THREADS) $(NETLIST_SIM) reset rtl $(SIMS)/reset_x_rtl || status=1; \
	exit $$status

check-scan-selftest:
	THREADS=$(SIM_THREADS) $(NETLIST_SIM) scan-selftest $(SIM_NETLIST) $(SIMS)/scan_selftest

check-reset-x-selftest:
	THREADS=$(SIM_THREADS) $(NETLIST_SIM) reset-selftest $(SIM_NETLIST) $(SIMS)/reset_x_selftest
