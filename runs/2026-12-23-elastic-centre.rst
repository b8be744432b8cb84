Elastic buffers read from a centre, overflow by age, and a skew term in the phase word
======================================================================================

Two RTL defects ended with a wrong word on ``dec_cw_data``, handed to the
decoder as valid while the block stayed aligned. Both needed an RTL change
on the laid-out block, so the block was laid out and signed off again.

Overwritten words before an overflow
------------------------------------

``lane_rx`` read a word as soon as it was visible through the synchronized
write pointer and reported an overflow only for a visible fill above
``ELASTIC_DEPTH``. The visible fill lags the write pointer by up to 3.85
lane cycles (Lateen-BMP specification, section Elastic depth), so while it
lay between ``ELASTIC_DEPTH`` - 3 and ``ELASTIC_DEPTH`` the writer lapped
entries that the core still read, and only the occupancy warning was
raised. At depth 6, lane 1 running 50 ppm fast from core edge 1,283 put a
word on ``dec_cw_data`` at edge 78,301 (3.85 words of gain) whose symbol 6
was 0x2ff where the stream had 0x366, with no overflow bit in
ELASTIC_EVENTS and no change of REALIGN_COUNT.

The core side now keeps the synchronized write pointer of the last
``ELASTIC_DEPTH`` - 3 cycles and does not read a word that was already
visible that long ago (commit ea193e6). That is the overflow: a one-cycle
pulse that drops the alignment before any lapped entry can be read, at
every depth. The read pointer then skips to the write pointer seen in the
cycle before. The warning follows the same age, two cycles short of the
limit at depth 8 and above.

A core that runs ahead
----------------------

The buffers were read as soon as a word was visible, so they ran nearly
empty and their term could not fall when the core ran ahead, and the phase
detector counted no words in the skew buffers or the deskew pipeline. A
core that ran ahead stayed invisible in ``dpll_phase`` until a read round
was skipped, which then showed as one step of about 1,512 bits. With no
DPLL and the core 50 ppm fast after priming, the 1,000-cycle mean of
``dpll_phase`` stayed between +1,042 and +1,063 for 140,000 cycles and then
fell by about 1,510. The core reads at most one word a lane a cycle, so the
shortfall of a skipped round can be taken back only as elastic gain, which
depth 6 could not hold. With a PI DPLL model steering ``core_clk`` from
power-up, a lane reset in mid-traffic at depth 6 ended with a skipped round,
elastic gain and a wrong word (2 of 20 runs).

Each lane now waits for ``CENTRE`` + 1 visible words after a start, a flush
or an overflow, and then reads a word in every cycle in which one is
visible, so its fill sits at ``CENTRE`` and falls when the core runs ahead.
The phase detector sends each lane's fill less its centre, signed, and adds
the lane words that the skew buffers gained since priming, counted once per
slot window from the lanes' reads and the deskew's round decisions (new
``round_skip``), so a core that runs ahead lowers the phase word steadily
and a skipped round shows no step. The default depth becomes 12: four words
for the crossing, a reserve of three, one for a synchronizer an edge early
and four of room above the centre, which take back one skipped round
(commit ea193e6; specification, sections lane_rx, phase_detector and
Elastic depth).

Tests
-----

The loop runs (``tb/lateen_bmp_loop_runs.svh``, ``make sim-loop``, 28 runs,
commits 861bcd5 and a6bfc62) run outside sign-off, which allows twelve
bench runs:

==================  ===============================================================  ==========  ==========
run                 what it requires                                                 commit      on main
                                                                                     4cf53d3
==================  ===============================================================  ==========  ==========
drift_overflow (9)  one lane or all four 30 to 220 ppm fast with no DPLL, at depths  9 fail      9 pass
                    6, 8, 12 and 16: no wrong word before the overflow drops the
                    alignment, and the loss counted
core_ahead (3)      the core 50 ppm fast after priming, then 50 ppm slow, no DPLL:   3 fail      3 pass
                    the phase word's mean falls by 80% of the reserve before the
                    first skipped round, and no wrong word
loop_reset (16)     a lane reset in mid-traffic under the PI DPLL model, closed      16 fail     16 pass
                    from power-up, at lane offsets of -250 to +150 ppm and six
                    seeds, depths 6, 8, 12 and 16: after the new priming no
                    skipped round, overflow or underflow in 150,000 cycles
