# Start-up race runs

`startup_race` was run with `bash tb/top/run.sh <E|N> startup_race` (Verilator
5.046, PLL seed 1, dwell 32) on the RTL of `088ae5c`, whose first training pass
ended with the last training, and on the RTL of `cf02953`, whose pass lasts
three image periods more (since `80a9880`). The stimulus was the same in both
runs (`5b29986`).

## Cause and fix

With the pass ending at 771.397 us, the position-0 SOI of image 605 left the
pins 47 ns before it and reached the epoch control after `first_training` had
fallen. The collection opened on it without right lane 31, which sent idle
words in that image. The first frame (image 610) came at 574.584 ns, and lane
31 moved the epoch onto itself four images later, in both variants:

```
image 610 (position 0): latency 574.584 ns, 0 records, dead 00008000, CRC errors 00000000
FAIL 784.072 us: image 613 (position 3): 1 mismatches
FAIL 784.422 us: pair A: code error (group 033), word alignment lost
image 614 (position 4): latency 647.917 ns, 0 records, dead 00008000, CRC errors 00000000
```

The mismatch of image 613 is its dead-lane mask (80008000), taken at the
release before the move. With the pass ending at 775.237 us, the collection
opened on image 610 with lane 31 aligned, and every frame from image 615 had
the reference latency of 647.918 ns.

| RTL | Variant | Result | First frame | Latency |
| --- | --- | --- | --- | --- |
| `088ae5c` | E | 61 passed, 7 failed | image 610, 7.601 us after the pass | 574.584 ns, then 647.917 ns |
| `088ae5c` | N | 61 passed, 7 failed | image 610, 7.601 us after the pass | 574.584 ns, then 647.917 ns |
| `cf02953` | E | 59 passed, 0 failed | image 615, 10.161 us after the pass | 647.917 to 647.918 ns |
| `cf02953` | N | 59 passed, 0 failed | image 615, 10.161 us after the pass | 647.917 to 647.918 ns |

The end of the last training (771.390 us) that the generator uses was taken
from the pass end of `startup_skew` at `cf02953`, and both runs above confirm
it to within a receive cycle. No other PLL seed or dwell was run.

## Window of the pass end

The scenario file now carries the window of the right side's pass end that
keeps the SOI of image 605 racing the last training (`race_pass_end`, 775.196667
to 775.238000 us), and the testbench fails the run when the pass ends outside
it. On the RTL of `7557581` the E and N runs passed with one check more than before, since
the window is a check of its own:

```
775.237 us: right side ends a first training pass
race window: right pass end 775.237 us, left 775.237 us, window 775.197 to 775.238 us
60 passed, 0 failed
```

A stimulus written with the training end taken 100 ns later puts the SOI 60 ns
after the real training end, which no longer tests the race. Every other check
of that run passed, and the window check failed it:

```
FAIL 869.050 us: race window: the right side ended its first training pass at 775.237 us, outside 775.297 to 775.338 us, ...
59 passed, 1 failed
```

| Stimulus | Variant | Result |
| --- | --- | --- |
| generator as committed | E | 60 passed, 0 failed |
| generator as committed | N | 60 passed, 0 failed |
| training end taken 100 ns later | E | 59 passed, 1 failed (race window) |

The N run was made with the testbench binary and the generator directly, with
the arguments of `run.sh`, because its build was completed by a direct make at three jobs.
The shifted stimulus was not run in variant N, and no other PLL seed was run.
