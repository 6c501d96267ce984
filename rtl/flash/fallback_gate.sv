// ============================================================================
// fallback_gate.sv : read answers of the fallback image
// ============================================================================

module fallback_gate
  import raid_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Commands from the link
  input  logic        link_cmd_valid,
  output logic        link_cmd_ready,
  input  logic [7:0]  link_cmd_type,
  input  logic [31:0] link_cmd_tag,

  // Commands on to the core
  output logic        core_cmd_valid,
  input  logic        core_cmd_ready,

  // Messages from the core and on to the link
  input  logic        core_msg_valid,
  output logic        core_msg_ready,
  input  logic [7:0]  core_msg_type,
  input  logic [31:0] core_msg_tag,
  input  logic [31:0] core_msg_arg,
  output logic        link_msg_valid,
  input  logic        link_msg_ready,
  output logic [7:0]  link_msg_type,
  output logic [31:0] link_msg_tag,
  output logic [31:0] link_msg_arg
);

  localparam logic [31:0] STATUS_FALLBACK = 32'h0000_0800;

  // --------------------------------------------------------------------------
  // Command split
  // --------------------------------------------------------------------------
  // The fallback image holds no table, so a read is answered here with
  // RD_ERR. Every other command goes on to the core, where host writes are
  // refused and handed back to the link and a flush is answered as refused.
  logic        answer_pending;
  logic [31:0] answer_tag;
  logic        answered_here;

  assign answered_here  = link_cmd_type == PKT_READ;
  assign core_cmd_valid = link_cmd_valid && !answered_here;
  assign link_cmd_ready = answered_here ? !answer_pending && !rst : core_cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_pending <= 1'b0;
      answer_tag     <= '0;
    end else begin
      if (link_msg_valid && link_msg_ready && answer_pending) answer_pending <= 1'b0;
      if (link_cmd_valid && link_cmd_ready && answered_here) begin
        answer_pending <= 1'b1;
        answer_tag     <= link_cmd_tag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Message merge
  // --------------------------------------------------------------------------
  assign link_msg_valid = answer_pending || core_msg_valid;
  assign core_msg_ready = link_msg_ready && !answer_pending;
  assign link_msg_type  = answer_pending ? PKT_RD_ERR      : core_msg_type;
  assign link_msg_tag   = answer_pending ? answer_tag      : core_msg_tag;
  assign link_msg_arg   = answer_pending ? STATUS_FALLBACK : core_msg_arg;

endmodule
