// ============================================================================
// core_top.sv : core domain units and their wiring
// ============================================================================

module core_top
  import raid_pkg::*;
#(
  parameter int MEMBERS        = 13,
  parameter int TABLE_BLOCKS   = LOGICAL_BLOCKS,
  parameter int MS_CYCLES      = 100_000,
  // Fallback image: the commit engine is held as after power fail
  parameter bit WRITES_DISABLED = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst,

  // Link commands and receive buffer
  input  logic                       cmd_valid,
  output logic                       cmd_ready,
  input  logic [7:0]                 cmd_type,
  input  logic [31:0]                cmd_tag,
  input  logic [31:0]                cmd_arg,
  input  logic [1:0]                 cmd_slot,
  output logic                       rbuf_read,
  output logic [1:0]                 rbuf_slot,
  output logic [8:0]                 rbuf_word,
  input  logic [71:0]                rbuf_data,
  output logic                       rbuf_start,
  output logic                       rbuf_done,

  // Link transmit
  input  logic                       txb_space,
  output logic                       txb_start,
  output logic [31:0]                txb_tag,
  output logic [31:0]                txb_arg,
  output logic                       txb_write,
  output logic [71:0]                txb_data,
  output logic                       msg_valid,
  input  logic                       msg_ready,
  output logic [7:0]                 msg_type,
  output logic [31:0]                msg_tag,
  output logic [31:0]                msg_arg,
  input  logic                       link_up,
  input  logic [4:0][15:0]           link_counters,

  // Members
  output logic [MEMBERS-1:0]         member_wbuf_write,
  output logic [MEMBERS-1:0][8:0]    member_wbuf_word,
  output logic [MEMBERS-1:0][71:0]   member_wbuf_data,
  input  logic [MEMBERS-1:0]         member_wbuf_empty,
  output logic [MEMBERS-1:0]         member_cmd_valid,
  input  logic [MEMBERS-1:0]         member_cmd_ready,
  output member_cmd_t [MEMBERS-1:0]  member_cmd,
  input  logic [MEMBERS-1:0]         member_done_valid,
  input  member_done_t [MEMBERS-1:0] member_done,
  output logic [MEMBERS-1:0]         member_rbuf_read,
  output logic [MEMBERS-1:0][8:0]    member_rbuf_word,
  input  logic [MEMBERS-1:0][71:0]   member_rbuf_data,
  output logic [MEMBERS-1:0]         member_rbuf_release,
  input  logic [MEMBERS-1:0]         member_ready,
  input  logic [MEMBERS-1:0]         member_present,
  input  logic [MEMBERS-1:0]         member_failed,
  input  logic [MEMBERS-1:0][31:0]   member_sec_count,
  input  logic [MEMBERS-1:0][15:0]   member_crc_errors,
  input  logic [MEMBERS-1:0][15:0]   member_timeouts,

  // Table arbiter
  output logic [3:0]                 sdram_req_valid,
  input  logic [3:0]                 sdram_req_ready,
  output sdram_request_t             sdram_req [4],
  input  logic [3:0]                 sdram_resp_valid,
  input  sdram_response_t            sdram_resp [4],
  input  logic [3:0]                 sdram_resp_error,
  input  logic                       table_up,
  input  logic                       sdram_fault,

  input  logic                       power_fail,

  // Board port
  input  logic                       board_valid,
  output logic                       board_ready,
  input  logic                       board_write,
  input  logic [15:0]                board_address,
  input  logic [31:0]                board_data,
  output logic                       board_response,
  output logic [31:0]                board_read_data,
  output logic                       event_interrupt,
  output logic [5:0]                 reset_request,

  // Configuration-flash window
  output logic                       flash_access,
  output logic                       flash_write,
  output logic [6:0]                 flash_offset,
  output logic [31:0]                flash_data,
  input  logic [31:0]                flash_read_data
);

  // ==========================================================================
  // Local resets
  // ==========================================================================
  // rst comes from one synchronizer at the clock edge of the die. Each unit
  // takes it from its own flop, set asynchronously so that its ports refuse
  // from the first cycle of the reset as before, and released one cycle
  // after rst. keep stops synthesis from merging the copies back into one.
  localparam int RESET_DISPATCH  = 0;
  localparam int RESET_COMMIT    = 1;
  localparam int RESET_PLACER    = 2;
  localparam int RESET_SUMMARY   = 3;
  localparam int RESET_WRITE_BUS = 4;
  localparam int RESET_ARBITERS  = 5;
  localparam int RESET_READER    = 6;
  localparam int RESET_READ_BUS  = 7;
  localparam int RESET_REGISTERS = 8;
  localparam int RESET_EVENTS    = 9;
  localparam int RESET_MOVER     = 10;
  localparam int RESET_FIRST_ACC = 11;
  localparam int RESET_COPIES    = RESET_FIRST_ACC + ACCUMULATORS;

  logic [RESET_COPIES-1:0] unit_reset;

  for (genvar i = 0; i < RESET_COPIES; i++) begin : local_reset
    logic held;

    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) held <= 1'b1;
      else     held <= 1'b0;

    assign unit_reset[i] = held;
  end

