ECO of ldpc_decoder
===================

``make top-eco`` (flow of commit ``92648f1``) ran the new ECO stage on route 1's database with 8 threads.
It extracts the routed wires, repairs slew, then setup, then pads scan inputs that miss hold with
``HB4xp67`` delay cells and repairs the remaining hold misses, all with the unchanged cells locked in
place, and routes the block again.

Repair
------

Timing with route 1's extracted wires, in the flow's mode (slow corner for setup, both corners for hold):

======================  ===============  ===============================  =================
Figure                  Route 1          After repair (estimate)          Routed again
======================  ===============  ===============================  =================
setup WNS               -255.0 ps        -181.3 ps                        -316.5 ps
setup TNS               -4,698 ps        -1,196 ps                        -3,916 ps
hold WNS                -142.5 ps        10.0 ps                          -58.1 ps
hold TNS                -17,717 ps       0                                -122 ps
slew violations         992              202 after slew repair            135
routing violations      3                                                 0
======================  ===============  ===============================  =================

Slew repair added 541 buffers in 454 nets, setup repair resized 113 cells, the scan inputs took 4,204
delay cells, and hold repair 2,237 buffers on 1,289 endpoints. In all 6,984 cells were added and 127
resized, and detailed placement moved none of the 113,428 cells that it held.

Route
-----

The first try cleared the wires of the 6,596 nets whose pins had changed or moved and kept the rest. The
detailed router took up every net all the same, and its first pass stood at 5.4 million violations at
80%, against 19,868 at the same point of route 1, so it was stopped. The stage now clears every signal
wire and keeps the global routes. That route took 1 hour 48 minutes and 18.4 GB, and ended clean::

   iteration      0       1       2      3     4     5    6    7
   violations     32,337  4,531   2,934  142   18    8    8    0

Result
------

Hold and slew were repaired, and the routing violations on the trunk are gone. Setup is worse by 61.5 ps
on its worst path, a scan input from the south edge (``scan_in[21]``) into partition 2, while TNS fell by
a sixth. The repair's new nets had no extracted wires until the route, so the buffers that slew repair put
on the long scan input nets were sized for a short wire. Sixteen of them, numbered ``wire76592`` to
``wire76611``, now see up to 927 ps of slew, and one of them is on the worst setup path. The remaining hold
misses are on a few scan inputs in the merge and the unload (TNS -122 ps), which met the margin on the
estimate before the route. A second round of the stage on this database would repair both with extracted
wires. It was not run.
