// ============================================================================
// rate_traffic.svh : paced host writes, reads and relocation requests
// ============================================================================

  // ==========================================================================
  // Block contents
  // ==========================================================================
  // Every word names its block, write tag and word index, so a read is
  // checked without a reference model.
  localparam logic [7:0] DATA_MARK = 8'hB5;

  function automatic logic [63:0] data_word(input int unsigned block, input int unsigned tag, input int word);
    return {DATA_MARK, 3'b000, 20'(block), 24'(tag), 9'(word)};
  endfunction

  // ==========================================================================
  // Host state
  // ==========================================================================
  int unsigned next_tag          = 1;
  int unsigned block_of_tag [$];
  int unsigned newest_tag   [int unsigned];
  int unsigned acked_tag    [int unsigned];
  int unsigned acked_blocks [$];
  int unsigned acked_upto        = 0;

  int unsigned next_read_tag     = 32'h8000_0001;
  int unsigned read_block_of [int unsigned];
  int unsigned read_floor    [int unsigned];
  real         read_issued   [int unsigned];
  int          reads_outstanding = 0;
  bit          read_in_window [int unsigned];
  bit          window_open       = 1'b0;
  longint      window_reads      = 0;
  longint      window_reads_back = 0;

  // Counts since power-on, read at the window edges
  longint      writes_sent       = 0;
  longint      reads_sent        = 0;
  longint      reads_returned    = 0;
  longint      read_errors       = 0;
  longint      host_placed       = 0;
  longint      moves_placed      = 0;
  longint      pads_placed       = 0;
  longint      seals             = 0;
  longint      relocations_sent  = 0;
  longint      victim_blocks     = 0;
  longint      moves_retired     = 0;
  longint      host_retired      = 0;
  longint      mover_pages       = 0;
  longint      mover_summaries   = 0;
  longint      mover_fetches     = 0;
  real         mover_fetch_time  = 0.0;
  real         relocation_owed   = 0.0;
  longint      relocation_status [int unsigned];
  real         read_latency_sum  = 0.0;
  real         read_latency_max  = 0.0;
  real         write_lag_max     = 0.0;
  real         read_lag_max      = 0.0;

  // Completion instants, for a rate measured between two of them
  real         completion_time [$];
  int unsigned completion_tag  [$];

  bit          traffic_on        = 1'b0;
  bit          reads_on          = 1'b0;
  real         reads_started     = 0.0;

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  task automatic bring_up();
    logic [31:0] value;
    real         deadline;
    phase = "bring-up";
    peer.set_kinds_pass(1'b1);
    peer.set_turnaround(time'(turnaround_ns));
    deadline = bring_up_us * 1000.0;
    while (!(peer.link_up && dut.core.startup_done) && $realtime < deadline) #(1_000.0);
    if (!peer.link_up) fail($sformatf("link not up after %0.0f us", bring_up_us));
    if (!dut.core.startup_done) fail($sformatf("start-up not done after %0.0f us", bring_up_us));
    if (errors != 0) return;
    note($sformatf("start-up done by %0.0f us", $realtime / 1000.0));
    peer.reg_read(REG_ID, value);
    if (value != IMAGE_ID) fail($sformatf("ID over the link reads %08h", value));

    // writes are held after every start until RESUME names the last completed tag
    peer.reg_write(REG_RESUME, 32'(next_tag - 1));
    peer.reg_read(REG_STATUS, value);
    if (value[6]) fail($sformatf("STATUS %08h after RESUME, write hold still set", value));

    // flush timer, left at its reset value unless +flush_time_us is given
    if (flush_time_us > 0) begin
      peer.reg_write(REG_FLUSH_TIME, 32'(flush_time_us));
      peer.reg_read(REG_FLUSH_TIME, value);
      if (value != 32'(flush_time_us)) fail($sformatf("FLUSH_TIME reads %0d after a write of %0d", value, flush_time_us));
      else note($sformatf("flush timer set to %0d us", flush_time_us));
    end
    if (dut.member_present != 13'(ALL_MEMBERS))
      fail($sformatf("members present %04h, all thirteen are fitted", dut.member_present));
    if (sum_of(device_faults) != 0) fail($sformatf("the eMMC models saw %0d faults in bring-up", sum_of(device_faults)));
    note($sformatf("sled ready, %0d stripes, free count %0d", STRIPE_COUNT, dut.core.free_count));
  endtask

  // ==========================================================================
  // Placements and seals
  // ==========================================================================
  // Proposals are answered in order, so a result belongs to the oldest one
  // still waiting. The stripe of every block's live copy is followed through
  // host writes and moves, so a victim's live count is known.
  int          proposal_kind   [$];
  int unsigned proposal_tag    [$];
  int unsigned proposal_block  [$];
  int          proposal_stripe [$];
  int          copy_stripe     [int unsigned];
  int unsigned tag_stripe      [int unsigned];
  int          stripe_live     [int];
  bit          stripe_sealed   [int];
  longint      stripe_order    [int];
  longint      retired_order   = 0;
  real         seal_times      [$];

  function automatic void move_copy(input int unsigned block, input int stripe);
    if (copy_stripe.exists(block) && stripe_live.exists(copy_stripe[block]) && stripe_live[copy_stripe[block]] > 0)
      stripe_live[copy_stripe[block]]--;
    copy_stripe[block] = stripe;
    if (!stripe_live.exists(stripe)) stripe_live[stripe] = 0;
    stripe_live[stripe]++;
  endfunction

  always @(posedge dut.clk_core) begin
    int          kind;
    int unsigned tag;
    int unsigned block;
    int          stripe;
    if (!dut.core.rst) begin
      if (dut.core.place_valid && dut.core.place_ready) begin
        proposal_kind.push_back(int'(dut.core.place_kind));
        proposal_tag.push_back(dut.core.place_tag);
        proposal_block.push_back(int'(dut.core.place_block));
        proposal_stripe.push_back(int'(dut.core.stripe_index[dut.core.place_accumulator]));
      end
      if (dut.core.result_valid && proposal_kind.size() == 0)
        fail("a placement result came with no proposal waiting");
      if (dut.core.result_valid && proposal_kind.size() != 0) begin
        kind   = proposal_kind.pop_front();
        tag    = proposal_tag.pop_front();
        block  = proposal_block.pop_front();
        stripe = proposal_stripe.pop_front();
        if (dut.core.result_placed) begin
          case (kind)
            int'(ENTRY_HOST):       host_placed++;
            int'(ENTRY_RELOCATION): moves_placed++;
            default:                pads_placed++;
          endcase

          // first placement after a seal: the stripe was freed and reopened
          if (stripe_sealed.exists(stripe) && stripe_sealed[stripe]) stripe_live[stripe] = 0;
          stripe_sealed[stripe] = 1'b0;

          if (kind == int'(ENTRY_HOST) && tag >= 1 && tag < next_tag) begin
            tag_stripe[tag] = stripe;
            if (newest_tag[block_of_tag[tag - 1]] == tag) move_copy(block_of_tag[tag - 1], stripe);
          end
          if (kind == int'(ENTRY_RELOCATION)) move_copy(block, stripe);
        end
        if (dut.core.result_seal) begin
          seals++;
          seal_times.push_back($realtime);
          stripe_sealed[stripe] = 1'b1;
          stripe_order[stripe]  = seals;
        end
      end
    end
  end

  // Retirements by kind, from the commit engine's count of entries retired
  // in the stripe at the head
  int retire_count_seen = 0;

  always @(posedge dut.clk_core)
    if (int'(dut.core.commit.retire_count) != retire_count_seen) begin
      if (int'(dut.core.commit.retire_count) == retire_count_seen + 1) begin
        if (dut.core.commit.retire_relocation) moves_retired++;
        else                                   host_retired++;
      end
      retire_count_seen = int'(dut.core.commit.retire_count);
    end

  // Member reads of the mover: summaries and pages answered with data
  real mover_fetch_start [16];

  always @(posedge dut.clk_core)
    if (!dut.core.rst) begin
      if (dut.core.mover_fetch_valid && dut.core.mover_fetch_ready)
        mover_fetch_start[dut.core.mover_fetch_id] = $realtime;
      if (dut.core.fetch_end_valid && dut.core.fetch_end_dest == READ_TO_MOVER && dut.core.fetch_end_status == 2'd0) begin
        if (dut.core.fetch_end_id == 4'd8) mover_summaries++;
        else                               mover_pages++;
        mover_fetches++;
        mover_fetch_time += $realtime - mover_fetch_start[dut.core.fetch_end_id];
      end
    end

  // ==========================================================================
  // Writes
  // ==========================================================================
  // The writer keeps a fixed schedule. When the sled holds it back it sends
  // back to back until it is on time again, so the offered rate is exact.
  real write_wait_since = 0.0;

  task automatic host_write(input int unsigned block);
    logic [63:0] data [512];
    int unsigned tag;
    tag = next_tag;
    next_tag++;
    for (int w = 0; w < 512; w++) data[w] = data_word(block, tag, w);
    block_of_tag.push_back(block);
    newest_tag[block] = tag;
    level_set(LEVEL_WAITING, 1.0);
    peer.write_block(block, tag, data);
    level_set(LEVEL_WAITING, 0.0);
    writes_sent++;
  endtask

  task automatic writer();
    real         interval;
    real         due;
    int unsigned block;
    interval = BLOCK_BYTES * 1000.0 / write_mb;
    due      = $realtime;
    block    = 0;
    while (traffic_on) begin
      if (due > $realtime) #(due - $realtime);
      if ($realtime - due > write_lag_max) write_lag_max = $realtime - due;
      host_write(block);
      block = (block + 1) % working_set;
      due  += interval;
    end
  endtask

  // ==========================================================================
  // Completions
  // ==========================================================================
  initial forever begin
    int unsigned tag;
    int unsigned block;
    @(peer.completed_tag);
    tag = peer.completed_tag;
    if (tag >= next_tag) begin
      fail($sformatf("WR_DONE %0d passes the last tag sent, %0d", tag, next_tag - 1));
      continue;
    end
    for (int unsigned t = acked_upto + 1; t <= tag; t++) begin
      block = block_of_tag[t - 1];
      if (!acked_tag.exists(block)) acked_blocks.push_back(block);
      acked_tag[block] = t;
      if (tag_stripe.exists(t)) begin
        if (stripe_order.exists(int'(tag_stripe[t])) && stripe_order[int'(tag_stripe[t])] > retired_order)
          retired_order = stripe_order[int'(tag_stripe[t])];
        tag_stripe.delete(t);
      end
    end
    if (tag > acked_upto) acked_upto = tag;
    completion_time.push_back($realtime);
    completion_tag.push_back(tag);
  end

  // ==========================================================================
  // Reads
  // ==========================================================================
  // Reads go to blocks whose write is complete, so each one reaches a member.
  task automatic host_read(input int unsigned block);
    int unsigned tag;
    tag = next_read_tag;
    next_read_tag++;
    read_block_of[tag] = block;
    read_floor[tag]    = acked_tag[block];
    read_issued[tag]   = $realtime;
    reads_outstanding++;
    if (window_open) begin
      read_in_window[tag] = 1'b1;
      window_reads++;
    end
    peer.read_block(block, tag);
    reads_sent++;
  endtask

  task automatic reader();
    real interval;
    real due;
    if (read_mb <= 0.0) begin
      reads_on      = 1'b1;
      reads_started = $realtime;
      return;
    end
    interval = BLOCK_BYTES * 1000.0 / read_mb;
    while (traffic_on && acked_blocks.size() == 0) #(1_000.0);
    reads_on      = 1'b1;
    reads_started = $realtime;
    note("first write completed, reads start");
    due = $realtime;
    while (traffic_on) begin
      if (due > $realtime) #(due - $realtime);
      if ($realtime - due > read_lag_max) read_lag_max = $realtime - due;
      host_read(acked_blocks[$urandom_range(acked_blocks.size() - 1)]);
      due += interval;
    end
  endtask

  initial forever begin
    int unsigned tag;
    int unsigned block;
    logic [63:0] data [512];
    logic [63:0] word;
    int unsigned found_tag;
    bit          bad;
    peer.get_read(tag, block, data);
    if (!read_block_of.exists(tag)) begin
      fail($sformatf("RD_DATA with tag %08h that no read used", tag));
      continue;
    end
    reads_returned++;
    reads_outstanding--;
    if (read_in_window.exists(tag)) begin
      window_reads_back++;
      if ($realtime - read_issued[tag] > read_latency_max) read_latency_max = $realtime - read_issued[tag];
      read_latency_sum += $realtime - read_issued[tag];
      read_in_window.delete(tag);
    end
    word      = data[0];
    found_tag = int'(word[32:9]);
    bad       = 1'b0;
    for (int w = 0; w < 512; w++)
      if (data[w] != data_word(read_block_of[tag], found_tag, w)) bad = 1'b1;
    if (bad || block != read_block_of[tag])
      fail($sformatf("read of block %0d returned block %0d with word 0 %016h", read_block_of[tag], block, word));
    else if (found_tag < read_floor[tag] || found_tag >= next_tag || block_of_tag[found_tag - 1] != block)
      fail($sformatf("read of block %0d returned tag %0d, completed was %0d", block, found_tag, read_floor[tag]));
    read_block_of.delete(tag);
    read_floor.delete(tag);
    read_issued.delete(tag);
  end

  initial forever begin
    int unsigned tag;
    logic [31:0] status;
    peer.get_read_error(tag, status);
    read_errors++;
    fail($sformatf("RD_ERR status %08h for tag %08h", status, tag));
  end

  // ==========================================================================
  // Relocation requests
  // ==========================================================================
  // A victim is a sealed stripe with live blocks whose retirement is known
  // from a completed write of the same or a later stripe, and which is not
  // already named. At most four are named at once, the depth of the mover's
  // queue. With +relocate_us the host names the victim with the fewest live
  // blocks at that interval. With +relocate_mbps it names the victim with the
  // most live blocks whenever the blocks owed at that rate cover its count,
  // so the live blocks named follow the offered rate. When the mover falls
  // behind, the blocks owed grow and are figured as the relocation owed.
  localparam int  VICTIM_QUEUE    = 4;
  localparam real RELOCATE_POLL   = 1_000.0;

  bit victim_named [int];

  function automatic int pick_victim(input bit fullest);
    int best;
    int best_live;
    best      = -1;
    best_live = fullest ? 0 : 40;
    foreach (stripe_live[s])
      if (stripe_sealed.exists(s) && stripe_sealed[s] && stripe_order.exists(s) &&
          stripe_order[s] <= retired_order && !victim_named.exists(s) && stripe_live[s] > 0 &&
          (fullest ? stripe_live[s] > best_live : stripe_live[s] < best_live)) begin
        best      = s;
        best_live = stripe_live[s];
      end
    return best;
  endfunction

  task automatic name_victim(input int victim);
    victim_named[victim] = 1'b1;
    level_set(LEVEL_VICTIMS, real'(victim_named.num()));
    victim_blocks += longint'(stripe_live[victim]);
    peer.relocate(20'(victim));
    relocations_sent++;
  endtask

  task automatic relocator();
    int victim;
    while (traffic_on) begin
      #(relocate_us * 1000.0);
      if (victim_named.num() >= VICTIM_QUEUE) continue;
      victim = pick_victim(1'b0);
      if (victim >= 0) name_victim(victim);
    end
  endtask

  task automatic relocation_pacer();
    real per_block;
    real last;
    int  victim;
    per_block = BLOCK_BYTES * 1000.0 / relocate_mb;
    last      = $realtime;
    while (traffic_on) begin
      #(RELOCATE_POLL);
      relocation_owed += ($realtime - last) / per_block;
      last             = $realtime;
      if (victim_named.num() >= VICTIM_QUEUE) continue;
      victim = pick_victim(1'b1);
      if (victim < 0 || relocation_owed < real'(stripe_live[victim])) continue;
      relocation_owed -= real'(stripe_live[victim]);
      name_victim(victim);
    end
  endtask

  // Status in bits 31:24 and the victim in bits 19:0
  localparam logic [7:0] RELOCATION_DONE       = 8'h00;
  localparam logic [7:0] RELOCATION_PAGE_ERROR = 8'h05;

  initial forever begin
    logic [31:0] result;
    int          victim;
    peer.get_relocation(result);
    victim = int'(result[19:0]);
    if (!relocation_status.exists(result[31:24])) relocation_status[result[31:24]] = 0;
    relocation_status[result[31:24]]++;
    if (result[31:24] == RELOCATION_DONE || result[31:24] == RELOCATION_PAGE_ERROR) stripe_live[victim] = 0;
    victim_named.delete(victim);
    level_set(LEVEL_VICTIMS, real'(victim_named.num()));
  end

  // ==========================================================================
  // Trace
  // ==========================================================================
  // With +trace_us one line per interval, for finding where a shortfall
  // comes from.
  // Members that still have room for a host page in each open stripe
  function automatic string room_text();
    string       text;
    logic [12:0] room;
    text = "";
    for (int a = 0; a < ACCUMULATORS; a++) begin
      room = '0;
      if (dut.core.placer.open_settled[a])
        for (int k = 0; k < DATA_CHUNKS; k++)
          if (dut.core.placer.page_room[a][k] && dut.core.placer.chunk_present[a][k])
            room[dut.core.placer.chunk_member[a][k]] = 1'b1;
      text = {text, $sformatf(" %013b", room)};
    end
    return text;
  endfunction

  initial begin
    string members;
    wait (traffic_on);
    if (trace_us > 0.0)
      while (traffic_on) begin
        #(trace_us * 1000.0);
        members = "";
        for (int m = 0; m < ARRAY; m++)
          members = {members, $sformatf(" %0d/%0d", sectors_written[m], sectors_read[m])};
        $display("TRACE %0.1f us sent %0d placed %0d pads %0d completed %0d reads %0d/%0d seals %0d free %0d handles %0d host %03b credits %0.0f rx %0.0f replay %0.0f waiting %0.0f placer %0.0f open %0.0f wbuf %013b room%s sectors%s moves %0d/%0d victims %0d owed %0.1f mover %0d queue %0d fetching %0.0f staged %0.0f",
                 $realtime / 1000.0, writes_sent, host_placed, pads_placed, acked_upto, reads_returned, reads_sent,
                 seals, dut.core.free_count, $countones(dut.core.commit.handle_is_free), dut.core.stripe_host,
                 level_value[LEVEL_CREDITS], level_value[LEVEL_RX_SLOTS],
                 level_value[LEVEL_REPLAY], level_value[LEVEL_WAITING], level_value[LEVEL_HOST_WAIT],
                 level_value[LEVEL_OPEN], ~dut.core.member_wbuf_empty, room_text(), members,
                 moves_placed, mover_pages, victim_named.num(), relocation_owed, int'(dut.core.mover.state),
                 int'(dut.core.mover.queue_count), level_value[LEVEL_FETCHING], level_value[LEVEL_STAGED]);
        $fflush();
      end
  end
