# Timing, clock and power checks

STA ?= sta
CHECK_BUILD := build/sta
CHECK_THREADS ?= 2
CHECK_CORNERS ?= slow fast
CHECK_MODES ?= func shift

# Results of both levels
CHECK_PARTITION_DIR ?= $(PARTITION_BUILD)
CHECK_TOP_DIR ?= build/ldpc_decoder
CHECK_PARTITION_NETLIST ?= $(CHECK_PARTITION_DIR)/6_final.v
CHECK_PARTITION_SPEF ?= $(CHECK_PARTITION_DIR)/6_final.spef
CHECK_PARTITION_ODB ?= $(CHECK_PARTITION_DIR)/6_final.odb
CHECK_PARTITION_FLOORPLAN ?= $(CHECK_PARTITION_DIR)/2_floorplan.odb
CHECK_TOP_NETLIST ?= $(CHECK_TOP_DIR)/6_final.v
CHECK_TOP_SPEF ?= $(CHECK_TOP_DIR)/6_final.spef
CHECK_TOP_ODB ?= $(CHECK_TOP_DIR)/6_final.odb
CHECK_PARTITION_REPORT ?= build/signoff/ldpc_partition/report.json
CHECK_TOP_REPORT ?= build/signoff/ldpc_decoder/report.json
CHECK_PARTITION_SDC := flow/sdc/ldpc_partition.sdc
CHECK_TOP_SDC := flow/sdc/ldpc_decoder.sdc
CHECK_MACRO_LIBS := $(foreach name,fakeram7_64x256 fakeram7_128x64 fakeram7_256x32,$(KIT_LIB)/$(name).lib)

CHECK_ENV = env TOP_NETLIST='$(CHECK_TOP_NETLIST)' TOP_SPEF='$(CHECK_TOP_SPEF)' \
	PARTITION_NETLIST='$(CHECK_PARTITION_NETLIST)' PARTITION_SPEF='$(CHECK_PARTITION_SPEF)' \
	MACRO_LIBS='$(CHECK_MACRO_LIBS)' PLATFORM_DIR='$(PLATFORM_DIR)' REPORT_DIR='$(CHECK_BUILD)/reports'
check_libs = $(if $(filter slow,$1),$(SLOW_LIBS),$(FAST_LIBS))

# $(call check_complete,TARGET,GIVEN,WANTED) fails a run whose corners or modes are not all of WANTED
check_complete = $(if $(filter-out $(sort $3),$(sort $2))$(filter-out $(sort $2),$(sort $3)),\
	echo "$1: ran $(strip $2) and needs $3"; failed=1;)

.PHONY: flat-timing clock-insertion slvt-share ir-combined ir-maps scan-func-proof

# Flat timing, one session for each mode and corner
# Every session runs, and the target fails if any of them did. A run with
# fewer corners or modes also fails at the end, so that it never stands for
# the whole check.
flat-timing: | $(SLOW_LIBS) $(FAST_LIBS)
	mkdir -p $(CHECK_BUILD)/logs
	failed=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	$(CHECK_ENV) SIGNOFF_MODE=$(mode) CORNER=$(corner) CORNER_LIBS='$(call check_libs,$(corner))' \
	SDC_FILE=$(CHECK_TOP_SDC) $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	2>&1 | tee $(CHECK_BUILD)/logs/flat_$(mode)_$(corner).log || failed=1;)) \
	$(call check_complete,flat-timing,$(CHECK_CORNERS),slow fast) \
	$(call check_complete,flat-timing,$(CHECK_MODES),func shift) \
	exit $$failed

# Clock insertion and skew at LEVEL=partition or LEVEL=top, one session a corner
# ESTIMATE_ODB=DATABASE previews the partition from a placed tree in openroad.
clock-insertion: | $(SLOW_LIBS) $(FAST_LIBS)
	@case "$(LEVEL)" in partition|top) ;; *) echo "clock-insertion: set LEVEL=partition or LEVEL=top"; exit 1;; esac
	mkdir -p $(CHECK_BUILD)/logs
	failed=0; \
	$(foreach corner,$(CHECK_CORNERS),\
	$(CHECK_ENV) LEVEL=$(LEVEL) CORNER=$(corner) CORNER_LIBS='$(call check_libs,$(corner))' \
	SDC_FILE=$(if $(filter top,$(LEVEL)),$(CHECK_TOP_SDC),$(CHECK_PARTITION_SDC)) ESTIMATE_ODB='$(ESTIMATE_ODB)' \
	$(if $(ESTIMATE_ODB),$(OPENROAD),$(STA)) -no_init -no_splash -threads $(CHECK_THREADS) -exit \
	scripts/clock_insertion.tcl 2>&1 | tee $(CHECK_BUILD)/logs/clock_$(LEVEL)_$(corner).log || failed=1;) \
	$(call check_complete,clock-insertion,$(CHECK_CORNERS),slow fast) \
	exit $$failed

