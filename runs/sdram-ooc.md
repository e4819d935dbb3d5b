# SDRAM controller alone

The controller with its six port adapters, placed and routed out of context with sys a third above its
125 MHz, the pillar ports a third above 70 MHz and the convolution port a third above 90 MHz:

    flow/ooc.py sdram_ctrl --clock sys_clk=166 --clock p0_clk=166 --clock p1_clk=93 --clock p2_clk=93 \
        --clock p3_clk=93 --clock p5_clk=93 --clock p4_clk=120 --param IO_CELLS=0 --seed N

The first attempt without `IO_CELLS=0` stopped in packing (`Failed to pack flipflop 'out_reg[9].out_ff' with
'syn_useioff' set into IOLOGIC`), because nextpnr places I/O registers only beside a pad. With the parameter
the pin registers and the clock output cell become fabric flip-flops, so the pin side is not timed here. Its
budget is the one in the interface document's SDRAM section. Sizes below come from
`synth_ecp5 -nowidelut -noflatten` and `stat` on the same files, counting a carry cell as two LUT4 and a
16x4 LUT RAM as six, as nextpnr does.

## Before

The controller as it stood (commit 9605122 plus the `IO_CELLS` option) reached 115.1 MHz on sys. Its worst
path ran from the column-issue flip-flop through a port's word check, which itself depended on that issue,
back into the column decision and the stall counter:

    clk-to-q  0.46  0.46 Source go_TRELLIS_FF_Q.Q
    routing   2.01  5.10 Net port[1].adapter.room_ok_LUT4_C_Z[2] (65,67) -> (83,66)
    setup     0.36  8.69 Source cur_stall_TRELLIS_FF_Q.LSR
    2.27 ns logic, 6.41 ns routing

About 420 endpoints had negative slack. Behind the first path came the bank timers compared inside the
precharge and activate decision, the pick's rotate, encode and decode, the eligibility adders, and the one
`go` flip-flop that every port's issue hung off.

## Changes

Every fix keeps the decision a cycle ahead of the command and reads only registers where it can.

* Each port registers one word-ready flag, which asks for two words in hand unless the request has one left,
  so the column decision no longer depends on its own issue.
* Each bank keeps registered flags that its activate and precharge timers will be out next cycle, and a
  precharge or activate is never chosen right after another, which drops the busy-bank check.
* Slot kill flags, the run flag and a per-port issue flag are registered, and the pick is one-hot from
  registered candidate sets.
* The precharge or activate fields are chosen before their registers, and the read-room check compares
  registered counts against a length-plus-slack register.
* Returns pass a register in the port before the read FIFO, and the write FIFOs of ports 1 to 3 went from
  32 to 16 words, which halves the fanout of their read address.
* Write words pass a register between the crossing and the prefetch buffer, so the crossing's pop logic no
  longer reaches the buffer's write enable.

The client side of every channel got a two-entry skid buffer, and ports 0, 4 and 5 lost the direction their
client never uses. The sdram bench passed every check after each step (37 at the end), and its efficiency
figures moved by under a point (row-heavy mix 82.4% before, 82.0% after).

## Results

| Run | sys | p0 | p1 | p2 | p3 | p4 | p5 | Endpoints below zero |
|---|---|---|---|---|---|---|---|---|
| before, seed 1 | 115.1 | 162.3 | 161.7 | 173.6 | 167.2 | 167.1 | 168.7 | about 420 |
| before, seed 2 | 111.6 | 152.1 | 132.8 | 185.8 | 161.0 | 173.0 | 176.7 | about 320 |
| 293e56f, seed 1 | 137.0 | 174.6 | 150.9 | 155.9 | 142.5 | 152.3 | 202.7 | about 70 |
| 293e56f, seed 2 | 137.5 | 194.7 | 147.2 | 147.5 | 149.4 | 147.4 | 196.4 | about 140 |
| after, seed 1 | 144.5 | 200.0 | 139.3 | 141.9 | 141.2 | 149.3 | 215.6 | about 45 |
| after, seed 2 | 130.6 | 188.3 | 149.7 | 147.6 | 140.4 | 143.3 | 194.9 | about 20 |

