Bosham-BAS protocol models
==========================

Two Murphi models check the scoreboard protocol at the smallest size at which
requests collide. The message model (``model/murphi/bas_messages.m``) follows
records, PPDUs, commands and resets from unit to unit, and treats every
message that its receiver does not expect in its state as an error. The bank
pipeline model (``model/murphi/bas_bank_pipe.m``) follows one bank edge by
edge, with its SRAMs and registers, and compares every write with the
scoreboard rule of *Bosham-BAS interface*. Both are checked with rumur, and
the ports and rules they use are those of *Bosham-BAS units and their
hand-shakes*.

Message model
-------------

Two lanes share two list buffers, so PPDU N and N+1 can be in flight at once.
Each lane queues update records (queue depth 2) for three sessions in two
banks, sessions 0 and 2 sharing bank 0, so that two lanes meet at one bank
input register. A lane's next-PPDU record waits at its queue head until the
assembler pulses ``rows_done`` for the current PPDU. The assembler reads each
touched row once its lane has drained, then pulses ``rows_done`` and later
``frame_done``. The register port raises ``x_req`` for a setup or teardown
of session 0, the command engine holds off PPDUs through the user list and
runs the command once ``ppdu_active`` is low. Each run starts in one of three
plans: no reset, one core reset or one register-port reset, at any point.

The model checks these properties:

- Ownership. A command never runs while a lane is inside a PPDU or while a
  record of its session waits in a queue or a bank register.
- Data. Every row read for a frame sees every record of its PPDU, no record
  lands after its row was read, and a command never clears a session that a
  started PPDU still needs.
- Order. A bank only updates records of the PPDU whose rows are being read,
  and rows and frames follow the order of the user lists.
- Deadlock. Every reachable state has a move that changes it (rumur's
  stuttering check), so a next-PPDU record never blocks a current one.
- Register port. A command runs at most once unless a core reset cleared its
  effect, and ``reg_ack`` never closes a command that did not run.

The model reaches the arrangement behind the specification's decision on
commands and explores every continuation from it. Lanes 0 and 1 are listed
in N and N+1, lane 0 is already in N+1 with a record for session 0 while
lane 1 is still in N, and a setup of session 0 is pending. We confirmed that
this state is reached with a temporary invariant that fails in it, which is
not kept in the model.

Bank pipeline model
-------------------

One rule is one ``core_clk`` edge. An update uses the read edge, the middle
edge, which registers the read data with ``d``, the slide amount and the bit,
and the write edge, which writes the shifter output. The input register is
loaded on the edge that empties it. The assembler is granted on a middle edge
or on an idle edge, and a command takes a whole three-edge slot. The tables
hold the window start, ``W - 1`` and the valid bit, and a bitmap of up to
4 bits. Sequence numbers are taken modulo 16, and 8 stands for 2048, so the
rule is ``d < W`` sets bit ``d``, ``W <= d < 8`` slides by ``d - W + 1`` and
``d >= 8`` changes nothing. Row 0 takes updates and commands. Row 1 only
keeps what the post-reset clear wrote and is read by the assembler, so that a
read of another row during an update is covered. The SRAM read outputs are
undefined after an edge without a read, and the checker stops on any use of
them.

The model checks every written window entry and bitmap against an abstract
scoreboard that applies the rule in arrival order, that every assembler read
returns the scoreboard's row (a read granted after ``retire`` sees the
write), that no edge puts two operations on one SRAM port, that bits at
``W`` and above stay clear, and that retires are never closer than three
edges and are exactly three edges apart while a record is always waiting.

Running
-------

``make model`` builds both models with rumur on four threads, compiles the
generated C with ``-O2 -mcx16`` and fails when a model reports an error or
runs past 300 s. ``make model-faults`` builds one variant per ``FAULT_``
constant of each model and passes only when the checker stops on the error
that the constant names. Outputs, logs and traces go to
``$(BUILD)/model``. Neither target is run in CI, and ``make model-tools``
installs the ``rumur`` package. Idle fields (empty queue slots, free buffers,
idle registers, unused SRAM outputs) are undefined, so that states differ
only in what matters.

The figures below were measured with ``make model BUILD=build/h_murphi``
(rumur 2025.02.02, four threads).

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - ``bas_messages``
     - 2 lanes, 2 list buffers, 2 banks, 3 sessions, queue depth 2, one record
       per lane and PPDU, commands on one session, lanes symmetric
     - 12,363,508
     - 58,630,358
     - 84 s
   * - ``bas_bank_pipe``
     - 2 rows (one updated), sequence numbers modulo 16, W of 1 to 4
     - 7,815,821
     - 24,903,565
     - 49 s

``make model-faults`` takes about 95 s, and each variant stops on its error
within 400,000 states.

Counterexamples
---------------

