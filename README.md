# icic: inter-carrier interference canceller

`icic` is the inter-carrier interference canceller of a four-branch
ISDB-T/DVB-T2 diversity demodulator in IHP SG13G2. It sits between the four
FFTs and the channel equalizer, estimates from the scattered pilots how fast
the channel changes within each symbol, and subtracts the leakage that this
change causes between neighboring carriers. It takes one carrier per cycle
across the four branches, for FFT sizes up to 8K, and holds 14 SRAM macros
(eight pilot stores, four coefficient stores, two delay-line macros), an
AHB-Lite register file and a March C- self-test. The base revision runs at
117.5 MHz, and the second stepping is raised to 122 MHz by a timing ECO on
the routed database.

The fit interpolates each stored symbol's pilots, which lie P carriers
apart, so the block gains only while a path's delay tau keeps
2 pi tau P / N small. On the reference model, with a second path 10 dB down
inside the guard interval, DVB-T2 1K PP5 at GI 1/16 gains 7.1 dB with that
path at 4 samples, 3.5 dB at 8 samples and loses 4.5 dB at 16 samples. Clear
`ENABLE` for a channel with a longer delay spread (specification, section
Cancellation performance).

Both revisions are laid out from the RTL of release 2.1, in which each
branch's pilot store is a ring, so the block takes one carrier per cycle
across a configuration restart as well (runs: release 2.1). Every macro
input, and every gate that a macro output drives, has an antenna diode of
its own beside it, and the routing stages hold SRAM inputs to 59% and
cell inputs to 90% of the kit's antenna limit (runs: antenna diodes at the
macro pins).

![Routed block](runs/layout.png)

The picture is of the base revision in the run of commit 271ca5c. The die is 2.90 x 1.82 mm, with the four macro rows of the
floorplan, the datapath in the center band and the crossing bus over the
west gap.

**Both revisions are signed off by the sign-off command.** One `make
signoff SIGNOFF_ARGS=--record` in a clean clone of commit 271ca5c gave
SIGNOFF PASS for the base at 117.5 MHz (29 checks) and for the ECO
revision at 122 MHz (30 checks), and every own check passed on both
revisions with its fault run (clock report, layout, macro diodes, scan
shift, reset, views, touched instances, abstract comparison). The kit's
antenna rules read strictly (`make antenna-strict`, `make
eco-antenna-strict`) pass on both GDS files of that run with 0 markers.
`signoff run --release`, the kit's extra DRC rules and its density rules
were not run on this layout.

## Targets and results

Figures from the run of commit 271ca5c: one `make signoff
SIGNOFF_ARGS=--record` at 8 threads in a clean clone, which wrote
`runs/signoff.csv`, and the strict antenna reading of both GDS files of
that run. The later commits change documents only.
The sign-off command times every mode at the slow (1.08 V, 125 C), typical
and fast corners on extracted parasitics with 5% OCV.

