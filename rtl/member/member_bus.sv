// ============================================================================
// member_bus.sv : eMMC bus engine in the mem clock domain
// ============================================================================

module member_bus
  import raid_pkg::*;
#(
  parameter int IDENT_HALF_PERIOD = 125,
  parameter int MS_CYCLES         = 100_000,
  parameter int CMD_SAMPLE        = 6,
  parameter int DAT_SAMPLE        = 4,
  parameter int SLOW_SAMPLE       = 1
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   command_pending,
  input  member_op_t             command_op,
  input  logic [SECTOR_BITS-1:0] command_sector,
  input  logic                   rbuf_free,
  output logic                   command_finish,
  output member_status_t         command_status,
  output logic                   page_taken,
  output logic                   page_filled,
  output logic                   idle,

  output logic [8:0]             wbuf_address,
  input  logic [71:0]            wbuf_q,
  output logic [8:0]             rbuf_address,
  output logic [71:0]            rbuf_data,
  output logic                   rbuf_write,

  output logic                   ready,
  output logic                   present,
  output logic                   failed,
  output logic [31:0]            sec_count,
  output logic [15:0]            crc_errors,
  output logic [15:0]            timeouts,
  output logic [15:0]            corrected,
  output logic [15:0]            uncorrectable,

  output logic                   pad_clk_d0,
  output logic                   pad_clk_d1,
  output logic                   pad_cmd_d0,
  output logic                   pad_cmd_d1,
  output logic                   pad_cmd_hiz,
  input  logic                   pad_cmd_q0,
  input  logic                   pad_cmd_q1,
  output logic [7:0]             pad_dat_d,
  output logic                   pad_dat_hiz,
  input  logic [7:0]             pad_dat_q0,
  input  logic [7:0]             pad_dat_q1,
  output logic                   pad_rst_n
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [31:0] RCA_ARGUMENT   = 32'h0001_0000;
  localparam logic [31:0] OCR_ARGUMENT   = 32'h40FF_8080;
  localparam logic [31:0] SWITCH_HS      = 32'h03B9_0100;
  localparam logic [31:0] SWITCH_WIDTH   = 32'h03B7_0600;
  localparam logic [31:0] SWITCH_CACHE   = 32'h0321_0000;
  localparam logic [31:0] R1_ERROR_MASK  = 32'hFFF9_8080;
  localparam logic [3:0]  STATE_TRAN     = 4'd4;

  localparam int RESPONSE_CLOCKS = 80;
  localparam int TOKEN_CLOCKS    = 32;
  localparam int POWER_MS        = 2;
  localparam int OP_COND_MS      = 1000;
  localparam int READ_MS         = 100;
  localparam int BUSY_MS         = 250;

  // Sample points are counted in half cycles from the clk edge at which the
  // ODDRX1F takes a rising bus clock. Three cycles of pad pipeline are added.
  localparam int  CMD_TAP   = CMD_SAMPLE / 2 + 3;
  localparam bit  CMD_HALF  = (CMD_SAMPLE % 2) != 0;
  localparam int  SLOW_TAP  = SLOW_SAMPLE / 2 + 3;
  localparam bit  SLOW_HALF = (SLOW_SAMPLE % 2) != 0;
  localparam bit  DAT_HALF  = (DAT_SAMPLE % 2) != 0;

  localparam int DIVIDE_BITS   = $clog2(IDENT_HALF_PERIOD);
  localparam int PRESCALE_BITS = $clog2(MS_CYCLES);

  // Codeword position of data bit index, as in the SECDED code of raid_pkg
  function automatic logic [6:0] data_position(input int index);
    int count;
    data_position = '0;
    count = 0;
    for (int p = 3; p < 72; p++)
      if ((p & (p - 1)) != 0) begin
        if (count == index) data_position = 7'(p);
        count++;
      end
  endfunction

  function automatic logic [6:0] crc7_step(input logic [6:0] crc, input logic in);
    return {crc[5:0], 1'b0} ^ ((crc[6] ^ in) ? 7'h09 : 7'h00);
  endfunction

  // ==========================================================================
  // Bus clock
  // ==========================================================================
  logic                   fast;
  logic                   phase;
  logic                   slow_level;
  logic [DIVIDE_BITS-1:0] divide;
  logic                   divide_wrap;
  logic                   rise_now;
  logic                   rise_next;
  logic                   fall_next;
  logic                   go_fast;

  assign divide_wrap = (divide == DIVIDE_BITS'(IDENT_HALF_PERIOD - 1));
  assign rise_now    = fast ? !phase : (slow_level && divide == '0);
  assign rise_next   = fast ?  phase : (divide_wrap && !slow_level);
  assign fall_next   = fast ? !phase : (divide_wrap && slow_level);

  always_ff @(posedge clk) begin
    if (rst) begin
      fast       <= 1'b0;
      phase      <= 1'b0;
      slow_level <= 1'b0;
      divide     <= '0;
    end else if (go_fast) begin
      fast       <= 1'b1;
      phase      <= 1'b0;
      slow_level <= 1'b0;
    end else if (fast) begin
      phase      <= !phase;
    end else begin
      divide     <= divide_wrap ? '0 : divide + 1'b1;
      if (divide_wrap) slow_level <= !slow_level;
    end
  end

  // ==========================================================================
  // Pad stage and sample points
  // ==========================================================================
  logic       cmd_bit;
  logic       cmd_previous;
  logic       cmd_drive;
  logic [7:0] dat_value;
  logic       dat_drive;
  logic       reset_n;
  logic       cmd_oe_stage;
  logic       dat_oe_stage;
  logic       cmd_q0_r, cmd_q1_r;
  logic [7:0] dat_q0_r, dat_q1_r;
  logic [7:0] rise_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      rise_history <= '0;
      cmd_oe_stage <= 1'b0;
      dat_oe_stage <= 1'b0;
      pad_cmd_hiz  <= 1'b1;
      pad_dat_hiz  <= 1'b1;
    end else begin
      rise_history <= {rise_history[6:0], rise_now};
      cmd_oe_stage <= cmd_drive;
      dat_oe_stage <= dat_drive;
      pad_cmd_hiz  <= !cmd_oe_stage;
      pad_dat_hiz  <= !dat_oe_stage;
    end
    pad_clk_d0   <= fast ? phase : slow_level;
    pad_clk_d1   <= fast ? !phase : slow_level;
    pad_cmd_d0   <= (fast && phase) ? cmd_previous : cmd_bit;
    pad_cmd_d1   <= cmd_bit;
    pad_dat_d    <= dat_value;
    pad_rst_n    <= reset_n;
    cmd_previous <= cmd_bit;

    cmd_q0_r     <= pad_cmd_q0;
    cmd_q1_r     <= pad_cmd_q1;
    dat_q0_r     <= pad_dat_q0;
    dat_q1_r     <= pad_dat_q1;
  end

  logic       cmd_sample;
  logic       cmd_in;
  logic       dat_sample;
  logic [7:0] dat_in;
  logic       dat0_single;

  assign cmd_sample = fast ? rise_history[CMD_TAP] : rise_history[SLOW_TAP];
  assign cmd_in     = fast ? (CMD_HALF ? cmd_q1_r : cmd_q0_r) : (SLOW_HALF ? cmd_q1_r : cmd_q0_r);
  assign dat_sample = fast ? 1'b1 : rise_history[SLOW_TAP];
  assign dat_in     = fast ? (DAT_HALF ? dat_q1_r : dat_q0_r) : (SLOW_HALF ? dat_q1_r : dat_q0_r);

  // CRC status token and busy are single data rate, so DAT0 is read at the
  // CMD sample point for them
  assign dat0_single = fast ? (CMD_HALF ? dat_q1_r[0] : dat_q0_r[0]) : (SLOW_HALF ? dat_q1_r[0] : dat_q0_r[0]);

  // ==========================================================================
  // Millisecond timer
  // ==========================================================================
  logic [PRESCALE_BITS-1:0] prescale;
  logic                     ms_tick;
  logic [10:0]              timer;
  logic                     timer_expired;
  logic                     sequencer_load;
  logic [10:0]              sequencer_ms;
  logic                     data_load;
  logic [10:0]              data_ms;

  assign timer_expired = (timer == '0);

  always_ff @(posedge clk) begin
    if (rst || prescale == PRESCALE_BITS'(MS_CYCLES - 1)) prescale <= '0;
    else                                                  prescale <= prescale + 1'b1;
    ms_tick <= (prescale == PRESCALE_BITS'(MS_CYCLES - 1));

    if (rst)                            timer <= 11'(POWER_MS + 1);
    else if (data_load)                 timer <= data_ms;
    else if (sequencer_load)            timer <= sequencer_ms;
    else if (ms_tick && !timer_expired) timer <= timer - 1'b1;
  end

  // ==========================================================================
  // Command engine
  // ==========================================================================
  typedef enum logic [2:0] {
    RESPONSE_NONE,
    RESPONSE_R1,
    RESPONSE_R1B,
    RESPONSE_R2,
    RESPONSE_R3
  } response_t;

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_GAP,
    COMMAND_SEND,
    COMMAND_RESPONSE,
    COMMAND_BUSY,
    COMMAND_END
  } command_state_t;

  command_state_t command_state;
  logic           command_go;
  logic [5:0]     command_index;
  logic [31:0]    command_argument;
  response_t      command_response;
  logic [5:0]     sent_index;
  response_t      response_kind;
  logic           command_done;
  member_status_t command_result;
  logic [31:0]    response_word;

  logic [3:0]     gap_count;
  logic [5:0]     tx_index;
  logic [39:0]    tx_shift;
  logic [6:0]     tx_crc;
  logic           rx_armed;
  logic           rx_started;
  logic [7:0]     rx_index;
  logic [6:0]     rx_crc;
  logic [37:0]    rx_shift;
  logic           rx_bad;
  logic           data_go_busy;
  logic           data_end;
  member_status_t data_result;

  logic           long_response;
  logic [7:0]     crc_first;
  logic [7:0]     crc_last;
  logic [7:0]     response_last;
  logic           index_bad;

  assign long_response = (response_kind == RESPONSE_R2);
  assign crc_first     = long_response ? 8'd8   : 8'd1;
  assign crc_last      = long_response ? 8'd127 : 8'd39;
  assign response_last = long_response ? 8'd135 : 8'd47;
  assign index_bad     = (response_kind == RESPONSE_R3)
                         ? (rx_shift[37:32] != 6'h3F)
                         : (!long_response && rx_shift[37:32] != sent_index);
  assign response_word = rx_shift[31:0];
  assign command_done  = (command_state == COMMAND_END);
  assign data_go_busy  = (command_state == COMMAND_RESPONSE) && rx_started && cmd_sample
                         && rx_index == response_last && cmd_in && !rx_bad && !index_bad
                         && response_kind == RESPONSE_R1B;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_state  <= COMMAND_IDLE;
      cmd_bit        <= 1'b1;
      cmd_drive      <= 1'b0;
      command_result <= MEMBER_OK;
    end else begin
      case (command_state)

        COMMAND_IDLE:
          if (command_go) begin
            command_state <= COMMAND_GAP;
            sent_index    <= command_index;
            response_kind <= command_response;
            gap_count     <= '0;
            tx_shift      <= {2'b01, command_index, command_argument};
            tx_crc        <= '0;
            tx_index      <= '0;
          end

        // Command spacing of eight bus clocks
        COMMAND_GAP:
          if (rise_now) begin
            gap_count <= gap_count + 1'b1;
            if (gap_count == 4'd7) command_state <= COMMAND_SEND;
          end

        // The end bit is followed by one driven high bit before release
        COMMAND_SEND:
          if (fall_next) begin
            tx_index <= tx_index + 1'b1;
            if (tx_index < 6'd40) begin
              cmd_bit   <= tx_shift[39];
              cmd_drive <= 1'b1;
              tx_shift  <= {tx_shift[38:0], 1'b0};
              tx_crc    <= crc7_step(tx_crc, tx_shift[39]);
            end else if (tx_index < 6'd47) begin
              cmd_bit   <= tx_crc[6];
              tx_crc    <= {tx_crc[5:0], 1'b0};
            end else if (tx_index < 6'd49) begin
              cmd_bit   <= 1'b1;
            end else begin
              cmd_drive  <= 1'b0;
              rx_armed   <= 1'b0;
              rx_started <= 1'b0;
              rx_index   <= '0;
              rx_crc     <= '0;
              rx_bad     <= 1'b0;
              command_result <= MEMBER_OK;
              if (response_kind == RESPONSE_NONE) command_state <= COMMAND_END;
              else                                   command_state <= COMMAND_RESPONSE;
            end
          end

        COMMAND_RESPONSE:
          if (cmd_sample) begin
            if (!rx_armed) begin
              rx_armed <= 1'b1;
            end else if (!rx_started) begin
              rx_index <= rx_index + 1'b1;
              if (!cmd_in) begin
                rx_started <= 1'b1;
                rx_index   <= 8'd1;
              end else if (rx_index == 8'(RESPONSE_CLOCKS - 1)) begin
                command_result <= MEMBER_TIMEOUT;
                command_state  <= COMMAND_END;
              end
            end else begin
              rx_index <= rx_index + 1'b1;
              if (rx_index <= 8'd39) rx_shift <= {rx_shift[36:0], cmd_in};
              if (rx_index == 8'd1 && cmd_in) rx_bad <= 1'b1;

              if (rx_index >= crc_first && rx_index <= crc_last) begin
                rx_crc <= crc7_step(rx_crc, cmd_in);
              end else if (rx_index > crc_last && rx_index < response_last) begin
                if (response_kind != RESPONSE_R3 && cmd_in != rx_crc[6]) rx_bad <= 1'b1;
                rx_crc <= {rx_crc[5:0], 1'b0};
              end

              if (rx_index == response_last) begin
                if (!cmd_in || rx_bad || index_bad) begin
                  command_result <= MEMBER_CRC;
                  command_state  <= COMMAND_END;
                end else begin
                  if (response_kind == RESPONSE_R1B) command_state <= COMMAND_BUSY;
                  else                                  command_state <= COMMAND_END;
                end
              end
            end
          end

        COMMAND_BUSY:
          if (data_end) begin
            command_result <= data_result;
            command_state  <= COMMAND_END;
          end

        COMMAND_END:
          command_state <= COMMAND_IDLE;

        default:
          command_state <= COMMAND_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Write buffer read and SECDED check
  // ==========================================================================
  logic [71:0] wbuf_raw;
  logic [63:0] wbuf_word;
  logic [6:0]  syndrome;
  logic        word_parity;
  logic [63:0] checked_word;
  logic        word_corrected;
  logic        word_uncorrectable;

  always_ff @(posedge clk) begin
    wbuf_raw    <= wbuf_q;
    wbuf_word   <= wbuf_raw[63:0];
    word_parity <= ^wbuf_raw;
  end

  always_ff @(posedge clk) syndrome <= secded_syndrome(wbuf_raw[63:0]) ^ wbuf_raw[70:64];

  for (genvar b = 0; b < 64; b++) begin : correct_bits
    localparam logic [6:0] POSITION = data_position(b);
    assign checked_word[b] = wbuf_word[b] ^ (word_parity && syndrome == POSITION);
  end

  assign word_corrected     = word_parity && syndrome <= 7'd71;
  assign word_uncorrectable = syndrome > 7'd71 || (!word_parity && syndrome != '0);

  // ==========================================================================
  // Data engine
  // ==========================================================================
  typedef enum logic [3:0] {
    DATA_IDLE,
    DATA_READ_WAIT,
    DATA_READ_BLOCK,
    DATA_WRITE_GAP,
    DATA_WRITE_BLOCK,
    DATA_TOKEN_BLANK,
    DATA_TOKEN_WAIT,
    DATA_TOKEN,
    DATA_BUSY_DELAY,
    DATA_BUSY,
    DATA_END
  } data_state_t;

  data_state_t data_state;
  logic        data_go_read;
  logic        data_go_write;
  logic        data_abort;
  logic        data_extended;
  logic        data_writing;
  logic [2:0]  block;
  logic [12:0] count;
  logic        skip;
  logic        zero_step;
  logic        zero_feed;
  logic        poisoned;
  logic        last_token_good;
  logic [2:0]  token;
  logic [63:0] tx_word;
  logic [7:0]  tx_byte;
  logic [55:0] rx_word;
  logic [6:0]  extended_byte;
  logic        ddr_capable;

  // Lane CRC: x^32 + x^24 + x^10 + 1 is CRC16 of x^16 + x^12 + x^5 + 1 taken
  // over two interleaved streams, so one register per DAT line carries the
  // rising-edge and falling-edge CRCs of DDR together.
  logic [7:0][31:0] lane_crc;
  logic [7:0]       lane_in;
  logic [7:0]       lane_out;
  logic             lane_clear;
  logic             lane_step;
  logic             lane_feed;

  logic [12:0] data_length;
  logic [12:0] crc_length;
  logic        read_sample;
  logic        in_data;
  logic        in_crc;
  logic        word_load;
  logic        write_data;
  logic        write_crc;
  logic [7:0]  lane_mismatch;

  assign data_length  = data_extended ? 13'd4096 : 13'd512;
  assign crc_length   = data_extended ? 13'd4112 : 13'd544;
  assign read_sample  = (data_state == DATA_READ_BLOCK) && dat_sample && !skip;
  assign in_data      = count < data_length;
  assign in_crc       = !in_data && count < crc_length;
  assign write_data   = (data_state == DATA_WRITE_BLOCK) && count >= 13'd2 && count <= 13'd513;
  assign write_crc    = (data_state == DATA_WRITE_BLOCK) && count >= 13'd514 && count <= 13'd545;
  assign word_load    = (data_state == DATA_WRITE_BLOCK) && count[2:0] == 3'd1 && count <= 13'd505;
  assign lane_mismatch = (dat_in ^ lane_out) & (data_extended ? 8'h01 : 8'hFF);

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    logic feedback;
    assign feedback       = lane_feed && (lane_crc[lane][31] ^ lane_in[lane]);
    assign lane_out[lane] = lane_crc[lane][31];
    always_ff @(posedge clk)
      if (lane_clear)     lane_crc[lane] <= '0;
      else if (lane_step) lane_crc[lane] <= {lane_crc[lane][30:0], 1'b0} ^ (feedback ? 32'h0100_0401 : 32'h0);
  end

  always_comb begin
    lane_clear = (data_state == DATA_READ_WAIT) || (data_state == DATA_WRITE_GAP);
    lane_step  = zero_step || write_data || write_crc || (read_sample && (in_data || in_crc));
    lane_feed  = zero_step ? zero_feed : (write_data || (read_sample && in_data));
    lane_in    = zero_step ? 8'h00 : (data_writing ? tx_byte : dat_in);
  end

  // DAT output
  always_comb begin
    dat_value = 8'hFF;
    dat_drive = 1'b0;
    if (data_state == DATA_WRITE_BLOCK && count <= 13'd547) begin
      dat_drive = 1'b1;
      if (count < 13'd2)   dat_value = 8'h00;
      else if (write_data) dat_value = tx_byte;
      else if (write_crc)  dat_value = lane_out ^ {8{poisoned}};
    end
  end

  assign tx_byte = tx_word[7:0];

  always_ff @(posedge clk) begin
    if (word_load)       tx_word <= checked_word;
    else if (write_data) tx_word <= {8'h00, tx_word[63:8]};
  end

  // Read data into the read buffer, SECDED encoded
  logic [63:0] rx_hold;
  logic [8:0]  rx_hold_address;
  logic        rx_hold_valid;
  logic        rx_byte_done;

  assign rx_byte_done = read_sample && in_data && count[2:0] == 3'd7;

  always_ff @(posedge clk) begin
    if (read_sample && in_data) rx_word <= {dat_in, rx_word[55:8]};
    rx_hold_valid <= !data_extended && rx_byte_done;
    if (rx_byte_done) begin
      rx_hold         <= {dat_in, rx_word};
      rx_hold_address <= {block, count[8:3]};
    end
  end

  always_ff @(posedge clk) begin
    rbuf_write <= rx_hold_valid;
    if (rx_hold_valid) begin
      rbuf_data    <= {secded_encode(rx_hold), rx_hold};
      rbuf_address <= rx_hold_address;
    end
  end

  // Data state machine
  always_comb begin
    data_load = 1'b0;
    data_ms   = 11'(READ_MS + 1);
    if ((data_go_read || (data_state == DATA_READ_BLOCK && read_sample && count == crc_length)))
      data_load = 1'b1;
    if (data_state == DATA_BUSY_DELAY) begin
      data_load = 1'b1;
      data_ms   = 11'(BUSY_MS + 1);
    end
  end

  logic page_start;

  always_ff @(posedge clk) begin
    zero_step <= data_extended && read_sample && (in_data || in_crc);
    zero_feed <= data_extended && read_sample && in_data;
    data_end  <= 1'b0;

    if (rst || data_abort) begin
      data_state   <= DATA_IDLE;
      data_writing <= 1'b0;
    end else begin
      case (data_state)

        DATA_IDLE: begin
          block    <= '0;
          count    <= '0;
          poisoned <= 1'b0;
          if (data_go_read) begin
            data_state   <= DATA_READ_WAIT;
            data_writing <= 1'b0;
          end else if (data_go_write) begin
            data_state   <= DATA_WRITE_GAP;
            data_writing <= 1'b1;
          end else if (data_go_busy) begin
            data_state   <= DATA_BUSY_DELAY;
            data_writing <= 1'b0;
          end
        end

        DATA_READ_WAIT:
          if (timer_expired) begin
            data_result <= MEMBER_TIMEOUT;
            data_state  <= DATA_END;
          end else if (dat_sample && !dat_in[0]) begin
            data_state <= DATA_READ_BLOCK;
            count      <= '0;
            skip       <= fast;
          end

        // Fast mode sees the start bit twice, once per clock edge
        DATA_READ_BLOCK:
          if (dat_sample) begin
            if (skip) begin
              skip <= 1'b0;
            end else begin
              count <= count + 1'b1;
              if (in_crc && lane_mismatch != '0) poisoned <= 1'b1;
              if (count == crc_length) begin
                if (poisoned || !dat_in[0]) begin
                  data_result <= MEMBER_CRC;
                  data_state  <= DATA_END;
                end else if (data_extended || block == 3'd7) begin
                  data_result <= MEMBER_OK;
                  data_state  <= DATA_END;
                end else begin
                  block      <= block + 1'b1;
                  data_state <= DATA_READ_WAIT;
                end
              end
            end
          end

        // Two bus clocks of NWR, then start on a rising-edge cycle
        DATA_WRITE_GAP:
          if (rise_next) begin
            count <= count + 1'b1;
            if (count >= 13'd3) begin
              count      <= '0;
              data_state <= DATA_WRITE_BLOCK;
            end
          end

        DATA_WRITE_BLOCK: begin
          count <= count + 1'b1;
          if (word_load && word_uncorrectable) poisoned <= 1'b1;
          if (count == 13'd548) begin
            count      <= '0;
            data_state <= DATA_TOKEN_BLANK;
          end
        end

        // Skip the loopback of our own CRC bits before looking for the token
        DATA_TOKEN_BLANK: begin
          count <= count + 1'b1;
          if (count == 13'd1) begin
            count      <= '0;
            data_state <= DATA_TOKEN_WAIT;
          end
        end

        DATA_TOKEN_WAIT:
          if (cmd_sample) begin
            count <= count + 1'b1;
            if (!dat0_single) begin
              count      <= '0;
              data_state <= DATA_TOKEN;
            end else if (count == 13'(TOKEN_CLOCKS)) begin
              data_result <= MEMBER_TIMEOUT;
              data_state  <= DATA_END;
            end
          end

        DATA_TOKEN:
          if (cmd_sample) begin
            count <= count + 1'b1;
            if (count < 13'd3) token <= {token[1:0], dat0_single};
            if (count == 13'd3) begin
              if (token != 3'b010 || !dat0_single || poisoned) begin
                data_result <= MEMBER_CRC;
                data_state  <= DATA_END;
              end else begin
                count      <= '0;
                data_state <= DATA_BUSY_DELAY;
              end
            end
          end

        // Busy may start up to two bus clocks after the end bit
        DATA_BUSY_DELAY:
          if (rise_now) begin
            count <= count + 1'b1;
            if (count == 13'd3) data_state <= DATA_BUSY;
          end

        DATA_BUSY:
          if (timer_expired) begin
            data_result <= MEMBER_TIMEOUT;
            data_state  <= DATA_END;
          end else if (cmd_sample && dat0_single) begin
            if (data_writing && block != 3'd7) begin
              block      <= block + 1'b1;
              count      <= '0;
              data_state <= DATA_WRITE_GAP;
            end else begin
              data_result <= MEMBER_OK;
              data_state  <= DATA_END;
            end
          end

        DATA_END: begin
          data_end     <= 1'b1;
          data_writing <= 1'b0;
          data_state   <= DATA_IDLE;
        end

        default:
          data_state <= DATA_IDLE;
      endcase
    end
  end

  assign last_token_good = (data_state == DATA_TOKEN) && cmd_sample && count == 13'd3 && token == 3'b010
                           && dat0_single && !poisoned && block == 3'd7;

  // Extended CSD fields, 1-bit bus, most significant bit first
  always_ff @(posedge clk) begin
    if (rst) begin
      ddr_capable <= 1'b0;
      sec_count   <= '0;
    end else if (read_sample && in_data && data_extended) begin
      extended_byte <= {extended_byte[5:0], dat_in[0]};
      if (count[2:0] == 3'd7) begin
        case (count[12:3])
          10'd196: ddr_capable      <= extended_byte[1];
          10'd212: sec_count[7:0]   <= {extended_byte[6:0], dat_in[0]};
          10'd213: sec_count[15:8]  <= {extended_byte[6:0], dat_in[0]};
          10'd214: sec_count[23:16] <= {extended_byte[6:0], dat_in[0]};
          10'd215: sec_count[31:24] <= {extended_byte[6:0], dat_in[0]};
          default: ;
        endcase
      end
    end
  end

  // Write buffer address
  always_ff @(posedge clk) begin
    if (rst || page_start) wbuf_address <= '0;
    else if (word_load)    wbuf_address <= wbuf_address + 1'b1;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  typedef enum logic [4:0] {
    STEP_POWER_OFF,
    STEP_POWER_ON,
    STEP_GO_IDLE,
    STEP_OP_COND,
    STEP_ALL_CID,
    STEP_SET_RCA,
    STEP_SEND_CSD,
    STEP_SELECT,
    STEP_EXT_CSD,
    STEP_HS_TIMING,
    STEP_HS_STATUS,
    STEP_BUS_WIDTH,
    STEP_WIDTH_STATUS,
    STEP_CACHE_OFF,
    STEP_CACHE_STATUS,
    STEP_SPEED_UP,
    STEP_SPEED_STATUS,
    STEP_IDLE,
    STEP_BLOCK_COUNT,
    STEP_TRANSFER,
    STEP_STOP,
    STEP_STOP_STATUS,
    STEP_FINISH
  } step_t;

  step_t          step;
  logic           issued;
  logic [1:0]     silent_tries;
  logic           response_seen;
  logic           data_seen;
  logic           attempt;
  logic           taken;
  logic           double_error;
  logic           step_done;
  member_op_t     op;
  logic [SECTOR_BITS-1:0] sector;
  member_status_t error_status;
  member_status_t finish_status;

  // Command of each step
  always_comb begin
    command_index    = 6'd13;
    command_argument = RCA_ARGUMENT;
    command_response = RESPONSE_R1;
    case (step)
      STEP_GO_IDLE:     begin command_index = 6'd0;  command_argument = '0;            command_response = RESPONSE_NONE; end
      STEP_OP_COND:     begin command_index = 6'd1;  command_argument = OCR_ARGUMENT;  command_response = RESPONSE_R3;   end
      STEP_ALL_CID:     begin command_index = 6'd2;  command_argument = '0;            command_response = RESPONSE_R2;   end
      STEP_SET_RCA:     begin command_index = 6'd3;                                                                      end
      STEP_SEND_CSD:    begin command_index = 6'd9;                                    command_response = RESPONSE_R2;   end
      STEP_SELECT:      begin command_index = 6'd7;                                    command_response = RESPONSE_R1B;  end
      STEP_EXT_CSD:     begin command_index = 6'd8;  command_argument = '0;                                              end
      STEP_HS_TIMING:   begin command_index = 6'd6;  command_argument = SWITCH_HS;     command_response = RESPONSE_R1B;  end
      STEP_BUS_WIDTH:   begin command_index = 6'd6;  command_argument = SWITCH_WIDTH;  command_response = RESPONSE_R1B;  end
      STEP_CACHE_OFF:   begin command_index = 6'd6;  command_argument = SWITCH_CACHE;  command_response = RESPONSE_R1B;  end
      STEP_BLOCK_COUNT: begin command_index = 6'd23; command_argument = 32'd8;                                           end
      STEP_TRANSFER:    begin
        command_index    = (op == MEMBER_WRITE) ? 6'd25 : 6'd18;
        command_argument = 32'(sector);
      end
      STEP_STOP:        begin command_index = 6'd12; command_argument = '0;            command_response = RESPONSE_R1B;  end
      default: ;
    endcase
  end

  logic has_command;
  logic response_good;
  logic status_good;
  logic r1_error;
  member_status_t response_class;

  assign has_command   = step != STEP_POWER_OFF && step != STEP_POWER_ON && step != STEP_SPEED_UP
                         && step != STEP_IDLE && step != STEP_FINISH;
  assign step_done     = issued && command_done;
  assign r1_error      = (response_word & R1_ERROR_MASK) != '0;
  assign response_good = command_result == MEMBER_OK && !r1_error;
  assign status_good   = response_good && response_word[12:9] == STATE_TRAN;
  assign response_class = member_status_t'((command_result != MEMBER_OK) ? command_result : MEMBER_DEVICE);

  assign data_go_read  = command_go && (step == STEP_EXT_CSD || (step == STEP_TRANSFER && op == MEMBER_READ));
  assign page_start    = command_go && step == STEP_TRANSFER;
  assign idle          = (step == STEP_IDLE);

  always_comb begin
    sequencer_load = 1'b0;
    sequencer_ms   = 11'(POWER_MS + 1);
    if (step == STEP_POWER_OFF && timer_expired)
      sequencer_load = 1'b1;
    if (step == STEP_GO_IDLE && step_done) begin
      sequencer_load = 1'b1;
      sequencer_ms   = 11'(OP_COND_MS + 1);
    end
  end

  always_ff @(posedge clk) begin
    command_finish <= 1'b0;
    page_taken     <= 1'b0;
    page_filled    <= 1'b0;
    data_go_write  <= 1'b0;
    data_abort     <= 1'b0;
    go_fast        <= 1'b0;
    command_go     <= 1'b0;

    if (rst) begin
      step           <= STEP_POWER_OFF;
      issued         <= 1'b0;
      silent_tries   <= '0;
      ready          <= 1'b0;
      present        <= 1'b0;
      failed         <= 1'b0;
      reset_n        <= 1'b0;
      data_extended  <= 1'b0;
      crc_errors     <= '0;
      timeouts       <= '0;
      corrected      <= '0;
      uncorrectable  <= '0;
      op             <= MEMBER_NOP;
      command_status <= MEMBER_OK;
    end else begin
      // The start is registered, so the command engine loads its shift
      // register one cycle after the step decode
      if (has_command && !issued && command_state == COMMAND_IDLE) begin
        command_go    <= 1'b1;
        issued        <= 1'b1;
        response_seen <= 1'b0;
        data_seen     <= 1'b0;
      end
      if (step_done)    response_seen <= 1'b1;
      if (data_end)     data_seen     <= 1'b1;

      if (word_load && word_corrected)     corrected     <= corrected + 1'b1;
      if (word_load && word_uncorrectable) begin
        uncorrectable <= uncorrectable + 1'b1;
        double_error  <= 1'b1;
      end
      if (last_token_good && op == MEMBER_WRITE && !taken) begin
        taken      <= 1'b1;
        page_taken <= 1'b1;
      end

      case (step)

        // Power-up: RST_n low, then high with the clock running
        STEP_POWER_OFF:
          if (timer_expired) begin
            reset_n <= 1'b1;
            step    <= STEP_POWER_ON;
          end

        STEP_POWER_ON:
          if (timer_expired) step <= STEP_GO_IDLE;

        STEP_GO_IDLE:
          if (step_done) begin
            issued       <= 1'b0;
            silent_tries <= '0;
            step         <= STEP_OP_COND;
          end

        // A device answers CMD1 from its first try, busy or not, so four
        // tries with no answer at all end identification rather than a
        // second of them. One lost response is still retried.
        STEP_OP_COND:
          if (step_done) begin
            issued <= 1'b0;
            if (command_result == MEMBER_TIMEOUT) silent_tries <= silent_tries + 1'b1;
            if (command_result == MEMBER_OK && response_word[31])
              step <= step_t'((response_word[30:29] == 2'b10) ? STEP_ALL_CID : STEP_IDLE);
            else if (timer_expired || command_result == MEMBER_TIMEOUT && silent_tries == 2'd3)
              step <= STEP_IDLE;
          end

        STEP_ALL_CID, STEP_SEND_CSD:
          if (step_done) begin
            issued <= 1'b0;
            step   <= step_t'((command_result != MEMBER_OK) ? STEP_IDLE : step + 1'b1);
          end

        STEP_SET_RCA, STEP_SELECT, STEP_HS_TIMING, STEP_BUS_WIDTH, STEP_CACHE_OFF:
          if (step_done) begin
            issued <= 1'b0;
            step   <= step_t'(response_good ? step + 1'b1 : STEP_IDLE);
          end

        STEP_HS_STATUS, STEP_WIDTH_STATUS, STEP_CACHE_STATUS:
          if (step_done) begin
            issued <= 1'b0;
            step   <= step_t'(status_good ? step + 1'b1 : STEP_IDLE);
          end

        STEP_EXT_CSD: begin
          data_extended <= 1'b1;
          if (step_done && !response_good) begin
            data_abort <= 1'b1;
            issued     <= 1'b0;
            step       <= STEP_IDLE;
          end else if (issued && response_seen && data_seen) begin
            issued <= 1'b0;
            step   <= step_t'((data_result == MEMBER_OK && ddr_capable) ? STEP_HS_TIMING : STEP_IDLE);
          end
        end

        // Change the clock while the identification clock is low
        STEP_SPEED_UP: begin
          data_extended <= 1'b0;
          if (!slow_level && !go_fast && !fast) go_fast <= 1'b1;
          if (fast) step <= STEP_SPEED_STATUS;
        end

        STEP_SPEED_STATUS:
          if (step_done) begin
            issued  <= 1'b0;
            present <= status_good;
            step    <= STEP_IDLE;
          end

        STEP_IDLE: begin
          ready <= 1'b1;
          if (command_pending && !command_finish) begin
            op       <= command_op;
            sector   <= command_sector;
            attempt  <= 1'b0;
            taken    <= 1'b0;
            double_error <= 1'b0;
            if (!present || failed) begin
              finish_status <= MEMBER_DEVICE;
              step          <= STEP_FINISH;
            end else if (command_op == MEMBER_NOP) begin
              finish_status <= MEMBER_OK;
              step          <= STEP_FINISH;
            end else if (command_op == MEMBER_WRITE || rbuf_free) begin
              step          <= STEP_BLOCK_COUNT;
            end
          end
        end

        STEP_BLOCK_COUNT:
          if (step_done) begin
            issued <= 1'b0;
            if (response_good) begin
              step <= STEP_TRANSFER;
            end else begin
              error_status <= response_class;
              if (command_result == MEMBER_CRC)     crc_errors <= crc_errors + 1'b1;
              if (command_result == MEMBER_TIMEOUT) timeouts   <= timeouts + 1'b1;
              step <= STEP_STOP;
            end
          end

        STEP_TRANSFER:
          if (step_done && !response_good) begin
            data_abort   <= 1'b1;
            issued       <= 1'b0;
            error_status <= response_class;
            if (command_result == MEMBER_CRC)     crc_errors <= crc_errors + 1'b1;
            if (command_result == MEMBER_TIMEOUT) timeouts   <= timeouts + 1'b1;
            step <= STEP_STOP;
          end else if (step_done && op == MEMBER_WRITE) begin
            data_go_write <= 1'b1;
          end else if (data_end && data_result != MEMBER_OK) begin
            issued       <= 1'b0;
            error_status <= data_result;
            if (data_result == MEMBER_CRC)     crc_errors <= crc_errors + 1'b1;
            if (data_result == MEMBER_TIMEOUT) timeouts   <= timeouts + 1'b1;
            step <= STEP_STOP;
          end else if (issued && response_seen && data_seen) begin
            issued        <= 1'b0;
            finish_status <= MEMBER_OK;
            page_filled   <= (op == MEMBER_READ);
            step          <= STEP_FINISH;
          end

        // Recovery: CMD12 and CMD13 whatever they return, then one retry
        STEP_STOP:
          if (step_done) begin
            issued <= 1'b0;
            step   <= STEP_STOP_STATUS;
          end

        STEP_STOP_STATUS:
          if (step_done) begin
            issued <= 1'b0;
            if (!attempt && !double_error && !taken) begin
              attempt <= 1'b1;
              step    <= STEP_BLOCK_COUNT;
            end else begin
              finish_status <= error_status;
              failed        <= failed || !double_error;
              step          <= STEP_FINISH;
            end
          end

        STEP_FINISH: begin
          command_finish <= 1'b1;
          command_status <= finish_status;
          if (op == MEMBER_WRITE && !taken) page_taken <= 1'b1;
          taken <= 1'b1;
          step  <= STEP_IDLE;
        end

        default:
          step <= STEP_IDLE;
      endcase
    end
  end

endmodule
