// LDPC decoder partition
module ldpc_partition
  import ldpc_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst,
  input  logic [2:0]                part_id,
  output logic                      pm_valid,
  output logic [1:0]                pm_group,
  output logic [PM_WIDTH-1:0]       pm_data,
  input  logic                      mg_valid,
  input  logic [1:0]                mg_group,
  input  logic [MG_WIDTH-1:0]       mg_data,
  output logic                      sy_valid,
  output logic [1:0]                sy_group,
  output logic [ROWS_PER_CYCLE-1:0] sy_parity,
  output logic                      sy_flip,
  input  logic                      seq_la_valid,
  input  logic [4:0]                seq_la_layer,
  input  logic                      seq_start,
  input  logic [4:0]                seq_layer,
  input  logic                      seq_first,
  input  logic                      seq_spec,
  input  logic                      seq_resolve,
  input  logic                      seq_cancel,
  output logic                      hz_la_valid,
  output logic [2:0]                hz_la_slot,
  output logic [5:0]                hz_la_column,
  output logic                      hz_wr_valid,
  output logic [5:0]                hz_wr_column,
  output logic                      hz_busy,
  input  logic                      ld_valid,
  input  logic [5:0]                ld_column,
  input  logic [1:0]                ld_beat,
  input  logic [LOAD_WIDTH-1:0]     ld_data,
  input  logic                      ul_request,
  input  logic [5:0]                ul_column,
  output logic                      ul_valid,
  output logic [Z-1:0]              ul_data,
  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [7:0]                cfg_address,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_rvalid,
  output logic [31:0]               cfg_rdata,
  input  logic                      bist_start,
  output logic                      bist_done,
  output logic [11:0]               bist_fail,
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out
);

  localparam int LANES = ROWS_PER_CYCLE;
  localparam int ROTATE_BITS = $clog2(LANES);
  localparam int MESSAGE_BITS = GROUPS * LANES * MG_LANE_WIDTH;
  localparam int GROUP_MESSAGE_BITS = LANES * MG_LANE_WIDTH;
  localparam int P2_META_WIDTH = 2 + ROTATE_BITS + 6 + 7 + 1;

  // Reset copies, one for each unit and one for the partition's own logic
  typedef enum int {
    RESET_GLUE, RESET_CONTROL, RESET_PHASE1, RESET_ACCUMULATE, RESET_PHASE2, RESET_UPDATE,
    RESET_MESSAGES, RESET_WRITES, RESET_MEMORIES, RESET_COPIES
  } reset_copy_t;

  logic [RESET_COPIES-1:0]   unit_rst;

  // Input registers
  logic                      mg_clk;
  logic                      load_clk;
  logic                      cfg_clk;
  logic [2:0]                part_id_q;
  logic                      mg_valid_q;
  logic [1:0]                mg_group_q;
  logic [MG_WIDTH-1:0]       mg_data_q;
  logic                      la_valid_q;
  logic [4:0]                la_layer_q;
  logic                      start_q;
  logic [4:0]                layer_q;
  logic                      first_q;
  logic                      spec_q;
  logic                      resolve_q;
  logic                      cancel_q;
  logic                      ld_valid_q;
  logic [5:0]                ld_column_q;
  logic [1:0]                ld_beat_q;
  logic [LOAD_WIDTH-1:0]     ld_data_q;
  logic                      ul_request_q;
  logic [5:0]                ul_column_q;
  logic                      cfg_valid_q;
  logic                      cfg_write_q;
  logic [7:0]                cfg_address_q;
  logic [31:0]               cfg_wdata_q;
  logic                      bist_start_q;

  // Layer control
  logic                      la_read;
  logic [7:0]                la_address;
  logic                      p1_read;
  logic [5:0]                p1_column;
  logic [6:0]                p1_sign_address;
  logic                      old_read;
  logic [5:0]                old_read_address;
  logic [1:0]                old_read_group;
  logic                      p1_token_valid;
  logic [2:0]                p1_token_slot;
  logic [1:0]                p1_token_group;
  logic [SELECT_COPIES*GROUPS-1:0] p1_token_segment_select;
  logic [ROTATE_BITS-1:0]    p1_token_rotation;
  logic                      p1_token_first;
  logic                      p2_read;
  logic [5:0]                p2_column;
  logic [6:0]                p2_sign_address;
  logic                      p2_token_valid;
  logic [2:0]                p2_token_slot;
  logic [1:0]                p2_token_group;
  logic [1:0]                p2_token_segment;
  logic [SELECT_COPIES*GROUPS-1:0] p2_token_segment_select;
  logic [ROTATE_BITS-1:0]    p2_token_rotation;
  logic                      p2_token_first;
  logic [5:0]                p2_token_column;
  logic [6:0]                p2_token_sign_address;
  logic                      p2_token_spec;
  logic                      merge_due;
  logic [1:0]                merge_group;
  logic [4:0]                merge_layer;
  logic                      merge_spec;
  logic                      spec_held;
  logic                      spec_dropped;
  logic                      control_busy;

  // Datapaths
  logic                      p1_return;
  logic                      p2_return;
  logic                      p1_q_valid;
  logic [2:0]                p1_q_slot;
  logic [1:0]                p1_q_group;
  logic [LANES*(POST_WIDTH+1)-1:0] p1_q_value;
  logic                      unused_p1_meta;
  logic [LANES-1:0]          unused_p1_decision;
  logic [LANES*MSG_MAG_WIDTH-1:0] unused_p1_new_magnitude;
  logic [LANES-1:0]          unused_p1_new_parity;
  logic                      p1_front_busy;
  logic [LANES*3-1:0]        pm_index;
  logic                      accumulate_busy;
  logic                      p2_q_valid;
  logic [2:0]                p2_q_slot;
  logic [1:0]                p2_q_group;
  logic [P2_META_WIDTH-1:0]  p2_token_meta;
  logic [P2_META_WIDTH-1:0]  p2_q_meta;
  logic [LANES*(POST_WIDTH+1)-1:0] p2_q_value;
  logic [LANES-1:0]          p2_q_decision;
  logic [LANES*MSG_MAG_WIDTH-1:0] p2_q_new_magnitude;
  logic [LANES-1:0]          p2_q_new_parity;
  logic                      p2_front_busy;
  logic                      segment_valid;
  logic [1:0]                segment_index;
  logic [1:0]                segment_group;
  logic [LANES*POST_WIDTH-1:0] segment_data;
  logic [LANES-1:0]          segment_sign;
  logic [5:0]                segment_column;
  logic [6:0]                segment_sign_address;
  logic                      segment_spec;
  logic                      update_busy;

  // Messages
  logic [MESSAGE_BITS-1:0]   phase1_message;
  logic [MESSAGE_BITS-1:0]   phase2_message;
  logic [MESSAGE_BITS-1:0]   new_message;
  logic [GROUP_MESSAGE_BITS-1:0] merged_message;
  logic                      message_ce;
  logic                      message_we;
  logic [5:0]                message_address;
  logic [GROUP_MESSAGE_BITS-1:0] message_wdata;
  logic [GROUP_MESSAGE_BITS-1:0] message_rdata;
  logic                      message_busy;

  // Writes
  logic                      write;
  logic                      load_write;
  logic [5:0]                write_column;
  logic [COLUMN_BITS-1:0]    write_data;
  logic [6:0]                write_sign_address;
  logic [Z-1:0]              write_sign;
  logic                      write_busy;

  // SRAM ports
  logic                      posterior_ce;
  logic                      posterior_we;
  logic [5:0]                posterior_address;
  logic [5*256-1:0]          posterior_wdata;
  logic [COLUMN_BITS-1:0]    posterior_rdata;
  logic [255:0]              posterior_rdata_4;
  logic [127:0]              unused_posterior_rdata;
  logic                      sign_ce;
  logic                      sign_we;
  logic [6:0]                sign_address;
  logic [3*64-1:0]           sign_wdata;
  logic [Z-1:0]              sign_rdata;
  logic [63:0]               sign_rdata_2;
  logic [47:0]               unused_sign_rdata;
  logic                      schedule_ce;
  logic                      schedule_we;
  logic [7:0]                schedule_address;
  logic [31:0]               schedule_rdata;
  logic                      schedule_clk;
  logic                      schedule_return;
  logic [31:0]               schedule_data;

  // Unload, schedule access and BIST
  logic                      ul_read;
  logic [5:0]                ul_read_column;
  logic                      ul_return;
  logic                      ul_clk;
  logic                      cfg_access;
  logic                      cfg_read_return;
  logic                      bist_active;
  logic                      bist_ce;
  logic                      bist_we;
  logic [7:0]                bist_address;
  logic                      bist_pattern;
  logic                      bist_clear;
  logic [7:0]                unused_scan_in;

  // Register the reset at the edge, one copy for each unit. Only the input registers take
  // core_rst itself. The units leave reset one cycle after them, in a cycle when the input
  // registers still hold their reset values, so nothing changes at the pins.
  for (genvar r = 0; r < RESET_COPIES; r++) begin : g_reset
    logic copy;

    (* keep *) always_ff @(posedge core_clk) begin
      copy <= core_rst;
    end

    assign unit_rst[r] = copy;
  end

  // Register the inputs
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      mg_valid_q <= 1'b0;
      la_valid_q <= 1'b0;
      start_q <= 1'b0;
      resolve_q <= 1'b0;
      ld_valid_q <= 1'b0;
      ul_request_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      mg_valid_q <= mg_valid;
      la_valid_q <= seq_la_valid;
      start_q <= seq_start;
      resolve_q <= seq_resolve;
      ld_valid_q <= ld_valid;
      ul_request_q <= ul_request;
      cfg_valid_q <= cfg_valid;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge core_clk) begin
    part_id_q <= part_id;
    la_layer_q <= seq_la_layer;
    layer_q <= seq_layer;
    first_q <= seq_first;
    spec_q <= seq_spec;
    cancel_q <= seq_cancel;
    ul_column_q <= ul_column;
  end

  ldpc_clock_gate u_mg_gate (
    .clk        (core_clk),
    .enable     (mg_valid || core_rst),
    .test_enable(scan_en),
    .gated_clk  (mg_clk)
  );

  always_ff @(posedge mg_clk) begin
    mg_group_q <= mg_group;
    mg_data_q <= mg_data;
  end

  ldpc_clock_gate u_load_gate (
    .clk        (core_clk),
    .enable     (ld_valid || core_rst),
    .test_enable(scan_en),
    .gated_clk  (load_clk)
  );

  always_ff @(posedge load_clk) begin
    ld_column_q <= ld_column;
    ld_beat_q <= ld_beat;
    ld_data_q <= ld_data;
  end

  // Hold a schedule access for its second cycle
  ldpc_clock_gate u_cfg_gate (
    .clk        (core_clk),
    .enable     (cfg_valid || core_rst),
    .test_enable(scan_en),
    .gated_clk  (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write_q <= cfg_write;
    cfg_address_q <= cfg_address;
    cfg_wdata_q <= cfg_wdata;
  end

  // Sequence the layers
  ldpc_layer_control u_control (
    .clk                    (core_clk),
    .core_rst               (unit_rst[RESET_CONTROL]),
    .la_valid               (la_valid_q),
    .la_layer               (la_layer_q),
    .start                  (start_q),
    .start_layer            (layer_q),
    .start_first            (first_q),
    .start_spec             (spec_q),
    .resolve                (resolve_q),
    .cancel                 (cancel_q),
    .schedule_entry         (schedule_data[13:0]),
    .la_read                (la_read),
    .la_address             (la_address),
    .hz_la_valid            (hz_la_valid),
    .hz_la_slot             (hz_la_slot),
    .hz_la_column           (hz_la_column),
    .p1_read                (p1_read),
    .p1_column              (p1_column),
    .p1_sign_address        (p1_sign_address),
    .old_read               (old_read),
    .old_read_address       (old_read_address),
    .old_read_group         (old_read_group),
    .p1_token_valid         (p1_token_valid),
    .p1_token_slot          (p1_token_slot),
    .p1_token_group         (p1_token_group),
    .p1_token_segment_select(p1_token_segment_select),
    .p1_token_rotation      (p1_token_rotation),
    .p1_token_first         (p1_token_first),
    .p2_read                (p2_read),
    .p2_column              (p2_column),
    .p2_sign_address        (p2_sign_address),
    .p2_token_valid         (p2_token_valid),
    .p2_token_slot          (p2_token_slot),
    .p2_token_group         (p2_token_group),
    .p2_token_segment       (p2_token_segment),
    .p2_token_segment_select(p2_token_segment_select),
    .p2_token_rotation      (p2_token_rotation),
    .p2_token_first         (p2_token_first),
    .p2_token_column        (p2_token_column),
    .p2_token_sign_address  (p2_token_sign_address),
    .p2_token_spec          (p2_token_spec),
    .merge_due              (merge_due),
    .merge_group            (merge_group),
    .merge_layer            (merge_layer),
    .merge_spec             (merge_spec),
    .spec_held              (spec_held),
    .spec_dropped           (spec_dropped),
    .busy                   (control_busy)
  );

  // Note which read returns in the next cycle
  always_ff @(posedge core_clk) begin
    if (unit_rst[RESET_GLUE]) begin
      p1_return <= 1'b0;
      p2_return <= 1'b0;
      ul_read <= 1'b0;
      ul_return <= 1'b0;
      cfg_access <= 1'b0;
      cfg_read_return <= 1'b0;
      schedule_return <= 1'b0;
      ul_valid <= 1'b0;
      cfg_rvalid <= 1'b0;
      hz_busy <= 1'b0;
    end else begin
      p1_return <= p1_read;
      p2_return <= p2_read;
      ul_read <= ul_request_q;
      ul_return <= ul_read;
      cfg_access <= cfg_valid_q;
      cfg_read_return <= cfg_access && !cfg_write_q;
      schedule_return <= la_read || (cfg_access && !cfg_write_q);
      ul_valid <= ul_return;
      cfg_rvalid <= cfg_read_return;
      hz_busy <= start_q || control_busy || p1_front_busy || accumulate_busy || p2_front_busy ||
                 update_busy || message_busy || write_busy;
    end
  end

  always_ff @(posedge core_clk) begin
    ul_read_column <= ul_column_q;
  end

  // Phase 1: select, rotate, Q and partial minimum
  ldpc_edge_front #(
    .KEEP_SIDE (1'b0),
    .META_WIDTH(1)
  ) u_phase1_front (
    .clk                 (core_clk),
    .core_rst            (unit_rst[RESET_PHASE1]),
    .scan_en             (scan_en),
    .load                (p1_return),
    .column_data         (posterior_rdata),
    .sign_data           (sign_rdata),
    .token_valid         (p1_token_valid),
    .token_slot          (p1_token_slot),
    .token_group         (p1_token_group),
    .token_segment_select(p1_token_segment_select),
    .token_rotation      (p1_token_rotation),
    .token_first         (p1_token_first),
    .token_meta          (1'b0),
    .message             (phase1_message),
    .new_message         ('0),
    .merged_message      ('0),
    .q_valid             (p1_q_valid),
    .q_slot              (p1_q_slot),
    .q_group             (p1_q_group),
    .q_meta              (unused_p1_meta),
    .q_value             (p1_q_value),
    .q_decision          (unused_p1_decision),
    .q_new_magnitude     (unused_p1_new_magnitude),
    .q_new_parity        (unused_p1_new_parity),
    .busy                (p1_front_busy)
  );

  ldpc_min_accumulate u_accumulate (
    .clk     (core_clk),
    .core_rst(unit_rst[RESET_ACCUMULATE]),
    .scan_en (scan_en),
    .q_valid (p1_q_valid),
    .q_slot  (p1_q_slot),
    .q_group (p1_q_group),
    .q_value (p1_q_value),
    .pm_valid(pm_valid),
    .pm_group(pm_group),
    .pm_data (pm_data),
    .pm_index(pm_index),
    .busy    (accumulate_busy)
  );

  // Phase 2: the same front end, then R_new, write-back and syndrome
  assign p2_token_meta = {p2_token_spec, p2_token_sign_address, p2_token_column, p2_token_rotation,
                          p2_token_segment};

  ldpc_edge_front #(
    .KEEP_SIDE (1'b1),
    .META_WIDTH(P2_META_WIDTH)
  ) u_phase2_front (
    .clk                 (core_clk),
    .core_rst            (unit_rst[RESET_PHASE2]),
    .scan_en             (scan_en),
    .load                (p2_return),
    .column_data         (posterior_rdata),
    .sign_data           (sign_rdata),
    .token_valid         (p2_token_valid),
    .token_slot          (p2_token_slot),
    .token_group         (p2_token_group),
    .token_segment_select(p2_token_segment_select),
    .token_rotation      (p2_token_rotation),
    .token_first         (p2_token_first),
    .token_meta          (p2_token_meta),
    .message             (phase2_message),
    .new_message         (new_message),
    .merged_message      (merged_message),
    .q_valid             (p2_q_valid),
    .q_slot              (p2_q_slot),
    .q_group             (p2_q_group),
    .q_meta              (p2_q_meta),
    .q_value             (p2_q_value),
    .q_decision          (p2_q_decision),
    .q_new_magnitude     (p2_q_new_magnitude),
    .q_new_parity        (p2_q_new_parity),
    .busy                (p2_front_busy)
  );

  ldpc_column_update u_update (
    .clk                 (core_clk),
    .core_rst            (unit_rst[RESET_UPDATE]),
    .scan_en             (scan_en),
    .q_valid             (p2_q_valid),
    .q_slot              (p2_q_slot),
    .q_group             (p2_q_group),
    .q_segment           (p2_q_meta[1:0]),
    .q_rotation          (p2_q_meta[2 +: ROTATE_BITS]),
    .q_column            (p2_q_meta[2+ROTATE_BITS +: 6]),
    .q_sign_address      (p2_q_meta[8+ROTATE_BITS +: 7]),
    .q_spec              (p2_q_meta[P2_META_WIDTH-1]),
    .q_value             (p2_q_value),
    .q_decision          (p2_q_decision),
    .q_new_magnitude     (p2_q_new_magnitude),
    .q_new_parity        (p2_q_new_parity),
    .sy_valid            (sy_valid),
    .sy_group            (sy_group),
    .sy_parity           (sy_parity),
    .sy_flip             (sy_flip),
    .segment_valid       (segment_valid),
    .segment_index       (segment_index),
    .segment_group       (segment_group),
    .segment_data        (segment_data),
    .segment_sign        (segment_sign),
    .segment_column      (segment_column),
    .segment_sign_address(segment_sign_address),
    .segment_spec        (segment_spec),
    .busy                (update_busy)
  );

  // Check messages
  ldpc_message_store u_messages (
    .clk             (core_clk),
    .core_rst        (unit_rst[RESET_MESSAGES]),
    .scan_en         (scan_en),
    .part_id         (part_id_q),
    .old_read        (old_read),
    .old_read_address(old_read_address),
    .old_read_group  (old_read_group),
    .read_data       (message_rdata),
    .pm_valid        (pm_valid),
    .pm_group        (pm_group),
    .pm_index        (pm_index),
    .merge_due       (merge_due),
    .merge_group     (merge_group),
    .mg_valid        (mg_valid_q),
    .mg_group        (mg_group_q),
    .mg_data         (mg_data_q),
    .merge_layer     (merge_layer),
    .merge_spec      (merge_spec),
    .spec_held       (spec_held),
    .spec_dropped    (spec_dropped),
    .phase1_message  (phase1_message),
    .phase2_message  (phase2_message),
    .new_message     (new_message),
    .merged_message  (merged_message),
    .message_ce      (message_ce),
    .message_we      (message_we),
    .message_address (message_address),
    .message_wdata   (message_wdata),
    .busy            (message_busy)
  );

  // Column writes and load assembly
  ldpc_write_queue u_writes (
    .clk                 (core_clk),
    .core_rst            (unit_rst[RESET_WRITES]),
    .scan_en             (scan_en),
    .segment_valid       (segment_valid),
    .segment_index       (segment_index),
    .segment_group       (segment_group),
    .segment_data        (segment_data),
    .segment_sign        (segment_sign),
    .segment_column      (segment_column),
    .segment_sign_address(segment_sign_address),
    .segment_spec        (segment_spec),
    .load_valid          (ld_valid_q),
    .load_beat           (ld_beat_q),
    .load_column         (ld_column_q),
    .load_data           (ld_data_q),
    .port_free           (!(p1_read || p2_read)),
    .spec_held           (spec_held),
    .spec_dropped        (spec_dropped),
    .write               (write),
    .load_write          (load_write),
    .write_column        (write_column),
    .write_data          (write_data),
    .write_sign_address  (write_sign_address),
    .write_sign          (write_sign),
    .hz_wr_valid         (hz_wr_valid),
    .hz_wr_column        (hz_wr_column),
    .busy                (write_busy)
  );

  // Posterior and edge-sign ports
  assign posterior_ce = p1_read || p2_read || ul_read || write || load_write;
  assign posterior_we = write || load_write;

  always_comb begin
    if (p1_read) begin
      posterior_address = p1_column;
    end else if (p2_read) begin
      posterior_address = p2_column;
    end else if (ul_read) begin
      posterior_address = ul_read_column;
    end else begin
      posterior_address = write_column;
    end
  end

  assign posterior_wdata = {128'd0, write_data};
  assign posterior_rdata[COLUMN_BITS-1:4*256] = posterior_rdata_4[COLUMN_BITS-4*256-1:0];
  assign unused_posterior_rdata = posterior_rdata_4[255:COLUMN_BITS-4*256];

  assign sign_ce = p1_read || p2_read || write;
  assign sign_we = write;

  always_comb begin
    if (p1_read) begin
      sign_address = p1_sign_address;
    end else if (p2_read) begin
      sign_address = p2_sign_address;
    end else begin
      sign_address = write_sign_address;
    end
  end

  assign sign_wdata = {48'd0, write_sign};
  assign sign_rdata[Z-1:128] = sign_rdata_2[Z-129:0];
  assign unused_sign_rdata = sign_rdata_2[63:Z-128];

  // Schedule port
  assign schedule_ce = la_read || cfg_access;
  assign schedule_we = !la_read && cfg_write_q;
  assign schedule_address = la_read ? la_address : cfg_address_q;

  ldpc_clock_gate u_schedule_gate (
    .clk        (core_clk),
    .enable     (schedule_return || unit_rst[RESET_GLUE]),
    .test_enable(scan_en),
    .gated_clk  (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    schedule_data <= schedule_rdata;
  end

  assign cfg_rdata = schedule_data;

  // Unload the hard decisions
  ldpc_clock_gate u_unload_gate (
    .clk        (core_clk),
    .enable     (ul_return || unit_rst[RESET_GLUE]),
    .test_enable(scan_en),
    .gated_clk  (ul_clk)
  );

  always_ff @(posedge ul_clk) begin
    for (int lane = 0; lane < Z; lane++) begin
      ul_data[lane] <= posterior_rdata[lane*POST_WIDTH+POST_WIDTH-1];
    end
  end

  // Memory BIST
  ldpc_bist u_bist (
    .clk     (core_clk),
    .core_rst(unit_rst[RESET_MEMORIES]),
    .start   (bist_start_q),
    .active  (bist_active),
    .mem_ce  (bist_ce),
    .mem_we  (bist_we),
    .address (bist_address),
    .pattern (bist_pattern),
    .clear   (bist_clear),
    .done    (bist_done)
  );

  // Posterior SRAMs
  ldpc_sram_64x256 u_posterior_0 (
    .clk         (core_clk),
    .core_rst    (unit_rst[RESET_MEMORIES]),
    .ce          (posterior_ce),
    .we          (posterior_we),
    .address     (posterior_address),
    .wdata       (posterior_wdata[0*256 +: 256]),
    .rdata       (posterior_rdata[0*256 +: 256]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  ldpc_sram_64x256 u_posterior_1 (
    .clk         (core_clk),
    .core_rst    (unit_rst[RESET_MEMORIES]),
    .ce          (posterior_ce),
    .we          (posterior_we),
    .address     (posterior_address),
    .wdata       (posterior_wdata[1*256 +: 256]),
    .rdata       (posterior_rdata[1*256 +: 256]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  ldpc_sram_64x256 u_posterior_2 (
    .clk         (core_clk),
    .core_rst    (unit_rst[RESET_MEMORIES]),
    .ce          (posterior_ce),
    .we          (posterior_we),
    .address     (posterior_address),
    .wdata       (posterior_wdata[2*256 +: 256]),
    .rdata       (posterior_rdata[2*256 +: 256]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  ldpc_sram_64x256 u_posterior_3 (
    .clk         (core_clk),
    .core_rst    (unit_rst[RESET_MEMORIES]),
    .ce          (posterior_ce),
    .we          (posterior_we),
    .address     (posterior_address),
    .wdata       (posterior_wdata[3*256 +: 256]),
    .rdata       (posterior_rdata[3*256 +: 256]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  ldpc_sram_64x256 u_posterior_4 (
    .clk         (core_clk),
    .core_rst    (unit_rst[RESET_MEMORIES]),
    .ce          (posterior_ce),
    .we          (posterior_we),
    .address     (posterior_address),
    .wdata       (posterior_wdata[4*256 +: 256]),
    .rdata       (posterior_rdata_4),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  // Check-message SRAMs
  ldpc_sram_64x256 u_message_0 (
    .clk         (core_clk),
    .core_rst    (unit_rst[RESET_MEMORIES]),
    .ce          (message_ce),
    .we          (message_we),
    .address     (message_address),
    .wdata       (message_wdata[0*256 +: 256]),
    .rdata       (message_rdata[0*256 +: 256]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5])
  );

  ldpc_sram_64x256 u_message_1 (
    .clk         (core_clk),
    .core_rst    (unit_rst[RESET_MEMORIES]),
    .ce          (message_ce),
    .we          (message_we),
    .address     (message_address),
    .wdata       (message_wdata[1*256 +: 256]),
    .rdata       (message_rdata[1*256 +: 256]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[6])
  );

  ldpc_sram_64x256 u_message_2 (
    .clk         (core_clk),
    .core_rst    (unit_rst[RESET_MEMORIES]),
    .ce          (message_ce),
    .we          (message_we),
    .address     (message_address),
    .wdata       (message_wdata[2*256 +: 256]),
    .rdata       (message_rdata[2*256 +: 256]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[7])
  );

  // Edge-sign SRAMs
  ldpc_sram_128x64 u_edge_sign_0 (
    .clk         (core_clk),
    .core_rst    (unit_rst[RESET_MEMORIES]),
    .ce          (sign_ce),
    .we          (sign_we),
    .address     (sign_address),
    .wdata       (sign_wdata[0*64 +: 64]),
    .rdata       (sign_rdata[0*64 +: 64]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[8])
  );

  ldpc_sram_128x64 u_edge_sign_1 (
    .clk         (core_clk),
    .core_rst    (unit_rst[RESET_MEMORIES]),
    .ce          (sign_ce),
    .we          (sign_we),
    .address     (sign_address),
    .wdata       (sign_wdata[1*64 +: 64]),
    .rdata       (sign_rdata[1*64 +: 64]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[9])
  );

  ldpc_sram_128x64 u_edge_sign_2 (
    .clk         (core_clk),
    .core_rst    (unit_rst[RESET_MEMORIES]),
    .ce          (sign_ce),
    .we          (sign_we),
    .address     (sign_address),
    .wdata       (sign_wdata[2*64 +: 64]),
    .rdata       (sign_rdata_2),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[10])
  );

  // Schedule SRAM
  ldpc_sram_256x32 u_schedule (
    .clk         (core_clk),
    .core_rst    (unit_rst[RESET_MEMORIES]),
    .ce          (schedule_ce),
    .we          (schedule_we),
    .address     (schedule_address),
    .wdata       (cfg_wdata_q),
    .rdata       (schedule_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[11])
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;
  assign unused_scan_in = scan_in;

  // Check the port contract
  // Start checking only after the reset has been high on four edges in a row. A
  // gate-level run of the top starts its partitions from arbitrary values, so the
  // reset can read low before any reset has acted.
  logic [2:0] reset_edges = '0;

  always @(posedge core_clk) begin
    if (reset_edges != 3'd4) begin
      reset_edges <= unit_rst[RESET_GLUE] ? reset_edges + 3'd1 : 3'd0;
    end else if (!unit_rst[RESET_GLUE]) begin
      assert (3'(p1_read) + 3'(p2_read) + 3'(ul_read) + 3'(write) + 3'(load_write) <= 3'd1);
      assert (!(la_read && cfg_access));
      assert (!(bist_active && (posterior_ce || message_ce || sign_ce || schedule_ce)));
    end
  end

endmodule
