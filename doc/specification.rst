Bosham-BAS specification
========================

Bosham-BAS is the receive block-ack scoreboard of one radio of a Wi-Fi 7
access point. After an uplink trigger-based PPDU the receive front end hands
us one decoded A-MPDU per resource unit, each on its own 32-bit AXI4-Stream
lane. We split each A-MPDU into MPDUs, check them, and record every good MPDU
in the scoreboard of its block-ack session. Once every lane of the PPDU is
done we send one Multi-STA BlockAck frame, built from the scoreboards, to the
transmit framer. Software sets up and tears down sessions and reads counters
through a register port on its own clock. The chip has four radios and one
instance of the block per radio.

What is seen at the pins and registers, with every format and outcome, is in
*Bosham-BAS interface*. The internal hand-shakes between units are in
*Bosham-BAS units and their hand-shakes*. This page gives the plan behind
them: the units, the pipeline, the timing budgets, the floorplan, the clock
tree, power and the verification plan.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock
     - 820 MHz (1.2195 ns) in the base revision, 850 MHz (1.1765 ns) after
       the timing ECO, and 1 GHz (1.0 ns) for the faster grade made by the
       same ECO, at SS, 0.63 V, 100 C with 5% OCV; hold also at FF
   * - Register clock
     - 200 MHz, asynchronous to the core
   * - Scan shift
     - 100 MHz on both clock ports
   * - Uncertainty
     - 35 ps setup, 8 ps hold
   * - Insertion delay of ``core_clk``
     - at most 350 ps at the slow corner
   * - SLVT share
     - at most 32% of cells (about 20% in the base, to leave room for the ECO)
   * - Outline
     - a rectangle 1.25 times as tall as wide, 52% starting utilization
   * - Layers
     - M1 to M7 for signals, M8 and M9 for power
   * - Static IR drop
     - at most 2.5% per rail, block and chip grid together
   * - Timing ECO
     - at most 3% of standard cells touched, no macro or clock-tree cell moved
   * - Functional ECO (releases 3.0 to 3.2)
     - at most 1% of standard cells changed, no macro or clock-tree cell
       moved, supply wiring unchanged
   * - Throughput
     - one update per bank every three cycles, one frame beat per cycle
   * - Latency
     - frame sent within 64 cycles of the last MPDU's end, without contention

Port budgets are shares of the 850 MHz period, and the base revision keeps
the same shares: the lanes get 530 ps (45.05%), the user list 470 ps
(39.95%) and the block-ack stream 590 ps (50.15%), each for the outside
logic, with the ready signals at the same share. The register port has 2.0 ns
in and out of its 5 ns period. Every port is driven by a BUFx4_ASAP7_75t_R
and loaded with 5 fF.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Drives
   * - ``core_clk``
     - 820 MHz, 850 MHz after the ECO, 1 GHz in the faster grade
     - 100 MHz
     - everything but the register port
   * - ``reg_clk``
     - 200 MHz
     - 100 MHz
     - the register port only

Both resets are active low and arrive already synchronized to their own clock
by the SoC's reset controller, so they are timed as ordinary inputs and every
register uses a synchronous reset. This suits ASAP7, whose scan flops have no
asynchronous reset. Each unit registers the reset once locally, so that no
single net fans out to every flop.

A reset of one domain leaves the other working. ``core_rst_n`` is also the
ARESETn of the three streams, so the receive front end, the user-list source
and the transmit framer reset with the core, and every stream restarts at a
packet boundary. After ``core_rst_n`` rises the core spends 256 cycles
clearing both map copies and every window entry, and only then raises
``core_ready``. Bitmaps are not cleared here, since a session setup clears its
own row. ``reg_rst_n`` resets the register port alone. The register host is
reset together with it, so that any request seen after the reset is new.

Every clock gate's enable includes its unit's local reset and the post-reset
clear, because a scan flop has no reset pin and a gated flop would otherwise
keep its value, a scan pattern for example, through a reset.

In ``scan_shift`` both clock ports carry the 100 MHz shift clock, ``scan_en``
is high, and the chains of the two domains stay apart, so no lockup latch is
needed.

Units and pipeline
------------------

Data flows from west to east. Every unit registers its outputs and every port
is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Lane de-aggregator (one per lane)
     - ``bas_lane_rx``
     - delimiter and CRC-8, header capture, CRC-32 FCS, transmitter check,
       map lookup, one record per MPDU
   * - User list
     - ``bas_user_list``
     - two list buffers, entries piped to the lanes, PPDU bookkeeping
   * - Station/TID map
     - ``bas_map``
     - two copies of a 256x64 SRAM, session 255 owner register
   * - Crossbar
     - ``bas_xbar``
     - round-robin arbiter and input register per bank
   * - Bank (four)
     - ``bas_bank``
     - 64x28 window SRAM, 64x256 bitmap SRAM, three-cycle update
   * - Assembler
     - ``bas_ba_asm``
     - frame header, entries, byte packer, output skid buffer
   * - Register port
     - ``bas_reg_port``
     - four-phase host hand-shake on ``reg_clk``
   * - Command engine
     - ``bas_cmd``
     - registers, session setup and teardown, the hold-off of PPDUs
   * - Counters
     - ``bas_counters``
     - 32-bit wrapping event counters

The lane has an input skid register at its pins. Since MPDUs start on 4-byte
boundaries, a delimiter always fills one lane word. After a bad delimiter the
lane tries every following word. It captures the frame control, the
transmitter address, the sequence control and the QoS control, and asks the
map for the session as soon as the QoS field is in, so the lookup is hidden
behind the payload. The FCS check runs a CRC-32 over every byte with the byte
enables of the MPDU's last word. Each MPDU leaves one verdict about three
cycles after its last beat, and only updates enter the lane's four-entry
record queue.

The map holds one row per station and one byte per TID. The byte is a
session number ``{bank, row}``, and 0xFF means no session. Session 255 stays
usable through an owner register that holds its station and TID. The macro
has no write mask, so a command writes a byte as a read-modify-write of the
64-bit row, in both copies alike. Copy A serves the first half of the lanes
and copy B the rest.

The crossbar gives each bank a round-robin arbiter and a one-record input
register. A lane never has more than one record in flight per bank, so a
session's records reach their bank in arrival order. A record of the next
PPDU waits at the head of its lane queue, hidden from the arbiters, until the
assembler has read every row of the current PPDU. It never enters a bank's
input register early, because there it would block the current PPDU's records
and the frame could never finish.

A bank's update takes exactly three cycles and never overlaps the next one.
On the first edge both SRAMs read the row. In the first cycle the offset
``d = (SN - WinStart) mod 4096`` is classified against the window size on
``d`` alone, and the bitmap is registered on the middle edge. In the second
cycle the 256-bit shift and the bit set are computed, and the result drives
the SRAM write data directly, to be written on the third edge. The middle
edge leaves the SRAM ports free, and the assembler reads there. Setup,
teardown and the post-reset clear use whole slots.

