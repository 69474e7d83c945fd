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
