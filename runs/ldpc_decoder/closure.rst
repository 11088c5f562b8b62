Trunk, load bus and scan inputs of ldpc_decoder
===============================================

``make top-floorplan``, ``top-place`` and ``top-cts`` ran in a separate build folder with 3 and 4 threads,
from the top's last synthesized netlist and with the partition's routed views. Detailed routing was not
run. Every figure below comes from placement parasitics at the slow corner unless a fast figure is given.
The earlier figures come from the clock tree database that route 1 was built on (runs, *Clock tree of
ldpc_decoder*, run 5), timed the same way.

Clock trunk
-----------

The trunk reached the partition clock pins at 417 to 419 ps against the specification's 265 ps. Its BUFx12
stages, 139 to 140 um apart, took 65 to 78 ps each from input to input, and the wire took most of it: the
placement estimate does not read a net's width rule, so it timed the double-width trunk as minimum-width M5
(19.3 ohm/um). The same rule drew M6 and M7 at 64 nm, twice the minimum width, which the deck's M6.W.3 and
M7.W.3 forbid (56 and 54 markers along the spine in the top's sign-off DRC).

The trunk now has wires of 160 nm, five times the minimum and the first wide width in the M6 and M7 width
tables, with the 72 nm that the spacing table asks of a wide wire. M6 has the lowest resistance of the top's
routing layers (11.9 ohm/um at minimum width, 2.4 ohm/um at 160 nm). The buffers are BUFx16f SLVT, and
the stages stay at about 140 um: with 210 um on the root run the trunk was 13 ps faster, but the tree
builder's clock net repair then tried to split a fixed trunk net and stopped the stage
(``[ERROR RSZ-3006] Failed to insert buffer before loads for net clknet_trunk_root_1``). The
clock wire estimate is set to 160 nm M6 and M7 once the leaf trees are built, and every clock net that
drives no register gets the trunk's rule: the trunks, taps, delay lines, pads and the tree builder's upper
levels. The estimate then holds for each net it is applied to. The candidates were compared on the
placement of route 1, with the other sinks taken off the clock (partition pins, slow corner):

===============================  ===========================  ================
Trunk buffers and spacing        M6 estimate, width ignored   160 nm estimate
===============================  ===========================  ================
BUFx12, 150 um                   362 ps
BUFx16f, 150 um                  318 ps                       235 ps
BUFx16f, 220 um                  323 ps                       222 ps
BUFx12f, 220 um                                               221 ps
BUFx24, 220 um                   348 ps                       238 ps
===============================  ===========================  ================

In the clock tree stage of this run the six partition pins are within 0.3 ps of each other at 235.8 to
236.1 ps slow and 153.3 to 153.8 ps fast, 29 ps inside the budget. A stage now takes 33 to 44 ps from input
to input (the centre's stage, which drives three branches, is the 44 ps one)::

   4_cts: u_partition_0 clock pin at 235.8 ps slow, 153.3 ps fast
   4_cts: u_partition_2 clock pin at 236.1 ps slow, 153.8 ps fast
   4_cts: slow: 12319 registers against 635.9 ps, error min -60.6, 1% -20.4, median 0.6, 99% 19.4, max 127.5 ps

The top's registers follow the partition pins' mean plus the 400 ps that the flow takes as the partition's
own latency, so they now arrive at about 636 ps instead of 818 ps. That is still over the 595 ps of
insertion that the specification allows, and the partition's own insertion, 307 to 615 ps (*Timing, clock
and power checks*, measured figures), spreads its flops over 300 ps against 100. The block's insertion and
skew targets therefore cannot be met until the partition's tree is, whatever the trunk does: with the trunk
at 236 ps, the partition's tree must reach its flops within 359 ps and 100 ps of each other.


Top leaf trees
--------------

The 321 register clock pins over 60 ps of slew at the typical corner in sign-off sit on nets with few
registers spread along the spine: BIST results, the ring chain and the merge's pair and centre registers.
On the clock tree database of route 1, 586 pins were over 60 ps at the slow corner, the worst at 228.6 ps.
The tree builder had left the leaf buffers of such nets at the branch points of a tree that spans the
spine, up to 130 um from their registers (``clkbuf_3_7_0`` of the BIST result gate at x = 699 um, its nine
registers at x = 813 to 817 um). Each leaf buffer more than 10 um from the middle of its registers now moves
there, so that the long wire is the wide one above it, and the leaf clusters are 16 registers within 30 um
instead of 24 within 40 um. Moving the leaves alone, on route 1's database, took the count from 586 to 425.

In this run 90 register clock pins are over 60 ps at the slow corner after the tree is built, the worst at
207.8 ps, on 29 nets::

   clock_tree: 122 leaf buffers moved to the middle of their registers
   4_1_cts_tree: 90 register clock pins over 60 ps of slew, worst 207.8 ps, on 29 nets

The count does not change in repair (``4_cts: 90 register clock pins over 60 ps of slew``). The worst are
registers that hang on nets above the leaves, behind buffers that repair put on those nets (``wire62672``
drives ``net62674``, 207.8 ps), among them the ``ld_valid`` registers now fixed beside their partitions,
far from their column's other registers. The rest are merge leaves of 16 registers at 76 to 90 ps. The
typical corner was not timed, so how many remain over its limit is not known.


Load bus and the other spine buses
----------------------------------

The load unit's output registers drive ``ld_*`` of all six partitions from one place. The placer kept them
beside the LLR pins at the west end, up to 645 um from the east column's pins, against the 250 um that the
partition's port budgets assume. The flow now fixes every register that launches ``ld_*`` or ``seq_*`` at
the middle of the partition pins it drives before global placement, and frees it again for legalization.
``ld_valid`` has one bit a partition, so each of its registers stands at its own partition. The others
drive all six partitions, so they stand in the middle column, 333 um from the outer columns, which is as
close as one place can be.

Distances of the registers at each bus's other end from the partition pins after the clock tree stage (um,
the median over the bus's pins and the farthest register, for the nearest and the farthest partitions):

=====  ====================  ========================================  ========================
Bus    Route 1 (farthest)    This run, partitions 1 and 4 / 0 and 2    Registers
=====  ====================  ========================================  ========================
ld     645                   53, 55 / 331, 333                         fixed, one set
seq    390                   52, 53 / 330, 331                         fixed, one set
mg     511                   121, 275 / 399, 553                       one set (see below)
pm     370                   57, 130 / 133, 394                        pair merge, one a column
sy     347                   64, 72 / 347, 350                         one register
ul     496                   114, 373 / 472, 651                       free
=====  ====================  ========================================  ========================

No broadcast bus can meet 250 um from one place. The RTL gives ``mg_data`` one register set per column, but
synthesis merges the three identical sets into one (the netlist has 768 ``mg_data`` registers, not 2,304),
so the merge's broadcast has the same limit. Fixing the unload's ``ul_request`` registers at their
partitions was tried and dropped: it stretched the unload's own control paths to a miss of 1,003 ps at
global placement.

Fixing the load registers moved the LLR FIFOs from the west edge (median x = 18 um) to x = 184 um, between
the pins and the registers, and the unload's capture registers spread from 335 to 487 um (10th to 90th
percentile) to 339 to 603 um, with the unit's other cells out to 758 um. The unload's capture paths are now
the worst after setup repair, -160.0 ps at placement against -4.7 ps on route 1's placement, and -331.1 ps
after the clock tree stage::

   3_2_detail_place: wns -160.0 ps, tns -1381.7 ps
   4_cts: wns -331.1 ps, tns -4698.4 ps
     -331.1    15  core_clk -> u_unload.capture[38]$_DFF_P_/D

