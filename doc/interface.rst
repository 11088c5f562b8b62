Gavle-LDPC interface
====================

``ldpc_decoder`` takes channel LLRs for one 36,288-bit codeword at a time from the detector on two tracks,
decodes it, and sends the 33,264 information bits with a status word to the buffer manager. A serial register
ring on its own clock sets the decoder up, reads its status, accesses the schedule tables and runs the memory
BIST. This document gives everything that is seen at the ports and in the ring registers. Bit-exact results
follow the algorithm of the specification (*Algorithm and quantization*), for which the reference model is
the executable form.


Ports
-----

All core ports are synchronous to the rising edge of ``core_clk``. Ring ports are synchronous to the rising
edge of ``ring_clk``, which is asynchronous to ``core_clk``. The reset pins are the exception: they are
asynchronous and are synchronized inside (*Resets*). Functional operation works at the functional clocks and
at the shift-mode clocks.

Either clock may stop while the other runs. A command waits while ``core_clk`` is stopped, decoding goes on
while ``ring_clk`` is stopped, and captures after ``ring_clk`` restarts show the core's values of the last
status transfer until transfers resume.

====================  =====  ====  ==========================================================
Port                  Dir    Bits  Meaning
====================  =====  ====  ==========================================================
core_clk              in     1     core clock, 1.0 GHz (10 ns in the shift mode)
core_rst_n            in     1     core reset, active low
llr0_valid            in     1     track 0 beat valid
llr0_ready            out    1     track 0 beat accepted when both are high
llr0_first            in     1     first beat of a codeword on track 0
llr0_tag              in     2     codeword number modulo 4, read with ``llr0_first``
llr0_data             in     144   24 LLRs of 6 bits, lane ``x`` at bits ``6x+5:6x``
llr1_valid            in     1     track 1, as track 0
llr1_ready            out    1
llr1_first            in     1
llr1_tag              in     2
llr1_data             in     144
dec_valid             out    1     decision word valid
dec_ready             in     1     word accepted when both are high
dec_first             out    1     first word of a codeword
dec_last              out    1     last word of a codeword
dec_data              out    64    decision bits
dec_status            out    16    codeword status, on the word with ``dec_last``, else 0
ring_clk              in     1     ring clock, 50 MHz (100 MHz in the shift mode)
ring_rst_n            in     1     ring reset, active low
ring_si               in     1     ring serial input
ring_so               out    1     ring serial output
ring_capture          in     1     capture into the selected chain
ring_shift            in     1     shift the selected chain by one bit
ring_update           in     1     update from the selected chain
ring_select           in     1     1 selects the node-select register, 0 the data chain
scan_en               in     1     scan shift enable (0 in functional operation)
scan_in               in     56    core scan chain inputs
scan_out              out    56    core scan chain outputs
scan_ring_in          in     1     ring-domain scan chain input
scan_ring_out         out    1     ring-domain scan chain output
====================  =====  ====  ==========================================================

Hold ``scan_en`` at 0 in functional operation. In the shift mode, drive ``core_clk`` and ``ring_clk`` from
one tester edge, and change ``scan_en`` with the other inputs, within 4 ns after that edge. The scan ports
carry the chains that are stitched after synthesis; in the RTL, the scan outputs are 0.

Pins sit on three edges of the die, each group inside the range below. The flow places the pins of a group
within its range, so you connect them by name, not by position.

==========================================  =====  ==============================================
Ports                                       Edge   Range
==========================================  =====  ==============================================
core_clk, core_rst_n, llr*                  west   the spine, between the two partition rows
dec*                                        east   the spine
scan_in and scan_out [16:23] and [40:47]    east   the spine
scan_in and scan_out [0:7] and [24:31]      south  the channel between partitions 0 and 1
scan_in and scan_out [48:55], scan_en       south  the channel between partitions 0 and 1
scan_in and scan_out [8:15] and [32:39]     south  the channel between partitions 1 and 2
ring*, scan_ring_in, scan_ring_out          south  the channel between partitions 1 and 2
==========================================  =====  ==============================================

