Lidar BEV front end: design review
==================================

The plan was reviewed before design work began and again after its later
changes. Each fault below was shown with a concrete failing case. The table
gives the fix, the case, testbench, model or run that covers it, and its
state at release 1.3 (commit fc54c6a). The release CI run is the
clean-clone ``.ci/run`` of that commit, in which all 27 top-level CI cases
passed bit-exact and the 15 unit testbench scripts passed. The 11 cases
outside CI were run on the same commit with ``scripts/run_cases.py`` and
passed bit-exact too. Case names refer to the case files of the top-level
testbench. The last row of the first table is the fault that the SDRAM
port model found. The second round reviewed the shell boundary and the
shell placement lock (rows DR-13 to DR-17 in their own table below).

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 18 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - Head 1 lags by 90 ms and dies 1 ms into its next sweep. Pairing the
       oldest pending sweeps puts the next close 10 ms after the previous
       one, head 0's backlog of 73,600 points is merged, and the second
       sweep leaves after 113 ms.
     - high
     - Join-window pairing keeps closes at least 49 ms apart, and each head
       has its own front end and builder, so nothing backs up. The
       back-to-back latency is derived in the specification (Latency).
     - ``late_head_lost_highway`` at small size, and a full-length
       back-to-back run with latency measured
     - The full-length back-to-back runs (``make rates`` on the release
       commit, closes 49.2 ms apart with every row occupied) passed
       bit-exact, with the second sweep's last packet 67.5 ms (highway) and
       60.8 ms (surround) after its final point packet, against budgets of
       70.1 and 63.5 ms and the 80 ms limit. ``late_head_lost_highway``
       is outside CI and passed bit-exact on the release commit.
   * - DR-2
     - Clearing driven by the row bitmap clears nothing after power-up, so
       power-up SDRAM contents reach output rows next to written rows. A
       pillar reset during scatter loses the written-row record the same way.
     - high
     - Row bitmaps come out of reset all dirty, so both grid buffers are
       cleared whole before their first use and after a reset of pillar or
       sys.
     - Every case (the SDRAM model powers up with random contents),
       ``reset_pillar_surround``
     - All 27 CI cases passed bit-exact in the release CI run, each with
       random SDRAM power-up contents, ``reset_pillar_surround`` among
       them. No case resets pillar during scatter. A buffer that conv still
       reads is cleared only after conv releases it, and
       ``reset_pillar_taken_highway`` passed in the release CI run.
   * - DR-3
     - Two points of one new cell on consecutive cycles both read bitmap bit
       0 and get two pillar IDs. Pillars X, Y, X on three cycles give both X
       points the same count.
     - high
     - Every read-modify-write in the builder (bitmap, ID, count) forwards
       from each stage between its read and its write.
     - Builder model, builder unit testbench (X, Y, X at distances 1 to 6),
       ``runs_surround``, ``runs_full_packets_highway``
     - The builder model passes (``make model`` on the release commit), and with the
       bypasses removed it finds two pillars for one cell. The builder unit
       testbench passed in five configurations and
       ``runs_full_packets_highway`` passed bit-exact in the release CI
       run. ``runs_surround`` is outside CI and passed bit-exact on the
       release commit.
   * - DR-4
     - Packet 0 of head 1 fails its FCS, the sweep is discarded as partial
       and pairing slips by a whole sweep.
     - medium
     - Head sweeps are identified by sweep number, missing packets are
       counted, and only a sweep first seen above packet index 16 is
       discarded.
     - ``packet_loss_highway``
     - ``packet_loss_highway`` passed bit-exact in the release CI run.
   * - DR-5
     - A 16-byte header and 128 points make 1,040 bytes and overrun a 1 KB
       slot.
     - medium
     - The header goes to the assembler's packet table on chip and the slot
       holds points only.
     - ``runs_full_packets_highway``, ``full_highway``, staging unit
       testbench
     - ``runs_full_packets_highway`` and the staging unit testbench passed
       in the release CI run. ``full_highway`` (160,000 points, 1,081
       checks) is outside CI and passed bit-exact on the release commit.
   * - DR-6
     - A commit 20 us before a sweep open reaches the next sweep or the one
       after, depending on SDRAM load, and the header does not say which. A
       write in the cycles before the lock crosses back changes a bank in
       use.
     - medium
     - The commit switches and locks the bank in sys at once, the bank is
       handed to the next sweep open by handshake, and the header carries
       the commit number.
     - ``commit_race_highway``, register bus unit testbench (locks, commit,
       locked write refused)
     - ``commit_race_highway`` and the register bus unit testbench passed
       in the release CI run.
   * - DR-7
     - The SDRAM budget as a 100 ms average hides the encoder window.
     - medium
     - The load is derived per window, and clearing starts after the
       convolution of the buffer's sweep (specification, SDRAM load).
     - Full-length run reporting SDRAM busy cycles per window and client
     - Measured in the full-length runs (``make rates``) on the release
       commit. In the middle highway sweep the encoder window took 11.6 ms
       at 89.0% of the controller's cycles, the convolution window 45.7%,
       and the clear window 84.2% with 33,045 points a millisecond of point
       traffic. Surround took 89.8%, 43.6% and 85.0%.
   * - DR-8
     - A pillar reset in mid-sweep leaves staging reads and builder
       acknowledgements queued in sys, and they reach the next sweep. A conv
       reset leaves the packetizer sending the next sweep under the old
       header.
     - high
     - Per-port epochs drop old requests and returns, crossings reset from
       both sides, slots of aborted sweeps are released, and the packetizer
       ends a cut sweep with an abort trailer.
     - ``reset_rx_highway``, ``reset_pillar_surround``,
       ``reset_conv_highway``, ``reset_sys_surround``, and an access in the
       first cycle after a reset in the unit testbenches of staging, the
       SDRAM controller, the register bus, the encoder and conv
     - ``reset_rx_highway``, ``reset_pillar_surround``,
       ``reset_conv_highway`` and ``reset_sys_surround`` passed bit-exact,
       and the five unit testbenches passed, in the release CI run. A reset
       of conv while a closed sweep waits in the handshake from the encoder
       to conv no longer loses that sweep, because the handshake keeps an
       untaken word through a destination reset.
       ``reset_conv_queued_surround``, which failed before the fix, passed
       in the release CI run.
   * - DR-9
     - A sys reset loses the controller's queues while conv and the builders
       wait for returns, and output stops for good.
     - high
     - A sys reset resets every domain and aborts every sweep in flight.
     - ``reset_sys_surround``
     - ``reset_sys_surround`` and ``reset_sys_sending_surround`` passed
       bit-exact in the release CI run. A sweep that is being sent when sys
       is reset gets no trailer. The frame on the wire ends with a bad FCS,
       and the next header carries sequence 0 and the restart flag, which
       ``reset_sys_sending_surround`` checks.
   * - DR-10
     - Setting the conv reset, writing conv weights and clearing the reset
       hangs the register bus, because the bridge waits for a domain in
       reset.
     - medium
     - An access into a domain in reset completes at once with status 2.
     - ``conv_reset_weights_surround``, register bus unit testbench
     - ``conv_reset_weights_surround`` and the register bus unit testbench
       passed in the release CI run.
   * - DR-11
     - Head 1 is silent for 2.4 ms, is declared lost and resumes the same
       sweep. Whether its later packets are built depends on drain timing.
     - medium
     - A lost head's sweep is frozen, and its later packets are discarded
       and counted.
     - ``silence_resume_surround``
     - ``silence_resume_surround`` passed bit-exact in the release CI
       run.
   * - DR-12
     - Input rows 0 to 9 are empty and row 10 is not. Output row 4 is
       skipped, so row 9 is never loaded and output row 5 uses line-buffer
       data of the previous sweep.
     - medium
     - Every input row marked empty is held as zero in the line buffers,
       including the rows of skipped output rows.
     - ``empty_rows_highway``, ``empty_rows_surround`` (two sweeps), conv
       unit testbench
     - ``empty_rows_highway`` and ``empty_rows_surround`` passed
       bit-exact, and the conv unit testbench passed for each variant, in
       the release CI run.
   * - PR-1
     - Drift unpairs the heads, and head 0's next sweep starts while the
       encoder still reads head 0's pillars of the previous sweep. The
       builder overwrites them.
     - high
     - Each head has two buffer sets that alternate on its own sweeps, and a
       builder starts a head sweep only in a set that the encoder has
       released.
     - ``drift_join_highway``, builder and encoder unit testbenches
     - ``drift_join_highway`` and the builder and encoder unit testbenches
       passed in the release CI run.
   * - PR-2
     - Two heads 200 ppm slow run in antiphase. The second head's sweep
       starts 50.01 ms after the first head's open, outside a 50 ms window,
       so they never pair.
     - high
     - The join window is 51 ms, longer than half the slowest head period.
     - ``antiphase_surround``
     - ``antiphase_surround`` passed bit-exact in the release CI
       run.
   * - PR-3
     - A head is lost before its partner's sweep starts. The system sweep
       closes at once, and the partner's sweep then goes out alone soon
       after.
     - medium
     - A system sweep with one head sweep closes only when its join window
       has expired or the other head is lost.
     - ``lost_before_join_surround``
     - ``lost_before_join_surround`` passed bit-exact in the release CI
       run.
   * - PR-4
     - Both heads are lost early in their next sweep, two closes come a few
       milliseconds apart, and the second sweep leaves after about 120 ms.
     - high
     - Short sweeps. Such a sweep is not encoded and its output is the
       bias-only row everywhere.
     - ``short_sweep_highway``
     - ``short_sweep_highway`` passed bit-exact in the release CI
       run.
   * - PR-5
     - After a pillar reset the cell maps keep entries of the aborted sweep,
       and the encoder joins pillars that no longer exist.
     - high
     - Maps are cleared after use, and cleared whole after a reset of pillar
       or sys before a builder uses them.
     - ``reset_pillar_surround``
     - ``reset_pillar_surround`` passed bit-exact in the release CI
       run.
   * - PR-6
     - Both heads have more than 8,192 cells. The dropped-pillar count then
       counts cells that both heads hold twice, or misses cells that no head
       could give an ID.
     - medium
     - Dropped pillars are the distinct cells holding an in-grid point of
       either head, from double-buffered cell bitmaps, less the pillars
       encoded.
     - ``pillar_limit_highway`` (outside CI), encoder unit testbench
     - ``pillar_limit_highway`` is outside CI. It passed bit-exact with
       1,081 checks on the release commit. Only head 0 passes 8,192 cells
       in it, and no dropped cell is held by both heads, so it shows the
       cells that no head could give an ID (208) but not a double count.
       The encoder unit
       testbench, with both heads at the limit, passed in the release CI
       run.
   * - PM-1
     - Port A writes an address, port B writes it, and port A reads it and
       gets B's data, which broke the rule that a read returns the data of
       every earlier write on its own port.
     - low
     - The rule now says a read is executed after every earlier write of its
       port. No two ports share an address without an acknowledgement in
       between, so the RTL did not change.
     - Port model (``make model``)
     - The port model passes with the order rule (``make model`` on the
       release commit), and with the epoch filter removed it finds a return
       of an old epoch reaching the client. There is no testbench case for
       the counterexample, because the SDRAM unit testbench keeps its ports
       on separate words.

