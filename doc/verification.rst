Gavle-LDPC verification
=======================

The top-level testbench ``ldpc_decoder_tb`` drives ``ldpc_decoder`` at its ports only and checks it against the
interface specification and the reference model's test cases. It was written from the interface
specification and the design specification, independently of the RTL. Every run decodes codewords from
``tests/cases/`` and compares each decision word bit for bit, so a fault anywhere in the datapath shows as a
mismatch. The runs around it aim at the control paths: ring commands, resets, hazards and backpressure.

Testbench structure
-------------------

==========================  ================================================================================
File                        Contents
==========================  ================================================================================
``tb/ldpc_tb_pkg.sv``       sizes, ring node layout, the case table, the default schedule entry and layer
                            orders, shared counters and the error report
``tb/ldpc_llr_driver.sv``   one LLR track: a queue of beats, random gaps, a start delay for skew, and a
                            pause, with a record of which codeword's beats were accepted and when
``tb/ldpc_dec_monitor.sv``  ``dec_ready`` patterns, among them one that holds back each codeword's last word,
                            the decision and status checker and the output protocol checker
``tb/ldpc_ring_driver.sv``  the ring driver: node-select writes and reads, node scans with capture and
                            update, single raw cycles, chain-length measurement and command polling
``tb/ldpc_decoder_tb.sv``   clocks, resets, reset-window checks, the codeword source and the runs
==========================  ================================================================================

``core_clk`` runs at the period given by ``+period_ns`` and ``ring_clk`` at 20 ns with an unrelated phase. Every
run starts by holding ``core_rst_n`` low for 64 core cycles and ``ring_rst_n`` low for 4 ring cycles, the
minimum lengths of the interface specification (*Resets*). The bench drives the core inputs from registers on
the rising edge and samples outputs there. The ring inputs change on the falling edge of ``ring_clk`` and
``ring_so`` is sampled there, half a cycle away from the ring's own edge.

Each codeword gets a serial number, and its tag is that number modulo 4. Tags on beats other than beat 0 are
random, because the interface says they are not read. While a track has no beat to offer, its data, first flag
and tag are random with ``llrN_valid`` low.

The ring driver is one process that takes requests from the runs. Verilator inlines a task at every call, so
keeping the shifting code in one process keeps the bench's build short.

Checks
------

The checks below are active in every run.

============================  ===================================================================================
Check                         Rule
============================  ===================================================================================
decisions                     every accepted word equals its line in ``dec.hex``, word 519 included
status                        bits 7:0 of ``dec_status`` on ``dec_last`` equal ``status.hex``; bits 15:8 equal the
                              number of codewords finished since the last core reset
framing                       ``dec_first`` is 1 on word 0 only and ``dec_last`` on word 519 only
holding                       while ``dec_valid`` is high and ``dec_ready`` low, the word, flags and status hold
status outside the last word  ``dec_status`` is 0 at every sample that is not a valid last word, also while the
                              core goes into and out of reset
unexpected output             ``dec_valid`` never rises when no codeword is expected (a cut or discarded one
                              included)
core reset                    ``llr0_ready``, ``llr1_ready`` and ``dec_valid`` are 0 from 6 samples after
                              ``core_rst_n`` falls until 3 samples after it rises
schedule loader               ``llr0_ready`` and ``llr1_ready`` stay 0 for 750 samples after ``core_rst_n`` rises
ring reset                    ``ring_so`` is 0 from 6 samples after ``ring_rst_n`` falls until 3 samples after it
                              rises
verdict                       the run prints ``BENCH PASS`` only with no error and at least one codeword checked
============================  ===================================================================================

The reset windows leave one cycle of margin on each side of the three cycles that the interface gives for
the synchronizer and distribution stage. After a ring reset the bench waits four ring cycles before the next
ring operation, since operations are ignored while the ring is in reset.

When a core reset cuts a codeword, the bench stops expecting every codeword with a beat accepted on either
track before the reset. The rest of such a codeword stays queued on the tracks, and the decoder must discard
it by the first-flag and tag rules. The monitor checks the words of a cut unload up to the reset and then
expects the next codeword to start with ``dec_first``.

