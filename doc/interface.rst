Lidar BEV front end: interface
==============================

The front end is seen from outside through three gigabit ports, the PHY
management pins and the SDRAM bus. Heads 0 and 1 send their point datagrams
to ports 0 and 1. The domain controller sends register commands to port 2
and receives their replies and the output stream from it. This document
says what happens at these pins and in the registers, fully enough to check
the design from outside. The formats, the register map and the sweep rules
are in the specification.

Gigabit ports
-------------

Every port runs RGMII at 1000 Mb/s, full duplex. Port k has its fixed MAC
address (specification, Register map) and the IPv4 address in ``LOCAL_IP`` k.

Receiving
~~~~~~~~~

A frame may start with any number of 0x55 bytes before the SFD (0xD5). The
port checks each frame as it arrives and keeps it only once its FCS has been
checked. A UDP datagram is accepted when every one of these holds:

- the FCS is correct, RX_ER was never asserted in the frame, and the frame
  is at most 1,522 bytes from destination MAC to FCS,
- the destination MAC is the port's own and the EtherType is 0x0800,
- the IPv4 header has version 4 and IHL 5, the MF flag and fragment offset
  are 0, the protocol is 17 and the header checksum is correct,
- the destination IP address is ``LOCAL_IP`` k,
- the total length is at least 28 and fits in the frame, and the UDP length
  equals the total length less 20,
- the UDP destination port is 7400 on ports 0 and 1, or 7500 on port 2.

TOS, identification, DF, TTL, the source addresses and the UDP checksum are
not checked. Padding after the IPv4 total length is ignored. Frames shorter
than 64 bytes are not valid Ethernet and are outside this specification, so
the testbench does not send them.

=============================================== ================= ==============
Frame                                           Outcome           Counted in
=============================================== ================= ==============
Accepted datagram                               delivered whole   ``RX_FRAMES``
Accepted datagram with no room left in the      dropped           ``RX_DROPPED``
port's receive store
Bad FCS, RX_ER, or longer than 1,522 bytes,     dropped           ``RX_ERRORS``
whatever the destination
Unfragmented UDP over IPv4 (IHL 5) to our MAC   dropped           ``RX_ERRORS``
with a bad header checksum or a total length
that does not fit
UDP to our address and port with a UDP length   dropped           ``RX_ERRORS``
that does not match the IPv4 total length
Anything else (other MAC, IP address, port,     ignored           nothing
protocol or EtherType, fragments, ARP replies)
=============================================== ================= ==============

The receive store of each port holds 4 KB, counting 16 bytes of addresses
with each datagram. A datagram leaves the port only after its last byte has
been checked.

ARP
~~~

Each port answers an ARP request whose target protocol address is its
``LOCAL_IP``. The request must be addressed to the port's MAC or to the
broadcast address and have hardware type 1, protocol type 0x0800, lengths 6
and 4 and operation 1. Because it only needs the ARP body, an unpadded
request of 46 bytes is answered too. The reply has operation 2, the port's
MAC and ``LOCAL_IP`` as sender, and the requester's hardware and protocol
addresses from the ARP body as target. Its Ethernet destination is the
requester's hardware address from the ARP body. One reply can wait per port.
A reply waits from its request until its frame starts. A request that arrives
while a reply is waiting is ignored. When a reply and a datagram both wait to
be sent, the port takes them in turn.

Transmitting
~~~~~~~~~~~~

Ports 0 and 1 send nothing but ARP replies. Port 2 sends register replies,
output datagrams and ARP replies. Every frame starts with seven 0x55 bytes
and the SFD, and at least 12 idle byte times separate two frames. TX_ER is
never asserted. Every field of the headers is fixed except those marked.

================ ================================================================
Field            Value
================ ================================================================
Destination MAC  the command's source MAC for a reply, ``DEST_MAC`` for output
Source MAC       the port's fixed MAC
EtherType        0x0800 (0x0806 for ARP)
IPv4             version 4, IHL 5, TOS 0, identification 0, DF set, fragment
                 offset 0, TTL 64, protocol 17, correct header checksum
IPv4 addresses   source ``LOCAL_IP`` k, destination the command's source IP or
                 ``DEST_IP``
UDP              source port 7500 for a reply and 7401 for output, destination
                 the command's source port or ``DEST_PORT``, checksum 0
