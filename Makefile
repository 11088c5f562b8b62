# Gavle-LDPC build

.PHONY: all ci
all: partition-place

include flow/common.mk
include flow/partition.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/sta_checks.mk
include flow/handoff.mk

# Continuous integration
# Coverage runs at both levels from RTL freeze on.
# The top's synthesized netlist comes from the top flow.
TOP_SYNTH_NETLIST ?= build/ldpc_decoder/1_synth.v
SIGNOFF_OUT := build/signoff

# Reset and handshake tests that the top-level testbench cannot reach
.PHONY: handshake-tests ring-tests
handshake-tests:
	python3 tests/top/run_handshake.py
	python3 tests/top/run_reset_handshake.py -j $(THREADS)

ring-tests:
	bash tests/ring/run.sh

ci:
	python3 -m pytest -q tests/test_model.py
	$(MAKE) handshake-tests
	$(SIGNOFF) run signoff/ldpc_partition.toml --only lock,design,bench,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/ldpc_partition.bench
	$(SIGNOFF) run signoff/ldpc_decoder.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ldpc_decoder.bench
	$(MAKE) partition-global-place
	$(SIGNOFF) run signoff/ldpc_partition.toml --early $(PARTITION_BUILD)/3_1_global_place.odb -j $(THREADS) \
		--out $(SIGNOFF_OUT)/ldpc_partition.early
	$(MAKE) $(TOP_SYNTH_NETLIST)
	$(SIGNOFF) run signoff/ldpc_decoder.toml --early $(TOP_SYNTH_NETLIST) -j $(THREADS) --out $(SIGNOFF_OUT)/ldpc_decoder.early
	$(MAKE) partition-check

# Full sign-off
# Every level is built to GDS, then the sign-off command and the project's own
# checks run. Each step runs even when an earlier one failed, and the target
# fails at the end if any did.
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) handshake-tests ring-tests || status=1; \
	$(MAKE) partition-gds partition-views || status=1; \
	$(SIGNOFF) run signoff/ldpc_partition.toml -j $(THREADS) --out $(SIGNOFF_OUT)/ldpc_partition || status=1; \
	$(MAKE) top-gds || status=1; \
	$(SIGNOFF) run signoff/ldpc_decoder.toml -j $(THREADS) --out $(SIGNOFF_OUT)/ldpc_decoder || status=1; \
	for check in scan-sim-partition scan-sim-top gate-bist four-state flat-timing slvt-share ir-combined ir-spread scan-func-proof; do \
		$(MAKE) $$check || status=1; \
	done; \
	$(MAKE) clock-insertion LEVEL=partition || status=1; \
	$(MAKE) clock-insertion LEVEL=top || status=1; \
	exit $$status
