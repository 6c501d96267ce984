// ============================================================================
// cases_rebuild.svh : top-level cases of the start-up rebuild and power cuts
// ============================================================================

  import "DPI-C" function int ref_su_free_count();
  import "DPI-C" function int ref_su_free_at(input int index);

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  // A stripe whose summary landed before the cut and whose data pages did
  // not: the summary is put on the durable flash of the slot 39 member with
  // the board off, and the data pages keep what the free stripe held.
  task automatic put_torn_stripe(input int stripe, input longint sequence_number, input longint horizon,
                                 input int unsigned first_block, input int count);
    bit [1247:0] entries;
    bit [4095:0] summary;
    int          holder;
    entries = '0;
    for (int slot = 0; slot < count; slot++) entries[32*slot +: 32] = {1'b1, 2'd1, 4'd0, 25'(first_block + slot)};
    ref_summary_build(stripe, sequence_number, horizon, ARRAY_MASK, 0, entries, summary);
    holder = slot_member(stripe, SUMMARY_SLOT);
    flash_write(holder, longint'(stripe) * 32 + 3 * 8, summary);
    for (int s = 1; s < 8; s++) flash_write(holder, longint'(stripe) * 32 + 3 * 8 + s, '0);
    note($sformatf("stripe %0d: summary seq %0d horizon %0d naming blocks %0d to %0d put on flash, data pages left stale",
                   stripe, sequence_number, horizon, first_block, first_block + count - 1));
  endtask

  // Free stripes of a rebuild of the durable flash, taken from the tail of
  // the ring, which start-up hands out last
  task automatic free_stripes_from_flash(input int wanted, output int stripes [$], output longint horizon,
                                         output longint highest);
    int count;
    rebuild_from_flash(horizon, highest);
    count = ref_su_free_count();
    stripes = {};
    for (int i = count - 1; i >= 0 && stripes.size() < wanted; i--) stripes.push_back(ref_su_free_at(i));
    if (stripes.size() < wanted)
      fail($sformatf("%0d free stripes on flash, %0d needed", count, wanted));
  endtask

  // power_fail_n falls, the supervisor's hold-up passes and the board loses
  // supply. The flash is checked with the board off.
  task automatic rebuild_power_down(input string where);
    hold_traffic = 1'b1;
    power_fail_n = 1'b0;
    cut_at       = $realtime;
    #(3_000.0);
    power_off(where);
  endtask

  task automatic power_off(input string where);
    board_power_down();
    note($sformatf("%s: power off", where));
    durability_check(where);
  endtask

  // Start-up milestones of the latest start: clear, pass one, pass two,
  // ring, rebuild done, start-up done
  real startup_mark [6];
  int  startup_step_before = 0;
  bit  startup_done_before = 1'b0;

  always @(posedge dut.core.clk) begin
    int step;
    step = int'(dut.core.commit.rebuild.state);
    if (step != startup_step_before) begin
      if (step == 2) startup_mark[0] = $realtime;
      if (step >= 4 && step <= 6) startup_mark[step - 3] = $realtime;
      if (step == 8) startup_mark[4] = $realtime;
    end
    if (dut.core.startup_done && !startup_done_before) startup_mark[5] = $realtime;
    startup_step_before = step;
    startup_done_before = dut.core.startup_done;
  end

  function automatic void startup_report(input string where);
    note($sformatf("%s: start-up took %0.1f us from the table clear: clear %0.1f, pass one %0.1f, pass two %0.1f, ring %0.1f, steps 8 to 10 %0.1f",
                   where, (startup_mark[5] - startup_mark[0]) / 1000.0, (startup_mark[1] - startup_mark[0]) / 1000.0,
                   (startup_mark[2] - startup_mark[1]) / 1000.0, (startup_mark[3] - startup_mark[2]) / 1000.0,
                   (startup_mark[4] - startup_mark[3]) / 1000.0, (startup_mark[5] - startup_mark[4]) / 1000.0));
  endfunction

  // Start-up after a cut reseals every stale stripe, about 500 us each on
  // the test members, so the wait is longer than the bring-up's.
  localparam real REBUILD_START_US = 6_000.0;

  task automatic rebuild_power_up(input string where);
    real         deadline;
    logic [31:0] status;
    peer_new_session();
    #(10_000.0);
    board_power_up();
    begin_step({where, ": start-up"}, REBUILD_START_US + 1_000.0);
    #(5_000.0);
    bc_clocks(8);
    deadline = $realtime + REBUILD_START_US * 1000.0;
    while (!dut.core.startup_done && $realtime < deadline) #(1_000.0);
    if (!dut.core.startup_done) begin
      fail($sformatf("%s: start-up not done %0.0f us after power returned", where, REBUILD_START_US));
      return;
    end
    wait_link_up(`TB_LINK_UP_US);
    bc_read(REG_STATUS, status);
    if (!status[STATUS_STARTUP] || status[STATUS_POWER_FAIL])
      fail($sformatf("%s: STATUS %08h after start-up", where, status));
    void'(ref_sb_start_up());
    epoch_first_tag = next_tag;
    acked_upto      = next_tag - 1;
    resume_writes(where);
    set_flush_time(200);
    startup_report(where);
    hold_traffic = 1'b0;
  endtask

  // Engine state every 20 us with +rebuild_trace
  bit rebuild_trace = 1'b0;

  initial rebuild_trace = $test$plusargs("rebuild_trace");

  always #(20_000.0)
    if (rebuild_trace)
      note($sformatf("engine phase %0d main %0d free %0d stall %0d open %b host %b pad %b place %b%b refused %0d error %0d fault %0d seq %0d horizon %0d ack %0d handles %04h head %0d complete %03h mask %04h swapped %b wbuf empty %b placer step %0d present %b",
                     dut.core.commit.phase, dut.core.commit.main_state, dut.core.free_count, dut.core.host_stall,
                     dut.core.stripe_open, dut.core.stripe_host, dut.core.stripe_pad, dut.core.place_valid,
                     dut.core.place_ready, dut.core.writes_refused, dut.core.internal_error, dut.core.commit.fault,
                     dut.core.commit.next_seq, dut.core.commit.horizon, dut.core.commit.acknowledged,
                     dut.core.commit.handle_is_free, dut.core.commit.head_handle,
                     dut.core.commit.handle_complete[dut.core.commit.head_handle],
                     dut.core.commit.handle_mask[dut.core.commit.head_handle],
                     dut.core.commit.handle_swapped,
                     dut.core.member_wbuf_empty, dut.core.placer.step, dut.core.member_present));

  // ==========================================================================
  // Review row R4: two power cuts in a row
  // ==========================================================================
  // The first cut leaves a stripe above H whose summary is durable and whose
  // data is not. Start-up must reseal it, because the next stripes take the
  // horizon past its sequence number and a second cut would then apply it.
  // With busy set the first cut falls while twelve writes are in flight.
  task automatic case_r4(input bit busy);
    logic [31:0] completed;
    int          stripes [$];
    longint      horizon;
    longint      highest;
    longint      now_horizon;
    int unsigned first;
    logic [31:0] tag_before;
    logic [31:0] status;

    begin_step("r4 setup", 2_500.0);
    set_flush_time(200);
    for (int i = 0; i < 10; i++) host_write(880 + i);
    host_flush(completed);

    begin_step("r4 first cut", 3_000.0);
    if (busy) begin
      first = next_tag;
      fork
        for (int i = 0; i < 12; i++) host_write(890 + i);
      join_none
      wait_writes_sent(first, 6);
    end
    rebuild_power_down("r4 first cut");
    free_stripes_from_flash(1, stripes, horizon, highest);
    if (stripes.size() == 0) return;
    put_torn_stripe(stripes[0], highest + 1, horizon, 880, 10);
    rebuild_power_up("r4 first cut");

    begin_step("r4 after the first cut", 3_000.0);
    read_range(880, 10);
    for (int i = 0; i < 20; i++) host_write(910 + i);
    host_flush(completed);
    bc_read48(REG_HORIZON, now_horizon);
    if (now_horizon <= highest + 1)
      fail($sformatf("HORIZON %0d has not passed the torn stripe's sequence number %0d", now_horizon, highest + 1));
    else
      note($sformatf("HORIZON %0d, past the torn stripe's sequence number %0d", now_horizon, highest + 1));

    // Two flushes after power fail, with writes still open, are answered at
    // once with the completed tag as it stood.
    begin_step("r4 second cut", 3_000.0);
    first = next_tag;
    for (int i = 0; i < 4; i++) host_write(870 + i);
    wait_writes_sent(first, 4);
    #(5_000.0);
    hold_traffic = 1'b1;
    power_fail_n = 1'b0;
    cut_at       = $realtime;
    #(2_000.0);
    tag_before = peer.completed_tag;
    for (int i = 0; i < 2; i++) begin
      peer.flush(completed);
      if (completed != tag_before)
        fail($sformatf("FLUSH_DONE %0d after power fail carries %0d, the completed tag was %0d", i + 1, completed,
                       tag_before));
    end
    bc_read(REG_STATUS, status);
    if (!status[STATUS_POWER_FAIL]) fail($sformatf("STATUS %08h after power fail", status));
    note($sformatf("two flushes after power fail answered with tag %0d, %0d writes open", tag_before,
                   next_tag - 1 - tag_before));
    power_off("r4 second cut");
    rebuild_power_up("r4 second cut");

    begin_step("r4 read-back", 3_000.0);
    read_range(880, 10);
    read_range(910, 20);
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Review row R13: a power cut during start-up resealing
  // ==========================================================================
  // Three torn stripes and the last carrier lie above H. The cut falls once
  // two reseals have committed, so two stale stripes are left for the next
  // start, which must still see the old H.
  task automatic case_reseal_cut();
    logic [31:0] completed;
    int          stripes [$];
    longint      horizon;
    longint      highest;
    longint      target;
    real         deadline;

    begin_step("reseal cut setup", 2_500.0);
    set_flush_time(200);
    for (int i = 0; i < 30; i++) host_write(930 + i);
    host_flush(completed);

    begin_step("reseal cut first cut", 3_000.0);
    rebuild_power_down("reseal cut first cut");
    free_stripes_from_flash(3, stripes, horizon, highest);
    if (stripes.size() < 3) return;
    for (int i = 0; i < 3; i++) put_torn_stripe(stripes[i], highest + 1 + i, horizon, 930 + 10 * i, 10);

    // Reseals take sequence numbers from highest + 4 on, so the commit
    // horizon reaches highest + 5 when the second reseal retires.
    begin_step("reseal cut during resealing", 3_000.0);
    peer_new_session();
    #(10_000.0);
    board_power_up();
    target   = highest + 5;
    deadline = $realtime + 2_500_000.0;
    while (longint'(dut.core.horizon) < target && !dut.core.startup_done && $realtime < deadline) #(100.0);
    if (dut.core.startup_done || longint'(dut.core.horizon) != target) begin
      fail($sformatf("start-up passed the second reseal unseen (horizon %0d, %0d expected, done %0d)",
                     dut.core.horizon, target, dut.core.startup_done));
      return;
    end
    note($sformatf("horizon %0d during resealing, cut now", target));
    rebuild_power_down("reseal cut during resealing");
    rebuild_power_up("reseal cut during resealing");

    begin_step("reseal cut read-back", 3_000.0);
    read_range(930, 30);
    for (int i = 0; i < 8; i++) host_write(960 + i);
    host_flush(completed);
    read_range(960, 8);
    closing_checks(1'b1, 1'b1);
  endtask

  task automatic run_rebuild_case(input string name, output bit found);
    found = 1'b1;
    case (name)
      "r4":         fork case_r4(1'b0); join
      "r4_busy":    fork case_r4(1'b1); join
      "reseal_cut": fork case_reseal_cut(); join
      default: found = 1'b0;
    endcase
  endtask
