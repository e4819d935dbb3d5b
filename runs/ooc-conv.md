# Convolution alone, out of context

Command: `flow/ooc.py conv --clock conv_clk=120 --clock pillar_clk=93` (seed 1 unless noted), which runs
`synth_ecp5 -nowidelut` and nextpnr-ecp5 0.11 `--out-of-context --placer static --router router2` on the
LFE5U-85F, CABGA554, speed grade 7. The unit is the highway variant (VARIANT 0). The target is 120 MHz, a
third above the conv clock.

## Cause

Before the changes the unit reached 107.4 MHz. Its worst path loaded the sequencer's 256-bit skip bitmap
from a decode of the state and start, and the same start flop loaded about 2,000 bitmap bits in the loader,
sequencer and output stage:

    routing  2.59  4.03 Net seq.block_ready_LUT4_C_1_D[2] (73,45) -> (102,63)
    routing  4.74  8.98 Net out.skip_shift_LUT4_D_Z_LUT4_C_D[2] (102,63) -> (109,65)
    setup    0.00  9.31 Source seq.skip_left_TRELLIS_FF_Q_204.DI
    1.08 ns logic, 8.23 ns routing

The full-chip runs had also named the weight fan-out to the 64 multipliers, port 4's read-valid and
request-ready reaching the loader combinationally, and the 5.05 ns clock-to-out of block RAM that Yosys maps
without its output register.

## Fix

Every block RAM read in the convolution now goes through a DP16KD instance with `REGMODE "OUTREG"`
(`conv_ram`), at the same two-cycle latency. The weight broadcast gained a registered level of two kept
copies, paid for by addressing the weight RAM one step earlier. The loader registers port 4's read data, and
port 4's ready only clears the request flop. Each row bitmap (`conv_bitmap`) gets its load and shift through
one flop copy per 64 bits. The edge-column memory is split per row slot, and the sequencer's loop-end and
last-row tests are registered a cycle ahead. Each step came from the worst path of the run before it, and
the placement moves a lot from one netlist to the next, so runs 3 and 4 fell back before run 5 recovered.

| Run | RTL | conv_clk, MHz | pillar_clk, MHz | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| 1, before | 9605122 | 107.4 | 178.6 | 11,737 | 13,683 | 44 | 66 |
| 2 | working tree before d275098 (36-bit FIFO) | 122.4 | 145.3 | 10,514 | 12,504 | 44 | 66 |
| 3 | 5a3d7a4 | 120.3 | 133.4 | 10,506 | 12,506 | 45 | 66 |
| 4 | 5a3d7a4 with the edge memory split | 108.1 | 102.2 | 10,518 | 12,541 | 45 | 66 |
| 5 | 842fa2e | 113.5 | 133.4 | 10,535 | 12,588 | 45 | 66 |
| 6 | b6fcdea | 122.1 | 131.0 | 10,541 | 12,589 | 45 | 66 |
| 7 | b6fcdea, seed 2 | 114.3 | 119.8 | 10,541 | 12,589 | 45 | 66 |
| 8 | 9365d98 | 110.2 | 159.1 | 10,591 | 12,619 | 45 | 66 |
| 9 | 9365d98, seed 2 | 131.2 | 142.2 | 10,591 | 12,619 | 45 | 66 |

Run 4 failed on the start flop that loaded the skip bitmap (8.46 ns of routing), which led to
`conv_bitmap`. Run 5 failed on the sequencer's pick state (8.81 ns). The worst path of run 6 runs from the
loader's FIFO output through the end-of-row test into the shift copies of its write bitmap (8.19 ns, 6.69 ns
of it routing). Seed 2 of the same netlist missed on the register readback of the parameter tables, from
their index through the distributed RAMs and the choice of table in one cycle (8.75 ns, 4.84 ns on the
index), so the read and the choice now take a cycle each. With that change seed 2 reached 131.2 MHz, but
seed 1 fell to 110.2 MHz on the loader's request issue, from the first bit of its issue bitmap through the
row-end test to the bitmap's shift copies (9.07 ns, 7.57 ns of it routing between bits placed up to 37
columns apart). The extra DP16KD is the loader's FIFO, now two 1,024 x 16 RAMs instead of one in the 36-bit
mode, whose output-register enables we could not confirm.

