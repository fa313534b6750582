// Wrapper of the fakeram_256x128 macro, with an optional register stage for writes
module sram_256x128 #(
  parameter bit WRITE_STAGE = 1'b0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  output logic         write_held
);

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_data;

  if (WRITE_STAGE) begin : g_write_stage
    logic         reset_seen = 1'b0;
    logic [7:0]   held_address;
    logic [127:0] held_data;
    logic         held_clk;

    // A write reaches the macro one cycle late, from flops beside it, so
    // that the macro's setup is not at the end of the writer's logic. The
    // held write takes the port in that cycle, and the reader must wait for
    // it (write_held).
    always_ff @(posedge clk) begin
      if (reset) begin
        write_held <= 1'b0;
      end else begin
        write_held <= enable & write;
      end
    end

    clock_gate u_held_gate (
      .clk(clk),
      .enable(enable & write),
      .reset(reset),
      .test_enable(test_enable),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_address <= address;
      held_data <= write_data;
    end

    assign macro_enable = write_held | (enable & !write);
    assign macro_write = write_held;
    assign macro_address = write_held ? held_address : address;
    assign macro_data = held_data;

    // Checks start after the first reset, because gate-level runs begin from
    // random register states.
    always_ff @(posedge clk) begin
      if (reset) begin
        reset_seen <= 1'b1;
      end
    end

    // no read in a held-write cycle
    always_ff @(posedge clk) begin
      if (reset_seen && !reset) begin
        assert (!(write_held && enable && !write))
          else $error("read of word %0d while the write of word %0d is held%s", address, held_address, (address == held_address) ? ", same word" : "");
      end
    end
  end else begin : g_direct
    assign macro_enable = enable;
    assign macro_write = write;
    assign macro_address = address;
    assign macro_data = write_data;
    assign write_held = 1'b0;
  end

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(macro_write),
    .addr_in(macro_address),
    .wd_in(macro_data),
    .rd_out(read_data)
  );

endmodule