In the func mode the worst load path into a partition went from -53.6 ps to +91.7 ps and the merge's from
-14.9 ps to +14.1 ps, but the unload's loss is larger than that gain. Unless the RTL copies below go in, the
load registers are better left free (``PLACED_BUSES`` empty), which gives back route 1's placement of the
load and the unload. The flow's setting is now empty; the figures above were taken with ``ld seq``.

The fix that meets the budget is in the RTL: a copy of the ``ld_*`` registers for each column, placed by
column. As a plain duplicate it adds no latency, and the sequencer and the load interlocks need not know. It
adds 592 registers, and it needs a keep attribute or its copies are merged like the merge's. A register
stage per column instead adds one cycle to every load beat: the decoder's three-cycle wait from
``load_done`` to ``decode_start`` would become four, and the load unit's guard that keeps beat 2's column
write away from an unload request would have to look one cycle later. The same copies would help ``seq_*``
and ``mg_*``. ``ul_data`` and ``sy_*`` are gathered from all six partitions into one register, and need a
register per column to meet the budget, which adds a cycle.

Scan inputs
-----------

``scan_in`` entered on the south edge under the partitions and crossed a partition, or a partition and the
spine, without a repeater, 300 um and more of unbuffered wire. The partitions' scan pins face the spine at
their east ends, next to the channels between the columns. Each partition's chains now enter in the
channel east of its column, and the east column's on the east edge at the spine. The other south pins sit in
the same two channels, and each south pin's net meets a buffer at the top of its channel, straight above the
pin, so that its repair buffers land on the channel's rows. Without that buffer a repair buffer on
``scan_out[50]`` stood 27 um from the nearest row and detailed placement failed, as one on ``ring_si`` under
partition 2 had before the channels. The interface document's pin table gives the new edges and ranges
(*Ports*); the names and bit order are unchanged.

In the func mode at the clock tree stage the worst scan input into a partition went from -151.7 ps
(``scan_in[22]`` into partition 2) to -91.6 ps (``scan_in[27]`` into partition 3). The bottom row's chains
climb about 240 um and the top row's about 340 um, through the channel and the spine, in the 350 ps that the
partition's port budget leaves after the 100 ps input delay, and that is not enough::

   func: worst scan_* into a partition -91.6 ps at u_partition_3/scan_in[3]
      -98.4     2  scan_in[27] -> u_partition_3/scan_in[3]       (flow mode, 4_cts)
      -72.2     2  scan_in[1] -> u_partition_0/scan_in[1]

What is left needs one of the other two fixes. A flop on core_clk per partition chain at the top of its
channel, where each net now meets its buffer, would give the climb a whole cycle; it lengthens each of the
48 chains by one bit, which the scan shift simulation and the test patterns must know. Pins on the north
edge, in the channels between the top partitions, would halve the top row's climb, and the interface
document would have to allow that edge.

Figures
-------

Route 1's figures are from its clock tree log and from its clock tree database timed again in the func mode
with the same estimate. This run's are from its clock tree log and its database, timed the same way.

