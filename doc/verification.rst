Top-level verification
======================

The top-level testbench (``tb/top/tb_top.sv``) puts ``lidar_top`` on a model
board and checks it against the reference model. The board has a 25 MHz
oscillator, three RGMII PHYs, two x16 SDRAM parts forming the 32-bit bus, a
pull-up and a small responder on MDIO, and the reset pin. Everything the
design does is judged at the pins, so the same testbench can run on the RTL
and on a synthesized netlist.

A case starts as a small JSON file in ``tests/cases``. The reference model
turns it into two text files, ``stimulus.txt`` (what the board does) and
``expected.txt`` (what must come out of port 2). The testbench plays the
first and checks against the second, payload by payload, and ends with one
line ``N passed, M failed``.

Running
-------

The makefile fragment ``tb/sim.mk`` is included from the top ``Makefile`` and
builds one Verilator binary per variant into ``build/sim/variant<n>/tb_top``.
``RTL_FILES`` lists the design sources and ``BUILD`` the output directory.
To run every CI case, every case including the full-length ones, or a few
named ones::

    python3 scripts/run_cases.py --ci
    python3 scripts/run_cases.py --all
    python3 scripts/run_cases.py sparse_highway bad_frames_highway --jobs 4

For each case the runner calls the model
(``PYTHONPATH=model python3 -m lidarbev.case tests/cases/<name>.json
build/cases/<name>``), picks the binary from the ``variant`` line of the
stimulus, and runs the simulation with its log in
``build/cases/<name>/sim.log``. Cases run side by side up to ``--jobs``. A
missing binary, model or file counts as a failed case, as does a time-out.
Every JSON case is a CI case unless it sets ``"ci": false``.

One case can also be run by hand, once its files exist::

    make -f tb/sim.mk tb-run VARIANT=1 CASE=short_surround

The binary takes three plusargs: ``+stimulus=<file>``, ``+expected=<file>``
and ``+latency=<file>``. ``+progress`` prints the counts every simulated
millisecond, and ``+run_to_end`` is described under What is checked.

For the four-state check we build the same testbench with Icarus
(``make -f tb/sim.mk tb-icarus VARIANT=0``, then ``vvp -n`` on
``build/sim/icarus/variant0/tb_top.vvp`` with the same plusargs). Icarus runs
about 20 times slower than Verilator, so it only gets short cases. Under Icarus
the models also fail on an unknown level of TX_CTL, CKE or CS_n, on an
unknown command, on an unknown bank or address where the command uses it, and
on an unknown DQM during a burst. They start checking 2 us after the first
edge of TXC or of the SDRAM clock. Verilog registers start unknown where the
device's start at zero, so the design needs those first cycles to come out of
reset.

Case files
----------

Both files hold one item per line. A ``#`` starts a comment, times are in
nanoseconds and hex strings are lowercase without spaces.

``stimulus.txt``:

====================================== ==================================================
Line                                   Meaning
====================================== ==================================================
``variant <name>``                     ``highway``, ``surround`` or ``highway+``; the
                                       binary must be built for the same variant
``osc_ppm <n>``                        frequency offset of the 25 MHz oscillator
``rx_ppm <k> <n>``                     offset of PHY k's receive clock (k = 0 to 2)
``sdram_seed <n>``                     seed of the SDRAM power-up contents
``reset <t> <length>``                 ``rst_n`` held low from t for length
``reset_in_frame <t> <length>``        the same, from 200 ns into the first frame that
                                       is leaving port 2 at or after t
``frame <t> <k> <hex>``                a frame into port k, from destination MAC to FCS
``frame_at_release <t> <d> <k> <hex>`` a frame held back until a reset ends (see below)
``end <t>``                            time limit of the run
====================================== ==================================================

A frame starts at its time or, if port k is still busy, 12 byte times after
the previous frame on that port. The PHY adds the preamble and SFD. Frame
lines are sorted by time.

A held frame (``frame_at_release``) waits for domain d (``rx0`` to ``rx2``,
``pillar``, ``conv`` or ``sys``) to enter reset after time t and leave it
again. It then starts in the first receive cycle in which both d and port
k's own receive side are out of reset, ahead of the frames still waiting
on that port. The testbench reads the resets inside the shell (``sys_rst``,
``pillar_rst``, ``conv_rst`` and each port's ``rx_rst``), so held frames are
only sent on the RTL. A held frame that is never sent is a failure. The
model places it a few microseconds after the release and waives its
reset-edge checks for it.

``expected.txt``:

===================== =====================================================
Line                  Meaning
===================== =====================================================
``out <hex>``         the next output payload (UDP source port 7401)
``reply <hex>``       the next register reply payload (UDP source port 7500)
``arp <k> <hex>``     the next 28-byte ARP reply payload on port k
``resync``            take payloads of cut sweeps until one equals the next
                      ``out`` line
``maybe <hex>``       a payload of a sweep that a reset may have cut, after
                      ``resync``
===================== =====================================================

``resync`` is only used after a reset in mid-traffic, where the point at
which output stops depends on timing. The ``maybe`` lines after it hold every
payload of each sweep that the reset may have cut, as if it had been sent
whole. While resynchronizing, each output payload must be the next ``maybe``
line, an abort trailer (status 1) whose sequence and packet count fit the
payloads taken so far, or the header of a later cut sweep. Anything else is a
failure, so a cut sweep may stop anywhere but never send a damaged packet.
Here is a short pair. The register
write sets DEST_MAC, DEST_IP and DEST_PORT, and its reply is expected before
the first output payload::

    variant highway
    osc_ppm -50
    rx_ppm 2 80
    sdram_seed 7
    reset 0 2000
    frame 300000 2 024c42000002020000000200080045...
    end 1000000

    reply 822104001000000000000000
    out 0100000000010100...

What is checked
---------------

Every frame that leaves port 2 is decoded. It must have seven preamble bytes,
the SFD, a correct FCS, no TX_ER, a length from 64 to 1,522 bytes and a gap of
at least 12 bytes before it. Its source MAC must be the port's own, and its
IPv4 header must have IHL 5, TOS 0, ID 0, DF set, TTL 64, protocol 17, the
port's IP address as source and a correct header checksum. The UDP length must
match the IPv4 length and the UDP checksum must be 0.

Output datagrams (source port 7401) must go to DEST_MAC, DEST_IP and
DEST_PORT. The testbench learns these from the register writes in the
stimulus, taking effect at each write frame's time. Replies (source port 7500)
must go to the MAC, IP address and UDP port of a station that has sent a
register command. ARP replies are accepted on every port and must be
addressed to the target hardware address in their payload. Ports 0 and 1 must
send nothing but ARP replies.

A sys reset cuts short the frame that is leaving port 2 at that moment. If
the cut frame arrives with a wrong FCS, a receiver drops it, so the testbench
counts it as cut and waives the PHY model's errors for that frame. A cut
frame with a correct FCS is checked like every other frame.

Each payload is compared byte for byte with the next line of its stream. A
matching payload counts as passed. A mismatch, a wrong header, a payload with
none expected, and every expected line left over at the end count as failed.
So do the model checks below, one for each error they report. The first
twenty failures are printed with the byte offset and both values.

The run ends 50 us after the last expected line has been matched and every
stimulus frame has gone out, or at the ``end`` time. Reaching the end time
with lines left is a failure. The binary exits non-zero on any failure. Output
that would come later than 50 us after the last expected payload is only
caught with ``+run_to_end``, which keeps the run going to the ``end`` time.

Latency record
--------------

Each output trailer (an 8-byte payload of type 3) is noted with its sweep
sequence, status and arrival time. At the end of the run these go into the
``+latency`` file with two latencies. The first is measured from the end of
the case's final head frame (the last frame on port 0 or 1). The second is
measured from the sweep's own final point packet, which is the last head frame
sent with a sweep number that the sweep header names for a head not flagged
absent. It reads ``-`` when no such frame was sent::

    # final head frame of the case ends at 39012345 ns
    # sweep status trailer_ns from_final_head_frame_ns from_own_final_point_ns
    3 0 41250112 2237767 2237767

Reset matrix
------------

Every domain's reset is tested alone while traffic flows, and each case then
checks an access that arrives as soon as that reset ends. For an rx domain
the access is a head or register frame on that port, held back until the
port's receive side leaves reset. For pillar, conv and sys it is a register
command held back the same way, and for pillar also the first datagram of
the next head sweep. The sweep after the reset is compared with the model
byte for byte in every case.

====== ================================== ==================================
Domain Reset in mid-traffic               Access as the reset ends
====== ================================== ==================================
rx0    ``reset_rx_highway`` (port 0 held  ``reset_rx_release_surround``
       over packets 6 to 8 of a head      (packet 6 of a head 0 sweep)
       sweep)
rx1    ``reset_rx_release_surround``      the same case (packet 6 of a
       (port 1 reset between two packets  head 1 sweep)
       of a head 1 sweep)
rx2    ``reset_rx2_bus_highway``          the same case (a read of ID, and
       (``SOFT_RESET`` bit 2 written in   a read of GRID 1.1 ms after the
       mid-sweep)                         write)
pillar ``reset_pillar_surround`` (two     ``reset_pillar_taken_highway``
       open sweeps aborted),              (a read of the timer registers,
       ``reset_pillar_taken_highway``     and packet 0 of the next head 0
       (the convolution computes a sweep  sweep)
       with a cell in every other row
       up to row 258, a second sweep
       arrives)
conv   ``reset_conv_highway`` (a sweep    ``reset_conv_queued_surround``
       being convolved),                  (a write of ``CONV_MULT`` 0)
       ``reset_conv_queued_surround`` (a
       second sweep waits for the
       convolution, a third arrives)
sys    ``reset_sys_surround`` (two open   ``reset_sys_sending_surround``
       sweeps aborted),                   (a read of ID)
       ``reset_sys_sending_surround``
       (the reset pin is pulled 200 ns
       into an output frame, a second
       sweep arrives)
====== ================================== ==================================

Register accesses into a domain while it is held in reset are covered by
``conv_reset_weights_surround`` (conv) and ``reset_pillar_surround``
(pillar), which expect status 2.

Where the outcome of a reset depends on how far the hardware has got, the
model decides from bounds and refuses a case that lands between them. A
conv reset cuts the sweep that the convolution may hold, and the testbench
resynchronizes on the next header. A closed sweep queued behind a sweep
that the convolution cannot have finished is not in conv, so it must come
out whole after the reset. The convolution sends at line rate, so it cannot
finish a sweep sooner than 8.8 ms after its close on highway and 6.9 ms on
surround. A pillar reset lets a sweep that the convolution has certainly
taken go out as usual. We take that as 4 ms plus 4.8 cycles a point at
70 MHz after its close, no earlier than 25 ms after the last pillar or sys
reset for the first sweep after it (50 ms for later ones, since both grid
buffers are cleared whole first), and after the sweep before it has been
sent. A sweep queued behind
a busy convolution is aborted, and a pillar reset between the two bounds is
a timing hazard. ``SOFT_RESET`` bit 2 resets rx2 for at most 1 ms, so a
command inside that window is a hazard and a command after it must be
answered. Bits 0 and 1 hold their port in reset until they are cleared, as
the specification's register map says.

The pillar case puts the convolution in its slow part when the reset comes.
Rows with data take 205 us an output row on highway, while the whole clear
after a pillar reset first clears the four cell maps and then runs through
grid buffer 0 at roughly 27 us a row. A clear that ignores the convolution
therefore reaches rows that it has not yet read. With the points in the last
rows instead, the convolution would pass them at line rate before the clear
arrives, and the case could not catch a clear that ignores it.

``reset_sys_sending_surround`` pulls the reset at one point of one frame.
The sweep that the reset cuts stops without a trailer, the cut frame carries
a wrong FCS, and the next header has sequence 0 and restart 1. A fault that
only shows at another phase of the reset within the frame, or in the
packetizer's own buffers, is not excluded by this case.

The specification's table of reset causes (``rst_n``, PLL A and
``SOFT_RESET`` bit 8 for sys, a sys reset and bit k for rx k, a sys reset,
PLL B and bits 3 and 4 for pillar and conv) and its 16-cycle hold agree with
``reset_ctrl``.

