// Column write registers
module ldpc_write_queue
  import ldpc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst,
  input  logic                                 scan_en,
  input  logic                                 segment_valid,
  input  logic [1:0]                           segment_index,
  input  logic [1:0]                           segment_group,
  input  logic [ROWS_PER_CYCLE*POST_WIDTH-1:0] segment_data,
  input  logic [ROWS_PER_CYCLE-1:0]            segment_sign,
  input  logic [5:0]                           segment_column,
  input  logic [6:0]                           segment_sign_address,
  input  logic                                 segment_spec,
  input  logic                                 load_valid,
  input  logic [1:0]                           load_beat,
  input  logic [5:0]                           load_column,
  input  logic [LOAD_WIDTH-1:0]                load_data,
  input  logic                                 port_free,
  input  logic                                 spec_held,
  input  logic                                 spec_dropped,
  output logic                                 write,
  output logic                                 load_write,
  output logic [5:0]                           write_column,
  output logic [COLUMN_BITS-1:0]               write_data,
  output logic [6:0]                           write_sign_address,
  output logic [Z-1:0]                         write_sign,
  output logic                                 hz_wr_valid,
  output logic [5:0]                           hz_wr_column,
  output logic                                 busy
);

  localparam int ENTRIES = 3;
  localparam int LANES = ROWS_PER_CYCLE;
  localparam int SEGMENT_BITS = LANES * POST_WIDTH;
  localparam int BANK_LANES = LANES / GROUPS;
  localparam int BANK_BITS = BANK_LANES * POST_WIDTH;

  wire  [ENTRIES-1:0][COLUMN_BITS-1:0] entry_data;
  wire  [ENTRIES-1:0][Z-1:0]           entry_sign;
  logic [ENTRIES-1:0]                  entry_allocated;
  logic [ENTRIES-1:0]                  entry_complete;
  logic [ENTRIES-1:0][5:0]             entry_column;
  logic [ENTRIES-1:0][6:0]             entry_sign_address;
  logic [ENTRIES-1:0]                  entry_spec;
  logic [1:0]                          head;
  logic [1:0]                          tail;
  logic [1:0]                          head_next;
  logic [1:0]                          tail_next;
  logic                                load_write_next;
  logic [1:0]                          read_entry_next;
  logic [SELECT_COPIES*ENTRIES-1:0]    read_select;
  logic                                head_ready;
  logic                                head_drop;
  logic                                head_hold;
  logic                                pop;
  logic [5:0]                          load_write_column;

  // Fill the tail entry, one segment and one sign group per cycle
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic fill;

    assign fill = segment_valid && tail == 2'(e);

    for (genvar t = 0; t < GROUPS; t++) begin : g_segment
      if (e == 0) begin : g_load
        // Entry 0 also assembles a loaded column, one bank per load beat
        for (genvar b = 0; b < GROUPS; b++) begin : g_bank
          logic                 bank_clk;
          logic [BANK_BITS-1:0] bank_next;
          logic [BANK_BITS-1:0] bank_data;

          for (genvar k = 0; k < BANK_LANES; k++) begin : g_lane
            localparam int LANE = b * BANK_LANES + k;
            localparam int SOURCE = (GROUPS * LANE + t) % LANES;
            assign bank_next[k*POST_WIDTH +: POST_WIDTH] =
              load_valid ? POST_WIDTH'($signed(load_data[SOURCE*LLR_WIDTH +: LLR_WIDTH]))
                         : segment_data[LANE*POST_WIDTH +: POST_WIDTH];
          end

          ldpc_clock_gate u_gate (
            .clk        (clk),
            .enable     ((fill && segment_index == 2'(t)) ||
                         (load_valid && load_beat == 2'(b)) || core_rst),
            .test_enable(scan_en),
            .gated_clk  (bank_clk)
          );

          always_ff @(posedge bank_clk) begin
            bank_data <= bank_next;
          end

          assign entry_data[e][t*SEGMENT_BITS+b*BANK_BITS +: BANK_BITS] = bank_data;
        end
      end else begin : g_fill
        logic                    segment_clk;
        logic [SEGMENT_BITS-1:0] stored;

        ldpc_clock_gate u_gate (
          .clk        (clk),
          .enable     ((fill && segment_index == 2'(t)) || core_rst),
          .test_enable(scan_en),
          .gated_clk  (segment_clk)
        );

        always_ff @(posedge segment_clk) begin
          stored <= segment_data;
        end

        assign entry_data[e][t*SEGMENT_BITS +: SEGMENT_BITS] = stored;
      end
    end

    for (genvar j = 0; j < GROUPS; j++) begin : g_sign
      logic             sign_clk;
      logic [LANES-1:0] stored;

      ldpc_clock_gate u_gate (
        .clk        (clk),
        .enable     ((fill && segment_group == 2'(j)) || core_rst),
        .test_enable(scan_en),
        .gated_clk  (sign_clk)
      );

      always_ff @(posedge sign_clk) begin
        stored <= segment_sign;
      end

      assign entry_sign[e][j*LANES +: LANES] = stored;
    end

    always_ff @(posedge clk) begin
      if (fill && segment_group == 2'd0) begin
        entry_column[e] <= segment_column;
        entry_sign_address[e] <= segment_sign_address;
        entry_spec[e] <= segment_spec;
      end
    end
  end

  // Write the oldest complete column in a cycle that no read uses
  assign head_ready = entry_allocated[head] && entry_complete[head];
  assign head_drop = head_ready && entry_spec[head] && spec_dropped;
  assign head_hold = head_ready && entry_spec[head] && spec_held;
  assign write = head_ready && !head_drop && !head_hold && port_free;
  assign pop = write || head_drop;

  assign head_next = head == 2'(ENTRIES - 1) ? 2'd0 : head + 2'd1;
  assign tail_next = tail == 2'(ENTRIES - 1) ? 2'd0 : tail + 2'd1;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head <= 2'd0;
      tail <= 2'd0;
      entry_allocated <= '0;
      entry_complete <= '0;
    end else begin
      if (pop) begin
        head <= head_next;
      end
      if (segment_valid && segment_group == 2'(GROUPS - 1)) begin
        tail <= tail_next;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (segment_valid && tail == 2'(e) && segment_group == 2'd0) begin
          entry_allocated[e] <= 1'b1;
          entry_complete[e] <= 1'b0;
        end else if (pop && head == 2'(e)) begin
          entry_allocated[e] <= 1'b0;
        end
        if (segment_valid && tail == 2'(e) && segment_group == 2'(GROUPS - 1)) begin
          entry_complete[e] <= 1'b1;
        end
      end
    end
  end

  // Write a loaded column two cycles after its last beat
  assign load_write_next = load_valid && load_beat == 2'(GROUPS - 1);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      load_write <= 1'b0;
    end else begin
      load_write <= load_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      load_write_column <= load_column;
    end
  end

  assign write_column = load_write ? load_write_column : entry_column[head];
  assign write_sign_address = entry_sign_address[head];

  // Keep the entry that the port reads next as one-hot copies, one per slice of the column. A
  // load write takes entry 0 and writes no edge signs, so the sign select can follow it too.
  assign read_entry_next = load_write_next ? 2'd0 : pop ? head_next : head;

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_read_select
    logic [ENTRIES-1:0] select;

    (* keep *) always_ff @(posedge clk) begin
      if (core_rst) begin
        select <= ENTRIES'(1);
      end else begin
        select <= ENTRIES'(1) << read_entry_next;
      end
    end

    assign read_select[c*ENTRIES +: ENTRIES] = select;
  end

  ldpc_group_select #(
    .WIDTH (COLUMN_BITS),
    .WORDS (ENTRIES),
    .COPIES(SELECT_COPIES)
  ) u_data_select (
    .data_in (entry_data),
    .select  (read_select),
    .data_out(write_data)
  );

  ldpc_group_select #(
    .WIDTH (Z),
    .WORDS (ENTRIES),
    .COPIES(SELECT_COPIES)
  ) u_sign_select (
    .data_in (entry_sign),
    .select  (read_select),
    .data_out(write_sign)
  );

  // Report each column write
  always_ff @(posedge clk) begin
    if (core_rst) begin
      hz_wr_valid <= 1'b0;
    end else begin
      hz_wr_valid <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      hz_wr_column <= '0;
    end else if (write) begin
      hz_wr_column <= entry_column[head];
    end
  end

  assign busy = |entry_allocated;

  // Check the write register budget and the speculation contract
  // Start checking only after the reset has been high on four edges in a row. A
  // gate-level run of the top starts its partitions from arbitrary values, so the
  // reset can read low before any reset has acted.
  logic [2:0] reset_edges = '0;

  always @(posedge clk) begin
    if (reset_edges != 3'd4) begin
      reset_edges <= core_rst ? reset_edges + 3'd1 : 3'd0;
    end else if (!core_rst) begin
      if (segment_valid && segment_group == 2'd0) begin
        assert (!entry_allocated[tail]);
      end
      assert (!head_hold);
      assert (!(load_valid && |entry_allocated));
    end
  end

endmodule
