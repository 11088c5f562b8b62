Detailed route, fill and GDS of ldpc_decoder
============================================

``make top-gds`` (flow of commit ``259629e``) took global route 3 (*Global route of ldpc_decoder*) through
detailed routing, filler and decap placement, extraction and GDS. It ran with 8 threads. The synthesis,
floorplan and placement stages were not run again for it: they stand from the flow of commit ``bbe6614`` on
the partition's views from before its ECO, and ``make`` run from a clean checkout would redo them on the
current views.

Detailed route
--------------

The router was capped at 40 iterations. It took 2 hours 13 minutes and 20.6 GB at its peak, and stopped with
3 violations, all on one trunk net::

   iteration      0       1       2      3     4     5 to 39
   violations     31,624  4,374   2,706  128   7     3

   violation type: Rect Only
      srcs: net:clknet_trunk_column2_2
      bbox = (705.0400, 318.8960) - (705.0720, 318.9440) on Layer M6

The three markers overlap at one point of the double-width trunk net to column 2, where it drops from M6
to the column's M7 riser. They were not repaired.

Fill and extraction
-------------------

The fill stage placed 324,853 filler and decap cells, found no antenna violation and passed the supply
check. Extraction read 119,885 nets.

Timing with extracted parasitics, in the flow's mode, slow corner for setup and both corners for hold:

=======================  ===============  ===============
Figure                   Global route 3   Final
=======================  ===============  ===============
setup WNS                -303.2 ps        -248.9 ps
setup TNS                -4,952 ps        -4,391 ps
hold WNS                 -138.4 ps        -142.5 ps
max slew violations      not reported     992
max capacitance          not reported     1
=======================  ===============  ===============

The worst setup paths now come from the scan inputs on the south edge into the partitions of the north
row, over about 300 um of port net (``scan_in[46]`` to ``u_partition_5/scan_in[6]``, 304.7 ps on the port
net alone). The load bus into partitions 2 and 5 follows at -181.3 ps. The worst hold paths are scan
inputs between the merge and the sequencer, launched at 686.3 ps and captured at 935.9 ps, so the top's
own registers still spread by 250 ps. Most slew violations sit on the repeaters that slew repair put on
the long scan and load nets (up to 921 ps at ``wire75538/A``).

GDS
---

The GDS holds the partition's GDS six times and the fakeram macros as empty cells. The picture shows the
metal layers M1 to M7 (``make top-picture``).

.. image:: route.png
