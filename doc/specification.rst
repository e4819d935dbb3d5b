Lidar BEV front end: specification
===================================

The front end takes UDP point streams from two lidar heads and sends the
domain controller one bird's-eye feature map per sweep. Each head's points
are moved into the vehicle frame, filtered by an inclusive ROI box and binned
into pillars of at most 32 points. After the sweep closes, every pillar is
encoded into 32 INT8 features and scattered into a dense grid in SDRAM. A 3x3
stride-2 INT8 convolution then turns the grid into the output map, which
leaves through the third gigabit port. This document gives every format,
rule and figure that the RTL, the reference model and the testbench are
written against. What is seen at the ports and registers is collected in the
interface document.

Every multi-byte field of our own formats is little-endian. Ethernet, IPv4
and UDP headers follow their standards (network byte order).

Variants
--------

One source tree builds all variants. The variant is a parameter of the core.

========== ========== ========= ========= ============ =====================
Variant    Cell       Rows (x)  Cols (y)  Vehicle unit Output (rows x pos.)
========== ========== ========= ========= ============ =====================
highway    0.16 m     512       256       5 mm         256 x 128
highway+   0.16 m     544       256       5 mm         272 x 128
surround   0.20 m     320       320       6.25 mm      160 x 160
========== ========== ========= ========= ============ =====================

Highway+ is the grown highway grid (87 m). Rows run along the vehicle x axis
and columns along y. A vehicle unit is 1/32 of a cell, so the grid index of a
coordinate is an arithmetic shift by 5.

Head point packets
------------------

Each head sends UDP datagrams to port 7400 of its own gigabit port (head 0 on
port 0, head 1 on port 1). A datagram holds a 16-byte header and 1 to 128
points of 8 bytes. A datagram whose UDP length is not 16 + 8 x count, whose
count is 0 or above 128, or whose packet index is above 1,023 is dropped and
counted as malformed.

====== ===== ==================================================================
Offset Type  Field
====== ===== ==================================================================
0      u8    magic, 0x4C
1      u8    version, 1 (other values: malformed)
2      u8    reserved, ignored
3      u8    flags: bit 0 is the last packet of the head's sweep
4      u16   sweep number
6      u16   packet index, 0 to 1,023
8      u16   point count, 1 to 128
10     u16   reserved, ignored
12     u32   sweep timestamp of the head, in microseconds of its own clock
====== ===== ==================================================================

Each point is 8 bytes.

====== ===== ==================================================================
Offset Type  Field
====== ===== ==================================================================
0      i16   x, in 4 mm units of the head's frame
2      i16   y
4      i16   z
6      u8    intensity r
7      u8    ring (bits 5:0) and flags (bits 7:6), carried but not used
====== ===== ==================================================================

Output packets
--------------

The output is sent from UDP port 7401 of port 2 to the destination held in
the ``DEST_MAC``, ``DEST_IP`` and ``DEST_PORT`` registers. Output is enabled
by ``NET_CONTROL`` bit 0. Each sweep is sent as one sweep header, then its
data packets in row-major order, then one trailer. Sweeps never interleave.

Sweep header (64 bytes):

====== ===== ==================================================================
Offset Type  Field
====== ===== ==================================================================
0      u8    type, 0x01
1      u8    version, 1
2      u16   sweep sequence, counting system sweeps from 0 after a reset of
             pillar or sys, wrapping at 65,536
4      u8    flags (see below)
5      u8    commit number of the parameter bank used, low 8 bits
6      u16   output rows
8      u16   output positions per row
10     u16   head 0 sweep number (0 when absent)
12     u16   head 1 sweep number (0 when absent)
14     u16   pillars encoded
16     u32   head 0 sweep timestamp (0 when absent)
20     u32   head 1 sweep timestamp (0 when absent)
24     u32   points received, both heads
28     u32   points inside the ROI
32     u32   dropped points, inside the ROI but outside the grid
36     u32   dropped points, pillar full (32-point cap, in a builder or the join)
40     u32   dropped points, pillar limit (no pillar ID or 8,192-pillar cap)
44     u16   dropped pillars
46     u16   head 0 missing packets
48     u16   head 1 missing packets
50     u16   head 0 discarded packets
52     u16   head 1 discarded packets
54     u16   restart: 1 in the first sweep to close after a reset of pillar
             or sys, else 0 (sweeps in flight in pillar were aborted)
56     u32   reserved, 0
60     u32   reserved, 0
====== ===== ==================================================================

Flags: bit 0 head 0 lost, bit 1 head 1 lost, bit 2 head 0 absent, bit 3 head
1 absent, bit 4 short sweep (bias-only output, see Sweep assembly), bits 7:5
zero.

Data packet (1,032 bytes): 8 header bytes and 32 output positions of 32
channels, channel fastest.

====== ===== ==================================================================
Offset Type  Field
====== ===== ==================================================================
0      u8    type, 0x02
1      u8    reserved, 0
2      u16   sweep sequence
4      u16   output row
6      u16   first position of the packet (multiple of 32)
8      u8    feature bytes, 32 positions x 32 channels
====== ===== ==================================================================

Highway sends four data packets a row and surround five.

Trailer (8 bytes):

====== ===== ==================================================================
Offset Type  Field
====== ===== ==================================================================
0      u8    type, 0x03
1      u8    status: 0 complete, 1 aborted
2      u16   sweep sequence
4      u32   data packets sent for this sweep
====== ===== ==================================================================

A sweep whose header has been sent ends with a trailer, with one exception.
When the convolution is reset in mid-sweep, the trailer has status 1 and the
data packets stop where they were. A sys reset also resets the packetizer and
the register file, so the sweep that is being sent then gets no trailer at
all. Resets describes what a receiver sees in that case.

Register protocol
-----------------

Register commands are UDP datagrams to port 7500 of port 2. Each datagram
holds one command, and every command gets one reply, sent to the command's
source MAC, IP address and UDP port from port 7500. Commands are executed in
arrival order, one at a time.

Command:

====== ===== ==================================================================
Offset Type  Field
====== ===== ==================================================================
0      u8    opcode: 0x01 read, 0x02 write, 0x04 commit
1      u8    tag, echoed in the reply
2      u16   word count, 1 to 256
4      u32   first register address (word address)
8      u32   write data, one word per register (writes only)
====== ===== ==================================================================

A read or write of N words accesses N consecutive addresses. A write datagram
must be exactly 8 + 4N bytes, and a read or commit exactly 8 bytes.

