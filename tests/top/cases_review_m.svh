// ============================================================================
// cases_review_m.svh : top-level cases of the membership change review
// ============================================================================

  // ==========================================================================
  // Settings
  // ==========================================================================
  // Every case runs alone, so all of them take their blocks from here
  localparam int  REVIEW_FIRST        = 100;
  localparam int  REVIEW_BLOCKS       = 40;

  // Members chosen by the cases that do not take theirs from a stripe
  localparam int  BLANK_MEMBER        = 4;
  localparam int  SWAP_FIRST          = 2;
  localparam int  SWAP_SECOND         = 9;
  localparam int  FOREIGN_MEMBER      = 7;
  localparam int  FOREIGN_LEFT_OUT    = 10;
  localparam int  PULLED_MEMBER       = 3;
  localparam int  RECORD_BAD_MEMBER   = 8;

  // A record write held in busy ends after the busy time-out of the
  // shortened member millisecond (2,500 us), and the next generation then
  // takes one page write per member.
  localparam real RECORD_HELD_US      = 4_000.0;
  localparam real RECORD_REFUSED_US   = 1_500.0;

  // Planted summary of an earlier occupant, and how long P and Q page 3
  // are watched while its member holds the new summary page
  localparam longint PLANTED_SEQ      = 1;
  localparam int     PLANTED_ENTRIES  = 12;
  localparam real    SUMMARY_WAIT_US  = 600.0;

  // ==========================================================================
  // Member model access
  // ==========================================================================
  task automatic model_hold_busy(input int m, input longint first, input longint last);
    case (m)
      0:  member[0].device.hold_busy_range(first, last);
      1:  member[1].device.hold_busy_range(first, last);
      2:  member[2].device.hold_busy_range(first, last);
      3:  member[3].device.hold_busy_range(first, last);
      4:  member[4].device.hold_busy_range(first, last);
      5:  member[5].device.hold_busy_range(first, last);
      6:  member[6].device.hold_busy_range(first, last);
      7:  member[7].device.hold_busy_range(first, last);
      8:  member[8].device.hold_busy_range(first, last);
      9:  member[9].device.hold_busy_range(first, last);
      10: member[10].device.hold_busy_range(first, last);
      11: member[11].device.hold_busy_range(first, last);
      default: member[12].device.hold_busy_range(first, last);
    endcase
  endtask

  task automatic model_refuse_writes(input int m, input longint first, input longint last);
    case (m)
      0:  member[0].device.refuse_write_range(first, last);
      1:  member[1].device.refuse_write_range(first, last);
      2:  member[2].device.refuse_write_range(first, last);
      3:  member[3].device.refuse_write_range(first, last);
      4:  member[4].device.refuse_write_range(first, last);
      5:  member[5].device.refuse_write_range(first, last);
      6:  member[6].device.refuse_write_range(first, last);
      7:  member[7].device.refuse_write_range(first, last);
      8:  member[8].device.refuse_write_range(first, last);
      9:  member[9].device.refuse_write_range(first, last);
      10: member[10].device.refuse_write_range(first, last);
      11: member[11].device.refuse_write_range(first, last);
      default: member[12].device.refuse_write_range(first, last);
    endcase
  endtask

  task automatic model_erase(input int m);
    case (m)
      0:  member[0].device.erase_all();
      1:  member[1].device.erase_all();
      2:  member[2].device.erase_all();
      3:  member[3].device.erase_all();
      4:  member[4].device.erase_all();
      5:  member[5].device.erase_all();
      6:  member[6].device.erase_all();
      7:  member[7].device.erase_all();
      8:  member[8].device.erase_all();
      9:  member[9].device.erase_all();
      10: member[10].device.erase_all();
      11: member[11].device.erase_all();
      default: member[12].device.erase_all();
    endcase
  endtask

  function automatic int model_busy_holds(input int m);
    case (m)
      0:  return member[0].device.busy_holds;
      1:  return member[1].device.busy_holds;
      2:  return member[2].device.busy_holds;
      3:  return member[3].device.busy_holds;
      4:  return member[4].device.busy_holds;
      5:  return member[5].device.busy_holds;
      6:  return member[6].device.busy_holds;
      7:  return member[7].device.busy_holds;
      8:  return member[8].device.busy_holds;
      9:  return member[9].device.busy_holds;
      10: return member[10].device.busy_holds;
      11: return member[11].device.busy_holds;
      default: return member[12].device.busy_holds;
    endcase
  endfunction

  function automatic int model_refusals(input int m);
    case (m)
      0:  return member[0].device.sector_refusals;
      1:  return member[1].device.sector_refusals;
      2:  return member[2].device.sector_refusals;
      3:  return member[3].device.sector_refusals;
      4:  return member[4].device.sector_refusals;
      5:  return member[5].device.sector_refusals;
      6:  return member[6].device.sector_refusals;
      7:  return member[7].device.sector_refusals;
      8:  return member[8].device.sector_refusals;
      9:  return member[9].device.sector_refusals;
      10: return member[10].device.sector_refusals;
      11: return member[11].device.sector_refusals;
      default: return member[12].device.sector_refusals;
    endcase
  endfunction

  // ==========================================================================
  // First seal after a restart
  // ==========================================================================
  // next_seq moves in the cycle that the seal's result appears
  bit     first_seal_watch = 1'b0;
  longint first_seal_seq   = -1;

  always @(posedge dut.clk_core)
    if (first_seal_watch && !dut.core.rst && first_seal_seq < 0 && dut.core.result_valid && dut.core.result_seal)
      first_seal_seq = longint'(dut.core.next_seq) - 1;

  // Stripes opened since a point of a case
  bit                      opened_watch = 1'b0;
  bit                      opened_since [int];
  logic [ACCUMULATORS-1:0] opened_before = '0;

  always @(posedge dut.clk_core) begin
    if (opened_watch && !dut.core.rst)
      for (int a = 0; a < ACCUMULATORS; a++)
        if (dut.core.stripe_open[a] && !opened_before[a]) opened_since[int'(dut.core.stripe_index[a])] = 1'b1;
    opened_before = dut.core.stripe_open;
  end

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  // Summary of a stripe solved from every array member except one
  task automatic summary_without(input int stripe, input int left_out, output bit valid,
                                 output longint sequence_number, output int mask, output int kind);
    bit [4095:0] sector;
    bit          readable;
    longint      horizon;
    bit [1247:0] entries;
    member_summary(stripe, 13'(1 << left_out), sector, readable);
    valid = readable && ref_summary_decode(sector, stripe, sequence_number, horizon, mask, kind, entries) == 0;
    if (!valid) begin
      sequence_number = -1;
      mask            = 0;
      kind            = -1;
    end
  endtask

  // Newest good record copy of one member, checked against its own position
  task automatic own_record(input int m, output bit found, output longint generation, output int member_set,
                            output longint identity);
    bit [4095:0] sector;
    bit          written;
    found      = 1'b0;
    generation = 0;
    member_set = 0;
    identity   = 0;
    for (int copy = 0; copy < 2; copy++) begin
      flash_read(m, RECORD_SECTOR + 8 * copy, sector, written);
      if (!written || ref_membership_check(sector, m) != 0) continue;
      if (!found || record_field_generation(sector) > generation) begin
        found      = 1'b1;
        generation = record_field_generation(sector);
        member_set = int'(sector[128 +: 13]);
        identity   = longint'(sector[192 +: 64]);
      end
    end
  endtask

  // A valid summary of an earlier occupant in slot 39 of a stripe. Its
  // live entries name the first review blocks, which the case writes and
  // acknowledges in newer stripes before it plants the page.
  task automatic plant_earlier_summary(input int m, input int stripe, output bit [4095:0] sector);
    bit [1247:0] entries;
    entries = '0;
    for (int i = 0; i < PLANTED_ENTRIES; i++) entries[32*i +: 32] = 32'h8000_0000 | (32'(1) << 29) | 32'(REVIEW_FIRST + i);
    ref_summary_build(stripe, PLANTED_SEQ, 0, ARRAY_MASK, 0, entries, sector);
    flash_write(m, longint'(stripe) * 32 + 24, sector);
    for (int s = 1; s < 8; s++) flash_write(m, longint'(stripe) * 32 + 24 + s, '0);
    note($sformatf("stripe %0d: member %0d slot 39 given the summary of an earlier occupant (seq %0d, mask %03h, blocks %0d to %0d live)",
                   stripe, m, PLANTED_SEQ, ARRAY_MASK, REVIEW_FIRST, REVIEW_FIRST + PLANTED_ENTRIES - 1));
  endtask

  task automatic review_power_down(input string where);
    begin_step({where, ": power cut"}, 200.0);
    hold_traffic = 1'b1;
    power_fail_n = 1'b0;
    cut_at       = $realtime;
    cut_fired    = 1'b0;
    #(3_000.0);
    board_power_down();
    note($sformatf("%s: power off", where));
  endtask

  task automatic review_power_up(input string where);
    bit cut;
    peer_new_session();
    #(CUT_OFF_US * 1000.0);
    board_power_up();
    wait_power_on_start(where, cut);
    hold_traffic = 1'b0;
  endtask

  // Writes after a restart, flushed and completed
  task automatic review_fresh_writes(input int unsigned first, input int count, input string what,
                                     ref int unsigned blocks [$]);
    logic [31:0] completed;
    bit          sent;
    begin_step(what, 2_500.0);
    send_writes(first, count, 800.0, what, sent);
    for (int i = 0; i < count; i++) blocks.push_back(first + i);
    if (!sent) return;
    host_flush(completed);
    wait_completed(next_tag - 1, 1_000.0, what);
  endtask

  // Stripes sealed from a sequence number on must leave out the given
  // members, whose chunks are not trusted
  task automatic masks_leave_out(input longint from_seq, input bit [12:0] untrusted, input string where);
    bit [12:0]   absent;
    bit          found;
    int          member_set;
    bit [4095:0] sector;
    bit          readable;
    longint      sequence_number;
    longint      horizon;
    int          mask;
    int          kind;
    bit [1247:0] entries;
    int          checked;
    checked = 0;
    flash_absent(absent, found, member_set);
    absent |= untrusted;
    foreach (stripe_seq[s]) begin
      if (stripe_seq[s] < from_seq) continue;
      member_summary(s, absent, sector, readable);
      if (!readable || ref_summary_decode(sector, s, sequence_number, horizon, mask, kind, entries) != 0) begin
        fail($sformatf("%s: stripe %0d sealed as seq %0d has no valid summary with members %03h out", where, s,
                       stripe_seq[s], absent));
        continue;
      end
      checked++;
      if ((13'(mask) & untrusted) != 0)
        fail($sformatf("%s: stripe %0d seq %0d has present mask %04h, which holds untrusted members %03h", where, s,
                       sequence_number, mask, untrusted));
    end
    note($sformatf("%s: %0d stripes sealed from seq %0d checked for members %03h", where, checked, from_seq,
                   untrusted));
  endtask

  // Every array member that is out must show in MEMBER_FAILED
  task automatic expect_failed(input bit [12:0] members, input string where);
    logic [31:0] value;
    bc_read(REG_FAILED, value);
    if ((value[12:0] & members) != members)
      fail($sformatf("%s: MEMBER_FAILED %04h does not show members %03h, which are out", where, value, members));
    else note($sformatf("%s: MEMBER_FAILED %04h", where, value));
  endtask

  // ==========================================================================
  // Row M1: the summary member is out while its stripe seals and commits
  // ==========================================================================
  // Member X is the slot 39 member of the stripe that the allocator is
  // expected to open next. X is pulled, and single writes follow until it
  // has left the array. A write whose page went to X before that is
  // written again, so no live block depends on a page that X never took.
  // Writes then run in batches until a stripe S opened after X left, with
  // slot 39 on X, holds a block, and the flush timer pads and seals it. S
  // commits on the other eleven, and the summary of every stripe with slot
  // 39 on X sealed since X left must be solvable from them, before and
  // after a restart with X still absent.
  localparam int M1_WRITE_LIMIT = 200;

  task automatic case_m1_summary_absent();
    int unsigned blocks [$];
    int unsigned rewrite [$];
    string       sealed_list;
    int unsigned first_tag;
    bit          sent;
    int          stripe;
    int          absent_member;
    int          highest;
    int          writes;
    int          kind;
    int          mask;
    bit          valid;
    bit          placed;
    longint      out_seq;
    longint      sequence_number;
    logic [31:0] value;

    begin_step("m1 setup", 1_500.0);
    start_watch();
    set_flush_time(65535);
    for (int i = 0; i < 4; i++) begin
      host_write(REVIEW_FIRST + i);
      blocks.push_back(REVIEW_FIRST + i);
    end
    wait_placed(next_tag - 1, 500.0, "m1 setup", placed);
    if (!placed) return;
    highest = 0;
    for (int a = 0; a < ACCUMULATORS; a++)
      if (dut.core.stripe_open[a] && int'(dut.core.stripe_index[a]) > highest) highest = int'(dut.core.stripe_index[a]);
    absent_member = slot_member((highest + 1) % STRIPE_COUNT, SUMMARY_SLOT);
    note($sformatf("open stripes up to %0d, member %0d chosen as slot 39 member of stripe %0d", highest, absent_member,
                   (highest + 1) % STRIPE_COUNT));
    wait_members_idle(800.0, "m1 setup");

    // member X leaves
    begin_step("m1 member out", 2_000.0);
    durability_each = 1'b0;
    member_set_absent(absent_member, 1'b1);
    members_down[absent_member] = 1'b1;
    writes = 4;
    value  = '0;
    while (!value[absent_member] && writes < 24) begin
      host_write(REVIEW_FIRST + writes);
      blocks.push_back(REVIEW_FIRST + writes);
      wait_placed(next_tag - 1, 300.0, "m1 member out", placed);
      if (placed && placed_member[next_tag - 1] == absent_member) rewrite.push_back(REVIEW_FIRST + writes);
      writes++;
      #(20_000.0);
      bc_read(REG_FAILED, value);
    end
    wait_member_failed(absent_member, 500.0, "m1 member out");
    opened_since.delete();
    opened_watch = 1'b1;
    bc_read48(REG_NEXT_SEQ, out_seq);
    foreach (rewrite[i]) host_write(rewrite[i]);
    note($sformatf("%0d writes placed on member %0d before it left, written again", rewrite.size(), absent_member));

    // writes until a stripe opened after X left, with slot 39 on X, holds
    // a block, then the flush timer pads and seals it
    begin_step("m1 writes after the member left", 4_000.0);
    stripe = -1;
    first_tag = next_tag;
    while (stripe < 0 && writes < M1_WRITE_LIMIT) begin
      send_writes(REVIEW_FIRST + writes, 13, 600.0, "m1 writes after the member left", sent);
      for (int i = 0; i < 13; i++) blocks.push_back(REVIEW_FIRST + writes + i);
      writes += 13;
      if (!sent) return;
      for (int unsigned tag = first_tag; tag < next_tag; tag++)
        if (placed_stripe.exists(tag) && stripe < 0 && opened_since.exists(placed_stripe[tag]) &&
            slot_member(placed_stripe[tag], SUMMARY_SLOT) == absent_member)
          stripe = placed_stripe[tag];
    end
    set_flush_time(MEMBER_FLUSH_US);
    begin_step("m1 seal", 3_000.0);
    wait_completed(next_tag - 1, 2_500.0, "m1 writes after the member left");
    sealed_list = "";
    foreach (stripe_seq[s]) begin
      if (stripe_seq[s] < out_seq || !stripe_mask_of.exists(s)) continue;
      sealed_list = {sealed_list, $sformatf(" %0d:%0d:%03h%s", s, stripe_seq[s], stripe_mask_of[s],
                                            opened_since.exists(s) ? "" : " (opened before)")};
    end
    note($sformatf("%0d writes, stripes sealed since member %0d left (stripe:seq:mask):%s", writes, absent_member,
                   sealed_list));
    if (stripe < 0) begin
      fail($sformatf("no stripe with slot 39 on member %0d, opened after it left, took a block within %0d writes, so the case is not reached",
                     absent_member, writes));
      return;
    end
    if (!stripe_seq.exists(stripe) || stripe_seq[stripe] < out_seq) begin
      fail($sformatf("stripe %0d, which took a block, did not seal after member %0d left", stripe, absent_member));
      return;
    end
    opened_watch = 1'b0;
    note($sformatf("stripe %0d, opened after member %0d left, sealed with a block as seq %0d with mask %04h", stripe,
                   absent_member, stripe_seq[stripe], stripe_mask_of[stripe]));

    // every stripe sealed since X left with slot 39 on X
    begin_step("m1 summary", 500.0);
    foreach (stripe_seq[s]) begin
      if (stripe_seq[s] < out_seq || slot_member(s, SUMMARY_SLOT) != absent_member) continue;
      summary_without(s, absent_member, valid, sequence_number, mask, kind);
      if (!valid || sequence_number != stripe_seq[s])
        fail($sformatf("stripe %0d seq %0d, sealed and committed with member %0d out: slot 39 solved from the other eleven members is %s",
                       s, stripe_seq[s], absent_member,
                       valid ? $sformatf("the summary of seq %0d", sequence_number) : "no valid summary"));
      else note($sformatf("stripe %0d: summary of seq %0d kind %0d solved from the other eleven members, mask %04h", s,
                          sequence_number, kind, mask));
    end

    // restart with X still absent
    review_power_down("m1");
    member_durability("m1 power off");
    review_power_up("m1 restart");
    read_blocks(blocks, 3_000.0, "m1 read-back after the restart");
    review_fresh_writes(REVIEW_FIRST + 400, 20, "m1 writes after the restart", blocks);
    read_blocks(blocks, 3_000.0, "m1 read-back at the end");
    member_closing("m1 end");
  endtask

  // ==========================================================================
  // Row M2: an earlier occupant's summary on a member that missed a stripe
  // ==========================================================================
  // Stripe S is filled through the leading stripe. Its slot 39 member X
  // holds the summary of an earlier occupant of the chunk, whose live
  // entries name blocks acknowledged since in newer stripes, and keeps busy
  // on the first block of S's summary page. P and Q page 3 of S must then
  // wait, so S's summary cannot be solved from the other eleven members,
  // and X is pulled and leaves.
  //
  // With the generation held, every record write of the generation without
  // X is held in busy and the power is cut. X returns trusted, its earlier
  // page stands in slot 39 of S, and every block must read back exactly,
  // because the page's entries are older than the table's. With the
  // generation written, S's summary may become solvable from the others
  // only once every member in service holds that generation. After the cut
  // X returns outside the set, S's summary is solved from the others and
  // every block reads back exactly.
  task automatic case_m2_stale(input bit generation_written);
    int unsigned blocks [$];
    int          stripe;
    int          stale_member;
    int          leader;
    int          writes;
    int          holding;
    int          kind;
    int          mask;
    int          member_set;
    int          reduced_set;
    bit [12:0]   behind;
    bit          valid;
    bit          placed;
    bit          found;
    bit          written;
    bit          solvable;
    bit [4095:0] planted;
    bit [4095:0] sector;
    longint      seal_seq;
    longint      sealed;
    longint      sequence_number;
    longint      generation;
    longint      identity;
    longint      restart_seq;
    logic [31:0] value;
    logic [31:0] completed;
    real         deadline;

    begin_step("m2 setup", 2_500.0);
    start_watch();
    set_flush_time(65535);
    for (int i = 0; i < PLANTED_ENTRIES; i++) begin
      host_write(REVIEW_FIRST + i);
      blocks.push_back(REVIEW_FIRST + i);
    end
    host_flush(completed);
    record_snapshot();

    // S is the leading stripe after a few more writes
    begin_step("m2 fill", 3_000.0);
    writes = PLANTED_ENTRIES;
    for (int i = 0; i < 4; i++) begin
      write_to_leader(REVIEW_FIRST + writes, "m2 fill", placed);
      blocks.push_back(REVIEW_FIRST + writes);
      writes++;
      if (!placed) return;
    end
    leader       = leading_accumulator();
    stripe       = int'(dut.core.stripe_index[leader]);
    stale_member = slot_member(stripe, SUMMARY_SLOT);
    reduced_set  = ARRAY_MASK & ~(1 << stale_member);
    note($sformatf("stripe %0d leads with %0d blocks, slot 39 on member %0d", stripe, open_blocks[leader],
                   stale_member));
    plant_earlier_summary(stale_member, stripe, planted);
    model_hold_busy(stale_member, longint'(stripe) * 32 + 24, longint'(stripe) * 32 + 24);
    if (!generation_written)
      for (int m = 0; m < ARRAY_MEMBERS; m++)
        if (m != stale_member) model_hold_busy(m, RECORD_SECTOR, RECORD_SECTOR + 15);
    bc_read48(REG_NEXT_SEQ, seal_seq);
    while ((!stripe_seq.exists(stripe) || stripe_seq[stripe] < seal_seq) && writes < 12 + 2 * BLOCK_SLOTS) begin
      write_to_leader(REVIEW_FIRST + writes, "m2 fill", placed);
      blocks.push_back(REVIEW_FIRST + writes);
      writes++;
      if (!placed) return;
    end
    if (!stripe_seq.exists(stripe) || stripe_seq[stripe] < seal_seq) begin
      fail($sformatf("stripe %0d did not seal within %0d writes", stripe, writes));
      return;
    end
    sealed = stripe_seq[stripe];
    note($sformatf("stripe %0d sealed as seq %0d after %0d writes", stripe, sealed, writes));

    // P and Q page 3 wait while X holds the summary page
    begin_step("m2 summary held", 1_500.0);
    durability_each = 1'b0;
    deadline = $realtime + SUMMARY_WAIT_US * 1000.0;
    solvable = 1'b0;
    while (!solvable && $realtime < deadline) begin
      #(20_000.0);
      summary_without(stripe, stale_member, valid, sequence_number, mask, kind);
      solvable = valid && sequence_number == sealed;
    end
    if (model_busy_holds(stale_member) == 0) begin
      fail($sformatf("member %0d never received the summary page of stripe %0d, so the case is not reached",
                     stale_member, stripe));
      return;
    end
    if (solvable)
      fail($sformatf("stripe %0d seq %0d: its summary could be solved from the members other than %0d while that member held its page in busy and no generation without it was durable",
                     stripe, sealed, stale_member));
    else note($sformatf("stripe %0d seq %0d: summary not solvable from the other eleven members for %0.0f us after the seal, member %0d holds busy on its page",
                        stripe, sealed, SUMMARY_WAIT_US, stale_member));

    // X leaves the array
    begin_step("m2 member out", 2_500.0);
    member_set_absent(stale_member, 1'b1);
    members_down[stale_member] = 1'b1;
    wait_member_failed(stale_member, 1_000.0, "m2 member out");

    if (!generation_written) begin
      // every record write of the generation without X held, then the cut
      deadline = $realtime + 500_000.0;
      do begin
        #(10_000.0);
        holding = 0;
        for (int m = 0; m < ARRAY_MEMBERS; m++)
          if (m != stale_member && model_busy_holds(m) != 0) holding++;
      end while (holding < ARRAY_MEMBERS - 1 && $realtime < deadline);
      note($sformatf("%0d of %0d members hold their record write of the generation without member %0d in busy",
                     holding, ARRAY_MEMBERS - 1, stale_member));
      if (holding == 0) begin
        fail($sformatf("no member received a record write within 500 us of member %0d leaving, so the case is not reached",
                       stale_member));
        return;
      end
      for (int m = 0; m < ARRAY_MEMBERS; m++) begin
        own_record(m, found, generation, member_set, identity);
        if (found && generation > record_generation) begin
          fail($sformatf("member %0d already holds generation %0d with set %03h at the cut, so the case is not reached",
                         m, generation, member_set));
          return;
        end
      end
      summary_without(stripe, stale_member, valid, sequence_number, mask, kind);
      if (valid && sequence_number == sealed)
        fail($sformatf("stripe %0d seq %0d: its summary could be solved from the members other than %0d before any generation without that member was durable",
                       stripe, sealed, stale_member));
    end
    else begin
      // S's summary reaches P and Q only after the generation without X
      deadline = $realtime + 1_500_000.0;
      solvable = 1'b0;
      behind   = '0;
      while (!solvable && $realtime < deadline) begin
        #(10_000.0);
        summary_without(stripe, stale_member, valid, sequence_number, mask, kind);
        solvable = valid && sequence_number == sealed;
        if (solvable)
          for (int m = 0; m < ARRAY_MEMBERS; m++) begin
            if (m == stale_member) continue;
            own_record(m, found, generation, member_set, identity);
            if (!found || generation <= record_generation || member_set != reduced_set) behind[m] = 1'b1;
          end
      end
      if (!solvable) begin
        fail($sformatf("stripe %0d seq %0d: its summary was not solvable from the members other than %0d within 1500 us of that member leaving",
                       stripe, sealed, stale_member));
        return;
      end
      if (behind != '0)
        fail($sformatf("stripe %0d seq %0d: its summary could be solved from the members other than %0d while members %03h held no generation without it",
                       stripe, sealed, stale_member, behind));
      else note($sformatf("stripe %0d: summary of seq %0d solvable from the other eleven members once the generation without member %0d was on all of them",
                          stripe, sealed, stale_member));
      host_flush(completed);
    end
    flash_read(stale_member, longint'(stripe) * 32 + 24, sector, written);
    if (sector != planted) begin
      fail($sformatf("member %0d no longer holds the planted page in slot 39 of stripe %0d, so the case is not reached",
                     stale_member, stripe));
      return;
    end

    // cut, X fitted again
    review_power_down("m2");
    member_durability("m2 power off");
    member_set_absent(stale_member, 1'b0);
    if (!generation_written) members_down[stale_member] = 1'b0;
    note($sformatf("member %0d fitted again with the earlier summary in slot 39 of stripe %0d", stale_member, stripe));
    review_power_up("m2 restart");
    if (!dut.core.startup_done) return;
    bc_read48(REG_NEXT_SEQ, restart_seq);
    bc_read(REG_FAILED, value);
    note($sformatf("after the restart: NEXT_SEQ %0d, MEMBER_FAILED %04h", restart_seq, value));
    if (generation_written) begin
      expect_failed(13'(1 << stale_member), "m2 restart");
      summary_without(stripe, stale_member, valid, sequence_number, mask, kind);
      if (!valid || sequence_number < sealed)
        fail($sformatf("stripe %0d: slot 39 solved from the members other than %0d is %s after the restart, not seq %0d or a reseal",
                       stripe, stale_member,
                       valid ? $sformatf("the summary of seq %0d", sequence_number) : "no valid summary", sealed));
    end

    read_blocks(blocks, 3_000.0, "m2 read-back after the restart");
    review_fresh_writes(REVIEW_FIRST + 100, 20, "m2 writes after the restart", blocks);
    if (generation_written) masks_leave_out(restart_seq, 13'(1 << stale_member), "m2");
    read_blocks(blocks, 3_000.0, "m2 read-back at the end");
    member_closing("m2 end");
  endtask

  // ==========================================================================
  // Row M3: every member loses presence briefly while the sled is idle
  // ==========================================================================
  // Writes sit in an open stripe with every page written. A reset of the
  // mem domain makes every member identify again, and a flush is sent while
  // they are not present. Every stripe must still commit, every write be
  // acknowledged, and later writes complete as usual.
  task automatic case_m3_presence_idle();
    int unsigned blocks [$];
    int unsigned first_tag;
    int unsigned last_tag;
    bit          placed;
    bit          flush_answered;
    logic [31:0] value;
    logic [31:0] failed;
    logic [31:0] completed;
    real         reset_at;
    real         deadline;

    begin_step("m3 setup", 1_500.0);
    start_watch();
    set_flush_time(65535);
    first_tag = next_tag;
    for (int i = 0; i < 5; i++) begin
      host_write(REVIEW_FIRST + i);
      blocks.push_back(REVIEW_FIRST + i);
    end
    last_tag = next_tag - 1;
    wait_placed(last_tag, 500.0, "m3 setup", placed);
    if (!placed) return;
    wait_members_idle(800.0, "m3 setup");
    if (peer.completed_tag >= first_tag)
      fail($sformatf("write tag %0d completed before its stripe sealed", peer.completed_tag));

    // presence lost while idle
    begin_step("m3 mem reset", 1_500.0);
    reset_at = $realtime;
    bc_write(REG_CONTROL, 32'(1) << RESET_MEM);
    deadline = $realtime + 50_000.0;
    do bc_read(REG_PRESENT, value);
    while (value == ALL_MEMBERS && $realtime < deadline);
    if (value == ALL_MEMBERS) begin
      fail($sformatf("MEMBER_PRESENT %04h just after the mem reset, so the case is not reached", value));
      return;
    end
    note($sformatf("MEMBER_PRESENT %04h after the mem reset, flush sent", value));
    flush_answered = 1'b0;
    fork
      begin
        host_flush(completed);
        flush_answered = 1'b1;
      end
    join_none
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

    begin_step("m3 completion", 3_000.0);
    wait_completed(last_tag, 1_500.0, "writes of the stripe flushed while the members were not present");
    deadline = $realtime + 500_000.0;
    while (!flush_answered && $realtime < deadline) #(5_000.0);
    if (!flush_answered) fail("the flush sent while the members were not present was not answered");
    bc_read(REG_FAILED, failed);
    note($sformatf("MEMBER_FAILED %04h after the mem reset", failed));
    if (!flush_answered || peer.completed_tag < last_tag) return;

    review_fresh_writes(REVIEW_FIRST + 5, REVIEW_BLOCKS, "m3 writes after the mem reset", blocks);
    read_blocks(blocks, 2_000.0, "m3 read-back");
    if (failed[12:0] == '0) closing_checks(1'b1, 1'b1);
    else                    member_closing("m3 end");
  endtask

  // ==========================================================================
  // Row M4: a member without a good record of its own
  // ==========================================================================
  // Blocks are written, flushed and acknowledged on all twelve members. While
  // the board is off, one member is replaced by a blank device, or two
  // members are exchanged, so each holds the other's record. Such a member
  // is not trusted at start: every acknowledged block reads back exactly,
  // the member shows as out, and new stripes leave it out.
  task automatic review_written(output int unsigned blocks [$]);
    logic [31:0] completed;
    begin_step("written and acknowledged", 2_500.0);
    start_watch();
    set_flush_time(65535);
    for (int i = 0; i < REVIEW_BLOCKS; i++) begin
      host_write(REVIEW_FIRST + i);
      blocks.push_back(REVIEW_FIRST + i);
    end
    host_flush(completed);
    record_snapshot();
  endtask

  // Acknowledged blocks whose page lies on a member
  function automatic int blocks_on(input int m, input int unsigned blocks [$]);
    int entry;
    int count;
    count = 0;
    foreach (blocks[i]) begin
      entry = ref_su_table_entry(int'(blocks[i]));
      if (entry[31] && slot_member(entry[25:6], entry[5:0]) == m) count++;
    end
    return count;
  endfunction

  task automatic case_m4_blank();
    int unsigned blocks [$];
    longint      horizon;
    longint      highest;
    longint      restart_seq;
    int          written_sectors;
    bit [4095:0] sector;
    bit          written;

    review_written(blocks);
    rebuild_from_flash(horizon, highest);
    note($sformatf("member %0d holds %0d of the %0d acknowledged blocks", BLANK_MEMBER, blocks_on(BLANK_MEMBER, blocks),
                   blocks.size()));

    review_power_down("m4 blank");
    durability_each = 1'b0;
    member_durability("m4 blank power off");
    model_erase(BLANK_MEMBER);
    members_removed[BLANK_MEMBER] = 1'b1;
    members_down[BLANK_MEMBER]    = 1'b1;
    note($sformatf("member %0d replaced by a blank device", BLANK_MEMBER));
    review_power_up("m4 blank restart");
    bc_read48(REG_NEXT_SEQ, restart_seq);

    read_blocks(blocks, 3_000.0, "m4 blank read-back after the restart");
    expect_failed(13'(1 << BLANK_MEMBER), "m4 blank after the restart");
    review_fresh_writes(REVIEW_FIRST + REVIEW_BLOCKS, 20, "m4 blank writes after the restart", blocks);
    masks_leave_out(restart_seq, 13'(1 << BLANK_MEMBER), "m4 blank");
    read_blocks(blocks, 3_000.0, "m4 blank read-back at the end");

    written_sectors = 0;
    for (longint s = 0; s < RECORD_SECTOR; s++) begin /*verilator unroll_disable*/
      flash_read(BLANK_MEMBER, s, sector, written);
      if (written) written_sectors++;
    end
    if (written_sectors != 0)
      fail($sformatf("%0d stripe sectors of the blank member %0d were written before it was rebuilt", written_sectors,
                     BLANK_MEMBER));
    member_closing("m4 blank end");
  endtask

  bit [4095:0] swap_first  [longint];
  bit [4095:0] swap_second [longint];

  task automatic case_m4_swapped();
    int unsigned blocks [$];
    longint      horizon;
    longint      highest;
    longint      restart_seq;
    int          pair [2];
    bit [4095:0] sector;
    bit          written;

    pair[0] = SWAP_FIRST;
    pair[1] = SWAP_SECOND;
    review_written(blocks);
    rebuild_from_flash(horizon, highest);
    note($sformatf("members %0d and %0d hold %0d and %0d of the %0d acknowledged blocks", pair[0], pair[1],
                   blocks_on(pair[0], blocks), blocks_on(pair[1], blocks), blocks.size()));

    review_power_down("m4 swapped");
    durability_each = 1'b0;
    member_durability("m4 swapped power off");
    swap_first.delete();
    swap_second.delete();
    for (longint s = 0; s < SEC_COUNT; s++) begin /*verilator unroll_disable*/
      flash_read(pair[0], s, sector, written);
      if (written) swap_first[s] = sector;
      flash_read(pair[1], s, sector, written);
      if (written) swap_second[s] = sector;
    end
    model_erase(pair[0]);
    model_erase(pair[1]);
    foreach (swap_second[s]) flash_write(pair[0], s, swap_second[s]);
    foreach (swap_first[s])  flash_write(pair[1], s, swap_first[s]);
    for (int k = 0; k < 2; k++) begin
      members_removed[pair[k]] = 1'b1;
      members_down[pair[k]]    = 1'b1;
    end
    note($sformatf("members %0d and %0d exchanged", pair[0], pair[1]));
    review_power_up("m4 swapped restart");
    bc_read48(REG_NEXT_SEQ, restart_seq);

    read_blocks(blocks, 3_000.0, "m4 swapped read-back after the restart");
    expect_failed(13'((1 << pair[0]) | (1 << pair[1])), "m4 swapped after the restart");
    review_fresh_writes(REVIEW_FIRST + REVIEW_BLOCKS, 20, "m4 swapped writes after the restart", blocks);
    masks_leave_out(restart_seq, 13'((1 << pair[0]) | (1 << pair[1])), "m4 swapped");
    read_blocks(blocks, 3_000.0, "m4 swapped read-back at the end");
    member_closing("m4 swapped end");
  endtask

  // ==========================================================================
  // Row M5: a member of another array with a newer record
  // ==========================================================================
  // While the board is off, one member is replaced by a device from another
  // array: blank except for a good record of its own position, with another
  // identity, a generation eight above the array's and a set without member
  // 10. It must not name the array. Every acknowledged block reads back
  // exactly, the member shows as out and member 10 does not, new stripes
  // leave the member out and hold member 10, and every member in service
  // keeps the array's identity.
  task automatic case_m5_foreign();
    int unsigned blocks [$];
    longint      restart_seq;
    longint      foreign_identity;
    longint      foreign_generation;
    longint      generation;
    longint      identity;
    int          member_set;
    int          copy;
    bit          found;
    bit [4095:0] sector;
    logic [31:0] value;

    review_written(blocks);
    if (!record_identity_known) begin
      fail("no member holds a good record after the first writes, so the case is not reached");
      return;
    end
    note($sformatf("member %0d holds %0d of the %0d acknowledged blocks", FOREIGN_MEMBER,
                   blocks_on(FOREIGN_MEMBER, blocks), blocks.size()));

    review_power_down("m5 foreign");
    durability_each = 1'b0;
    member_durability("m5 foreign power off");
    foreign_identity   = ~record_identity;
    foreign_generation = record_generation + 8;
    copy               = int'(foreign_generation % 2);
    model_erase(FOREIGN_MEMBER);
    ref_membership_build(FOREIGN_MEMBER, foreign_generation, ARRAY_MASK & ~(1 << FOREIGN_LEFT_OUT), foreign_identity,
                         STRIPE_COUNT, sector);
    flash_write(FOREIGN_MEMBER, RECORD_SECTOR + 8 * copy, sector);
    for (int s = 1; s < 8; s++) flash_write(FOREIGN_MEMBER, RECORD_SECTOR + 8 * copy + s, '0);
    members_removed[FOREIGN_MEMBER] = 1'b1;
    members_down[FOREIGN_MEMBER]    = 1'b1;
    note($sformatf("member %0d replaced by a device of another array: generation %0d, set %03h, identity %016h against %0d and %016h",
                   FOREIGN_MEMBER, foreign_generation, ARRAY_MASK & ~(1 << FOREIGN_LEFT_OUT), foreign_identity,
                   record_generation, record_identity));
    review_power_up("m5 foreign restart");
    bc_read48(REG_NEXT_SEQ, restart_seq);

    read_blocks(blocks, 3_000.0, "m5 foreign read-back after the restart");
    expect_failed(13'(1 << FOREIGN_MEMBER), "m5 foreign after the restart");
    bc_read(REG_FAILED, value);
    if (value[FOREIGN_LEFT_OUT])
      fail($sformatf("MEMBER_FAILED %04h shows member %0d, which only the foreign record leaves out", value,
                     FOREIGN_LEFT_OUT));
    review_fresh_writes(REVIEW_FIRST + REVIEW_BLOCKS, 20, "m5 foreign writes after the restart", blocks);
    masks_leave_out(restart_seq, 13'(1 << FOREIGN_MEMBER), "m5 foreign");
    foreach (stripe_seq[s])
      if (stripe_seq[s] >= restart_seq && stripe_mask_of.exists(s) && stripe_mask_of[s][FOREIGN_LEFT_OUT] == 1'b0)
        fail($sformatf("stripe %0d seq %0d sealed after the restart with mask %04h leaves out member %0d, as the foreign record does",
                       s, stripe_seq[s], stripe_mask_of[s], FOREIGN_LEFT_OUT));
    for (int m = 0; m < ARRAY_MEMBERS; m++) begin
      if (m == FOREIGN_MEMBER) continue;
      own_record(m, found, generation, member_set, identity);
      if (!found) fail($sformatf("member %0d holds no good record after the restart", m));
      else if (identity != record_identity)
        fail($sformatf("member %0d holds generation %0d with identity %016h after the restart, the array's is %016h", m,
                       generation, identity, record_identity));
    end
    read_blocks(blocks, 3_000.0, "m5 foreign read-back at the end");
    member_closing("m5 foreign end");
  endtask

  // ==========================================================================
  // Row M6: a member never takes the record write
  // ==========================================================================
  // Member X is pulled with writes running, and the generation without it
  // goes to the other eleven. Member Y never takes its copy: it holds busy
  // on the last block of the record page, or refuses every block of it. By
  // the member controller's time-outs and retry rule Y then fails and
  // leaves too, and the generation without both must let the writes
  // complete within the bound.
  task automatic case_m6_record(input bit refuse);
    int unsigned blocks [$];
    longint      page_first;
    longint      generation;
    longint      identity;
    longint      newest;
    int          member_set;
    int          newest_set;
    int          copy;
    bit          found;
    bit          sent;
    real         limit_us;
    real         deadline;
    real         out_at;
    logic [31:0] completed;

    review_written(blocks);
    set_flush_time(MEMBER_FLUSH_US);
    copy       = int'((record_generation + 1) % 2);
    page_first = RECORD_SECTOR + 8 * copy;
    if (refuse) model_refuse_writes(RECORD_BAD_MEMBER, page_first, page_first + 7);
    else        model_hold_busy(RECORD_BAD_MEMBER, page_first + 7, page_first + 7);
    note($sformatf("member %0d %s its copy of generation %0d (sectors %0d to %0d)", RECORD_BAD_MEMBER,
                   refuse ? "refuses every block of" : "holds busy on the last block of", record_generation + 1,
                   page_first, page_first + 7));

    begin_step("m6 member out", 2_000.0);
    durability_each = 1'b0;
    member_set_absent(PULLED_MEMBER, 1'b1);
    members_down[PULLED_MEMBER] = 1'b1;
    send_writes(REVIEW_FIRST + REVIEW_BLOCKS, 12, 600.0, "m6 writes after the removal", sent);
    for (int i = 0; i < 12; i++) blocks.push_back(REVIEW_FIRST + REVIEW_BLOCKS + i);
    wait_member_failed(PULLED_MEMBER, 1_000.0, "m6 member out");
    out_at   = $realtime;
    deadline = $realtime + 600_000.0;
    while ((refuse ? model_refusals(RECORD_BAD_MEMBER) : model_busy_holds(RECORD_BAD_MEMBER)) == 0 &&
           $realtime < deadline) #(5_000.0);
    if ((refuse ? model_refusals(RECORD_BAD_MEMBER) : model_busy_holds(RECORD_BAD_MEMBER)) == 0)
      note($sformatf("member %0d received no block of its record page within 600 us of member %0d leaving",
                     RECORD_BAD_MEMBER, PULLED_MEMBER));
    else
      note($sformatf("member %0d %s its record page", RECORD_BAD_MEMBER, refuse ? "refused a block of" : "holds busy on"));
    members_down[RECORD_BAD_MEMBER] = 1'b1;

    // the writes must complete once Y has left as well
    limit_us = refuse ? RECORD_REFUSED_US : RECORD_HELD_US;
    begin_step("m6 completion", limit_us + 2_000.0);
    wait_completed(next_tag - 1, limit_us, $sformatf("writes after member %0d left, with member %0d's record write %s",
                                                     PULLED_MEMBER, RECORD_BAD_MEMBER, refuse ? "refused" : "held"));
    note($sformatf("writes completed %0.0f us after member %0d left", ($realtime - out_at) / 1000.0, PULLED_MEMBER));
    expect_failed(13'((1 << PULLED_MEMBER) | (1 << RECORD_BAD_MEMBER)), "m6 completion");

    newest     = 0;
    newest_set = 0;
    for (int m = 0; m < ARRAY_MEMBERS; m++) begin
      if (m == PULLED_MEMBER || m == RECORD_BAD_MEMBER) continue;
      own_record(m, found, generation, member_set, identity);
      if (found && generation > newest) begin
        newest     = generation;
        newest_set = member_set;
      end
    end
    if (newest_set != (ARRAY_MASK & ~((1 << PULLED_MEMBER) | (1 << RECORD_BAD_MEMBER))))
      fail($sformatf("the newest record on the members in service is generation %0d with set %03h, not the set without members %0d and %0d",
                     newest, newest_set, PULLED_MEMBER, RECORD_BAD_MEMBER));
    else note($sformatf("generation %0d with set %03h on the members in service", newest, newest_set));

    review_fresh_writes(REVIEW_FIRST + REVIEW_BLOCKS + 12, 10, "m6 writes after both left", blocks);
    read_blocks(blocks, 3_000.0, "m6 read-back");
    member_closing("m6 end");
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  task automatic run_review_m_case(input string name, output bit found);
    found = 1'b1;
    case (name)
      "m1_summary_absent": fork case_m1_summary_absent(); join
      "m2_stale_summary":  fork case_m2_stale(1'b0); join
      "m2_stale_written":  fork case_m2_stale(1'b1); join
      "m3_presence_idle":  fork case_m3_presence_idle(); join
      "m4_blank":          fork case_m4_blank(); join
      "m4_swapped":        fork case_m4_swapped(); join
      "m5_foreign":        fork case_m5_foreign(); join
      "m6_record_held":    fork case_m6_record(1'b0); join
      "m6_record_refused": fork case_m6_record(1'b1); join
      default:             found = 1'b0;
    endcase
    retire_watch = 1'b0;
  endtask
