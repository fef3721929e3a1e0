Design review
=============

The plan of the block was reviewed before design work by reviewers who had no
part in it, and a second set of cases was worked through the plan and the
specification later. Each finding below was shown with a failing case. The
table gives the fix and the test or run that covers it. The tests and runs of
the first three tables pass at the commit named in the README.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - DR-1
     - serious
     - DVB-T2 8K PP7 with pilots packed two per word reached the store 96 carriers late, so grid points 6 to 90 were written after the canceller had used them.
     - Each pilot is written into its half word as it arrives, with the bit mask. The lead is derived as 231 of 256 carriers at W = 6.
     - Bench runs ``workload`` (PP7) and ``pilots`` (PP8), bit-exact against the model.
   * - DR-2
     - serious
     - The first P2 symbol's fit used the previous frame's last symbols, so every frame wrote false slopes into the smoother.
     - A DVB-T2 frame start clears the history and P2 symbols are never stored. The smoother holds its coefficients until three symbols are stored.
     - Bench run ``frames``: frames of 7 symbols with two P2 symbols, against the model.
   * - DR-3
     - serious
     - A core reset in mid-frame restarted the phase at 0, so data carriers were taken as pilots until the next frame flag.
     - The phase is unknown until a ``frame`` flag arrives, and carriers pass unchanged until then. Each stored symbol keeps its phase.
     - Bench run ``core_reset``: pass-through until the frame flag, cancellation after it.
   * - DR-4
     - minor
     - The slope per symbol period was used as the change over the FFT window, so ISDB-T mode 3 with GI 1/8 over-cancelled by 12.5%.
     - The normalizer divides by 1 + GI.
     - Model test of the residual leakage at two guard intervals. Bench run ``guard``.
   * - DR-5
     - serious
     - A second synchronizer on hresetn dropped a write in the first cycle after reset, and a core reset cleared the crossing bus.
     - hresetn is used directly and its removal is timed. The crossing-bus stages have no reset.
     - Bench runs ``hreset`` (write and read in the first cycle after reset, and the held values written back in the first two cycles after a later reset, with no restart) and ``core_reset`` (bus words two cycles later through it).
   * - DR-6
     - serious
     - At the band edges grid points read pilots that do not exist, the tail grid points were never released, and taps reached into the next symbol.
     - The pilot pair slides inside the band, the last carrier releases the tail, and taps outside 0 to N-1 are masked.
     - Every bench run compares the first and last carriers of every symbol, at 1K, 2K and 8K.
   * - DR-7
     - serious
     - An FFT size change between symbols switched one register set while the previous symbol was still in the delay line.
     - A descriptor is latched at each first carrier and every unit uses the entry of its own symbol.
     - Bench run ``config_change`` under full traffic, against the model.
   * - DR-8
     - serious
     - mbist_mode raised in mid-symbol switched A_BIST_EN during an access, and zeros left the delay line as valid carriers afterwards.
     - The datapath is held in reset during a self-test, every MEN is low a cycle either side of a change of A_BIST_EN, and leaving the test is a restart.
     - Assertion in the macro wrappers. Bench run ``selftest`` entering the test in mid-symbol and resuming traffic.
   * - DR-9
     - serious
     - Metal5 straps over the pin strip alone left every macro array unpowered.
     - Metal5 straps cover every macro's whole height, and VDDARRAY! joins VDD.
     - CI flow through placement, which fails on an unconnected supply.
   * - DR-10
     - serious
     - An outer coefficient macro with write registers in the channel wrote back one cycle after its 6-cycle slot.
     - The coefficient macros take the inner center and east slots, and their write inputs come straight from the update register.
     - Assertion in the coefficient store that each write follows its read within 6 cycles. Placed timing of the write path.
   * - DR-11
     - serious
     - The macro inputs need up to 1.05 ns of hold at the slow corner, so registers at the pins missed hold by about 0.5 ns.
     - The macro clock branch runs about 0.5 ns early and hold repair adds the rest.
     - Hold at slow and fast in every mode, and the skew report of the macro branch (first full pass).
   * - DR-12
     - minor
     - A 10% balance rule over all eight chains could not hold with a short hclk chain.
     - The rule covers chains 0 to 6. Chain 7 is as long as the hclk domain.
     - Floorplan and scan check in CI, once the chains are stitched.
   * - DR-13
     - minor
     - An ECO goal of 8.197 ns passed 121.996 MHz.
     - The ECO goal is period_ns at most 8.196.
     - Goals of the ECO sign-off configuration.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - DR-14
     - serious
     - At the lower band edge of DVB-T2 PP8, a fit over four pilots per symbol needs carrier 282 before carrier 0 can be cancelled, beyond the 256 carriers of the delay line.
     - Each symbol contributes the two pilots that bracket the grid point, and at the lower edge the first two pilots of the band. The release rule (g + 192) keeps the lead at 231.
     - Model test of PP8 grid point 0. Bench run ``pilots`` (PP8, first carriers bit-exact).
   * - DR-15
     - serious
     - A fit of intercept and time slope alone reads the frequency slope of a static delayed path as a change in time, a slope ratio of 0.147 for 8 samples in 8K PP7.
     - Each symbol's pilots are interpolated in frequency to the grid point before the time fit, so the frequency slope enters every symbol alike.
     - Model test with a static path delayed by 8 samples in 8K PP7: the slope stays near 0.
   * - DR-16
     - serious
     - After a reset or self-test with the sources at different positions, the four branches stayed one round apart for good.
     - Each branch discards carriers up to its next ``first`` and waits for the other three. A failed flag check realigns in the same way.
     - Bench run ``core_reset`` with the four sources held at different positions when the reset is asserted. Run ``flow_control`` with a misaligned flag.
   * - DR-17
     - serious
     - After a core reset alone the core fell back to its reset configuration while the register file still read ISDB-T, and a write during a transfer was lost.
     - The core reports when it holds no configuration, the register file sends it again, and the core takes no carriers until it has one. A write during a transfer is followed by one more transfer.
     - Bench run ``core_reset`` in ISDB-T, which differs from the reset configuration, with a write during a running transfer.


