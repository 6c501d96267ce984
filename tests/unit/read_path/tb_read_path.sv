// ============================================================================
// tb_read_path.sv : dispatcher, read path, registers and board port
// ============================================================================

`timescale 1ns/1ps

module tb_read_path;
  import raid_pkg::*;
  import core_unit_pkg::*;

`ifdef VERILATOR
  import "DPI-C" function void tb_exit(input int status);
`endif

  localparam int  MEMBERS   = 13;
  localparam real CORE_HALF = 5.3333;   // 93.75 MHz
  localparam real SPI_HALF  = 20.0;     // 25 MHz
  localparam int  SLOTS_IN_FLIGHT = 16;

  localparam logic [31:0] ID_VALUE = 32'h4252_0001;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic   clk = 1'b0;
  logic   rst = 1'b1;
  logic   rst_bc = 1'b1;
  longint cycle = 0;

  always #(CORE_HALF) clk = ~clk;
  always_ff @(posedge clk) cycle <= cycle + 1;

  logic bc_sck  = 1'b0;
  logic bc_cs_n = 1'b1;
  logic bc_mosi = 1'b0;
  logic bc_miso;

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------
  logic        cmd_valid;
  logic        cmd_ready;
  logic [7:0]  cmd_type;
  logic [31:0] cmd_tag;
  logic [31:0] cmd_arg;
  logic [1:0]  cmd_slot;

  logic        write_valid;
  logic        write_ready = 1'b0;
  logic [31:0] write_tag;
  block_t      write_block;
  logic [1:0]  write_slot;
  logic        accepted_valid;
  logic [31:0] accepted_tag;

  logic        read_valid;
  logic        read_ready;
  logic [31:0] read_tag;
  block_t      read_block;

  logic        register_valid;
  logic        register_ready;
  logic        register_write;
  logic [15:0] register_address;
  logic [31:0] register_data;
  logic        register_response;
  logic [31:0] register_read_data;

  logic        flush_request;
  logic [31:0] completed_tag = 32'hFFFF_FFF0;
  logic        completed_change = 1'b0;
  logic        writes_refused = 1'b0;
  logic        resume_valid;
  logic [31:0] resume_tag;
  logic        write_hold;
  logic        handback_busy;
  logic [1:0]  handback_slot;
  logic        handback_start;
  logic        handback_done;

  logic        read_error_valid;
  logic        read_error_ready;
  logic [31:0] read_error_tag;
  logic [31:0] read_error_status;

  logic [7:0]  event_pending;
  logic        event_interrupt;
  logic [7:0]  event_pulse = '0;

  logic        msg_valid;
  logic        msg_ready = 1'b0;
  logic [7:0]  msg_type;
  logic [31:0] msg_tag;
  logic [31:0] msg_arg;
  logic [15:0] unknown_commands;

  logic        lookup_valid;
  logic        lookup_ready = 1'b0;
  block_t      lookup_block;
  logic [3:0]  lookup_id;
  logic        lookup_done = 1'b0;
  logic [31:0] lookup_entry = '0;
  logic [3:0]  lookup_done_id = '0;
  logic        read_release;
  logic [3:0]  release_id;

  logic [MEMBERS-1:0]         reader_cmd_valid;
  logic [MEMBERS-1:0]         reader_cmd_ready;
  member_cmd_t                reader_cmd;
  logic [MEMBERS-1:0]         reader_done_valid;
  logic [MEMBERS-1:0]         rbuf_release;

  logic [MEMBERS-1:0]         writer_cmd_valid;
  logic [MEMBERS-1:0]         writer_cmd_ready;
  member_cmd_t [MEMBERS-1:0]  writer_cmd;
  logic [MEMBERS-1:0]         writer_done_valid;

  logic [MEMBERS-1:0]         member_cmd_valid;
  logic [MEMBERS-1:0]         member_cmd_ready;
  member_cmd_t [MEMBERS-1:0]  member_cmd;
  logic [MEMBERS-1:0]         member_done_valid;
  member_done_t [MEMBERS-1:0] member_done;
  logic [MEMBERS-1:0]         member_rbuf_full;

  logic                       bus_read;
  logic [3:0]                 bus_member;
  logic [8:0]                 bus_word;
  logic                       bus_data_valid;
  logic [71:0]                bus_data;
  logic [MEMBERS-1:0]         member_rbuf_read;
  logic [MEMBERS-1:0][8:0]    member_rbuf_word;
  logic [MEMBERS-1:0][71:0]   member_rbuf_data;

  logic                       fetch_valid = 1'b0;
  logic                       fetch_ready;
  read_dest_t                 fetch_dest = READ_TO_MOVER;
  logic [3:0]                 fetch_id = '0;
  logic                       fetch_by_block = 1'b0;
  block_t                     fetch_block = '0;
  logic [31:0]                fetch_expect = '0;
  stripe_t                    fetch_stripe = '0;
  logic [5:0]                 fetch_slot = '0;
  logic                       fetch_beat_valid;
  read_dest_t                 fetch_beat_dest;
  logic [3:0]                 fetch_beat_id;
  logic [8:0]                 fetch_beat_word;
  logic [71:0]                fetch_beat_data;
  logic                       fetch_end_valid;
  read_dest_t                 fetch_end_dest;
  logic [3:0]                 fetch_end_id;
  logic [1:0]                 fetch_end_status;
  logic [3:0]                 fetch_end_hold;
  logic                       fetch_release = 1'b0;
  logic [3:0]                 fetch_release_hold = '0;

  logic [1:0]                 solver_start;
  logic [1:0][3:0]            solver_wanted;
  logic [1:0][3:0]            solver_other;
  logic [1:0]                 solver_ready;
  logic [1:0]                 solver_idle;
  logic [1:0]                 solver_failed;
  logic [1:0]                 solver_in_valid;
  logic [3:0]                 solver_in_role;
  logic [8:0]                 solver_in_word;
  logic [71:0]                solver_in_data;
  logic [1:0]                 solver_out_read;
  logic [8:0]                 solver_out_word;
  logic [1:0]                 solver_out_valid;
  logic [1:0][71:0]           solver_out_data;

  // Members the read path sees as failed, apart from the register view
  logic [MEMBERS-1:0]         array_failed = '0;

  logic                       txb_space = 1'b0;
  logic                       txb_start;
  logic [31:0]                txb_tag;
  logic [31:0]                txb_arg;
  logic                       txb_write;
  logic [71:0]                txb_data;

  logic                       board_valid;
  logic                       board_ready;
  logic                       board_write;
  logic [15:0]                board_address;
  logic [31:0]                board_data;
  logic                       board_response;
  logic [31:0]                board_read_data;

  // Status inputs of the register file
  logic              link_up = 1'b1;
  logic              power_fail = 1'b0;
  logic              host_stall = 1'b1;
  logic              internal_error = 1'b0;
  logic              startup_done = 1'b1;
  logic              sdram_ready = 1'b1;
  logic [47:0]       horizon = 48'h1234_5678_9ABC;
  logic [47:0]       acknowledged = 48'h1234_5678_9AB0;
  logic [47:0]       next_seq = 48'h1234_5678_9AC0;
  logic [20:0]       free_count = 21'h1_2345;
  logic [12:0]       member_present = 13'h1FFF;
  logic [12:0]       member_failed = 13'h0021;
  logic [12:0][31:0] member_sec_count;
  logic [12:0][15:0] member_crc_errors;
  logic [12:0][15:0] member_timeouts;
  logic [4:0][15:0]  link_counters;
  logic [2:0][15:0]  accumulator_corrected;
  logic [2:0]        accumulator_uncorrectable = 3'b010;
  logic              status_valid;
  logic [3:0]        status_member;
  logic [31:0]       status_sec_count;
  logic [15:0]       status_crc_errors;
  logic [15:0]       status_timeouts;

  member_status_broadcast #(.MEMBERS(13)) status_broadcast (
    .clk               (clk),
    .rst               (rst),
    .member_ready      (13'h1FFF),
    .member_present    (member_present),
    .member_sec_count  (member_sec_count),
    .member_crc_errors (member_crc_errors),
    .member_timeouts   (member_timeouts),
    .status_valid      (status_valid),
    .status_member     (status_member),
    .status_present    (),
    .status_sec_count  (status_sec_count),
    .status_crc_errors (status_crc_errors),
    .status_timeouts   (status_timeouts),
    .paired_ready      (),
    .paired_present    ()
  );

  logic              flush_pulse;
  logic              clear_errors;
  logic [5:0]        reset_request;
  logic [15:0]       flush_time_us;

  initial begin
    for (int m = 0; m < 13; m++) begin
      member_sec_count[m]  = 32'h01D0_0000 + 32'(m);
      member_crc_errors[m] = 16'(16'h0100 + m);
      member_timeouts[m]   = 16'(16'h0200 + m);
    end
    for (int i = 0; i < 5; i++) link_counters[i] = 16'(16'h0300 + i);
    for (int a = 0; a < 3; a++) accumulator_corrected[a] = 16'(16'h0400 + a);
  end

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------
  // Mover stand-in: every victim is answered with mover_status, by default
  // refused as if its queue were full
  logic [7:0]  mover_status = 8'h01;
  logic        relocate_valid;
  logic        relocate_ready;
  logic [31:0] relocate_arg;
  logic        reloc_done_valid;
  logic        reloc_done_ready;
  logic [31:0] reloc_done_arg;

  assign relocate_ready = !rst && !reloc_done_valid;

  always_ff @(posedge clk)
    if (rst) begin
      reloc_done_valid <= 1'b0;
      reloc_done_arg   <= '0;
    end else if (relocate_valid && relocate_ready) begin
      reloc_done_valid <= 1'b1;
      reloc_done_arg   <= {mover_status, 4'h0, relocate_arg[19:0]};
    end else if (reloc_done_ready) begin
      reloc_done_valid <= 1'b0;
    end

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
    .unknown_commands   (unknown_commands)
  );

  read_path #(.MEMBERS(MEMBERS), .SLOTS_IN_FLIGHT(SLOTS_IN_FLIGHT)) reader (
    .clk               (clk),
    .rst               (rst),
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
    .fetch_release     (fetch_release),
    .fetch_release_hold (fetch_release_hold),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .lookup_block      (lookup_block),
    .lookup_id         (lookup_id),
    .lookup_done       (lookup_done),
    .lookup_entry      (lookup_entry),
    .lookup_done_id    (lookup_done_id),
    .read_release      (read_release),
    .release_id        (release_id),
    .member_cmd_valid  (reader_cmd_valid),
    .member_cmd_ready  (reader_cmd_ready),
    .member_cmd        (reader_cmd),
    .member_done_valid (reader_done_valid),
    .member_done       (member_done),
    .member_present    (member_present),
    .member_failed     (array_failed),
    .rbuf_release      (rbuf_release),
    .bus_read          (bus_read),
    .bus_member        (bus_member),
    .bus_word          (bus_word),
    .bus_data_valid    (bus_data_valid),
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

  for (genvar e = 0; e < 2; e++) begin : solver
    erasure_solver unit (
      .clk         (clk),
      .rst         (rst),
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

  read_bus_tree #(.MEMBERS(MEMBERS)) read_bus (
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
    .sdram_ready               (sdram_ready),
    .write_hold                (write_hold),
    .horizon                   (horizon),
    .acknowledged              (acknowledged),
    .next_seq                  (next_seq),
    .free_count                (free_count),
    .completed_tag             (completed_tag),
    .member_present            (member_present),
    .member_failed             (member_failed),
    .status_valid              (status_valid),
    .status_member             (status_member),
    .status_sec_count          (status_sec_count),
    .status_crc_errors         (status_crc_errors),
    .status_timeouts           (status_timeouts),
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

  bc_port board (
    .bc_sck           (bc_sck),
    .bc_cs_n          (bc_cs_n),
    .bc_mosi          (bc_mosi),
    .bc_miso          (bc_miso),
    .rst_bc           (rst_bc),
    .clk              (clk),
    .rst              (rst),
    .access_valid     (board_valid),
    .access_ready     (board_ready),
    .access_write     (board_write),
    .access_address   (board_address),
    .access_data      (board_data),
    .access_response  (board_response),
    .access_read_data (board_read_data)
  );

  for (genvar m = 0; m < MEMBERS; m++) begin : members
    member_command_arbiter arbiter (
      .clk              (clk),
      .rst              (rst),
      .write_valid      (writer_cmd_valid[m]),
      .write_ready      (writer_cmd_ready[m]),
      .write_cmd        (writer_cmd[m]),
      .write_done_valid (writer_done_valid[m]),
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

    member_standin #(.ID(m)) member (
      .clk          (clk),
      .rst          (rst),
      .wbuf_write   (1'b0),
      .wbuf_word    (9'd0),
      .wbuf_data    (72'd0),
      .wbuf_empty   (),
      .cmd_valid    (member_cmd_valid[m]),
      .cmd_ready    (member_cmd_ready[m]),
      .cmd          (member_cmd[m]),
      .done_valid   (member_done_valid[m]),
      .done         (member_done[m]),
      .rbuf_full    (member_rbuf_full[m]),
      .rbuf_read    (member_rbuf_read[m]),
      .rbuf_word    (member_rbuf_word[m]),
      .rbuf_data    (member_rbuf_data[m]),
      .rbuf_release (rbuf_release[m])
    );
  end

  // ==========================================================================
  // Link command source
  // ==========================================================================
  typedef struct {
    logic [7:0]  kind;
    logic [31:0] tag;
    logic [31:0] arg;
    logic [1:0]  slot;
  } command_t;

  command_t    commands [$];
  int unsigned command_gap_percent = 20;
  logic        driver_valid = 1'b0;
  command_t    driver_command;

  // A command armed here goes out in the first cycle of a board access, so
  // both reach the register file together.
  bit          aligned_armed = 0;
  command_t    aligned_command;
  bit          aligned_taken = 0;
  logic        aligned_now;

  assign aligned_now = aligned_armed && board_valid && !driver_valid;
  assign cmd_valid   = driver_valid || aligned_now;
  assign cmd_type    = aligned_now ? aligned_command.kind : driver_command.kind;
  assign cmd_tag     = aligned_now ? aligned_command.tag  : driver_command.tag;
  assign cmd_arg     = aligned_now ? aligned_command.arg  : driver_command.arg;
  assign cmd_slot    = aligned_now ? aligned_command.slot : driver_command.slot;

  bit       inject_request = 0;
  command_t inject_command;

  always_ff @(posedge clk) begin
    bit from_driver;
    from_driver = cmd_valid && cmd_ready && !aligned_now;
    if (cmd_valid && cmd_ready && aligned_now) begin
      aligned_armed = 0;
      aligned_taken = 1;
    end
    if (inject_request && !from_driver) begin
      // the command on offer goes back to the head of the queue
      if (driver_valid) commands.push_front(driver_command);
      driver_valid   <= 1'b1;
      driver_command <= inject_command;
      inject_request = 0;
    end else if (!driver_valid || from_driver) begin
      if (commands.size() != 0 && !percent(command_gap_percent)) begin
        driver_valid   <= 1'b1;
        driver_command <= commands.pop_front();
      end else begin
        driver_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Commit engine stand-in for lookups, registrations and completion
  // ==========================================================================
  table_entry_t table_of [int];
  int unsigned  lookup_ready_percent = 80;
  int unsigned  lookup_latency_max = 6;

  typedef struct {
    int     id;
    block_t block;
    longint due;
  } lookup_t;

  lookup_t lookups [$];
  bit      registered [SLOTS_IN_FLIGHT];
  longint  registrations = 0;
  longint  releases = 0;

  always_ff @(posedge clk) begin
    lookup_done  <= 1'b0;
    lookup_ready <= !rst && percent(lookup_ready_percent);
    if (rst) begin
      // registrations dropped by the reset need no release
      lookups.delete();
      for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
        if (registered[s]) registrations--;
        registered[s] = 0;
      end
    end else begin
      if (read_release) begin
        if (!registered[release_id])
          violation($sformatf("read_release of slot %0d, which holds no registration", release_id));
        registered[release_id] = 0;
        releases++;
      end
      if (lookup_valid && lookup_ready) begin
        lookup_t request;
        request.id    = int'(lookup_id);
        request.block = lookup_block;
        request.due   = cycle + between(0, lookup_latency_max);
        lookups.push_back(request);
      end
      if (lookups.size() != 0 && lookups[0].due <= cycle) begin
        lookup_t      request;
        table_entry_t entry;
        request = lookups.pop_front();
        entry   = table_of.exists(int'(request.block)) ? table_of[int'(request.block)] : '0;
        lookup_done    <= 1'b1;
        lookup_done_id <= 4'(request.id);
        lookup_entry   <= entry;
        if (entry.mapped) begin
          if (registered[request.id])
            violation($sformatf("read slot %0d registered again before its release", request.id));
          registered[request.id] = 1;
          registrations++;
        end
      end
    end
  end

  // Completion stand-in: RESUME sets the completed tag, which then moves on
  // in random steps up to the last write taken, unless frozen
  longint      completed_changes = 0;
  logic        completion_started = 1'b0;
  bit          completion_frozen = 0;
  logic [31:0] last_taken_tag;

  always_ff @(posedge clk) begin
    completed_change <= 1'b0;
    if (rst) begin
      completion_started <= 1'b0;
    end else begin
      if (resume_valid) begin
        completion_started <= 1'b1;
        completed_tag      <= resume_tag;
        last_taken_tag     <= resume_tag;
      end
      if (accepted_valid) last_taken_tag <= accepted_tag;
      if (completion_started && !completion_frozen && completed_tag != last_taken_tag && percent(1)) begin
        if ($signed(last_taken_tag - completed_tag) > 40)
          completed_tag <= completed_tag + 32'(between(1, 40));
        else
          completed_tag <= last_taken_tag;
        completed_change <= 1'b1;
        completed_changes++;
      end
    end
  end

  longint flush_requests = 0;

  always_ff @(posedge clk)
    if (!rst && flush_request) flush_requests++;

  // Placer stand-in for the few writes that pass through
  int unsigned write_ready_percent = 50;
  always_ff @(posedge clk) write_ready <= !rst && percent(write_ready_percent);

  // ==========================================================================
  // Read scoreboard
  // ==========================================================================
  typedef enum int {
    OUTCOME_ZERO,
    OUTCOME_DATA,
    OUTCOME_ERROR,
    OUTCOME_SOLVED
  } outcome_t;

  typedef struct {
    block_t   block;
    longint   order;
    int       slot;
    outcome_t outcome;
    int       member;
    int       sector;
    int       stripe;
    int       chunk;
  } read_t;

  // --------------------------------------------------------------------------
  // Pages solved from the survivors
  // --------------------------------------------------------------------------
  // Solver roles: data chunk 0 to 9, P 10, Q 11. The read path reads the ten
  // survivors, leaving out Q when only the wanted member is gone. A survivor
  // whose page read fails is left out and the solve starts again, so the
  // survivors are the usable members with a good page.
  function automatic bit member_usable(input int m);
    return !array_failed[m];
  endfunction

  function automatic int absent_members();
    int count;
    count = 0;
    for (int m = 0; m < 12; m++) count += int'(!member_usable(m));
    return count;
  endfunction

  function automatic int member_role_of(input int stripe, input int m);
    int offset;
    offset = (m - stripe % 12 + 12) % 12;
    return offset == 0 ? 10 : offset == 1 ? 11 : offset - 2;
  endfunction

  function automatic bit page_good(input int m, input int sector);
    return !page_status.exists(page_key(m, sector)) || page_status[page_key(m, sector)] == MEMBER_OK;
  endfunction

  function automatic void survivors_of(input int stripe, input int chunk, input int sector,
                                       output bit survivor [12], output int count);
    int wanted;
    wanted = chunk_member(stripe, chunk);
    count  = 0;
    for (int m = 0; m < 12; m++) begin
      survivor[m] = member_usable(m) && m != wanted && page_good(m, sector);
      count += int'(survivor[m]);
    end
    if (count == 11) begin
      survivor[role_member(stripe, 1)] = 0;
      count = 10;
    end
  endfunction

  // A solve fails when fewer than ten survivors are left
  function automatic bit solve_blocked(input int stripe, input int chunk, input int sector);
    bit survivor [12];
    int count;
    survivors_of(stripe, chunk, sector, survivor, count);
    return count < 10;
  endfunction

  function automatic logic [71:0] solved_word(input int stripe, input int chunk, input int sector, input int word);
    bit          survivor [12];
    int          count;
    int          other;
    logic [63:0] syndrome_a;
    logic [63:0] syndrome_b;
    logic [7:0]  a_other;
    logic [7:0]  b_other;
    logic [7:0]  determinant;
    logic [7:0]  inverse;
    logic [63:0] result;
    survivors_of(stripe, chunk, sector, survivor, count);
    syndrome_a = '0;
    syndrome_b = '0;
    other      = -1;
    for (int m = 0; m < 12; m++) begin
      int role;
      role = member_role_of(stripe, m);
      if (survivor[m]) begin
        logic [63:0] value;
        value = media_read(m, sector, word)[63:0];
        if (role != 11) syndrome_a ^= value;
        syndrome_b ^= (role == 10) ? 64'h0 : (role == 11) ? value : gf_scale_word(value, gf_power(role));
      end else if (role != chunk) begin
        other = role;
      end
    end
    a_other     = (other == 11) ? 8'h00 : 8'h01;
    b_other     = (other == 10) ? 8'h00 : (other == 11) ? 8'h01 : gf_power(other);
    determinant = b_other ^ gf_times(a_other, gf_power(chunk));
    inverse     = gf_exp[(255 - gf_log[determinant]) % 255];
    result      = gf_scale_word(gf_scale_word(syndrome_a, b_other) ^ gf_scale_word(syndrome_b, a_other), inverse);
    return coded(result);
  endfunction

  read_t       reads [logic [31:0]];
  bit          lost_tags [logic [31:0]];
  logic [31:0] slot_tag [SLOTS_IN_FLIGHT];
  longint      read_order = 0;
  longint      last_order [MEMBERS];
  int          order_violations = 0;
  int          in_flight = 0;
  int          most_in_flight = 0;
  longint      dones_met = 0;
  longint      reads_answered = 0;
  longint      zero_blocks = 0;
  longint      data_blocks = 0;
  longint      error_blocks = 0;
  longint      solved_blocks = 0;
  bit          flip_expected = 0;

  // A host read whose member read fails is solved from the survivors, and a
  // fetch is not
  function automatic read_t expected_read(input block_t block, input bit retry = 1);
    read_t        read;
    table_entry_t entry;
    read.block = block;
    entry      = table_of.exists(int'(block)) ? table_of[int'(block)] : '0;
    if (!entry.mapped) begin
      read.outcome = OUTCOME_ZERO;
      read.member  = -1;
      read.sector  = -1;
    end else begin
      read.member  = chunk_member(int'(entry.stripe), int'(entry.slot) / 4);
      read.sector  = int'(entry.stripe) * 32 + (int'(entry.slot) % 4) * 8;
      read.stripe  = int'(entry.stripe);
      read.chunk   = int'(entry.slot) / 4;
      if (!member_usable(read.member))
        read.outcome = solve_blocked(read.stripe, read.chunk, read.sector) ? OUTCOME_ERROR : OUTCOME_SOLVED;
      else if (page_status.exists(page_key(read.member, read.sector)) &&
               page_status[page_key(read.member, read.sector)] != MEMBER_OK)
        read.outcome = (retry && !solve_blocked(read.stripe, read.chunk, read.sector)) ? OUTCOME_SOLVED
                                                                                       : OUTCOME_ERROR;
      else
        read.outcome = OUTCOME_DATA;
    end
    return read;
  endfunction

  function automatic logic [71:0] expected_word(input read_t read, input int word);
    case (read.outcome)
      OUTCOME_DATA:   return media_read(read.member, read.sector, word);
      OUTCOME_SOLVED: return solved_word(read.stripe, read.chunk, read.sector, word);
      default:        return 72'h0;
    endcase
  endfunction

  // Transmit packet in progress
  bit          packet_open = 0;
  logic [31:0] packet_tag;
  int          packet_words;
  int          packet_first_bad;
  bit          packet_flipped;
  logic [71:0] packet_bad_value;
  logic [71:0] packet_bad_expected;
  int unsigned txb_space_percent = 70;
  bit          txb_hold = 0;

  // A fetch by block sends its lookup after its take, before any host read
  bit          fetch_lookup_owed = 0;
  block_t      owed_block;

  always_ff @(posedge clk) begin
    txb_space <= !txb_hold && percent(txb_space_percent);

    if (rst) begin
      packet_open       = 0;
      fetch_lookup_owed = 0;
    end else begin
      // reads taken from the link
      if (cmd_valid && cmd_ready && cmd_type == PKT_READ) begin
        read_t read;
        read = expected_read(block_t'(cmd_arg));
        read.order = read_order++;
        read.slot  = -1;
        if (reads.exists(cmd_tag)) violation($sformatf("read tag 0x%0h reused while in flight", cmd_tag));
        reads[cmd_tag] = read;
        in_flight++;
        if (in_flight > most_in_flight) most_in_flight = in_flight;
      end
      if (lookup_valid && lookup_ready && fetch_lookup_owed) begin
        if (lookup_block != owed_block)
          violation($sformatf("lookup of block 0x%0h, but the fetch taken before it was of block 0x%0h",
                              lookup_block, owed_block));
        fetch_lookup_owed = 0;
      end else if (lookup_valid && lookup_ready && !(fetch_valid && fetch_ready)) begin
        if (!reads.exists(read_tag))
          violation($sformatf("lookup for read tag 0x%0h, which the link never sent", read_tag));
        else if (reads[read_tag].block != lookup_block)
          violation($sformatf("lookup of block 0x%0h for read tag 0x%0h of block 0x%0h", lookup_block,
                              read_tag, reads[read_tag].block));
        else
          reads[read_tag].slot = int'(lookup_id);
        slot_tag[lookup_id] = read_tag;
      end

      // Member read commands must follow the link order on each member.
      // The specification leaves this order open. The check takes a queue
      // per member as the user would expect, so that a read cannot be
      // overtaken without bound by later reads of its member.
      // Survivor reads of a solve carry tag bit 6 and go to usable members
      for (int m = 0; m < MEMBERS; m++)
        if (member_cmd_valid[m] && member_cmd_ready[m] && member_cmd[m].tag[7]) begin
          if (!member_usable(m))
            violation($sformatf("member %0d: read command tag 0x%0h while the member is absent", m, member_cmd[m].tag));
          if (member_cmd[m].tag[6]) survivor_reads++;
        end

      // Slot-read dones of several members in one cycle reach their slots
      // one per cycle, so the scoreboard must see those cycles too
      begin
        int slot_dones;
        slot_dones = 0;
        for (int m = 0; m < MEMBERS; m++)
          slot_dones += int'(reader_done_valid[m] && !member_done[m].tag[6]);
        if (slot_dones > 1) dones_met++;
      end
      for (int m = 0; m < MEMBERS; m++)
        if (member_cmd_valid[m] && member_cmd_ready[m] && member_cmd[m].tag[7] && !member_cmd[m].tag[6] &&
            !fetch_slot_busy[member_cmd[m].tag[3:0]]) begin
          logic [31:0] tag;
          tag = slot_tag[member_cmd[m].tag[3:0]];
          if (member_cmd[m].op != MEMBER_READ || member_cmd[m].tag[6:4] != 3'b000)
            violation($sformatf("member %0d: read-path command op %0d tag 0x%0h", m, member_cmd[m].op,
                                member_cmd[m].tag));
          if (!reads.exists(tag)) begin
            violation($sformatf("member %0d: read command for slot %0d, which holds no read", m,
                                member_cmd[m].tag[3:0]));
          end else begin
            if (reads[tag].member != m || reads[tag].sector != int'(member_cmd[m].sector))
              violation($sformatf("read tag 0x%0h sent to member %0d sector 0x%0h, expected member %0d sector 0x%0h",
                                  tag, m, member_cmd[m].sector, reads[tag].member, reads[tag].sector));
            if (reads[tag].order < last_order[m]) begin
              repeated_violation(order_violations,
                                 $sformatf("member %0d: read of order %0d issued after read of order %0d", m,
                                           reads[tag].order, last_order[m]));
              order_violations++;
            end else
              last_order[m] = reads[tag].order;
          end
        end

      // RD_DATA blocks on the transmit port
      if (txb_start) begin
        if (packet_open) violation($sformatf("txb_start for tag 0x%0h inside the block of tag 0x%0h", txb_tag, packet_tag));
        if (!txb_space_seen) violation("txb_start while txb_space was low");
        packet_open      = 1;
        packet_tag       = txb_tag;
        packet_words     = 0;
        packet_first_bad = -1;
        packet_flipped   = 0;
        if (lost_tags.exists(txb_tag))
          violation($sformatf("RD_DATA for tag 0x%0h, which a core reset dropped", txb_tag));
        else if (!reads.exists(txb_tag))
          violation($sformatf("RD_DATA for unknown tag 0x%0h", txb_tag));
        else if (reads[txb_tag].outcome == OUTCOME_ERROR)
          violation($sformatf("RD_DATA for tag 0x%0h, whose member read fails", txb_tag));
        else if (32'(reads[txb_tag].block) != txb_arg)
          violation($sformatf("RD_DATA tag 0x%0h names block 0x%0h, expected 0x%0h", txb_tag, txb_arg,
                              reads[txb_tag].block));
      end
      if (txb_write) begin
        if (!packet_open) begin
          violation("txb_write outside a block");
        end else if (reads.exists(packet_tag)) begin
          logic [71:0] expected;
          read_t       read;
          read = reads[packet_tag];
          expected = expected_word(read, packet_words);
          if (flip_expected && packet_words == 0) begin
            expected[0]    = ~expected[0];
            flip_expected  = 0;
            packet_flipped = 1;
          end
          if (txb_data != expected && packet_first_bad < 0) begin
            packet_first_bad    = packet_words;
            packet_bad_value    = txb_data;
            packet_bad_expected = expected;
          end
          packet_words++;
          if (packet_words == 512) begin
            check(packet_first_bad < 0,
                  $sformatf("RD_DATA tag 0x%0h block 0x%0h (%s): word %0d is 0x%0h, expected 0x%0h%s", packet_tag,
                            read.block, read.outcome == OUTCOME_ZERO ? "unmapped" : "mapped", packet_first_bad,
                            packet_bad_value, packet_bad_expected,
                            packet_flipped ? " (expected value flipped by +flip_expected)" : ""));
            if (read.outcome == OUTCOME_ZERO) zero_blocks++;
            else if (read.outcome == OUTCOME_SOLVED) solved_blocks++;
            else data_blocks++;
            reads.delete(packet_tag);
            in_flight--;
            reads_answered++;
            packet_open = 0;
          end
        end else begin
          packet_words++;
          if (packet_words == 512) packet_open = 0;
        end
      end
    end
  end

  logic txb_space_seen;
  always_ff @(posedge clk) txb_space_seen <= txb_space;

  // ==========================================================================
  // Fetch requester
  // ==========================================================================
  // Fetches carry ids 0 to 15. Their outcome is fixed when the read path
  // takes them, from the table, the media and the members then absent.
  typedef enum int {
    FETCH_SENT       = 0,
    FETCH_STALE      = 1,
    FETCH_UNREADABLE = 2
  } fetch_outcome_t;

  typedef struct {
    bit             by_block;
    block_t         block;
    logic [31:0]    expect_entry;
    int             stripe;
    int             slot;
    fetch_outcome_t outcome;
    read_t          page;
    read_dest_t     dest;
  } fetch_t;

  fetch_t      fetch_queue [$];
  fetch_t      fetch_open [16];
  bit          fetch_used [16];
  bit          fetch_beats_done [16];
  int          fetch_slot_of [16];
  bit          fetch_slot_busy [SLOTS_IN_FLIGHT];
  int          fetch_slots_used = 0;
  int          most_fetch_slots = 0;
  int unsigned fetch_hold_min = 10;
  int unsigned fetch_hold_max = 400;
  bit          fetch_hold_all = 0;
  longint      hold_due [SLOTS_IN_FLIGHT];
  bit          hold_open [SLOTS_IN_FLIGHT];
  int          beat_id = -1;
  int          beat_count = 0;
  longint      last_beat_cycle = 0;
  longint      fetches_taken = 0;
  longint      fetch_ends [3] = '{0, 0, 0};
  longint      fetches_solved = 0;
  longint      survivor_reads = 0;
  longint      holds_released = 0;

  function automatic int free_fetch_id();
    for (int i = 0; i < 16; i++) if (!fetch_used[i]) return i;
    return -1;
  endfunction

  function automatic fetch_t expected_fetch(input fetch_t request);
    fetch_t       result;
    table_entry_t entry;
    result = request;
    if (request.by_block) begin
      entry = table_of.exists(int'(request.block)) ? table_of[int'(request.block)] : '0;
      if (!entry.mapped || entry.stripe != request.expect_entry[25:6] || entry.slot != request.expect_entry[5:0]) begin
        result.outcome = FETCH_STALE;
        return result;
      end
      result.page = expected_read(request.block, 0);
    end else begin
      result.page.block   = '0;
      result.page.stripe  = request.stripe;
      result.page.chunk   = request.slot / 4;
      result.page.member  = chunk_member(request.stripe, request.slot / 4);
      result.page.sector  = request.stripe * 32 + (request.slot % 4) * 8;
      if (!member_usable(result.page.member))
        result.page.outcome = solve_blocked(result.page.stripe, result.page.chunk, result.page.sector) ? OUTCOME_ERROR
                                                                                                   : OUTCOME_SOLVED;
      else
        result.page.outcome = (page_status.exists(page_key(result.page.member, result.page.sector)) &&
                               page_status[page_key(result.page.member, result.page.sector)] != MEMBER_OK)
                              ? OUTCOME_ERROR : OUTCOME_DATA;
    end
    result.outcome = result.page.outcome == OUTCOME_ERROR ? FETCH_UNREADABLE : FETCH_SENT;
    return result;
  endfunction

  always_ff @(posedge clk) begin
    fetch_release <= 1'b0;
    if (rst) begin
      fetch_valid <= 1'b0;
      for (int i = 0; i < 16; i++) fetch_used[i] = 0;
      for (int s = 0; s < SLOTS_IN_FLIGHT; s++) begin
        hold_open[s]       = 0;
        fetch_slot_busy[s] = 0;
      end
      fetch_slots_used = 0;
      beat_id          = -1;
    end else begin
      // beats, one page at a time and without gaps
      if (fetch_beat_valid) begin
        int id;
        id = int'(fetch_beat_id);
        if (!fetch_used[id]) begin
          violation($sformatf("fetch beat for id %0d, which has no fetch", id));
        end else begin
          if (beat_id < 0) begin
            beat_id    = id;
            beat_count = 0;
          end else if (beat_id != id) begin
            violation($sformatf("fetch beat of id %0d inside the page of id %0d", id, beat_id));
          end else if (last_beat_cycle != cycle - 1) begin
            violation($sformatf("fetch id %0d: gap before word %0d", id, beat_count));
          end
          if (int'(fetch_beat_word) != beat_count || fetch_beat_dest != fetch_open[id].dest)
            violation($sformatf("fetch id %0d: word %0d dest %0d, expected word %0d dest %0d", id, fetch_beat_word,
                                fetch_beat_dest, beat_count, fetch_open[id].dest));
          if (fetch_open[id].outcome != FETCH_SENT) begin
            if (beat_count == 0)
              violation($sformatf("fetch id %0d: beats for a fetch that should end with status %0d", id,
                                  fetch_open[id].outcome));
          end
          else if (fetch_beat_data != expected_word(fetch_open[id].page, beat_count))
            repeated_violation(int'(fetch_ends[0]),
                               $sformatf("fetch id %0d (%s): word %0d is 0x%0h, expected 0x%0h", id,
                                         fetch_open[id].by_block ? "by block" : "by slot", beat_count, fetch_beat_data,
                                         expected_word(fetch_open[id].page, beat_count)));
          last_beat_cycle = cycle;
          beat_count++;
          if (beat_count == 512) begin
            fetch_beats_done[id] = 1;
            beat_id = -1;
          end
        end
      end

      // ends
      if (fetch_end_valid) begin
        int id;
        id = int'(fetch_end_id);
        if (!fetch_used[id]) begin
          violation($sformatf("fetch end for id %0d, which has no fetch", id));
        end else begin
          check(int'(fetch_end_status) == int'(fetch_open[id].outcome) && fetch_end_dest == fetch_open[id].dest,
                $sformatf("fetch id %0d (%s): end status %0d dest %0d, expected status %0d dest %0d", id,
                          fetch_open[id].by_block ? "by block" : "by slot", fetch_end_status, fetch_end_dest,
                          fetch_open[id].outcome, fetch_open[id].dest));
          if (fetch_end_status == 2'd0 && !fetch_beats_done[id])
            violation($sformatf("fetch id %0d: end with status 0 before its 512 beats", id));
          if (fetch_end_status != 2'd0 && beat_id == id)
            violation($sformatf("fetch id %0d: end with status %0d after some beats", id, fetch_end_status));
          if (fetch_end_status < 3) fetch_ends[fetch_end_status]++;
          if (fetch_end_status == 2'd0 && fetch_open[id].page.outcome == OUTCOME_SOLVED) fetches_solved++;
          if (fetch_end_status == 2'd0 && fetch_open[id].by_block) begin
            if (!registered[fetch_end_hold])
              violation($sformatf("fetch id %0d: hold %0d holds no registration", id, fetch_end_hold));
            hold_open[fetch_end_hold] = 1;
            hold_due[fetch_end_hold]  = fetch_hold_all ? longint'(-1)
                                                       : cycle + longint'(between(fetch_hold_min, fetch_hold_max));
            if (int'(fetch_end_hold) != fetch_slot_of[id])
              violation($sformatf("fetch id %0d: hold %0d, but the fetch took read slot %0d", id, fetch_end_hold,
                                  fetch_slot_of[id]));
          end else begin
            release_fetch_slot(fetch_slot_of[id]);
          end
          fetch_used[id] = 0;
        end
      end

      // requests
      if (fetch_valid && fetch_ready) begin
        fetch_t request;
        int     id;
        id      = int'(fetch_id);
        request = fetch_queue.pop_front();
        fetch_open[id]       = expected_fetch(request);
        fetch_beats_done[id] = 0;
        fetch_slot_of[id] = int'(reader.free_slot);
        if (fetch_by_block) begin
          if (fetch_lookup_owed) violation("fetch by block taken before the previous one sent its lookup");
          fetch_lookup_owed = 1;
          owed_block        = fetch_block;
        end
        if (fetch_slot_busy[fetch_slot_of[id]]) violation($sformatf("fetch taken into busy slot %0d", fetch_slot_of[id]));
        fetch_slot_busy[fetch_slot_of[id]] = 1;
        fetch_slots_used++;
        fetches_taken++;
        if (fetch_slots_used > SLOTS_IN_FLIGHT / 2)
          violation($sformatf("%0d read slots hold fetches, more than half", fetch_slots_used));
        if (fetch_slots_used > most_fetch_slots) most_fetch_slots = fetch_slots_used;
        fetch_valid <= 1'b0;
      end else if (!fetch_valid && fetch_queue.size() != 0 && percent(60)) begin
        int id;
        id = free_fetch_id();
        if (id >= 0) begin
          fetch_used[id] = 1;
          fetch_valid    <= 1'b1;
          fetch_id       <= 4'(id);
          fetch_dest     <= fetch_queue[0].dest;
          fetch_by_block <= fetch_queue[0].by_block;
          fetch_block    <= fetch_queue[0].block;
          fetch_expect   <= fetch_queue[0].expect_entry;
          fetch_stripe   <= stripe_t'(fetch_queue[0].stripe);
          fetch_slot     <= 6'(fetch_queue[0].slot);
        end
      end

      // releases of held stripes, one per cycle
      begin
        bit sent;
        sent = 0;
        for (int s = 0; s < SLOTS_IN_FLIGHT; s++)
          if (!sent && hold_open[s] && hold_due[s] >= 0 && cycle >= hold_due[s]) begin
            if (!registered[s]) violation($sformatf("hold %0d lost its registration before the release", s));
            fetch_release      <= 1'b1;
            fetch_release_hold <= 4'(s);
            hold_open[s]       = 0;
            holds_released++;
            release_fetch_slot(s);
            sent = 1;
          end
      end
    end
  end

  task automatic release_fetch_slot(input int slot);
    if (!fetch_slot_busy[slot]) violation($sformatf("fetch slot %0d given back twice", slot));
    fetch_slot_busy[slot] = 0;
    fetch_slots_used--;
  endtask

  function automatic fetch_t empty_fetch();
    fetch_t request;
    request.by_block     = 0;
    request.block        = '0;
    request.expect_entry = '0;
    request.stripe       = 0;
    request.slot         = 0;
    request.outcome      = FETCH_SENT;
    request.page.block   = '0;
    request.page.order   = 0;
    request.page.slot    = -1;
    request.page.outcome = OUTCOME_ZERO;
    request.page.member  = -1;
    request.page.sector  = -1;
    request.page.stripe  = 0;
    request.page.chunk   = 0;
    request.dest         = READ_TO_CORE;
    return request;
  endfunction

  task automatic push_fetch_slot(input int stripe, input int slot, input read_dest_t dest = READ_TO_CORE);
    fetch_t request;
    request          = empty_fetch();
    request.by_block = 0;
    request.stripe   = stripe;
    request.slot     = slot;
    request.dest     = dest;
    fetch_queue.push_back(request);
  endtask

  task automatic push_fetch_block(input block_t block, input logic [31:0] expect_entry);
    fetch_t request;
    request              = empty_fetch();
    request.by_block     = 1;
    request.block        = block;
    request.expect_entry = expect_entry;
    request.dest         = READ_TO_MOVER;
    fetch_queue.push_back(request);
  endtask

  function automatic int holds_open();
    int count;
    count = 0;
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++) count += int'(hold_open[s]);
    return count;
  endfunction

  function automatic int fetches_open();
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) count += int'(fetch_used[i]);
    return count;
  endfunction

  task automatic random_fetches(input int count);
    for (int i = 0; i < count; i++) begin
      int roll;
      roll = int'(between(0, 99));
      if (roll < 40) begin
        push_fetch_slot(int'(between(0, 4095)), roll < 8 ? 39 : int'(between(0, 39)));
      end else if (roll < 75) begin
        block_t block;
        block = any_block(0);
        push_fetch_block(block, table_of[int'(block)]);
      end else if (roll < 85) begin
        block_t       block;
        table_entry_t entry;
        block      = any_block(0);
        entry      = table_of[int'(block)];
        entry.slot = (entry.slot == 6'd38) ? 6'd0 : entry.slot + 6'd1;
        push_fetch_block(block, entry);
      end else if (roll < 92) begin
        block_t       block;
        table_entry_t entry;
        block        = any_block(1);
        entry        = '0;
        entry.mapped = 1'b1;
        entry.stripe = stripe_t'($urandom);
        push_fetch_block(block, entry);
      end else begin
        block_t block;
        block = any_block(2);
        push_fetch_block(block, table_of[int'(block)]);
      end
    end
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================
  logic [31:0] model_scratch;
  logic [15:0] model_flush_time;
  logic [7:0]  model_event_status;
  logic [7:0]  model_event_mask;
  logic [15:0] model_latch [3];
  logic [31:0] link_expect [$];
  logic [15:0] link_expect_address [$];
  logic [31:0] board_expect [$];
  longint      control_due = -1;
  logic [31:0] control_value;
  longint      same_cycle_accesses = 0;
  longint      board_takes = 0;

  task automatic model_reset();
    model_scratch      = '0;
    model_flush_time   = 16'd1000;
    model_event_status = '0;
    model_event_mask   = 8'hFF;
    for (int i = 0; i < 3; i++) model_latch[i] = '0;
  endtask

  function automatic logic [31:0] model_read(input logic [15:0] address);
    int offset;
    case (address)
      16'h0000: return ID_VALUE;
      16'h0001: return {25'h0, write_hold, sdram_ready, startup_done, internal_error, host_stall, power_fail, link_up};
      16'h0003: return {16'h0, model_flush_time};
      16'h0004: return {19'h0, member_present};
      16'h0005: return {19'h0, member_failed};
      16'h0006: return {24'h0, model_event_status};
      16'h0007: return {24'h0, model_event_mask};
      16'h0008: return horizon[31:0];
      16'h0009: return {16'h0, model_latch[0]};
      16'h000A: return acknowledged[31:0];
      16'h000B: return {16'h0, model_latch[1]};
      16'h000C: return next_seq[31:0];
      16'h000D: return {16'h0, model_latch[2]};
      16'h000E: return {11'h0, free_count};
      16'h000F: return completed_tag;
      16'h001B: return {29'h0, accumulator_uncorrectable};
      16'h001F: return model_scratch;
      default: ;
    endcase
    if (address >= 16'h0010 && address <= 16'h0014) return {16'h0, link_counters[address - 16'h0010]};
    if (address >= 16'h0018 && address <= 16'h001A) return {16'h0, accumulator_corrected[address - 16'h0018]};
    if (address >= 16'h0020 && address < 16'h0020 + 16'd52) begin
      offset = int'(address) - 32;
      case (offset % 4)
        0: return {30'h0, member_failed[offset / 4], member_present[offset / 4]};
        1: return member_sec_count[offset / 4];
        2: return {16'h0, member_crc_errors[offset / 4]};
        default: return {16'h0, member_timeouts[offset / 4]};
      endcase
    end
    return 32'h0;
  endfunction

  // The register file applies a write in the cycle after it is taken, so the
  // model does the same, after that cycle's output checks
  bit          delayed_write;
  logic [15:0] delayed_address;
  logic [31:0] delayed_data;

  task automatic model_write(input logic [15:0] address, input logic [31:0] data);
    case (address)
      16'h0002: begin
        control_due   = cycle + 1;
        control_value = data;
      end
      16'h0003: model_flush_time = (data[15:0] == 0) ? 16'd1 : data[15:0];
      16'h0006: model_event_status = model_event_status & ~data[7:0];
      16'h0007: model_event_mask = data[7:0];
      16'h001F: model_scratch = data;
      default: ;
    endcase
  endtask

  task automatic model_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input bit from_link);
    if (write) begin
      delayed_write   = 1;
      delayed_address = address;
      delayed_data    = data;
    end else begin
      if (from_link) begin
        link_expect.push_back(model_read(address));
        link_expect_address.push_back(address);
      end else begin
        board_expect.push_back(model_read(address));
      end
      if (address == 16'h0008) model_latch[0] = horizon[47:32];
      if (address == 16'h000A) model_latch[1] = acknowledged[47:32];
      if (address == 16'h000C) model_latch[2] = next_seq[47:32];
    end
  endtask

  initial model_reset();

  always_ff @(posedge clk) begin
    if (rst) begin
      model_reset();
      link_expect.delete();
      link_expect_address.delete();
      board_expect.delete();
      control_due   = -1;
      delayed_write = 0;
    end else begin
      // outputs against the model state before this cycle's accesses
      if (cycle == control_due) begin
        check(flush_pulse == control_value[0] && clear_errors == control_value[1] &&
              reset_request == control_value[13:8],
              $sformatf("CONTROL write 0x%0h gave flush %0b clear %0b resets 0x%0h", control_value,
                        flush_pulse, clear_errors, reset_request));
      end else if (flush_pulse || clear_errors || reset_request != 0) begin
        violation("control pulse without a CONTROL write");
      end
      if (event_pending != (model_event_status & model_event_mask) || event_interrupt != |event_pending)
        violation($sformatf("event_pending 0x%0h interrupt %0b, model status 0x%0h mask 0x%0h", event_pending,
                            event_interrupt, model_event_status, model_event_mask));
      if (flush_time_us != model_flush_time)
        violation($sformatf("flush_time_us %0d, expected %0d", flush_time_us, model_flush_time));

      if (delayed_write) begin
        model_write(delayed_address, delayed_data);
        delayed_write = 0;
      end

      // accesses, the link first
      if (register_valid && board_valid) same_cycle_accesses++;
      if (register_valid && board_valid && board_ready)
        violation("the register file took the board access in a cycle with a link access");
      if (register_valid && register_ready)
        model_access(register_write, register_address, register_data, 1);
      else if (board_valid && board_ready) begin
        model_access(board_write, board_address, board_data, 0);
        board_takes++;
      end
      model_event_status = model_event_status | event_pulse;
    end
  end

  // ==========================================================================
  // Link messages
  // ==========================================================================
  int unsigned msg_ready_percent = 70;
  int          flushes_pending = 0;
  bit          flush_expect_held [$];
  logic [31:0] flush_expect_target [$];
  longint      flush_statuses [3] = '{0, 0, 0};
  logic [31:0] reloc_expect [$];
  logic [31:0] last_done_tag;
  bit          done_seen = 0;
  longint      wr_dones = 0;
  longint      repeated_dones = 0;
  longint      flush_dones = 0;
  longint      reloc_dones = 0;
  longint      events_seen = 0;
  logic [7:0]  events_reported = '0;
  longint      register_answers = 0;

  always_ff @(posedge clk) begin
    msg_ready <= !rst && percent(msg_ready_percent);
    if (rst) begin
      flushes_pending = 0;
      flush_expect_held.delete();
      flush_expect_target.delete();
      reloc_expect.delete();
      // completions restart after a core reset
      done_seen = 0;
    end else begin
      // Flushes are answered in order, each against the last write taken
      // before it, and a victim is refused at once while no move can be placed
      if (cmd_valid && cmd_ready && cmd_type == PKT_FLUSH) begin
        flush_expect_held.push_back(write_hold);
        flush_expect_target.push_back(last_taken_tag);
        flushes_pending++;
      end
      if (cmd_valid && cmd_ready && cmd_type == PKT_RELOCATE)
        reloc_expect.push_back({(!startup_done || writes_refused) ? 8'h06 : mover_status, 4'h0, cmd_arg[19:0]});

      if (msg_valid && msg_ready) begin
        case (msg_type)
          PKT_RD_ERR: begin
            if (lost_tags.exists(msg_tag)) violation($sformatf("RD_ERR for tag 0x%0h, which a core reset dropped", msg_tag));
            else if (!reads.exists(msg_tag)) violation($sformatf("RD_ERR for unknown tag 0x%0h", msg_tag));
            else begin
              check(reads[msg_tag].outcome == OUTCOME_ERROR && msg_arg != 0,
                    $sformatf("RD_ERR tag 0x%0h status 0x%0h for a read that should return %s", msg_tag, msg_arg,
                              reads[msg_tag].outcome == OUTCOME_ERROR ? "an error" : "data"));
              reads.delete(msg_tag);
              in_flight--;
              reads_answered++;
              error_blocks++;
            end
          end
          PKT_REG_DATA: begin
            if (link_expect.size() == 0) violation($sformatf("REG_DATA 0x%0h without a REG_RD", msg_tag));
            else begin
              logic [31:0] value;
              logic [15:0] address;
              value   = link_expect.pop_front();
              address = link_expect_address.pop_front();
              check(msg_tag == {16'h0, address} && msg_arg == value,
                    $sformatf("REG_DATA address 0x%0h value 0x%0h, expected address 0x%0h value 0x%0h",
                              msg_tag, msg_arg, address, value));
              register_answers++;
            end
          end
          PKT_FLUSH_DONE: begin
            if (flushes_pending == 0) begin
              violation($sformatf("FLUSH_DONE tag 0x%0h arg 0x%0h without a FLUSH", msg_tag, msg_arg));
            end else begin
              bit          held;
              logic [31:0] target;
              held   = flush_expect_held.pop_front();
              target = flush_expect_target.pop_front();
              if (held)
                check(msg_tag == 32'h2 && msg_arg == 0,
                      $sformatf("FLUSH_DONE tag 0x%0h arg 0x%0h for a flush in the write hold", msg_tag, msg_arg));
              else
                check($signed(completed_tag - msg_arg) >= 0 &&
                      ((msg_tag == 32'h0 && $signed(msg_arg - target) >= 0) || (msg_tag == 32'h1 && writes_refused)),
                      $sformatf("FLUSH_DONE tag 0x%0h arg 0x%0h, target 0x%0h, completed tag 0x%0h, writes refused %0b",
                                msg_tag, msg_arg, target, completed_tag, writes_refused));
              if (msg_tag < 3) flush_statuses[msg_tag]++;
              flushes_pending--;
              flush_dones++;
            end
          end
          PKT_RELOC_DONE: begin
            if (reloc_expect.size() == 0) violation("RELOC_DONE without a RELOCATE");
            else begin
              logic [31:0] expected;
              expected = reloc_expect.pop_front();
              if (writes_refused && (expected[31:24] == 8'h00 || expected[31:24] == 8'h05)) expected[31:24] = 8'h07;
              reloc_dones++;
              check(msg_arg == expected && msg_tag == 0,
                    $sformatf("RELOC_DONE tag 0x%0h arg 0x%0h, expected arg 0x%0h",
                              msg_tag, msg_arg, expected));
            end
          end
          PKT_WR_DONE: begin
            // equal tags in a row are allowed, the tag only never decreases
            if (done_seen && msg_arg == last_done_tag) repeated_dones++;
            if (msg_arg != completed_tag || msg_tag != 0 || (done_seen && $signed(msg_arg - last_done_tag) < 0))
              violation($sformatf("WR_DONE tag 0x%0h arg 0x%0h, completed tag 0x%0h, previous WR_DONE 0x%0h",
                                  msg_tag, msg_arg, completed_tag, last_done_tag));
            last_done_tag = msg_arg;
            done_seen     = 1;
            wr_dones++;
          end
          PKT_EVENT: begin
            events_seen++;
            events_reported = events_reported | msg_tag[7:0];
            if ((msg_tag[7:0] & ~event_pending) != 0 || msg_arg[7:0] != event_pending)
              violation($sformatf("EVENT tag 0x%0h arg 0x%0h with pending events 0x%0h", msg_tag, msg_arg,
                                  event_pending));
          end
          default: violation($sformatf("message of type 0x%0h", msg_type));
        endcase
      end
    end
  end

  // ==========================================================================
  // Writes routed to the placer
  // ==========================================================================
  // Writes wait in the dispatcher's descriptor queue and reach the placer
  // in the order taken
  logic [58:0] write_expect [$];
  longint      writes_passed = 0;
  logic [1:0]  handback_expect [$];
  longint      writes_held = 0;
  longint      handbacks = 0;
  longint      handback_cycle = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_expect.delete();
      handback_expect.delete();
    end else begin
      // A held write is handed back: start, then done eight cycles later
      if (handback_start) begin
        if (handback_expect.size() == 0 || handback_slot != handback_expect[0])
          violation($sformatf("hand-back start of slot %0d, none expected there", handback_slot));
        handback_cycle = cycle;
      end
      if (handback_done) begin
        if (handback_expect.size() == 0 || handback_slot != handback_expect[0] || cycle - handback_cycle != 8)
          violation($sformatf("hand-back done of slot %0d %0d cycles after its start", handback_slot,
                              cycle - handback_cycle));
        if (handback_expect.size() != 0) void'(handback_expect.pop_front());
        handbacks++;
      end
      if (write_valid && write_ready) begin
        if (write_expect.size() == 0) begin
          violation($sformatf("write tag 0x%0h offered to the placer, but no WRITE is waiting", write_tag));
        end else begin
          logic [58:0] expected;
          expected = write_expect.pop_front();
          if ({write_slot, write_block, write_tag} != expected)
            violation($sformatf("write reached the placer as tag 0x%0h block 0x%0h slot %0d, expected tag 0x%0h block 0x%0h slot %0d",
                                write_tag, write_block, write_slot, expected[31:0], expected[56:32], expected[58:57]));
        end
      end
      if (cmd_valid && cmd_ready && cmd_type == PKT_WRITE && write_hold) begin
        if (accepted_valid) violation($sformatf("WRITE tag 0x%0h taken in the write hold as accepted", cmd_tag));
        handback_expect.push_back(cmd_slot);
        writes_held++;
      end else if (cmd_valid && cmd_ready && cmd_type == PKT_WRITE) begin
        if (!accepted_valid || accepted_tag != cmd_tag)
          violation($sformatf("WRITE tag 0x%0h taken with accepted_valid %0b tag 0x%0h", cmd_tag,
                              accepted_valid, accepted_tag));
        write_expect.push_back({cmd_slot, cmd_arg[24:0], cmd_tag});
        writes_passed++;
      end else if (accepted_valid) begin
        violation("accepted_valid without a WRITE taken");
      end
    end
  end

  // ==========================================================================
  // Placer commands sharing the member queues
  // ==========================================================================
  // MEMBER_NOP from the placer side checks the round-robin turn and that
  // dones go back by tag bit 7.
  int unsigned nop_per_mille = 3;
  longint      nops_sent = 0;
  longint      nop_dones = 0;
  bit          last_was_read [MEMBERS];

  always_ff @(posedge clk) begin
    if (rst) begin
      // queued commands get no done after a core reset
      nops_sent = nop_dones;
      writer_cmd_valid <= '0;
      for (int m = 0; m < MEMBERS; m++) last_was_read[m] = 0;
    end else
      for (int m = 0; m < MEMBERS; m++) begin
        if (member_cmd_valid[m] && member_cmd_ready[m]) begin
          if (writer_cmd_valid[m] && reader_cmd_valid[m] && member_cmd[m].tag[7] == last_was_read[m])
            violation($sformatf("member %0d: the %s side took two turns in a row", m,
                                last_was_read[m] ? "read" : "placer"));
          last_was_read[m] = member_cmd[m].tag[7];
        end
        if (writer_cmd_valid[m] && writer_cmd_ready[m]) begin
          writer_cmd_valid[m] <= 1'b0;
          nops_sent++;
        end else if (!writer_cmd_valid[m] && $urandom % 1000 < nop_per_mille) begin
          writer_cmd_valid[m]  <= 1'b1;
          writer_cmd[m].op     <= MEMBER_NOP;
          writer_cmd[m].sector <= '0;
          writer_cmd[m].tag    <= 8'(between(0, 127));
        end
        if (writer_done_valid[m]) begin
          nop_dones++;
          if (member_done[m].tag[7] || member_done[m].op != MEMBER_NOP)
            violation($sformatf("member %0d: done tag 0x%0h op %0d routed to the placer", m,
                                member_done[m].tag, member_done[m].op));
        end
        if (reader_done_valid[m] && (!member_done[m].tag[7] || member_done[m].op != MEMBER_READ))
          violation($sformatf("member %0d: done tag 0x%0h op %0d routed to the read path", m,
                              member_done[m].tag, member_done[m].op));
      end
  end

  // ==========================================================================
  // Ports held off during a core reset
  // ==========================================================================
  // Ready signals must be low from the first cycle of the reset. Registered
  // valid signals may still show the cycle before it, so they are checked
  // from the second cycle on.
  longint reset_cycles_checked = 0;
  int     reset_age = 0;

  always_ff @(posedge clk) begin
    reset_age <= rst ? reset_age + 1 : 0;
    if (rst && cycle > 20) begin
      reset_cycles_checked++;
      if (cmd_ready || register_ready || board_ready || read_error_ready || read_ready)
        violation($sformatf("ready during core reset: cmd %0b register %0b board %0b read_error %0b read %0b",
                            cmd_ready, register_ready, board_ready, read_error_ready, read_ready));
      if (reset_age >= 1 &&
          (msg_valid || txb_start || txb_write || lookup_valid || read_release || member_cmd_valid != 0 ||
           board_valid || rbuf_release != 0 || write_valid || read_error_valid || bus_data_valid ||
           register_valid || lookup_done))
        violation($sformatf("transfer offered during core reset: msg %0b txb %0b%0b lookup %0b release %0b member cmd 0x%0h board %0b rbuf_release 0x%0h",
                            msg_valid, txb_start, txb_write, lookup_valid, read_release, member_cmd_valid,
                            board_valid, rbuf_release));
    end
  end

  // ==========================================================================
  // Board-controller SPI master, mode 0
  // ==========================================================================
  task automatic spi_frame(input logic [63:0] bits, input int length, output logic [63:0] received);
    received = '0;
    bc_cs_n  = 1'b0;
    #(SPI_HALF);
    for (int i = length - 1; i >= 0; i--) begin
      bc_mosi = bits[i];
      #(SPI_HALF);
      bc_sck   = 1'b1;
      received = {received[62:0], bc_miso};
      #(SPI_HALF);
      bc_sck   = 1'b0;
    end
    #(SPI_HALF);
    bc_cs_n = 1'b1;
    bc_mosi = 1'b0;
    #(4 * SPI_HALF);
  endtask

  longint bc_frames = 0;

  task automatic bc_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] received;
    bc_frames++;
    spi_frame({8'h0, 8'h02, address, data}, 56, received);
  endtask

  task automatic bc_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] received;
    bc_frames++;
    spi_frame({8'h01, address, 8'h00, 32'h0}, 64, received);
    data = received[31:0];
  endtask

  task automatic bc_check_read(input logic [15:0] address, input string what);
    logic [31:0] value;
    bc_read(address, value);
    if (board_expect.size() == 0) begin
      violation($sformatf("board read of 0x%0h (%s) never reached the register file, read 0x%0h", address, what,
                          value));
    end else begin
      logic [31:0] expected;
      expected = board_expect.pop_front();
      check(value == expected, $sformatf("board read of 0x%0h (%s): 0x%0h, expected 0x%0h", address, what, value,
                                         expected));
    end
  endtask

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================
  logic [31:0] next_read_tag = 32'h5200_0000;
  block_t      mapped_blocks [$];
  block_t      unmapped_blocks [$];
  block_t      error_blocks_list [$];

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic push(input logic [7:0] kind, input logic [31:0] tag, input logic [31:0] arg,
                      input logic [1:0] slot = 2'd0);
    command_t command;
    command.kind = kind;
    command.tag  = tag;
    command.arg  = arg;
    command.slot = slot;
    commands.push_back(command);
  endtask

  task automatic push_read(input block_t block);
    push(PKT_READ, next_read_tag, 32'(block));
    next_read_tag++;
  endtask

  function automatic block_t any_block(input int kind);
    case (kind)
      0: return mapped_blocks[between(0, mapped_blocks.size() - 1)];
      1: return unmapped_blocks[between(0, unmapped_blocks.size() - 1)];
      default: return error_blocks_list[between(0, error_blocks_list.size() - 1)];
    endcase
  endfunction

  function automatic block_t random_read_block();
    int roll;
    roll = int'(between(0, 99));
    return any_block(roll < 70 ? 0 : roll < 92 ? 1 : 2);
  endfunction

  task automatic wait_idle(input longint limit, input string what);
    longint start;
    start = cycle;
    while ((commands.size() != 0 || driver_valid || reads.size() != 0 || link_expect.size() != 0 ||
            flushes_pending != 0 || reloc_expect.size() != 0 || packet_open || fetch_queue.size() != 0 ||
            handback_expect.size() != 0 ||
            fetch_valid || fetches_open() != 0 || (holds_open() != 0 && !fetch_hold_all)) &&
           cycle - start < limit)
      @(posedge clk);
    check(cycle - start < limit,
          $sformatf("%s: not idle after %0d cycles (%0d commands, %0d reads, %0d register answers, %0d flushes)",
                    what, limit, commands.size(), reads.size(), link_expect.size(), flushes_pending));
  endtask

  longint link_reads = 0;

  task automatic link_read(input logic [15:0] address);
    link_reads++;
    push(PKT_REG_RD, {16'h0, address}, 32'h0);
  endtask

  task automatic link_write(input logic [15:0] address, input logic [31:0] data);
    push(PKT_REG_WR, {16'h0, address}, data);
  endtask

  // Write tags run in order from the tag given to RESUME
  logic [31:0] next_write_tag = 32'hFFFF_FFF0;

  longint      held_before = 0;
  longint      flushes_complete = 0;

  task automatic resume(input logic [31:0] tag);
    link_write(REG_RESUME_ADDRESS, tag);
    next_write_tag = tag + 32'd1;
  endtask

  task automatic random_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      int roll;
      roll = int'(between(0, 99));
      if (roll < 70) push_read(random_read_block());
      else if (roll < 78) link_read(16'(between(0, 16'h60)));
      else if (roll < 82) link_write(16'h001F, $urandom);
      else if (roll < 85) push(PKT_FLUSH, 32'h0, 32'h0);
      else if (roll < 88) push(PKT_RELOCATE, 32'h0, $urandom & 32'h000F_FFFF);
      else begin
        push(PKT_WRITE, next_write_tag, $urandom & 32'h01FF_FFFF, 2'(between(0, 3)));
        next_write_tag++;
      end
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    logic [31:0] value;

    if ($test$plusargs("flip_expected")) flip_expected = 1;
    for (int m = 0; m < MEMBERS; m++) last_order[m] = -1;

    // table of mapped, unmapped and failing blocks
    for (int i = 0; i < 400; i++) begin
      block_t       block;
      table_entry_t entry;
      do block = block_t'($urandom % LOGICAL_BLOCKS);
      while (table_of.exists(int'(block)));
      entry        = '0;
      entry.mapped = 1'b1;
      entry.stripe = stripe_t'($urandom);
      entry.slot   = 6'(between(0, 38));
      if (i < 40) begin
        page_status[page_key(chunk_member(int'(entry.stripe), int'(entry.slot) / 4),
                             int'(entry.stripe) * 32 + (int'(entry.slot) % 4) * 8)] =
          (i % 3 == 0) ? MEMBER_TIMEOUT : (i % 3 == 1) ? MEMBER_CRC : MEMBER_DEVICE;
        error_blocks_list.push_back(block);
      end else begin
        mapped_blocks.push_back(block);
      end
      table_of[int'(block)] = entry;
    end
    for (int i = 0; i < 100; i++) begin
      block_t block;
      do block = block_t'($urandom % LOGICAL_BLOCKS);
      while (table_of.exists(int'(block)));
      unmapped_blocks.push_back(block);
    end

    wait_cycles(4);
    @(negedge clk) rst_bc = 1'b0;
    wait_cycles(16);
    @(negedge clk) rst = 1'b0;
    wait_cycles(8);

    // ---- registers through the link ----------------------------------------
    for (int address = 0; address < 16'h60; address++) link_read(16'(address));
    link_read(16'h8000);
    link_read(16'hFFFF);
    link_write(16'h0000, 32'hDEAD_BEEF);
    link_write(16'h0001, 32'hFFFF_FFFF);
    link_write(16'h0014, 32'h1234_5678);
    link_read(16'h0000);
    link_read(16'h0001);
    link_write(16'h0003, 32'h0);
    link_read(16'h0003);
    link_write(16'h0003, 32'hABCD_01F4);
    link_read(16'h0003);
    link_write(16'h001F, 32'hCAFE_F00D);
    link_read(16'h001F);
    link_write(16'h0007, 32'h0000_0005);
    link_read(16'h0007);
    link_write(16'h0002, 32'h0000_3F03);
    link_write(16'h0002, 32'h0000_0102);
    wait_idle(20_000, "link register accesses");

    // latched high halves
    link_read(16'h0008);
    link_read(16'h000A);
    link_read(16'h000C);
    wait_idle(20_000, "low halves");
    horizon      = 48'hAAAA_0000_0001;
    acknowledged = 48'hBBBB_0000_0002;
    next_seq     = 48'hCCCC_0000_0003;
    link_read(16'h0009);
    link_read(16'h000B);
    link_read(16'h000D);
    link_read(16'h0008);
    link_read(16'h0009);
    wait_idle(20_000, "high halves");
    check(register_answers == link_reads, $sformatf("%0d REG_DATA answers for %0d REG_RD", register_answers,
                                                    link_reads));

    // ---- events -------------------------------------------------------------
    link_write(16'h0007, 32'h0000_00FF);
    wait_idle(20_000, "event mask");
    @(negedge clk) event_pulse = 8'h04;
    @(negedge clk) event_pulse = 8'h00;
    wait_cycles(50);
    check(events_reported[2] && event_interrupt, $sformatf("event 2: reported 0x%0h, interrupt %0b",
                                                           events_reported, event_interrupt));
    link_read(16'h0006);
    link_write(16'h0006, 32'h0000_0004);
    link_read(16'h0006);
    wait_idle(20_000, "event clear");
    check(!event_interrupt && event_pending == 0, "event 2 cleared by a write of one");

    // ---- board port ---------------------------------------------------------
    bc_check_read(16'h0000, "ID");
    bc_write(16'h001F, 32'h0BAD_C0DE);
    bc_check_read(16'h001F, "SCRATCH after a board write");
    bc_check_read(16'h0021 + 16'd20, "MEMBER_SEC_COUNT of member 5");
    bc_check_read(16'h0050, "MEMBER_FLAGS of member 12");
    link_read(16'h001F);
    wait_idle(20_000, "board write seen by the link");

    // a frame cut short has no effect
    begin
      logic [63:0] received;
      spi_frame({8'h0, 8'h02, 16'h001F, 32'h1111_2222} >> 16, 40, received);
    end
    bc_check_read(16'h001F, "SCRATCH after a cut frame");

    // link write and board write in one cycle
    aligned_command = '{kind: PKT_REG_WR, tag: 32'h001F, arg: 32'h1111_1111, slot: 2'd0};
    aligned_armed   = 1;
    aligned_taken   = 0;
    bc_write(16'h001F, 32'h2222_2222);
    wait_cycles(10);
    check(aligned_taken, "link write aligned with a board write");
    link_read(16'h001F);
    wait_idle(20_000, "write against write");
    bc_check_read(16'h001F, "SCRATCH after link and board writes in one cycle");

    // link read in the cycle of a board write
    aligned_command = '{kind: PKT_REG_RD, tag: 32'h001F, arg: 32'h0, slot: 2'd0};
    aligned_armed   = 1;
    bc_write(16'h001F, 32'h3333_3333);
    wait_idle(20_000, "read against write");

    // board read in the cycle of a link write
    aligned_command = '{kind: PKT_REG_WR, tag: 32'h001F, arg: 32'h4444_4444, slot: 2'd0};
    aligned_armed   = 1;
    bc_check_read(16'h001F, "board read in the cycle of a link write");
    check(!aligned_armed, "link write aligned with a board read");
    check(same_cycle_accesses >= 3, $sformatf("%0d cycles with a link and a board access", same_cycle_accesses));
    link_read(16'h001F);
    wait_idle(20_000, "same-cycle accesses");

    // Writes are taken once RESUME has named the last completed tag
    resume(32'hFFFF_FFF0);

    // ---- reads, flushes, relocations, writes --------------------------------
    random_traffic(500);
    wait_idle(400_000, "mixed traffic");

    // sixteen reads in flight while the transmit port is full
    txb_hold = 1;
    for (int i = 0; i < 24; i++) push_read(any_block(i % 4 == 3 ? 1 : 0));
    wait_cycles(3000);
    check(in_flight == SLOTS_IN_FLIGHT && commands.size() + int'(driver_valid) == 8,
          $sformatf("with the transmit port held: %0d reads taken, %0d waiting on the link", in_flight,
                    commands.size() + int'(driver_valid)));
    txb_hold = 0;
    wait_idle(200_000, "reads in flight");
    check(most_in_flight >= SLOTS_IN_FLIGHT, $sformatf("at most %0d reads in flight", most_in_flight));

    // ---- page fetches -------------------------------------------------------
    random_fetches(80);
    random_traffic(150);
    wait_idle(800_000, "fetches beside host reads");

    // Held fetches keep their slots. The ninth waits, and host reads go on
    // through the other eight slots.
    fetch_hold_all = 1;
    for (int i = 0; i < 12; i++) begin
      block_t block;
      block = any_block(0);
      push_fetch_block(block, table_of[int'(block)]);
    end
    begin
      longint start;
      start = cycle;
      while (holds_open() < 8 && cycle - start < 200_000) @(posedge clk);
      wait_cycles(3000);
      check(holds_open() == 8 && fetch_queue.size() == 4 && fetch_valid && most_fetch_slots == 8,
            $sformatf("with every fetch held: %0d holds, %0d fetches waiting, valid %0b, at most %0d fetch slots",
                      holds_open(), fetch_queue.size(), fetch_valid, most_fetch_slots));
      for (int i = 0; i < 40; i++) push_read(any_block(i % 5 == 4 ? 1 : 0));
      start = cycle;
      while ((commands.size() != 0 || driver_valid || reads.size() != 0) && cycle - start < 400_000) @(posedge clk);
      check(reads.size() == 0 && commands.size() == 0,
            $sformatf("host reads beside eight held fetches: %0d unanswered", reads.size()));
    end
    fetch_hold_all = 0;
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++) if (hold_open[s]) hold_due[s] = cycle + longint'(between(1, 200));
    wait_idle(400_000, "held fetches released");

    // ---- degraded reads -----------------------------------------------------
    // One member, then a second, then the pair holding P and Q of every
    // stripe whose index is 6 mod 12, then a third
    @(negedge clk) array_failed[4] = 1'b1;
    random_traffic(120);
    random_fetches(30);
    wait_idle(1_500_000, "one member absent");
    @(negedge clk) array_failed[9] = 1'b1;
    random_traffic(120);
    random_fetches(30);
    for (int i = 0; i < 6; i++) push_fetch_slot(int'(between(0, 255)) * 12 + 7, 39);
    wait_idle(1_500_000, "two members absent");
    @(negedge clk) array_failed = '0;
    array_failed[6] = 1'b1;
    array_failed[7] = 1'b1;
    random_traffic(120);
    random_fetches(30);
    wait_idle(1_500_000, "P and Q members of one rotation absent");
    @(negedge clk) array_failed[0] = 1'b1;
    random_traffic(60);
    random_fetches(20);
    wait_idle(600_000, "three members absent");
    @(negedge clk) array_failed = '0;
    check(solved_blocks > 0 && fetches_solved > 0 && survivor_reads >= 10 * (solved_blocks + fetches_solved),
          $sformatf("%0d host reads and %0d fetches solved with %0d survivor reads", solved_blocks, fetches_solved,
                    survivor_reads));

    // ---- core reset in mid-traffic ------------------------------------------
    for (int m = 0; m < MEMBERS; m++) begin
      fetch_min[m] = 200;
      fetch_max[m] = 900;
    end
    bc_write(16'h001F, 32'h5555_5555);
    random_traffic(120);
    wait_cycles(1500);
    @(negedge clk) rst = 1'b1;
    @(posedge clk);
    foreach (reads[tag]) lost_tags[tag] = 1;
    reads.delete();
    in_flight = 0;
    link_reads++;
    inject_command = '{kind: PKT_REG_RD, tag: 32'h001F, arg: 32'h0, slot: 2'd0};
    inject_request = 1;
    wait_cycles(30);
    check(driver_valid && driver_command.kind == PKT_REG_RD, "REG_RD on offer through the core reset");
    @(negedge clk) rst = 1'b0;
    #1;
    check(cmd_valid && cmd_ready && cmd_type == PKT_REG_RD,
          $sformatf("access in the first cycle after the core reset: valid %0b ready %0b type 0x%0h", cmd_valid,
                    cmd_ready, cmd_type));
    bc_check_read(16'h001F, "SCRATCH by the board port after the core reset");
    push_read(any_block(0));
    push_read(any_block(1));
    wait_idle(400_000, "traffic after the core reset");
    check(write_hold, "write hold after the core reset");

    // ---- write hold and RESUME ----------------------------------------------
    // Writes before RESUME are handed back uncounted and a flush has no
    // completion to give
    held_before = writes_held;
    for (int i = 0; i < 3; i++) push(PKT_WRITE, 32'h7000_0000 + 32'(i), 32'(i), 2'(i));
    push(PKT_FLUSH, 32'h0, 32'h0);
    wait_idle(20_000, "writes in the write hold");
    check(writes_held == held_before + 3 && handbacks == writes_held && flush_statuses[2] >= 1,
          $sformatf("write hold: %0d writes held, %0d handed back, %0d passed, %0d flushes without completion",
                    writes_held - held_before, handbacks, writes_passed, flush_statuses[2]));
    resume(32'h1234_0000);
    flushes_complete = flush_statuses[0];
    push(PKT_FLUSH, 32'h0, 32'h0);
    wait_idle(20_000, "flush after RESUME");
    check(!write_hold && flush_statuses[0] == flushes_complete + 1 && completed_tag == 32'h1234_0000,
          $sformatf("after RESUME: hold %0b, %0d flushes complete, completed tag 0x%0h", write_hold,
                    flush_statuses[0] - flushes_complete, completed_tag));

    // ---- flushes leave the command queue ------------------------------------
    // With the completion frozen, two flushes wait in the dispatcher and the
    // RELOCATE behind them is still answered
    completion_frozen = 1;
    push(PKT_WRITE, next_write_tag, 32'h10, 2'd0);
    next_write_tag++;
    push(PKT_FLUSH, 32'h0, 32'h0);
    push(PKT_FLUSH, 32'h0, 32'h0);
    push(PKT_RELOCATE, 32'h0, 32'h0000_0123);
    begin
      longint reloc_before;
      reloc_before = reloc_dones;
      for (int i = 0; i < 2000 && reloc_dones == reloc_before; i++) @(posedge clk);
      check(reloc_dones == reloc_before + 1 && flushes_pending == 2,
            $sformatf("RELOCATE behind two waiting flushes: %0d RELOC_DONE, %0d flushes pending",
                      reloc_dones - reloc_before, flushes_pending));
    end
    completion_frozen = 0;
    wait_idle(20_000, "two flushes answered in order");

    // ---- more FLUSHes than targets ------------------------------------------
    // Twenty FLUSHes after one write name one tag. A target holds sixteen,
    // so they take two targets and raise two flush requests, and the
    // RELOCATE behind them is still answered
    completion_frozen = 1;
    push(PKT_WRITE, next_write_tag, 32'h12, 2'd0);
    next_write_tag++;
    begin
      longint requests_before;
      longint reloc_before;
      longint complete_before;
      requests_before = flush_requests;
      reloc_before    = reloc_dones;
      complete_before = flush_statuses[0];
      for (int i = 0; i < 20; i++) push(PKT_FLUSH, 32'h0, 32'h0);
      push(PKT_RELOCATE, 32'h0, 32'h0000_0124);
      for (int i = 0; i < 4000 && reloc_dones == reloc_before; i++) @(posedge clk);
      check(reloc_dones == reloc_before + 1 && flushes_pending == 20 && flush_requests == requests_before + 2,
            $sformatf("RELOCATE behind twenty flushes of one target: %0d RELOC_DONE, %0d flushes pending, %0d flush requests",
                      reloc_dones - reloc_before, flushes_pending, flush_requests - requests_before));
      completion_frozen = 0;
      wait_idle(20_000, "twenty flushes of one target answered");
      check(flush_statuses[0] == complete_before + 20,
            $sformatf("%0d of 20 flushes of one target answered complete", flush_statuses[0] - complete_before));
    end

    // ---- victims and flushes while writes are refused -----------------------
    // A mover answer of Done that waits across the stop becomes Stopped, a
    // new victim is not taken and a waiting flush is refused
    msg_ready_percent = 0;
    mover_status      = 8'h00;
    push(PKT_RELOCATE, 32'h0, 32'h0000_0045);
    wait_cycles(40);
    check(reloc_done_valid, "mover stand-in answer held while msg_ready is low");
    completion_frozen = 1;
    push(PKT_WRITE, next_write_tag, 32'h11, 2'd1);
    next_write_tag++;
    push(PKT_FLUSH, 32'h0, 32'h0);
    wait_cycles(40);
    @(negedge clk) writes_refused = 1'b1;
    push(PKT_RELOCATE, 32'h0, 32'h0000_0046);
    msg_ready_percent = 70;
    wait_idle(20_000, "answers while writes are refused");
    check(flush_statuses[1] >= 1, $sformatf("%0d flushes refused while writes are refused", flush_statuses[1]));
    @(negedge clk) writes_refused = 1'b0;
    completion_frozen = 0;
    mover_status      = 8'h01;
    wait_idle(20_000, "writes taken again");

    for (int m = 0; m < MEMBERS; m++) begin
      fetch_min[m] = 20;
      fetch_max[m] = 300;
    end
    random_traffic(150);
    wait_idle(400_000, "traffic after the core reset");

    // ---- a survivor that fails under a solve --------------------------------
    // Blocks on member 4, absent, in the page row of a failing page of another
    // member. They come last and take no random draw, so the traffic before
    // them is unchanged.
    @(negedge clk) array_failed[4] = 1'b1;
    begin
      longint solved_before;
      int     placed;
      int     candidate;
      solved_before = solved_blocks;
      placed        = 0;
      candidate     = LOGICAL_BLOCKS - 1;
      foreach (error_blocks_list[i]) begin
        table_entry_t lost;
        table_entry_t entry;
        lost = table_of[int'(error_blocks_list[i])];
        if (chunk_member(int'(lost.stripe), int'(lost.slot) / 4) == 4) continue;
        for (int c = 0; c < 10; c++)
          if (chunk_member(int'(lost.stripe), c) == 4 && !(c == 9 && lost.slot % 4 == 3) && placed < 4) begin
            while (table_of.exists(candidate) || block_t'(candidate) inside {unmapped_blocks}) candidate--;
            entry      = lost;
            entry.slot = 6'(c * 4 + int'(lost.slot) % 4);
            table_of[candidate] = entry;
            push_read(block_t'(candidate));
            placed++;
          end
      end
      wait_idle(400_000, "solves with a failing survivor");
      check(placed == 4 && solved_blocks == solved_before + longint'(placed),
            $sformatf("%0d of %0d reads solved past a failing survivor", solved_blocks - solved_before, placed));
    end
    @(negedge clk) array_failed = '0;

    // ---- final accounting ---------------------------------------------------
    // No new placer NOPs once the count is taken
    nop_per_mille = 0;
    wait_cycles(200);
    for (int s = 0; s < SLOTS_IN_FLIGHT; s++)
      check(!registered[s], $sformatf("read slot %0d still registered at the end", s));
    check(registrations == releases,
          $sformatf("%0d mapped lookups, %0d releases", registrations, releases));
    check(!done_seen || last_done_tag == completed_tag,
          $sformatf("last WR_DONE 0x%0h, completed tag 0x%0h", last_done_tag, completed_tag));
    check(wr_dones > 0 && wr_dones <= completed_changes,
          $sformatf("%0d WR_DONE for %0d completed-tag changes", wr_dones, completed_changes));
    check(unknown_commands == 0, $sformatf("%0d unknown commands counted", unknown_commands));
    check(board_takes == bc_frames, $sformatf("%0d board accesses for %0d whole SPI frames", board_takes, bc_frames));
    check(reset_cycles_checked >= 30, $sformatf("%0d reset cycles checked", reset_cycles_checked));
    check(zero_blocks > 0 && data_blocks > 0 && error_blocks > 0,
          $sformatf("%0d unmapped, %0d mapped and %0d failed reads answered", zero_blocks, data_blocks, error_blocks));
    check(flush_dones > 0 && reloc_dones > 0 && nop_dones == nops_sent,
          $sformatf("%0d FLUSH_DONE, %0d RELOC_DONE, %0d of %0d placer NOPs answered", flush_dones, reloc_dones,
                    nop_dones, nops_sent));
    check(dones_met > 0, "no cycle with slot-read dones of two members");
    check(fetch_ends[0] > 0 && fetch_ends[1] > 0 && fetch_ends[2] > 0 && holds_released > 0,
          $sformatf("fetch ends: %0d sent, %0d stale, %0d unreadable, %0d holds released", fetch_ends[0],
                    fetch_ends[1], fetch_ends[2], holds_released));
    $display("INFO %0d fetches: %0d sent (%0d solved), %0d stale, %0d unreadable, %0d holds released, %0d fetch slots at most",
             fetches_taken, fetch_ends[0], fetches_solved, fetch_ends[1], fetch_ends[2], holds_released,
             most_fetch_slots);
    $display("INFO %0d host reads solved, %0d survivor reads, %0d cycles with slot-read dones of two or more members",
             solved_blocks, survivor_reads, dones_met);
    $display("INFO %0d reads issued to their member after a later read of that member", order_violations);
    $display("INFO %0d FLUSH_DONE, %0d RELOC_DONE, %0d placer NOPs, %0d reads in flight at most",
             flush_dones, reloc_dones, nops_sent, most_in_flight);
    $display("INFO %0d reads answered (%0d data, %0d zero, %0d error), %0d writes, %0d WR_DONE (%0d repeating a tag), %0d events, cycle %0d",
             reads_answered, data_blocks, zero_blocks, error_blocks, writes_passed, wr_dones, repeated_dones,
             events_seen, cycle);

    $display("%0d passed, %0d failed", passed, failed);
`ifdef VERILATOR
    tb_exit(failed == 0 ? 0 : 1);
`else
    $finish;
`endif
  end

  // Whole-run guard
  initial begin
    #(40_000_000);
    violation("run limit of 40 ms reached");
    $display("%0d passed, %0d failed", passed, failed);
`ifdef VERILATOR
    tb_exit(1);
`else
    $finish;
`endif
  end

endmodule
