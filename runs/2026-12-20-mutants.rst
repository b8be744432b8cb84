Mutants
=======

``signoff run signoff/lateen_bmp.toml --only mutants`` draws 30 mutants over
all modules and 20 more in control logic, and runs the eleven bench runs on
each.

The first draw, with the bench as it first passed, caught 25 of 30 over all
modules (26 needed) and 18 of 20 in control logic. The survivors showed that
no run drove an elastic buffer into overflow and then checked the recovery,
that no run checked that a lane reset really drops the alignment, and that
no run filled a skew buffer:

.. code-block:: text

   survivor 3:  rtl/lane_rx.v:367: u_rx1.overflow_pulse stuck at 0 in '~overflow_pulse'
   survivor 9:  rtl/reset_sync.v:11: u_rx1.u_rx_reset.stage2_q is never reset
   survivor 17: rtl/lane_rx.v:367: u_rx0.visible[0] stuck at 0 in 'visible > ENTRIES'
   survivor 18: rtl/lane_rx.v:362: u_rx2.resync_code[2] stuck at 1
   survivor 23: rtl/skew_buffer.v:115: u_skew0.commit[0] stuck at 1 in 'commit[s] & aligned'

The ``config`` run now drives each lane alone into overflow while the phase
word shows its fill, ``skew_pair`` overruns each lane's skew buffers while
the other lanes stop, and ``skew_shuffle`` pulls every cycle while blocks
arrive so that reads and writes meet on the banks.

A second change ends ``reset_lane`` at AM_SPACING 500, where a locked
stream must keep its lock for 2,400 cycles, which catches a countdown bit
that only spacings of about 482 pairs or more reach (survivor 105).

=====================  ===============  ===============  ===============
draw                   first            second           third
=====================  ===============  ===============  ===============
all modules (30)       25 caught        28 caught        28 caught
control logic (20)     18 caught        18 caught        19 caught
=====================  ===============  ===============  ===============

Three survivors remain, and are listed as weaknesses of the bench:

- 3: an elastic overflow pulse of two cycles drops one more lane word after
  an overflow. The specification does not say where reading resumes after
  an overflow, so the bench does not pin it.
- 23: a skew-buffer stream reports overflow on reaching 128 unread words
  rather than on a write at 128. Exposing it needs a stream stopped at
  exactly 128 words, which the word boundaries, not visible at the ports,
  make impractical to arrange.
- 96: a marker position is taken one to three cycles early with the same
  value; its only reader samples it once the deskew window closes, so no
  port can differ.
