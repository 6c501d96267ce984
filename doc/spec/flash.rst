.. ============================================================================
.. flash.rst : configuration flash, fallback image and flash update
.. ============================================================================

Configuration flash and fallback image
======================================

The device configures itself in master SPI mode from a serial NOR flash on
the bank 8 sysCONFIG pins. The flash holds two builds of the same top level:
the production image at address 0 and the fallback image, built with the
``bourges_top`` parameter ``FALLBACK`` set, in the upper half. When the
production image fails to load, the device loads the fallback image through
the dual-boot jump command in the last page of the flash. Either image can
erase, program and read the production region through the flash registers,
so the host can repair or replace the production image from whichever image
is running. Erase and program anywhere else are refused in the image.

Flash map
---------

The flash is 128 Mbit (16 MiB) with 3-byte addresses. Its regions are listed
below. Erase and program are taken only in the primary region, and reads are
taken everywhere.

====================  ============  ============  ======  ==========================  ===============
Region                Start         End           Size    Contents                    Erase, program
====================  ============  ============  ======  ==========================  ===============
Primary image         ``0x000000``  ``0x3FFFFF``  4 MiB   Production bitstream        Taken
Reserved              ``0x400000``  ``0x7FFFFF``  4 MiB   Erased                      Refused
Fallback image        ``0x800000``  ``0xBFFFFF``  4 MiB   Fallback bitstream          Refused
Reserved              ``0xC00000``  ``0xFFFEFF``  4 MiB   Erased                      Refused
Jump command          ``0xFFFF00``  ``0xFFFFFF``  256 B   Dual-boot jump to 0x800000  Refused
====================  ============  ============  ======  ==========================  ===============

Each bitstream is placed 256 bytes after the start of its region, behind
256 bytes of 0xFF, as ecpmulti places it. The upper half holds everything
that the image must never change, so a block protection of the upper half in
the flash itself can back up the refusal in the image (see the board
requirements below).

The region size follows from the size of an LFE5U-85F bitstream, which is
fixed except for the initial contents of each EBR. The sizes below were read
from ecppack (Trellis 1.4-12-ge821bcb) on the routed configuration of the
whole design from the place-and-route trial with the static placer (173
EBRs), packed as it is and again with its EBR contents removed.

==========================================  ==============  ==========================================
Bitstream                                   Bytes           Source
==========================================  ==============  ==========================================
No EBR contents                             1,927,725       ecppack, EBR contents removed
Full design, 173 EBRs                       2,328,739       ecppack
Full design, 173 EBRs, ``--compress``       1,504,134       ecppack ``--compress``
Each EBR with contents                      2,318           (2,328,739 − 1,927,725) / 173
All 208 EBRs, uncompressed                  2,409,869       1,927,725 + 208 × 2,318
==========================================  ==============  ==========================================

The largest possible uncompressed bitstream and its 256 lead bytes fill
57.5% of a 4 MiB region. A 2 MiB region would not hold the design even at 173
EBRs uncompressed, so the region size does not depend on compression.

Configuration and boot
----------------------

The project relies on the following device and tool behaviour.

* The CFG pins select master SPI mode. The device then reads the flash from
  address 0 with the single-bit READ command (0x03) on MCLK at its default
  rate.
* The bitstreams are packed by ``ecppack --compress``, as ``flow/pnr.sh``
  does, and with no other option. ``--spimode`` is not used, so no dual or
  quad read is needed and WP# and HOLD# are not data pins during loading.
  ``--freq`` is not used, so MCLK keeps its default rate. ``--bootaddr`` is
  not used, because no image asks for a reconfiguration and the fall back
  after a failed load is the dual-boot jump, not a multi-boot address.
* Dual boot, as Lattice describes it for the ECP5 in "LatticeECP3,
  LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot Feature"
  (TN1216): when the pattern at address 0 fails to load, the device reads
  the jump command at the top of the flash and loads the golden pattern that
  it names. Here the golden pattern is the fallback image.
* ``tools/flash_image.py`` writes the jump page. Its 256 bytes were compared
  once with the page that ecpmulti 1.4-12-ge821bcb writes for a golden image
  at 0x800000 in a 128 Mbit flash, and were identical.

The board must provide the following.

