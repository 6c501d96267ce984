// ============================================================================
// cases_degraded.svh : top-level cases of the degraded reads and member removal
// ============================================================================

  // ==========================================================================
  // Degraded reads
  // ==========================================================================
  // Blocks are written and completed, then two members leave one after the
  // other while reads are in flight. The two are the P and Q members of one
  // stripe holding blocks, and the first also holds slot 39 of the next
  // stripe. Reads in flight when a member leaves may answer RD_ERR, and
  // every block is then read back exactly with one and with two members
  // absent. No block is written after the first removal, because a stripe
  // holding a write to an absent member never commits until membership
  // handling is built.
  localparam int DEGRADED_FIRST  = 800;
  localparam int DEGRADED_BLOCKS = 40;

  // Reads of every block, timed from the first read to the last answer
  task automatic degraded_read_back(input string what, output real span_us);
    real started;
    begin_step(what, 3_000.0);
    started = $realtime;
    for (int i = 0; i < DEGRADED_BLOCKS; i++) host_read(DEGRADED_FIRST + i);
    wait_reads(2_500.0);
    span_us = ($realtime - started) / 1000.0;
    note($sformatf("%s: %0d blocks in %0.1f us, %0.1f MB/s", what, DEGRADED_BLOCKS, span_us,
                   DEGRADED_BLOCKS * 4096.0 / span_us));
  endtask

  // A member leaves after a few of a burst of reads, and reads of every
  // written block go on until MEMBER_FAILED shows it. A member is only found
  // failed by a command sent to it, so the check applies when one of the
  // written blocks, or a survivor that a degraded read of them needs, sits
  // on that member.
  task automatic degraded_remove(input int m);
    logic [31:0] value;
    real         deadline;
    bit          reached;
    reached = 1'b0;
    for (int unsigned t = next_tag - DEGRADED_BLOCKS; t < next_tag; t++)
      if (placed_member.exists(t) && (placed_member[t] == m || members_removed[placed_member[t]]))
        reached = 1'b1;
    begin_step($sformatf("removal of member %0d", m), 3_000.0);
    allow_read_errors = 1'b1;
    for (int i = 0; i < 20; i++) begin
      host_read(DEGRADED_FIRST + (7 * i + m) % DEGRADED_BLOCKS);
      if (i == 4) begin
        member_set_absent(m, 1'b1);
        note($sformatf("member %0d removed with reads in flight", m));
      end
    end
    wait_reads(2_500.0);
    deadline = $realtime + 1_000_000.0;
    value    = '0;
    while (!value[m] && $realtime < deadline) begin
      for (int i = 0; i < DEGRADED_BLOCKS; i++) host_read(DEGRADED_FIRST + i);
      wait_reads(1_000.0);
      bc_read(REG_FAILED, value);
    end
    if (!value[m] && reached)
      fail($sformatf("MEMBER_FAILED %04h does not show member %0d after its removal", value, m));
    if (!value[m] && !reached)
      note($sformatf("no written block is on member %0d, so no read reaches it and MEMBER_FAILED %04h may leave it out",
                     m, value));
    note($sformatf("MEMBER_FAILED %04h, %0d read errors so far", value, read_errors));
    allow_read_errors = 1'b0;
  endtask

  task automatic case_degraded();
    int          stripes [$];
    int          chosen;
    int          first;
    int          second;
    real         healthy_us;
    real         single_us;
    real         double_us;
    bit          holds [int];

    // A flush time near the pad time of a stripe seals nearly every write
    // alone, and 40 such stripes do not fit the 32-stripe test array.
    begin_step("degraded writes", 4_000.0);
    set_flush_time(300);
    for (int i = 0; i < DEGRADED_BLOCKS; i++) host_write(DEGRADED_FIRST + i);
    wait_completed(next_tag - 1, 3_500.0, "writes before the removals");

    // a stripe s holding blocks whose next stripe s + 1 holds blocks too:
    // P of s is member s mod 12 and slot 39 of s + 1 is on that member
    for (int unsigned t = next_tag - DEGRADED_BLOCKS; t < next_tag; t++)
      if (placed_stripe.exists(t)) holds[placed_stripe[t]] = 1'b1;
    foreach (holds[s]) stripes.push_back(s);
    chosen = -1;
    foreach (stripes[i]) if (chosen < 0 && holds.exists(stripes[i] + 1)) chosen = stripes[i];
    if (chosen < 0) begin
      fail($sformatf("no two stripes in a row hold the %0d blocks (%0d stripes)", DEGRADED_BLOCKS, stripes.size()));
      return;
    end
    first  = chosen % 12;
    second = (chosen + 1) % 12;
    note($sformatf("stripe %0d: P on member %0d, Q on member %0d, slot 39 of stripe %0d on member %0d", chosen,
                   first, second, chosen + 1, slot_member(chosen + 1, 39)));
    if (slot_member(chosen + 1, 39) != first) fail("the rotation puts slot 39 of the next stripe elsewhere");

    degraded_read_back("read-back, every member present", healthy_us);
    degraded_remove(first);
    degraded_read_back("read-back, one member absent", single_us);
    degraded_remove(second);
    degraded_read_back("read-back, two members absent", double_us);
    note($sformatf("read-back time %0.1f us with every member, %0.1f us with one absent, %0.1f us with two",
                   healthy_us, single_us, double_us));
    closing_checks(1'b1, 1'b1);
  endtask

  task automatic run_degraded_case(input string name, output bit found);
    found = 1'b1;
    case (name)
      "degraded": fork case_degraded(); join
      default:    found = 1'b0;
    endcase
  endtask
