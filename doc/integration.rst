Gavle-LDPC integration
======================

``ldpc_decoder`` is a hard block of 834.624 x 556.470 um in ASAP7. A horizontal spine of 99.63 um runs
between two rows of three partitions, ``u_partition_0`` to ``u_partition_5``, each a copy of the hardened
block ``ldpc_partition`` (268.272 x 222.480 um) with 12 SRAMs, 72 in all. The bottom row is unflipped with
its pins facing up, and the top row is mirrored about x (MX) with its pins facing down. The block runs on
``core_clk`` at 1.0 GHz and on an asynchronous register ring clock, ``ring_clk``, at 50 MHz. Ports, ring
registers and resets are defined in the interface specification, and this guide gives what you need to
place, power, clock, time and test the block in a chip.

The block is not signed off. Read *Open items* before you take any figure below as final.


Hand-off views
--------------

``make handoff`` collects the final views of both levels into ``build/handoff/``. It reads the two build
folders as they stand and builds nothing, so you must run the layout first (``make partition-gds
partition-views`` and ``make top-gds``). It fails with a list of the files that are missing or empty, and
it fails on a file that belongs to another design, such as a partition netlist given as the top's.

============================================  =============================================================
File                                          Contents
============================================  =============================================================
``ldpc_decoder/ldpc_decoder.gds``             the block's layout, with the six partitions' layout merged in
``ldpc_decoder/ldpc_decoder.v``               the block's final netlist, partitions as instances
``ldpc_decoder/ldpc_decoder.spef``            the block's parasitics, without the partitions' insides
``ldpc_decoder/ldpc_decoder_MODE.sdc``        the block's constraints in the func or the shift mode
``ldpc_partition/ldpc_partition.gds``         the partition's own layout
``ldpc_partition/ldpc_partition.lef``         the partition's abstract
``ldpc_partition/ldpc_partition_CORNER.lib``  the partition's timing model at the slow, typical or fast corner
``ldpc_partition/ldpc_partition.v``           the partition's final netlist
``ldpc_partition/ldpc_partition.spef``        the partition's parasitics
``ldpc_partition/ldpc_partition_MODE.sdc``    the partition's constraints in the func or the shift mode
``MANIFEST.tsv``                              every file with its level, corner, mode, size, SHA-256 and source
============================================  =============================================================

Each level has one SPEF. The kit has one set of extraction rules, so the flow extracts once and every
corner reads the same parasitics (*Timing, clock and power checks*, *Limits of the checks*). The flow's SDC
files take their mode from ``SIGNOFF_MODE`` at run time and fall back to the flow's own mode, so the hand-off
copies have the func or the shift mode written in. Every copy still sources the sign-off tool's own
procedures (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which the hand-off does not carry, and the
manifest notes this on each SDC.

The SRAM cells are empty in both GDS files, since the kit's fakeram macros come as abstracts only. You must
merge the memory layouts yourself. The hand-off holds no abstract or timing model of ``ldpc_decoder``
itself, so you time the block from its netlist, SPEF and SDC, with each partition as its timing model or as
its own netlist and SPEF.

To collect the views of other build folders, give them as make variables.

===================  ========================  ===========================
Variable             Default                   Meaning
===================  ========================  ===========================
``PARTITION_BUILD``  ``build/ldpc_partition``  the partition's build folder
``TOP_BUILD``        ``build/ldpc_decoder``    the top's build folder
``HANDOFF_DIR``      ``build/handoff``         the hand-off folder
===================  ========================  ===========================

The target writes into a folder of its own and replaces the hand-off folder only when every file has been
copied. It warns, and writes the warning into the manifest, when the partition's GDS is newer than the
block's GDS that should hold it, or when the partition's netlist is newer than its timing models. It goes
by modification times alone, so check the manifest's sources against the runs that you mean to hand off.


Pins and layers
---------------

The pins sit on three edges of the die, each group within the range of the interface specification's pin
table (*Ports*). The flow places each pin within its range, so you connect pins by name, not by position.

==========================================  =====  ========================================  ========
Ports                                       Edge   Range                                     Layer
==========================================  =====  ========================================  ========
``core_clk``                                west   the spine's centre line                   M6
``core_rst_n``, ``llr*``                    west   the spine                                 M4, M6
``dec*``                                    east   the spine                                 M4, M6
``scan_in``, ``scan_out`` [16:23], [40:47]  east   the spine                                 M4, M6
``scan_in``, ``scan_out`` [0:7], [24:31],   south  the channel between partitions 0 and 1    M7
[48:55], ``scan_en``
``scan_in``, ``scan_out`` [8:15], [32:39],  south  the channel between partitions 1 and 2    M7
``ring*``, ``scan_ring_in``,
``scan_ring_out``
==========================================  =====  ========================================  ========

The top routes signals on M1 to M7 and the partitions on M1 to M6. M8 and M9 carry only the block's power
grid, and on the new grid their straps cover 61.4% of each layer's area (*Static IR drop of ldpc_decoder
and ldpc_partition*, *Grid changes*). No pin sits under a partition, because its net would cross the
partition with no room for a repeater.

