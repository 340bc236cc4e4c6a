SRAM clock taps
===============

Run 02 hung each SRAM clock pin on the best of the six ungated branches
nearest the pin. That left the north bank's SRAMs about 30 ps ahead of the
mean register arrival at the slow corner, because the bank channels hold
only registers behind the banks' clock gates and the nearest ungated
branches run through the middle band::

    SRAM clock u_bank\[0\].u_bitmap.u_ram: clkbuf_sram_0 on clknet_1_0__f_core_clk, 96.0 um from its loads, 29.0 ps from the mean
    SRAM clock u_bank\[0\].u_window.u_ram: clkbuf_sram_1 on clknet_1_0__f_core_clk, 49.0 um from its loads, 30.5 ps from the mean

An early SRAM clock eases hold into the SRAM but takes the same time from
the write paths into it, and the plan puts the SRAMs on the register tree
at its mean. The stage now tries every ungated branch (27 on this netlist)
and keeps the one that brings the pin closest to the mean. Every SRAM now
sits within 14 ps of it, and the tree stage takes about a minute and a
half longer.

The RTL had changed again, so this run used netlist ``ed36f493…`` (50,662
cells, 11,195 flops), from ``make finish`` on commit ``0cbee50``. The
setup gain over run 02 comes mostly from the new netlist: it was already
13 ps better after placement.

Result
------

Sign-off passes the same six checks as in run 02::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    figures: ... setup_slack_ns=0.14146 hold_slack_ns=0.011548

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02 (9be3bcdd)
     - Run 03 (ed36f493)
   * - Setup WNS at 820 MHz, placed / routed (ps)
     - +110.1 / +86.4
     - +123.2 / +124.7
   * - Setup WNS at 820 MHz, sign-off (ps)
     - +94.4
     - +141.5
   * - Setup WNS at 850 MHz, routed / sign-off (ps)
     - +43.4 / not run
     - +81.7 / +98.5
   * - Setup TNS at 820 and 850 MHz (ps)
     - 0
     - 0
   * - Hold WNS at the fast corner, routed / sign-off (ps)
     - +11.2 / +11.8
     - +11.2 / +11.5
   * - SRAM clock pins from the mean arrival, slow corner (ps)
     - up to 30.5
     - up to 14.0
   * - Global-route overflow, first routes / final (tracks)
     - 3,888 / 0
     - 2,138 / 0
   * - Router markers
     - 0
     - 0
   * - Design area, with SRAMs and taps (um2)
     - 17,066
     - 17,096
   * - SLVT share of standard cells
     - 1.2%
     - 0.2%
   * - core_clk latency at the slow corner, mean / latest (ps)
     - 205 / 240
     - 214 / 250
   * - Skew, port skew, clock-pin slew at typical (sign-off)
     - 31 ps, 14 ps, 23 ps
     - 32 ps, 21 ps, 27 ps
   * - Hold buffers
     - 6,053
     - 6,501

At 850 MHz we read the same routed block with sign-off's slack check alone
and ``CORE_PERIOD_PS=1176.5`` in the environment, which the functional
constraints take as the core period (``period_ns=1.1765`` in its figures).
Setup holds +98.5 ps there, with no failing endpoint, so TNS is 0. The worst
paths are a block counter's increment (``u_user_list.ev_ppdu`` to
``u_counters.g_block_counter[2].count[31]``) and the lane CRC at +99.8 ps.
This is where the timing ECO starts, with SLVT on 0.2% of the cells.

Port skew is 21 ps, against 14 ps in run 02 and the 30 ps that sign-off
allows. It is the figure to watch on the next netlists.

Not checked
-----------

Besides the six checks above, sign-off's DRC and LVS ran on this GDS
(``--only drc,lvs``) and passed: LVS traced every pin with the SRAMs as
black boxes, and DRC ran on 72 of the die's 357 windows of 10 um, with
43,375 markers in the 12 rules that stock blocks break too. The routed
netlist is equivalent to the RTL with scan_en held low (``make
equivalence-final``, exit 0). IR drop, power and the scan simulation were not
run.
