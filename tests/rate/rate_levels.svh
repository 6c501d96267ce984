// ============================================================================
// rate_levels.svh : time-weighted buffer levels and busy times
// ============================================================================

  // ==========================================================================
  // Level register
  // ==========================================================================
  // Every level keeps its integral over time since power-on and the time it
  // spent at its full value. The window takes a snapshot of both at its start
  // and end, and the peak is cleared at its start.
  localparam int LEVEL_CREDITS   = 0;
  localparam int LEVEL_RX_SLOTS  = 1;
  localparam int LEVEL_REPLAY    = 2;
  localparam int LEVEL_WAITING   = 3;
  localparam int LEVEL_HOST_WAIT = 4;
  localparam int LEVEL_OPEN      = 5;
  localparam int LEVEL_ROOM_WAIT = 6;
  localparam int LEVEL_VICTIMS   = 7;
  localparam int LEVEL_FETCHING  = 8;
  localparam int LEVEL_STAGED    = 9;
  localparam int LEVEL_BUS       = 10;
  localparam int LEVEL_DEVICE    = LEVEL_BUS + MEMBER_COUNT;
  localparam int LEVEL_PROGRAM   = LEVEL_DEVICE + MEMBER_COUNT;
  localparam int LEVEL_WBUF      = LEVEL_PROGRAM + MEMBER_COUNT;
  localparam int LEVELS          = LEVEL_WBUF + MEMBER_COUNT;

  real level_value [LEVELS];
  real level_full  [LEVELS];
  real level_since [LEVELS];
  real level_area  [LEVELS];
  real level_top   [LEVELS];
  real level_peak  [LEVELS];
  real area_start  [LEVELS];
  real top_start   [LEVELS];
  real area_end    [LEVELS];
  real top_end     [LEVELS];
  real peak_end    [LEVELS];

  initial
    for (int i = 0; i < LEVELS; i++) begin
      level_value[i] = 0.0;
      level_full[i]  = 1.0;
      level_since[i] = 0.0;
      level_area[i]  = 0.0;
      level_top[i]   = 0.0;
      level_peak[i]  = 0.0;
      area_start[i]  = 0.0;
      top_start[i]   = 0.0;
    end

  initial begin
    level_full[LEVEL_CREDITS]  = 4.0;
    level_full[LEVEL_RX_SLOTS] = 4.0;
    level_full[LEVEL_REPLAY]   = 4.0;
    level_full[LEVEL_OPEN]     = 3.0;
    level_full[LEVEL_VICTIMS]  = 4.0;
    level_full[LEVEL_FETCHING] = 8.0;
    level_full[LEVEL_STAGED]   = 8.0;
  end

  function automatic void level_set(input int index, input real value);
    real span;
    span = $realtime - level_since[index];
    level_area[index] += level_value[index] * span;
    if (level_value[index] >= level_full[index]) level_top[index] += span;
    level_since[index] = $realtime;
    level_value[index] = value;
    if (value > level_peak[index]) level_peak[index] = value;
  endfunction

  function automatic void levels_mark();
    for (int i = 0; i < LEVELS; i++) begin
      level_set(i, level_value[i]);
      area_start[i] = level_area[i];
      top_start[i]  = level_top[i];
      level_peak[i] = level_value[i];
    end
  endfunction

  function automatic void levels_close();
    for (int i = 0; i < LEVELS; i++) begin
      level_set(i, level_value[i]);
      area_end[i] = level_area[i];
      top_end[i]  = level_top[i];
      peak_end[i] = level_peak[i];
    end
  endfunction

  // Mean and share of time at full between the mark and the close
  function automatic real level_mean(input int index, input real span);
    return (area_end[index] - area_start[index]) / span;
  endfunction

  function automatic real level_full_share(input int index, input real span);
    return (top_end[index] - top_start[index]) / span;
  endfunction

  function automatic int ones(input logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  // ==========================================================================
  // Link levels
  // ==========================================================================
  // Write credits held by the peer's packets: sent and not yet given back by
  // a CREDIT that the peer has applied, so the turnaround counts.
  always @(peer.write_limit or peer.writes_sent)
    level_set(LEVEL_CREDITS, real'(4 - int'(8'(peer.write_limit - peer.writes_sent))));

  // Receive buffer slots accepted and not yet read out onto the write bus
  always @(dut.link_layer.framer.slot_held or dut.link_layer.framer.slot_reading)
    level_set(LEVEL_RX_SLOTS, real'(ones(dut.link_layer.framer.slot_held | dut.link_layer.framer.slot_reading)));

  // Replay payload slots of 4 KiB, from the block start until the transmit
  // side releases the acknowledged packet
  always @(dut.link_layer.core_port.payload_busy)
    level_set(LEVEL_REPLAY, real'(ones(dut.link_layer.core_port.payload_busy)));

  // ==========================================================================
  // Placer levels
  // ==========================================================================
  // A host block held by the placer with no member of an open stripe able
  // to take it, and the stripes open for host blocks
  always @(dut.core.placer.host_pending or dut.core.placer.host_go)
    level_set(LEVEL_HOST_WAIT, (dut.core.placer.host_pending && !dut.core.placer.host_go) ? 1.0 : 0.0);

  // The same wait while an array member has an empty, unclaimed write
  // buffer, which none of the open stripes has room for
  always @(dut.core.placer.host_pending or dut.core.placer.host_go or dut.core.placer.available)
    level_set(LEVEL_ROOM_WAIT, (dut.core.placer.host_pending && !dut.core.placer.host_go &&
                                |dut.core.placer.available[ARRAY-1:0]) ? 1.0 : 0.0);

  always @(dut.core.stripe_open or dut.core.stripe_host)
    level_set(LEVEL_OPEN, real'(ones({1'b0, dut.core.stripe_open & dut.core.stripe_host})));

  // ==========================================================================
  // Mover levels
  // ==========================================================================
  // Staging pages waiting for a member read, and those holding a page
  // for the placer, offered to it or being read by it
  localparam int MOVER_PAGES = 8;

  function automatic int mover_pages_in(input int wanted_low, input int wanted_high);
    int count;
    count = 0;
    for (int p = 0; p < MOVER_PAGES; p++)
      if (int'(dut.core.mover.page_state[p]) >= wanted_low && int'(dut.core.mover.page_state[p]) <= wanted_high)
        count++;
    return count;
  endfunction

  always @(posedge dut.clk_core) begin
    real fetching;
    real staged;
    fetching = real'(mover_pages_in(1, 1));
    staged   = real'(mover_pages_in(2, 4));
    if (fetching != level_value[LEVEL_FETCHING]) level_set(LEVEL_FETCHING, fetching);
    if (staged != level_value[LEVEL_STAGED])     level_set(LEVEL_STAGED, staged);
  end

  // ==========================================================================
  // Member levels
  // ==========================================================================
  // Bus held: the member's bus engine is out of its idle step, from the
  // first command of a page to the end of its last busy. Device occupied:
  // the model runs a job, from the command to the end of programming or of
  // the last block sent. Programming: the model's own busy after a token.
  // Write buffer full: a page is placed and not yet taken by the bus.
  for (genvar m = 0; m < MEMBER_COUNT; m++) begin : member_level
    always @(dut.member[m].controller.fabric.bus.idle)
      level_set(LEVEL_BUS + m, dut.member[m].controller.fabric.bus.idle ? 0.0 : 1.0);
    always @(member[m].device.bus_active)
      level_set(LEVEL_DEVICE + m, member[m].device.bus_active ? 1.0 : 0.0);
    always @(member[m].device.programming)
      level_set(LEVEL_PROGRAM + m, member[m].device.programming ? 1.0 : 0.0);
    always @(dut.member[m].controller.wbuf_empty)
      level_set(LEVEL_WBUF + m, dut.member[m].controller.wbuf_empty ? 0.0 : 1.0);
  end
