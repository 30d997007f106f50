module hisq_vector_p_fifo #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         push,
  input  logic [103:0] push_word,
  input  logic         pop,
  output logic [103:0] head_word
);

  localparam int POINTER = $clog2(DEPTH);

  logic [DEPTH-1:0][103:0] entry;
  logic [DEPTH-1:0]        entry_clock;
  logic [POINTER-1:0]      write_pointer;
  logic [POINTER-1:0]      read_pointer;
  logic [POINTER:0]        count;
  logic                    empty;
  logic                    full;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER'(i)),
      .test_enable (scan_en),
      .gated_clock (entry_clock[i])
    );

    logic [103:0] word;

    always_ff @(posedge entry_clock[i]) begin
      word <= push_word;
    end

    assign entry[i] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER+1)'(push) - (POINTER+1)'(pop);
    end
  end

  assign head_word = entry[read_pointer];
  assign empty = count == '0;
  assign full = count == (POINTER+1)'(DEPTH);

  // armed once the reset pin has released: from a random start the state is random until reset acts
  no_overflow: assert property (@(posedge clk) disable iff (hisq_cluster.rst_n !== 1'b1 || rst !== 1'b0) !(push && full && !pop));
  no_underflow: assert property (@(posedge clk) disable iff (hisq_cluster.rst_n !== 1'b1 || rst !== 1'b0) !(pop && empty));

endmodule
