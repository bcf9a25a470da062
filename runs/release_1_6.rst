Release 1.6
===========

Release 1.6 mends a fault of release 1.5's drain that was found by driving the engine at its ports
against the TMA Interface and the requirements: a load row whose last piece joins its slot in the
slot's response cycle was written 7 cycles after that response, and a split row whose two pieces
both join so 8 cycles, against the requirement's 6 cycles without contention. The test that shows
it, ``join_drain``, fails on release 1.5 and passes on release 1.6, and now runs in the sign-off
bench. Both revisions were synthesized and laid out again; revision B holds 65.92% routed
utilization. From a clean checkout of 9bd6b02, ``make signoff --release`` gave SIGNOFF PASS for both revisions, and the
hand-off views were built and checked over every port in the same checkout. Release 1.6 is declared
on that commit.

The fault
---------

A load piece may join a slot in the cycle its response is in the response register, and the slot
queue then marks the piece as arrived. The piece reaches the drain's piece register a cycle later,
after the response snoop that marks a row fresh, so the row was never fresh. It took its line from
a merge buffer read instead of from the merge write register, a cycle later, and a split row made
two reads, two cycles later. Release 1.5's design review listed the one-line case as L6 with 7
cycles; the split case had not been seen.

With row A on lines X and X + 1 waiting for a slow X + 1 and row B of 8 bytes on X, B was written
7 cycles after X's response when it was accepted 4, 6 or 10 cycles after A at round trips of 2, 4
and 8. With rows A1 on X - 1 and X and A2 on X + 1 and X + 2 waiting for slow lines, a split row B
on X and X + 1 was written 8 cycles after X + 1's response when accepted 5, 7 or 11 cycles after A1.
At every other acceptance cycle both rows took 6 cycles.

The mend
--------

e560ac4. A row that such a piece completes, an unsplit row or piece 1 of a split row whose piece 0
has arrived, is picked straight from the drain's piece register in the cycle the piece arrives,
when no row of the table is a candidate. Its line is on the bypass from the merge write register,
and piece 0 of a split row is read from the merge buffer in the same cycle, as for a fresh row. A
candidate in the table goes first, since it is an older complete row, and the joined row then
drains from the table as before. Piece 0's slot, merge entry and arrival for the open row are kept
in three registers beside ``open_row``. The slot, merge entry and row counts and the allocation
rules are unchanged, so the design review has no new row; row L6 gives the mend.

A first form selected the open row's piece 0 entry and arrival over the 64 rows of the table. It
passed the same tests but synthesized to 16,006 um\ :sup:`2` against release 1.5's 15,900,
and took revision B to 66.17% routed. The registered form synthesizes to 15,934 um\ :sup:`2`.

Test
----

d8b3aae. ``join_drain`` runs after ``coalesce`` (``+then=join_drain``), so the bench keeps twelve
runs. It holds row A, or rows A1 and A2, on slow lines of the L1 model, which gained two slow lines
beside its slow page, so that no older complete row competes with B, and sweeps B's acceptance over
every cycle up to and past the last one in which B joins, at round trips 2, 4 and 8. It checks the
drain bound on 175 rows and fails if a sweep does not reach the last joining cycle; that guard was
seen to fail with the sweep cut short. Release 1.5's form of the test checked B where A completed
on the same response, which the bound does not cover, and it failed on such rows at both of its
round trips, 4 and 8.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - the test on 8740de0's RTL (release 1.5)
     - d8b3aae
   * - ``join_drain``, 8 slots
     - 6 rows over the bound: 7, 7, 7, 8, 8, 8 cycles
     - pass, 175 rows, at most 6 cycles
   * - ``join_drain``, 56 slots (``make bench-test``)
     - the same 6 rows
     - pass
   * - sign-off bench, twelve runs
     - ``coalesce`` then ``join_drain`` fails, the other eleven pass as on 8740de0
     - pass, 15 of 15 items
   * - ``make bench-largest``
     - 1000, 1000, 1000, 983; split 1000
     - 1000, 1000, 1000, 983; split 1000

Coverage is 99.8% of lines (1,175 of 1,177) and of branches (428 of 429), and the mutant check
catches 27 of 30 general and 17 of 20 control mutants, with the survivors of release 1.5 (4, 26,
27 and 94, 105, 110). ``make collision`` ends as at release 1.5: the merge buffer's trace is found
and the store buffer's bounded check passes.

Layout
------

Revision A was laid out from the new synthesis and revision B from revision A's new scan-inserted
netlist, with the flow and constraints of release 1.5 unchanged. No ECO was needed. Full layouts,
with the flow's final report:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - RTL
     - Synthesized area (um\ :sup:`2`)
     - Revision A, routed
     - Revision B, routed
   * - release 1.5 (release run)
     - 15,900
     - 62.44%, +40.5 ps
     - 65.68%, +27.4 ps
   * - first form of the mend
     - 16,006
     - 63.18%, +23.3 ps
     - 66.17%, +24.2 ps
   * - e560ac4 (release)
     - 15,934
     - 62.95%, +20.1 ps
     - 65.92%, +27.4 ps

