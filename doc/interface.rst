Bosham-BAS interface
====================

Bosham-BAS is seen from outside through five interfaces: the receive lanes,
the user list, the block-ack stream, the register port and the test pins.
This document gives what is visible at each of them, fully enough to build a
testbench from. ``L`` is the number of lanes, the parameter ``LANES``
(6 to 10, 8 in this revision).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock, 820 MHz (850 MHz after the timing ECO)
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``core_clk``; also ARESETn of the three streams
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, active low, synchronous to ``reg_clk``
   * - ``lane_tvalid``
     - in
     - L
     - Lane ``l`` beat valid (bit ``l``)
   * - ``lane_tready``
     - out
     - L
     - Lane ``l`` beat accepted when high together with ``lane_tvalid[l]``
   * - ``lane_tdata``
     - in
     - 32L
     - Lane ``l`` data in bits ``32l+31:32l``; byte 0 of the beat in bits ``32l+7:32l``
   * - ``lane_tkeep``
     - in
     - 4L
     - Lane ``l`` byte enables in bits ``4l+3:4l``
   * - ``lane_tlast``
     - in
     - L
     - Last beat of the lane's PSDU
   * - ``ul_valid``
     - in
     - 1
     - User-list beat valid
   * - ``ul_ready``
     - out
     - 1
     - User-list beat accepted when high together with ``ul_valid``
   * - ``ul_lane``
     - in
     - 4
     - Lane of the station
   * - ``ul_aid``
     - in
     - 11
     - AID of the station, copied into its Per AID TID Info field
   * - ``ul_station``
     - in
     - 8
     - Station index, the row of the station/TID map
   * - ``ul_ta``
     - in
     - 48
     - MAC address of the station; byte 0 (first on air) in bits 7:0
   * - ``ul_last``
     - in
     - 1
     - Final beat of the PPDU's user list
   * - ``ba_tvalid``
     - out
     - 1
     - Block-ack beat valid
   * - ``ba_tready``
     - in
     - 1
     - Block-ack beat accepted when high together with ``ba_tvalid``
   * - ``ba_tdata``
     - out
     - 64
     - Block-ack data; byte ``k`` of the beat in bits ``8k+7:8k``
   * - ``ba_tkeep``
     - out
     - 8
     - Byte enables, always a run of ones from bit 0
   * - ``ba_tlast``
     - out
     - 1
     - Last beat of the frame
   * - ``reg_req``
     - in
     - 1
     - Access request, four-phase handshake on ``reg_clk``
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - Register number (one 32-bit register per number)
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - Access done; read data valid while high
   * - ``reg_rdata``
     - out
     - 32
     - Read data
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; low in functional mode
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs; chain 15 is the ``reg_clk`` chain
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs

Every stream follows AXI4-Stream: a beat transfers on a rising edge of
``core_clk`` where valid and ready are both high, and valid, once high, stays
high with stable data until the beat transfers.

Resets and readiness
--------------------

``core_rst_n`` resets the core and is also the ARESETn of the three streams,
so the receive front end, the user-list source and the transmit framer reset
with it, and every stream starts again at a packet boundary. While it is low,
and for 256 cycles after it rises while the core clears its tables,
``lane_tready``, ``ul_ready`` and ``ba_tvalid`` are low (they fall within
two cycles of ``core_rst_n`` falling, while the neighbours are held in the
same reset, so no transfer is lost). The core is then
*ready*, which ``STATUS.core_ready`` shows. A core reset ends every session,
clears every counter, the AP address and the duration, and forgets every
user list.

``reg_rst_n`` resets the register port alone. While it is low ``reg_ack`` is
low (within two cycles of the fall) and the core keeps receiving and sending block acks. The register host is
reset together with ``reg_rst_n`` and holds ``reg_req`` low until the reset
ends, as the stream neighbours do with ``core_rst_n``, so a request seen after
a register-port reset is always a new one. The first ``reg_ack`` after
``reg_rst_n`` rises comes no sooner than three cycles later.

A register access that needs the core and arrives while the core is in reset
or clearing waits, without ``reg_ack``, and runs once the core is ready. A
command that the core had already run when a core reset hit it is lost with
all other core state; if its request is still held it runs again on the
cleared state, so it takes effect exactly once. Its acknowledge can still
reach ``reg_ack`` up to four ``reg_clk`` cycles after ``core_rst_n`` falls. A
command that is in flight when ``reg_rst_n`` falls is completed by the core;
its acknowledge is dropped, and the next request waits until that hand-shake
has closed inside the block.

