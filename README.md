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

The die is 2.90 x 1.82 mm, with the four macro rows of the floorplan, the
datapath in the center band and the crossing bus over the west gap.

**The block is not signed off.** The last whole sign-off run ended in
SIGNOFF @@VERDICT@@, and every miss stands in `signoff/pending`.

## Targets and results

@@RESULTS@@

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

@@OPEN@@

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
