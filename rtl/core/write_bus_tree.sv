// ============================================================================
// write_bus_tree.sv : registered fan-out of write beats
// ============================================================================

module write_bus_tree
  import raid_pkg::*;
#(
  parameter int MEMBERS = 13
) (
  input  logic                     clk,
  input  logic                     rst,
  input  write_beat_t              beat,

  output logic [MEMBERS-1:0]       wbuf_write,
  output logic [MEMBERS-1:0][8:0]  wbuf_word,
  output logic [MEMBERS-1:0][71:0] wbuf_data,
  output write_beat_t [ACCUMULATORS-1:0] accumulator_beat
);

  // Beats reach every leaf two cycles after they enter: one group stage and
  // one leaf stage. Members 0 to 8 sit on the top, 9, 10 and 12 on the right
  // and 11 at the bottom. Each group of neighbouring members has its own copy
  // of the beat, so no copy has to span a whole edge.

  // --------------------------------------------------------------------------
  // Group stage
  // --------------------------------------------------------------------------
  // Groups: top members 0 to 2, 3 to 5 and 6 to 8, right 9, 10 and 12,
  // bottom 11
  localparam int GROUPS = 5;

  function automatic int group_of(input int index);
    if (index <= 2)       return 0;
    else if (index <= 5)  return 1;
    else if (index <= 8)  return 2;
    else if (index == 11) return 4;
    else                  return 3;
  endfunction

  // Member leaves use only the member, word and data fields
  /* verilator lint_off UNUSEDSIGNAL */
  write_beat_t [GROUPS-1:0] group_beat;
  /* verilator lint_on UNUSEDSIGNAL */
  write_beat_t core_beat;

  for (genvar g = 0; g < GROUPS; g++) begin : group_copy
    always_ff @(posedge clk) begin
      group_beat[g] <= beat;
      if (rst) group_beat[g].valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    core_beat <= beat;
    if (rst) core_beat.valid <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Leaf stage
  // --------------------------------------------------------------------------
  for (genvar m = 0; m < MEMBERS; m++) begin : leaf
    localparam int GROUP = group_of(m);

    always_ff @(posedge clk) begin
      wbuf_write[m] <= !rst && group_beat[GROUP].valid && group_beat[GROUP].member == 4'(m);
      wbuf_word[m]  <= group_beat[GROUP].word;
      wbuf_data[m]  <= group_beat[GROUP].data;
    end
  end

  for (genvar a = 0; a < ACCUMULATORS; a++) begin : accumulator_leaf
    always_ff @(posedge clk) begin
      accumulator_beat[a]       <= core_beat;
      accumulator_beat[a].valid <= !rst && core_beat.valid && core_beat.accumulator == 2'(a);
    end
  end

endmodule
