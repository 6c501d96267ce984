// ============================================================================
// membership.sv : membership record read, choice and rewrite
// ============================================================================

module membership
  import raid_pkg::*;
#(
  parameter int MEMBERS         = 13,
  // Core cycles per member millisecond, and the record write time-out
  parameter int MS_CYCLES       = 100_000,
  parameter int RECORD_LIMIT_MS = 30_000
) (
  input  logic                       clk,
  input  logic                       rst,

  // Member status and every done, before the command arbiters. The spare
  // holds no record, so it is not waited for.
  input  logic [MEMBERS-1:0]         member_ready,
  input  logic [MEMBERS-1:0]         member_present,
  input  logic [MEMBERS-1:0]         member_failed,
  input  logic [MEMBERS-1:0][31:0]   member_sec_count,
  input  logic                       status_valid,
  input  logic [3:0]                 status_member,
  input  logic [31:0]                status_sec_count,
  input  logic [MEMBERS-1:0]         member_done_valid,
  input  member_done_t [MEMBERS-1:0] member_done,

  // Record reads at start-up, in place of the read path
  output logic                       reading,
  output logic [MEMBERS-1:0]         read_cmd_valid,
  input  logic [MEMBERS-1:0]         read_cmd_ready,
  output member_cmd_t                read_cmd,
  output logic [MEMBERS-1:0]         read_release,
  output logic                       bus_read,
  output logic [3:0]                 bus_member,
  output logic [8:0]                 bus_word,
  input  logic                       bus_data_valid,
  // The CRC covers the record, so the check bits are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]                bus_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Record writes through the placer, one member at a time
  output logic                       record_valid,
  output logic [3:0]                 record_member,
  output stripe_t                    record_chunk,
  output logic                       record_page,
  input  logic                       record_start,
  input  logic                       record_word_read,
  input  logic [8:0]                 record_word_index,
  output logic [71:0]                record_word_data,

  // Array
  output logic                       ready,
  output logic                       array_valid,
  output logic [12:0]                array_members,
  output logic [MEMBERS-1:0]         member_in_array,
  output logic [MEMBERS-1:0]         member_usable,
  output logic [20:0]                array_stripes,
  output logic                       array_lost
);

  localparam logic [12:0] ARRAY_MASK = 13'((1 << ARRAY_MEMBERS) - 1);
  // Both copies of one member are read under these tags, with the copy in
  // bit 0. Bit 7 routes the done to the read side of the arbiter.
  localparam logic [7:0]  READ_TAG   = 8'hF0;
  // Bit 6 marks a record write on the write side
  localparam logic [7:0]  WRITE_TAG  = 8'h40;
  // Ten members give a stripe every data chunk
  localparam int          LOST_AFTER = ARRAY_MEMBERS - DATA_CHUNKS;

  localparam logic [63:0] RECORD_LIMIT = 64'(RECORD_LIMIT_MS) * 64'(MS_CYCLES);
  localparam int          WAIT_BITS    = $clog2(RECORD_LIMIT + 64'd1);
  // The placer picks its job from a copy of record_valid two cycles old
  localparam logic [3:0]  WITHDRAW_CYCLES = 4'd8;
  // A mem reset answers the writes it cuts before the controller's status
  // shows it, which happens only once the reset has ended, so a failed write
  // is judged this late.
  localparam logic [7:0]  CUT_WINDOW = 8'd255;
  // A record read that fails restarts step 1, this often at most
  localparam logic [2:0]  READ_RESTARTS = 3'd7;

  typedef enum logic [2:0] {
    STEP_WAIT,
    STEP_ISSUE,
    STEP_COLLECT,
    STEP_DECIDE,
    STEP_FORM,
    STEP_RUN
  } step_t;

  typedef enum logic [2:0] {
    WRITER_IDLE,
    WRITER_PREPARE,
    WRITER_OFFER,
    WRITER_WITHDRAW,
    WRITER_WAIT
  } writer_t;

  // ==========================================================================
  // CRC-32 of a 64-bit word
  // ==========================================================================
  // The step is linear, so it splits into a share of the running value and
  // a share of the word, each a set of XOR reductions over constant masks.
  // The masks are flat vectors, row i at bits i × width upwards.
  function automatic logic [31:0] crc32_double(input logic [31:0] crc, input logic [63:0] data);
    return crc32_word(crc32_word(crc, data[31:0]), data[63:32]);
  endfunction

  function automatic logic [32*64-1:0] crc_data_masks();
    logic [32*64-1:0] masks;
    logic [31:0]      column;
    masks = '0;
    for (int j = 0; j < 64; j++) begin
      column = crc32_double(32'h0, 64'h1 << j);
      for (int i = 0; i < 32; i++) masks[i*64 + j] = column[i];
    end
    return masks;
  endfunction

  function automatic logic [32*32-1:0] crc_state_masks();
    logic [32*32-1:0] masks;
    logic [31:0]      column;
    masks = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc32_double(32'h1 << j, 64'h0);
      for (int i = 0; i < 32; i++) masks[i*32 + j] = column[i];
    end
    return masks;
  endfunction

  localparam logic [32*64-1:0] CRC_DATA  = crc_data_masks();
  localparam logic [32*32-1:0] CRC_STATE = crc_state_masks();
  localparam logic [31:0]      CRC_START = crc32_double(32'hFFFF_FFFF, 64'h0);

  function automatic logic [31:0] crc_data_term(input logic [63:0] data);
    logic [31:0] term;
    for (int i = 0; i < 32; i++) term[i] = ^(data & CRC_DATA[i*64 +: 64]);
    return term;
  endfunction

  function automatic logic [31:0] crc_state_term(input logic [31:0] state);
    logic [31:0] term;
    for (int i = 0; i < 32; i++) term[i] = ^(state & CRC_STATE[i*32 +: 32]);
    return term;
  endfunction

  // Last whole chunk of a member, from SEC_COUNT / 32 and limited to the
  // 20-bit chunk index
  function automatic stripe_t last_chunk(input logic [26:0] chunks);
    logic [20:0] limited;
    limited = (chunks[26:20] != '0) ? 21'h10_0000 : {1'b0, chunks[19:0]};
    return stripe_t'(limited - 21'd1);
  endfunction

  function automatic logic [3:0] lowest_member(input logic [12:0] set);
    logic [3:0] first;
    first = '0;
    for (int m = 12; m >= 0; m--)
      if (set[m]) first = 4'(m);
    return first;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================
  step_t        step;
  logic [3:0]   scan_member;
  logic         scan_copy;
  logic [11:0]  readable;
  logic [5:0]   answers_due;
  logic [11:0]  page_waiting;

  // Page in service
  logic         serving;
  logic [3:0]   serve_member;
  logic [6:0]   sent_words;
  logic [6:0]   got_words;
  logic         release_due;

  // Identity vote of the first pass. The second pass trusts the members
  // that hold the voted identity and finds their newest copy. Each later
  // pass checks one generation and finds the next older one.
  logic         second_pass;
  logic [63:0]  vote_identity;
  logic [5:0]   vote_count;
  logic [5:0]   good_copies;
  logic [5:0]   matching_copies;
  logic [12:0]  trusted;
  logic [11:0]  holds_good;

  // Failed record reads of this attempt at step 1, and the restarts so far
  logic [11:0]  read_failed;
  logic         read_cut;
  logic [2:0]   restarts;
  logic [7:0]   restart_wait;

  // Pass verdicts, registered before they are used
  logic         collect_quiet;
  logic [1:0]   quiet_before;
  logic         majority_before;
  logic [3:0]   holding_count;
  logic [3:0]   voting_count;
  logic         held_before;

  // Newest copy with the voted identity, the first one checked
  seq_t         newest_generation;
  logic [12:0]  newest_set;

  // Generation under check, the members holding it, and the verdict
  logic         checking;
  seq_t         candidate_generation;
  logic [12:0]  candidate_set;
  logic [20:0]  candidate_stripes;
  logic [11:0]  holders;
  logic         named;

  // Newest copy below the candidate in this pass
  logic         found;
  logic         formation_copies;
  seq_t         best_generation;
  logic [12:0]  best_set;
  logic [20:0]  best_stripes;

  // Array as written, the number of the next generation, and the
  // generation being written
  seq_t         next_generation;
  seq_t         following_generation;
  seq_t         retry_generation;
  logic         forming;
  logic [12:0]  writing_set;
  seq_t         writing_generation;
  logic [63:0]  identity;
  logic [31:0]  cycles;
  logic [12:0]  out_seen;
  logic [12:0]  wanted;

  writer_t      writer;
  logic [12:0]  to_send;
  logic [12:0]  to_answer;
  logic         write_failed;

  // Record write time-out, and members whose dones are no longer waited for
  logic [WAIT_BITS-1:0] record_wait;
  logic                 record_overdue;
  logic                 withdraw_overdue;
  logic [3:0]           withdraw_count;
  logic [12:0]          given_up;
  logic [12:0]          late;
  logic                 abandon;

  // Failed writes waiting for the cut window, their members seen in a mem
  // reset, and a page write cut by one
  logic [12:0]          error_pending;
  logic [12:0]          data_pending;
  logic [12:0]          cut_members;
  logic [7:0]           error_window;
  logic                 reset_cut;

  // ==========================================================================
  // Members out of the array
  // ==========================================================================
  // A write that fails, whatever its status, leaves a chunk that is not
  // durable, so the member cannot stay in any stripe's mask. The dones come
  // from three sides of the die and are registered here first.
  logic [12:0] write_error;
  logic [12:0] read_answer;
  logic [12:0] read_good;
  logic [12:0] record_answer;

  always_ff @(posedge clk)
    for (int m = 0; m < 13; m++)
      if (m < MEMBERS && !rst && member_done_valid[m]) begin
        write_error[m]   <= member_done[m].op == MEMBER_WRITE && member_done[m].status != MEMBER_OK;
        read_answer[m]   <= member_done[m].op == MEMBER_READ && member_done[m].tag[7:1] == READ_TAG[7:1];
        read_good[m]     <= member_done[m].op == MEMBER_READ && member_done[m].tag[7:1] == READ_TAG[7:1] &&
                            member_done[m].status == MEMBER_OK;
        record_answer[m] <= member_done[m].op == MEMBER_WRITE && member_done[m].tag == WRITE_TAG;
      end else begin
        write_error[m]   <= 1'b0;
        read_answer[m]   <= 1'b0;
        read_good[m]     <= 1'b0;
        record_answer[m] <= 1'b0;
      end

  logic [12:0] present13;
  logic [12:0] ready13;
  logic [12:0] failed13;

  assign present13 = 13'(member_present);
  assign ready13   = 13'(member_ready);
  assign failed13  = 13'(member_failed);
  assign wanted    = array_members & trusted & ~out_seen & ARRAY_MASK;

  // A member identifying again after a mem reset stays in the array. Only
  // the read side stops using it until it is ready and present.
  always_comb
    for (int m = 0; m < MEMBERS; m++) begin
      member_in_array[m] = (m < 13) && ready && wanted[m];
      member_usable[m]   = member_in_array[m] && member_present[m] && member_ready[m];
    end

  // ==========================================================================
  // Start-up step 1: both copies of every member
  // ==========================================================================
  // Read commands, one at a time from a register
  logic       issue_valid;
  logic       issue_taken;
  logic [3:0] issue_member;

  assign issue_taken = issue_valid && read_cmd_ready[issue_member];

  always_comb begin
    read_cmd_valid               = '0;
    read_cmd_valid[issue_member] = issue_valid;
  end

  // Reserved chunk of chunk_member, two register stages behind it
  logic [3:0]  chunk_member;
  logic [26:0] chunk_count;
  stripe_t     chunk_last;
  logic [1:0]  chunk_wait;
  logic        chunk_ready;

  // Chunk counts are copied from the status broadcast into distributed RAM,
  // so no selection over thirteen members is made here. member_ready must be
  // the broadcast's paired ready, which rises only once the copy is written.
  logic [26:0] chunk_table [16];

  always_ff @(posedge clk) begin
    if (status_valid) chunk_table[status_member] <= 27'(status_sec_count >> 5);
    chunk_count <= chunk_table[chunk_member];
    chunk_last  <= last_chunk(chunk_count);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      for (int m = 0; m < MEMBERS; m++)
        if (member_ready[m] && chunk_table[m] !== 27'(member_sec_count[m] >> 5))
          $error("membership: chunk count copy of member %0d is older than its ready bit", m);
`endif

  assign chunk_ready = chunk_wait == '0;

  // Words 0 to 63 of the page in service, in order
  assign bus_read   = serving && sent_words != 7'd64;
  assign bus_member = serve_member;
  assign bus_word   = {2'b00, sent_words};
  assign reading    = step == STEP_ISSUE || step == STEP_COLLECT;

  always_comb begin
    read_release = '0;
    read_release[serve_member] = release_due;
  end

  // ==========================================================================
  // Record words and their CRC
  // ==========================================================================
  // Step 1 reads records and the writer forms them, never at once, so both
  // share one CRC datapath of three stages: the word, its CRC term, then the
  // running value. Word 63 is the CRC of words 0 to 62, which the running
  // value holds by the time word 63 reaches the last stage. The placer reads
  // word 0 in the cycle that carries record_start, while the offer still
  // names the member.
  logic        word_valid;
  logic [8:0]  word_index;
  logic [63:0] word;
  logic        term_valid;
  logic [8:0]  term_index;
  logic [63:0] term_word;
  logic [31:0] term;
  logic [31:0] crc;
  logic [63:0] out_word;

  always_ff @(posedge clk) begin
    word_valid <= !rst && (reading ? bus_data_valid && serving : record_word_read);
    word_index <= reading ? {3'b000, got_words[5:0]} : record_word_index;
    word       <= bus_data[63:0];
    if (!reading) begin
      word <= '0;
      unique case (record_word_index)
        9'd0:    word <= {28'h0, record_member, MEMBERSHIP_MAGIC};
        9'd1:    word <= {16'h0, writing_generation};
        9'd2:    word <= {51'h0, writing_set};
        9'd3:    word <= identity;
        9'd4:    word <= {43'h0, array_stripes};
        default: ;
      endcase
    end

    term_valid <= !rst && word_valid;
    term_index <= word_index;
    term_word  <= word;
    term       <= crc_data_term(word);

    if (term_valid) begin
      if (term_index == 9'd0)      crc <= CRC_START ^ term;
      else if (term_index < 9'd63) crc <= crc_state_term(crc) ^ term;
    end
    record_word_data <= {secded_encode(out_word), out_word};
  end

  assign out_word = (term_index == 9'd63) ? {32'h0, ~crc} : term_word;

  // --------------------------------------------------------------------------
  // Record check
  // --------------------------------------------------------------------------
  logic        magic_good;
  seq_t        copy_generation;
  logic [12:0] copy_set;
  logic [63:0] copy_identity;
  logic [20:0] copy_stripes;
  logic        result_valid;
  logic        result_good;
  logic        result_newer;
  logic        result_below;
  logic        result_equal;
  logic        result_voted;

  // Copies are ordered by generation and then by set, so two records that
  // share a generation number are checked one after the other.
  always_ff @(posedge clk) begin
    result_valid <= !rst && reading && term_valid && term_index == 9'd63;
    result_good  <= magic_good && term_word[63:32] == '0 && term_word[31:0] == ~crc;
    result_newer <= !found || copy_generation > best_generation ||
                    (copy_generation == best_generation && copy_set > best_set);
    result_below <= !checking || copy_generation < candidate_generation ||
                    (copy_generation == candidate_generation && copy_set < candidate_set);
    result_equal <= checking && copy_generation == candidate_generation && copy_set == candidate_set;
    result_voted <= copy_identity == vote_identity;

    if (reading && word_valid) begin
      if (word_index == 9'd0)
        magic_good <= word[31:0] == MEMBERSHIP_MAGIC && word[35:32] == serve_member;
      if (word_index == 9'd1) copy_generation <= word[47:0];
      if (word_index == 9'd2) copy_set        <= word[12:0];
      if (word_index == 9'd3) copy_identity   <= word;
      if (word_index == 9'd4) copy_stripes    <= word[20:0];
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [3:0]  out_count;
  logic        too_many_out;
  logic [3:0]  next_member;

  always_comb begin
    out_count = '0;
    for (int m = 0; m < ARRAY_MEMBERS; m++) out_count = out_count + {3'b000, !wanted[m]};
  end

  // wanted_seen is the set that too_many_out was formed from
  logic [12:0] wanted_seen;

  always_ff @(posedge clk) begin
    too_many_out <= !rst && out_count > 4'(LOST_AFTER);
    wanted_seen  <= wanted;
  end

  assign next_member = lowest_member(to_send);

  // --------------------------------------------------------------------------
  // Pass verdicts
  // --------------------------------------------------------------------------
  // A pass that is quiet with no read left to answer stays quiet, and its
  // counts change only when a copy is judged. Verdicts formed over two quiet
  // cycles therefore still hold in the cycle after, which is when they are
  // used. This keeps the member counts, the compares and the quiet test off
  // the loads of the candidate.
  assign collect_quiet = answers_due == '0 && page_waiting == '0 && !serving && !release_due && !result_valid;

  always_ff @(posedge clk) begin
    quiet_before    <= {quiet_before[0], !rst && step == STEP_COLLECT && collect_quiet};
    majority_before <= {matching_copies, 1'b0} > {1'b0, good_copies};
    holding_count   <= 4'($countones(holders & trusted[11:0] & candidate_set[11:0]));
    voting_count    <= 4'($countones(trusted[11:0] & candidate_set[11:0]));
    held_before     <= checking && {holding_count, 1'b0} > {1'b0, voting_count};
  end

  // A generation whose set has lost a member can never become durable
  assign abandon        = write_failed || |(writing_set & ~wanted);
  assign record_overdue = 64'(record_wait) == RECORD_LIMIT;

  always_ff @(posedge clk) begin
    release_due <= 1'b0;
    if (chunk_wait != '0) chunk_wait <= chunk_wait - 2'd1;

    if (rst) begin
      chunk_member       <= '0;
      chunk_wait         <= '0;
      issue_valid        <= 1'b0;
      issue_member       <= '0;
      read_cmd           <= '0;
      step               <= STEP_WAIT;
      scan_member        <= '0;
      scan_copy          <= 1'b0;
      readable           <= '0;
      answers_due        <= '0;
      page_waiting       <= '0;
      serving            <= 1'b0;
      serve_member       <= '0;
      sent_words         <= '0;
      got_words          <= '0;
      second_pass        <= 1'b0;
      vote_identity      <= '0;
      vote_count         <= '0;
      good_copies        <= '0;
      matching_copies    <= '0;
      trusted            <= '0;
      holds_good         <= '0;
      read_failed        <= '0;
      read_cut           <= 1'b0;
      restarts           <= '0;
      restart_wait       <= '0;
      newest_generation  <= '0;
      newest_set         <= '0;
      checking             <= 1'b0;
      candidate_generation <= '0;
      candidate_set        <= '0;
      candidate_stripes    <= '0;
      holders              <= '0;
      named                <= 1'b0;
      found              <= 1'b0;
      formation_copies   <= 1'b0;
      best_generation    <= '0;
      best_set           <= '0;
      best_stripes       <= '0;
      ready              <= 1'b0;
      array_valid        <= 1'b0;
      array_members      <= '0;
      array_stripes      <= '0;
      array_lost         <= 1'b0;
      next_generation      <= '0;
      following_generation <= '0;
      retry_generation     <= '0;
      forming              <= 1'b0;
      writing_set        <= '0;
      writing_generation <= '0;
      identity           <= '0;
      cycles             <= '0;
      out_seen           <= '0;
      writer             <= WRITER_IDLE;
      to_send            <= '0;
      to_answer          <= '0;
      write_failed       <= 1'b0;
      record_wait        <= '0;
      withdraw_overdue   <= 1'b0;
      withdraw_count     <= '0;
      given_up           <= '0;
      late               <= '0;
      error_pending      <= '0;
      data_pending       <= '0;
      cut_members        <= '0;
      error_window       <= '0;
      reset_cut          <= 1'b0;
      record_valid       <= 1'b0;
      record_member      <= '0;
      record_chunk       <= '0;
      record_page        <= 1'b0;
    end else begin
      cycles <= cycles + 32'd1;

      // Presence is known only once identification has finished, so a
      // member is judged on it only while its controller is ready.
      out_seen <= (out_seen | failed13 | given_up |
                   (error_window == 8'd1 && !reset_cut ? error_pending & ready13 & ~cut_members : 13'h0) |
                   (step == STEP_RUN ? ready13 & ~present13 : 13'h0)) & ARRAY_MASK;

      // A failed write whose member stops being ready within the window was
      // cut by a mem reset, so that member does not leave. A cut page write
      // is not sent again, so the array is held until a core reset instead.
      // A cut record write only gives up its generation.
      if (write_error != '0)          error_window <= CUT_WINDOW;
      else if (error_window != 8'd0) error_window <= error_window - 8'd1;
      if (write_error != '0) begin
        error_pending <= error_pending | write_error;
        data_pending  <= data_pending | (write_error & ~record_answer);
        cut_members   <= cut_members | ((error_pending | write_error) & ~ready13);
      end else if (error_window == 8'd1) begin
        error_pending <= '0;
        data_pending  <= '0;
        cut_members   <= '0;
      end else begin
        cut_members   <= cut_members | (error_pending & ~ready13);
      end
      if (|((data_pending | (write_error & ~record_answer)) & ~ready13)) reset_cut <= 1'b1;

      // ----------------------------------------------------------------------
      // Record pages read back
      // ----------------------------------------------------------------------
      for (int m = 0; m < 12; m++)
        if (read_good[m]) page_waiting[m] <= 1'b1;

      // A read that fails, or a member that stops being ready, may be a mem
      // reset, which would make a member with good copies look blank.
      if (reading) begin
        read_failed <= read_failed | (read_answer[11:0] & ~read_good[11:0]);
        if (|(read_answer & ~read_good) || |(readable & ~ready13[11:0])) read_cut <= 1'b1;
      end
      if (step == STEP_COLLECT || step == STEP_ISSUE)
        answers_due <= answers_due + 6'(issue_taken) - 6'($countones(read_answer));

      if (!serving && page_waiting != '0) begin
        serving      <= 1'b1;
        serve_member <= lowest_member({1'b0, page_waiting});
        sent_words   <= '0;
        got_words    <= '0;
      end
      if (bus_read) sent_words <= sent_words + 7'd1;
      if (serving && bus_data_valid) got_words <= got_words + 7'd1;

      // the copy is judged, then the read buffer is given back
      if (result_valid && !second_pass && result_good) begin
        good_copies <= good_copies + 6'd1;
        for (int m = 0; m < 12; m++)
          if (serve_member == 4'(m)) holds_good[m] <= 1'b1;
        if (vote_count == '0) begin
          vote_identity <= copy_identity;
          vote_count    <= 6'd1;
        end else if (result_voted) begin
          vote_count <= vote_count + 6'd1;
        end else begin
          vote_count <= vote_count - 6'd1;
        end
      end

      if (result_valid && second_pass && result_good && result_voted) begin
        if (!checking) begin
          matching_copies <= matching_copies + 6'd1;
          for (int m = 0; m < 12; m++)
            if (serve_member == 4'(m)) trusted[m] <= 1'b1;
        end
        if (result_equal)
          for (int m = 0; m < 12; m++)
            if (serve_member == 4'(m)) holders[m] <= 1'b1;
        if (result_below && result_newer) begin
          found           <= 1'b1;
          best_generation <= copy_generation;
          best_set        <= copy_set;
          best_stripes    <= copy_stripes;
        end
      end

      if (result_valid) begin
        serving                    <= 1'b0;
        release_due                <= 1'b1;
        page_waiting[serve_member] <= 1'b0;
      end

      unique case (step)
        // --------------------------------------------------------------------
        // Start-up step 1
        // --------------------------------------------------------------------
        STEP_WAIT:
          if (restart_wait != '0) begin
            restart_wait <= restart_wait - 8'd1;
          end else if (&member_ready[ARRAY_MEMBERS-1:0]) begin
            for (int m = 0; m < 12; m++)
              readable[m] <= member_present[m] && !member_failed[m] && member_sec_count[m] > 32'd63;
            scan_member  <= '0;
            scan_copy    <= 1'b0;
            chunk_member <= '0;
            chunk_wait   <= 2'd2;
            step         <= STEP_ISSUE;
          end

        // copy 0 then copy 1 of each member, skipping members not read
        STEP_ISSUE: begin
          logic advance;
          advance = 1'b0;
          if (issue_valid) begin
            if (issue_taken) begin
              issue_valid <= 1'b0;
              advance = 1'b1;
            end
          end else if (chunk_member != scan_member) begin
            chunk_member <= scan_member;
            chunk_wait   <= 2'd2;
          end else if (chunk_ready) begin
            if (readable[scan_member]) begin
              issue_valid     <= 1'b1;
              issue_member    <= scan_member;
              read_cmd.op     <= MEMBER_READ;
              read_cmd.sector <= {chunk_last, 1'b0, scan_copy, 3'b000};
              read_cmd.tag    <= READ_TAG | {7'h00, scan_copy};
            end else begin
              advance = 1'b1;
            end
          end
          if (advance) begin
            scan_copy <= !scan_copy;
            if (scan_copy) scan_member <= scan_member + 4'd1;
            if (scan_copy && scan_member == 4'(ARRAY_MEMBERS - 1)) step <= STEP_COLLECT;
          end
        end

        // Every pass reads the same copies. A generation is taken once more
        // than half of the trusted members of its set hold it. A generation
        // written in full is on every member of its set, while one cut short
        // and then reused by a later start is only on the members that were
        // absent at that start, two at most.
        STEP_COLLECT:
          if (&quiet_before && read_cut && restarts != READ_RESTARTS) begin
            restarts         <= restarts + 3'd1;
            restart_wait     <= CUT_WINDOW;
            read_cut         <= 1'b0;
            read_failed      <= '0;
            second_pass      <= 1'b0;
            checking         <= 1'b0;
            vote_identity    <= '0;
            vote_count       <= '0;
            good_copies      <= '0;
            matching_copies  <= '0;
            trusted          <= '0;
            holds_good       <= '0;
            holders          <= '0;
            found            <= 1'b0;
            formation_copies <= 1'b0;
            step             <= STEP_WAIT;
          end else if (&quiet_before) begin
            named <= held_before;
            if (second_pass && !checking && majority_before && found && best_generation == 48'd1) begin
              formation_copies <= 1'b1;
              step             <= STEP_DECIDE;
            end else if (second_pass && (good_copies == '0 || !majority_before || held_before || !found)) begin
              step <= STEP_DECIDE;
            end else begin
              if (second_pass && !checking) begin
                newest_generation <= best_generation;
                newest_set        <= best_set;
              end
              if (second_pass) begin
                checking             <= 1'b1;
                candidate_generation <= best_generation;
                candidate_set        <= best_set;
                candidate_stripes    <= best_stripes;
                holders              <= '0;
                found                <= 1'b0;
              end
              second_pass <= 1'b1;
              scan_member <= '0;
              scan_copy   <= 1'b0;
              step        <= STEP_ISSUE;
            end
          end

        // The checked generation with the voted identity names the array.
        // Without a majority identity or a generation held by enough of its
        // set no member is trusted. A generation 1 copy was never committed
        // under, so the array is formed again under the voted identity, as it
        // is formed when no good copy exists.
        //
        // A newer copy on a trusted member was cut short and could be named at
        // a later start, so the named generation is then not durable. The next
        // number lies above every copy seen and never takes the copy that
        // holds the named generation.
        //
        // A formation needs every array member read and each one blank or
        // trusted, so no array starts with members out and a member of another
        // array is never written. Otherwise nothing is trusted or written.
        STEP_DECIDE:
          if (good_copies != '0 && !formation_copies && !(named && candidate_generation == 48'd1)) begin
            array_members   <= candidate_set & ARRAY_MASK;
            array_stripes   <= candidate_stripes;
            identity        <= vote_identity;
            next_generation <= newest_generation + 48'd1 + 48'(newest_generation[0] ^ candidate_generation[0]);
            array_valid     <= named && (candidate_set[11:0] & ~holders) == '0 &&
                               newest_generation == candidate_generation && newest_set == candidate_set;
            ready           <= 1'b1;
            step            <= STEP_RUN;
            if (!named) trusted <= '0;
          end else if ((readable & (trusted[11:0] | ~(holds_good | read_failed))) != ARRAY_MASK[11:0]) begin
            trusted       <= '0;
            array_members <= ARRAY_MASK;
            array_valid   <= 1'b0;
            ready         <= 1'b1;
            step          <= STEP_RUN;
          end else begin
            trusted         <= ARRAY_MASK;
            array_members   <= ARRAY_MASK;
            array_valid     <= 1'b0;
            array_stripes   <= 21'h1F_FFFF;
            identity        <= (good_copies != '0) ? vote_identity : {member_sec_count[0], cycles};
            next_generation <= 48'd1;
            forming         <= 1'b1;
            scan_member     <= '0;
            chunk_member    <= '0;
            chunk_wait      <= 2'd2;
            step            <= STEP_FORM;
          end

        // stripe count: the smallest reserved chunk over the members
        STEP_FORM:
          if (chunk_member != scan_member) begin
            chunk_member <= scan_member;
            chunk_wait   <= 2'd2;
          end else if (chunk_ready) begin
            if (readable[scan_member] && 21'(chunk_last) < array_stripes) array_stripes <= 21'(chunk_last);
            scan_member <= scan_member + 4'd1;
            if (scan_member == 4'(ARRAY_MEMBERS - 1)) begin
              ready <= 1'b1;
              step  <= STEP_RUN;
            end
          end

        default: ;
      endcase

      // ----------------------------------------------------------------------
      // Generations
      // ----------------------------------------------------------------------
      // A new generation is written whenever the members that should be in
      // the array differ from the durable set, or none numbered 2 or higher
      // is durable yet. A third member out stops the writes for good.
      if (step == STEP_RUN && too_many_out && wanted == wanted_seen) array_lost <= 1'b1;
      if (reset_cut) array_lost <= 1'b1;

      // A formation is made with every array member or not at all
      if (step == STEP_RUN && forming && wanted != ARRAY_MASK) array_lost <= 1'b1;

      // Dones of members that have left are no longer waited for. A member
      // answers in order, so those still in the array are.
      to_answer <= to_answer & ~record_answer & wanted;
      late      <= (late & ~record_answer) | (to_answer & ~record_answer & ~wanted);
      if (|(record_answer & write_error & to_answer)) write_failed <= 1'b1;

      // record write time-out
      if (!(writer == WRITER_OFFER || to_answer != '0) || record_start || |(record_answer & to_answer))
        record_wait <= '0;
      else if (!record_overdue)
        record_wait <= record_wait + 1'b1;
      if (record_overdue && writer != WRITER_OFFER && writer != WRITER_WITHDRAW) given_up <= given_up | to_answer;

      unique case (writer)
        // a failed write still being judged would change the set again
        WRITER_IDLE:
          if (step == STEP_RUN && !array_lost && !too_many_out && wanted == wanted_seen && error_window == '0 &&
              (wanted & ~ready13) == '0 && (!array_valid || wanted != array_members)) begin
            writing_set          <= wanted;
            writing_generation   <= next_generation;
            following_generation <= next_generation + 48'd1;
            retry_generation     <= (next_generation == 48'd1) ? 48'd1 : next_generation + 48'd2;
            to_send              <= wanted;
            write_failed         <= 1'b0;
            writer               <= WRITER_PREPARE;
          end

        // Generation 1 only marks a formation, so generation 2 follows it
        // before any stripe can commit. A generation given up leaves its
        // number and the one after it unused, so the next one takes the same
        // copy and the copy of the durable generation is kept. Generation 1
        // is written again until it is durable, because its record never
        // changes.
        WRITER_PREPARE:
          if (to_send != '0 && !abandon) begin
            if (chunk_member != next_member) begin
              chunk_member <= next_member;
              chunk_wait   <= 2'd2;
            end else if (chunk_ready) begin
              record_valid  <= 1'b1;
              record_member <= next_member;
              record_chunk  <= chunk_last;
              record_page   <= writing_generation[0];
              writer        <= WRITER_OFFER;
            end
          end else if (to_answer == '0) begin
            if (!abandon) begin
              array_members   <= writing_set;
              array_valid     <= writing_generation != 48'd1;
              next_generation <= following_generation;
              if (writing_generation != 48'd1) forming <= 1'b0;
            end else begin
              next_generation <= retry_generation;
            end
            to_send <= '0;
            writer  <= WRITER_IDLE;
          end else begin
            to_send <= '0;
          end

        // An offer stays up until the placer takes it, because its job choice
        // works on requests a few cycles old. It is withdrawn once it is
        // overdue or the generation is given up.
        WRITER_OFFER:
          if (record_start) begin
            record_valid             <= 1'b0;
            to_send[record_member]   <= 1'b0;
            to_answer[record_member] <= 1'b1;
            writer                   <= WRITER_WAIT;
          end else if (record_overdue || abandon) begin
            record_valid     <= 1'b0;
            withdraw_overdue <= record_overdue;
            withdraw_count   <= WITHDRAW_CYCLES;
            writer           <= WRITER_WITHDRAW;
          end

        // A start seen soon after the withdrawal was picked while the offer
        // was still up, so it is the start of this write.
        WRITER_WITHDRAW:
          if (record_start) begin
            to_send[record_member]   <= 1'b0;
            to_answer[record_member] <= 1'b1;
            writer                   <= WRITER_WAIT;
          end else if (withdraw_count != '0) begin
            withdraw_count <= withdraw_count - 4'd1;
          end else begin
            if (withdraw_overdue) given_up[record_member] <= 1'b1;
            to_send[record_member] <= 1'b0;
            write_failed           <= 1'b1;
            writer                 <= WRITER_PREPARE;
          end

        // the placer reads the words before it takes another job
        default:
          writer <= WRITER_PREPARE;
      endcase
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
`ifndef SYNTHESIS
  logic [9:0] expected_index;
  logic [3:0] since_withdrawal;
  logic       offer_before;

  // A start that comes after a withdrawal is booked to the withdrawn offer
  // for eight cycles, so no new offer may be raised in that time.
  always_ff @(posedge clk) begin
    offer_before <= !rst && record_valid;
    if (rst) since_withdrawal <= 4'hF;
    else if (offer_before && !record_valid && writer == WRITER_WITHDRAW) since_withdrawal <= '0;
    else if (since_withdrawal != 4'hF) since_withdrawal <= since_withdrawal + 4'd1;
    if (!rst && record_valid && !offer_before && since_withdrawal <= WITHDRAW_CYCLES)
      $error("membership: record offer raised %0d cycles after a withdrawal", since_withdrawal);
  end

  // The registered verdicts must equal the counts at the end of a pass
  always_ff @(posedge clk)
    if (!rst && step == STEP_COLLECT && &quiet_before &&
        (!collect_quiet || majority_before != ({matching_copies, 1'b0} > {1'b0, good_copies}) ||
         held_before != (checking && {4'($countones(holders & trusted[11:0] & candidate_set[11:0])), 1'b0} >
                                     {1'b0, 4'($countones(trusted[11:0] & candidate_set[11:0]))})))
      $error("membership: pass verdict taken from changing counts");

  // The placer reads word 0 in the cycle in which record_start is seen
  always_ff @(posedge clk) begin
    if (rst) expected_index <= '0;
    else if (record_word_read) expected_index <= (record_start ? 10'd0 : expected_index) + 10'd1;
    if (!rst && record_word_read && {1'b0, record_word_index} != (record_start ? 10'd0 : expected_index))
      $error("membership: record word %0d read out of order (expected %0d)", record_word_index,
             record_start ? 10'd0 : expected_index);
    if (!rst && record_start && writer != WRITER_OFFER && writer != WRITER_WITHDRAW)
      $error("membership: record write started without an offer");
    if (!rst && |(record_answer & ~to_answer & ~late))
      $error("membership: record write answered that was not issued");
  end
`endif

endmodule