Board models
------------

The oscillator and every PHY receive clock are generated from their nominal
period scaled by their ppm offset. The time of each edge is kept as a real
number and rounded to the 1 ps grid, so the error never accumulates.

``EHXPLLL`` measures its input over 256 rising edges after ``RST`` falls,
asserts ``LOCK``, and starts its enabled outputs. The VCO period is the input
period times CLKI_DIV / (CLKFB_DIV x CLKOP_DIV), each output divides it by its
own CLKx_DIV, and an output is shifted by CPHASE - (DIV - 1) + FPHASE / 8 VCO
periods relative to CLKOP. Dynamic phase stepping and the ENCLK inputs are not
modelled. The DDR and I/O register models clear to 0 at time zero, as the
device's registers do after configuration.

Each PHY sends frames with RX_CTL carrying RX_DV on the rising edge and
RX_DV xor RX_ER on the falling edge, and with RXC centred in the data (a PHY
with internal receive delay). Between frames it sends the in-band status for
link up, 1000 Mb/s, full duplex. On the transmit side it samples TXD and
TX_CTL on both TXC edges and requires 1 ns of setup and hold, so TXC must lag
the data by about a quarter period. While ``phy_rst_n`` is low the PHY stops
RXC and drops frames that fall due, with a note in the log.

The MDIO responder answers clause 22 reads and writes at every PHY address.
Register 1 reads 0x796d (link up, autonegotiation complete) and every other
register reads what was last written, or 0.

SDRAM model
-----------

``tb/models/sdram_x16.sv`` is one 256 Mbit x16 part (4 banks, 8,192 rows,
512 columns), so the board carries two sharing every pin except DQ and DQM.
It supports burst lengths 1, 2, 4, 8 and full page, CAS latency 2 and 3,
sequential bursts, single-location write bursts, auto precharge, burst
interruption by READ, WRITE, PRECHARGE and BURST TERMINATE, and DQM with
latency 0 on writes and 2 on reads.

Read data leaves tAC (5.4 ns) after the clock edge before the one at which it
is sampled and holds until tOH (2.7 ns) after that edge. Between the two it is
random (unknown under Icarus), so a controller that samples at the wrong
moment reads garbage. Contents at power-up are a hash of the seed, the part
and the address, which needs no storage, and only written words are stored.

The model reports a violation, with the time and a message, for each of the
following:

======================== =====================================================
Check                    Rule
======================== =====================================================
Power-up                 no command but NOP for 200 us after the first clock
                         edge, then PRECHARGE ALL, at least two REFRESH
                         commands and LOAD MODE
Bank state               ACTIVE only to an idle bank, READ and WRITE only to
                         an open one, REFRESH and LOAD MODE only with all
                         banks idle, no command to a bank whose auto
                         precharge is pending
tRCD, tRP, tRAS, tRC     18, 18, 42 and 60 ns
tRRD, tWR, tRFC          12, 12 and 66 ns
tMRD                     2 clock cycles
tRAS maximum             no bank open longer than 100 us
Refresh                  8,192 REFRESH commands within every 64 ms
Setup and hold           1.5 ns and 0.8 ns on commands, addresses, DQM and
                         write data
Bus contention           a WRITE while read data is on DQ, or another driver
                         on DQ while the part drives it
Mode register            no reserved burst length, interleaved burst, CAS
                         latency other than 2 or 3, or reserved mode
======================== =====================================================

Verilator resolves a shared bus as the OR of its drivers, so there a second
driver is only seen where it sets a bit that the part leaves low. Icarus sees
every difference.

Clock suspend and power-down are not modelled, and CKE low during a burst is
a violation.

SDRAM board delays
~~~~~~~~~~~~~~~~~~

Between the design's SDRAM pins and the two parts the testbench models the
pads and the board. Every output, the SDRAM clock included, reaches the parts
``PIN_DELAY`` + ``BOARD_DELAY`` after it leaves its register, and read data
reaches the design's pins ``BOARD_DELAY`` after the parts drive it. Both are
parameters of ``tb_top`` in ps:

=============== ======= =============================================
Parameter       Default Meaning
=============== ======= =============================================
``PIN_DELAY``   4500    clock-to-pad delay of every FPGA output
``BOARD_DELAY`` 500     trace delay, in each direction
=============== ======= =============================================

Clock and commands are delayed alike, so setup and hold at the parts still
judge the SDRAM clock phase. Read data comes back 5.5 ns later than it would
without the board, which decides the sys edge that can capture it. With the
defaults the shell's 135 degree clock and capture at the fourth edge are
needed, and a run without delays (``TB_PARAMS="PIN_DELAY=0 BOARD_DELAY=0"``
with its own ``BUILD``) needs 90 degrees and the third edge.

DQ is split into one bus at each end. The design's end carries the design's
own drive and the returning read data. The parts' end carries the parts'
drive and the delayed write data, which the testbench takes from
``sdram_dq_o`` and ``sdram_dq_oe_n`` inside ``lidar_top``. The stand-in top
level has no such wires and is built with ``TB_STAND_IN``, which ties them
off. The parts see a second driver only at their end, so the testbench also
counts read data that arrives at the design's pins while the design drives
them, and each such event is a failed check.

Under Verilator a delayed assignment goes wrong when its source changes again
before it lands. The SDRAM clock therefore takes two steps, and the testbench
stops at time zero if the output delay reaches 7.5 ns or the return delay
2.5 ns. The delayed edges add time steps, and ``sparse_highway`` took 336 s
of CPU time with the default delays against 255 s without them, in two runs
side by side.

