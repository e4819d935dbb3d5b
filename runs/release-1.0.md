# Release 1.0

Release 1.0 is commit ec33187. Its RTL is that of commit d6b1031 and its shell lock that of commit 9074d45,
which are the inputs of release run C (`runs/closure-3.md`, "Release runs"). The commits from 9074d45 to
ec33187 add testbenches, the formal check of the crossing FIFO and records, and a staging change that was
tried and withdrawn (commit 1393f37), so the RTL, the lock and the full-size flow of ec33187 are those of
run C. Run C's table holds the release's timing figures, and the README's status table holds the rest of
its sign-off figures, each with the run that made it.

## Repeat of run C

`make full` was run again in a clean clone of ec33187 with an empty `build/`. It took about 40 minutes on
an otherwise idle machine, where router1 alone had taken up to 3,761 s a run in run C. The seven runs that
run C routed came out the same, figure for figure. The eighth, surround seed 3, which run C stopped
unrouted, routed this time and missed sys.

| Variant | Seed | Run C | Repeat |
|---|---|---|---|
| highway | 1 | meets, sys 129.9 MHz | the same figures |
| highway | 2 | meets, sys 140.4 MHz | the same figures |
| highway | 3 | meets, sys 127.4 MHz | the same figures |
| highway | 4 | misses sys, 118.9 MHz | the same figures |
| surround | 1 | meets, sys 139.0 MHz | the same figures |
| surround | 2 | meets, sys 141.2 MHz | the same figures |
| surround | 3 | stopped after 90 minutes of router1, 61 arcs left | routed, misses sys, 111.6 MHz |
| surround | 4 | meets, sys 127.7 MHz | the same figures |

Surround seed 3 misses on the staging push strobe, the path that limits highway seed 4. It runs from the
intake's `head` register through `fields_ok` into `push_strobe`, with one of its LUTs pulled to row 21.
The fix (a local copy of `head` for the verdict, commit fe8bc77) changes the surround packing against this
lock, so it waits for the next shell lock (`runs/closure-3.md`, "Staging verdict").

Hold met on all eight runs, all 12 crossings stayed within their bound, and all 90 RGMII and SDRAM signals
used their I/O register or DDR cell. The shell compare found 0 of the 27,525 locked shell cells placed
differently between highway and surround on every seed. ecppack packed the six runs that met every clock.

## Exit status

Both variants pass the release rule, since each meets every clock on its committed seed 1 and on two other
seeds (highway 2 and 3, surround 2 and 4). The flow of ec33187 still failed its timing check on any seed
that missed, so `make full` exited with an error:

```
release run: 1 checks failed: timing and utilization
```

`flow/build.py` now judges each variant by the release rule and lists a seed that misses without failing on
it (commit 564573d). The new verdict was not run on these results.

## Not run or not checked

- Highway+ was not placed and routed.
- Of surround seed 3 this record keeps only the sys figure and its worst path. The run's logs and reports
  are not committed.
- The other sign-off runs (CI, rate runs, netlist smoke test, unit runs) were not repeated here. Their figures
  and runs are in the README.
