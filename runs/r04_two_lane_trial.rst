r04: two lanes, trial placement and global route
================================================

The trial synthesis of commit 9d7c3a7 at two lanes, with the ports cut to
two lanes, gave 45,347 cells against 74,169 at four. The RTL was then made
to take a four-quad group in lane sets of two lanes with the ports at full
width (commit fe7f176), and the lane-set rule was corrected after the
review of the change (commit 7553c22, cases T1 and T2 in the review
table). This run took both commits through placement and global route
with the grid and repair of run r03, in a separate checkout, to count the
placed instances and see whether the smaller outline routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (four lanes)
     - r04 (two lanes, 7553c22)
   * - Cells synthesized
     - 74,169
     - 49,605
   * - Placed instances after placement repair
     - 87,642 (82,913 cells, 4,729 taps)
     - 58,956 (54,835 cells, 4,121 taps)
   * - Die, at 52% starting utilization
     - 195.21 x 150.12 um (29,305 um²)
     - 171.61 x 132.03 um (22,658 um²)
   * - Utilization after placement
     - 54.3%
     - 53.9%
   * - Setup WNS after placement, ideal clocks
     - -64.9 ps
     - +15.5 ps
   * - Global-route overflow after repair
     - 0
     - 1 gcell edge (M3, a clock leaf and a signal at 72.4, 33.6 um)
   * - SLVT share after placement
     - 14.5%
     - 12.7%

Two lanes come nearest the requirements' estimate of 50,000 placed
instances, so ``LANES`` is 2 (*Fragment merging unit plan*, Sizing). The
counts of fe7f176 and 7553c22 after placement agree to the instance; the
fix changed 423 cells at synthesis, most of them absorbed by repair.

The one edge over capacity lies in the crowded middle of the pending zone,
where the slot table's selects sit between the macro rows. It was not
fixed in this run, because the grid was being redesigned for the IR-drop
limit, which changes the M6 and M7 tracks free for signals. Detailed
routing, sign-off and the hand-off views were not run on this layout.
