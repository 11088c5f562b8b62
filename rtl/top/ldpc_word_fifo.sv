// Word FIFO
module ldpc_word_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 147,
  parameter bit HEAD_REGISTER = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push_window,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0]        write_pointer;
  logic [POINTER_BITS-1:0]        read_pointer;
  logic [COUNT_BITS-1:0]          count;
  logic [DEPTH-1:0][WIDTH-1:0]    entry_data;

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // storage, one clock gate per entry
  // The entry at the write pointer is free and loads push_data in every cycle with push_window high, so that
  // push, which may come from a port, never reaches a clock gate. push_window must be a registered superset of
  // push.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    ldpc_clock_gate u_gate (
      .clk        (clk),
      .enable     ((push_window && write_pointer == POINTER_BITS'(e)) || rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entry_data[e] = entry;
  end

  assign head_valid = (count != '0);

  // head
  // With HEAD_REGISTER the head comes from a register that takes the entry that the read pointer will point
  // at, so that the read multiplexer ends beside the entries and only a register's output travels to distant
  // loads. It equals the entry at the read pointer in every cycle after the first reset, the entry being
  // written included.
  if (HEAD_REGISTER) begin : g_head_register
    logic [POINTER_BITS-1:0] next_pointer;
    logic [WIDTH-1:0]        head;

    assign next_pointer = (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;

    always_ff @(posedge clk) begin
      if (rst) begin
        head <= push_data;
      end else if (pop) begin
        head <= (push_window && write_pointer == next_pointer) ? push_data : entry_data[next_pointer];
      end else if (push_window && write_pointer == read_pointer) begin
        head <= push_data;
      end
    end

    assign head_data = head;
  end else begin : g_head_multiplexer
    assign head_data = entry_data[read_pointer];
  end
  assign full = (count == COUNT_BITS'(DEPTH));

  // assertion enable
  // Start checking only after rst has been high on four edges in a row. Its register and the two
  // synchronizer flops before it start at arbitrary values, so rst can read low before any reset.
  logic [2:0] reset_edges = '0;

  // never pop an empty FIFO or push a full one
  always @(posedge clk) begin
    if (reset_edges != 3'd4) begin
      reset_edges <= rst ? reset_edges + 3'd1 : 3'd0;
    end else if (!rst) begin
      assert (!(pop && !head_valid));
      assert (!(push && full));
      assert (!push || push_window);
      assert (!head_valid || head_data == entry_data[read_pointer]);
    end
  end

endmodule
