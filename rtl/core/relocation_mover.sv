// ============================================================================
// relocation_mover.sv : victim queue, page fetches and move staging
// ============================================================================

module relocation_mover
  import raid_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst,

  // Victims from the dispatcher and their answers
  input  logic                      victim_valid,
  output logic                      victim_ready,
  input  logic [31:0]               victim_arg,
  output logic                      done_valid,
  input  logic                      done_ready,
  output logic [31:0]               done_arg,

  // Array size
  input  logic                      status_valid,
  input  logic [3:0]                status_member,
  input  logic                      status_present,
  input  logic [31:0]               status_sec_count,

  // Page fetches through the read path
  output logic                      fetch_valid,
  input  logic                      fetch_ready,
  output read_dest_t                fetch_dest,
  output logic [3:0]                fetch_id,
  output logic                      fetch_by_block,
  output block_t                    fetch_block,
  output logic [31:0]               fetch_expect,
  output stripe_t                   fetch_stripe,
  output logic [5:0]                fetch_slot,
  input  logic                      fetch_beat_valid,
  input  read_dest_t                fetch_beat_dest,
  input  logic [3:0]                fetch_beat_id,
  input  logic [8:0]                fetch_beat_word,
  input  logic [71:0]               fetch_beat_data,
  input  logic                      fetch_end_valid,
  input  read_dest_t                fetch_end_dest,
  input  logic [3:0]                fetch_end_id,
  input  logic [1:0]                fetch_end_status,
  input  logic [3:0]                fetch_end_hold,
  output logic                      fetch_release,
  output logic [3:0]                fetch_release_hold,

  // Moves to the placer
  output logic                      reloc_valid,
  input  logic                      reloc_ready,
  output block_t                    reloc_block,
  output logic [31:0]               reloc_source,
  output logic                      reloc_buffer,
  input  logic                      reloc_read,
  input  logic                      reloc_read_buffer,
  input  logic [8:0]                reloc_word,
  output logic [71:0]               reloc_data,
  input  logic                      reloc_finish,
  input  logic                      reloc_finish_buffer,

  output logic                      busy
);

  // RELOC_DONE status codes
  localparam logic [7:0] STATUS_DONE          = 8'h00;
  localparam logic [7:0] STATUS_QUEUE_FULL    = 8'h01;
  localparam logic [7:0] STATUS_OUT_OF_RANGE  = 8'h02;
  localparam logic [7:0] STATUS_UNREADABLE    = 8'h03;
  localparam logic [7:0] STATUS_NO_SUMMARY    = 8'h04;
  localparam logic [7:0] STATUS_PAGE_ERROR    = 8'h05;

  // Staging pages and fetch numbers: pages 0 to 7, then the summary
  localparam int         PAGES      = 8;
  localparam int         PAGE_BITS  = 3;
  localparam logic [3:0] SUMMARY_ID = 4'd8;

  localparam logic [1:0] FETCH_SENT       = 2'd0;
  localparam logic [1:0] FETCH_STALE      = 2'd1;

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  typedef enum logic [3:0] {
    MOVER_IDLE,
    MOVER_SUMMARY,
    MOVER_SUMMARY_WAIT,
    MOVER_CHECK,
    MOVER_PICK,
    MOVER_SELECT,
    MOVER_READ,
    MOVER_FETCH,
    MOVER_HANDOFF
  } mover_state_t;

  typedef enum logic [2:0] {
    PAGE_FREE,
    PAGE_FETCHING,
    PAGE_FULL,
    PAGE_OFFERED,
    PAGE_PLACING
  } page_state_t;

  // --------------------------------------------------------------------------
  // Stripe count
  // --------------------------------------------------------------------------
  // The smallest floor(SEC_COUNT / 32) - 1 over the present array members,
  // limited to 2^20, scanned one member per cycle in three register stages.
  localparam logic [20:0] NO_LIMIT = 21'h1F_FFFF;

  logic [26:0] scan_chunks;
  logic        scan_present;
  logic        scan_first;
  logic        scan_last;
  logic [20:0] scan_candidate;
  logic        candidate_first;
  logic        candidate_last;
  logic [20:0] scan_low;
  logic [20:0] stripe_limit;

  always_ff @(posedge clk)
    if (rst) begin
      scan_chunks     <= '0;
      scan_present    <= 1'b0;
      scan_first      <= 1'b0;
      scan_last       <= 1'b0;
      scan_candidate  <= NO_LIMIT;
      candidate_first <= 1'b0;
      candidate_last  <= 1'b0;
      scan_low        <= NO_LIMIT;
      stripe_limit    <= '0;
    end else begin
      // The status broadcast steps through the members, the spare too, which
      // is taken as absent
      scan_chunks  <= 27'(status_sec_count >> 5);
      scan_present <= status_valid && status_present && status_member < 4'(ARRAY_MEMBERS);
      scan_first   <= status_valid && status_member == 4'd0;
      scan_last    <= status_valid && status_member == 4'(ARRAY_MEMBERS - 1);

      if (!scan_present)                   scan_candidate <= NO_LIMIT;
      else if (scan_chunks == '0)          scan_candidate <= '0;
      else if (scan_chunks > 27'(1 << 20)) scan_candidate <= 21'(1 << 20);
      else                                 scan_candidate <= 21'(scan_chunks - 27'd1);
      candidate_first <= scan_first;
      candidate_last  <= scan_last;

      if (candidate_first || scan_candidate < scan_low) scan_low <= scan_candidate;
      if (candidate_last) begin
        if (candidate_first || scan_candidate < scan_low)
          stripe_limit <= (scan_candidate == NO_LIMIT) ? '0 : scan_candidate;
        else
          stripe_limit <= (scan_low == NO_LIMIT) ? '0 : scan_low;
      end
    end

  // --------------------------------------------------------------------------
  // Victim queue
  // --------------------------------------------------------------------------
  stripe_t               queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_full;
  logic                  queue_pop;
  logic                  out_of_range;
  logic                  victim_take;

  assign queue_full   = queue_count == (QUEUE_BITS + 1)'(QUEUE_DEPTH);
  assign out_of_range = victim_arg[31:STRIPE_BITS] != '0 ||
                        {1'b0, victim_arg[STRIPE_BITS-1:0]} >= stripe_limit;

  // A victim is taken only while the answer register is free and no
  // drained victim is about to take it, so a refusal is answered at once.
  mover_state_t state;
  logic         answer_valid;
  logic [31:0]  answer_arg;
  logic         drain_clear;

  assign victim_ready = !answer_valid && !drain_clear;
  assign victim_take  = victim_valid && victim_ready;
  assign done_valid   = answer_valid;
  assign done_arg     = answer_arg;

  // --------------------------------------------------------------------------
  // Summary capture
  // --------------------------------------------------------------------------
  // The CRC step over one 64-bit word is linear in {data, crc}, so each bit
  // is the XOR of a fixed mask of the 96 inputs. The masks keep the step a
  // balanced tree, where the unrolled bit loop mapped to a chain of 20 LUTs.
  // The masks are one flat vector, mask i at bits 96i + 95 to 96i, because
  // Icarus takes no packed array as a parameter.
  function automatic logic [32*96-1:0] crc_masks();
    logic [32*96-1:0] masks;
    logic [95:0]      unit;
    logic [31:0]      result;
    masks = '0;
    for (int j = 0; j < 96; j++) begin
      unit   = 96'(1) << j;
      result = crc32_word(crc32_word(unit[31:0], unit[63:32]), unit[95:64]);
      for (int i = 0; i < 32; i++) masks[i*96 + j] = result[i];
    end
    return masks;
  endfunction

  localparam logic [32*96-1:0] CRC_MASKS = crc_masks();

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) result[i] = ^({data, crc} & CRC_MASKS[i*96 +: 96]);
    return result;
  endfunction

  // Words 4 to 23 hold two entries each. Their blocks go to a small LUT RAM,
  // and the CRC runs over words 0 to 62 as the beats pass.
  logic [49:0] entry_ram [32];
  logic        summary_beat;
  logic [8:0]  summary_word;
  logic [63:0] summary_data;
  logic [31:0] summary_crc;
  logic        magic_good;
  logic        index_good;
  logic        crc_good;
  stripe_t     victim;

  always_ff @(posedge clk) begin
    summary_beat <= !rst && fetch_beat_valid && fetch_beat_dest == READ_TO_MOVER &&
                    fetch_beat_id == SUMMARY_ID;
    summary_word <= fetch_beat_word;
    summary_data <= fetch_beat_data[63:0];
  end

  always_ff @(posedge clk)
    if (summary_beat && summary_word >= 9'd4 && summary_word <= 9'd23)
      entry_ram[5'(summary_word - 9'd4)] <= {summary_data[56:32], summary_data[24:0]};

  always_ff @(posedge clk)
    if (rst || state == MOVER_SUMMARY) begin
      summary_crc <= 32'hFFFF_FFFF;
      magic_good  <= 1'b0;
      index_good  <= 1'b0;
      crc_good    <= 1'b0;
    end else if (summary_beat) begin
      if (summary_word < 9'd63)
        summary_crc <= crc_step(summary_crc, summary_data);
      if (summary_word == 9'd0) begin
        magic_good <= summary_data[31:0] == SUMMARY_MAGIC;
        index_good <= summary_data[51:32] == victim;
      end
      if (summary_word == 9'd63) crc_good <= summary_data[31:0] == ~summary_crc;
    end

  // Slots still to fetch: live entries of kind host (01) or relocation (10)
  logic [BLOCK_SLOTS-1:0] pending;
  logic [5:0]             slot;

  always_ff @(posedge clk)
    if (rst || state == MOVER_SUMMARY) begin
      pending <= '0;
    end else begin
      for (int e = 0; e < BLOCK_SLOTS; e++) begin
        if (summary_beat && summary_word == 9'(4 + e / 2))
          pending[e] <= (e % 2 == 1) ? summary_data[63] && (summary_data[62] ^ summary_data[61])
                                     : summary_data[31] && (summary_data[30] ^ summary_data[29]);
        if (state == MOVER_READ && slot == 6'(e)) pending[e] <= 1'b0;
      end
    end

  // --------------------------------------------------------------------------
  // Fetch order
  // --------------------------------------------------------------------------
  // Chunk k of the victim is on member (victim + 2 + k) mod 12, so two chunks
  // are always two members. The next fetch takes the lowest pending page of
  // the first chunk after the previous fetch's chunk, in turn over the ten,
  // and comes back to the same chunk only when no other holds a live slot.
  logic [DATA_CHUNKS-1:0] chunk_pending;
  logic [3:0]             last_chunk;
  logic [3:0]             next_chunk;
  logic [39:0]            pending_wide;
  logic [2:0]             chunk_pages;

  always_comb begin
    for (int k = 0; k < DATA_CHUNKS; k++)
      chunk_pending[k] = |pending_wide[4*k +: 4];
    next_chunk = last_chunk;
    for (int i = DATA_CHUNKS; i >= 1; i--) begin
      logic [3:0] turn;
      turn = (last_chunk >= 4'(DATA_CHUNKS - i)) ? last_chunk - 4'(DATA_CHUNKS - i) : last_chunk + 4'(i);
      if (chunk_pending[turn]) next_chunk = turn;
    end
  end

  assign pending_wide = {1'b0, pending};
  assign chunk_pages  = 3'(pending_wide >> {slot[5:2], 2'b00});

  // --------------------------------------------------------------------------
  // Staging pages
  // --------------------------------------------------------------------------
  // Eight pages in one block RAM, so several member reads are in flight
  // while the placer moves earlier pages. The read has the receive buffer's
  // two cycles of latency.
  logic [71:0] staging [PAGES * 512];
  logic [71:0] staging_read;

  page_state_t          page_state  [PAGES];
  block_t               page_block  [PAGES];
  logic [31:0]          page_source [PAGES];
  logic [3:0]           page_hold   [PAGES];
  logic                 page_parity [PAGES];
  logic [PAGE_BITS-1:0] free_page;
  logic                 free_found;

  // The placer holds at most two moves, one waiting for its proposal and one
  // being read out, so its buffer number is a tag that names one of them.
  logic                 tag_busy [2];
  logic [PAGE_BITS-1:0] tag_page [2];

  always_ff @(posedge clk)
    if (fetch_beat_valid && fetch_beat_dest == READ_TO_MOVER && !fetch_beat_id[3])
      staging[{fetch_beat_id[PAGE_BITS-1:0], fetch_beat_word}] <= fetch_beat_data;

  always_ff @(posedge clk) begin
    if (reloc_read) staging_read <= staging[{tag_page[reloc_read_buffer], reloc_word}];
    reloc_data <= staging_read;
  end

  always_comb begin
    free_found = 1'b0;
    free_page  = '0;
    for (int p = PAGES - 1; p >= 0; p--)
      if (page_state[p] == PAGE_FREE) begin
        free_found = 1'b1;
        free_page  = PAGE_BITS'(p);
      end
  end

  // Offer register: the full pages are offered in turn. The search for the
  // next full page is registered, because it ran through the offer's write
  // enables in one cycle. Only a load takes a page out of PAGE_FULL, and a
  // load leaves offer_valid set, so the registered choice is never stale when
  // it is loaded.
  logic                 offer_valid;
  logic [PAGE_BITS-1:0] offer_page;
  logic                 offer_tag;
  block_t               offer_block;
  logic [31:0]          offer_source;
  logic [PAGE_BITS-1:0] offer_last;
  logic [PAGE_BITS-1:0] full_next;
  logic                 full_next_found;
  logic [PAGE_BITS-1:0] full_page;
  logic                 full_found;
  logic                 offer_load;
  logic                 offer_take;

  // The first full page after the last one offered, in turn: the lowest
  // full page above it, or else the lowest full page
  logic [PAGES-1:0] full_mask;
  logic [PAGES-1:0] full_above;

  always_comb begin
    for (int p = 0; p < PAGES; p++) full_mask[p] = page_state[p] == PAGE_FULL;
    full_above      = full_mask & (PAGES'(8'hFE) << offer_last);
    full_next_found = full_mask != '0;
    full_next       = '0;
    for (int p = PAGES - 1; p >= 0; p--)
      if (full_above != '0 ? full_above[p] : full_mask[p]) full_next = PAGE_BITS'(p);
  end

  always_ff @(posedge clk)
    if (rst) begin
      full_found <= 1'b0;
      full_page  <= '0;
    end else begin
      full_found <= full_next_found && !offer_load;
      full_page  <= full_next;
    end

  assign offer_load   = !offer_valid && full_found && !(tag_busy[0] && tag_busy[1]);
  assign offer_take   = offer_valid && reloc_ready;
  assign reloc_valid  = offer_valid;
  assign reloc_buffer = offer_tag;
  assign reloc_block  = offer_block;
  assign reloc_source = offer_source;

  logic [PAGE_BITS-1:0] finish_page;
  logic [PAGES-1:0]     parity_busy [2];

  assign finish_page = tag_page[reloc_finish_buffer];

  always_comb
    for (int v = 0; v < 2; v++)
      for (int p = 0; p < PAGES; p++)
        parity_busy[v][p] = page_state[p] != PAGE_FREE && page_parity[p] == 1'(v);

  // --------------------------------------------------------------------------
  // Victim sequence
  // --------------------------------------------------------------------------
  // The next victim's summary is fetched as soon as every page of the
  // current one has been fetched. The victim before then drains, and its
  // RELOC_DONE is queued once none of its pages is left, so one victim's
  // last fetches and the next one's summary overlap.
  block_t      entry_half;
  block_t      entry_block;
  logic        parity;
  logic        page_error [2];
  logic [7:0]  finish_status;
  logic        drain_valid;
  stripe_t     drain_victim;
  logic        drain_parity;
  logic [7:0]  drain_status;
  logic        page_end;
  logic        summary_end;

  assign entry_half = slot[0] ? entry_ram[slot[5:1]][49:25] : entry_ram[slot[5:1]][24:0];

  assign page_end    = fetch_end_valid && fetch_end_dest == READ_TO_MOVER && !fetch_end_id[3];
  assign summary_end = fetch_end_valid && fetch_end_dest == READ_TO_MOVER && fetch_end_id == SUMMARY_ID;
  assign queue_pop   = state == MOVER_IDLE && queue_count != '0;
  assign drain_clear = drain_valid && parity_busy[drain_parity] == '0;

  assign busy = state != MOVER_IDLE || queue_count != '0 || drain_valid;

  always_ff @(posedge clk) begin
    fetch_release <= 1'b0;

    if (rst) begin
      state              <= MOVER_IDLE;
      queue_head         <= '0;
      queue_tail         <= '0;
      queue_count        <= '0;
      answer_valid       <= 1'b0;
      answer_arg         <= '0;
      victim             <= '0;
      slot               <= '0;
      last_chunk         <= 4'(DATA_CHUNKS - 1);
      entry_block        <= '0;
      parity             <= 1'b0;
      finish_status      <= STATUS_DONE;
      drain_valid        <= 1'b0;
      drain_victim       <= '0;
      drain_parity       <= 1'b0;
      drain_status       <= STATUS_DONE;
      fetch_valid        <= 1'b0;
      fetch_dest         <= READ_TO_MOVER;
      fetch_id           <= '0;
      fetch_by_block     <= 1'b0;
      fetch_block        <= '0;
      fetch_expect       <= '0;
      fetch_stripe       <= '0;
      fetch_slot         <= '0;
      fetch_release_hold <= '0;
      offer_valid        <= 1'b0;
      offer_page         <= '0;
      offer_tag          <= 1'b0;
      offer_block        <= '0;
      offer_source       <= '0;
      offer_last         <= '0;
      for (int v = 0; v < 2; v++) begin
        page_error[v] <= 1'b0;
        tag_busy[v]   <= 1'b0;
        tag_page[v]   <= '0;
      end
      for (int p = 0; p < PAGES; p++) begin
        page_state[p]  <= PAGE_FREE;
        page_block[p]  <= '0;
        page_source[p] <= '0;
        page_hold[p]   <= '0;
        page_parity[p] <= 1'b0;
      end
    end else begin
      // queue and refusals
      if (done_valid && done_ready) answer_valid <= 1'b0;
      // The answer register is free whenever a victim is taken, so it is
      // loaded on every take and only a refusal raises answer_valid. The
      // range compare then steers the status bits and not the load of all 32.
      if (victim_take) begin
        answer_valid <= out_of_range || queue_full;
        answer_arg   <= {out_of_range ? STATUS_OUT_OF_RANGE : STATUS_QUEUE_FULL, 4'h0,
                         victim_arg[STRIPE_BITS-1:0]};
        if (!out_of_range && !queue_full) queue_tail <= queue_tail + 1'b1;
      end
      // A victim taken while the queue has room is written at the tail, and
      // only one in range moves the tail on, so the range compare stays out
      // of the write enable
      if (victim_take && !queue_full) queue[queue_tail] <= victim_arg[STRIPE_BITS-1:0];
      if (queue_pop) queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + (QUEUE_BITS + 1)'(victim_take && !out_of_range && !queue_full)
                                 - (QUEUE_BITS + 1)'(queue_pop);

      // drained victim answered
      if (drain_clear && !answer_valid) begin
        answer_valid <= 1'b1;
        answer_arg   <= {(drain_status != STATUS_DONE) ? drain_status :
                         page_error[drain_parity]      ? STATUS_PAGE_ERROR : STATUS_DONE,
                         4'h0, drain_victim};
        drain_valid  <= 1'b0;
      end

      // page fetch ends
      for (int p = 0; p < PAGES; p++)
        if (page_end && fetch_end_id[PAGE_BITS-1:0] == PAGE_BITS'(p)) begin
          if (fetch_end_status == FETCH_SENT) begin
            page_state[p] <= PAGE_FULL;
            page_hold[p]  <= fetch_end_hold;
          end else begin
            page_state[p] <= PAGE_FREE;
          end
        end
      for (int v = 0; v < 2; v++)
        if (page_end && fetch_end_status != FETCH_SENT && fetch_end_status != FETCH_STALE &&
            page_parity[fetch_end_id[PAGE_BITS-1:0]] == 1'(v))
          page_error[v] <= 1'b1;

      // offers and placer answers
      if (offer_load) begin
        offer_valid  <= 1'b1;
        offer_page   <= full_page;
        offer_tag    <= tag_busy[0];
        offer_block  <= page_block[full_page];
        offer_source <= page_source[full_page];
        offer_last   <= full_page;
      end
      if (offer_take) begin
        offer_valid <= 1'b0;
        for (int v = 0; v < 2; v++)
          if (offer_tag == 1'(v)) begin
            tag_busy[v] <= 1'b1;
            tag_page[v] <= offer_page;
          end
      end
      if (reloc_finish) begin
        for (int v = 0; v < 2; v++)
          if (reloc_finish_buffer == 1'(v)) tag_busy[v] <= 1'b0;
        fetch_release      <= 1'b1;
        fetch_release_hold <= page_hold[finish_page];
      end
      for (int p = 0; p < PAGES; p++) begin
        if (offer_load && full_page == PAGE_BITS'(p))  page_state[p] <= PAGE_OFFERED;
        if (offer_take && offer_page == PAGE_BITS'(p)) page_state[p] <= PAGE_PLACING;
        if (reloc_finish && finish_page == PAGE_BITS'(p)) page_state[p] <= PAGE_FREE;
      end

      unique case (state)
        MOVER_IDLE:
          if (queue_pop) begin
            victim <= queue[queue_head];
            for (int v = 0; v < 2; v++) if (parity == 1'(v)) page_error[v] <= 1'b0;
            state  <= MOVER_SUMMARY;
          end

        MOVER_SUMMARY: begin
          fetch_valid    <= 1'b1;
          fetch_dest     <= READ_TO_MOVER;
          fetch_id       <= SUMMARY_ID;
          fetch_by_block <= 1'b0;
          fetch_block    <= '0;
          fetch_expect   <= '0;
          fetch_stripe   <= victim;
          fetch_slot     <= 6'(SUMMARY_SLOT);
          last_chunk     <= 4'(DATA_CHUNKS - 1);
          state          <= MOVER_SUMMARY_WAIT;
        end

        MOVER_SUMMARY_WAIT: begin
          if (fetch_valid && fetch_ready) fetch_valid <= 1'b0;
          if (summary_end) begin
            if (fetch_end_status == FETCH_SENT) begin
              state <= MOVER_CHECK;
            end else begin
              finish_status <= STATUS_UNREADABLE;
              state         <= MOVER_HANDOFF;
            end
          end
        end

        // The end follows the last beat, and word 63 passed long before
        MOVER_CHECK:
          if (magic_good && index_good && crc_good) begin
            finish_status <= STATUS_DONE;
            state         <= MOVER_PICK;
          end else begin
            finish_status <= STATUS_NO_SUMMARY;
            state         <= MOVER_HANDOFF;
          end

        MOVER_PICK:
          if (pending == '0) begin
            state <= MOVER_HANDOFF;
          end else begin
            slot       <= {next_chunk, 2'b00};
            last_chunk <= next_chunk;
            state      <= MOVER_SELECT;
          end

        MOVER_SELECT: begin
          if      (chunk_pages[0]) slot[1:0] <= 2'd0;
          else if (chunk_pages[1]) slot[1:0] <= 2'd1;
          else if (chunk_pages[2]) slot[1:0] <= 2'd2;
          else                     slot[1:0] <= 2'd3;
          state <= MOVER_READ;
        end

        MOVER_READ: begin
          entry_block <= entry_half;
          state       <= MOVER_FETCH;
        end

        // A page is taken for every fetch, because beats come without
        // backpressure.
        MOVER_FETCH:
          if (fetch_valid) begin
            if (fetch_ready) begin
              fetch_valid <= 1'b0;
              state       <= MOVER_PICK;
            end
          end else if (free_found) begin
            fetch_valid    <= 1'b1;
            fetch_dest     <= READ_TO_MOVER;
            fetch_id       <= {1'b0, free_page};
            fetch_by_block <= 1'b1;
            fetch_block    <= entry_block;
            fetch_expect   <= {1'b1, 5'b00000, victim, slot};
            fetch_stripe   <= '0;
            fetch_slot     <= '0;
            for (int p = 0; p < PAGES; p++)
              if (free_page == PAGE_BITS'(p)) begin
                page_state[p]  <= PAGE_FETCHING;
                page_block[p]  <= entry_block;
                page_source[p] <= {1'b1, 5'b00000, victim, slot};
                page_parity[p] <= parity;
              end
          end

        default:
          if (!drain_valid) begin
            drain_valid  <= 1'b1;
            drain_victim <= victim;
            drain_parity <= parity;
            drain_status <= finish_status;
            parity       <= !parity;
            state        <= MOVER_IDLE;
          end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Protocol checks
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      if (page_end && page_state[fetch_end_id[PAGE_BITS-1:0]] != PAGE_FETCHING)
        $error("fetch end for staging page %0d, which is not fetching", fetch_end_id[PAGE_BITS-1:0]);
      if (fetch_beat_valid && fetch_beat_dest == READ_TO_MOVER && !fetch_beat_id[3] &&
          page_state[fetch_beat_id[PAGE_BITS-1:0]] != PAGE_FETCHING)
        $error("fetch beat for staging page %0d, which is not fetching", fetch_beat_id[PAGE_BITS-1:0]);
      if (reloc_finish && !tag_busy[reloc_finish_buffer])
        $error("placer finished move %0d, which it never took", reloc_finish_buffer);
      if (offer_take && tag_busy[offer_tag])
        $error("placer took a third move");
      if (offer_load && page_state[full_page] != PAGE_FULL)
        $error("staging page %0d offered, which is not full", full_page);
      if (reloc_read && !tag_busy[reloc_read_buffer])
        $error("placer read move %0d, which it never took", reloc_read_buffer);
      if (summary_end && state != MOVER_SUMMARY_WAIT)
        $error("summary fetch end outside a summary fetch");
    end
`endif

endmodule
