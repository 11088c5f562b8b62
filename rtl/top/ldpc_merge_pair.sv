// Partial-minimum pair merge
module ldpc_merge_pair (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_window,
  input  logic         upper_valid,
  input  logic [1:0]   upper_group,
  input  logic [719:0] upper_data,
  input  logic         lower_valid,
  input  logic [1:0]   lower_group,
  input  logic [719:0] lower_data,
  output logic         merged_valid,
  output logic [1:0]   merged_group,
  output logic [335:0] merged_min1,
  output logic [335:0] merged_min2,
  output logic [47:0]  merged_parity,
  output logic [47:0]  merged_lower
);

  import ldpc_pkg::*;

  logic         beat_valid;
  logic         data_clk;
  logic [335:0] min1;
  logic [335:0] min2;
  logic [47:0]  parity;
  logic [47:0]  lower_wins;

  assign beat_valid = upper_valid || lower_valid;

  // The upper partition has the lower index, so it keeps ties.
  always_comb begin
    for (int i = 0; i < ROWS_PER_CYCLE; i++) begin : lane
      logic [6:0] upper_min1;
      logic [6:0] upper_min2;
      logic [6:0] lower_min1;
      logic [6:0] lower_min2;

      upper_min1 = upper_data[15*i +: 7];
      upper_min2 = upper_data[15*i + 7 +: 7];
      lower_min1 = lower_data[15*i +: 7];
      lower_min2 = lower_data[15*i + 7 +: 7];
      lower_wins[i] = (lower_min1 < upper_min1);
      parity[i] = upper_data[15*i + 14] ^ lower_data[15*i + 14];
      if (lower_wins[i]) begin
        min1[7*i +: 7] = lower_min1;
        min2[7*i +: 7] = (upper_min1 < lower_min2) ? upper_min1 : lower_min2;
      end else begin
        min1[7*i +: 7] = upper_min1;
        min2[7*i +: 7] = (lower_min1 < upper_min2) ? lower_min1 : upper_min2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merged_valid <= 1'b0;
      merged_group <= '0;
    end else begin
      merged_valid <= beat_valid;
      merged_group <= upper_group;
    end
  end

  // The data registers are read only with merged_valid, so the expected beat window of the merge gates them.
  ldpc_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (beat_window || rst),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    merged_min1 <= min1;
    merged_min2 <= min2;
    merged_parity <= parity;
    merged_lower <= lower_wins;
  end

  // assertion enable
  // Start checking only after rst has been high on four edges in a row. Its register and the two
  // synchronizer flops before it start at arbitrary values, so rst can read low before any reset.
  logic [2:0] reset_edges = '0;

  // both partitions of a column send their beats together
  always @(posedge clk) begin
    if (reset_edges != 3'd4) begin
      reset_edges <= rst ? reset_edges + 3'd1 : 3'd0;
    end else if (!rst) begin
      assert (upper_valid == lower_valid);
      assert (!upper_valid || upper_group == lower_group);
    end
  end

endmodule
