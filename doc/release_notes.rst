Lateen-BMP release notes
========================

Release 1.3
-----------

Release 1.3 is the ``lateen_bmp`` block of commit a6262e9. It is release
1.2.1 with the hold cells that the routed block does not need taken out:
after its hold repair and detailed route, the routed ECO extracts the block
again and removes each hold cell whose worst early path keeps the 12 ps
margin and 3 ps more without it at every corner, the roomiest first, one at
a time; an endpoint then under the margin gets one HB3xp67 at its pin, and
the changed nets are routed again (trial T of the run record Hold cells
with room after routing). The RTL, placement, clock trees, scan chains,
grid, pins and outline are those of 1.2.1. The hold cells fall from 3,935
(348.6 um2) to 2,748 (244.4 um2), still over the goal of 2,200. Every view
below is rebuilt from that commit by ``make views``.

The release run, ``signoff run signoff/lateen_bmp.toml --release`` by way
of ``make signoff`` in a clean clone of commit a6262e9 into an empty build
folder, ended SIGNOFF PASS with 30 checks passed and nothing open, and its
20 recorded figures equal those of ``runs/signoff.csv``; the own checks of
``make signoff`` passed in the same run, which took 52 minutes (run record
Hold cells with room after routing, section Release run). The whole run of
commit c85d66a with ``--record`` had ended SIGNOFF PASS on the same layout
with 29 checks passed; commit a6262e9 differs from it in
``runs/signoff.csv``, the record, the power and current tables, the routed
picture and ``signoff/pending``.

Views
~~~~~

The small views are committed in ``views/`` and sign-off shows that they
equal the ones that it rebuilds (``[[rebuilt]]``, 6 of 6). The SHA-256 of
the large views below is that of the release run's build, which the whole
run's build and the working build of the same layout repeat byte for byte.

==================  ================================  ===========  ================================================================
view                file                              bytes        SHA-256
==================  ================================  ===========  ================================================================
Liberty, SS         ``views/lateen_bmp_slow.lib``     5,132,668    3935b17841627cad638f1e5abf7cb77f43d9e8e7db9830403ab48dbd6a3740e3
Liberty, TT         ``views/lateen_bmp_typical.lib``  5,031,811    3c8d9745837bb141c6c07787e7ac3dd3f492d7bbee9d741ab5008015d4e0e36e
Liberty, FF         ``views/lateen_bmp_fast.lib``     4,950,686    02ad8aaf00da8f7c2b059b3e801b172858309720426465ab5557eec2322badab
abstract LEF        ``views/lateen_bmp.lef``          322,572      1da7f165dfcb5ec2344df4229551fbad5c41f20887da7a60a092721a6b67d0b0
constraints, func   ``views/lateen_bmp_func.sdc``     18,855       c128b7cdc982a42afd8e13d2c595f7b2adf7668c4f3a97ffd1e6dcacf9a425b6
constraints, shift  ``views/lateen_bmp_shift.sdc``    17,980       e8e692415448777c7de716590d42ea4c730af07241fe77b90560bde472feb55e
routed netlist      ``build/final/lateen_bmp.v``      14,637,911   212ff58723ed7c42b444cd6d85088ef119931a3bb3b77baaa8c3d15872e9d1f1
parasitics (SPEF)   ``build/final/lateen_bmp.spef``   132,362,296  d5a93b3374f912bffba48ce45b3ea5c112a96e50aa9c7b0286836491d80e5c27
routed DEF          ``build/final/lateen_bmp.def``    186,277,504  632b3c0b2888691dff726dfb3a026305df8960ff85c2931ef5dca6954fbd88aa
GDS                 ``build/final/lateen_bmp.gds``    190,754,164  53f5d35587739495bc4d68c704a248d1ff2038bdf6b01e6ef4abd30f3ab19e16
==================  ================================  ===========  ================================================================

Figures
~~~~~~~

Sign-off's figures are those of the whole run of commit c85d66a, which the
release run compares its own with; the make targets' figures are those of
its own checks or of the working build of the same layout.

