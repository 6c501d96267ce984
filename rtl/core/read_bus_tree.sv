// ============================================================================
// read_bus_tree.sv : registered fan-in of member read buffers
// ============================================================================

module read_bus_tree
  import raid_pkg::*;
#(
  parameter int MEMBERS = 13
) (
  input  logic                    clk,
  input  logic                    rst,

  // Request from the read path
  input  logic                    read,
  input  logic [3:0]              member,
  input  logic [8:0]              word,

  // Member read buffers
  output logic [MEMBERS-1:0]      rbuf_read,
  output logic [MEMBERS-1:0][8:0] rbuf_word,
  input  logic [MEMBERS-1:0][71:0] rbuf_data,

  // Data, five cycles after the request
  output logic                    data_valid,
  output logic [71:0]             data
);

  // Data arrive five cycles after the request: request register, member
  // buffer (two), group stage and final stage.

  // --------------------------------------------------------------------------
  // Request fan-out
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int m = 0; m < MEMBERS; m++) begin
      rbuf_read[m] <= !rst && read && member == 4'(m);
      rbuf_word[m] <= word;
    end
  end

  // --------------------------------------------------------------------------
  // Selection pipeline
  // --------------------------------------------------------------------------
  logic [3:0] member_delay [0:2];
  logic       read_delay   [0:2];

  always_ff @(posedge clk) begin
    member_delay[0] <= member;
    read_delay[0]   <= !rst && read;
    for (int i = 1; i < 3; i++) begin
      member_delay[i] <= member_delay[i-1];
      read_delay[i]   <= !rst && read_delay[i-1];
    end
  end

  // Group stage
  // Each group of neighbouring members has its own register, so the 72-bit
  // buffer outputs meet near their members and only one bus per group
  // crosses to the core. A single top-edge register drew 648 wires from the
  // whole edge into one spot and congested the routing above the core.
  // Groups: top members 0 to 2, 3 to 5 and 6 to 8, right 9, 10 and 12,
  // bottom 11.
  localparam int GROUPS = 5;

  function automatic logic [2:0] group_of(input logic [3:0] index);
    if (index <= 4'd2)       return 3'd0;
    else if (index <= 4'd5)  return 3'd1;
    else if (index <= 4'd8)  return 3'd2;
    else if (index == 4'd11) return 3'd4;
    else                     return 3'd3;
  endfunction

  logic [GROUPS-1:0][71:0] group_data;
  logic                    stage_valid;

  for (genvar g = 0; g < GROUPS; g++) begin : group_stage
    always_ff @(posedge clk) begin
      group_data[g] <= '0;
      for (int m = 0; m < MEMBERS; m++)
        if (member_delay[2] == 4'(m) && group_of(4'(m)) == 3'(g)) group_data[g] <= rbuf_data[m];
    end
  end

  always_ff @(posedge clk) stage_valid <= !rst && read_delay[2];

  // Final stage
  // Every group register but the chosen one holds zero, so the groups are
  // ORed and no group select fans out across the 72 bits.
  always_ff @(posedge clk) begin
    data_valid <= !rst && stage_valid;
    data       <= group_data[0] | group_data[1] | group_data[2] | group_data[3] | group_data[4];
  end

endmodule
