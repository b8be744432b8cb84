Full block buffer, core reset at the configuration port, and the core tree over every sink
==========================================================================================

Two RTL defects needed a new layout of the frozen block: the block buffer
counted past its 128 words, and ``cfg_in_ready`` still read 1 at the first
core edge of a core reset. The same layout is measured for the core tree's
skew over every sink, the SRAM clock pins included.

Block buffer
------------

The buffer had no full condition. Its fill count added every word written
and wrapped at 256, each bank's stored count wrapped at 128, and the write
addresses ran over unread words. With the framer stopped, ``dpll_phase``
read +32,767 at 128 words and then -32,530 once about 256 words had been
written, rising by about 514 a cycle. Pulls resumed after 188 words
returned words 128 words late, and a SETPOINT above 65,535 bits primed on
replaced words. No count moved.

A word that arrives while the buffer holds 128 words, or two that arrive
together while it holds 127, are now refused, and the buffer raises an
overflow that drops the alignment like an elastic overflow (commit
6f72896). The room is judged before the cycle's read, so the refusal adds
no read decision to the path into the staging registers.

A review of every other count and queue of the RTL found one more: a bank
writes a staged word into its SRAMs only in a cycle without a read, so
pulls in every cycle against two blocks a cycle fill a bank's two staging
registers, and the next word was lost without a count. It raises the same
overflow. The elastic buffers' overwrite of a word at a gain of
``ELASTIC_DEPTH`` - 3 words, before a fill above ``ELASTIC_DEPTH`` is
reported, was left as it is: the specification states it with the
occupancy warning, and the read side cannot see the overwrite exactly
through the pointer crossing.

Configuration port
------------------

``in_ready`` is a register with a synchronous reset, while the core's
internal reset asserts as soon as ``core_rst_n`` falls. At the first edge
after the assertion the port still showed ready and took a request word
into logic that the reset had already cleared. ``cfg_in_ready`` is now
``in_ready`` gated by the internal reset. The valid outputs
(``cfg_out_valid``, ``dec_cw_valid``, ``frm_valid``) hand over a word from
before the reset at that edge and take nothing, so they are left as they
are and the interface states when each output falls.

Tests
-----

Each sequence was seen to fail on the RTL of commit b5e375f and passes on
the mended RTL. They run in one bench run, ``block_buffer``, because
sign-off allows twelve runs.

==================  ====================================================================================
sequence            failure before the mend
==================  ====================================================================================
buffer_overflow     8101.1 ns: dpll_phase 32767 at edge 10 after the block completing word 129, not the
                    elastic term
setpoint_high       2794.3 ns: frm_valid after the block buffer overflowed, before a new stream was
                    delivered
buffer_staging      9313.6 ns: payload word 1025 from pair 288 differs from the model
reset_request       15.6 ns: cfg_in_ready is not 0 at the first core edge after the core reset was asserted
==================  ====================================================================================

The per-cycle reset check and the four-state reset check now hold
``cfg_in_ready`` to 0 from the first edge of a core reset and the other
outputs, data included, to 0 from the second. With them ``reset_core``,
``phase`` and ``config`` also fail on the old RTL, and ``make sim-reset``
fails with ``cfg_in_ready = 1 1 ps before core edge 312``.

Layout
------

The first layout of the mended RTL, before the staging overflow was added,
missed setup at SS by 13.3 ps once routed (``u_phase.dpll_phase[0]``, after
+4.2 ps at global route). The routed ECO now repairs setup to a 10 ps
margin ahead of its hold repair (commit 301305f). The layout of the final
RTL routes at +33.6 ps and the step changes nothing there: its routed DEF
(d07aca8b766b) is the same with and without it, and the record run's fresh
clone rebuilt it byte for byte.

=========================================  ====================  ====================
figure                                     release 1.3           mended RTL
=========================================  ====================  ====================
setup at SS, flow's routed report          +38.5 ps              +33.6 ps
hold at FF, flow's routed report           +10.7 ps              +12.2 ps
hold cells (``make hold-cells``)           2,748 (244.4 um2)     1,825 (159.6 um2)
core_clk skew over flip-flops, SS / FF     65.0 / 39.5 ps        66.5 / 44.9 ps
core_clk skew over every sink, SS / FF     not measured          152.1 / 89.2 ps
SRAM clock lead on their registers, SS     81 to 127 ps          77 to 137 ps
clock slew at TT (``make clock-report``)   48.46 ps              47.26 ps
=========================================  ====================  ====================