Bits ``8p+7:8p`` of ``scan_in`` and ``scan_out`` carry the chains of partition ``p``, whose scan pins face the
spine at the partition's east end, so each partition's chains enter beside the channel or the edge next to
those pins. No pin sits under a partition, because its net would cross the partition with no room for a
repeater.


LLR input
---------

Codeword bit ``n = 48g + m`` (g = 0 to 755, m = 0 to 47) arrives on track ``m mod 2``, in beat ``g`` of that
track, in lane ``m div 2``. A codeword is 756 beats on each track. Beat 0 of a codeword carries
``llrN_first`` = 1 and the codeword number modulo 4 on ``llrN_tag``; ``llrN_tag`` is ignored on other beats.

Each track has an 8-beat skew FIFO, so the two tracks may run up to 8 beats apart; ``llrN_ready`` is low while
its FIFO is full. Between codewords, each track discards beats until the beat at its FIFO head has
``llrN_first`` = 1. When both heads are first beats, their tags are compared. With equal tags the codeword
starts. Otherwise, with ``d = (tag1 - tag0) mod 4``, track 0 discards its head when ``d`` is 1 or 2, and
track 1 discards its head when ``d`` is 3; the track then seeks its next first beat. Inside a codeword the
first flag and tag are not looked at, so a codeword always takes 756 beats from each track.

The inputs are not ready while the core is in reset, while the schedule loader or the BIST runs, and while
the FIFOs are full. A codeword starts loading only when the posterior store is free (the previous codeword's
decoding has ended) and no ring command is waiting. Beats of a started codeword are accepted while the
previous codeword's unload goes on, but a beat that would overwrite an information column (0 to 230) that the
unload has not yet read is held at the FIFO head until it has.


Decoding
--------

Decoding starts when all 252 columns are loaded. Layers are processed in the programmed order, 420 cycles
an iteration, until the convergence rule or the iteration limit stops it (specification, *Convergence*).
With early termination off, exactly ``limit`` iterations run.


Decision output
---------------

A codeword's decisions go out in 520 words. Word ``w`` carries information bits ``64w`` to ``64w + 63``, bit
``64w + b`` on ``dec_data[b]``; word 519 carries bits 33,216 to 33,263 in ``dec_data[47:0]`` and zeros above.
``dec_first`` is 1 on word 0 and ``dec_last`` on word 519. ``dec_valid`` stays high and the word stays
unchanged until ``dec_ready`` accepts it. While ``dec_valid`` is 0, ``dec_first``, ``dec_last`` and
``dec_data`` carry no word and may change. The status word is on ``dec_status`` with ``dec_last`` and is 0 on
other words and while ``dec_valid`` is 0:

=====  ========================================================================
Bits   Field
=====  ========================================================================
5:0    iterations run (1 to 63)
6      converged: the last iteration run met the convergence rule
7      early termination was on
15:8   codeword count: 0 for the first codeword decoded after a core reset, then + 1 (mod 256)
=====  ========================================================================


Register ring
-------------

The ring is sampled on the rising edge of ``ring_clk``. In each cycle at most one of ``ring_capture``,
``ring_shift`` and ``ring_update`` may be high; a cycle with two or more of them high does nothing.
``ring_so`` always shows the last bit of the selected chain, from a register.

With ``ring_select`` = 1 the chain is the 5-bit node-select register. With ``ring_select`` = 0 the chain runs
from ``ring_si`` through nodes 4, 3, 2, 1 and 0 to ``ring_so``. A node whose node-select bit is 1 puts its whole
shift register into the chain; a node whose bit is 0 puts in a 1-bit bypass register instead. Every chain
shifts toward ``ring_so``: the shift register's bit 0 is its output and ``ring_si`` (or the previous node)
enters at its highest bit. A bit shifted in therefore reaches bit ``W - 1`` of the first selected node, and to
load a value ``V`` into an ``W``-bit node alone you shift ``V`` in bit 0 first.

==================  ================================================================
Operation           Effect
==================  ================================================================
capture             each selected node loads its capture value; bypass registers load 0;
                    with ``ring_select`` = 1, the node-select shift register loads the
                    node-select register
shift               the chain moves one bit toward ``ring_so``
update              each selected node acts on its shift register (below); with
                    ``ring_select`` = 1, the node-select register loads its shift register
