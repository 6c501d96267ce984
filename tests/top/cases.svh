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
    closing_checks(1'b1, 1'b1);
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
  // Writes ending on a stripe boundary
  // ==========================================================================
  task automatic case_boundary();
    logic [31:0] completed;
    logic [31:0] value;
    longint      start_seq;
    longint      now_seq;
    int unsigned first;
    bit [4095:0] sector;
    bit          written;
    longint      sequence_number;
    longint      horizon;
    int          mask;
    int          kind;
    bit [1247:0] entries;
    bit          carrier_found;

    begin_step("boundary writes", 2_000.0);
    set_flush_time(65535);
    bc_read48(REG_NEXT_SEQ, start_seq);
    first = next_tag;
    for (int i = 0; i < 3 * BLOCK_SLOTS; i++) host_write(200 + i);

    begin_step("boundary seals", 3_000.0);
    wait_seq(start_seq + 3, 1_500.0, "three stripes of 39 blocks");
    wait_horizon(start_seq + 2, 1_500.0, "three stripes retire");
    #(20_000.0);
    bc_read48(REG_NEXT_SEQ, now_seq);
    if (now_seq != start_seq + 3) fail($sformatf("117 blocks gave %0d seals, not three full stripes", now_seq - start_seq));
    bc_read(REG_COMPLETED_TAG, value);
    if (value >= next_tag - 1 || peer.completed_tag >= next_tag - 1)
      fail($sformatf("completed tag %0d covers the last stripe before any summary recorded it", value));

    begin_step("boundary flush", 1_500.0);
    host_flush(completed);
    bc_read48(REG_NEXT_SEQ, now_seq);
    if (now_seq != start_seq + 4) fail($sformatf("flush with nothing open sealed %0d stripes, one carrier expected",
                                                 now_seq - start_seq - 3));
    carrier_found = 1'b0;
    for (int s = 0; s < STRIPE_COUNT; s++) begin
      summary_sector(s, sector, written);
      if (!written || ref_summary_decode(sector, s, sequence_number, horizon, mask, kind, entries) != 0) continue;
      if (sequence_number != start_seq + 3) continue;
      carrier_found = 1'b1;
      if (kind != 1 || horizon != start_seq + 2)
        fail($sformatf("stripe %0d seq %0d is kind %0d with horizon %0d, a carrier recording %0d expected",
                       s, sequence_number, kind, horizon, start_seq + 2));
    end
    if (!carrier_found) fail($sformatf("no durable summary with the carrier's seq %0d", start_seq + 3));

    begin_step("boundary read-back", 2_500.0);
    read_range(200, 3 * BLOCK_SLOTS);
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // R1: a block rewritten into a second open stripe that seals first
  // ==========================================================================
  // Pairs of one block written back to back sit at every phase of the
  // accumulator rotation, so under any turn order some first copy lands in
  // a stripe that seals after the stripe of its second copy.
  task automatic r1_sequence(output int unsigned blocks [$], output int unsigned pairs [$]);
    int i;
    int filler;
    blocks = {};
    pairs  = {};
    filler = 0;
    i = 0;
    while (blocks.size() < 3 * BLOCK_SLOTS) begin
      if (i < 19 && blocks.size() == 6 * i + i % 3) begin
        blocks.push_back(500 + i);
        blocks.push_back(500 + i);
        pairs.push_back(500 + i);
        i++;
      end else begin
        blocks.push_back(600 + filler);
        filler++;
      end
    end
  endtask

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
        if (entry[30:29] != 2'd1 || entry[24:0] < 500 || entry[24:0] >= 519) continue;
        flash_page(slot_member(s, slot), s, slot % 4, words, written);
        decode_page(words, page_kind, block, tag);
        if (page_kind == 1) begin
          seq_of_tag[tag]    = sequence_number;
          stripe_of_tag[tag] = s;
        end
      end
    end
    reached = 0;
    for (int unsigned b = 500; b < 519; b++) begin
      if (!block_tags.exists(b) || block_tags[b].size() != 2) continue;
      first  = block_tags[b][0];
      second = block_tags[b][1];
      if (!seq_of_tag.exists(first) || !seq_of_tag.exists(second)) continue;
      if (stripe_of_tag[first] != stripe_of_tag[second] && seq_of_tag[first] > seq_of_tag[second]) begin
        reached++;
        note($sformatf("R1 order: block %0d tag %0d in stripe %0d seq %0d, tag %0d in stripe %0d seq %0d", b,
                       first, stripe_of_tag[first], seq_of_tag[first], second, stripe_of_tag[second],
                       seq_of_tag[second]));
      end
    end
  endtask

  task automatic case_r1();
    logic [31:0] completed;
    int unsigned blocks [$];
    int unsigned pairs [$];
    int          reached;

    begin_step("R1 writes", 2_000.0);
    set_flush_time(65535);
    r1_sequence(blocks, pairs);
    foreach (blocks[i]) host_write(blocks[i]);
    begin_step("R1 flush", 3_000.0);
    host_flush(completed);

    begin_step("R1 order on flash", 100.0);
    r1_count(reached);
    if (reached == 0) fail("no rewritten block had its first copy in the later-sealed stripe, so R1 was not exercised");

    begin_step("R1 reads after retirement", 1_500.0);
    foreach (pairs[i]) host_read(pairs[i]);
    read_range(600, 20);
    summary_check(1'b1, "R1 after retirement");

    restart_core("R1 restart");
    begin_step("R1 reads after the restart", 1_500.0);
    foreach (pairs[i]) host_read(pairs[i]);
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
  task automatic case_reset_sdram();
    logic [31:0] completed;
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] tag_before;
    logic [31:0] tag_after;
    longint      horizon_before;
    longint      horizon_after;
    int unsigned first;
    begin_step("reset sdram setup", 2_500.0);
    bc_write(REG_SCRATCH, 32'h5A5A_0D0E);
    set_flush_time(200);
    for (int i = 0; i < 10; i++) host_write(510 + i);
    host_flush(completed);

    begin_step("reset sdram traffic", 1_500.0);
    allow_read_errors = 1'b1;
    first = next_tag;
    fork
      traffic(520, 12, 6, 1_500.0);
      begin
        wait_writes_sent(first, 4);
        fork
          probe_reset_window(RESET_SDRAM);
          bc_write(REG_CONTROL, 32'(1) << RESET_SDRAM);
        join
        note("reset of sdram requested over the board port");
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
    if (part_names[index] != "checker_selftest") begin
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

  task automatic run_case(input string name);
    case (name)
      "frames":      case_frames();
      "flush_empty": case_flush_empty();
      "idle_five":   case_idle_five();
      "boundary":    case_boundary();
      "r1":          case_r1();
      "lost_clock":  case_lost_clock();
      "reset_rx":    case_reset_link(RESET_RX, "rx", 420);
      "reset_tx":    case_reset_link(RESET_TX, "tx", 720);
      "reset_core":  case_reset_core();
      "reset_mem":   case_reset_mem();
      "reset_sdram": case_reset_sdram();
      "reset_bc":    case_reset_bc();
      "regs_meet":   case_regs_meet();
      "power_fail":  case_power_fail();
      "checker_selftest": case_checker_selftest();
      default:       fail($sformatf("no case named %s", name));
    endcase
  endtask
