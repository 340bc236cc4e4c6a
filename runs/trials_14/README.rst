Run 14 trial grids
==================

Grid scripts of the trials in *Derivative D1: clock arrival matched to
1.x* (run 14), kept as they ran. Each replaced ``flow/d1/2_pdn.tcl`` in a
scratch copy of D1's flow folder; the stages after it ran the shared
scripts from placement to hold, in the order and with the environment of
``flow/flow.mk``, and D1's tree sizing stage did not run in them.

- ``pdn_t1.tcl``: D1's grid, with the M8 rows between the 1.x rows kept
  only over the SRAM footprints (T1).
- ``pdn_t2.tcl``: the 1.x grid with D1's M8 (T2).
- ``pdn_t3.tcl``: D1's grid, with those rows cut across the logic band and
  the south bank channel (T3).
- ``pdn_t5.tcl``: the same, across the south half of the band only (T5).
- ``m8_trim.tcl``: the cut, shared by T1, T3 and T5.

T4 was D1's own grid with ``trunk_spacing`` set to
``{M2:M5 *2 M6:M7 0.144}`` at the end of the settings overlay.
