// ============================================================================
// member_status_broadcast.sv : rotating broadcast of member status words
// ============================================================================

module member_status_broadcast #(
  parameter int MEMBERS = 13
) (
  input  logic                      clk,
  input  logic                      rst,

  // Member status, core side of each member controller
  input  logic [MEMBERS-1:0]        member_ready,
  input  logic [MEMBERS-1:0]        member_present,
  input  logic [MEMBERS-1:0][31:0]  member_sec_count,
  input  logic [MEMBERS-1:0][15:0]  member_crc_errors,
  input  logic [MEMBERS-1:0][15:0]  member_timeouts,

  // One member per cycle, written into each reader's own copy
  output logic                      status_valid,
  output logic [3:0]                status_member,
  output logic                      status_present,
  output logic [31:0]               status_sec_count,
  output logic [15:0]               status_crc_errors,
  output logic [15:0]               status_timeouts,

  // Ready and present, raised only once the copies hold the matching word
  output logic [MEMBERS-1:0]        paired_ready,
  output logic [MEMBERS-1:0]        paired_present
);

  localparam int WORD_BITS = 2 + 32 + 16 + 16;
  localparam int GROUPS    = 5;

  // Same groups as the read bus tree: top members 0 to 2, 3 to 5 and 6 to 8,
  // right 9, 10 and 12, bottom 11
  function automatic logic [2:0] group_of(input logic [3:0] index);
    if (index <= 4'd2)       return 3'd0;
    else if (index <= 4'd5)  return 3'd1;
    else if (index <= 4'd8)  return 3'd2;
    else if (index == 4'd11) return 3'd4;
    else                     return 3'd3;
  endfunction

  // --------------------------------------------------------------------------
  // Member pointer
  // --------------------------------------------------------------------------
  logic [3:0] pick;
  logic       pick_valid;

  always_ff @(posedge clk)
    if (rst) begin
      pick       <= '0;
      pick_valid <= 1'b0;
    end else begin
      pick       <= (pick == 4'(MEMBERS - 1)) ? 4'd0 : pick + 4'd1;
      pick_valid <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // Group stage
  // --------------------------------------------------------------------------
  // Each group of neighbouring members has its own word register, as on the
  // read bus, so only one word per group crosses to the core.
  logic [GROUPS-1:0][WORD_BITS-1:0] group_word;
  logic [3:0]                       group_member;
  logic                             group_valid;

  for (genvar g = 0; g < GROUPS; g++) begin : group_stage
    always_ff @(posedge clk) begin
      group_word[g] <= '0;
      for (int m = 0; m < MEMBERS; m++)
        if (pick == 4'(m) && group_of(4'(m)) == 3'(g))
          group_word[g] <= {member_ready[m], member_present[m], member_sec_count[m],
                            member_crc_errors[m], member_timeouts[m]};
    end
  end

  always_ff @(posedge clk) begin
    group_member <= pick;
    group_valid  <= !rst && pick_valid;
  end

  // --------------------------------------------------------------------------
  // Broadcast stage
  // --------------------------------------------------------------------------
  logic status_ready;

  // Every group word but the chosen one holds zero, so the groups are ORed
  always_ff @(posedge clk) begin
    status_valid  <= !rst && group_valid;
    status_member <= group_member;
    {status_ready, status_present, status_sec_count, status_crc_errors, status_timeouts}
      <= group_word[0] | group_word[1] | group_word[2] | group_word[3] | group_word[4];
  end

  // --------------------------------------------------------------------------
  // Pairing
  // --------------------------------------------------------------------------
  // A reader writes its copy in the cycle after the broadcast, and the seen
  // bits are written in that same cycle. A member's status word changes in
  // one cycle, and its sector count only while it identifies with ready low,
  // so a ready or present bit seen in the broadcast comes with the count of
  // that identification. A fall is passed on at once.
  logic [MEMBERS-1:0] ready_seen;
  logic [MEMBERS-1:0] present_seen;

  always_ff @(posedge clk)
    if (rst) begin
      ready_seen   <= '0;
      present_seen <= '0;
    end else if (status_valid) begin
      for (int m = 0; m < MEMBERS; m++)
        if (status_member == 4'(m)) begin
          ready_seen[m]   <= status_ready;
          present_seen[m] <= status_present;
        end
    end

  assign paired_ready   = member_ready & ready_seen;
  assign paired_present = member_present & present_seen;

`ifndef SYNTHESIS
  // A reader's copy must hold the member's present sector count whenever
  // its paired ready or present bit is set. The shadow copy is written as
  // every reader's copy is.
  logic [31:0] shadow_sec_count [MEMBERS];

  always_ff @(posedge clk)
    if (status_valid)
      for (int m = 0; m < MEMBERS; m++)
        if (status_member == 4'(m)) shadow_sec_count[m] <= status_sec_count;

  always_ff @(posedge clk)
    if (!rst)
      for (int m = 0; m < MEMBERS; m++)
        if ((paired_ready[m] || paired_present[m]) && shadow_sec_count[m] !== member_sec_count[m])
          $error("member_status_broadcast: member %0d paired with sector count %h, member holds %h",
                 m, shadow_sec_count[m], member_sec_count[m]);
`endif

endmodule
