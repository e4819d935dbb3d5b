Lidar BEV front end: units and their interfaces
===============================================

This page fixes the module boundaries, so that every unit can be written and
tested on its own. The formats and rules behind the signals are in the
specification.

Conventions
-----------

RTL is Verilog-2005 with ``default_nettype none``, one module per file, and
the file named after the module. Every module has one clock per domain it
touches, named ``clk`` (or ``<domain>_clk``), and an active-high reset per
domain, ``rst`` (or ``<domain>_rst``). Resets reach the units already
synchronized (see the specification, "Resets"), and logic uses them
synchronously.

A stream is ``*_valid``, ``*_ready`` and a payload. A beat moves when both
are high. ``*_last`` marks the final beat of a packet. A source never lowers
valid or changes the payload before the beat moves. Words are 32 bits, with
the first byte of the packet in bits 7:0.

Block RAM is inferred from plain Verilog (a registered read, one port per
clock), except where the read must leave from the cell's output register,
which takes ``block_ram`` from the common library. Multipliers are inferred from ``*`` on operands of at most 18 bits,
except in the convolution lanes, which instantiate MULT18X18D.

Directory layout: ``rtl/common`` (crossings, reset synchronizer, RAMs),
``rtl/shell`` (ports, SDRAM controller, register bus, clocks and resets),
``rtl/core`` (everything that depends on the variant), ``rtl/top`` (the
device top level per variant). Unit testbenches live in ``tb/unit/<unit>``.

Common library
--------------

``cdc_sync #(WIDTH)``: two-flop synchronizer of a quasi-static level.
Ports: ``clk``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``. Multi-bit use is only for
Gray-coded or quasi-static values.

``reset_sync``: ``clk``, ``arst`` (asynchronous, active high), ``rst``
(asserted at once, released after three edges of ``clk``).

``cdc_fifo #(WIDTH, DEPTH_LOG2)``: asynchronous FIFO with Gray-coded
pointers. Ports: ``wr_clk``, ``wr_rst``, ``wr_valid``, ``wr_ready``,
``wr_data``, ``rd_clk``, ``rd_rst``, ``rd_valid``, ``rd_ready``, ``rd_data``.
A reset on either side empties it, and both sides refuse transfers
(``wr_ready`` and ``rd_valid`` low) until both sides are out of reset and
have seen each other's release.

``cdc_handshake #(WIDTH)``: four-phase handshake carrying a wide word that is
held stable from request to acknowledge. Ports: ``src_clk``, ``src_rst``,
``src_valid``, ``src_ready``, ``src_data``, ``dst_clk``, ``dst_rst``,
``dst_valid``, ``dst_ready``, ``dst_data``. Same reset rule as the FIFO.

``cdc_pulse``: carries single-cycle events by toggle. Ports ``src_clk``,
``src_rst``, ``src_pulse``, ``dst_clk``, ``dst_rst``, ``dst_pulse``. Events
closer than 8 destination cycles apart are not allowed. Simulation asserts
below 7 destination periods, which leaves room for the phase of the edges.

``block_ram #(WIDTH_A, WIDTH_B, REGMODE_A, REGMODE_B, WRITEMODE_A,
WRITEMODE_B, RESETMODE)``: one DP16KD with both of its ports. Every unit that
reads a block RAM through the cell's output register instantiates it, because
Yosys 0.69 infers block RAM without that register and the read then leaves
5.05 ns of clock-to-out. Each port X (``a`` or ``b``) has the pins below.

======================== =====================================================
Port                     Use
======================== =====================================================
``X_clk``                port clock
``X_clock_enable``       read and write enable of the port (CE)
``X_output_enable``      load of the output register (OCE)
``X_reset``              synchronous clear of the read data (RST)
``X_write_enable``       write (WE)
``X_byte_enable[1:0]``   byte lanes 8:0 and 17:9, in the x18 mode only
``X_address``            word address, 14 bits at x1 down to 10 bits at x18
``X_write_data``         ``WIDTH_X`` bits (1, 2, 4, 9 or 18)
``X_read_data``          ``WIDTH_X`` bits
======================== =====================================================

With ``REGMODE_X`` set to ``OUTREG`` a read takes two cycles, the second in
the output register. The byte enables drive the two lowest address pins of
an x18 port, so a read-only x18 port is given ``2'b00`` there. Words wider
than 18 bits are built in the unit from several instances.

In synthesis the module is the cell itself. In simulation a behavioural body
stands in, which covers equal port widths and a synchronous reset and
reports an error on anything else. Its array and output registers start cleared,
as the device's do after configuration. A read that meets the other port's
write of the same word on the same clock edge returns the inverse of the old
word, because the device leaves that read undefined, so a design that uses
such data fails its checks. The common library's testbench runs this body
against the cell branch on the primitive model in every mode of the table
below and in x1 write-through, and a planted body that returns the old word
on a collision must fail there.

================== =========================== ============= ===========================
Unit               Module                      Cell width    Modes
================== =========================== ============= ===========================
Pillar builder     ``builder_block_ram``       x2, x4, x18   B OUTREG
Convolution        ``conv_ram``                x9, x18       A and B OUTREG, read before write
Register bus       ``regbus_ram``              x18, 2 cells  B OUTREG
Gigabit ports      ``udp_ring``                x18, 2 cells  B OUTREG
Packetizer         ``packetizer`` buffer       x18, 2 cells  B OUTREG
================== =========================== ============= ===========================

Device top level
----------------

``lidar_top #(VARIANT)`` (0 highway, 1 surround, 2 highway+) holds only the
``shell`` and the ``core``. Its ports are the pins.

================== ===== =====================================================
Pin group          Dir   Signals
================== ===== =====================================================
Board              in    ``clk25``, ``rst_n``
                   out   ``led[3:0]``
RGMII k (k = 0..2) in    ``rgmiiK_rxc``, ``rgmiiK_rx_ctl``, ``rgmiiK_rxd[3:0]``
                   out   ``rgmiiK_txc``, ``rgmiiK_tx_ctl``, ``rgmiiK_txd[3:0]``
PHY management     out   ``mdc``, ``phy_rst_n[2:0]``
                   inout ``mdio``
SDRAM (two x16)    out   ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``,
                         ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``,
                         ``sdram_ba[1:0]``, ``sdram_a[12:0]``, ``sdram_dqm[3:0]``
                   inout ``sdram_dq[31:0]``