The slide rule is read from ``d`` alone: ``d < W`` sets bit ``d``,
``W <= d < 2048`` slides the window by ``d - W + 1`` so that SN becomes its
last entry, and ``d >= 2048`` marks an old MPDU and changes nothing. With
``WinStart`` 4000, ``W`` 256 and ``SN`` 1952, ``d`` is 2048 and nothing
changes; a rule read from the window end would instead slide the window to
1697 and lose every later MPDU of the session.

The assembler starts the frame header as soon as the first record of the
PPDU has been queued. A station's entries are sent once its lane is done and
its last record has retired, so a busy bank delays only its own stations. A
byte packer turns the 18-byte header and the 12- or 36-byte entries into
64-bit beats, and a two-entry skid buffer at the east pins sends one beat per
cycle. When every verdict of the PPDU is in and no record was queued, the
null frame is sent instead.

The command engine runs every access that reaches core state. Setup,
teardown and writes of the AP address and the duration are commands, and they
run only between PPDUs.

Decisions
---------

These were settled while the plan was reviewed and the models were written.

- A pending command holds off only a PPDU of which no lane has accepted a
  beat and whose following PPDU has not started either, and runs once every
  PPDU that had started has sent its frame. A rule
  that waited for "no lane inside an A-MPDU" would let a setup clear a bitmap
  that a started PPDU still needs, when one lane is already in PPDU N+1 while
  another is still in N. A rule that waited for the held-off PPDU to finish
  would deadlock. The exception for a started following PPDU was found by
  the message model: frames leave in PPDU order, so holding off PPDU N while
  N+1 has started leaves the command waiting for frame N+1 and that frame
  waiting for N.
- A session counts as updated in a PPDU when any record for it goes to a
  bank, an old MPDU (``d >= 2048``) included. The frame header starts with the
  first such record, and the null frame is sent only after every verdict is in
  without one, so a good MPDU whose verdict comes after the lane is done is
  never lost to an early null frame.
- The bitmap of an entry is 64 bits (8 bytes, Fragment Number code 0) for
  ``W <= 64`` and 256 bits (32 bytes, code 4) above, so that a station with a
  small window gets the bitmap that its buffer size allows.
- The register host resets with ``reg_rst_n``, and the register port raises
  no new request to the core until the previous hand-shake has closed inside
  the block. A setup that ran while the port was reset is therefore never run
  a second time by the block.
- A command that the core ran before a core reset is lost with the rest of
  the core state. If its request is still held after the reset, it runs once
  on the cleared state.
- Entries leave in the order in which their stations' lanes drain. The
  standard leaves the order free.
- Only the lanes named in the user list take part in a PPDU, and a lane that
  the list does not name carries nothing in it.
- A lane is done at its first valid EOF padding delimiter, or at ``tlast``,
  and latency is counted from the final beat of the last MPDU.

Latency of the block-ack frame
------------------------------

We count from the clock edge that accepts the final beat of the PPDU's last
MPDU to the edge that accepts ``ba_tlast``, with ``ba_tready`` held high and no
register access. Without contention (*Bosham-BAS interface*, Latency and
throughput), each lane has at most its last MPDU's record still to retire when
that MPDU ends.

At eight stations with one 256-bit bitmap each the frame is 18 + 8 x 36 = 306
bytes, 39 beats. The hardest arrangement puts all eight sessions in one bank
with every lane ending together. The last records reach the crossbar about 4
cycles after the end, and the bank retires station k at about 8 + 3k. An entry
can be sent about 4 cycles after it retires, so the first entry is ready at
about cycle 12, after a short stall behind the header, and later ones are
ready before the packer needs them. The last beat leaves at cycle 53, with
11 cycles of margin. With two sessions per bank the frame ends near
cycle 47. With ten lanes the frame is 378 bytes in 48 beats and ends near
cycle 61.

Under contention the lanes are back-pressured through their record queues,
and the frame is later by about three cycles for each record still queued at
a bank. Eight lanes of back-to-back 9-word MPDUs into one bank leave about 32
records queued and end the frame near cycle 110. This case is measured and
reported, but it is not held to the 64-cycle bound.

Size
----

``LANES`` is chosen at the first synthesis, within 6 to 10, to come nearest
51,000 cells. Eight lanes gave 51,717 cells, against 47,339 at seven and
54,732 at nine, so ``LANES`` is 8; the frozen RTL synthesizes to 50,779. The estimate at eight lanes was about 3,500 cells per lane,
3,500 per bank, 3,000 for the assembler, 2,000 for the crossbar, 1,000 for the
map logic, 2,300 for the user list and 4,000 for the register port, commands
and counters, about 54,000 in all. The measured counts are in the runs
record of the first synthesis.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Count
   * - ``u_map_a``, ``u_map_b``
     - fakeram_256x64
     - 16.72 x 42.0
     - 2
   * - ``u_bank[i].u_window``
     - fakeram7_64x28
     - 14.63 x 6.0
     - 4
   * - ``u_bank[i].u_bitmap``
     - fakeram7_64x256
     - 33.25 x 46.8
     - 4

The macros have typical timing views only, so the constraints derate their
delays and their setup and hold checks by 10% in place of the cells' 5%.
Their read takes 218 ps and their setup and hold are 50 ps, so 239.8 ps and
55 ps after derating. Every pin is on M4
on the west edge of the macro, and each macro is turned so that this edge
faces the logic that uses it. The SRAM hold of 55 ps after derating is more
than one gate after a flop gives at the fast corner, so the address, enable
and data paths into the macros get hold buffers, placed in the bank channels.

Floorplan
---------

The outline is a rectangle 1.25 times as tall as wide, sized for 52%
utilization with the macros counted. The lanes form a band along the west
edge, in lane order from north to south, next to their pins. The map copies
stand beside that band, copy A flush with the north edge and copy B flush
with the south edge, pins facing west towards the lanes that they serve. The
banks form two rows flush with the north and south edges. In each row one
bitmap SRAM is mirrored (MY) and one is not (R0), so that their pin edges face
a shared channel of about 35 um that holds the two banks' read-modify-write
logic. Each window SRAM sits against its bitmap SRAM on the side towards the
middle, with its pins on the same channel. The middle band holds the
crossbar, the command engine and counters, and the assembler, which lies in
the east next to the user-list and block-ack pins. The register port and its
synchronizers lie in the south-west, under the lane band.

