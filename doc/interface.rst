ICI canceller interface
=======================

This page gives everything that can be seen at the ports and registers of
``icic``. You can verify the block from it and from the function in the
specification alone.

Ports
-----

.. table:: Ports (x is the branch, 0 to 3)

   =========================  ===  =====  ========  =====================================
   port                       dir  width  edge      clock and meaning
   =========================  ===  =====  ========  =====================================
   core_clk                   in   1      west      core clock
   core_rst_n                 in   1      west      core reset, asserted low, asynchronous
   carrier_inx_data           in   24     west      core_clk, I in 23:12, Q in 11:0
   carrier_inx_first          in   1      west      core_clk, first carrier of a symbol
   carrier_inx_frame          in   1      west      core_clk, first symbol of a frame
   carrier_inx_valid          in   1      west      core_clk
   carrier_inx_ready          out  1      west      core_clk
   carrier_outx_data          out  24     east      core_clk
   carrier_outx_first         out  1      east      core_clk
   carrier_outx_frame         out  1      east      core_clk
   carrier_outx_valid         out  1      east      core_clk
   carrier_outx_ready         in   1      east      core_clk
   tdi_in_data                in   144    north     core_clk
   tdi_in_valid               in   1      north     core_clk
   tdi_out_data               out  144    south     core_clk
   tdi_out_valid              out  1      south     core_clk
   hclk                       in   1      west      AHB-Lite clock
   hresetn                    in   1      west      hclk, reset, asserted low
   hsel                       in   1      west      hclk
   haddr                      in   12     west      hclk
   htrans                     in   2      west      hclk
   hwrite                     in   1      west      hclk
   hsize                      in   3      west      hclk
   hwdata                     in   32     west      hclk
   hready                     in   1      west      hclk
   hreadyout                  out  1      west      hclk
   hrdata                     out  32     west      hclk
   hresp                      out  1      west      hclk
   test_mode                  in   1      west      static, scan test
   scan_enable                in   1      west      scan shift enable
   scan_in                    in   8      west      chain inputs
   scan_out                   out  8      west      chain outputs
   mbist_mode                 in   1      west      core_clk, self-test request
   mbist_done                 out  1      west      core_clk
   mbist_fail                 out  1      west      core_clk
   =========================  ===  =====  ========  =====================================

Carrier streams
---------------

Each carrier port is a valid/ready stream. A carrier moves in a cycle in
which valid and ready are both high at the rising edge of core_clk. A source
must hold its carrier and flags while valid is high and ready is low. Data is
two's complement. ``first`` marks carrier 0 of a symbol and ``frame`` the
first carrier of the first symbol of a frame.

The four inputs are taken in lockstep: the block takes carrier k of branches
0, 1, 2 and 3, in that order, before carrier k+1 of any branch, and raises
``ready`` on a branch only while that branch's skid buffer has room. With
every source valid and every sink ready, the block takes one carrier per
cycle, so a four-branch 8K symbol with extended carriers enters in 27,652
cycles. A new symbol may follow with no idle cycle.

Each output carries the corrected carriers of its branch in input order, with
the same ``first`` and ``frame`` flags. A carrier leaves about 256 carriers of
its branch after it entered, or earlier once the last carrier of its symbol
has entered. The outputs stay in lockstep too: when one sink is not ready,
the block stops issuing to all four, and once the block is full it lowers
``ready`` on its inputs. Each output has a skid buffer of 3 carriers, so one
output runs at most 3 carriers ahead of another, and after a failed check at
most 3 carriers per branch that were already in it still leave.

A symbol must arrive complete. The flags of the four carriers of one round
must agree, ``first`` must be set exactly at carrier 0, and ``frame`` only
with ``first``. A violation counts in ``ALIGN_ERRORS`` and realigns the
branches (see the specification, section Input stage).

Registers
---------

The register file is an AHB-Lite slave on hclk. Every transfer completes with
zero wait states and an OKAY response (``hreadyout`` high, ``hresp`` low),
including during reset. The block decodes ``haddr[11:2]``, and ``hsize`` is
not checked, so every access is a 32-bit access. Unmapped addresses read as
zero and ignore writes. Writes to read-only registers are ignored.

.. table:: Register map

   =======  ==================  ====  ============  ======================================
   address  register            type  reset         fields
   =======  ==================  ====  ============  ======================================
   0x000    ID                  RO    0x1C1C_0001   block identification
   0x004    CTRL                RW    0             [0] ENABLE, [8] SELFTEST
   0x008    CONFIG              RW    0             [0] STANDARD, [3:1] FFT_MODE,
                                                    [6:4] PATTERN, [10:8] GI,
                                                    [14:12] SMOOTH_SHIFT, [23:16] NUM_P2
   0x00C    STATUS              RO    0             [0] CONFIG_BUSY, [1] CORE_CONFIGURED,
                                                    [2] PHASE_KNOWN, [3] PRIMED,
                                                    [4] SELFTEST_BUSY, [5] SELFTEST_DONE,
                                                    [6] SELFTEST_FAIL
   0x010    SELFTEST_FAILS      RO    0             [13:0] fail flag per macro
   0x014    SELFTEST_SIGNATURE  RO    0             MISR signature of the last self-test
   0x018    ALIGN_ERRORS        RO    0             [15:0] alignment errors, saturating
   =======  ==================  ====  ============  ======================================