Reply:

====== ===== ==================================================================
Offset Type  Field
====== ===== ==================================================================
0      u8    opcode of the command with bit 7 set
1      u8    tag
2      u16   word count
4      u32   first register address
8      u8    status
9      u8    index of the first word that failed (0 when status is 0)
10     u16   reserved, 0
12     u32   read data, word count words (reads only, also on error)
====== ===== ==================================================================

Status: 0 done, 1 bank locked, 2 domain in reset, 3 bad address, 4 bad
command. The words of a command are executed in order. At the first failing
word the command stops, the status says why, and words after it are not
executed. Read data of words that were not read is 0.

Register map
------------

Registers are 32 bits wide and word addressed. Unlisted addresses below
0x1000 read 0 and ignore writes. Banked tables are described under Parameter
banks.

======== ====== =================== =============================================
Address  Access Name                Meaning
======== ====== =================== =============================================
0x0000   R      ID                  0x4C42 in bits 31:16, version 1 in bits 15:8,
                                    variant in bits 7:0 (0 highway, 1 surround,
                                    2 highway+)
0x0001   R      GRID                rows in bits 15:0, columns in bits 31:16
0x0002   RW     SOFT_RESET          bit 0 rx0, 1 rx1, 2 rx2, 3 pillar, 4 conv,
                                    8 sys; a domain is held in reset while its
                                    bit is 1, except that bit 2 pulses rx2
                                    and clears itself (see Resets); bits 2
                                    and 8 read 0
0x0003   R      STATUS              bits 5:0 domain in reset (rx0, rx1, rx2,
                                    pillar, conv, sys), bit 8 bank 0 locked,
                                    bit 9 bank 1 locked, bits 18:16 link up of
                                    ports 0 to 2
0x0004   R      COMMIT              bits 7:0 commit number, bit 8 current bank
0x0008   RW     NET_CONTROL         bit 0 output enable (reset 0)
0x0009   RW     PHY_RESET           bits 2:0 hold PHY k in reset (reset 0)
0x000A   RW     MDIO                write: bits 15:0 data, 20:16 register,
                                    25:21 PHY address, 26 read; starts a
                                    clause 22 access. Read: bit 31 busy,
                                    bits 15:0 last read data
0x0010   RW     DEST_MAC_HI         bits 15:0, first two bytes of the MAC
0x0011   RW     DEST_MAC_LO         last four bytes of the MAC
0x0012   RW     DEST_IP             IPv4 address, first byte in bits 31:24
0x0013   RW     DEST_PORT           bits 15:0
0x0014+k RW     LOCAL_IP k          port k's IPv4 address (k = 0, 1, 2)
0x0020+k R      RX_FRAMES k         good frames received on port k
0x0024+k R      RX_ERRORS k         frames dropped for FCS, length or checksum
0x0028+k R      RX_DROPPED k        good datagrams dropped (malformed, ring
                                    full, FIFO full)
0x1000   RW     LOST_TIMEOUT        lost-head timeout in us, reset 2,000
0x1001   RW     JOIN_WINDOW         join window in us, reset 51,000
0x1002   RW     MIN_CLOSE_GAP       short-sweep gap in us, reset 46,000
0x1100   RWB    EXTRINSICS 0        head 0: R00 R01 R02 R10 R11 R12 R20 R21
                                    R22 T0 T1 T2 (12 words)
0x1110   RWB    EXTRINSICS 1        head 1, as head 0
0x1120   RWB    ROI                 XMIN XMAX YMIN YMAX ZMIN ZMAX (6 words)
0x1200   RWB    ENC_WEIGHT          W[c][k] at 0x1200 + 9c + k (288 words)
0x1400   RWB    ENC_BIAS            b[c] at 0x1400 + c
0x1420   RWB    ENC_MULT            M[c] at 0x1420 + c
0x1440   RWB    ENC_SHIFT           s[c] at 0x1440 + c
0x1460   RWB    ENC_ZP              encoder zero point
0x4000   RWB    CONV_WEIGHT         W[o][i][ky][kx] at
                                    0x4000 + 288o + 9i + 3ky + kx (9,216 words)
0x6400   RWB    CONV_BIAS           B[o] at 0x6400 + o
0x6420   RWB    CONV_MULT           M[o] at 0x6420 + o
0x6440   RWB    CONV_SHIFT          s[o] at 0x6440 + o
0x6460   RWB    CONV_ZP             output zero point
======== ====== =================== =============================================

Local MAC addresses are fixed: 02:4C:42:00:00:0k for port k. Local IP
addresses reset to 192.168.10.(10 + k). Addresses 0x1000 to 0x3FFF belong to
the pillar domain and 0x4000 to 0x7FFF to the conv domain. Reads of ``ID``
and ``GRID`` are answered by the pillar domain too, because the variant and
grid size are constants of the core. Any other address
at or above 0x1000, and unlisted addresses inside a table range, give status
3, except that a write into a banked table range while its bank is locked
gets status 1 first (interface document, Register protocol).

Network addresses are held with their first byte highest. ``DEST_MAC_HI``
holds the first byte of the MAC in bits 15:8 and the second in bits 7:0, and
``DEST_MAC_LO`` holds the third byte in bits 31:24 down to the sixth in bits
7:0. ``DEST_IP`` and ``LOCAL_IP`` hold the first byte of the address in
bits 31:24.

A port's link bit in ``STATUS`` is 1 while the port's RXC runs and either
the RGMII in-band status reports link up or a frame has arrived within the
last 2^26 sys cycles (0.54 s), and it goes to 0 within about 8 us
(1,024 sys cycles) of RXC stopping.

Table fields are stored as the low bits of the written word and read back
sign- or zero-extended:

============== ======== ==================================================
Field          Format   Notes
============== ======== ==================================================
R, T           int18    R in Q14, absorbing the 4 mm to vehicle unit scale;
                        T in vehicle units
ROI bounds     int16    vehicle units, inclusive
ENC_WEIGHT     int8
ENC_BIAS       int24
ENC_MULT       uint16
ENC_SHIFT      uint6    1 to 40; other values are reserved
ENC_ZP         uint8
CONV_WEIGHT    int8
CONV_BIAS      int24
CONV_MULT      uint16
CONV_SHIFT     uint6    1 to 40
CONV_ZP        uint8
============== ======== ==================================================

Parameter banks
---------------