=================================  ===================  =================================  =================================
target                             limit                release 1.2.1                      release 1.3
=================================  ===================  =================================  =================================
throughput                         >= 377.9 bits/cycle  377.94                             377.94
setup at SS                        >= 0                 +38.5 ps func, +141.6 ps shift     +38.5 ps func, +141.6 ps shift
hold at FF                         >= 0                 +10.7 ps func, +10.7 ps shift      +10.7 ps func, +10.7 ps shift
hold at SS                         >= 0                 +34.9 ps                           +20.7 ps
clock slew at registers, TT        <= 60 ps (goal 54)   47.91 ps                           47.91 ps
core_clk insertion, skew (SS)      <= 350 ps, 80 ps     322.0 ps, 65.0 ps                  322.0 ps, 65.0 ps
port skew (SS)                     <= 47.05 ps          38.0 ps                            38.0 ps
static IR drop per rail            <= 3%                1.70% (VSS), 1.56% (VDD)           1.70% (VSS), 1.55% (VDD)
power in the workload, TT          estimate             166.1 mW, 125.0 mW SRAMs           166.0 mW, 125.0 mW SRAMs
logic power (outside the SRAMs)    <= 41.4 mW (goal)    41.14 mW                           41.03 mW
hold cells                         <= 2,200 (goal)      3,935 (348.6 um2)                  2,748 (244.4 um2)
cell area                          -                    14,727.2 um2                       14,623.0 um2
cells                              <= 104,000           87,662 placed, 74,600 synthesized  86,475 placed, 74,600 synthesized
DRC, LVS, routing, electrical      clean                pass                               pass
mutants caught                     26 of 30, 14 of 20   30 of 30, 19 of 20                 30 of 30, 19 of 20
lines and branches covered         >= 90%               100%, 100%                         100%, 100%
=================================  ===================  =================================  =================================

The hand-off checks on the views of 1.3, in the working build of the same
layout: ``make liberty-check`` passes every port group at SS and FF, ``make
top-trial`` and ``make top-trial-flips`` route a single block, a column of
four and the mirrored placements with no router marker, and ``make
pin-table-check`` finds the pins of 1.2.1. With fewer hold cells on the
lane inputs, the lanes' setup checks in the SS model fall from 123.9 ps to
73.6 ps, and the hold checks of the decoder's block inputs rise from
179.5 ps to 195.8 ps (integration notes, section Timing).

Open items
~~~~~~~~~~

- Hold takes 2,748 cells (244.4 um2), against the goal of at most 2,200.
  What is left is about one cell at each endpoint that needs any delay:
  767 at the packer's 514 decoder inputs, and most of the rest where two
  gated branches trade data through short paths. Listed in
  ``signoff/pending`` with its four attempts.
- The others of release 1.2 below, without the Liberty check, which
  release 1.2.1 closed.

Release 1.2.1
-------------

Release 1.2.1 is the ``lateen_bmp`` block of commit 9d21157. It is release
1.2 with its Liberty models written again: the sessions that write them
time each input of a gate on its own, as sign-off's timer times the flat
block, where they had read two inputs on one net as switching together and
taken up to 15 ps off the gate's early delay. The SS model of 1.2 asked
13.3 ps more hold at ``cfg_out_ready`` than flat timing of the routed block
(9.6 ps allowed); in 1.2.1 the gap is -1.8 ps, and ``make liberty-check``
passes every port group at SS and FF (run record Liberty views read one
input at a time, and release 1.2.1). The RTL, the layout, the netlist, the
parasitics, the GDS, the abstract LEF and the mode constraints are those of
1.2, byte for byte. Every view below is rebuilt from that commit by ``make
views``.

