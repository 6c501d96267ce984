// ============================================================================
// commit_free_queue.sv : emptied stripes waiting for acknowledgement
// ============================================================================

module commit_free_queue
  import raid_pkg::*;
#(
  parameter int ADDRESS_BITS = 10
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  stripe_t     push_stripe,
  input  logic [15:0] push_key,

  output logic        head_valid,
  output stripe_t     head_stripe,
  output logic [15:0] head_key,
  input  logic        pop,
  input  logic        set_aside,
  output logic        more,

  output logic        overflow
);

  typedef logic [ADDRESS_BITS:0] pointer_t;

  pointer_t    write_pointer;
  pointer_t    read_pointer;
  logic        reading;
  logic [35:0] read_data;
  logic        stored;

  // Words still in the RAM, not counting the head register
  assign stored = write_pointer != read_pointer;
  assign more   = stored;

  commit_ram #(
    .WIDTH        (36),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) queue_ram (
    .clk           (clk),
    .write_enable  (push || set_aside),
    .write_address (write_pointer[ADDRESS_BITS-1:0]),
    .write_data    (push ? {push_key, push_stripe} : {head_key, head_stripe}),
    .read_enable   (!head_valid && !reading && stored),
    .read_address  (read_pointer[ADDRESS_BITS-1:0]),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      reading       <= 1'b0;
      head_valid    <= 1'b0;
      head_stripe   <= '0;
      head_key      <= '0;
      overflow      <= 1'b0;
    end else begin
      if (push || set_aside) begin
        write_pointer <= write_pointer + 1'b1;
        if (write_pointer[ADDRESS_BITS-1:0] == read_pointer[ADDRESS_BITS-1:0] &&
            write_pointer[ADDRESS_BITS] != read_pointer[ADDRESS_BITS])
          overflow <= 1'b1;
      end

      reading <= 1'b0;
      if (!head_valid && !reading && stored) begin
        reading      <= 1'b1;
        read_pointer <= read_pointer + 1'b1;
      end
      if (reading) begin
        head_valid  <= 1'b1;
        head_stripe <= read_data[19:0];
        head_key    <= read_data[35:20];
      end
      // A head set aside goes back in at the tail
      if (pop || set_aside) head_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(pop && !head_valid)) else $error("free queue popped while empty");
      assert (!(set_aside && (!head_valid || pop || push)))
        else $error("free queue head set aside while empty, popped or pushed");
      assert (!overflow) else $error("free queue overflow");
    end
`endif

endmodule
