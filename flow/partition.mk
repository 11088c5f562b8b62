# ldpc_partition flow

PARTITION_BUILD ?= build/ldpc_partition

# Settings
# Take every variable that config.mk defines, expanded now, so that another
# block's settings included later cannot change this block's recipes.
partition_before := $(foreach name,$(.VARIABLES),$(if $(findstring %,$(name)),,$(name)))
include flow/ldpc_partition/config.mk
PARTITION_NAMES := $(sort $(foreach name,$(.VARIABLES),$(if $(findstring %,$(name))$(filter $(name),$(partition_before) partition_before),,$(name))))
PARTITION_SETTINGS := $(foreach name,$(PARTITION_NAMES),$(name)='$(strip $($(name)))')

# Each stage's stamp takes only the settings that its scripts read, so that a
# later stage's setting does not redo an earlier stage.
$(foreach name,$(PARTITION_NAMES),$(eval PARTITION_VALUE_$(name) := $(strip $($(name)))))
partition_settings = $(foreach name,$(filter $(PARTITION_NAMES),$(patsubst env(%),%,$(shell \
	grep -oh 'env([A-Z0-9_]*)' $(filter %.tcl %.sdc,$1) | sort -u))),$(name)='$(PARTITION_VALUE_$(name))')
PARTITION_RTL := $(RTL_FILES)
PARTITION_SDC := $(SDC_FILE)
PARTITION_BLOCK_DIR := $(BLOCK_DIR)
PARTITION_MACRO_LIBS := $(MACRO_LIBS)

# Rounds of repair on global routes ahead of the global route stage (flow/lib/route_repair.tcl)
PARTITION_REPAIR_ROUNDS := $(if $(filter-out 0,$(ROUTE_REPAIR_ROUNDS)),$(shell seq 1 $(ROUTE_REPAIR_ROUNDS)))
PARTITION_GLOBAL_ROUTE_INPUT := $(if $(PARTITION_REPAIR_ROUNDS),5_0_repair_$(lastword $(PARTITION_REPAIR_ROUNDS)).odb,4_cts.odb)

# ECO rounds after the first, each on the last round's route and its extraction (flow/lib/eco_names.tcl)
PARTITION_ECO_ROUNDS := $(if $(filter-out 0 1,$(ECO_ROUNDS)),$(shell seq 2 $(ECO_ROUNDS)))
PARTITION_ECO_OUTPUT := $(if $(PARTITION_ECO_ROUNDS),5_2_eco$(lastword $(PARTITION_ECO_ROUNDS)).odb,5_2_eco.odb)

PARTITION_ENV := env $(PARTITION_SETTINGS) RTL_FILES='$(PARTITION_RTL)' \
	GLOBAL_ROUTE_INPUT='$(PARTITION_GLOBAL_ROUTE_INPUT)' FILL_INPUT='$(PARTITION_ECO_OUTPUT)' \
	PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' TYPICAL_LIBS='$(TYPICAL_LIBS)' \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' THREADS='$(THREADS)' \
	RESULTS_DIR='$(PARTITION_BUILD)' REPORTS_DIR='$(PARTITION_BUILD)/reports' \
	LOGS_DIR='$(PARTITION_BUILD)/logs'

PARTITION_OPENROAD = mkdir -p $(PARTITION_BUILD)/reports $(PARTITION_BUILD)/logs && \
	$(PARTITION_ENV) $(OPENROAD_RUN)

.PHONY: partition-synth partition-floorplan partition-global-place partition-place partition-cts \
	partition-global-route partition-route partition-eco partition-fill partition-final partition-gds partition-check partition-clean
partition-synth: $(PARTITION_BUILD)/1_synth.v
partition-floorplan: $(PARTITION_BUILD)/2_floorplan.odb
partition-global-place: $(PARTITION_BUILD)/3_1_global_place.odb
partition-place: $(PARTITION_BUILD)/3_2_detail_place.odb
partition-cts: $(PARTITION_BUILD)/4_cts.odb
partition-global-route: $(PARTITION_BUILD)/5_1_global_route.odb
partition-route: $(PARTITION_BUILD)/5_2_route.odb
partition-eco: $(PARTITION_BUILD)/$(PARTITION_ECO_OUTPUT)
partition-fill: $(PARTITION_BUILD)/5_3_fill.odb
partition-final: $(PARTITION_BUILD)/6_final.odb
partition-gds: $(PARTITION_BUILD)/6_final.gds