The bench stops after 12 errors, after any wait that runs past its limit, and at its watchdog (250 us of
simulated time, ``+watchdog_ns=`` changes it).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 16 12

   * - Run
     - Drives
     - Checks
     - Covers
     - Not covered
   * - ``clean``
     - noiseless 0 and 1, then high-SNR 0 to 3, back to back at full rate, ``dec_ready`` always 1
     - decisions and status bit-exact; STATUS afterwards shows valid, idle, count 6 and the last status word
     - interface *Decision output*; review R5 and S2 (early termination right after convergence)
     - gaps and backpressure
   * - ``noise``
     - mid-SNR 0 and low-SNR 0, 10% input gaps, track 1 three beats late, ``dec_ready`` 90%
     - decisions and status, including a codeword that does not converge in 30 iterations
     - specification *Convergence*; review M1
     - mid-SNR 1 to 3 and low-SNR 1, left out to save time
   * - ``workload``
     - CTRL limit 1 with early termination off; two one-iteration virus codewords; CTRL limit 30 raised during
       the second; three virus codewords with no gaps and ``dec_ready`` always 1
     - bit-exact decisions; iteration time (below) at most 420 cycles
     - power-virus load of the requirements; specification *Slot and memory pattern*
     - stalls of other orders
   * - ``bist``
     - BIST from idle with a codeword offered behind it; a second BIST start raised while a codeword decodes
       and its decisions are held back; a core reset 1,000 cycles after a BIST start (in March C-) and one
       3,000 cycles after it (in the reload), each followed by a codeword; a last BIST with a codeword behind it
     - STATUS bit 28 set after the start; done 1, running 0 and all 72 fail bits 0; running stays 0 until the
       codeword's last word is accepted; every codeword bit-exact, so the schedule was reloaded; LLR inputs
       not ready just before each reset; after each reset STATUS bit 31, cleared STATUS, CTRL, ORDER and SCHED
       and BIST captures at their defaults
     - interface *Commands* and *Resets*; review R7
     - a failing SRAM
   * - ``ring``
     - STATUS after reset; node-select writes; chain lengths; CTRL write; cycles with two and three operations;
       an order with a repeated layer; a schedule read followed by a second refused order; ORDER (hazard order) and SCHED (changed shift and
       upper bits of partition 0, address 0) raised while a codeword decodes, restored after it;
       SCHED writes to partitions 6 and 7 and a read of partition 7; hazard-order 1
     - STATUS 41000000 after reset; node-select read-back; bypass chain 5 bits, CTRL chain 12 bits; CTRL reads
       5e, then 09 after writing 89; cycles with two operations change no register and raise no command;
       refused bit set, and the next default-order codeword bit-exact; default entry in bits 13:0; the SCHED
       capture unchanged by the refused order; ORDER and
       SCHED waiting during decoding; refused bit cleared; the changed entry reads back whole; the commands
       for partitions 6 and 7 complete and the read's capture shows its request; both codewords bit-exact
     - interface *Register ring*, *Commands*; review R6
     - a limit-0 read-back; each node's chain length on its own
   * - ``hazard``
     - noiseless 0 in the default order as a reference, then the hazard order and hazard-order 0; the
       near-hazard order (0, 1, 6, 2, 3, ...) and near-hazard 0; the default order, the SCHED writes of
       heavy-column and heavy-column 0
     - ORDER read-back; decisions and status bit-exact; a stall beyond 420 cycles an iteration; the first
       rewritten entry reads back whole, bits 31:14 included
     - specification *Sequencer*, *Slot and memory pattern* (a short hold), *Algorithm and quantization* (both
       clamps at 127); review R2
     - exact stall cycle counts, which the specification does not give
   * - ``backpressure``
     - high-SNR 0 and 1 with 20% gaps, track 1 five beats late and 2% stray first flags inside the codewords;
       ``dec_ready`` held low for 1,500 cycles after the first word is offered, then 40%, low again for 800
       cycles, then 70%; then a codeword on track 0 alone, three stray beats on track 1, a codeword on both,
       a codeword on track 1 alone and a codeword on both
     - every word bit-exact (none from the next codeword's channel data); the one-track codewords are
       discarded by the tag rule (tag differences 1 and 3) and never come out
     - interface *LLR input*; review R1
     - tag difference 2
   * - ``core_reset``
     - core reset in mid-load with track 1 six beats late; in mid-unload after 100 words; between the tracks'
       first beats with track 0 ahead and with track 1 ahead; a codeword offered in the first cycle after a
       reset; with CTRL at limit 30 and early termination off, the hazard order and one changed schedule
       entry, a core reset 150 and 2,950 cycles after a codeword's last beat (first and about seventh
       iteration); two clean codewords; then the steps of ``reset_status``
     - cut codewords never come out and no ``dec_last`` follows a cut unload; the next codeword is bit-exact
       with count 0; ready stays low during reset and the loader; after each reset in a decode STATUS bit 31,
       cleared STATUS, CTRL, ORDER and the SCHED and BIST captures at their defaults; the changed entry reads
       back whole before and as the default after the resets; the checks of ``reset_status``
     - interface *Resets* and *Commands*; review R8 and S1
     - 
   * - ``ring_reset``
     - ring reset in mid-shift; during a BIST; while a CTRL command waits for a decode; both resets together
       and the core reset alone after random beats and ring shifts; the ring reset alone during random ring
       activity while a codeword decodes; core reset 6 cycles before and 3, 40 and 90 cycles after a CTRL
       update
     - node-select 0 and bypass 5 bits after a ring reset; the BIST completes with no fail bit and STATUS bit
       28 stays set while it runs; CTRL keeps the core's values across a ring reset and returns to 5e after a
       core reset; STATUS 41000000 after both resets; the node-select register survives a core reset; after
       each handshake offset CTRL reads the default, and the waiting CTRL command is dropped by the ring reset;
       every codeword bit-exact
     - interface *Resets*; requirements on resets alone, together, from a random state and across a transfer
     - the outcome of a handshake cut by a ring reset (either value is accepted)
   * - ``limits``
     - CTRL limit 4 with early termination off and limit-4 codewords 0 and 1; limit 0 and virus-one 0; limit 30
       with early termination on and the early-stop codewords 0 and 1; then the steps of ``cancel_hold``
     - status exactly 4 iterations with bit 7 clear; one iteration for limit 0; a converged stop after 2
       iterations with bit 7 set; decisions bit-exact; the checks of ``cancel_hold``
     - specification *Convergence*; interface CTRL; review S2
     - limits between 5 and 29
   * - ``sched_during_load``
     - a SCHED write shifted in before a core reset and raised 4 ring cycles after it, while the loader runs; a SCHED
       write and a BIST start raised together in the same way; then high-SNR 0, hazard-order 0 and high-SNR 1 back to back, with ORDER (hazard) raised during the first
       and ORDER (default) with a BIST start raised during the second
     - the written entry reads back after the loader; after the write and the BIST, the entry reads back as
       the default; the three codewords bit-exact under their own orders; BIST done with no fail bit
     - review S3 and S4; interface *Commands*
     - a core reset during the BIST
   * - ``reset_handshake``
     - power-up with the core reset first and the ring reset 1,500 cycles after it; a BIST from idle; a ring
       reset while a BIST runs and a second BIST raised after it; two core resets and a ring reset with STATUS
       updates of bit 31 at 0 and 1 between them; a CTRL update and a node-select write inside a core reset
       of 4,000 cycles; a SCHED write of entry 0 of partition 0 followed by a core reset; the core reset alone,
       the ring reset alone and both together, each from 27 ns before to 193 ns after a CTRL update at eight
       points, with the status handshake running
     - after power-up STATUS 41000000, CTRL 5e, ORDER default, SCHED capture 0, BIST done and running 0; the
       second BIST runs in full after the first; STATUS bit 31 set by each core reset, kept by an update of
       0, cleared by an update of 1 and by the ring reset; inside the long core reset STATUS bits 25 and 30
       clear and 31 set, the node-select register written and CTRL 5e after it; entry 0 back at its default
       after the core reset; after a core reset alone STATUS c1000000, after both resets 41000000, CTRL 5e,
       after a ring reset CTRL the new or the old value; after every reset two CTRL commands are each carried
       out once
     - interface *Resets*; review G1
     - start values of the ring side's flops, which only the gate-level runs from random starts set
   * - ``reset_status``
     - CTRL limit 1 with early termination on and virus-one 0, with ``dec_ready`` held low from the edge that
       first samples its last word; a core reset of minimum length falling between two edges 1 to 20 cycles
       after that edge, one codeword for each offset; a noiseless codeword at the defaults
     - the held last word shows status 0081 with the count since the reset, and it holds until the reset;
       ``dec_status`` is 0 at the first sample with ``dec_valid`` at 0 and at every later one; words 0 to 518
       bit-exact; the cut codewords never finish; the last codeword bit-exact with count 0
     - interface *Decision output* and *Resets*
     - a ring reset or a gap in ``dec_ready`` at the last word
   * - ``cancel_hold``
     - CTRL limit 4 with early termination on; the order of ``speculation_order`` with its codewords 0 and 1;
       the default order with the SCHED write of ``speculation_schedule`` and its codewords 0 and 1
     - ORDER read-back; the written entry reads back whole; the first codeword of each case stops after one
       converged iteration; decisions and status bit-exact, with every assertion of the design holding
     - specification *Sequencer* and *Partition interface* (a speculative layer held for a hazard when the
       iteration before it converges)
     - a hold on a later speculative layer than the first