Either reset may be as short as one cycle of its own clock.

Receive lanes
-------------

Each lane carries one PSDU of an uplink trigger-based PPDU, an A-MPDU, from
its first beat to ``tlast``. Only lanes that the PPDU's user list names carry
a PSDU; a lane that the list does not name carries nothing in that PPDU. A
listed lane that decoded nothing sends one beat with ``tkeep`` all zero and
``tlast`` high.

A lane holds ``lane_tready`` low at the first beat of a PPDU until its user
list entry for that PPDU is present, and while a pending command holds off
PPDUs that have not started (see *Commands*). It also holds it low while its
record queue is full. It can also hold it low for a few cycles after a short
MPDU, while that MPDU's verdict or map lookup is still pending.

A-MPDU subframe
~~~~~~~~~~~~~~~

Every subframe starts on a beat boundary with a 4-byte delimiter, followed by
an MPDU of ``length`` bytes, followed by 0 to 3 pad bytes up to the next beat
boundary. The delimiter is the one of IEEE Std 802.11-2020, section 9.7.1
(A-MPDU format). With byte 0 in bits 7:0 of the lane word, its bits B0 to
B31 are bits 0 to 31 of the word:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - EOF
     - B0
     - End of frame
   * - reserved
     - B1
     - Ignored
   * - MPDU Length
     - B2 to B15
     - MPDU length in bytes, FCS included, 0 to 16,383. B2 and B3 hold its
       two high-order bits (length bits 13:12), and B4 to B15 its low twelve
       bits (length bits 11:0)
   * - CRC
     - B16 to B23
     - CRC-8 of B0 to B15, with c7 in B16
   * - signature
     - B24 to B31
     - 0x4E

The CRC is the HT-SIG CRC of IEEE Std 802.11-2020, section 19.3.9.4.4 (CRC
calculation for HT-SIG): the generator x^8 + x^2 + x + 1 over B0 to B15, B0
first, with the register preset to ones and its output inverted, and c7 sent
first. In Python, with ``b`` the word's bits 15:0::

    def delimiter_crc(b):
        c = 0xFF
        for i in range(16):
            feedback = ((c >> 7) & 1) ^ ((b >> i) & 1)
            c = (c << 1) & 0xFF
            if feedback:
                c ^= 0x07
        c ^= 0xFF
        return int(f"{c:08b}"[::-1], 2)  # c7 in bit 0 of byte 2

    def delimiter_word(length, eof):
        b = eof | (length >> 12) << 2 | (length & 0xFFF) << 4
        return 0x4E << 24 | delimiter_crc(b) << 16 | b

.. list-table::
   :header-rows: 1

   * - Delimiter
     - Lane word
   * - Null delimiter (length 0, EOF 0)
     - 0x4E140000
   * - EOF padding (length 0, EOF 1)
     - 0x4E790001
   * - 48-byte MPDU
     - 0x4E660300
   * - 4,100-byte MPDU
     - 0x4E350044

A delimiter is valid when its signature and CRC match. The lane reads a
delimiter where one is expected:

- A valid delimiter with EOF set and length 0 is EOF padding: the lane is
  *done* with the PPDU. Every later beat up to ``tlast`` is accepted and
  dropped.
- A valid delimiter with EOF clear and length 0 is a null delimiter: it is
  skipped.
- A valid delimiter with length 1 or more starts an MPDU, whatever its EOF
  bit.
- An invalid delimiter counts one delimiter error. The lane then hunts: it
  tries every following beat as a delimiter, counting no further error, until
  a valid one comes or the PSDU ends.
- A beat with fewer than four bytes kept (``tkeep`` of 0x0, 0x1, 0x3 or 0x7)
  where a delimiter is expected is pad octets, not a delimiter error. Such a
  beat only comes with ``tlast``.

A lane is done at its first EOF padding delimiter, or at ``tlast`` if none
comes first. When ``tlast`` cuts an MPDU short, that MPDU counts as an FCS
error.

MPDU checks
~~~~~~~~~~~

