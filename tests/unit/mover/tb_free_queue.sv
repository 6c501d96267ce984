// ============================================================================
// tb_free_queue.sv : free queue with held heads set aside
// ============================================================================

`timescale 1ns/1ps

module tb_free_queue;
  import raid_pkg::*;
  import core_unit_pkg::*;

`ifdef VERILATOR
  import "DPI-C" function void tb_exit(input int status);
`endif

  localparam real CORE_HALF = 5.3333;

  logic   clk = 1'b0;
  logic   rst = 1'b1;
  longint cycle = 0;

  always #(CORE_HALF) clk = ~clk;
  always_ff @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------
  logic        push = 1'b0;
  stripe_t     push_stripe = '0;
  logic [15:0] push_key = '0;
  logic        head_valid;
  stripe_t     head_stripe;
  logic [15:0] head_key;
  logic        pop = 1'b0;
  logic        set_aside = 1'b0;
  logic        more;
  logic        overflow;

  commit_free_queue #(.ADDRESS_BITS(6)) queue (
    .clk         (clk),
    .rst         (rst),
    .push        (push),
    .push_stripe (push_stripe),
    .push_key    (push_key),
    .head_valid  (head_valid),
    .head_stripe (head_stripe),
    .head_key    (head_key),
    .pop         (pop),
    .set_aside   (set_aside),
    .more        (more),
    .overflow    (overflow)
  );

  // ==========================================================================
  // Reference and engine rule
  // ==========================================================================
  // The bench takes the engine's part: a due head that no read holds is
  // freed, and a due head that a read holds is set aside while another
  // entry waits behind it. Keys are due at or below acknowledged.
  typedef struct packed {
    stripe_t     stripe;
    logic [15:0] key;
  } entry_t;

  entry_t      expected [$];
  bit          held [int];
  logic [15:0] acknowledged = '0;
  int          freed [$];
  int          set_asides = 0;
  int          pushes = 0;
  entry_t      to_add [$];
  bit          pushing = 0;
  int          push_chance = 0;

  function automatic bit due(input logic [15:0] key);
    return $signed(acknowledged - key) >= 0;
  endfunction

  always @(negedge clk) begin
    push      = 1'b0;
    pop       = 1'b0;
    set_aside = 1'b0;
    if (!rst) begin
      // outputs against the reference, each a register
      if (head_valid) begin
        if (expected.size() == 0) begin
          violation("head valid with the queue empty");
        end else begin
          if (head_stripe != expected[0].stripe || head_key != expected[0].key)
            violation($sformatf("head stripe %0d key %0d, expected stripe %0d key %0d", head_stripe, head_key,
                                expected[0].stripe, expected[0].key));
          if (more != (expected.size() > 1))
            violation($sformatf("more %0b with %0d entries", more, expected.size()));
        end
      end
      if (overflow) violation("overflow");

      if (to_add.size() != 0) begin
        entry_t item;
        item        = to_add.pop_front();
        push        = 1'b1;
        push_stripe = item.stripe;
        push_key    = item.key;
        pushes++;
      end else if (pushing && percent(push_chance)) begin
        push        = 1'b1;
        push_stripe = stripe_t'(1000 + pushes);
        push_key    = 16'(acknowledged + between(0, 3));
        pushes++;
      end
      if (head_valid && expected.size() != 0 && due(head_key)) begin
        if (!held.exists(int'(head_stripe))) begin
          pop = 1'b1;
        end else if (more && !push) begin
          set_aside = 1'b1;
        end
      end

      // the reference follows the same actions
      if (pop) begin
        freed.push_back(int'(expected[0].stripe));
        void'(expected.pop_front());
      end
      if (set_aside) begin
        expected.push_back(expected.pop_front());
        set_asides++;
      end
      if (push) begin
        entry_t item;
        item.stripe = push_stripe;
        item.key    = push_key;
        expected.push_back(item);
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic add(input int stripe, input int key);
    entry_t item;
    item.stripe = stripe_t'(stripe);
    item.key    = 16'(key);
    to_add.push_back(item);
  endtask

  function automatic bit was_freed(input int stripe);
    foreach (freed[i]) if (freed[i] == stripe) return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    wait_cycles(5);
    @(negedge clk) rst = 1'b0;
    wait_cycles(5);

    // ---- a held victim at the head ------------------------------------------
    // Stripe 7 is due but held by the read of a staged move, and stripes
    // 8 to 12 were emptied after it. They are freed while 7 stays, and 7
    // follows once its read is released.
    held[7] = 1;
    add(7, 0);
    for (int s = 8; s < 13; s++) add(s, 0);
    wait_cycles(200);
    for (int s = 8; s < 13; s++)
      check(was_freed(s), $sformatf("stripe %0d behind a held head was not freed", s));
    check(!was_freed(7), "held stripe 7 was freed");
    check(expected.size() == 1 && set_asides > 0,
          $sformatf("%0d entries left and %0d set aside, expected stripe 7 alone after a set-aside",
                    expected.size(), set_asides));
    held.delete(7);
    wait_cycles(20);
    check(was_freed(7), "stripe 7 not freed after its read was released");
    $display("INFO held head: %0d set aside, %0d freed", set_asides, freed.size());

    // ---- a held head alone stays in place -----------------------------------
    set_asides = 0;
    held[20] = 1;
    add(20, 0);
    wait_cycles(50);
    check(set_asides == 0, $sformatf("a held head alone was set aside %0d times", set_asides));
    held.delete(20);
    wait_cycles(20);
    check(was_freed(20), "stripe 20 not freed after its read was released");

    // ---- random pushes, keys and holds -----------------------------------------
    // Keys run up to three ahead of acknowledged, a few stripes are held for
    // a while, and every stripe must leave in the end.
    pushing     = 1;
    push_chance = 20;
    for (int round = 0; round < 4000; round++) begin
      @(negedge clk);
      if (percent(10)) acknowledged = acknowledged + 16'd1;
      if (percent(2) && expected.size() != 0) held[int'(expected[between(0, expected.size() - 1)].stripe)] = 1;
      if (percent(3)) held.delete();
    end
    pushing = 0;
    held.delete();
    acknowledged = acknowledged + 16'd8;
    wait_cycles(400);
    check(expected.size() == 0, $sformatf("%0d stripes never left the queue", expected.size()));
    check(freed.size() == pushes, $sformatf("%0d stripes freed for %0d pushed", freed.size(), pushes));
    $display("INFO random: %0d pushed, %0d set aside, %0d freed in all", pushes, set_asides, freed.size());

    $display("%0d passed, %0d failed", passed, failed);
`ifdef VERILATOR
    tb_exit(failed == 0 ? 0 : 1);
`else
    $finish;
`endif
  end

  initial begin
    #(5_000_000);
    violation("run limit of 5 ms reached");
    $display("%0d passed, %0d failed", passed, failed);
`ifdef VERILATOR
    tb_exit(1);
`else
    $finish;
`endif
  end

endmodule
