// Layer sequencer
module ldpc_sequencer (
  input  logic         clk,
  input  logic         rst_in,

  input  logic         decode_start,
  input  logic [5:0]   iteration_limit,
  input  logic         early_termination,
  input  logic [104:0] layer_order,
  input  logic         iteration_done,
  input  logic         iteration_converged,

  output logic         seq_la_valid,
  output logic [4:0]   seq_la_layer,
  output logic         seq_start,
  output logic [4:0]   seq_layer,
  output logic         seq_first,
  output logic         seq_spec,
  output logic         seq_resolve,
  output logic         seq_cancel,

  input  logic [5:0]   hz_la_valid,
  input  logic [17:0]  hz_la_slot,
  input  logic [35:0]  hz_la_column,
  input  logic [5:0]   hz_wr_valid,
  input  logic [35:0]  hz_wr_column,
  input  logic [5:0]   hz_busy,

  output logic         cancel_now,
  output logic         cancelled,
  output logic         decode_end,
  output logic [5:0]   iterations_run,
  output logic         converged
);

  import ldpc_pkg::*;

  // local reset register
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  localparam logic [4:0] CHECK_CYCLE = 5'(SLOT_CYCLES - 1);
  localparam logic [4:0] RECHECK_CYCLE = 5'(SLOT_CYCLES - 3);
  localparam logic [4:0] LAST_POSITION = 5'(LAYERS - 1);
  localparam logic [2:0] LAST_SLOT = 3'(SLOTS - 1);
  localparam logic [3:0] QUIET_CYCLES = 4'd8;

  // hazard reports from the partitions
  logic [5:0]      la_valid;
  logic [5:0][2:0] la_slot;
  logic [5:0][5:0] la_column;
  logic [5:0]      write_valid;
  logic [5:0][5:0] write_column;
  logic [5:0]      busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      la_valid <= '0;
      write_valid <= '0;
      busy <= '0;
    end else begin
      la_valid <= hz_la_valid;
      write_valid <= hz_wr_valid;
      busy <= hz_busy;
    end
  end

  always_ff @(posedge clk) begin
    la_slot <= hz_la_slot;
    la_column <= hz_la_column;
    write_column <= hz_wr_column;
  end

  // iteration limit and results
  logic [5:0] limit;
  logic       active;
  logic [4:0] timer;
  logic [4:0] position;
  logic [5:0] iteration;
  logic       issue_done;
  logic       la_request;
  logic [5:0] results;
  logic [5:0] results_next;
  logic       last_converged;
  logic       resolve_now;
  logic       previous_known;
  logic       speculative;
  logic       may_issue;
  logic       issue;
  logic       last_layer;
  logic [3:0] quiet;
  logic       hazard;
  logic       hazard_ready;

  assign limit = (iteration_limit == 6'd0) ? 6'd1 : iteration_limit;
  assign results_next = results + 6'(iteration_done);
  assign resolve_now = early_termination && iteration_done && (results_next < limit);
  assign cancel_now = resolve_now && iteration_converged;

  // A layer of the next iteration goes out as speculative while the previous iteration's result is open.
  assign previous_known = ({1'b0, results_next} + 7'd1 >= {1'b0, iteration});
  assign speculative = early_termination && !previous_known;

  assign may_issue = active && !issue_done && !cancelled && !cancel_now && hazard_ready && !hazard;
  assign issue = (timer == CHECK_CYCLE) && may_issue;
  assign last_layer = (position == LAST_POSITION) && (iteration == limit);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      timer <= '0;
      position <= '0;
      iteration <= 6'd1;
      issue_done <= 1'b0;
      la_request <= 1'b0;
      results <= '0;
      last_converged <= 1'b0;
      cancelled <= 1'b0;
      quiet <= '0;
    end else if (decode_start) begin
      active <= 1'b1;
      timer <= '0;
      position <= '0;
      iteration <= 6'd1;
      issue_done <= 1'b0;
      la_request <= 1'b1;
      results <= '0;
      last_converged <= 1'b0;
      cancelled <= 1'b0;
      quiet <= '0;
    end else begin
      // Hold a layer by whole triples, so the partitions' port pattern stays aligned.
      if (issue) begin
        timer <= '0;
      end else if (timer == CHECK_CYCLE) begin
        timer <= RECHECK_CYCLE;
      end else begin
        timer <= timer + 5'd1;
      end

      la_request <= issue && !last_layer;
      if (issue) begin
        position <= (position == LAST_POSITION) ? '0 : position + 5'd1;
        if (position == LAST_POSITION) begin
          iteration <= iteration + 6'd1;
        end
        if (last_layer) begin
          issue_done <= 1'b1;
        end
      end

      if (iteration_done) begin
        results <= results_next;
        last_converged <= iteration_converged;
      end
      if (cancel_now) begin
        cancelled <= 1'b1;
      end

      if (issue || resolve_now) begin
        quiet <= '0;
      end else if (quiet != QUIET_CYCLES) begin
        quiet <= quiet + 4'd1;
      end

      if (decode_end) begin
        active <= 1'b0;
      end
    end
  end

  // Decoding ends once nothing more is issued and every partition has finished its writes.
  assign decode_end = active && (issue_done || cancelled) && (cancelled || results == limit) && (quiet == QUIET_CYCLES) && !(|busy);
  assign iterations_run = results;
  assign converged = last_converged;

  // partition commands
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_la_valid <= 1'b0;
      seq_start <= 1'b0;
      seq_resolve <= 1'b0;
      seq_cancel <= 1'b0;
    end else begin
      seq_la_valid <= la_request;
      seq_start <= issue;
      seq_resolve <= resolve_now;
      seq_cancel <= cancel_now;
    end
  end

  always_ff @(posedge clk) begin
    if (la_request) begin
      seq_la_layer <= layer_order[5*position +: 5];
    end
    if (issue) begin
      seq_layer <= seq_la_layer;
      seq_first <= (iteration == 6'd1);
      seq_spec <= speculative;
    end
  end

  // look-ahead columns of the next layer
  logic [BLOCK_COLUMNS-1:0] needed;
  logic [BLOCK_COLUMNS-1:0] pending;
  logic [BLOCK_COLUMNS-1:0] answered;
  logic [BLOCK_COLUMNS-1:0] written;
  logic                     needed_complete;

  always_comb begin
    answered = '0;
    written = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (la_valid[p]) begin
        answered[PART_COLUMNS*p + int'(la_column[p])] = 1'b1;
      end
      if (write_valid[p]) begin
        written[PART_COLUMNS*p + int'(write_column[p])] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      needed <= '0;
      needed_complete <= 1'b0;
      hazard_ready <= 1'b0;
      hazard <= 1'b0;
    end else begin
      if (issue || decode_start) begin
        needed <= '0;
        needed_complete <= 1'b0;
      end else begin
        needed <= needed | answered;
        if (la_valid[0] && la_slot[0] == LAST_SLOT) begin
          needed_complete <= 1'b1;
        end
      end
      hazard_ready <= needed_complete && !issue && !decode_start;
      hazard <= |(needed & pending);
    end
  end

  // pending writes, one bit per block column
  always_ff @(posedge clk) begin
    if (rst || cancel_now) begin
      pending <= '0;
    end else if (issue) begin
      pending <= (pending & ~written) | needed;
    end else begin
      pending <= pending & ~written;
    end
  end

  // assertion enable
  // Start checking only after rst has been high on four edges in a row. Its register and the two
  // synchronizer flops before it start at arbitrary values, so rst can read low before any reset.
  logic [2:0] reset_edges = '0;

  // scoreboard consistency
  always @(posedge clk) begin
    if (reset_edges != 3'd4) begin
      reset_edges <= rst ? reset_edges + 3'd1 : 3'd0;
    end else if (!rst) begin
      assert (!issue || (needed & pending) == '0);
      assert (!decode_start || pending == '0);
      assert (!active || cancelled || (written & ~pending) == '0);
      assert (!issue || !speculative || {1'b0, results_next} + 7'd2 >= {1'b0, iteration});
      for (int p = 0; p < PARTITIONS; p++) begin
        assert (!la_valid[p] || la_column[p] < 6'(PART_COLUMNS));
        assert (!write_valid[p] || write_column[p] < 6'(PART_COLUMNS));
        assert (la_valid[p] == la_valid[0]);
        assert (!la_valid[p] || la_slot[p] == la_slot[0]);
      end
    end
  end

endmodule