| target | specification | base | ECO revision | run |
|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns) base, 122 MHz (8.196 ns) ECO | met: setup +0.352 ns at slow in func and mbist | met at 8.196 ns: setup +0.038 ns at slow in func and mbist (the base meets 8.196 ns; the ECO adds two hold cells) | sign-off, slack |
| hold | 50 ps uncertainty | met in every mode and corner, worst +0.016 ns at slow (func and mbist, `u_mbist.data_bit_reg` to `A_BIST_DIN[37]` of `u_pilot_ram_b0_k0`) and +0.051 ns at fast | met, worst +0.051 ns at fast and +0.068 ns at slow | sign-off, slack |
| ECO touched instances | at most 4% of the base's standard cells | | 2 of 61,565 (0.003%): two hold cells added by round 1 on the slow-corner hold path of the base; no register, clock cell or macro changed | `make touched`; sign-off, frozen and goals |
| port budgets and skew | 3.3, 3.7, 4.5, 4.1, 7.5 ns from the mean clock arrival; `mbist_mode` 40% of the period | met; port register skew 0.083 ns at slow (bar 0.5 ns); black-box port slack of the views +1.247 ns setup, +0.213 ns hold | met; port register skew 0.083 ns; black-box port slack +0.933 ns setup, +0.213 ns hold at 8.196 ns | sign-off, slack and clocks; `make views-check` |
| clock-pin slew | at most 150 ps at typical | met: 122.2 ps | the base's tree | sign-off, clocks |
| clock budget of the specification | insertion, skew, branch balance, port registers, macro lead | met: register skew 0.324 / 0.229 / 0.191 ns at slow / typical / fast against 0.41 / 0.30 / 0.25 ns, mean insertion 2.973 ns at slow, gated minus free +0.012 / +0.012 / -0.004 ns, macro lead 0.491 / 0.359 / 0.274 ns | the base's tree | `make clock-report` |
| slew, capacitance, fanout | Liberty limits | met in every mode and corner | met in every mode and corner | sign-off, electrical |
| four-branch 8K symbol | under 28,000 cycles | 27,652 cycles, also across a restart in mid-symbol | the same RTL | bench runs `workload`, `restart_period` |
| size | about 36,000 logic cells at W = 3, at most 64,000 | 36,774 logic cells, 7,713 registers, 14 macros; 61,565 placed cells, 4,808 of them macro diodes and 473 diodes from antenna repair | 61,567 placed cells | sign-off, size and placement |
| starting utilization | 53% at the floorplan | 53.04% on the fixed core; 54.00% at the first placement; 58.5% routed | 58.5% routed | `make check-layout`; sign-off, placement |
| outline | fixed at RTL freeze | die 2,897.28 x 1,818.18 um, core 2,877.12 x 1,795.50 um (1.60:1) | frozen | sign-off, goals and frozen |
| routing, DRC, LVS | Metal1 to Metal5, kit decks, no waiver | 5.14 m of wire, 0 router violations, no antenna violation, 0 DRC markers, LVS passes | the same | sign-off, routing, antenna, drc, lvs |
| antenna, the kit's rule read strictly | cumulative metal over gate area at most 200 | met: 0 markers on the GDS; the routing stages held every SRAM input to 59% and every cell input to 90% of the limit; 4,804 of 4,804 macro inputs and macro-driven gates have their own diode within 60 um | met: 0 markers | `make antenna-strict`, `make eco-antenna-strict`, `make macro-diodes` |
| static IR drop | within 3% per rail | VDD 0.132% (1.58 mV), VSS 0.118% (1.41 mV) | VDD 0.137% (1.64 mV), VSS 0.122% (1.46 mV) | sign-off, ir |
| power | | 85.1 mW in the workload run at 8.51 ns, 33.5 mW of it in the clock network | 88.3 mW at 8.196 ns, 34.8 mW of it in the clock network | sign-off, power |
| function on netlists | bench on both netlists, equivalence | gate simulation, equivalence with the RTL's synthesis and comparison with the RTL pass | gate simulation, equivalence with the RTL's synthesis and comparison with the RTL pass | sign-off, gatesim, equiv, rtl |
| bench, coverage, mutants | mutant bars | 16 of 16 items, 99.7% lines, 99.5% branches, 96.7% of mutants caught (95% in control logic) | the same RTL | sign-off, bench, coverage, mutants |
| restart, source pause and status runs | each run fails on the release it was written for | `restart_pattern`, `restart_period`, `source_pause`, `source_pause_isdbt`, `selftest_status` pass on the RTL; `restart_period` fails on the release 2.0 RTL (symbol 4 period 28,312 cycles), the other four on the release 1.1 RTL (`make ci` in a clean clone of commit c160437) | the same RTL | `make bench-extra`, `make bench-extra-fault` |
| ISDB-T Mode 2 and Mode 3 on the RTL | every carrier as the model | 56,180 and 112,340 carriers, 0 errors; 200 errors each on the release 1.0 sequence (`make ci` in a clean clone of commit c160437) | the same RTL | `make bench-isdbt`, `make bench-isdbt-fault` |
| scan | 8 chains, 0 to 6 within 10%, chain 7 hclk | shift simulation passes on all 8 chains and fails on two exchanged flops | passes on all 8 chains; fails on two exchanged flops | `make scan-sim`, `make scan-sim-fault` |
| no unknown control output after reset | four-state simulation | 29 control outputs known; fails on a flop whose reset is tied off | 29 control outputs known; fails on a tied-off reset | `make reset-x-sim`, `make reset-x-sim-fault` |
| hand-off views | LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode | written at 8.51 ns and read back as a black box at three corners; the check fails on a model without one pin, on a model without the arcs of `mbist_mode` and on an SDC that holds `mbist_mode` | written at 8.196 ns and read back at three corners; the same three faults fail; LEF equal to the base's | `make views`, `make views-check`, `make views-check-fault`, `make lef-compare` |

## Earlier releases

