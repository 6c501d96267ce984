// ============================================================================
// rate_report.svh : measurement window, figures and verdict
// ============================================================================

  // Targets of the requirement in MB/s
  localparam real TARGET_WRITE_MB = 300.0;
  localparam real TARGET_READ_MB  = 150.0;

  // ==========================================================================
  // Window edges
  // ==========================================================================
  typedef struct {
    real    time_ns;
    longint writes_sent;
    longint host_placed;
    longint moves_placed;
    longint pads_placed;
    longint seals;
    longint reads_sent;
    longint reads_returned;
    longint relocations_sent;
    longint victim_blocks;
    longint moves_retired;
    longint host_retired;
    longint mover_pages;
    longint mover_summaries;
    longint mover_fetches;
    real    mover_fetch_time;
    real    relocation_owed;
    int     written [MEMBER_COUNT];
    int     read    [MEMBER_COUNT];
  } snapshot_t;

  snapshot_t window_start;
  snapshot_t window_end;
  bit        window_done = 1'b0;

  function automatic snapshot_t take_snapshot();
    snapshot_t shot;
    shot.time_ns          = $realtime;
    shot.writes_sent      = writes_sent;
    shot.host_placed      = host_placed;
    shot.moves_placed     = moves_placed;
    shot.pads_placed      = pads_placed;
    shot.seals            = seals;
    shot.reads_sent       = reads_sent;
    shot.reads_returned   = reads_returned;
    shot.relocations_sent = relocations_sent;
    shot.victim_blocks    = victim_blocks;
    shot.moves_retired    = moves_retired;
    shot.host_retired     = host_retired;
    shot.mover_pages      = mover_pages;
    shot.mover_summaries  = mover_summaries;
    shot.mover_fetches    = mover_fetches;
    shot.mover_fetch_time = mover_fetch_time;
    shot.relocation_owed  = relocation_owed;
    shot.written          = sectors_written;
    shot.read             = sectors_read;
    return shot;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================
  localparam real READ_DRAIN_US = 3_000.0;

  task automatic run_traffic();
    real drain_deadline;
    phase      = "warm-up";
    traffic_on = 1'b1;
    fork
      writer();
      reader();
      if (relocate_us > 0.0) relocator();
      if (relocate_mb > 0.0) relocation_pacer();
    join_none

    // warm-up ends on a seal, once reads have run for a while
    wait (seals >= longint'(warmup_seals) && reads_on);
    while ($realtime - reads_started < read_settle_us * 1000.0) @(seals);
    @(seals);
    levels_mark();
    window_start = take_snapshot();
    write_lag_max    = 0.0;
    read_lag_max     = 0.0;
    window_open      = 1'b1;
    phase = "measure";
    note($sformatf("window opens at seal %0d", seals));

    wait (seals >= window_start.seals + longint'(measure_seals));
    window_end  = take_snapshot();
    levels_close();
    window_open = 1'b0;
    phase = "drain";
    note($sformatf("window closes at seal %0d", seals));

    // The read rate counts the reads issued in the window, so the traffic
    // runs on until every one of them is answered.
    drain_deadline = $realtime + READ_DRAIN_US * 1000.0;
    while (window_reads_back + read_errors < window_reads && $realtime < drain_deadline) #(1_000.0);
    if (window_reads_back + read_errors < window_reads)
      fail($sformatf("%0d of %0d reads of the window unanswered %0.0f us after it closed",
                     window_reads - window_reads_back, window_reads, READ_DRAIN_US));
    window_done = 1'b1;
    phase = "report";
    report();
    traffic_on = 1'b0;
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================
  // One machine-readable line per figure: RATE name value unit
  function automatic void figure(input string name, input real value, input string unit);
    $display("RATE %-28s %12.3f %s", name, value, unit);
  endfunction

  function automatic real mb_per_s(input longint blocks, input real span_ns);
    return real'(blocks) * BLOCK_BYTES * 1000.0 / span_ns;
  endfunction

  // Completed writes between the first and the last completion in the window
  function automatic real completion_rate(input real from_ns, input real to_ns, output int count);
    int first;
    int last;
    first = -1;
    last  = -1;
    count = 0;
    foreach (completion_time[i])
      if (completion_time[i] >= from_ns && completion_time[i] <= to_ns) begin
        if (first < 0) first = i;
        last = i;
        count++;
      end
    if (first < 0 || last == first) return -1.0;
    return mb_per_s(longint'(completion_tag[last] - completion_tag[first]), completion_time[last] - completion_time[first]);
  endfunction

  // Shortest and longest time between two seals in the window
  function automatic void seal_gaps(input real from_ns, input real to_ns, output real shortest, output real longest);
    shortest = 1.0e12;
    longest  = 0.0;
    for (int i = 1; i < seal_times.size(); i++)
      if (seal_times[i - 1] >= from_ns && seal_times[i] <= to_ns) begin
        if (seal_times[i] - seal_times[i - 1] < shortest) shortest = seal_times[i] - seal_times[i - 1];
        if (seal_times[i] - seal_times[i - 1] > longest)  longest  = seal_times[i] - seal_times[i - 1];
      end
    if (longest == 0.0) shortest = 0.0;
  endfunction

  task automatic report();
    real   span;
    real   placed_mb;
    real   moves_mb;
    real   sent_mb;
    real   read_mb_done;
    real   mover_read_mb;
    real   read_total_mb;
    longint fetches;
    real   completed_mb;
    int    completions;
    real   bus_data   [ARRAY];
    real   bus_held   [ARRAY];
    real   device     [ARRAY];
    real   occupied   [ARRAY];
    real   programming [ARRAY];
    real   wbuf_full  [ARRAY];
    real   sum [6];
    real   top [6];
    int    written;
    int    read;
    real   gap_min;
    real   gap_max;

    span         = window_end.time_ns - window_start.time_ns;
    placed_mb    = mb_per_s(window_end.host_placed - window_start.host_placed, span);
    moves_mb     = mb_per_s(window_end.moves_placed - window_start.moves_placed, span);
    sent_mb      = mb_per_s(window_end.writes_sent - window_start.writes_sent, span);
    read_mb_done = mb_per_s(window_reads_back, span);
    mover_read_mb = mb_per_s(window_end.mover_pages + window_end.mover_summaries -
                             window_start.mover_pages - window_start.mover_summaries, span);
    read_total_mb = read_mb_done + mover_read_mb;
    fetches       = window_end.mover_fetches - window_start.mover_fetches;
    completed_mb = completion_rate(window_start.time_ns, window_end.time_ns, completions);

    for (int k = 0; k < 6; k++) begin
      sum[k] = 0.0;
      top[k] = 0.0;
    end
    for (int m = 0; m < ARRAY; m++) begin
      written        = window_end.written[m] - window_start.written[m];
      read           = window_end.read[m] - window_start.read[m];
      bus_data[m]    = real'(written + read) * SECTOR_BYTES * 1000.0 / BUS_MB / span;
      device[m]      = (real'(written) * SECTOR_BYTES * 1000.0 / `RATE_EMMC_WRITE_MB +
                        real'(read) * SECTOR_BYTES * 1000.0 / `RATE_EMMC_READ_MB) / span;
      bus_held[m]    = level_mean(LEVEL_BUS + m, span);
      occupied[m]    = level_mean(LEVEL_DEVICE + m, span);
      programming[m] = level_mean(LEVEL_PROGRAM + m, span);
      wbuf_full[m]   = level_mean(LEVEL_WBUF + m, span);
      sum[0] += bus_data[m];  top[0] = (bus_data[m] > top[0]) ? bus_data[m] : top[0];
      sum[1] += bus_held[m];  top[1] = (bus_held[m] > top[1]) ? bus_held[m] : top[1];
      sum[2] += device[m];    top[2] = (device[m] > top[2]) ? device[m] : top[2];
      sum[3] += occupied[m];  top[3] = (occupied[m] > top[3]) ? occupied[m] : top[3];
      sum[4] += programming[m]; top[4] = (programming[m] > top[4]) ? programming[m] : top[4];
      sum[5] += wbuf_full[m]; top[5] = (wbuf_full[m] > top[5]) ? wbuf_full[m] : top[5];
    end

    // ------------------------------------------------------------------------
    // Machine-readable figures
    // ------------------------------------------------------------------------
    figure("window_us",              span / 1000.0, "us");
    figure("window_seals",           real'(window_end.seals - window_start.seals), "stripes");
    figure("write_offered",          write_mb, "MB/s");
    figure("write_sent",             sent_mb, "MB/s");
    figure("write_placed",           placed_mb, "MB/s");
    figure("relocation_placed",      moves_mb, "MB/s");
    figure("pad_placed",             mb_per_s(window_end.pads_placed - window_start.pads_placed, span), "MB/s");
    figure("write_into_stripes",     placed_mb + moves_mb, "MB/s");
    figure("write_completed",        completed_mb, "MB/s");
    figure("write_completions",      real'(completions), "WR_DONE");
    figure("write_lag_max",          write_lag_max / 1000.0, "us");
    figure("write_wait_share",       level_mean(LEVEL_WAITING, span), "");
    figure("read_offered",           read_mb, "MB/s");
    figure("read_returned",          read_mb_done, "MB/s");
    figure("read_issued",            mb_per_s(window_reads, span), "MB/s");
    figure("read_latency_mean",      read_latency_sum / 1000.0 / real'(window_reads_back > 0 ? window_reads_back : 1), "us");
    figure("read_latency_max",       read_latency_max / 1000.0, "us");
    figure("read_lag_max",           read_lag_max / 1000.0, "us");
    figure("relocation_offered",     relocate_mb, "MB/s");
    figure("relocation_named",       mb_per_s(window_end.victim_blocks - window_start.victim_blocks, span), "MB/s");
    figure("relocation_owed_growth", mb_per_s(longint'(window_end.relocation_owed - window_start.relocation_owed), span), "MB/s");
    figure("relocation_retired",     mb_per_s(window_end.moves_retired - window_start.moves_retired, span), "MB/s");
    figure("host_retired",           mb_per_s(window_end.host_retired - window_start.host_retired, span), "MB/s");
    figure("relocation_read",        mover_read_mb, "MB/s");
    figure("relocation_summary_read", mb_per_s(window_end.mover_summaries - window_start.mover_summaries, span), "MB/s");
    figure("relocation_fetch_latency_mean", fetches > 0 ? (window_end.mover_fetch_time - window_start.mover_fetch_time) / 1000.0 / real'(fetches) : 0.0, "us");
    figure("read_total",             read_total_mb, "MB/s");
    figure("victims_named_mean",     level_mean(LEVEL_VICTIMS, span), "of 4");
    figure("mover_fetching_mean",    level_mean(LEVEL_FETCHING, span), "of 8");
    figure("mover_staged_mean",      level_mean(LEVEL_STAGED, span), "of 8");
    figure("bus_data_mean",          sum[0] / ARRAY, "");
    figure("bus_data_max",           top[0], "");
    figure("bus_held_mean",          sum[1] / ARRAY, "");
    figure("bus_held_max",           top[1], "");
    figure("device_busy_mean",       sum[2] / ARRAY, "");
    figure("device_busy_max",        top[2], "");
    figure("device_occupied_mean",   sum[3] / ARRAY, "");
    figure("device_occupied_max",    top[3], "");
    figure("device_programming_mean", sum[4] / ARRAY, "");
    figure("wbuf_full_mean",         sum[5] / ARRAY, "");
    figure("wbuf_full_max",          top[5], "");
    figure("credits_mean",           level_mean(LEVEL_CREDITS, span), "of 4");
    figure("credits_peak",           peak_end[LEVEL_CREDITS], "of 4");
    figure("credits_all_share",      level_full_share(LEVEL_CREDITS, span), "");
    figure("rx_slots_mean",          level_mean(LEVEL_RX_SLOTS, span), "of 4");
    figure("rx_slots_peak",          peak_end[LEVEL_RX_SLOTS], "of 4");
    figure("rx_slots_all_share",     level_full_share(LEVEL_RX_SLOTS, span), "");
    figure("replay_kib_mean",        4.0 * level_mean(LEVEL_REPLAY, span), "KiB of 16");
    figure("replay_kib_peak",        4.0 * peak_end[LEVEL_REPLAY], "KiB of 16");
    figure("replay_all_share",       level_full_share(LEVEL_REPLAY, span), "");
    seal_gaps(window_start.time_ns, window_end.time_ns, gap_min, gap_max);
    figure("seal_gap_min",           gap_min / 1000.0, "us");
    figure("seal_gap_max",           gap_max / 1000.0, "us");
    figure("placer_wait_share",      level_mean(LEVEL_HOST_WAIT, span), "");
    figure("placer_room_wait_share", level_mean(LEVEL_ROOM_WAIT, span), "");
    figure("open_stripes_mean",      level_mean(LEVEL_OPEN, span), "of 3");
    figure("relocations_sent",       real'(window_end.relocations_sent - window_start.relocations_sent), "RELOCATE");
    for (int m = 0; m < ARRAY; m++)
      $display("RATE member %2d  bus_data %5.3f  bus_held %5.3f  device_busy %5.3f  occupied %5.3f  programming %5.3f  wbuf_full %5.3f  sectors %0d/%0d",
               m, bus_data[m], bus_held[m], device[m], occupied[m], programming[m], wbuf_full[m],
               window_end.written[m] - window_start.written[m], window_end.read[m] - window_start.read[m]);
    foreach (relocation_status[code])
      $display("RATE reloc_done_status 0x%02h %0d", code, relocation_status[code]);

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    $display("");
    $display("  Figure                         Measured      Target");
    $display("  -----------------------------  ------------  -----------------------");
    $display("  Writes into stripes            %7.1f MB/s  %5.1f MB/s", placed_mb + moves_mb, TARGET_WRITE_MB);
    $display("    of which relocation          %7.1f MB/s", moves_mb);
    $display("  Writes completed               %7.1f MB/s  %5.1f MB/s", completed_mb, TARGET_WRITE_MB);
    $display("  Relocation named, retired      %7.1f %5.1f  %5.1f MB/s offered", mb_per_s(window_end.victim_blocks - window_start.victim_blocks, span),
             mb_per_s(window_end.moves_retired - window_start.moves_retired, span), relocate_mb);
    $display("  Reads, host and mover          %7.1f %5.1f", read_mb_done, mover_read_mb);
    $display("  Reads returned in all          %7.1f MB/s  %5.1f MB/s", read_total_mb, TARGET_READ_MB);
    $display("  Member bus data (mean, max)    %5.1f%% %5.1f%%  43%% data", 100.0 * sum[0] / ARRAY, 100.0 * top[0]);
    $display("  Member bus held (mean, max)    %5.1f%% %5.1f%%  ", 100.0 * sum[1] / ARRAY, 100.0 * top[1]);
    $display("  Device busy (mean, max)        %5.1f%% %5.1f%%  84%% busy", 100.0 * sum[2] / ARRAY, 100.0 * top[2]);
    $display("  Device occupied (mean, max)    %5.1f%% %5.1f%%  88.8%% occupancy", 100.0 * sum[3] / ARRAY, 100.0 * top[3]);
    $display("  Write credits held (mean, pk)  %5.2f  %3.0f    of 4", level_mean(LEVEL_CREDITS, span), peak_end[LEVEL_CREDITS]);
    $display("  Receive slots (mean, peak)     %5.2f  %3.0f    of 4", level_mean(LEVEL_RX_SLOTS, span), peak_end[LEVEL_RX_SLOTS]);
    $display("  Replay payload (mean, peak)    %5.1f  %3.0f    of 16 KiB", 4.0 * level_mean(LEVEL_REPLAY, span),
             4.0 * peak_end[LEVEL_REPLAY]);
    $display("  Placer waiting for a member    %5.1f%%        (%4.1f%% with a member free)",
             100.0 * level_mean(LEVEL_HOST_WAIT, span), 100.0 * level_mean(LEVEL_ROOM_WAIT, span));
    $display("  Open stripes taking host data  %5.2f         of 3", level_mean(LEVEL_OPEN, span));
    $display("  Seal spacing (min, max)        %5.0f  %5.0f  us", gap_min / 1000.0, gap_max / 1000.0);
    $display("  Window                         %7.0f us, %0d seals", span / 1000.0, window_end.seals - window_start.seals);
    $display("");

    if (completed_mb < 0.0) fail("fewer than two write completions in the window");
    if (placed_mb + moves_mb < (1.0 - TOLERANCE) * TARGET_WRITE_MB)
      fail($sformatf("writes into stripes %0.1f MB/s, below %0.0f MB/s", placed_mb + moves_mb, TARGET_WRITE_MB));
    // Relocation reads count toward the read rate, as in the requirement
    if (read_total_mb < (1.0 - TOLERANCE) * TARGET_READ_MB)
      fail($sformatf("reads %0.1f MB/s, below %0.0f MB/s", read_total_mb, TARGET_READ_MB));
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================
  task automatic finish_run();
    if (peer.violations != 0) fail($sformatf("the link peer saw %0d protocol violations", peer.violations));
    if (sum_of(device_faults) != 0) fail($sformatf("the eMMC models saw %0d faults", sum_of(device_faults)));
    if (sdram_low.violations + sdram_high.violations != 0)
      fail($sformatf("the SDRAM models saw %0d violations", sdram_low.violations + sdram_high.violations));
    if (dut.core.internal_error) fail("the core reports an internal error");
    peer.report();
    note($sformatf("%0d writes sent, %0d completed, %0d reads returned, %0d RD_ERR, %0d seals",
                   writes_sent, acked_upto, reads_returned, read_errors, seals));
    if (!window_done) fail("the measurement window did not close");
    if (errors == 0) $display("PASS rate");
    else             $display("FAIL rate: %s", first_error);
    tb_exit(errors == 0 ? 0 : 1);
  endtask
