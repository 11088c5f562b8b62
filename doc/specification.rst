Gavle-LDPC specification
========================

Gavle-LDPC decodes one 4 KB sector at a time for a two-reader HDD controller. It runs layered offset min-sum
decoding of a quasi-cyclic LDPC code on 8-bit posteriors at 1.0 GHz in ASAP7. The block is one top level,
``ldpc_decoder``, with a horizontal spine and six copies of one hardened partition, ``ldpc_partition``
(instances ``u_partition_0`` to ``u_partition_5``), in two rows of three.

What is seen at the block's ports and ring registers is given in the interface specification. This document
gives the code, the algorithm with its quantization, the units and their pipelines, the partition's own
interface, the memories, the floorplan, the clock and power plans, and the budgets derived from them.


Code
----

The code has 144 x 144 circulants (Z = 144), 252 block columns and 21 layers (block rows). Every block column
has weight 3, so the 756 circulants give every layer 36 columns. A codeword is 36,288 bits, of which block
columns 0 to 230 (33,264 bits) are carried to the output as information and columns 231 to 251 (3,024 bits)
are parity. The rate is 0.917.

Default base matrix
~~~~~~~~~~~~~~~~~~~

Column ``c`` takes part in three layers, one for each index ``t`` in 0, 1 and 2:

.. code-block:: text

   layer(c, t) = (c + offset[t]) mod 21              offset = 0, 6, 13
   shift(c, t) = (a[t] * (c div 21) + b[t] * (c mod 21) + d[t]) mod 144
                                                      a = 1, 3, 7   b = 5, 11, 17   d = 0, 47, 95

Row ``r`` (0 to 143) of a layer meets bit ``(r + shift) mod 144`` of each of its columns. Partition ``p`` owns
columns ``42p`` to ``42p + 41``; ``u = c - 42p`` is the local column. Because 42 is twice 21, every partition
holds exactly six circulants in every layer. They are numbered by slot ``k`` (0 to 5):

.. code-block:: text

   t = k div 2,  h = k mod 2
   u = ((layer - offset[t]) mod 21) + 21 h,   c = 42 p + u,   shift = shift(c, t)

The offsets 0, 6 and 13 have pairwise differences 6, 7, 8, 13, 14 and 15 modulo 21, all distinct, so two
columns share either no layer, one layer, or (when ``c1 = c2 mod 21``) all three. Layers one to five apart
share no column. A 4-cycle can only join two columns of one residue class, and the ``a[t]`` differences
(2, 4 and 6) times a column distance of 1 to 11 never reach 144, so the default matrix has no 4-cycle. The
reference model checks degrees, the six circulants per partition and layer, connectivity and the absence of
4-cycles, and it rejects the earlier formula with offsets 0, 7 and 14, which splits the graph into seven
separate codes.

Layer order and schedule
~~~~~~~~~~~~~~~~~~~~~~~~

Layers are processed in a programmable order, by default 0 to 20. Within one row the 36 edges are taken in
the order partition 0 to 5 and, within a partition, slot 0 to 5. This order decides ties and is part of the
bit-exact behaviour.

The schedule table of partition ``p`` holds one 32-bit entry per layer and slot at address
``layer * 8 + slot``:

=========  ======================================================
Bits       Field
=========  ======================================================
5:0        local column ``u`` (0 to 41)
13:6       shift (0 to 143)
31:14      stored and read back; not used by the datapath; the
           schedule loader writes 0 there
=========  ======================================================

Addresses with slot 6 or 7 or layer 21 to 31 are not read by decoding. They hold what was last written there
and are undefined after power-up and after a BIST. The six entries of one layer in one partition must name
six different columns; a schedule that repeats a column is not supported.


Algorithm and quantization
--------------------------

Values are two's complement integers. A positive LLR favours bit 0, and the hard decision of a posterior
``P`` is 1 exactly when ``P < 0``.

=======================  ==========  ===============================================================
Quantity                 Bits        Rule
=======================  ==========  ===============================================================
channel LLR              6           -32 to 31, as received
posterior ``P``          8           starts at the channel LLR; every update clamps to -127 to 127
edge input ``Q``         9           ``Q = P - R_old``, exact
``abs(Q)``               7           clamped to 127; ``sign(Q)`` is 1 when ``Q < 0``
check message ``R``      6 + sign    magnitude 0 to 31
=======================  ==========  ===============================================================