Self-test
---------

The testbench also proves itself on a stand-in in
``tb/selftest/lidar_top.v`` with the same pins. It echoes every
UDP datagram received on port 2 back to its sender, through the same PLL, DDR
and I/O cell models, and it initializes and refreshes the SDRAM. Its case in
``tests/cases/selftest_loopback`` is written by
``scripts/tb_selftest_case.py`` and covers a register reply, padded, short,
full-size and trailer payloads, a resync, ppm offsets on every clock and
queued head frames. ::

    python3 scripts/run_cases.py --selftest

The first four runs must pass: the loopback case under Verilator, the same
case under Icarus, a directed run of the SDRAM model and one of the PLL model.
The SDRAM run covers init, a masked write burst read back, a power-up word
read twice, a READ cut short by another READ, a full-page burst at CAS latency
2 that wraps at the page end and is ended by BURST TERMINATE, and refreshes.
The PLL run makes 70 MHz from a 25 MHz oscillator that is 100 ppm fast and
checks the output offset to 0.5 ppm, a 2.5 VCO period shift (100 degrees) on
CLKOS2 and the lock time. Every other run checks a checker. It plants
one fault and must fail with the message given, so a check that stopped
working shows up as a failed self-test.

========================== ============================================= ========================================
Run                        Planted fault                                 Message that must appear
========================== ============================================= ========================================
``planted_byte``           first byte of the first ``out`` line changed  ``FAIL out payload 0 differs at byte 0``
``planted_missing``        an extra ``out`` line                         ``missing: 1 out``
``planted_variant``        stimulus for another variant                  ``stimulus is for variant surround``
``planted_held``           a frame held for a sys release, which the     ``frames held for a reset release never sent``
                           stand-in never has
``planted_resync``         the ``maybe`` line after the resync removed   ``... is no part of a cut sweep``
``planted_fault_fcs``      wrong FCS from the stand-in                   ``bad FCS``
``planted_fault_checksum`` wrong IPv4 checksum from the stand-in         ``IPv4 header checksum wrong``
``planted_fault_unknown``  unknown CKE from the stand-in, under Icarus   ``unknown level on CKE or CS_n``
``pll_wrong_ppm``          PLL run told to expect 0 ppm                  ``FAIL CLKOP offset in ppm``
``sdram_trcd``             READ two cycles after ACTIVE                  ``tRCD ...``
``sdram_trp``              ACTIVE two cycles after PRECHARGE             ``tRP ...``
``sdram_tras``             PRECHARGE four cycles after ACTIVE            ``tRAS ...``
``sdram_twr``              PRECHARGE one cycle after the last write data ``tWR ...``
``sdram_trfc``             ACTIVE five cycles after REFRESH              ``tRFC ...``
``sdram_state``            READ to a closed bank                         ``... bank that is not open``
``sdram_contention``       WRITE while read data is on DQ                ``bus contention ...``
``sdram_bus``              all ones driven onto DQ during read data      ``bus contention on DQ ...``
``sdram_setup``            command changed 1 ns before the edge          ``tIS ...``
``sdram_init``             PRECHARGE 100 us after power-up               ``init, command before ...``
``sdram_refresh``          no REFRESH for 65 ms                          ``refresh interval ...``
========================== ============================================= ========================================

The stand-in plants its faults when given ``+fault_fcs``, ``+fault_checksum``
or ``+fault_unknown``. The SDRAM runs come from
``tb/selftest/sdram_directed.sv`` with ``+violate=<check>``, and the PLL runs
from ``tb/selftest/pll_directed.sv``. With
``+sdram_trace`` the SDRAM model also prints every command and every data word
it moves, which helps when a controller and the model disagree.

PHY management and table read-back
----------------------------------

Two unit testbenches check figures that the top-level cases cannot see. The
``mdio`` testbench (``tb/unit/mdio``) runs ``mdio_master`` as the shell sets
it, on a 125 MHz sys clock, against a clause 22 PHY model that decodes every
frame from the pin and answers reads, and against the shared responder of
the top-level testbench. It makes 15 writes and 27 reads and checks each one
on its own.

================================ ==================================================
Check                            Rule
================================ ==================================================
MDC                              64 rises an access, period 512 ns, high and low
                                 256 ns, and never below the clause 22 minimums of
                                 400 ns and 160 ns
MDIO from the master             changes only as MDC falls, so at least 256 ns of
                                 setup and hold about every rise
Frame                            32 preamble ones, start 01, opcode 01 or 10, PHY
                                 and register address, turnaround 10 and data on
                                 a write, all driven by the master and decoded by
                                 the PHY model
Read turnaround                  the master leaves the pin from the first
                                 turnaround bit to the last data bit
Read data                        equal to the PHY's word in the cycle busy falls,
                                 and kept through later writes
Access time                      busy for 32.8 us on a write and 33.056 us on a
                                 read
One driver                       the master's output enable and a PHY's drive are
                                 never on at once, timed at every change of
                                 either, between accesses too
Release after a read             the master drives again at least 320 ns after
                                 the last data rise, and exactly 520 ns after it
                                 when the next start comes in the first cycle
                                 with busy low
================================ ==================================================

The PHY model drives each read bit 1, 100, 200, 300 or 320 ns after the MDC
rise that launches it, which covers the clause's 300 ns and the 20 ns return
path of the MDIO budget in the interface document. For two more reads its bit
is right only from 492 to 500 ns after the rise and inverted elsewhere, so
the read data is correct only if the master takes the pin at the sys edge
496 ns after the rise, as the budget assumes. Three accesses follow one another
with each start in the first cycle with busy low, and then four reads and a
write, with the PHY model holding every bit until 300 ns after the rise.

The shared responder (``tb/models/mdio_responder.sv``) makes every change of
its output, the release after the last data bit included, 300 ns after the
MDC rise, the end of the clause's clock-to-output window. The bench gives it
MDC for a last group of eight accesses, in which it returns the words written
before and its status register, five of them back to back after a read.

The same build then runs with one planted fault at a time, and each run must
fail with its message.

====================== ================================================= ======================================
Run                    Planted fault                                     Message that must appear
====================== ================================================= ======================================
``expect_520``         the bench expects a 520 ns MDC period             ``MDC period ... expected 520``
``phy_late_500``       the PHY drives read bits 500 ns after the rise    ``read data ... PHY delay 500``
``window_488``         the read window is centred 8 ns early             ``read data ... window at 488``
``window_504``         the read window is centred 8 ns late              ``read data ... window at 504``
``fast_mdc``           a master with a 384 ns MDC period on the pins     ``below the clause 22 400 ns``
``short_gap``          a copy of the master that ends a read like a      ``while the PHY drove it``
                       write, made by ``run.sh`` with ``sed``
====================== ================================================= ======================================

The ``short_gap`` copy is the master before the extra low half, and it drives
again 264 ns after the last read rise. ``run.sh`` fails if any of its three
edits does not land.

The register bus testbench runs the master with an 8-cycle MDC period and
checks how ``MDIO`` maps onto the frame. PHY address, register and opcode
come from bits 25:21, 20:16 and 26, and a second write that arrives while an
access runs is answered only after that access has ended.

The ``frontend`` testbench writes every word of the extrinsics and ROI
tables in both banks and reads it back with the strobe 1 to 5 cycles after
the cycle of the write's acknowledge. Outside the strobe cycle the bus
carries random addresses, data and banks. Every read must return the new
word, and a read of the other bank right after it must return that bank's
old word. Its mutants list holds a read-back copy written a cycle late,
which this check catches.

The read window passes at 496 ns and fails at 488 and 504 ns (the
``window_488`` and ``window_504`` plants), so the master takes the pin at
exactly the instant the budget gives. The log of ``tb/unit/mdio/run.sh`` on
commit 247a1d2 gives the release figures::

    release after reads: 26 measured, master drives 520.0 to 1168.0 ns after the last data rise, 220.0 ns at least after the PHY lets go; overlaps 0, 0.0 ns

The ``short_gap`` copy fails 54 checks. It overlaps the PHY nine times, for
36 ns after each of the eight back-to-back reads and for 28 ns where the
next start comes one cycle later::

    FAIL b2b write phy 2 reg 2 data 8003: master drove MDIO for 36.0 ns while the PHY drove it, 1 times
    release after reads: 26 measured, master drives 264.0 to 912.0 ns after the last data rise, -36.0 ns at least after the PHY lets go; overlaps 9, 316.0 ns

Port 2 transmit mux
-------------------

The transmit mux of port 2 (``tx_mux``) sends register replies ahead of the
core's output packets. Its beats leave through a two-word skid register,
while the length and addresses of the packet sit in registers beside it,
loaded when the packet is picked. The mux therefore picks the next packet only
once the skid is empty. A pick made while the last word of the previous
packet still waits at port 2 would give that word the new packet's length and
addresses.