Offsets are bytes from the start of the MPDU. The frame control ``FC`` is at
0, the transmitter address ``A2`` at 10 to 15 and the sequence control at 22.
The QoS control is at 24, or at 30 when ``FC`` has both To DS and From DS set
(a fourth address is present). The sequence number ``SN`` is bits 15:4 of the
sequence control, and the TID is bits 3:0 of the QoS control. The header runs
to the end of the QoS control (26 bytes, or 32 with a fourth address), whether
or not the Order bit is set.

The FCS is the IEEE 802.3 CRC-32 (reflected generator 0xEDB88320, start
0xFFFFFFFF) over all bytes of the MPDU, FCS included; the FCS is good when
the register ends at the residue 0xDEBB20E3. Each MPDU gets one verdict, the
first of these that holds:

.. list-table::
   :header-rows: 1

   * - Verdict
     - Condition
     - Counted in
   * - FCS error
     - FCS bad, or MPDU cut short by ``tlast``
     - ``LANE_FCS_ERRORS``
   * - not QoS data
     - protocol version not 0, type not data (``FC[3:2] != 2``), subtype bit 3
       (``FC[7]``) clear, or the MPDU shorter than its header plus FCS
     - none beyond ``LANE_MPDUS``
   * - address mismatch
     - ``A2`` differs from the lane's ``ul_ta``
     - ``LANE_TA_MISMATCHES``
   * - no session
     - TID 8 to 15, or the station/TID map has no session for (``ul_station``, TID)
     - ``NO_SESSION_UPDATES``
   * - update
     - otherwise
     - a record to the session's bank

Every MPDU with a valid delimiter of length 1 or more counts in
``LANE_MPDUS``, whatever its verdict. Only an update takes a bank slot.

User list
---------

The user list of a PPDU is one beat per station, each naming its lane, with
``ul_last`` on the final beat. A list with one station is a single beat with
``ul_last`` high. Each lane and each station appears at most once in a list.
A beat whose ``ul_lane`` is ``L`` or more is dropped. Its ``ul_last`` still
ends the list. A list with no lane left gets a null frame and counts in
``PPDUS``. The block holds two lists, so the next
PPDU's list can arrive while the current one is in use. Lists go into the two
buffers in turn, and ``ul_ready`` is low while the buffer that the next list
goes into still holds an earlier list. A list is held until its frame has been sent and every
listed lane has reached ``tlast``.

PPDUs are served in the order of their lists. A lane takes part in the PPDUs
that list it, in that order, and may already be in PPDU N+1 while another
lane is still in PPDU N.

Sessions and the scoreboard
---------------------------

There are 256 block-ack sessions, numbered ``{bank[1:0], row[5:0]}``. Each
holds a window start ``WinStart`` (12 bits), a window size ``W`` (1 to 256), a
TID and a 256-bit bitmap, in which bit ``k`` records sequence number
``WinStart + k`` modulo 4096. A (station, TID) pair maps to at most one
session.

An update with sequence number ``SN`` computes ``d = (SN - WinStart) mod 4096``
and then:

.. list-table::
   :header-rows: 1

   * - Case
     - Effect
   * - ``d < W``
     - bit ``d`` is set
   * - ``W <= d < 2048``
     - the window slides by ``s = d - W + 1``: ``WinStart`` becomes
       ``SN - W + 1``, every bit ``k`` moves to ``k - s`` (bits below 0 are
       lost, new bits are clear), and bit ``W - 1`` is set
   * - ``d >= 2048``
     - nothing changes; counted in ``BEHIND_WINDOW_UPDATES``

For example, with ``WinStart`` 4000 and ``W`` 256, ``SN`` 1952 gives ``d`` =
2048 and changes nothing, while ``SN`` 4001 sets bit 1. Bits at ``W`` and
above are always clear. Each bank completes one update every three cycles at
most.

Block-ack stream
----------------

For every PPDU the block sends one frame. It is a Multi-STA BlockAck frame if
at least one record of the PPDU went to a bank (an old MPDU, ``d >= 2048``,
counts), and otherwise a null frame: one beat with ``tkeep`` all zero and
``tlast`` high, sent once every listed lane is done and its last verdict has
been given. The null frame's ``tdata`` is zero.