Figures
-------

Runs print ``FIGURE name value`` lines.

===========================  =========  ===================================================================
Figure                       Run        Meaning
===========================  =========  ===================================================================
``iteration_cycles``         workload   ``(D30 - D1) / 29`` rounded up, where D is the decode time from a
                                        codeword's last accepted beat to its first valid decision word
``decode_cycles``            workload   the largest D30 of the three virus codewords
``load_cycles``              workload   first to last accepted beat of the first codeword, which loads
                                        from idle
``virus_start_ns``           workload   the first virus codeword's last accepted beat, where its decode
                                        starts
``virus_end_ns``             workload   the last virus codeword's first decision word, where its decode ends
``hazard_stall_cycles``      hazard     the hazard-order codeword's decode cycles beyond the reference
                                        decode plus 420 cycles for each further iteration
``hazard_iteration_cycles``  hazard     420 plus the stall cycles per iteration
``cycles``                   every run  core cycles simulated
===========================  =========  ===================================================================

Note that D includes the time that the skew FIFOs take to drain after the last beat, up to 8 cycles. A
codeword that waits behind another one enters with full FIFOs and a codeword from idle does not, so D1 is
taken on the second of two one-iteration codewords, which waits like the virus codewords do. With D1 from
idle, an exact 420-cycle iteration would round up to 421.

Test data
---------

The bench reads every case at time 0 with ``$readmemh`` from ``tests/cases/NAME/``, with the case's codeword
count from the bench's case table. Lines that a file leaves unfilled are reported as errors.

==============  ============  ===================================================================
File            Lines         Contents
==============  ============  ===================================================================
``llr.hex``     756 per       72 hex digits: the 6-bit LLR of codeword bit ``48g + m`` at bits
                codeword      ``6m+5:6m`` of line ``g``. Lane ``x`` of track ``t`` takes ``m = 2x + t``.
``dec.hex``     520 per       16 hex digits: decision word ``w``
                codeword
``status.hex``  one per       4 hex digits: the status word, with the count field counting from 0 at
                codeword      the case's first codeword (the bench checks that and compares bits 7:0)
``sched.hex``   one per       11 hex digits: a SCHED node word (write flag, partition, address, entry)
                write         that the bench shifts in before the case's codewords
==============  ============  ===================================================================

Four cases change what the default setup decodes. ``near_hazard`` uses the order 0, 1, 6, 2, 3, 4, 5, 7 to 20,
in which layer 6 shares columns with layer 0, two places before it, and with no layer in between. Its
hold is therefore short, since the write it waits for lands a few cycles after the first issue check.
``heavy_column`` comes with ``sched.hex``, whose four writes put local column 0 of partition 0 in slot 1 of
layers 1 to 4. That column then has seven edges, so its posteriors reach the clamp at 127 and ``abs(Q)``
exceeds 127, which the default code never does (``31 + 3 x 31 = 124``). The generator checks that the
posterior clamp changes the model's posteriors, and the code without the writes does not converge on this
codeword, so a lost write shows in the decisions.

``speculation_order`` uses the order 10, 1 to 9, 11 to 17, 19, 20, 18, 0 with limit 4 and early termination
on. Layer 10 opens each iteration and shares columns with layer 18, two places before it, so the first layer
of every iteration after the first waits for a write. The first codeword has every LLR at +5 and converges in
iteration 1, so the layers issued speculatively after that iteration are cancelled while the first of them
is held. ``speculation_schedule`` sets up the same hold in the default order. The single write in its
``sched.hex`` puts local column 19 of partition 3 in slot 2 of layer 0, and layer 19 holds that column in
slot 0. The second codeword of each case is noisy (Eb/N0 6 dB) and converges in two or three iterations. The
generator checks that the first codeword of each converges in iteration 1 and that both decode without
errors.

The case table follows ``tests/cases/cases.txt``. Before a case's codewords the bench sets the case's
iteration limit, early termination and layer order through the ring, where they differ from the values
that a core reset leaves (limit 30, early termination on, layers in order).

Running
-------

The sign-off command builds the bench with the design and runs every entry of the bench's plusargs:

.. code-block:: text

   signoff run signoff/ldpc_decoder.toml --only design,bench