The ``tx_mux`` unit testbench drives both sources and the ready of port 2. It
counts the words in the skid from the ports, as the beats taken from a source
(unless the packet is dropped) less the beats that port 2 has taken. In every
cycle it compares that count with ``tx_valid`` and the spare word of the mux,
which has no port and is read by hierarchical reference. A run has seven
phases of 800 to 2,000 packets from each source, each packet 1 to 24 beats
long. Port 2 is always ready, ready at random, held for 20 to 300 cycles, or
held for 1 to 8 cycles on a last beat, and the output is disabled for some of
the packets. The lengths and addresses of both sources change at random
whenever no first beat is waiting.

==================== =========================================================
Check                Rule
==================== =========================================================
Packet start         the first beat of every packet is taken with no word in
                     the skid
Pick                 in the first cycle between packets with an empty skid
                     and a source waiting, a waiting reply goes ahead of an
                     output packet, and the next packet comes from the source
                     so picked
One source           every later beat of a packet comes from the source of its
                     first beat
Order                beats leave port 2 in the order taken, none lost,
                     duplicated or interleaved, with ``tx_last`` on the last
Length and addresses those of the beat's own packet in every cycle with
                     ``tx_valid``, as the source gave them with the first
                     beat, and source port 7500 for a reply or 7401 for an
                     output packet
Output disabled      an output packet started with the output disabled is
                     taken whole and never reaches port 2
Coverage             at least 1,000 picks delayed by a word in the skid, 500
                     of them with port 2 holding that word, 1,000 picks with
                     both sources waiting, 500 packets ending with both skid
                     words full and 500 output packets dropped
==================== =========================================================

The skid count, the length and addresses during a stall and the rule of one
taken beat a cycle are watched in every cycle and count only their failures,
so the passed checks are those of beats, packets and the final counts.

``run.sh`` also builds a copy of ``tx_mux.v`` in its build folder that picks
as soon as the spare word is free (``skid_empty`` set to ``skid_ready``), runs
the same stimulus on it and must see it fail with packets started with a word
in the skid. A copy that does not differ from the RTL counts as a failed
check.

On commit 91f8617 three more faulty copies, made by hand, each failed the
bench: one that does not send a waiting reply ahead of an output packet,
one that never sends the spare word, and one that lets a source in while the
spare word is full and port 2 is ready. The bench resets the mux only at its
start, so a sys reset in mid-packet is left to the reset cases of the
top-level testbench.

Simulation speed
----------------

Most of the simulation time goes into Verilator's scheduling of the many
unrelated clock edges (the sys, pillar and conv clocks and three PHY clocks
with their own offsets) rather than into the models. The generated C++ is
compiled with ``-O2``, and every case runs on one thread, because a second
thread makes a run slower. The runner runs cases side by side instead.

Full-length runs
----------------

The CI cases are short, so the rates and the latency limit are shown by
full-length runs outside CI::

    make rates
    python3 scripts/run_rates.py back_to_back_surround --jobs 1

``scripts/run_rates.py`` reads its cases from ``tests/cases/rates``. Their two
scenes live in the script, which adds them to the reference model's scene list
before it writes the case files. The testbench is built into ``build/rates``
with the SDRAM load monitor bound in, each run goes into
``build/rates/cases/<name>``, and the report into ``build/rates/report.txt``.

========================= ======== ===============================================
Case                      Variant  Scene
========================= ======== ===============================================
``rates_highway``         highway  three sweeps a head at 10 Hz, head 1 starting
                                   10 ms after head 0
``rates_surround``        surround the same
``back_to_back_highway``  highway  one full sweep pair, then head 0's next sweep,
                                   which head 1 joins and leaves after three
                                   packets
``back_to_back_surround`` surround the same
========================= ======== ===============================================

Every head sweep holds 80,000 points in 625 packets of 128 points, sent
evenly over 99 ms. A head starts a sweep every 100 ms of its own clock, so the
two heads drift apart with their own offsets, and the oscillator and PHY
clocks drift as in every case. Every grid row is occupied in every sweep (16
cells a row on highway and 25 on surround, with a tenth of them moved for head
1), and 200 cells of each head get 40 points, above the pillar cap. The timers
keep their reset values of 2 ms, 51 ms and 46 ms.

In the back-to-back case head 1 starts 50.8 ms after head 0, which is 0.2 ms
inside the join window. The first pair closes with head 1's last packet.
Head 0's next sweep opens the second system sweep 100 ms after its first one,
and head 1 joins it 50.8 ms later and falls silent after three packets. The
second sweep then closes with head 0's last packet, 49.2 ms after the first
close, while the first sweep is still in the convolution. This is the
specification's case of two closes 49 ms apart.

A run passes when every payload matches the model, every sweep of the model
ends with a trailer of status 0, and every trailer leaves within 80 ms of its
sweep's final point packet, as written to the ``+latency`` file. The report
puts each latency beside the specification's budget for the case (2.2 + E + C
for a single sweep, 2.2 + E + 2C - 49 for the second of two closes), which is
shown but not judged. A sweep that took points, pillars or rows from the next
one would fail the comparison, because its header carries both head sweep
numbers and its point, pillar and drop counts, and its data packets carry
every feature. ``--judge-only`` judges the files already in the build folder
again, and ``--limit-ms`` sets another limit. With ``--limit-ms 40`` every
rate run fails, and so does a run whose SDRAM load file has lost its end line.

SDRAM load monitor
~~~~~~~~~~~~~~~~~~

``tb/top/sdram_monitor.sv`` ends in a ``bind`` into ``tb_top``, so the monitor
is present only where the file is compiled, and the CI binaries do without it.
It charges every sys cycle to the client port that holds the controller's
current slot. A port's cycles therefore include its row openings and the
cycles in which it waits for its own write data, and a cycle with the slot
empty is idle. It also counts column commands per port (words) and, at the
parts' pins, ACTIVE, PRECHARGE, REFRESH and column commands. With
``+sdram_load=<file>`` it writes one line every 100 us and an end line when
the run ends.

The script turns the bins into windows. A window is a run of activity of the
encoder (port 3), the convolution (port 4) or the clear (port 5), where a bin
with a busy cycle or a request of that port is active. Gaps under 1 ms are
bridged, so the convolution's pauses between rows do not split its window.
For each window the report gives the client's own busy cycles and words, its
cycles per word, the point traffic of ports 0 to 2 in cycles a millisecond,
the busy fraction of all cycles and the windows it overlaps. In the
specification's cost model a streamed word takes 1.43 cycles and a random
access 10.

The monitor reads ``cur_valid``, ``cur_port`` and ``port_issue`` inside the
controller. If they are renamed, the build of ``make rates`` fails until the
monitor follows.

CI cases and their time
-----------------------

A case costs its simulated time, and most of that time is fixed by the design
rather than by the case. After the board reset grid control clears the four
cell maps and then both grid buffers whole, on port 5 at one word a pillar
cycle (6,973 words in every 100 us, measured by the SDRAM load monitor). On
highway the first sweep can take buffer 0 only 22.6 ms after the reset and
the second sweep buffer 1 only 37.6 ms after it. Each sweep then leaves
port 2 at line rate, 256 rows of four packets in 9.0 ms on highway and 160
rows of five in 7.0 ms on surround. So a one-sweep highway case ends near
33 ms, and a second and third sweep add about 15 and 10 ms whatever their
contents. Fewer points or shorter head sweeps gain nothing, and only a case's
number of sweeps, or dropping it, changes its time. The two scenes that take
a sweep count (``sparse`` and ``empty_rows``) already run the fewest sweeps
that show their point, and every other scene fixes its own sweeps in the
model, so no case can be shortened further.

The runner starts the cases longest first, by the ``ci_seconds`` recorded in
each case file, so a long case never runs on alone at the end. A case without
a record starts first. ``scripts/run_cases.py --ci --record`` writes the
simulator's CPU time of every passing case back into its file. The present
records come from the clean-clone CI run of commit 735ec78.

``sparse_surround``, ``overfull_surround``, ``runs_surround``,
``boundary_surround`` and ``late_head_lost_highway`` are outside CI, because
other cases show the same logic. Each can still be run by name or with
``--all``.

============================ ===================================================
Case                         Why the same is shown elsewhere
============================ ===================================================
``boundary_surround``        The ``frontend`` unit testbench puts points on
                             every ROI face and grid edge of every variant, and
                             ``boundary_highway`` takes such points through the
                             whole design.
``late_head_lost_highway``   The ``assembler`` unit testbench loses one head
                             while the other goes on, and
                             ``silence_resume_surround`` and
                             ``lost_before_join_surround`` reach the lost-head
                             timeout in the whole design.
============================ ===================================================

The table gives what each CI case is there to show, its sweeps, its
simulated time and the CPU time in seconds recorded in its file.

