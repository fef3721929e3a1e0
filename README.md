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

The picture is of the second closure run (commit d57810d). The die is 2.90 x 1.82 mm, with
the four macro rows of the floorplan, the datapath in the center band and
the crossing bus over the west gap.

**The block is not signed off in either revision.** The last whole
sign-off run, `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit
d57810d (the second closure run, 152 minutes), ended in SIGNOFF FAIL with 26
checks passing: electrical failed, and setup and clock-pin slew stayed open.
Its misses stand in `signoff/pending`, and `runs/signoff.csv` is recorded
from it. Commits 1169561 and 203d007 fix the causes that run showed (runs:
closure runs). A whole run of commit 1169561 stopped in its first
post-route round on a repair error (RSZ-0074 in rebuffering), which commit
725b0a4 avoids by sizing only. That stage, run again on the same routed
database, ended its second round at +0.140 ns setup at 8.196 ns and
+0.051 ns hold on the flow's own timing, with 17 slew or capacitance
violations left (against -3.000 ns and 44 on d57810d). The sign-off
command's slack, clock and electrical checks on that database (not a whole
run) pass setup and hold at 8.51 ns in every mode and corner (+0.688 ns,
+0.052 ns) and leave clock-pin slew (the far leaf buffer, moved only since
203d007) and the pilot store's address nets open.

The 122 MHz revision is built by `make eco` on the routed base. Its trial on
the routed database of the second closure run (three rounds, 7 of 55,954
instances touched) was signed off with `signoff run signoff/icic_eco.toml`:
setup and hold pass at 8.196 ns in every mode and corner, and the frozen
check passes (logic, pins, outline, clock tree). The verdict was SIGNOFF
FAIL with 23 checks passing: electrical and clock-pin slew fail on the
base's own pins, which the ECO does not touch; size, equivalence and gate
simulation could not run because the trial's scratch build lacked the
synthesized netlist; power and IR refused a workload run at 8.51 ns; and
runs/signoff.csv has no row for icic_eco yet. Run again with the netlist in
place and the workload at 8.196 ns, size, equivalence, power (86.0 mW) and
IR drop (0.144% VDD, 0.119% VSS) pass (runs: ECO trial on the closure
database).

## Targets and results

Figures from the second closure run (commit d57810d) for the base revision,
and from the ECO trial on that run's routed database for the 122 MHz
revision, unless a row says otherwise. The sign-off command times every mode
at the slow (1.08 V, 125 C), typical and fast corners on extracted
parasitics with 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| core clock, base revision | 117.5 MHz (8.51 ns) | **missed** in the last whole run: -0.310 ns on 8 endpoints (TNS -1.44 ns) at slow in func and mbist, all from `u_delay.issue_index[9]_reg` through a buffer added by the post-route repair. Met (+0.688 ns, hold +0.052 ns, every mode and corner) after the post-route fixes, in a partial sign-off of commit 725b0a4's post-route stage on the routed database of 1169561 | second closure run, sign-off slack; partial run (runs: closure runs) |
| core clock, routed base at 8.196 ns | ECO's starting point | -0.624 ns, one group of 12 endpoints (u_cancel), TNS -4.72 ns; hold met | sign-off `--only slack -D core_period=8.196` on that database (runs: routed base timed at 8.196 ns) |
| core clock, ECO revision | 122 MHz (8.196 ns) | met on the ECO trial: +0.050 ns at slow in func and mbist, hold +0.053 ns at fast; sign-off slack passes 63 of 63 items | `make eco` on the second closure run's database; `signoff run signoff/icic_eco.toml` |
| ECO touched instances | at most 4% of the base's standard cells | 7 of 55,954 (0.01%): two buffers resized, four hold cells and one antenna diode added; no register or clock cell moved | `make touched`; sign-off, frozen |
| hold | 50 ps uncertainty | met in every mode and corner, worst +0.040 ns at fast | sign-off, slack |
| port budgets and skew | 3.3, 3.7, 4.5, 4.1, 7.5 ns from the mean clock arrival | met; port register skew 0.226 ns at slow (sign-off bar 0.5 ns with macros); black-box port slack of the views +1.326 ns setup, +0.243 ns hold | sign-off, slack and clocks; `make views-check` |
| clock-pin slew | at most 150 ps at typical | **missed**: 334.3 ps on 6 pins behind one leaf buffer 350 um from its registers | sign-off, clocks |
| clock budget of the specification | insertion, skew, branch balance, port registers, macro lead | **missed** on register skew (0.648 ns at slow against 0.41 ns) and macro lead (0.346 ns against 0.4 to 0.6 ns); mean insertion 2.698 ns, gated against free branches +0.041 ns, port registers 0.098 ns from the mean | `make clock-report` |
| slew, capacitance, fanout | Liberty limits | **missed**: 15 slew and 12 capacitance pins at slow (most on buffers the post-route repair added for antenna-diode fanout); fanout met | sign-off, electrical |
| four-branch 8K symbol | under 28,000 cycles | 27,652 cycles | bench run `workload` |
| size | about 36,000 logic cells at W = 3, at most 64,000 | 36,588 logic cells, 7,680 registers, 14 macros; 55,954 placed cells (by kind in runs: closure runs) | sign-off, size and placement; `make cell-count` |
| starting utilization | 53% at the floorplan | 52.98% on the fixed core; 53.89% at the first placement; 57.8% routed | `make check-layout`; sign-off, placement |
| outline | fixed at RTL freeze | die 2,897.28 x 1,818.18 um, core 2,877.12 x 1,795.50 um (1.60:1) | sign-off, goals |
| routing, DRC, LVS | Metal1 to Metal5, kit decks, no waiver | 5.08 m of wire, 0 router violations, no antenna violation, 0 DRC markers (without the extra rules), LVS passes | sign-off, routing, antenna, drc, lvs |
| static IR drop | within 3% per rail | VDD 0.139% (1.67 mV), VSS 0.114% (1.37 mV) | sign-off, ir |
| power | | 82.9 mW in the workload run, 32.0 mW of it in the clock network | sign-off, power |
| function on netlists | bench on both netlists, equivalence | gate simulation passes from three seeds and all-ones, equivalence and RTL comparison pass | sign-off, gatesim, equiv, rtl |
| bench, coverage, mutants | mutant bars | 12 of 12 runs, 99.5% lines, 99.4% branches, 96.7% of mutants caught (95% in control logic) | sign-off, bench, coverage, mutants |
| scan | 8 chains, 0 to 6 within 10%, chain 7 hclk | shift simulation passes on all 8 chains and fails on two exchanged flops | `make scan-sim`, `make scan-sim-fault` |
| no unknown control output after reset | four-state simulation | 29 control outputs known; fails on a flop whose reset is tied off | `make reset-x-sim`, `make reset-x-sim-fault` |
| hand-off views | LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode | written and read back as a black box at three corners; the check fails on a model without one pin | `make views`, `make views-check`, `make views-check-fault` |

Earlier runs and their figures are in `runs/README.rst` and the run records.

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
and `make prove-input` for the input stage's surviving mutant; the flow with
repair rounds on the extracted routed database; hold in every mode and
corner; fanout; the self-test and delay-line paths of the first closure run;
DRC, LVS, routing, antennas and IR drop; the trial-buffering choice (runs:
placer trial buffering); the routed base timed at 8.196 ns with its
endpoint groups and worst paths; the cell count by kind; hand-off views of
either revision with a read-back check; the ECO stage, its per-mode timing
and the touched-instance count.

Open:

- The misses in `signoff/pending`: electrical slew and capacitance,
  clock-pin slew and the clock budget. The fixes of commits 1169561 (antenna
  diodes no longer counted as fanout by the post-route repair, SPEF scaled
  per corner) and 203d007 (leaf buffers moved to their sinks) are not yet
  through a whole sign-off run.
- Register skew of 0.648 ns against the budget of 0.41 ns, most of it inside
  the gated branches, and the macro branch lead of 0.346 ns. Their cause has
  not been found.
- The capacitance on `u_pilot_store.macro_address[25]_reg/Q` (433 fF, a
  placement buffer about 900 um from its register) was left by both
  post-route rounds; the cause has not been found.
- The post-route and ECO repairs size new buffers without wire parasitics
  (new nets carry no extraction), so a round's estimate is optimistic by up
  to 0.26 ns on a routed trial; each round is therefore followed by a fresh
  extraction.
- The ECO configuration has run once, on the trial database. Its power and
  IR checks refused the workload, which ran the core clock at 8.51 ns; the
  configuration now passes the ECO period to that run, not yet rerun. The
  ECO revision's views and own checks have not run through `make signoff`.
- The kit's extra DRC rules have not been run on a delivered GDS of either
  revision (about 50 minutes each); they passed on the first routed
  database only.
- `make signoff` with both revisions and `signoff run --release` have not
  run through from a clean checkout, so release 1.0 is not named.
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
the hand-off views (about 100 minutes on 8 threads), runs `signoff run
signoff/icic.toml` and the project's own checks on it (about 50 minutes),
then builds the ECO revision on the routed base (`make eco`, three rounds),
its GDS and views, and runs `signoff run signoff/icic_eco.toml` and the same
own checks on the ECO database. `make signoff-base` and `make signoff-eco`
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
| `make post-route` | two repair rounds on the extracted routed database |
| `make cell-count` | cells by kind at every stage |
| `make prove-input` | k-induction proof of the input stage's surviving mutant (outside CI) |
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
