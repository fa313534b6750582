// Pipelined CORDIC: cosine and sine of a Q12 angle, one angle a cycle.
// The angle is first reduced by the nearest multiple of pi/2, the remainder is
// rotated in sixteen stages of one iteration each (Q16, 20 bits), and the
// quadrant is restored before rounding to Q12.
module cordic (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,
  input  logic               angle_valid,
  input  logic signed [18:0] angle,
  output logic               result_valid,
  output logic signed [17:0] cosine,
  output logic signed [17:0] sine
);

  localparam int ITERATIONS = 16;
  localparam int STAGES = ITERATIONS + 5;
  localparam logic signed [19:0] INVERSE_GAIN = 20'sd39797;
  // atan(2^-i) in Q16, entry i in bits [20i+19:20i]
  localparam logic [20*ITERATIONS-1:0] ATAN = {
    20'd2, 20'd4, 20'd8, 20'd16, 20'd32, 20'd64,
    20'd128, 20'd256, 20'd512, 20'd1024, 20'd2047, 20'd4091,
    20'd8150, 20'd16055, 20'd30386, 20'd51472
  };

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] stage_clk;

  logic signed [18:0] angle_in;
  logic signed [18:0] angle_product;
  logic signed [18:0] angle_reduce;
  logic signed [35:0] product_high;
  logic signed [35:0] product_low;
  logic signed [35:0] product_sum;
  logic signed [7:0]  quadrant_count;
  logic signed [25:0] scaled_angle;
  logic signed [25:0] quadrant_angle;
  logic signed [25:0] remainder;

  // The stage registers are packed, so that each element stays a register on
  // its own stage's gated clock rather than a memory word. Packed elements
  // are unsigned, so the stages read them through signed copies.
  logic [ITERATIONS:0][19:0] x;
  logic [ITERATIONS:0][19:0] y;
  logic [ITERATIONS:0][19:0] z;
  logic [ITERATIONS:0][1:0]  quadrant;
  logic signed [19:0]        x_last;
  logic signed [19:0]        y_last;

  logic signed [20:0] cosine_q16;
  logic signed [20:0] sine_q16;
  logic signed [20:0] cosine_rounded;
  logic signed [20:0] sine_rounded;

  // valid pipeline and one gate a stage
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], angle_valid};
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    logic stage_enable;
    if (stage == 0) begin : g_first
      assign stage_enable = angle_valid;
    end else begin : g_next
      assign stage_enable = valid[stage-1];
    end
    clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable),
      .reset(reset),
      .test_enable(test_enable),
      .gated_clk(stage_clk[stage])
    );
  end

  // input register
  always_ff @(posedge stage_clk[0]) begin
    angle_in <= angle;
  end

  // angle times 2/pi in Q16 (41722 = 2^15 + 2^13 + 2^9 + 2^8 - 2^3 + 2^1)
  always_ff @(posedge stage_clk[1]) begin
    product_high <= (36'(angle_in) <<< 15) + (36'(angle_in) <<< 13) + (36'(angle_in) <<< 9);
    product_low <= (36'(angle_in) <<< 8) - (36'(angle_in) <<< 3) + (36'(angle_in) <<< 1);
    angle_product <= angle_in;
  end

  // nearest quadrant count, rounded at bit 28
  assign product_sum = product_high + product_low + 36'sd134217728;

  always_ff @(posedge stage_clk[2]) begin
    quadrant_count <= product_sum[35:28];
    angle_reduce <= angle_product;
  end

  // remainder in Q16 (102944 = 2^16 + 2^15 + 2^12 + 2^9 + 2^5)
  assign scaled_angle = 26'(angle_reduce) <<< 4;
  assign quadrant_angle = (26'(quadrant_count) <<< 16) + (26'(quadrant_count) <<< 15) + (26'(quadrant_count) <<< 12) + (26'(quadrant_count) <<< 9) + (26'(quadrant_count) <<< 5);
  assign remainder = scaled_angle - quadrant_angle;

  always_ff @(posedge stage_clk[3]) begin
    x[0] <= INVERSE_GAIN;
    y[0] <= '0;
    z[0] <= remainder[19:0];
    quadrant[0] <= quadrant_count[1:0];
  end

  // rotation stages
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic signed [19:0] x_in;
    logic signed [19:0] y_in;
    logic signed [19:0] z_in;
    logic               rotate_up;
    assign x_in = $signed(x[i]);
    assign y_in = $signed(y[i]);
    assign z_in = $signed(z[i]);
    assign rotate_up = !z_in[19];
    always_ff @(posedge stage_clk[i+4]) begin
      x[i+1] <= rotate_up ? x_in - (y_in >>> i) : x_in + (y_in >>> i);
      y[i+1] <= rotate_up ? y_in + (x_in >>> i) : y_in - (x_in >>> i);
      z[i+1] <= rotate_up ? z_in - $signed(ATAN[20*i+:20]) : z_in + $signed(ATAN[20*i+:20]);
      quadrant[i+1] <= quadrant[i];
    end
  end

  // quadrant restore and round to Q12
  assign x_last = $signed(x[ITERATIONS]);
  assign y_last = $signed(y[ITERATIONS]);

  always_comb begin
    case (quadrant[ITERATIONS])
      2'd0: begin
        cosine_q16 = 21'(x_last);
        sine_q16 = 21'(y_last);
      end
      2'd1: begin
        cosine_q16 = -21'(y_last);
        sine_q16 = 21'(x_last);
      end
      2'd2: begin
        cosine_q16 = -21'(x_last);
        sine_q16 = -21'(y_last);
      end
      default: begin
        cosine_q16 = 21'(y_last);
        sine_q16 = -21'(x_last);
      end
    endcase
  end

  assign cosine_rounded = (cosine_q16 + 21'sd7 + signed'(21'(cosine_q16[4]))) >>> 4;
  assign sine_rounded = (sine_q16 + 21'sd7 + signed'(21'(sine_q16[4]))) >>> 4;

  always_ff @(posedge stage_clk[STAGES-1]) begin
    cosine <= cosine_rounded[17:0];
    sine <= sine_rounded[17:0];
  end

  assign result_valid = valid[STAGES-1];

endmodule
