// Differencer: pairs the torques of tiles 2m and 2m + 1 and writes Jacobian words.
// Each torque cycle gives four entries, one a pair, which are scaled by the
// column's step and kept in a word register for the run's instance slot.
// When joint 0, the last torque of a run, is in, the four words of the round
// are written; the last round of a knot also writes the nominal torque and
// the knot's flags word.
module differencer
  import rbd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,

  input  logic [55:0]           k_table,
  input  logic [5:0]            knots,

  input  logic                  round_start,
  input  logic [1:0]            round_index,
  input  logic [4:0]            round_knot,
  input  logic                  round_slot,
  input  logic [ROUND_BITS-1:0] round_cycle,

  input  logic [7:0]            tau_valid,
  input  logic [143:0]          tau_data,
  input  logic [2:0]            tau_joint,
  input  logic                  tau_slot,
  input  logic [7:0]            tau_sat,

  output logic                  write_valid,
  output logic                  write_memory,
  output logic [7:0]            write_address,
  output logic [127:0]          write_data,

  output logic                  knot_written,
  output logic [4:0]            written_location,
  output logic                  written_last
);

  localparam int COMMIT_CYCLE = 8;

  // slot table: knot and round of the run in each instance slot
  logic [4:0]  next_knot;
  logic [1:0]  next_round;
  logic        next_slot;
  logic [1:0][4:0] slot_knot;
  logic [1:0][1:0] slot_round;
  logic        next_clk;

  // first stage: differences
  logic [1:0]         lookup_round;
  logic [3:0]         a_valid;
  logic signed [18:0] a_difference [4];
  logic [3:0]         a_shift [4];
  logic [3:0]         a_sat;
  logic [2:0]         a_joint;
  logic               a_slot;
  logic               a_clk;

  // second stage: scaled entries
  logic [1:0][3:0][125:0] word;
  logic [1:0][3:0]    flag;
  logic [3:0]         done_flags;
  logic [3:0][125:0]  sequence_words;
  logic signed [29:0] scaled [4];
  logic [17:0]        entry [4];
  logic [3:0]         clipped;
  logic               run_done;
  logic               done_slot;

  // write sequence
  logic               sequence_active;
  logic [1:0]         sequence_step;
  logic               sequence_slot;
  logic [4:0]         sequence_knot;
  logic [1:0]         sequence_round;
  logic [14:0]        knot_flags;
  logic [14:0]        merged_flags;
  logic               sequence_clk;
  logic               flags_clk;

  // The slot entry is replaced a few cycles into the round, after the last
  // torque of the run that held the slot before.
  clock_gate u_next_gate (
    .clk(clk),
    .enable(round_start),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_knot <= round_knot;
    next_round <= round_index;
    next_slot <= round_slot;
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_clk;
    clock_gate u_slot_gate (
      .clk(clk),
      .enable((round_cycle == ROUND_BITS'(COMMIT_CYCLE)) & (next_slot == 1'(s))),
      .reset(reset),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );
    always_ff @(posedge slot_clk) begin
      slot_knot[s] <= next_knot;
      slot_round[s] <= next_round;
    end
  end

  // differences, with the nominal run passed through unscaled
  assign lookup_round = slot_round[tau_slot];

  clock_gate u_a_gate (
    .clk(clk),
    .enable(tau_valid[0]),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(a_clk)
  );

  for (genvar m = 0; m < 4; m++) begin : g_pair
    logic               nominal;
    logic signed [17:0] plus;
    logic signed [17:0] minus;
    logic [3:0]         column_k;
    assign nominal = (lookup_round == 2'd3) & (m == 2);
    assign plus = tau_data[36*m +: 18];
    assign minus = nominal ? 18'sd0 : tau_data[36*m+18 +: 18];
    assign column_k = k_table[4*{lookup_round, 2'(m)} +: 4];
    always_ff @(posedge a_clk) begin
      a_difference[m] <= 19'(plus) - 19'(minus);
      a_shift[m] <= nominal ? 4'd0 : column_k - 4'd1;
      a_sat[m] <= (tau_sat[2*m] & tau_valid[2*m]) | (tau_sat[2*m+1] & tau_valid[2*m+1]);
    end
  end

  always_ff @(posedge a_clk) begin
    a_joint <= tau_joint;
    a_slot <= tau_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= '0;
    end else begin
      a_valid <= {tau_valid[6], tau_valid[4], tau_valid[2], tau_valid[0]};
    end
  end

  // scale by 2^(k - 1) and saturate
  for (genvar m = 0; m < 4; m++) begin : g_scale
    assign scaled[m] = 30'(a_difference[m]) <<< a_shift[m];
    assign clipped[m] = (scaled[m] > 30'sd131071) | (scaled[m] < -30'sd131072);
    assign entry[m] = (scaled[m] > 30'sd131071) ? 18'h1ffff : ((scaled[m] < -30'sd131072) ? 18'h20000 : scaled[m][17:0]);
  end

  for (genvar s = 0; s < 2; s++) begin : g_word
    for (genvar j = 0; j < 7; j++) begin : g_joint
      logic entry_clk;
      clock_gate u_entry_gate (
        .clk(clk),
        .enable(a_valid[0] & (a_slot == 1'(s)) & (a_joint == 3'(j))),
        .reset(reset),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );
      for (genvar m = 0; m < 4; m++) begin : g_pair
        always_ff @(posedge entry_clk) begin
          word[s][m][18*j +: 18] <= entry[m];
        end
      end
    end

    // Column flag: any clipped entry, or either run's sticky clip at joint 0.
    logic flag_clk;
    clock_gate u_flag_gate (
      .clk(clk),
      .enable(a_valid[0] & (a_slot == 1'(s))),
      .reset(reset),
      .test_enable(test_enable),
      .gated_clk(flag_clk)
    );
    for (genvar m = 0; m < 4; m++) begin : g_flag
      always_ff @(posedge flag_clk) begin
        if (reset) begin
          flag[s][m] <= 1'b0;
        end else begin
          flag[s][m] <= ((a_joint == 3'd6) ? 1'b0 : flag[s][m]) | (a_valid[m] & (clipped[m] | ((a_joint == 3'd0) & a_sat[m])));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run_done <= 1'b0;
    end else begin
      run_done <= a_valid[0] & (a_joint == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= a_slot;
  end

  // write sequence: word 4r + step of the knot's location
  clock_gate u_sequence_gate (
    .clk(clk),
    .enable(run_done | sequence_active),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      sequence_active <= 1'b0;
      sequence_step <= '0;
    end else if (run_done) begin
      sequence_active <= 1'b1;
      sequence_step <= '0;
    end else begin
      sequence_active <= sequence_step != 2'd3;
      sequence_step <= sequence_step + 2'd1;
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (run_done) begin
      sequence_slot <= done_slot;
      sequence_knot <= slot_knot[done_slot];
      sequence_round <= slot_round[done_slot];
    end
  end

  // One index at a time: Icarus takes no two variable indices into a
  // packed array.
  assign done_flags = flag[done_slot];
  assign sequence_words = word[sequence_slot];

  always_comb begin
    merged_flags = (slot_round[done_slot] == 2'd0) ? 15'd0 : knot_flags;
    for (int m = 0; m < 4; m++) begin
      if (4 * slot_round[done_slot] + m < 15) begin
        merged_flags[4*slot_round[done_slot] + m] = merged_flags[4*slot_round[done_slot] + m] | done_flags[m];
      end
    end
  end

  clock_gate u_flags_gate (
    .clk(clk),
    .enable(run_done),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clk(flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (reset) begin
      knot_flags <= '0;
    end else begin
      knot_flags <= merged_flags;
    end
  end

  assign write_valid = sequence_active;
  assign write_memory = sequence_knot[4];
  assign write_address = {sequence_knot[3:0], sequence_round, sequence_step};
  assign write_data = ((sequence_round == 2'd3) & (sequence_step == 2'd3)) ? {113'd0, knot_flags} : {2'd0, sequence_words[sequence_step]};

  assign knot_written = sequence_active & (sequence_round == 2'd3) & (sequence_step == 2'd3);
  assign written_location = sequence_knot;
  assign written_last = {1'b0, sequence_knot} == knots - 6'd1;

endmodule