The frame holds these bytes, multi-byte fields least significant byte first.
The transmit framer appends the FCS.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0 to 1
     - Frame Control
     - 0x0094 (control, BlockAck)
   * - 2 to 3
     - Duration
     - ``DURATION[15:0]``
   * - 4 to 9
     - RA
     - broadcast, FF:FF:FF:FF:FF:FF
   * - 10 to 15
     - TA
     - AP address, byte 0 from ``AP_ADDR_LO[7:0]``
   * - 16 to 17
     - BA Control
     - 0x0016 (Multi-STA BlockAck, ack policy 0)
   * - 18 on
     - one entry per session updated in the PPDU
     - below

An entry is a Per AID TID Info field, a Starting Sequence Control field and
the bitmap:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0 to 1
     - Per AID TID Info
     - ``AID[10:0]`` of the station's ``ul_aid``, bit 11 (Ack Type) 0, bits
       15:12 the TID
   * - 2 to 3
     - Starting Sequence Control
     - bits 15:4 ``WinStart`` after the PPDU's last update, bits 3:0 the
       Fragment Number code: 0 for ``W <= 64``, 4 for ``W > 64``
   * - 4 on
     - Bitmap
     - 8 bytes for ``W <= 64`` and 32 bytes for ``W > 64``; byte ``j`` holds
       bits ``8j+7:8j``, bit ``8j+i`` in bit ``i``

So an entry is 12 bytes at ``W <= 64`` and 36 bytes above. Eight sessions of
``W`` = 256 make a frame of 18 + 8 x 36 = 306 bytes in 39 beats. Every beat
but the last has ``tkeep`` 0xFF.

Each session updated in the PPDU appears exactly once. The order of the
entries is free: the block sends a station's entries once that station's last
record has retired, so a busy bank delays only its own stations. The header
may leave before the last lane is done, and ``ba_tvalid`` may fall between
beats of a frame while the block waits for a lane. Frames follow the order of
the PPDUs.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted from the clock edge that accepts the final beat of the
PPDU's last MPDU, on the latest lane to be done, to the edge that accepts
``ba_tlast``, with ``ba_tready`` held high and no register access. It is at
most 64 cycles without contention, which means that when the last MPDU ends,
no lane has more than that MPDU's record still to retire. The last MPDUs of
all lanes may end together, in one bank. Under contention the lanes are
back-pressured, and the latency grows by about three cycles for each record
still queued at a bank when the last MPDU ends. With ``ba_tready`` high the
stream sends one beat per cycle once the entry data is ready.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is
high. The host then drops ``reg_req``, and the block drops ``reg_ack`` on a
later edge. A new request may be raised once ``reg_ack`` is low. ``STATUS``
and ``ID`` are answered in the ``reg_clk`` domain; every other access crosses
to the core and waits for it.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 58

   * - Number
     - Name
     - Access
     - Contents
   * - 0x00
     - ``STATUS``
     - R
     - bit 0 ``core_ready``; other bits 0. Always readable
   * - 0x01
     - ``ID``
     - R
     - bits 7:0 ``LANES``, bits 15:8 revision (below), bits 31:16 0xBA5B
   * - 0x04
     - ``AP_ADDR_LO``
     - RW, command
     - AP address bytes 0 to 3 (byte 0 in bits 7:0)
   * - 0x05
     - ``AP_ADDR_HI``
     - RW, command
     - AP address bytes 4 and 5 in bits 15:0
   * - 0x06
     - ``DURATION``
     - RW, command
     - Duration field of the frame in bits 15:0
   * - 0x08
     - ``SESSION_PARAM``
     - RW
     - bits 11:0 start sequence number, bits 23:16 ``W - 1``
   * - 0x09
     - ``SESSION_CMD``
     - W, command; R
     - write: bits 7:0 session, bits 15:8 station, bits 19:16 TID (0 to
       7), bits 25:24 operation (1 setup, 2 teardown). Read: 0 in
       revisions 0 and 2. In revisions 1 and 3, bit 0 is 1 when the last
       setup was refused (section Commands), other bits 0
   * - 0x20
     - ``NO_SESSION_UPDATES``
     - R
     - MPDUs whose station and TID had no session
   * - 0x21
     - ``BEHIND_WINDOW_UPDATES``
     - R
     - Updates with ``d >= 2048``
   * - 0x22
     - ``PPDUS``
     - R
     - User lists received (counted at ``ul_last``)
   * - 0x23
     - ``FRAMES_SENT``
     - R
     - Multi-STA BlockAck frames sent, null frames not included
   * - 0x40 + 4l
     - ``LANE_MPDUS[l]``
     - R
     - MPDUs on lane ``l``
   * - 0x41 + 4l
     - ``LANE_DELIMITER_ERRORS[l]``
     - R
     - Delimiter errors on lane ``l``
   * - 0x42 + 4l
     - ``LANE_FCS_ERRORS[l]``
     - R
     - FCS errors on lane ``l``
   * - 0x43 + 4l
     - ``LANE_TA_MISMATCHES[l]``
     - R
     - Address mismatches on lane ``l``