The release run, ``signoff run signoff/lateen_bmp.toml --release`` by way
of ``make signoff`` in a clean clone of commit 9d21157 into an empty build
folder, ended SIGNOFF PASS with 30 checks passed and nothing open, and its
20 recorded figures equal those of ``runs/signoff.csv``; the own checks of
``make signoff`` passed in the same run, which took 56 minutes (run record
Liberty views read one input at a time, and release 1.2.1, section
Release run). The whole run of commit e343d23 with ``--record`` had ended
SIGNOFF PASS with 29 checks passed and written a ``runs/signoff.csv``
equal to the committed one; commit 9d21157 differs from it in the run
record, the integration notes and the tools' notes.

Views
~~~~~

The small views are committed in ``views/`` and sign-off shows that they
equal the ones that it rebuilds (``[[rebuilt]]``, 6 of 6). The SHA-256 of
the large views below is that of the release run's build, which the whole
run's build and the working build of the same layout repeat byte for byte.
Only the three Liberty files differ from release 1.2.

==================  ================================  ===========  ================================================================
view                file                              bytes        SHA-256
==================  ================================  ===========  ================================================================
Liberty, SS         ``views/lateen_bmp_slow.lib``     5,133,318    db1260be1ed9d18473e5f8429abfdc34b4f13e94095bd6e834c02d728b462de5
Liberty, TT         ``views/lateen_bmp_typical.lib``  5,025,303    fa5b72c82f47af9f0b5d89602b7170a176b26cc1a11c529922e9d75cf85c9df4
Liberty, FF         ``views/lateen_bmp_fast.lib``     4,940,797    423b050d42f57cce50648209f91c8fedbcf21e25e5f307a00a46482a345a94ec
abstract LEF        ``views/lateen_bmp.lef``          322,572      76dba0d49fc4bacdf6f0da5ad5c7cf590eda07cb44e67d91bbe5bf6717efdf4c
constraints, func   ``views/lateen_bmp_func.sdc``     18,850       23e13f9798ebeff1942c577d1b74954768f7ec27ee25317b08279c498c66ef58
constraints, shift  ``views/lateen_bmp_shift.sdc``    17,975       97581105eea60719eb3dc549169b9704cbf9c8d7740f36609882f8273d55371f
routed netlist      ``build/final/lateen_bmp.v``      14,733,728   52f38eba130ec6d9743ef273c1b48b1190fa3b4288d622d294324f605e06861f
parasitics (SPEF)   ``build/final/lateen_bmp.spef``   132,741,457  024c28d88e3456492f251906b7b578b0ab726f95eb4bd451bb8d57495d4dbffb
routed DEF          ``build/final/lateen_bmp.def``    186,451,350  b11a7eaba1a925bf787aa33992d5ce37f1959a39d0332c7890746f91534d4cf6
GDS                 ``build/final/lateen_bmp.gds``    190,967,236  9806cf5cd308c4144c9644a6412c690663c9f4dd0444f5003b43a1a95bd3735e
==================  ================================  ===========  ================================================================

Figures
~~~~~~~

Sign-off's figures are those of 1.2 in both whole runs (commits 239f22b and
e343d23) and in the release run. Only the Liberty models and the Liberty
check differ:

==============================================  ==========================  ==========================
item                                            release 1.2                 release 1.2.1
==============================================  ==========================  ==========================
Liberty check, SS                               FAIL at ``cfg_out_ready``   pass
hold gap at ``cfg_out_ready``, SS (allowed)     +13.3 ps (9.6 ps)           -1.8 ps (9.6 ps)
Liberty check, FF                               pass                        pass
Liberty files, SS / TT / FF                     as in 1.2                   1,593 / 3,633 / 4,463 lines changed
``signoff/pending``                             hold cells, Liberty check   hold cells
==============================================  ==========================  ==========================

Open items
~~~~~~~~~~

Those of release 1.2 below, without the Liberty check.

Release 1.2
-----------

Release 1.2 is the ``lateen_bmp`` block of commit c3495e9. Its RTL adds clock
gates in front of the registers that the power table shows loaded in few
cycles (commits 2bb27ef and e409a8f, Lateen-BMP manual, section Power by
class and unit). Its layout (trial S of the run record Core skew, logic
power and hold cells for release 1.2) keeps the outline, pins and grid of
1.1 and changes the clock tree and the routed ECO: the SRAMs are hung on the
tree first, each gated branch whose registers lie more than 12 ps from the
tree's mean at SS is hooked again to the mean, the leaves are BUFx12 in
LVT, the routed ECO moves logic with setup room to RVT, and hold repair
inserts only HB3xp67 and HB4xp67 at a margin of 12 ps. Every view below is
rebuilt from that commit by ``make views``.