Every table marked RWB exists twice, as bank 0 and bank 1. The register file
holds the current bank, which the next sweep to open will use, and the
commit number. Writes and reads of a banked table go to the write bank, which
is the other bank. Each sweep takes the current bank when it opens and keeps
it through every stage up to its trailer. A bank is locked while any sweep
that took it is in flight.

- A write to a banked table while the write bank is locked fails with status
  1 and changes nothing.
- A commit (opcode 0x04) while the write bank is locked fails with status 1.
  Otherwise the write bank becomes the current bank and the commit number
  increments (interface document, Commit and bank locks).
- The sweep header carries the commit number of the bank the sweep used.
- Tables keep their contents through every reset. The current bank and the
  commit number reset to 0 on a reset of sys.

In-flight sweeps are counted per bank in sys. A sweep is counted from its
open (taken atomically in sys by handshake) to its trailer. A reset of pillar
forgets the sweeps that have not yet reached the convolution, and a reset of
conv forgets those that have.

Sweep assembly
--------------

All times below are taken in the pillar domain when a packet's descriptor
arrives there, which is a few microseconds after the packet's last byte on
the wire. Tests keep every timing case at least 100 us away from a
threshold. The timers count the board oscillator, so they scale with its
frequency offset.

A head sweep is the set of one head's packets with one sweep number.

1. A packet with the sweep number of the head's active sweep joins it.
2. A packet with another sweep number ends the active sweep (if any). If its
   packet index is 16 or less it starts a new head sweep. Otherwise it is
   discarded, and so are later packets with that sweep number. This is how a
   head rejoins after startup or a lost link.
3. A packet whose last flag is set ends the head sweep after joining it.
4. A head silent for ``LOST_TIMEOUT`` with an active sweep is declared lost.
   The sweep ends and its set of packets is frozen. A head is silent while
   none of its packets reaches the sweep assembly. A discarded packet counts,
   and a datagram that staging drops does not.
5. A packet with the sweep number of the head's most recently ended sweep is
   discarded and counted, whatever its index.

A sweep number refused by rule 2 stays refused, even while a later head
sweep is active, until another number is refused or pillar is reset. Its
packets never end an active sweep. A head sweep's timestamp is the one
carried by its first received packet.

A head's discarded packets are counted in the next system sweep to close
that holds a sweep of that head. A head sweep's missing packets are its highest
received index plus one, less the packets it received.

A system sweep has one or two head sweeps, at most one per head. When a head
sweep starts at time t, it joins the oldest open system sweep that has no
sweep of this head and was opened by the other head at a time t0 with
t - t0 < ``JOIN_WINDOW``. Otherwise it opens a new system sweep, which takes
the current parameter bank. The default window of 51 ms is longer than half
the slowest head period (100.02 ms at 200 ppm), so two heads in antiphase
still pair, and closes are at least 49 ms apart.

A system sweep closes when every head sweep in it has ended and either it has
two head sweeps or its join window has expired or the other head is lost.
System sweeps close, encode and are sent in the order in which they opened.
A sweep that can close waits for every older one. If a third system sweep
would have to open while two are open, the older one is closed at once and
its missing head is reported absent. That forced close ends the sweep's
unfinished head sweeps without the lost flag, and their later packets are
discarded by rule 5. Sequence numbers count closed system sweeps, so a sweep
aborted while open takes none.

A head is lost from the moment it is declared lost until it starts a new head
sweep. A head sweep that ended through rule 4 sets the lost flag for its
head. A head with no sweep in a system sweep is absent.

A system sweep whose close comes less than ``MIN_CLOSE_GAP`` after the
previous close, and in which every head sweep ended through rule 4, is a
short sweep. Its points are counted as received and dropped (pillar limit),
no pillar is encoded, and every output row is the bias-only row. In detail,
a short sweep keeps its counts of points received, inside the ROI and
outside the grid, all of its in-grid points count as pillar-limit drops, its
pillar-full count is 0, and its dropped pillars are all of its occupied
cells. This keeps two closes a few milliseconds apart inside the latency
limit (see Latency).

Arithmetic
----------

All arithmetic is exact integer arithmetic. ``>>`` is an arithmetic shift
(floor), ``//`` is floor division. The ROI test, the floor-based grid index
from the ROI's lower corner and the per-pillar cap follow "Hardware-Accelerated
3D LiDAR-Based Object Detection with BEV Spatial Mapping on Embedded FPGA
Platforms" (sections 3.3.1 to 3.3.3), in integer vehicle units, and its INT8
scheme (section 3.2) is the affine scale and zero point used here.

Rigid transform. For a head point p = (px, py, pz) in 4 mm units, with R and
T of the head in the sweep's bank::

    v_i = ((R_i0 px + R_i1 py + R_i2 pz + 2^13) >> 14) + T_i

ROI. A point is inside when XMIN <= vx <= XMAX, YMIN <= vy <= YMAX and
ZMIN <= vz <= ZMAX. Points outside are filtered and not counted as dropped.

Grid index. row = (vx - XMIN) >> 5 and col = (vy - YMIN) >> 5. The ROI's
lower corner is the grid origin. A point inside the ROI with row >= rows or
col >= columns is dropped (outside the grid).

Pillars. Each head's builder takes its in-grid points in arrival order. A
cell seen for the first time in the head sweep gets the head's next pillar
ID, 0 to 8,191. After 8,192 IDs a new cell gets none, and its points are
dropped (pillar limit). A point joins its pillar while the pillar holds fewer
than 32 points, otherwise it is dropped (pillar full).

Join. The sweep's pillars are head 0's pillars in ID order, then head 1's
pillars whose cell has no head 0 pillar, in ID order, up to 8,192 pillars in
all. Head 1's pillars beyond that are dropped with their points (pillar
limit). A cell where head 0 has in-grid points but no pillar ID has no head
0 pillar. A pillar's points are head 0's kept points followed by head 1's kept
points of the same cell, up to 32. Head 1's points beyond 32 are dropped
(pillar full). Dropped pillars are the number of distinct cells that hold an
in-grid point of either head, less the pillars encoded.

Features. For a pillar with n points at (row, col), with x = vx, y = vy,
z = vz and r the intensity::

    cx = sum(x) // n     cy = sum(y) // n     cz = sum(z) // n
    px = XMIN + 32 row + 16     py = YMIN + 32 col + 16
    f = (x, y, z, r, x - cx, y - cy, z - cz, x - px, y - py)

