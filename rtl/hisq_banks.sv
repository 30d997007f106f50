module hisq_banks (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  output logic [19:0]          sram_enable,
  output logic [19:0]          sram_write,
  output logic [19:0][7:0]     sram_address,
  output logic [4:0][103:0]    sram_write_data,
  input  logic [19:0][103:0]   sram_read_data,

  input  logic                 hop_outer,
  input  logic [7:0]           gather_read,
  input  logic [7:0][7:0]      gather_address,

  input  logic                 halo_read_valid,
  input  logic [4:0]           halo_read_fields,
  input  logic [1:0]           halo_read_bank,
  input  logic [7:0]           halo_read_address,
  output logic                 halo_return_valid,
  output logic [103:0]         halo_return_data,

  input  logic                 vector_read_valid,
  input  logic [3:0]           vector_read_fields,
  input  logic [9:0]           vector_read_index,
  output logic [103:0]         operand_x,
  output logic [103:0]         operand_r,
  output logic [103:0]         operand_p,
  output logic [103:0]         operand_q,

  output logic [3:0][103:0]    p_read_data,
  output logic [3:0][103:0]    t_read_data,

  input  logic                 result_write_valid,
  input  logic [9:0]           result_write_index,
  input  logic [103:0]         result_write_data,
  input  logic                 vector_write_valid,
  input  logic                 vector_write_direction,
  input  logic [9:0]           vector_write_index,
  input  logic [103:0]         vector_write_x,
  input  logic [103:0]         vector_write_r,
  input  logic [103:0]         vector_write_p,
  input  logic                 load_write_valid,
  input  logic [2:0]           load_write_field,
  input  logic [9:0]           load_write_index,
  input  logic [103:0]         load_write_data,

  output logic [4:0]           write_pending
);

  localparam int X = 0;
  localparam int R = 1;
  localparam int P = 2;
  localparam int Q = 3;
  localparam int T = 4;

  logic                first_arrive;
  logic [2:0]          first_field;
  logic [9:0]          first_index;
  logic [103:0]        first_data;
  logic                first_pending;
  logic [2:0]          first_target;
  logic                first_fire;
  logic                first_clock;
  logic [1:0]          first_bank;
  logic [7:0]          first_address;
  logic [103:0]        first_word;
  logic                second_arrive;
  logic [9:0]          second_index;
  logic [103:0]        second_data;
  logic                second_pending;
  logic                second_fire;
  logic                second_clock;
  logic [1:0]          second_bank;
  logic [7:0]          second_address;
  logic [103:0]        second_word;
  logic [7:0]          field_read;

  logic [19:0]         gather_bank;
  logic [19:0]         halo_bank;
  logic [19:0]         vector_bank;
  logic [19:0]         write_bank_hit;
  logic [1:0]          vector_bank_index;
  logic [7:0]          vector_address;

  logic                vector_read_late;
  logic [3:0]          vector_fields_late;
  logic [1:0]          vector_bank_late;
  logic                halo_read_late;
  logic [4:0]          halo_field_late;
  logic [1:0]          halo_bank_late;
  logic                halo_field_return;
  logic [3:0]          field_load;
  logic [3:0]          field_clock;
  logic [3:0][103:0]   field_register;
  logic [3:0][103:0]   field_source;

  function automatic logic [1:0] word_bank(input logic [9:0] index);
    return index[1:0] + index[3:2] + index[6:5] + index[9:8];
  endfunction

  function automatic logic [7:0] word_address(input logic [9:0] index);
    return {index[9:8], index[7:5], index[4:2]};
  endfunction

  // write queue: register B holds r, register A every other field, since a pass writes r beside one other field
  always_comb begin
    first_arrive = 1'b0;
    first_field = 3'(X);
    first_index = '0;
    first_data = '0;
    second_arrive = 1'b0;
    second_index = '0;
    second_data = '0;
    if (vector_write_valid) begin
      first_arrive = 1'b1;
      first_field = vector_write_direction ? 3'(P) : 3'(X);
      first_index = vector_write_index;
      first_data = vector_write_direction ? vector_write_p : vector_write_x;
      second_arrive = !vector_write_direction;
      second_index = vector_write_index;
      second_data = vector_write_r;
    end
    if (result_write_valid) begin
      first_arrive = 1'b1;
      first_field = hop_outer ? 3'(Q) : 3'(T);
      first_index = result_write_index;
      first_data = result_write_data;
    end
    if (load_write_valid && load_write_field == 3'(R)) begin
      second_arrive = 1'b1;
      second_index = load_write_index;
      second_data = load_write_data;
    end
    if (load_write_valid && load_write_field != 3'(R)) begin
      first_arrive = 1'b1;
      first_field = load_write_field;
      first_index = load_write_index;
      first_data = load_write_data;
    end
  end

  assign field_read = vector_read_valid ? {4'd0, vector_read_fields} : 8'd0;
  assign first_fire = first_pending && !field_read[first_target];
  assign second_fire = second_pending && !field_read[R];

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_arrive),
    .test_enable (scan_en),
    .gated_clock (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_bank <= word_bank(first_index);
    first_address <= word_address(first_index);
    first_word <= first_data;
  end

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_arrive),
    .test_enable (scan_en),
    .gated_clock (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_bank <= word_bank(second_index);
    second_address <= word_address(second_index);
    second_word <= second_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b0;
      second_pending <= 1'b0;
      first_target <= 3'(X);
    end else begin
      first_pending <= first_arrive || (first_pending && !first_fire);
      second_pending <= second_arrive || (second_pending && !second_fire);
      if (first_arrive) begin
        first_target <= first_field;
      end
    end
  end

  always_comb begin
    for (int f = 0; f < 5; f++) begin
      write_pending[f] = (first_pending && first_target == 3'(f)) || (f == R && second_pending);
      sram_write_data[f] = (f == R) ? second_word : first_word;
    end
  end

  // access of each SRAM; the gather's address is the default, so that only its enable waits for the
  // decision, since no other access meets a gather read on one bank
  assign vector_bank_index = word_bank(vector_read_index);
  assign vector_address = word_address(vector_read_index);

  always_comb begin
    for (int f = 0; f < 5; f++) begin
      for (int b = 0; b < 4; b++) begin
        int m;
        m = 4 * f + b;
        gather_bank[m] = 1'b0;
        if (f == P) begin
          gather_bank[m] = hop_outer ? gather_read[4 + b] : gather_read[b];
        end
        if (f == T) begin
          gather_bank[m] = hop_outer && gather_read[b];
        end
        halo_bank[m] = halo_read_valid && halo_read_fields[f] && halo_read_bank == 2'(b);
        vector_bank[m] = f < 4 && vector_read_valid && vector_read_fields[f] && vector_bank_index == 2'(b);
        if (f == R) begin
          write_bank_hit[m] = second_fire && second_bank == 2'(b);
        end else begin
          write_bank_hit[m] = first_fire && first_target == 3'(f) && first_bank == 2'(b);
        end
        sram_enable[m] = gather_bank[m] || halo_bank[m] || vector_bank[m] || write_bank_hit[m];
        sram_write[m] = write_bank_hit[m];
        if (halo_bank[m]) begin
          sram_address[m] = halo_read_address;
        end else if (write_bank_hit[m]) begin
          sram_address[m] = (f == R) ? second_address : first_address;
        end else if (vector_bank[m] || (f != P && f != T)) begin
          sram_address[m] = vector_address;
        end else begin
          sram_address[m] = (f == P && hop_outer) ? gather_address[4 + b] : gather_address[b];
        end
      end
    end
  end

  // read data of the hop fields goes straight to the lane registers
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      p_read_data[b] = sram_read_data[4 * P + b];
      t_read_data[b] = sram_read_data[4 * T + b];
    end
  end

  // read registers of the vector operands, also used by stores of x, r and q
  always_ff @(posedge clk) begin
    if (rst) begin
      vector_read_late <= 1'b0;
      halo_read_late <= 1'b0;
    end else begin
      vector_read_late <= vector_read_valid;
      halo_read_late <= halo_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    vector_fields_late <= vector_read_fields;
    vector_bank_late <= vector_bank_index;
    halo_field_late <= halo_read_fields;
    halo_bank_late <= halo_read_bank;
  end

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      logic [1:0] bank;
      bank = vector_read_late ? vector_bank_late : halo_bank_late;
      field_source[f] = sram_read_data[4 * f + int'(bank)];
      field_load[f] = (vector_read_late && vector_fields_late[f]) || (halo_read_late && halo_field_late[f] && f != P);
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_field
    clock_gate u_field_gate (
      .clk         (clk),
      .enable      (field_load[f]),
      .test_enable (scan_en),
      .gated_clock (field_clock[f])
    );

    logic [103:0] data;

    always_ff @(posedge field_clock[f]) begin
      data <= field_source[f];
    end

    assign field_register[f] = data;
  end

  assign operand_x = field_register[X];
  assign operand_r = field_register[R];
  assign operand_p = field_register[P];
  assign operand_q = field_register[Q];

  // halo_out reads of p and t return from the SRAM, of x, r and q from their read register
  always_ff @(posedge clk) begin
    if (rst) begin
      halo_field_return <= 1'b0;
    end else begin
      halo_field_return <= halo_read_late && !halo_field_late[P] && !halo_field_late[T];
    end
  end

  always_comb begin
    halo_return_valid = halo_field_return || (halo_read_late && (halo_field_late[P] || halo_field_late[T]));
    if (halo_field_return) begin
      halo_return_data = halo_field_late[X] ? field_register[X] : halo_field_late[R] ? field_register[R] : field_register[Q];
    end else begin
      halo_return_data = halo_field_late[T] ? t_read_data[halo_bank_late] : p_read_data[halo_bank_late];
    end
  end

  // a bank takes one access a cycle, and a queued write is never overtaken by the next one
  for (genvar m = 0; m < 20; m++) begin : g_check
    // armed once the reset pin has released: from a random start the state is random until reset acts
    one_access : assert property (@(posedge clk) disable iff (hisq_cluster.rst_n !== 1'b1 || rst !== 1'b0)
      {2'b00, gather_bank[m]} + {2'b00, halo_bank[m]} + {2'b00, vector_bank[m]} + {2'b00, write_bank_hit[m]} <= 3'd1);
  end

  first_kept : assert property (@(posedge clk) disable iff (hisq_cluster.rst_n !== 1'b1 || rst !== 1'b0) !(first_arrive && first_pending && !first_fire));
  second_kept : assert property (@(posedge clk) disable iff (hisq_cluster.rst_n !== 1'b1 || rst !== 1'b0) !(second_arrive && second_pending && !second_fire));

endmodule
