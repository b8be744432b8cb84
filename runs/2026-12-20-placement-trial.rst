Trial placement at 941 ps
=========================

The first full netlist (ELASTIC_DEPTH 8, 77,384 cells, 22,809 registers) was
placed on the 250 um L outline with scan flops swapped and chains stitched
(``make place``, 4 threads). Timing is read with ideal clocks, placement
parasitics, 5% derates and 28 ps of setup uncertainty, from the flow SDC.

Two faults showed. The stitch put 1,587 flops on each of twelve core chains,
because the core holds about 19,000 flops where the plan expected about
10,800. And setup missed the 47 ps bound of 5% of the period:

.. code-block:: text

   u_phase.buffer_phase[15]/D   required 883.2  arrival 952.2  slack -69.0
   u_rx3.word_data_reg[52]/D    required 869.0  arrival 893.0  slack -23.9
   u_rx0.slot[6].word[29]/SE    required 785.6  arrival 788.1  slack  -2.6

The phase path was a ripple of 14 full-adder cells. Synthesis had met its own
estimate with 1 ps to spare, because it spends any slack on area, and the
wires of placement took the rest. The ``scan_en`` and read-mux paths had no
buffering, since the placement stage did no electrical repair.

Fixes: 32 scan ports (two chains per lane clock and 24 for the core),
a 70 ps setup margin in synthesis, and slew and wire repair after the chains
are stitched. The chain check was taught to follow buffers on chain links.

==========================  ==============  ==============
figure                      before          after
==========================  ==============  ==============
cells after synthesis       77,384          77,073
worst setup slack, placed   -69.0 ps        -40.8 ps
core chain length           1,587           794 or 795
floorplan and scan check    33 of 34 pass   34 of 34 pass
==========================  ==============  ==============

Utilization over the L is 63.7% at the 250 um outline. A bounding box of
about 277 um gives 52%; the outline is derived at RTL freeze.
