# First locked run (commit e624282)

This was the first full-size run with the shell lock, and no run met every clock. Release 1.0 is in
`runs/release-1.0.md`.

`make full` in a fresh clone of commit e624282 with an empty `build/` (`PNR_JOBS=8 PNR_THREADS=2`): synthesis
of the shell and both variants, the hold self-test, highway and surround on seeds 1 to 4 with the shell lock,
then the report, crossing, I/O and shell checks and ecppack for every run that met timing. The lock in
`constraints/shell_placement.json` was taken from the unlocked highway seed 1 placement of the same netlist
(`flow/shell_lock.py --extract`). Because no locked surround run placed and routed, surround was then run on
the same four seeds without the lock (`flow/build.py pnr --no-lock --variant surround`), and the same checks
were run on those logs by hand. The machine also ran the rate simulations and a clean-clone CI, so the run
times are long.

## Results

Frequencies in MHz against 125 (sys and the three receive clocks), 70 (pillar) and 90 (conv).

| Variant | Seed | Lock | sys | pillar | conv | rx0 | rx1 | rx2 | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|---|---|---|---|
| highway | 1 | yes | 100.9 | **81.1** | **92.8** | 104.6 | **141.7** | **144.8** | met | 12 of 12 | 90 of 90 |
| highway | 2 | yes | not routed: router2 overuse at 2,267 and rising at iteration 41, stopped | | | | | | | | |
| highway | 3 | yes | not routed: overuse fell to 294 at iteration 31, then rose to 1,690 by 75, stopped | | | | | | | | |
| highway | 4 | yes | 94.5 | **76.4** | **90.5** | 119.5 | **145.3** | **128.6** | met | 12 of 12 | 90 of 90 |
| surround | 1 | yes | not routed: `Failed to route arc 2.0 of net 'shell_inst.port2.tq_data[27]'` (a locked LUT RAM output to a locked flip-flop's DI) | | | | | | | | |
| surround | 2 | yes | aborted in placement: `Assertion failure: slot == nullptr` (arch.h:585) | | | | | | | | |
| surround | 3 | yes | not routed: the same arc as seed 1 | | | | | | | | |
| surround | 4 | yes | aborted in placement, as seed 2 | | | | | | | | |
| surround | 1 | no | 106.4 | **72.2** | 87.4 | 115.4 | **133.6** | **125.1** | met | 12 of 12 | 90 of 90 |
| surround | 2 | no | not routed: overuse about 1,700 from iteration 24 to 30, stopped | | | | | | | | |
| surround | 3 | no | not routed: overuse about 1,550 from iteration 22 to 26, stopped | | | | | | | | |
| surround | 4 | no | **117.8** | 66.0 | 88.6 | **147.4** | **145.5** | **158.3** | met | 12 of 12 | 90 of 90 |

Bold figures meet their clock. Highway uses 52,275 LUT4 (nextpnr's count), 45,478 FF, 118 DP16KD and 124
MULT18X18D. "Hold met" means that no hold section was printed; the hold self-test of the same run
(`hold self-test: divided, 8 violations, worst -0.29 ns`) shows that nextpnr prints one when it finds a
violation. No run met every clock, so ecppack packed nothing:

    == 0 bitstreams: none
    release run: 19 checks failed: timing and utilization; ...

On highway, pillar and conv meet on the committed seed and on seed 4, and rx1 and rx2 meet on both. sys
(best 100.9 MHz) and rx0 (best 119.5 MHz) do not. On surround, which had to run without the lock, pillar meets
on seed 1 and sys and the receive clocks come closest on seed 4 (117.8 MHz), while conv stays at 87.4 to
88.6 MHz.

## Worst paths

| Run | Clock | Path | ns |
|---|---|---|---|
| highway 1 | sys | `staging_inst.desc0_crossing.wr_rst` (the staging unit's local reset copy) into the CE of the header register `sweep` | 9.91 |
| highway 4 | sys | the same reset into `sweep[5]` | 10.58 |
| highway 1, 4 | conv | `out.skip_bitmap.current` into the LSR of `out.from_bias` | 10.8, 11.1 |
| highway 1 | pillar | encoder `write_from_result` into `results_reserved` | 12.33 |
| highway 1 | rx0 | receive parser `at[23]` and `is_arp` into the CE of `peer_mac` | 9.56 |
| surround 1 | sys | staging `pillar_reset_sync.stable` into the LSR of `stale[0]` | 9.40 |
| surround 4 | sys | port 2 `rx_store.ring.rst` into the register bus's `length` CE | 8.49 |
| surround 1, 4 | conv | the row loader's `fifo_q_valid` and `issue_bitmap.current` into `write_slot` and `issue_row` | 11.3, 11.5 |
| surround 4 | pillar | encoder `sweep_bank` into `issue_py` | 15.15 |

Against the previous record (`runs/pnr-round1.md`: best sys 103.1, pillar 66.8, conv 92.8 MHz), grid
control's bitmap clear is gone from the pillar paths and pillar now meets on three runs. sys is limited by
resets that gate the staging unit's header registers and by the SDRAM and register-bus paths, each a
different few-LUT path with most of its delay in routing. rx0's worst path on highway seed 1 is the receive
parser's capture enable for `peer_mac` (`at[23]` and `is_arp` through three LUTs, 9.56 ns), whose flip-flops
the locked placement spreads over 17 rows beside the left edge.

## Shell lock

The lock bound 28,176 cells in every run (26,988 shell cells and 1,188 of the packer's carry cells) and left
132 shell cells to the placer because they share a cluster with core cells. On highway it placed and routed,
and the shell compare of highway seed 3 against the locked surround seed 3 placement found 2 of 26,988 locked
cells at other BELs (`write_fifo.rd_again`, a flip-flop with a constant input, and a skid-buffer flip-flop).
On surround no run completed. Two runs aborted in the static placer's refinement on a bound slot, and two
could not route a locked LUT RAM output to a locked flip-flop, although the same pair routes on highway. The
lock hook found no pair that the lock pulls apart in the surround netlist, so the cause lies in how the
placer fills the free sites of locked slices with core cells. We did not find it in this session.

## Tool notes

nextpnr moves a registered MULT18X18D to another of its DSP block's clock lines when two domains share a
block (the encoder's lane multipliers went from CLK0 to CLK2, with REG_*_CLK changed to match, in the routed
netlist of highway seed 1), but its timing analysis still clocks those registers from CLK0. Their paths then
appear as conv-to-pillar and pillar-to-conv crossings (at most 9.64 ns) instead of pillar paths. All of them
are shorter than the pillar period of 14.29 ns, so the pillar figures above stand.

## Not run or not checked

- Highway+ was not run.
- The two seeds per variant that did not converge give no timing figure.
- Surround has no locked run, so the shell is not placed cell for cell alike in both variants.