::

                north (scan pins over the lane band)
     +--------+------+-----------+---------+-----------+
     |        | map  | bitmap 0  | bank 0  | bitmap 1  |
     | lanes  |  A   |   (MY)    | bank 1  |   (R0)    |
   W | 0..3   |      | window 0  | logic   | window 1  |
     |        +------+-----------+---------+-----------+  E
   l |        |  crossbar    commands     assembler    |  ul_*, ba_*
   a |        |              counters                  |
   n | lanes  +------+-----------+---------+-----------+
   e | 4..7   | map  | window 2  | bank 2  | window 3  |
     |        |  B   | bitmap 2  | bank 3  | bitmap 3  |
     |        |      |   (MY)    | logic   |   (R0)    |
     +--------+------+-----------+---------+-----------+
       reg_* (south-west)   core_clk, core_rst_n (south, bank 2/3 channel)

The first synthesis sized the outline: 8,168 um2 of standard cells at scan
size and 7,980 um2 of SRAMs make 31,053 um2 at 52%, so the core is 157.356 x
196.56 um (a height of 1.249 times the width on the site and row grid) in a
die of 161.676 x 200.88 um. The floorplan starts 52.4% full with taps, and the
routed block is 55.2% full.

Clock tree, power, threshold voltages and scan
----------------------------------------------

The insertion delay of ``core_clk`` at the slow corner must stay under 350 ps,
to match the neighbouring MAC blocks, so we design the tree rather than take
the defaults. The clock enters at the middle of the south edge, and a trunk on
M6 and M7 with a non-default rule reaches the middle band. Leaf buffers are
LVT. The SRAM clock pins hang on the register tree, not on a separate macro
tree, because there is no room to delay them for useful skew. Registers at
ports stay within 30 ps of the mean arrival.

Signals route on M1 to M7. The grid uses M1 and M2 rails, M5 and M6 straps
that also pick up the SRAMs' M4 supply pins, and M8 and M9 straps. The M9
straps are the block's supply pins, seven for VDD and eight for VSS, 1.6 um
wide and as tall as the die. The static IR drop may be at most 2.5% of the
supply per rail, with the SRAMs estimated at 3.0 mW per 64x256, 0.6 mW per
64x28 and 1.5 mW per 256x64. The block is not the only level, though. The
chip's grid and package add their own drop above the points where the chip
lands on the M9 pins, so the 2.5% is shared between the block and the chip,
and the block's part is its drop from those landing points.

The chip lands on each rail every 43.2 um along every M9 pin, where one of
its straps on the Pad layer crosses the pin over an M8 strap of the same
net. The straps alternate between VDD and VSS, one over each pair of M8
straps, because a VDD and a VSS strap over one pair would stand only 3.2 um
apart. *Bosham-BAS integration notes* (section Power) gives the landing
rows, the block's drop at them and what is left for the chip.

The sign-off adds each SRAM's specified figure to what its view already
charges, and the SRAM views of the platform are placeholders that charge
2.69 pJ a cycle on the clock and leak 0.13 mW, whatever the macro's size.
The block's IR figures therefore count 23.5 to 28.3 mW of SRAM power above
the specified 17.4 mW (2.3 to 2.8 mW per macro, from 820 MHz to 1 GHz). They
are upper bounds on the SRAM side until the SRAMs have real views.

LVT is the base library for flops and clock buffers. SLVT is kept for repair
and capped at 32% of cells, and the base aims near 20% to leave room for the
ECO.

Every flop is a scan flop (SDFH, whose QN output inverts the chain). There are
fifteen core chains and one ``reg_clk`` chain, and no chain ends on a
synchronizer's first stage. They are stitched by location at placement and
again along the clock tree once it is built, so that a chain takes the flops
of a clock leaf together. A shift hop within one leaf then has no skew to
make up, and most hops meet hold with no buffer.

Timing ECO
----------

After netlist freeze only the ECO script changes the 850 MHz database. It
may resize cells, swap threshold voltage, add buffers and move cells,
touching at most 3% of standard cells in all its rounds, and never moves a
macro or a clock-tree cell. We therefore close the base with its 850 MHz
slack already recorded, aiming at no more than about 30 ps to recover. Every
round reports WNS, TNS and its count of changed instances, and the ECO
database is proved equivalent to the frozen netlist.

The 1 GHz grade is a third revision of the same hard macro, made by the
same ECO under the same rules from the same frozen base, with the port
budgets at the same shares of 1000 ps. It has its own sign-off
configuration and a folder beside the 850 MHz revision's.

Verification
------------

The reference model (``model/bas_ref_model.sv``) and this specification came
before the RTL. The slide rule, the bank pipeline and the message protocol
are model-checked in Murphi (*Bosham-BAS protocol models*). The
self-checking testbench is written from the specification by someone other
than the RTL's author. Its runs include a sustained workload that prints the
three figures and gives the activity for power, the latency arrangements, the
contention case, every sequence-number case (wrap at 4096, and ``d`` at
W-1, W, 2047 and 2048 for W of 1, 64 and 256), every error kind, EOF padding
and pad octets, fewer stations than lanes, back-to-back PPDUs of uneven
lengths, a PPDU with no good MPDU, session 255, back-pressure, commands during
traffic, and each reset alone in mid-traffic followed by an access in the
first cycle after it ends. The four-state reset run reads every counter and
status register after reset. *Bosham-BAS design review* lists each review
finding with the run that covers it.

RTL freeze
----------

The RTL is frozen at commit ``0c4022d``, the last change to ``rtl/``, from
which the base revision was signed off at 820 MHz. Later RTL changes need a
reason from a report, a review or a failing test.

Frozen base
-----------

The timing ECO starts from the base database of *Closure of the base*
(run 06), which ``make finish`` at commit ``3da93ec`` rebuilds from the
frozen RTL. Its netlist has SHA-256
``9642c912cf6aedf3b0e44a604ea4b0e027a0ef3c614d767976b2fdc9fc840f12`` and
holds 56,482 standard cells, taps and fillers aside, so the ECO may change
at most 1,694 of them.

Derivative D1
-------------

Derivative D1 (``bosham_bas_d1``) is a second hard macro, offered for a later
chip or stepping. It is built from the same synthesized netlist as the 1.x
revisions and keeps their outline, macro placement, signal pins and M9
supply pins, so a chip's floorplan, pin abstract and Pad-layer landing are
the same for both. Below the M9 pins it has a power grid of its own, and
placement, scan stitching, clock tree, routing and fill are redone on that
grid, closed at 850 MHz. The aim is a block that leaves the chip's grid and
package half of the 2.5% IR budget per rail. At the landing the 1.x
revisions leave them 0.24% to 0.40% at 820 and 850 MHz, and nothing on VDD
at 1 GHz (run 10).

D1 is not the statement of work's 850 MHz revision. That revision is made
by the timing ECO on the frozen 1.x base, with the base's grid and clock
tree, and it stays a delivered revision together with the base and the
1 GHz grade. D1 has no 1 GHz revision.