## Open

The target is met on four of the nine runs and on one of the two seeds of the last netlist, so it is not
yet met reliably. The remaining worst paths are control decisions that read the first bit of a wide row
bitmap and drive that bitmap's shift copies in the same cycle. We think the bitmap bits are placed near
the handshake register that loads them, which would spread them across the die. Shifting a cycle later, with one
more wait cycle per row in the loader, is the next step and has not been tried.

The full chip was not placed and routed again, so the conv figure there (73 to 79 MHz) is still open.
Only the highway variant was run alone. The output-register timing is nextpnr's model of the cell. The
netlist smoke test, which now needs the output registers of the netlist RAM model, was not run.

## Registered multipliers, late loader shift and grid control's release

The full-chip runs of 735ec78 named three paths in these units. In conv, on both variants (12.3 to
13.2 ns), the lane's `data_hold` flop fed a MULT18X18D whose 3.5 ns product went straight to the
`product` flop, and the placer put operand flops up to 40 rows from their multiplier. In pillar
(highway, seed 1, 17.6 ns) the drain test of grid control's clearing engine reached the clear of
the row bitmap `rows[0]` through `maps_pending` and `conv_seen`, ending in 5.5 ns of routing to
the LSR of 544 flops spread across the die. Grid control alone showed the same path:

    clk-to-q  0.46  0.46 Source writes_issued_TRELLIS_FF_Q_1.Q
    routing  4.03 11.43 Net clear_buffer_LUT4_B_Z (62,52) -> (76,50)
    setup    0.36 11.79 Source rows[1]_TRELLIS_FF_Q_366.LSR

Each lane now instantiates its MULT18X18D with the A, B and output registers on CLK0, at the
same two-cycle latency. We first checked on a small design that nextpnr 0.11 times these modes.
With the output register the product leaves the cell 0.66 ns after the clock, with only the input
registers it leaves after 3.45 ns, and an operand needs 0.06 ns of setup at the cell. The multiply
between the cell's own registers is not a path that nextpnr reports, so these runs do not check
it. The netlist model of the cell now covers these registers, and the conv testbench compares
the instance with the behavioural multiply over 20,000 random cycles. That check failed as
expected on a copy with the weight's sign extension removed and on one without the output
register.

Grid control registers its drain test (`drained`), which cannot turn false again while it
drains, and goes through a release state in which the buffer goes free and its bitmap is
zeroed. The zeroing comes from eight kept strobe flops per buffer, set the cycle before. The
grid control testbench failed on a copy that skips one strobe group. The loader's issue and
write bitmaps shift from a registered request two cycles after a row ends, and the loader
waits both cycles out.

| Run | RTL | Seed | conv_clk, MHz | pillar_clk, MHz | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| 8, before | 9365d98 (same conv RTL as 735ec78) | 1 | 110.2 | 159.1 | 10,591 | 12,619 | 45 | 66 |
| 9, before | 9365d98 | 2 | 131.2 | 142.2 | 10,591 | 12,619 | 45 | 66 |
| 10 | c628cbc | 1 | 131.7 | 112.4 | 10,583 | 10,519 | 45 | 66 |
| 11 | c628cbc | 2 | 137.8 | 174.2 | 10,583 | 10,519 | 45 | 66 |

The flops fall by about 2,100 because the lanes' operand and product registers moved into the
multipliers. The worst conv path of run 10 runs from the loader's write byte counter to its
slot registers (7.59 ns, 6.09 ns of it routing), and that of run 11 from the issue bitmap's
first bit through the issue test to the FIFO reservation count (7.26 ns). The worst pillar path
of run 10 is the enable of the sweep handshake's 1,058-bit held register (8.90 ns, 8.02 ns of
it routing).

Grid control alone (`flow/ooc.py grid_ctrl --clock clk=93`, seed 1, highway):

| RTL | clk, MHz | LUT4 | FF |
|---|---|---|---|
| 735ec78, before | 84.8 | 3,046 | 1,285 |
| c628cbc | 108.6 | 4,101 | 1,289 |

The worst path is now the scan's 32-row window mux (9.21 ns, 7.71 ns of it routing). The LUTs
grow by 1,055, about one for each of the 1,088 bitmap bits. We have not looked into why.

