// ============================================================================
// cases_startup_reset.svh : mem reset at each step of start-up
// ============================================================================

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int  STARTUP_BLOCKS      = 64;
  localparam real STARTUP_WRITE_GAP   = 2_000.0;
  // Bound on a start-up cut by a mem reset, from the reset: a full start-up
  // (2,242 us left alone) with a second identification of the members
  localparam real STARTUP_CUT_US      = 3_000.0;
  // Bound on a start-up after a cut one, from the core reset. A cut carrier
  // or reseal leaves a second stale stripe, so it can take one more reseal
  // (about 500 us) than the 2,242 us of a start-up left alone.
  localparam real STARTUP_AGAIN_US    = 3_500.0;
  // Bound on reaching the step of a point, from the core reset
  localparam real STARTUP_REACH_US    = 2_600.0;
  // An image stopped as after power fail seals nothing for this long
  localparam real STARTUP_STOPPED_US  = 200.0;

  // How the mem reset of a point is placed
  typedef enum int {
    PLACE_DELAY,
    PLACE_STEP,
    PLACE_CORE_RESET
  } startup_place_t;

  // Start-up steps that a probe can see, by the Initialization list of the
  // commit engine
  typedef enum int {
    INIT_INDEX_CLEAR,
    INIT_RECORD_READS,
    INIT_RECORD_SECOND,
    INIT_TABLE_CLEAR,
    INIT_PASS_ONE,
    INIT_PASS_TWO,
    INIT_LAST_SCAN,
    INIT_CARRIER,
    INIT_RESEAL,
    INIT_FINAL,
    INIT_NONE
  } startup_step_t;

  typedef struct {
    string          name;
    startup_place_t place;
    startup_step_t  step;
    real            offset_us;
    int unsigned    seed;
  } startup_point_t;

  // ==========================================================================
  // Start-up state
  // ==========================================================================
  function automatic string startup_step_name(input startup_step_t which);
    case (which)
      INIT_INDEX_CLEAR:   return "block index clear (step 1)";
      INIT_RECORD_READS:  return "record reads (step 2, start-up step 1)";
      INIT_RECORD_SECOND: return "second record pass (step 2, start-up step 1)";
      INIT_TABLE_CLEAR:   return "table clear (step 3)";
      INIT_PASS_ONE:      return "pass one (step 4)";
      INIT_PASS_TWO:      return "pass two (step 5)";
      INIT_LAST_SCAN:     return "last scan (step 6)";
      INIT_CARRIER:       return "start-up carrier (step 8)";
      INIT_RESEAL:        return "reseals (step 9)";
      INIT_FINAL:         return "last carrier (step 10)";
      default:            return "no step";
    endcase
  endfunction

  function automatic bit startup_in_step(input startup_step_t which);
    string rebuild_state;
    string phase;
    string record_step;
    if (dut.rst_core || dut.core.startup_done) return 1'b0;
    rebuild_state = dut.core.commit.rebuild.state.name();
    phase         = dut.core.commit.phase.name();
    record_step   = dut.core.membership_unit.step.name();
    case (which)
      INIT_INDEX_CLEAR:   return !dut.core.commit.block_index.ready && phase == "PHASE_FORMAT";
      INIT_RECORD_READS:  return record_step == "STEP_ISSUE" || record_step == "STEP_COLLECT";
      INIT_RECORD_SECOND: return (record_step == "STEP_ISSUE" || record_step == "STEP_COLLECT") &&
                                 dut.core.membership_unit.second_pass;
      INIT_TABLE_CLEAR:   return rebuild_state == "REBUILD_TABLE" || rebuild_state == "REBUILD_RECORDS";
      INIT_PASS_ONE:      return rebuild_state == "REBUILD_PASS_ONE";
      INIT_PASS_TWO:      return rebuild_state == "REBUILD_PASS_TWO";
      INIT_LAST_SCAN:     return rebuild_state == "REBUILD_RING";
      INIT_CARRIER:       return phase == "PHASE_CARRIER" || phase == "PHASE_CARRIER_WAIT";
      INIT_RESEAL:        return phase == "PHASE_RESEAL" || phase == "PHASE_RESEAL_WAIT";
      INIT_FINAL:         return phase == "PHASE_FINAL" || phase == "PHASE_FINAL_WAIT";
      default:            return 1'b0;
    endcase
  endfunction

  function automatic string startup_state_text();
    return $sformatf("membership %s, rebuild %s (fault %b), phase %s, block index %s, array_lost %b",
                     dut.core.membership_unit.step.name(), dut.core.commit.rebuild.state.name(),
                     dut.core.commit.rebuild.fault, dut.core.commit.phase.name(),
                     dut.core.commit.block_index.ready ? "ready" : "busy", dut.core.membership_unit.array_lost);
  endfunction

  // Start-up trace with +tb_debug_startup
  bit  debug_startup     = 1'b0;
  real startup_reference = 0.0;
  initial debug_startup = $test$plusargs("tb_debug_startup") != 0;

  always @(dut.core.commit.rebuild.state or dut.core.commit.phase or dut.core.membership_unit.step or
           dut.core.membership_unit.second_pass)
    if (debug_startup)
      note($sformatf("trace: %0.1f us after the core reset request: %s", ($realtime - startup_reference) / 1000.0,
                     startup_state_text()));

  // ==========================================================================
  // Member page writes outstanding
  // ==========================================================================
  // A data page write is one taken at a member's command port below the
  // reserved chunk and not yet answered. The members answer in order, and
  // their answers are dropped by a core reset, so the count clears with it.
  bit        startup_watch    = 1'b0;
  int        page_writes_open [ARRAY_MEMBERS];
  bit        page_write_tag   [ARRAY_MEMBERS][int];
  bit [11:0] page_writes_cut  = '0;
  bit        mem_reset_seen   = 1'b0;
  string     mem_reset_state  = "";
  real       mem_reset_time   = 0.0;
  bit        mem_reset_in_step = 1'b0;
  startup_step_t mem_reset_step = INIT_NONE;

  always @(posedge dut.clk_core)
    if (startup_watch) for (int m = 0; m < ARRAY_MEMBERS; m++) begin
      if (dut.rst_core || dut.rst_mem) begin
        page_writes_open[m] = 0;
        page_write_tag[m].delete();
      end else begin
        if (dut.member_cmd_valid[m] && dut.member_cmd_ready[m] && dut.member_cmd[m].op == MEMBER_WRITE &&
            longint'(dut.member_cmd[m].sector) < RECORD_SECTOR) begin
          page_write_tag[m][int'(dut.member_cmd[m].tag)] = 1'b1;
          page_writes_open[m]++;
        end
        if (dut.member_done_valid[m] && dut.member_done[m].op == MEMBER_WRITE &&
            page_write_tag[m].exists(int'(dut.member_done[m].tag))) begin
          page_write_tag[m].delete(int'(dut.member_done[m].tag));
          page_writes_open[m]--;
        end
      end
    end

  always @(posedge dut.rst_mem) begin
    page_writes_cut = '0;
    for (int m = 0; m < ARRAY_MEMBERS; m++) page_writes_cut[m] = page_writes_open[m] != 0;
    mem_reset_seen    = 1'b1;
    mem_reset_time    = $realtime;
    mem_reset_state   = startup_state_text();
    mem_reset_in_step = startup_in_step(mem_reset_step);
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  int unsigned startup_random = 1;

  function automatic int unsigned startup_next(input int unsigned range);
    startup_random ^= startup_random << 13;
    startup_random ^= startup_random >> 17;
    startup_random ^= startup_random << 5;
    return startup_random % range;
  endfunction

  // Random writes of blocks below 64 with reads among them, then a FLUSH
  // that must cover them all
  task automatic startup_traffic(input string what);
    logic [31:0] completed;
    int          count;
    begin_step({what, " traffic"}, 3_000.0);
    count = 25 + int'(startup_next(26));
    for (int i = 0; i < count; i++) begin
      host_write(startup_next(STARTUP_BLOCKS));
      if (startup_next(3) == 0) host_read(startup_next(STARTUP_BLOCKS));
      #(STARTUP_WRITE_GAP);
    end
    host_flush(completed);
    wait_reads(500.0);
    note($sformatf("%0d writes flushed, completed tag %0d", count, completed));
  endtask

  // A point that follows a failed one writes every block again, so that
  // its own read-back answers for its own mem reset alone. The blocks that
  // the earlier point lost are still acknowledged with their old tags until
  // the flush, so the durability check waits for it.
  task automatic startup_refresh();
    logic [31:0] completed;
    begin_step("refresh after a failed point", 3_000.0);
    note("an earlier point failed, every block below 64 is written again");
    durability_each = 1'b0;
    for (int b = 0; b < STARTUP_BLOCKS; b++) begin
      host_write(b);
      #(STARTUP_WRITE_GAP);
    end
    host_flush(completed);
    durability_each = 1'b1;
    durability_check("refresh flushed");
  endtask

  task automatic startup_core_reset(input string why);
    quiesce();
    hold_traffic = 1'b0;
    ref_sb_power_cut();
    orphan_outstanding_reads();
    startup_reference = $realtime;
    link_write(REG_CONTROL, 32'(1) << RESET_CORE);
    note($sformatf("core reset requested over the link: %s", why));
  endtask

  task automatic startup_wait_running(input real limit_us, output bit running);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (!dut.core.startup_done && $realtime < deadline) #(1_000.0);
    running = dut.core.startup_done;
  endtask

  // ==========================================================================
  // One point
  // ==========================================================================
  task automatic startup_point(input startup_point_t point);
    logic [31:0]  value;
    longint       seq_before;
    longint       seq_after;
    real          deadline;
    real          request_at;
    bit           reached;
    bit           running;
    int unsigned  blocks [$];

    startup_random = point.seed;
    startup_watch  = 1'b1;
    if (errors != 0) startup_refresh();
    startup_traffic(point.name);

    // core reset 50 to 150 us after the flush
    begin_step("core reset", 1_000.0);
    #((50.0 + real'(startup_next(101))) * 1000.0);
    startup_core_reset("start-up under test");
    deadline = $realtime + 20_000.0;
    while (dut.core.startup_done && $realtime < deadline) #(200.0);
    if (dut.core.startup_done) begin
      fail("start-up done did not clear within 20 us of the core reset request");
      return;
    end

    // mem reset at the point
    begin_step("mem reset placement", STARTUP_REACH_US + 500.0);
    mem_reset_seen = 1'b0;
    mem_reset_step = point.step;
    reached        = 1'b1;
    case (point.place)
      PLACE_DELAY: begin
        #(startup_reference + point.offset_us * 1000.0 - $realtime);
      end
      PLACE_CORE_RESET: begin
        wait (!dut.rst_core);
      end
      default: begin
        deadline = startup_reference + STARTUP_REACH_US * 1000.0;
        while (!startup_in_step(point.step) && !dut.core.startup_done && $realtime < deadline) #(100.0);
        reached = startup_in_step(point.step);
        if (reached) #(point.offset_us * 1000.0);
      end
    endcase
    if (!reached) begin
      fail($sformatf("%s was never reached, start-up state: %s", startup_step_name(point.step),
                     startup_state_text()));
    end else begin
      request_at = $realtime;
      bc_write(REG_CONTROL, 32'(1) << RESET_MEM);
      deadline = $realtime + 100_000.0;
      while (!mem_reset_seen && $realtime < deadline) #(100.0);
      if (!mem_reset_seen) fail("the mem reset never reached its domain");
      note($sformatf("mem reset %0.1f us after the core reset request (board write started at %0.1f us), %s, page writes outstanding %03h",
                     (mem_reset_time - startup_reference) / 1000.0, (request_at - startup_reference) / 1000.0,
                     mem_reset_state, page_writes_cut));
      if (point.place != PLACE_DELAY && !mem_reset_in_step)
        fail($sformatf("the mem reset came outside %s: %s", startup_step_name(point.step), mem_reset_state));
    end

    // Specification, Resets, mem row: the members identify again and the
    // array is kept, so start-up ends by itself. A page write that the
    // reset cuts instead stops the image with array_lost until a core reset.
    begin_step("start-up after the mem reset", STARTUP_CUT_US + STARTUP_AGAIN_US + 1_000.0);
    deadline = $realtime + STARTUP_CUT_US * 1000.0;
    while (!dut.core.startup_done && !dut.core.membership_unit.array_lost && $realtime < deadline) #(1_000.0);
    if (!dut.core.startup_done && dut.core.membership_unit.array_lost) begin
      if (page_writes_cut == '0)
        fail($sformatf("array_lost after a mem reset with no member page write outstanding: %s", startup_state_text()));
      else
        note($sformatf("page writes on members %03h cut, the image stopped with array_lost", page_writes_cut));
      bc_read48(REG_NEXT_SEQ, seq_before);
      #(STARTUP_STOPPED_US * 1000.0);
      bc_read48(REG_NEXT_SEQ, seq_after);
      if (seq_after != seq_before || dut.core.startup_done)
        fail($sformatf("with array_lost NEXT_SEQ moved from %0d to %0d, start-up done %b", seq_before, seq_after,
                       dut.core.startup_done));
      startup_core_reset("array_lost after the cut page write");
      startup_wait_running(STARTUP_AGAIN_US, running);
      if (!running) begin
        fail($sformatf("start-up not done %0.0f us after the core reset that follows array_lost: %s",
                       STARTUP_AGAIN_US, startup_state_text()));
        return;
      end
    end else if (!dut.core.startup_done) begin
      bc_read(REG_PRESENT, value);
      fail($sformatf("start-up not done %0.0f us after the mem reset, MEMBER_PRESENT %04h, %s", STARTUP_CUT_US,
                     value, startup_state_text()));
      // a core reset brings the sled back for the read-back and later points
      startup_core_reset("recovery from the stalled start-up");
      startup_wait_running(STARTUP_AGAIN_US, running);
      if (!running) begin
        fail($sformatf("start-up not done %0.0f us after the recovery core reset: %s", STARTUP_AGAIN_US,
                       startup_state_text()));
        return;
      end
    end
    wait_status(STATUS_STARTUP, 1'b1, 100.0, "STATUS after start-up");
    note($sformatf("start-up done %0.1f us after the core reset request", (($realtime - startup_reference) / 1000.0)));
    void'(ref_sb_start_up());
    epoch_first_tag = next_tag;
    acked_upto      = next_tag - 1;
    resume_writes(point.name);

    // Every completed write reads back exactly, with no member out
    // (Failures and limits: a summary on an absent member is solved from
    // the survivors)
    begin_step("read-back", 2_000.0);
    bc_read(REG_FAILED, value);
    if (value != 32'h0) fail($sformatf("MEMBER_FAILED %04h after the mem reset", value));
    bc_read(REG_PRESENT, value);
    if (value != ALL_MEMBERS) fail($sformatf("MEMBER_PRESENT %04h after start-up", value));
    for (int b = 0; b < STARTUP_BLOCKS; b++) blocks.push_back(b);
    foreach (blocks[i]) host_read(blocks[i]);
    wait_reads(1_500.0);
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Points
  // ==========================================================================
  // Step points sit an offset into their step, found by the probe, and the
  // delay points are the fault's own times after the core reset request.
  function automatic bit startup_point_named(input string name, output startup_point_t point);
    point.name      = name;
    point.place     = PLACE_STEP;
    point.step      = INIT_NONE;
    point.offset_us = 0.0;
    point.seed      = 32'h5EED_0000;
    case (name)
      "startup_mem_reset_index_clear":   begin point.place = PLACE_CORE_RESET; point.step = INIT_INDEX_CLEAR; end
      "startup_mem_reset_record_reads":  begin point.step = INIT_RECORD_READS;  point.offset_us = 50.0;  end
      "startup_mem_reset_record_second": begin point.step = INIT_RECORD_SECOND; point.offset_us = 50.0;  end
      "startup_mem_reset_table_clear":   begin point.step = INIT_TABLE_CLEAR;   point.offset_us = 1.0;  end
      "startup_mem_reset_pass_one":      begin point.step = INIT_PASS_ONE;      point.offset_us = 100.0; end
      "startup_mem_reset_pass_two":      begin point.step = INIT_PASS_TWO;      point.offset_us = 30.0; end
      "startup_mem_reset_last_scan":     begin point.step = INIT_LAST_SCAN;     point.offset_us = 1.0;  end
      "startup_mem_reset_carrier":       begin point.step = INIT_CARRIER;       point.offset_us = 250.0; end
      "startup_mem_reset_reseal":        begin point.step = INIT_RESEAL;        point.offset_us = 250.0; end
      "startup_mem_reset_final":         begin point.step = INIT_FINAL;         point.offset_us = 250.0; end
      "startup_mem_reset_378us":         begin point.place = PLACE_DELAY; point.offset_us = 378.0;   end
      "startup_mem_reset_571us":         begin point.place = PLACE_DELAY; point.offset_us = 571.0;   end
      "startup_mem_reset_790us":         begin point.place = PLACE_DELAY; point.offset_us = 790.0;   end
      "startup_mem_reset_1453us":        begin point.place = PLACE_DELAY; point.offset_us = 1_453.0; end
      default: return 1'b0;
    endcase
    for (int i = 0; i < name.len(); i++) point.seed = point.seed * 31 + int'(name[i]);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  task automatic run_startup_reset_case(input string name, output bit found);
    startup_point_t point;
    found = startup_point_named(name, point);
    if (found) fork startup_point(point); join
  endtask
