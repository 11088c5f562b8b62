// Layer sequencer
module ldpc_layer_control
  import ldpc_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst,
  input  logic                              la_valid,
  input  logic [4:0]                        la_layer,
  input  logic                              start,
  input  logic [4:0]                        start_layer,
  input  logic                              start_first,
  input  logic                              start_spec,
  input  logic                              resolve,
  input  logic                              cancel,
  input  logic [13:0]                       schedule_entry,
  output logic                              la_read,
  output logic [7:0]                        la_address,
  output logic                              hz_la_valid,
  output logic [2:0]                        hz_la_slot,
  output logic [5:0]                        hz_la_column,
  output logic                              p1_read,
  output logic [5:0]                        p1_column,
  output logic [6:0]                        p1_sign_address,
  output logic                              old_read,
  output logic [5:0]                        old_read_address,
  output logic [1:0]                        old_read_group,
  output logic                              p1_token_valid,
  output logic [2:0]                        p1_token_slot,
  output logic [1:0]                        p1_token_group,
  output logic [SELECT_COPIES*GROUPS-1:0]   p1_token_segment_select,
  output logic [$clog2(ROWS_PER_CYCLE)-1:0] p1_token_rotation,
  output logic                              p1_token_first,
  output logic                              p2_read,
  output logic [5:0]                        p2_column,
  output logic [6:0]                        p2_sign_address,
  output logic                              p2_token_valid,
  output logic [2:0]                        p2_token_slot,
  output logic [1:0]                        p2_token_group,
  output logic [1:0]                        p2_token_segment,
  output logic [SELECT_COPIES*GROUPS-1:0]   p2_token_segment_select,
  output logic [$clog2(ROWS_PER_CYCLE)-1:0] p2_token_rotation,
  output logic                              p2_token_first,
  output logic [5:0]                        p2_token_column,
  output logic [6:0]                        p2_token_sign_address,
  output logic                              p2_token_spec,
  output logic                              merge_due,
  output logic [1:0]                        merge_group,
  output logic [4:0]                        merge_layer,
  output logic                              merge_spec,
  output logic                              spec_held,
  output logic                              spec_dropped,
  output logic                              busy
);

  localparam int ROTATE_BITS = $clog2(ROWS_PER_CYCLE);
  localparam int LAST_SLOT = SLOTS - 1;
  localparam int LAST_GROUP = GROUPS - 1;
  // An entry is written at the end of pins cycle S + 1 with age 0, and its first phase-2 read
  // is at A - 3 = S + 21 + MG_LATENCY, so it moves to phase 2 at the end of age 18 + MG_LATENCY.
  localparam int LAUNCH_AGE = 18 + MG_LATENCY;

  logic                                la_active;
  logic [2:0]                          la_slot;
  logic [4:0]                          la_layer_held;
  logic                                la_return_1;
  logic                                la_return_2;
  logic [2:0]                          la_slot_1;
  logic [2:0]                          la_slot_2;
  logic [7:0]                          shift;
  logic [5:0]                          shift_div;
  logic [1:0]                          shift_mod;
  logic [SLOTS-1:0][5:0]               next_column;
  logic [SLOTS-1:0][5:0]               next_div;
  logic [SLOTS-1:0][1:0]               next_mod;

  logic [1:0]                          entry_valid;
  logic [1:0][4:0]                     entry_age;
  logic [1:0][4:0]                     entry_layer;
  logic [1:0]                          entry_first;
  logic [1:0]                          entry_spec;
  logic [1:0][SLOTS-1:0][5:0]          entry_column;
  logic [SLOTS-1:0][5:0]               launch_columns;
  logic [1:0][SLOTS-1:0][5:0]          entry_div;
  logic [1:0][SLOTS-1:0][1:0]          entry_mod;
  logic                                push_entry;
  logic                                cancel_now;
  logic [1:0]                          launch_due;
  logic                                launch_entry;
  logic                                launch;

  logic                                p1_active;
  logic [2:0]                          p1_slot;
  logic [1:0]                          p1_group;
  logic                                p1_entry;
  logic                                p1_t0_valid;
  logic [2:0]                          p1_t0_slot;
  logic [1:0]                          p1_t0_group;
  logic [4:0]                          p1_layer;
  logic [SLOTS-1:0][5:0]               p1_column_list;
  logic [SLOTS-1:0][5:0]               p1_div;
  logic [SLOTS-1:0][1:0]               p1_mod;
  logic [2:0]                          p1_sum;
  logic                                p1_wrap;
  logic [1:0]                          p1_segment;
  logic [ROTATE_BITS-1:0]              p1_rotation;

  logic                                p2_active;
  logic [2:0]                          p2_slot;
  logic [1:0]                          p2_group;
  logic [4:0]                          p2_layer;
  logic                                p2_first;
  logic                                p2_spec;
  logic [SLOTS-1:0][5:0]               p2_column_list;
  logic [SLOTS-1:0][5:0]               p2_div;
  logic [SLOTS-1:0][1:0]               p2_mod;
  logic                                p2_t0_valid;
  logic [2:0]                          p2_t0_slot;
  logic [1:0]                          p2_t0_group;
  logic [2:0]                          p2_sum;
  logic                                p2_wrap;
  logic [1:0]                          p2_segment;
  logic [ROTATE_BITS-1:0]              p2_rotation;

  // Read the six schedule entries of the look-ahead layer
  always_ff @(posedge clk) begin
    if (core_rst) begin
      la_active <= 1'b0;
      la_slot <= 3'd0;
      la_return_1 <= 1'b0;
      la_return_2 <= 1'b0;
      hz_la_valid <= 1'b0;
    end else begin
      if (la_valid) begin
        la_active <= 1'b1;
        la_slot <= 3'd0;
      end else if (la_active) begin
        la_active <= la_slot != 3'(LAST_SLOT);
        la_slot <= la_slot + 3'd1;
      end
      la_return_1 <= la_read;
      la_return_2 <= la_return_1;
      hz_la_valid <= la_return_2;
    end
  end

  always_ff @(posedge clk) begin
    if (la_valid) begin
      la_layer_held <= la_layer;
    end
    la_slot_1 <= la_slot;
    la_slot_2 <= la_slot_1;
  end

  assign la_read = la_active;
  assign la_address = {la_layer_held, la_slot};

  // Split the shift into q = shift div 3 and t = shift mod 3; 171 / 512 gives an exact
  // division by 3 for every 8-bit value
  assign shift = schedule_entry[13:6];
  assign shift_div = 6'((16'(shift) * 16'd171) >> 9);
  assign shift_mod = 2'(shift - 8'(shift_div) * 8'd3);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      hz_la_slot <= '0;
      hz_la_column <= '0;
    end else if (la_return_2) begin
      hz_la_slot <= la_slot_2;
      hz_la_column <= schedule_entry[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (la_return_2) begin
      next_column[la_slot_2] <= schedule_entry[5:0];
      next_div[la_slot_2] <= shift_div;
      next_mod[la_slot_2] <= shift_mod;
    end
  end

  // Queue the started layers until their phase 2
  assign cancel_now = resolve && cancel;

  for (genvar e = 0; e < 2; e++) begin : g_due
    assign launch_due[e] = entry_valid[e] && entry_age[e] == 5'(LAUNCH_AGE);
  end

  assign launch_entry = launch_due[1];
  assign launch = |launch_due && !(cancel_now && entry_spec[launch_entry]);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_valid <= '0;
      entry_age <= '0;
      push_entry <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (start && push_entry == 1'(e)) begin
          entry_valid[e] <= !(cancel_now && start_spec);
          entry_age[e] <= 5'd0;
        end else begin
          if (launch_due[e] || (cancel_now && entry_spec[e])) begin
            entry_valid[e] <= 1'b0;
          end
          if (entry_valid[e]) begin
            entry_age[e] <= entry_age[e] + 5'd1;
          end
        end
      end
      if (start) begin
        push_entry <= !push_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      entry_layer[push_entry] <= start_layer;
      entry_first[push_entry] <= start_first;
      entry_spec[push_entry] <= start_spec;
      entry_column[push_entry] <= next_column;
      entry_div[push_entry] <= next_div;
      entry_mod[push_entry] <= next_mod;
    end
  end

  // Track the speculative layers of one iteration end
  always_ff @(posedge clk) begin
    if (core_rst) begin
      spec_held <= 1'b0;
      spec_dropped <= 1'b0;
    end else begin
      if (resolve) begin
        spec_held <= 1'b0;
      end else if (start && start_spec) begin
        spec_held <= 1'b1;
      end
      if (cancel_now) begin
        spec_dropped <= 1'b1;
      end else if (start && start_spec && !spec_held) begin
        spec_dropped <= 1'b0;
      end
    end
  end

  // Step phase 1 through six slots of three groups
  always_ff @(posedge clk) begin
    if (core_rst) begin
      p1_active <= 1'b0;
      p1_slot <= 3'd0;
      p1_group <= 2'd0;
      p1_t0_valid <= 1'b0;
      p1_token_valid <= 1'b0;
    end else begin
      if (start) begin
        p1_active <= 1'b1;
        p1_slot <= 3'd0;
        p1_group <= 2'd0;
      end else if (p1_active) begin
        if (p1_group == 2'(LAST_GROUP)) begin
          p1_group <= 2'd0;
          p1_slot <= p1_slot + 3'd1;
          p1_active <= p1_slot != 3'(LAST_SLOT);
        end else begin
          p1_group <= p1_group + 2'd1;
        end
      end
      p1_t0_valid <= p1_active;
      p1_token_valid <= p1_t0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      p1_entry <= push_entry;
    end
    p1_t0_slot <= p1_slot;
    p1_t0_group <= p1_group;
  end

  assign p1_layer = entry_layer[p1_entry];
  assign p1_column_list = entry_column[p1_entry];
  assign p1_div = entry_div[p1_entry];
  assign p1_mod = entry_mod[p1_entry];
  assign p1_read = p1_active && p1_group == 2'd0;
  assign p1_sign_address = 7'(p1_layer * SLOTS) + 7'(p1_slot);

  // Hold the column of the current slot, so that the read address comes from a register
  always_ff @(posedge clk) begin
    if (start) begin
      p1_column <= next_column[0];
    end else if (p1_active && p1_group == 2'(LAST_GROUP) && p1_slot != 3'(LAST_SLOT)) begin
      p1_column <= p1_column_list[p1_slot + 3'd1];
    end
  end

  // Read the layer's stored messages in its second to fourth cycles
  assign old_read = p1_active && !entry_first[p1_entry] &&
                    ((p1_slot == 3'd0 && p1_group != 2'd0) ||
                     (p1_slot == 3'd1 && p1_group == 2'd0));
  assign old_read_group = p1_slot == 3'd0 ? p1_group - 2'd1 : 2'(LAST_GROUP);
  assign old_read_address = 6'(p1_layer * GROUPS) + 6'(old_read_group);

  // Turn slot and group into residue segment t and rotation q
  assign p1_sum = 3'(p1_mod[p1_t0_slot]) + 3'(p1_t0_group);
  assign p1_wrap = p1_sum >= 3'(GROUPS);
  assign p1_segment = p1_wrap ? 2'(p1_sum - 3'(GROUPS)) : 2'(p1_sum);
  assign p1_rotation = !p1_wrap ? p1_div[p1_t0_slot]
                     : p1_div[p1_t0_slot] == ROTATE_BITS'(ROWS_PER_CYCLE - 1)
                     ? '0 : p1_div[p1_t0_slot] + ROTATE_BITS'(1);

  always_ff @(posedge clk) begin
    if (p1_t0_valid) begin
      p1_token_slot <= p1_t0_slot;
      p1_token_group <= p1_t0_group;
      p1_token_first <= entry_first[p1_entry];
      p1_token_rotation <= p1_rotation;
    end
  end

  // Decode the segment into one select register per lane group. The keep stops synthesis from
  // merging the copies, which would bring back a single net across the whole datapath.
  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_p1_select
    logic [GROUPS-1:0] segment_select;

    (* keep *) always_ff @(posedge clk) begin
      if (p1_t0_valid) begin
        segment_select <= GROUPS'(1) << p1_segment;
      end
    end

    assign p1_token_segment_select[c*GROUPS +: GROUPS] = segment_select;
  end

  // Move the oldest queued layer to phase 2
  always_ff @(posedge clk) begin
    if (launch) begin
      p2_layer <= entry_layer[launch_entry];
      p2_first <= entry_first[launch_entry];
      p2_spec <= entry_spec[launch_entry];
      p2_column_list <= entry_column[launch_entry];
      p2_div <= entry_div[launch_entry];
      p2_mod <= entry_mod[launch_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      p2_active <= 1'b0;
      p2_slot <= 3'd0;
      p2_group <= 2'd0;
      p2_t0_valid <= 1'b0;
      p2_token_valid <= 1'b0;
    end else begin
      if (launch) begin
        p2_active <= 1'b1;
        p2_slot <= 3'd0;
        p2_group <= 2'd0;
      end else if (p2_active) begin
        if (p2_group == 2'(LAST_GROUP)) begin
          p2_group <= 2'd0;
          p2_slot <= p2_slot + 3'd1;
          p2_active <= p2_slot != 3'(LAST_SLOT);
        end else begin
          p2_group <= p2_group + 2'd1;
        end
      end
      p2_t0_valid <= p2_active;
      p2_token_valid <= p2_t0_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_t0_slot <= p2_slot;
    p2_t0_group <= p2_group;
  end

  assign p2_read = p2_active && p2_group == 2'd0;

  // Pick the launched entry first, because Icarus rejects a select of a select here
  assign launch_columns = entry_column[launch_entry];

  always_ff @(posedge clk) begin
    if (launch) begin
      p2_column <= launch_columns[0];
    end else if (p2_active && p2_group == 2'(LAST_GROUP) && p2_slot != 3'(LAST_SLOT)) begin
      p2_column <= p2_column_list[p2_slot + 3'd1];
    end
  end
  assign p2_sign_address = 7'(p2_layer * SLOTS) + 7'(p2_slot);

  assign p2_sum = 3'(p2_mod[p2_t0_slot]) + 3'(p2_t0_group);
  assign p2_wrap = p2_sum >= 3'(GROUPS);
  assign p2_segment = p2_wrap ? 2'(p2_sum - 3'(GROUPS)) : 2'(p2_sum);
  assign p2_rotation = !p2_wrap ? p2_div[p2_t0_slot]
                     : p2_div[p2_t0_slot] == ROTATE_BITS'(ROWS_PER_CYCLE - 1)
                     ? '0 : p2_div[p2_t0_slot] + ROTATE_BITS'(1);

  always_ff @(posedge clk) begin
    if (p2_t0_valid) begin
      p2_token_slot <= p2_t0_slot;
      p2_token_group <= p2_t0_group;
      p2_token_first <= p2_first;
      p2_token_column <= p2_column_list[p2_t0_slot];
      p2_token_sign_address <= 7'(p2_layer * SLOTS) + 7'(p2_t0_slot);
      p2_token_spec <= p2_spec;
      p2_token_segment <= p2_segment;
      p2_token_rotation <= p2_rotation;
    end
  end

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_p2_select
    logic [GROUPS-1:0] segment_select;

    (* keep *) always_ff @(posedge clk) begin
      if (p2_t0_valid) begin
        segment_select <= GROUPS'(1) << p2_segment;
      end
    end

    assign p2_token_segment_select[c*GROUPS +: GROUPS] = segment_select;
  end

  // Expect merged beat j in the register four to six cycles after the first phase-2 read
  assign merge_due = p2_active && ((p2_slot == 3'd1 && p2_group != 2'd0) ||
                                   (p2_slot == 3'd2 && p2_group == 2'd0));
  assign merge_group = p2_slot == 3'd1 ? p2_group - 2'd1 : 2'(LAST_GROUP);
  assign merge_layer = p2_layer;
  assign merge_spec = p2_spec;

  assign busy = |entry_valid || p1_active || p1_t0_valid || p1_token_valid ||
                p2_active || p2_t0_valid || p2_token_valid;

  // Check the start spacing and the queue depth
  // Start checking only after the reset has been high on four edges in a row. A
  // gate-level run of the top starts its partitions from arbitrary values, so the
  // reset can read low before any reset has acted.
  logic [2:0] reset_edges = '0;

  always @(posedge clk) begin
    if (reset_edges != 3'd4) begin
      reset_edges <= core_rst ? reset_edges + 3'd1 : 3'd0;
    end else if (!core_rst) begin
      if (start) begin
        assert (!p1_active);
        assert (!entry_valid[push_entry]);
      end
      assert (!(launch && p2_active));
    end
  end

endmodule
