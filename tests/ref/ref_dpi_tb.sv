// ============================================================================
// ref_dpi_tb.sv : reference model against raid_pkg, through DPI
// ============================================================================
module ref_dpi_tb;
  import raid_pkg::*;

  // --------------------------------------------------------------------------
  // DPI imports
  // --------------------------------------------------------------------------
  import "DPI-C" function int      ref_gf_mul(input int a, input int b);
  import "DPI-C" function int      ref_q_coefficient(input int chunk);
  import "DPI-C" function void     ref_pq_word(input bit [639:0] data, output bit [63:0] p, output bit [63:0] q);
  import "DPI-C" function int      ref_solve_word(input bit [767:0] chunks, input int missing_first,
                                                  input int missing_second, output bit [767:0] solved);
  import "DPI-C" function int      ref_data_member(input int stripe, input int chunk);
  import "DPI-C" function int      ref_p_member(input int stripe);
  import "DPI-C" function int      ref_q_member(input int stripe);
  import "DPI-C" function int      ref_secded_encode(input longint data);
  import "DPI-C" function void     ref_secded_decode(input bit [71:0] word, output longint data,
                                                     output int corrected, output int uncorrectable);
  import "DPI-C" function int      ref_crc32_word(input int crc, input int word);
  import "DPI-C" function void     ref_summary_build(input int stripe, input longint sequence_number, input longint horizon,
                                                     input int mask, input int kind, input bit [1247:0] entries,
                                                     output bit [4095:0] sector);
  import "DPI-C" function int      ref_summary_check(input bit [4095:0] sector, input int stripe);
  import "DPI-C" function int      ref_table_entry(input int mapped, input int stripe, input int slot);
  import "DPI-C" function longint  ref_seed_word(input int block, input int tag, input int word);
  import "DPI-C" function int      ref_seed_decode(input int word, input longint data, output int block,
                                                   output int tag);
  import "DPI-C" function int      ref_gf_inverse(input int a);
  import "DPI-C" function int      ref_summary_decode(input bit [4095:0] sector, input int stripe,
                                                      output longint sequence_number, output longint horizon,
                                                      output int mask, output int kind,
                                                      output bit [1247:0] entries);
  import "DPI-C" function void     ref_membership_build(input int position, input longint generation,
                                                        input int member_set, input longint identity,
                                                        input int stripe_count, output bit [4095:0] sector);
  import "DPI-C" function int      ref_membership_check(input bit [4095:0] sector, input int position);
  import "DPI-C" function void     ref_stripe_record(input longint sequence_number, input int mask,
                                                     input int count, output int word0, output int word1);

  // Scoreboard
  import "DPI-C" function void     ref_sb_reset();
  import "DPI-C" function void     ref_sb_host_write(input int block, input int tag);
  import "DPI-C" function int      ref_sb_completion(input int tag);
  import "DPI-C" function int      ref_sb_read_issue(input int block);
  import "DPI-C" function int      ref_sb_read_check(input int handle, input bit [32767:0] page);
  import "DPI-C" function void     ref_sb_power_cut();
  import "DPI-C" function int      ref_sb_start_up();
  import "DPI-C" function int      ref_sb_error_count();
  import "DPI-C" function string   ref_sb_last_error();
  import "DPI-C" function int      ref_sb_block_count();
  import "DPI-C" function int      ref_sb_block_at(input int index);

  // Start-up check
  import "DPI-C" function void     ref_su_begin(input int stripe_count);
  import "DPI-C" function void     ref_su_membership(input int member, input int attached,
                                                     input bit [4095:0] even, input bit [4095:0] odd);
  import "DPI-C" function void     ref_su_summary(input int stripe, input int readable, input bit [4095:0] sector);
  import "DPI-C" function int      ref_su_finish(output longint horizon, output longint highest);
  import "DPI-C" function int      ref_su_member_set();
  import "DPI-C" function int      ref_su_table_entry(input int block);
  import "DPI-C" function int      ref_su_stale(input int stripe);
  import "DPI-C" function int      ref_su_valid_count(input int stripe);
  import "DPI-C" function void     ref_su_stripe_record(input int stripe, output int word0, output int word1);
  import "DPI-C" function int      ref_su_free_count();
  import "DPI-C" function int      ref_su_free_at(input int index);

  int passed = 0;
  int failed = 0;
  int group_checks;
  int group_errors;

  function automatic void start_group();
    group_checks = 0;
    group_errors = 0;
  endfunction

  function automatic void expect_equal(input logic [127:0] found, input logic [127:0] expected, input string what);
    group_checks++;
    if (found !== expected) begin
      if (group_errors < 4) $display("  mismatch %s: found %h expected %h", what, found, expected);
      group_errors++;
    end
  endfunction

  function automatic void end_group(input string name);
    if (group_checks == 0) begin
      $display("FAIL %s: no checks ran", name);
      failed++;
    end else if (group_errors == 0) begin
      $display("PASS %s (%0d checks)", name, group_checks);
      passed++;
    end else begin
      $display("FAIL %s: %0d of %0d checks", name, group_errors, group_checks);
      failed++;
    end
  endfunction

  function automatic logic [31:0] sector_crc(input logic [63:0] words [64]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int w = 0; w < 63; w++) begin
      crc = crc32_word(crc, words[w][31:0]);
      crc = crc32_word(crc, words[w][63:32]);
    end
    return ~crc;
  endfunction

  // --------------------------------------------------------------------------
  // Known-answer vectors against the package
  // --------------------------------------------------------------------------
  task automatic check_vectors(input string path);
    int          fd;
    string       line;
    string       kind;
    int          count;
    logic [7:0]  a, b, c;
    logic [3:0]  member [12];
    logic [63:0] chunk [10];
    logic [63:0] p, q, p_expect, q_expect;
    logic [71:0] word72;
    logic [63:0] data, data_expect;
    int          corrected, uncorrectable;
    logic [31:0] crc, word32, crc_expect;
    logic [63:0] summary [64];
    logic [63:0] membership [64];
    logic [7:0]  index;
    logic [63:0] value;
    logic [3:0]  mapped_flag;
    logic [19:0] stripe;
    logic [7:0]  slot;
    logic [31:0] packed_entry;
    table_entry_t entry;
    logic [24:0] block;
    logic [31:0] tag;
    logic [11:0] seed_index;
    logic [47:0] sequence_number;
    logic [12:0] record_mask;
    logic [5:0]  record_count;
    logic [31:0] word0, word1;
    record_word1_t record;
    int          lines = 0;
    int          unknown = 0;
    secded_result_t result;

    fd = $fopen(path, "r");
    start_group();
    if (fd == 0) begin
      $display("FAIL vectors: cannot open %s", path);
      failed++;
      return;
    end

    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if (line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      lines++;
      void'($sscanf(line, "%s", kind));
      case (kind)
        "gf_mul": begin
          count = $sscanf(line, "gf_mul %h %h %h", a, b, c);
          expect_equal(count, 3, {"fields of ", line});
          expect_equal(gf_mul(a, b), c, line);
        end
        "gf_inverse": begin
          count = $sscanf(line, "gf_inverse %h %h", a, b);
          expect_equal(count, 2, {"fields of ", line});
          expect_equal(gf_mul(a, b), 8'h01, line);
        end
        "q_coefficient": begin
          count = $sscanf(line, "q_coefficient %h %h", a, b);
          expect_equal(count, 2, {"fields of ", line});
          expect_equal(q_coefficient(a[3:0]), b, line);
        end
        "members": begin
          count = $sscanf(line, "members %h %h %h %h %h %h %h %h %h %h %h %h %h", a, member[0], member[1],
                          member[2], member[3], member[4], member[5], member[6], member[7], member[8], member[9],
                          member[10], member[11]);
          expect_equal(count, 13, {"fields of ", line});
          expect_equal(p_member(a[3:0]), member[0], line);
          expect_equal(q_member(a[3:0]), member[1], line);
          for (int k = 0; k < 10; k++) expect_equal(data_member(a[3:0], 4'(k)), member[k + 2], line);
        end
        "pq": begin
          count = $sscanf(line, "pq %h %h %h %h %h %h %h %h %h %h %h %h", chunk[0], chunk[1], chunk[2], chunk[3],
                          chunk[4], chunk[5], chunk[6], chunk[7], chunk[8], chunk[9], p_expect, q_expect);
          expect_equal(count, 12, {"fields of ", line});
          p = '0;
          q = '0;
          for (int k = 0; k < 10; k++) begin
            p ^= chunk[k];
            q ^= gf_scale64(chunk[k], q_coefficient(4'(k)));
          end
          expect_equal(p, p_expect, line);
          expect_equal(q, q_expect, line);
        end
        "secded_encode": begin
          count = $sscanf(line, "secded_encode %h %h", data, a);
          expect_equal(count, 2, {"fields of ", line});
          expect_equal(secded_encode(data), a, line);
        end
        "secded_decode": begin
          count = $sscanf(line, "secded_decode %h %h %d %d", word72, data_expect, corrected, uncorrectable);
          expect_equal(count, 4, {"fields of ", line});
          result = secded_decode(word72);
          expect_equal(result.data, data_expect, line);
          expect_equal(result.corrected, corrected[0], line);
          expect_equal(result.uncorrectable, uncorrectable[0], line);
        end
        "crc32_word": begin
          count = $sscanf(line, "crc32_word %h %h %h", crc, word32, crc_expect);
          expect_equal(count, 3, {"fields of ", line});
          expect_equal(crc32_word(crc, word32), crc_expect, line);
        end
        "crc32_bytes": begin
          // "123456789" as two words and a last byte
          crc = crc32_word(32'hFFFF_FFFF, 32'h3433_3231);
          crc = crc32_word(crc, 32'h3837_3635);
          a = 8'h39;
          for (int i = 0; i < 8; i++) crc = (crc >> 1) ^ ((crc[0] ^ a[i]) ? 32'hEDB8_8320 : 32'h0);
          count = $sscanf(line, "crc32_bytes %s %h", kind, crc_expect);
          expect_equal(count, 2, {"fields of ", line});
          crc = ~crc;
          expect_equal(crc, crc_expect, line);
        end
        "summary_word": begin
          count = $sscanf(line, "summary_word %h %h", index, value);
          expect_equal(count, 2, {"fields of ", line});
          summary[index[5:0]] = value;
          if (index == 8'h3F) begin
            expect_equal(summary[63][31:0], sector_crc(summary), "summary CRC");
            expect_equal(summary[0][31:0], SUMMARY_MAGIC, "summary magic");
          end
        end
        "membership_word": begin
          count = $sscanf(line, "membership_word %h %h", index, value);
          expect_equal(count, 2, {"fields of ", line});
          membership[index[5:0]] = value;
          if (index == 8'h3F) begin
            expect_equal(membership[63][31:0], sector_crc(membership), "membership CRC");
            expect_equal(membership[0][31:0], MEMBERSHIP_MAGIC, "membership magic");
          end
        end
        "table_entry": begin
          count = $sscanf(line, "table_entry %h %h %h %h", mapped_flag, stripe, slot, packed_entry);
          expect_equal(count, 4, {"fields of ", line});
          entry = '0;
          entry.mapped = mapped_flag[0];
          entry.stripe = stripe;
          entry.slot   = slot[5:0];
          if (mapped_flag[0]) expect_equal(32'(entry), packed_entry, line);
          else expect_equal(32'h0, packed_entry, line);
        end
        "stripe_record": begin
          count = $sscanf(line, "stripe_record %h %h %h %h %h", sequence_number, record_mask, record_count,
                          word0, word1);
          expect_equal(count, 5, {"fields of ", line});
          record = '{mask: record_mask, valid_count: record_count, seq_high: sequence_number[44:32]};
          expect_equal(word0, sequence_number[31:0], line);
          expect_equal(word1, 32'(record), line);
        end
        "seed": begin
          count = $sscanf(line, "seed %h %h %h %h", block, tag, seed_index, value);
          expect_equal(count, 4, {"fields of ", line});
          expect_equal(unsigned'(ref_seed_word(int'(block), int'(tag), int'(seed_index))), value, line);
        end
        default: unknown++;
      endcase
    end
    $fclose(fd);
    if (unknown != 0) begin
      group_errors++;
      $display("  %0d unparsed lines", unknown);
    end
    if (lines < 400) begin
      group_errors++;
      $display("  only %0d vector lines", lines);
    end
    end_group("vectors_against_raid_pkg");
  endtask

  // --------------------------------------------------------------------------
  // DPI functions against the package on random inputs
  // --------------------------------------------------------------------------
  task automatic check_random();
    logic [63:0]   data;
    logic [71:0]   word;
    longint        decoded;
    int            corrected, uncorrectable;
    secded_result_t result;
    logic [31:0]   crc, value;
    bit   [639:0]  chunks;
    bit   [767:0]  stripe_words, solved;
    bit   [63:0]   p, q;
    bit   [1247:0] entries;
    bit   [4095:0] sector;
    logic [63:0]   words [64];
    int            block, tag;
    int            position;

    start_group();
    for (int a = 0; a < 256; a++)
      for (int b = 0; b < 256; b++) expect_equal(unsigned'(ref_gf_mul(a, b)), gf_mul(8'(a), 8'(b)), "gf_mul");
    for (int k = 0; k < 10; k++) expect_equal(unsigned'(ref_q_coefficient(k)), q_coefficient(4'(k)), "q_coefficient");
    end_group("dpi_gf256");

    start_group();
    for (int s = 0; s < 48; s++) begin
      expect_equal(unsigned'(ref_p_member(s)), p_member(4'(s % 12)), "p_member");
      expect_equal(unsigned'(ref_q_member(s)), q_member(4'(s % 12)), "q_member");
      for (int k = 0; k < 10; k++) expect_equal(unsigned'(ref_data_member(s, k)), data_member(4'(s % 12), 4'(k)), "data_member");
    end
    for (int s = 0; s < (1 << 20); s++) expect_equal(stripe_rotation(20'(s)), 128'(unsigned'(s % 12)), "stripe_rotation");
    end_group("dpi_rotation");

    start_group();
    for (int i = 0; i < 4000; i++) begin
      data = {$urandom, $urandom};
      expect_equal(unsigned'(ref_secded_encode(longint'(data))), secded_encode(data), "secded_encode");
      word = {secded_encode(data), data};

      // Pick each flipped bit before the assignment, because a $urandom index
      // in a compound assignment is evaluated more than once by the simulator
      for (int flip = 0; flip < 1 + int'(i % 2 != 0) + int'(i % 7 == 0); flip++) begin
        position = int'($urandom % 72);
        word[position] = ~word[position];
      end
      ref_secded_decode(word, decoded, corrected, uncorrectable);
      result = secded_decode(word);
      expect_equal(unsigned'(decoded), result.data, "secded_decode data");
      expect_equal(corrected[0], result.corrected, "secded_decode corrected");
      expect_equal(uncorrectable[0], result.uncorrectable, "secded_decode uncorrectable");
    end
    end_group("dpi_secded");

    start_group();
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 4000; i++) begin
      value = $urandom;
      expect_equal(unsigned'(ref_crc32_word(int'(crc), int'(value))), crc32_word(crc, value), "crc32_word");
      crc = crc32_word(crc, value);
    end
    end_group("dpi_crc32");

    start_group();
    for (int i = 0; i < 200; i++) begin
      for (int k = 0; k < 20; k++) chunks[32*k +: 32] = $urandom;
      ref_pq_word(chunks, p, q);
      data = '0;
      for (int k = 0; k < 10; k++) data ^= gf_scale64(chunks[64*k +: 64], q_coefficient(4'(k)));
      expect_equal(q, data, "Q");
      stripe_words = {q, p, chunks};
      for (int first = -1; first < 12; first++)
        for (int second = first + 1; second < 12; second++) begin
          expect_equal(unsigned'(ref_solve_word(stripe_words, first, second, solved)), 1, "solve status");
          expect_equal(solved[767:640], stripe_words[767:640], "solve P and Q");
          expect_equal(solved[639:512], stripe_words[639:512], "solve chunks 8 and 9");
          for (int k = 0; k < 4; k++)
            expect_equal(solved[128*k +: 128], stripe_words[128*k +: 128], "solve chunks");
        end
    end
    end_group("dpi_parity");

    start_group();
    for (int i = 0; i < 50; i++) begin
      for (int slot = 0; slot < 39; slot++) entries[32*slot +: 32] = {1'b1, 2'd1, 4'd0, 25'($urandom)};
      ref_summary_build(i * 977, longint'(i) * 3 + 5, longint'(i) * 3 + 4, 13'h0FFF, 0, entries, sector);
      for (int w = 0; w < 64; w++) words[w] = sector[64*w +: 64];
      expect_equal(words[63][31:0], sector_crc(words), "summary CRC");
      expect_equal(words[0][51:32], 20'(i * 977), "summary stripe");
      expect_equal(unsigned'(ref_summary_check(sector, i * 977)), 0, "summary check");
      sector[64*10 + 3] ^= 1'b1;
      expect_equal(unsigned'(ref_summary_check(sector, i * 977)), 2, "summary CRC rejection");
    end
    expect_equal(unsigned'(ref_table_entry(1, 20'hABCDE, 38)), {1'b1, 5'd0, 20'hABCDE, 6'd38}, "table entry");
    for (int w = 0; w < 512; w += 37) begin
      data = ref_seed_word(123, 456, w);
      expect_equal(unsigned'(ref_seed_decode(w, longint'(data), block, tag)), 1, "seed decode");
      expect_equal(block, 123, "seed block");
      expect_equal(tag, 456, "seed tag");
    end
    end_group("dpi_sectors_and_seeds");
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard and start-up check through DPI
  // --------------------------------------------------------------------------
  function automatic bit [32767:0] seeded_page(input int block, input int tag);
    bit [32767:0] page;
    for (int w = 0; w < 512; w++) page[64*w +: 64] = 64'(ref_seed_word(block, tag, w));
    return page;
  endfunction

  function automatic bit [1247:0] entry_list(input int slot_a, input int block_a, input int slot_b,
                                             input int block_b);
    bit [1247:0] entries;
    for (int slot = 0; slot < 39; slot++) entries[32*slot +: 32] = {1'b0, ENTRY_PAD, 29'd0};
    if (slot_a >= 0) entries[32*slot_a +: 32] = {1'b1, ENTRY_HOST, 4'd0, 25'(block_a)};
    if (slot_b >= 0) entries[32*slot_b +: 32] = {1'b1, ENTRY_HOST, 4'd0, 25'(block_b)};
    return entries;
  endfunction

  task automatic check_scoreboard();
    bit [32767:0] page;
    int           handle;

    start_group();
    ref_sb_reset();
    ref_sb_host_write(7, 100);
    ref_sb_host_write(7, 101);
    expect_equal(unsigned'(ref_sb_completion(100)), 1, "completion");
    handle = ref_sb_read_issue(7);
    expect_equal(unsigned'(ref_sb_read_check(handle, seeded_page(7, 100))), 1, "acknowledged data");
    page = seeded_page(7, 100);
    for (int w = 0; w < 1024; w++) page[32*w +: 32] = 32'h0;
    handle = ref_sb_read_issue(7);
    expect_equal(unsigned'(ref_sb_read_check(handle, page)), 0, "zeros after a completed write");
    handle = ref_sb_read_issue(7);
    expect_equal(unsigned'(ref_sb_read_check(handle, seeded_page(7, 101))), 1, "newer data");
    handle = ref_sb_read_issue(7);
    expect_equal(unsigned'(ref_sb_read_check(handle, seeded_page(7, 100))), 0, "older data after newer");
    page = seeded_page(7, 101);
    page[64*300 + 5] ^= 1'b1;
    handle = ref_sb_read_issue(7);
    expect_equal(unsigned'(ref_sb_read_check(handle, page)), 0, "corrupt page");
    expect_equal(unsigned'(ref_sb_error_count()), 3, "error count");
    expect_equal(unsigned'(ref_sb_last_error().len() > 0), 1, "error text");
    ref_sb_power_cut();
    expect_equal(unsigned'(ref_sb_start_up()), 1, "unresolved blocks");
    expect_equal(unsigned'(ref_sb_block_count()), 1, "block count");
    expect_equal(unsigned'(ref_sb_block_at(0)), 7, "block list");
    end_group("dpi_scoreboard");
  endtask

  task automatic check_startup();
    bit   [4095:0] even, odd, sector;
    bit   [1247:0] entries, decoded_entries;
    longint        horizon, highest, sequence_number, recorded;
    int            mask, kind, word0, word1;
    record_word1_t record;

    start_group();
    ref_su_begin(8);
    for (int m = 0; m < 13; m++) begin
      ref_membership_build(m, 2, 13'h0FFF, 64'h0123_4567_89AB_CDEF, 40, even);
      ref_membership_build(m, 1, 13'h0FFF, 64'h0123_4567_89AB_CDEF, 40, odd);
      if (m == 3) expect_equal(unsigned'(ref_membership_check(even, 4)), 3, "membership position");
      expect_equal(unsigned'(ref_membership_check(even, m)), 0, "membership check");
      ref_su_membership(m, int'(m < 12), even, odd);
    end

    // Stripe 1 maps 40 and 41, stripe 2 remaps 40, stripe 3 is above H
    ref_summary_build(0, 1, 0, 13'h0FFF, STRIPE_STARTUP, entry_list(-1, 0, -1, 0), sector);
    ref_su_summary(0, 1, sector);
    ref_summary_build(1, 2, 1, 13'h0FFF, STRIPE_DATA, entry_list(0, 40, 1, 41), sector);
    ref_su_summary(1, 1, sector);
    entries = entry_list(0, 40, -1, 0);
    ref_summary_build(2, 3, 2, 13'h0FFF, STRIPE_DATA, entries, sector);
    ref_su_summary(2, 1, sector);
    expect_equal(unsigned'(ref_summary_decode(sector, 2, sequence_number, recorded, mask, kind, decoded_entries)), 0,
                 "summary decode");
    expect_equal(unsigned'(sequence_number), 3, "decoded sequence");
    expect_equal(unsigned'(recorded), 2, "decoded horizon");
    expect_equal(unsigned'(mask), 13'h0FFF, "decoded mask");
    for (int slot = 0; slot < 39; slot++)
      expect_equal(decoded_entries[32*slot +: 32], entries[32*slot +: 32], "decoded entry");
    ref_summary_build(3, 4, 3, 13'h0FFF, STRIPE_DATA, entry_list(1, 41, -1, 0), sector);
    ref_su_summary(3, 1, sector);
    for (int s = 4; s < 8; s++) ref_su_summary(s, int'(s != 5), '0);

    expect_equal(unsigned'(ref_su_finish(horizon, highest)), 1, "membership found");
    expect_equal(unsigned'(horizon), 3, "H");
    expect_equal(unsigned'(highest), 4, "M");
    expect_equal(unsigned'(ref_su_member_set()), 13'h0FFF, "member set");
    expect_equal(unsigned'(ref_su_table_entry(40)), {1'b1, 5'd0, 20'd2, 6'd0}, "block 40");
    expect_equal(unsigned'(ref_su_table_entry(41)), {1'b1, 5'd0, 20'd1, 6'd1}, "block 41");
    expect_equal(unsigned'(ref_su_table_entry(42)), 0, "block 42");
    expect_equal(unsigned'(ref_su_stale(3)), 1, "stripe 3 stale");
    expect_equal(unsigned'(ref_su_stale(1)), 0, "stripe 1 applied");
    expect_equal(unsigned'(ref_su_valid_count(1)), 1, "stripe 1 count");
    expect_equal(unsigned'(ref_su_valid_count(2)), 1, "stripe 2 count");
    expect_equal(unsigned'(ref_su_free_count()), 5, "free count");
    expect_equal(unsigned'(ref_su_free_at(0)), 0, "free ring head");
    ref_su_stripe_record(2, word0, word1);
    record = '{mask: 13'h0FFF, valid_count: 6'd1, seq_high: 13'd0};
    expect_equal(unsigned'(word0), 3, "record word 0");
    expect_equal(unsigned'(word1), 32'(record), "record word 1");
    ref_stripe_record(64'h0000_1234_5678_9ABC, 13'h1ABC, 39, word0, word1);
    record = '{mask: 13'h1ABC, valid_count: 6'd39, seq_high: 13'h1234};
    expect_equal(unsigned'(word0), 32'h5678_9ABC, "stripe record word 0");
    expect_equal(unsigned'(word1), 32'(record), "stripe record word 1");
    expect_equal(unsigned'(ref_gf_mul(ref_gf_inverse(8'h53), 8'h53)), 1, "inverse");
    end_group("dpi_startup_check");
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/ref/vectors.txt";
    check_vectors(path);
    check_random();
    check_scoreboard();
    check_startup();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reference DPI checks failed");
    $finish;
  end
endmodule