==================  ================================================================

After a ring reset the node-select register is 0, so the data chain is five bypass bits long.

Nodes
~~~~~

=====  =======  =====  ==================================================================
Node   Name     Bits   Update and capture
=====  =======  =====  ==================================================================
0      CTRL     8      update: control command; capture: the core's control values
1      STATUS   32     update: clears bit 31 when bit 31 is 1; capture: status (below)
2      ORDER    105    update: order command; capture: the core's layer order
3      SCHED    44     update: schedule command; capture: the last read entry and request
4      BIST     74     update: a BIST start command when bit 0 is 1; capture: BIST result
=====  =======  =====  ==================================================================

CTRL: bits 5:0 iteration limit (default 30; 0 is taken as 1 and reads back as 0), bit 6 early termination
enable (default 1), bit 7 is 0.

STATUS capture:

=====  ================================================================
Bits   Field
=====  ================================================================
15:0   status word of the last codeword decoded (0 before the first)
23:16  the count that the next codeword to finish decoding will carry
24     core idle: no codeword loading, decoding or unloading, and no loader or BIST running
25     control command waiting
26     order command waiting
27     schedule command waiting
28     BIST command waiting or BIST running
29     the last order command was refused (cleared by the next order carried out or a core reset)
30     core status valid: the status mirror has been filled since the last reset of either domain
31     core reset seen: a core reset has reached the ring since the last ring reset or clear
=====  ================================================================

Bits 15:0 and 23:16 change together when a codeword's decoding ends. Bits 0 to 24 and 29 are valid only
while bit 30 is 1. *Resets* gives when bits 30 and 31 change.

ORDER: bits ``5l + 4 : 5l`` hold the layer processed at position ``l`` (l = 0 to 20). The default is layer
``l`` at position ``l``. A command whose 21 entries are not a permutation of 0 to 20 is refused: the order
does not change, and status bit 29 is set until the next order command is carried out.

SCHED: bits 31:0 entry data, 39:32 entry address (``layer * 8 + slot``), 42:40 partition, bit 43 is 1 for a
write and 0 for a read. Capture gives the data of the last read in bits 31:0 and the address, partition and
direction of the last command in bits 43:32. Entry format: specification, *Layer order and schedule*.

BIST capture: bit 0 done (the last BIST run has ended), bit 1 running, and bit ``2 + 12p + m`` the fail bit of
SRAM ``m`` of partition ``p`` (SRAM numbers in the specification, *Partition interface*). Fail bits are valid
while done is 1.

Commands
~~~~~~~~

An update of CTRL, ORDER or SCHED, or of BIST with bit 0 set, raises that node's command. Each node has one
command at a time: while it is waiting (status bits 25 to 28), a further update of the same node is ignored,
and the node's update register keeps the waiting command's value.

A command takes effect only while the core is idle: no codeword has started loading (its first pair of beats
taken from the FIFOs) and not finished unloading (its ``dec_last`` word accepted), and neither the schedule
loader nor the BIST runs. A command reaches the core on the fourth ``core_clk`` edge after its update's
``ring_clk`` edge (the fifth on a late sample). A codeword that starts by then goes first; after that no new
codeword starts while the command waits, so a command waits at most for the codeword in flight. Waiting
commands are carried out one at a time, in the order CTRL, ORDER, SCHED, BIST.

- CTRL and ORDER replace the core's values; ORDER is refused if it is not a permutation.
- A SCHED write writes one entry of one partition's table; a read fetches it for the SCHED capture.
- BIST runs March C- on all 72 SRAMs in parallel (about 2,600 cycles), then the schedule loader writes the
  default base matrix into all six tables again (756 cycles). Every SRAM is overwritten, so schedule entries
  written before a BIST are lost. BIST done is set when both have finished.

A command that completes has taken effect, and a later read shows it, except that a BIST restores the default
schedule and a core reset restores every default (control values, layer order and schedule). A capture whose
STATUS shows a command's waiting bit clear also shows the command's effect in the other nodes captured with
it. *Resets* gives what happens to commands across a reset.


Resets
------

