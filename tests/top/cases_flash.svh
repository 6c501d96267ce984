// ============================================================================
// cases_flash.svh : top-level cases of the configuration-flash update
// ============================================================================

  // ==========================================================================
  // Flash registers and map
  // ==========================================================================
  localparam logic [15:0] REG_FLASH_COMMAND = 16'h0080;
  localparam logic [15:0] REG_FLASH_ADDRESS = 16'h0081;
  localparam logic [15:0] REG_FLASH_STATUS  = 16'h0082;
  localparam logic [15:0] REG_FLASH_ID      = 16'h0083;
  localparam logic [15:0] REG_FLASH_DATA    = 16'h00C0;

  localparam int FLASH_READ_ID = 1;
  localparam int FLASH_READ    = 2;
  localparam int FLASH_ERASE   = 3;
  localparam int FLASH_PROGRAM = 4;

  localparam int FLASH_BUSY      = 0;
  localparam int FLASH_ERROR     = 1;
  localparam int FLASH_PROTECTED = 2;
  localparam int FLASH_POWER     = 3;
  localparam int FLASH_REJECTED  = 4;
  localparam int FLASH_FALLBACK  = 8;

  localparam int PRIMARY_BASE  = 32'h00_0000;
  localparam int FALLBACK_BASE = 32'h80_0000;
  localparam int JUMP_PAGE     = 32'hFF_FF00;
  localparam int REGION_BYTES  = 32'h40_0000;

  // Sizes of the test images, far below a real bitstream to keep the run
  // short. The old primary spans two sectors.
  localparam int OLD_IMAGE_BYTES = 6000;
  localparam int NEW_IMAGE_BYTES = 700;
  localparam int KEPT_BYTES      = 8192;

  // ==========================================================================
  // Test images and the boot choice
  // ==========================================================================
  // A test image is 256 bytes of 0xFF, the bitstream preamble FF FF BD B3,
  // the payload length (32 bits, most significant byte first), the payload
  // and a CRC-32 of the payload. It stands in for a bitstream, whose frame
  // CRCs the device checks while it loads.
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input byte unsigned value);
    logic [31:0] next;
    next = crc ^ 32'(value);
    for (int i = 0; i < 8; i++) next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
    return next;
  endfunction

  function automatic byte unsigned payload_byte(input int seed, input int index);
    return 8'((seed * 97) + index * 13 + (index >> 8) * 5);
  endfunction

  function automatic int image_bytes(input int payload);
    return 256 + 8 + payload + 4;
  endfunction

  function automatic byte unsigned image_byte(input int seed, input int payload, input int index);
    logic [31:0] crc;
    if (index < 256) return 8'hFF;
    case (index)
      256, 257: return 8'hFF;
      258: return 8'hBD;
      259: return 8'hB3;
      260, 261, 262, 263: return 8'(payload >> (8 * (263 - index)));
      default: ;
    endcase
    if (index < 264 + payload) return payload_byte(seed, index - 264);
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < payload; i++) crc = crc32_byte(crc, payload_byte(seed, i));
    crc = ~crc;
    return 8'(crc >> (8 * (267 - (index - payload))));
  endfunction

  function automatic bit image_valid(input int base);
    int          length;
    logic [31:0] crc;
    logic [31:0] stored;
    if (config_flash.peek(base + 256) != 8'hFF || config_flash.peek(base + 257) != 8'hFF ||
        config_flash.peek(base + 258) != 8'hBD || config_flash.peek(base + 259) != 8'hB3)
      return 1'b0;
    length = 0;
    for (int i = 0; i < 4; i++) length = (length << 8) | int'(config_flash.peek(base + 260 + i));
    if (length <= 0 || length > REGION_BYTES - 268) return 1'b0;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) crc = crc32_byte(crc, config_flash.peek(base + 264 + i));
    stored = '0;
    for (int i = 0; i < 4; i++) stored = (stored << 8) | 32'(config_flash.peek(base + 264 + length + i));
    return ~crc == stored;
  endfunction

  // The device loads the image at address 0. Only when that load fails does
  // it read the jump command in the last page and load the image it names.
  // This is the testbench's stand-in for the configuration engine, with
  // the jump command laid out as ecpmulti writes it (preamble at byte 16,
  // opcode 0x7E at byte 32 and a READ of the 24-bit address at bytes 36 to
  // 39).
  function automatic int boot_source();
    int target;
    if (image_valid(PRIMARY_BASE)) return PRIMARY_BASE;
    if (config_flash.peek(JUMP_PAGE + 16) != 8'hFF || config_flash.peek(JUMP_PAGE + 18) != 8'hBD ||
        config_flash.peek(JUMP_PAGE + 32) != 8'h7E || config_flash.peek(JUMP_PAGE + 36) != 8'h03)
      return -1;
    target = {8'h00, config_flash.peek(JUMP_PAGE + 37), config_flash.peek(JUMP_PAGE + 38),
              config_flash.peek(JUMP_PAGE + 39)};
    return image_valid(target) ? target : -1;
  endfunction

  // ==========================================================================
  // Flash contents at assembly
  // ==========================================================================
  bit           flash_assembled = 1'b0;
  byte unsigned kept_fallback [KEPT_BYTES];
  byte unsigned kept_jump [256];

  task automatic flash_assemble();
    byte unsigned jump [24];
    if (flash_assembled) return;
    flash_assembled = 1'b1;
    for (int i = 0; i < image_bytes(OLD_IMAGE_BYTES); i++)
      config_flash.poke(PRIMARY_BASE + i, image_byte(1, OLD_IMAGE_BYTES, i));
    for (int i = 0; i < image_bytes(OLD_IMAGE_BYTES); i++)
      config_flash.poke(FALLBACK_BASE + i, image_byte(2, OLD_IMAGE_BYTES, i));
    jump = '{8'hFF, 8'hFF, 8'hBD, 8'hB3, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h22, 8'h00, 8'h00, 8'h00,
             8'h00, 8'h00, 8'h00, 8'h00, 8'h7E, 8'h00, 8'h00, 8'h00, 8'h03, 8'h80, 8'h00, 8'h00};
    foreach (jump[i]) config_flash.poke(JUMP_PAGE + 16 + i, jump[i]);
    for (int i = 0; i < KEPT_BYTES; i++) kept_fallback[i] = config_flash.peek(FALLBACK_BASE + i);
    for (int i = 0; i < 256; i++) kept_jump[i] = config_flash.peek(JUMP_PAGE + i);
    if (boot_source() != PRIMARY_BASE) fail("the assembled flash does not boot its primary image");
  endtask

  task automatic check_protected_area(input string what);
    int changed;
    changed = 0;
    for (int i = 0; i < KEPT_BYTES; i++) if (config_flash.peek(FALLBACK_BASE + i) != kept_fallback[i]) changed++;
    for (int i = 0; i < 256; i++) if (config_flash.peek(JUMP_PAGE + i) != kept_jump[i]) changed++;
    if (changed != 0) fail($sformatf("%s: %0d bytes of the fallback image or the jump page changed", what, changed));
  endtask

  // ==========================================================================
  // Register steps
  // ==========================================================================
  task automatic flash_wait(input string what, output logic [31:0] status);
    real deadline;
    deadline = $realtime + 1_000_000.0;
    forever begin
      link_read(REG_FLASH_STATUS, status);
      if (!status[FLASH_BUSY]) return;
      if ($realtime > deadline) begin
        fail($sformatf("%s: FLASH_STATUS %08h still busy after 1,000 us", what, status));
        return;
      end
      #(2_000.0);
    end
  endtask

  task automatic flash_run(input int code, input int address, input string what, output logic [31:0] status);
    link_write(REG_FLASH_ADDRESS, address);
    link_write(REG_FLASH_COMMAND, code);
    flash_wait(what, status);
  endtask

  // A command that must finish with no status bit but the image bit
  task automatic flash_expect_done(input int code, input int address, input string what);
    logic [31:0] status;
    flash_run(code, address, what, status);
    if (status[7:0] != 8'h00) fail($sformatf("%s: FLASH_STATUS %08h", what, status));
  endtask

  task automatic flash_program_image(input int seed, input int payload, input int first_page, input int pages);
    logic [31:0] word;
    int          index;
    for (int page = first_page; page < first_page + pages; page++) begin
      for (int w = 0; w < 64; w++) begin
        for (int b = 0; b < 4; b++) begin
          index = page * 256 + 4 * w + b;
          word[8*b +: 8] = index < image_bytes(payload) ? image_byte(seed, payload, index) : 8'hFF;
        end
        link_write(REG_FLASH_DATA + 16'(w), word);
      end
      flash_expect_done(FLASH_PROGRAM, PRIMARY_BASE + page * 256, $sformatf("program of page %0d", page));
    end
  endtask

  task automatic flash_read_back(input int seed, input int payload, input int page, input string what);
    logic [31:0] word;
    int          index;
    int          wrong;
    byte unsigned expected;
    wrong = 0;
    flash_expect_done(FLASH_READ, PRIMARY_BASE + page * 256, what);
    for (int w = 0; w < 64; w++) begin
      link_read(REG_FLASH_DATA + 16'(w), word);
      for (int b = 0; b < 4; b++) begin
        index    = page * 256 + 4 * w + b;
        expected = (seed == 0 || index >= image_bytes(payload)) ? 8'hFF : image_byte(seed, payload, index);
        if (word[8*b +: 8] != expected) wrong++;
      end
    end
    if (wrong != 0) fail($sformatf("%s: %0d bytes of page %0d read back wrong", what, wrong, page));
  endtask

  task automatic flash_model_check(input string what);
    if (config_flash.faults != 0)
      fail($sformatf("%s: the flash model saw %0d faults, last: %s", what, config_flash.faults,
                     config_flash.last_fault));
  endtask

  // ==========================================================================
  // flash_update: update of the primary image and read-back
  // ==========================================================================
  task automatic case_flash_update();
    logic [31:0] status;
    logic [31:0] identifier;
    int          pages;

    begin_step("flash identification", 200.0);
    flash_assemble();
    flash_run(FLASH_READ_ID, 0, "read ID", status);
    link_read(REG_FLASH_ID, identifier);
    if (status != 32'h0) fail($sformatf("read ID: FLASH_STATUS %08h, the production image reads 0", status));
    if (identifier != 32'(config_flash.JEDEC_ID))
      fail($sformatf("FLASH_ID %08h, the flash answers %06h", identifier, config_flash.JEDEC_ID));

    begin_step("flash erase", 400.0);
    flash_expect_done(FLASH_ERASE, PRIMARY_BASE, "erase of sector 0");
    flash_expect_done(FLASH_ERASE, PRIMARY_BASE + 4096, "erase of sector 1");
    if (image_valid(PRIMARY_BASE)) fail("the primary image is still valid after its erase");

    begin_step("flash program", 1_500.0);
    pages = (image_bytes(NEW_IMAGE_BYTES) + 255) / 256;
    flash_program_image(3, NEW_IMAGE_BYTES, 0, pages);

    begin_step("flash read-back", 2_500.0);
    for (int page = 0; page < pages; page++)
      flash_read_back(3, NEW_IMAGE_BYTES, page, $sformatf("read-back of page %0d", page));
    flash_read_back(0, 0, 16, "read of erased sector 1");

    begin_step("flash boot choice", 100.0);
    if (boot_source() != PRIMARY_BASE) fail("the updated flash does not boot its new primary image");
    check_protected_area("after the update");
    flash_model_check("flash update");
    note($sformatf("primary image of %0d bytes written in %0d pages and read back, %0d erases and %0d programs",
                   image_bytes(NEW_IMAGE_BYTES), pages, config_flash.erases, config_flash.programs));
    closing_checks(1'b0, 1'b1);
  endtask

  // ==========================================================================
  // flash_protect: erase and program outside the primary region
  // ==========================================================================
  task automatic case_flash_protect();
    logic [31:0] status;
    int          erases;
    int          programs;
    int          codes     [7] = '{FLASH_ERASE, FLASH_PROGRAM, FLASH_ERASE, FLASH_ERASE, FLASH_PROGRAM,
                                   FLASH_ERASE, FLASH_PROGRAM};
    int          addresses [7] = '{FALLBACK_BASE, FALLBACK_BASE, FALLBACK_BASE + 32'h3F_F000,
                                   32'hFF_F000, JUMP_PAGE, REGION_BYTES, 32'h7F_FF00};

    begin_step("flash protection", 400.0);
    flash_assemble();
    erases   = config_flash.erases;
    programs = config_flash.programs;
    foreach (codes[i]) begin
      flash_run(codes[i], addresses[i], $sformatf("command %0d at %06h", codes[i], addresses[i]), status);
      if (status[7:0] != 8'(1 << FLASH_PROTECTED))
        fail($sformatf("command %0d at %06h: FLASH_STATUS %08h, expected the protected bit alone",
                       codes[i], addresses[i], status));
    end

    // The board port reaches the same window
    bc_write(REG_FLASH_ADDRESS, FALLBACK_BASE);
    bc_write(REG_FLASH_COMMAND, FLASH_ERASE);
    bc_read(REG_FLASH_STATUS, status);
    if (status[7:0] != 8'(1 << FLASH_PROTECTED))
      fail($sformatf("erase of the fallback image over the board port: FLASH_STATUS %08h", status));

    if (config_flash.erases != erases || config_flash.programs != programs)
      fail($sformatf("%0d erases and %0d programs reached the flash from refused commands",
                     config_flash.erases - erases, config_flash.programs - programs));
    check_protected_area("after the refused commands");

    // The next command that is taken clears the bit
    flash_expect_done(FLASH_READ_ID, 0, "read ID after the refusals");
    flash_model_check("flash protection");
    closing_checks(1'b0, 1'b1);
  endtask

  // ==========================================================================
  // flash_power_cut: power fail in the middle of an update
  // ==========================================================================
  // power_fail_n falls while the flash programs page 2 of the new image, and
  // the flash loses its supply at once for 20 us. The image stays powered in
  // the testbench, so the refusal of later commands can be read.
  task automatic case_flash_power_cut();
    logic [31:0] status;
    real         deadline;

    begin_step("power cut update", 1_000.0);
    flash_assemble();
    flash_expect_done(FLASH_ERASE, PRIMARY_BASE, "erase of sector 0");
    flash_expect_done(FLASH_ERASE, PRIMARY_BASE + 4096, "erase of sector 1");
    flash_program_image(4, NEW_IMAGE_BYTES, 0, 2);

    begin_step("power cut", 500.0);
    for (int w = 0; w < 64; w++) link_write(REG_FLASH_DATA + 16'(w), {4{8'h5A}});
    link_write(REG_FLASH_ADDRESS, PRIMARY_BASE + 512);
    link_write(REG_FLASH_COMMAND, FLASH_PROGRAM);
    deadline = $realtime + 300_000.0;
    while (!config_flash.busy && $realtime < deadline) #(100.0);
    if (!config_flash.busy) fail("the program of page 2 never started");
    power_fail_n    = 1'b0;
    flash_power_cut = 1'b1;
    note("power_fail_n asserted and the flash supply cut during the program of page 2");
    #(20_000.0);
    flash_power_cut = 1'b0;
    flash_wait("the command cut by the power loss", status);
    if (config_flash.cut_operations != 1)
      fail($sformatf("%0d flash operations were cut, expected the program of page 2", config_flash.cut_operations));

    begin_step("power cut refusals", 200.0);
    link_write(REG_FLASH_DATA, 32'h0);
    flash_run(FLASH_PROGRAM, PRIMARY_BASE + 768, "program after power fail", status);
    if (status[7:0] != 8'(1 << FLASH_POWER))
      fail($sformatf("program after power fail: FLASH_STATUS %08h, expected the power-fail bit alone", status));
    flash_run(FLASH_ERASE, PRIMARY_BASE, "erase after power fail", status);
    if (status[7:0] != 8'(1 << FLASH_POWER))
      fail($sformatf("erase after power fail: FLASH_STATUS %08h, expected the power-fail bit alone", status));
    flash_expect_done(FLASH_READ, PRIMARY_BASE, "read after power fail");

    begin_step("power cut boot choice", 100.0);
    check_protected_area("after the power cut");
    if (image_valid(PRIMARY_BASE)) fail("the primary image is valid after an update cut short");
    if (boot_source() != FALLBACK_BASE)
      fail($sformatf("the next boot loads from %0d, not the fallback image", boot_source()));
    flash_model_check("flash power cut");
    note("the cut update leaves no valid primary image, so the next boot takes the fallback image");
    closing_checks(1'b0, 1'b1);
  endtask

  // ==========================================================================
  // fallback_image: the fallback build refuses host writes
  // ==========================================================================
  // Run on the build made with the runner's --fallback option. The image
  // never finishes start-up, so the case brings the link up on its own.
  // RELOC_DONE within 50 us, or zero
  task automatic fallback_relocation(output logic [31:0] result);
    real deadline;
    deadline = $realtime + 50_000.0;
    while (peer.relocation_count == 0 && $realtime < deadline) #(1_000.0);
    result = '0;
    if (peer.relocation_count != 0) peer.get_relocation(result);
  endtask

  task automatic case_fallback_image();
    logic [31:0] value;
    logic [31:0] completed;
    logic [31:0] relocation;
    logic [7:0]  flush_status;
    longint      seq_before;
    longint      seq_after;
    int unsigned first;
    int          errors_before;

    begin_step("fallback bring-up", 800.0);
    peer.set_kinds_pass(1'b1);
    bc_clocks(8);
    wait_link_up(`TB_LINK_UP_US);
    link_read(REG_FLASH_STATUS, value);
    if (!value[FLASH_FALLBACK]) fail($sformatf("FLASH_STATUS %08h, this is not the fallback build", value));
    link_read(REG_ID, value);
    if (value != IMAGE_ID) fail($sformatf("ID over the link reads %08h", value));

    begin_step("fallback registers", 200.0);
    link_write(REG_SCRATCH, 32'hFA11_BAC4);
    bc_read(REG_SCRATCH, value);
    if (value != 32'hFA11_BAC4) fail($sformatf("SCRATCH over the board port reads %08h", value));
    bc_write(REG_SCRATCH, 32'h0BAD_F00D);
    link_read(REG_SCRATCH, value);
    if (value != 32'h0BAD_F00D) fail($sformatf("SCRATCH over the link reads %08h", value));
    flash_run(FLASH_READ_ID, 0, "read ID in the fallback image", value);
    if (value[7:0] != 8'h00) fail($sformatf("read ID: FLASH_STATUS %08h", value));
    link_read(REG_FLASH_ID, value);
    if (value != 32'(config_flash.JEDEC_ID)) fail($sformatf("FLASH_ID %08h in the fallback image", value));

    // The writes follow the identification of every member, so that a
    // member write of the image would have been possible
    begin_step("fallback members", 1_500.0);
    value = '0;
    while (value[12:0] != ALL_MEMBERS[12:0]) begin
      #(20_000.0);
      bc_read(REG_PRESENT, value);
    end

    // Six writes need the four write credits back, so they all leave the
    // peer only if every refused write returns its credit.
    begin_step("fallback writes", 600.0);
    bc_read48(REG_NEXT_SEQ, seq_before);
    first = next_tag;
    for (int i = 0; i < 6; i++) host_write(900 + i);
    wait_writes_sent(first, 6);
    while (peer.pending_taken != peer.pending_made) #(1_000.0);
    #(100_000.0);
    bc_read48(REG_NEXT_SEQ, seq_after);
    if (peer.completed_tag != 0) fail($sformatf("write %0d completed in the fallback image", peer.completed_tag));
    if (seq_after != seq_before) fail($sformatf("NEXT_SEQ moved from %0d to %0d", seq_before, seq_after));
    if (member_sectors_written() != 0)
      fail($sformatf("%0d member sectors written by the fallback image", member_sectors_written()));

    begin_step("fallback read and flush", 300.0);
    allow_read_errors = 1'b1;
    errors_before     = read_errors;
    host_read(900);
    wait_reads(200.0);
    if (read_errors != errors_before + 1) fail("the read was not answered with RD_ERR");
    peer.flush_with_status(completed, flush_status);
    if (flush_status != FLUSH_NO_COMPLETION || completed != 0)
      fail($sformatf("FLUSH_DONE status %02h tag %0d in the fallback image before RESUME, 02 and 0 expected",
                     flush_status, completed));

    // A victim is refused at once. After RESUME with a tag above 2^31 and no
    // write behind it, a flush is complete with that tag
    begin_step("fallback relocate and resume", 300.0);
    peer.relocate(20'd5);
    fallback_relocation(relocation);
    if (relocation != 32'h0600_0005) fail($sformatf("RELOC_DONE %08h in the fallback image, 06000005 expected", relocation));
    link_write(REG_RESUME, 32'h9000_0000);
    peer.flush_with_status(completed, flush_status);
    if (flush_status != FLUSH_COMPLETE || completed != 32'h9000_0000)
      fail($sformatf("FLUSH_DONE status %02h tag %08h after RESUME in the fallback image, 00 and 90000000 expected",
                     flush_status, completed));
    link_read(REG_STATUS, value);
    if (value[STATUS_STARTUP]) fail($sformatf("STATUS %08h reports start-up done in the fallback image", value));
    link_read(REG_SCRATCH, value);
    if (value != 32'h0BAD_F00D) fail($sformatf("SCRATCH over the link reads %08h after the refused writes", value));
    if (peer.violations != 0) fail($sformatf("the link peer saw %0d protocol violations", peer.violations));
    if (member_faults() != 0) fail($sformatf("the eMMC models saw %0d protocol faults", member_faults()));
    flash_model_check("fallback image");
    note($sformatf("six writes refused with their credits returned, %0d member sectors written", member_sectors_written()));
  endtask

  // ==========================================================================
  // Dispatcher
  // ==========================================================================
  task automatic run_flash_case(input string name, output bit found);
    found = 1'b1;
    case (name)
      "flash_update":    fork case_flash_update(); join
      "flash_protect":   fork case_flash_protect(); join
      "flash_power_cut": fork case_flash_power_cut(); join
      "fallback_image":  fork case_fallback_image(); join
      default: found = 1'b0;
    endcase
  endtask
