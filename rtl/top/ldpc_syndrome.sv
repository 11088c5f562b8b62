// Syndrome check
module ldpc_syndrome (
  input  logic         clk,
  input  logic         rst_in,
  input  logic         decode_start,
  input  logic         cancelled,
  input  logic [5:0]   sy_valid,
  input  logic [11:0]  sy_group,
  input  logic [287:0] sy_parity,
  input  logic [5:0]   sy_flip,
  output logic         iteration_done,
  output logic         iteration_converged
);

  import ldpc_pkg::*;

  // local reset register
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  localparam logic [4:0] LAST_LAYER = 5'(LAYERS - 1);

  logic [47:0] parity;
  logic        beat_valid;
  logic [1:0]  beat_group;
  logic        beat_failed;
  logic        iteration_clean;
  logic [4:0]  layer_count;
  logic        beat_last;

  // combine the six partitions
  always_comb begin
    parity = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      parity = parity ^ sy_parity[48*p +: 48];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_group <= '0;
      beat_failed <= 1'b0;
    end else begin
      beat_valid <= sy_valid[0];
      beat_group <= sy_group[1:0];
      beat_failed <= (|parity) || (|sy_flip);
    end
  end

  // collect the 63 beats of an iteration
  assign beat_last = (beat_group == 2'd2) && (layer_count == LAST_LAYER);

  always_ff @(posedge clk) begin
    if (rst) begin
      iteration_clean <= 1'b1;
      layer_count <= '0;
      iteration_done <= 1'b0;
      iteration_converged <= 1'b0;
    end else if (decode_start) begin
      iteration_clean <= 1'b1;
      layer_count <= '0;
      iteration_done <= 1'b0;
      iteration_converged <= 1'b0;
    end else begin
      iteration_done <= beat_valid && !cancelled && beat_last;
      if (beat_valid && !cancelled) begin
        if (beat_last) begin
          iteration_converged <= iteration_clean && !beat_failed;
          iteration_clean <= 1'b1;
          layer_count <= '0;
        end else begin
          iteration_clean <= iteration_clean && !beat_failed;
          if (beat_group == 2'd2) begin
            layer_count <= layer_count + 5'd1;
          end
        end
      end
    end
  end

  // assertion enable
  // Start checking only after rst has been high on four edges in a row. Its register and the two
  // synchronizer flops before it start at arbitrary values, so rst can read low before any reset.
  logic [2:0] reset_edges = '0;

  // every partition sends its beats together
  always @(posedge clk) begin
    if (reset_edges != 3'd4) begin
      reset_edges <= rst ? reset_edges + 3'd1 : 3'd0;
    end else if (!rst) begin
      for (int p = 1; p < PARTITIONS; p++) begin
        assert (sy_valid[p] == sy_valid[0]);
        assert (!sy_valid[0] || sy_group[2*p +: 2] == sy_group[1:0]);
      end
    end
  end

endmodule
