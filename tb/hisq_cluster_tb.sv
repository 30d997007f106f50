`timescale 1ns/1ps

module hisq_cluster_tb;
  import hisq_tb_pkg::*;

  localparam real CONFIG_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CONFIG_RESET_CYCLES = 8;

  // clk edges from a reset pin falling to the outputs being low, and from its release to the drain
  localparam int CORE_RESET_SETTLE = 5;
  localparam int DRAIN_SETTLE = 8;

  // halo_out_ready held low until the bench releases it
  localparam longint HELD = 64'h7fff_ffff_ffff_ffff;

  real period = 1.176;
  string test_name = "workload";
  int seed = 1;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic         link_valid;
  logic         link_ready;
  logic [767:0] link_data;
  logic         halo_in_valid;
  logic         halo_in_ready;
  logic [127:0] halo_in_data;
  logic         halo_out_valid;
  logic         halo_out_ready;
  logic [127:0] halo_out_data;
  logic         red_sum_valid;
  logic         red_sum_ready;
  logic [95:0]  red_sum_data;
  logic         red_scalar_valid;
  logic         red_scalar_ready;
  logic [23:0]  red_scalar_data;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  hisq_cluster dut (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .link_valid       (link_valid),
    .link_ready       (link_ready),
    .link_data        (link_data),
    .halo_in_valid    (halo_in_valid),
    .halo_in_ready    (halo_in_ready),
    .halo_in_data     (halo_in_data),
    .halo_out_valid   (halo_out_valid),
    .halo_out_ready   (halo_out_ready),
    .halo_out_data    (halo_out_data),
    .red_sum_valid    (red_sum_valid),
    .red_sum_ready    (red_sum_ready),
    .red_sum_data     (red_sum_data),
    .red_scalar_valid (red_scalar_valid),
    .red_scalar_ready (red_scalar_ready),
    .red_scalar_data  (red_scalar_data),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_ack          (reg_ack),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  hisq_link_source link (
    .clk        (clk),
    .link_ready (link_ready),
    .link_valid (link_valid),
    .link_data  (link_data)
  );

  hisq_halo_agent halo (
    .clk            (clk),
    .halo_in_valid  (halo_in_valid),
    .halo_in_ready  (halo_in_ready),
    .halo_in_data   (halo_in_data),
    .halo_out_valid (halo_out_valid),
    .halo_out_ready (halo_out_ready),
    .halo_out_data  (halo_out_data)
  );

  hisq_reduction_agent reduce (
    .clk              (clk),
    .red_sum_valid    (red_sum_valid),
    .red_sum_ready    (red_sum_ready),
    .red_sum_data     (red_sum_data),
    .red_scalar_valid (red_scalar_valid),
    .red_scalar_ready (red_scalar_ready),
    .red_scalar_data  (red_scalar_data)
  );

  hisq_register_host host (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack)
  );

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period))
      ;
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  // the cfg_clk phase follows the seed
  initial begin
    int phase_seed;
    real fraction;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    fraction = phase_seed * 0.6180339887;
    fraction = fraction - $floor(fraction);
    #(0.05 + fraction * (CONFIG_PERIOD - 0.1));
    forever begin
      cfg_clk = ~cfg_clk;
      #(CONFIG_PERIOD / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // port rules that follow from the phase
  int core_reset_edges = 0;
  int release_edges = 0;

  function automatic void expect_low(logic value, string port);
    if (value !== 1'b0)
      report_error($sformatf("%s: expected 0 seen %b in %s", port, value, phase.name()));
  endfunction

  function automatic void expect_high(logic value, string port);
    if (value !== 1'b1)
      report_error($sformatf("%s: expected 1 seen %b in %s", port, value, phase.name()));
  endfunction

  always @(posedge clk) begin
    logic [4:0] controls;
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    release_edges <= rst_n ? release_edges + 1 : 0;
    controls = {link_ready, halo_in_ready, halo_out_valid, red_sum_valid, red_scalar_ready};
    if ((phase != PHASE_OFF && phase != PHASE_RESET) || core_reset_edges >= CORE_RESET_SETTLE)
      if ($isunknown(controls))
        report_error($sformatf("link_ready, halo_in_ready, halo_out_valid, red_sum_valid, red_scalar_ready: %b in %s",
                               controls, phase.name()));
    case (phase)
      PHASE_RESET:
        if (core_reset_edges >= CORE_RESET_SETTLE) begin
          expect_low(link_ready, "link_ready");
          expect_low(halo_in_ready, "halo_in_ready");
          expect_low(halo_out_valid, "halo_out_valid");
          expect_low(red_sum_valid, "red_sum_valid");
          expect_low(red_scalar_ready, "red_scalar_ready");
        end
      PHASE_RELEASE: begin
        expect_low(halo_out_valid, "halo_out_valid");
        expect_low(red_sum_valid, "red_sum_valid");
        expect_low(red_scalar_ready, "red_scalar_ready");
        if (link_ready === 1'b1 && halo_in_ready === 1'b1)
          phase = PHASE_DRAIN;
        else if (release_edges > DRAIN_SETTLE) begin
          report_error($sformatf("link_ready, halo_in_ready: expected 1 %0d cycles after rst_n rose, seen %b, %b",
                                 DRAIN_SETTLE, link_ready, halo_in_ready));
          phase = PHASE_DRAIN;
        end
      end
      PHASE_DRAIN: begin
        expect_high(link_ready, "link_ready");
        expect_high(halo_in_ready, "halo_in_ready");
        expect_low(halo_out_valid, "halo_out_valid");
        expect_low(red_sum_valid, "red_sum_valid");
        expect_low(red_scalar_ready, "red_scalar_ready");
      end
      PHASE_IDLE: begin
        expect_low(link_ready, "link_ready");
        expect_low(halo_in_ready, "halo_in_ready");
        expect_low(halo_out_valid, "halo_out_valid");
        expect_low(red_sum_valid, "red_sum_valid");
        expect_low(red_scalar_ready, "red_scalar_ready");
      end
      PHASE_LOAD: begin
        expect_low(link_ready, "link_ready");
        expect_low(halo_out_valid, "halo_out_valid");
        expect_low(red_sum_valid, "red_sum_valid");
        expect_low(red_scalar_ready, "red_scalar_ready");
      end
      PHASE_STORE: begin
        expect_low(link_ready, "link_ready");
        expect_low(halo_in_ready, "halo_in_ready");
        expect_low(red_sum_valid, "red_sum_valid");
        expect_low(red_scalar_ready, "red_scalar_ready");
      end
      default: ;
    endcase
  end

  // The feeder rule is replayed on each hop pass of a solve once its words are in. It needs link_valid
  // and halo_out_ready held high, so that the port events show each advance and each halo_out read.
  bit feeder_check = 0;
  int feeder_passes = 0;

  always @(posedge clk) begin
    int pass;
    int iteration;
    int faults;
    longint words;
    longint hop_words;
    string name;
    if (feeder_check && feeder_passes < 2 * case_iterations) begin
      pass = feeder_passes % 2;
      iteration = feeder_passes / 2;
      words = longint'(iteration) * ITERATION_WORDS + (pass != 0 ? ITERATION_WORDS : INNER_WORDS + 3);
      hop_words = longint'(feeder_passes + 1) * REQUESTS;
      if (link.taken >= words && halo.out_count >= hop_words && halo.in_count >= hop_words) begin
        name = $sformatf("%s pass of iteration %0d", pass != 0 ? "outer" : "inner", iteration);
        faults = replay_feeder(pass, pass != 0 ? OUTER_WORDS - 3 : INNER_WORDS, name);
        $display("feeder rule: %s, %0d faults", name, faults);
        feeder_passes++;
      end
    end
  end

  // run control
  longint watchdog_cycles = 400000;

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  task automatic fatal(string text);
    report_error(text);
    if (error_count > 40)
      $display("ERROR cycle %0d: %s", cycle, text);
    $display("BENCH FAIL: test %s stopped", test_name);
    $finish;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic config_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // registers
  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    host.access(1, address, data, unused, completed);
    if (!completed)
      report_error($sformatf("reg_ack: write of %08h to 0x%03h was not acknowledged", data, address));
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    bit completed;
    host.access(0, address, 0, data, completed);
    if (!completed)
      report_error($sformatf("reg_ack: read of 0x%03h was not acknowledged", address));
  endtask

  function automatic void compare_register(logic [11:0] address, logic [31:0] data, logic [31:0] expected,
                                           logic [31:0] mask, string when);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("reg_rdata: 0x%03h %s: expected %08h seen %08h (mask %08h)", address, when,
                             expected & mask, data & mask, mask));
  endfunction

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string when);
    logic [31:0] data;
    register_read(address, data);
    compare_register(address, data, expected, mask, when);
  endtask

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string when);
    expect_register(REG_STATUS, expected, mask, {"STATUS ", when});
  endtask

  function automatic logic [31:0] command_word(int operation, int field);
    return (32'(field & 7) << 4) | 32'(operation & 7);
  endfunction

  task automatic issue_command(int operation, int field, phase_t next);
    phase = PHASE_COMMAND;
    register_write(REG_COMMAND, command_word(operation, field));
    phase = next;
  endtask

  task automatic wait_idle(longint budget, string what, int poll = 20);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + budget;
    forever begin
      config_cycles(poll);
      register_read(REG_STATUS, status);
      if (!status[BIT_BUSY])
        break;
      if (cycle > deadline)
        fatal($sformatf("STATUS: BUSY still 1 %0d cycles into %s", budget, what));
    end
  endtask

  task automatic wait_until_drained();
    longint deadline;
    deadline = cycle + 4 * CORE_RESET_CYCLES;
    while (phase == PHASE_RELEASE && cycle < deadline)
      @(posedge clk);
  endtask

  // resets
  task automatic power_on();
    phase = PHASE_RESET;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        core_cycles(CORE_RESET_CYCLES + 8);
        #(period * 0.3);
        rst_n = 1'b1;
        phase = PHASE_RELEASE;
      end
      begin
        config_cycles(CONFIG_RESET_CYCLES + 2);
        #1.0;
        cfg_rst_n = 1'b1;
      end
    join
    wait_until_drained();
    expect_status(32'h0000_0002, 32'hffff_7fff, "after power-on");
    register_write(REG_STATUS_CLEAR, 32'h0000_c000);
    expect_status(32'h0000_0002, 32'hffff_ffff, "after power-on and STATUS_CLEAR");
  endtask

  // asserted between clk edges at a random point, held for 'cycles' periods
  realtime core_reset_fall = 0;
  realtime core_reset_rise = 0;

  task automatic core_reset(int cycles, phase_t after = PHASE_RELEASE);
    #(period * (0.1 + 0.8 * (random_next() % 1000) / 1000.0));
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    phase = PHASE_RESET;
    feeder_check = 0;
    #(period * cycles);
    rst_n = 1'b1;
    core_reset_rise = $realtime;
    phase = after;
  endtask

  // called at a cfg_clk edge; asserted just after it
  task automatic config_reset(int cycles);
    #1.0;
    cfg_rst_n = 1'b0;
    #(CONFIG_PERIOD * cycles);
    cfg_rst_n = 1'b1;
  endtask

  task automatic resume();
    issue_command(OP_RESUME, 0, PHASE_IDLE);
    expect_status(32'h0, 32'h0000_0003, "after RESUME");
  endtask

  // fields
  task automatic load_field(int field, int corrupt_word = -1);
    longint deadline;
    halo.start_load(field, corrupt_word);
    issue_command(OP_LOAD, field, PHASE_LOAD);
    deadline = cycle + 20 * WORDS;
    while (halo.load_taken < WORDS) begin
      @(posedge clk);
      if (cycle > deadline)
        fatal($sformatf("halo_in: load of %s stopped after %0d words", field_name(field), halo.load_taken));
    end
    wait_idle(2000, {"load of ", field_name(field)}, 2);
    halo.stop();
    phase = PHASE_IDLE;
  endtask

  task automatic store_field(int field, bit loaded = 0);
    longint deadline;
    int errors_before;
    errors_before = halo.data_errors;
    halo.start_store(field, loaded);
    issue_command(OP_STORE, field, PHASE_STORE);
    deadline = cycle + 20 * WORDS;
    while (halo.store_seen < WORDS) begin
      @(posedge clk);
      if (cycle > deadline)
        fatal($sformatf("halo_out: store of %s stopped after %0d words", field_name(field), halo.store_seen));
    end
    wait_idle(2000, {"store of ", field_name(field)}, 2);
    halo.stop();
    phase = PHASE_IDLE;
    $display("store of %s: %0d mismatches", field_name(field), halo.data_errors - errors_before);
  endtask

  task automatic configure_case();
    register_write(REG_MASS, case_mass());
    register_write(REG_DOT_POINT, case_dot_point());
    register_write(REG_ITERATIONS, case_iterations);
    expect_register(REG_MASS, case_mass(), 32'h00ff_ffff, "after write");
    expect_register(REG_DOT_POINT, case_dot_point(), 32'h0000_00ff, "after write");
    expect_register(REG_ITERATIONS, case_iterations, 32'h0000_ffff, "after write");
  endtask

  // an early link word must wait for the command; a paced one marks the start of each iteration
  task automatic start_solve(bit varied, bit early, longint corrupt_request = -1);
    reduce.start(case_iterations);
    halo.start_loop(case_iterations, case_halo_latency(), varied, corrupt_request);
    link.follow_halo = !early;
    link.start(case_iterations);
    feeder_passes = 0;
    feeder_check = !early && link.gap_percent == 0 && halo.out_ready_percent == 100 && halo.out_hold_until == 0 &&
                   !halo.run_ahead;
    if (early) begin
      core_cycles(24);
      if (link.taken != 0)
        report_error("link_ready: a link word was taken before SOLVE");
    end
    issue_command(OP_SOLVE, 0, PHASE_SOLVE);
  endtask

  task automatic finish_solve(longint budget);
    longint deadline;
    deadline = cycle + budget;
    while (link.taken < case_iterations * ITERATION_WORDS || reduce.scalars < 2 * case_iterations ||
           halo.in_count < 2 * case_iterations * REQUESTS) begin
      @(posedge clk);
      if (cycle > deadline)
        fatal($sformatf("solve stopped: %0d link, %0d halo_out and %0d halo_in words, %0d sums and %0d scalars taken",
                        link.taken, halo.out_count, halo.in_count, reduce.sums, reduce.scalars));
    end
    wait_idle(4000, "solve", 4);
    phase = PHASE_IDLE;
    link.stop();
    halo.stop();
    if (halo.out_count != 2 * case_iterations * REQUESTS)
      report_error($sformatf("halo_out: %0d hop words in the solve, expected %0d", halo.out_count,
                             2 * case_iterations * REQUESTS));
    if (reduce.sums != 2 * case_iterations)
      report_error($sformatf("red_sum: %0d sums in the solve, expected %0d", reduce.sums, 2 * case_iterations));
    if (!halo.run_ahead)
      $display("solve: longest halo round trip %0d cycles", halo.longest_trip);
  endtask

  // iteration k runs from its first link handshake to that of iteration k + 1
  function automatic void report_iterations();
    longint span;
    longint trips;
    longint figure;
    figure = -1;
    for (int k = 0; k + 1 < case_iterations; k++) begin
      span = link.first_handshake[k + 1] - link.first_handshake[k];
      trips = 0;
      for (int n = 0; n < 2 * case_iterations; n++)
        if (reduce.sum_cycle[n] >= link.first_handshake[k] && reduce.sum_cycle[n] < link.first_handshake[k + 1])
          trips += reduce.round_trip(n);
      figure = span - trips;
      $display("iteration %0d: %0d cycles, %0d in round trips", k, span, trips);
    end
    if (figure >= 0)
      $display("FIGURE iteration_cycles %0d", figure);
  endfunction

  task automatic check_solve_status(logic [31:0] flags);
    expect_status({16'(case_iterations), 16'h0} | flags, 32'hffff_ffff, "after solve");
  endtask

  task automatic store_all();
    for (int field = FIELD_X; field <= FIELD_T; field++)
      store_field(field);
  endtask

  task automatic open_case(string name);
    if (!load_case(name))
      fatal($sformatf("no case %s for test %s", name, test_name));
  endtask

  task automatic run_case(string name);
    open_case(name);
    $display("case %s: %0d iterations, MASS %06h, DOT_POINT %0d, halo latency %0d, link mode %0d", name,
             case_iterations, case_mass(), case_dot_point(), case_halo_latency(), case_link_mode());
    configure_case();
    load_field(FIELD_X);
    load_field(FIELD_R);
    load_field(FIELD_P);
    start_solve(0, 0);
    finish_solve(case_iterations * 40000 + 10000);
    check_solve_status(case_status_flags());
    if (name == "workload")
      report_iterations();
    store_all();
    expect_status({16'(case_iterations), 16'h0}, 32'hffff_ffff, "after the stores");
  endtask

  // random gaps and pacing on every stream
  task automatic stalls_test(string name);
    open_case(name);
    configure_case();
    halo.in_gap_percent = 30;
    halo.out_ready_percent = 70;
    load_field(FIELD_X);
    load_field(FIELD_R);
    load_field(FIELD_P);
    link.gap_percent = 25;
    reduce.ready_percent = 40;
    reduce.answer_delay_low = 0;
    reduce.answer_delay_high = 120;
    reduce.answer_early = 1;
    start_solve(1, 1);

    // a register write during the solve acts at the next command only
    register_write(REG_MASS, random_next() & 32'h00ff_ffff);
    register_write(REG_DOT_POINT, random_next() & 32'hff);
    register_write(REG_ITERATIONS, 1 + random_next() % 7);

    // halo_out held while the array waits on halo_in
    while (halo.out_count < 1500)
      @(posedge clk);
    halo.out_hold_until = cycle + 400;
    core_cycles(200);
    if (halo.presented_count != halo.out_count || halo.halo_in_valid)
      report_error("bench: halo_in did not run dry during the halo_out stall");

    finish_solve(case_iterations * 120000 + 20000);
    check_solve_status(case_status_flags());
    store_all();
  endtask

  task automatic wait_halo_out(longint words);
    longint deadline;
    deadline = cycle + 20000;
    while (halo.out_count < words) begin
      @(posedge clk);
      if (cycle > deadline)
        fatal($sformatf("halo_out: %0d hop words sent, %0d expected by now", halo.out_count, words));
    end
  endtask

  // Neighbor clusters that run ahead offer each halo_in word before this cluster has sent the word for the
  // same request, and halo_out_ready is held low for long stretches. The last stretch of each hop pass
  // lasts until the array has taken the pass's last beat, so halo_out must send the rest of the pass after it.
  task automatic halo_ahead_test(string name);
    longint pass_end;
    longint link_end;
    longint held_from;
    longint held_at;
    int stretch;
    open_case(name);
    if (case_iterations != 1)
      fatal($sformatf("case %s has %0d iterations; neighbors can run ahead only where every halo word is known",
                      name, case_iterations));
    configure_case();
    load_field(FIELD_X);
    load_field(FIELD_R);
    load_field(FIELD_P);
    halo.run_ahead = 1;
    start_solve(0, 0);

    for (int pass = 0; pass < 2; pass++) begin
      pass_end = longint'(pass + 1) * REQUESTS;

      // a stretch within the pass, which halo_out makes up while the array goes on
      wait_halo_out(pass_end - REQUESTS + random_range(600, 1200));
      stretch = random_range(400, 700);
      halo.out_hold_until = cycle + stretch;
      core_cycles(stretch);

      // The array takes link word b + 3 once beat b has advanced, so the last link word of the inner pass
      // and the third of the outer show that the inner pass has taken its last beat. The outer pass has no
      // word after it, and its last three beats follow the last link word within a few cycles.
      wait_halo_out(pass_end - random_range(70, 170));
      halo.out_hold_until = HELD;
      held_at = cycle;
      core_cycles(2);
      held_from = halo.out_count;
      link_end = pass != 0 ? ITERATION_WORDS : INNER_WORDS + 3;
      while (link.taken < link_end) begin
        @(posedge clk);
        if (cycle > held_at + 20000)
          fatal($sformatf("link_ready: %0d link words taken, %0d expected while halo_out is held", link.taken,
                          link_end));
      end
      core_cycles(random_range(200, 600));
      if (halo.out_count != held_from || halo.out_count >= pass_end || halo.in_count < pass_end)
        report_error($sformatf("bench: halo_out held from hop word %0d, %0d sent and %0d taken on halo_in at the end",
                               held_from, halo.out_count, halo.in_count));
      $display("%s pass: halo_out held from word %0d of %0d until after the array's last beat",
               pass != 0 ? "outer" : "inner", held_from - (pass_end - REQUESTS), REQUESTS);
      halo.out_hold_until = 0;
    end

    // the outer pass waits for the last inner halo_out word, and its beat 0 shows as link word 3
    if (link_cycle[1][3] <= halo_out_cycle[0][REQUESTS - 1])
      report_error($sformatf("link_ready: outer link word 3 taken in cycle %0d, before inner halo_out word %0d in %0d",
                             link_cycle[1][3], REQUESTS - 1, halo_out_cycle[0][REQUESTS - 1]));

    finish_solve(case_iterations * 60000 + 10000);
    $display("solve: halo_in ran up to %0d words ahead of halo_out", halo.longest_lead);
    check_solve_status(case_status_flags());
    store_all();
    expect_status({16'(case_iterations), 16'h0}, 32'hffff_ffff, "after the stores");
  endtask

  // register map, reset values, refused commands
  task automatic registers_test(string name);
    logic [31:0] patterns [0:3];
    logic [31:0] data;
    logic [31:0] second;
    bit completed;
    bit completed_second;
    int ticket;
    logic [11:0] unlisted [0:6];
    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a};
    unlisted = '{12'h020, 12'h024, 12'h03c, 12'h100, 12'h7fc, 12'h800, 12'hffc};
    open_case(name);

    expect_register(REG_ID, ID_VALUE, '1, "ID");
    expect_register(REG_MASS, 32'h0, '1, "reset value");
    expect_register(REG_DOT_POINT, 32'h0, '1, "reset value");
    expect_register(REG_ITERATIONS, 32'h1, '1, "reset value");
    expect_register(REG_SCRATCH, 32'h0, '1, "reset value");
    register_write(REG_ID, 32'hdead_beef);
    expect_register(REG_ID, ID_VALUE, '1, "after a write to ID");

    // bits above each field read 0
    for (int i = 0; i < 4; i++) begin
      register_write(REG_MASS, patterns[i]);
      register_write(REG_DOT_POINT, ~patterns[i]);
      register_write(REG_ITERATIONS, patterns[i] ^ 32'h0f0f_0f0f);
      register_write(REG_SCRATCH, ~patterns[i] ^ 32'h3c3c_3c3c);
      expect_register(REG_MASS, patterns[i] & 32'h00ff_ffff, '1, "after a write");
      expect_register(REG_DOT_POINT, ~patterns[i] & 32'h0000_00ff, '1, "after a write");
      expect_register(REG_ITERATIONS, (patterns[i] ^ 32'h0f0f_0f0f) & 32'h0000_ffff, '1, "after a write");
      expect_register(REG_SCRATCH, ~patterns[i] ^ 32'h3c3c_3c3c, '1, "after a write");
    end

    // address bits 1 and 0 are ignored
    register_write(REG_SCRATCH | 12'h3, 32'h1357_9bdf);
    expect_register(REG_SCRATCH, 32'h1357_9bdf, '1, "written at 0x01f");
    expect_register(REG_ID | 12'h2, ID_VALUE, '1, "read at 0x002");
    expect_register(REG_SCRATCH | 12'h1, 32'h1357_9bdf, '1, "read at 0x01d");
    register_write(REG_MASS, 32'h0012_3456);
    register_write(REG_DOT_POINT, 32'h0000_0021);
    register_write(REG_ITERATIONS, 32'h0000_0003);

    // unlisted addresses
    for (int i = 0; i < 7; i++) begin
      register_write(unlisted[i], random_next());
      expect_register(unlisted[i], 32'h0, '1, "unlisted");
    end
    expect_register(REG_MASS, 32'h0012_3456, '1, "after writes to unlisted addresses");
    expect_register(REG_DOT_POINT, 32'h0000_0021, '1, "after writes to unlisted addresses");
    expect_register(REG_ITERATIONS, 32'h0000_0003, '1, "after writes to unlisted addresses");
    expect_register(REG_SCRATCH, 32'h1357_9bdf, '1, "after writes to unlisted addresses");
    expect_status(32'h0000_0002, '1, "after writes to unlisted addresses");

    // back-to-back accesses, the second presented in the cycle after reg_ack
    ticket = host.submit(1, REG_SCRATCH, 32'h2468_ace0, 0);
    void'(host.submit(0, REG_SCRATCH, 0, 1));
    host.collect(ticket, data, completed);
    host.collect((ticket + 1) % host.TICKETS, second, completed_second);
    if (!completed || !completed_second)
      report_error("reg_ack: back-to-back write and read of SCRATCH not both acknowledged");
    compare_register(REG_SCRATCH, second, 32'h2468_ace0, '1, "read right after its write");
    ticket = host.submit(0, REG_STATUS, 0, 0);
    void'(host.submit(0, REG_ID, 0, 1));
    host.collect(ticket, data, completed);
    host.collect((ticket + 1) % host.TICKETS, second, completed_second);
    compare_register(REG_STATUS, data, 32'h0000_0002, '1, "back-to-back with ID");
    compare_register(REG_ID, second, ID_VALUE, '1, "right after STATUS");

    // refused codes leave the drain running
    for (int operation = 4; operation < 8; operation++) begin
      phase = PHASE_COMMAND;
      register_write(REG_COMMAND, command_word(operation, operation - 4));
      phase = PHASE_DRAIN;
      expect_status(32'h0000_4002, '1, $sformatf("after command code %0d", operation));
      register_write(REG_STATUS_CLEAR, 32'h0000_8000);
      expect_status(32'h0000_4002, '1, "after clearing bit 15 only");
      register_write(REG_STATUS_CLEAR, 32'h0000_0000);
      expect_status(32'h0000_4002, '1, "after writing 0 to STATUS_CLEAR");
      register_write(REG_STATUS_CLEAR, 32'hffff_ffff);
      expect_status(32'h0000_0002, '1, "after STATUS_CLEAR");
    end
    resume();
    expect_status(32'h0, '1, "idle");

    // a load word offered while idle is not taken
    halo.start_load(FIELD_X);
    core_cycles(50);
    if (halo.load_taken != 0)
      report_error("halo_in_ready: a load word was taken while idle");

    // fields 5 to 7 are refused for LOAD and STORE
    for (int field = 5; field < 8; field++) begin
      register_write(REG_COMMAND, command_word(OP_LOAD, field));
      core_cycles(40);
      expect_status(32'h0000_4000, '1, $sformatf("after LOAD of field %0d", field));
      register_write(REG_COMMAND, command_word(OP_STORE, field));
      core_cycles(40);
      expect_status(32'h0000_4000, '1, $sformatf("after STORE of field %0d", field));
      register_write(REG_STATUS_CLEAR, 32'h0000_4000);
    end
    if (halo.load_taken != 0)
      report_error("halo_in_ready: a load word was taken after a refused LOAD");

    // commands while a load runs are refused and the load goes on
    halo.in_gap_percent = 70;
    phase = PHASE_COMMAND;
    register_write(REG_COMMAND, command_word(OP_LOAD, FIELD_X));
    phase = PHASE_LOAD;
    while (halo.load_taken < 100)
      @(posedge clk);
    register_write(REG_COMMAND, command_word(OP_STORE, FIELD_X));
    expect_status(32'h0000_4001, 32'h0000_ffff, "after STORE during a load");
    register_write(REG_COMMAND, command_word(OP_SOLVE, 0));
    register_write(REG_COMMAND, command_word(OP_RESUME, 0));
    register_write(REG_COMMAND, command_word(OP_LOAD, FIELD_R));
    expect_status(32'h0000_4001, 32'h0000_ffff, "after SOLVE, RESUME and LOAD during a load");
    while (halo.load_taken < WORDS)
      @(posedge clk);
    wait_idle(2000, "load", 2);
    halo.stop();
    phase = PHASE_IDLE;
    halo.in_gap_percent = 0;
    expect_status(32'h0000_4000, '1, "after the load");
    register_write(REG_STATUS_CLEAR, 32'h0000_4000);
    store_field(FIELD_X, 1);
    expect_status(32'h0, '1, "after the store");
    expect_register(REG_MASS, 32'h0012_3456, '1, "after the commands");
  endtask

  task automatic drain_check();
    longint deadline;
    wait_until_drained();
    link.stop();
    halo.stop();
    reduce.stop();
    link.offer_junk(24);
    halo.offer_junk(24);
    deadline = cycle + 200;
    while ((link.junk_taken < 24 || halo.junk_taken < 24) && cycle < deadline)
      @(posedge clk);
    if (link.junk_taken < 24 || halo.junk_taken < 24)
      report_error($sformatf("link_ready, halo_in_ready: the drain took %0d link and %0d halo words of 24",
                             link.junk_taken, halo.junk_taken));
    link.stop();
    halo.stop();
    reduce.stop();
    while (!link.quiet() || !halo.quiet())
      @(posedge clk);
  endtask

  task automatic expect_kept(logic [31:0] scratch, string when);
    expect_register(REG_MASS, case_mass(), '1, when);
    expect_register(REG_DOT_POINT, case_dot_point(), '1, when);
    expect_register(REG_ITERATIONS, case_iterations, '1, when);
    expect_register(REG_SCRATCH, scratch, '1, when);
  endtask

  // core reset alone, mid-load, mid-solve and in each cycle of a register access
  task automatic core_reset_test(string name);
    logic [31:0] scratch;
    logic [31:0] data;
    bit completed;
    int ticket;
    realtime fall;
    realtime rise;
    realtime acknowledged;
    open_case(name);
    configure_case();
    scratch = random_next();
    register_write(REG_SCRATCH, scratch);

    // mid-load, with a STATUS read in the first cycle after the reset
    halo.start_load(FIELD_X);
    issue_command(OP_LOAD, FIELD_X, PHASE_LOAD);
    while (halo.load_taken < 300)
      @(posedge clk);
    core_reset(CORE_RESET_CYCLES);
    host.access(0, REG_STATUS, 0, data, completed);
    if (!completed)
      report_error("reg_ack: STATUS read in the first cycle after a core reset not acknowledged");
    compare_register(REG_STATUS, data, 32'h0000_8002, '1, "first access after a core reset in a load");
    drain_check();
    expect_kept(scratch, "after a core reset");
    resume();
    expect_status(32'h0000_8000, '1, "after RESUME");
    register_write(REG_STATUS_CLEAR, 32'h0000_8000);

    // mid-solve, with a cfg-side register read in the first cycle after the reset
    load_field(FIELD_X);
    load_field(FIELD_R);
    load_field(FIELD_P);
    start_solve(0, 0);
    while (link.taken < INNER_WORDS + 3000)
      @(posedge clk);
    core_reset(CORE_RESET_CYCLES);
    host.access(0, REG_MASS, 0, data, completed);
    if (!completed)
      report_error("reg_ack: MASS read in the first cycle after a core reset not acknowledged");
    compare_register(REG_MASS, data, case_mass(), '1, "first access after a core reset in a solve");
    expect_status(32'h0000_8002, '1, "after a core reset in a solve");
    drain_check();
    expect_kept(scratch, "after a core reset in a solve");
    resume();
    register_write(REG_STATUS_CLEAR, 32'h0000_8000);

    // the reset swept over the cycles of a STATUS read and of a RESUME
    for (int command = 0; command < 2; command++) begin
      for (int edge_number = 0; edge_number < 10; edge_number++) begin
        ticket = host.submit(command != 0, command != 0 ? REG_COMMAND : REG_STATUS, command_word(OP_RESUME, 0), 0);
        while (!(host.active && host.current_ticket == ticket))
          @(posedge cfg_clk);
        while (host.edges < host.start_edge + edge_number)
          @(posedge cfg_clk);
        core_reset_fall = 0;
        core_reset_rise = 0;
        fork
          core_reset(CORE_RESET_CYCLES, command != 0 ? PHASE_COMMAND : PHASE_RELEASE);
        join_none
        host.collect(ticket, data, completed);
        acknowledged = host.result_time[ticket];
        while (core_reset_rise == 0)
          @(posedge clk);
        fall = core_reset_fall;
        rise = core_reset_rise;
        $display("core reset at cycle %0d of a %0s: acknowledged %0s", edge_number,
                 command != 0 ? "RESUME" : "STATUS read",
                 acknowledged < fall ? "before it" : acknowledged > rise ? "after it" : "during it");
        if (!completed)
          report_error($sformatf("reg_ack: %s with a core reset at cycle %0d not acknowledged",
                                 command != 0 ? "RESUME" : "STATUS read", edge_number));
        else if (command == 0) begin
          if (acknowledged < fall + 1.5 * CONFIG_PERIOD)
            compare_register(REG_STATUS, data, 32'h0, '1, "acknowledged before a core reset");
          else if (acknowledged > rise)
            compare_register(REG_STATUS, data, 32'h0000_8002, '1, "acknowledged after a core reset");
        end
        core_cycles(DRAIN_SETTLE + 4);
        register_read(REG_STATUS, data);
        if (command == 1 && acknowledged > rise) begin
          compare_register(REG_STATUS, data, 32'h0000_8000, '1, "after a RESUME held over a core reset");
          phase = PHASE_IDLE;
        end else begin
          if (command == 0 || acknowledged < fall + 1.5 * CONFIG_PERIOD)
            compare_register(REG_STATUS, data, 32'h0000_8002, '1, "after a core reset");
          if (data[BIT_DRAIN])
            phase = PHASE_DRAIN;
          resume();
        end
        register_write(REG_STATUS_CLEAR, 32'h0000_8000);
      end
    end

    // the solve again from reloaded fields
    load_field(FIELD_X);
    load_field(FIELD_R);
    load_field(FIELD_P);
    start_solve(0, 0);
    finish_solve(case_iterations * 40000 + 10000);
    check_solve_status(case_status_flags());
    store_all();
  endtask

  // configuration reset alone while a solve runs, then both resets in a load
  task automatic config_reset_test(string name);
    logic [31:0] data;
    bit completed;
    int ticket;
    open_case(name);
    configure_case();
    load_field(FIELD_X);
    load_field(FIELD_R);
    load_field(FIELD_P);
    start_solve(0, 0);

    for (int command = 0; command < 2; command++) begin
      for (int edge_number = 0; edge_number < 10; edge_number++) begin
        register_write(REG_SCRATCH, random_next() | 1);
        for (int write = 0; write <= edge_number % 2; write++)
          register_write(REG_MASS, random_next() | 1);
        ticket = host.submit(command != 0, command != 0 ? REG_COMMAND : REG_STATUS, command_word(OP_SOLVE, 0), 0);
        while (!(host.active && host.current_ticket == ticket))
          @(posedge cfg_clk);
        while (host.edges < host.start_edge + edge_number)
          @(posedge cfg_clk);
        config_reset(CONFIG_RESET_CYCLES);
        host.access(0, REG_SCRATCH, 0, data, completed);
        if (!completed)
          report_error("reg_ack: read in the first cycle after a configuration reset not acknowledged");
        compare_register(REG_SCRATCH, data, 32'h0, '1, "first access after a configuration reset");
        host.collect(ticket, data, completed);
        $display("configuration reset at cycle %0d of a %0s: %0s", edge_number, command != 0 ? "SOLVE" : "STATUS read",
                 completed ? "acknowledged before it" : "lost");
        expect_register(REG_MASS, 32'h0, '1, "after a configuration reset");
        expect_register(REG_DOT_POINT, 32'h0, '1, "after a configuration reset");
        expect_register(REG_ITERATIONS, 32'h1, '1, "after a configuration reset");
        expect_status(32'h0000_0001, 32'h0000_c003, "after a configuration reset in a solve");
        register_write(REG_COMMAND, command_word(OP_SOLVE, 0));
        expect_status(32'h0000_4001, 32'h0000_c003, "after SOLVE repeated in a solve");
        register_write(REG_STATUS_CLEAR, 32'h0000_4000);
      end
    end
    if (reduce.scalars >= 2 * case_iterations)
      report_error("bench: the solve ended before the configuration reset sweep");

    finish_solve(case_iterations * 40000 + 10000);
    check_solve_status(case_status_flags());
    store_all();

    // both resets together in a load
    configure_case();
    halo.start_load(FIELD_X);
    issue_command(OP_LOAD, FIELD_X, PHASE_LOAD);
    while (halo.load_taken < 200)
      @(posedge clk);
    @(posedge cfg_clk);
    fork
      core_reset(CORE_RESET_CYCLES);
      config_reset(CONFIG_RESET_CYCLES);
    join
    host.access(0, REG_STATUS, 0, data, completed);
    if (!completed)
      report_error("reg_ack: STATUS read in the first cycle after both resets not acknowledged");
    compare_register(REG_STATUS, data, 32'h0000_0002, 32'hffff_7fff, "first access after both resets");
    drain_check();
    expect_register(REG_MASS, 32'h0, '1, "after both resets");
    expect_register(REG_ITERATIONS, 32'h1, '1, "after both resets");
    resume();
    register_write(REG_STATUS_CLEAR, 32'h0000_c000);
    load_field(FIELD_X);
    store_field(FIELD_X, 1);
    expect_status(32'h0, '1, "after load and store");
  endtask

  // a wrong tag in a load and in a hop pass
  task automatic tag_error_test(string name);
    open_case(name);
    configure_case();
    load_field(FIELD_X, 77);
    expect_status(32'h0000_2000, '1, "after a load with a wrong tag");
    load_field(FIELD_R);
    expect_status(32'h0000_0000, '1, "after the next load");
    load_field(FIELD_P);
    start_solve(0, 0, 3000);
    finish_solve(case_iterations * 40000 + 10000);
    check_solve_status(case_status_flags() | 32'h0000_2000);
    store_all();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    $display("test %s, seed %0d, clk %0.3f ns, cfg_clk %0.3f ns", test_name, seed, period, CONFIG_PERIOD);

    fork
      begin
        while (cycle < watchdog_cycles)
          core_cycles(1000);
        $display("ERROR cycle %0d: watchdog: the run did not finish", cycle);
        $display("BENCH FAIL: watchdog in test %s", test_name);
        $finish;
      end
    join_none

    power_on();
    case (test_name)
      "registers": begin
        watchdog_cycles = 60000;
        registers_test("workload");
      end
      "stalls": begin
        watchdog_cycles = 200000;
        resume();
        stalls_test("extremes");
      end
      "core_reset": begin
        watchdog_cycles = 200000;
        resume();
        core_reset_test("point_source");
      end
      "cfg_reset": begin
        watchdog_cycles = 200000;
        resume();
        config_reset_test("light_mass");
      end
      "tag_error": begin
        watchdog_cycles = 200000;
        resume();
        tag_error_test("wide_exponents");
      end
      "halo_ahead": begin
        watchdog_cycles = 200000;
        resume();
        halo_ahead_test("wide_exponents");
      end
      default: begin
        watchdog_cycles = 200000;
        resume();
        run_case(test_name);
      end
    endcase
    finish_run();
  end

endmodule
