// ============================================================================
// summary_writer.sv : stripe summary page generator
// ============================================================================

module summary_writer
  import raid_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Start for one accumulator's newest sealed stripe
  input  logic        start,
  input  logic [1:0]  start_accumulator,
  output logic        ready,

  // Summary port of the commit engine
  output logic        summary_read,
  output logic [1:0]  summary_accumulator,
  output logic [5:0]  summary_slot,
  input  logic [31:0] summary_entry,
  input  stripe_t     summary_stripe,
  input  seq_t        summary_seq,
  input  seq_t        summary_horizon,
  input  logic [12:0] summary_mask,
  input  logic [1:0]  summary_kind,

  // Page words, one cycle after the request, in order from word 0
  input  logic        word_read,
  input  logic [8:0]  word_index,
  output logic [71:0] word_data
);

  // --------------------------------------------------------------------------
  // Entry fetch
  // --------------------------------------------------------------------------
  logic [31:0] entries [BLOCK_SLOTS];
  logic        fetching;
  logic [5:0]  fetch_slot;
  logic        entry_valid;
  logic [5:0]  entry_slot;
  logic [1:0]  priming;
  stripe_t     stripe;
  seq_t        seq;
  seq_t        horizon;
  logic [12:0] mask;
  logic [1:0]  kind;

  assign summary_read        = fetching && fetch_slot < 6'(BLOCK_SLOTS);
  assign summary_slot        = fetch_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetching            <= 1'b0;
      fetch_slot          <= '0;
      entry_valid         <= 1'b0;
      entry_slot          <= '0;
      priming             <= '0;
      ready               <= 1'b0;
      summary_accumulator <= '0;
      stripe              <= '0;
      seq                 <= '0;
      horizon             <= '0;
      mask                <= '0;
      kind                <= '0;
    end else begin
      entry_valid <= summary_read;
      entry_slot  <= fetch_slot;
      priming     <= {priming[0], 1'b0};
      if (priming[1]) ready <= 1'b1;
      if (start) begin
        fetching            <= 1'b1;
        fetch_slot          <= '0;
        priming             <= '0;
        ready               <= 1'b0;
        summary_accumulator <= start_accumulator;
      end else if (fetching) begin
        if (fetch_slot < 6'(BLOCK_SLOTS)) fetch_slot <= fetch_slot + 6'd1;
        else if (!entry_valid) begin
          fetching <= 1'b0;
          priming  <= 2'b01;
          stripe   <= summary_stripe;
          seq      <= summary_seq;
          horizon  <= summary_horizon;
          mask     <= summary_mask;
          kind     <= summary_kind;
        end
      end
      if (entry_valid) entries[entry_slot] <= summary_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Word pipeline
  // --------------------------------------------------------------------------
  // Words are formed two reads ahead from a local count, because word_index
  // comes straight from the placer's counter and would otherwise sit in
  // front of the entry multiplexer and the CRC. The two priming steps after
  // the fetch fill the pipeline before ready rises.
  logic [9:0]  form_index;
  logic [63:0] word_ahead;
  logic [63:0] word_next;
  logic [7:0]  check_next;
  logic        advance;
  logic [5:0]  low_entry;
  logic [63:0] formed;

  assign advance   = word_read || priming != 2'b00;
  assign low_entry = 6'((form_index - 10'd4) << 1);

  always_comb begin
    formed = 64'h0;
    if (form_index == 10'd0)
      formed = {12'h0, stripe, SUMMARY_MAGIC};
    else if (form_index == 10'd1)
      formed = {16'h0, seq};
    else if (form_index == 10'd2)
      formed = {16'h0, horizon};
    else if (form_index == 10'd3)
      formed = {46'h0, kind, 3'b000, mask};
    else if (form_index >= 10'd4 && form_index <= 10'd22)
      formed = {entries[low_entry + 6'd1], entries[low_entry]};
    else if (form_index == 10'd23)
      formed = {32'h0, entries[38]};
  end

  // --------------------------------------------------------------------------
  // CRC over words 0 to 62
  // --------------------------------------------------------------------------
  // The 64-bit CRC step is linear, so it splits into a share of the running
  // value and a share of the word. The word's share is registered with the
  // word and folded in when the word is read. Both shares are reductions
  // over constant masks, because the bit-serial form of crc32_word is mapped
  // as an XOR chain about 12 LUTs deep. The masks are flat vectors, one row
  // per CRC bit, because Icarus takes no packed array parameters.
  function automatic logic [32*64-1:0] word_share_masks();
    logic [32*64-1:0] masks;
    logic [31:0]      column;
    for (int i = 0; i < 64; i++) begin
      column = crc32_word(crc32_word(32'h0, 32'(64'(1) << i)), 32'((64'(1) << i) >> 32));
      for (int j = 0; j < 32; j++) masks[64*j + i] = column[j];
    end
    return masks;
  endfunction

  function automatic logic [32*32-1:0] state_share_masks();
    logic [32*32-1:0] masks;
    logic [31:0]      column;
    for (int i = 0; i < 32; i++) begin
      column = crc32_word(crc32_word(32'(1) << i, 32'h0), 32'h0);
      for (int j = 0; j < 32; j++) masks[32*j + i] = column[j];
    end
    return masks;
  endfunction

  localparam logic [32*64-1:0] WORD_SHARE_MASKS  = word_share_masks();
  localparam logic [32*32-1:0] STATE_SHARE_MASKS = state_share_masks();

  function automatic logic [31:0] crc_word_share(input logic [63:0] word);
    logic [31:0] share;
    for (int j = 0; j < 32; j++) share[j] = ^(word & WORD_SHARE_MASKS[64*j +: 64]);
    return share;
  endfunction

  function automatic logic [31:0] crc_state_share(input logic [31:0] crc);
    logic [31:0] share;
    for (int j = 0; j < 32; j++) share[j] = ^(crc & STATE_SHARE_MASKS[32*j +: 32]);
    return share;
  endfunction

  logic [31:0] word_share;
  logic [31:0] crc;
  logic        crc_turn;
  logic [63:0] crc_word;

  assign crc_word = {32'h0, ~crc};

  always_ff @(posedge clk) begin
    if (rst || start) begin
      form_index <= '0;
      crc_turn   <= 1'b0;
      crc        <= 32'hFFFF_FFFF;
    end else if (advance) begin
      // form_index runs two words ahead of the word being read
      form_index <= form_index + 10'd1;
      crc_turn   <= word_read && form_index == 10'd64;
      if (word_read && form_index <= 10'd64) crc <= crc_state_share(crc) ^ word_share;
    end
    if (advance) begin
      word_ahead <= formed;
      word_next  <= word_ahead;
      check_next <= secded_encode(word_ahead);
      word_share <= crc_word_share(word_ahead);
    end
    word_data <= crc_turn ? {secded_encode(crc_word), crc_word} : {check_next, word_next};
  end

  // --------------------------------------------------------------------------
  // Read order check
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  logic [9:0] expected_index;

  always @(posedge clk) begin
    if (rst || start) expected_index <= '0;
    else if (word_read) expected_index <= expected_index + 10'd1;
    if (!rst && word_read && (!ready || {1'b0, word_index} != expected_index))
      $error("summary_writer: word %0d read out of order (expected %0d, ready %0b)",
             word_index, expected_index, ready);
  end
`endif

endmodule