Both resets are active low and asynchronous. Each pin passes a two-flop synchronizer and a register inside, so
the logic behind it is in reset from three cycles of its clock after the pin falls to three cycles after it
rises (four when the synchronizer samples the edge late). Either reset also clears both sides of every command
and status handshake between ``ring_clk`` and ``core_clk``, so that no request or acknowledge from before the
reset, or from the registers' power-up values, is ever carried out. This holds for any order, overlap and
length of the two resets, as long as each lasts at least its minimum length with both clocks running.

=============  ==========================  ================================================
Reset          Minimum length              What it does
=============  ==========================  ================================================
core_rst_n     3 ring_clk plus 4 core_clk  Clears the core: FIFOs, load, decoding, unload,
               cycles, and at least 16     status, codeword count, control values (limit
               core_clk cycles: 64         30, early termination on), layer order
               core_clk cycles at the      (default), order-refused flag, SCHED and BIST
               functional clocks, 16 at    captures (0) and both sides of every handshake,
               the shift-mode clocks       so a waiting command is dropped. Sets STATUS
                                           bit 31. Then the schedule loader writes the
                                           default tables (756 cycles), during which the
                                           LLR inputs are not ready. A codeword in flight
                                           is lost, and an unload in progress stops
                                           without ``dec_last``. The ring keeps its
                                           node-select, shift and update registers.
ring_rst_n     3 ring_clk plus 4 core_clk  Clears the ring: node-select register, shift
               cycles, and at least 4      and bypass registers, STATUS bit 31 and both
               ring_clk cycles: 4 at the   sides of every handshake, so a waiting command
               functional clocks, 7 at     is dropped. The update registers keep their
               the shift-mode clocks       values. A command that the core has started
                                           completes. The core goes on decoding unchanged.
=============  ==========================  ================================================

While the core is in reset, ``llr0_ready``, ``llr1_ready`` and ``dec_valid`` are 0. ``llr0_ready`` and
``llr1_ready`` rise again at most 766 ``core_clk`` cycles after ``core_rst_n`` rises. While the ring is in
reset, ring operations are ignored and ``ring_so`` is 0. A core reset does not stop the ring: shift, capture
and the node-select register work as usual, but command updates are ignored (below). A beat offered in the
first cycle after a reset ends waits for ``llrN_ready`` in the ordinary way.

Power-up and scan
~~~~~~~~~~~~~~~~~

At power-up, hold both pins low from the start and release each one only after both clocks have run for its
minimum length. You can release them in either order. A clock that starts late counts from its first edge: if
``core_rst_n`` is released before ``ring_clk`` runs, the core can take a request from the ring side's power-up
state.

A scan shift leaves arbitrary values in every register, the handshakes included. Before functional operation,
set ``scan_en`` to 0 and apply both resets as at power-up, at the functional or at the shift-mode clocks with
the lengths of the table.

Reset lengths
~~~~~~~~~~~~~

The core reset reaches the ring side of the handshakes through the ring control's core reset register and a
two-flop synchronizer in the ring domain. The ring side's reset, which the ring reset also drives, is
registered and returns to the core side through a two-flop synchronizer and a register in the core domain. The
core side therefore leaves reset only after the ring side has cleared its requests.

- The core reset must still be asserted when it comes back from the ring side. Its register in the ring
  control adds one core cycle, the ring synchronizer samples it within one ring cycle and passes it on one
  cycle later, and the ring side's register adds a third ring cycle. The core synchronizer takes two core
  cycles, and the sampling of the pin can cost one more. That is 3 ring_clk cycles plus 4 core_clk cycles, 64
  core_clk cycles at the functional clocks. The 16 core_clk cycles are the length at which the core's own
  pipelines are verified.
- The ring reset must hold the ring side until the core side has dropped its acknowledge and the ring's
  synchronizers no longer show it. The ring side's register takes one ring cycle, the core's synchronizer,
  register and acknowledge four core cycles, and the ring's synchronizer two ring cycles. That is 3 ring_clk
  cycles plus 4 core_clk cycles, which 4 ring_clk cycles cover at the functional clocks and 7 at the
  shift-mode clocks.