Power grid
~~~~~~~~~~

In 1.x the worst drop at the landing is on the M4 supply stripes of bank 1's
64x28 window SRAM. Along the path from there back to a landing, about a
third of the drop lies on those stripes, which the 5.4 um M5 straps pick up
at only two or three points each, and most of the rest in the M5 to M8
straps that carry the current to the landing (run 10). D1 keeps every 1.x
strap and adds metal where that drop lies:

.. list-table:: Power grid straps, width and pitch in um
   :header-rows: 1

   * - Layer
     - 1.x
     - D1, core
     - D1, inside each SRAM footprint
   * - M1, M2
     - followpin rails
     - as 1.x
     - none
   * - M5
     - 0.12 pairs at 5.4
     - as 1.x
     - 0.12 pairs at 1.08
   * - M6
     - 0.288 pairs at 5.4
     - as 1.x
     - 0.288 pairs at 1.35
   * - M7
     - 0.544 pairs at 10.8
     - as 1.x
     - 0.544 pairs at 2.7
   * - M8
     - 1.6 VSS/VDD pairs at 21.6
     - 2.0 VSS/VDD pairs at 7.2, 1.x centres kept
     - none
   * - M9
     - 1.6 pins at 21.6
     - as 1.x
     - none

Each change answers a part of that drop:

- M8 at 7.2 um and 2 um wide. M8 carries no signal (signals route on M2 to
  M7), so more and wider M8 takes no routing track. The offset and the
  3.2 um between the centres of a pair are those of 1.x, and 7.2 um is a
  third of 21.6 um, so every 1.x row keeps its centre, the rows under the
  landing included, and two more pairs go between each two 1.x pairs. A
  landing must sit over an M8 strap of its net, because a landing on bare
  M9 has no via below it and the drop analysis finds no node under its
  source. 2 um is the widest M8 that the technology allows.
- M5 over the SRAMs at 1.08 um. The M4 supply stripes of an SRAM run the
  width of the macro, so every M5 strap over it crosses all of them. At a
  uniform 1.08 um pitch no point of a stripe is more than 0.54 um from a
  strap of its net. The sign-off's static drop model injects a macro's whole
  current at the centre of its supply stripes, at (133.567, 148.944) for
  bank 1's 64x28 SRAM. We did not align the pitch to that point, because a
  strap placed there would improve the figure more than the supply of a
  macro whose current is spread along its stripes.
- M6 at 1.35 um and M7 at 2.7 um over the SRAMs, with vias from M4 to M5,
  M5 to M6, M6 to M7 and M7 to the core grid's M8. These spread each
  macro's current over the M8 rows above it. They go inside the footprints
  only. The worst point of 1.x is at the east side of bank 1's channel, the
  block's worst congestion, where the clock trunk runs on M6 and M7, and
  straps there would take tracks from the signals and the trunk. 2.7 um is
  close to the finest M7 pitch that the grid generator accepts for these
  straps (2.05 um).
- No halo. The SRAM grid has no halo, because a halo keeps the core grid's
  straps out of a band round each macro, and the core rows in that band
  then lose their vias up.

We chose the pitches with the flow's drop estimate on the placed database
(``make ir-estimate``), fed at the chip's landing points with the specified
SRAM power added to what the views charge. The estimate only compares grids
on one placement, and it reads lower than sign-off, by more once the grid
is strong (1.96% against 2.26% on VDD for 1.x, 0.77% against 1.21% for the
second candidate below). Most of the gap is where the SRAM current enters
the grid: the estimate draws it along the whole M4 pins, and sign-off at
each pin's centre node, through the pin. The rest is mostly that the
estimate prices M8 and M9 by the extraction rules (0.34 and 0.36 ohm a
square) where sign-off takes 0.40. About 1.2 mV on VDD is left untraced
(run 14). The gap varies from grid to grid (sign-off over estimate from
1.32 to 1.71), so the estimate ranks candidates only roughly, and
sign-off gives the figure:

.. list-table:: Estimated drop at the worst SRAM terminal, VDD / VSS (run 12)
   :header-rows: 1

   * - Grid
     - Estimate
     - Sign-off
   * - 1.x
     - 1.96% / 1.81%
     - 2.26% / 2.16% (run 10)
   * - First candidate: M8 at 10.8, SRAM M5 at 1.08, M6 at 2.7, M7 at 5.4
     - 1.02% / 1.09%
     -
   * - First candidate, M8 at 7.2
     - 0.93% / 0.99%
     -
   * - First candidate, SRAM M6 at 1.35
     - 0.89% / 0.99%
     -
   * - First candidate, SRAM M7 at 2.7
     - 0.96% / 1.02%
     -
   * - Second candidate: the three changes together
     - 0.77% / 0.77%
     - 1.21% / 1.20% (run 12)
   * - Second candidate, SRAM M5 at 0.54, not taken
     - 0.71% / 0.73%
     -
   * - D1: second candidate with M8 2 um wide
     - 0.69% / 0.68%
     - 1.11% / 1.09% (run 12)

With M8 and M9 taken as ideal, the estimate of the second candidate fell
from 0.77% to 0.28%, so most of what is left lies in M8 and M9 between the
SRAMs and the landing points. M9 is frozen with the pins, and M8 was at its
widest, so D1 stops there. The finer M5 over the SRAMs would have gained
0.06% by the estimate for more M5 over the macros, and it was not taken.
Re-solved with sign-off's drop model on the placed layouts, that choice
ranks the other way by 0.03% (run 14); D1 with it was not built.

Sign-off's own drop split by layer at D1's worst points (``make
ir-layers``, run 14) puts 2.6 of the 7.8 mV on VDD in bank 1's window
SRAM's M4 pins, 2.1 in M5 over it and 1.4 in M8, and on VSS 2.5 of
7.6 mV in M9 and 1.5 in M8 between bank 0's window SRAM and the landing.
In 1.x the largest part was M7 (4.7 of 15.8 mV on VDD).

IR share
~~~~~~~~

D1's share of the static IR drop is 1.25% of the supply on each rail at
850 MHz, fed only at the chip's landing points. These are the landing rows
of *Bosham-BAS integration notes* (section Power): one Pad-layer strap of
each rail every 43.2 um across the M9 pins, over 4.8 um of each pin, at the
rows over an M8 strap of the same net (VDD at y = 9.36 + 43.2j um, VSS at
y = 27.76 + 43.2j um). The other 1.25% belongs to the chip's grid and
package above those points. D1's sign-off configuration
(``signoff/bosham_bas_d1.toml``) places the sources of the drop analysis at
exactly these points and holds each rail to 1.25%, so its signed-off figure
is the block's share. It is taken at the sign-off's own power, which is an
upper bound on the SRAM side, because the placeholder SRAM views charge
2.3 to 2.8 mW a macro on top of the specified power (run 10).

