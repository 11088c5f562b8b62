// Gavle-LDPC decoder top level
module ldpc_decoder (
  input  logic         core_clk,
  input  logic         core_rst_n,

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

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic         dec_first,
  output logic         dec_last,
  output logic [63:0]  dec_data,
  output logic [15:0]  dec_status,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_si,
  output logic         ring_so,
  input  logic         ring_capture,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_select,

  input  logic         scan_en,
  // Chains 48 to 55 and the ring chain exist only after scan stitching.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out,
  input  logic         scan_ring_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         scan_ring_out
);

  import ldpc_pkg::*;

  // core reset
  // Each unit registers core_rst_sync itself, so that no reset net spans the spine within a cycle. The
  // partitions take one more register each after the synchronizer's own distribution stage.
  logic       core_rst_sync;
  logic       core_rst_partition;
  logic       core_rst;
  logic [5:0] partition_rst;

  ldpc_reset_sync u_core_reset (
    .clk     (core_clk),
    .rst_n_in(core_rst_n),
    .rst_sync(core_rst_sync),
    .rst_out (core_rst_partition)
  );

  always_ff @(posedge core_clk) begin
    core_rst <= core_rst_sync;
  end

  // One reset register for each partition, beside its pins: the six are equal registers, which synthesis would
  // merge into one that drives all six partitions from one place, so each is marked keep.
  for (genvar p = 0; p < 6; p++) begin : g_partition_reset
    (* keep *) logic rst_q;

    always_ff @(posedge core_clk) begin
      rst_q <= core_rst_partition;
    end

    assign partition_rst[p] = rst_q;
  end

  // register ring, commands, schedule loader and BIST
  logic [5:0]   iteration_limit;
  logic         early_termination;
  logic [104:0] layer_order;
  logic [15:0]  last_status;
  logic [7:0]   codeword_count;
  logic         codeword_active;
  logic         command_waiting;
  logic         config_busy;
  logic [5:0]   cfg_valid;
  logic         cfg_write;
  logic [7:0]   cfg_address;
  logic [31:0]  cfg_wdata;
  logic [5:0]   cfg_rvalid;
  logic [191:0] cfg_rdata;
  logic         bist_start;
  logic [5:0]   bist_done;
  logic [71:0]  bist_fail;

  ldpc_ring_control u_ring_control (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_si          (ring_si),
    .ring_so          (ring_so),
    .ring_capture     (ring_capture),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update),
    .ring_select      (ring_select),
    .scan_en          (scan_en),
    .core_clk         (core_clk),
    .core_rst         (core_rst_sync),
    .iteration_limit  (iteration_limit),
    .early_termination(early_termination),
    .layer_order      (layer_order),
    .last_status      (last_status),
    .codeword_count   (codeword_count),
    .codeword_active  (codeword_active),
    .command_waiting  (command_waiting),
    .config_busy      (config_busy),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_address      (cfg_address),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // partition buses
  logic [5:0]          pm_valid;
  logic [11:0]         pm_group;
  logic [4319:0]       pm_data;
  logic                mg_valid;
  logic [1:0]          mg_group;
  logic [2303:0]       mg_data;
  logic [5:0]          sy_valid;
  logic [11:0]         sy_group;
  logic [287:0]        sy_parity;
  logic [5:0]          sy_flip;
  logic                seq_la_valid;
  logic [4:0]          seq_la_layer;
  logic                seq_start;
  logic [4:0]          seq_layer;
  logic                seq_first;
  logic                seq_spec;
  logic                seq_resolve;
  logic                seq_cancel;
  logic [5:0]          hz_la_valid;
  logic [17:0]         hz_la_slot;
  logic [35:0]         hz_la_column;
  logic [5:0]          hz_wr_valid;
  logic [35:0]         hz_wr_column;
  logic [5:0]          hz_busy;
  logic [5:0]          ld_valid;
  logic [2:0][5:0]     ld_column;
  logic [2:0][1:0]     ld_beat;
  logic [2:0][287:0]   ld_data;
  logic [5:0]          ul_request;
  logic [5:0]          ul_column;
  logic [5:0]          ul_valid;
  logic [863:0]        ul_data;

  ldpc_partition u_partition_0 (
    .core_clk    (core_clk),
    .core_rst    (partition_rst[0]),
    .part_id     (3'd0),
    .pm_valid    (pm_valid[0]),
    .pm_group    (pm_group[0 +: 2]),
    .pm_data     (pm_data[0 +: PM_WIDTH]),
    .mg_valid    (mg_valid),
    .mg_group    (mg_group),
    .mg_data     (mg_data[0 +: MG_WIDTH]),
    .sy_valid    (sy_valid[0]),
    .sy_group    (sy_group[0 +: 2]),
    .sy_parity   (sy_parity[0 +: 48]),
    .sy_flip     (sy_flip[0]),
    .seq_la_valid(seq_la_valid),
    .seq_la_layer(seq_la_layer),
    .seq_start   (seq_start),
    .seq_layer   (seq_layer),
    .seq_first   (seq_first),
    .seq_spec    (seq_spec),
    .seq_resolve (seq_resolve),
    .seq_cancel  (seq_cancel),
    .hz_la_valid (hz_la_valid[0]),
    .hz_la_slot  (hz_la_slot[0 +: 3]),
    .hz_la_column(hz_la_column[0 +: 6]),
    .hz_wr_valid (hz_wr_valid[0]),
    .hz_wr_column(hz_wr_column[0 +: 6]),
    .hz_busy     (hz_busy[0]),
    .ld_valid    (ld_valid[0]),
    .ld_column   (ld_column[0]),
    .ld_beat     (ld_beat[0]),
    .ld_data     (ld_data[0]),
    .ul_request  (ul_request[0]),
    .ul_column   (ul_column),
    .ul_valid    (ul_valid[0]),
    .ul_data     (ul_data[0 +: 144]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write),
    .cfg_address (cfg_address),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[0]),
    .cfg_rdata   (cfg_rdata[0 +: 32]),
    .bist_start  (bist_start),
    .bist_done   (bist_done[0]),
    .bist_fail   (bist_fail[0 +: 12]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0 +: 8]),
    .scan_out    (scan_out[0 +: 8])
  );

  ldpc_partition u_partition_1 (
    .core_clk    (core_clk),
    .core_rst    (partition_rst[1]),
    .part_id     (3'd1),
    .pm_valid    (pm_valid[1]),
    .pm_group    (pm_group[2 +: 2]),
    .pm_data     (pm_data[PM_WIDTH*1 +: PM_WIDTH]),
    .mg_valid    (mg_valid),
    .mg_group    (mg_group),
    .mg_data     (mg_data[MG_WIDTH*1 +: MG_WIDTH]),
    .sy_valid    (sy_valid[1]),
    .sy_group    (sy_group[2 +: 2]),
    .sy_parity   (sy_parity[48 +: 48]),
    .sy_flip     (sy_flip[1]),
    .seq_la_valid(seq_la_valid),
    .seq_la_layer(seq_la_layer),
    .seq_start   (seq_start),
    .seq_layer   (seq_layer),
    .seq_first   (seq_first),
    .seq_spec    (seq_spec),
    .seq_resolve (seq_resolve),
    .seq_cancel  (seq_cancel),
    .hz_la_valid (hz_la_valid[1]),
    .hz_la_slot  (hz_la_slot[3 +: 3]),
    .hz_la_column(hz_la_column[6 +: 6]),
    .hz_wr_valid (hz_wr_valid[1]),
    .hz_wr_column(hz_wr_column[6 +: 6]),
    .hz_busy     (hz_busy[1]),
    .ld_valid    (ld_valid[1]),
    .ld_column   (ld_column[1]),
    .ld_beat     (ld_beat[1]),
    .ld_data     (ld_data[1]),
    .ul_request  (ul_request[1]),
    .ul_column   (ul_column),
    .ul_valid    (ul_valid[1]),
    .ul_data     (ul_data[144 +: 144]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write),
    .cfg_address (cfg_address),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[1]),
    .cfg_rdata   (cfg_rdata[32 +: 32]),
    .bist_start  (bist_start),
    .bist_done   (bist_done[1]),
    .bist_fail   (bist_fail[12 +: 12]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[8 +: 8]),
    .scan_out    (scan_out[8 +: 8])
  );

  ldpc_partition u_partition_2 (
    .core_clk    (core_clk),
    .core_rst    (partition_rst[2]),
    .part_id     (3'd2),
    .pm_valid    (pm_valid[2]),
    .pm_group    (pm_group[4 +: 2]),
    .pm_data     (pm_data[PM_WIDTH*2 +: PM_WIDTH]),
    .mg_valid    (mg_valid),
    .mg_group    (mg_group),
    .mg_data     (mg_data[MG_WIDTH*2 +: MG_WIDTH]),
    .sy_valid    (sy_valid[2]),
    .sy_group    (sy_group[4 +: 2]),
    .sy_parity   (sy_parity[96 +: 48]),
    .sy_flip     (sy_flip[2]),
    .seq_la_valid(seq_la_valid),
    .seq_la_layer(seq_la_layer),
    .seq_start   (seq_start),
    .seq_layer   (seq_layer),
    .seq_first   (seq_first),
    .seq_spec    (seq_spec),
    .seq_resolve (seq_resolve),
    .seq_cancel  (seq_cancel),
    .hz_la_valid (hz_la_valid[2]),
    .hz_la_slot  (hz_la_slot[6 +: 3]),
    .hz_la_column(hz_la_column[12 +: 6]),
    .hz_wr_valid (hz_wr_valid[2]),
    .hz_wr_column(hz_wr_column[12 +: 6]),
    .hz_busy     (hz_busy[2]),
    .ld_valid    (ld_valid[2]),
    .ld_column   (ld_column[2]),
    .ld_beat     (ld_beat[2]),
    .ld_data     (ld_data[2]),
    .ul_request  (ul_request[2]),
    .ul_column   (ul_column),
    .ul_valid    (ul_valid[2]),
    .ul_data     (ul_data[288 +: 144]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write),
    .cfg_address (cfg_address),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[2]),
    .cfg_rdata   (cfg_rdata[64 +: 32]),
    .bist_start  (bist_start),
    .bist_done   (bist_done[2]),
    .bist_fail   (bist_fail[24 +: 12]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[16 +: 8]),
    .scan_out    (scan_out[16 +: 8])
  );

  ldpc_partition u_partition_3 (
    .core_clk    (core_clk),
    .core_rst    (partition_rst[3]),
    .part_id     (3'd3),
    .pm_valid    (pm_valid[3]),
    .pm_group    (pm_group[6 +: 2]),
    .pm_data     (pm_data[PM_WIDTH*3 +: PM_WIDTH]),
    .mg_valid    (mg_valid),
    .mg_group    (mg_group),
    .mg_data     (mg_data[0 +: MG_WIDTH]),
    .sy_valid    (sy_valid[3]),
    .sy_group    (sy_group[6 +: 2]),
    .sy_parity   (sy_parity[144 +: 48]),
    .sy_flip     (sy_flip[3]),
    .seq_la_valid(seq_la_valid),
    .seq_la_layer(seq_la_layer),
    .seq_start   (seq_start),
    .seq_layer   (seq_layer),
    .seq_first   (seq_first),
    .seq_spec    (seq_spec),
    .seq_resolve (seq_resolve),
    .seq_cancel  (seq_cancel),
    .hz_la_valid (hz_la_valid[3]),
    .hz_la_slot  (hz_la_slot[9 +: 3]),
    .hz_la_column(hz_la_column[18 +: 6]),
    .hz_wr_valid (hz_wr_valid[3]),
    .hz_wr_column(hz_wr_column[18 +: 6]),
    .hz_busy     (hz_busy[3]),
    .ld_valid    (ld_valid[3]),
    .ld_column   (ld_column[0]),
    .ld_beat     (ld_beat[0]),
    .ld_data     (ld_data[0]),
    .ul_request  (ul_request[3]),
    .ul_column   (ul_column),
    .ul_valid    (ul_valid[3]),
    .ul_data     (ul_data[432 +: 144]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write),
    .cfg_address (cfg_address),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[3]),
    .cfg_rdata   (cfg_rdata[96 +: 32]),
    .bist_start  (bist_start),
    .bist_done   (bist_done[3]),
    .bist_fail   (bist_fail[36 +: 12]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[24 +: 8]),
    .scan_out    (scan_out[24 +: 8])
  );

  ldpc_partition u_partition_4 (
    .core_clk    (core_clk),
    .core_rst    (partition_rst[4]),
    .part_id     (3'd4),
    .pm_valid    (pm_valid[4]),
    .pm_group    (pm_group[8 +: 2]),
    .pm_data     (pm_data[PM_WIDTH*4 +: PM_WIDTH]),
    .mg_valid    (mg_valid),
    .mg_group    (mg_group),
    .mg_data     (mg_data[MG_WIDTH*1 +: MG_WIDTH]),
    .sy_valid    (sy_valid[4]),
    .sy_group    (sy_group[8 +: 2]),
    .sy_parity   (sy_parity[192 +: 48]),
    .sy_flip     (sy_flip[4]),
    .seq_la_valid(seq_la_valid),
    .seq_la_layer(seq_la_layer),
    .seq_start   (seq_start),
    .seq_layer   (seq_layer),
    .seq_first   (seq_first),
    .seq_spec    (seq_spec),
    .seq_resolve (seq_resolve),
    .seq_cancel  (seq_cancel),
    .hz_la_valid (hz_la_valid[4]),
    .hz_la_slot  (hz_la_slot[12 +: 3]),
    .hz_la_column(hz_la_column[24 +: 6]),
    .hz_wr_valid (hz_wr_valid[4]),
    .hz_wr_column(hz_wr_column[24 +: 6]),
    .hz_busy     (hz_busy[4]),
    .ld_valid    (ld_valid[4]),
    .ld_column   (ld_column[1]),
    .ld_beat     (ld_beat[1]),
    .ld_data     (ld_data[1]),
    .ul_request  (ul_request[4]),
    .ul_column   (ul_column),
    .ul_valid    (ul_valid[4]),
    .ul_data     (ul_data[576 +: 144]),
    .cfg_valid   (cfg_valid[4]),
    .cfg_write   (cfg_write),
    .cfg_address (cfg_address),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[4]),
    .cfg_rdata   (cfg_rdata[128 +: 32]),
    .bist_start  (bist_start),
    .bist_done   (bist_done[4]),
    .bist_fail   (bist_fail[48 +: 12]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[32 +: 8]),
    .scan_out    (scan_out[32 +: 8])
  );

  ldpc_partition u_partition_5 (
    .core_clk    (core_clk),
    .core_rst    (partition_rst[5]),
    .part_id     (3'd5),
    .pm_valid    (pm_valid[5]),
    .pm_group    (pm_group[10 +: 2]),
    .pm_data     (pm_data[PM_WIDTH*5 +: PM_WIDTH]),
    .mg_valid    (mg_valid),
    .mg_group    (mg_group),
    .mg_data     (mg_data[MG_WIDTH*2 +: MG_WIDTH]),
    .sy_valid    (sy_valid[5]),
    .sy_group    (sy_group[10 +: 2]),
    .sy_parity   (sy_parity[240 +: 48]),
    .sy_flip     (sy_flip[5]),
    .seq_la_valid(seq_la_valid),
    .seq_la_layer(seq_la_layer),
    .seq_start   (seq_start),
    .seq_layer   (seq_layer),
    .seq_first   (seq_first),
    .seq_spec    (seq_spec),
    .seq_resolve (seq_resolve),
    .seq_cancel  (seq_cancel),
    .hz_la_valid (hz_la_valid[5]),
    .hz_la_slot  (hz_la_slot[15 +: 3]),
    .hz_la_column(hz_la_column[30 +: 6]),
    .hz_wr_valid (hz_wr_valid[5]),
    .hz_wr_column(hz_wr_column[30 +: 6]),
    .hz_busy     (hz_busy[5]),
    .ld_valid    (ld_valid[5]),
    .ld_column   (ld_column[2]),
    .ld_beat     (ld_beat[2]),
    .ld_data     (ld_data[2]),
    .ul_request  (ul_request[5]),
    .ul_column   (ul_column),
    .ul_valid    (ul_valid[5]),
    .ul_data     (ul_data[720 +: 144]),
    .cfg_valid   (cfg_valid[5]),
    .cfg_write   (cfg_write),
    .cfg_address (cfg_address),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[5]),
    .cfg_rdata   (cfg_rdata[160 +: 32]),
    .bist_start  (bist_start),
    .bist_done   (bist_done[5]),
    .bist_fail   (bist_fail[60 +: 12]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[40 +: 8]),
    .scan_out    (scan_out[40 +: 8])
  );

  // The top's own chains and the ring chain are stitched after synthesis.
  assign scan_out[55:48] = 8'd0;
  assign scan_ring_out = 1'b0;

  // load
  logic       store_busy;
  logic [7:0] unload_read_count;
  logic       unload_request;
  logic       load_start;
  logic       load_done;

  ldpc_load u_load (
    .clk              (core_clk),
    .rst_in           (core_rst_sync),
    .scan_en          (scan_en),
    .llr0_valid       (llr0_valid),
    .llr0_ready       (llr0_ready),
    .llr0_first       (llr0_first),
    .llr0_tag         (llr0_tag),
    .llr0_data        (llr0_data),
    .llr1_valid       (llr1_valid),
    .llr1_ready       (llr1_ready),
    .llr1_first       (llr1_first),
    .llr1_tag         (llr1_tag),
    .llr1_data        (llr1_data),
    .config_busy      (config_busy),
    .command_waiting  (command_waiting),
    .store_free       (!store_busy),
    .unload_read_count(unload_read_count),
    .unload_request   (unload_request),
    .load_start       (load_start),
    .load_done        (load_done),
    .ld_valid         (ld_valid),
    .ld_column        (ld_column),
    .ld_beat          (ld_beat),
    .ld_data          (ld_data)
  );

  // decoding
  logic [2:0] load_settle;
  logic       decode_start;
  logic       decode_end;
  logic       cancel_now;
  logic       cancelled;
  logic       iteration_done;
  logic       iteration_converged;
  logic [5:0] iterations_run;
  logic       converged;

  // Start decoding three cycles after the last load beat, once the partitions have written the column.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      load_settle <= '0;
    end else begin
      load_settle <= {load_settle[1:0], load_done};
    end
  end

  assign decode_start = load_settle[2];

  ldpc_sequencer u_sequencer (
    .clk                (core_clk),
    .rst_in             (core_rst_sync),
    .decode_start       (decode_start),
    .iteration_limit    (iteration_limit),
    .early_termination  (early_termination),
    .layer_order        (layer_order),
    .iteration_done     (iteration_done),
    .iteration_converged(iteration_converged),
    .seq_la_valid       (seq_la_valid),
    .seq_la_layer       (seq_la_layer),
    .seq_start          (seq_start),
    .seq_layer          (seq_layer),
    .seq_first          (seq_first),
    .seq_spec           (seq_spec),
    .seq_resolve        (seq_resolve),
    .seq_cancel         (seq_cancel),
    .hz_la_valid        (hz_la_valid),
    .hz_la_slot         (hz_la_slot),
    .hz_la_column       (hz_la_column),
    .hz_wr_valid        (hz_wr_valid),
    .hz_wr_column       (hz_wr_column),
    .hz_busy            (hz_busy),
    .cancel_now         (cancel_now),
    .cancelled          (cancelled),
    .decode_end         (decode_end),
    .iterations_run     (iterations_run),
    .converged          (converged)
  );

  ldpc_merge u_merge (
    .clk         (core_clk),
    .rst_in      (core_rst_sync),
    .scan_en     (scan_en),
    .decode_start(decode_start),
    .cancel      (cancel_now),
    .layer_start (seq_start),
    .pm_valid    (pm_valid),
    .pm_group    (pm_group),
    .pm_data     (pm_data),
    .mg_valid    (mg_valid),
    .mg_group    (mg_group),
    .mg_data     (mg_data)
  );

  ldpc_syndrome u_syndrome (
    .clk                (core_clk),
    .rst_in             (core_rst_sync),
    .decode_start       (decode_start),
    .cancelled          (cancelled),
    .sy_valid           (sy_valid),
    .sy_group           (sy_group),
    .sy_parity          (sy_parity),
    .sy_flip            (sy_flip),
    .iteration_done     (iteration_done),
    .iteration_converged(iteration_converged)
  );

  // codeword status and posterior store ownership
  logic decoded;
  logic unload_busy;
  logic unload_start;

  assign unload_start = decoded && !unload_busy;
  assign codeword_active = store_busy || unload_busy;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      store_busy <= 1'b0;
      decoded <= 1'b0;
      codeword_count <= '0;
      last_status <= '0;
    end else begin
      if (load_start) begin
        store_busy <= 1'b1;
      end else if (unload_start) begin
        store_busy <= 1'b0;
      end
      if (decode_end) begin
        decoded <= 1'b1;
        codeword_count <= codeword_count + 8'd1;
        last_status <= {codeword_count, early_termination, converged, iterations_run};
      end else if (unload_start) begin
        decoded <= 1'b0;
      end
    end
  end

  // unload
  ldpc_unload u_unload (
    .clk         (core_clk),
    .rst_in      (core_rst_sync),
    .scan_en     (scan_en),
    .start       (unload_start),
    .status      (last_status),
    .busy        (unload_busy),
    .read_count  (unload_read_count),
    .request_next(unload_request),
    .ul_request  (ul_request),
    .ul_column   (ul_column),
    .ul_valid    (ul_valid),
    .ul_data     (ul_data),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_first   (dec_first),
    .dec_last    (dec_last),
    .dec_data    (dec_data),
    .dec_status  (dec_status)
  );

  // assertion enable
  // Start checking only after core_rst has been high on four edges in a row. Its register and the two
  // synchronizer flops before it start at arbitrary values, so core_rst can read low before any reset.
  logic [2:0] reset_edges = '0;

  // load and unload never meet on one partition cycle, and no command acts on a codeword in flight
  always @(posedge core_clk) begin
    if (reset_edges != 3'd4) begin
      reset_edges <= core_rst ? reset_edges + 3'd1 : 3'd0;
    end else if (!core_rst) begin
      for (int k = 0; k < 6; k++) begin
        assert (!(ld_valid[k] && ld_beat[k % 3] == 2'd2 && (|ul_request)));
      end
      assert (!(codeword_active && ((|cfg_valid) || bist_start || config_busy)));
    end
  end

endmodule