.. list-table:: Review of the self-test change
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - DR-18
     - serious
     - With the self-test's own capture removed, the stores' capture registers are part of the datapath, which the self-test holds in reset, and their gates open only on functional reads. Element (r1, w0) then compares all ones with a register that holds 0 or the last functional word, and all 14 fail flags are set on a good part.
     - Each capture register holds the whole word, and its clock gate also opens on a self-test read, one cycle after A_BIST_REN. The gate enable for the self-test comes from the controller, outside the datapath reset.
     - Bench run ``selftest_traffic``: a good part enters the self-test in mid-symbol after traffic, passes with the fault-free signature and resumes. Run ``selftest_fault`` still fails on exactly its three stuck macros.
   * - DR-19
     - serious
     - A core reset in the middle of a self-test element cleared A_BIST_EN and A_BIST_MEN asynchronously in the same instant, so A_BIST_MEN changed inside its setup and hold window and A_BIST_EN changed next to an access.
     - The BIST enables have no asynchronous reset. A core reset sends the sequencer to idle, the enables fall at the next clock edge and A_BIST_EN one edge later. The minimum core reset of 4 cycles covers both edges.
     - Bench run ``selftest_reset``: a core reset of minimum length at a random point of an element, with the macro models checking that every enable changes only at a clock edge and that both enables are low around each A_BIST_EN change, then a full self-test that passes.
   * - DR-20
     - serious
     - The ECO freezes the clock tree but keeps the 150 ps clock-pin slew limit, while the base had 331 ps on 51 flip-flops near the delay line, with leaf buffers up to 230 um from their sinks, and a port register skew 9 ps inside its limit.
     - The base passes every clock check before the ECO starts, the project's clock report included. Clock buffers are locked at the positions that the tree builder chose and the other cells are legalized around them; the delay cells that the balance after routing adds are locked with them. The ECO moves no register and no clock cell.
     - Sign-off clock checks of the base; the ECO configuration's frozen clock tree and clock checks; the touched-instance list of the ECO.
   * - DR-21
     - minor
     - The BIST address, data, mask and enables fan out from one controller to all 14 macros and carried 15 slew and 5 capacitance misses. A compare hung on the stores' capture outputs would load the path to the bank multiplexers.
     - Each macro gets its own buffer on every BIST input beside its pins before repair builds the rest of the tree, so hold delay lands on each macro's branch. The compare takes one XOR per capture bit and registers its result beside the macro.
     - Sign-off electrical check; placed timing of the bank multiplexer paths at 8.196 ns.