For each row of the current layer and each of its 36 edges, in the edge order above:

1. ``R_old`` of the edge is zero in the first iteration of a codeword. Otherwise it comes from the row's stored
   message ``(min1, min2, index, parity)`` and the edge's stored sign: its magnitude is ``min2`` when the
   edge's slot equals ``index`` and ``min1`` otherwise, and its sign is ``parity XOR edge_sign``.
2. ``Q = P - R_old``.
3. Each partition forms a partial minimum over its six edges. It starts at ``min1 = min2 = 127``,
   ``index = 0``, ``parity = 0``; for slot ``k`` with ``m = abs(Q)``: if ``m < min1`` then ``min2 = min1``,
   ``min1 = m``, ``index = k``; else if ``m < min2`` then ``min2 = m``. The parity is the XOR of the six
   ``sign(Q)``.
4. The merge takes the winner as the lowest partition whose ``min1`` equals the smallest ``min1``.
   ``MIN1`` is the winner's ``min1``, ``MIN2`` is the smaller of the winner's ``min2`` and every other
   partition's ``min1``, and ``PARITY`` is the XOR of the six parities.
5. The offset is 1: ``R1 = min(max(MIN1 - 1, 0), 31)`` and ``R2 = min(max(MIN2 - 1, 0), 31)``. The cap of 31
   keeps ``channel LLR + 3 R`` within the posterior's range (31 + 3 x 31 = 124); with a cap of 63 the clamp
   at 127 threw away message weight, and at 4.25 dB 17 of 50 codewords collapsed to more than 1,000 bit
   errors after having been correct.
6. Partition ``p`` stores ``(R1, R2, index, PARITY)`` for the row, with ``index`` equal to its own partial
   index when it is the winner and 7 otherwise. Each edge stores ``sign(Q)`` as its edge sign.
7. ``R_new`` of the edge has magnitude ``R2`` when the edge's slot equals the stored index and ``R1``
   otherwise, and sign ``PARITY XOR sign(Q)``.
8. ``P = clamp(Q + R_new, -127, 127)``.

Convergence
~~~~~~~~~~~

An iteration is one pass over the 21 layers of the order. It has converged when every row check evaluated at
its layer's update is satisfied (the XOR of the 36 new hard decisions is 0) and no update in the iteration
changed a hard decision (the sign of the new ``P`` against the ``P`` that the update read). If no decision
changes during an iteration, every check of that iteration was evaluated on the final decisions, so the
output is a codeword.

With early termination on, decoding stops after the first converged iteration. Otherwise it stops at the
iteration limit. The decisions sent are the hard decisions of the posteriors after the last iteration that
was counted; a layer that was started speculatively after a converged iteration changes nothing (see
*Sequencer*).


Units and pipelines
-------------------

The design parameter ``ROWS_PER_CYCLE`` (P, in the shared package) is 48, so a circulant is processed in
``GROUPS = 144 / P = 3`` cycles, one row group of 48 rows at a time. The requirements accept 36 to 72 rows per
cycle, with the iteration time following. P = 72 still needs 18 memory accesses a layer, so it gains nothing.
P = 36 would give 4 groups and a 26-cycle slot, 546 cycles an iteration, and it shrinks only the units whose
size follows the lane count, so the block would stay far above its size estimate while every iteration took
546 cycles. 48 is kept for that reason.

Column storage
~~~~~~~~~~~~~~

A block column is one 1,152-bit word, stored residue-major: bit ``3i + t`` of the column (i = 0 to 47,
t = 0 to 2) lives in lane ``48t + i``, at bits ``8(48t + i) + 7 : 8(48t + i)``. Row group ``j`` holds the
rows ``3i + j``. With shift ``s``, let ``j + s = 3q + t``; then row ``3i + j`` meets column bit
``3((i + q) mod 48) + t``, so group ``j`` needs residue segment ``t`` rotated by ``q mod 48``:

.. code-block:: text

   rotated[i] = segment_t[(i + q) mod 48]          (forward, phase 1 and phase 2)
   segment_t[(i + q) mod 48] = updated[i]          (reverse, phase 2 write-back)

