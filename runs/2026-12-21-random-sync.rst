Lane reset runs with the late synchronizer model
================================================

The bench runs reset_lane, reset_lane_long and skew_shuffle fail when
``tb/sync_cell_random.sv`` replaces the synchronizer. The cause is in the
bench. It places its STATUS and LOCK reads on the assumption that a lane's
reset status reaches the core exactly two core edges after the lane edge
that raises it. The model may take that change one edge later whenever it
arrives within the 0.8 ns bound before a core edge, and the design then
shows the loss of alignment one edge later than the bench expects. The RTL
behaves the same way in both runs apart from that one edge.

Cause
-----

The runs were made on commit cc6386e with the simulator, the sources of
``make sim`` and ``tb/sync_cell_random.sv`` in place of ``rtl/sync_cell.v``
(the source set of ``make sim-occupancy``), ``+period_ns=0.941`` and
simulator seed 1. The bench's own random stream does not depend on the
synchronizer model, so the lane phases and reset times are the same as in
a run with the plain synchronizer. A probe module beside the bench printed
the edge at which ``core_lane_status`` of the reset lane rises and the edge
at which ``aligned`` falls.

In reset_lane, lane 3 is reset in the turn whose STATUS read sits at
offset 1. The status changes 0.318 ns before the next core edge, inside the
bound, and the model took it one edge late. ``aligned`` falls two edges
after the crossing in both runs, so the STATUS read at offset 1 still finds
the block aligned:

.. code-block:: text

   plain   5425.068 ns: trace lane 3 lane_status rises, bench expects the crossing at edge 5767
   plain   5426.327 ns: trace lane 3 core_lane_status rises at edge 5767 (0 from the bench's edge), status changed 0.318 ns before the first core edge
   plain   5428.209 ns: trace aligned falls, edge 5769
   random  5929.444 ns: trace lane 3 lane_status rises, bench expects the crossing at edge 6303
   random  5931.644 ns: trace lane 3 core_lane_status rises at edge 6304 (1 from the bench's edge), status changed 0.318 ns before the first core edge
   random  5933.526 ns: trace aligned falls, edge 6306
   random  6879.2 ns: error: STATUS reads did not straddle the loss: 1 at -6 1 at -5 1 at 0 1 at 1

The first difference between design and bench is therefore edge 6303,
where the bench counts the status as crossed and the design sees it at
edge 6304. The reads at -6, -5 and 0 find the block aligned with either
latency, and the write offsets of 0 and 1 count the loss with either
latency, so the run fails exactly when the status of the offset-1 turn is
taken late. reset_lane_long fails in the same way on its last turn (lane 0).

In skew_shuffle the first LOCK read acts at edge 10460, two edges after the
release of lane 0 and one edge after the crossing that the plain
synchronizer gives. The late model moved the crossing to edge 10460, and the
read found the lane's four streams still locked:

.. code-block:: text

   plain   9841.499 ns: trace lane 0 core_lane_status rises at edge 10459 (0 from the bench's edge), status changed 0.365 ns before the first core edge
   random  9842.440 ns: trace lane 0 core_lane_status rises at edge 10460 (1 from the bench's edge), status changed 0.365 ns before the first core edge
   random  9847.1 ns: error: LOCK 0000ffff 6 cycles after the lane 0 reset, inside its search step

The RTL was read for a hazard that a variable synchronizer latency could
expose, and none was found. The write pointer is cleared at least two lane
edges after the status rises, so the status reaches the core first even
when it is taken late. The pointer jump is complete in the core before the
two cycles of status hold end, the flush is a level handshake, and the read
start takes the write pointer the core sees. Every relock came within the
bench's bound (the slowest was 1,285 cycles for a bound of 1,544).

Specification
-------------

The Lateen-BMP specification, section Clocking and resets, paragraph Lane
reset, states that "The lane's reset status crosses into the core through
a ``sync_cell``" and promises only that "alignment returns within two marker
periods and the window of the release". Its section Elastic depth counts
"one to two cycles of synchronizer" with the path "bounded at 800 ps". The
Lateen-BMP interface, section Requests that meet (Transfers in the first
cycle after a reset), gives the lane's start as "two to six core cycles
after the release". Neither document fixes the edge at which STATUS shows
the loss or LOCK clears after a lane reset, so the exact offsets are a
property of the plain model and the fault lies in the bench's expectation.

Fix
---

The fix belongs in ``tb/lateen_bmp_runs.svh``, with a small addition to
``tb/sync_cell_random.sv``. The model keeps the times of the edges at which
it took a change late. ``run_reset_lane`` asks the model, in builds that
define ``RANDOM_SYNC``, whether the status of the turn was taken late, and
makes the turn again if so, because its requests were placed before the
synchronizer decided. With the plain synchronizer no turn is repeated.
``reset_lane_one_bit_earlier`` starts its LOCK reads two cycles later, after
the latest crossing that the bound allows. The testbench description
(section Runs) would need a sentence on the repeated turns. A target that
runs these tests with the late model would pass ``RANDOM_SYNC`` and a longer
watchdog for reset_lane_long.

The change was first tried on copies of the bench files; section Fix
applied gives the committed version.

==================  ===============  ===========  ===========  ===============
run                 synchronizer     bench        result       late turns
==================  ===============  ===========  ===========  ===============
reset_lane          plain            committed    pass         none
reset_lane          late, seed 1     committed    fail         not counted
reset_lane_long     late, seed 1     committed    fail         not counted
skew_shuffle        late, seed 1     committed    fail         not counted
reset_lane          late, seed 1     changed      pass         16
reset_lane          late, seed 2     changed      pass         4
reset_lane_long     late, seed 1     changed      pass         16
skew_shuffle        late, seed 1     changed      pass         none
reset_lane          plain            changed      pass         none
reset_lane_long     plain            changed      pass         none
skew_shuffle        plain            changed      pass         none
==================  ===============  ===========  ===========  ===============

The changed reset_lane_long with the late model ran to 227.5 us, so it was
given ``+watchdog_us=2000``. The default of 200 us would have stopped it.

What was not checked
--------------------

Only seeds 1 and 2 were run with the late model, and only the three failing
runs and their plain counterparts. drift, the depth top, the sign-off
``make sim`` and ``make sim-occupancy`` were not run. In every run each
lane's status synchronizer was late in the same pattern (four turns late
then one on time at seed 1, one late then one on time at seed 2). This
suggests that every instance of the model draws the same random sequence,
which correlates its choices across bits and lanes. That was not
investigated.

Fix applied
-----------

Commit 0ce3ca6 applies the fix to the bench, with two differences from the
copies above. The extra wait before the first LOCK read of skew_shuffle acts
only with ``RANDOM_SYNC`` defined, so that with the plain synchronizer the
run reads at the edge that the fixed latency gives. And each instance of the
model now draws from a stream of its own, seeded from its hierarchical name
(a 32-bit FNV-1a hash) and the simulator's seed, through ``$random`` on a
seed variable of its own. A four-instance probe with one shared input then
took 11, 13, 9 and 8 changes late in 20, where the instances had agreed
before. Commit a2b545b adds ``make sim-random-sync``, which runs all eleven
sign-off runs of the bench with the model and ``RANDOM_SYNC`` at simulator
seeds 1, 2 and 3, drift cut to 40,000 cycles (see Cause: a late synchronizer
after the third word of gain loses a word, as the specification expects,
and 60,000 cycles reach it).

===========================================  ==========================================
run                                          result
===========================================  ==========================================
``make sim-random-sync``, bench of 0ce3ca6   33 of 33 pass
the same, bench of 483df44, seeds 1 and 2    19 of 22 pass: reset_lane (seed 1),
                                             reset_lane_long and skew_shuffle (seed 2)
                                             fail as in section Cause
``make sim``, bench of 0ce3ca6 and 483df44   11 of 11 pass, and each run's log is
                                             byte-identical between the two benches
``make sim-occupancy``, new model            7 of 7 pass; the overflow run's table in
                                             the testbench description is unchanged
``make sim-occupancy``, three changed        each fails as the testbench description
``lane_rx`` copies, new model                says (threshold one lower, warning at the
                                             overflow condition, warning never raised)
===========================================  ==========================================

In ``make sim-random-sync`` the reset lane's status was taken late in 2, 5
and 8 turns of reset_lane at seeds 1, 2 and 3, and in as many of
reset_lane_long, and each such turn was made again.
drift gained 8 lane words in 40,000 cycles at each seed, with the phase
word within 26 bits of the elastic gain.
