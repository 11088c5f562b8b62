Clock tree of ldpc_decoder
==========================

``make top-cts`` builds the core clock trunk by hand, hangs the top's registers on delay lines at the
column branches, builds their leaf trees and the ring clock's tree, and repairs setup and then hold with
both corners loaded. The runs started from the placement of run 3 (runs, *First placement of
ldpc_decoder*), in a separate build folder with 4 threads. Timing is with placement parasitics, the clock
wires estimated on M5, and the provisional partition view with 400 ps (slow) and 255 ps (fast) of internal
latency folded into its arcs. Latencies are midway between the early and late derates.

Trunk
-----

The trunk has 16 BUFx12 SLVT buffers on a double-width, double-spacing rule (M6 and M7, which the global
router also keeps every non-leaf clock net to). The root run from the west pin to the spine centre has
three segments of 139.9 um, each branch to a column two of 138.7 um, the middle branch folding back on
itself so that it is as long as the others, and each column buffer drives one buffer beside each of its
two partition clock pins.

==================  ===========  ===========
Partition pin       Slow (ps)    Fast (ps)
==================  ===========  ===========
u_partition_0       408.8        302.8
u_partition_1       411.8        305.9
u_partition_2       410.0        304.6
u_partition_3       408.8        302.9
u_partition_4       411.8        305.9
u_partition_5       410.0        304.6
==================  ===========  ===========

The six pins are within 3.0 ps of each other, but the trunk is 145 ps over the specification's 265 ps. The
estimate puts every trunk wire on minimum-width M5 (19.3 ohm/um); minimum-width M6 has 11.9 and M7 12.5
ohm/um, and double width halves that, so the extracted trunk will be faster. That figure is open until the
top is extracted. Each 139 um stage takes 65 to 78 ps, of which the wire is most.

Runs
----

=====  ==========================================  ==============================================
Run    Result                                      Cause and fix
=====  ==========================================  ==============================================
1      trunk and taps built; check_constraints     the tree builder clones a clock gate whose
       stopped on 49 unclocked ring registers;     loads lie far apart and moves gate and clones
       status_send registers at +306 ps, and       to their loads; it cloned a gate tap buffer
       hold -391.1 ps before repair                too, and left two ring gate clones without a
                                                   clock; gates and tap buffers are now fixed
                                                   while it runs
2      stage passed; groups behind wide gates      without cloning, a wide gate's tree is deep;
       up to +78.4 ps late with their gate tap     each column's delay line now starts at the
       on the column net itself; registers         point of its branch nearest its registers,
       -17.2 to +98.6 ps (1st to 99th              and each gate moves to the centre of its
       percentile)                                 registers before the tree is built
3      stage passed; registers -30.2 to +40.4 ps   the flow mode's reset input delay counted
       (1st to 99th percentile) slow, -34.5 to     from the registers' mean arrival (below); it
       +27.9 ps fast; reset input -208.5 ps        now counts from the clock edge
4      as run 3, reset input met                   see below
=====  ==========================================  ==============================================

Runs 3 and 4
------------

Each column's registers and clock gates go to the nearest column. Ungated registers hang on a register tap
and the gates on a gate tap, each a BUFx12 on a node of the column's delay line of BUFx4 SLVT buffers
(21.6 ps a stage at the slow corner). The stage measures each group's mean latency, moves the taps along
the line, and puts delay buffers in front of each early gate, until every group's mean is within half a
stage of the partition pins' mean plus PARTITION_CLOCK_LATENCY_PS::

   clock_tree: column 0 registers centred at x = 96.0 um, delay line from clknet_trunk_column0_2 at x = 148.6 um
   clock_tree: column 1 registers centred at x = 515.8 um, delay line from clknet_trunk_column1_1 at x = 564.6 um
   clock_tree: column 2 registers centred at x = 593.4 um, delay line from clknet_trunk_column2_1 at x = 564.4 um
   clock_tree: slow: 12307 registers against 810.2 ps, error min -78.0, 1% -30.2, median -2.2, 99% 40.4, max 86.8 ps
   clock_tree: fast: 12307 registers against 559.4 ps, error min -64.5, 1% -34.5, median -2.1, 99% 27.9, max 46.2 ps

The lines are 13, 12 and 14 buffers long. Every group mean is within 10 ps of the target except the first
pair merge's (768 registers, +19.4 ps), whose gate tap is already at the start of its line. The spread
inside a group is the tree builder's: the specification's 30 ps of trunk and leaf mismatch holds for the
group means and for 98% of the registers, not for all of them.