Padding          zero bytes up to 60 bytes before the FCS
================ ================================================================

The padding rule makes every frame at least 64 bytes long with its FCS. A
12-byte reply, for example, is a 54-byte frame padded to 60, and an 8-byte
trailer is padded the same way.

Head datagrams
--------------

Port h carries head h. The staging writer takes one head datagram at a
time, from both heads in turn when both have one ready, and checks its
header: magic 0x4C, version 1, packet index at most 1,023, point count 1 to
128 and a UDP payload of exactly 16 + 8 x count bytes. The reserved bytes
are not checked. A datagram is dropped and counted in ``RX_DROPPED`` h when
it fails a check, when its head's ring of 1,024 slots is full, or while the
pillar domain is in reset. Otherwise its points are written to the next slot
of the ring, and its header goes on to the sweep assembly once the SDRAM has
acknowledged the write. A datagram whose header cannot be passed on yet is
held rather than dropped. It then holds up that port, whose receive store
fills and drops later datagrams when it is full. The sweep assembly takes the
time of a packet when its header reaches the pillar domain, a few
microseconds after its last byte.

Register protocol
-----------------

Commands are executed one at a time in arrival order, and each gets exactly
one reply once it has completed. Commands that arrive during execution wait
in the receive store of port 2, and datagrams that find it full are dropped
and counted in ``RX_DROPPED`` 2.

A command is first checked as a whole, and fails with status 4 if its opcode
is not 1, 2 or 4, if a read or write has a word count outside 1 to 256, or if
the datagram is not exactly 8 bytes for a read or commit and 8 + 4N bytes for
a write. A commit ignores its count and address fields. A datagram shorter
than 8 bytes is a bad command too, and its reply echoes the bytes that
arrived, with zeros for the rest.

The words of a read or write are then executed in order. Each word is
checked in this order, and the first check that fails gives its status.

.. list-table::
   :header-rows: 1
   :widths: 8 80 12

   * - Step
     - Check
     - Status
   * - 1
     - The address is at or above 0x8000.
     - 3
   * - 2
     - The word is a write into a banked table range (0x1100 to 0x14FF or
       0x4000 to 0x7FFF) while the write bank is locked. The lock is checked
       by range, so an unlisted address inside these ranges also gets
       status 1.
     - 1
   * - 3
     - The target domain (pillar for 0x1000 to 0x3FFF and for reads of
       ``ID`` and ``GRID``, conv for 0x4000 to 0x7FFF) is in reset or its
       ``SOFT_RESET`` bit is set. The access is not sent.
     - 2
   * - 4
     - The domain's register slave does not know the address.
     - 3
   * - 5
     - The slave has not answered 31 cycles of its clock after the access.
     - 3
   * - 6
     - The domain entered reset while the access was in flight.
     - 2

Addresses below 0x1000 succeed, except reads of ``ID`` and ``GRID`` while
pillar is in reset. These two words hold the variant's constants, which must
not cross from the core into the shell, so the register bus reads them from
the core's pillar register decoder through the pillar bridge. Writes to them
are ignored in sys like those to any other read-only register. Unlisted
addresses below 0x1000 read 0 and ignore writes.

At the first failing word the command stops. The words before it have been
written or read, and the failing word and the ones after it are not
executed. The reply's index field gives the failing word.

================================================ ============ ====================
Outcome                                          Reply bytes  Data words
================================================ ============ ====================
Read, status 0                                   12 + 4N      the N words read
Read, status 1, 2 or 3 at word i                 12 + 4N      words 0 to i - 1,
                                                              then zeros
Read with a count of 1 to 256 but a bad length,  12 + 4N      N zero words
status 4
Any other status 4                               12           none
Write or commit, any status                      12           none
================================================ ============ ====================

The reply header always echoes the command's opcode (with bit 7 set), tag,
word count and address as they arrived.

Order of accesses
~~~~~~~~~~~~~~~~~

Each word is finished before the next one starts, and each command before
the next one. A write into pillar or conv is finished only once the domain's
register slave has acknowledged it, and every slave has stored the word by
the edge that raises its acknowledge. A read that comes after a write to the
same address therefore returns the written value. This holds when the read
is the next command and arrives while the write is still being executed, in
which case it waits in the receive store of port 2. A command that arrives
in the cycle in which the previous reply leaves is taken as the next command
in the same way. The value read back is the word as the register stores it,
so a table field comes back sign- or zero-extended from its width (0x18000
written to an ROI bound reads 0xFFFF8000). The registers in the table below
read back something other than the written word.