To run one run alone, build with Verilator from the project's root, with the design's files first (and a
model of the kit's clock-gate cell), then the bench files in this order, and start the program from the
project's root so that it finds ``tests/cases``:

.. code-block:: text

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module ldpc_decoder_tb \
       --Mdir build/tb/obj DESIGN_FILES tb/ldpc_tb_pkg.sv tb/ldpc_llr_driver.sv \
       tb/ldpc_dec_monitor.sv tb/ldpc_ring_driver.sv tb/ldpc_decoder_tb.sv
   build/tb/obj/Vldpc_decoder_tb +test=ring +period_ns=1

The runs are ``clean``, ``noise``, ``workload``, ``bist``, ``ring``, ``hazard``, ``backpressure``,
``core_reset``, ``ring_reset``, ``limits``, ``sched_during_load`` and ``reset_handshake``. The sign-off takes
twelve runs at most, so ``core_reset`` ends with the steps of ``reset_status`` and ``limits`` with those of
``cancel_hold``. You can start either part alone with ``+test=reset_status`` or ``+test=cancel_hold``, which
take about 84,000 and 27,000 core cycles. Each run prints one line per step and one per codeword (serial
number, case and index, tag, iterations, decode cycles, pass or fail). Its last line is ``BENCH PASS`` or
``BENCH FAIL``. Together the twelve runs simulate about 840,000 core cycles, which take about 20 s at RTL on
one thread.

Interpretations of the interface
--------------------------------

Where the interface leaves a point open, the bench takes the reading below. You should settle these in the
interface specification.

- A command cut by a ring reset may have been started by the core or still wait, which the ports do not
  show, so the bench accepts the new or the old CTRL value.
- The CTRL capture of a limit written as 0 is not checked, since it may read 0 or 1. A 1 written to CTRL bit 7
  must read back as 0.
- Bits 31:14 of the default schedule entries are not given, so only bits 13:0 of a default entry are checked.
- STATUS bits 25 to 28 are taken to be set from the update edge on. A poll straight after an update would
  otherwise end early.
- The interface gives no bound on the status mirror's lag. The bench polls STATUS up to 60 times (about
  50 us) before it reports a command that never completes.
- The start of the schedule loader after a reset is not given to the cycle. The bench checks ready low for
  750 samples after the pin rises, just under the 756 cycles of the loader.
- SCHED commands for partitions 6 and 7 are taken to complete and to change no table. The data that such a
  read returns is not checked.

What the bench does not cover
-----------------------------

- The scan ports: ``scan_en``, ``scan_in`` and ``scan_ring_in`` are held at 0, and ``scan_out`` is not
  checked, since the stitched chains give it values at gate level.
- The shift mode with both clocks at 10 ns. The ring control alone is run at that clock ratio by the directed
  reset test below.
- SRAM failures seen by BIST, and the BIST fail-bit mapping.
- A core reset during BIST.
- Start values of the handshake registers, the shift-mode clock ratio and late synchronizer samples. The RTL
  starts its registers at 0 and samples without metastability, so the bench reaches none of these. A directed
  test, ``python3 tests/top/run_reset_handshake.py`` (Icarus, the ring control alone, 62 runs), covers them:

  - Start values: the registers of all four command handshakes and of the status handshake set to each of
    five phases (idle, request raised, acknowledged, request dropped, acknowledge dropped) with bad command
    words, then the core reset alone, the ring reset alone, both together, or a power-up with both reset
    synchronizers out of reset and the ring reset late. Each runs at the functional clocks and at the
    shift-mode ratio (both clocks at one period, resets of 16 and 7 cycles), and the core and both-reset cases
    again with the core reset shortened to 42 cycles, by the ring cycle and two core cycles that late samples
    can add to its round trip. Each checks that no command is carried out, that STATUS reads c1000000 after a
    core reset alone and 41000000 otherwise, and that a BIST and a CTRL command sent afterwards are each
    carried out once.
  - Power-up with both pins low from the start and ``ring_clk`` starting 700 ns late, from each phase.
  - Commands cut by a ring reset: CTRL, ORDER and SCHED taken while a codeword is in flight, with the codeword
    ending from 5 core cycles before to 30 after the ring side enters reset, and the three raised from 3 ring
    cycles before the reset pin falls to 4 after it. The raised case also runs at the shift-mode ratio with
    the first flop of the core's return synchronizer resolving late once, which is the only setting in which
    the earlier design, whose ring reset cleared the held words, carried out CTRL with the default word. Each
    command must be carried out with the word sent or dropped: the control values and the order are the old
    or the sent ones, no order is refused and no schedule access other than the write sent is made.
  - The status mirror across 24 core resets and 24 ring resets, one every 5 core cycles of the status
    handshake, with the status inputs changing every cycle. The mirror may not load within a core cycle of a
    change of the snapshot, every STATUS read with bit 30 set must be one snapshot, and bit 30 must return
    within the bounds of the interface specification (*Resets*). At the functional clocks the longest refill
    is 942.7 ns after a core reset (bound 1,014 ns) and 250.0 ns after a ring reset (bound 353 ns).

  Metastability is emulated only in that one synchronizer. A ring clock faster than the core clock is not run.
- Exact cycle counts of load, decode and stall, beyond the 420-cycle iteration target.
- The FIFO depth, since the interface allows registers ahead of the FIFOs.
- The race between a configuration command and a codeword that the load unit starts in the same cycles.
  The executor waits three cycles with ``command_waiting`` high before it starts, so that a codeword
  started on the load unit's late copy of the flag is seen first. The bench does not catch an executor
  without that wait. A directed unit test, ``python3 tests/top/run_handshake.py`` (Verilator, 200,000
  cycles of random commands against codewords whose load side sees the flags a cycle late), covers it with
  the design's own command acceptances and about 100 ring resets that clear them. It reports 196 errors
  without the wait. It also checks that no command is taken while the executor still runs the same node's
  previous one, and reports 55 errors when the acceptance ignores ``running``. It passes on the RTL as it
  stands.


Partition testbench
-------------------

