// ============================================================================
// cases_review_r.svh : host interface rows R41, R42 and R47
// ============================================================================

  // Resends one write with its own tag and data, as a host does after RESUME
  task automatic host_resend(input int unsigned tag);
    logic [63:0] data [512];
    int unsigned block;
    block = write_block_of[tag - 1];
    for (int w = 0; w < 512; w++) begin /*verilator unroll_disable*/
      data[w] = seed(block, tag, w);
    end
    ref_sb_host_write(int'(block), int'(tag));
    peer.write_block(block, tag, data);
  endtask

  // ==========================================================================
  // Review row R42: flushes leave the command queue
  // ==========================================================================
  // Two flushes and a RELOCATE go out back to back. The flushes must pad,
  // seal and commit a stripe, while the RELOCATE names a stripe out of range
  // and is answered at once, so its answer must come before the first
  // FLUSH_DONE. A FLUSH that held the command queue would hold it back.
  //
  // The three cases write blocks 970 to 1019, below the 1,024 of the
  // simulated table. +tb_r42_first_block moves r42's writes, for the planted
  // run of a block above it.
  task automatic case_r42_flush_queue();
    logic [31:0] result;
    int unsigned first;
    int unsigned last;
    real         deadline;
    real         reloc_at;
    int unsigned first_block;

    if (!$value$plusargs("tb_r42_first_block=%d", first_block)) first_block = 970;
    begin_step("r42 writes", 1_500.0);
    set_flush_time(65535);
    first = next_tag;
    for (int i = 0; i < 5; i++) host_write(first_block + i);
    wait_writes_sent(first, 5);
    last = next_tag - 1;

    begin_step("r42 two flushes and a relocate", 3_000.0);
    peer.flush_send();
    peer.flush_send();
    peer.relocate(20'hF_FFFF);
    deadline = $realtime + 2_500_000.0;
    while ((peer.relocation_count == 0 || peer.flush_answer_values.size() < 2) && $realtime < deadline) #(1_000.0);
    if (peer.relocation_count == 0 || peer.flush_answer_values.size() < 2) begin
      fail($sformatf("%0d RELOC_DONE and %0d FLUSH_DONE 2500 us after two flushes and a relocate",
                     peer.relocation_count, peer.flush_answer_values.size()));
      return;
    end
    reloc_at = peer.relocation_times[$];
    peer.get_relocation(result);
    if (result != 32'h020F_FFFF) fail($sformatf("RELOC_DONE %08h for stripe FFFFF, out of range expected", result));
    if (reloc_at > peer.flush_answer_times[0])
      fail($sformatf("RELOC_DONE at %0.1f us came after the first FLUSH_DONE at %0.1f us", reloc_at / 1000.0,
                     peer.flush_answer_times[0] / 1000.0));
    else
      note($sformatf("RELOC_DONE at %0.1f us, FLUSH_DONE at %0.1f and %0.1f us", reloc_at / 1000.0,
                     peer.flush_answer_times[0] / 1000.0, peer.flush_answer_times[1] / 1000.0));
    for (int i = 0; i < 2; i++) begin
      if (peer.flush_answer_statuses[i] != FLUSH_COMPLETE || peer.flush_answer_values[i] < last)
        fail($sformatf("FLUSH_DONE %0d: status %02h tag %0d, complete with %0d or more expected", i + 1,
                       peer.flush_answer_statuses[i], peer.flush_answer_values[i], last));
      note_completion(peer.flush_answer_values[i], "FLUSH_DONE");
    end
    peer.flush_answer_values.delete();
    peer.flush_answer_statuses.delete();
    peer.flush_answer_times.delete();

    begin_step("r42 read-back", 1_000.0);
    read_range(first_block, 5);
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Review row R41: writes after a core reset wait for RESUME
  // ==========================================================================
  // Twelve writes go out while the core is reset, so some are taken and
  // lost, some wait in the link and the rest wait for credits. None may be
  // completed before RESUME, because a completion would cover the lost ones.
  // The host then writes its last completed tag and resends from there.
  task automatic case_r41_resume();
    logic [31:0] completed;
    logic [31:0] status;
    logic [7:0]  flush_status;
    int unsigned first;
    int unsigned last;
    logic [31:0] last_done;

    begin_step("r41 setup", 2_500.0);
    set_flush_time(200);
    for (int i = 0; i < 8; i++) host_write(980 + i);
    host_flush(last_done);

    begin_step("r41 core reset with writes in flight", 1_000.0 + `TB_STARTUP_US);
    first = next_tag;
    fork
      for (int i = 0; i < 12; i++) host_write(990 + i);
    join_none
    wait_writes_sent(first, 6);
    #(3_000.0);
    last_done = peer.completed_tag;
    orphan_outstanding_reads();
    bc_write(REG_CONTROL, 32'(1) << RESET_CORE);
    note($sformatf("core reset with writes %0d to %0d sent or waiting", first, first + 11));
    while (next_tag < first + 12 || peer.pending_taken != peer.pending_made) #(1_000.0);
    last = next_tag - 1;
    ref_sb_power_cut();
    wait_status(STATUS_STARTUP, 1'b1, `TB_STARTUP_US, "start-up after the core reset");
    void'(ref_sb_start_up());

    // Long enough for the flush timer to pad and commit whatever was placed
    begin_step("r41 write hold", 1_500.0);
    #(800_000.0);
    if (peer.completed_tag != last_done)
      fail($sformatf("WR_DONE %0d in the write hold, which covers writes lost in the reset (last completed %0d)",
                     peer.completed_tag, last_done));
    peer.flush_with_status(completed, flush_status);
    if (flush_status != FLUSH_NO_COMPLETION || completed != 0)
      fail($sformatf("FLUSH_DONE status %02h tag %0d in the write hold, 02 and 0 expected", flush_status, completed));
    bc_read(REG_STATUS, status);
    if (!status[STATUS_WRITE_HOLD]) fail($sformatf("STATUS %08h after start-up, write hold expected", status));

    begin_step("r41 resume and resend", 2_500.0);
    link_write(REG_RESUME, last_done);
    bc_read(REG_STATUS, status);
    if (status[STATUS_WRITE_HOLD]) fail($sformatf("STATUS %08h after RESUME", status));
    epoch_first_tag = last_done + 1;
    acked_upto      = last_done;
    for (int unsigned t = last_done + 1; t <= last; t++) host_resend(t);
    host_flush(completed);
    if (completed != last) fail($sformatf("FLUSH_DONE %0d after the resends, %0d expected", completed, last));

    begin_step("r41 read-back", 1_000.0);
    read_range(980, 22);
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Review row R47: FLUSH_DONE after power fail
  // ==========================================================================
  // After power fail a FLUSH is answered at once as refused, with the
  // completed tag as it stands, and a RELOCATE is not taken. The core is
  // then restarted with power back.
  task automatic case_r47_flush_status();
    logic [31:0] completed;
    logic [31:0] result;
    logic [31:0] last_done;
    logic [7:0]  flush_status;
    int unsigned first;
    real         deadline;

    begin_step("r47 setup", 2_500.0);
    set_flush_time(200);
    for (int i = 0; i < 6; i++) host_write(1006 + i);
    host_flush(last_done);

    begin_step("r47 power fail", 1_000.0);
    first = next_tag;
    set_flush_time(65535);
    for (int i = 0; i < 3; i++) host_write(1012 + i);
    wait_writes_sent(first, 3);
    #(5_000.0);
    power_fail_n = 1'b0;
    #(2_000.0);
    last_done = peer.completed_tag;
    peer.flush_with_status(completed, flush_status);
    if (flush_status != FLUSH_REFUSED || completed != last_done)
      fail($sformatf("FLUSH_DONE status %02h tag %0d after power fail, 01 and %0d expected", flush_status, completed,
                     last_done));
    peer.relocate(20'd3);
    deadline = $realtime + 50_000.0;
    while (peer.relocation_count == 0 && $realtime < deadline) #(1_000.0);
    if (peer.relocation_count == 0) begin
      fail("no RELOC_DONE 50 us after a RELOCATE sent after power fail");
    end else begin
      peer.get_relocation(result);
      if (result != 32'h0600_0003) fail($sformatf("RELOC_DONE %08h after power fail, 06000003 expected", result));
    end

    power_fail_n = 1'b1;
    restart_core("r47 after power fail");
    begin_step("r47 writes after the restart", 2_500.0);
    set_flush_time(200);
    for (int i = 0; i < 4; i++) host_write(1016 + i);
    host_flush(completed);
    read_range(1006, 14);
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  task automatic run_review_r_case(input string name, output bit found);
    found = 1'b1;
    case (name)
      "r42_flush_queue":  fork case_r42_flush_queue(); join
      "r41_resume":       fork case_r41_resume(); join
      "r47_flush_status": fork case_r47_flush_status(); join
      default:            found = 1'b0;
    endcase
  endtask
