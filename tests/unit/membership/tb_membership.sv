// ============================================================================
// tb_membership.sv : membership unit against the reference record format
// ============================================================================

module tb_membership;
  import raid_pkg::*;

  import "DPI-C" function void ref_membership_build(input int position, input longint generation,
                                                    input int member_set, input longint identity,
                                                    input int stripe_count, output bit [4095:0] sector);
  import "DPI-C" function int  ref_membership_check(input bit [4095:0] sector, input int position);
  import "DPI-C" function void tb_exit(input int status);

  localparam int MEMBERS      = 13;
  localparam int SECTORS      = 1056;
  localparam int RECORD_CHUNK = SECTORS / 32 - 1;
  localparam int BUS_LATENCY  = 6;
  // One cycle per member millisecond, so the record time-out is 30,000 cycles
  localparam int RECORD_LIMIT = 30_000;

  // ==========================================================================
  // Clock and unit
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [MEMBERS-1:0]         member_ready;
  logic [MEMBERS-1:0]         member_present;
  logic [MEMBERS-1:0]         member_failed;
  logic [MEMBERS-1:0][31:0]   member_sec_count;
  logic [MEMBERS-1:0]         member_done_valid;
  member_done_t [MEMBERS-1:0] member_done;
  logic                       reading;
  logic [MEMBERS-1:0]         read_cmd_valid;
  logic [MEMBERS-1:0]         read_cmd_ready;
  member_cmd_t                read_cmd;
  logic [MEMBERS-1:0]         read_release;
  logic                       bus_read;
  logic [3:0]                 bus_member;
  logic [8:0]                 bus_word;
  logic                       bus_data_valid;
  logic [71:0]                bus_data;
  logic                       record_valid;
  logic [3:0]                 record_member;
  stripe_t                    record_chunk;
  logic                       record_page;
  logic                       record_start;
  logic                       record_word_read;
  logic [8:0]                 record_word_index;
  logic [71:0]                record_word_data;
  logic                       ready;
  logic                       array_valid;
  logic [12:0]                array_members;
  logic [MEMBERS-1:0]         member_in_array;
  logic [MEMBERS-1:0]         member_usable;
  logic [20:0]                array_stripes;
  logic                       array_lost;
  logic                       status_valid;
  logic [3:0]                 status_member;
  logic [31:0]                status_sec_count;
  logic [MEMBERS-1:0]         paired_ready;
  logic [MEMBERS-1:0]         paired_present;

  // The unit reads its chunk counts from the status broadcast, with ready
  // and present paired as in the core
  member_status_broadcast #(.MEMBERS(MEMBERS)) status_broadcast (
    .clk               (clk),
    .rst               (rst),
    .member_ready      (member_ready),
    .member_present    (member_present),
    .member_sec_count  (member_sec_count),
    .member_crc_errors ('0),
    .member_timeouts   ('0),
    .status_valid      (status_valid),
    .status_member     (status_member),
    .status_present    (),
    .status_sec_count  (status_sec_count),
    .status_crc_errors (),
    .status_timeouts   (),
    .paired_ready      (paired_ready),
    .paired_present    (paired_present)
  );

  membership #(
    .MEMBERS   (MEMBERS),
    .MS_CYCLES (1)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .member_ready      (paired_ready),
    .member_present    (paired_present),
    .member_failed     (member_failed),
    .member_sec_count  (member_sec_count),
    .status_valid      (status_valid),
    .status_member     (status_member),
    .status_sec_count  (status_sec_count),
    .member_done_valid (member_done_valid),
    .member_done       (member_done),
    .reading           (reading),
    .read_cmd_valid    (read_cmd_valid),
    .read_cmd_ready    (read_cmd_ready),
    .read_cmd          (read_cmd),
    .read_release      (read_release),
    .bus_read          (bus_read),
    .bus_member        (bus_member),
    .bus_word          (bus_word),
    .bus_data_valid    (bus_data_valid),
    .bus_data          (bus_data),
    .record_valid      (record_valid),
    .record_member     (record_member),
    .record_chunk      (record_chunk),
    .record_page       (record_page),
    .record_start      (record_start),
    .record_word_read  (record_word_read),
    .record_word_index (record_word_index),
    .record_word_data  (record_word_data),
    .ready             (ready),
    .array_valid       (array_valid),
    .array_members     (array_members),
    .member_in_array   (member_in_array),
    .member_usable     (member_usable),
    .array_stripes     (array_stripes),
    .array_lost        (array_lost)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  int    passed = 0;
  int    failed = 0;
  int    errors = 0;
  bit    flip_expected = 0;
  bit    flipped = 0;
  string scenario = "";

  function automatic void check(input bit good, input string what);
    if (good) return;
    errors++;
    if (errors <= 20) $display("FAIL %s: %s", scenario, what);
  endfunction

  // One expected generation goes through here, so +flip_expected can change it
  function automatic longint expected_generation(input longint value);
    if (flip_expected && !flipped) begin
      flipped = 1;
      return value ^ 64'h1;
    end
    return value;
  endfunction

  task automatic finish_scenario();
    if (errors == 0) begin
      passed++;
      $display("PASS %s", scenario);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors%s", scenario, errors, flipped ? " (expected value flipped by +flip_expected)" : "");
    end
    errors = 0;
  endtask

  // ==========================================================================
  // Member flash: both record copies of every member
  // ==========================================================================
  bit [4095:0] flash   [MEMBERS][2];
  bit          written [MEMBERS][2];

  function automatic void clear_flash();
    for (int m = 0; m < MEMBERS; m++)
      for (int c = 0; c < 2; c++) begin
        flash[m][c]   = '0;
        written[m][c] = 1'b0;
      end
  endfunction

  localparam longint ARRAY_IDENTITY   = 64'h0123_4567_89AB_CDEF;
  localparam longint FOREIGN_IDENTITY = 64'h7654_3210_FEDC_BA98;

  function automatic void put_record(input int m, input longint generation, input int set, input int stripes,
                                     input int position, input longint identity = ARRAY_IDENTITY);
    bit [4095:0] sector;
    ref_membership_build(position, generation, set, identity, stripes, sector);
    flash[m][generation % 2]   = sector;
    written[m][generation % 2] = 1'b1;
  endfunction

  // ==========================================================================
  // Member stand-ins: record reads, read buffer, dones
  // ==========================================================================
  // Each member serves its reads in order after a delay and holds the next
  // read until the read buffer is released, as the controller does.
  // Rings of 16 entries, indexed by free-running counts
  bit [4095:0]  read_buffer [MEMBERS];
  int           read_ring   [MEMBERS][16];
  int           read_in     [MEMBERS];
  int           read_out    [MEMBERS];
  bit           buffer_full [MEMBERS];
  int           reads_seen;
  member_done_t done_ring   [MEMBERS][16];
  int           done_in     [MEMBERS];
  int           done_out    [MEMBERS];

  // Read dones, record write dones from the placer stand-in and failing data
  // writes meet here, one done per member and cycle
  function automatic void give_done(input int m, input member_op_t op, input logic [7:0] tag,
                                    input member_status_t status);
    member_done_t done;
    done.op     = op;
    done.tag    = tag;
    done.status = status;
    done_ring[m][done_in[m] % 16] = done;
    done_in[m]++;
  endfunction

  always @(posedge clk)
    for (int m = 0; m < MEMBERS; m++) begin
      if (done_out[m] != done_in[m]) begin
        member_done_valid[m] <= 1'b1;
        member_done[m]       <= done_ring[m][done_out[m] % 16];
        done_out[m]++;
      end else begin
        member_done_valid[m] <= 1'b0;
      end
    end

  // The command port is closed while a controller is in reset or identifies
  assign read_cmd_ready = member_ready;

  // Reads of these members are answered as a mem reset answers them
  bit [MEMBERS-1:0] read_fails;
  int               failed_reads;

  always @(posedge clk)
    if (!rst)
      for (int m = 0; m < MEMBERS; m++) begin
        if (read_cmd_valid[m]) begin
          if (read_cmd.op != MEMBER_READ || read_cmd.sector[24:5] != stripe_t'(member_sec_count[m] / 32 - 1) ||
              read_cmd.sector[4] || read_cmd.sector[2:0] != 3'b000)
            check(0, $sformatf("member %0d read of sector %0d is not a record copy", m, read_cmd.sector));
          read_ring[m][read_in[m] % 16] = int'(read_cmd.sector[3]) | (int'(read_cmd.tag) << 1);
          read_in[m]++;
          reads_seen++;
        end
        if (read_release[m]) begin
          if (!buffer_full[m]) check(0, $sformatf("member %0d read buffer released while empty", m));
          buffer_full[m] = 1'b0;
        end
      end

  for (genvar m = 0; m < MEMBERS; m++) begin : reader
    initial forever begin
      int entry;
      @(posedge clk);
      if (read_out[m] != read_in[m] && !buffer_full[m]) begin
        entry = read_ring[m][read_out[m] % 16];
        read_out[m]++;
        repeat (20 + 3 * m) @(posedge clk);
        if (read_fails[m]) begin
          failed_reads++;
          give_done(m, MEMBER_READ, 8'(entry >> 1), MEMBER_TIMEOUT);
        end else if (written[m][entry & 1]) begin
          read_buffer[m] = flash[m][entry & 1];
          buffer_full[m] = 1'b1;
          give_done(m, MEMBER_READ, 8'(entry >> 1), MEMBER_OK);
        end else begin
          // a copy never written reads as zeros
          read_buffer[m] = '0;
          buffer_full[m] = 1'b1;
          give_done(m, MEMBER_READ, 8'(entry >> 1), MEMBER_OK);
        end
      end
    end
  end

  // Read bus with a fixed latency
  logic [BUS_LATENCY-1:0] bus_valid_line;
  logic [71:0]            bus_data_line [BUS_LATENCY];

  always @(posedge clk) begin
    bus_valid_line <= {bus_valid_line[BUS_LATENCY-2:0], bus_read && !rst};
    bus_data_line[0] <= {8'h00, bus_word < 9'd64 ? read_buffer[bus_member][64*bus_word[5:0] +: 64] : 64'h0};
    for (int i = 1; i < BUS_LATENCY; i++) bus_data_line[i] <= bus_data_line[i-1];
    if (bus_read && !buffer_full[bus_member]) check(0, $sformatf("bus read of member %0d with no page", bus_member));
  end

  assign bus_data_valid = bus_valid_line[BUS_LATENCY-1];
  assign bus_data       = bus_data_line[BUS_LATENCY-1];

  // ==========================================================================
  // Placer stand-in: record writes
  // ==========================================================================
  bit [MEMBERS-1:0] write_fails;
  bit [MEMBERS-1:0] never_taken;
  bit [MEMBERS-1:0] answer_late;
  bit [MEMBERS-1:0] write_cut;
  int               cut_answers;
  int               records_written;
  int               offers_taken;

  // Driven and sampled on the falling edge, clear of the unit's own edge
  initial begin
    record_start      = 1'b0;
    record_word_read  = 1'b0;
    record_word_index = '0;
    forever begin
      @(negedge clk);
      if (!rst && record_valid && !never_taken[record_member] && member_ready[record_member]) begin
        int          m;
        int          page;
        bit [4095:0] sector;
        bit          good_checks;
        repeat (2 + $urandom_range(0, 6)) @(negedge clk);
        // the placer picks from a copy of record_valid two cycles old
        if (!record_valid) continue;
        offers_taken++;
        m    = int'(record_member);
        page = int'(record_page);
        if (int'(record_chunk) != int'(member_sec_count[m] / 32 - 1))
          check(0, $sformatf("member %0d record offered for chunk %0d", m, record_chunk));
        // as in the placer, word 0 is read in the cycle of record_start
        good_checks = 1'b1;
        fork
          begin
            for (int i = 0; i < 512; i++) begin
              record_start      <= i == 0;
              record_word_read  <= 1'b1;
              record_word_index <= 9'(i);
              @(negedge clk);
            end
            record_word_read <= 1'b0;
          end
          begin
            repeat (3) @(negedge clk);
            for (int i = 0; i < 512; i++) begin
              if (i < 64) sector[64*i +: 64] = record_word_data[63:0];
              else if (record_word_data[63:0] != '0) good_checks = 1'b0;
              if (record_word_data[71:64] != secded_encode(record_word_data[63:0])) good_checks = 1'b0;
              @(negedge clk);
            end
          end
        join
        check(good_checks, $sformatf("member %0d record page has a bad check byte or data past word 63", m));
        repeat (30) @(negedge clk);
        if (answer_late[m]) begin
          // answered well after the time-out, as a hung device might be
          fork
            automatic int late_member = m;
            begin
              repeat (RECORD_LIMIT + 5_000) @(negedge clk);
              give_done(late_member, MEMBER_WRITE, 8'h40, MEMBER_OK);
            end
          join_none
        end else if (write_fails[m]) begin
          give_done(m, MEMBER_WRITE, 8'h40, MEMBER_DEVICE);
        end else if (write_cut[m]) begin
          // aborted by a mem reset, with part of the page on the device
          flash[m][page][100] = !flash[m][page][100];
          written[m][page]    = 1'b1;
          cut_answers++;
          give_done(m, MEMBER_WRITE, 8'h40, MEMBER_TIMEOUT);
        end else begin
          flash[m][page]   = sector;
          written[m][page] = 1'b1;
          records_written++;
          give_done(m, MEMBER_WRITE, 8'h40, MEMBER_OK);
        end
      end
    end
  end

  // Cycles from a withdrawn offer to the next offer
  int withdrawals;
  int shortest_gap;
  int gap;
  bit offer_before;
  bit start_before;
  bit withdrawn;

  always @(posedge clk) begin
    if (rst) begin
      withdrawn = 1'b0;
    end else if (offer_before && !record_valid && !start_before) begin
      withdrawals++;
      withdrawn = 1'b1;
      gap       = 0;
    end else if (withdrawn) begin
      gap++;
      if (record_valid) begin
        if (gap < shortest_gap) shortest_gap = gap;
        withdrawn = 1'b0;
      end
    end
    offer_before = record_valid;
    start_before = record_start;
  end

  // ==========================================================================
  // Checks of the records on flash
  // ==========================================================================
  // Every member of the set holds the generation in the copy of its parity,
  // equal to the reference record with the identity that the unit chose.
  task automatic check_generation(input longint generation, input int set, input int stripes);
    bit [4095:0] expected;
    longint      identity;
    int          copy;
    copy     = int'(generation % 2);
    identity = 0;
    for (int m = 0; m < ARRAY_MEMBERS; m++) begin
      if (!set[m]) continue;
      if (!written[m][copy] || ref_membership_check(flash[m][copy], m) != 0) begin
        check(0, $sformatf("member %0d has no good record in copy %0d", m, copy));
        continue;
      end
      if (identity == 0) identity = longint'(flash[m][copy][192 +: 64]);
      ref_membership_build(m, expected_generation(generation), set, identity, stripes, expected);
      check(flash[m][copy] == expected,
            $sformatf("member %0d record (generation %0d, set %03h, stripes %0d) differs from the reference for generation %0d, set %03h, %0d stripes",
                      m, longint'(flash[m][copy][64 +: 48]), flash[m][copy][128 +: 13], flash[m][copy][256 +: 21],
                      generation, set, stripes));
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  task automatic start(input string name, input logic [12:0] present, input int small_member, input int small_sectors);
    scenario = name;
    rst <= 1'b1;
    member_ready   <= {MEMBERS{1'b1}};
    member_present <= present;
    member_failed  <= '0;
    write_fails    = '0;
    never_taken    = '0;
    answer_late    = '0;
    write_cut      = '0;
    read_fails     = '0;
    cut_answers    = 0;
    failed_reads   = 0;
    withdrawals    = 0;
    shortest_gap   = 1_000_000;
    for (int m = 0; m < MEMBERS; m++) begin
      member_sec_count[m] <= (m == small_member) ? 32'(small_sectors) : 32'(SECTORS);
      read_in[m]     = 0;
      read_out[m]    = 0;
      done_in[m]     = 0;
      done_out[m]    = 0;
      buffer_full[m] = 1'b0;
    end
    reads_seen      = 0;
    records_written = 0;
    offers_taken    = 0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
  endtask

  task automatic wait_for(input string what, ref logic flag, input int limit);
    int cycles;
    cycles = 0;
    while (!flag && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(flag, $sformatf("%s not seen within %0d cycles", what, limit));
  endtask

  task automatic wait_members(input logic [12:0] set, input int limit);
    int cycles;
    cycles = 0;
    while (array_members != set && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(array_members == set, $sformatf("array members %03h, expected %03h", array_members, set));
  endtask

  // Blank members: the array is formed with the smallest reserved chunk, and
  // generation 2 follows generation 1 before the array is valid
  task automatic scenario_formation();
    clear_flash();
    start("formation", 13'h1FFF, 7, 20 * 32 + 5);
    wait_for("ready", ready, 20_000);
    check(!array_valid, "a generation is durable before any record is written");
    check(reads_seen == 48, $sformatf("%0d record reads, expected 48 (two passes)", reads_seen));
    while (!array_valid) begin
      @(posedge clk);
      if (array_valid && records_written < 24)
        check(0, $sformatf("array valid after %0d records, before generation 2", records_written));
    end
    check(array_members == 13'h0FFF, $sformatf("array members %03h", array_members));
    check(array_stripes == 21'd19, $sformatf("stripe count %0d, expected 19", array_stripes));
    check(records_written == 24, $sformatf("%0d records written, expected 24", records_written));
    check_generation(1, 13'h0FFF, 19);
    check_generation(2, 13'h0FFF, 19);
    check(member_usable == 13'h0FFF, $sformatf("usable %04h", member_usable));
    finish_scenario();
  endtask

  // The newest good copy wins over a bad CRC, a wrong position and older ones
  task automatic scenario_choice();
    clear_flash();
    for (int m = 0; m < 12; m++) begin
      put_record(m, 3, 13'h0FFF, 25, m);
      if (m != 2) put_record(m, 4, 13'h0FFF, 25, m);
    end
    put_record(2, 4, 13'h0FFF, 25, 2);
    flash[2][0][1000] = !flash[2][0][1000];
    put_record(9, 6, 13'h07FF, 27, 8);
    start("newest good copy", 13'h1FFF, -1, 0);
    wait_for("ready", ready, 20_000);
    check(!array_valid, "generation 4 taken as durable while members 2 and 9 do not hold it");
    check(array_members == 13'h0FFF, $sformatf("array members %03h, expected 0FFF", array_members));
    check(array_stripes == 21'd25, $sformatf("stripe count %0d, expected the record's 25", array_stripes));
    wait_for("array_valid", array_valid, 50_000);
    check(records_written == 12, $sformatf("%0d records written, expected 12", records_written));
    check_generation(5, 13'h0FFF, 25);
    finish_scenario();
  endtask

  // A member of the set that does not answer at start-up is written out
  task automatic scenario_absent_at_start();
    clear_flash();
    for (int m = 0; m < 12; m++) put_record(m, 4, 13'h0FFF, 25, m);
    start("member absent at start", 13'h1FDF, -1, 0);
    wait_for("ready", ready, 20_000);
    check(array_members == 13'h0FFF && !array_valid, "generation 4 not named, or taken as durable without member 5");
    check(member_usable == 13'h0FDF, $sformatf("usable %04h, expected 0FDF", member_usable));
    for (int cycles = 0; cycles < 50_000 && array_members == 13'h0FFF; cycles++) @(posedge clk);
    check(records_written == 11, $sformatf("set changed after %0d of 11 records", records_written));
    wait_members(13'h0FDF, 10);
    check(array_valid, "generation 5 not durable");
    check_generation(5, 13'h0FDF, 25);
    finish_scenario();
  endtask

  // A data write fails on member 3, and the record write of member 8 fails
  // too: generation 5 is given up, and generation 7 leaves both out. A third
  // member out then stops the unit.
  task automatic scenario_failures();
    int records_before;
    clear_flash();
    for (int m = 0; m < 12; m++) put_record(m, 4, 13'h0FFF, 25, m);
    start("write failures", 13'h1FFF, -1, 0);
    wait_for("ready", ready, 20_000);
    repeat (100) @(posedge clk);
    write_fails[8] = 1'b1;
    give_done(3, MEMBER_WRITE, 8'h05, MEMBER_TIMEOUT);
    for (int cycles = 0; cycles < 100_000 && array_members != 13'h0EF7; cycles++) begin
      @(posedge clk);
      check(array_members == 13'h0FFF || array_members == 13'h0EF7,
            $sformatf("array members %03h while generations are written", array_members));
    end
    check(array_members == 13'h0EF7, $sformatf("array members %03h, expected 0EF7", array_members));
    check_generation(7, 13'h0EF7, 25);
    check(!array_lost, "array lost with two members out");
    records_before = records_written;
    member_failed[0] <= 1'b1;
    repeat (20) @(posedge clk);
    check(array_lost, "a third member out does not stop the unit");
    repeat (3000) @(posedge clk);
    check(records_written == records_before, "a record was written for a set with three members out");
    check(array_members == 13'h0EF7, "the durable set changed after the third member");
    finish_scenario();
  endtask

  // A member of the set without a good copy of its own is not trusted and
  // is written out of the set, and its flash is left as it was
  task automatic untrusted(input string name, input logic [12:0] expected_usable);
    bit [4095:0] flash_before [MEMBERS][2];
    for (int m = 0; m < MEMBERS; m++)
      for (int c = 0; c < 2; c++) flash_before[m][c] = flash[m][c];
    start(name, 13'h1FFF, -1, 0);
    wait_for("ready", ready, 40_000);
    check(array_members == 13'h0FFF && !array_valid,
          $sformatf("generation 4 not named, or durable without every member (members %03h)", array_members));
    check(array_stripes == 21'd25, $sformatf("stripe count %0d, expected 25", array_stripes));
    check(member_usable == expected_usable, $sformatf("usable %04h, expected %04h", member_usable, expected_usable));
    wait_members(expected_usable, 50_000);
    check_generation(5, int'(expected_usable), 25);
    for (int m = 0; m < ARRAY_MEMBERS; m++)
      if (expected_usable[m]) begin
        check(longint'(flash[m][1][192 +: 64]) == ARRAY_IDENTITY,
              $sformatf("member %0d generation 5 carries identity %016h", m, flash[m][1][192 +: 64]));
      end else begin
        check(flash[m][0] == flash_before[m][0] && flash[m][1] == flash_before[m][1],
              $sformatf("untrusted member %0d had its record rewritten", m));
      end
    check(!array_lost, "array lost with two members untrusted");
    finish_scenario();
  endtask

  // Member 5 is blank, as a new device in its place would be
  task automatic scenario_blank_member();
    clear_flash();
    for (int m = 0; m < 12; m++)
      if (m != 5) begin
        put_record(m, 3, 13'h0FFF, 25, m);
        put_record(m, 4, 13'h0FFF, 25, m);
      end
    untrusted("blank member", 13'h0FDF);
  endtask

  // Members 3 and 6 are swapped, so each holds the other's records
  task automatic scenario_swapped_members();
    clear_flash();
    for (int m = 0; m < 12; m++) begin
      int position;
      position = (m == 3) ? 6 : (m == 6) ? 3 : m;
      put_record(m, 3, 13'h0FFF, 25, position);
      put_record(m, 4, 13'h0FFF, 25, position);
    end
    untrusted("swapped members", 13'h0FB7);
  endtask

  // Member 4 comes from another array with a newer generation and a
  // different stripe count
  task automatic scenario_foreign_member();
    clear_flash();
    for (int m = 0; m < 12; m++)
      if (m == 4) begin
        put_record(m, 49, 13'h0FFF, 99, m, FOREIGN_IDENTITY);
        put_record(m, 50, 13'h0FFF, 99, m, FOREIGN_IDENTITY);
      end else begin
        put_record(m, 3, 13'h0FFF, 25, m);
        put_record(m, 4, 13'h0FFF, 25, m);
      end
    untrusted("foreign member", 13'h0FEF);
  endtask

  // Half of the members come from another array: no identity holds a
  // majority, so no member is trusted, the array is lost and nothing is
  // formed or written
  task automatic scenario_no_majority();
    clear_flash();
    for (int m = 0; m < 12; m++)
      if (m < 6) begin
        put_record(m, 3, 13'h0FFF, 25, m);
        put_record(m, 4, 13'h0FFF, 25, m);
      end else begin
        put_record(m, 6, 13'h0FFF, 31, m, FOREIGN_IDENTITY);
        put_record(m, 7, 13'h0FFF, 31, m, FOREIGN_IDENTITY);
      end
    start("no majority identity", 13'h1FFF, -1, 0);
    wait_for("ready", ready, 40_000);
    repeat (20) @(posedge clk);
    check(member_usable == '0, $sformatf("usable %04h with no majority identity", member_usable));
    check(array_lost, "array not lost with no member trusted");
    repeat (3000) @(posedge clk);
    check(records_written == 0, $sformatf("%0d records written with no majority identity", records_written));
    finish_scenario();
  endtask

  // Member 0 holds generation 8 with member 5 out, written only to it
  // before a cut. The next start ran without member 0 and wrote generation
  // 7 with member 0 out. Generation 8 is held by one member of its set, so
  // generation 7 names the array and member 0 stays out. Generation 8 is
  // still newer, so generation 10 is written above it, in the even copy.
  task automatic scenario_reused_generation();
    clear_flash();
    for (int m = 0; m < 12; m++)
      if (m == 0) begin
        put_record(m, 7, 13'h0FDF, 25, m);
        put_record(m, 8, 13'h0FDF, 25, m);
      end else begin
        put_record(m, 6, 13'h0FFF, 25, m);
        put_record(m, 7, 13'h0FFE, 25, m);
      end
    start("reused generation", 13'h1FFF, -1, 0);
    wait_for("ready", ready, 60_000);
    check(!array_valid && array_members == 13'h0FFE,
          $sformatf("array members %03h, expected 0FFE from the generation held by its set, not yet durable",
                    array_members));
    check(member_usable == 13'h0FFE, $sformatf("usable %04h, expected 0FFE", member_usable));
    wait_for("array_valid", array_valid, 50_000);
    check(records_written == 11, $sformatf("%0d records written, expected 11", records_written));
    check_generation(10, 13'h0FFE, 25);
    check_generation(7, 13'h0FFE, 25);
    finish_scenario();
  endtask

  // Row N1. Member 3 left in generation 6, which reached members 0, 1, 2, 4,
  // 5 and 6 before a cut. It names the array with 6 of 11, so generation 7
  // must be written to all eleven before anything commits. A later start
  // without member 0 must then name generation 7, not fall back to 5 with
  // member 3 in it.
  task automatic scenario_bare_majority();
    clear_flash();
    for (int m = 0; m < 12; m++) begin
      put_record(m, 5, 13'h0FFF, 25, m);
      if (m inside {0, 1, 2, 4, 5, 6}) put_record(m, 6, 13'h0FF7, 25, m);
      else                             put_record(m, 4, 13'h0FFF, 25, m);
    end
    start("bare majority rewritten", 13'h1FFF, -1, 0);
    wait_for("ready", ready, 60_000);
    check(array_members == 13'h0FF7, $sformatf("array members %03h, expected 0FF7 of generation 6", array_members));
    check(!array_valid, "generation 6 taken as durable while five members of its set do not hold it");
    wait_for("array_valid", array_valid, 50_000);
    check(records_written == 11, $sformatf("%0d records written, expected 11", records_written));
    check_generation(7, 13'h0FF7, 25);
    finish_scenario();

    start("bare majority, later start without member 0", 13'h1FFE, -1, 0);
    wait_for("ready", ready, 60_000);
    check(array_members == 13'h0FF7, $sformatf("array members %03h, expected 0FF7 of generation 7", array_members));
    check(!member_in_array[3] && !member_usable[3], "member 3 trusted again after the fall back");
    wait_members(13'h0FF6, 50_000);
    check(array_valid, "generation 8 without member 0 not durable");
    check_generation(8, 13'h0FF6, 25);
    finish_scenario();
  endtask

  // Row N2. A cut during the first formation left generation 1 on members
  // 0, 1 and 2 only. The start forms the array again with all twelve under
  // the same identity instead of losing it.
  task automatic scenario_cut_formation();
    clear_flash();
    for (int m = 0; m < 3; m++) put_record(m, 1, 13'h0FFF, 25, m);
    start("formation cut short", 13'h1FFF, 4, 30 * 32);
    wait_for("ready", ready, 60_000);
    repeat (20) @(posedge clk);
    check(!array_lost, "array lost after a formation cut short");
    check(member_in_array == 13'h0FFF, $sformatf("members in the array %04h, expected 0FFF", member_in_array));
    check(!array_valid, "array valid before generation 2");
    wait_for("array_valid", array_valid, 60_000);
    check(records_written == 24, $sformatf("%0d records written, expected 24", records_written));
    check_generation(2, 13'h0FFF, 29);
    for (int m = 0; m < ARRAY_MEMBERS; m++)
      check(longint'(flash[m][0][192 +: 64]) == ARRAY_IDENTITY,
            $sformatf("member %0d generation 2 carries identity %016h", m, flash[m][0][192 +: 64]));
    finish_scenario();
  endtask

  // Rows M3 and N5. Member 4 identifies again while idle, then every member
  // does, as after a mem reset. Neither leaves the array or writes a record.
  // A member that comes back ready but not present leaves.
  task automatic scenario_identify_again();
    clear_flash();
    for (int m = 0; m < 12; m++) put_record(m, 4, 13'h0FFF, 25, m);
    start("identification again while idle", 13'h1FFF, -1, 0);
    wait_for("ready", ready, 60_000);
    check(array_valid && array_members == 13'h0FFF, "generation 4 not taken");

    member_ready[4]   <= 1'b0;
    member_present[4] <= 1'b0;
    repeat (200) @(posedge clk);
    check(member_in_array == 13'h0FFF, $sformatf("member 4 left the array while identifying (%04h)", member_in_array));
    check(member_usable == 13'h0FEF, $sformatf("usable %04h while member 4 identifies, expected 0FEF", member_usable));
    member_present[4] <= 1'b1;
    member_ready[4]   <= 1'b1;
    repeat (3000) @(posedge clk);
    check(member_usable == 13'h0FFF && member_in_array == 13'h0FFF,
          $sformatf("usable %04h after member 4 identified again", member_usable));
    check(records_written == 0 && offers_taken == 0, $sformatf("%0d records written for member 4", records_written));
    finish_scenario();

    scenario = "mem reset while idle";
    member_ready   <= '0;
    member_present <= '0;
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      if (array_lost || member_in_array != 13'h0FFF || array_members != 13'h0FFF) begin
        check(0, $sformatf("during the mem reset: lost %0b, in array %04h, members %03h",
                           array_lost, member_in_array, array_members));
        break;
      end
    end
    check(member_usable == '0, $sformatf("usable %04h during the mem reset", member_usable));
    member_present <= 13'h1F7F;
    member_ready   <= 13'h1FFF;
    repeat (20) @(posedge clk);
    check(!array_lost, "array lost after a mem reset");
    check(member_in_array == 13'h0F7F, $sformatf("in array %04h, expected member 7 out", member_in_array));
    wait_members(13'h0F7F, 50_000);
    check_generation(5, 13'h0F7F, 25);
    check(records_written == 11, $sformatf("%0d records written, expected 11", records_written));
    finish_scenario();
  endtask

  // Row N5. A mem reset cuts a page write of member 3, whose time-out arrives
  // a few cycles before the controllers show the reset. No member leaves and
  // no record is written, and the array is held until a core reset.
  task automatic scenario_reset_cuts_write();
    clear_flash();
    for (int m = 0; m < 12; m++) put_record(m, 4, 13'h0FFF, 25, m);
    start("mem reset cuts a write", 13'h1FFF, -1, 0);
    wait_for("ready", ready, 60_000);
    give_done(3, MEMBER_WRITE, 8'h05, MEMBER_TIMEOUT);
    repeat (12) @(posedge clk);
    member_ready   <= '0;
    member_present <= '0;
    repeat (500) @(posedge clk);
    member_present <= 13'h1FFF;
    member_ready   <= 13'h1FFF;
    repeat (3000) @(posedge clk);
    check(array_lost, "the array is not held after a write cut by a mem reset");
    check(member_in_array == 13'h0FFF, $sformatf("in array %04h after the mem reset, expected 0FFF", member_in_array));
    check(records_written == 0 && offers_taken == 0, $sformatf("%0d records written", records_written));
    finish_scenario();
  endtask

  // Row M6. Member 3 fails a data write. Member 6 never takes its record
  // write, and later member 9 takes one but answers only after the time-out.
  // Each leaves the array at the time-out and the next generation is
  // written without it.
  task automatic scenario_record_timeout();
    int cycles;
    clear_flash();
    for (int m = 0; m < 12; m++) put_record(m, 4, 13'h0FFF, 25, m);
    start("record write never taken", 13'h1FFF, -1, 0);
    wait_for("ready", ready, 60_000);
    never_taken[6] = 1'b1;
    give_done(3, MEMBER_WRITE, 8'h05, MEMBER_TIMEOUT);
    cycles = 0;
    while (array_members != 13'h0FB7 && cycles < 4 * RECORD_LIMIT) begin
      @(posedge clk);
      cycles++;
      if (member_in_array[6] == 1'b0 && cycles < RECORD_LIMIT)
        check(0, $sformatf("member 6 out after %0d cycles, before the time-out", cycles));
    end
    check(array_members == 13'h0FB7 && array_valid,
          $sformatf("array members %03h after %0d cycles, expected 0FB7", array_members, cycles));
    check_generation(7, 13'h0FB7, 25);
    check(!array_lost, "array lost with two members out");
    // Row S7: a start this soon would be booked to the withdrawn offer
    check(withdrawals != 0, "the offer to member 6 was never withdrawn");
    check(shortest_gap > 8, $sformatf("a new offer %0d cycles after a withdrawal", shortest_gap));
    finish_scenario();

    clear_flash();
    for (int m = 0; m < 12; m++) put_record(m, 4, 13'h0FFF, 25, m);
    start("record write answered late", 13'h1FFF, -1, 0);
    wait_for("ready", ready, 60_000);
    answer_late[9] = 1'b1;
    give_done(3, MEMBER_WRITE, 8'h05, MEMBER_TIMEOUT);
    cycles = 0;
    while (array_members != 13'h0DF7 && cycles < 4 * RECORD_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    check(array_members == 13'h0DF7 && array_valid,
          $sformatf("array members %03h after %0d cycles, expected 0DF7", array_members, cycles));
    check_generation(7, 13'h0DF7, 25);
    // the late done arrives here and must be ignored
    repeat (RECORD_LIMIT) @(posedge clk);
    check(array_members == 13'h0DF7 && !array_lost, "the late done changed the array");
    finish_scenario();
  endtask

  // Row N6: the majority counts the trusted members of a set. Members 0 and
  // 1 are absent, generation 6 is on 6 of the 10 others and names the array.
  // Counting the whole set (6 of 12) would name generation 5 and write 6.
  task automatic scenario_trusted_majority();
    clear_flash();
    for (int m = 0; m < 12; m++) begin
      put_record(m, 5, 13'h0FFF, 25, m);
      if (m >= 2 && m <= 7) put_record(m, 6, 13'h0FFF, 25, m);
      else                  put_record(m, 4, 13'h0FFF, 25, m);
    end
    start("majority of the trusted members", 13'h1FFC, -1, 0);
    wait_for("ready", ready, 60_000);
    wait_members(13'h0FFC, 50_000);
    check_generation(7, 13'h0FFC, 25);
    finish_scenario();
  endtask


  // ==========================================================================
  // Review rows S and T
  // ==========================================================================
  // Copy of one member as the reference builds it with the array identity
  function automatic bit holds(input int m, input longint generation, input int set, input int stripes = 25);
    bit [4095:0] expected;
    ref_membership_build(m, generation, set, ARRAY_IDENTITY, stripes, expected);
    return written[m][generation % 2] && flash[m][generation % 2] == expected;
  endfunction

  bit [4095:0] even_before [MEMBERS];

  function automatic void keep_even_copies();
    for (int m = 0; m < MEMBERS; m++) even_before[m] = flash[m][0];
  endfunction

  function automatic void check_even_copies(input string when);
    for (int m = 0; m < ARRAY_MEMBERS; m++)
      check(flash[m][0] == even_before[m], $sformatf("member %0d even copy overwritten %s", m, when));
  endfunction

  // Every controller in reset, then identifying, then ready again
  task automatic mem_reset(input logic [12:0] present_after);
    member_ready   <= '0;
    member_present <= '0;
    repeat (500) @(posedge clk);
    write_cut      = '0;
    member_present <= present_after;
    member_ready   <= 13'h1FFF;
  endtask

  task automatic wait_count(input string what, ref int count, input int target, input int limit);
    int cycles;
    cycles = 0;
    while (count < target && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(count >= target, $sformatf("%s: %0d of %0d within %0d cycles", what, count, target, limit));
  endtask

  // Row S1. Generation 5 without member 11 reached members 0 to 4 before a
  // cut, and generation 4 is on all twelve. Generation 4 names the array,
  // but 5 is newer, so 7 is written to all twelve in the odd copy. A later
  // start without members 6 and 7 then names 7, where 5 would have been
  // named with 6, 7 and 11 out.
  task automatic scenario_newer_cut_short();
    clear_flash();
    for (int m = 0; m < 12; m++) begin
      put_record(m, 4, 13'h0FFF, 25, m);
      put_record(m, m < 5 ? 5 : 3, m < 5 ? 13'h07FF : 13'h0FFF, 25, m);
    end
    start("newer copy cut short", 13'h1FFF, -1, 0);
    wait_for("ready", ready, 60_000);
    check(array_members == 13'h0FFF, $sformatf("array members %03h, expected 0FFF of generation 4", array_members));
    check(!array_valid, "generation 4 taken as durable while members 0 to 4 hold generation 5");
    wait_for("array_valid", array_valid, 50_000);
    check(records_written == 12, $sformatf("%0d records written, expected 12", records_written));
    check_generation(7, 13'h0FFF, 25);
    check_generation(4, 13'h0FFF, 25);
    finish_scenario();

    start("newer copy cut short, later start without members 6 and 7", 13'h1F3F, -1, 0);
    wait_for("ready", ready, 60_000);
    repeat (20) @(posedge clk);
    check(!array_lost, "array lost with two members absent");
    check(array_members == 13'h0FFF, $sformatf("array members %03h, expected 0FFF of generation 7", array_members));
    check(member_in_array == 13'h0F3F, $sformatf("in array %04h, expected 0F3F", member_in_array));
    wait_members(13'h0F3F, 50_000);
    check(array_valid, "generation 8 without members 6 and 7 not durable");
    check_generation(8, 13'h0F3F, 25);
    finish_scenario();
  endtask

  // Rows T1 and S6. Generation 4 without member 11 is durable in the even
  // copy and 3 with all twelve is in the odd one. Member 10 fails, and a mem
  // reset cuts the record write of generation 5 on member 4. Generation 5 is
  // given up and 7 goes to the odd copy again, so 4 stays on every member of
  // its set. A cut after members 0 to 4 hold 7 and a start without member 10
  // then name 4 again, and member 11, which missed every stripe committed
  // under 4, stays out.
  task automatic scenario_given_up_at_run_time();
    clear_flash();
    for (int m = 0; m < 12; m++) begin
      put_record(m, 3, 13'h0FFF, 25, m);
      if (m != 11) put_record(m, 4, 13'h07FF, 25, m);
      else         put_record(m, 2, 13'h0FFF, 25, m);
    end
    start("generation given up at run time", 13'h1FFF, -1, 0);
    wait_for("ready", ready, 60_000);
    check(array_valid && array_members == 13'h07FF,
          $sformatf("array members %03h, expected generation 4 (07FF) durable", array_members));
    keep_even_copies();
    write_cut[4] = 1'b1;
    member_failed[10] <= 1'b1;
    wait_count("record writes cut", cut_answers, 1, 20_000);
    repeat (12) @(posedge clk);
    for (int m = 5; m < 10; m++) never_taken[m] = 1'b1;
    mem_reset(13'h1FFF);
    wait_count("records of generations 5 and 7", records_written, 9, 60_000);
    repeat (100) @(posedge clk);
    check(!array_lost, "array lost after a mem reset that cut only a record write");
    check(member_in_array == 13'h03FF, $sformatf("in array %04h, expected 03FF", member_in_array));
    for (int m = 0; m < 5; m++)
      check(holds(m, 7, 13'h03FF), $sformatf("member %0d odd copy does not hold generation 7", m));
    check_even_copies("before a generation after 4 was durable");
    finish_scenario();

    start("generation given up at run time, later start without member 10", 13'h1BFF, -1, 0);
    wait_for("ready", ready, 60_000);
    repeat (20) @(posedge clk);
    check(!array_lost, "array lost after the cut");
    check(array_members == 13'h07FF && !array_valid,
          $sformatf("array members %03h, expected generation 4 (07FF) named and not durable", array_members));
    check(member_in_array == 13'h03FF, $sformatf("in array %04h, expected 03FF without members 10 and 11",
                                                 member_in_array));
    wait_members(13'h03FF, 50_000);
    check(array_valid, "generation 9 not durable");
    check_generation(9, 13'h03FF, 25);
    check(!member_in_array[11], "member 11 taken into the array");
    finish_scenario();
  endtask

  // Row T2. Generation 4 with all twelve is durable, and generation 5
  // without member 11 reached members 0 and 1 before a cut. The start names
  // 4 and writes 7 in the odd copy. A mem reset cuts it at member 6, so 9
  // follows in the odd copy too, and a cut after members 0 to 5 hold 9
  // leaves 4 on all twelve, which names the array at the next start.
  task automatic scenario_given_up_at_start();
    clear_flash();
    for (int m = 0; m < 12; m++) begin
      put_record(m, 4, 13'h0FFF, 25, m);
      put_record(m, m < 2 ? 5 : 3, m < 2 ? 13'h07FF : 13'h0FFF, 25, m);
    end
    start("generation given up at start-up", 13'h1FFF, -1, 0);
    write_cut[6] = 1'b1;
    wait_for("ready", ready, 60_000);
    check(array_members == 13'h0FFF && !array_valid,
          $sformatf("array members %03h, expected generation 4 (0FFF) named and not durable", array_members));
    keep_even_copies();
    wait_count("record writes cut", cut_answers, 1, 20_000);
    repeat (12) @(posedge clk);
    for (int m = 6; m < 12; m++) never_taken[m] = 1'b1;
    mem_reset(13'h1FFF);
    wait_count("records of generations 7 and 9", records_written, 12, 60_000);
    repeat (100) @(posedge clk);
    check(!array_lost && !array_valid, $sformatf("lost %0b, valid %0b after the cut record write", array_lost,
                                                 array_valid));
    for (int m = 0; m < 6; m++)
      check(holds(m, 9, 13'h0FFF), $sformatf("member %0d odd copy does not hold generation 9", m));
    check_even_copies("before a generation after 4 was durable");
    finish_scenario();

    start("generation given up at start-up, next start", 13'h1FFF, -1, 0);
    wait_for("ready", ready, 60_000);
    repeat (20) @(posedge clk);
    check(!array_lost, "array lost after the cut");
    check(array_members == 13'h0FFF && !array_valid,
          $sformatf("array members %03h, expected generation 4 (0FFF) named and not durable", array_members));
    wait_for("array_valid", array_valid, 50_000);
    check_generation(11, 13'h0FFF, 25);
    check_generation(4, 13'h0FFF, 25);
    finish_scenario();
  endtask

  // Nothing is written, nothing is trusted and the array is lost
  task automatic refused_formation(input string name, input logic [12:0] present);
    bit [4095:0] flash_before [MEMBERS][2];
    for (int m = 0; m < MEMBERS; m++)
      for (int c = 0; c < 2; c++) flash_before[m][c] = flash[m][c];
    start(name, present, -1, 0);
    wait_for("ready", ready, 60_000);
    repeat (20) @(posedge clk);
    check(array_lost, "array not lost when it cannot be formed");
    check(member_in_array == '0, $sformatf("in array %04h, expected none", member_in_array));
    repeat (3000) @(posedge clk);
    check(records_written == 0 && offers_taken == 0, $sformatf("%0d records written", records_written));
    for (int m = 0; m < MEMBERS; m++)
      check(flash[m][0] == flash_before[m][0] && flash[m][1] == flash_before[m][1],
            $sformatf("member %0d had its record rewritten", m));
    finish_scenario();
  endtask

  // Row S2. A formation cut after generation 1, then a start without
  // members 10 and 11, and a first formation without member 11. Neither
  // forms an array with members out.
  task automatic scenario_formation_absent();
    clear_flash();
    for (int m = 0; m < 12; m++) put_record(m, 1, 13'h0FFF, 25, m);
    refused_formation("formation again without members 10 and 11", 13'h13FF);
    clear_flash();
    refused_formation("first formation without member 11", 13'h17FF);
  endtask

  // Row S5. A formation cut after generation 1, then member 5 replaced by a
  // member of another array. The vote names generation 1, but member 5 is
  // neither blank nor trusted, so the array is not formed over its record.
  task automatic scenario_formation_foreign();
    clear_flash();
    for (int m = 0; m < 12; m++)
      if (m == 5) begin
        put_record(m, 6, 13'h0FFF, 31, m, FOREIGN_IDENTITY);
        put_record(m, 7, 13'h0FFF, 31, m, FOREIGN_IDENTITY);
      end else begin
        put_record(m, 1, 13'h0FFF, 25, m);
      end
    refused_formation("formation again with a foreign member", 13'h1FFF);
  endtask

  // Row S6. Member 3 is absent at start, and a mem reset cuts the record
  // write of generation 5 with no page write outstanding. Generation 5 is
  // given up, no member leaves, the array is not lost, and generation 7 is
  // written once the controllers are ready.
  task automatic scenario_reset_cuts_record();
    clear_flash();
    for (int m = 0; m < 12; m++) put_record(m, 4, 13'h0FFF, 25, m);
    start("mem reset cuts a record write", 13'h1FF7, -1, 0);
    write_cut = {MEMBERS{1'b1}};
    wait_for("ready", ready, 60_000);
    wait_count("record writes cut", cut_answers, 1, 20_000);
    repeat (12) @(posedge clk);
    mem_reset(13'h1FF7);
    repeat (20) @(posedge clk);
    check(!array_lost, "array lost after a mem reset that cut only a record write");
    check(member_in_array == 13'h0FF7, $sformatf("in array %04h, expected 0FF7", member_in_array));
    wait_members(13'h0FF7, 50_000);
    check(array_valid && !array_lost, "generation 7 not durable");
    check_generation(7, 13'h0FF7, 25);
    finish_scenario();
  endtask

  // Row T3. A mem reset cuts generation 1 of a first formation at member 6.
  // Generation 1 is written again, and generation 2 only once 1 is on all
  // twelve. A member whose generation 1 write fails stops the formation.
  task automatic scenario_formation_given_up();
    bit early;
    clear_flash();
    start("formation cut by a mem reset", 13'h1FFF, -1, 0);
    write_cut[6] = 1'b1;
    wait_for("ready", ready, 20_000);
    wait_count("record writes cut", cut_answers, 1, 20_000);
    repeat (12) @(posedge clk);
    mem_reset(13'h1FFF);
    early = 1'b0;
    for (int cycles = 0; cycles < 60_000 && !array_valid; cycles++) begin
      @(posedge clk);
      for (int m = 0; m < ARRAY_MEMBERS; m++)
        if (written[m][0] && !early) begin
          for (int other = 0; other < ARRAY_MEMBERS; other++)
            if (!written[other][1] || ref_membership_check(flash[other][1], other) != 0) early = 1'b1;
          if (early) check(0, $sformatf("member %0d took generation 2 before generation 1 was on every member", m));
        end
    end
    check(array_valid && !array_lost, $sformatf("valid %0b, lost %0b after the formation", array_valid, array_lost));
    check(records_written == 30, $sformatf("%0d records written, expected 30", records_written));
    check(member_in_array == 13'h0FFF, $sformatf("in array %04h, expected 0FFF", member_in_array));
    check_generation(1, 13'h0FFF, 32);
    check_generation(2, 13'h0FFF, 32);
    finish_scenario();

    clear_flash();
    start("formation with a failing member", 13'h1FFF, -1, 0);
    write_fails[6] = 1'b1;
    wait_for("ready", ready, 20_000);
    for (int cycles = 0; cycles < 20_000 && !array_lost; cycles++) @(posedge clk);
    check(array_lost, "a member failing during the formation does not stop it");
    repeat (3000) @(posedge clk);
    check(!array_valid, "array valid after a member failed during the formation");
    for (int m = 0; m < ARRAY_MEMBERS; m++)
      check(!written[m][0], $sformatf("member %0d took generation 2 after a member failed", m));
    finish_scenario();
  endtask

  // Generation 7 without member 0 is on members 6 to 11 in the odd copy, so
  // the last copy judged in its pass is the one that gives it more than half
  // of its set. A verdict taken before that copy counts would name 6.
  task automatic scenario_deciding_copy_last();
    clear_flash();
    for (int m = 0; m < 12; m++) begin
      put_record(m, 6, 13'h0FFF, 25, m);
      put_record(m, m >= 6 ? 7 : 5, m >= 6 ? 13'h0FFE : 13'h0FFF, 25, m);
    end
    start("deciding copy judged last", 13'h1FFF, -1, 0);
    wait_for("ready", ready, 60_000);
    check(array_members == 13'h0FFE && !array_valid,
          $sformatf("array members %03h, expected generation 7 (0FFE) named and not durable", array_members));
    wait_for("array_valid", array_valid, 50_000);
    check(records_written == 11, $sformatf("%0d records written, expected 11", records_written));
    check_generation(8, 13'h0FFE, 25);
    finish_scenario();
  endtask

  // Row T7. A mem reset cuts both record reads of member 7 in the second
  // pass of start-up step 1, the pass that marks the trusted members. Step 1
  // then starts again, member 7 stays trusted, generation 4 is durable and
  // nothing is written. When the reads of member 7 keep failing, step 1
  // gives up after seven restarts and member 7 is out.
  task automatic scenario_read_cut();
    clear_flash();
    for (int m = 0; m < 12; m++) put_record(m, 4, 13'h0FFF, 25, m);
    start("record read cut by a mem reset", 13'h1FFF, -1, 0);
    // the second pass starts only once every read of the first is answered
    wait_count("reads of the second pass", reads_seen, 2 * ARRAY_MEMBERS + 1, 20_000);
    read_fails[7] = 1'b1;
    wait_count("record reads cut", failed_reads, 2, 20_000);
    read_fails = '0;
    mem_reset(13'h1FFF);
    wait_for("ready", ready, 80_000);
    repeat (20) @(posedge clk);
    check(array_valid && array_members == 13'h0FFF, $sformatf("generation 4 not durable (members %03h)",
                                                            array_members));
    check(member_in_array == 13'h0FFF, $sformatf("in array %04h, expected 0FFF", member_in_array));
    repeat (3000) @(posedge clk);
    check(records_written == 0 && offers_taken == 0, $sformatf("%0d records written", records_written));
    finish_scenario();

    clear_flash();
    for (int m = 0; m < 12; m++) put_record(m, 4, 13'h0FFF, 25, m);
    start("record reads that keep failing", 13'h1FFF, -1, 0);
    read_fails[7] = 1'b1;
    wait_for("ready", ready, 400_000);
    check(failed_reads >= 16, $sformatf("%0d failed reads, expected seven restarts and a last attempt",
                                        failed_reads));
    wait_members(13'h0F7F, 50_000);
    check(array_valid, "generation 5 without member 7 not durable");
    check_generation(5, 13'h0F7F, 25);
    finish_scenario();
  endtask

  initial begin
    if ($test$plusargs("flip_expected")) flip_expected = 1;
    member_done_valid = '0;
    member_done       = '0;
    for (int m = 0; m < MEMBERS; m++) buffer_full[m] = 1'b0;
    member_ready     = '0;
    member_present   = '0;
    member_failed    = '0;
    member_sec_count = '0;
    scenario_formation();
    scenario_choice();
    scenario_absent_at_start();
    scenario_failures();
    scenario_blank_member();
    scenario_swapped_members();
    scenario_foreign_member();
    scenario_no_majority();
    scenario_reused_generation();
    scenario_bare_majority();
    scenario_cut_formation();
    scenario_identify_again();
    scenario_reset_cuts_write();
    scenario_record_timeout();
    scenario_trusted_majority();
    scenario_newer_cut_short();
    scenario_given_up_at_run_time();
    scenario_given_up_at_start();
    scenario_formation_absent();
    scenario_formation_foreign();
    scenario_reset_cuts_record();
    scenario_formation_given_up();
    scenario_read_cut();
    scenario_deciding_copy_last();
    $display("%0d passed, %0d failed", passed, failed);
    tb_exit(failed == 0 ? 0 : 1);
  end

endmodule