``tests/partition/ldpc_partition_tb.sv`` drives one ``ldpc_partition`` (``part_id`` 2) at its pins and checks it
against a model of the algorithm (specification, *Algorithm and quantization*) and of the partition's timing
rules (specification, *Partition interface*). The bench plays the top. It sends each look-ahead 12 to 16
cycles ahead of its start, starts layers 20 + 3n cycles apart, and sends every merged beat 5 cycles after
the partial minimum that it answers. Each row is merged with one random contender that stands for the other
five partitions, so that the partition wins about half of the rows and stores index 7 in the rest. Every
``pm_``, ``sy_``, ``hz_la_`` and ``hz_wr_`` beat is expected in its exact cycle, and every column is unloaded
and compared after a load and after each decode. The bench reads nothing inside the partition, so it also
runs on the flattened netlist of the sign-off mutation check.

Besides the beats, the bench checks the rules below in every run.

================  ===================================================================================
Check             Rule
================  ===================================================================================
reset window      from 3 samples after ``core_rst`` rises until the first request after it falls, every
                  valid output, ``hz_busy`` and ``bist_done`` are 0
busy              ``hz_busy`` is 1 from 2 cycles after a ``seq_start`` until the last column write of the
                  started layers is reported on ``hz_wr_valid``
BIST              ``bist_done`` rises no earlier than 2,560 cycles after the start, since March C- makes
                  ten accesses to each of the 256 schedule words, and every fail bit is 0
schedule          an entry reads back whole 4 cycles after its read, with no ``cfg_rvalid`` before that
================  ===================================================================================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Drives
   * - ``decode``
     - BIST, the schedule written and read back, a load, a first iteration, a second iteration with two
       speculative layers that are kept, a third with two that are cancelled, and a fourth iteration. The
       partial minima of the fourth iteration show that the cancelled layers left no posterior, message or
       edge sign behind.
   * - ``any_merge``
     - as ``decode``, with every field of every merged beat (R1, R2, winner and parity) drawn at random over
       its full width. The decoder caps messages at 31, but the fields hold 6 bits, and the partition must
       store and use any value that they carry. The run also reaches the posterior clamp and the ``abs(Q)``
       clamp.
   * - ``reset``
     - core resets of 16 cycles in a decode (eight layers started, column writes outstanding), in a BIST
       and after half a load, each followed by a load, a decode and an unload

``tests/partition/run.sh`` lints the partition, builds the bench under ``build/partition_tb`` and runs the
three runs. Each run takes less than 0.1 s. The sign-off configuration of the partition lists the bench as
an extra bench, so its runs count for coverage and mutants there.

Ring control testbench
----------------------

``tests/ring/ring_control_tb.sv`` drives ``ldpc_ring_control`` alone at its ring pins, with stand-ins for the
partitions' schedule tables and BIST and for the data path's codewords. It covers the node-select register
and the chain lengths, every node's update and capture, order refusal, schedule writes and reads, the order
in which waiting commands are carried out, a BIST, ring resets during a command and at every handshake
phase, updates during a core reset, a core reset of the minimum length with commands waiting, and 21 ring
resets around the start of an order command. Monitors check in every cycle that no schedule access, BIST
start, control value or layer order changes while a codeword is active, and that the mirror shows a
command's effect when its waiting bit falls outside a reset.

``tests/ring/run.sh`` lints the unit with Verilator (waivers and their reasons in
``tests/ring/lint_waivers.vlt``), elaborates it in Yosys with the ASAP7 clock gate as a black box, and runs
the bench in Icarus at three ring clock periods and once in Verilator. It needs ``FLOW_HOME`` for the
kit's Liberty files and writes under ``build/ring_rtl``, or under the folder that you give in
``RING_BUILD``. It prints ``ALL PASS`` only when all four runs pass, after about 90 s. ``make signoff`` runs
it (``make ring-tests``), and ``make ci`` and ``make signoff`` both run the two directed handshake tests above
(``make handshake-tests``).

Coverage
--------

The sign-off coverage check counts the lines and branches of the RTL that the runs reach, and needs 90% of
each. At the top every run counts, and the six partitions count as one module. The partition is measured in
``u_partition_0`` of the top bench, over the runs that the partition's design description lists
(``workload``, ``bist``, ``limits`` and ``core_reset``), together with the three runs of the partition
testbench.

=========  ===========================================  ======================  ==================
Level      Runs                                         Lines                   Branches
=========  ===========================================  ======================  ==================
top        all eleven                                   99.4% (1,384 of 1,392)  99.2% (627 of 632)
partition  four of the top bench, three of its own      99.1% (626 of 632)      98.9% (272 of 275)
=========  ===========================================  ======================  ==================

The top's figures were measured with the sequencer's hold corrected, which the RTL now has. With ``workload`` and ``bist`` alone, the partition reached 98.6% of
its lines and 97.7% of its branches, and missed the posterior and ``abs(Q)`` clamps as well.

The points that no run reaches are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Why no run reaches it
   * - the fail branch of the BIST compare in ``ldpc_sram_64x256``, ``ldpc_sram_128x64`` and
       ``ldpc_sram_256x32``
     - Only a faulty SRAM reaches it. The SRAM models are fault-free, and the bench cannot reach inside the
       design to inject a fault.
   * - the ``else`` of the pending-command chain in the IDLE state of ``ldpc_config_executor``
     - Unreachable. ``command_waiting`` is registered from the pending bits and the take pulses, a take
       makes its pending bit rise in the next cycle, and a pending bit falls only after its command
       completes. In IDLE, ``command_waiting`` therefore implies a pending bit.
   * - the ``default`` item of the state case of ``ldpc_config_executor``
     - Unreachable. The state register resets to LOAD and only ever loads one of the eleven named states.

Known misses
------------

No run fails on the RTL as it stands. The two misses that this section listed before (the ``hazard`` run's
recheck four cycles after a held layer, and a ring reset that let a codeword start before a taken order
command had ended) were fixed in the RTL, and the ``hazard`` run, the ring control testbench and the
handshake unit test now pass.

Surviving mutants
-----------------

