# Own checks

SIM_BUILD := build/sim
PARTITION_FINAL_NETLIST ?= $(PARTITION_BUILD)/6_final.v
TOP_FINAL_NETLIST ?= build/ldpc_decoder/6_final.v
GATE_BIST_THREADS ?= 4

.PHONY: scan-sim-partition scan-sim-top gate-bist four-state

# Scan shift through every chain of a netlist or database
scan-sim-partition:
	python3 scripts/scan_shift_sim.py --level partition --netlist $(or $(NETLIST),$(PARTITION_FINAL_NETLIST)) \
		--work $(SIM_BUILD)/scan_partition

# The partitions are pin stubs unless WITH_PARTITIONS=1, which simulates their gates too (about ten times longer).
scan-sim-top:
	python3 scripts/scan_shift_sim.py --level top --netlist $(or $(NETLIST),$(TOP_FINAL_NETLIST)) \
		--partition-netlist $(or $(PARTITION_NETLIST),$(PARTITION_FINAL_NETLIST)) \
		$(if $(filter 1,$(WITH_PARTITIONS)),--with-partitions) --work $(SIM_BUILD)/scan_top

# Memory BIST through the bench on both levels' netlists, with fault-free and with faulty SRAM models
gate-bist:
	python3 scripts/gate_bist_sim.py --netlist $(or $(NETLIST),$(TOP_FINAL_NETLIST)) \
		--partition-netlist $(or $(PARTITION_NETLIST),$(PARTITION_FINAL_NETLIST)) \
		--threads $(GATE_BIST_THREADS) --work $(SIM_BUILD)/gate_bist

# Four-state reset simulation of both levels' RTL
four-state:
	python3 scripts/four_state_sim.py --work $(SIM_BUILD)/four_state
