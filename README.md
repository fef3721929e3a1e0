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

![Routed block](runs/layout.png)

The picture is of the release run (commit ca18eb9). The die is 2.90 x 1.82
mm, with the four macro rows of the floorplan, the datapath in the center
band and the crossing bus over the west gap.

**The block is signed off in both revisions.** In the release run (commit
ca18eb9, `make signoff SIGNOFF_ARGS=--record` in a clean clone, 115
minutes), `signoff run signoff/icic.toml` gave SIGNOFF PASS for the base
revision at 117.5 MHz and `signoff run signoff/icic_eco.toml` gave SIGNOFF
PASS for the ECO revision at 122 MHz, with setup, hold, slew, capacitance
and clock-pin slew met in every mode and corner. The project's own checks
(clock report, scan shift, four-state reset, layout, view read-back and
touched instances) and their fault runs pass on both databases, and
`signoff/pending` is empty. `signoff run --release` gave SIGNOFF PASS on both.

## Targets and results

Figures from the release run (commit ca18eb9): `make signoff
SIGNOFF_ARGS=--record` in a clean clone, which built the base revision,
signed it off with `signoff run signoff/icic.toml`, built the ECO revision
on the routed base and signed it off with `signoff run
signoff/icic_eco.toml`, and ran the own checks on both databases. The
sign-off command times every mode at the slow (1.08 V, 125 C), typical and
fast corners on extracted parasitics with 5% OCV.

| target | specification | base revision | ECO revision | run |
|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns) base, 122 MHz (8.196 ns) ECO | met: setup +0.461 ns at slow in func and mbist | met at 8.196 ns: +0.147 ns at slow in func and mbist | sign-off, slack |
| hold | 50 ps uncertainty | met in every mode and corner, worst +0.056 ns at fast (func and mbist), +0.061 ns in scan_shift | met, worst +0.056 ns at fast | sign-off, slack |
| ECO touched instances | at most 4% of the base's standard cells | | 0 of 55,830 (0.00%); logic, pins, outline and clock tree frozen (0 changes) | `make touched`; sign-off, frozen and goals |
| port budgets and skew | 3.3, 3.7, 4.5, 4.1, 7.5 ns from the mean clock arrival | met; port register skew 0.173 ns at slow (bar 0.5 ns); black-box port slack of the views +1.333 ns setup, +0.255 ns hold | met; port register skew 0.173 ns; black-box port slack +1.019 ns setup, +0.255 ns hold at 8.196 ns | sign-off, slack and clocks; `make views-check` |
| clock-pin slew | at most 150 ps at typical | met: 145.4 ps | the base's tree | sign-off, clocks |
| clock budget of the specification | insertion, skew, branch balance, port registers, macro lead | met at every corner: register skew 0.388 / 0.252 / 0.169 ns at slow / typical / fast against 0.41 / 0.30 / 0.25 ns; mean insertion 2.848 ns at slow; gated minus free -0.012 ns; macro lead 0.566 / 0.362 / 0.246 ns | the base's tree, the same figures | `make clock-report` |
| slew, capacitance, fanout | Liberty limits | met in every mode and corner | met in every mode and corner | sign-off, electrical |
| four-branch 8K symbol | under 28,000 cycles | 27,652 cycles | the same RTL | bench run `workload` |
| size | about 36,000 logic cells at W = 3, at most 64,000 | 36,588 logic cells, 7,680 registers, 14 macros; 55,830 placed cells (by kind in runs: closure runs) | | sign-off, size and placement; `make cell-count` |
| starting utilization | 53% at the floorplan | 52.98% on the fixed core; 53.89% at the first placement; 57.8% routed | | `make check-layout`; sign-off, placement |
| outline | fixed at RTL freeze | die 2,897.28 x 1,818.18 um, core 2,877.12 x 1,795.50 um (1.60:1) | frozen | sign-off, goals and frozen |
| routing, DRC, LVS | Metal1 to Metal5, kit decks, no waiver | 5.06 m of wire, 0 router violations, no antenna violation, 0 DRC markers, LVS passes; extra DRC rules pass (862 rules, 0 markers) | the same layout: 0 router violations, 0 DRC markers, LVS passes; extra DRC rules pass (862 rules, 0 markers) | sign-off, routing, antenna, drc, lvs; `make extra-drc`, `make eco-extra-drc` |
| static IR drop | within 3% per rail | VDD 0.139% (1.66 mV), VSS 0.116% (1.39 mV) | VDD 0.144% (1.73 mV), VSS 0.120% (1.44 mV) | sign-off, ir |
| power | | 83.0 mW in the workload run at 8.51 ns, 32.1 mW of it in the clock network | 86.1 mW at 8.196 ns, 33.4 mW of it in the clock network | sign-off, power |
| function on netlists | bench on both netlists, equivalence | gate simulation, equivalence and RTL comparison pass | gate simulation, equivalence with the frozen RTL and RTL comparison pass | sign-off, gatesim, equiv, rtl |
| bench, coverage, mutants | mutant bars | 16 of 16 items, 99.5% lines, 99.4% branches, 96.7% of mutants caught (95% in control logic) | the same RTL | sign-off, bench, coverage, mutants |
| scan | 8 chains, 0 to 6 within 10%, chain 7 hclk | shift simulation passes on all 8 chains and fails on two exchanged flops | passes on all 8 chains; fails on two exchanged flops | `make scan-sim`, `make scan-sim-fault` |
| no unknown control output after reset | four-state simulation | 29 control outputs known; fails on a flop whose reset is tied off | 29 control outputs known; fails on a tied-off reset | `make reset-x-sim`, `make reset-x-sim-fault` |
| hand-off views | LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode | written and read back as a black box at three corners; the check fails on a model without one pin | written at 8.196 ns and read back at three corners; fails on a model without one pin | `make views`, `make views-check`, `make views-check-fault` |

