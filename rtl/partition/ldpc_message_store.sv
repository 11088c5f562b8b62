// Check-message registers
module ldpc_message_store
  import ldpc_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           core_rst,
  input  logic                                           scan_en,
  input  logic [2:0]                                     part_id,
  input  logic                                           old_read,
  input  logic [5:0]                                     old_read_address,
  input  logic [1:0]                                     old_read_group,
  input  logic [ROWS_PER_CYCLE*MG_LANE_WIDTH-1:0]        read_data,
  input  logic                                           pm_valid,
  input  logic [1:0]                                     pm_group,
  input  logic [ROWS_PER_CYCLE*3-1:0]                    pm_index,
  input  logic                                           merge_due,
  input  logic [1:0]                                     merge_group,
  input  logic                                           mg_valid,
  input  logic [1:0]                                     mg_group,
  input  logic [MG_WIDTH-1:0]                            mg_data,
  input  logic [4:0]                                     merge_layer,
  input  logic                                           merge_spec,
  input  logic                                           spec_held,
  input  logic                                           spec_dropped,
  output logic [GROUPS*ROWS_PER_CYCLE*MG_LANE_WIDTH-1:0] phase1_message,
  output logic [GROUPS*ROWS_PER_CYCLE*MG_LANE_WIDTH-1:0] phase2_message,
  output logic [GROUPS*ROWS_PER_CYCLE*MG_LANE_WIDTH-1:0] new_message,
  output logic [ROWS_PER_CYCLE*MG_LANE_WIDTH-1:0]        merged_message,
  output logic                                           message_ce,
  output logic                                           message_we,
  output logic [5:0]                                     message_address,
  output logic [ROWS_PER_CYCLE*MG_LANE_WIDTH-1:0]        message_wdata,
  output logic                                           busy
);

  localparam int LANES = ROWS_PER_CYCLE;
  localparam int GROUP_BITS = LANES * MG_LANE_WIDTH;

  logic                            old_load;
  logic [1:0]                      old_load_group;
  logic [GROUPS-1:0]               dirty;
  logic [GROUPS-1:0]               dirty_next;
  logic [1:0]                      write_group_next;
  logic [SELECT_COPIES*GROUPS-1:0] write_select;
  logic [4:0]                      write_layer;
  logic                            write_spec;
  logic [1:0]                      write_group;
  logic                            write_drop;
  logic                            write_go;
  logic [GROUPS*LANES*3-1:0]       group_index;
  logic [LANES*3-1:0]              merged_index;

  // Load the phase-1 messages one cycle after their read
  always_ff @(posedge clk) begin
    if (core_rst) begin
      old_load <= 1'b0;
    end else begin
      old_load <= old_read;
    end
  end

  always_ff @(posedge clk) begin
    if (old_read) begin
      old_load_group <= old_read_group;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                   phase1_clk;
    logic                   phase2_clk;
    logic                   new_clk;
    logic                   build;
    logic [GROUP_BITS-1:0]  phase1_data;
    logic [GROUP_BITS-1:0]  phase2_data;
    logic [GROUP_BITS-1:0]  new_data;
    logic [LANES*3-1:0]     own_index;

    ldpc_clock_gate u_phase1_gate (
      .clk        (clk),
      .enable     ((old_load && old_load_group == 2'(g)) || core_rst),
      .test_enable(scan_en),
      .gated_clk  (phase1_clk)
    );

    always_ff @(posedge phase1_clk) begin
      phase1_data <= read_data;
    end

    // Hand the layer's messages and partial indices to phase 2 with its pm beat
    ldpc_clock_gate u_phase2_gate (
      .clk        (clk),
      .enable     ((pm_valid && pm_group == 2'(g)) || core_rst),
      .test_enable(scan_en),
      .gated_clk  (phase2_clk)
    );

    always_ff @(posedge phase2_clk) begin
      phase2_data <= phase1_data;
      own_index <= pm_index;
    end

    assign group_index[g*LANES*3 +: LANES*3] = own_index;

    // Store the merged beat of this group
    assign build = merge_due && merge_group == 2'(g);

    ldpc_clock_gate u_new_gate (
      .clk        (clk),
      .enable     (build || core_rst),
      .test_enable(scan_en),
      .gated_clk  (new_clk)
    );

    always_ff @(posedge new_clk) begin
      new_data <= merged_message;
    end

    assign phase1_message[g*GROUP_BITS +: GROUP_BITS] = phase1_data;
    assign phase2_message[g*GROUP_BITS +: GROUP_BITS] = phase2_data;
    assign new_message[g*GROUP_BITS +: GROUP_BITS] = new_data;
  end

  // Build the new messages from the merged beat
  ldpc_group_select #(
    .WIDTH(LANES * 3),
    .WORDS(GROUPS)
  ) u_index_select (
    .data_in (group_index),
    .select  (GROUPS'(1) << mg_group),
    .data_out(merged_index)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [2:0] winner;
    logic [2:0] index;
    logic       parity;

    assign parity = mg_data[i*MG_LANE_WIDTH+MG_LANE_WIDTH-1];
    assign winner = mg_data[i*MG_LANE_WIDTH+2*MSG_MAG_WIDTH +: 3];
    assign index = winner == part_id ? merged_index[i*3 +: 3] : 3'(NO_INDEX);
    assign merged_message[i*MG_LANE_WIDTH +: MG_LANE_WIDTH] =
      {parity, index, mg_data[i*MG_LANE_WIDTH +: 2*MSG_MAG_WIDTH]};
  end

  // Write each new group once the port is free and the layer is resolved
  always_comb begin
    write_group = 2'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (dirty[g]) begin
        write_group = 2'(g);
      end
    end
  end

  assign write_drop = write_spec && spec_dropped;
  assign write_go = |dirty && !old_read && !write_drop && !(write_spec && spec_held);

  always_comb begin
    dirty_next = dirty;
    for (int g = 0; g < GROUPS; g++) begin
      if (merge_due && merge_group == 2'(g)) begin
        dirty_next[g] = 1'b1;
      end else if (write_drop || (write_go && write_group == 2'(g))) begin
        dirty_next[g] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      dirty <= '0;
    end else begin
      dirty <= dirty_next;
    end
  end

  // Keep the group that the port writes next as one-hot copies, one per slice of the word
  always_comb begin
    write_group_next = 2'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (dirty_next[g]) begin
        write_group_next = 2'(g);
      end
    end
  end

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_write_select
    logic [GROUPS-1:0] select;

    (* keep *) always_ff @(posedge clk) begin
      if (core_rst) begin
        select <= GROUPS'(1);
      end else begin
        select <= GROUPS'(1) << write_group_next;
      end
    end

    assign write_select[c*GROUPS +: GROUPS] = select;
  end

  always_ff @(posedge clk) begin
    if (merge_due && merge_group == 2'd0) begin
      write_layer <= merge_layer;
      write_spec <= merge_spec;
    end
  end

  assign message_ce = old_read || write_go;
  assign message_we = !old_read;
  assign message_address = old_read ? old_read_address : 6'(write_layer * 3) + 6'(write_group);
  ldpc_group_select #(
    .WIDTH (GROUP_BITS),
    .WORDS (GROUPS),
    .COPIES(SELECT_COPIES)
  ) u_write_select (
    .data_in (new_message),
    .select  (write_select),
    .data_out(message_wdata)
  );

  assign busy = |dirty;

  // Check the merged beat timing and that no new group overwrites an unwritten one
  // Start checking only after the reset has been high on four edges in a row. A
  // gate-level run of the top starts its partitions from arbitrary values, so the
  // reset can read low before any reset has acted.
  logic [2:0] reset_edges = '0;

  always @(posedge clk) begin
    if (reset_edges != 3'd4) begin
      reset_edges <= core_rst ? reset_edges + 3'd1 : 3'd0;
    end else if (!core_rst) begin
      if (merge_due) begin
        assert (mg_valid && mg_group == merge_group);
        assert (!dirty[merge_group]);
      end
    end
  end

endmodule