================== ===== =====================================================

Shell
-----

``shell`` contains the two PLLs, the reset controller, the three gigabit
ports, the register bus and the SDRAM controller with its six port adapters.
Its core-side signals follow.

Every signal between shell and core is driven by a flip-flop or a block RAM
output register on its driving side, and none is a constant. The receiving
side may use it in logic, so each valid-ready channel keeps a skid buffer on
that side and runs at full rate. A port input that the core would tie off
is left out of the boundary, or, where only some bits of a field are fixed,
the shell sets those bits from its own parameters and leaves the input bits
unconnected. ``flow/check_shell.py`` checks both rules on the shell's own
netlist and on every variant's merged netlist.

Clocks and resets (outputs): ``sys_clk``, ``sys_rst``, ``pillar_clk``,
``pillar_rst``, ``conv_clk``, ``conv_rst``. A reset of sys asserts every
domain's reset.

Head streams (sys, outputs unless noted), for h = 0 and 1: ``headH_valid``,
``headH_ready`` (in), ``headH_data[31:0]``, ``headH_last``. Each packet is
the UDP payload of one good datagram to port 7400 on port h, padded with
zero bytes to whole words, and ``headH_len[10:0]`` gives its length in bytes,
held for the whole packet. ``head_drop[1:0]`` (in) is a one-cycle event per
datagram that the core dropped, counted in ``RX_DROPPED``.

Ports 0 and 1 pass this stream through a two-entry output skid
(``gige_port`` with ``RX_OUTPUT_SKID`` set), which carries the length with
every word. The skid's reset is one flip-flop behind ``sys_rst``, a cycle
ahead of the receive store's own copy, so the valid drops in the same cycle
as the store's did. Port 2 is built without the skid, because the register
bus reads its source address fields, and the store loads those as it reads
the next frame's header, which can happen while a skid still holds the
previous frame's last words.

Output stream (sys, inputs unless noted): ``out_valid``, ``out_ready`` (out),
``out_data[31:0]``, ``out_last``, ``out_len[10:0]`` (UDP payload bytes, a
multiple of 4, held for the whole packet). While output is disabled the shell
accepts and discards output packets. The stream enters the transmit mux
through a two-entry skid, so ``out_ready`` is a flip-flop.

Register slave per domain, D = ``preg`` (pillar) and ``creg`` (conv), in the
domain's clock:

========= ===== ==============================================================
Signal    Dir   Meaning
========= ===== ==============================================================
D_stb     out   one-cycle access strobe
D_we      out   write (1) or read (0), valid with the strobe
D_addr    out   [15:0] word address
D_wdata   out   [31:0]
D_bank    out   the write bank, for banked tables
D_ack     in    one-cycle answer, 1 to 16 cycles after the strobe
D_rdata   in    [31:0], valid with ack
D_err     in    bad address, valid with ack
========= ===== ==============================================================

The shell checks bank locks before it sends a banked write, and answers an
access into a domain in reset with status 2 without sending it.

Sweep bank handshake (pillar domain): ``open_req`` (in) is raised to open a
system sweep and held until ``open_ack`` (out) rises. ``open_bank`` and
``open_commit[7:0]`` are valid while ``open_ack`` is high. Then ``open_req``
falls, and ``open_ack`` falls after it. The shell counts the sweep against the
bank when it raises ``open_ack``.

``conv_accept`` and ``conv_accept_bank`` (conv domain, in): one-cycle event
when the convolution takes a sweep. ``sweep_done`` and ``sweep_done_bank``
(sys, in): one-cycle event when the packetizer has sent a sweep's trailer.

SDRAM client port N (N = 0 to 5), in the client's domain, where the port
has the path (see the port table below):

================ ===== ========================================================
Signal           Dir   Meaning
================ ===== ========================================================
pN_req_valid     in    request
pN_req_ready     out
pN_req_write     in    1 write, 0 read
pN_req_addr      in    [23:0] word address
pN_req_len       in    [8:0] words, 1 to 256, never crossing a 512-word page
pN_wdata_valid   in    write data, ``len`` words per write, in request order
pN_wdata_ready   out
pN_wdata         in    [31:0]
pN_rdata_valid   out   read data, in request order
pN_rdata_ready   in
pN_rdata         out   [31:0]
pN_wack          out   one-cycle pulse per write request, when its last word
                       has been issued to the SDRAM
================ ===== ========================================================

Write data may arrive before, with or after its request. The adapter tags
requests with the port's epoch, which advances on every reset of the client's
domain, and the controller drops requests and read data of an old epoch.

Every channel passes a two-entry skid buffer in the client's domain, so each
output above comes straight from a flip-flop and each input goes only into
flip-flops. A client may therefore be placed far from the controller without
its own logic and the adapter's sharing a clock period. The buffers add one
client cycle to the request, to each write word and to each read word, and
the crossing adds a few cycles more, so a client must follow valid and ready
and count acknowledgements, never assume a latency. The current clients all
do. After a reset of the client's domain the request and write buffers stay
closed until their crossing FIFO has opened, so no transfer is taken while
the crossing is still in reset.

Each adapter is built only with the directions that its client uses, and
the boundary carries only the signals of those paths. The controller's
per-port parameters fix what the clients never vary. ``ADDR_ZERO_OF`` gives
the address bits that read as zero, ``LEN_FIXED_OF`` and ``LEN_VALUE_OF``
the length bits that are set and their values, and ``READ_STALLS_OF`` clears
a port's read ready where the client takes every read word at once. The
fixed input bits stay on the port, so the widths are the same on every port,
but they reach no cell. The write flag of a one-way port is set by its
direction. ``shell`` sets these values:

==== =============== ============= ====================== ============ =============
Port Client          Directions    Signals left out       Address bits Length
                                                          read as zero
==== =============== ============= ====================== ============ =============
0    staging writer  writes        ``req_write``,         [7:0]        bit 0 is 0
                                   ``rdata_valid``,
                                   ``rdata_ready``,
                                   ``rdata``
1    head 0 builder  reads, writes                        [23:22]      from client
2    head 1 builder  reads, writes                        [23:22]      from client
3    encoder         reads, writes ``rdata_ready``                     from client
4    convolution     reads         ``req_write``,         [7:0]        always 256
                                   ``wdata_valid``,
                                   ``wdata_ready``,
                                   ``wdata``, ``wack``,
                                   ``rdata_ready``
