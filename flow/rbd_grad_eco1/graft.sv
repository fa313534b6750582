// Logic that ECO 1 adds to the routed top, with its ports on nets found there
module eco1_graft (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // port conditions, as the partners see them
  input  logic        load_valid,
  input  logic        load_ready,
  input  logic        drain_valid,
  input  logic        drain_ready,
  input  logic        horizon_end,

  // status crossing, core side
  input  logic        hold_clk,
  input  logic        request_n,
  input  logic        acknowledge_seen_n,
  input  logic        ring_reset_seen_n,
  input  logic        send,
  input  logic        request_next,
  output logic        send_eco,
  output logic        request_next_eco,

  // status crossing, ring side, and the ring node's response
  input  logic        status_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic        in_valid_n,
  input  logic        armed_n,
  input  logic        previous_valid_n,
  input  logic        own_message_n,
  input  logic [1:0]  command_n,
  input  logic [2:0]  byte_count_n,
  input  logic [7:0]  in_data_n,
  input  logic [15:0] response_next,
  output logic [15:0] response_next_eco
);

  logic [15:0] load_snapshot;
  logic [15:0] drain_snapshot;
  logic [31:0] hold;
  logic [31:0] status_out;
  logic        changed;
  logic        open;
  logic [7:0]  in_data;
  logic        read_done;

  port_wait u_port_wait (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .load_wait(load_valid & !load_ready),
    .drain_wait(drain_valid & !drain_ready),
    .horizon_end(horizon_end),
    .load_snapshot(load_snapshot),
    .drain_snapshot(drain_snapshot)
  );

  // status word bits 19 to 50: hold registers on the crossing's own gate
  always_ff @(posedge hold_clk) begin
    hold <= {drain_snapshot, load_snapshot};
  end

  // The released send condition compares bits 0 to 18. The new bits add to
  // both the gate's enable and the request's next state, which the netlist
  // computes apart.
  assign changed = |(hold ^ {drain_snapshot, load_snapshot});
  assign open = request_n & acknowledge_seen_n & !core_reset & ring_reset_seen_n;
  assign send_eco = send | (open & changed);
  assign request_next_eco = request_next | (open & changed);

  always_ff @(posedge status_clk) begin
    if (ring_reset) begin
      status_out <= '0;
    end else begin
      status_out <= hold;
    end
  end

  // LOAD_WAIT and DRAIN_WAIT into response bits 8 to 23, where the
  // released read value of an unlisted register is 0. The node's read_done
  // is merged into other logic in the netlist, so it is formed again from
  // the framing registers: a read's second byte in the input register, with
  // the ring's valid low behind it.
  assign in_data = ~in_data_n;
  assign read_done = !in_valid_n & !armed_n & !ring_in_valid & !previous_valid_n & !own_message_n
    & (command_n == 2'b01) & (byte_count_n == 3'b110) & !ring_reset;

  always_comb begin
    response_next_eco = response_next;
    if (read_done & (in_data == 8'h05)) begin
      response_next_eco = response_next | status_out[15:0];
    end else if (read_done & (in_data == 8'h06)) begin
      response_next_eco = response_next | status_out[31:16];
    end
  end

endmodule