Inside the block, every partition has its 2,140 signal pins on its north edge, on M3 and M5, with its clock
pin on the same edge, and its supply pins are M6 straps (*Floorplan of ldpc_partition*). The block's M7
straps cross the M6 pins and join them.


Clocks
------

========  ====================  ====================  ===========================================
Clock     Functional            Shift mode            Pin
========  ====================  ====================  ===========================================
core_clk  1.0 GHz               10 ns                 west edge, on the spine's centre line, M6
ring_clk  50 MHz (20 ns)        100 MHz (10 ns)       south edge, channel between partitions 1 and 2
========  ====================  ====================  ===========================================

In functional operation the two clocks are asynchronous. Every crossing between them is a synchronizer or a
word held stable under one, and the func mode bounds each crossing path by 1,000 ps without clock latency and
drops its hold check. In the shift mode the tester drives both clocks from one edge, and the shift mode times
the crossings as ordinary paths of the 10 ns period, hold included (the sign-off configuration declares the
two clocks related, which holds only where the SDC times them together). Both clocks carry 30 ps of setup and
8 ps of hold uncertainty.

``core_clk`` drives a trunk of wide M6 and M7 wires to the six partition clock pins, and each partition
then drives its own tree. The specification's budgets (*Clock plan*) are at the slow corner, extracted and
without derate. The latest figures are those below.

.. list-table::
   :header-rows: 1
   :widths: 28 10 30 32

   * - Figure
     - Budget
     - Latest
     - Run
   * - trunk, ``core_clk`` to the partition clock pins
     - 265 ps
     - 318.3 ps at minimum width on placement parasitics, not routed (235.8 to 236.1 ps with the wide rule,
       which stopped the global router)
     - clock tree stage of *Trunk, load bus and scan inputs of ldpc_decoder*, *Load bus copies and the
       trunk's width rule*
   * - partition, clock pin to any flop or SRAM
     - 290 ps
     - 246.4 to 425.3 ps (168.8 to 320.6 ps fast)
     - ``make clock-insertion LEVEL=partition`` on detailed route run 7 (partition sign-off run 6)
   * - skew inside a partition
     - 50 ps
     - 178.9 ps (151.8 ps fast)
     - same
   * - SRAM clock lead over its launch flops
     - 25 ps
     - up to 65.3 ps
     - same
   * - insertion, ``core_clk`` to any sink
     - 595 ps
     - 627.5 to 945.5 ps (434.2 to 715.0 ps fast)
     - ``make clock-insertion LEVEL=top`` after the top's ECO, on the old trees
   * - skew across the block
     - 100 ps
     - 318.0 ps
     - same

Every figure misses its budget. The figures across the
block come from the partition's earlier tree and the old trunk, and have not been measured on the designed
tree and the new trunk together. A trial of the partition's new ECO stage, which sizes the tree on the
extracted wires of detailed route run 6, took its spread to 256.6 to 378.6 ps before the stage's own route
(*Routing of ldpc_partition*, *Cell ECO*). The top's own registers are balanced to the partition pins' mean
plus the 400 ps that the flow takes as the partition's latency, 635.9 ps at the slow corner in the same
clock tree stage as the trunk figure.

``ring_clk`` has no insertion or skew budget in the specification. In that stage its registers spread over
188.3 ps (382.2 to 570.5 ps), against 89.4 ps before the trunk's wide wires, and the cause has not been
looked into.


Port budgets
------------

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loads 5 fF. The delays count from the
mean arrival of the clock at the block's own registers, not from the clock pin (*Timing, clock and power
checks*, *Flat timing*). At the chip, you must therefore add the block's insertion delay to the edge from
which you launch or capture.

In the func mode ``scan_en`` is held at 0 by case analysis.

