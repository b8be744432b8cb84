Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below is a
failing case worked through the plan. A second reading of the plan added the
cases S1 to S3, the four-state reset simulation found S4, and a count of the
occupancy warnings in the bench runs found S5, and the whole sign-off run on the third layout of the frozen RTL and the router's report found C1 to C5. Runs with lanes a few tens of ppm fast and no DPLL found S6, and lane resets under a DPLL model found S7. The test or run that covers
each is named as it stands in the testbench (``+test=`` runs of the sign-off
bench, and make targets of the project).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Elastic buffers read in lockstep from half fill sit at full at depths
       4 and 6, and a lane that started earlier slips a word at every phase
       step.
     - serious
     - Each lane's core side reads on its own, from a centre of visible
       words, and carries its own valid. The skew buffers absorb start
       differences.
     - ``+test=lane_start`` at the default depth, and ``make sim-depth`` at
       depths 4, 6, 8, 12 and 16 with lane phases 0.1, 0.5 and 0.9 cycle, starts 0,
       3, 17 and 250 cycles apart and lanes 20 ppm off for 100,000 cycles
   * - R2
     - A lane reset alone stalls every lane's reads, and the other lanes
       lose words while keeping a wrong lock.
     - serious
     - Per-lane reads. A lane reset drops the alignment of all sixteen PCS
       lanes, which relock from the next markers.
     - ``+test=reset_lane`` (1 ns pulses) and ``+test=reset_lane_long``
       (10 us pulses): each lane reset alone in mid-traffic, relock and output
       checked
   * - R3
     - A 0.5 ns core reset ends before the lanes learn of it, so the core
       reads stale entries.
     - serious
     - Flush handshake. Reads of a lane wait until its flush acknowledgement
       has returned and dropped. The lane pointer is ignored while the lane's
       reset status is set and for two cycles after.
     - ``+test=reset_core``: pulses of 0.5 ns and 1, 2, 3 and 10 cycles at
       random phases, with a request and a pull in the first cycle after each
   * - R4
     - A 16-bit phase count wraps when pulls are made with no data.
     - serious
     - A 17-bit fill, pulls counted only when a word is there, and a
       saturated signed phase word.
     - ``+test=phase``: pulls every cycle from reset, no pulls until full,
       core reset while full, the phase word against the model every cycle
   * - R5
     - Two PCS lanes of one SerDes lane cannot be deskewed apart.
     - serious
     - Skew-buffer words hold one PCS lane. Every PCS lane has its own read
       address and 482 ns of depth.
     - ``+test=skew_pair``: two PCS lanes of one SerDes lane 180 ns apart;
       ``+test=skew_random`` and ``+test=skew_shuffle``: random skews
   * - R6
     - A slow core clock does not show in the block buffer fill.
     - serious
     - The phase word adds the elastic buffers' fill.
     - ``+test=drift``: lane clocks 50 ppm fast for 60,000 cycles
   * - R7
     - The codeword start mark does not locate pairs that start inside a
       word.
     - serious
     - ``dec_cw_offset`` gives the start in units of eight symbols.
     - The bench's decoder model frames every pair from the port signals in
       every run
   * - R8
     - The throughput figure counts bits, not correct bits.
     - serious
     - The workload run skews the PCS lanes by up to 180 ns and checks every
       payload word.
     - ``+test=workload``
   * - R9
     - Case analysis in the flow hides shift paths behind clock gates from
       hold repair.
     - serious
     - The flow's constraints leave ``scan_en`` and ``scan_mode`` free of
       case analysis, so the clock gates pass the clock and shift paths get
       hold repair. Paths that start at the two ports are not timed in the
       flow, because sign-off holds both constant in every mode.
     - Sign-off hold in ``shift`` at the fast corner
   * - R10
     - The block's IR drop adds to the top's.
     - serious
     - The grid is designed for 2% from the M7 feed points. The top's M8
       pitch (21.6 um a rail) and the current map are in the integration
       notes.
     - Sign-off IR with sources where the top's M8 straps cross the block's
       M7 straps (``make ir-sources``)
   * - R11
     - One chain per lane clock exceeds 900 flops.
     - minor
     - Two chains per lane clock. The first synthesis held 19,000 core
       flops, more than twelve chains of 900 can take, so the core has 24
       chains and the block 32.
     - The floorplan and scan check on the placed design, and ``make
       sim-scan`` through all 32 chains of the final netlist at the chosen
       depth of 12. No layout was built at depth 16, so the shift simulation
       at 16 has not been run.
   * - R12
     - The sizing step of two entries is larger than planned.
     - minor
     - The step is taken from the first synthesis.
     - The cell report of the first synthesis at two depths
   * - S1
     - With a slow core clock at cold start the block never aligns, and the
       phase word stays 0 while unaligned, so the DPLL is never told.
     - serious
     - The elastic term is sent while unaligned.
     - ``make sim-long``, ``+test=slow_core``: core 100 ppm slow at cold
       start with the standard marker spacing and a DPLL model in the bench
   * - S2
     - After realignment the block buffer cannot refill, because input and
       pulls both follow the core clock, and the DPLL then drives the
       elastic buffers into overflow.
     - serious
     - Pulls are answered with ``frm_valid`` low until the buffer is primed
       at SETPOINT, and the block-buffer term is left out of the phase word
       until then. See also S7.
     - ``make sim-long``, ``+test=reset_dpll``: a lane reset in mid-traffic
       with the framer pulling and a DPLL model in the bench; ``make
       sim-loop``, ``+test=loop_reset``
   * - S3
     - Depth 4, chosen for size, loses a word before the phase word can
       show drift.
     - serious
     - A word that may have been overwritten is never read, at any depth
       (S6). The depth derivation in the specification gives 12 for a
       reserve below the centre and room for a skipped round above it, and
       the design uses 12. Depth 4 stays accepted, with no room above its
       reads.
     - The depth derivation in the specification; ``make sim-depth``;
       ``make sim-loop``, ``+test=drift_overflow``
   * - S4
     - After power-up with a lane held in reset, the lane's flush
       acknowledge is undefined, and the core's flush handshake acted on it
       16 cycles after the core's release. On the netlist the phase word and
       ``dec_cw_valid`` stayed unknown when the lanes were released 11 or
       more cycles after the core.
     - minor
     - The core's flush request also waits for the lane's reset status to
       clear.
     - ``make sim-reset-netlist``, the run with the lanes released 40 core
       cycles after the core
   * - S5
     - The occupancy warning fired in normal running at depth 8 and below. The
       write side compared its pointer with the synchronized read pointer,
       so the delay of both pointer crossings counted as occupancy. In
       steady running every write saw two entries more in use than were
       unread.
     - minor
     - The warning is taken on the core side from the time for which the
       unread word at the read pointer has been visible, two cycles short
       of the overflow at depth 8 and above. The read pointer and the
       warning no longer cross into or out of the lane clock.
     - ``make sim-occupancy``
   * - S6
     - The elastic buffers hand over overwritten words before they report
       an overflow: the visible fill lags the write pointer by up to 3.85
       lane cycles, so a lane a few tens of ppm fast laps entries that the
       core still reads while the visible fill is below the overflow.
     - serious
     - The core keeps the synchronized write pointer of the last
       ``ELASTIC_DEPTH`` - 3 cycles and does not read a word that was
       already visible that long ago; that is the overflow, which drops the
       alignment.
     - ``make sim-loop``, ``+test=drift_overflow``: one lane or all four 30
       to 220 ppm fast with no DPLL, at depths 6, 8, 12 and 16, no wrong
       word before the overflow
   * - S7
     - A core that runs ahead does not show in the phase word until a read
       round is skipped, and the round's shortfall can then be taken back
       only as elastic gain, which depth 6 cannot hold: with a DPLL model a
       lane reset ends in elastic overflow and wrong data.
     - serious
     - The elastic buffers are read from a centre, so their term falls
       when the core runs ahead; the phase word adds the words that the
       skew buffers gained since priming; the default depth is 12, whose
       room above the centre holds a skipped round.
     - ``make sim-loop``, ``+test=loop_reset``: a lane reset in mid-traffic
       with a DPLL model closed from power-up, lanes -250 to +150 ppm off,
       at depths 6, 8, 12 and 16
   * - C1
     - The DRC deck marks M4 spacing (40 nm) and width (44 nm) at the pin
       edges of the skew-buffer SRAMs.
     - minor
     - Every marker lay on the SRAM's LEF abstract, which the GDS merge
       drew in place of the layout that the kit does not have: a 24 nm
       signal pin 24 nm from the SRAM's own supply strip, or an unconnected
       24 nm pin. The SRAM cells are now left empty in the GDS, as the
       kit's own flow leaves them, and the router's wires to their pins
       stay in.
     - Sign-off ``drc`` and ``lvs``; ``make drc-trace`` on layout C's
       markers (run record "Closure by violation class")
   * - C2
     - The router marks every notch pin against the die outside the notch
       (1,842 markers), and a mirrored block puts only one of a face's two
       pin layers on the top's tracks.
     - minor
     - Detailed routing runs with the die set to the bounding box, where the
       notch's own obstructions stand off the pins, and the L is set back
       after. One pin layer a notch face. Every other track of that layer
       is blocked just inside the face by a narrow piece, so that no wire of
       another net ends near the face, where sign-off's router check had
       found one on layout I.
     - The router's report of the routing and ECO stages (``make final``),
       sign-off ``routing`` (run record "Whole sign-off run of the final
       layout"), ``make top-trial`` and ``make top-trial-flips``
   * - C3
     - Two pins on the scan bypass net exceed the 320 ps slew limit at SS,
       because repair merged the five bypass inverters into one tree.
     - serious
     - The bypass inverters are kept as placed, and slew repair follows
       every stage that adds cells.
     - ``make electrical-gate`` (before sign-off in ``make signoff``) and
       sign-off ``electrical``
   * - C4
     - Nine clock pins reach 60.95 ps of slew at TT against 60 ps.
     - minor
     - The trees are built to 48 ps.
     - ``make clock-report`` (slew at TT for every tree, 57.57 ps at worst on
       the final layout) and sign-off ``clocks``
   * - C5
     - Hold takes 16,132 of 101,356 cells, 9,167 of them on scan inputs.
     - minor
     - Scan chains stitched again in leaf order after the tree, delay cells
       in hold repair, hold repaired after routing from extracted
       parasitics, 100 ps of SRAM clock lead.
     - ``make hold-cells`` (4,389 hold cells on the final layout with the
       10 ps hold ECO margin, 3,271 in release 1.0), and
       sign-off ``slack`` at SS and FF in both modes