Bits outside the fields named read 0, and writes ignore them. Every other
number reads 0 and ignores writes, with an acknowledge. Every register and
counter is 0 after a core reset (``STATUS`` and ``ID`` aside).
Counters are 32 bits wide and wrap; software cannot write them.

The revision in ``ID`` bits 15:8 tells a driver what the block does. Bit 0
is set where a setup is checked and a teardown guarded (section Commands),
and bit 1 where the lanes read the delimiter of section A-MPDU subframe.

.. list-table::
   :header-rows: 1

   * - Revision
     - Layouts
     - Setup check
     - Delimiter
   * - 2
     - the base, the 850 MHz and 1 GHz revisions and D1, release 3.2
     - no
     - as in section A-MPDU subframe
   * - 3
     - revision 3 of the 850 MHz revision and of D1, release 3.2
     - yes
     - as in section A-MPDU subframe
   * - 0
     - the same layouts in releases 1.0 to 3.1
     - no
     - CRC compared with c7 in bit 23, so nearly every standard delimiter
       is refused; length read as bits 15:2, about four times its value; no
       MPDU of a standard A-MPDU is acknowledged
   * - 1
     - revision 1 of the 850 MHz revision and of D1, releases 3.0 and 3.1
     - yes
     - as revision 0

Commands
~~~~~~~~

Writes to ``AP_ADDR_LO``, ``AP_ADDR_HI``, ``DURATION`` and ``SESSION_CMD`` are
commands: they change what a frame holds, so they run only between PPDUs.
While a command is pending, a PPDU of which no lane has accepted a beat is held
off (its lanes keep ``lane_tready`` low at their first beat), unless the PPDU
after it has already started, and the command runs once every PPDU that had
started has sent its frame. For this rule a command is pending from at most
three ``reg_clk`` cycles plus 16 ``core_clk`` cycles after ``reg_req`` rises.
The exception is needed because frames leave in
PPDU order: when lane 0 alone is listed in PPDU N+1 and has finished it while
lane 1, alone in PPDU N, has not begun, holding N off would leave the command
waiting for frame N+1 and frame N+1 waiting for N. ``reg_ack``
rises after it has run. A read, or a write of ``SESSION_PARAM``, runs at once.

``SESSION_CMD`` with operation 1 sets up the session: its map entry (station,
TID) is written with the session number, its ``WinStart`` and ``W`` are taken
from ``SESSION_PARAM``, its TID is stored, its bitmap is cleared, and it
becomes valid. Operation 2 tears it down: its map entry and its valid state
are cleared. Other operation codes, and a TID of 8 to 15, do nothing. Setting up a (station, TID) pair that
already has a session replaces its map entry, and the earlier session stays
valid but unreachable. Software must tear a session down before it reuses
its number or its pair.

Session 255 has no byte value of its own, because a byte of 0xFF means no
session. A setup of session 255 writes 0xFF into its pair's byte and loads
an owner register with the pair, and a lookup on the owner's pair that
finds 0xFF reaches session 255. A byte of another session on the owner's
pair wins the lookup. Any teardown that names the owner's pair clears the
owner register.

Revisions 1 and 3 check a setup and guard a teardown, and revisions 0 and 2
do not:

.. list-table::
   :header-rows: 1

   * - Request
     - Revisions 0 and 2
     - Revisions 1 and 3
   * - Setup of a session whose valid bit is set
     - runs: map byte, window row and bitmap row written
     - refused: nothing is written, ``reg_ack`` rises as for a command
       that ran, and ``SESSION_CMD`` reads 1
   * - Setup of a session that is not valid
     - runs
     - runs, and ``SESSION_CMD`` reads 0
   * - Teardown of session ``s`` naming a pair
     - clears the pair's byte and the valid state of ``s``
     - clears the pair's byte only when it holds ``s`` (for ``s`` = 255,
       only when the owner register names the pair), and always clears
       the valid state of ``s``. ``SESSION_CMD`` reads 0
   * - ``SESSION_CMD`` read
     - 0
     - the outcome of the last setup or teardown, 0 after a core reset.
       Writes with other operation codes or TIDs 8 to 15 leave it as it
       was

