# ldpc_decoder flow settings

DESIGN_NAME = ldpc_decoder
RTL_FILES = rtl/ldpc_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
SDC_FILE = flow/sdc/ldpc_decoder.sdc
BLOCK_DIR = flow/ldpc_decoder

# Partition views
# Synthesis reads the partition as its Liberty cell, not its RTL. Until the partition flow writes its abstract
# and timing views, the top reads a provisional abstract of the partition's floorplan and a Liberty view with
# its pins alone, so no path through a partition is timed.
MACRO_NAMES = ldpc_partition
PARTITION_VIEW_DIR = build/ldpc_partition/views
PROVISIONAL_LEF = build/ldpc_decoder/provisional/ldpc_partition.lef
PROVISIONAL_LIB = build/ldpc_decoder/provisional/ldpc_partition_pins.lib
MACRO_LEFS = $(firstword $(wildcard $(PARTITION_VIEW_DIR)/ldpc_partition.lef) $(PROVISIONAL_LEF))
MACRO_LIBS = $(firstword $(wildcard $(PARTITION_VIEW_DIR)/ldpc_partition_slow.lib) $(PROVISIONAL_LIB))
MACRO_FAST_LIBS = $(firstword $(wildcard $(PARTITION_VIEW_DIR)/ldpc_partition_fast.lib) $(PROVISIONAL_LIB))

# Synthesis
CLOCK_PERIOD_PS = 1000
ABC_SCRIPT = flow/yosys/abc.script
ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
ABC_LOAD_IN_FF = 3.898
TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L
MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_L A Y

# Floorplan
MARGIN_UM = 5
CHANNEL_UM = 10
SPINE_MIN_UM = 90
ASPECT = 1.5
MACRO_HALO_UM = 2.16
BUMPS = flow/ldpc_decoder/bumps.tsv
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# Scan
SCAN_CHAINS = 8

# Placement
PLACE_DENSITY = 0.55
# Spine buses whose launching registers are fixed by column before placement
# The load and merge units drive one copy of their bus for each partition column, and the top one reset
# register for each partition (core_rst). Each copy's registers are fixed beside the partition pins that they
# drive for the first global placement, then pulled toward their fan-in. Left to the placer, the merge bus's
# registers stood up to 518 um from the pins of partitions 2 and 5 (run t10).
PLACED_BUSES = ld mg core
# Buses whose fixed registers are then pulled toward their fan-in, within BUS_REGISTER_REACH_UM of their pins.
# The merge bus's copies stay beside their pins: pulled toward the merge unit (129 um on average, up to 149 um
# on run t12), their outputs ran back to their pins across the middle of the spine, so that 551 nets from
# mg_data registers crossed the cut at x = 420 um (5 on run t10, whose one register drove every column), where
# the spine's 101.5 um offer about 4,100 horizontal tracks. Beside the pins, each bit crosses a cut once, on
# the merge unit's net to the copies.
PULLED_BUSES = ld core
# Farthest a fixed bus register may stand from any partition pin that it drives (um, Manhattan, as the bus
# reach report measures it). The partition's port budget of 350 ps assumes its launching register within
# about 250 um, which takes 60 ps of clock to output and 150 ps of wire with one repeater at the slow corner.
# 50 um of that (about 30 ps) is left for the move onto free spine sites and for repair's buffers.
# Note that the top times these pins against the partition's own view, which leaves them over 200 ps of slack,
# so repair does not hold a register 175 to 200 um away to 350 ps (up to 411.9 ps in run tb).
BUS_REGISTER_REACH_UM = 200
# Buffer that each south pin's net meets at the top of its channel
SOUTH_PIN_BUFFER = BUFx4_ASAP7_75t_R

