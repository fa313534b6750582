// Rigid-body dynamics gradient unit: eight RNEA tiles fed from a central spine.
// The host loads knots and the link model, starts a horizon over the register
// ring, and drains one Jacobian block per knot. The broadcast bus and the
// torque buses are registered at the spine centre and at the quarter points,
// so every tile sees every beat in the same cycle.
module rbd_grad
  import rbd_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [127:0] load_data,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  localparam int JOB_BITS = 11;
  localparam int QUARTER_BITS = 8 + 128 + 4 * JOB_BITS;
  localparam int TAU_BITS = 18 + 3 + 1 + 1;

  // resets
  logic       core_reset_sync;
  logic [2:0] core_reset_pipe;
  logic       core_reset;
  logic       ring_reset;
  logic       core_reset_seen;
  logic       ring_reset_seen;

  // ring side
  logic [5:0]  ring_knots;
  logic        ring_buffer;
  logic [55:0] ring_k_table;
  logic        start_write;
  logic        start_pending;
  logic [18:0] ring_status;
  logic        ring_out_valid_node;

  // core configuration and status
  logic        start_request;
  logic [62:0] request_config;
  logic        take;
  logic        taken;
  logic [62:0] horizon_config;
  logic [5:0]  knots;
  logic        knot_buffer;
  logic [55:0] k_table;
  logic [18:0] core_status;

  // load port
  logic         load_ready_port;
  logic         load_open;
  logic [3:0]   load_target;
  logic         load_write;
  logic [1:0]   load_write_target;
  logic [7:0]   load_write_address;
  logic [63:0]  load_write_data;
  logic [7:0]   loads_done;
  logic         load_reject;

  // scheduler
  logic                  busy;
  logic                  horizon_active;
  logic [7:0]            horizons_done;
  logic                  round_start;
  logic                  round_flush;
  logic [1:0]            round_index;
  logic [4:0]            round_knot;
  logic                  round_slot;
  logic [ROUND_BITS-1:0] round_cycle;
  logic                  fill_start;
  logic [4:0]            fill_knot;

  // feeder and memories
  logic               preload_ready;
  logic               knot_read;
  logic               knot_read_buffer;
  logic [7:0]         knot_read_address;
  logic [63:0]        knot_read_data [2];
  logic               link_read;
  logic [6:0]         link_read_address;
  logic [63:0]        link_read_data;
  logic               angle_valid;
  logic signed [18:0] angle;
  logic               result_valid;
  logic [17:0]        result_cosine;
  logic [17:0]        result_sine;

  // broadcast bus
  logic         centre_valid;
  logic [7:0]   centre_tag;
  logic [127:0] centre_data;
  logic [87:0]  centre_jobs;
  logic [QUARTER_BITS-1:0] west_in;
  logic [QUARTER_BITS-1:0] east_in;
  logic [QUARTER_BITS-1:0] west_out;
  logic [QUARTER_BITS-1:0] east_out;
  logic         west_valid;
  logic         east_valid;

  // torques
  logic [7:0]          tile_tau_valid;
  logic [TAU_BITS-1:0] tile_tau [8];
  logic [7:0]          tau_valid;
  logic [7:0][TAU_BITS-1:0] tau;
  logic [143:0]        tau_data;
  logic [7:0]          tau_sat;
  logic                tau_west_clk;
  logic                tau_east_clk;

  // Jacobian memories
  logic         jac_write;
  logic         jac_write_memory;
  logic [7:0]   jac_write_address;
  logic [127:0] jac_write_data;
  logic         knot_written;
  logic [4:0]   written_location;
  logic         written_last;
  logic         jac_read;
  logic         jac_read_memory;
  logic [7:0]   jac_read_address;
  logic [127:0] jac_read_data [2];
  logic [31:0]  location_full;
  logic         drain_valid_port;
  logic [1:0]   jac_enable;
  logic [1:0]   jac_write_held;
  logic [7:0]   jac_address;

  // memory ports and tile buses
  logic [1:0]   knot_write;
  logic [1:0]   knot_enable;
  logic [7:0]   knot_address [2];
  logic         link_write;
  logic [6:0]   link_address;
  logic [7:0]   tile_bcast_valid;
  logic [7:0]   tile_bcast_tag [8];
  logic [127:0] tile_bcast_data [8];
  logic [10:0]  tile_job [8];

  // core reset: synchronizer, then three stages to the tiles and the spine
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .reset(core_reset_sync)
  );

  always_ff @(posedge core_clk) begin
    core_reset_pipe <= {core_reset_pipe[1:0], core_reset_sync};
  end

  assign core_reset = core_reset_pipe[2];

  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .reset(ring_reset)
  );

  // each domain's reset seen from the other, to clear the crossings
  sync_2ff u_core_reset_seen (
    .clk(ring_clk),
    .d(core_reset),
    .q(core_reset_seen)
  );

  sync_2ff u_ring_reset_seen (
    .clk(core_clk),
    .d(ring_reset),
    .q(ring_reset_seen)
  );

  // register ring
  ring_node u_ring_node (
    .clk(ring_clk),
    .reset(ring_reset),
    .test_enable(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid_node),
    .ring_out_data(ring_out_data),
    .config_knots(ring_knots),
    .config_buffer(ring_buffer),
    .k_table(ring_k_table),
    .start_write(start_write),
    .start_pending(start_pending),
    .core_status(ring_status[17:0])
  );

  assign ring_out_valid = ring_out_valid_node & !ring_reset;

  config_crossing #(
    .WIDTH(63)
  ) u_config_crossing (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_reset_seen(core_reset_seen),
    .test_enable(scan_en),
    .start(start_write),
    .config_in({ring_k_table, ring_buffer, ring_knots}),
    .status_taken(ring_status[18]),
    .pending(start_pending),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .ring_reset_seen(ring_reset_seen),
    .start_request(start_request),
    .request_config(request_config),
    .take(take),
    .taken(taken),
    .config_out(horizon_config)
  );

  assign knots = horizon_config[5:0];
  assign knot_buffer = horizon_config[6];
  assign k_table = horizon_config[62:7];

  assign core_status = {taken, load_reject, loads_done, horizons_done, busy};

  status_crossing #(
    .WIDTH(19)
  ) u_status_crossing (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .ring_reset_seen(ring_reset_seen),
    .test_enable(scan_en),
    .status_in(core_status),
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_reset_seen(core_reset_seen),
    .status_out(ring_status)
  );

  // load port and memory writes
  load_port u_load_port (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .load_valid(load_valid),
    .load_ready(load_ready_port),
    .load_data(load_data),
    .horizon_active(horizon_active),
    .horizon_buffer(knot_buffer),
    .load_open(load_open),
    .load_target(load_target),
    .write_valid(load_write),
    .write_target(load_write_target),
    .write_address(load_write_address),
    .write_data(load_write_data),
    .loads_done(loads_done),
    .load_reject(load_reject)
  );

  // The ready output drops with the asynchronous reset, before the pipeline
  // has reset the port itself.
  assign load_ready = load_ready_port & !core_reset_sync;

  // horizon control
  batch_sched u_batch_sched (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .start_request(start_request),
    .request_buffer(request_config[6]),
    .load_open(load_open),
    .load_target(load_target),
    .take(take),
    .knots(knots),
    .preload_ready(preload_ready),
    .location_full(location_full),
    .knot_written(knot_written),
    .written_location(written_location),
    .busy(busy),
    .horizon_active(horizon_active),
    .horizons_done(horizons_done),
    .round_start(round_start),
    .round_flush(round_flush),
    .round_index(round_index),
    .round_knot(round_knot),
    .round_slot(round_slot),
    .round_cycle(round_cycle),
    .fill_start(fill_start),
    .fill_knot(fill_knot)
  );

  feeder u_feeder (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .k_table(k_table),
    .knot_buffer(knot_buffer),
    .round_start(round_start),
    .round_flush(round_flush),
    .round_index(round_index),
    .round_slot(round_slot),
    .round_cycle(round_cycle),
    .fill_start(fill_start),
    .fill_knot(fill_knot),
    .preload_ready(preload_ready),
    .knot_read(knot_read),
    .knot_read_buffer(knot_read_buffer),
    .knot_read_address(knot_read_address),
    .knot_read_data_0(knot_read_data[0]),
    .knot_read_data_1(knot_read_data[1]),
    .link_read(link_read),
    .link_read_address(link_read_address),
    .link_read_data(link_read_data),
    .angle_valid(angle_valid),
    .angle(angle),
    .result_valid(result_valid),
    .result_cosine(result_cosine),
    .result_sine(result_sine),
    .bcast_valid(centre_valid),
    .bcast_tag(centre_tag),
    .bcast_data(centre_data),
    .bcast_jobs(centre_jobs)
  );

  cordic u_cordic (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .angle_valid(angle_valid),
    .angle(angle),
    .result_valid(result_valid),
    .cosine(result_cosine),
    .sine(result_sine)
  );

  // knot and link memories
  assign knot_write[0] = load_write & (load_write_target == 2'd0);
  assign knot_write[1] = load_write & (load_write_target == 2'd1);
  assign link_write = load_write & (load_write_target == 2'd2);
  assign knot_enable[0] = knot_write[0] | (knot_read & !knot_read_buffer);
  assign knot_enable[1] = knot_write[1] | (knot_read & knot_read_buffer);
  assign knot_address[0] = knot_write[0] ? load_write_address : knot_read_address;
  assign knot_address[1] = knot_write[1] ? load_write_address : knot_read_address;

  // A load may write the link memory in the tail of a flush round, after the
  // horizon has ended; the constant read it displaces feeds no run.
  assign link_address = link_write ? load_write_address[6:0] : link_read_address;

  sram_256x64 u_knot_mem0 (
    .clk(core_clk),
    .enable(knot_enable[0]),
    .write(knot_write[0]),
    .address(knot_address[0]),
    .write_data(load_write_data),
    .read_data(knot_read_data[0])
  );

  sram_256x64 u_knot_mem1 (
    .clk(core_clk),
    .enable(knot_enable[1]),
    .write(knot_write[1]),
    .address(knot_address[1]),
    .write_data(load_write_data),
    .read_data(knot_read_data[1])
  );

  sram_128x64 u_link_mem (
    .clk(core_clk),
    .enable(link_write | link_read),
    .write(link_write),
    .address(link_address),
    .write_data(load_write_data),
    .read_data(link_read_data)
  );

  // broadcast quarter stages, west for tiles 0, 1, 4, 5 and east for 2, 3, 6, 7
  assign west_in = {centre_jobs[5*JOB_BITS +: JOB_BITS], centre_jobs[4*JOB_BITS +: JOB_BITS], centre_jobs[1*JOB_BITS +: JOB_BITS], centre_jobs[0 +: JOB_BITS], centre_tag, centre_data};
  assign east_in = {centre_jobs[7*JOB_BITS +: JOB_BITS], centre_jobs[6*JOB_BITS +: JOB_BITS], centre_jobs[3*JOB_BITS +: JOB_BITS], centre_jobs[2*JOB_BITS +: JOB_BITS], centre_tag, centre_data};

  bus_stage #(
    .WIDTH(QUARTER_BITS)
  ) u_west_stage (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .valid_in(centre_valid),
    .data_in(west_in),
    .valid_out(west_valid),
    .data_out(west_out)
  );

  bus_stage #(
    .WIDTH(QUARTER_BITS)
  ) u_east_stage (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .valid_in(centre_valid),
    .data_in(east_in),
    .valid_out(east_valid),
    .data_out(east_out)
  );

  // tiles
  for (genvar t = 0; t < 8; t++) begin : g_tile_bus
    localparam int SLOT = (t % 4 < 2) ? ((t < 4) ? t : t - 2) : ((t < 4) ? t - 2 : t - 4);
    localparam bit EAST = (t % 4) >= 2;
    assign tile_bcast_valid[t] = EAST ? east_valid : west_valid;
    assign tile_bcast_tag[t] = EAST ? east_out[135:128] : west_out[135:128];
    assign tile_bcast_data[t] = EAST ? east_out[127:0] : west_out[127:0];
    assign tile_job[t] = EAST ? east_out[136 + SLOT*JOB_BITS +: JOB_BITS] : west_out[136 + SLOT*JOB_BITS +: JOB_BITS];
  end

  rnea_tile u_tile0 (
    .core_clk(core_clk),
    .core_rst_n(!core_reset),
    .bcast_valid(tile_bcast_valid[0]),
    .bcast_tag(tile_bcast_tag[0]),
    .bcast_data(tile_bcast_data[0]),
    .job_valid(tile_job[0][10]),
    .job_index(tile_job[0][9:6]),
    .job_sign(tile_job[0][5]),
    .job_k(tile_job[0][4:1]),
    .job_slot(tile_job[0][0]),
    .tau_valid(tile_tau_valid[0]),
    .tau_data(tile_tau[0][22:5]),
    .tau_joint(tile_tau[0][4:2]),
    .tau_slot(tile_tau[0][1]),
    .tau_sat(tile_tau[0][0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  rnea_tile u_tile1 (
    .core_clk(core_clk),
    .core_rst_n(!core_reset),
    .bcast_valid(tile_bcast_valid[1]),
    .bcast_tag(tile_bcast_tag[1]),
    .bcast_data(tile_bcast_data[1]),
    .job_valid(tile_job[1][10]),
    .job_index(tile_job[1][9:6]),
    .job_sign(tile_job[1][5]),
    .job_k(tile_job[1][4:1]),
    .job_slot(tile_job[1][0]),
    .tau_valid(tile_tau_valid[1]),
    .tau_data(tile_tau[1][22:5]),
    .tau_joint(tile_tau[1][4:2]),
    .tau_slot(tile_tau[1][1]),
    .tau_sat(tile_tau[1][0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  rnea_tile u_tile2 (
    .core_clk(core_clk),
    .core_rst_n(!core_reset),
    .bcast_valid(tile_bcast_valid[2]),
    .bcast_tag(tile_bcast_tag[2]),
    .bcast_data(tile_bcast_data[2]),
    .job_valid(tile_job[2][10]),
    .job_index(tile_job[2][9:6]),
    .job_sign(tile_job[2][5]),
    .job_k(tile_job[2][4:1]),
    .job_slot(tile_job[2][0]),
    .tau_valid(tile_tau_valid[2]),
    .tau_data(tile_tau[2][22:5]),
    .tau_joint(tile_tau[2][4:2]),
    .tau_slot(tile_tau[2][1]),
    .tau_sat(tile_tau[2][0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  rnea_tile u_tile3 (
    .core_clk(core_clk),
    .core_rst_n(!core_reset),
    .bcast_valid(tile_bcast_valid[3]),
    .bcast_tag(tile_bcast_tag[3]),
    .bcast_data(tile_bcast_data[3]),
    .job_valid(tile_job[3][10]),
    .job_index(tile_job[3][9:6]),
    .job_sign(tile_job[3][5]),
    .job_k(tile_job[3][4:1]),
    .job_slot(tile_job[3][0]),
    .tau_valid(tile_tau_valid[3]),
    .tau_data(tile_tau[3][22:5]),
    .tau_joint(tile_tau[3][4:2]),
    .tau_slot(tile_tau[3][1]),
    .tau_sat(tile_tau[3][0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  rnea_tile u_tile4 (
    .core_clk(core_clk),
    .core_rst_n(!core_reset),
    .bcast_valid(tile_bcast_valid[4]),
    .bcast_tag(tile_bcast_tag[4]),
    .bcast_data(tile_bcast_data[4]),
    .job_valid(tile_job[4][10]),
    .job_index(tile_job[4][9:6]),
    .job_sign(tile_job[4][5]),
    .job_k(tile_job[4][4:1]),
    .job_slot(tile_job[4][0]),
    .tau_valid(tile_tau_valid[4]),
    .tau_data(tile_tau[4][22:5]),
    .tau_joint(tile_tau[4][4:2]),
    .tau_slot(tile_tau[4][1]),
    .tau_sat(tile_tau[4][0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );

  rnea_tile u_tile5 (
    .core_clk(core_clk),
    .core_rst_n(!core_reset),
    .bcast_valid(tile_bcast_valid[5]),
    .bcast_tag(tile_bcast_tag[5]),
    .bcast_data(tile_bcast_data[5]),
    .job_valid(tile_job[5][10]),
    .job_index(tile_job[5][9:6]),
    .job_sign(tile_job[5][5]),
    .job_k(tile_job[5][4:1]),
    .job_slot(tile_job[5][0]),
    .tau_valid(tile_tau_valid[5]),
    .tau_data(tile_tau[5][22:5]),
    .tau_joint(tile_tau[5][4:2]),
    .tau_slot(tile_tau[5][1]),
    .tau_sat(tile_tau[5][0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10])
  );

  rnea_tile u_tile6 (
    .core_clk(core_clk),
    .core_rst_n(!core_reset),
    .bcast_valid(tile_bcast_valid[6]),
    .bcast_tag(tile_bcast_tag[6]),
    .bcast_data(tile_bcast_data[6]),
    .job_valid(tile_job[6][10]),
    .job_index(tile_job[6][9:6]),
    .job_sign(tile_job[6][5]),
    .job_k(tile_job[6][4:1]),
    .job_slot(tile_job[6][0]),
    .tau_valid(tile_tau_valid[6]),
    .tau_data(tile_tau[6][22:5]),
    .tau_joint(tile_tau[6][4:2]),
    .tau_slot(tile_tau[6][1]),
    .tau_sat(tile_tau[6][0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12])
  );

  rnea_tile u_tile7 (
    .core_clk(core_clk),
    .core_rst_n(!core_reset),
    .bcast_valid(tile_bcast_valid[7]),
    .bcast_tag(tile_bcast_tag[7]),
    .bcast_data(tile_bcast_data[7]),
    .job_valid(tile_job[7][10]),
    .job_index(tile_job[7][9:6]),
    .job_sign(tile_job[7][5]),
    .job_k(tile_job[7][4:1]),
    .job_slot(tile_job[7][0]),
    .tau_valid(tile_tau_valid[7]),
    .tau_data(tile_tau[7][22:5]),
    .tau_joint(tile_tau[7][4:2]),
    .tau_slot(tile_tau[7][1]),
    .tau_sat(tile_tau[7][0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14])
  );

  // torque quarter stages
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tau_valid <= '0;
    end else begin
      tau_valid <= tile_tau_valid;
    end
  end

  clock_gate u_tau_west_gate (
    .clk(core_clk),
    .enable(tile_tau_valid[0] | tile_tau_valid[1] | tile_tau_valid[4] | tile_tau_valid[5]),
    .reset(core_reset),
    .test_enable(scan_en),
    .gated_clk(tau_west_clk)
  );

  clock_gate u_tau_east_gate (
    .clk(core_clk),
    .enable(tile_tau_valid[2] | tile_tau_valid[3] | tile_tau_valid[6] | tile_tau_valid[7]),
    .reset(core_reset),
    .test_enable(scan_en),
    .gated_clk(tau_east_clk)
  );

  always_ff @(posedge tau_west_clk) begin
    tau[0] <= tile_tau[0];
    tau[1] <= tile_tau[1];
    tau[4] <= tile_tau[4];
    tau[5] <= tile_tau[5];
  end

  always_ff @(posedge tau_east_clk) begin
    tau[2] <= tile_tau[2];
    tau[3] <= tile_tau[3];
    tau[6] <= tile_tau[6];
    tau[7] <= tile_tau[7];
  end

  for (genvar t = 0; t < 8; t++) begin : g_tau
    assign tau_data[18*t +: 18] = tau[t][22:5];
    assign tau_sat[t] = tau[t][0];
  end

  // differencer and Jacobian memories
  differencer u_differencer (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .k_table(k_table),
    .knots(knots),
    .round_start(round_start),
    .round_index(round_index),
    .round_knot(round_knot),
    .round_slot(round_slot),
    .round_cycle(round_cycle),
    .tau_valid(tau_valid),
    .tau_data(tau_data),
    .tau_joint(tau[0][4:2]),
    .tau_slot(tau[0][1]),
    .tau_sat(tau_sat),
    .write_valid(jac_write),
    .write_memory(jac_write_memory),
    .write_address(jac_write_address),
    .write_data(jac_write_data),
    .knot_written(knot_written),
    .written_location(written_location),
    .written_last(written_last)
  );

  assign jac_enable[0] = (jac_write & !jac_write_memory) | (jac_read & !jac_read_memory);
  assign jac_enable[1] = (jac_write & jac_write_memory) | (jac_read & jac_read_memory);
  assign jac_address = jac_write ? jac_write_address : jac_read_address;

  // Each write is held for a cycle beside its memory and then takes the
  // memory's port, so the drain port waits for held writes as well.
  sram_256x128 #(
    .WRITE_STAGE(1'b1)
  ) u_jac_mem0 (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .enable(jac_enable[0]),
    .write(jac_write & !jac_write_memory),
    .address(jac_address),
    .write_data(jac_write_data),
    .read_data(jac_read_data[0]),
    .write_held(jac_write_held[0])
  );

  sram_256x128 #(
    .WRITE_STAGE(1'b1)
  ) u_jac_mem1 (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .enable(jac_enable[1]),
    .write(jac_write & jac_write_memory),
    .address(jac_address),
    .write_data(jac_write_data),
    .read_data(jac_read_data[1]),
    .write_held(jac_write_held[1])
  );

  // drain port
  drain_port u_drain_port (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .drain_valid(drain_valid_port),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .knot_written(knot_written),
    .written_location(written_location),
    .written_last(written_last),
    .write_active(jac_write | (|jac_write_held)),
    .read_enable(jac_read),
    .read_memory(jac_read_memory),
    .read_address(jac_read_address),
    .read_data_0(jac_read_data[0]),
    .read_data_1(jac_read_data[1]),
    .location_full(location_full)
  );

  assign drain_valid = drain_valid_port & !core_reset_sync;

  // top chains on ports 16 to 18, stitched by the flow
  assign scan_out[18:16] = '0;

endmodule
