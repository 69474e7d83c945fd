# Planted faults

CI plants faults in copies of the design and its constraints and fails unless
the project's own checks catch every one. A fault is a one-line change made by
an operator from a fixed list. A seeded script draws the file, the line and the
operator, and appends the result to `table.csv`, which is committed before any
run. The runner copies the repository once per row, applies the row's change to
its copy, runs the row's check there and expects the check to fail.

## Operators

Every operator changes exactly one line. Comments, strings, declarations of
ports and signals, `for` loop headers, system tasks, assertions and compiler
directives are never touched, and a line that no operator changes is never
drawn. The draw picks the line first, then one of the operators that change it,
then one of that operator's sites on the line.

| Operator | Files | Change |
|---|---|---|
| `lt-to-le` | SV, Python | comparison `<` becomes `<=` |
| `le-to-lt` | SV, Python | comparison `<=` becomes `<` (an SV nonblocking assignment is left alone) |
| `gt-to-ge` | SV, Python | comparison `>` becomes `>=` |
| `ge-to-gt` | SV, Python | comparison `>=` becomes `>` |
| `eq-to-ne` | SV, Python | `==` becomes `!=` |
| `ne-to-eq` | SV, Python | `!=` becomes `==` |
| `add-to-sub` | SV, Python | binary `+` becomes `-` |
| `sub-to-add` | SV, Python | binary `-` becomes `+` |
| `and-to-or` | SV, Python | `&&` becomes `\|\|` (`and` becomes `or`) |
| `or-to-and` | SV, Python | `\|\|` becomes `&&` (`or` becomes `and`) |
| `const-inc` | SV, Python | an integer constant goes up by one, within the width of a sized literal |
| `const-dec` | SV, Python | an integer constant goes down by one, never below zero |
| `swap-ternary` | SV | the two branches of `?:` are swapped |
| `invert-if` | SV, Python | `if (c)` becomes `if (!(c))` (`if c:` becomes `if not (c):`) |
| `drop-sum-term` | SV, Python | the right operand of a `+` is dropped where no operator of higher precedence follows it |
| `pin-other-bank` | pin table | the port's pin becomes a free pin of the same PIO letter in another bank, the other columns are kept |
| `pin-cd-pair` | pin table | a differential A/B port's pin becomes the C pin of a free C/D pair in its bank |
| `io-standard` | pin table, LPF | LVDS becomes LVCMOS25, LVCMOS25 becomes LVCMOS33, other LVCMOS standards become LVCMOS25 |
| `bank-vccio` | bank table | 2.5 V becomes 3.3 V, every other supply becomes 2.5 V |
| `clock-frequency` | clock table, LPF | a clock frequency is halved |
| `drop-clock` | clock table, LPF | a clock constraint line is deleted |
| `flow-speed-grade` | flow scripts | `--speed 8` becomes `--speed 6` |
| `flow-device` | flow scripts | `--85k` becomes `--45k` |
| `flow-package` | flow scripts | the package becomes CABGA381 |
| `flow-drop-option` | flow scripts | `--lpf`, `--freq`, `--sdc`, `--pre-pack` or `--pre-place` and its value are dropped from a nextpnr command |
| `flow-frequency` | flow scripts | the `--freq` of a nextpnr command is halved |
| `flow-allow-fail` | flow scripts | `--timing-allow-fail` is added to a nextpnr command |

The pin operators read the package pins and banks of the LFE5U-85F CABGA756
from the Trellis database (`TRELLIS_DB` overrides its location), and a missing
database stops the draw with an error.

## Eligible files and checks

`eligible.csv` lists the files that the draw may pick, each with its group and
the check that must catch a fault in it. A file matched by several patterns
takes the first. The lists are chosen so that each file is exercised by its
check:

| Group | Files | Check |
|---|---|---|
| `core` | every file in `rtl/core` | `core-unit` |
| `shell` | the data path of the shell unit testbench: channel map, column store, epoch control, lane monitor and its counters, row reader, write switch | `shell-unit` |
| `rx` | every file in `rtl/rx` | `rx-unit` |
| `constraints` | `constraints/pins.csv`, `constraints/banks.csv` | `pins` |
| `flow` | `flow/common.sh`, `flow/pinplan.sh` | `pinplan-flow` |

`constraints/clocks.csv` is not eligible, because no check compares its
frequencies with the specification and the pin plan generator only parses them.
The generated `constraints/l1calo.lpf` is not eligible either, because a change
to it is overwritten by its generator.

