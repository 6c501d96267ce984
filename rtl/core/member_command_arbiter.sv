// ============================================================================
// member_command_arbiter.sv : member command sharing and done routing
// ============================================================================

module member_command_arbiter
  import raid_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Placer
  input  logic         write_valid,
  output logic         write_ready,
  input  member_cmd_t  write_cmd,
  output logic         write_done_valid,

  // Read path
  input  logic         read_valid,
  output logic         read_ready,
  input  member_cmd_t  read_cmd,
  output logic         read_done_valid,

  // Member controller
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output member_cmd_t  cmd,
  input  logic         done_valid,
  // Only the requester bit of the tag is looked at here
  /* verilator lint_off UNUSEDSIGNAL */
  input  member_done_t done
  /* verilator lint_on UNUSEDSIGNAL */
);

  // --------------------------------------------------------------------------
  // Round-robin command choice
  // --------------------------------------------------------------------------
  logic last_was_read;
  logic pick_read;

  // No reset term here. The member's core side refuses commands from the
  // first cycle of a core reset, and both requesters clear on the same edge.
  assign pick_read   = read_valid && (!write_valid || !last_was_read);
  assign cmd_valid   = write_valid || read_valid;
  assign cmd         = pick_read ? read_cmd : write_cmd;
  assign write_ready = cmd_ready && !pick_read;
  assign read_ready  = cmd_ready && pick_read;

  always_ff @(posedge clk) begin
    if (rst) last_was_read <= 1'b0;
    else if (cmd_valid && cmd_ready) last_was_read <= pick_read;
  end

  // --------------------------------------------------------------------------
  // Done routing by tag bit 7
  // --------------------------------------------------------------------------
  assign write_done_valid = done_valid && !done.tag[7];
  assign read_done_valid  = done_valid && done.tag[7];

endmodule
