// Partition unit testbench
`timescale 1ns / 1ps

module ldpc_partition_tb;
  import ldpc_pkg::*;

  localparam int PART = 2;
  localparam int LANES = ROWS_PER_CYCLE;
  localparam int MAX_CYCLES = 60000;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_SETTLE = 3;
  localparam int QUIET_CYCLES = 10;
  localparam int MESSAGE_CAP = 31;
  localparam int FIELD_CAP = (1 << MSG_MAG_WIDTH) - 1;
  localparam int BIST_WORDS = 256;
  localparam int MARCH_OPERATIONS = 10;

  real                   period = 1.0;
  logic                  clk = 1'b0;
  logic                  core_rst = 1'b1;
  logic [2:0]            part_id = 3'(PART);
  logic                  pm_valid;
  logic [1:0]            pm_group;
  logic [PM_WIDTH-1:0]   pm_data;
  logic                  mg_valid = 1'b0;
  logic [1:0]            mg_group = '0;
  logic [MG_WIDTH-1:0]   mg_data = '0;
  logic                  sy_valid;
  logic [1:0]            sy_group;
  logic [LANES-1:0]      sy_parity;
  logic                  sy_flip;
  logic                  seq_la_valid = 1'b0;
  logic [4:0]            seq_la_layer = '0;
  logic                  seq_start = 1'b0;
  logic [4:0]            seq_layer = '0;
  logic                  seq_first = 1'b0;
  logic                  seq_spec = 1'b0;
  logic                  seq_resolve = 1'b0;
  logic                  seq_cancel = 1'b0;
  logic                  hz_la_valid;
  logic [2:0]            hz_la_slot;
  logic [5:0]            hz_la_column;
  logic                  hz_wr_valid;
  logic [5:0]            hz_wr_column;
  logic                  hz_busy;
  logic                  ld_valid = 1'b0;
  logic [5:0]            ld_column = '0;
  logic [1:0]            ld_beat = '0;
  logic [LOAD_WIDTH-1:0] ld_data = '0;
  logic                  ul_request = 1'b0;
  logic [5:0]            ul_column = '0;
  logic                  ul_valid;
  logic [Z-1:0]          ul_data;
  logic                  cfg_valid = 1'b0;
  logic                  cfg_write = 1'b0;
  logic [7:0]            cfg_address = '0;
  logic [31:0]           cfg_wdata = '0;
  logic                  cfg_rvalid;
  logic [31:0]           cfg_rdata;
  logic                  bist_start = 1'b0;
  logic                  bist_done;
  logic [11:0]           bist_fail;
  logic                  scan_en = 1'b0;
  logic [7:0]            scan_in = '0;
  logic [7:0]            scan_out;

  ldpc_partition dut (
    .core_clk(clk),
    .*
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    forever #(period / 2.0) clk = !clk;
  end

  int cycle = 0;
  int errors = 0;
  int pm_checked = 0;
  int sy_checked = 0;
  int la_checked = 0;
  int writes_checked = 0;
  int quiet_checked = 0;
  int busy_checked = 0;
  bit any_merge = 1'b0;
  string test;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  initial begin
    #(MAX_CYCLES * 1.0);
    $display("watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
  endtask

  // Reference model state
  int posterior [PART_COLUMNS][Z];
  bit edge_sign [LAYERS][SLOTS][Z];
  int msg_min1 [LAYERS][Z];
  int msg_min2 [LAYERS][Z];
  int msg_index [LAYERS][Z];
  bit msg_parity [LAYERS][Z];

  int saved_posterior [PART_COLUMNS][Z];
  bit saved_edge_sign [LAYERS][SLOTS][Z];
  int saved_min1 [LAYERS][Z];
  int saved_min2 [LAYERS][Z];
  int saved_index [LAYERS][Z];
  bit saved_parity [LAYERS][Z];

  function automatic int modulo(input int a, input int m);
    return ((a % m) + m) % m;
  endfunction

  function automatic int entry_column(input int layer, input int slot);
    return modulo(layer - layer_offset(slot / 2), LAYERS) + LAYERS * (slot % 2);
  endfunction

  function automatic int entry_shift(input int layer, input int slot);
    int t;
    int c;
    t = slot / 2;
    c = PART_COLUMNS * PART + entry_column(layer, slot);
    return (shift_a(t) * (c / 21) + shift_b(t) * (c % 21) + shift_d(t)) % Z;
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // Expected beats, keyed by cycle
  logic [PM_WIDTH-1:0] expect_pm [int];
  int                  expect_pm_group [int];
  logic [LANES-1:0]    expect_sy [int];
  bit                  expect_flip [int];
  int                  expect_sy_group [int];
  logic [MG_WIDTH-1:0] merge_beat [int];
  int                  merge_group_at [int];
  int                  expect_la_column [int];
  int                  expect_la_slot [int];
  int                  expected_writes [$];
  int                  busy_from = 0;

  // The other five partitions are one contender per row, with a random partition number and
  // minima drawn so that either side wins about half the time. With any_merge set, every field
  // of the merged beat is drawn at random over its full width instead.
  task automatic merge_row(input int min1, input int min2, input bit parity, output int winner,
                           output int r1, output int r2, output bit merged_parity);
    int other;
    int other_min1;
    int other_min2;
    int merged_min1;
    int merged_min2;
    if (any_merge) begin
      winner = $urandom_range(PARTITIONS - 1);
      r1 = $urandom_range(FIELD_CAP);
      r2 = $urandom_range(FIELD_CAP);
      merged_parity = 1'($urandom_range(1));
      return;
    end
    other = $urandom_range(PARTITIONS - 2);
    if (other >= PART) begin
      other++;
    end
    other_min1 = $urandom_range(1) == 0 ? int'($urandom_range(127, min1)) : int'($urandom_range(min1, 0));
    other_min2 = $urandom_range(127, other_min1);
    if (other_min1 < min1 || (other_min1 == min1 && other < PART)) begin
      winner = other;
      merged_min1 = other_min1;
      merged_min2 = other_min2 < min1 ? other_min2 : min1;
    end else begin
      winner = PART;
      merged_min1 = min1;
      merged_min2 = min2 < other_min1 ? min2 : other_min1;
    end
    merged_parity = parity ^ 1'($urandom_range(1));
    r1 = clamp(merged_min1 - OFFSET, 0, MESSAGE_CAP);
    r2 = clamp(merged_min2 - OFFSET, 0, MESSAGE_CAP);
  endtask

  task automatic model_layer(input int layer, input bit first, input int start_cycle,
                             input bit with_sy);
    int q [SLOTS];
    logic [PM_WIDTH-1:0] pm_beat [GROUPS];
    logic [MG_WIDTH-1:0] mg_beat [GROUPS];
    logic [LANES-1:0] sy_beat [GROUPS];
    bit flip_beat [GROUPS];
    int column [SLOTS];
    int shift [SLOTS];
    for (int k = 0; k < SLOTS; k++) begin
      column[k] = entry_column(layer, k);
      shift[k] = entry_shift(layer, k);
    end
    for (int j = 0; j < GROUPS; j++) begin
      pm_beat[j] = '0;
      mg_beat[j] = '0;
      sy_beat[j] = '0;
      flip_beat[j] = 1'b0;
    end
    for (int r = 0; r < Z; r++) begin
      int min1;
      int min2;
      int index;
      bit parity;
      int winner;
      int r1;
      int r2;
      bit merged_parity;
      int stored_index;
      int i;
      int j;
      bit syndrome;
      bit flip;
      min1 = 127;
      min2 = 127;
      index = 0;
      parity = 1'b0;
      i = r / GROUPS;
      j = r % GROUPS;

      // Partial minimum of the six edges
      for (int k = 0; k < SLOTS; k++) begin
        int p;
        int old;
        int magnitude;
        p = posterior[column[k]][(r + shift[k]) % Z];
        old = 0;
        if (!first) begin
          magnitude = msg_index[layer][r] == k ? msg_min2[layer][r] : msg_min1[layer][r];
          old = (msg_parity[layer][r] ^ edge_sign[layer][k][r]) ? -magnitude : magnitude;
        end
        q[k] = p - old;
        magnitude = clamp(q[k] < 0 ? -q[k] : q[k], 0, 127);
        if (magnitude < min1) begin
          min2 = min1;
          min1 = magnitude;
          index = k;
        end else if (magnitude < min2) begin
          min2 = magnitude;
        end
        parity ^= q[k] < 0;
      end
      pm_beat[j][i*PM_LANE_WIDTH +: PM_LANE_WIDTH] = {parity, 7'(min2), 7'(min1)};

      // Merge and store the row message
      merge_row(min1, min2, parity, winner, r1, r2, merged_parity);
      mg_beat[j][i*MG_LANE_WIDTH +: MG_LANE_WIDTH] = {merged_parity, 3'(winner), 6'(r2), 6'(r1)};
      stored_index = winner == PART ? index : NO_INDEX;
      msg_min1[layer][r] = r1;
      msg_min2[layer][r] = r2;
      msg_index[layer][r] = stored_index;
      msg_parity[layer][r] = merged_parity;

      // Update the posteriors
      syndrome = 1'b0;
      flip = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        int bit_index;
        int magnitude;
        int updated;
        bit_index = (r + shift[k]) % Z;
        magnitude = stored_index == k ? r2 : r1;
        updated = clamp(q[k] + ((merged_parity ^ (q[k] < 0)) ? -magnitude : magnitude), -127, 127);
        syndrome ^= updated < 0;
        flip |= (updated < 0) != (posterior[column[k]][bit_index] < 0);
        posterior[column[k]][bit_index] = updated;
        edge_sign[layer][k][r] = q[k] < 0;
      end
      sy_beat[j][i] = syndrome;
      flip_beat[j] |= flip;
    end
    for (int j = 0; j < GROUPS; j++) begin
      expect_pm[start_cycle + 24 + j] = pm_beat[j];
      expect_pm_group[start_cycle + 24 + j] = j;
      merge_beat[start_cycle + 24 + MG_LATENCY + j] = mg_beat[j];
      merge_group_at[start_cycle + 24 + MG_LATENCY + j] = j;
      if (with_sy) begin
        expect_sy[start_cycle + 24 + MG_LATENCY + 18 + j] = sy_beat[j];
        expect_flip[start_cycle + 24 + MG_LATENCY + 18 + j] = flip_beat[j];
        expect_sy_group[start_cycle + 24 + MG_LATENCY + 18 + j] = j;
      end
    end
  endtask

  // Copy element by element, since Verilator unrolls a whole-array copy
  task automatic save_model();
    for (int n = 0; n < Z; n++) begin
      for (int c = 0; c < PART_COLUMNS; c++) begin
        saved_posterior[c][n] = posterior[c][n];
      end
      for (int layer = 0; layer < LAYERS; layer++) begin
        for (int k = 0; k < SLOTS; k++) begin
          saved_edge_sign[layer][k][n] = edge_sign[layer][k][n];
        end
        saved_min1[layer][n] = msg_min1[layer][n];
        saved_min2[layer][n] = msg_min2[layer][n];
        saved_index[layer][n] = msg_index[layer][n];
        saved_parity[layer][n] = msg_parity[layer][n];
      end
    end
  endtask

  task automatic restore_model();
    for (int n = 0; n < Z; n++) begin
      for (int c = 0; c < PART_COLUMNS; c++) begin
        posterior[c][n] = saved_posterior[c][n];
      end
      for (int layer = 0; layer < LAYERS; layer++) begin
        for (int k = 0; k < SLOTS; k++) begin
          edge_sign[layer][k][n] = saved_edge_sign[layer][k][n];
        end
        msg_min1[layer][n] = saved_min1[layer][n];
        msg_min2[layer][n] = saved_min2[layer][n];
        msg_index[layer][n] = saved_index[layer][n];
        msg_parity[layer][n] = saved_parity[layer][n];
      end
    end
  endtask

  function automatic void forget_expectations();
    expect_pm.delete();
    expect_pm_group.delete();
    expect_sy.delete();
    expect_flip.delete();
    expect_sy_group.delete();
    merge_beat.delete();
    merge_group_at.delete();
    expect_la_column.delete();
    expect_la_slot.delete();
    expected_writes.delete();
  endfunction

  // Reset window. From RESET_SETTLE samples after core_rst rises until the first request after
  // it falls, the partition sends nothing and is not busy.
  int  reset_samples = 0;
  bit  quiet = 1'b0;
  wire requested = seq_la_valid || seq_start || seq_resolve || mg_valid || ld_valid || ul_request ||
                   cfg_valid || bist_start;

  always @(negedge clk) begin
    if (core_rst) begin
      if (reset_samples < RESET_SETTLE) begin
        reset_samples++;
      end
      if (reset_samples >= RESET_SETTLE) begin
        quiet = 1'b1;
      end
    end else begin
      reset_samples = 0;
    end
    if (requested) begin
      quiet = 1'b0;
    end
    if (quiet) begin
      if (pm_valid || sy_valid || hz_la_valid || hz_wr_valid || hz_busy || ul_valid || cfg_rvalid ||
          bist_done) begin
        fail($sformatf("%s reset, valids pm sy hz_la hz_wr ul cfg_r %b, hz_busy %0b, bist_done %0b",
                       core_rst ? "during" : "after",
                       {pm_valid, sy_valid, hz_la_valid, hz_wr_valid, ul_valid, cfg_rvalid}, hz_busy,
                       bist_done));
      end
      quiet_checked++;
    end
  end

  // Check the beats on every cycle
  always @(negedge clk) begin
    if (!core_rst) begin
      if (expect_pm.exists(cycle)) begin
        if (!pm_valid || pm_group != 2'(expect_pm_group[cycle])) begin
          fail($sformatf("pm beat missing, valid %0b group %0d", pm_valid, pm_group));
        end else if (pm_data != expect_pm[cycle]) begin
          fail($sformatf("pm data of group %0d differs", pm_group));
        end
        pm_checked++;
      end else if (pm_valid) begin
        fail("unexpected pm beat");
      end
      if (expect_sy.exists(cycle)) begin
        if (!sy_valid || sy_group != 2'(expect_sy_group[cycle])) begin
          fail($sformatf("sy beat missing, valid %0b group %0d", sy_valid, sy_group));
        end else if (sy_parity != expect_sy[cycle] || sy_flip != expect_flip[cycle]) begin
          fail($sformatf("sy beat of group %0d differs: %h/%0b expected %h/%0b", sy_group,
                         sy_parity, sy_flip, expect_sy[cycle], expect_flip[cycle]));
        end
        sy_checked++;
      end else if (sy_valid) begin
        fail("unexpected sy beat");
      end
      if (expect_la_column.exists(cycle)) begin
        if (!hz_la_valid || hz_la_slot != 3'(expect_la_slot[cycle]) ||
            hz_la_column != 6'(expect_la_column[cycle])) begin
          fail($sformatf("look-ahead answer %0b/%0d/%0d, expected slot %0d column %0d", hz_la_valid,
                         hz_la_slot, hz_la_column, expect_la_slot[cycle], expect_la_column[cycle]));
        end
        la_checked++;
      end else if (hz_la_valid) begin
        fail("unexpected look-ahead answer");
      end

      // A column write is outstanding until it is reported, and hz_busy must show it
      if (expected_writes.size() != 0 && cycle >= busy_from) begin
        if (!hz_busy) begin
          fail($sformatf("hz_busy low with %0d column writes outstanding, the next of column %0d",
                         expected_writes.size(), expected_writes[0]));
        end
        busy_checked++;
      end
      if (hz_wr_valid) begin
        if (expected_writes.size() == 0) begin
          fail($sformatf("unexpected write of column %0d", hz_wr_column));
        end else begin
          int column;
          column = expected_writes.pop_front();
          if (hz_wr_column != 6'(column)) begin
            fail($sformatf("write of column %0d, expected %0d", hz_wr_column, column));
          end
          writes_checked++;
        end
      end
    end
  end

  // Drive the merged beats like the top
  always @(negedge clk) begin
    if (merge_beat.exists(cycle)) begin
      mg_valid <= 1'b1;
      mg_group <= 2'(merge_group_at[cycle]);
      mg_data <= merge_beat[cycle];
    end else begin
      mg_valid <= 1'b0;
      mg_group <= 2'($urandom);
      mg_data <= {MG_WIDTH/32{$urandom}};
    end
  end

  task automatic reset_partition(input int cycles, input string why);
    $display("cycle %0d: core reset, %s", cycle, why);
    core_rst <= 1'b1;
    seq_la_valid <= 1'b0;
    seq_start <= 1'b0;
    seq_resolve <= 1'b0;
    seq_cancel <= 1'b0;
    ld_valid <= 1'b0;
    ul_request <= 1'b0;
    cfg_valid <= 1'b0;
    bist_start <= 1'b0;
    forget_expectations();
    repeat (cycles) next_cycle();
    core_rst <= 1'b0;
    repeat (QUIET_CYCLES) next_cycle();
    if (!quiet) begin
      fail("no quiet window after the reset");
    end
  endtask

  task automatic start_bist();
    next_cycle();
    bist_start <= 1'b1;
    next_cycle();
    bist_start <= 1'b0;
  endtask

  // March C- makes ten accesses to each of the 256 words of the deepest SRAM
  task automatic run_bist();
    int started;
    start_bist();
    started = cycle;
    while (!bist_done) begin
      if (cycle > started + 4 * MARCH_OPERATIONS * BIST_WORDS) begin
        fail("BIST never ends");
        return;
      end
      next_cycle();
    end
    if (cycle < started + MARCH_OPERATIONS * BIST_WORDS) begin
      fail($sformatf("BIST done after %0d cycles, a March C- pass needs %0d", cycle - started,
                     MARCH_OPERATIONS * BIST_WORDS));
    end
    if (bist_fail != '0) begin
      fail($sformatf("BIST fail bits %b", bist_fail));
    end
    $display("cycle %0d: BIST done after %0d cycles, fail bits %b", cycle, cycle - started, bist_fail);
  endtask

  task automatic write_schedule();
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int k = 0; k < SLOTS; k++) begin
        cfg_valid <= 1'b1;
        cfg_write <= 1'b1;
        cfg_address <= 8'(layer * 8 + k);
        cfg_wdata <= {18'(layer * 1000 + k), 8'(entry_shift(layer, k)), 6'(entry_column(layer, k))};
        next_cycle();
        cfg_valid <= 1'b0;
        next_cycle();
      end
    end
    $display("cycle %0d: schedule written", cycle);
  endtask

  task automatic read_schedule();
    int checked;
    checked = 0;
    for (int layer = 0; layer < LAYERS; layer += 4) begin
      for (int k = 0; k < SLOTS; k++) begin
        logic [31:0] expected;
        int access;
        expected = {18'(layer * 1000 + k), 8'(entry_shift(layer, k)), 6'(entry_column(layer, k))};
        cfg_valid <= 1'b1;
        cfg_write <= 1'b0;
        cfg_address <= 8'(layer * 8 + k);
        access = cycle;
        next_cycle();
        cfg_valid <= 1'b0;
        while (cycle < access + 4) begin
          if (cfg_rvalid) begin
            fail("early cfg_rvalid");
          end
          next_cycle();
        end
        if (!cfg_rvalid || cfg_rdata != expected) begin
          fail($sformatf("schedule entry %0d reads %h valid %0b, expected %h", layer * 8 + k,
                         cfg_rdata, cfg_rvalid, expected));
        end
        checked++;
      end
    end
    $display("cycle %0d: schedule read back, %0d entries checked", cycle, checked);
  endtask

  task automatic load_body(input int columns);
    for (int c = 0; c < PART_COLUMNS; c++) begin
      for (int n = 0; n < Z; n++) begin
        posterior[c][n] = $urandom_range(63) - 32;
      end
    end
    for (int c = 0; c < columns; c++) begin
      for (int b = 0; b < GROUPS; b++) begin
        ld_valid <= 1'b1;
        ld_column <= 6'(c);
        ld_beat <= 2'(b);
        for (int x = 0; x < LANES; x++) begin
          ld_data[x*LLR_WIDTH +: LLR_WIDTH] <= LLR_WIDTH'(posterior[c][LANES*b+x]);
        end
        next_cycle();
        // Leave a gap now and then
        if ($urandom_range(3) == 0) begin
          ld_valid <= 1'b0;
          next_cycle();
        end
      end
    end
    ld_valid <= 1'b0;
    repeat (4) next_cycle();
    $display("cycle %0d: %0d columns loaded", cycle, columns);
  endtask

  task automatic unload_body(input string phase);
    int issued [int];
    int bad;
    bad = 0;
    for (int c = 0; c < PART_COLUMNS + 4; c++) begin
      if (c < PART_COLUMNS) begin
        ul_request <= 1'b1;
        ul_column <= 6'(c);
        issued[cycle + 4] = c;
      end else begin
        ul_request <= 1'b0;
      end
      if (issued.exists(cycle)) begin
        logic [Z-1:0] expected;
        for (int t = 0; t < GROUPS; t++) begin
          for (int i = 0; i < LANES; i++) begin
            expected[LANES*t+i] = posterior[issued[cycle]][GROUPS*i+t] < 0;
          end
        end
        if (!ul_valid || ul_data != expected) begin
          bad++;
          fail($sformatf("%s unload of column %0d: valid %0b data %h expected %h", phase,
                         issued[cycle], ul_valid, ul_data, expected));
        end
      end else if (ul_valid) begin
        fail("unexpected ul_valid");
      end
      next_cycle();
    end
    $display("cycle %0d: %s unload of %0d columns, %0d differ", cycle, phase, PART_COLUMNS, bad);
  endtask

  // Resolve the speculative layers, and forget their updates on a cancel
  task automatic drive_resolve(input int resolve_cycle, input bit cancel, inout bit cancelled);
    if (cycle == resolve_cycle) begin
      seq_resolve <= 1'b1;
      seq_cancel <= cancel;
      if (cancel) begin
        restore_model();
        cancelled = 1'b1;
      end
    end else begin
      seq_resolve <= 1'b0;
      seq_cancel <= 1'b0;
    end
  endtask

  // Issue layers like the sequencer. The resolve goes out 24 cycles after the merged beat 0 of
  // the layer at index resolve_layer. With cut set, return that many cycles after the last
  // start, with the decode still in flight.
  task automatic decode_body(input int layers [$], input bit first_flags [$], input bit spec_flags [$],
                             input int resolve_layer, input bit cancel, input int cut);
    int starts [$];
    int start;
    int resolve_cycle;
    bit cancelled;
    start = cycle + 16;
    resolve_cycle = -1;
    cancelled = 1'b0;
    for (int n = 0; n < layers.size(); n++) begin
      int la;
      int layer;
      layer = layers[n];
      la = start - 12 - int'($urandom_range(4));
      while (cycle < la) begin
        next_cycle();
      end
      seq_la_valid <= 1'b1;
      seq_la_layer <= 5'(layer);
      for (int k = 0; k < SLOTS; k++) begin
        expect_la_slot[la + 5 + k] = k;
        expect_la_column[la + 5 + k] = entry_column(layer, k);
      end
      next_cycle();
      seq_la_valid <= 1'b0;
      while (cycle < start) begin
        drive_resolve(resolve_cycle, cancel, cancelled);
        next_cycle();
      end
      if (spec_flags[n] && !spec_flags[n > 0 ? n - 1 : n]) begin
        save_model();
      end
      seq_start <= 1'b1;
      seq_layer <= 5'(layer);
      seq_first <= first_flags[n];
      seq_spec <= spec_flags[n];
      // A cancelled layer that has not moved to phase 2 by the resolve sends no sy beats
      model_layer(layer, first_flags[n], start,
                  !(spec_flags[n] && cancel && n > resolve_layer && start + 24 >= resolve_cycle));
      if (!(spec_flags[n] && cancel)) begin
        if (expected_writes.size() == 0) begin
          busy_from = start + 2;
        end
        for (int k = 0; k < SLOTS; k++) begin
          expected_writes.push_back(entry_column(layer, k));
        end
      end
      if (n == resolve_layer) begin
        resolve_cycle = start + 24 + MG_LATENCY + 24;
      end
      next_cycle();
      seq_start <= 1'b0;
      starts.push_back(start);
      start = start + SLOT_CYCLES + 3 * ($urandom_range(3) == 0 ? int'($urandom_range(2)) : 0);
    end
    if (cut >= 0) begin
      repeat (cut) next_cycle();
      $display("cycle %0d: decode cut after %0d layers, hz_busy %0b, %0d column writes outstanding", cycle,
               layers.size(), hz_busy, expected_writes.size());
      return;
    end
    while (hz_busy || cycle <= resolve_cycle + 2 || cycle < starts[$] + 60) begin
      drive_resolve(resolve_cycle, cancel, cancelled);
      next_cycle();
    end
    if (expected_writes.size() != 0) begin
      fail($sformatf("%0d column writes missing", expected_writes.size()));
      expected_writes.delete();
    end
    if (cancelled) begin
      $display("cycle %0d: %0d layers decoded, speculation cancelled", cycle, layers.size());
    end else begin
      $display("cycle %0d: %0d layers decoded", cycle, layers.size());
    end
  endtask

  // The decode, load and unload each run in one process of their own and are requested through
  // an event, because Verilator copies a task with delays into every caller.
  typedef enum int {JOB_DECODE, JOB_LOAD, JOB_UNLOAD} job_t;

  event  job_start;
  bit    job_busy = 1'b0;
  job_t  job;
  int    job_layers [$];
  bit    job_firsts [$];
  bit    job_specs [$];
  int    job_resolve_layer;
  bit    job_cancel;
  int    job_count;
  string job_phase;

  initial begin
    forever begin
      @(job_start);
      case (job)
        JOB_DECODE: decode_body(job_layers, job_firsts, job_specs, job_resolve_layer, job_cancel, job_count);
        JOB_LOAD: load_body(job_count);
        default: unload_body(job_phase);
      endcase
      job_busy = 1'b0;
    end
  end

  task automatic run_job(input job_t kind);
    job = kind;
    job_busy = 1'b1;
    ->job_start;
    wait (!job_busy);
  endtask

  task automatic decode(input int layers [$], input bit first_flags [$], input bit spec_flags [$],
                        input int resolve_layer, input bit cancel, input int cut = -1);
    job_layers = layers;
    job_firsts = first_flags;
    job_specs = spec_flags;
    job_resolve_layer = resolve_layer;
    job_cancel = cancel;
    job_count = cut;
    run_job(JOB_DECODE);
  endtask

  // Load random LLRs, or stop after the given number of columns
  task automatic load_codeword(input int columns = PART_COLUMNS);
    job_count = columns;
    run_job(JOB_LOAD);
  endtask

  task automatic unload_check(input string phase);
    job_phase = phase;
    run_job(JOB_UNLOAD);
  endtask

  // One iteration in the default order
  task automatic iteration(input bit first, input int cut = -1, input int layer_count = LAYERS);
    int order [$];
    bit firsts [$];
    bit specs [$];
    for (int l = 0; l < layer_count; l++) begin
      order.push_back(l);
      firsts.push_back(first);
      specs.push_back(1'b0);
    end
    decode(order, firsts, specs, -1, 1'b0, cut);
  endtask

  // Three iterations with speculative layers kept and cancelled, then a fourth iteration whose
  // partial minima show that the cancelled layers changed no posterior, message or edge sign
  task automatic run_decode();
    int order [$];
    bit firsts [$];
    bit specs [$];
    run_bist();
    write_schedule();
    read_schedule();
    load_codeword();
    unload_check("load");

    iteration(1'b1);
    unload_check("first iteration");

    for (int l = 0; l < LAYERS + 2; l++) begin
      order.push_back(l % LAYERS);
      firsts.push_back(1'b0);
      specs.push_back(l >= LAYERS);
    end
    decode(order, firsts, specs, LAYERS - 1, 1'b0);

    order.delete();
    firsts.delete();
    specs.delete();
    for (int l = 2; l < LAYERS + 2; l++) begin
      order.push_back(l % LAYERS);
      firsts.push_back(1'b0);
      specs.push_back(l >= LAYERS);
    end
    decode(order, firsts, specs, LAYERS - 3, 1'b1);
    unload_check("cancelled speculation");

    iteration(1'b0);
    unload_check("decoded");
  endtask

  // Core resets in a decode, a BIST and a load, each followed by work that must run cleanly
  task automatic run_reset();
    run_bist();
    write_schedule();
    load_codeword();

    iteration(1'b1, 30, 8);
    if (!hz_busy) begin
      fail("hz_busy low in the cut decode");
    end
    reset_partition(RESET_CYCLES, "in a decode");
    load_codeword();
    iteration(1'b1);
    unload_check("after the decode reset");

    start_bist();
    repeat (300) next_cycle();
    reset_partition(RESET_CYCLES, "in a BIST");
    run_bist();
    write_schedule();
    read_schedule();

    load_codeword(PART_COLUMNS / 2);
    reset_partition(RESET_CYCLES, "after a partial load");
    load_codeword();
    unload_check("after the load reset");
    iteration(1'b1);
    iteration(1'b0);
    unload_check("decoded");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "decode";
    end
    $display("run %s, core clock %0.3f ns", test, period);
    repeat (RESET_CYCLES) next_cycle();
    core_rst <= 1'b0;
    repeat (QUIET_CYCLES) next_cycle();

    // The decoder caps messages at 31, but the partition stores and uses whatever the 6-bit
    // fields hold. The any_merge run checks that, and drives the posterior and abs(Q) clamps too.
    any_merge = test == "any_merge";
    if (test == "decode" || test == "any_merge") begin
      run_decode();
    end else if (test == "reset") begin
      run_reset();
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    $display("checked %0d pm beats, %0d sy beats, %0d look-ahead answers, %0d column writes,",
             pm_checked, sy_checked, la_checked, writes_checked);
    $display("%0d busy cycles and %0d quiet cycles", busy_checked, quiet_checked);
    if (errors == 0 && pm_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
