// ============================================================================
// core_dispatch.sv : link command routing and message multiplexer
// ============================================================================

module core_dispatch
  import raid_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Link commands
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [7:0]  cmd_type,
  input  logic [31:0] cmd_tag,
  input  logic [31:0] cmd_arg,
  input  logic [1:0]  cmd_slot,

  // Writes to the placer
  output logic        write_valid,
  input  logic        write_ready,
  output logic [31:0] write_tag,
  output block_t      write_block,
  output logic [1:0]  write_slot,
  output logic        accepted_valid,
  output logic [31:0] accepted_tag,

  // Reads to the read path
  output logic        read_valid,
  input  logic        read_ready,
  output logic [31:0] read_tag,
  output block_t      read_block,

  // Register tunnel
  output logic        register_valid,
  input  logic        register_ready,
  output logic        register_write,
  output logic [15:0] register_address,
  output logic [31:0] register_data,
  input  logic        register_response,
  input  logic [31:0] register_read_data,

  // Commit engine
  output logic        flush_request,
  input  logic [31:0] completed_tag,
  input  logic        completed_change,
  input  logic        writes_refused,
  input  logic        startup_done,
  output logic        resume_valid,
  output logic [31:0] resume_tag,
  output logic        write_hold,

  // Hand-back of held writes to the receive buffer
  output logic        handback_busy,
  output logic [1:0]  handback_slot,
  output logic        handback_start,
  output logic        handback_done,

  // Relocation mover
  output logic        relocate_valid,
  input  logic        relocate_ready,
  output logic [31:0] relocate_arg,
  input  logic        reloc_done_valid,
  output logic        reloc_done_ready,
  input  logic [31:0] reloc_done_arg,

  // Read errors from the read path
  input  logic        read_error_valid,
  output logic        read_error_ready,
  input  logic [31:0] read_error_tag,
  input  logic [31:0] read_error_status,

  // Events
  input  logic [7:0]  event_pending,

  // Link messages
  output logic        msg_valid,
  input  logic        msg_ready,
  output logic [7:0]  msg_type,
  output logic [31:0] msg_tag,
  output logic [31:0] msg_arg,

  output logic [15:0] unknown_commands
);

  // --------------------------------------------------------------------------
  // Command routing
  // --------------------------------------------------------------------------
  // RELOC_DONE and FLUSH_DONE status codes
  localparam logic [7:0] RELOC_MOVED      = 8'h00;
  localparam logic [7:0] RELOC_PAGE_ERROR = 8'h05;
  localparam logic [7:0] RELOC_NOT_TAKEN  = 8'h06;
  localparam logic [7:0] RELOC_STOPPED    = 8'h07;

  localparam logic [7:0] FLUSH_COMPLETE      = 8'h00;
  localparam logic [7:0] FLUSH_REFUSED       = 8'h01;
  localparam logic [7:0] FLUSH_NO_COMPLETION = 8'h02;

  logic        is_write;
  logic        is_read;
  logic        is_register;
  logic        is_flush;
  logic        is_relocate;
  logic        is_resume;
  logic        register_read_busy;
  logic        write_full;
  logic        flush_full;
  logic        flush_merge;
  logic        held;
  logic        relocate_refused;
  logic        refusal_pending;
  logic        resume_blocked;
  logic        send_read_error;
  logic        send_register;
  logic        send_flush;
  logic        send_reloc;
  logic        send_refusal;
  logic        send_event;
  logic        send_done;

  assign is_write    = cmd_type == PKT_WRITE;
  assign is_read     = cmd_type == PKT_READ;
  assign is_register = cmd_type == PKT_REG_WR || cmd_type == PKT_REG_RD;
  assign is_flush    = cmd_type == PKT_FLUSH;
  assign is_relocate = cmd_type == PKT_RELOCATE;
  assign is_resume   = cmd_type == PKT_REG_WR && cmd_tag[15:0] == REG_RESUME_ADDRESS;

  // A victim is taken only while the image can place moves
  assign relocate_refused = !startup_done || writes_refused;

  // RESUME waits for the hand-back of a held write to end, so the placer
  // never meets a hand-back on the receive buffer port
  assign resume_blocked = is_resume && handback_busy;

  always_comb begin
    cmd_ready = 1'b0;
    if (!rst) begin
      if (is_write)         cmd_ready = held ? !handback_busy : !write_full;
      else if (is_read)     cmd_ready = read_ready;
      else if (is_register) cmd_ready = register_ready && !register_read_busy && !resume_blocked;
      else if (is_flush)    cmd_ready = flush_merge || !flush_full;
      else if (is_relocate) cmd_ready = relocate_refused ? !refusal_pending : relocate_ready;
      else                  cmd_ready = 1'b1;
    end
  end

  // The valids to the core units other than the register file carry no
  // reset term. The link core port holds cmd_valid low while the core is in
  // reset, and every core unit clears on the same edge, so a reset never
  // reaches them as logic. Each kind of command is counted as taken from
  // its own ready, so the read path's ready, which comes late from the
  // commit engine, reaches only cmd_ready.

  // --------------------------------------------------------------------------
  // Write hold
  // --------------------------------------------------------------------------
  // After a core reset the image cannot tell which writes it lost, and a
  // write still queued in the link would complete the tags of lost writes
  // below it. Every WRITE is therefore handed back without completion until
  // the host writes RESUME with its last completed tag.
  localparam int HANDBACK_DELAY = 8;

  logic       handback_take;
  logic       resume_take;
  logic [3:0] handback_count;

  assign handback_take = cmd_valid && is_write && held && !handback_busy && !rst;
  assign resume_take   = cmd_valid && is_resume && held && register_ready && !register_read_busy &&
                         !handback_busy && !rst;

  assign write_hold   = held;
  assign resume_valid = resume_take;
  assign resume_tag   = cmd_arg;

  // Start and done cross to the link as separate toggles, so done follows
  // start by HANDBACK_DELAY cycles, as for a write that the placer refuses.
  always_ff @(posedge clk)
    if (rst) begin
      held           <= 1'b1;
      handback_busy  <= 1'b0;
      handback_slot  <= '0;
      handback_count <= '0;
    end else begin
      if (resume_take) held <= 1'b0;
      if (handback_take) begin
        handback_busy  <= 1'b1;
        handback_slot  <= cmd_slot;
        handback_count <= '0;
      end else if (handback_busy) begin
        handback_count <= handback_count + 4'd1;
        if (handback_count == 4'(HANDBACK_DELAY)) handback_busy <= 1'b0;
      end
    end

  assign handback_start = handback_busy && handback_count == 4'd0;
  assign handback_done  = handback_busy && handback_count == 4'(HANDBACK_DELAY);

  // --------------------------------------------------------------------------
  // Write descriptors
  // --------------------------------------------------------------------------
  // Every write holds a receive buffer slot until its transfer starts, so
  // at most four descriptors wait here and in the placer. Holding them here
  // keeps reads, flushes and relocations moving while writes wait for
  // space, because only moves can free it.
  localparam int WRITE_QUEUE = 4;

  logic [31:0] queue_tag   [WRITE_QUEUE];
  block_t      queue_block [WRITE_QUEUE];
  logic [1:0]  queue_slot  [WRITE_QUEUE];
  logic [1:0]  write_head;
  logic [1:0]  write_tail;
  logic [2:0]  write_count;
  logic        write_push;
  logic        write_pop;

  assign write_full  = write_count == 3'(WRITE_QUEUE);
  assign write_push  = cmd_valid && is_write && !held && !write_full;
  assign write_pop   = write_valid && write_ready;

  assign write_valid = write_count != '0;
  assign write_tag   = queue_tag[write_head];
  assign write_block = queue_block[write_head];
  assign write_slot  = queue_slot[write_head];

  always_ff @(posedge clk)
    if (rst) begin
      write_head  <= '0;
      write_tail  <= '0;
      write_count <= '0;
    end else begin
      if (write_push) begin
        queue_tag[write_tail]   <= cmd_tag;
        queue_block[write_tail] <= cmd_arg[BLOCK_BITS-1:0];
        queue_slot[write_tail]  <= cmd_slot;
        write_tail              <= write_tail + 2'd1;
      end
      if (write_pop) write_head <= write_head + 2'd1;
      write_count <= write_count + 3'(write_push) - 3'(write_pop);
    end

  assign accepted_valid = write_push;
  assign accepted_tag   = cmd_tag;

  assign read_valid = cmd_valid && is_read;
  assign read_tag   = cmd_tag;
  assign read_block = cmd_arg[BLOCK_BITS-1:0];

  assign relocate_valid = cmd_valid && is_relocate && !relocate_refused;
  assign relocate_arg   = cmd_arg;

  assign register_valid   = cmd_valid && is_register && !register_read_busy && !resume_blocked && !rst;
  assign register_write   = cmd_type == PKT_REG_WR;
  assign register_address = cmd_tag[15:0];
  assign register_data    = cmd_arg;

  // --------------------------------------------------------------------------
  // Flush targets
  // --------------------------------------------------------------------------
  // Each FLUSH leaves the command queue at once and keeps the tag of the
  // last write taken before it. Completion is cumulative, so the targets
  // are answered in order. A FLUSH taken in the write hold has no target.
  //
  // A FLUSH with no WRITE or RESUME taken since the newest target joins that
  // target, which then owes one more answer, and raises no flush_request.
  // Resent FLUSHes after a session restart then never fill the sixteen
  // targets and stop the command queue, and repeated FLUSHes with space low
  // do not pad the relocation-only stripes again and use up the reserve.
  localparam int FLUSH_QUEUE = 16;

  logic [31:0] flush_target [FLUSH_QUEUE];
  logic        flush_held   [FLUSH_QUEUE];
  logic [3:0]  flush_more   [FLUSH_QUEUE];
  logic [3:0]  flush_head;
  logic [3:0]  flush_tail;
  logic [3:0]  flush_newest;
  logic [4:0]  flush_count;
  logic        flush_take;
  logic        flush_push;
  logic        flush_serve;
  logic        flush_pop;
  logic        flush_fresh;
  logic [31:0] last_tag;
  logic        head_held;
  logic        head_covered;
  logic        flush_answer_pending;
  logic [7:0]  flush_answer_status;
  logic [31:0] flush_answer_tag;

  assign flush_full   = flush_count == 5'(FLUSH_QUEUE);
  assign flush_newest = flush_tail - 4'd1;
  assign flush_take   = cmd_valid && is_flush && !rst;
  assign flush_merge  = flush_count != '0 && flush_fresh && flush_more[flush_newest] != 4'hF;
  assign flush_push   = flush_take && !flush_merge && !flush_full;
  assign head_held    = flush_held[flush_head];
  assign head_covered = $signed(completed_tag - flush_target[flush_head]) >= 0;
  assign flush_serve  = flush_count != '0 && !flush_answer_pending &&
                        (head_held || head_covered || writes_refused);
  // A FLUSH that joins the only target as it is answered keeps it in place
  assign flush_pop    = flush_serve && flush_more[flush_head] == '0 &&
                        !(flush_take && flush_merge && flush_count == 5'd1);

  always_ff @(posedge clk) begin
    flush_request <= 1'b0;
    if (flush_push) begin
      flush_target[flush_tail] <= last_tag;
      flush_held[flush_tail]   <= held;
      flush_more[flush_tail]   <= '0;
    end
    // An answer and a join on the only target cancel
    if (flush_serve && flush_more[flush_head] != '0 && !(flush_take && flush_merge && flush_count == 5'd1))
      flush_more[flush_head] <= flush_more[flush_head] - 4'd1;
    if (flush_take && flush_merge && !(flush_serve && flush_count == 5'd1))
      flush_more[flush_newest] <= flush_more[flush_newest] + 4'd1;

    if (rst) begin
      flush_head           <= '0;
      flush_tail           <= '0;
      flush_count          <= '0;
      flush_fresh          <= 1'b0;
      last_tag             <= '0;
      flush_answer_pending <= 1'b0;
      flush_answer_status  <= '0;
      flush_answer_tag     <= '0;
    end else begin
      if (write_push)       last_tag <= cmd_tag;
      else if (resume_take) last_tag <= cmd_arg;

      if (flush_push) begin
        flush_tail    <= flush_tail + 4'd1;
        flush_request <= !held;
      end
      if (flush_pop) flush_head <= flush_head + 4'd1;
      flush_count <= flush_count + 5'(flush_push) - 5'(flush_pop);

      if (write_push || resume_take) flush_fresh <= 1'b0;
      else if (flush_push)           flush_fresh <= 1'b1;

      // The status is taken with the head: covered first, so a flush whose
      // writes completed before a power fail is still answered complete.
      if (flush_serve) begin
        flush_answer_pending <= 1'b1;
        if (head_held) begin
          flush_answer_status <= FLUSH_NO_COMPLETION;
          flush_answer_tag    <= '0;
        end else begin
          flush_answer_status <= head_covered ? FLUSH_COMPLETE : FLUSH_REFUSED;
          flush_answer_tag    <= completed_tag;
        end
      end else if (msg_ready && msg_valid && send_flush) begin
        flush_answer_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending answers
  // --------------------------------------------------------------------------
  // One register read is held at a time, and a later one waits in the
  // link's queue. The mover holds its own answers, and a victim that is not
  // taken is answered from here.
  logic        register_answer_pending;
  logic [15:0] register_answer_address;
  logic [31:0] register_answer_data;
  logic [31:0] refusal_arg;
  logic        done_pending;
  logic [7:0]  events_sent;
  logic [7:0]  events_new;
  logic [7:0]  mover_status;
  logic        mover_stopped;

  assign events_new = event_pending & ~events_sent;

  // A move that a power fail or a fault cut is not committed, so its answer
  // cannot be Done
  assign mover_status  = reloc_done_arg[31:24];
  assign mover_stopped = writes_refused && (mover_status == RELOC_MOVED || mover_status == RELOC_PAGE_ERROR);

  // Fixed priority: read errors, register data, flush, relocation, events,
  // then write completions, which are coalesced and so cannot be lost.
  always_comb begin
    send_read_error = 1'b0;
    send_register   = 1'b0;
    send_flush      = 1'b0;
    send_reloc      = 1'b0;
    send_refusal    = 1'b0;
    send_event      = 1'b0;
    send_done       = 1'b0;
    if (read_error_valid)             send_read_error = 1'b1;
    else if (register_answer_pending) send_register   = 1'b1;
    else if (flush_answer_pending)    send_flush      = 1'b1;
    else if (reloc_done_valid)        send_reloc      = 1'b1;
    else if (refusal_pending)         send_refusal    = 1'b1;
    else if (|events_new)             send_event      = 1'b1;
    else if (done_pending)            send_done       = 1'b1;
  end

  assign msg_valid = !rst && (send_read_error || send_register || send_flush || send_reloc ||
                              send_refusal || send_event || send_done);

  always_comb begin
    msg_type = PKT_WR_DONE;
    msg_tag  = 32'h0;
    msg_arg  = completed_tag;
    if (send_read_error) begin
      msg_type = PKT_RD_ERR;
      msg_tag  = read_error_tag;
      msg_arg  = read_error_status;
    end else if (send_register) begin
      msg_type = PKT_REG_DATA;
      msg_tag  = {16'h0, register_answer_address};
      msg_arg  = register_answer_data;
    end else if (send_flush) begin
      msg_type = PKT_FLUSH_DONE;
      msg_tag  = {24'h0, flush_answer_status};
      msg_arg  = flush_answer_tag;
    end else if (send_reloc) begin
      msg_type = PKT_RELOC_DONE;
      msg_arg  = {mover_stopped ? RELOC_STOPPED : mover_status, reloc_done_arg[23:0]};
    end else if (send_refusal) begin
      msg_type = PKT_RELOC_DONE;
      msg_arg  = refusal_arg;
    end else if (send_event) begin
      msg_type = PKT_EVENT;
      msg_tag  = {24'h0, events_new};
      msg_arg  = {24'h0, event_pending};
    end
  end

  assign read_error_ready = msg_ready && send_read_error && !rst;
  assign reloc_done_ready = msg_ready && send_reloc && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      register_read_busy      <= 1'b0;
      register_answer_pending <= 1'b0;
      register_answer_address <= '0;
      register_answer_data    <= '0;
      refusal_pending         <= 1'b0;
      refusal_arg             <= '0;
      done_pending            <= 1'b0;
      events_sent             <= '0;
      unknown_commands        <= '0;
    end else begin
      // register reads
      if (register_valid && register_ready && cmd_type == PKT_REG_RD) begin
        register_read_busy      <= 1'b1;
        register_answer_address <= cmd_tag[15:0];
      end
      if (register_response && register_read_busy) begin
        register_answer_pending <= 1'b1;
        register_answer_data    <= register_read_data;
      end
      if (msg_ready && msg_valid && send_register) begin
        register_answer_pending <= 1'b0;
        register_read_busy      <= 1'b0;
      end

      // victims refused at once
      if (cmd_valid && is_relocate && relocate_refused && !refusal_pending) begin
        refusal_pending <= 1'b1;
        refusal_arg     <= {RELOC_NOT_TAKEN, 4'h0, cmd_arg[19:0]};
      end else if (msg_ready && msg_valid && send_refusal) begin
        refusal_pending <= 1'b0;
      end

      // events are sent once per rising bit
      events_sent <= events_sent & event_pending;
      if (msg_ready && msg_valid && send_event) events_sent <= event_pending;

      // write completions, none in the write hold
      if (completed_change && !held) done_pending <= 1'b1;
      else if (msg_ready && msg_valid && send_done) done_pending <= 1'b0;

      if (cmd_valid && !(is_write || is_read || is_register || is_flush || is_relocate) &&
          unknown_commands != 16'hFFFF)
        unknown_commands <= unknown_commands + 16'd1;
    end
  end

endmodule