The edge signs of one circulant form a 144-bit word, with the sign of row ``3i + j`` at bit ``48j + i``.
The stored check messages of one layer form three 768-bit words, one per row group, with row ``3i + j`` in
word ``j`` at bits ``16i + 15 : 16i`` as ``{parity, index[2:0], min2[5:0], min1[5:0]}``.

Slot and memory pattern
~~~~~~~~~~~~~~~~~~~~~~~

Each partition's column memory is single-ported. A layer needs 18 accesses to it (six phase-1 reads, six
phase-2 reads and six writes) and 18 datapath cycles, so the top issues one layer every 20 cycles
(``SLOT_CYCLES``) and an iteration takes 21 x 20 = 420 cycles in a hazard-free order. The two spare cycles per
slot let the pattern realign. When the top holds a layer for a hazard it holds it by whole triples of cycles
(3, 6, ...), so the distance between two layer starts is always 20 + 3n cycles and the partition's access
pattern never collides with itself.

Decoding is two-phase:

- Phase 1 of a layer reads each of its six columns once, rotates, forms ``Q`` and accumulates the partial
  minimum of its 144 rows. Phase 1 writes nothing.
- The partial minima leave the partition as three beats on ``pm_``; the top merges the six partitions and
  broadcasts the result on ``mg_``, ``MG_LATENCY`` = 5 cycles later at the partition pins. With the input and
  output registers at the partition edge, the round trip from the partial-minimum register to the update
  stage is six cycles.
- Phase 2 of the layer starts when its first merged beat arrives. It reads each column again, recomputes
  ``Q``, adds ``R_new``, clamps, reverse-rotates and writes the column back, with the new edge signs and
  messages.

The phase-2 accesses of layer ``L`` fall between the phase-1 reads of layer ``L + 1``. A column written by
phase 2 completes about three triples after its read, so the last writes of a layer fall in the next slot and
up to three columns are in flight, each held in a 1,152-bit write register.

Phase 2 forms ``R_new`` one stage ahead of the update, in parallel with ``Q``. The magnitude (``R2`` when the
edge's slot equals the stored index, ``R1`` otherwise) and the parity are registered together with ``Q``, so
the update stage holds only the addition, the clamp and the syndrome. Slot 0 of row group ``j`` reaches that
stage at ``A + 1 + j``, when merged beat ``j`` is in the partition's input register, so it takes the message
straight from the beat. Later slots take the message after it has been stored.

Datapath selects
~~~~~~~~~~~~~~~~

A select that steers a whole datapath word would be one long net with hundreds of loads. Each such select is
decoded one cycle ahead into one-hot registers instead, in ``SELECT_COPIES`` = 6 copies (shared package), and
each copy drives one sixth of the word, eight lanes of a 48-lane word. The copies carry a keep attribute,
because synthesis would otherwise merge them back into one register.

======================================  =========================================  ===================
Select                                  Registered in                              Word
======================================  =========================================  ===================
residue segment of the read column      layer control, with the phase's token      384 bits, 3 ways
stored message group for ``R_old``      edge front, first stage                    768 bits, 3 ways
message source for ``R_new``            phase-2 edge front, second stage           768 bits, 4 ways
write register, data and edge signs     write queue                                1,296 bits, 3 ways
message group written to its SRAMs      message store                              768 bits, 3 ways
======================================  =========================================  ===================

Sequencer
~~~~~~~~~

The top's layer sequencer issues layers, counts iterations, applies the iteration limit and early
termination, and holds phase-1 issue for hazards. A phase-1 read of a column whose earlier phase-2 write has
not happened is a hazard. The top keeps one pending bit per block column (252): a layer's 36 columns become
pending when it is issued, and each bit clears when the owning partition reports the column's write. Before
issuing a layer the sequencer sends its number as a look-ahead; each partition reads the layer's six schedule
entries and reports their columns. The layer is issued only when none of its 36 columns is pending. The hold
stops phase-1 issue only: phase 2, the merge and the writes go on, so a hazard always clears. The default
order has no hazard, because columns are shared only by layers six or more apart.

With early termination on, the sequencer does not wait for an iteration's convergence result before issuing
the next iteration's first layers. Such layers are issued as speculative. The result reaches the partitions
at most four cycles after the last syndrome beat, three cycles before a speculative layer's first write (see
*Partition interface*). The sequencer then resolves them: if the iteration converged, every write of a
speculative layer is cancelled, the scoreboard is cleared and decoding ends; otherwise they proceed as normal
layers. With early termination off nothing is speculative, and exactly ``limit x 21`` layers are issued.

