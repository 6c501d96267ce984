// ============================================================================
// cases_mover.svh : top-level cases of the relocation
// ============================================================================

  // ==========================================================================
  // Moves and host writes at the placement interface
  // ==========================================================================
  // Every placed host block and move sets the block's newest location. While
  // a victim's blocks are tracked, a move answered after a host write of
  // the same block, or a host write placed after its move, is counted by
  // whether both went to the same stripe.
  typedef struct {
    int kind;
    int block;
    int stripe;
    int slot;
  } mover_proposal_t;

  localparam int HOST_THEN_MOVE_SAME  = 0;
  localparam int HOST_THEN_MOVE_OTHER = 1;
  localparam int MOVE_THEN_HOST_SAME  = 2;
  localparam int MOVE_THEN_HOST_OTHER = 3;

  mover_proposal_t mover_proposals [$];
  int  block_stripe [int];
  int  block_slot   [int];
  int  moves_placed_for  [int];
  int  moves_dropped_for [int];
  bit  tracked_block     [int];
  int  tracked_move      [int];
  int  tracked_host      [int];
  int  order_count [4] = '{0, 0, 0, 0};
  bit  fetch_seen        [int];
  bit  sealed_in_round   [int];
  int  moves_placed_total  = 0;
  int  moves_dropped_total = 0;
  int  pads_placed_total   = 0;
  int  timer_expiries      = 0;

  always @(posedge dut.clk_core) begin
    mover_proposal_t item;
    if (dut.core.rst) begin
      mover_proposals.delete();
    end else begin
      if (dut.core.commit.flush_timer_expired) timer_expiries++;
      if (dut.core.mover.fetch_valid && dut.core.mover.fetch_ready && dut.core.mover.fetch_by_block)
        fetch_seen[int'(dut.core.mover.fetch_block)] = 1'b1;
      if (dut.core.place_valid && dut.core.place_ready) begin
        item.kind   = int'(dut.core.place_kind);
        item.block  = int'(dut.core.place_block);
        item.stripe = int'(dut.core.stripe_index[dut.core.place_accumulator]);
        item.slot   = int'(dut.core.place_slot);
        mover_proposals.push_back(item);
      end
      if (dut.core.result_valid && mover_proposals.size() != 0) begin
        item = mover_proposals.pop_front();
        if (dut.core.result_seal) sealed_in_round[item.stripe] = 1'b1;
        if (item.kind == int'(ENTRY_RELOCATION)) begin
          if (dut.core.result_placed) begin
            moves_placed_total++;
            moves_placed_for[item.block] = moves_placed_for.exists(item.block) ? moves_placed_for[item.block] + 1 : 1;
            block_stripe[item.block] = item.stripe;
            block_slot[item.block]   = item.slot;
            if (tracked_block.exists(item.block)) begin
              if (tracked_host.exists(item.block))
                fail($sformatf("move of block %0d placed in stripe %0d after a host write of it in stripe %0d",
                               item.block, item.stripe, tracked_host[item.block]));
              tracked_move[item.block] = item.stripe;
            end
          end else begin
            moves_dropped_total++;
            moves_dropped_for[item.block] = moves_dropped_for.exists(item.block) ? moves_dropped_for[item.block] + 1 : 1;
            if (tracked_block.exists(item.block) && tracked_host.exists(item.block))
              order_count[tracked_host[item.block] == item.stripe ? HOST_THEN_MOVE_SAME : HOST_THEN_MOVE_OTHER]++;
          end
        end else if (item.kind == int'(ENTRY_PAD) && dut.core.result_placed) begin
          pads_placed_total++;
        end else if (item.kind == int'(ENTRY_HOST) && dut.core.result_placed) begin
          block_stripe[item.block] = item.stripe;
          block_slot[item.block]   = item.slot;
          if (tracked_block.exists(item.block)) begin
            if (tracked_move.exists(item.block))
              order_count[tracked_move[item.block] == item.stripe ? MOVE_THEN_HOST_SAME : MOVE_THEN_HOST_OTHER]++;
            tracked_host[item.block] = item.stripe;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  // The blocks of a range whose newest copy sits in a stripe, by slot
  function automatic void blocks_in_stripe(input int stripe, input int unsigned first, input int count,
                                           output int blocks [$]);
    blocks.delete();
    for (int slot = 0; slot < BLOCK_SLOTS; slot++)
      for (int b = int'(first); b < int'(first) + count; b++)
        if (block_stripe.exists(b) && block_stripe[b] == stripe && block_slot[b] == slot) blocks.push_back(b);
  endfunction

  // The stripe holding the most newest copies of the blocks first,
  // first + stride and so on, leaving out the stripes already used
  function automatic int fullest_stripe(input int unsigned first, input int count, input int stride,
                                        input bit used [int], output int found);
    int total [int];
    int best;
    best  = -1;
    found = 0;
    for (int b = int'(first); b < int'(first) + count * stride; b += stride)
      if (block_stripe.exists(b) && !used.exists(block_stripe[b]))
        total[block_stripe[b]] = total.exists(block_stripe[b]) ? total[block_stripe[b]] + 1 : 1;
    foreach (total[s])
      if (total[s] > found) begin
        best  = s;
        found = total[s];
      end
    return best;
  endfunction

  // FLUSH_DONE comes once the host writes are complete, which can be before
  // the stripes that took moves have committed. This waits until every
  // sealed stripe has retired, the newest is an acknowledged horizon's
  // carrier and no open stripe holds a slot, in two reads 50 us apart.
  task automatic wait_moves_settled(input real limit_us, input string what);
    longint sequence_next;
    longint horizon_now;
    longint acknowledged_now;
    real    deadline;
    int     calm;
    bit     open_empty;
    deadline = $realtime + limit_us * 1000.0;
    calm     = 0;
    while (calm < 2 && $realtime < deadline) begin
      bc_read48(REG_NEXT_SEQ, sequence_next);
      bc_read48(REG_HORIZON, horizon_now);
      bc_read48(REG_ACKNOWLEDGED, acknowledged_now);
      open_empty = 1'b1;
      for (int a = 0; a < ACCUMULATORS; a++) if (open_fill[a] != 0) open_empty = 1'b0;
      if (horizon_now == sequence_next - 1 && acknowledged_now == sequence_next - 2 && open_empty) calm++;
      else calm = 0;
      #(50_000.0);
    end
    if (calm < 2)
      fail($sformatf("%s: moves not settled within %0.0f us (NEXT_SEQ %0d, HORIZON %0d, ACKNOWLEDGED %0d)", what,
                     limit_us, sequence_next, horizon_now, acknowledged_now));
  endtask

  task automatic relocation_result(input int stripe, input logic [7:0] status, input string what);
    logic [31:0] result;
    real         deadline;
    deadline = $realtime + 3_000_000.0;
    // The inner fork keeps the disable away from the caller's other threads
    fork
      begin
        fork
          peer.get_relocation(result);
          while ($realtime < deadline) #(10_000.0);
        join_any
        disable fork;
      end
    join
    if ($realtime >= deadline) begin
      fail($sformatf("%s: no RELOC_DONE for stripe %0d within 3000 us", what, stripe));
    end else if (result != {status, 4'h0, 20'(stripe)}) begin
      fail($sformatf("%s: RELOC_DONE 0x%08h, expected stripe %0d status 0x%02h", what, result, stripe, status));
    end else begin
      note($sformatf("%s: RELOC_DONE for stripe %0d, status 0x%02h", what, stripe, status));
    end
  endtask

  // ==========================================================================
  // Host writes against moves of the same block
  // ==========================================================================
  // Each round names a victim and writes seven of its blocks again, chosen
  // by the mover's fetch order. A move is placed about one member read after
  // its fetch, so a host write sent at an earlier fetch is placed before the
  // move. The first three blocks fetched are written once their moves are
  // placed, the second of them only once its move's stripe has sealed. Three
  // of the last are written when the fetch one, three or eight places before
  // theirs is seen. The last block fetched is written twelve fetches ahead,
  // and once it is placed a FLUSH pads its stripe, so its move must go to
  // another stripe. It is not written at the RELOCATE, because its fetch
  // must come before the padded stripe retires, or the fetch answers stale
  // and no move is offered. Rounds go on until each order has met both the
  // same stripe and another one.
  localparam int unsigned ORDER_FIRST = 100;
  localparam int          ORDER_COUNT = 120;
  localparam int          ORDER_AHEAD = 12;

  bit order_victims [int];

  // The blocks of a victim, given by slot, in fetch order: the first chunk
  // after the previous fetch's chunk that holds a pending slot, starting
  // after chunk 9, and the lowest pending page of that chunk
  function automatic void blocks_in_fetch_order(input int blocks [$], output int order [$]);
    int at_slot [int];
    int chunk;
    bit found;
    order.delete();
    foreach (blocks[i]) at_slot[block_slot[blocks[i]]] = blocks[i];
    chunk = 9;
    while (at_slot.size() != 0) begin
      found = 1'b0;
      for (int step = 1; step <= 10 && !found; step++)
        for (int page = 0; page < 4 && !found; page++)
          if (at_slot.exists(4 * ((chunk + step) % 10) + page)) begin
            chunk = (chunk + step) % 10;
            order.push_back(at_slot[4 * chunk + page]);
            at_slot.delete(4 * chunk + page);
            found = 1'b1;
          end
    end
  endfunction

  task automatic order_writes();
    logic [31:0] completed;
    begin_step("writes for the victims", 4_000.0);
    moves_requested = 1'b1;
    for (int i = 0; i < ORDER_COUNT; i++) host_write(ORDER_FIRST + i);
    host_flush(completed);
  endtask

  task automatic order_round(input int round, output bit named);
    logic [31:0] completed;
    int          victim;
    int          found;
    int          blocks [$];
    int          order [$];
    int          last;
    bit          victim_done;

    named  = 1'b0;
    victim = fullest_stripe(ORDER_FIRST, ORDER_COUNT, 1, order_victims, found);
    if (victim < 0 || found < 8) begin
      fail($sformatf("round %0d: no stripe holds eight blocks of the range", round));
      return;
    end
    named = 1'b1;
    order_victims[victim] = 1'b1;
    blocks_in_stripe(victim, ORDER_FIRST, ORDER_COUNT, blocks);
    blocks_in_fetch_order(blocks, order);
    last = order.size() - 1;
    begin_step($sformatf("round %0d, victim %0d with %0d blocks", round, victim, blocks.size()), 4_000.0);
    tracked_block.delete();
    tracked_move.delete();
    tracked_host.delete();
    fetch_seen.delete();
    sealed_in_round.delete();
    foreach (blocks[i]) tracked_block[blocks[i]] = 1'b1;

    victim_done = 1'b0;
    peer.relocate(20'(victim));
    fork
      begin
        relocation_result(victim, 8'h00, $sformatf("round %0d", round));
        victim_done = 1'b1;
      end

      // Move then host
      begin
        for (int i = 0; i < 3; i++) begin
          if (i == 1)
            while (!(tracked_move.exists(order[i]) && sealed_in_round.exists(tracked_move[order[i]])) &&
                   !victim_done)
              #(100.0);
          else
            while (!tracked_move.exists(order[i]) && !victim_done) #(100.0);
          if (tracked_move.exists(order[i])) host_write(order[i]);
        end
      end

      // Host then move, near fetches
      begin
        int gap [3] = '{1, 3, 8};
        for (int i = 2; i >= 0; i--) begin
          int target;
          int trigger;
          target  = last - 3 + i;
          trigger = (target - gap[i] > 2) ? target - gap[i] : 3;
          while (!fetch_seen.exists(order[trigger]) && !victim_done) #(100.0);
          if (!victim_done) host_write(order[target]);
        end
      end

      // Host then move, padded stripe
      begin
        logic [31:0] flushed;
        int          trigger;
        trigger = (last - ORDER_AHEAD > 2) ? last - ORDER_AHEAD : 3;
        while (!fetch_seen.exists(order[trigger]) && !victim_done) #(100.0);
        if (!victim_done) begin
          host_write(order[last]);
          while (!tracked_host.exists(order[last])) #(100.0);
          host_flush(flushed);
        end
      end
    join
    host_flush(completed);
    note($sformatf("after round %0d: host then move %0d same stripe, %0d other; move then host %0d same, %0d other",
                   round, order_count[HOST_THEN_MOVE_SAME], order_count[HOST_THEN_MOVE_OTHER],
                   order_count[MOVE_THEN_HOST_SAME], order_count[MOVE_THEN_HOST_OTHER]));
  endtask

  task automatic case_move_order();
    int rounds;
    bit named;
    bit reached;

    order_writes();
    rounds  = 0;
    reached = 1'b0;
    while (!reached && rounds < 4) begin
      order_round(rounds, named);
      if (!named) break;
      reached = order_count[0] > 0 && order_count[1] > 0 && order_count[2] > 0 && order_count[3] > 0;
      rounds++;
    end
    tracked_block.delete();
    if (!reached)
      fail($sformatf("after %0d rounds: host then move %0d same stripe, %0d other; move then host %0d same, %0d other; each must occur",
                     rounds, order_count[HOST_THEN_MOVE_SAME], order_count[HOST_THEN_MOVE_OTHER],
                     order_count[MOVE_THEN_HOST_SAME], order_count[MOVE_THEN_HOST_OTHER]));

    begin_step("read-back after the moves", 6_000.0);
    wait_moves_settled(2_000.0, "before the read-back");
    read_range(ORDER_FIRST, ORDER_COUNT);
    note($sformatf("%0d moves placed and %0d dropped in all", moves_placed_total, moves_dropped_total));
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // One victim named twice
  // ==========================================================================
  // The second pass runs while the first pass's moves are placed and not
  // yet retired, so the block index drops every move it offers.
  localparam int unsigned TWICE_FIRST = 300;
  localparam int          TWICE_COUNT = 60;

  task automatic case_victim_twice();
    logic [31:0] completed;
    bit          used [int];
    int          victim;
    int          found;
    int          blocks [$];
    int          dropped;
    int          once;

    begin_step("writes for the victim", 3_000.0);
    moves_requested = 1'b1;
    for (int i = 0; i < TWICE_COUNT; i++) host_write(TWICE_FIRST + i);
    host_flush(completed);
    victim = fullest_stripe(TWICE_FIRST, TWICE_COUNT, 1, used, found);
    blocks_in_stripe(victim, TWICE_FIRST, TWICE_COUNT, blocks);
    foreach (blocks[i]) begin
      moves_placed_for.delete(blocks[i]);
      moves_dropped_for.delete(blocks[i]);
    end

    begin_step($sformatf("victim %0d with %0d blocks named twice", victim, blocks.size()), 4_000.0);
    peer.relocate(20'(victim));
    peer.relocate(20'(victim));
    relocation_result(victim, 8'h00, "first naming");
    relocation_result(victim, 8'h00, "second naming");
    host_flush(completed);

    dropped = 0;
    once    = 0;
    foreach (blocks[i]) begin
      if (!moves_placed_for.exists(blocks[i]) || moves_placed_for[blocks[i]] != 1)
        fail($sformatf("block %0d of the victim was moved %0d times, once expected", blocks[i],
                       moves_placed_for.exists(blocks[i]) ? moves_placed_for[blocks[i]] : 0));
      else
        once++;
      if (moves_dropped_for.exists(blocks[i])) dropped += moves_dropped_for[blocks[i]];
    end
    note($sformatf("victim named twice: %0d of %0d blocks moved once, %0d moves of the second pass dropped at placement",
                   once, blocks.size(), dropped));

    begin_step("read-back after the moves", 5_000.0);
    wait_moves_settled(2_000.0, "before the read-back");
    read_range(TWICE_FIRST, TWICE_COUNT);
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Space low released by moves
  // ==========================================================================
  // 390 blocks fill ten stripes and every second one is written again, so
  // those stripes keep about half their blocks. New blocks then go in until
  // host writes stall on the reserve. Five half-empty victims named in one
  // batch, one moving and four queued, free five stripes for about three,
  // and the writes waiting for space must then complete.
  localparam int unsigned SPACE_SPARSE = 390;

  bit space_writer_done = 1'b0;
  int space_written     = 0;

  // With flush_us at zero the flush timer keeps its default of 1,000 us, so
  // the moves into relocation-only stripes must restart it
  task automatic case_move_space(input int flush_us);
    logic [31:0] completed;
    logic [31:0] status;
    bit          used [int];
    int          victims [$];
    int          found;
    int          stripe;
    real         stall_start;
    bit          stalled;
    int unsigned next_block;
    int          sent_at_stall;
    int          pads_before;
    int          expiries_before;

    begin_step("sparse stripes", 12_000.0);
    moves_requested = 1'b1;
    if (flush_us != 0) set_flush_time(flush_us);
    for (int b = 0; b < int'(SPACE_SPARSE); b++) host_write(b);
    for (int b = 0; b < int'(SPACE_SPARSE); b += 2) host_write(b);
    host_flush(completed);

    // New blocks until host writes wait on the reserve for 200 us
    begin_step("fill until space low", 15_000.0);
    next_block  = SPACE_SPARSE;
    stalled     = 1'b0;
    stall_start = 0.0;
    fork
      begin
        while (!stalled && next_block < `TB_TABLE_BLOCKS) begin
          host_write(next_block);
          next_block++;
        end
        space_writer_done = 1'b1;
      end
      begin
        while (!stalled && !space_writer_done) begin
          #(5_000.0);
          if (!dut.core.host_stall)                 stall_start = $realtime;
          else if ($realtime - stall_start > 200_000.0) stalled = 1'b1;
        end
      end
    join_any
    if (!stalled) begin
      fail($sformatf("host writes never stalled on the reserve after %0d new blocks", next_block - SPACE_SPARSE));
      return;
    end
    sent_at_stall = int'(next_tag) - 1;
    bc_read(REG_STATUS, status);
    note($sformatf("space low after %0d new blocks, FREE_COUNT %0d, STATUS %08h", next_block - SPACE_SPARSE,
                   dut.core.free_count, status));

    // Five victims in one batch, the stripes holding the most blocks that
    // were not written again (the odd ones of the sparse range)
    begin_step("moves while host writes wait", 15_000.0);
    for (int i = 0; i < 5; i++) begin
      stripe = fullest_stripe(1, SPACE_SPARSE / 2, 2, used, found);
      if (stripe < 0) break;
      used[stripe] = 1'b1;
      victims.push_back(stripe);
      note($sformatf("victim %0d holds %0d live blocks", stripe, found));
    end
    pads_before     = pads_placed_total;
    expiries_before = timer_expiries;
    foreach (victims[i]) peer.relocate(20'(victims[i]));
    foreach (victims[i]) relocation_result(victims[i], 8'h00, $sformatf("victim %0d", i));
    note($sformatf("while the victims were moved: %0d pads placed, %0d flush timer expiries, FREE_COUNT %0d",
                   pads_placed_total - pads_before, timer_expiries - expiries_before, dut.core.free_count));

    // The writes waiting for space complete once the victims are freed
    begin_step("writes resume", 12_000.0);
    host_flush(completed);
    while (!space_writer_done) #(1_000.0);
    wait_completed(next_tag - 1, 8_000.0, "writes held by space low");
    if (dut.core.host_stall) fail("host writes still stall after the victims were moved");
    note($sformatf("%0d writes sent before the stall, %0d in all, FREE_COUNT %0d", sent_at_stall, next_tag - 1,
                   dut.core.free_count));

    begin_step("read-back", 10_000.0);
    wait_moves_settled(2_000.0, "before the read-back");
    for (int b = 0; b < int'(next_block); b += 4) host_read(b);
    wait_reads(8_000.0);
    closing_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Moved blocks after a restart
  // ==========================================================================
  // Alone in its run, the case first moves a victim of its own with the
  // first round of move_order, host writes during the moves included.
  task automatic case_move_restart();
    bit named;
    if (part_index == 0) begin
      order_writes();
      order_round(0, named);
      tracked_block.delete();
      begin_step("moves settled before the restart", 3_000.0);
      wait_moves_settled(2_000.0, "before the restart");
      note($sformatf("%0d moves placed and %0d dropped before the restart", moves_placed_total,
                     moves_dropped_total));
    end
    restart_core("moved blocks");
    begin_step("read-back of moved blocks after the restart", 4_000.0);
    read_range(ORDER_FIRST, ORDER_COUNT);
    closing_checks(1'b0, 1'b1);
  endtask

  task automatic run_mover_case(input string name, output bit found);
    found = 1'b1;
    case (name)
      "move_order":   fork case_move_order(); join
      "victim_twice": fork case_victim_twice(); join
      "move_space":   fork case_move_space(5_000); join
      "move_space_timer": fork case_move_space(0); join
      "move_restart": fork case_move_restart(); join
      default:        found = 1'b0;
    endcase
  endtask
