// ============================================================================
// write_path_pkg.sv : stripe records kept by the commit stand-in
// ============================================================================

package write_path_pkg;
  import raid_pkg::*;

  class stripe_record;
    int          number;
    int          stripe;
    int          handle;
    int          accumulator;
    bit          host;
    bit          carrier;
    logic [12:0] mask;
    logic [31:0] entry  [BLOCK_SLOTS];
    logic [31:0] tag    [BLOCK_SLOTS];
    bit          filled [BLOCK_SLOTS];
    int          pages  [DATA_CHUNKS];
    int          count;
    int          host_blocks;
    int          moves;
    bit          sealed;
    seq_t        seq;
    seq_t        horizon;
    bit          retired;
    int          durable;
    int          durable_errors;
    int          expected_errors;
    bit          committed;
    bit          kept;

    function new(int number_value);
      number = number_value;
      for (int i = 0; i < BLOCK_SLOTS; i++) begin
        entry[i]  = '0;
        tag[i]    = '0;
        filled[i] = 1'b0;
      end
      for (int k = 0; k < DATA_CHUNKS; k++) pages[k] = 0;
      count           = 0;
      host_blocks     = 0;
      moves           = 0;
      sealed          = 0;
      retired         = 0;
      durable         = 0;
      durable_errors  = 0;
      expected_errors = 0;
      committed       = 0;
      kept            = 1;
    endfunction

    function int members();
      return $countones(mask);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  stripe_record records [$];
  stripe_record by_stripe [int];
  stripe_record by_handle [16];
  stripe_record open_record [ACCUMULATORS];
  longint       seal_cycles [$];

  // --------------------------------------------------------------------------
  // Stand-in settings
  // --------------------------------------------------------------------------
  bit          open_enable      = 1;
  int unsigned open_delay_min   = 1;
  int unsigned open_delay_max   = 40;
  int unsigned ready_percent    = 70;
  int unsigned latency_min      = 2;
  int unsigned latency_max      = 4;
  int unsigned absent_percent   = 25;
  bit          relocation_next  [ACCUMULATORS] = '{0, 0, 0};
  bit          space_low        = 0;
  int unsigned drop_percent     = 30;
  bit          move_results [$];
  bit          carrier_next     [ACCUMULATORS] = '{0, 0, 0};
  bit          carrier_any      = 0;
  bit          pad_request      [ACCUMULATORS] = '{0, 0, 0};
  int          error_on_number  = -1;
  bit          absent_summary   = 0;
  seq_t        next_sequence    = 48'h8765_4321_0000;

endpackage
