Runs
====

Each row is one full-size run of the flow. Records of the runs that decided
something are listed below the table.

==============================  ================  ==========  ============  ============  ========  =====  ============
Run                             Stage reached     WNS (ns)    TNS (ns)      Hold (ns)     Overflow  DRC    Area (um2)
==============================  ================  ==========  ============  ============  ========  =====  ============
first RTL, 8.51 ns              detailed place    -6.348      -1062.73      -0.235        not run   n/a    2,876,394
first RTL, 8.196 ns             detailed place    -6.662      -1342.98      -0.235        not run   n/a    2,876,394
timing-driven, 8.51 ns          setup repair      -2.443      -42.03        -0.248        not run   n/a    2,872,144
timing-driven, 8.196 ns         setup repair      -2.757      -51.60        -0.248        not run   n/a    2,872,144
neighbor sum split, 8.51 ns     setup repair      +0.347      0.00          -0.257        not run   n/a    2,832,299
neighbor sum split, 8.196 ns    setup repair      +0.033      0.00          -0.257        not run   n/a    2,832,299
CI, commit d44f3c7, 8.51 ns     setup repair      +0.410      0.00          -0.256        not run   n/a    2,830,172
CI, commit d44f3c7, 8.196 ns    setup repair      +0.096      0.00          -0.256        not run   n/a    2,830,172
first routed, commit f1f25d2    sign-off          -6.380      -551.80       +0.028        0         0      2,976,551
second run, commit 593a4c2      sign-off          -0.792      -0.79         -0.019        0         0      3,052,256
CI, commit cda5e70, 8.51 ns     setup repair      -1.855      -196.13       -0.194        not run   n/a    2,871,105
CI, commit cda5e70, 8.196 ns    setup repair      -2.169      -296.98       -0.194        not run   n/a    2,871,105
closure run 1, commit 478ee64   sign-off          -0.905      -0.91         +0.045        0         0      2,981,687
closure run 2, commit d57810d   sign-off          -0.310      -1.44         +0.040        0         0      2,985,604
closure run 2 at 8.196 ns       sign-off          -0.624      -4.72         +0.040        0         0      2,985,604
closure run 3, commit e5cf243   sign-off          +0.527      0.00          +0.051        0         0      2,986,279
closure run 4, commit 7d67e16   sign-off          +0.333      0.00          +0.004        0         0      2,982,665
candidate run, commit 23e35ab   sign-off          +0.333      0.00          +0.004        0         0      2,982,665
candidate run at 8.196 ns       sign-off          +0.019      0.00          +0.004        0         0      2,982,665
release run, commit ca18eb9     sign-off          +0.461      0.00          +0.056        0         0      2,984,948
release run at 8.196 ns (ECO)   sign-off          +0.147      0.00          +0.056        0         0      2,984,948
1.1 first pass, commit 1d4aa3c  sign-off          +0.461      0.00          +0.056        0         0      2,984,948
release 1.1, commit 7df3aa1     sign-off          +0.461      0.00          +0.056        0         0      2,984,948
release 1.1 at 8.196 ns (ECO)   sign-off          +0.147      0.00          +0.056        0         0      2,984,948
1.1 confirmation, 9bd4897       sign-off          +0.461      0.00          +0.056        0         0      2,984,948
1.1 confirmation, ECO           sign-off          +0.147      0.00          +0.056        0         0      2,984,948
ECO trial, 7.95 ns, 3a1ec16     ECO rounds        -0.203      -0.20         +0.056        0         0      2,984,957
ECO trial, 7.95 ns, 6925f13     ECO rounds        +0.192      0.00          +0.056        0         0      2,984,962
130 MHz base 1.1, 7.692 ns      timing            -0.357      -2.93         +0.056        0         0      2,984,948
130 MHz round 1, 4ab6c21        ECO round         -0.040      -0.07         +0.056        0         0      2,985,017
130 MHz round 2, 4ab6c21        ECO round         -0.010      -0.01         +0.056        0         0      2,985,020
130 MHz round 3, 4ab6c21        ECO round         +0.002      0.00          +0.056        0         0      2,985,040
2.0 first base at 8.196 ns      timing            -0.197      -0.28         +0.053        0         0      n/a
2.0 base, commit e5b539d        sign-off          +0.117      0.00          +0.053        0         0      2,990,612
2.0 base e5b539d, ECO           sign-off          +0.035      0.00          +0.053        0         0      2,990,383
release 2.0, commit 9e54b1f     sign-off          +0.117      0.00          +0.042        0         0      2,990,717
release 2.0 at 8.196 ns (ECO)   sign-off          +0.035      0.00          +0.052        0         0      2,990,538
2.1 first base, 284b2e1         electrical round  -0.111      -0.11         +0.051        0         0      n/a
2.1 base, commit 672a090        sign-off          +0.237      0.00          +0.051        0         0      2,998,469
2.1 gates left out, b11a09c     electrical round  -0.111      -0.11         +0.051        0         0      n/a
2.1 base 672a090, ECO           sign-off          +0.048      0.00          +0.051        0         0      2,998,474
release 2.1, commit 6b206d8     sign-off          +0.236      0.00          +0.051        0         0      2,998,287
release 2.1 at 8.196 ns (ECO)   sign-off          +0.048      0.00          +0.051        0         0      2,998,309
macro diodes, commit d06a1d8    sign-off          +0.326      0.00          +0.057        0         0      3,024,322
macro diodes at 8.196 ns (ECO)  sign-off          +0.012      0.00          +0.057        0         0      3,024,322
antenna margins, 271ca5c        sign-off          +0.352      0.00          +0.051        0         0      3,024,507
antenna margins, 8.196 ns (ECO) sign-off          +0.038      0.00          +0.051        0         0      3,024,540
==============================  ================  ==========  ============  ============  ========  =====  ============