Earlier runs and their figures are in `runs/README.rst` and the run records.

## Release 1.0

Release 1.0 is commit ca18eb9. Its figures come from one run of `make
signoff SIGNOFF_ARGS=--record` in a clean clone of that commit, the release
run, and the release bars were then run on the same build folder.
`runs/signoff.csv` holds the figures of both configurations from that run.
The release was first named at commit 23e35ab, whose run passed the sign-off
command but failed the clock report's skew budget; commit ca18eb9 adds the
balance of the clock branches on the extraction (runs: clock tree) and
supersedes it.

| item | base revision (`signoff/icic.toml`) | ECO revision (`signoff/icic_eco.toml`) |
|---|---|---|
| `make signoff`, sign-off command | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed |
| own checks | clock-report, scan-sim, reset-x-sim, check-layout, views-check and their fault runs pass | the same, and touched and its fault run pass |
| `signoff run --release` | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 31 checks passed |
| kit's extra DRC rules | pass, 862 rules, 0 markers (`make extra-drc`) | pass, 862 rules, 0 markers (`make eco-extra-drc`) |

Against the requirements' deliverable list: the RTL and its testbench
(`rtl/`, `tb/`, `tests/`, with the reference model in `model/`);
constraints by mode (`constraints/`); synthesis, scan, floorplan, power
grid, placement, clock tree, routing and ECO scripts (`flow/`, `eco/`,
`scripts/`); `signoff/` with both configurations, the locked limits and the
pending list; `doc/` with the specification, the interface, the
integration notes and the design review; `runs/` with the run table and
records; the Makefile with `make views` and `make eco-views`; and this
README.

## RTL freeze and outline

The RTL is frozen again at commit 5dd2acb, after the self-test change and
the fixes that the closure runs gave reasons for (merged delay-line write
registers, per-stage expected values, macro enables cleared at a clock edge
and held low in test mode). The outline stays as fixed at the first freeze:

| item | value |
|---|---|
| die | 2,897.28 x 1,818.18 um, die_area_um2 5,267,776.55 |
| core | 2,877.12 x 1,795.50 um (1.60:1), 5,165,868.96 um2 |
| utilization | 52.9% at the floorplan |

## Closed and open