Decoding ends when the last counted layer's writes are done (every partition reports not busy). The unload
then starts.

Syndrome check
~~~~~~~~~~~~~~

During phase 2 each partition XORs the new hard decisions of its six edges for each row and reports one
48-bit beat per row group on ``sy_``, with a flag that is set when any of its new hard decisions differs from
the one read. The top XORs the six partitions' beats; an iteration has converged when all 63 beats of its 21
layers are zero and no flag was set.

Load and unload
~~~~~~~~~~~~~~~

The two tracks pass through one skew FIFO each (8 beats). The deinterleave pairs beat ``g`` of track 0 with
beat ``g`` of track 1 into 48 LLRs in codeword order, and three such beats form block column ``c``, which goes
to partition ``c div 42`` over ``ld_``. Each FIFO's head is a register that takes the entry at the next read
position (or the beat being written there), so that it equals the entry at the read pointer in every cycle
and the load bus copies, up to about 350 um away, are fed from a register rather than from the read
multiplexer. A codeword is loaded in 756 cycles at full input rate. The posterior
store holds one codeword, so loading never overlaps decoding; it overlaps the previous codeword's unload, and
a load beat for an information column is held until the unload has read that column.

The unload reads columns 0 to 230 in order over ``ul_``, reorders each column from residue-major to natural
order and packs the 33,264 bits into 520 64-bit words.

The words leave through an output register with a one-word skid entry, and every ``dec_`` output comes
from a register. ``dec_ready`` arrives late in the cycle, so it passes a single multiplexer level on its way
to the output register, its valid flag, the skid flag and the busy flag, and chooses between two next values
that are formed from registers alone.

Register ring and schedule loader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register ring runs on ``ring_clk``. Its commands (control, layer order, schedule access, BIST start) cross
to the core over four-phase request and acknowledge handshakes, each with a two-flop synchronizer on each
side, and the data crosses as a held, qualified word. The core's status returns over one more four-phase
handshake into a mirror in the ring domain. All crossings sit at the top; the partition has one clock.

After a core reset and after every BIST run, the schedule loader writes the default base matrix into the six
schedule tables, 126 entries each, one entry per cycle.

Reset and clocks
~~~~~~~~~~~~~~~~

Every flop has a synchronous reset or none, since no ASAP7 scan flop has an asynchronous one.
``core_rst_n`` and ``ring_rst_n`` each pass a two-flop synchronizer and a registered distribution stage.
For ``core_rst_n`` the distribution stage is one register in each top unit, placed with the logic that it
resets, so no reset net has to cross the spine within a cycle. The partitions take their ``core_rst`` one
register later than the top units, from a register of their own placed beside their pins.

