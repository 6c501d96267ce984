// ============================================================================
// tb_rate.sv : sustained write and read rate through the pins
// ============================================================================

`timescale 1ns/1ps

`include "tb_config.svh"

// Device speeds in MB/s, the assumed figures of the requirement
`ifndef RATE_EMMC_WRITE_MB
`define RATE_EMMC_WRITE_MB 45.0
`endif
`ifndef RATE_EMMC_READ_MB
`define RATE_EMMC_READ_MB  80.0
`endif

module tb_rate;
  import raid_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // 65 chunks per member: the last holds the membership record, so the array
  // has 64 stripes, enough for the working set, the open and sealed stripes
  // and both reserves without the mover.
  localparam longint SEC_COUNT     = 65 * 32;
  localparam int     STRIPE_COUNT  = int'(SEC_COUNT / 32) - 1;
  localparam int     ALL_MEMBERS   = 13'h1FFF;
  localparam int     ARRAY         = 12;

  localparam real    MEMBER_ROUND_TRIP = 6.0;
  localparam real    MEMBER_PIN_SKEW   = 0.7;
  localparam real    BOARD_DELAY       = 3.0;
  localparam real    REF_HALF          = 20.0;

  localparam real    PEER_PPM       = 150.0;
  localparam real    PEER_DRIFT_PPM = 150.0;

  localparam real    BLOCK_BYTES    = 4096.0;
  localparam real    SECTOR_BYTES   = 512.0;
  localparam real    BUS_MB         = 100.0;

  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_STATUS     = 16'h0001;
  localparam logic [15:0] REG_FLUSH_TIME = 16'h0003;
  localparam logic [15:0] REG_RESUME     = 16'h001C;
  localparam logic [31:0] IMAGE_ID = 32'h4252_0001;

  // Counting resolution of the rate checks. The write figure counts blocks
  // placed between two seals, which can differ from the offered count by the
  // four receive slots and the block in the placer, 1% of a 14-stripe window.
  localparam real TOLERANCE = 0.01;

  // Run settings, each with a plusarg
  real write_mb        = 300.0;
  real read_mb         = 150.0;
  real relocate_us     = 0.0;
  real relocate_mb     = 0.0;
  real turnaround_ns   = 10_000.0;
  int  flush_time_us   = 0;
  int  working_set     = 390;
  int  warmup_seals    = 4;
  int  measure_seals   = 14;
  real read_settle_us  = 300.0;
  real trace_us        = 0.0;
  real timeout_us      = 40_000.0;
  real bring_up_us     = 6_000.0;

  // ==========================================================================
  // Verdict
  // ==========================================================================
  string phase       = "power-on";
  int    errors      = 0;
  string first_error = "";

  import "DPI-C" function void tb_exit(input int status);

  function automatic void fail(input string text);
    errors++;
    if (errors == 1) first_error = $sformatf("[%s] %s", phase, text);
    if (errors <= 25) $display("ERROR %0.1f ns [%s]: %s", $realtime, phase, text);
    $fflush();
  endfunction

  function automatic void note(input string text);
    $display("NOTE  %0.1f ns [%s]: %s", $realtime, phase, text);
    $fflush();
  endfunction

  // ==========================================================================
  // Board
  // ==========================================================================
  logic         ref_clk      = 1'b0;
  logic         power_fail_n = 1'b1;
  logic         bc_sck       = 1'b0;
  logic         bc_cs_n      = 1'b1;
  logic         bc_mosi      = 1'b0;
  wire          bc_miso;
  wire          bc_irq_n;

  wire          link_rx_clk;
  wire  [7:0]   link_rx_data;
  wire          link_tx_clk;
  wire  [7:0]   link_tx_data;

  wire  [12:0]  emmc_clk;
  wire  [12:0]  emmc_cmd;
  wire  [103:0] emmc_dat;
  wire  [12:0]  emmc_rst_n;

  wire  [31:0]  sdram_dq;
  wire  [3:0]   sdram_dqm;
  wire  [12:0]  sdram_a;
  wire  [1:0]   sdram_ba;
  wire          sdram_cs_n;
  wire          sdram_clk;
  wire          sdram_ras_n;
  wire          sdram_cas_n;
  wire          sdram_we_n;
  wire          sdram_cke;

  wire          flash_cs_n;
  wire          flash_mosi;
  wire          flash_miso;
  wire          flash_wp_n;
  wire          flash_hold_n;

  always #(REF_HALF) ref_clk = !ref_clk;

  pullup (flash_miso);

  bourges_top `TB_TOP_PARAMETERS dut (
    .ref_clk, .link_rx_clk, .link_rx_data, .link_tx_clk, .link_tx_data,
    .emmc_clk, .emmc_cmd, .emmc_dat, .emmc_rst_n,
    .sdram_dq, .sdram_dqm, .sdram_a, .sdram_ba, .sdram_cs_n, .sdram_clk,
    .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_cke,
    .bc_sck, .bc_cs_n, .bc_mosi, .bc_miso, .bc_irq_n, .power_fail_n,
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n
  );

  link_peer #(
    .PPM          (PEER_PPM),
    .DRIFT_PPM    (PEER_DRIFT_PPM),
    .DRIFT_PERIOD (200_000.0),
    .LANE_SKEW_PS ('0),
    .NAME         ("peer")
  ) peer (
    .link_rx_clk  (link_rx_clk),
    .link_rx_data (link_rx_data),
    .link_tx_clk  (link_tx_clk),
    .link_tx_data (link_tx_data)
  );

  for (genvar m = 0; m < MEMBER_COUNT; m++) begin : member
    pullup (emmc_cmd[m]);
    for (genvar line = 0; line < 8; line++) begin : dat_pullup
      pullup (emmc_dat[8*m + line]);
    end

    emmc_model #(
      .SEC_COUNT        (SEC_COUNT),
      .WRITE_MB_PER_S   (`RATE_EMMC_WRITE_MB),
      .READ_MB_PER_S    (`RATE_EMMC_READ_MB),
      .IDENT_PERIOD_MIN (`TB_EMMC_IDENT_PERIOD),
      .RESET_TO_COMMAND (`TB_EMMC_RESET_WAIT),
      .CMD_DELAY_MIN    (2.5 + MEMBER_ROUND_TRIP),
      .CMD_DELAY_MAX    (13.7 + MEMBER_ROUND_TRIP + MEMBER_PIN_SKEW),
      .DAT_DELAY_MIN    (1.5 + MEMBER_ROUND_TRIP),
      .DAT_DELAY_MAX    (7.0 + MEMBER_ROUND_TRIP + MEMBER_PIN_SKEW),
      .NAME             ("member")
    ) device (
      .clk       (emmc_clk[m]),
      .cmd       (emmc_cmd[m]),
      .dat       (emmc_dat[8*m +: 8]),
      .rst_n     (emmc_rst_n[m]),
      .power_cut (1'b0)
    );
  end

  sdram_model #(.NAME("sdram_low"), .BOARD_DELAY(BOARD_DELAY)) sdram_low (
    .clk (sdram_clk), .cke (sdram_cke), .cs_n (sdram_cs_n), .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n), .we_n (sdram_we_n), .ba (sdram_ba), .a (sdram_a),
    .dqm (sdram_dqm[1:0]), .dq (sdram_dq[15:0])
  );

  sdram_model #(.NAME("sdram_high"), .BOARD_DELAY(BOARD_DELAY)) sdram_high (
    .clk (sdram_clk), .cke (sdram_cke), .cs_n (sdram_cs_n), .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n), .we_n (sdram_we_n), .ba (sdram_ba), .a (sdram_a),
    .dqm (sdram_dqm[3:2]), .dq (sdram_dq[31:16])
  );

  // ==========================================================================
  // Model counts
  // ==========================================================================
  // Hierarchical names need a constant index, so the per-member figures are
  // copied into arrays by one process per member.
  int sectors_written [MEMBER_COUNT];
  int sectors_read    [MEMBER_COUNT];
  int device_faults   [MEMBER_COUNT];

  for (genvar m = 0; m < MEMBER_COUNT; m++) begin : copy
    always @(member[m].device.blocks_written)  sectors_written[m] = member[m].device.blocks_written;
    always @(member[m].device.blocks_read)     sectors_read[m]    = member[m].device.blocks_read;
    always @(member[m].device.protocol_errors) device_faults[m]   = member[m].device.protocol_errors;
  end

  function automatic int sum_of(input int values [MEMBER_COUNT]);
    int total;
    total = 0;
    for (int m = 0; m < MEMBER_COUNT; m++) total += values[m];
    return total;
  endfunction

  `include "rate_levels.svh"
  `include "rate_traffic.svh"
  `include "rate_report.svh"

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    void'($value$plusargs("write_mbps=%f", write_mb));
    void'($value$plusargs("read_mbps=%f", read_mb));
    void'($value$plusargs("relocate_us=%f", relocate_us));
    void'($value$plusargs("relocate_mbps=%f", relocate_mb));
    void'($value$plusargs("turnaround_ns=%f", turnaround_ns));
    void'($value$plusargs("flush_time_us=%d", flush_time_us));
    void'($value$plusargs("working_set=%d", working_set));
    void'($value$plusargs("warmup_seals=%d", warmup_seals));
    void'($value$plusargs("measure_seals=%d", measure_seals));
    void'($value$plusargs("read_settle_us=%f", read_settle_us));
    void'($value$plusargs("trace_us=%f", trace_us));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("bring_up_us=%f", bring_up_us));
    if (working_set < 1 || working_set > `TB_TABLE_BLOCKS) begin
      fail($sformatf("working set of %0d blocks is outside 1 to %0d", working_set, `TB_TABLE_BLOCKS));
      finish_run();
    end
    if (relocate_mb > 0.0 && relocate_us > 0.0) begin
      fail("+relocate_mbps and +relocate_us are exclusive");
      finish_run();
    end
    note($sformatf("offered %0.1f MB/s of writes over %0d blocks and %0.1f MB/s of reads, device %0.1f and %0.1f MB/s, peer turnaround %0.1f us",
                   write_mb, working_set, read_mb, `RATE_EMMC_WRITE_MB, `RATE_EMMC_READ_MB, turnaround_ns / 1000.0));
    if (relocate_mb > 0.0) note($sformatf("offered %0.1f MB/s of relocation", relocate_mb));

    fork
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("simulated time limit of %0.0f us reached", timeout_us));
        finish_run();
      end
    join_none

    bring_up();
    if (errors == 0) run_traffic();
    finish_run();
  end

endmodule