# Synthesis
$(PARTITION_BUILD)/synth.stamp: FORCE | $(SYNTH_LIBS)
	$(call stamp,$@,$(PARTITION_RTL) flow/yosys/synth.tcl flow/yosys/abc.script $(SYNTH_LIBS) $(PARTITION_MACRO_LIBS),$(call partition_settings,flow/yosys/synth.tcl) $(DONT_USE_CELLS))

$(PARTITION_BUILD)/1_synth.v: $(PARTITION_BUILD)/synth.stamp
	mkdir -p $(PARTITION_BUILD)/reports $(PARTITION_BUILD)/logs
	$(PARTITION_ENV) $(YOSYS) -q -c flow/yosys/synth.tcl -l $(PARTITION_BUILD)/logs/1_synth.log

# Floorplan, scan replacement and power grid
PARTITION_FLOORPLAN_INPUTS = $(PARTITION_BUILD)/1_synth.v flow/lib/setup.tcl flow/lib/floorplan.tcl \
	$(PARTITION_BLOCK_DIR)/setup.tcl $(PARTITION_BLOCK_DIR)/floorplan.tcl $(PARTITION_BLOCK_DIR)/pdn.tcl scripts/scan_replace.tcl

$(PARTITION_BUILD)/floorplan.stamp: FORCE $(PARTITION_BUILD)/1_synth.v | $(SLOW_LIBS) $(FAST_LIBS)
	$(call stamp,$@,$(PARTITION_FLOORPLAN_INPUTS),$(call partition_settings,$(PARTITION_FLOORPLAN_INPUTS)))

$(PARTITION_BUILD)/2_floorplan.odb: $(PARTITION_BUILD)/floorplan.stamp
	$(PARTITION_OPENROAD) flow/lib/floorplan.tcl 2>&1 | tee $(PARTITION_BUILD)/logs/2_floorplan.log

# OpenROAD stages after the floorplan
# $(call partition_stage,STAMP,INPUT,OUTPUT,SCRIPT,EXTRA INPUTS) reruns a stage
# when its input database, scripts, constraints or settings change.
define partition_stage
$(PARTITION_BUILD)/$1.stamp: FORCE $(PARTITION_BUILD)/$2 | $(FAST_LIBS)
	$$(call stamp,$$@,$(PARTITION_BUILD)/$2 $4 $5 $(PARTITION_SDC) flow/lib/setup.tcl flow/lib/checks.tcl \
		$(PARTITION_BLOCK_DIR)/setup.tcl,$$(call partition_settings,$4 $5 $(PARTITION_SDC) flow/lib/setup.tcl \
		flow/lib/checks.tcl $(PARTITION_BLOCK_DIR)/setup.tcl))

$(PARTITION_BUILD)/$3: $(PARTITION_BUILD)/$1.stamp
	$$(PARTITION_OPENROAD) $4 2>&1 | tee $(PARTITION_BUILD)/logs/$(basename $3).log
endef

# Global placement and scan stitching
$(eval $(call partition_stage,global_place,2_floorplan.odb,3_1_global_place.odb,flow/lib/global_place.tcl,scripts/scan_stitch.tcl))

# Repair and detailed placement
$(eval $(call partition_stage,detail_place,3_1_global_place.odb,3_2_detail_place.odb,flow/lib/detail_place.tcl))

# Clock tree, with repair at both corners
$(eval $(call partition_stage,cts,3_2_detail_place.odb,4_cts.odb,$(PARTITION_BLOCK_DIR)/clock_tree.tcl,$(PARTITION_BLOCK_DIR)/clock_balance.tcl flow/lib/clock_cells.tcl flow/lib/scan_hold.tcl flow/lib/scan_order.tcl))

# Repair on global routes, one round a session, each on the last one's database
# $(call partition_repair_round,ROUND,INPUT)
define partition_repair_round
$(PARTITION_BUILD)/repair_$1.stamp: FORCE $(PARTITION_BUILD)/$2 | $(FAST_LIBS)
	$$(call stamp,$$@,$(PARTITION_BUILD)/$2 flow/lib/route_repair.tcl $(PARTITION_ROUTE_REPAIR_INPUTS),$$(call \
		partition_settings,flow/lib/route_repair.tcl $(PARTITION_ROUTE_REPAIR_INPUTS)))

$(PARTITION_BUILD)/5_0_repair_$1.odb: $(PARTITION_BUILD)/repair_$1.stamp
	mkdir -p $(PARTITION_BUILD)/reports $(PARTITION_BUILD)/logs && $$(PARTITION_ENV) ROUTE_REPAIR_ROUND=$1 \
		ROUTE_REPAIR_INPUT=$2 ROUTE_REPAIR_OUTPUT=5_0_repair_$1.odb $$(OPENROAD_RUN) flow/lib/route_repair.tcl 2>&1 | \
		tee $(PARTITION_BUILD)/logs/5_0_repair_$1.log
