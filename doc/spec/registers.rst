.. ============================================================================
.. registers.rst : register map and board-controller port
.. ============================================================================

Registers
=========

Register map
------------

Registers are 32 bits wide at 16-bit word addresses. The host reaches them
with REG_WR and REG_RD packets, the board controller through its SPI port.
A write to a read-only register or to an unused address has no effect. A
read of a write-only register or of an unused address returns zero, and so
do the unused bits of every register. Bits 31:16 of the tag of a REG_WR or
REG_RD are ignored. The registers are listed below.

==============  =================  ======  ====================  ================================================
Address         Name               Access  Reset                 Contents
==============  =================  ======  ====================  ================================================
0x0000          ID                 RO      0x4252_0001           Image identifier and version
0x0001          STATUS             RO      0x40                  Bit 0 link up, 1 power fail (power_fail_n low
                                                                 now; writes stay refused until a core reset),
                                                                 2 host stall,
                                                                 3 internal error, 4 start-up done, 5 SDRAM ready,
                                                                 6 write hold (host writes handed back until RESUME)
0x0002          CONTROL            WO      0                     Bit 0 flush, bit 1 clear errors, bits 13:8 reset
                                                                 requests for rx, tx, core, mem, sdram, bc; all
                                                                 self-clearing
0x0003          FLUSH_TIME         RW      1000                  Flush timer in µs, 1 to 65,535, in bits 15:0.
                                                                 Bits 31:16 are ignored. A write of 0 is taken
                                                                 and read back as 1
0x0004          MEMBER_PRESENT     RO      0                     Bit m set when member m is identified
0x0005          MEMBER_FAILED      RO      0                     Bit m set when member m has failed
0x0006          EVENT_STATUS       RW1C    0                     Bit 0 space low, 1 internal error, 2 member failed,
                                                                 3 accumulator uncorrectable, 4 power fail,
                                                                 5 SDRAM error, 6 core started
0x0007          EVENT_MASK         RW      0xFF                  Events that raise bc_irq_n and EVENT packets,
                                                                 bits 7:0 kept, bits 31:8 read as zero
0x0008, 0x0009  HORIZON            RO      0                     Commit horizon, bits 31:0 then 47:32
0x000A, 0x000B  ACKNOWLEDGED       RO      0                     Acknowledged horizon A, low then high
0x000C, 0x000D  NEXT_SEQ           RO      1                     Next sequence number, low then high
0x000E          FREE_COUNT         RO      0                     Stripes in the free ring
0x000F          COMPLETED_TAG      RO      0                     Highest completed write tag
0x0010-0x0014   LINK_COUNTERS      RO      0                     CRC errors, NAKs sent, NAKs received, replays,
                                                                 retrains (16 bits, saturating)
0x0018-0x001A   ACC_CORRECTED      RO      0                     Corrected SECDED errors of accumulators 0 to 2
0x001B          ACC_UNCORRECTABLE  RO      0                     Bit a set after an uncorrectable error in
                                                                 accumulator a
0x001C          RESUME             WO      0                     Last completed write tag of the host. Ends the
                                                                 write hold (link only, see below)
0x001F          SCRATCH            RW      0                     Free for software
0x0020 + 4m     MEMBER_FLAGS       RO      0                     Bit 0 present, bit 1 failed, for member m
0x0021 + 4m     MEMBER_SEC_COUNT   RO      0                     SEC_COUNT of member m
0x0022 + 4m     MEMBER_CRC         RO      0                     CRC errors of member m
0x0023 + 4m     MEMBER_TIMEOUTS    RO      0                     Time-outs of member m
0x0080          FLASH_COMMAND      WO      0                     Bits 2:0 start a flash command: 1 READ ID, 2 READ,
                                                                 3 ERASE, 4 PROGRAM
0x0081          FLASH_ADDRESS      RW      0                     Flash byte address, bits 23:0
0x0082          FLASH_STATUS       RO      0                     Bit 0 busy, 1 error, 2 protected, 3 power fail,
                                                                 4 rejected, 8 fallback image
0x0083          FLASH_ID           RO      0                     Bytes of the last READ ID, first byte in 23:16
0x00C0-0x00FF   FLASH_DATA         RW      0 at configuration,   Page buffer, 64 words
                                           kept by a core reset
