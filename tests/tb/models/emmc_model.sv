// ============================================================================
// emmc_model.sv : behavioural eMMC device with durable and volatile state
// ============================================================================

`timescale 1ns/1ps

// Sources, by title and section:
//   SanDisk "MultiMediaCard Product Manual", CRC7 and CRC16 generator and
//   checker (CRC16 is x^16 + x^12 + x^5 + 1, CRC7 is x^7 + x^3 + 1, both
//   from zero, one CRC16 per DAT line).
//   Samsung "MultiMediaCard" data sheet, command response timing (NID for
//   CMD1 and CMD2, NCR, NRC and NCC).
//   JEDEC "Embedded Multi-Media Card (e.MMC) Electrical Standard", sections
//   Dual Data Rate mode selection and Dual Data Rate mode operation, the DDR
//   data packet and the CRC status token, as given in public summaries. The
//   standard itself was not read.
// The timing defaults are the device figures of the bus timing budget in the
// specification's member controller section.

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */

// The pure CRC and register functions carry no_inline_task, which keeps them
// out of the per-instance copies that Verilator makes of the device processes.
module emmc_model #(
  parameter int     MEMBER            = 0,
  parameter longint SEC_COUNT         = 8192,
  parameter real    WRITE_MB_PER_S    = 45.0,
  parameter real    READ_MB_PER_S     = 80.0,
  parameter int     CACHE_KIB         = 64,
  parameter bit     RESET_PIN_ENABLED = 1'b1,
  parameter int     OP_COND_BUSY      = 2,
  parameter int     RESPONSE_GAP_MAX  = 8,
  parameter real    SWITCH_BUSY       = 2_000.0,
  parameter real    CMD_DELAY_MIN     = 2.5,
  parameter real    CMD_DELAY_MAX     = 13.7,
  parameter real    DAT_DELAY_MIN     = 1.5,
  parameter real    DAT_DELAY_MAX     = 7.0,
  parameter real    CMD_SETUP         = 3.0,
  parameter real    CMD_HOLD          = 3.0,
  parameter real    DAT_SETUP         = 2.5,
  parameter real    DAT_HOLD          = 2.5,
  parameter real    RESET_PULSE_MIN   = 1_000.0,
  parameter real    RESET_TO_COMMAND  = 200_000.0,
  parameter real    IDENT_PERIOD_MIN  = 2_500.0,
  parameter string  NAME              = "emmc"
) (
  input  wire       clk,
  inout  wire       cmd,
  inout  wire [7:0] dat,
  input  wire       rst_n,
  input  wire       power_cut
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  typedef enum int {
    ST_IDLE  = 0,
    ST_READY = 1,
    ST_IDENT = 2,
    ST_STBY  = 3,
    ST_TRAN  = 4,
    ST_DATA  = 5,
    ST_RCV   = 6,
    ST_PRG   = 7,
    ST_DIS   = 8
  } device_state_t;

  typedef enum int {
    JOB_NONE,
    JOB_READ,
    JOB_WRITE,
    JOB_BUSY
  } job_t;

  // Card status bits
  localparam int ADDRESS_OUT_OF_RANGE = 31;
  localparam int COM_CRC_ERROR        = 23;
  localparam int ILLEGAL_COMMAND      = 22;
  localparam int READY_FOR_DATA       = 8;
  localparam int SWITCH_ERROR         = 7;

  // Extended CSD bytes
  localparam int EXT_FLUSH_CACHE     = 32;
  localparam int EXT_CACHE_CTRL      = 33;
  localparam int EXT_RST_N_FUNCTION  = 162;
  localparam int EXT_ERASE_GROUP_DEF = 175;
  localparam int EXT_PARTITION_CFG   = 179;
  localparam int EXT_BUS_WIDTH       = 183;
  localparam int EXT_HS_TIMING       = 185;
  localparam int EXT_POWER_CLASS     = 187;
  localparam int EXT_DEVICE_TYPE     = 196;
  localparam int EXT_SEC_COUNT       = 212;

  localparam logic [31:0] OCR_READY    = 32'hC0FF_8080;
  localparam logic [31:0] OCR_VOLTAGES = 32'h00FF_8080;

  // Clock period limits in ns. The identification limit is 400 kHz unless
  // a testbench that shortens the host's identification clock lowers it.
  localparam real PERIOD_LEGACY = 1_000.0 / 26.0;
  localparam real PERIOD_HIGH   = 1_000.0 / 52.0;

  localparam real WRITE_BLOCK_TIME = 512.0 * 1_000.0 / WRITE_MB_PER_S;
  localparam real READ_BLOCK_TIME  = 512.0 * 1_000.0 / READ_MB_PER_S;

  // ==========================================================================
  // State
  // ==========================================================================
  int             protocol_errors = 0;
  int             commands        = 0;
  int             blocks_written  = 0;
  int             blocks_read     = 0;
  int             crc_rejects     = 0;
  int             illegal_commands = 0;
  int             power_cycles    = 0;

  device_state_t  state           = ST_IDLE;
  logic [15:0]    rca             = 16'd0;
  int             op_cond_count   = 0;
  logic [31:0]    status_errors   = '0;
  int             preset_count    = 0;
  logic [7:0]     ext_csd [512];

  bit             powered         = 1'b1;
  bit             absent          = 1'b0;
  bit             in_reset_pin    = 1'b0;
  real            reset_fall      = 0.0;
  real            pin_release     = -1.0e12;
  int             clocks_ready    = 0;
  int             epoch           = 0;
  bit             bus_active      = 1'b0;

  // Injected faults
  bit             corrupt_next_block = 1'b0;
  bit             drop_next_command  = 1'b0;
  bit             stuck_busy         = 1'b0;

  // Sector ranges of written blocks that hold busy until a reset, or that
  // are refused with a negative token. A first sector of -1 disables a range.
  longint         hold_first         = -1;
  longint         hold_last          = -1;
  longint         refuse_first       = -1;
  longint         refuse_last        = -1;
  int             busy_holds         = 0;
  int             sector_refusals    = 0;
  bit             range_holding      = 1'b0;

  // Work handed from the command process to the data process
  job_t           job             = JOB_NONE;
  longint         job_sector      = 0;
  int             job_count       = 0;
  bit             job_ext_csd     = 1'b0;
  real            job_start       = 0.0;
  real            job_busy_time   = 0.0;
  int             job_switch_index = 0;
  logic [7:0]     job_switch_value = 8'd0;
  logic [1:0]     job_switch_access = 2'd0;
  bit             stop_request    = 1'b0;
  bit             response_done   = 1'b1;
  bit             programming     = 1'b0;

  // Line drivers
  logic           cmd_oe          = 1'b0;
  logic           cmd_value       = 1'b1;
  logic [7:0]     dat_oe          = 8'h00;
  logic [7:0]     dat_value       = 8'hFF;

  assign cmd = cmd_oe ? cmd_value : 1'bz;

  for (genvar line = 0; line < 8; line++) begin : dat_driver
    assign dat[line] = dat_oe[line] ? dat_value[line] : 1'bz;
  end

  // Deterministic per-member random stream (xorshift)
  logic [31:0]    random_state    = 32'h9E37_79B9 ^ MEMBER;

  function automatic real random_between(input real low, input real high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + (high - low) * (real'(random_state) / 4294967296.0);
  endfunction

  function automatic int random_int(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  // ==========================================================================
  // Contents
  // ==========================================================================
  // Durable sectors survive every reset and power cut. Cached sectors exist
  // only while CACHE_CTRL is set and are lost with power. Icarus has no
  // associative arrays, so it keeps the durable map in sorted queues.
`ifdef __ICARUS__
  longint         durable_keys   [$];
  bit [4095:0]    durable_values [$];
  longint         cached_keys    [$];
  bit [4095:0]    cached_values  [$];

  // First position whose key is not below sector
  function automatic int durable_position(input longint sector);
    int low;
    int high;
    int middle;
    low  = 0;
    high = durable_keys.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (durable_keys[middle] < sector) low = middle + 1;
      else                               high = middle;
    end
    return low;
  endfunction

  function automatic int cached_position(input longint sector);
    int low;
    int high;
    int middle;
    low  = 0;
    high = cached_keys.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (cached_keys[middle] < sector) low = middle + 1;
      else                              high = middle;
    end
    return low;
  endfunction

  // {found, data}
  function automatic bit [4096:0] lookup_durable(input longint sector);
    int          position;
    bit [4095:0] data;
    position = durable_position(sector);
    if (position >= durable_keys.size() || durable_keys[position] != sector) return '0;
    data = durable_values[position];
    return {1'b1, data};
  endfunction

  function automatic void write_durable(input longint sector, input bit [4095:0] data);
    int position;
    position = durable_position(sector);
    if (position < durable_keys.size() && durable_keys[position] == sector) begin
      durable_values[position] = data;
    end else begin
      durable_keys.insert(position, sector);
      durable_values.insert(position, data);
    end
  endfunction

  function automatic bit [4096:0] lookup_cached(input longint sector);
    int          position;
    bit [4095:0] data;
    position = cached_position(sector);
    if (position >= cached_keys.size() || cached_keys[position] != sector) return '0;
    data = cached_values[position];
    return {1'b1, data};
  endfunction

  function automatic void write_cached(input longint sector, input bit [4095:0] data);
    int position;
    position = cached_position(sector);
    if (position < cached_keys.size() && cached_keys[position] == sector) begin
      cached_values[position] = data;
    end else begin
      cached_keys.insert(position, sector);
      cached_values.insert(position, data);
    end
  endfunction

  function automatic int cached_count();
    return cached_keys.size();
  endfunction

  function automatic int durable_count();
    return durable_keys.size();
  endfunction

  function automatic void flush_cache();
    bit [4095:0] data;
    for (int i = 0; i < cached_keys.size(); i++) begin
      data = cached_values[i];
      write_durable(cached_keys[i], data);
    end
    cached_keys.delete();
    cached_values.delete();
  endfunction

  function automatic void drop_cache();
    cached_keys.delete();
    cached_values.delete();
  endfunction

  function automatic void erase_contents();
    durable_keys.delete();
    durable_values.delete();
    drop_cache();
  endfunction
`else
  bit [4095:0]    durable [longint];
  bit [4095:0]    cached  [longint];

  // {found, data}
  function automatic bit [4096:0] lookup_durable(input longint sector);
    if (!durable.exists(sector)) return '0;
    return {1'b1, durable[sector]};
  endfunction

  function automatic void write_durable(input longint sector, input bit [4095:0] data);
    durable[sector] = data;
  endfunction

  function automatic bit [4096:0] lookup_cached(input longint sector);
    if (!cached.exists(sector)) return '0;
    return {1'b1, cached[sector]};
  endfunction

  function automatic void write_cached(input longint sector, input bit [4095:0] data);
    cached[sector] = data;
  endfunction

  function automatic int cached_count();
    return cached.num();
  endfunction

  function automatic int durable_count();
    return durable.num();
  endfunction

  function automatic void flush_cache();
    foreach (cached[sector]) durable[sector] = cached[sector];
    cached.delete();
  endfunction

  function automatic void drop_cache();
    cached.delete();
  endfunction

  function automatic void erase_contents();
    durable.delete();
    cached.delete();
  endfunction
`endif

  // Newest contents of a sector as a read returns them (never written is zero)
  function automatic bit [4095:0] sector_contents(input longint sector);
    bit [4096:0] found;
    found = lookup_cached(sector);
    if (found[4096]) return found[4095:0];
    found = lookup_durable(sector);
    return found[4095:0];
  endfunction

  // ==========================================================================
  // Testbench access
  // ==========================================================================
  task automatic backdoor_read(input longint sector, output bit [4095:0] data, output bit written);
    bit [4096:0] found;
    found   = lookup_durable(sector);
    written = found[4096];
    data    = found[4095:0];
  endtask

  task automatic backdoor_write(input longint sector, input bit [4095:0] data);
    write_durable(sector, data);
  endtask

  task automatic inject_crc_error();
    corrupt_next_block = 1'b1;
  endtask

  task automatic inject_no_response();
    drop_next_command = 1'b1;
  endtask

  task automatic set_stuck_busy(input bit on);
    stuck_busy = on;
  endtask

  // Busy is held on a written block in the range until the device is reset
  // or powered off, so a page that ends in the range is never programmed
  // past that block.
  task automatic hold_busy_range(input longint first, input longint last);
    hold_first = first;
    hold_last  = last;
  endtask

  task automatic refuse_write_range(input longint first, input longint last);
    refuse_first = first;
    refuse_last  = last;
  endtask

  // A new device in place of this one: every sector reads as never written
  task automatic erase_all();
    erase_contents();
  endtask

  task automatic set_absent(input bit on);
    absent = on;
    if (on) device_reset();
  endtask

  // Power cycle at this instant
  task automatic cut_power();
    device_reset();
    power_cycles++;
    clocks_ready = 0;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Only the first faults are printed, since a broken clock faults at
  // every edge. All of them are counted.
  function automatic void fault(input string text);
    protocol_errors++;
    if (protocol_errors <= 20) $error("%s: %s", NAME, text);
  endfunction

  function automatic bit in_range(input longint sector, input longint first, input longint last);
    return first >= 0 && sector >= first && sector <= last;
  endfunction

  function automatic bit alive();
    return powered && !absent && !in_reset_pin;
  endfunction

  function automatic bit identification_mode();
    return state == ST_IDLE || state == ST_READY || state == ST_IDENT;
  endfunction

  function automatic bit high_speed();
    return ext_csd[EXT_HS_TIMING] != 8'd0;
  endfunction

  function automatic bit dual_rate();
    return ext_csd[EXT_BUS_WIDTH] == 8'd5 || ext_csd[EXT_BUS_WIDTH] == 8'd6;
  endfunction

  function automatic int bus_width();
    case (ext_csd[EXT_BUS_WIDTH])
      8'd1, 8'd5: return 4;
      8'd2, 8'd6: return 8;
      default:    return 1;
    endcase
  endfunction

  // +emmc_ident_period raises the identification limit at run time, to
  // show that a testbench fails on a host clock faster than the limit.
  real ident_period = IDENT_PERIOD_MIN;

  initial
    if ($value$plusargs("emmc_ident_period=%f", ident_period))
      $display("%s: identification clock limit %0.1f ns (+emmc_ident_period)", NAME, ident_period);

  // Clock period and duty cycle, checked while a command or data is on the bus
  real last_rise    = -1.0;
  real last_fall    = -1.0;
  real clock_period = 0.0;
  real clock_limit  = 0.0;
  real clock_high   = 0.0;

  always @(posedge clk) begin
    if (alive()) clocks_ready++;
    if (alive() && bus_active && last_rise >= 0.0) begin
      clock_period = $realtime - last_rise;
      clock_limit  = identification_mode() ? ident_period : high_speed() ? PERIOD_HIGH : PERIOD_LEGACY;
      if (clock_period < clock_limit * 0.999)
        fault($sformatf("clock period %0.2f ns below %0.2f ns in state %0d", clock_period, clock_limit, state));
      if (dual_rate() && clock_period < 2.0 * PERIOD_HIGH && last_fall > last_rise) begin
        clock_high = last_fall - last_rise;
        if (clock_high < 0.45 * clock_period || clock_high > 0.55 * clock_period)
          fault($sformatf("dual rate clock high for %0.2f of %0.2f ns", clock_high, clock_period));
      end
    end
    last_rise = $realtime;
  end

  always @(negedge clk) last_fall = $realtime;

  // Exchange spacing, in clock periods counted at the falling edge so that
  // the count is stable at every rising edge. Each mark is the rising edge
  // at which the host samples the last bit of an exchange.
  int bus_clocks     = 0;
  int exchange_end   = -1000;
  int write_gap_from = -1000;

  always @(negedge clk) bus_clocks++;

  // Input setup and hold. The windows are open only while the host drives.
  bit  cmd_window      = 1'b0;
  bit  dat_window      = 1'b0;
  real cmd_last_change = -1.0e9;
  real dat_last_change = -1.0e9;
  real cmd_last_sample = -1.0e9;
  real dat_last_sample = -1.0e9;

  always @(cmd) begin
    if (cmd_window && $realtime - cmd_last_sample < CMD_HOLD)
      fault($sformatf("CMD changed %0.2f ns after its sampling edge", $realtime - cmd_last_sample));
    cmd_last_change = $realtime;
  end

  always @(dat) begin
    if (dat_window && $realtime - dat_last_sample < DAT_HOLD)
      fault($sformatf("DAT changed %0.2f ns after its sampling edge", $realtime - dat_last_sample));
    dat_last_change = $realtime;
  end

  function automatic logic sample_cmd();
    if ($realtime - cmd_last_change < CMD_SETUP)
      fault($sformatf("CMD changed %0.2f ns before its sampling edge", $realtime - cmd_last_change));
    cmd_last_sample = $realtime;
    return cmd;
  endfunction

  function automatic logic [7:0] sample_dat();
    if ($realtime - dat_last_change < DAT_SETUP)
      fault($sformatf("DAT changed %0.2f ns before its sampling edge", $realtime - dat_last_change));
    dat_last_sample = $realtime;
    return dat;
  endfunction

  // ==========================================================================
  // Checksums
  // ==========================================================================
  // The wrong polynomial of +emmc_bad_crc16 exists to show that the
  // testbench fails on a device that breaks the CRC16 rule.
  logic [15:0] crc16_polynomial = 16'h1021;

  initial if ($test$plusargs("emmc_bad_crc16")) crc16_polynomial = 16'h8005;

  function automatic logic [6:0] crc7_step(input logic [6:0] crc, input logic value);
    logic feedback;
    feedback = crc[6] ^ value;
    crc      = {crc[5:0], 1'b0};
    if (feedback) crc ^= 7'h09;
    return crc;
  endfunction

  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic value);
    logic feedback;
    feedback = crc[15] ^ value;
    crc      = {crc[14:0], 1'b0};
    if (feedback) crc ^= crc16_polynomial;
    return crc;
  endfunction

  function automatic logic [6:0] crc7_of_command(input logic [47:0] bits);
    /*verilator no_inline_task*/
    logic [6:0] crc;
    crc = '0;
    for (int i = 47; i >= 8; i--) crc = crc7_step(crc, bits[i]);
    return crc;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================
  function automatic logic [127:0] with_crc7(input logic [127:0] value);
    /*verilator no_inline_task*/
    logic [6:0] crc;
    crc = '0;
    for (int i = 127; i >= 8; i--) crc = crc7_step(crc, value[i]);
    value[7:1] = crc;
    value[0]   = 1'b1;
    return value;
  endfunction

  function automatic logic [127:0] cid_register();
    /*verilator no_inline_task*/
    logic [127:0] value;
    value          = '0;
    value[113:112] = 2'b01;                                  // BGA
    value[103:56]  = {"MEMB", 8'h30 + 8'(MEMBER / 10), 8'h30 + 8'(MEMBER % 10)};
    value[55:48]   = 8'h10;
    value[47:16]   = 32'(MEMBER);
    return with_crc7(value);
  endfunction

  function automatic logic [127:0] csd_register();
    /*verilator no_inline_task*/
    logic [127:0] value;
    value          = '0;
    value[127:126] = 2'd3;
    value[125:122] = 4'd4;
    value[119:112] = 8'h27;
    value[111:104] = 8'h01;
    value[103:96]  = 8'h32;
    value[95:84]   = 12'h0F5;
    value[83:80]   = 4'd9;
    value[73:62]   = 12'hFFF;
    value[49:47]   = 3'd7;
    value[25:22]   = 4'd9;
    return with_crc7(value);
  endfunction

  task automatic ext_csd_defaults();
    for (int i = 0; i < 512; i++) ext_csd[i] = 8'h00;
    ext_csd[504]                 = 8'h01;
    ext_csd[249]                 = 8'(CACHE_KIB);
    ext_csd[250]                 = 8'(CACHE_KIB >> 8);
    ext_csd[248]                 = 8'h0A;
    ext_csd[224]                 = 8'h01;
    ext_csd[221]                 = 8'h01;
    ext_csd[EXT_SEC_COUNT]       = 8'(SEC_COUNT);
    ext_csd[EXT_SEC_COUNT + 1]   = 8'(SEC_COUNT >> 8);
    ext_csd[EXT_SEC_COUNT + 2]   = 8'(SEC_COUNT >> 16);
    ext_csd[EXT_SEC_COUNT + 3]   = 8'(SEC_COUNT >> 24);
    ext_csd[EXT_DEVICE_TYPE]     = 8'h07;                  // HS26, HS52, DDR52 at 1.8 V or 3 V
    ext_csd[194]                 = 8'h02;
    ext_csd[192]                 = 8'h08;
    ext_csd[EXT_RST_N_FUNCTION]  = RESET_PIN_ENABLED ? 8'h01 : 8'h00;
  endtask

  function automatic bit [4095:0] ext_csd_block();
    bit [4095:0] block;
    for (int i = 0; i < 512; i++) block[8*i +: 8] = ext_csd[i];
    return block;
  endfunction

  function automatic logic [31:0] card_status(input device_state_t reported);
    logic [31:0] value;
    value                 = status_errors;
    value[12:9]           = 4'(reported);
    value[READY_FOR_DATA] = !programming;
    return value;
  endfunction

  initial ext_csd_defaults();

  // ==========================================================================
  // Reset
  // ==========================================================================
  // Everything volatile goes: the transfer in progress, the block being
  // programmed, the cache and the bus settings. Durable sectors stay.
  task automatic device_reset();
    epoch++;
    cmd_oe             = 1'b0;
    dat_oe             = 8'h00;
    state              = ST_IDLE;
    rca                = 16'd0;
    op_cond_count      = 0;
    status_errors      = '0;
    preset_count       = 0;
    job                = JOB_NONE;
    stop_request       = 1'b0;
    response_done      = 1'b1;
    programming        = 1'b0;
    bus_active         = 1'b0;
    cmd_window         = 1'b0;
    dat_window         = 1'b0;
    corrupt_next_block = 1'b0;
    drop_next_command  = 1'b0;
    stuck_busy         = 1'b0;
    hold_first         = -1;
    hold_last          = -1;
    refuse_first       = -1;
    refuse_last        = -1;
    range_holding      = 1'b0;
    drop_cache();
    ext_csd[EXT_HS_TIMING]   = 8'h00;
    ext_csd[EXT_BUS_WIDTH]   = 8'h00;
    ext_csd[EXT_CACHE_CTRL]  = 8'h00;
    ext_csd[EXT_POWER_CLASS] = 8'h00;
  endtask

  always @(posedge power_cut) begin
    powered = 1'b0;
    device_reset();
    power_cycles++;
  end

  always @(negedge power_cut) begin
    powered      = 1'b1;
    clocks_ready = 0;
  end

  // The pin function is set before any register write can have run, so
  // the parameter decides it at time zero.
  always @(negedge rst_n)
    if (powered && (RESET_PIN_ENABLED || ext_csd[EXT_RST_N_FUNCTION][0])) begin
      in_reset_pin = 1'b1;
      reset_fall   = $realtime;
      device_reset();
    end

  always @(posedge rst_n)
    if (in_reset_pin) begin
      if ($realtime - reset_fall < RESET_PULSE_MIN)
        fault($sformatf("RST_n low for %0.1f ns", $realtime - reset_fall));
      in_reset_pin = 1'b0;
      pin_release  = $realtime;
      clocks_ready = 0;
    end

  // ==========================================================================
  // Line drive with output delay
  // ==========================================================================
  // Before HS_TIMING is set an output changes after the falling clock edge,
  // as in the backward-compatible timing, and after the rising edge from
  // then on. Each change takes a random delay within the parameter range.
  task automatic drive_cmd_later(input logic enable, input logic value, input real delay, input bit at_fall,
                                 input int my_epoch);
    if (at_fall) @(negedge clk);
    #(delay);
    if (my_epoch == epoch) begin
      cmd_oe    = enable;
      cmd_value = value;
    end
  endtask

  task automatic drive_dat_later(input logic [7:0] enable, input logic [7:0] value, input real delay,
                                 input bit at_fall, input int my_epoch);
    if (at_fall) @(negedge clk);
    #(delay);
    if (my_epoch == epoch) begin
      dat_oe    = enable;
      dat_value = value;
    end
  endtask

  task automatic drive_cmd(input logic enable, input logic value);
    fork
      drive_cmd_later(enable, value, random_between(CMD_DELAY_MIN, CMD_DELAY_MAX), !high_speed(), epoch);
    join_none
  endtask

  task automatic drive_dat(input logic [7:0] enable, input logic [7:0] value, input bit fast_edge);
    fork
      drive_dat_later(enable, value,
                      fast_edge ? random_between(DAT_DELAY_MIN, DAT_DELAY_MAX)
                                : random_between(CMD_DELAY_MIN, CMD_DELAY_MAX),
                      !fast_edge && !high_speed(), epoch);
    join_none
  endtask

  // ==========================================================================
  // Command line
  // ==========================================================================
  logic [135:0] response_bits;
  int           response_length;

  task automatic set_r1(input int index, input device_state_t reported);
    logic [47:0] bits;
    bits          = {2'b00, 6'(index), card_status(reported), 7'd0, 1'b1};
    bits[7:1]     = crc7_of_command(bits);
    response_bits   = {bits, 88'd0};
    response_length = 48;
    response_done   = 1'b0;
    status_errors   = '0;
  endtask

  task automatic set_r2(input logic [127:0] register_value);
    response_bits   = {2'b00, 6'b111111, register_value[127:1], 1'b1};
    response_length = 136;
    response_done   = 1'b0;
  endtask

  task automatic set_r3(input logic [31:0] ocr);
    response_bits   = {2'b00, 6'b111111, ocr, 7'b1111111, 1'b1, 88'd0};
    response_length = 48;
    response_done   = 1'b0;
  endtask

  // CMD1 and CMD2 are answered exactly NID (five) clocks after the command,
  // the others after two to RESPONSE_GAP_MAX clocks.
  task automatic send_response(input int index, input int my_epoch);
    int gap;
    gap = (index == 1 || index == 2) ? 5 : random_int(2, RESPONSE_GAP_MAX);
    repeat (gap - 1) begin
      @(posedge clk);
      if (my_epoch != epoch) return;
    end
    for (int i = 0; i < response_length; i++) begin
      @(posedge clk);
      if (my_epoch != epoch) return;
      if (i > 0 && cmd !== cmd_value) fault("CMD driven by the host during a response");
      drive_cmd(1'b1, response_bits[135 - i]);
    end
    exchange_end   = bus_clocks + 1;
    write_gap_from = bus_clocks + 1;
    @(posedge clk);
    if (my_epoch != epoch) return;
    drive_cmd(1'b0, 1'b1);
    response_done = 1'b1;
  endtask

  task automatic receive_command(input int my_epoch, output logic [47:0] bits, output bit complete);
    complete   = 1'b0;
    bits       = '0;
    bits[47]   = 1'b0;
    cmd_window = 1'b1;
    bus_active = 1'b1;
    for (int i = 46; i >= 0; i--) begin
      @(posedge clk);
      if (my_epoch != epoch) return;
      bits[i] = sample_cmd();
    end
    complete = 1'b1;
  endtask

  initial begin : command_process
    logic [47:0] bits;
    bit          complete;
    int          my_epoch;
    forever begin
      // The process sleeps until a start bit can be on the line, because
      // thirteen devices woken at every edge slow the whole simulation.
      wait (cmd === 1'b0 && !cmd_oe && powered && !absent && !in_reset_pin);
      @(posedge clk);
      if (!alive() || cmd_oe || cmd !== 1'b0) continue;

      // start bit seen, at least NRC or NCC (eight) clocks after the last exchange
      my_epoch = epoch;
      void'(sample_cmd());
      if (bus_clocks - exchange_end < 9)
        fault($sformatf("command %0d clocks after the previous exchange", bus_clocks - exchange_end - 1));
      receive_command(my_epoch, bits, complete);
      cmd_window = 1'b0;
      if (!complete) continue;
      exchange_end = bus_clocks;

      if (bits[46] !== 1'b1 || bits[0] !== 1'b1) begin
        fault($sformatf("command framing %b..%b", bits[47:46], bits[0]));
        continue;
      end
      if ($realtime - pin_release < RESET_TO_COMMAND)
        fault($sformatf("command %0d %0.0f ns after RST_n rose", bits[45:40], $realtime - pin_release));
      if (clocks_ready < 74)
        fault($sformatf("command %0d after %0d clocks from reset", bits[45:40], clocks_ready));
      if (bits[7:1] !== crc7_of_command(bits)) begin
        fault($sformatf("command %0d CRC7 %h, expected %h", bits[45:40], bits[7:1], crc7_of_command(bits)));
        status_errors[COM_CRC_ERROR] = 1'b1;
        continue;
      end
      if (drop_next_command) begin
        drop_next_command = 1'b0;
        continue;
      end

      commands++;
      execute_command(int'(bits[45:40]), bits[39:8], my_epoch);
      if (job == JOB_NONE && my_epoch == epoch) bus_active = 1'b0;
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================
  task automatic illegal(input int index, input device_state_t reported);
    illegal_commands++;
    // A host that gives up on a held busy may stop it with an illegal CMD12,
    // which a device in that state refuses without harm.
    if (!range_holding) fault($sformatf("command %0d in state %0d", index, reported));
    status_errors[ILLEGAL_COMMAND] = 1'b1;
  endtask

  task automatic execute_command(input int index, input logic [31:0] argument, input int my_epoch);
    device_state_t reported;
    bit            respond;
    bit            addressed;
    int            count;
    reported  = state;
    respond   = 1'b0;
    addressed = (argument[31:16] == rca);
    if (index != 13 && index != 23 && index != 25 && index != 18) preset_count = 0;

    case (index)
      0: begin
        if (argument == 32'h0000_0000 || argument == 32'hF0F0_F0F0) begin
          device_reset();
          return;
        end
        illegal(index, reported);
      end

      1: begin
        if (state != ST_IDLE && state != ST_READY) begin
          illegal(index, reported);
        end else if (!argument[30] || (argument & OCR_VOLTAGES) == 32'd0) begin
          fault($sformatf("CMD1 argument %h without sector mode or a usable voltage", argument));
        end else begin
          op_cond_count++;
          if (op_cond_count > OP_COND_BUSY) begin
            set_r3(OCR_READY);
            state = ST_READY;
          end else begin
            set_r3(OCR_READY & ~32'h8000_0000);
          end
          respond = 1'b1;
        end
      end

      2: begin
        if (state != ST_READY) illegal(index, reported);
        else begin
          set_r2(cid_register());
          state   = ST_IDENT;
          respond = 1'b1;
        end
      end

      3: begin
        if (state != ST_IDENT) illegal(index, reported);
        else if (argument[31:16] == 16'd0) fault("CMD3 with address zero");
        else begin
          rca = argument[31:16];
          set_r1(index, reported);
          state   = ST_STBY;
          respond = 1'b1;
        end
      end

      7: begin
        if (state == ST_STBY && addressed) begin
          set_r1(index, reported);
          state   = ST_TRAN;
          respond = 1'b1;
        end else if ((state == ST_TRAN || state == ST_DATA || state == ST_PRG) && !addressed) begin
          state = (state == ST_PRG) ? ST_DIS : ST_STBY;
        end else if (state != ST_STBY) begin
          illegal(index, reported);
        end
      end

      9: begin
        if (state != ST_STBY) illegal(index, reported);
        else if (addressed) begin
          set_r2(csd_register());
          respond = 1'b1;
        end
      end

      13: begin
        if (identification_mode() || state == ST_DIS && !addressed) illegal(index, reported);
        else if (addressed) begin
          set_r1(index, reported);
          respond = 1'b1;
        end
      end

      6: begin
        if (state != ST_TRAN) illegal(index, reported);
        else begin
          set_r1(index, reported);
          job_switch_access = argument[25:24];
          job_switch_index  = int'(argument[23:16]);
          job_switch_value  = argument[15:8];
          job_busy_time     = SWITCH_BUSY;
          state             = ST_PRG;
          programming       = 1'b1;
          job               = JOB_BUSY;
          respond           = 1'b1;
        end
      end

      8: begin
        if (state != ST_TRAN) illegal(index, reported);
        else begin
          set_r1(index, reported);
          job_ext_csd = 1'b1;
          job_count   = 1;
          job_start   = $realtime;
          state       = ST_DATA;
          job         = JOB_READ;
          respond     = 1'b1;
        end
      end

      16: begin
        if (state != ST_TRAN || dual_rate() || argument != 32'd512) illegal(index, reported);
        else begin
          set_r1(index, reported);
          respond = 1'b1;
        end
      end

      23: begin
        if (state != ST_TRAN) illegal(index, reported);
        else begin
          preset_count = int'(argument[15:0]);
          set_r1(index, reported);
          respond = 1'b1;
        end
      end

      12: begin
        if (state == ST_DATA || state == ST_RCV) begin
          stop_request = 1'b1;
          set_r1(index, reported);
          if (programming) state = ST_PRG;
          respond = 1'b1;
        end else begin
          illegal(index, reported);
        end
      end

      17, 18, 24, 25: begin
        count        = (index == 17 || index == 24) ? 1 : preset_count;
        preset_count = 0;
        if (state != ST_TRAN) begin
          illegal(index, reported);
        end else if (longint'(argument) + longint'((count == 0) ? 1 : count) > SEC_COUNT) begin
          fault($sformatf("command %0d at sector %0d beyond %0d sectors", index, argument, SEC_COUNT));
          status_errors[ADDRESS_OUT_OF_RANGE] = 1'b1;
          set_r1(index, reported);
          respond = 1'b1;
        end else begin
          if (!dual_rate())
            fault($sformatf("data command %0d before the dual data rate switch", index));
          set_r1(index, reported);
          job_sector  = longint'(argument);
          job_count   = count;
          job_ext_csd = 1'b0;
          job_start   = $realtime;
          stop_request = 1'b0;
          if (index == 17 || index == 18) begin
            state = ST_DATA;
            job   = JOB_READ;
          end else begin
            state = ST_RCV;
            job   = JOB_WRITE;
          end
          respond = 1'b1;
        end
      end

      default: illegal(index, reported);
    endcase

    if (respond) send_response(index, my_epoch);
  endtask

  // ==========================================================================
  // Data line streams
  // ==========================================================================
  // A block is split into edge values: rise[k] is driven for the k-th rising
  // edge after the start bit and, in dual data rate, fall[k] for the falling
  // edge after it. Bytes alternate between the two streams, and each stream
  // is serialized as a single-rate bus of the same width.
  logic [7:0]  rise_stream [4096];
  logic [7:0]  fall_stream [4096];
  int          stream_length;

  function automatic void serialize(input bit [4095:0] block, input int width, input bit ddr);
    int edges_per_byte;
    int stream_bytes;
    edges_per_byte = 8 / width;
    stream_bytes   = ddr ? 256 : 512;
    stream_length  = stream_bytes * edges_per_byte;
    for (int i = 0; i < stream_bytes; i++) begin
      logic [7:0] first;
      logic [7:0] second;
      first  = ddr ? block[16*i +: 8] : block[8*i +: 8];
      second = ddr ? block[16*i + 8 +: 8] : 8'h00;
      for (int part = 0; part < edges_per_byte; part++) begin
        logic [7:0] first_value;
        logic [7:0] second_value;
        first_value  = 8'((32'(first)  >> (8 - width * (part + 1))) & ((32'd1 << width) - 1));
        second_value = 8'((32'(second) >> (8 - width * (part + 1))) & ((32'd1 << width) - 1));
        rise_stream[i * edges_per_byte + part] = first_value;
        fall_stream[i * edges_per_byte + part] = second_value;
      end
    end
  endfunction

  function automatic bit [4095:0] deserialize(input int width, input bit ddr);
    bit [4095:0] block;
    int          edges_per_byte;
    int          stream_bytes;
    edges_per_byte = 8 / width;
    stream_bytes   = ddr ? 256 : 512;
    block          = '0;
    for (int i = 0; i < stream_bytes; i++) begin
      logic [7:0] first;
      logic [7:0] second;
      first  = 8'h00;
      second = 8'h00;
      for (int part = 0; part < edges_per_byte; part++) begin
        first  = 8'((32'(first)  << width) | (32'(rise_stream[i * edges_per_byte + part]) & ((32'd1 << width) - 1)));
        second = 8'((32'(second) << width) | (32'(fall_stream[i * edges_per_byte + part]) & ((32'd1 << width) - 1)));
      end
      if (ddr) begin
        block[16*i +: 8]     = first;
        block[16*i + 8 +: 8] = second;
      end else begin
        block[8*i +: 8] = first;
      end
    end
    return block;
  endfunction

  // CRC16 of each line over one stream
  function automatic logic [127:0] stream_crc(input bit use_fall);
    logic [127:0] crc;
    crc = '0;
    for (int line = 0; line < 8; line++) begin
      logic [15:0] value;
      value = 16'h0000;
      for (int k = 0; k < stream_length; k++)
        value = crc16_step(value, use_fall ? fall_stream[k][line] : rise_stream[k][line]);
      crc[16*line +: 16] = value;
    end
    return crc;
  endfunction

  // Edge value of CRC bit j (15 first) for every line
  function automatic logic [7:0] crc_edge(input logic [127:0] crc, input int j);
    /*verilator no_inline_task*/
    logic [7:0] value;
    for (int line = 0; line < 8; line++) value[line] = crc[16*line + 15 - j];
    return value;
  endfunction

  // ==========================================================================
  // Data process
  // ==========================================================================
  // Device speed follows the array's assumed figures. A written block is
  // programmed WRITE_BLOCK_TIME after its start bit, so back-to-back blocks
  // run at WRITE_MB_PER_S, and busy lasts until then. A read block starts
  // READ_BLOCK_TIME after the command or after the previous block's start
  // bit. With the cache off a block is durable exactly when its busy ends.
  task automatic wait_for_stop(input int my_epoch);
    while (!stop_request && my_epoch == epoch) #(20.0);
  endtask

  // A remainder below the time precision would round to a zero delay and
  // never end the loop, so each step is at least one picosecond.
  function automatic real step_toward(input real when);
    real remaining;
    remaining = when - $realtime;
    if (remaining > 100.0)  return 100.0;
    if (remaining < 0.001)  return 0.001;
    return remaining;
  endfunction

  task automatic wait_until(input real when, input int my_epoch);
    while ($realtime < when && my_epoch == epoch && !stop_request) #(step_toward(when));
  endtask

  // One block from the device. Returns with aborted set when stopped or reset.
  task automatic send_block(input bit [4095:0] block, input bit corrupt, input int my_epoch, output bit aborted);
    int          width;
    bit          ddr;
    logic [7:0]  lines;
    logic [127:0] rise_crc;
    logic [127:0] fall_crc;
    width   = bus_width();
    ddr     = dual_rate();
    lines   = 8'((32'd1 << width) - 1);
    aborted = 1'b1;
    serialize(block, width, ddr);
    rise_crc = stream_crc(1'b0);
    fall_crc = ddr ? stream_crc(1'b1) : '0;
    if (corrupt) rise_crc[0] = !rise_crc[0];

    // start bit, launched at this rising edge
    drive_dat(lines, 8'h00, ddr);
    for (int k = 0; k < stream_length + 16; k++) begin
      if (ddr) begin
        @(negedge clk);
        if (my_epoch != epoch || stop_request) return;
        if (k > 0) drive_dat(lines, (k - 1 < stream_length) ? fall_stream[k - 1] : crc_edge(fall_crc, k - 1 - stream_length), 1'b1);
      end
      @(posedge clk);
      if (my_epoch != epoch || stop_request) return;
      drive_dat(lines, (k < stream_length) ? rise_stream[k] : crc_edge(rise_crc, k - stream_length), ddr);
    end
    if (ddr) begin
      @(negedge clk);
      if (my_epoch != epoch || stop_request) return;
      drive_dat(lines, crc_edge(fall_crc, 15), 1'b1);
    end

    // end bit, then release
    @(posedge clk);
    if (my_epoch != epoch || stop_request) return;
    drive_dat(lines, lines, ddr);
    @(posedge clk);
    if (my_epoch != epoch) return;
    drive_dat(8'h00, 8'hFF, ddr);
    aborted = 1'b0;
  endtask

  task automatic run_read(input int my_epoch);
    real         next_start;
    int          sent;
    bit          aborted;
    bit [4095:0] block;
    next_start = job_start + READ_BLOCK_TIME;
    sent       = 0;
    while (my_epoch == epoch) begin
      wait_until(next_start, my_epoch);
      if (my_epoch != epoch || stop_request) break;
      @(posedge clk);
      if (my_epoch != epoch || stop_request) break;
      if (!job_ext_csd && job_sector + longint'(sent) >= SEC_COUNT) begin
        fault($sformatf("read ran past sector %0d", SEC_COUNT));
        status_errors[ADDRESS_OUT_OF_RANGE] = 1'b1;
        break;
      end
      next_start = $realtime + READ_BLOCK_TIME;
      block      = job_ext_csd ? ext_csd_block() : sector_contents(job_sector + longint'(sent));
      send_block(block, corrupt_next_block, my_epoch, aborted);
      corrupt_next_block = 1'b0;
      if (aborted) break;
      sent++;
      blocks_read++;
      if (job_count != 0 && sent == job_count) break;
    end
    if (my_epoch != epoch) return;

    // a stop cuts the block short and releases the lines
    if (stop_request) begin
      @(posedge clk);
      if (my_epoch != epoch) return;
      drive_dat(8'h00, 8'hFF, dual_rate());
    end
    stop_request = 1'b0;
    state        = ST_TRAN;
  endtask

  // One block from the host. Returns with got set when a whole block came.
  task automatic receive_block(input int my_epoch, output bit got, output bit crc_good,
                               output bit [4095:0] block, output real started);
    int           width;
    bit           ddr;
    logic [7:0]   lines;
    logic [7:0]   sample;
    logic [127:0] rise_crc;
    logic [127:0] fall_crc;
    logic [127:0] expected_rise;
    logic [127:0] expected_fall;
    got      = 1'b0;
    crc_good = 1'b0;
    block    = '0;
    width    = bus_width();
    ddr      = dual_rate();
    lines    = 8'((32'd1 << width) - 1);

    // start bit on every line in use
    dat_window = 1'b1;
    forever begin
      @(posedge clk);
      if (my_epoch != epoch || stop_request) begin
        dat_window = 1'b0;
        return;
      end
      if (dat[0] === 1'b0) break;
    end
    sample  = sample_dat();
    started = $realtime;
    if (!response_done) fault("write data started during the response");
    else if (bus_clocks - write_gap_from < 3)
      fault($sformatf("write block %0d clocks after the response or busy", bus_clocks - write_gap_from - 1));
    if ((sample & lines) !== 8'h00) fault($sformatf("start bit %b on the data lines", sample));

    for (int k = 0; k < stream_length_for(width, ddr) + 16; k++) begin
      if (ddr) begin
        @(negedge clk);
        if (my_epoch != epoch || stop_request) begin
          dat_window = 1'b0;
          return;
        end
        sample = sample_dat();
        if (k == 0) begin
          if ((sample & lines) !== 8'h00) fault("start bit shorter than one clock");
        end else if (k - 1 < stream_length_for(width, ddr)) begin
          fall_stream[k - 1] = sample;
        end else begin
          for (int line = 0; line < 8; line++) fall_crc[16*line + 15 - (k - 1 - stream_length_for(width, ddr))] = sample[line];
        end
      end
      @(posedge clk);
      if (my_epoch != epoch || stop_request) begin
        dat_window = 1'b0;
        return;
      end
      sample = sample_dat();
      if (k < stream_length_for(width, ddr)) rise_stream[k] = sample;
      else for (int line = 0; line < 8; line++) rise_crc[16*line + 15 - (k - stream_length_for(width, ddr))] = sample[line];
    end
    if (ddr) begin
      @(negedge clk);
      if (my_epoch != epoch || stop_request) begin
        dat_window = 1'b0;
        return;
      end
      sample = sample_dat();
      for (int line = 0; line < 8; line++) fall_crc[16*line] = sample[line];
    end

    // end bit
    @(posedge clk);
    if (my_epoch != epoch) begin
      dat_window = 1'b0;
      return;
    end
    sample     = sample_dat();
    dat_window = 1'b0;
    if ((sample & lines) !== lines) fault($sformatf("end bit %b on the data lines", sample));

    stream_length = stream_length_for(width, ddr);
    block         = deserialize(width, ddr);
    expected_rise = stream_crc(1'b0);
    expected_fall = stream_crc(1'b1);
    crc_good      = 1'b1;
    for (int line = 0; line < width; line++) begin
      if (expected_rise[16*line +: 16] !== rise_crc[16*line +: 16]) crc_good = 1'b0;
      if (ddr && expected_fall[16*line +: 16] !== fall_crc[16*line +: 16]) crc_good = 1'b0;
    end
    got = 1'b1;
  endtask

  function automatic int stream_length_for(input int width, input bit ddr);
    return (ddr ? 256 : 512) * (8 / width);
  endfunction

  // CRC status token on DAT0, then busy until the block is programmed
  task automatic send_token(input bit good, input int my_epoch);
    logic [4:0] token;
    token = good ? 5'b0_010_1 : 5'b0_101_1;
    repeat (1) begin
      @(posedge clk);
      if (my_epoch != epoch) return;
    end
    for (int i = 4; i >= 0; i--) begin
      @(posedge clk);
      if (my_epoch != epoch) return;
      drive_dat(8'h01, {7'h7F, token[i]}, 1'b0);
    end
  endtask

  task automatic run_write(input int my_epoch);
    int          received;
    bit          held;
    bit          got;
    bit          crc_good;
    bit          corrupt;
    bit [4095:0] block;
    real         started;
    real         done_time;
    received = 0;
    while (my_epoch == epoch && !stop_request) begin
      receive_block(my_epoch, got, crc_good, block, started);
      if (!got) break;
      corrupt            = corrupt_next_block || in_range(job_sector + longint'(received), refuse_first, refuse_last);
      corrupt_next_block = 1'b0;
      if (in_range(job_sector + longint'(received), refuse_first, refuse_last)) sector_refusals++;
      // A bad CRC16 is answered on the bus, so it is counted, not flagged.
      if (!crc_good || corrupt) crc_rejects++;

      // A rejected block is not programmed, and the device takes no more
      // data until the host stops the transfer.
      if (!crc_good || corrupt) begin
        send_token(1'b0, my_epoch);
        if (my_epoch != epoch) return;
        @(posedge clk);
        if (my_epoch != epoch) return;
        drive_dat(8'h00, 8'hFF, 1'b0);
        wait_for_stop(my_epoch);
        break;
      end

      send_token(1'b1, my_epoch);
      if (my_epoch != epoch) return;
      @(posedge clk);
      if (my_epoch != epoch) return;
      programming = 1'b1;
      if (job_count != 0 && received + 1 == job_count) state = ST_PRG;
      done_time   = started + WRITE_BLOCK_TIME;

      // Busy is driven in line, not forked, so that a device faster than
      // the bus still releases DAT0 after its busy has reached the line.
      drive_dat_later(8'h01, 8'hFE, random_between(CMD_DELAY_MIN, CMD_DELAY_MAX), !high_speed(), my_epoch);
      held = in_range(job_sector + longint'(received), hold_first, hold_last);
      if (held) busy_holds++;
      range_holding = held;
      while (($realtime < done_time || stuck_busy || held) && my_epoch == epoch)
        #((stuck_busy || held) ? 100.0 : step_toward(done_time));
      range_holding = 1'b0;
      if (my_epoch != epoch) return;

      // programmed: durable now, or cached when the cache is on
      if (ext_csd[EXT_CACHE_CTRL][0]) write_cached(job_sector + longint'(received), block);
      else                            write_durable(job_sector + longint'(received), block);
      programming    = 1'b0;
      blocks_written++;
      received++;
      dat_oe[0]      = 1'b0;
      write_gap_from = bus_clocks;
      if (job_count != 0 && received == job_count) break;
      if (job_sector + longint'(received) >= SEC_COUNT) begin
        fault($sformatf("write ran past sector %0d", SEC_COUNT));
        status_errors[ADDRESS_OUT_OF_RANGE] = 1'b1;
        wait_for_stop(my_epoch);
        break;
      end
    end
    if (my_epoch != epoch) return;
    stop_request = 1'b0;
    state        = ST_TRAN;
  endtask

  // Busy after CMD6, then the switch takes effect
  task automatic run_busy(input int my_epoch);
    real done_time;
    while (!response_done && my_epoch == epoch) @(posedge clk);
    if (my_epoch != epoch) return;
    @(posedge clk);
    if (my_epoch != epoch) return;
    drive_dat_later(8'h01, 8'hFE, random_between(CMD_DELAY_MIN, CMD_DELAY_MAX), !high_speed(), my_epoch);
    if (my_epoch != epoch) return;
    done_time = $realtime + job_busy_time;
    if (job_switch_index == EXT_FLUSH_CACHE) done_time += cached_count() * WRITE_BLOCK_TIME;
    wait_until(done_time, my_epoch);
    if (my_epoch != epoch) return;
    apply_switch();
    dat_oe[0]   = 1'b0;
    programming = 1'b0;
    state       = ST_TRAN;
  endtask

  task automatic apply_switch();
    logic [7:0] old_value;
    logic [7:0] new_value;
    bit         legal;
    old_value = ext_csd[job_switch_index];
    case (job_switch_access)
      2'b01:   new_value = old_value | job_switch_value;
      2'b10:   new_value = old_value & ~job_switch_value;
      2'b11:   new_value = job_switch_value;
      default: new_value = old_value;
    endcase
    case (job_switch_index)
      EXT_HS_TIMING:       legal = (new_value <= 8'd1);
      EXT_BUS_WIDTH:       legal = (new_value == 8'd0 || new_value == 8'd1 || new_value == 8'd2)
                                || ((new_value == 8'd5 || new_value == 8'd6) && high_speed());
      EXT_CACHE_CTRL:      legal = (new_value == 8'd0) || (new_value == 8'd1 && CACHE_KIB > 0);
      EXT_FLUSH_CACHE:     legal = (new_value <= 8'd1);
      EXT_POWER_CLASS:     legal = 1'b1;
      EXT_ERASE_GROUP_DEF: legal = (new_value <= 8'd1);
      EXT_PARTITION_CFG:   legal = 1'b1;
      EXT_RST_N_FUNCTION:  legal = (old_value == 8'd0);
      default:             legal = 1'b0;
    endcase
    if (job_switch_access == 2'b00) legal = 1'b0;
    if (!legal) begin
      fault($sformatf("switch of byte %0d from %h to %h refused", job_switch_index, old_value, new_value));
      status_errors[SWITCH_ERROR] = 1'b1;
      return;
    end
    if (job_switch_index == EXT_FLUSH_CACHE) begin
      if (new_value[0]) flush_cache();
      return;
    end
    if (job_switch_index == EXT_CACHE_CTRL && !new_value[0]) flush_cache();
    ext_csd[job_switch_index] = new_value;
  endtask

  initial begin : data_process
    int my_epoch;
    forever begin
      wait (job != JOB_NONE);
      @(posedge clk);
      if (job == JOB_NONE || !alive()) continue;
      my_epoch   = epoch;
      bus_active = 1'b1;
      case (job)
        JOB_READ:  run_read(my_epoch);
        JOB_WRITE: run_write(my_epoch);
        JOB_BUSY:  run_busy(my_epoch);
        default:   ;
      endcase
      if (my_epoch == epoch) begin
        job        = JOB_NONE;
        bus_active = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bus contention
  // ==========================================================================
  always @(negedge clk) begin
    if (alive() && cmd_oe && cmd !== cmd_value) fault("CMD driven by both sides");
    if (alive() && ((dat ^ dat_value) & dat_oe) !== 8'h00) fault("DAT driven by both sides");
  end

endmodule

/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on ZERODLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