Closed: the specification, the interface and the design review (DR-1 to
DR-21); the reference model; the RTL with the self-test comparing at the
stores' capture registers; the testbench with runs for DR-18 and DR-19, an
exact faulty-signature check, occupancy-bound assertions in the delay line
and `make prove-input` for the input stage's surviving mutant; the flow
with repair rounds on the extracted routed database and the clock branches
balanced on it; setup, hold, slew, capacitance, fanout and clock-pin slew
in every mode and corner of both revisions; the specification's clock
budget at every corner; DRC (with and without the kit's extra rules), LVS,
routing, antennas and IR drop; the trial-buffering choice (runs: placer
trial buffering); the cell count by kind; the ECO stage with its per-mode
timing and the touched-instance count; the hand-off views of both
revisions with a read-back check; the integration notes.

Open:

- The 122 MHz target needed no ECO edit: the flow repairs the base at the
  ECO's period, so the routed base met 8.196 ns, and the three ECO rounds
  touched no instance. The rounds' editing path was last exercised on the
  trial database of commit d57810d (7 instances touched).
- The register skew at slow, 0.388 ns, lies 22 ps inside its budget of
  0.41 ns. The latest registers are those of the pilot capture gate of
  macro 6, which lies farther than the balance's hoist distance (600 um)
  from every buffer upstream with room; the earliest is one register of the
  window gate whose leaf also drives later registers.
- `make eco-gds` and `make eco-views` take the ECO database as made, so
  after `make eco` is run again in a build folder that has them, delete
  `build/eco/6_final.gds` and `build/eco/views` first. A build from a clean
  checkout is not affected.
- The kit's density rules were not run.
- The pilot sign change of the DVB-T2 frame PN sequence is taken from carrier
  0 alone, and the ISDB-T per-segment sequences have not been compared.

## Building and testing

The project needs the installed tools `signoff` (the sign-off command), Yosys
with `read_slang`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`),
Verilator, Icarus Verilog, Python 3 with NumPy and pytest, GNU make, and the
IHP SG13G2 PDK under `$PDK_ROOT`.

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's tests, `signoff run signoff/icic.toml --only
lock,design,bench,coverage,mutants`, and the flow through placement
(`make ci-flow`): synthesis, floorplan, power grid, placement and setup
repair, timing at 8.51 and 8.196 ns, the floorplan and scan check with its
fault tests, the flow checks on planted faults, and `signoff run
signoff/icic.toml --early` on the placed database.

`make signoff` rebuilds the base revision from a clean checkout to GDS and
the hand-off views, runs `signoff run signoff/icic.toml` and the project's
own checks on it, then builds the ECO revision on the routed base (`make
eco`, three rounds), its GDS and views, and runs `signoff run
signoff/icic_eco.toml` and the same own checks on the ECO database. The
release run took 115 minutes on 8 threads, 86 of them up to the base's sign-off verdict. `make signoff-base` and `make signoff-eco`
run either half. A failing check does not stop the others, and the target
fails if any did.

| target | what it does |
|---|---|
| `make synth` | Yosys synthesis to `build/flow/synth.v` and the cell count |
| `make place` | floorplan, power grid, placement, scan chains and setup repair |
| `make cts` | clock trees, the early macro clock branch and timing repair after them |
| `make groute`, `make route`, `make final` | global routing with timing and antenna repair, detailed routing, fill |
| `make gds` | `build/flow/6_final.gds`, streamed from the final DEF with the kit's layouts |
| `make views` | LEF, netlist, Liberty and SPEF per corner, SDC per mode in `build/flow/views` |
| `make views-check`, `make views-check-fault` | the LEF and Liberty read back into a fresh session and timed as a black box, and the same on a model without one pin |
| `make signoff` | both revisions: all of the above, the sign-off command and the own checks below |
| `make timing` | placed timing at both periods and the report of the expected limits |
| `make check-floorplan`, `make check-layout` | floorplan and scan targets on the placed or routed database |
| `make clock-report` | skew and insertion per clock at three corners, held to the specification's clock budget |
| `make post-route` | three repair rounds on the extracted routed database, the first two also balancing the clock branches on it |
| `make cell-count` | cells by kind at every stage |
| `make prove-input` | k-induction proof of the input stage's surviving mutant (outside CI) |
| `make extra-drc`, `make eco-extra-drc` | the kit's extra DRC rules on the GDS of either revision (about 45 minutes each, outside `make signoff`) |
| `make eco`, `make touched`, `make touched-fault` | ECO rounds at 8.196 ns on the routed base, timed in every mode before each round, and the touched-instance list and count against 4% |
| `make eco-gds`, `make eco-views` | GDS and hand-off views of the ECO revision in `build/eco` |
| `make scan-sim`, `make scan-sim-fault` | scan shift through every chain of the routed netlist, and the same on two exchanged flops |
| `make reset-x-sim`, `make reset-x-sim-fault` | four-state check that no control output is unknown after reset, and the same on a flop whose reset is tied off |
| `make picture`, `make layout-picture` | `runs/place.png` and `runs/layout.png` |
| `python3 model/generate_cases.py` | regenerates the testbench vectors in `tests/cases` |

## Documents

- `doc/specification.rst`: the function, bit-exact, with floorplan, clocking, resets and modes
- `doc/interface.rst`: ports, register map and handshakes
- `doc/integration.rst`: outline, pins, power, clocks, views and test for chip integration
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/README.rst`: the table of flow runs and their records
