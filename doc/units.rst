Bosham-BAS units and their hand-shakes
=====================================

The top level, ``rtl/bosham_bas.sv``, fixes every unit's ports. This page
gives the contract behind each internal hand-shake, so that each unit can be
built and tested against its neighbours. All of it runs on ``core_clk`` except
``bas_reg_port``. Vectors named per lane pack lane ``l`` at bits
``[W*l +: W]``, and per bank likewise.

General rules
-------------

- ``rst_n`` is the raw reset port. Each unit registers it once
  (``rst_local_n``) and resets from that register, with synchronous resets
  only. Outputs may therefore take up to two cycles to settle after the reset
  port falls.
- Every pulse named below (``*_started``, ``*_released``, ``*_done``,
  ``retire``, ``rows_done``, ``frame_done``, ``ev_*``) is high for exactly one
  cycle per event.
- Unit outputs are registered unless this page says otherwise.
- Each lane, each bank's pipeline, the assembler and the counters clock their
  registers through their own ``bas_clock_gate``, with ``test_enable`` tied
  to ``scan_en``. The gate enable must include the local reset (and for the
  map and banks, their post-reset clear), so that a reset always reaches the
  gated registers.
- Target clock is 850 MHz at the slow corner (1.176 ns, of which roughly
  1.0 ns is left for logic after clock-to-output, setup, uncertainty and
  derates). The SRAM read data arrives about 240 ps after the clock edge and
  its inputs need about 55 ps of setup.
- The SRAMs (``bas_sram_*``) have one port; a read returns the data on the
  next clock edge, the old data when the same edge writes, and unknown data
  after an edge with ``ce`` low. There is no write mask.

User list and lanes
-------------------

``entry_valid[l]``, ``entry_tag[l]``, ``entry_station``, ``entry_ta``
(from ``bas_user_list``) give lane ``l`` its entry for the next PPDU that lists
it, or the one that it is in. ``entry_tag`` is the list buffer (0 or 1) that
holds the entry, and tags every record and state of that PPDU. The entry stays
stable from when ``entry_valid`` rises until the lane pulses
``lane_released[l]``; after that pulse the lane ignores ``entry_valid`` for two
cycles, by which time the user list shows the lane's next entry.

``entry_start_ok[l]`` is low while a pending command holds off PPDUs that
have not started. The lane accepts the first beat of a PPDU only with
``entry_valid`` and ``entry_start_ok`` both high, and pulses
``lane_started[l]`` on that beat. It pulses ``lane_released[l]`` when it
accepts its ``tlast`` beat.

``cmd_pending`` (from ``bas_cmd``) asks the user list to hold off PPDUs that
no lane has started. ``ppdu_active`` (to ``bas_cmd``) is high while any PPDU
has started and its frame is not done (``frame_done`` not yet seen for it),
and also for long enough after ``cmd_pending`` rises that any lane start
granted before the hold-off took effect has been recorded. The command runs
only once ``cmd_pending`` is high and ``ppdu_active`` is low.

The user list names its PPDUs by buffer. ``cur_tag`` is the buffer of the
PPDU that the assembler works on. ``cur_list_valid`` is high once that list is
complete (``ul_last`` seen); ``cur_listed[l]`` and ``cur_aid`` are then valid.
``rows_done`` from the assembler moves ``cur_tag`` to the other buffer on the
same edge. A buffer is free for a new list once ``rows_done`` and
``frame_done`` have been seen for it and every lane that it lists has pulsed
``lane_released``. ``ev_ppdu`` pulses when ``ul_last`` is accepted.

Lane state for the assembler
----------------------------

For the PPDU tagged ``cur_tag`` each lane gives:

- ``cur_done``: the lane is done with that PPDU (EOF padding or ``tlast``) and
  its last MPDU's verdict has been given, any record already in its queue.
- ``cur_pending``: its record queue still holds a record of that PPDU.
- ``cur_touch_mask[tid]`` and ``cur_touch_session[8*tid +: 8]``: the TIDs for
  which the lane queued at least one record in that PPDU, and each one's
  session.

These are kept per tag, so that a lane that has moved on to the next PPDU
still shows the current one. On ``rows_done`` each lane clears its state for
the tag equal to ``cur_tag`` in that cycle.
After the edge on which ``rows_done`` moves ``cur_tag``, ``cur_list_valid``,
``cur_listed``, ``cur_aid``, ``lane_idle`` and each lane's ``cur_done``,
``cur_pending``, ``cur_touch_mask`` and ``cur_touch_session`` show the new
PPDU within three cycles; the assembler ignores them for four edges after
``rows_done``.

Map lookups
-----------

A lane raises ``lookup_req`` with ``lookup_station`` and ``lookup_tid`` (TID 0
to 7) stable, and holds them until ``lookup_done`` pulses, with
``lookup_hit`` and ``lookup_session`` valid in that cycle. The lane lowers the
request on the edge that ends that cycle, and the map never grants a lane in
the cycle in which it returns that lane's ``lookup_done``. Copy A serves lanes
0 to ``LANES/2 - 1`` and copy B the others, each with a round-robin arbiter;
a lookup takes two cycles from grant (the cycle in which the read is on the
SRAM pins) to ``lookup_done``. A byte other than
0xFF is a hit on that session. A byte of 0xFF is a hit on session 255 when
the owner register holds (station, TID), and a miss otherwise.

