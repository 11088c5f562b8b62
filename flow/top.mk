# ldpc_decoder flow

TOP_BUILD ?= build/ldpc_decoder

# Settings
# Take every variable that the top's config.mk assigns, expanded now, so that the partition's settings of the
# same names keep to the partition's recipes and these to the top's.
include flow/ldpc_decoder/config.mk
TOP_NAMES := $(shell sed -n 's/^\([A-Z_][A-Z0-9_]*\) *[:?]*=.*/\1/p' flow/ldpc_decoder/config.mk)
TOP_SETTINGS := $(foreach name,$(TOP_NAMES),$(name)='$(strip $($(name)))')
TOP_RTL := $(RTL_FILES)
TOP_SDC := $(SDC_FILE)
TOP_BLOCK_DIR := $(BLOCK_DIR)
TOP_MACRO_LEFS := $(MACRO_LEFS)
TOP_MACRO_LIBS := $(MACRO_LIBS)
TOP_BUMPS := $(BUMPS)
TOP_PROVISIONAL_LEF := $(PROVISIONAL_LEF)
TOP_PROVISIONAL_LIB := $(PROVISIONAL_LIB)
TOP_PARTITION_FLOORPLAN := $(PARTITION_BUILD)/2_floorplan.odb

# ECO rounds after the first, each on the last round's route and its extraction (flow/lib/eco_names.tcl).
# With no round, the fill stage reads the detailed route.
TOP_ECO_ROUNDS := $(if $(filter-out 0 1,$(ECO_ROUNDS)),$(shell seq 2 $(ECO_ROUNDS)))
TOP_ECO_OUTPUT := $(if $(filter 0,$(ECO_ROUNDS)),5_2_route.odb,$(if $(TOP_ECO_ROUNDS),5_2_eco$(lastword \
	$(TOP_ECO_ROUNDS)).odb,5_2_eco.odb))

TOP_ENV := env $(TOP_SETTINGS) \
	PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' THREADS='$(THREADS)' \
	RESULTS_DIR='$(TOP_BUILD)' REPORTS_DIR='$(TOP_BUILD)/reports' LOGS_DIR='$(TOP_BUILD)/logs' \
	PARTITION_FLOORPLAN='$(TOP_PARTITION_FLOORPLAN)' FILL_INPUT='$(TOP_ECO_OUTPUT)'

TOP_OPENROAD = mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs && $(TOP_ENV) $(OPENROAD_RUN)

# Each stage's stamp takes only the settings that its scripts read, so that a setting of a later stage does not
# redo an earlier one.
$(foreach name,$(TOP_NAMES),$(eval TOP_VALUE_$(name) := $(strip $($(name)))))
top_settings = $(foreach name,$(filter $(TOP_NAMES),$(patsubst env(%),%,$(shell \
	grep -oh 'env([A-Z0-9_]*)' $(filter %.tcl %.sdc,$1) | sort -u))),$(name)='$(TOP_VALUE_$(name))')

.PHONY: top-synth top-abstract top-floorplan top-global-place top-place top-bumps top-check top-ir top-early top-clean \
	top-cts top-global-route top-route top-eco top-fill top-final top-gds
top-synth: $(TOP_BUILD)/1_synth.v
top-abstract: $(TOP_PROVISIONAL_LEF) $(TOP_PROVISIONAL_LIB)
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-global-place: $(TOP_BUILD)/3_1_global_place.odb
top-place: $(TOP_BUILD)/3_2_detail_place.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-global-route: $(TOP_BUILD)/5_1_global_route.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_BUILD)/$(TOP_ECO_OUTPUT)
top-fill: $(TOP_BUILD)/5_3_fill.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

# Synthesis with the partition as its Liberty cell
$(TOP_BUILD)/synth.stamp: FORCE $(TOP_MACRO_LIBS) | $(SYNTH_LIBS)
	$(call stamp,$@,$(TOP_RTL) flow/yosys/synth.tcl flow/yosys/abc.script $(SYNTH_LIBS) $(TOP_MACRO_LIBS),$(call top_settings,flow/yosys/synth.tcl) $(DONT_USE_CELLS))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.stamp
	mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	$(TOP_ENV) $(YOSYS) -q -c flow/yosys/synth.tcl -l $(TOP_BUILD)/logs/1_synth.log

# Provisional partition views from the partition's floorplan
$(TOP_PROVISIONAL_LIB): $(TOP_PROVISIONAL_LEF)

# The partition's database is read, never made here, because its build belongs to the partition flow.
$(TOP_BUILD)/abstract.stamp: FORCE
	@test -f $(TOP_PARTITION_FLOORPLAN) || { echo "$(TOP_PARTITION_FLOORPLAN) is missing: run make partition-floorplan"; exit 1; }
	$(call stamp,$@,$(TOP_PARTITION_FLOORPLAN) flow/ldpc_decoder/abstract.tcl,)