Area is standard cells and macros. WNS and TNS are setup at the slow corner,
hold is at the fast corner. Rows up to the CI run are from placement
estimates with ideal clocks. The setup repair works at 8.196 ns, and the
same database is timed at both periods. Routed rows are the sign-off
command's figures at 8.51 ns, on extracted parasitics with propagated
clocks, in the worst mode, and DRC counts the kit's deck. Rows from commit
cda5e70 on estimate wires with the extracted capacitance, about twice the
earlier rows' estimate, so they read worse for the same layout. The second run
was made without the kit's extra DRC rules. The first pass of release 1.1
passed every check of base 1.1 but routing (four router violations on the
new path, runs: release 1.1 metal-only fix); the rows of release 1.1 are
base 1.1 and its ECO revision, made by the metal-only fix from the rebuilt
1.0 base. The confirmation run repeated the second pass at commit 9bd4897
in the same clone and gave the same databases and figures. The two ECO trials ran the rounds on a copy of base 1.1 at
7.95 ns (runs: ECO trial on the closure database, Trials on base 1.1); their
figures are the rounds' own timing on the extraction, and their DRC column
is the router's count. The rows of release 2.0 are laid out from the mended
RTL (runs: release 2.0). The first base of release 2.0 failed the
sign-off's clock-pin slew; its row gives the ECO rounds' timing at
8.196 ns on its extraction. The base of commit e5b539d passed the sign-off
command but missed the clock budget's macro branch lead (0.682 ns at slow
against at most 0.6 ns); commit 9e54b1f mends it. The rows of release 2.1 are laid out from
the pilot store ring (runs: release 2.1). Its first base missed the clock
budget after the electrical round and was not timed by the sign-off
command; its row gives the round's timing at 8.196 ns on its extraction.
The base of commit 672a090 passed the sign-off command but missed the
clock budget's register skew. The row of commit b11a09c reruns the
electrical round on a copy of the same post-route database (runs: release
2.1, Clock gates left out of the split) and stops there. The release rows
come from one ``make signoff`` in a clean clone of commit 6b206d8. Its base
holds +0.051 ns at fast and +0.049 ns at slow. The macro diode rows come
from one ``make signoff`` at commit d06a1d8, whose stages up to the
clock-tree repair were built at commit 06ab998 from the same inputs (runs:
antenna diodes at the macro pins); its routed base met 8.196 ns, so the ECO
rounds changed nothing. Both GDS files of that run fail the strict antenna
reading, which is not part of this table. The antenna margin rows come
from one ``make signoff`` in a clean clone of commit 271ca5c, whose routing
stages hold SRAM inputs to 59% and cell inputs to 90% of the antenna limit;
both of its GDS files pass the strict reading with 0 markers (runs:
antenna diodes at the macro pins).

Records
-------

- Antenna diodes at the macro pins
- Release 2.1: the pilot store ring in place of the restart hold
- Release 2.0: three RTL faults and the timing of mbist_mode
- Release 1.1: metal-only fix of the pilot sequence tap
- ISDB-T pilot reference sequence
- Closure runs after the self-test change
- Extra DRC rules on the delivered GDS
- Clock tree: leaf placement, gated branches and insertion
- Placer trial buffering
- Routed base timed at 8.196 ns
- ECO trial on the closure database
- 130 MHz revision

- First placement of the RTL
- Power grid: Metal5 straps over the logic
- Scan chains and synchronizers
- Timing-driven placement and setup repair
- Canceller neighbor sum in carry-save form
- Flow checks on planted faults
- Scan enable without a buffer tree
- Global routing, timing and antennas
- Scan chain ends and the port buses
- First routed run and sign-off
- Second routed run with corrected wire estimates