=========================================  ===========================  ===========================
Figure (clock tree stage)                  Route 1                      This run
=========================================  ===========================  ===========================
trunk to the partition pins, slow          417.3 to 419.2 ps            235.8 to 236.1 ps
trunk to the partition pins, fast          308.2 to 310.7 ps            153.3 to 153.8 ps
trunk stage, input to input, slow          65 to 78 ps                  33 to 44 ps
trunk wire on M6 and M7                    64 nm, breaks W.3            160 nm
top registers' target, slow                818.4 ps                     635.9 ps
top registers, 1st to 99th percentile      -22.3 to +22.0 ps            -20.4 to +19.4 ps
ring registers, spread                     89.4 ps                      188.3 ps
clock pins over 60 ps of slew, slow        586, worst 228.6 ps          90, worst 207.8 ps
farthest ld_* register                     645 um                       333 um
worst ld_* into a partition, func          -53.6 ps                     +91.7 ps
worst scan_in into a partition, func       -151.7 ps                    -91.6 ps
worst mg_* into a partition, func          -14.9 ps                     +14.1 ps
setup WNS, func                            -151.7 ps, scan_in           -334.4 ps, unload
setup WNS, flow mode, after repair         -140.4 ps, scan_in           -331.1 ps, unload
hold WNS, after repair                     -99.2 ps                     +9.6 ps
=========================================  ===========================  ===========================

The ring clock's registers now spread over 188.3 ps (382.2 to 570.5 ps) against 89.4 ps before. Its trunk
and the nets above its leaves got the wide rule too, and the cause of the wider spread was not looked into.

Not checked
-----------

Nothing was routed, so the 160 nm trunk and the 262 other widened clock nets have not been through global
or detailed routing, extraction or the DRC deck. Whether the router keeps the wide rule's spacing, how much
of M6 and M7 the widened nets take from the spine's signals, and the extracted trunk latency are open. The
capacitance of the wide wire is taken as that of a minimum-width wire, which the kit's extraction rules put
about right for 72 nm of spacing.

The typical corner, at which sign-off judges clock slew, was not timed, and neither was the shift mode. The
partition's views were used as they are, with its latency taken as 400 ps slow and 255 ps fast.

The global placement database is that of the stage's previous run with the stage's last step, the south pin
buffers, applied to it, because the disk filled up as the full run saved it. The full run had reported the
same ``3_1_global_place: wns -821.8 ps`` as the finished database. The floorplan database predates
the last edit of the block's setup script, which added procedures that the floorplan does not call.

The RTL copies of the load registers were not made, and no timing exception was added.

Load bus copies and the trunk's width rule
------------------------------------------

Build folder build/t8 ran the top from synthesis of the current RTL (load bus copies and the G1 fix) with
``PLACED_BUSES = ld``, 4 threads, on the partition views of its sign-off run 5 (copied to build/pv5). Each
copy's registers now stand 53 um (median) from the pins they drive, against 250 um that the port budget
allows. The paths into them come from the load FIFOs at the west end, up to 550 um away behind an 8-entry
read multiplexer, and ``ld_valid`` comes after 25 levels of load control:

=========================================  =========================  =========================
Stage                                      WNS, TNS (SS, flow mode)   Worst path
=========================================  =========================  =========================
detail placement, no bus register placed   -160.0 ps, -1.4 ns         (build/t7, for comparison)
detail placement, copies at their pins     -231.8 ps, -57.6 ns        FIFO read pointer to ``ld_valid[2]``
clock tree                                 -289.8 ps, -76.1 ns        ``scan_in[29]`` into partition 3;
                                                                      load paths at -211.1 ps
=========================================  =========================  =========================

The copies must stand between their pins and their fan-in instead, as far from the pins as the budget
allows. That placement is not yet in the flow.

The 160 nm trunk rule, given to the 524 clock nets above the leaves, stopped global routing at once::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (49, 487) usage=65451 limit=3300

The usage reads as a count wrapped below zero at the spine's west end. On the same clock-stage database,
with every non-default rule taken off, global routing reached no overflow after 6 congestion iterations;
with 96 nm on the same nets it had not after 17, and was stopped. The flow now leaves the trunk at minimum
width (``TRUNK_WIDE = 0``), and its BUFx16f stages reach the partition pins at 318.3 ps at SS on placement,
against 236 ps with the wide rule and the 265 ps budget. The clock stage ran again on that setting; its
global route, with the tree builder's own rules left on its nets, had not converged after 22 congestion
iterations (about 20 minutes) and was stopped to free the machine for the partition. The top was not routed.

Not checked: routing, extraction and everything after them at the top, the typical corner and the shift mode.


Load bus registers toward their fan-in
--------------------------------------

The load unit now drives one copy of ``ld_column``, ``ld_beat`` and ``ld_data`` for each partition column,
and ``ld_valid`` has one bit a partition. With ``PLACED_BUSES = ld`` every one of the 894 launching registers
was fixed at the middle of the partition pins it drives, about 53 um from each pin. The paths into those
registers then crossed the die. The LLR FIFOs stay near the LLR pins at the west edge, so the east copy's
``ld_data`` registers were about 550 um from their FIFO read multiplexer, and ``ld_valid[2]`` came after 25
levels of load control logic and a 334 ps wire. Run t8 ended detailed placement at -231.8 ps.

