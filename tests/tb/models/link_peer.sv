// ============================================================================
// link_peer.sv : host end of the link at the sled pins
// ============================================================================

`timescale 1ns/1ps

// Icarus has no task ports with unpacked dimensions, so a block travels there
// as a packed 512 x 64 vector. Indexing data[i] gives the same word in both.
`ifdef __ICARUS__
  `define LINK_PEER_BLOCK(name) logic [511:0][63:0] name
`else
  `define LINK_PEER_BLOCK(name) logic [63:0] name [512]
`endif

module link_peer #(
  parameter real          PPM            = 0.0,
  parameter real          DRIFT_PPM      = 0.0,
  parameter real          DRIFT_PERIOD   = 200_000.0,
  parameter logic [127:0] LANE_SKEW_PS   = '0,
  parameter int           JITTER_PS      = 0,
  parameter real          TURNAROUND     = 500.0,
  parameter real          REPLAY_TIMEOUT = 50_000.0,
  parameter real          LOST_TIME      = 1_000.0,
  parameter real          START_DELAY    = 100.0,
  parameter string        NAME           = "link_peer"
) (
  output logic       link_rx_clk,
  output logic [7:0] link_rx_data,
  input  logic       link_tx_clk,
  input  logic [7:0] link_tx_data
);

  import raid_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real BIT_TIME         = 1000.0 / 600.0;
  localparam int  RING             = 64;
  localparam int  HISTORY          = 128;
  localparam int  REPLAY_SLOTS     = 64;
  localparam int  MAX_WORDS        = 1029;
  localparam int  WRITE_CAPACITY   = 4;
  localparam int  COMMAND_CAPACITY = 16;
  localparam int  CLOSE_SETS       = 8;
  localparam int  TS2_SETS         = 8;
  localparam int  ALIGN_WORDS      = 32;
  localparam int  BAD_SETS         = 4;
  localparam int  MAX_SKEW_EDGES   = 28;

  localparam logic [31:0] TS1_MARKER = 32'hFFFF_FFFF;
  localparam logic [31:0] TS2_MARKER = 32'h0000_0000;
  localparam logic [31:0] FILL_ODD   = 32'hAAAA_AAAA;
  localparam logic [31:0] FILL_EVEN  = 32'h5555_5555;
  localparam logic [31:0] IDLE       = 32'h0000_0000;

  localparam logic [7:0] START_TRANSACTION = 8'hFB;
  localparam logic [7:0] START_CONTROL     = 8'hFC;

  // Lane bits oldest first: fill 0xA, marker nibble, fill 0xA
  localparam logic [11:0] MARKER_TS1 = 12'b0101_1111_0101;
  localparam logic [11:0] MARKER_TS2 = 12'b0101_0000_0101;

  localparam int TX_TRAIN = 0;
  localparam int TX_CLOSE = 1;
  localparam int TX_UP    = 2;

  localparam int RX_SEARCH = 0;
  localparam int RX_CHECK  = 1;
  localparam int RX_TRAIN  = 2;
  localparam int RX_UP     = 3;

  localparam int FRAME_IDLE   = 0;
  localparam int FRAME_HUNT   = 1;
  localparam int FRAME_PACKET = 2;

  // ==========================================================================
  // Status
  // ==========================================================================
  logic        link_up          = 1'b0;
  int          link_ups         = 0;
  int          clock_losses     = 0;
  int          crc_errors       = 0;
  int          header_errors    = 0;
  int          naks_sent        = 0;
  int          naks_received    = 0;
  int          replays          = 0;
  int          timer_replays    = 0;
  int          replayed_packets = 0;
  int          duplicates       = 0;
  int          violations       = 0;
  int          packets_sent     = 0;
  int          packets_received = 0;
  int          credits_received = 0;
  int          credit_waits     = 0;
  realtime     credit_gap_max   = 0.0;
  realtime     credit_gap_at    = 0.0;
  realtime     ack_latency_max  = 0.0;
  logic [31:0] completed_tag    = '0;
  event        completed_changed;

  // Sessions: the peer's own, the sled session its link state belongs to,
  // and the two numbers seen in the sled's last training set
  logic [7:0]  session          = 8'd1;
  logic [7:0]  peer_session     = 8'd0;
  logic [7:0]  seen_session     = 8'd0;
  logic [7:0]  seen_echo        = 8'd0;
  logic [7:0]  set_session      = 8'd0;
  logic [7:0]  set_echo         = 8'd0;
  int          session_restarts = 0;
  int          session_events   = 0;
  int          dropped_packets  = 0;
  logic        session_rule     = 1'b1;

  // Received blocks and messages
  int unsigned        read_tags    [$];
  int unsigned        read_blocks  [$];
  logic [511:0][63:0] read_data    [$];
  int                 read_count   = 0;
  int unsigned        error_tags   [$];
  logic [31:0]        error_status [$];
  int                 error_count  = 0;
  logic [31:0]        event_codes  [$];
  logic [31:0]        event_values [$];
  int                 event_count  = 0;
  logic [31:0]        relocation_results [$];
  int                 relocation_count   = 0;
  realtime            relocation_times   [$];

  // ==========================================================================
  // Settings and error injection
  // ==========================================================================
  int      skew_ps [8];
  int      jitter_ps              = JITTER_PS;
  realtime turnaround             = TURNAROUND;
  int      corrupt_count          = 0;
  int      drop_count             = 0;
  logic    cut_pending            = 1'b0;
  int      corrupt_received_count = 0;
  logic    raw_back_to_back       = 1'b0;
  int      drop_received_count    = 0;
  logic    stop_request           = 1'b0;
  realtime stop_duration          = 0.0;
  logic    bad_polynomial         = 1'b0;

  initial begin
    for (int lane = 0; lane < 8; lane++) skew_ps[lane] = int'(LANE_SKEW_PS[16*lane +: 16]);
    bad_polynomial = $test$plusargs("link_peer_bad_crc") != 0;
    if ($test$plusargs("link_peer_no_session")) begin
      session_rule = 1'b0;
      $display("%s: session rule switched off (+link_peer_no_session)", NAME);
    end
    if (bad_polynomial) $display("%s: CRC-32C polynomial in use (+link_peer_bad_crc)", NAME);
  end

  task automatic violation(input string text);
    violations++;
    $error("%s: protocol violation at %0t: %s", NAME, $realtime, text);
  endtask

  // ==========================================================================
  // CRC
  // ==========================================================================
  // The bad-input plusarg swaps in the Castagnoli polynomial on both sides of
  // the peer, so every packet it sends or checks disagrees with the sled.
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value;
    if (!bad_polynomial) return crc32_word(crc, word);
    value = crc;
    for (int i = 0; i < 32; i++)
      value = (value >> 1) ^ ((value[0] ^ word[i]) ? 32'h82F6_3B78 : 32'h0);
    return value;
  endfunction

  // ==========================================================================
  // Transmit clock and lanes
  // ==========================================================================
  // Bit k starts at bit_start[k]. Lane l changes at its start plus the lane's
  // skew and the forwarded clock at its middle, so every edge sits in the
  // centre of the eye of a lane without skew. Every data edge also moves by
  // up to JITTER_PS either way. The cell models sample ideally, so without
  // jitter a receiver sweep finds no edge of the eye.
  realtime    bit_start [RING];
  logic [8:0] bit_value [RING];
  longint     bits_made = 0;

  logic [7:0] lane_level   = '0;
  logic       clock_level  = 1'b0;
  logic       lanes_direct = 1'b1;

  assign link_rx_data = lane_level;
  assign link_rx_clk  = clock_level;

  function automatic real bit_period(input real now);
    real position;
    real wander;
    position = now / DRIFT_PERIOD - $floor(now / DRIFT_PERIOD);
    wander   = (position < 0.5) ? 4.0 * position - 1.0 : 3.0 - 4.0 * position;
    return BIT_TIME / (1.0 + (PPM + DRIFT_PPM * wander) * 1.0e-6);
  endfunction

  function automatic logic skew_free();
    if (jitter_ps != 0) return 1'b0;
    for (int lane = 0; lane < 8; lane++) if (skew_ps[lane] != 0) return 1'b0;
    return 1'b1;
  endfunction

  // The bit clock drives the lanes itself while no lane has skew or jitter,
  // and the forwarded clock always. A process per lane would wake nine
  // times per bit and slows a full-sled simulation by a large factor.
  initial begin : bit_clock
    realtime     next_time;
    realtime     middle;
    logic [31:0] word;
    int          position;
    int          slot;
    word      = IDLE;
    next_time = START_DELAY;
    forever begin
      if (next_time > $realtime) #(next_time - $realtime);
      position = int'(bits_made % 4);
      slot     = int'(bits_made % RING);

      // The clock stops low, after the last bit of a word
      if (position == 0) begin
        if (stop_request) begin
          #(stop_duration);
          stop_request = 1'b0;
          next_time    = $realtime;
        end
        produce_word(word);
      end

      bit_start[slot] = next_time;
      for (int lane = 0; lane < 8; lane++) bit_value[slot][lane] = word[4*lane + position];
      bit_value[slot][8] = (position % 2 == 0);
      lanes_direct = skew_free();
      if (lanes_direct)
        for (int lane = 0; lane < 8; lane++) lane_level[lane] = word[4*lane + position];
      bits_made++;

      middle    = next_time + BIT_TIME / 2.0;
      next_time = next_time + bit_period(next_time);
      if (middle > $realtime) #(middle - $realtime);
      clock_level = (position % 2 == 0);
    end
  end

  // Lanes with skew or jitter, each from the bit it is given on
  for (genvar lane = 0; lane < 8; lane++) begin : lane_driver
    longint  next_bit = 0;
    realtime target;

    initial forever begin
      wait (!lanes_direct);
      next_bit = bits_made - 1;
      while (!lanes_direct) begin
        while (bits_made <= next_bit) @(bits_made);
        target = bit_start[next_bit % RING] + real'(skew_ps[lane]) / 1000.0 +
                 real'(int'($urandom_range(2 * jitter_ps)) - jitter_ps) / 1000.0;
        if (target > $realtime) #(target - $realtime);
        lane_level[lane] = bit_value[next_bit % RING][lane];
        next_bit++;
      end
    end
  end

  // ==========================================================================
  // Link state
  // ==========================================================================
  int          tx_state   = TX_TRAIN;
  int          tx_phase   = 0;
  logic        tx_ts2     = 1'b0;
  int          close_sets = 0;
  int          idle_owed  = 0;
  logic        ever_up    = 1'b0;

  // packet on the wire, and its replay slot or -1
  logic [31:0] current [MAX_WORDS];
  int          current_length  = 0;
  int          current_index   = 0;
  logic        current_corrupt = 1'b0;
  int          current_cut     = -1;
  int          current_slot    = -1;

  // replay buffer, slot = sequence number mod 64
  logic [31:0] replay_store   [REPLAY_SLOTS][MAX_WORDS];
  int          replay_length  [REPLAY_SLOTS];
  realtime     sent_end       [REPLAY_SLOTS];
  logic        resent         [REPLAY_SLOTS];
  logic [11:0] next_seq       = '0;
  logic [11:0] oldest_seq     = '0;
  logic [11:0] replay_seq     = '0;
  logic        replay_active  = 1'b0;
  logic        replay_request = 1'b0;
  realtime     progress_time  = 0.0;
  logic        nak_named      = 1'b0;
  logic [11:0] last_nak       = '0;

  // receive sequence state
  logic [11:0] expected_seq = '0;
  logic        ack_pending  = 1'b0;
  realtime     ack_time     = 0.0;
  logic        nak_pending  = 1'b0;
  logic        nak_sent     = 1'b0;
  logic        loss_seen    = 1'b0;

  // credits, with the limits applied a turnaround after their CREDIT
  logic [7:0]  write_limit    = 8'(WRITE_CAPACITY);
  logic [7:0]  command_limit  = 8'(COMMAND_CAPACITY);
  logic [7:0]  writes_sent    = '0;
  logic [7:0]  commands_sent  = '0;
  logic        credit_blocked = 1'b0;
  realtime     credit_times   [$];
  logic [15:0] credit_values  [$];
  realtime     last_credit    = -1.0;
  logic [15:0] last_limits    = {8'(WRITE_CAPACITY), 8'(COMMAND_CAPACITY)};

  // new packets from the tasks
  logic [7:0]         pending_type [$];
  logic [31:0]        pending_tag  [$];
  logic [31:0]        pending_arg  [$];
  logic [511:0][63:0] pending_data [$];
  int                 pending_id   [$];
  int                 pending_made  = 0;
  int                 pending_taken = 0;
  logic               taken_ring   [1024];
  logic               kinds_pass    = 1'b0;

  // lanes and training
  logic [7:0]  sample_history [HISTORY];
  logic [11:0] lane_recent    [8];
  longint      marker_edge    [8];
  logic [7:0]  marker_found   = '0;
  int          lane_delay     [8];
  longint      edge_count     = 0;
  longint      word_edge      = 0;
  realtime     last_edge      = 0.0;
  logic        rx_clock_lost  = 1'b1;

  int          rx_state    = RX_SEARCH;
  int          rx_phase    = 0;
  logic        rx_aligned  = 1'b0;
  logic        rx_link_up  = 1'b0;
  int          good_words  = 0;
  logic        set_good    = 1'b0;
  logic        set_ts2     = 1'b0;
  int          ts2_sets    = 0;
  int          bad_sets    = 0;
  logic        in_training = 1'b0;
  int          fill_run    = 0;

  // framing
  int          frame_state   = FRAME_IDLE;
  int          hunt_idles    = 0;
  logic [31:0] packet_words [MAX_WORDS];
  int          packet_length = 0;
  int          packet_index  = 0;

  // requests waiting for an answer
  int unsigned reads_outstanding [$];
  logic        register_busy           = 1'b0;
  logic        register_waiting        = 1'b0;
  logic [15:0] register_address        = '0;
  logic [31:0] register_value          = '0;
  logic        flush_busy              = 1'b0;
  logic        flush_waiting           = 1'b0;
  logic [31:0] flush_value             = '0;
  logic [7:0]  flush_status            = '0;
  // Flushes sent without waiting, answered in order
  int          flushes_sent            = 0;
  logic [31:0] flush_answer_values   [$];
  logic [7:0]  flush_answer_statuses [$];
  realtime     flush_answer_times    [$];
  int          relocations_outstanding = 0;

  // scripted packets, sent as given and never replayed
  logic [7:0]         raw_type    [$];
  logic [11:0]        raw_seq     [$];
  logic [31:0]        raw_tag     [$];
  logic [31:0]        raw_arg     [$];
  logic [511:0][63:0] raw_data    [$];
  logic [1:0]         raw_fault   [$];
  int                 raw_made    = 0;
  int                 raw_taken   = 0;
  logic               raw_gap     = 1'b0;

  // received link control, kept while control_log is set
  logic               control_log = 1'b0;
  logic               silent      = 1'b0;
  logic [11:0]        ack_log     [$];
  logic [11:0]        nak_log     [$];
  logic [15:0]        credit_log  [$];

  function automatic logic [11:0] outstanding();
    return 12'(next_seq - oldest_seq);
  endfunction

  // ==========================================================================
  // Packet assembly
  // ==========================================================================
  // Fills current with a whole transaction packet
  task automatic assemble(input logic [7:0] kind, input logic [11:0] seq, input logic [31:0] tag,
                          input logic [31:0] argument, input logic [511:0][63:0] data);
    int          payload;
    logic [63:0] element;
    logic [31:0] crc;
    payload = (kind == PKT_WRITE) ? 1024 : 0;
    current[0] = {START_TRANSACTION, kind, 16'(payload)};
    current[1] = {seq, 20'h0};
    current[2] = tag;
    current[3] = argument;
    for (int i = 0; i < payload / 2; i++) begin
      element = data[i];
      current[4 + 2*i] = element[31:0];
      current[5 + 2*i] = element[63:32];
    end
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 4 + payload; i++) crc = crc_step(crc, current[i]);
    current[4 + payload] = ~crc;
    current_length  = 5 + payload;
    current_index   = 0;
    current_corrupt = 1'b0;
    current_cut     = -1;
    current_slot    = -1;
  endtask

  task automatic build_transaction(input int slot, input logic [7:0] kind, input logic [11:0] seq,
                                   input logic [31:0] tag, input logic [31:0] argument,
                                   input logic [511:0][63:0] data);
    assemble(kind, seq, tag, argument, data);
    for (int i = 0; i < current_length; i++) replay_store[slot][i] = current[i];
    replay_length[slot] = current_length;
    current_length = 0;
  endtask

  task automatic start_control(input logic [7:0] kind, input logic [31:0] tag);
    logic [31:0] crc;
    current[0] = {START_CONTROL, kind, 16'h0};
    current[1] = '0;
    current[2] = tag;
    current[3] = '0;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 4; i++) crc = crc_step(crc, current[i]);
    current[4]      = ~crc;
    current_length  = 5;
    current_index   = 0;
    current_corrupt = 1'b0;
    current_cut     = -1;
    current_slot    = -1;
  endtask

  // Returns zero when the packet is dropped on the wire
  function automatic logic start_transaction(input int slot);
    current_slot = slot;
    if (drop_count > 0) begin
      drop_count--;
      resent[slot] = 1'b1;
      current_slot = -1;
      return 1'b0;
    end
    for (int i = 0; i < replay_length[slot]; i++) current[i] = replay_store[slot][i];
    current_length  = replay_length[slot];
    current_index   = 0;
    current_corrupt = corrupt_count > 0;
    if (corrupt_count > 0) begin
      corrupt_count--;
      resent[slot] = 1'b1;
    end
    current_cut = -1;
    if (cut_pending && current_length > 5) begin
      cut_pending = 1'b0;
      current_cut = 4 + 512;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Transmit words
  // ==========================================================================
  function automatic logic [31:0] training_pattern(input int phase, input logic ts2);
    if (phase == 0) return ts2 ? TS2_MARKER : TS1_MARKER;
    return (phase % 2 == 1) ? FILL_ODD : FILL_EVEN;
  endfunction

  // Words 2 and 4 of a set carry the own session and the peer session, one
  // bit per lane as nibble 0xA (1) or 0x5 (0).
  function automatic logic [31:0] session_word(input logic [7:0] number);
    logic [31:0] word;
    for (int lane = 0; lane < 8; lane++) word[4*lane +: 4] = number[lane] ? 4'hA : 4'h5;
    return word;
  endfunction

  function automatic logic is_session_word(input logic [31:0] word);
    for (int lane = 0; lane < 8; lane++)
      if (word[4*lane +: 4] != 4'hA && word[4*lane +: 4] != 4'h5) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [7:0] session_number(input logic [31:0] word);
    logic [7:0] number;
    for (int lane = 0; lane < 8; lane++) number[lane] = word[4*lane + 3];
    return number;
  endfunction

  // The sled's link state must belong to this session and the peer's to the
  // sled's. If not, the peer drops everything unacknowledged and starts from
  // sequence number 0 with no credit. Requests that were sent are not sent
  // again, so the caller must recover them.
  task automatic compare_sessions();
    if (!session_rule) return;
    if (peer_session != 8'd0 && seen_session == peer_session && seen_echo == session) return;
    if (peer_session != 8'd0) session_events++;
    session_restarts++;
    dropped_packets += int'(outstanding());
    for (int i = 0; i < REPLAY_SLOTS; i++) resent[i] = 1'b1;
    next_seq       = '0;
    oldest_seq     = '0;
    replay_active  = 1'b0;
    replay_request = 1'b0;
    expected_seq   = '0;
    ack_pending    = 1'b0;
    nak_pending    = 1'b0;
    nak_sent       = 1'b0;
    nak_named      = 1'b0;
    write_limit    = '0;
    command_limit  = '0;
    writes_sent    = '0;
    commands_sent  = '0;
    last_limits    = '0;
    credit_times.delete();
    credit_values.delete();
  endtask

  task automatic enter_up();
    peer_session   = seen_session;
    tx_state       = TX_UP;
    link_up        = 1'b1;
    link_ups++;
    idle_owed      = 2;
    current_length = 0;
    current_index  = 0;
    progress_time  = $realtime;
    if (ever_up && !silent) begin
      ack_pending    = 1'b1;
      ack_time       = $realtime;
      replay_request = outstanding() != 0;
    end
    ever_up = 1'b1;
  endtask

  task automatic training_word(output logic [31:0] word);
    if (tx_phase == 0) tx_ts2 = (tx_state == TX_CLOSE) || rx_aligned;
    word = training_pattern(tx_phase, tx_ts2);
    if (tx_phase == 2) word = session_word(session);
    if (tx_phase == 4) word = session_word(peer_session);
    if (tx_phase == 15) begin
      tx_phase = 0;
      if (tx_state == TX_TRAIN && rx_link_up) begin
        tx_state   = TX_CLOSE;
        close_sets = 0;
      end else if (tx_state == TX_CLOSE) begin
        close_sets++;
        if (!rx_link_up)                  tx_state = TX_TRAIN;
        else if (close_sets == CLOSE_SETS) enter_up();
      end
    end else begin
      tx_phase++;
    end
  endtask

  task automatic packet_word(output logic [31:0] word);
    word = current[current_index];
    if (current_corrupt && current_index == current_length - 1) word = word ^ 32'h0000_0001;
    current_index++;
    if (current_index == current_length && current_slot >= 0) begin
      if (sent_end[current_slot] < 0.0) sent_end[current_slot] = $realtime;
      current_slot = -1;
    end
    if (current_index == current_cut) begin
      if (current_slot >= 0) resent[current_slot] = 1'b1;
      current_length = current_index;
      current_slot   = -1;
      idle_owed      = 4;
    end
  endtask

  function automatic logic credit_available(input logic [7:0] kind);
    logic [7:0] left;
    if (kind == PKT_WRITE) begin
      left = 8'(write_limit - writes_sent);
      return left != 0 && left <= 8'(WRITE_CAPACITY);
    end
    left = 8'(command_limit - commands_sent);
    return left != 0 && left <= 8'(COMMAND_CAPACITY);
  endfunction

  task automatic next_packet(output logic [31:0] word);
    int                 slot;
    int                 pick;
    logic [11:0]        seq;
    logic [1:0]         fault;
    logic [7:0]         kind;
    logic [31:0]        tag;
    logic [31:0]        argument;
    logic [511:0][63:0] data;
    forever begin
      if (idle_owed > 0) begin
        idle_owed--;
        word = IDLE;
        return;
      end

      // link control
      if (nak_pending) begin
        nak_pending = 1'b0;
        ack_pending = 1'b0;
        naks_sent++;
        start_control(PKT_NAK, {20'h0, 12'(expected_seq - 1'b1)});
        packet_word(word);
        return;
      end
      if (ack_pending && $realtime >= ack_time) begin
        ack_pending = 1'b0;
        start_control(PKT_ACK, {20'h0, 12'(expected_seq - 1'b1)});
        packet_word(word);
        return;
      end

      // scripted packets, each after two idle words so that a receiver
      // hunting after a bad packet finds the next one
      if (raw_taken < raw_made) begin
        if (!raw_gap && !raw_back_to_back) begin
          raw_gap   = 1'b1;
          idle_owed = 2;
          continue;
        end
        raw_gap  = 1'b0;
        kind     = raw_type.pop_front();
        seq      = raw_seq.pop_front();
        tag      = raw_tag.pop_front();
        argument = raw_arg.pop_front();
        data     = raw_data.pop_front();
        fault    = raw_fault.pop_front();
        raw_taken++;
        if (seq == next_seq) begin
          if (kind == PKT_WRITE) writes_sent++;
          else                   commands_sent++;
          next_seq++;
          oldest_seq = next_seq;
          packets_sent++;
        end
        if (fault == 2'd2) continue;
        assemble(kind, seq, tag, argument, data);
        if (fault == 2'd1) current[3] = current[3] ^ 32'h0000_0001;
        if (fault == 2'd3) current[1] = current[1] ^ 32'h0000_0001;
        packet_word(word);
        return;
      end

      // replay
      if (replay_request) begin
        replay_request = 1'b0;
        if (outstanding() != 0) begin
          replay_active = 1'b1;
          replay_seq    = oldest_seq;
          progress_time = $realtime;
          replays++;
          idle_owed     = 2;
        end
        continue;
      end
      if (replay_active) begin
        if (12'(replay_seq - oldest_seq) >= 12'h800) replay_seq = oldest_seq;
        if (replay_seq == next_seq) begin
          replay_active = 1'b0;
          continue;
        end
        slot = int'(replay_seq % REPLAY_SLOTS);
        replay_seq++;
        replayed_packets++;
        resent[slot] = 1'b1;
        if (!start_transaction(slot)) continue;
        packet_word(word);
        return;
      end

      // new packet, the oldest one with a credit when kinds may pass
      if (pending_taken < pending_made && !credit_available(pending_type[0]) && !credit_blocked) begin
        credit_blocked = 1'b1;
        credit_waits++;
      end
      pick = -1;
      if (pending_taken < pending_made && outstanding() < 12'(REPLAY_SLOTS))
        for (int i = 0; i < pending_type.size() && pick < 0 && (i == 0 || kinds_pass); i++)
          if (credit_available(pending_type[i])) pick = i;
      if (pick >= 0) begin
        kind     = pending_type[pick];
        tag      = pending_tag[pick];
        argument = pending_arg[pick];
        taken_ring[pending_id[pick] % 1024] = 1'b1;
        pending_type.delete(pick);
        pending_tag.delete(pick);
        pending_arg.delete(pick);
        pending_id.delete(pick);
        data     = '0;
        if (kind == PKT_WRITE) begin
          data = pending_data.pop_front();
          writes_sent++;
        end else begin
          commands_sent++;
        end
        slot = int'(next_seq % REPLAY_SLOTS);
        build_transaction(slot, kind, next_seq, tag, argument, data);
        resent[slot]   = 1'b0;
        sent_end[slot] = -1.0;
        credit_blocked = 1'b0;
        if (outstanding() == 0) progress_time = $realtime;
        next_seq++;
        pending_taken++;
        packets_sent++;
        if (!start_transaction(slot)) continue;
        packet_word(word);
        return;
      end

      word = IDLE;
      return;
    end
  endtask

  task automatic apply_credits();
    logic [15:0] value;
    while (credit_times.size() != 0 && credit_times[0] <= $realtime) begin
      void'(credit_times.pop_front());
      value         = credit_values.pop_front();
      write_limit   = value[15:8];
      command_limit = value[7:0];
    end
  endtask

  task automatic produce_word(output logic [31:0] word);
    apply_credits();
    if (tx_state == TX_UP && outstanding() != 0 && !replay_active && !replay_request &&
        $realtime - progress_time >= REPLAY_TIMEOUT) begin
      replay_request = 1'b1;
      timer_replays++;
    end

    if (tx_state != TX_UP)                   training_word(word);
    else if (current_index < current_length) packet_word(word);
    else                                     next_packet(word);
  endtask

  // ==========================================================================
  // Receive sampling and lane alignment
  // ==========================================================================
  task automatic search_markers();
    longint newest;
    longint oldest;
    logic   complete;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_recent[lane] == MARKER_TS1 || lane_recent[lane] == MARKER_TS2) begin
        marker_found[lane] = 1'b1;
        marker_edge[lane]  = edge_count - 7;
      end
    end

    complete = &marker_found;
    newest   = 0;
    oldest   = edge_count;
    for (int lane = 0; lane < 8; lane++) begin
      if (edge_count - marker_edge[lane] > 40) complete = 1'b0;
      if (marker_edge[lane] > newest) newest = marker_edge[lane];
      if (marker_edge[lane] < oldest) oldest = marker_edge[lane];
    end

    if (complete && newest - oldest <= MAX_SKEW_EDGES) begin
      for (int lane = 0; lane < 8; lane++) lane_delay[lane] = int'(newest - marker_edge[lane]);
      word_edge  = newest;
      rx_state   = RX_CHECK;
      rx_phase   = 1;
      good_words = 0;
    end
  endtask

  function automatic logic [31:0] assemble_word();
    logic [31:0] word;
    longint      index;
    for (int lane = 0; lane < 8; lane++) begin
      for (int j = 0; j < 4; j++) begin
        index = edge_count - 3 + j - lane_delay[lane];
        word[4*lane + j] = sample_history[index % HISTORY][lane];
      end
    end
    return word;
  endfunction

  always @(posedge link_tx_clk or negedge link_tx_clk) begin : sampler
    logic [7:0] sample;
    sample        = link_tx_data;
    last_edge     = $realtime;
    rx_clock_lost = 1'b0;
    sample_history[edge_count % HISTORY] = sample;
    for (int lane = 0; lane < 8; lane++) lane_recent[lane] = {lane_recent[lane][10:0], sample[lane]};
    if (rx_state == RX_SEARCH) search_markers();
    if (rx_state != RX_SEARCH && (edge_count - word_edge) % 4 == 3) receive_word(assemble_word());
    edge_count++;
  end

  // ==========================================================================
  // Lost clock and link down
  // ==========================================================================
  task automatic receiver_reset();
    rx_state     = RX_SEARCH;
    rx_aligned   = 1'b0;
    rx_link_up   = 1'b0;
    marker_found = '0;
    ts2_sets     = 0;
    bad_sets     = 0;
    fill_run     = 0;
    frame_state  = FRAME_IDLE;
    loss_seen    = 1'b1;
    nak_sent     = 1'b0;
    last_credit  = -1.0;
  endtask

  // A packet on the wire is abandoned, and a transaction packet among them
  // stays in the replay buffer for the replay after the retrain.
  task automatic link_down();
    for (int i = 0; i < REPLAY_SLOTS; i++) resent[i] = 1'b1;
    current_slot   = -1;
    tx_state       = TX_TRAIN;
    tx_phase       = 0;
    link_up        = 1'b0;
    current_length = 0;
    current_index  = 0;
    idle_owed      = 0;
    nak_pending    = 1'b0;
    nak_named      = 1'b0;
    replay_active  = 1'b0;
    replay_request = 1'b0;
  endtask

  initial forever begin
    #(LOST_TIME / 4.0);
    if (!rx_clock_lost && $realtime - last_edge > LOST_TIME) begin
      rx_clock_lost = 1'b1;
      clock_losses++;
      receiver_reset();
      link_down();
    end
  end

  // ==========================================================================
  // Receive training
  // ==========================================================================
  task automatic receive_word(input logic [31:0] word);
    logic expected;
    logic marker;
    marker   = (word == TS1_MARKER) || (word == TS2_MARKER);
    expected = (rx_phase == 0) ? marker : (word == training_pattern(rx_phase, 1'b0));
    if (rx_phase == 2 || rx_phase == 4) expected = is_session_word(word);

    case (rx_state)
      RX_CHECK: begin
        if (!expected) begin
          rx_state     = RX_SEARCH;
          marker_found = '0;
        end else begin
          good_words++;
          if (good_words == ALIGN_WORDS) begin
            rx_state   = RX_TRAIN;
            rx_aligned = 1'b1;
            ts2_sets   = 0;
            bad_sets   = 0;
            set_good   = 1'b0;
          end
        end
      end

      RX_TRAIN: begin
        if (rx_phase == 0) begin
          set_good = marker;
          set_ts2  = (word == TS2_MARKER);
        end else begin
          set_good = set_good && expected;
        end
        if (rx_phase == 2) set_session = session_number(word);
        if (rx_phase == 4) set_echo    = session_number(word);
        if (rx_phase == 15) begin
          if (set_good) begin
            seen_session = set_session;
            seen_echo    = set_echo;
            bad_sets = 0;
            ts2_sets = set_ts2 ? ts2_sets + 1 : 0;
            if (ts2_sets == TS2_SETS) begin
              compare_sessions();
              rx_link_up  = 1'b1;
              in_training = 1'b1;
              fill_run    = 0;
              frame_state = FRAME_HUNT;
              hunt_idles  = 0;
              rx_state    = RX_UP;
            end
          end else begin
            ts2_sets = 0;
            bad_sets++;
            if (bad_sets == BAD_SETS) receiver_reset();
          end
        end
      end

      RX_UP: begin
        // Training words are dropped up to the first word that breaks the
        // pattern, as the sled does.
        if (in_training && expected) begin
        end else begin
          in_training = 1'b0;
          frame_word(word);
        end

        // A sled that trains again without stopping its clock
        if (frame_state != FRAME_PACKET && !in_training) begin
          if (word == FILL_ODD || word == FILL_EVEN) fill_run++;
          else if (!marker)                          fill_run = 0;
          if (fill_run >= 24) begin
            receiver_reset();
            link_down();
          end
        end
      end

      default: ;
    endcase

    rx_phase = (rx_phase + 1) % 16;
  endtask

  // ==========================================================================
  // Receive framing
  // ==========================================================================
  // Start byte, a type that the start byte allows towards the host, and the
  // length of that type
  function automatic logic valid_start(input logic [31:0] word);
    if (word[31:24] == START_TRANSACTION) return to_host(word[23:16], int'(word[15:0]));
    if (word[31:24] == START_CONTROL)
      return word[15:0] == 16'd0 && (word[23:16] == PKT_ACK || word[23:16] == PKT_NAK || word[23:16] == PKT_CREDIT);
    return 1'b0;
  endfunction

  // A silent peer sends no ACK or NAK, as a host that does not acknowledge
  task automatic request_nak();
    if (!nak_sent && !silent) begin
      nak_pending = 1'b1;
      nak_sent    = 1'b1;
    end
  endtask

  task automatic due_ack();
    if (!ack_pending && !silent) begin
      ack_pending = 1'b1;
      ack_time    = $realtime + turnaround;
    end
  endtask

  // A CREDIT may be among the packets lost while hunting, so the interval
  // measurement starts again.
  task automatic start_hunt();
    frame_state = FRAME_HUNT;
    hunt_idles  = 0;
    loss_seen   = 1'b1;
    last_credit = -1.0;
  endtask

  task automatic begin_packet(input logic [31:0] word);
    packet_words[0] = word;
    packet_length   = 5 + int'(word[15:0]);
    packet_index    = 1;
    frame_state     = FRAME_PACKET;
  endtask

  task automatic frame_word(input logic [31:0] word);
    case (frame_state)
      FRAME_IDLE: begin
        if (word == IDLE) begin
        end else if (valid_start(word)) begin
          begin_packet(word);
        end else begin
          header_errors++;
          violation($sformatf("bad header word 0x%08h", word));
          request_nak();
          start_hunt();
        end
      end

      FRAME_HUNT: begin
        if (word == IDLE)                           hunt_idles++;
        else if (hunt_idles >= 2 && valid_start(word)) begin_packet(word);
        else                                         hunt_idles = 0;
      end

      default: begin
        packet_words[packet_index] = word;
        packet_index++;
        if (packet_index == packet_length) begin
          frame_state = FRAME_IDLE;
          finish_packet();
        end
      end
    endcase
  endtask

  task automatic finish_packet();
    logic [31:0] crc;
    logic        good;
    logic        transaction;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < packet_length - 1; i++) crc = crc_step(crc, packet_words[i]);
    good        = (~crc == packet_words[packet_length - 1]);
    transaction = (packet_words[0][31:24] == START_TRANSACTION);

    // injected loss on the wire from the sled
    if (good && transaction && drop_received_count > 0) begin
      drop_received_count--;
      loss_seen   = 1'b1;
      last_credit = -1.0;
      return;
    end
    if (good && transaction && corrupt_received_count > 0) begin
      corrupt_received_count--;
      good = 1'b0;
    end

    if (!good) begin
      crc_errors++;
      request_nak();
      start_hunt();
    end else if (transaction) begin
      receive_transaction();
    end else begin
      receive_control();
    end
  endtask

  // ==========================================================================
  // Received link control
  // ==========================================================================
  task automatic acknowledge(input logic [11:0] seq, input string kind);
    logic [11:0] released;
    int          slot;
    released = 12'(seq + 1'b1 - oldest_seq);
    if (released <= outstanding()) begin
      for (int i = 0; i < int'(released); i++) begin
        slot = int'(12'(oldest_seq + 12'(i)) % REPLAY_SLOTS);
        if (!resent[slot] && sent_end[slot] >= 0.0 && $realtime - sent_end[slot] > ack_latency_max)
          ack_latency_max = $realtime - sent_end[slot];
      end
      if (released != 0) begin
        oldest_seq    = oldest_seq + released;
        progress_time = $realtime;
        nak_named     = 1'b0;
      end
    end else if (12'(oldest_seq - 1'b1 - seq) >= 12'h800) begin
      violation($sformatf("%s names %0d, but the newest packet sent is %0d", kind, seq,
                          12'(next_seq - 1'b1)));
    end
  endtask

  task automatic receive_control();
    logic [7:0]  kind;
    logic [31:0] tag;
    logic [7:0]  write_left;
    logic [7:0]  command_left;
    kind = packet_words[0][23:16];
    tag  = packet_words[2];
    if (packet_words[1] != '0 || packet_words[3] != '0)
      violation($sformatf("link control 0x%02h with nonzero sequence or argument", kind));

    case (kind)
      PKT_ACK, PKT_NAK: begin
        if (tag[31:12] != '0) violation($sformatf("ACK or NAK tag 0x%08h has high bits", tag));
        acknowledge(tag[11:0], (kind == PKT_ACK) ? "ACK" : "NAK");
        if (control_log) begin
          if (kind == PKT_ACK) ack_log.push_back(tag[11:0]);
          else                 nak_log.push_back(tag[11:0]);
        end
        if (kind == PKT_NAK) begin
          naks_received++;
          if (nak_named && last_nak == tag[11:0])
            violation($sformatf("second NAK naming %0d for one gap", tag[11:0]));
          nak_named = 1'b1;
          last_nak  = tag[11:0];
          if (outstanding() != 0) replay_request = 1'b1;
        end
      end

      PKT_CREDIT: begin
        if (tag[31:16] != '0) violation($sformatf("CREDIT tag 0x%08h has high bits", tag));
        write_left   = 8'(tag[15:8] - writes_sent);
        command_left = 8'(tag[7:0] - commands_sent);
        if (write_left > 8'(WRITE_CAPACITY))
          violation($sformatf("CREDIT write limit %0d with %0d writes sent overdraws the receive buffer",
                              tag[15:8], writes_sent));
        if (command_left > 8'(COMMAND_CAPACITY))
          violation($sformatf("CREDIT command limit %0d with %0d commands sent overdraws the queue",
                              tag[7:0], commands_sent));
        if (8'(tag[15:8] - last_limits[15:8]) > 8'(WRITE_CAPACITY) ||
            8'(tag[7:0] - last_limits[7:0]) > 8'(COMMAND_CAPACITY))
          violation($sformatf("CREDIT 0x%04h lowers or jumps the limits 0x%04h", tag[15:0], last_limits));
        last_limits = tag[15:0];
        if (last_credit >= 0.0 && $realtime - last_credit > credit_gap_max) begin
          credit_gap_max = $realtime - last_credit;
          credit_gap_at  = $realtime;
        end
        last_credit = $realtime;
        credits_received++;
        if (control_log) credit_log.push_back(tag[15:0]);
        credit_times.push_back($realtime + turnaround);
        credit_values.push_back(tag[15:0]);
      end

      default: violation($sformatf("link control type 0x%02h", kind));
    endcase
  endtask

  // ==========================================================================
  // Received transactions
  // ==========================================================================
  function automatic logic to_host(input logic [7:0] kind, input int payload);
    case (kind)
      PKT_RD_DATA:                                   return payload == 1024;
      PKT_RD_ERR, PKT_WR_DONE, PKT_REG_DATA,
      PKT_FLUSH_DONE, PKT_EVENT, PKT_RELOC_DONE:     return payload == 0;
      default:                                       return 1'b0;
    endcase
  endfunction

  task automatic receive_transaction();
    logic [7:0]  kind;
    logic [11:0] seq;
    kind = packet_words[0][23:16];
    seq  = packet_words[1][31:20];

    if (!to_host(kind, int'(packet_words[0][15:0])) || packet_words[1][19:0] != '0) begin
      violation($sformatf("transaction header 0x%08h 0x%08h", packet_words[0], packet_words[1]));
      request_nak();
      start_hunt();
      return;
    end

    if (seq == expected_seq) begin
      expected_seq++;
      nak_sent    = 1'b0;
      nak_pending = 1'b0;
      loss_seen   = 1'b0;
      packets_received++;
      due_ack();
      deliver(kind);
    end else if (12'(expected_seq - seq) <= 12'h800) begin
      duplicates++;
      due_ack();
    end else begin
      if (!loss_seen) violation($sformatf("sequence %0d ahead of %0d with nothing lost", seq, expected_seq));
      loss_seen = 1'b1;
      request_nak();
    end
  endtask

  // ==========================================================================
  // Delivery
  // ==========================================================================
  function automatic logic take_read_tag(input int unsigned tag);
    for (int i = 0; i < reads_outstanding.size(); i++) begin
      if (reads_outstanding[i] == tag) begin
        reads_outstanding.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic deliver(input logic [7:0] kind);
    logic [31:0]        tag;
    logic [31:0]        argument;
    logic [511:0][63:0] data;
    tag      = packet_words[2];
    argument = packet_words[3];

    case (kind)
      PKT_RD_DATA: begin
        if (!take_read_tag(tag)) violation($sformatf("RD_DATA for tag %0d, which is not outstanding", tag));
        for (int i = 0; i < 512; i++) data[i] = {packet_words[5 + 2*i], packet_words[4 + 2*i]};
        read_tags.push_back(tag);
        read_blocks.push_back(argument);
        read_data.push_back(data);
        read_count++;
      end

      PKT_RD_ERR: begin
        if (!take_read_tag(tag)) violation($sformatf("RD_ERR for tag %0d, which is not outstanding", tag));
        error_tags.push_back(tag);
        error_status.push_back(argument);
        error_count++;
      end

      PKT_WR_DONE: begin
        if (tag != '0) violation("WR_DONE with a nonzero tag");
        if ($signed(argument - completed_tag) < 0)
          violation($sformatf("WR_DONE %0d after %0d", argument, completed_tag));
        if (argument != completed_tag) begin
          completed_tag = argument;
          -> completed_changed;
        end
      end

      PKT_REG_DATA: begin
        if (!register_waiting || tag != {16'h0, register_address}) begin
          violation($sformatf("REG_DATA for address 0x%08h unasked", tag));
        end else begin
          register_value   = argument;
          register_waiting = 1'b0;
        end
      end

      PKT_FLUSH_DONE: begin
        if (tag[31:8] != '0) violation($sformatf("FLUSH_DONE with tag %08h", tag));
        if (flushes_sent > 0) begin
          flushes_sent--;
          flush_answer_values.push_back(argument);
          flush_answer_statuses.push_back(tag[7:0]);
          flush_answer_times.push_back($realtime);
        end else if (!flush_waiting) begin
          violation("FLUSH_DONE without a flush");
        end else begin
          flush_value   = argument;
          flush_status  = tag[7:0];
          flush_waiting = 1'b0;
        end
      end

      PKT_EVENT: begin
        event_codes.push_back(tag);
        event_values.push_back(argument);
        event_count++;
      end

      default: begin
        if (relocations_outstanding == 0) violation("RELOC_DONE without a relocation");
        else                              relocations_outstanding--;
        relocation_results.push_back(argument);
        relocation_times.push_back($realtime);
        relocation_count++;
      end
    endcase
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================
  task automatic send_packet(input logic [7:0] kind, input logic [31:0] tag, input logic [31:0] argument,
                             input logic [511:0][63:0] data);
    int id;
    pending_type.push_back(kind);
    pending_tag.push_back(tag);
    pending_arg.push_back(argument);
    if (kind == PKT_WRITE) pending_data.push_back(data);
    id = pending_made;
    pending_id.push_back(id);
    taken_ring[id % 1024] = 1'b0;
    pending_made++;
    // One sensitivity for every caller: a wait on an expression with the
    // caller's own id would give each inlined call site its own trigger.
    while (!taken_ring[id % 1024]) @(pending_taken);
  endtask

`ifdef __ICARUS__
  task automatic write_block(input int unsigned block, input int unsigned tag,
                             input logic [511:0][63:0] data);
    send_packet(PKT_WRITE, tag, block, data);
  endtask
`else
  task automatic write_block(input int unsigned block, input int unsigned tag,
                             input logic [63:0] data [512]);
    logic [511:0][63:0] packed_data;
    for (int i = 0; i < 512; i++) packed_data[i] = data[i];
    send_packet(PKT_WRITE, tag, block, packed_data);
  endtask
`endif

  task automatic read_block(input int unsigned block, input int unsigned tag);
    reads_outstanding.push_back(tag);
    send_packet(PKT_READ, tag, block, '0);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    send_packet(PKT_REG_WR, {16'h0, address}, value, '0);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    while (register_busy) @(register_busy);
    register_busy    = 1'b1;
    register_address = address;
    register_waiting = 1'b1;
    send_packet(PKT_REG_RD, {16'h0, address}, '0, '0);
    wait (!register_waiting);
    value         = register_value;
    register_busy = 1'b0;
  endtask

  task automatic flush(output logic [31:0] completed);
    while (flush_busy) @(flush_busy);
    flush_busy    = 1'b1;
    flush_waiting = 1'b1;
    send_packet(PKT_FLUSH, '0, '0, '0);
    wait (!flush_waiting);
    completed  = flush_value;
    flush_busy = 1'b0;
  endtask

  // FLUSH_DONE carries its status in the tag word
  task automatic flush_with_status(output logic [31:0] completed, output logic [7:0] status);
    flush(completed);
    status = flush_status;
  endtask

  // A flush that does not wait for its answer. Its answer is queued, and
  // the caller must not mix it with flush() while one is outstanding.
  task automatic flush_send();
    flushes_sent++;
    send_packet(PKT_FLUSH, '0, '0, '0);
  endtask

  task automatic relocate(input logic [19:0] stripe);
    relocations_outstanding++;
    send_packet(PKT_RELOCATE, '0, {12'h0, stripe}, '0);
  endtask

  // Fault 0 sends the packet, 1 inverts argument bit 0 after the CRC, 2
  // loses it on the wire and 3 inverts bit 0 of header word 1, which must be
  // zero. The sequence number is used as given, and a number one past the
  // newest counts as a new packet for the credits. raw_back_to_back drops
  // the two idle words before each packet.
  task automatic send_raw(input logic [7:0] kind, input logic [11:0] seq, input logic [31:0] tag,
                          input logic [31:0] argument, input logic [511:0][63:0] data,
                          input logic [1:0] fault);
    int id;
    raw_type.push_back(kind);
    raw_seq.push_back(seq);
    raw_tag.push_back(tag);
    raw_arg.push_back(argument);
    raw_data.push_back(data);
    raw_fault.push_back(fault);
    id = raw_made;
    raw_made++;
    while (raw_taken <= id) @(raw_taken);
  endtask

  function automatic logic transmitter_idle();
    return current_index >= current_length && raw_taken == raw_made && pending_taken == pending_made &&
           outstanding() == 0;
  endfunction

  // ==========================================================================
  // Received records
  // ==========================================================================
`ifdef __ICARUS__
  task automatic get_read(output int unsigned tag, output int unsigned block,
                          output logic [511:0][63:0] data);
    while (read_count == 0) @(read_count);
    read_count--;
    tag   = read_tags.pop_front();
    block = read_blocks.pop_front();
    data  = read_data.pop_front();
  endtask
`else
  task automatic get_read(output int unsigned tag, output int unsigned block,
                          output logic [63:0] data [512]);
    logic [511:0][63:0] packed_data;
    while (read_count == 0) @(read_count);
    read_count--;
    tag         = read_tags.pop_front();
    block       = read_blocks.pop_front();
    packed_data = read_data.pop_front();
    for (int i = 0; i < 512; i++) data[i] = packed_data[i];
  endtask
`endif

  task automatic get_read_error(output int unsigned tag, output logic [31:0] status);
    while (error_count == 0) @(error_count);
    error_count--;
    tag    = error_tags.pop_front();
    status = error_status.pop_front();
  endtask

  task automatic get_event(output logic [31:0] code, output logic [31:0] value);
    while (event_count == 0) @(event_count);
    event_count--;
    code  = event_codes.pop_front();
    value = event_values.pop_front();
  endtask

  task automatic get_relocation(output logic [31:0] result);
    while (relocation_count == 0) @(relocation_count);
    relocation_count--;
    result = relocation_results.pop_front();
  endtask

  // ==========================================================================
  // Error injection
  // ==========================================================================
  // The counts apply to transaction packets on the wire, replays included.
  // A cut applies to the next packet with a payload. The set_turnaround time
  // delays both the peer's ACKs and its use of a received CREDIT.
  task automatic corrupt_next(input int count);
    corrupt_count += count;
  endtask

  task automatic drop_next(input int count);
    drop_count += count;
  endtask

  task automatic cut_next();
    cut_pending = 1'b1;
  endtask

  task automatic corrupt_received_next(input int count);
    corrupt_received_count += count;
  endtask

  task automatic drop_received_next(input int count);
    drop_received_count += count;
  endtask

  // Returns when the clock runs again
  task automatic stop_clock(input time duration);
    stop_duration = real'(duration);
    stop_request  = 1'b1;
    wait (!stop_request);
  endtask

  // A link reset of the peer's own: a new session number, no peer session,
  // and the forwarded clock stopped, so that both sides train again.
  task automatic new_session();
    session      = (session == 8'hFF) ? 8'd1 : session + 1'b1;
    peer_session = 8'd0;
    stop_clock(2000);
  endtask

  task automatic acknowledge_now();
    ack_pending = 1'b1;
    ack_time    = $realtime;
  endtask

  // Clears the sequence, replay and credit state, as a link reset does at
  // the sled. Requests not yet sent stay queued.
  task automatic link_reset();
    next_seq       = '0;
    oldest_seq     = '0;
    replay_active  = 1'b0;
    replay_request = 1'b0;
    expected_seq   = '0;
    ack_pending    = 1'b0;
    nak_pending    = 1'b0;
    nak_sent       = 1'b0;
    nak_named      = 1'b0;
    write_limit    = 8'(WRITE_CAPACITY);
    command_limit  = 8'(COMMAND_CAPACITY);
    writes_sent    = '0;
    commands_sent  = '0;
    last_limits    = {8'(WRITE_CAPACITY), 8'(COMMAND_CAPACITY)};
    credit_times.delete();
    credit_values.delete();
    ever_up        = 1'b0;
    peer_session   = 8'd0;
  endtask

  // Lets a packet whose kind has a credit go ahead of an older one that
  // waits for a credit of the other kind, as a host with a queue per kind
  // does. Writes stay in order among themselves, and so do commands.
  task automatic set_kinds_pass(input logic on);
    kinds_pass = on;
  endtask

  task automatic set_turnaround(input time value);
    turnaround = real'(value);
  endtask

  task automatic report();
    $display("%s: link ups %0d, clock losses %0d, sent %0d, received %0d, duplicates %0d",
             NAME, link_ups, clock_losses, packets_sent, packets_received, duplicates);
    $display("%s: CRC errors %0d, header errors %0d, NAKs sent %0d, NAKs received %0d",
             NAME, crc_errors, header_errors, naks_sent, naks_received);
    $display("%s: replays %0d (timer %0d, packets %0d), credits %0d, credit waits %0d, violations %0d",
             NAME, replays, timer_replays, replayed_packets, credits_received, credit_waits, violations);
    $display("%s: session restarts %0d (events %0d), packets dropped by them %0d", NAME,
             session_restarts, session_events, dropped_packets);
    $display("%s: longest CREDIT interval %0.2f us (ending at %0.1f us), longest ACK latency %0.2f us",
             NAME, credit_gap_max / 1000.0, credit_gap_at / 1000.0, ack_latency_max / 1000.0);
  endtask

endmodule