=========================================== ====================================
Write                                       A read right after it returns
=========================================== ====================================
``ID``, ``GRID``, ``STATUS``                the register's own value, because
                                            the write is ignored
``COMMIT``, ``RX_*``                        the register's own value, because
                                            the write is ignored
``SOFT_RESET``                              the written bits 4:0 with bit 2
                                            clear, because bit 2 has cleared
                                            before the reply
``MDIO``                                    the busy flag and the data of the
                                            last read access
``DEST_MAC_HI``, ``DEST_PORT``              the written bits 15:0, other bits 0
``NET_CONTROL``                             the written bit 0, other bits 0
``PHY_RESET``                               the written bits 2:0, other bits 0
Banked table word, write bank locked        the old value, because the write
                                            failed with status 1
Banked table word, then a commit            the word of the new write bank
=========================================== ====================================

Inside the chip the same rule holds at each bridge. A bridge takes a new
access in any cycle in which it is idle, which includes the cycle in which
it signals that the previous access is done, so a start in that cycle is the
next access and is never lost. The bridge strobes the domain's slave only
after the previous answer has crossed back into sys, so a slave never sees
a strobe while an access is outstanding or in the cycle of its acknowledge.

Commit and bank locks
~~~~~~~~~~~~~~~~~~~~~

A commit (specification, Parameter banks) takes effect before its reply is
sent, so every sweep that opens after the reply uses the committed bank. A
commit that fails with status 1 changes nothing. A bank is locked from the
open of the first sweep that took it until the trailer of the last one.
Locks are registered, so STATUS and the checks see a new lock one sys cycle
after the sweep open that set it. That is safe, because in that cycle only
the current bank can gain a sweep, while commits and banked writes concern
the write bank. Reads of a banked table read the write bank, locked or not.

Soft resets
~~~~~~~~~~~

A write to ``SOFT_RESET`` sets bits 4:0 at once. Each domain stays in reset
while its bit is 1, except rx2, whose bit clears itself after 128 sys cycles
(1.02 us) as the specification's Resets section describes. A command that
arrives on port 2 during that pulse is lost without a reply, so the
controller should wait for the reply to the write before it sends the next
command. The reply is sent only once bit 2 has cleared and STATUS bits 4:0
equal the register's bits, so the next command never finds a domain halfway
into or out of reset. For example, writing 0x0000_000C holds pillar in reset
and pulses rx2, and the reply comes about 131 sys cycles later, with pillar
still held and rx2 out of reset again. When a domain cannot follow, such as
one whose PLL has lost lock, the reply comes after 511 sys cycles (4.1 us)
all the same.

Bit 8 asks for a sys reset. Its write is answered with status 0 like any
other. The reset follows once the register bus has been idle for 16,384 sys
cycles (131 us) after the reply was handed to the port, so the reply is not
lost. A command that arrives in between is executed and answered, and the
16,384 idle cycles then count again from its reply. A command that arrives
as the reset happens is lost with its reply. A sys reset resets every domain
and the register file (see Resets in the specification).

STATUS bits 3 to 5 show whether pillar, conv and sys are in reset, two sys
cycles late. Bits 0 to 2 show the reset requested for rx0 to rx2, not the
port's release, which happens on RXC and needs that clock running.

PHY management
~~~~~~~~~~~~~~

A write to ``MDIO`` starts one clause 22 access: a write when bit 26 is 0 and
a read when it is 1. MDC runs at sys / 64 = 1.95 MHz, and an access of 32
preamble bits and 32 frame bits takes 32.8 us. A read stays busy for another
256 ns (33.06 us in all), which keeps the next frame off the pin until the
PHY has let go of it. A write to ``MDIO`` while an
access is running waits until that access ends, so its reply comes late.
Reading ``MDIO`` starts nothing and returns the busy flag in bit 31 and the
data of the last read access in bits 15:0, which are valid once busy is 0.
Bit k of ``PHY_RESET`` holds ``phy_rst_n[k]`` low.

Addresses
~~~~~~~~~

