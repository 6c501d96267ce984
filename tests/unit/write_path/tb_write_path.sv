// ============================================================================
// tb_write_path.sv : placer, summary, write bus and accumulators
// ============================================================================

`timescale 1ns/1ps

module tb_write_path;
  import raid_pkg::*;
  import core_unit_pkg::*;
  import write_path_pkg::*;

`ifdef VERILATOR
  import "DPI-C" function void tb_exit(input int status);
`endif

  localparam int  MEMBERS   = 13;
  localparam real CORE_HALF = 5.3333;            // 93.75 MHz
  localparam real CORE_MHZ  = 93.75;
  localparam real TARGET_MBS = 300.0;

  // Member timing at the device speed of the specification's rate table. A
  // page holds the device for 95.5 us, and the buffer is free again one
  // eighth earlier, at the token of the eighth block.
  localparam int DEVICE_TAKE   = 7_835;
  localparam int DEVICE_SETTLE = 1_118;

  // --------------------------------------------------------------------------
  // Clock, reset and cycle count
  // --------------------------------------------------------------------------
  logic   clk = 1'b0;
  logic   rst = 1'b1;
  longint cycle = 0;

  always #(CORE_HALF) clk = ~clk;
  always_ff @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Placer and its neighbours
  // --------------------------------------------------------------------------
  logic        write_valid = 1'b0;
  logic        write_ready;
  logic [31:0] write_tag = '0;
  block_t      write_block = '0;
  logic [1:0]  write_slot = '0;

  logic        rbuf_read;
  logic [1:0]  rbuf_slot;
  logic [8:0]  rbuf_word;
  logic [71:0] rbuf_data = '0;
  logic        rbuf_start;
  logic        rbuf_done;

  logic        reloc_valid = 1'b0;
  logic        reloc_ready;
  block_t      reloc_block = '0;
  logic [31:0] reloc_source = '0;
  logic        reloc_buffer = 1'b0;
  logic        reloc_read;
  logic        reloc_read_buffer;
  logic [8:0]  reloc_word;
  logic [71:0] reloc_data = '0;
  logic        reloc_finish;
  logic        reloc_finish_buffer;
  logic        reloc_placed;

  logic        place_valid;
  logic        place_ready;
  logic        place_taken;
  entry_kind_t place_kind;
  block_t      place_block;
  logic [31:0] place_tag;
  logic [31:0] place_source;
  logic [1:0]  place_accumulator;
  logic [5:0]  place_slot;
  logic        result_valid;
  logic        result_placed;
  logic        result_seal;

  logic [ACCUMULATORS-1:0]       stripe_open;
  stripe_t [ACCUMULATORS-1:0]    stripe_index;
  logic [ACCUMULATORS-1:0][3:0]  stripe_handle;
  logic [ACCUMULATORS-1:0]       stripe_host;
  logic [ACCUMULATORS-1:0][12:0] stripe_mask;
  logic [ACCUMULATORS-1:0]       stripe_pad;
  logic [ACCUMULATORS-1:0]       stripe_retired;

  logic        durable_valid;
  logic [3:0]  durable_handle;
  logic        durable_error;

  // Durable membership set as the placer sees it. Empty while the stand-in
  // leaves random members out of stripes, all twelve otherwise.
  logic [12:0] durable_set = '0;

  logic        summary_start;
  logic [1:0]  summary_start_accumulator;
  logic        summary_ready;
  logic        summary_word_read;
  logic [8:0]  summary_word_index;
  logic [71:0] summary_word_data;

  logic        summary_read;
  logic [1:0]  summary_accumulator;
  logic [5:0]  summary_slot;
  logic [31:0] summary_entry;
  stripe_t     summary_stripe;
  seq_t        summary_seq;
  seq_t        summary_horizon;
  logic [12:0] summary_mask;
  logic [1:0]  summary_kind;

  logic [ACCUMULATORS-1:0]        swap;
  logic [ACCUMULATORS-1:0]        swap_ready;
  logic [ACCUMULATORS-1:0]        accumulator_ready;
  logic [ACCUMULATORS-1:0]        drain_read;
  logic                           drain_parity;
  logic [1:0]                     drain_page;
  logic [8:0]                     drain_word;
  logic [ACCUMULATORS-1:0][71:0]  drain_data;
  logic [ACCUMULATORS-1:0]        draining;
  logic [ACCUMULATORS-1:0][15:0]  corrected_count;
  logic [ACCUMULATORS-1:0]        uncorrectable;
  logic [ACCUMULATORS-1:0]        uncorrectable_buffer;
  logic [ACCUMULATORS-1:0][15:0]  dropped_beats;

  write_beat_t                    beat;
  write_beat_t [ACCUMULATORS-1:0] accumulator_beat;

  logic [MEMBERS-1:0]             wbuf_write;
  logic [MEMBERS-1:0][8:0]        wbuf_word;
  logic [MEMBERS-1:0][71:0]       wbuf_data;
  logic [MEMBERS-1:0]             wbuf_empty;

  logic [MEMBERS-1:0]             placer_cmd_valid;
  logic [MEMBERS-1:0]             placer_cmd_ready;
  member_cmd_t [MEMBERS-1:0]      placer_cmd;
  logic [MEMBERS-1:0]             placer_done_valid;

  logic [MEMBERS-1:0]             member_cmd_valid;
  logic [MEMBERS-1:0]             member_cmd_ready;
  member_cmd_t [MEMBERS-1:0]      member_cmd;
  logic [MEMBERS-1:0]             member_done_valid;
  member_done_t [MEMBERS-1:0]     member_done;

  /* verilator lint_off PINCONNECTEMPTY */
  write_scheduler #(.MEMBERS(MEMBERS)) placer (
    .clk                       (clk),
    .rst                       (rst),
    .write_valid               (write_valid),
    .write_ready               (write_ready),
    .write_tag                 (write_tag),
    .write_block               (write_block),
    .write_slot                (write_slot),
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
    .reloc_placed              (reloc_placed),
    .rbuf_read                 (rbuf_read),
    .rbuf_slot                 (rbuf_slot),
    .rbuf_word                 (rbuf_word),
    .rbuf_data                 (rbuf_data),
    .rbuf_start                (rbuf_start),
    .rbuf_done                 (rbuf_done),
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
    .accumulator_draining      (draining),
    .drain_read                (drain_read),
    .drain_parity              (drain_parity),
    .drain_page                (drain_page),
    .drain_word                (drain_word),
    .drain_data                (drain_data),
    .beat                      (beat),
    .array_valid               (1'b1),
    .array_members             (durable_set),
    .member_wbuf_empty         (wbuf_empty),
    .member_cmd_valid          (placer_cmd_valid),
    .member_cmd_ready          (placer_cmd_ready),
    .member_cmd                (placer_cmd),
    .member_done_valid         (placer_done_valid),
    .member_done               (member_done)
  );
  /* verilator lint_on PINCONNECTEMPTY */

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

  write_bus_tree #(.MEMBERS(MEMBERS)) bus (
    .clk              (clk),
    .rst              (rst),
    .beat             (beat),
    .wbuf_write       (wbuf_write),
    .wbuf_word        (wbuf_word),
    .wbuf_data        (wbuf_data),
    .accumulator_beat (accumulator_beat)
  );

  for (genvar a = 0; a < ACCUMULATORS; a++) begin : accumulators
    pq_accumulator #(.ID(a)) accumulator (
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
      .clear_errors         (1'b0),
      .corrected_count      (corrected_count[a]),
      .uncorrectable        (uncorrectable[a]),
      .uncorrectable_buffer (uncorrectable_buffer[a]),
      .dropped_beats        (dropped_beats[a]),
      .ready                (accumulator_ready[a]),
      .draining             (draining[a])
    );
  end

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar m = 0; m < MEMBERS; m++) begin : members
    member_command_arbiter arbiter (
      .clk              (clk),
      .rst              (rst),
      .write_valid      (placer_cmd_valid[m]),
      .write_ready      (placer_cmd_ready[m]),
      .write_cmd        (placer_cmd[m]),
      .write_done_valid (placer_done_valid[m]),
      .read_valid       (1'b0),
      .read_ready       (),
      .read_cmd         ('0),
      .read_done_valid  (),
      .cmd_valid        (member_cmd_valid[m]),
      .cmd_ready        (member_cmd_ready[m]),
      .cmd              (member_cmd[m]),
      .done_valid       (member_done_valid[m]),
      .done             (member_done[m])
    );

    member_standin #(.ID(m)) member (
      .clk          (clk),
      .rst          (rst),
      .wbuf_write   (wbuf_write[m]),
      .wbuf_word    (wbuf_word[m]),
      .wbuf_data    (wbuf_data[m]),
      .wbuf_empty   (wbuf_empty[m]),
      .cmd_valid    (member_cmd_valid[m]),
      .cmd_ready    (member_cmd_ready[m]),
      .cmd          (member_cmd[m]),
      .done_valid   (member_done_valid[m]),
      .done         (member_done[m]),
      .rbuf_full    (),
      .rbuf_read    (1'b0),
      .rbuf_word    (9'd0),
      .rbuf_data    (),
      .rbuf_release (1'b0)
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  commit_standin commit (
    .clk               (clk),
    .rst               (rst),
    .cycle             (cycle),
    .place_valid       (place_valid),
    .place_ready       (place_ready),
    .place_taken       (place_taken),
    .place_kind        (place_kind),
    .place_block       (place_block),
    .place_tag         (place_tag),
    .place_source      (place_source),
    .place_accumulator (place_accumulator),
    .place_slot        (place_slot),
    .result_valid      (result_valid),
    .result_placed     (result_placed),
    .result_seal       (result_seal),
    .stripe_open       (stripe_open),
    .stripe_index      (stripe_index),
    .stripe_handle     (stripe_handle),
    .stripe_host       (stripe_host),
    .stripe_mask       (stripe_mask),
    .stripe_pad        (stripe_pad),
    .stripe_retired    (stripe_retired),
    .durable_valid     (durable_valid),
    .durable_handle    (durable_handle),
    .durable_error     (durable_error),
    .summary_read      (summary_read),
    .summary_accumulator (summary_accumulator),
    .summary_slot      (summary_slot),
    .summary_entry     (summary_entry),
    .summary_stripe    (summary_stripe),
    .summary_seq       (summary_seq),
    .summary_horizon   (summary_horizon),
    .summary_mask      (summary_mask),
    .summary_kind      (summary_kind)
  );

  // --------------------------------------------------------------------------
  // Receive buffer model
  // --------------------------------------------------------------------------
  typedef enum int {
    BUFFER_FREE,
    BUFFER_FILLED,
    BUFFER_HANDED,
    BUFFER_PLACED,
    BUFFER_READING
  } buffer_state_t;

  typedef struct {
    logic [31:0] tag;
    block_t      block;
    int          slot;
  } host_write_t;

  logic [71:0]   receive_buffer [4][512];
  buffer_state_t buffer_state [4];
  int            buffer_next_word [4];
  host_write_t   waiting [$];
  host_write_t   handed [$];
  int            started_slot = -1;

  int            host_remaining = 0;
  int unsigned   host_gap_percent = 30;
  logic [31:0]   next_tag = 32'hFFFF_FF80;
  block_t        recent_blocks [$];
  longint        host_generated = 0;
  longint        host_finished = 0;
  longint        host_placed = 0;

  logic          rbuf_stage_valid = 1'b0;
  logic [1:0]    rbuf_stage_slot;
  logic [8:0]    rbuf_stage_word;

  function automatic block_t pick_block();
    block_t block;
    if (recent_blocks.size() != 0 && percent(15))
      block = recent_blocks[between(0, recent_blocks.size() - 1)];
    else
      block = block_t'($urandom % LOGICAL_BLOCKS);
    recent_blocks.push_back(block);
    if (recent_blocks.size() > 16) void'(recent_blocks.pop_front());
    return block;
  endfunction

  initial for (int s = 0; s < 4; s++) buffer_state[s] = BUFFER_FREE;

  always_ff @(posedge clk) begin
    // read port, two cycles of latency
    rbuf_stage_valid <= rbuf_read;
    rbuf_stage_slot  <= rbuf_slot;
    rbuf_stage_word  <= rbuf_word;
    if (rbuf_stage_valid) rbuf_data <= receive_buffer[rbuf_stage_slot][rbuf_stage_word];

    if (!rst) begin
      // a new payload lands in a free slot
      if (host_remaining > 0 && !percent(host_gap_percent)) begin
        int free;
        free = -1;
        for (int s = 3; s >= 0; s--) if (buffer_state[s] == BUFFER_FREE) free = s;
        if (free >= 0) begin
          host_write_t payload;
          payload.tag   = next_tag;
          payload.block = pick_block();
          payload.slot  = free;
          for (int w = 0; w < 512; w++) receive_buffer[free][w] <= coded(host_word(next_tag, w));
          buffer_state[free] = BUFFER_FILLED;
          waiting.push_back(payload);
          next_tag = next_tag + 1;
          host_remaining--;
          host_generated++;
        end
      end

      // hand-over to the placer
      if (write_valid && write_ready) begin
        buffer_state[waiting[0].slot] = BUFFER_HANDED;
        handed.push_back(waiting.pop_front());
      end

      // host proposals follow the hand-over order
      if (place_valid && place_ready && place_kind == ENTRY_HOST) begin
        if (handed.size() == 0) begin
          violation("host block proposed with no write handed to the placer");
        end else begin
          host_write_t next;
          next = handed.pop_front();
          if (place_tag != next.tag || place_block != next.block)
            violation($sformatf("host proposal tag 0x%0h block 0x%0h, expected tag 0x%0h block 0x%0h",
                                place_tag, place_block, next.tag, next.block));
          buffer_state[next.slot] = BUFFER_PLACED;
          host_placed++;
        end
      end

      // transfer protocol
      if (rbuf_start) begin
        if (started_slot >= 0)
          violation($sformatf("rbuf_start for slot %0d while slot %0d is still being read", rbuf_slot, started_slot));
        else if (buffer_state[rbuf_slot] != BUFFER_PLACED)
          violation($sformatf("rbuf_start for slot %0d, which holds no placed block", rbuf_slot));
        else begin
          buffer_state[rbuf_slot]     = BUFFER_READING;
          buffer_next_word[rbuf_slot] = 0;
          started_slot                = int'(rbuf_slot);
        end
      end
      if (rbuf_read) begin
        if (started_slot != int'(rbuf_slot))
          violation($sformatf("rbuf_read of slot %0d word %0d outside its transfer", rbuf_slot, rbuf_word));
        else if (int'(rbuf_word) != buffer_next_word[rbuf_slot])
          violation($sformatf("rbuf_read of slot %0d word %0d where word %0d is next",
                              rbuf_slot, rbuf_word, buffer_next_word[rbuf_slot]));
        else
          buffer_next_word[rbuf_slot]++;
      end
      if (rbuf_done) begin
        if (started_slot < 0)
          violation("rbuf_done without a transfer");
        else begin
          if (buffer_next_word[started_slot] != 512)
            violation($sformatf("rbuf_done for slot %0d after %0d words", started_slot,
                                buffer_next_word[started_slot]));
          buffer_state[started_slot] = BUFFER_FREE;
          started_slot  = -1;
          host_finished++;
        end
      end
    end

    write_valid <= !rst && waiting.size() != 0;
    if (waiting.size() != 0) begin
      write_tag   <= waiting[0].tag;
      write_block <= waiting[0].block;
      write_slot  <= 2'(waiting[0].slot);
    end
  end

  // --------------------------------------------------------------------------
  // Mover stand-in
  // --------------------------------------------------------------------------
  // Two staging pages, offered one at a time. A page holds the words of a
  // host write whose tag is the move's source, so the stripe check finds it.
  typedef enum int {
    STAGE_FREE,
    STAGE_LOADED,
    STAGE_HELD
  } stage_state_t;

  typedef struct {
    block_t      block;
    logic [31:0] source;
    int          buffer;
  } move_t;

  logic [71:0]  staging [2][512];
  stage_state_t stage_state [2];
  block_t       stage_block [2];
  logic [31:0]  stage_source [2];
  int           stage_next_word [2];
  move_t        offered [$];
  move_t        proposed [$];

  int           move_remaining = 0;
  int unsigned  move_gap_percent = 40;
  longint       moves_generated = 0;
  longint       moves_placed = 0;
  longint       moves_dropped = 0;
  int           reloc_transfer = -1;

  logic         reloc_stage_valid = 1'b0;
  logic         reloc_stage_buffer;
  logic [8:0]   reloc_stage_word;

  initial for (int b = 0; b < 2; b++) stage_state[b] = STAGE_FREE;

  function automatic bit moves_idle();
    return move_remaining == 0 && stage_state[0] == STAGE_FREE && stage_state[1] == STAGE_FREE;
  endfunction

  always_ff @(posedge clk) begin
    reloc_stage_valid  <= reloc_read;
    reloc_stage_buffer <= reloc_read_buffer;
    reloc_stage_word   <= reloc_word;
    if (reloc_stage_valid) reloc_data <= staging[reloc_stage_buffer][reloc_stage_word];

    if (!rst) begin
      // a fetched page lands in a free buffer
      if (move_remaining > 0 && !percent(move_gap_percent)) begin
        int free;
        free = -1;
        for (int b = 1; b >= 0; b--) if (stage_state[b] == STAGE_FREE) free = b;
        if (free >= 0) begin
          logic [31:0] source;
          source = {1'b1, 5'b00000, 20'($urandom), 6'(between(0, BLOCK_SLOTS - 1))};
          for (int w = 0; w < 512; w++) staging[free][w] <= coded(host_word(source, w));
          stage_state[free]  = STAGE_LOADED;
          stage_block[free]  = pick_block();
          stage_source[free] = source;
          move_remaining--;
          moves_generated++;
        end
      end

      // offers, one at a time
      if (reloc_valid && reloc_ready) begin
        move_t taken;
        taken.block  = reloc_block;
        taken.source = reloc_source;
        taken.buffer = int'(reloc_buffer);
        stage_state[reloc_buffer] = STAGE_HELD;
        offered.push_back(taken);
      end

      // proposals follow the offers
      if (place_valid && place_ready && place_kind == ENTRY_RELOCATION) begin
        if (offered.size() == 0) begin
          violation("move proposed with no move handed to the placer");
        end else begin
          move_t next;
          next = offered.pop_front();
          if (place_block != next.block || place_source != next.source)
            violation($sformatf("move proposal block 0x%0h source 0x%0h, expected block 0x%0h source 0x%0h",
                                place_block, place_source, next.block, next.source));
          proposed.push_back(next);
        end
      end

      // page reads
      if (reloc_read) begin
        if (stage_state[reloc_read_buffer] != STAGE_HELD || proposed.size() == 0 ||
            proposed[0].buffer != int'(reloc_read_buffer))
          violation($sformatf("staging read of buffer %0d word %0d outside a placed move", reloc_read_buffer,
                              reloc_word));
        else if (reloc_transfer != int'(reloc_read_buffer) && reloc_word != 0)
          violation($sformatf("staging read of buffer %0d starts at word %0d", reloc_read_buffer, reloc_word));
        else begin
          if (reloc_word == 0) begin
            reloc_transfer = int'(reloc_read_buffer);
            stage_next_word[reloc_read_buffer] = 0;
          end
          if (int'(reloc_word) != stage_next_word[reloc_read_buffer])
            violation($sformatf("staging read of buffer %0d word %0d where word %0d is next", reloc_read_buffer,
                                reloc_word, stage_next_word[reloc_read_buffer]));
          stage_next_word[reloc_read_buffer]++;
        end
      end

      // every move is finished once, placed after its whole page, dropped at once
      if (reloc_finish) begin
        if (proposed.size() == 0 || move_results.size() == 0 ||
            stage_state[reloc_finish_buffer] != STAGE_HELD) begin
          violation($sformatf("move finished for buffer %0d, which holds no answered move", reloc_finish_buffer));
        end else begin
          move_t done;
          bit    placed;
          done   = proposed.pop_front();
          placed = move_results.pop_front();
          if (done.buffer != int'(reloc_finish_buffer) || placed != reloc_placed)
            violation($sformatf("move of buffer %0d finished for buffer %0d placed %0b, the commit stand-in said %0b",
                                done.buffer, reloc_finish_buffer, reloc_placed, placed));
          if (reloc_placed && (reloc_transfer != done.buffer || stage_next_word[done.buffer] != 512))
            violation($sformatf("move of buffer %0d finished placed after %0d words", done.buffer,
                                reloc_transfer == done.buffer ? stage_next_word[done.buffer] : 0));
          if (!reloc_placed && reloc_transfer == done.buffer)
            violation($sformatf("dropped move of buffer %0d was read", done.buffer));
          reloc_transfer = -1;
          stage_state[reloc_finish_buffer] = STAGE_FREE;
          if (reloc_placed) moves_placed++;
          else              moves_dropped++;
        end
      end
    end

    if (!reloc_valid || reloc_ready) begin
      reloc_valid <= 1'b0;
      for (int b = 1; b >= 0; b--)
        if (!rst && stage_state[b] == STAGE_LOADED && !(reloc_valid && int'(reloc_buffer) == b)) begin
          reloc_valid  <= 1'b1;
          reloc_buffer <= 1'(b);
          reloc_block  <= stage_block[b];
          reloc_source <= stage_source[b];
        end
    end
  end

  // --------------------------------------------------------------------------
  // Member commands against the layout
  // --------------------------------------------------------------------------
  int  last_page [longint];
  int  page_commands = 0;

  // P and Q page 3 hold the summary, so they may be written only once the
  // summary is durable on its member, or once the durable set leaves that
  // member out.
  bit  summary_durable [int];
  int  summary_stripe_of [16];
  bit  summary_row_written [int];
  int  summary_rows_after_done = 0;
  int  summary_rows_without_member = 0;

  always_ff @(posedge clk)
    if (!rst)
      for (int m = 0; m < MEMBERS; m++)
        if (member_done_valid[m] && member_done[m].op == MEMBER_WRITE && member_done[m].tag[7:4] == 4'b0001 &&
            member_done[m].status == MEMBER_OK)
          summary_durable[summary_stripe_of[member_done[m].tag[3:0]]] = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst)
      for (int m = 0; m < MEMBERS; m++)
        if (member_cmd_valid[m] && member_cmd_ready[m]) begin
          member_cmd_t  command;
          int           stripe;
          int           page;
          int           role;
          int           kind;
          longint       key;
          stripe_record record;
          command = member_cmd[m];
          stripe  = int'(command.sector) >> 5;
          page    = (int'(command.sector) >> 3) & 3;
          page_commands++;
          if (command.op != MEMBER_WRITE || command.tag[7:6] != 2'b00)
            violation($sformatf("member %0d: command op %0d tag 0x%0h from the placer", m, command.op, command.tag));
          if (!by_stripe.exists(stripe)) begin
            violation($sformatf("member %0d: write to sector 0x%0h of stripe 0x%0h, which was never opened",
                                m, command.sector, stripe));
          end else begin
            record = by_stripe[stripe];
            role   = (m - stripe % 12 + 12) % 12;
            kind   = (role == 0) ? 2 : (role == 1) ? 3 : ((role - 2) * 4 + page == SUMMARY_SLOT) ? 1 : 0;
            if (m >= ARRAY_MEMBERS || !record.mask[m])
              violation($sformatf("member %0d outside mask 0x%0h of stripe 0x%0h gets page %0d",
                                  m, record.mask, stripe, page));
            if (int'(command.tag[5:4]) != kind || int'(command.tag[3:0]) != record.handle)
              violation($sformatf("member %0d stripe 0x%0h page %0d: tag 0x%0h, expected kind %0d handle %0d",
                                  m, stripe, page, command.tag, kind, record.handle));
            if (kind == 0 && !record.filled[(role - 2) * 4 + page])
              violation($sformatf("member %0d stripe 0x%0h: page %0d written before its slot was placed",
                                  m, stripe, page));
            if (kind != 0 && !record.sealed)
              violation($sformatf("member %0d stripe 0x%0h: page kind %0d written before the seal", m, stripe, kind));
            if (kind == 1) begin
              summary_durable[stripe]                  = 1'b0;
              summary_stripe_of[int'(command.tag[3:0])] = stripe;
            end
            if ((kind == 2 || kind == 3) && page == 3) begin
              int holder;
              holder = chunk_member(stripe, DATA_CHUNKS - 1);
              summary_row_written[stripe] = 1'b1;
              if (!durable_set[holder]) summary_rows_without_member++;
              else if (record.mask[holder] && summary_durable.exists(stripe) && summary_durable[stripe])
                summary_rows_after_done++;
              else if (record.mask[holder])
                violation($sformatf("member %0d stripe 0x%0h: %s page 3 written before the summary is durable on member %0d",
                                    m, stripe, kind == 2 ? "P" : "Q", holder));
              else
                violation($sformatf("member %0d stripe 0x%0h: %s page 3 written while member %0d of the summary is out of the stripe but in the durable set",
                                    m, stripe, kind == 2 ? "P" : "Q", holder));
            end
            key = page_key(m, stripe);
            if (page != (last_page.exists(key) ? last_page[key] + 1 : 0))
              violation($sformatf("member %0d stripe 0x%0h: page %0d written out of order", m, stripe, page));
            last_page[key] = page;
          end
        end
  end

  // --------------------------------------------------------------------------
  // Accumulator protocol
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst)
      for (int a = 0; a < ACCUMULATORS; a++) begin
        if (swap[a] && !swap_ready[a])
          violation($sformatf("swap of accumulator %0d while swap_ready is low", a));
        if (drain_read[a] && !draining[a])
          violation($sformatf("drain read of accumulator %0d page %0d word %0d while draining is low",
                              a, drain_page, drain_word));
        if (accumulator_beat[a].valid && accumulator_beat[a].kind == WRITE_DATA && !accumulator_ready[a])
          violation($sformatf("write beat for accumulator %0d while it is not ready", a));
      end
  end

  // --------------------------------------------------------------------------
  // Expected pages
  // --------------------------------------------------------------------------
  bit flip_expected = 0;
  bit flipped_here  = 0;

  function automatic void summary_page(input stripe_record record, output logic [63:0] page [512]);
    logic [31:0] crc;
    for (int w = 0; w < 512; w++) page[w] = '0;
    page[0] = {12'h0, stripe_t'(record.stripe), SUMMARY_MAGIC};
    page[1] = {16'h0, record.seq};
    page[2] = {16'h0, record.horizon};
    page[3] = {46'h0, record.carrier ? 2'(STRIPE_CARRIER) : 2'(STRIPE_DATA), 3'b000, record.mask};
    for (int i = 0; i < BLOCK_SLOTS; i++) page[4 + i / 2][32 * (i % 2) +: 32] = record.entry[i];
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < 504; b++) crc = crc_byte(crc, page[b / 8][8 * (b % 8) +: 8]);
    page[63] = {32'h0, ~crc};
  endfunction

  // Field-by-field decode of the summary as it sits on its member
  task automatic decode_summary(input stripe_record record, input int member, input int sector);
    logic [63:0] word [512];
    logic [31:0] crc;
    bit          zero_ok;
    bit          entries_ok;
    for (int w = 0; w < 512; w++) word[w] = media_read(member, sector, w)[63:0];
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < 504; b++) crc = crc_byte(crc, word[b / 8][8 * (b % 8) +: 8]);
    check(word[0][31:0] == SUMMARY_MAGIC && word[0][63:52] == 0,
          $sformatf("stripe 0x%0h summary magic word 0x%0h", record.stripe, word[0]));
    check(int'(word[0][51:32]) == record.stripe,
          $sformatf("stripe 0x%0h summary names stripe 0x%0h", record.stripe, word[0][51:32]));
    check(word[1] == {16'h0, record.seq},
          $sformatf("stripe 0x%0h summary sequence 0x%0h, expected 0x%0h", record.stripe, word[1], record.seq));
    check(word[2] == {16'h0, record.horizon},
          $sformatf("stripe 0x%0h summary horizon 0x%0h, expected 0x%0h", record.stripe, word[2], record.horizon));
    check(word[3][12:0] == record.mask && word[3][15:13] == 0 && word[3][63:18] == 0,
          $sformatf("stripe 0x%0h summary mask word 0x%0h, mask 0x%0h", record.stripe, word[3], record.mask));
    check(word[3][17:16] == (record.carrier ? 2'(STRIPE_CARRIER) : 2'(STRIPE_DATA)),
          $sformatf("stripe 0x%0h summary kind %0d", record.stripe, word[3][17:16]));
    entries_ok = 1;
    for (int i = 0; i < BLOCK_SLOTS; i++)
      if (word[4 + i / 2][32 * (i % 2) +: 32] != record.entry[i]) begin
        entries_ok = 0;
        $display("      stripe 0x%0h entry %0d: 0x%0h, expected 0x%0h", record.stripe, i,
                 word[4 + i / 2][32 * (i % 2) +: 32], record.entry[i]);
      end
    check(entries_ok, $sformatf("stripe 0x%0h summary entries", record.stripe));
    zero_ok = word[23][63:32] == 0 && word[63][63:32] == 0;
    for (int w = 24; w < 63; w++) if (word[w] != 0) zero_ok = 0;
    for (int w = 64; w < 512; w++) if (word[w] != 0) zero_ok = 0;
    check(zero_ok, $sformatf("stripe 0x%0h summary zero fields", record.stripe));
    check(word[63][31:0] == ~crc,
          $sformatf("stripe 0x%0h summary CRC 0x%0h, expected 0x%0h", record.stripe, word[63][31:0], ~crc));
  endtask

  int host_pages_checked = 0;
  int move_pages_checked = 0;

  task automatic check_stripe(input stripe_record record);
    logic [63:0] expected [512];
    logic [63:0] p_page [4][512];
    logic [63:0] q_page [4][512];
    int          p_member;
    int          q_member;

    for (int p = 0; p < 4; p++)
      for (int w = 0; w < 512; w++) begin
        p_page[p][w] = '0;
        q_page[p][w] = '0;
      end

    for (int slot = 0; slot < SLOTS; slot++) begin
      int    chunk;
      int    page;
      int    member;
      int    sector;
      bit    page_good;
      int    first_bad;
      logic [7:0] factor;
      chunk  = slot / 4;
      page   = slot % 4;
      member = chunk_member(record.stripe, chunk);
      sector = record.stripe * 32 + page * 8;
      factor = gf_power(chunk);

      if (slot == SUMMARY_SLOT) begin
        summary_page(record, expected);
      end else if (record.entry[slot][30:29] == ENTRY_HOST ||
                   record.entry[slot][30:29] == ENTRY_RELOCATION) begin
        for (int w = 0; w < 512; w++) expected[w] = host_word(record.tag[slot], w);
      end else begin
        for (int w = 0; w < 512; w++) expected[w] = '0;
        if (record.mask[member] && record.entry[slot][30:29] != ENTRY_PAD)
          violation($sformatf("stripe 0x%0h slot %0d: entry kind %0d", record.stripe, slot,
                              record.entry[slot][30:29]));
      end
      if (!record.mask[member] && slot != SUMMARY_SLOT)
        check(record.entry[slot][30:29] == ENTRY_PAD,
              $sformatf("stripe 0x%0h slot %0d on absent member %0d is not a pad", record.stripe, slot, member));

      for (int w = 0; w < 512; w++) begin
        p_page[page][w] ^= expected[w];
        q_page[page][w] ^= gf_scale_word(expected[w], factor);
      end

      flipped_here = 0;
      if (record.entry[slot][30:29] == ENTRY_HOST && flip_expected) begin
        expected[0][0] = ~expected[0][0];
        flip_expected  = 0;
        flipped_here   = 1;
      end

      if (record.mask[member]) begin
        page_good   = page_present(member, sector) && media_writes[page_key(member, sector)] == 1;
        first_bad = -1;
        if (page_good)
          for (int w = 0; w < 512; w++)
            if (media_read(member, sector, w) != coded(expected[w]) && first_bad < 0) first_bad = w;
        check(page_good && first_bad < 0,
              $sformatf("stripe 0x%0h slot %0d (member %0d sector 0x%0h): %s", record.stripe, slot, member, sector,
                        !page_present(member, sector) ? "no page written" :
                        media_writes[page_key(member, sector)] != 1 ? "written more than once" :
                        $sformatf("word %0d is 0x%0h, expected 0x%0h%s", first_bad,
                                  media_read(member, sector, first_bad), coded(expected[first_bad]),
                                  flipped_here ? " (expected value flipped by +flip_expected)" : "")));
        if (record.entry[slot][30:29] == ENTRY_HOST && slot != SUMMARY_SLOT) host_pages_checked++;
        if (record.entry[slot][30:29] == ENTRY_RELOCATION && slot != SUMMARY_SLOT) move_pages_checked++;
        if (slot == SUMMARY_SLOT && page_good) decode_summary(record, member, sector);
      end else begin
        check(!page_present(member, sector),
              $sformatf("stripe 0x%0h slot %0d: absent member %0d got a page", record.stripe, slot, member));
      end
    end

    // parity chunks
    p_member = role_member(record.stripe, 0);
    q_member = role_member(record.stripe, 1);
    for (int page = 0; page < 4; page++) begin
      int sector;
      sector = record.stripe * 32 + page * 8;
      for (int parity = 0; parity < 2; parity++) begin
        int member;
        int first_bad;
        member = (parity == 0) ? p_member : q_member;
        if (record.mask[member]) begin
          first_bad = -1;
          if (page_present(member, sector))
            for (int w = 0; w < 512; w++)
              if (media_read(member, sector, w) !=
                  coded(parity == 0 ? p_page[page][w] : q_page[page][w]) && first_bad < 0) first_bad = w;
          check(page_present(member, sector) && media_writes[page_key(member, sector)] == 1 && first_bad < 0,
                $sformatf("stripe 0x%0h %s page %0d on member %0d: %s", record.stripe, parity == 0 ? "P" : "Q",
                          page, member, !page_present(member, sector) ? "not written" :
                          $sformatf("word %0d is 0x%0h, expected 0x%0h", first_bad,
                                    media_read(member, sector, first_bad),
                                    coded(parity == 0 ? p_page[page][first_bad] : q_page[page][first_bad]))));
        end else begin
          check(!page_present(member, sector),
                $sformatf("stripe 0x%0h %s page %0d: absent member %0d got a page", record.stripe,
                          parity == 0 ? "P" : "Q", page, member));
        end
      end
    end
  endtask

  function automatic int present_pads(input stripe_record record);
    int count;
    count = 0;
    for (int slot = 0; slot < BLOCK_SLOTS; slot++)
      if (record.entry[slot][30:29] == ENTRY_PAD && record.mask[chunk_member(record.stripe, slot / 4)]) count++;
    return count;
  endfunction

  task automatic check_durability(input stripe_record record);
    check(record.retired, $sformatf("stripe 0x%0h sealed but never retired by the placer", record.stripe));
    check(record.committed && record.durable == 4 * record.members(),
          $sformatf("stripe 0x%0h: %0d durable reports for %0d members", record.stripe, record.durable,
                    record.members()));
    check(record.durable_errors == record.expected_errors,
          $sformatf("stripe 0x%0h: %0d durable errors, expected %0d", record.stripe, record.durable_errors,
                    record.expected_errors));
  endtask

  // --------------------------------------------------------------------------
  // Sequence helpers
  // --------------------------------------------------------------------------
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits give up once nothing has moved for this long, because a stuck
  // accumulator would otherwise hold every later phase to its full limit.
  localparam longint STALL_LIMIT = 60_000;
  longint last_progress = 0;

  always_ff @(posedge clk)
    if (durable_valid || result_valid || rbuf_read || summary_read) last_progress <= cycle;

  function automatic bit stalled();
    return cycle - last_progress > STALL_LIMIT;
  endfunction

  function automatic bit everything_committed();
    foreach (records[i]) if (records[i].sealed && !records[i].committed) return 0;
    return 1;
  endfunction

  task automatic wait_until_placed(input longint limit);
    longint start;
    start = cycle;
    while ((host_remaining != 0 || waiting.size() != 0 || handed.size() != 0 || started_slot >= 0 ||
            !moves_idle()) && cycle - start < limit && !stalled())
      @(posedge clk);
    check(cycle - start < limit && !stalled(),
          $sformatf("host blocks or moves still waiting after %0d cycles", cycle - start));
  endtask

  // Pads every open stripe and stops new ones, then waits for every seal
  // to commit.
  task automatic flush_all(input longint limit);
    longint start;
    open_enable = 0;
    wait_cycles(2);
    for (int a = 0; a < ACCUMULATORS; a++) pad_request[a] = 1;
    start = cycle;
    while ((stripe_open != 0 || !everything_committed() || swap_ready != 3'b111) && cycle - start < limit &&
           !stalled())
      @(posedge clk);
    check(cycle - start < limit && !stalled(),
          $sformatf("flush did not finish in %0d cycles (open %b, swap_ready %b)", cycle - start, stripe_open,
                    swap_ready));
  endtask

  task automatic set_member_timing(input int take_low, input int take_high, input int settle_low,
                                   input int settle_high);
    for (int m = 0; m < MEMBERS; m++) begin
      take_min[m]   = take_low;
      take_max[m]   = take_high;
      settle_min[m] = settle_low;
      settle_max[m] = settle_high;
    end
  endtask

  // Sustained rate over whole seals once the pipeline is full
  task automatic measure_rate(input string name, input int warm, input int count, input longint limit,
                              output real rate);
    int     first;
    longint start;
    real    cycles_per_stripe;
    first = seal_cycles.size() + warm;
    start = cycle;
    host_remaining = 1 << 30;
    while (seal_cycles.size() < first + count + 1 && cycle - start < limit && !stalled()) @(posedge clk);
    if (seal_cycles.size() < first + count + 1) begin
      violation($sformatf("rate run %s: %0d seals in %0d cycles", name, seal_cycles.size() - first + warm,
                          cycle - start));
      rate = 0.0;
    end else begin
      cycles_per_stripe = real'(seal_cycles[first + count] - seal_cycles[first]) / real'(count);
      rate = real'(BLOCK_SLOTS) * 4096.0 * CORE_MHZ / cycles_per_stripe;
      $display("RATE %s: %0d stripes, %.0f core cycles per stripe, %.1f MB/s of blocks (target %.0f)",
               name, count, cycles_per_stripe, rate, TARGET_MBS);
    end
    host_remaining = 0;
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    real fast_rate;
    real device_rate;
    int  kept_stripes;
    int  sealed_count;
    int  short_masks = 0;
    int  carriers = 0;
    int  relocation_only = 0;
    int  padded = 0;
    int  injected = 0;
    int  mixed = 0;
    int  moved_only = 0;
    int  first_record;
    int  stall_seals;
    int  stall_moves;
    longint host_before;

    gf_build();
    crc_build();
    if ($test$plusargs("flip_expected")) flip_expected = 1;

    // random traffic with every stand-in delay and stall on
    error_on_number = 5;
    absent_percent  = 40;
    wait_cycles(10);
    @(negedge clk) rst = 1'b0;
    host_remaining = 240;
    move_remaining = 160;
    while (host_placed < 120) @(posedge clk);
    // An empty open stripe gets no block while a fuller one has a ready
    // member, so the carrier goes to whichever accumulator opens next.
    relocation_next[1] = 1;
    carrier_any        = 1;
    host_remaining += 200;
    move_remaining += 60;
    while (host_placed < 260) @(posedge clk);

    // flush in mid-traffic, padding every open stripe that holds blocks
    for (int a = 0; a < ACCUMULATORS; a++)
      if (open_record[a] != null && open_record[a].host_blocks != 0) pad_request[a] = 1;
    host_remaining += 160;
    wait_until_placed(1_000_000);
    flush_all(400_000);

    kept_stripes = 0;
    foreach (records[i])
      if (records[i].sealed && records[i].kept) begin
        check_stripe(records[i]);
        check_durability(records[i]);
        kept_stripes++;
        if (records[i].mask != 13'h0FFF) short_masks++;
        if (records[i].carrier) carriers++;
        if (!records[i].host && !records[i].carrier) relocation_only++;
        if (!records[i].host && !records[i].carrier && records[i].moves != 0 && records[i].host_blocks == 0)
          moved_only++;
        if (records[i].host_blocks != 0 && records[i].moves != 0) mixed++;
        if (records[i].host_blocks != 0 && present_pads(records[i]) != 0) padded++;
        injected += records[i].expected_errors;
      end
    check(host_finished == host_generated, $sformatf("%0d of %0d host blocks read from the receive buffer",
                                                     host_finished, host_generated));
    check(host_pages_checked == host_generated,
          $sformatf("%0d host pages found for %0d host blocks", host_pages_checked, host_generated));
    check(moves_placed + moves_dropped == moves_generated && move_pages_checked == moves_placed &&
          moves_placed != 0 && moves_dropped != 0,
          $sformatf("%0d moves: %0d placed, %0d dropped, %0d moved pages found", moves_generated, moves_placed,
                    moves_dropped, move_pages_checked));
    check(moved_only > 0 && mixed > 0,
          $sformatf("moves went into %0d relocation-only stripes and %0d stripes with host blocks", moved_only, mixed));
    $display("INFO random traffic: %0d stripes sealed and compared, %0d host blocks, %0d page commands, cycle %0d",
             kept_stripes, host_generated, page_commands, cycle);
    $display("INFO %0d with absent members, %0d carriers, %0d relocation-only, %0d with flush pads, %0d durable errors injected",
             short_masks, carriers, relocation_only, padded, injected);
    $display("INFO %0d moves offered, %0d placed, %0d dropped at placement", moves_generated, moves_placed,
             moves_dropped);
    check(short_masks > 0 && carriers > 0 && relocation_only > 0 && padded > 0 && injected > 0,
          "random traffic covered absent members, carriers, relocation-only stripes, flush pads and a failed write");
    if ($test$plusargs("short")) begin
      $display("%0d passed, %0d failed", passed, failed);
`ifdef VERILATOR
      tb_exit(failed == 0 ? 0 : 1);