D1 has no 1 GHz revision, but its grid should not rule one out. In 1.x the
landed drop at 1 GHz is 1.124 times that at 850 MHz (run 10). D1's layout
is therefore also run at the 1 GHz workload's power, for power and drop
alone (``make signoff-d1-1ghz-ir``), against the same 1.25%, and a path
census at 1000 ps (``make census-1ghz DERIVATIVE=d1`` beside
``make census-1ghz``) shows what the straps did to bank 1's SRAM reads,
which limit the 1.x 1 GHz grade (+13.6 ps at sign-off after its ECO,
run 08). At the 1 GHz workload's power (63.0 mW against the 850 MHz
workload's 56.6 mW) D1 drops 1.2557% on VDD, just over the 1.25%, and
1.23% on VSS (runs 12 and 14), so a 1 GHz grade of D1 would need a little
more grid or a finer landing. The same figure is why D1's grid keeps its
M8 rows over the clock trunk (section Placement and clock tree). The
census found the grid's cost on bank 1's window read to be 0.8 ps on the
routed wires (-9.4 ps in the 1.x base, -10.2 ps in D1, both before any
1 GHz ECO, run 14).

.. list-table:: D1's static drop at the landing, in percent of 0.7 V (run 14)
   :header-rows: 1

   * - Power
     - VDD
     - VSS
   * - 850 MHz workload (sign-off)
     - 1.11%
     - 1.09%
   * - 1 GHz workload
     - 1.26% (1.2557%, over)
     - 1.23%

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The MAC neighbours clock their port registers at the block's mean arrival
of ``core_clk`` at its registers, from which the port budgets count, and
they are matched to the 1.x figures (run 06). D1 is placed and its tree is
built under the base's constraints, and the grid does not enter placement,
so D1's placed and clock-tree databases carry 1.x's cells and nets unchanged
(run 12). D1 therefore has the 1.x placement, scan chains and tree. From
global routing on, its stages read the 850 MHz constraints and repair to
them. The 1.x base met 850 MHz after the same tree, with its timing ECO
changing no cell (run 07), and D1 signs off at 850 MHz with +96.8 ps of
setup (run 14). Two trials that placed and built the tree at 850 MHz came out 10.9
and 24.2 ps later at SS once routed, against 7.6 ps for the 1.x tree on
D1's grid (run 12).

The grid still moves the arrival, and D1's tree is 1.x's with one buffer
changed to make up for it. On D1's grid the same tree arrived 7.6 / 5.3 /
4.1 ps later at SS / TT / FF (run 12), and almost all of that lay in the
top of the tree (run 14). The trunk runs 112 um from its root buffer at
the south edge to its second buffer in the middle of the block. In 1.x it
crosses bank 2's bitmap SRAM on M7. In D1 the SRAM's M6 and M7 straps fill
that footprint, so the trunk goes up the bank channel instead, among the
channel's signals and under the M8 rows at 7.2 um, and its capacitance
rises from 20.2 to 26.8 fF. The second and third levels, in the logic band,
gain 5.6 fF under the same M8. Measured on the routed layouts, the three
top levels carry 6.9 of the 7.6 ps at SS and 3.9 of the 4.2 ps at FF, and
the leaf nets 0.1 ps.

.. list-table:: What answers the late arrival (SS / FF, ps, run 14)
   :header-rows: 1

   * - Change
     - Share of D1's arrival answered
     - Taken
   * - 1.x's M8 pitch outside the SRAM footprints (split trial)
     - 3.7 / 2.0
     - no, trial only
   * - 1.x's SRAM grid, D1's M8 (split trial)
     - 3.4 / 1.8
     - no, trial only
   * - 1.x's M8 pitch across the logic band and the south channel
     - 3.5 / 1.8
     - no: +0.014% on VDD at 1 GHz
   * - The same over the south half of the band only
     - 2.5 / 1.3
     - no: +0.0003% at 1 GHz
   * - Twice the spacing on the trunk
     - 0.5 / -0.1
     - no
   * - SLVT flavour of the trunk's second buffer
     - 7.0 / 2.3
     - yes

The M8 changes answer the grid's part of the delay at its place, but each
raised the drop at the 1 GHz workload's power, where D1 has no margin, so
the grid stays as above. The trunk's second buffer, ``clkbuf_1_0__f_core_clk``,
drives the five branch buffers and through them every register and the
SRAM clock buffers, and nothing else drives them. A faster buffer there
therefore moves every register alike, which a change lower in the tree
would not, and it answers the trunk's extra load directly. The tree's
buffers stop at BUFx16f, and BUFx24 is slower into this load, so the buffer
is BUFx16f_ASAP7_75t_SL, the SLVT cell with the same footprint and pins.
SLVT speeds it more at SS than at FF, which leaves D1 within 2 ps of 1.x at
every corner. A flow stage of its own (``flow/4_tree_size.tcl``) makes the
change between the clock tree and routing, so the routing repairs and the
hold repair on the extracted wires work on the changed tree.

``make clock-arrival-check`` reads the clock latency of the finished 1.x
base and D1 databases, one corner a session with their extracted
parasitics, and fails unless D1's mean lies within 5 ps of 1.x's at every
corner, both over every register and over the registers at the ports. A
port register is one that a path from an input port ends at, or whose
output reaches an output port, with the clock and scan ports left out.
``make clock-arrival-check-bad`` (in CI) checks that it passes the base
against itself and refuses a copy with the FF mean 8 ps late and one with
the SS port-register mean 6 ps late.

.. list-table:: Mean arrival of ``core_clk``, every register / port registers, ps
   :header-rows: 1

   * - Corner
     - 1.x (run 06)
     - D1, 2.0 (run 12)
     - D1, 2.1 (run 14)
     - D1 - 1.x
   * - SS
     - 204.3 / 199.9
     - 211.9 / 207.4
     - 204.9 / 200.5
     - +0.6 / +0.6
   * - TT
     - 151.4 / 148.4
     - 156.7 / 153.7
     - 152.6 / 149.7
     - +1.2 / +1.3
   * - FF
     - 122.6 / 120.2
     - 126.7 / 124.5
     - 124.4 / 122.2
     - +1.8 / +2.0

Building D1
~~~~~~~~~~~

Any layout target builds D1 when ``DERIVATIVE=d1`` is given
(``make finish DERIVATIVE=d1``, or the short form ``make finish-d1``). D1
builds into ``build/bosham_bas_d1`` from the shared synthesized netlist.
The variable selects D1's settings overlay ``flow/d1/settings.tcl``, which
reads the shared settings and sets D1's pitches and the tree buffer to
resize, its grid script ``flow/d1/2_pdn.tcl``, the tree sizing stage
between clock tree and routing, and the constraints of its stages. Every other stage
runs the shared script. D1's files are inputs of the stage stamps, and every
stamp also carries the name ``d1``, so a D1 build after a 1.x build in the
same checkout never takes a 1.x stage as up to date. Apart from the
synthesized netlist, D1's layout stages never read or write the 1.x folders,
so a D1 build leaves the 1.x databases alone, and with them the ECO starts,
the landing configurations and the 1.x hand-off views.