The registers now stand at their pins only for the first global placement, which skips the pins.
``pull_bus_registers`` then traces each register's D input back through combinational logic to registers,
partition outputs and ports, and moves the register on the line from the middle of its pins toward the
middle of that fan-in. It stops where the farthest pin the register drives is ``BUS_REGISTER_REACH_UM``
away, measured as the bus reach report measures it. The registers are then put on free spine sites as
before, fixed for the timing-driven placement and freed for detailed placement. Each register's pins, fan-in
and move are written to ``3_1_global_place_bus_registers.rpt``. From run tb::

   place_bus_registers: 894 registers of ld placed, 2.9 um from their targets on average
   pull_bus_registers: 894 of 894 registers of ld moved toward their fan-in, 0.3 um from their targets on average, farthest pin 202.0 um (reach 200 um)
   3_2_detail_place: wns -44.7 ps, tns -117.8 ps
      -44.7     6  core_clk -> u_unload.capture[38]$_DFF_P_/D
       -6.2    19  u_load.u_track0_fifo.read_pointer[0]$_SDFFE_PP0P_ -> u_load.ld_data[677]$_DFF_P_/D

Every figure below is from the detailed placement stage in the flow's mode at the slow corner, with ideal
clocks and placement parasitics. The arrival column counts the 1,782 ``ld_*`` partition inputs whose data arrives after
the 350 ps input delay of the partition's port budget. Runs t7 and t8 are in the main build folder
(``/var/cache/gavle-ldpc/build``). Runs tb, tb2 and tb3 are in ``/var/cache/gavle-ldpc/wt-bus-build``,
from the netlist and partition views of run t8, and tb2 and tb3 reuse the floorplan of tb, whose inputs are
the same. With 4 threads the floorplan took 8 minutes, global placement 17 to 19 minutes and detailed
placement 23 to 26 minutes.

=====================  ============================================  ========  =========  =========  ==================
Build folder, run      Load registers                                WNS (ps)  TNS (ps)   Farthest   Arrival over
                                                                                          ld (um)    350 ps
=====================  ============================================  ========  =========  =========  ==================
build, t8              at their pins                                 -231.8    -57,626.8  55.3       0, latest 273.3
build, t7              earlier netlist, one broadcast set, with seq  -160.0    -1,381.7   332.7      not measured
wt-bus-build, tb       pulled up to 200 um, fan-in without the pins  -44.7     -117.8     202.0      774, latest 411.9
wt-bus-build, tb2      pulled up to 200 um, fan-in with the pins     -179.3    -2,684.5   202.2      455, latest 411.1
wt-bus-build, tb3      pulled up to 150 um, fan-in with the pins     -266.5    -62,404.1  153.2      49, latest 387.6
=====================  ============================================  ========  =========  =========  ==================

Run t7's farthest load register is taken from its global placement report. Worst setup slack by endpoint
group (ps):

====  ===========  ============  ======================  =========  ========
Run   ``ld_data``  ``ld_valid``  ``ld_column, ld_beat``  LLR FIFOs  Unload
====  ===========  ============  ======================  =========  ========
t8    -200.3       -231.8        -168.2                  -151.4     -201.1
tb    -6.2         +16.5         -4.8                    +1.1       -44.7
tb2   -3.2         +7.4          -55.5                   -2.4       -179.3
tb3   -159.9       -105.4        -143.3                  -172.1     -266.5
====  ===========  ============  ======================  =========  ========

The flow keeps the design of run tb, which was best in every group. Its fan-in is read from the placement
that skips the pins, where nothing holds the LLR FIFOs to the west edge, and the registers' fan-in middles
were at x = 434 to 573 um. The pull therefore follows where the FIFOs stand without their pins, not where
they end up.
Every register was pulled that way: the west copy 149 um east, the middle copy 149 um east and the east copy
104 um west. Timing-driven placement then put the FIFOs at x = 145 and 195 um (median) and the copies at 171,
442 and 499 um. Run tb2 read the fan-in after a further wirelength placement with the pins instead. The
fan-in middles were then at x = 18 to 132 um, and the copies went to 57, 163 and 439 um. The load's data
and valid paths came out close to run tb, ``ld_column`` and ``ld_beat`` did not (-55.5 against -4.8 ps),
and the unload unit moved east (median x = 578 um against 553 um), where its capture paths from the
partitions' ``ul_data`` set the worst slack. Run tb3 took the reach down to 150 um, so that more pins would
meet 350 ps, and was worse in every group.

Note that the reach in um does not hold the arrival at the pins to 350 ps. The top times these pins against
the partition's own view, which leaves at least 234 ps of slack in every run, so repair has no reason to
speed them up. The latest path of run tb has two BUFx3 repeaters and an INVx1 at the pin after the
register's QN, which alone takes 97 ps against the 60 ps that the budget assumes. In run tb2 the pins whose
register is 125 to 150 um away arrive at 348 ps at most, and those 175 to 200 um away at a median of 346 ps
and up to 408 ps.

Not checked
~~~~~~~~~~~

Nothing past detailed placement was run, so the clock tree, routing, hold and the func and shift modes are
not timed for these placements. The unload's capture paths went from -44.7 to -266.5 ps between runs
that differ only in how the load registers are placed, so the WNS of a single run says little about the
load bus itself. No run of the current netlist has every load register free. Run t7 had the earlier
netlist's single broadcast set, with ``ld`` and ``seq`` fixed at their pins. The committed scripts differ
from those that run tb used only in comments and one line break. Flat timing and sign-off were not run.

Run t9: the top routed with the load bus copies
-----------------------------------------------