$(TOP_PROVISIONAL_LEF): $(TOP_BUILD)/abstract.stamp
	mkdir -p $(dir $@)
	$(TOP_OPENROAD) flow/ldpc_decoder/abstract.tcl 2>&1 | tee $(TOP_BUILD)/logs/abstract.log

# Floorplan, scan replacement and power grid
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/1_synth.v $(TOP_SDC) $(TOP_MACRO_LEFS) $(TOP_BUMPS) flow/lib/setup.tcl \
	flow/lib/floorplan.tcl $(TOP_BLOCK_DIR)/setup.tcl $(TOP_BLOCK_DIR)/floorplan.tcl $(TOP_BLOCK_DIR)/pdn.tcl \
	scripts/scan_replace.tcl

$(TOP_BUILD)/floorplan.stamp: FORCE $(TOP_BUILD)/1_synth.v $(TOP_MACRO_LEFS) | $(SLOW_LIBS) $(FAST_LIBS)
	$(call stamp,$@,$(TOP_FLOORPLAN_INPUTS),$(call top_settings,$(TOP_FLOORPLAN_INPUTS)))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(TOP_OPENROAD) flow/lib/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/2_floorplan.log

# Global placement and scan stitching
TOP_GLOBAL_PLACE_INPUTS = $(TOP_BUILD)/2_floorplan.odb $(TOP_SDC) flow/lib/setup.tcl flow/lib/checks.tcl \
	$(TOP_BLOCK_DIR)/setup.tcl $(TOP_BLOCK_DIR)/global_place.tcl scripts/scan_stitch.tcl

$(TOP_BUILD)/global_place.stamp: FORCE $(TOP_BUILD)/2_floorplan.odb
	$(call stamp,$@,$(TOP_GLOBAL_PLACE_INPUTS),$(call top_settings,$(TOP_GLOBAL_PLACE_INPUTS)))

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/global_place.stamp
	$(TOP_OPENROAD) $(TOP_BLOCK_DIR)/global_place.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_1_global_place.log

# Repair and detailed placement
TOP_DETAIL_PLACE_INPUTS = $(TOP_BUILD)/3_1_global_place.odb $(TOP_SDC) flow/lib/setup.tcl flow/lib/detail_place.tcl \
	flow/lib/checks.tcl $(TOP_BLOCK_DIR)/setup.tcl

$(TOP_BUILD)/detail_place.stamp: FORCE $(TOP_BUILD)/3_1_global_place.odb
	$(call stamp,$@,$(TOP_DETAIL_PLACE_INPUTS),$(call top_settings,$(TOP_DETAIL_PLACE_INPUTS)))

$(TOP_BUILD)/3_2_detail_place.odb: $(TOP_BUILD)/detail_place.stamp
	$(TOP_OPENROAD) flow/lib/detail_place.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_2_detail_place.log

# Partition timing views from the clock tree on
# With the clock propagated, the partition's internal latency belongs in its arcs, as in the partition's own
# views. The provisional view times every pin at the clock pin, so a copy with the latency folded in stands in
# for each corner until those views exist.
ifeq ($(TOP_MACRO_LIBS),$(TOP_PROVISIONAL_LIB))
TOP_CLOCKED_LIBS := $(TOP_BUILD)/provisional/ldpc_partition_slow.lib $(TOP_BUILD)/provisional/ldpc_partition_fast.lib
TOP_CLOCKED_MADE := $(TOP_CLOCKED_LIBS)

$(TOP_BUILD)/latency.stamp: FORCE $(TOP_PROVISIONAL_LIB)
	$(call stamp,$@,$(TOP_PROVISIONAL_LIB) flow/ldpc_decoder/fold_latency.py,$(TOP_VALUE_PARTITION_CLOCK_LATENCY_PS) $(TOP_VALUE_PARTITION_CLOCK_LATENCY_FAST_PS))

$(TOP_BUILD)/provisional/ldpc_partition_slow.lib: $(TOP_BUILD)/latency.stamp
	mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/ldpc_decoder/fold_latency.py --lib $(TOP_PROVISIONAL_LIB) --latency-ps $(TOP_VALUE_PARTITION_CLOCK_LATENCY_PS) \
		--name ldpc_partition_slow --out $@

$(TOP_BUILD)/provisional/ldpc_partition_fast.lib: $(TOP_BUILD)/latency.stamp
	mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/ldpc_decoder/fold_latency.py --lib $(TOP_PROVISIONAL_LIB) --latency-ps $(TOP_VALUE_PARTITION_CLOCK_LATENCY_FAST_PS) \
		--name ldpc_partition_fast --out $@
