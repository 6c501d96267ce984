// ============================================================================
// raid_pkg.sv : shared sizes, formats and checksums
// ============================================================================

package raid_pkg;

  // Shared constants, so not every unit uses each one
  /* verilator lint_off UNUSEDPARAM */

  // --------------------------------------------------------------------------
  // Array geometry
  // --------------------------------------------------------------------------
  localparam int MEMBER_COUNT     = 13;
  localparam int ARRAY_MEMBERS    = 12;
  localparam int DATA_CHUNKS      = 10;
  localparam int PAGES_PER_CHUNK  = 4;
  localparam int SLOTS            = 40;
  localparam int BLOCK_SLOTS      = 39;
  localparam int SUMMARY_SLOT     = 39;
  localparam int WORDS_PER_PAGE   = 512;
  localparam int SECTORS_PER_PAGE = 8;
  localparam int SECTORS_PER_CHUNK = 32;
  localparam int ACCUMULATORS     = 3;

  localparam int STRIPE_BITS  = 20;
  localparam int BLOCK_BITS   = 25;
  localparam int SLOT_BITS    = 6;
  localparam int SEQ_BITS     = 48;
  localparam int SECTOR_BITS  = 25;
  localparam int LOGICAL_BLOCKS = 29_360_128;

  localparam logic [31:0] SUMMARY_MAGIC    = 32'h4252_5301;
  localparam logic [31:0] MEMBERSHIP_MAGIC = 32'h4252_4D01;

  typedef logic [STRIPE_BITS-1:0] stripe_t;
  typedef logic [BLOCK_BITS-1:0]  block_t;
  typedef logic [SEQ_BITS-1:0]    seq_t;

  // --------------------------------------------------------------------------
  // Table entry and stripe record
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic          mapped;
    logic [4:0]    zero;
    stripe_t       stripe;
    logic [5:0]    slot;
  } table_entry_t;

  typedef struct packed {
    logic [12:0]   mask;
    logic [5:0]    valid_count;
    logic [12:0]   seq_high;
  } record_word1_t;

  localparam logic [24:0] SDRAM_TABLE_BASE  = 25'h000_0000;
  localparam logic [24:0] SDRAM_RECORD_BASE = 25'h1C0_0000;
  localparam logic [24:0] SDRAM_RING_BASE   = 25'h1E0_0000;
  localparam logic [24:0] SDRAM_SCRATCH_BASE = 25'h1F0_0000;

  // Phase of the SDRAM clock pin against clk_sdram, in degrees. It places the
  // read capture and follows from the board figures of the SDRAM timing
  // budget, which are assumed until the board is measured.
  localparam int SDRAM_PIN_PHASE = 165;

  // --------------------------------------------------------------------------
  // Summary entry
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    ENTRY_EMPTY      = 2'd0,
    ENTRY_HOST       = 2'd1,
    ENTRY_RELOCATION = 2'd2,
    ENTRY_PAD        = 2'd3
  } entry_kind_t;

  typedef struct packed {
    logic          live;
    entry_kind_t   kind;
    logic [3:0]    zero;
    block_t        block;
  } summary_entry_t;

  typedef enum logic [1:0] {
    STRIPE_DATA    = 2'd0,
    STRIPE_CARRIER = 2'd1,
    STRIPE_RESEAL  = 2'd2,
    STRIPE_STARTUP = 2'd3
  } stripe_kind_t;

  // --------------------------------------------------------------------------
  // Core buses
  // --------------------------------------------------------------------------
  // Write bus beat. A page is 512 consecutive beats with no gaps.
  typedef enum logic [1:0] {
    WRITE_DATA = 2'd0,
    WRITE_P    = 2'd1,
    WRITE_Q    = 2'd2
  } write_kind_t;

  typedef struct packed {
    logic          valid;
    logic          first;
    logic          last;
    logic [3:0]    member;     // 15 when no member buffer takes the page
    logic [1:0]    accumulator; // 3 when no accumulator takes the page
    write_kind_t   kind;
    logic [3:0]    chunk;
    logic [1:0]    page;
    logic [8:0]    word;
    logic [71:0]   data;
  } write_beat_t;

  // Read bus beat, from a member read buffer to one consumer
  typedef enum logic [1:0] {
    READ_TO_LINK   = 2'd0,
    READ_TO_MOVER  = 2'd1,
    READ_TO_SOLVER = 2'd2,
    READ_TO_CORE   = 2'd3
  } read_dest_t;

  typedef struct packed {
    logic          valid;
    logic          first;
    logic          last;
    logic [3:0]    member;
    read_dest_t    dest;
    logic [8:0]    word;
    logic [71:0]   data;
  } read_beat_t;

  // --------------------------------------------------------------------------
  // Member commands
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    MEMBER_NOP   = 2'd0,
    MEMBER_WRITE = 2'd1,
    MEMBER_READ  = 2'd2
  } member_op_t;

  typedef struct packed {
    member_op_t    op;
    logic [SECTOR_BITS-1:0] sector;
    logic [7:0]    tag;
  } member_cmd_t;

  typedef enum logic [1:0] {
    MEMBER_OK      = 2'd0,
    MEMBER_CRC     = 2'd1,
    MEMBER_TIMEOUT = 2'd2,
    MEMBER_DEVICE  = 2'd3
  } member_status_t;

  typedef struct packed {
    member_op_t     op;
    logic [7:0]     tag;
    member_status_t status;
  } member_done_t;

  // --------------------------------------------------------------------------
  // SDRAM requests
  // --------------------------------------------------------------------------
  // COMPARE_WRITE writes (old & ~mask) | (data & mask) when
  // (old & compare_mask) == compare, and ADD writes the field under mask of
  // old + data. Both return the old word, and both are atomic.
  typedef enum logic [1:0] {
    SDRAM_READ          = 2'd0,
    SDRAM_WRITE         = 2'd1,
    SDRAM_COMPARE_WRITE = 2'd2,
    SDRAM_ADD           = 2'd3
  } sdram_op_t;

  typedef struct packed {
    sdram_op_t     op;
    logic [24:0]   address;
    logic [31:0]   data;
    logic [31:0]   mask;
    logic [31:0]   compare;
    logic [31:0]   compare_mask;
    logic [3:0]    tag;
  } sdram_request_t;

  typedef struct packed {
    logic [31:0]   data;
    logic          match;
    logic [3:0]    tag;
  } sdram_response_t;

  // --------------------------------------------------------------------------
  // Link packet types
  // --------------------------------------------------------------------------
  localparam logic [7:0] PKT_WRITE      = 8'h01;
  localparam logic [7:0] PKT_READ       = 8'h02;
  localparam logic [7:0] PKT_REG_WR     = 8'h03;
  localparam logic [7:0] PKT_REG_RD     = 8'h04;
  localparam logic [7:0] PKT_FLUSH      = 8'h05;
  localparam logic [7:0] PKT_RELOCATE   = 8'h06;
  localparam logic [7:0] PKT_RD_DATA    = 8'h41;
  localparam logic [7:0] PKT_RD_ERR     = 8'h42;
  localparam logic [7:0] PKT_WR_DONE    = 8'h43;
  localparam logic [7:0] PKT_REG_DATA   = 8'h44;
  localparam logic [7:0] PKT_FLUSH_DONE = 8'h45;
  localparam logic [7:0] PKT_EVENT      = 8'h46;
  localparam logic [7:0] PKT_RELOC_DONE = 8'h47;
  localparam logic [7:0] PKT_ACK        = 8'hC1;
  localparam logic [7:0] PKT_NAK        = 8'hC2;
  localparam logic [7:0] PKT_CREDIT     = 8'hC3;

  // Register that ends the write hold of a core reset, seen by the framer
  localparam logic [15:0] REG_RESUME_ADDRESS = 16'h001C;

  // --------------------------------------------------------------------------
  // SECDED (72,64)
  // --------------------------------------------------------------------------
  // Extended Hamming code. Data bits take the codeword positions 1 to 71 that
  // are not powers of two, in order. Check bit i (0 to 6) is the XOR of the
  // data bits whose position has bit i set, and check bit 7 is the XOR of all
  // data and check bits 0 to 6.
  // Mask of the data bits that feed check bit i
  function automatic logic [63:0] secded_mask(input logic [2:0] i);
    logic [63:0] mask;
    int          b;
    mask = '0;
    b = 0;
    for (int p = 3; p < 72; p++) begin
      if ((p & (p - 1)) != 0) begin
        mask[b] = p[{2'b00, i}];
        b++;
      end
    end
    return mask;
  endfunction

  localparam logic [63:0] SECDED_MASK_0 = secded_mask(3'd0);
  localparam logic [63:0] SECDED_MASK_1 = secded_mask(3'd1);
  localparam logic [63:0] SECDED_MASK_2 = secded_mask(3'd2);
  localparam logic [63:0] SECDED_MASK_3 = secded_mask(3'd3);
  localparam logic [63:0] SECDED_MASK_4 = secded_mask(3'd4);
  localparam logic [63:0] SECDED_MASK_5 = secded_mask(3'd5);
  localparam logic [63:0] SECDED_MASK_6 = secded_mask(3'd6);

  function automatic logic [6:0] secded_syndrome(input logic [63:0] data);
    return {^(data & SECDED_MASK_6), ^(data & SECDED_MASK_5), ^(data & SECDED_MASK_4),
            ^(data & SECDED_MASK_3), ^(data & SECDED_MASK_2), ^(data & SECDED_MASK_1),
            ^(data & SECDED_MASK_0)};
  endfunction

  function automatic logic [7:0] secded_encode(input logic [63:0] data);
    logic [7:0] check;
    check[6:0] = secded_syndrome(data);
    check[7]   = ^data ^ ^check[6:0];
    return check;
  endfunction

  typedef struct packed {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } secded_result_t;

  function automatic secded_result_t secded_decode(input logic [71:0] word);
    secded_result_t result;
    logic [6:0]  syndrome;
    logic        parity;
    logic [63:0] data;
    int          b;
    syndrome = secded_syndrome(word[63:0]) ^ word[70:64];
    data     = word[63:0];
    parity   = ^word;
    result.data          = word[63:0];
    result.corrected     = 1'b0;
    result.uncorrectable = 1'b0;
    if (syndrome > 7'd71) begin
      result.uncorrectable = 1'b1;
    end else if (syndrome != 0 && parity) begin
      result.corrected = 1'b1;
      b = 0;
      for (int p = 3; p < 72; p++) begin
        if ((p & (p - 1)) != 0) begin
          if (7'(p) == syndrome) data[b] = ~word[b];
          b++;
        end
      end
      result.data = data;
    end else if (syndrome != 0) begin
      result.uncorrectable = 1'b1;
    end else if (parity) begin
      result.corrected = 1'b1;
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // GF(2^8), polynomial 0x11D
  // --------------------------------------------------------------------------
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // Coefficient g^k of data chunk k, g = 0x02
  function automatic logic [7:0] q_coefficient(input logic [3:0] chunk);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < 15; i++)
      if (i < chunk) value = gf_mul(value, 8'h02);
    return value;
  endfunction

  function automatic logic [63:0] gf_scale64(input logic [63:0] data, input logic [7:0] coefficient);
    logic [63:0] result;
    for (int i = 0; i < 8; i++)
      result[8*i +: 8] = gf_mul(data[8*i +: 8], coefficient);
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // CRC-32, reflected 0xEDB88320, one 32-bit word per call
  // --------------------------------------------------------------------------
  // The running value is kept uninverted. Start at 32'hFFFF_FFFF and invert
  // at the end. Bytes enter least significant first.
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 32; i++)
      value = (value >> 1) ^ ((value[0] ^ word[i]) ? 32'hEDB8_8320 : 32'h0);
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Parity rotation
  // --------------------------------------------------------------------------
  // Stripe index mod 12, from mod 4 and mod 3. Nibbles all weigh 1 mod 3
  // (16 = 1 mod 3), so the mod 3 residue is a tree of nibble residues. Each
  // step is a table, because a digit sum and a modulo would be mapped to
  // carry chains and a divider.
  function automatic logic [1:0] nibble_residue(input logic [3:0] nibble);
    case (nibble)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: return 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       return 2'd1;
      default:                              return 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] residue_sum(input logic [1:0] left, input logic [1:0] right);
    case ({left, right})
      4'b00_00, 4'b01_10, 4'b10_01: return 2'd0;
      4'b00_01, 4'b01_00, 4'b10_10: return 2'd1;
      default:                      return 2'd2;
    endcase
  endfunction

  function automatic logic [3:0] stripe_rotation(input logic [19:0] stripe);
    logic [1:0] mod3;
    mod3 = residue_sum(residue_sum(residue_sum(nibble_residue(stripe[3:0]), nibble_residue(stripe[7:4])),
                                   residue_sum(nibble_residue(stripe[11:8]), nibble_residue(stripe[15:12]))),
                       nibble_residue(stripe[19:16]));
    case ({stripe[1:0], mod3})
      4'b00_00: return 4'd0;
      4'b01_01: return 4'd1;
      4'b10_10: return 4'd2;
      4'b11_00: return 4'd3;
      4'b00_01: return 4'd4;
      4'b01_10: return 4'd5;
      4'b10_00: return 4'd6;
      4'b11_01: return 4'd7;
      4'b00_10: return 4'd8;
      4'b01_00: return 4'd9;
      4'b10_01: return 4'd10;
      default:  return 4'd11;
    endcase
  endfunction

  // Member of data chunk k for a stripe whose index mod 12 is rotation
  function automatic logic [3:0] data_member(input logic [3:0] rotation, input logic [3:0] chunk);
    logic [4:0] sum;
    sum = {1'b0, rotation} + 5'd2 + {1'b0, chunk};
    return (sum >= 5'd24) ? 4'(sum - 5'd24) : (sum >= 5'd12) ? 4'(sum - 5'd12) : sum[3:0];
  endfunction

  function automatic logic [3:0] p_member(input logic [3:0] rotation);
    return rotation;
  endfunction

  function automatic logic [3:0] q_member(input logic [3:0] rotation);
    return (rotation == 4'd11) ? 4'd0 : rotation + 4'd1;
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
