// ============================================================================
// commit_engine.sv : placement order, seal, retirement and completion
// ============================================================================

module commit_engine
  import raid_pkg::*;
#(
  parameter int MEMBERS            = 13,
  // Same name as the package size, which it overrides for small tests
  /* verilator lint_off VARHIDDEN */
  parameter int LOGICAL_BLOCKS     = 29_360_128,
  /* verilator lint_on VARHIDDEN */
  parameter int CLOCK_KHZ          = 93_750,
  parameter int CARRIER_RESERVE    = 2,
  parameter int RELOCATION_RESERVE = 3,
  parameter int INDEX_BITS         = 10,
  parameter int FREE_QUEUE_BITS    = 10
) (
  input  logic                             clk,
  input  logic                             rst,

  // Placement
  input  logic                             place_valid,
  output logic                             place_ready,
  output logic                             place_taken,
  input  entry_kind_t                      place_kind,
  input  block_t                           place_block,
  input  logic [31:0]                      place_tag,
  input  logic [31:0]                      place_source,
  input  logic [1:0]                       place_accumulator,
  input  logic [5:0]                       place_slot,
  output logic                             result_valid,
  output logic                             result_placed,
  output logic                             result_seal,
  output logic                             writes_refused,

  // Summary port
  input  logic                             summary_read,
  input  logic [1:0]                       summary_accumulator,
  input  logic [5:0]                       summary_slot,
  output logic [31:0]                      summary_entry,
  output stripe_t                          summary_stripe,
  output seq_t                             summary_seq,
  output seq_t                             summary_horizon,
  output logic [12:0]                      summary_mask,
  output logic [1:0]                       summary_kind,

  // Open stripes
  output logic [ACCUMULATORS-1:0]          stripe_open,
  output stripe_t [ACCUMULATORS-1:0]       stripe_index,
  output logic [ACCUMULATORS-1:0][3:0]     stripe_handle,
  output logic [ACCUMULATORS-1:0]          stripe_host,
  output logic [ACCUMULATORS-1:0][12:0]    stripe_mask,
  output logic [ACCUMULATORS-1:0]          stripe_pad,
  input  logic [ACCUMULATORS-1:0]          stripe_retired,

  // Durability, by member
  input  logic                             durable_valid,
  input  logic [3:0]                       durable_handle,
  input  logic [3:0]                       durable_member,
  input  logic                             durable_last,
  input  logic                             durable_error,

  // Read lookup
  input  logic                             lookup_valid,
  output logic                             lookup_ready,
  input  block_t                           lookup_block,
  input  logic [3:0]                       lookup_id,
  output logic                             lookup_done,
  output logic [31:0]                      lookup_entry,
  output logic [3:0]                       lookup_done_id,
  output logic                             lookup_error,
  input  logic                             read_release,
  input  logic [3:0]                       release_id,

  // Completion and control
  output logic [31:0]                      completed_tag,
  output logic                             completed_change,
  input  logic                             flush_request,
  output logic                             flush_done,
  input  logic [15:0]                      flush_time_us,
  input  logic [31:0]                      accepted_tag,
  input  logic                             accepted_valid,
  input  logic                             resume_valid,
  input  logic [31:0]                      resume_tag,
  input  logic                             power_fail,

  // Status
  output logic                             host_stall,
  output seq_t                             horizon,
  output seq_t                             acknowledged,
  output seq_t                             next_seq,
  output logic [20:0]                      free_count,
  output logic                             internal_error,
  output logic                             startup_done,
  output logic [7:0]                       events,

  // Membership
  input  logic                             array_ready,
  input  logic                             array_valid,
  input  logic [12:0]                      array_members,
  input  logic [MEMBERS-1:0]               member_usable,
  input  logic [20:0]                      array_stripes,
  // Fewer than three array members are closed to reads
  input  logic                             array_readable,

  // Table arbiter
  output logic [3:0]                       sdram_req_valid,
  input  logic [3:0]                       sdram_req_ready,
  output sdram_request_t                   sdram_req [4],
  input  logic [3:0]                       sdram_resp_valid,
  input  sdram_response_t                  sdram_resp [4],
  input  logic [3:0]                       sdram_resp_error,
  input  logic                             table_up,

  // Summary fetches of the start-up rebuild
  output logic                             fetch_valid,
  input  logic                             fetch_ready,
  output logic [3:0]                       fetch_id,
  output stripe_t                          fetch_stripe,
  input  logic                             fetch_beat_valid,
  input  read_dest_t                       fetch_beat_dest,
  input  logic [3:0]                       fetch_beat_id,
  input  logic [8:0]                       fetch_beat_word,
  input  logic [71:0]                      fetch_beat_data,
  input  logic                             fetch_end_valid,
  input  read_dest_t                       fetch_end_dest,
  input  logic [3:0]                       fetch_end_id,
  input  logic [1:0]                       fetch_end_status
);

  localparam int HANDLES        = 16;
  localparam int SEALED_LIMIT   = 16;
  localparam int READ_SLOTS     = 16;
  localparam int DEFAULT_FLUSH  = 1000;
  localparam logic [12:0] ARRAY_MASK = 13'((1 << ARRAY_MEMBERS) - 1);

  typedef logic [3:0] handle_t;

  typedef enum logic [1:0] {
    HANDLE_FREE,
    HANDLE_OPEN,
    HANDLE_SEALED,
    HANDLE_RETIRED
  } handle_state_t;

  typedef enum logic [2:0] {
    PHASE_FORMAT,
    PHASE_CARRIER,
    PHASE_CARRIER_WAIT,
    PHASE_RESEAL,
    PHASE_RESEAL_WAIT,
    PHASE_FINAL,
    PHASE_FINAL_WAIT,
    PHASE_RUN
  } phase_t;

  typedef enum logic [4:0] {
    MAIN_IDLE,
    MAIN_HOST_LOOKUP,
    MAIN_HOST_FIND,
    MAIN_HOST_KILL,
    MAIN_HOST_TAG,
    MAIN_MOVE_TABLE,
    MAIN_MOVE_FIND,
    MAIN_INDEX_WRITE,
    MAIN_ENTRY,
    MAIN_RETIRE_READ,
    MAIN_RETIRE_FETCH,
    MAIN_RETIRE_EVALUATE,
    MAIN_RETIRE_TABLE,
    MAIN_RETIRE_COUNT,
    MAIN_RETIRE_FIND,
    MAIN_RETIRE_INDEX,
    MAIN_RETIRE_RECORD_LOW,
    MAIN_RETIRE_RECORD_HIGH
  } main_state_t;

  function automatic logic tag_older(input logic [31:0] a, input logic [31:0] b);
    return $signed(a - b) < 0;
  endfunction

  // Added as a tree of nibble counts, so synthesis does not build a
  // sixteen-stage carry chain
  function automatic logic [4:0] popcount_handles(input logic [15:0] bits);
    logic [2:0] nibble [4];
    for (int n = 0; n < 4; n++)
      nibble[n] = {2'b00, bits[4*n]} + {2'b00, bits[4*n+1]} + {2'b00, bits[4*n+2]} + {2'b00, bits[4*n+3]};
    return ({2'b00, nibble[0]} + {2'b00, nibble[1]}) + ({2'b00, nibble[2]} + {2'b00, nibble[3]});
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================
  phase_t                          phase;
  main_state_t                     main_state;
  logic                            power_failed;
  logic                            fault;
  logic                            fault_event;
  logic                            stopped;
  logic                            table_seen;

  // Stripes in flight, by handle
  handle_state_t [HANDLES-1:0]     handle_state;
  logic [HANDLES-1:0]              handle_blocks;
  logic [HANDLES-1:0]              handle_host;
  logic [HANDLES-1:0]              handle_tagged;
  logic [HANDLES-1:0]              handle_swapped;
  logic [HANDLES-1:0][11:0]        handle_complete;

  // Distributed RAM fields, one writer each
  stripe_t                         handle_stripe  [HANDLES];
  seq_t                            handle_seq     [HANDLES];
  seq_t                            handle_horizon [HANDLES];
  logic [12:0]                     handle_mask    [HANDLES];
  logic [1:0]                      handle_kind    [HANDLES];
  logic [31:0]                     handle_tag     [HANDLES];

  initial
    for (int h = 0; h < HANDLES; h++) begin
      handle_stripe[h]  = '0;
      handle_seq[h]     = '0;
      handle_horizon[h] = '0;
      handle_mask[h]    = '0;
      handle_kind[h]    = '0;
      handle_tag[h]     = '0;
    end

  // Accumulators
  logic [ACCUMULATORS-1:0]         accumulator_open;
  logic [ACCUMULATORS-1:0][5:0]    accumulator_placed;
  logic [ACCUMULATORS-1:0]         accumulator_filled;
  logic [ACCUMULATORS-1:0]         accumulator_host;
  handle_t [ACCUMULATORS-1:0]      accumulator_handle;
  stripe_t [ACCUMULATORS-1:0]      accumulator_stripe;
  logic [ACCUMULATORS-1:0][12:0]   accumulator_mask;
  logic [ACCUMULATORS-1:0]         accumulator_pad;
  logic [ACCUMULATORS-1:0]         accumulator_owed;
  logic [ACCUMULATORS-1:0]         accumulator_swap_wait;
  handle_t [ACCUMULATORS-1:0]      accumulator_summary;

  // Sealed and retired stripes in sequence order
  handle_t [HANDLES-1:0]           order;
  logic [4:0]                      seal_pointer;
  logic [4:0]                      retire_pointer;
  logic [4:0]                      release_pointer;

  // Flush timer
  logic [17:0]                     tick_phase;
  logic                            tick;
  logic [15:0]                     timer_us;
  logic [15:0]                     flush_limit;
  logic                            flush_timer_expired;

  // Seal due with the placement in progress
  logic                            pending_seal;

  // Retirement in progress
  logic                            retire_active;
  logic                            raise_acknowledged;

  // Flush and carrier
  logic                            flush_event;
  logic                            flush_pending;
  logic [16:0]                     flush_owed;
  logic                            carrier_busy;
  logic [1:0]                      carrier_accumulator;
  handle_t                         startup_handle;
  stripe_t                         startup_stripe;
  logic                            startup_keep;
  logic                            startup_carrier_sealed;
  seq_t                            startup_horizon;
  logic [20:0]                     reseals_left;

  // Test-only switches that restore the start-up rules as they stood before
  // review rows R4 (no reseal of stale stripes) and R13 (a reseal records
  // the commit horizon). They exist in simulation only.
  logic            rule_skip_reseal;
  logic            rule_reseal_horizon;
