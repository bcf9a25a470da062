Release 1.5
===========

Release 1.5 mends five faults of release 1.4's RTL that were found by driving the engine at its
ports against the TMA Interface and the requirements: a second walk of a page after a walk fault,
a store refill that evicted a page out of round-robin order, and three causes that held the engine
below one line a cycle within the slot count (split rows, loads after stores, and the 56-slot
build). Each has a test in the testbench that fails on release 1.4 and passes on release 1.5. Both
revisions were synthesized and laid out again; revision B holds 65.68% routed utilization. From a
clean checkout of 9177797, ``make signoff --release`` gave SIGNOFF PASS for both revisions,
and the hand-off views were built and checked over every port in the same checkout. Release 1.5 is
declared on that commit.

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Mend and test
   * - A tile on a page whose walk faults walks it twice
     - When the walk answered with a fault, the head row left the lookahead queue for the
       allocation point, and row 8 entered, missed (walk faults are not cached) and walked before
       the kill emptied the queue. Nothing held back a row behind a faulted row, after a walk or a
       permission fault.
     - 95e88ac. The walk search skips every entry behind a faulted entry, by a mask registered
       from the queue order, and no walk starts while a faulted row has left the queue and its
       kill has not come. ``walk_faults``: 98 of 324 tiles walked twice on release 1.4, none now.
   * - A store refill overwrites the page that round robin has just put in its way
     - A store records the way of its page's load entry at its lookup, or when a load walk of the
       page answers, and its refill wrote that way even after another refill had written it.
     - 95e88ac. Every refill clears the records of its bank, set and way, and a lookup drops a hit
       on a way that a refill it did not see writes; such a store refills the pointer's way.
       ``replacement``: 102 of 144 trials walked again on release 1.4, none now.
   * - Split rows at a round trip of ``SLOTS`` run below one line a cycle
     - The first piece of a split row allocated only with two free slots and two merge entries;
       at R = ``SLOTS`` one slot frees each cycle, so every split row waited a cycle.
     - 87701b3. Each piece checks its own slot and merge entry. ``split_rate``: 909 lines per 1000
       cycles at R = 8 on release 1.4, 1000 now.
   * - Load tiles after store tiles run below one line a cycle
     - A store took four cycles from allocation to the pins, and requests leave in allocation
       order, so the loads after a store tile went through the issue queue and held their slots
       R + 4 or R + 5 cycles for the rest of their tile.
     - 87701b3. Stores take the fast path too: closed to joins at allocation, no staging write,
       slot freed the next cycle. ``mixed_rate``: 969, 942 and 916 at R = 6, 7 and 8 on release
       1.4, 1000 now.
   * - The 56-slot build runs below one line a cycle at R = 55 and 56
     - Rows of the drain's table and merge entries were reusable only R + 10 and R + 9 cycles after
       allocation.
     - 87701b3. Rows and entries are released as the row lands in the drain's output register,
       and a released entry goes to the allocation stage in its release cycle. ``largest`` (``make
       bench-largest``, 56 slots): 1000, 970, 955 and 940 at R = 54 to 57 and 970 for split rows at
       R = 56 on release 1.4; 1000, 1000, 1000, 983 and 1000 now.

The slot, merge entry and row table counts are unchanged. The pipeline model was brought to the
per-piece rule and the fast stores (cb5b80b), and ``make model`` and ``make model-variants`` pass;
``make collision`` ends as at release 1.4. The changed rules were reviewed (design review L6 and
L7): the review found no serious fault, and one minor one that every release since 1.0 has, a load
row that joins a slot in its response cycle and is written 7 cycles after the response. It is
listed as open and shown by the failing ``join_drain`` test, which is not a sign-off run.

The four new 8-slot tests run in the sign-off bench after the existing test of their subject and a
reset of the engine (``+then=``), so the bench keeps twelve runs: ``faults`` then ``walk_faults``,
``tlb`` then ``replacement``, ``split`` then ``split_rate`` and ``slow_l1`` then ``mixed_rate``.

