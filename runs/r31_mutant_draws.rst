r31: the eight mutant draws on the bench of version 2.0
========================================================

Run r25 took the default draw, ``--seed 1`` and ``--seed 7`` on the RTL of
version 2.0. This run took the other five draws on the same RTL and the
same bench, at commit ba43775. Each draw had its own
output folder::

    signoff run signoff/fmu.toml --only mutants --seed N --out OUT

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Draw
     - All modules
     - Control logic
     - Survivors (draw)
   * - default (r25)
     - 29 of 30
     - 19 of 20
     - 23 (all), 106 (control)
   * - ``--seed 1`` (r25)
     - 30 of 30
     - 20 of 20
     - none
   * - ``--seed 2``
     - 28 of 30
     - 20 of 20
     - 5, 6 (all)
   * - ``--seed 3``
     - 27 of 30
     - 19 of 20
     - 0, 8, 17 (all), 96 (control)
   * - ``--seed 4``
     - 26 of 30
     - 19 of 20
     - 22, 24, 26, 30 (all), 102 (control)
   * - ``--seed 5``
     - 28 of 30
     - 18 of 20
     - 4, 17 (all), 97, 103 (control)
   * - ``--seed 6``
     - 26 of 30
     - 19 of 20
     - 1, 2, 14, 17 (all), 98 (control)
   * - ``--seed 7`` (r25)
     - 28 of 30
     - 18 of 20
     - 21, 29 (all), 96, 103 (control)

Every draw meets the bars (26 of 30 and 14 of 20), and 26 survivors are
left over the eight draws. Mutants that sign-off's own proof found to change
no output were replaced in each draw and are not counted here (1 to 3 a
draw). Each draw took 389 to 424 s with five draws side by side.

The ``--seed 3`` draw leaves mutant 17 alive: ``~axi_hold`` stuck at 1 in
``flush_take`` (``rtl/fmu.sv`` line 121), so a flush request is taken while
the AXI4-Lite side holds the pipeline. A run outside the records had
reported this, and this run repeats it. Its ``--seed 5`` namesake 17 is a
different mutant (bit 12 of ``DEPTH_TOL`` held at 1 when the upper byte is
not written), and so is ``--seed 6`` mutant 17 (the write clock of one
pending-queue macro inverted, the change of ``--seed 2`` mutant 5).

The survivors fall into these groups, each with its place, change and what
decides it listed in *Fragment merging unit test plan*, section Mutants:

* entry validity left set (default 23 and 106, ``--seed 6`` 2), for the
  proof of run r32;
* entry validity cleared (``--seed 3`` 0 and 96), which can lose a merge;
* slot closing rules: the primitive step (``--seed 5`` 97, ``--seed 6``
  98, ``--seed 7`` 21), ring pressure (``--seed 4`` 24 and 26, ``--seed 7``
  29), the behind flags (``--seed 4`` 102, ``--seed 5`` 103), the rotated
  close (``--seed 7`` 96) and the readback tile ends (``--seed 7`` 103);
* the route stage (``--seed 4`` 22 and 30, ``--seed 5`` 4, ``--seed 6``
  1), the readback data (``--seed 2`` 6), the history (``--seed 6`` 14),
  the pending queue (``--seed 2`` 5, ``--seed 3`` 8, ``--seed 6`` 17), the
  flush (``--seed 3`` 17) and ``DEPTH_TOL`` (``--seed 5`` 17).

The output folders are not kept with the project. The survivor lines above
are copied from the runs' notes.