The plan of release 1.1 (the ISDB-T pilot sequence, corrected on the routed
databases by metal and vias alone) was reviewed in the same way against the
requirements, the plan, the earlier findings and the implemented block.
Release 2.0 lays both revisions out again from the mended RTL, so the
metal-only change is no longer built. The runs of this table belong to
release 1.1 and run at its commit, 7df3aa1.

.. list-table:: Review of release 1.1
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - DR-22
     - serious
     - The frozen check's ``layers`` names the layers that must stay unchanged. Naming the changed layers instead (Via1 to Metal3) fails the check at once on the new wire of the tie net, so base 1.1 could never pass.
     - ``layers`` names every routing and cut layer that must stay unchanged (Via3 to TopMetal2). The changed masks are the ones left out.
     - Sign-off of base 1.1: the frozen check with ``base_layers``, ``pins``, ``outline``, ``clock_tree`` and those layers kept. ``make eco-metal-only`` runs the same check on the ECO revision against release 1.0.
   * - DR-23
     - serious
     - A trace from the data inputs of all 11 sequence registers also reaches the start select of DVB-T2 8K normal carriers and may reach an inverter of ``desc_standard`` that the frame-sign test shares. Tying such pins loads the 8K start state in ISDB-T or applies the carrier 0 sign test to ISDB-T symbols, and a tie of the wrong polarity breaks DVB-T2.
     - Only pins in the cone of ``sequence_state[10]`` that take ``desc_standard`` (or a buffered or inverted copy) on gates whose output stays in that cone are candidates. The tie polarity comes from the gates' Liberty functions: the edited cone must equal the cone with ``desc_standard`` low for every value of its leaves. The rewired netlist is proved against the resynthesized corrected RTL before any wire is added, and the stage stops otherwise.
     - ``eco/find_tap_pins.py`` (its printed candidates, pins and exhaustive check); the stage's proof ``build/base/reports/rewired_equiv.txt`` and its failure on the unchanged start (``make rewired-equiv-fault``); sign-off equiv and rtl on base 1.1; bench runs in DVB-T2 8K normal carriers (``workload``) and ISDB-T (``guard``, ``core_reset``).
   * - DR-24
     - serious
     - The held wafers carry the 1.0 cells exactly. A rebuild accepted on matching sign-off figures can differ by one buffer a site away after a tool or kit change, and base 1.1 then passes ``base_layers`` against the rebuild while its metal misses that cell's pins on the wafers.
     - The rebuilt start is compared with the committed digest of the 1.0 release database (``eco/release_1_0.digest``, the DEF from its die area on), and the metal fix depends on that compare.
     - ``make start-check`` on every build, and ``make start-check-fault``, which moves one buffer by one site and must fail.
   * - DR-25
     - serious
     - The flow's incremental routing deletes the whole wire of each touched net, routes it again on Metal2 to Metal5, may rip up neighbors (clock nets too) and repairs antennas with diodes. One diode on the new branch fails ``base_layers`` and ends the metal-only release.
     - ``eco/metal_fix.py`` keeps every wire. It cuts only the dead pieces into each reconnected pin on the layers that the fix changes anyway, routes the one new path on a scratch copy with every other wire fixed, with Metal2 and Metal3 named, and adds that path to the tie net of the rewired database. It stops on a router violation, on any other wire changed on the scratch copy, on a layer outside the named ones and on an antenna violation. No diode is inserted.
     - ``eco/compare_layers.py`` (only the two nets changed, one losing and one gaining wires, and the list of changed masks); sign-off of base 1.1: frozen, antenna, routing and drc. The routing check failed on the first pass of the release 1.1 run (three vias laid twice on the tie net, a kept via landing below the minimum area) and passed after the fix (runs: release 1.1 metal-only fix).
   * - DR-26
     - serious
     - Run as in release 1.0, the 122 MHz configuration still names the 1.0 synthesis, design description and base, so equiv and rtl fail on ``sequence_state[10]`` and frozen (logic) fails on the moved pins.
     - The ECO revision has its own configuration: base 1.1 as the frozen start, the resynthesized corrected RTL as the synthesis, the corrected design description. The ECO rounds read base 1.1 and its guides.
     - Sign-off of ECO 1.1.
   * - DR-27
     - minor
     - The plan said to fill the changed layers again, but the block has filler cells and no metal fill. The standard's whole table of 39 starting states would be an outside data set in the tests.
     - Nothing is filled again. The model test types in the two Mode 1 states and one state each of Modes 2 and 3.
     - Model test ``test_isdbt_segment_starting_values``, which fails on the 1.0 sequence (runs: ISDB-T pilot sequence).