Encoder. For channel c = 0 to 31::

    a_c(point) = b_c + sum_k W[c][k] f_k
    z_c = max over the pillar's points of a_c
    q_c = clamp(ZP + ((z_c M_c + 2^(s_c - 1)) >> s_c), 0, 255)
    g_c = max(q_c, ZP) - ZP

g is the pillar's grid value (uint8). A cell with no pillar holds 0. The
hardware computes max(W' p) + d with W'_x = W_0 + W_4 + W_7,
W'_y = W_1 + W_5 + W_8, W'_z = W_2 + W_6, W'_r = W_3 and
d = b - W_4 cx - W_5 cy - W_6 cz - W_7 px - W_8 py. Both forms give the same
z_c because the features are exact integers and the requantizer is
non-decreasing in z for the unsigned M.

Convolution. With g = 0 outside the grid, for output row r, position j and
channel o::

    acc = B_o + sum over i, ky, kx of W[o][i][ky][kx] g_i(2r - 1 + ky, 2j - 1 + kx)
    q = clamp(CONV_ZP + ((acc M_o + 2^(s_o - 1)) >> s_o), 0, 255)
    out = max(q, CONV_ZP) - CONV_ZP

The bias-only row is the row over empty input, where acc = B_o.

SDRAM
-----

The SDRAM is 32 bits wide, 64 MB, 4 banks, 13 row and 9 column bits, CAS
latency 3 at 125 MHz. Addresses are 24-bit word addresses: bits 8:0 column,
bits 10:9 bank, bits 23:11 row, so consecutive 2 KB pages rotate through the
banks.

============================= =============================== ================
Region                        Word address                    Size
============================= =============================== ================
Ring of head h                0x000000 + 0x40000 h            1,024 slots of
                                                              256 words
Pillar slots, head h, set k   0x080000 + 0x80000 (2h + k)     8,192 x 64 words
Cell map, head h, set k       0x280000 + 0x40000 (2h + k)     one word a cell
Pillar records, head h, set k 0x380000 + 0x2000 (2h + k)      8,192 words
Grid buffer g                 0x400000 + 0x140000 g           8 words a cell
============================= =============================== ================

A ring slot holds a packet's points, two words a point in packet byte order.
The slot of pillar p's point k is at 64p + 2k of its set and holds the point
in the vehicle frame: vx in bits 15:0 and vy in bits 31:16 of the first word,
vz in bits 15:0 and the intensity in bits 23:16 of the second. The map word of
cell (row, col) is at row x columns + col, and holds the pillar ID in bits
12:0 with bit 31 set, or 0 when the head has no pillar there. A pillar record
holds its row in bits 9:0 and its column in bits 24:16. A grid cell is at
8 (row x columns + col) of its buffer, channels 0 to 31 in byte order.

The controller has six client ports, each strictly in order. The scheduler
reorders only across ports.

==== =============== ====== ===================================================
Port Client          Domain Traffic
==== =============== ====== ===================================================
0    staging writer  sys    ring writes of both heads
1    head 0 builder  pillar ring reads, map reads and writes, slot and record
                            writes
2    head 1 builder  pillar as port 1
3    encoder         pillar record, map and slot reads, map clears, grid writes
4    convolution     conv   grid row reads (highest priority)
5    clear           pillar grid row clears, whole-map clears (lowest priority)
==== =============== ====== ===================================================

A write is acknowledged to its client when its last word is issued to the
SDRAM. A read on a port is executed after every earlier write on the same
port, so it returns that data or data that another port wrote later. Between
ports, order is kept only by waiting for acknowledgements.

The controller is written for a 166 MHz grade x16 part run at 125 MHz
(8 ns). These device figures are assumed until the board's parts are named,
and the testbench's SDRAM model checks every one of them.

============================ ============================================ ==================
Parameter                    Assumed                                      Cycles at 125 MHz
============================ ============================================ ==================
CAS latency                  3                                            3
tRCD, ACTIVE to READ/WRITE   18 ns                                        3
tRP, PRECHARGE period        18 ns                                        3
tRAS, ACTIVE to PRECHARGE    42 ns                                        6 (at most 100 us)
tRC, ACTIVE to ACTIVE        60 ns                                        8
tRRD, ACTIVE bank to bank    12 ns                                        2
tWR, write recovery          12 ns                                        2
tRFC, REFRESH period         66 ns                                        9
tMRD, mode register          2 cycles                                     2
Refresh                      8,192 in 64 ms, one every 7.8 us on average
Power-up wait                200 us, then PRECHARGE ALL, 2 REFRESH, MODE
tAC, clock to data out (CL3) 5.4 ns
tOH, data out hold           2.7 ns
tIS, tIH, input setup, hold  1.5 ns, 0.8 ns
============================ ============================================ ==================

Clocks
------

The design has six clock domains. The three receive domains run on the
PHYs' own clocks, and the other three come from two PLLs fed by the 25 MHz
board oscillator.

======== ========= ============================ ===============================
Domain   Frequency Source                       Contents
======== ========= ============================ ===============================
rx0..rx2 125 MHz   RXC of port k on a PCLK pin  RGMII input cells, receive MAC,
                   (the PHY's clock, about      frame filter, write side of the
                   100 ppm off nominal)         receive crossing
sys      125 MHz   PLL A, CLKOP                 transmit MACs, register bus,
                                                SDRAM controller, staging
                                                writer, packetizer
pillar   70 MHz    PLL B, CLKOP                 assembler, front ends,
                                                builders, encoder, grid control
conv     90 MHz    PLL B, CLKOS                 convolution
======== ========= ============================ ===============================

PLL A multiplies the oscillator by 5 (VCO 625 MHz) and divides every output
by 5. Besides sys it has two more 125 MHz outputs, which only clock output
DDR cells. CLKOS lags sys by 90 degrees (2 ns) and drives the three TXC
pins. CLKOS2 lags sys by 135 degrees (3.0 ns) and drives the SDRAM clock pin.
PLL B divides the oscillator by 5 and multiplies by 14 (VCO 630 MHz), then
divides by 9 for pillar and by 7 for conv. A receive clock stops when its
link drops, so nothing that must make progress, such as a timeout, lives in
an rx domain.

Gigabit RGMII moves one byte every 8 ns, so the rx domains run at 125 MHz,
and sys runs at the same rate so that the transmit MAC sends one byte a
cycle. The SDRAM controller also runs on sys. Its 32-bit bus carries
500 MB/s at 125 MHz, or 350 MB/s at 70% efficiency. Averaged over a sweep,
highway+ needs about 117 MB/s (25.6 MB/s of head staging, 44.6 MB/s of row
reads, 44.6 MB/s of grid clearing and 2.6 MB/s of scatter). The average
hides the windows in which the load gathers, which are worked out under
SDRAM load.

The pillar domain carries the builders and the encoder. A builder takes one
point a cycle, and the two heads together send 1.6 million points a second,
which is 2.3% of the domain's cycles. The encoder sets the rate. Sized as
288 MACs a point on 16 lanes, which is 18 cycles a point, a full sweep of
160,000 points would need 41 ms of encoding after its close, and together
with the 55.7 ms of the convolution it would miss the 80 ms latency limit.
We keep the external limit and change the arithmetic instead. In the
decomposed form of the encoder (see Arithmetic), a point needs only W'p, which
is 4 x 32 = 128 MACs, and a pillar needs its term d, which is 5 x 32 = 160
MACs. On 32 lanes that is 4 cycles a point and 6 cycles a pillar, so a full
highway+ sweep takes::

    (160,000 x 4 + 8,192 x 6) / 70 MHz = 9.85 ms

With 20% added for SDRAM stalls, the encoder time E is 12 ms.

The conv domain is set by the convolution. Highway needs
256 x 128 x 32 x 32 x 9 = 302 million MACs a sweep, which keeps 64
multipliers at 90 MHz busy for 66% of 80 ms. The array computes 64 output
positions of one row at a time with one weight a cycle, so a block of 64
positions takes 32 x 32 x 9 = 9,216 cycles. The convolution time C below
assumes that every output row is computed and that the array never waits.
Skipped rows only shorten it.

========== ========== ============ =========== ========== ============
Variant    Output     Blocks a row Cycles      C at 90    Lanes used
           rows                                MHz
========== ========== ============ =========== ========== ============
highway    256        2            4,718,592   52.4 ms    100%
highway+   272        2            5,013,504   55.7 ms    100%
surround   160        3            4,423,680   49.2 ms    83%
========== ========== ============ =========== ========== ============

SDRAM load
----------

Random accesses cost far more than their bytes, so we count SDRAM cycles,
of which there are 125,000 a millisecond. A streamed word costs 1/0.7 = 1.43
cycles, which is the 350 MB/s above. A random access costs 10 cycles for its
first word and one cycle for each further word. The figures are for
highway+ with full sweeps of 160,000 points, 8,192 pillars a head and
139,264 cells.

=================================== ==== ============================ ==========
Traffic                             Port Amount a sweep               k cycles
=================================== ==== ============================ ==========
Ring writes                         0    320,000 words, streamed      457
Ring reads                          1, 2 320,000 words, streamed      457
Map reads of known cells            1, 2 at most 160,000 random words 1,600
Slot writes                         1, 2 160,000 random 2-word writes 1,760
Map and record writes of new cells  1, 2 32,768 random words          328
Record reads                        3    16,384 words, streamed       23
Slot reads                          3    320,000 words, streamed      457
Map reads of head 1                 3    8,192 random words           82
Scatter                             3    8,192 random 8-word writes   139
Map clears                          3    16,384 random words          164
Row reads                           4    at most 1,114,112 words,     1,592
                                         streamed
Clearing                            5    at most 1,114,112 words,     1,592
                                         streamed
=================================== ==== ============================ ==========

The first five rows come with the points. They are spread over the 100 ms
in which a sweep arrives, and because the next sweep keeps arriving while
the last one is encoded and convolved, they take 46,000 cycles a millisecond
(37%) in every window. The encoder's own traffic adds up to 865,000 cycles
a sweep. The convolution reads at 28,600 cycles a millisecond (23%) for
55.7 ms. The scheduler serves the convolution first and clearing last, and
the clear of a grid buffer is started after the convolution of its sweep.

Clear data is always zero, so port 5 makes its words in sys and its write
data never crosses from pillar. Grid control passes each request's words at
one a pillar cycle and sends the next request only after them, so a 256-word
request comes every 3.66 us and its writes take about 2.1 us of it. A clear
therefore holds the controller for a little over half of its window. With
no other client and no pacing the port writes in 94.4% of the cycles (sdram
bench).

============================ ============================== ==================
Window                       Clients sharing the SDRAM      Result
============================ ============================== ==================
Encoder                      points, encoder                11.0 ms of SDRAM
                                                            time, inside
                                                            E = 12 ms (94.5%
                                                            of the cycles)
Encoder while the previous   points, convolution, encoder   17.2 ms
sweep is convolved
Convolution                  points, convolution            60% of the cycles
Clear                        points, clear                  20.2 ms
Clear while the next sweep   points, convolution, clear     31.6 ms
is convolved
============================ ============================== ==================

The encoder gets 125,000 - 46,000 = 79,000 cycles a millisecond, so its
865,000 cycles take 11.0 ms. With the convolution running as well it gets
50,400, and it needs 17.2 ms. That only happens when two closes come close
together (see Latency). The second encoder then runs from 49 ms to at most
66.2 ms after the first close, and the first convolution ends at 67.7 ms, so
the stretch costs no latency. Clearing a whole buffer takes 1,592,000
cycles, which is 20.2 ms after its convolution, or 31.6 ms while the next
convolution runs. A buffer is therefore clean again 88 ms after its sweep's
close, or 99 ms after it when the next sweep was convolved meanwhile. The
sweep after next needs the buffer at its own close, usually 100 ms later.
Clearing in the encoder window instead would take the encoder past the
SDRAM's cycles.

Latency
-------

A sweep's last output packet must leave within 80 ms of its final point
packet. The worst single sweep is a full highway+ sweep whose second head
is lost at the close.

===================================================== =====
Step                                                  ms
===================================================== =====
Lost-head timeout                                     2.0
Drain of the last packets through staging and         0.1
builders
Encoder, E                                            12.0
Convolution, C                                        55.7
Last row through packetizer and port                  0.1
Total                                                 69.9
===================================================== =====

Two closes can follow each other closely. With the 51 ms join window they
are at least 49 ms apart (see Sweep assembly), and the second sweep then waits for
the convolution of the first. Its last packet leaves E + 2C - 49 = 74.4 ms
after its own close. When that close came from the lost-head timeout, the
2.0 ms of timeout before the close and the 0.2 ms of drain and packetizer
count as well, and the last packet leaves 76.6 ms after the final point
packet. The 80 ms limit then leaves the two convolutions 3.4 ms
between them, so C may grow to (80 - 2.2 - 12 + 49) / 2 = 57.4 ms, and the
convolution must keep at least 97% of its multiplier cycles busy on
highway+. Counted from the close alone the same limit allows 58.5 ms, which
is 95% busy.

================================== ======== ========= ========
Case, in ms                        highway  highway+  surround
================================== ======== ========= ========
C                                  52.4     55.7      49.2
Single sweep, 2.2 + E + C          66.6     69.9      63.4
Two closes 49 ms apart,            70.1     76.6      63.5
2.2 + E + 2C - 49
Least busy fraction of the         91%      97%       86%
convolution (C / 57.4)
================================== ======== ========= ========

Closes only a few milliseconds apart happen when both heads are lost early
in their next sweep. A full sweep closing g ms after the previous close
would leave its last packet 2.2 + E + 2C - g after its final point packet,
which is 120.6 ms for g = 5 ms on highway+. This is what the short-sweep
rule of Sweep assembly is for. A short sweep is not encoded, and its output
is the bias-only row everywhere. The convolution sends rows over empty input
without computing them, so the sweep takes only the time of the port. A data
packet occupies 1,098 byte times on the wire (payload, UDP, IPv4 and
Ethernet headers, FCS, preamble and gap), so 272 rows of 4 packets take
9.6 ms on highway+, and 160 rows of 5 packets take 7.0 ms on surround. On
highway+ a short sweep therefore leaves its last packet
2.2 + E + C + 9.6 - g = 79.5 - g ms after its final point packet. This
holds when the previous sweep did not itself wait for an earlier one. When
it did, as the second of two closes 49 ms apart, the short sweep leaves its
last packet 86.2 - g ms after its final point packet, which keeps the limit
only for g of at least 6.2 ms.

A sweep that closes g >= ``MIN_CLOSE_GAP`` after the previous close is
processed in full and needs 2.2 + E + 2C - g <= 80 ms, that is g >= 45.6 ms on
highway+ with a fully busy convolution, so the default is 46 ms.

Resets
------

Every domain has its own reset, a single register in the reset controller.
It is asserted asynchronously and released on the domain's own clock, and
every domain except the rx ones is held in reset for at least 16 cycles after
the cause ends. The domain reset drives no logic directly. Every unit takes
its own local copy, two flip-flops on the unit's clock, so the copy follows
the domain reset two cycles later and the domain reset has one load per unit
instead of thousands. The copies carry keep attributes, so that synthesis
does not merge the copies of one domain back into one net. In the rx domains
a copy asserts at once and releases on RXC, because RXC can stop. Only
control registers take a reset. Datapath registers and memory contents do
not, and every valid flag in front of them does.

======== ==================================================================
Domain   Reset asserted by
======== ==================================================================
sys      ``rst_n`` low, PLL A out of lock, ``SOFT_RESET`` bit 8
rx k     a sys reset, ``SOFT_RESET`` bit k
pillar   a sys reset, PLL B out of lock, ``SOFT_RESET`` bit 3
conv     a sys reset, PLL B out of lock, ``SOFT_RESET`` bit 4
======== ==================================================================

Some rules hold for every domain. No port accepts a transfer while the logic
behind it is in reset. Each side of a crossing is reset only by its own
domain's local copy, and no two domains' resets meet in one gate (see
Crossing resets). A reset of an SDRAM client's domain advances that port's
epoch, and the controller drops the port's queued requests and every read
word and acknowledgement of the old epoch, so nothing reaches a client that
it did not ask for since the reset. A register access into a domain in
reset gets status 2 at once (see the interface document).

A reset of rx k holds port k's receive side in reset. Frames that arrive
meanwhile are lost without being counted, and a frame cut by either reset
edge is dropped. No sweep is aborted. A head's lost packets show up as
missing packets of its sweep, or the head is declared lost if the reset
lasts longer than ``LOST_TIMEOUT``. The transmit side of the port runs in
sys and keeps working. Ports 0 and 1 stay in reset while their
``SOFT_RESET`` bit is 1. Port 2 carries the register bus, so holding it
would leave no way to send the command that clears the bit. Its soft reset
therefore lasts 128 sys cycles (1.02 us), after which bit 2 clears itself,
and no value written to ``SOFT_RESET`` locks out the bus. The reply to the
write follows the pulse (interface document, Soft resets). The STATUS bits
of rx0 to rx2 show the requested reset rather than the port's release,
which happens on RXC and needs that clock running.

A reset of pillar aborts every system sweep that the convolution has not
yet taken, and nothing is sent for them. The head sweep state is forgotten,
so each head rejoins by rule 2 of Sweep assembly. The staging writer empties
both rings and drops head datagrams while pillar is in reset, counting them
in ``RX_DROPPED``. Both grid buffers and all four cell maps are cleared whole
before they are used again. The convolution is not reset, so a grid buffer
that it is still reading is cleared only once it has finished with it. Grid
control follows a level per buffer that the convolution holds from its take
of the sweep to its release, and a release that falls inside the reset is
therefore not lost. The timer registers (0x1000 to 0x1002) return to
their reset values. The aborted sweeps no longer lock their parameter bank.
The first sweep to close after the reset has sequence 0 and restart 1. A
sweep that the convolution has already taken is sent as usual, with its own
sequence and restart 0. The convolution learns of
the pillar reset through the sweep handshake within one pillar and three
conv cycles, and a sweep that it takes in that time counts as taken.

A reset of conv cuts off the sweep that the convolution is working on. The
packetizer stops after the last complete data packet and sends a trailer
with status 1. If all of the sweep's output bytes had already reached the
packetizer, its remaining packets and a trailer with status 0 are sent
instead. Either way the sweep no longer locks its bank, and its grid buffer
is released for clearing. A sweep that the encoder has handed over but that
the convolution has not yet taken is not in conv, so it is convolved after
the reset. The event that tells sys that the convolution has taken a sweep
crosses on a link that only a sys reset or a loss of PLL B resets, so an
accept just before a conv reset is not lost.

A sys reset asserts every other domain's reset, so it does all of the above
at once. It also resets the SDRAM controller, the register file and the
packetizer. The controller initializes the SDRAM again, without the 200 us
power-up wait after the first time, and precharges at once so that no row
stays open for more than 100 us. The register file returns to its reset
values, which leaves output disabled and ``DEST_*`` at 0, so the controller
must write them again. A loss of PLL B resets pillar and conv together.

A sys reset cuts the sweep that is being sent, and that sweep gets no
trailer. The frame that is on the wire when the reset comes is not simply
dropped. If its FCS has begun, port 2 finishes the FCS and the frame is whole.
Otherwise port 2 ends the frame at once with the complement of the FCS of the
bytes sent so far, so every receiver's FCS check fails on it by construction
and not by chance. The tail takes at most 4 cycles and the gap after it
fits inside the 16 cycles of the reset. A receiver can rely on the following:

- every frame that passes its FCS check is a whole packet, sent either before
  the reset or after output has been enabled again;
- a sweep cut by the reset has a header and possibly some data packets, but
  no trailer, and nothing else leaves a sweep without its trailer;
- the first sweep header after the reset has sequence 0 and restart 1.

The last point holds for the receiver only if the controller enables output
again before that header is sent, because a sweep that finishes while output
is disabled is discarded whole by the port. The first sweep cannot close
before each head has rejoined by rule 2 of Sweep assembly and a grid buffer
has been cleared whole, so there is time for the register writes. A sweep
that is missing its trailer, followed by a header, still marks the cut. All of
this needs ``sys_clk`` to run through the reset, which it does for ``rst_n``
and ``SOFT_RESET`` bit 8. A loss of PLL A lock can stop the clock itself, and
the frame then stops where it was, so a receiver drops it only by its FCS
check failing by chance (all but 1 in 2^32 cases).

Clock crossings
---------------

Every signal that moves between two domains passes through one of the
crossings of the common library. The table lists each crossing. Port 0 of the
SDRAM controller is on sys at both ends and crosses nothing. The 90 degree
and SDRAM clock outputs of PLL A only clock output DDR cells whose inputs
come from sys registers or are constant, and they are timed with sys.

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 10 16

   * - Unit
     - Signals
     - From
     - To
     - Kind
   * - gige_port, each port k
     - receive records (35 bits)
     - rx k
     - sys
     - cdc_fifo
   * - gige_port, each port k
     - own MAC and ``LOCAL_IP`` k (80 bits, quasi-static)
     - sys
     - rx k
     - cdc_sync
   * - gige_port, each port k
     - link status, RXC heartbeat and frame activity toggles
     - rx k
     - sys
     - cdc_sync
   * - gige_port, each port k
     - rx k reset
     - sys
     - rx k
     - reset_sync
   * - reset_ctrl
     - sys, pillar and conv resets and the conv link reset
     - its causes
     - own domain
     - reset_sync
   * - reset_ctrl
     - reset state of the six domains for STATUS
     - sys, pillar, conv
     - sys
     - cdc_sync
   * - regbus_banks
     - ``open_req``
     - pillar
     - sys
     - cdc_sync
   * - regbus_banks
     - ``open_ack``
     - sys
     - pillar
     - cdc_sync
   * - regbus_banks
     - ``open_bank``, ``open_commit``, set a cycle before ``open_ack``
     - sys
     - pillar
     - cdc_sync
   * - regbus_banks
     - ``conv_accept`` with its bank
     - conv
     - sys
     - cdc_handshake
   * - regbus_bridge, pillar
     - register request (50 bits)
     - sys
     - pillar
     - cdc_handshake
   * - regbus_bridge, pillar
     - register answer (33 bits)
     - pillar
     - sys
     - cdc_handshake
   * - regbus_bridge, conv
     - register request (50 bits)
     - sys
     - conv
     - cdc_handshake
   * - regbus_bridge, conv
     - register answer (33 bits)
     - conv
     - sys
     - cdc_handshake
   * - sdram_port, ports 1 to 5
     - requests (34 bits)
     - client
     - sys
     - cdc_fifo
   * - sdram_port, ports 1 to 3
     - write data (32 bits)
     - client
     - sys
     - cdc_fifo
   * - sdram_port, ports 1 to 4
     - read data (32 bits)
     - sys
     - client
     - cdc_fifo
   * - sdram_port, ports 1 to 4
     - read words taken, Gray count
     - client
     - sys
     - cdc_sync
   * - sdram_port, ports 1, 2, 3 and 5
     - write acknowledgements, Gray count
     - sys
     - client
     - cdc_sync
   * - sdram_port, ports 1 to 5
     - client reset
     - client
     - sys
     - cdc_sync
   * - sdram_port, ports 1 to 5
     - sys reset
     - sys
     - client
     - cdc_sync
   * - staging
     - descriptors of head 0 and of head 1 (67 bits each)
     - sys
     - pillar
     - cdc_fifo
   * - staging
     - freed ring slots (2 bits)
     - pillar
     - sys
     - cdc_fifo
   * - staging
     - pillar reset
     - pillar
     - sys
     - cdc_sync
   * - conv
     - sweep from the encoder (1,058 bits)
     - pillar
     - conv
     - cdc_handshake
   * - conv
     - grid buffers held, one level each (2 bits)
     - conv
     - pillar
     - cdc_sync
   * - packetizer
     - sweep header and bank (513 bits)
     - conv
     - sys
     - cdc_handshake
   * - packetizer
     - output bytes and end mark (33 bits)
     - conv
     - sys
     - cdc_fifo
   * - packetizer
     - conv reset
     - conv
     - sys
     - cdc_sync

The client of ports 1, 2, 3 and 5 is pillar and the client of port 4 is
conv. Every crossing is bounded by its routed delay, checked after place and
route in the cross-clock section of the nextpnr report. From the launching
flop in one domain to the first flop in the other, the delay must stay below
the shorter of the two clock periods. That is 8.0 ns for every pair that
includes sys or an rx domain and 11.1 ns between pillar and conv. The
report gives one maximum for each ordered pair of clocks, which is compared
with the bound of the pair. The bound covers what each kind relies on: the
Gray pointers and the memory read of a FIFO, the held word of a handshake,
which must settle before the request has passed the destination's two
synchronizer flops, and the buffer number read with the grid pulse. The down
levels and acknowledges of the crossings' reset handshakes are level
crossings through two flip-flops like any other and fall under the same
bound. Outside the reset controller, no reset of one domain reaches a
register of another domain except through these synchronizers or a
cdc_sync.

Crossing resets
~~~~~~~~~~~~~~~

Each side of a cdc_fifo, cdc_handshake or cdc_pulse is reset by its own
domain alone, and the sides agree on a reset with a four-phase handshake of
levels. A side in reset raises its down level, which the other side sees
through two flip-flops and answers with an acknowledge that returns the same
way. The side drops its down level once its reset is over and it has seen
the acknowledge, and it takes part again once the acknowledge has fallen.
The other side flushes its own state while it sees the down level and stays
closed for three more cycles after the level falls. So a side refuses
transfers (ready low at a source, valid low at a destination) while it is in
reset and from the moment it sees the other side down until that side is out
of reset with its flush done. A reset that comes while the side's previous
release is still crossing waits for that release, so the other side sees
every reset, however short. No further reset is needed afterwards.

=============== ==========================================================
Crossing        A reset of one side
=============== ==========================================================
cdc_fifo        Either side empties the FIFO, both pointers return to 0.
                No word written before the reset is delivered after it,
                and none is delivered twice or corrupted.
cdc_handshake   A source reset withdraws a word that the destination has
                not delivered, and it is never delivered. A destination
                reset keeps a word that its consumer had not taken, which
                is delivered exactly once after the reset. A word that was
                taken before the destination reset is never offered again.
cdc_pulse       An event may be lost while either side is in reset or
                closed, but an event is never repeated or invented.
=============== ==========================================================

The other side learns of a reset a few of its cycles after the down level
rises, and until then it still works. A word that a destination delivers in
that window, at most one source and three destination cycles after the
source reset (one write and three read cycles for a FIFO), counts as
delivered before the reset. A synchronizer flip-flop that resolves a cycle
late adds one destination cycle to the window. Words that a FIFO's write side accepts in its
window are emptied with the rest. The
conv-accept link is reset on the conv side only by ``conv_hard``, which
follows a sys reset or a loss of PLL B and not a conv soft reset, so an
accept taken just before a conv reset still reaches sys.

Pins and banks
--------------

The shell keeps the same pins, I/O standards and placement in every variant
(floorplan document, "Shell placement lock"). The PHYs and the oscillator
are on the left side at 2.5 V and the SDRAM on the right side at 3.3 V.

====== ====== ====== ========== ===========================================
Bank   Side   VCCIO  Standard   Signals
====== ====== ====== ========== ===========================================
7      left   2.5 V  LVCMOS25   ``clk25``, ports 0 and 1 (24 pins)
6      left   2.5 V  LVCMOS25   port 2 (12 pins), ``mdc``, ``mdio``,
                                ``phy_rst_n[2:0]``
2      right  3.3 V  LVCMOS33   SDRAM clock, CKE, command, bank and address
                                (21 pins)
3      right  3.3 V  LVCMOS33   SDRAM DQ and DQM (36 pins)
0      top    3.3 V  LVCMOS33   ``rst_n``, ``led[2:0]``
1      top    3.3 V  LVCMOS33   ``led[3]``
====== ====== ====== ========== ===========================================

The receive clocks use the left side's primary clock pins (K4, N6 and H3 for
ports 0, 1 and 2). RGMII transmit and every SDRAM output are set to fast slew
and 8 mA. ``mdio`` and ``rst_n`` have the internal pull-up enabled. SDRAM
commands, addresses, DQM, write data and every DQ output enable leave from
registers in the I/O cells, read data is captured in input registers there,
and the SDRAM clock and all RGMII signals go through DDR cells. The LEDs show
the link bits of ``STATUS`` for ports 0 to 2 (``led[2:0]``) and sys out of
reset (``led[3]``).