A synchronizer that samples late adds a cycle of its clock. The core reset's round trip can then take 4
ring_clk plus 5 core_clk cycles (85 core_clk cycles at the functional clocks), and the core side may leave
reset for a few cycles before the ring side's reset reaches it. Nothing that it takes in that time is carried
out, because the schedule loader runs for 756 cycles after every core reset and the returning reset clears it.
Likewise, with late samples the ring side's synchronizers can still show an old acknowledge for up to 2
ring_clk plus 1 core_clk cycles after the ring reset ends. An update of that node would then be ignored, but
none can come so soon: the node-select register is 0 after a ring reset, and the shortest sequence that raises
a command (two shifts and an update of the node-select register, then an update of SCHED) takes 4 ring_clk
cycles.

A reset shorter than its minimum is not supported. A core reset that never reaches the ring side, for example,
leaves a raised request in place, and the core may carry that command out again after the reset.

Commands and status across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset drops every command that is waiting, in the ring or in the core, and its waiting bit clears as if
it had completed. The core reset reaches the ring side at most 2 ring_clk plus 4 core_clk cycles after
``core_rst_n`` falls (a ring_clk cycle more on a late sample), and leaves it as long after ``core_rst_n``
rises. In between, an update of CTRL, ORDER, SCHED or BIST raises no command and has no effect, while the
node-select register and STATUS act as usual. STATUS bit 31 is set a ring_clk cycle after the core reset
reaches the ring side and stays set until a ring reset or a STATUS update with bit 31 at 1 clears it, so you
can tell that commands were dropped or ignored even if you did not drive the reset. A core reset that reaches
the ring side while the ring reset acts is not reported, so bit 31 reads 0 after power-up. A core reset that
is still at the ring side when a ring reset ends is not reported either, so an update made while bit 30 is 0
can be ignored with bit 31 at 0. A core reset restores every default, so after it wait for bit 30 and write
again every command that you need.

After a ring reset, a command that the core has started completes, and one that still waits, in the ring or in
the core, is dropped. The ports do not show whether the core has started a command, and an update sampled on
any of the first three rising edges of ``ring_clk`` after ``ring_rst_n`` falls can still reach the core. Read
back the CTRL, ORDER and SCHED captures after a ring reset and write again whatever differs. A command raised
after the ring reset is carried out once a started one of the same node has ended. Only a BIST run lasts longer
than the ring reset, so this applies to BIST alone: wait for STATUS bit 28 to clear before you read the BIST
capture, since done still shows the earlier run while the new command waits.

Every capture except the node-select register's comes from the status mirror, a copy of the core's status that
the core sends over the status handshake again and again, as a whole word. A capture therefore shows the core's
values of a few ring cycles before. STATUS bits 25 to 27 and the ring's own BIST request in bit 28 come from
the ring side and are always current. Bit 30 clears a ring_clk cycle after a reset reaches the ring side of the
handshakes, and until then a capture after a core reset can still show the whole status from before it. While
bit 30 is 0, bits 15:0, 23:16, 24 and 29 and the other nodes' captures hold the mirror's last contents
(arbitrary after power-up) and must be ignored. Bit 30 returns after the second status transfer after the
reset:

=====================  =============================================  ====================
After                  Bit 30 set again at the latest                 Functional clocks
=====================  =============================================  ====================
``core_rst_n`` rises   774 core_clk plus 12 ring_clk cycles           1,014 ns
``ring_rst_n`` rises   17 ring_clk plus 13 core_clk cycles            353 ns
=====================  =============================================  ====================

The core reset's figure includes the loader's 756 cycles and its drain, and the ring reset's the return of the
reset to the core side. Each status transfer takes at most 8 ring_clk plus 8 core_clk cycles with late
samples.

After a core reset, each track discards beats until its first beat of a codeword, as between codewords, and
the tags realign the tracks when the reset came between the two tracks' first beats of a codeword.


Timing budgets
--------------

================  ====================================================
Ports             Budget
================  ====================================================
``llr*``          input delay 450 ps after ``core_clk``
``dec*``          output delay 550 ps (required before the next edge)
``ring*``         8 ns against ``ring_clk``
``scan*``         shift mode at 100 MHz
================  ====================================================

The insertion delay from ``core_clk`` to any flop or SRAM clock pin is at most 595 ps, with a skew of at most
100 ps.