Shell boundary and placement lock
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 18 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-13
     - Port 2's transmit mux formed its ready to the core in a LUT, and the
       packetizer drove valid, data and length from its queue's read
       multiplexer, so the pop looped through both units. In the fe8bc77
       run highway seed 2 missed sys at 118.9 MHz with the pop LUT 51 rows
       from the queue, and one mux output bit packed with core cells split
       the surround lock. The receive valid and last of ports 0 and 1 came
       from LUTs too.
     - high
     - Every boundary net is driven by a flip-flop or a block RAM output
       register. Ports 0 and 1 send their receive stream through an output
       skid, the mux takes the core's stream through an input skid with a
       registered ready, and the packetizer, staging, the builders and the
       encoder drive their port outputs from output skids.
     - Boundary check on every variant's merged netlist (``make
       shell-check``), highway seed 2 repeated on the new lock
     - The check passes on highway, surround and highway+ (761 boundary
       nets each), and its planted unregistered net is caught. Highway
       seed 2 on the release lock (``make full`` in a clean clone of the
       release commit) met every clock with sys at 145.4 MHz, and none of
       its sys endpoints is within 1 ns of its constraint.
   * - DR-14
     - Constants from the core reached shell flip-flops. The conv loader's
       tied-off write flag was a constant-D bit in port 4's request skid,
       the variant and grid size fed the sys ID registers, and
       ``conv_hard_request`` in the reset controller had a constant D. The
       packer ties constant-D flip-flops to one constant driver in an order
       that differs per variant.
     - high
     - No constant crosses the boundary. One-way SDRAM ports lose their
       other direction and write flag, and fixed address and length bits
       are set in the shell from per-port parameters. ID and GRID are
       answered by the core's register decoder through the pillar bridge.
       A flip-flop with a fixed D gets it from a LUT4 of its own.
     - ``flow/check_shell.py`` on the shell's netlist and every merged
       netlist, with planted constant-D and constant-net breaches;
       register bus bench (``identity-sys`` plant)
     - The check passes on the shell (26,442 cells) and on all three
       merged netlists, where 38 fixed bits land only on inputs that the
       shell leaves unused. Both plants are caught. The register bus bench
       passes 398 checks and fails 7 with ID and GRID answered in sys.
   * - DR-15
     - The first wording asked for no LUT on either side of the boundary.
       Read literally, valid, data and ready each get a plain register,
       the handshake becomes a loop of four registers, and a two-entry skid
       loses two words at the first back-pressure.
     - medium
     - Only the driving side must be a register. The receiving side keeps
       its skid buffer.
     - Unit benches of the SDRAM ports, the gigabit port and the transmit
       mux under back-pressure
     - In the release CI run the unit benches, the SDRAM, gigabit port and
       transmit mux benches among them, passed 705,244 checks, and all 27
       CI cases passed bit-exact with the skids in place. The transmit mux
       bench's planted skid fault is caught.
   * - DR-16
     - Kept timing copies shared one LUT (the register bus's reset-down and
       read-page copies, the controller's per-bank touch flags), and each
       LUT RAM output of port 2's transmit queue fed two registers, so the
       packer still chose which flip-flop kept DI, differently per variant.
       Writing the expression once per copy does not help, since Yosys
       merges equal logic.
     - medium
     - ``flow/shell_netlist.py`` runs after synthesis and gives every LUT
       and LUT RAM output one flip-flop D load, by LUT4 copies and LUT RAM
       copies written by the same port. A check fails on any LUT, LUT RAM
       or carry output with more than one flip-flop D load.
     - That check with its plant; the cluster check of all three variants
       against the lock; the SDRAM controller alone
     - On the release shell the pass adds 689 LUT4 copies, 58 LUT RAM
       copies and 102 fixed-D LUT4 cells. The check and its plant pass, and
       the lock binds 29,240 shell cells with 0 released and 0 split in
       highway, surround and highway+. The SDRAM controller alone still
       misses 166 MHz (README, known issues).
   * - DR-17
     - The shell's netlist is built from rtl/common as well as rtl/shell,
       and the core uses the same crossing modules, so a library fix made
       for the core changes shell cells after the freeze. Tool versions
       change cell names and packing too.
     - medium
     - A shell release freezes rtl/shell, rtl/common, the shell's synthesis
       script, the netlist pass, the lock and the pin and clock
       constraints, records the hash of the shell's netlist and the tool
       versions, and the locked flow stops when the check fails.
     - ``flow/shell_release.py --check`` in CI, its changed-netlist plant,
       the release run
     - Release 1.3 records netlist 24655f78eacbc7d6 and 36 files. The check
       passes in CI and in the release run, and the planted changed
       netlist is caught. The shell's netlist had the same hash in three
       checkouts at different paths.
