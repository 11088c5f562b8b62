# ldpc_partition flow settings

DESIGN_NAME = ldpc_partition
RTL_FILES = rtl/ldpc_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/macros/*.sv rtl/partition/*.sv))
SDC_FILE = flow/sdc/ldpc_partition.sdc
BLOCK_DIR = flow/ldpc_partition

# Macros
MACRO_NAMES = fakeram7_64x256 fakeram7_128x64 fakeram7_256x32
MACRO_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(KIT_LIB)/$(name).lib)

# Synthesis
CLOCK_PERIOD_PS = 1000
ABC_SCRIPT = flow/yosys/abc.script
ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
ABC_LOAD_IN_FF = 3.898
TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L
MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_L A Y

# Floorplan
CORE_UTILIZATION = 52
WIDTH_OVER_HEIGHT_UM = 45
MACRO_HALO_UM = 2.16
# Stacked SRAMs stand this far apart: abutted, the router's wire to the upper
# macro's lowest pin (rdata[0], at its bottom edge on M4) broke M4 spacing to
# the lower macro's obstruction. 2.16 um keeps every edge on the row, site and
# track grids and is less than two halos, so no row opens in the gap.
SRAM_STACK_GAP_UM = 2.16
STREET_MIN_UM = 10
PIN_LAYERS = M3 M5
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6

# Scan
SCAN_CHAINS = 8

# Placement
PLACE_DENSITY = 0.60

# Clock tree
# A trunk and an H-tree of CLOCK_TREE_LEVELS split from the core's middle to
# its taps, each tap drives clones of every clock gate with sinks in its
# region, and one leaf level under each clone reaches the sinks.
CLOCK_TREE_LEVELS = 4
CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
CLOCK_TREE_BUFFER = BUFx16f_ASAP7_75t_SL
CLOCK_TAP_BUFFER = BUFx16f_ASAP7_75t_SL
CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
CLOCK_MATCH_BUFFER = BUFx4_ASAP7_75t_L
CLOCK_GATE_FANOUT = 8
CLOCK_GATE_SPAN_UM = 48
CLOCK_LEAF_BUFFER = BUFx4_ASAP7_75t_SL
CLOCK_SRAM_LEAF_BUFFER = BUFx8_ASAP7_75t_SL
CLOCK_LEAF_SIZE = 24
CLOCK_LEAF_SPAN_UM = 24
# The balance aims each SRAM this far ahead of the median flop and steps
# sizes, smallest first, until each subtree is within the tolerance.
CLOCK_SRAM_LEAD_PS = 10
CLOCK_BALANCE_TOLERANCE_PS = 6
CLOCK_TAP_SIZES = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CLOCK_GATE_SIZES = ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
CLOCK_MATCH_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
CLOCK_LEAF_SIZES = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CLOCK_WIRE_LAYER = M5
MIN_CLOCK_ROUTING_LAYER = M4
HOLD_MARGIN_PS = 10
SCAN_HOLD_BUFFER = HB4xp67_ASAP7_75t_R
SCAN_HOLD_STEP_PS = 30
HOLD_MAX_BUFFER_PERCENT = 30

# ECO on the routed database (flow/lib/eco_cells.tcl): no balance, the clock
# tree's cells held, and SLVT allowed for routed paths. With the balance, ECO
# route 4 resized and moved tree cells, routed 1,042 clock nets again among the
# signal nets and extracted at -1428.8 ps (review L10).
ECO_CLOCK_BALANCE = 0
ECO_ALLOW_SLVT = 1
# Detailed-route attempts of the ECO route, each after clearing the nets whose pins had no access point
ECO_ROUTE_ATTEMPTS = 6
# Setup repair in the ECO may remove buffers (flow/lib/eco_cells.tcl)
ECO_KEEP_BUFFERS = 0
# From this ECO round on, each one-load net whose load misses the slew limit on the extracted wires gets a
# buffer half way between its pins (flow/lib/eco_cells.tcl); 0 for none. From ECO_SPLIT_FANOUT_FROM_ROUND
# on, so do nets with several loads, half way between the driver and the loads' centre.
ECO_SPLIT_FROM_ROUND = 3
ECO_SPLIT_FANOUT_FROM_ROUND = 4
ECO_SPLIT_BUFFER = BUFx4f_ASAP7_75t_L
# Split buffers that fall inside an SRAM are left to the legalizer (flow/lib/eco_cells.tcl)
ECO_SPLIT_OUTSIDE_MACROS = 0
# From this ECO round on, a port that meets a cell other than a buffer or an inverter, or an output whose
# driver misses the slew limit, gets a buffer beside its pin (flow/lib/eco_cells.tcl); 0 for none
ECO_PORT_BUFFER_FROM_ROUND = 4
ECO_PORT_BUFFER = BUFx4f_ASAP7_75t_L
# From this ECO round on, each clock leaf buffer whose sinks miss ECO_CLOCK_LEAF_SLEW_PS of slew at SS is
# stepped up through ECO_CLOCK_LEAF_SIZES (flow/lib/eco_cells.tcl); 0 for never. After ECO route 8 the
# worst leaf read 72.5 ps at TT and 101.5 ps at SS; the limit at SS stands for about 53 ps at TT.
ECO_CLOCK_LEAF_FROM_ROUND = 4
ECO_CLOCK_LEAF_SIZES = $(CLOCK_LEAF_SIZES)
ECO_CLOCK_LEAF_SLEW_PS = 75
# ECO rounds: the first on the detailed route, each later one on the round before's route and extraction
# (the fill stage reads the last round's database). On run p13's route the first round read -214.6 ps
# extracted, the second -135.4 ps and the third, which splits the slow one-load nets, -1.7 ps, with hold
# met after each (ECO routes 6 to 8). The fourth buffers the bare ports, splits the slow nets with several
# loads and steps up the slow clock leaves (+6.8 ps, 10 slew pins, ECO route 9); the fifth splits the nets
# that the fourth left slow (+6.4 ps and +9.6 ps, no slew pin, ECO route 10).
ECO_ROUNDS = 5

# Routing
# Global routing stops after three congestion iterations. Its extra iterations
# detour nets around the crowded tiles above the SRAM streets, and the worst
# paths with them: on the repaired netlist of the route repair rounds, fifteen
# iterations left 55 overflows and -235.8 ps of setup, three left 1,587
# overflows and -24.9 ps (runs p10 and p13). The detailed router meets the
# overflow. Setting the share of critical nets whose routes the iterations keep
# (-critical_nets_percentage 10) changed no route (run p11).
GLOBAL_ROUTE_ITERATIONS = 3
# The router may end with overflow, which the congestion report shows and the detailed router meets
GLOBAL_ROUTE_ALLOW_CONGESTION = 1
GLOBAL_ROUTE_BALANCE = 0
# Repair on these routes stalled in incremental rerouting over the overflow, so
# the stage repairs nothing. Repair runs instead in rounds of a session each on
# global routes of their own, ahead of this stage (flow/lib/route_repair.tcl).
GLOBAL_ROUTE_REPAIR = 0
ROUTE_REPAIR_ROUNDS = 2
ROUTE_REPAIR_ITERATIONS = 3
# M2 and M3 carry the rotators' dense local wiring, so they keep more spare tracks.
ROUTING_LAYER_ADJUSTMENTS = M2 0.35 M3 0.25 M4 0.15 M5 0.15 M6 0.15
DETAILED_ROUTE_ITERATIONS = 64
# One set a threshold voltage: the filler placer matches each row gap to its neighbours' implant
FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