# SLVT share at every level and partition utilization; LEVEL=partition judges the partition alone
slvt-share:
	mkdir -p $(CHECK_BUILD)/logs
	$(OPENROAD) -python -exit scripts/slvt_share.py --partition $(CHECK_PARTITION_ODB) \
		--floorplan $(CHECK_PARTITION_FLOORPLAN) \
		$(if $(filter partition,$(LEVEL)),,--top $(CHECK_TOP_ODB)) 2>&1 | tee $(CHECK_BUILD)/logs/slvt_share.log

# Proof of the top's func-mode false path into the partitions' scan_in pins
# The partition's netlist runs in sta and the top's database in openroad, and each session fails on its own.
scan-func-proof: | $(SLOW_LIBS)
	mkdir -p $(CHECK_BUILD)/logs
	failed=0; \
	$(CHECK_ENV) LEVEL=partition CORNER_LIBS='$(SLOW_LIBS)' SDC_FILE=$(CHECK_PARTITION_SDC) \
	$(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/scan_func_proof.tcl \
	2>&1 | tee $(CHECK_BUILD)/logs/scan_func_partition.log || failed=1; \
	env LEVEL=top TOP_ODB='$(CHECK_TOP_ODB)' CORNER_LIBS='$(SLOW_LIBS)' \
	$(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/scan_func_proof.tcl \
	2>&1 | tee $(CHECK_BUILD)/logs/scan_func_top.log || failed=1; \
	exit $$failed

# Static drop of both levels added per rail, from their sign-off reports
ir-combined:
	mkdir -p $(CHECK_BUILD)/logs
	python3 scripts/ir_combined.py --top $(CHECK_TOP_REPORT) --partition $(CHECK_PARTITION_REPORT) 2>&1 | \
		tee $(CHECK_BUILD)/logs/ir_combined.log

# Drop maps of both rails at each level, from the sign-off runs' ir folders
# The scale's red end is the level's own drop limit (1.8% top, 0.6% partition).
IR_SUPPLY_V := 0.7
ir-maps:
	mkdir -p $(CHECK_BUILD)/ir
	$(foreach level,ldpc_decoder ldpc_partition,$(foreach rail,VDD VSS,\
	python3 scripts/ir_map.py --voltage build/signoff/$(level)/ir/$(rail).voltage.csv --supply $(IR_SUPPLY_V) \
		$(if $(filter VSS,$(rail)),--ground) --limit-pct $(if $(filter ldpc_decoder,$(level)),1.8,0.6) --bin-um 2 \
		--png $(CHECK_BUILD)/ir/$(level)_$(rail).png;))

# Top grid drop with each partition's current on its own pin taps
# The sign-off ir check feeds a partition's whole current into one node at its centre, so this stands in for
# the top's share (1.8%), with the V5 currents of the partition's own sign-off analysis and the top cells'
# power of the top's sign-off power check. IR_SCALE=1.25 gives the drop at 1.25 times the virus load, and
# IR_CURRENTS=1 also writes each segment's current (about 250 MB a rail).
IR_ODB ?= $(CHECK_TOP_ODB)
IR_POWER ?= build/signoff/ldpc_decoder/power/instances.tsv
IR_PARTITION_IR ?= build/signoff/ldpc_partition/ir
IR_OUT ?= $(CHECK_BUILD)/ir_spread
IR_SCALE ?= 1.0
IR_CURRENTS ?= 0

.PHONY: ir-spread
ir-spread:
	mkdir -p $(IR_OUT)
	env IR_ODB='$(IR_ODB)' IR_POWER='$(IR_POWER)' IR_PARTITION_IR='$(IR_PARTITION_IR)' IR_OUT='$(IR_OUT)' \
		IR_SUPPLY_V=$(IR_SUPPLY_V) IR_LIMIT_PCT=1.8 IR_SCALE=$(IR_SCALE) IR_CURRENTS=$(IR_CURRENTS) \
		PLATFORM_DIR='$(PLATFORM_DIR)' \
		$(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/ir_spread.tcl 2>&1 | \
		tee $(IR_OUT)/ir_spread.log