5    clear           writes, zeros ``req_write``,                      bits 7:0 are 0
                                   ``wdata``,
                                   ``rdata_valid``,
                                   ``rdata_ready``,
                                   ``rdata``
==== =============== ============= ====================== ============ =============

Ports 3 and 4 have ``READ_STALLS_OF`` clear, so their read skids always
advance. The controller's defaults fix nothing and keep every read ready,
which is how the sdram bench runs it.

Port 5 only clears, so its adapter has no write data crossing. It accepts
its client's write-data handshakes (``p5_wdata_valid``, ``p5_wdata_ready``)
whenever it is out of reset, without data, and every write it issues carries
zeros made in sys. A clear request therefore
counts as word-ready as soon as it is at the head, and once its row is open
it issues one word every sys cycle. Grid control sends its next request
only after it has passed the last one's words at one a pillar cycle, so the
pillar clock paces the clear although its words are made in sys. The
specification gives the share of the controller that this leaves to the
clear ("SDRAM load"). The port keeps the lowest priority.

Inside sys, the scheduler decides every command a cycle ahead from
registered state. Each port presents a registered eligibility flag and a
registered word-ready flag, and each port's column issue comes from its own
flip-flop, set from that port's own row and word flags. A write port counts
as word-ready with two words in hand, or one when the request has a single
word left, so the column decision never waits on its own issue. Each bank
keeps flags that say its activate and precharge timers will have run out by
the next cycle, and a precharge or activate is never chosen in the cycle
right after another, which keeps the bank it is touching out of the decision
and also covers tRRD. The row status of each port's head is registered a
cycle ahead, and its row compare is registered as two halves per bank,
because every bank row bit reaches all six ports. The head's bank is folded
into the high half, so at most one bank matches. The bank side of the status
(open, column timer, not touched) is registered a cycle early as well, and
each port keeps it only for its own head's bank, so only the touch check of
that bank is left after the registers. A bank that no command touched in the
cycle before still has the open flag it had then, and its column timer has
counted down by one, so the early flag equals the late one. Every figure in
the specification's SDRAM timing table holds, and the testbench's SDRAM
model checks each one.

A few decisions fan out widely, so their loads are kept small:

* The row and bank of a precharge or activate are taken from the slot that
  asked for it after the register. That slot neither moves nor reloads in
  the cycle it asks, so its fields still hold when the command leaves.
* Each slot loads its fields whenever it is free, not only on a promotion
  or a pick. A field is read only while its slot is valid.
* The write to a bank, the read-to-write gap, the two slots sharing a bank,
  the prefetch levels and the last two words of a request are each kept as
  registered flags next to the counts they stand for.
* Each port gets a second copy of its column issue flip-flop for its write
  prefetch and word-ready flag, apart from the request fields that the first
  copy enables. The word-ready flag is worked out for both outcomes of the
  issue, and the copy picks one in the last gate. The prefetch's room flag
  counts the take first and the pop last in the same way, and the write
  crossing's read ready is a copy of that flag of its own, so the port's
  take logic does not share the crossing's pop. A simulation assertion
  checks both copies against their originals.
* The pick keeps the rotation as a four-bit mask of the ports at or above
  it, and the mask that picking the present choice would leave is
  registered with the choice. The choice fields load in every cycle,
  because they are read only behind the valid flag that a pick clears.
* Refresh and init decisions read registered summaries of the four banks
  and registered decodes of the sequencer state. The refresh interval
  counter reloads from the registered run flag and the refresh command, so
  no state compare joins the scheduler's reset on its reset input.
* A read word passes two registers in its port before the read FIFO, the
  first beside the controller and the second beside the FIFO, which sits
  near its client. Read data therefore reaches a client one sys cycle later
  than the controller alone would give. The read credits count words in
  flight until the client takes them, so the extra stage never overfills
  the FIFO.

In simulation, the scheduler and the adapters count every flag found out of
step with the state it stands for, and the sdram bench fails on any.

The scheduler and the sys side of every adapter each take their own
two-stage copy of ``sys_rst``, and so does the sys side of every crossing
FIFO, because a crossing's read-valid reaches its RAM's read address. The
scheduler's copy is a ``reset_local``. The ports' copies form a tree, in
which each port has a kept root flip-flop that feeds its own sys copy and
its crossings' copies. ``sys_rst`` then drives seven loads. All 21 copies
have the same latency, so the scheduler, the ports and the crossings leave
reset in the same cycle. The request and slot
fields stay out of reset and out of the port's kill, so a reset reaches
only the valid flags and the counters. The slots' kill flags take the
client resets alone, because a sys reset empties both slots through the
scheduler's own copy.

Every DQ pad has its own output enable register (OFS1P3BX). It holds the
low-active enable ``sdram_dq_oe_n[n]`` and drives the T input of the pad's
BB cell in ``lidar_top`` directly, which is what nextpnr needs to pack it
into the pad's IOLOGIC. An inferred tristate would put an inverter in front
of T and leave the register in the fabric. The registers power up set, so
no pad drives DQ before the first write.

For an out-of-context build, ``sdram_ctrl`` takes ``IO_CELLS = 0``, which
puts fabric flip-flops where the I/O registers, the enable registers and the
clock output cell normally go, because nextpnr places I/O registers only
beside a pad.

Core
----

``core #(VARIANT)`` connects to the shell's core-side signals only. Its
units and their domains:

============== ====== ============================================================
Module         Domain Job
============== ====== ============================================================
staging        sys    head streams to ring slots (port 0), descriptors to pillar
assembler      pillar head sweeps, system sweeps, timeouts, builder work
pillar_params  pillar extrinsics and ROI, both banks
frontend       pillar rigid transform, ROI test, grid index (one per head)
builder        pillar cell bitmap, pillar IDs, counts, slot writes (one per
                      head, ports 1 and 2)
encoder        pillar join, linear layer, max, centroid, requantizer, scatter
                      (port 3), map clears
grid_ctrl      pillar row bitmaps, grid buffer states, clears (port 5)
conv           conv   line buffers, 64 multipliers, requantizer (port 4)
packetizer     sys    sweep header, data packets, trailer
regdec         any    register decoder of one domain
============== ====== ============================================================

