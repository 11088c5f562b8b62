Gavle-LDPC design review
========================

The plan was worked through against the requirements with concrete cases: normal operation, limits, errors,
mode changes and the budgets. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. High severity means wrong results, deadlock or a
requirement that cannot be met; medium means a target at risk or a unit to redesign.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The buffer manager holds ``dec_ready`` low for 300 cycles after decoding; the next codeword loads at three
       cycles a column and overwrites columns 0 to 98 before they are unloaded.
     - high
     - A load beat for an information column waits until the unload has read that column.
     - bench run ``backpressure``
   * - R2
     - With the order 0, 6, ... a phase-1 read finds its column pending, the global hold stops every partition,
       and the phase 2 that would clear the bit is stopped too.
     - high
     - The hold stops phase-1 issue only; phase 2 starts on its merged beats.
     - bench run ``hazard``
   * - R3
     - At 72 rows per cycle the slot is still bound by 18 memory accesses, so 72 gains nothing.
     - medium
     - 48 rows per cycle; 36 would give 546 cycles an iteration.
     - specification, *Units and pipelines*; trial synthesis record
   * - R4
     - Layers c, c+7, c+14 made seven separate 5,184-bit codes.
     - medium
     - Offsets 0, 6 and 13; the model checks connectivity, degrees and 4-cycles.
     - model's matrix check, seen to fail on the old offsets
   * - R5
     - One write register is overwritten because a column completes about three triples after its read.
     - medium
     - Up to three column write registers in flight; decoding ends only after the last writes.
     - partition assertion on the write queue; bench runs ``limits`` and ``clean``
   * - R6
     - A ring write changes a shift or a column between the phases of a codeword in flight.
     - high
     - Ring commands take effect only while the core is idle; a non-permutation order is refused.
     - bench run ``ring``
   * - R7
     - BIST clears the schedule tables and can start during decoding.
     - high
     - BIST starts only when idle, inputs are not ready during it, and the loader runs again after it.
     - bench run ``bist``
   * - R8
     - A core reset alone loses codeword framing or leaves an unload without ``dec_last``.
     - high
     - First flags on both tracks and on the decision port; after a reset each track seeks its first beat.
     - bench run ``core_reset``
   * - R9
     - A register behind a clock gate that is closed during reset never resets.
     - high
     - Every clock gate is open while its domain's reset is asserted.
     - gate-level runs from all ones and random starts; four-state simulation after reset
   * - R10
     - The top's IR share did not close with one source point per bump on a 70.7 um per-rail lattice.
     - high
     - Pad-area sources, an M9 strap per bump column, wide M8 and M9; split 1.8% top and 0.6% partition.
     - top IR run with the real bump positions
   * - R11
     - Top registers tapped near the west clock pin arrive 455 ps apart from partition flops.
     - high
     - Top registers are clocked only from the balanced column branches.
     - insertion and skew script over every sink
   * - R12
     - The partition clock budget had no room for clock gates.
     - medium
     - Partition 290 ps, trunk 265 ps, margin 40 ps.
     - first partition clock tree run
   * - R13
     - SRAM hold of 50 ps used up the partition skew budget.
     - medium
     - SRAM clock lead of at most 25 ps, delay cells at SRAM inputs, skew split 50/30/20 ps.
     - fast-corner hold at every SRAM input
   * - R14
     - The plan's own counts exceed the requirements' cell estimates.
     - medium
     - Sizes follow the trial synthesis.
     - synthesis record with counts by unit

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset between the two tracks' first beats makes the tracks restart on different codewords, so
       every later sector joins halves of two codewords.
     - high
     - Each track's first beat carries a two-bit codeword tag; between codewords the track that is behind
       discards whole codewords until the tags match.
     - bench run ``core_reset``
   * - S2
     - With early termination on, the next iteration's first layer is already in phase 2 when the last
       syndrome arrives, and its write-back can flip a decision after the check passed.
     - high
     - Layers issued before the convergence result are speculative; their writes are cancelled when the
       iteration converged. The result reaches the partitions before their first write.
     - partition assertion on unresolved writes; bench runs ``limits`` and ``clean``
   * - S3
     - Under back-to-back traffic a waiting BIST start either never runs or starts between an unload and a
       partly loaded codeword and destroys it.
     - high
     - A codeword counts as busy from its first beat out of the FIFOs until its last word is accepted, and no
       codeword starts while a command waits.
     - bench run ``sched_during_load``
   * - S4
     - A ring schedule write during the schedule loader or BIST is overwritten by the loader afterwards.
     - high
     - The loader and BIST count as busy; ring commands wait until they finish.
     - bench run ``sched_during_load``