==============================================================  ========  ===========  ============
Ports (func mode)                                               Clock     Input delay  Output delay
==============================================================  ========  ===========  ============
``llr0_*``, ``llr1_*`` (valid, first, tag, data, ready)         core_clk  0 to 450 ps  0 to 450 ps
``dec_ready``, ``dec_valid``, ``dec_first``, ``dec_last``,      core_clk  0 to 550 ps  0 to 550 ps
``dec_data``, ``dec_status``
``ring_si``, ``ring_capture``, ``ring_shift``, ``ring_update``,  ring_clk  0 to 8 ns    0 to 8 ns
``ring_select``, ``ring_so``
``scan_en``, ``scan_in``, ``scan_out``                          core_clk  0 to 100 ps  0 to 100 ps
``scan_ring_in``, ``scan_ring_out``                             ring_clk  0 to 100 ps  0 to 100 ps
==============================================================  ========  ===========  ============

``core_rst_n`` and ``ring_rst_n`` are asynchronous and each enters a synchronizer, so each path is bounded by
1,000 ps without clock latency and has no hold check.

In the shift mode both clocks run at 10 ns. Every core port, ``core_rst_n`` included, has 0 to 4,000 ps of
input or output delay against ``core_clk``, and every ring port, ``ring_rst_n`` included, and the ring scan
chain's two ports have the same against ``ring_clk``. ``scan_en`` is not held in the shift mode. It enables
the scan flops and clock gates of both clocks, which the shift mode times together, so it has 0 to 4,000 ps
of input delay against ``core_clk``, whose registers' mean arrival is the later of the two, and its paths
from the port to every scan flop and every clock gate's test enable are timed, with the data and scan paths
both live, at every corner, hold included.
Drive both clocks from one tester edge, and change ``scan_en`` 0 to 4 ns after it, the edge before the
capture edge included. The budget counts from the mean clock arrival at the core's registers. On run t17 the
slowest ``scan_en`` path leaves 732 ps of the period at SS (into the merge unit's ``mg_data`` copies), and the
fastest keeps 34.4 ps of hold at FF.
A capture at the functional clocks is not timed.

Each partition's ports have 0 to 350 ps on each side against the spine's registers, in both modes
(specification, *Clock plan*). The partition's timing models are written without the input driver, since the
block adds its own.


Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, at 0.7 V. They enter through 187 bumps, 94 of
``VDD`` and 93 of ``VSS``, which land on M9 as 16 um pads on a 50 um checkerboard over the whole die, so
each rail's bumps are 70.7 um apart. The bump list gives each bump's name, net and pad centre. Its 17
columns stand at x = 17.312 um and every 50 um after, and its 11 rows at y = 28.235 um and every 50 um
after. Bump ``bump_rR_cC`` is ``VDD`` when R + C is even and ``VSS`` when it is odd. Each bump's pin is the
set of 1.92 um M9 straps of its own rail that lie wholly under its pad.

At the virus load that the testbench's workload produces, the block takes 759.5 mW by the top's sign-off
power check (*Sign-off of ldpc_decoder*, run 3). The IR record (*Static IR drop of ldpc_decoder and
ldpc_partition*) takes 14.37 mW in the top's cells and 124.20 mW in each partition from the same checks.

The static drop target is 3% per rail at 1.25 times the virus load, which is 2.4% at the load itself,
shared as 1.8% from the bumps to the partition pins and 0.6% from the partition pins to the cells
(specification, *Power plan*). Every analysis feeds the grid at the bump pins at the full supply, so the
grid assumes no drop in the package. The package's drop, and any drop in your grid ahead of the bumps,
comes on top of the 3%.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 40

   * - Drop at the virus load
     - VDD
     - VSS
     - Run
   * - top, new grid, on the floorplan
     - 1.20%
     - 1.69%
     - ``make ir-spread``, grid 3 of the IR record
   * - partition, new grid, on the floorplan
     - 0.49%
     - 0.46%
     - grid 2 of the IR record
   * - combined, new grids
     - 1.69%
     - 2.15%
     - same
   * - combined, new grids, at 1.25 times the load
     - 2.12%
     - 2.69%
     - same
   * - top, first grid, routed
     - 4.42%
     - 5.83%
     - ``make ir-spread`` on the top's final database
   * - partition, first grid, routed
     - 0.78%
     - 0.69%
     - partition sign-off run 5
   * - partition, new grid, routed
     - 0.82%
     - 2.19%
     - partition sign-off run 6
   * - partition, new grid with the stack rails fed, routed
     - 0.49%
     - 0.50%
     - partition sign-off run 7

The partition now meets its 0.6% share. Run 6's VSS spot was the first rail above the edge-sign SRAM stack,
which had no via to the straps over the stack's width; the grid now feeds it (*Static IR drop of
ldpc_decoder and ldpc_partition*). On the top's routed grid (run t9), with each partition's current spread
over its pin taps, ``make ir-spread`` reads 1.18% (VDD) and 1.66% (VSS) against the top's 1.8%, so the block
assumes at most 2.16% from its bumps to its cells at the virus load, and 2.70% at 1.25 times the load. The
top's sign-off ir check reads 2.11% and 2.15%, because it feeds each partition's current into one node, and
``make ir-spread`` stands in for it (*Timing, clock and power checks*, *Top drop with spread partition
currents*).


