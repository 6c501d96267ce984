// ============================================================================
// tb_mover.sv : relocation mover against fetch and placer stand-ins
// ============================================================================

`timescale 1ns/1ps

module tb_mover;
  import raid_pkg::*;
  import core_unit_pkg::*;

`ifdef VERILATOR
  import "DPI-C" function void tb_exit(input int status);
`endif

  localparam int  MEMBERS      = 13;
  localparam real CORE_HALF    = 5.3333;
  // Member 7 is the smallest present array member: floor(997 / 32) - 1
  localparam int  STRIPE_LIMIT = 30;

  localparam logic [7:0] STATUS_DONE         = 8'h00;
  localparam logic [7:0] STATUS_QUEUE_FULL   = 8'h01;
  localparam logic [7:0] STATUS_OUT_OF_RANGE = 8'h02;
  localparam logic [7:0] STATUS_UNREADABLE   = 8'h03;
  localparam logic [7:0] STATUS_NO_SUMMARY   = 8'h04;
  localparam logic [7:0] STATUS_PAGE_ERROR   = 8'h05;

  // --------------------------------------------------------------------------
  // Clock, reset and cycle count
  // --------------------------------------------------------------------------
  logic   clk = 1'b0;
  logic   rst = 1'b1;
  longint cycle = 0;

  always #(CORE_HALF) clk = ~clk;
  always_ff @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Mover
  // --------------------------------------------------------------------------
  logic        victim_valid = 1'b0;
  logic        victim_ready;
  logic [31:0] victim_arg = '0;
  logic        done_valid;
  logic        done_ready = 1'b0;
  logic [31:0] done_arg;

  logic [MEMBERS-1:0]       member_present;
  logic [MEMBERS-1:0][31:0] member_sec_count;
  logic                     status_valid;
  logic [3:0]               status_member;
  logic                     status_present;
  logic [31:0]              status_sec_count;

  member_status_broadcast #(.MEMBERS(MEMBERS)) status_broadcast (
    .clk               (clk),
    .rst               (rst),
    .member_ready      ({MEMBERS{1'b1}}),
    .member_present    (member_present),
    .member_sec_count  (member_sec_count),
    .member_crc_errors ('0),
    .member_timeouts   ('0),
    .status_valid      (status_valid),
    .status_member     (status_member),
    .status_present    (status_present),
    .status_sec_count  (status_sec_count),
    .status_crc_errors (),
    .status_timeouts   (),
    .paired_ready      (),
    .paired_present    ()
  );

  logic        fetch_valid;
  logic        fetch_ready = 1'b0;
  read_dest_t  fetch_dest;
  logic [3:0]  fetch_id;
  logic        fetch_by_block;
  block_t      fetch_block;
  logic [31:0] fetch_expect;
  stripe_t     fetch_stripe;
  logic [5:0]  fetch_slot;
  logic        fetch_beat_valid = 1'b0;
  read_dest_t  fetch_beat_dest = READ_TO_LINK;
  logic [3:0]  fetch_beat_id = '0;
  logic [8:0]  fetch_beat_word = '0;
  logic [71:0] fetch_beat_data = '0;
  logic        fetch_end_valid = 1'b0;
  read_dest_t  fetch_end_dest = READ_TO_LINK;
  logic [3:0]  fetch_end_id = '0;
  logic [1:0]  fetch_end_status = '0;
  logic [3:0]  fetch_end_hold = '0;
  logic        fetch_release;
  logic [3:0]  fetch_release_hold;

  logic        reloc_valid;
  logic        reloc_ready = 1'b0;
  block_t      reloc_block;
  logic [31:0] reloc_source;
  logic        reloc_buffer;
  logic        reloc_read = 1'b0;
  logic        reloc_read_buffer = 1'b0;
  logic [8:0]  reloc_word = '0;
  logic [71:0] reloc_data;
  logic        reloc_finish = 1'b0;
  logic        reloc_finish_buffer = 1'b0;
  logic        busy;

  relocation_mover mover (
    .clk                 (clk),
    .rst                 (rst),
    .victim_valid        (victim_valid),
    .victim_ready        (victim_ready),
    .victim_arg          (victim_arg),
    .done_valid          (done_valid),
    .done_ready          (done_ready),
    .done_arg            (done_arg),
    .status_valid        (status_valid),
    .status_member       (status_member),
    .status_present      (status_present),
    .status_sec_count    (status_sec_count),
    .fetch_valid         (fetch_valid),
    .fetch_ready         (fetch_ready),
    .fetch_dest          (fetch_dest),
    .fetch_id            (fetch_id),
    .fetch_by_block      (fetch_by_block),
    .fetch_block         (fetch_block),
    .fetch_expect        (fetch_expect),
    .fetch_stripe        (fetch_stripe),
    .fetch_slot          (fetch_slot),
    .fetch_beat_valid    (fetch_beat_valid),
    .fetch_beat_dest     (fetch_beat_dest),
    .fetch_beat_id       (fetch_beat_id),
    .fetch_beat_word     (fetch_beat_word),
    .fetch_beat_data     (fetch_beat_data),
    .fetch_end_valid     (fetch_end_valid),
    .fetch_end_dest      (fetch_end_dest),
    .fetch_end_id        (fetch_end_id),
    .fetch_end_status    (fetch_end_status),
    .fetch_end_hold      (fetch_end_hold),
    .fetch_release       (fetch_release),
    .fetch_release_hold  (fetch_release_hold),
    .reloc_valid         (reloc_valid),
    .reloc_ready         (reloc_ready),
    .reloc_block         (reloc_block),
    .reloc_source        (reloc_source),
    .reloc_buffer        (reloc_buffer),
    .reloc_read          (reloc_read),
    .reloc_read_buffer   (reloc_read_buffer),
    .reloc_word          (reloc_word),
    .reloc_data          (reloc_data),
    .reloc_finish        (reloc_finish),
    .reloc_finish_buffer (reloc_finish_buffer),
    .busy                (busy)
  );

  // The spare (member 12) and absent member 3 report sizes that would
  // lower the limit if they were counted.
  initial
    for (int m = 0; m < MEMBERS; m++) begin
      member_present[m]   = m != 3;
      member_sec_count[m] = (m == 7) ? 32'd997 : (m == 3) ? 32'd100 : (m == 12) ? 32'd64 : 32'd1056;
    end

  // ==========================================================================
  // Array model
  // ==========================================================================
  // Stripe s holds a summary in slot 39 and pages whose words are those of
  // a host write tagged {0x5, s, slot}. Blocks are unique over the array.
  logic [31:0] summary_entry [STRIPE_LIMIT + 2][BLOCK_SLOTS];
  bit          summary_bad_crc   [STRIPE_LIMIT + 2];
  bit          summary_bad_index [STRIPE_LIMIT + 2];
  bit          summary_unreadable[STRIPE_LIMIT + 2];
  bit          page_unreadable   [STRIPE_LIMIT + 2][BLOCK_SLOTS];
  logic [31:0] table_entry [int];
  int          live_count = 0;
  int          stale_count = 0;

  function automatic block_t block_of(input int stripe, input int slot);
    return block_t'(1000 + stripe * 64 + slot);
  endfunction

  function automatic logic [31:0] page_tag(input int stripe, input int slot);
    return {4'h5, 6'h00, 16'(stripe), 6'(slot)};
  endfunction

  function automatic logic [31:0] location(input int stripe, input int slot);
    return {1'b1, 5'b00000, stripe_t'(stripe), 6'(slot)};
  endfunction

  function automatic void build_array();
    for (int s = 0; s < STRIPE_LIMIT + 2; s++) begin
      summary_bad_crc[s]    = 0;
      summary_bad_index[s]  = 0;
      summary_unreadable[s] = 0;
      for (int slot = 0; slot < BLOCK_SLOTS; slot++) begin
        int roll;
        page_unreadable[s][slot] = 0;
        roll = int'(between(0, 99));
        if (roll < 55) begin
          summary_entry[s][slot] = {1'b1, ENTRY_HOST, 4'b0000, block_of(s, slot)};
        end else if (roll < 70) begin
          summary_entry[s][slot] = {1'b1, ENTRY_RELOCATION, 4'b0000, block_of(s, slot)};
        end else if (roll < 82) begin
          summary_entry[s][slot] = {1'b0, ENTRY_HOST, 4'b0000, block_of(s, slot)};
        end else if (roll < 94) begin
          summary_entry[s][slot] = {1'b0, ENTRY_PAD, 4'b0000, 25'd0};
        end else begin
          summary_entry[s][slot] = '0;
        end
        // a live entry that the host has rewritten since is stale in the table
        if (summary_entry[s][slot][31]) begin
          if (percent(15)) begin
            table_entry[int'(block_of(s, slot))] = location(STRIPE_LIMIT + 1, slot);
            stale_count++;
          end else begin
            table_entry[int'(block_of(s, slot))] = location(s, slot);
            live_count++;
          end
        end else if (summary_entry[s][slot][30:29] == ENTRY_HOST) begin
          table_entry[int'(block_of(s, slot))] = 32'h0;
        end
      end
    end
  endfunction

  function automatic void summary_page(input int stripe, output logic [63:0] page [512]);
    logic [31:0] crc;
    for (int w = 0; w < 512; w++) page[w] = '0;
    page[0] = {12'h0, stripe_t'(summary_bad_index[stripe] ? stripe + 1 : stripe), SUMMARY_MAGIC};
    page[1] = {16'h0, 48'(100 + stripe)};
    page[2] = {16'h0, 48'(99 + stripe)};
    page[3] = {46'h0, 2'(STRIPE_DATA), 3'b000, 13'h0FFF};
    for (int i = 0; i < BLOCK_SLOTS; i++) page[4 + i / 2][32 * (i % 2) +: 32] = summary_entry[stripe][i];
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < 504; b++) crc = crc_byte(crc, page[b / 8][8 * (b % 8) +: 8]);
    page[63] = {32'h0, ~crc ^ (summary_bad_crc[stripe] ? 32'h0000_0100 : 32'h0)};
  endfunction

  // ==========================================================================
  // Fetch port stand-in
  // ==========================================================================
  // Requests wait a random time and are then served one at a time: a page
  // sends 512 beats without a gap before its end, a stale or unreadable
  // answer sends its end alone.
  typedef struct {
    longint      due;
    logic [3:0]  id;
    bit          by_block;
    block_t      block;
    logic [31:0] expect_entry;
    int          stripe;
    int          slot;
  } fetch_t;

  fetch_t      fetches [$];
  int unsigned fetch_ready_percent = 60;
  bit          fetch_paused = 0;
  int          holds_out [16];
  bit          finished_hold [16];
  int          hold_buffer [16];
  int          hold_stripe [16];
  int          hold_slot [16];
  int          page_fetches = 0;
  int          stale_answers = 0;
  int          summary_fetches = 0;
  int          summary_stripe = -1;
  int          releases = 0;
  int          fetched [int];
  int          in_flight = 0;
  int          most_in_flight = 0;

  logic [63:0] serve_page [512];
  int          serve_word = -1;
  fetch_t      serving;
  logic [1:0]  serve_status;
  int          serve_hold;

  initial for (int h = 0; h < 16; h++) holds_out[h] = 0;

  // ==========================================================================
  // Fetch order
  // ==========================================================================
  // The slots of the victim whose summary was fetched last and that are not
  // yet fetched. A page fetch goes to the chunk (and member) of the previous
  // one only when no other chunk has such a slot left.
  int order_stripe = -1;
  int order_chunk  = -1;
  bit order_left [BLOCK_SLOTS];
  int order_repeats = 0;
  int order_fetches = 0;

  // Live slots of the victim being read that were never fetched
  function automatic int order_unfetched();
    int count;
    count = 0;
    for (int slot = 0; slot < BLOCK_SLOTS; slot++) if (order_left[slot]) count++;
    return count;
  endfunction

  function automatic void order_start(input int stripe);
    bit readable;
    if (order_stripe >= 0 && order_unfetched() != 0)
      violation($sformatf("summary of stripe %0d fetched with %0d live slots of stripe %0d never fetched", stripe,
                          order_unfetched(), order_stripe));
    readable     = stripe < STRIPE_LIMIT + 2 && !summary_bad_crc[stripe] && !summary_bad_index[stripe] &&
                   !summary_unreadable[stripe];
    order_stripe = stripe;
    order_chunk  = -1;
    for (int slot = 0; slot < BLOCK_SLOTS; slot++)
      order_left[slot] = readable && summary_entry[stripe][slot][31] &&
                         summary_entry[stripe][slot][30:29] inside {ENTRY_HOST, ENTRY_RELOCATION};
  endfunction

  function automatic void order_check(input int stripe, input int slot);
    bit elsewhere;
    if (stripe != order_stripe || !order_left[slot]) begin
      violation($sformatf("page fetch of stripe %0d slot %0d, which is not left in the victim being read", stripe,
                          slot));
      return;
    end
    elsewhere = 0;
    for (int other = 0; other < BLOCK_SLOTS; other++)
      if (order_left[other] && other / 4 != order_chunk) elsewhere = 1;
    if (slot / 4 == order_chunk) begin
      order_repeats++;
      if (elsewhere)
        violation($sformatf("stripe %0d slot %0d fetched from the previous fetch's chunk %0d while another chunk has a slot left",
                            stripe, slot, order_chunk));
    end
    order_left[slot] = 0;
    order_chunk      = slot / 4;
    order_fetches++;
  endfunction


  function automatic int free_hold();
    for (int h = 0; h < 16; h++) if (holds_out[h] == 0) return h;
    return -1;
  endfunction

  always_ff @(posedge clk) begin
    fetch_beat_valid <= 1'b0;
    fetch_end_valid  <= 1'b0;
    fetch_ready      <= !rst && !fetch_paused && percent(fetch_ready_percent);

    if (!rst) begin
      // requests
      if (fetch_valid && fetch_ready) begin
        fetch_t request;
        request.due          = cycle + longint'(between(2, 60));
        request.id           = fetch_id;
        request.by_block     = fetch_by_block;
        request.block        = fetch_block;
        request.expect_entry = fetch_expect;
        request.stripe       = int'(fetch_stripe);
        request.slot         = int'(fetch_slot);
        if (fetch_dest != READ_TO_MOVER)
          violation($sformatf("fetch with dest %0d, the mover's is %0d", fetch_dest, READ_TO_MOVER));
        if (fetch_by_block) begin
          int s;
          int slot;
          s    = int'(fetch_expect[25:6]);
          slot = int'(fetch_expect[5:0]);
          if (fetch_id[3])
            violation($sformatf("page fetch with id %0d", fetch_id));
          if (fetch_expect[31] != 1'b1 || fetch_expect[30:26] != 0 || s >= STRIPE_LIMIT || slot >= BLOCK_SLOTS)
            violation($sformatf("page fetch expects 0x%08h", fetch_expect));
          else if (!summary_entry[s][slot][31] || summary_entry[s][slot][24:0] != fetch_block ||
                   !(summary_entry[s][slot][30:29] inside {ENTRY_HOST, ENTRY_RELOCATION}))
            violation($sformatf("page fetch of block %0d from stripe %0d slot %0d, whose entry is 0x%08h",
                                fetch_block, s, slot, summary_entry[s][slot]));
          order_check(s, slot);
          if (fetched.exists(int'(fetch_block))) fetched[int'(fetch_block)]++;
          else                                   fetched[int'(fetch_block)] = 1;
          page_fetches++;
        end else begin
          if (fetch_slot != 6'(SUMMARY_SLOT) || fetch_id != 4'd8)
            violation($sformatf("fetch by stripe of slot %0d with id %0d", fetch_slot, fetch_id));
          order_start(int'(fetch_stripe));
          summary_fetches++;
          summary_stripe = int'(fetch_stripe);
        end
        fetches.push_back(request);
        in_flight++;
        if (in_flight > most_in_flight) most_in_flight = in_flight;
      end

      // serving
      if (serve_word >= 0) begin
        fetch_beat_valid <= 1'b1;
        fetch_beat_dest  <= READ_TO_MOVER;
        fetch_beat_id    <= serving.id;
        fetch_beat_word  <= 9'(serve_word);
        fetch_beat_data  <= coded(serve_page[serve_word]);
        if (serve_word == 511) begin
          serve_word = -1;
        end else begin
          serve_word++;
        end
      end else if (serve_status != 2'd3) begin
        fetch_end_valid  <= 1'b1;
        fetch_end_dest   <= READ_TO_MOVER;
        fetch_end_id     <= serving.id;
        fetch_end_status <= serve_status;
        fetch_end_hold   <= 4'(serve_hold);
        serve_status     = 2'd3;
        in_flight--;
      end else begin
        int pick;
        pick = -1;
        foreach (fetches[i]) if (pick < 0 && fetches[i].due <= cycle) pick = i;
        if (pick >= 0) begin
          serving = fetches[pick];
          fetches.delete(pick);
          serve_hold = 0;
          if (!serving.by_block) begin
            if (summary_unreadable[serving.stripe]) begin
              serve_status = 2'd2;
            end else begin
              summary_page(serving.stripe, serve_page);
              serve_status = 2'd0;
              serve_word   = 0;
            end
          end else begin
            int s;
            int slot;
            s    = int'(serving.expect_entry[25:6]);
            slot = int'(serving.expect_entry[5:0]);
            if (!table_entry.exists(int'(serving.block)) || table_entry[int'(serving.block)] != serving.expect_entry) begin
              serve_status = 2'd1;
              stale_answers++;
            end else if (page_unreadable[s][slot]) begin
              serve_status = 2'd2;
            end else begin
              serve_hold = free_hold();
              if (serve_hold < 0) begin
                violation("every read slot holds a move");
                serve_hold = 0;
              end
              holds_out[serve_hold]++;
              hold_buffer[serve_hold] = int'(serving.id);
              hold_stripe[serve_hold] = s;
              hold_slot[serve_hold]   = slot;
              for (int w = 0; w < 512; w++) serve_page[w] = host_word(page_tag(s, slot), w);
              serve_status = 2'd0;
              serve_word   = 0;
            end
          end
        end
      end

      // releases
      if (fetch_release) begin
        int h;
        h = int'(fetch_release_hold);
        if (holds_out[h] != 1)
          violation($sformatf("release of hold %0d, which is %0s", h, holds_out[h] == 0 ? "not held" : "held twice"));
        else if (!finished_hold[h])
          violation($sformatf("release of hold %0d before the placer finished its move", h));
        else begin
          holds_out[h]     = 0;
          finished_hold[h] = 0;
          releases++;
        end
      end
    end
  end

  initial serve_status = 2'd3;

  // ==========================================================================
  // Placer stand-in
  // ==========================================================================
  // Holds two moves, as the placer does: one being placed and read out, and
  // one taken while the first is still in progress. The commit rules are
  // applied as the commit engine would: a move is dropped unless the table
  // still names its source and no move of the block is pending. A placed
  // move reads its page and retires some time later, which points the table
  // at its new location.
  typedef struct {
    longint      due;
    block_t      block;
    logic [31:0] entry;
  } retire_t;

  typedef struct {
    block_t      block;
    logic [31:0] source;
    int          tag;
    int          hold;
  } placer_move_t;

  placer_move_t placer_moves [$];
  bit          move_held = 0;
  int          move_step = 0;
  int          read_word = 0;
  int          check_word = 0;
  longint      move_wait = 0;
  bit          move_place = 0;
  bit          index_pending [int];
  bit          hold_taken [16];
  retire_t     retirements [$];
  int          moves_placed = 0;
  int          moves_dropped = 0;
  int          moves_retired = 0;
  int          two_held = 0;
  int          moves_behind_summary = 0;
  int          next_slot = 0;
  int unsigned placer_ready_percent = 50;
  bit          flip_expected = 0;
  bit          flipped = 0;

  logic        data_valid_1 = 1'b0;
  logic        data_valid_2 = 1'b0;
  logic [8:0]  data_word_1;
  logic [8:0]  data_word_2;

  initial for (int h = 0; h < 16; h++) begin
    finished_hold[h] = 0;
    hold_taken[h]    = 0;
  end

  // The hold of the fetched page that a move names by its source
  function automatic int hold_of(input logic [31:0] source);
    for (int h = 0; h < 16; h++)
      if (holds_out[h] == 1 && !finished_hold[h] && !hold_taken[h] &&
          location(hold_stripe[h], hold_slot[h]) == source)
        return h;
    return -1;
  endfunction

  always_ff @(posedge clk) begin
    reloc_finish <= 1'b0;
    reloc_read   <= 1'b0;

    data_valid_1 <= reloc_read;
    data_word_1  <= reloc_word;
    data_valid_2 <= data_valid_1;
    data_word_2  <= data_word_1;

    if (!rst) begin
      if (reloc_valid && reloc_ready) begin
        placer_move_t taken;
        taken.block  = reloc_block;
        taken.source = reloc_source;
        taken.tag    = int'(reloc_buffer);
        taken.hold   = hold_of(reloc_source);
        if (taken.hold < 0)
          violation($sformatf("move of block %0d offered with source 0x%08h, which names no fetched page",
                              reloc_block, reloc_source));
        // The next victim's summary may already be in, with other blocks in the same slots
        if (int'(reloc_source[25:6]) < STRIPE_LIMIT + 2 && int'(reloc_source[5:0]) < BLOCK_SLOTS &&
            reloc_block != summary_entry[int'(reloc_source[25:6])][int'(reloc_source[5:0])][24:0])
          violation($sformatf("move of block %0d offered with source 0x%08h, whose summary names block %0d",
                              reloc_block, reloc_source,
                              summary_entry[int'(reloc_source[25:6])][int'(reloc_source[5:0])][24:0]));
        if (int'(reloc_source[25:6]) != summary_stripe) moves_behind_summary++;
        else
          hold_taken[taken.hold] = 1;
        foreach (placer_moves[i])
          if (placer_moves[i].tag == taken.tag)
            violation($sformatf("move offered with buffer %0d, which names a move still held", taken.tag));
        placer_moves.push_back(taken);
        if (placer_moves.size() == 2) two_held++;
        if (placer_moves.size() > 2) violation("a third move taken");
      end

      // placement answer for the first move held
      if (placer_moves.size() != 0 && move_step == 0) begin
        move_step = 1;
        move_wait = cycle + longint'(between(3, 400));
      end
      if (move_step == 1 && cycle >= move_wait) begin
        move_place = table_entry.exists(int'(placer_moves[0].block)) &&
                     table_entry[int'(placer_moves[0].block)] == placer_moves[0].source &&
                     !index_pending.exists(int'(placer_moves[0].block));
        if (move_place) begin
          index_pending[int'(placer_moves[0].block)] = 1;
          move_step  = 2;
          read_word  = 0;
          check_word = 0;
        end else begin
          move_step = 3;
        end
      end

      // page transfer, one word a cycle
      if (move_step == 2 && read_word < 512) begin
        reloc_read        <= 1'b1;
        reloc_read_buffer <= 1'(placer_moves[0].tag);
        reloc_word        <= 9'(read_word);
        read_word++;
      end

      if (data_valid_2) begin
        logic [71:0] expected;
        int          h;
        h = placer_moves[0].hold;
        expected = (h >= 0) ? coded(host_word(page_tag(hold_stripe[h], hold_slot[h]), int'(data_word_2))) : '0;
        if (flip_expected && !flipped) begin
          expected[0] = ~expected[0];
          flipped     = 1;
          if (reloc_data != expected)
            violation($sformatf("block %0d word %0d: 0x%0h, expected 0x%0h (expected value flipped by +flip_expected)",
                                placer_moves[0].block, data_word_2, reloc_data, expected));
        end else if (reloc_data != expected) begin
          violation($sformatf("block %0d word %0d: 0x%0h, expected 0x%0h", placer_moves[0].block, data_word_2,
                              reloc_data, expected));
        end
        if (int'(data_word_2) != check_word)
          violation($sformatf("staging word %0d returned where %0d is next", data_word_2, check_word));
        check_word++;
        if (check_word == 512) move_step = 3;
      end

      // finish, placed or dropped
      if (move_step == 3) begin
        placer_move_t done;
        done = placer_moves.pop_front();
        if (done.hold >= 0) begin
          finished_hold[done.hold] = 1;
          hold_taken[done.hold]    = 0;
        end
        reloc_finish        <= 1'b1;
        reloc_finish_buffer <= 1'(done.tag);
        if (move_place) begin
          retire_t retirement;
          retirement.due   = cycle + longint'(between(2000, 20000));
          retirement.block = done.block;
          retirement.entry = location(STRIPE_LIMIT + 1, next_slot % BLOCK_SLOTS);
          next_slot++;
          retirements.push_back(retirement);
          moves_placed++;
        end else begin
          moves_dropped++;
        end
        move_step = 0;
      end
      move_held = placer_moves.size() != 0;

      // retirement in order
      if (retirements.size() != 0 && retirements[0].due <= cycle) begin
        retire_t retirement;
        retirement = retirements.pop_front();
        table_entry[int'(retirement.block)] = retirement.entry;
        index_pending.delete(int'(retirement.block));
        moves_retired++;
      end
    end

    // The second move is taken only while the first is past its answer, as
    // the placer takes it only once its holding register is free
    reloc_ready <= !rst && percent(placer_ready_percent) &&
                   (placer_moves.size() == 0 || placer_moves.size() == 1 && move_step >= 2);
  end

  // ==========================================================================
  // Answers
  // ==========================================================================
  typedef struct {
    int         stripe;
    logic [7:0] status;
  } answer_t;

  answer_t expected_answers [$];
  int      answers = 0;

  always_ff @(posedge clk) begin
    done_ready <= !rst && percent(70);
    if (!rst && done_valid && done_ready) begin
      int found;
      found = -1;
      foreach (expected_answers[i])
        if (found < 0 && expected_answers[i].stripe == int'(done_arg[19:0]) &&
            expected_answers[i].status == done_arg[31:24])
          found = i;
      if (done_arg[23:20] != 0 || found < 0)
        violation($sformatf("RELOC_DONE 0x%08h (stripe %0d status 0x%02h) was not expected", done_arg,
                            done_arg[19:0], done_arg[31:24]));
      else
        expected_answers.delete(found);
      answers++;
    end
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic name_victim(input logic [31:0] argument, input logic [7:0] status);
    answer_t answer;
    answer.stripe = int'(argument[19:0]);
    answer.status = status;
    expected_answers.push_back(answer);
    @(negedge clk);
    victim_valid = 1'b1;
    victim_arg   = argument;
    while (!victim_ready) @(negedge clk);
    @(negedge clk);
    victim_valid = 1'b0;
  endtask

  task automatic wait_answers(input string what, input longint limit);
    longint start;
    start = cycle;
    while ((expected_answers.size() != 0 || busy || move_held || retirements.size() != 0) && cycle - start < limit)
      @(posedge clk);
    check(expected_answers.size() == 0 && !busy,
          $sformatf("%s: %0d RELOC_DONE missing after %0d cycles (first for stripe %0d)", what,
                    expected_answers.size(), cycle - start,
                    expected_answers.size() != 0 ? expected_answers[0].stripe : -1));
  endtask

  function automatic int held_count();
    int count;
    count = 0;
    for (int h = 0; h < 16; h++) count += holds_out[h];
    return count;
  endfunction

  // A victim whose live host entries are the set bits of live, each mapped
  function automatic void set_victim(input int stripe, input logic [BLOCK_SLOTS-1:0] live);
    for (int slot = 0; slot < BLOCK_SLOTS; slot++) begin
      page_unreadable[stripe][slot] = 0;
      if (live[slot]) begin
        summary_entry[stripe][slot]             = {1'b1, ENTRY_HOST, 4'b0000, block_of(stripe, slot)};
        table_entry[int'(block_of(stripe, slot))] = location(stripe, slot);
      end else begin
        summary_entry[stripe][slot] = '0;
        table_entry.delete(int'(block_of(stripe, slot)));
      end
    end
  endfunction

  function automatic int victim_live(input int stripe);
    int count;
    count = 0;
    for (int slot = 0; slot < BLOCK_SLOTS; slot++) if (summary_entry[stripe][slot][31]) count++;
    return count;
  endfunction

  // Every live entry of a victim answered as done has left the victim
  task automatic check_emptied(input int stripe, input string what);
    int left;
    left = 0;
    for (int slot = 0; slot < BLOCK_SLOTS; slot++)
      if (table_entry.exists(int'(block_of(stripe, slot))) &&
          table_entry[int'(block_of(stripe, slot))] == location(stripe, slot))
        left++;
    check(left == 0, $sformatf("%s: %0d blocks of stripe %0d still map to it", what, left, stripe));
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    int before_placed;
    int before_fetches;
    int live_pages;

    crc_build();
    if ($test$plusargs("flip_expected")) flip_expected = 1;
    build_array();
    summary_bad_crc[4]    = 1;
    summary_bad_index[5]  = 1;
    summary_unreadable[6] = 1;
    for (int slot = 0; slot < BLOCK_SLOTS; slot++)
      if (summary_entry[7][slot][31] && table_entry[int'(block_of(7, slot))] == location(7, slot)) begin
        page_unreadable[7][slot] = 1;
        break;
      end

    wait_cycles(10);
    @(negedge clk) rst = 1'b0;
    wait_cycles(30);

    // ---- victims one at a time --------------------------------------------
    for (int s = 0; s < 4; s++) begin
      name_victim(32'(s), STATUS_DONE);
      wait_answers($sformatf("victim %0d", s), 400_000);
      check_emptied(s, $sformatf("victim %0d", s));
    end
    $display("INFO single victims: %0d page fetches, %0d stale, %0d placed, %0d dropped", page_fetches, stale_answers,
             moves_placed, moves_dropped);

    // ---- refusals and bad summaries ----------------------------------------
    name_victim(32'(STRIPE_LIMIT), STATUS_OUT_OF_RANGE);
    name_victim(32'(STRIPE_LIMIT + 1), STATUS_OUT_OF_RANGE);
    name_victim(32'h0010_0003, STATUS_OUT_OF_RANGE);
    before_fetches = page_fetches;
    name_victim(32'd4, STATUS_NO_SUMMARY);
    name_victim(32'd5, STATUS_NO_SUMMARY);
    name_victim(32'd6, STATUS_UNREADABLE);
    wait_answers("bad summaries", 100_000);
    check(page_fetches == before_fetches,
          $sformatf("%0d page fetches for victims without a good summary", page_fetches - before_fetches));
    name_victim(32'd7, STATUS_PAGE_ERROR);
    wait_answers("unreadable page", 400_000);
    $display("INFO refusals and bad summaries answered, %0d summary fetches so far", summary_fetches);

    // ---- queue full ---------------------------------------------------------
    // One victim in progress and four queued, so the sixth is refused
    fetch_paused = 1;
    for (int s = 8; s < 13; s++) name_victim(32'(s), STATUS_DONE);
    name_victim(32'd13, STATUS_QUEUE_FULL);
    wait_cycles(200);
    fetch_paused = 0;
    wait_answers("queue full", 2_000_000);
    for (int s = 8; s < 13; s++) check_emptied(s, $sformatf("queued victim %0d", s));

    // ---- one victim named twice --------------------------------------------
    // The second pass finds every page stale or pending and places nothing
    before_placed  = moves_placed;
    before_fetches = page_fetches;
    live_pages     = 0;
    for (int slot = 0; slot < BLOCK_SLOTS; slot++)
      if (table_entry.exists(int'(block_of(14, slot))) && table_entry[int'(block_of(14, slot))] == location(14, slot))
        live_pages++;
    name_victim(32'd14, STATUS_DONE);
    name_victim(32'd14, STATUS_DONE);
    wait_answers("victim named twice", 1_000_000);
    check_emptied(14, "victim named twice");
    check(moves_placed - before_placed == live_pages,
          $sformatf("victim named twice: %0d moves placed for %0d live pages", moves_placed - before_placed,
                    live_pages));
    $display("INFO victim named twice: %0d page fetches, %0d moves placed for %0d live pages",
             page_fetches - before_fetches, moves_placed - before_placed, live_pages);

    // ---- host writes during the moves --------------------------------------
    // Rewrites land before the fetch (stale) or between fetch and placement
    // (dropped). Either way the block ends at its rewrite, not at the move.
    fork
      begin
        for (int s = 15; s < 20; s++) name_victim(32'(s), STATUS_DONE);
      end
      begin
        for (int i = 0; i < 60; i++) begin
          int s;
          int slot;
          wait_cycles(int'(between(50, 900)));
          s    = int'(between(15, 19));
          slot = int'(between(0, BLOCK_SLOTS - 1));
          if (summary_entry[s][slot][31]) table_entry[int'(block_of(s, slot))] = location(STRIPE_LIMIT + 1, 38);
        end
      end
    join
    wait_answers("host writes during moves", 4_000_000);
    for (int s = 15; s < 20; s++) check_emptied(s, $sformatf("victim %0d with rewrites", s));

    // ---- victims with few live slots ------------------------------------------
    // Stripe 20 is live only in page 3 of chunks 0 to 8, the last page of
    // each chunk. Stripe 21 is live in all four pages of chunk 2 and in one
    // page of chunk 7, so the chunk 7 page must come between two chunk 2
    // pages. Stripe 22 is live only in chunk 5, all on one member.
    set_victim(20, 39'h08_8888_8888);
    set_victim(21, 39'h00_1000_0F00);
    set_victim(22, 39'h00_00F0_0000);
    for (int s = 20; s < 23; s++) begin
      int before_repeats;
      before_repeats = order_repeats;
      before_placed  = moves_placed;
      name_victim(32'(s), STATUS_DONE);
      wait_answers($sformatf("sparse victim %0d", s), 400_000);
      check_emptied(s, $sformatf("sparse victim %0d", s));
      check(moves_placed - before_placed == victim_live(s),
            $sformatf("sparse victim %0d: %0d moves placed for %0d live pages", s, moves_placed - before_placed,
                      victim_live(s)));
      $display("INFO sparse victim %0d: %0d moves placed, %0d fetches on the previous chunk", s,
               moves_placed - before_placed, order_repeats - before_repeats);
    end

    // ---- totals --------------------------------------------------------------
    wait_cycles(100);
    check(held_count() == 0, $sformatf("%0d holds never released", held_count()));
    check(releases == moves_placed + moves_dropped,
          $sformatf("%0d releases for %0d moves placed and %0d dropped", releases, moves_placed, moves_dropped));
    check(most_in_flight <= 8, $sformatf("%0d fetches in flight at once, the mover has eight pages", most_in_flight));
    check(most_in_flight > 2, $sformatf("at most %0d fetches in flight at once", most_in_flight));
    check(two_held > 0, "the placer never held two moves at once");
    check(moves_behind_summary > 0, "no move offered after the next victim's summary fetch");
    check(order_unfetched() == 0, $sformatf("%0d live slots of the last victim never fetched", order_unfetched()));
    check(moves_dropped > 0 && stale_answers > 0,
          $sformatf("%0d moves dropped, %0d stale answers", moves_dropped, stale_answers));
    foreach (fetched[b])
      if (fetched[b] > 2) violation($sformatf("block %0d fetched %0d times", b, fetched[b]));
    $display("INFO %0d summary fetches, %0d page fetches, %0d stale, %0d placed, %0d dropped, %0d released, %0d answers",
             summary_fetches, page_fetches, stale_answers, moves_placed, moves_dropped, releases, answers);
    $display("INFO %0d fetches in flight at most, placer held two moves %0d times, %0d of %0d fetches on the previous chunk",
             most_in_flight, two_held, order_repeats, order_fetches);
    $display("INFO %0d moves offered after the next victim's summary fetch", moves_behind_summary);

    $display("%0d passed, %0d failed", passed, failed);
`ifdef VERILATOR
    tb_exit(failed == 0 ? 0 : 1);
`else
    $finish;
`endif
  end

  // RTL assertions are counted by the run target
  initial begin
    #(200_000_000);
    violation("run limit of 200 ms reached");
    $display("%0d passed, %0d failed", passed, failed);
`ifdef VERILATOR
    tb_exit(1);
`else
    $finish;
`endif
  end

endmodule