The sign-off mutation run on ``ldpc_decoder`` catches 29 of 30 drawn mutants and 18 of 20 control mutants,
and leaves three survivors: 19, 101 and 108. None of them changes anything that can be seen at the ports or
in the ring registers with fault-free memories, so no check is written for them. The table also gives three mutants that the runs now catch, each through a result that the
interface specification defines. The numbers are those of the sign-off mutant list.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Check, or why none can catch it
   * - 103
     - the SCHED read capture of the command executor is enabled in every state, not only while a read waits
     - Caught in ``ring``. After a schedule read, a refused ORDER command keeps the executor in its order
       check for 21 cycles, and the mutant loads the SCHED capture with 0 there. The run reads SCHED after the
       order and expects the data and request of the last read (interface *Nodes*, SCHED).
   * - 25
     - the SCHED command's done flag on the core side clears on any status transfer, not only on the one that
       reported it
     - Caught in ``sched_during_load``. A SCHED write and a BIST start are raised by one update while the
       loader runs, so both wait and the write goes first. The mutant makes the write pending again while
       the BIST runs and carries it out a second time after the reload. The run expects the default entry
       after the BIST (interface *Commands*: a BIST restores the default schedule).
   * - 0
     - the read-write phase flag of the March C- controller in partition 0 is inverted
     - Caught in ``bist``. The BIST from idle reports all 12 fail bits of partition 0.
   * - 19
     - the compare of edge-sign SRAM 9 in partition 5 never arms while the core is out of reset
     - Not caught. The fail bit of that SRAM (BIST capture bit 71) can no longer be set, but a fault-free
       SRAM leaves it at 0 anyway.
   * - 101
     - the BIST result register of the executor is never loaded
     - Not caught. The fail bits in the BIST capture stay at their reset value 0, which is also the result
       of every BIST on fault-free SRAMs.
   * - 108
     - the syndrome beat valid of partition 0 is not cleared by a core reset
     - Not caught. A decode cut by the reset can leave one beat valid in the first cycle of the partition's
       reset, which reaches the top's syndrome unit while the top is still in reset, one cycle ahead of the
       partitions. After that the beat valid follows its input, which the reset has cleared.

Note that mutants 19 and 101 act only on the BIST fail path, so only a faulty SRAM can show them. The bench
cannot plant such a fault. The sign-off design check rejects every reference from the bench into the
design, and the mutation runs simulate a flattened netlist, in which the instance paths of the SRAM models
do not exist, so a bench with such references does not build there. Catching them needs a fault input that
the bench can set without naming instances inside the design.

The sign-off mutation run on ``ldpc_partition`` puts each mutant into all six partitions of the top bench,
because the mutated module replaces every instance, and into the partition testbench. It catches 26 of the
30 drawn mutants (the bar is 26) and 17 of the 20 control mutants (the bar is 14). The table gives every
mutant that survived the runs ``workload`` and ``bist`` alone, with the run that now catches it or the reason
why none can.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Check, or why none can catch it
   * - 0, 11
     - bit 6 of lane 14 in the phase-1 low rotator takes lane 16 as well (0); bit 1 of one message-store
       write select never loads (11)
     - Caught in ``limits``. With early termination off, the decode stops after four iterations, before
       the decoder has corrected the damaged messages, so the decisions differ. ``noise`` and ``hazard``
       catch both as well.
   * - 25
     - the first stage valid of the phase-1 front resets to 1
     - Caught in ``core_reset``, where the stray token gives a partial minimum outside the merge's beat
       window and the merge's assertion fires, and in every run of the partition testbench, where
       ``hz_busy`` rises after the reset with no request.
   * - 6
     - ``cfg_rvalid`` resets to 1
     - Caught in every run of the partition testbench (reset window). The top ignores the partition's
       read data while it is in reset.
   * - 20, 98 (control)
     - the write queue's busy flag misses entry 2 (20), or is always 0 (98)
     - Caught in every run of the partition testbench (busy). An iteration makes 126 writes, so its last
       write sits in entry 2 and is reported after ``hz_busy`` has fallen. At the top the decisions are
       unchanged and come one cycle early, since the sequencer also waits for the last iteration's syndrome
       result, or for eight cycles after a cancel. No run of the top bench fails with the mutant in all six
       partitions.
   * - 3
     - one bit of the phase-1 message select of lane group 1 takes word 0 in the wrong groups; the bit is
       R2 bit 5 of lane 11
     - Caught in ``any_merge``. In the decoder a message never exceeds 31, so the bit is always 0.
   * - 96 (control)
     - the speculation hold flag of the layer control is always 0
     - Caught in ``decode`` and ``any_merge``. The messages of the speculative layers are written before the
       resolve, the cancel leaves them changed, and the partial minima of the fourth iteration differ. In the
       decoder a cancel ends the codeword and the next one starts with a first iteration, so nothing shows.
   * - 7
     - the clock gate of the update stage's syndrome chain is not opened by the reset
     - Not caught. ``sy_flip`` then keeps its last value through a reset until the next update. It is read
       only with ``sy_valid``, and the chain's other registers restart at slot 0.
   * - 24
     - the running parity of lane 33 in the partial-minimum chain is inverted at every slot
     - Not caught. After the six slots of a row the inversions cancel, so ``pm_data`` differs only in cycles
       without ``pm_valid``.
   * - 15, 16
     - bit 95 of a posterior macro's read register toggles while the macro is disabled (15); the schedule
       macro's read register loads in every cycle (16)
     - Not caught. Read data is taken only in the cycle after a read, which loads the register in both
       cases.
   * - 97 (control)
     - the BIST's finishing flag has no reset
     - Not caught. A reset of three cycles or more clears the flag through the idle branch before
       ``bist_done`` can rise, and the top gives the partition at least 16.
   * - 106 (control)
     - the BIST's write enable ignores whether the element writes
     - Not caught, and no run can. Only the last element has no write, and it reads with its
       read-then-write flag at 0, so the write enable is 0 with or without the mutant.
   * - 107 (control)
     - the write queue's speculation hold reads the flag of entry 0 when the head is entry 2
     - Not caught. The hold matters only while speculative layers wait for their resolve, and the timing
       rules put the resolve before the first speculative write. A normal write held there is only
       delayed, and the specification gives no cycle for a write beyond its order and the bound
       ``A + 7``.