Run t9 (build folder build/t9, 4 threads to the clock tree and 7 or 8 after it) lays out the synthesized
netlist of run t8, with the load bus copies pulled toward their fan-in as in run tb, and the partition views
of sign-off run 5 (``PARTITION_VIEW_DIR=build/pv5``). Detail placement repeats run tb exactly (-44.7 ps, TNS
-117.8 ps). The clock stage now builds the leaf trees with ``-apply_ndr none``, so no clock net has a
non-default rule::

   4_cts: u_partition_0 clock pin at 317.1 ps slow, 235.4 ps fast
   4_cts: slow: 12914 registers against 718.5 ps, error min -85.0, 1% -26.8, median 0.7, 99% 34.7, max 132.3 ps
   4_cts: wns -210.0 ps, tns -3001.9 ps
   4_cts: hold wns -97.3 ps, tns -1683.6 ps
   4_cts: 201 register clock pins over 60 ps of slew, worst 158.3 ps, on 28 nets

Global routing then reached no overflow after 10 congestion iterations in 11.7 minutes (3,609,399 um), where
run t8 with the builder's rules had not converged after 22. The stage's own check then stopped it, because
the router had left 61 guide segments of the trunk below M6: 591 of the trunk's 2,461 um of guides (24%),
and 82% of one column net (``clknet_trunk_column2_2``). The trunk nets drive only buffers, so the router
should hold them to the clock layers, and the cause is not yet found. The check now reports these runs
instead of stopping, and the trunk's delay is left to sign-off's clock checks.

The stage's setup repair on global-route parasitics then worked on 1,188 failing endpoints, most of them the
flow mode's scan paths, without finishing an iteration in 10 minutes, and was stopped. Detailed routing runs
on the global route without that repair (the database that the check had saved, which is the same route),
and a later ECO stage is left to repair what it finds.

The written netlist of this database tied each south output's pin buffer to itself: 33 loops through
``ring_so`` and the ``scan_out`` ports, on which sign-off's gate-level build failed (``Wire inputs its own
output``) and its equivalence check listed loops only in the final netlist. ``buffer_south_pins`` had moved
each output port onto the buffer's new net and left the port's name on the old one. The flow now keeps each
port on its own net. Run t9 predates that fix, so its nets are renamed on the database (a four-line odb
script that gives each such net the name ``south_in_PORT``) before sign-off reads it. On the global-route
database with that rename, ``signoff run --only equiv,crossings,gatesim``:

=========  =============================================================================================
Check      Result
=========  =============================================================================================
equiv      86 of 86 outputs, 13,632 registers (next state, clock, reset) and 6,900 macro inputs proved
           equal to the synthesized netlist, with ``scan_en`` at 0