else
TOP_CLOCKED_LIBS := $(PARTITION_VIEW_DIR)/ldpc_partition_slow.lib $(PARTITION_VIEW_DIR)/ldpc_partition_fast.lib
TOP_CLOCKED_MADE :=
endif

TOP_CLOCKED_OPENROAD = mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs && $(TOP_ENV) \
	MACRO_LIBS='$(word 1,$(TOP_CLOCKED_LIBS))' MACRO_FAST_LIBS='$(word 2,$(TOP_CLOCKED_LIBS))' $(OPENROAD_RUN)
# $(call top_round_openroad,ROUND): the same for an ECO round after the first
top_round_openroad = mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs && $(TOP_ENV) ECO_ROUND=$1 \
	MACRO_LIBS='$(word 1,$(TOP_CLOCKED_LIBS))' MACRO_FAST_LIBS='$(word 2,$(TOP_CLOCKED_LIBS))' $(OPENROAD_RUN)

# OpenROAD stages from the clock tree on
# $(call top_stage,STAMP,INPUT,OUTPUT,SCRIPT,EXTRA INPUTS) reruns a stage when its input database, scripts,
# constraints, partition views or settings change. The partition's own views are read, never made here.
define top_stage
$(TOP_BUILD)/$1.stamp: FORCE $(TOP_BUILD)/$2 $(TOP_CLOCKED_MADE) | $(FAST_LIBS)
	$$(call stamp,$$@,$(TOP_BUILD)/$2 $4 $5 $(TOP_CLOCKED_LIBS) $(TOP_MACRO_LEFS) $(TOP_SDC) flow/lib/setup.tcl \
		flow/lib/checks.tcl $(TOP_BLOCK_DIR)/setup.tcl,$$(call top_settings,$4 $5 $(TOP_SDC) flow/lib/setup.tcl \
		flow/lib/checks.tcl $(TOP_BLOCK_DIR)/setup.tcl))

$(TOP_BUILD)/$3: $(TOP_BUILD)/$1.stamp
	$$(TOP_CLOCKED_OPENROAD) $4 2>&1 | tee $(TOP_BUILD)/logs/$(basename $3).log
endef

# Clock trunk and leaf trees, with repair at both corners
$(eval $(call top_stage,cts,3_2_detail_place.odb,4_cts.odb,$(TOP_BLOCK_DIR)/clock_tree.tcl))

# Global route and repair
$(eval $(call top_stage,global_route,4_cts.odb,5_1_global_route.odb,$(TOP_BLOCK_DIR)/global_route.tcl,flow/lib/routing.tcl))

# Detailed route
$(eval $(call top_stage,route,5_1_global_route.odb,5_2_route.odb,flow/lib/detail_route.tcl))

# Slew, setup and hold repair on the routed database, with the changed nets routed again
$(eval $(call top_stage,extract,5_2_route.odb,5_2_extract.spef,flow/lib/extract.tcl))
$(eval $(call top_stage,eco,5_2_extract.spef,5_2_eco_placed.odb,flow/lib/eco_cells.tcl,$(TOP_BUILD)/5_2_route.odb flow/lib/scan_hold.tcl flow/lib/routing.tcl flow/lib/eco_names.tcl))
$(eval $(call top_stage,eco_route,5_2_eco_placed.odb,5_2_eco.odb,flow/lib/eco_route.tcl,flow/lib/eco_names.tcl))

# Later ECO rounds, each on the database and SPEF that the round before wrote
# $(call top_eco_round,ROUND,PREVIOUS STAGE NAME)
TOP_ECO_INPUTS = flow/lib/scan_hold.tcl flow/lib/routing.tcl flow/lib/eco_names.tcl
define top_eco_round
$(TOP_BUILD)/eco$1.stamp: FORCE $(TOP_BUILD)/$2.odb $(TOP_CLOCKED_MADE) | $(FAST_LIBS)
	$$(call stamp,$$@,$(TOP_BUILD)/$2.odb $(TOP_BUILD)/$2.spef flow/lib/eco_cells.tcl $(TOP_ECO_INPUTS) $(TOP_CLOCKED_LIBS) \
		$(TOP_MACRO_LEFS) $(TOP_SDC) flow/lib/setup.tcl flow/lib/checks.tcl $(TOP_BLOCK_DIR)/setup.tcl,$$(call \
		top_settings,flow/lib/eco_cells.tcl $(TOP_ECO_INPUTS) $(TOP_SDC) flow/lib/setup.tcl flow/lib/checks.tcl \
		$(TOP_BLOCK_DIR)/setup.tcl))

$(TOP_BUILD)/5_2_eco$1_placed.odb: $(TOP_BUILD)/eco$1.stamp
	$$(call top_round_openroad,$1) flow/lib/eco_cells.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_2_eco$1_placed.log

