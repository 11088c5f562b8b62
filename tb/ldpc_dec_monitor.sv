// Decision monitor and checker
`timescale 1ns/1ps

module ldpc_dec_monitor
  import ldpc_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dec_valid,
  input  logic        dec_first,
  input  logic        dec_last,
  input  logic [63:0] dec_data,
  input  logic [15:0] dec_status,
  output logic        dec_ready
);

  typedef struct {
    int    serial;
    case_t id;
    int    index;
  } expected_t;

  // expected decisions, bit 64 and bit 16 mark lines that the files did not fill
  logic [64:0] decisions [CASES * CASE_SLOTS * WORDS];
  logic [16:0] statuses [CASES * CASE_SLOTS];

  expected_t expected [$];
  int word = 0;
  int word_errors = 0;

  // ready pattern, set by the test
  int ready_percent = 100;
  bit ready_hold = 0;
  bit hold_last = 0;

  // results
  int completed = 0;
  int count_since_reset = 0;
  int completed_serial = -1;
  logic [15:0] last_status = '0;
  longint first_valid_cycle [int];
  longint done_cycle [int];
  logic [15:0] status_of [int];

  // reset tracking
  bit enabled = 0;
  int samples_since_release = 0;
  bit waiting = 0;
  logic [81:0] waiting_word;

  initial dec_ready = 0;

  // read the expected results of every case at the start
  initial begin
    for (int id = 0; id < CASES; id++) begin
      automatic int base = id * CASE_SLOTS;
      automatic int codewords = case_codewords(case_t'(id));
      automatic string folder = {"tests/cases/", case_name(case_t'(id))};
      for (int i = base * WORDS; i < (base + CASE_SLOTS) * WORDS; i++) decisions[i] = {1'b1, 64'h0};
      for (int i = base; i < base + CASE_SLOTS; i++) statuses[i] = {1'b1, 16'h0};
      $readmemh({folder, "/dec.hex"}, decisions, base * WORDS, (base + codewords) * WORDS - 1);
      $readmemh({folder, "/status.hex"}, statuses, base, base + codewords - 1);
      for (int i = base * WORDS; i < (base + codewords) * WORDS; i++)
        if (decisions[i][64]) begin
          fail($sformatf("%s/dec.hex has fewer than %0d lines", folder, codewords * WORDS));
          break;
        end
      for (int i = 0; i < codewords; i++)
        if (statuses[base + i][16] || statuses[base + i][15:8] != 8'(i))
          fail($sformatf("%s/status.hex line %0d is missing or has the wrong count", folder, i + 1));
    end
  end

  function automatic void expect_codeword(int serial, case_t id, int index);
    expected_t entry;
    entry.serial = serial;
    entry.id = id;
    entry.index = index;
    expected.push_back(entry);
  endfunction

  function automatic logic [15:0] expected_status(case_t id, int index);
    return statuses[int'(id) * CASE_SLOTS + index][15:0];
  endfunction

  function automatic int outstanding();
    return expected.size();
  endfunction

  // forget the codewords that a core reset cut, and restart the count
  function automatic void core_reset_done(int lost_serial);
    while (expected.size() > 0 && expected[0].serial <= lost_serial) begin
      $display("%0t ns: codeword %0d (%s %0d) cut by the core reset after %0d words", $realtime,
               expected[0].serial, case_name(expected[0].id), expected[0].index, word);
      void'(expected.pop_front());
      word = 0;
      word_errors = 0;
    end
    word = 0;
    count_since_reset = 0;
  endfunction

  function automatic void finish_codeword(expected_t entry);
    logic [15:0] reference = expected_status(entry.id, entry.index);
    logic [15:0] status = dec_status;
    longint decode = -1;
    bit good = (word_errors == 0);

    if (status[7:0] !== reference[7:0]) begin
      fail($sformatf("codeword %0d status %04h, expected iterations/flags %02h", entry.serial, status, reference[7:0]));
      good = 0;
    end
    if (status[15:8] !== 8'(count_since_reset)) begin
      fail($sformatf("codeword %0d count field %0d, expected %0d", entry.serial, status[15:8], count_since_reset));
      good = 0;
    end

    if (load_last_cycle.exists(entry.serial) && first_valid_cycle.exists(entry.serial))
      decode = first_valid_cycle[entry.serial] - load_last_cycle[entry.serial];
    $display("%0t ns: codeword %0d (%s %0d, tag %0d): %0d iterations, converged %0d, decode %0d cycles, %s",
             $realtime, entry.serial, case_name(entry.id), entry.index, entry.serial % 4, status[5:0], status[6],
             decode, good ? "pass" : "FAIL");

    status_of[entry.serial] = status;
    done_cycle[entry.serial] = cycle;
    last_status = status;
    completed_serial = entry.serial;
    completed++;
    count_since_reset++;
    if (good) checked_codewords++;
  endfunction

  function automatic void accept_word();
    expected_t entry;
    logic [63:0] reference;
    if (expected.size() == 0) begin
      fail($sformatf("decision word accepted with no codeword expected (first %0b last %0b)", dec_first, dec_last));
      return;
    end
    entry = expected[0];
    reference = decisions[(int'(entry.id) * CASE_SLOTS + entry.index) * WORDS + word][63:0];

    if (dec_first !== (word == 0)) fail($sformatf("codeword %0d word %0d has dec_first %0b", entry.serial, word, dec_first));
    if (dec_last !== (word == WORDS - 1)) fail($sformatf("codeword %0d word %0d has dec_last %0b", entry.serial, word, dec_last));
    if (dec_data !== reference) begin
      if (word_errors < 3)
        fail($sformatf("codeword %0d (%s %0d) word %0d is %016h, expected %016h", entry.serial, case_name(entry.id),
                       entry.index, word, dec_data, reference));
      word_errors++;
    end

    if (word == WORDS - 1) begin
      finish_codeword(entry);
      void'(expected.pop_front());
      word = 0;
      word_errors = 0;
    end else begin
      word++;
    end
  endfunction

  always @(posedge core_clk) begin
    bit near_reset;

    // track the core reset pin
    if (!core_rst_n) samples_since_release = 0;
    else if (samples_since_release < 1000) samples_since_release++;
    if (core_rst_n && samples_since_release > RESET_EXIT_SAMPLES + 1) enabled = 1;
    near_reset = !core_rst_n || samples_since_release <= RESET_EXIT_SAMPLES + 1;

    if (enabled) begin
      // a word waiting for dec_ready holds still
      if (waiting && !near_reset) begin
        if (!dec_valid) fail("dec_valid fell before the word was accepted");
        else if ({dec_first, dec_last, dec_status, dec_data} !== waiting_word)
          fail("decision word changed before it was accepted");
      end
      waiting = dec_valid && !dec_ready;
      waiting_word = {dec_first, dec_last, dec_status, dec_data};

      // status only on a valid last word, in reset as well
      if (!(dec_valid && dec_last) && dec_status !== 16'h0)
        fail($sformatf("dec_status is %04h with dec_valid %0b and dec_last %0b", dec_status, dec_valid, dec_last));
      if (!near_reset && dec_valid && expected.size() == 0)
        fail("dec_valid with no codeword expected");

      if (dec_valid && word == 0 && expected.size() > 0 && !first_valid_cycle.exists(expected[0].serial))
        first_valid_cycle[expected[0].serial] = cycle;
      if (dec_valid && dec_ready) accept_word();
    end

    // hold back the last word when asked
    dec_ready <= !ready_hold && !(hold_last && word == WORDS - 1) && ($urandom_range(99) < ready_percent);
  end

endmodule
