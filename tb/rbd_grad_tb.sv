// Port-level testbench of rbd_grad, checked against the model's vectors and the interface rules
module rbd_grad_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ring clock and reset lengths
  localparam real RING_PERIOD = 10.0;
  localparam real RESET_NS = 4.0 * RING_PERIOD;
  localparam int CORE_RESET_GRACE = 3;
  localparam int RING_RESET_GRACE = 2;
  localparam int FIRST_ACCESS_LIMIT = 7;

  // ring messages and registers
  localparam logic [7:0] HEADER_WRITE = 8'h45;
  localparam logic [7:0] HEADER_READ = 8'h85;
  localparam logic [7:0] HEADER_RESPONSE = 8'hC5;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_START = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_ERROR = 8'h04;
  localparam logic [7:0] REG_K = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h52424447;
  localparam logic [31:0] CONFIG_RESET = 32'h20;
  localparam logic [31:0] K_RESET = 32'd8;

  // status and error fields
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_PENDING = 32'h2;
  localparam logic [31:0] STATUS_HORIZONS = 32'hFF00;
  localparam logic [31:0] STATUS_LOADS = 32'hFF_0000;
  localparam logic [31:0] STATUS_REJECT = 32'h100_0000;
  localparam logic [31:0] ERROR_K_RANGE = 32'h1;
  localparam logic [31:0] ERROR_START_PENDING = 32'h2;
  localparam logic [31:0] ERROR_RING_FRAME = 32'h4;
  localparam logic [31:0] ERROR_CONFIG_RANGE = 32'h8;

  // A knot takes four rounds of the tile's II.
  localparam int KNOT_CYCLES = 4 * rbd_pkg::II;

  // load targets
  localparam int TARGET_LINK = 2;

  // vector cases
  localparam int CASES = 4;
  localparam int WORKLOAD = 0;
  localparam int KCOLS = 1;
  localparam int CLIP = 2;
  localparam int SHORT = 3;

  // drain_ready behaviour
  localparam int DRAIN_ALWAYS = 0;
  localparam int DRAIN_RANDOM = 1;
  localparam int DRAIN_HOLD = 2;

  // sweeps of the crossing test, in core cycles after the transfer begins
  localparam int START_SWEEP = 64;
  localparam int STATUS_SWEEP = 32;
  localparam int RING_SWEEP = 12;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic load_valid = 1'b0;
  logic load_ready;
  logic [127:0] load_data = '0;
  logic drain_valid;
  logic drain_ready = 1'b0;
  logic [127:0] drain_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  rbd_grad dut (.*);

  // Inputs change a quarter period after the edge, because gated clocks and clock trees
  // reach their flops a few delta cycles after the clock and would see same-edge changes.
  real core_period = 0.9375;
  real drive_delay = 0.9375 / 4.0;
  longint core_cycle = 0;
  longint ring_cycle = 0;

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

  initial begin
    #3.3;
    forever begin
      ring_cycle = ring_cycle + 1;
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // results
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    $display("BENCH FAIL [%s] t=%0t core cycle %0d: %s", test_name, $time, core_cycle, message);
    errors = errors + 1;
    if (errors >= 40) begin
      $display("BENCH FAIL [%s] too many errors", test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%s] %s", test_name, message);
  endfunction

  // seeded generator, so a run repeats exactly
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // vectors
  string case_names [CASES] = '{"workload", "kcols", "clip", "short"};
  int case_knots [CASES];
  int case_buffer [CASES];
  bit case_loaded [CASES];
  logic [63:0] knot_words [CASES][224];
  logic [63:0] link_words [CASES][128];
  logic [127:0] jac_words [CASES][512];
  logic [3:0] k_table [CASES][14];

  logic [31:0] read_meta [0:2];
  logic [7:0] read_config [0:13];
  logic [63:0] read_knots [0:223];
  logic [63:0] read_link [0:127];
  logic [127:0] read_jac [0:511];

  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic read_case(int index);
    string folder;
    string files [5] = '{"meta.hex", "config.hex", "knots.hex", "link.hex", "jac.hex"};
    folder = {"tests/cases/top/", case_names[index], "/"};
    foreach (files[f]) begin
      if (!file_present({folder, files[f]})) begin
        fail({"missing vector file ", folder, files[f]});
        finish_run();
      end
    end

    foreach (read_meta[i]) read_meta[i] = '0;
    foreach (read_config[i]) read_config[i] = '0;
    foreach (read_knots[i]) read_knots[i] = '0;
    foreach (read_link[i]) read_link[i] = '0;
    foreach (read_jac[i]) read_jac[i] = '0;
    $readmemh({folder, "meta.hex"}, read_meta);
    $readmemh({folder, "config.hex"}, read_config);
    $readmemh({folder, "knots.hex"}, read_knots);
    $readmemh({folder, "link.hex"}, read_link);
    $readmemh({folder, "jac.hex"}, read_jac);

    case_knots[index] = int'(read_meta[0]);
    case_buffer[index] = int'(read_meta[1]);
    if (case_knots[index] < 1 || case_knots[index] > 32 || read_meta[2] != 32'(16 * case_knots[index]))
      fail($sformatf("case %s: meta.hex gives N=%0d and %0d drain words", case_names[index], read_meta[0], read_meta[2]));
    foreach (read_config[p]) begin
      k_table[index][p] = read_config[p][3:0];
      if (read_config[p] < 1 || read_config[p] > 12)
        fail($sformatf("case %s: k of input %0d is %0d", case_names[index], p, read_config[p]));
    end
    foreach (read_knots[i]) knot_words[index][i] = read_knots[i];
    foreach (read_link[i]) link_words[index][i] = read_link[i];
    foreach (read_jac[i]) jac_words[index][i] = read_jac[i];
    case_loaded[index] = 1'b1;
    note($sformatf("case %s: %0d knots, knot buffer %0d", case_names[index], case_knots[index], case_buffer[index]));
  endtask

  function automatic bit same_link(int first, int second);
    foreach (link_words[first][i])
      if (link_words[first][i] !== link_words[second][i])
        return 1'b0;
    return 1'b1;
  endfunction

  // reset rules at the ports
  bit outputs_checked = 1'b0;
  int core_reset_edges = 0;
  int ring_reset_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0)
      core_reset_edges = core_reset_edges + 1;
    else
      core_reset_edges = 0;
    if (core_reset_edges > CORE_RESET_GRACE) begin
      if (load_ready !== 1'b0)
        fail($sformatf("load_ready is %b in core reset", load_ready));
      if (drain_valid !== 1'b0)
        fail($sformatf("drain_valid is %b in core reset", drain_valid));
    end
    if (outputs_checked && core_rst_n === 1'b1 && core_reset_edges == 0) begin
      if ($isunknown(load_ready) || $isunknown(drain_valid))
        fail($sformatf("control output unknown: load_ready %b drain_valid %b", load_ready, drain_valid));
      if (drain_valid === 1'b1 && $isunknown(drain_data))
        fail("drain_data unknown while drain_valid");
    end
  end

  // The ring reset synchronizer is set asynchronously and masks ring_out_valid, so we check the
  // output a tenth of a period after ring_rst_n falls and at every ring edge of the reset. Only
  // the power-up reset keeps RING_RESET_GRACE edges, because its pin never falls.
  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0)
      ring_reset_edges = ring_reset_edges + 1;
    else
      ring_reset_edges = 0;
    if (ring_reset_edges > (outputs_checked ? 0 : RING_RESET_GRACE) && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid is %b in ring reset, %0d ring edges after ring_rst_n fell",
                     ring_out_valid, ring_reset_edges));
    if (outputs_checked && ring_rst_n === 1'b1) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail("ring_out_data unknown while ring_out_valid");
    end
  end

  // ring_out_data is loaded only with a byte to send, so it holds while ring_out_valid is 0
  logic [7:0] ring_held;
  int ring_quiet = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1 || scan_en !== 1'b0)
      ring_quiet = 0;
    else if (ring_quiet < 4)
      ring_quiet = ring_quiet + 1;
    if (outputs_checked && ring_quiet >= 4 && ring_out_valid === 1'b0 && ring_out_data !== ring_held)
      fail($sformatf("ring_out_data changed from %h to %h without ring_out_valid", ring_held, ring_out_data));
    ring_held = ring_out_data;
  end

  always @(negedge ring_rst_n) begin
    if (outputs_checked) begin
      #(RING_PERIOD / 10.0);
      if (ring_rst_n === 1'b0 && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b %0.1f ns after ring_rst_n fell", ring_out_valid, RING_PERIOD / 10.0));
    end
  end

  // drain side
  typedef struct packed {
    logic [127:0] data;
    logic [15:0] horizon;
    logic [15:0] word;
  } expected_t;

  expected_t expect_queue [$];
  int horizon_serial = 0;
  int drain_mode = DRAIN_ALWAYS;
  bit drain_ignore = 1'b0;
  longint words_taken = 0;
  longint last_word_cycle = 0;
  longint knot_first_cycle [$];

  always @(posedge core_clk) begin
    expected_t expected;
    if (drain_valid === 1'b1 && drain_ready === 1'b1 && !drain_ignore) begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("drain word %h with none expected", drain_data));
      end else begin
        expected = expect_queue.pop_front();
        if (drain_data !== expected.data)
          fail($sformatf("horizon %0d drain word %0d (knot %0d word %0d): expected %h, seen %h",
                         expected.horizon, expected.word, expected.word / 16, expected.word % 16,
                         expected.data, drain_data));
        if (expected.word % 16 == 0)
          knot_first_cycle.push_back(core_cycle);
        words_taken = words_taken + 1;
        last_word_cycle = core_cycle;
      end
    end
  end

  always @(posedge core_clk) begin
    #(drive_delay);
    case (drain_mode)
      DRAIN_ALWAYS: drain_ready <= 1'b1;
      DRAIN_RANDOM: drain_ready <= random_next() % 2 == 0;
      default: drain_ready <= 1'b0;
    endcase
  end

  // The drain word is loaded only as it is presented, and held until it is taken. The
  // check pauses for a core reset and its pipeline, and while scan_en is up.
  logic [127:0] drain_held;
  logic drain_offered = 1'b0;
  int drain_quiet = 0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1 || scan_en !== 1'b0)
      drain_quiet = 0;
    else if (drain_quiet < 8)
      drain_quiet = drain_quiet + 1;
    if (outputs_checked && drain_quiet >= 8) begin
      if (drain_offered && drain_valid !== 1'b1)
        fail("drain_valid fell before the word was taken");
      if ((drain_offered || drain_valid === 1'b0) && drain_data !== drain_held)
        fail($sformatf("drain_data changed from %h to %h without a new word", drain_held, drain_data));
    end
    drain_offered = drain_valid === 1'b1 && drain_ready !== 1'b1;
    drain_held = drain_data;
  end

  task automatic expect_horizon(int index, int first, int count);
    expected_t entry;
    for (int w = 0; w < 16 * count; w++) begin
      entry.data = jac_words[index][16 * first + w];
      entry.horizon = 16'(horizon_serial);
      entry.word = 16'(w);
      expect_queue.push_back(entry);
    end
    horizon_serial = horizon_serial + 1;
  endtask

  // Drain time of a horizon: its knots at the knot rate with a quarter spare, plus four knots
  // for the fill, the flush round and the last drain.
  function automatic int horizon_limit(int knots);
    return (5 * knots + 16) * KNOT_CYCLES / 4;
  endfunction

  task automatic wait_drained(int limit, string what);
    int waited = 0;
    while (expect_queue.size() != 0 && waited < limit) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (expect_queue.size() != 0) begin
      fail($sformatf("%s: %0d drain words still missing after %0d cycles", what, expect_queue.size(), limit));
      expect_queue.delete();
    end
  endtask

  // load side
  logic [127:0] beat_queue [$];
  logic [127:0] held_beats [$];
  int load_gap = 0;
  bit load_abort = 1'b0;
  bit load_active = 1'b0;
  longint header_taken_cycle = 0;
  longint second_beat_cycle = 0;
  int expected_loads = 0;

  function automatic logic [127:0] load_header(int target, int base, int count);
    logic [127:0] header = '0;
    header[3:0] = 4'(target);
    header[15:8] = 8'(base);
    header[23:16] = 8'(count);
    return header;
  endfunction

  task automatic send_beats();
    int index = 0;
    load_active = 1'b1;
    @(negedge core_clk);
    while (beat_queue.size() != 0) begin
      load_valid <= 1'b1;
      load_data <= beat_queue[0];
      do begin
        @(posedge core_clk);
        if (load_abort) begin
          load_valid <= 1'b0;
          beat_queue.delete();
          load_active = 1'b0;
          return;
        end
      end while (load_ready !== 1'b1);
      if (index == 0)
        header_taken_cycle = core_cycle;
      if (index == 1)
        second_beat_cycle = core_cycle;
      void'(beat_queue.pop_front());
      index = index + 1;
      #(drive_delay);
      if (load_gap != 0 && beat_queue.size() != 0) begin
        load_valid <= 1'b0;
        repeat (load_gap) begin
          @(posedge core_clk);
          if (load_abort) begin
            beat_queue.delete();
            load_active = 1'b0;
            return;
          end
        end
        #(drive_delay);
      end
    end
    load_valid <= 1'b0;
    load_active = 1'b0;
  endtask

  task automatic queue_words(int target, int base, logic [63:0] words [$]);
    int beats = (words.size() + 1) / 2;
    beat_queue.push_back(load_header(target, base, beats));
    for (int b = 0; b < beats; b++)
      beat_queue.push_back({(2 * b + 1 < words.size()) ? words[2 * b + 1] : 64'h0, words[2 * b]});
  endtask

  task automatic queue_link(int index);
    logic [63:0] words [$];
    foreach (link_words[index][i]) words.push_back(link_words[index][i]);
    queue_words(TARGET_LINK, 0, words);
  endtask

  task automatic queue_knots(int index, int first, int count, int buffer);
    logic [63:0] words [$];
    for (int i = 0; i < 7 * count; i++) words.push_back(knot_words[index][7 * first + i]);
    queue_words(buffer, 0, words);
  endtask

  task automatic load_link(int index);
    queue_link(index);
    send_beats();
    expected_loads = expected_loads + 1;
  endtask

  task automatic load_knots(int index, int first, int count, int buffer);
    queue_knots(index, first, count, buffer);
    send_beats();
    expected_loads = expected_loads + 1;
  endtask

  // ring side
  typedef struct packed {
    logic [63:0] bytes;
    logic [7:0] length;
    logic [63:0] first_cycle;
  } ring_message_t;

  ring_message_t ring_received [$];
  logic [63:0] receive_bytes = '0;
  int receive_length = 0;
  longint receive_first = 0;
  bit receive_active = 1'b0;
  longint ring_taken_core_cycle = 0;
  longint start_core_cycle = 0;

  always @(posedge ring_clk) begin
    ring_message_t received;
    if (ring_rst_n !== 1'b1) begin
      receive_active = 1'b0;
    end else if (ring_out_valid === 1'b1) begin
      if (!receive_active) begin
        receive_active = 1'b1;
        receive_length = 0;
        receive_bytes = '0;
        receive_first = ring_cycle - 1;
      end
      if (receive_length < 8)
        receive_bytes[8 * receive_length +: 8] = ring_out_data;
      receive_length = receive_length + 1;
    end else if (receive_active) begin
      receive_active = 1'b0;
      received.bytes = receive_bytes;
      received.length = 8'(receive_length);
      received.first_cycle = 64'(receive_first);
      ring_received.push_back(received);
    end
  end

  // One process drives ring_in for every message, in order. The byte driven after ring edge
  // n is present in ring cycle n, and ring_last_cycle keeps that n for the last byte.
  typedef struct packed {
    logic [127:0] bytes;
    logic [7:0] length;
    logic read;
  } ring_request_t;

  ring_request_t ring_requests [$];
  int ring_issued = 0;
  int ring_served = 0;
  longint ring_first_cycle = 0;
  longint ring_last_cycle = 0;
  logic [31:0] ring_result = '0;

  initial begin : ring_master
    ring_request_t request;
    ring_message_t message;
    int waited;
    forever begin
      wait (ring_requests.size() != 0);
      request = ring_requests[0];
      if (ring_received.size() != 0) begin
        fail($sformatf("unexpected ring output, %0d messages, first %h", ring_received.size(), ring_received[0].bytes));
        ring_received.delete();
      end
      for (int i = 0; i < int'(request.length); i++) begin
        @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_in_valid <= 1'b1;
        ring_in_data <= request.bytes[8 * i +: 8];
        if (i == 0)
          ring_first_cycle = ring_cycle;
      end
      ring_last_cycle = ring_cycle;
      @(posedge ring_clk);
      ring_taken_core_cycle = core_cycle;
      #(RING_PERIOD / 4.0);
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;

      if (request.read) begin
        waited = 0;
        while (ring_received.size() == 0 && waited < 24) begin
          @(posedge ring_clk);
          waited = waited + 1;
        end
        ring_result = 'x;
        if (ring_received.size() == 0) begin
          fail($sformatf("no response to a read of register %02h", request.bytes[15:8]));
        end else begin
          message = ring_received.pop_front();
          if (message.length != 6 || message.bytes[7:0] != HEADER_RESPONSE || message.bytes[15:8] != request.bytes[15:8])
            fail($sformatf("bad response to a read of register %02h: %0d bytes %h", request.bytes[15:8],
                           message.length, message.bytes));
          if (message.first_cycle != 64'(ring_last_cycle + 2))
            fail($sformatf("response to register %02h began %0d ring cycles after the read's last byte, not 2",
                           request.bytes[15:8], longint'(message.first_cycle) - ring_last_cycle));
          ring_result = message.bytes[47:16];
        end
      end
      void'(ring_requests.pop_front());
      ring_served = ring_served + 1;
    end
  end

  function automatic void ring_post(logic [127:0] bytes, int length, bit read);
    ring_request_t request;
    request.bytes = bytes;
    request.length = 8'(length);
    request.read = read;
    ring_requests.push_back(request);
    ring_issued = ring_issued + 1;
  endfunction

  task automatic ring_wait();
    wait (ring_served == ring_issued);
  endtask

  task automatic check_ring_quiet(string what);
    if (ring_received.size() != 0) begin
      fail($sformatf("%s: unexpected ring output, %0d messages, first %h", what, ring_received.size(),
                     ring_received[0].bytes));
      ring_received.delete();
    end
  endtask

  task automatic ring_write(logic [7:0] register, logic [31:0] value);
    ring_post({value, register, HEADER_WRITE}, 6, 1'b0);
    ring_wait();
    if (register == REG_START)
      start_core_cycle = ring_taken_core_cycle;
  endtask

  task automatic ring_read(logic [7:0] register, output logic [31:0] value);
    ring_post({register, HEADER_READ}, 2, 1'b1);
    ring_wait();
    value = ring_result;
  endtask

  task automatic expect_register(logic [7:0] register, logic [31:0] expected, string what);
    logic [31:0] value;
    ring_read(register, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %h, expected %h", what, register, value, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(REG_STATUS, status);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int max_reads, string what);
    logic [31:0] status;
    for (int i = 0; i < max_reads; i++) begin
      read_status(status);
      if ((status & mask) === (value & mask))
        return;
    end
    fail($sformatf("%s: STATUS %h after %0d reads, expected %h in bits %h", what, status, max_reads, value, mask));
  endtask

  function automatic logic [31:0] status_counts(int horizons, int loads);
    return (32'(horizons % 256) << 8) | (32'(loads % 256) << 16);
  endfunction

  task automatic write_k_table(int index);
    for (int p = 0; p < 14; p++)
      ring_write(REG_K + 8'(p), 32'(k_table[index][p]));
  endtask

  // Only the k entries that differ from the reset value are written, after a ring reset.
  task automatic write_k_changes(int index);
    for (int p = 0; p < 14; p++)
      if (32'(k_table[index][p]) != K_RESET)
        ring_write(REG_K + 8'(p), 32'(k_table[index][p]));
  endtask

  task automatic write_config(int index, int count, int buffer);
    write_k_table(index);
    ring_write(REG_CONFIG, (32'(buffer) << 8) | 32'(count));
  endtask

  task automatic write_start();
    ring_write(REG_START, 32'h1);
  endtask

  // resets
  longint core_release_cycle = 0;
  longint ring_release_cycle = 0;
  int expected_horizons = 0;

  // A core reset drops the undrained words, aborts the open load and clears the counters.
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    load_abort = 1'b1;
    drain_ignore = 1'b1;
    expect_queue.delete();
    expected_loads = 0;
    expected_horizons = 0;
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    drain_ignore = 1'b0;
  endtask

  // Holds core_rst_n low for the minimum length. A first access (a link load, or a load of
  // count knots of a case into a knot buffer) is presented from inside the reset, so its
  // header goes in the first cycle that load_ready rises.
  task automatic core_reset_pulse(bit first_access, int index = 0, int target = 0, int count = 0);
    realtime began;
    began = $realtime;
    core_reset_assert();
    repeat (CORE_RESET_GRACE + 1) @(posedge core_clk);
    if (load_active)
      fail("bench: the aborted load is still active");
    load_abort = 1'b0;
    if (first_access) begin
      if (target == TARGET_LINK)
        queue_link(index);
      else
        queue_knots(index, 0, count, target);
      fork
        send_beats();
      join_none
      expected_loads = expected_loads + 1;
    end
    #(RESET_NS - ($realtime - began));
    core_reset_release();
  endtask

  task automatic check_first_header(string what);
    int waited = 0;
    while (load_active && waited < 2000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (load_active)
      fail({what, ": first load after core reset did not finish"});
    if (header_taken_cycle - core_release_cycle > FIRST_ACCESS_LIMIT || header_taken_cycle < core_release_cycle)
      fail($sformatf("%s: header taken %0d core cycles after core_rst_n release, limit %0d",
                     what, header_taken_cycle - core_release_cycle, FIRST_ACCESS_LIMIT));
    else
      note($sformatf("%s: header taken %0d core cycles after core_rst_n release",
                     what, header_taken_cycle - core_release_cycle));
  endtask

  // Ring reset pulses start 1 ns after a ring edge, so the release lands 1 ns after edge n.
  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
  endtask

  task automatic ring_reset_pulse();
    ring_reset_assert();
    #(RESET_NS);
    ring_reset_release();
  endtask

  // The first message may start in ring cycle n + 3: two synchronizer cycles and one low cycle.
  task automatic ring_first_access_wait();
    while (ring_cycle < ring_release_cycle + 2)
      @(posedge ring_clk);
  endtask

  task automatic check_ring_reset_values(string what);
    expect_register(REG_CONFIG, CONFIG_RESET, what);
    expect_register(REG_ERROR, 32'h0, what);
    for (int p = 0; p < 14; p++)
      expect_register(REG_K + 8'(p), K_RESET, what);
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(3.0 * RESET_NS);
    @(posedge ring_clk);
    #1.0;
    ring_reset_release();
    @(posedge core_clk);
    #0.1;
    core_reset_release();
    repeat (4) @(posedge ring_clk);
    outputs_checked = 1'b1;
    expect_register(REG_ID, ID_VALUE, "after reset");
    wait_status(32'hFFFF_FFFF, 32'h0, 4, "after reset");
  endtask

  task automatic finish_run();
    if (expect_queue.size() != 0)
      fail($sformatf("%0d drain words never came", expect_queue.size()));
    $display("[%s] core cycles %0d", test_name, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  endtask

  // one horizon from start to its last word, with the status counters checked after
  task automatic run_horizon(int index, int first, int count, int buffer, string what);
    write_config(index, count, buffer);
    expect_horizon(index, first, count);
    write_start();
    wait_drained(horizon_limit(count), what);
    expected_horizons = expected_horizons + 1;
    wait_status(32'hFFFF_FFFF, status_counts(expected_horizons, expected_loads), 6, what);
  endtask

  // runs

  task automatic test_horizon(int index);
    int count;
    int buffer;
    read_case(index);
    count = case_knots[index];
    buffer = case_buffer[index];
    initial_reset();
    load_link(index);
    load_knots(index, 0, count, buffer);
    write_config(index, count, buffer);
    wait_status(32'hFFFF_FFFF, status_counts(0, 2), 4, "loads");
    drain_mode = DRAIN_ALWAYS;
    knot_first_cycle.delete();
    expect_horizon(index, 0, count);
    write_start();
    wait_drained(horizon_limit(count), case_names[index]);
    expected_horizons = 1;
    wait_status(32'hFFFF_FFFF, status_counts(1, 2), 6, "after the horizon");
  endtask

  task automatic test_workload();
    longint spacing_max = 0;
    longint steady;
    test_horizon(WORKLOAD);
    if (knot_first_cycle.size() != case_knots[WORKLOAD] || case_knots[WORKLOAD] < 4) begin
      fail($sformatf("knot timing: %0d knots seen", knot_first_cycle.size()));
      return;
    end
    for (int n = 2; n < knot_first_cycle.size(); n++)
      if (knot_first_cycle[n] - knot_first_cycle[n - 1] > spacing_max)
        spacing_max = knot_first_cycle[n] - knot_first_cycle[n - 1];

    // steady state leaves out the first knot, whose time includes the fill
    steady = (knot_first_cycle[knot_first_cycle.size() - 1] - knot_first_cycle[1]
              + knot_first_cycle.size() - 3) / (knot_first_cycle.size() - 2);
    note($sformatf("knot spacing: mean %0d, largest %0d, first knot at %0d cycles after START",
                   steady, spacing_max, knot_first_cycle[0] - start_core_cycle));
    $display("FIGURE knot_cycles %0d", steady);
    $display("FIGURE horizon_cycles %0d", last_word_cycle - 1 - start_core_cycle);
  endtask

  task automatic test_clip();
    int flagged = 0;
    test_horizon(CLIP);
    for (int n = 0; n < case_knots[CLIP]; n++)
      if (jac_words[CLIP][16 * n + 15] != '0)
        flagged = flagged + 1;
    if (flagged == 0)
      fail("the clip case sets no flag in word 15, so it checks no clipping");
    else
      note($sformatf("%0d knots with flags in word 15", flagged));
  endtask

  task automatic test_core_reset();
    read_case(SHORT);
    initial_reset();
    load_link(SHORT);
    load_knots(SHORT, 0, 2, 0);
    write_config(SHORT, 2, 0);
    drain_mode = DRAIN_ALWAYS;

    // reset in a horizon, with a load to the other buffer open
    expect_horizon(SHORT, 0, 2);
    write_start();
    wait (words_taken >= 16);
    queue_knots(SHORT, 0, 2, 1);
    load_gap = 20;
    fork
      send_beats();
    join_none
    repeat (75) @(posedge core_clk);
    if (!load_active || expect_queue.size() == 0)
      fail("core reset test: no load or horizon open when the reset came");
    #0.1;
    load_gap = 0;
    core_reset_pulse(1'b1, SHORT, 1, 2);
    check_first_header("reset in a horizon");
    repeat (200) @(posedge core_clk);

    // ring registers kept, core counters cleared
    expect_register(REG_CONFIG, 32'h2, "after core reset");
    for (int p = 0; p < 14; p++)
      expect_register(REG_K + 8'(p), 32'(k_table[SHORT][p]), "k table after core reset");
    wait_status(32'hFFFF_FFFF, status_counts(0, 1), 6, "after core reset");

    run_horizon(SHORT, 0, 2, 1, "buffer 1 after core reset");

    // knot buffer 0 kept its contents through the reset
    run_horizon(SHORT, 0, 2, 0, "buffer 0 after core reset");

    // reset in a link load alone
    queue_link(SHORT);
    load_gap = 3;
    fork
      send_beats();
    join_none
    repeat (60) @(posedge core_clk);
    #0.1;
    load_gap = 0;
    core_reset_pulse(1'b1, SHORT, TARGET_LINK);
    check_first_header("reset in a load");
    run_horizon(SHORT, 0, 2, 0, "after reset in a load");
  endtask

  task automatic test_ring_reset();
    read_case(SHORT);
    initial_reset();
    load_link(SHORT);
    load_knots(SHORT, 0, 2, 0);
    write_config(SHORT, 2, 0);
    expect_horizon(SHORT, 0, 2);
    write_start();
    wait_status(STATUS_BUSY, STATUS_BUSY, 6, "horizon running");

    // A write to CONFIG is cut in its second byte. The reset is released in byte 5, and with
    // two synchronizer cycles the node comes out of reset at byte 7, where the rest of the
    // stream is a whole write of N = 5 to node 5. It must not be taken, since the node waits
    // for a low cycle. Coming out one or two bytes early gives a long message and RING_FRAME.
    ring_post({32'h0, 8'h05, REG_CONFIG, {3{HEADER_WRITE}}, 16'h0, 8'h21, REG_CONFIG, HEADER_WRITE}, 13, 1'b0);
    wait (ring_in_valid === 1'b1);
    @(posedge ring_clk);
    #1.0;
    ring_reset_pulse();
    ring_wait();

    expect_register(REG_CONFIG, CONFIG_RESET, "after a cut write");
    wait_status(STATUS_BUSY | STATUS_PENDING | STATUS_LOADS, STATUS_BUSY | status_counts(0, 2), 6,
                "horizon goes on through ring reset");
    check_ring_reset_values("after ring reset");

    // reset with an idle input, then a read in the earliest cycle
    @(posedge ring_clk);
    #1.0;
    ring_reset_pulse();
    ring_first_access_wait();
    expect_register(REG_ID, ID_VALUE, "first access after ring reset");
    expect_register(REG_CONFIG, CONFIG_RESET, "first access after ring reset");

    // reset while the node passes on a write for node 9; the cut message goes no further
    ring_post({32'hCCBBAA99, 32'h88776655, 8'h44, REG_K, 8'h49}, 11, 1'b0);
    wait (ring_out_valid === 1'b1);
    @(posedge ring_clk);
    #1.0;
    ring_reset_pulse();
    ring_wait();
    repeat (4) @(posedge ring_clk);
    check_ring_quiet("after a reset in passing traffic");
    expect_register(REG_K, K_RESET, "after a reset in passing traffic");
    expect_register(REG_ERROR, 32'h0, "after a reset in passing traffic");

    wait_drained(horizon_limit(2), "horizon through ring reset");
    wait_status(32'hFFFF_FFFF, status_counts(1, 2), 6, "after the horizon");
    expected_horizons = 1;
    expected_loads = 2;

    // the start path works after the ring reset
    run_horizon(SHORT, 0, 2, 0, "after ring reset");
  endtask

  // both resets from a random state: in a load, in a horizon or in a drain
  task automatic test_both_resets();
    int seed = 1;
    bit ring_cut;
    int state;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    read_case(SHORT);
    initial_reset();
    for (int round = 0; round < 3; round++) begin
      state = (round + seed) % 3;
      drain_mode = DRAIN_ALWAYS;
      case (state)
        0: begin
          queue_link(SHORT);
          queue_knots(SHORT, 0, 2, random_range(0, 1));
          fork
            send_beats();
          join_none
          repeat (random_range(1, 100)) @(posedge core_clk);
        end
        1: begin
          load_link(SHORT);
          load_knots(SHORT, 0, 2, 0);
          write_config(SHORT, 2, 0);
          expect_horizon(SHORT, 0, 2);
          write_start();
          repeat (random_range(50, 2 * KNOT_CYCLES)) @(posedge core_clk);
        end
        default: begin
          load_link(SHORT);
          load_knots(SHORT, 0, 2, 1);
          write_config(SHORT, 2, 1);
          drain_mode = DRAIN_HOLD;
          expect_horizon(SHORT, 0, 2);
          write_start();
          repeat (11 * KNOT_CYCLES / 4) @(posedge core_clk);
          drain_mode = DRAIN_RANDOM;
          repeat (random_range(1, 40)) @(posedge core_clk);
        end
      endcase
      note($sformatf("round %0d: both resets from state %0d at core cycle %0d", round, state, core_cycle));

      // a ring message in flight half the time
      ring_cut = random_next() % 2 == 0;
      if (ring_cut) begin
        ring_post({24'h0, 8'h03, REG_K, HEADER_WRITE}, 6, 1'b0);
        repeat (random_range(1, 4)) @(posedge ring_clk);
      end
      #(real'(random_range(0, 9000)) / 1000.0);

      ring_reset_assert();
      core_reset_pulse(1'b1, SHORT, TARGET_LINK);
      ring_reset_release();
      drain_mode = DRAIN_ALWAYS;
      ring_wait();
      ring_first_access_wait();
      expect_register(REG_CONFIG, CONFIG_RESET, "first ring access after both resets");
      check_first_header("both resets");
      check_ring_reset_values("after both resets");
      wait_status(32'hFFFF_FFFF, status_counts(0, 1), 6, "after both resets");
      load_knots(SHORT, 0, 2, 0);
      run_horizon(SHORT, 0, 2, 0, "after both resets");
    end
  endtask

  // Status settling after a reset: every value read is the old one or the final one, and
  // the final one comes within a few reads.
  task automatic settle_status(logic [31:0] old_status, logic [31:0] final_status, string what,
                               logic [31:0] flexible = STATUS_BUSY | STATUS_PENDING);
    logic [31:0] status;
    for (int i = 0; i < 6; i++) begin
      read_status(status);
      if (status === final_status)
        return;
      if (status !== 32'h0 && ((status ^ old_status) & ~flexible) != 0 && ((status ^ final_status) & ~flexible) != 0)
        fail($sformatf("%s: torn status %h (before %h, after %h)", what, status, old_status, final_status));
    end
    fail($sformatf("%s: STATUS %h, expected %h", what, status, final_status));
  endtask

  task automatic test_crossing_resets();
    logic [31:0] status;
    int loads;
    int horizons;
    read_case(SHORT);
    initial_reset();
    load_link(SHORT);
    load_knots(SHORT, 0, 1, 0);
    write_config(SHORT, 1, 0);
    wait_status(32'hFFFF_FFFF, status_counts(0, 2), 4, "loads");

    // core reset in each core cycle of a start transfer
    for (int delay = 0; delay < START_SWEEP; delay++) begin
      write_start();
      while (core_cycle < start_core_cycle + delay)
        @(posedge core_clk);
      #0.1;
      core_reset_pulse(1'b0);
      settle_status(status_counts(0, 2), 32'h0, $sformatf("core reset %0d cycles into a start", delay));
      if (delay % 16 == 15) begin
        write_start();
        wait_status(STATUS_BUSY | STATUS_PENDING, STATUS_BUSY, 6, "start after core reset");
        core_reset_pulse(1'b0);
        settle_status(STATUS_BUSY, 32'h0, "abort after the start check");
      end
    end

    // ring reset in each ring cycle of a start transfer; a horizon taken is aborted after
    for (int delay = 0; delay < RING_SWEEP; delay++) begin
      write_start();
      repeat (delay) @(posedge ring_clk);
      #1.0;
      ring_reset_pulse();
      repeat (6) @(posedge ring_clk);
      read_status(status);
      if (status === 32'h0)
        read_status(status);
      if (status !== STATUS_BUSY && status !== 32'h0)
        fail($sformatf("ring reset %0d cycles into a start: torn status %h", delay, status));
      note($sformatf("ring reset %0d cycles into a start: %s", delay, status[0] ? "horizon taken" : "start dropped"));
      if (status[0]) begin
        core_reset_pulse(1'b0);
        settle_status(STATUS_BUSY, 32'h0, "abort after a ring reset");
      end
    end

    // core reset in each core cycle of a status transfer after a load
    for (int delay = 0; delay < STATUS_SWEEP; delay++) begin
      beat_queue.push_back(load_header(1, 200, 1));
      beat_queue.push_back({64'(delay), 64'(delay)});
      send_beats();
      while (core_cycle < second_beat_cycle + delay)
        @(posedge core_clk);
      #0.1;
      core_reset_pulse(1'b0);
      settle_status(status_counts(0, 1), 32'h0, $sformatf("core reset %0d cycles after a load", delay), 32'h0);
    end

    // ring reset in each ring cycle of a status transfer after a load
    loads = 0;
    horizons = 0;
    for (int delay = 0; delay < RING_SWEEP; delay++) begin
      beat_queue.push_back(load_header(1, 200, 1));
      beat_queue.push_back({64'(delay), 64'(delay)});
      send_beats();
      loads = loads + 1;
      @(posedge ring_clk);
      repeat (delay / 2) @(posedge ring_clk);
      #(1.0 + 5.0 * (delay % 2));
      ring_reset_pulse();
      repeat (4) @(posedge ring_clk);
      settle_status(status_counts(horizons, loads - 1), status_counts(horizons, loads),
                    $sformatf("ring reset %0d half cycles after a load", delay), 32'h0);
    end

    // ring reset across the status transfer of a horizon's completion
    for (int delay = 0; delay < 4; delay += 3) begin
      write_k_changes(SHORT);
      ring_write(REG_CONFIG, 32'h1);
      expect_horizon(SHORT, 0, 1);
      write_start();
      wait_drained(horizon_limit(1), "horizon before ring reset");
      horizons = horizons + 1;
      repeat (delay) @(posedge ring_clk);
      #1.0;
      ring_reset_pulse();
      repeat (4) @(posedge ring_clk);
      settle_status(STATUS_BUSY | status_counts(horizons - 1, loads), status_counts(horizons, loads),
                    $sformatf("ring reset %0d cycles after completion", delay), 32'h0);
    end

    // a full horizon after all of it
    write_k_changes(SHORT);
    expected_horizons = horizons;
    expected_loads = loads;
    load_knots(SHORT, 0, 2, 1);
    run_horizon(SHORT, 0, 2, 1, "after the crossing resets");
  endtask

  task automatic test_backpressure();
    int seed = 1;
    int other;
    int other_first;
    longint held_words;
    logic [31:0] value;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    read_case(WORKLOAD);
    read_case(KCOLS);

    // the second horizon needs the same link model, since link_mem is not reloaded between them
    if (same_link(WORKLOAD, KCOLS)) begin
      other = KCOLS;
      other_first = 0;
    end else begin
      other = WORKLOAD;
      other_first = 2;
    end
    note($sformatf("second horizon: case %s from knot %0d", case_names[other], other_first));

    initial_reset();
    load_link(WORKLOAD);
    load_knots(WORKLOAD, 0, 4, 0);
    load_knots(other, other_first, 2, 1);
    drain_mode = DRAIN_RANDOM;

    write_config(WORKLOAD, 4, 0);
    expect_horizon(WORKLOAD, 0, 4);
    write_start();
    wait_status(STATUS_BUSY | STATUS_PENDING, STATUS_BUSY, 6, "first horizon");

    // a second start while one runs stays pending, a third is ignored
    write_config(other, 2, 1);
    expect_horizon(other, other_first, 2);
    write_start();
    wait_status(STATUS_BUSY | STATUS_PENDING, STATUS_BUSY | STATUS_PENDING, 4, "second start pending");
    expect_register(REG_ERROR, 32'h0, "second start");
    write_start();
    expect_register(REG_ERROR, ERROR_START_PENDING, "third start");
    expect_register(REG_CONFIG, 32'h102, "config during a horizon");

    // hold the drain, so the second horizon must wait for the first one's Jacobian locations
    drain_mode = DRAIN_HOLD;
    @(posedge core_clk);
    held_words = words_taken;
    repeat (17 * KNOT_CYCLES / 4) @(posedge core_clk);
    if (words_taken != held_words)
      fail("words drained while drain_ready was low");
    drain_mode = DRAIN_RANDOM;
    wait_drained(horizon_limit(6), "two horizons");
    wait_status(32'hFFFF_FFFF, status_counts(2, 3), 6, "after two horizons");

    ring_write(REG_ERROR, ERROR_START_PENDING);
    expect_register(REG_ERROR, 32'h0, "error cleared");

    // nothing more comes from the ignored start
    repeat (3 * KNOT_CYCLES) @(posedge core_clk);
    read_status(value);
    if (value !== status_counts(2, 3))
      fail($sformatf("a third horizon ran: STATUS %h", value));
  endtask

  task automatic test_load_rules();
    logic [31:0] status;
    longint last_knot_cycle;
    read_case(WORKLOAD);
    initial_reset();
    load_link(WORKLOAD);

    // rejected headers; their beats look like headers of a valid load
    beat_queue.push_back(load_header(3, 0, 2));
    beat_queue.push_back(load_header(0, 0, 1));
    beat_queue.push_back(load_header(0, 0, 1));
    send_beats();
    beat_queue.push_back(load_header(0, 0, 0));
    send_beats();
    wait_status(STATUS_REJECT | STATUS_LOADS, STATUS_REJECT | status_counts(0, 1), 6, "rejected headers");
    beat_queue.push_back(load_header(0, 0, 129));
    for (int b = 0; b < 129; b++)
      beat_queue.push_back({4{32'hDEAD_0000 + 32'(b)}});
    send_beats();
    beat_queue.push_back(load_header(TARGET_LINK, 0, 65));
    for (int b = 0; b < 65; b++)
      beat_queue.push_back({4{32'hBEEF_0000 + 32'(b)}});
    send_beats();
    beat_queue.push_back(load_header(1, 250, 4));
    for (int b = 0; b < 4; b++)
      beat_queue.push_back({4{32'hF00D_0000 + 32'(b)}});
    send_beats();
    wait_status(STATUS_REJECT | STATUS_LOADS, STATUS_REJECT | status_counts(0, 1), 6, "rejected headers");

    // the last two words of a buffer are in range
    beat_queue.push_back(load_header(1, 254, 1));
    beat_queue.push_back('0);
    send_beats();
    expected_loads = 2;

    load_knots(WORKLOAD, 0, 2, 0);
    load_knots(WORKLOAD, 2, 2, 1);
    wait_status(32'hFFFF_FFFF, STATUS_REJECT | status_counts(0, 4), 6, "loads counted");

    // a load into the buffer of the running horizon waits for its end
    drain_mode = DRAIN_ALWAYS;
    knot_first_cycle.delete();
    write_config(WORKLOAD, 2, 0);
    expect_horizon(WORKLOAD, 0, 2);
    write_start();
    wait_status(STATUS_BUSY, STATUS_BUSY, 6, "horizon running");
    queue_knots(WORKLOAD, 4, 2, 0);
    second_beat_cycle = 0;
    send_beats_checked("knot load during a horizon");
    expected_loads = expected_loads + 1;
    expected_horizons = 1;
    wait_status(32'hFFFF_FFFF, STATUS_REJECT | status_counts(1, 5), 6, "load after the horizon");

    // a link load during a horizon waits as well
    knot_first_cycle.delete();
    expect_horizon(WORKLOAD, 4, 2);
    write_start();
    wait_status(STATUS_BUSY, STATUS_BUSY, 6, "second horizon running");
    queue_link(WORKLOAD);
    send_beats_checked("link load during a horizon");
    expected_loads = expected_loads + 1;
    expected_horizons = 2;
    wait_status(32'hFFFF_FFFF, STATUS_REJECT | status_counts(2, 6), 6, "link load after the horizon");

    // a start waits for the open load to its buffer
    queue_knots(WORKLOAD, 6, 2, 1);
    for (int b = 0; b < 4; b++)
      held_beats.push_back(beat_queue.pop_back());
    send_beats();
    write_config(WORKLOAD, 2, 1);
    expect_horizon(WORKLOAD, 6, 2);
    write_start();
    repeat (40) @(posedge ring_clk);
    wait_status(STATUS_BUSY | STATUS_PENDING, STATUS_PENDING, 2, "start waits for the open load");
    if (words_taken > 64)
      fail("a horizon ran on a buffer with an open load");
    while (held_beats.size() != 0)
      beat_queue.push_back(held_beats.pop_back());
    send_beats();
    expected_loads = expected_loads + 1;
    wait_drained(horizon_limit(2), "horizon after the open load");
    expected_horizons = 3;
    wait_status(32'hFFFF_FFFF, STATUS_REJECT | status_counts(3, 7), 6, "after the open load");
  endtask

  // The data beats wait while the horizon runs. The horizon ends with its last word written,
  // which comes just before its last knot can drain, so a beat taken well before that fails.
  task automatic send_beats_checked(string what);
    second_beat_cycle = 0;
    send_beats();
    wait_drained(horizon_limit(2), what);
    if (knot_first_cycle.size() != 2)
      fail($sformatf("%s: %0d knots drained", what, knot_first_cycle.size()));
    else if (second_beat_cycle + 32 < knot_first_cycle[1])
      fail($sformatf("%s: data beat taken at cycle %0d, the horizon's last knot drained from %0d",
                     what, second_beat_cycle, knot_first_cycle[1]));
  endtask

  task automatic expect_passed(logic [127:0] bytes, int length, string what);
    ring_message_t message;
    check_ring_quiet(what);
    ring_post(bytes, length, 1'b0);
    ring_wait();
    repeat (6) @(posedge ring_clk);
    if (ring_received.size() != 1) begin
      fail($sformatf("%s: %0d messages passed on, expected 1", what, ring_received.size()));
      ring_received.delete();
      return;
    end
    message = ring_received.pop_front();
    if (message.length != 8'(length) || message.first_cycle != 64'(ring_first_cycle + 2))
      fail($sformatf("%s: passed on with %0d bytes, %0d cycles later", what, message.length,
                     longint'(message.first_cycle) - ring_first_cycle));
    if (message.bytes != bytes[63:0])
      fail($sformatf("%s: passed on as %h, sent %h", what, message.bytes, bytes[63:0]));
  endtask

  task automatic expect_dropped(logic [127:0] bytes, int length, string what);
    check_ring_quiet(what);
    ring_post(bytes, length, 1'b0);
    ring_wait();
    repeat (12) @(posedge ring_clk);
    check_ring_quiet(what);
  endtask

  task automatic test_registers();
    initial_reset();

    // reset values
    expect_register(REG_ID, ID_VALUE, "reset");
    check_ring_reset_values("reset");
    expect_register(REG_STATUS, 32'h0, "reset");
    expect_register(8'h05, 32'h0, "unlisted register");
    expect_register(8'h0F, 32'h0, "unlisted register");
    expect_register(8'h1E, 32'h0, "unlisted register");
    expect_register(8'hFF, 32'h0, "unlisted register");

    // k range
    ring_write(REG_K + 8'd3, 32'd5);
    expect_register(REG_K + 8'd3, 32'd5, "k write");
    ring_write(REG_K + 8'd3, 32'd0);
    expect_register(REG_K + 8'd3, 32'd5, "k = 0 ignored");
    expect_register(REG_ERROR, ERROR_K_RANGE, "k = 0");
    ring_write(REG_K + 8'd3, 32'd13);
    expect_register(REG_K + 8'd3, 32'd5, "k = 13 ignored");
    ring_write(REG_K + 8'd3, 32'd15);
    expect_register(REG_K + 8'd3, 32'd5, "k = 15 ignored");
    ring_write(REG_K + 8'd0, 32'd12);
    expect_register(REG_K + 8'd0, 32'd12, "k = 12");
    ring_write(REG_K + 8'd13, 32'd1);
    expect_register(REG_K + 8'd13, 32'd1, "k = 1");
    ring_write(REG_K + 8'd7, 32'hFFFF_FFF7);
    expect_register(REG_K + 8'd7, 32'd7, "k unused bits");
    expect_register(REG_ERROR, ERROR_K_RANGE, "valid k writes");

    // N range
    ring_write(REG_CONFIG, 32'h0);
    expect_register(REG_CONFIG, CONFIG_RESET, "N = 0 ignored");
    expect_register(REG_ERROR, ERROR_K_RANGE | ERROR_CONFIG_RANGE, "N = 0");
    ring_write(REG_CONFIG, 32'h121);
    expect_register(REG_CONFIG, CONFIG_RESET, "N = 33 ignored");
    ring_write(REG_CONFIG, 32'h101);
    expect_register(REG_CONFIG, 32'h101, "N = 1, buffer 1");
    ring_write(REG_CONFIG, 32'hFFFF_FE20);
    expect_register(REG_CONFIG, 32'h20, "config unused bits");

    // write one to clear
    ring_write(REG_ERROR, 32'h0);
    expect_register(REG_ERROR, ERROR_K_RANGE | ERROR_CONFIG_RANGE, "error write of 0");
    ring_write(REG_ERROR, ERROR_K_RANGE);
    expect_register(REG_ERROR, ERROR_CONFIG_RANGE, "K_RANGE cleared");
    ring_write(REG_ERROR, ERROR_CONFIG_RANGE);
    expect_register(REG_ERROR, 32'h0, "CONFIG_RANGE cleared");

    // read-only and unlisted registers ignore writes
    ring_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID write");
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h0, "STATUS write");
    ring_write(8'h05, 32'hFFFF_FFFF);
    expect_register(8'h05, 32'h0, "unlisted write");
    ring_write(8'h1E, 32'hFFFF_FFFF);
    expect_register(8'h1E, 32'h0, "unlisted write");
    expect_register(REG_K + 8'd13, 32'd1, "k kept");

    // wrong lengths for node 5
    expect_dropped({16'h0003, REG_K + 8'd1, HEADER_WRITE}, 5, "five-byte write");
    expect_register(REG_K + 8'd1, K_RESET, "five-byte write");
    expect_register(REG_ERROR, ERROR_RING_FRAME, "five-byte write");
    ring_write(REG_ERROR, ERROR_RING_FRAME);
    expect_register(REG_ERROR, 32'h0, "RING_FRAME cleared");
    expect_dropped({40'h0000000003, REG_K + 8'd1, HEADER_WRITE}, 7, "seven-byte write");
    expect_register(REG_K + 8'd1, K_RESET, "seven-byte write");
    expect_register(REG_ERROR, ERROR_RING_FRAME, "seven-byte write");
    ring_write(REG_ERROR, ERROR_RING_FRAME);
    expect_dropped({8'h00, REG_ID, HEADER_READ}, 3, "three-byte read");
    expect_register(REG_ERROR, ERROR_RING_FRAME, "three-byte read");
    ring_write(REG_ERROR, ERROR_RING_FRAME);
    expect_register(REG_ERROR, 32'h0, "RING_FRAME cleared");

    // traffic for other nodes and responses pass through
    expect_passed({32'h00000003, REG_K, 8'h43}, 6, "write for node 3");
    expect_passed({REG_ID, 8'h89}, 2, "read for node 9");
    expect_passed({32'h44332211, REG_STATUS, 8'hC1}, 6, "response from node 1");
    expect_passed({48'h060504030201, 8'h7F}, 7, "write for node 63");
    expect_register(REG_K, 32'd12, "k after passing traffic");
    expect_register(REG_ERROR, 32'h0, "after passing traffic");
  endtask

  // Scan shift. Chains 0 to 15 are the tiles' two chains each, 16 and 17 the top's flops on
  // core_clk and 18 the ring's flops. A tile chain is no longer than all of the tile's flops
  // (5,868 at 3 lanes, 7,083 at 6), chains 16 and 17 no longer than all of the top's own flops
  // (5,036), and the ring chain holds the 245 flops on ring_clk. Each domain shifts for its
  // longest limit plus the compared stretch. In the top's netlists the tiles are RTL, so
  // their chains never move while 16 to 18 shift.
  localparam int CHAINS = 19;
  localparam int RING_CHAIN = 18;
  localparam int TILE_CHAIN_LIMIT = (rbd_pkg::LANES == 3) ? 5868 : 7083;
  localparam int TOP_CHAIN_LIMIT = 5036;
  localparam int RING_CHAIN_LIMIT = 245;
  localparam int COMPARED = 64;
  localparam int CORE_SHIFT = ((TILE_CHAIN_LIMIT > TOP_CHAIN_LIMIT) ? TILE_CHAIN_LIMIT : TOP_CHAIN_LIMIT) + COMPARED + 1;
  localparam int RING_SHIFT = RING_CHAIN_LIMIT + COMPARED + 1;

  bit chain_in [CHAINS][CORE_SHIFT];
  bit chain_out [CHAINS][CORE_SHIFT];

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

  function automatic logic [15:0] pattern_next(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // chains shifting out of first to last, all or none
  function automatic int chains_shifting(int first, int last, bit moved [CHAINS], string what);
    int count = 0;
    for (int c = first; c <= last; c++)
      if (moved[c])
        count = count + 1;
    if (count != 0 && count != last - first + 1)
      fail($sformatf("%s: %0d of %0d chains shift, the others never move", what, count, last - first + 1));
    return count;
  endfunction

  // Both enables open every clock gate. The RTL has no chains, so there the idle ring output
  // register takes the idle input byte at the first ring edge. Later edges are not judged,
  // because the node's own state, loaded along with it, can then open the output gate.
  task automatic shift_chains();
    logic [15:0] pattern [CHAINS];
    logic [8:0] first_ring_output;
    bit moved [CHAINS];
    int delay;
    int limit;
    int cycles;

    foreach (pattern[c])
      pattern[c] = 16'hACE1 + 16'(97 * c);
    outputs_checked = 1'b0;
    drain_ignore = 1'b1;
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    scan_en = 1'b1;
    fork
      for (int t = 0; t < CORE_SHIFT; t++) begin
        @(posedge core_clk);
        #(drive_delay);
        for (int c = 0; c < RING_CHAIN; c++) begin
          chain_out[c][t] = scan_out[c];
          pattern[c] = pattern_next(pattern[c]);
          chain_in[c][t] = pattern[c][0];
          scan_in[c] = pattern[c][0];
        end
      end
      for (int t = 0; t < RING_SHIFT; t++) begin
        @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        if (t == 0)
          first_ring_output = {ring_out_valid, ring_out_data};
        chain_out[RING_CHAIN][t] = scan_out[RING_CHAIN];
        pattern[RING_CHAIN] = pattern_next(pattern[RING_CHAIN]);
        chain_in[RING_CHAIN][t] = pattern[RING_CHAIN][0];
        scan_in[RING_CHAIN] = pattern[RING_CHAIN][0];
      end
    join
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    for (int c = 0; c < CHAINS; c++) begin
      cycles = (c == RING_CHAIN) ? RING_SHIFT : CORE_SHIFT;
      limit = (c == RING_CHAIN) ? RING_CHAIN_LIMIT : (c < 16) ? TILE_CHAIN_LIMIT : TOP_CHAIN_LIMIT;
      moved[c] = chain_moved(c, cycles);
      if (!moved[c])
        continue;
      delay = chain_delay(c, limit, cycles);
      if (delay < 0)
        fail($sformatf("chain %0d: scan_out moves but does not return scan_in within %0d cycles", c, limit));
      else
        note($sformatf("chain %0d: scan_in reaches scan_out after %0d cycles", c, delay));
    end
    if (chains_shifting(0, 15, moved, "tile chains") == 0)
      note("tile chains 0 to 15 do not move");
    if (chains_shifting(16, RING_CHAIN, moved, "top chains") == 0) begin
      if (first_ring_output[7:0] !== ring_in_data)
        fail($sformatf("shift in test mode: ring_out_data %h, not the idle input %h", first_ring_output[7:0], ring_in_data));
      note("top chains 16 to 18 do not move; the shift loaded the idle input into ring_out_data");
    end
  endtask

  // After a shift the block holds the chains' contents, so it starts again from both resets.
  task automatic test_test_mode();
    read_case(SHORT);
    initial_reset();
    expect_register(REG_ID, ID_VALUE, "before test mode");
    repeat (4) @(posedge ring_clk);
    if (ring_out_data !== ID_VALUE[31:24])
      fail($sformatf("ring_out_data %h after the ID response, expected its last byte %h", ring_out_data, ID_VALUE[31:24]));

    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    test_mode = 1'b1;
    repeat (4) @(posedge ring_clk);
    if (ring_out_data !== ID_VALUE[31:24] || ring_out_valid !== 1'b0)
      fail($sformatf("test_mode alone: ring output %b %h", ring_out_valid, ring_out_data));
    shift_chains();

    // whatever the shift sent on the ring is not a message
    repeat (2) @(posedge ring_clk);
    ring_received.delete();
    #(RING_PERIOD / 4.0);

    initial_reset();
    drain_ignore = 1'b0;
    load_link(SHORT);
    load_knots(SHORT, 0, 1, 0);
    run_horizon(SHORT, 0, 1, 0, "after test mode");
  endtask

  // watchdog and test selection
  bit selected = 1'b0;

  task automatic end_of_test();
    repeat (200) @(posedge core_clk);
    ring_wait();
    check_ring_quiet("end of run");
    finish_run();
  endtask

  // Watchdog. A run gets twice the knots it computes at the knot rate, and a fixed time for
  // its ring traffic, which the crossing sweeps have most of.
  function automatic int run_knots(string name);
    case (name)
      "workload": return 32;
      "kcols": return 4;
      "clip": return 2;
      "core_reset": return 8;
      "ring_reset": return 4;
      "both_resets": return 12;
      "crossing_resets": return 8;
      "backpressure": return 16;
      "load_rules": return 8;
      default: return 2;
    endcase
  endfunction

  initial begin
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    limit_ns = (test_name == "crossing_resets") ? 400_000.0 : 100_000.0;
    limit_ns = limit_ns + real'(2 * run_knots(test_name) * KNOT_CYCLES) * core_period;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: %0.0f ns passed", limit_ns));
        finish_run();
      end
    join_none
    if (!(test_name inside {"workload", "kcols", "clip", "core_reset", "ring_reset", "both_resets", "crossing_resets", "backpressure", "load_rules", "registers", "test_mode"})) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    selected = 1'b1;
  end

  // Every run has its own process, which keeps each generated coroutine small.
  initial begin
    wait (selected);
    if (test_name == "workload") begin
      test_workload();
      end_of_test();
    end
  end

  initial begin
    wait (selected);
    if (test_name == "kcols") begin
      test_horizon(KCOLS);
      end_of_test();
    end
  end

  initial begin
    wait (selected);
    if (test_name == "clip") begin
      test_clip();
      end_of_test();
    end
  end

  initial begin
    wait (selected);
    if (test_name == "core_reset") begin
      test_core_reset();
      end_of_test();
    end
  end

  initial begin
    wait (selected);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      end_of_test();
    end
  end

  initial begin
    wait (selected);
    if (test_name == "both_resets") begin
      test_both_resets();
      end_of_test();
    end
  end

  initial begin
    wait (selected);
    if (test_name == "crossing_resets") begin
      test_crossing_resets();
      end_of_test();
    end
  end

  initial begin
    wait (selected);
    if (test_name == "backpressure") begin
      test_backpressure();
      end_of_test();
    end
  end

  initial begin
    wait (selected);
    if (test_name == "load_rules") begin
      test_load_rules();
      end_of_test();
    end
  end

  initial begin
    wait (selected);
    if (test_name == "registers") begin
      test_registers();
      end_of_test();
    end
  end

  initial begin
    wait (selected);
    if (test_name == "test_mode") begin
      test_test_mode();
      end_of_test();
    end
  end

endmodule
