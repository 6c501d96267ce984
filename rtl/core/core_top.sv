// ============================================================================
// core_top.sv : core domain units and their wiring
// ============================================================================

module core_top
  import raid_pkg::*;
#(
  parameter int MEMBERS        = 13,
  parameter int TABLE_BLOCKS   = LOGICAL_BLOCKS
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
  output logic [5:0]                 reset_request
);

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
  logic        flush_request, flush_done;
  logic [31:0] completed_tag;
  logic        completed_change;
  logic        read_error_valid, read_error_ready;
  logic [31:0] read_error_tag, read_error_status;
  logic [7:0]  event_pending;

  core_dispatch dispatch (
    .clk                (clk),
    .rst                (rst),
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
    .flush_done         (flush_done),
    .completed_tag      (completed_tag),
    .completed_change   (completed_change),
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
  // Commit engine and allocator
  // ==========================================================================
  logic        place_valid, place_ready;
  entry_kind_t place_kind;
  block_t      place_block;
  logic [31:0] place_tag, place_source;
  logic [1:0]  place_accumulator;
  logic [5:0]  place_slot;
  logic        result_valid, result_placed, result_seal, writes_refused;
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
  logic        durable_valid, durable_error;
  logic [3:0]  durable_handle;
  logic        lookup_valid, lookup_ready, lookup_done, lookup_error, read_release;
  block_t      lookup_block;
  logic [3:0]  lookup_id, lookup_done_id, release_id;
  logic [31:0] lookup_entry;
  logic        host_stall, internal_error, startup_done;
  seq_t        horizon, acknowledged, next_seq;
  logic [20:0] free_count;
  logic        flush_pulse, clear_errors;
  logic [15:0] flush_time_us;
  // Only the space-low and internal-error events come from the engine
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  commit_events;
  /* verilator lint_on UNUSEDSIGNAL */

  commit_engine #(
    .LOGICAL_BLOCKS (TABLE_BLOCKS)
  ) commit (
    .clk                 (clk),
    .rst                 (rst),
    .place_valid         (place_valid),
    .place_ready         (place_ready),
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
    .flush_done          (flush_done),
    .flush_time_us       (flush_time_us),
    .accepted_tag        (accepted_tag),
    .accepted_valid      (accepted_valid),
    .power_fail          (power_fail),
    .host_stall          (host_stall),
    .horizon             (horizon),
    .acknowledged        (acknowledged),
    .next_seq            (next_seq),
    .free_count          (free_count),
    .internal_error      (internal_error),
    .startup_done        (startup_done),
    .events              (commit_events),
    .member_ready        (member_ready),
    .member_present      (member_present),
    .member_failed       (member_failed),
    .member_sec_count    (member_sec_count),
    .sdram_req_valid     (sdram_req_valid),
    .sdram_req_ready     (sdram_req_ready),
    .sdram_req           (sdram_req),
    .sdram_resp_valid    (sdram_resp_valid),
    .sdram_resp          (sdram_resp),
    .sdram_resp_error    (sdram_resp_error),
    .table_up            (table_up)
  );

  // ==========================================================================
  // Placer, summary writer and accumulators
  // ==========================================================================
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
  logic [MEMBERS-1:0]        reader_cmd_valid, reader_cmd_ready, reader_done_valid;
  member_cmd_t               reader_cmd;

  write_scheduler #(
    .MEMBERS (MEMBERS)
  ) placer (
    .clk                       (clk),
    .rst                       (rst),
    .write_valid               (write_valid),
    .write_ready               (write_ready),
    .write_tag                 (write_tag),
    .write_block               (write_block),
    .write_slot                (write_slot),
    .writes_refused            (writes_refused),
    .reloc_valid               (1'b0),
    .reloc_ready               (),
    .rbuf_read                 (rbuf_read),
    .rbuf_slot                 (rbuf_slot),
    .rbuf_word                 (rbuf_word),
    .rbuf_data                 (rbuf_data),
    .rbuf_start                (rbuf_start),
    .rbuf_done                 (rbuf_done),
    .place_valid               (place_valid),
    .place_ready               (place_ready),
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
    .durable_error             (durable_error),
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
    .member_wbuf_empty         (member_wbuf_empty),
    .member_cmd_valid          (placer_cmd_valid),
    .member_cmd_ready          (placer_cmd_ready),
    .member_cmd                (placer_cmd),
    .member_done_valid         (placer_done_valid),
    .member_done               (member_done)
  );

  summary_writer summary (
    .clk                 (clk),
    .rst                 (rst),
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
    .rst              (rst),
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
      .rst_core             (rst),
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
      .rst              (rst),
      .write_valid      (placer_cmd_valid[m]),
      .write_ready      (placer_cmd_ready[m]),
      .write_cmd        (placer_cmd[m]),
      .write_done_valid (placer_done_valid[m]),
      .read_valid       (reader_cmd_valid[m]),
      .read_ready       (reader_cmd_ready[m]),
      .read_cmd         (reader_cmd),
      .read_done_valid  (reader_done_valid[m]),
      .cmd_valid        (member_cmd_valid[m]),
      .cmd_ready        (member_cmd_ready[m]),
      .cmd              (member_cmd[m]),
      .done_valid       (member_done_valid[m]),
      .done             (member_done[m])
    );
  end

  // ==========================================================================
  // Read path
  // ==========================================================================
  logic        bus_read, bus_data_valid;
  logic [3:0]  bus_member;
  logic [8:0]  bus_word;
  logic [71:0] bus_data;

  read_path #(
    .MEMBERS (MEMBERS)
  ) reader (
    .clk               (clk),
    .rst               (rst),
    .read_valid        (read_valid),
    .read_ready        (read_ready),
    .read_tag          (read_tag),
    .read_block        (read_block),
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
    .member_cmd_valid  (reader_cmd_valid),
    .member_cmd_ready  (reader_cmd_ready),
    .member_cmd        (reader_cmd),
    .member_done_valid (reader_done_valid),
    .member_done       (member_done),
    .member_present    (member_present),
    .rbuf_release      (member_rbuf_release),
    .bus_read          (bus_read),
    .bus_member        (bus_member),
    .bus_word          (bus_word),
    .bus_data_valid    (bus_data_valid),
    .bus_data          (bus_data),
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

  read_bus_tree #(
    .MEMBERS (MEMBERS)
  ) read_bus (
    .clk        (clk),
    .rst        (rst),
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
    if (rst) begin
      member_failed_seen <= '0;
      uncorrectable_seen <= '0;
      power_fail_seen    <= 1'b0;
      sdram_fault_seen   <= 1'b0;
      startup_seen       <= 1'b0;
    end else begin
      member_failed_seen <= member_failed;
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
                        |(member_failed & ~member_failed_seen),
                        commit_events[1:0]};

  register_file registers (
    .clk                       (clk),
    .rst                       (rst),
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
    .horizon                   (horizon),
    .acknowledged              (acknowledged),
    .next_seq                  (next_seq),
    .free_count                (free_count),
    .completed_tag             (completed_tag),
    .member_present            (member_present),
    .member_failed             (member_failed),
    .member_sec_count          (member_sec_count),
    .member_crc_errors         (member_crc_errors),
    .member_timeouts           (member_timeouts),
    .link_counters             (link_counters),
    .accumulator_corrected     (accumulator_corrected),
    .accumulator_uncorrectable (accumulator_uncorrectable),
    .event_pulse               (event_pulse),
    .event_pending             (event_pending),
    .event_interrupt           (event_interrupt),
    .flush_pulse               (flush_pulse),
    .clear_errors              (clear_errors),
    .reset_request             (reset_request),
    .flush_time_us             (flush_time_us)
  );

endmodule