The release run, ``signoff run signoff/lateen_bmp.toml --release`` by way
of ``make signoff`` in a clean clone of commit c3495e9 into an empty build
folder, ended SIGNOFF PASS with 30 checks passed and nothing open, and its 20
recorded figures equal those of ``runs/signoff.csv``; the own checks of
``make signoff`` passed in the same run, which took 105 minutes (run record Core skew, logic power and hold cells
for release 1.2, section Release run). The whole run of commit 239f22b with
``--record`` had ended SIGNOFF PASS on the same layout with 29 checks
passed; commit c3495e9 differs from it in ``runs/signoff.csv``, the record
and ``signoff/pending``.

Views
~~~~~

The small views are committed in ``views/`` and sign-off shows that they
equal the ones that it rebuilds (``[[rebuilt]]``, 6 of 6). The SHA-256 of
the large views below is that of the release run's build, which the whole
run's build and the working build of the same layout repeat byte for byte.

==================  ================================  ===========  ================================================================
view                file                              bytes        SHA-256
==================  ================================  ===========  ================================================================
Liberty, SS         ``views/lateen_bmp_slow.lib``     5,133,232    c83b554dbc9964b060211f90f7d8b086d8c099c1c7e21cc48f609ebc683f267b
Liberty, TT         ``views/lateen_bmp_typical.lib``  5,025,243    249be1d778171faab330c1d1a1ce5c0052599100cd01cfdf4363be3d357b490c
Liberty, FF         ``views/lateen_bmp_fast.lib``     4,940,867    8b39ff53c9f20b3ce6f084ae1ef1495d4e057c4b33949391840ac9df4f70f81e
abstract LEF        ``views/lateen_bmp.lef``          322,572      76dba0d49fc4bacdf6f0da5ad5c7cf590eda07cb44e67d91bbe5bf6717efdf4c
constraints, func   ``views/lateen_bmp_func.sdc``     18,850       23e13f9798ebeff1942c577d1b74954768f7ec27ee25317b08279c498c66ef58
constraints, shift  ``views/lateen_bmp_shift.sdc``    17,975       97581105eea60719eb3dc549169b9704cbf9c8d7740f36609882f8273d55371f
routed netlist      ``build/final/lateen_bmp.v``      14,733,728   52f38eba130ec6d9743ef273c1b48b1190fa3b4288d622d294324f605e06861f
parasitics (SPEF)   ``build/final/lateen_bmp.spef``   132,741,457  024c28d88e3456492f251906b7b578b0ab726f95eb4bd451bb8d57495d4dbffb
routed DEF          ``build/final/lateen_bmp.def``    186,451,350  b11a7eaba1a925bf787aa33992d5ce37f1959a39d0332c7890746f91534d4cf6
GDS                 ``build/final/lateen_bmp.gds``    190,967,236  9806cf5cd308c4144c9644a6412c690663c9f4dd0444f5003b43a1a95bd3735e
==================  ================================  ===========  ================================================================

Figures
~~~~~~~

Sign-off's figures are those of the whole run of commit 239f22b, which the
release run compares its own with; the make targets' figures are those of
its own checks or of the working build of the same layout.

