// ============================================================================
// read_path.sv : host reads and page fetches, lookup to delivery
// ============================================================================

module read_path
  import raid_pkg::*;
#(
  parameter int MEMBERS = 13,
  parameter int SLOTS_IN_FLIGHT = 16,
  parameter int HOST_SLOTS = 8
) (
  input  logic                      clk,
  input  logic                      rst,

  // Reads from the dispatcher
  input  logic                      read_valid,
  output logic                      read_ready,
  input  logic [31:0]               read_tag,
  input  block_t                    read_block,

  // Internal page fetches: start-up rebuild and relocation mover
  input  logic                      fetch_valid,
  output logic                      fetch_ready,
  input  read_dest_t                fetch_dest,
  input  logic [3:0]                fetch_id,
  input  logic                      fetch_by_block,
  input  block_t                    fetch_block,
  // The zero field of the expected entry is not compared
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               fetch_expect,
  /* verilator lint_on UNUSEDSIGNAL */
  input  stripe_t                   fetch_stripe,
  input  logic [5:0]                fetch_slot,
  output logic                      fetch_beat_valid,
  output read_dest_t                fetch_beat_dest,
  output logic [3:0]                fetch_beat_id,
  output logic [8:0]                fetch_beat_word,
  output logic [71:0]               fetch_beat_data,
  output logic                      fetch_end_valid,
  output read_dest_t                fetch_end_dest,
  output logic [3:0]                fetch_end_id,
  output logic [1:0]                fetch_end_status,
  output logic [3:0]                fetch_end_hold,
  input  logic                      fetch_release,
  input  logic [3:0]                fetch_release_hold,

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
  input  logic [MEMBERS-1:0]        member_failed,
  output logic [MEMBERS-1:0]        rbuf_release,

  // Read bus
  output logic                      bus_read,
  output logic [3:0]                bus_member,
  output logic [8:0]                bus_word,
  input  logic                      bus_data_valid,
  input  logic [71:0]               bus_data,

  // Erasure solvers
  output logic [1:0]                solver_start,
  output logic [1:0][3:0]           solver_wanted,
  output logic [1:0][3:0]           solver_other,
  input  logic [1:0]                solver_ready,
  input  logic [1:0]                solver_idle,
  input  logic [1:0]                solver_failed,
  output logic [1:0]                solver_in_valid,
  output logic [3:0]                solver_in_role,
  output logic [8:0]                solver_in_word,
  output logic [71:0]               solver_in_data,
  output logic [1:0]                solver_out_read,
  output logic [8:0]                solver_out_word,
  input  logic [1:0]                solver_out_valid,
  input  logic [1:0][71:0]          solver_out_data,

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

  // Slot status, bits 10:8 and 1:0 of the RD_ERR status or the fetch end
  // status. The other bits of the RD_ERR status are always zero.
  localparam logic [4:0] STATUS_MEMBER_ERROR  = 5'b001_00;
  localparam logic [4:0] STATUS_MEMBER_ABSENT = 5'b010_00;
  localparam logic [4:0] STATUS_TABLE_FAULT   = 5'b100_00;
  localparam logic [4:0] END_STALE            = 5'b000_01;
  localparam logic [4:0] END_UNREADABLE       = 5'b000_10;

  localparam int FETCH_SLOTS = SLOTS_IN_FLIGHT - HOST_SLOTS;
  localparam int SOLVERS     = 2;

  // Solver roles: data chunk 0 to 9, then P and Q
  localparam logic [3:0] ROLE_P = 4'd10;
  localparam logic [3:0] ROLE_Q = 4'd11;

  // Slot states, one-hot by slot. A slot in none of them is free.
  logic [SLOTS_IN_FLIGHT-1:0] slot_used;
  logic [SLOTS_IN_FLIGHT-1:0] slot_lookup;
  logic [SLOTS_IN_FLIGHT-1:0] slot_queued;
  logic [SLOTS_IN_FLIGHT-1:0] slot_member;
  logic [SLOTS_IN_FLIGHT-1:0] slot_ready;
  logic [SLOTS_IN_FLIGHT-1:0] slot_zero;
  logic [SLOTS_IN_FLIGHT-1:0] slot_error;
  logic [SLOTS_IN_FLIGHT-1:0] slot_solve;
  logic [SLOTS_IN_FLIGHT-1:0] slot_solving;
  logic [SLOTS_IN_FLIGHT-1:0] slot_held;

  logic [3:0]  member [SLOTS_IN_FLIGHT];
  logic [4:0]  status [SLOTS_IN_FLIGHT];
  logic [SLOTS_IN_FLIGHT-1:0] registered;
  logic [SLOTS_IN_FLIGHT-1:0] fetch;
  logic [SLOTS_IN_FLIGHT-1:0] by_block;
  logic [SLOTS_IN_FLIGHT-1:0] solved;
  logic [SLOTS_IN_FLIGHT-1:0] solver_of;

  logic [MEMBERS-1:0] member_busy;
  logic [MEMBERS-1:0] usable;
  logic               absent_over_two;
  logic [SLOTS_IN_FLIGHT-1:0] release_pending;
  logic [SLOTS_IN_FLIGHT-1:0] fetch_owned;

  // At least three of the twelve bits set, from flags of three groups of four
  // and without an adder, which synthesis would build as carry chains
  function automatic logic three_or_more(input logic [11:0] bits);
    logic [2:0] one;
    logic [2:0] two;
    logic [2:0] three;
    for (int g = 0; g < 3; g++) begin
      one[g]   = bits[4*g] | bits[4*g+1] | bits[4*g+2] | bits[4*g+3];
      two[g]   = bits[4*g] & bits[4*g+1] | bits[4*g] & bits[4*g+2] | bits[4*g] & bits[4*g+3] |
                 bits[4*g+1] & bits[4*g+2] | bits[4*g+1] & bits[4*g+3] | bits[4*g+2] & bits[4*g+3];
      three[g] = bits[4*g] & bits[4*g+1] & bits[4*g+2] | bits[4*g] & bits[4*g+1] & bits[4*g+3] |
                 bits[4*g] & bits[4*g+2] & bits[4*g+3] | bits[4*g+1] & bits[4*g+2] & bits[4*g+3];
    end
    return |three || two[0] & (one[1] | one[2]) || two[1] & (one[0] | one[2]) ||
           two[2] & (one[0] | one[1]) || &one;
  endfunction

  // Members that can be read, and whether more than two array members are
  // gone. The inputs are sampled first and both are formed from the same
  // sample, so a member lost in this cycle is seen two cycles later, by every
  // user at once.
  logic [MEMBERS-1:0] usable_sampled;

  always_ff @(posedge clk) begin
    usable_sampled  <= member_present & ~member_failed;
    usable          <= usable_sampled;
    absent_over_two <= three_or_more(~usable_sampled[ARRAY_MEMBERS-1:0]);
  end

  // ==========================================================================
  // Slot allocation and lookup
  // ==========================================================================
  // Lowest set bit, each bit looking at all lower bits at once
  function automatic logic [SLOTS_IN_FLIGHT-1:0] lowest_slot(input logic [SLOTS_IN_FLIGHT-1:0] bits);
    logic [SLOTS_IN_FLIGHT-1:0] first;
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++)
      first[s] = bits[s] && (bits & SLOTS_IN_FLIGHT'((1 << s) - 1)) == '0;
    return first;
  endfunction

  function automatic logic [MEMBERS-1:0] lowest_member(input logic [MEMBERS-1:0] bits);
    logic [MEMBERS-1:0] first;
    for (int m = 0; m < MEMBERS; m++)
      first[m] = bits[m] && (bits & MEMBERS'((1 << m) - 1)) == '0;
    return first;
  endfunction

  function automatic logic [3:0] slot_of(input logic [SLOTS_IN_FLIGHT-1:0] first);
    logic [3:0] slot;
    slot = '0;
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++)
      slot = slot | ({4{first[s]}} & 4'(s));
    return slot;
  endfunction

  // The free, error and end choices are registered. A slot taken or answered
  // in a cycle is left out of the next choice, so it is never chosen twice.
  // Each choice is formed with and without the slot now named, and the
  // handshakes only select one.
  logic                       free_found;
  logic [SLOTS_IN_FLIGHT-1:0] free_first;
  logic [3:0]                 free_slot;
  logic                       error_found;
  logic [SLOTS_IN_FLIGHT-1:0] error_first;
  logic [3:0]                 error_slot;
  logic                       error_taken;
  logic                       end_found;
  logic [SLOTS_IN_FLIGHT-1:0] end_first;
  logic [3:0]                 end_slot;
  logic                       end_taken;
  logic [SLOTS_IN_FLIGHT-1:0] free_now;
  logic [SLOTS_IN_FLIGHT-1:0] error_now;
  logic [SLOTS_IN_FLIGHT-1:0] end_now;
  logic [SLOTS_IN_FLIGHT-1:0] free_rest;
  logic [SLOTS_IN_FLIGHT-1:0] error_rest;
  logic [SLOTS_IN_FLIGHT-1:0] end_rest;
  logic                       slot_taken;
  logic [SLOTS_IN_FLIGHT-1:0] allocated;
  logic [SLOTS_IN_FLIGHT-1:0] error_sent;

  always_comb
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
      free_now[s]  = !slot_used[s] && !allocated[s] && !release_pending[s];
      error_now[s] = slot_error[s] && !fetch[s] && !error_sent[s];
      end_now[s]   = slot_error[s] && fetch[s];
    end

  assign free_rest  = free_now & ~free_first;
  assign error_rest = error_now & ~error_first;
  assign end_rest   = end_now & ~(end_first & {SLOTS_IN_FLIGHT{end_taken}});

  always_ff @(posedge clk) begin
    free_found  <= !rst && (slot_taken ? |free_rest : |free_now);
    free_first  <= rst ? '0 : slot_taken ? lowest_slot(free_rest) : lowest_slot(free_now);
    error_found <= !rst && (error_taken ? |error_rest : |error_now);
    error_first <= rst ? '0 : error_taken ? lowest_slot(error_rest) : lowest_slot(error_now);
    end_found   <= !rst && |end_rest;
    end_first   <= rst ? '0 : lowest_slot(end_rest);
  end

  assign free_slot  = slot_of(free_first);
  assign error_slot = slot_of(error_first);
  assign end_slot   = slot_of(end_first);

  logic [4:0] error_status;
  logic [1:0] end_status;

  always_comb begin
    error_status = '0;
    end_status   = '0;
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
      error_status = error_status | ({5{error_first[s]}} & status[s]);
      end_status   = end_status | ({2{end_first[s]}} & status[s][1:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Requester choice
  // --------------------------------------------------------------------------
  // Host reads and fetches take turns at the free slot. The turn passes on
  // every cycle that offers a slot, taken or not, so a host read held at the
  // lookup before start-up ends never blocks a fetch by stripe and slot.
  // lookup_valid must not depend on lookup_ready, because the table arbiter
  // forms its ready from the valid.
  //
  // A fetch by block takes its slot without waiting for the lookup, so
  // fetch_ready does not hang on lookup_ready. Its lookup is held here and
  // offered from the next cycle, ahead of host reads. A second fetch by
  // block waits for it, and a fetch by stripe and slot does not.
  logic       prefer_fetch;
  logic       fetch_room;
  logic       fetch_taken_last;
  logic       direct_pending;
  logic       host_offer;
  logic       fetch_offer;
  logic       pick_fetch;
  logic       read_taken;
  logic       fetch_taken;
  logic       lookup_held;
  block_t     held_block;
  logic [3:0] held_slot;

  assign host_offer  = read_valid && free_found && !lookup_held;
  assign fetch_offer = fetch_valid && free_found && fetch_room && !fetch_taken_last && !direct_pending &&
                       !(fetch_by_block && lookup_held);
  assign pick_fetch  = fetch_offer && (!host_offer || prefer_fetch);

  assign lookup_valid = lookup_held || (host_offer && !pick_fetch);
  assign lookup_block = lookup_held ? held_block : read_block;
  assign lookup_id    = lookup_held ? held_slot : free_slot;
  assign read_ready   = lookup_ready && free_found && !pick_fetch && !lookup_held;
  assign fetch_ready  = pick_fetch;
  assign read_taken   = read_valid && read_ready;
  assign fetch_taken  = fetch_valid && fetch_ready;
  // A picked fetch is always taken and a host read is taken on lookup_ready,
  // so the take is formed without read_ready and fetch_ready
  assign slot_taken   = pick_fetch || host_offer && lookup_ready;

  always_ff @(posedge clk) begin
    if (rst)                                 lookup_held <= 1'b0;
    else if (fetch_taken && fetch_by_block) lookup_held <= 1'b1;
    else if (lookup_ready)                   lookup_held <= 1'b0;
    if (fetch_taken && fetch_by_block) begin
      held_block <= fetch_block;
      held_slot  <= free_slot;
    end
  end

  // A fetch slot is counted from the cycle after its take, and at most one
  // fetch is taken in two cycles, so the registered room is never one take
  // behind when it is used.
  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_fetch     <= 1'b0;
      fetch_taken_last <= 1'b0;
      fetch_room       <= 1'b0;
    end else begin
      if (host_offer || fetch_offer) prefer_fetch <= !pick_fetch;
      fetch_taken_last <= fetch_taken;
      fetch_room       <= $countones(fetch_owned) < FETCH_SLOTS;
    end
  end

  // Slot capture register
  // A slot takes its request one cycle after the handshake, so the wide
  // captures hang on a register and not on lookup_ready, which comes late
  // from the commit engine. The slot is left out of the free choice in that
  // cycle.
  logic        allocated_fetch;
  logic [31:0] allocated_tag;
  block_t      allocated_block;
  read_dest_t  allocated_dest;
  logic [3:0]  allocated_number;
  logic        allocated_by_block;
  logic [26:0] allocated_expected;

  logic        allocated_valid;
  logic [3:0]  allocated_slot;

  always_ff @(posedge clk) begin
    allocated          <= (rst || !slot_taken) ? '0 : free_first;
    allocated_valid    <= !rst && slot_taken;
    allocated_slot     <= free_slot;
    allocated_fetch    <= pick_fetch;
    allocated_tag      <= read_tag;
    allocated_block    <= read_block;
    allocated_dest     <= fetch_dest;
    allocated_number   <= fetch_id;
    allocated_by_block <= fetch_by_block;
    allocated_expected <= {fetch_expect[31], fetch_expect[25:0]};
  end

  // --------------------------------------------------------------------------
  // Request fields
  // --------------------------------------------------------------------------
  // Fields written once per slot and read by slot number are kept in LUT
  // RAM, one copy for each read port. A row is read only after the slot has
  // been taken and written, so the stores need no reset.
  (* ram_style = "distributed" *) logic [31:0] tag_store      [SLOTS_IN_FLIGHT];
  (* ram_style = "distributed" *) block_t      block_store    [SLOTS_IN_FLIGHT];
  (* ram_style = "distributed" *) logic [5:0]  fetch_store    [SLOTS_IN_FLIGHT];
  (* ram_style = "distributed" *) logic [27:0] expected_store [SLOTS_IN_FLIGHT];

  always_ff @(posedge clk)
    if (allocated_valid) begin
      tag_store[allocated_slot]      <= allocated_tag;
      block_store[allocated_slot]    <= allocated_block;
      fetch_store[allocated_slot]    <= {allocated_dest, allocated_number};
      expected_store[allocated_slot] <= {allocated_fetch && allocated_by_block, allocated_expected};
    end

  // A fetch by stripe and slot needs no lookup. Its entry enters the answer
  // pipeline in the next cycle without a lookup answer, as if the table had
  // given it.
  logic [3:0]   direct_id;
  table_entry_t direct_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      direct_pending <= 1'b0;
    end else if (fetch_taken && !fetch_by_block) begin
      direct_pending <= 1'b1;
    end else if (!lookup_done) begin
      direct_pending <= 1'b0;
    end
    if (fetch_taken && !fetch_by_block) begin
      direct_id           <= free_slot;
      direct_entry        <= '0;
      direct_entry.mapped <= 1'b1;
      direct_entry.stripe <= fetch_stripe;
      direct_entry.slot   <= fetch_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Answer pipeline
  // --------------------------------------------------------------------------
  // An answer passes three register stages before it reaches its slot: the
  // entry, its rotation and its member. A fetch by block compares the entry
  // with its expected one on the way.
  logic        answer_valid;
  logic [3:0]  answer_id;
  logic        answer_error;
  logic        answer_direct;
  logic        answer_compare;
  logic [26:0] answer_expected;
  // The entry's zero field is not looked at
  /* verilator lint_off UNUSEDSIGNAL */
  table_entry_t answer_entry;
  table_entry_t rotated_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rotated_valid;
  logic [3:0]  rotated_id;
  logic        rotated_error;
  logic        rotated_direct;
  logic        rotated_stale;
  logic [3:0]  rotation;
  logic        located_valid;
  logic [3:0]  located_id;
  logic        located_error;
  logic        located_direct;
  logic        located_stale;
  logic        located_mapped;
  logic [3:0]  located_member;
  logic        located_usable;
  logic [3:0]  located_chunk;
  logic [3:0]  located_rotation;
  logic [21:0] located_page;

  logic        answer_bypass;

  assign answer_bypass = allocated_valid && allocated_slot == lookup_done_id;

  always_ff @(posedge clk) begin
    answer_valid    <= !rst && (lookup_done || direct_pending);
    answer_id       <= lookup_done ? lookup_done_id : direct_id;
    answer_error    <= lookup_done && lookup_error;
    answer_direct   <= !lookup_done;
    answer_entry    <= lookup_done ? table_entry_t'(lookup_entry) : direct_entry;
    // an answer may come in the cycle its slot is still being written
    answer_compare  <= lookup_done && (answer_bypass ? allocated_fetch && allocated_by_block
                                                     : expected_store[lookup_done_id][27]);
    answer_expected <= answer_bypass ? allocated_expected : expected_store[lookup_done_id][26:0];

    rotated_valid  <= !rst && answer_valid;
    rotated_id     <= answer_id;
    rotated_error  <= answer_error;
    rotated_direct <= answer_direct;
    rotated_stale  <= answer_compare &&
                      {answer_entry.mapped, answer_entry.stripe, answer_entry.slot} != answer_expected;
    rotated_entry  <= answer_entry;
    rotation       <= stripe_rotation(answer_entry.stripe);

    located_valid    <= !rst && rotated_valid;
    located_id       <= rotated_id;
    located_error    <= rotated_error;
    located_direct   <= rotated_direct;
    located_stale    <= rotated_stale;
    located_mapped   <= rotated_entry.mapped;
    located_member   <= data_member(rotation, 4'(rotated_entry.slot[5:2]));
    located_usable   <= usable[data_member(rotation, 4'(rotated_entry.slot[5:2]))];
    located_chunk    <= 4'(rotated_entry.slot[5:2]);
    located_rotation <= rotation;
    located_page     <= {rotated_entry.stripe, rotated_entry.slot[1:0]};
  end

  // Location fields, written with the answer. The page index gives the
  // sector of every member read, the other fields start a solve.
  (* ram_style = "distributed" *) logic [21:0] page_store     [SLOTS_IN_FLIGHT];
  (* ram_style = "distributed" *) logic [7:0]  solve_store    [SLOTS_IN_FLIGHT];
  (* ram_style = "distributed" *) logic [3:0]  member_store   [SLOTS_IN_FLIGHT];

  always_ff @(posedge clk)
    if (located_valid) begin
      page_store[located_id]   <= located_page;
      solve_store[located_id]  <= {located_rotation, located_chunk};
      member_store[located_id] <= located_member;
    end

  // ==========================================================================
  // Degraded reads
  // ==========================================================================
  // A page on an absent member waits in slot_solve for one of the two
  // solvers. The solver's engine reads the same page index from the
  // survivors, streams each into the solver, and then marks the slot ready
  // with the solved page.
  logic [SOLVERS-1:0] engine_busy;
  logic [SLOTS_IN_FLIGHT-1:0] engine_report [SOLVERS];
  logic [SOLVERS-1:0] engine_error;
  logic [3:0]         engine_slot           [SOLVERS];
  logic [3:0]         engine_rotation       [SOLVERS];
  logic [SOLVERS-1:0] engine_request;
  logic [MEMBERS-1:0] engine_survivor       [SOLVERS];
  logic [SOLVERS-1:0] engine_stream;
  logic [3:0]         engine_stream_member  [SOLVERS];

  function automatic logic [3:0] first_member(input logic [MEMBERS-1:0] bits);
    logic [3:0] index;
    index = '0;
    for (int m = MEMBERS - 1; m >= 0; m--)
      if (bits[m]) index = 4'(m);
    return index;
  endfunction

  // Role of member m in a stripe whose index mod 12 is rotation
  function automatic logic [3:0] member_role(input logic [3:0] rotation_value, input logic [3:0] member_index);
    logic [4:0] offset;
    offset = {1'b0, member_index} + 5'd12 - {1'b0, rotation_value};
    if (offset >= 5'd12) offset = offset - 5'd12;
    return (offset == 5'd0) ? ROLE_P : (offset == 5'd1) ? ROLE_Q : 4'(offset - 5'd2);
  endfunction

  // Slots waiting for a solver, lowest first, registered
  logic [SLOTS_IN_FLIGHT-1:0] solve_now;
  logic [SLOTS_IN_FLIGHT-1:0] solve_first;
  logic                       solve_found;
  logic [SOLVERS-1:0]         engine_take;
  logic [3:0]                 take_slot;

  always_comb
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++)
      solve_now[s] = slot_solve[s];

  assign take_slot      = slot_of(solve_first);
  assign engine_take[0] = solve_found && !engine_busy[0];
  assign engine_take[1] = solve_found && !engine_busy[1] && engine_busy[0];

  always_ff @(posedge clk) begin
    solve_found <= !rst && |(solve_now & ~(solve_first & {SLOTS_IN_FLIGHT{|engine_take}}));
    solve_first <= rst ? '0 : lowest_slot(solve_now & ~(solve_first & {SLOTS_IN_FLIGHT{|engine_take}}));
  end

  // ==========================================================================
  // Member command issue
  // ==========================================================================
  logic                       issue_valid;
  logic                       issue_accept;
  logic [SLOTS_IN_FLIGHT-1:0] issue_slots;
  logic [MEMBERS-1:0]         issue_members;
  logic [24:0]                issue_sector;
  logic [7:0]                 issue_tag;
  logic [3:0]                 choice_member;
  logic                       issue_turn;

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
      eligible[s] <= !rst && slot_queued[s] && !member_busy[member[s]];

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

  // A taken slot clears its row and sets its column for every slot in use,
  // so each bit needs only its flop's reset and enable
  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++)
      for (int t = 0; t < SLOTS_IN_FLIGHT; t++)
        if (rst || allocated[s]) older[s][t] <= 1'b0;
        else if (allocated[t])   older[s][t] <= slot_used[s];

  // The command is held one-hot by slot and by member, so its acceptance is
  // a short AND-OR. It has no reset term, because the arbiters and the
  // members refuse commands from the first cycle of a core reset.
  assign member_cmd_valid = issue_members & {MEMBERS{issue_valid}};
  assign issue_accept     = issue_valid && |(issue_members & member_cmd_ready);

  // A slot moves to slot_member one cycle after its command is taken, so the
  // slot states do not hang on the members' cmd_ready. Its member is busy
  // from the issue on, so the slot cannot be chosen again.
  logic [SLOTS_IN_FLIGHT-1:0] issued_slots;

  always_ff @(posedge clk) issued_slots <= (rst || !issue_accept) ? '0 : issue_slots;

  assign member_cmd.op     = MEMBER_READ;
  assign member_cmd.sector = issue_sector;
  assign member_cmd.tag    = issue_tag;

  // Survivor reads of the engines: tag bit 6 marks them, bit 4 names the
  // engine. One request per engine is registered at a time.
  logic engine_issue;
  logic engine_issue_index;
  logic slot_issue;

  assign slot_issue         = choice_found && (issue_turn || !(|engine_request));
  assign engine_issue       = |engine_request && !slot_issue;
  assign engine_issue_index = !engine_request[0];

  // A survivor read takes the page index of the slot being solved
  logic [21:0] issue_page;

  assign issue_page = page_store[slot_issue ? slot_of(choice_slots) : engine_slot[engine_issue_index]];

  // ==========================================================================
  // Delivery sequencer
  // ==========================================================================
  // One page at a time leaves on the read bus or from a solver: a host page
  // to the link, a fetched page to its requester, or a survivor page into a
  // solver. Host pages, fetched pages and survivor pages take turns.
  typedef enum logic [1:0] {
    SEND_HOST,
    SEND_FETCH,
    SEND_SURVIVOR
  } send_kind_t;

  logic       send_busy;
  send_kind_t send_kind;
  logic       send_zero;
  logic       send_solved;
  logic       send_solver;
  logic [3:0] send_slot;
  logic [3:0] send_member;
  logic [3:0] send_role;
  logic [9:0] send_issued;
  logic [9:0] send_written;
  logic [3:0] send_pointer;
  logic       send_finish;
  logic       send_done;
  logic       send_primed;
  read_dest_t send_dest;
  logic [3:0] send_number;
  logic [1:0] send_turn;
  logic       zero_write;
  logic       data_valid;
  logic [71:0] data;
  logic       beat;

  // Slots waiting to be sent, registered. The slot in transmission is left
  // out, so the cycle after its finish cannot start it again.
  logic [SLOTS_IN_FLIGHT-1:0] host_slots;
  logic [SLOTS_IN_FLIGHT-1:0] fetch_slots;
  logic [SLOTS_IN_FLIGHT-1:0] zero_slots;

  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
      host_slots[s]  <= !rst && !fetch[s] && (slot_ready[s] || slot_zero[s]) &&
                        !(send_busy && send_slot == 4'(s));
      fetch_slots[s] <= !rst && fetch[s] && slot_ready[s] && !(send_busy && send_slot == 4'(s));
      zero_slots[s]  <= slot_zero[s];
    end

  // Round robin from send_pointer: the lowest ready slot at or above the
  // pointer, else the lowest ready slot. The choice is registered too, so a
  // page starts at least two cycles after its slot became ready.
  logic                       host_found;
  logic                       fetch_found;
  logic [SLOTS_IN_FLIGHT-1:0] host_upper;
  logic [SLOTS_IN_FLIGHT-1:0] fetch_upper;
  logic [SLOTS_IN_FLIGHT-1:0] host_pick;
  logic [SLOTS_IN_FLIGHT-1:0] fetch_pick;
  logic [3:0]                 ready_slot;
  logic                       ready_zero;
  logic                       ready_solved;
  logic                       ready_solver;
  logic [3:0]                 ready_member;
  logic [31:0]                ready_tag;
  block_t                     ready_block;
  read_dest_t                 ready_dest;
  logic [3:0]                 ready_number;
  logic                       survivor_found;
  logic                       survivor_engine;
  logic                       start_host;
  logic                       start_fetch;
  logic                       start_survivor;

  always_comb
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
      host_upper[s]  = host_slots[s] && 4'(s) >= send_pointer;
      fetch_upper[s] = fetch_slots[s] && 4'(s) >= send_pointer;
    end

  always_ff @(posedge clk) begin
    host_found  <= !rst && |host_slots;
    fetch_found <= !rst && |fetch_slots;
    host_pick   <= (|host_upper) ? lowest_slot(host_upper) : lowest_slot(host_slots);
    fetch_pick  <= (|fetch_upper) ? lowest_slot(fetch_upper) : lowest_slot(fetch_slots);
  end

  assign survivor_found  = |engine_stream;
  assign survivor_engine = !engine_stream[0];

  // Turns: 0 host, 1 fetch, 2 survivor. The kind whose turn it is goes
  // first, then the others in order.
  always_comb begin
    start_host     = 1'b0;
    start_fetch    = 1'b0;
    start_survivor = 1'b0;
    if (!send_busy) begin
      case (send_turn)
        2'd0: begin
          if (host_found && txb_space) start_host = 1'b1;
          else if (fetch_found)        start_fetch = 1'b1;
          else if (survivor_found)     start_survivor = 1'b1;
        end
        2'd1: begin
          if (fetch_found)                   start_fetch = 1'b1;
          else if (survivor_found)           start_survivor = 1'b1;
          else if (host_found && txb_space)  start_host = 1'b1;
        end
        default: begin
          if (survivor_found)                start_survivor = 1'b1;
          else if (host_found && txb_space)  start_host = 1'b1;
          else if (fetch_found)              start_fetch = 1'b1;
        end
      endcase
    end
  end

  // The fields of both picks are formed from the registered picks, and the
  // start only selects between the two, so the late txb_space and the turn
  // do not pass through the slot multiplexers.
  typedef struct packed {
    logic [3:0]  slot;
    logic        zero;
    logic        solved;
    logic        solver;
    logic [3:0]  member;
    logic [31:0] tag;
    block_t      block;
    read_dest_t  dest;
    logic [3:0]  number;
  } pick_fields_t;

  function automatic pick_fields_t fields_of(input logic [SLOTS_IN_FLIGHT-1:0] pick);
    pick_fields_t fields;
    fields = '0;
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
      fields.slot   = fields.slot | ({4{pick[s]}} & 4'(s));
      fields.zero   = fields.zero | (pick[s] & zero_slots[s]);
      fields.solved = fields.solved | (pick[s] & solved[s]);
      fields.solver = fields.solver | (pick[s] & solver_of[s]);
    end
    fields.member = member_store[fields.slot];
    return fields;
  endfunction

  pick_fields_t host_fields;
  pick_fields_t fetch_fields;
  pick_fields_t ready_fields;

  // A host page needs its tag and block, a fetched page its dest and number
  always_comb begin
    host_fields         = fields_of(host_pick);
    host_fields.tag     = tag_store[host_fields.slot];
    host_fields.block   = block_store[host_fields.slot];
    fetch_fields        = fields_of(fetch_pick);
    fetch_fields.dest   = read_dest_t'(fetch_store[fetch_fields.slot][5:4]);
    fetch_fields.number = fetch_store[fetch_fields.slot][3:0];
  end

  assign ready_fields = start_fetch ? fetch_fields : host_fields;

  assign ready_slot   = ready_fields.slot;
  assign ready_zero   = ready_fields.zero;
  assign ready_solved = ready_fields.solved;
  assign ready_solver = ready_fields.solver;
  assign ready_member = ready_fields.member;
  assign ready_tag    = ready_fields.tag;
  assign ready_block  = ready_fields.block;
  assign ready_dest   = ready_fields.dest;
  assign ready_number = ready_fields.number;

  // Requests to the read bus or to a solver's output
  logic send_reading;

  assign send_reading    = send_busy && !send_zero && send_issued < 10'd512;
  assign bus_read        = send_reading && !send_solved;
  assign bus_member      = send_member;
  assign bus_word        = send_issued[8:0];
  assign solver_out_read = {send_reading && send_solved && send_solver, send_reading && send_solved && !send_solver};
  assign solver_out_word = send_issued[8:0];

  // Zero blocks start one cycle after txb_start, like a member block
  assign zero_write  = send_busy && send_zero && send_primed && send_issued < 10'd512;
  assign data_valid  = send_solved ? solver_out_valid[send_solver] : bus_data_valid;
  assign data        = send_solved ? solver_out_data[send_solver] : bus_data;
  assign beat        = send_busy && (send_zero ? zero_write : data_valid);
  assign send_finish = beat && send_written == 10'd511;

  // The effects of a page's last beat are taken a cycle later from a
  // register, so the slot states do not hang on the read bus's valid. The
  // sequencer stays busy for that cycle, so the slot cannot start again.
  always_ff @(posedge clk) send_done <= !rst && send_finish;

  assign txb_write = beat && send_kind == SEND_HOST;
  assign txb_data  = send_zero ? 72'h0 : data;

  assign fetch_beat_valid = beat && send_kind == SEND_FETCH;
  assign fetch_beat_dest  = send_dest;
  assign fetch_beat_id    = send_number;
  assign fetch_beat_word  = send_written[8:0];
  assign fetch_beat_data  = data;

  assign solver_in_valid = {beat && send_kind == SEND_SURVIVOR && send_solver,
                            beat && send_kind == SEND_SURVIVOR && !send_solver};
  assign solver_in_role  = send_role;
  assign solver_in_word  = send_written[8:0];
  assign solver_in_data  = data;

  // ==========================================================================
  // Errors and fetch ends
  // ==========================================================================
  logic send_end;

  assign send_end = send_done && send_kind == SEND_FETCH;

  assign read_error_valid  = error_found;
  assign read_error_tag    = tag_store[error_slot];
  assign read_error_status = {21'h0, error_status[4:2], 6'h0, error_status[1:0]};
  assign error_taken       = read_error_valid && read_error_ready;

  // An end of a page sent goes first, and an error end waits a cycle
  assign end_taken = end_found && !send_end;

  // A slot whose error the dispatcher took is freed one cycle later from a
  // register, so the slot states do not hang on the message port's ready.
  // It is left out of the error choice meanwhile.
  always_ff @(posedge clk) error_sent <= (rst || !error_taken) ? '0 : error_first;

  always_ff @(posedge clk) begin
    fetch_end_valid <= !rst && (send_end || end_taken);
    if (send_end) begin
      fetch_end_dest   <= send_dest;
      fetch_end_id     <= send_number;
      fetch_end_status <= 2'd0;
      fetch_end_hold   <= send_slot;
    end else if (end_taken) begin
      fetch_end_dest   <= read_dest_t'(fetch_store[end_slot][5:4]);
      fetch_end_id     <= fetch_store[end_slot][3:0];
      fetch_end_status <= end_status;
      fetch_end_hold   <= end_slot;
    end
  end

  // ==========================================================================
  // Slot events
  // ==========================================================================
  // Each event is decoded per slot first, so each state flop of a slot takes
  // a short AND-OR of its own events.
  logic [SLOTS_IN_FLIGHT-1:0] locate_hit;
  logic [SLOTS_IN_FLIGHT-1:0] done_hit;
  logic                       done_failed;
  logic [SLOTS_IN_FLIGHT-1:0] finish_hit;
  logic [SLOTS_IN_FLIGHT-1:0] error_hit;
  logic [SLOTS_IN_FLIGHT-1:0] end_hit;
  logic [SLOTS_IN_FLIGHT-1:0] hold_hit;
  logic [SLOTS_IN_FLIGHT-1:0] take_hit;
  logic [SLOTS_IN_FLIGHT-1:0] solved_hit;
  logic [SLOTS_IN_FLIGHT-1:0] unsolved_hit;
  logic [SLOTS_IN_FLIGHT-1:0] release_now;
  logic [SLOTS_IN_FLIGHT-1:0] go_queued;
  logic [SLOTS_IN_FLIGHT-1:0] go_zero;
  logic [SLOTS_IN_FLIGHT-1:0] go_solve;
  logic [SLOTS_IN_FLIGHT-1:0] go_error;
  logic [SLOTS_IN_FLIGHT-1:0] go_ready;
  logic [SLOTS_IN_FLIGHT-1:0] go_held;
  logic [SLOTS_IN_FLIGHT-1:0] go_free;

  // Member dones
  // The dones of slot reads are taken one per cycle and reach the slots a
  // cycle later, so the slots see one slot number and not a compare per
  // member. A done that meets another waits in its member's flag. A member
  // has one read at a time, so its next done comes long after.
  logic [MEMBERS-1:0] slot_done;
  logic [MEMBERS-1:0] done_offer;
  logic [MEMBERS-1:0] done_pick;
  logic [MEMBERS-1:0] done_waiting;
  logic [3:0]         waiting_slot   [MEMBERS];
  logic [1:0]         waiting_status [MEMBERS];
  logic [3:0]         offer_slot     [MEMBERS];
  logic [1:0]         offer_status   [MEMBERS];
  logic [3:0]         picked_slot;
  logic [1:0]         picked_status;
  logic               done_valid;
  logic [3:0]         done_slot;
  logic [1:0]         done_status;

  always_comb
    for (int m = 0; m < MEMBERS; m++) begin
      slot_done[m]    = member_done_valid[m] && !member_done[m].tag[6];
      done_offer[m]   = slot_done[m] || done_waiting[m];
      offer_slot[m]   = done_waiting[m] ? waiting_slot[m] : member_done[m].tag[3:0];
      offer_status[m] = done_waiting[m] ? waiting_status[m] : member_done[m].status;
    end

  assign done_pick = lowest_member(done_offer);

  always_comb begin
    picked_slot   = '0;
    picked_status = '0;
    for (int m = 0; m < MEMBERS; m++) begin
      picked_slot   = picked_slot | ({4{done_pick[m]}} & offer_slot[m]);
      picked_status = picked_status | ({2{done_pick[m]}} & offer_status[m]);
    end
  end

  always_ff @(posedge clk) begin
    done_valid   <= !rst && |done_offer;
    done_slot    <= picked_slot;
    done_status  <= picked_status;
    done_waiting <= rst ? '0 : done_offer & ~done_pick;
    for (int m = 0; m < MEMBERS; m++)
      if (slot_done[m]) begin
        waiting_slot[m]   <= member_done[m].tag[3:0];
        waiting_status[m] <= member_done[m].status;
      end
  end

  assign done_failed = done_status != MEMBER_OK;

  always_comb
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
      locate_hit[s]   = located_valid && located_id == 4'(s);
      finish_hit[s]   = send_done && send_kind != SEND_SURVIVOR && send_slot == 4'(s);
      error_hit[s]    = error_sent[s];
      end_hit[s]      = end_taken && end_first[s];
      hold_hit[s]     = fetch_release && fetch_release_hold == 4'(s) && slot_held[s];
      take_hit[s]     = |engine_take && solve_first[s];
      solved_hit[s]   = 1'b0;
      unsolved_hit[s] = 1'b0;
      for (int e = 0; e < SOLVERS; e++) begin
        solved_hit[s]   = solved_hit[s] | (engine_report[e][s] & !engine_error[e]);
        unsolved_hit[s] = unsolved_hit[s] | (engine_report[e][s] & engine_error[e]);
      end

      done_hit[s]     = done_valid && done_slot == 4'(s);

      // Next states. Each event comes only in the state that waits for it,
      // and at most one comes to a slot in a cycle.
      go_queued[s] = locate_hit[s] && !located_error && !located_stale && located_mapped && located_usable;
      go_zero[s]   = locate_hit[s] && !located_error && !located_stale && !located_mapped && !fetch[s];
      go_solve[s]  = (locate_hit[s] && !located_error && !located_stale && located_mapped && !located_usable ||
                      done_hit[s] && done_failed && !fetch[s]) && !absent_over_two;
      go_error[s]  = locate_hit[s] && (located_error || located_stale || (!located_mapped && fetch[s]) ||
                                       (located_mapped && !located_usable && absent_over_two)) ||
                     done_hit[s] && done_failed && (fetch[s] || absent_over_two) ||
                     unsolved_hit[s];
      go_ready[s]  = done_hit[s] && !done_failed || solved_hit[s];
      go_held[s]   = finish_hit[s] && fetch[s] && by_block[s];
      go_free[s]   = error_hit[s] || end_hit[s] || hold_hit[s] || finish_hit[s] && !(fetch[s] && by_block[s]);

      // registrations given back to the commit engine
      release_now[s] = registered[s] && go_free[s];
    end

  // ==========================================================================
  // Slot state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
        member[s] <= '0;
        status[s] <= '0;
      end
      slot_used    <= '0;
      slot_lookup  <= '0;
      slot_queued  <= '0;
      slot_member  <= '0;
      slot_ready   <= '0;
      slot_zero    <= '0;
      slot_error   <= '0;
      slot_solve   <= '0;
      slot_solving <= '0;
      slot_held    <= '0;
      registered   <= '0;
      fetch        <= '0;
      by_block     <= '0;
      solved       <= '0;
      solver_of    <= '0;
      fetch_owned  <= '0;
    end else begin
      for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
        if (allocated[s]) begin
          fetch[s]      <= allocated_fetch;
          by_block[s]   <= allocated_fetch && allocated_by_block;
          solved[s]     <= 1'b0;
          registered[s] <= 1'b0;
        end
        if (locate_hit[s]) begin
          registered[s] <= located_mapped && !located_direct;
          member[s]     <= located_member;
        end
        if (take_hit[s]) solver_of[s] <= !engine_take[0];
        if (solved_hit[s]) solved[s] <= 1'b1;
        if (release_now[s]) registered[s] <= 1'b0;

        if (locate_hit[s] && located_error)
          status[s] <= fetch[s] ? END_UNREADABLE : STATUS_TABLE_FAULT;
        else if (locate_hit[s] && (located_stale || (fetch[s] && !located_mapped)))
          status[s] <= END_STALE;
        else if (locate_hit[s] && located_mapped && !located_usable)
          status[s] <= fetch[s] ? END_UNREADABLE : STATUS_MEMBER_ABSENT;
        else if (done_hit[s] && done_failed)
          status[s] <= fetch[s] ? END_UNREADABLE : STATUS_MEMBER_ERROR | 5'(done_status);

        slot_used[s]    <= (slot_used[s] || allocated[s]) && !go_free[s];
        slot_lookup[s]  <= allocated[s] || slot_lookup[s] && !locate_hit[s];
        slot_queued[s]  <= go_queued[s] || slot_queued[s] && !issued_slots[s];
        slot_member[s]  <= issued_slots[s] || slot_member[s] && !done_hit[s];
        slot_ready[s]   <= go_ready[s] || slot_ready[s] && !finish_hit[s];
        slot_zero[s]    <= go_zero[s] || slot_zero[s] && !finish_hit[s];
        slot_error[s]   <= go_error[s] || slot_error[s] && !(error_hit[s] || end_hit[s]);
        slot_solve[s]   <= go_solve[s] || slot_solve[s] && !take_hit[s];
        slot_solving[s] <= take_hit[s] || slot_solving[s] && !(solved_hit[s] || unsolved_hit[s]);
        slot_held[s]    <= go_held[s] || slot_held[s] && !hold_hit[s];

        if (fetch_taken && free_first[s]) fetch_owned[s] <= 1'b1;
        else if (go_free[s])              fetch_owned[s] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Solver engines
  // ==========================================================================
  // Set-up takes a few cycles: the survivors are the usable array members
  // other than the wanted one. With one member gone the Q member is left out
  // as well, so every solve reads exactly ten survivors and solves for two
  // missing roles. The solver works out its coefficients while the reads
  // are issued. After a failed read or a bad survivor word no further read
  // is issued, the pages already read are still streamed to give their
  // buffers back, and the slot is answered as unreadable. A survivor whose
  // read failed is left out and the solve starts again, because a member
  // that leaves while idle is found failed only at its first command, which
  // may be this read. Set-up then gives up once fewer than ten remain.

  // The engine states are declared outside the loop, because Icarus finds no
  // enum constant declared in a generate block
  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_SETUP,
    ENGINE_READ,
    ENGINE_REPORT,
    ENGINE_DELIVER
  } engine_state_t;

  for (genvar e = 0; e < SOLVERS; e++) begin : engine
    engine_state_t            phase;
    logic [2:0]               step;
    logic [ARRAY_MEMBERS-1:0] survivors;
    logic [3:0]               survivor_count;
    logic [3:0]               other_member;
    logic [3:0]               other_found;
    logic [3:0]               wanted_member;
    logic [3:0]               slot;
    logic [3:0]               rotation_value;
    logic [3:0]               wanted_role;
    logic [3:0]               other_role;
    logic [MEMBERS-1:0]       pending;
    logic [MEMBERS-1:0]       issued;
    logic [MEMBERS-1:0]       filled;
    logic [3:0]               streamed;
    logic                     failed;
    logic                     read_lost;
    logic [ARRAY_MEMBERS-1:0] dropped;
    logic                     again;
    logic                     start;
    logic                     request;
    logic [MEMBERS-1:0]       request_survivor;
    logic                     stream;
    logic [3:0]               stream_member;
    logic [MEMBERS-1:0]       done_members;
    logic [MEMBERS-1:0]       done_good;
    logic                     request_taken;
    logic                     stream_taken;
    logic                     stream_done;
    logic                     streaming;
    logic [SLOTS_IN_FLIGHT-1:0] report_slots;

    always_comb begin
      other_member = 4'd15;
      for (int m = ARRAY_MEMBERS - 1; m >= 0; m--)
        if (!survivors[m] && 4'(m) != wanted_member) other_member = 4'(m);
    end

    always_comb
      for (int m = 0; m < MEMBERS; m++) begin
        done_members[m] = member_done_valid[m] && member_done[m].tag[6] && member_done[m].tag[4] == 1'(e);
        done_good[m]    = done_members[m] && member_done[m].status == MEMBER_OK;
      end

    assign request_taken = engine_issue && engine_issue_index == 1'(e) && !issue_valid && issue_quiet == 2'd2;
    assign stream_taken  = start_survivor && survivor_engine == 1'(e);
    assign streaming     = send_busy && send_kind == SEND_SURVIVOR && send_solver == 1'(e);
    assign stream_done   = streaming && send_done;
    assign again         = read_lost && !solver_failed[e];

    // The report is held one-hot by slot for its one cycle, so the slot
    // states do not wait on a slot number compare
    always_ff @(posedge clk)
      if (rst || phase == ENGINE_REPORT) report_slots <= '0;
      else if ((phase == ENGINE_SETUP && step == 3'd5 && failed) ||
               (phase == ENGINE_READ && !start &&
                (((failed || solver_failed[e]) && !again && issued == '0 && filled == '0 && !stream && !streaming) ||
                 (!(failed || solver_failed[e]) && streamed == 4'd10 && solver_idle[e] && solver_ready[e]))))
        report_slots <= SLOTS_IN_FLIGHT'(1) << slot;

    always_ff @(posedge clk) begin
      start <= 1'b0;
      if (rst) begin
        phase    <= ENGINE_IDLE;
        step     <= '0;
        pending  <= '0;
        issued   <= '0;
        filled   <= '0;
        streamed <= '0;
        failed   <= 1'b0;
        read_lost <= 1'b0;
        dropped  <= '0;
        request  <= 1'b0;
        stream   <= 1'b0;
      end else begin
        case (phase)
          ENGINE_IDLE:
            if (engine_take[e]) begin
              phase          <= ENGINE_SETUP;
              step           <= '0;
              failed         <= 1'b0;
              read_lost      <= 1'b0;
              dropped        <= '0;
              streamed       <= '0;
              slot           <= take_slot;
              rotation_value <= solve_store[take_slot][7:4];
              wanted_member  <= member_store[take_slot];
              wanted_role    <= solve_store[take_slot][3:0];
            end

          ENGINE_SETUP: begin
            step <= step + 3'd1;
            case (step)
              3'd0: survivors <= usable[ARRAY_MEMBERS-1:0] & ~dropped & ~(ARRAY_MEMBERS'(1) << wanted_member);
              3'd1: survivor_count <= 4'($countones(survivors));
              3'd2: if (survivor_count == 4'd11) survivors[q_member(rotation_value)] <= 1'b0;
              3'd3: begin
                other_found <= other_member;
                failed      <= survivor_count < 4'd10;
              end
              3'd4: other_role <= member_role(rotation_value, other_found);
              default: begin
                if (failed) begin
                  phase <= ENGINE_REPORT;
                end else begin
                  phase   <= ENGINE_READ;
                  start   <= 1'b1;
                  pending <= MEMBERS'(survivors);
                end
              end
            endcase
          end

          ENGINE_READ:
            if ((failed || solver_failed[e]) && !start) begin
              failed  <= 1'b1;
              pending <= '0;
              if (issued == '0 && filled == '0 && !stream && !streaming) begin
                if (again) begin
                  phase     <= ENGINE_SETUP;
                  step      <= '0;
                  failed    <= 1'b0;
                  read_lost <= 1'b0;
                  streamed  <= '0;
                end else begin
                  phase <= ENGINE_REPORT;
                end
              end
            end else if (streamed == 4'd10 && solver_idle[e] && solver_ready[e] && !start) begin
              phase <= ENGINE_REPORT;
            end

          ENGINE_REPORT:
            phase <= engine_state_t'(failed ? ENGINE_IDLE : ENGINE_DELIVER);

          default:
            if (send_done && send_solved && send_solver == 1'(e)) phase <= ENGINE_IDLE;
        endcase

        // survivor reads
        // the lowest member still wanted, one-hot
        request          <= |(pending & ~member_busy) && !request_taken;
        request_survivor <= lowest_member(pending & ~member_busy);
        if (request_taken) begin
          pending <= pending & ~request_survivor;
          issued  <= issued | request_survivor;
          request <= 1'b0;
        end
        for (int m = 0; m < MEMBERS; m++) begin
          if (done_members[m]) issued[m] <= 1'b0;
          if (done_good[m]) filled[m] <= 1'b1;
          if (done_members[m] && !done_good[m]) begin
            failed    <= 1'b1;
            read_lost <= 1'b1;
            pending   <= '0;
          end
        end
        for (int m = 0; m < ARRAY_MEMBERS; m++)
          if (done_members[m] && !done_good[m]) dropped[m] <= 1'b1;

        // survivor streams
        stream        <= |filled && !stream_taken;
        stream_member <= first_member(filled);
        if (stream_taken) begin
          filled[stream_member] <= 1'b0;
          stream                <= 1'b0;
        end
        if (stream_done) streamed <= streamed + 4'd1;
      end
    end

    assign engine_busy[e]           = phase != ENGINE_IDLE;
    assign engine_report[e]         = report_slots;
    assign engine_error[e]          = failed;
    assign engine_slot[e]           = slot;
    assign engine_rotation[e]       = rotation_value;
    assign engine_request[e]        = request;
    assign engine_survivor[e]       = request_survivor;
    assign engine_stream[e]         = stream;
    assign engine_stream_member[e]  = stream_member;
    assign solver_start[e]          = start;
    assign solver_wanted[e]         = wanted_role;
    assign solver_other[e]          = other_role;
  end

  // ==========================================================================
  // Issue, delivery and release
  // ==========================================================================
  always_ff @(posedge clk) begin
    txb_start    <= 1'b0;
    rbuf_release <= '0;

    if (rst) begin
      member_busy     <= '0;
      issue_valid     <= 1'b0;
      issue_slots     <= '0;
      issue_members   <= '0;
      issue_sector    <= '0;
      issue_tag       <= '0;
      issue_quiet     <= '0;
      issue_turn      <= 1'b0;
      send_busy       <= 1'b0;
      send_kind       <= SEND_HOST;
      send_zero       <= 1'b0;
      send_solved     <= 1'b0;
      send_solver     <= 1'b0;
      send_slot       <= '0;
      send_member     <= '0;
      send_role       <= '0;
      send_issued     <= '0;
      send_written    <= '0;
      send_primed     <= 1'b0;
      send_pointer    <= '0;
      send_dest       <= READ_TO_LINK;
      send_number     <= '0;
      send_turn       <= '0;
      txb_tag         <= '0;
      txb_arg         <= '0;
    end else begin
      // member command issue, one read per member at a time
      if (issue_quiet != 2'd2) issue_quiet <= issue_quiet + 2'd1;
      if (issue_valid) begin
        if (issue_accept) issue_valid <= 1'b0;
      end else if (issue_quiet == 2'd2 && slot_issue) begin
        issue_valid   <= 1'b1;
        issue_slots   <= choice_slots;
        issue_members <= choice_members;
        issue_sector  <= {issue_page, 3'b000};
        issue_tag     <= {4'b1000, slot_of(choice_slots)};
        issue_quiet   <= '0;
        issue_turn    <= 1'b0;
        member_busy   <= member_busy | choice_members;
      end else if (issue_quiet == 2'd2 && engine_issue) begin
        issue_valid   <= 1'b1;
        issue_slots   <= '0;
        issue_members <= engine_survivor[engine_issue_index];
        issue_sector  <= {issue_page, 3'b000};
        issue_tag     <= {3'b110, engine_issue_index, engine_slot[engine_issue_index]};
        issue_quiet   <= '0;
        issue_turn    <= 1'b1;
        member_busy   <= member_busy | engine_survivor[engine_issue_index];
      end

      // a failed read frees its member at once
      for (int m = 0; m < MEMBERS; m++)
        if (member_done_valid[m] && member_done[m].status != MEMBER_OK) member_busy[m] <= 1'b0;

      // delivery
      if (start_host || start_fetch) begin
        send_busy    <= 1'b1;
        send_kind    <= send_kind_t'(start_fetch ? SEND_FETCH : SEND_HOST);
        send_zero    <= ready_zero;
        send_solved  <= ready_solved;
        send_solver  <= ready_solver;
        send_slot    <= ready_slot;
        send_member  <= ready_member;
        send_dest    <= ready_dest;
        send_number  <= ready_number;
        send_issued  <= '0;
        send_written <= '0;
        send_primed  <= 1'b0;
        send_pointer <= ready_slot + 4'd1;
        send_turn    <= start_fetch ? 2'd2 : 2'd1;
        if (start_host) begin
          txb_start <= 1'b1;
          txb_tag   <= ready_tag;
          txb_arg   <= 32'(ready_block);
        end
      end else if (start_survivor) begin
        send_busy    <= 1'b1;
        send_kind    <= SEND_SURVIVOR;
        send_zero    <= 1'b0;
        send_solved  <= 1'b0;
        send_solver  <= survivor_engine;
        send_member  <= engine_stream_member[survivor_engine];
        send_role    <= member_role(engine_rotation[survivor_engine], engine_stream_member[survivor_engine]);
        send_issued  <= '0;
        send_written <= '0;
        send_primed  <= 1'b0;
        send_turn    <= 2'd0;
      end else if (send_busy) begin
        send_primed <= 1'b1;
        if (send_zero ? zero_write : send_reading) send_issued <= send_issued + 10'd1;
        if (beat) send_written <= send_written + 10'd1;
        if (send_done) begin
          send_busy <= 1'b0;
          if (!send_zero && !send_solved) begin
            rbuf_release[send_member] <= 1'b1;
            member_busy[send_member]  <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registration releases
  // --------------------------------------------------------------------------
  // The commit engine takes one release per cycle. Releases wait here, one
  // bit per slot, and the slot is not taken again until its release has
  // gone, so a new registration of the slot never meets an old release.
  logic [SLOTS_IN_FLIGHT-1:0] release_first;

  assign release_first = lowest_slot(release_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_pending <= '0;
      read_release    <= 1'b0;
      release_id      <= '0;
    end else begin
      release_pending <= (release_pending & ~release_first) | release_now;
      read_release    <= |release_pending;
      release_id      <= slot_of(release_first);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && fetch_release && !slot_held[fetch_release_hold])
      $error("fetch_release of read slot %0d, which holds no fetch", fetch_release_hold);

  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++)
      if (!rst && (allocated[s] && slot_used[s] || locate_hit[s] && !slot_lookup[s] ||
                   issued_slots[s] && !slot_queued[s] || done_hit[s] && !slot_member[s] ||
                   take_hit[s] && !slot_solve[s] || (solved_hit[s] || unsolved_hit[s]) && !slot_solving[s] ||
                   finish_hit[s] && !(slot_ready[s] || slot_zero[s]) || (error_hit[s] || end_hit[s]) && !slot_error[s] ||
                   // summed because Icarus 13 takes $countones of these bits as above one with all clear
                   int'(allocated[s]) + int'(locate_hit[s]) + int'(issued_slots[s]) + int'(done_hit[s]) +
                   int'(take_hit[s]) + int'(solved_hit[s] || unsolved_hit[s]) + int'(finish_hit[s]) +
                   int'(error_hit[s] || end_hit[s] || hold_hit[s]) > 1))
        $error("read slot %0d: event outside its state", s);

  always_ff @(posedge clk)
    if (!rst && slot_taken != (read_taken || fetch_taken))
      $error("slot take differs from the handshakes");

  always_ff @(posedge clk)
    for (int m = 0; m < MEMBERS; m++)
      if (!rst && slot_done[m] && done_waiting[m])
        $error("member %0d answered a read while its last done still waits", m);
`endif

endmodule