Resets
------

Both resets are active low and asynchronous, and each passes a two-flop synchronizer and a register inside.
At power-up, hold both pins low from the start and release each one only after both clocks have run for its
minimum length. You can release them in either order. A clock that starts late counts from its first edge,
and if ``core_rst_n`` is released before ``ring_clk`` runs, the core can take a command from the ring's
power-up state.

==============  ==============================  ==============  ==============
Reset           Minimum length                  Functional      Shift mode
                                                clocks          clocks
==============  ==============================  ==============  ==============
``core_rst_n``  3 ring_clk plus 4 core_clk      64 core_clk     16 core_clk
                cycles, and at least 16
                core_clk cycles
``ring_rst_n``  3 ring_clk plus 4 core_clk      4 ring_clk      7 ring_clk
                cycles, and at least 4
                ring_clk cycles
==============  ==============================  ==============  ==============

A reset shorter than its minimum is not supported. After ``core_rst_n`` rises, the schedule loader writes
the default tables for 756 cycles, and the LLR inputs are not ready until it has finished. STATUS bit 30,
which tells you that the status that the ring reads is valid, is set again at the latest 1,014 ns after
``core_rst_n`` rises and 353 ns after ``ring_rst_n`` rises at the functional clocks. What each reset clears,
and how commands behave across a reset, is given in the interface specification (*Resets*).


Memory BIST
-----------

You start the BIST and read its result through the register ring, whose node 4 (BIST, 74 bits) holds the
start bit and the result. The ring samples its pins on the rising edge of ``ring_clk``, and at most one of
``ring_capture``, ``ring_shift`` and ``ring_update`` may be high in a cycle. Every chain shifts toward
``ring_so``, and a value goes in bit 0 first (interface specification, *Register ring*).

=====  =====================================================================================================
Step   Action
=====  =====================================================================================================
1      With ``ring_select`` at 1, shift in the node-select value 10000 (bit 4 set, bit 0 first) and update.
       The data chain then holds node 4, followed by one bypass bit each for nodes 3 to 0.
2      With ``ring_select`` at 0, shift in 74 bits with bit 0 at 1 and update. This raises the BIST command,
       and STATUS bit 28 is set.
3      Poll STATUS (node 1) until bit 30 is 1 and bit 28 is 0. The command waits until no codeword is in
       flight, then March C- runs on all 72 SRAMs in parallel (about 2,600 cycles), and the schedule loader
       writes the default tables again (756 cycles).
4      Select node 4 again and capture. Read ``ring_so`` before each of 77 shifts and after the last. The
       first four bits are the bypass bits (0), and bits 0 to 73 of the node follow. Done must be 1 and
       running 0.
=====  =====================================================================================================

=============  ===========================================================================
BIST bit       Meaning
=============  ===========================================================================
0              done: the last BIST run has ended
1              running
2 + 12p + m    fail bit of SRAM ``m`` of partition ``p``, valid while done is 1
=============  ===========================================================================

SRAM numbers ``m`` are 0 to 4 for the posterior macros, 5 to 7 for the check-message macros, 8 to 10 for the
edge-sign macros and 11 for the schedule macro (specification, *Partition interface*). No codeword starts
while the command waits, and the LLR inputs are not ready while the BIST runs. Every SRAM is overwritten, so
schedule entries written before a BIST are lost. After a ring reset during a BIST, wait for STATUS bit 28 to
clear before you read the result, because done still shows the earlier run while the new command waits.
``make gate-bist`` ran the testbench's BIST through the ring on the top's netlist after its ECO with the
partition's final netlist, and saw each of the 72 SRAMs tested and each one's fault on the ring.