===============================  ===================  =================================  =================================
target                           limit                release 1.1                        release 1.2
===============================  ===================  =================================  =================================
throughput                       >= 377.9 bits/cycle  377.94                             377.94
setup at SS                      >= 0                 +105.2 ps func, +147.1 ps shift    +38.5 ps func, +141.6 ps shift
hold at FF                       >= 0                 +7.9 ps func, +7.9 ps shift        +10.7 ps func, +10.7 ps shift
clock slew at registers, TT      <= 60 ps (goal 54)   56.68 ps                           47.91 ps
core_clk insertion, skew (SS)    <= 350 ps, 80 ps     308.8 ps, 43.2 ps                  322.0 ps, 65.0 ps
core_clk skew (FF)               <= 80 ps             43.2 ps                            39.5 ps
port skew (SS)                   <= 47.05 ps          30.6 ps                            38.0 ps (core_clk)
static IR drop per rail          <= 3%                1.25% (VSS), 1.07% (VDD)           1.70% (VSS), 1.56% (VDD)
power in the workload, TT        estimate             171.0 mW, 125.0 mW SRAMs           166.1 mW, 125.0 mW SRAMs
logic power (outside the SRAMs)  <= 41.4 mW (goal)    46.02 mW                           41.14 mW
hold cells                       <= 2,200 (goal)      4,389 (282.3 um2)                  3,935 (348.6 um2)
die area                         <= 74,661 um2        74,660 um2                         74,660 um2
cell area                        -                    14,792.5 um2                       14,727.2 um2
cells                            <= 104,000           89,799 placed, 76,564 synthesized  87,662 placed, 74,600 synthesized
DRC, LVS, routing, electrical    clean                pass                               pass
mutants caught                   26 of 30, 14 of 20   29 of 30, 19 of 20                 30 of 30, 19 of 20
lines and branches covered       >= 90%               100%, 100%                         100%, 100%
===============================  ===================  =================================  =================================

The hand-off checks on the views, on the working build of the same layout:
``make top-trial`` and ``make top-trial-flips`` route a single block, a
column of four and the mirrored placements with no router marker, and
``make pin-table-check`` finds the pins of 1.1. ``make liberty-check``
passes at FF and fails at SS on one port group (below).

Open items
~~~~~~~~~~

- Hold takes 3,935 cells (348.6 um2), against the goal of at most 2,200
  (1.1: 4,389, 282.3 um2). 514 endpoints are the packer's decoder inputs,
  which need about 30 ps at the mean arrival, and most of the rest join two
  gated branches through short paths. Listed in ``signoff/pending``.
- ``make liberty-check`` at SS: the SS model asks 13.3 ps more hold at
  ``cfg_out_ready`` than the flat timing of the routed block (9.6 ps
  allowed). On its worst path the timer that writes the models and the flat
  check's timer read one conditional arc of an AO32x1 differently (23.2 ps
  against 37.7 ps). The model is the pessimistic side for the top's hold.
  Listed in ``signoff/pending``.
- Setup at SS is +38.5 ps (1.1: +105.2 ps): the routed ECO's threshold
  recovery spends slack down to 30 ps for power.
- The SRAM views are typical only and the SRAMs have no layout, so SRAM
  timing, power and the IR drop are estimates, and the GDS checks stop at
  the SRAM pins.
- The block has 32 scan chains of at most 794 flops where the plan has
  twenty, and is 1.45 times the plan's 52,000 cells, so its outline is
  larger than the plan's 250 um.
- One mutant of sign-off's control draw survives in the skew buffers
  (``rtl/skew_buffer.v:140``, the reset term of a write-address gate's
  enable); the locked bench is not extended.
- The kit has Verilog models of its R cells only, so the netlist
  simulations use renamed copies for the L and SL cells.

Release 1.1
-----------

Release 1.1 is the ``lateen_bmp`` block of commit f169064. It is release
1.0 with the routed hold ECO's margin raised from 5 to 10 ps, so that hold
at FF reads +7.9 ps where it read +4.0 ps, because flat timing of a top
reads hold inside a block some picoseconds worse than the block alone. The
RTL, the clock trees, placement and routing up to the ECO are those of 1.0.
The bench of 1.1 also allows for a lane's reset status taken one edge late
when it is built with ``RANDOM_SYNC`` and the late synchronizer model, and
``make sim-random-sync`` runs every sign-off run so at three seeds (run
record Lane reset runs with the late synchronizer model, section Fix
applied). Every view below is rebuilt from that commit by ``make views``.