Staging to assembler (crossing sys to pillar inside ``staging``), per head h,
in the pillar domain: ``descH_valid``, ``descH_ready``, ``descH_data[63:0]``
with bits 15:0 sweep number, 25:16 packet index, 33:26 point count (1 to
128), 34 last flag, 63:35 reserved, and ``descH_ts[31:0]`` the sweep
timestamp. Descriptors are sent after the ring write is acknowledged, in ring
order, so the n-th descriptor of head h is ring slot n mod 1,024. The slot is
freed by ``slot_freeH`` (pillar, one-cycle event per slot, in ring order).

Assembler to builder h (pillar): ``workH_valid``, ``workH_ready``,
``workH_kind[1:0]`` (0 packet, 1 discard packet, 2 head sweep start, 3 head
sweep end), ``workH_slot[9:0]``, ``workH_count[7:0]``, ``workH_bank`` (valid
with kind 2). The builder frees the slot of every packet and discarded packet
once it has read it.

Builder h to encoder (pillar): ``doneH_valid``, ``doneH_ready``, and
``doneH_data[127:0]``: bits 0 set, 14:1 pillars (0 to 8,192), 46:15 points
received, 78:47 points inside the ROI, 110:79 dropped outside the grid, and
a second word ``doneH_drop[63:0]``: bits 31:0 dropped pillar full, 63:32
dropped pillar limit. One done record per head sweep, in order.

