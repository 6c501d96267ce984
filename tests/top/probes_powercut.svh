// ============================================================================
// probes_powercut.svh : stripe phases, power cuts and member removal
// ============================================================================

  // ==========================================================================
  // Stripe phases
  // ==========================================================================
  localparam int CUT_FILLING = 0;
  localparam int CUT_SEAL    = 1;
  localparam int CUT_SUMMARY = 2;
  localparam int CUT_DURABLE = 3;
  localparam int CUT_RETIRE  = 4;
  localparam int CUT_ACK     = 5;
  localparam int CUT_CARRIER = 6;
  localparam int CUT_FREEING = 7;
  localparam int CUT_MOVE    = 8;
  localparam int CUT_REBUILD = 9;
  localparam int CUT_RESEAL  = 10;
  localparam int CUT_PHASES  = 11;

  function automatic string phase_name(input int phase);
    case (phase)
      CUT_FILLING: return "filling";
      CUT_SEAL:    return "seal";
      CUT_SUMMARY: return "summary write";
      CUT_DURABLE: return "waiting durable";
      CUT_RETIRE:  return "retirement";
      CUT_ACK:     return "acknowledgement";
      CUT_CARRIER: return "carrier";
      CUT_FREEING: return "freeing";
      CUT_MOVE:    return "move in flight";
      CUT_REBUILD: return "start-up rebuild";
      CUT_RESEAL:  return "resealing";
      default:     return "unknown";
    endcase
  endfunction

  // Names without spaces for the CUT lines that the summary parses
  function automatic string phase_key(input int phase);
    case (phase)
      CUT_FILLING: return "filling";
      CUT_SEAL:    return "seal";
      CUT_SUMMARY: return "summary";
      CUT_DURABLE: return "durable";
      CUT_RETIRE:  return "retirement";
      CUT_ACK:     return "acknowledgement";
      CUT_CARRIER: return "carrier";
      CUT_FREEING: return "freeing";
      CUT_MOVE:    return "move";
      CUT_REBUILD: return "rebuild";
      CUT_RESEAL:  return "reseal";
      default:     return "unknown";
    endcase
  endfunction

  // Windows after an event, in core cycles. A completion reaches the link
  // in a few microseconds, and a freed stripe is written back to the ring
  // within a few table requests.
  localparam int ACK_WINDOW  = 400;
  localparam int FREE_WINDOW = 64;

  // ==========================================================================
  // Stripe records
  // ==========================================================================
  // Every seal since the last core reset, by sequence number, until the
  // stripe is retired and acknowledged. Everything is taken from the
  // commit engine's ports: placement results, summary port, swaps, durable
  // reports and the horizons.
  typedef struct {
    int  accumulator;
    int  handle;
    int  stripe;
    int  kind;
    int  mask;
    int  blocks;
    bit  header;
    bit  swapped;
    bit  committed;
  } seal_record_t;

  typedef struct {
    int accumulator;
    int kind;
  } cut_proposal_t;

  seal_record_t  seal_records [longint];
  cut_proposal_t cut_proposals [$];
  int            handle_durable [16];
  longint        accumulator_seq [ACCUMULATORS];
  int            fill_blocks [ACCUMULATORS];
  int            fill_moves [ACCUMULATORS];
  logic [ACCUMULATORS-1:0] open_before = '0;
  int            seals_since_reset = 0;
  int            ack_window = 0;
  int            free_window = 0;
  logic [20:0]   free_count_before = '0;
  seq_t          acknowledged_before = '0;
  int            probe_mismatches = 0;

  // Newest seal of every stripe index, kept across power cuts because the
  // flash keeps it. -1 while the stripe is open again.
  longint        stripe_seq [int];
  bit            stripe_committed [int];
  int            stripe_mask_of [int];
  int            stripe_kind_of [int];

  bit [CUT_PHASES-1:0] phase_active = '0;

  // Length of the last window of each start-up phase, in core cycles
  int            window_cycles [CUT_PHASES];
  int            window_last   [CUT_PHASES];

  initial
    for (int p = 0; p < CUT_PHASES; p++) begin
      window_cycles[p] = 0;
      window_last[p]   = 0;
    end

  function automatic void probe_mismatch(input string text);
    probe_mismatches++;
    if (probe_mismatches <= 3) fail($sformatf("phase probe: %s", text));
  endfunction

  // ==========================================================================
  // Cut trigger
  // ==========================================================================
  // A cut is armed for one phase with a number of cycles to wait inside it.
  // Only cycles in which the phase is active count, so the cut lands at a
  // random point of the phase, possibly in a later occurrence of it.
  // power_fail_n falls in the first core cycle after the count runs out.
  bit     cut_armed       = 1'b0;
  int     cut_phase       = 0;
  int     cut_wait_cycles = 0;
  bit     cut_fired       = 1'b0;
  real    cut_at          = 0.0;
  string  cut_detail      = "";

  function automatic string record_text(input longint seq);
    seal_record_t record;
    record = seal_records[seq];
    return $sformatf("stripe %0d seq %0d (%0d blocks, kind %0d, durable %0d of %0d)", record.stripe, seq,
                     record.blocks, record.kind, handle_durable[record.handle], 4 * $countones(record.mask));
  endfunction

  function automatic string phase_detail(input int phase);
    longint oldest;
    string  text;
    text   = "";
    oldest = -1;
    foreach (seal_records[seq])
      if (oldest < 0 && seq > longint'(dut.core.horizon)) oldest = seq;
    case (phase)
      CUT_FILLING: text = $sformatf("open stripes hold %0d, %0d and %0d blocks", fill_blocks[0], fill_blocks[1],
                                    fill_blocks[2]);
      CUT_REBUILD: text = $sformatf("%0d cycles into the start-up scan", window_cycles[phase]);
      default:     if (oldest >= 0) text = {"oldest unretired ", record_text(oldest)};
    endcase
    if (text != "") text = {text, ", "};
    return $sformatf("%shorizon %0d, acknowledged %0d, next seq %0d", text, dut.core.horizon, dut.core.acknowledged,
                     dut.core.next_seq);
  endfunction

  // ==========================================================================
  // Phase tracking
  // ==========================================================================
  always @(posedge dut.clk_core) begin
    cut_proposal_t item;
    seal_record_t  record;
    longint        seq;
    longint        head;
    longint        finished [$];
    int            a;

    if (dut.core.rst) begin
      cut_proposals.delete();
      seal_records.delete();
      for (int h = 0; h < 16; h++) handle_durable[h] = 0;
      for (int i = 0; i < ACCUMULATORS; i++) begin
        accumulator_seq[i] = -1;
        fill_blocks[i]     = 0;
        fill_moves[i]      = 0;
      end
      open_before       = '0;
      seals_since_reset = 0;
      ack_window        = 0;
      free_window       = 0;
      free_count_before = '0;
      acknowledged_before = '0;
      phase_active      = '0;
    end else begin
      // grants
      for (int i = 0; i < ACCUMULATORS; i++)
        if (dut.core.stripe_open[i] && !open_before[i]) begin
          handle_durable[dut.core.stripe_handle[i]] = 0;
          fill_blocks[i] = 0;
          fill_moves[i]  = 0;
          stripe_seq[int'(dut.core.stripe_index[i])]       = -1;
          stripe_committed[int'(dut.core.stripe_index[i])] = 1'b0;
        end
      open_before = dut.core.stripe_open;

      // placements and seals
      if (dut.core.place_valid && dut.core.place_ready) begin
        item.accumulator = int'(dut.core.place_accumulator);
        item.kind        = int'(dut.core.place_kind);
        cut_proposals.push_back(item);
      end
      if (dut.core.result_valid && cut_proposals.size() != 0) begin
        item = cut_proposals.pop_front();
        a    = item.accumulator;
        if (dut.core.result_placed && item.kind == int'(ENTRY_HOST))       fill_blocks[a]++;
        if (dut.core.result_placed && item.kind == int'(ENTRY_RELOCATION)) fill_moves[a]++;
        // next_seq moves in the cycle that the seal's result appears
        if (dut.core.result_seal) begin
          seq                = longint'(dut.core.next_seq) - 1;
          record.accumulator = a;
          record.handle      = int'(dut.core.stripe_handle[a]);
          record.stripe      = int'(dut.core.stripe_index[a]);
          record.kind        = -1;
          record.mask        = int'(dut.core.stripe_mask[a]);
          record.blocks      = fill_blocks[a] + fill_moves[a];
          record.header      = 1'b0;
          record.swapped     = 1'b0;
          record.committed   = 1'b0;
          seal_records[seq]  = record;
          accumulator_seq[a] = seq;
          stripe_seq[record.stripe]       = seq;
          stripe_committed[record.stripe] = 1'b0;
          stripe_mask_of[record.stripe]   = record.mask;
          stripe_kind_of[record.stripe]   = -1;
          seals_since_reset++;
          fill_blocks[a] = 0;
          fill_moves[a]  = 0;
        end
      end

      // summary header, read after the last entry
      if (dut.core.summary_read && dut.core.summary_slot == 6'(BLOCK_SLOTS - 1)) begin
        seq = longint'(dut.core.summary_seq);
        if (!seal_records.exists(seq))
          probe_mismatch($sformatf("summary of seq %0d read with no seal of that number", seq));
        else begin
          if (seal_records[seq].stripe != int'(dut.core.summary_stripe))
            probe_mismatch($sformatf("seq %0d sealed in stripe %0d, its summary names stripe %0d", seq,
                                     seal_records[seq].stripe, dut.core.summary_stripe));
          seal_records[seq].kind   = int'(dut.core.summary_kind);
          seal_records[seq].header = 1'b1;
          stripe_kind_of[seal_records[seq].stripe] = int'(dut.core.summary_kind);
        end
      end

      // swaps and durable reports
      for (int i = 0; i < ACCUMULATORS; i++)
        if (dut.core.stripe_retired[i] && seal_records.exists(accumulator_seq[i]))
          seal_records[accumulator_seq[i]].swapped = 1'b1;
      if (dut.core.durable_valid && !dut.core.durable_error) handle_durable[dut.core.durable_handle]++;

      // commits, and records that have left the pipeline. The list is
      // static, so it is emptied here, or the numbers of an earlier power
      // cycle would delete the seals of a start on blank members.
      head = -1;
      finished.delete();
      foreach (seal_records[s]) begin
        record = seal_records[s];
        if (!record.committed && record.swapped && handle_durable[record.handle] >= 4 * $countones(record.mask)) begin
          seal_records[s].committed = 1'b1;
          record.committed          = 1'b1;
          if (stripe_seq.exists(record.stripe) && stripe_seq[record.stripe] == s)
            stripe_committed[record.stripe] = 1'b1;
        end
        if (head < 0 && s > longint'(dut.core.horizon)) head = s;
        if (s <= longint'(dut.core.horizon) && s <= longint'(dut.core.acknowledged)) finished.push_back(s);
      end
      foreach (finished[i]) seal_records.delete(finished[i]);

      // windows after completions, acknowledgements and frees
      if (ack_window > 0) ack_window--;
      if (free_window > 0) free_window--;
      if (dut.core.startup_done && (dut.core.completed_change || dut.core.acknowledged != acknowledged_before))
        ack_window = ACK_WINDOW;
      if (dut.core.startup_done && dut.core.free_count > free_count_before) free_window = FREE_WINDOW;
      free_count_before   = dut.core.free_count;
      acknowledged_before = dut.core.acknowledged;

      // phases
      phase_active = '0;
      for (int i = 0; i < ACCUMULATORS; i++) begin
        if (dut.core.stripe_open[i] && !dut.core.stripe_pad[i] && fill_blocks[i] > 0) phase_active[CUT_FILLING] = 1'b1;
        if (dut.core.stripe_open[i] && fill_moves[i] > 0) phase_active[CUT_MOVE] = 1'b1;
      end
      foreach (cut_proposals[i])
        if (cut_proposals[i].kind == int'(ENTRY_RELOCATION)) phase_active[CUT_MOVE] = 1'b1;
      foreach (seal_records[s]) begin
        record = seal_records[s];
        if (record.blocks > 0) begin
          if (!record.header)                       phase_active[CUT_SEAL]    = 1'b1;
          if (record.header && !record.swapped)     phase_active[CUT_SUMMARY] = 1'b1;
          if (record.swapped && !record.committed)  phase_active[CUT_DURABLE] = 1'b1;
          if (record.committed && s == head)        phase_active[CUT_RETIRE]  = 1'b1;
        end
        if (record.kind == int'(STRIPE_CARRIER) && dut.core.startup_done && s > longint'(dut.core.horizon))
          phase_active[CUT_CARRIER] = 1'b1;
        if (record.kind == int'(STRIPE_RESEAL) && s > longint'(dut.core.horizon))
          phase_active[CUT_RESEAL] = 1'b1;
      end
      if (ack_window > 0)  phase_active[CUT_ACK]     = 1'b1;
      if (free_window > 0) phase_active[CUT_FREEING] = 1'b1;
      // The scan runs once the table is up and the array members answer,
      // and ends at the first start-up seal.
      if (!dut.core.startup_done && seals_since_reset == 0 && dut.table_up &&
          $countones(dut.member_ready[ARRAY_MEMBERS-1:0]) >= DATA_CHUNKS)
        phase_active[CUT_REBUILD] = 1'b1;

      for (int p = 0; p < CUT_PHASES; p++) begin
        if (phase_active[p]) window_cycles[p]++;
        else if (window_cycles[p] != 0) begin
          window_last[p]   = window_cycles[p];
          window_cycles[p] = 0;
        end
      end

      // trigger
      if (cut_armed && phase_active[cut_phase]) begin
        if (cut_wait_cycles > 0) cut_wait_cycles--;
        else begin
          power_fail_n = 1'b0;
          cut_armed    = 1'b0;
          cut_fired    = 1'b1;
          cut_at       = $realtime;
          cut_detail   = phase_detail(cut_phase);
        end
      end
    end
  end

  // ==========================================================================
  // Power off and on
  // ==========================================================================
  // The whole board loses supply. The oscillator stops, so both PLLs lose
  // lock and every clock stops, and the power-on reset starts again. The
  // SDRAM forgets its contents and every eMMC device loses exactly its
  // volatile state. The host sees the link drop and starts a new link
  // session, and requests it had not yet put on the wire are abandoned.
  bit [MEMBER_COUNT-1:0] members_removed = '0;
  int                    power_cycles = 0;

  task automatic board_power_down();
    board_power_off  = 1'b1;
    member_power_off = '1;
    flash_power_cut  = 1'b1;
    // Configuration values of the power-on reset, which nothing resets
    dut.clocks.power_on_count = '0;
    dut.clocks.power_on_reset = 1'b1;
    sdram_low.power_cut();
    sdram_high.power_cut();
    ref_sb_power_cut();
    orphan_outstanding_reads();
    peer_abandon_requests();
    power_cycles++;
  endtask

  // The SDRAM controller's record that the power-up pause was kept is also
  // set only by configuration. Its state machine still shows the state of
  // the cut until the first clock edge in reset, and that edge sets the
  // record again, so it is cleared a few edges into the reset.
  task automatic board_power_up();
    power_fail_n     = 1'b1;
    member_power_off = '0;
    flash_power_cut  = 1'b0;
    board_power_off  = 1'b0;
    sdram_low.power_restored();
    sdram_high.power_restored();
    fork
      begin
        repeat (4) @(posedge dut.clk_sdram);
        if (!dut.rst_sdram) fail("the sdram domain left reset within four clocks of power-on");
        dut.sdram.controller.powered = 1'b0;
      end
    join_none
  endtask

  // Requests still queued in the peer are released to their callers
  // without being sent, as a host does with requests to a sled that lost
  // power.
  function automatic void peer_abandon_requests();
    foreach (peer.pending_id[i]) peer.taken_ring[peer.pending_id[i] % 1024] = 1'b1;
    peer.pending_type.delete();
    peer.pending_tag.delete();
    peer.pending_arg.delete();
    peer.pending_data.delete();
    peer.pending_id.delete();
    peer.pending_taken = peer.pending_made;
    peer.credit_blocked = 1'b0;
    peer.relocations_outstanding = 0;
  endfunction

  // Once the peer has seen the forwarded clock stop, its sequence, replay
  // and credit state is cleared, so the new session starts from zero.
  task automatic peer_new_session();
    real deadline;
    deadline = $realtime + 50_000.0;
    while (peer.link_up && $realtime < deadline) #(200.0);
    if (peer.link_up) fail("the peer did not see the link drop within 50 us of the power loss");
    peer_abandon_requests();
    peer.link_reset();
  endtask

  // ==========================================================================
  // Member removal
  // ==========================================================================
  task automatic member_set_absent(input int m, input bit on);
    case (m)
      0:  member[0].device.set_absent(on);
      1:  member[1].device.set_absent(on);
      2:  member[2].device.set_absent(on);
      3:  member[3].device.set_absent(on);
      4:  member[4].device.set_absent(on);
      5:  member[5].device.set_absent(on);
      6:  member[6].device.set_absent(on);
      7:  member[7].device.set_absent(on);
      8:  member[8].device.set_absent(on);
      9:  member[9].device.set_absent(on);
      10: member[10].device.set_absent(on);
      11: member[11].device.set_absent(on);
      default: member[12].device.set_absent(on);
    endcase
    members_removed[m] = on;
  endtask

  // ==========================================================================
  // Summaries of an ended use
  // ==========================================================================
  // A stripe allocated again keeps the summary of its earlier use on flash
  // until the new summary is written, and a power cut in between leaves it
  // over pages of the new use. The closing checks leave such a summary out,
  // because its stripe is no longer committed. A summary that the rebuilt
  // table maps a block through, that lies above H or that records H is
  // still judged, since start-up depends on it. Call after
  // rebuild_from_flash.
  bit ended_use_noted [longint];

  function automatic bit use_ended(input int stripe, input longint sequence_number, input longint recorded_horizon,
                                   input bit [1247:0] entries, input longint rebuilt_horizon);
    logic [31:0] entry;
    int          mapped;
    longint      key;
    if (!stripe_seq.exists(stripe)) return 1'b0;
    if (stripe_seq[stripe] >= 0 && stripe_seq[stripe] <= sequence_number) return 1'b0;
    if (sequence_number > rebuilt_horizon || recorded_horizon >= rebuilt_horizon) return 1'b0;

    for (int slot = 0; slot < BLOCK_SLOTS; slot++) begin
      entry = entries[32*slot +: 32];
      if (!entry[31]) continue;
      mapped = ref_su_table_entry(int'(entry[24:0]));
      if (mapped[31] && mapped[25:6] == 20'(stripe) && mapped[5:0] == 6'(slot)) return 1'b0;
    end

    key = (sequence_number << 20) | longint'(stripe);
    if (!ended_use_noted.exists(key)) begin
      ended_use_noted[key] = 1'b1;
      note($sformatf("stripe %0d seq %0d left out of the closing checks: allocated again since that seal (%s), no block mapped through it",
                     stripe, sequence_number, stripe_seq[stripe] < 0 ? "open" :
                     $sformatf("sealed again as seq %0d", stripe_seq[stripe])));
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Parity of the committed stripes
  // ==========================================================================
  // Run with the board off, on the durable pages as a restart finds them.
  // +tb_bad_q swaps the Q coefficients of data chunks 0 and 1 here too.
  // Every stripe whose newest seal committed on all twelve members must
  // hold its P and Q. A stripe written without a removed member is left
  // out, because one role is missing and the other two cannot be checked
  // apart from a solve.
  int committed_checked = 0;
  int committed_skipped = 0;

  task automatic committed_parity_check(input string where);
    logic [63:0] chunk [12][512];
    logic [63:0] words [512];
    bit [639:0]  data;
    bit [63:0]   p;
    bit [63:0]   q;
    bit          written;
    bit          bad;
    int          rotation;
    int          holder;
    int          checked;
    int          skipped;

    checked = 0;
    skipped = 0;
    foreach (stripe_committed[s]) begin
      if (!stripe_committed[s] || stripe_seq[s] < 0) continue;
      if (stripe_mask_of[s] != ARRAY_MASK) begin
        skipped++;
        continue;
      end
      checked++;
      rotation = s % 12;
      bad      = 1'b0;
      for (int page = 0; page < 4 && !bad; page++) begin /*verilator unroll_disable*/
        for (int role = 0; role < 12; role++) begin /*verilator unroll_disable*/
          holder = (role < 10) ? (rotation + 2 + role) % 12 : (role == 10) ? rotation : (rotation + 1) % 12;
          flash_page(holder, s, page, words, written);
          chunk[role] = words;
        end
        for (int w = 0; w < 512 && !bad; w++) begin /*verilator unroll_disable*/
          for (int k = 0; k < 10; k++) begin /*verilator unroll_disable*/
            data[64*k +: 64] = chunk[k][w];
          end
          if (bad_q) data = {data[639:128], data[63:0], data[127:64]};
          ref_pq_word(data, p, q);
          if (p != chunk[10][w] || q != chunk[11][w]) begin
            bad = 1'b1;
            fail($sformatf("%s: committed stripe %0d seq %0d page %0d word %0d: %s does not hold on flash", where, s,
                           stripe_seq[s], page, w, p != chunk[10][w] ? "P" : "Q"));
          end
        end
      end
    end
    committed_checked += checked;
    committed_skipped += skipped;
    note($sformatf("%s: parity of %0d committed stripes checked on flash, %0d written without a member left out", where,
                   checked, skipped));
  endtask