A release counts the design's own bench alone. For the partition that is the top bench with the runs
``workload``, ``bist``, ``limits`` and ``core_reset``, and the partition then misses the bar for the full draw.

==============================================  ==========  ==============  ======
Benches counted                                 All, of 30  Control, of 20  Result
==============================================  ==========  ==============  ======
top bench, four runs, and partition testbench   26          17              pass
top bench, four runs (release)                  23          15              fail
top bench, all twelve runs                      23          15              fail
==============================================  ==========  ==============  ======

The last row comes from the survivors of the release run. Each of the twelve was repeated with the eight
runs that the partition's design description does not list (``clean``, ``noise``, ``ring``, ``hazard``,
``backpressure``, ``ring_reset``, ``sched_during_load`` and ``reset_handshake``), and all 96 runs passed.
You can repeat one with the command in ``mutants/runs/NUMBER.log.cmd`` of the mutation run's output, with
its ``+test=`` changed.

The seven survivors of the full draw change nothing at the top's ports or in its ring registers, so no run
or check of the top bench can catch them:

- 3 changes R2 bit 5, and the top's merge caps every message at 31.
- 6 changes ``cfg_rvalid`` only while the partition is in reset. The top's executor is then in reset or
  runs the schedule loader, and it takes a read answer only while a SCHED read waits.
- 7 and 24 change ``sy_flip`` and ``pm_data`` only in cycles without their valid, and the top reads them
  only with it.
- 15 and 16 change an SRAM's read register outside the cycle after a read, and the partition takes read
  data only in that cycle.
- 20 lowers ``hz_busy`` one write early. The first decision word then comes one cycle early (1,749
  instead of 1,750 decode cycles with early termination off, 929 instead of 930 with an early stop, 12,675
  instead of 12,676 on the virus codewords), with the same data. The specification gives no cycle count for
  the end of a decode, so no check written from it catches the change.

The resets in a decode and in a BIST, added to the ``core_reset`` and ``bist`` runs, catch none of the seven:
each of the twelve survivors was run again with every run of the top bench, and all passed. The partition
testbench catches 3, 6 and 20 at the partition's pins. The release bar for the partition is
therefore met only when a bench at its pins counts as the design's bench. The control bar is met by the top
bench alone.

Own checks
----------

Two simulations of the project's own stand beside the sign-off: a scan shift through every chain of a
netlist, and a four-state reset run of the RTL. Both need Icarus Verilog 13 or later, because older releases
leave the delayed timing-check nets of the kit's cell models undriven, and both write their files under
``build/sim/``. Verilator cannot run the kit's cell models, which are built on UDP tables.

Scan shift
~~~~~~~~~~

``scripts/scan_shift_sim.py`` traces every chain from its scan output back to its scan input, through scan
flops, buffers and inverters, and gives each chain's length and polarity. ASAP7's scan flop has only an
inverted output, so a chain inverts when its count of flops and inverters is odd. The script then writes an
Icarus bench that holds ``scan_en`` at 1 and every other input at 0, pulses the clocks together with a 10 ns
period as in the shift mode, and drives a new pseudo-random bit into every chain in each cycle, for the
longest chain's length plus 200 cycles. Each scan output must show the bit that entered its chain one chain
length earlier, inverted where the chain inverts, so every chain is compared over at least 200 bits.

The run fails when a chain does not lead back to its own scan input, when a chain holds no flop or flops of
two clocks, when a scan flop is on no chain or a flop has no scan input, when an output bit differs or is
unknown, when the simulator is missing or too old, and when the simulation ends early.

The gate models are the kit's RVT models in ``$FLOW_HOME/platforms/asap7/verilog/stdcell``. The script maps
the other threshold flavours onto them with wrappers, and the SRAMs take the models in ``rtl/macros``. Note
that every flop gets a clock-to-output delay of 20 ps in its wrapper. Without it, a flop behind a clock gate
or a deeper branch of the clock tree is clocked a few delta cycles after its neighbour in a zero-delay
simulation, takes the neighbour's new value, and makes the chain look one flop short.

You can run the check on a netlist or a database of either level:

.. code-block:: text

   make scan-sim-partition NETLIST=build/ldpc_partition/3_1_global_place.odb
   make scan-sim-top NETLIST=build/ldpc_decoder/6_final.v PARTITION_NETLIST=build/ldpc_partition/6_final.v

A database is written out as Verilog with OpenROAD first. Without ``NETLIST`` and ``PARTITION_NETLIST`` the
targets take the final netlists (``6_final.v``). At the top, the partitions are stubs with the pins of the
partition's netlist. Their 48 chains are traced from the top's ports to the partition pins ``scan_in[j]``
and ``scan_out[j]``, and only the top's eight core chains (``scan_in[55:48]``) and its ring chain are
simulated. With ``WITH_PARTITIONS=1`` the partitions' gates are simulated too, and all 57 chains shift.

No placed database of the top existed yet, so the top was run on a stand-in.
``scripts/scan_shift_sim_top_netlist.tcl`` reads the top's synthesized netlist, splits the flops by clock,
swaps and stitches them with the flow's own ``scan_replace`` and ``scan_stitch``, and writes the netlist. It
runs from the project's root with the top flow's settings in the environment, plus ``SYNTH_NETLIST`` and
``STITCHED_NETLIST``. Its cells stand on a grid in netlist order instead of their placed locations, so the
chains have the flow's lengths and clocks but not its order.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 10 10 10

   * - Netlist
     - Chains
     - Flops per chain
     - Cycles
     - Run time
     - Result
   * - partition, global placement
     - 8
     - 2,890, and 2,889 in chains 2 and 6 (inverting)
     - 3,090
     - 12 min
     - pass
   * - partition, detailed placement, with 14 repair buffers on chains 0, 1, 2, 3 and 7
     - 8
     - as above
     - 3,090
     - 12 min
     - pass
   * - top stand-in, partitions as stubs
     - 9 of 57
     - 1,528 or 1,527 (core, odd chains inverting), 713 (ring, inverting)
     - 1,728
     - 3.3 min
     - pass
   * - top stand-in with the partitions' gates
     - 57
     - as above, and 2,890 or 2,889 through the partitions
     - 3,090
     - 1 h 45 min
     - pass

