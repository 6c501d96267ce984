// ============================================================================
// commit_standin.sv : behavioural commit engine for the write path
// ============================================================================

module commit_standin
  import raid_pkg::*;
  import core_unit_pkg::*;
  import write_path_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  longint                        cycle,

  // Placement
  input  logic                          place_valid,
  output logic                          place_ready,
  output logic                          place_taken,
  input  entry_kind_t                   place_kind,
  input  block_t                        place_block,
  input  logic [31:0]                   place_tag,
  input  logic [31:0]                   place_source,
  input  logic [1:0]                    place_accumulator,
  input  logic [5:0]                    place_slot,
  output logic                          result_valid,
  output logic                          result_placed,
  output logic                          result_seal,

  // Open stripes
  output logic [ACCUMULATORS-1:0]       stripe_open,
  output stripe_t [ACCUMULATORS-1:0]    stripe_index,
  output logic [ACCUMULATORS-1:0][3:0]  stripe_handle,
  output logic [ACCUMULATORS-1:0]       stripe_host,
  output logic [ACCUMULATORS-1:0][12:0] stripe_mask,
  output logic [ACCUMULATORS-1:0]       stripe_pad,
  input  logic [ACCUMULATORS-1:0]       stripe_retired,

  // Durability
  input  logic                          durable_valid,
  input  logic [3:0]                    durable_handle,
  input  logic                          durable_error,

  // Summary port
  input  logic                          summary_read,
  input  logic [1:0]                    summary_accumulator,
  input  logic [5:0]                    summary_slot,
  output logic [31:0]                   summary_entry,
  output stripe_t                       summary_stripe,
  output seq_t                          summary_seq,
  output seq_t                          summary_horizon,
  output logic [12:0]                   summary_mask,
  output logic [1:0]                    summary_kind
);

  // --------------------------------------------------------------------------
  // Frozen summaries, one per accumulator
  // --------------------------------------------------------------------------
  logic [31:0]  frozen_entry   [ACCUMULATORS][BLOCK_SLOTS];
  stripe_t      frozen_stripe  [ACCUMULATORS];
  seq_t         frozen_seq     [ACCUMULATORS];
  seq_t         frozen_horizon [ACCUMULATORS];
  logic [12:0]  frozen_mask    [ACCUMULATORS];
  logic [1:0]   frozen_kind    [ACCUMULATORS];
  logic         frozen_valid   [ACCUMULATORS];

  assign summary_stripe  = frozen_stripe[summary_accumulator];
  assign summary_seq     = frozen_seq[summary_accumulator];
  assign summary_horizon = frozen_horizon[summary_accumulator];
  assign summary_mask    = frozen_mask[summary_accumulator];
  assign summary_kind    = frozen_kind[summary_accumulator];

  // --------------------------------------------------------------------------
  // Local state
  // --------------------------------------------------------------------------
  int           open_wait   [ACCUMULATORS];
  bit           may_open    [ACCUMULATORS];
  bit           used_stripe [int];

  bit           proposal;
  int           proposal_wait;
  entry_kind_t  proposal_kind;
  block_t       proposal_block;
  logic [31:0]  proposal_tag;
  logic [31:0]  proposal_source;
  int           proposal_accumulator;
  int           proposal_slot;

  function automatic int free_handle();
    for (int h = 0; h < 16; h++) if (by_handle[h] == null) return h;
    return -1;
  endfunction

  function automatic int fresh_stripe();
    int candidate;
    do candidate = int'($urandom & 32'h000F_FFFF);
    while (used_stripe.exists(candidate));
    used_stripe[candidate] = 1;
    return candidate;
  endfunction

  function automatic logic [12:0] random_mask();
    logic [12:0] mask;
    int          first;
    int          second;
    mask = 13'h0FFF;
    if (percent(absent_percent)) begin
      first = between(0, 11);
      mask[first] = 1'b0;
      if (percent(40)) begin
        second = between(0, 11);
        mask[second] = 1'b0;
      end
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Behaviour
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    result_valid <= 1'b0;
    result_seal  <= 1'b0;
    place_taken  <= place_valid && place_ready;

    // never ready in the cycle after a take, as the engine leaves idle
    place_ready  <= percent(ready_percent) && !(place_valid && place_ready);

    if (rst) begin
      stripe_open   <= '0;
      stripe_pad    <= '0;
      stripe_host   <= '0;
      stripe_index  <= '0;
      stripe_handle <= '0;
      stripe_mask   <= '0;
      place_ready   <= 1'b0;
      place_taken   <= 1'b0;
      result_placed <= 1'b0;
      proposal      = 0;
      for (int a = 0; a < ACCUMULATORS; a++) begin
        open_wait[a]    = between(open_delay_min, open_delay_max);
        may_open[a]     = 1;
        frozen_valid[a] <= 1'b0;
      end
    end else begin
      // retirement of a sealed stripe frees its accumulator
      for (int a = 0; a < ACCUMULATORS; a++)
        if (stripe_retired[a]) begin
          if (!frozen_valid[a] || stripe_open[a] || may_open[a])
            violation($sformatf("stripe_retired[%0d] without a sealed stripe waiting for it", a));
          else begin
            by_stripe[int'(frozen_stripe[a])].retired = 1;
            frozen_valid[a] <= 1'b0;
            may_open[a]     = 1;
            open_wait[a]    = between(open_delay_min, open_delay_max);
          end
        end

      // openings
      for (int a = 0; a < ACCUMULATORS; a++)
        if (may_open[a] && open_enable && !stripe_open[a]) begin
          if (open_wait[a] > 0) open_wait[a]--;
          else if (free_handle() >= 0) begin
            stripe_record record;
            record = new(records.size());
            record.handle      = free_handle();
            record.stripe      = fresh_stripe();
            record.accumulator = a;
            record.carrier     = carrier_next[a] || (carrier_any && !relocation_next[a]);
            record.host        = !relocation_next[a] && !space_low && !record.carrier;
            record.mask        = random_mask();
            if (absent_summary) record.mask[chunk_member(record.stripe, DATA_CHUNKS - 1)] = 1'b0;
            record.kept        = keep_pages;
            if (record.number == error_on_number) begin
              // first data page of chunk 0, when its member is in the mask
              int member;
              member = chunk_member(record.stripe, 0);
              if (record.mask[member]) begin
                page_status[page_key(member, record.stripe * 32)] = MEMBER_CRC;
                record.expected_errors = 1;
              end
            end
            records.push_back(record);
            by_stripe[record.stripe]  = record;
            by_handle[record.handle]  = record;
            open_record[a]            = record;
            if (record.carrier) carrier_any = 0;
            carrier_next[a]           = 0;
            relocation_next[a]        = 0;
            may_open[a]               = 0;
            stripe_open[a]   <= 1'b1;
            stripe_index[a]  <= stripe_t'(record.stripe);
            stripe_handle[a] <= 4'(record.handle);
            stripe_host[a]   <= record.host;
            stripe_mask[a]   <= record.mask;
            stripe_pad[a]    <= record.carrier;
          end
        end

      // flush requests from the testbench
      for (int a = 0; a < ACCUMULATORS; a++)
        if (pad_request[a]) begin
          pad_request[a] = 0;
          if (stripe_open[a]) stripe_pad[a] <= 1'b1;
        end

      // proposals, one outstanding
      if (place_valid && place_ready) begin
        int          a;
        int          slot;
        int          chunk;
        int          member;
        stripe_record record;
        if (proposal) violation("placement proposed before the previous one was answered");
        a      = int'(place_accumulator);
        slot   = int'(place_slot);
        chunk  = slot / 4;
        record = (a < ACCUMULATORS) ? open_record[a] : null;
        if (a >= ACCUMULATORS || !stripe_open[a] || record == null) begin
          violation($sformatf("placement into accumulator %0d, which has no open stripe", a));
        end else if (slot >= BLOCK_SLOTS) begin
          violation($sformatf("placement into slot %0d of stripe 0x%0h", slot, record.stripe));
        end else begin
          member = chunk_member(record.stripe, chunk);
          if (record.filled[slot])
            violation($sformatf("slot %0d of stripe 0x%0h placed twice", slot, record.stripe));
          if (slot % 4 != record.pages[chunk])
            violation($sformatf("stripe 0x%0h chunk %0d: page %0d placed while page %0d is next",
                                record.stripe, chunk, slot % 4, record.pages[chunk]));
          case (place_kind)
            ENTRY_HOST:
              if (!record.mask[member] || !stripe_host[a] || stripe_pad[a])
                violation($sformatf("host block placed in slot %0d of stripe 0x%0h (member %0d in mask %0b, host %0b, pad %0b)",
                                    slot, record.stripe, member, record.mask[member], stripe_host[a], stripe_pad[a]));
            ENTRY_RELOCATION: begin
              if (!record.mask[member] || stripe_pad[a])
                violation($sformatf("move placed in slot %0d of stripe 0x%0h (member %0d in mask %0b, pad %0b)",
                                    slot, record.stripe, member, record.mask[member], stripe_pad[a]));
              if (place_tag != 0 || place_source[31] != 1'b1)
                violation($sformatf("move proposed with tag 0x%0h source 0x%0h", place_tag, place_source));
            end
            ENTRY_PAD: begin
              if (record.mask[member] && !stripe_pad[a])
                violation($sformatf("pad placed in slot %0d of stripe 0x%0h without a pad request, member %0d present",
                                    slot, record.stripe, member));
              if (place_block != 0 || place_tag != 0)
                violation("pad proposed with a nonzero block or tag");
            end
            default: violation($sformatf("placement of kind %0d", place_kind));
          endcase
          proposal             = 1;
          proposal_wait        = int'(between(latency_min, latency_max)) - 1;
          proposal_kind        = place_kind;
          proposal_block       = place_block;
          proposal_tag         = place_tag;
          proposal_source      = place_source;
          proposal_accumulator = a;
          proposal_slot        = slot;
        end
      end

      // answers, in order
      if (proposal) begin
        if (proposal_wait > 0) proposal_wait--;
        else begin
          stripe_record record;
          int           a;
          a      = proposal_accumulator;
          record = open_record[a];
          proposal = 0;

          // a move is dropped at random, as the table or the index would
          if (proposal_kind == ENTRY_RELOCATION && percent(drop_percent)) begin
            move_results.push_back(1'b0);
            result_valid  <= 1'b1;
            result_placed <= 1'b0;
          end else begin

            // kill every live entry of the block in the open stripes
            if (proposal_kind == ENTRY_HOST)
              for (int b = 0; b < ACCUMULATORS; b++)
                if (open_record[b] != null)
                  for (int i = 0; i < BLOCK_SLOTS; i++)
                    if (open_record[b].filled[i] && open_record[b].entry[i][31] &&
                        open_record[b].entry[i][24:0] == proposal_block)
                      open_record[b].entry[i][31] = 1'b0;

            record.filled[proposal_slot] = 1;
            record.pages[proposal_slot / 4]++;
            record.count++;
            if (proposal_kind == ENTRY_HOST) begin
              record.entry[proposal_slot] = {1'b1, ENTRY_HOST, 4'b0000, proposal_block};
              record.tag[proposal_slot]   = proposal_tag;
              record.host_blocks++;
            end else if (proposal_kind == ENTRY_RELOCATION) begin
              record.entry[proposal_slot] = {1'b1, ENTRY_RELOCATION, 4'b0000, proposal_block};
              record.tag[proposal_slot]   = proposal_source;
              record.moves++;
              move_results.push_back(1'b1);
            end else begin
              record.entry[proposal_slot] = {1'b0, ENTRY_PAD, 4'b0000, 25'd0};
            end
            result_valid  <= 1'b1;
            result_placed <= 1'b1;

            // seal on the 39th slot
            if (record.count == BLOCK_SLOTS) begin
              record.sealed     = 1;
              record.seq        = next_sequence;
              record.horizon    = next_sequence - seq_t'(between(1, 9));
              next_sequence     = next_sequence + 1;
              seal_cycles.push_back(cycle);
              result_seal       <= 1'b1;
              stripe_open[a]    <= 1'b0;
              stripe_pad[a]     <= 1'b0;
              frozen_valid[a]   <= 1'b1;
              frozen_stripe[a]  <= stripe_t'(record.stripe);
              frozen_seq[a]     <= record.seq;
              frozen_horizon[a] <= record.horizon;
              frozen_mask[a]    <= record.mask;
              frozen_kind[a]    <= record.carrier ? 2'(STRIPE_CARRIER) : 2'(STRIPE_DATA);
              for (int i = 0; i < BLOCK_SLOTS; i++) frozen_entry[a][i] <= record.entry[i];
              open_record[a] = null;
            end
          end
        end
      end

      // durable reports
      if (durable_valid) begin
        stripe_record record;
        record = by_handle[durable_handle];
        if (record == null) begin
          violation($sformatf("durable report for handle %0d, which holds no stripe", durable_handle));
        end else begin
          record.durable++;
          if (durable_error) record.durable_errors++;
          if (record.durable > 4 * record.members())
            violation($sformatf("stripe 0x%0h: durable report %0d beyond 4 x %0d members",
                                record.stripe, record.durable, record.members()));
          if (record.sealed && record.durable == 4 * record.members()) begin
            record.committed = 1;
            by_handle[durable_handle] = null;
          end
        end
      end
    end

    // summary port, one cycle of latency
    if (summary_read) begin
      if (!frozen_valid[summary_accumulator] || summary_slot >= 6'(BLOCK_SLOTS))
        violation($sformatf("summary read of accumulator %0d slot %0d without a sealed stripe",
                            summary_accumulator, summary_slot));
      summary_entry <= frozen_entry[summary_accumulator][summary_slot < 6'(BLOCK_SLOTS) ? summary_slot : 6'd0];
    end
  end

endmodule