Release 1.0 is commit ca18eb9, release 1.1 commit 7df3aa1, release 2.0
commit 9e54b1f and release 2.1 commit 06ab998; each signed off both
revisions with the sign-off command. The layout of release 2.1 has no
macro diodes, and the strict antenna reading of its GDS files finds
`u_pilot_ram_b0_k1` `A_ADDR[4]` at 246 on Metal3 (runs: antenna diodes at
the macro pins). Release 1.1 corrected the
ISDB-T pilot sequence of release 1.0 by a metal-only change of both routed
1.0 databases. Its scripts stay in the tree (`eco/metal_fix.py`,
`eco/find_tap_pins.py`, `eco/compare_layers.py`, `eco/compare_grid.py`,
`eco/def_digest.py` and their fault scripts, with the digests of the 1.0
and 1.1 databases) and run with the Makefile of commit 7df3aa1. The 130 MHz
revision of release 1.2 (`eco/grade130/`, timing ECO rounds on base 1.1)
is deferred; its scripts and its configuration `signoff/icic_130.toml`
run with the Makefile of commit d0e1e21, and the `icic_130` rows of
`runs/signoff.csv` are from that work. Neither is part of the build or of
CI.

## Closed and open

Closed:

- The kit's antenna rule read strictly passes on both GDS files with 0
  markers (`make antenna-strict`, `make eco-antenna-strict`, with a fault
  run on three small layouts in `make ci`). The routing stages hold each
  SRAM input to 59% and each cell input to 90% of the limit while they
  repair antennas.
- Every macro input and every gate that a macro output drives has an
  antenna diode of its own beside it (`make macro-diodes` and its fault
  run).
- Both revisions were laid out again from a clean checkout in one `make
  signoff` and signed off by the sign-off command in every mode and corner.
  The clock report, macro diodes, scan shift, reset, layout, views,
  touched-instance and abstract checks and their fault runs pass.

Release 2.1 closed the pilot store ring, with which the block takes one
carrier per cycle across a restart, and its bench run `restart_period`.
Earlier releases closed the specification, the interface and the design
review, the reference model, the testbench, the flow with its repair
rounds on the extracted routed database, the ECO stage and its
touched-instance count, `mbist_mode` timing, and the hand-off views with
their read-back check.

Open:

- `signoff run --release`, the kit's extra DRC rules and its density rules
  were not run on the GDS files of this run.
- The antenna margins rest on few measurements. The 41% that an SRAM's
  inner metal can take is the figure found on the release 2.1 layout, and
  the 10% kept on cell inputs is twenty times the one gap measured between
  the strict reading and `check_antennas` (200.1 against 199.1). The strict
  reading runs outside `make signoff`, so a new layout is known to pass
  only once `make antenna-strict` and `make eco-antenna-strict` have run
  on it.
- The testbench leaves one mutant uncaught: `queue_push` held at 1 in the
  completion flags of the delay line's symbol queue. It can only change the
  flag of a second queued symbol, and the queue never holds two symbols
  when a last carrier enters. No test was added for it and it was not
  proved. The input stage's surviving mutant is proved to change no output
  by `make prove-input` (k-induction), outside CI.
- The restart, source pause and status runs and the ISDB-T Mode 2 and
  Mode 3 cases run on the RTL only, outside the sign-off bench, which is
  full at twelve runs, so gate-level simulation, coverage and mutants do
  not include them. No run measures the period of the first 1K symbol after
  a change from 8K extended carriers.
- `selftest_status` holds every status word to the interface's age of 12
  hclk cycles. SELFTEST_DONE was seen at most 199.7 ns after `mbist_done`
  rose, against 200 ns, so that check sits at its limit.
- On the release 1.1 RTL, `selftest_status` saw the empty status word in 11
  of 128 tests, not one test in three. `restart_pattern` stops at 200
  errors inside symbol 4 there, so its second dense restart (PP7 to
  ISDB-T) was not seen to fail on the release 1.1 RTL.
- The 130 MHz revision of release 1.2 is deferred (section Earlier
  releases).
- The sign of the DVB-T2 frame PN sequence is taken from carrier 0 alone.
  A deep fade on that carrier inverts one branch's pilot history until the
  next frame.

## Building and testing

