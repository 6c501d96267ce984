// ============================================================================
// table_arbiter.sv : SDRAM request ports and crossing to clk_sdram
// ============================================================================

module table_arbiter
  import raid_pkg::*;
#(
  parameter int PORTS      = 4,
  parameter int DEPTH_BITS = 4,
  parameter int SETTLE     = 4
) (
  input  logic             clk_core,
  input  logic             rst_core,

  input  logic [PORTS-1:0] req_valid,
  output logic [PORTS-1:0] req_ready,
  input  sdram_request_t   req [PORTS],

  output logic [PORTS-1:0] resp_valid,
  output sdram_response_t  resp [PORTS],
  output logic [PORTS-1:0] resp_error,

  output logic             table_up,
  output logic             sdram_fault,

  input  logic             clk_sdram,
  input  logic             rst_sdram,

  output logic             ctrl_req_valid,
  input  logic             ctrl_req_ready,
  output sdram_request_t   ctrl_req,
  input  logic             ctrl_resp_valid,
  input  sdram_response_t  ctrl_resp,
  input  logic             ctrl_ready,
  input  logic             ctrl_idle
);

  localparam int DEPTH      = 1 << DEPTH_BITS;
  localparam int PORT_BITS  = (PORTS > 1) ? $clog2(PORTS) : 1;
  localparam int ORDER_BITS = PORT_BITS + 4;

  // --------------------------------------------------------------------------
  // Link handshake, core side
  // --------------------------------------------------------------------------
  // The core side stops the link, waits until the sdram side has stopped and
  // cleared its pointers, clears its own, and only then starts again. Either
  // side therefore resets its pointers only while the other ignores them.
  // LINK_CLEAR lasts SETTLE cycles so that both sides' synchronized copies
  // of the cleared pointers have settled before the link starts.
  typedef enum logic [1:0] {
    LINK_STOP,
    LINK_CLEAR,
    LINK_START,
    LINK_UP
  } link_state_t;

  typedef logic [$clog2(SETTLE+1)-1:0] settle_t;

  link_state_t link_state;
  settle_t     settle_count;
  logic        stop_core;

  // Synchronizers carry no reset, like the pointer synchronizers.
  logic        stopped_meta, stopped_core;
  logic        alive_meta, alive_core, alive_last;

  logic        stopped_sdram;

  always_ff @(posedge clk_core) begin
    stopped_meta <= stopped_sdram;
    stopped_core <= stopped_meta;
    alive_meta   <= ctrl_ready;
    alive_core   <= alive_meta;
  end

  logic order_empty;

  always_ff @(posedge clk_core)
    if (rst_core) begin
      link_state   <= LINK_STOP;
      stop_core    <= 1'b1;
      settle_count <= '0;
    end else begin
      unique case (link_state)
        LINK_STOP:
          if (stopped_core && order_empty) begin
            link_state   <= LINK_CLEAR;
            settle_count <= settle_t'(SETTLE);
          end
        LINK_CLEAR:
          if (settle_count == '0) begin
            link_state <= LINK_START;
            stop_core  <= 1'b0;
          end else begin
            settle_count <= settle_count - 1'b1;
          end
        LINK_START:
          if (!stopped_core && alive_core) link_state <= LINK_UP;
        LINK_UP:
          if (stopped_core || !alive_core) begin
            link_state <= LINK_STOP;
            stop_core  <= 1'b1;
          end
      endcase
    end

  // An sdram reset while the core runs leaves the table untrusted.
  always_ff @(posedge clk_core)
    if (rst_core) begin
      alive_last  <= 1'b0;
      sdram_fault <= 1'b0;
    end else begin
      alive_last <= alive_core;
      if (alive_last && !alive_core) sdram_fault <= 1'b1;
    end

  assign table_up = link_state == LINK_UP;

  // The sdram reset sets this flag asynchronously, so the ports refuse from
  // the moment the reset begins rather than a synchronizer delay later. It
  // clears once the link state has seen the reset, which then keeps the
  // ports closed until the controller is ready again. Its release cannot go
  // metastable, because the flag only clears while the link is down.
  logic sdram_down;

  always_ff @(posedge clk_core or posedge rst_sdram) begin
    if (rst_sdram)                   sdram_down <= 1'b1;
    else if (rst_core)               sdram_down <= 1'b0;
    else if (link_state != LINK_UP)  sdram_down <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Link handshake, sdram side
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    SIDE_STOPPED,
    SIDE_ACTIVE,
    SIDE_DRAIN
  } side_state_t;

  side_state_t side_state;
  logic        stop_meta, stop_sdram;

  always_ff @(posedge clk_sdram) begin
    stop_meta  <= stop_core;
    stop_sdram <= stop_meta;
  end

  // Driven only by the core's stop request, never by rst_sdram, so that an
  // sdram reset cannot move the pointers under a running core side. The
  // controller takes no request and returns no response while in reset.
  always_ff @(posedge clk_sdram) begin
    unique case (side_state)
      SIDE_ACTIVE:
        if (stop_sdram) side_state <= SIDE_DRAIN;
      SIDE_DRAIN:
        if (ctrl_idle) side_state <= SIDE_STOPPED;
      default:
        if (stop_sdram && ctrl_idle)       side_state <= SIDE_STOPPED;
        else if (stop_sdram)               side_state <= SIDE_DRAIN;
        else if (ctrl_ready && ctrl_idle) side_state <= SIDE_ACTIVE;
    endcase
    stopped_sdram <= side_state == SIDE_STOPPED;
  end

  // --------------------------------------------------------------------------
  // Order queue
  // --------------------------------------------------------------------------
  // Port and tag of every accepted request in acceptance order. Its depth is
  // the credit limit, so neither FIFO can overflow.
  logic [ORDER_BITS-1:0] order_storage [DEPTH];
  logic [DEPTH_BITS-1:0] order_write, order_read;
  logic [DEPTH_BITS:0]   order_count;
  logic                  order_full;
  logic                  order_push, order_pop;
  logic [ORDER_BITS-1:0] order_head;
  logic [PORT_BITS-1:0]  head_port;
  logic [3:0]            head_tag;

  assign order_empty = order_count == '0;
  assign order_full  = order_count == (DEPTH_BITS+1)'(DEPTH);
  assign order_head  = order_storage[order_read];
  assign head_port   = order_head[ORDER_BITS-1 -: PORT_BITS];
  assign head_tag    = order_head[3:0];

  // --------------------------------------------------------------------------
  // Acceptance, fixed priority with port 0 highest
  // --------------------------------------------------------------------------
  // The grant is registered from the previous cycle's req_valid, so req_ready
  // is formed from registers alone and no port's ready waits for another
  // port's valid. A grant to a port that has dropped its request is lost for
  // that cycle.
  logic                 request_full;
  logic                 accept;
  logic                 open;
  logic [PORT_BITS-1:0] next_port;
  logic [PORTS-1:0]     grant;
  logic [PORT_BITS-1:0] grant_port;
  sdram_request_t       granted;

  always_comb begin
    next_port = '0;
    for (int p = PORTS - 1; p >= 0; p--)
      if (req_valid[p]) next_port = PORT_BITS'(p);
  end

  always_ff @(posedge clk_core)
    if (rst_core) begin
      grant      <= '0;
      grant_port <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++)
        grant[p] <= req_valid[p] && next_port == PORT_BITS'(p);
      grant_port <= next_port;
    end

  assign open      = link_state == LINK_UP && !sdram_down && !order_full && !request_full;
  assign req_ready = open ? grant : '0;
  assign accept    = |(req_valid & req_ready);
  assign granted   = req[grant_port];

  assign order_push = accept;

  always_ff @(posedge clk_core)
    if (order_push) order_storage[order_write] <= {grant_port, granted.tag};

  always_ff @(posedge clk_core)
    if (rst_core) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      if (order_push) order_write <= order_write + 1'b1;
      if (order_pop)  order_read  <= order_read + 1'b1;
      order_count <= order_count + (DEPTH_BITS+1)'(order_push) - (DEPTH_BITS+1)'(order_pop);
    end

  // --------------------------------------------------------------------------
  // Crossing FIFOs
  // --------------------------------------------------------------------------
  logic            side_clear;
  logic            core_clear;
  logic            request_empty;
  logic            response_full;
  logic            response_empty;
  sdram_response_t response_head;
  logic            response_pop;

  assign core_clear = link_state == LINK_CLEAR;
  assign side_clear = side_state == SIDE_STOPPED;

  sdram_cdc_fifo #(
    .WIDTH      ($bits(sdram_request_t)),
    .DEPTH_BITS (DEPTH_BITS)
  ) request_fifo (
    .write_clk    (clk_core),
    .write_clear  (core_clear),
    .write_enable (accept),
    .write_data   (granted),
    .write_full   (request_full),
    .read_clk     (clk_sdram),
    .read_clear   (side_clear),
    .read_enable  (ctrl_req_valid && ctrl_req_ready),
    .read_data    (ctrl_req),
    .read_empty   (request_empty)
  );

  assign ctrl_req_valid = side_state == SIDE_ACTIVE && !request_empty;

  sdram_cdc_fifo #(
    .WIDTH      ($bits(sdram_response_t)),
    .DEPTH_BITS (DEPTH_BITS)
  ) response_fifo (
    .write_clk    (clk_sdram),
    .write_clear  (side_clear),
    .write_enable (ctrl_resp_valid && side_state == SIDE_ACTIVE),
    .write_data   (ctrl_resp),
    .write_full   (response_full),
    .read_clk     (clk_core),
    .read_clear   (core_clear),
    .read_enable  (response_pop),
    .read_data    (response_head),
    .read_empty   (response_empty)
  );

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  // While the link is up each response goes to the port at the head of the
  // order queue. After the link drops, every request still in the queue is
  // answered with the error flag, whether or not it was carried out.
  logic            deliver;
  logic            deliver_error;
  sdram_response_t delivered;

  assign response_pop  = link_state == LINK_UP && !response_empty;
  assign deliver_error = link_state == LINK_STOP && !order_empty;
  assign deliver       = response_pop || deliver_error;
  assign order_pop     = deliver;

  always_comb begin
    delivered = response_head;
    if (deliver_error) begin
      delivered.data  = 32'h0;
      delivered.match = 1'b0;
      delivered.tag   = head_tag;
    end
  end

  logic                 out_valid;
  logic                 out_error;
  logic [PORT_BITS-1:0] out_port;
  sdram_response_t      out_response;

  always_ff @(posedge clk_core)
    if (rst_core) begin
      out_valid <= 1'b0;
      out_error <= 1'b0;
    end else begin
      out_valid    <= deliver;
      out_error    <= deliver_error;
      out_port     <= head_port;
      out_response <= delivered;
    end

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      resp_valid[p] = out_valid && out_port == PORT_BITS'(p);
      resp_error[p] = out_error;
      resp[p]       = out_response;
    end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  always @(posedge clk_core)
    if (!rst_core && grant != '0)
      assert ($onehot(grant) && grant[grant_port])
        else $error("table_arbiter: grant %b does not name port %0d alone", grant, grant_port);

  always @(posedge clk_core)
    if (!rst_core && response_pop)
      assert (response_head.tag == head_tag)
        else $error("table_arbiter: response tag %0d, expected %0d", response_head.tag, head_tag);

  always @(posedge clk_core)
    if (!rst_core && response_pop)
      assert (!order_empty) else $error("table_arbiter: response with no request");

  always @(posedge clk_sdram)
    if (ctrl_resp_valid && side_state == SIDE_ACTIVE)
      assert (!response_full) else $error("table_arbiter: response FIFO overflow");
`endif

endmodule