`checks.json` maps each check name to its commands, which run in the root of
the copy with `BUILD` pointing into the copy:

| Check | Test command | Build step |
|---|---|---|
| `pins` | `python3 constraints/pinplan.py` (check mode, writes nothing) | none |
| `pinplan-flow` | `flow/pinplan.sh` (synthesis, place and route and packing of the pin plan top) | none |
| `core-unit` | `tb/unit/core/run.sh` | Verilator lint of the changed module, and a `FAIL build` line |
| `shell-unit` | `tb/unit/shell/run.sh` | Verilator lint of the changed module, and a `FAIL build` line |
| `rx-unit` | `tb/unit/rx/run.sh` | Verilator lint of the changed module |
| `tx-unit` | `tb/unit/tx/run.sh` | Verilator lint of the changed module |
| `lint` | `make lint` | none |
| `sim-short` | `make sim-short` | none |
| `pytest` | the model's pytest suite | none |

The build step runs `verilator --lint-only` with warnings not fatal, so only an
error counts. A unit test that fails with a `FAIL build` line is also taken as
a copy that does not build, which is judged only after the same test has passed
on the unchanged copy. When it fails on a mutant, it is run again on the unmutated file
of the same copy, and the row is marked `no-build` only if that second run
passes.

## Table

`table.csv` has one row per drawn fault.

| Column | Content |
|---|---|
| `id` | `M` and a three-digit number, given in draw order |
| `file` | path from the repository root |
| `line` | line number at draw time |
| `original` | the exact line at draw time |
| `operator` | name from the list above |
| `mutated` | the whole changed line, empty when the line is deleted |
| `check` | name from `checks.json` |
| `status` | see below |
| `note` | the reason for any status other than `active` |

The runner finds a row's line by its text, ignoring leading and trailing
blanks, and takes the match nearest the recorded line number, so edits
elsewhere in the file do not lose it. The changed line keeps the indentation
that the file has at run time.

| Status | Meaning |
|---|---|
| `active` | run by every `make mutants`, and must be caught |
| `equivalent` | shown to behave exactly like the original, with the reason in `note`. It stays listed, and another row is drawn |
| `gone` | the line text is no longer in the file. Set by the runner |
| `no-build` | the changed copy does not build. Set by the runner |

Rows are never deleted, and only `status` and `note` ever change. Later draws
only append.

## Commands

| Command | Effect |
|---|---|
| `make mutants` | runs every active row, at most four at once (`MUTANT_JOBS`), in `build/mutants/<id>` |
| `make mutants-draw N=<k> SEED=<s> [GROUP=<g>[,<g>]]` | appends k rows drawn with seed s from the named groups, or from all |
| `make mutants-equivalent ID=<id> REASON=<text>` | marks an active row as equivalent |
| `make mutants-selftest` | the operator, draw and runner tests in this folder |

The draw is deterministic for a given seed, table and tree. A drawn change that
is already in the table is skipped and drawn again.

The runner first runs every check that the active rows use on an unchanged copy
(`build/mutants/baseline-<check>`). A row is judged only when its check passes
there. Each row then ends as one of:

| Verdict | Counted as |
|---|---|
| `caught` | passed |
| `NOT CAUGHT` | failed |
| `FAILED (baseline fails)`, `FAILED (timeout)`, `FAILED (unknown check)`, `FAILED (build fails unmutated)` | failed |
| `gone`, `no-build` | neither, and the table is updated (`--no-update` leaves it alone) |

The run also fails when fewer than three rows stay active or when no active row
is in `constraints/` or `flow/`. Each such rule adds one failure. The last line
is `N passed, M failed`, and the exit status is non-zero unless M is zero. Each
copy keeps its log (`mutant.log` or `check.log`).

## Self-test

`test_operators.py` applies every operator to sample lines, including lines
that it must leave alone. `test_runner.py` builds a small repository and shows
the runner failing on a row whose check cannot see the change (`NOT CAUGHT`),
on a failing baseline, a time-out, a build that fails unmutated, too few active
rows and no constraints row, and passing when every row is caught. It also
shows that the draw is deterministic and only appends.

The runner was also seen to fail on the real repository. A scratch table under
`build/mutants/demo` held three caught rows of `table.csv` and a copy of the
`rtl/rx/link_decode_lookup.sv` row whose check was set to `pins`, which cannot
see an RTL change. The run ended with `M005  NOT CAUGHT`, `3 passed, 1 failed`
and exit status 1. That row was never in `table.csv`.