`ifdef SYNTHESIS
  assign rule_skip_reseal    = 1'b0;
  assign rule_reseal_horizon = 1'b0;
`else
  bit skip_reseal_switch;
  bit reseal_horizon_switch;

  initial begin
    skip_reseal_switch    = $test$plusargs("rebuild_skip_reseal");
    reseal_horizon_switch = $test$plusargs("rebuild_reseal_horizon");
  end

  assign rule_skip_reseal    = skip_reseal_switch;
  assign rule_reseal_horizon = reseal_horizon_switch;
`endif

  // ==========================================================================
  // Submodule signals
  // ==========================================================================
  logic            index_ready;
  logic            index_lookup;
  block_t          index_lookup_block;
  logic            index_write;
  logic [3:0]      index_write_count;
  handle_t         index_write_handle;
  logic [5:0]      index_write_slot;
  logic            index_write_relocation;
  logic            index_remove;
  logic            index_done;
  logic            index_found;
  logic [3:0]      index_count;
  handle_t         index_handle;
  logic [5:0]      index_slot;
  logic            index_relocation;
  logic            index_overflow;

  logic            entry_write;
  logic [9:0]      entry_write_address;
  summary_entry_t  entry_write_data;
  logic            entry_read;
  logic [9:0]      entry_read_address;
  // Zero fields of the stored words are never read
  /* verilator lint_off UNUSEDSIGNAL */
  summary_entry_t  entry_read_data;
  summary_entry_t  retire_entry_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]     retire_source_read;
  logic            source_write;
  logic [31:0]     source_read_data;
  logic [31:0]     summary_read_data;

  logic            queue_push;
  stripe_t         queue_push_stripe;
  logic [15:0]     queue_push_key;
  logic            queue_valid;
  stripe_t         queue_stripe;
  logic [15:0]     queue_key;
  logic            queue_pop;
  logic            queue_overflow;

  logic            open_request;
  logic            open_carrier;
  logic            open_grant;
  stripe_t         open_stripe;
  logic            open_relocation;
  logic [1:0]      open_accumulator;
  logic            free_valid;
  logic            free_ready;
  logic            allocator_fault;

  logic            format_done;
  logic            format_fault;
  logic            format_loaded;
  logic [20:0]     rebuild_free;
  seq_t            rebuild_horizon;
  seq_t            rebuild_highest;
  logic [1:0]      rebuild_holders;
  logic [20:0]     rebuild_stale;
  logic            stale_valid;
  stripe_t         stale_stripe;
  logic            stale_take;

  // ==========================================================================
  // Table arbiter port 0: retirement and move checks
  // ==========================================================================
  // One request at a time, held in a register until the arbiter takes it,
  // and its response is awaited before the next one.
  logic            table_valid;
  sdram_request_t  table_request;
  logic            table_response;
  logic            table_error;
  /* verilator lint_off UNUSEDSIGNAL */
  sdram_response_t table_answer;
  /* verilator lint_on UNUSEDSIGNAL */

  assign table_response = sdram_resp_valid[0];
  assign table_error    = sdram_resp_error[0];
  assign table_answer   = sdram_resp[0];

  function automatic sdram_request_t table_read(input block_t block);
    sdram_request_t request;
    request         = '0;
    request.op      = SDRAM_READ;
    request.address = SDRAM_TABLE_BASE + 25'(block);
    return request;
  endfunction

  // ==========================================================================
  // Derived conditions
  // ==========================================================================
  // An SDRAM reset or a dropped request leaves the table untrusted
  assign fault_event = (table_seen && !table_up) || |(sdram_resp_valid & sdram_resp_error) ||
                       allocator_fault || format_fault;
  assign stopped     = power_failed || power_fail || fault;

  logic [HANDLES-1:0] handle_is_free;
  logic [HANDLES-1:0] handle_is_open;
  logic               free_any;
  logic               free_two;
  handle_t            first_free_handle;

  always_comb begin
    first_free_handle = '0;
    for (int h = HANDLES - 1; h >= 0; h--) begin
      handle_is_free[h]    = handle_state[h] == HANDLE_FREE;
      handle_is_open[h]    = handle_state[h] == HANDLE_OPEN;
      if (handle_is_free[h]) first_free_handle = handle_t'(h);
    end
    // at least two free: the set stays nonzero once its lowest bit is cleared,
    // which avoids a sixteen-stage adder chain
    free_any = |handle_is_free;
    free_two = |(handle_is_free & (handle_is_free - 1'b1));
  end

  // Reserve: free stripes and carriers not yet acknowledged, registered.
  // The threshold is compared before the register rather than after it, so
  // host_now keeps the timing of the sum but leaves the flop with no logic
  // in front of stripe_host and host_stall.
  //
  // For the host test the open stripes without blocks count as well, all
  // but the one that would take the block. Stripes are granted ahead of
  // their first block, so without them every stripe freed by a move is
  // granted again at once and the stall never lifts. The carriers enter
  // host_spare from their register to keep the handle popcount off the
  // adder, and the free count is delayed by the same cycle, so a carrier
  // released as its stripe reaches the ring is never counted twice.
  logic [4:0]  carriers_now;
  logic [4:0]  carriers_waiting;
  logic [20:0] free_held;
  logic [1:0]  open_spare;
  logic [4:0]  host_spare;
  logic        host_now;

  assign carriers_now = popcount_handles(~handle_is_free & ~handle_is_open & ~handle_blocks);

  always_comb
    unique case (accumulator_open & ~accumulator_filled)
      3'b011, 3'b101, 3'b110: open_spare = 2'd1;
      3'b111:                 open_spare = 2'd2;
      default:                open_spare = 2'd0;
    endcase

  always_ff @(posedge clk)
    if (rst) begin
      carriers_waiting <= '0;
      free_held        <= '0;
      host_spare       <= '0;
      host_now         <= 1'b0;
    end else begin
      carriers_waiting <= carriers_now;
      free_held        <= free_count;
      host_spare       <= carriers_waiting + 5'(open_spare);
      host_now         <= {1'b0, free_held} + 22'(host_spare) >=
                          22'(CARRIER_RESERVE + RELOCATION_RESERVE);
    end

  // Head of the sealed stripes and its commit condition
  handle_t head_handle;
  logic    head_sealed;
  logic    head_committed;
  logic    running;

  // The head handle is taken from a register. The member check reads the
  // table at that register, so both are trusted only when neither pointer
  // moved in the two cycles before.
  handle_t head_register;
  logic    head_settled;
  logic    head_fresh;
  logic    sealing_now;
  logic    retiring_now;

  assign sealing_now  = main_state == MAIN_ENTRY && pending_seal;
  assign retiring_now = main_state == MAIN_RETIRE_RECORD_HIGH && table_response;

  // A stripe commits on the members of the durable membership set only.
  // Each of them must be in its mask, be usable and have reported the last
  // page of its chunk durable. A member that failed after the stripe opened
  // therefore holds the stripe until a generation without it is durable.
  handle_t     head_next;
  logic [11:0] head_members;
  logic        head_members_ready;

  assign head_next    = order[retire_pointer[3:0]];
  assign head_members = handle_mask[head_register][11:0] & handle_complete[head_register] &
                        member_usable[11:0];

  always_ff @(posedge clk)
    if (rst) begin
      head_register      <= '0;
      head_settled       <= 1'b0;
      head_fresh         <= 1'b0;
      head_members_ready <= 1'b0;
    end else begin
      head_register      <= head_next;
      head_settled       <= !sealing_now && !retiring_now;
      head_fresh         <= head_settled && !sealing_now && !retiring_now;
      head_members_ready <= array_valid && (array_members[11:0] & ~head_members) == '0;
    end

  assign head_handle    = head_register;
  assign head_sealed    = seal_pointer != retire_pointer;
  assign head_committed = head_fresh && head_sealed && handle_state[head_handle] == HANDLE_SEALED &&
                          handle_swapped[head_handle] && head_members_ready;
  assign running        = phase == PHASE_RUN;

  // Retired stripes leave the table once acknowledged. The comparison is
  // registered and dropped for one cycle after each release, because the
  // pointer has moved by then.
  handle_t release_handle;
  logic    release_now;
  seq_t    release_seq;
  logic    release_ready;
  logic [1:0] release_hold;

  assign release_handle = order[release_pointer[3:0]];

  always_ff @(posedge clk)
    if (rst) begin
      release_seq   <= '0;
      release_ready <= 1'b0;
      release_hold  <= '0;
    end else begin
      release_seq   <= handle_seq[release_handle];
      release_ready <= release_pointer != retire_pointer;
      release_hold  <= release_now ? 2'd3 : {1'b0, release_hold[1]};
    end

  // Accumulators without a stripe, and open ones with or without blocks
  logic [ACCUMULATORS-1:0] accumulator_idle;
  logic [ACCUMULATORS-1:0] accumulator_blocks;
  logic [ACCUMULATORS-1:0] accumulator_empty;
  logic [1:0]              first_idle;
  logic [1:0]              first_empty;

  always_comb begin
    first_idle  = '0;
    first_empty = '0;
    for (int a = ACCUMULATORS - 1; a >= 0; a--) begin
      accumulator_idle[a]   = !accumulator_open[a] && !accumulator_swap_wait[a];
      accumulator_blocks[a] = accumulator_open[a] && handle_blocks[accumulator_handle[a]];
      accumulator_empty[a]  = accumulator_open[a] && !handle_blocks[accumulator_handle[a]] &&
                              !accumulator_pad[a];
      if (accumulator_idle[a])  first_idle  = 2'(a);
      if (accumulator_empty[a]) first_empty = 2'(a);
    end
  end

  // Flush step 2: the horizon has reached the highest sealed stripe and no
  // padded data stripe is still filling.
  logic flush_settled;
  logic carrier_wanted;
  logic counting;
  logic host_counting;
  logic padding;

  // A retired data stripe is unacknowledged while its sequence number lies
  // above A. The flag is kept at retirement, because an acknowledged handle
  // stays in the table for a few cycles until its release, and a flush
  // pending from a timer expiry during the carrier's flight would take it
  // for waiting data and seal a second carrier.
  logic        data_waiting;
  logic        data_covered;
  logic [15:0] data_key;

  assign padding        = |(accumulator_pad & accumulator_blocks);
  assign flush_settled  = running && flush_pending && !carrier_busy && !head_sealed && !padding;
  assign carrier_wanted = flush_settled && data_waiting && !power_failed;
  assign counting       = |(~handle_is_free & handle_blocks);
  assign host_counting  = |(~handle_is_free & handle_host);

  // Open-stripe requests
  logic startup_carrier;
  logic open_wanted;
  logic carrier_open;

  logic reseal_due;
  logic in_place;

  assign reseal_due      = phase == PHASE_RESEAL && stale_valid && reseals_left != '0;

  // Registered, because a grant follows a settled idle cycle, and the
  // registered open decision of the first cycle in a new phase still
  // belongs to the old one.
  always_ff @(posedge clk)
    if (rst) in_place <= 1'b0;
    else     in_place <= phase == PHASE_RESEAL || phase == PHASE_FINAL;

  assign startup_carrier = phase == PHASE_CARRIER || phase == PHASE_FINAL || reseal_due;
  assign carrier_open    = startup_carrier || (carrier_wanted && accumulator_empty == '0);
  assign open_wanted     = !power_failed && !fault && |accumulator_idle &&
                           (carrier_open ? free_any : running && free_two);

  // --------------------------------------------------------------------------
  // Idle decisions
  // --------------------------------------------------------------------------
  // Every choice made in the idle state is taken from registers computed in
  // the cycle before. A choice is trusted only after a cycle in which the
  // main sequence stayed idle and changed nothing, so no register is stale.
  // Changes from outside (releases, durable reports, swaps) only make a
  // choice possible later, never wrong.
  logic    settled;
  logic    idle_action;
  logic    decide_open;
  logic    decide_carrier;
  logic    decide_mark;
  logic    decide_retire;
  logic    decide_release;
  handle_t release_target;
  handle_t decide_handle;
  logic [HANDLES-1:0] decide_handle_bit;
  logic [1:0] decide_accumulator;
  logic [1:0] decide_empty;

  always_ff @(posedge clk)
    if (rst) begin
      settled            <= 1'b0;
      decide_open        <= 1'b0;
      decide_carrier     <= 1'b0;
      decide_mark        <= 1'b0;
      decide_retire      <= 1'b0;
      decide_release     <= 1'b0;
      release_target     <= '0;
      decide_handle      <= '0;
      decide_handle_bit  <= HANDLES'(1);
      decide_accumulator <= '0;
      decide_empty       <= '0;
    end else begin
      settled            <= main_state == MAIN_IDLE && !idle_action;
      decide_open        <= open_wanted;
      decide_carrier     <= carrier_open;
      decide_mark        <= carrier_wanted && accumulator_empty != '0;
      decide_retire      <= !power_failed && !fault && (retire_active || head_committed);
      decide_release     <= release_ready && release_hold == '0 && !release_now &&
                            release_seq <= acknowledged;
      release_target     <= release_handle;
      decide_handle      <= first_free_handle;
      decide_handle_bit  <= HANDLES'(1) << first_free_handle;
      decide_accumulator <= first_idle;
      decide_empty       <= first_empty;
    end

  assign release_now      = decide_release;
  // Start-up steps 9 and 10 seal in place, over a stale stripe or over the
  // stripe kept for step 10, so they take no stripe from the allocator.
  logic    reuse_grant;
  logic    grant;
  stripe_t grant_stripe;

  // settled is only set in the idle state, so the state is not decoded here.
  // A grant goes ahead of a placement, which place_ready holds off for that
  // cycle, so place_valid stays out of the grant.
  assign open_request     = settled && decide_open && !flush_event && !in_place;
  assign reuse_grant      = settled && decide_open && !flush_event && in_place;
  assign grant            = open_grant || reuse_grant;
  // in_place selects the stripe, not reuse_grant, to keep the grant off the
  // stripe registers' data. Both agree in every cycle with a grant.
  assign grant_stripe     = !in_place ? open_stripe :
                            (phase == PHASE_RESEAL) ? stale_stripe : startup_stripe;
  assign stale_take       = reuse_grant && phase == PHASE_RESEAL;
  assign open_carrier     = decide_carrier;
  assign open_accumulator = decide_accumulator;

  // No placement is taken after power fail or an SDRAM fault. The placer
  // then hands every host write back to the link unplaced, so the reads,
  // register accesses and flushes queued behind it keep moving.
  logic accepting;

  always_ff @(posedge clk)
    if (rst) accepting <= 1'b0;
    else     accepting <= phase != PHASE_FORMAT && !power_failed && !power_fail && !fault;

  assign place_ready    = main_state == MAIN_IDLE && index_ready && accepting && !grant;
  assign writes_refused = stopped;

  // The placer learns of a take one cycle late from this register, because
  // place_ready follows the grant through the allocator and is too slow to
  // steer the placer in the same cycle. Every take leaves the idle state,
  // so the proposal still shown in the next cycle is never taken twice.
  always_ff @(posedge clk)
    if (rst) place_taken <= 1'b0;
    else     place_taken <= place_valid && place_ready;

  // ==========================================================================
  // Placement context
  // ==========================================================================
  entry_kind_t pending_kind;
  block_t      pending_block;
  logic [31:0] pending_tag;
  logic [31:0] pending_source;
  logic [1:0]  pending_accumulator;
  logic [5:0]  pending_slot;
  handle_t     pending_handle;
  logic        pending_live;

  logic        kill;
  logic [31:0] own_tag;
  logic [31:0] killed_tag;
  logic        killed_tagged;
  logic        pending_blocks;
  logic        kill_pending;

  assign kill = index_found && handle_state[index_handle] == HANDLE_OPEN;

  // ==========================================================================
  // Retirement context
  // ==========================================================================
  handle_t     retire_handle;
  logic [5:0]  retire_slot;
  logic [5:0]  retire_count;
  block_t      retire_block;
  logic        retire_relocation;
  stripe_t     retire_old_stripe;
  stripe_t     retire_stripe;
  seq_t        retire_seq;

  assign retire_stripe = handle_stripe[retire_handle];
  assign retire_seq    = handle_seq[retire_handle];

  table_entry_t   retire_entry;
  record_word1_t  retire_record;
  /* verilator lint_off UNUSEDSIGNAL */
  table_entry_t   old_entry;
  record_word1_t  old_record;
  /* verilator lint_on UNUSEDSIGNAL */

  assign retire_entry  = {1'b1, 5'b00000, retire_stripe, retire_slot};
  assign old_entry     = table_entry_t'(table_answer.data);
  assign retire_record = {handle_mask[retire_handle] & array_members, retire_count, retire_seq[44:32]};
  assign old_record    = record_word1_t'(table_answer.data);

  // ==========================================================================
  // Block RAM ports
  // ==========================================================================
  always_comb begin
    entry_write         = 1'b0;
    entry_write_address = {pending_handle, pending_slot};
    entry_write_data    = {pending_live, pending_kind, 4'b0000,
                           pending_live ? pending_block : block_t'(0)};
    source_write        = 1'b0;
    if (main_state == MAIN_HOST_KILL && kill_pending) begin
      entry_write         = 1'b1;
      entry_write_address = {index_handle, index_slot};
      entry_write_data    = {1'b0, index_relocation ? ENTRY_RELOCATION : ENTRY_HOST, 4'b0000,
                             pending_block};
    end else if (main_state == MAIN_ENTRY && !stopped) begin
      entry_write  = 1'b1;
      source_write = pending_kind == ENTRY_RELOCATION && pending_live;
    end
  end

  assign entry_read         = main_state == MAIN_RETIRE_READ;
  assign entry_read_address = {retire_handle, retire_slot};

  // Two copies of the entries: one for the summary port, which reads a
  // slot every cycle without a handshake, one for retirement.
  commit_ram #(
    .WIDTH        (32),
    .ADDRESS_BITS (10)
  ) summary_entries (
    .clk           (clk),
    .write_enable  (entry_write),
    .write_address (entry_write_address),
    .write_data    (entry_write_data),
    .read_enable   (summary_read),
    .read_address  ({accumulator_summary[summary_accumulator], summary_slot}),
    .read_data     (summary_read_data)
  );

  commit_ram #(
    .WIDTH        (32),
    .ADDRESS_BITS (10)
  ) retire_entries (
    .clk           (clk),
    .write_enable  (entry_write),
    .write_address (entry_write_address),
    .write_data    (entry_write_data),
    .read_enable   (entry_read),
    .read_address  (entry_read_address),
    .read_data     (entry_read_data)
  );

  commit_ram #(
    .WIDTH        (32),
    .ADDRESS_BITS (10)
  ) move_sources (
    .clk           (clk),
    .write_enable  (source_write),
    .write_address (entry_write_address),
    .write_data    (pending_source),
    .read_enable   (entry_read),
    .read_address  (entry_read_address),
    .read_data     (source_read_data)
  );

  commit_block_index #(
    .ADDRESS_BITS (INDEX_BITS)
  ) block_index (
    .clk              (clk),
    .rst              (rst),
    .ready            (index_ready),
    .lookup           (index_lookup),
    .lookup_block     (index_lookup_block),
    .write            (index_write),
    .write_count      (index_write_count),
    .write_handle     (index_write_handle),
    .write_slot       (index_write_slot),
    .write_relocation (index_write_relocation),
    .remove           (index_remove),
    .done             (index_done),
    .found            (index_found),
    .count            (index_count),
    .handle           (index_handle),
    .slot             (index_slot),
    .relocation       (index_relocation),
    .overflow         (index_overflow)
  );

  // ==========================================================================
  // Block index commands
  // ==========================================================================
  always_comb begin
    index_lookup           = 1'b0;
    index_lookup_block     = pending_block;
    index_write            = 1'b0;
    index_write_count      = 4'd1;
    index_write_handle     = pending_handle;
    index_write_slot       = pending_slot;
    index_write_relocation = 1'b0;
    index_remove           = 1'b0;

    unique case (main_state)
      MAIN_HOST_LOOKUP:
        index_lookup = 1'b1;
      MAIN_HOST_KILL: begin
        index_write       = 1'b1;
        index_write_count = index_found ? index_count + {3'b000, !kill_pending} : 4'd1;
      end
      MAIN_MOVE_TABLE:
        index_lookup = table_response && !table_error && table_answer.data == pending_source;
      MAIN_MOVE_FIND:
        if (index_done && !index_found) begin
          index_write            = 1'b1;
          index_write_relocation = 1'b1;
        end
      MAIN_RETIRE_TABLE:
        if (table_response && !table_error &&
            (retire_relocation && !table_answer.match || !old_entry.mapped)) begin
          index_lookup       = 1'b1;
          index_lookup_block = retire_block;
        end
      MAIN_RETIRE_COUNT:
        if (table_response && !table_error) begin
          index_lookup       = 1'b1;
          index_lookup_block = retire_block;
        end
      MAIN_RETIRE_FIND:
        if (index_done && index_found) begin
          if (index_count == 4'd1) begin
            index_remove = 1'b1;
          end else begin
            index_write            = 1'b1;
            index_write_count      = index_count - 4'd1;
            index_write_handle     = index_handle;
            index_write_slot       = index_slot;
            index_write_relocation = index_relocation;
          end
        end
      default: ;
    endcase
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  logic [16:0] unplaced;
  logic        sealing;
  logic        retire_go;
  logic        mismatch;
  logic        underflow;
  logic        index_error;

  assign retire_go   = settled && decide_retire && !power_failed;
  assign idle_action = main_state != MAIN_IDLE || (place_valid && place_ready) || grant ||
                       flush_event || (settled && decide_mark) || retire_go;

  always_ff @(posedge clk) begin
    result_valid  <= 1'b0;
    result_placed <= 1'b0;
    result_seal   <= 1'b0;
    sealing       <= 1'b0;
    queue_push    <= 1'b0;
    format_loaded <= 1'b0;

    if (rst) begin
      phase                 <= PHASE_FORMAT;
      main_state            <= MAIN_IDLE;
      power_failed          <= 1'b0;
      fault                 <= 1'b0;
      table_seen            <= 1'b0;
      handle_state          <= {HANDLES{HANDLE_FREE}};
      accumulator_placed    <= '0;
      accumulator_filled    <= '0;
      handle_blocks         <= '0;
      handle_host           <= '0;
      handle_tagged         <= '0;
      accumulator_host      <= '0;
      handle_swapped        <= '0;
      handle_complete       <= '0;
      accumulator_open      <= '0;
      accumulator_handle    <= '0;
      accumulator_stripe    <= '0;
      accumulator_mask      <= '0;
      accumulator_pad       <= '0;
      accumulator_owed      <= '0;
      accumulator_swap_wait <= '0;
      accumulator_summary   <= '0;
      order                 <= '0;
      seal_pointer          <= '0;
      retire_pointer        <= '0;
      release_pointer       <= '0;
      flush_event           <= 1'b0;
      flush_pending         <= 1'b0;
      flush_owed            <= '0;
      carrier_busy          <= 1'b0;
      carrier_accumulator   <= '0;
      startup_handle        <= '0;
      startup_stripe        <= '0;
      startup_keep          <= 1'b0;
      startup_carrier_sealed <= 1'b0;
      startup_horizon       <= '0;
      reseals_left          <= '0;
      pending_kind          <= ENTRY_PAD;
      pending_block         <= '0;
      pending_tag           <= '0;
      pending_source        <= '0;
      pending_accumulator   <= '0;
      pending_slot          <= '0;
      pending_handle        <= '0;
      pending_live          <= 1'b0;
      pending_seal          <= 1'b0;
      pending_blocks        <= 1'b0;
      kill_pending          <= 1'b0;
      own_tag               <= '0;
      killed_tag            <= '0;
      killed_tagged         <= 1'b0;
      retire_active         <= 1'b0;
      raise_acknowledged    <= 1'b0;
      data_waiting          <= 1'b0;
      data_covered          <= 1'b0;
      data_key              <= '0;
      retire_entry_read     <= '0;
      retire_source_read    <= '0;
      retire_handle         <= '0;
      retire_slot           <= '0;
      retire_count          <= '0;
      retire_block          <= '0;
      retire_relocation     <= 1'b0;
      retire_old_stripe     <= '0;
      table_valid           <= 1'b0;
      table_request         <= '0;
      horizon               <= '0;
      acknowledged          <= '0;
      next_seq              <= 48'd1;
      unplaced              <= '0;
      queue_push_stripe     <= '0;
      queue_push_key        <= '0;
      mismatch              <= 1'b0;
      underflow             <= 1'b0;
      index_error           <= 1'b0;
    end else begin
      if (power_fail) power_failed <= 1'b1;

      if (table_up) table_seen <= 1'b1;
      if (fault_event) fault <= 1'b1;

      if (table_valid && sdram_req_ready[0]) table_valid <= 1'b0;

      // start-up format, then the ring is handed to the allocator
      // Start-up step 7, then step 8 only while fewer than two kept
      // summaries record H
      if (phase == PHASE_FORMAT && format_done && !format_loaded && !fault) begin
        format_loaded   <= 1'b1;
        next_seq        <= rebuild_highest + 48'd1;
        horizon         <= rebuild_horizon;
        acknowledged    <= rebuild_horizon;
        startup_horizon <= rebuild_horizon;
        reseals_left    <= rule_skip_reseal ? '0 : rebuild_stale;
        phase           <= phase_t'((rebuild_holders < 2'd2 || rebuild_stale == '0 || rule_skip_reseal) ? PHASE_CARRIER
                                                                                                      : PHASE_RESEAL);
      end

      // Step 9 done, one stale stripe after the other
      if (phase == PHASE_RESEAL && reseals_left == '0) phase <= PHASE_FINAL;

      if (accepted_valid) unplaced <= unplaced + 17'd1;

      // ----------------------------------------------------------------------
      // Durable reports and swaps
      // ----------------------------------------------------------------------
      // A member's pages of one stripe finish in command order, and any
      // failed write takes the member out of the array, so the last page
      // reported durable completes the member's chunk.
      if (durable_valid && durable_last && !durable_error && durable_member < 4'(ARRAY_MEMBERS) &&
          (handle_state[durable_handle] == HANDLE_OPEN || handle_state[durable_handle] == HANDLE_SEALED))
        handle_complete[durable_handle] <= handle_complete[durable_handle] | 12'(1 << durable_member);

      for (int a = 0; a < ACCUMULATORS; a++)
        if (stripe_retired[a]) begin
          handle_swapped[accumulator_summary[a]] <= 1'b1;
          accumulator_swap_wait[a]               <= 1'b0;
        end

      // ----------------------------------------------------------------------
      // Acknowledged stripes leave the handle table
      // ----------------------------------------------------------------------
      if (release_now) begin
        handle_state[release_target]  <= HANDLE_FREE;
        handle_tagged[release_target] <= 1'b0;
        release_pointer               <= release_pointer + 5'd1;
      end

      // ----------------------------------------------------------------------
      // Flush step 2 finished without a carrier
      // ----------------------------------------------------------------------
      if (flush_settled && !data_waiting) flush_pending <= 1'b0;

      unique case (main_state)
        // --------------------------------------------------------------------
        // Choose the next step
        // --------------------------------------------------------------------
        MAIN_IDLE:
          if (grant) begin
            for (int h = 0; h < HANDLES; h++)
              if (decide_handle_bit[h]) begin
                handle_state[h]    <= HANDLE_OPEN;
                handle_blocks[h]   <= 1'b0;
                handle_host[h]     <= 1'b0;
                handle_tagged[h]   <= 1'b0;
                handle_swapped[h]  <= 1'b0;
                handle_complete[h] <= '0;
              end
            accumulator_placed[open_accumulator] <= '0;
            accumulator_filled[open_accumulator] <= 1'b0;
            accumulator_host[open_accumulator]   <= !open_relocation;
            handle_stripe[decide_handle]     <= grant_stripe;
            accumulator_open[open_accumulator]   <= 1'b1;
            accumulator_handle[open_accumulator] <= decide_handle;
            accumulator_stripe[open_accumulator] <= grant_stripe;
            accumulator_mask[open_accumulator]   <= member_usable[12:0] & ARRAY_MASK;
            accumulator_pad[open_accumulator]    <= open_carrier;
            accumulator_owed[open_accumulator]   <= 1'b0;
            if (open_carrier) begin
              carrier_busy        <= 1'b1;
              carrier_accumulator <= open_accumulator;
            end
            if (phase == PHASE_CARRIER) phase <= PHASE_CARRIER_WAIT;
            if (phase == PHASE_RESEAL)  phase <= PHASE_RESEAL_WAIT;
            if (phase == PHASE_FINAL)   phase <= PHASE_FINAL_WAIT;
            if (phase != PHASE_RUN) startup_handle <= decide_handle;

            // the stripe that step 10 seals over
            if (phase == PHASE_CARRIER) begin
              startup_stripe         <= open_stripe;
              startup_keep           <= 1'b1;
              startup_carrier_sealed <= 1'b1;
            end
            if (phase == PHASE_RESEAL) begin
              reseals_left <= reseals_left - 21'd1;
              startup_keep <= !startup_carrier_sealed && reseals_left == 21'd1;
              if (!startup_carrier_sealed) startup_stripe <= stale_stripe;
            end
            if (phase == PHASE_FINAL) startup_keep <= 1'b0;

          end else if (place_valid && place_ready) begin
            pending_kind        <= place_kind;
            pending_block       <= place_block;
            pending_tag         <= place_tag;
            pending_source      <= place_source;
            pending_accumulator <= place_accumulator;
            pending_slot        <= place_slot;
            pending_handle      <= accumulator_handle[place_accumulator];
            pending_seal        <= accumulator_placed[place_accumulator] == 6'(BLOCK_SLOTS - 1);
            pending_blocks      <= accumulator_filled[place_accumulator];
            pending_live        <= place_kind == ENTRY_HOST || place_kind == ENTRY_RELOCATION;
            unique case (place_kind)
              ENTRY_HOST:
                main_state <= MAIN_HOST_LOOKUP;
              ENTRY_RELOCATION: begin
                table_valid   <= 1'b1;
                table_request <= table_read(place_block);
                main_state    <= MAIN_MOVE_TABLE;
              end
              default:
                main_state <= MAIN_ENTRY;
            endcase

          end else if (flush_event) begin
            // flush step 1: pad every open stripe that holds blocks
            flush_event <= 1'b0;
            if (running && !power_failed) begin
              flush_pending <= 1'b1;
              flush_owed    <= unplaced + 17'(accepted_valid);
              for (int a = 0; a < ACCUMULATORS; a++)
                if (accumulator_blocks[a]) accumulator_pad[a] <= 1'b1;
            end

          end else if (settled && decide_mark) begin
            accumulator_pad[decide_empty] <= 1'b1;
            carrier_busy                  <= 1'b1;
            carrier_accumulator           <= decide_empty;

          end else if (retire_go) begin
            if (!retire_active) begin
              retire_active <= 1'b1;
              retire_handle <= head_handle;
              retire_slot   <= '0;
              retire_count  <= '0;
            end
            main_state <= MAIN_RETIRE_READ;
          end

        // --------------------------------------------------------------------
        // Host block: kill older entries of the block in open stripes
        // --------------------------------------------------------------------
        MAIN_HOST_LOOKUP:
          main_state <= MAIN_HOST_FIND;

        MAIN_HOST_FIND:
          if (index_done) begin
            own_tag       <= handle_tagged[pending_handle] ? handle_tag[pending_handle] : pending_tag;
            killed_tag    <= handle_tag[index_handle];
            killed_tagged <= kill && index_handle != pending_handle && handle_tagged[index_handle];
            kill_pending  <= kill;
            main_state    <= MAIN_HOST_KILL;
          end

        MAIN_HOST_KILL:
          main_state <= MAIN_HOST_TAG;

        // a killed write completes no earlier than the write that replaced it
        MAIN_HOST_TAG:
          if (index_done) begin
            handle_tag[pending_handle]    <= killed_tagged && tag_older(killed_tag, own_tag)
                                             ? killed_tag : own_tag;
            handle_tagged[pending_handle] <= 1'b1;
            main_state                    <= MAIN_ENTRY;
          end

        // --------------------------------------------------------------------
        // Relocation: the table must still point at the source and no live
        // entry of the block may exist
        // --------------------------------------------------------------------
        MAIN_MOVE_TABLE:
          if (table_response) begin
            if (table_error || table_answer.data != pending_source) begin
              result_valid <= 1'b1;
              main_state   <= MAIN_IDLE;
            end else begin
              main_state <= MAIN_MOVE_FIND;
            end
          end

        MAIN_MOVE_FIND:
          if (index_done) begin
            if (index_found) begin
              result_valid <= 1'b1;
              main_state   <= MAIN_IDLE;
            end else begin
              main_state <= MAIN_INDEX_WRITE;
            end
          end

        MAIN_INDEX_WRITE:
          if (index_done) main_state <= MAIN_ENTRY;

        // --------------------------------------------------------------------
        // Entry written; the 39th slot seals the stripe in this cycle
        // --------------------------------------------------------------------
        MAIN_ENTRY: begin
          logic blocks_next;
          blocks_next = pending_blocks || pending_live;

          // A placement still in progress when power fail or the fault
          // arrives is answered unplaced, so nothing seals after either.
          if (stopped) begin
            result_valid <= 1'b1;
            main_state   <= MAIN_IDLE;
          end else begin
            accumulator_placed[pending_accumulator] <= accumulator_placed[pending_accumulator] + 6'd1;
            if (pending_live) begin
              handle_blocks[pending_handle]           <= 1'b1;
              if (pending_kind == ENTRY_HOST) handle_host[pending_handle] <= 1'b1;
              accumulator_filled[pending_accumulator] <= 1'b1;
              if (!pending_blocks) accumulator_host[pending_accumulator] <= host_now;
            end
            if (pending_kind == ENTRY_HOST) unplaced <= unplaced + 17'(accepted_valid) - 17'd1;

            // Writes taken before the flush but still unplaced at step 1 raise
            // step 2 again as they land, and the last of them pads every
            // stripe that took one. Padding at each of them would spend a
            // stripe per write, which a sled low on space cannot give. Step 2
            // is not held for them, because a write waiting for space may need
            // the carrier's acknowledgement to free a stripe.
            if (pending_kind == ENTRY_HOST && flush_owed != '0) begin
              flush_owed                            <= flush_owed - 17'd1;
              flush_pending                         <= 1'b1;
              accumulator_owed[pending_accumulator] <= 1'b1;
              if (flush_owed == 17'd1)
                for (int a = 0; a < ACCUMULATORS; a++)
                  if (accumulator_owed[a] || a == int'(pending_accumulator)) accumulator_pad[a] <= 1'b1;
            end

            result_valid  <= 1'b1;
            result_placed <= 1'b1;
            main_state    <= MAIN_IDLE;

            if (pending_seal) begin
              result_seal                         <= 1'b1;
              sealing                             <= 1'b1;
              handle_state[pending_handle]        <= HANDLE_SEALED;
              handle_seq[pending_handle]          <= next_seq;
              // Every summary of start-up steps 8 and 9 records H, so a cut
              // during the reseals never makes a stale stripe look committed.
              handle_horizon[pending_handle]      <= (phase == PHASE_CARRIER_WAIT ||
                                                      (phase == PHASE_RESEAL_WAIT && !rule_reseal_horizon))
                                                     ? startup_horizon : horizon;
              handle_kind[pending_handle]         <= blocks_next ? STRIPE_DATA :
                                                     (phase == PHASE_CARRIER_WAIT) ? STRIPE_STARTUP :
                                                     (phase == PHASE_RESEAL_WAIT)  ? STRIPE_RESEAL :
                                                                                     STRIPE_CARRIER;
              handle_mask[pending_handle]         <= accumulator_mask[pending_accumulator] &
                                                     member_usable[12:0];
              next_seq                            <= next_seq + 48'd1;
              order[seal_pointer[3:0]]            <= pending_handle;
              seal_pointer                        <= seal_pointer + 5'd1;
              accumulator_open[pending_accumulator]      <= 1'b0;
              accumulator_pad[pending_accumulator]       <= 1'b0;
              accumulator_owed[pending_accumulator]      <= 1'b0;
              accumulator_swap_wait[pending_accumulator] <= 1'b1;
              accumulator_summary[pending_accumulator]   <= pending_handle;
              // The carrier's seal leaves the flush pending. A stripe sealed
              // before it can retire after this seal, outside its horizon, so
              // only the step 2 test after the carrier retires ends the flush.
              if (carrier_busy && carrier_accumulator == pending_accumulator) carrier_busy <= 1'b0;
            end
          end
        end

        // --------------------------------------------------------------------
        // Retirement, one live entry per visit
        // --------------------------------------------------------------------
        MAIN_RETIRE_READ:
          if (retire_slot == 6'(BLOCK_SLOTS)) begin
            table_valid           <= 1'b1;
            table_request         <= '0;
            table_request.op      <= SDRAM_WRITE;
            table_request.address <= SDRAM_RECORD_BASE + 25'({retire_stripe, 1'b0});
            table_request.data    <= retire_seq[31:0];
            main_state            <= MAIN_RETIRE_RECORD_LOW;
          end else begin
            main_state <= MAIN_RETIRE_FETCH;
          end

        // block RAM output registered before it is decoded
        MAIN_RETIRE_FETCH: begin
          retire_entry_read  <= entry_read_data;
          retire_source_read <= source_read_data;
          main_state         <= MAIN_RETIRE_EVALUATE;
        end

        MAIN_RETIRE_EVALUATE:
          if (retire_entry_read.live && (retire_entry_read.kind == ENTRY_HOST ||
                                       retire_entry_read.kind == ENTRY_RELOCATION)) begin
            // host entries unconditionally, moves only over their source
            retire_block               <= retire_entry_read.block;
            retire_relocation          <= retire_entry_read.kind == ENTRY_RELOCATION;
            table_valid                <= 1'b1;
            table_request              <= '0;
            table_request.op           <= SDRAM_COMPARE_WRITE;
            table_request.address      <= SDRAM_TABLE_BASE + 25'(retire_entry_read.block);
            table_request.data         <= retire_entry;
            table_request.mask         <= '1;
            if (retire_entry_read.kind == ENTRY_RELOCATION) begin
              table_request.compare      <= retire_source_read;
              table_request.compare_mask <= '1;
            end
            main_state <= MAIN_RETIRE_TABLE;
          end else begin
            retire_slot <= retire_slot + 6'd1;
            main_state  <= MAIN_IDLE;
          end

        MAIN_RETIRE_TABLE:
          if (table_response) begin
            if (table_error) begin
              main_state <= MAIN_IDLE;
            end else if (retire_relocation && !table_answer.match) begin
              mismatch   <= 1'b1;
              main_state <= MAIN_RETIRE_FIND;
            end else begin
              retire_count <= retire_count + 6'd1;
              if (old_entry.mapped) begin
                retire_old_stripe     <= old_entry.stripe;
                table_valid           <= 1'b1;
                table_request         <= '0;
                table_request.op      <= SDRAM_ADD;
                table_request.address <= SDRAM_RECORD_BASE + 25'({old_entry.stripe, 1'b1});
                table_request.data    <= 32'h3F << 13;
                table_request.mask    <= 32'h3F << 13;
                main_state            <= MAIN_RETIRE_COUNT;
              end else begin
                main_state <= MAIN_RETIRE_FIND;
              end
            end
          end

        MAIN_RETIRE_COUNT:
          if (table_response) begin
            if (table_error) begin
              main_state <= MAIN_IDLE;
            end else begin
              if (old_record.valid_count == 6'd1) begin
                queue_push        <= 1'b1;
                queue_push_stripe <= retire_old_stripe;
                queue_push_key    <= retire_seq[15:0];
              end
              if (old_record.valid_count == 6'd0) underflow <= 1'b1;
              main_state <= MAIN_RETIRE_FIND;
            end
          end

        MAIN_RETIRE_FIND:
          if (index_done) begin
            if (!index_found) begin
              index_error <= 1'b1;
              retire_slot <= retire_slot + 6'd1;
              main_state  <= MAIN_IDLE;
            end else begin
              main_state <= MAIN_RETIRE_INDEX;
            end
          end

        MAIN_RETIRE_INDEX:
          if (index_done) begin
            retire_slot <= retire_slot + 6'd1;
            main_state  <= MAIN_IDLE;
          end

        // A changes only at the end of a retirement, so its test is taken early
        MAIN_RETIRE_RECORD_LOW: begin
          raise_acknowledged <= handle_horizon[retire_handle] > acknowledged;
          // a horizon is never more than the handles in flight behind the newest data stripe
          data_covered       <= $signed(handle_horizon[retire_handle][15:0] - data_key) >= 0;
          if (table_response) begin
            if (table_error) begin
              main_state <= MAIN_IDLE;
            end else begin
              table_valid           <= 1'b1;
              table_request         <= '0;
              table_request.op      <= SDRAM_WRITE;
              table_request.address <= SDRAM_RECORD_BASE + 25'({retire_stripe, 1'b1});
              table_request.data    <= retire_record;
              main_state            <= MAIN_RETIRE_RECORD_HIGH;
            end
          end
        end

        // Record written: the stripe has retired. A step already in flight
        // when power fail or the fault arrives ends here without retiring.
        MAIN_RETIRE_RECORD_HIGH:
          if (table_response) begin
            if (table_error || stopped) begin
              main_state <= MAIN_IDLE;
            end else begin
              handle_state[retire_handle] <= HANDLE_RETIRED;
              retire_pointer              <= retire_pointer + 5'd1;
              retire_active               <= 1'b0;
              horizon                     <= retire_seq;
              if (raise_acknowledged) acknowledged <= handle_horizon[retire_handle];
              if (handle_blocks[retire_handle]) begin
                data_waiting <= 1'b1;
                data_key     <= retire_seq[15:0];
              end else if (data_covered) begin
                data_waiting <= 1'b0;
              end
              // the stripe that step 10 seals over is not freed
              if (retire_count == '0 &&
                  !(retire_handle == startup_handle && startup_keep &&
                    (phase == PHASE_CARRIER_WAIT || phase == PHASE_RESEAL_WAIT))) begin
                queue_push        <= 1'b1;
                queue_push_stripe <= retire_stripe;
                queue_push_key    <= retire_seq[15:0];
              end
              if (retire_handle == startup_handle) begin
                if (phase == PHASE_CARRIER_WAIT || phase == PHASE_RESEAL_WAIT) phase <= PHASE_RESEAL;
                if (phase == PHASE_FINAL_WAIT) phase <= PHASE_RUN;
              end
              main_state <= MAIN_IDLE;
            end
          end

        default:
          main_state <= MAIN_IDLE;
      endcase

      if (flush_request || flush_timer_expired) flush_event <= 1'b1;
    end
  end

  assign startup_done = running;

  // ==========================================================================
  // Open-stripe outputs
  // ==========================================================================
  // A first block leaves host_spare two cycles after its result. Until
  // then the other empty stripes refuse host blocks, so two of them can
  // never both take a first host block on the same spare stripe.
  logic       first_block_busy;
  logic [1:0] first_block_tail;
  logic       first_block_hold;

  always_ff @(posedge clk)
    if (rst) begin
      first_block_busy <= 1'b0;
      first_block_tail <= '0;
    end else if (place_valid && place_ready && !accumulator_filled[place_accumulator] &&
                 (place_kind == ENTRY_HOST || place_kind == ENTRY_RELOCATION)) begin
      first_block_busy <= 1'b1;
      first_block_tail <= 2'd3;
    end else if (first_block_busy) begin
      if (main_state == MAIN_IDLE) first_block_busy <= 1'b0;
    end else if (first_block_tail != '0) begin
      first_block_tail <= first_block_tail - 2'd1;
    end

  assign first_block_hold = first_block_busy || first_block_tail != '0;

  always_comb
    for (int a = 0; a < ACCUMULATORS; a++) begin
      stripe_open[a]   = accumulator_open[a];
      stripe_index[a]  = accumulator_stripe[a];
      stripe_handle[a] = accumulator_handle[a];
      stripe_mask[a]   = accumulator_mask[a];
      stripe_pad[a]    = accumulator_open[a] && accumulator_pad[a];
      // an empty stripe follows the reserve until its first block
      stripe_host[a]   = accumulator_open[a] && !accumulator_pad[a] && running && !stopped &&
                         (accumulator_filled[a] ? accumulator_host[a] : host_now && !first_block_hold);
    end

  // ==========================================================================
  // Summary port
  // ==========================================================================
  handle_t summary_handle;

  assign summary_handle  = accumulator_summary[summary_accumulator];
  assign summary_entry   = summary_read_data;
  assign summary_stripe  = handle_stripe[summary_handle];
  assign summary_seq     = handle_seq[summary_handle];
  assign summary_horizon = handle_horizon[summary_handle];
  assign summary_mask    = handle_mask[summary_handle];
  assign summary_kind    = handle_kind[summary_handle];

  // ==========================================================================
  // Flush timer
  // ==========================================================================
  // A fractional divider gives one tick per microsecond from CLOCK_KHZ.
  // The timer stays clear while a padded data stripe is still filling,
  // because its seal is due. An expiry then would only pad the stripes
  // opened since, after one or two host blocks each.

  assign flush_limit = (flush_time_us == '0) ? 16'(DEFAULT_FLUSH) : flush_time_us;

  // A placed move restarts the timer while no stripe in flight holds a host
  // block. Relocation-only stripes that fill slowly in space-low mode are then
  // padded only when the mover has placed nothing for a whole period, because
  // a pad there costs more stripes than the victims free.
  logic move_placed;
  logic move_restart;

  always_ff @(posedge clk)
    move_placed <= !rst && main_state == MAIN_ENTRY && !stopped && pending_live &&
                   pending_kind == ENTRY_RELOCATION;

  assign move_restart = move_placed && !host_counting;

  always_ff @(posedge clk) begin
    tick                <= 1'b0;
    flush_timer_expired <= 1'b0;
    if (rst) begin
      tick_phase <= '0;
      timer_us   <= '0;
    end else begin
      if (tick_phase + 18'd1000 >= 18'(CLOCK_KHZ)) begin
        tick_phase <= tick_phase + 18'd1000 - 18'(CLOCK_KHZ);
        tick       <= 1'b1;
      end else begin
        tick_phase <= tick_phase + 18'd1000;
      end

      if (!running || power_failed || !counting || sealing || padding || move_restart) begin
        timer_us <= '0;
      end else if (tick) begin
        if (timer_us + 16'd1 >= flush_limit) begin
          timer_us            <= '0;
          flush_timer_expired <= 1'b1;
        end else begin
          timer_us <= timer_us + 16'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Completed tag
  // ==========================================================================
  // A scan visits one handle per cycle, in a two-stage pipeline. The
  // unplaced writes are sampled at the start, so a write placed during the
  // scan is still counted. A release during the scan can hide a tag that a
  // kill copied into a handle already visited, so such a scan is discarded.
  logic        any_accepted;
  logic [31:0] last_accepted;
  logic [4:0]  scan_step;
  logic        scan_dirty;
  logic        scan_found;
  logic [31:0] scan_reference;
  logic [31:0] scan_age;
  logic        stage_valid;
  logic [31:0] stage_age;
  logic [31:0] scan_result;
  handle_t     scan_handle;

  always_ff @(posedge clk) begin
    completed_change <= 1'b0;
    if (rst) begin
      any_accepted   <= 1'b0;
      last_accepted  <= '0;
      scan_step      <= '0;
      scan_handle    <= '0;
      scan_dirty     <= 1'b0;
      scan_found     <= 1'b0;
      scan_reference <= '0;
      scan_age       <= '0;
      stage_valid    <= 1'b0;
      stage_age      <= '0;
      scan_result    <= '0;
      completed_tag  <= '0;
    end else begin
      if (accepted_valid) begin
        any_accepted  <= 1'b1;
        last_accepted <= accepted_tag;
      end
      // RESUME restarts the completed tag from the host's own last completion
      if (resume_valid) begin
        any_accepted  <= 1'b1;
        last_accepted <= resume_tag;
      end

      // visit: age of the handle's oldest tag against the sampled newest
      stage_valid <= scan_step >= 5'd1 && scan_step <= 5'(HANDLES) &&
                     handle_state[scan_handle] != HANDLE_FREE && handle_tagged[scan_handle];
      stage_age   <= scan_reference - handle_tag[scan_handle];

      // compare: ages of tags newer than the sample are negative and skipped
      if (stage_valid && !stage_age[31] && (!scan_found || stage_age > scan_age)) begin
        scan_found <= 1'b1;
        scan_age   <= stage_age;
      end
      if (release_now) scan_dirty <= 1'b1;
      scan_result <= scan_found ? scan_reference - scan_age - 32'd1 : scan_reference;

      if (scan_step == '0) begin
        scan_step      <= 5'(any_accepted);
        scan_handle    <= '0;
        scan_dirty     <= 1'b0;
        scan_reference <= last_accepted;
        scan_found     <= unplaced != '0;
        scan_age       <= 32'(unplaced) - 32'd1;
      end else if (scan_step == 5'(HANDLES + 3)) begin
        if (!scan_dirty && !stopped && scan_result != completed_tag &&
            !tag_older(scan_result, completed_tag)) begin
          completed_tag    <= scan_result;
          completed_change <= 1'b1;
        end
        scan_step <= '0;
      end else begin
        scan_step   <= scan_step + 5'd1;
        scan_handle <= scan_handle + 4'd1;
      end
      if (resume_valid) completed_tag <= resume_tag;
    end
  end

  // Host flush: done once every write received before it is complete
  logic        flush_waiting;
  logic [31:0] flush_target;

  always_ff @(posedge clk) begin
    flush_done <= 1'b0;
    if (rst) begin
      flush_waiting <= 1'b0;
      flush_target  <= '0;
    end else begin
      if (flush_request) begin
        flush_target  <= last_accepted;
        flush_waiting <= 1'b1;
        // After power fail or the fault the completed tag no longer moves,
        // so a flush is answered at once with the tag as it stands.
        if (!any_accepted || stopped) begin
          flush_waiting <= 1'b0;
          flush_done    <= 1'b1;
        end
      end else if (flush_waiting && (stopped || !tag_older(completed_tag, flush_target))) begin
        flush_waiting <= 1'b0;
        flush_done    <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read lookups and reads in flight
  // ==========================================================================
  // A free decision needs every lookup answered and registered, because an
  // answer still in flight may point into the stripe being freed. While the
  // head of the free queue is otherwise ready, new lookups are held off.
  logic [4:0]                 lookups_outstanding;
  logic [READ_SLOTS-1:0]      read_held;
  stripe_t [READ_SLOTS-1:0]   read_stripe;
  logic                       read_holds_head;
  logic                       queue_acknowledged;
  logic                       free_candidate;
  logic                       lookup_open;
  /* verilator lint_off UNUSEDSIGNAL */
  sdram_response_t            lookup_response;
  table_entry_t               lookup_answer;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    read_holds_head = 1'b0;
    for (int r = 0; r < READ_SLOTS; r++)
      if (read_held[r] && read_stripe[r] == queue_stripe) read_holds_head = 1'b1;
  end

  // Keys within 2^15 of A compare correctly, far more than the stripes
  // that can retire before A passes them.
  assign queue_acknowledged = $signed(acknowledged[15:0] - queue_key) >= 0;
  // The candidate test takes two register stages (slot matches, then the
  // decision). A read registered in the two cycles before is not in it yet,
  // so a free waits for two cycles without a lookup answer, and for a head
  // that has stayed in place for two cycles.
  logic [READ_SLOTS-1:0] read_match;
  logic                  head_steady;
  logic                  answered_before;
  logic                  free_next;
  logic                  lookups_idle;
  logic                  queue_set_aside;
  logic                  queue_more;

  assign free_next = running && !fault && head_steady && queue_valid && queue_acknowledged &&
                     read_match == '0 && !queue_pop;

  // A head that is due but held by a read goes back to the tail, so the
  // stripes behind it can still be freed. A stale move held in the placer
  // without an open stripe would otherwise hold every emptied victim.
  assign queue_set_aside = running && !fault && head_steady && queue_valid && queue_acknowledged &&
                           read_match != '0 && queue_more && !queue_push && !queue_pop;

  // lookup_open is the complement of free_candidate, taken from the same
  // input, so lookup_ready is formed from registers and the table's ready.
  // It opens one cycle after start-up ends.
  always_ff @(posedge clk)
    if (rst) begin
      read_match      <= '0;
      head_steady     <= 1'b0;
      answered_before <= 1'b0;
      free_candidate  <= 1'b0;
      lookup_open     <= 1'b0;
    end else begin
      for (int r = 0; r < READ_SLOTS; r++)
        read_match[r] <= read_held[r] && read_stripe[r] == queue_stripe;
      head_steady     <= queue_valid && !queue_pop && !queue_set_aside;
      answered_before <= lookup_done;
      free_candidate  <= free_next;
      lookup_open     <= running && !free_next;
    end

  assign free_valid         = free_candidate && queue_valid && lookups_outstanding == '0 &&
                              !lookup_done && !answered_before;
  assign queue_pop          = free_valid && free_ready;

  // After the fault the table is not read. A lookup is answered here with an
  // error once every lookup sent to the table has returned, so the two kinds
  // of answer never meet in one cycle.
  assign lookup_ready       = lookup_open && (fault ? lookups_idle : sdram_req_ready[1]);
  assign lookup_response    = sdram_resp[1];
  assign lookup_answer      = table_entry_t'(lookup_response.data);

  logic lookup_failed;

  assign lookup_failed = sdram_resp_error[1] || fault || fault_event;

  always_ff @(posedge clk) begin
    lookup_done <= 1'b0;
    if (rst) begin
      lookups_outstanding <= '0;
      lookups_idle        <= 1'b1;
      read_held           <= '0;
      read_stripe         <= '0;
      lookup_entry        <= '0;
      lookup_done_id      <= '0;
      lookup_error        <= 1'b0;
    end else begin
      lookups_outstanding <= lookups_outstanding + 5'(sdram_req_valid[1] && sdram_req_ready[1])
                                                 - 5'(sdram_resp_valid[1]);
      lookups_idle        <= !(sdram_req_valid[1] && sdram_req_ready[1]) &&
                             (lookups_outstanding == 5'd0 ||
                              (lookups_outstanding == 5'd1 && sdram_resp_valid[1]));
      if (read_release) read_held[release_id] <= 1'b0;
      if (sdram_resp_valid[1]) begin
        lookup_done    <= 1'b1;
        lookup_done_id <= lookup_response.tag;
        lookup_error   <= lookup_failed;
        lookup_entry   <= lookup_failed ? '0 : lookup_response.data;
        if (!lookup_failed && lookup_answer.mapped) begin
          read_held[lookup_response.tag]   <= 1'b1;
          read_stripe[lookup_response.tag] <= lookup_answer.stripe;
        end
      end else if (lookup_valid && lookup_ready && fault) begin
        lookup_done    <= 1'b1;
        lookup_done_id <= lookup_id;
        lookup_error   <= 1'b1;
        lookup_entry   <= '0;
      end
    end
  end

  // ==========================================================================
  // Submodules
  // ==========================================================================
  commit_free_queue #(
    .ADDRESS_BITS (FREE_QUEUE_BITS)
  ) free_queue (
    .clk         (clk),
    .rst         (rst),
    .push        (queue_push),
    .push_stripe (queue_push_stripe),
    .push_key    (queue_push_key),
    .head_valid  (queue_valid),
    .head_stripe (queue_stripe),
    .head_key    (queue_key),
    .pop         (queue_pop),
    .set_aside   (queue_set_aside),
    .more        (queue_more),
    .overflow    (queue_overflow)
  );

  stripe_allocator #(
    .CARRIER_RESERVE    (CARRIER_RESERVE),
    .RELOCATION_RESERVE (RELOCATION_RESERVE)
  ) allocator (
    .clk             (clk),
    .rst             (rst),
    .load            (format_loaded),
    .load_count      (rebuild_free),
    .open_request    (open_request),
    .open_carrier    (open_carrier),
    .carriers_waiting (carriers_waiting),
    .open_grant      (open_grant),
    .open_stripe     (open_stripe),
    .open_relocation (open_relocation),
    .free_valid      (free_valid),
    .free_stripe     (queue_stripe),
    .free_ready      (free_ready),
    .free_count      (free_count),
    .req_valid       (sdram_req_valid[2]),
    .req_ready       (sdram_req_ready[2]),
    .req             (sdram_req[2]),
    .resp_valid      (sdram_resp_valid[2]),
    .resp            (sdram_resp[2]),
    .resp_error      (sdram_resp_error[2]),
    .fault           (allocator_fault)
  );

  commit_rebuild #(
    .MEMBERS        (MEMBERS),
    .LOGICAL_BLOCKS (LOGICAL_BLOCKS)
  ) rebuild (
    .clk              (clk),
    .rst              (rst),
    .array_ready      (array_ready),
    .array_members    (member_usable),
    .array_stripes    (array_stripes),
    .array_readable   (array_readable),
    .table_up         (table_up),
    .req_valid        (sdram_req_valid[3]),
    .req_ready        (sdram_req_ready[3]),
    .req              (sdram_req[3]),
    .resp_valid       (sdram_resp_valid[3]),
    .resp             (sdram_resp[3]),
    .resp_error       (sdram_resp_error[3]),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_id         (fetch_id),
    .fetch_stripe     (fetch_stripe),
    .fetch_beat_valid (fetch_beat_valid),
    .fetch_beat_dest  (fetch_beat_dest),
    .fetch_beat_id    (fetch_beat_id),
    .fetch_beat_word  (fetch_beat_word),
    .fetch_beat_data  (fetch_beat_data),
    .fetch_end_valid  (fetch_end_valid),
    .fetch_end_dest   (fetch_end_dest),
    .fetch_end_id     (fetch_end_id),
    .fetch_end_status (fetch_end_status),
    .done             (format_done),
    .stripe_count     (),
    .free_stripes     (rebuild_free),
    .start_horizon    (rebuild_horizon),
    .highest_seq      (rebuild_highest),
    .horizon_holders  (rebuild_holders),
    .stale_count      (rebuild_stale),
    .stale_valid      (stale_valid),
    .stale_stripe     (stale_stripe),
    .stale_take       (stale_take),
    .fault            (format_fault)
  );

  // Ports 0 and 1
  assign sdram_req_valid[0] = table_valid;
  assign sdram_req[0]       = table_request;
  assign sdram_req_valid[1] = lookup_valid && lookup_open && !fault;

  sdram_request_t lookup_request;

  always_comb begin
    lookup_request         = '0;
    lookup_request.op      = SDRAM_READ;
    lookup_request.address = SDRAM_TABLE_BASE + 25'(lookup_block);
    lookup_request.tag     = lookup_id;
  end

  assign sdram_req[1] = lookup_request;

  // ==========================================================================
  // Status and events
  // ==========================================================================
  logic stall_seen;
  logic error_seen;

  assign internal_error = mismatch || underflow || index_error || index_overflow ||
                          queue_overflow || fault;
  assign host_stall     = running && !(|stripe_host) && !host_now;

  always_ff @(posedge clk)
    if (rst) begin
      stall_seen <= 1'b0;
      error_seen <= 1'b0;
      events     <= '0;
    end else begin
      stall_seen <= host_stall;
      error_seen <= internal_error;
      events     <= {6'b000000, internal_error && !error_seen, host_stall && !stall_seen};
    end

  // ==========================================================================
  // Assertions
  // ==========================================================================
`ifndef SYNTHESIS
  logic stopped_before;
  seq_t next_seq_before;
  seq_t horizon_before;

  always_ff @(posedge clk) begin
    stopped_before  <= !rst && (power_failed || fault);
    next_seq_before <= next_seq;
    horizon_before  <= horizon;
  end

  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(main_state == MAIN_RETIRE_TABLE && table_response && !table_error &&
                retire_relocation && !table_answer.match))
        else $error("relocation compare-and-write found its source moved");
      assert (!(queue_pop && (lookups_outstanding != '0 || read_holds_head)))
        else $error("stripe freed under a read");
      // A member taken out of the array may still answer for a stripe that
      // has retired without it.
      assert (!(durable_valid && array_members[durable_member] &&
                handle_state[durable_handle] != HANDLE_OPEN && handle_state[durable_handle] != HANDLE_SEALED))
        else $error("durable report for a stripe not in flight");
      assert (!(durable_valid && durable_last && !durable_error && durable_member < 4'(ARRAY_MEMBERS) &&
                (handle_complete[durable_handle] & 12'(1 << durable_member)) != '0))
        else $error("last page of a chunk reported twice");
      assert (!(place_valid && place_ready && (!accumulator_open[place_accumulator] ||
                                               place_slot >= 6'(BLOCK_SLOTS))))
        else $error("placement outside an open stripe");
      assert (!(main_state == MAIN_HOST_KILL && index_found && !kill_pending &&
                index_count == 4'hF))
        else $error("block index count overflow");
      assert (!(main_state == MAIN_RETIRE_COUNT && table_response && !table_error &&
                old_record.valid_count == 6'd0))
        else $error("valid count underflow");
      assert (!(main_state == MAIN_RETIRE_FIND && index_done && !index_found))
        else $error("retiring entry missing from the block index");
      assert (!(stopped_before && (next_seq != next_seq_before || horizon != horizon_before ||
                                   completed_change)))
        else $error("seal, retirement or completion after power fail or the fault");
      // open_spare counts by accumulator what the reserve counts by handle
      for (int a = 0; a < ACCUMULATORS; a++)
        assert (!(accumulator_open[a] && (!handle_is_open[accumulator_handle[a]] ||
                                          accumulator_filled[a] != handle_blocks[accumulator_handle[a]])))
          else $error("open accumulator and its handle disagree");
      assert (popcount_handles(handle_is_open) == popcount_handles(16'(accumulator_open)))
        else $error("open handles and open accumulators differ in number");
      // Register stages that stand in for decodes and pointers
      assert (!(settled && main_state != MAIN_IDLE))
        else $error("settled outside the idle state");
      assert (!(grant && flush_event))
        else $error("stripe grant together with a flush event");
      assert (!(place_taken && place_ready))
        else $error("placement taken in the cycle after a take");
      assert (!(head_committed && head_handle != head_next))
        else $error("commit decided on a stale head");
      assert (!(decide_handle_bit != HANDLES'(1) << decide_handle))
        else $error("decided handle and its bit differ");
      assert (!(scan_step != '0 && scan_handle != handle_t'(scan_step - 5'd1)))
        else $error("completion scan handle out of step");
      assert (5'(seal_pointer - retire_pointer) <= 5'(SEALED_LIMIT))
        else $error("more stripes sealed and unretired than the derived limit");
    end
`endif

endmodule