``make handoff`` builds D1's views too, in ``build/bosham_bas_d1/handoff``,
with its scan chains. D1 is signed off with ``make signoff-run-d1``, and
``make d1-checks`` runs the project's checks on it (limits, scan shift,
floorplan, equivalence of the routed netlist and clock arrival). D1 meets
the targets above for the 850 MHz revision on its own layout. Hold repair
adds 2,480 buffers, against 2,440 in the 1.x base (run 14).

Scan chains
~~~~~~~~~~~

D1 has the 1.x chains: fifteen on ``core_clk`` and one on ``reg_clk``,
stitched by location at placement and again along the clock tree. Since
D1's placement and tree are 1.x's, every chain has the 1.x order
(run 12), and test patterns made for 1.x apply to it. The integration notes
issue D1's chains all the same, from its own routed netlist. Scan shift
through D1's routed netlist is checked in its sign-off and by
``make scan-sim-d1``.

Release 3.0
-----------

Release 3.0 changes the function of the 850 MHz revision by an ECO on its
signed-off routed layout. The result is a new stepping of that revision,
which reads 1 in ``ID`` bits 15:8. We call it revision 1 below. The base,
the 1 GHz revision and D1 do not carry the change, and the frozen RTL stays
as it is. The patches in ``eco/feco`` are applied to a copy.

Why
~~~

Software may set up a session number that is still valid without tearing
it down first. The released block then rewrites the session's window row
and clears its bitmap, but the map byte of the session's earlier (station,
TID) pair still holds the session number. MPDUs of the earlier pair then
set bits in the new pair's bitmap, and the frame acknowledges sequence
numbers of the new pair that never arrived. The new pair's transmitter
drops those MPDUs for good. *Bosham-BAS interface* asks software to tear a
session down before reusing it, but nothing in the block enforces it.

For example, session 10 is set up for station 230 TID 1 and takes MPDUs.
Without a teardown, session 10 is set up again for station 231 TID 3 with
the same window. The next MPDUs of station 230 TID 1 still look up
session 10, and the frame then acknowledges those sequence numbers for
station 231 TID 3. The bench's stale-setup case is this example.

Function
~~~~~~~~

In revision 1 a setup of a session whose valid bit is set is refused:
nothing is written, and ``reg_ack`` rises as for a command that ran. A
teardown clears the named pair's map byte only when that byte holds the
session torn down (for session 255, only when the owner register names the
pair), and always clears the session's valid state. ``SESSION_CMD`` reads
back the outcome of the last setup or teardown, with bit 0 set when a setup
was refused, and ``ID`` bits 15:8 carry the revision. *Bosham-BAS
interface* (section Commands) gives the rules of both revisions in full.
A reset of either domain in the middle of a checked setup or a guarded
teardown ends as it does in the middle of any other command: the command
is finished or dropped as a whole.

How the check works
~~~~~~~~~~~~~~~~~~~

A setup first reads the session's window row through its bank's frame read
port. That port is idle while a command runs, because a command runs only
once every started PPDU has sent its frame. The command engine raises its
own read request (``check_req``) beside the assembler's, and the top level
steers the bank's read row to the command's row while ``check_busy`` is
high. The valid bit is taken from the window SRAM's read data at the top
level in the cycle that ``rd_valid`` marks. If it is set, the engine
refuses the setup and goes on to acknowledge. Otherwise it runs the setup
as before. The assembler now takes only the reads that it asked for
(``land = rd_valid && wait_valid``), so the check's read never reaches the
frame. ``bas_bank`` and its three-cycle loop are unchanged (*Bosham-BAS
design review*, row F1). A checked setup takes a few more core cycles than
before, while the command is still pending, so a PPDU that has not started
still waits for it.

The teardown guard sits in the map. A teardown already reads the row from
copy A to merge the new byte, so the map compares the named byte with the
session torn down and writes the row into both copies only when they match.
For session 255, whose byte value means "no session", the owner register
decides instead.

Making the change on the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.x layout holds no spare cells, so this is an all-layer ECO: new
cells are placed in the rows, wires are routed again on M1 to M7, and the
rows are filled again. A metal-only change would have needed spare cells,
and spare flops on the clock tree and the scan chains, placed before
routing. The rules are those of the timing ECO with a tighter budget: at
most 1% of the start's 56,482 standard cells may change (564), macros,
ports, the clock tree's cells and the supply wiring on M1 to M9 stay as
they are, and the six new registers hang on existing clock leaf nets.