Scan
----

The block has 56 core chains on ``core_clk`` and one ring chain on ``ring_clk``. Bits ``8p+7:8p`` of
``scan_in`` and ``scan_out`` carry the eight chains of partition ``p``, bits 55:48 the top's own eight core
chains, and ``scan_ring_in`` and ``scan_ring_out`` the ring chain.

To shift, set ``scan_en`` to 1 and run both clocks at 10 ns. The ASAP7 scan flop has only an inverted output,
so a chain inverts when its count of flops and inverters is odd. Before functional operation, set
``scan_en`` to 0 and apply both resets as at power-up, since a shift leaves arbitrary values in every
register, the handshakes between the clocks included.

=======================  ===================================  ====================  =========================
Chains                   Flops per chain                      Inverting             Netlist
=======================  ===================================  ====================  =========================
partition, 8 each        2,890, or 2,889 in chains 2 and 6    chains 2 and 6        partition, global
                                                                                    placement
top core, 8              1,528 or 1,527                       the odd chains        top stand-in netlist
ring, 1                  713                                  yes                   top stand-in netlist
=======================  ===================================  ====================  =========================

These lengths come from placed or stand-in netlists (*Gavle-LDPC verification*, *Scan shift*). The
partition's designed clock tree restitches its chains leaf by leaf, and repair adds buffers, so take each
chain's length and polarity in the hand-off netlists from a trace. ``make scan-sim-partition`` and ``make
scan-sim-top`` print them. On the top's netlist after its ECO, ``make scan-sim-top`` shifted its nine chains
for 1,740 cycles with no mismatch. The capture cycle and test patterns have not been verified, and the
hand-off holds no patterns.


SRAMs
-----

Each partition holds 12 macros of the kit's fakeram family, each behind a wrapper with its BIST
multiplexer (specification, *Memories*).

=================  =============================  ===============
Memory             Macros per partition           BIST fail bits
=================  =============================  ===============
posterior          5 x ``fakeram7_64x256``        0 to 4
check messages     3 x ``fakeram7_64x256``        5 to 7
edge signs         3 x ``fakeram7_128x64``        8 to 10
schedule           1 x ``fakeram7_256x32``        11
=================  =============================  ===============

The fakeram views are typical only. Every SRAM timing figure is therefore an estimate, and the SDC derates
the macros' arcs by 10% (0.90 early, 1.10 late) wherever they are loaded. SRAM hold is 50 ps at every
corner. The SRAM power at the virus load is taken as 5 mW per 64x256 macro and 2 mW per smaller
macro, 48 mW a partition, so every drop figure above is an estimate too. The macros have no write mask.

The trunk latency and the top's register targets come from placement parasitics, and the new grids' drop
from the floorplans, so they will change once both levels are routed again. The partition's sign-off
checked LVS by tracing the GDS's metal to the cells' pins, since the kit has no LVS deck, and ran DRC on a
sample of the die's windows (*Sign-off of ldpc_partition*).


Timing on the partition's models against flat timing
----------------------------------------------------

The comparison of the block's slack with each partition as its timing model against flat timing of both
netlists, corner by corner, has not been run yet. Until it is, there is no measure of how closely the
partition's models stand for its netlist at the block's boundary paths.

The figures that exist do not replace it. After the top's ECO, its sign-off run on the partition's models
read setup -311.8 ps at SS and -61.2 ps at TT and hold -58.1 ps at SS and -26.4 ps at FF, worst on scan
inputs. Flat timing of the same top database read func setup -448.6 ps at SS and -142.3 ps at FF, worst on
the load bus into partitions 2 and 5, and hold -204.7 ps at SS inside the partitions (*Timing, clock and
power checks*, *Measured figures*). The worst paths differ, flat timing has no typical corner, and the two
count the port budgets from different mean arrivals.


Open items
----------

