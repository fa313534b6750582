// Recursion bound of every marked load, measured as the tile's own assertion does
module recursion_monitor
  import rbd_pkg::*;
(
  input logic                   core_clk,
  input logic                   reset,
  input logic                   reset_seen,
  input int                     cycle_count,
  input int                     written_at [2][SLOT_ENTRIES],
  input logic                   from_lane [2][SLOT_ENTRIES],
  input logic [UNITS-1:0]       chain_load_a,
  input logic [UNITS-1:0]       chain_load_b,
  input logic                   read_present_a,
  input logic                   read_present_b,
  input logic                   read_slot_a,
  input logic                   read_slot_b,
  input program_word_t          word,
  input logic                   round_begin
);

  int bound = 7;
  int loads = 0;
  int longest = 0;
  int over = 0;
  int round_start = 0;

  initial begin
    if (!$value$plusargs("recursion_bound=%d", bound))
      bound = 7;
  end

  // A load of the older slot belongs to the second round of its run.
  task automatic measure(string port, logic slot, logic [OFFSET_BITS-1:0] entry, logic older);
    int cycles;
    int run_cycle;
    run_cycle = cycle_count - round_start + (older ? II : 0);
    cycles = cycle_count - written_at[slot][entry] + 5;
    loads = loads + 1;
    if (cycles > longest)
      longest = cycles;
    if (cycles > bound)
      over = over + 1;
    $display("RECURSION load port %s entry %0d.%0d run cycle %0d cycle %0d cycles %0d%s", port, slot, entry,
             run_cycle, cycle_count, cycles, (cycles > bound) ? " ABOVE BOUND" : "");
  endtask

  // Same conditions as the tile's assertion, sampled before the edge's own writes
  always @(posedge core_clk) begin
    if (round_begin)
      round_start = cycle_count;
    if (reset_seen && !reset) begin
      if (|chain_load_a && read_present_a && from_lane[read_slot_a][word.ra])
        measure("A", read_slot_a, word.ra, word.ra_old);
      if (|chain_load_b && read_present_b && from_lane[read_slot_b][word.rb])
        measure("B", read_slot_b, word.rb, word.rb_old);
    end
  end

  final begin
    $display("RECURSION summary loads %0d maximum %0d bound %0d above %0d", loads, longest, bound, over);
  end

endmodule

bind rnea_tile recursion_monitor u_recursion_monitor (.*);
