diff -ruN a/tb/hisq_cluster_tb.sv b/tb/hisq_cluster_tb.sv
--- a/tb/hisq_cluster_tb.sv	2026-12-24 07:31:29.086615382 +0000
+++ b/tb/hisq_cluster_tb.sv	2026-12-24 10:43:34.538943750 +0000
@@ -980,6 +980,513 @@
     store_all();
   endtask
 
+  // LIMIT
+
+  // The bench reaches nothing inside the design, so it places the clk cycle a in which the core takes a LIMIT,
+  // and the last cycle e of an iteration, by latencies that the interface leaves to the design. They follow the
+  // register port and the sequencer of the specification and were measured on release 1.0: the request level
+  // rises LIMIT_LEVEL_EDGES cfg_clk edges after reg_req, the core decides LIMIT_TAKE_CYCLES clk edges after the
+  // first clk edge that samples the level, and an iteration's last cycle follows the handshake of its beta by
+  // ITERATION_END_CYCLES (the direction pass and its writes). Cycle k is the one that ends at clk edge k, as
+  // the processes of the bench count it at that edge.
+  localparam int LIMIT_LEVEL_EDGES = 2;
+  localparam int LIMIT_TAKE_CYCLES = 3;
+  localparam int ITERATION_END_CYCLES = 2061;
+  localparam int SCALAR_MARGIN = 24;
+
+  function automatic realtime edge_time(longint edge_number);
+    return period / 2.0 + edge_number * period;
+  endfunction
+
+  function automatic realtime distance(realtime first, realtime second);
+    return first > second ? first - second : second - first;
+  endfunction
+
+  function automatic longint edge_after(realtime moment);
+    return longint'($floor((moment - period / 2.0) / period)) + 1;
+  endfunction
+
+  task automatic limit_now(int count);
+    register_write(REG_ITERATIONS, count);
+    register_write(REG_COMMAND, command_word(OP_LIMIT, random_next() % 8));
+  endtask
+
+  // the solve's own count, and the iterations that the link source, the loopback and the reduction agent allow
+  task automatic start_limited_solve(int count, int sources, longint corrupt_request = -1);
+    reduce.start(sources);
+    halo.start_loop(sources, case_halo_latency(), 0, corrupt_request);
+    link.follow_halo = 1;
+    link.start(sources);
+    feeder_check = 0;
+    register_write(REG_ITERATIONS, count);
+    issue_command(OP_SOLVE, 0, PHASE_SOLVE);
+  endtask
+
+  function automatic void expect_end(int iterations);
+    reduce.limit(iterations);
+    halo.solve_iterations = iterations;
+    halo.last_iteration = iterations - 1;
+    link.set_iterations(iterations);
+  endfunction
+
+  task automatic finish_limited(int iterations, longint end_budget = 4000);
+    longint deadline;
+    deadline = cycle + 60000;
+    while (link.taken < iterations * ITERATION_WORDS || reduce.scalars < 2 * iterations ||
+           halo.in_count < 2 * iterations * REQUESTS) begin
+      @(posedge clk);
+      if (cycle > deadline)
+        fatal($sformatf("solve stopped: %0d link, %0d halo_out and %0d halo_in words, %0d sums and %0d scalars taken",
+                        link.taken, halo.out_count, halo.in_count, reduce.sums, reduce.scalars));
+    end
+    wait_idle(end_budget, "solve", 4);
+    phase = PHASE_IDLE;
+    core_cycles(8);
+    link.stop();
+    halo.stop();
+    if (link.taken != iterations * ITERATION_WORDS)
+      report_error($sformatf("link_ready: %0d link words in the solve, expected %0d", link.taken,
+                             iterations * ITERATION_WORDS));
+    if (halo.out_count != 2 * iterations * REQUESTS)
+      report_error($sformatf("halo_out: %0d hop words in the solve, expected %0d", halo.out_count,
+                             2 * iterations * REQUESTS));
+    if (reduce.sums != 2 * iterations)
+      report_error($sformatf("red_sum: %0d sums in the solve, expected %0d", reduce.sums, 2 * iterations));
+  endtask
+
+  task automatic wait_done(int iterations, string when);
+    logic [31:0] status;
+    longint deadline;
+    deadline = cycle + 40000;
+    forever begin
+      config_cycles(40);
+      register_read(REG_STATUS, status);
+      if (status[31:16] >= iterations || !status[BIT_BUSY])
+        break;
+      if (cycle > deadline)
+        fatal($sformatf("STATUS: DONE still %0d 40000 cycles %s", status[31:16], when));
+    end
+    compare_register(REG_STATUS, status, {16'(iterations), 16'h0001}, 32'hffff_0001, when);
+  endtask
+
+  task automatic store_solution();
+    for (int field = FIELD_X; field <= FIELD_P; field++)
+      store_field(field);
+  endtask
+
+  // A LIMIT with the given count, taken in the cycle 'offset' cycles after the last cycle of iteration
+  // 'iteration' of the solve, counted from 0. The agent holds that iteration's beta, which the bench then
+  // answers so that the iteration ends where the LIMIT needs it.
+  task automatic place_limit(int iteration, int offset, int count);
+    int beta;
+    int ticket;
+    longint deadline;
+    longint taken_at;
+    longint scalar_at;
+    longint level_edge;
+    realtime request_at;
+    realtime level_at;
+    logic [31:0] data;
+    bit completed;
+    beta = 2 * iteration + 1;
+    reduce.held_number = beta;
+    reduce.held_until = HELD;
+    register_write(REG_ITERATIONS, count);
+    deadline = cycle + 40000;
+    while (reduce.sums <= beta) begin
+      @(posedge clk);
+      if (cycle > deadline)
+        fatal($sformatf("red_sum: r'.r' of iteration %0d not offered", iteration + 1));
+    end
+    if (distance($realtime, edge_time(cycle)) > 0.001)
+      fatal($sformatf("bench: clk edge %0d at %0.3f ns, expected %0.3f ns", cycle, $realtime, edge_time(cycle)));
+
+    // the first cfg_clk edge whose request lands well clear of a clk edge and leaves the beta time to come
+    @(posedge cfg_clk);
+    request_at = $realtime;
+    forever begin
+      request_at += CONFIG_PERIOD;
+      level_at = request_at + LIMIT_LEVEL_EDGES * CONFIG_PERIOD;
+      level_edge = edge_after(level_at);
+      taken_at = level_edge + LIMIT_TAKE_CYCLES;
+      scalar_at = taken_at - offset - ITERATION_END_CYCLES;
+      if (edge_time(level_edge) - level_at > 0.1 && level_at - edge_time(level_edge - 1) > 0.1 &&
+          scalar_at >= reduce.sum_cycle[beta] + SCALAR_MARGIN && scalar_at > cycle + 4)
+        break;
+    end
+    reduce.held_until = scalar_at;
+
+    // the host raises reg_req at the first cfg_clk edge after the access is queued
+    while ($realtime < request_at - CONFIG_PERIOD - 0.01)
+      @(posedge cfg_clk);
+    #0.1;
+    if (host.active)
+      fatal("bench: the register port is busy before a placed LIMIT");
+    ticket = host.submit(1, REG_COMMAND, command_word(OP_LIMIT, random_next() % 8), 0);
+    host.collect(ticket, data, completed);
+    if (!completed)
+      report_error("reg_ack: LIMIT not acknowledged");
+    if (distance(host.start_time, request_at) > 0.001)
+      report_error($sformatf("bench: LIMIT requested at %0.3f ns, planned at %0.3f ns", host.start_time, request_at));
+    if (reduce.scalars <= beta || reduce.scalar_cycle[beta] != scalar_at)
+      report_error($sformatf("bench: beta of iteration %0d not taken in cycle %0d as planned", iteration + 1,
+                             scalar_at));
+    $display("LIMIT to %0d: taken in cycle %0d, %0d from cycle %0d, the last of iteration %0d", count, taken_at,
+             offset, taken_at - offset, iteration + 1);
+  endtask
+
+  // a solve ended early; x, r, p, q and t are those of one iteration, and the status bits stay
+  task automatic limit_lower_test(string name);
+    open_case(name);
+    expect_after(1);
+    configure_case();
+    load_field(FIELD_X);
+    load_field(FIELD_R);
+    load_field(FIELD_P);
+    start_limited_solve(3, 3, 40);
+    while (link.taken < 3000)
+      @(posedge clk);
+
+    // the copies of MASS and DOT_POINT stay, and TAG_ERROR stays set
+    register_write(REG_MASS, ~case_mass() & 32'h00ff_ffff);
+    register_write(REG_DOT_POINT, case_dot_point() ^ 32'h55);
+    limit_now(1);
+    expect_end(1);
+    expect_status(32'h0000_2001, '1, "after a LIMIT to 1 in iteration 1");
+    finish_limited(1);
+    expect_status(32'h0001_2000 | case_status_flags(), '1, "after the solve");
+    expect_register(REG_ITERATIONS, 32'h1, '1, "after the solve");
+    expect_register(REG_MASS, ~case_mass() & 32'h00ff_ffff, '1, "after the solve");
+    store_all();
+    expect_status(32'h0001_0000, '1, "after the stores, which cleared the status bits");
+  endtask
+
+  // a count at or below DONE ends the iteration in progress
+  task automatic limit_at_done_test(string name);
+    open_case(name);
+    expect_after(2);
+    configure_case();
+    load_field(FIELD_X);
+    load_field(FIELD_R);
+    load_field(FIELD_P);
+    start_limited_solve(4, 4);
+    wait_done(1, "in iteration 2");
+    limit_now(0);
+    expect_end(2);
+    expect_status(32'h0001_0001, '1, "after a LIMIT to 0 in iteration 2");
+    finish_limited(2);
+    expect_status(32'h0002_0000 | case_status_flags(), '1, "after the solve");
+    expect_register(REG_ITERATIONS, 32'h0, '1, "after the solve");
+    store_all();
+  endtask
+
+  // a count raised beyond the solve's own
+  task automatic limit_raise_test(string name);
+    logic [31:0] status;
+    open_case(name);
+    expect_after(2);
+    configure_case();
+    load_field(FIELD_X);
+    load_field(FIELD_R);
+    load_field(FIELD_P);
+    start_limited_solve(1, 2);
+    while (link.taken < 3000)
+      @(posedge clk);
+    register_write(REG_STATUS_CLEAR, 32'h0000_4000);
+    register_read(REG_STATUS, status);
+    compare_register(REG_STATUS, status, 32'h0000_0001, '1, "before the LIMIT");
+    limit_now(32'(status[31:16]) + 2);
+    expect_status(32'h0000_0001, '1, "after a LIMIT to 2 in iteration 1");
+    wait_done(1, "after iteration 1 of a solve raised to 2");
+    finish_limited(2);
+    expect_status(32'h0002_0000 | case_status_flags(), '1, "after the solve");
+    store_all();
+  endtask
+
+  // refused while idle (the drain included), loading or storing, with nothing else changed
+  task automatic limit_refused_test(string name);
+    open_case(name);
+    expect_after(1);
+    register_write(REG_ITERATIONS, 5);
+    register_write(REG_COMMAND, command_word(OP_LIMIT, 0));
+    expect_status(32'h0000_4002, '1, "after a LIMIT in the drain");
+    drain_check();
+    expect_status(32'h0000_4002, '1, "after the drain took its words");
+    register_write(REG_STATUS_CLEAR, 32'h0000_4000);
+    resume();
+
+    // no solve starts: link words offered before it wait
+    configure_case();
+    load_field(FIELD_X);
+    load_field(FIELD_R);
+    load_field(FIELD_P);
+    register_write(REG_ITERATIONS, 1);
+    reduce.start(1);
+    halo.start_loop(1, case_halo_latency(), 0);
+    link.follow_halo = 0;
+    link.start(1);
+    feeder_check = 0;
+    core_cycles(24);
+    register_write(REG_COMMAND, command_word(OP_LIMIT, 2));
+    core_cycles(40);
+    expect_status(32'h0000_4000, '1, "after a LIMIT while idle");
+    if (link.taken != 0)
+      report_error("link_ready: a link word was taken after a LIMIT while idle");
+    register_write(REG_STATUS_CLEAR, 32'h0000_4000);
+    issue_command(OP_SOLVE, 0, PHASE_SOLVE);
+    finish_limited(1);
+    expect_status(32'h0001_0000 | case_status_flags(), '1, "after the solve");
+    register_write(REG_ITERATIONS, 3);
+    register_write(REG_COMMAND, command_word(OP_LIMIT, 0));
+    expect_status(32'h0001_4000 | case_status_flags(), '1, "after a LIMIT after the solve");
+    register_write(REG_STATUS_CLEAR, 32'h0000_4000);
+
+    // a store, slowed so that the LIMIT meets it
+    halo.out_ready_percent = 30;
+    halo.start_store(FIELD_X);
+    issue_command(OP_STORE, FIELD_X, PHASE_STORE);
+    while (halo.store_seen < 100)
+      @(posedge clk);
+    register_write(REG_COMMAND, command_word(OP_LIMIT, 0));
+    expect_status(32'h0001_4001, '1, "after a LIMIT during a store");
+    while (halo.store_seen < WORDS)
+      @(posedge clk);
+    wait_idle(4000, "store", 2);
+    halo.stop();
+    phase = PHASE_IDLE;
+    halo.out_ready_percent = 100;
+    expect_status(32'h0001_4000, '1, "after the store");
+    register_write(REG_STATUS_CLEAR, 32'h0000_4000);
+
+    // a load, slowed so that the LIMIT meets it, then stored back
+    halo.in_gap_percent = 70;
+    halo.start_load(FIELD_X);
+    issue_command(OP_LOAD, FIELD_X, PHASE_LOAD);
+    while (halo.load_taken < 100)
+      @(posedge clk);
+    register_write(REG_COMMAND, command_word(OP_LIMIT, 0));
+    expect_status(32'h0001_4001, '1, "after a LIMIT during a load");
+    while (halo.load_taken < WORDS)
+      @(posedge clk);
+    wait_idle(4000, "load", 2);
+    halo.stop();
+    phase = PHASE_IDLE;
+    halo.in_gap_percent = 0;
+    expect_status(32'h0001_4000, '1, "after the load");
+    register_write(REG_STATUS_CLEAR, 32'h0000_4000);
+    store_field(FIELD_X, 1);
+    expect_status(32'h0001_0000, '1, "after the load and the store");
+
+    // a SOLVE of no iterations never raises BUSY, so a LIMIT after it is refused
+    register_write(REG_ITERATIONS, 0);
+    issue_command(OP_SOLVE, 0, PHASE_IDLE);
+    core_cycles(40);
+    expect_status(32'h0000_0000, '1, "after a SOLVE of ITERATIONS = 0");
+    limit_now(3);
+    expect_status(32'h0000_4000, '1, "after a LIMIT after a SOLVE of ITERATIONS = 0");
+  endtask
+
+  // A LIMIT taken two cycles and one cycle before an iteration's last cycle, in it and in the cycle after
+  // the solve's end. Each is placed at a solve's own end, where it would extend the solve by one iteration.
+  task automatic limit_timing_test(string name);
+    open_case(name);
+    configure_case();
+
+    // e - 2 extends the solve; e - 1, in the iteration that follows, does not
+    expect_after(2);
+    load_field(FIELD_X);
+    load_field(FIELD_R);
+    load_field(FIELD_P);
+    start_limited_solve(1, 2);
+    register_write(REG_STATUS_CLEAR, 32'h0000_4000);
+    place_limit(0, -2, 2);
+    expect_status(32'h0001_0001, '1, "after a LIMIT to 2 two cycles before iteration 1 ends");
+    place_limit(1, -1, 3);
+    expect_status(32'h0002_0000 | case_status_flags(), '1, "after a LIMIT to 3 one cycle before iteration 2 ends");
+    finish_limited(2);
+    store_solution();
+
+    // e itself, the solve's last cycle: accepted, no effect
+    expect_after(1);
+    load_field(FIELD_X);
+    load_field(FIELD_R);
+    load_field(FIELD_P);
+    start_limited_solve(1, 1);
+    place_limit(0, 0, 2);
+    expect_status(32'h0001_0000 | case_status_flags(), '1, "after a LIMIT in the solve's last cycle");
+    finish_limited(1);
+    store_solution();
+
+    // e + 1, where BUSY has fallen: refused
+    load_field(FIELD_X);
+    load_field(FIELD_R);
+    load_field(FIELD_P);
+    start_limited_solve(1, 1);
+    place_limit(0, 1, 2);
+    expect_status(32'h0001_4000 | case_status_flags(), '1, "after a LIMIT in the cycle after the solve's end");
+    finish_limited(1);
+    store_solution();
+  endtask
+
+  // Two LIMITs in one iteration: the later one decides when it is taken in time, and not when it is taken
+  // in the iteration's last cycles.
+  task automatic limit_twice_test(string name);
+    open_case(name);
+    expect_after(2);
+    configure_case();
+    load_field(FIELD_X);
+    load_field(FIELD_R);
+    load_field(FIELD_P);
+    start_limited_solve(4, 2);
+    register_write(REG_STATUS_CLEAR, 32'h0000_4000);
+    while (link.taken < 2000)
+      @(posedge clk);
+    limit_now(0);
+    limit_now(3);
+    expect_status(32'h0000_0001, '1, "after LIMITs to 0 and 3 in iteration 1");
+    wait_done(1, "after LIMITs to 0 and 3 in iteration 1");
+    limit_now(1);
+    place_limit(1, -1, 4);
+    expect_status(32'h0002_0000 | case_status_flags(), '1, "after LIMITs to 1 and, one cycle before its end, 4");
+    finish_limited(2);
+    store_all();
+  endtask
+
+  // a core reset in each cycle of a LIMIT's access, then a configuration reset in each cycle of one
+  task automatic limit_resets_test(string name);
+    logic [31:0] data;
+    bit completed;
+    int ticket;
+    realtime acknowledged;
+    realtime fall;
+    realtime rise;
+    open_case(name);
+    expect_after(2);
+    configure_case();
+    load_field(FIELD_X);
+    load_field(FIELD_R);
+    load_field(FIELD_P);
+
+    for (int edge_number = 0; edge_number < 10; edge_number++) begin
+      start_limited_solve(2, 2);
+      while (link.taken < 200)
+        @(posedge clk);
+      register_write(REG_ITERATIONS, 1);
+      ticket = host.submit(1, REG_COMMAND, command_word(OP_LIMIT, 0), 0);
+      while (!(host.active && host.current_ticket == ticket))
+        @(posedge cfg_clk);
+      while (host.edges < host.start_edge + edge_number)
+        @(posedge cfg_clk);
+      core_reset_fall = 0;
+      core_reset_rise = 0;
+      fork
+        core_reset(CORE_RESET_CYCLES);
+      join_none
+      host.collect(ticket, data, completed);
+      acknowledged = host.result_time[ticket];
+      while (core_reset_rise == 0)
+        @(posedge clk);
+      fall = core_reset_fall;
+      rise = core_reset_rise;
+      $display("core reset at cycle %0d of a LIMIT: acknowledged %0s", edge_number,
+               acknowledged < fall ? "before it" : acknowledged > rise ? "after it" : "during it");
+      if (!completed)
+        report_error($sformatf("reg_ack: LIMIT with a core reset at cycle %0d not acknowledged", edge_number));
+      core_cycles(DRAIN_SETTLE + 4);
+      register_read(REG_STATUS, data);
+      if (acknowledged > rise)
+        compare_register(REG_STATUS, data, 32'h0000_c002, '1, "after a LIMIT held over a core reset");
+      else if (acknowledged < fall + 1.5 * CONFIG_PERIOD)
+        compare_register(REG_STATUS, data, 32'h0000_8002, '1, "after a LIMIT taken before a core reset");
+      else
+        compare_register(REG_STATUS, data, 32'h0000_8002, 32'hffff_bfff, "after a LIMIT that met a core reset");
+      drain_check();
+      resume();
+      register_write(REG_STATUS_CLEAR, 32'h0000_c000);
+    end
+
+    // the configuration reset returns ITERATIONS to 1; the LIMITs ask for 2, the solve's own count
+    register_write(REG_MASS, case_mass());
+    register_write(REG_DOT_POINT, case_dot_point());
+    start_limited_solve(2, 2);
+    while (link.taken < 200)
+      @(posedge clk);
+    for (int edge_number = 0; edge_number < 10; edge_number++) begin
+      register_write(REG_ITERATIONS, 2);
+      ticket = host.submit(1, REG_COMMAND, command_word(OP_LIMIT, 0), 0);
+      while (!(host.active && host.current_ticket == ticket))
+        @(posedge cfg_clk);
+      while (host.edges < host.start_edge + edge_number)
+        @(posedge cfg_clk);
+      config_reset(CONFIG_RESET_CYCLES);
+      host.collect(ticket, data, completed);
+      $display("configuration reset at cycle %0d of a LIMIT: %0s", edge_number,
+               completed ? "acknowledged before it" : "lost");
+      expect_register(REG_ITERATIONS, 32'h1, '1, "after a configuration reset in a LIMIT");
+      expect_register(REG_MASS, 32'h0, '1, "after a configuration reset in a LIMIT");
+      expect_register(REG_DOT_POINT, 32'h0, '1, "after a configuration reset in a LIMIT");
+      expect_status(32'h0000_0001, 32'hffff_c003, "after a configuration reset in a LIMIT");
+      if (edge_number == 0) begin
+        register_write(REG_COMMAND, command_word(OP_LIMIT, 0));
+        expect_status(32'h0000_4001, 32'hffff_c003, "after a LIMIT with ITERATIONS not written since the reset");
+        register_write(REG_STATUS_CLEAR, 32'h0000_4000);
+        limit_now(2);
+        expect_status(32'h0000_0001, 32'hffff_c003, "after the LIMIT repeated");
+      end
+    end
+
+    // a configuration reset between the ITERATIONS write and the LIMIT
+    register_write(REG_ITERATIONS, 2);
+    @(posedge cfg_clk);
+    config_reset(CONFIG_RESET_CYCLES);
+    register_write(REG_COMMAND, command_word(OP_LIMIT, 0));
+    expect_status(32'h0000_4001, 32'hffff_c003, "after a configuration reset between ITERATIONS and LIMIT");
+    register_write(REG_STATUS_CLEAR, 32'h0000_4000);
+
+    // a LIMIT request held through the reset, which the port takes again after it
+    register_write(REG_ITERATIONS, 2);
+    host.hold_through_reset = 1;
+    ticket = host.submit(1, REG_COMMAND, command_word(OP_LIMIT, 0), 0);
+    while (!(host.active && host.current_ticket == ticket))
+      @(posedge cfg_clk);
+    config_cycles(2);
+    config_reset(CONFIG_RESET_CYCLES);
+    host.collect(ticket, data, completed);
+    host.hold_through_reset = 0;
+    if (!completed)
+      report_error("reg_ack: LIMIT held through a configuration reset not acknowledged after it");
+    expect_register(REG_ITERATIONS, 32'h1, '1, "after a LIMIT held through a configuration reset");
+    expect_status(32'h0000_4001, 32'hffff_c003, "after a LIMIT held through a configuration reset");
+    register_write(REG_STATUS_CLEAR, 32'h0000_4000);
+    limit_now(2);
+    expect_status(32'h0000_0001, 32'hffff_c003, "after the LIMIT repeated with ITERATIONS written");
+    if (reduce.scalars >= 2)
+      report_error("bench: the solve ended its first iteration during the configuration resets");
+    finish_limited(2);
+    expect_status(32'h0002_0000 | case_status_flags(), '1, "after the solve");
+    store_all();
+  endtask
+
+  // A LIMIT to 1 taken two cycles before iteration 1 ends. The link source and the loopback would serve a
+  // second iteration, so a solve that ran on would offer its p . q, which the reduction agent reports.
+  task automatic limit_last_sum_test(string name);
+    open_case(name);
+    expect_after(1);
+    configure_case();
+    load_field(FIELD_X);
+    load_field(FIELD_R);
+    load_field(FIELD_P);
+    start_limited_solve(2, 2);
+    reduce.limit(1);
+    halo.last_iteration = 0;
+    register_write(REG_STATUS_CLEAR, 32'h0000_4000);
+    place_limit(0, -2, 1);
+    expect_status(32'h0001_0000 | case_status_flags(), '1, "after a LIMIT to 1 two cycles before iteration 1 ends");
+    finish_limited(1, 16000);
+    expect_status(32'h0001_0000 | case_status_flags(), '1, "after the solve");
+    store_solution();
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1029,6 +1536,45 @@
         resume();
         halo_ahead_test("wide_exponents");
       end
+      "limit_lower": begin
+        watchdog_cycles = 60000;
+        resume();
+        limit_lower_test("iteration_limit");
+      end
+      "limit_at_done": begin
+        watchdog_cycles = 90000;
+        resume();
+        limit_at_done_test("iteration_limit");
+      end
+      "limit_raise": begin
+        watchdog_cycles = 90000;
+        resume();
+        limit_raise_test("iteration_limit");
+      end
+      "limit_refused": begin
+        watchdog_cycles = 70000;
+        limit_refused_test("iteration_limit");
+      end
+      "limit_timing": begin
+        watchdog_cycles = 160000;
+        resume();
+        limit_timing_test("iteration_limit");
+      end
+      "limit_twice": begin
+        watchdog_cycles = 90000;
+        resume();
+        limit_twice_test("iteration_limit");
+      end
+      "limit_resets": begin
+        watchdog_cycles = 120000;
+        resume();
+        limit_resets_test("iteration_limit");
+      end
+      "limit_last_sum": begin
+        watchdog_cycles = 70000;
+        resume();
+        limit_last_sum_test("iteration_limit");
+      end
       default: begin
         watchdog_cycles = 200000;
         resume();
diff -ruN a/tb/hisq_halo_agent.sv b/tb/hisq_halo_agent.sv
--- a/tb/hisq_halo_agent.sv	2026-12-24 07:31:29.086779070 +0000
+++ b/tb/hisq_halo_agent.sv	2026-12-24 07:52:02.990886880 +0000
@@ -42,6 +42,7 @@
 
   // loopback of a solve
   int solve_iterations = 0;
+  int last_iteration = -1;
   int latency = 1;
   bit varied_delay = 0;
   longint out_count = 0;
@@ -98,6 +99,7 @@
   function automatic void start_loop(int iterations, int trip, bit varied, longint corrupt = -1);
     mode = HALO_LOOP;
     solve_iterations = iterations;
+    last_iteration = iterations - 1;
     latency = trip < 1 ? 1 : trip;
     varied_delay = varied;
     out_count = 0;
@@ -199,7 +201,7 @@
       expected = load_p[neighbor];
       known = 1;
     end
-    if (kind == 1 && iteration == solve_iterations - 1) begin
+    if (kind == 1 && iteration == last_iteration) begin
       expected = expect_t[neighbor];
       known = 1;
     end
diff -ruN a/tb/hisq_limit_monitor.sv b/tb/hisq_limit_monitor.sv
--- a/tb/hisq_limit_monitor.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/hisq_limit_monitor.sv	2026-12-24 08:14:56.822386013 +0000
@@ -0,0 +1,71 @@
+`timescale 1ns/1ps
+
+// Every iteration's end against the core's copy of the count: an iteration is the solve's last when DONE,
+// counting it, reaches the count that the core held two cycles before its last cycle. A LIMIT loads the copy
+// at the end of the cycle a in which the core takes it, so the copy seen in the cycle before an iteration's
+// last cycle e is the one that decides, and a LIMIT acts on e when e >= a + 2. Each load of the copy while
+// the core is busy is reported with its distance to the next iteration's last cycle.
+module hisq_limit_monitor;
+
+  // the names inside the design that the monitor reads
+  logic        busy;
+  logic [15:0] done;
+  logic [15:0] count;
+  assign busy = hisq_cluster_tb.dut.u_register_port.u_core_side.core_busy;
+  assign done = hisq_cluster_tb.dut.u_register_port.u_core_side.iterations_done;
+  assign count = hisq_cluster_tb.dut.u_register_port.u_core_side.config_iterations;
+
+  longint edges = -1;
+  logic [15:0] done_before = '0;
+  logic [15:0] count_before [0:1] = '{16'h0, 16'h0};
+  logic busy_before = 1'b0;
+  longint loaded_at = -1;
+  int ends = 0;
+  int last_ends = 0;
+  int loads = 0;
+  int placed [-4:0];
+
+  initial
+    for (int offset = -4; offset <= 0; offset++)
+      placed[offset] = 0;
+
+  // At edge k the monitor sees cycle k; a value that differs from cycle k - 1 was loaded at the end of k - 1.
+  always @(posedge hisq_cluster_tb.clk) begin
+    bit last;
+    int offset;
+    edges++;
+    if (hisq_cluster_tb.rst_n === 1'b1 && edges > 1) begin
+      if (count !== count_before[0] && busy_before) begin
+        loaded_at = edges - 1;
+        loads++;
+      end
+      if (done === done_before + 16'd1 && busy_before) begin
+        last = done >= count_before[1];
+        ends++;
+        if (last)
+          last_ends++;
+        if (busy !== !last)
+          $error("limit monitor: iteration %0d ended in cycle %0d with a count of %0d held before it; BUSY %b after it",
+                 done, edges - 1, count_before[1], busy);
+        if (loaded_at >= 0 && edges - 1 - loaded_at <= 4) begin
+          offset = int'(loaded_at - (edges - 1));
+          placed[offset]++;
+          $display("limit monitor: count %0d loaded in cycle %0d, %0d from the last cycle of iteration %0d",
+                   count, loaded_at, offset, done);
+        end
+      end
+    end
+    count_before[1] = count_before[0];
+    count_before[0] = count;
+    done_before = done;
+    busy_before = busy;
+  end
+
+  final begin
+    $display("monitor limit: %0d iteration ends, %0d of them a solve's last, %0d loads of the count while busy",
+             ends, last_ends, loads);
+    $display("monitor limit: loads at the last cycle %0d to %0d: %0d %0d %0d %0d %0d", -4, 0, placed[-4],
+             placed[-3], placed[-2], placed[-1], placed[0]);
+  end
+
+endmodule
diff -ruN a/tb/hisq_link_source.sv b/tb/hisq_link_source.sv
--- a/tb/hisq_link_source.sv	2026-12-24 07:31:29.086832049 +0000
+++ b/tb/hisq_link_source.sv	2026-12-24 07:38:41.080993977 +0000
@@ -10,6 +10,7 @@
 
   // words of the solve still to offer, and the position of the next one
   int remaining = 0;
+  int planned = 0;
   int pass = 0;
   int beat = 0;
   int iteration = 0;
@@ -38,6 +39,7 @@
 
   function automatic void start(int iterations);
     remaining = iterations * ITERATION_WORDS;
+    planned = remaining;
     pass = 0;
     beat = 0;
     iteration = 0;
@@ -46,6 +48,14 @@
       first_handshake[i] = -1;
   endfunction
 
+  // a LIMIT changes the iterations of the solve that is running
+  function automatic void set_iterations(int iterations);
+    remaining = iterations * ITERATION_WORDS - (planned - remaining);
+    if (remaining < 0)
+      remaining = 0;
+    planned = iterations * ITERATION_WORDS;
+  endfunction
+
   function automatic void offer_junk(int words);
     junk_remaining = words;
     junk_taken = 0;
diff -ruN a/tb/hisq_monitor_binds.sv b/tb/hisq_monitor_binds.sv
--- a/tb/hisq_monitor_binds.sv	2026-12-24 07:31:29.086878636 +0000
+++ b/tb/hisq_monitor_binds.sv	2026-12-24 07:59:17.070682727 +0000
@@ -2,3 +2,4 @@
 // simulator run (make bench-monitors).
 bind hisq_cluster_tb hisq_outer_latency_monitor u_outer_latency_monitor ();
 bind hisq_cluster_tb hisq_mutant_monitors u_mutant_monitors ();
+bind hisq_cluster_tb hisq_limit_monitor u_limit_monitor ();
diff -ruN a/tb/hisq_mutant_monitors.sv b/tb/hisq_mutant_monitors.sv
--- a/tb/hisq_mutant_monitors.sv	2026-12-24 07:31:29.086921116 +0000
+++ b/tb/hisq_mutant_monitors.sv	2026-12-24 10:02:22.843430950 +0000
@@ -23,6 +23,10 @@
   // outside the hop passes
   longint idle_cycles = 0;
 
+  // array advances, with the tiles that are not active
+  longint advances = 0;
+  longint inactive_tile_beats = 0;
+
   bit armed = 0;
 
   always @(posedge hisq_cluster_tb.clk) begin
@@ -161,6 +165,22 @@
     end
   end
 
+  // A tile's column returns to 0 with the last beat of its site, so a tile that is not active holds column 0
+  // in every advance: before its offset and after its last site. A core reset in a pass clears active and
+  // leaves the column, but the array advances again only after the next pass has cleared it.
+  always @(posedge hisq_cluster_tb.clk) begin
+    if (armed && hisq_cluster_tb.dut.rst === 1'b0 && hisq_cluster_tb.dut.u_sequencer.advance === 1'b1) begin
+      advances++;
+      for (int k = 0; k < 8; k++)
+        if (hisq_cluster_tb.dut.u_sequencer.active[k] === 1'b0) begin
+          inactive_tile_beats++;
+          if (hisq_cluster_tb.dut.u_sequencer.column[k] !== 2'd0)
+            $error("mutant monitor: tile %0d not active at column %0d in an array advance", k,
+                   hisq_cluster_tb.dut.u_sequencer.column[k]);
+        end
+    end
+  end
+
   function automatic void add_tile(longint resets, int shortest, int flush, longint search, longint sums, int lead);
     tile_resets += resets;
     if (shortest < shortest_tile_reset)
@@ -188,6 +208,8 @@
              tile_sums, highest_tile_lead - 1, vector_sums, highest_vector_lead - 1);
     $display("monitor square_queue: %0d words queued, deepest %0d", square_pushes, deepest_square_queue);
     $display("monitor hop_pass: %0d cycles outside a hop pass", idle_cycles);
+    $display("monitor inactive_tile: %0d array advances, %0d tile beats not active, none at a column other than 0",
+             advances, inactive_tile_beats);
   end
 
 endmodule
diff -ruN a/tb/hisq_reduction_agent.sv b/tb/hisq_reduction_agent.sv
--- a/tb/hisq_reduction_agent.sv	2026-12-24 07:31:29.087048976 +0000
+++ b/tb/hisq_reduction_agent.sv	2026-12-24 07:38:41.080034778 +0000
@@ -26,6 +26,10 @@
   longint answer_at = 0;
   bit offered = 0;
 
+  // one scalar held until a chosen cycle, to place the end of an iteration
+  int held_number = -1;
+  longint held_until = 0;
+
   // red_scalar_ready may be high only between a red_sum handshake and the scalar it asks for
   bit scalar_allowed = 0;
   bit sum_waiting = 0;
@@ -43,6 +47,12 @@
     scalars = 0;
     offered = 0;
     scalar_allowed = 0;
+    held_number = -1;
+  endfunction
+
+  // the solve's last iteration as a LIMIT sets it
+  function automatic void limit(int iterations);
+    expected_sums = 2 * iterations;
   endfunction
 
   // after a core reset the scalar in flight is withdrawn, since no cluster will take it
@@ -59,7 +69,10 @@
     bit checked;
     checked = phase != PHASE_OFF && phase != PHASE_RESET && phase != PHASE_RELEASE;
 
-    // red_sum
+    // red_sum, which the solve offers in no cycle after its last iteration
+    if (checked && red_sum_valid && !sum_waiting && sums >= expected_sums)
+      report_error($sformatf("red_sum_valid: sum %0d offered after the solve's last iteration (%0d sums)", sums + 1,
+                             expected_sums));
     if (checked && sum_waiting) begin
       if (!red_sum_valid)
         report_error("red_sum_valid: dropped before the sum was taken");
@@ -97,7 +110,7 @@
 
     // an early scalar tests that the cluster takes none before its sum
     if (!offered && scalars < expected_sums) begin
-      if (scalars < sums && cycle + 1 >= answer_at)
+      if (scalars < sums && cycle + 1 >= (scalars == held_number ? held_until : answer_at))
         offered = 1;
       else if (answer_early && scalars == sums && red_sum_valid && !red_sum_ready)
         offered = 1;
diff -ruN a/tb/hisq_register_host.sv b/tb/hisq_register_host.sv
--- a/tb/hisq_register_host.sv	2026-12-24 07:31:29.087084783 +0000
+++ b/tb/hisq_register_host.sv	2026-12-24 10:43:34.537185542 +0000
@@ -37,6 +37,10 @@
   int waited = 0;
   longint edges = 0;
   longint start_edge = 0;
+  realtime start_time = 0;
+
+  // a host that keeps its request through a configuration reset, which then takes it as a new access
+  bit hold_through_reset = 0;
 
   int config_reset_edges = 0;
   int core_reset_edges = 0;
@@ -113,8 +117,10 @@
     // the host is reset with the port, so a configuration reset ends its access
     if (active) begin
       if (!cfg_rst_n) begin
-        finish(0, '0);
-        reg_req <= 1'b0;
+        if (!hold_through_reset) begin
+          finish(0, '0);
+          reg_req <= 1'b0;
+        end
       end else if (reg_ack) begin
         finish(1, reg_rdata);
         finished = 1;
@@ -144,6 +150,7 @@
       active = 1;
       waited = 0;
       start_edge = edges;
+      start_time = $realtime;
     end
   end
 
diff -ruN a/tb/hisq_tb_pkg.sv b/tb/hisq_tb_pkg.sv
--- a/tb/hisq_tb_pkg.sv	2026-12-24 07:31:29.087127163 +0000
+++ b/tb/hisq_tb_pkg.sv	2026-12-24 07:38:41.078886554 +0000
@@ -26,6 +26,7 @@
   localparam int OP_LOAD = 1;
   localparam int OP_STORE = 2;
   localparam int OP_SOLVE = 3;
+  localparam int OP_LIMIT = 4;
 
   localparam int FIELD_X = 0;
   localparam int FIELD_R = 1;
@@ -188,6 +189,17 @@
     return 1;
   endfunction
 
+  // the fields after fewer iterations than the case's, for a solve that a LIMIT ends early
+  function automatic void expect_after(int iterations);
+    string ending;
+    ending = iterations == case_iterations ? ".hex" : $sformatf("_%0d.hex", iterations);
+    read_field({"tests/cases/", case_name, "/expect_x", ending}, expect_x);
+    read_field({"tests/cases/", case_name, "/expect_r", ending}, expect_r);
+    read_field({"tests/cases/", case_name, "/expect_p", ending}, expect_p);
+    read_field({"tests/cases/", case_name, "/expect_q", ending}, expect_q);
+    read_field({"tests/cases/", case_name, "/expect_t", ending}, expect_t);
+  endfunction
+
   function automatic logic [31:0] case_seed();
     return case_config[0];
   endfunction
diff -ruN a/tb/monitors.f b/tb/monitors.f
--- a/tb/monitors.f	2026-12-24 07:31:29.087443877 +0000
+++ b/tb/monitors.f	2026-12-24 07:59:16.811766026 +0000
@@ -1,4 +1,5 @@
 tb/hisq_outer_latency_monitor.sv
 tb/hisq_tile_monitor.sv
 tb/hisq_mutant_monitors.sv
+tb/hisq_limit_monitor.sv
 tb/hisq_monitor_binds.sv