For example, let session 12 be valid for station 40 TID 0. A setup of
session 12 for station 210 TID 0 is refused and ``SESSION_CMD`` reads 1.
Station 40's MPDUs are still acknowledged in session 12, and station 210's
count in ``NO_SESSION_UPDATES``. After a teardown of session 12 naming
station 40 TID 0, ``SESSION_CMD`` reads 0 and the setup for station 210 is
accepted. A driver should read ``ID``, tear a session down before reusing
it on every revision, and on revisions 1 and 3 read ``SESSION_CMD`` after
each setup.

Revisions 1 and 3 still rely on the teardown naming the session's own pair. A
teardown that names another pair clears the session's valid state but leaves
its own pair's byte pointing at it. That pair's MPDUs then reach an invalid
session. Each counts in ``NO_SESSION_UPDATES``, and the frame carries an entry
built from the cleared window row (WinStart 0, Fragment Number code 0) with
the first 8 bytes of the session's last bitmap. A later setup of the same
session number on another pair is accepted, since the session is no longer
valid, and the old pair's MPDUs then set bits in the new pair's bitmap as in
revisions 0 and 2. A teardown of session 255 naming the owner's pair clears
that pair's byte even when it holds another session.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two lanes' records for one bank in one cycle
     - Order free between the lanes; round robin over lanes gives each a
       turn within ``L`` grants. A session's records keep their arrival order.
   * - A command and a record on one session
     - Cannot meet: the command runs only when no started PPDU is left, and
       records belong to PPDUs.
   * - A counter read in the cycle in which it counts
     - The read returns the value before that cycle's increment.
   * - The frame's read of a session row and an update of the same row
     - Cannot meet: a row is read only after its station's last record of the
       PPDU has retired, and records of the next PPDU wait until every row of
       the current PPDU has been read.
   * - A register access and ``core_rst_n``
     - The access waits for the core to be ready and then runs once. An
       access whose ``reg_ack`` rises within four ``reg_clk`` cycles after
       the fall ran before the reset and is lost with the core state.
   * - A register access and ``reg_rst_n``
     - The core finishes any command that it has started; the acknowledge is
       lost and the host, reset too, starts afresh.
   * - A user-list beat and a lane's first beat of the same PPDU in one cycle
     - The lane accepts its first beat in a later cycle, once its entry is held.
   * - A checked setup (revisions 1 and 3) and a PPDU start
     - Cannot meet: the check runs while the setup is still pending, and a
       pending command holds off every PPDU that has not started. The check
       reads the window row on the bank's frame read port, which is idle
       then, and the frame never takes that read.
   * - A checked setup or a guarded teardown (revisions 1 and 3) and
       ``core_rst_n``
     - As for any command: it is lost with the core state, and a request
       still held runs once on the cleared state, where no session is
       valid, so a setup is accepted. ``SESSION_CMD`` reads 0 after the
       reset.
   * - A checked setup or a guarded teardown (revisions 1 and 3) and
       ``reg_rst_n``
     - As for any command: the core finishes it, refused or run, and the
       acknowledge is lost. The first access after the reset can read its
       outcome in ``SESSION_CMD``.
   * - A teardown naming a pair whose byte holds another session
       (revisions 1 and 3)
     - The byte and the other session are left alone. The valid state of
       the session named is cleared, and ``SESSION_CMD`` reads 0.
   * - A teardown of session 255 and the owner register (revisions 1 and 3)
     - The named pair's byte is cleared only when the owner register names
       that pair, whatever the byte holds. A teardown of any session that
       names the owner's pair clears the owner register, as in revisions 0
       and 2, so a valid session 255 whose owner is cleared this way
       becomes unreachable.

Test pins
---------

In scan shift ``scan_en`` is high and both clock ports carry the 100 MHz
shift clock. There are 16 chains: 15 on ``core_clk`` and chain 15 on
``reg_clk``. ``scan_en`` is low in functional mode.