Reference model
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With messages up to 63 and the posterior clamped at 127, the LLR plus three messages reaches 220 and the
       clamp throws the excess away. A codeword that was correct with a zero syndrome after iteration 12 ended
       iteration 16 with 31,255 bit errors; at 4.25 dB, 17 of 50 codewords collapsed this way.
     - high
     - Messages saturate at 31, so the LLR plus three messages stays within 124.
     - reference model at 4.25 dB (1 failure in 50); case ``message_cap`` in bench run ``noise``, which
       fails on a merge that saturates at 63

Gate-level findings
-------------------

These came from the top's gate-level runs from random starts, in which every register starts at an
arbitrary value. The fix of G1 is in the RTL, but the routed top was built before it, so the top's sign-off
gate-level runs still show G1 until it is synthesized and laid out again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At power-up the core leaves reset after 16 core cycles, but the ring reset acts only one to four ring
       cycles after time 0, through its synchronizer and distribution stage. Until then the ring side's request
       flops (``ldpc_handshake_request``) hold their start values, so the core takes a CTRL, ORDER or BIST
       request that nobody made, with the start value of the held command word, and carries it out once the
       first schedule load ends. STATUS then reads 50000000 or 70000000 after reset, or the iteration limit
       becomes 6 or 44. The RTL bench starts those flops at 0 and passes. Setting the six start values of the
       failing gate-level run in the RTL bench gives the same failures.
     - high
     - Either reset clears both sides of every handshake. The core reset enters the ring domain through a
       synchronizer of its own, and the ring side's reset returns through another, so the core side leaves
       reset only after the ring side has cleared its requests, whatever the order and lengths of the two
       resets. A waiting command is dropped by either reset, and a command that the core has started
       completes. The core reset's minimum grows from 16 to 64 core cycles (3 ring cycles plus 4 core
       cycles), so that it comes back from the ring side before it ends. The held command words keep their
       values through a ring reset, so a request that the core still sees after the ring has dropped it
       carries the word that was sent. STATUS bit 31 reports a core reset to the ring.
     - bench run ``reset_handshake`` (power-up with the ring reset after the core reset, core, ring and both
       resets at eight points of a CTRL handshake, a BIST across a ring reset, the core reset report, an
       update inside a core reset, the loader's first entry), and the stricter checks in ``ring_reset`` and
       ``sched_during_load``; ``tests/top/run_reset_handshake.py`` (the four cases from the start values of
       five handshake phases at both clock ratios, commands cut by a ring reset, the status mirror across
       resets); sign-off gate-level runs once the top is laid out again

Layout findings
---------------

These came from reading the routed databases of both levels and their sign-off runs. Each fix is made at its
cause and judged at placement or global route before the next detailed route.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The partition's clock was the tree builder's split into a tree for the clock gates and one for the
       ungated registers, patched by delay chains, leaf moves, SRAM clock pads, 8,822 HB4 pads on scan inputs
       and chains restitched in clock order. Flops arrived at 307.5 to 615.2 ps at SS against 290 ps and a
       skew of 50 ps, SRAMs led their launch flops by up to 147.9 ps against 25 ps, hold stayed at -204.7 ps,
       and 1,412 scan inputs broke the slew limit.
     - high
     - A designed tree: a trunk from the north-edge pin to the middle of the core and a four-level H-tree of
       SLVT buffers to 16 taps, then at each tap a clone of every clock gate with sinks in its region, with
       ungated flops and each SRAM behind an always-enabled clone of the same cell, and exactly two buffer
       levels below every clone. Chains stay stitched by location.
     - ``make clock-insertion LEVEL=partition`` on the partition's detailed route run 6: 249.7 to 388.9 ps,
       skew 139.2 ps, SRAM lead up to 53.3 ps; on route 7 (sign-off run 6, no ECO balance) 246.4 to 425.3
       ps, 178.9 ps and 65.3 ps, so still open; the clock tree record of the partition
   * - L2
     - The top's trunk reached the partition pins at about 320 ps against 265 ps, in 139 um stages of 65 to
       78 ps, and its double-width rule (an even multiple of the minimum width) broke M6.W.3 and M7.W.3 at 110
       places. 321 top clock pins broke the 60 ps slew limit at TT.
     - high
     - A width that the rule deck allows, shorter stages or stronger drivers on the lowest-resistance layer
       that the top routes, and leaf trees within the slew limit. The 160 nm rule that the deck allows
       stopped the global router (GRT-0228) and is off; with BUFx16f stages at minimum width the trunk
       reaches the partition pins at 318.3 ps at SS on placement.
     - sign-off ``drc`` and ``clocks`` at the top; ``make clock-insertion LEVEL=top``
   * - L3
     - The top's drop was 6.32% on VDD against 1.8% with no diagnosis of where it is lost, and the combined
       drop 7.10% against 2.4%.
     - high
     - The drop per layer and via level along the worst path from a bump to a partition pin, read from the
       sign-off ir check's own files, before any grid change; then grids designed for 1.8% at the top and
       0.6% in the partition at the virus load.
     - sign-off ``ir`` at both levels; ``make ir-combined``; the IR record
   * - L4
     - Flat setup was -448.6 ps on the load bus (``ld_*``) into partitions 2 and 5, because the partition's
       port budget assumes spine registers within 250 um of its pins.
     - high
     - Drivers of each spine bus placed by column, or a register stage per column, so that the assumption
       holds for every bus (``ld_*``, ``mg_*``, ``pm_*``, ``sy_*``, ``ul_*``, ``seq_*``). The load bus now
       has a copy of its registers per column, placed between the column's partitions (53 um from their
       pins); the paths into the east copy from the load FIFOs then missed by 231.8 ps after detail
       placement, so the copies' place between their pins and their fan-in is still being set.
     - ``make flat-timing``
   * - L5
     - The top's scan inputs missed setup by 311.8 ps in func mode, running from the south edge to the
       partitions' scan pins on the spine behind slew buffers sized before the route.
     - medium
     - Scan pins near each chain's partition, repeaters in the channels or a retiming flop per chain. The
       pins now enter in the channel beside their partition, and with the partition views' SI arcs the
       func mode drops the paths into the partitions' ``scan_in`` pins on a proof (L12).
     - sign-off ``slack`` at the top
   * - L6
     - The partition's detailed route peaked near 48 GB and needed a swap file that a new machine does not
       have. Six M4 spacing markers stayed where an SRAM's ``rdata[0]`` wire passes the neighbouring SRAM.
     - medium
     - Fewer pads and hold cells (L1), and a gap between the stacked SRAMs or a blockage at their
       ``rdata[0]`` pins.
     - the partition's detailed route run 6 (24.0 GB peak, so the memory part is met); detailed route run 7
       with the stacked SRAMs 2.16 um apart ends with no violation; sign-off ``routing``
   * - L7
     - ``make slvt-share`` held the routed partition (56.23%) to the 50 to 54% meant for the RTL-freeze netlist
       in the fixed outline.
     - low
     - The target is judged on the floorplan database (52.15%) and the routed figure is printed beside it.
     - ``make slvt-share`` (passes; fails when given the routed database as the floorplan)
   * - L8
     - The partition's VSS dropped 2.19% against 0.6% at a clock tap and its gate clones just above the
       edge-sign SRAM stack, and VDD 0.82% at a tap midway between two M5 pairs. The first rail above a stack
       lay on the ends of the core's M5 straps, which stop at the SRAM grid's halo, so it had no via over the
       stack's 22 um width and fed its row over M1 and M2 from beyond the halo. Every tap cluster draws the
       most current of its region over rails 0.018 um wide.
     - high
     - The SRAM grid's halo is one row less than the placement halo above and below, so the core's straps
       cross the first rail of each row beside a stack. Each tap and its clones are centred on the nearest M5
       supply pair.
     - sign-off ``ir`` on the partition; run p9's floorplan has via stacks on that rail every 5.4 um
   * - L9
     - In the partition, ``scan_en`` reached the gate clones' SE pins through no buffer (3.77 ns of slew at
       SS), because the clones are made after placement's repair.
     - medium
     - Slew and load repair of the signal nets after the tree is built.
     - sign-off ``electrical``; run p9's clock stage buffers 45 nets
   * - L10
     - The ECO stage's fresh global route of the whole block took other paths than the route that the repair
       was timed on, so a repair that met setup on its estimate (+0.4 ps) came back at -266.7 ps.
     - high
     - Open after three different routes of the same repair. Routing only the changed nets globally and
       every net in detail along the kept guides did not converge: on route 8 (run p9, 5,382 new and 1,028
       resized cells) the detailed route went from 62,461 violations to 2,073 after 8 iterations in 72
       minutes and was stopped. Keeping the wires of every unchanged net (ECO route 3) stopped three times in
       the router's third iteration on a pin without an access point (DRT-1231), each time on a net that had
       kept its wires, after the stage had also cleared the nets beside the changed cells and every scan net.
       The stage keeps the unchanged nets' wires and retries after each such stop. On run p13's route (L18),
       a fourth ECO route with the same rules converged without a stop (0 violations after 52.3 minutes)
       but extracted at -1,428.8 ps of setup and -754.7 ps of hold: the clock nets among the neighbours'
       nets were routed again and grew (the clock gates' output nets up to eight times), so the launch
       clocks came 400 ps late. The stage now keeps the neighbours' clock nets, and without the clock balance
       it holds every cell that drives a clock net, so that no clock net is routed again (ECO route 5: 787
       cells added, routed clean in 33.6 minutes). That route read -466.5 ps, behind the ECO's own buffers:
       the stage had never estimated the nets that it adds or changes, so repair timed them with no wire.
       With the placement estimate (ECO route 6) it reads -214.6 ps, hold met and 43 slew pins against
       -65.4 ps, -15.8 ps and 392 without the ECO; its eight worst endpoints sit behind one changed net that
       the router took a long way round (77.8 fF). A second ECO round on that route's own extraction
       (ECO route 7) reads -135.4 ps with hold met; its eight worst endpoints sit behind the same two nets,
       which repair does not buffer since their placement is short. A third round first splits each such
       one-load net with a buffer half way (3 nets) and reads -1.7 ps with hold +9.7 ps (ECO route 8), with
       39 slew pins left. Open on that figure.
     - the partition's ECO routes 1 to 8; sign-off runs 9 and 10
   * - L11
     - At the top, the pin buffer of each south output took the port onto a new net and left the port's name
       on the old one, so the written netlist tied the buffer's input to its own output (33 loops). The
       gate-level build and the equivalence check failed on them.
     - high
     - Each port keeps its own net, and the buffer's input takes the new net.
     - sign-off ``gatesim`` and ``equiv`` at the top (24 of 24 runs and every point proved on run t9 with
       the nets renamed)
   * - L12
     - The scan flops' SI pins carry setup and hold arcs without a condition on SE, and the partition's view
       carries them to its ``scan_in`` pins, so both levels' func modes timed scan inputs at 1 GHz: -288.1 ps
       in the partition behind its hold delay cells, -788.2 ps into the partitions at the top.
     - medium
     - The func modes of both levels drop these paths, and ``make scan-func-proof`` proves on the netlists
       that no flop samples SI with ``scan_en`` at 0 and that every partition sees ``scan_en`` at 0.
     - ``make scan-func-proof``; sign-off ``slack`` in the func mode
   * - L13
     - The partition's abstract blocked each layer over the bounding box of its shapes, which moves with
       every route (route 8's box stopped 1.309 um short of the east edge), so a top laid out on one route's
       abstract failed sign-off's ``macros`` check against the views of the next, and top wires could run in
       the strip beside a partition that a later route fills.
     - medium
     - The views stage blocks every occupied layer over the whole die, so the abstract depends only on the
       pins and the layers in use. Run t10's macros check passes. Its LVS check then reported the partition
       cell as not drawn as in its library; that came from the GDS merge, not from the abstract (L17).
     - sign-off ``macros`` and ``lvs`` at the top
   * - L14
     - At the top, a gated clock with a few registers spread along the spine kept one leaf net over all of
       them, because the tree builder does not cluster so few sinks: on run t9 such nets spanned up to
       250 um, and 240 register clock pins read over 60 ps of slew at TT (449.9 ps in the ring control).
     - medium
     - The clock stage splits every leaf net whose registers span more than 60 um into groups within the
       cluster diameter, each behind a buffer beside it, before the balance. Run t10's clock stage split 110
       nets into 332 groups, and the estimate's register clock pins over 60 ps fell from 201 on 28 nets (run
       t9) to 23 on 4 nets.
     - sign-off ``clocks`` at the top
   * - L15
     - The top's setup repair on global-route estimates had not finished an iteration over 1,188 endpoints
       after 10 minutes (run t9), and what it buffered was routed afresh in detail anyway.
     - low
     - The top's global-route stage repairs slew and load only (``GLOBAL_ROUTE_REPAIR = 0``), and setup is
       repaired by the ECO stage on the extracted wires.
     - run t10's global-route stage
   * - L16
     - Synthesis merges equal registers. The merge unit's three column copies of the broadcast bus
       (``mg_data``) shared one clock gate, and the top's six partition reset registers one clock, so each
       group became one register per bit: on run t10 one register drove the same ``mg_data`` pin of all
       six partitions from up to 518 um away, and setup into partitions 5 and 2 read -268.0 ps and
       -241.5 ps at SS; the one reset register reached partition 2's ``core_rst`` at -161.3 ps.
     - high
     - Each column's copy of ``mg_data`` has a clock gate of its own, and each partition's reset register
       is marked keep in the RTL, which the synthesis script carries to its flop (it holds for single-bit
       registers only). The flow fixes both groups beside the partition pins that they drive before
       placement (``PLACED_BUSES = ld mg core``). Run t11 synthesizes 2,304 broadcast registers (768 on run
       t10) and six reset registers, and after its global placement every ``mg_data`` register stands
       within 202 um of its pins; ``mg_valid`` and ``mg_group`` stay one register each, up to 329 um away.
     - run t11's bus reach report and sign-off ``slack`` at the top
   * - L17
     - The stock GDS merge reads the partition's GDS into the top's layout, and KLayout joins cells of the
       same name. The top's own via cells took the partition's via shapes of the same name
       (``VIA_VIA56_2_2_66_58`` has an M6 enclosure of 344 database units at the top and 268 in the
       partition), so ten of the partition's via cells differed from its own GDS, and every standard cell
       was drawn twice. Sign-off's LVS check on run t10 reported the partition cell as not drawn as in its
       library and traced nothing. Two probes on run t10's route ruled out the abstract (the check failed
       alike with an abstract blocked over the shapes' box) and the doubled standard cells (it failed alike
       with them drawn once).
     - high
     - ``scripts/top_gds.py`` streams the top: it renames the top's via cells after the design before the
       partition's GDS is read, leaves out the partition's copies of the library cells, and stops on a via
       cell that both levels name, on an empty cell outside ``GDS_ALLOW_EMPTY`` and on an orphan cell. On
       run t10's route, sign-off's LVS check passes every item (0 shorts, 0 of 121,988 nets open).
     - sign-off ``lvs`` at the top (build t10n-lvs-topgds)
   * - L18
     - The partition's repair after the clock tree timed each net on its Steiner estimate, and global
       routing's congestion iterations then detoured the longest nets up to three times that length: route 8
       read +3.4 ps of setup after the tree, -378.2 ps on its global routes and -497.5 ps extracted, and
       repair at global route was off because incremental rerouting stalled on the overflow. Every later
       ECO on route 8 had to repair about 5,400 cells at once, and none of three routes kept its repair
       (L10).
     - high
     - Two repair rounds (``flow/lib/route_repair.tcl``) each route the block globally with three congestion
       iterations, write the routes' parasitics to a SPEF, repair slew, setup and (in the last round) hold
       on it and legalize. The global route stage then stops after three congestion iterations and leaves
       its overflow to the detailed router. Run p13 (on route 8's clock tree) reads -24.9 ps on its global
       routes with 1,587 overflows, routes in detail without a violation in 45.8 minutes at 23.5 GB, and reads
       -65.4 ps of setup and -15.8 ps of hold extracted, where route 8 read -497.5 ps and -63.6 ps; its ECO
       estimate is +2.8 ps and +10.0 ps with 2,380 cells added and 934 resized.
     - runs p10 to p13 (runs/ldpc_partition/route.rst), sign-off ``slack`` of the partition
   * - L19
     - With one ``mg_data`` copy per column (L16), the flow pulled each copy's registers from their pins
       toward the merge unit, within 200 um of the pins (129 um on average), so that the outer columns'
       copies stood in the middle of the spine and their outputs ran back across it. About 3,800 nets then
       crossed the cut at x = 420 um against about 4,100 horizontal tracks in the spine's 101.5 um there
       (3,300 on run t10), and global routing ended with 3,348 overflows (run t11); routability-driven
       placement spread the cells but left the crossings and ended with 5,733 (run t12).
     - high
     - The merge bus's copies stay beside their pins (``PULLED_BUSES = ld core``), so that each bit crosses a
       cut once, on the merge unit's net to the copies; the routability mode is not used. Repair at the
       top's global route times on the routes' SPEF, so that it no longer stalls on an incremental reroute.
       Run t13 routes globally without overflow in 23.1 minutes; its setup on the global routes (-334.8 ps,
       unload and load paths) is open.
     - runs t11 to t13 (runs/ldpc_decoder/closure.rst)
   * - L20
     - After three ECO rounds (ECO route 8) the partition missed sign-off's slew and clock slew limits and its
       port rule: 39 pins at 0.47 ns on eight-load nets whose BUFx16f drivers stood about 100 um from their
       loads, which repair buffers by placement and leaves alone; 148 register clock pins at up to 72.5 ps
       at TT behind six BUFx2 leaves with 22 registers each, which the ECO holds with the rest of the tree;
       and five ports that met logic without a buffer (``scan_out[4:7]`` driven by their last flops,
       ``ul_request`` into an AND gate), since the flow buffers no partition port.
     - medium
     - A fourth ECO round steps up each clock leaf whose registers miss 75 ps of slew at SS (the leaves keep
       their places, and their input nets their wires), buffers each port that meets logic or whose driver
       misses the slew limit beside its pin, and splits slow nets with several loads half way between driver
       and loads. Edits made outside the resizer are followed by a fresh estimate and the extraction read
       again (EST-0104 otherwise). ECO route 9 reads +6.8 ps and +10.0 ps with 10 slew pins left (the new
       input nets of two port buffers and one eight-load net); a fifth round splits those, and ECO route 10
       reads +6.4 ps and +9.6 ps with none. Sign-off run 12 on it passes (SIGNOFF PASS).
     - ECO routes 9 and 10 (runs/ldpc_partition/route.rst), the partition's sign-off run 12
   * - L21
     - At the top, the status-send clock gate of the ring control clocks 257 registers spread along the
       spine, and the tree stage's slew repair put three long-wire buffers (BUFx16f and BUFx24) on its branch
       to the registers at x = 220 um, about 480 um from the gate. On run t13's extraction those registers
       (the ring control's ``snapshot``) are clocked at 1,496 ps at SS against about 875 ps for their launch
       registers, which gives -463.3 ps of hold on the scan steps into them; the ring clock's ``mirror``
       registers show the same on a branch of their own.
     - high
     - The tree stage clones each clock gate whose registers lie in more than one partition column, with the
       same clock, enable and test enable, and moves each clone's registers to it, so that every gated tree
       stays inside one column and is balanced there like the column's other gates. Run t14: 15 gates, 20
       clones; the status-send gate's registers hang on three gates at 719.3 to 721.9 ps against the 713.4 ps
       target on the placement estimate, and the ring clock's registers spread over 112.7 ps (run t13:
       204.0 ps). The register taps' own trees still clock registers up to 317 ps apart inside one column
       (hold -205.2 ps before repair on run t14).
     - runs t13 and t14 (runs/ldpc_decoder/closure.rst)
   * - L22
     - The LLR FIFOs stand beside the LLR pins at the west edge, and their read multiplexer fed the three
       load bus copies directly, so the east copy's path crossed about 450 um of the spine in the same
       cycle as the multiplexer (-369.7 ps at SS on run t13's route, review finding on the load bus). Moved
       to the middle of the spine (run t14), the FIFOs met the load bus but broke the LLR handshake at the
       west edge (-133.9 ps on ``llr1_ready`` at detailed placement).
     - high
     - Each LLR FIFO's head is a register that takes the entry at the next read position, or the beat being
       written there, so that the copies are fed from a register and the FIFOs stay beside their pins. The
       head equals the entry at the read pointer in every cycle after the first reset, which an assertion
       in the FIFO checks, and the bench's cycle figures are unchanged.
     - runs t14 and t15 (runs/ldpc_decoder/closure.rst)
   * - L23
     - The global router puts much of the top's trunk on M2 to M5 although the clock nets are limited to M6
       and M7: on run t15 the root and column-1 nets run mostly on the lower layers (153 trunk guides off
       the clock layers in 20 trunk nets), one 139 um stage takes 120 ps against 54 ps on the estimate, and
       the partition pins arrive at 438.9 to 510.8 ps where the tree stage balanced them at 312 to 314 ps.
       The registers that the tree stage balanced against the pins then lie up to 195 ps apart across
       columns, which costs setup on the load control's paths into ``ld_valid`` (-240.8 ps at global route).
       Once routed and extracted, the top's own registers lie at 519.2 to 1,052.2 ps at SS (build t15n), so
       some gated branches below the trunk are slower than their estimate too.
     - high
     - Open. The trunk must stay on the clock layers, for example routed ahead of the signal nets, or in
       shorter stages that tolerate a detour, and the taps must be balanced again on the routed trunk.
     - run t15 (runs/ldpc_decoder/closure.rst)

