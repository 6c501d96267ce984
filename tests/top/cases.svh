// ============================================================================
// cases.svh : test cases of tb_top, selected by +case
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  bit hold_traffic  = 1'b0;
  int writers_busy  = 0;

  task automatic traffic(input int unsigned first_block, input int writes, input int reads, input real gap_ns);
    fork
      begin
        writers_busy++;
        for (int i = 0; i < writes; i++) begin
          while (hold_traffic) #(1_000.0);
          host_write(first_block + i);
          #(gap_ns);
        end
        writers_busy--;
      end
      begin
        for (int j = 0; j < reads; j++) begin
          #(3.0 * gap_ns);
          while (hold_traffic) #(1_000.0);
          host_read(first_block + (j * 3) % writes);
        end
      end
    join
  endtask

  task automatic wait_writes_sent(input int unsigned first_tag, input int count);
    while (next_tag < first_tag + count) #(200.0);
  endtask

  // Stops new requests and waits until the peer has put every queued one
  // on the wire, so no write straddles a restart.
  task automatic quiesce();
    hold_traffic = 1'b1;
    #(1_000.0);
    while (peer.pending_taken != peer.pending_made) #(200.0);
  endtask

  task automatic read_range(input int unsigned first_block, input int count);
    for (int i = 0; i < count; i++) host_read(first_block + i);
    wait_reads(3_000.0);
  endtask

  task automatic set_flush_time(input int microseconds);
    logic [31:0] value;
    link_write(REG_FLUSH_TIME, microseconds);
    link_read(REG_FLUSH_TIME, value);
    if (value != microseconds) fail($sformatf("FLUSH_TIME reads %0d after writing %0d", value, microseconds));
  endtask

  task automatic check_scratch(input logic [31:0] expected, input string what);
    logic [31:0] value;
    bc_read(REG_SCRATCH, value);
    if (value != expected) fail($sformatf("%s: SCRATCH reads %08h over the board port, expected %08h", what, value, expected));
    link_read(REG_SCRATCH, value);
    if (value != expected) fail($sformatf("%s: SCRATCH reads %08h over the link, expected %08h", what, value, expected));
  endtask

  // Core reset through CONTROL on the board port, then a full start-up. The
  // scoreboard treats it as a power cut, because the table is volatile.
  task automatic restart_core(input string why);
    begin_step({"core restart: ", why}, `TB_STARTUP_US);
    quiesce();
    ref_sb_power_cut();
    orphan_outstanding_reads();
    bc_write(REG_CONTROL, 32'(1) << RESET_CORE);
    wait_status(STATUS_STARTUP, 1'b1, `TB_STARTUP_US, "start-up after the core reset");
    void'(ref_sb_start_up());
    epoch_first_tag = next_tag;
    acked_upto      = next_tag - 1;
    resume_writes(why);
    hold_traffic    = 1'b0;
  endtask

  // Counts since the start of the part
  logic [31:0] link_counters_before [5];

  task automatic check_link_counter(input int index, input int minimum, input string name);
    logic [31:0] value;
    link_read(REG_LINK_COUNTERS + 16'(index), value);
    value = value - link_counters_before[index];
    if (value < minimum) fail($sformatf("LINK_COUNTERS %s rose by %0d, at least %0d expected", name, value, minimum));
    else                 note($sformatf("LINK_COUNTERS %s rose by %0d", name, value));
  endtask

  // ==========================================================================
  // Short frames with stalls and link errors
  // ==========================================================================
  task automatic case_frames();
    logic [31:0] completed;
    begin_step("frames traffic", 1_000.0);
    set_flush_time(200);
    fork
      begin
        for (int i = 0; i < 24; i++) begin
          case (i)
            4:  peer.corrupt_next(1);
            9:  peer.corrupt_received_next(1);
            13: peer.drop_next(1);
            16: peer.set_turnaround(10_000);
            21: peer.set_turnaround(500);
            default: ;
          endcase
          host_write(100 + (i * 7) % 17);
          if (i % 5 == 4) #(3_000.0 + 2_000.0 * (i % 3));
        end
      end
      begin
        for (int j = 0; j < 16; j++) begin
          #(4_000.0);
          host_read(100 + (j * 5) % 20);
        end
      end
    join
    begin_step("frames flush", 2_500.0);
    host_flush(completed);
    begin_step("frames read-back", 1_000.0);
    read_range(100, 20);
    check_link_counter(0, 1, "CRC errors");
    check_link_counter(1, 2, "NAKs sent");
    check_link_counter(2, 1, "NAKs received");
    check_link_counter(3, 1, "replays");
    if (peer.naks_received < 2) fail($sformatf("the peer received %0d NAKs for a corrupt and a dropped packet",
                                                peer.naks_received));
    if (peer.replays < 1) fail("the peer never replayed");
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Flush with nothing open
  // ==========================================================================
  task automatic case_flush_empty();
    logic [31:0] completed;
    longint      seq_start;
    longint      seq_end;
    int          requests;
    begin_step("flush on an idle sled", 800.0);
    bc_read48(REG_NEXT_SEQ, seq_start);
    host_flush(completed);
    if (completed != 0) fail($sformatf("FLUSH_DONE carries %0d with no write received", completed));
    expect_quiet(200.0, "after a flush with nothing written");

    begin_step("flush of three writes", 2_500.0);
    for (int i = 0; i < 3; i++) host_write(40 + i);
    host_flush(completed);
    bc_read48(REG_NEXT_SEQ, seq_end);
    if (seq_end - seq_start < 2 || seq_end - seq_start > 4)
      fail($sformatf("flush of three writes sealed %0d stripes, expected padded stripes and one carrier", seq_end - seq_start));

    begin_step("flush with everything acknowledged", 1_200.0);
    seq_start = seq_end;
    host_flush(completed);
    if (completed != next_tag - 1) fail($sformatf("second FLUSH_DONE carries %0d", completed));
    expect_quiet(200.0, "after a flush with nothing open");
    read_range(40, 3);

    // The second write is queued right behind the flush, so it can reach
    // an open stripe before the flush pads it and cost one stripe more.
    begin_step("write, flush and write", 2_500.0);
    free_count_check("before a write, a flush and a write");
    bc_read48(REG_NEXT_SEQ, seq_start);
    host_write(43);
    requests = peer.pending_made;
    fork
      host_flush(completed);
      begin
        while (peer.pending_made == requests) #(10.0);
        host_write(44);
      end
    join
    bc_read48(REG_NEXT_SEQ, seq_end);
    if (seq_end - seq_start < 2 || seq_end - seq_start > 3)
      fail($sformatf("flush between two writes sealed %0d stripes, a padded stripe, at most one more and a carrier expected",
                     seq_end - seq_start));
    else note($sformatf("flush between two writes sealed %0d stripes", seq_end - seq_start));
    host_flush(completed);
    expect_quiet(200.0, "after the write behind the flush");
    free_count_check("after a write, a flush and a write");
    read_range(43, 2);
    closing_checks(1'b1, 1'b1);
  endtask

  // At rest every stripe is free, open, holding a live block or the newest
  // carrier, so a stripe that the free ring lost shows in FREE_COUNT.
  task automatic free_count_check(input string where);
    logic [31:0] value;
    longint      horizon;
    longint      highest;
    int          entry;
    bit          live [int];
    int          opened;
    rebuild_from_flash(horizon, highest);
    foreach (block_tags[b]) begin
      entry = ref_su_table_entry(int'(b));
      if (entry[31]) live[int'(entry[25:6])] = 1'b1;
    end
    opened = $countones(dut.core.stripe_open);
    bc_read(REG_FREE_COUNT, value);
    if (value != STRIPE_COUNT - live.num() - opened - 1)
      fail($sformatf("%s: FREE_COUNT %0d, expected %0d of %0d stripes (%0d holding live blocks, %0d open, one carrier)",
                     where, value, STRIPE_COUNT - live.num() - opened - 1, STRIPE_COUNT, live.num(), opened));
    else
      note($sformatf("%s: FREE_COUNT %0d (%0d stripes holding live blocks, %0d open, one carrier)", where, value,
                     live.num(), opened));
  endtask

  // ==========================================================================
  // Five isolated writes completed by the flush timer
  // ==========================================================================
  task automatic case_idle_five();
    longint seq_start;
    longint seq_end;
    begin_step("idle writes", 200.0);
    set_flush_time(30);
    for (int i = 0; i < 5; i++) begin
      begin_step($sformatf("isolated write %0d", i), 2_500.0);
      bc_read48(REG_NEXT_SEQ, seq_start);
      host_write(300 + 3 * i);
      wait_completed(next_tag - 1, 2_000.0, "flush timer completion");
      bc_read48(REG_NEXT_SEQ, seq_end);
      if (seq_end - seq_start != 2)
        fail($sformatf("isolated write took %0d seals, one padded stripe and one carrier expected", seq_end - seq_start));
      expect_quiet(150.0, "after the carrier");
    end
    begin_step("idle read-back", 1_000.0);
    for (int i = 0; i < 5; i++) host_read(300 + 3 * i);
    wait_reads(2_000.0);
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Writes steered by the observed placement
  // ==========================================================================
  // The placer takes the fullest open stripe that has a free member for one
  // of its empty slots, so a write sent while those members are busy lands
  // in another stripe. Writes that must reach the leading stripe wait until
  // one of its members with room has an empty write buffer.
  task automatic wait_placed(input int unsigned tag, input real limit_us, input string what, output bit placed);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (!placed_serial.exists(tag) && $realtime < deadline) #(100.0);
    placed = placed_serial.exists(tag);
    if (!placed) fail($sformatf("%s: write tag %0d was not placed within %0.0f us", what, tag, limit_us));
  endtask

  task automatic write_to_leader(input int unsigned block, input string what, output bit placed);
    int  leader;
    real deadline;
    leader = leading_accumulator();
    if (leader >= 0 && open_blocks[leader] > 0) begin
      deadline = $realtime + 400_000.0;
      while (room_members_free(leader) == 0 && $realtime < deadline) #(100.0);
      if (room_members_free(leader) == 0) begin
        fail($sformatf("%s: no member with room in the leading stripe %0d had an empty write buffer for 400 us",
                       what, dut.core.stripe_index[leader]));
        placed = 1'b0;
        return;
      end
    end
    host_write(block);
    wait_placed(next_tag - 1, 200.0, what, placed);
  endtask

  // The kept summary with a given sequence number, with its host entries
  // and the oldest write tag that their pages hold
  task automatic stripe_of_seq(input longint wanted, output bit found, output int stripe, output int kind,
                               output longint horizon, output int hosts, output int unsigned oldest_tag);
    bit [4095:0] sector;
    bit          written;
    longint      sequence_number;
    int          mask;
    bit [1247:0] entries;
    logic [31:0] entry;
    logic [63:0] words [512];
    int          page_kind;
    int unsigned block;
    int unsigned tag;
    found      = 1'b0;
    stripe     = -1;
    kind       = -1;
    horizon    = -1;
    hosts      = 0;
    oldest_tag = 32'hFFFF_FFFF;
    for (int s = 0; s < STRIPE_COUNT && !found; s++) begin
      summary_sector(s, sector, written);
      if (!written || ref_summary_decode(sector, s, sequence_number, horizon, mask, kind, entries) != 0) continue;
      if (sequence_number != wanted) continue;
      found  = 1'b1;
      stripe = s;
      for (int slot = 0; slot < BLOCK_SLOTS; slot++) begin
        entry = entries[32*slot +: 32];
        if (entry[30:29] != 2'd1) continue;
        hosts++;
        flash_page(slot_member(s, slot), s, slot % 4, words, written);
        decode_page(words, page_kind, block, tag);
        if (page_kind == 1 && tag < oldest_tag) oldest_tag = tag;
      end
    end
  endtask

  // ==========================================================================
  // Writes ending on a stripe boundary
  // ==========================================================================
  // A burst of three stripes' worth of writes leaves some stripes part-filled
  // wherever members were busy, so single writes follow until no open stripe
  // holds a block. Every data stripe must then be full of host blocks.
  localparam int BOUNDARY_WRITE_LIMIT = 8 * BLOCK_SLOTS;

  task automatic case_boundary();
    logic [31:0] completed;
    logic [31:0] value;
    longint      start_seq;
    longint      now_seq;
    int          writes;
    int          stripes;
    bit          placed;
    bit          found;
    int          stripe;
    int          kind;
    longint      horizon;
    int          hosts;
    int unsigned oldest_tag;

    begin_step("boundary writes", 2_000.0);
    set_flush_time(65535);
    bc_read48(REG_NEXT_SEQ, start_seq);
    writes = 0;
    for (int i = 0; i < 3 * BLOCK_SLOTS; i++) begin
      host_write(200 + writes);
      writes++;
    end
    wait_placed(next_tag - 1, 500.0, "boundary burst", placed);
    if (!placed) return;

    begin_step("boundary fill", 3_000.0);
    note($sformatf("after the burst, open stripes hold %0d, %0d and %0d blocks", open_blocks[0], open_blocks[1],
                   open_blocks[2]));
    while (blocks_open() != 0) begin
      if (writes >= BOUNDARY_WRITE_LIMIT) begin
        fail($sformatf("open stripes still hold %0d blocks after %0d writes, the stripe boundary was not reached",
                       blocks_open(), writes));
        return;
      end
      write_to_leader(200 + writes, "boundary fill", placed);
      writes++;
      if (!placed) return;
    end
    stripes = writes / BLOCK_SLOTS;
    note($sformatf("no open stripe holds a block after %0d writes", writes));
    if (writes % BLOCK_SLOTS != 0) begin
      fail($sformatf("%0d writes left no open stripe holding a block, which is no whole number of stripes", writes));
      return;
    end

    begin_step("boundary seals", 3_000.0);
    wait_seq(start_seq + stripes, 1_500.0, $sformatf("%0d stripes of 39 blocks", stripes));
    wait_horizon(start_seq + stripes - 1, 1_500.0, "every data stripe retires");
    #(20_000.0);
    bc_read48(REG_NEXT_SEQ, now_seq);
    if (now_seq != start_seq + stripes)
      fail($sformatf("%0d writes gave %0d seals, not %0d full stripes", writes, now_seq - start_seq, stripes));
    for (int i = 0; i < stripes; i++) begin
      stripe_of_seq(start_seq + i, found, stripe, kind, horizon, hosts, oldest_tag);
      if (!found) fail($sformatf("no durable summary with the seq %0d of a data stripe", start_seq + i));
      else if (kind != 0 || hosts != BLOCK_SLOTS)
        fail($sformatf("stripe %0d seq %0d is kind %0d with %0d host entries, a full data stripe expected", stripe,
                       start_seq + i, kind, hosts));
    end
    if (found) begin
      bc_read(REG_COMPLETED_TAG, value);
      if (value >= oldest_tag || peer.completed_tag >= oldest_tag)
        fail($sformatf("completed tag %0d (WR_DONE %0d) covers write %0d of the last data stripe before any summary recorded it",
                       value, peer.completed_tag, oldest_tag));
    end

    begin_step("boundary flush", 1_500.0);
    host_flush(completed);
    bc_read48(REG_NEXT_SEQ, now_seq);
    if (now_seq != start_seq + stripes + 1)
      fail($sformatf("flush with nothing open sealed %0d stripes, one carrier expected", now_seq - start_seq - stripes));
    stripe_of_seq(start_seq + stripes, found, stripe, kind, horizon, hosts, oldest_tag);
    if (!found) fail($sformatf("no durable summary with the carrier's seq %0d", start_seq + stripes));
    else if (kind != 1 || horizon != start_seq + stripes - 1)
      fail($sformatf("stripe %0d seq %0d is kind %0d with horizon %0d, a carrier recording %0d expected", stripe,
                     start_seq + stripes, kind, horizon, start_seq + stripes - 1));

    begin_step("boundary read-back", 2_500.0);
    read_range(200, writes);
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // R1: a block rewritten into a second open stripe that seals first
  // ==========================================================================
  // Writes go out as a burst, which lets a block land in a stripe other than
  // the fullest whenever the fullest one's members are busy. Such a block is
  // written again once the burst has been placed, into the fullest stripe,
  // and the pair counts when that stripe seals while the first is open.
  localparam int R1_PAIRS       = 3;
  localparam int R1_WRITE_LIMIT = 8 * BLOCK_SLOTS;
  localparam int R1_IN_FLIGHT   = 3;

  int unsigned r1_blocks [$];

  // Pairs on flash whose first copy sits in the later-sealed stripe
  task automatic r1_count(output int reached);
    bit [4095:0] sector;
    bit          written;
    longint      sequence_number;
    longint      horizon;
    int          mask;
    int          kind;
    bit [1247:0] entries;
    logic [31:0] entry;
    logic [63:0] words [512];
    int          page_kind;
    int unsigned block;
    int unsigned tag;
    longint      seq_of_tag [int unsigned];
    int          stripe_of_tag [int unsigned];
    int unsigned first;
    int unsigned second;

    for (int s = 0; s < STRIPE_COUNT; s++) begin
      summary_sector(s, sector, written);
      if (!written || ref_summary_decode(sector, s, sequence_number, horizon, mask, kind, entries) != 0) continue;
      for (int slot = 0; slot < BLOCK_SLOTS; slot++) begin
        entry = entries[32*slot +: 32];
        if (entry[30:29] != 2'd1) continue;
        flash_page(slot_member(s, slot), s, slot % 4, words, written);
        decode_page(words, page_kind, block, tag);
        if (page_kind == 1) begin
          seq_of_tag[tag]    = sequence_number;
          stripe_of_tag[tag] = s;
        end
      end
    end
    reached = 0;
    foreach (r1_blocks[i]) begin
      first  = block_tags[r1_blocks[i]][0];
      second = block_tags[r1_blocks[i]][1];
      if (!seq_of_tag.exists(first) || !seq_of_tag.exists(second)) begin
        fail($sformatf("block %0d: tag %0d or tag %0d is not in a kept summary", r1_blocks[i], first, second));
        continue;
      end
      if (stripe_of_tag[first] != stripe_of_tag[second] && seq_of_tag[first] > seq_of_tag[second]) begin
        reached++;
        note($sformatf("R1 order: block %0d tag %0d in stripe %0d seq %0d, tag %0d in stripe %0d seq %0d",
                       r1_blocks[i], first, stripe_of_tag[first], seq_of_tag[first], second, stripe_of_tag[second],
                       seq_of_tag[second]));
      end else
        fail($sformatf("block %0d: tag %0d in stripe %0d seq %0d does not follow tag %0d in stripe %0d seq %0d",
                       r1_blocks[i], first, stripe_of_tag[first], seq_of_tag[first], second, stripe_of_tag[second],
                       seq_of_tag[second]));
    end
  endtask

  function automatic bit serial_open(input int serial);
    for (int a = 0; a < ACCUMULATORS; a++) if (open_serial[a] == serial) return 1'b1;
    return 1'b0;
  endfunction

  task automatic case_r1();
    logic [31:0] completed;
    int unsigned filler;
    int unsigned examined;
    int unsigned lagging [$];
    int unsigned block;
    int unsigned first_tag;
    int          leader;
    int          lead_serial;
    int          pair_block  [$];
    int          first_of    [$];
    int          second_of   [$];
    int          confirmed;
    int          writes;
    bit          placed;
    int          reached;

    begin_step("R1 writes", 4_000.0);
    set_flush_time(65535);
    r1_blocks = {};
    filler    = 600;
    writes    = 0;
    confirmed = 0;
    examined  = next_tag;
    while (confirmed < R1_PAIRS) begin
      if (writes >= R1_WRITE_LIMIT) begin
        fail($sformatf("%0d of %0d rewrites sealed ahead of their first copy after %0d writes, R1 was not reached",
                       confirmed, R1_PAIRS, writes));
        break;
      end

      // burst
      host_write(filler);
      filler++;
      writes++;
      while (next_tag - examined >= R1_IN_FLIGHT) begin
        if (placed_serial.exists(examined)) begin
          if (placed_lagging[examined]) lagging.push_back(examined);
          examined++;
        end else #(100.0);
      end

      // second copy of a block that went to a stripe behind the fullest
      if (lagging.size() != 0) begin
        wait_placed(next_tag - 1, 200.0, "R1 burst", placed);
        if (!placed) break;
        for (; examined < next_tag; examined++) if (placed_lagging[examined]) lagging.push_back(examined);
        while (lagging.size() != 0) begin
          first_tag = lagging.pop_front();
          block     = write_block_of[first_tag - 1];
          leader    = leading_accumulator();
          if (!serial_open(placed_serial[first_tag]) || leader < 0 ||
              open_serial[leader] == placed_serial[first_tag]) continue;
          lead_serial = open_serial[leader];
          write_to_leader(block, "R1 second copy", placed);
          writes++;
          examined++;
          if (!placed) break;
          if (placed_serial[next_tag - 1] != lead_serial) begin
            note($sformatf("block %0d: second copy missed the fullest stripe", block));
            continue;
          end
          note($sformatf("block %0d: tag %0d in stripe %0d, tag %0d in the fullest stripe %0d", block, first_tag,
                         placed_stripe[first_tag], next_tag - 1, placed_stripe[next_tag - 1]));
          pair_block.push_back(block);
          first_of.push_back(placed_serial[first_tag]);
          second_of.push_back(lead_serial);
        end
        if (!placed) break;
      end

      // a pair counts once its second stripe has sealed ahead of the first
      for (int i = pair_block.size() - 1; i >= 0; i--)
        if (sealed_before(second_of[i], first_of[i])) begin
          r1_blocks.push_back(pair_block[i]);
          pair_block.delete(i);
          first_of.delete(i);
          second_of.delete(i);
          confirmed++;
        end
    end
    note($sformatf("%0d rewrites sealed ahead of their first copy after %0d writes", confirmed, writes));

    begin_step("R1 flush", 3_000.0);
    host_flush(completed);

    begin_step("R1 order on flash", 100.0);
    r1_count(reached);
    if (reached == 0) fail("no rewritten block had its first copy in the later-sealed stripe, so R1 was not exercised");

    begin_step("R1 reads after retirement", 1_500.0);
    foreach (r1_blocks[i]) host_read(r1_blocks[i]);
    read_range(600, 20);
    summary_check(1'b1, "R1 after retirement");
    closing_checks(1'b1, 1'b1);
  endtask

  // The same blocks after a core restart, which must map them again from
  // the summaries
  task automatic case_r1_restart();
    begin_step("R1 restart", 100.0);
    if (r1_blocks.size() == 0) begin
      fail("no R1 pair to read, r1_restart must follow a passing r1 in its run");
      return;
    end
    restart_core("R1 restart");
    begin_step("R1 reads after the restart", 1_500.0);
    foreach (r1_blocks[i]) host_read(r1_blocks[i]);
    wait_reads(3_000.0);
    read_range(600, 20);
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Lost link clock in mid-traffic
  // ==========================================================================
  task automatic case_lost_clock();
    logic [31:0] completed;
    logic [31:0] status;
    int unsigned first;
    begin_step("lost clock traffic", 1_500.0);
    bc_write(REG_SCRATCH, 32'h5A5A_0001);
    set_flush_time(300);
    first = next_tag;
    fork
      traffic(400, 30, 10, 1_500.0);
      begin
        wait_writes_sent(first, 8);
        peer.cut_next();
        wait_writes_sent(first, 10);
        begin_step("lost clock", 100.0);
        peer.stop_clock(3_000);
        note("peer clock stopped for 3 us");
        begin_step("lost clock traffic", 1_500.0);
      end
    join
    begin_step("lost clock retrain", 3_000.0);
    wait_link_up(500.0);
    host_flush(completed);
    read_range(400, 30);
    if (peer.link_ups <= link_ups_at_start) fail("the link never retrained after the lost clock");
    if (peer.clock_losses < 1) fail("the sled never stopped its forwarded clock after losing the peer's");
    check_link_counter(4, 1, "retrains");
    check_scratch(32'h5A5A_0001, "core state after the lost clock");
    bc_read(REG_STATUS, status);
    if (!status[STATUS_STARTUP]) fail($sformatf("STATUS %08h after the lost clock, the core restarted", status));
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Reset of rx or tx alone
  // ==========================================================================
  task automatic case_reset_link(input int control_bit, input string domain, input int unsigned first_block);
    logic [31:0] completed;
    int unsigned first;
    begin_step({"reset ", domain, " traffic"}, 1_500.0);
    bc_write(REG_SCRATCH, 32'h5A5A_0000 | control_bit);
    set_flush_time(300);
    first = next_tag;
    fork
      traffic(first_block, 24, 8, 1_500.0);
      begin
        wait_writes_sent(first, 8);
        fork
          probe_reset_window(control_bit);
          bc_write(REG_CONTROL, 32'(1) << control_bit);
        join
        note({"reset of ", domain, " requested over the board port"});
      end
    join
    begin_step({"reset ", domain, " recovery"}, 3_000.0);
    wait_link_up(500.0);
    host_flush(completed);
    read_range(first_block, 24);
    if (peer.link_ups <= link_ups_at_start) fail({"the link did not retrain after the ", domain, " reset"});
    check_link_counter(4, 1, "retrains");
    check_scratch(32'h5A5A_0000 | control_bit, {"core state after the ", domain, " reset"});
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Session restart of the sled's link
  // ==========================================================================
  // The rx and tx bits written together restart the sled's link session
  // while the peer keeps its sequence numbers. Traffic is held around the
  // reset, because the peer drops what is unacknowledged when it sees the new
  // session and the cases do not send it again.
  task automatic case_reset_session();
    logic [31:0] completed;
    int          events;
    int          dropped;
    begin_step("reset session traffic", 1_500.0);
    bc_write(REG_SCRATCH, 32'h5A5A_0505);
    set_flush_time(300);
    traffic(760, 12, 6, 1_500.0);
    wait_reads(3_000.0);

    begin_step("reset session quiet", 500.0);
    quiesce();
    while (!peer.transmitter_idle()) #(200.0);
    #(20_000.0);
    events  = peer.session_events;
    dropped = peer.dropped_packets;
    fork
      probe_reset_window(RESET_TX);
      bc_write(REG_CONTROL, (32'(1) << RESET_RX) | (32'(1) << RESET_TX));
    join
    note("reset of rx and tx requested together over the board port");

    begin_step("reset session recovery", 3_000.0);
    while (peer.link_ups <= link_ups_at_start) #(1_000.0);
    wait_link_up(500.0);
    hold_traffic = 1'b0;
    traffic(772, 8, 4, 1_500.0);
    host_flush(completed);
    read_range(760, 20);
    if (peer.session_events != events + 1) fail("the peer did not see a new sled session");
    if (peer.dropped_packets != dropped) fail("the peer dropped packets that were in flight on a quiet link");
    check_link_counter(4, 1, "retrains");
    check_scratch(32'h5A5A_0505, "core state after the session restart");
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Reset of the core alone
  // ==========================================================================
  task automatic case_reset_core();
    logic [31:0] completed;
    logic [31:0] value;
    int unsigned first;
    begin_step("reset core setup", 2_500.0);
    bc_write(REG_SCRATCH, 32'h5A5A_0C0E);
    set_flush_time(200);
    for (int i = 0; i < 10; i++) host_write(440 + i);
    host_flush(completed);

    begin_step("reset core traffic", 1_000.0 + `TB_STARTUP_US);
    first = next_tag;
    fork
      traffic(450, 16, 6, 1_500.0);
      begin
        wait_writes_sent(first, 5);
        quiesce();
        ref_sb_power_cut();
        orphan_outstanding_reads();
        fork
          probe_reset_window(RESET_CORE);
          bc_write(REG_CONTROL, 32'(1) << RESET_CORE);
        join
        note("reset of core requested over the board port");
        bc_read(REG_SCRATCH, value);
        if (value != 32'h0 && value != 32'hFFFF_FFFF)
          fail($sformatf("SCRATCH reads %08h right after the core reset", value));
        wait_status(STATUS_STARTUP, 1'b1, `TB_STARTUP_US, "start-up after the core reset");
        void'(ref_sb_start_up());
        epoch_first_tag = next_tag;
        acked_upto      = next_tag - 1;
        resume_writes("reset core");
        hold_traffic    = 1'b0;
      end
    join

    begin_step("reset core recovery", 3_000.0);
    if (peer.link_ups != link_ups_at_start) fail("the link retrained for a core reset");
    check_scratch(32'h0, "core registers after the core reset");
    for (int i = 0; i < 8; i++) host_write(470 + i);
    host_flush(completed);
    read_range(440, 38);
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Reset of the member domain alone
  // ==========================================================================
  task automatic case_reset_mem();
    logic [31:0] completed;
    logic [31:0] value;
    int unsigned first;
    real         deadline;
    begin_step("reset mem setup", 2_500.0);
    bc_write(REG_SCRATCH, 32'h5A5A_0E0E);
    set_flush_time(200);
    for (int i = 0; i < 10; i++) host_write(480 + i);
    host_flush(completed);

    begin_step("reset mem traffic", 1_500.0);
    allow_read_errors = 1'b1;
    first = next_tag;
    fork
      traffic(490, 12, 6, 1_500.0);
      begin
        wait_writes_sent(first, 4);
        fork
          probe_reset_window(RESET_MEM);
          bc_write(REG_CONTROL, 32'(1) << RESET_MEM);
        join
        note("reset of mem requested over the board port");
      end
    join

    begin_step("reset mem identification", 1_500.0);
    deadline = $realtime + 1_000_000.0;
    do begin
      #(20_000.0);
      bc_read(REG_PRESENT, value);
    end while (value != ALL_MEMBERS && $realtime < deadline);
    if (value != ALL_MEMBERS) fail($sformatf("MEMBER_PRESENT %04h after the mem reset", value));
    check_scratch(32'h5A5A_0E0E, "core state after the mem reset");

    wait_reads(500.0);
    restart_core("after the mem reset");
    allow_read_errors = 1'b0;
    begin_step("reset mem read-back", 1_500.0);
    read_range(480, 22);
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Reset of the SDRAM domain alone
  // ==========================================================================
  function automatic int early_unanswered(input int unsigned tags [$]);
    int count;
    count = 0;
    foreach (tags[i]) if (read_handle.exists(tags[i])) count++;
    return count;
  endfunction

  task automatic case_reset_sdram();
    logic [31:0] completed;
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] tag_before;
    logic [31:0] tag_after;
    longint      horizon_before;
    longint      horizon_after;
    int unsigned first;
    int          in_flight;
    int unsigned early_reads [$];
    real         deadline;
    begin_step("reset sdram setup", 2_500.0);
    bc_write(REG_SCRATCH, 32'h5A5A_0D0E);
    set_flush_time(200);
    for (int i = 0; i < 10; i++) host_write(510 + i);
    host_flush(completed);

    // The reset request follows the fourth of ten reads of the acknowledged
    // blocks 510 to 519, so some are in lookup or on a member when it lands.
    // Each must return its data or RD_ERR, never zeros.
    begin_step("reset sdram traffic", 1_500.0);
    allow_read_errors = 1'b1;
    first = next_tag;
    fork
      traffic(520, 12, 6, 1_500.0);
      begin
        wait_writes_sent(first, 4);
        fork
          for (int i = 0; i < 10; i++) begin
            host_read(510 + i);
            early_reads.push_back(next_read_tag - 1);
          end
          begin
            while (early_reads.size() < 4) #(100.0);
            fork
              probe_reset_window(RESET_SDRAM);
              bc_write(REG_CONTROL, 32'(1) << RESET_SDRAM);
            join
          end
        join
        note("reset of sdram requested over the board port");

        in_flight = 0;
        foreach (blocks_in_flight_at_reset[i])
          if (blocks_in_flight_at_reset[i] >= 510 && blocks_in_flight_at_reset[i] < 520) in_flight++;
        if (in_flight == 0) fail("no read of an acknowledged block was in flight when the sdram reset started");
        else note($sformatf("%0d reads of acknowledged blocks in flight when the sdram reset started", in_flight));
        deadline = $realtime + 300_000.0;
        do #(1_000.0);
        while (early_unanswered(early_reads) != 0 && $realtime < deadline);
        foreach (early_reads[i])
          if (read_handle.exists(early_reads[i]))
            fail($sformatf("read of block %0d sent around the sdram reset has no RD_DATA or RD_ERR after 300 us",
                           read_block_of[early_reads[i]]));
      end
    join

    begin_step("reset sdram retirement stop", 1_500.0);
    #(20_000.0);
    bc_read(REG_STATUS, status);
    bc_read(REG_EVENT_STATUS, events);
    if (!status[STATUS_INTERNAL]) fail($sformatf("STATUS %08h after the sdram reset, internal error expected", status));
    if (!events[1] && !events[5]) fail($sformatf("EVENT_STATUS %08h after the sdram reset", events));
    bc_read48(REG_HORIZON, horizon_before);
    bc_read(REG_COMPLETED_TAG, tag_before);
    #(400_000.0);
    bc_read48(REG_HORIZON, horizon_after);
    bc_read(REG_COMPLETED_TAG, tag_after);
    if (horizon_after != horizon_before)
      fail($sformatf("HORIZON moved from %0d to %0d after the sdram reset", horizon_before, horizon_after));
    if (tag_after != tag_before)
      fail($sformatf("COMPLETED_TAG moved from %0d to %0d after the sdram reset", tag_before, tag_after));
    check_scratch(32'h5A5A_0D0E, "core state after the sdram reset");

    wait_reads(500.0);
    restart_core("after the sdram reset");
    allow_read_errors = 1'b0;
    begin_step("reset sdram read-back", 3_000.0);
    host_flush(completed);
    read_range(510, 22);
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Reset of the board-controller port alone
  // ==========================================================================
  task automatic case_reset_bc();
    logic [31:0] value;
    logic [31:0] completed;
    begin_step("reset bc setup", 200.0);
    bc_write(REG_SCRATCH, 32'h1111_1111);
    check_scratch(32'h1111_1111, "before the bc reset");

    begin_step("reset bc mid-frame", 1_500.0);
    fork
      traffic(540, 10, 4, 1_500.0);
      begin
        bc_half = 500.0;
        bc_write(REG_SCRATCH, 32'h2222_2222);
        bc_half = BC_HALF;
      end
      begin
        #(15_000.0);
        fork
          probe_reset_window(RESET_BC);
          link_write(REG_CONTROL, 32'(1) << RESET_BC);
        join
        note("reset of bc requested over the link during a board-port frame");
        if (bc_cs_n) fail("the bc reset came after the board-port frame had ended");
      end
    join

    begin_step("reset bc first frame", 2_500.0);
    bc_clocks(8);
    bc_read(REG_SCRATCH, value);
    if (value != 32'h1111_1111)
      fail($sformatf("SCRATCH reads %08h after the bc reset, the frame cut by it must have no effect", value));
    bc_write(REG_SCRATCH, 32'h3333_3333);
    check_scratch(32'h3333_3333, "after the bc reset");
    host_flush(completed);
    read_range(540, 10);
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Register accesses from the link and the board port at once
  // ==========================================================================
  task automatic case_regs_meet();
    begin_step("registers meet", 1_500.0);
    regs_meet_sweep();
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Power fail in mid-stripe
  // ==========================================================================
  task automatic case_power_fail();
    logic [31:0] completed;
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] tag_before;
    logic [31:0] tag_after;
    logic [31:0] peer_tag;
    longint      seq_before;
    longint      seq_after;
    longint      horizon_before;
    longint      horizon_after;
    longint      ack_before;
    longint      ack_after;
    int unsigned first;

    begin_step("power fail setup", 2_500.0);
    set_flush_time(65535);
    for (int i = 0; i < 30; i++) host_write(560 + i);
    host_flush(completed);

    begin_step("power fail traffic", 2_000.0);
    first = next_tag;
    fork
      for (int i = 0; i < 3 * BLOCK_SLOTS; i++) host_write(600 + i);
    join_none
    wait_writes_sent(first, 3 * BLOCK_SLOTS - 8);
    power_fail_n = 1'b0;
    begin_step("power fail", 1_000.0);
    note("power_fail_n asserted");
    probe_power_fail();
    #(2_000.0);
    peer_tag = peer.completed_tag;
    bc_read48(REG_NEXT_SEQ, seq_before);
    bc_read48(REG_HORIZON, horizon_before);
    bc_read48(REG_ACKNOWLEDGED, ack_before);
    bc_read(REG_COMPLETED_TAG, tag_before);
    #(400_000.0);
    bc_read48(REG_NEXT_SEQ, seq_after);
    bc_read48(REG_HORIZON, horizon_after);
    bc_read48(REG_ACKNOWLEDGED, ack_after);
    bc_read(REG_COMPLETED_TAG, tag_after);
    if (seq_after != seq_before) fail($sformatf("NEXT_SEQ moved from %0d to %0d after power fail", seq_before, seq_after));
    if (horizon_after != horizon_before)
      fail($sformatf("HORIZON moved from %0d to %0d after power fail", horizon_before, horizon_after));
    if (ack_after != ack_before)
      fail($sformatf("ACKNOWLEDGED moved from %0d to %0d after power fail", ack_before, ack_after));
    if (tag_after != tag_before)
      fail($sformatf("COMPLETED_TAG moved from %0d to %0d after power fail", tag_before, tag_after));
    if (peer.completed_tag != peer_tag)
      fail($sformatf("WR_DONE %0d reached the host after power fail", peer.completed_tag));
    bc_read(REG_STATUS, status);
    bc_read(REG_EVENT_STATUS, events);
    if (!status[STATUS_POWER_FAIL]) fail($sformatf("STATUS %08h after power fail", status));
    if (!events[4]) fail($sformatf("EVENT_STATUS %08h after power fail", events));

    begin_step("power fail reads", 1_500.0);
    read_range(560, 30);
    closing_checks(1'b0, 1'b1);
  endtask

  // ==========================================================================
  // Checkers on a stripe written by the testbench
  // ==========================================================================
  // A data stripe and a carrier that records it are put on the members'
  // durable contents directly, before the sled has written anything. Every
  // flash check and one read check must then pass, so a planted fault in
  // the checkers (+tb_bad_q, +tb_flip_read_bit) shows as their failure.
  task automatic write_test_stripe(input int stripe, input longint sequence_number, input longint horizon,
                                   input int kind, input int unsigned first_block, input int unsigned first_tag);
    bit [1247:0] entries;
    bit [4095:0] summary;
    logic [63:0] chunk [12][4][512];
    bit [639:0]  data;
    bit [63:0]   p;
    bit [63:0]   q;
    bit [4095:0] sector;
    int          rotation;
    int          holder;

    entries = '0;
    for (int slot = 0; slot < BLOCK_SLOTS; slot++) begin /*verilator unroll_disable*/
      if (kind == 0) entries[32*slot +: 32] = {1'b1, 2'd1, 4'd0, 25'(first_block + slot)};
      else           entries[32*slot +: 32] = {1'b0, 2'd3, 29'd0};
    end
    ref_summary_build(stripe, sequence_number, horizon, ARRAY_MASK, kind, entries, summary);

    for (int k = 0; k < 10; k++) begin /*verilator unroll_disable*/
      for (int page = 0; page < 4; page++) begin /*verilator unroll_disable*/
        for (int w = 0; w < 512; w++) begin /*verilator unroll_disable*/
          if (4 * k + page == SUMMARY_SLOT) chunk[k][page][w] = (w < 64) ? summary[64*w +: 64] : 64'h0;
          else if (kind == 0)               chunk[k][page][w] = seed(first_block + 4 * k + page,
                                                                     first_tag + 4 * k + page, w);
          else                              chunk[k][page][w] = 64'h0;
        end
      end
    end
    for (int page = 0; page < 4; page++) begin /*verilator unroll_disable*/
      for (int w = 0; w < 512; w++) begin /*verilator unroll_disable*/
        for (int k = 0; k < 10; k++) begin /*verilator unroll_disable*/
          data[64*k +: 64] = chunk[k][page][w];
        end
        ref_pq_word(data, p, q);
        chunk[10][page][w] = p;
        chunk[11][page][w] = q;
      end
    end

    rotation = stripe % 12;
    for (int role = 0; role < 12; role++) begin /*verilator unroll_disable*/
      holder = (role < 10) ? (rotation + 2 + role) % 12 : (role == 10) ? rotation : (rotation + 1) % 12;
      for (int page = 0; page < 4; page++) begin /*verilator unroll_disable*/
        for (int s = 0; s < 8; s++) begin /*verilator unroll_disable*/
          for (int w = 0; w < 64; w++) begin /*verilator unroll_disable*/
            sector[64*w +: 64] = chunk[role][page][64*s + w];
          end
          flash_write(holder, longint'(stripe) * 32 + longint'(page) * 8 + s, sector);
        end
      end
    end
  endtask

  task automatic case_checker_selftest();
    int unsigned first_tag;
    int          handle;
    logic [63:0] data [512];
    bit [32767:0] page;

    begin_step("checker self-test", 10.0);
    durability_each = 1'b0;
    first_tag = next_tag;
    for (int slot = 0; slot < BLOCK_SLOTS; slot++) begin
      ref_sb_host_write(900 + slot, int'(first_tag) + slot);
      write_block_of.push_back(900 + slot);
      block_tags[900 + slot].push_back(first_tag + slot);
    end
    next_tag = first_tag + BLOCK_SLOTS;
    write_test_stripe(5, 7, 6, 0, 900, first_tag);
    write_test_stripe(6, 8, 7, 1, 0, 0);
    note("stripe 5 (seq 7, 39 blocks) and carrier stripe 6 (seq 8, horizon 7) written to the members");
    note_completion(next_tag - 1, "self-test completion");

    durability_check("self-test");
    summary_check(1'b1, "self-test");
    parity_check(1'b1, "self-test");
    if (summaries_checked != 2 || stripes_parity_checked != 2)
      fail($sformatf("%0d summaries and %0d stripes' parity checked, two of each expected", summaries_checked,
                     stripes_parity_checked));

    // one read result through the same path as RD_DATA
    handle = ref_sb_read_issue(900 + 7);
    for (int w = 0; w < 512; w++) begin /*verilator unroll_disable*/
      page[64*w +: 64] = seed(900 + 7, first_tag + 7, w);
    end
    if (flip_read_bit) begin
      page[64*100 + 17] = !page[64*100 + 17];
      note("one bit of this read flipped before the scoreboard (+tb_flip_read_bit)");
    end
    if (ref_sb_read_check(handle, page) == 0)
      fail($sformatf("read of block %0d: %s", 900 + 7, ref_sb_last_error()));
    note($sformatf("%0d durability checks, %0d summaries and %0d stripes' parity checked",
                   durability_checks, summaries_checked, stripes_parity_checked));
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  // +case takes one case or several separated by commas. Parts of one run
  // share the bring-up, and each gives its own PART line.
  function automatic void split_parts(input string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start) part_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic begin_part(input int index);
    part_index        = index;
    part_errors       = 0;
    part_first_error  = "";
    link_ups_at_start = peer.link_ups;
    violations_before = peer.violations;
    faults_before     = member_faults();
    sdram_before      = sdram_low.violations + sdram_high.violations;
    scoreboard_before = ref_sb_error_count();
    if (part_names[index] != "checker_selftest" && part_names[index] != "fallback_image") begin
      begin_step("part start", 100.0);
      bc_read(REG_STATUS, status_before);
      for (int i = 0; i < 5; i++) link_read(REG_LINK_COUNTERS + 16'(i), link_counters_before[i]);
    end
    note($sformatf("part %0d of %0d", index + 1, part_names.size()));
  endtask

  task automatic run_parts();
    foreach (part_names[i]) begin
      begin_part(i);
      run_case(part_names[i]);
      end_part();
    end
    part_index = part_names.size();
  endtask

  // Each case and each area dispatcher runs in a forked process. Verilator
  // inlines every task but gives each process a separate C++ function, so
  // gcc never gets all cases as one function, which took most of the build.
  task automatic run_case(input string name);
    case (name)
      "frames":      fork case_frames(); join
      "flush_empty": fork case_flush_empty(); join
      "idle_five":   fork case_idle_five(); join
      "boundary":    fork case_boundary(); join
      "r1":          fork case_r1(); join
      "r1_restart":  fork case_r1_restart(); join
      "lost_clock":  fork case_lost_clock(); join
      "reset_rx":    fork case_reset_link(RESET_RX, "rx", 420); join
      "reset_tx":    fork case_reset_link(RESET_TX, "tx", 720); join
      "reset_session": fork case_reset_session(); join
      "reset_core":  fork case_reset_core(); join
      "reset_mem":   fork case_reset_mem(); join
      "reset_sdram": fork case_reset_sdram(); join
      "reset_bc":    fork case_reset_bc(); join
      "regs_meet":   fork case_regs_meet(); join
      "power_fail":  fork case_power_fail(); join
      "checker_selftest": fork case_checker_selftest(); join
      default:       run_area_case(name);
    endcase
  endtask

  // ==========================================================================
  // Cases of the start-up rebuild, degraded reads, relocation and flash update
  // ==========================================================================
  `include "cases_rebuild.svh"
  `include "cases_degraded.svh"
  `include "cases_mover.svh"
  `include "cases_flash.svh"
  `include "cases_powercut.svh"
  `include "cases_reset_rules.svh"
  `include "cases_startup_reset.svh"

  task automatic run_area_case(input string name);
    bit found;
    fork run_rebuild_case(name, found); join
    if (!found) fork run_degraded_case(name, found); join
    if (!found) fork run_mover_case(name, found); join
    if (!found) fork run_flash_case(name, found); join
    if (!found) fork run_powercut_case(name, found); join
    if (!found) fork run_membership_case(name, found); join
    if (!found) fork run_review_m_case(name, found); join
    if (!found) fork run_review_n_case(name, found); join
    if (!found) fork run_rows_case(name, found); join
    if (!found) fork run_review_r_case(name, found); join
    if (!found) fork run_reset_rules_case(name, found); join
    if (!found) fork run_startup_reset_case(name, found); join
    if (!found) fail($sformatf("no case named %s", name));
  endtask