The handshakes between the two domains take both resets. The ring control brings its core reset register into
the ring domain through a two-flop synchronizer, and that or the ring reset holds the ring side of every
handshake in reset (request flops, status mirror acknowledge and valid). The same condition is registered in
the ring domain and returns through a second two-flop synchronizer, and that or the core reset, registered
once more in the core domain, holds the core side (acceptance flops, status request and the stale flag, which
keeps the mirror's valid flag low until the first status transfer after the reset has ended). The core side
therefore leaves reset after the ring side has cleared its requests, whichever reset came first or lasted
longer. The minimum reset lengths in the interface specification (*Resets*) follow from this path. The
executor tells each acceptance which command it is carrying out, because a ring reset can clear the acceptance
while the executor still runs the command that it took before. A new command of that node is then not taken
until the old one ends, a completion counts only for a command that was taken, and the running command keeps
``command_waiting`` high, so that no codeword starts before it has taken effect.

The flops that the resets clear in the handshakes are not behind clock gates, so a ring reset alone clears the
core side too. The gated registers of the handshakes (held command words, status snapshot and mirror) have no
reset. A held word changes only when its command is raised, and the executor copies it when it takes the
command, so a ring reset that drops the request while the core's synchronizer still shows it leaves the core a
word that the ring sent. The snapshot changes only when the core raises a status request, never while the
ring can still load the mirror from it.

A core reset that reaches the ring side sets a flag for STATUS bit 31. The flag is set on the rise of the
synchronized core reset and only while the ring reset does not act, so a core reset that overlaps a ring reset,
as at power-up, sets nothing.

The schedule loader starts as the executor leaves reset, and its first write is on ``cfg_`` one cycle later,
in the first cycle in which the partitions' input registers are out of reset, because the partitions take
``core_rst`` one register later than the top units. The units inside a partition act on that write a cycle
later still, as they leave reset.

Every clock gate is an ICG cell behind the wrapper ``ldpc_clock_gate``. A gate in front of registers with a
reset is open while its domain's reset is asserted (enable OR reset), so that they reset too.

Inside a partition each clock gate is cloned at every tap of the clock tree whose region holds its registers
(*Clock plan*), and a clone is clocked about 80 ps ahead of the registers that it gates. Its enable then fans
out to every clone, so it must be a register or a shallow function of registers, never a port or a partition
output. Where the exact load condition is known too late, the gate opens over a wider registered
window, and the registers either hold through their own data path or are read only together with a valid
flag:

==========================  ==============================  ==============================================
Gate                        Enable                          Registers outside the load condition
==========================  ==============================  ==============================================
skew FIFO entry             entry at the write pointer,     load the port's beat, kept once pushed
                            ``llrN_ready``
load bus data, one copy     both FIFO heads valid, while    load the heads, read only with ``ld_valid``
per partition column        loading or the store is free,
                            and the column's partition
                            is the one loading
unload output register      unload busy                     hold through a multiplexer on ``dec_ready``
unload gearbox stage        unload busy                     hold when no word is emitted or taken
unload skid entry           unload busy, skid entry empty   load the current word, read only when valid
pair merge data             expected ``pm_`` beat window    read only with the pair's valid flag
merge broadcast             merged beat valid               load suppressed beats, read only with
                                                            ``mg_valid``
BIST result                 collect condition, registered   load a cycle after ``bist_done``, while the
                                                            fail bits are still valid
==========================  ==============================  ==============================================

The expected beat window follows from the partition's timing rules: a layer's ``pm_`` beats are on the pins
24 to 26 cycles after its ``seq_start``, and starts are at least ``SLOT_CYCLES`` apart, so the merge tracks
them with a 5-bit counter, a 5-bit shift register and the window register.


Partition interface
-------------------

The partition has one clock, ``core_clk``, and an active-high synchronous reset ``core_rst`` that the top has
already synchronized. Every input is registered at the partition edge, and every output comes from a
register. The reset is registered at the edge too, in one copy for each unit, and only the input registers take
``core_rst`` itself. The units therefore leave reset one cycle after the input registers, while these still
hold their reset values, which is not visible at the pins. Cycle numbers below count at the partition pins.

==================  =====  ====  ================================================================
Port                Dir    Bits  Meaning
==================  =====  ====  ================================================================
core_clk            in     1     core clock
core_rst            in     1     synchronous reset, active high
part_id             in     3     partition number, tied at the top
pm_valid            out    1     partial-minimum beat
pm_group            out    2     row group ``j``
pm_data             out    720   lane ``i``: bits ``15i+6:15i`` min1, ``15i+13:15i+7`` min2, ``15i+14`` parity
mg_valid            in     1     merged beat
mg_group            in     2     row group ``j``
mg_data             in     768   lane ``i``: ``16i+5:16i`` R1, ``16i+11:16i+6`` R2, ``16i+14:16i+12``
                                 winner partition, ``16i+15`` parity
sy_valid            out    1     syndrome beat
sy_group            out    2     row group ``j``
sy_parity           out    48    bit ``i``: XOR of the six new hard decisions of row ``3i + j``
sy_flip             out    1     a new hard decision of this beat's updates differs from the one read
seq_la_valid        in     1     look-ahead request
seq_la_layer        in     5     layer to look up
seq_start           in     1     start phase 1 of a layer
seq_layer           in     5     its layer
seq_first           in     1     first iteration of the codeword (``R_old`` = 0)
seq_spec            in     1     speculative layer
seq_resolve         in     1     resolve the speculative layers
seq_cancel          in     1     with ``seq_resolve``: cancel them
hz_la_valid         out    1     look-ahead answer
hz_la_slot          out    3     slot ``k``
hz_la_column        out    6     local column of that slot
hz_wr_valid         out    1     a column write was done
hz_wr_column        out    6     its local column
hz_busy             out    1     phase 1, phase 2 or a write is outstanding
ld_valid            in     1     load beat
ld_column           in     6     local column
ld_beat             in     2     beat 0 to 2 of the column
ld_data             in     288   lane ``x``: LLR of column bit ``48 * beat + x`` at ``6x+5:6x``
ul_request          in     1     unload read
ul_column           in     6     local column
ul_valid            out    1     unload data
ul_data             out    144   residue-major sign bits: bit ``48t + i`` is the hard decision of
                                 column bit ``3i + t``
cfg_valid           in     1     schedule access
cfg_write           in     1     1 write, 0 read
cfg_address         in     8     entry ``layer * 8 + slot``
cfg_wdata           in     32    entry to write
cfg_rvalid          out    1     read data
cfg_rdata           out    32    entry read
bist_start          in     1     start March C- on the 12 SRAMs
bist_done           out    1     set when BIST ends, until the next start or reset
bist_fail           out    12    one bit per SRAM, valid while ``bist_done``
scan_en             in     1     scan shift enable
scan_in             in     8     scan chain inputs
scan_out            out    8     scan chain outputs
==================  =====  ====  ================================================================

Timing rules at the partition pins:

- Look-ahead: ``seq_la_valid`` at cycle ``T`` gives ``hz_la_valid`` for slot ``k`` at cycle ``T + 5 + k``. The
  partition keeps the six entries for the next ``seq_start``. The top sends the look-ahead for a layer at least
  12 cycles before its ``seq_start`` and sends no other look-ahead in between.
- Phase 1: ``seq_start`` at cycle ``S`` (with ``seq_layer``, ``seq_first``, ``seq_spec``) starts the layer. The
  column of slot ``m`` is read at ``S + 2 + 3m``. Starts are ``20 + 3n`` cycles apart (n = 0, 1, ...). The
  partial minimum of group ``j`` is on ``pm_`` at ``S + 24 + j``.
- Phase 2: merged beats for groups 0, 1 and 2 arrive at ``A``, ``A + 1`` and ``A + 2``, with
  ``A = S + 24 + MG_LATENCY`` for the oldest started layer whose phase 2 has not begun. The column of slot ``m``
  is read again at ``A - 3 + 3m``. Writes take the cycles that no read uses, in order, and the first write of
  a layer is never before ``A + 7``. The ``sy_`` beat of group ``j`` is on the pins at ``A + 18 + j``. Each
  column write is reported once on ``hz_wr_`` in the cycle after it is written.
- In a slot that starts at ``S``, phase-1 reads use cycles ``S + 2 (mod 3)``, phase-2 reads of the previous
  layer use ``S (mod 3)``, and writes use the rest: eight free cycles for six writes in every slot.
- Speculation: ``seq_resolve`` is on the pins at most four cycles after the last ``sy_`` beat of an
  iteration's last layer, so at ``A_last + 24`` at the latest, and the first speculative layer's first write is
  at ``A_last + 27`` or later. With ``seq_cancel`` the partition drops every write of every speculative layer
  and forgets speculative layers whose phase 2 has not started; it still sends their ``pm_`` and ``sy_``
  beats, which the top ignores. A layer's phase 2 starts at ``A - 5``, so after ``seq_cancel`` at cycle
  ``C`` a speculative layer with ``A <= C + 4`` receives its three merged beats, and the top sends none for
  one with ``A >= C + 5``. Without ``seq_cancel`` the speculative layers become normal layers.
- Load: beats of one column come in order 0, 1, 2 with any gaps, and columns never interleave. The column is
  written two cycles after its beat 2.
- Unload: ``ul_request`` at cycle ``U`` reads the column at ``U + 2`` and gives ``ul_valid`` and ``ul_data`` at
  ``U + 4``. The top never sends ``ul_request`` in the same cycle as a load beat 2.
- Schedule access: ``cfg_valid`` at cycle ``C`` accesses the table at ``C + 2``; a read gives ``cfg_rvalid`` at
  ``C + 4``. At most one access every two cycles.
- Load, unload, schedule access, BIST and decoding never overlap in time; the top ensures it, and the
  partition's assertions check it.

BIST fail bits: bits 0 to 4 are the posterior macros, 5 to 7 the check-message macros, 8 to 10 the edge-sign
macros and 11 the schedule macro. BIST overwrites every SRAM; afterwards their contents are undefined.


Memories
--------

All 72 SRAMs are in the partitions, 12 in each, each behind a wrapper that holds its BIST multiplexer. The
fakeram views are typical-only, so every SRAM timing figure is an estimate and carries a 10% derate. The macros
have no write mask, so every write is a whole word. A macro's read data is valid in the cycle after the read
and is registered there before any logic.

=================  =============================  ======================  ==========
Memory             Macros                         Word                    Used depth
=================  =============================  ======================  ==========
posterior          5 x fakeram7_64x256            1,152 of 1,280 bits     42 of 64
check messages     3 x fakeram7_64x256            768 bits                63 of 64
edge signs         3 x fakeram7_128x64            144 of 192 bits         126 of 128
schedule           1 x fakeram7_256x32            32 bits                 168 of 256
=================  =============================  ======================  ==========

Edge-sign words are addressed ``layer * 6 + slot`` and message words ``layer * 3 + group``.


Floorplan
---------

The die is a 1.5:1 rectangle with a horizontal spine. Partitions 0 to 2 sit below the spine, west to
east, unflipped with their pins facing up; partitions 3 to 5 sit above it, mirrored about x (MX) with
their pins facing down. Partitions ``p`` and ``p + 3`` form one column, which is why the merge pairs them.
Channels between partitions and between a partition and the spine are at most 10 um, and the outer margin
is 5 um for pins. LLR ports and the clock are on the west edge at the spine, decisions on the east edge,
and the ring and scan pins on the south edge in the channels between partitions or on the east edge at the
spine, beside the partition whose chains they serve (interface specification, pin placement table). Partitions route M1 to M6 and the top M1 to M7; M8 and M9 carry only
power.

Inside a partition the 12 SRAMs stand in columns along the far (south) side, their pin edges facing
logic streets, and the datapaths sit between the SRAM field and the north edge, where all 2,140 signal
pins are, on M3 and M5, grouped by interface.

Sizes
~~~~~

The sizes follow the first synthesis (runs, *First synthesis of ldpc_partition* and *First floorplan
of ldpc_decoder*); the plan's estimates were 37,000 cells a partition and 30,000 at the top.

======================================  ============================================
Figure                                  Value
======================================  ============================================
partition cells, synthesized            106,403 (23,118 flops), 14,318 um2
partition standard cells after scan     15,998 um2
partition macros                        13,883 um2 (8 x 33.25 x 46.8, 3 x 16.72 x 21.6, 8.36 x 42)
partition utilization                   52% counting macros
partition outline                       268.272 x 222.480 um (width = height + 45 um, as routed)
top cells, synthesized                  67,957 (12,931 flops); the merge is 47,128
spine height                            99.63 um (90 um needed, grown to reach 1.5:1)
die                                     834.624 x 556.470 um (1.4998:1), 0.464 mm2
======================================  ============================================

The load unit drives one copy of the load bus (``ld_column``, ``ld_beat``, ``ld_data``) for each partition
column, so that each copy's registers can stand between its column's two partitions, within the partitions'
port budget; ``ld_valid`` has one bit per partition. A copy takes a beat only while one of its own column's
partitions is loading, so the copies are distinct registers that synthesis keeps apart, and they add 592
registers.

The spine's busiest cut, between two partition columns, carries about 2,230 wires: 768 pair-merged
minima toward the centre, 771 merged bits back, 297 of the load bus, 152 of the unload, and about 240 of
syndrome, sequencer, schedule and BIST. M2, M4 and M6 give about 30 usable tracks per um after rails,
straps and pin access, so the cut needs 74 um, and a 20% reserve for local nets makes 90 um.

The width rule follows from the ratio: with partition width ``W`` and height ``H``, the die is
``3W + 2 x 10 + 2 x 5`` wide and ``2H + 90 + 2 x 10 + 2 x 5`` tall, and 1.5:1 gives ``W = H + 45`` um.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``ca6aa7e``, with the partition outline and the die above. Coverage then
reached 99.5% of lines and 99.3% of branches at the top, and every coverage item of the partition. A later
RTL change needs a reason from a report, a review finding or a failing test, and the commit gives it.

The partition's assertions have changed once since. They checked before any reset had been seen, so the
top's gate-level runs, which start the partitions' RTL from random values, stopped at them in all 22
runs. They now wait for the reset to be high on four edges in a row, as the top's do. The count has no
load in synthesis and is removed, so the routed partition, synthesized from the RTL before the change,
stands. The sign-off equivalence check compares its netlists with the new RTL. A new synthesis of the
partition gives a different mapping of the same logic, so ``make`` then rebuilds the partition's layout.
The merged and stored check messages keep 6-bit magnitude fields although messages saturate at 31, which
may call for a later change.

Merge round trip
~~~~~~~~~~~~~~~~

The partial-minimum register drives the ``pm_`` pins at cycle ``X``. The top has five register stages:
the pair merge at each column, a transport register at the centre, the three-way merge, offset and
saturation, and the broadcast registers at each column (one copy of ``mg_data`` for each column, each behind
its own clock gate). The ``mg_`` pins therefore change at ``X + 5``,
and the partition's input register feeds its update stage at ``X + 6``, the six cycles of the plan.


Clock plan
----------

The core clock enters at the west end of the spine. A trunk on M6 and M7 with double-width repeaters runs
to the spine centre, branches to the three column centres and then up and down to the six partition clock
pins, so that every partition pin sees the same latency. The top's own registers take their clock only
from the balanced column branches, through leaf trees matched to the partition latency. SRAM clock pins
join the register tree after the tree is built, and only clock buffers may be SLVT.

Inside a partition the tree is built by the flow's own script, not by the tree builder. A root buffer beside
the clock pin on the north edge drives a trunk to the middle of the core, and a four-level H-tree of SLVT
buffers splits the core into 16 equal regions, each with a tap buffer at its centre. Each tap drives, beside
itself, a clone of every clock gate with registers in its region and, for the ungated registers and each
SRAM, a buffer in the gate's place. Each clone or matching buffer drives up to 8 leaf buffers, and each leaf
up to 24 sinks within a 24 um span, so every flop and SRAM sits behind the same number of stages. The script
then sizes taps, clones, matching buffers and leaves in steps until each subtree arrives within a few ps of
the median, once on placement parasitics and again on global routes, and aims each SRAM 10 ps ahead of the
median. A matching buffer stands in for a gate because STA does not pass a rising clock edge through an ICG
whose enable is tied high. The scan chains are restitched leaf by leaf, so only the steps between leaves can
need hold delay.

=====================================================  =========
Budget (slow corner, extracted, no derate)             Value
=====================================================  =========
top trunk, clock pin to partition clock pins           265 ps
partition, clock pin to any flop or SRAM               290 ps
margin                                                 40 ps
insertion, block pin to any sink                       595 ps
skew inside a partition, SRAM clocks included          50 ps
trunk and top leaf mismatch                            30 ps
skew margin                                            20 ps
=====================================================  =========

SRAM hold is 50 ps at every corner. Against about 34 ps of flop clock-to-output at the fast corner and 8 ps
of hold uncertainty, an SRAM clock may lead its launch flops by at most 25 ps at the slow corner; delay
cells at the SRAM inputs supply the rest.

Port budgets of the partition: its inputs are registered at its edge and its outputs come from registers,
and the spine registers that face it are up to about 250 um away. About 60 ps of clock-to-output and 150
ps of repeated wire leave a budget of 350 ps on each side, which the partition's constraints use.


Power plan
----------

VDD and VSS bumps sit on a 50 um checkerboard over the whole die, 187 in all, each rail's bumps 70.7 um
apart, and land on M9. Each bump column has a 1.6 um VDD and VSS strap pair on M9 (a checkerboard puts both
rails in every column), M8 straps are wide, M7 straps cross every partition's M6 power pins, and the spine
has its own M5 and M6 straps down to the M1 and M2 rails. The partition grid is M1 and M2 rails, M5 and M6
straps at 5.4 um, doubled M6 straps over the datapath between the SRAM field and the north edge, and macro
grids from the SRAMs' M4 pins to M5.

The static drop target is 3% per rail at 1.25 times the virus load, which is 2.4% at the virus load that
the testbench's workload produces, because static drop is linear in the current. It is shared as 1.8% for
the top (bumps to partition pins) and 0.6% for the partition (its pins to its cells). SRAM power at the
virus load is taken as 5 mW per 64x256 and 2 mW per smaller macro, 48 mW a partition.