`ifndef SYNTHESIS
  // Every local flop must be set while rst is high, or a port could take a
  // transfer in the first cycle of a reset. The check samples on the falling
  // edge, so a reset that a testbench raises on a rising edge is never seen
  // before the flop, and it starts after the first rising edge, because a
  // reset held from time zero gives the flop no edge to set it.
  logic reset_checked;

  always @(posedge clk) reset_checked <= 1'b1;

  always @(negedge clk)
    if (reset_checked && rst && !(&unit_reset))
      $error("core_top: a local reset flop is clear while rst is high");
`endif

  // ==========================================================================
  // Dispatcher
  // ==========================================================================
  logic        write_valid, write_ready;
  logic [31:0] write_tag;
  block_t      write_block;
  logic [1:0]  write_slot;
  logic        accepted_valid;
  logic [31:0] accepted_tag;
  logic        read_valid, read_ready;
  logic [31:0] read_tag;
  block_t      read_block;
  logic        register_valid, register_ready, register_write, register_response;
  logic [15:0] register_address;
  logic [31:0] register_data, register_read_data;
  logic        flush_request, writes_refused, startup_done;
  logic        resume_valid, write_hold;
  logic [31:0] resume_tag;
  logic        handback_busy, handback_start, handback_done;
  logic [1:0]  handback_slot;
  logic [31:0] completed_tag;
  logic        completed_change;
  logic        read_error_valid, read_error_ready;
  logic [31:0] read_error_tag, read_error_status;
  logic [7:0]  event_pending;

  logic        relocate_valid, relocate_ready, reloc_done_valid, reloc_done_ready;
  logic [31:0] relocate_arg, reloc_done_arg;
  logic        reloc_valid, reloc_ready, reloc_buffer, reloc_read, reloc_read_buffer;
  logic        reloc_finish, reloc_finish_buffer;
  block_t      reloc_block;
  logic [31:0] reloc_source;
  logic [8:0]  reloc_word;
  logic [71:0] reloc_data;

  core_dispatch dispatch (
    .clk                (clk),
    .rst                (unit_reset[RESET_DISPATCH]),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_type           (cmd_type),
    .cmd_tag            (cmd_tag),
    .cmd_arg            (cmd_arg),
    .cmd_slot           (cmd_slot),
    .write_valid        (write_valid),
    .write_ready        (write_ready),
    .write_tag          (write_tag),
    .write_block        (write_block),
    .write_slot         (write_slot),
    .accepted_valid     (accepted_valid),
    .accepted_tag       (accepted_tag),
    .read_valid         (read_valid),
    .read_ready         (read_ready),
    .read_tag           (read_tag),
    .read_block         (read_block),
    .register_valid     (register_valid),
    .register_ready     (register_ready),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_data      (register_data),
    .register_response  (register_response),
    .register_read_data (register_read_data),
    .flush_request      (flush_request),
    .completed_tag      (completed_tag),
    .completed_change   (completed_change),
    .writes_refused     (writes_refused),
    .startup_done       (startup_done),
    .resume_valid       (resume_valid),
    .resume_tag         (resume_tag),
    .write_hold         (write_hold),
    .handback_busy      (handback_busy),
    .handback_slot      (handback_slot),
    .handback_start     (handback_start),
    .handback_done      (handback_done),
    .relocate_valid     (relocate_valid),
    .relocate_ready     (relocate_ready),
    .relocate_arg       (relocate_arg),
    .reloc_done_valid   (reloc_done_valid),
    .reloc_done_ready   (reloc_done_ready),
    .reloc_done_arg     (reloc_done_arg),
    .read_error_valid   (read_error_valid),
    .read_error_ready   (read_error_ready),
    .read_error_tag     (read_error_tag),
    .read_error_status  (read_error_status),
    .event_pending      (event_pending),
    .msg_valid          (msg_valid),
    .msg_ready          (msg_ready),
    .msg_type           (msg_type),
    .msg_tag            (msg_tag),
    .msg_arg            (msg_arg),
    .unknown_commands   ()
  );

  // ==========================================================================
  // Membership
  // ==========================================================================
  // Start-up step 1 reads the records through the read side of the member
  // arbiters and the read bus while the read path is still idle, and the
  // read path sees neither dones nor beats until it ends. Records are
  // written by the placer like any page.
  logic                 array_ready, array_valid, array_lost;
  logic [12:0]          array_members;
  logic [MEMBERS-1:0]   member_in_array, member_usable, member_out;
  logic [20:0]          array_stripes;
  logic                 record_reading;
  logic [MEMBERS-1:0]   record_cmd_valid, record_release;
  member_cmd_t          record_cmd;
  logic                 record_bus_read;
  logic [3:0]           record_bus_member;
  logic [8:0]           record_bus_word;
  logic                 record_valid, record_page, record_start, record_word_read;
  logic [3:0]           record_member;
  stripe_t              record_chunk;
  logic [8:0]           record_word_index;
  logic [71:0]          record_word_data;
  logic [MEMBERS-1:0]   reader_cmd_valid, reader_cmd_ready, reader_done_valid;
  member_cmd_t          reader_cmd;
  logic                 bus_read, bus_data_valid;
  logic [3:0]           bus_member;
  logic [8:0]           bus_word;
  logic [71:0]          bus_data;

  // ==========================================================================
  // Member status broadcast
  // ==========================================================================
  // Every reader of the sector counts and member counters keeps its own copy,
  // written from one word per cycle, so the member words meet once, in
  // groups of neighbouring members, and no reader selects over thirteen
  // members. Ready and present go to the readers of the copies as paired
  // bits, which rise only once the copies hold the word that came with them.
  logic               status_valid;
  logic [3:0]         status_member;
  logic               status_present;
  logic [31:0]        status_sec_count;
  logic [15:0]        status_crc_errors, status_timeouts;
  logic [MEMBERS-1:0] paired_ready, paired_present;

  member_status_broadcast #(
    .MEMBERS (MEMBERS)
  ) status_broadcast (
    .clk               (clk),
    .rst               (unit_reset[RESET_REGISTERS]),
    .member_ready      (member_ready),
    .member_present    (member_present),
    .member_sec_count  (member_sec_count),
    .member_crc_errors (member_crc_errors),
    .member_timeouts   (member_timeouts),
    .status_valid      (status_valid),
    .status_member     (status_member),
    .status_present    (status_present),
    .status_sec_count  (status_sec_count),
    .status_crc_errors (status_crc_errors),
    .status_timeouts   (status_timeouts),
    .paired_ready      (paired_ready),
    .paired_present    (paired_present)
  );

  membership #(
    .MEMBERS   (MEMBERS),
    .MS_CYCLES (MS_CYCLES)
  ) membership_unit (
    .clk                (clk),
    .rst                (unit_reset[RESET_COMMIT]),
    .member_ready       (paired_ready),
    .member_present     (paired_present),
    .member_failed      (member_failed),
    .member_sec_count   (member_sec_count),
    .status_valid       (status_valid),
    .status_member      (status_member),
    .status_sec_count   (status_sec_count),
    .member_done_valid  (member_done_valid),
    .member_done        (member_done),
    .reading            (record_reading),
    .read_cmd_valid     (record_cmd_valid),
    .read_cmd_ready     (reader_cmd_ready),
    .read_cmd           (record_cmd),
    .read_release       (record_release),
    .bus_read           (record_bus_read),
    .bus_member         (record_bus_member),
    .bus_word           (record_bus_word),
    .bus_data_valid     (bus_data_valid),
    .bus_data           (bus_data),
    .record_valid       (record_valid),
    .record_member      (record_member),
    .record_chunk       (record_chunk),
    .record_page        (record_page),
    .record_start       (record_start),
    .record_word_read   (record_word_read),
    .record_word_index  (record_word_index),
    .record_word_data   (record_word_data),
    .ready              (array_ready),
    .array_valid        (array_valid),
    .array_members      (array_members),
    .member_in_array    (member_in_array),
    .member_usable      (member_usable),
    .array_stripes      (array_stripes),
    .array_lost         (array_lost)
  );

  // Members out of the array once step 1 has named it, for the placer and
  // the MEMBER_FAILED register. A member identifying again is not out.
  assign member_out = array_ready ? MEMBERS'(ARRAY_MEMBERS'('1)) & ~member_in_array : '0;

  // Start-up fetches wait while the read path could neither read nor solve
  // a page, which is the case through a mem reset and its identification.
  // The read path counts the members the same way.
  logic array_readable;

  always_ff @(posedge clk)
    array_readable <= $countones(~(member_usable[ARRAY_MEMBERS-1:0] & ~member_failed[ARRAY_MEMBERS-1:0])) < 3;

  // ==========================================================================
  // Commit engine and allocator
  // ==========================================================================
  logic        place_valid, place_taken;
  // The take itself stays visible for the testbench probes
  /* verilator lint_off UNUSEDSIGNAL */
  logic        place_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  entry_kind_t place_kind;
  block_t      place_block;
  logic [31:0] place_tag, place_source;
  logic [1:0]  place_accumulator;
  logic [5:0]  place_slot;
  logic        result_valid, result_placed, result_seal;
  logic        summary_read;
  logic [1:0]  summary_accumulator;
  logic [5:0]  summary_slot;
  logic [31:0] summary_entry;
  stripe_t     summary_stripe;
  seq_t        summary_seq, summary_horizon;
  logic [12:0] summary_mask;
  logic [1:0]  summary_kind;
  logic [ACCUMULATORS-1:0]       stripe_open, stripe_host, stripe_pad, stripe_retired;
  stripe_t [ACCUMULATORS-1:0]    stripe_index;
  logic [ACCUMULATORS-1:0][3:0]  stripe_handle;
  logic [ACCUMULATORS-1:0][12:0] stripe_mask;
  logic        durable_valid, durable_error, durable_last;
  logic [3:0]  durable_handle, durable_member;
  logic        lookup_valid, lookup_ready, lookup_done, lookup_error, read_release;
  block_t      lookup_block;
  logic [3:0]  lookup_id, lookup_done_id, release_id;
  logic [31:0] lookup_entry;
  logic        host_stall, internal_error;
  seq_t        horizon, acknowledged, next_seq;
  logic [20:0] free_count;
  logic        flush_pulse, clear_errors;
  logic [15:0] flush_time_us;
  // Only the space-low and internal-error events come from the engine
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  commit_events;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rebuild_fetch_valid, rebuild_fetch_ready;
  logic [3:0]  rebuild_fetch_id;
  stripe_t     rebuild_fetch_stripe;
  logic        fetch_beat_valid, fetch_end_valid;
  read_dest_t  fetch_beat_dest, fetch_end_dest;
  logic [3:0]  fetch_beat_id, fetch_end_id, fetch_end_hold;
  logic [8:0]  fetch_beat_word;
  logic [71:0] fetch_beat_data;
  logic [1:0]  fetch_end_status;

  commit_engine #(
    .LOGICAL_BLOCKS (TABLE_BLOCKS)
  ) commit (
    .clk                 (clk),
    .rst                 (unit_reset[RESET_COMMIT]),
    .place_valid         (place_valid),
    .place_ready         (place_ready),
    .place_taken         (place_taken),
    .place_kind          (place_kind),
    .place_block         (place_block),
    .place_tag           (place_tag),
    .place_source        (place_source),
    .place_accumulator   (place_accumulator),
    .place_slot          (place_slot),
    .result_valid        (result_valid),
    .result_placed       (result_placed),
    .result_seal         (result_seal),
    .writes_refused      (writes_refused),
    .summary_read        (summary_read),
    .summary_accumulator (summary_accumulator),
    .summary_slot        (summary_slot),
    .summary_entry       (summary_entry),
    .summary_stripe      (summary_stripe),
    .summary_seq         (summary_seq),
    .summary_horizon     (summary_horizon),
    .summary_mask        (summary_mask),
    .summary_kind        (summary_kind),
    .stripe_open         (stripe_open),
    .stripe_index        (stripe_index),
    .stripe_handle       (stripe_handle),
    .stripe_host         (stripe_host),
    .stripe_mask         (stripe_mask),
    .stripe_pad          (stripe_pad),
    .stripe_retired      (stripe_retired),
    .durable_valid       (durable_valid),
    .durable_handle      (durable_handle),
    .durable_member      (durable_member),
    .durable_last        (durable_last),
    .durable_error       (durable_error),
    .lookup_valid        (lookup_valid),
    .lookup_ready        (lookup_ready),
    .lookup_block        (lookup_block),
    .lookup_id           (lookup_id),
    .lookup_done         (lookup_done),
    .lookup_entry        (lookup_entry),
    .lookup_done_id      (lookup_done_id),
    .lookup_error        (lookup_error),
    .read_release        (read_release),
    .release_id          (release_id),
    .completed_tag       (completed_tag),
    .completed_change    (completed_change),
    .flush_request       (flush_request || flush_pulse),
    .flush_done          (),
    .resume_valid        (resume_valid),
    .resume_tag          (resume_tag),
    .flush_time_us       (flush_time_us),
    .accepted_tag        (accepted_tag),
    .accepted_valid      (accepted_valid),
    // A third member out of the array leaves no stripe recoverable, so the
    // engine stops as after power fail.
    .power_fail          (power_fail || WRITES_DISABLED || array_lost),
    .host_stall          (host_stall),
    .horizon             (horizon),
    .acknowledged        (acknowledged),
    .next_seq            (next_seq),
    .free_count          (free_count),
    .internal_error      (internal_error),
    .startup_done        (startup_done),
    .events              (commit_events),
    .array_ready         (array_ready),
    .array_valid         (array_valid),
    .array_members       (array_members),
    .member_usable       (member_in_array),
    .array_stripes       (array_stripes),
    .array_readable      (array_readable),
    .sdram_req_valid     (sdram_req_valid),
    .sdram_req_ready     (sdram_req_ready),
    .sdram_req           (sdram_req),
    .sdram_resp_valid    (sdram_resp_valid),
    .sdram_resp          (sdram_resp),
    .sdram_resp_error    (sdram_resp_error),
    .table_up            (table_up),
    .fetch_valid         (rebuild_fetch_valid),
    .fetch_ready         (rebuild_fetch_ready),
    .fetch_id            (rebuild_fetch_id),
    .fetch_stripe        (rebuild_fetch_stripe),
    .fetch_beat_valid    (fetch_beat_valid),
    .fetch_beat_dest     (fetch_beat_dest),
    .fetch_beat_id       (fetch_beat_id),
    .fetch_beat_word     (fetch_beat_word),
    .fetch_beat_data     (fetch_beat_data),
    .fetch_end_valid     (fetch_end_valid),
    .fetch_end_dest      (fetch_end_dest),
    .fetch_end_id        (fetch_end_id),
    .fetch_end_status    (fetch_end_status)
  );

  // ==========================================================================
  // Placer, summary writer and accumulators
  // ==========================================================================
  logic        placer_rbuf_start, placer_rbuf_done;
  logic [1:0]  placer_rbuf_slot;
  logic        summary_start, summary_ready, summary_word_read;
  logic [1:0]  summary_start_accumulator;
  logic [8:0]  summary_word_index;
  logic [71:0] summary_word_data;
  logic [ACCUMULATORS-1:0]       swap, swap_ready, accumulator_ready, drain_read;
  logic [ACCUMULATORS-1:0]       accumulator_draining;
  logic [ACCUMULATORS-1:0]       accumulator_uncorrectable;
  logic [ACCUMULATORS-1:0][15:0] accumulator_corrected;
  logic [ACCUMULATORS-1:0][71:0] drain_data;
  logic        drain_parity;
  logic [1:0]  drain_page;
  logic [8:0]  drain_word;
  write_beat_t write_beat;
  write_beat_t [ACCUMULATORS-1:0] accumulator_beat;
  logic [MEMBERS-1:0]        placer_cmd_valid, placer_cmd_ready, placer_done_valid;
  member_cmd_t [MEMBERS-1:0] placer_cmd;

  write_scheduler #(
    .MEMBERS (MEMBERS)
  ) placer (
    .clk                       (clk),
    .rst                       (unit_reset[RESET_PLACER]),
    .write_valid               (write_valid),
    .write_ready               (write_ready),
    .write_tag                 (write_tag),
    .write_block               (write_block),
    .write_slot                (write_slot),
    .writes_refused            (writes_refused),
    .reloc_valid               (reloc_valid),
    .reloc_ready               (reloc_ready),
    .reloc_block               (reloc_block),
    .reloc_source              (reloc_source),
    .reloc_buffer              (reloc_buffer),
    .reloc_read                (reloc_read),
    .reloc_read_buffer         (reloc_read_buffer),
    .reloc_word                (reloc_word),
    .reloc_data                (reloc_data),
    .reloc_finish              (reloc_finish),
    .reloc_finish_buffer       (reloc_finish_buffer),
    .reloc_placed              (),
    .rbuf_read                 (rbuf_read),
    .rbuf_slot                 (placer_rbuf_slot),
    .rbuf_word                 (rbuf_word),
    .rbuf_data                 (rbuf_data),
    .rbuf_start                (placer_rbuf_start),
    .rbuf_done                 (placer_rbuf_done),
    .place_valid               (place_valid),
    .place_taken               (place_taken),
    .place_kind                (place_kind),
    .place_block               (place_block),
    .place_tag                 (place_tag),
    .place_source              (place_source),
    .place_accumulator         (place_accumulator),
    .place_slot                (place_slot),
    .result_valid              (result_valid),
    .result_placed             (result_placed),
    .result_seal               (result_seal),
    .stripe_open               (stripe_open),
    .stripe_index              (stripe_index),
    .stripe_handle             (stripe_handle),
    .stripe_host               (stripe_host),
    .stripe_mask               (stripe_mask),
    .stripe_pad                (stripe_pad),
    .stripe_retired            (stripe_retired),
    .durable_valid             (durable_valid),
    .durable_handle            (durable_handle),
    .durable_member            (durable_member),
    .durable_last              (durable_last),
    .durable_error             (durable_error),
    // The fallback image never writes a membership record
    .record_valid              (record_valid && !WRITES_DISABLED),
    .record_member             (record_member),
    .record_chunk              (record_chunk),
    .record_page               (record_page),
    .record_start              (record_start),
    .record_word_read          (record_word_read),
    .record_word_index         (record_word_index),
    .record_word_data          (record_word_data),
    .summary_start             (summary_start),
    .summary_start_accumulator (summary_start_accumulator),
    .summary_ready             (summary_ready),
    .summary_word_read         (summary_word_read),
    .summary_word_index        (summary_word_index),
    .summary_word_data         (summary_word_data),
    .swap                      (swap),
    .swap_ready                (swap_ready),
    .accumulator_ready         (accumulator_ready),
    .accumulator_draining      (accumulator_draining),
    .drain_read                (drain_read),
    .drain_parity              (drain_parity),
    .drain_page                (drain_page),
    .drain_word                (drain_word),
    .drain_data                (drain_data),
    .beat                      (write_beat),
    .member_out                (member_out),
    .array_valid               (array_valid),
    .array_members             (array_members),
    .member_wbuf_empty         (member_wbuf_empty),
    .member_cmd_valid          (placer_cmd_valid),
    .member_cmd_ready          (placer_cmd_ready),
    .member_cmd                (placer_cmd),
    .member_done_valid         (placer_done_valid),
    .member_done               (member_done)
  );

  // Writes held after a core reset are handed back by the dispatcher. The
  // placer takes no host write before the hold ends, and the hold ends only
  // after the last hand-back, so the two never share a cycle.
  assign rbuf_start = placer_rbuf_start || handback_start;
  assign rbuf_done  = placer_rbuf_done || handback_done;
  assign rbuf_slot  = handback_busy ? handback_slot : placer_rbuf_slot;

  summary_writer summary (
    .clk                 (clk),
    .rst                 (unit_reset[RESET_SUMMARY]),
    .start               (summary_start),
    .start_accumulator   (summary_start_accumulator),
    .ready               (summary_ready),
    .summary_read        (summary_read),
    .summary_accumulator (summary_accumulator),
    .summary_slot        (summary_slot),
    .summary_entry       (summary_entry),
    .summary_stripe      (summary_stripe),
    .summary_seq         (summary_seq),
    .summary_horizon     (summary_horizon),
    .summary_mask        (summary_mask),
    .summary_kind        (summary_kind),
    .word_read           (summary_word_read),
    .word_index          (summary_word_index),
    .word_data           (summary_word_data)
  );

  write_bus_tree #(
    .MEMBERS (MEMBERS)
  ) write_bus (
    .clk              (clk),
    .rst              (unit_reset[RESET_WRITE_BUS]),
    .beat             (write_beat),
    .wbuf_write       (member_wbuf_write),
    .wbuf_word        (member_wbuf_word),
    .wbuf_data        (member_wbuf_data),
    .accumulator_beat (accumulator_beat)
  );

  for (genvar a = 0; a < ACCUMULATORS; a++) begin : accumulator
    pq_accumulator #(
      .ID (a)
    ) unit (
      .clk_core             (clk),
      .rst_core             (unit_reset[RESET_FIRST_ACC + a]),
      .write_beat           (accumulator_beat[a]),
      .swap                 (swap[a]),
      .swap_ready           (swap_ready[a]),
      .drain_read           (drain_read[a]),
      .drain_parity         (drain_parity),
      .drain_page           (drain_page),
      .drain_word           (drain_word),
      .drain_data           (drain_data[a]),
      .clear_errors         (clear_errors),
      .corrected_count      (accumulator_corrected[a]),
      .uncorrectable        (accumulator_uncorrectable[a]),
      .uncorrectable_buffer (),
      .dropped_beats        (),
      .ready                (accumulator_ready[a]),
      .draining             (accumulator_draining[a])
    );
  end

  // ==========================================================================
  // Member command sharing
  // ==========================================================================
  for (genvar m = 0; m < MEMBERS; m++) begin : command
    member_command_arbiter arbiter (
      .clk              (clk),
      .rst              (unit_reset[RESET_ARBITERS]),
      .write_valid      (placer_cmd_valid[m]),
      .write_ready      (placer_cmd_ready[m]),
      .write_cmd        (placer_cmd[m]),
      .write_done_valid (placer_done_valid[m]),
      .read_valid       (record_reading ? record_cmd_valid[m] : reader_cmd_valid[m]),
      .read_ready       (reader_cmd_ready[m]),
      .read_cmd         (record_reading ? record_cmd : reader_cmd),
      .read_done_valid  (reader_done_valid[m]),
      .cmd_valid        (member_cmd_valid[m]),
      .cmd_ready        (member_cmd_ready[m]),
      .cmd              (member_cmd[m]),
      .done_valid       (member_done_valid[m]),
      .done             (member_done[m])
    );
  end

  // ==========================================================================
  // Relocation mover
  // ==========================================================================
  // The mover_fetch_* requests and the release go to the read path's page
  // fetch port, and the fetch_* beats and ends come back from it.
  logic        mover_fetch_ready;
  logic        mover_fetch_valid, mover_fetch_by_block;
  read_dest_t  mover_fetch_dest;
  logic [3:0]  mover_fetch_id;
  block_t      mover_fetch_block;
  logic [31:0] mover_fetch_expect;
  stripe_t     mover_fetch_stripe;
  logic [5:0]  mover_fetch_slot;
  logic        mover_fetch_release;
  logic [3:0]  mover_fetch_release_hold;

  relocation_mover mover (
    .clk                 (clk),
    .rst                 (unit_reset[RESET_MOVER]),
    .victim_valid        (relocate_valid),
    .victim_ready        (relocate_ready),
    .victim_arg          (relocate_arg),
    .done_valid          (reloc_done_valid),
    .done_ready          (reloc_done_ready),
    .done_arg            (reloc_done_arg),
    .status_valid        (status_valid),
    .status_member       (status_member),
    .status_present      (status_present),
    .status_sec_count    (status_sec_count),
    .fetch_valid         (mover_fetch_valid),
    .fetch_ready         (mover_fetch_ready),
    .fetch_dest          (mover_fetch_dest),
    .fetch_id            (mover_fetch_id),
    .fetch_by_block      (mover_fetch_by_block),
    .fetch_block         (mover_fetch_block),
    .fetch_expect        (mover_fetch_expect),
    .fetch_stripe        (mover_fetch_stripe),
    .fetch_slot          (mover_fetch_slot),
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
    .fetch_release       (mover_fetch_release),
    .fetch_release_hold  (mover_fetch_release_hold),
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
    .busy                ()
  );

  // ==========================================================================
  // Page fetch requesters
  // ==========================================================================
  // The start-up rebuild and the mover share the read path's fetch port. The
  // rebuild, which reads only summaries, goes first, and the two never run
  // at once in operation. Beats and ends go to both, and each takes those
  // with its own dest.
  logic        fetch_valid, fetch_ready, fetch_by_block;
  read_dest_t  fetch_dest;
  logic [3:0]  fetch_id;
  block_t      fetch_block;
  logic [31:0] fetch_expect;
  stripe_t     fetch_stripe;
  logic [5:0]  fetch_slot;

  assign fetch_valid         = (rebuild_fetch_valid || mover_fetch_valid) && !record_reading;
  assign fetch_dest          = read_dest_t'(rebuild_fetch_valid ? READ_TO_CORE : mover_fetch_dest);
  assign fetch_id            = rebuild_fetch_valid ? rebuild_fetch_id : mover_fetch_id;
  assign fetch_by_block      = !rebuild_fetch_valid && mover_fetch_by_block;
  assign fetch_block         = mover_fetch_block;
  assign fetch_expect        = mover_fetch_expect;
  assign fetch_stripe        = rebuild_fetch_valid ? rebuild_fetch_stripe : mover_fetch_stripe;
  assign fetch_slot          = rebuild_fetch_valid ? 6'(SUMMARY_SLOT) : mover_fetch_slot;
  assign rebuild_fetch_ready = fetch_ready && rebuild_fetch_valid;
  assign mover_fetch_ready   = fetch_ready && !rebuild_fetch_valid && !record_reading;

  // ==========================================================================
  // Read path and erasure solvers
  // ==========================================================================
  logic [MEMBERS-1:0] path_cmd_valid, path_rbuf_release;
  member_cmd_t        path_cmd;
  logic               path_bus_read;
  logic [3:0]         path_bus_member;
  logic [8:0]         path_bus_word;
  logic [1:0]       solver_start, solver_ready, solver_idle, solver_failed;
  logic [1:0][3:0]  solver_wanted, solver_other;
  logic [1:0]       solver_in_valid, solver_out_read, solver_out_valid;
  logic [3:0]       solver_in_role;
  logic [8:0]       solver_in_word, solver_out_word;
  logic [71:0]      solver_in_data;
  logic [1:0][71:0] solver_out_data;

  for (genvar e = 0; e < 2; e++) begin : solver
    erasure_solver unit (
      .clk         (clk),
      .rst         (unit_reset[RESET_READER]),
      .start       (solver_start[e]),
      .wanted_role (solver_wanted[e]),
      .other_role  (solver_other[e]),
      .ready       (solver_ready[e]),
      .idle        (solver_idle[e]),
      .failed      (solver_failed[e]),
      .in_valid    (solver_in_valid[e]),
      .in_role     (solver_in_role),
      .in_word     (solver_in_word),
      .in_data     (solver_in_data),
      .out_read    (solver_out_read[e]),
      .out_word    (solver_out_word),
      .out_valid   (solver_out_valid[e]),
      .out_data    (solver_out_data[e])
    );
  end

  read_path #(
    .MEMBERS (MEMBERS)
  ) reader (
    .clk               (clk),
    .rst               (unit_reset[RESET_READER]),
    .read_valid        (read_valid),
    .read_ready        (read_ready),
    .read_tag          (read_tag),
    .read_block        (read_block),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_dest        (fetch_dest),
    .fetch_id          (fetch_id),
    .fetch_by_block    (fetch_by_block),
    .fetch_block       (fetch_block),
    .fetch_expect      (fetch_expect),
    .fetch_stripe      (fetch_stripe),
    .fetch_slot        (fetch_slot),
    .fetch_beat_valid  (fetch_beat_valid),
    .fetch_beat_dest   (fetch_beat_dest),
    .fetch_beat_id     (fetch_beat_id),
    .fetch_beat_word   (fetch_beat_word),
    .fetch_beat_data   (fetch_beat_data),
    .fetch_end_valid   (fetch_end_valid),
    .fetch_end_dest    (fetch_end_dest),
    .fetch_end_id      (fetch_end_id),
    .fetch_end_status  (fetch_end_status),
    .fetch_end_hold    (fetch_end_hold),
    .fetch_release     (mover_fetch_release),
    .fetch_release_hold (mover_fetch_release_hold),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .lookup_block      (lookup_block),
    .lookup_id         (lookup_id),
    .lookup_done       (lookup_done),
    .lookup_entry      (lookup_entry),
    .lookup_done_id    (lookup_done_id),
    .lookup_error      (lookup_error),
    .read_release      (read_release),
    .release_id        (release_id),
    .member_cmd_valid  (path_cmd_valid),
    .member_cmd_ready  (reader_cmd_ready & {MEMBERS{!record_reading}}),
    .member_cmd        (path_cmd),
    .member_done_valid (reader_done_valid & {MEMBERS{!record_reading}}),
    .member_done       (member_done),
    .member_present    (member_usable),
    .member_failed     (member_failed),
    .rbuf_release      (path_rbuf_release),
    .bus_read          (path_bus_read),
    .bus_member        (path_bus_member),
    .bus_word          (path_bus_word),
    .bus_data_valid    (bus_data_valid && !record_reading),
    .bus_data          (bus_data),
    .solver_start      (solver_start),
    .solver_wanted     (solver_wanted),
    .solver_other      (solver_other),
    .solver_ready      (solver_ready),
    .solver_idle       (solver_idle),
    .solver_failed     (solver_failed),
    .solver_in_valid   (solver_in_valid),
    .solver_in_role    (solver_in_role),
    .solver_in_word    (solver_in_word),
    .solver_in_data    (solver_in_data),
    .solver_out_read   (solver_out_read),
    .solver_out_word   (solver_out_word),
    .solver_out_valid  (solver_out_valid),
    .solver_out_data   (solver_out_data),
    .txb_space         (txb_space),
    .txb_start         (txb_start),
    .txb_tag           (txb_tag),
    .txb_arg           (txb_arg),
    .txb_write         (txb_write),
    .txb_data          (txb_data),
    .read_error_valid  (read_error_valid),
    .read_error_ready  (read_error_ready),
    .read_error_tag    (read_error_tag),
    .read_error_status (read_error_status)
  );

  assign reader_cmd_valid    = path_cmd_valid;
  assign reader_cmd          = path_cmd;
  assign member_rbuf_release = path_rbuf_release | record_release;
  assign bus_read            = record_reading ? record_bus_read : path_bus_read;
  assign bus_member          = record_reading ? record_bus_member : path_bus_member;
  assign bus_word            = record_reading ? record_bus_word : path_bus_word;

  read_bus_tree #(
    .MEMBERS (MEMBERS)
  ) read_bus (
    .clk        (clk),
    .rst        (unit_reset[RESET_READ_BUS]),
    .read       (bus_read),
    .member     (bus_member),
    .word       (bus_word),
    .rbuf_read  (member_rbuf_read),
    .rbuf_word  (member_rbuf_word),
    .rbuf_data  (member_rbuf_data),
    .data_valid (bus_data_valid),
    .data       (bus_data)
  );

  // ==========================================================================
  // Registers and events
  // ==========================================================================
  logic [7:0] event_pulse;
  logic [MEMBERS-1:0] member_failed_seen;
  logic [ACCUMULATORS-1:0] uncorrectable_seen;
  logic power_fail_seen, sdram_fault_seen, startup_seen;

  // Event bits: space low, internal error, member failed, accumulator
  // uncorrectable, power fail, SDRAM error, core started
  always_ff @(posedge clk) begin
    if (unit_reset[RESET_EVENTS]) begin
      member_failed_seen <= '0;
      uncorrectable_seen <= '0;
      power_fail_seen    <= 1'b0;
      sdram_fault_seen   <= 1'b0;
      startup_seen       <= 1'b0;
    end else begin
      member_failed_seen <= member_failed | member_out;
      uncorrectable_seen <= accumulator_uncorrectable;
      power_fail_seen    <= power_fail;
      sdram_fault_seen   <= sdram_fault;
      startup_seen       <= startup_done;
    end
  end

  assign event_pulse = {1'b0,
                        startup_done && !startup_seen,
                        sdram_fault && !sdram_fault_seen,
                        power_fail && !power_fail_seen,
                        |(accumulator_uncorrectable & ~uncorrectable_seen),
                        |((member_failed | member_out) & ~member_failed_seen),
                        commit_events[1:0]};

  // The flag bits and counters far from the register file are registered
  // once beside it, so a read returns them one cycle older.
  logic [MEMBERS-1:0]            present_copy, failed_copy;
  logic [4:0][15:0]              link_counters_copy;
  logic [ACCUMULATORS-1:0][15:0] corrected_copy;

  always_ff @(posedge clk) begin
    present_copy       <= paired_present;
    failed_copy        <= member_failed | member_out;
    link_counters_copy <= link_counters;
    corrected_copy     <= accumulator_corrected;
  end

  register_file registers (
    .clk                       (clk),
    .rst                       (unit_reset[RESET_REGISTERS]),
    .link_valid                (register_valid),
    .link_ready                (register_ready),
    .link_write                (register_write),
    .link_address              (register_address),
    .link_data                 (register_data),
    .link_response             (register_response),
    .link_read_data            (register_read_data),
    .board_valid               (board_valid),
    .board_ready               (board_ready),
    .board_write               (board_write),
    .board_address             (board_address),
    .board_data                (board_data),
    .board_response            (board_response),
    .board_read_data           (board_read_data),
    .link_up                   (link_up),
    .power_fail                (power_fail),
    .host_stall                (host_stall),
    .internal_error            (internal_error),
    .startup_done              (startup_done),
    .sdram_ready               (table_up),
    .write_hold                (write_hold),
    .horizon                   (horizon),
    .acknowledged              (acknowledged),
    .next_seq                  (next_seq),
    .free_count                (free_count),
    .completed_tag             (completed_tag),
    .member_present            (present_copy),
    .member_failed             (failed_copy),
    .status_valid              (status_valid),
    .status_member             (status_member),
    .status_sec_count          (status_sec_count),
    .status_crc_errors         (status_crc_errors),
    .status_timeouts           (status_timeouts),
    .link_counters             (link_counters_copy),
    .accumulator_corrected     (corrected_copy),
    .accumulator_uncorrectable (accumulator_uncorrectable),
    .event_pulse               (event_pulse),
    .event_pending             (event_pending),
    .event_interrupt           (event_interrupt),
    .flush_pulse               (flush_pulse),
    .clear_errors              (clear_errors),
    .reset_request             (reset_request),
    .flush_time_us             (flush_time_us),
    .flash_access              (flash_access),
    .flash_write               (flash_write),
    .flash_offset              (flash_offset),
    .flash_data                (flash_data),
    .flash_read_data           (flash_read_data)
  );

endmodule
