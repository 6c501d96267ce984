// ============================================================================
// tb_rotation.sv : exhaustive check of the parity rotation
// ============================================================================

`timescale 1ns/1ps

module tb_rotation;
  import raid_pkg::*;

  int passed;
  int failed;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL %s", message);
    end
  endtask

  initial begin
    int mismatches;
    passed     = 0;
    failed     = 0;
    mismatches = 0;

    // Every stripe index against the simulator's own modulo
    for (int s = 0; s < (1 << STRIPE_BITS); s++) begin
      if (stripe_rotation(STRIPE_BITS'(s)) != 4'(s % ARRAY_MEMBERS)) begin
        mismatches++;
        if (mismatches <= 10)
          $display("FAIL stripe 0x%0h: rotation %0d, expected %0d",
                   s, stripe_rotation(STRIPE_BITS'(s)), s % ARRAY_MEMBERS);
      end
    end
    $display("INFO %0d stripe indices, %0d rotation mismatches", 1 << STRIPE_BITS, mismatches);
    check(mismatches == 0, "stripe_rotation differs from the index mod 12");

    // Member of every chunk for every rotation
    for (int r = 0; r < ARRAY_MEMBERS; r++) begin
      check(p_member(4'(r)) == 4'(r), $sformatf("P member of rotation %0d", r));
      check(q_member(4'(r)) == 4'((r + 1) % ARRAY_MEMBERS), $sformatf("Q member of rotation %0d", r));
      for (int k = 0; k < DATA_CHUNKS; k++)
        check(data_member(4'(r), 4'(k)) == 4'((r + 2 + k) % ARRAY_MEMBERS),
              $sformatf("member of data chunk %0d, rotation %0d", k, r));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