* A 3.3 V SPI NOR flash of 128 Mbit with 3-byte addressing, 4 KiB sector
  erase (0x20), 256-byte page program (0x02), READ (0x03), READ ID (0x9F),
  WRITE ENABLE (0x06) and READ STATUS (0x05, bit 0 busy, bit 1 write enable
  latch), readable at 50 MHz with READ.
* CFG pins strapped for master SPI mode.
* Pull-ups on WP# and HOLD# (D2 and D3), because the device does not drive
  them while it loads.
* A way to reload the device (PROGRAMN or a power cycle), driven by the
  board controller, because the image cannot start a reconfiguration.
* At assembly, the production image at 0x000000, the fallback image at
  0x800000 and the jump page at 0xFFFF00, as ``make images`` assembles them.
  A block protection of the upper half with the status register write
  disable bit set is recommended. The image holds WP# low, so that
  protection cannot be undone in the field.

Flash update
------------

``flash_update`` runs in the core domain. It takes register accesses from
the register file at 0x0080 to 0x00FF and drives the flash through a shift
engine in SPI mode 0. The serial clock is the core clock divided by four
(23.4 MHz) and leaves through USRMCLK on the MCLK pin. MOSI changes with the
falling edge, and MISO is sampled one core cycle after the rising edge. A
256-byte page buffer (64 words) is shared between the register window and
the engine. The registers are given in the registers section.

A command runs as a sequence of flash transactions with chip select high for
32 core cycles (341 ns) between them. Every command first reads the flash
status until the busy bit is clear, which waits out an erase or a program
that a core reset left running in the flash. The sequences are listed below.

=============  ===========================================================================
Command        Transactions after the busy wait
=============  ===========================================================================
READ ID        0x9F, three bytes in, kept in FLASH_ID
READ           0x03 and the page address, 256 bytes in, kept in the page buffer
ERASE          0x06, then 0x05 (the write enable latch must be set, or ERROR), then 0x20
               and the sector address, then 0x05 until the busy bit clears
PROGRAM        As ERASE, with 0x02, the page address and the 256 bytes of the page buffer
=============  ===========================================================================

A status poll that still reads busy after 2^26 core cycles (716 ms) ends the
command with ERROR. A page program holds the bus for 260 bytes, 88.7 µs,
before the flash programs. The erase and program times of the flash are not
the image's and are not budgeted here.

The interface timing is budgeted below. nextpnr does not time the flash
pins, and every figure marked assumed must be checked against the board and
the flash data sheet.

=============================================  ==========  ==========================
Item                                           Time        Source
=============================================  ==========  ==========================
Falling edge launched to MISO sampled          32.0 ns     Three core cycles
Core register to MCLK pin through USRMCLK      10.0 ns     Assumed
Board, each way                                2 × 1.0 ns  Assumed
Flash clock low to output valid                7.0 ns      Assumed, as the model
MISO pad to register                           3.0 ns      Assumed
Setup margin                                   10.0 ns     32.0 − 22.0
MISO hold after the sample                     10.7 ns     Next falling edge launched
                                                           one core cycle later
=============================================  ==========  ==========================

Protection and power fail
-------------------------

An ERASE or PROGRAM whose address lies outside 0x000000 to 0x3FFFFF is
refused before any transaction: nothing is sent to the flash, FLASH_STATUS
bit 2 (PROTECTED) is set and BUSY stays low. Both commands act inside one
4 KiB sector or one 256-byte page, so the address decides for the whole
operation. No command of the image writes the flash status register.

From the first core cycle in which the synchronized power-fail input is
seen, ERASE and PROGRAM are refused with FLASH_STATUS bit 3 (POWER_FAIL),
until a core reset. A command already running goes on, because the flash
finishes or loses it with its supply. READ and READ ID still run.

A power loss during an update can therefore leave the primary region partly
erased or partly programmed, but never touches the fallback image or the
jump page. The partly written primary image fails its CRC checks when the
device loads it, so the next boot loads the fallback image, from which the
host repeats the update. A core reset stops the engine and raises chip
select. The flash completes an erase or program that had started, and the
next command waits for it.

Fallback image
--------------

The fallback image is ``bourges_top`` with ``FALLBACK`` set. It differs from
the production image as listed below, and the link, the register tunnel, the
board-controller port and the flash update are the same.

=====================  ==========================================================================
Part                   Fallback behaviour
=====================  ==========================================================================
Commit engine          Held as after power fail from reset (``core_top`` parameter
                       ``WRITES_DISABLED``): no stripe opens, seals or retires and no write
                       completes