A write to ``LOCAL_IP`` k takes effect at once for everything port k sends,
including the reply to that write when k is 2. The receive filter, which runs
on RXC, sees the new address a few cycles later through a synchronizer of
the whole word. A frame that is being checked at that moment may be judged
against a mix of the two addresses, so ``LOCAL_IP`` should only change while
its port is quiet. ``NET_CONTROL`` and ``DEST_*`` take effect at the start of
the next output packet.

Output stream
-------------

Output leaves port 2 from UDP port 7401. Each sweep is sent as its header
(64 bytes of payload), its data packets (1,032 bytes, four a row on highway
and highway+ and five on surround, in row-major order) and its trailer
(8 bytes), in the order in which the sweeps opened. Sweeps never interleave,
but register replies and ARP replies may come between any two packets.

The header is sent when the convolution takes the sweep, and data packets
follow as output rows are finished. Each data packet is collected whole
before it is sent. The trailer follows the last data packet and counts the
data packets that were produced for the sweep, whether or not output was
enabled when they left.

``NET_CONTROL`` bit 0 and the ``DEST_*`` registers are sampled at the start
of every output packet, be it a header, a data packet or a trailer. A packet
that starts while output is disabled is dropped whole. A change in the middle
of a sweep therefore splits it between two destinations or leaves part of it
out, so the controller should only change these registers between a trailer
and the next header. Output is disabled after a sys reset.

When conv is reset before all of a sweep's output bytes have reached the
packetizer, the data packets stop after the last complete one and the
trailer has status 1. When the reset comes later, the remaining packets and
a trailer with status 0 are still sent. A sys reset during a sweep cuts it
off without a trailer, and the first sweep to close after a reset of pillar
or sys has sequence 0 and restart 1 (specification, Resets).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Packets of both heads arrive in the same cycle.
     - Each port has its own receive store, and the staging writer takes the
       heads' datagrams one at a time in turn. Each head's packets keep their
       order. The order between the heads is free. It only matters where one
       head's sweep start meets the end of the other head's join window, and
       tests keep such starts more than 100 us from that end.
   * - A commit and a sweep open in the same sys cycle.
     - The sweep takes the bank that was current before the commit. A sweep
       that opens after the commit's reply takes the committed bank. A sweep
       that opens while the commit is being executed may take either, and
       its header's commit number says which.
   * - A banked write and a change of lock.
     - Only sweeps that took the write bank before the last commit can lock
       it, so during a write command its lock can clear but never set. A word
       checked while the bank is still locked fails with status 1. Whether a
       write racing the trailer that unlocks the bank gets status 0 or 1 is
       free, and both outcomes are correct.
   * - A commit and the trailer that unlocks the write bank.
     - Free, as above. The commit either fails with status 1 and changes
       nothing, or succeeds.
   * - A register reply and an output packet are both ready on port 2.
     - The reply goes first at the next packet boundary. An output packet
       that has started is finished first, and a reply waits behind at most
       the output packets already handed to the port, two data packets or
       about 18 us.
   * - A register access and a reset of its domain.
     - An access into a domain in reset gets status 2 without being sent. An
       access caught in flight by the reset also gets status 2, and a request
       that the domain had not yet taken is withdrawn, so it is never
       executed after the reset. Because a ``SOFT_RESET`` write completes
       only once STATUS shows the new state, the first access after it is
       served normally.
   * - A write and then a read of one address, sent back to back.
     - The read returns the written value, in sys, pillar and conv alike,
       with the exceptions listed under Order of accesses.
   * - A command that arrives while the previous one is being executed or
       answered.
     - It waits in the receive store of port 2 and is executed next, after
       every word of the previous one.
   * - A read of ``ID`` or ``GRID`` while pillar is in reset.
     - Status 2, as for any access into pillar. The read is served again
       once pillar is out of reset.
   * - An ``MDIO`` write while an access is running.
     - The write waits for the running access to end and then starts its
       own.
   * - A ``NET_CONTROL`` or ``DEST_*`` write while a sweep is being sent.
     - It applies from the next output packet (see Output stream).
   * - Two SDRAM ports use one address.
     - On one port, requests execute in order (specification, SDRAM). Between
       ports no order is kept, and the design never lets two ports use one
       address without an acknowledgement in between. A ring slot is read by a
       builder only after its staging write is acknowledged. Slots, maps and
       records are read by the encoder only after the builders' last writes
       are acknowledged. A map is reused by its builder only after the
       encoder's clears of it are acknowledged. The convolution reads a grid
       buffer only after its last scatter write is acknowledged, the buffer is
       cleared only after the convolution has finished with it, and the
       encoder writes it again only after the clear is acknowledged. After a
       reset the builders wait for the whole-map clears to be acknowledged.