$(TOP_BUILD)/eco_route$1.stamp: FORCE $(TOP_BUILD)/5_2_eco$1_placed.odb $(TOP_CLOCKED_MADE) | $(FAST_LIBS)
	$$(call stamp,$$@,$(TOP_BUILD)/5_2_eco$1_placed.odb flow/lib/eco_route.tcl flow/lib/eco_names.tcl $(TOP_CLOCKED_LIBS) \
		$(TOP_MACRO_LEFS) $(TOP_SDC) flow/lib/setup.tcl flow/lib/checks.tcl $(TOP_BLOCK_DIR)/setup.tcl,$$(call \
		top_settings,flow/lib/eco_route.tcl flow/lib/eco_names.tcl $(TOP_SDC) flow/lib/setup.tcl flow/lib/checks.tcl \
		$(TOP_BLOCK_DIR)/setup.tcl))

$(TOP_BUILD)/5_2_eco$1.odb: $(TOP_BUILD)/eco_route$1.stamp
	$$(call top_round_openroad,$1) flow/lib/eco_route.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_2_eco$1.log
endef
$(foreach round,$(TOP_ECO_ROUNDS),$(eval $(call top_eco_round,$(round),$(if $(filter 2,$(round)),5_2_eco,5_2_eco$(shell expr $(round) - 1)))))

# Filler and decap cells, and the placement, antenna and supply checks
$(eval $(call top_stage,fill,$(TOP_ECO_OUTPUT),5_3_fill.odb,flow/lib/fill.tcl))

# Netlist, DEF, extraction and timing
$(eval $(call top_stage,final,5_3_fill.odb,6_final.odb,flow/lib/final.tcl))

# GDS with the partition's own layout
# The partition's GDS holds the fakeram macros as empty cells, as the partition flow streams them. It is read,
# never made here. scripts/top_gds.py merges it with the top's via cells renamed, so that the partition's cell
# tree stays that of its own GDS.
TOP_PARTITION_GDS := $(PARTITION_BUILD)/6_final.gds

$(TOP_BUILD)/gds.stamp: FORCE $(TOP_BUILD)/6_final.odb
	@test -f $(TOP_PARTITION_GDS) || { echo "$(TOP_PARTITION_GDS) is missing: run make partition-gds"; exit 1; }
	$(call stamp,$@,$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_PARTITION_GDS) $(TOP_MACRO_LEFS) scripts/top_gds.py,)

$(TOP_BUILD)/klayout.lyt: $(TOP_BUILD)/gds.stamp
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $@ --lef-files $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) --reference-dir $(TOP_BUILD)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ldpc_decoder -rd in_def=$(TOP_BUILD)/6_final.def \
		-rd lib_files="$(GDS_FILES)" -rd macro_files="$(TOP_PARTITION_GDS)" -rd out_file=$@ -rd tech_file=$< \
		-r scripts/top_gds.py 2>&1 | tee $(TOP_BUILD)/logs/6_gds.log

# Layout picture from the GDS, metal layers M1 to M7
TOP_METAL_LAYERS := 19/0,20/0,30/0,40/0,50/0,60/0,70/0

.PHONY: top-picture
top-picture: $(TOP_BUILD)/6_final.png

$(TOP_BUILD)/6_final.png: $(TOP_BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --png $@ --show $(TOP_METAL_LAYERS)

# Bump list and sign-off feed points, rewritten after an outline change
# The floorplan stage writes die.txt before it reads the bump list, so this works after a failed floorplan too.
top-bumps:
	python3 scripts/top_bumps.py --die $(TOP_BUILD)/die.txt --list $(TOP_BUMPS) --toml signoff/ldpc_decoder.flow.toml

# Floorplan targets on the placed database
top-check: $(TOP_BUILD)/3_1_global_place.odb
	$(TOP_ENV) CHECK_ODB='$(TOP_BUILD)/3_1_global_place.odb' $(OPENROAD_RUN) scripts/top_check_floorplan.tcl

# Grid drop from the bumps to the partition pins at 90 mW a partition
top-ir: $(TOP_BUILD)/2_floorplan.odb
	$(TOP_ENV) IR_STAGE=2_floorplan.odb PARTITION_POWER_W=0.090 $(OPENROAD_RUN) flow/ldpc_decoder/ir.tcl 2>&1 | \
		tee $(TOP_BUILD)/logs/ir.log

# Constraints on the synthesized netlist
top-early: $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/ldpc_decoder.toml --early $(TOP_BUILD)/1_synth.v -j $(THREADS) --out build/signoff/ldpc_decoder.early

top-clean:
	rm -rf $(TOP_BUILD)
