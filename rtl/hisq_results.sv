module hisq_results (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               flush,
  input  logic               outer,

  input  logic [7:0]         tile_valid,
  input  logic [7:0][103:0]  tile_data,
  input  logic [7:0]         tile_overflow,
  input  logic [7:0]         tile_underflow,

  output logic               write_valid,
  output logic [9:0]         write_index,
  output logic [103:0]       write_data,
  output logic               q_valid,
  output logic [103:0]       q_word,
  output logic               hop_overflow,
  output logic               hop_underflow
);

  logic [7:0][6:0] site;
  logic            any;
  logic [103:0]    data;
  logic [9:0]      index;
  logic            overflow;
  logic            underflow;
  logic            data_clock;
  logic            valid;
  logic            overflow_flag;
  logic            underflow_flag;

  // the stagger leaves at most one tile with a result in a cycle
  always_comb begin
    data = '0;
    index = '0;
    overflow = 1'b0;
    underflow = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (tile_valid[k]) begin
        data = data | tile_data[k];
        index = index | {site[k], 3'(k)};
        overflow = overflow | tile_overflow[k];
        underflow = underflow | tile_underflow[k];
      end
    end
  end

  assign any = |tile_valid;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      site <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (tile_valid[k]) begin
          site[k] <= site[k] + 7'd1;
        end
      end
    end
  end

  // result register
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (any),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data <= data;
    write_index <= index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      overflow_flag <= 1'b0;
      underflow_flag <= 1'b0;
    end else begin
      valid <= any;
      overflow_flag <= any && overflow;
      underflow_flag <= any && underflow;
    end
  end

  assign write_valid = valid;
  assign q_valid = valid && outer;
  assign q_word = write_data;
  assign hop_overflow = overflow_flag;
  assign hop_underflow = underflow_flag;

  // armed once the reset pin has released: from a random start the state is random until reset acts
  at_most_one_result : assert property (@(posedge clk) disable iff (hisq_cluster.rst_n !== 1'b1 || rst !== 1'b0) (tile_valid & (tile_valid - 8'd1)) == 8'd0);

endmodule