Timing budgets
--------------

Each external interface has its own budget below. Figures marked assumed
come from typical data sheets or from the board, which is not yet named, and
must be confirmed when the parts are.

The FPGA's own part of each budget was read from a routed run with ``make
io-delays`` (``flow/io_delays.py``, which loads the routed database into
nextpnr and asks it for the delay of every net user). On highway seed 1 of
the release 1.3 run (commit fc54c6a) it gave these figures, the same as on
highway seed 1 of commit e624282.

============================================== ========== ==========
Path                                           Users      Routed ns
============================================== ========== ==========
RXC pad to its clock buffer                    3          0.25
RXC clock network to the IDDRX1F cells         15         0.00
RXD and RX_CTL pad to the IDDRX1F cell         15         0.05
sys clock network to the I/O registers         71         0.00
90 degree clock network to the TXC cells       3          0.00
SDRAM clock network to its ODDRX1F cell        1          0.00
I/O register to the SDRAM and TX pads          75         0.10
DQ output-enable register to its pad           32         0.05
SDRAM DQ pad to its input register             32         0.05
============================================== ========== ==========

nextpnr 0.11 gives the primary clock network no delay and the pad paths a
fixed one, so these figures confirm the structure and not the skew. Every pin
of the three RGMII ports and the SDRAM meets its I/O register or DDR cell
(``flow/check_io.py``, 90 of 90 pins). The three RXC pins are primary clock
inputs (K4 is PCLKT7_1, N6 is PCLKT7_0 and H3 is PCLKT6_1 in the Trellis
I/O database) and drive the clock network through their clock buffer
directly, and the SDRAM clock pin K22 is driven from the ODDRX1F beside it.
The insertion delay of the clock network to the I/O cells is therefore
still an assumed figure in the budgets below.

RGMII receive
~~~~~~~~~~~~~

The PHY delays RXC internally, so the clock arrives centred in each data
half period. Each port samples RXD and RX_CTL in IDDRX1F cells clocked
straight from its RXC pin, without delay cells.

============================================== ============ ==========
Item                                           Value        Source
============================================== ============ ==========
Half period of RXC (125 MHz, DDR)              4.0 ns       RGMII
Data valid before each RXC edge at the PHY     1.2 ns       assumed
Data valid after each RXC edge at the PHY      1.2 ns       assumed
Board skew between RXC and RXD or RX_CTL       0.1 ns       assumed
IDDRX1F setup and hold                         0.5 ns each  assumed
RXC insertion delay less data input delay, D   0 to 0.3 ns  assumed
Setup margin, 1.2 - 0.1 - 0.5 + D              0.6 to 0.9   derived
Hold margin, 1.2 - 0.1 - 0.5 - D               0.3 to 0.6   derived
============================================== ============ ==========

The budget holds while D stays between -0.6 ns and +0.6 ns. The routed part
of D is 0.20 ns (0.25 ns from the RXC pad to its buffer less 0.05 ns from a
data pad to its cell), and the clock network's insertion, which nextpnr does
not model, must be taken from the device's figures for a primary clock pin
driving I/O cells of the same bank.

RGMII transmit
~~~~~~~~~~~~~~

TXD and TX_CTL leave ODDRX1F cells clocked by sys, and TXC leaves an
ODDRX1F cell clocked by the 90 degree output of PLL A, so each TXC edge comes
2 ns after the data changes. The PHY's internal transmit delay must
therefore be off.

============================================== ============ ==========
Item                                           Value        Source
============================================== ============ ==========
Half period (125 MHz, DDR)                     4.0 ns       RGMII
TXC lag behind the data                        2.0 ns       design
PLL phase error between the two outputs        0.1 ns       assumed
Output skew between the pins of one port       0.2 ns       assumed
Duty-cycle error of the clocks                 0.2 ns       assumed
Board skew between TXC and TXD or TX_CTL       0.1 ns       assumed
PHY setup and hold requirement                 1.0 ns each  assumed
Setup and hold margin,                         0.4 ns each  derived
2.0 - 0.1 - 0.2 - 0.2 - 0.1 - 1.0
============================================== ============ ==========

