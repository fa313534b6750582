// RNEA tile: executes the scheduled RNEA program for two runs in flight.
// Each round a START beat begins a run in one instance slot, its preload
// beats fill the first entries of that slot, and the program words drive the
// vector units, the force file and the write port cycle by cycle. Results are
// rounded, written back, and the z components marked as torques leave through
// the port registers.
module rnea_tile
  import rbd_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  bcast_valid,
  input  logic [7:0]            bcast_tag,
  input  logic [127:0]          bcast_data,
  input  logic                  job_valid,
  input  logic [3:0]            job_index,
  input  logic                  job_sign,
  input  logic [3:0]            job_k,
  input  logic                  job_slot,
  output logic                  tau_valid,
  output logic [VALUE_BITS-1:0] tau_data,
  output logic [2:0]            tau_joint,
  output logic                  tau_slot,
  output logic                  tau_sat,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  logic                   reset;
  logic                   test_enable;
  logic                   start_beat;
  logic                   preload_beat;
  logic                   const_beat;
  logic [3:0]             beat_item;
  logic [127:0]           beat_data;
  logic                   run_valid;
  logic [3:0]             run_index;
  logic                   run_sign;
  logic [3:0]             run_k;
  logic                   run_slot;

  program_word_t          word;
  logic                   read_slot_a;
  logic                   read_slot_b;
  logic                   read_present_a;
  logic                   read_present_b;
  logic                   current_slot;
  logic                   round_begin;
  logic [UNITS-1:0]       round_load;
  logic [UNITS-1:0]       unit_write;
  logic [UNITS-1:0]       unit_write_slot;
  logic [UNITS-1:0][OFFSET_BITS-1:0] unit_write_offset;
  logic [UNITS-1:0]       unit_write_tau;
  logic [UNITS-1:0][2:0]  unit_write_joint;

  logic                   preload_valid;
  logic [OFFSET_BITS-1:0] preload_offset;
  logic [ENTRY_BITS-1:0]  preload_data;
  logic                   preload_clipped;

  logic [ENTRY_BITS-1:0]  constant;
  logic                   constant_clk;

  logic [ENTRY_BITS-1:0]  port_a;
  logic [ENTRY_BITS-1:0]  port_b;

  logic [UNITS-1:0][ENTRY_BITS-1:0] unit_result;
  logic [UNITS-1:0]       unit_clipped;
  logic [UNITS-1:0][VALUE_BITS-1:0] unit_torque;

  logic                   write_enable;
  logic                   write_slot;
  logic [OFFSET_BITS-1:0] write_offset;
  logic [ENTRY_BITS-1:0]  write_data;

  logic [1:0]             slot_active;
  logic [1:0]             slot_clipped;
  logic [1:0]             slot_clip_event;
  logic                   flag_clk;

  logic                   result_valid;
  logic [VALUE_BITS-1:0]  result_data;
  logic [2:0]             result_joint;
  logic                   result_slot;
  logic                   result_sat;

  // ports
  tile_io u_io (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bcast_valid(bcast_valid),
    .bcast_tag(bcast_tag),
    .bcast_data(bcast_data),
    .job_valid(job_valid),
    .job_index(job_index),
    .job_sign(job_sign),
    .job_k(job_k),
    .job_slot(job_slot),
    .tau_valid(tau_valid),
    .tau_data(tau_data),
    .tau_joint(tau_joint),
    .tau_slot(tau_slot),
    .tau_sat(tau_sat),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .reset(reset),
    .test_enable(test_enable),
    .start_beat(start_beat),
    .preload_beat(preload_beat),
    .const_beat(const_beat),
    .beat_item(beat_item),
    .beat_data(beat_data),
    .run_valid(run_valid),
    .run_index(run_index),
    .run_sign(run_sign),
    .run_k(run_k),
    .run_slot(run_slot),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_joint(result_joint),
    .result_slot(result_slot),
    .result_sat(result_sat)
  );

  // sequencer
  link_seq u_seq (
    .clk(core_clk),
    .reset(reset),
    .test_enable(test_enable),
    .start_beat(start_beat),
    .run_slot(run_slot),
    .word(word),
    .read_slot_a(read_slot_a),
    .read_slot_b(read_slot_b),
    .read_present_a(read_present_a),
    .read_present_b(read_present_b),
    .current_slot(current_slot),
    .round_begin(round_begin),
    .round_load(round_load),
    .write_valid(unit_write),
    .write_slot(unit_write_slot),
    .write_offset(unit_write_offset),
    .write_tau(unit_write_tau),
    .write_joint(unit_write_joint)
  );

  // preload
  preload_stage u_preload (
    .clk(core_clk),
    .reset(reset),
    .test_enable(test_enable),
    .preload_beat(preload_beat),
    .beat_item(beat_item),
    .beat_data(beat_data),
    .run_index(run_index),
    .run_sign(run_sign),
    .run_k(run_k),
    .entry_valid(preload_valid),
    .entry_offset(preload_offset),
    .entry_data(preload_data),
    .entry_clipped(preload_clipped)
  );

  // The constant beat of word c arrives two cycles before c issues, one of
  // them in the port register, so it waits here one more cycle.
  clock_gate u_constant_gate (.clk(core_clk), .enable(const_beat), .reset(reset), .test_enable(test_enable), .gated_clk(constant_clk));

  always_ff @(posedge constant_clk) begin
    constant <= beat_data[ENTRY_BITS-1:0];
  end

  // force file
  force_file u_file (
    .clk(core_clk),
    .test_enable(test_enable),
    .write_enable(write_enable),
    .write_slot(write_slot),
    .write_offset(write_offset),
    .write_data(write_data),
    .read_slot_a(read_slot_a),
    .read_offset_a(word.ra),
    .read_data_a(port_a),
    .read_slot_b(read_slot_b),
    .read_offset_b(word.rb),
    .read_data_b(port_b)
  );

  // vector units
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic [2:0][VALUE_BITS-1:0] operand_a;
    logic [2:0][VALUE_BITS-1:0] operand_b;
    logic [2:0]            lane_clipped;

    operand_mux u_operands (
      .clk(core_clk),
      .reset(reset),
      .test_enable(test_enable),
      .x_sel(word.unit[unit].x_sel),
      .y_sel(word.unit[unit].y_sel),
      .lane(word.unit[unit].lane),
      .port_a(port_a),
      .port_b(port_b),
      .constant(constant),
      .operand_a(operand_a),
      .operand_b(operand_b)
    );

    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      logic [ACC_BITS-1:0] accumulator;

      mac_lane u_lane (
        .clk(core_clk),
        .reset(reset),
        .test_enable(test_enable),
        .operand_a(operand_a[lane]),
        .operand_b(operand_b[lane]),
        .negate(word.unit[unit].lane[lane].neg),
        .enable(word.unit[unit].lane[lane].en),
        .first(word.unit[unit].first),
        .accumulator(accumulator)
      );

      round_sat u_round (
        .clk(core_clk),
        .reset(reset),
        .test_enable(test_enable),
        .load(round_load[unit]),
        .accumulator(accumulator),
        .value(unit_result[unit][VALUE_BITS*lane +: VALUE_BITS]),
        .clipped(lane_clipped[lane])
      );
    end

    assign unit_clipped[unit] = |lane_clipped;
    assign unit_torque[unit] = unit_result[unit][2*VALUE_BITS +: VALUE_BITS];
  end

  // write port, preload first
  always_comb begin
    write_enable = preload_valid;
    write_slot = current_slot;
    write_offset = preload_offset;
    write_data = preload_data;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit_write[unit] & !preload_valid) begin
        write_enable = 1'b1;
        write_slot = unit_write_slot[unit];
        write_offset = unit_write_offset[unit];
        write_data = unit_result[unit];
      end
    end
  end

  // torque of the writing unit
  always_comb begin
    result_valid = 1'b0;
    result_data = '0;
    result_joint = '0;
    result_slot = 1'b0;
    result_sat = 1'b0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit_write[unit]) begin
        result_valid = unit_write_tau[unit] & slot_active[unit_write_slot[unit]];
        result_data = unit_torque[unit];
        result_joint = unit_write_joint[unit];
        result_slot = unit_write_slot[unit];
        result_sat = slot_clipped[unit_write_slot[unit]] | unit_clipped[unit];
      end
    end
  end

  // run flags a slot
  always_comb begin
    slot_clip_event = '0;
    if (preload_valid & preload_clipped) begin
      slot_clip_event[current_slot] = 1'b1;
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit_write[unit] & unit_clipped[unit]) begin
        slot_clip_event[unit_write_slot[unit]] = 1'b1;
      end
    end
  end

  // A new run takes over its slot's flags only at the end of round cycle 0,
  // because the last result of the run before it in that slot can still be
  // written in that cycle.
  clock_gate u_flag_gate (.clk(core_clk), .enable(round_begin | (|slot_clip_event)), .reset(reset), .test_enable(test_enable), .gated_clk(flag_clk));

  always_ff @(posedge flag_clk) begin
    if (reset) begin
      slot_active <= '0;
      slot_clipped <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (round_begin & (current_slot == 1'(slot))) begin
          slot_active[slot] <= run_valid;
          slot_clipped[slot] <= 1'b0;
        end else begin
          slot_clipped[slot] <= slot_clipped[slot] | slot_clip_event[slot];
        end
      end
    end
  end

  // Recursion bound. For simulation, the cycle in which each entry was last
  // written by a lane result is kept. A marked load must come at most two
  // cycles after that write: the producer's accumulate is final at the write
  // minus 2 and the consumer's at the load plus 3, at most 7 cycles apart.
  // Preload entries are not lane results, and in the first round after
  // reset there is no older run to read, so such loads are not measured.
  logic reset_seen = 1'b0;
  int cycle_count;
  int written_at [2][SLOT_ENTRIES];
  logic from_lane [2][SLOT_ENTRIES];
  logic [UNITS-1:0] chain_load_a;
  logic [UNITS-1:0] chain_load_b;
  logic [UNITS:0]   writers;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      cycle_count <= 0;
    end else begin
      cycle_count <= cycle_count + 1;
    end
    if (write_enable) begin
      written_at[write_slot][write_offset] <= cycle_count;
      from_lane[write_slot][write_offset] <= !preload_valid;
    end
  end

  // Checks start after the first reset, because gate-level runs begin from
  // random register states and reset itself is random until then.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assign writers = {preload_valid, unit_write};

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_chain
    assign chain_load_a[unit] = word.unit[unit].chain & ((word.unit[unit].x_sel == LOAD_PORT_A) | (word.unit[unit].y_sel == LOAD_PORT_A));
    assign chain_load_b[unit] = word.unit[unit].chain & ((word.unit[unit].x_sel == LOAD_PORT_B) | (word.unit[unit].y_sel == LOAD_PORT_B));
  end

  always_ff @(posedge core_clk) begin
    if (reset_seen && !reset) begin
      if (|chain_load_a && read_present_a && from_lane[read_slot_a][word.ra]) begin
        assert (cycle_count - written_at[read_slot_a][word.ra] <= 2)
          else $error("recursion bound: port A load of entry %0d.%0d is %0d cycles from its producer's accumulate", read_slot_a, word.ra, cycle_count - written_at[read_slot_a][word.ra] + 5);
      end
      if (|chain_load_b && read_present_b && from_lane[read_slot_b][word.rb]) begin
        assert (cycle_count - written_at[read_slot_b][word.rb] <= 2)
          else $error("recursion bound: port B load of entry %0d.%0d is %0d cycles from its producer's accumulate", read_slot_b, word.rb, cycle_count - written_at[read_slot_b][word.rb] + 5);
      end
      assert ((writers & (writers - 1'b1)) == '0)
        else $error("write port: more than one writer in a cycle (%b)", writers);
    end
  end

endmodule
