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
54     u16   restart: 1 in the first header after a reset of pillar or sys,
             else 0 (sweeps in flight in pillar were aborted)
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

A sweep whose header has been sent always ends with a trailer. When the
convolution or the packetizer is reset in mid-sweep, the trailer has status 1
and the data packets stop where they were.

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
                                    bit is 1 (bit 8 is a pulse and reads 0)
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
0x1002   RW     MIN_CLOSE_GAP       short-sweep gap in us, reset 45,000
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
the pillar domain and 0x4000 to 0x7FFF to the conv domain. Any other address
at or above 0x1000, and unlisted addresses inside a table range, give status
3.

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
  increments. The commit takes effect in sys at once, so every sweep that
  opens after the reply uses the committed bank.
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
threshold.

A head sweep is the set of one head's packets with one sweep number.

1. A packet with the sweep number of the head's active sweep joins it.
2. A packet with another sweep number ends the active sweep (if any). If its
   packet index is 16 or less it starts a new head sweep. Otherwise it is
   discarded, and so are later packets with that sweep number. This is how a
   head rejoins after startup or a lost link.
3. A packet whose last flag is set ends the head sweep after joining it.
4. A head silent for ``LOST_TIMEOUT`` with an active sweep is declared lost.
   The sweep ends and its set of packets is frozen.
5. A packet with the sweep number of the head's most recently ended sweep is
   discarded and counted, whatever its index.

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
its missing head is reported absent.

A head is lost from the moment it is declared lost until it starts a new head
sweep. A head sweep that ended through rule 4 sets the lost flag for its
head. A head with no sweep in a system sweep is absent.

A system sweep whose close comes less than ``MIN_CLOSE_GAP`` after the
previous close, and in which every head sweep ended through rule 4, is a
short sweep. Its points are counted as received and dropped (pillar limit),
no pillar is encoded, and every output row is the bias-only row. This keeps
two closes a few milliseconds apart inside the latency limit.

Arithmetic
----------

All arithmetic is exact integer arithmetic. ``>>`` is an arithmetic shift
(floor), ``//`` is floor division.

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
limit). A pillar's points are head 0's kept points followed by head 1's kept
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
SDRAM. A read on a port is executed after every earlier write on the same port,
so it returns that data or data that another port wrote later. Between ports, order is kept only by waiting for
acknowledgements.

The controller is written for a 166 MHz grade x16 part run at 125 MHz
(8 ns). These device figures are assumed until the board's parts are named,
and the testbench's SDRAM model checks every one of them.

============================ ============ =================
Parameter                    Assumed      Cycles at 125 MHz
============================ ============ =================
CAS latency                  3            3
tRCD, ACTIVE to READ/WRITE   18 ns        3
tRP, PRECHARGE period        18 ns        3
tRAS, ACTIVE to PRECHARGE    42 ns        6 (at most 100 us)
tRC, ACTIVE to ACTIVE        60 ns        8
tRRD, ACTIVE bank to bank    12 ns        2
tWR, write recovery          12 ns        2
tRFC, REFRESH period         66 ns        9
tMRD, mode register          2 cycles     2
Refresh                      8,192 in 64 ms, one every 7.8 us on average
Power-up wait                200 us, then PRECHARGE ALL, 2 REFRESH, MODE
tAC, clock to data out (CL3) 5.4 ns
tOH, data out hold           2.7 ns
tIS, tIH, input setup, hold  1.5 ns, 0.8 ns
============================ ============ =================