=============================  ==============  ==============  ==============
Figure (slow corner)           Run 1           Run 2           Run 3
=============================  ==============  ==============  ==============
registers, 1st percentile      -28.1 ps        -17.2 ps        -30.2 ps
registers, median              +0.2 ps         +18.6 ps        -2.2 ps
registers, 99th percentile     +34.4 ps        +98.6 ps        +40.4 ps
registers, latest              +305.8 ps       +150.7 ps       +86.8 ps
setup WNS before repair        -822.6 ps       -416.3 ps       -494.0 ps
hold WNS before repair         -391.1 ps       -312.4 ps       -330.6 ps
hold buffers                   9,993           12,734          11,174
setup WNS after repair         not reached     -395.1 ps       -305.0 ps
hold WNS after repair          not reached     -282.8 ps       -301.0 ps
=============================  ==============  ==============  ==============

Run 1 reached repair but stopped at the constraint check. Run 4 repeated run 3 with the same clock
figures after the constraint change below.

Repair
------

In run 3 the flow mode's zero input delay on ``core_rst_n`` counted from the registers' mean arrival once
the tree was built (860.8 ps), which ``-ignore_clock_latency`` does not take out, so the flow timed a reset
path that the func mode does not have::

      -208.5     3  core_rst_n -> u_core_reset.u_sync.stage1$_DFF_P_/D

The flow mode now gives that input delay on the clock edge. Setup and hold after the stage in run 4, flow
mode::

   4_cts: wns -305.0 ps, tns -1001.0 ps
   4_cts: hold wns -301.0 ps, tns -32341.6 ps
      -305.0     6  dec_ready -> u_unload.u_output_gate.u_icg/ENA
      -174.3    15  core_clk -> u_merge.g_pair[0].u_pair.u_data_gate.u_icg/ENA
      -119.0     8  dec_ready -> u_unload.dec_valid$_SDFFE_PP0P_/D

A gate's clock pin is one gate and its whole gated tree ahead of its registers, about 200 ps here, so an
enable that comes from a port or a partition in the same cycle loses that much against placement with
ideal clocks. The second path starts at a partition output.

Hold repair stopped with ``RSZ-0064`` after 11,174 buffers. Before repair 10,968 endpoints missed, the
worst scan and data paths into ``u_ring_control.snapshot``, whose registers arrive up to 200 ps after
their gate's mean, and the LLR inputs into ``u_load``, where the derates on 810 ps of insertion cost about
80 ps against the mean arrival that the input budget counts from.

Ring clock
----------

The ring clock has an ordinary tree from its south pin. Its gated trees are not balanced against its
ungated registers, and its latency spans 189.5 to 701.8 ps at the flow's corners (512.3 ps of skew, in
``4_cts_clock.rpt``), which hold repair covers.

Run 5
-----

Run 5 is the first on the partition's routed views (detailed route run 5 and its ECO), on the placement of
the RTL with registered clock-gate enables. Its synthesis and placement read the partition's views from
before the ECO, which changed only the partition's timing arcs, so make would redo them from synthesis.
Four changes went in:

- The ring clock has a trunk of four BUFx12 SLVT buffers up the channel at x = 554.7 um, with the trunk's
  non-default rule, and a delay line with a register tap and a gate tap. The tree builder gets only the
  ring's tap and gated nets, so it no longer puts its own delay buffers in front of the ungated registers.
- Clock gates move to the centre of their registers before they are sorted into columns, and every ICGx1
  becomes an ICGx4 of the same flavour.
- The middle column's delay line starts at the spine centre.
- repair_design runs before setup repair. The gate moves had stretched one enable net to a NAND2x1 driving
  66 fF at a 1 ns slew, and setup repair sat on its first iteration for half an hour before this.

The six partition pins are within 1.9 ps (slow) and 2.4 ps (fast) of each other at 417 to 419 ps, and every
register group of the core clock lies within 9 ps of its target (pin mean plus the partition's 400 ps). The
ring's 713 registers span 493.2 to 582.7 ps, 89.4 ps::

   4_cts: wns -140.4 ps, tns -8008.0 ps
   4_cts: hold wns -99.2 ps, tns -11083.1 ps
     -140.4     4  scan_in[22] -> u_partition_2/scan_in[6]
     -135.8     5  scan_in[43] -> u_partition_5/scan_in[3]
      -64.6    11  dec_ready -> u_unload.dec_status[0]$_DFFE_PP_/D

The worst setup paths are scan inputs into the partitions, timed at the functional period in the flow's
mode only, and then ``dec_ready`` into the decision register's select. Hold repair inserted 13,273
buffers and stopped with ``RSZ-0064`` at -99.2 ps (11,826 endpoints missed before repair). The trunk to the
partition pins is 417 to 419 ps by the placement estimate, against 265 ps.

Not checked
-----------

The partition's real views, its fast-corner latency (255 ps is the top's own leaf trees' fast-to-slow
ratio applied to 400 ps), extracted trunk latency, and the routed clock. The placement is from a build
folder of the current RTL; the flow mode is timed, not the func and shift modes that sign-off times.