The release run, ``signoff run signoff/lateen_bmp.toml --release`` by way
of ``make signoff`` in a clean clone of commit f169064 into an empty build
folder, ended SIGNOFF PASS with 30 checks passed and nothing open, and its
recorded figures equal those of ``runs/signoff.csv`` (run record Release
run of 1.1). The own checks of ``make signoff`` passed in the same run. The
whole run of commit b8cf49f with ``--record`` had ended SIGNOFF PASS on the
same layout (run record Whole sign-off run with the 10 ps hold ECO margin).

Views
~~~~~

The small views are committed in ``views/`` and sign-off shows that they
equal the ones that it rebuilds (``[[rebuilt]]``, 6 of 6). The SHA-256 of
the large views below is that of the release run's build, which the whole
run's build and the working build of the same layout repeat byte for byte.

==================  ================================  ===========  ================================================================
view                file                              bytes        SHA-256
==================  ================================  ===========  ================================================================
Liberty, SS         ``views/lateen_bmp_slow.lib``     4,958,610    a7f46809d8fbbee47900a9a4c54e16555690b67499e08598e6f58159205b707b
Liberty, TT         ``views/lateen_bmp_typical.lib``  4,886,159    e133d36ba3228bb0b2623cd902428d98c4c22c3ec1139f8cd9f2dcdfbc5694fc
Liberty, FF         ``views/lateen_bmp_fast.lib``     4,898,249    c63c12209f0f5101ff8023617d6e377d2c3460b092182057c0de5c5ca7d44331
abstract LEF        ``views/lateen_bmp.lef``          322,572      400af463e510a34e1fb3b2351cc0dd3cd7d152380138530d5eb204d9c58660b3
constraints, func   ``views/lateen_bmp_func.sdc``     18,837       025d1c1e880807bdefdf051344743b3294fdc4fdc77b943b57d66ca45cdf2fb9
constraints, shift  ``views/lateen_bmp_shift.sdc``    17,962       6a696abbfa57a195105c012d41fd6c5c6b2fcf509fbff28b3132fb20477c265f
routed netlist      ``build/final/lateen_bmp.v``      15,039,270   e5f517317f27a23c143c0b0b4fa9be1053ded441b9e30d0dc5b1eb3c0f9d6737
parasitics (SPEF)   ``build/final/lateen_bmp.spef``   134,310,711  4676237c206e012ca9c79ccb7905c3deb45b475fc0cf93d24d158b7f2beccf40
routed DEF          ``build/final/lateen_bmp.def``    188,214,102  9e51fb8d83f030a6b81a57b7a21d3de7794975385dfda0bff8b543ef17a30b54
GDS                 ``build/final/lateen_bmp.gds``    193,220,290  9af6a822fcad719f6d82c7a86e2d4b4c35863115d2c8881e03493eee40f48e1a
==================  ================================  ===========  ================================================================

Figures
~~~~~~~

Sign-off's figures are those of the whole run of commit b8cf49f, which the
release run compares its own with. Commit f169064 differs from b8cf49f only
in ``runs/signoff.csv``.

==================================  ===================  =================================
target                              limit                release 1.1
==================================  ===================  =================================
throughput                          >= 377.9 bits/cycle  377.94
setup at SS                         >= 0                 +105.2 ps func, +147.1 ps shift
hold at FF                          >= 0                 +7.9 ps func, +7.9 ps shift
clock slew at registers, TT         <= 60 ps             56.68 ps
clock insertion, skew (SS)          <= 350 ps, 80 ps     308.8 ps, 43.2 ps (``core_clk``)
static IR drop per rail             <= 3%                1.25% (VSS), 1.07% (VDD)
power in the workload, TT           estimate             171.0 mW, 125.0 mW of it the SRAMs
die area                            <= 74,661 um2        74,660 um2
cells                               <= 104,000           89,799 placed, 76,564 synthesized
DRC, LVS, routing, electrical       clean                pass
mutants caught                      26 of 30, 14 of 20   29 of 30, 19 of 20
lines and branches covered          >= 90%               100%, 100%
==================================  ===================  =================================