==============  =================  ======  ====================  ================================================

The high half of a 48-bit value is latched when its low half is read, so a
read of the low half followed by the high half returns one consistent value.

MEMBER_PRESENT and bit 0 of MEMBER_FLAGS rise up to 16 core cycles after the
member is identified, and MEMBER_SEC_COUNT, MEMBER_CRC and MEMBER_TIMEOUTS
return a value up to 16 core cycles old. A read that finds a member present
returns that member's SEC_COUNT.

Every core reset, power-on included, starts the write hold (STATUS bit 6).
While it lasts every WRITE is handed back without being placed or completed,
and its credit returns. A REG_WR of RESUME over the link with the host's last
completed tag T ends the hold, and the completed tag restarts from T. The
host then resends its writes from T + 1 in order. RESUME acts in the link's
command order, so every WRITE sent after it is taken. A write of RESUME from
the board port, or over the link outside the hold, has no effect on the core.
The link takes T + 1 as the tag that the next WRITE must carry from the first
RESUME that it accepts after it sees the core reset (host link, sequence
numbers).

Flash registers
---------------

The flash registers reach the configuration flash through ``flash_update``,
as given in the section on the configuration flash. A command is started by
a write of FLASH_COMMAND while FLASH_STATUS bit 0 (BUSY) is low. It acts on
FLASH_ADDRESS as listed below, and its outcome stays in FLASH_STATUS until
the next command is taken.

=============  =====  ========================================================================
Command        Code   Action
=============  =====  ========================================================================
READ ID        1      Reads the three identification bytes into FLASH_ID
READ           2      Reads the 256-byte page at FLASH_ADDRESS (bits 7:0 taken as zero) into
                      FLASH_DATA
ERASE          3      Erases the 4 KiB sector at FLASH_ADDRESS (bits 11:0 ignored)
PROGRAM        4      Programs FLASH_DATA into the page at FLASH_ADDRESS (bits 7:0 taken as
                      zero)
=============  =====  ========================================================================

The status bits are listed below. Bits 1 to 4 clear when a command is taken.

=====  ==========  ============================================================================
Bit    Name        Set when
=====  ==========  ============================================================================
0      BUSY        A command runs
1      ERROR       The write enable latch was not set before an erase or program, or the flash
                   stayed busy for 2^26 core cycles (716 ms)
2      PROTECTED   An erase or program outside 0x000000 to 0x3FFFFF was refused and nothing
                   was sent to the flash
3      POWER_FAIL  An erase or program was refused after power fail
4      REJECTED    FLASH_COMMAND was written while BUSY, or with an unknown code, and ignored
8      FALLBACK    The running image is the fallback image (constant)
=====  ==========  ============================================================================

Byte 4w + b of the page sits in bits 8b + 7 to 8b of FLASH_DATA word w.
While BUSY is high, writes of FLASH_ADDRESS and FLASH_DATA are ignored and a
read of FLASH_DATA returns zero. A core reset during a READ leaves FLASH_DATA
partly loaded and FLASH_STATUS at zero, as after a completed command, so the
host repeats a READ or an update that a core reset has cut.

Board-controller port
---------------------

The board controller is an SPI master in mode 0 at up to 25 MHz on bc_sck,
bc_cs_n, bc_mosi and bc_miso. Bits are sent most significant first. A frame
starts when bc_cs_n falls and ends when it rises, and a frame cut short has no
effect. Bits after the 56th of a write frame and after the 64th of a read
frame are ignored. The first rising edge of bc_sck must follow the fall of
bc_cs_n by the controller lead of the port timing budget (20 ns), because
that fall releases the frame logic. The frames are listed below.

=======  ==========================================================  ===========
Frame    Bits on bc_mosi                                             Length
=======  ==========================================================  ===========
Write    Opcode 0x02, address (16), data (32)                        56 bits
Read     Opcode 0x01, address (16), eight turnaround bits, then the
         32 data bits are returned on bc_miso                        64 bits
=======  ==========================================================  ===========

