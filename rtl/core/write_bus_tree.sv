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

  // Beats reach every leaf two cycles after they enter: one side stage and
  // one leaf stage. Members 0 to 8 sit on the top, 9, 10 and 12 on the right
  // and 11 at the bottom, so each side has its own copy of the beat.

  // --------------------------------------------------------------------------
  // Side stage
  // --------------------------------------------------------------------------
  // Member leaves use only the member, word and data fields
  /* verilator lint_off UNUSEDSIGNAL */
  write_beat_t top_beat;
  write_beat_t right_beat;
  write_beat_t bottom_beat;
  /* verilator lint_on UNUSEDSIGNAL */
  write_beat_t core_beat;

  always_ff @(posedge clk) begin
    top_beat    <= beat;
    right_beat  <= beat;
    bottom_beat <= beat;
    core_beat   <= beat;
    if (rst) begin
      top_beat.valid    <= 1'b0;
      right_beat.valid  <= 1'b0;
      bottom_beat.valid <= 1'b0;
      core_beat.valid   <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Leaf stage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int m = 0; m < MEMBERS; m++) begin
      if (m <= 8) begin
        wbuf_write[m] <= !rst && top_beat.valid && top_beat.member == 4'(m);
        wbuf_word[m]  <= top_beat.word;
        wbuf_data[m]  <= top_beat.data;
      end else if (m == 11) begin
        wbuf_write[m] <= !rst && bottom_beat.valid && bottom_beat.member == 4'(m);
        wbuf_word[m]  <= bottom_beat.word;
        wbuf_data[m]  <= bottom_beat.data;
      end else begin
        wbuf_write[m] <= !rst && right_beat.valid && right_beat.member == 4'(m);
        wbuf_word[m]  <= right_beat.word;
        wbuf_data[m]  <= right_beat.data;
      end
    end
  end

  for (genvar a = 0; a < ACCUMULATORS; a++) begin : accumulator_leaf
    always_ff @(posedge clk) begin
      accumulator_beat[a]       <= core_beat;
      accumulator_beat[a].valid <= !rst && core_beat.valid && core_beat.accumulator == 2'(a);
    end
  end

endmodule