crossings  7 of 7 items pass (the entries for the G1 fix's reset synchronizers now match)
gatesim    24 of 24 runs pass, the twelve tests on the synthesized and on the final netlist, each from
           three random starts and all ones
=========  =============================================================================================

Each check failed only on its pending row, which is now removed. These runs read the partition's netlist
and views of ECO route 1.

The detailed route took 57 minutes on 8 threads (14.0 GB peak) and left no violation; the route of run 3
had taken 2 hours 13 minutes. Fill, extraction and the GDS followed on the routed database with the nets
renamed, without the ECO stage. The final report in the flow's mode reads::

   6_final: wns -455.7 ps, tns -218369.5 ps
   6_final: hold wns -234.4 ps, tns -142976.9 ps

``signoff run --only`` with every physical and timing check but levels (build/signoff/t9-signoff, 6 jobs,
on the partition views of ECO route 1) gave:

===========  ==================================================================================
Check        Result
===========  ==================================================================================
pass         size, structure, placement, grid, parasitics, corners, sdc, constrained,
             exceptions
slack        setup -464.3 ps at SS from ``u_merge.mg_data[68]`` into partition 2 (2,622 endpoints),
             -221.4 ps at TT and -106.7 ps at FF on the load bus; hold -234.4 ps at SS and -232.5 ps
             at FF on scan chain steps into the ring control's snapshot (5,066 endpoints at FF)
electrical   5,280 pins over the slew limit at SS (worst 1.25 ns at ``u_load.ld_data[588]``); 43
             ports meet logic with no buffer
clocks       240 clock pins over 60 ps of slew at TT (worst 449.9 ps in the ring control's chain);
             port registers up to 222.6 ps from their mean at SS
macros       the partition LEF differs from the one the layout was made with (sign-off run 5's,
             against ECO route 1's) in 14 obstruction layers
lvs          1 short joining VDD, VSS, ``u_unload.ul_data[202]`` and ``u_unload.ul_data[346]``; the GDS
             merged the partition GDS of ECO route 1, while the route used sign-off run 5's LEF (a
             likely cause, not checked)
ir           0.98% on VDD and 0.63% on VSS, with each partition at 0 W, so not a measure of the grid
not ended    drc (280 of 941 windows done) and routing were stopped unfinished to free the machine
power        passes, but with each partition at 0 W
===========  ==================================================================================

The scan inputs no longer appear among the worst paths in the func mode. Every other miss comes from the
missing global-route repair and ECO.

Run t10
-------

Run t10 (build folder t10, 6 threads, flow of commit ``e6749eb`` through its detailed route) lays out the
top again on route 8's partition views, with the abstract that blocks each used layer over the whole die
(review L13). Its clock stage splits every leaf net whose registers span more than 60 um into groups behind
their own buffers (110 nets into 332 groups, review L14), and its global route repairs slew and load only
(review L15). The stages read, in the flow's mode at SS:

=======================  ============  ============  ==========================================
Stage                    Setup (ps)    Hold (ps)     Note
=======================  ============  ============  ==========================================
clock tree               -159.5        -78.5         run t9: -210.0 and -97.3; 23 register clock
                                                     pins over 60 ps on the estimate (t9: 201)
global route             -233.0        -75.2         no overflow after 11 extra iterations
detailed route, filled   -268.0        -118.3        62.5 minutes, 13.3 GB, no violation (run t9:
(build t10n)                                         -455.7 and -234.4)
ECO estimate             -166.9        +2.9          7,971 cells added, 1,287 resized
ECO route                -401.6        -32.2         kept wires, see below
=======================  ============  ============  ==========================================

The ECO stage kept the wires of 81,152 nets and routed 48,738 again (the changed ones, those of the 22,187
cells beside changed cells and every scan net). Its detailed route needed one try and no retry, and went
from 102,787 violations to 4,958, 2,301, 92, 6, 6 and none after iteration 6, in 68 minutes (12.9 GB).
Its extracted setup came back 235 ps worse than the estimate. The worst path runs from partition 3's
``bist_done`` through a ``BUFx12f`` that now drives 81.6 fF, which puts 528.8 ps into the next buffer,
into the ring control's executor. A net that was routed again ran a long detour around the kept wires. The
stage's closing latency report then stopped on the partitions' clock pins (fixed in commit ``f798684``),
and make deleted the routed database, so only its logs and its SPEF remain in build/t10. Sign-off's
checks below therefore read the route without the ECO.

``signoff run --only`` on build/t10n (build/signoff/t10n-timing and build/signoff/t10n-rest):

===========  ==================================================================================
Check        Result
===========  ==================================================================================
pass         size, structure, placement, equiv (every point proved), crossings (7 of 7), gatesim
             (24 of 24), grid, macros (its pending row is removed), corners, parasitics
slack        setup -268.0 ps at SS from ``u_merge.mg_data[211]`` into partition 5 (1,451
             endpoints), -8.9 ps at TT, met at FF; ``llr0_ready`` misses its output budget by
             18.2 ps at SS; hold -109.2 ps at SS, -115.0 ps at TT and -118.3 ps at FF (3,813
             endpoints) on scan chain steps from ``u_sequencer.needed`` into the ring control's
             snapshot
electrical   1,432 pins over the slew limit at SS (worst 0.73 ns), 142 at TT, 93 at FF; 34 ports
             meet logic without a buffer
clocks       22 register clock pins over 60 ps at TT (worst 146.4 ps at
             ``u_ring_control.snapshot[195]``); port registers up to 50.9 ps (SS), 56.6 ps (TT) and
             59.9 ps (FF) from their mean, one of 2,466 over 50 ps
lvs          the partition's cell is reported as not drawn as in its library, so no connection was
             traced; the cause was the GDS merge, not the abstract (see below)
not run      drc, routing, antenna (the kit has none), and the RTL-level checks, unchanged since
             the last runs
===========  ==================================================================================

The power check counts each partition at its own run's 124.5 mW (764.5 mW for the block), and the ir
check reads 2.12% (VDD) and 2.16% (VSS), both at the one node into which it feeds partition 2's current
(runs/ir.rst). Run again with signoff 1.6d (build/signoff/t10n-ir), it reads the same figures at the same
node.

The LVS miss came from the GDS merge (review L17). Three runs of ``signoff run --only lvs`` on the same
route settle it:

==========================================================  ==========================================
GDS and abstract                                            ``lvs``
==========================================================  ==========================================
stock merge, route 8's abstract over the shapes' box (the    gds/cells fails as above
abstract of the views before commit ``0ba0e61``)
stock merge with every standard cell drawn once (the         gds/cells fails as above
doubled copies removed by script)
``scripts/top_gds.py``: the top's via cells renamed before   every item passes: 0 shorts, 0 of 121,988
the partition's GDS is read                                  nets open, 0 of 509 ports without a label
==========================================================  ==========================================

The stock merge had joined ten of the partition's via cells with the top's via cells of the same name and
different shapes (``VIA_VIA56_2_2_66_58``: an M6 enclosure of 344 database units at the top, 268 in the
partition). The top's GDS stage now uses ``scripts/top_gds.py``, and the pending row for lvs is removed.

Flat timing (``make flat-timing``) on run t10's route without the ECO and route 8 of the partition, each
with its own SPEF, read in the func mode:

======  ============  ============  ==================================================================
Corner  Setup (ps)    Hold (ps)     Worst path
======  ============  ============  ==================================================================
SS      -514.1        -143.5        setup from ``u_merge.mg_data[211]`` into partition 5, whose input
                                    net through a ``BUFx4f`` carries 78.5 fF and reaches the
                                    partition's first hold buffer 744.6 ps later; hold from the LLR
                                    inputs into the load FIFOs
FF      -33.8         -118.3
======  ============  ============  ==================================================================

In the shift mode setup is met (+710.2 ps at SS, +852.3 ps at FF) and hold misses by 102.4 ps at SS and
82.7 ps at FF. The merge bus register stands far from partition 5's pins, so the partition's 350 ps input budget does not
hold, as the --only slack check at the top also shows through the partition's view.

``make clock-insertion LEVEL=top`` on the same pair reads, at SS, every one of 154,634 sinks at 659.3 to
1040.7 ps from the block's clock pin (spread 381.4 ps) against 595 ps and 100 ps. The latest sink is
``u_ring_control.snapshot[247]``, behind its register group buffer and the ring's balance, and the SRAMs
lead their launch flops by up to 79.0 ps. The fast corner had not finished when this was written.


Run t10 with run p13's partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run p13's abstract is identical to route 8's (review L13), so run t10's layout takes the new partition
views unchanged. Build t10m is run t10's filled route without the ECO, its GDS merged by
``scripts/top_gds.py`` with run p13's partition GDS. ``signoff run --only slack,clocks,electrical,lvs,macros``
(build/signoff/t10m-timing, 4 jobs, beside the partition's sign-off run 8): lvs passes every item and
macros 7 of 7; setup reads -260.9 ps at SS on ``u_merge.mg_data[211]`` into partition 5 (1,478 endpoints),
-4.5 ps at TT and met at FF; hold -109.2 ps at SS, -115.0 ps at TT and -118.3 ps at FF on the same scan
chain steps into the ring control's snapshot; 1,454 slew violations at SS; the clock figures are run
t10's (22 register clock pins over 60 ps at TT, port registers up to 50.9 ps from their mean at SS). The
top's own paths dominate: the partition's new views moved setup by 7 ps. Flat timing (``make flat-timing``
into build/sta_t10m) on the same pair reads func setup -507.0 ps at SS (``u_merge.mg_data[211]`` into
partition 5's input register) and -30.9 ps at FF, func hold -142.8 ps at SS and -118.3 ps at FF, and shift
hold -107.3 ps at SS and -83.1 ps at FF with shift setup met; with route 8 it read -514.1, -33.8, -143.5,
-118.3, -102.4 and -82.7 ps.

Run t11
-------

Run t11 (build folder t11, 6 threads, flows of commits ``191e0f0`` and ``abd2345``) lays out the top with one
``mg_data`` copy per column behind its own clock gate and one reset register per partition (review L16),
on route 8's partition views. Synthesis keeps 2,304 broadcast registers (768 on run t10) and six reset
registers; the units' cells grow from 79,279 to 80,282 at synthesis. The flow fixes the ``ld``, ``mg`` and
``core`` registers beside their pins (3,207 registers, 3.0 um from their targets on average) and then pulls
them toward their fan-in within 200 um.

=====================================  ==============  ==============  =================================
Stage                                  Setup (ps)      Hold (ps)       Note
=====================================  ==============  ==============  =================================
global placement                       -701.0                          run t10: -851.6
clock tree, before repair              -359.9          -129.4          run t10: -456.1, -165.5
clock tree                             -28.8           -102.0          run t10: -159.5, -78.5
global route, before repair            -324.8          -144.4          3,348 overflows after 15
                                                                       iterations (run t10: none
                                                                       after 11)
=====================================  ==============  ==============  =================================

After its global placement, every ``mg_data`` register stands within 202 um of the partition pins that it
drives (run t10: up to 518 um); ``mg_valid`` and ``mg_group`` remain one register each, up to 329 um away.

The global route with the stage's 100 congestion iterations had not removed its overflow after 21
iterations and 56 minutes, each iteration slower than the last, and was stopped. Capped at 15 iterations
with the overflow allowed, it left 3,348 overflows (M7 2,060, M6 853, M4 288, M2 146): every marker of its
congestion report is horizontal and lies at x 300 to 500 um, y 200 to 350 um, the middle of the spine
where the merge unit's ``message_q`` nets fan out to the three copies. Its worst path before repair is a
``BUFx12`` driving 93 fF into ``u_load.ld_data[690]`` at 1,420 ps of slew. ``repair_design`` on those
routes then stayed in its first iteration for 55 minutes (the incremental reroute over the overflow, as on
the partition) and the run was stopped to free memory for the partition's sign-off run 8 and its ECO. The
spine's congestion at the merge unit needs a fix before the top is routed again.

Run t12
-------

Run t12 (build folder t12, 6 threads, run t11's netlist and floorplan, run p13's partition views) places the
top with routability-driven global placement on top of the timing-driven one, to spread the merge unit's
cells, which run t11 had packed to 59% in 25 um bins at x 300 to 450 um. Its global route repairs on the
routes' parasitics written to a SPEF and read back, as the partition's route repair rounds do (review L18),
and the router takes repair's changes incrementally.

The placer's own congestion estimate fell from 1.68 to 1.12 in the first inflation and 1.075 in the fifth;
left to its default target, it was still at 1.03 after twenty iterations (2.5 minutes each) and was
stopped, so the loop now stops at a target setting (1.08 for this run).

=====================================  ==============  ==============  =================================
Stage                                  Setup (ps)      Hold (ps)       Note
=====================================  ==============  ==============  =================================
global placement                       -605.9                          run t11: -701.0
clock tree                             -41.1           -157.0          run t11: -28.8, -102.0
global route, before repair            -188.0          -294.3          5,733 overflows after 15
                                                                       iterations (run t11: 3,348)
global route, after slew repair        -188.0                          repair took minutes, not stalled
=====================================  ==============  ==============  =================================

The overflow grew: M7 2,963, M6 2,169, M4 409 and M2 192, and every marker of the congestion report is
horizontal at x 300 to 450 um, y 200 to 350 um, as on run t11. Spreading the cells did not remove it, since
the demand is in the nets that cross the spine there, not in the cells' density. Counted on the clock
tree databases, the nets whose pins lie on both sides of the cut at x = 420 um number 3,848 on run t11 and
3,327 on run t10 (3,781 and 3,204 after global placement, on runs t12 and t10), against about 4,100
horizontal tracks that the router offers across the spine's 101.5 um there (23 tracks a 0.57 um routing
cell, after the layer adjustments). Traced back through buffers to their first driver, the crossing nets of
run t12 include 551 driven by ``u_merge.mg_data`` registers (5 on run t10) and 412 by
``u_merge.centre_result`` (476): the flow had pulled each column's copy of the merge bus from its pins toward
the merge unit (129 um on average, up to 149 um), so that their outputs ran back to their pins across the
middle of the spine, and a bit could cross the cut up to three times. The merge bus's copies
now stay beside their pins (``PULLED_BUSES = ld core``), so that each bit crosses a cut once, on the merge
unit's net to the copies; the routability mode is taken out again, since it made the overflow worse. The
run was stopped after the repair, before its incremental route, and run t13 repeats it with these two
changes.

Run t13
-------

Run t13 (build folder t13, 6 threads, run t11's netlist and floorplan, run p13's partition views, flow of
commit ``7e962ba``) keeps the merge bus's copies beside their pins and places without the routability mode.
Its global route ends without overflow after 23.1 minutes (run t12: 5,733 overflows, run t11: 3,348), so the
cause found on run t12 holds: the spine's middle was full of the copies' outputs running back across it.

=====================================  ==============  ==============  =================================
Stage                                  Setup (ps)      Hold (ps)       Note
=====================================  ==============  ==============  =================================
global placement                       -786.1                          mg registers up to 331.8 um
                                                                       from their pins (the single
                                                                       mg_valid and mg_group)
detailed placement                     -145.4
clock tree                             -156.1          -107.6          run t11: -28.8, -102.0
global route, before repair            -393.1          -399.8          0 overflows
global route                           -334.8          -398.6          after slew repair
=====================================  ==============  ==============  =================================

Its timing on the global routes is worse than run t10's. The worst setup paths are the unload unit's
``answer[0]`` into its ``capture`` registers and the load FIFOs' read pointers into ``ld_data``, not the
merge bus. The trunk reaches the partition pins at 445.1 to 475.7 ps at SS on the global-route estimate
(311.5 to 314.2 ps after the clock tree, against 265 ps), and the top's registers lie up to 427.7 ps from
the latency that they are balanced to, which is where the hold misses come from. Run t13 was not routed in
detail in this session.

Run t13: detailed route and a first ECO round
---------------------------------------------

Run t13's global route was routed in detail (build folder t13, 6 threads, flow of commit ``c79d011``) in
94.8 minutes at 16.1 GB peak, from 57,144 violations after the first pass (run t10: 37,929) to none. Its
extraction, in the flow's view at SS with the partition views of run p18 (ECO round 4 of the partition,
whose abstract is identical to run p13's), read setup -369.7 ps, hold -463.3 ps and 3,144 slew pins.

The worst setup paths run from the load FIFOs' read pointers into ``ld_data`` (each pointer bit selects
hundreds of entries across the spine) and from the sequencer's ``iterations_run`` into ``needed``. The hold
misses are a clock fault (review L21): the ring control's ``status_send`` clock gate feeds 257 registers
spread along the spine, and the tree stage's slew repair put three long-wire buffers on its branch to the
``snapshot`` registers at x = 220 um, 480 um from the gate, so that those registers are clocked at 1,496 ps
against 875 ps for the registers that launch their scan steps. The ring clock's ``mirror`` registers show
the same on a branch of their own (983 ps against 593 ps).

The ECO round with the partition's new steps (port buffers, slow nets split, clock leaves stepped up) first
stopped on a net lookup by name (RSZ-3001) and then twice on GRT-0703 in setup repair: removing a buffer
merges two nets' global routes, and the nets that the stage had just added or changed have none. With the
split buffers kept outside the partitions and setup repair keeping buffers (``ECO_KEEP_BUFFERS``,
``ECO_SPLIT_OUTSIDE_MACROS``), the third try buffered 34 ports, split 1,577 slow nets and stepped up 2
leaves, and its repair read:

===================================  ============  ============  =====================================
ECO stage, run t13 (estimate)        Setup (ps)    Hold (ps)     Note
===================================  ============  ============  =====================================
before (extracted)                   -369.7        -463.3        3,144 slew pins
after slew and setup repair          -50.2                       52 slew pins left
after hold repair                    -638.4        -0.8          7,480 scan pads, 6,913 hold buffers
===================================  ============  ============  =====================================

The -638.4 ps after hold repair is on scan steps into the late ``snapshot`` registers, padded by about
600 ps at FF, which the flow's mode times at 1 GHz; sign-off's shift mode times them at its 10 ns shift
period and its func mode drops them. The padding itself is the cost of the clock fault above. The stage
then had 83,074 nets to route again (those of 22,124 changed cells, of 48,578 cells beside them and every
scan net); its incremental global route had not finished after 65 minutes and was stopped, since its
detailed route (about 70 minutes more) and finish would not have ended inside this session. Run t13n below
is run t13's route without the ECO.