=============================== ============================================ ====== ===== =====
Case                            Shows                                        Sweeps ms    CPU
=============================== ============================================ ====== ===== =====
``sparse_highway``              setup, ARP on every port, an unknown ARP     1      32.7  319
                                target ignored, points outside the ROI
``sparse_highway_plus``         the same on the grown grid, with both grid   2      50.6  471
                                buffers
``bad_frames_highway``          bad FCS, checksum and UDP port, malformed    2      47.7  381
                                head packets and register commands
``boundary_highway``            points on every ROI face and grid edge       2      47.9  387
``overfull_highway``            the 32-point cap, cells shared by both       2      47.5  394
                                heads, grouped and shuffled order
``runs_full_packets_highway``   runs of one cell and X, Y, X patterns in     2      47.6  443
                                128-point packets
``empty_rows_highway``          empty rows just before the rows occupied in  2      47.6  388
                                the next sweep
``empty_rows_surround``         the same with three blocks a row             2      37.8  304
``packet_loss_highway``         packet 0 lost, a head first seen at index 17 3      57.3  507
``silence_resume_surround``     a head silent past the lost-head timeout,    2      38.2  362
                                its late packets discarded
``drift_join_highway``          heads 200 ppm apart, starting just inside    3      57.3  437
                                and just outside the join window
``antiphase_surround``          heads half a period apart                    3      46.1  352
``lost_before_join_surround``   a head lost before its partner joins         3      46.1  350
``short_sweep_highway``         two closes 2 ms apart and the short-sweep    3      56.7  513
                                rule
``commit_race_highway``         a commit racing a close, a write to a locked 3      57.4  459
                                bank refused
``conv_reset_weights_surround`` weight writes into conv while it is in reset 2      37.9  307
``reset_rx_highway``            port 0 held in reset over three packets      3      57.4  524
``reset_rx_release_surround``   ports 0 and 1 reset between two packets, the 2      37.9  362
                                next packet at the release
``reset_rx2_bus_highway``       SOFT_RESET bit 2 in mid-sweep, the register  1      32.7  327
                                bus answering after it
``reset_pillar_surround``       a pillar reset in mid-sweep, then a clean    1      33.5  322
                                sweep
``reset_pillar_taken_highway``  a pillar reset while the convolution reads a 2      68.3  685
                                sweep that it has taken
``reset_conv_highway``          a conv reset while the first sweep is        2      47.7  433
                                processed
``reset_conv_queued_surround``  a conv reset with a second sweep queued      3      58.1  541
                                behind it, which comes out whole
``reset_sys_surround``          a board reset in mid-traffic, output         1      33.5  319
                                resuming
``reset_sys_sending_surround``  the reset pin pulled 200 ns into an output   2      54.3  508
                                frame
=============================== ============================================ ====== ===== =====

``reset_pillar_taken_highway`` is the longest case, because its pillar
reset starts the clear of both grid buffers again.

``discard_count_surround`` is a CI case too. Head 0 opens a second system
sweep while head 1 still holds the first, and a late packet of head 0's
first sweep is discarded. The first sweep's header must count it. It
simulates 37.8 ms with 2 sweeps, took 306 s of wall time in the clean-clone
CI run of fc54c6a, and its file records 263 s of CPU time.

Planted faults in the datapaths
-------------------------------

The planted-fault check of the Planted faults document also draws rows from
the datapaths. Each is drawn with ``scripts/mutants.py draw 1 --files`` on
one unit's files and judged by that unit's own testbench. Their state is kept
in ``tests/cases/mutants.csv``.

Each bench runs once on the unmodified tree and once for each of its rows.
The check sets ``UNIT_STOP_ON_FAIL=yes``, with which the encoder script ends
at its first failing case. The builder script runs its five
configurations side by side. The limit is 1,200 s, a little over twice the
longest baseline, because a row that only a bench's last case catches takes
as long as the baseline. A time-out counts as missed.

What has been run
-----------------

The self-test passes under Verilator and Icarus.

With the board delays in the testbench, ``sparse_highway`` passes with the
shell at 135 degrees and the fourth edge, and with no model error. The phase
works from 72 to 225 degrees, where a command misses tIS at 63 degrees and
read data misses the capture edge at 234 degrees. 90 degrees with the third
edge fails from the first output payload, as do 135 degrees with the third
or fifth edge.

The table gives the runs on release 1.3 (commit fc54c6a).

============================= =============================================
Run                           Result
============================= =============================================
27 CI cases                   all passed bit-exact (clean-clone
                              ``.ci/run``)
11 cases outside CI           all passed bit-exact (``run_cases.py`` by
                              name)
``full_highway``              among them, 1,081 checks, trailer 62.5 ms
                              after the final point packet
``full_highway_plus_lost``    among them, 1,145 checks, trailer 67.7 ms
                              after the final point packet
``make rates``, all four      passed bit-exact, latencies below
============================= =============================================

Each sweep's latency is counted from its own final point packet, in
``make rates`` on fc54c6a. The budget is the specification's.

========================= ======= ======= ======= ====== =====
Run, in ms                Sweep 1 Sweep 2 Sweep 3 Budget Limit
========================= ======= ======= ======= ====== =====
``rates_highway``         64.15   64.14   62.51   66.6   80
``rates_surround``        60.75   60.72   59.23   63.4   80
``back_to_back_highway``  64.10   67.46           70.1   80
``back_to_back_surround`` 60.74   60.84           63.5   80
========================= ======= ======= ======= ====== =====

In the back-to-back runs the budget applies to the second sweep, which closes
49.2 ms after the first and waits for its convolution. It holds only head 0's
80,000 points, because head 1 falls silent after three packets, so its
encoder window is shorter than the specification's E.

The SDRAM load of the middle sweep of each rate run is given below, beside
the specification's figures, which are for highway+ (544 rows, 6% more grid
words than highway). The figures come from ``make rates`` on d6b1031, the
RTL of release 1.0 (run record "Full-length rate runs of release 1.0"),
which records lengths and point traffic for highway only. The rate runs of
release 1.3 (fc54c6a) stay within a point of them: encoder 88.9 to 89.8%
busy, convolution 43.0 to 45.7% and clear 84.0 to 85.0%.

================================ ================== ========= =========
Window and measure               Specification      highway   surround
================================ ================== ========= =========
Encoder, length                  E = 12 ms          11.6 ms
Encoder, busy cycles             94.5%              89.0%     89.8%
Points in the encoder window     46,000 a ms        43,426
Convolution, length              C, 52.4 or 49.2 ms 52.3 ms
Convolution, busy cycles         60%                45.7%     43.6%
Points in the convolution window 46,000 a ms        36,277
Clear, length                    20.2 ms, or 31.6   15.2 ms
                                 with a convolution
Clear, busy cycles                                  84.2%     85.0%
Points in the clear window       46,000 a ms        33,065
================================ ================== ========= =========

The encoder and the convolution keep their times. The convolution reads a
word in 1.04 cycles against the 1.43 of the cost model, and with every row
occupied it takes C to within 0.1 ms, so its array never waits. The clear
window is shorter than the specification's, because only the rows that the
sweep wrote are cleared.

Line coverage
-------------

The release bar is 90% of the RTL's lines reached by the top-level testbench.
``scripts/coverage.py`` builds the testbench for one variant with Verilator's
``--coverage-line`` into its own folder, runs a few cases side by side, merges
their counts with ``verilator_coverage`` and prints one row per file under
``rtl/`` and a total. The testbench, the board models and the primitive models
are left out of the figure. ::

    python3 scripts/coverage.py --variant 0 --uncovered
    python3 scripts/coverage.py --variant 1 sparse_surround reset_sys_surround

Without case names it runs ``sparse_highway``, ``bad_frames_highway`` and
``reset_conv_highway`` for highway, and three surround cases for surround.
``--uncovered`` lists the lines never reached, by file. The script exits
non-zero below the bar, when the build fails, or when a case leaves no
coverage file (a crash or a time-out). A case whose payloads differ from the
model still counts towards coverage and is shown as failed in the table.

The instrumented binary uses its own ``main`` instead of Verilator's, because
Verilator's own ``main`` aborts on ``$fatal`` before it writes the coverage file, and the
testbench ends every failing case with ``$fatal``. Verilator places line
points in procedural blocks only, so a file that holds nothing but instances
and continuous assignments (``shell.v``, ``clocks.v``, ``rgmii_tx.v``) has no
row and is named in a note below the table.

Four-state run
--------------

The release needs a short run under Icarus in which no output pin is unknown
after reset. ``scripts/xcheck.py`` compiles the testbench and the RTL with
``iverilog -g2012`` together with a second root module,
``tb/netlist/unknown_monitor.sv``, which watches every output pin of
``tb_top``. The stimulus is cut from the model's ``sparse_highway`` case: the
reset and the register traffic of its first 600 us, then the first eight head
frames moved up to 600 us, 20 us apart. Pins are checked from 20 us after the
reset pin rises to the end of the run, about 0.74 ms of simulated time. ::

    python3 scripts/xcheck.py --variant 0
    python3 scripts/xcheck.py --variant 0 --plant