The 130 MHz revision of release 1.2 is deferred. The runs of this table
run at commit d0e1e21.

.. list-table:: Review of release 1.2
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-28
     - serious
     - The rounds route the touched nets by deleting their wires and running a detailed route that holds no net, and the router rips up a neighbour to mend a short. At 7.692 ns there are edits all over the block, and one clock leaf routed again can break the clock-pin slew (145.4 ps against 150 ps), the register skew or the macro lead, which the frozen tree can no longer repair.
     - During each round's detailed route every clock net gives up its pins and its wire, and blockages of exactly that wire's shapes stand in its place; afterwards the net gets its pins and wire back. A resized or moved cell with a signal pin under a clock wire goes back to its old cell and place before the route. After each round every clock net is compared with base 1.1, pins and route pieces, and every budget row of the clock report, clock-pin slew included, must pass or fail as base 1.1's does. The stage stops on any difference.
     - ``eco/grade130/clock_nets.py`` after each round and ``make grade-clock-nets`` with its fault (``make grade-clock-nets-fault``, a moved piece of a leaf net); the per-round clock reports of the stage; sign-off clocks and frozen (``clock_tree``) of the 130 MHz revision.
   * - DR-29
     - serious
     - Register skew is held to 5% of the period at slow, derived at 8.196 ns because the tree is frozen through the ECO. At 7.692 ns the rule gives 0.385 ns and the frozen tree has 0.388 ns, but the clock report's fixed table still held 0.41 ns and would pass.
     - The clock report derives the skew budget from the revision's period (``CLOCK_BUDGET_PERIOD``): 0.385, 0.282 and 0.235 ns at 7.692 ns. The tree's excess is a listed miss of the 130 MHz revision.
     - ``make grade-clock-report``, which fails at slow on 0.388 ns; the pending list and the README. At 8.196 ns the derived budget equals the table of release 1.1 (0.41, 0.30, 0.25 ns).
   * - DR-30
     - serious
     - The fallback signed the revision off at the best period met, so a database at 7.9 ns would give SIGNOFF PASS and hand-off views at a period other than 130 MHz.
     - The goal stays at 7.692 ns. If the rounds miss it, the miss is listed with the best period reached and its limit, and the revision is handed off as not signed off.
     - The period goal of ``signoff/icic_130.toml`` (``period_ns`` at most 7.692); the pending list and the README.
   * - DR-31
     - minor
     - Hold was repaired only at fast and in func. The macro inputs need up to 1.05 ns of hold at slow, and the shift paths were the closest at fast (+0.061 ns on ECO 1.1), so one shift-hold miss would stop the rounds.
     - Each round reads hold on its extraction at slow and fast with every mode strap free, which times the shift paths' same-edge checks with the functional ones, and repairs hold after setup with the 50 ps margin wherever that reading misses. The rounds' timing covers func, mbist and scan_shift at the three corners before each round and after the last.
     - The per-mode tables of the stage (``build/grade130/reports``, runs: 130 MHz revision); sign-off slack of the 130 MHz revision in every mode and corner.
   * - DR-32
     - minor
     - The configuration keeps logic, pins, outline and clock tree, and the touched list counted a moved register without failing, so a moved register or macro could pass.
     - The touched list fails on any register, clock cell, clock load or macro that was added, removed, resized, moved or rewired, and the grid's special wires are compared with base 1.1.
     - ``make grade-touched`` and ``make grade-touched-fault`` (a moved register and a resized clock buffer must fail); ``make grade-grid`` and ``make grade-grid-fault`` (a strap moved by one track must fail).