The pin table and the constraint file are both generated from the device's
package database, and the table below is included from the generator's
output.

.. include:: pins_table.rst

Protocol models
---------------

Two Rumur models check the memory ordering of the SDRAM ports and the
builder pipeline. ``make model`` runs both, then runs each again with a
planted fault and requires the fault to be found. A model that runs longer
than five minutes counts as failed.

The port model has two client ports, two addresses, crossing FIFOs and
controller queues two entries deep, two operations a client between resets,
one reset of a client domain and three epochs. A request crosses a FIFO into
the controller's queue of its port, the controller executes the head of any
port's queue, and acknowledgements and read data cross back. A reset empties
the port's crossing FIFOs and advances its epoch, but leaves the
controller's queue. The model checks that no read word or acknowledgement of
an old epoch reaches a client, that a read is executed after every earlier
write of its own port, that a read never returns data older than a write
that was acknowledged to any client before the read was issued, that no
acknowledgement or read word arrives with nothing open, that no queue
overflows, that every open request sits in some queue, and that no state
with traffic left is stuck. It leaves out refresh, bank and row timing,
burst length and the write data stream. It also leaves out the liveness
property that every request completes, which we dropped to keep the run
under five minutes. It explores 38.1 million states, in 49 s in
``make model`` on commit 247a1d2. With the epoch check removed it reports a
read word of an old epoch reaching its client.

