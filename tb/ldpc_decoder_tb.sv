// Gavle-LDPC top-level testbench
`timescale 1ns/1ps

module ldpc_decoder_tb;
  import ldpc_tb_pkg::*;

  // clocks and resets
  real core_period = 1.0;
  localparam real RING_PERIOD = 20.0;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;

  // ports
  logic         llr0_valid;
  logic         llr0_ready;
  logic         llr0_first;
  logic [1:0]   llr0_tag;
  logic [143:0] llr0_data;
  logic         llr1_valid;
  logic         llr1_ready;
  logic         llr1_first;
  logic [1:0]   llr1_tag;
  logic [143:0] llr1_data;
  logic         dec_valid;
  logic         dec_ready;
  logic         dec_first;
  logic         dec_last;
  logic [63:0]  dec_data;
  logic [15:0]  dec_status;
  logic         ring_si;
  logic         ring_so;
  logic         ring_capture;
  logic         ring_shift;
  logic         ring_update;
  logic         ring_select;
  logic [55:0]  scan_out;
  logic         scan_ring_out;

  ldpc_decoder dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .llr0_valid    (llr0_valid),
    .llr0_ready    (llr0_ready),
    .llr0_first    (llr0_first),
    .llr0_tag      (llr0_tag),
    .llr0_data     (llr0_data),
    .llr1_valid    (llr1_valid),
    .llr1_ready    (llr1_ready),
    .llr1_first    (llr1_first),
    .llr1_tag      (llr1_tag),
    .llr1_data     (llr1_data),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_first     (dec_first),
    .dec_last      (dec_last),
    .dec_data      (dec_data),
    .dec_status    (dec_status),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_si       (ring_si),
    .ring_so       (ring_so),
    .ring_capture  (ring_capture),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_select   (ring_select),
    .scan_en       (1'b0),
    .scan_in       (56'h0),
    .scan_out      (scan_out),
    .scan_ring_in  (1'b0),
    .scan_ring_out (scan_ring_out)
  );

  ldpc_llr_driver u_track0 (
    .core_clk (core_clk),
    .ready    (llr0_ready),
    .valid    (llr0_valid),
    .first    (llr0_first),
    .tag      (llr0_tag),
    .data     (llr0_data)
  );

  ldpc_llr_driver u_track1 (
    .core_clk (core_clk),
    .ready    (llr1_ready),
    .valid    (llr1_valid),
    .first    (llr1_first),
    .tag      (llr1_tag),
    .data     (llr1_data)
  );

  ldpc_dec_monitor u_monitor (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .dec_valid  (dec_valid),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .dec_data   (dec_data),
    .dec_status (dec_status),
    .dec_ready  (dec_ready)
  );

  ldpc_ring_driver u_ring (
    .ring_clk     (ring_clk),
    .ring_so      (ring_so),
    .ring_si      (ring_si),
    .ring_capture (ring_capture),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_select  (ring_select)
  );

  // core clock from the period plusarg; ring clock at 50 MHz with an unrelated phase
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(negedge core_clk) cycle++;

  // reset checks

  int core_since_fall = 0;
  int core_since_rise = 0;
  bit core_pin_high = 1;
  int ring_since_fall = 0;
  int ring_since_rise = 0;
  bit ring_pin_high = 1;

  // count samples of each pin since its last edges
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_pin_high) core_since_fall = 0;
      core_pin_high = 0;
      core_since_rise = 0;
    end else begin
      core_pin_high = 1;
      if (core_since_rise < 1_000_000) core_since_rise++;
    end
    if (core_since_fall < 1_000_000) core_since_fall++;

    // outputs of the core held while it is in reset
    if (core_since_fall >= RESET_ENTRY_SAMPLES && (!core_rst_n || core_since_rise <= RESET_EXIT_SAMPLES)) begin
      if (llr0_ready || llr1_ready || dec_valid)
        fail($sformatf("core in reset but llr0_ready %0b llr1_ready %0b dec_valid %0b", llr0_ready, llr1_ready, dec_valid));
    end

    // the schedule loader runs after every core reset and holds the inputs
    if (core_rst_n && core_since_rise > RESET_EXIT_SAMPLES && core_since_rise <= LOADER_SAMPLES && (llr0_ready || llr1_ready))
      fail($sformatf("LLR input ready %0d cycles after the core reset, while the schedule loader runs", core_since_rise));
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_pin_high) ring_since_fall = 0;
      ring_pin_high = 0;
      ring_since_rise = 0;
    end else begin
      ring_pin_high = 1;
      if (ring_since_rise < 1_000_000) ring_since_rise++;
    end
    if (ring_since_fall < 1_000_000) ring_since_fall++;

    if (ring_since_fall >= RESET_ENTRY_SAMPLES && (!ring_rst_n || ring_since_rise <= RESET_EXIT_SAMPLES) && ring_so)
      fail("ring in reset but ring_so is 1");
  end

  // stimulus

  // channel LLRs of every case, bit 288 marks lines that the files did not fill
  logic [288:0] channel [CASES * CASE_SLOTS * BEATS];

  initial begin
    for (int id = 0; id < CASES; id++) begin
      automatic int base = id * CASE_SLOTS * BEATS;
      automatic int codewords = case_codewords(case_t'(id));
      automatic string file = {"tests/cases/", case_name(case_t'(id)), "/llr.hex"};
      for (int i = base; i < base + CASE_SLOTS * BEATS; i++) channel[i] = {1'b1, 288'h0};
      $readmemh(file, channel, base, base + codewords * BEATS - 1);
      for (int i = base; i < base + codewords * BEATS; i++)
        if (channel[i][288]) begin
          fail($sformatf("%s has fewer than %0d lines", file, codewords * BEATS));
          break;
        end
    end
  end

  // SCHED node words of the cases that rewrite the schedule, bit 44 marks unfilled lines
  localparam int SCHEDULE_WRITES_MAX = 8;
  localparam case_t SCHEDULE_CASES [2] = '{CASE_HEAVY_COLUMN, CASE_SPECULATION_SCHEDULE};
  logic [44:0] schedule_words [CASES][SCHEDULE_WRITES_MAX];
  int schedule_writes [CASES];

  initial begin
    logic [44:0] lines [SCHEDULE_WRITES_MAX];
    foreach (SCHEDULE_CASES[k]) begin
      automatic case_t id = SCHEDULE_CASES[k];
      automatic string file = {"tests/cases/", case_name(id), "/sched.hex"};
      automatic int writes = 0;
      foreach (lines[i]) lines[i] = {1'b1, 44'h0};
      $readmemh(file, lines);
      while (writes < SCHEDULE_WRITES_MAX && !lines[writes][44]) writes++;
      for (int i = writes; i < SCHEDULE_WRITES_MAX; i++)
        if (!lines[i][44]) fail($sformatf("%s line %0d follows an unfilled line", file, i + 1));
      if (writes == 0) fail($sformatf("%s has no schedule write", file));
      for (int i = 0; i < writes; i++)
        if (lines[i][43] !== 1'b1 || lines[i][42:40] > 3'd5)
          fail($sformatf("%s line %0d is not a write to partitions 0 to 5", file, i + 1));
      schedule_words[id] = lines;
      schedule_writes[id] = writes;
    end
  end

  // One process expands codewords into beats, so that each call of send stays small.
  int next_serial = 0;
  int ignored;
  case_t source_id;
  int source_index;
  bit source_track0;
  bit source_track1;
  bit source_expected;
  int source_inner_first;
  bit source_busy = 0;
  event source_start;

  initial begin
    forever begin
      @(source_start);
      begin
        automatic int serial = next_serial++;
        automatic logic [1:0] tag = 2'(serial);
        automatic int base = (int'(source_id) * CASE_SLOTS + source_index) * BEATS;
        if (source_index >= case_codewords(source_id))
          abort($sformatf("%s has no codeword %0d", case_name(source_id), source_index));
        for (int g = 0; g < BEATS; g++) begin
          automatic logic first = (g == 0) || ($urandom_range(99) < source_inner_first);
          automatic logic [1:0] beat_tag = (g == 0) ? tag : 2'($urandom);
          if (source_track0) u_track0.push(first, beat_tag, track_data(channel[base + g][287:0], 0), serial, g);
          if (source_track1) u_track1.push(first, beat_tag, track_data(channel[base + g][287:0], 1), serial, g);
        end
        if (source_expected) u_monitor.expect_codeword(serial, source_id, source_index);
      end
      source_busy = 0;
    end
  end

  // Queue one codeword on the chosen tracks. Tags on later beats are random, since only beat 0's is read.
  task automatic send(input case_t id, input int index, output int serial, input bit track0 = 1, input bit track1 = 1,
                      input bit expected = 1, input int inner_first_percent = 0);
    serial = next_serial;
    source_id = id;
    source_index = index;
    source_track0 = track0;
    source_track1 = track1;
    source_expected = expected;
    source_inner_first = inner_first_percent;
    source_busy = 1;
    ->source_start;
    wait (!source_busy);
  endtask

  // beats outside any codeword
  function automatic void send_filler(bit track0, bit track1, int beats, bit random_first);
    for (int i = 0; i < beats; i++) begin
      logic first = random_first ? 1'($urandom) : 1'b0;
      if (track0) u_track0.push(first, 2'($urandom), u_track0.noise(), -1, 0);
      if (track1) u_track1.push(first, 2'($urandom), u_track1.noise(), -1, 0);
    end
  endfunction

  function automatic void set_traffic(int gap0, int gap1, int hold0, int hold1, int ready_percent);
    u_track0.gap_percent = gap0;
    u_track1.gap_percent = gap1;
    u_track0.hold_cycles = hold0;
    u_track1.hold_cycles = hold1;
    u_monitor.ready_percent = ready_percent;
    u_monitor.ready_hold = 0;
  endfunction

  function automatic void note(string text);
    step = text;
    $display("%0t ns: %s", $realtime, text);
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_loaded(int serial, int limit = 40_000);
    int waited = 0;
    while (!(load_tracks_done.exists(serial) && load_tracks_done[serial] == 2)) begin
      @(posedge core_clk);
      if (++waited > limit) abort($sformatf("codeword %0d not loaded after %0d cycles", serial, limit));
    end
  endtask

  task automatic wait_started(int serial, int limit = 40_000);
    int waited = 0;
    while (!load_first_cycle.exists(serial)) begin
      @(posedge core_clk);
      if (++waited > limit) abort($sformatf("codeword %0d not started after %0d cycles", serial, limit));
    end
  endtask

  task automatic wait_first_valid(int serial, int limit = 40_000);
    int waited = 0;
    while (!u_monitor.first_valid_cycle.exists(serial)) begin
      @(posedge core_clk);
      if (++waited > limit) abort($sformatf("codeword %0d has no decision word after %0d cycles", serial, limit));
    end
  endtask

  task automatic wait_last_offered(int limit = 40_000);
    int waited = 0;
    do begin
      @(posedge core_clk);
      if (++waited > limit) abort($sformatf("no last word offered after %0d cycles", limit));
    end while (!(dec_valid && dec_last));
  endtask

  task automatic wait_done(int serial, int limit = 60_000);
    int waited = 0;
    while (u_monitor.completed_serial < serial) begin
      @(posedge core_clk);
      if (++waited > limit) abort($sformatf("codeword %0d not finished after %0d cycles", serial, limit));
    end
  endtask

  task automatic wait_all(int limit = 150_000);
    int waited = 0;
    while (u_monitor.outstanding() > 0) begin
      @(posedge core_clk);
      if (++waited > limit) abort($sformatf("%0d codewords still expected after %0d cycles", u_monitor.outstanding(), limit));
    end
  endtask

  function automatic longint decode_cycles(int serial);
    if (!u_monitor.first_valid_cycle.exists(serial) || !load_last_cycle.exists(serial)) return -1;
    return u_monitor.first_valid_cycle[serial] - load_last_cycle[serial];
  endfunction

  function automatic real cycle_ns(longint at);
    return (real'(at) + 0.5) * core_period;
  endfunction

  // resets

  // The pin is sampled low on exactly the given number of rising edges.
  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    int lost;
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    lost = (u_track0.accepted_serial > u_track1.accepted_serial) ? u_track0.accepted_serial : u_track1.accepted_serial;
    u_monitor.core_reset_done(lost);
  endtask

  task automatic ring_reset(int cycles = RING_RESET_CYCLES);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    u_ring.selected = '0;

    // ring operations are ignored until the reset has left the synchronizer
    repeat (RESET_EXIT_SAMPLES + 1) @(posedge ring_clk);
  endtask

  task automatic both_resets();
    fork
      core_reset();
      ring_reset();
    join
  endtask

  // The ring side of the command handshakes ignores updates until the core reset has left its synchronizer.
  task automatic wait_ring_side();
    repeat (RESET_EXIT_SAMPLES + 1) @(posedge ring_clk);
  endtask

  // ring commands

  localparam int POLLS = 60;

  task automatic command(int node, node_value_t value, int waiting_bit);
    logic [31:0] status;
    u_ring.write_node(node, value);
    u_ring.wait_commands(32'(1) << waiting_bit, POLLS, status);
  endtask

  task automatic write_ctrl(int limit, bit early);
    command(NODE_CTRL, node_value_t'({early, 6'(limit)}), STATUS_CTRL_WAITING);
  endtask

  task automatic check_node(int node, node_value_t expected, int width, string what);
    node_value_t value;
    u_ring.read_node(node, value);
    value &= ~(node_value_t'('1) << width);
    if (value !== expected) fail($sformatf("%s reads %0h, expected %0h", what, value, expected));
  endtask

  function automatic node_value_t sched_command(bit write, int partition, int address, logic [31:0] data);
    return node_value_t'({write, 3'(partition), 8'(address), data});
  endfunction

  task automatic sched_read(int partition, int address, output logic [31:0] data);
    node_value_t value;
    command(NODE_SCHED, sched_command(0, partition, address, '0), STATUS_SCHED_WAITING);
    u_ring.read_node(NODE_SCHED, value);
    if (value[43:32] !== {1'b0, 3'(partition), 8'(address)})
      fail($sformatf("SCHED capture shows command %03h, expected a read of partition %0d address %0d",
                     value[43:32], partition, address));
    data = value[31:0];
  endtask

  task automatic sched_write(int partition, int address, logic [31:0] data);
    command(NODE_SCHED, sched_command(1, partition, address, data), STATUS_SCHED_WAITING);
  endtask

  // shift in a case's schedule writes, then read the first entry back whole
  task automatic write_case_schedule(case_t id);
    logic [44:0] first = schedule_words[id][0];
    logic [31:0] readback;
    for (int i = 0; i < schedule_writes[id]; i++)
      command(NODE_SCHED, node_value_t'(schedule_words[id][i][43:0]), STATUS_SCHED_WAITING);
    sched_read(first[42:40], first[39:32], readback);
    if (readback !== first[31:0]) fail($sformatf("schedule entry reads %08h after writing %08h", readback, first[31:0]));
  endtask

  task automatic check_bist_result(string when);
    node_value_t value;
    u_ring.read_node(NODE_BIST, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0 || value[73:2] !== '0)
      fail($sformatf("BIST %s: done %0b running %0b fail bits %018h", when, value[0], value[1], value[73:2]));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int i = 0; i < POLLS; i++) begin
      u_ring.read_status(status);
      if (status[STATUS_VALID] && status[STATUS_IDLE] && status[28:25] == 4'b0000) return;
    end
    fail($sformatf("core not idle after %0d polls, STATUS %08h", POLLS, status));
  endtask

  // Poll STATUS until the core is idle with the expected count, then check the other fields.
  task automatic check_status_node(int count, logic [15:0] last);
    logic [31:0] status;
    for (int i = 0; i < 10; i++) begin
      u_ring.read_status(status);
      if (status[STATUS_VALID] && status[STATUS_IDLE] && status[23:16] == 8'(count)) break;
    end
    if (status !== {1'b0, 1'b1, 6'b000001, 8'(count), last})
      fail($sformatf("STATUS %08h, expected valid, idle, no command, count %0d and last status %04h", status, count, last));
  endtask

  // runs

  // noiseless and high-SNR codewords back to back
  task automatic run_clean();
    note("noiseless and high-SNR codewords back to back");
    for (int i = 0; i < 2; i++) send(CASE_NOISELESS, i, ignored);
    for (int i = 0; i < 4; i++) send(CASE_SNR_HIGH, i, ignored);
    wait_all();
    note("STATUS after six codewords");
    check_status_node(6, u_monitor.last_status);
  endtask

  task automatic run_noise();
    set_traffic(10, 10, 0, 3, 90);
    note("mid-SNR, low-SNR and message-cap codewords with light gaps");
    send(CASE_SNR_MID, 0, ignored);
    send(CASE_SNR_LOW, 0, ignored);
    send(CASE_MESSAGE_CAP, 0, ignored);
    wait_all();
  endtask

  // Power virus: the one-iteration decode time against the 30-iteration one gives the iteration time. Both
  // are taken on codewords that waited behind another one, so that their skew FIFOs are equally full when
  // their last beat is accepted.
  task automatic run_workload();
    int from_idle;
    int one;
    int virus [3];
    longint d1;
    longint d30 = 0;
    longint iteration;
    node_values_t preset = '0;

    note("limit 1, early termination off");
    write_ctrl(1, 0);

    // raise limit 30 while the second one-iteration codeword decodes, so that it waits for that codeword alone
    preset[NODE_CTRL] = node_value_t'({1'b0, 6'd30});
    u_ring.preload(5'b00001, preset);

    note("two one-iteration virus codewords, then three 30-iteration ones with no gaps");
    send(CASE_VIRUS_ONE, 0, from_idle);
    send(CASE_VIRUS_ONE, 0, one);
    for (int i = 0; i < 3; i++) send(CASE_VIRUS, i, virus[i]);
    wait_loaded(one);
    if (u_monitor.first_valid_cycle.exists(one)) abort("the limit-30 command came after the one-iteration decode");
    u_ring.update_now();
    wait_all();

    d1 = decode_cycles(one);
    $display("decode time, 1 iteration: %0d cycles, %0d cycles from idle", d1, decode_cycles(from_idle));
    for (int i = 0; i < 3; i++) begin
      longint d = decode_cycles(virus[i]);
      $display("decode time, 30 iterations, codeword %0d: %0d cycles", virus[i], d);
      if (d > d30) d30 = d;
    end
    if (d1 <= 0 || d30 <= d1) abort("decode times not measured");
    iteration = (d30 - d1 + 28) / 29;
    $display("FIGURE iteration_cycles %0d", iteration);
    $display("FIGURE load_cycles %0d", load_last_cycle[from_idle] - load_first_cycle[from_idle] + 1);
    $display("FIGURE decode_cycles %0d", d30);
    // power window from the first virus decode's start to the last one's end
    $display("FIGURE virus_start_ns %0.1f", cycle_ns(load_last_cycle[virus[0]]));
    $display("FIGURE virus_end_ns %0.1f", cycle_ns(u_monitor.first_valid_cycle[virus[2]]));
    if (iteration > 420) fail($sformatf("an iteration takes %0d cycles, over the 420-cycle target", iteration));
  endtask

  task automatic run_bist();
    int first;
    int during;
    int after;
    logic [31:0] status;
    node_values_t preset = '0;
    node_value_t bist;
    int offsets [2] = '{1000, 3000};

    note("BIST from idle, with a codeword offered behind it");
    u_ring.write_node(NODE_BIST, node_value_t'(1));
    send(CASE_SNR_HIGH, 0, first);
    u_ring.read_status(status);
    if (!status[STATUS_BIST_BUSY]) fail($sformatf("STATUS %08h does not show the BIST just started", status));
    u_ring.wait_commands(32'(1) << STATUS_BIST_BUSY, POLLS, status);
    check_bist_result("from idle");
    wait_done(first);

    note("BIST start written while a codeword decodes, decisions held back");
    preset[NODE_BIST] = node_value_t'(1);
    u_ring.preload(5'b10000, preset);
    u_monitor.ready_hold = 1;
    send(CASE_SNR_HIGH, 1, during);
    send(CASE_SNR_HIGH, 2, after);
    wait_loaded(during);
    u_ring.update_now();
    u_ring.read_status(status);
    if (!status[STATUS_BIST_BUSY]) fail($sformatf("STATUS %08h does not show the BIST command waiting", status));
    u_ring.read_node(NODE_BIST, bist);
    if (bist[1] !== 1'b0 || bist[0] !== 1'b1)
      fail($sformatf("BIST started during decoding (done %0b running %0b)", bist[0], bist[1]));
    wait_first_valid(during);
    u_ring.read_node(NODE_BIST, bist);
    if (bist[1] !== 1'b0) fail("BIST started before the codeword was unloaded");

    note("decisions released, BIST runs after the unload");
    u_monitor.ready_hold = 0;
    u_monitor.ready_percent = 70;
    wait_done(during);
    u_ring.wait_commands(32'(1) << STATUS_BIST_BUSY, POLLS, status);
    check_bist_result("after deferral");
    wait_done(after);

    // The first reset falls in the March C- run and the second in the reload after it.
    u_monitor.ready_percent = 100;
    foreach (offsets[i]) reset_in_bist(offsets[i]);

    note("BIST after the cut runs, with a codeword offered behind it");
    u_ring.write_node(NODE_BIST, node_value_t'(1));
    send(CASE_SNR_HIGH, 0, first);
    u_ring.wait_commands(32'(1) << STATUS_BIST_BUSY, POLLS, status);
    check_bist_result("after the cut runs");
    wait_done(first);
  endtask

  // A core reset cuts a BIST the given number of cycles after its start. It clears the BIST capture, and
  // the loader writes the default tables over whatever the cut run left in the schedule SRAMs.
  task automatic reset_in_bist(int offset);
    int serial;

    note($sformatf("core reset %0d cycles after a BIST start", offset));
    u_ring.write_node(NODE_BIST, node_value_t'(1));
    wait_cycles(offset);
    if (llr0_ready || llr1_ready) fail("LLR input ready just before the core reset, so no BIST or reload was running");
    core_reset();
    wait_ring_side();
    check_reset_report(1, "after a core reset in a BIST");
    clear_reset_report();
    check_core_defaults($sformatf("after a core reset %0d cycles into a BIST", offset));

    note("codeword after the reset in the BIST");
    send(CASE_SNR_HIGH, 3, serial);
    wait_done(serial);
  endtask

  task automatic run_ring();
    logic [4:0] mask;
    int length;
    logic so;
    logic [31:0] status;
    logic [31:0] entry;
    logic [31:0] original;
    logic [31:0] readback;
    logic [104:0] bad_order;
    logic [4:0] patterns [2] = '{5'b10110, 5'b01001};
    node_values_t preset = '0;
    int first;
    int second;

    note("STATUS after reset");
    for (int i = 0; i < 4; i++) begin
      u_ring.read_status(status);
      if (status[STATUS_VALID] && status[STATUS_IDLE]) break;
    end
    if (status !== 32'h4100_0000) fail($sformatf("STATUS %08h after reset, expected 41000000", status));

    note("node-select register");
    foreach (patterns[i]) begin
      logic [4:0] pattern = patterns[i];
      u_ring.write_select(pattern);
      u_ring.read_select(mask);
      if (mask !== pattern) fail($sformatf("node-select reads %05b after writing %05b", mask, pattern));
    end

    note("chain lengths");
    u_ring.measure_bypass(length);
    if (length != 5) fail($sformatf("bypass chain is %0d bits, expected 5", length));
    u_ring.measure_chain(5'b00001, length);
    if (length != 12) fail($sformatf("chain with CTRL selected is %0d bits, expected 12", length));

    note("CTRL write and read-back");
    check_node(NODE_CTRL, node_value_t'(CTRL_DEFAULT), 8, "CTRL after reset");
    command(NODE_CTRL, node_value_t'(8'h89), STATUS_CTRL_WAITING);
    check_node(NODE_CTRL, node_value_t'(8'h09), 8, "CTRL after writing limit 9, early termination off");

    note("cycles with two or more operations");
    u_ring.write_select(5'b00001);
    for (int i = 0; i < 5; i++) u_ring.cycle_op(1, 0, 1, 0, i[0], so);
    u_ring.cycle_op(1, 0, 1, 1, 0, so);
    u_ring.cycle_op(1, 1, 1, 0, 0, so);
    u_ring.cycle_op(1, 1, 0, 1, 0, so);
    u_ring.cycle_op(1, 1, 1, 1, 0, so);
    for (int i = 0; i < 5; i++) begin
      u_ring.cycle_op(1, 0, 1, 0, 0, so);
      mask[i] = so;
    end
    u_ring.release_controls(so);
    if (mask !== 5'b01010) fail($sformatf("node-select shift register reads %05b, expected 01010 untouched", mask));
    u_ring.read_select(mask);
    if (mask !== 5'b00001) fail($sformatf("node-select register reads %05b, expected 00001", mask));
    preset[NODE_CTRL] = node_value_t'(8'h03);
    u_ring.preload(5'b00001, preset);
    u_ring.cycle_op(0, 0, 1, 1, 0, so);
    u_ring.cycle_op(0, 1, 0, 1, 0, so);
    u_ring.cycle_op(0, 1, 1, 1, 0, so);
    u_ring.release_controls(so);
    u_ring.read_status(status);
    if (status[STATUS_CTRL_WAITING]) fail("a cycle with two operations raised a CTRL command");
    check_node(NODE_CTRL, node_value_t'(8'h09), 8, "CTRL after cycles with two operations");
    write_ctrl(30, 1);

    note("ORDER refuses a non-permutation");
    bad_order = default_order();
    bad_order[5*20 +: 5] = 5'd0;
    command(NODE_ORDER, node_value_t'(bad_order), STATUS_ORDER_WAITING);
    u_ring.read_status(status);
    if (!status[STATUS_REFUSED]) fail($sformatf("STATUS %08h does not show the refused order", status));

    note("default schedule entry");
    sched_read(2, 5 * 8 + 4, readback);
    if (readback[13:0] !== schedule_entry(2, 5, 4)[13:0])
      fail($sformatf("schedule entry of partition 2 layer 5 slot 4 is %08h, expected column and shift %04h",
                     readback, schedule_entry(2, 5, 4)[13:0]));

    // The order check runs for 21 cycles, and the last read must still show in the SCHED capture after it.
    note("SCHED capture kept across a refused order");
    bad_order = default_order();
    bad_order[0 +: 5] = 5'd1;
    command(NODE_ORDER, node_value_t'(bad_order), STATUS_ORDER_WAITING);
    u_ring.read_status(status);
    if (!status[STATUS_REFUSED]) fail($sformatf("STATUS %08h does not show the second refused order", status));
    check_node(NODE_SCHED, sched_command(0, 2, 5 * 8 + 4, readback), 44, "SCHED capture after an order command");

    // The changed entry has a new shift, so applying it during the decode would corrupt the codeword.
    note("ORDER and SCHED written while a codeword decodes, and the refused order left unchanged");
    sched_read(0, 0, original);
    if (original[13:0] !== schedule_entry(0, 0, 0)[13:0])
      fail($sformatf("schedule entry of partition 0 layer 0 slot 0 is %08h, expected column and shift %04h",
                     original, schedule_entry(0, 0, 0)[13:0]));
    entry = {18'h2a5a5, 8'((original[13:6] + 1) % 144), original[5:0]};
    preset = '0;
    preset[NODE_ORDER] = node_value_t'(hazard_order());
    preset[NODE_SCHED] = sched_command(1, 0, 0, entry);
    u_ring.preload(5'b01100, preset);
    u_monitor.ready_hold = 1;
    send(CASE_SNR_HIGH, 0, first);
    wait_loaded(first);
    u_ring.update_now();
    u_ring.read_status(status);
    if (!status[STATUS_ORDER_WAITING] || !status[STATUS_SCHED_WAITING])
      fail($sformatf("STATUS %08h does not show ORDER and SCHED waiting during decoding", status));
    u_monitor.ready_hold = 0;
    wait_done(first);
    u_ring.wait_commands(32'h0c00_0000, POLLS, status);
    if (status[STATUS_REFUSED]) fail("a valid order left the refused bit set");
    sched_read(0, 0, readback);
    if (readback !== entry) fail($sformatf("schedule entry reads %08h after the deferred write of %08h", readback, entry));
    sched_write(0, 0, original);

    // There are no partitions 6 and 7, so these commands must complete and leave every table as it was.
    note("SCHED writes to partitions 6 and 7 and a read of partition 7");
    sched_write(6, 0, entry);
    sched_write(7, 0, entry);
    sched_read(7, 0, readback);

    // the restored entry and the new order both show in the next codeword's decisions
    note("next codeword in the new order");
    send(CASE_HAZARD, 1, second);
    wait_done(second);
  endtask

  task automatic run_hazard();
    int base;
    int near;
    int heavy;
    int serial [1];
    longint d_base;
    longint total_stall = 0;
    int total_iterations = 0;

    note("one-iteration reference decode in the default order");
    send(CASE_NOISELESS, 0, base);
    wait_done(base);
    d_base = decode_cycles(base);

    note("hazard order");
    command(NODE_ORDER, node_value_t'(hazard_order()), STATUS_ORDER_WAITING);
    check_node(NODE_ORDER, node_value_t'(hazard_order()), 105, "ORDER");
    send(CASE_HAZARD, 0, serial[0]);
    wait_all();

    // stalls are what the decode takes beyond the reference plus 420 cycles for each further iteration
    foreach (serial[i]) begin
      int iterations = u_monitor.status_of[serial[i]][5:0];
      longint stall = decode_cycles(serial[i]) - d_base - longint'(iterations - 1) * 420;
      $display("codeword %0d: %0d iterations in %0d cycles, %0d stall cycles", serial[i], iterations,
               decode_cycles(serial[i]), stall);
      if (stall <= 0) fail($sformatf("hazard order codeword %0d shows no stall", serial[i]));
      total_stall += stall;
      total_iterations += iterations;
    end
    $display("FIGURE hazard_stall_cycles %0d", total_stall);
    $display("FIGURE hazard_iteration_cycles %0d", 420 + (total_stall + total_iterations - 1) / total_iterations);

    // Layer 6 waits for a write of layer 0 that lands a few cycles after its first check, so the hold is short.
    note("order with layer 6 two places after layer 0");
    command(NODE_ORDER, node_value_t'(near_hazard_order()), STATUS_ORDER_WAITING);
    check_node(NODE_ORDER, node_value_t'(near_hazard_order()), 105, "ORDER");
    send(CASE_NEAR_HAZARD, 0, near);
    wait_done(near);

    // The changed code decodes bit-exactly only if every written column and shift is used.
    note($sformatf("default order, schedule rewritten by %0d SCHED writes", schedule_writes[CASE_HEAVY_COLUMN]));
    command(NODE_ORDER, node_value_t'(default_order()), STATUS_ORDER_WAITING);
    write_case_schedule(CASE_HEAVY_COLUMN);
    send(CASE_HEAVY_COLUMN, 0, heavy);
    wait_done(heavy);
  endtask

  // Decisions held back while the next codeword loads, so that no word comes from its channel data.
  task automatic run_backpressure();
    int a;
    int b;
    set_traffic(20, 20, 0, 5, 100);
    u_monitor.ready_hold = 1;

    note("decisions held while the next codeword loads");
    send(CASE_SNR_HIGH, 0, a, 1, 1, 1, 2);
    send(CASE_SNR_HIGH, 1, b, 1, 1, 1, 2);
    wait_first_valid(a);
    wait_cycles(1500);
    u_monitor.ready_hold = 0;
    u_monitor.ready_percent = 40;
    for (int i = 0; u_monitor.completed_serial < a && u_monitor.word < 200; i++) begin
      if (i > 20_000) abort("the unload stalled under backpressure");
      wait_cycles(1);
    end
    u_monitor.ready_hold = 1;
    wait_cycles(800);
    u_monitor.ready_hold = 0;
    u_monitor.ready_percent = 70;
    wait_done(b);

    note("tags realign the tracks between codewords");
    set_traffic(5, 5, 3, 0, 80);
    send(CASE_SNR_HIGH, 2, ignored, 1, 0, 0);
    send_filler(0, 1, 3, 0);
    send(CASE_SNR_HIGH, 3, ignored);
    send(CASE_NOISELESS, 0, ignored, 0, 1, 0);
    send(CASE_NOISELESS, 1, ignored);
    wait_all();
  endtask

  // A core reset cuts a codeword the given number of cycles after its last beat, with layers and column
  // writes in flight. Every default is back afterwards, and the next codeword decodes with them.
  task automatic reset_in_decode(int offset);
    int cut;
    int survivor;

    note($sformatf("core reset %0d cycles into a decode", offset));
    send(CASE_SNR_LOW, 0, cut);
    wait_loaded(cut);
    wait_cycles(offset);
    if (u_monitor.first_valid_cycle.exists(cut)) abort($sformatf("codeword %0d decoded before the core reset", cut));
    core_reset();
    wait_ring_side();
    check_reset_report(1, "after a core reset in a decode");
    clear_reset_report();
    check_core_defaults($sformatf("after a core reset %0d cycles into a decode", offset));

    note("codeword after the reset in the decode");
    send(CASE_SNR_HIGH, 1, survivor);
    wait_done(survivor);
  endtask

  task automatic run_core_reset();
    int start;
    int serial;
    int survivor;
    logic [31:0] entry;
    logic [31:0] readback;
    int offsets [2] = '{150, 2950};

    note("core reset in mid-load with skewed tracks");
    set_traffic(10, 10, 0, 6, 100);
    start = u_track0.accepted;
    send(CASE_SNR_HIGH, 0, serial);
    send(CASE_SNR_HIGH, 1, survivor);
    for (int i = 0; u_track0.accepted < start + 300; i++) begin
      if (i > 20_000) abort("track 0 stalled before the core reset");
      wait_cycles(1);
    end
    core_reset();
    wait_done(survivor);

    note("core reset in mid-unload");
    set_traffic(0, 0, 0, 0, 50);
    send(CASE_NOISELESS, 0, serial);
    wait_first_valid(serial);
    for (int i = 0; u_monitor.word < 100; i++) begin
      if (i > 20_000) abort("the unload stalled before the core reset");
      wait_cycles(1);
    end
    core_reset();
    note("codeword offered in the first cycle after the reset");
    send(CASE_NOISELESS, 1, survivor);
    wait_done(survivor);

    note("core reset between the tracks' first beats, track 0 ahead");
    set_traffic(0, 0, 0, 0, 100);
    u_track1.paused = 1;
    send(CASE_SNR_HIGH, 2, serial);
    send(CASE_NOISELESS, 0, survivor);
    wait_started(serial);
    wait_cycles(4);
    core_reset();
    u_track1.paused = 0;
    wait_done(survivor);

    note("core reset between the tracks' first beats, track 1 ahead");
    u_track0.paused = 1;
    send(CASE_NOISELESS, 1, serial);
    send(CASE_SNR_HIGH, 3, survivor);
    wait_started(serial);
    wait_cycles(4);
    core_reset();
    u_track0.paused = 0;
    wait_done(survivor);

    // set values that a core reset must undo, and a SCHED capture that it must clear
    note("CTRL, ORDER and a schedule entry changed before a decode");
    set_traffic(0, 0, 0, 0, 100);
    write_ctrl(30, 0);
    command(NODE_ORDER, node_value_t'(hazard_order()), STATUS_ORDER_WAITING);
    entry = schedule_entry(0, 20, 5);
    entry[31:6] = {18'h2d2d2, 8'((entry[13:6] + 7) % 144)};
    sched_write(0, 20 * 8 + 5, entry);
    sched_read(0, 20 * 8 + 5, readback);
    if (readback !== entry) fail($sformatf("schedule entry reads %08h after writing %08h", readback, entry));

    // The first reset falls in the first iteration and the second seven iterations in.
    foreach (offsets[i]) reset_in_decode(offsets[i]);

    note("schedule entry after the resets");
    sched_read(0, 20 * 8 + 5, readback);
    if (readback[13:0] !== schedule_entry(0, 20, 5)[13:0])
      fail($sformatf("entry of partition 0 layer 20 slot 5 reads %08h after the resets, expected the default %04h",
                     readback, schedule_entry(0, 20, 5)[13:0]));

    note("clean codewords after the resets");
    set_traffic(5, 5, 2, 0, 90);
    send(CASE_SNR_HIGH, 0, ignored);
    send(CASE_NOISELESS, 0, ignored);
    wait_all();

    run_reset_status();
  endtask

  // Drive random ring shifts with no update, and random beats when a core reset follows to clear them.
  task automatic random_activity(int ring_cycles, bit beats);
    logic so;
    set_traffic(30, 30, 0, 0, 50);
    if (beats) send_filler(1, 1, 300, 1);
    u_ring.write_select(5'($urandom));
    for (int i = 0; i < ring_cycles; i++) u_ring.cycle_op(1'($urandom), 1'($urandom), 1'($urandom), 0, 1'($urandom), so);
    u_ring.release_controls(so);
  endtask

  function automatic void drop_traffic();
    u_track0.flush();
    u_track1.flush();
  endfunction

  task automatic check_ring_after_reset();
    logic [4:0] mask;
    int length;
    u_ring.read_select(mask);
    if (mask !== 5'b00000) fail($sformatf("node-select reads %05b after the ring reset", mask));
    u_ring.measure_bypass(length);
    if (length != 5) fail($sformatf("bypass chain is %0d bits after the ring reset", length));
  endtask

  task automatic run_ring_reset();
    logic so;
    logic [31:0] status;
    logic [4:0] mask;
    logic [4:0] kept;
    node_value_t value;
    node_values_t preset = '0;
    int serial;
    int offsets [4] = '{-6, 3, 40, 90};

    note("ring reset in the middle of a CTRL shift");
    u_ring.use_nodes(5'b00001);
    for (int i = 0; i < 6; i++) u_ring.cycle_op(0, 0, 1, 0, i[0], so);
    fork
      ring_reset();
      for (int i = 0; i < 8; i++) u_ring.cycle_op(0, 0, 1, 0, 1, so);
    join
    u_ring.release_controls(so);
    check_ring_after_reset();
    u_ring.wait_commands(32'h1e00_0000, POLLS, status);
    check_node(NODE_CTRL, node_value_t'(CTRL_DEFAULT), 8, "CTRL after a ring reset in mid-shift");

    note("ring reset while the core runs a BIST");
    u_ring.write_node(NODE_BIST, node_value_t'(1));
    u_ring.idle(30);
    ring_reset();
    u_ring.wait_commands(32'h0000_0000, POLLS, status);
    u_ring.read_node(NODE_BIST, value);
    if (value[1] && !status[STATUS_BIST_BUSY])
      fail($sformatf("STATUS %08h has bit 28 clear while the BIST still runs after the ring reset", status));
    wait_idle();
    check_bist_result("after a ring reset during the run");
    send(CASE_NOISELESS, 0, serial);
    wait_done(serial);

    note("ring reset while a CTRL command waits for a decode");
    preset[NODE_CTRL] = node_value_t'({1'b0, 6'd3});
    u_ring.preload(5'b00001, preset);
    send(CASE_NOISELESS, 1, serial);
    wait_loaded(serial);
    u_ring.update_now();
    ring_reset();
    wait_done(serial);
    u_ring.wait_commands(32'h1e00_0000, POLLS, status);
    check_node(NODE_CTRL, node_value_t'(CTRL_DEFAULT), 8, "CTRL after a ring reset dropped the waiting command");
    write_ctrl(5, 1);

    note("both resets together from a random state");
    random_activity(40, 1);
    drop_traffic();
    both_resets();
    check_ring_after_reset();
    u_ring.wait_commands(32'h1e00_0000, POLLS, status);
    check_status_node(0, 16'h0000);
    check_node(NODE_CTRL, node_value_t'(CTRL_DEFAULT), 8, "CTRL after both resets");
    set_traffic(0, 0, 0, 0, 100);
    send(CASE_NOISELESS, 0, serial);
    wait_done(serial);

    note("core reset alone from a random state");
    write_ctrl(5, 1);
    random_activity(40, 1);
    u_ring.read_select(mask);
    drop_traffic();
    core_reset();
    u_ring.read_select(kept);
    if (kept !== mask) fail("the core reset changed the node-select register");
    u_ring.wait_commands(32'h1e00_0000, POLLS, status);
    check_node(NODE_CTRL, node_value_t'(CTRL_DEFAULT), 8, "CTRL after the core reset");
    set_traffic(0, 0, 0, 0, 100);
    send(CASE_NOISELESS, 1, serial);
    wait_done(serial);

    note("ring reset alone while a codeword decodes");
    write_ctrl(5, 1);
    send(CASE_NOISELESS, 0, serial);
    wait_loaded(serial);
    random_activity(10, 0);
    ring_reset();
    check_ring_after_reset();
    wait_done(serial);
    u_ring.wait_commands(32'h1e00_0000, POLLS, status);
    check_node(NODE_CTRL, node_value_t'({1'b1, 6'd5}), 8, "CTRL kept by the core across the ring reset");

    // A core reset restores the defaults whether or not the command was carried out before it.
    foreach (offsets[i]) begin
      logic [7:0] wanted = {2'b00, 6'(7 + i)};
      note($sformatf("core reset %0d cycles from a CTRL update", offsets[i]));
      preset = '0;
      preset[NODE_CTRL] = node_value_t'(wanted);
      u_ring.preload(5'b00001, preset);
      @(negedge ring_clk);
      fork
        u_ring.update_now();
        begin
          #(1.5 * RING_PERIOD + offsets[i] * core_period);
          core_reset();
        end
      join
      u_ring.wait_commands(32'h1e00_0000, POLLS, status);
      check_node(NODE_CTRL, node_value_t'(CTRL_DEFAULT), 8, $sformatf("CTRL after a core reset instead of %02h", wanted));
    end

    note("decoding after the resets");
    write_ctrl(30, 1);
    send(CASE_NOISELESS, 1, serial);
    wait_done(serial);
  endtask

  task automatic run_limits();
    int serial;

    note("limit 4, early termination off");
    write_ctrl(4, 0);
    for (int i = 0; i < 2; i++) begin
      send(CASE_LIMIT, i, serial);
      wait_done(serial);
      if (u_monitor.status_of[serial][7:0] !== 8'h04)
        fail($sformatf("status %04h, expected exactly 4 iterations with early termination off", u_monitor.status_of[serial]));
    end

    note("limit 0 is taken as 1");
    write_ctrl(0, 0);
    send(CASE_VIRUS_ONE, 0, serial);
    wait_done(serial);
    if (u_monitor.status_of[serial][5:0] !== 6'd1) fail("limit 0 did not run one iteration");

    note("early termination after two iterations");
    write_ctrl(30, 1);
    for (int i = 0; i < 2; i++) begin
      send(CASE_ET_STOP, i, serial);
      wait_done(serial);
      if (u_monitor.status_of[serial][7:0] !== 8'hc2)
        fail($sformatf("status %04h, expected a converged stop after 2 iterations", u_monitor.status_of[serial]));
    end

    run_cancel_hold();
  endtask

  // The first speculative layer after a converged iteration waits for a column of the layer two places before it,
  // first through the order and then through a schedule write.
  task automatic run_cancel_hold();
    note("limit 4, early termination on, layer 10 first and layer 0 last");
    write_ctrl(4, 1);
    command(NODE_ORDER, node_value_t'(speculation_order()), STATUS_ORDER_WAITING);
    check_node(NODE_ORDER, node_value_t'(speculation_order()), 105, "ORDER");
    for (int i = 0; i < 2; i++) send(CASE_SPECULATION_ORDER, i, ignored);
    wait_all();

    note("default order, layer 0 given a column of layer 19 by a SCHED write");
    command(NODE_ORDER, node_value_t'(default_order()), STATUS_ORDER_WAITING);
    write_case_schedule(CASE_SPECULATION_SCHEDULE);
    for (int i = 0; i < 2; i++) send(CASE_SPECULATION_SCHEDULE, i, ignored);
    wait_all();
  endtask

  // The last word waits for dec_ready with a nonzero status when the core reset falls. The monitor checks at every
  // edge that the status is 0 once dec_valid is.
  task automatic run_reset_status();
    int serial;
    logic [15:0] expected;

    set_traffic(0, 0, 0, 0, 100);
    u_monitor.hold_last = 1;
    for (int offset = 1; offset <= 20; offset++) begin
      note($sformatf("core reset %0d cycles after the last word is offered", offset));
      write_ctrl(1, 1);
      send(CASE_VIRUS_ONE, 0, serial);
      wait_last_offered();
      expected = {8'(u_monitor.count_since_reset), u_monitor.expected_status(CASE_VIRUS_ONE, 0)[7:0] | 8'h80};
      if (dec_ready) abort("dec_ready high on the held last word");
      if (dec_status !== expected) fail($sformatf("held last word shows status %04h, expected %04h", dec_status, expected));
      wait_cycles(offset - 1);
      core_reset();
      wait_ring_side();
    end
    u_monitor.hold_last = 0;

    note("codeword after the resets at the last word");
    send(CASE_NOISELESS, 0, serial);
    wait_done(serial);
  endtask

  task automatic run_sched_during_load();
    logic [31:0] entry;
    logic [31:0] readback;
    logic [31:0] status;
    node_values_t preset = '0;
    int serial;
    int first;
    int second;
    int third;

    note("schedule write raised while the loader runs after a core reset");
    entry = {18'h15a5a, schedule_entry(4, 7, 3)[13:0]};
    preset[NODE_SCHED] = sched_command(1, 4, 7 * 8 + 3, entry);
    u_ring.preload(5'b01000, preset);
    core_reset();
    wait_ring_side();
    u_ring.update_now();
    u_ring.wait_commands(32'(1) << STATUS_SCHED_WAITING, POLLS, status);
    sched_read(4, 7 * 8 + 3, readback);
    if (readback !== entry) fail($sformatf("schedule entry reads %08h, the write of %08h was lost to the loader", readback, entry));
    send(CASE_NOISELESS, 0, serial);
    wait_done(serial);

    // Both commands wait for the loader, so the write goes first and the BIST reload must undo it.
    note("schedule write and BIST raised together while the loader runs");
    entry = schedule_entry(1, 9, 2);
    entry[13:6] = 8'((entry[13:6] + 5) % 144);
    preset = '0;
    preset[NODE_SCHED] = sched_command(1, 1, 9 * 8 + 2, entry);
    preset[NODE_BIST] = node_value_t'(1);
    u_ring.preload(5'b11000, preset);
    core_reset();
    wait_ring_side();
    u_ring.update_now();
    u_ring.wait_commands(32'h1800_0000, POLLS, status);
    check_bist_result("after a schedule write");
    sched_read(1, 9 * 8 + 2, readback);
    if (readback[13:0] !== schedule_entry(1, 9, 2)[13:0])
      fail($sformatf("schedule entry reads %08h after the BIST, expected the default column and shift %04h",
                     readback, schedule_entry(1, 9, 2)[13:0]));

    note("order write pending under back-to-back traffic");
    preset = '0;
    preset[NODE_ORDER] = node_value_t'(hazard_order());
    u_ring.preload(5'b00100, preset);
    send(CASE_SNR_HIGH, 0, first);
    send(CASE_HAZARD, 0, second);
    send(CASE_SNR_HIGH, 1, third);
    wait_loaded(first);
    u_ring.update_now();

    note("order restore and BIST pending under back-to-back traffic");
    preset[NODE_ORDER] = node_value_t'(default_order());
    preset[NODE_BIST] = node_value_t'(1);
    u_ring.preload(5'b10100, preset);
    wait_loaded(second);
    if (u_monitor.first_valid_cycle.exists(second)) abort("the ring preload ended after the hazard-order decode");
    u_ring.update_now();
    wait_all();
    u_ring.wait_commands(32'h1e00_0000, POLLS, status);
    check_bist_result("between codewords");
  endtask

  // Values that a core reset leaves in every capture: nothing waiting or refused, no BIST run, no SCHED command.
  task automatic check_core_defaults(string when);
    logic [31:0] status;
    node_value_t value;
    for (int i = 0; i < 10; i++) begin
      u_ring.read_status(status);
      if (status[STATUS_VALID] && status[STATUS_IDLE]) break;
    end
    if (status !== 32'h4100_0000) fail($sformatf("STATUS %08h %s, expected 41000000", status, when));
    check_node(NODE_CTRL, node_value_t'(CTRL_DEFAULT), 8, $sformatf("CTRL %s", when));
    check_node(NODE_ORDER, node_value_t'(default_order()), 105, $sformatf("ORDER %s", when));
    check_node(NODE_SCHED, '0, 44, $sformatf("SCHED capture %s", when));
    u_ring.read_node(NODE_BIST, value);
    if (value[1:0] !== 2'b00) fail($sformatf("BIST done %0b running %0b %s", value[0], value[1], when));
  endtask

  // Two commands in a row, each carried out once: a repeat of the first would overwrite the second.
  task automatic check_commands_after(int first_limit, int second_limit);
    write_ctrl(first_limit, 0);
    check_node(NODE_CTRL, node_value_t'({1'b0, 6'(first_limit)}), 8, "CTRL after the first command");
    write_ctrl(second_limit, 1);
    check_node(NODE_CTRL, node_value_t'({1'b1, 6'(second_limit)}), 8, "CTRL after the second command");
  endtask

  // At power-up the core reset comes first and the ring reset much later, so the ring side's requests
  // hold their start values while the core runs.
  task automatic power_up_ring_late();
    ring_rst_n = 1;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    repeat (1500) @(posedge core_clk);
    ring_reset();
  endtask

  // clear the core reset report with a STATUS update of bit 31
  task automatic clear_reset_report();
    u_ring.write_node(NODE_STATUS, node_value_t'(32'h8000_0000));
    check_reset_report(0, "after a STATUS update with bit 31 set");
  endtask

  task automatic check_reset_report(bit expected, string when);
    logic [31:0] status;
    u_ring.read_status(status);
    if (status[STATUS_CORE_RESET] !== expected)
      fail($sformatf("STATUS %08h %s, expected bit 31 at %0b", status, when, expected));
  endtask

  // STATUS bit 31 reports a core reset until a ring reset or a STATUS update with bit 31 set clears it.
  task automatic reset_report();
    note("core reset report in STATUS bit 31");
    core_reset();
    wait_ring_side();
    check_reset_report(1, "right after a core reset");
    u_ring.write_node(NODE_STATUS, node_value_t'(32'h7fff_ffff));
    check_reset_report(1, "after a STATUS update with bit 31 clear");
    clear_reset_report();
    core_reset();
    wait_ring_side();
    check_reset_report(1, "after a second core reset");
    ring_reset();
    check_reset_report(0, "after a ring reset");
    wait_idle();
  endtask

  // A long core reset: the ring side ignores an update in it, while shift, capture and node-select still work.
  task automatic update_in_core_reset();
    logic [31:0] status;
    logic [4:0] mask;
    node_values_t preset = '0;
    note("CTRL update and node-select write during a long core reset");
    preset[NODE_CTRL] = node_value_t'({1'b0, 6'd9});
    u_ring.preload(5'b00001, preset);
    fork
      core_reset(4000);
      begin
        repeat (200) @(posedge core_clk);
        u_ring.update_now();
        u_ring.read_status(status);
        if (status[STATUS_CTRL_WAITING] || status[STATUS_VALID] || !status[STATUS_CORE_RESET])
          fail($sformatf("STATUS %08h in a core reset after a CTRL update, expected bits 25 and 30 clear, 31 set", status));
        u_ring.write_select(5'b10100);
        u_ring.read_select(mask);
        if (mask !== 5'b10100) fail($sformatf("node-select reads %05b in a core reset, expected 10100", mask));
      end
    join
    wait_ring_side();
    u_ring.wait_commands(32'h1e00_0000, POLLS, status);
    check_node(NODE_CTRL, node_value_t'(CTRL_DEFAULT), 8, "CTRL after an update ignored in a core reset");
    clear_reset_report();
  endtask

  // The loader's first write goes to partition 0 address 0, two cycles after the top leaves reset.
  task automatic first_loader_entry();
    logic [31:0] marker;
    logic [31:0] readback;
    note("first entry of the schedule loader after a core reset");
    marker = schedule_entry(0, 0, 0);
    marker[13:0] = marker[13:0] ^ 14'h2a55;
    sched_write(0, 0, marker);
    sched_read(0, 0, readback);
    if (readback !== marker) fail($sformatf("schedule entry 0 of partition 0 reads %08h, written %08h", readback, marker));
    core_reset();
    wait_ring_side();
    wait_idle();
    sched_read(0, 0, readback);
    if (readback[13:0] !== schedule_entry(0, 0, 0)[13:0])
      fail($sformatf("schedule entry 0 of partition 0 reads %08h after a core reset, expected the default %04h",
                     readback, schedule_entry(0, 0, 0)[13:0]));
    clear_reset_report();
  endtask

  // The offsets place the reset from before the update to after the acknowledge has dropped, and the status
  // handshake runs all the time, so its phases vary too.
  task automatic reset_sweep(bit core, bit ring, inout logic [7:0] previous);
    logic [31:0] status;
    node_value_t value;
    node_values_t preset;
    real offsets [8] = '{-27.0, -5.0, 4.0, 17.0, 41.0, 78.0, 126.0, 193.0};
    string kind = core ? (ring ? "both resets" : "core reset") : "ring reset";

    foreach (offsets[i]) begin
      logic [7:0] wanted = {2'b00, 6'(2 + i)};
      note($sformatf("%s %0.0f ns from a CTRL update", kind, offsets[i]));
      preset = '0;
      preset[NODE_CTRL] = node_value_t'(wanted);
      u_ring.preload(5'b00001, preset);
      @(negedge ring_clk);
      fork
        u_ring.update_now();
        begin
          #(1.5 * RING_PERIOD + offsets[i]);
          if (core && ring) both_resets();
          else if (core) core_reset();
          else ring_reset();
        end
      join
      if (core) wait_ring_side();
      u_ring.wait_commands(32'h1e00_0000, POLLS, status);
      u_ring.read_node(NODE_CTRL, value);
      if (core) begin
        logic [31:0] expected = ring ? 32'h4100_0000 : 32'hc100_0000;
        if (status !== expected) fail($sformatf("STATUS %08h after a %s, expected %08h", status, kind, expected));
        if (value[7:0] !== CTRL_DEFAULT) fail($sformatf("CTRL reads %02h after a %s, expected the default", value[7:0], kind));
        clear_reset_report();
      end else if (value[7:0] !== wanted && value[7:0] !== previous) begin
        fail($sformatf("CTRL reads %02h after a ring reset, expected %02h or %02h", value[7:0], wanted, previous));
      end
      check_commands_after(20 + i, 30 - i);
      previous = {2'b01, 6'(30 - i)};
    end
  endtask

  task automatic run_reset_handshake();
    logic [31:0] status;
    longint started;
    longint single;
    longint twice;
    logic [7:0] previous = {2'b01, 6'd30};

    note("power-up with the ring reset after the core reset");
    check_core_defaults("after power-up");
    check_commands_after(6, 30);

    note("BIST from idle");
    started = cycle;
    u_ring.write_node(NODE_BIST, node_value_t'(1));
    u_ring.wait_commands(32'(1) << STATUS_BIST_BUSY, POLLS, status);
    single = cycle - started;
    check_bist_result("from idle");

    // The BIST started before the ring reset completes, and the one raised after it must run in full.
    note("ring reset while a BIST runs, then a second BIST");
    started = cycle;
    u_ring.write_node(NODE_BIST, node_value_t'(1));
    u_ring.idle(20);
    ring_reset();
    u_ring.write_node(NODE_BIST, node_value_t'(1));
    u_ring.wait_commands(32'(1) << STATUS_BIST_BUSY, POLLS, status);
    twice = cycle - started;
    $display("BIST alone %0d cycles, two BIST runs across a ring reset %0d cycles", single, twice);
    if (twice < single + 1500) fail("the BIST raised after the ring reset did not run");
    check_bist_result("after the second run");

    reset_report();
    update_in_core_reset();
    first_loader_entry();

    reset_sweep(1, 0, previous);
    reset_sweep(0, 1, previous);
    reset_sweep(1, 1, previous);

    note("decoding after the resets");
    write_ctrl(30, 1);
    send(CASE_NOISELESS, 0, ignored);
    wait_all();
  endtask

  // main

  string test;
  real watchdog_ns;

  initial begin
    $timeformat(-9, 0, "", 0);
    if (!$value$plusargs("test=%s", test)) test = "clean";
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = (test == "reset_handshake") ? 600_000.0 : 250_000.0;
    $display("%0t ns: run %s, core clock %0.3f ns, ring clock %0.1f ns", $realtime, test, core_period, RING_PERIOD);

    // watchdog
    fork
      begin
        #(watchdog_ns);
        abort($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
      end
    join_none

    // reset both domains from time 0 at their minimum lengths
    if (test == "reset_handshake") power_up_ring_late();
    else fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1;
        repeat (RESET_EXIT_SAMPLES + 1) @(posedge ring_clk);
      end
    join

    case (test)
      "clean": run_clean();
      "noise": run_noise();
      "workload": run_workload();
      "bist": run_bist();
      "ring": run_ring();
      "hazard": run_hazard();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "limits": run_limits();
      "sched_during_load": run_sched_during_load();
      "reset_handshake": run_reset_handshake();
      "reset_status": run_reset_status();
      "cancel_hold": run_cancel_hold();
      default: abort($sformatf("unknown test %s", test));
    endcase

    wait_all();
    step = "end";
    $display("%0t ns: %0d codewords checked, %0d errors", $realtime, checked_codewords, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && checked_codewords > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
