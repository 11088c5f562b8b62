// Gavle-LDPC testbench package
`timescale 1ns/1ps

package ldpc_tb_pkg;

  // codeword and port sizes
  localparam int BEATS = 756;
  localparam int WORDS = 520;
  localparam int LANES = 24;
  localparam int LLR_BITS = 6;
  localparam int LAYERS = 21;

  // minimum reset lengths in cycles of each clock
  // The core reset must reach the ring side and come back: 3 ring cycles plus 4 core cycles.
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;

  // samples after a reset pin edge where the logic behind it is surely in reset, with one cycle of margin
  localparam int RESET_ENTRY_SAMPLES = 6;
  localparam int RESET_EXIT_SAMPLES = 3;
  localparam int LOADER_SAMPLES = 750;

  // ring nodes
  localparam int NODE_CTRL = 0;
  localparam int NODE_STATUS = 1;
  localparam int NODE_ORDER = 2;
  localparam int NODE_SCHED = 3;
  localparam int NODE_BIST = 4;
  localparam int NODES = 5;
  localparam int NODE_WIDTH [NODES] = '{8, 32, 105, 44, 74};
  localparam int CHAIN_MAX = 263;

  typedef logic [127:0] node_value_t;
  typedef logic [NODES-1:0][127:0] node_values_t;
  typedef logic [CHAIN_MAX-1:0] chain_t;

  localparam logic [7:0] CTRL_DEFAULT = 8'h5e;

  // STATUS fields
  localparam int STATUS_IDLE = 24;
  localparam int STATUS_CTRL_WAITING = 25;
  localparam int STATUS_ORDER_WAITING = 26;
  localparam int STATUS_SCHED_WAITING = 27;
  localparam int STATUS_BIST_BUSY = 28;
  localparam int STATUS_REFUSED = 29;
  localparam int STATUS_VALID = 30;
  localparam int STATUS_CORE_RESET = 31;

  // test cases, each given four codeword slots in the bench memories
  typedef enum int {
    CASE_SNR_HIGH, CASE_SNR_MID, CASE_SNR_LOW, CASE_HAZARD, CASE_LIMIT,
    CASE_VIRUS, CASE_VIRUS_ONE, CASE_ET_STOP, CASE_NOISELESS, CASE_MESSAGE_CAP, CASE_NEAR_HAZARD,
    CASE_HEAVY_COLUMN, CASE_SPECULATION_ORDER, CASE_SPECULATION_SCHEDULE, CASES
  } case_t;

  localparam int CASE_SLOTS = 4;

  function automatic string case_name(case_t id);
    case (id)
      CASE_SNR_HIGH: return "snr_high";
      CASE_SNR_MID: return "snr_mid";
      CASE_SNR_LOW: return "snr_low";
      CASE_HAZARD: return "hazard_order";
      CASE_LIMIT: return "limit_et_off";
      CASE_VIRUS: return "virus";
      CASE_VIRUS_ONE: return "virus_one";
      CASE_ET_STOP: return "et_stop";
      CASE_MESSAGE_CAP: return "message_cap";
      CASE_NEAR_HAZARD: return "near_hazard";
      CASE_HEAVY_COLUMN: return "heavy_column";
      CASE_SPECULATION_ORDER: return "speculation_order";
      CASE_SPECULATION_SCHEDULE: return "speculation_schedule";
      default: return "noiseless";
    endcase
  endfunction

  function automatic int case_codewords(case_t id);
    case (id)
      CASE_SNR_HIGH, CASE_SNR_MID: return 4;
      CASE_VIRUS: return 3;
      CASE_VIRUS_ONE, CASE_MESSAGE_CAP, CASE_NEAR_HAZARD, CASE_HEAVY_COLUMN: return 1;
      default: return 2;
    endcase
  endfunction

  // shared state of the bench
  longint cycle = 0;
  int errors = 0;
  int checked_codewords = 0;
  string step = "reset";
  longint load_first_cycle [int];
  longint load_last_cycle [int];
  int load_tracks_done [int];

  localparam int ERROR_LIMIT = 12;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t ns cycle %0d (%s): %s", $realtime, cycle, step, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void abort(string message);
    errors++;
    $display("ERROR %0t ns cycle %0d (%s): %s", $realtime, cycle, step, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // The pure functions below are kept out of line, since Verilator would otherwise copy them into every caller.

  // lane x of track t carries codeword bit 48g + 2x + t
  function automatic logic [143:0] track_data(logic [287:0] line, int track);
    /* verilator no_inline_task */
    logic [143:0] lanes = '0;
    for (int x = 0; x < LANES; x++) lanes[LLR_BITS*x +: LLR_BITS] = line[LLR_BITS*(2*x + track) +: LLR_BITS];
    return lanes;
  endfunction

  // default schedule entry of one partition, layer and slot
  function automatic logic [31:0] schedule_entry(int partition, int layer, int slot);
    /* verilator no_inline_task */
    int offset [3] = '{0, 6, 13};
    int a [3] = '{1, 3, 7};
    int b [3] = '{5, 11, 17};
    int d [3] = '{0, 47, 95};
    int t = slot / 2;
    int local_column = (layer - offset[t] + LAYERS) % LAYERS + LAYERS * (slot % 2);
    int column = 42 * partition + local_column;
    int shift = (a[t] * (column / LAYERS) + b[t] * (column % LAYERS) + d[t]) % 144;
    return 32'(local_column) | (32'(shift) << 6);
  endfunction

  // layer orders packed as in the ORDER node
  function automatic logic [104:0] default_order();
    /* verilator no_inline_task */
    logic [104:0] order = '0;
    for (int position = 0; position < LAYERS; position++) order[5*position +: 5] = 5'(position);
    return order;
  endfunction

  // consecutive layers six apart share columns, so nearly every layer waits for a write
  function automatic logic [104:0] hazard_order();
    /* verilator no_inline_task */
    int layers [LAYERS] = '{0, 6, 12, 18, 3, 9, 15, 1, 7, 13, 19, 4, 10, 16, 2, 8, 14, 20, 5, 11, 17};
    logic [104:0] order = '0;
    for (int position = 0; position < LAYERS; position++) order[5*position +: 5] = 5'(layers[position]);
    return order;
  endfunction

  // layer 6 shares columns with layer 0, two places before it, and with no layer in between
  function automatic logic [104:0] near_hazard_order();
    /* verilator no_inline_task */
    int layers [LAYERS] = '{0, 1, 6, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20};
    logic [104:0] order = '0;
    for (int position = 0; position < LAYERS; position++) order[5*position +: 5] = 5'(layers[position]);
    return order;
  endfunction

  // layer 10 opens each iteration and shares columns with layer 18, two places before it
  function automatic logic [104:0] speculation_order();
    /* verilator no_inline_task */
    int layers [LAYERS] = '{10, 1, 2, 3, 4, 5, 6, 7, 8, 9, 11, 12, 13, 14, 15, 16, 17, 19, 20, 18, 0};
    logic [104:0] order = '0;
    for (int position = 0; position < LAYERS; position++) order[5*position +: 5] = 5'(layers[position]);
    return order;
  endfunction

endpackage
