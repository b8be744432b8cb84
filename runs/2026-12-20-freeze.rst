RTL freeze and the derived outline
==================================

The layout was rebuilt at ``ELASTIC_DEPTH`` 6 with the outline derived from
the synthesized cell area (``make final views``). Four changes went in, each
judged at placement or after the clock tree before the next routing.

Scan enable in the flow
-----------------------

The first placement on the new outline reported 3,299 failing endpoints
after the clock tree, the worst on ``SE`` pins:

.. code-block:: text

   0 | ... | -121.613 | -154573.0 | 3299 | u_rx0.slot\[3\].word\[2\]$_DFF_P_/SE

The flow constraints give ``scan_en`` and ``scan_mode`` a 376 ps input budget,
and with them free of case analysis every one of the 21,983 ``SE`` pins was a
timed endpoint in all five clocks. Neither sign-off mode times these paths,
because both hold the two ports constant. The flow constraints now put a
false path on every path that starts at the two ports, with the reason in the
file. They still leave the ports free of case analysis, so the clock gates
pass the clock and shift paths keep their hold repair (review item R9).

Outline
-------

``flow/floorplan.tcl`` sums the synthesized cells with scan flops in place
of plain ones, the taps the rows will need and the twelve macros: 31,259 um2,
which fills 52% of an L in a bounding box of 273.39 um, snapped to 273.24 um.
The placed design fills 52.8% of the L's core (``make check-floorplan``).

Lane receive units in their groups
----------------------------------

Without a region, the receive registers of lanes 1 and 3 sat by the west
pins, outside their skew-buffer groups. Three placements followed:

==========================================  ===================  ==========================
region                                      placed setup WNS     lane tree skew at SS
==========================================  ===================  ==========================
none                                        +25.8 ps             8.6 to 17.1 ps
receive registers only, whole channel       -510.9 ps            not built
whole receive unit, whole 84 um channel     -25.1 ps             115.7 to 161.4 ps (tree)
whole receive unit, 40 um of the channel    -24.1 ps             14.2 to 31.6 ps (routed)
==========================================  ===================  ==========================

With only the registers fenced, the placer kept every other cell out of the
region, and the read multiplexer of ``u_rx2`` landed 80 um away from the
entries it selects (``u_rx2._2034_`` at x = 118 um). Fencing the whole unit
cured that. Spread over the whole channel, the gated entries' subtrees came
115 to 160 ps after the ungated input registers (CTS-0927), so the region is
now the 40 um of the channel nearest the lane's pins. The placed figures are
before any timing repair.

Reset of the flush handshake
----------------------------

The four-state reset check on the synthesized netlist failed when the lanes
were released 11 or more core cycles after the core:

.. code-block:: text

   RESET X FAIL: dpll_phase = 0xxX at 31.994 ns, core edge 34

The lane's flush acknowledge holds through a lane reset, so after power-up it
is undefined until the lane's first release, and the core's settle state read
it 16 cycles after the core's release. The core now also waits for the lane's
reset status to clear (review item S4), and the same run with the lanes
released 40 cycles late passes. The RTL is frozen from that change on.

Results after routing
---------------------

=================================  ===================  ===================
figure                             before (250 um)      after (273.24 um)
=================================  ===================  ===================
placed setup WNS (ideal clocks)    -42.1 ps             -24.1 ps
routed setup WNS, slow (flow)      +26.3 ps             +86.9 ps
routed hold WNS, fast (flow)       +9.9 ps              +6.1 ps
hold cells                         about 13,900         13,588
global-route overflow              0                    0 (14 edges over the adjusted capacity, with free tracks)
router markers                     1,842, notch only    1,842, notch only
core_clk insertion, skew (SS)      272.5 ps, 41.2 ps    277.6 ps, 42.1 ps
lane trees, worst skew (SS)        17.1 ps              31.6 ps
=================================  ===================  ===================

Of the 13,588 hold cells, 6,685 end at a scan flop's ``SI`` pin, 1,753 at a
``D`` pin and 503 at an SRAM input; the rest feed other cells. Shift paths
between neighbours of a chain on different leaves of the tree take most of
them. Stitching after the clock tree, in the order of clock arrival, has not
been tried.