# Clock tree
# The partition's flops are clocked this long after its clock pin, at each corner. The provisional view folds
# it into the partition's arcs, and the top's own registers are balanced to it. The fast figure is the slow one
# scaled by the top's own leaf trees, fast against slow, until the partition's fast view gives its own.
PARTITION_CLOCK_LATENCY_PS = 400
PARTITION_CLOCK_LATENCY_FAST_PS = 255
# M6 and M7 allow 0.160 um from their width table, and that width needs 0.072 um of spacing. Stages of 210 um
# would be 13 ps faster, but the tree builder's clock net repair then tries to split the fixed trunk nets.
TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
TRUNK_REPEATER_UM = 150
TRUNK_WIDTH_UM = 0.160
TRUNK_SPACING_UM = 0.072
# The wide rule is off: on the 524 clock nets above the leaves it stopped the global router at once with
# GRT-0228 (an edge's usage read 65451, a count wrapped below zero), and at 0.096 um it had not converged after
# 17 congestion iterations, where the same database without any rule routed after 6.
TRUNK_WIDE = 0
CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CLOCK_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
CLOCK_WIRE_LAYER = M6
# The global router holds only non-leaf clock nets to the clock layers, so this keeps the trunk and the upper
# tree levels on M6 and M7 and lets the leaf nets use every layer.
MIN_CLOCK_ROUTING_LAYER = M6
CLOCK_CLUSTER_SIZE = 16
CLOCK_CLUSTER_DIAMETER = 30
# A leaf buffer further than this from the middle of its registers is moved there
CLOCK_LEAF_MOVE_UM = 10
# A leaf net whose registers span more than this (um, half the perimeter of their box) is split into groups
# within CLOCK_CLUSTER_DIAMETER, each behind a buffer of its own
CLOCK_LEAF_SPAN_UM = 60
CLOCK_GROUP_BUFFER = BUFx4_ASAP7_75t_SL
# Sign-off's clock slew limit at the typical corner, checked here at the slow corner
CLOCK_SINK_SLEW_PS = 60
HOLD_MARGIN_PS = 10
HOLD_MAX_BUFFER_PERCENT = 30
# Delay cell in front of scan inputs that miss hold, and its delay at the fast corner
SCAN_HOLD_BUFFER = HB4xp67_ASAP7_75t_R
SCAN_HOLD_STEP_PS = 30

# ECO on the routed database (flow/lib/eco_cells.tcl): no balance, and SLVT allowed for routed paths, as in
# the partition (the chip's SLVT share was 1.42% of its instances against 32%)
ECO_CLOCK_BALANCE = 0
ECO_ALLOW_SLVT = 1
# Detailed-route attempts of the ECO route, each after clearing the nets whose pins had no access point
ECO_ROUTE_ATTEMPTS = 6
# Setup repair in the ECO removes no buffer (flow/lib/eco_cells.tcl): on run t13 a removal stopped on
# GRT-0703
ECO_KEEP_BUFFERS = 1
# The ECO splits each net whose loads miss the slew limit on the extracted wires with a buffer half way
# between its driver and its loads, and buffers each port that meets a cell other than a buffer or an
# inverter beside its pin (flow/lib/eco_cells.tcl), as the partition's fourth round does
ECO_SPLIT_FROM_ROUND = 1
ECO_SPLIT_FANOUT_FROM_ROUND = 1
ECO_SPLIT_BUFFER = BUFx4f_ASAP7_75t_L
# Split buffers that would fall inside a partition go just outside its nearest edge (flow/lib/eco_cells.tcl)
ECO_SPLIT_OUTSIDE_MACROS = 1
ECO_PORT_BUFFER_FROM_ROUND = 1
ECO_PORT_BUFFER = BUFx4f_ASAP7_75t_L
# From this ECO round on, each clock leaf buffer whose sinks miss ECO_CLOCK_LEAF_SLEW_PS of slew at SS is
# stepped up through ECO_CLOCK_LEAF_SIZES (flow/lib/eco_cells.tcl); 0 for never. The limit at SS
# stands for about 53 ps at TT, as in the partition.
ECO_CLOCK_LEAF_FROM_ROUND = 1
ECO_CLOCK_LEAF_SIZES = $(CLOCK_BUFFERS)
ECO_CLOCK_LEAF_SLEW_PS = 75
# Global routing, and the ECO's global route, stop after 15 congestion iterations with any overflow left to
# the detailed router. Run t10 routed without overflow after 11; run t11, with three copies of the merge bus
# and their fan-in across the spine, had not after 21 iterations and 56 minutes, each iteration slower.
GLOBAL_ROUTE_ITERATIONS = 15
GLOBAL_ROUTE_ALLOW_CONGESTION = 1
# Setup repair on global-route estimates (flow/ldpc_decoder/global_route.tcl): off, since the ECO stage repairs
# setup on the extracted wires and keeps every unchanged net's route
GLOBAL_ROUTE_REPAIR = 0

# Routing
ROUTING_LAYER_ADJUSTMENTS = M2 0.35 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15
DETAILED_ROUTE_ITERATIONS = 40
# ECO rounds: the first on the detailed route, each later one on the round before's route and extraction;
# the fill stage reads the last round's database, or the detailed route with none (flow/top.mk). None for
# now: run t15's first round routed 43,446 nets again and its detailed route did not converge, so runs t16
# and t17 are filled and closed on their detailed routes.
ECO_ROUNDS = 0
# One set a threshold voltage: the filler placer matches each row gap to its neighbours' implant
FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
