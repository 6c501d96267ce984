// ============================================================================
// link_block_ram.sv : dual-clock block RAM, registered read
// ============================================================================

// One write port and one registered read port, mapped to EBR. With
// OUTPUT_REGISTER set the read takes two cycles, and synthesis builds the RAM
// from PDPW16KD cells with their output register on, because an EBR read
// without it (about 4.3 ns from the clock) leaves no time for logic at 200 MHz.
// Yosys does not infer that register, so the cells are instantiated here.
module link_block_ram #(
  parameter int WIDTH           = 72,
  parameter int ADDRESS_BITS    = 11,
  parameter bit OUTPUT_REGISTER = 1'b0
) (
  input  logic                    write_clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,

  input  logic                    read_clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  if (!OUTPUT_REGISTER) begin : inferred
    logic [WIDTH-1:0] memory [2**ADDRESS_BITS];

    always_ff @(posedge write_clk)
      if (write_enable) memory[write_address] <= write_data;

    always_ff @(posedge read_clk)
      if (read_enable) read_data <= memory[read_address];

  end else begin : registered
`ifdef SYNTHESIS
    // ------------------------------------------------------------------------
    // PDPW16KD slices, 2048 words of 9 bits each
    // ------------------------------------------------------------------------
    // Each cell holds nine bits of every word. It is written as a 36-bit row of
    // four words with one byte enable set, and read nine bits wide, the same
    // lane order that Yosys uses for a RAM with a wide write port. A form in
    // four banks of 512 words, whose cells share all their nets, did not
    // converge in the static placer on two of three seeds.
    localparam int SLICES = (WIDTH + 8) / 9;

    logic [SLICES*9-1:0] padded;
    logic [SLICES*9-1:0] slice_out;
    logic [3:0]          lane_enable;
    logic [8:0]          write_row;
    logic [10:0]         read_row;

    if (ADDRESS_BITS != 11) begin : depth_check
      $error("link_block_ram: OUTPUT_REGISTER needs ADDRESS_BITS of 11");
    end

    assign padded      = (SLICES * 9)'(write_data);
    assign lane_enable = 4'b0001 << write_address[1:0];
    assign write_row   = write_address[10:2];
    assign read_row    = read_address[10:0];

    for (genvar slice = 0; slice < SLICES; slice++) begin : slice_cells
      logic [35:0] cell_in;
      logic [35:0] cell_out;

      assign cell_in = {4{padded[9*slice +: 9]}};
      assign slice_out[9*slice +: 9] = cell_out[8:0];

      PDPW16KD #(
        .DATA_WIDTH_W (36),
        .DATA_WIDTH_R (9),
        .REGMODE      ("OUTREG"),
        .RESETMODE    ("SYNC"),
        .GSR          ("DISABLED")
      ) ram (
        .CLKW  (write_clk),      .CEW   (write_enable),   .CSW0  (1'b0),           .CSW1  (1'b0),
        .CSW2  (1'b0),
        .BE0   (lane_enable[0]), .BE1   (lane_enable[1]), .BE2   (lane_enable[2]), .BE3   (lane_enable[3]),
        .ADW0  (write_row[0]),   .ADW1  (write_row[1]),   .ADW2  (write_row[2]),   .ADW3  (write_row[3]),
        .ADW4  (write_row[4]),   .ADW5  (write_row[5]),   .ADW6  (write_row[6]),   .ADW7  (write_row[7]),
        .ADW8  (write_row[8]),
        .DI0   (cell_in[0]),     .DI1   (cell_in[1]),     .DI2   (cell_in[2]),     .DI3   (cell_in[3]),
        .DI4   (cell_in[4]),     .DI5   (cell_in[5]),     .DI6   (cell_in[6]),     .DI7   (cell_in[7]),
        .DI8   (cell_in[8]),     .DI9   (cell_in[9]),     .DI10  (cell_in[10]),    .DI11  (cell_in[11]),
        .DI12  (cell_in[12]),    .DI13  (cell_in[13]),    .DI14  (cell_in[14]),    .DI15  (cell_in[15]),
        .DI16  (cell_in[16]),    .DI17  (cell_in[17]),    .DI18  (cell_in[18]),    .DI19  (cell_in[19]),
        .DI20  (cell_in[20]),    .DI21  (cell_in[21]),    .DI22  (cell_in[22]),    .DI23  (cell_in[23]),
        .DI24  (cell_in[24]),    .DI25  (cell_in[25]),    .DI26  (cell_in[26]),    .DI27  (cell_in[27]),
        .DI28  (cell_in[28]),    .DI29  (cell_in[29]),    .DI30  (cell_in[30]),    .DI31  (cell_in[31]),
        .DI32  (cell_in[32]),    .DI33  (cell_in[33]),    .DI34  (cell_in[34]),    .DI35  (cell_in[35]),
        .CLKR  (read_clk),       .CER   (read_enable),    .OCER  (1'b1),           .RST   (1'b0),
        .CSR0  (1'b0),           .CSR1  (1'b0),           .CSR2  (1'b0),
        .ADR0  (1'b0),           .ADR1  (1'b0),           .ADR2  (1'b0),           .ADR3  (read_row[0]),
        .ADR4  (read_row[1]),    .ADR5  (read_row[2]),    .ADR6  (read_row[3]),    .ADR7  (read_row[4]),
        .ADR8  (read_row[5]),    .ADR9  (read_row[6]),    .ADR10 (read_row[7]),    .ADR11 (read_row[8]),
        .ADR12 (read_row[9]),    .ADR13 (read_row[10]),
        .DO0   (cell_out[0]),    .DO1   (cell_out[1]),    .DO2   (cell_out[2]),    .DO3   (cell_out[3]),
        .DO4   (cell_out[4]),    .DO5   (cell_out[5]),    .DO6   (cell_out[6]),    .DO7   (cell_out[7]),
        .DO8   (cell_out[8]),    .DO9   (cell_out[9]),    .DO10  (cell_out[10]),   .DO11  (cell_out[11]),
        .DO12  (cell_out[12]),   .DO13  (cell_out[13]),   .DO14  (cell_out[14]),   .DO15  (cell_out[15]),
        .DO16  (cell_out[16]),   .DO17  (cell_out[17]),   .DO18  (cell_out[18]),   .DO19  (cell_out[19]),
        .DO20  (cell_out[20]),   .DO21  (cell_out[21]),   .DO22  (cell_out[22]),   .DO23  (cell_out[23]),
        .DO24  (cell_out[24]),   .DO25  (cell_out[25]),   .DO26  (cell_out[26]),   .DO27  (cell_out[27]),
        .DO28  (cell_out[28]),   .DO29  (cell_out[29]),   .DO30  (cell_out[30]),   .DO31  (cell_out[31]),
        .DO32  (cell_out[32]),   .DO33  (cell_out[33]),   .DO34  (cell_out[34]),   .DO35  (cell_out[35])
      );
    end

    assign read_data = slice_out[WIDTH-1:0];
`else
    logic [WIDTH-1:0] memory [2**ADDRESS_BITS];
    logic [WIDTH-1:0] latched;

    always_ff @(posedge write_clk)
      if (write_enable) memory[write_address] <= write_data;

    always_ff @(posedge read_clk) begin
      if (read_enable) latched <= memory[read_address];
      read_data <= latched;
    end
`endif
  end

endmodule