The first row was found in the design as specified, the second in a first
version of the model, and the others are the deliberate faults that
``make model-faults`` keeps. Each should have a bench test.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Counterexample
     - Fix
     - Bench test
   * - Hold-off deadlock. PPDU N lists lane 1 only and N+1 lane 0 only.
       Lane 0 takes all of N+1 before lane 1 starts N, then a setup becomes
       pending. N has no started lane and is held off, the command waits
       for the frame of N+1, and that frame waits for N's
       (``FAULT_HOLD_OFF_UNSTARTED``, the rule as written).
     - A pending command holds off a PPDU only when neither it nor a later
       PPDU has started. The specification's decision on commands,
       *Bosham-BAS interface* (Commands) and ``bas_user_list``
       (``entry_start_ok``) still state the old rule.
     - ``commands`` with this arrangement, expecting both frames in order and
       ``reg_ack``.
   * - Lost acknowledge after a core reset. The core runs a setup and
       acknowledges, then resets while the request is still held and runs
       it again. The port closes and raises the next request before the
       core has seen ``x_req`` low, so the rerun's acknowledge closes the
       new request, which never runs.
     - No change to the design. ``core_clk`` is more than twice ``reg_clk``,
       so the core sees every level of ``x_req`` that lasts a ``reg_clk``
       cycle. The model holds the port back until the core has seen the low.
     - ``core_reset`` with a core reset while ``reg_ack`` is high, then a
       second command, which must take effect.
   * - ``FAULT_EARLY_NEXT_PPDU``. Lane 1's N+1 record enters bank 0's input
       register while N is being read. The bank may not take it, lane 1
       never becomes idle, and N never drains.
     - Next-PPDU records wait at the lane queue head.
     - ``lists`` with back-to-back PPDUs of uneven lengths on lanes that
       share a bank.
   * - ``FAULT_IDLE_RULE``. The command waits only for no lane inside an
       A-MPDU, no record at a bank and an idle assembler. Lane 1 ends N with
       a record for session 0 still queued and the setup of session 0 runs.
     - The command waits for the frame of every started PPDU.
     - ``commands`` with a setup of a session whose record is still queued
       when its lane reaches ``tlast``.
   * - ``FAULT_HOLD_OFF_WINDOW``. ``ppdu_active`` ignores the cycles between
       ``cmd_pending`` rising and the hold-off taking effect. Lane 1 starts
       N in that window and the setup runs while it is inside N.
     - ``ppdu_active`` stays high until any start granted before the
       hold-off has been recorded.
     - ``commands`` with ``SESSION_CMD`` written at each offset from two
       cycles before to two cycles after a lane's first beat.
   * - ``FAULT_FORGET_DROPPED``. ``reg_rst_n`` falls while a setup is
       pending. The core runs it later and raises ``x_ack``, which closes
       the next request, so that command never runs.
     - A command whose request falls before its acknowledge completes
       without ``x_ack``.
     - ``reg_reset`` with a reset while a setup waits for traffic, then
       another command, which must take effect.
   * - ``FAULT_SLIDE_FROM_END``. Start 0, W 2 and SN 8 give ``d`` = 8 (2048 at
       full size), but the offset from the window end is 7, so the window
       slides to 7.
     - Classify on ``d`` alone.
     - ``sequence`` with ``d`` of W-1, W, 2047 and 2048 at WinStart 4000.
   * - ``FAULT_READ_ON_WRITE_EDGE``. An assembler read granted on the write
       edge of an update meets the bitmap write.
     - Grant only on middle and idle edges.
     - ``workload`` with frame reads during sustained updates in one bank.
   * - ``FAULT_BUBBLE_AFTER_WRITE``. One idle edge after each write drops
       the bank to one update per four cycles.
     - The next read edge follows the write edge directly.
     - ``workload`` and ``contention``, where ``FIGURE bank_update_cycles``
       must be 3.
   * - ``FAULT_OVERLAP``. The next update reads on the write edge, two
       cycles after the previous read.
     - Nothing overlaps an update.
     - ``sequence`` with back-to-back updates of one session.

Decisions
---------

These were settled while writing the models, where the specification left a
choice.

- A station appears on at most one lane of a PPDU, so a session's records in
  one PPDU come from one lane queue.
- A session's records of PPDU N all reach the bank before any of N+1, even
  when the station moved to another lane and its N+1 records arrived first.
  This is the order that "arrival order" means across PPDUs.
- A command that the core has taken but not yet run when ``reg_rst_n``
  falls still runs, without ``x_ack``. The held request registers of the
  port keep their value through the reset, so a request that the core sees
  late still carries its own command.
- On an idle edge with a record waiting and an assembler read pending, the
  record's read goes first and the assembler takes that update's middle
  edge, which keeps the rate of one update per three cycles.
- The write edge writes only what changes (the window entry on a slide, the
  bitmap on a set or a slide). The model shows that nothing is lost.
- A command takes a whole three-edge slot and writes on its last edge, waits
  for the update in progress, and holds new records out. No assembler read
  is granted during it. ``bas_bank`` writes on a single edge instead, which
  is equally safe because commands run between PPDUs.
- The post-reset clear writes one window entry per edge. Bitmap rows keep
  their power-up contents until a setup clears them.

What the models leave out
-------------------------

The message model leaves out the lane de-aggregator (delimiters, FCS and
verdicts), the station/TID map (a record names its session, and a map entry
is a valid bit), TIDs, session 255, counters and register reads, the frame
bytes and the packer. It keeps one record per lane and PPDU, so the order of
two records of one session within a PPDU is left to the bench, and the record
queue has two entries instead of four. A bank update is one step, the host
and the register port are one unit, and a run has at most one reset.
Fairness is not checked. Round-robin arbitration is modelled as any order,
and that a pending command is never starved rests on the hold-off alone.

The bank pipeline model updates one row, uses a 4-bit bitmap with sequence
numbers modulo 16, and leaves out the TID field, the events, ``retire_lane``,
the crossbar arbitration and a reset during an update.
