# Pillar paths of the first locked run, encoder and grid control

The first locked full-size runs on commit e624282 (`runs/first-locked-run.md`) met the pillar clock on highway seeds 1 and 4 and on
surround seed 1, and missed it on surround seed 4 at 66.0 MHz. The failing-endpoint lists that `flow/paths.py`
wrote from those four routed databases hold five pillar endpoints, all in that one run:

    count       WNS        TNS depth  source -> sink port
        3    -0.868     -1.904     4  core_inst.encoder_inst.sweep_bank -> core_inst.encoder_inst.issue_py DI
        2    -0.074     -0.085     7  core_inst.encoder_inst.sweep_bank -> core_inst.encoder_inst.issue_px DI

The worst of them spends 12.83 ns on one net, `enc_data[512]`, which is `sweep_bank` itself on its way to conv's
hand-off register. The placer put the flop beside conv, and the lane issue's position adders on the far side of
the die. The worst pillar paths of the three runs that met were also in these two units, with less than 2 ns of
slack each: the encoder's `row_mark_row` into the enable of grid control's row bitmap (13.86 ns, surround seed 1),
the requantizer's `shift_q4` through the overflow OR chain (13.10 ns, highway seed 4), and `write_from_result`
through port 3's write handshake into `results_reserved` (12.33 ns, highway seed 1). Each path has mostly
routing in it (10.2 to 13.7 ns), from one register that fans out over a wide spread of logic.

## Changes

| Path | Change | Cycle effect |
|---|---|---|
| `sweep_bank` to `issue_px`, `issue_py` | The ROI corner of the sweep's bank is registered every cycle, and conv gets its own kept copy of the bank bit (`handoff_bank`). | None at the ports. The walk starts hundreds of cycles after the bank is taken. |
| `row_mark_row` to the row bitmaps | Grid control registers each mark as one strobe per buffer and 32 rows and one shared register of the row's low five bits. | A mark lands two cycles after `row_mark`, not one. The hand-off follows the last mark by far more. |
| `shift_q4` to `over_q5` | The overflow flag's four byte ORs and the coarse shift step are registered, and the bytes at or above the step are picked in the next stage. | None. |
| `write_from_result` to `results_reserved` | The credit returns from a register a cycle after the last scatter word. A two-word skid between the result FIFO and port 3's write data takes the port's ready away from the FIFO. | Timed unit case 691,891 cycles before, 691,894 after. |

## Units alone