The conv testbench (45 checks per variant, highway and surround), the grid control testbench
(21 checks over three variants), `make lint`, and the top-level cases sparse_highway,
empty_rows_surround, reset_pillar_taken_highway and reset_conv_queued_surround pass. The
surround variant and the grown highway grid were not run alone.

## Full chip before these changes

The unlocked full-chip runs of 735ec78 finished after the changes above were made. They confirm
grid control's drain test as the pillar limit on every run that finished, and show three more
conv paths that the changes above do not cover.

| Variant, seed | conv_clk, MHz | Worst conv path | pillar_clk, MHz | Worst pillar path |
|---|---|---|---|---|
| highway 1 | 92.8 | `settle_count` to the issue bitmap's load copies, 10.78 ns | 52.5 | `writes_acked` to `rows[1]` LSR, 19.06 ns |
| highway 2 | 71.1 | requantizer `high_3` through an unregistered MULT18X18D, 14.06 ns | 59.6 | `writes_acked` to `rows[1]` LSR, 16.77 ns |
| highway 4 | 75.9 | loader `fifo_q_valid` to `write_slot` LSR, 13.18 ns | 62.5 | `words_left` to `rows[0]` LSR, 16.01 ns |
| surround 1 | 76.0 | issue bitmap's first bit to its shift copies, 13.16 ns | 54.9 | `writes_acked` to `state[0]` LSR, 18.21 ns |
| surround 2 | 82.0 | issue bitmap's first bit to its shift copies, 12.19 ns | 55.5 | port 5 `ack_pulse` to `rows[1]` LSR, 18.02 ns |
| surround 4 | 82.8 | loader `fifo_q_valid` to `issue_row_addr` LSR, 12.07 ns | 66.8 | `writes_issued` to `state[0]` LSR, 14.98 ns |

The requantizer's two multipliers have the lanes' old form, with the cell placed 60 rows from
its operand and product flops (4.73 ns and 5.37 ns of routing around 3.50 ns in the cell), so
the same use of the cell's registers is the next step there. The sweep's `settled` test reaches
the bitmaps' load copies through 7.14 ns of routing and needs the same treatment as the shift.
The loader's `fifo_q_valid` paths end on synchronous resets of its row registers and were not
looked into.

## Full chip after these changes

We ran highway, seed 1, without the shell lock on c628cbc (`place_and_route("highway", 1,
lock=False)` of `flow/build.py`, the flow of the runs above). nextpnr finished normally, but its
Python wrapper was stopped afterwards, so the run left no exit code file.

| Clock | 735ec78, MHz | c628cbc, MHz | Target, MHz |
|---|---|---|---|
| sys_clk | 103.1 | 103.7 | 125 |
| pillar_clk | 52.5 | 54.2 | 70 |
| conv_clk | 92.8 | 87.7 | 90 |
| rgmii0_rxc | 100.9 | 114.3 | 125 |

Grid control no longer sets the pillar limit. The worst pillar path now runs from the
encoder's finished-sweep counts through its dropped-pillar limit into the sweep handshake's
held register in conv (18.45 ns, 14.47 ns of it routing), so the encoder's header word needs a
register before the crossing. The worst conv path runs from the loader's `write_in_row`
through the FIFO pop and the write side's slot test to a synchronous reset of the issue side's
`issue_row_addr` (11.40 ns, 8.92 ns of it routing), where synthesis shares logic between the
two sides. Neither is fixed. Only this one variant and seed was run, so conv's drop from 92.8
to 87.7 MHz may be placement noise as much as a cause in the RTL.

## Row bitmaps' current bit and the loader's row advance

The first locked runs on commit e624282 (`runs/first-locked-run.md`) missed conv_clk on surround (87.4 and 88.6 MHz) and met it on highway (92.8 and
90.5 MHz). The failing-endpoint lists of those runs, produced by `flow/paths.py` from the routed databases,
name seven conv endpoints on surround seed 1 and two on seed 4, and all of them are in the row loader:

    count       WNS        TNS depth  source -> sink port
        3    -0.336     -0.646     8  loader.fifo_q_valid -> loader.write_slot LSR
        4    -0.155     -0.620     8  loader.fifo_q_valid -> loader.write_base LSR
        1    -0.181     -0.181     7  loader.issue_bitmap.current -> loader.issue_row CE
        1    -0.114     -0.114     7  loader.issue_bitmap.current -> loader.issue_count LSR

