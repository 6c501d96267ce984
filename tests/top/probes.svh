// ============================================================================
// probes.svh : views into bourges_top for cycle-exact checks
// ============================================================================

  // ==========================================================================
  // Milestones
  // ==========================================================================
  always @(dut.member_present) note($sformatf("members present %04h", dut.member_present));
  always @(dut.table_up)       note($sformatf("SDRAM table %s", dut.table_up ? "up" : "down"));
  always @(dut.link_up)        note($sformatf("link layer %s", dut.link_up ? "up" : "down"));
  always @(peer.link_up)       note($sformatf("peer link %s", peer.link_up ? "up" : "down"));
  always @(dut.core.startup_done) note($sformatf("start-up %s", dut.core.startup_done ? "done" : "running"));

  // Stripe supply and seals, with +tb_debug_stripes
  bit debug_stripes = 1'b0;
  initial debug_stripes = $test$plusargs("tb_debug_stripes") != 0;

  always @(posedge dut.clk_core)
    if (debug_stripes) begin
      if (dut.core.commit.open_grant)
        note($sformatf("allocator grants stripe %0d (relocation only %b), free count %0d",
                       dut.core.commit.open_stripe, dut.core.commit.open_relocation, dut.core.commit.free_count));
      if (dut.core.result_valid && dut.core.result_seal)
        note($sformatf("seal, next_seq %0d, horizon %0d", dut.core.next_seq, dut.core.horizon));
    end

  // ==========================================================================
  // Placements
  // ==========================================================================
  // Each accumulator's open stripe gets a serial number of its own, so a
  // stripe index that is freed and opened again is never taken for the
  // earlier stripe. Proposals are answered in order, so a result belongs to
  // the oldest proposal still waiting.
  typedef struct {
    int          accumulator;
    int          kind;
    int unsigned tag;
    int          slot;
    int          stripe;
  } proposal_t;

  proposal_t   proposals [$];
  int          next_serial = 0;
  int          open_serial [ACCUMULATORS];
  int          open_fill   [ACCUMULATORS];
  int          open_blocks [ACCUMULATORS];
  bit [38:0]   open_slots  [ACCUMULATORS];
  int          seals_seen  = 0;
  int          seal_rank   [int];
  int          placed_serial [int unsigned];
  int          placed_stripe [int unsigned];
  int          placed_member [int unsigned];
  bit          placed_lagging [int unsigned];
  int          last_placed_member = 0;
  real         last_placed_time   = -1.0e9;

  function automatic void new_open_stripe(input int a);
    open_serial[a] = next_serial;
    open_fill[a]   = 0;
    open_blocks[a] = 0;
    open_slots[a]  = '0;
    next_serial++;
  endfunction

  initial for (int a = 0; a < ACCUMULATORS; a++) new_open_stripe(a);

  always @(posedge dut.clk_core) begin
    proposal_t item;
    if (dut.core.rst) begin
      if (proposals.size() != 0 || open_fill[0] + open_fill[1] + open_fill[2] != 0) begin
        proposals.delete();
        for (int a = 0; a < ACCUMULATORS; a++) new_open_stripe(a);
      end
    end else begin
      if (dut.core.place_valid && dut.core.place_ready) begin
        item.accumulator = int'(dut.core.place_accumulator);
        item.kind        = int'(dut.core.place_kind);
        item.tag         = dut.core.place_tag;
        item.slot        = int'(dut.core.place_slot);
        item.stripe      = int'(dut.core.stripe_index[dut.core.place_accumulator]);
        proposals.push_back(item);
      end
      if (dut.core.result_valid) begin
        if (proposals.size() == 0) fail("a placement result came with no proposal waiting");
        else begin
          item = proposals.pop_front();
          if (dut.core.result_placed) begin
            if (item.kind == int'(ENTRY_HOST)) begin
              // behind a fuller open stripe, or one as full on a lower accumulator
              placed_lagging[item.tag] = 1'b0;
              for (int b = 0; b < ACCUMULATORS; b++)
                if (b != item.accumulator && dut.core.stripe_open[b] &&
                    (open_fill[b] > open_fill[item.accumulator] ||
                     (open_fill[b] == open_fill[item.accumulator] && b < item.accumulator)))
                  placed_lagging[item.tag] = 1'b1;
              open_blocks[item.accumulator]++;
              placed_serial[item.tag] = open_serial[item.accumulator];
              placed_stripe[item.tag] = item.stripe;
              last_placed_member      = slot_member(item.stripe, item.slot);
              placed_member[item.tag] = last_placed_member;
              last_placed_time        = $realtime;
            end
            open_fill[item.accumulator]++;
            open_slots[item.accumulator][item.slot] = 1'b1;
            if (debug_stripes && item.kind == int'(ENTRY_HOST))
              note($sformatf("tag %0d placed in accumulator %0d stripe %0d slot %0d, fills %0d %0d %0d, buffers empty %04h",
                             item.tag, item.accumulator, item.stripe, item.slot, open_fill[0], open_fill[1],
                             open_fill[2], dut.core.member_wbuf_empty));
          end
          if (dut.core.result_seal) begin
            seal_rank[open_serial[item.accumulator]] = seals_seen;
            seals_seen++;
            if (debug_stripes)
              note($sformatf("accumulator %0d stripe %0d sealed with %0d slots, %0d host blocks", item.accumulator,
                             item.stripe, open_fill[item.accumulator], open_blocks[item.accumulator]));
            new_open_stripe(item.accumulator);
          end
        end
      end
    end
  end

  // True when the stripe of the first serial sealed before that of the
  // second, which may still be open
  function automatic bit sealed_before(input int first, input int second);
    if (!seal_rank.exists(first)) return 1'b0;
    return !seal_rank.exists(second) || seal_rank[first] < seal_rank[second];
  endfunction

  // The open stripe that a host block goes to when its members are free:
  // the fullest, the lower accumulator on a tie. -1 when none is open.
  function automatic int leading_accumulator();
    int best;
    best = -1;
    for (int a = 0; a < ACCUMULATORS; a++)
      if (dut.core.stripe_open[a] && (best < 0 || open_fill[a] > open_fill[best])) best = a;
    return best;
  endfunction

  // Members that hold a free slot of an accumulator's open stripe, and
  // which of them can take a page now
  function automatic bit [12:0] room_members(input int a);
    bit [12:0] members;
    members = '0;
    for (int slot = 0; slot < BLOCK_SLOTS; slot++)
      if (!open_slots[a][slot]) members[slot_member(int'(dut.core.stripe_index[a]), slot)] = 1'b1;
    return members;
  endfunction

  // The write buffer of a member reads empty for a few microseconds after
  // a page is placed for it, until the page crosses the write bus, so that
  // member counts as busy for 10 us after the placement.
  function automatic bit [12:0] room_members_free(input int a);
    bit [12:0] free;
    free = room_members(a) & 13'(dut.core.member_wbuf_empty);
    if ($realtime < last_placed_time + 10_000.0) free[last_placed_member] = 1'b0;
    return free;
  endfunction

  function automatic int blocks_open();
    int total;
    total = 0;
    for (int a = 0; a < ACCUMULATORS; a++) total += open_blocks[a];
    return total;
  endfunction

  // ==========================================================================
  // Ports held off in reset
  // ==========================================================================
  // A port into a domain may take nothing from the first cycle of that
  // domain's reset. Each handshake is sampled on its own clock.
  int holdoff_violations = 0;

  function automatic void hold_off(input string domain, input string port);
    holdoff_violations++;
    if (holdoff_violations <= 5)
      fail($sformatf("%s took a transfer while %s was in reset", port, domain));
  endfunction

  always @(posedge dut.clk_core) begin
    if (dut.rst_core) begin
      if (dut.cmd_valid && dut.cmd_ready) hold_off("core", "the link command port");
      if (dut.core.registers.link_valid && dut.core.registers.link_ready) hold_off("core", "the register file link port");
      if (dut.core.registers.board_valid && dut.core.registers.board_ready) hold_off("core", "the register file board port");
    end
    if (dut.rst_mem && |(dut.member_cmd_valid & dut.member_cmd_ready)) hold_off("mem", "a member command port");
    if (dut.rst_sdram && |(dut.sdram_req_valid & dut.sdram_req_ready)) hold_off("sdram", "the table arbiter");
    if (dut.rst_tx && dut.msg_valid && dut.msg_ready) hold_off("tx", "the link message port");
  end

  always @(posedge dut.clk_rx)
    if (dut.rst_rx && dut.rx_word_valid) hold_off("rx", "the receive PHY word output");

  // ==========================================================================
  // Reset of one domain
  // ==========================================================================
  // Waits for the requested reset to start and end, and reports what was
  // waiting at the domain's ports in the first cycle after it.
  function automatic logic reset_level(input int control_bit);
    case (control_bit)
      RESET_RX:    return dut.rst_rx;
      RESET_TX:    return dut.rst_tx;
      RESET_CORE:  return dut.rst_core;
      RESET_MEM:   return dut.rst_mem;
      RESET_SDRAM: return dut.rst_sdram;
      default:     return dut.board_frame_reset;
    endcase
  endfunction

  task automatic domain_edge(input int control_bit);
    case (control_bit)
      RESET_RX:    @(posedge dut.clk_rx);
      RESET_TX:    @(posedge dut.clk_tx);
      RESET_MEM:   @(posedge dut.clk_core);
      RESET_SDRAM: @(posedge dut.clk_core);
      default:     @(posedge dut.clk_core);
    endcase
  endtask

  function automatic string pending_after(input int control_bit);
    case (control_bit)
      RESET_RX:    return $sformatf("link_rx_data %02h on the pins", link_rx_data);
      RESET_TX:    return $sformatf("message %0s, read data %0s", dut.msg_valid ? "waiting" : "none",
                                    dut.txb_start ? "starting" : "none");
      RESET_CORE:  return $sformatf("link command %0s, board access %0s", dut.cmd_valid ? "waiting" : "none",
                                    dut.board_valid ? "waiting" : "none");
      RESET_MEM:   return $sformatf("member commands waiting %04h", dut.member_cmd_valid);
      RESET_SDRAM: return $sformatf("table requests waiting %04b", dut.sdram_req_valid);
      default:     return $sformatf("bc_cs_n %b", bc_cs_n);
    endcase
  endfunction

  real         reset_started;
  real         reset_ended;
  int unsigned blocks_in_flight_at_reset [$];

  task automatic probe_reset_window(input int control_bit);
    real deadline;
    deadline = $realtime + 100_000.0;
    while (!reset_level(control_bit) && $realtime < deadline) #(1.0);
    if (!reset_level(control_bit)) begin
      fail($sformatf("reset bit %0d of CONTROL never reached its domain", control_bit));
      return;
    end
    reset_started = $realtime;
    blocks_in_flight_at_reset = {};
    foreach (read_handle[tag]) if (read_sent.exists(tag)) blocks_in_flight_at_reset.push_back(read_block_of[tag]);
    while (reset_level(control_bit)) #(1.0);
    reset_ended = $realtime;
    domain_edge(control_bit);
    note($sformatf("reset bit %0d held %0.1f ns, first cycle after it: %s", control_bit,
                   reset_ended - reset_started, pending_after(control_bit)));
  endtask

  // ==========================================================================
  // Power fail
  // ==========================================================================
  // From the first core cycle after the synchronized input is seen, no seal,
  // retirement or completion may happen.
  bit     power_fail_watch = 1'b0;
  seq_t   power_fail_horizon;
  seq_t   power_fail_next_seq;
  int     power_fail_events = 0;

  always @(posedge dut.clk_core)
    if (power_fail_watch) begin
      if ((dut.core.result_valid && dut.core.result_seal) || dut.core.next_seq != power_fail_next_seq ||
          dut.core.horizon != power_fail_horizon || dut.core.completed_change) begin
        power_fail_events++;
        if (power_fail_events <= 3)
          fail($sformatf("after power fail: seal %b, next_seq %0d (was %0d), horizon %0d (was %0d), completion %b",
                         dut.core.result_valid && dut.core.result_seal, dut.core.next_seq, power_fail_next_seq,
                         dut.core.horizon, power_fail_horizon, dut.core.completed_change));
      end
    end

  task automatic probe_power_fail();
    wait (dut.power_fail_sync[1]);
    @(posedge dut.clk_core);
    power_fail_next_seq = dut.core.next_seq;
    power_fail_horizon  = dut.core.horizon;
    power_fail_watch    = 1'b1;
    note($sformatf("power fail seen by the core, next_seq %0d, horizon %0d", power_fail_next_seq, power_fail_horizon));
  endtask

  // ==========================================================================
  // Register accesses that meet
  // ==========================================================================
  longint      core_cycle = 0;
  longint      link_arrival = -1;
  longint      board_arrival = -1;
  longint      link_taken = -1;
  longint      board_taken = -1;
  logic        link_valid_before  = 1'b0;
  logic        board_valid_before = 1'b0;

  always @(posedge dut.clk_core) begin
    core_cycle++;
    if (dut.core.registers.link_valid && !link_valid_before)   link_arrival  = core_cycle;
    if (dut.core.registers.board_valid && !board_valid_before) board_arrival = core_cycle;
    if (dut.core.registers.link_valid && dut.core.registers.link_ready)   link_taken  = core_cycle;
    if (dut.core.registers.board_valid && dut.core.registers.board_ready) board_taken = core_cycle;
    link_valid_before  = dut.core.registers.link_valid;
    board_valid_before = dut.core.registers.board_valid;
  end

  // One meeting: the link side and the board side each write or read
  // SCRATCH, the board side starting offset ns after the link side.
  task automatic meet_once(input bit link_writes, input bit board_writes, input real offset,
                           input logic [31:0] link_value, input logic [31:0] board_value,
                           output longint arrival_gap, output longint taken_gap,
                           output logic [31:0] link_result, output logic [31:0] board_result);
    link_arrival  = -1;
    board_arrival = -1;
    link_taken    = -1;
    board_taken   = -1;
    link_result   = '0;
    board_result  = '0;
    fork
      begin
        if (offset < 0.0) #(-offset);
        if (link_writes) link_write(REG_SCRATCH, link_value);
        else             link_read(REG_SCRATCH, link_result);
      end
      begin
        if (offset > 0.0) #(offset);
        if (board_writes) bc_write(REG_SCRATCH, board_value);
        else              bc_read(REG_SCRATCH, board_result);
      end
    join
    #(2_000.0);
    arrival_gap = board_arrival - link_arrival;
    taken_gap   = board_taken - link_taken;
  endtask

  // The board frame is started earlier than the link packet by a lead that
  // is corrected after every try, so that both accesses reach the register
  // file in one cycle. Each kind of meeting must be hit at least twice.
  task automatic regs_meet_sweep();
    real          lead;
    real          period;
    longint       arrival_gap;
    longint       taken_gap;
    logic [31:0]  link_result;
    logic [31:0]  board_result;
    logic [31:0]  link_value;
    logic [31:0]  board_value;
    logic [31:0]  previous;
    logic [31:0]  expected;
    logic [31:0]  final_value;
    int           hits [3];
    bit           link_writes;
    bit           board_writes;
    string        kind_name [3];

    kind_name[0] = "write and write";
    kind_name[1] = "link read and board write";
    kind_name[2] = "board read and link write";
    period = 1000.0 / 93.75;
    lead   = -2_600.0;
    previous = 32'h0;
    bc_write(REG_SCRATCH, previous);
    for (int kind = 0; kind < 3; kind++) begin
      hits[kind] = 0;
      link_writes  = (kind != 1);
      board_writes = (kind != 2);
      for (int attempt = 0; attempt < 24 && hits[kind] < 2; attempt++) begin
        link_value  = 32'h1000_0000 | (kind << 16) | attempt;
        board_value = 32'h2000_0000 | (kind << 16) | attempt;
        meet_once(link_writes, board_writes, lead + 0.37 * (attempt % 7), link_value, board_value,
                  arrival_gap, taken_gap, link_result, board_result);
        if (link_arrival < 0 || board_arrival < 0 || link_taken < 0 || board_taken < 0) begin
          fail($sformatf("%s: an access never reached the register file", kind_name[kind]));
          return;
        end
        if (taken_gap == 0) fail($sformatf("%s: both accesses taken in core cycle %0d", kind_name[kind], link_taken));

        // expected outcome from the order in which the register file took them
        expected = previous;
        if (taken_gap > 0) begin
          if (link_writes)  expected = link_value;
          if (!link_writes && link_result != expected)
            fail($sformatf("%s: link read %08h taken first, expected %08h", kind_name[kind], link_result, expected));
          if (board_writes) expected = board_value;
          if (!board_writes && board_result != expected)
            fail($sformatf("%s: board read %08h taken second, expected %08h", kind_name[kind], board_result, expected));
        end else begin
          if (board_writes) expected = board_value;
          if (!board_writes && board_result != expected)
            fail($sformatf("%s: board read %08h taken first, expected %08h", kind_name[kind], board_result, expected));
          if (link_writes)  expected = link_value;
          if (!link_writes && link_result != expected)
            fail($sformatf("%s: link read %08h taken second, expected %08h", kind_name[kind], link_result, expected));
        end
        bc_read(REG_SCRATCH, final_value);
        if (final_value != expected)
          fail($sformatf("%s: SCRATCH %08h after the meeting, expected %08h", kind_name[kind], final_value, expected));
        previous = final_value;

        if (arrival_gap == 0) begin
          hits[kind]++;
          if (taken_gap != 1)
            fail($sformatf("%s: arrived together, board taken %0d cycles after the link, one expected",
                           kind_name[kind], taken_gap));
          note($sformatf("%s met in core cycle %0d, board taken %0d cycle later", kind_name[kind], link_arrival,
                         taken_gap));
        end
        lead = lead - real'(arrival_gap) * period;
      end
      if (hits[kind] < 2) fail($sformatf("%s: the accesses met in one cycle %0d times in 24 tries", kind_name[kind],
                                         hits[kind]));
    end
  endtask
