// Codeword load
module ldpc_load (
  input  logic         clk,
  input  logic         rst_in,
  input  logic         scan_en,

  input  logic         llr0_valid,
  output logic         llr0_ready,
  input  logic         llr0_first,
  input  logic [1:0]   llr0_tag,
  input  logic [143:0] llr0_data,
  input  logic         llr1_valid,
  output logic         llr1_ready,
  input  logic         llr1_first,
  input  logic [1:0]   llr1_tag,
  input  logic [143:0] llr1_data,

  input  logic         config_busy,
  input  logic         command_waiting,
  input  logic         store_free,
  input  logic [7:0]   unload_read_count,
  input  logic         unload_request,
  output logic         load_start,
  output logic         load_done,

  // One copy of the load bus for each partition column: copy c serves partitions c and c + 3.
  output logic [5:0]         ld_valid,
  output logic [2:0][5:0]    ld_column,
  output logic [2:0][1:0]    ld_beat,
  output logic [2:0][287:0]  ld_data
);

  import ldpc_pkg::*;

  // local reset register
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  localparam int BEAT_WIDTH = 147;
  localparam logic [7:0] LAST_COLUMN = 8'(BLOCK_COLUMNS - 1);
  localparam logic [7:0] FIRST_PARITY_COLUMN = 8'(INFO_COLUMNS);
  localparam logic [5:0] LAST_LOCAL_COLUMN = 6'(PART_COLUMNS - 1);

  logic                  full0;
  logic                  full1;
  logic                  push0;
  logic                  push1;
  logic                  pop0;
  logic                  pop1;
  logic                  head0_valid;
  logic                  head1_valid;
  logic [BEAT_WIDTH-1:0] head0;
  logic [BEAT_WIDTH-1:0] head1;
  logic                  head0_first;
  logic                  head1_first;
  logic [1:0]            tag_distance;

  logic                  loading;
  logic [1:0]            beat;
  logic [5:0]            local_column;
  logic [2:0]            partition;
  logic [7:0]            column;
  logic                  column_clear;
  logic                  last_pair;
  logic                  start_pair;
  logic                  pop_pair;
  logic                  drop0;
  logic                  drop1;
  logic [2:0]            data_clk;
  logic                  data_window;
  logic [2:0]            column_select;

  // registered copies of the executor's flags
  // The executor sits east of the spine centre and the ready outputs leave about half a cycle, so the flags
  // cross in a cycle of their own. The executor allows for the extra cycle before it starts a command.
  logic config_busy_copy;
  logic command_waiting_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_busy_copy <= 1'b1;
      command_waiting_copy <= 1'b0;
    end else begin
      config_busy_copy <= config_busy;
      command_waiting_copy <= command_waiting;
    end
  end

  // skew FIFOs
  // Their heads come from registers, because the east column's bus copy stands about 350 um from the FIFOs
  // beside the LLR pins, too far for the read multiplexer and the wire in one cycle (run t13).
  assign llr0_ready = !full0 && !config_busy_copy && !rst;
  assign llr1_ready = !full1 && !config_busy_copy && !rst;
  assign push0 = llr0_valid && llr0_ready;
  assign push1 = llr1_valid && llr1_ready;

  ldpc_word_fifo #(
    .DEPTH(8),
    .WIDTH(BEAT_WIDTH),
    .HEAD_REGISTER(1'b1)
  ) u_track0_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_window(llr0_ready),
    .push       (push0),
    .push_data  ({llr0_first, llr0_tag, llr0_data}),
    .pop        (pop0),
    .head_valid (head0_valid),
    .head_data  (head0),
    .full       (full0)
  );

  ldpc_word_fifo #(
    .DEPTH(8),
    .WIDTH(BEAT_WIDTH),
    .HEAD_REGISTER(1'b1)
  ) u_track1_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_window(llr1_ready),
    .push       (push1),
    .push_data  ({llr1_first, llr1_tag, llr1_data}),
    .pop        (pop1),
    .head_valid (head1_valid),
    .head_data  (head1),
    .full       (full1)
  );

  // framing between codewords
  assign head0_first = head0_valid && head0[146];
  assign head1_first = head1_valid && head1[146];
  assign tag_distance = head1[145:144] - head0[145:144];

  assign drop0 = !loading && head0_valid && (!head0_first || (head1_first && (tag_distance == 2'd1 || tag_distance == 2'd2)));
  assign drop1 = !loading && head1_valid && (!head1_first || (head0_first && tag_distance == 2'd3));

  // A beat of an information column waits until the previous codeword's unload has requested that column.
  assign column_clear = (column >= FIRST_PARITY_COLUMN) || (column < unload_read_count);

  assign start_pair = !loading && head0_first && head1_first && (tag_distance == 2'd0) && store_free && !command_waiting_copy && !config_busy_copy && column_clear;

  // Beat 2 writes the column two cycles later, so it never goes out with an unload request.
  assign pop_pair = loading ? (head0_valid && head1_valid && column_clear && !(beat == 2'd2 && unload_request)) : start_pair;

  assign pop0 = pop_pair || drop0;
  assign pop1 = pop_pair || drop1;
  assign last_pair = (column == LAST_COLUMN) && (beat == 2'd2);
  assign load_start = start_pair;
  assign load_done = loading && pop_pair && last_pair;

  // codeword position
  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      beat <= '0;
      local_column <= '0;
      partition <= '0;
      column <= '0;
    end else if (pop_pair) begin
      if (last_pair) begin
        loading <= 1'b0;
        beat <= '0;
        local_column <= '0;
        partition <= '0;
        column <= '0;
      end else begin
        loading <= 1'b1;
        beat <= (beat == 2'd2) ? 2'd0 : beat + 2'd1;
        if (beat == 2'd2) begin
          column <= column + 8'd1;
          local_column <= (local_column == LAST_LOCAL_COLUMN) ? '0 : local_column + 6'd1;
          if (local_column == LAST_LOCAL_COLUMN) begin
            partition <= partition + 3'd1;
          end
        end
      end
    end
  end

  // load bus
  always_ff @(posedge clk) begin
    if (rst) begin
      ld_valid <= '0;
    end else begin
      ld_valid <= pop_pair ? (6'd1 << partition) : 6'd0;
    end
  end

  // Each column's copy of the bus stands beside that column's partitions (no register can stand within the
  // partitions' port budget of all six). A copy takes a beat only for its own column's partitions, which read
  // the bus only with their ld_valid bit, so the copies are distinct registers that synthesis does not merge.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      column_select[c] = (partition == 3'(c)) || (partition == 3'(c + 3));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (pop_pair && column_select[c]) begin
        ld_column[c] <= local_column;
        ld_beat[c] <= beat;
      end
    end
  end

  // The partitions take ld_data only with ld_valid, so each copy's data register is gated by a superset of
  // pop_pair for its column: both heads valid while a codeword loads or may start.
  assign data_window = head0_valid && head1_valid && (loading || store_free);

  for (genvar c = 0; c < 3; c++) begin : g_column
    ldpc_clock_gate u_data_gate (
      .clk        (clk),
      .enable     ((data_window && column_select[c]) || rst),
      .test_enable(scan_en),
      .gated_clk  (data_clk[c])
    );

    // interleave the tracks: lane x of track N is codeword bit 2x + N of the beat
    always_ff @(posedge data_clk[c]) begin
      for (int x = 0; x < 24; x++) begin
        ld_data[c][12*x +: 6] <= head0[6*x +: 6];
        ld_data[c][12*x + 6 +: 6] <= head1[6*x +: 6];
      end
    end
  end

  // assertion enable
  // Start checking only after rst has been high on four edges in a row. Its register and the two
  // synchronizer flops before it start at arbitrary values, so rst can read low before any reset.
  logic [2:0] reset_edges = '0;

  // the data gate covers every pair taken
  always @(posedge clk) begin
    if (reset_edges != 3'd4) begin
      reset_edges <= rst ? reset_edges + 3'd1 : 3'd0;
    end else if (!rst) begin
      assert (!pop_pair || (data_window && column_select != 3'd0));
    end
  end

endmodule
