// ============================================================================
// stripe_allocator.sv : free ring in SDRAM and open-stripe supply
// ============================================================================

module stripe_allocator
  import raid_pkg::*;
#(
  parameter int CARRIER_RESERVE    = 2,
  parameter int RELOCATION_RESERVE = 3
) (
  input  logic            clk,
  input  logic            rst,

  // Ring contents written by start-up
  input  logic            load,
  input  logic [20:0]     load_count,

  // Open-stripe supply
  input  logic            open_request,
  input  logic            open_carrier,
  input  logic [4:0]      carriers_waiting,
  output logic            open_grant,
  output stripe_t         open_stripe,
  output logic            open_relocation,

  // Stripes coming back
  input  logic            free_valid,
  input  stripe_t         free_stripe,
  output logic            free_ready,
  output logic [20:0]     free_count,

  // Table arbiter port 2
  output logic            req_valid,
  input  logic            req_ready,
  output sdram_request_t  req,
  input  logic            resp_valid,
  // The match flag means nothing for plain reads and writes
  /* verilator lint_off UNUSEDSIGNAL */
  input  sdram_response_t resp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            resp_error,

  output logic            fault
);

  localparam logic [3:0] TAG_WRITE = 4'd0;
  localparam logic [3:0] TAG_READ  = 4'd1;

  typedef enum logic [1:0] {
    PUSH_IDLE,
    PUSH_RING,
    PUSH_RECORD_LOW,
    PUSH_RECORD_HIGH
  } push_state_t;

  logic        loaded;
  logic [19:0] ring_head;
  logic [19:0] ring_tail;
  logic [20:0] ring_count;
  logic [1:0]  in_flight;
  logic [1:0]  prefetched;
  stripe_t     prefetch [2];

  push_state_t push_state;
  stripe_t     push_stripe;

  assign free_ready = loaded && push_state == PUSH_IDLE;

  // --------------------------------------------------------------------------
  // Grants and reserves
  // --------------------------------------------------------------------------
  // The reserve counts free stripes and unacknowledged carriers. A carrier
  // may take the last free stripe. Any other open stripe leaves the carrier
  // reserve behind, and it takes relocation blocks only when the reserve
  // after it is within both reserves. Both tests are registered, which holds
  // because the engine waits a cycle after every grant.
  logic [21:0] reserve;
  logic        reserve_clear;
  logic        reserve_low;

  assign reserve = {1'b0, free_count} + 22'(carriers_waiting);

  assign open_grant      = open_request && prefetched != 2'd0 && (open_carrier || reserve_clear);
  assign open_stripe     = prefetch[0];
  assign open_relocation = reserve_low;

  // --------------------------------------------------------------------------
  // SDRAM requests
  // --------------------------------------------------------------------------
  logic prefetch_wanted;

  logic prefetch_room;
  logic ring_filled;

  assign prefetch_wanted = loaded && push_state == PUSH_IDLE && ring_filled && prefetch_room;

  always_comb begin
    req              = '0;
    req.mask         = '1;
    req.tag          = TAG_WRITE;
    req_valid        = 1'b0;
    unique case (push_state)
      PUSH_RING: begin
        req_valid   = 1'b1;
        req.op      = SDRAM_WRITE;
        req.address = SDRAM_RING_BASE + 25'(ring_tail);
        req.data    = 32'(push_stripe);
      end
      PUSH_RECORD_LOW: begin
        req_valid   = 1'b1;
        req.op      = SDRAM_WRITE;
        req.address = SDRAM_RECORD_BASE + 25'({push_stripe, 1'b0});
      end
      PUSH_RECORD_HIGH: begin
        req_valid   = 1'b1;
        req.op      = SDRAM_WRITE;
        req.address = SDRAM_RECORD_BASE + 25'({push_stripe, 1'b1});
      end
      default:
        if (prefetch_wanted) begin
          req_valid   = 1'b1;
          req.op      = SDRAM_READ;
          req.address = SDRAM_RING_BASE + 25'(ring_head);
          req.tag     = TAG_READ;
        end
    endcase
  end

  // --------------------------------------------------------------------------
  // Ring state
  // --------------------------------------------------------------------------
  logic accepted;
  logic prefetch_return;

  assign accepted        = req_valid && req_ready;

  // Ring word written and ring word read
  logic ring_push;
  logic ring_pop;

  assign ring_push = accepted && push_state == PUSH_RING;
  assign ring_pop  = accepted && push_state == PUSH_IDLE;

  assign prefetch_return = resp_valid && resp.tag == TAG_READ;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded      <= 1'b0;
      ring_head   <= '0;
      ring_tail   <= '0;
      ring_count  <= '0;
      in_flight   <= '0;
      prefetched  <= '0;
      prefetch[0] <= '0;
      prefetch[1] <= '0;
      push_state  <= PUSH_IDLE;
      push_stripe <= '0;
      fault       <= 1'b0;
      ring_filled   <= 1'b0;
      prefetch_room <= 1'b1;
      free_count  <= '0;
      reserve_clear <= 1'b0;
      reserve_low   <= 1'b1;
    end else begin
      reserve_clear <= reserve >= 22'(CARRIER_RESERVE + 1);
      reserve_low   <= reserve <= 22'(CARRIER_RESERVE + RELOCATION_RESERVE);

      // stripes in the ring, in flight from it and prefetched
      if (load)
        free_count <= load_count;
      else
        free_count <= free_count + 21'(accepted && push_state == PUSH_RING) - 21'(open_grant);

      if (load) begin
        loaded     <= 1'b1;
        ring_head  <= '0;
        ring_tail  <= load_count[19:0];
        ring_count <= load_count;
      end

      // freed stripe: ring word, then its record cleared
      unique case (push_state)
        PUSH_IDLE:
          if (free_valid && free_ready) begin
            push_state  <= PUSH_RING;
            push_stripe <= free_stripe;
          end
        PUSH_RING:
          if (accepted) push_state <= PUSH_RECORD_LOW;
        PUSH_RECORD_LOW:
          if (accepted) push_state <= PUSH_RECORD_HIGH;
        default:
          if (accepted) push_state <= PUSH_IDLE;
      endcase

      // ring pointers and prefetch buffer
      begin
        logic [20:0] count_next;
        logic [1:0]  flight_next;
        logic [1:0]  buffer_next;
        count_next  = ring_count;
        flight_next = in_flight;
        buffer_next = prefetched;

        if (ring_push) begin
          ring_tail  <= ring_tail + 20'd1;
          count_next = count_next + 21'd1;
        end
        if (ring_pop) begin
          ring_head   <= ring_head + 20'd1;
          count_next  = count_next - 21'd1;
          flight_next = flight_next + 2'd1;
        end

        if (open_grant) begin
          prefetch[0] <= prefetch[1];
          buffer_next = buffer_next - 2'd1;
        end
        if (prefetch_return) begin
          flight_next = flight_next - 2'd1;
          if (buffer_next == 2'd0) prefetch[0] <= resp.data[19:0];
          else                     prefetch[1] <= resp.data[19:0];
          buffer_next = buffer_next + 2'd1;
        end

        if (!load) ring_count <= count_next;
        in_flight  <= flight_next;
        prefetched <= buffer_next;

        // registered from the next state, so never stale, and formed from
        // compares of the present count to avoid the adder's carry chain
        if (load)
          ring_filled <= load_count != '0;
        else if (ring_push && !ring_pop)
          ring_filled <= 1'b1;
        else if (ring_pop && !ring_push)
          ring_filled <= ring_count != 21'd1;
        else
          ring_filled <= ring_count != '0;
        prefetch_room <= {1'b0, flight_next} + {1'b0, buffer_next} < 3'd2;
      end

      if (resp_valid && resp_error) fault <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(open_grant && prefetched == 2'd0)) else $error("grant without a stripe");
      assert (!(free_valid && free_ready && free_count >= 21'h10_0000 + 21'd1))
        else $error("free ring overflow");
      assert (ring_filled == (ring_count != '0)) else $error("ring flag and ring count differ");
    end
`endif

endmodule
