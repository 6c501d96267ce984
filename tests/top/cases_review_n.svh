// ============================================================================
// cases_review_n.svh : top-level cases of the membership fixes review
// ============================================================================

  // ==========================================================================
  // Settings
  // ==========================================================================
  // Row N1: member 3 leaves, and members 1, 2, 4, 5 and 6 never take the
  // generation without it, so it reaches 6 of its 11 members. Member 0,
  // which holds it, is absent at the second restart.
  localparam int        BARE_LEFT          = 3;
  localparam int        BARE_LATER_ABSENT  = 0;
  localparam bit [12:0] BARE_UNWRITTEN     = 13'h0076;
  localparam int        BARE_WRITE_LIMIT   = 160;

  // Row N2: members 0, 5 and 10 take generation 1 before the cut
  localparam bit [12:0] FORMED_MEMBERS     = 13'h0421;

  // Row N5: bound on the writes sent around a mem reset, from the members'
  // return (a generation without the members cut, then the padded stripes)
  localparam real       MEM_RESET_DONE_US  = 3_000.0;

  // ==========================================================================
  // Records at the first commit after a restart
  // ==========================================================================
  // The first stripe sealed after the restart has committed when the
  // horizon reaches its sequence number. In that cycle every member of
  // commit_expect must hold a good copy of its own above commit_floor with
  // the set commit_set.
  bit        commit_watch      = 1'b0;
  bit        commit_seen       = 1'b0;
  longint    commit_first_seal = -1;
  longint    commit_floor      = 0;
  int        commit_set        = 0;
  bit [12:0] commit_expect     = '0;
  bit [12:0] commit_behind     = '0;
  string     commit_text       = "";

  task automatic commit_records();
    bit     found;
    longint generation;
    longint identity;
    int     member_set;
    commit_behind = '0;
    commit_text   = "";
    for (int m = 0; m < ARRAY_MEMBERS; m++) begin /*verilator unroll_disable*/
      if (!commit_expect[m]) continue;
      own_record(m, found, generation, member_set, identity);
      if (!found || generation <= commit_floor || member_set != commit_set) commit_behind[m] = 1'b1;
      commit_text = {commit_text, found ? $sformatf(" %0d:%0d:%03h", m, generation, member_set) : $sformatf(" %0d:none", m)};
    end
  endtask

  always @(posedge dut.clk_core)
    if (commit_watch && !commit_seen && !dut.core.rst) begin
      if (commit_first_seal < 0) begin
        if (dut.core.result_valid && dut.core.result_seal) commit_first_seal = longint'(dut.core.next_seq) - 1;
      end
      else if (longint'(dut.core.horizon) >= commit_first_seal) begin
        commit_seen = 1'b1;
        commit_records();
      end
    end

  function automatic void commit_arm(input longint floor, input int member_set, input bit [12:0] expect_members);
    commit_floor      = floor;
    commit_set        = member_set;
    commit_expect     = expect_members;
    commit_first_seal = -1;
    commit_seen       = 1'b0;
    commit_watch      = 1'b1;
  endfunction

  task automatic commit_verdict(input string where);
    real deadline;
    deadline = $realtime + 2_000_000.0;
    while (!commit_seen && $realtime < deadline) #(5_000.0);
    commit_watch = 1'b0;
    if (!commit_seen) begin
      fail($sformatf("%s: no stripe sealed after the restart committed within 2000 us", where));
      return;
    end
    if (commit_behind != '0)
      fail($sformatf("%s: when stripe seq %0d committed, members %03h held no generation above %0d with set %03h (member:generation:set%s)",
                     where, commit_first_seal, commit_behind, commit_floor, commit_set, commit_text));
    else note($sformatf("%s: when stripe seq %0d committed, every member of %03h held a generation above %0d with set %03h (member:generation:set%s)",
                        where, commit_first_seal, commit_expect, commit_floor, commit_set, commit_text));
  endtask

  // ==========================================================================
  // Row N1: a generation held by a bare majority of its set
  // ==========================================================================
  // Member L leaves, and five of the eleven members never take the
  // generation without it, so six hold it at the cut. The next start,
  // with L still out, must write the set again as a newer generation
  // before any stripe commits. Stripes then commit without L, one of them
  // with slot 39 on L. At the second restart L is back with its stale
  // pages and member 0, one of the six, is absent. L must stay out and
  // every block read back exactly.
  task automatic case_n1_bare_majority();
    int unsigned blocks [$];
    int          holds_before [ARRAY_MEMBERS];
    int          reduced_set;
    int          holders;
    int          held;
    int          member_set;
    int          writes;
    int          copy;
    int          target;
    bit          found;
    bit          sent;
    longint      first_generation;
    longint      generation;
    longint      identity;
    longint      restart_seq;
    longint      second_seq;
    logic [31:0] completed;
    real         deadline;

    review_written(blocks);
    if (!record_identity_known) begin
      fail("no member holds a good record after the first writes, so the case is not reached");
      return;
    end
    first_generation = record_generation;
    reduced_set      = ARRAY_MASK & ~(1 << BARE_LEFT);
    copy             = int'((first_generation + 1) % 2);
    for (int m = 0; m < ARRAY_MEMBERS; m++) begin
      holds_before[m] = model_busy_holds(m);
      if (BARE_UNWRITTEN[m]) model_hold_busy(m, RECORD_SECTOR + 8 * copy, RECORD_SECTOR + 8 * copy);
    end
    note($sformatf("members %03h hold busy on the record sector of generation %0d (sector %0d)", BARE_UNWRITTEN,
                   first_generation + 1, RECORD_SECTOR + 8 * copy));

    // L leaves, the generation without it reaches six of eleven
    begin_step("n1 member out", 2_500.0);
    durability_each = 1'b0;
    set_flush_time(MEMBER_FLUSH_US);
    member_set_absent(BARE_LEFT, 1'b1);
    members_down[BARE_LEFT] = 1'b1;
    send_writes(REVIEW_FIRST + REVIEW_BLOCKS, 13, 600.0, "n1 writes after the removal", sent);
    for (int i = 0; i < 13; i++) blocks.push_back(REVIEW_FIRST + REVIEW_BLOCKS + i);
    wait_member_failed(BARE_LEFT, 1_000.0, "n1 member out");
    deadline = $realtime + 1_000_000.0;
    do begin
      #(10_000.0);
      holders = 0;
      held    = 0;
      for (int m = 0; m < ARRAY_MEMBERS; m++) begin
        if (m == BARE_LEFT) continue;
        own_record(m, found, generation, member_set, identity);
        if (found && generation == first_generation + 1 && member_set == reduced_set) holders++;
        if (BARE_UNWRITTEN[m] && model_busy_holds(m) > holds_before[m]) held++;
      end
    end while ((holders < 6 || held < 5) && $realtime < deadline);
    note($sformatf("%0d members hold generation %0d with set %03h, %0d of the other five hold busy on it", holders,
                   first_generation + 1, reduced_set, held));
    if (holders != 6 || held != 5) begin
      fail($sformatf("generation %0d reached %0d members and %0d were held, not 6 and 5, so the case is not reached",
                     first_generation + 1, holders, held));
      return;
    end

    // first cut and restart with L still out
    review_power_down("n1 first cut");
    member_durability("n1 first cut");
    commit_arm(first_generation + 1, reduced_set, 13'(reduced_set));
    review_power_up("n1 first restart");
    if (!dut.core.startup_done) return;
    bc_read48(REG_NEXT_SEQ, restart_seq);
    commit_verdict("n1 first restart");
    expect_failed(13'(1 << BARE_LEFT), "n1 first restart");
    read_blocks(blocks, 3_000.0, "n1 read-back after the first restart");

    // stripes commit without L until one with slot 39 on L has sealed
    begin_step("n1 writes without the member", 6_000.0);
    writes = 0;
    target = -1;
    while (target < 0 && writes < BARE_WRITE_LIMIT) begin
      send_writes(REVIEW_FIRST + 200 + writes, 13, 600.0, "n1 writes without the member", sent);
      for (int i = 0; i < 13; i++) blocks.push_back(REVIEW_FIRST + 200 + writes + i);
      writes += 13;
      if (!sent) return;
      wait_completed(next_tag - 1, 1_500.0, "n1 writes without the member");
      foreach (stripe_seq[s])
        if (stripe_seq[s] >= restart_seq && slot_member(s, SUMMARY_SLOT) == BARE_LEFT && target < 0) target = s;
    end
    host_flush(completed);
    if (target < 0)
      note($sformatf("no stripe with slot 39 on member %0d sealed in %0d writes after the first restart", BARE_LEFT,
                     writes));
    else note($sformatf("stripe %0d, slot 39 on member %0d, sealed as seq %0d with mask %04h after the first restart",
                        target, BARE_LEFT, stripe_seq[target], stripe_mask_of.exists(target) ? stripe_mask_of[target] : 0));

    // second cut: L back with stale pages, member 0 absent
    review_power_down("n1 second cut");
    member_durability("n1 second cut");
    member_set_absent(BARE_LEFT, 1'b0);
    member_set_absent(BARE_LATER_ABSENT, 1'b1);
    members_down[BARE_LATER_ABSENT] = 1'b1;
    note($sformatf("member %0d fitted again with its stale pages, member %0d absent", BARE_LEFT, BARE_LATER_ABSENT));
    review_power_up("n1 second restart");
    if (!dut.core.startup_done) return;
    bc_read48(REG_NEXT_SEQ, second_seq);
    expect_failed(13'((1 << BARE_LEFT) | (1 << BARE_LATER_ABSENT)), "n1 second restart");
    read_blocks(blocks, 4_000.0, "n1 read-back after the second restart");

    // records on the members in service leave L out
    for (int m = 0; m < ARRAY_MEMBERS; m++) begin
      if (m == BARE_LEFT || m == BARE_LATER_ABSENT) continue;
      own_record(m, found, generation, member_set, identity);
      if (!found || generation <= first_generation + 1 || member_set[BARE_LEFT])
        fail($sformatf("member %0d holds %s after the second restart, not a generation above %0d that leaves out member %0d",
                       m, found ? $sformatf("generation %0d with set %03h", generation, member_set) : "no good record",
                       first_generation + 1, BARE_LEFT));
    end

    review_fresh_writes(REVIEW_FIRST + 400, 20, "n1 writes after the second restart", blocks);
    masks_leave_out(second_seq, 13'(1 << BARE_LEFT), "n1");
    read_blocks(blocks, 4_000.0, "n1 read-back at the end");
    member_closing("n1 end");
  endtask

  // ==========================================================================
  // Row N2: a cut during the first formation
  // ==========================================================================
  // Every device is blank while the board is off, so the next start forms
  // the array. Nine members hold busy on their record sector, and the
  // power is cut once the other three hold generation 1. The start after
  // it must form the array again, commit no stripe under generation 1,
  // and then take host writes.
  task automatic case_n2_first_formation();
    int unsigned blocks [$];
    int          holds_before [ARRAY_MEMBERS];
    int          formed;
    int          held;
    int          member_set;
    bit          found;
    bit          cut;
    longint      generation;
    longint      identity;
    longint      formed_identity;
    logic [31:0] value;
    real         deadline;

    begin_step("n2 setup", 500.0);
    start_watch();
    durability_each = 1'b0;
    if (next_tag != 1) begin
      fail("writes were sent before the case, whose blank devices would lose them");
      return;
    end
    review_power_down("n2 blank devices");
    for (int m = 0; m < MEMBER_COUNT; m++) model_erase(m);
    note("every device blank while the board is off");

    // formation cut short
    begin_step("n2 formation", 3_500.0);
    peer_new_session();
    #(CUT_OFF_US * 1000.0);
    board_power_up();

    // RST_n of identification clears a model's hold, so the holds are set
    // once every member is present and before the records are read
    deadline = $realtime + 1_500_000.0;
    while ((13'(dut.core.member_present) & 13'(ARRAY_MASK)) != 13'(ARRAY_MASK) && $realtime < deadline) #(1_000.0);
    if ((13'(dut.core.member_present) & 13'(ARRAY_MASK)) != 13'(ARRAY_MASK)) begin
      fail($sformatf("members %03h present 1500 us after power returned, so the case is not reached",
                     13'(dut.core.member_present)));
      return;
    end
    for (int m = 0; m < ARRAY_MEMBERS; m++) begin
      holds_before[m] = model_busy_holds(m);
      if (!FORMED_MEMBERS[m]) model_hold_busy(m, RECORD_SECTOR, RECORD_SECTOR + 15);
    end
    deadline = $realtime + 3_000_000.0;
    do begin
      #(10_000.0);
      formed = 0;
      held   = 0;
      for (int m = 0; m < ARRAY_MEMBERS; m++) begin
        own_record(m, found, generation, member_set, identity);
        if (found) begin
          formed++;
          formed_identity = identity;
        end
        if (!FORMED_MEMBERS[m] && model_busy_holds(m) > holds_before[m]) held++;
      end
    end while ((formed < 3 || held < 9) && $realtime < deadline);
    note($sformatf("formation: %0d members hold a good record, %0d hold busy on theirs", formed, held));
    if (formed != 3 || held != 9) begin
      fail($sformatf("%0d members took generation 1 and %0d were held, not 3 and 9, so the case is not reached",
                     formed, held));
      return;
    end
    for (int m = 0; m < ARRAY_MEMBERS; m++) begin
      own_record(m, found, generation, member_set, identity);
      if (found != FORMED_MEMBERS[m])
        fail($sformatf("member %0d %s a record at the cut", m, found ? "holds" : "does not hold"));
      else if (found) note($sformatf("member %0d holds generation %0d, set %03h, identity %016h", m, generation,
                                     member_set, identity));
    end

    // restart on the partial formation
    review_power_down("n2 formation cut");
    commit_arm(1, ARRAY_MASK, 13'(ARRAY_MASK));
    review_power_up("n2 restart");
    if (!dut.core.startup_done) begin
      bc_read(REG_FAILED, value);
      note($sformatf("MEMBER_FAILED %04h after the restart", value));
      return;
    end
    commit_verdict("n2 restart");
    bc_read(REG_FAILED, value);
    if (value[12:0] != '0) fail($sformatf("MEMBER_FAILED %04h after the array was formed again", value));

    // host writes on the new array, which keeps the identity voted from
    // the three copies
    review_fresh_writes(REVIEW_FIRST, REVIEW_BLOCKS, "n2 writes after the restart", blocks);
    read_blocks(blocks, 3_000.0, "n2 read-back");
    for (int m = 0; m < ARRAY_MEMBERS; m++) begin
      own_record(m, found, generation, member_set, identity);
      if (!found || member_set != ARRAY_MASK || generation < 2)
        fail($sformatf("member %0d holds %s after the array was formed again, not generation 2 or above with set %03h",
                       m, found ? $sformatf("generation %0d with set %03h", generation, member_set) : "no good record",
                       ARRAY_MASK));
      else if (identity != formed_identity)
        fail($sformatf("member %0d holds identity %016h after the array was formed again, the cut formation %016h", m,
                       identity, formed_identity));
    end
    note($sformatf("every member holds a record of the array formed again, identity %016h", formed_identity));
    member_closing("n2 end");
  endtask

  // ==========================================================================
  // Row N5: a mem reset alone in mid-traffic
  // ==========================================================================
  // A page write that the reset cuts is answered MEMBER_TIMEOUT and takes
  // its member out, and every other member stays in the array. Writes are
  // sent one every 80 us with the flush timer off, so few members have a
  // page write in flight when the mem domain is reset over the board port.
  // With at most two members out the writes must complete without a core
  // reset. With three or more the image must stop as after power fail, and
  // a core restart then brings it back. Every block must read back exactly.
  bit        cut_watch        = 1'b0;
  bit [12:0] cut_write_failed = '0;

  always @(posedge dut.clk_core)
    if (cut_watch)
      for (int m = 0; m < ARRAY_MEMBERS; m++)
        if (dut.member_done_valid[m] && dut.member_done[m].op == MEMBER_WRITE && dut.member_done[m].status != MEMBER_OK)
          cut_write_failed[m] = 1'b1;

  task automatic case_n5_reset_mem();
    int unsigned blocks [$];
    int unsigned first;
    int          out_count;
    logic [31:0] value;
    logic [31:0] completed;
    logic [31:0] tag_before;
    longint      seq_before;
    longint      seq_after;
    real         reset_at;
    real         deadline;

    review_written(blocks);

    begin_step("n5 traffic", 4_000.0);
    durability_each   = 1'b0;
    allow_read_errors = 1'b1;
    first = next_tag;
    fork
      traffic(REVIEW_FIRST + REVIEW_BLOCKS, 24, 8, 80_000.0);
      begin
        wait_writes_sent(first, 8);
        cut_write_failed = '0;
        cut_watch        = 1'b1;
        bc_write(REG_CONTROL, 32'(1) << RESET_MEM);
        reset_at = $realtime;
        note("reset of mem requested over the board port");
      end
    join
    for (int i = 0; i < 24; i++) blocks.push_back(REVIEW_FIRST + REVIEW_BLOCKS + i);

    begin_step("n5 members back", 1_500.0);
    deadline = $realtime + 1_000_000.0;
    do begin
      #(10_000.0);
      bc_read(REG_PRESENT, value);
    end while (value != ALL_MEMBERS && $realtime < deadline);
    if (value != ALL_MEMBERS) begin
      fail($sformatf("MEMBER_PRESENT %04h 1000 us after the mem reset", value));
      return;
    end
    note($sformatf("every member present again %0.0f us after the mem reset", ($realtime - reset_at) / 1000.0));
    #(50_000.0);
    cut_watch = 1'b0;

    // only the members with a cut page write leave
    begin_step("n5 members out", 500.0);
    bc_read(REG_FAILED, value);
    out_count = $countones(cut_write_failed);
    note($sformatf("MEMBER_FAILED %04h after the mem reset, page writes cut on members %03h", value, cut_write_failed));
    if (value[11:0] != cut_write_failed[11:0])
      fail($sformatf("MEMBER_FAILED %04h after the mem reset, but page writes were cut on members %03h only",
                     value, cut_write_failed));
    for (int m = 0; m < ARRAY_MEMBERS; m++) members_down[m] = cut_write_failed[m];

    if (out_count <= 2) begin
      // retirement goes on with the members left
      begin_step("n5 completion", MEM_RESET_DONE_US + 1_000.0);
      set_flush_time(MEMBER_FLUSH_US);
      wait_completed(next_tag - 1, MEM_RESET_DONE_US, "writes sent around the mem reset");
      if (peer.completed_tag < next_tag - 1) return;
      host_flush(completed);
    end
    else begin
      // three or more out: stopped as after power fail until a core reset
      begin_step("n5 stopped", 1_000.0);
      tag_before = peer.completed_tag;
      bc_read48(REG_NEXT_SEQ, seq_before);
      #(300_000.0);
      bc_read48(REG_NEXT_SEQ, seq_after);
      if (peer.completed_tag != tag_before || seq_after != seq_before)
        fail($sformatf("with members %03h out the completed tag moved from %0d to %0d and NEXT_SEQ from %0d to %0d",
                       cut_write_failed, tag_before, peer.completed_tag, seq_before, seq_after));
      else note($sformatf("with %0d members out the image stopped: completed tag %0d and NEXT_SEQ %0d held for 300 us",
                          out_count, tag_before, seq_before));
      restart_core("after the mem reset took three or more members out");
      members_down = '0;
    end
    allow_read_errors = 1'b0;

    review_fresh_writes(REVIEW_FIRST + 100, 20, "n5 writes after the mem reset", blocks);
    read_blocks(blocks, 3_000.0, "n5 read-back");
    member_closing("n5 end");
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  task automatic run_review_n_case(input string name, output bit found);
    found = 1'b1;
    case (name)
      "n1_bare_majority":    fork case_n1_bare_majority(); join
      "n2_first_formation":  fork case_n2_first_formation(); join
      "n5_reset_mem":        fork case_n5_reset_mem(); join
      default:               found = 1'b0;
    endcase
    retire_watch = 1'b0;
    commit_watch = 1'b0;
  endtask