SDRAM
~~~~~

Commands, addresses, DQM and write data leave output registers (OFS1P3DX)
clocked by sys. The SDRAM clock leaves an ODDRX1F cell clocked by the CLKOS2
output of PLL A, which lags sys by 135 degrees (3.0 ns, the ``SDRAM_PHASE``
parameter of the clock unit). Read data is captured in input registers
(IFS1P3DX) on sys, at the fourth sys edge after the READ left its output
register. Each DQ pad's output enable comes from its own tristate register
(OFS1P3BX) in the pad's I/O cell, clocked by sys like the data register
beside it, so the bus turns on and off with the write data. The device
figures are the assumed ones of the SDRAM section of the specification.

On the command side the SDRAM samples each command p (3.0 ns) after the FPGA
launched it.

============================================== ============ ==========
Item                                           Value        Source
============================================== ============ ==========
Clock period T                                 8.0 ns       design
Clock lag p                                    3.0 ns       design
Skew between the clock pin and the command     0.3 ns       assumed
and data pins at the FPGA
PLL phase error between CLKOS2 and CLKOP       0.1 ns       assumed
Board skew between clock and command or data   0.2 ns       assumed
tIS and tIH                                    1.5, 0.8 ns  assumed
Setup margin, p - 0.6 - 1.5                    0.9 ns       derived
Hold margin, T - p - 0.6 - 0.8                 3.6 ns       derived
============================================== ============ ==========

On the read side, d is the round trip: the FPGA's output delay of the SDRAM
clock, its flight to the parts, the data's flight back and the input delay
to the input register, less the clock insertion at that register. With CAS
latency 3 a word is valid at the parts from tAC after the second SDRAM clock
edge after the READ to tOH after the third. Seen from the capture edge, the
window opens at p + d - 10.6 ns and closes at p + d - 5.3 ns.

============================================== ============ ==========
Item                                           Value        Source
============================================== ============ ==========
tAC and tOH                                    5.4, 2.7 ns  assumed
Round trip d                                   5.5 ns       assumed
IFS1P3DX setup and hold                        0.5 ns each  assumed
Setup margin, 10.6 - p - d - 0.5               1.6 ns       derived
Hold margin, p + d - 5.3 - 0.5                 2.7 ns       derived
============================================== ============ ==========

Capture at the fourth edge works for a round trip d from 2.8 ns to 7.1 ns
at this phase. A board or model without pad and board delays (d = 0) lies
outside that range. After a READ the controller waits five cycles before it
drives DQ for a WRITE, which leaves the parts time to release the bus.

MDIO
~~~~

MDC and MDIO come from sys registers. MDC has a period of 512 ns. MDIO
changes as MDC falls, and on a read the FPGA samples the pin through a
two-flop synchronizer 16 ns before it raises MDC, which is 496 ns after the
previous rising edge.

A PHY may keep driving the last data bit of a read until 300 ns after the MDC
rise that samples it. To avoid two drivers on the line, the master ends a read
with one more MDC low half, with MDIO released, and only then takes the next
start. The next frame's preamble therefore reaches the pin 2 x 32 + 1 = 65 sys
cycles after that rise (the high half and the extra low half of 32 cycles
each, and the cycle that takes the start), which is 520 ns at 8 ns a cycle.
A write needs no such gap because the master drives MDIO for the whole frame.

============================================== ============ ==========
Item                                           Value        Source
============================================== ============ ==========
MDIO setup and hold at the PHY, half a period  256 ns       design
Board and pad skew                             10 ns        assumed
PHY setup and hold requirement                 10 ns        IEEE 802.3
Write margin, 256 - 10 - 10                    236 ns       derived
PHY clock-to-output delay after MDC rises      0 to 300 ns  IEEE 802.3
Board and pad delay on the return path         20 ns        assumed
Read margin, 496 - 300 - 20                    176 ns       derived
Last read data rise to the next master drive   520 ns       design
Release margin, 520 - 300 - 20                 200 ns       derived
============================================== ============ ==========

The MDIO pin has its internal pull-up enabled, and the board is assumed to
carry the external pull-up that clause 22 asks for.
