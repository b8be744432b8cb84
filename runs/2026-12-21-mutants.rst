Mutants after the ELASTIC_EVENTS clear check
============================================

The mutation check on the frozen RTL passed with three survivors, the same
mutants that the earlier record lists as weaknesses of the bench:

.. code-block:: text

   survivor 3 (all): rtl/lane_rx.v:325: u_rx1.overflow_pulse stuck at 0 in '~overflow_pulse'
   survivor 23 (all): rtl/skew_buffer.v:115: u_skew0.commit[0] stuck at 1 in 'commit[s] & aligned'
   survivor 96 (control): rtl/skew_buffer.v:133: u_skew3.commit[1] stuck at 1 as the condition of 'if (commit[s]) begin'

Survivor 3 holds an elastic overflow for two cycles. In the second cycle
the occupancy warning is already low, because it is never raised in the
cycle after an overflow. A clear of ELASTIC_EVENTS that acts in that cycle
therefore leaves the overflow bit set without its warning. The interface
description requires every overflow to set the warning with the overflow
bit, and a bit set in the cycle of a clear stays set, so a lane can never
read with its overflow bit alone. The ``config`` run now clears
ELASTIC_EVENTS and reads it back 200 times while the lanes run 12.5% fast.
Each lane then overruns about every 40 cycles and stays below its warning
for some cycles after each pulse, and the random gaps of the configuration
driver place the clears at every offset from the pulses.

The check was seen to fail on the RTL with ``lane_rx`` changed as the
mutant changes it, in lane 1 alone, at seeds 1 to 9. Each failure came
within about 1.1 us of the start of the clears, well inside the 200 turns,
with the message ``ELASTIC_EVENTS 00000002 after a clear shows the lane 1
overflow without its warning`` (or the same with other bits set). On the
unchanged RTL the same seeds passed. The sign-off run reads 96 overflow
bits back after the 200 clears, each with its warning.

Survivor 23 and survivor 96 remain. Survivor 23 reports a skew-buffer
overflow when a stream reaches 128 unread words, one write earlier than the
design does. It can only be told apart by a stream that stops at exactly 128
words while the reads are stalled, and the word count of a stream is not
visible at the ports. Survivor 96 takes a marker position from the holding
register up to three cycles before the write, with the value that the write
then stores. The deskew reads the position only when its window closes.
With AM_SPACING of 20 or more every stream wrote its last marker word well
before that, so no port can differ. Below 20, where the specification
does not require the deskew window to work, a second marker could arrive
inside the window, so the mutant is not equivalent in the strict sense.

=====================  =======================  =======================
draw                   before (last run)        after
=====================  =======================  =======================
all modules (30)       28 caught, 93.3%         29 caught, 96.7%
control logic (20)     19 caught, 95.0%         19 caught, 95.0%
=====================  =======================  =======================

.. code-block:: text

   PASS  bench        18 of 18 items passed, 289 s
   PASS  mutants      2 of 2 items passed, 592 s
   all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The ``config`` run grew from 10 us to 13 us of simulated time.
Coverage stays at 753 of 753 lines and 351 of 351 branches (100%).

Survivor 23: depth turns
------------------------

Commit 40650db ends the three skew runs with four depth turns, one for each
SerDes lane (testbench description, section Skew-buffer depth). In a turn
the other lanes are held until the reads stall, and the running lane is
stopped at the last word after which none of its streams can hold more than
128 unread words, a bound that the bench derives from the words sent and
the codeword count at the ports. The held lanes are released first, so no
stream receives a word while it holds 128, and the block must stay aligned
with every codeword matching the model. The fullest stream of lane 0 then
holds exactly 128 words, which is what survivor 23 needs to show. The
mutant, applied by hand to a copy of the RTL, fails ``skew_random`` with
``codeword framing: start 1 offset 0 at pair symbol 960`` after the block
realigns.

=====================  =======================  =======================
draw                   before (commit 483df44)  after (commit 40650db)
=====================  =======================  =======================
all modules (30)       29 caught, 96.7%         30 caught, 100%
control logic (20)     19 caught, 95.0%         19 caught, 95.0%
=====================  =======================  =======================

.. code-block:: text

   signoff run signoff/lateen_bmp.toml --only mutants -j 4 (commit 40650db)
   PASS  mutants      2 of 2 items passed, 770 s
   all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: survivor 96 (control): rtl/skew_buffer.v:133: u_skew3.commit[1] stuck at 1 as the condition of 'if (commit[s]) begin', in the logic of u_skew3.g_stream[1].last_marker_pos

Survivor 96 remains, for the reason given above. The catch of survivor 23
rests on one case: stream 0 of lane 0 is the fullest stream of its lane
only in ``skew_random``, so a change of that case, its seed or its lane
start delays can let the mutant survive again. That the fullest stream
holds exactly 128 words at the stop was seen only for lane 0, in a
simulator run of a copy of the bench that printed the skew buffers'
pointers. The bench runs took 25.2 s together in ``signoff run --only
lock,design,bench`` on the loaded machine, against 40 s.

With the bench of commit 40650db, ``signoff run --only gatesim -j 4``
passed 22 of 22 on the synthesized and the routed netlist of the layout with
the 10 ps hold ECO margin (DEF 9e51fb8d83f0), ``signoff run --only coverage
-j 4`` passed 3 of 3, and ``make sim`` and ``make sim-random-sync`` passed
11 of 11 and 33 of 33. The whole sign-off run and the release run of
commit f169064 used the bench before these turns.