`flow/ooc.py encoder --clock clk=93 --seed N --param VARIANT=V --files rtl/core/encoder*.v` and
`flow/ooc.py grid_ctrl --clock clk=93 --seed N --param VARIANT=V --files rtl/core/grid_ctrl.v` (Yosys
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--out-of-context`, static placer, router2). The "before" rows of
surround were run on the RTL of e624282 for this record, and those of highway seed 1 are from `runs/ooc-units.md`.
The machine was shared with other runs.

| Unit | Variant | Seed | RTL | MHz | LUT4 | FF | Worst path |
|---|---|---|---|---|---|---|---|
| encoder | highway | 1 | e624282 | 104.4 | 11,308 | 9,952 | from the unit table |
| encoder | surround | 1 | e624282 | 94.2 | 11,364 | 9,960 | lane 18's code copy into lane 19's multiplier input, 9.88 ns of route |
| encoder | highway | 1 | caa29ab | 107.9 | 11,296 | 10,009 | point FIFO's block RAM read into the lane operand |
| encoder | surround | 1 | caa29ab | 101.3 | 11,353 | 10,017 | lane 17's maximum compare |
| encoder | highway | 2 | f1cbfc5 | 102.4 | 11,294 | 10,009 | main state through `take_sweep` into the done record's clear |
| encoder | surround | 2 | f1cbfc5 | 93.5 | 11,362 | 10,017 | result FIFO's head through port 3's write handshake into the FIFO's level |
| encoder | highway | 1 | a012d0f | 99.0 | 11,397 | 10,015 | tag FIFO head through the point push into `points_seen`, 8.81 ns of route |
| encoder | highway | 2 | a012d0f | 103.3 | 11,397 | 10,015 | join FIFO level into the main state's enable |
| encoder | surround | 1 | a012d0f | 103.0 | 11,435 | 10,023 | lane 31's maximum compare |
| encoder | surround | 2 | a012d0f | 111.2 | 11,435 | 10,023 | `points_seen` into the descriptor FIFO's level |
| encoder | surround | 1 | 9757042 | 106.7 | 11,435 | 10,023 | `issue_left` into the centroid FIFO's level |
| encoder | highway | 1 | b5d7796 | 96.5 | 11,394 | 10,016 | main state through `take_sweep` into the clear of `drop1`, 8.93 ns of route |
| encoder | surround | 1 | b5d7796 | 104.8 | 11,461 | 10,024 | `points_seen` into the descriptor FIFO's level |
| grid_ctrl | highway | 1 | e624282 | 96.7 | 4,107 | 1,289 | from the unit table |
| grid_ctrl | surround | 1 | e624282 | 95.2 | 3,747 | 1,289 | `clear_buffer` into the scan window, 9.01 ns of route |
| grid_ctrl | highway | 1 | caa29ab | 125.1 | 2,357 | 1,325 | `scan_row` into the scan window |
| grid_ctrl | highway | 2 | f1cbfc5 | 121.7 | 2,357 | 1,325 | `scan_row` into the scan window |
| grid_ctrl | surround | 1 | f1cbfc5 | 115.8 | 2,016 | 1,313 | `clear_buffer` into the scan window |
| grid_ctrl | surround | 2 | f1cbfc5 | 111.8 | 2,016 | 1,313 | `clear_buffer` into the scan window |
| grid_ctrl | highway | 1 | 9757042 | 91.95 | 3,199 | 1,414 | `clear_buffer` into the scan window, 9.38 ns of route |
| grid_ctrl | surround | 1 | 9757042 | 108.4 | 2,523 | 1,372 | `scan_row` into its own enable |
| grid_ctrl | highway | 1 | d07c0ab | 116.7 | 2,357 | 1,339 | `clear_buffer` into the scan window |
| grid_ctrl | highway | 2 | d07c0ab | 112.3 | 2,357 | 1,339 | `scan_row` into the scan window |
| grid_ctrl | surround | 1 | d07c0ab | 113.7 | 2,017 | 1,327 | `clear_buffer` into the scan window |
| grid_ctrl | surround | 2 | d07c0ab | 105.6 | 2,017 | 1,327 | `scan_row` into the scan window |

Every run meets 93 MHz. The one encoder run limited by the write handshake (surround seed 2 at f1cbfc5, 93.5 MHz)
led to the result skid, and the same seed then reached 111.2 MHz:

    clk-to-q  0.46  0.46 Source result_fifo.out_valid_TRELLIS_FF_Q.Q
    routing   2.27  5.85 Net result_pop (43,38) -> (60,23)
    routing   2.58  8.64 Net result_fifo.fetch (60,23) -> (41,36)
    ...
    2.47 ns logic, 8.22 ns routing

Highway seed 1 moved from 107.9 to 99.0 MHz between caa29ab and a012d0f, with a path (record tags to the point
count) that neither change touches. We take it for the seed-to-seed spread of these runs, which is 10 to 15 MHz
on one unit.

The netlists showed that `(* keep *)` on a register declaration does not stop Yosys from merging equal flops.
Grid control's eight release strobes per buffer, the per-group copies of the marked row and the bank's hand-off
copy each came out as one flop. A two-module test design keeps both copies only when the attribute sits on the
always block, so 9757042 moved it there. Unmerged, the row copies cost about 850 LUTs and highway seed 1 fell to
91.95 MHz, so d07c0ab shares one row register again and keeps only the strobes. b5d7796 keeps the bank flop's
own block as well, because with only the copy's block kept Yosys removed the bank flop instead.

`flow/ooc.py` reads only `Info:` and `ERROR:` frequency lines. With `--timing-allow-fail`, nextpnr prints a
routed figure that misses its target as a `Warning:` line, so the script printed the placement estimate
(119.2 MHz, "met") for the 91.95 MHz run above. Every figure here is taken from the last frequency line of
`nextpnr.log` by hand.

## Checks

| Check | Result |
|---|---|
| `tb/unit/encoder/run.sh`, eight cases over three variants | 31 passed, 0 failed at 9757042 and at b5d7796 (timed case 691,894 cycles) |
| `tb/unit/encoder/planted.sh`, 22 planted errors | 22 caught at 9757042, six of them new (ROI bank, credit return, overflow byte, skid room, skid words in the scatter test, mark group decode) |
| `tb/unit/grid_ctrl/run.sh`, three variants | 21 passed, 0 failed at d07c0ab |
| `tb/unit/builder/run.sh`, five configurations | 5 passed, 0 failed (builder unchanged) |
| `make lint` | no warnings in any variant at b5d7796 |
| `scripts/run_cases.py --jobs 1`, at a012d0f | reset_pillar_taken_highway 2,110 checks in 799.9 s, sparse_highway 1,084 in 328.7 s, empty_rows_surround 1,659 in 373.5 s, all pass |
| `scripts/run_cases.py --jobs 1`, at b5d7796 | sparse_highway 1,084 checks in 255.9 s, empty_rows_surround 1,659 in 268.3 s, both pass |

## Not run or not checked

- The full chip was not placed and routed with these changes, so the removal of the first locked run's failing pillar
  endpoints rests on the RTL and on the units alone.
- Highway+ was not run alone.
- The unit case generator gave the ROI of the unused bank the same value before this change, so the bank choice of
  the ROI had never been checked by the bench. The requantizer case did not reach the overflow bytes above bit 32
  with a shift below 25 either. Both are covered now.
- reset_pillar_taken_highway was not run again after a012d0f. The later commits change synthesis attributes,
  share grid control's row register and give the bank flop its own block, with the unit benches passing.
