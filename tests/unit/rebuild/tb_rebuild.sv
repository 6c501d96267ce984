// ============================================================================
// tb_rebuild.sv : start-up rebuild against the reference model
// ============================================================================

module tb_rebuild;
  import raid_pkg::*;

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------
  import "DPI-C" function void ref_summary_build(input int stripe, input longint sequence_number,
                                                 input longint horizon, input int mask, input int kind,
                                                 input bit [1247:0] entries, output bit [4095:0] sector);
  import "DPI-C" function int  ref_summary_decode(input bit [4095:0] sector, input int stripe,
                                                  output longint sequence_number, output longint horizon,
                                                  output int mask, output int kind,
                                                  output bit [1247:0] entries);
  import "DPI-C" function void ref_membership_build(input int position, input longint generation,
                                                    input int member_set, input longint identity,
                                                    input int stripe_count, output bit [4095:0] sector);
  import "DPI-C" function void ref_su_begin(input int stripe_count);
  import "DPI-C" function void ref_su_membership(input int member, input int attached,
                                                 input bit [4095:0] even, input bit [4095:0] odd);
  import "DPI-C" function void ref_su_summary(input int stripe, input int readable, input bit [4095:0] sector);
  import "DPI-C" function int  ref_su_finish(output longint horizon, output longint highest);
  import "DPI-C" function int  ref_su_table_entry(input int block);
  import "DPI-C" function int  ref_su_stale(input int stripe);
  import "DPI-C" function void ref_su_stripe_record(input int stripe, output int word0, output int word1);
  import "DPI-C" function int  ref_su_free_count();
  import "DPI-C" function int  ref_su_free_at(input int index);
  import "DPI-C" function void tb_exit(input int status);

  localparam int BLOCKS      = 1024;
  localparam int STRIPES     = 40;
  localparam int MAX_FLIGHT  = 8;
  localparam logic [12:0] PRESENT = 13'h0FFF;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic                   req_valid;
  logic                   req_ready;
  sdram_request_t         req;
  logic                   resp_valid;
  sdram_response_t        resp;
  logic                   resp_error;
  logic                   fetch_valid;
  logic                   fetch_ready;
  logic [3:0]             fetch_id;
  stripe_t                fetch_stripe;
  logic                   beat_valid;
  logic [3:0]             beat_id;
  logic [8:0]             beat_word;
  logic [71:0]            beat_data;
  logic                   end_valid;
  logic [3:0]             end_id;
  logic [1:0]             end_status;
  logic                   done;
  logic [20:0]            stripe_count;
  logic [20:0]            free_stripes;
  seq_t                   start_horizon;
  seq_t                   highest_seq;
  logic [1:0]             holders;
  logic [20:0]            stale_count;
  logic                   stale_valid;
  stripe_t                stale_stripe;
  logic                   stale_take;
  logic                   fault;
  logic                   readable = 1'b1;

  commit_rebuild #(
    .MEMBERS        (13),
    .LOGICAL_BLOCKS (BLOCKS)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .array_ready      (1'b1),
    .array_members    (PRESENT),
    .array_stripes    (21'(STRIPES)),
    .table_up         (1'b1),
    .array_readable   (readable),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req              (req),
    .resp_valid       (resp_valid),
    .resp             (resp),
    .resp_error       (resp_error),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_id         (fetch_id),
    .fetch_stripe     (fetch_stripe),
    .fetch_beat_valid (beat_valid),
    .fetch_beat_dest  (READ_TO_CORE),
    .fetch_beat_id    (beat_id),
    .fetch_beat_word  (beat_word),
    .fetch_beat_data  (beat_data),
    .fetch_end_valid  (end_valid),
    .fetch_end_dest   (READ_TO_CORE),
    .fetch_end_id     (end_id),
    .fetch_end_status (end_status),
    .done             (done),
    .stripe_count     (stripe_count),
    .free_stripes     (free_stripes),
    .start_horizon    (start_horizon),
    .highest_seq      (highest_seq),
    .horizon_holders  (holders),
    .stale_count      (stale_count),
    .stale_valid      (stale_valid),
    .stale_stripe     (stale_stripe),
    .stale_take       (stale_take),
    .fault            (fault)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  int  passed = 0;
  int  failed = 0;
  int  errors = 0;
  bit  flip_expected = 0;
  bit  flipped = 0;
  string scenario = "";

  function automatic void check(input bit good, input string what);
    if (good) return;
    errors++;
    if (errors <= 20) $display("FAIL %s: %s", scenario, what);
  endfunction

  // One expected word goes through here, so +flip_expected can change it
  function automatic logic [31:0] expected_word(input logic [31:0] value);
    if (flip_expected && !flipped) begin
      flipped = 1;
      return value ^ 32'h1;
    end
    return value;
  endfunction

  // ==========================================================================
  // Flash contents: one summary sector per stripe
  // ==========================================================================
  // A fetch of a stripe ends unreadable when its number among that
  // stripe's fetches lies in [cut_first, cut_first + cut_count), which
  // stands in for a read cut by a mem reset. cut_all ends every fetch
  // waiting for its page unreadable at once.
  bit [4095:0] sector     [STRIPES];
  int          cut_first  [STRIPES];
  int          cut_count  [STRIPES];
  int          fetch_number [STRIPES];
  bit          cut_all = 0;
  longint      cuts_served = 0;

  function automatic bit [31:0] entry(input bit live, input int kind, input int block);
    return {live, 2'(kind), 4'd0, 25'(block)};
  endfunction

  task automatic put_summary(input int stripe, input int stored_index, input longint sequence_number,
                             input longint horizon, input int kind, input bit [1247:0] entries);
    bit [4095:0] built;
    ref_summary_build(stored_index, sequence_number, horizon, 32'(PRESENT), kind, entries, built);
    sector[stripe] = built;
  endtask

  // ==========================================================================
  // SDRAM model
  // ==========================================================================
  // Requests run in acceptance order, one at a time. A row hit costs one
  // core cycle, any other access eleven and an atomic eight more, and each
  // answer comes ten cycles after its access ends, about the crossing
  // delay of the table arbiter.
  logic [31:0] memory [logic [24:0]];
  sdram_response_t answer_data [$];
  longint          answer_time [$];
  int          outstanding = 0;
  longint      busy_until = 0;
  logic [14:0] open_row = '1;
  bit          sdram_stalls = 0;

  function automatic logic [31:0] read_memory(input logic [24:0] address);
    if (!memory.exists(address)) memory[address] = $urandom;
    return memory[address];
  endfunction

  always @(posedge clk) begin
    resp_valid <= 1'b0;
    resp_error <= 1'b0;
    if (rst) begin
      answer_data.delete();
      answer_time.delete();
      outstanding = 0;
      req_ready  <= 1'b0;
    end else begin
      if (req_valid && req_ready) begin
        sdram_response_t answer;
        logic [31:0]     old;
        longint          cost;
        old          = read_memory(req.address);
        answer       = '0;
        answer.tag   = req.tag;
        cost         = (req.address[24:10] == open_row) ? 1 : 11;
        open_row     = req.address[24:10];
        unique case (req.op)
          SDRAM_READ: answer.data = old;
          SDRAM_WRITE: memory[req.address] = req.data;
          SDRAM_COMPARE_WRITE: begin
            answer.data  = old;
            answer.match = (old & req.compare_mask) == req.compare;
            if (answer.match) memory[req.address] = (old & ~req.mask) | (req.data & req.mask);
            cost += 8;
          end
          default: begin
            answer.data = old;
            memory[req.address] = (old & ~req.mask) | ((old + req.data) & req.mask);
            cost += 8;
          end
        endcase
        busy_until = ((busy_until > cycle) ? busy_until : cycle) + cost;
        answer_data.push_back(answer);
        answer_time.push_back(busy_until + 10);
        outstanding++;
      end
      if (answer_time.size() != 0 && answer_time[0] <= cycle) begin
        resp_valid <= 1'b1;
        resp       <= answer_data.pop_front();
        void'(answer_time.pop_front());
        outstanding--;
      end
      req_ready <= outstanding < 15 && busy_until <= cycle + 4 && !(sdram_stalls && $urandom_range(4) == 0);
    end
  end

  // ==========================================================================
  // Fetch port stand-in
  // ==========================================================================
  // Pages are served in any order once their read time has passed, each as
  // 512 beats back to back. Ends may come late, after the beats of a later
  // fetch.
  int     waiting_id     [$];
  int     waiting_stripe [$];
  longint waiting_time   [$];
  int     end_queue_id     [$];
  int     end_queue_status [$];
  longint end_queue_time   [$];
  int     in_flight = 0;
  bit     sending = 0;
  int     send_id;
  int     send_stripe;
  int     send_word;
  int     read_time = 40;
  longint fetches_served = 0;

  function automatic logic [63:0] page_word(input int stripe, input int word);
    return (word < 64) ? sector[stripe][64*word +: 64] : 64'h0;
  endfunction

  always @(posedge clk) begin
    beat_valid <= 1'b0;
    end_valid  <= 1'b0;
    if (rst) begin
      waiting_id.delete();
      waiting_stripe.delete();
      waiting_time.delete();
      end_queue_id.delete();
      end_queue_status.delete();
      end_queue_time.delete();
      in_flight = 0;
      sending   = 0;
      fetch_ready <= 1'b0;
    end else begin
      if (fetch_valid && fetch_ready) begin
        waiting_id.push_back(int'(fetch_id));
        waiting_stripe.push_back(int'(fetch_stripe));
        waiting_time.push_back(cycle + longint'($urandom_range(read_time, 4 * read_time)));
        in_flight++;
        fetches_served++;
      end

      if (cut_all)
        foreach (waiting_time[i]) waiting_time[i] = -1;

      if (sending) begin
        logic [63:0] word;
        word = page_word(send_stripe, send_word);
        beat_valid <= 1'b1;
        beat_id    <= 4'(send_id);
        beat_word  <= 9'(send_word);
        beat_data  <= {secded_encode(word), word};
        send_word++;
        if (send_word == 512) begin
          sending = 0;
          end_queue_id.push_back(send_id);
          end_queue_status.push_back(0);
          end_queue_time.push_back(cycle + longint'($urandom_range(0, 700)));
        end
      end else begin
        int pick;
        pick = -1;
        foreach (waiting_time[i])
          if (pick < 0 && (waiting_time[i] < 0 || waiting_time[i] <= cycle && $urandom_range(2) != 0)) pick = i;
        if (pick >= 0) begin
          int stripe;
          int number;
          stripe = waiting_stripe[pick];
          number = fetch_number[stripe];
          fetch_number[stripe]++;
          if (waiting_time[pick] < 0 || number >= cut_first[stripe] && number < cut_first[stripe] + cut_count[stripe]) begin
            end_queue_id.push_back(waiting_id[pick]);
            end_queue_status.push_back(2);
            end_queue_time.push_back(cycle);
            cuts_served++;
          end else begin
            sending     = 1;
            send_id     = waiting_id[pick];
            send_stripe = waiting_stripe[pick];
            send_word   = 0;
          end
          waiting_id.delete(pick);
          waiting_stripe.delete(pick);
          waiting_time.delete(pick);
        end
      end

      begin
        int pick;
        pick = -1;
        foreach (end_queue_time[i])
          if (pick < 0 && end_queue_time[i] <= cycle) pick = i;
        if (pick >= 0) begin
          end_valid  <= 1'b1;
          end_id     <= 4'(end_queue_id[pick]);
          end_status <= 2'(end_queue_status[pick]);
          end_queue_id.delete(pick);
          end_queue_status.delete(pick);
          end_queue_time.delete(pick);
          in_flight--;
        end
      end

      fetch_ready <= in_flight < MAX_FLIGHT - 1 && $urandom_range(3) != 0;
    end
  end

  // ==========================================================================
  // Cycle counts for the start-up time
  // ==========================================================================
  // Rebuild steps 4 to 6 (pass one, pass two, ring) and the apply requests
  // taken: table reads, record compares and table writes
  longint step_cycles [3];
  longint table_reads;
  longint compares;
  longint table_writes;

  always @(posedge clk)
    if (rst) begin
      step_cycles  = '{0, 0, 0};
      table_reads  = 0;
      compares     = 0;
      table_writes = 0;
    end else begin
      if (int'(dut.state) >= 4 && int'(dut.state) <= 6) step_cycles[int'(dut.state) - 4]++;
      if (dut.taken_apply && int'(dut.apply_state) == 4) table_reads++;
      if (dut.taken_apply && int'(dut.apply_state) == 6) compares++;
      if (dut.taken_apply && int'(dut.apply_state) == 10) table_writes++;
    end

  task automatic report_cycles();
    $display("TIMING %s: pass one %0d, pass two %0d, ring %0d cycles; %0d table reads, %0d compares, %0d writes",
             scenario, step_cycles[0], step_cycles[1], step_cycles[2], table_reads, compares, table_writes);
  endtask

  // ==========================================================================
  // One rebuild against the reference model
  // ==========================================================================
  longint cycles_to_done;
  longint entries_applied;

  task automatic run_rebuild(input string name, input bit expect_fault);
    longint horizon;
    longint highest;
    int     kept_holders;
    int     stale_expected [$];
    longint start;
    bit [4095:0] even;
    bit [4095:0] odd;

    scenario        = name;
    errors          = 0;
    entries_applied = 0;

    // reference rebuild from the same sectors
    ref_su_begin(STRIPES);
    odd = '0;
    for (int m = 0; m < 12; m++) begin
      ref_membership_build(m, 1, 32'h0FFF, 1, STRIPES, even);
      ref_su_membership(m, 1, even, odd);
    end
    for (int s = 0; s < STRIPES; s++) ref_su_summary(s, 1, sector[s]);
    void'(ref_su_finish(horizon, highest));

    kept_holders = 0;
    for (int s = 0; s < STRIPES; s++) begin
      longint      summary_seq;
      longint      summary_horizon;
      int          mask;
      int          kind;
      bit [1247:0] entries;
      if (ref_summary_decode(sector[s], s, summary_seq, summary_horizon, mask, kind, entries) != 0) continue;
      if (summary_horizon == horizon) kept_holders++;
      if (ref_su_stale(s) != 0) stale_expected.push_back(s);
    end

    // SDRAM holds garbage, as after a power cut
    memory.delete();
    for (int a = 0; a < BLOCKS; a++) memory[SDRAM_TABLE_BASE + 25'(a)] = $urandom;
    for (int a = 0; a < 2 * STRIPES; a++) memory[SDRAM_RECORD_BASE + 25'(a)] = $urandom;

    rst        = 1'b1;
    stale_take = 1'b0;
    repeat (4) @(posedge clk);
    rst   <= 1'b0;
    start = cycle;
    while (!done && cycle - start < 5_000_000) @(posedge clk);
    cycles_to_done = cycle - start;
    check(done == 1'b1, $sformatf("no done within 5,000,000 cycles (state %0d, scan %0d at %0d, apply %0d, ring %0d, in flight %0d, free ids %04h)",
                                  dut.state, dut.scan_state, dut.scan_stripe, dut.apply_state, dut.ring_state,
                                  dut.in_flight, dut.id_free));
    if (expect_fault) begin
      check(fault == 1'b1, "fault expected");
      return;
    end
    check(fault == 1'b0, "fault raised");
    check(stripe_count == 21'(STRIPES), $sformatf("stripe count %0d", stripe_count));

    // H, M and the holders of H
    check(start_horizon == seq_t'(horizon),
          $sformatf("H %0d, reference %0d", start_horizon, horizon));
    check(highest_seq == seq_t'(highest), $sformatf("M %0d, reference %0d", highest_seq, highest));
    check(int'(holders) == ((kept_holders > 2) ? 2 : kept_holders),
          $sformatf("%0d holders of H reported, %0d kept summaries record it", holders, kept_holders));

    // table
    entries_applied = 0;
    for (int b = 0; b < BLOCKS; b++) begin
      logic [31:0] want;
      logic [31:0] found;
      want  = expected_word(ref_su_table_entry(b));
      found = read_memory(SDRAM_TABLE_BASE + 25'(b));
      if (want[31]) entries_applied++;
      check(found == want, $sformatf("table entry %0d is %08h, reference %08h%s", b, found, want,
                                     (flip_expected && b == 0) ? " (expected value flipped by +flip_expected)" : ""));
    end

    // records
    for (int s = 0; s < STRIPES; s++) begin
      int word0;
      int word1;
      ref_su_stripe_record(s, word0, word1);
      check(read_memory(SDRAM_RECORD_BASE + 25'(2 * s)) == word0 &&
            read_memory(SDRAM_RECORD_BASE + 25'(2 * s + 1)) == word1,
            $sformatf("record of stripe %0d is %08h %08h, reference %08h %08h", s,
                      read_memory(SDRAM_RECORD_BASE + 25'(2 * s)),
                      read_memory(SDRAM_RECORD_BASE + 25'(2 * s + 1)), word0, word1));
    end

    // free ring
    check(int'(free_stripes) == ref_su_free_count(),
          $sformatf("%0d free stripes, reference %0d", free_stripes, ref_su_free_count()));
    for (int i = 0; i < ref_su_free_count() && i < int'(free_stripes); i++)
      check(read_memory(SDRAM_RING_BASE + 25'(i)) == 32'(ref_su_free_at(i)),
            $sformatf("ring word %0d is %0d, reference %0d", i, read_memory(SDRAM_RING_BASE + 25'(i)),
                      ref_su_free_at(i)));

    // stale stripes, handed out one at a time
    check(int'(stale_count) == stale_expected.size(),
          $sformatf("%0d stale stripes, reference %0d", stale_count, stale_expected.size()));
    foreach (stale_expected[i]) begin
      longint wait_start;
      wait_start = cycle;
      while (!stale_valid && cycle - wait_start < 1000) @(posedge clk);
      check(stale_valid == 1'b1, $sformatf("stale stripe %0d not offered", i));
      if (!stale_valid) break;
      check(int'(stale_stripe) == stale_expected[i],
            $sformatf("stale stripe %0d is %0d, reference %0d", i, stale_stripe, stale_expected[i]));
      stale_take <= 1'b1;
      @(posedge clk);
      stale_take <= 1'b0;
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    check(stale_valid == 1'b0, "a stale stripe offered beyond the count");
  endtask

  task automatic finish_scenario();
    if (errors == 0) begin
      passed++;
      $display("PASS %s: %0d cycles, %0d blocks mapped, %0d fetches, %0d ended unreadable", scenario,
               cycles_to_done, entries_applied, fetches_served, cuts_served);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors", scenario, errors);
    end
    fetches_served = 0;
    cuts_served    = 0;
  endtask

  function automatic void clear_flash();
    for (int s = 0; s < STRIPES; s++) begin
      sector[s]       = '0;
      cut_first[s]    = 0;
      cut_count[s]    = 0;
      fetch_number[s] = 0;
    end
  endfunction

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  // Overwrites in both stripe orders, a stale stripe, bad CRC, index and
  // magic, a summary fetch cut twice, dead and pad entries, and H recorded
  // by one summary only
  task automatic scenario_directed();
    bit [1247:0] entries;
    clear_flash();

    entries = '0;
    for (int i = 0; i < 39; i++) entries[32*i +: 32] = entry(1, 1, i);
    put_summary(0, 0, 10, 9, 0, entries);

    entries = '0;
    for (int i = 0; i < 20; i++) entries[32*i +: 32] = entry(1, (i % 3 == 0) ? 2 : 1, i);
    for (int i = 20; i < 39; i++) entries[32*i +: 32] = entry(0, 3, 0);
    put_summary(1, 1, 12, 10, 0, entries);

    entries = '0;
    for (int i = 0; i < 20; i++) entries[32*i +: 32] = entry(1, 1, 10 + i);
    put_summary(2, 2, 11, 10, 0, entries);

    entries = '0;
    for (int i = 0; i < 39; i++) entries[32*i +: 32] = entry(1, 1, 100 + i);
    put_summary(3, 3, 13, 11, 0, entries);
    sector[3][8 * 40 +: 8] ^= 8'h10;

    put_summary(4, 5, 15, 11, 0, entries);

    put_summary(5, 5, 16, 11, 0, entries);
    sector[5][7:0] = 8'h02;

    entries = '0;
    for (int i = 0; i < 39; i++) entries[32*i +: 32] = entry(0, 3, 0);
    put_summary(6, 6, 14, 12, 1, entries);

    entries = '0;
    for (int i = 0; i < 11; i++) entries[32*i +: 32] = entry(1, 1, 40 + i);
    put_summary(7, 7, 17, 11, 0, entries);

    entries = '0;
    for (int i = 0; i < 39; i++) entries[32*i +: 32] = entry(1, 1, 200 + i);
    put_summary(8, 8, 8, 7, 0, entries);
    cut_count[8] = 2;

    entries = '0;
    for (int i = 0; i < 6; i++) entries[32*i +: 32] = entry(0, 1, i);
    for (int i = 6; i < 39; i++) entries[32*i +: 32] = entry(1, 1, 300 + i);
    put_summary(9, 9, 9, 8, 0, entries);

    entries = '0;
    for (int i = 0; i < 5; i++) entries[32*i +: 32] = entry(1, 1, 30 + i);
    put_summary(11, 11, 5, 4, 0, entries);

    entries = '0;
    for (int i = 0; i < 39; i++) entries[32*i +: 32] = entry(0, 3, 0);
    put_summary(12, 12, 18, 11, 2, entries);

    entries = '0;
    for (int i = 0; i < 3; i++) entries[32*i +: 32] = entry(1, 1, 500 + i);
    put_summary(20, 20, 4, 3, 0, entries);

    run_rebuild("directed", 0);
    finish_scenario();
  endtask

  // Random summaries over a small block range, so most entries collide
  // Odd runs start the sequence numbers just below 2^32, so the comparison
  // needs both record words.
  task automatic scenario_random(input int seed_index);
    int     sequence_pool [$];
    longint base;
    bit [1247:0] entries;
    clear_flash();
    sdram_stalls = 1;
    for (int n = 1; n <= 100; n++) sequence_pool.push_back(n);
    sequence_pool.shuffle();
    base = (seed_index % 2 == 1) ? 64'hFFFF_FFC0 : 0;
    for (int s = 0; s < STRIPES; s++) begin
      longint sequence_number;
      longint horizon;
      int     roll;
      if ($urandom_range(9) < 2) continue;
      sequence_number = longint'(sequence_pool.pop_front());
      horizon = sequence_number - 1 - longint'($urandom_range(16));
      if (horizon < 0) horizon = 0;
      sequence_number += base;
      horizon         += base;
      entries = '0;
      for (int i = 0; i < 39; i++) begin
        int kind;
        kind = $urandom_range(9);
        if (kind < 7)       entries[32*i +: 32] = entry(1, (kind == 0) ? 2 : 1, $urandom_range(199));
        else if (kind == 7) entries[32*i +: 32] = entry(0, 1, $urandom_range(199));
        else if (kind == 8) entries[32*i +: 32] = entry(0, 3, 0);
      end
      roll = $urandom_range(19);
      put_summary(s, (roll == 0) ? s + 1 : s, sequence_number, horizon, 0, entries);
      if (roll == 1) sector[s][8 * 100 +: 8] ^= 8'h01;
      if (roll == 2) begin
        cut_first[s] = $urandom_range(1);
        cut_count[s] = $urandom_range(1, 3);
      end
    end
    run_rebuild($sformatf("random %0d", seed_index), 0);
    sdram_stalls = 0;
    finish_scenario();
  endtask

  // Every stripe full of live blocks, no stalls: the timing figure
  task automatic scenario_full();
    bit [1247:0] entries;
    clear_flash();
    for (int s = 0; s < STRIPES; s++) begin
      entries = '0;
      for (int i = 0; i < 39; i++) entries[32*i +: 32] = entry(1, 1, (s * 39 + i) % 700);
      put_summary(s, s, longint'(s + 1), longint'(s), 0, entries);
    end
    read_time = 400;
    run_rebuild("full", 0);
    report_cycles();
    read_time = 40;
    finish_scenario();
  endtask

  // Pages come at once, so pass two is bound by the table requests. With
  // overlap set, every later stripe names blocks of earlier ones and
  // replaces them, otherwise every block is named once.
  task automatic scenario_apply_bound(input bit overlap);
    bit [1247:0] entries;
    int          per_stripe;
    clear_flash();
    per_stripe = overlap ? 39 : BLOCKS / STRIPES;
    for (int s = 0; s < STRIPES; s++) begin
      entries = '0;
      for (int i = 0; i < per_stripe; i++) entries[32*i +: 32] = entry(1, 1, (s * per_stripe + i) % BLOCKS);
      put_summary(s, s, longint'(s + 1), longint'(2 * STRIPES), 0, entries);
    end
    read_time = 4;
    run_rebuild(overlap ? "apply bound, replacing" : "apply bound, first mappings", 0);
    report_cycles();
    read_time = 40;
    finish_scenario();
  endtask

  // A fetch that stays unreadable past its retries, in pass one or in pass
  // two, must stop the rebuild with the fault
  task automatic scenario_unreadable(input bit second);
    bit [1247:0] entries;
    clear_flash();
    entries = '0;
    for (int i = 0; i < 39; i++) entries[32*i +: 32] = entry(1, 1, i);
    for (int s = 0; s < 6; s++) put_summary(s, s, longint'(s + 1), longint'(s), 0, entries);
    cut_first[3] = second ? 1 : 0;
    cut_count[3] = 4;
    run_rebuild(second ? "unreadable in pass two" : "unreadable in pass one", 1);
    finish_scenario();
  endtask

  // Every read in flight is cut, and the read side stays closed for a
  // while, as in a mem reset and the identification after it. No fetch may
  // be raised while it is closed, and every cut page is fetched again.
  bit closed_fetch = 0;
  bit fetch_before = 0;

  always @(posedge clk) begin
    if (!rst && !readable && fetch_valid && !fetch_before) closed_fetch = 1;
    fetch_before = fetch_valid;
  end

  // With resets above one, the resets follow one another in the same pass.
  // The members show each reset only lag cycles after the reads in flight
  // were cut, and a fetch raised in that time is cut as well, so no end of
  // these may count as a repeat.
  task automatic scenario_mem_reset(input int at_state, input int delay, input int resets = 1,
                                    input int lag = 1);
    bit [1247:0] entries;
    clear_flash();
    for (int s = 0; s < STRIPES; s++) begin
      entries = '0;
      for (int i = 0; i < 39; i++) entries[32*i +: 32] = entry(1, 1, (s * 17 + i * 5) % 300);
      put_summary(s, s, longint'(s + 1), longint'(s), 0, entries);
    end
    closed_fetch = 0;
    fork
      run_rebuild($sformatf("%0d mem reset%s in %s, %0d cycles to closing", resets, resets > 1 ? "s" : "",
                            at_state == 4 ? "pass one" : "pass two", lag), 0);
      begin
        @(negedge rst);
        while (int'(dut.state) != at_state) @(posedge clk);
        repeat (resets) begin
          repeat (delay) @(posedge clk);
          cut_all = 1;
          repeat (lag) @(posedge clk);
          readable = 1'b0;
          repeat (3) @(posedge clk);
          cut_all = 0;
          repeat (4000) @(posedge clk);
          readable = 1'b1;
        end
      end
    join
    check(!closed_fetch, "a fetch was raised while the read side was closed");
    check(cuts_served != 0, "no fetch was cut");
    finish_scenario();
  endtask

  // An SDRAM error must stop the rebuild with a fault
  task automatic scenario_sdram_error();
    clear_flash();
    fork
      run_rebuild("sdram error", 1);
      begin
        @(negedge rst);
        repeat (3000) @(posedge clk);
        force resp_error = 1'b1;
        @(posedge clk iff resp_valid);
        @(posedge clk);
        release resp_error;
      end
    join
    finish_scenario();
  endtask

  initial begin
    if ($test$plusargs("flip_expected")) flip_expected = 1;
    stale_take   = 1'b0;
    req_ready    = 1'b0;
    fetch_ready  = 1'b0;
    scenario_directed();
    scenario_full();
    scenario_apply_bound(1'b0);
    scenario_apply_bound(1'b1);
    for (int i = 0; i < 24; i++) scenario_random(i);
    scenario_unreadable(1'b0);
    scenario_unreadable(1'b1);
    scenario_mem_reset(4, 300);
    scenario_mem_reset(5, 300);
    scenario_mem_reset(4, 200, 5, 200);
    scenario_sdram_error();
    $display("%0d passed, %0d failed", passed, failed);
    tb_exit(failed == 0 ? 0 : 1);
  end

endmodule