``sdram_dq`` and ``mdio`` are only judged while the design drives them,
because the SDRAM model puts unknown data on DQ around every read. Their
output enables are judged all the time. The run fails on any unknown or
floating level, on an unknown-level report from the PHY and SDRAM models, when
the run stops before the last head frame, and when Icarus cannot compile the
design. The testbench's own pass and fail counts are printed but not judged,
since the cut case expects nothing at port 2.

``--plant`` runs a copy of the RTL in which the command register's WE_n bit
is XORed with a register that is never written, so the check must fail and
name ``sdram_we_n``. ``--rtl <folder>`` runs another RTL tree, which is how a
fix can be tried before it lands.

Netlist smoke test
------------------

The synthesized netlist must give the same outcome as the RTL on one case.
``scripts/netlist_smoke.py`` runs ``flow/build.py synth`` for the variant,
writes the Yosys JSON netlist out as Verilog and adds the ``VARIANT``
parameter that ``tb_top`` sets, which the netlist no longer has. The gate-level
testbench is built with Verilator from Yosys's own ECP5 simulation models
(``ecp5/common_sim.vh``, ``ecp5/ccu2c_sim.vh`` and ``simcells.v``, read from
``yosys-config --datdir`` at run time), the testbench's models of
``EHXPLLL``, ``IDDRX1F`` and ``ODDRX1F``, and two models of our own in
``tb/netlist``. ``NO_INCLUDES`` is defined so that the library's Diamond I/O
register wrappers do not clash with the testbench's models of the same cells.

Yosys 0.69 has no simulation model of ``MULT18X18D`` and declares ``DP16KD``
as a black box, which a simulator reads as a RAM that always returns 0, so
``cells_sim.v`` itself is not read. ``mult18x18d.v`` models the unregistered
mode that ``synth_ecp5`` uses. ``dp16kd.v`` models the unregistered RAM at 1
to 36 bits with the same width on both ports, NORMAL and READBEFOREWRITE
writes, and the 36-bit mode in which port A writes ``{DIB, DIA}`` and port B
reads ``{DOB, DOA}``. A read on one port at the same edge as a write on the
other returns the old word. Either model stops the run on a mode it does not
cover, and the script refuses a netlist whose block RAMs have initial
contents, since ``INITVAL`` is not loaded.

Before the netlist is built, the script checks both models on
``tb/netlist/cell_models_design.v``, which holds RAMs of 36, 18, 9 and 4 bits
and signed, unsigned and mixed products. It is synthesized
with ``synth_ecp5`` and its netlist must follow its RTL for 400,000 random
cycles (``cell_models_tb.sv``). A copy of the RAM model with the two halves of
a 36-bit read swapped failed this check at its 13th cycle.

The script then runs ``tb/netlist/power_up.sh``, which starts ``mac_tx`` from
configuration as the device does. The clock starts late, the transmit reset
arrives on the third edge, and TX_EN must stay low until an ARP request is
answered with a 72-byte frame. The RTL runs under Icarus, so an unknown TX_EN
fails too, and beside it runs the unit's own ``synth_ecp5`` netlist, whose
flip-flops power up at their set or reset value as in the device.
``power_up.sh plant`` takes the power-up value and the reset gate off TX_EN
and must fail. ::

    python3 scripts/netlist_smoke.py --variant highway
    python3 scripts/netlist_smoke.py --variant highway --until-us 8000

The same case runs on the RTL testbench at the same time. If the RTL passes
the case, the netlist must pass it too. If the RTL does not pass, the netlist
must reach the same passed and failed counts and print the same failure lines,
and the script says that only the outcomes were compared. ``--until-us`` cuts
the stimulus short for a quicker run, and the comparison with the RTL stays
the same. ``--jobs`` sets the compile jobs of both testbench builds (``JOBS``,
default 2). Synthesis and the RTL testbench both read the working tree, so the
script fails if the RTL changes between the two. A release runs it from a
clean checkout.

TX_EN has a power-up value of 0 and stays low until ``mac_tx`` has seen its
first reset. Without that value, synthesis puts the flip-flop's two set
terms (the tail of a cut frame) on LSR with a set value, the flip-flop
powers up high, and the ODDRX1F sends one byte of it after the PLL locks and
before the transmit reset arrives. The RTL testbench cannot show this,
because Verilator starts every variable at 0 and ``make xcheck`` judges the
pins only from a start time after reset. Every unit's local reset copy
powers up asserted for the same reason, so no unit runs unreset in the clock
edges before the domain reset reaches it. ``make unit`` runs the power-up
check (``tb/unit/power_up``) with its planted copy, which must fail.

Netlist simulation with data
----------------------------

The smoke test stops at 4 ms, before any head data. ``make netlist-sim``
(``scripts/netlist_sim.py``) runs a whole case on the synthesized netlist
under Verilator instead and compares every output byte with the model. The
netlist is written as Verilog with every wire split into its bits, because
Verilator otherwise settles multi-bit wires driven by several cells by
iteration. The device cells come from our own two-state models in
``tb/netlist/logic_cells.v`` (``LUT4``, ``TRELLIS_FF``, ``CCU2C``,
``TRELLIS_DPR16X4``, ``TRELLIS_IO``, ``PFUMX``, ``L6MUX21`` and ``DCCA``)
and the smoke test's block RAM, multiplier and pad models. The testbench is
compiled at ``-O1``, since GCC at ``-O2`` spent over 40 minutes on one of
the four compile groups.

Before the run, the script checks the logic cell models on
``tb/netlist/logic_cells_design.v`` (adders, comparators, flip-flops with
every kind of reset and one on the falling edge, a LUT RAM, wide logic and
a variable shift). Its
``synth_ecp5`` netlist must follow its RTL for 400,000 random cycles. A
copy of the carry model with its generate inputs swapped failed at cycle 21.
The block RAM and multiplier models get the smoke test's check. The run
passes only when the testbench reports no failure, every expected payload
and reply arrived, and both heads sent point packets. ``--plant-lut PATTERN``
inverts the INIT of the first LUT4 that drives a matching net, and
``--corrupt-expected N`` flips one byte of the N-th expected payload. Both
must fail.

=================================== ========================================== =========
Run                                 Result                                     Time
=================================== ========================================== =========
``sparse_highway``, netlist of      1,084 passed, 0 failed, every one of       2,452 s
fc54c6a                             1,056,840 output bytes equal to the
                                    model's, 58 replies
``--corrupt-expected 500``,         fails as it must: 1,083 passed, 1 failed   2,371 s
netlist of 181777a                  (``out payload 500 differs at byte 516``)
``--plant-lut`` on a requantizer    fails as it must: 752 passed, 332 failed   6,730 s
LUT, netlist of 09af111             (``out payload 1 differs at byte 10``),
                                    the run going on to its 90 ms end
=================================== ========================================== =========

On fc54c6a synthesis took 209 s, the testbench build 239 s and the
simulation 1,981 s, on a machine running the rate runs alongside. The
planted faults were not run on fc54c6a. On 181777a the planted LUT fails from
payload 1 on, as on 09af111 (15 failures by 30 ms of simulated time, the
first at byte 10 of payload 1).

Clock crossing check
--------------------

Every crossing must be bounded in the routed delays, as the specification's
clock crossing list states. ``flow/check_crossings.py`` reads the timing
summary that nextpnr prints after routing, takes each ``Max delay`` line (one
per ordered pair of clocks) and compares it with the shorter of the two
periods from ``constraints/clocks.lpf``. ::

    python3 flow/check_crossings.py build/pnr/highway/seed1/nextpnr.log

Clock names are matched to the constraint file without nextpnr's ``$glbnet$``
prefix and ``$TRELLIS_IO_IN`` suffix. The check fails when a pair is at or over its bound, when the
log has no routed section or no clock summary, when several clocks were timed
but no cross-clock line was printed, when a clock has no constraint, when the
log was routed at another frequency than the constraint file gives, and on any
summary line that it cannot read. Paths from or to an unclocked port
(``<async>``) are listed but not judged. For each pair the table also names
the launch and capture cells of the worst path, from the cross-domain critical
path reports.

On a routed out-of-context ``cdc_fifo`` with its write clock at 125 MHz and
its read clock at 70 MHz, both pairs pass at 1.42 ns and 1.23 ns against
8.0 ns. Routed again with the clocks at 1,000 and 900 MHz, both pairs fail
against the 1.0 ns bound, and a log cut before routing and a log with an
unreadable ``Max delay`` line fail too.

Note that nextpnr treats ``shell_inst.sys_clk90`` and ``sys_clk`` as unrelated
clocks. A path from a sys register to a DDR cell on the 90 degree clock would
be held to 8.0 ns by this check, although its capture edge comes a quarter
period after the launch and only 2 ns are available. Such a pair in the table
needs a separate look, until the flow times the PLL outputs as related clocks.