The block is not signed off. The partition is: its sign-off run 12 ends SIGNOFF PASS on run p19r (five
ECO rounds), and its views in build/p19r are the ones to integrate. The top's last whole sign-off run is its
run 3 on its old ECO database (20 checks pass). The top's latest route is run t15, routed in detail and read
without an ECO with run p19r's partition views by ``signoff run --only`` (build t15n). The items below are those of the project's
overview (*Status*) and the sign-off pending list.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - State
     - Record
   * - top netlist
     - Run t10 lays the top out with the fix of review finding G1 and the load bus copy per column. On its
       netlist the equivalence and crossing checks and 24 of 24 gate-level runs pass. Its timing, slew and
       clock checks fail without the ECO. Its LVS passes every item since the top's GDS is merged with its
       via cells renamed (review L17). The RTL now has one merge bus copy per column and one reset
       register per partition (review L16), and the LLR FIFOs have registered heads (review L22). On run
       t15's netlists the equivalence (6 of 6) and crossing (7 of 7) checks and 24 of 24 gate-level runs
       pass.
     - *Gavle-LDPC design review*, *Gate-level findings*
   * - partition clock
     - 245.0 to 374.5 ps and 129.5 ps of skew against 290 ps and 50 ps, SRAM lead up to 71.5 ps against
       25 ps, on run p19r (route 8: 245.3 to 444.4 ps, 199.1 ps). Sign-off's clocks check passes: the port
       registers lie within 48.2 ps of their mean at SS and no register clock pin exceeds 52.5 ps of slew
       at TT (sign-off run 12). The 290 ps also needs fewer or faster stages.
     - *Clock tree of ldpc_partition*
   * - clock across the block
     - 627.5 to 945.5 ps and 318.0 ps of skew against 595 ps and 100 ps, on the old trees.
     - *Timing, clock and power checks*
   * - partition setup and hold
     - Met: sign-off run 12, on run p19r (five ECO rounds), setup +6.4 ps at SS, hold +25.1 ps at SS and
       +16.3 ps at TT. Without the ECO (sign-off run 8) setup read -65.4 ps and hold -15.8 ps (reviews L10,
       L20).
     - *Routing of ldpc_partition*
   * - partition slew
     - Met: no pin over the slew or capacitance limits and a buffer at every port in sign-off run 12 (392
       slew pins at SS in run 8, without the ECO).
     - *Sign-off of ldpc_partition*
   * - top setup and hold
     - Run t15 without an ECO, with run p19r's views: setup -313.0 ps at SS on the load control's paths
       into ``ld_valid``, met at TT and FF; hold -115.6 ps at SS to -138.6 ps at FF; flat func setup -313.0
       ps and hold -135.5 ps at SS. The trunk's middle nets run on M2 to M5 on the routes (review L23), so
       registers that the tree stage balanced lie up to about 200 ps apart. No ECO round has run on it.
     - *Trunk, load bus and scan inputs of ldpc_decoder*
   * - top clock slew
     - 98 clock pins over the 60 ps slew limit at TT on run t15 without an ECO (worst 133.8 ps; run t13:
       45, 252.1 ps), and port registers up to 80.7 ps from their mean at SS (2,201 of 2,762 over 50 ps),
       from the trunk's uneven arrival at the partition pins.
     - *Trunk, load bus and scan inputs of ldpc_decoder*
   * - top electrical
     - 889 pins over the slew limit at SS, 314 at TT and 295 at FF on run t15 without an ECO (run t13:
       3,124, 463 and 410), and 81 ports without a buffer.
     - *Sign-off of ldpc_decoder*
   * - static drop
     - The top's sign-off figure is a tool fault, and ``make ir-spread`` stands in for it. On run t9's
       routed grid it meets the split: 1.18% and 1.66% for the top, 1.67% and 2.16% in sum.
     - *Static IR drop of ldpc_decoder and ldpc_partition*
   * - partition routing
     - Met: sign-off run 8 passes routing and drc on run p13, with the stacked SRAMs 2.16 um apart.
     - *Sign-off of ldpc_partition*
   * - top DRC
     - 56 M6.W.3 and 54 M7.W.3 markers on the trunk's double-width wires in the old route. The trunk is now
       at minimum width; runs t13 and t15 route in detail without a violation, and sign-off's drc has not
       been run on them.
     - *Sign-off of ldpc_decoder*
   * - partition mutants
     - The bar is met only with the partition's own testbench as an extra bench. The design's bench alone,
       which a release counts, catches 76.7%.
     - *Gavle-LDPC verification*
   * - message fields
     - The merged and stored check messages keep 6-bit magnitude fields although messages saturate at 31.
     - specification, *RTL freeze*
   * - sign-off order
     - The two levels' sign-off runs must not run side by side, because the top's power, ir and levels checks
       read the partition's report, which a partition run deletes at its start.
     - *Sign-off of ldpc_decoder*
   * - top ECO run time
     - The top's ECO stage routes the whole block again (1 hour 48 minutes).
     - *ECO of ldpc_decoder*