==================  ===============================================================  ==========  ==========

On commit 4cf53d3 the drifts failed with a wrong codeword word and no
overflow after 3.0 to 5.2 words of gain (13.4 to 13.9 at depth 16), and the
lane resets and core-ahead runs with a skipped read round. On main the 28
runs passed in 111 s with four jobs. ``make sim-loop-depth4`` runs two drifts
at depth 4, which has no room above its reads: both fail, because a lane that
stays fast overflows again after each restart and never realigns. No wrong
word reached the decoder in them.

The occupancy warning was checked against three wrong forms of the RTL, each
of which failed ``make sim-occupancy``: a warning at ``CENTRE`` + 1 ("ELASTIC_EVENTS
00000300 in normal running" at 4.9 us), a warning only with the overflow ("lane 0
warning first read with its overflow, 943 cycles ...") and no warning ("ELASTIC_EVENTS
00000001 shows the lane 0 overflow without its warning").

Other runs on main's RTL: ``make sim`` 12 of 12, ``make sim-random-sync`` 36
of 36 (the drift run no longer cut), ``make sim-occupancy`` 7 of 7, ``make
sim-long`` 2 of 2 and ``make sim-reset`` pass. ``make
sim-depth`` passes 33 of 34: at depth 6 the lanes 20 ppm fast overflow at
54.1 us after 1.15 words of gain, which the specification states for depth 6.

The lane_rx unit bench (commit fac8507) now runs the lane 5,000 ppm fast into
overflow and requires each overflow to be a single pulse. It had run every
depth with a centre of 3, and now takes the top's centre for the depth.

``make sim-unit`` did not end: ``deskew_control_tb`` left the block buffer's
overflow input of deskew_control open since commit 6f72896 and waited for
a marker that never came (over 30 minutes on main and on commit 4cf53d3),
and ``phase_detector_tb`` still drove a port that the detector no longer
has. Both benches now follow the RTL, the first with a watchdog, the
second with the skew term in its model (commit 3be9499), and the nine unit
benches pass in 8 s. ``make test`` and continuous integration run them
since commit fbca01b.

Power and the clock gates
-------------------------

The first layout at depth 12 read 44.18 mW of logic power in sign-off's
power check, against the goal of 41.4 mW. Clock gates on four free-running
data groups that the power table placed among the largest (the decoder
input register, the framer data, the slip's head and the codeword output)
took a layout of that RTL to 42.01 mW (commit e514899).

On the first layout of the gated RTL a skew-buffer hold gate stood 60 um
from the root of its branch; its registers came 100 ps after the tree's mean
and the core skew over the flip-flops was 137 ps at SS. Each clock gate now
moves to the middle of its registers before the tree is built, and the hold
ECO aims at 10 ps and releases a cell with 1 ps over that margin (commit
2e6e88f). Five held bypass inverters of the reset synchronizers had been
chained into the ``scan_mode`` tree and failed the electrical gate; each
synchronizer now takes ``scan_mode`` through a buffer of its own (commit
cd1c094).

Layout
------

``make final`` on a working build of commit 05fe3b8 (routed DEF
55756c547025); the same DEF on a rebuild at commit fac8507:

=========================================  ======================  ======================
figure                                     layout of ff1e6d7       main's layout
=========================================  ======================  ======================
elastic depth                              6                       12
cells after synthesis (registers)          75,416 (21,934)         80,385 (24,646)
setup at SS, flow's routed report          +33.6 ps                +19.4 ps
hold at FF, flow's routed report           +12.2 ps                +8.4 ps
global-route overflow (A)                  not kept                180 gcell edges, all
                                                                   with free tracks
router markers                             0                       0
hold cells (``make hold-cells``)           1,825 (159.6 um2)       1,917 (168.3 um2)
core_clk skew over flip-flops, SS / FF     66.5 / 44.9 ps          68.9 / 48.2 ps
core_clk insertion over flip-flops, SS     not kept                312.3 ps at most
core_clk skew over every sink, SS / FF     152.1 / 89.2 ps         153.7 / 91.9 ps
SRAM clock lead on their registers, SS     77 to 137 ps            77 to 112 ps
rx_clk skew, SS (``make clock-report``)    not kept                61.4 to 62.6 ps
clock slew at TT (``make clock-report``)   47.26 ps                50.4 ps
=========================================  ======================  ======================

(A) gcell edges over the global router's adjusted capacity, as in the runs
table.

Whole sign-off run
------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` in a fresh clone of
commit fac8507 at ``/var/cache/whole`` into an empty build folder rebuilt the
routed DEF 55756c547025 byte for byte and ended::

    PASS  bench        19 of 19 items passed, 701 s
    PASS  slack        42 of 42 items passed, 1277 s
    PASS  mutants      2 of 2 items passed, 1667 s
    PASS  routing      5 of 5 items passed, 2866 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS lateen_bmp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Its ``lock`` check was not applicable: the clone stood where the
specification's locked limits, which that check compares, are not found. A
second whole run from a clone where they are, below, compared them.

=====================================  ====================================================
figure                                 whole run of commit fac8507
=====================================  ====================================================
setup at SS                            +22.4 ps func (``u_phase.dpll_phase[5]``),
                                       +243.9 ps shift
hold at FF                             +7.3 ps func and shift (``u_rx2.slot[1].word[40]``)
hold at SS                             +31.1 ps
logic power, power                     40.502 mW, 165.506 mW (goal 41.4 mW)
static IR drop                         VDD 1.10% (7.68 mV), VSS 1.54% (10.8 mV)
clock slew at TT                       50.20 ps
port skew (SS)                         45.6 ps (rx_clk1), core_clk 35.4 ps, limit 47.05 ps
cell area                              15,967.5 um2
cells in sign-off's synthesis          80,373
mutants                                29 of 30 caught (1 set aside), 18 of 20 (1 proved
                                       equivalent); survivors 17, 91 and 105
lines, branches                        816 of 816, 367 of 367
equivalence                            24,646 registers, 969 outputs, 2,172 macro inputs
=====================================  ====================================================

The own checks passed but for ``clock-sinks``, which ``signoff/pending``
lists (153.7 ps at SS over every sink): ``ir-sources-check``,
``check-floorplan`` (utilization 54.7% over the L), ``clock-report``,
``gray-report`` (17.2 ps spread and 127.9 ps launch to first stage at most,
SS), ``vt-share`` (SLVT 1.1%), ``sim-scan`` (32 chains, 24,636 flops),
``sim-reset`` and ``sim-reset-netlist``.

Survivor 17 is new with the resync pointer of the age-based overflow.
Holding bit 2 at 1 moves the read pointer up to four entries past the write
pointer after an overflow, which raises one to three more overflow pulses
until the pointer lands; the alignment is already dropped and the extra
words lost are dropped by the realignment anyway, so no port shows it in
the bench. Survivor 105 is new in the draw. Applied to stream 1 of
``u_align1`` alone in a scratch copy of the RTL, it passed all twelve bench
runs; in skew_shuffle that stream first locked with the stale lane number
0 for lane 9 and relocked at its next marker, and the block aligned at
8785.7 ns with or without it. Applied to stream 1 of every lane it failed
workload, block_buffer and reset_core on the alignment time. The unit
benches catch both (lane_rx_tb since commit fac8507, lane_align_tb as it
stood), as the unit tests' notes record.

The figures went into this clone's ``runs/signoff.csv``, committed with this
record.

Second whole run, with the locked limits
----------------------------------------

The same command in a fresh clone of commit 2de86de (the documents and this
record on top of fac8507; no RTL, constraint or flow file changed), placed
beside the specification's locked limits, rebuilt the same routed DEF and
ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 7 s
    PASS  bench        19 of 19 items passed, 1066 s
    PASS  slack        42 of 42 items passed, 1791 s
    PASS  mutants      2 of 2 items passed, 1974 s
    PASS  routing      5 of 5 items passed, 3695 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS lateen_bmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its ``runs/signoff.csv`` is identical to that of the run of commit fac8507,
its mutation run left the same survivors (17, 91 and 105), and its own
checks passed but for ``clock-sinks``, as listed. It ran beside the unit
bench work below and took longer (routing ended at 3,695 s against 2,866 s).

What was not run
----------------

``make top-trial-flips`` was not run on main's layout. No release was made.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 807f44d, with an empty HOME, passed
12 of 12 in 1,209 s (lanes: layout 291 s, bench 1,209 s, mutants 715 s).
The bench lane now holds the loop runs (250 s) and the unit benches (5 s).
