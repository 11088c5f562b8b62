# Hand-off to the chip

HANDOFF_DIR ?= build/handoff

# Final views of both levels
# No stage is a prerequisite: the target reads the build folders as they stand and fails on a missing or empty
# file, so that a hand-off never starts a layout run.
.PHONY: handoff
handoff:
	$(PYTHON_EXE) scripts/handoff.py --partition-build $(PARTITION_BUILD) --top-build $(TOP_BUILD) \
		--partition-sdc $(PARTITION_SDC) --top-sdc $(TOP_SDC) --out $(HANDOFF_DIR)