The hold cells fall under 2,200 with no change to the hold steps: 514 at
the packer's decoder inputs (767 before) and 403 in the symbol slip (750).
The new netlist placed and built its tree differently, and where the
packer's inputs now sit the mean arrival leaves less delay to add. This is
one layout, not a trend.

Shift mode and the reset bypass
-------------------------------

The whole run of commit d533a39 failed ``slack`` in shift mode at every
corner: ``core_rst_n to cfg_in_ready`` by -3.38 ns at SS. In shift mode the
reset bypass takes the pin straight to the new gate, and the reset pins'
800 ps bound, less the 4 ns tester budget on the outputs, leaves a required
time of -3.2 ns. A first fix gave that path the shift period by a
``set_max_delay`` of 10 ns (commit 36809f1). Its whole run passed
``slack`` but failed ``sdc`` with ``limits/shift: set_max_delay: 10 (at
most 0.8)``, since the specification's limits allow no longer bound, and
CI's early run of the same commit failed the same way. A second fix kept
the functional output budget of 500 ps on ``cfg_in_ready`` in shift
(commit 9ba67a3). Its whole run passed ``slack`` but failed ``sdc`` again,
with ``output_delay/shift: cfg_in_ready: [0, 0.5] ns ... (max at least 4)``:
the limits hold every functional output to the 4 ns tester budget in
shift, so no constraint can time that path. The shift mode now holds
``core_rst_n`` at 1 by case analysis (commit c988cf6), as the tester does
while it shifts: no scan flop has a reset, and the scan shift simulation
holds the pin at 1. The functional mode keeps the reset free and bounded.
An early run (``signoff run --early`` on the placed DEF) of that commit
passed ``sdc`` 26 of 26, ``constrained`` and ``exceptions``, but its whole
run failed ``crossings``, because the shift-mode reset crossing of the
sign-off configuration still named ``core_rst_n``, which the case analysis
holds: ``other/rx_rst*_n: core_rst_n: matches no crossing that an earlier
entry has not taken``. That entry names the lane resets alone since commit
ff1e6d7. The flow's
finish report, which leaves
``scan_mode`` free, times the path through the bypass at 180.7 ps at SS,
119.3 ps inside the 300 ps that the 800 ps bound leaves after the 500 ps
functional output budget (the commit of the first fix quotes 94 ps, from
the first layout of the mended RTL). Sign-off's functional mode holds ``scan_mode``
at 0 and reports no path from the pin to ``cfg_in_ready``. The same run failed
``design`` on the bench's 14 runs, which led to the single
``block_buffer`` run.

Core tree over every sink
-------------------------

``make clock-sinks`` counts the twelve SRAM clock pins as sinks of the core
tree. Over every sink the tree spreads 152.1 ps at SS (146.1 to 298.2 ps)
and 89.2 ps at FF, against the specification's 80 ps, because the SRAMs
are fed 77 to 137 ps (SS) ahead of the registers that feed them. That lead
meets the macros' 50 ps hold time without hold cells on their 2,100
inputs. Within 80 ps of the flip-flops, each input would need about one
hold cell, over the 2,200 hold cells and the logic power goal. The miss is
listed in ``signoff/pending`` as ``clock-sinks``. No other way was tried.

Whole sign-off run
------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` in a fresh clone of
commit ff1e6d7 into an empty build folder rebuilt the same routed DEF
(d07aca8b766b) and ended::

    PASS  slack        42 of 42 items passed, 1169 s
    PASS  sdc          26 of 26 items passed, 2311 s
    PASS  routing      5 of 5 items passed, 2662 s
    SIGNOFF PASS lateen_bmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures went into ``runs/signoff.csv``: setup +41.6 ps (func, SS),
+248.7 ps in shift, hold +10.3 ps (FF, both modes), logic power 40.762 mW,
power 165.65 mW, cell area 14,560 um2, 75,416 synthesized cells, 17
exceptions. Mutants 30 of 30 and 19 of 20 (survivor 91), lines and
branches 100%. The own checks passed but for clock-sinks, which signoff/pending lists (152.1 ps at SS over every sink), and the run exited 0.

The earlier whole runs of the same layout (commits d533a39, 36809f1 and
9ba67a3, and c988cf6 stopped at its crossings failure) are kept only in
this record.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit c7316d8 with an empty HOME passed 10
of 10 in 740 s. The same on commit e380b20 had failed its early run on the
10 ns ``set_max_delay`` (9 of 10), and on commit c988cf6 it passed 10 of 10.
