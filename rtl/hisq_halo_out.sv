module hisq_halo_out #(
  parameter int DEPTH = 32,
  parameter int SLOTS = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  output logic                   halo_out_valid,
  output logic [127:0]           halo_out_data,
  input  logic                   halo_out_ready,

  input  logic                   start,
  input  logic                   enable,
  input  logic                   field_words,

  input  logic [SLOTS-1:0]       request_valid,
  input  logic [SLOTS-1:0][1:0]  request_bank,
  input  logic [SLOTS-1:0][7:0]  request_address,
  input  logic [SLOTS-1:0][2:0]  request_face,
  input  logic [2:0]             request_count,
  output logic                   request_take,

  input  logic [1:0]             taken,

  output logic                   read_valid,
  output logic [1:0]             read_bank,
  output logic [7:0]             read_address,
  input  logic                   return_valid,
  input  logic [103:0]           return_data,

  output logic                   word_sent
);

  localparam int QUEUE = 8;

  // queued request: face, address, bank
  localparam int REQUEST = 13;

  logic [QUEUE-1:0][REQUEST-1:0] queue;
  logic [2:0]                    queue_head;
  logic [2:0]                    queue_tail;
  logic [3:0]                    queue_count;
  logic [3:0]                    incoming;
  logic [QUEUE-1:0]              queue_write;
  logic [QUEUE-1:0][REQUEST-1:0] queue_write_data;
  logic                          next_valid;
  logic [REQUEST-1:0]            next_request;
  logic                          next_load;

  logic [13:0]                   ahead;
  logic [3:0][13:0]              ahead_next;
  logic [3:0]                    depth_next;
  logic                          depth_ok;
  logic                          credit_ok;
  logic                          credit_taken;
  logic                          credit_kept;
  logic [1:0]                    outstanding;
  logic [2:0]                    return_face;
  logic [1:0]                    hold_count;
  logic [1:0][106:0]             hold;
  logic [1:0]                    hold_clock;
  logic                          hold_head;
  logic                          hold_tail;
  logic                          bypass;
  logic [1:0]                    hold_count_taken;
  logic [1:0]                    hold_count_kept;
  logic [12:0]                   sent_index_taken;
  logic                          waiting;
  logic [12:0]                   sent_index;
  logic                          out_clock;
  logic                          out_free;
  logic                          out_load;
  logic [106:0]                  out_source;

  // request queue, filled by the enumerator a step at a time
  assign incoming = {1'b0, request_count};

  assign request_take = queue_count + incoming <= 4'(QUEUE);

  always_comb begin
    logic [2:0] position;
    position = queue_tail;
    queue_write = '0;
    queue_write_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (request_take && request_valid[s]) begin
        queue_write[position] = 1'b1;
        queue_write_data[position] = {request_face[s], request_address[s], request_bank[s]};
        position = position + 3'd1;
      end
    end
  end

  for (genvar e = 0; e < QUEUE; e++) begin : g_queue
    logic               queue_clock;
    logic [REQUEST-1:0] stored;

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_write[e]),
      .test_enable (scan_en),
      .gated_clock (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      stored <= queue_write_data[e];
    end

    assign queue[e] = stored;
  end

  // the next request waits in a register, so that its bank is known at the start of the cycle
  assign next_load = (!next_valid || read_valid) && queue_count != 4'd0;

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_request <= queue[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      next_valid <= 1'b0;
    end else begin
      queue_head <= queue_head + 3'(next_load);
      queue_tail <= queue_tail + (request_take ? incoming[2:0] : 3'd0);
      queue_count <= queue_count + (request_take ? incoming : 4'd0) - 4'(next_load);
      if (next_load) begin
        next_valid <= 1'b1;
      end else if (read_valid) begin
        next_valid <= 1'b0;
      end
    end
  end

  // read rule: in request order, one a cycle, fewer than DEPTH words untaken by the gather at the end of
  // the previous cycle, room behind the port; both conditions are kept as registered flags. The count of
  // untaken words goes negative when the neighbors run ahead of this cluster, which allows the read.
  assign read_valid = enable && next_valid && (field_words || depth_ok) && credit_ok;
  assign read_bank = next_request[1:0];
  assign read_address = next_request[9:2];

  always_comb begin
    for (int words = 0; words < 4; words++) begin
      logic [13:0] after;
      after = ahead + 14'(read_valid) - 14'(words);
      ahead_next[words] = after;
      depth_next[words] = after[13] || after < 14'(DEPTH);
    end
    credit_taken = {1'b0, hold_count_taken} + {2'd0, waiting} + {1'b0, outstanding} + 3'(read_valid) - 3'(return_valid) < 3'd3;
    credit_kept = {1'b0, hold_count_kept} + 3'd1 + {1'b0, outstanding} + 3'(read_valid) - 3'(return_valid) < 3'd3;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      ahead <= '0;
      depth_ok <= 1'b1;
      credit_ok <= 1'b1;
      outstanding <= '0;
    end else begin
      ahead <= ahead_next[taken];
      depth_ok <= depth_next[taken];
      credit_ok <= out_free ? credit_taken : credit_kept;
      outstanding <= outstanding + 2'(read_valid) - 2'(return_valid);
    end
  end

  // hop reads return a cycle after the read; field words carry face 0
  always_ff @(posedge clk) begin
    return_face <= (read_valid && !field_words) ? next_request[12:10] : 3'd0;
  end

  // port register with two words behind it; an arriving word is always written at the tail of the two,
  // so that halo_out_ready reaches only the load of the port register and a few pointers
  assign out_free = !halo_out_valid || halo_out_ready;
  assign waiting = hold_count != 2'd0 || return_valid;
  assign out_load = out_free && waiting;
  assign out_source = (hold_count != 2'd0) ? hold[hold_head] : {return_face, return_data};
  assign bypass = return_valid && hold_count == 2'd0 && out_free;

  for (genvar h = 0; h < 2; h++) begin : g_hold
    logic [106:0] held;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (return_valid && hold_tail == 1'(h)),
      .test_enable (scan_en),
      .gated_clock (hold_clock[h])
    );

    always_ff @(posedge hold_clock[h]) begin
      held <= {return_face, return_data};
    end

    assign hold[h] = held;
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clock (out_clock)
  );

  always_ff @(posedge out_clock) begin
    halo_out_data <= {field_words, out_source[106:104], 7'd0, sent_index, out_source[103:0]};
  end

  assign hold_count_taken = hold_count + 2'(return_valid && hold_count != 2'd0) - 2'(hold_count != 2'd0);
  assign hold_count_kept = hold_count + 2'(return_valid);
  assign sent_index_taken = sent_index + 13'(waiting);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      halo_out_valid <= 1'b0;
      hold_count <= '0;
      hold_head <= 1'b0;
      hold_tail <= 1'b0;
      sent_index <= '0;
    end else begin
      halo_out_valid <= out_free ? waiting : 1'b1;
      hold_count <= out_free ? hold_count_taken : hold_count_kept;
      sent_index <= out_free ? sent_index_taken : sent_index;
      if (return_valid && !bypass) begin
        hold_tail <= !hold_tail;
      end
      if (out_load && hold_count != 2'd0) begin
        hold_head <= !hold_head;
      end
    end
  end

  assign word_sent = halo_out_valid && halo_out_ready;

  // armed once the reset pin has released: from a random start the state is random until reset acts
  hold_kept : assert property (@(posedge clk) disable iff (hisq_cluster.rst_n !== 1'b1 || rst !== 1'b0) !(return_valid && !bypass && hold_count == 2'd2 && !(out_load && hold_count != 2'd0)));

endmodule