`else
      $finish;
`endif
    end

    // Space low: every new stripe is relocation-only, so host writes wait
    // while moves fill three stripes, then resume once host stripes open.
    first_record      = records.size();
    space_low         = 1;
    drop_percent      = 0;
    absent_percent    = 0;
    host_before       = host_placed;
    host_remaining    = 12;
    move_remaining    = 3 * BLOCK_SLOTS + 6;
    open_enable       = 1;
    begin
      longint start;
      start = cycle;
      do begin
        @(posedge clk);
        stall_seals = 0;
        for (int i = first_record; i < records.size(); i++) if (records[i].sealed) stall_seals++;
      end while (stall_seals < 3 && cycle - start < 600_000 && !stalled());
    end
    check(stall_seals >= 3 && host_placed == host_before,
          $sformatf("space low: %0d relocation-only seals, %0d host blocks placed meanwhile", stall_seals,
                    host_placed - host_before));
    flush_all(400_000);
    space_low       = 0;
    open_enable     = 1;
    wait_until_placed(1_000_000);
    flush_all(400_000);
    check(host_placed == host_before + 12, $sformatf("space low: %0d of 12 host blocks placed after space returned",
                                                     host_placed - host_before));
    stall_moves = 0;
    for (int i = first_record; i < records.size(); i++)
      if (records[i].sealed && records[i].kept) begin
        check_stripe(records[i]);
        check_durability(records[i]);
        if (!records[i].host) begin
          stall_moves += records[i].moves;
          check(records[i].host_blocks == 0,
                $sformatf("relocation-only stripe 0x%0h holds %0d host blocks", records[i].stripe,
                          records[i].host_blocks));
        end
      end
    check(stall_moves >= 3 * BLOCK_SLOTS,
          $sformatf("space low: %0d moves in relocation-only stripes", stall_moves));
    $display("INFO space low: %0d relocation-only seals, %0d moves in them, host writes waited", stall_seals,
             stall_moves);
    drop_percent = 30;

    // Every member in the durable set from here on. With the member of slot
    // 39 left out of each new stripe, P and Q page 3 wait until the durable
    // set drops that member, while pages 0 to 2 drain.
    if (!stalled()) begin
      int held;
      int drained_early;
      durable_set    = 13'h0FFF;
      first_record   = records.size();
      absent_summary = 1;
      host_before    = host_placed;
      host_remaining = 2 * BLOCK_SLOTS;
      open_enable    = 1;
      begin
        longint start;
        start = cycle;
        do begin
          @(posedge clk);
          stall_seals = 0;
          for (int i = first_record; i < records.size(); i++) if (records[i].sealed) stall_seals++;
        end while (stall_seals < 2 && cycle - start < 600_000 && !stalled());
      end
      wait_cycles(20_000);
      held          = 0;
      drained_early = 0;
      for (int i = first_record; i < records.size(); i++)
        if (records[i].sealed) begin
          if (summary_row_written.exists(records[i].stripe) && summary_row_written[records[i].stripe])
            drained_early++;
          else
            held++;
        end
      check(stall_seals >= 2 && held == stall_seals && drained_early == 0,
            $sformatf("summary member out: %0d sealed, %0d with P and Q page 3 held, %0d written early",
                      stall_seals, held, drained_early));
      durable_set    = '0;
      absent_summary = 0;
      wait_until_placed(1_000_000);
      flush_all(400_000);
      for (int i = first_record; i < records.size(); i++)
        if (records[i].sealed && records[i].kept) begin
          check_stripe(records[i]);
          check_durability(records[i]);
        end
      $display("INFO summary member out: %0d stripes held P and Q page 3 until the durable set dropped it",
               held);
      durable_set = 13'h0FFF;
    end

    // The rate runs need all three accumulators, so they are skipped, and
    // fail, once the random traffic has stalled.
    if (stalled()) begin
      violation($sformatf("rate runs skipped because the write path has stalled since cycle %0d", last_progress));
    end else begin
      // sustained rate, members without delay
      keep_pages       = 0;
      stall_percent    = 0;
      ready_percent    = 100;
      latency_min      = 2;
      latency_max      = 2;
      open_delay_min   = 1;
      open_delay_max   = 1;
      absent_percent   = 0;
      host_gap_percent = 0;
      set_member_timing(2, 2, 1, 1);
      open_enable = 1;
      measure_rate("members without delay", 6, 24, 1_000_000, fast_rate);
      wait_until_placed(100_000);
      flush_all(100_000);

      // sustained rate, members at the device speed
      if (!stalled()) begin
        set_member_timing(DEVICE_TAKE, DEVICE_TAKE, DEVICE_SETTLE, DEVICE_SETTLE);
        open_enable = 1;
        measure_rate("members at device speed", 3, 10, 1_000_000, device_rate);
        wait_until_placed(100_000);
        flush_all(400_000);
      end else begin
        violation($sformatf("device-speed rate run skipped because the write path has stalled since cycle %0d",
                            last_progress));
        device_rate = 0.0;
      end
      check(device_rate >= TARGET_MBS,
            $sformatf("block rate %.1f MB/s with members at device speed, below %.0f MB/s", device_rate, TARGET_MBS));
      check(fast_rate >= TARGET_MBS,
            $sformatf("block rate %.1f MB/s with members without delay, below %.0f MB/s", fast_rate, TARGET_MBS));

      sealed_count = 0;
      foreach (records[i])
        if (records[i].sealed) begin
          sealed_count++;
          if (!records[i].kept) check_durability(records[i]);
        end
      $display("INFO %0d stripes sealed in all, %0d cycles", sealed_count, cycle);
      $display("INFO P and Q page 3: %0d written after the summary was durable, %0d with its member outside the durable set",
               summary_rows_after_done, summary_rows_without_member);
      check(summary_rows_after_done > 0 && summary_rows_without_member > 0,
            "P and Q page 3 were not seen both after a durable summary and with the summary member out");
    end

    for (int a = 0; a < ACCUMULATORS; a++) begin
      check(dropped_beats[a] == 0 && !uncorrectable[a] && corrected_count[a] == 0,
            $sformatf("accumulator %0d: %0d dropped beats, uncorrectable %0b, %0d corrected", a,
                      dropped_beats[a], uncorrectable[a], corrected_count[a]));
    end

    $display("%0d passed, %0d failed", passed, failed);
`ifdef VERILATOR
    tb_exit(failed == 0 ? 0 : 1);
`else
    $finish;
`endif
  end

  // Whole-run guard
  initial begin
    #(60_000_000);
    violation("run limit of 60 ms reached");
    $display("%0d passed, %0d failed", passed, failed);
`ifdef VERILATOR
    tb_exit(1);
`else
    $finish;
`endif
  end

endmodule