The port model shows that a read cannot be promised the data of every
earlier write of its own port. When port B writes the address between port
A's write and read, A reads B's data. The rule in SDRAM is written for that
case, and the design never lets two ports use one address without an
acknowledgement in between.

The builder model follows one builder cycle by cycle with exactly the
bypasses stated in this document. Both block RAMs are read in two cycles
through the output register, and a point's write lands one cycle after its
test. A read therefore misses the writes of the three points ahead of it and
meets the third one on the same edge, where the device does not define the
data, so the model returns the wrong data there. In the bitmap stage the two
nearer points add their own bits when they share the word, and the third
point's written word replaces the RAM word when it collides. The pillar ID is
taken one stage after the test. A new cell queues a map write and a known
cell a map read, and the map port completes its oldest request whenever the
SDRAM lets it. The count stage forwards the nearest point's count, which
saturates at the cap, and the counts of the next two points if they wrote. A
new pillar starts from zero. The model has 3 cells in two bitmap words, 5
points, an ID limit of 2 (for 8,192) and a cap of 2 (for 32). Every point
that leaves is checked in order against a sequential golden model for its
pillar ID, whether it is kept and its slot. The model also checks that no two
cells share a pillar, that every point that enters leaves, and that no state
is stuck. It leaves out refresh, bank timing, the data of slot and record
writes, the front end, the other head and the reservations that keep the
queues from overflowing (its map queue holds all five points). It explores
416,755 states, in 6 s in the same run, and with the bypasses removed it
reports a pillar ID that differs from the golden model (two pillars for one
cell, or a wrong ID).
