// ============================================================================
// read_path.sv : host reads from lookup to link transmit
// ============================================================================

module read_path
  import raid_pkg::*;
#(
  parameter int MEMBERS = 13,
  parameter int SLOTS_IN_FLIGHT = 16
) (
  input  logic                      clk,
  input  logic                      rst,

  // Reads from the dispatcher
  input  logic                      read_valid,
  output logic                      read_ready,
  input  logic [31:0]               read_tag,
  input  block_t                    read_block,

  // Commit engine lookup
  output logic                      lookup_valid,
  input  logic                      lookup_ready,
  output block_t                    lookup_block,
  output logic [3:0]                lookup_id,
  input  logic                      lookup_done,
  input  logic [31:0]               lookup_entry,
  input  logic [3:0]                lookup_done_id,
  input  logic                      lookup_error,
  output logic                      read_release,
  output logic [3:0]                release_id,

  // Member commands and dones of the read path
  output logic [MEMBERS-1:0]        member_cmd_valid,
  input  logic [MEMBERS-1:0]        member_cmd_ready,
  output member_cmd_t               member_cmd,
  input  logic [MEMBERS-1:0]        member_done_valid,
  input  member_done_t [MEMBERS-1:0] member_done,
  input  logic [MEMBERS-1:0]        member_present,
  output logic [MEMBERS-1:0]        rbuf_release,

  // Read bus
  output logic                      bus_read,
  output logic [3:0]                bus_member,
  output logic [8:0]                bus_word,
  input  logic                      bus_data_valid,
  input  logic [71:0]               bus_data,

  // Link transmit
  input  logic                      txb_space,
  output logic                      txb_start,
  output logic [31:0]               txb_tag,
  output logic [31:0]               txb_arg,
  output logic                      txb_write,
  output logic [71:0]               txb_data,

  // Read errors to the dispatcher
  output logic                      read_error_valid,
  input  logic                      read_error_ready,
  output logic [31:0]               read_error_tag,
  output logic [31:0]               read_error_status
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_LOOKUP,
    SLOT_QUEUED,
    SLOT_MEMBER,
    SLOT_READY,
    SLOT_ZERO,
    SLOT_ERROR
  } slot_state_t;

  localparam logic [31:0] STATUS_MEMBER_ERROR  = 32'h0000_0100;
  localparam logic [31:0] STATUS_MEMBER_ABSENT = 32'h0000_0200;
  localparam logic [31:0] STATUS_TABLE_FAULT   = 32'h0000_0400;

  slot_state_t state  [SLOTS_IN_FLIGHT];
  logic [31:0] tag    [SLOTS_IN_FLIGHT];
  block_t      block  [SLOTS_IN_FLIGHT];
  logic [3:0]  member [SLOTS_IN_FLIGHT];
  logic [24:0] sector [SLOTS_IN_FLIGHT];
  logic [SLOTS_IN_FLIGHT-1:0] mapped;
  logic [31:0] status [SLOTS_IN_FLIGHT];

  logic [MEMBERS-1:0] member_busy;

  // --------------------------------------------------------------------------
  // Slot allocation and lookup
  // --------------------------------------------------------------------------
  // Lowest set bit, each bit looking at all lower bits at once
  function automatic logic [SLOTS_IN_FLIGHT-1:0] lowest_slot(input logic [SLOTS_IN_FLIGHT-1:0] bits);
    logic [SLOTS_IN_FLIGHT-1:0] first;
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++)
      first[s] = bits[s] && (bits & SLOTS_IN_FLIGHT'((1 << s) - 1)) == '0;
    return first;
  endfunction

  function automatic logic [3:0] slot_of(input logic [SLOTS_IN_FLIGHT-1:0] first);
    logic [3:0] slot;
    slot = '0;
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++)
      slot = slot | ({4{first[s]}} & 4'(s));
    return slot;
  endfunction

  // The free and error choices are registered. A slot taken or answered in
  // a cycle is left out of the next choice, so it is never chosen twice.
  // Both choices are formed with and without the slot now named, and the
  // handshakes only select one.
  logic                       free_found;
  logic [SLOTS_IN_FLIGHT-1:0] free_first;
  logic [3:0]                 free_slot;
  logic                       error_found;
  logic [SLOTS_IN_FLIGHT-1:0] error_first;
  logic [3:0]                 error_slot;
  logic                       error_taken;
  logic [SLOTS_IN_FLIGHT-1:0] free_now;
  logic [SLOTS_IN_FLIGHT-1:0] error_now;
  logic [SLOTS_IN_FLIGHT-1:0] free_rest;
  logic [SLOTS_IN_FLIGHT-1:0] error_rest;
  logic                       read_taken;
  logic [SLOTS_IN_FLIGHT-1:0] allocated;
  logic [31:0]                allocated_tag;
  block_t                     allocated_block;

  always_comb
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
      free_now[s]  = state[s] == SLOT_FREE && !allocated[s];
      error_now[s] = state[s] == SLOT_ERROR;
    end

  assign free_rest  = free_now & ~free_first;
  assign error_rest = error_now & ~error_first;

  always_ff @(posedge clk) begin
    free_found  <= !rst && (read_taken ? |free_rest : |free_now);
    free_first  <= rst ? '0 : read_taken ? lowest_slot(free_rest) : lowest_slot(free_now);
    error_found <= !rst && (error_taken ? |error_rest : |error_now);
    error_first <= rst ? '0 : error_taken ? lowest_slot(error_rest) : lowest_slot(error_now);
  end

  assign free_slot  = slot_of(free_first);
  assign error_slot = slot_of(error_first);

  assign lookup_valid = read_valid && free_found && !rst;
  assign lookup_block = read_block;
  assign lookup_id    = free_slot;
  assign read_ready   = lookup_ready && free_found && !rst;
  assign read_taken   = lookup_valid && lookup_ready;

  // Slot capture register
  // A slot takes its read one cycle after the lookup handshake, so the wide
  // captures hang on a register and not on lookup_ready, which comes late
  // from the commit engine. The slot is left out of the free choice in that
  // cycle.
  always_ff @(posedge clk) begin
    allocated       <= (rst || !read_taken) ? '0 : free_first;
    allocated_tag   <= read_tag;
    allocated_block <= read_block;
  end

  // An answer passes three register stages before it reaches its slot: the
  // entry, its rotation and its member.
  logic        answer_valid;
  logic [3:0]  answer_id;
  logic        answer_error;
  // The entry's zero field is not looked at
  /* verilator lint_off UNUSEDSIGNAL */
  table_entry_t answer_entry;
  table_entry_t rotated_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rotated_valid;
  logic [3:0]  rotated_id;
  logic        rotated_error;
  logic [3:0]  rotation;
  logic        located_valid;
  logic [3:0]  located_id;
  logic        located_error;
  logic        located_mapped;
  logic [3:0]  located_member;
  logic [24:0] located_sector;

  always_ff @(posedge clk) begin
    answer_valid   <= !rst && lookup_done;
    answer_id      <= lookup_done_id;
    answer_error   <= lookup_error;
    answer_entry   <= table_entry_t'(lookup_entry);

    rotated_valid  <= !rst && answer_valid;
    rotated_id     <= answer_id;
    rotated_error  <= answer_error;
    rotated_entry  <= answer_entry;
    rotation       <= stripe_rotation(answer_entry.stripe);

    located_valid  <= !rst && rotated_valid;
    located_id     <= rotated_id;
    located_error  <= rotated_error;
    located_mapped <= rotated_entry.mapped;
    located_member <= data_member(rotation, 4'(rotated_entry.slot[5:2]));
    located_sector <= {rotated_entry.stripe, rotated_entry.slot[1:0], 3'b000};
  end

  // --------------------------------------------------------------------------
  // Member command issue
  // --------------------------------------------------------------------------
  logic                       issue_valid;
  logic [3:0]                 issue_slot;
  logic                       issue_accept;
  logic [SLOTS_IN_FLIGHT-1:0] issue_slots;
  logic [MEMBERS-1:0]         issue_members;
  logic [3:0]                 choice_member;

  // Reads are issued oldest first, so reads to one member keep their order.
  // older[i][j] is set when slot i was taken before slot j. The eligible
  // vector and the choice made from it are registered, so the choice lags
  // the slot states by two cycles. After an issue the next one waits until
  // the choice has seen the member busy (issue_quiet), so a slot is never
  // issued twice.
  logic [SLOTS_IN_FLIGHT-1:0] older [SLOTS_IN_FLIGHT];
  logic [SLOTS_IN_FLIGHT-1:0] eligible;
  logic [SLOTS_IN_FLIGHT-1:0] oldest;
  logic                       choice_found;
  logic [SLOTS_IN_FLIGHT-1:0] choice_slots;
  logic [MEMBERS-1:0]         choice_members;
  logic [1:0]                 issue_quiet;

  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++)
      eligible[s] <= !rst && state[s] == SLOT_QUEUED && !member_busy[member[s]];

  always_comb begin
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
      oldest[s] = eligible[s];
      for (int j = 0; j < SLOTS_IN_FLIGHT; j++)
        if (j != s && eligible[j] && older[j][s]) oldest[s] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    choice_found <= !rst && |eligible;
    choice_slots <= oldest;
  end

  always_comb begin
    choice_member = '0;
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++)
      choice_member = choice_member | ({4{choice_slots[s]}} & member[s]);
    choice_members = MEMBERS'(1) << choice_member;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS_IN_FLIGHT; s++) older[s] <= '0;
    end else if (|allocated) begin
      for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
        if (allocated[s]) older[s] <= '0;
        for (int t = 0; t < SLOTS_IN_FLIGHT; t++)
          if (allocated[t]) older[s][t] <= state[s] != SLOT_FREE;
      end
    end
  end

  // The command is held one-hot by slot and by member, so its acceptance is
  // a short AND-OR
  assign member_cmd_valid = issue_members & {MEMBERS{issue_valid && !rst}};
  assign issue_accept     = issue_valid && |(issue_members & member_cmd_ready);

  // A slot moves to SLOT_MEMBER one cycle after its command is taken, so the
  // slot states do not hang on the members' cmd_ready. Its member is busy
  // from the issue on, so the slot cannot be chosen again, and a done in
  // that cycle takes priority.
  logic [SLOTS_IN_FLIGHT-1:0] issued_slots;

  always_ff @(posedge clk) issued_slots <= (rst || !issue_accept) ? '0 : issue_slots;

  assign member_cmd.op     = MEMBER_READ;
  assign member_cmd.sector = sector[issue_slot];
  assign member_cmd.tag    = {4'b1000, issue_slot};

  // --------------------------------------------------------------------------
  // Transmit sequencer
  // --------------------------------------------------------------------------
  logic       send_busy;
  logic       send_zero;
  logic [3:0] send_slot;
  logic [3:0] send_member;
  logic [9:0] send_issued;
  logic [9:0] send_written;
  logic [3:0] send_pointer;
  logic       send_finish;
  logic       send_primed;
  logic       zero_write;

  // Slots waiting to be sent, registered. The slot in transmission is left
  // out, so the cycle after its finish cannot start it again.
  logic [SLOTS_IN_FLIGHT-1:0] ready_slots;
  logic [SLOTS_IN_FLIGHT-1:0] zero_slots;

  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
      ready_slots[s] <= !rst && (state[s] == SLOT_READY || state[s] == SLOT_ZERO) &&
                        !(send_busy && send_slot == 4'(s));
      zero_slots[s]  <= state[s] == SLOT_ZERO;
    end

  // Round robin from send_pointer: the lowest ready slot at or above the
  // pointer, else the lowest ready slot. The choice is registered too, so a
  // block starts at least two cycles after its slot became ready.
  logic                       ready_found;
  logic [SLOTS_IN_FLIGHT-1:0] ready_upper;
  logic [SLOTS_IN_FLIGHT-1:0] ready_pick;
  logic [3:0]                 ready_slot;
  logic                       ready_zero;
  logic [3:0]                 ready_member;
  logic [31:0]                ready_tag;
  block_t                     ready_block;

  always_comb
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++)
      ready_upper[s] = ready_slots[s] && 4'(s) >= send_pointer;

  always_ff @(posedge clk) begin
    ready_found <= !rst && |ready_slots;
    ready_pick  <= (|ready_upper) ? lowest_slot(ready_upper) : lowest_slot(ready_slots);
  end

  always_comb begin
    ready_slot   = '0;
    ready_zero   = 1'b0;
    ready_member = '0;
    ready_tag    = '0;
    ready_block  = '0;
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
      ready_slot   = ready_slot | ({4{ready_pick[s]}} & 4'(s));
      ready_zero   = ready_zero | (ready_pick[s] & zero_slots[s]);
      ready_member = ready_member | ({4{ready_pick[s]}} & member[s]);
      ready_tag    = ready_tag | ({32{ready_pick[s]}} & tag[s]);
      ready_block  = ready_block | ({BLOCK_BITS{ready_pick[s]}} & block[s]);
    end
  end

  assign bus_read   = send_busy && !send_zero && send_issued < 10'd512 && !rst;
  assign bus_member = send_member;
  assign bus_word   = send_issued[8:0];

  // Zero blocks start one cycle after txb_start, like a member block
  assign zero_write = send_busy && send_zero && send_primed && send_issued < 10'd512;
  assign txb_write  = send_zero ? zero_write : (send_busy && bus_data_valid);
  assign txb_data   = send_zero ? 72'h0 : bus_data;
  assign send_finish = send_busy && send_written == 10'd511 && txb_write;

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  // The commit engine takes one release per cycle. An error answer whose
  // release meets a release of the sequencer keeps its own release for the
  // next cycle, and no error is answered in that cycle.
  logic       error_release_pending;
  logic [3:0] error_release_id;

  assign read_error_valid  = error_found && !error_release_pending && !rst;
  assign read_error_tag    = tag[error_slot];
  assign read_error_status = status[error_slot];
  assign error_taken       = read_error_valid && read_error_ready;

  // --------------------------------------------------------------------------
  // Slot events
  // --------------------------------------------------------------------------
  // Each event is decoded per slot first, so the state of a slot takes one
  // short priority multiplexer. A free wins over a member done, a done over
  // an issue and an issue over a lookup answer.
  logic [SLOTS_IN_FLIGHT-1:0] allocate_hit;
  logic [SLOTS_IN_FLIGHT-1:0] locate_hit;
  logic [SLOTS_IN_FLIGHT-1:0] issue_hit;
  logic [SLOTS_IN_FLIGHT-1:0] done_hit;
  logic [SLOTS_IN_FLIGHT-1:0] done_failed;
  logic [1:0]                 done_status [SLOTS_IN_FLIGHT];
  logic [SLOTS_IN_FLIGHT-1:0] finish_hit;
  logic [SLOTS_IN_FLIGHT-1:0] error_hit;
  logic                       located_present;
  logic [MEMBERS-1:0]         done_match;

  assign located_present = member_present[located_member];

  always_comb
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
      allocate_hit[s] = allocated[s];
      locate_hit[s]   = located_valid && located_id == 4'(s);
      issue_hit[s]    = issued_slots[s];
      finish_hit[s]   = send_finish && send_slot == 4'(s);
      error_hit[s]    = error_taken && error_first[s];

      // one read is outstanding per slot, so one member at most answers it
      done_hit[s]    = 1'b0;
      done_status[s] = '0;
      for (int m = 0; m < MEMBERS; m++) begin
        done_match[m]  = member_done_valid[m] && member_done[m].tag[3:0] == 4'(s);
        done_hit[s]    = done_hit[s] | done_match[m];
        done_status[s] = done_status[s] | ({2{done_match[m]}} & member_done[m].status);
      end
      done_failed[s] = done_status[s] != MEMBER_OK;
    end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
        state[s]  <= SLOT_FREE;
        tag[s]    <= '0;
        block[s]  <= '0;
        member[s] <= '0;
        sector[s] <= '0;
        mapped[s] <= 1'b0;
        status[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
        if (allocate_hit[s]) begin
          tag[s]   <= allocated_tag;
          block[s] <= allocated_block;
        end
        if (locate_hit[s]) begin
          mapped[s] <= located_mapped;
          member[s] <= located_member;
          sector[s] <= located_sector;
        end
        if (locate_hit[s] && located_error)
          status[s] <= STATUS_TABLE_FAULT;
        else if (locate_hit[s] && located_mapped && !located_present)
          status[s] <= STATUS_MEMBER_ABSENT;
        else if (done_hit[s] && done_failed[s])
          status[s] <= STATUS_MEMBER_ERROR | 32'(done_status[s]);

        if (error_hit[s] || finish_hit[s])            state[s] <= SLOT_FREE;
        else if (done_hit[s] && done_failed[s])       state[s] <= SLOT_ERROR;
        else if (done_hit[s])                         state[s] <= SLOT_READY;
        else if (issue_hit[s])                        state[s] <= SLOT_MEMBER;
        else if (locate_hit[s] && located_error)      state[s] <= SLOT_ERROR;
        else if (locate_hit[s] && !located_mapped)    state[s] <= SLOT_ZERO;
        else if (locate_hit[s] && !located_present)   state[s] <= SLOT_ERROR;
        else if (locate_hit[s])                       state[s] <= SLOT_QUEUED;
        else if (allocate_hit[s])                     state[s] <= SLOT_LOOKUP;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue, transmit and release
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    txb_start    <= 1'b0;
    read_release <= 1'b0;
    rbuf_release <= '0;

    if (rst) begin
      member_busy   <= '0;
      issue_valid   <= 1'b0;
      issue_slot    <= '0;
      issue_slots   <= '0;
      issue_members <= '0;
      issue_quiet   <= '0;
      send_busy     <= 1'b0;
      send_zero     <= 1'b0;
      send_slot     <= '0;
      send_member   <= '0;
      send_issued   <= '0;
      send_written  <= '0;
      send_primed   <= 1'b0;
      send_pointer  <= '0;
      release_id    <= '0;
      error_release_pending <= 1'b0;
      error_release_id      <= '0;
      txb_tag       <= '0;
      txb_arg       <= '0;
    end else begin
      // member command issue, one read per member at a time
      if (issue_quiet != 2'd2) issue_quiet <= issue_quiet + 2'd1;
      if (issue_valid) begin
        if (issue_accept) issue_valid <= 1'b0;
      end else if (choice_found && issue_quiet == 2'd2) begin
        issue_valid   <= 1'b1;
        issue_slot    <= slot_of(choice_slots);
        issue_slots   <= choice_slots;
        issue_members <= choice_members;
        issue_quiet   <= '0;
        member_busy   <= member_busy | choice_members;
      end

      // a failed read frees its member at once
      for (int m = 0; m < MEMBERS; m++)
        if (member_done_valid[m] && member_done[m].status != MEMBER_OK) member_busy[m] <= 1'b0;

      // transmit
      if (!send_busy) begin
        if (ready_found && txb_space) begin
          send_busy    <= 1'b1;
          send_zero    <= ready_zero;
          send_slot    <= ready_slot;
          send_member  <= ready_member;
          send_issued  <= '0;
          send_written <= '0;
          send_primed  <= 1'b0;
          send_pointer <= ready_slot + 4'd1;
          txb_start    <= 1'b1;
          txb_tag      <= ready_tag;
          txb_arg      <= 32'(ready_block);
        end
      end else begin
        send_primed <= 1'b1;
        if (send_zero ? zero_write : bus_read) send_issued <= send_issued + 10'd1;
        if (txb_write) send_written <= send_written + 10'd1;
        if (send_finish) begin
          send_busy <= 1'b0;
          if (!send_zero) begin
            rbuf_release[send_member] <= 1'b1;
            member_busy[send_member]  <= 1'b0;
          end
          if (mapped[send_slot]) begin
            read_release <= 1'b1;
            release_id   <= send_slot;
          end
        end
      end

      // error answers
      if (error_release_pending) begin
        error_release_pending <= 1'b0;
        read_release          <= 1'b1;
        release_id            <= error_release_id;
      end
      if (error_taken && |(error_first & mapped)) begin
        if (send_finish && mapped[send_slot]) begin
          error_release_pending <= 1'b1;
          error_release_id      <= error_slot;
        end else begin
          read_release <= 1'b1;
          release_id   <= error_slot;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // A block transfer lasts 512 cycles, so a held error release never meets
  // the next release of the sequencer.
  always_ff @(posedge clk)
    if (!rst)
      assert (!(error_release_pending && send_finish && mapped[send_slot]))
        else $error("held error release met a sequencer release");
`endif

endmodule
