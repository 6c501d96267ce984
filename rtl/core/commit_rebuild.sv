// ============================================================================
// commit_rebuild.sv : start-up rebuild of the table from the summaries
// ============================================================================

module commit_rebuild
  import raid_pkg::*;
#(
  parameter int MEMBERS        = 13,
  /* verilator lint_off VARHIDDEN */
  parameter int LOGICAL_BLOCKS = 29_360_128,
  /* verilator lint_on VARHIDDEN */
  parameter int FETCHES        = 12
) (
  input  logic                     clk,
  input  logic                     rst,

  // Start-up step 1: the members in the newest membership set that are
  // usable, and the stripe count kept in its record
  input  logic                     array_ready,
  input  logic [MEMBERS-1:0]       array_members,
  input  logic [20:0]              array_stripes,
  input  logic                     table_up,
  // Fewer than three array members are closed to reads
  input  logic                     array_readable,

  // Table arbiter port
  output logic                     req_valid,
  input  logic                     req_ready,
  output sdram_request_t           req,
  input  logic                     resp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  sdram_response_t          resp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     resp_error,

  // Summary fetches, slot 39 by stripe
  output logic                     fetch_valid,
  input  logic                     fetch_ready,
  output logic [3:0]               fetch_id,
  output stripe_t                  fetch_stripe,
  input  logic                     fetch_beat_valid,
  input  read_dest_t               fetch_beat_dest,
  input  logic [3:0]               fetch_beat_id,
  input  logic [8:0]               fetch_beat_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]              fetch_beat_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     fetch_end_valid,
  input  read_dest_t               fetch_end_dest,
  input  logic [3:0]               fetch_end_id,
  input  logic [1:0]               fetch_end_status,

  // Results
  output logic                     done,
  output logic [20:0]              stripe_count,
  output logic [20:0]              free_stripes,
  output seq_t                     start_horizon,
  output seq_t                     highest_seq,
  output logic [1:0]               horizon_holders,
  output logic [20:0]              stale_count,
  output logic                     stale_valid,
  output stripe_t                  stale_stripe,
  input  logic                     stale_take,
  output logic                     fault
);

  // Ten members give a stripe every data chunk, so fewer cannot start.
  localparam int MINIMUM_MEMBERS = 10;
  // Three open stripes, two start-up carriers and both reserves
  localparam logic [20:0] MINIMUM_STRIPES = 21'd9;
  localparam int IDS = 16;
  // A fetch that ends unreadable is fetched again this often before the
  // fault is raised
  localparam logic [1:0] FETCH_RETRIES = 2'd3;

  // Response routing, carried in the request tag
  localparam logic [3:0] TAG_NONE  = 4'd0;
  localparam logic [3:0] TAG_SCAN  = 4'd1;
  localparam logic [3:0] TAG_APPLY = 4'd2;
  localparam logic [3:0] TAG_RING  = 4'd3;
  localparam logic [3:0] TAG_STALE = 4'd4;

  // Valid count field of record word 1
  localparam logic [31:0] COUNT_MASK = 32'h3F << 13;

  typedef enum logic [3:0] {
    REBUILD_WAIT,
    REBUILD_SIZE,
    REBUILD_TABLE,
    REBUILD_RECORDS,
    REBUILD_PASS_ONE,
    REBUILD_PASS_TWO,
    REBUILD_RING,
    REBUILD_DRAIN,
    REBUILD_DONE
  } rebuild_state_t;

  typedef enum logic [2:0] {
    SCAN_READ_LOW,
    SCAN_READ_HIGH,
    SCAN_WAIT,
    SCAN_DECIDE,
    SCAN_FETCH,
    SCAN_END
  } scan_state_t;

  typedef enum logic [3:0] {
    APPLY_IDLE,
    APPLY_FETCH,
    APPLY_LATCH,
    APPLY_ENTRY,
    APPLY_TABLE,
    APPLY_TABLE_WAIT,
    APPLY_SEQ_LOW,
    APPLY_SEQ_HIGH,
    APPLY_SEQ_WAIT,
    APPLY_DECIDE,
    APPLY_WRITE,
    APPLY_DROP,
    APPLY_COUNT,
    APPLY_FREE
  } apply_state_t;

  typedef enum logic [3:0] {
    RING_READ_LOW,
    RING_READ_HIGH,
    RING_WAIT,
    RING_DECIDE,
    RING_STALE,
    RING_FREE,
    RING_CLEAR_LOW,
    RING_CLEAR_HIGH,
    RING_END
  } ring_state_t;

  function automatic logic [31:0] crc32_double(input logic [31:0] crc, input logic [63:0] data);
    return crc32_word(crc32_word(crc, data[31:0]), data[63:32]);
  endfunction

  // The CRC step is linear, so it splits into a data term and a state
  // term. Both are written as masked XOR reductions, which synthesis maps
  // to balanced trees, where the unrolled shift register would give a
  // chain of fifteen LUTs. Each mask set is one flat vector, mask i at bits
  // i × width upwards, because Icarus takes no packed array as a parameter.
  typedef logic [32*64-1:0] data_masks_t;
  typedef logic [32*32-1:0] state_masks_t;

  function automatic data_masks_t crc_data_masks();
    data_masks_t masks;
    logic [31:0] column;
    masks = '0;
    for (int j = 0; j < 64; j++) begin
      column = crc32_double(32'h0, 64'h1 << j);
      for (int i = 0; i < 32; i++) masks[i*64 + j] = column[i];
    end
    return masks;
  endfunction

  function automatic state_masks_t crc_state_masks();
    state_masks_t masks;
    logic [31:0] column;
    masks = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc32_double(32'h1 << j, 64'h0);
      for (int i = 0; i < 32; i++) masks[i*32 + j] = column[i];
    end
    return masks;
  endfunction

  localparam data_masks_t  CRC_DATA  = crc_data_masks();
  localparam state_masks_t CRC_STATE = crc_state_masks();
  localparam logic [31:0]  CRC_START = crc32_double(32'hFFFF_FFFF, 64'h0);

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

  rebuild_state_t state;
  logic           pass_two;
  logic           sent;
  logic [4:0]     outstanding;

  // ==========================================================================
  // Array size
  // ==========================================================================
  logic [3:0]  member;
  logic [3:0]  present_count;
  logic        sample_valid;
  logic        sample_present;

  // ==========================================================================
  // Fetch slots
  // ==========================================================================
  // A fetch id is also the number of a 32-word region of the entry store,
  // which a summary of the second pass holds until it is applied.
  logic [IDS-1:0]  id_free;
  logic [3:0]      first_id;
  logic [4:0]      in_flight;
  logic [IDS-1:0]  id_good;
  stripe_t         id_stripe [IDS];
  logic [44:0]     id_seq    [IDS];
  logic [1:0]      id_tries  [IDS];

  // Fetches that ended unreadable keep their id until they are fetched
  // again. The choice among them is registered, and it is fresh whenever
  // fetch_valid is low, because a raised fetch stays up for a cycle at least.
  logic [IDS-1:0]  id_again;
  logic            again_any;
  logic [3:0]      again_id;
  logic            again_go;
  logic            fresh_go;
  logic            fetching;

  // A mem reset answers the reads in flight at once, but the members show
  // it only after the reset has ended. An unreadable end therefore holds
  // every repeat for 255 cycles, and a fall of array_readable clears the
  // repeat counts, so no end that a mem reset caused is counted.
  logic [7:0]      again_hold;

  initial
    for (int i = 0; i < IDS; i++) begin
      id_stripe[i] = '0;
      id_seq[i]    = '0;
      id_tries[i]  = '0;
    end

  always_comb begin
    first_id = '0;
    for (int i = IDS - 1; i >= 0; i--)
      if (id_free[i]) first_id = 4'(i);
  end

  always_ff @(posedge clk) begin
    again_any <= !rst && id_again != '0;
    again_id  <= '0;
    for (int i = IDS - 1; i >= 0; i--)
      if (id_again[i]) again_id <= 4'(i);
  end

  // ==========================================================================
  // Summary decoder
  // ==========================================================================
  // Beats of one page arrive back to back and pages never interleave, so a
  // single decoder serves every fetch in flight.
  logic        beat_valid;
  logic [3:0]  beat_id;
  logic [8:0]  beat_word;
  logic [63:0] beat_data;
  logic [31:0] crc;
  logic        magic_good;
  logic        index_good;
  logic [3:0]  holder_rotation;
  logic [3:0]  holder;
  logic        holder_trusted;
  seq_t        summary_seq;
  seq_t        summary_horizon;
  logic [12:0] summary_mask;
  logic        result_valid;
  logic        result_good;
  logic [3:0]  result_id;

  // CRC stage, one beat behind the fields
  logic        term_valid;
  logic [3:0]  term_id;
  logic [8:0]  term_word;
  logic [31:0] term;
  logic [31:0] check_word;
  logic        check_upper_zero;

  always_ff @(posedge clk) begin
    beat_valid   <= !rst && fetch_beat_valid && fetch_beat_dest == READ_TO_CORE;
    beat_id      <= fetch_beat_id;
    beat_word    <= fetch_beat_word;
    beat_data    <= fetch_beat_data[63:0];
    term_valid   <= !rst && beat_valid && beat_word <= 9'd63;
    term_id      <= beat_id;
    term_word    <= beat_word;
    term         <= crc_data_term(beat_data);
    check_word   <= beat_data[31:0];
    check_upper_zero <= beat_data[63:32] == '0;
    result_valid <= 1'b0;
    if (rst) begin
      crc             <= '0;
      magic_good      <= 1'b0;
      index_good      <= 1'b0;
      holder_rotation <= '0;
      holder          <= '0;
      holder_trusted  <= 1'b0;
      summary_seq     <= '0;
      summary_horizon <= '0;
      summary_mask    <= '0;
      result_good     <= 1'b0;
      result_id       <= '0;
    end else begin
      if (beat_valid) begin
        if (beat_word == 9'd0) begin
          magic_good      <= beat_data[31:0] == SUMMARY_MAGIC;
          index_good      <= beat_data[51:32] == id_stripe[beat_id];
          holder_rotation <= stripe_rotation(id_stripe[beat_id]);
        end
        if (beat_word == 9'd1) begin
          summary_seq <= beat_data[47:0];
          holder      <= data_member(holder_rotation, 4'(DATA_CHUNKS - 1));
        end
        if (beat_word == 9'd2) summary_horizon <= beat_data[47:0];
        // A page read straight from its member is trusted only when the
        // summary's own mask holds that member, since a member left out of
        // the stripe keeps an older page there. A solved page passes.
        if (beat_word == 9'd3) begin
          summary_mask   <= beat_data[12:0];
          holder_trusted <= !array_members[holder] || beat_data[6'(holder)];
        end
      end

      // CRC-32 over words 0 to 62, held in word 63
      if (term_valid) begin
        if (term_word == 9'd0)      crc <= CRC_START ^ term;
        else if (term_word < 9'd63) crc <= crc_state_term(crc) ^ term;
        if (term_word == 9'd63) begin
          result_valid <= 1'b1;
          result_id    <= term_id;
          result_good  <= magic_good && index_good && holder_trusted && check_upper_zero &&
                          check_word == ~crc && summary_seq != '0;
        end
      end
    end
  end

  // Entries of the second pass, words 4 to 23 of the page
  logic        store_write;
  logic [8:0]  store_write_address;
  logic        store_read;
  logic [8:0]  store_read_address;
  logic [63:0] store_read_data;
  logic [4:0]  entry_word;

  assign entry_word          = 5'(beat_word - 9'd4);
  assign store_write         = beat_valid && pass_two && beat_word >= 9'd4 && beat_word <= 9'd23;
  assign store_write_address = {beat_id, entry_word};

  commit_ram #(
    .WIDTH        (64),
    .ADDRESS_BITS (9)
  ) entry_store (
    .clk           (clk),
    .write_enable  (store_write),
    .write_address (store_write_address),
    .write_data    (beat_data),
    .read_enable   (store_read),
    .read_address  (store_read_address),
    .read_data     (store_read_data)
  );

  // ==========================================================================
  // Ready regions of the second pass
  // ==========================================================================
  logic [3:0] ready_queue [IDS];
  logic [4:0] ready_head;
  logic [4:0] ready_tail;
  logic       ready_push;
  logic       ready_pop;
  logic       ready_any;

  initial
    for (int i = 0; i < IDS; i++) ready_queue[i] = '0;

  assign ready_any  = ready_head != ready_tail;
  assign ready_push = fetch_end_valid && fetch_end_dest == READ_TO_CORE && pass_two &&
                      fetch_end_status == 2'd0 && id_good[fetch_end_id];

  always_ff @(posedge clk)
    if (ready_push) ready_queue[ready_tail[3:0]] <= fetch_end_id;

  // ==========================================================================
  // Request sources
  // ==========================================================================
  // Clear
  logic [24:0] position;
  logic [24:0] last;

  // Record writes of the first pass
  logic [1:0]  record_pending;
  stripe_t     record_stripe;
  logic [31:0] record_low;
  logic [31:0] record_high;

  // Scan
  scan_state_t scan_state;
  logic [20:0] scan_stripe;
  logic [31:0] scan_low;
  logic        scan_got;

  // Apply
  apply_state_t apply_state;
  logic [3:0]   apply_id;
  logic [5:0]   apply_slot;
  logic [5:0]   apply_count;
  stripe_t      apply_stripe;
  logic [44:0]  apply_seq;
  block_t       apply_block;
  stripe_t      apply_old;
  logic [31:0]  apply_low;
  logic         apply_got;
  logic         apply_drop;
  // Zero bits of the entry are not checked
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  apply_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]  apply_read;

  assign store_read         = apply_state == APPLY_FETCH;
  assign store_read_address = {apply_id, apply_slot[5:1]};
  assign apply_read         = apply_slot[0] ? store_read_data[63:32] : store_read_data[31:0];

  // Ring and stale list
  ring_state_t ring_state;
  logic [20:0] ring_stripe;
  logic [31:0] ring_low;
  logic        ring_got;

  // Stale list server
  logic [20:0] stale_index;
  logic        stale_reading;
  logic        stale_asked;

  function automatic logic [24:0] record_address(input stripe_t stripe, input logic high);
    return SDRAM_RECORD_BASE + 25'({stripe, high});
  endfunction

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  // Each source names its request by a want flag, and a fixed priority picks
  // one. The request is loaded into the output register, and its source
  // moves on at the load, so the arbiter's ready reaches only the load
  // enable and never the choice. Requests leave in the order they were
  // loaded.
  logic           load;
  logic           want_clear;
  logic           want_record;
  logic           want_apply;
  logic           want_scan;
  logic           want_ring;
  logic           want_stale;
  logic           taken_clear;
  logic           taken_record;
  logic           taken_apply;
  logic           taken_scan;
  logic           taken_ring;
  logic           taken_stale;
  logic           wanted_valid;
  sdram_request_t wanted;

  assign load        = !req_valid || req_ready;
  assign want_clear  = state == REBUILD_TABLE || state == REBUILD_RECORDS;
  assign want_record = record_pending != '0;
  assign want_apply  = apply_state == APPLY_TABLE || apply_state == APPLY_SEQ_LOW ||
                       apply_state == APPLY_SEQ_HIGH || apply_state == APPLY_WRITE ||
                       apply_state == APPLY_DROP || apply_state == APPLY_COUNT;
  assign want_scan   = state == REBUILD_PASS_TWO &&
                       (scan_state == SCAN_READ_LOW || scan_state == SCAN_READ_HIGH);
  assign want_ring   = state == REBUILD_RING &&
                       (ring_state == RING_READ_LOW || ring_state == RING_READ_HIGH ||
                        ring_state == RING_STALE || ring_state == RING_FREE ||
                        ring_state == RING_CLEAR_LOW || ring_state == RING_CLEAR_HIGH);
  assign want_stale  = stale_reading;

  assign taken_clear  = load && want_clear;
  assign taken_record = load && want_record && !want_clear;
  assign taken_apply  = load && want_apply && !want_clear && !want_record;
  assign taken_scan   = load && want_scan && !want_clear && !want_record && !want_apply;
  assign taken_ring   = load && want_ring && !want_clear && !want_record && !want_apply && !want_scan;
  assign taken_stale  = load && want_stale && !want_clear && !want_record && !want_apply && !want_scan &&
                        !want_ring;

  assign wanted_valid = want_clear || want_record || want_apply || want_scan || want_ring || want_stale;

  // Each source forms its own request, and the sources are combined by
  // one-hot selects in the priority order above. The chain of an if-else
  // over every source was the longest path into req.
  sdram_request_t clear_request;
  sdram_request_t record_request;
  sdram_request_t apply_request;
  sdram_request_t scan_request;
  sdram_request_t ring_request;
  sdram_request_t stale_request;
  logic [5:0]     wanted_select;

  always_comb begin
    clear_request         = '0;
    clear_request.op      = SDRAM_WRITE;
    clear_request.address = (state == REBUILD_TABLE ? SDRAM_TABLE_BASE : SDRAM_RECORD_BASE) + position;

    record_request         = '0;
    record_request.op      = SDRAM_WRITE;
    record_request.address = record_address(record_stripe, record_pending[1]);
    record_request.data    = record_pending[1] ? record_high : record_low;

    apply_request = '0;
    if (apply_state == APPLY_TABLE) begin
      apply_request.op      = SDRAM_READ;
      apply_request.address = SDRAM_TABLE_BASE + 25'(apply_block);
      apply_request.tag     = TAG_APPLY;
    end else if (apply_state == APPLY_SEQ_LOW || apply_state == APPLY_SEQ_HIGH) begin
      apply_request.op      = SDRAM_READ;
      apply_request.address = record_address(apply_old, apply_state == APPLY_SEQ_HIGH);
      apply_request.tag     = TAG_APPLY;
    end else if (apply_state == APPLY_WRITE) begin
      apply_request.op      = SDRAM_WRITE;
      apply_request.address = SDRAM_TABLE_BASE + 25'(apply_block);
      apply_request.data    = {1'b1, 5'b00000, apply_stripe, apply_slot};
    end else if (apply_state == APPLY_DROP) begin
      // minus one in the six-bit field
      apply_request.op      = SDRAM_ADD;
      apply_request.address = record_address(apply_old, 1'b1);
      apply_request.data    = COUNT_MASK;
      apply_request.mask    = COUNT_MASK;
    end else if (apply_state == APPLY_COUNT) begin
      apply_request.op      = SDRAM_ADD;
      apply_request.address = record_address(apply_stripe, 1'b1);
      apply_request.data    = 32'(apply_count) << 13;
      apply_request.mask    = COUNT_MASK;
    end

    scan_request         = '0;
    scan_request.op      = SDRAM_READ;
    scan_request.address = record_address(scan_stripe[19:0], scan_state == SCAN_READ_HIGH);
    scan_request.tag     = TAG_SCAN;

    ring_request = '0;
    if (ring_state == RING_READ_LOW || ring_state == RING_READ_HIGH) begin
      ring_request.op      = SDRAM_READ;
      ring_request.address = record_address(ring_stripe[19:0], ring_state == RING_READ_HIGH);
      ring_request.tag     = TAG_RING;
    end else if (ring_state == RING_STALE) begin
      ring_request.op      = SDRAM_WRITE;
      ring_request.address = SDRAM_SCRATCH_BASE + 25'(stale_count[19:0]);
      ring_request.data    = 32'(ring_stripe[19:0]);
    end else if (ring_state == RING_FREE) begin
      ring_request.op      = SDRAM_WRITE;
      ring_request.address = SDRAM_RING_BASE + 25'(free_stripes[19:0]);
      ring_request.data    = 32'(ring_stripe[19:0]);
    end else if (ring_state == RING_CLEAR_LOW || ring_state == RING_CLEAR_HIGH) begin
      ring_request.op      = SDRAM_WRITE;
      ring_request.address = record_address(ring_stripe[19:0], ring_state == RING_CLEAR_HIGH);
    end

    stale_request         = '0;
    stale_request.op      = SDRAM_READ;
    stale_request.address = SDRAM_SCRATCH_BASE + 25'(stale_index[19:0]);
    stale_request.tag     = TAG_STALE;
  end

  assign wanted_select[0] = want_clear;
  assign wanted_select[1] = want_record && !want_clear;
  assign wanted_select[2] = want_apply && !want_clear && !want_record;
  assign wanted_select[3] = want_scan && !want_clear && !want_record && !want_apply;
  assign wanted_select[4] = want_ring && !want_clear && !want_record && !want_apply && !want_scan;
  assign wanted_select[5] = want_stale && !want_clear && !want_record && !want_apply && !want_scan && !want_ring;

  assign wanted = ({$bits(sdram_request_t){wanted_select[0]}} & clear_request)  |
                  ({$bits(sdram_request_t){wanted_select[1]}} & record_request) |
                  ({$bits(sdram_request_t){wanted_select[2]}} & apply_request)  |
                  ({$bits(sdram_request_t){wanted_select[3]}} & scan_request)   |
                  ({$bits(sdram_request_t){wanted_select[4]}} & ring_request)   |
                  ({$bits(sdram_request_t){wanted_select[5]}} & stale_request);

  always_ff @(posedge clk)
    if (rst) begin
      req_valid <= 1'b0;
      req       <= '0;
    end else if (load) begin
      req_valid <= wanted_valid;
      req       <= wanted;
    end

  assign sent = req_valid && req_ready;

  // Responses
  // Responses are registered before they are routed by their tag, and
  // each comparison is registered before it steers a step.
  logic            answer_valid;
  logic            answer_error;
  /* verilator lint_off UNUSEDSIGNAL */
  sdram_response_t answer;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    answer_valid <= !rst && resp_valid;
    answer_error <= resp_error;
    answer       <= resp;
  end

  logic resp_scan;
  logic resp_apply;
  logic resp_ring;
  logic resp_stale;

  assign resp_scan  = answer_valid && answer.tag == TAG_SCAN;
  assign resp_apply = answer_valid && answer.tag == TAG_APPLY;
  assign resp_ring  = answer_valid && answer.tag == TAG_RING;
  assign resp_stale = answer_valid && answer.tag == TAG_STALE;

  /* verilator lint_off UNUSEDSIGNAL */
  record_word1_t response_record;
  table_entry_t  response_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [44:0]   scan_seq;
  logic [44:0]   apply_other_seq;
  logic [44:0]   ring_seq;

  assign response_record = record_word1_t'(answer.data);
  assign response_entry  = table_entry_t'(answer.data);
  assign scan_seq        = {response_record.seq_high, scan_low};
  assign apply_other_seq = {response_record.seq_high, apply_low};
  assign ring_seq        = {response_record.seq_high, ring_low};

  logic scan_wanted;
  logic apply_lower;
  logic ring_stale;
  logic ring_empty;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic        fetch_taken;
  logic        end_seen;
  logic        scan_finished;
  logic        apply_quiet;

  assign fetch_taken   = fetch_valid && fetch_ready;
  assign end_seen      = fetch_end_valid && fetch_end_dest == READ_TO_CORE;
  assign scan_finished = scan_state == SCAN_END && !fetch_valid && in_flight == '0 && id_again == '0;

  // No fetch is raised while three or more array members are closed to
  // reads, as in a mem reset, because the read path would answer it
  // unreadable at once. A fetch cut by the reset goes first when they open.
  assign fetching = !fetch_valid && array_readable && in_flight < 5'(FETCHES) &&
                    (state == REBUILD_PASS_ONE || state == REBUILD_PASS_TWO);
  assign again_go = fetching && again_any && again_hold == '0;
  assign fresh_go = fetching && !again_any && id_free != '0;
  assign apply_quiet   = apply_state == APPLY_IDLE && !ready_any;
  assign ready_pop     = apply_state == APPLY_IDLE && ready_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= REBUILD_WAIT;
      pass_two        <= 1'b0;
      member          <= '0;
      present_count   <= '0;
      sample_valid    <= 1'b0;
      sample_present  <= 1'b0;
      position        <= '0;
      last            <= '0;
      outstanding     <= '0;
      done            <= 1'b0;
      stripe_count    <= '0;
      free_stripes    <= '0;
      start_horizon   <= '0;
      highest_seq     <= '0;
      horizon_holders <= '0;
      stale_count     <= '0;
      stale_valid     <= 1'b0;
      stale_stripe    <= '0;
      fault           <= 1'b0;
      id_free         <= '1;
      id_good         <= '0;
      id_again        <= '0;
      again_hold      <= '0;
      in_flight       <= '0;
      fetch_valid     <= 1'b0;
      fetch_id        <= '0;
      fetch_stripe    <= '0;
      record_pending  <= '0;
      record_stripe   <= '0;
      record_low      <= '0;
      record_high     <= '0;
      scan_state      <= SCAN_FETCH;
      scan_stripe     <= '0;
      scan_low        <= '0;
      scan_got        <= 1'b0;
      apply_state     <= APPLY_IDLE;
      apply_id        <= '0;
      apply_slot      <= '0;
      apply_count     <= '0;
      apply_stripe    <= '0;
      apply_seq       <= '0;
      apply_block     <= '0;
      apply_old       <= '0;
      apply_low       <= '0;
      apply_got       <= 1'b0;
      apply_drop      <= 1'b0;
      apply_entry     <= '0;
      apply_lower     <= 1'b0;
      scan_wanted     <= 1'b0;
      ring_stale      <= 1'b0;
      ring_empty      <= 1'b0;
      ready_head      <= '0;
      ready_tail      <= '0;
      ring_state      <= RING_READ_LOW;
      ring_stripe     <= '0;
      ring_low        <= '0;
      ring_got        <= 1'b0;
      stale_index     <= '0;
      stale_reading   <= 1'b0;
      stale_asked     <= 1'b0;
    end else begin
      outstanding     <= outstanding + 5'(sent) - 5'(answer_valid);
      if (answer_valid && answer_error) fault <= 1'b1;

      // ----------------------------------------------------------------------
      // Fetches
      // ----------------------------------------------------------------------
      begin
        logic [IDS-1:0] free_next;
        logic [IDS-1:0] again_next;
        logic [4:0]     flight_next;
        free_next   = id_free;
        again_next  = id_again;
        flight_next = in_flight;

        // fetch_valid is low whenever a fetch is raised, so the take only
        // clears the flag and stays out of the slot and count updates
        if (fetch_taken) fetch_valid <= 1'b0;
        if (again_go) begin
          fetch_valid            <= 1'b1;
          fetch_id               <= again_id;
          fetch_stripe           <= id_stripe[again_id];
          id_good[again_id]      <= 1'b0;
          again_next[again_id]   = 1'b0;
          flight_next            = flight_next + 5'd1;
        end else if (fresh_go && scan_state == SCAN_FETCH && scan_stripe != stripe_count) begin
          fetch_valid            <= 1'b1;
          fetch_id               <= first_id;
          fetch_stripe           <= scan_stripe[19:0];
          id_stripe[first_id]    <= scan_stripe[19:0];
          id_tries[first_id]     <= '0;
          id_good[first_id]      <= 1'b0;
          free_next[first_id]    = 1'b0;
          flight_next            = flight_next + 5'd1;
        end

        // An unreadable end can be a mem reset, which cuts every read in
        // flight, so the page is fetched again. One that stays unreadable
        // raises the fault, because its entries would be missing from the
        // table and its stripe would be freed.
        if (end_seen && fetch_end_status != 2'd0) again_hold <= 8'd255;
        else if (again_hold != '0)                again_hold <= again_hold - 8'd1;

        if (end_seen) begin
          flight_next = flight_next - 5'd1;
          if (fetch_end_status != 2'd0 && id_tries[fetch_end_id] != FETCH_RETRIES) begin
            again_next[fetch_end_id] = 1'b1;
            id_tries[fetch_end_id]   <= id_tries[fetch_end_id] + 2'd1;
          end else begin
            // A second-pass region stays taken until it is applied
            if (!pass_two || fetch_end_status != 2'd0 || !id_good[fetch_end_id])
              free_next[fetch_end_id] = 1'b1;
            if (fetch_end_status != 2'd0 || (pass_two && !id_good[fetch_end_id])) fault <= 1'b1;
          end
        end

        if (apply_state == APPLY_FREE) free_next[apply_id] = 1'b1;

        if (!array_readable)
          for (int i = 0; i < IDS; i++) id_tries[i] <= '0;

        id_free   <= free_next;
        id_again  <= again_next;
        in_flight <= flight_next;
      end

      // ----------------------------------------------------------------------
      // Decoded summaries
      // ----------------------------------------------------------------------
      if (result_valid) begin
        id_good[result_id] <= result_good && pass_two &&
                              {3'b000, summary_seq[44:0]} <= start_horizon;
        id_seq[result_id]  <= summary_seq[44:0];
        if (result_good && !pass_two) begin
          if (record_pending != '0) fault <= 1'b1;
          record_pending <= 2'b11;
          record_stripe  <= id_stripe[result_id];
          record_low     <= summary_seq[31:0];
          record_high    <= {summary_mask & 13'(array_members), 6'd0, summary_seq[44:32]};
          if (summary_seq > highest_seq) highest_seq <= summary_seq;
          if (summary_horizon > start_horizon) begin
            start_horizon   <= summary_horizon;
            horizon_holders <= 2'd1;
          end else if (summary_horizon == start_horizon && horizon_holders != 2'd2) begin
            horizon_holders <= horizon_holders + 2'd1;
          end
        end
      end

      // low word first, then the high word
      if (taken_record) record_pending <= {1'b0, record_pending[1]};

      // ----------------------------------------------------------------------
      // Scan: the second pass reads each record before it fetches
      // ----------------------------------------------------------------------
      if (resp_scan && !scan_got) begin
        scan_low <= answer.data;
        scan_got <= 1'b1;
      end

      unique case (scan_state)
        // The low word can come back before the high read is taken
        SCAN_READ_LOW:
          if (taken_scan) begin
            scan_got   <= 1'b0;
            scan_state <= SCAN_READ_HIGH;
          end
        SCAN_READ_HIGH:
          if (taken_scan) scan_state <= SCAN_WAIT;
        SCAN_WAIT:
          if (resp_scan && scan_got) begin
            scan_wanted <= scan_seq != '0 && {3'b000, scan_seq} <= start_horizon;
            scan_state  <= SCAN_DECIDE;
          end
        SCAN_DECIDE:
          if (scan_wanted) begin
            scan_state <= SCAN_FETCH;
          end else begin
            scan_stripe <= scan_stripe + 21'd1;
            scan_state  <= scan_state_t'((scan_stripe + 21'd1 == stripe_count) ? SCAN_END : SCAN_READ_LOW);
          end
        SCAN_FETCH:
          if (scan_stripe == stripe_count) begin
            scan_state <= SCAN_END;
          end else if (fresh_go) begin
            scan_stripe <= scan_stripe + 21'd1;
            if (pass_two) scan_state <= scan_state_t'((scan_stripe + 21'd1 == stripe_count) ? SCAN_END : SCAN_READ_LOW);
          end
        default: ;
      endcase

      // ----------------------------------------------------------------------
      // Apply: one entry at a time, so a later entry of the same block
      // always reads the table after the earlier one wrote it
      // ----------------------------------------------------------------------
      begin
        logic next_slot;
        next_slot = 1'b0;

        if (resp_apply && !apply_got &&
            (apply_state == APPLY_SEQ_HIGH || apply_state == APPLY_SEQ_WAIT)) begin
          apply_low <= answer.data;
          apply_got <= 1'b1;
        end

        unique case (apply_state)
          APPLY_IDLE:
            if (ready_any) begin
              apply_id     <= ready_queue[ready_head[3:0]];
              apply_stripe <= id_stripe[ready_queue[ready_head[3:0]]];
              apply_seq    <= id_seq[ready_queue[ready_head[3:0]]];
              apply_slot   <= '0;
              apply_count  <= '0;
              apply_state  <= APPLY_FETCH;
            end

          APPLY_FETCH:
            apply_state <= APPLY_LATCH;

          // block RAM output registered before it is decoded
          APPLY_LATCH: begin
            apply_entry <= apply_read;
            apply_state <= APPLY_ENTRY;
          end

          APPLY_ENTRY:
            if (apply_entry[31] && (apply_entry[30:29] == ENTRY_HOST ||
                                    apply_entry[30:29] == ENTRY_RELOCATION)) begin
              apply_block <= apply_entry[24:0];
              apply_state <= APPLY_TABLE;
            end else begin
              next_slot = 1'b1;
            end

          APPLY_TABLE:
            if (taken_apply) apply_state <= APPLY_TABLE_WAIT;

          APPLY_TABLE_WAIT:
            if (resp_apply) begin
              apply_old  <= response_entry.stripe;
              apply_drop <= 1'b0;
              if (!response_entry.mapped) begin
                apply_state <= APPLY_WRITE;
              end else if (response_entry.stripe == apply_stripe) begin
                // same stripe, so not a higher sequence number
                next_slot = 1'b1;
              end else begin
                apply_state <= APPLY_SEQ_LOW;
              end
            end

          APPLY_SEQ_LOW:
            if (taken_apply) begin
              apply_got   <= 1'b0;
              apply_state <= APPLY_SEQ_HIGH;
            end

          APPLY_SEQ_HIGH:
            if (taken_apply) apply_state <= APPLY_SEQ_WAIT;

          APPLY_SEQ_WAIT:
            if (resp_apply && apply_got) begin
              apply_lower <= apply_other_seq < apply_seq;
              apply_state <= APPLY_DECIDE;
            end

          APPLY_DECIDE:
            if (apply_lower) begin
              apply_drop  <= 1'b1;
              apply_state <= APPLY_WRITE;
            end else begin
              next_slot = 1'b1;
            end

          APPLY_WRITE:
            if (taken_apply) begin
              apply_count <= apply_count + 6'd1;
              if (apply_drop) apply_state <= APPLY_DROP;
              else            next_slot = 1'b1;
            end

          APPLY_DROP:
            if (taken_apply) next_slot = 1'b1;

          APPLY_COUNT:
            if (taken_apply) apply_state <= APPLY_FREE;

          default:
            apply_state <= APPLY_IDLE;
        endcase

        if (next_slot) begin
          apply_slot <= apply_slot + 6'd1;
          if (apply_slot == 6'(BLOCK_SLOTS - 1))
            apply_state <= apply_state_t'((apply_count != '0 || apply_state == APPLY_WRITE) ? APPLY_COUNT : APPLY_FREE);
          else
            apply_state <= APPLY_FETCH;
        end
      end

      if (ready_pop) ready_head <= ready_head + 5'd1;
      if (ready_push) ready_tail <= ready_tail + 5'd1;

      // ----------------------------------------------------------------------
      // Ring and stale list
      // ----------------------------------------------------------------------
      if (state == REBUILD_RING) begin
        logic ring_next;
        ring_next = 1'b0;

        if (resp_ring && !ring_got) begin
          ring_low <= answer.data;
          ring_got <= 1'b1;
        end

        unique case (ring_state)
          RING_READ_LOW:
            if (taken_ring) begin
              ring_got   <= 1'b0;
              ring_state <= RING_READ_HIGH;
            end
          RING_READ_HIGH:
            if (taken_ring) ring_state <= RING_WAIT;
          RING_WAIT:
            if (resp_ring && ring_got) begin
              ring_stale <= {3'b000, ring_seq} > start_horizon;
              ring_empty <= response_record.valid_count == '0;
              ring_state <= RING_DECIDE;
            end
          RING_DECIDE:
            if (ring_stale)      ring_state <= RING_STALE;
            else if (ring_empty) ring_state <= RING_FREE;
            else                 ring_next = 1'b1;
          // a stale record is cleared, the engine writes it again at the reseal
          RING_STALE:
            if (taken_ring) begin
              stale_count <= stale_count + 21'd1;
              ring_state  <= RING_CLEAR_LOW;
            end
          RING_FREE:
            if (taken_ring) begin
              free_stripes <= free_stripes + 21'd1;
              ring_next = 1'b1;
            end
          RING_CLEAR_LOW:
            if (taken_ring) ring_state <= RING_CLEAR_HIGH;
          RING_CLEAR_HIGH:
            if (taken_ring) ring_next = 1'b1;
          default: ;
        endcase

        if (ring_next) begin
          ring_stripe <= ring_stripe + 21'd1;
          ring_state  <= ring_state_t'((ring_stripe + 21'd1 == stripe_count) ? RING_END : RING_READ_LOW);
        end
      end

      // ----------------------------------------------------------------------
      // Stale stripes, one at a time to the engine
      // ----------------------------------------------------------------------
      if (stale_take && stale_valid) begin
        stale_valid <= 1'b0;
        stale_index <= stale_index + 21'd1;
      end
      if (state == REBUILD_DONE && !stale_valid && !stale_reading && !stale_asked &&
          !(stale_take && stale_valid) && stale_index != stale_count)
        stale_reading <= 1'b1;
      if (taken_stale) begin
        stale_reading <= 1'b0;
        stale_asked   <= 1'b1;
      end
      if (resp_stale) begin
        stale_asked  <= 1'b0;
        stale_valid  <= 1'b1;
        stale_stripe <= answer.data[19:0];
      end

      // ----------------------------------------------------------------------
      // Main steps
      // ----------------------------------------------------------------------
      unique case (state)
        REBUILD_WAIT:
          if (table_up && array_ready) begin
            member        <= '0;
            present_count <= '0;
            sample_valid  <= 1'b0;
            state         <= REBUILD_SIZE;
          end

        // usable members of the array, and the stripe count of its record
        REBUILD_SIZE: begin
          sample_valid   <= member < 4'(ARRAY_MEMBERS);
          sample_present <= array_members[member];
          if (member != 4'(ARRAY_MEMBERS)) member <= member + 4'd1;
          if (sample_valid && sample_present) present_count <= present_count + 4'd1;
          if (!sample_valid && member == 4'(ARRAY_MEMBERS)) begin
            if (present_count < 4'(MINIMUM_MEMBERS) || array_stripes < MINIMUM_STRIPES) begin
              state <= REBUILD_WAIT;
            end else begin
              position <= '0;
              last     <= 25'(LOGICAL_BLOCKS - 1);
              state    <= REBUILD_TABLE;
            end
          end
        end

        // The SDRAM is not trusted after a power cut
        REBUILD_TABLE:
          if (taken_clear) begin
            position <= position + 25'd1;
            if (position == last) begin
              position     <= '0;
              last         <= {3'b000, array_stripes - 21'd1, 1'b1};
              stripe_count <= array_stripes;
              state        <= REBUILD_RECORDS;
            end
          end

        REBUILD_RECORDS:
          if (taken_clear) begin
            position <= position + 25'd1;
            if (position == last) begin
              scan_stripe <= '0;
              scan_state  <= SCAN_FETCH;
              state       <= REBUILD_PASS_ONE;
            end
          end

        // Pass one: keep, record, find H and M
        REBUILD_PASS_ONE:
          if (scan_finished && !result_valid && record_pending == '0) begin
            pass_two    <= 1'b1;
            scan_stripe <= '0;
            scan_state  <= SCAN_READ_LOW;
            state       <= REBUILD_PASS_TWO;
          end

        // Pass two: apply every kept stripe up to H
        REBUILD_PASS_TWO:
          if (scan_finished && apply_quiet && !result_valid) begin
            ring_stripe <= '0;
            ring_state  <= RING_READ_LOW;
            state       <= REBUILD_RING;
          end

        REBUILD_RING:
          if (ring_state == RING_END) state <= REBUILD_DRAIN;

        REBUILD_DRAIN:
          if (outstanding == '0 && !req_valid && !resp_valid) begin
            done  <= 1'b1;
            state <= REBUILD_DONE;
          end

        default: ;
      endcase
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(answer_valid && answer.tag != TAG_NONE && !resp_scan && !resp_apply && !resp_ring &&
                !resp_stale))
        else $error("rebuild response with an unknown tag");
      assert (!(result_valid && result_good && !pass_two && record_pending != '0))
        else $error("rebuild summary result while its records were still pending");
    end
`endif

endmodule
