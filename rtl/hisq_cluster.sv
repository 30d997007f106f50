module hisq_cluster #(
  parameter int VECTOR_MULTIPLIERS = 3
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  input  logic         link_valid,
  output logic         link_ready,
  input  logic [767:0] link_data,

  input  logic         halo_in_valid,
  output logic         halo_in_ready,
  input  logic [127:0] halo_in_data,
  output logic         halo_out_valid,
  input  logic         halo_out_ready,
  output logic [127:0] halo_out_data,

  output logic         red_sum_valid,
  input  logic         red_sum_ready,
  output logic [95:0]  red_sum_data,
  input  logic         red_scalar_valid,
  output logic         red_scalar_ready,
  input  logic [23:0]  red_scalar_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // reset
  logic               reset_released;
  logic               rst;
  logic [7:0]         tile_rst;

  // tiles
  logic [7:0]         beat_valid;
  logic [7:0][95:0]   beat_link;
  logic [7:0][31:0]   beat_vector;
  logic [7:0][8:0]    beat_exponent;
  logic [7:0]         beat_hop_first;
  logic [7:0]         beat_site_first;
  logic [7:0]         beat_site_last;
  logic [7:0]         beat_conjugate;
  logic [7:0]         beat_negate;
  logic [7:0]         result_valid;
  logic [7:0][103:0]  result_data;
  logic [7:0]         result_overflow;
  logic [7:0]         result_underflow;

  // SRAMs
  logic [19:0]        sram_enable;
  logic [19:0]        sram_write;
  logic [19:0][7:0]   sram_address;
  logic [4:0][103:0]  sram_write_data;
  logic [19:0][103:0] sram_read_data;

  // register port
  logic               command_start;
  logic [2:0]         command_op;
  logic [2:0]         command_field;
  logic [23:0]        config_mass;
  logic [7:0]         config_dot_point;
  logic [15:0]        config_iterations;
  logic               core_busy;
  logic               core_drain;
  logic [15:0]        iterations_done;
  logic               event_hop_overflow;
  logic               event_hop_underflow;
  logic               event_vector_overflow;
  logic               event_vector_underflow;
  logic               event_dot_saturation;
  logic               event_tag_error;

  // sequencer and feeder
  logic               command_flush;
  logic               drain;
  logic               link_accept;
  logic               halo_accept;
  logic               field_words;
  logic               pass_start;
  logic               pass_outer;
  logic               gather_enable;
  logic               array_enable;
  logic [7:0]         hop_start;
  logic               advance;
  logic [7:0]         issue_valid;
  logic [7:0][1:0]    issue_column;
  logic [7:0]         issue_hop_first;
  logic [7:0]         issue_site_first;
  logic [7:0]         issue_site_last;
  logic [7:0]         issue_conjugate;
  logic [7:0]         issue_negate;
  logic [7:0]         issue_mass;
  logic [2:0]         request_valid;
  logic [2:0][2:0]    request_tile;
  logic [2:0][1:0]    request_bank;
  logic [2:0][7:0]    request_address;
  logic [2:0]         request_offnode;
  logic [2:0]         request_mass;
  logic [2:0][2:0]    request_face;
  logic [2:0]         request_count;
  logic               request_take;
  logic               halo_start;
  logic               halo_enable;
  logic [2:0]         halo_field;
  logic [5:0]         halo_request_valid;
  logic [5:0][1:0]    halo_request_bank;
  logic [5:0][7:0]    halo_request_address;
  logic [5:0][2:0]    halo_request_face;
  logic [2:0]         halo_request_count;
  logic               halo_request_take;
  logic               halo_word_sent;
  logic               load_enable;
  logic [2:0]         load_field;
  logic               load_write_valid;
  logic [2:0]         load_write_field;
  logic [9:0]         load_write_index;
  logic [103:0]       load_write_data;

  // banks
  logic [7:0]         gather_read;
  logic [7:0][7:0]    gather_address;
  logic               halo_read_valid;
  logic [4:0]         halo_read_fields;
  logic [1:0]         halo_read_bank;
  logic [7:0]         halo_read_address;
  logic               halo_return_valid;
  logic [103:0]       halo_return_data;
  logic [3:0][103:0]  p_read_data;
  logic [3:0][103:0]  t_read_data;
  logic               vector_read_valid;
  logic [3:0]         vector_read_fields;
  logic [9:0]         vector_read_index;
  logic               vector_write_direction;
  logic [4:0]         write_pending;

  // results and vector unit
  logic               result_write_valid;
  logic [9:0]         result_write_index;
  logic [103:0]       result_write_data;
  logic               q_valid;
  logic [103:0]       q_word;
  logic               mass_p_valid;
  logic [103:0]       mass_p_word;
  logic               unit_pass_start;
  logic [1:0]         unit_pass_kind;
  logic               unit_operand_valid;
  logic [9:0]         unit_operand_index;
  logic [103:0]       operand_x;
  logic [103:0]       operand_r;
  logic [103:0]       operand_p;
  logic [103:0]       operand_q;
  logic               unit_result_valid;
  logic [9:0]         unit_result_index;
  logic [103:0]       unit_result_x;
  logic [103:0]       unit_result_r;
  logic [103:0]       unit_result_p;
  logic               unit_scalar_received;
  logic               unit_sum_valid;
  logic               unit_sum_ready;
  logic [95:0]        unit_sum_data;
  logic               unit_scalar_valid;
  logic               unit_scalar_ready;
  logic [23:0]        unit_scalar_data;

  // core reset: synchronizer, the top's register, and one register for each tile
  sync_cell #(
    .STAGES (2)
  ) u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (reset_released)
  );

  always_ff @(posedge clk) begin
    rst <= !reset_released;
  end

  always_ff @(posedge clk) begin
    tile_rst <= {8{rst}};
  end

  // chains are stitched after placement; the cfg_clk chain holds only the top's own flops
  assign scan_out[16] = 1'b0;

  // tiles
  hisq_tile u_tile0 (
    .clk              (clk),
    .rst              (tile_rst[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .beat_valid       (beat_valid[0]),
    .beat_link        (beat_link[0]),
    .beat_vector      (beat_vector[0]),
    .beat_exponent    (beat_exponent[0]),
    .beat_hop_first   (beat_hop_first[0]),
    .beat_site_first  (beat_site_first[0]),
    .beat_site_last   (beat_site_last[0]),
    .beat_conjugate   (beat_conjugate[0]),
    .beat_negate      (beat_negate[0]),
    .result_valid     (result_valid[0]),
    .result_data      (result_data[0]),
    .result_overflow  (result_overflow[0]),
    .result_underflow (result_underflow[0])
  );

  hisq_tile u_tile1 (
    .clk              (clk),
    .rst              (tile_rst[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .beat_valid       (beat_valid[1]),
    .beat_link        (beat_link[1]),
    .beat_vector      (beat_vector[1]),
    .beat_exponent    (beat_exponent[1]),
    .beat_hop_first   (beat_hop_first[1]),
    .beat_site_first  (beat_site_first[1]),
    .beat_site_last   (beat_site_last[1]),
    .beat_conjugate   (beat_conjugate[1]),
    .beat_negate      (beat_negate[1]),
    .result_valid     (result_valid[1]),
    .result_data      (result_data[1]),
    .result_overflow  (result_overflow[1]),
    .result_underflow (result_underflow[1])
  );

  hisq_tile u_tile2 (
    .clk              (clk),
    .rst              (tile_rst[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .beat_valid       (beat_valid[2]),
    .beat_link        (beat_link[2]),
    .beat_vector      (beat_vector[2]),
    .beat_exponent    (beat_exponent[2]),
    .beat_hop_first   (beat_hop_first[2]),
    .beat_site_first  (beat_site_first[2]),
    .beat_site_last   (beat_site_last[2]),
    .beat_conjugate   (beat_conjugate[2]),
    .beat_negate      (beat_negate[2]),
    .result_valid     (result_valid[2]),
    .result_data      (result_data[2]),
    .result_overflow  (result_overflow[2]),
    .result_underflow (result_underflow[2])
  );

  hisq_tile u_tile3 (
    .clk              (clk),
    .rst              (tile_rst[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .beat_valid       (beat_valid[3]),
    .beat_link        (beat_link[3]),
    .beat_vector      (beat_vector[3]),
    .beat_exponent    (beat_exponent[3]),
    .beat_hop_first   (beat_hop_first[3]),
    .beat_site_first  (beat_site_first[3]),
    .beat_site_last   (beat_site_last[3]),
    .beat_conjugate   (beat_conjugate[3]),
    .beat_negate      (beat_negate[3]),
    .result_valid     (result_valid[3]),
    .result_data      (result_data[3]),
    .result_overflow  (result_overflow[3]),
    .result_underflow (result_underflow[3])
  );

  hisq_tile u_tile4 (
    .clk              (clk),
    .rst              (tile_rst[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .beat_valid       (beat_valid[4]),
    .beat_link        (beat_link[4]),
    .beat_vector      (beat_vector[4]),
    .beat_exponent    (beat_exponent[4]),
    .beat_hop_first   (beat_hop_first[4]),
    .beat_site_first  (beat_site_first[4]),
    .beat_site_last   (beat_site_last[4]),
    .beat_conjugate   (beat_conjugate[4]),
    .beat_negate      (beat_negate[4]),
    .result_valid     (result_valid[4]),
    .result_data      (result_data[4]),
    .result_overflow  (result_overflow[4]),
    .result_underflow (result_underflow[4])
  );

  hisq_tile u_tile5 (
    .clk              (clk),
    .rst              (tile_rst[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10]),
    .beat_valid       (beat_valid[5]),
    .beat_link        (beat_link[5]),
    .beat_vector      (beat_vector[5]),
    .beat_exponent    (beat_exponent[5]),
    .beat_hop_first   (beat_hop_first[5]),
    .beat_site_first  (beat_site_first[5]),
    .beat_site_last   (beat_site_last[5]),
    .beat_conjugate   (beat_conjugate[5]),
    .beat_negate      (beat_negate[5]),
    .result_valid     (result_valid[5]),
    .result_data      (result_data[5]),
    .result_overflow  (result_overflow[5]),
    .result_underflow (result_underflow[5])
  );

  hisq_tile u_tile6 (
    .clk              (clk),
    .rst              (tile_rst[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[13:12]),
    .scan_out         (scan_out[13:12]),
    .beat_valid       (beat_valid[6]),
    .beat_link        (beat_link[6]),
    .beat_vector      (beat_vector[6]),
    .beat_exponent    (beat_exponent[6]),
    .beat_hop_first   (beat_hop_first[6]),
    .beat_site_first  (beat_site_first[6]),
    .beat_site_last   (beat_site_last[6]),
    .beat_conjugate   (beat_conjugate[6]),
    .beat_negate      (beat_negate[6]),
    .result_valid     (result_valid[6]),
    .result_data      (result_data[6]),
    .result_overflow  (result_overflow[6]),
    .result_underflow (result_underflow[6])
  );

  hisq_tile u_tile7 (
    .clk              (clk),
    .rst              (tile_rst[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:14]),
    .scan_out         (scan_out[15:14]),
    .beat_valid       (beat_valid[7]),
    .beat_link        (beat_link[7]),
    .beat_vector      (beat_vector[7]),
    .beat_exponent    (beat_exponent[7]),
    .beat_hop_first   (beat_hop_first[7]),
    .beat_site_first  (beat_site_first[7]),
    .beat_site_last   (beat_site_last[7]),
    .beat_conjugate   (beat_conjugate[7]),
    .beat_negate      (beat_negate[7]),
    .result_valid     (result_valid[7]),
    .result_data      (result_data[7]),
    .result_overflow  (result_overflow[7]),
    .result_underflow (result_underflow[7])
  );

  // SRAMs, four banks of each field
  sram_256x128 u_sram_x0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0])
  );

  sram_256x128 u_sram_x1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[1])
  );

  sram_256x128 u_sram_x2 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[2])
  );

  sram_256x128 u_sram_x3 (
    .clk        (clk),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[3])
  );

  sram_256x128 u_sram_r0 (
    .clk        (clk),
    .enable     (sram_enable[4]),
    .write      (sram_write[4]),
    .address    (sram_address[4]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[4])
  );

  sram_256x128 u_sram_r1 (
    .clk        (clk),
    .enable     (sram_enable[5]),
    .write      (sram_write[5]),
    .address    (sram_address[5]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[5])
  );

  sram_256x128 u_sram_r2 (
    .clk        (clk),
    .enable     (sram_enable[6]),
    .write      (sram_write[6]),
    .address    (sram_address[6]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[6])
  );

  sram_256x128 u_sram_r3 (
    .clk        (clk),
    .enable     (sram_enable[7]),
    .write      (sram_write[7]),
    .address    (sram_address[7]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[7])
  );

  sram_256x128 u_sram_p0 (
    .clk        (clk),
    .enable     (sram_enable[8]),
    .write      (sram_write[8]),
    .address    (sram_address[8]),
    .write_data (sram_write_data[2]),
    .read_data  (sram_read_data[8])
  );

  sram_256x128 u_sram_p1 (
    .clk        (clk),
    .enable     (sram_enable[9]),
    .write      (sram_write[9]),
    .address    (sram_address[9]),
    .write_data (sram_write_data[2]),
    .read_data  (sram_read_data[9])
  );

  sram_256x128 u_sram_p2 (
    .clk        (clk),
    .enable     (sram_enable[10]),
    .write      (sram_write[10]),
    .address    (sram_address[10]),
    .write_data (sram_write_data[2]),
    .read_data  (sram_read_data[10])
  );

  sram_256x128 u_sram_p3 (
    .clk        (clk),
    .enable     (sram_enable[11]),
    .write      (sram_write[11]),
    .address    (sram_address[11]),
    .write_data (sram_write_data[2]),
    .read_data  (sram_read_data[11])
  );

  sram_256x128 u_sram_q0 (
    .clk        (clk),
    .enable     (sram_enable[12]),
    .write      (sram_write[12]),
    .address    (sram_address[12]),
    .write_data (sram_write_data[3]),
    .read_data  (sram_read_data[12])
  );

  sram_256x128 u_sram_q1 (
    .clk        (clk),
    .enable     (sram_enable[13]),
    .write      (sram_write[13]),
    .address    (sram_address[13]),
    .write_data (sram_write_data[3]),
    .read_data  (sram_read_data[13])
  );

  sram_256x128 u_sram_q2 (
    .clk        (clk),
    .enable     (sram_enable[14]),
    .write      (sram_write[14]),
    .address    (sram_address[14]),
    .write_data (sram_write_data[3]),
    .read_data  (sram_read_data[14])
  );

  sram_256x128 u_sram_q3 (
    .clk        (clk),
    .enable     (sram_enable[15]),
    .write      (sram_write[15]),
    .address    (sram_address[15]),
    .write_data (sram_write_data[3]),
    .read_data  (sram_read_data[15])
  );

  sram_256x128 u_sram_t0 (
    .clk        (clk),
    .enable     (sram_enable[16]),
    .write      (sram_write[16]),
    .address    (sram_address[16]),
    .write_data (sram_write_data[4]),
    .read_data  (sram_read_data[16])
  );

  sram_256x128 u_sram_t1 (
    .clk        (clk),
    .enable     (sram_enable[17]),
    .write      (sram_write[17]),
    .address    (sram_address[17]),
    .write_data (sram_write_data[4]),
    .read_data  (sram_read_data[17])
  );

  sram_256x128 u_sram_t2 (
    .clk        (clk),
    .enable     (sram_enable[18]),
    .write      (sram_write[18]),
    .address    (sram_address[18]),
    .write_data (sram_write_data[4]),
    .read_data  (sram_read_data[18])
  );

  sram_256x128 u_sram_t3 (
    .clk        (clk),
    .enable     (sram_enable[19]),
    .write      (sram_write[19]),
    .address    (sram_address[19]),
    .write_data (sram_write_data[4]),
    .read_data  (sram_read_data[19])
  );

  hisq_register_port u_register_port (
    .cfg_clk                (cfg_clk),
    .cfg_rst_n              (cfg_rst_n),
    .rst_n                  (rst_n),
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_rdata              (reg_rdata),
    .reg_ack                (reg_ack),
    .command_start          (command_start),
    .command_op             (command_op),
    .command_field          (command_field),
    .config_mass            (config_mass),
    .config_dot_point       (config_dot_point),
    .config_iterations      (config_iterations),
    .core_busy              (core_busy),
    .core_drain             (core_drain),
    .iterations_done        (iterations_done),
    .event_hop_overflow     (event_hop_overflow),
    .event_hop_underflow    (event_hop_underflow),
    .event_vector_overflow  (event_vector_overflow),
    .event_vector_underflow (event_vector_underflow),
    .event_dot_saturation   (event_dot_saturation),
    .event_tag_error        (event_tag_error)
  );

  hisq_sequencer #(
    .VECTOR_MULTIPLIERS (VECTOR_MULTIPLIERS)
  ) u_sequencer (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .command_start          (command_start),
    .command_op             (command_op),
    .command_field          (command_field),
    .config_iterations      (config_iterations),
    .core_busy              (core_busy),
    .core_drain             (core_drain),
    .iterations_done        (iterations_done),
    .command_flush          (command_flush),
    .drain                  (drain),
    .link_accept            (link_accept),
    .halo_accept            (halo_accept),
    .field_words            (field_words),
    .pass_start             (pass_start),
    .pass_outer             (pass_outer),
    .gather_enable          (gather_enable),
    .array_enable           (array_enable),
    .hop_start              (hop_start),
    .advance                (advance),
    .issue_valid            (issue_valid),
    .issue_column           (issue_column),
    .issue_hop_first        (issue_hop_first),
    .issue_site_first       (issue_site_first),
    .issue_site_last        (issue_site_last),
    .issue_conjugate        (issue_conjugate),
    .issue_negate           (issue_negate),
    .issue_mass             (issue_mass),
    .request_valid          (request_valid),
    .request_tile           (request_tile),
    .request_bank           (request_bank),
    .request_address        (request_address),
    .request_offnode        (request_offnode),
    .request_mass           (request_mass),
    .request_face           (request_face),
    .request_count          (request_count),
    .request_take           (request_take),
    .halo_start             (halo_start),
    .halo_enable            (halo_enable),
    .halo_field             (halo_field),
    .halo_request_valid     (halo_request_valid),
    .halo_request_bank      (halo_request_bank),
    .halo_request_address   (halo_request_address),
    .halo_request_face      (halo_request_face),
    .halo_request_count     (halo_request_count),
    .halo_request_take      (halo_request_take),
    .halo_word_sent         (halo_word_sent),
    .load_enable            (load_enable),
    .load_field             (load_field),
    .load_write_valid       (load_write_valid),
    .result_write_valid     (result_write_valid),
    .write_pending          (write_pending),
    .vector_read_valid      (vector_read_valid),
    .vector_read_fields     (vector_read_fields),
    .vector_read_index      (vector_read_index),
    .vector_write_direction (vector_write_direction),
    .unit_pass_start        (unit_pass_start),
    .unit_pass_kind         (unit_pass_kind),
    .unit_operand_valid     (unit_operand_valid),
    .unit_operand_index     (unit_operand_index),
    .unit_result_valid      (unit_result_valid),
    .unit_scalar_received   (unit_scalar_received)
  );

  hisq_feeder u_feeder (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .link_valid           (link_valid),
    .link_data            (link_data),
    .link_ready           (link_ready),
    .halo_in_valid        (halo_in_valid),
    .halo_in_data         (halo_in_data),
    .halo_in_ready        (halo_in_ready),
    .halo_out_valid       (halo_out_valid),
    .halo_out_data        (halo_out_data),
    .halo_out_ready       (halo_out_ready),
    .beat_valid           (beat_valid),
    .beat_link            (beat_link),
    .beat_vector          (beat_vector),
    .beat_exponent        (beat_exponent),
    .beat_hop_first       (beat_hop_first),
    .beat_site_first      (beat_site_first),
    .beat_site_last       (beat_site_last),
    .beat_conjugate       (beat_conjugate),
    .beat_negate          (beat_negate),
    .command_flush        (command_flush),
    .drain                (drain),
    .link_accept          (link_accept),
    .halo_accept          (halo_accept),
    .field_words          (field_words),
    .mass                 (config_mass),
    .pass_start           (pass_start),
    .pass_outer           (pass_outer),
    .gather_enable        (gather_enable),
    .array_enable         (array_enable),
    .hop_start            (hop_start),
    .advance              (advance),
    .issue_valid          (issue_valid),
    .issue_column         (issue_column),
    .issue_hop_first      (issue_hop_first),
    .issue_site_first     (issue_site_first),
    .issue_site_last      (issue_site_last),
    .issue_conjugate      (issue_conjugate),
    .issue_negate         (issue_negate),
    .issue_mass           (issue_mass),
    .request_valid        (request_valid),
    .request_tile         (request_tile),
    .request_bank         (request_bank),
    .request_address      (request_address),
    .request_offnode      (request_offnode),
    .request_mass         (request_mass),
    .request_face         (request_face),
    .request_count        (request_count),
    .request_take         (request_take),
    .halo_start           (halo_start),
    .halo_enable          (halo_enable),
    .halo_field           (halo_field),
    .halo_request_valid   (halo_request_valid),
    .halo_request_bank    (halo_request_bank),
    .halo_request_address (halo_request_address),
    .halo_request_face    (halo_request_face),
    .halo_request_count   (halo_request_count),
    .halo_request_take    (halo_request_take),
    .halo_word_sent       (halo_word_sent),
    .load_enable          (load_enable),
    .load_field           (load_field),
    .load_write_valid     (load_write_valid),
    .load_write_field     (load_write_field),
    .load_write_index     (load_write_index),
    .load_write_data      (load_write_data),
    .gather_read          (gather_read),
    .gather_address       (gather_address),
    .halo_read_valid      (halo_read_valid),
    .halo_read_fields     (halo_read_fields),
    .halo_read_bank       (halo_read_bank),
    .halo_read_address    (halo_read_address),
    .halo_return_valid    (halo_return_valid),
    .halo_return_data     (halo_return_data),
    .p_read_data          (p_read_data),
    .t_read_data          (t_read_data),
    .mass_p_valid         (mass_p_valid),
    .mass_p_word          (mass_p_word),
    .tag_error            (event_tag_error)
  );

  hisq_banks u_banks (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .sram_enable            (sram_enable),
    .sram_write             (sram_write),
    .sram_address           (sram_address),
    .sram_write_data        (sram_write_data),
    .sram_read_data         (sram_read_data),
    .hop_outer              (pass_outer),
    .gather_read            (gather_read),
    .gather_address         (gather_address),
    .halo_read_valid        (halo_read_valid),
    .halo_read_fields       (halo_read_fields),
    .halo_read_bank         (halo_read_bank),
    .halo_read_address      (halo_read_address),
    .halo_return_valid      (halo_return_valid),
    .halo_return_data       (halo_return_data),
    .vector_read_valid      (vector_read_valid),
    .vector_read_fields     (vector_read_fields),
    .vector_read_index      (vector_read_index),
    .operand_x              (operand_x),
    .operand_r              (operand_r),
    .operand_p              (operand_p),
    .operand_q              (operand_q),
    .p_read_data            (p_read_data),
    .t_read_data            (t_read_data),
    .result_write_valid     (result_write_valid),
    .result_write_index     (result_write_index),
    .result_write_data      (result_write_data),
    .vector_write_valid     (unit_result_valid),
    .vector_write_direction (vector_write_direction),
    .vector_write_index     (unit_result_index),
    .vector_write_x         (unit_result_x),
    .vector_write_r         (unit_result_r),
    .vector_write_p         (unit_result_p),
    .load_write_valid       (load_write_valid),
    .load_write_field       (load_write_field),
    .load_write_index       (load_write_index),
    .load_write_data        (load_write_data),
    .write_pending          (write_pending)
  );

  hisq_results u_results (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .flush          (pass_start),
    .outer          (pass_outer),
    .tile_valid     (result_valid),
    .tile_data      (result_data),
    .tile_overflow  (result_overflow),
    .tile_underflow (result_underflow),
    .write_valid    (result_write_valid),
    .write_index    (result_write_index),
    .write_data     (result_write_data),
    .q_valid        (q_valid),
    .q_word         (q_word),
    .hop_overflow   (event_hop_overflow),
    .hop_underflow  (event_hop_underflow)
  );

  hisq_vector_unit #(
    .VECTOR_MULTIPLIERS (VECTOR_MULTIPLIERS)
  ) u_vector_unit (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .dot_point        (config_dot_point),
    .pass_start       (unit_pass_start),
    .pass_kind        (unit_pass_kind),
    .operand_valid    (unit_operand_valid),
    .operand_index    (unit_operand_index),
    .operand_x        (operand_x),
    .operand_p        (operand_p),
    .operand_r        (operand_r),
    .operand_q        (operand_q),
    .result_valid     (unit_result_valid),
    .result_index     (unit_result_index),
    .result_x         (unit_result_x),
    .result_r         (unit_result_r),
    .result_p         (unit_result_p),
    .mass_p_valid     (mass_p_valid),
    .mass_p_word      (mass_p_word),
    .q_valid          (q_valid),
    .q_word           (q_word),
    .red_sum_valid    (unit_sum_valid),
    .red_sum_ready    (unit_sum_ready),
    .red_sum_data     (unit_sum_data),
    .red_scalar_valid (unit_scalar_valid),
    .red_scalar_ready (unit_scalar_ready),
    .red_scalar_data  (unit_scalar_data),
    .sum_sent         (),
    .scalar_received  (unit_scalar_received),
    .vector_overflow  (event_vector_overflow),
    .vector_underflow (event_vector_underflow),
    .dot_saturation   (event_dot_saturation)
  );

  hisq_reduction_port u_reduction_port (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .red_sum_valid     (red_sum_valid),
    .red_sum_ready     (red_sum_ready),
    .red_sum_data      (red_sum_data),
    .red_scalar_valid  (red_scalar_valid),
    .red_scalar_ready  (red_scalar_ready),
    .red_scalar_data   (red_scalar_data),
    .unit_sum_valid    (unit_sum_valid),
    .unit_sum_ready    (unit_sum_ready),
    .unit_sum_data     (unit_sum_data),
    .unit_scalar_valid (unit_scalar_valid),
    .unit_scalar_ready (unit_scalar_ready),
    .unit_scalar_data  (unit_scalar_data)
  );

endmodule