Formal check of the crossing FIFO
---------------------------------

The crossing FIFO (``cdc_fifo``) is also checked with SymbiYosys, in
``tb/formal/cdc_fifo``. A wrapper (``cdc_fifo_formal.sv``) instantiates the
FIFO with 2-bit words and four entries, drives every input freely and holds
the properties, which follow the FIFO's own description and the crossing
reset table of the specification. ``make formal`` runs the default checks
and is not part of ``make ci``::

    make formal
    sh tb/formal/cdc_fifo/run.sh --plant
    sh tb/formal/cdc_fifo/run.sh --prove
    sh tb/formal/cdc_fifo/run.sh --skew

The options add runs to the default ones. The script prints one line per
run and ends with ``N passed, M failed``, and it exits non-zero on any
failure. A run that times out or ends undecided counts as failed. The work
folders go to ``build/formal/cdc_fifo``.

The model
~~~~~~~~~

The two clocks run free under ``multiclock on``. A clock stays low for
exactly one solver step and no step leaves both clocks high, so the rising
edges of the two clocks come in every order, together included, and one
step is at most half a clock period. Each side's inputs change only just
after its own rising edge. Either reset may rise at any edge and last any
number of cycles.

Two data bits are enough, because data never steers the FIFO. Four entries
is the smallest depth at which the full pattern keeps a low part beside its
two inverted top bits, and the rest of the pointer logic is the same at any
depth.

A run starts in one of two states. The power-up start takes the initial
values of the RTL's handshake registers, with the pointers, the flags and
the memory free. The open start has both sides open and the FIFO empty at
an arbitrary pointer value, which skips the power-up handshake and brings a
pointer wrap within four pushes. The script sets the open start's registers
through probes, and apart from the guard check below this is the only place
where the check looks inside the FIFO.

In the default runs each synchronizer flip-flop is an ordinary register.
That covers every order of the two clocks' edges, but not a flip-flop that
resolves late, nor skew between the bits that cross together. The
``--skew`` runs add both (see "Late synchronizers" below).

Properties
~~~~~~~~~~

Two pushes are tracked, and no other push carries their values. Since data
never steers the FIFO, this loses no case, and every other word stays free,
including what the memory picks up between pushes. The first tracked push
always comes before the second. A word is shown when ``rd_valid`` is high
with that word on ``rd_data``.

======================== ==================================================
Property                 Assertion
======================== ==================================================
Ready and valid in reset ``wr_ready`` is low while ``wr_rst`` is high, and
                         ``rd_valid`` is low while ``rd_rst`` is high.
Pushed words only        A tracked word is shown only after its push and
                         only until it is popped, so no word is invented
                         or delivered twice.
Order                    The first tracked word is never shown after the
                         second has been popped.
No loss                  The second tracked word is shown only after the
                         first has been popped, unless a reset input was
                         high after the first push or in the last
                         16 rounds before it. A round ends when both
                         clocks have risen at least once in it.
Read reset               A word is never shown after a read reset that was
                         high during or after its push.
Write reset              A word pushed before a write reset is shown at
                         most until the third read edge after the write
                         edge that took the reset.
Something held           ``rd_valid`` is high only while a count of the
                         words held is above zero. The count is an upper
                         bound: a read reset clears it, and a write reset
                         leaves the words held before it to be popped for
                         three read edges.
======================== ==================================================

The pushed-words and order assertions carry the label prefix ``order_`` and
the no-loss assertion ``loss_``, so that PDR can be run on each group alone
(``prove_order`` and ``prove_loss``) as well as on all of them (``prove``).

The write reset's three read edges are the specification's delivery window
for a FIFO. A down level that resolves late reaches the read side one edge
later, so the late model allows four. The rounds in the no-loss rule cover a reset that is held back.
A reset that comes while the side's previous release is still crossing
waits for that release, as the specification describes, and the other side
can open and take words meanwhile, which the held-back reset then empties.
The rule counts rounds, not edges of each clock, because one clock can run
on while the handshake waits for the other. PDR finds a counterexample at 8
rounds (step 53) and none at 10, 12 or 14 in 15 minutes each, so the rule
waits 16. That does not prove that 16 is enough.

Runs
~~~~

The figures come from ``run.sh --plant --skew --prove`` on commit 4c9c0e2
(the fixed FIFO of 02bd606), on the shared machine (15 cores, load about
30). The script ended with 12 passed and 6 failed, the six proof attempts.
Without ``--prove`` it passed on the same commit (12 passed, 0 failed),
and again on commit 6d1d48d, which only moves the bench hook of the FIFO
behind ``ifdef SYNTHESIS`` (12 passed, 0 failed, the flush plant caught
at step 41 there). Every solver runs on one core, and the
proofs run side by side with the rest of the script.

=============== =========== ================= ========== ============ =====
Run             Start       Engine            Bound      Result       Time
=============== =========== ================= ========== ============ =====
``bmc``         power-up    ``abc bmc3``      28 steps   pass         37 s
``warm``        open        ``abc bmc3``      15 steps   pass         30 s
``cover_power`` power-up    ``smtbmc yices``  28 steps   reached      3 s
``cover``       open        ``smtbmc yices``  15 steps   reached      2 s
``skew``        open, late  ``abc bmc3``      15 steps   pass         43 s
``skew_power``  power-up,   ``abc bmc3``      28 steps   pass         35 s
                late
``prove_order`` power-up    ``abc pdr``       none       time-out     601 s
``prove_loss``  power-up    ``abc pdr``       none       time-out     601 s
``prove``       power-up    ``abc pdr``       none       time-out     601 s
``skew_order``  power-up,   ``abc pdr``       none       time-out     600 s
                late
``skew_loss``   power-up,   ``abc pdr``       none       time-out     600 s
                late
``induction``   power-up    ``smtbmc yices``  k = 16     step fails   6 s
=============== =========== ================= ========== ============ =====

The default run (the first four rows) takes about a minute and a half.
All of them are bounded, not proofs. A rising edge comes at least every
second step, so 28 steps hold at least 13 edges of one clock or the other,
and 15 steps at least 7. The covers show what the bounds reach. From
power-up the first word is delivered at step 22, because the write pointer
passes three flip-flops, so the power-up run checks about six steps of
traffic after the handshake. From the open
start, a word is delivered in the window after a write reset at step 8, a
full FIFO refuses a push at step 8, and two tracked words are delivered in
order at step 12. A reset followed by the reopen and more traffic needs
31 steps from the open start (the guard cover below), so the reset
properties are checked up to the flush but not through the reopen. The
no-loss rule is checked from the open start only, because its 16 rounds
take at least 32 steps from power-up. Each further step costs about twice
the time of the one before.

No PDR run closed or found a counterexample within its 600 s, neither on
the order group, nor on the no-loss rule, nor on all properties, with or
without the late model. PDR was still working when it stopped, at frame 26
of ``prove_order`` after 54 restarts of its anytime search and at frame 35
of ``prove_loss``, with 135 s and 223 s of its own CPU time on the loaded
machine. A separate ``prove_order`` run with 1,800 s stopped undecided at
frame 28 (584 s of its own CPU time). The
k-induction run passes its base case and fails its induction step at once,
from a state that cannot be reached, because nothing constrains the reset
handshake's registers there. Every one of these counts as failed in
``--prove``, so the order and no-loss properties are checked to the bounds
above and are not proved.

Planted faults
~~~~~~~~~~~~~~

``--plant`` changes one line in a copy of the FIFO under
``build/formal/cdc_fifo`` and requires the check to fail.

=============== ========================================= ================ =====================
Plant           Change                                    Caught by        Where
=============== ========================================= ================ =====================
``plant_full``  ``full`` always compares the current      ``warm``         step 10, a word that
                pointer, so it rises one push late                         was never pushed