The first mutant check of the mended RTL caught 25 of 30 general mutants, under the 26 required.
Two survivors were new: a walk answer's permission cause written into the wrong lookahead entry
(mutant 14), and a drain row's second piece counted as known before it is recorded (mutant 21),
which the ``coalesce`` run's stale slot case had killed at release 1.4 but no longer reaches with
the new allocation timing. Two tests, ``lookahead_causes`` (after ``faults`` and ``walk_faults``)
and ``stale_piece`` (after ``split`` and ``split_rate``), kill them (9177797), and ``+then`` takes
a list of tests so that the bench keeps twelve runs. The check then caught 27 of 30 general
mutants, the same three survivors as at release 1.0, and 17 of 20 control mutants; the control
survivors 94, 105 and 110 were not analysed.

Layout
------

The mended RTL added area: synthesized at the default effort it came to 16,041 um\ :sup:`2`
against release 1.4's 16,001, and in trials of the first versions of the mends revision B routed
at 66.27 to 66.51%. Two changes took it back under 66%:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Commits and reason
   * - Synthesis at high effort
     - 1b16590. 15,900 um\ :sup:`2` and 76,935 cells on the final RTL, against 16,041 um\
       :sup:`2` and 79,896 cells at the default effort, with the layout estimate met in both. On
       an earlier version of the mends the default gave 16,062, four seeds 16,045, one other seed
       16,050, the area goal 16,062 (the balanced build was kept), high effort 15,925 and the
       highest 15,920. The netlist is proved equal to the RTL in 24 s.
   * - Revision B's placement sizes for setup without buffering
     - 43151c3. On ideal clocks the placement's setup repair had sized cells alone in release
       1.4's revision B (+0.4% area), but on the mended RTL its sizing pass failed and its
       buffering added 3,725 buffers, about 110 um\ :sup:`2`. Revision A is unchanged.

Trials on revision B, each a full layout, with the flow's routed utilization:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - RTL, synthesis and flow
     - Revision B
     - Revision A
   * - release 1.4 (c362f86), rebuilt
     - 65.96%
     - 62.89%
   * - lookahead mends only, default effort
     - 66.27%
     - 63.00%
   * - the same, placement without buffering
     - 66.11%
     -
   * - first version of all mends, default effort
     - 66.51%
     - 63.19%
   * - the same, placement without buffering
     - 66.39%
     -
   * - the same, and no output port buffers
     - 66.17%
     -
   * - first version of all mends, high effort
     - 66.02%
     - 62.86%
   * - the same, placement without buffering and no output port buffers
     - 65.82%
     -
   * - final RTL, high effort, placement without buffering and no output port buffers
     - 65.55%
     -
   * - final RTL, high effort, placement without buffering (release)
     - 65.68%
     - 62.44%

Removing the output port buffers gave 0.13 to 0.22 points but changes every output's drive at
the hand-off, so it was not kept.

Revision A's global-route congestion fell from 555 to 80 entries of the congestion report, and
revision B's is 182 (151 at release 1.4). Both revisions route with no violation.

Release run, 9177797
--------------------

A first release run, from a clean clone of 6f3f546 at 13:18 UTC, was stopped at 14:04 UTC: its
revision A sign-off had failed the mutant check alone (25 of 30), as CI on that commit did, and the
tests above followed.

