// Decision unload
module ldpc_unload (
  input  logic         clk,
  input  logic         rst_in,
  input  logic         scan_en,

  input  logic         start,
  input  logic [15:0]  status,
  output logic         busy,
  output logic [7:0]   read_count,
  output logic         request_next,

  output logic [5:0]   ul_request,
  output logic [5:0]   ul_column,
  input  logic [5:0]   ul_valid,
  input  logic [863:0] ul_data,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic         dec_first,
  output logic         dec_last,
  output logic [63:0]  dec_data,
  output logic [15:0]  dec_status
);

  import ldpc_pkg::*;

  // local reset register
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  localparam logic [7:0] COLUMN_COUNT = 8'(INFO_COLUMNS);
  localparam logic [5:0] LAST_LOCAL_COLUMN = 6'(PART_COLUMNS - 1);
  localparam logic [9:0] LAST_WORD = 10'((INFO_COLUMNS * Z + 63) / 64 - 1);
  localparam int         BUFFER_COLUMNS = 3;

  // column requests, limited by the free column buffer entries
  logic [2:0] request_partition;
  logic [5:0] request_column;
  logic [1:0] credits_used;
  logic       reading;
  logic       take;

  // reading is read_count < COLUMN_COUNT, kept in a flop to take the compare off the request path
  assign request_next = reading && (credits_used < 2'(BUFFER_COLUMNS));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= COLUMN_COUNT;
      reading <= 1'b0;
      request_partition <= '0;
      request_column <= '0;
      credits_used <= '0;
      ul_request <= '0;
    end else begin
      if (start) begin
        read_count <= '0;
        reading <= 1'b1;
        request_partition <= '0;
        request_column <= '0;
      end else if (request_next) begin
        read_count <= read_count + 8'd1;
        reading <= read_count != COLUMN_COUNT - 8'd1;
        request_column <= (request_column == LAST_LOCAL_COLUMN) ? '0 : request_column + 6'd1;
        if (request_column == LAST_LOCAL_COLUMN) begin
          request_partition <= request_partition + 3'd1;
        end
      end
      credits_used <= credits_used + 2'(request_next) - 2'(take);
      ul_request <= request_next ? (6'd1 << request_partition) : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_next) begin
      ul_column <= request_column;
    end
  end

  // expected answers
  // A partition answers ul_request four cycles later, so the select comes from a local copy of the requests
  // instead of from ul_valid, which would have to cross the spine and fan out within the cycle. Each select bit
  // drives only its own partition's gates, and a separate flop enables the capture, so that the placer can keep
  // every select flop beside its partition's ul_data pins.
  logic [23:0] answer_expected;
  logic        answer_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_expected <= '0;
      answer_any <= 1'b0;
    end else begin
      answer_expected <= {answer_expected[17:0], ul_request};
      answer_any <= |answer_expected[17:12];
    end
  end

  // capture and reorder from residue-major to natural bit order
  logic [5:0]   answer;
  logic [143:0] selected;
  logic         capture_valid;
  logic [143:0] capture;
  logic         capture_clk;

  assign answer = answer_expected[23:18];

  always_comb begin
    selected = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      selected = selected | (ul_data[144*p +: 144] & {144{answer[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= answer_any;
    end
  end

  ldpc_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (answer_any || rst),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int t = 0; t < GROUPS; t++) begin
      for (int i = 0; i < ROWS_PER_CYCLE; i++) begin
        capture[GROUPS*i + t] <= selected[ROWS_PER_CYCLE*t + i];
      end
    end
  end

  logic         column_valid;
  logic         column_full;
  logic [143:0] column;

  ldpc_word_fifo #(
    .DEPTH(BUFFER_COLUMNS),
    .WIDTH(144)
  ) u_column_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_window(capture_valid),
    .push       (capture_valid),
    .push_data  (capture),
    .pop        (take),
    .head_valid (column_valid),
    .head_data  (column),
    .full       (column_full)
  );

  // 144-to-64-bit gearbox, filled in 16-bit units
  logic [207:0] stage;
  logic [3:0]   stage_units;
  logic [3:0]   units_after_emit;
  logic [207:0] stage_next;
  logic [7:0]   columns_taken;
  logic [9:0]   word_count;
  logic         emit;
  logic         skid_valid;
  logic [63:0]  word;
  logic         stage_clk;

  assign emit = !skid_valid && ((stage_units >= 4'd4) || (columns_taken == COLUMN_COUNT && stage_units != 4'd0));
  assign units_after_emit = !emit ? stage_units : (stage_units >= 4'd4) ? stage_units - 4'd4 : 4'd0;
  assign take = column_valid && (units_after_emit <= 4'd4);
  assign word = (word_count == LAST_WORD) ? {16'd0, stage[47:0]} : stage[63:0];

  always_comb begin
    stage_next = emit ? {64'd0, stage[207:64]} : stage;
    for (int offset = 0; offset <= 4; offset++) begin
      if (take && units_after_emit == 4'(offset)) begin
        stage_next[16*offset +: 144] = column;
      end
    end
  end

  // The stage gate opens for the whole unload, because emit and take come too late for a gate clocked ahead of
  // its registers. The stage holds by itself in a cycle with neither.
  ldpc_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (busy || rst),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= stage_next;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      stage_units <= '0;
      columns_taken <= '0;
      word_count <= '0;
    end else begin
      stage_units <= units_after_emit + (take ? 4'd9 : 4'd0);
      if (take) begin
        columns_taken <= columns_taken + 8'd1;
      end
      if (emit) begin
        word_count <= word_count + 10'd1;
      end
    end
  end

  // output register with one skid entry, so dec_ready only steers the last stage
  // Every output comes straight from a register. The output register loads in every cycle in which it is free,
  // with a status of 0 when no word comes, and the skid entry takes every word emitted. Each flop that
  // dec_ready reaches chooses between two next values formed from registers alone, so that the late port
  // passes a single multiplexer. The output and skid gates open for the whole unload for the same reason.
  logic [15:0] status_hold;
  logic        output_valid;
  logic        word_last;
  logic [63:0] skid_data;
  logic        skid_first;
  logic        skid_last;
  logic        output_clk;
  logic        skid_clk;

  assign word_last = (word_count == LAST_WORD);

  // next output word, from the skid entry first
  logic        offer_valid;
  logic [63:0] offer_data;
  logic        offer_first;
  logic        offer_last;
  logic [15:0] offer_status;

  assign offer_valid = skid_valid || emit;
  assign offer_data = skid_valid ? skid_data : word;
  assign offer_first = skid_valid ? skid_first : (word_count == 10'd0);
  assign offer_last = skid_valid ? skid_last : word_last;
  // Mask the status instead of selecting 0, so that synthesis does not fold the late status condition into a
  // synchronous reset behind the dec_ready enable.
  assign offer_status = status_hold & {16{(skid_valid ? skid_last : (emit && word_last)) && !rst}};

  // next values with dec_ready low and with dec_ready high
  logic        valid_held;
  logic        valid_taken;
  logic        skid_held;
  logic        busy_held;
  logic        busy_taken;
  logic [63:0] data_held;
  logic        first_held;
  logic        last_held;
  logic [15:0] status_held;

  assign valid_held = output_valid || offer_valid;
  assign valid_taken = offer_valid;
  assign skid_held = output_valid && offer_valid;
  assign busy_held = busy || start;
  assign busy_taken = (busy && !(output_valid && dec_last)) || start;
  assign data_held = output_valid ? dec_data : offer_data;
  assign first_held = output_valid ? dec_first : offer_first;
  assign last_held = output_valid ? dec_last : offer_last;
  assign status_held = output_valid ? dec_status : offer_status;

  // The valid flag also clears on the unit's reset request, so that it is low in every cycle of the reset.
  always_ff @(posedge clk) begin
    if (rst || rst_in) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= dec_ready ? valid_taken : valid_held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !dec_ready && skid_held;
    end
  end

  ldpc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (busy || rst),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    dec_data <= dec_ready ? offer_data : data_held;
    dec_first <= dec_ready ? offer_first : first_held;
    dec_last <= dec_ready ? offer_last : last_held;
    // The status clears on the reset request too, in the same cycle as the valid flag, so that it is 0 whenever
    // dec_valid is 0 (interface specification, Decision output).
    dec_status <= (dec_ready ? offer_status : status_held) & {16{!rst_in}};
  end

  // The skid entry holds while it is valid and takes the current word in every other cycle.
  ldpc_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     ((busy && !skid_valid) || rst),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= word;
    skid_first <= (word_count == 10'd0);
    skid_last <= word_last;
  end

  // codeword status, held until the last word is accepted
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= dec_ready ? busy_taken : busy_held;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      status_hold <= status;
    end
  end

  assign dec_valid = output_valid;

  // assertion enable
  // Start checking only after rst has been high on four edges in a row. Its register and the two
  // synchronizer flops before it start at arbitrary values, so rst can read low before any reset.
  logic [2:0] reset_edges = '0;

  always @(posedge clk) begin
    if (reset_edges != 3'd4) begin
      reset_edges <= rst ? reset_edges + 3'd1 : 3'd0;
    end else if (!rst) begin
      assert (!start || !busy);
      assert (!take || columns_taken < COLUMN_COUNT);
      assert (!(capture_valid && column_full));
      assert (answer == ul_valid);
      assert (answer_any == (|answer));
      assert (!reading || (read_count < COLUMN_COUNT));
      assert (!(emit || take || output_valid || skid_valid) || busy);
    end
  end

endmodule