Revision A's routed area rose 153 um\ :sup:`2`: 34 in synthesis, 46 in setup repair (380 against
334 um\ :sup:`2`) and 54 in hold buffers (2,826 against 2,074). Its placement's setup repair took a
different course on the new netlist, inserting 4,299 buffers and resizing 21 cells against 787 and
30,698 at release 1.5. Revision B sizes alone at placement, and its routed area rose 70 um\
:sup:`2`, 34 of them in hold buffers. Both revisions route with no violation; the global-route
congestion report has 79 entries in revision A and 194 in revision B (80 and 182 at release 1.5).

Release run, 9bd6b02
--------------------

From a clean clone of 9bd6b02 beside the locked limits (``build/`` a fresh link under
``/var/cache``), ``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release`` began at 19:13 UTC. The
flow, the floorplan and flow checks (revision B's utilization 65.92% against 66.00%), the
equivalence checks, the scan chain description and shift, revision A's four-state reset simulation
and revision B's pins against revision A's passed. Both routed DEFs are byte for byte those of the
working checkout from which the records were taken. Revision A's sign-off gave SIGNOFF PASS with the
release bars at 20:58 UTC, and revision B's sign-off gave SIGNOFF PASS with the release bars; the
make ended at 22:41 UTC with exit status 0. CI (``.ci/run`` with HOME unset, in a clean clone of
9bd6b02) ran from 19:13 to 19:54 UTC and passed.

Revision A, excerpt::

    PASS  slack        36 of 36 items passed, 624 s
    PASS  drc          3 of 3 items passed, 1557 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1820 s
    PASS  clocks       10 of 10 items passed, 6355 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B, excerpt::

    PASS  frozen       3 of 3 items passed, 342 s
    PASS  slack        36 of 36 items passed, 323 s
    PASS  drc          3 of 3 items passed, 1204 s
            note: the deck ran on 63 of the die's 312 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1355 s
    PASS  clocks       10 of 10 items passed, 5498 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tma_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The worst setup path of revision A at SS runs from the ``dsp_rows[1]`` input, through its delay
cell and a hold buffer, to its entry register (+18.4 ps), and its worst hold end is the ``rst_n``
retiming register (+6.2 ps at FF). No drain path is among the five worst setup paths of the report
(+18.4 to +43.7 ps), so the direct pick did not become critical; release 1.5's worst path ran from
the drain's row candidates to the merge buffer's read address (+53.9 ps). Revision B's worst setup path runs from the
free list's read pointer to a slot's line clock gate (+42.9 ps), and its worst hold end is a store
buffer write input (+6.8 ps). The port registers lie within 12.6 ps (A) and 12.6 ps (B) of the
mean arrival at every corner.

In the same checkout, revision B's layout was built by a make of its own from 19:20 UTC, while
revision A's checks and sign-off ran, and the make of the sign-off later found it built. ``make
handoff``, ``make handoff-check`` and ``make handoff-check-all`` ran for revision A from 19:20 UTC
and for revision B from 19:54 UTC. All of them passed (exit status 0), revision A's check of every
port at 20:36 UTC and revision B's at 20:59 UTC. Over every port, at every corner and in both modes,
the views are at most 0.19 ps optimistic and 0.91 ps pessimistic (revision A) and 0.23 and 0.97 ps
(revision B); the integration notes give each view. ``scan_en`` reaches the flip-flops in 132 to
483 ps (A) and 205 to 472 ps (B) at SS, with the slowest transition 188 and 159 ps.

Before and after
----------------

Release 1.5 figures are from its release run at 9177797, release 1.6 figures from the release run
at 9bd6b02; cells, utilization, hold buffers and clock tree cells are the flow's report and the
area classes of the routed DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 1.5
     - A, 1.6
     - B, 1.5
     - B, 1.6
   * - Synthesized area (um\ :sup:`2`) and cells
     - 15,900, 76,935
     - 15,934, 77,173
     - the same netlist
     - the same netlist
   * - Setup at SS, sign-off (ps)
     - +53.9
     - +18.4
     - +43.5
     - +42.9
   * - Hold at FF, sign-off (ps)
     - +6.1
     - +6.2
     - +6.0
     - +6.8
   * - Power at SS (mW)
     - 265.92
     - 266.02
     - 265.75
     - 266.10
   * - Placed cells without taps and fill
     - 86,357
     - 89,426
     - 86,056
     - 86,814
   * - Routed utilization
     - 62.44%
     - 62.95%
     - 65.68%
     - 65.92%
   * - Hold buffers
     - 134 um2 (2,074)
     - 188 um2 (2,826)
     - 152 um2 (2,349)
     - 186 um2 (2,716)
   * - Clock tree and macro clock buffers
     - 203 um2 (891)
     - 203 um2 (919)
     - 200 um2 (914)
     - 203 um2 (929)
   * - Global-route congestion entries
     - 80
     - 79
     - 182
     - 194

Not run or open
---------------

* The hold gap between the flow and sign-off was not measured again on these layouts; the routed
  margin of 9.5 ps and the flow check's bound of 8.6 ps rest on release 1.4's 8.54 ps.
* ``make collision-proof`` was not run. ``make model`` was not run again, since the drain is not
  modelled beyond its order and the models' sources are unchanged.
* The direct pick of an unsplit row reads a merge entry that it does not use, as a fresh unsplit
  row already does; the merge buffer's collision trace is of that kind.
* The control mutants 94, 105 and 110 survive and were not analysed.
