// ============================================================================
// write_scheduler.sv : block placement and write bus sequencing
// ============================================================================

module write_scheduler
  import raid_pkg::*;
#(
  parameter int MEMBERS = 13
) (
  input  logic                       clk,
  input  logic                       rst,

  // Host writes from the dispatcher
  input  logic                       write_valid,
  output logic                       write_ready,
  input  logic [31:0]                write_tag,
  input  block_t                     write_block,
  input  logic [1:0]                 write_slot,
  input  logic                       writes_refused,

  // Relocations from the mover and its staging buffers
  input  logic                       reloc_valid,
  output logic                       reloc_ready,
  input  block_t                     reloc_block,
  input  logic [31:0]                reloc_source,
  input  logic                       reloc_buffer,
  output logic                       reloc_read,
  output logic                       reloc_read_buffer,
  output logic [8:0]                 reloc_word,
  input  logic [71:0]                reloc_data,
  output logic                       reloc_finish,
  output logic                       reloc_finish_buffer,
  output logic                       reloc_placed,

  // Link receive buffer
  output logic                       rbuf_read,
  output logic [1:0]                 rbuf_slot,
  output logic [8:0]                 rbuf_word,
  input  logic [71:0]                rbuf_data,
  output logic                       rbuf_start,
  output logic                       rbuf_done,

  // Commit engine placement
  output logic                       place_valid,
  input  logic                       place_taken,
  output entry_kind_t                place_kind,
  output block_t                     place_block,
  output logic [31:0]                place_tag,
  output logic [31:0]                place_source,
  output logic [1:0]                 place_accumulator,
  output logic [5:0]                 place_slot,
  input  logic                       result_valid,
  input  logic                       result_placed,
  input  logic                       result_seal,

  // Commit engine open stripes
  input  logic [ACCUMULATORS-1:0]            stripe_open,
  input  stripe_t [ACCUMULATORS-1:0]         stripe_index,
  input  logic [ACCUMULATORS-1:0][3:0]       stripe_handle,
  input  logic [ACCUMULATORS-1:0]            stripe_host,
  input  logic [ACCUMULATORS-1:0][12:0]      stripe_mask,
  input  logic [ACCUMULATORS-1:0]            stripe_pad,
  output logic [ACCUMULATORS-1:0]            stripe_retired,

  // Durability to the commit engine
  output logic                       durable_valid,
  output logic [3:0]                 durable_handle,
  output logic [3:0]                 durable_member,
  output logic                       durable_last,
  output logic                       durable_error,

  // Membership record writes, one member at a time
  input  logic                       record_valid,
  input  logic [3:0]                 record_member,
  input  stripe_t                    record_chunk,
  input  logic                       record_page,
  output logic                       record_start,
  output logic                       record_word_read,
  output logic [8:0]                 record_word_index,
  input  logic [71:0]                record_word_data,

  // Summary writer
  output logic                       summary_start,
  output logic [1:0]                 summary_start_accumulator,
  input  logic                       summary_ready,
  output logic                       summary_word_read,
  output logic [8:0]                 summary_word_index,
  input  logic [71:0]                summary_word_data,

  // Accumulators
  output logic [ACCUMULATORS-1:0]    swap,
  input  logic [ACCUMULATORS-1:0]    swap_ready,
  input  logic [ACCUMULATORS-1:0]    accumulator_ready,
  input  logic [ACCUMULATORS-1:0]    accumulator_draining,
  output logic [ACCUMULATORS-1:0]    drain_read,
  output logic                       drain_parity,
  output logic [1:0]                 drain_page,
  output logic [8:0]                 drain_word,
  input  logic [ACCUMULATORS-1:0][71:0] drain_data,

  // Write bus
  output write_beat_t                beat,

  // Members, and the set of the newest durable membership generation
  input  logic [MEMBERS-1:0]         member_out,
  input  logic                       array_valid,
  input  logic [12:0]                array_members,
  input  logic [MEMBERS-1:0]         member_wbuf_empty,
  output logic [MEMBERS-1:0]         member_cmd_valid,
  input  logic [MEMBERS-1:0]         member_cmd_ready,
  output member_cmd_t [MEMBERS-1:0]  member_cmd,
  input  logic [MEMBERS-1:0]         member_done_valid,
  input  member_done_t [MEMBERS-1:0] member_done
);

  localparam int RBUF_LATENCY    = 2;
  localparam int MOVER_LATENCY   = 2;
  localparam int SUMMARY_LATENCY = 1;
  localparam int RECORD_LATENCY  = 3;
  localparam int DRAIN_LATENCY   = 4;
  // A member command waits for the beats to pass the bus tree and the
  // buffer write, so the member can never read the page before it is there.
  localparam int COMMAND_DELAY   = 8;
  // The swap waits for the last summary beat to leave the accumulator's
  // read-modify-write pipeline.
  localparam int SWAP_DELAY      = 16;

  localparam logic [3:0] NO_MEMBER = 4'd15;

  typedef enum logic [2:0] {
    SOURCE_ZERO,
    SOURCE_RBUF,
    SOURCE_SUMMARY,
    SOURCE_DRAIN,
    SOURCE_MOVER,
    SOURCE_RECORD
  } source_t;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_OPEN,
    PHASE_SUMMARY,
    PHASE_SWAP,
    PHASE_RETIRED
  } phase_t;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_PROPOSE,
    STEP_RESULT,
    STEP_FETCH,
    STEP_TRANSFER,
    STEP_POST,
    STEP_REFUSE
  } step_t;

  // --------------------------------------------------------------------------
  // Host write holding register
  // --------------------------------------------------------------------------
  logic        host_pending;
  logic [31:0] host_tag;
  block_t      host_block;
  logic [1:0]  host_slot;

  assign write_ready = !host_pending;

  // --------------------------------------------------------------------------
  // Relocation holding register
  // --------------------------------------------------------------------------
  // The page stays in the mover's staging buffer. A move that is placed is
  // finished when its transfer ends, and one that is dropped at once.
  logic        move_pending;
  block_t      move_block;
  logic [31:0] move_source;
  logic        move_buffer;
  logic        move_turn;
  logic        pad_turn;

  assign reloc_ready = !move_pending;

  // Refusal after power fail or an SDRAM fault. It is registered, and a
  // placement that the commit engine takes meanwhile is answered unplaced.
  logic refused;

  always_ff @(posedge clk) refused <= !rst && writes_refused;

  // --------------------------------------------------------------------------
  // Accumulator bookkeeping
  // --------------------------------------------------------------------------
  phase_t      phase        [ACCUMULATORS];
  stripe_t     open_stripe  [ACCUMULATORS];
  logic [3:0]  open_handle  [ACCUMULATORS];
  logic [12:0] open_mask    [ACCUMULATORS];
  logic [3:0]  open_rotation[ACCUMULATORS];
  logic [2:0]  next_page    [ACCUMULATORS][DATA_CHUNKS];
  logic [4:0]  swap_wait    [ACCUMULATORS];

  logic        drain_active [ACCUMULATORS];
  stripe_t     drain_stripe [ACCUMULATORS];
  logic [3:0]  drain_handle [ACCUMULATORS];
  logic [12:0] drain_mask   [ACCUMULATORS];
  logic [3:0]  drain_rotation[ACCUMULATORS];
  logic [7:0]  drain_done_pages[ACCUMULATORS];

  // The rotation is taken from the placer's own copy of the stripe index, a
  // cycle after the open. Taken from stripe_index, its residue tree pulled
  // the commit engine's stripe registers, and so the grant, across to here.
  always_ff @(posedge clk)
    for (int a = 0; a < ACCUMULATORS; a++)
      open_rotation[a] <= stripe_rotation(open_stripe[a]);

  // --------------------------------------------------------------------------
  // Member tables
  // --------------------------------------------------------------------------
  // parity_member holds the P member (0) and the Q member (1) of the drain,
  // and the present flags say whether the stripe's mask holds each member
  // and the member is still in the array. The summary members of the open
  // stripe and the drain are also kept one-hot.
  logic [3:0]               summary_member   [ACCUMULATORS];
  logic [ARRAY_MEMBERS-1:0] open_summary_at  [ACCUMULATORS];
  logic [ARRAY_MEMBERS-1:0] drain_summary_at [ACCUMULATORS];
  logic [3:0]               parity_member    [ACCUMULATORS][2];
  logic [DATA_CHUNKS-1:0]   chunk_present    [ACCUMULATORS];
  logic [1:0]               parity_present   [ACCUMULATORS];

  // The present flags follow the rotation registers two cycles later, so a
  // stripe or drain is offered to the job choice only from its third cycle.
  // An open stripe's rotation itself is ready a cycle after its open, and its
  // present flags therefore exactly when open_age reaches three.
  logic [1:0]  open_age  [ACCUMULATORS];
  logic [1:0]  drain_age [ACCUMULATORS];
  logic [ACCUMULATORS-1:0] open_settled;
  logic [ACCUMULATORS-1:0] drain_settled;

  // Member of data chunk 9 in each drain, which holds the summary
  logic [3:0]  drain_summary_member [ACCUMULATORS];

  // Members in each stripe's mask and still in the array
  logic [12:0] open_usable  [ACCUMULATORS];
  logic [12:0] drain_usable [ACCUMULATORS];

  // Chunk k of a stripe is on member (rotation + 2 + k) mod 12, so a vector
  // by member is put in chunk order by rotating it in four steps. The rotation
  // is a copy of the one that summary_member is built from.
  logic [3:0]  chunk_rotation [ACCUMULATORS];

  function automatic logic [DATA_CHUNKS-1:0] chunk_view(input logic [ARRAY_MEMBERS-1:0] members,
                                                        input logic [3:0] rotation);
    logic [ARRAY_MEMBERS-1:0] ring;
    logic [ARRAY_MEMBERS-1:0] turned;
    logic [DATA_CHUNKS-1:0]   chunks;
    ring = members;
    for (int b = 0; b < 4; b++) begin
      for (int m = 0; m < ARRAY_MEMBERS; m++)
        turned[m] = ring[(m + (1 << b)) % ARRAY_MEMBERS];
      if (rotation[b]) ring = turned;
    end
    for (int k = 0; k < DATA_CHUNKS; k++)
      chunks[k] = ring[(k + 2) % ARRAY_MEMBERS];
    return chunks;
  endfunction

  always_comb
    for (int a = 0; a < ACCUMULATORS; a++) begin
      open_usable[a]  = open_mask[a] & ~13'(member_out);
      drain_usable[a] = drain_mask[a] & ~13'(member_out);
    end

  always_ff @(posedge clk)
    for (int a = 0; a < ACCUMULATORS; a++) begin
      summary_member[a] <= data_member(open_rotation[a], 4'(DATA_CHUNKS - 1));
      for (int m = 0; m < ARRAY_MEMBERS; m++) begin
        open_summary_at[a][m]  <= open_rotation[a] == 4'((m + 1) % ARRAY_MEMBERS);
        drain_summary_at[a][m] <= drain_rotation[a] == 4'((m + 1) % ARRAY_MEMBERS);
      end
      chunk_rotation[a] <= open_rotation[a];
      chunk_present[a]  <= chunk_view(open_usable[a][ARRAY_MEMBERS-1:0], chunk_rotation[a]);
      parity_member[a][0] <= p_member(drain_rotation[a]);
      parity_member[a][1] <= q_member(drain_rotation[a]);
      drain_summary_member[a] <= data_member(drain_rotation[a], 4'(DATA_CHUNKS - 1));
      for (int i = 0; i < 2; i++)
        parity_present[a][i] <= drain_usable[a][parity_member[a][i]];

      if (rst || phase[a] != PHASE_OPEN) open_age[a] <= '0;
      else if (open_age[a] != 2'd3)      open_age[a] <= open_age[a] + 2'd1;
      if (rst || !drain_active[a])       drain_age[a] <= '0;
      else if (drain_age[a] != 2'd3)     drain_age[a] <= drain_age[a] + 2'd1;
    end

  always_comb
    for (int a = 0; a < ACCUMULATORS; a++) begin
      open_settled[a]  = phase[a] == PHASE_OPEN && open_age[a] == 2'd3;
      drain_settled[a] = drain_active[a] && drain_age[a] == 2'd3;
    end

  // --------------------------------------------------------------------------
  // Member availability
  // --------------------------------------------------------------------------
  // A member is claimed from the start of a transfer until its command has
  // been taken and its write buffer has been seen busy.
  logic [MEMBERS-1:0] claimed;
  logic [MEMBERS-1:0] command_sent;
  logic [MEMBERS-1:0] available;

  assign available = member_wbuf_empty & ~claimed;

  // Host acceptance is taken a cycle late, because stripe_host comes from a
  // wide comparison in the commit engine. A job is taken three idle cycles
  // after the previous result, and the commit engine changes stripe_host for
  // the placer's own placements only together with that result. Only a flush
  // pad, the reserve or a power fail are seen a cycle later, and each of
  // those can already meet a placement in flight.
  logic [ACCUMULATORS-1:0] host_allowed;

  always_ff @(posedge clk) host_allowed <= rst ? '0 : stripe_host;

  // --------------------------------------------------------------------------
  // Summary rows of P and Q
  // --------------------------------------------------------------------------
  // P and Q page 3 hold the summary. They are drained only once the summary
  // is durable on the member of slot 39, or once a durable generation leaves
  // that member out. A cut before that could otherwise leave parity that
  // solves to the new summary while the next start still trusts the member
  // and reads the older summary of the chunk's earlier stripe from it.
  logic [MEMBERS-1:0] summary_good;
  logic [3:0]         summary_good_handle [MEMBERS];

  for (genvar m = 0; m < MEMBERS; m++) begin : summary_done
    always_ff @(posedge clk) begin
      summary_good[m]        <= !rst && member_done_valid[m] && member_done[m].op == MEMBER_WRITE &&
                                member_done[m].tag[7:4] == 4'b0001 && member_done[m].status == MEMBER_OK;
      summary_good_handle[m] <= member_done[m].tag[3:0];
    end
  end

  function automatic logic summary_durable_now(input logic [3:0] handle, input logic [ARRAY_MEMBERS-1:0] member);
    logic seen;
    seen = 1'b0;
    for (int m = 0; m < ARRAY_MEMBERS; m++)
      if (member[m] && summary_good[m] && summary_good_handle[m] == handle) seen = 1'b1;
    return seen;
  endfunction

  function automatic logic in_durable_set(input logic [3:0] member);
    logic held;
    held = 1'b0;
    for (int m = 0; m < 13; m++)
      if (member == 4'(m)) held = array_members[m];
    return held;
  endfunction

  // The open stripe's flag clears when its summary job starts and passes to
  // the drain at the swap, because the next summary of the same accumulator
  // can start while the drain still waits.
  logic [ACCUMULATORS-1:0] open_summary_durable;
  logic [ACCUMULATORS-1:0] drain_summary_durable;
  logic [ACCUMULATORS-1:0] summary_row_ready;

  always_ff @(posedge clk)
    for (int a = 0; a < ACCUMULATORS; a++)
      if (rst) begin
        open_summary_durable[a]  <= 1'b0;
        drain_summary_durable[a] <= 1'b0;
        summary_row_ready[a]     <= 1'b0;
      end else begin
        if (summary_start && summary_start_accumulator == 2'(a))
          open_summary_durable[a] <= 1'b0;
        else if (summary_durable_now(open_handle[a], open_summary_at[a]))
          open_summary_durable[a] <= 1'b1;

        if (swap[a])
          drain_summary_durable[a] <= open_summary_durable[a] ||
                                      summary_durable_now(open_handle[a], open_summary_at[a]);
        else if (summary_durable_now(drain_handle[a], drain_summary_at[a]))
          drain_summary_durable[a] <= 1'b1;

        summary_row_ready[a] <= drain_summary_durable[a] ||
                                (array_valid && !in_durable_set(drain_summary_member[a]));
      end

  // --------------------------------------------------------------------------
  // Job choice, stage 1: candidate vectors
  // --------------------------------------------------------------------------
  // The job choice is three register stages deep and works on state up to
  // three cycles old. A job is taken only after three idle cycles, so the
  // choice then holds the previous job's claims and page counts.
  logic [DATA_CHUNKS-1:0]  page_room        [ACCUMULATORS];
  logic [7:0]              drain_candidate  [ACCUMULATORS];
  logic [ACCUMULATORS-1:0] summary_candidate;
  logic [DATA_CHUNKS-1:0]  absent_candidate [ACCUMULATORS];
  logic [DATA_CHUNKS-1:0]  pad_candidate    [ACCUMULATORS];
  logic [5:0]              placed_count     [ACCUMULATORS];
  logic                    record_candidate;

  // fuller_a_b: stripe a holds at least as many slots as stripe b
  logic fuller_0_1, fuller_0_2, fuller_1_2;
  logic [DATA_CHUNKS-1:0]  chunk_available  [ACCUMULATORS];

  always_comb
    for (int a = 0; a < ACCUMULATORS; a++)
      for (int k = 0; k < DATA_CHUNKS; k++)
        page_room[a][k] = (k == DATA_CHUNKS - 1) ? next_page[a][k] < 3'd3 : next_page[a][k] < 3'd4;

  always_comb
    for (int a = 0; a < ACCUMULATORS; a++)
      chunk_available[a] = chunk_view(available[ARRAY_MEMBERS-1:0], chunk_rotation[a]);

  always_ff @(posedge clk) begin
    record_candidate <= record_valid && available[record_member];
    fuller_0_1 <= placed_count[0] >= placed_count[1];
    fuller_0_2 <= placed_count[0] >= placed_count[2];
    fuller_1_2 <= placed_count[1] >= placed_count[2];

    for (int a = 0; a < ACCUMULATORS; a++) begin
      for (int j = 0; j < 8; j++)
        drain_candidate[a][j] <= drain_settled[a] && accumulator_draining[a] && !drain_done_pages[a][j] &&
                                 (!parity_present[a][j / 4] || available[parity_member[a][j / 4]]) &&
                                 (j % 4 != 3 || summary_row_ready[a]);
      summary_candidate[a] <= phase[a] == PHASE_SUMMARY &&
                              (!chunk_present[a][9] || chunk_available[a][9]);
      for (int k = 0; k < DATA_CHUNKS; k++) begin
        absent_candidate[a][k] <= open_settled[a] && !chunk_present[a][k] && page_room[a][k];
        pad_candidate[a][k]    <= open_settled[a] && stripe_pad[a] && chunk_present[a][k] &&
                                  chunk_available[a][k] && page_room[a][k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Job choice, stage 1: host and move room by member
  // --------------------------------------------------------------------------
  // member_parity marks the P and Q members of each open stripe and follows
  // the rotation register a cycle later, like open_summary_at. member_left
  // counts down the free pages of each member's chunk beside next_page, so
  // the room test and the pages owed read a register and not a ten-way
  // choice of chunks.
  logic [ARRAY_MEMBERS-1:0] member_parity    [ACCUMULATORS];
  logic [2:0]               member_left      [ACCUMULATORS][ARRAY_MEMBERS];
  logic [ARRAY_MEMBERS-1:0] member_has_room  [ACCUMULATORS];
  logic [ACCUMULATORS-1:0]  host_room;
  logic [ARRAY_MEMBERS-1:0] move_room        [ACCUMULATORS];
  logic [1:0]               member_page      [ACCUMULATORS][ARRAY_MEMBERS];
  logic [3:0]               member_owed      [ACCUMULATORS][ARRAY_MEMBERS];

  always_ff @(posedge clk)
    for (int a = 0; a < ACCUMULATORS; a++)
      for (int m = 0; m < ARRAY_MEMBERS; m++)
        member_parity[a][m] <= open_rotation[a] == 4'(m) ||
                               open_rotation[a] == 4'((m + ARRAY_MEMBERS - 1) % ARRAY_MEMBERS);

  always_comb
    for (int a = 0; a < ACCUMULATORS; a++)
      for (int m = 0; m < ARRAY_MEMBERS; m++) begin
        member_has_room[a][m] = open_settled[a] && open_mask[a][m] && !member_out[m] &&
                                !member_parity[a][m] &&
                                (open_summary_at[a][m] ? member_left[a][m] > 3'd1 : member_left[a][m] != 3'd0);
      end

  // A member owes four pages to every stripe that an accumulator holds, from
  // the open until the last page of its drain has started: its data chunk
  // (the summary included), or its P or Q pages.
  function automatic logic [2:0] stripe_owed(input logic [1:0] a, input logic [3:0] m);
    if (!open_mask[a][m] || !(open_settled[a] || phase[a] == PHASE_SUMMARY || phase[a] == PHASE_SWAP))
      return 3'd0;
    if (member_parity[a][m]) return 3'd4;
    if (phase[a] == PHASE_SWAP)         return 3'd0;
    return member_left[a][m];
  endfunction

  // P and Q of one drain are never on the same member
  logic [2:0] parity_left [ACCUMULATORS][2];

  always_comb
    for (int a = 0; a < ACCUMULATORS; a++)
      for (int i = 0; i < 2; i++) begin
        parity_left[a][i] = '0;
        for (int j = 0; j < 4; j++)
          if (!drain_done_pages[a][4 * i + j]) parity_left[a][i] = parity_left[a][i] + 3'd1;
        if (!drain_settled[a] || !parity_present[a][i]) parity_left[a][i] = '0;
      end

  function automatic logic [2:0] drain_owed(input logic [1:0] a, input logic [3:0] m);
    return (parity_member[a][0] == m) ? parity_left[a][0] :
           (parity_member[a][1] == m) ? parity_left[a][1] : 3'd0;
  endfunction

  // A host block sees the same members as a move, in the stripes that take
  // host blocks, so both share one member choice.
  always_ff @(posedge clk) host_room <= host_allowed;

  always_ff @(posedge clk)
    for (int a = 0; a < ACCUMULATORS; a++)
      for (int m = 0; m < ARRAY_MEMBERS; m++) begin
        move_room[a][m]   <= available[m] && !stripe_pad[a] && member_has_room[a][m];
        member_page[a][m] <= 2'(3'd4 - member_left[a][m]);
        member_owed[a][m] <= 4'(stripe_owed(2'(a), 4'(m))) + 4'(drain_owed(2'(a), 4'(m)));
      end

  // Member order: the member that owes the most pages first, then the lower
  // member. The order runs two cycles behind the room, which changes only the
  // preference and never whether a slot is free.
  logic [4:0]               member_owed_total [ARRAY_MEMBERS];
  logic [ARRAY_MEMBERS-1:0] member_before     [ARRAY_MEMBERS];

  always_ff @(posedge clk)
    for (int m = 0; m < ARRAY_MEMBERS; m++)
      member_owed_total[m] <= 5'(member_owed[0][m]) + 5'(member_owed[1][m]) + 5'(member_owed[2][m]);

  // Only the pairs with m below n are compared, because the order of n before
  // m is the complement.
  logic [ARRAY_MEMBERS-1:0] member_ahead [ARRAY_MEMBERS];

  always_ff @(posedge clk)
    for (int m = 0; m < ARRAY_MEMBERS; m++)
      for (int n = 0; n < ARRAY_MEMBERS; n++)
        member_ahead[m][n] <= m < n && member_owed_total[m] >= member_owed_total[n];

  always_comb
    for (int m = 0; m < ARRAY_MEMBERS; m++)
      for (int n = 0; n < ARRAY_MEMBERS; n++)
        member_before[m][n] = (m == n) || (m < n ? member_ahead[m][n] : !member_ahead[n][m]);

  // --------------------------------------------------------------------------
  // Job choice, stage 2: lowest candidate of each kind and accumulator
  // --------------------------------------------------------------------------
  // Each bit looks at all lower bits at once, so no carry chain is built
  function automatic logic [DATA_CHUNKS-1:0] lowest_chunk(input logic [DATA_CHUNKS-1:0] bits);
    logic [DATA_CHUNKS-1:0] first;
    for (int k = 0; k < DATA_CHUNKS; k++)
      first[k] = bits[k] && (bits & DATA_CHUNKS'((1 << k) - 1)) == '0;
    return first;
  endfunction

  // The selects below are one-hot, so each field is an AND-OR of its chunks.
  function automatic logic [3:0] chunk_of(input logic [DATA_CHUNKS-1:0] first);
    logic [3:0] chunk;
    chunk = '0;
    for (int k = 0; k < DATA_CHUNKS; k++)
      chunk = chunk | ({4{first[k]}} & 4'(k));
    return chunk;
  endfunction

  function automatic logic [1:0] page_of(input logic [DATA_CHUNKS-1:0] first,
                                         input logic [DATA_CHUNKS-1:0][1:0] pages);
    logic [1:0] page;
    page = '0;
    for (int k = 0; k < DATA_CHUNKS; k++)
      page = page | ({2{first[k]}} & pages[k]);
    return page;
  endfunction

  logic [DATA_CHUNKS-1:0][1:0] chunk_pages   [ACCUMULATORS];
  logic [DATA_CHUNKS-1:0]      absent_first  [ACCUMULATORS];
  logic [DATA_CHUNKS-1:0]      pad_first     [ACCUMULATORS];

  always_comb
    for (int a = 0; a < ACCUMULATORS; a++) begin
      for (int k = 0; k < DATA_CHUNKS; k++)
        chunk_pages[a][k] = next_page[a][k][1:0];
      absent_first[a] = lowest_chunk(absent_candidate[a]);
      pad_first[a]    = lowest_chunk(pad_candidate[a]);
    end

  // In each stripe the ready member that no other ready member comes before,
  // one-hot, and its page as an AND-OR
  logic [ARRAY_MEMBERS-1:0] move_choice      [ACCUMULATORS];
  logic [3:0]               move_choice_member [ACCUMULATORS];
  logic [1:0]               move_choice_page   [ACCUMULATORS];

  always_comb
    for (int a = 0; a < ACCUMULATORS; a++) begin
      move_choice_member[a] = '0;
      move_choice_page[a]   = '0;
      for (int m = 0; m < ARRAY_MEMBERS; m++) begin
        move_choice[a][m] = move_room[a][m] && &(~move_room[a] | member_before[m]);
        move_choice_member[a] = move_choice_member[a] | ({4{move_choice[a][m]}} & 4'(m));
        move_choice_page[a]   = move_choice_page[a]   | ({2{move_choice[a][m]}} & member_page[a][m]);
      end
    end

  logic [ACCUMULATORS-1:0] drain_found;
  logic [2:0]              drain_page_pick     [ACCUMULATORS];
  logic [3:0]              drain_member_pick   [ACCUMULATORS];
  logic [ACCUMULATORS-1:0] summary_found;
  logic [3:0]              summary_member_pick [ACCUMULATORS];
  logic [ACCUMULATORS-1:0] absent_found;
  logic [3:0]              absent_chunk        [ACCUMULATORS];
  logic [1:0]              absent_page         [ACCUMULATORS];
  logic [ACCUMULATORS-1:0] pad_found;
  logic [3:0]              pad_chunk           [ACCUMULATORS];
  logic [1:0]              pad_page            [ACCUMULATORS];
  logic [ACCUMULATORS-1:0] host_found;
  logic [ACCUMULATORS-1:0] move_found;
  logic [1:0]              move_page           [ACCUMULATORS];
  logic [3:0]              move_member         [ACCUMULATORS];

  always_ff @(posedge clk)
    for (int a = 0; a < ACCUMULATORS; a++) begin
      // P pages 0 to 3 come before Q pages 4 to 7
      drain_found[a]     <= |drain_candidate[a];
      drain_page_pick[a] <= '0;
      for (int j = 7; j >= 0; j--)
        if (drain_candidate[a][j]) drain_page_pick[a] <= 3'(j);
      if (|drain_candidate[a][3:0])
        drain_member_pick[a] <= parity_present[a][0] ? parity_member[a][0] : NO_MEMBER;
      else
        drain_member_pick[a] <= parity_present[a][1] ? parity_member[a][1] : NO_MEMBER;

      summary_found[a]       <= summary_candidate[a];
      summary_member_pick[a] <= chunk_present[a][9] ? summary_member[a] : NO_MEMBER;

      absent_found[a] <= |absent_candidate[a];
      absent_chunk[a] <= chunk_of(absent_first[a]);
      absent_page[a]  <= page_of(absent_first[a], chunk_pages[a]);

      pad_found[a]    <= |pad_candidate[a];
      pad_chunk[a]    <= chunk_of(pad_first[a]);
      pad_page[a]     <= page_of(pad_first[a], chunk_pages[a]);

      host_found[a]   <= host_room[a] && |move_room[a];

      move_found[a]   <= |move_room[a];
      move_page[a]    <= move_choice_page[a];
      move_member[a]  <= move_choice_member[a];
    end

  // --------------------------------------------------------------------------
  // Job choice, stage 3: kind and accumulator
  // --------------------------------------------------------------------------
  logic        job_found;
  logic        job_placement;
  logic        job_transfer;
  entry_kind_t job_kind;
  logic [1:0]  job_accumulator;
  logic [3:0]  job_chunk;
  logic [1:0]  job_page;
  logic [3:0]  job_member;
  source_t     job_source;
  write_kind_t job_write_kind;
  logic        job_summary;
  logic        job_record;
  logic [7:0]  job_drain_pages [ACCUMULATORS];
  logic [3:0]  job_pad_member;
  logic        pick_found;
  logic        pick_placement;
  logic        pick_transfer;
  entry_kind_t pick_kind;
  logic [1:0]  pick_accumulator;
  logic [3:0]  pick_chunk;
  logic [1:0]  pick_page;
  logic [3:0]  pick_member;
  source_t     pick_source;
  write_kind_t pick_write_kind;
  logic        pick_summary;
  logic        pick_record;
  logic [2:0]  pick_drain_page;

  // The rotation maps are written as lookups, because the modulo sums of
  // data_member build carry chains on the paths into the step machine.
  function automatic logic [3:0] member_at(input logic [3:0] rotation, input logic [3:0] chunk);
    logic [3:0] member;
    member = '0;
    for (int r = 0; r < ARRAY_MEMBERS; r++)
      for (int k = 0; k < DATA_CHUNKS; k++)
        if (rotation == 4'(r) && chunk == 4'(k)) member = 4'((r + 2 + k) % ARRAY_MEMBERS);
    return member;
  endfunction

  function automatic logic [3:0] chunk_at(input logic [3:0] rotation, input logic [3:0] member);
    logic [3:0] chunk;
    chunk = '0;
    for (int r = 0; r < ARRAY_MEMBERS; r++)
      for (int m = 0; m < ARRAY_MEMBERS; m++)
        if (rotation == 4'(r) && member == 4'(m)) chunk = 4'((m + 2 * ARRAY_MEMBERS - 2 - r) % ARRAY_MEMBERS);
    return chunk;
  endfunction

  function automatic logic [1:0] lowest_accumulator(input logic [ACCUMULATORS-1:0] bits);
    return bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd0;
  endfunction

  logic [1:0] drain_a, summary_a, absent_a, pad_a, host_a, move_a;
  logic       move_first_0_1, move_first_0_2, move_first_1_2;

  always_comb begin
    drain_a   = lowest_accumulator(drain_found);
    summary_a = lowest_accumulator(summary_found);
    absent_a  = lowest_accumulator(absent_found);
    pad_a     = lowest_accumulator(pad_found);

    // fullest stripe with a host candidate, the lower accumulator on a tie
    if (host_found[0] && (!host_found[1] || fuller_0_1) && (!host_found[2] || fuller_0_2))
      host_a = 2'd0;
    else if (host_found[1] && (!host_found[2] || fuller_1_2))
      host_a = 2'd1;
    else
      host_a = 2'd2;

    // a relocation-only stripe first, then the fullest
    move_first_0_1 = (!host_allowed[0] && host_allowed[1]) || (host_allowed[0] == host_allowed[1] && fuller_0_1);
    move_first_0_2 = (!host_allowed[0] && host_allowed[2]) || (host_allowed[0] == host_allowed[2] && fuller_0_2);
    move_first_1_2 = (!host_allowed[1] && host_allowed[2]) || (host_allowed[1] == host_allowed[2] && fuller_1_2);
    if (move_found[0] && (!move_found[1] || move_first_0_1) && (!move_found[2] || move_first_0_2))
      move_a = 2'd0;
    else if (move_found[1] && (!move_found[2] || move_first_1_2))
      move_a = 2'd1;
    else
      move_a = 2'd2;
  end

  // A membership record goes first, because no stripe commits while one is
  // being written. Summaries and parity drains come next, because both hold
  // a swap. A summary goes ahead of a drain: chunk 9 of a stripe sits on the
  // P member of the stripe before it, and behind four P pages the summary
  // would keep its accumulator out of the open set. Slots on absent members
  // become pads without a transfer. Pad fill for a flush or a carrier takes
  // turns with the blocks, and host blocks and moves take turns among
  // themselves. Ahead of the blocks, the pads held host writes for the whole
  // flush even while another open stripe accepted them, and behind them the
  // old blocks of the padded stripes waited for the host writes to pause.
  // A move goes to a relocation-only stripe first, because no host block
  // can fill that one and a flush would pad it whole, and otherwise into any
  // open stripe that is not being padded, so moves keep going while host
  // writes wait for space.
  logic host_go;
  logic move_go;

  assign host_go = host_pending && |host_found;
  assign move_go = move_pending && |move_found;

  always_comb begin
    pick_found       = 1'b0;
    pick_placement   = 1'b0;
    pick_transfer    = 1'b0;
    pick_kind        = ENTRY_PAD;
    pick_accumulator = '0;
    pick_chunk       = '0;
    pick_page        = '0;
    pick_member      = NO_MEMBER;
    pick_source      = SOURCE_ZERO;
    pick_write_kind  = WRITE_DATA;
    pick_summary     = 1'b0;
    pick_record      = 1'b0;
    pick_drain_page  = '0;

    if (record_candidate) begin
      pick_found       = 1'b1;
      pick_transfer    = 1'b1;
      pick_record      = 1'b1;
      pick_page        = {1'b0, record_page};
      pick_member      = record_member;
      pick_source      = SOURCE_RECORD;
    end else if (|summary_found) begin
      pick_found       = 1'b1;
      pick_transfer    = 1'b1;
      pick_summary     = 1'b1;
      pick_accumulator = summary_a;
      pick_chunk       = 4'd9;
      pick_page        = 2'd3;
      pick_member      = summary_member_pick[summary_a];
      pick_source      = SOURCE_SUMMARY;
    end else if (|drain_found) begin
      pick_found       = 1'b1;
      pick_transfer    = 1'b1;
      pick_accumulator = drain_a;
      pick_page        = drain_page_pick[drain_a][1:0];
      pick_member      = drain_member_pick[drain_a];
      pick_source      = SOURCE_DRAIN;
      pick_write_kind  = WRITE_P;
      if (drain_page_pick[drain_a][2]) pick_write_kind = WRITE_Q;
      pick_drain_page  = drain_page_pick[drain_a];
    end else if (|absent_found) begin
      pick_found       = 1'b1;
      pick_placement   = 1'b1;
      pick_kind        = ENTRY_PAD;
      pick_accumulator = absent_a;
      pick_chunk       = absent_chunk[absent_a];
      pick_page        = absent_page[absent_a];
    end else if (|pad_found && (pad_turn || !(host_go || move_go))) begin
      pick_found       = 1'b1;
      pick_placement   = 1'b1;
      pick_transfer    = 1'b1;
      pick_kind        = ENTRY_PAD;
      pick_accumulator = pad_a;
      pick_chunk       = pad_chunk[pad_a];
      pick_page        = pad_page[pad_a];
      pick_source      = SOURCE_ZERO;
    end else if (move_go && (move_turn || !host_go)) begin
      pick_found       = 1'b1;
      pick_placement   = 1'b1;
      pick_transfer    = 1'b1;
      pick_kind        = ENTRY_RELOCATION;
      pick_accumulator = move_a;
      pick_page        = move_page[move_a];
      pick_member      = move_member[move_a];
      pick_source      = SOURCE_MOVER;
    end else if (host_go) begin
      pick_found       = 1'b1;
      pick_placement   = 1'b1;
      pick_transfer    = 1'b1;
      pick_kind        = ENTRY_HOST;
      pick_accumulator = host_a;
      pick_page        = move_page[host_a];
      pick_member      = move_member[host_a];
      pick_source      = SOURCE_RBUF;
    end
  end

  always_ff @(posedge clk) begin
    job_found       <= !rst && pick_found;
    job_placement   <= pick_placement;
    job_transfer    <= pick_transfer;
    job_kind        <= pick_kind;
    job_accumulator <= pick_accumulator;
    job_chunk       <= pick_chunk;
    job_page        <= pick_page;
    job_member      <= pick_member;
    job_source      <= pick_source;
    job_write_kind  <= pick_write_kind;
    job_summary     <= pick_summary;
    job_record      <= pick_record;
    for (int a = 0; a < ACCUMULATORS; a++)
      job_drain_pages[a] <= (pick_source == SOURCE_DRAIN && pick_accumulator == 2'(a)) ?
                            8'd1 << pick_drain_page : 8'd0;
    job_pad_member  <= member_at(open_rotation[pad_a], pad_chunk[pad_a]);
  end

  // --------------------------------------------------------------------------
  // Step machine
  // --------------------------------------------------------------------------
  step_t       step;
  logic        current_transfer;
  entry_kind_t current_kind;
  logic [1:0]  current_accumulator;
  logic [3:0]  current_chunk;
  logic [1:0]  current_page;
  logic [3:0]  current_member;
  source_t     current_source;
  write_kind_t current_write_kind;
  logic        current_summary;
  logic [9:0]  issued;
  logic [1:0]  idle_count;
  logic [3:0]  post_count;
  stripe_t     current_stripe;
  logic [3:0]  current_handle;
  logic [1:0]  current_rbuf_slot;
  logic        current_buffer;
  logic [3:0]  current_chunk_member;
  logic [3:0]  job_take_member;

  // A host block or a move leaves the choice with its member only, and its
  // chunk follows from the stripe's rotation when the job is taken. A flush
  // pad's member is looked up beside the job register.
  assign job_take_member = (job_source == SOURCE_ZERO && job_transfer) ? job_pad_member : job_member;

  assign place_valid       = step == STEP_PROPOSE;
  assign place_kind        = current_kind;
  assign place_block       = (current_kind == ENTRY_HOST)       ? host_block :
                             (current_kind == ENTRY_RELOCATION) ? move_block : '0;
  assign place_tag         = (current_kind == ENTRY_HOST) ? host_tag : '0;
  assign place_source      = (current_kind == ENTRY_RELOCATION) ? move_source : '0;
  assign place_accumulator = current_accumulator;
  assign place_slot        = {current_chunk, current_page};

  // Source requests
  logic request;
  assign request = step == STEP_TRANSFER && issued < 10'd512;

  assign rbuf_read          = request && current_source == SOURCE_RBUF;
  assign rbuf_slot          = current_rbuf_slot;
  assign rbuf_word          = issued[8:0];
  assign reloc_read         = request && current_source == SOURCE_MOVER;
  assign reloc_read_buffer  = current_buffer;
  assign reloc_word         = issued[8:0];
  assign summary_word_read  = request && current_source == SOURCE_SUMMARY;
  assign summary_word_index = issued[8:0];
  assign record_word_read   = request && current_source == SOURCE_RECORD;
  assign record_word_index  = issued[8:0];
  assign drain_parity       = current_write_kind == WRITE_Q;
  assign drain_page         = current_page;
  assign drain_word         = issued[8:0];

  always_comb begin
    drain_read = '0;
    if (request && current_source == SOURCE_DRAIN) drain_read[current_accumulator] = 1'b1;
  end

  // Beat delay lines, tapped at each source's latency
  logic [DRAIN_LATENCY:0]      delay_valid;
  logic [DRAIN_LATENCY:0][8:0] delay_word;

  always_ff @(posedge clk) begin
    delay_valid <= {delay_valid[DRAIN_LATENCY-1:0], request && !rst};
    delay_word  <= {delay_word[DRAIN_LATENCY-1:0], issued[8:0]};
    if (rst) delay_valid <= '0;
  end

  logic        beat_valid;
  logic [8:0]  beat_word;
  logic [71:0] beat_data;

  always_comb begin
    case (current_source)
      SOURCE_RBUF: begin
        beat_valid = delay_valid[RBUF_LATENCY - 1];
        beat_word  = delay_word[RBUF_LATENCY - 1];
        beat_data  = rbuf_data;
      end
      SOURCE_SUMMARY: begin
        beat_valid = delay_valid[SUMMARY_LATENCY - 1];
        beat_word  = delay_word[SUMMARY_LATENCY - 1];
        beat_data  = summary_word_data;
      end
      SOURCE_DRAIN: begin
        beat_valid = delay_valid[DRAIN_LATENCY - 1];
        beat_word  = delay_word[DRAIN_LATENCY - 1];
        beat_data  = drain_data[current_accumulator];
      end
      SOURCE_MOVER: begin
        beat_valid = delay_valid[MOVER_LATENCY - 1];
        beat_word  = delay_word[MOVER_LATENCY - 1];
        beat_data  = reloc_data;
      end
      SOURCE_RECORD: begin
        beat_valid = delay_valid[RECORD_LATENCY - 1];
        beat_word  = delay_word[RECORD_LATENCY - 1];
        beat_data  = record_word_data;
      end
      default: begin
        beat_valid = request;
        beat_word  = issued[8:0];
        beat_data  = 72'h0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    beat.valid       <= !rst && beat_valid && (step == STEP_TRANSFER || step == STEP_POST);
    beat.first       <= beat_word == 9'd0;
    beat.last        <= beat_word == 9'd511;
    beat.member      <= current_member;
    // zero pages and parity pages do not enter an accumulator
    beat.accumulator <= (current_source == SOURCE_RBUF || current_source == SOURCE_SUMMARY ||
                         current_source == SOURCE_MOVER) ? current_accumulator : 2'd3;
    beat.kind        <= current_write_kind;
    beat.chunk       <= current_chunk;
    beat.page        <= current_page;
    beat.word        <= beat_word;
    beat.data        <= beat_data;
  end

  // --------------------------------------------------------------------------
  // Member commands
  // --------------------------------------------------------------------------
  logic [MEMBERS-1:0] command_pending;
  logic               command_issue;
  member_cmd_t        command_next;

  assign member_cmd_valid = command_pending;

  assign command_issue       = step == STEP_POST && post_count == 4'(COMMAND_DELAY) &&
                               current_member != NO_MEMBER;
  assign command_next.op     = MEMBER_WRITE;
  assign command_next.sector = {current_stripe, current_page, 3'b000};
  // Tag bit 6 marks a membership record, whose done goes to the membership
  // unit and not to the commit engine.
  assign command_next.tag    = (current_source == SOURCE_RECORD) ? 8'h40 : {2'b00,
                                (current_source == SOURCE_SUMMARY) ? 2'd1 :
                                (current_source == SOURCE_DRAIN)   ? ((current_write_kind == WRITE_Q) ? 2'd3 : 2'd2) :
                                                                     2'd0,
                                current_handle};

  // The last page of a stripe's chunk on a member is page 3 for data, P and
  // Q alike (the summary is page 3 of data chunk 9).
  logic [MEMBERS-1:0] command_last;

  for (genvar m = 0; m < MEMBERS; m++) begin : command
    always_ff @(posedge clk)
      if (rst) begin
        member_cmd[m]   <= '0;
        command_last[m] <= 1'b0;
      end else if (command_issue && current_member == 4'(m)) begin
        member_cmd[m]   <= command_next;
        command_last[m] <= current_page == 2'd3 && current_source != SOURCE_RECORD;
      end
  end

  // A member answers its writes in order and holds at most four commands,
  // so a four-entry ring per member tells each done whether it ends a chunk.
  logic [MEMBERS-1:0][3:0] ring_last;
  logic [MEMBERS-1:0][1:0] ring_in;
  logic [MEMBERS-1:0][1:0] ring_out;

  always_ff @(posedge clk)
    for (int m = 0; m < MEMBERS; m++)
      if (rst) begin
        ring_last[m] <= '0;
        ring_in[m]   <= '0;
        ring_out[m]  <= '0;
      end else begin
        if (member_cmd_valid[m] && member_cmd_ready[m]) begin
          ring_last[m] <= ring_last[m] & ~(4'd1 << ring_in[m]) | 4'(command_last[m]) << ring_in[m];
          ring_in[m]               <= ring_in[m] + 2'd1;
        end
        if (member_done_valid[m]) ring_out[m] <= ring_out[m] + 2'd1;
      end

  // --------------------------------------------------------------------------
  // Durability reports, one per cycle
  // --------------------------------------------------------------------------
  logic [MEMBERS-1:0]      done_pending;
  logic [MEMBERS-1:0][3:0] done_handle;
  logic [MEMBERS-1:0]      done_error;
  logic [MEMBERS-1:0]      done_last;
  logic                    report_found;
  logic [MEMBERS-1:0]      report_select;
  logic [3:0]              report_handle;
  logic [3:0]              report_member;
  logic                    report_last;
  logic                    report_error;

  // The lowest pending member is selected one-hot, so the handle, member and
  // error are an AND-OR rather than a multiplexer behind a priority encoder.
  always_comb begin
    report_handle = '0;
    report_member = '0;
    report_last   = 1'b0;
    report_error  = 1'b0;
    for (int m = 0; m < MEMBERS; m++) begin
      report_select[m] = done_pending[m] && (done_pending & MEMBERS'((1 << m) - 1)) == '0;
      report_handle    = report_handle | ({4{report_select[m]}} & done_handle[m]);
      report_member    = report_member | ({4{report_select[m]}} & 4'(m));
      report_last      = report_last | (report_select[m] & done_last[m]);
      report_error     = report_error | (report_select[m] & done_error[m]);
    end
    report_found = |done_pending;
  end

  // --------------------------------------------------------------------------
  // Sequential state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    rbuf_start     <= 1'b0;
    rbuf_done      <= 1'b0;
    summary_start  <= 1'b0;
    record_start   <= 1'b0;
    swap           <= '0;
    stripe_retired <= '0;
    durable_valid  <= 1'b0;
    reloc_finish   <= 1'b0;

    if (rst) begin
      move_pending  <= 1'b0;
      move_block    <= '0;
      move_source   <= '0;
      move_buffer   <= 1'b0;
      move_turn     <= 1'b0;
      pad_turn      <= 1'b0;
      reloc_finish_buffer <= 1'b0;
      reloc_placed  <= 1'b0;
      current_buffer <= 1'b0;
      host_pending  <= 1'b0;
      host_tag      <= '0;
      host_block    <= '0;
      host_slot     <= '0;
      step          <= STEP_IDLE;
      issued        <= '0;
      idle_count    <= '0;
      post_count    <= '0;
      claimed       <= '0;
      command_sent  <= '0;
      command_pending <= '0;
      done_pending  <= '0;
      done_handle   <= '0;
      done_error    <= '0;
      done_last     <= '0;
      durable_handle <= '0;
      durable_member <= '0;
      durable_last   <= 1'b0;
      durable_error <= 1'b0;
      summary_start_accumulator <= '0;
      current_transfer   <= 1'b0;
      current_kind       <= ENTRY_PAD;
      current_accumulator <= '0;
      current_chunk      <= '0;
      current_page       <= '0;
      current_member     <= NO_MEMBER;
      current_source     <= SOURCE_ZERO;
      current_write_kind <= WRITE_DATA;
      current_summary    <= 1'b0;
      current_stripe     <= '0;
      current_handle     <= '0;
      current_rbuf_slot  <= '0;
      current_chunk_member <= '0;
      for (int a = 0; a < ACCUMULATORS; a++) begin
        phase[a]            <= PHASE_IDLE;
        open_stripe[a]      <= '0;
        open_handle[a]      <= '0;
        open_mask[a]        <= '0;
        placed_count[a]     <= '0;
        swap_wait[a]        <= '0;
        drain_active[a]     <= 1'b0;
        drain_stripe[a]     <= '0;
        drain_handle[a]     <= '0;
        drain_mask[a]       <= '0;
        drain_rotation[a]   <= '0;
        drain_done_pages[a] <= '0;
        for (int k = 0; k < DATA_CHUNKS; k++) next_page[a][k] <= '0;
        for (int m = 0; m < ARRAY_MEMBERS; m++) member_left[a][m] <= 3'd4;
      end
    end else begin
      // host holding register
      if (write_valid && write_ready) begin
        host_pending <= 1'b1;
        host_tag     <= write_tag;
        host_block   <= write_block;
        host_slot    <= write_slot;
      end
      if (reloc_valid && reloc_ready) begin
        move_pending <= 1'b1;
        move_block   <= reloc_block;
        move_source  <= reloc_source;
        move_buffer  <= reloc_buffer;
      end

      // new open stripes
      for (int a = 0; a < ACCUMULATORS; a++) begin
        if (phase[a] == PHASE_IDLE && stripe_open[a] && accumulator_ready[a]) begin
          phase[a]         <= PHASE_OPEN;
          open_stripe[a]   <= stripe_index[a];
          open_handle[a]   <= stripe_handle[a];
          open_mask[a]     <= stripe_mask[a] & {1'b0, {ARRAY_MEMBERS{1'b1}}};
          placed_count[a]  <= '0;
          for (int k = 0; k < DATA_CHUNKS; k++) next_page[a][k] <= '0;
          for (int m = 0; m < ARRAY_MEMBERS; m++) member_left[a][m] <= 3'd4;
        end
        if (phase[a] == PHASE_RETIRED && !stripe_open[a]) phase[a] <= PHASE_IDLE;
      end

      // swap once the summary has settled and the previous drain is done
      for (int a = 0; a < ACCUMULATORS; a++) begin
        if (phase[a] == PHASE_SWAP) begin
          if (swap_wait[a] != 5'(SWAP_DELAY)) swap_wait[a] <= swap_wait[a] + 5'd1;
          else if (swap_ready[a] && !drain_active[a]) begin
            swap[a]             <= 1'b1;
            stripe_retired[a]   <= 1'b1;
            phase[a]            <= PHASE_RETIRED;
            drain_active[a]     <= 1'b1;
            drain_stripe[a]     <= open_stripe[a];
            drain_handle[a]     <= open_handle[a];
            drain_mask[a]       <= open_mask[a];
            drain_rotation[a]   <= open_rotation[a];
            drain_done_pages[a] <= '0;
          end
        end
        if (drain_active[a] && drain_done_pages[a] == 8'hFF) drain_active[a] <= 1'b0;
      end

      // member claims end once the command is in and the buffer reads busy
      for (int m = 0; m < MEMBERS; m++) begin
        if (command_pending[m] && member_cmd_ready[m]) begin
          command_pending[m] <= 1'b0;
          command_sent[m]    <= 1'b1;
        end
        if (command_sent[m] && !member_wbuf_empty[m]) begin
          command_sent[m] <= 1'b0;
          claimed[m]      <= 1'b0;
        end
      end

      // durability, record writes left out
      for (int m = 0; m < MEMBERS; m++)
        if (member_done_valid[m] && !member_done[m].tag[6]) begin
          done_pending[m] <= 1'b1;
          done_handle[m]  <= member_done[m].tag[3:0];
          done_last[m]    <= |(ring_last[m] & 4'd1 << ring_out[m]);
          done_error[m]   <= member_done[m].status != MEMBER_OK;
        end else if (report_select[m]) begin
          done_pending[m] <= 1'b0;
        end
      if (report_found) begin
        durable_valid  <= 1'b1;
        durable_handle <= report_handle;
        durable_member <= report_member;
        durable_last   <= report_last;
        durable_error  <= report_error;
      end

      case (step)
        STEP_IDLE: begin
          if (idle_count != 2'd3) idle_count <= idle_count + 2'd1;
          if (refused && host_pending) begin
            idle_count        <= '0;
            post_count        <= '0;
            current_rbuf_slot <= host_slot;
            step              <= STEP_REFUSE;
          end else if (refused && move_pending) begin
            // a move is dropped after power fail, and its buffer goes back
            move_pending        <= 1'b0;
            reloc_finish        <= 1'b1;
            reloc_finish_buffer <= move_buffer;
            reloc_placed        <= 1'b0;
          end else if (job_found && idle_count == 2'd3 && !(job_placement && refused) &&
              (job_kind != ENTRY_HOST || (host_allowed[job_accumulator] && host_pending)) &&
              (job_kind != ENTRY_RELOCATION || move_pending)) begin
            idle_count <= '0;
            current_transfer    <= job_transfer;
            current_kind        <= job_kind;
            current_accumulator <= job_accumulator;
            current_chunk       <= (job_source == SOURCE_RBUF || job_source == SOURCE_MOVER) ?
                                   chunk_at(open_rotation[job_accumulator], job_member) : job_chunk;
            current_chunk_member <= (job_source == SOURCE_RBUF || job_source == SOURCE_MOVER) ?
                                    job_member : member_at(open_rotation[job_accumulator], job_chunk);
            current_page        <= job_page;
            current_member      <= job_take_member;
            current_source      <= job_source;
            current_write_kind  <= job_write_kind;
            current_summary     <= job_summary;
            current_stripe      <= (job_source == SOURCE_DRAIN)  ? drain_stripe[job_accumulator] :
                                   (job_source == SOURCE_RECORD) ? record_chunk
                                                                 : open_stripe[job_accumulator];
            current_handle      <= (job_source == SOURCE_DRAIN) ? drain_handle[job_accumulator]
                                                                : open_handle[job_accumulator];
            current_rbuf_slot   <= host_slot;
            current_buffer      <= move_buffer;
            issued              <= '0;
            if (job_take_member != NO_MEMBER) claimed[job_take_member] <= 1'b1;
            if (job_placement) begin
              step <= STEP_PROPOSE;
            end else if (job_summary) begin
              summary_start             <= 1'b1;
              summary_start_accumulator <= job_accumulator;
              step                      <= STEP_FETCH;
            end else if (job_record) begin
              record_start <= 1'b1;
              step         <= STEP_TRANSFER;
            end else begin
              step <= STEP_TRANSFER;
              for (int a = 0; a < ACCUMULATORS; a++)
                for (int j = 0; j < 8; j++)
                  if (job_drain_pages[a][j]) drain_done_pages[a][j] <= 1'b1;
            end
          end
        end

        // place_taken reports a take of the cycle before. A proposal is
        // withdrawn only under refused, in which the commit engine takes
        // nothing, so a take is never lost.
        STEP_PROPOSE:
          if (place_taken) begin
            step <= STEP_RESULT;
          end else if (refused) begin
            step <= STEP_IDLE;
            if (current_member != NO_MEMBER) claimed[current_member] <= 1'b0;
          end

        STEP_RESULT:
          if (result_valid) begin
            if (result_placed) begin
              next_page[current_accumulator][current_chunk] <=
                next_page[current_accumulator][current_chunk] + 3'd1;
              for (int a = 0; a < ACCUMULATORS; a++)
                for (int m = 0; m < ARRAY_MEMBERS; m++)
                  if (current_accumulator == 2'(a) && current_chunk_member == 4'(m))
                    member_left[a][m] <= member_left[a][m] - 3'd1;
              placed_count[current_accumulator] <= placed_count[current_accumulator] + 6'd1;
              if (current_kind == ENTRY_HOST) host_pending <= 1'b0;
            end
            if (current_kind == ENTRY_HOST)       move_turn <= 1'b1;
            if (current_kind != ENTRY_PAD)        pad_turn  <= 1'b1;
            else if (current_transfer)            pad_turn  <= 1'b0;
            if (current_kind == ENTRY_RELOCATION) begin
              move_turn    <= 1'b0;
              move_pending <= 1'b0;
              if (!result_placed) begin
                reloc_finish        <= 1'b1;
                reloc_finish_buffer <= current_buffer;
                reloc_placed        <= 1'b0;
              end
            end
            if (result_seal) phase[current_accumulator] <= PHASE_SUMMARY;
            if (current_transfer && result_placed) begin
              step <= STEP_TRANSFER;
              if (current_source == SOURCE_RBUF) rbuf_start <= 1'b1;
            end else begin
              // an unplaced host write still holds its payload
              if (current_source == SOURCE_RBUF) step <= STEP_REFUSE;
              else                               step <= STEP_IDLE;
              post_count <= '0;
              if (current_member != NO_MEMBER) claimed[current_member] <= 1'b0;
            end
          end

        STEP_FETCH:
          if (summary_ready && !summary_start) step <= STEP_TRANSFER;

        // A refused write hands its payload slot back without a transfer.
        // Start and done cross to the link as separate toggles, so done
        // follows start by COMMAND_DELAY cycles and can never arrive first.
        STEP_REFUSE: begin
          post_count <= post_count + 4'd1;
          if (post_count == '0) rbuf_start <= 1'b1;
          if (post_count == 4'(COMMAND_DELAY)) begin
            rbuf_done    <= 1'b1;
            host_pending <= 1'b0;
            step         <= STEP_IDLE;
          end
        end

        STEP_TRANSFER: begin
          if (request) issued <= issued + 10'd1;
          if (issued == 10'd511) begin
            step       <= STEP_POST;
            post_count <= '0;
            if (current_source == SOURCE_RBUF) rbuf_done <= 1'b1;
            if (current_source == SOURCE_MOVER) begin
              reloc_finish        <= 1'b1;
              reloc_finish_buffer <= current_buffer;
              reloc_placed        <= 1'b1;
            end
          end
        end

        default: begin
          post_count <= post_count + 4'd1;
          if (post_count == 4'(COMMAND_DELAY)) begin
            step <= STEP_IDLE;
            if (current_member != NO_MEMBER) command_pending[current_member] <= 1'b1;
            if (current_summary) begin
              phase[current_accumulator]     <= PHASE_SWAP;
              swap_wait[current_accumulator] <= '0;
            end
          end
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(place_taken && step != STEP_PROPOSE))
        else $error("placement taken while none was proposed");
      assert (!(result_valid && step != STEP_RESULT))
        else $error("placement result while none was awaited");
    end
`endif

endmodule