On highway, where conv meets, the worst path has the same form in the output stage. It runs from the first
bit of the skip bitmap to a synchronous reset of `from_bias` (10.78 and 11.06 ns, with 5.17 ns and 5.61 ns
on the first net alone, from (70,27) to (39,92) on seed 1). On surround seed 4 the issue bitmap's first bit had 4.64 ns
of routing before the first LUT. The wide bitmap register is placed where its load data arrives, so its
first bit ends up far from the decision that reads it. The write side's path runs from `fifo_q_valid`
through the FIFO pop and the row-end test into the enables of the row registers (8.97 ns of routing in
11.45 ns).

### Fix

Each `conv_bitmap` now gives its current bit through a flop of its own, which the placer can put next to
the user. The bit shows a new row one cycle later, and every user waits for that cycle: the sequencer's
pick state and the output stage's row state two cycles after a shift, the loader three cycles after a row
ends and one after a take. The loader's row number, slot, slot base and SDRAM row address advance from the
registered row end (`issue_shift`, `write_shift`) while the loader waits, and the request address follows
the row and count whenever no request is pending. The row-end tests then only feed a few flops, and no wide
enable or reset depends on them. The conv take no longer starts from a compare on the post-reset settle
count, which now ends in a `settled` flop. The loader spends two more cycles per input row and the sequencer
and output stage one more per output row, a few hundred cycles in a sweep of 400,000 or more.

The conv testbench (45 checks on each of highway and surround) passes with the same sweep results. It
failed on two copies of the new RTL: one in which the issue side does not wait for the current bit (the
first sweep stalls after 1,280 words, later sweeps are never taken) and one in which the sequencer does not
(768 words of the first sweep differ). The first copy hung the testbench at the second take, so the
testbench now fails a sweep that is not taken within 2,000,000 cycles.

`flow/ooc.py conv --clock conv_clk=120 --clock pillar_clk=93 --param VARIANT=N --seed S`, before (the
release RTL, e624282) and after (de55f0c):

| Variant | Seed | conv_clk before, MHz | conv_clk after, MHz | pillar_clk after, MHz | LUT4 after | FF after |
|---|---|---|---|---|---|---|
| highway | 1 | 128.9 | 136.7 | 177.9 | 10,597 | 10,528 |
| highway | 2 | 135.6 | 128.6 | 124.3 | 10,597 | 10,528 |
| surround | 1 | 139.7 | 140.3 | 148.8 | 9,936 | 9,752 |
| surround | 2 | 128.7 | 131.3 | 108.6 | 9,936 | 9,752 |

The unit met 120 MHz alone before the change as well, and the figures move by up to 7 MHz either way
between netlists and seeds. These runs only show that the unit still meets its target alone, not that the
full-chip paths are gone. On 37c63f1, without the `settled` flop, surround
reached 127.1 and 136.0 MHz on seeds 1 and 2. The change adds 9 or 10 LUT4 and 9 flops. The worst conv paths
after it are the requantizer's unregistered MULT18X18D (7.13 ns, 3.50 ns in the cell, surround seed 1)
and the readback of the parameter tables (7.31 to 7.77 ns, up to 6.53 ns of routing), none of them in the
loader, the sequencer or the output stage.

The top-level cases reset_conv_queued_surround (1,663 checks), sparse_highway (1,084 checks) and
empty_rows_surround (1,659 checks) pass on de55f0c, and `make lint` is clean.

### Full chip, not finished

We started surround, seed 1, without the shell lock on de55f0c (`flow/build.py pnr --no-lock --variant
surround --seed 1`, `PNR_THREADS=2`), as surround was run in the first locked run. Placement finished with an estimate of
83.8 MHz for conv_clk, where that run's surround seed 1 estimated 80.3 MHz at the same point. The
router did not settle. Overuse stayed between 4,100 and 4,600 wires from iteration 12 to 21, where the
first locked run was at 1,486 by iteration 13 and routed after 87, so we stopped it. It gives no timing
figure, and the placement estimate does not show that the loader paths are gone. Conv on surround at
90 MHz is still open, and the next step is a routed surround run on another seed.