``plant_gray``  ``to_gray`` shifts by 2 instead of 1      ``warm``         step 10, the same
``plant_flush`` the read side ignores the write side's    guard proof      step 44
                down level (the unit testbench's plant)
``plant_skew``  the read side compares the write pointer  ``skew_power``   step 20, a word that
                after two flip-flops, as many as the down                  was never pushed
                level, under the late model
=============== ========================================= ================ =====================

In ``plant_full`` the FIFO holds four words and ``full`` stays low for a
cycle, so the memory writes the free data of that cycle into the head slot,
and the read side shows a word that was never pushed. The Gray plant moves
the full pattern to seven entries and fails the same way. The flush plant
needs a write reset and a reopen, which the bounded runs do not reach, and
it is caught by the guard proof below. The skew plant passes ``bmc`` without
the late model (28 steps, 39 s) and is judged from power-up because the open
start sets the pointer flip-flop that the plant leaves unused.

The write enable's open-side guard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit testbench still passes when the memory write enable
``~full & ~wr_closed`` loses its ``~wr_closed`` term. The guard proof
settles whether that term is needed. Because control never reads the
memory, a FIFO without the term differs from the real one only in the
words that it writes while the write side is closed. The wrapper marks a
slot when such a write lands in it, clears the mark when both FIFOs write
the slot, and follows the mark into the read register. The free data can
always make a marked word differ, so the term is redundant exactly when
no marked word is shown. PDR proves that from power-up.

============================== ====================================== =========
Run                            Result                                 Time
============================== ====================================== =========
guard proof (PDR)              proved, no marked word is ever shown   349 s
guard cover, open start        a closed write, and a later tracked    32 s
                               word delivered, reached
``bmc`` without the term       pass, 28 steps                         29 s
``warm`` without the term      pass, 15 steps                         23 s
============================== ====================================== =========

So the term is redundant at the ports. A closed-period write only lands in
the slot at the write pointer, which was emptied by the flush and is
written again by the push that publishes it. The flush plant shows what
the term would cover for. With the read side no longer flushed by a write
reset, it stays at its pointer while the write side returns to zero, then
reads on through slots that were never pushed, and one of them holds a
word written while the write side was closed. A mutant that removes the
term is equivalent, so the unit testbench cannot catch it.

Late synchronizers
~~~~~~~~~~~~~~~~~~

A write reset sets ``wr_down`` and returns ``wr_gray`` to zero at the same
write edge. The read side must see the flush no later than the zeroed
pointer, because a zeroed pointer compared with a read pointer that is not
yet flushed makes the FIFO look as if it held words. With both crossing in
two flip-flops that holds only while every synchronizer flip-flop resolves
at the first edge. If the down level's first flip-flop resolves one read
edge late, or its route is longer than the pointer's, the read side shows
a word that was never pushed for one read cycle, until the flush arrives.
The write pointer therefore passes three flip-flops on the read side
(``wr_gray_meta``, ``wr_gray_wait``, ``wr_gray_sync``), one more than the
down level, so a zeroed pointer bit that resolves at once arrives with a down
level that resolves late, and the flush wins. Every word takes one more read
cycle to cross. The other direction needs no extra stage. A read reset
flushes the read side at once, so a write side that sees the zeroed read
pointer before the down level can only accept a word or two in its window,
which the flush then empties, as the specification allows.

The ``--skew`` runs paste ``tb/formal/cdc_fifo/late_sync.vh`` into a copy
of the FIFO. At the first edge after its source changes, every first
synchronizer flip-flop, bit by bit, may take the value the source held
before the change (down levels, acknowledges and both Gray pointers, in
both directions). By the next edge it always has the new value. This also
covers the bits of a pointer that jumps to zero arriving at different
edges. Because a late down level delays the flush by one read edge, these
runs allow the write reset's delivery window four read edges.

The unit testbench models the same case in simulation. Under ``+late_down``
a hook in ``cdc_fifo.v`` that synthesis never sees (``ifndef SYNTHESIS``)
holds the first flip-flop of each down level at its old value for one more
edge after every change, and the bench's windows grow by one edge.
``synth_ecp5`` gives the FIFO the same netlist as a copy with the hook's
lines blanked out. Note that Yosys maps the FIFO differently when its lines
merely move (one added comment line turned 68 LUT4 into 71), so the
comparison keeps the line positions. The
bench resets both sides at random times in mid-traffic, as in its normal
runs, and checks that every word read was written, in order and once. The
runs below are ``tb/unit/common/run.sh`` on the bench commit efaff3e,
whose FIFO still has the two-flip-flop pointer, and on the fix 02bd606.

=================== ================== ================== =================
Clock periods (ns)  Normal runs        Late runs, before  Late runs, after
=================== ================== ================== =================
8.0 / 14.286        7,242 pass         7,356 pass, 1 fail 7,546 pass
7.1 / 31.3          6,917 pass         7,049 pass         6,759 pass
8.0 / 8.0           7,842 pass         7,446 pass, 4 fail 7,718 pass
14.286 / 11.112     7,768 pass         8,045 pass, 13     7,704 pass
                                       fail
29.7 / 6.3          7,314 pass         6,937 pass, 39     7,249 pass
                                       fail
10.0 / 10.012       7,666 pass         7,499 pass, 9 fail 8,006 pass
=================== ================== ================== =================

The normal column is that of efaff3e. Every failure before the fix is a
word delivered but never written (``word 880 delivered but never
written`` is the first of them at 29.7 / 6.3 ns), and every late run
counted between 412 and 446 late down levels. The whole script passed
123,735 checks with no failure on the fix, the three planted copies
included.

The formal figures are in "Runs" above. ``plant_skew`` takes the third
pointer flip-flop out and the late model catches it, while the default runs
pass on that copy.

The crossing library's other two blocks use the same down-level handshake
but cross no pointer that a reset moves. In ``cdc_pulse`` the source clears
its toggle at least one source cycle before its down level falls, and the
destination stays closed for three cycles after it sees the fall, so a
late toggle bit or a late down level still lands while it is closed. In
``cdc_handshake`` a source reset withdraws the request at the edge that
raises the down level. If the request's fall arrives first, the word is
simply no longer offered. If it arrives an edge late, the destination can
take the word for one more cycle before it closes, which is inside the
delivery window.
A destination reset moves neither request nor acknowledge. These two
blocks were checked by this reasoning and by their unit testbenches, not
by a late model.

Hold
----

nextpnr 0.11 times hold, but it prints a hold section only when it finds a
violation (``N Hold/min time violations``, then one ``Hold/min time violation
for clock`` report per path), so a clean run has no hold line at all.
``flow/report.py`` reads the section into a violation count and worst slack
per clock. A run without the section counts as meeting hold only after the
self-test has shown, with the same nextpnr, that the section does appear::

    make hold-selftest

The self-test (``flow/hold_selftest.py``) places a 512-stage shift register
on a divided clock that is kept off the global network, so the clock reaches
neighbouring flip-flops through the fabric with up to 1.0 ns of skew. nextpnr
reported 8 violations, worst -0.29 ns, and the parser read them. A path into a
related clock (the same clock delayed through six LUTs) whose data arrived
1.9 ns before the capture edge gave no hold section, so nextpnr does not check
hold between clocks. Crossings are covered by the crossing check instead.

I/O registers
-------------

Every RGMII and SDRAM signal must leave through its output register or DDR
cell and be sampled by its input register or DDR cell, so that its timing at
the pin does not depend on placement. ``flow/check_io.py`` reads the routed
netlist that nextpnr writes (``--write``) and fails on any such pin whose
output, output enable or input goes through the fabric instead of an IOLOGIC
cell. The receive clocks are left out, as they feed the clock network. On a
small design with registered and plain pins it passed the registered ones and
failed the plain LED outputs and an unregistered input, as it must.

Shell placement
---------------

The shell must be placed cell for cell alike in every variant. Before any
placement, ``make shell-check`` (in CI) checks the boundary and packing
rules on the shell's netlist and on every variant's merged netlist, packs
highway, surround and highway+ against the committed lock, and compares the
shell with its release record. Each of its eight planted breaches must be
caught (floorplan document, "Checks"). After routing, ``flow/shell_lock.py
--compare`` reads the placement dumps of highway and of each other variant
with the same seed and fails when a locked cell sits anywhere else than the
lock file says in either run. A copy of a dump with one locked cell's BEL
changed made it fail, and so did an unlocked highway and surround pair. How
the lock is built is described in the floorplan document.

Release run
-----------

One command builds both variants from the committed files::

    make full                          # highway and surround, seeds 1 to 4
    make full VARIANTS="highway surround highway_plus" PNR_JOBS=2

It synthesizes, stops if the shell differs from its release record, runs the
hold self-test, places and routes every variant and seed with the shell lock
(``PNR_JOBS`` at a time), and then checks every run:

=========================== =================================================
Check                       Fails when
=========================== =================================================
Shell release               the shell's netlist, files or tools differ from
                            ``constraints/shell_release.json``
Timing and utilization      a clock misses its constraint, a hold section
                            appears, a run ended without a routed report
Crossings                   a cross-clock delay reaches its bound
I/O registers               an RGMII or SDRAM pin bypasses its IOLOGIC
Shell placement             a locked shell cell differs between the variants
=========================== =================================================

A variant passes the release rule when its committed seed and at least one
other seed pass every check of their own run. The run prints each variant's
verdict with every seed's misses, packs a bitstream with ``ecppack`` for every
run that passed, and exits with an error only when a variant fails the rule,
a report cannot be read, the shell compare fails or the hold self-test does
not see its planted violation. The summary goes to ``build/pnr/summary.md``
and each variant's per-unit utilization, beside the customer's estimates, to
``build/pnr/<variant>/utilization.md``. ``make ooc-units`` runs every unit out
of context into ``build/ooc/summary.md``.