The steps are make targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Step
   * - ``feco-src``
     - applies the patches of ``eco/feco`` to a copy of the frozen RTL,
       model, bench and tests in ``build/feco/src``
   * - ``feco-synth``
     - synthesizes the patched RTL with the frozen settings into the
       reference netlist (50,860 cells)
   * - ``feco-diff``
     - compares the start (the 850 MHz revision's layout) with the
       reference on random words, lists the points whose function differs
       and writes the edit: pins moved where a start cell already gives
       the new function, and the rest copied from the reference. The edit
       is checked on every point on fresh words
   * - ``feco``
     - patch, route, repair and finish on the start's database
       (``flow/feco``): new cells are placed next to the cells they
       connect to and legalized with every start cell locked, each new
       register takes the clock leaf and scan enable of a register of its
       clock gate and joins the nearest chain of its domain, the touched
       nets are routed again, and setup at SS and hold at FF are repaired
       in rounds on extracted wires
   * - ``feco-checks``
     - the project's checks of the result (below)

The changed points are found on random words. In half of the words each
register bus holds 0 to 15, because the differences in the command engine
need the ``SESSION_CMD`` and ``ID`` decodes, which uniform words hit about
once in 16,000. The idle values in ``eco/feco/idle.txt`` pair the start's
nets with the reference's where the patch is inactive. They assume that the
assembler's ``wait_valid`` follows the banks' ``rd_valid``, which holds in
the released block, and they only steer the pairing. The formal points
check and the equivalence check stand behind the edit.

Changed points
~~~~~~~~~~~~~~

The comparison lists 657 points (``eco/feco/points.txt``):

.. list-table::
   :header-rows: 1

   * - Points
     - Count
     - Cause
   * - ``u_ba_asm.u_packer.slot[0..1][*]``, ``count[1:0]``,
       ``head_valid``
     - 571
     - the assembler's masked push (568 slot registers)
   * - Window and bitmap SRAMs of the four banks: ``addr_in[5:0]`` and
       ``ce_in``
     - 56
     - the check's read on the frame read port
   * - ``u_bank[*].u_pipe.rd_valid_q`` and the enable of each bank's
       clock gate
     - 8
     - the check's read request
   * - ``u_cmd``: ``state[2:0]``, ``cmd_pending``, ``map_cmd_valid``,
       ``bank_cmd_valid[3:0]``, ``x_ack``, ``x_rdata[0]``
     - 11
     - the check state, the refusal and the read-back
   * - ``u_map.g_copy[0..1]``: ``ce``, ``we``
     - 4
     - the teardown guard
   * - ``u_reg_port.reg_rdata[8]``
     - 1
     - the revision in ``ID``
   * - New: ``u_cmd.check_req[3:0]``, ``check_busy``, ``refused``
     - 6
     - the check and the read-back

Figures
~~~~~~~

From run 16, on the 850 MHz revision's layout at 1176.5 ps:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Logic edit
     - 210 cells added (6 registers), 81 removed, 115 pins moved
   * - Layout
     - 121 start pins rewired, no start cell moved, new cells at most
       2.98 um from their targets, 524 nets routed again with no router
       marker
   * - Repair
     - one round for slew, load and hold: 21 buffers added, 2 cells resized
   * - Changed instances
     - 314 of 56,482 (0.56%: 231 added, 81 removed, 2 resized), limit 564
   * - Setup / hold, flow
     - +87.5 ps / +11.9 ps
   * - Setup / hold, sign-off
     - +94.9 ps / +11.5 ps, SIGNOFF PASS
   * - Insertion delay, SLVT share
     - 251.3 ps latest at SS, 0.29%
   * - Mean clock arrival against the 850 MHz revision, SS / TT / FF
     - +0.4 / +0.3 / +0.2 ps over all registers, +0.4 / +0.2 / +0.2 ps
       over the 1,364 port registers
   * - Scan
     - 16 chains, 11,201 flops, chains 9, 10 and 11 two flops longer
   * - Equivalence with the reference netlist
     - EQUIVALENT

The supply wiring on M1 to M7 (73,171 shapes) equals the start's, and the
macros and the 786 clock-tree cells are unchanged.

Release 3.1
-----------

Release 3.1 carries release 3.0's change onto derivative D1's signed-off
routed layout. The result is revision 1 of D1 (``bosham_bas_d1_feco`` in
the flow and sign-off). A chip that takes D1 for its grid would otherwise
lose the protection against a stale setup that revision 1 of the 850 MHz
revision gives (section Release 3.0). D1 as released, the base, the
850 MHz revision and the 1 GHz revision do not carry the change.

The function is exactly release 3.0's. No patch in ``eco/feco`` was added
or changed, the patched RTL, model and bench are the same copy, and the
reference netlist is the same build with the same SHA-256. ``ID`` bits 15:8
read 1, as in revision 1 of the 850 MHz revision, because the field names
the function and not the layout.

Making the change on D1
~~~~~~~~~~~~~~~~~~~~~~~

``make feco DERIVATIVE=d1`` runs the stages of section Release 3.0 (patch,
route, repair and finish) with D1's finished database as the start. One
start setting (``FECO_START``) names every start file: D1's final database,
DEF and netlist, and the parasitics that D1's hold stage extracted from the
same wires before fill. Each rule first checks the start's stage stamp and
refuses a start that names the other layout or lacks a file. Revision 1 of
D1 builds into ``build/feco_d1`` and shares only the patched sources and
the reference synthesis in ``build/feco``. The derivative's name enters
its stage stamps, and its stages read D1's settings overlay.

D1's netlist is not the 850 MHz revision's. Its hold buffers and its SLVT
trunk buffer differ, so the edit is found afresh against D1's netlist.
Before any layout, the comparison lists 657 points and 6 new registers and
writes 210 cells to add, 81 to remove and 115 pins to move, the same edit
size as on the 850 MHz revision. The patched start equals the reference on
all 12,771 points on new words, and the formal points check lists exactly
release 3.0's 657 points with none undecided (run 18).

The rules are release 3.0's, counted on D1. At most 1% of D1's 56,523
standard cells may change (565). The macros, pins, outline, supply wiring
on every layer and the 786 clock-tree cells stay as they are. The new
registers hang on existing ``core_clk`` leaf nets and join the nearest
chains of D1's order. Those chains are not all the ones that revision 1 of
the 850 MHz revision uses (chains 8 to 11 here, against 9 to 11).

D1's grid is denser over the SRAMs, with M5 to M7 straps inside every
footprint, so the touched nets are judged at global route before detailed
routing (``make feco-route-global DERIVATIVE=d1`` stops there). Of the 523
nets to route again, 87 cross an SRAM footprint or the 5 um beside it, and
they take 4,515 um of the 16,537 um of global route. The router refuses a
route with overflow, and it found none. The detailed route left no router
marker (run 18).

Targets
~~~~~~~

The targets are D1's:

- setup at SS with 5% OCV and 35 ps uncertainty, and hold at FF
- insertion delay of ``core_clk`` at most 350 ps at SS, and the port skew
  of D1's sign-off
- SLVT share at most 32%, the port budgets, and scan shift on every chain
- static drop at most 1.25% per rail, fed at the chip's landing points
- mean ``core_clk`` arrival within 5 ps of the 1.x base at every corner,
  over every register and over the port registers

Figures
~~~~~~~

From run 18, on D1's layout at 1176.5 ps:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Logic edit
     - 210 cells added (6 registers), 81 removed, 115 pins moved
   * - Layout
     - 121 start pins rewired, no start cell moved, new cells at most
       2.98 um from their targets, 523 nets routed again with no router
       marker
   * - Repair
     - one round for slew, load and hold on 44 nets, which brought the
       added cells to 225 and resized 5 cells and moved 2
   * - Changed instances
     - 313 of 56,523 (0.55%: 225 added, 81 removed, 5 resized, 2 moved),
       limit 565
   * - Setup / hold, flow
     - +88.7 ps / +11.9 ps
   * - Setup / hold, sign-off
     - +95.6 ps / +10.3 ps, SIGNOFF PASS
   * - Insertion delay, SLVT share
     - 251.3 ps latest at SS, 0.29%
   * - Port skew of ``core_clk`` at SS
     - 12.3 ps, target 30 ps
   * - Mean clock arrival against D1, SS / TT / FF
     - +0.3 / +0.2 / +0.1 ps over all registers, +0.4 / +0.2 / +0.2 ps
       over the 1,364 port registers
   * - Mean clock arrival against 1.x, SS / TT / FF
     - +0.9 / +1.4 / +1.9 ps over all registers, +1.0 / +1.5 / +2.2 ps
       over the port registers, limit 5 ps
   * - Drop at the landing, VDD / VSS
     - 1.1134% / 1.0859%, limit 1.25%
   * - Scan
     - 16 chains, chains 9 and 11 two flops longer, 8 and 10 one
   * - Equivalence with the reference netlist
     - EQUIVALENT

The supply wiring on M1 to M7 (104,193 shapes on 13 layers, D1's fixed
vias in the SRAM straps included) equals the start's, and M8 and M9, the
ports, the outline and the clock tree are unchanged against D1's routed
DEF. The 10 macros and the 786 clock-tree cells are unchanged.

Release 3.2
-----------

Release 3.2 replaces every layout that the project releases: the base, the
850 MHz revision and its revision 1, the 1 GHz revision, D1 and its
revision 1. Each new layout is a functional ECO on its signed-off routed
layout, so the frozen RTL, floorplan, pins, grid and clock tree stay as they
are. The base, the 850 MHz and 1 GHz revisions and D1 become revision 2, and
the two revisions 1 become revision 3. ``ID`` bits 15:8 read the revision,
and what each revision does is in the revision table of *Bosham-BAS
interface*, section Registers.

Standard delimiters
~~~~~~~~~~~~~~~~~~~

Revisions 2 and 3 read the delimiter of *Bosham-BAS interface*, section
A-MPDU subframe, after IEEE Std 802.11-2020, sections 9.7.1 and
19.3.9.4.4: the CRC byte is compared with c7 in B16, and the MPDU Length is
``{b[3:2], b[15:4]}``. The reference model, its self-test and the unit
benches of the lane and the user list follow the standard, and the bench's
``delimiters`` case sends the standard's words as constants.

SRAM setup and hold
~~~~~~~~~~~~~~~~~~~

The SRAMs have typical views only, so their timing is derated by 10% in
place of the cells' 5% (section Memories): both mode files derate the
macros' delays (``-cell_delay``) and their setup and hold checks
(``-cell_check``), early and late by 1.10. The ECO's starts, the layouts
of releases 1.0 to 3.1, and the reference syntheses are built from a copy
of the constraints as at netlist freeze (``constraints/freeze``), which
derates the delays alone. Every mended layout is repaired and signed off
under the derated checks.

Making the change
~~~~~~~~~~~~~~~~~

``make mend`` runs release 3.0's functional ECO (section Release 3.0) once
for each start, with ``MEND`` naming it. Revision 2 is the frozen RTL with
the patches of ``eco/mend`` that are not marked ``_rev3``, and revision 3
the frozen RTL with the patches of ``eco/feco`` and then those of
``eco/mend`` not marked ``_rev2``. Each revision's reference netlist is
synthesized with the frozen settings. Both change the same 369 points: the
delimiter check, the MPDU words left, the last-word and short-MPDU flags,
the pad count and the FCS start of each lane, and bit 9 of the register
port's read data.

Copying the reference's logic for those points would change 1,976 cells,
3.5% of the start, over the 1% budget. The change is a reordering of
register bits, so the comparison is told which bits the new logic reads in
place of the old ones (``eco/mend/permute.txt``). Where a changed point
equals the start's own logic with the CRC bits reversed, that logic takes
the reversed bits where it stands. For the other points it takes the
permuted length bits at those pins whose net reads the data register's
length bits alone, where that brings the point to the reference on the
comparison's words. A pin's new net is an existing one of the same
function and sources, or a copy of its driver with permuted inputs. Any
pin of such logic that reaches changed points alone takes the permuted bits
even where the words cannot show its effect, as long as the point stays
equal to the reference. The delimiter check is met too
seldom on random words, so its points are taken by their structure, and
the formal equivalence check stands behind them. In a quarter of the words
each register bus holds a number below 1,024, so that the length compares
meet their edges. The edit is 217 cells added, 234 removed and 569 pins
moved on the 1.x layouts, and 217 added, 217 removed and 569 moved on the
revisions 1.

Targets
~~~~~~~

Each revision keeps its start's targets: its period, setup at SS with 5%
OCV and 35 ps uncertainty, hold at FF, the 350 ps insertion delay, the
port skew, the 32% SLVT share, the port budgets, the drop limit of its
sign-off (2.5% per rail over the M9 pins for the 1.x layouts, 1.25% at the
landing for D1's), scan shift on every chain, and for D1's the mean clock
arrival within 5 ps of 1.x. At most 1% of each start's standard cells may
change. Ports, pins, outline, clock tree and the M8 and M9 supply layers
are held against the start, and the project's own check holds the supply
wiring on M1 to M7.

Figures
~~~~~~~

From runs 20 and 21. Setup is at SS and hold at FF, each at the layout's
own period, under the derated SRAM checks.

.. list-table::
   :header-rows: 1

   * - Layout
     - Changed instances
     - Setup / hold, flow (ps)
     - Setup / hold, sign-off (ps)
     - Drop, VDD / VSS
   * - base, revision 2
     - 451 of 56,482 (0.80%)
     - +132.5 / +11.9
     - +139.7 / +11.4
     - 1.95% / 1.87% over the M9 pins
   * - 850 MHz, revision 2
     - 451 of 56,482 (0.80%)
     - +89.5 / +11.9
     - +96.7 / +11.4
     - 2.00% / 1.92% over the M9 pins
   * - 850 MHz, revision 3
     - 434 of 56,632 (0.77%)
     - +87.5 / +11.9
     - +94.9 / +11.5
     - 2.00% / 1.92% over the M9 pins
   * - 1 GHz, revision 2
     - 507 of 56,484 (0.90%)
     - +10.0 / +9.4
     - +13.6 / +9.7
     - 2.26% / 2.17% over the M9 pins
   * - D1, revision 2
     - 451 of 56,523 (0.80%)
     - +88.7 / +12.1
     - +96.8 / +10.9
     - 1.11% / 1.09% at the landing
   * - D1, revision 3
     - 434 of 56,667 (0.77%)
     - +88.7 / +12.1
     - +95.6 / +11.3
     - 1.11% / 1.09% at the landing

All six gave SIGNOFF PASS (29 checks each). Sign-off's setup figures equal
release 3.1's, whose worst paths the change does not touch, and hold moved
by -0.1 to +1.0 ps. Coverage is 99.80% of lines and 99.75%
of branches (99.76% on revision 3), 29 of 30 mutants and 20 of 20 control
mutants are caught, and the bench's worst latency is 51 cycles.

.. figure:: images/mend_base_changes.png
   :alt: Cells changed by the ECO on the base

   Revision 2 of the base: the 217 cells added in the eight lanes and the
   register port, over the routed block (run 20, ``make image-feco
   MEND=base``). ``images/mend_1ghz_changes.png`` shows the 1 GHz
   revision's, with its 56 resized cells.