Unnamed bits read as zero. ``STANDARD`` is 0 for DVB-T2 and 1 for ISDB-T.
The codes of ``FFT_MODE``, ``PATTERN`` and ``GI`` are those of the
specification, section Symbol parameters. ``NUM_P2`` is the number of P2
symbols at the start of each DVB-T2 frame.

Writing 1 to ``CTRL.SELFTEST`` requests a self-test. The bit reads 1 until
the request has reached the core, unless it is written 0 before. ``SELFTEST_FAILS`` has bits 0 to 7 for the
pilot macros of branch 0 bank 0, branch 0 bank 1, branch 1 bank 0 and so on,
bits 8 to 11 for the coefficient macros of branches 0 to 3, and bits 12 and
13 for the delay-line macros 0 and 1.

Configuration and status transfer
---------------------------------

``CTRL`` and ``CONFIG`` are handed to the core as one word by a four-phase
request/acknowledge handshake through two-flop synchronizers. A transfer
starts after every write to ``CTRL`` or ``CONFIG``, after the end of
``hresetn`` and whenever the core reports that it holds no configuration
(after a core reset). It takes at most 4 hclk and 4 core_clk cycles.
``STATUS.CONFIG_BUSY`` is set while a transfer runs or waits.

The core returns its status (``CORE_CONFIGURED``, ``PHASE_KNOWN``,
``PRIMED``, the self-test results and ``ALIGN_ERRORS``) by the same kind of
handshake, over and over, so a status register shows the core's state of at
most 12 hclk cycles before. The status registers read zero from the end of
``hresetn`` until the first status word arrives.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. table:: Outcomes of colliding requests

   ===================================================  ==============================================
   case                                                 outcome
   ===================================================  ==============================================
   write to CTRL or CONFIG while a transfer runs        the register takes the value at once, and one
                                                        more transfer with the newest values follows
   several writes while a transfer runs                 one more transfer, with the last values
   read of a register in the cycle after its write      returns the written value
   read of a status register while a status word        returns the old or the new word, either is
   arrives                                              allowed
   CTRL.SELFTEST written while a self-test runs         the request is dropped when it reaches the core
   mbist_mode rises while a self-test runs              no second test starts
   CTRL.SELFTEST written while mbist_mode is high       the request is dropped when it reaches the core
   CTRL.SELFTEST written 0 while it reads 1             the next read gives 0, and whether the
                                                        requested test runs is free
   configuration reaching the core near a first         applies to that symbol if it completed 16 or
   carrier                                              more cycles before it, otherwise the order is
                                                        free
   core reset during a transfer                         the transfer is repeated after the reset
   hresetn during a transfer                            the reset values are sent after the reset
   write to CTRL or CONFIG with its address phase in    one transfer, with the written values, which
   the first or second hclk cycle after hresetn rises,  take the place of the reset values
   or later before the transfer of the reset values
   has started
   ===================================================  ==============================================

Self-test ports
---------------

A rising edge of ``mbist_mode``, sampled on core_clk, starts a self-test at
any time, also in traffic. ``mbist_mode`` high when a core reset ends counts
as a rising edge, so a test starts after the reset. While the test runs and
while ``mbist_mode`` stays high, the datapath is held in reset and every
carrier ``ready`` and ``valid`` is low. Holding the datapath clears
``ALIGN_ERRORS``, ``PHASE_KNOWN`` and ``PRIMED``, and ``CORE_CONFIGURED``
stays set. ``mbist_done`` rises when a test ends and stays high until the
next test starts or a core reset. ``mbist_fail`` is valid while
``mbist_done`` is high and is set when any macro failed. A test takes about
5,130 core cycles.

``SELFTEST_BUSY`` stays set until ``SELFTEST_DONE`` is set, and the fail
flags and the signature are final in the status word that first shows
``SELFTEST_DONE``. Software can therefore wait for ``SELFTEST_BUSY`` to clear
and then read the result.

Resets
------

``core_rst_n`` must stay low for at least 4 core_clk cycles and ``hresetn``
for at least 2 hclk cycles. While ``core_rst_n`` is low, and until the core
has received a configuration after it, every ``carrier_inx_ready`` and
``carrier_outx_valid`` is low. Carriers inside the block are lost. The
crossing bus keeps passing data. A core reset alone also clears the
self-test results, so every status field of the core (``STATUS`` bits 1 to
6, ``SELFTEST_FAILS``, ``SELFTEST_SIGNATURE`` and ``ALIGN_ERRORS``) reads 0
from the next status word until it is set again. After a core reset each branch discards
carriers until its next ``first``.

While ``hresetn`` is low the slave keeps ``hreadyout`` high and ``hresp``
low and ignores every transfer. The first transfer whose address phase
starts in the cycle after ``hresetn`` rises is taken, read or write.

The crossing bus takes exactly two core_clk cycles: the word on ``tdi_in`` at
edge n appears on ``tdi_out`` after edge n+2. It has no reset, so its first
two output words after power-up are unknown.

Scan test
---------

In ``test_mode`` the reset synchronizer is bypassed and every clock gate is
enabled by ``scan_enable`` or ``test_mode``. With ``scan_enable`` high the
eight chains shift from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are
clocked by core_clk and chain 7 by hclk. In functional mode ``scan_out`` is
driven by the last flip-flop of each chain and carries no meaning.
