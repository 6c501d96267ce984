// ============================================================================
// cases_rows.svh : cases of review rows R30, R31, R35 and R36
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  task automatic set_member_busy(input int m, input bit on);
    case (m)
      0:  member[0].device.set_stuck_busy(on);
      1:  member[1].device.set_stuck_busy(on);
      2:  member[2].device.set_stuck_busy(on);
      3:  member[3].device.set_stuck_busy(on);
      4:  member[4].device.set_stuck_busy(on);
      5:  member[5].device.set_stuck_busy(on);
      6:  member[6].device.set_stuck_busy(on);
      7:  member[7].device.set_stuck_busy(on);
      8:  member[8].device.set_stuck_busy(on);
      9:  member[9].device.set_stuck_busy(on);
      10: member[10].device.set_stuck_busy(on);
      11: member[11].device.set_stuck_busy(on);
      default: member[12].device.set_stuck_busy(on);
    endcase
  endtask

  // Seal and retirement times by sequence number, from the engine's status
  longint rows_seq_seen     = -1;
  longint rows_horizon_seen = -1;
  longint rows_acked_seen   = -1;
  real    rows_sealed_at  [longint];
  real    rows_retired_at [longint];
  real    rows_acked_at   [longint];
  real    rows_freed_at   [$];
  int     rows_freed      [$];

  always @(posedge dut.clk_core)
    if (!dut.rst_core) begin
      if (longint'(dut.core.next_seq) != rows_seq_seen) begin
        if (rows_seq_seen >= 0)
          for (longint n = rows_seq_seen; n < longint'(dut.core.next_seq); n++) rows_sealed_at[n] = $realtime;
        rows_seq_seen = longint'(dut.core.next_seq);
      end
      if (longint'(dut.core.horizon) != rows_horizon_seen) begin
        if (rows_horizon_seen >= 0)
          for (longint n = rows_horizon_seen + 1; n <= longint'(dut.core.horizon); n++) rows_retired_at[n] = $realtime;
        rows_horizon_seen = longint'(dut.core.horizon);
      end
      if (longint'(dut.core.acknowledged) != rows_acked_seen) begin
        if (rows_acked_seen >= 0)
          for (longint n = rows_acked_seen + 1; n <= longint'(dut.core.acknowledged); n++) rows_acked_at[n] = $realtime;
        rows_acked_seen = longint'(dut.core.acknowledged);
      end
      if (dut.core.commit.queue_pop) begin
        rows_freed_at.push_back($realtime);
        rows_freed.push_back(int'(dut.core.commit.queue_stripe));
      end
    end else begin
      rows_seq_seen     = -1;
      rows_horizon_seen = -1;
      rows_acked_seen   = -1;
    end

  // A FLUSH whose answer is checked by the case itself
  task automatic rows_flush(input real limit_us, output logic [31:0] completed, output bit answered);
    bit done;
    done = 1'b0;
    completed = '0;
    fork
      begin
        peer.flush(completed);
        done = 1'b1;
      end
      begin
        real deadline;
        deadline = $realtime + limit_us * 1000.0;
        while (!done && $realtime < deadline) #(1_000.0);
      end
    join_any
    answered = done;
  endtask

  // ==========================================================================
  // Review row R30: sequence numbers across 2^16
  // ==========================================================================
  // A carrier summary with a high sequence number is put on the members'
  // flash in a free stripe while the sled is quiet, and the core is restarted.
  // Start-up then takes sequence numbers above it (start-up steps 7 to 10),
  // which is the test-only starting sequence number of the row. Every round
  // writes one block and flushes, so a padded stripe and a carrier seal, and
  // the third round's data stripe is the first whose low 16 bits wrap below
  // the acknowledged horizon. Each round's block is the one written in the
  // round before, so the earlier data stripe empties when the new one
  // retires, and it must not be freed before A reaches the new one. Its key
  // in the free queue then lies above A across 2^16 in the third round.
  localparam longint SEQ_WRAP_PLANTED = 65_529;
  localparam int     SEQ_WRAP_ROUNDS  = 4;
  localparam int     SEQ_WRAP_BLOCK   = 850;

  task automatic case_seq_wrap();
    logic [31:0] completed;
    int          free_list [$];
    longint      horizon;
    longint      highest;
    longint      seq_start;
    longint      seq_end;
    longint      value;
    bit          found;
    int          stripe;
    int          kind;
    longint      recorded;
    int          hosts;
    int unsigned oldest_tag;
    int          data_stripe [SEQ_WRAP_ROUNDS];

    begin_step("wrap setup", 2_500.0);
    set_flush_time(65535);
    for (int i = 0; i < 3; i++) host_write(SEQ_WRAP_BLOCK + i);
    host_flush(completed);
    expect_quiet(50.0, "before the planted summary");

    begin_step("wrap planted summary", 100.0);
    free_stripes_from_flash(1, free_list, horizon, highest);
    if (free_list.size() == 0) return;
    write_test_stripe(free_list[0], SEQ_WRAP_PLANTED, SEQ_WRAP_PLANTED - 1, 1, 0, 0);
    note($sformatf("carrier summary seq %0d horizon %0d put in free stripe %0d (flash H %0d, highest seq %0d)",
                   SEQ_WRAP_PLANTED, SEQ_WRAP_PLANTED - 1, free_list[0], horizon, highest));

    // Start-up seals a start-up carrier, reseals the planted stripe and seals
    // the final carrier, so new seals start three above it.
    restart_core("planted sequence number");
    begin_step("wrap start-up", 200.0);
    set_flush_time(65535);
    bc_read48(REG_NEXT_SEQ, value);
    if (value != SEQ_WRAP_PLANTED + 4)
      fail($sformatf("NEXT_SEQ %0d after start-up over a summary of seq %0d, %0d expected", value, SEQ_WRAP_PLANTED,
                     SEQ_WRAP_PLANTED + 4));
    bc_read48(REG_HORIZON, value);
    if (value != SEQ_WRAP_PLANTED + 3)
      fail($sformatf("HORIZON %0d after start-up, %0d expected", value, SEQ_WRAP_PLANTED + 3));

    for (int round = 0; round < SEQ_WRAP_ROUNDS; round++) begin
      begin_step($sformatf("wrap round %0d", round), 2_500.0);
      bc_read48(REG_NEXT_SEQ, seq_start);
      host_write(SEQ_WRAP_BLOCK);
      host_flush(completed);
      bc_read48(REG_NEXT_SEQ, seq_end);
      if (seq_end - seq_start != 2) begin
        fail($sformatf("flush of one write from seq %0d sealed %0d stripes, a padded stripe and a carrier expected",
                       seq_start, seq_end - seq_start));
        continue;
      end
      stripe_of_seq(seq_start, found, stripe, kind, recorded, hosts, oldest_tag);
      data_stripe[round] = stripe;
      if (!found || kind != 0 || hosts != 1)
        fail($sformatf("seq %0d: kind %0d with %0d host entries, a padded data stripe expected", seq_start, kind,
                       hosts));
      stripe_of_seq(seq_start + 1, found, stripe, kind, recorded, hosts, oldest_tag);
      if (!found || kind != 1 || recorded != seq_start)
        fail($sformatf("seq %0d: kind %0d recording horizon %0d, a carrier recording %0d expected", seq_start + 1,
                       kind, recorded, seq_start));
      bc_read48(REG_ACKNOWLEDGED, value);
      if (value < seq_start)
        fail($sformatf("ACKNOWLEDGED %0d after FLUSH_DONE, the data stripe has seq %0d", value, seq_start));
      note($sformatf("round %0d: data stripe seq %0d (low bits %04h), carrier seq %0d, ACKNOWLEDGED %0d", round,
                     seq_start, seq_start & 16'hFFFF, seq_start + 1, value));
      if (round > 0) begin
        if (!rows_retired_at.exists(seq_start) || !rows_acked_at.exists(seq_start))
          fail($sformatf("seq %0d: retirement or acknowledgement not seen by the probe", seq_start));
        else
          foreach (rows_freed_at[i])
            if (rows_freed[i] == data_stripe[round - 1] && rows_freed_at[i] >= rows_retired_at[seq_start] &&
                rows_freed_at[i] < rows_acked_at[seq_start])
              fail($sformatf("stripe %0d was freed at %0.2f us, after data stripe seq %0d emptied it (%0.2f us) and before A reached seq %0d (%0.2f us)",
                             rows_freed[i], rows_freed_at[i] / 1000.0, seq_start,
                             rows_retired_at[seq_start] / 1000.0, seq_start, rows_acked_at[seq_start] / 1000.0));
            else if (rows_freed[i] == data_stripe[round - 1] && rows_freed_at[i] >= rows_retired_at[seq_start])
              note($sformatf("stripe %0d of seq %0d freed at %0.2f us, A reached seq %0d at %0.2f us",
                             rows_freed[i], seq_start - 2, rows_freed_at[i] / 1000.0, seq_start,
                             rows_acked_at[seq_start] / 1000.0));
      end
      expect_quiet(50.0, "after the carrier");
    end
    bc_read48(REG_NEXT_SEQ, value);
    if (value <= 65_536) fail($sformatf("NEXT_SEQ %0d at the end, the rounds never passed 2^16", value));
    for (int round = 1; round < SEQ_WRAP_ROUNDS; round++) begin
      found = 1'b0;
      foreach (rows_freed_at[i])
        if (rows_freed[i] == data_stripe[round - 1] && rows_retired_at.exists(SEQ_WRAP_PLANTED + 4 + 2 * round) &&
            rows_freed_at[i] >= rows_retired_at[SEQ_WRAP_PLANTED + 4 + 2 * round])
          found = 1'b1;
      if (!found)
        fail($sformatf("stripe %0d, emptied by seq %0d, was never freed", data_stripe[round - 1],
                       SEQ_WRAP_PLANTED + 4 + 2 * round));
    end

    begin_step("wrap read-back", 1_500.0);
    read_range(SEQ_WRAP_BLOCK, 3);
    free_count_check("after the wrap");
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Review row R31: flush behind a slow member
  // ==========================================================================
  // One member holds busy after every page, so the stripes with pages on it
  // wait while the others fill, seal and pile up. A FLUSH follows the writes
  // once all of them are on the link, and the member is released later. The
  // row's order is a data stripe sealed before a carrier whose horizon does
  // not cover it, retired after that carrier sealed. The flush must then
  // seal another carrier at once, not one flush period later.
  localparam int  SLOW_ROUNDS       = 3;
  localparam int  SLOW_WRITES       = 50;
  localparam real SLOW_FLUSH_US     = 4_000.0;

  task automatic case_flush_slow_member();
    logic [31:0] completed;
    logic [31:0] value;
    bit          answered;
    int          slow;
    real         stall_us;
    real         flush_sent;
    longint      seq_start;
    longint      seq_end;
    longint      acknowledged;
    int unsigned first_block;
    int unsigned covered;
    bit          found;
    int          stripe;
    int          kind;
    longint      recorded;
    int          hosts;
    int unsigned oldest_tag;
    int          kinds     [longint];
    longint      horizons  [longint];
    int          reached   = 0;
    int          uncovered = 0;
    int          carriers;

    begin_step("slow member setup", 200.0);
    set_flush_time(65535);
    for (int round = 0; round < SLOW_ROUNDS; round++) begin
      slow        = (3 + 4 * round) % 12;
      stall_us    = 600.0 + 300.0 * round;
      first_block = 700 + round * SLOW_WRITES;

      begin_step($sformatf("slow member round %0d writes", round), 1_500.0);
      bc_read48(REG_NEXT_SEQ, seq_start);
      set_member_busy(slow, 1'b1);
      note($sformatf("member %0d holds busy for %0.0f us", slow, stall_us));
      fork
        begin
          #(stall_us * 1000.0);
          set_member_busy(slow, 1'b0);
          note($sformatf("member %0d released", slow));
        end
      join_none
      for (int i = 0; i < SLOW_WRITES; i++) host_write(first_block + i);
      while (peer.pending_taken != peer.pending_made) #(200.0);
      covered = next_tag - 1;

      begin_step($sformatf("slow member round %0d flush", round), stall_us + SLOW_FLUSH_US + 500.0);
      flush_sent = $realtime;
      rows_flush(stall_us + SLOW_FLUSH_US, completed, answered);
      if (!answered) begin
        fail($sformatf("no FLUSH_DONE %0.0f us after the flush, with member %0d released after %0.0f us",
                       stall_us + SLOW_FLUSH_US, slow, stall_us));
        stall_report();
        return;
      end
      note_completion(completed, "FLUSH_DONE");
      if (completed < covered)
        fail($sformatf("FLUSH_DONE carries %0d, short of the last write %0d taken before the flush", completed,
                       covered));
      note($sformatf("FLUSH_DONE %0.0f us after the flush", ($realtime - flush_sent) / 1000.0));

      // Kinds and recorded horizons of every seal of the round
      bc_read48(REG_NEXT_SEQ, seq_end);
      bc_read48(REG_ACKNOWLEDGED, acknowledged);
      carriers = 0;
      for (longint n = seq_start; n < seq_end; n++) begin
        stripe_of_seq(n, found, stripe, kind, recorded, hosts, oldest_tag);
        if (!found) begin
          fail($sformatf("no durable summary with seq %0d after FLUSH_DONE", n));
          continue;
        end
        kinds[n]    = kind;
        horizons[n] = recorded;
        if (kind == 1) carriers++;
      end
      note($sformatf("round %0d: seqs %0d to %0d sealed, %0d carriers, ACKNOWLEDGED %0d", round, seq_start,
                     seq_end - 1, carriers, acknowledged));
      for (longint n = seq_start; n < seq_end; n++)
        if (kinds.exists(n) && kinds[n] == 0 && acknowledged < n)
          fail($sformatf("data stripe seq %0d is not acknowledged after FLUSH_DONE (ACKNOWLEDGED %0d)", n,
                         acknowledged));

      // The row's order, and any carrier that left an earlier data stripe
      // uncovered
      foreach (kinds[c]) begin
        if (c < seq_start || kinds[c] != 1) continue;
        foreach (kinds[d]) begin
          if (d < seq_start || d >= c || kinds[d] != 0 || horizons[c] >= d) continue;
          uncovered++;
          if (rows_retired_at.exists(d) && rows_sealed_at.exists(c) && rows_retired_at[d] > rows_sealed_at[c]) begin
            reached++;
            note($sformatf("R31 order: data seq %0d sealed at %0.1f us, carrier seq %0d records %0d and sealed at %0.1f us, data retired at %0.1f us",
                           d, rows_sealed_at[d] / 1000.0, c, horizons[c], rows_sealed_at[c] / 1000.0,
                           rows_retired_at[d] / 1000.0));
          end
        end
      end

      bc_read(REG_FAILED, value);
      if (value != 0) fail($sformatf("MEMBER_FAILED %04h after member %0d was slow", value, slow));
      expect_quiet(100.0, "after the flush");
    end

    begin_step("slow member read-back", 2_500.0);
    read_range(700, SLOW_ROUNDS * SLOW_WRITES);
    note($sformatf("%0d carriers left an earlier data stripe uncovered, %0d in the row's order", uncovered, reached));
    if (reached == 0)
      fail($sformatf("the order of the row (a data stripe sealed before a carrier that does not cover it and retired after that carrier sealed) was not reached in %0d rounds",
                     SLOW_ROUNDS));
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Review row R35: requests after an SDRAM fault
  // ==========================================================================
  // Six writes after the fault need the credits of the refused ones, and a
  // register read and a FLUSH follow them in the command queue. Every write
  // is refused and never completed, the register read and the FLUSH are
  // answered (FLUSH_DONE with the completed tag as it stands) and a read gets
  // RD_ERR 0x0000_0400.
  localparam int FAULT_WRITES = 6;

  task automatic case_fault_requests();
    logic [31:0] completed;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] tag_before;
    logic [31:0] tag_after;
    logic [31:0] peer_tag;
    longint      seq_before;
    longint      seq_after;
    longint      horizon_before;
    longint      horizon_after;
    int          errors_before;
    bit          answered;
    real         sent;

    begin_step("fault setup", 2_500.0);
    bc_write(REG_SCRATCH, 32'h5A5A_0350);
    set_flush_time(200);
    for (int i = 0; i < 8; i++) host_write(830 + i);
    host_flush(completed);

    begin_step("fault reset", 200.0);
    allow_read_errors = 1'b1;
    fork
      probe_reset_window(RESET_SDRAM);
      bc_write(REG_CONTROL, 32'(1) << RESET_SDRAM);
    join
    #(20_000.0);
    bc_read(REG_STATUS, status);
    if (!status[STATUS_INTERNAL]) fail($sformatf("STATUS %08h after the sdram reset, internal error expected", status));
    bc_read(REG_COMPLETED_TAG, tag_before);
    bc_read48(REG_NEXT_SEQ, seq_before);
    bc_read48(REG_HORIZON, horizon_before);
    peer_tag = peer.completed_tag;

    begin_step("fault writes", 300.0);
    sent = $realtime;
    for (int i = 0; i < FAULT_WRITES; i++) host_write(830 + i);
    note($sformatf("%0d writes sent after the fault in %0.1f us", FAULT_WRITES, ($realtime - sent) / 1000.0));

    begin_step("fault register read", 200.0);
    link_read(REG_SCRATCH, value);
    if (value != 32'h5A5A_0350) fail($sformatf("SCRATCH reads %08h over the link behind the refused writes", value));

    begin_step("fault flush", 300.0);
    rows_flush(200.0, completed, answered);
    if (!answered) fail("no FLUSH_DONE 200 us after a flush sent behind the refused writes");
    else if (completed != tag_before)
      fail($sformatf("FLUSH_DONE carries %0d after the fault, the completed tag stood at %0d", completed, tag_before));

    begin_step("fault read", 300.0);
    errors_before = read_errors;
    host_read(830);
    wait_reads(200.0);
    if (read_errors != errors_before + 1) fail("a read after the fault was not answered with RD_ERR");
    else if (last_read_error != 32'h0000_0400)
      fail($sformatf("RD_ERR status %08h for a read after the fault, 00000400 expected", last_read_error));

    begin_step("fault still", 600.0);
    #(300_000.0);
    bc_read(REG_COMPLETED_TAG, tag_after);
    bc_read48(REG_NEXT_SEQ, seq_after);
    bc_read48(REG_HORIZON, horizon_after);
    if (tag_after != tag_before) fail($sformatf("COMPLETED_TAG moved from %0d to %0d after the fault", tag_before, tag_after));
    if (peer.completed_tag != peer_tag) fail($sformatf("WR_DONE %0d reached the host after the fault", peer.completed_tag));
    if (seq_after != seq_before) fail($sformatf("NEXT_SEQ moved from %0d to %0d after the fault", seq_before, seq_after));
    if (horizon_after != horizon_before)
      fail($sformatf("HORIZON moved from %0d to %0d after the fault", horizon_before, horizon_after));
    check_scratch(32'h5A5A_0350, "core state after the fault");

    restart_core("after the sdram fault");
    allow_read_errors = 1'b0;
    begin_step("fault read-back", 3_000.0);
    host_flush(completed);
    read_range(830, 8);
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Review row R36: SDRAM fault in the middle of a retirement
  // ==========================================================================
  // The SDRAM reset is requested as a retirement starts, so it lands while
  // the retirement walks its entries. From the core cycle after the fault is
  // seen (table_up low, or a table response with its error flag) the
  // sequence number, the horizons and the completed tag must stay where they
  // are.
  bit     retire_watch_on   = 1'b0;
  bit     retire_fault_seen = 1'b0;
  bit     retire_at_fault   = 1'b0;
  int     retire_state_at_fault;
  int     retire_changes    = 0;
  bit     retire_baseline   = 1'b0;
  bit     table_was_up      = 1'b0;
  longint retire_seq_base;
  longint retire_horizon_base;
  longint retire_ack_base;
  logic [31:0] retire_tag_base;

  always @(posedge dut.clk_core)
    if (retire_watch_on) begin
      if (retire_baseline) begin
        if (longint'(dut.core.next_seq) != retire_seq_base || longint'(dut.core.horizon) != retire_horizon_base ||
            longint'(dut.core.acknowledged) != retire_ack_base || dut.core.completed_tag != retire_tag_base) begin
          retire_changes++;
          if (retire_changes <= 3)
            fail($sformatf("after the fault: NEXT_SEQ %0d, HORIZON %0d, ACKNOWLEDGED %0d, completed tag %0d, were %0d, %0d, %0d, %0d",
                           dut.core.next_seq, dut.core.horizon, dut.core.acknowledged, dut.core.completed_tag,
                           retire_seq_base, retire_horizon_base, retire_ack_base, retire_tag_base));
        end
      end else if (retire_fault_seen) begin
        retire_seq_base     = longint'(dut.core.next_seq);
        retire_horizon_base = longint'(dut.core.horizon);
        retire_ack_base     = longint'(dut.core.acknowledged);
        retire_tag_base     = dut.core.completed_tag;
        retire_baseline     = 1'b1;
      end else if ((table_was_up && !dut.table_up) || |(dut.sdram_resp_valid & dut.sdram_resp_error)) begin
        retire_fault_seen     = 1'b1;
        retire_at_fault       = dut.core.commit.retire_active;
        retire_state_at_fault = int'(dut.core.commit.main_state);
      end
      if (dut.table_up) table_was_up = 1'b1;
    end

  task automatic case_fault_retire();
    logic [31:0] completed;
    logic [31:0] status;
    bit          answered;
    real         deadline;
    real         retire_start;

    begin_step("retire fault setup", 2_500.0);
    bc_write(REG_SCRATCH, 32'h5A5A_0360);
    set_flush_time(200);
    for (int i = 0; i < 4; i++) host_write(880 + i);
    host_flush(completed);
    set_flush_time(65535);

    // 39 writes fill about one stripe, and the flush pads what is open
    begin_step("retire fault writes", 2_500.0);
    allow_read_errors = 1'b1;
    for (int i = 0; i < BLOCK_SLOTS; i++) host_write(890 + i);
    while (peer.pending_taken != peer.pending_made) #(200.0);
    table_was_up    = dut.table_up;
    retire_watch_on = 1'b1;
    fork
      rows_flush(3_000.0, completed, answered);
    join_none

    begin_step("retire fault timing", 2_000.0);
    deadline = $realtime + 1_800_000.0;
    while (!dut.core.commit.retire_active && $realtime < deadline) @(posedge dut.clk_core);
    if (!dut.core.commit.retire_active) begin
      fail("no retirement started within 1,800 us of the flush");
      return;
    end
    retire_start = $realtime;
    fork
      probe_reset_window(RESET_SDRAM);
      bc_write(REG_CONTROL, 32'(1) << RESET_SDRAM);
    join
    note($sformatf("sdram reset requested at the start of a retirement, reset began %0.2f us after it",
                   (reset_started - retire_start) / 1000.0));
    deadline = $realtime + 50_000.0;
    while (!retire_baseline && $realtime < deadline) #(100.0);
    if (!retire_baseline) fail("the fault was never seen by the core within 50 us of the sdram reset");
    else if (!retire_at_fault)
      fail($sformatf("the fault was seen with no retirement in progress (main state %0d)", retire_state_at_fault));
    else note($sformatf("the fault was seen during a retirement (main state %0d)", retire_state_at_fault));

    begin_step("retire fault still", 800.0);
    #(400_000.0);
    bc_read(REG_STATUS, status);
    if (!status[STATUS_INTERNAL]) fail($sformatf("STATUS %08h after the sdram reset, internal error expected", status));
    note($sformatf("%0d cycles with a change after the fault", retire_changes));
    check_scratch(32'h5A5A_0360, "core state after the fault");
    retire_watch_on = 1'b0;

    restart_core("after the fault in a retirement");
    allow_read_errors = 1'b0;
    begin_step("retire fault read-back", 3_000.0);
    host_flush(completed);
    read_range(880, 4 + BLOCK_SLOTS);
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  task automatic run_rows_case(input string name, output bit found);
    found = 1'b1;
    case (name)
      "seq_wrap":          fork case_seq_wrap(); join
      "flush_slow_member": fork case_flush_slow_member(); join
      "fault_requests":    fork case_fault_requests(); join
      "fault_retire":      fork case_fault_retire(); join
      default:             found = 1'b0;
    endcase
  endtask