From a clean clone of 9177797 beside the locked limits (``build/`` a fresh link under
``/var/cache``), ``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release`` began at 14:05 UTC. The
flow, the floorplan and flow checks (revision B's utilization 65.68% against 66.00%), the
equivalence checks, the scan chain description and shift, revision A's four-state reset simulation
and revision B's pins against revision A's passed. Both routed DEFs are byte for byte those of the
working checkout from which the records were taken. Revision A's sign-off gave SIGNOFF PASS with the
release bars at 15:44 UTC, and revision B's sign-off gave SIGNOFF PASS with the release bars; the
make ended at 16:55 UTC with exit status 0. CI (``.ci/run`` with HOME unset, in a clean clone of
9177797) ran from 14:05 to 14:37 UTC and passed.

Revision A, excerpt::

    PASS  slack        36 of 36 items passed, 528 s
    PASS  drc          3 of 3 items passed, 1242 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1402 s
    PASS  clocks       10 of 10 items passed, 5596 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B, excerpt::

    PASS  frozen       3 of 3 items passed, 342 s
    PASS  slack        36 of 36 items passed, 458 s
    PASS  drc          3 of 3 items passed, 1196 s
            note: the deck ran on 63 of the die's 312 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1355 s
    PASS  clocks       10 of 10 items passed, 4134 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tma_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The worst setup path of revision A at SS runs from the drain's row candidates to the merge buffer's
read address (+53.9 ps), and its worst hold end is a store buffer write input (+6.1 ps at FF).
Revision B's worst setup path runs from the free list's read pointer to a slot's line clock gate
(+43.5 ps), and its worst hold end is a merge buffer write input (+6.0 ps). The port registers lie
within 13.1 ps (A) and 14.7 ps (B) of the mean arrival at every corner.

In the same checkout, revision B's layout was built by a make of its own from 14:10 UTC, while
revision A's sign-off ran, and the make of the sign-off later found it built. ``make handoff``,
``make handoff-check`` and ``make handoff-check-all`` ran for revision A from 14:10 UTC and for
revision B from 14:32 UTC. All of them passed (exit status 0), revision B's check of every port at
15:55 UTC and revision A's at 15:59 UTC. Over every port, at every corner and in both modes, the
views are at most 0.17 ps optimistic and 0.91 ps pessimistic (revision A) and 0.25 and 0.97 ps
(revision B); the integration notes give each view. ``scan_en`` reaches the flip-flops in 196 to
431 ps (A) and 188 to 425 ps (B) at SS, with the slowest transition 211 and 178 ps.

Before and after
----------------

Release 1.4 figures are from its release run at 8ec3f7b, release 1.5 figures from the release run
at 9177797; cells, utilization, hold buffers and clock tree cells are the flow's report and the
area classes of the routed DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 1.4
     - A, 1.5
     - B, 1.4
     - B, 1.5
   * - Synthesized area (um\ :sup:`2`) and cells
     - 16,001, 79,345
     - 15,900, 76,935
     - the same netlist
     - the same netlist
   * - Setup at SS, sign-off (ps)
     - +45.2
     - +53.9
     - +42.0
     - +43.5
   * - Hold at FF, sign-off (ps)
     - +5.8
     - +6.1
     - +6.6
     - +6.0
   * - Power at SS (mW)
     - 266.43
     - 265.92
     - 265.71
     - 265.75
   * - Placed cells without taps and fill
     - 89,512
     - 86,357
     - 88,355
     - 86,056
   * - Routed utilization
     - 62.89%
     - 62.44%
     - 65.96%
     - 65.68%
   * - Hold buffers
     - 177 um2 (2,630)
     - 134 um2 (2,074)
     - 148 um2 (2,235)
     - 152 um2 (2,349)
   * - Clock tree and macro clock buffers
     - 232 um2 (1,262)
     - 203 um2 (891)
     - 196 um2 (882)
     - 200 um2 (914)
   * - Global-route congestion entries
     - 555
     - 80
     - 151
     - 182

Not run or open
---------------

* The hold gap between the flow and sign-off was not measured again on these layouts; the routed
  margin of 9.5 ps and the flow check's bound of 8.6 ps rest on release 1.4's 8.54 ps. Sign-off
  gives +6.1 and +6.0 ps against the flow's +9.6 ps.
* ``make collision-proof`` still does not finish. ``make model`` and ``make model-variants`` pass
  on the new rules; ``formal/slots.m``, the message model, allocates both pieces of a row in one
  step and does not model a waiting piece 1.
* Design review L6: a load row that joins a slot in its response cycle is written 7 cycles after
  the response. ``join_drain`` fails and is not a sign-off run.
* The ``faults`` run's case of a younger row's walk answering behind a held store is no longer
  reached. The ``reset`` run hangs at 16 or more slots; the sign-off bench runs 8.
* The mended RTL was not simulated as a netlist outside sign-off's gate-level runs, and the 56-slot
  build was not synthesized.
* The control mutants 94, 105 and 110 survive and were not analysed. Mutant 105 was killed by the
  ``tlb`` run at release 1.4.
