// ============================================================================
// sdram_model.sv : x16 512 Mb SDR SDRAM with protocol checks
// ============================================================================

`timescale 1ns/1ps

// Figures are the -75 speed grade (133 MHz at CAS latency 3) of the Micron
// "512Mb: x4, x8, x16 SDRAM" data sheet (MT48LC32M16A2), sections Features
// (8192-cycle refresh in 64 ms, tWR of 2 clocks) and Notes (note 6, power-up
// pause and two AUTO REFRESH commands), with the AC limits of the -75 column
// of "Electrical Characteristics and Recommended AC Operating Conditions" in
// the same family's "256Mb: x4, x8, x16 SDRAM" data sheet.
module sdram_model #(
  parameter real   T_CK_MIN         = 7.5,        // CAS latency 3
  parameter real   T_CK_MIN_CL2     = 10.0,
  parameter real   T_RCD            = 20.0,
  parameter real   T_RP             = 20.0,
  parameter real   T_RAS            = 44.0,
  parameter real   T_RAS_MAX        = 120_000.0,
  parameter real   T_RC             = 66.0,
  parameter real   T_RFC            = 66.0,
  parameter real   T_RRD            = 15.0,
  parameter real   T_WR             = 15.0,
  parameter int    T_WR_CLOCKS      = 2,
  parameter int    T_MRD_CLOCKS     = 2,
  parameter real   T_POWER_UP       = 100_000.0,
  parameter int    INIT_REFRESHES   = 2,
  parameter real   T_REFI           = 7812.5,     // 64 ms / 8192
  parameter int    REFRESH_POSTPONE = 8,
  parameter real   T_AC             = 5.4,
  parameter real   T_OH             = 3.0,
  parameter real   T_LZ             = 1.0,
  parameter real   T_HZ             = 5.4,
  parameter real   T_SETUP          = 1.5,
  parameter real   T_HOLD           = 0.8,
  // Board trace from the controller to this device and back, added to the
  // read data so that capture timing can be exercised.
  parameter real   BOARD_DELAY      = 0.0,
  parameter string NAME             = "sdram"
) (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [1:0]  ba,
  input  wire [12:0] a,
  input  wire [1:0]  dqm,
  inout  wire [15:0] dq
);

  // --------------------------------------------------------------------------
  // Geometry and state
  // --------------------------------------------------------------------------
  localparam int BANKS = 4;

  typedef enum int {
    CMD_INHIBIT,
    CMD_NOP,
    CMD_ACTIVE,
    CMD_READ,
    CMD_WRITE,
    CMD_BURST_STOP,
    CMD_PRECHARGE,
    CMD_REFRESH,
    CMD_MODE
  } command_t;

  int          violations = 0;
  int          commands   = 0;
  int          refreshes  = 0;
  int          mode_sets  = 0;
  int          reads      = 0;
  int          writes     = 0;

  logic        powered    = 1'b0;
  real         power_time = 0.0;
  logic        precharged_once = 1'b0;
  int          init_refreshes  = 0;
  logic        mode_set        = 1'b0;
  logic        initialized     = 1'b0;

  int          cas_latency  = 3;
  int          burst_length = 1;

  logic        bank_known [BANKS];
  logic        bank_open  [BANKS];
  logic [12:0] bank_row   [BANKS];
  real         activate_time  [BANKS];
  real         precharge_time [BANKS];
  real         write_time     [BANKS];
  int          write_edge     [BANKS];
  real         any_activate_time = -1.0e9;
  real         refresh_time      = -1.0e9;
  int          mode_edge         = -100;
  real         last_edge_time    = -1.0;
  int          edge_count        = 0;

  real         refresh_check_from = -1.0;
  logic        retention_waived [BANKS];

  // read words in flight, indexed by the edge that presents them
  localparam int SLOTS = 8;
  logic        slot_valid [SLOTS];
  logic [15:0] slot_data  [SLOTS];
  logic [1:0]  dqm_history [SLOTS];
  logic        bus_busy    [SLOTS];

  logic [15:0] drive_value = '0;
  logic [1:0]  drive_enable = 2'b00;

  // read word handed from the command process to the output processes
  logic        output_start  [2];
  logic        output_stop   [2];
  logic [1:0]  output_enable [2];
  logic [15:0] output_word   [2];
  event        output_even;
  event        output_odd;

  assign dq[7:0]  = drive_enable[0] ? drive_value[7:0]  : 8'bz;
  assign dq[15:8] = drive_enable[1] ? drive_value[15:8] : 8'bz;

  initial
    for (int b = 0; b < BANKS; b++) begin
      bank_known[b]     = 1'b0;
      bank_open[b]      = 1'b0;
      bank_row[b]       = '0;
      activate_time[b]  = -1.0e9;
      precharge_time[b] = -1.0e9;
      write_time[b]     = -1.0e9;
      write_edge[b]     = -100;
      retention_waived[b] = 1'b0;
    end

  initial
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid[s]  = 1'b0;
      slot_data[s]   = '0;
      dqm_history[s] = 2'b11;
      bus_busy[s]    = 1'b0;
    end

  // --------------------------------------------------------------------------
  // Contents
  // --------------------------------------------------------------------------
  // Words are kept by {bank, row, column} in a sparse associative array.
  // Icarus has no associative arrays, so there the same two functions use an
  // open-addressing table of STORE_BITS entries instead. A word never written
  // reads as X, and after a power cut as a fill pattern, so that a table that
  // start-up does not clear shows as wrong entries.
  logic        power_lost = 1'b0;

  function automatic logic [15:0] fill_word(input logic [24:0] address);
    return 16'hA5C3 ^ address[15:0];
  endfunction

`ifdef __ICARUS__
  localparam int STORE_BITS = 16;
  localparam int STORE_SIZE = 1 << STORE_BITS;

  logic [24:0] store_key   [STORE_SIZE];
  logic        store_used  [STORE_SIZE];
  logic [15:0] store_value [STORE_SIZE];

  initial
    for (int i = 0; i < STORE_SIZE; i++) store_used[i] = 1'b0;

  function automatic int slot_of(input logic [24:0] address);
    int index;
    index = int'((address ^ (address >> STORE_BITS)) & 25'(STORE_SIZE - 1));
    for (int probe = 0; probe < STORE_SIZE; probe++) begin
      if (!store_used[index] || store_key[index] == address) return index;
      index = (index + 1) % STORE_SIZE;
    end
    $fatal(1, "%s: storage table full", NAME);
    return 0;
  endfunction

  function automatic logic [15:0] fetch(input logic [24:0] address);
    int index;
    index = slot_of(address);
    return store_used[index] ? store_value[index] : power_lost ? fill_word(address) : 16'hxxxx;
  endfunction

  function automatic void keep(input logic [24:0] address, input logic [15:0] value);
    int index;
    index = slot_of(address);
    store_used[index]  = 1'b1;
    store_key[index]   = address;
    store_value[index] = value;
  endfunction

  function automatic void forget_contents();
    for (int i = 0; i < STORE_SIZE; i++) store_used[i] = 1'b0;
  endfunction