endef
PARTITION_ROUTE_REPAIR_INPUTS = $(PARTITION_BLOCK_DIR)/clock_balance.tcl flow/lib/scan_hold.tcl flow/lib/port_hold.tcl flow/lib/routing.tcl \
	$(PARTITION_SDC) flow/lib/setup.tcl flow/lib/checks.tcl $(PARTITION_BLOCK_DIR)/setup.tcl
$(foreach round,$(PARTITION_REPAIR_ROUNDS),$(eval $(call partition_repair_round,$(round),$(if $(filter 1,$(round)),4_cts.odb,5_0_repair_$(shell expr $(round) - 1).odb))))

# Global route, with repair where the settings ask for it
$(eval $(call partition_stage,global_route,$(PARTITION_GLOBAL_ROUTE_INPUT),5_1_global_route.odb,flow/lib/global_route.tcl,$(PARTITION_BLOCK_DIR)/clock_balance.tcl flow/lib/scan_hold.tcl flow/lib/port_hold.tcl flow/lib/routing.tcl))

# Detailed route
$(eval $(call partition_stage,route,5_1_global_route.odb,5_2_route.odb,flow/lib/detail_route.tcl))

# Extraction of the routed wires, then slew, setup, hold and clock repair with new cells
$(eval $(call partition_stage,extract,5_2_route.odb,5_2_extract.spef,flow/lib/extract.tcl))
$(eval $(call partition_stage,eco,5_2_extract.spef,5_2_eco_placed.odb,flow/lib/eco_cells.tcl,$(PARTITION_BUILD)/5_2_route.odb \
	$(PARTITION_BLOCK_DIR)/clock_balance.tcl flow/lib/scan_hold.tcl flow/lib/routing.tcl flow/lib/eco_names.tcl))
$(eval $(call partition_stage,eco_route,5_2_eco_placed.odb,5_2_eco.odb,flow/lib/eco_route.tcl,flow/lib/eco_names.tcl))

# Later ECO rounds, each on the database and SPEF that the round before wrote
# $(call partition_eco_round,ROUND,PREVIOUS STAGE NAME)
define partition_eco_round
$(PARTITION_BUILD)/eco$1.stamp: FORCE $(PARTITION_BUILD)/$2.odb | $(FAST_LIBS)
	$$(call stamp,$$@,$(PARTITION_BUILD)/$2.odb $(PARTITION_BUILD)/$2.spef flow/lib/eco_cells.tcl $(PARTITION_ECO_INPUTS),$$(call \
		partition_settings,flow/lib/eco_cells.tcl $(PARTITION_ECO_INPUTS)))

$(PARTITION_BUILD)/5_2_eco$1_placed.odb: $(PARTITION_BUILD)/eco$1.stamp
	mkdir -p $(PARTITION_BUILD)/reports $(PARTITION_BUILD)/logs && $$(PARTITION_ENV) ECO_ROUND=$1 \
		$$(OPENROAD_RUN) flow/lib/eco_cells.tcl 2>&1 | tee $(PARTITION_BUILD)/logs/5_2_eco$1_placed.log

$(PARTITION_BUILD)/eco_route$1.stamp: FORCE $(PARTITION_BUILD)/5_2_eco$1_placed.odb | $(FAST_LIBS)
	$$(call stamp,$$@,$(PARTITION_BUILD)/5_2_eco$1_placed.odb flow/lib/eco_route.tcl $(PARTITION_ECO_INPUTS),$$(call \
		partition_settings,flow/lib/eco_route.tcl $(PARTITION_ECO_INPUTS)))

$(PARTITION_BUILD)/5_2_eco$1.odb: $(PARTITION_BUILD)/eco_route$1.stamp
	mkdir -p $(PARTITION_BUILD)/reports $(PARTITION_BUILD)/logs && $$(PARTITION_ENV) ECO_ROUND=$1 \
		$$(OPENROAD_RUN) flow/lib/eco_route.tcl 2>&1 | tee $(PARTITION_BUILD)/logs/5_2_eco$1.log
endef
PARTITION_ECO_INPUTS = $(PARTITION_BLOCK_DIR)/clock_balance.tcl flow/lib/scan_hold.tcl flow/lib/routing.tcl flow/lib/eco_names.tcl \
	$(PARTITION_SDC) flow/lib/setup.tcl flow/lib/checks.tcl $(PARTITION_BLOCK_DIR)/setup.tcl
