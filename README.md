# icic: inter-carrier interference canceller

`icic` is the inter-carrier interference canceller of a four-branch
ISDB-T/DVB-T2 diversity demodulator in IHP SG13G2. It sits between the four
FFTs and the channel equalizer, estimates from the scattered pilots how fast
the channel changes within each symbol, and subtracts the leakage that this
change causes between neighboring carriers. It takes one carrier per cycle
across the four branches, for FFT sizes up to 8K, and holds 14 SRAM macros
(eight pilot stores, four coefficient stores, two delay-line macros), an
AHB-Lite register file and a March C- self-test. The base revision runs at
117.5 MHz, and the second stepping is to be raised to 122 MHz by a timing
ECO on the routed database.

![Placed block](runs/place.png)

The core is 2.88 x 1.80 mm, with the four macro rows of the floorplan, the
datapath in the center band and the crossing bus over the west gap.

## Targets and results

Figures from the CI run of commit d44f3c7 in a clean clone, unless a row
says otherwise. Timing is from the
placed database with ideal clocks, at the slow corner (1.08 V, 125 C) with 5%
OCV derates and the specified uncertainties, scan flip-flops and clock gates
in; hold is at the fast corner.

| target | specification | measured | run |
|---|---|---|---|
| core clock, base revision | 117.5 MHz (8.51 ns) | setup WNS +0.410 ns, TNS 0 | placement in `make ci-flow` (runs table, row "CI, commit d44f3c7") |
| core clock, after the ECO | 122 MHz (8.196 ns) | setup WNS +0.096 ns, TNS 0 | same run |
| hold | 50 ps uncertainty, slow and fast | -0.256 ns at the fast corner, SRAM inputs, before the clock tree | same run |
| four-branch 8K symbol | under 28,000 cycles | 27,652 cycles | bench run `workload` |
| size | about 32,000 cells, at most 64,000 | 36,245 logic cells, 7,940 flip-flops, 14 macros | synthesis of the same run |
| window half-width | 3 to 6, nearest the planned size | 3 | runs: window sweep |
| starting utilization | 53% | 53.1% at the floorplan, 53.6% at the first placement | floorplan of the same run |
| outline | about 1.6:1, long edges north and south | core 2,877.12 x 1,795.50 um (1.60:1) | floorplan of the same run |
| bench, coverage, mutants | bench passes, 90% lines and branches, mutant bars | 12 of 12 runs pass, 99.5% lines, 99.4% branches, 93.3% of mutants caught (95% in control logic) | `signoff run --only lock,design,bench,coverage,mutants` |
| constraints | every mode, budgets from the mean clock arrival | lock, sdc, constrained and exceptions pass | `signoff run --early` on the placed database |
| flow checks | fail on an unconstrained endpoint, an unmatched constraint, an illegal macro, an unconnected supply | each seen to fail on a planted fault | `make check-flow-faults` (runs: flow checks) |
| clock tree, routing, GDS, DRC, LVS, power, IR drop | sign-off in every mode and corner | not run yet | |

## Closed and open

Closed: the specification, the interface and the design review; the
bit-exact reference model and its vectors; the full RTL at window half-width
3; the self-checking testbench (12 runs, all passing, against the model's
vectors) with coverage and mutants; constraints for the three modes; and the
flow through placement with setup met at both periods on the placed
database.

Open:

- The clock tree, hold repair, routing, GDS and the whole sign-off run in
  every mode have not been made yet, so the block is not signed off. Hold
  fails by 0.256 ns at the SRAM data inputs until the early macro clock
  branch and hold repair exist.
- The logic is 36,245 cells, about 13% above the planned 32,000 even at the
  smallest window. The self-test controller keeps its own capture registers
  at the 14 macro outputs (about 1,700 cells), which repeat those of the
  stores.
- The power grid has Metal5 straps only over the macros. Metal5 straps across
  the whole core, as planned, stopped the grid generator with PDN-0179 in four
  attempts (runs: power grid).
- The pilot sign change of the DVB-T2 frame PN sequence is taken from carrier
  0 alone, so a deep fade there can invert one branch's pilot history until
  the next frame (model case `config_change`, branch 0, symbol 6).
- ISDB-T pilot signs use one reference sequence across the band. The
  per-segment starting states of ARIB STD-B31 have not been compared with it.
- Three mutants survive within the passing mutant bars, and no test from the
  ports reaches them within the specification: the stuck `queue_push` of the
  delay line (a whole symbol never enters behind an unfinished one), the lost
  reset of the first stage of one configuration synchronizer (it settles
  before the minimum hresetn ends), and one condition of the input stage's
  P2 logic (its value only matters where the phase is unknown). The
  interface now states that a write made before the reset values have been
  sent takes their place; the synchronizer mutant changes exactly that case,
  and the testbench has no run for it yet.
- The SRAM wrappers' BIST_EN assertion samples `$past(bist_en)` at the first
  clock edge, so an RTL simulation from a random start can fire it before
  reset. Gate simulation, which drops assertions, is not affected.

## Building and testing

The project needs the installed tools `signoff` (the sign-off command), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy
and pytest, GNU make, and the IHP SG13G2 PDK under `$PDK_ROOT`.

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's tests, `signoff run signoff/icic.toml --only
lock,design,bench,coverage,mutants`, and the flow through placement
(`make ci-flow`): synthesis, floorplan, power grid, placement and setup
repair, timing at 8.51 and 8.196 ns, the floorplan and scan check with its
fault test, and `signoff run signoff/icic.toml --early` on the placed
database.

| target | what it does |
|---|---|
| `make synth` | Yosys synthesis to `build/flow/synth.v` and the cell count |
| `make place` | floorplan, power grid, placement, scan chains and setup repair |
| `make timing` | placed timing at both periods and the report of the expected limits |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make picture` | the placement picture in `runs/place.png` |
| `python3 model/generate_cases.py` | regenerates the testbench vectors in `tests/cases` |

## Documents

- `doc/specification.rst`: the function, bit-exact, with clocking, resets and modes
- `doc/interface.rst`: ports, register map and handshakes
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/README.rst`: the table of flow runs and their records
