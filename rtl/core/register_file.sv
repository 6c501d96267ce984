// ============================================================================
// register_file.sv : control and status registers
// ============================================================================

module register_file
  import raid_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Link tunnel port
  input  logic        link_valid,
  output logic        link_ready,
  input  logic        link_write,
  input  logic [15:0] link_address,
  input  logic [31:0] link_data,
  output logic        link_response,
  output logic [31:0] link_read_data,

  // Board-controller port
  input  logic        board_valid,
  output logic        board_ready,
  input  logic        board_write,
  input  logic [15:0] board_address,
  input  logic [31:0] board_data,
  output logic        board_response,
  output logic [31:0] board_read_data,

  // Status
  input  logic        link_up,
  input  logic        power_fail,
  input  logic        host_stall,
  input  logic        internal_error,
  input  logic        startup_done,
  input  logic        sdram_ready,
  input  logic        write_hold,
  input  logic [47:0] horizon,
  input  logic [47:0] acknowledged,
  input  logic [47:0] next_seq,
  input  logic [20:0] free_count,
  input  logic [31:0] completed_tag,
  input  logic [12:0] member_present,
  input  logic [12:0] member_failed,
  input  logic        status_valid,
  input  logic [3:0]  status_member,
  input  logic [31:0] status_sec_count,
  input  logic [15:0] status_crc_errors,
  input  logic [15:0] status_timeouts,
  input  logic [4:0][15:0]  link_counters,
  input  logic [2:0][15:0]  accumulator_corrected,
  input  logic [2:0]        accumulator_uncorrectable,

  // Events, one pulse per occurrence
  input  logic [7:0]  event_pulse,
  output logic [7:0]  event_pending,
  output logic        event_interrupt,

  // Control
  output logic        flush_pulse,
  output logic        clear_errors,
  output logic [5:0]  reset_request,
  output logic [15:0] flush_time_us,

  // Configuration-flash window, answered the cycle after the access
  output logic        flash_access,
  output logic        flash_write,
  output logic [6:0]  flash_offset,
  output logic [31:0] flash_data,
  input  logic [31:0] flash_read_data
);

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_STATUS         = 16'h0001;
  localparam logic [15:0] REG_CONTROL        = 16'h0002;
  localparam logic [15:0] REG_FLUSH_TIME     = 16'h0003;
  localparam logic [15:0] REG_MEMBER_PRESENT = 16'h0004;
  localparam logic [15:0] REG_MEMBER_FAILED  = 16'h0005;
  localparam logic [15:0] REG_EVENT_STATUS   = 16'h0006;
  localparam logic [15:0] REG_EVENT_MASK     = 16'h0007;
  localparam logic [15:0] REG_HORIZON_LOW    = 16'h0008;
  localparam logic [15:0] REG_HORIZON_HIGH   = 16'h0009;
  localparam logic [15:0] REG_ACK_LOW        = 16'h000A;
  localparam logic [15:0] REG_ACK_HIGH       = 16'h000B;
  localparam logic [15:0] REG_SEQ_LOW        = 16'h000C;
  localparam logic [15:0] REG_SEQ_HIGH       = 16'h000D;
  localparam logic [15:0] REG_FREE_COUNT     = 16'h000E;
  localparam logic [15:0] REG_COMPLETED_TAG  = 16'h000F;
  localparam logic [15:0] REG_LINK_BASE      = 16'h0010;
  localparam logic [15:0] REG_ACC_BASE       = 16'h0018;
  localparam logic [15:0] REG_ACC_ERRORS     = 16'h001B;
  localparam logic [15:0] REG_SCRATCH        = 16'h001F;
  localparam logic [15:0] REG_MEMBER_BASE    = 16'h0020;
  localparam logic [15:0] REG_FLASH_BASE     = 16'h0080;

  localparam logic [31:0] ID_VALUE = 32'h4252_0001;

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------
  // The link wins a tie, so the board port waits one cycle.
  logic        take_link;
  logic        take_board;
  logic        access;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;

  assign take_link  = link_valid;
  assign take_board = board_valid && !link_valid;
  assign link_ready  = !rst;
  assign board_ready = !rst && !link_valid;

  assign access         = (take_link || take_board) && !rst;
  assign access_write   = take_link ? link_write   : board_write;
  assign access_address = take_link ? link_address : board_address;
  assign access_data    = take_link ? link_data    : board_data;

  // --------------------------------------------------------------------------
  // Configuration-flash window
  // --------------------------------------------------------------------------
  // Accesses from 0x0080 to 0x00FF go to the flash update unit, which
  // registers its own read value, so the answer lines up with the read
  // stage below.
  assign flash_access = access && access_address[15:7] == REG_FLASH_BASE[15:7];
  assign flash_write  = access_write;
  assign flash_offset = access_address[6:0];
  assign flash_data   = access_data;

  // --------------------------------------------------------------------------
  // Writable registers
  // --------------------------------------------------------------------------
  logic [7:0]  event_status;
  logic [7:0]  event_mask;
  logic [31:0] scratch;
  logic [15:0] horizon_high_latch;
  logic [15:0] ack_high_latch;
  logic [15:0] seq_high_latch;

  // A write is decoded into one select per register and applied a cycle
  // later. Reads sample their value a cycle after the access as well, so a
  // read that follows a write still returns the written value.
  logic        write_control;
  logic        write_flush_time;
  logic        write_event_status;
  logic        write_event_mask;
  logic        write_scratch;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_control      <= 1'b0;
      write_flush_time   <= 1'b0;
      write_event_status <= 1'b0;
      write_event_mask   <= 1'b0;
      write_scratch      <= 1'b0;
    end else begin
      write_control      <= access && access_write && access_address == REG_CONTROL;
      write_flush_time   <= access && access_write && access_address == REG_FLUSH_TIME;
      write_event_status <= access && access_write && access_address == REG_EVENT_STATUS;
      write_event_mask   <= access && access_write && access_address == REG_EVENT_MASK;
      write_scratch      <= access && access_write && access_address == REG_SCRATCH;
    end
    write_data <= access_data;
  end

  always_ff @(posedge clk) begin
    flush_pulse   <= 1'b0;
    clear_errors  <= 1'b0;
    reset_request <= '0;

    if (rst) begin
      event_status  <= '0;
      event_mask    <= 8'hFF;
      scratch       <= '0;
      flush_time_us <= 16'd1000;
    end else begin
      event_status <= event_status | event_pulse;

      if (write_control) begin
        flush_pulse   <= write_data[0];
        clear_errors  <= write_data[1];
        reset_request <= write_data[13:8];
      end
      if (write_flush_time)   flush_time_us <= (write_data[15:0] == 16'd0) ? 16'd1 : write_data[15:0];
      if (write_event_status) event_status  <= (event_status & ~write_data[7:0]) | event_pulse;
      if (write_event_mask)   event_mask    <= write_data[7:0];
      if (write_scratch)      scratch       <= write_data;
    end
  end

  assign event_pending = event_status & event_mask;
  assign event_interrupt = |event_pending;

  // --------------------------------------------------------------------------
  // Read request stage
  // --------------------------------------------------------------------------
  // Reads are answered two cycles later. The address, the status word and
  // the commit engine's counts are registered first, to keep the port
  // handshakes and host_stall out of the read multiplexer, so a read returns
  // them as they were in the cycle of the access. Writes land in the second
  // cycle after they are taken, before a read taken in the next cycle selects
  // its value, so a read still returns every write taken before it.
  logic        read_pending;
  logic        read_for_link;
  logic [15:0] read_address;
  logic [6:0]  status_word;
  logic [47:0] horizon_sample;
  logic [47:0] acknowledged_sample;
  logic [47:0] next_seq_sample;
  logic [20:0] free_count_sample;
  logic [31:0] completed_tag_sample;

  always_ff @(posedge clk) begin
    read_pending         <= access && !access_write && !rst;
    read_for_link        <= take_link;
    read_address         <= access_address;
    status_word          <= {write_hold, sdram_ready, startup_done, internal_error, host_stall, power_fail, link_up};
    horizon_sample       <= horizon;
    acknowledged_sample  <= acknowledged;
    next_seq_sample      <= next_seq;
    free_count_sample    <= free_count;
    completed_tag_sample <= completed_tag;
  end

  // --------------------------------------------------------------------------
  // Read selection
  // --------------------------------------------------------------------------
  // The ranges are decoded from address bits, because compares and the
  // member offset otherwise become carry chains in the read path. The member
  // registers run from 0x0020 to 0x0053.
  logic [31:0] member_value;
  logic [31:0] other_value;
  logic [1:0]  member_field;
  logic [3:0]  member_index;
  logic        link_range;
  logic        accumulator_range;
  logic        member_range;
  logic        flash_range;

  assign link_range        = read_address[15:3] == REG_LINK_BASE[15:3] && !(read_address[2] && |read_address[1:0]);
  assign accumulator_range = read_address[15:2] == REG_ACC_BASE[15:2] && read_address[1:0] != 2'b11;
  assign member_range      = read_address[15:7] == REG_MEMBER_BASE[15:7] &&
                             (read_address[6:5] == 2'b01 ||
                              (read_address[6:5] == 2'b10 &&
                               !(read_address[4] && |read_address[3:2])));
  assign flash_range       = read_address[15:7] == REG_FLASH_BASE[15:7];
  assign member_field      = read_address[1:0];
  assign member_index      = {!read_address[5], read_address[4:2]};

  // Member status words
  // The counts are kept in distributed RAM, written by the status broadcast
  // one member per cycle, so the member index selects a RAM word and not a
  // multiplexer over thirteen members. A count read is up to 16 cycles older
  // than the member's own, and a count is never older than the present bit
  // beside it, which comes from the broadcast's paired present.
  logic [63:0] count_table [16];
  logic [63:0] count_word;

  always_ff @(posedge clk)
    if (status_valid) count_table[status_member] <= {status_sec_count, status_crc_errors, status_timeouts};

  assign count_word = count_table[member_index];

  always_comb begin
    case (member_field)
      2'd0:    member_value = {30'h0, member_failed[member_index], member_present[member_index]};
      2'd1:    member_value = count_word[63:32];
      2'd2:    member_value = {16'h0, count_word[31:16]};
      default: member_value = {16'h0, count_word[15:0]};
    endcase
  end

  // Other registers
  always_comb begin
    other_value = 32'h0;
    case (read_address)
      REG_ID:             other_value = ID_VALUE;
      REG_STATUS:         other_value = {25'h0, status_word};
      REG_FLUSH_TIME:     other_value = {16'h0, flush_time_us};
      REG_MEMBER_PRESENT: other_value = {19'h0, member_present};
      REG_MEMBER_FAILED:  other_value = {19'h0, member_failed};
      REG_EVENT_STATUS:   other_value = {24'h0, event_status};
      REG_EVENT_MASK:     other_value = {24'h0, event_mask};
      REG_HORIZON_LOW:    other_value = horizon_sample[31:0];
      REG_HORIZON_HIGH:   other_value = {16'h0, horizon_high_latch};
      REG_ACK_LOW:        other_value = acknowledged_sample[31:0];
      REG_ACK_HIGH:       other_value = {16'h0, ack_high_latch};
      REG_SEQ_LOW:        other_value = next_seq_sample[31:0];
      REG_SEQ_HIGH:       other_value = {16'h0, seq_high_latch};
      REG_FREE_COUNT:     other_value = {11'h0, free_count_sample};
      REG_COMPLETED_TAG:  other_value = completed_tag_sample;
      REG_ACC_ERRORS:     other_value = {29'h0, accumulator_uncorrectable};
      REG_SCRATCH:        other_value = scratch;
      default: begin
        if (link_range)
          other_value = {16'h0, link_counters[read_address[2:0]]};
        else if (accumulator_range)
          other_value = {16'h0, accumulator_corrected[read_address[1:0]]};
        else if (flash_range)
          other_value = flash_read_data;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Read value stage
  // --------------------------------------------------------------------------
  // The member word and the other registers are registered apart, so the
  // member choice over words spread across the die has a cycle of its own.
  // The high half of a 48-bit value is latched when its low half is read, so
  // a low-then-high pair reads one consistent value.
  logic        value_pending;
  logic        value_for_link;
  logic        value_member;
  logic [31:0] member_word;
  logic [31:0] other_word;

  always_ff @(posedge clk) begin
    value_pending  <= read_pending && !rst;
    value_for_link <= read_for_link;
    value_member   <= member_range;
    member_word    <= member_value;
    other_word     <= other_value;
    if (rst) begin
      horizon_high_latch <= '0;
      ack_high_latch     <= '0;
      seq_high_latch     <= '0;
    end else if (read_pending) begin
      if (read_address == REG_HORIZON_LOW) horizon_high_latch <= horizon_sample[47:32];
      if (read_address == REG_ACK_LOW)     ack_high_latch     <= acknowledged_sample[47:32];
      if (read_address == REG_SEQ_LOW)     seq_high_latch     <= next_seq_sample[47:32];
    end
  end

  // --------------------------------------------------------------------------
  // Read responses
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  assign read_value = value_member ? member_word : other_word;

  always_ff @(posedge clk) begin
    link_response  <= 1'b0;
    board_response <= 1'b0;
    if (rst) begin
      link_read_data  <= '0;
      board_read_data <= '0;
    end else if (value_pending) begin
      if (value_for_link) begin
        link_response  <= 1'b1;
        link_read_data <= read_value;
      end else begin
        board_response  <= 1'b1;
        board_read_data <= read_value;
      end
    end
  end

endmodule
