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

  // Fetch numbers: staging buffers 0 and 1, then the summary
  localparam logic [3:0] SUMMARY_ID = 4'd2;

  localparam logic [1:0] FETCH_SENT       = 2'd0;
  localparam logic [1:0] FETCH_STALE      = 2'd1;

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  typedef enum logic [3:0] {
    MOVER_IDLE,
    MOVER_SUMMARY,
    MOVER_SUMMARY_WAIT,
    MOVER_CHECK,
    MOVER_READ,
    MOVER_TEST,
    MOVER_FETCH,
    MOVER_DRAIN,
    MOVER_ANSWER
  } mover_state_t;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FETCHING,
    BUFFER_FULL,
    BUFFER_PLACING
  } buffer_state_t;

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

  // A victim is taken only while the answer register is free, so a refusal
  // can be answered in the same step.
  mover_state_t state;
  logic         answer_valid;
  logic [31:0]  answer_arg;

  assign victim_ready = !answer_valid && state != MOVER_ANSWER;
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

  // Words 4 to 23 hold two entries each and go to a small LUT RAM without
  // their zero bits. The CRC runs over words 0 to 62 as the beats pass.
  logic [55:0] entry_ram [32];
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
      entry_ram[5'(summary_word - 9'd4)] <= {summary_data[63:61], summary_data[56:32],
                                             summary_data[31:29], summary_data[24:0]};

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

  // --------------------------------------------------------------------------
  // Staging buffers
  // --------------------------------------------------------------------------
  // Two pages in one block RAM, so the next page can be fetched while the
  // placer moves the previous one. The read has the receive buffer's two
  // cycles of latency.
  logic [71:0] staging [1024];
  logic [71:0] staging_read;

  always_ff @(posedge clk)
    if (fetch_beat_valid && fetch_beat_dest == READ_TO_MOVER && fetch_beat_id[3:1] == 3'b000)
      staging[{fetch_beat_id[0], fetch_beat_word}] <= fetch_beat_data;

  always_ff @(posedge clk) begin
    if (reloc_read) staging_read <= staging[{reloc_read_buffer, reloc_word}];
    reloc_data <= staging_read;
  end

  buffer_state_t buffer_state  [2];
  block_t        buffer_block  [2];
  logic [31:0]   buffer_source [2];
  logic [3:0]    buffer_hold   [2];
  logic          free_buffer;
  logic          free_found;

  assign free_found  = buffer_state[0] == BUFFER_FREE || buffer_state[1] == BUFFER_FREE;
  assign free_buffer = buffer_state[0] != BUFFER_FREE;

  assign reloc_valid  = buffer_state[0] == BUFFER_FULL || buffer_state[1] == BUFFER_FULL;
  assign reloc_buffer = buffer_state[0] != BUFFER_FULL;
  assign reloc_block  = buffer_block[reloc_buffer];
  assign reloc_source = buffer_source[reloc_buffer];

  assign busy = state != MOVER_IDLE || queue_count != '0;

  // --------------------------------------------------------------------------
  // Victim sequence
  // --------------------------------------------------------------------------
  logic [5:0]  slot;
  logic [27:0] entry_pair_half;
  logic        entry_live;
  entry_kind_t entry_kind;
  block_t      entry_block;
  logic        page_error;
  logic [7:0]  finish_status;
  logic        page_end;
  logic        summary_end;

  assign entry_pair_half = slot[0] ? entry_ram[slot[5:1]][55:28] : entry_ram[slot[5:1]][27:0];

  assign page_end    = fetch_end_valid && fetch_end_dest == READ_TO_MOVER && fetch_end_id[3:1] == 3'b000;
  assign summary_end = fetch_end_valid && fetch_end_dest == READ_TO_MOVER && fetch_end_id == SUMMARY_ID;
  assign queue_pop   = state == MOVER_IDLE && queue_count != '0;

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
      entry_live         <= 1'b0;
      entry_kind         <= ENTRY_EMPTY;
      entry_block        <= '0;
      page_error         <= 1'b0;
      finish_status      <= STATUS_DONE;
      fetch_valid        <= 1'b0;
      fetch_dest         <= READ_TO_MOVER;
      fetch_id           <= '0;
      fetch_by_block     <= 1'b0;
      fetch_block        <= '0;
      fetch_expect       <= '0;
      fetch_stripe       <= '0;
      fetch_slot         <= '0;
      fetch_release_hold <= '0;
      for (int b = 0; b < 2; b++) begin
        buffer_state[b]  <= BUFFER_FREE;
        buffer_block[b]  <= '0;
        buffer_source[b] <= '0;
        buffer_hold[b]   <= '0;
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

      // page fetch ends
      if (page_end) begin
        if (fetch_end_status == FETCH_SENT) begin
          buffer_state[fetch_end_id[0]] <= BUFFER_FULL;
          buffer_hold[fetch_end_id[0]]  <= fetch_end_hold;
        end else begin
          buffer_state[fetch_end_id[0]] <= BUFFER_FREE;
          if (fetch_end_status != FETCH_STALE) page_error <= 1'b1;
        end
      end

      // offers and placer answers
      if (reloc_valid && reloc_ready) buffer_state[reloc_buffer] <= BUFFER_PLACING;
      if (reloc_finish) begin
        buffer_state[reloc_finish_buffer] <= BUFFER_FREE;
        fetch_release                     <= 1'b1;
        fetch_release_hold                <= buffer_hold[reloc_finish_buffer];
      end

      unique case (state)
        MOVER_IDLE:
          if (queue_pop) begin
            victim     <= queue[queue_head];
            page_error <= 1'b0;
            state      <= MOVER_SUMMARY;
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
          state          <= MOVER_SUMMARY_WAIT;
        end

        MOVER_SUMMARY_WAIT: begin
          if (fetch_valid && fetch_ready) fetch_valid <= 1'b0;
          if (summary_end) begin
            if (fetch_end_status == FETCH_SENT) begin
              state <= MOVER_CHECK;
            end else begin
              finish_status <= STATUS_UNREADABLE;
              state         <= MOVER_ANSWER;
            end
          end
        end

        // The end follows the last beat, and word 63 passed long before
        MOVER_CHECK:
          if (magic_good && index_good && crc_good) begin
            slot  <= '0;
            state <= MOVER_READ;
          end else begin
            finish_status <= STATUS_NO_SUMMARY;
            state         <= MOVER_ANSWER;
          end

        MOVER_READ: begin
          entry_live  <= entry_pair_half[27];
          entry_kind  <= entry_kind_t'(entry_pair_half[26:25]);
          entry_block <= entry_pair_half[BLOCK_BITS-1:0];
          state       <= MOVER_TEST;
        end

        MOVER_TEST:
          if (entry_live && (entry_kind == ENTRY_HOST || entry_kind == ENTRY_RELOCATION)) begin
            state <= MOVER_FETCH;
          end else if (slot == 6'(BLOCK_SLOTS - 1)) begin
            state <= MOVER_DRAIN;
          end else begin
            slot  <= slot + 6'd1;
            state <= MOVER_READ;
          end

        // One buffer is taken for every page fetch, because beats come
        // without backpressure.
        MOVER_FETCH:
          if (fetch_valid) begin
            if (fetch_ready) begin
              fetch_valid <= 1'b0;
              if (slot == 6'(BLOCK_SLOTS - 1)) begin
                state <= MOVER_DRAIN;
              end else begin
                slot  <= slot + 6'd1;
                state <= MOVER_READ;
              end
            end
          end else if (free_found) begin
            fetch_valid    <= 1'b1;
            fetch_dest     <= READ_TO_MOVER;
            fetch_id       <= {3'b000, free_buffer};
            fetch_by_block <= 1'b1;
            fetch_block    <= entry_block;
            fetch_expect   <= {1'b1, 5'b00000, victim, slot};
            fetch_stripe   <= '0;
            fetch_slot     <= '0;
            buffer_state[free_buffer]  <= BUFFER_FETCHING;
            buffer_block[free_buffer]  <= entry_block;
            buffer_source[free_buffer] <= {1'b1, 5'b00000, victim, slot};
          end

        MOVER_DRAIN:
          if (buffer_state[0] == BUFFER_FREE && buffer_state[1] == BUFFER_FREE) begin
            finish_status <= page_error ? STATUS_PAGE_ERROR : STATUS_DONE;
            state         <= MOVER_ANSWER;
          end

        default:
          if (!answer_valid) begin
            answer_valid <= 1'b1;
            answer_arg   <= {finish_status, 4'h0, victim};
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
      if (page_end && buffer_state[fetch_end_id[0]] != BUFFER_FETCHING)
        $error("fetch end for staging buffer %0d, which is not fetching", fetch_end_id[0]);
      if (fetch_beat_valid && fetch_beat_dest == READ_TO_MOVER && fetch_beat_id[3:1] == 3'b000 &&
          buffer_state[fetch_beat_id[0]] != BUFFER_FETCHING)
        $error("fetch beat for staging buffer %0d, which is not fetching", fetch_beat_id[0]);
      if (reloc_finish && buffer_state[reloc_finish_buffer] != BUFFER_PLACING)
        $error("placer finished staging buffer %0d, which it never took", reloc_finish_buffer);
      if (summary_end && state != MOVER_SUMMARY_WAIT)
        $error("summary fetch end outside a summary fetch");
    end
`endif

endmodule