``cmd_valid`` with ``cmd_set``, ``cmd_station``, ``cmd_tid`` and
``cmd_session`` is held until ``cmd_done``. A set writes the session byte into
both copies by a read-modify-write of the row; a set of session 255 writes
0xFF and loads the owner register. A clear writes 0xFF and clears the owner
register if it holds that (station, TID). Commands have priority over
lookups. After reset the map writes 0xFF to every row of both copies (256
cycles) and clears the owner register, then raises ``ready``.

Records and the crossbar
------------------------

A lane's record queue (four entries) shows its head on ``rec_valid``,
``rec_tag``, ``rec_session`` and ``rec_sn``. ``rec_pop`` takes the head in that
cycle; it is the crossbar's grant in the same cycle, so it is not registered. A record whose tag differs from ``cur_tag`` is not offered to any bank.

Each bank has a one-record input register (``bank_valid``, ``bank_row``,
``bank_sn``, ``bank_lane``), which the bank takes in a cycle with
``bank_ready`` high. The crossbar may load a new record into the register on
that same edge. Each bank's round-robin arbiter grants among lanes whose head
names that bank, whose tag equals ``cur_tag``, and which have no record of
their own in flight at that bank. A record is in flight from its grant until
the bank pulses ``retire`` with its lane. ``lane_idle[l]`` is high when lane
``l`` has no record in flight at any bank; it falls on the edge of the grant
that pops the lane's last queued record, so that ``cur_pending`` and
``lane_idle`` never both read clear while a record is on its way.

Bank pipeline
-------------

An update uses three consecutive edges and nothing overlaps it:

1. Read edge: the window and bitmap SRAMs read the row.
2. Middle edge: the window and bitmap read data, with ``d``, the slide amount
   and the bit to set, are registered. The SRAM ports are free on this edge.
3. Write edge: the shifted bitmap with its bit set drives the bitmap write
   data straight from the shifter, and the new window entry is written.

``retire`` pulses with ``retire_lane`` in the cycle that ends with the write
edge, so a read granted in the next cycle returns the new row. An update for
a row whose valid bit is clear changes nothing, pulses ``ev_no_session`` and
retires. An update with ``d >= 2048`` changes nothing, pulses
``ev_behind_window`` and retires. The next update's read edge is at the
earliest the edge after the write edge, so a bank completes one update every
three cycles.

The assembler raises ``rd_req`` with ``rd_row`` and holds them until
``rd_grant``. The bank raises ``rd_grant`` in the cycle in which it sees the
request, decoded from ``rd_req`` and registered state rather than registered
itself, whenever the edge that ends that cycle leaves its SRAM ports free (the
middle edge of an update, or any edge while no update or command runs), and
presents the row to both SRAMs in the grant cycle. ``rd_valid`` pulses in
the next cycle, with ``rd_start``, ``rd_size_m1``, ``rd_tid`` and
``rd_bitmap`` taken straight from the SRAM outputs; the assembler registers
them.

``cmd_valid`` with ``cmd_setup``, ``cmd_row``, ``cmd_start``, ``cmd_size_m1``
and ``cmd_tid`` is held until ``cmd_done``, and falls on the edge that ends
the ``cmd_done`` cycle (held one cycle longer, it would run again). A setup writes the window entry
with its valid bit set and clears the bitmap row; a teardown writes the window
entry as zero. After reset the bank writes zero to every window entry (64
cycles) and then raises ``ready``. The window entry holds ``WinStart`` in bits
11:0, ``W - 1`` in bits 19:12, valid in bit 20 and the TID in bits 24:21.

Assembler
---------

A lane ``l`` with ``cur_listed[l]`` is drained when ``cur_done``,
``!cur_pending`` and ``lane_idle`` all hold. The assembler starts the frame
header as soon as any listed lane shows a touched TID, and sends each drained
lane's entries (one per touched TID, in TID order) while the other lanes go
on. When every listed lane is drained and every entry's row has been read, it
pulses ``rows_done``; when no listed lane touched a session it sends the null
frame instead. ``frame_done`` pulses when the frame's ``tlast`` beat (or the
null beat) is accepted, and ``ev_frame`` pulses for a Multi-STA BlockAck frame
only. The next frame's header waits for the previous frame's ``tlast``.
``ap_addr`` and ``duration`` are stable while a frame is built.

Register port crossing
----------------------

``bas_reg_port`` drives ``x_req`` from a register in the ``reg_clk`` domain,
with ``x_write``, ``x_addr`` and ``x_wdata`` registered and stable before it
rises and while it is high. ``bas_cmd`` synchronizes ``x_req`` through
``bas_sync``. When it sees the request high and ``x_ack`` low it runs the
access (once the core is ready, and for a command once ``ppdu_active`` is low
with ``cmd_pending`` high), places the result on ``x_rdata`` and then raises
``x_ack``; ``x_rdata`` stays stable while ``x_ack`` is high. When it sees the
request low it drops ``x_ack``. ``bas_reg_port`` synchronizes ``x_ack``
through ``bas_sync``, takes ``x_rdata`` once the synchronized acknowledge is
high, raises ``reg_ack``, and after ``reg_req`` falls drops ``x_req``; it
raises no new ``x_req`` until the synchronized acknowledge is low.
``core_ready`` is synchronized into the ``reg_clk`` domain for ``STATUS``.
If the request falls before ``bas_cmd`` acknowledges it, ``bas_cmd``
completes the access without raising ``x_ack``. After its reset,
``bas_reg_port`` raises no request for three cycles and until the
synchronized ``x_ack`` is low; this relies on ``core_clk`` being at least
twice as fast as ``reg_clk``.

``bas_cmd`` reads counters through ``counter_addr`` and ``counter_rdata``,
which is registered (valid the cycle after the address). Register numbers
0x20 and up go to the counters.
