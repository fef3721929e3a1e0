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

The picture is of the second routed run. The die is 2.90 x 1.82 mm, with the four macro rows of the floorplan, the
datapath in the center band and the crossing bus over the west gap.

**The block is not signed off.** The last sign-off run (commit 593a4c2)
ended in SIGNOFF FAIL on one setup endpoint, six hold endpoints, 20 pins
over their electrical limits and clock-pin slew, and its misses stand in
`signoff/pending`.

## Targets and results

A second whole run, `make signoff SIGNOFF_ARGS=--record` in a clean clone
of commit 4e5ae7d with the wire estimates from the extraction (resumed at
global routing on commit 593a4c2 after GRT-0229 stopped the first try),
finished the sign-off command with SIGNOFF FAIL, 26 checks passing and
slack, clocks and electrical failing, and renewed `runs/signoff.csv`. The
own checks then ran on its routed database: `make scan-sim` (all 8 chains),
`make reset-x-sim` (29 control outputs known) and both fault runs passed,
and `make clock-report` gave the figures below, while `make check-layout`
failed on a first-placement utilization of 54.06% (53.09% since commit
cda5e70, not yet routed). The whole `make signoff` took 120 minutes after
the resume. Against the first run:

| check | first run (f1f25d2) | second run (593a4c2) |
|---|---|---|
| setup, slow | -6.380 ns, 562 endpoints | -0.792 ns, 1 endpoint (`u_mbist.compare_delay_reg` to `u_mbist.misr_input[7]_reg`), func and mbist |
| setup, typical and fast | -0.056 ns, +2.540 ns | +1.837 ns, +2.573 ns |
| hold | met, +0.028 ns | -0.019 ns on 6 scan shift paths in `u_delay` at the fast corner |
| slew and capacitance, slow | 1,978 and 635 pins over | 15 and 5 pins over |
| clock-pin slew, typical | 278.8 ps on 34 pins | 331.3 ps on 51 pins (`u_delay.word` registers) |
| clock skew, port register skew | 0.432 ns, 0.124 ns | 0.793 ns, 0.291 ns (limit 0.3 ns) |
| macro branch lead, slow and fast | 0.513 ns, 0.262 ns | 0.470 ns, 0.265 ns |
| IR drop, power | 0.24%, 86.1 mW | 0.11%, 88.1 mW |
| placed cells, utilization routed | 53,869, 57.6% | 58,741, 59.1% |
| DRC, LVS, routing, antennas | pass (DRC with the extra rules) | pass (DRC without the extra rules) |
| gate simulation, equivalence, RTL comparison, crossings, mutants | pass | pass |

`signoff/pending` lists the misses of the second run. The table below
gives the first run's figures, with the own checks that finished on it.

Figures from the first whole run, `make signoff SIGNOFF_ARGS=--record` in a
clean clone of commit f1f25d2 (resumed once at global routing after the
stage scripts were updated, with the earlier stages kept), unless a row
says otherwise. The sign-off command times every mode at the slow
(1.08 V, 125 C), typical and fast corners on extracted parasitics with 5%
OCV and the specified uncertainties. The flow changes made after that run
(wire estimates from the extraction, the typical corner, repair with the
mode straps free) have not been through a whole run yet; see Closed and
open.