Builder read ports for the encoder, latency two cycles: ``cntH_rd_set``,
``cntH_rd_addr[12:0]``, ``cntH_rd_data[5:0]`` (the pillar's point count), and
``bmH_rd_set``, ``bmH_rd_addr[12:0]``, ``bmH_rd_data[31:0]`` (bit b of word w
is cell 32w + b, cell = row x columns + col).

The builder's bitmap and count RAMs (``builder_block_ram``) are ``block_ram``
cells with the output register on.
Both the builder's own reads and these encoder ports take their second
cycle from that register.

Encoder to builder h: ``releaseH`` (one-cycle event) with ``releaseH_set``
after the encoder has finished with that set and every map clear of it is
acknowledged. A builder starts a head sweep only in a released set. After a
reset of pillar both sets are released once ``maps_clean`` from grid_ctrl is
high.

Assembler to encoder (pillar): ``sweep_valid``, ``sweep_ready``,
``sweep_data[255:0]``, one record per closed system sweep, in open order:
bits 15:0 sequence, 16 bank, 24:17 commit number, 25 head 0 present, 26 head
1 present, 27 head 0 lost, 28 head 1 lost, 29 short sweep, 45:30 head 0
sweep number, 61:46 head 1 sweep number, 93:62 head 0 timestamp, 125:94 head
1 timestamp, 141:126 head 0 missing packets, 157:142 head 1 missing packets,
173:158 head 0 discarded, 189:174 head 1 discarded, 205:190 restart (1 in
the first record after a reset).

Encoder and grid_ctrl (pillar): ``grid_take`` (event, encoder asks for the
next grid buffer), ``grid_ready`` (level, a clean buffer is available, with
``grid_buf``), ``row_mark`` with ``row_mark_buf`` and ``row_mark_row[9:0]``
(event per scatter write, recorded in the row bitmap two cycles later).
``maps_clean`` (level, grid_ctrl to builders and encoder).

Encoder to conv: ``cdc_handshake`` from pillar to conv carrying 1,058 bits:
bits 511:0 the 64-byte sweep header exactly as it will be sent (byte 0 in
bits 7:0), bit 512 the bank, bit 513 the grid buffer, and bits 1057:514 the
row bitmap of the buffer (bit 514 + r is input row r, rows beyond the
variant's grid are 0). The encoder sends it once the last grid write of the
sweep is acknowledged. Conv takes a sweep only when it is out of reset, idle
and no longer holds a buffer, and only once the handshake's valid has been
up for a cycle. It reads the word in the cycle after the take, which the
handshake holds until its acknowledge returns.

Conv to grid_ctrl: ``grid_held[1:0]``, a registered level per grid buffer,
high from conv's take of the sweep until conv has finished reading the
buffer, and crossed to pillar by a ``cdc_sync``. Grid control releases a
buffer for clearing on the first fall of its level after the hand-off, and
after a reset of pillar it keeps a buffer whose level is high out of
clearing. A reset of conv counts as finished for the buffer it was reading,
and the level falls about 32 cycles after the reset ends. Each take gives
exactly one ``conv_accept`` and one fall of the level.

Conv to packetizer (the crossings sit inside ``packetizer``, whose conv-side
ports are in the conv domain): ``hdr_valid``, ``hdr_ready``,
``hdr_data[512:0]`` (the sweep header and, in bit 512, the bank) when the
convolution takes a sweep, then ``px_valid``, ``px_ready``, ``px_data[31:0]``
with the output bytes in output order (row, position, channel), and a final
beat with ``px_end`` set whose data is ignored. The packetizer cuts the bytes
into data packets, sends the trailer after ``px_end``, and sends an aborted
trailer by itself when conv is reset in mid-sweep.

Every block RAM that the convolution reads in a timed path is a
``block_ram`` (through ``conv_ram``) with the cell's output register in use.
A read then takes two cycles, the same as the inferred
RAM followed by a register. The weight broadcast is a tree of registered
copies, one for each half of the array, one for each group of eight lanes and
one in every lane. The weight RAM is addressed two cycles ahead of the step
that uses the weight to pay for it. The row loader registers port 4's read
data at the port, and port 4's ready only ends the pending request. The four
row bitmaps (``conv_bitmap``), about 2,000 flops loaded at every take, get
their load and shift through one registered copy for every 64 bits. The load
copies are fed from a copy per bitmap of the arm decision, which is made a
cycle before the take (valid seen and the unit not busy on the next cycle).
That is why a take needs the valid for two cycles, and it also means that
the bitmaps only ever load a held word. The bitmaps may load again while
the unit is idle and a sweep waits, which no user sees.

The requantizer's two scale multipliers are ``encoder_multiplier`` cells, so
both products run between the MULT18X18D's own registers in the same two
cycles as the fabric registers they replace. The parameter tables write
from one registered strobe per table, decoded a cycle earlier from the
register request. Each lane loads its output chain from the finished
accumulator a cycle after the last step of a channel, not from the adder, so
the 64 sums enter the chain and reach the requantizer one cycle later than
the step pipeline alone would give.

Each lane instantiates its MULT18X18D with the A, B and output registers in
use, so the multiply runs from register to register inside the block. The
fabric then only reaches the cell's input registers and leaves from its output
register, which nextpnr models with 0.06 ns of setup and 0.66 ns of
clock-to-out, where an unregistered product leaves 3.5 ns after its operands
arrive. The latency is the same two cycles as the fabric registers it
replaces. RTL simulation uses a behavioural pipeline, and the conv testbench
checks the instance against it through the netlist model of the cell.

The loader's issue and write bitmaps shift two cycles after a row ends, from
a registered request, so the shift copies load from a flop instead of from
the row-end test. Each bitmap's current bit leaves through a flop of its own.
The wide register is placed where its load data arrives, which in the full
chip can be 60 rows away from the logic that reads the bit, and the extra
flop lets the placer split that distance from the decision. The bit then
shows a new row three cycles after the shift or load request, and every user
waits for it: the loader three cycles after a row ends and one after a take,
the sequencer's pick state and the output stage two cycles after a shift.
The loader's row registers (row number, slot, slot base and SDRAM row
address) advance from the registered row end while the loader waits, and
the request address follows the row and count whenever no request is
pending, so neither the row-end test nor the raise drives a wide enable.
This costs two cycles per input row in the loader and one per output row in
the sequencer and the output stage, a few hundred cycles a sweep.
The loader's row registers are kept out of the reset, because the active
flags guard every use and a start sets them again, and the request and write
sides each have their own registered copy of the start.

Conv registers its reset input once more for each of its parts, in kept
processes: the control registers with the conv side of the sweep handshake,
the loader, the sequencer, and the requantizer with the output stage. These
parts enter and leave reset a cycle after the unit's ``conv_rst`` input. Only
the parameter tables follow the input directly, because the register bridge
judges the domain's reset from a copy with the same delay as theirs. The
sequencer's row slots and the loader's word and byte counts are out of the
reset, because a start or a row entry loads them before any use. The
sequencer flags the end of a row a cycle ahead, as it does the end of a
block, and the loader sends its line-buffer write data as two registers, one
for each half of the array. The sweep header register loads from two copies
of the take of its own, so that its 513 enables do not share a flip-flop
with ``conv_accept``.

Grid control tests for the end of a clear (``drained``) a cycle late. That is
safe because nothing is issued while it drains, so the test cannot turn false
again. A finished clear goes through ``C_RELEASE``, where the buffer goes free
and its row bitmap is zeroed in the same cycle. The zeroing comes
from eight kept strobe flops per buffer, one for every 68 bits, set in the
cycle before, so no decision logic sits in front of the bitmap's 544 clears.
The late test and the strobes cost a clear two cycles.

Row marks take a similar strobe. Grid control registers each mark into one
flop per buffer and 32 rows, set only when the row falls in those 32 rows,
and into one register of the row's five low bits that all groups share. A
bitmap bit's enable then depends on grid control's own registers alone.
A mark lands two cycles after the encoder's event. The hand-off comes at
least three cycles after the walk's last write acknowledge, which itself
follows the last mark, so the word conv takes always holds every mark.

Each release strobe is a register of its own in a kept process, because
Yosys merges equal flops otherwise (see "Sys domain timing").

Grid control picks the scanned row's bitmap bit in registered steps. Each
part of 128 rows keeps its own copy of the buffer and of row bits 6:5, loaded
in every cycle in a block that synthesis keeps, and registers its 32-row word
from that copy in the ``C_LOAD`` state. The ``C_PICK`` state registers the
row's bit out of each of the five words, and ``C_TEST`` chooses among the
five bits with row bits 9:7. ``scan_row`` then drives five copies, not word
muxes spread over the bitmap. An unmarked row takes four cycles instead of
two, which adds at most 1,088 cycles to a scan and is small next to the
2,048 or more write cycles of one marked row.

Each port's transmitter (``mac_tx``) ends a frame cut by a sys reset itself.
If the FCS has begun it is finished, and otherwise the frame ends with the
complement of the FCS of the bytes sent so far, so no cut frame can pass a
receiver's check. Only the framer's state and ARP flags take the reset. The
header, counters and first stage run on through it, so that the reset stays
off the enables of the 336-bit header and the counters. The state is
idle from the reset's second cycle, so the first stage is idle long before
the reset ends, and nothing changes at the port.

The framer's 336-bit header is a shift register without an enable. It loads
the ARP or UDP fields in every preamble cycle and shifts a byte out in every
other cycle, because only its value from the SFD to the last header byte is
used. The load flag is registered a cycle ahead from the next state, so it
equals the preamble decode, and each seven bytes of the header have their
own kept copy of it and of the ARP select. The fields taken from the
store's four header words load in every cycle that their state waits, and
the payload and beat flags are set in the preamble from the loaded counts,
so neither the store's valid nor its word reaches an enable or a compare
there.

The ready to the transmit store (``q_ready``) is a flip-flop. It is decided
a cycle ahead from the next state and the store's valid, and it equals the
state decode it replaces (the four load states, a payload take in
``STATE_FRAME`` and a dropped word in ``STATE_GAP``) in every cycle. The
framer's own payload take is a kept copy of the same flip-flop. The pop is
the AND of two flip-flops, the ring's valid and the framer's ready. In
simulation an assertion compares the ready, the take and the header load
flag with the state decodes that they replace.

In ``STATE_FRAME`` the framer takes a payload word without looking at the
store's valid. This is safe because the store commits a datagram only once
it is written whole, so all of its words are readable by the time the framer
has its first header word. The ring issues a read in every cycle while it
holds fewer than four words in flight or queued, and a word reaches the queue
three cycles after its issue. The first payload word is taken 51 cycles after
the store's fourth header word (8 preamble and 42 header bytes), and then one
word every four cycles. A take frees a slot and its refill is queued four
cycles later, in time for the next take, so at every take the queue holds
four words or the rest of the datagram. A second assertion flags a take while the
store's valid is low, and the gige bench runs datagrams of 0 to 1,472
bytes through it.

Each port's receive MAC (``mac_rx``) parses a frame in two stages, one cycle
apart. The first stage registers the byte from the pin flip-flops once more,
so that the parser need not sit next to the pins. It keeps the frame state
and a one-hot byte position (``at``), and from the position it decides a byte
ahead which field the byte belongs to. Each field gets its own registered
capture strobe (``take_peer_mac``, ``take_target_ip`` and so on). The second
stage shifts the byte into the field under that strobe and runs the CRC, the
byte count, the IPv4 header checksum and the payload packing. Every capture
register therefore has a flip-flop on its clock enable. Because the whole
parser moves by one cycle, its checks keep their spacing. For example, an ARP
request's sender address is still taken from bytes 22 to 27, and the
EtherType compare that selects it has settled six cycles earlier.

The strobes of the two 48-bit MAC captures get two copies each and the byte
gets three (CRC and checksum, header fields, payload). They are written in a
process marked ``keep``, because synthesis would otherwise merge the copies
back into one net. The CRC step is linear, so the byte's share of it is
computed and registered in the first stage, and the second stage only XORs it
with the step of the old remainder. The destination MAC and target IP are
compared byte by byte into registers and the byte results combined a cycle
later, which the candidate test and the ARP check can afford.

At the end of a frame we compare the FCS residue as eight registered nibble
compares, and the byte count against 1,522 and the IPv4 total length as
registered compares. The checks are taken from these compares one cycle after
the frame ends and held until the next frame ends, and the outcome is decoded
a cycle later. A datagram's end record is then handed to the crossing FIFO
12 cycles after the frame's last byte reaches ``mac_rx``. The three info
records read the address registers directly, while the next frame overwrites
the source MAC from its seventh byte on. With no preamble and a one-cycle gap
that still leaves a cycle to spare, so any legal frame spacing is safe.

A payload word does not clear its upper bytes when it starts. A partial last
word is zero-filled as it is copied at the end of the frame instead. Note
that a frame whose last byte is header byte 40 keeps the previous frame's
payload length in its end record, because the length is loaded with byte 41.
Such a frame is never started, so the receive store drops the record without
reading the length.

Register ranges in the core: ``assembler`` 0x1000 to 0x10FF,
``pillar_params`` 0x1100 to 0x11FF, ``encoder`` 0x1200 to 0x14FF, ``conv``
0x4000 to 0x7FFF. Each unit has a register slave as above (``reg_stb``,
``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_bank``, ``reg_ack``,
``reg_rdata``, ``reg_err``).

The bridge's address flops sit in the shell, across the die from the
tables that they read, so each reader registers an access before it reaches
a read port. ``pillar_params`` registers the readback index and the read
select and answers every access two cycles after its strobe. It decodes a
table write into one registered strobe per table word, with the data and the
readback index registered beside it, so the word is in its table in the
cycle of ``reg_ack``. The encoder registers the whole access (strobe,
address, data and bank) at its input and decodes it from there. It answers a
write two cycles after the strobe and a read four cycles after it, and its
table setup for a sweep waits in every cycle in which a register read holds
the table ports. With ``regdec`` in front, the bridge sees a pillar read
answered in at most five cycles, well inside the 16 that a slave may take.

The assembler's sweep table keeps only its valid, membership, end and lost
flags in reset. The data fields (sequence, bank, commit number, open time,
opener, head sweep numbers, time stamps and missing counts) and each head's
own sweep numbers and last arrival time are read only behind their valid
flags, and a sweep open writes every field of its entry, so the reset stays
out of their clock enables. The join tests that ``S_START`` acts on are
registered a cycle ahead. They are current when it acts, because every input
except the window comparison changes at least two cycles before, or under the
settle count that it waits for. A simulation check stops the assembler bench
on a decision taken from a changed table.

Pillar encoder
--------------

The encoder walks a closed sweep's pillars in join order and turns each one
into 32 grid bytes. A record prefetcher and a lookup stage read the pillar
records, the counts, head 1's bitmap and the map words, the join stage
applies the 32-point cap and issues the slot reads on port 3, and the
returning points are summed per pillar and divided to give the centroid. The
lane issue then sends five pillar-term operations and four operations per
point to 32 channel lanes, and the requantizer turns each pillar's maxima into
eight grid words for the scatter.

Each lane holds one channel's folded factors in distributed RAM, indexed by
the operation code, and has one multiplier and one accumulator.

=========== ================ ==================================================
Operation   Operand          Effect in the lane
=========== ================ ==================================================
D0 to D4    cx, cy, cz,      the term d without the bias, held after D4
            px, py
P0          x                d + W'x x
P1, P2      y, z             adds W'y y and W'z z
P3          r                adds W'r r, and the sum updates the maximum
=========== ================ ==================================================

The accumulator restarts through its flip-flops' synchronous reset after D4
and after every P3, so the only mux in front of the adder picks d at P0. The
stage controls are copied once per group of four lanes and then into every
lane, inside blocks that synthesis keeps, because one shared control
flip-flop would drive about 900 accumulator bits spread across the array.

Every operation is registered twice on its way into the lanes. The code and
the operand are first copied once per group of four lanes and then once per
lane, because together they address 32 factor tables and feed 32 multipliers
along the multiplier row. Factor writes take the same copy per group.

The lane's code copy has a power-up value of zero. Without it Yosys moves
the copy into the factor table's read port (``memory_dff``), where the keep
attribute is lost, and then merges the address flops it extracts again for
the distributed RAM, so the lanes' tables share address flops across the
array. Yosys does not move an
address flop with a defined initial value, so all 128 code flops remain in
``synth_ecp5`` of the lanes alone.

The lane multiplier is instantiated as a MULT18X18D with its A, B and output
registers in use (``encoder_multiplier``), since synthesis never packs fabric
registers into the block. The factor read and the lane's operand copy go
straight into the block's input registers, the product leaves from its output
register, and one more register in the fabric sits next to the accumulator.
A multiplier therefore pulls 28 routed wires into the fabric for its product
and holds none of the lane's flip-flops near its site. The 10 by 18-bit signed
product needs all 28 bits, and the netlist leaves the top eight outputs
without a load, so they take no routing. nextpnr 0.11 times these registers.
On a small test design the path into a registered block ends at its A input
with 3.06 ns of setup, and the path out starts at its P output with 0.66 ns
clock to out. The behavioural branch of ``encoder_multiplier`` has the same
two-cycle latency, and the netlist model of the block covers the registered
mode.

The requantizer reads the lanes' maxima in place, four channels a cycle for
eight cycles, adds the bias, multiplies by M in two halves and rounds. The
two halves use the same registered multiplier, with the biased value and M
going into its input registers, because these blocks are often placed far
from the lanes. We use the identity
floor((t + 2^(s-1)) / 2^s) = floor((floor(t / 2^(s-1)) + 1) / 2), so the
shifter only moves t right by s - 1 into a ten-bit window and keeps a sticky
flag for any bit above it. A negative t always gives 0, and a set flag
saturates to 255 - ZP. For example, with t = 1,000 and s = 3, the window
holds 250 and (250 + 1) >> 1 gives 125, which is 1,004 >> 3.

The shift by s - 1 is split into a coarse step of 8k bits, where k is bits
5:3 of s - 1, and a fine step of up to seven bits in the next stage. The coarse step drops every
bit of t at 17 + 8k or above, so its part of the flag is the OR of t's bits
17 to 24, 25 to 32, 33 to 40 and 41 to 42 at or above byte k. We register the
four byte ORs and k, and pick the bytes in the fine stage, because the OR
chain behind the shift amount is long and far from the product register.
The unit case ``requant`` has two channels that saturate only
through bits 33 to 35 (s = 24).

Reading the maxima in place relies on pillar spacing. A pillar takes at
least nine issue cycles (five term operations and four for its one point),
so the next pillar's first maximum is written one cycle after the
requantizer's eighth read. The lanes assert this spacing in simulation.

The centroid divider takes one restoring step a cycle for the three
coordinates at once. The mean of int16 values fits 16 bits, so the top five
bits of the dividend are already below the count and a pillar takes 17
cycles. That is slower than the lanes only for pillars of three points or
fewer, and the sums and centroid queues (16 pillars each) absorb it. The
centroid queue's room flag is registered and keeps a spare entry. The timed
unit case (``perf``) of 160,000 points in 8,192 pillars takes 691,894 cycles
against 840,000 (12 ms at 70 MHz) in the encoder bench on commit b5d7796.

The lane issue holds 32 pillars of result credit, one per eight words of the
result FIFO. Result words reach port 3 through a two-word skid, which takes a
word from the FIFO only while its registered room flag is set, so the port's
write ready reaches the skid's count and pointers and never the FIFO. A
credit comes back from a register one cycle after the last word of its pillar
has left the FIFO. The scatter's test for eight waiting words counts the
skid's words as well. The late return only delays a start. The ROI corner
that gives a pillar's position terms is taken from the sweep's bank through a
register, and the hand-off to conv takes the bank from a kept copy of its own
(``handoff_bank``), so that conv's side of the die does not pull the table
and ROI selects towards it. The walk starts several hundred cycles after the
bank is taken, so the held corner is current.

Port 3 serves, in order of priority, scatter writes, urgent map clears, slot
reads, map reads, record reads and other map clears. The choice is made on
the requests alone. A grant is registered once and then joins a four-entry
request queue whose head drives the port, so the choice never reaches the
enables of the port's request registers. A grant is allowed while fewer
than four requests are held between the grant and the port. The queue adds
two cycles between a grant and its request at the port, which the read
credits already cover.

The walk ends once every record of both heads has passed the lookup stage.
Both heads can bring 8,192 pillars, so the record count and its limit have
fifteen bits. Fourteen bits would wrap to zero on a sweep of two full heads
and end the walk before its first record. The unit case ``both`` covers it.

The encoder's block RAMs are the weight table, the head 1 joined marks and
the point and result FIFOs. The weight table's read is registered in the
fabric before any logic. The other three feed logic straight from the block
RAM. For the point FIFO (4.85 ns from the clock to its data) the output
register would need a second stage in the show-ahead FIFO, so it is not
used.

Sys domain timing
-----------------

In sys, the enables of the wide registers (the staging header fields, the
register bus's command fields, the packetizer's counters) are state decodes
or flip-flops, and no reset or handshake reaches them through logic. Where
this costs a cycle at a unit's ports, the text below says so.

A header or command word is loaded in every cycle that its state waits
for it, not only on the beat. The state moves on with the beat, so the last
load is the beat's word. This applies to the staging header, the register
bus's command header, write data and reply address, the bridges' request
word and the receive buffer's frame header. The staging verdict, the port 0
request address and the packetizer's issued word are computed without an
enable too, because they only count in the cycle that uses them.

Staging takes each head stream through a two-word skid register. The ready
to the receive buffer comes straight from a flip-flop, and the
intake works on registered words, with the length carried in every word.
The skid adds a cycle before the intake and keeps the full rate. The pillar
reset level is registered once more for each of the intake and the
descriptor queues, and the stale bits are cleared from a registered one-hot
mask.

Copies of a register only help if synthesis keeps them apart. Yosys merges
flip-flops with equal inputs even when the register carries the keep
attribute, and it still merges equal bits of one register inside a process
marked keep. Every set of copies here is therefore a separate register in a
kept process: the reset copies in staging, the read address copies in
the register bus and the header enables in the packetizer (one generate
block per header word).

Staging's sys reset input reaches only the head ready flip-flops and a set
of kept flip-flops. The head skid, the intake, the descriptor queues, the
free crossing and each descriptor crossing take their own copy from these a
cycle later, and the rings are cleared by one flip-flop that combines the sys
reset with the pillar level. The port 0 valids come from intake registers
without a reset term, so they can stay high for the first two cycles of a
sys reset. This is harmless because the port's own reset copy is asserted in
the same cycle as staging's input, and the port takes nothing while it is in
reset. The unit bench checks that the valids are low from the third reset
cycle on.

The head readies carry no reset gate at their outputs, because the sys reset
would reach the receive buffers' read pointers through that gate. A ready
falls in the second cycle of a sys reset and rises in the second cycle after
it. In the first reset cycle the receive buffer, reset in the same cycle,
holds its valid low, so no word passes. The unit bench drops its head valids
in reset in the same way and checks that the readies are low from the second
reset cycle on.

The staging intake keeps its ready decode in flags that follow the state.
Each head has one flag for HEADER and SKIP and one for DATA while head words
are still wanted, and two more flags mark the zero padding and the last
data word. The write data leaves through a two-word output skid, so the
port's write-data ready reaches only that skid, and the skid's own ready
reaches the intake's enables, the write-data valid and the end-of-stream
flags through one LUT. The
descriptor push is decoded in CHECK into a registered strobe. DATA is left
once the request flag has cleared, not in the cycle that the port takes the
request, so a packet takes one cycle more when the port takes its request
after the last data word. A simulation assertion compares every flag with
the state decode that it replaces.

The port 0 request address takes its slot from a registered copy of the
selected ring head, so the ring heads stay beside their adders. The
copy is a cycle late, which is safe because head and both ring heads are
steady from CHECK on, and a ring clear clears the copy with them. A
simulation assertion compares the copy with the slot in DECIDE, and a copy
that ignores head fails it in the unit bench.

The register bus reads its sys registers in two registered steps. The first
step has a one-hot copy of address bits 2:0 per group of eight registers,
which follows the address and drives that group's AND-OR directly. The
second step has, per byte, its own copy of bits 5:3 and of the page test.
The opcode and length checks are combined into one flag in ``ST_QUALIFY``,
which adds a cycle to every command. The settle and MDIO waits use the
registered write selects, and the pillar and conv down levels are
registered, so they follow a SOFT_RESET write a cycle later. The sys reset
request of SOFT_RESET bit 8 leaves through two plain flip-flops, a cycle
after its decision, because a state decode on the output's reset input is
too slow. The request ends once the sys reset it caused clears the
armed flag. The wait before the request counts sys cycles in ``ST_HEAD0``
and clears on the registered reply start. Every command ends in a reply, so
a command answered in the wait starts it again. A clear decoded from the
state would join the command reset on the counter's reset input and
lengthen the command decode. The reply RAM
is ``regbus_ram``, two ``block_ram`` cells with the output register on, so
the reply path does not start with the cell's 5.05 ns clock-to-out. Its read
takes two cycles, and the reply builder takes the data in step with its
staged word. The reply builder and the packetizer both issue from one count
of the words between issue and pop, in place of a sum of the queue count and
two pipeline flags.

The bridges reach their request crossing's source reset through the
withdraw flip-flop, a cycle after the sys reset, so the reset does not
feed the crossing's 50-bit word enable. A request taken in that cycle is
withdrawn, as one taken just before the reset would be.

The end of a data packet moves the packetizer's send buffer, packet count
and position in a state of its own (``ST_ADVANCE``), one cycle per
1,032-byte packet. The header copy is loaded in a state of its own
(``ST_COPY``, between ``ST_START`` and ``ST_HEADER``) from a per-word copy
of ``header_load``, so neither the handshake's valid nor the reset reaches
the 512 load enables. This adds one sys cycle before the header packet, and
the fill starts in ``ST_COPY``. The copy then shifts down one word a cycle after each header
issue, in place of a 16-way mux. Each word's enable is a flip-flop of its
own, and the shift comes from a registered header-state flag. The shift
ignores ``sys_rst``, and a shift in reset does no harm because every packet
loads the copy afresh. The fill enable takes in the pop of the end mark a
cycle ahead, so the pixel crossing's read is driven by that flip-flop
alone, and the read side of the crossing has its own reset copy. The valid
to the transmit port is a flip-flop. The receive buffer computes its
fill flags from a registered copy of the ring's read pointer, which only
frees a word a cycle later.

The packetizer's packet buffer and the word rings of the receive and
transmit buffers (``udp_ring``) are ``block_ram`` cells with the output
register on, as in ``regbus_ram``. A read takes two cycles, and the data
leaves a register inside the cell. The cells are used 18 bits wide, so the
packetizer and each transmit ring take two cells. The rings read
in every cycle and keep only the read made two cycles after an issue. A
ring keeps the fill of its four-word output queue as a thermometer code, so
the consumer's ready reaches the valid flag through one multiplexer instead
of a three-bit sum. In the transmit buffer that ready comes straight from a
flip-flop in the framer.

The packetizer picks its issued word in two steps. The issue cycle
registers a one-hot select of the field (header word, first or second data
word, trailer word or packet count) together with the header word, and the
next cycle combines them with an AND-OR into the staged word. The other
fields only change in states that issue nothing, so they still hold the
issue's values. Two flags replace the compares of the issue index for the
first and second data words. The buffer fill stops on a registered full
flag. A half only turns full when the fill moves on to the other half, so
the fill pauses for the cycle after each turn, which costs one cycle in 256
words. A simulation assertion checks that no word is written into a full
half, and the packetizer bench's ``plant_turn`` build, which leaves out the
pause, trips it.

In ``cdc_fifo`` the memory is written in every cycle in which the slot at
the write pointer is free and the write side is open, and a push only
publishes the word, so the write side's reset and valid do not reach the
LUT RAM's write enable. In ``cdc_handshake`` the held word follows the
source data while the source side is open and idle, and stops in the cycle
after a request. Its enable is a registered idle flag with one copy per 16
bits. The destination only reads the word between a request and its
acknowledge, and a withdrawn request keeps the source closed until the
destination has closed too, so these loads are never seen. The transmit
buffer's ready leaves out its reset. A beat taken in the first cycle of a
reset is dropped with the rest of its packet, because the ring's write is
gated by the reset.

Port 2's transmit mux hands its beats to the transmit store through a
two-word skid register, so that the reply queue's count does not reach the
store's enables across the die in one path. The mux picks the next packet
only once the skid is empty and loads the packet's length and addresses from
a registered strobe a cycle after the pick, so a reply reaches the store a
cycle after the pick. The core's stream enters the mux through a second
two-word skid, whose ready is a flip-flop, so the pop logic of the
packetizer's queue and the mux's pick do not form one path across the
boundary. The mux sees a core packet a cycle after the core offers it, and
it loads the output destination and enable as it takes the first word from
that skid, while the length travels with each word.

On the core side every net towards the shell leaves a flip-flop as well.
The packetizer's queue, staging's and the encoder's write data and the
builders' write data each leave through a two-word output skid
(``port_skid``), and the builders take their read data through an input
skid, so their read ready is a flip-flop. The queue is popped against the
skid's registered ready. Each skid adds a cycle per word (sys for the
packetizer and staging, pillar for the builders and the encoder), and the
number and length of the SDRAM requests stay the same, so the load figures
of the specification stand. The encoder's and the conv loader's read
readies are no boundary nets, because ports 3 and 4 never stall a read.

The MDIO master drives MDC, MDIO and the output
enable from plain copies a cycle behind its own state, and samples read data
a cycle later to match, so the MDIO timing of the interface document
("MDIO") holds.
The frame word shifts on a strobe registered a cycle ahead of the falling
edge, because ``clock_high`` also drives the MDC pin copy and is placed next
to the pins.

Clock targets
-------------

Each unit is timed alone with nextpnr-ecp5 ``--out-of-context`` on the
LFE5U-85F, CABGA554, speed grade 7, and must reach about a third above its
clock before it joins the top level: 166 MHz for sys and the rx domains,
93 MHz for pillar and 120 MHz for conv.
