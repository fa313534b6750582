// Port-level testbench of rnea_tile, checked against the model's torque vectors
module rnea_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int II = rbd_pkg::II;
  localparam int MAX_ROUNDS = 256;
  localparam int MAX_TORQUES = 7 * MAX_ROUNDS;
  localparam logic [1:0] BEAT_START = 2'd1;
  localparam logic [1:0] BEAT_PRELOAD = 2'd2;
  localparam logic [1:0] BEAT_CONST = 2'd3;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic bcast_valid = 1'b0;
  logic [7:0] bcast_tag = '0;
  logic [127:0] bcast_data = '0;
  logic job_valid = 1'b0;
  logic [3:0] job_index = '0;
  logic job_sign = 1'b0;
  logic [3:0] job_k = '0;
  logic job_slot = 1'b0;
  logic tau_valid;
  logic [17:0] tau_data;
  logic [2:0] tau_joint;
  logic tau_slot;
  logic tau_sat;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  rnea_tile dut (.*);

  // Inputs change a quarter period after the edge, because gated clocks and clock trees
  // reach their flops a few delta cycles after core_clk and would see same-edge changes.
  real core_period = 0.9375;
  real drive_delay = 0.9375 / 4.0;
  longint core_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.9375;
    drive_delay = core_period / 4.0;
    forever begin
      #(core_period / 2.0);
      core_cycle = core_cycle + 1;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // results
  int errors = 0;
  string test_name = "stream";

  function automatic void fail(string message);
    $display("BENCH FAIL [%s] t=%0t cycle %0d: %s", test_name, $time, core_cycle, message);
    errors = errors + 1;
    if (errors >= 40) begin
      $display("BENCH FAIL [%s] too many errors", test_name);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("[%s] cycles %0d", test_name, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  endtask

  // Watchdog. Each drive of rounds moves the deadline to what that phase needs: its rounds
  // and stalls, two rounds for the last runs to end, and one more round of slack.
  longint deadline = II;

  always @(posedge core_clk) begin
    if (core_cycle > deadline) begin
      fail($sformatf("watchdog: cycle %0d passed", deadline));
      finish_run();
    end
  end

  // vectors
  int rounds;
  int torques;
  logic [31:0] meta [0:1];
  logic [31:0] jobs [0:MAX_ROUNDS-1];
  logic [127:0] preload [0:10*MAX_ROUNDS-1];
  logic [7:0] consts [0:II-1];
  logic [63:0] link [0:127];
  logic [23:0] taus [0:MAX_TORQUES-1];

  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic read_case(string name);
    string folder;
    string files [6] = '{"meta.hex", "jobs.hex", "preload.hex", "consts.hex", "link.hex", "taus.hex"};
    folder = {"tests/cases/tile/", name, "/"};
    foreach (files[f]) begin
      if (!file_present({folder, files[f]})) begin
        fail({"missing vector file ", folder, files[f]});
        finish_run();
      end
    end
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "jobs.hex"}, jobs);
    $readmemh({folder, "preload.hex"}, preload);
    $readmemh({folder, "consts.hex"}, consts);
    $readmemh({folder, "link.hex"}, link);
    $readmemh({folder, "taus.hex"}, taus);
    rounds = int'(meta[0]);
    torques = int'(meta[1]);
    if (rounds < 1 || rounds > MAX_ROUNDS || torques > MAX_TORQUES)
      fail($sformatf("case %s: %0d rounds and %0d torques", name, rounds, torques));
    for (int c = 0; c <= 10; c++)
      if (consts[c][7])
        fail($sformatf("case %s: a CONST beat in port cycle P + %0d, inside the preload", name, c));
    $display("[%s] case %s: %0d rounds, %0d torques", test_name, name, rounds, torques);
  endtask

  // every active run gives seven torques, so the vectors must agree with the jobs
  function automatic void check_case_counts();
    int active = 0;
    for (int r = 0; r < rounds; r++)
      if (jobs[r][11])
        active = active + 1;
    if (torques != 7 * active)
      fail($sformatf("vectors: %0d torques for %0d active runs", torques, active));
  endfunction

  // torque monitor
  int seen = 0;
  bit monitor_on = 1'b0;
  bit outputs_checked = 1'b0;
  longint round_start [0:MAX_ROUNDS-1];
  int slot_torques [2];
  int slot_runs [2][$];

  // The k-th group of seven torques of a slot belongs to the k-th active run started in it.
  function automatic void check_window(logic slot, longint cycle);
    int run;
    int round;
    longint latest;
    run = slot_torques[slot] / 7;
    if (run >= slot_runs[slot].size()) begin
      fail($sformatf("torque of slot %0d with no active run left in that slot", slot));
      return;
    end
    round = slot_runs[slot][run];
    if (round + 1 < rounds && round_start[round + 1] >= 0)
      latest = round_start[round + 1] + II + 8;
    else
      latest = round_start[round] + 2 * II + 8;
    if (cycle < round_start[round] + 2 || cycle > latest)
      fail($sformatf("torque of the run started in round %0d at cycle %0d, outside %0d to %0d",
                     round, cycle, round_start[round] + 2, latest));
    if (tau_joint !== 3'(6 - slot_torques[slot] % 7))
      fail($sformatf("slot %0d torque %0d has joint %0d, expected %0d", slot, slot_torques[slot] % 7,
                     tau_joint, 6 - slot_torques[slot] % 7));
  endfunction

  always @(posedge core_clk) begin
    if (outputs_checked && core_rst_n === 1'b1 && $isunknown(tau_valid))
      fail("tau_valid unknown after reset");
    if (monitor_on && tau_valid === 1'b1) begin
      if (seen >= torques) begin
        fail($sformatf("extra torque %h joint %0d slot %0d sat %0d", tau_data, tau_joint, tau_slot, tau_sat));
      end else begin
        if ({tau_slot, tau_sat, tau_joint, 1'b0, tau_data} !== taus[seen])
          fail($sformatf("torque %0d: expected value %h joint %0d slot %0d sat %0d, seen %h joint %0d slot %0d sat %0d",
                         seen, taus[seen][17:0], taus[seen][21:19], taus[seen][23], taus[seen][22],
                         tau_data, tau_joint, tau_slot, tau_sat));
        check_window(tau_slot, core_cycle - 1);
        slot_torques[tau_slot] = slot_torques[tau_slot] + 1;
      end
      seen = seen + 1;
    end
  end

  // The torque registers load only with a torque, so they hold while tau_valid is 0. The
  // check pauses around a reset and while scan_en is up in test mode, since both clock them.
  logic [22:0] port_held;
  int quiet_cycles = 0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1 || (scan_en & test_mode) !== 1'b0)
      quiet_cycles = 0;
    else if (quiet_cycles < 4)
      quiet_cycles = quiet_cycles + 1;
    if (outputs_checked && quiet_cycles >= 4 && tau_valid === 1'b0
        && {tau_slot, tau_sat, tau_joint, tau_data} !== port_held)
      fail($sformatf("torque registers changed without tau_valid: %h to %h", port_held,
                     {tau_slot, tau_sat, tau_joint, tau_data}));
    port_held = {tau_slot, tau_sat, tau_joint, tau_data};
  end

  function automatic void check_cleared(string what);
    if ({tau_valid, tau_slot, tau_sat, tau_joint, tau_data} !== '0)
      fail($sformatf("%s: torque registers %b %h, not their reset value", what, tau_valid,
                     {tau_slot, tau_sat, tau_joint, tau_data}));
  endfunction

  task automatic clear_monitor();
    seen = 0;
    slot_torques[0] = 0;
    slot_torques[1] = 0;
    slot_runs[0].delete();
    slot_runs[1].delete();
    foreach (round_start[r])
      round_start[r] = -1;
  endtask

  // Beats driven after edge m are in port cycle m. Round r starts at P with its START beat,
  // the preload follows in P + 1 to P + 10, and CONST beats fill P + c from consts.hex.
  task automatic drive_rounds(int first, int last);
    logic [31:0] job;
    longint budget = 64;
    for (int r = first; r < last; r++)
      budget = budget + longint'(jobs[r][31:16]) + II;
    deadline = core_cycle + budget + 3 * II;

    for (int r = first; r < last; r++) begin
      job = jobs[r];
      repeat (int'(job[31:16])) begin
        @(posedge core_clk);
        #(drive_delay);
        bcast_valid <= 1'b0;
      end

      for (int c = 0; c < II; c++) begin
        @(posedge core_clk);
        #(drive_delay);
        bcast_valid <= 1'b0;
        bcast_tag <= '0;
        bcast_data <= '0;
        job_valid <= 1'b0;
        if (c == 0) begin
          round_start[r] = core_cycle;
          if (job[11])
            slot_runs[job[1]].push_back(r);
          bcast_valid <= 1'b1;
          bcast_tag <= {6'b0, BEAT_START};
          job_valid <= job[11];
          job_index <= job[10:7];
          job_sign <= job[6];
          job_k <= job[5:2];
          job_slot <= job[1];
        end else if (c <= 10) begin
          bcast_valid <= 1'b1;
          bcast_tag <= {4'(c - 1), 2'b0, BEAT_PRELOAD};
          bcast_data <= preload[10 * r + c - 1];
        end else if (consts[c][7]) begin
          bcast_valid <= 1'b1;
          bcast_tag <= {6'b0, BEAT_CONST};
          bcast_data <= {74'b0, link[consts[c][6:0]][53:0]};
        end
      end
    end
    @(posedge core_clk);
    #(drive_delay);
    bcast_valid <= 1'b0;
    bcast_tag <= '0;
    bcast_data <= '0;
    job_valid <= 1'b0;
  endtask

  task automatic reset_tile(int cycles);
    @(posedge core_clk);
    #(drive_delay);
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    check_cleared("in reset");
    #(drive_delay);
    core_rst_n <= 1'b1;
    repeat (16) @(posedge core_clk);
  endtask

  task automatic run_stream(string name);
    read_case(name);
    check_case_counts();
    reset_tile(8);
    outputs_checked = 1'b1;
    clear_monitor();
    monitor_on = 1'b1;
    drive_rounds(0, rounds);
    repeat (2 * II) @(posedge core_clk);
    if (seen != torques)
      fail($sformatf("%0d torques seen, %0d expected", seen, torques));
    $display("[%s] %0d torques compared", test_name, seen);
  endtask

  // reset in the middle of a stream, then the whole stream again
  task automatic run_reset();
    int cut;
    read_case("stream");
    check_case_counts();
    reset_tile(8);
    outputs_checked = 1'b1;
    clear_monitor();
    monitor_on = 1'b1;
    cut = (rounds + 1) / 2;
    drive_rounds(0, cut);
    repeat (II / 2) @(posedge core_clk);
    $display("[%s] reset after %0d rounds and %0d torques", test_name, cut, seen);

    monitor_on = 1'b0;
    #(drive_delay);
    core_rst_n <= 1'b0;
    repeat (2) @(posedge core_clk);
    repeat (6) begin
      @(posedge core_clk);
      if (tau_valid !== 1'b0)
        fail("tau_valid in reset");
    end
    check_cleared("mid-stream reset");
    #(drive_delay);
    core_rst_n <= 1'b1;
    repeat (16) begin
      @(posedge core_clk);
      if (tau_valid !== 1'b0)
        fail("tau_valid after reset with no run started");
    end

    clear_monitor();
    monitor_on = 1'b1;
    drive_rounds(0, rounds);
    repeat (2 * II) @(posedge core_clk);
    if (seen != torques)
      fail($sformatf("%0d torques seen after the reset, %0d expected", seen, torques));
    $display("[%s] %0d torques compared after the reset", test_name, seen);
  endtask

  // Test mode alone leaves every clock gate to its enable, so the idle tile holds its last torque.
  task automatic check_held(logic [22:0] held, string what);
    repeat (4) begin
      @(posedge core_clk);
      if (tau_valid !== 1'b0 || {tau_slot, tau_sat, tau_joint, tau_data} !== held)
        fail($sformatf("%s: torque registers %b %h, held %h", what, tau_valid,
                       {tau_slot, tau_sat, tau_joint, tau_data}, held));
    end
  endtask

  // Scan shift. Every flop of the tile is on one of its two chains, so no chain is longer
  // than the tile's flop count in synthesis (5,868 at 3 lanes, 7,083 at 6). The shift runs
  // that long plus the compared stretch, so that a pattern has passed every chain.
  localparam int CHAINS = 2;
  localparam int CHAIN_LIMIT = (rbd_pkg::LANES == 3) ? 5868 : 7083;
  localparam int COMPARED = 64;
  localparam int SHIFT_CYCLES = CHAIN_LIMIT + COMPARED + 1;

  bit chain_in [CHAINS][SHIFT_CYCLES];
  bit chain_out [CHAINS][SHIFT_CYCLES];

  // Every stage inverts, so a chain is judged by where its output changes, never by level.
  // The delay is the smallest one under which every later change of scan_out follows a
  // change of scan_in, and it must leave at least COMPARED cycles to compare.
  function automatic int chain_delay(int chain, int limit, int cycles);
    bit same;
    for (int delay = 1; delay <= limit && delay + COMPARED < cycles; delay++) begin
      same = 1'b1;
      for (int t = delay + 1; t < cycles && same; t++)
        if ((chain_out[chain][t] ^ chain_out[chain][t - 1]) != (chain_in[chain][t - delay] ^ chain_in[chain][t - delay - 1]))
          same = 1'b0;
      if (same)
        return delay;
    end
    return -1;
  endfunction

  function automatic bit chain_moved(int chain, int cycles);
    for (int t = 1; t < cycles; t++)
      if (chain_out[chain][t] != chain_out[chain][0])
        return 1'b1;
    return 1'b0;
  endfunction

  // The RTL has no chains, and there both enables open every gate, so the torque registers
  // take the idle tile's result path, which is all zero.
  task automatic run_shift();
    logic [15:0] pattern [CHAINS];
    logic [23:0] early;
    bit moved [CHAINS];
    int delay;
    int present = 0;

    pattern[0] = 16'hACE1;
    pattern[1] = 16'h1D0F;
    monitor_on = 1'b0;
    outputs_checked = 1'b0;
    deadline = core_cycle + SHIFT_CYCLES + 64;
    #(drive_delay);
    scan_en <= 1'b1;
    test_mode <= 1'b1;
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      @(posedge core_clk);
      #(drive_delay);
      if (t == 2)
        early = {tau_valid, tau_slot, tau_sat, tau_joint, tau_data};
      for (int c = 0; c < CHAINS; c++) begin
        chain_out[c][t] = scan_out[c];
        pattern[c] = {pattern[c][14:0], pattern[c][15] ^ pattern[c][13] ^ pattern[c][12] ^ pattern[c][10]};
        chain_in[c][t] = pattern[c][0];
        scan_in[c] <= pattern[c][0];
      end
    end
    scan_en <= 1'b0;
    test_mode <= 1'b0;
    scan_in <= '0;

    for (int c = 0; c < CHAINS; c++) begin
      moved[c] = chain_moved(c, SHIFT_CYCLES);
      if (!moved[c])
        continue;
      present = present + 1;
      delay = chain_delay(c, CHAIN_LIMIT, SHIFT_CYCLES);
      if (delay < 0)
        fail($sformatf("chain %0d: scan_out moves but does not return scan_in within %0d cycles", c, CHAIN_LIMIT));
      else
        $display("[%s] chain %0d: scan_in reaches scan_out after %0d cycles", test_name, c, delay);
    end
    if (present != 0 && present != CHAINS)
      fail($sformatf("%0d of %0d chains shift, the other never moves", present, CHAINS));
    if (present == 0) begin
      if (early !== '0)
        fail($sformatf("shift in test mode: torque registers %b %h, not their reset value", early[23], early[22:0]));
      $display("[%s] no chains; the shift cleared the torque registers", test_name);
    end
  endtask

  // After a shift the tile holds the chains' contents, so the next stream starts with a reset.
  task automatic run_test_mode();
    logic [22:0] held;
    run_stream("clip");
    held = {tau_slot, tau_sat, tau_joint, tau_data};
    if (tau_data === '0)
      fail("the last torque is zero, so a shift cannot be seen");

    #(drive_delay);
    test_mode <= 1'b1;
    check_held(held, "test_mode alone");
    run_shift();

    run_stream("clip");
  endtask

  // watchdog and test selection
  bit selected = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stream";
    if (!(test_name inside {"stream", "clip", "extremes", "reset", "test_mode"})) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    selected = 1'b1;
  end

  initial begin
    wait (selected);
    if (test_name == "stream" || test_name == "extremes") begin
      run_stream(test_name);
      finish_run();
    end
  end

  // In unit_clip the first clips of some runs come from vector unit 1 alone. The carry case
  // holds two rare data patterns that random runs seldom give.
  initial begin
    wait (selected);
    if (test_name == "clip") begin
      run_stream("clip");
      if (rbd_pkg::UNITS > 1)
        run_stream("unit_clip");
      run_stream("carry");
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test_name == "reset") begin
      run_reset();
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test_name == "test_mode") begin
      run_test_mode();
      finish_run();
    end
  end

endmodule