`else
  logic [15:0] storage [logic [24:0]];

  function automatic logic [15:0] fetch(input logic [24:0] address);
    return storage.exists(address) ? storage[address] : power_lost ? fill_word(address) : 16'hxxxx;
  endfunction

  function automatic void keep(input logic [24:0] address, input logic [15:0] value);
    storage[address] = value;
  endfunction

  function automatic void forget_contents();
    storage.delete();
  endfunction
`endif

  // The clocks of the board stop a few edges after its supply, so the device
  // ignores its pins from the cut until the supply is restored.
  logic supply_off = 1'b0;

  task automatic power_restored();
    supply_off = 1'b0;
  endtask

  // Loss of supply: contents, mode register and initialization are gone, so
  // the power-up pause and the initialization sequence are checked again.
  task automatic power_cut();
    forget_contents();
    power_lost         = 1'b1;
    powered            = 1'b0;
    precharged_once    = 1'b0;
    init_refreshes     = 0;
    mode_set           = 1'b0;
    initialized        = 1'b0;
    refresh_check_from = -1.0;
    last_edge_time     = -1.0;
    cas_latency        = 3;
    drive_enable       = 2'b00;
    for (int b = 0; b < BANKS; b++) begin
      bank_known[b]       = 1'b0;
      bank_open[b]        = 1'b0;
      retention_waived[b] = 1'b0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid[s] = 1'b0;
      bus_busy[s]   = 1'b0;
    end
    supply_off         = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic void violation(input string text);
    violations++;
    $error("%s: %0t: %s", NAME, $realtime, text);
  endfunction

  // X or Z on any bit. $isunknown is not used because Icarus returns wrong
  // results for it on concatenated ports.
  function automatic logic unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void check_elapsed(input real since, input real limit, input string what);
    if ($realtime - since < limit - 0.001)
      violation($sformatf("%s violated: %.1f ns after the last command, %.1f ns needed",
                          what, $realtime - since, limit));
  endfunction

  // The testbench calls this when it resets the controller on purpose. The
  // refresh gap and the open rows of that reset are then not reported,
  // because the contents are not trusted after it.
  function automatic void waive_retention();
    refresh_check_from = -1.0;
    for (int b = 0; b < BANKS; b++) retention_waived[b] = bank_open[b];
  endfunction

  // --------------------------------------------------------------------------
  // Input setup and hold
  // --------------------------------------------------------------------------
  real input_change_time = -1.0e9;
  real data_change_time  = -1.0e9;

  always @(cs_n or ras_n or cas_n or we_n or ba or a or dqm or cke) begin
    input_change_time = $realtime;
    if (powered && $realtime - last_edge_time < T_HOLD - 0.001 && last_edge_time >= 0.0)
      violation("command or address hold time violated");
  end

  always @(dq) data_change_time = $realtime;

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------
  function automatic command_t decode();
    if (cs_n !== 1'b0) return CMD_INHIBIT;
    case ({ras_n, cas_n, we_n})
      3'b111:  return CMD_NOP;
      3'b011:  return CMD_ACTIVE;
      3'b101:  return CMD_READ;
      3'b100:  return CMD_WRITE;
      3'b110:  return CMD_BURST_STOP;
      3'b010:  return CMD_PRECHARGE;
      3'b001:  return CMD_REFRESH;
      3'b000:  return CMD_MODE;
      default: return CMD_INHIBIT;
    endcase
  endfunction

  function automatic logic all_idle();
    for (int b = 0; b < BANKS; b++)
      if (!bank_known[b] || bank_open[b]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void close_bank(input int b);
    if (bank_open[b]) begin
      check_elapsed(activate_time[b], T_RAS, "tRAS");
      if ($realtime - activate_time[b] > T_RAS_MAX && !retention_waived[b])
        violation("tRAS maximum exceeded");
      check_elapsed(write_time[b], T_WR, "tWR");
      if (edge_count - write_edge[b] < T_WR_CLOCKS)
        violation("tWR violated: fewer than two clocks after the last write");
    end
    bank_open[b]        = 1'b0;
    bank_known[b]       = 1'b1;
    precharge_time[b]   = $realtime;
    retention_waived[b] = 1'b0;
  endfunction

  // Every command other than NOP waits out refresh and mode register set.
  function automatic void check_common();
    check_elapsed(refresh_time, T_RFC, "tRFC");
    if (edge_count - mode_edge < T_MRD_CLOCKS)
      violation("tMRD violated");
  endfunction

  always @(posedge clk) begin : clock_edge
    command_t    command;
    logic [9:0]  column;
    int          b;
    int          due;
    logic [15:0] word;

    if (supply_off) disable clock_edge;

    // clock and power-up
    if (powered && last_edge_time >= 0.0) begin
      if (cas_latency == 3 && $realtime - last_edge_time < T_CK_MIN - 0.001)
        violation($sformatf("clock period %.2f ns below tCK", $realtime - last_edge_time));
      if (cas_latency == 2 && $realtime - last_edge_time < T_CK_MIN_CL2 - 0.001)
        violation($sformatf("clock period %.2f ns below tCK at CAS latency 2",
                            $realtime - last_edge_time));
    end
    last_edge_time = $realtime;
    edge_count++;

    if (!powered && cke === 1'b1) begin
      powered    = 1'b1;
      power_time = $realtime;
    end

    if (powered && $realtime - input_change_time < T_SETUP - 0.001)
      violation("command or address setup time violated");

    command = CMD_INHIBIT;
    if (powered) command = decode();
    if (powered && cke !== 1'b1) begin
      violation("CKE low after power-up, power-down and self refresh are not modelled");
      command = CMD_INHIBIT;
    end
    if (powered && unknown(cs_n))
      violation("chip select unknown");
    if (command != CMD_INHIBIT && unknown({ras_n, cas_n, we_n}))
      violation($sformatf("command pins unknown (%b%b%b%b)", cs_n, ras_n, cas_n, we_n));
    if ((command == CMD_ACTIVE || command == CMD_MODE) && unknown({ba, a}))
      violation("bank or address unknown");
    if ((command == CMD_READ || command == CMD_WRITE) && unknown({ba, a[10:0]}))
      violation("bank or column unknown");
    if (command == CMD_PRECHARGE && (unknown(a[10]) || (!a[10] && unknown(ba))))
      violation("precharge bank unknown");

    // power-up pause
    if (command != CMD_INHIBIT && command != CMD_NOP) begin
      commands++;
      if ($realtime - power_time < T_POWER_UP - 0.001)
        violation("command before the power-up pause ended");
    end

    b      = int'(ba);
    column = a[9:0];

    // The device needs 8192 refreshes in 64 ms. A gap longer than nine
    // average intervals, eight refreshes postponed, is reported.
    if (refresh_check_from >= 0.0
        && $realtime - refresh_check_from > real'(REFRESH_POSTPONE + 1) * T_REFI) begin
      violation($sformatf("no AUTO REFRESH for %.1f us", ($realtime - refresh_check_from) / 1000.0));
      refresh_check_from = $realtime;
    end

    case (command)
      CMD_ACTIVE: begin
        check_common();
        if (!initialized) violation("ACTIVE before initialization");
        if (!bank_known[b] || bank_open[b]) violation("ACTIVE to a bank that is not idle");
        check_elapsed(precharge_time[b], T_RP, "tRP");
        check_elapsed(activate_time[b], T_RC, "tRC");
        check_elapsed(any_activate_time, T_RRD, "tRRD");
        bank_open[b]      = 1'b1;
        bank_known[b]     = 1'b1;
        bank_row[b]       = a;
        activate_time[b]  = $realtime;
        any_activate_time = $realtime;
      end

      CMD_READ, CMD_WRITE: begin
        check_common();
        if (!initialized) violation("READ or WRITE before initialization");
        if (!bank_open[b]) violation("READ or WRITE to a bank with no open row");
        check_elapsed(activate_time[b], T_RCD, "tRCD");
        if (command == CMD_READ) begin
          reads++;
          word = fetch({ba, bank_row[b], column});
          due = (edge_count + cas_latency) % SLOTS;
          slot_valid[due] = 1'b1;
          slot_data[due]  = word;
        end else begin
          writes++;
          // Read data presented at this edge or the last one still holds
          // the bus until tHZ after this edge.
          if (bus_busy[edge_count % SLOTS] || bus_busy[(edge_count + SLOTS - 1) % SLOTS])
            violation("WRITE while read data holds the bus");
          if ($realtime - data_change_time < T_SETUP - 0.001)
            violation("write data setup time violated");
          word = fetch({ba, bank_row[b], column});
          if (!dqm[0]) begin
            if (unknown(dq[7:0])) violation("write data bits 7:0 not driven");
            word[7:0] = dq[7:0];
          end
          if (!dqm[1]) begin
            if (unknown(dq[15:8])) violation("write data bits 15:8 not driven");
            word[15:8] = dq[15:8];
          end
          if (dqm != 2'b11) keep({ba, bank_row[b], column}, word);
          write_time[b] = $realtime;
          write_edge[b] = edge_count;
        end
        if (a[10]) violation("auto precharge is not modelled");
      end

      CMD_PRECHARGE: begin
        check_common();
        if (a[10]) begin
          for (int k = 0; k < BANKS; k++) close_bank(k);
          precharged_once = 1'b1;
        end else begin
          close_bank(b);
        end
      end

      CMD_REFRESH: begin
        check_common();
        if (!all_idle()) violation("AUTO REFRESH with a bank not idle or not yet precharged");
        for (int k = 0; k < BANKS; k++) check_elapsed(precharge_time[k], T_RP, "tRP before refresh");
        refreshes++;
        refresh_time = $realtime;
        if (!initialized) init_refreshes++;
        refresh_check_from = initialized ? $realtime : refresh_check_from;
      end

      CMD_MODE: begin
        check_common();
        if (!all_idle()) violation("LOAD MODE REGISTER with a bank not idle");
        for (int k = 0; k < BANKS; k++) check_elapsed(precharge_time[k], T_RP, "tRP before mode set");
        mode_set  = 1'b1;
        mode_sets++;
        mode_edge = edge_count;
        burst_length = (a[2:0] == 3'd0) ? 1 : (a[2:0] == 3'd1) ? 2 : (a[2:0] == 3'd2) ? 4
                     : (a[2:0] == 3'd3) ? 8 : 0;
        if (burst_length != 1)
          violation($sformatf("unsupported burst length code %0d, only 1 is modelled", a[2:0]));
        if (a[6:4] == 3'd2 || a[6:4] == 3'd3) cas_latency = int'(a[6:4]);
        else violation($sformatf("unsupported CAS latency code %0d", a[6:4]));
        if (a[8:7] != 2'b00) violation("operating mode is not standard");
        if (a[12:10] != 3'b000) violation("reserved mode bits set");
      end

      CMD_BURST_STOP: check_common();

      default: ;
    endcase

    // initialization done once the pause, a PRECHARGE ALL, the refreshes
    // and a mode register set have been seen
    if (!initialized && precharged_once && mode_set && init_refreshes >= INIT_REFRESHES) begin
      initialized        = 1'b1;
      refresh_check_from = $realtime;
    end

    // DQM reaches read data two clocks later
    dqm_history[edge_count % SLOTS] = dqm;

    // read data for the next edge starts after this one
    due = (edge_count + 1) % SLOTS;
    bus_busy[due] = 1'b0;
    if (slot_valid[due]) begin
      output_start[edge_count % 2]  = 1'b1;
      output_stop[edge_count % 2]   = 1'b0;
      output_enable[edge_count % 2] = ~dqm_history[(edge_count + SLOTS - 1) % SLOTS];
      output_word[edge_count % 2]   = slot_data[due];
      bus_busy[due]   = output_enable[edge_count % 2] != 2'b00;
      slot_valid[due] = 1'b0;
    end else begin
      output_start[edge_count % 2] = 1'b0;
      output_stop[edge_count % 2]  = 1'b1;
    end
    if (edge_count % 2 == 0) -> output_even;
    else                     -> output_odd;
  end

  // --------------------------------------------------------------------------
  // Read data timing
  // --------------------------------------------------------------------------
  // The word for the next edge appears tAC after this one and is held tOH
  // past the next. The delays run longer than a clock, so two processes take
  // alternate edges.
  initial
    if (T_HZ + BOARD_DELAY >= 2.0 * T_CK_MIN || T_LZ > T_OH || T_OH > T_AC || T_AC > T_HZ)
      $fatal(1, "%s: output timing parameters out of order", NAME);

  for (genvar parity = 0; parity < 2; parity++) begin : output_timing
    always begin
      logic        start;
      logic        stop;
      logic [1:0]  enable;
      logic [15:0] word;

      if (parity == 0) @(output_even);
      else             @(output_odd);
      start  = output_start[parity];
      stop   = output_stop[parity];
      enable = output_enable[parity];
      word   = output_word[parity];

      #(T_LZ + BOARD_DELAY);
      if (start) drive_enable = enable;
      #(T_OH - T_LZ);
      if (start || drive_enable != 2'b00) drive_value = 16'hxxxx;
      #(T_AC - T_OH);
      if (start) drive_value = word;
      #(T_HZ - T_AC);
      if (stop) drive_enable = 2'b00;
    end
  end

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------
  function automatic string summary();
    return $sformatf("%s: %0d commands, %0d reads, %0d writes, %0d refreshes, %0d violations",
                     NAME, commands, reads, writes, refreshes, violations);
  endfunction

endmodule
