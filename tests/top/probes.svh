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

  real reset_started;
  real reset_ended;

  task automatic probe_reset_window(input int control_bit);
    real deadline;
    deadline = $realtime + 100_000.0;
    while (!reset_level(control_bit) && $realtime < deadline) #(1.0);
    if (!reset_level(control_bit)) begin
      fail($sformatf("reset bit %0d of CONTROL never reached its domain", control_bit));
      return;
    end
    reset_started = $realtime;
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
