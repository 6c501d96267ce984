// ============================================================================
// cases_membership.svh : top-level cases of member failure and membership
// ============================================================================

  import "DPI-C" function void ref_membership_build(input int position, input longint generation,
                                                    input int member_set, input longint identity,
                                                    input int stripe_count, output bit [4095:0] sector);
  import "DPI-C" function int  ref_membership_check(input bit [4095:0] sector, input int position);
  import "DPI-C" function int  ref_solve_word(input bit [767:0] chunks, input int missing_first,
                                              input int missing_second, output bit [767:0] solved);
  import "DPI-C" function int  ref_su_member_set();

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int MEMBER_RECORD_FIRST = 0;
  localparam int MEMBER_FAIL_FIRST   = 100;
  localparam int MEMBER_THIRD_FIRST  = 200;
  localparam int MEMBER_STALE_FIRST  = 400;

  // Flush timer once a member is out. A timer near the pad time of a stripe
  // seals nearly every write alone, which the 32-stripe array cannot hold.
  localparam int MEMBER_FLUSH_US     = 100;
  localparam int STALE_MEMBER        = 5;
  localparam int STALE_WRITE_LIMIT   = 6 * BLOCK_SLOTS;

  // Member g of the write-failure case stops after one page for this long,
  // far inside the 2.5 ms busy time-out of the shortened member millisecond
  localparam real MEMBER_STALL_US    = 200.0;

  // +member_plant=name puts a known input on the members' flash, so that a
  // check can be seen to act before the design handles member failure:
  //   record       the records the specification asks for, written by the testbench
  //   record_copy  the same records in the copy of the wrong parity
  //   retire_torn  one page of the first retiring stripe inverted before its check
  //   third_none   no member removed in member_third
  //   stale_copy   member 5 kept in service, and its flash put back as it was at
  //                the failure point while the board is off
  string member_plant = "";

  initial begin
    void'($value$plusargs("member_plant=%s", member_plant));
    if (member_plant != "") $display("NOTE  membership cases run with +member_plant=%s", member_plant);
  end

  // Members out of service in the running case, removed or failed
  bit [MEMBER_COUNT-1:0] members_down = '0;

  // ==========================================================================
  // Member model access
  // ==========================================================================
  function automatic int member_crc_rejects(input int m);
    case (m)
      0:  return member[0].device.crc_rejects;
      1:  return member[1].device.crc_rejects;
      2:  return member[2].device.crc_rejects;
      3:  return member[3].device.crc_rejects;
      4:  return member[4].device.crc_rejects;
      5:  return member[5].device.crc_rejects;
      6:  return member[6].device.crc_rejects;
      7:  return member[7].device.crc_rejects;
      8:  return member[8].device.crc_rejects;
      9:  return member[9].device.crc_rejects;
      10: return member[10].device.crc_rejects;
      11: return member[11].device.crc_rejects;
      default: return member[12].device.crc_rejects;
    endcase
  endfunction

  function automatic int member_blocks_written(input int m);
    case (m)
      0:  return member[0].device.blocks_written;
      1:  return member[1].device.blocks_written;
      2:  return member[2].device.blocks_written;
      3:  return member[3].device.blocks_written;
      4:  return member[4].device.blocks_written;
      5:  return member[5].device.blocks_written;
      6:  return member[6].device.blocks_written;
      7:  return member[7].device.blocks_written;
      8:  return member[8].device.blocks_written;
      9:  return member[9].device.blocks_written;
      10: return member[10].device.blocks_written;
      11: return member[11].device.blocks_written;
      default: return member[12].device.blocks_written;
    endcase
  endfunction

  task automatic member_inject_crc(input int m);
    case (m)
      0:  member[0].device.inject_crc_error();
      1:  member[1].device.inject_crc_error();
      2:  member[2].device.inject_crc_error();
      3:  member[3].device.inject_crc_error();
      4:  member[4].device.inject_crc_error();
      5:  member[5].device.inject_crc_error();
      6:  member[6].device.inject_crc_error();
      7:  member[7].device.inject_crc_error();
      8:  member[8].device.inject_crc_error();
      9:  member[9].device.inject_crc_error();
      10: member[10].device.inject_crc_error();
      11: member[11].device.inject_crc_error();
      default: member[12].device.inject_crc_error();
    endcase
  endtask

  task automatic member_stuck_busy(input int m, input bit on);
    case (m)
      0:  member[0].device.set_stuck_busy(on);
      1:  member[1].device.set_stuck_busy(on);
      2:  member[2].device.set_stuck_busy(on);
      3:  member[3].device.set_stuck_busy(on);
      4:  member[4].device.set_stuck_busy(on);
      5:  member[5].device.set_stuck_busy(on);
      6:  member[6].device.set_stuck_busy(on);
      7:  member[7].device.set_stuck_busy(on);
      8:  member[8].device.set_stuck_busy(on);
      9:  member[9].device.set_stuck_busy(on);
      10: member[10].device.set_stuck_busy(on);
      11: member[11].device.set_stuck_busy(on);
      default: member[12].device.set_stuck_busy(on);
    endcase
  endtask

  // The model corrupts the next block it receives, so a write is refused
  // with a negative token. Each injection waits until the one before it has
  // been used, which makes the retry of the same page fail too.
  task automatic reject_member_writes(input int m, input int count, input real limit_us);
    int  seen;
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    for (int i = 0; i < count; i++) begin
      seen = member_crc_rejects(m);
      member_inject_crc(m);
      while (member_crc_rejects(m) == seen && $realtime < deadline) #(50.0);
      if (member_crc_rejects(m) == seen) begin
        fail($sformatf("member %0d took no write for its injected error %0d within %0.0f us", m, i + 1, limit_us));
        return;
      end
      note($sformatf("member %0d refused a write block, injected error %0d of %0d", m, i + 1, count));
    end
  endtask

  // Busy held on the member's next block once it has programmed the given
  // number of blocks, then released
  bit  stall_active   = 1'b0;
  real stall_released = 0.0;

  task automatic stall_member(input int m, input int after_blocks, input real hold_us, input real limit_us);
    int  base;
    real deadline;
    stall_active   = 1'b1;
    stall_released = 1.0e18;
    base     = member_blocks_written(m);
    deadline = $realtime + limit_us * 1000.0;
    while (member_blocks_written(m) < base + after_blocks && $realtime < deadline) #(50.0);
    if (member_blocks_written(m) < base + after_blocks)
      fail($sformatf("member %0d programmed %0d of %0d blocks before its stall within %0.0f us", m,
                     member_blocks_written(m) - base, after_blocks, limit_us));
    member_stuck_busy(m, 1'b1);
    note($sformatf("member %0d holds busy after %0d blocks", m, member_blocks_written(m) - base));
    #(hold_us * 1000.0);
    member_stuck_busy(m, 1'b0);
    stall_released = $realtime;
    stall_active   = 1'b0;
    note($sformatf("member %0d released after %0.0f us", m, hold_us));
  endtask

  // ==========================================================================
  // Stripe pages with absent members solved
  // ==========================================================================
  function automatic int role_member(input int stripe, input int role);
    if (role < DATA_CHUNKS) return (stripe + 2 + role) % ARRAY_MEMBERS;
    if (role == DATA_CHUNKS) return stripe % ARRAY_MEMBERS;
    return (stripe + 1) % ARRAY_MEMBERS;
  endfunction

  // One page of every role of a stripe, roles 0 to 9 data, 10 P and 11 Q.
  // The roles of absent members are solved from the others over the first
  // word_count words. solvable is low when more than two are absent.
  logic [63:0] stripe_words [12][512];

  task automatic load_stripe_page(input int stripe, input int page, input bit [12:0] absent, input int word_count,
                                  output int missing, output bit solvable);
    logic [63:0] words [512];
    bit          written;
    bit [767:0]  chunks;
    bit [767:0]  solved;
    int          first;
    int          second;
    first   = -1;
    second  = -1;
    missing = 0;
    for (int role = 0; role < ARRAY_MEMBERS; role++) begin /*verilator unroll_disable*/
      if (absent[role_member(stripe, role)]) begin
        missing++;
        if (first < 0) first = role;
        else           second = role;
        for (int w = 0; w < 512; w++) stripe_words[role][w] = '0;
      end else begin
        flash_page(role_member(stripe, role), stripe, page, words, written);
        stripe_words[role] = words;
      end
    end
    solvable = missing <= 2;
    if (missing == 0 || !solvable) return;
    for (int w = 0; w < word_count; w++) begin /*verilator unroll_disable*/
      for (int role = 0; role < ARRAY_MEMBERS; role++) begin /*verilator unroll_disable*/
        chunks[64*role +: 64] = stripe_words[role][w];
      end
      void'(ref_solve_word(chunks, first, second, solved));
      stripe_words[first][w] = solved[64*first +: 64];
      if (second >= 0) stripe_words[second][w] = solved[64*second +: 64];
    end
  endtask

  // Summary sector of a stripe as start-up must see it: read from its
  // member, or solved when that member is absent
  task automatic member_summary(input int stripe, input bit [12:0] absent, output bit [4095:0] sector,
                                output bit readable);
    int missing;
    bit solvable;
    if (!absent[slot_member(stripe, SUMMARY_SLOT)]) begin
      flash_read(slot_member(stripe, SUMMARY_SLOT), longint'(stripe) * 32 + 24, sector, readable);
      return;
    end
    load_stripe_page(stripe, 3, absent, 64, missing, solvable);
    readable = solvable;
    for (int w = 0; w < 64; w++) sector[64*w +: 64] = stripe_words[DATA_CHUNKS - 1][w];
  endtask

  // Page of a block slot, solved when its member is absent
  task automatic member_slot_page(input int stripe, input int slot, input bit [12:0] absent,
                                  output logic [63:0] words [512]);
    bit written;
    int missing;
    bit solvable;
    if (!absent[slot_member(stripe, slot)]) begin
      flash_page(slot_member(stripe, slot), stripe, slot % 4, words, written);
      return;
    end
    load_stripe_page(stripe, slot % 4, absent, 512, missing, solvable);
    words = stripe_words[slot / 4];
    if (!solvable) for (int w = 0; w < 512; w++) words[w] = '1;
  endtask

  // ==========================================================================
  // Start-up rebuild with membership
  // ==========================================================================
  // Step 1 of start-up from the records on flash: a member outside the
  // newest set, or one that does not answer, is absent.
  task automatic flash_absent(output bit [12:0] absent, output bit found, output int member_set);
    bit [4095:0] even;
    bit [4095:0] odd;
    bit          written;
    longint      horizon;
    longint      highest;
    ref_su_begin(STRIPE_COUNT);
    for (int m = 0; m < MEMBER_COUNT; m++) begin /*verilator unroll_disable*/
      flash_read(m, RECORD_SECTOR, even, written);
      flash_read(m, RECORD_SECTOR + 8, odd, written);
      ref_su_membership(m, members_removed[m] ? 0 : 1, even, odd);
    end
    found      = ref_su_finish(horizon, highest) != 0;
    member_set = ref_su_member_set();
    absent     = members_removed & 13'(ARRAY_MASK);
    if (found) absent |= 13'(ARRAY_MASK) & ~13'(member_set);
  endtask

  task automatic member_rebuild(input bit [12:0] absent, output longint horizon, output longint highest);
    bit [4095:0] even;
    bit [4095:0] odd;
    bit [4095:0] sector;
    bit          written;
    ref_su_begin(STRIPE_COUNT);
    for (int m = 0; m < MEMBER_COUNT; m++) begin /*verilator unroll_disable*/
      flash_read(m, RECORD_SECTOR, even, written);
      flash_read(m, RECORD_SECTOR + 8, odd, written);
      ref_su_membership(m, members_removed[m] ? 0 : 1, even, odd);
    end
    for (int s = 0; s < STRIPE_COUNT; s++) begin /*verilator unroll_disable*/
      member_summary(s, absent, sector, written);
      ref_su_summary(s, written ? 1 : 0, sector);
    end
    void'(ref_su_finish(horizon, highest));
  endtask

  // Every acknowledged block must be mapped by the rebuild to a page that
  // holds its write or a later one, with absent members' pages solved
  task automatic member_durability(input string where);
    bit [12:0]   absent;
    bit          found;
    int          member_set;
    longint      horizon;
    longint      highest;
    int          entry;
    int          kind;
    int          missing;
    int          wrong;
    int unsigned block;
    int unsigned tag;
    logic [63:0] words [512];

    flash_absent(absent, found, member_set);
    member_rebuild(absent, horizon, highest);
    missing = 0;
    wrong   = 0;
    foreach (acked_tag[b]) begin
      entry = ref_su_table_entry(int'(b));
      if (entry[31] == 1'b0) begin
        missing++;
        if (missing <= 2)
          fail($sformatf("%s: block %0d acknowledged with tag %0d is not mapped by a rebuild with membership (H %0d, absent %03h)",
                         where, b, acked_tag[b], horizon, absent));
        continue;
      end
      member_slot_page(entry[25:6], entry[5:0], absent, words);
      decode_page(words, kind, block, tag);
      if (kind != 1 || block != b || tag < acked_tag[b] || tag >= next_tag) begin
        wrong++;
        if (wrong <= 2)
          fail($sformatf("%s: block %0d acknowledged with tag %0d, stripe %0d slot %0d holds %s block %0d tag %0d (absent %03h)",
                         where, b, acked_tag[b], entry[25:6], entry[5:0],
                         kind == 1 ? "" : kind == 0 ? "zeros, not" : "garbage, not", block, tag, absent));
      end
    end
    if (missing + wrong > 2)
      fail($sformatf("%s: %0d acknowledged blocks unmapped and %0d wrong in all", where, missing, wrong));
    note($sformatf("%s: membership %s (set %03h), absent %03h, H %0d, %0d acknowledged blocks checked", where,
                   found ? "found" : "not found", member_set, absent, horizon, acked_tag.num()));
  endtask

  // ==========================================================================
  // Retirement
  // ==========================================================================
  // When the horizon passes a stripe, every page that the stripe sent to a
  // member in service must already be durable, so P and Q hold over those
  // members with the ones out of service solved. A stripe named in
  // retire_hold_stripe and sealed from retire_hold_seq on must also not
  // retire before stall_released.
  bit     retire_watch       = 1'b0;
  seq_t   retire_horizon     = '0;
  int     retire_checked     = 0;
  int     retire_hold_stripe = -1;
  longint retire_hold_seq    = -1;
  bit     retire_hold_seen   = 1'b0;
  bit     retire_torn_done   = 1'b0;

  // Records must be on flash before the first stripe sealed after the
  // failure retires
  longint record_watch_seq   = -1;
  bit     record_watch_done  = 1'b0;

  task automatic retire_parity(input int stripe, input longint sequence_number);
    bit [639:0]  data;
    bit [63:0]   p;
    bit [63:0]   q;
    bit [4095:0] sector;
    bit          written;
    int          missing;
    bit          solvable;
    int          victim;

    if (member_plant == "retire_torn" && !retire_torn_done) begin
      retire_torn_done = 1'b1;
      victim = -1;
      for (int role = 0; role < DATA_CHUNKS && victim < 0; role++)
        if (!members_down[role_member(stripe, role)]) victim = role_member(stripe, role);
      flash_read(victim, longint'(stripe) * 32, sector, written);
      flash_write(victim, longint'(stripe) * 32, ~sector);
      note($sformatf("stripe %0d: sector 0 of member %0d inverted before its retirement check (+member_plant=retire_torn)",
                     stripe, victim));
    end

    for (int page = 0; page < 4; page++) begin /*verilator unroll_disable*/
      load_stripe_page(stripe, page, members_down[12:0], 512, missing, solvable);
      if (!solvable || missing == 2) return;
      for (int w = 0; w < 512; w++) begin /*verilator unroll_disable*/
        for (int k = 0; k < DATA_CHUNKS; k++) begin /*verilator unroll_disable*/
          data[64*k +: 64] = stripe_words[k][w];
        end
        ref_pq_word(data, p, q);
        if (p != stripe_words[DATA_CHUNKS][w] || q != stripe_words[DATA_CHUNKS + 1][w]) begin
          fail($sformatf("stripe %0d seq %0d retired with page %0d word %0d not durable on the members in service (%s does not hold, out of service %03h)",
                         stripe, sequence_number, page, w, p != stripe_words[DATA_CHUNKS][w] ? "P" : "Q",
                         members_down[12:0]));
          return;
        end
      end
    end
  endtask

  task automatic retire_check(input longint first, input longint last);
    int stripe;
    for (longint number = first; number <= last; number++) begin /*verilator unroll_disable*/
      stripe = -1;
      foreach (stripe_seq[s]) if (stripe_seq[s] == number) stripe = s;
      if (stripe < 0) continue;
      retire_checked++;
      if (stripe == retire_hold_stripe && retire_hold_seq >= 0 && number >= retire_hold_seq) begin
        retire_hold_seen = 1'b1;
        if ($realtime < stall_released)
          fail($sformatf("stripe %0d seq %0d retired while member pages of it were held busy", stripe, number));
        else
          note($sformatf("stripe %0d seq %0d retired %0.1f us after the held member was released", stripe, number,
                         ($realtime - stall_released) / 1000.0));
      end
      if (record_watch_seq >= 0 && number >= record_watch_seq && !record_watch_done) begin
        record_watch_done = 1'b1;
        record_check_now($sformatf("retirement of stripe %0d seq %0d", stripe, number));
      end
      retire_parity(stripe, number);
    end
  endtask

  always @(posedge dut.clk_core)
    if (!retire_watch || dut.core.rst || !dut.core.startup_done) retire_horizon = dut.core.horizon;
    else if (dut.core.horizon != retire_horizon) begin
      if (dut.core.horizon > retire_horizon) retire_check(longint'(retire_horizon) + 1, longint'(dut.core.horizon));
      retire_horizon = dut.core.horizon;
    end

  // ==========================================================================
  // Membership records
  // ==========================================================================
  // Copies of every record sector before the failure, and what the new
  // generation must hold
  bit [4095:0] record_before [MEMBER_COUNT][2];
  bit          record_before_written [MEMBER_COUNT][2];
  int          record_failed      = -1;
  longint      record_generation  = 0;
  int          record_set         = ARRAY_MASK;
  longint      record_identity    = 0;
  bit          record_identity_known = 1'b0;

  function automatic longint record_field_generation(input bit [4095:0] sector);
    return longint'(sector[64 +: 48]);
  endfunction

  // Newest valid record of the array before the failure
  task automatic record_snapshot();
    bit [4095:0] sector;
    bit          written;
    longint      generation;
    record_generation     = 0;
    record_set            = ARRAY_MASK;
    record_identity       = 0;
    record_identity_known = 1'b0;
    for (int m = 0; m < MEMBER_COUNT; m++) begin /*verilator unroll_disable*/
      for (int copy = 0; copy < 2; copy++) begin
        flash_read(m, RECORD_SECTOR + 8 * copy, sector, written);
        record_before[m][copy]         = sector;
        record_before_written[m][copy] = written;
        if (!written || ref_membership_check(sector, m) != 0) continue;
        generation = record_field_generation(sector);
        if (!record_identity_known || generation > record_generation) begin
          record_generation     = generation;
          record_set            = int'(sector[128 +: 13]);
          record_identity       = longint'(sector[192 +: 64]);
          record_identity_known = 1'b1;
        end
      end
    end
    note($sformatf("membership before the failure: %s", record_identity_known ?
                   $sformatf("generation %0d, set %03h, identity %016h", record_generation, record_set, record_identity) :
                   "no record on any member"));
  endtask

  // The records that the specification asks for, or the same in the wrong
  // copy, written by the testbench
  task automatic record_plant(input bit wrong_copy);
    bit [4095:0] sector;
    longint      generation;
    int          copy;
    generation = record_generation + 1;
    copy       = int'(generation % 2);
    if (wrong_copy) copy = 1 - copy;
    for (int m = 0; m < ARRAY_MEMBERS; m++) begin /*verilator unroll_disable*/
      if (m == record_failed || members_removed[m]) continue;
      ref_membership_build(m, generation, record_set & ~(1 << record_failed),
                           record_identity_known ? record_identity : 64'h0123_4567_89AB_CDEF, STRIPE_COUNT, sector);
      flash_write(m, RECORD_SECTOR + 8 * copy, sector);
    end
    note($sformatf("generation %0d planted in copy %0d of every member in service (+member_plant=%s)", generation, copy,
                   member_plant));
  endtask

  // Every array member in service holds the next generation, in the copy of
  // its parity, with the failed member left out of the set, and the other
  // copy is untouched so that a torn write leaves it readable.
  task automatic record_check_now(input string where);
    bit [4095:0] sector;
    bit [4095:0] expected;
    bit          written;
    bit          written_other;
    int          check;
    int          copy;
    int          bad;
    longint      generation;
    longint      identity;
    longint      first_identity;
    bit          first_seen;
    int          expected_set;

    generation   = record_generation + 1;
    copy         = int'(generation % 2);
    expected_set = record_set & ~(1 << record_failed);
    bad          = 0;
    first_seen   = 1'b0;
    first_identity = 0;
    for (int m = 0; m < ARRAY_MEMBERS; m++) begin /*verilator unroll_disable*/
      if (m == record_failed || members_removed[m]) continue;
      flash_read(m, RECORD_SECTOR + 8 * copy, sector, written);
      check = ref_membership_check(sector, m);
      if (!written || check != 0) begin
        bad++;
        flash_read(m, RECORD_SECTOR + 8 * (1 - copy), expected, written_other);
        if (bad <= 3)
          fail($sformatf("at %s: member %0d has no valid record of generation %0d in sector %0d (%s)%s", where, m,
                         generation, RECORD_SECTOR + 8 * copy,
                         !written ? "never written" : check == 1 ? "magic" : check == 2 ? "CRC" : "position",
                         written_other && ref_membership_check(expected, m) == 0 &&
                         record_field_generation(expected) == generation ?
                         $sformatf(", it is in sector %0d, the copy of the other parity", RECORD_SECTOR + 8 * (1 - copy)) :
                         ""));
        continue;
      end
      identity = longint'(sector[192 +: 64]);
      if (record_field_generation(sector) != generation || int'(sector[128 +: 13]) != expected_set) begin
        bad++;
        if (bad <= 3)
          fail($sformatf("at %s: member %0d record in sector %0d holds generation %0d set %03h, expected %0d and %03h",
                         where, m, RECORD_SECTOR + 8 * copy, record_field_generation(sector), sector[128 +: 13],
                         generation, expected_set));
        continue;
      end
      if (record_identity_known && identity != record_identity)
        fail($sformatf("at %s: member %0d record changes the array identity from %016h to %016h", where, m,
                       record_identity, identity));
      if (first_seen && identity != first_identity)
        fail($sformatf("at %s: member %0d record has identity %016h, another member %016h", where, m, identity,
                       first_identity));
      first_seen     = 1'b1;
      first_identity = identity;
      ref_membership_build(m, generation, expected_set, identity, STRIPE_COUNT, expected);
      if (sector != expected)
        fail($sformatf("at %s: member %0d record differs from the layout outside its fields", where, m));

      flash_read(m, RECORD_SECTOR + 8 * (1 - copy), sector, written);
      if (written != record_before_written[m][1 - copy] || sector != record_before[m][1 - copy])
        fail($sformatf("at %s: member %0d copy %0d, the one of the earlier generation, was rewritten", where, m,
                       1 - copy));
    end
    if (bad == 0) note($sformatf("at %s: generation %0d with set %03h in copy %0d of every member in service", where,
                                 generation, expected_set, copy));
    else if (bad > 3) fail($sformatf("at %s: %0d members without the new record", where, bad));
  endtask

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  task automatic wait_member_failed(input int m, input real limit_us, input string what);
    logic [31:0] value;
    real         deadline;
    deadline = $realtime + limit_us * 1000.0;
    value    = '0;
    while (!value[m] && $realtime < deadline) begin
      bc_read(REG_FAILED, value);
      if (!value[m]) #(5_000.0);
    end
    if (!value[m]) fail($sformatf("%s: MEMBER_FAILED %04h does not show member %0d after %0.0f us", what, value, m,
                                  limit_us));
    else note($sformatf("%s: MEMBER_FAILED %04h", what, value));
  endtask

  task automatic check_failed_set(input bit [12:0] expected, input string what);
    logic [31:0] value;
    logic [31:0] events;
    bc_read(REG_FAILED, value);
    if (value[12:0] != expected) fail($sformatf("%s: MEMBER_FAILED %04h, expected %04h", what, value, expected));
    bc_read(REG_EVENT_STATUS, events);
    if (!events[2]) fail($sformatf("%s: EVENT_STATUS %08h without the member-failed event", what, events));
  endtask

  // Every array member's write buffer empty for 20 us
  task automatic wait_members_idle(input real limit_us, input string what);
    real deadline;
    real quiet_from;
    deadline   = $realtime + limit_us * 1000.0;
    quiet_from = $realtime;
    while ($realtime < deadline) begin
      if ((13'(dut.core.member_wbuf_empty) & 13'(ARRAY_MASK)) != 13'(ARRAY_MASK)) quiet_from = $realtime;
      else if ($realtime - quiet_from >= 20_000.0) return;
      #(500.0);
    end
    fail($sformatf("%s: member write buffers still busy after %0.0f us", what, limit_us));
  endtask

  // Writes from a process of their own, so that a sled that stops taking
  // writes fails the step instead of holding the case
  task automatic send_writes(input int unsigned first_block, input int count, input real limit_us,
                             input string what, output bit sent);
    int unsigned first_tag;
    real         deadline;
    first_tag = next_tag;
    fork
      for (int i = 0; i < count; i++) host_write(first_block + i);
    join_none
    deadline = $realtime + limit_us * 1000.0;
    while ((next_tag < first_tag + count || peer.pending_taken != peer.pending_made) && $realtime < deadline)
      #(500.0);
    sent = next_tag >= first_tag + count && peer.pending_taken == peer.pending_made;
    if (!sent) fail($sformatf("%s: the link had not taken %0d writes after %0.0f us", what, count, limit_us));
  endtask

  task automatic read_blocks(input int unsigned blocks [$], input real limit_us, input string what);
    begin_step(what, limit_us + 1_000.0);
    foreach (blocks[i]) host_read(blocks[i]);
    wait_reads(limit_us);
  endtask

  task automatic member_closing(input string where);
    retire_watch = 1'b0;
    member_durability(where);
    note($sformatf("%0d retirements checked on the members in service", retire_checked));
    removal_closing();
  endtask

  function automatic void start_watch();
    members_down      = '0;
    retire_checked    = 0;
    retire_hold_stripe = -1;
    retire_hold_seq   = -1;
    retire_hold_seen  = 1'b0;
    record_watch_seq  = -1;
    record_watch_done = 1'b0;
    retire_watch      = 1'b1;
  endfunction

  // ==========================================================================
  // Review row R19: a page write fails twice while the stripe is pending
  // ==========================================================================
  // A few writes open stripe S. With the members idle, the slot 39 member f
  // of S is set to refuse its next page twice, and the P member g of S is
  // held busy after one more page. The flush timer then pads and seals S, so
  // f fails on a page of S while g still holds pages of S.
  task automatic case_member_write_fail();
    int unsigned blocks [$];
    int unsigned first_tag;
    int          stripe;
    int          failing;
    int          held;
    bit          placed;
    bit          sent;
    longint      next_before;

    begin_step("write fail setup", 1_500.0);
    start_watch();
    set_flush_time(65535);
    first_tag = next_tag;
    for (int i = 0; i < 6; i++) begin
      host_write(MEMBER_FAIL_FIRST + i);
      blocks.push_back(MEMBER_FAIL_FIRST + i);
    end
    wait_placed(next_tag - 1, 500.0, "write fail setup", placed);
    if (!placed || !placed_stripe.exists(first_tag)) return;
    stripe  = placed_stripe[first_tag];
    failing = slot_member(stripe, SUMMARY_SLOT);
    held    = stripe % ARRAY_MEMBERS;
    note($sformatf("stripe %0d: slot 39 on member %0d, P on member %0d", stripe, failing, held));
    wait_members_idle(800.0, "write fail setup");

    begin_step("write fail", 3_000.0);
    durability_each = 1'b0;
    members_down[failing] = 1'b1;
    bc_read48(REG_NEXT_SEQ, next_before);
    retire_hold_stripe = stripe;
    retire_hold_seq    = next_before;
    fork
      reject_member_writes(failing, 2, 1_000.0);
      stall_member(held, 8, MEMBER_STALL_US, 1_000.0);
    join_none
    set_flush_time(MEMBER_FLUSH_US);
    wait_member_failed(failing, 1_000.0, "write fail");
    while (stall_active) #(1_000.0);
    check_failed_set(13'(1 << failing), "write fail");

    begin_step("write fail completion", 4_000.0);
    wait_completed(next_tag - 1, 1_500.0, "writes of the stripe with the failed page");
    if (!retire_hold_seen) fail($sformatf("stripe %0d was not seen to retire after the failure", stripe));
    send_writes(MEMBER_FAIL_FIRST + 6, 10, 500.0, "writes after the failure", sent);
    for (int i = 6; i < 16; i++) blocks.push_back(MEMBER_FAIL_FIRST + i);
    wait_completed(next_tag - 1, 1_500.0, "writes after the failure");

    read_blocks(blocks, 1_500.0, "write fail read-back");
    member_closing("write fail end");
  endtask

  // ==========================================================================
  // Membership record after a member failure
  // ==========================================================================
  localparam int RECORD_MEMBER = 3;

  task automatic case_member_record();
    int unsigned blocks [$];
    longint      next_before;
    bit          sent;
    logic [31:0] completed;

    begin_step("record setup", 2_000.0);
    start_watch();
    set_flush_time(65535);
    for (int i = 0; i < 12; i++) begin
      host_write(MEMBER_RECORD_FIRST + i);
      blocks.push_back(MEMBER_RECORD_FIRST + i);
    end
    host_flush(completed);
    set_flush_time(MEMBER_FLUSH_US);
    record_snapshot();
    record_failed = RECORD_MEMBER;

    begin_step("record failure", 2_500.0);
    durability_each = 1'b0;
    bc_read48(REG_NEXT_SEQ, next_before);
    member_set_absent(RECORD_MEMBER, 1'b1);
    members_down[RECORD_MEMBER] = 1'b1;
    record_watch_seq = next_before;
    note($sformatf("member %0d removed", RECORD_MEMBER));
    send_writes(MEMBER_RECORD_FIRST + 12, 12, 500.0, "writes after the removal", sent);
    for (int i = 12; i < 24; i++) blocks.push_back(MEMBER_RECORD_FIRST + i);
    wait_member_failed(RECORD_MEMBER, 1_000.0, "record failure");
    if (member_plant == "record" || member_plant == "record_copy") record_plant(member_plant == "record_copy");
    check_failed_set(13'(1 << RECORD_MEMBER), "record failure");

    begin_step("record completion", 2_500.0);
    wait_completed(next_tag - 1, 1_500.0, "writes after the failure");
    if (!record_watch_done) fail("no stripe sealed after the failure retired");
    record_check_now("the end of the case");

    read_blocks(blocks, 1_500.0, "record read-back");
    member_closing("record end");
  endtask

  // ==========================================================================
  // A third member absent
  // ==========================================================================
  // Two members leave, each followed by writes that must complete. After
  // the third, writes sent once MEMBER_FAILED shows it are never completed,
  // and each committed block is read alone: data when its member is in
  // service, RD_ERR when its member is absent.
  localparam int  THIRD_BLOCKS   = 40;
  localparam real THIRD_QUIET_US = 2_000.0;

  task automatic case_member_third();
    int          leaving [3];
    int          holder [int unsigned];
    int          entry;
    int          chosen_absent;
    int          chosen_present;
    int          errors_seen;
    int          answers_seen;
    int unsigned after_tag;
    int unsigned block;
    longint      horizon;
    longint      highest;
    logic [31:0] value;
    logic [31:0] completed;
    bit [12:0]   expected;
    bit          sent;

    leaving[0] = 1;
    leaving[1] = 6;
    leaving[2] = 10;

    begin_step("third setup", 2_500.0);
    start_watch();
    set_flush_time(65535);
    for (int i = 0; i < THIRD_BLOCKS; i++) host_write(MEMBER_THIRD_FIRST + i);
    host_flush(completed);
    set_flush_time(MEMBER_FLUSH_US);
    rebuild_from_flash(horizon, highest);
    for (int i = 0; i < THIRD_BLOCKS; i++) begin
      entry = ref_su_table_entry(MEMBER_THIRD_FIRST + i);
      if (entry[31]) holder[MEMBER_THIRD_FIRST + i] = slot_member(entry[25:6], entry[5:0]);
    end
    durability_each = 1'b0;

    expected = '0;
    for (int k = 0; k < 3; k++) begin
      begin_step($sformatf("third removal %0d, member %0d", k + 1, leaving[k]), 3_000.0);
      if (member_plant != "third_none") begin
        member_set_absent(leaving[k], 1'b1);
        members_down[leaving[k]] = 1'b1;
        note($sformatf("member %0d removed", leaving[k]));
      end else note($sformatf("member %0d left in service (+member_plant=third_none)", leaving[k]));
      expected[leaving[k]] = 1'b1;
      send_writes(MEMBER_THIRD_FIRST + THIRD_BLOCKS + 6 * k, k < 2 ? 6 : 4, 500.0,
                  $sformatf("writes after removal %0d", k + 1), sent);
      wait_member_failed(leaving[k], 1_000.0, "third removal");
      if (k < 2) wait_completed(next_tag - 1, 1_500.0, $sformatf("writes with %0d members absent", k + 1));
    end
    check_failed_set(expected, "three members absent");

    // Writes sent from here must never complete. The wait is about twice
    // what a lone write takes on a healthy sled (timer, padded stripe and
    // carrier), so a write that completes late is still seen.
    begin_step("writes with three absent", 3_000.0);
    after_tag = next_tag;
    fork
      for (int i = 0; i < 5; i++) host_write(MEMBER_THIRD_FIRST + THIRD_BLOCKS + 18 + i);
    join_none
    #(THIRD_QUIET_US * 1000.0);
    bc_read(REG_COMPLETED_TAG, value);
    if (peer.completed_tag >= after_tag || value >= after_tag)
      fail($sformatf("write tag %0d completed with three members absent (WR_DONE %0d, COMPLETED_TAG %0d)", after_tag,
                     peer.completed_tag, value));
    link_read(REG_STATUS, value);
    note($sformatf("STATUS %08h over the link with three members absent", value));

    // each read alone, so its answer is known to be data or RD_ERR
    begin_step("reads with three absent", 2_500.0);
    allow_read_errors = 1'b1;
    chosen_absent  = 0;
    chosen_present = 0;
    foreach (holder[b]) begin
      if (expected[holder[b]] && chosen_absent >= 5) continue;
      if (!expected[holder[b]] && chosen_present >= 5) continue;
      block        = b;
      errors_seen  = read_errors;
      answers_seen = reads_returned;
      host_read(block);
      wait_reads(300.0);
      if (expected[holder[b]]) begin
        chosen_absent++;
        if (read_errors == errors_seen)
          fail($sformatf("read of block %0d on absent member %0d was answered with data", b, holder[b]));
      end else begin
        chosen_present++;
        if (read_errors != errors_seen || reads_returned == answers_seen)
          fail($sformatf("read of block %0d on member %0d in service was not answered with its data", b, holder[b]));
      end
    end
    allow_read_errors = 1'b0;
    note($sformatf("%0d reads on absent members and %0d on members in service", chosen_absent, chosen_present));
    if (chosen_absent == 0 || chosen_present == 0)
      fail($sformatf("the %0d blocks give %0d reads on absent members and %0d on others", THIRD_BLOCKS, chosen_absent,
                     chosen_present));
    retire_watch = 1'b0;
    removal_closing();
  endtask

  // ==========================================================================
  // Review row R5: a failed member returns with stale contents
  // ==========================================================================
  // Writes run until an open stripe S whose slot 39 lies on member 5 holds
  // a few blocks. Member 5 then stops answering, so its writes time out, S
  // fills and commits on the other eleven, and every write is acknowledged.
  // Member 5's slot 39 page of S holds an older valid summary. The board
  // loses power, member 5 answers again when it returns, and every block
  // must read back exactly, with member 5 treated as absent.
  bit [4095:0] stale_sectors [longint];
  bit          stale_written [longint];

  task automatic stale_snapshot();
    bit [4095:0] sector;
    bit          written;
    stale_sectors.delete();
    stale_written.delete();
    for (longint sector_index = 0; sector_index < RECORD_SECTOR; sector_index++) begin /*verilator unroll_disable*/
      flash_read(STALE_MEMBER, sector_index, sector, written);
      stale_sectors[sector_index] = sector;
      stale_written[sector_index] = written;
    end
  endtask

  task automatic stale_restore();
    bit [4095:0] sector;
    bit          written;
    int          changed;
    changed = 0;
    for (longint sector_index = 0; sector_index < RECORD_SECTOR; sector_index++) begin /*verilator unroll_disable*/
      flash_read(STALE_MEMBER, sector_index, sector, written);
      if (sector != stale_sectors[sector_index] || written != stale_written[sector_index]) begin
        flash_write(STALE_MEMBER, sector_index, stale_sectors[sector_index]);
        changed++;
      end
    end
    note($sformatf("member %0d: %0d sectors put back as they were at the failure point (+member_plant=stale_copy)",
                   STALE_MEMBER, changed));
  endtask

  // Slot 39 of the stripe on member 5 keeps a valid summary of an earlier
  // occupant. One is written there when the stripe has none.
  task automatic stale_summary(input int stripe);
    bit [4095:0] sector;
    bit          written;
    bit [1247:0] entries;
    flash_read(STALE_MEMBER, longint'(stripe) * 32 + 24, sector, written);
    if (written && ref_summary_check(sector, stripe) == 0) begin
      note($sformatf("stripe %0d: member %0d already holds an earlier summary in slot 39", stripe, STALE_MEMBER));
      return;
    end
    entries = '0;
    for (int slot = 0; slot < BLOCK_SLOTS; slot++) entries[32*slot +: 32] = {1'b1, 2'd1, 4'd0, 25'(900 + slot)};
    ref_summary_build(stripe, 1, 0, ARRAY_MASK, 0, entries, sector);
    flash_write(STALE_MEMBER, longint'(stripe) * 32 + 24, sector);
    for (int s = 1; s < 8; s++) flash_write(STALE_MEMBER, longint'(stripe) * 32 + 24 + s, '0);
    note($sformatf("stripe %0d: member %0d slot 39 given an earlier summary (seq 1, blocks 900 to 938)", stripe,
                   STALE_MEMBER));
  endtask

  task automatic case_member_return_stale();
    int unsigned blocks [$];
    int unsigned fresh [$];
    int          target;
    int          writes;
    int          stripes_checked;
    bit          plant;
    bit          cut;
    bit          readable;
    bit [4095:0] sector;
    bit [4095:0] kept [longint];
    bit          written;
    longint      failure_seq;
    longint      restart_seq;
    longint      sequence_number;
    longint      horizon;
    int          mask;
    int          kind;
    int          changed;
    bit [1247:0] entries;
    logic [31:0] completed;
    bit          sent;

    plant = member_plant == "stale_copy";
    begin_step("stale fill", 5_000.0);
    start_watch();
    set_flush_time(65535);
    target = -1;
    writes = 0;
    while (target < 0 && writes < STALE_WRITE_LIMIT) begin
      host_write(MEMBER_STALE_FIRST + writes);
      blocks.push_back(MEMBER_STALE_FIRST + writes);
      writes++;
      for (int a = 0; a < ACCUMULATORS; a++)
        if (dut.core.stripe_open[a] && slot_member(int'(dut.core.stripe_index[a]), SUMMARY_SLOT) == STALE_MEMBER &&
            open_blocks[a] >= 4)
          target = int'(dut.core.stripe_index[a]);
    end
    if (target < 0) begin
      fail($sformatf("no open stripe with slot 39 on member %0d held 4 blocks within %0d writes", STALE_MEMBER, writes));
      return;
    end
    note($sformatf("stripe %0d (slot 39 on member %0d) open with blocks after %0d writes", target, STALE_MEMBER, writes));

    // member 5 stops answering mid-stripe
    begin_step("stale failure", 6_000.0);
    durability_each = 1'b0;
    bc_read48(REG_NEXT_SEQ, failure_seq);
    members_down[STALE_MEMBER] = 1'b1;
    if (plant) begin
      stale_snapshot();
      note($sformatf("member %0d left in service, its flash kept as at this point (+member_plant=stale_copy)",
                     STALE_MEMBER));
    end else begin
      member_set_absent(STALE_MEMBER, 1'b1);
      stale_summary(target);
      note($sformatf("member %0d stops answering", STALE_MEMBER));
    end
    sent = 1'b1;
    while ((!stripe_seq.exists(target) || stripe_seq[target] < failure_seq) && writes < STALE_WRITE_LIMIT + 80 &&
           sent) begin
      send_writes(MEMBER_STALE_FIRST + writes, 4, 400.0, "writes after the failure", sent);
      for (int i = 0; i < 4; i++) blocks.push_back(MEMBER_STALE_FIRST + writes + i);
      writes += 4;
      #(10_000.0);
    end
    if (!stripe_seq.exists(target) || stripe_seq[target] < failure_seq)
      fail($sformatf("stripe %0d did not seal after the failure within %0d writes", target, writes));
    else note($sformatf("stripe %0d sealed as seq %0d after the failure", target, stripe_seq[target]));
    set_flush_time(MEMBER_FLUSH_US);
    wait_member_failed(STALE_MEMBER, 1_000.0, "stale failure");
    wait_completed(next_tag - 1, 2_000.0, "writes around the failure");

    // power cycle, member 5 back with what it held
    begin_step("stale power cut", 200.0);
    hold_traffic = 1'b1;
    power_fail_n = 1'b0;
    cut_at       = $realtime;
    cut_fired    = 1'b0;
    #(3_000.0);
    board_power_down();
    if (plant) begin
      stale_restore();
      stale_summary(target);
    end else member_set_absent(STALE_MEMBER, 1'b0);
    note($sformatf("power off, member %0d fitted again", STALE_MEMBER));
    member_durability("stale power off");
    for (longint sector_index = 0; sector_index < RECORD_SECTOR; sector_index++) begin /*verilator unroll_disable*/
      flash_read(STALE_MEMBER, sector_index, sector, written);
      kept[sector_index] = sector;
    end
    peer_new_session();
    #(CUT_OFF_US * 1000.0);
    board_power_up();
    wait_power_on_start("stale restart", cut);
    hold_traffic = 1'b0;
    bc_read48(REG_NEXT_SEQ, restart_seq);
    read_blocks(blocks, 5_000.0, "stale read-back after the restart");

    // new writes leave member 5 out
    begin_step("stale writes after the restart", 3_000.0);
    for (int i = 0; i < 20; i++) begin
      host_write(MEMBER_STALE_FIRST + writes + i);
      fresh.push_back(MEMBER_STALE_FIRST + writes + i);
    end
    host_flush(completed);
    stripes_checked = 0;
    foreach (stripe_seq[s]) begin
      if (stripe_seq[s] < restart_seq) continue;
      member_summary(s, 13'(1 << STALE_MEMBER), sector, readable);
      if (!readable || ref_summary_decode(sector, s, sequence_number, horizon, mask, kind, entries) != 0) begin
        fail($sformatf("stripe %0d sealed after the restart has no valid summary", s));
        continue;
      end
      stripes_checked++;
      if (mask[STALE_MEMBER])
        fail($sformatf("stripe %0d seq %0d sealed after the restart has present mask %04h with member %0d", s,
                       sequence_number, mask, STALE_MEMBER));
    end
    note($sformatf("%0d stripes sealed after the restart checked for member %0d", stripes_checked, STALE_MEMBER));
    foreach (fresh[i]) blocks.push_back(fresh[i]);
    read_blocks(blocks, 5_000.0, "stale read-back at the end");

    changed = 0;
    for (longint sector_index = 0; sector_index < RECORD_SECTOR; sector_index++) begin /*verilator unroll_disable*/
      flash_read(STALE_MEMBER, sector_index, sector, written);
      if (sector != kept[sector_index]) changed++;
    end
    if (changed != 0)
      fail($sformatf("%0d stripe sectors of member %0d were rewritten before it was rebuilt", changed, STALE_MEMBER));
    member_closing("stale end");
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  task automatic run_membership_case(input string name, output bit found);
    found = 1'b1;
    case (name)
      "member_return_stale": fork case_member_return_stale(); join
      "member_write_fail":   fork case_member_write_fail(); join
      "member_record":       fork case_member_record(); join
      "member_third":        fork case_member_third(); join
      default:               found = 1'b0;
    endcase
    retire_watch = 1'b0;
  endtask