The project needs the installed tools `signoff` (the sign-off command), Yosys
with `read_slang`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`),
Verilator, Icarus Verilog, SymbiYosys for `make prove-input`, Python 3 with
NumPy and pytest, GNU make, `patch`, and the IHP SG13G2 PDK under
`$PDK_ROOT`.

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's tests, `signoff run signoff/icic.toml --only
lock,design,bench,coverage,mutants`, the ISDB-T Mode 2 and Mode 3 cases
on the RTL and on the release 1.0 sequence (`make bench-isdbt`, `make
bench-isdbt-fault`), the restart, source pause and status runs on the RTL
and on the earlier release that each was written for (`make bench-extra`,
`make bench-extra-fault`), the strict antenna reading on three small
layouts (`make antenna-strict-fault`), and the flow through placement
(`make ci-flow`):
synthesis, floorplan, power grid, placement and setup repair, timing at
8.51 and 8.196 ns, the floorplan and scan check with its fault tests, the
flow checks on planted faults, and `signoff run signoff/icic.toml --early`
on the placed database.

`make signoff` runs three stages. `signoff-base` builds the base in
`build/flow` from a clean checkout to GDS and the hand-off views, and runs
`signoff run signoff/icic.toml` and the project's own checks on it.
`signoff-eco` runs the ECO rounds at 8.196 ns on the routed base into
`build/eco`, writes its GDS and views, counts the touched instances and
runs `signoff run signoff/icic_eco.toml` and the same own checks.
`signoff-compare` compares the ECO revision's abstract with the base's. A
failing check does not stop the others, and the target fails if any did.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

| target | what it does |
|---|---|
| `make synth` | Yosys synthesis to `build/flow/synth.v` and the cell count |
| `make place` | floorplan, power grid, placement, scan chains and setup repair |
| `make cts` | clock trees, the early macro clock branch and timing repair after them |
| `make diodes` | an antenna diode beside every macro input and every gate that a macro output drives, before global routing |
| `make groute`, `make route` | global routing with timing and antenna repair, detailed routing; both repair antennas with SRAM inputs held to 59% and cell inputs to 90% of the limit, as the later repair rounds do |
| `make post-route` | three repair rounds on the extracted routed database, the first two also balancing the clock branches on it, and a round that buffers the nets whose slew sizing cannot mend |
| `make final` | fill and the final database |
| `make gds` | `build/flow/6_final.gds`, streamed from the final DEF with the kit's layouts |
| `make views` | LEF, netlist, Liberty and SPEF per corner, SDC per mode in `build/flow/views` |
| `make views-check`, `make views-check-fault` | the LEF and Liberty read back into a fresh session and timed as a black box at each corner, and the same on a model without one pin, on a model without the arcs of `mbist_mode` and on a functional SDC that holds `mbist_mode` |
| `make signoff` | both revisions: all of the above, the sign-off command and the own checks below |
| `make eco`, `make touched`, `make touched-fault` | ECO rounds at 8.196 ns on the routed base, timed in every mode before each round, and the touched-instance list and count against 4% of the base, and the same on a copy with one instance in 15 moved |
| `make eco-gds`, `make eco-views` | GDS and hand-off views of the ECO revision in `build/eco` |
| `make lef-compare` | the ECO revision's abstract against the base's |
| `make timing` | placed timing at both periods and the report of the expected limits |
| `make check-floorplan`, `make check-layout` | floorplan and scan targets on the placed or routed database |
| `make clock-report` | skew and insertion per clock at three corners, held to the specification's clock budget |
| `make cell-count` | cells by kind at every stage |
| `make scan-sim`, `make scan-sim-fault` | scan shift through every chain of the routed netlist, and the same on two exchanged flops |
| `make reset-x-sim`, `make reset-x-sim-fault` | four-state check that no control output is unknown after reset, and the same on a flop whose reset is tied off |
| `make bench-isdbt`, `make bench-isdbt-fault` | the testbench on the ISDB-T Mode 2 and Mode 3 cases in a Verilator build of its own, and the same on the release 1.0 sequence, which must fail |
| `make bench-extra`, `make bench-extra-fault` | the runs `restart_pattern`, `restart_period`, `source_pause`, `source_pause_isdbt` and `selftest_status` on the RTL, and each again on the release RTL that it must fail on, rebuilt from `tests/release_1_1_rtl.patch` or `tests/release_2_0_rtl.patch` |
| `make prove-input` | k-induction proof of the input stage's surviving mutant (outside CI) |
| `make macro-diodes`, `make macro-diodes-fault` | every macro input and macro-driven gate has a diode of its own within 60 um on the final database, and the same on a copy with the diode of one address pin removed |
| `make antenna-strict`, `make eco-antenna-strict`, `make antenna-strict-fault` | the kit's antenna rule read strictly on the GDS of the base or the ECO revision (outside `make signoff`, about 25 minutes each), and the same on three small layouts that must fail, pass and fail |
| `make diode-join-layers` | for each macro input, the lowest metal on which the route wires join it to its diode (a report) |
| `make extra-drc`, `make eco-extra-drc` | the kit's extra DRC rules on the GDS of the base or the ECO revision (outside `make signoff`) |
| `make picture`, `make layout-picture` | `runs/place.png` and `runs/layout.png` |
| `python3 model/generate_cases.py` | regenerates the testbench vectors in `tests/cases` |

## Documents

- `doc/specification.rst`: the function, bit-exact, with floorplan, clocking, resets and modes
- `doc/interface.rst`: ports, register map and handshakes
- `doc/integration.rst`: outline, pins, power, clocks, views and test for chip integration
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/README.rst`: the table of flow runs and their records