Frequencies in MHz against 166 (sys, p0), 93 (p1, p2, p3, p5) and 120 (p4). The endpoint counts are read off
nextpnr's slack histogram and are rough. The "after" runs are of commit 2c28113. On 293e56f the seed 2
worst path ran from a crossing FIFO's reset synchronizer through the prefetch push into the prefetch RAM's
write enable, two LUT levels with 6.1 ns of routing, which the last change removed. The worst paths after it
are a port's row status (seed 1, 1.7 ns of logic and 5.2 ns of routing from the refresh command flag through
the bank-touched flags) and a registered row compare (seed 2, one 4.2 ns net from a bank's row register).

| Part | LUT4 before | LUT4 after | FF before | FF after |
|---|---|---|---|---|
| Crossing FIFOs (cdc_fifo) | 2,126 | 1,488 | 1,884 | 1,560 |
| Port adapters (sdram_port) | 1,728 | 1,769 | 921 | 1,300 |
| Scheduler and sequencer (sdram_ctrl) | 1,215 | 1,237 | 612 | 611 |
| Skid buffers (sdram_skid) | | 567 | | 1,029 |
| Synchronizers | | | 306 | 254 |
| Total | 5,069 | 5,061 | 3,723 | 4,754 |

The LUT RAMs of the crossing FIFOs and the write prefetch buffers take 708 of the 5,061, the carry chains of
the counters, credit checks and pointer compares 1,102, and the 24 registered row compares (six ports by four
banks) an estimated 200 of the scheduler's share. Registering every channel first raised the total from 5,069
to 5,802 (commit 87f2b5c). The unused directions of ports 0, 4 and 5, with their crossings, skid buffers and
credit logic, were the one clear waste, and leaving them out brought it to 4,987 (commit 1f01e0a). The
write-word register and its room counter at 2c28113 added 92 back.

The top-level cases sparse_highway, commit_race_highway and reset_sys_surround pass on the RTL of 293e56f
and again on 2c28113 (`scripts/run_cases.py --no-make --jobs 2`, binaries built with two build jobs), with
2,110, 3,186 and 862 checks and no failure each time.

## Open

sys does not reach 166 MHz on either seed (144.5 and 130.6 MHz). Besides the two paths above, the
precharge and activate decision (slot status selected by one-hot, then the timer flags, then the choice of
fields, five levels with 5.8 ns of routing on 293e56f) and the crossing FIFOs' own push and pop logic behind
a widely loaded reset synchronizer are near the limit. Between two nearly identical netlists on one seed the
figure moved from 145.0 to 119.2 MHz, so a single run says little below about 10%. The next step would be
per-slot row status registered ahead of the decision instead of per-port status selected in it. Neither the
full chip nor the pin-side timing was run here.

# Second round: reset copies, row compare, pick

The full chip showed a different worst sys path than the unit alone. On surround seed 1 of the first merged
netlist, sys ran from the controller's one copy of the sys reset into port 2's read FIFO `full` flag, 9.2 ns
with 7.7 ns of routing. Yosys had named that flip-flop after port 0's synchronizer input, but the net was
`sdram_sys_rst`, which reached every register of the scheduler, the six adapters and their FIFOs from (80,16):

    clk-to-q  0.46  0.46 Source shell_inst.sdram_ctrl.port[0].adapter.sys_rst_crossing.d_TRELLIS_FF_Q.Q
    routing   5.71  6.17 Net shell_inst.sdram_sys_rst (80,16) -> (105,83)
    setup     0.00  9.22 Source shell_inst.sdram_ctrl.port[2].adapter.read_path.read_fifo.full_TRELLIS_FF_Q.DI

## Changes

* The scheduler and the sys side of each adapter take their own two-stage copy of `sys_rst`. All copies
  have the same latency, so nothing changes in the order of events.
* The row compare of every port against every bank is registered as seven two-bit compares, one LUT
  each, and combined after the register. The status is still exactly one cycle old. Before, the 13-bit
  compare was four LUTs behind a bank row net that reaches all six ports (seed 1 below, 4.0 ns on the
  first net).
* The pick takes the chosen bank one-hot from the ports, and the choice that steers the head fields is
  kept in three copies.
* Port 5 makes its zero words in sys, and each DQ pad has its own enable register (see the
  microarchitecture document). Port 5 lost its write FIFO and prefetch buffer with that.

The sdram bench gives the same efficiency figures to the cycle after each step (row-heavy mix 82.1%),
and 40 checks pass. It now also checks that the clear port alone writes in at least 80% of the cycles
(94.4% measured, 50.2% with the old crossing, which fails the check). Each new check was seen to fail on
a planted copy of the RTL:

| Planted fault | Checks that failed |
|---|---|
| port 5 writes ones instead of zeros | port 5 read data (memory holds 00000001) |
| port 5 built with its old write crossing | clear port alone writes in 50.2% of busy cycles |
| pad 5's enable register held off | DQ output enables switch together, read data of ports 0 to 3 |
| ports deliver the wrong bank one-hot | bank flags in step, SDRAM model timing and protocol |

## Results

Same command as above. The first row is the sys reset copies and the new clear port alone (a974a49),
the second adds the row compare, and the last is 1edc4f5.

| Run | sys | p0 | p1 | p2 | p3 | p4 | p5 | TRELLIS_FF | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|---|
| a974a49, seed 1 | 129.0 | 192.4 | 145.5 | 148.2 | 147.4 | 152.3 | 206.2 | 4,556 | 5,342 |
| row compare, seed 1 | 140.2 | 172.7 | 148.8 | 142.5 | 149.3 | 153.0 | 213.1 | 4,700 | 5,322 |
| row compare, seed 2 | 139.1 | 198.8 | 149.3 | 151.4 | 144.9 | 150.3 | 212.8 | 4,700 | 5,322 |
| 1edc4f5, seed 1 | 131.9 | 219.7 | 135.0 | 148.8 | 151.3 | 154.6 | 203.3 | 4,748 | 5,356 |
| 1edc4f5, seed 2 | 143.1 | 203.9 | 142.4 | 127.1 | 149.0 | 149.6 | 198.8 | 4,748 | 5,356 |

The counts are nextpnr's. On 1edc4f5 the worst seed 1 path is the row status after the register, the
pair results selected by the head's bank, four LUTs with 6.3 ns of routing from port 2's `head_bank`:

    clk-to-q  0.46  0.46 Source port[2].adapter.head_bank_TRELLIS_FF_Q.Q
    routing   2.62  3.08 Net head_bank[4] (52,29) -> (52,25)
    setup     0.00  7.58 Source col_ready_TRELLIS_FF_Q_2.DI
    1.29 ns logic, 6.29 ns routing

On seed 2 it is the precharge and activate decision, from the stall counter through the slot's free
flag and the wish of either slot into `prep_bank`, five LUTs with 5.5 ns of routing.

## I/O check of the enables

Before, all 32 DQ enables came from one fabric flip-flop, and `flow/check_io.py` failed on each of them.
nextpnr 0.11 packs a register into a pad's tristate register only when it drives the pad's T input
directly. An inferred tristate gets an inverter between the two (from `$_TBUF_`'s enable to T), so the
packer stops with `Failed to pack flipflop ... with 'syn_useioff' set into IOLOGIC`. On a four-pad test
design, an OFS1P3BX per pad driving the T input of a BB instance was packed (`TSREG.REGSET` SET,
`TSREG.OUTREGMODE` FF) and `check_io` passed, while the same design with one fabric enable register failed
it on all four pads. On the highway netlist of 1edc4f5 (`flow/build.py synth --variant highway`, then
`nextpnr-ecp5 --pack-only --write`), `check_io` reports 90 RGMII and SDRAM pins, none without an I/O
register. That netlist was packed, not placed and routed.

## Top-level cases

sparse_highway, commit_race_highway and reset_sys_surround pass on a974a49 and again on 1edc4f5, with 1,084,
3,186 and 862 checks each time (`scripts/run_cases.py --no-make --jobs 2`, binaries built with two build jobs). sparse_highway now ends at
24.0 ms of simulated time instead of 33.2 ms, because the power-up clear is no longer paced by pillar.

## Open

sys reaches 131.9 and 143.1 MHz alone, against 166. Both worst paths are mostly routing. The row status
would need its bank select moved before the register, which costs a cycle of status age, and the
precharge and activate decision still reads the slot-free logic in the same cycle. Neither the full chip
nor the pin-side timing was run on these changes. The shell placement lock must be made again for this
netlist, because the shell's cells changed.

# Third round: status after the register, enables and reset loads

The worst sys paths of the controller as it stood (commit 5f34f3c) were the row status behind the
head's bank select and the precharge and activate fields behind the slot wish, on four seeds of the
command above:

    clk-to-q  0.46  0.46 Source port[2].adapter.head_bank_TRELLIS_FF_Q.Q
    setup     0.00  7.58 Source col_ready_TRELLIS_FF_Q_2.DI
    1.29 ns logic, 6.29 ns routing                                   (seed 1)
    clk-to-q  0.46  0.46 Source go_TRELLIS_FF_Q.Q
    setup     0.00  8.33 Source prep_row_TRELLIS_FF_Q_8.DI
    1.50 ns logic, 6.83 ns routing                                   (seed 4)

Both are mostly routing out of nets with many loads: `head_bank` reaches the pick and the status of
every bank, and the slot wish steered 20 flip-flops of precharge fields. Behind them came the reset and
kill in the enables of the slot and request fields, the one copy of `sys_rst` that each port's three
crossings shared, and the skid buffer's spare register enabled by the client's valid. The last two also
fail in the first locked full-size runs of e624282 (highway seed 4: port 0's `write_skid.spare_data` CE at -1.008 ns
behind the staging client's logic, and port 3's write crossing `read_word` at -0.484 ns from the port's
reset copy).

## Changes

Every change keeps the cycle behaviour at the ports. The sdram bench prints the same figures line for
line after each step (row-heavy mix 82.1%, clear port alone 94.4%), so no specification figure changes
and no change in SDRAM efficiency is expected in the full-length rates.

* The head's bank is folded into the top pair of the registered row compare, and the bank side of the
  status (open, column timer, not touched) is registered a cycle early from the same rule. The logic
  after the register reads only nearby flip-flops.
* The precharge or activate row and bank are selected from the asking slot after the register, and only
  the act flag and the bank one-hot are registered from the wish.
* The slot and request fields are out of reset and out of the kill, and they load whenever their slot
  is free. Only valid flags and counters see a reset.
* Write-to-bank, read-to-write, shared-bank, prefetch level and two-words-left flags are registered
  beside their counts, the bank timers take one-hot command strobes, the bank row has the activate
  alone as its enable, and the pick keeps its rotation as a registered mask.
* Each crossing FIFO's sys side takes its own `reset_local` copy (21 copies in all, same latency), the
  request pop reads its own copy of `next_valid`, and the slot kill flags read the client reset
  synchronizers only.
* The skid buffer's spare register follows the input while empty, so its enable is `~spare_valid`.

The bench gained checks that each new flag stays in step with what it stands for (44 checks). Each was
seen to fail on a planted copy of the RTL:

| Planted fault | Checks that failed |
|---|---|
| bank column flag without the touched term | scheduler flags in step |
| shared-bank flag from the other banks | scheduler flags in step, SDRAM model timing and protocol |
| two-words-left flag from `head_len <= 2` | head length flags in step |
| level-three flag from `prefetch_level >= 3` on a pop | head length flags in step, every drain check |
| activate row always from the next slot | scheduler flags in step, every drain and read-back check |
| read-to-write flag one cycle early | scheduler flags in step |
| precharge or activate chosen outside normal running | scheduler flags in step, SDRAM model timing and protocol, refresh interval |

## Results

Same command, seeds 1 to 4. The "before" rows are commit 5f34f3c, the "after" rows commit d63848d.

| Run | sys | p0 | p1 | p2 | p3 | p4 | p5 | TRELLIS_FF | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|---|
| before, seed 1 | 131.3 | 219.7 | 135.0 | 148.8 | 151.3 | 154.6 | 203.3 | 4,748 | 5,356 |
| before, seed 2 | 151.0 | 203.9 | 142.4 | 127.1 | 149.0 | 149.6 | 198.8 | 4,748 | 5,356 |
| before, seed 3 | 136.4 | 199.8 | 143.6 | 143.9 | 152.9 | 150.8 | 221.9 | 4,748 | 5,356 |
| before, seed 4 | 125.4 | 196.7 | 147.2 | 154.0 | 152.5 | 149.2 | 249.7 | 4,748 | 5,356 |
| after, seed 1 | 144.8 | 177.7 | 141.6 | 149.3 | 147.2 | 147.4 | 236.8 | 4,833 | 5,302 |
| after, seed 2 | 157.9 | 203.2 | 145.2 | 142.8 | 145.2 | 149.2 | 222.8 | 4,833 | 5,302 |
| after, seed 3 | 156.4 | 173.4 | 140.0 | 145.2 | 148.7 | 144.0 | 207.7 | 4,833 | 5,302 |
| after, seed 4 | 159.7 | 195.9 | 139.7 | 143.7 | 143.8 | 139.2 | 201.1 | 4,833 | 5,302 |

sys moves from 125.4 to 151.0 MHz (mean 136.0) to 144.8 to 159.7 MHz (mean 154.7). The port clocks
meet their targets on every run. Between steps, single seeds moved by up to 20 MHz on netlists that
differed in a few cells, so only the four-seed spread is worth quoting.

## Open

sys still misses 166 MHz on all four seeds. The worst paths left are of three kinds:

* Port 0's 512-word write crossing sits in a DP16KD without an output register, whose data leaves
  4.85 to 5.05 ns after the clock in nextpnr's model. The one net to `incoming_word` then has about
  1 ns left (seeds 2 and 4: 7.16 and 6.93 ns). Closing it needs the block RAM's output register and a
  cycle more in the crossing, or a smaller crossing in LUT RAM.
* The crossings' read side: a reset copy or `next_held` through the pop into the LUT RAM read address
  (seed 3, 6.83 ns with one 3.26 ns net), inside `cdc_fifo`.
* The precharge and activate decision, from `nxt_valid` through the free slot and the shared-bank flag
  into `prep_act` (seed 1, 6.57 ns, four LUTs with one 3.10 ns net).

As routed here, these paths would leave 0.8 to 1.4 ns at the full chip's 125 MHz. The full chip was not
placed and routed on these changes, and the pin-side timing was not run.

## Top-level cases and four-state run

On the RTL of d63848d, with binaries built with two build jobs and run with
`scripts/run_cases.py --no-make --jobs 1`, every case passed. The first three have the same check
counts as in the rounds above.

| Case | Checks | Result |
|---|---|---|
| sparse_highway | 1,084 | pass |
| commit_race_highway | 3,186 | pass |
| reset_sys_surround | 862 | pass |
| reset_rx_release_surround | 1,663 | pass |

`scripts/xcheck.py --variant 0` passed as well (no unknown level on any output pin after reset, 451 s of
Icarus time), so taking the request and slot fields out of reset left no pin unknown. Its planted copy
(`--plant`) failed on `sdram_we_n` as it must.

