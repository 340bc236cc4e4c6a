Routed base on netlist d8cfa2df
===============================

The RTL changed once more after run 03, and ``make finish`` rebuilt every
stage on netlist ``d8cfa2df…`` (50,779 cells, synthesized from the RTL of
that time). The flow is that of run 03 with the check before detailed
routing, and its routed setup figures happen to equal run 03's, on another
path: a block counter here, a lane CRC there. This run stands as the routed
base that the timing ECO starts from.

Sign-off passes the six checks again, and its slack check alone at 850 MHz
(``CORE_PERIOD_PS=1176.5``) reads +90.4 ps::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    figures: ... setup_slack_ns=0.13343 hold_slack_ns=0.008092
    figures: period_ns=1.1765 setup_slack_ns=0.09043 hold_slack_ns=0.008092

The worst path at 850 MHz is a block counter's increment
(``u_bank[3].u_pipe.ev_behind_q`` to
``u_counters.g_block_counter[1].count[31]``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03 (ed36f493)
     - Run 04 (d8cfa2df)
   * - Setup WNS at 820 MHz, placed / tree / global route / routed (ps)
     - +123.2 / +132.4 / +122.8 / +124.7
     - +118.6 / +107.4 / +112.4 / +124.7
   * - Setup WNS at 820 / 850 MHz, sign-off (ps)
     - +141.5 / +98.5
     - +133.4 / +90.4
   * - Setup TNS at 820 and 850 MHz (ps)
     - 0
     - 0
   * - Hold WNS at the fast corner, routed / sign-off (ps)
     - +11.2 / +11.5
     - +7.5 / +8.1
   * - Global-route overflow, first routes / final (tracks)
     - 2,138 / 0
     - 2,011 / 0
   * - Router markers
     - 0
     - 0
   * - Design area, with SRAMs and taps (um2)
     - 17,096
     - 17,062
   * - SLVT share of standard cells
     - 0.2%
     - 0.2%
   * - core_clk latency at the slow corner, mean / latest (ps)
     - 214 / 250
     - 207 / 249
   * - Skew, port skew, clock-pin slew at typical (sign-off)
     - 32 ps, 21 ps, 27 ps
     - 37 ps, 13 ps, 24 ps
   * - Hold buffers
     - 6,501
     - 6,102

Hold is now the thinnest margin. The worst end is again an input of the
user list (``ul_station[2]`` at +7.5 ps in the flow), where the input delay
counts from the mean register while the east-side capture flops sit later
in the tree. Global routing left those ends at +15 ps, and detailed routing
took about 7 ps of it. If a later netlist loses more, the remedy is a hold
repair on the extracted wires after detailed routing, not a larger margin
for every end.

Not checked
-----------

DRC, LVS and the equivalence of the routed netlist were run on run 03's
layout, not on this one. IR drop, power and the scan simulation were not
run.