| target | specification | measured | run |
|---|---|---|---|
| core clock, base revision | 117.5 MHz (8.51 ns), setup met | **missed**: WNS -6.380 ns, TNS -551.8 ns (562 endpoints) at the slow corner in func and mbist, -0.056 ns at typical, +2.540 ns at fast | sign-off, slack |
| core clock, after the ECO | 122 MHz (8.196 ns) | not run; the ECO comes after the base revision is signed off | |
| hold | 50 ps uncertainty, slow and fast | met in every mode and corner, worst +0.028 ns (scan_shift, fast) | sign-off, slack |
| port budgets and skew | 3.3, 3.7, 4.5, 4.1, 7.5 ns from the mean clock arrival | met; port register skew 0.124 ns | sign-off, slack and clocks |
| macro clock branch | about 0.5 ns ahead of the flip-flops | 0.513 ns at the slow corner, 0.262 ns at the fast corner | `make clock-report` on the routed database |
| clock tree | clock-pin slew at most 150 ps at typical | **missed**: 278.8 ps on 34 pins; insertion 3.20 ns mean at slow, skew 0.414 ns over 7,783 register pins | sign-off, clocks; `make clock-report` |
| slew, capacitance, fanout | Liberty and SDC limits | **missed**: 1,978 slew and 635 capacitance misses at the slow corner | sign-off, electrical |
| four-branch 8K symbol | under 28,000 cycles | 27,652 cycles | bench run `workload` |
| size | about 32,000 cells, at most 64,000 | 36,245 logic cells, 7,940 flip-flops, 14 macros; 53,869 placed cells after the flow | sign-off, size and placement |
| starting utilization | 53% | 53.1% at the floorplan; 57.6% routed | floorplan; sign-off, placement |
| outline | about 1.6:1, long edges north and south | core 2,877.12 x 1,795.50 um (1.60:1) | floorplan |
| routing | Metal1 to Metal5, no violation | Metal2 to Metal5, 5.29 m of wire, 0 router violations, no antenna violation | sign-off, routing and antenna |
| DRC and LVS | kit decks, no waiver | 0 markers (main and extra rules), LVS passes | sign-off, drc and lvs |
| static IR drop | within 3% per rail | 0.24% (2.87 mV), fed at the TopMetal1 straps | sign-off, ir |
| power | | 86.1 mW in the workload run at the typical corner | sign-off, power |
| function on netlists | bench passes on both netlists, equivalence | gate simulation 24 of 24 runs, equivalence and RTL comparison pass | sign-off, gatesim, equiv and rtl |
| bench, coverage, mutants | 90% lines and branches, mutant bars | 12 of 12 runs pass, 99.5% lines, 99.4% branches, 96.7% of mutants caught (95% in control logic) | sign-off, bench, coverage and mutants |
| crossings | every crossing listed and of its scheme | 98 crossings, all listed | sign-off, crossings |
| scan | 8 chains, 0 to 6 within 10%, chain 7 hclk | 1,111 to 1,112 flops on chains 0 to 6, 157 on chain 7; shift simulation passes on all 8 chains of the routed netlist and fails on two exchanged flops | `make check-layout`, `make scan-sim`, `make scan-sim-fault` |
| no unknown control output after reset | four-state simulation | 29 control outputs known; fails on a flop whose reset is tied off | `make reset-x-sim`, `make reset-x-sim-fault` |

The two gate-level simulations failed to build inside that `make signoff`,
because their port wrapper did not handle the netlist's port buses. After
the fix (commit d7a23b3) they were run by hand on the same routed netlist,
with the results above. The clock figures of `make clock-report` are from
that run's database with the flow's extracted SPEF.

## RTL freeze and outline

The RTL is frozen at commit d44f3c7: nothing under `rtl/` has changed since.
Later RTL changes need a reason from a report, a review or a failing test.
The outline that 53% starting utilization gives for the frozen netlist is
fixed from here:

| item | value |
|---|---|
| die | 2,897.28 x 1,818.18 um, die_area_um2 5,267,776.55 |
| core | 2,877.12 x 1,795.50 um (1.60:1), 5,165,868.96 um2 |
| utilization | 53.1% at the floorplan |

## Closed and open

Closed: the specification, the interface and the design review; the
bit-exact reference model and its vectors; the RTL, frozen; the
self-checking testbench with coverage and mutants; constraints for the
three modes; the flow from synthesis to GDS and hand-off views in stages
with a saved database each; a first whole sign-off run with its figures in
`runs/signoff.csv`; DRC, LVS, routing, antennas, IR drop, equivalence,
gate simulation and crossings passing on that run.

Open:

