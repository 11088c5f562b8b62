// Check-message merge and broadcast
module ldpc_merge (
  input  logic          clk,
  input  logic          rst_in,
  input  logic          scan_en,
  input  logic          decode_start,
  input  logic          cancel,
  input  logic          layer_start,

  input  logic [5:0]    pm_valid,
  input  logic [11:0]   pm_group,
  input  logic [4319:0] pm_data,

  output logic          mg_valid,
  output logic [1:0]    mg_group,
  output logic [2303:0] mg_data
);

  import ldpc_pkg::*;

  // local reset register
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  localparam int PAIR_BITS = 768;
  localparam int PM_DELAY = 24;
  localparam logic [4:0] START_SPACING = 5'(SLOT_CYCLES);

  // expected partial-minimum beats
  // The partitions put a layer's three pm_ beats on their pins PM_DELAY to PM_DELAY + 2 cycles after its
  // seq_start. The pair registers are gated by this registered window instead of by pm_valid, which comes from
  // the partitions too late for a clock gate. Starts are at least SLOT_CYCLES apart, so one counter covers the
  // first SLOT_CYCLES cycles of each layer and a short shift register the rest.
  logic [4:0]                          start_countdown;
  logic [PM_DELAY-SLOT_CYCLES:0]       start_delay;
  logic                                beat_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_countdown <= '0;
      start_delay <= '0;
      beat_window <= 1'b0;
    end else begin
      if (layer_start) begin
        start_countdown <= START_SPACING;
      end else if (start_countdown != '0) begin
        start_countdown <= start_countdown - 5'd1;
      end
      start_delay <= {start_delay[PM_DELAY-SLOT_CYCLES-1:0], start_countdown == 5'd1};
      beat_window <= |start_delay[PM_DELAY-SLOT_CYCLES:PM_DELAY-SLOT_CYCLES-2];
    end
  end

  // pair merge, one per floorplan column
  logic [2:0]               pair_valid;
  logic [5:0]               pair_group;
  logic [3*PAIR_BITS-1:0]   pair_result;

  for (genvar k = 0; k < 3; k++) begin : g_pair
    logic [335:0] min1;
    logic [335:0] min2;
    logic [47:0]  parity;
    logic [47:0]  lower;

    ldpc_merge_pair u_pair (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .beat_window  (beat_window),
      .upper_valid  (pm_valid[k]),
      .upper_group  (pm_group[2*k +: 2]),
      .upper_data   (pm_data[PM_WIDTH*k +: PM_WIDTH]),
      .lower_valid  (pm_valid[k+3]),
      .lower_group  (pm_group[2*(k+3) +: 2]),
      .lower_data   (pm_data[PM_WIDTH*(k+3) +: PM_WIDTH]),
      .merged_valid (pair_valid[k]),
      .merged_group (pair_group[2*k +: 2]),
      .merged_min1  (min1),
      .merged_min2  (min2),
      .merged_parity(parity),
      .merged_lower (lower)
    );

    assign pair_result[PAIR_BITS*k +: PAIR_BITS] = {lower, parity, min2, min1};
  end

  // carry the pair results to the centre
  logic                      centre_valid;
  logic [1:0]                centre_group;
  logic [3*PAIR_BITS-1:0]    centre_result;
  logic                      centre_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_valid <= 1'b0;
      centre_group <= '0;
    end else begin
      centre_valid <= |pair_valid;
      centre_group <= pair_group[1:0];
    end
  end

  ldpc_clock_gate u_centre_gate (
    .clk        (clk),
    .enable     ((|pair_valid) || rst),
    .test_enable(scan_en),
    .gated_clk  (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_result <= pair_result;
  end

  // three-way merge in (min1, partition) order
  logic [335:0] three_min1;
  logic [335:0] three_min2;
  logic [143:0] three_winner;
  logic [47:0]  three_parity;

  always_comb begin
    for (int i = 0; i < ROWS_PER_CYCLE; i++) begin : lane
      logic [6:0] min1_0;
      logic [6:0] min1_1;
      logic [6:0] min1_2;
      logic [6:0] min2_0;
      logic [6:0] min2_1;
      logic [6:0] min2_2;
      logic [2:0] lower;
      logic [2:0] parity;
      logic       first_before_second;
      logic       first_before_third;
      logic       second_before_third;
      logic [6:0] min2_if_first;
      logic [6:0] min2_if_second;
      logic [6:0] min2_if_third;

      min1_0 = centre_result[7*i +: 7];
      min1_1 = centre_result[PAIR_BITS + 7*i +: 7];
      min1_2 = centre_result[2*PAIR_BITS + 7*i +: 7];
      min2_0 = centre_result[336 + 7*i +: 7];
      min2_1 = centre_result[PAIR_BITS + 336 + 7*i +: 7];
      min2_2 = centre_result[2*PAIR_BITS + 336 + 7*i +: 7];
      parity = {centre_result[2*PAIR_BITS + 672 + i], centre_result[PAIR_BITS + 672 + i], centre_result[672 + i]};
      lower = {centre_result[2*PAIR_BITS + 720 + i], centre_result[PAIR_BITS + 720 + i], centre_result[720 + i]};

      // Partition k + 3 * lower orders as {lower, k}, so the earlier column keeps a tie.
      first_before_second = {min1_0, lower[0]} <= {min1_1, lower[1]};
      first_before_third = {min1_0, lower[0]} <= {min1_2, lower[2]};
      second_before_third = {min1_1, lower[1]} <= {min1_2, lower[2]};

      // Form each winner's min2 beside the min1 order, so that no compare waits for the winner.
      // The new min2 is the smaller of the winner's min2 and the other two min1 values.
      min2_if_first = second_before_third ? ((min1_1 < min2_0) ? min1_1 : min2_0)
                                          : ((min1_2 < min2_0) ? min1_2 : min2_0);
      min2_if_second = first_before_third ? ((min1_0 < min2_1) ? min1_0 : min2_1)
                                          : ((min1_2 < min2_1) ? min1_2 : min2_1);
      min2_if_third = first_before_second ? ((min1_0 < min2_2) ? min1_0 : min2_2)
                                          : ((min1_1 < min2_2) ? min1_1 : min2_2);

      if (first_before_second && first_before_third) begin
        three_min1[7*i +: 7] = min1_0;
        three_min2[7*i +: 7] = min2_if_first;
        three_winner[3*i +: 3] = lower[0] ? 3'd3 : 3'd0;
      end else if (!first_before_second && second_before_third) begin
        three_min1[7*i +: 7] = min1_1;
        three_min2[7*i +: 7] = min2_if_second;
        three_winner[3*i +: 3] = lower[1] ? 3'd4 : 3'd1;
      end else begin
        three_min1[7*i +: 7] = min1_2;
        three_min2[7*i +: 7] = min2_if_third;
        three_winner[3*i +: 3] = lower[2] ? 3'd5 : 3'd2;
      end

      three_parity[i] = ^parity;
    end
  end

  logic             merged_valid;
  logic [1:0]       merged_group;
  logic [335:0]     merged_min1;
  logic [335:0]     merged_min2;
  logic [143:0]     merged_winner;
  logic [47:0]      merged_parity;
  logic             merged_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      merged_valid <= 1'b0;
      merged_group <= '0;
    end else begin
      merged_valid <= centre_valid;
      merged_group <= centre_group;
    end
  end

  ldpc_clock_gate u_merged_gate (
    .clk        (clk),
    .enable     (centre_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_min1 <= three_min1;
    merged_min2 <= three_min2;
    merged_winner <= three_winner;
    merged_parity <= three_parity;
  end

  // offset and saturation
  logic [MG_WIDTH-1:0] message;

  always_comb begin
    for (int i = 0; i < ROWS_PER_CYCLE; i++) begin : lane
      message[16*i +: 6] = saturate(merged_min1[7*i +: 7]);
      message[16*i + 6 +: 6] = saturate(merged_min2[7*i +: 7]);
      message[16*i + 12 +: 3] = merged_winner[3*i +: 3];
      message[16*i + 15] = merged_parity[i];
    end
  end

  logic                message_valid;
  logic [1:0]          message_group;
  logic [MG_WIDTH-1:0] message_q;
  logic                message_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      message_valid <= 1'b0;
      message_group <= '0;
    end else begin
      message_valid <= merged_valid;
      message_group <= merged_group;
    end
  end

  ldpc_clock_gate u_message_gate (
    .clk        (clk),
    .enable     (merged_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (message_clk)
  );

  always_ff @(posedge message_clk) begin
    message_q <= message;
  end

  // After a cancel, the partitions forget every speculative layer whose phase 2 has not started, so those
  // layers get no merged beats, and a layer whose phase 2 has started keeps its three beats. A partition
  // starts a layer's phase 2 five cycles before that layer's first merged beat reaches it (specification,
  // Partition interface), and the cancel and the merged beats each pass two registers from here to the
  // partition's logic, so a group-0 beat is suppressed once the cancel is CANCEL_DELAY cycles old.
  localparam int CANCEL_DELAY = 5;

  logic [CANCEL_DELAY-1:0] cancel_delay;
  logic cancel_late;
  logic suppress;
  logic layer_passed;
  logic suppress_now;
  logic beat_pass;

  always_ff @(posedge clk) begin
    if (rst || decode_start) begin
      cancel_delay <= '0;
    end else begin
      cancel_delay <= {cancel_delay[CANCEL_DELAY-2:0], cancel};
    end
  end

  assign cancel_late = cancel_delay[CANCEL_DELAY-1];
  assign suppress_now = suppress || cancel_late;
  assign beat_pass = (message_group == 2'd0) ? !suppress_now : layer_passed;

  always_ff @(posedge clk) begin
    if (rst) begin
      suppress <= 1'b0;
      layer_passed <= 1'b0;
    end else begin
      if (decode_start) begin
        suppress <= 1'b0;
      end else if (cancel_late) begin
        suppress <= 1'b1;
      end
      if (message_valid && message_group == 2'd0) begin
        layer_passed <= !suppress_now;
      end
    end
  end

  // broadcast, one register per floorplan column
  // The broadcast registers load every merged beat, also one that is suppressed, because the cancel comes too
  // late for their clock gate. The partitions take mg_data only with mg_valid. Each column's copy has a clock
  // gate of its own: copies behind one gate would be equal registers, which synthesis merges into one that
  // drives all six partitions from one place.
  always_ff @(posedge clk) begin
    if (rst) begin
      mg_valid <= 1'b0;
      mg_group <= '0;
    end else begin
      mg_valid <= message_valid && beat_pass;
      mg_group <= message_group;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_broadcast
    logic broadcast_clk;

    ldpc_clock_gate u_broadcast_gate (
      .clk        (clk),
      .enable     (message_valid || rst),
      .test_enable(scan_en),
      .gated_clk  (broadcast_clk)
    );

    always_ff @(posedge broadcast_clk) begin
      mg_data[MG_WIDTH*k +: MG_WIDTH] <= message_q;
    end
  end

  function automatic logic [5:0] saturate(input logic [6:0] magnitude);
    if (magnitude <= 7'(OFFSET)) begin
      return 6'd0;
    end else if (magnitude - 7'(OFFSET) >= 7'd31) begin
      return 6'd31;
    end else begin
      return 6'(magnitude - 7'(OFFSET));
    end
  endfunction

  // assertion enable
  // Start checking only after rst has been high on four edges in a row. Its register and the two
  // synchronizer flops before it start at arbitrary values, so rst can read low before any reset.
  logic [2:0] reset_edges = '0;

  // all three columns send their beats together
  always @(posedge clk) begin
    if (reset_edges != 3'd4) begin
      reset_edges <= rst ? reset_edges + 3'd1 : 3'd0;
    end else if (!rst) begin
      assert (pair_valid == 3'b000 || pair_valid == 3'b111);
      assert (!pair_valid[0] || (pair_group[3:2] == pair_group[1:0] && pair_group[5:4] == pair_group[1:0]));
      assert (!(|pm_valid) || beat_window);
      assert (!layer_start || start_countdown <= 5'd1);
    end
  end

endmodule