The access crosses into the core through a toggle handshake. The eight
turnaround bits give the core about 300 ns at 25 MHz, and the read data must
have arrived before the last turnaround bit. An answer that is late reads as
0xFFFF_FFFF. bc_irq_n is asserted low while any event that EVENT_MASK enables
is pending in EVENT_STATUS.

A reset of the port, by CONTROL bit 13 or by a core reset, holds the port
until the next fall of bc_cs_n, so a frame in progress is dropped and the
next frame is taken whole. A write frame that a reset drops has no effect,
and a read frame reads as ones from the point where the reset cut it, so a
dropped read returns 0xFFFF_FFFF like a late answer. A reset written by a
board frame starts about twelve core cycles after the frame's last bit and
lasts at most four (130 to 170 ns), so bc_cs_n must stay high for at least
500 ns after such a frame or the next frame can be dropped. A core reset
requested over the link can drop a board frame at any time, so a board
controller that did not request a reset reads back what it wrote. The crossings of the port into the core and back
are listed in the clock and reset plan of the specification, section Clock
crossings (rows B1 to B6).

Port timing budget
~~~~~~~~~~~~~~~~~~

bc_sck reaches the port's flops through a primary-clock pin of bank 2 and the
global clock network. bc_mosi and bc_cs_n are taken by fabric flops on the
rising edge, and bc_miso is launched by a fabric flop on the falling edge.
All four pins are LVCMOS18, and the drive that the bitstream sets for 1.8 V
pins is the default, as the pin and bank plan records. No public ECP5 figure
for LVCMOS18 pad delays was found, so every FPGA figure below is assumed, and
so is every figure of the controller. Times are counted from the controller's
own bc_sck edge, at 25 MHz.

=====================================================  ===============  ========
Figure                                                 Value            Source
=====================================================  ===============  ========
bc_sck period, each half                               40 ns, 20 ns     Port rate
Controller MOSI and CS valid after the falling edge    10 ns max        Assumed
Controller MOSI hold after the falling edge            0 ns min         Assumed
Controller MISO setup and hold at the rising edge      5 ns, 2 ns       Assumed
Controller lead, bc_cs_n fall to first rising edge     20 ns min        Assumed
Board flight, each way                                 1.0 ns           Assumed
bc_sck pin to a flop's clock input                     2.0 to 3.0 ns    Assumed
Input pin to a fabric flop                             1.0 to 5.0 ns    Assumed
Flop to the bc_miso pin, output buffer included        3.0 to 6.0 ns    Assumed
Flop setup, hold and reset recovery                    0.5 ns each      Assumed
bc_cs_n pin through the armed flop to the frame flops  8.0 ns max       Assumed
Core cycles from the request toggle to the response    10 max           RTL, rows B1 to B4
=====================================================  ===============  ========

The margins are listed below. The read turnaround runs from the rising edge
at which the request toggle moves (bit 23) to the rising edge at which the
response toggle must be in the port's first synchronizer flop (bit 29), six
periods later, so that the data is loaded at bit 31. The core needs at most
ten core cycles for it: up to two to capture the toggle, two more in the
synchronizer, one to present the access, one more when a link access takes
the register file first, three in the register file and one to move the
response toggle. The two toggle nets are taken at their bounds of
10.67 ns, and the flop's setup is added.

==============================================  =========  =========  ========
Check                                           Available  Required   Margin
==============================================  =========  =========  ========
MOSI and CS setup at the rising edge            23.0 ns    16.5 ns    6.5 ns
MOSI and CS hold after the rising edge          42.0 ns    24.5 ns    17.5 ns
MISO at the controller, setup                   15.0 ns    11.0 ns    4.0 ns
MISO at the controller, hold                    47.0 ns    22.0 ns    25.0 ns
Frame logic released before the first edge      22.5 ns    9.0 ns     13.5 ns
Read turnaround, bit 23 to bit 29               240 ns     128.5 ns   111.5 ns
==============================================  =========  =========  ========

The MISO setup margin of 4.0 ns is the thinnest figure and rests on assumed
pad delays. The margins grow when the controller runs bc_sck below 25 MHz.

A register access from the link and one from the board port can arrive in the
same core cycle. The link's access is taken first and the board port's in the
next cycle, so both writes take effect in that order, and a read returns the
value after every write that was taken before it.