The hand-off checks on the views passed on this layout: ``make
liberty-check`` at SS and FF, and ``make top-trial`` and ``make
top-trial-flips`` with no router marker in a single block, a column of four
and the mirrored placements (run record Whole sign-off run with the 10 ps
hold ECO margin, section Hand-off checks). The hold cells of the ECO moved
the lane inputs' setup checks in the Liberty models at SS from 117.8 ps to
147.8 ps (integration notes, section Timing).

Open items
~~~~~~~~~~

- The SRAM views are typical only and the SRAMs have no layout, so SRAM
  timing, power and the IR drop are estimates, and the GDS checks stop at
  the SRAM pins.
- The block has 32 scan chains of at most 794 flops where the plan has
  twenty, and is 1.45 times the plan's 52,000 cells, so its outline is
  larger than the plan's 250 um.
- Hold takes 4,389 cells (282.3 um2). Most delay the symbol slip's short
  paths and the packer's decoded-block inputs. Useful skew was not tried.
- The clock slew at TT is within 3.3 ps of its limit, on one leaf of the
  ``core_clk`` tree.
- Two mutants in the skew buffers survive the bench of 1.1. The depth turns
  of commit 40650db, after the release, catch survivor 23.
- The kit has Verilog models of its R cells only, so the netlist
  simulations use renamed copies for the L and SL cells.

Release 1.0
-----------

Release 1.0 is the ``lateen_bmp`` block of commit 6d3e8d1: the RTL frozen at
commit 8b8316f with the occupancy warning taken on the core side (design
review S5), and its final layout, layout J of the run record Closure by
violation class. Every view below is rebuilt from that commit by ``make
views``, and ``make signoff`` rebuilds the layout and signs it off.

The release run, ``signoff run signoff/lateen_bmp.toml --release`` by way
of ``make signoff`` in a clean clone of commit 6d3e8d1 into an empty build
folder, ended SIGNOFF PASS with 30 checks passed and nothing open, and its
19 recorded figures equal those of ``runs/signoff.csv`` (run record Release
run of 1.0). The own checks of ``make signoff`` passed in the same run.
The whole run of commit cc6386e with ``--record`` had ended SIGNOFF PASS on
the same layout (run record Whole sign-off run of the final layout).

The block is one client port of the transport processor's 400GbE-to-ODUflex
mapper. The integration notes give its pins, clocks, budgets, power, scan
test and reset order for the top, and the Lateen-BMP interface its ports and
registers.

Views
~~~~~

The small views are committed in ``views/``, and sign-off shows that they
equal the ones that it rebuilds (``[[rebuilt]]``, 6 of 6). The large views
are written by ``make views`` into ``build/final/`` and are not committed.
Their SHA-256 below is that of the release run's build from a clean clone,
which the working checkout's build of commit 9a416c8 repeats byte for byte.

==================  ================================  ===========  ================================================================
view                file                              bytes        SHA-256
==================  ================================  ===========  ================================================================
Liberty, SS         ``views/lateen_bmp_slow.lib``     4,967,147    5c4deefc8e1035cea4701831a144aa5e1291500db9ab8c075579b4b8c7364569
Liberty, TT         ``views/lateen_bmp_typical.lib``  4,900,115    c4665f6f73308fd4c723c93b82ecde45331ea79d6de50240591ce6e677d1ca5e
Liberty, FF         ``views/lateen_bmp_fast.lib``     4,911,581    aaa67a8a280bf3fc74ab7513bf2c95d1300673a870ccb0343e4be63e8731ed50
abstract LEF        ``views/lateen_bmp.lef``          322,572      dc9e7cbfa8b16dcd3a15e9653df51fb9c0787b5da81dccf14e31c1c446e39b92
constraints, func   ``views/lateen_bmp_func.sdc``     18,840       59e422092584daae4b5a815230e973b611bcf2f916a4e60a73fadeaf23fd24ed
constraints, shift  ``views/lateen_bmp_shift.sdc``    17,965       f1c888eaf9f363c1721ed789b5dd1458ea2b2eecfe694870efc5ee45e63578a5
routed netlist      ``build/final/lateen_bmp.v``      14,948,685   55edd5afca95b98899a7151274f47b14420c82c549c4f3cddc0c1145b16c9f37
parasitics (SPEF)   ``build/final/lateen_bmp.spef``   133,918,728  fb2f6abb0c73b0dcf97c4bc9e44ef11cbf0930e2d5d51338d880cdc2637eac14
routed DEF          ``build/final/lateen_bmp.def``    187,888,678  305a9c8a78766bdebfa2d4acc1aba81c1ebb4417b160ac90f3ca1b7ef299410f
GDS                 ``build/final/lateen_bmp.gds``    192,854,268  54ef710a7b5109e8e9c5010772ae4bf2296ada02c64d45fa8f45d0fe75911509
==================  ================================  ===========  ================================================================