Host writes            Handed back as in the write hold before RESUME and as after power fail
                       after it. The payload is released, the credit returns and the write is
                       never completed
Host reads             Answered at once with RD_ERR, status 0x0000_0800, by ``fallback_gate``
FLUSH                  Answered at once by the dispatcher, with status 0x02 and zero before
                       RESUME. After it, with 0x00 and the RESUME tag while no WRITE has followed,
                       and with 0x01 and that tag once one has, because every WRITE is refused
RELOCATE               Answered at once with RELOC_DONE status 0x06
Members                Identified as in the production image, which changes no stored data.
                       No member write is issued
SDRAM                  Cleared by start-up and not used afterwards
Status                 STATUS bit 4 (start-up done) stays low. FLASH_STATUS bit 8 reads 1
=====================  ==========================================================================

``make pack-fallback`` synthesizes and packs the fallback image (CI), and
``make images`` routes both images on seed 1, packs them and assembles the
flash image (outside CI).

Verification and limits
-----------------------

The top-level cases of the flash update, with the SPI flash model on the
flash pins, are listed below.

=================  ===========================================================================
Case               Stimulus and pass condition
=================  ===========================================================================
flash_update       READ ID, erase of two sectors, program of a 968-byte test image in four
                   pages, read-back of every page and of the erased sector. The new image
                   is chosen by the testbench's boot rule, the fallback region and the jump
                   page are unchanged
flash_protect      Seven erases and programs in the fallback region, the jump page and the
                   reserved regions over the link, one over the board port. Each reads
                   PROTECTED alone, no erase or program reaches the flash, nothing changes
flash_power_cut    power_fail_n and a 20 µs flash supply cut during the program of page 2
                   of an update. Later erase and program read POWER_FAIL, the fallback
                   region is unchanged, the primary is invalid and the boot rule chooses
                   the fallback image
fallback_image     Fallback build: SCRATCH and FLASH registers over the link and the board
                   port. Once all thirteen members are identified, six host writes refused
                   with their credits returned, no member sector written, NEXT_SEQ
                   unchanged, a read answered with RD_ERR, a FLUSH answered with status
                   0x02 and zero, a RELOCATE with 0x06, and after RESUME with the tag
                   0x9000_0000 a FLUSH answered with 0x00 and that tag
=================  ===========================================================================

The runs below were made with ``tests/top/run_tests.py`` on a copy of the
committed tree at commit 9cdc3a6 with the flash work added, because other
units were being changed in the working tree at the time.

===========================  ===========  ================================================================
Run                          Result       Figures
===========================  ===========  ================================================================
flash                        PASS         Three parts, 208 s of 813 s with the build, 3,337 µs simulated.
                                          Four pages programmed and read back, 2 erases and 4 programs
fallback_image               PASS         Fallback build, 37 s, 704 µs simulated. All members identified
                                          at 541 µs, then six writes refused, no member sector written,
                                          RD_ERR status 0x0000_0800
flash, region decode fault   FAIL         Erase and program let through in 0x800000 to 0xBFFFFF.
                                          flash_protect fails first on "command 3 at 800000:
                                          FLASH_STATUS 00000000", 2 erases and 1 program reach the flash
                                          and 3,823 bytes of the fallback image change
flash_update alone           PASS         The same faulty build, so the final jump layout and boot rule
                                          were run
flash_power_cut alone        PASS         The same faulty build. The boot rule takes the fallback image
``make pack-fallback``       PASS         8 min 5 s. 44,415 LUT4s, 33,024 flip-flops, 174 of 208 EBRs
                                          (the page buffer takes one), 230 of 365 I/O, USRMCLK 1 of 1
``make pack``                PASS         Production image of the same tree: 48,367 LUT4s, 34,600
                                          flip-flops, 174 of 208 EBRs
===========================  ===========  ================================================================

The first flash run used the jump page at offset 0 of the last page, before
the cases were moved to the ecpmulti layout. The pack check also fails, as
required, on the production netlist, which holds no fallback gate.
``make images`` was not run, so no routed fallback bitstream exists yet.

The following cannot be checked without the board: that the device falls
back to the jump command after a failed load (the testbench's boot rule only
models it), the MCLK path through USRMCLK and every delay in the budget
above, the CFG strapping and the pull-ups, the flash's erase and program
times, its block protection, and the loading of either bitstream.