The check was run on these bad inputs, and failed on each:

===========================================================  ================================================
Input                                                        Result
===========================================================  ================================================
partition netlist with the ``SI`` pin of one flop left open  chain ``scan_out[6]`` not found: the input of
                                                             that flop is open, 1,954 steps from the end
the partition's floorplan netlist, before stitching          chain ``scan_out[0]`` not found: its net comes
                                                             from a tie cell
top stand-in with ``SE`` of one flop in chain 48 tied to 0   chain ``scan_out[48]``: 116 of 200 bits differ,
                                                             the other eight chains pass
Icarus 12 first on the ``PATH``, or no Icarus                fails before it reads the netlist
===========================================================  ================================================

What the check does not cover:

- Shift timing. Apart from the flops' 20 ps, the gates have no delay, so hold in the shift mode is left to
  static timing.
- The capture cycle with ``scan_en`` at 0, and any test pattern beyond the shift.
- The routed netlists of both levels, with their clock trees and hold buffers, which do not exist yet. The
  tracer passes buffers and inverters on the scan path, and the flops' delay covers clock trees of any depth,
  but neither has been run on a routed netlist.
- The top's placed chain order, its buffers from repair, and the partitions' own timing views, since the top
  was run on the stand-in.

Four-state reset
~~~~~~~~~~~~~~~~

``scripts/four_state_sim.py`` simulates the RTL of each level in Icarus with every register and memory
starting at X. It takes the source list from the level's design description and the kit's model of the
clock-gate cell. Both resets are asserted at time 0 and held for exactly their minimum length (interface
specification, *Resets*): ``core_rst_n`` for 16 ``core_clk`` cycles and ``ring_rst_n`` for 4 ``ring_clk``
cycles. The partition's ``core_rst`` is held for 16 cycles, which is what the top's distribution stage gives
it after the shortest pin reset. The clocks run at their functional periods of 1 ns and 20 ns. Control
inputs stay idle and data inputs stay at X for the whole run.

From the release of each reset, every control output of that reset's domain is sampled at each falling
clock edge, for 2,000 core cycles (100 ring cycles). An X or Z in any bit fails the run, and so do a compile
error, an assertion or error message, and a run that ends before its last sample. You run both levels with:

.. code-block:: text

   make four-state

The control outputs are every output except the data buses. A data bus carries a payload whose value is
defined only while its valid or done flag is set, and its bits feed no control decision.

==============  ========================================================  ===================================
Level           Control outputs, checked                                  Data outputs, not checked
==============  ========================================================  ===================================
ldpc_decoder    ``llr0_ready``, ``llr1_ready``, ``dec_valid``,            ``dec_data``, ``dec_status``
                ``dec_first``, ``dec_last``, ``ring_so``, ``scan_out``,
                ``scan_ring_out``
ldpc_partition  ``pm_valid``, ``pm_group``, ``sy_valid``, ``sy_group``,   ``pm_data``, ``sy_parity``,
                ``sy_flip``, ``hz_la_valid``, ``hz_la_slot``,             ``ul_data``, ``cfg_rdata``,
                ``hz_la_column``, ``hz_wr_valid``, ``hz_wr_column``,      ``bist_fail`` (valid with
                ``hz_busy``, ``ul_valid``, ``cfg_rvalid``,                ``bist_done``)
                ``bist_done``, ``scan_out``
==============  ========================================================  ===================================

==============  ==================================================================================
Level           Inputs held at X
==============  ==================================================================================
ldpc_decoder    ``llr0_first``, ``llr0_tag``, ``llr0_data``, the same of track 1, ``ring_si``,
                ``scan_in``, ``scan_ring_in``
ldpc_partition  ``mg_group``, ``mg_data``, ``seq_la_layer``, ``seq_layer``, ``seq_first``, ``seq_spec``,
                ``seq_cancel``, ``ld_column``, ``ld_beat``, ``ld_data``, ``ul_column``, ``cfg_write``,
                ``cfg_address``, ``cfg_wdata``, ``scan_in``
==============  ==================================================================================

Every other input is held at 0, and ``part_id`` is 0.

The RTL as it stands does not compile in Icarus 13, so both levels fail at compile. Icarus refuses the
constant select after a variable index into a packed array in ``ldpc_layer_control``
(``entry_column[launch_entry][0]``). With that select taken through an intermediate signal, in a copy under
``build/sim/``, the results are those below, the same as before the select was written.

==============  =======  ===================================================================  ========
Level           Result   Figures                                                              Run time
==============  =======  ===================================================================  ========
ldpc_decoder    pass     12,200 samples, all known; ``llr0_ready`` and ``llr1_ready`` rise    6 s
                         at 779 ns, after the schedule loader's 756 cycles
ldpc_partition  fail     6 of 15 outputs unknown in all 2,000 cycles: ``pm_group``,           1 s
                         ``sy_group``, ``sy_flip``, ``hz_la_slot``, ``hz_la_column``,
                         ``hz_wr_column``
==============  =======  ===================================================================  ========

The six partition outputs come from registers without a reset, which load from the datapath with their
valid (``sy_flip`` also during reset, from a value that is still unknown). They hold X until the partition's
first beat of each kind. With every data input at 0 they stay unknown just the same.
The top's units read them together with their valids, and every control output of the top is known in the
decoder's run, so no X reaches the decoder's ports. Either those registers take a reset (20 flops), or the
six fields are listed as data qualified by their valids, with that reason. Until then the partition's run
fails.

The check failed on two bad inputs of the decoder. With the reset of the unload's output valid removed,
``dec_valid`` was unknown in 1,998 of 2,000 cycles. With ``rtl/top/ldpc_word_fifo.sv`` left out of the
source list, Icarus could not compile the design.

The run covers an idle design after a reset at its minimum length, with the core reset released before the
ring reset. A reset in the middle of operation, the opposite order of release, and the netlists are not
covered.