The Liberty models are written from the routed block with its extracted
parasitics in the functional mode, one corner in a session, from
constraints that set no driving cell. The SPEF is one extraction with the
kit's extraction rules, which describe a single corner, so the same SPEF
serves SS, TT and FF. Sign-off's own extraction gives the same wire
capacitance at all three corners (138.48 pF). The GDS leaves the
SRAM cells empty, because the kit has no layout for them.

Figures
~~~~~~~

Sign-off's figures are those of the whole run of commit cc6386e (run
record Whole sign-off run of the final layout), which the release run
compares its own with. Commit 6d3e8d1 differs from cc6386e only in records
and documents.

==================================  ===================  =================================
target                              limit                release 1.0
==================================  ===================  =================================
throughput                          >= 377.9 bits/cycle  377.94
setup at SS                         >= 0                 +105.2 ps func, +147.1 ps shift
hold at FF                          >= 0                 +4.0 ps func, +4.0 ps shift
clock slew at registers, TT         <= 60 ps             56.68 ps
clock insertion, skew (SS)          <= 350 ps, 80 ps     308.8 ps, 43.2 ps (``core_clk``)
static IR drop per rail             <= 3%                1.25% (VSS), 1.07% (VDD)
power in the workload, TT           estimate             170.9 mW, 125.0 mW of it the SRAMs
die area                            <= 74,661 um2        74,660 um2
cells                               <= 104,000           88,681 placed, 76,564 synthesized
DRC, LVS, routing, electrical       clean                pass
mutants caught                      26 of 30, 14 of 20   29 of 30, 19 of 20
lines and branches covered          >= 90%               100%, 100%
==================================  ===================  =================================

The clock insertion and skew are those of ``make clock-report`` on the same
layout. The hand-off checks on the views passed on this layout: ``make
liberty-check`` at SS and FF, ``make top-trial`` and ``make
top-trial-flips`` with no router marker in a single block, a column of four
and the mirrored placements (run record Integration figures of the final
layout).

Open items
~~~~~~~~~~

- The SRAM views are typical only and the SRAMs have no layout, so SRAM
  timing, power and the IR drop are estimates, and the GDS checks stop at
  the SRAM pins.
- The block has 32 scan chains of at most 794 flops where the plan has
  twenty, and is 1.45 times the plan's 52,000 cells, so its outline is
  larger than the plan's 250 um.
- Hold takes 3,271 cells (217.2 um2). Most delay the symbol slip's short
  paths and the packer's decoded-block inputs. Useful skew was not tried.
- The clock slew at TT is within 3.3 ps of its limit, on one leaf of the
  ``core_clk`` tree.
- Two mutants in the skew buffers survive the bench.
- Three bench runs fail with a synchronizer model that takes changes late
  within the crossing bound, because the bench expects the lane's reset
  status at a fixed core edge. A bench change is proposed and not applied
  (run record Lane reset runs with the late synchronizer model).
- The kit has Verilog models of its R cells only, so the netlist
  simulations use renamed copies for the L and SL cells.