- Setup at 8.51 ns, slew and capacitance fail on the first routed database
  (`signoff/pending`). The cause was found: the flow estimated wires with
  the technology LEF's capacitance, half of the extracted value, and never
  loaded the typical corner, whose macro pin limits are the tightest. The
  flow now uses the measured capacitance and all three corners and repairs
  with the mode straps free (runs: first routed run and sign-off). The second
  run with these changes misses setup by 0.792 ns on one endpoint and hold
  by 0.019 ns on six, with 20 pins over their electrical limits, which is
  work for a repair on the routed database.
- With the wire estimates from the extraction, the placer's own trial
  buffering raised the utilization of the first placement to 54.06%,
  outside the floorplan check's 53% plus or minus 1 point, so that buffering
  is now dropped (commit cda5e70). The placed timing of that commit in CI is
  WNS -1.855 ns at 8.51 ns on the placement estimate, against -0.276 ns at
  8.196 ns for the same stage of the second run, which kept it. Which of the
  two to keep, or whether the starting utilization should be counted before
  any buffer, is open; neither has been routed with the other changes.
- Clock-pin slew at the typical corner is 278.8 ps on 34 flip-flops of the
  self-test capture registers, whose leaf buffers were legalized up to
  230 um from their sinks out of the full south channel. No fix has been
  tried.
- The self-test controller keeps its own capture registers at the 14 macro
  outputs (about 1,700 cells), which repeat those of the stores, and their
  fold into the signature spans the die; these are the worst paths and
  nets. Removing them is an RTL change after the freeze, for which the
  timing report now gives a reason.
- The logic is 36,245 cells, about 13% above the planned 32,000 even at the
  smallest window.
- The power grid has Metal5 straps only over the macros. Metal5 straps across
  the whole core, as planned, stopped the grid generator with PDN-0179 in four
  attempts (runs: power grid). IR drop is 0.24% without them.
- The whole run leaves out the kit's extra DRC rules from now on, as a
  release does above 10,000 cells, to fit the run into an hour; they passed
  on the first routed database.
- The pilot sign change of the DVB-T2 frame PN sequence is taken from carrier
  0 alone, so a deep fade there can invert one branch's pilot history until
  the next frame (model case `config_change`, branch 0, symbol 6).
- ISDB-T pilot signs use one reference sequence across the band. The
  per-segment starting states of ARIB STD-B31 have not been compared with it.
- Two mutants survive within the passing mutant bars: the stuck
  `queue_push` of the delay line and one condition of the input stage's P2
  logic. Neither changes the ports under any allowed input: the first
  follows from the delay line's occupancy bound, which assertions on a
  scratch copy of the RTL confirmed in all 12 runs, and the second was
  proved by k-induction on the input stage alone, on a scratch copy. Neither
  check is kept in the repository. The third former survivor, the unreset first stage of the
  configuration-ready synchronizer, is caught by run `hreset`.
- The SRAM wrappers' BIST_EN assertion samples `$past(bist_en)` at the first
  clock edge, so an RTL simulation from a random start can fire it before
  reset. Gate simulation, which drops assertions, is not affected.
- The timing-model views are written from the functional constraints with
  the ports' drivers removed; they have not been read back into a chip
  session.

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

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views (about one hour on 8 threads), runs `signoff run
signoff/icic.toml` (about one hour more) and then the project's own checks.
A failing check does not stop the others, and the target fails if any did.

| target | what it does |
|---|---|
| `make synth` | Yosys synthesis to `build/flow/synth.v` and the cell count |
| `make place` | floorplan, power grid, placement, scan chains and setup repair |
| `make cts` | clock trees, the early macro clock branch and timing repair after them |
| `make groute`, `make route`, `make final` | global routing with timing and antenna repair, detailed routing, fill |
| `make gds` | `build/flow/6_final.gds`, streamed from the final DEF with the kit's layouts |
| `make views` | LEF, Liberty and SPEF per corner, netlist and SDC in `build/flow/views` |
| `make signoff` | all of the above, the sign-off command and the own checks below |
| `make timing` | placed timing at both periods and the report of the expected limits |
| `make check-floorplan`, `make check-layout` | floorplan and scan targets on the placed or routed database |
| `make clock-report` | skew and insertion delay per clock at both corners, macros and port registers included |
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