$(foreach round,$(PARTITION_ECO_ROUNDS),$(eval $(call partition_eco_round,$(round),$(if $(filter 2,$(round)),5_2_eco,5_2_eco$(shell expr $(round) - 1)))))

# Filler and decap cells, and the placement, antenna and supply checks
$(eval $(call partition_stage,fill,$(PARTITION_ECO_OUTPUT),5_3_fill.odb,flow/lib/fill.tcl))

# Netlist, DEF, extraction and timing
$(eval $(call partition_stage,final,5_3_fill.odb,6_final.odb,flow/lib/final.tcl))

# GDS
# The fakeram macros have an abstract only, so their cells stay empty.
$(PARTITION_BUILD)/klayout.lyt: $(PARTITION_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $@ --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(PARTITION_BUILD)

$(PARTITION_BUILD)/6_final.gds: $(PARTITION_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ldpc_partition -rd in_def=$(PARTITION_BUILD)/6_final.def \
		-rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$< -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PARTITION_BUILD)/logs/6_gds.log

# Floorplan and scan targets on the placed database
partition-check: $(PARTITION_BUILD)/3_1_global_place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan --config flow/ldpc_partition/config.mk \
		--floorplan $(PARTITION_BUILD)/2_floorplan.odb --placed $(PARTITION_BUILD)/3_1_global_place.odb

partition-clean:
	rm -rf $(PARTITION_BUILD)

# Hand-off views, one corner a session
PARTITION_VIEWS := $(foreach corner,slow fast typical,$(PARTITION_BUILD)/views/ldpc_partition_$(corner).lib)
.PHONY: partition-views
partition-views: $(PARTITION_VIEWS)

$(PARTITION_BUILD)/views.stamp: FORCE $(PARTITION_BUILD)/6_final.odb
	$(call stamp,$@,$(PARTITION_BUILD)/6_final.odb $(PARTITION_BUILD)/6_final.spef flow/lib/views.tcl flow/lib/setup.tcl $(PARTITION_SDC),$(call partition_settings,flow/lib/views.tcl flow/lib/setup.tcl $(PARTITION_SDC)))

$(PARTITION_BUILD)/views/ldpc_partition_slow.lib: $(PARTITION_BUILD)/views.stamp
	mkdir -p $(PARTITION_BUILD)/logs && $(PARTITION_ENV) VIEW_CORNER=slow $(OPENROAD_RUN) flow/lib/views.tcl 2>&1 | tee $(PARTITION_BUILD)/logs/6_views_slow.log

$(PARTITION_BUILD)/views/ldpc_partition_fast.lib: $(PARTITION_BUILD)/views.stamp
	mkdir -p $(PARTITION_BUILD)/logs && $(PARTITION_ENV) VIEW_CORNER=fast $(OPENROAD_RUN) flow/lib/views.tcl 2>&1 | tee $(PARTITION_BUILD)/logs/6_views_fast.log

$(PARTITION_BUILD)/views/ldpc_partition_typical.lib: $(PARTITION_BUILD)/views.stamp | $(TYPICAL_LIBS)
	mkdir -p $(PARTITION_BUILD)/logs && $(PARTITION_ENV) VIEW_CORNER=typical $(OPENROAD_RUN) flow/lib/views.tcl 2>&1 | tee $(PARTITION_BUILD)/logs/6_views_typical.log

$(PARTITION_BUILD)/views/ldpc_partition.lef: $(PARTITION_BUILD)/views/ldpc_partition_slow.lib

# Layout picture of the GDS, metal layers M1 to M6
PARTITION_METAL_LAYERS := 19/0,20/0,30/0,40/0,50/0,60/0
.PHONY: partition-picture
partition-picture: $(PARTITION_BUILD)/6_final.png

$(PARTITION_BUILD)/6_final.png: $(PARTITION_BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --png $@ --show $(PARTITION_METAL_LAYERS)

# Picture of the clock tree: H-tree buffers dark red, taps red, gate clones blue, matching buffers green,
# leaves grey, SRAMs light grey
.PHONY: partition-clock-picture
partition-clock-picture: $(PARTITION_BUILD)/4_cts.png

$(PARTITION_BUILD)/4_cts.png: $(PARTITION_BUILD)/4_cts.odb
	$(OPENROAD) -python -exit scripts/clock_picture.py --odb $< --png $@
